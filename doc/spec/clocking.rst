Clocks and resets
=================

The image has seven clock domains. Processing, the DAC and the SDRAM run from one PLL fed by a copy of the
160 MHz sample clock, so their rates are exact multiples of the ADC sample rate. Each ADC brings its own data
clock (DCO), which has the sample clock's frequency and a phase that wanders slowly with temperature. The USB
FIFO chip brings the bridge clock.

======================== ======= ================================================ ===========================
Clock                    MHz     Source                                           Used by
======================== ======= ================================================ ===========================
eclk_adc0, eclk_adc1     160     DCO pin, ECLKSYNCB in the ADC's bank             IDDRX2F only
clk_adc0, clk_adc1       80      CLKDIVF /2 of the edge clock                     alignment, FIFO write side
clk_proc                 80      sample PLL CLKOP                                 processing, register bus
clk_dac                  50      sample PLL CLKOS                                 DAC output
clk_sdram                100     sample PLL CLKOS2                                SDRAM pins and controller
clk_sdram_rd             100     sample PLL CLKOS3, 270 degrees after clk_sdram   SDRAM read capture
clk_usb                  100     bridge PLL CLKOS from usb_clk, 240 degrees after bridge pins, command engine
                                 CLKOP
======================== ======= ================================================ ===========================

PLLs
----

The sample PLL is the lower-left EHXPLLL, reached directly from the clk_sample pins (LLC_GPLL0, W2/W3). The
input divider of 2 gives a PFD rate of 80 MHz, and feedback from CLKOP with CLKOP divided by 10 sets the VCO to
80 × 10 = 800 MHz, the top of its 400 to 800 MHz range. The output dividers are 10 (80 MHz), 16 (50 MHz), 8
and 8 (100 MHz). CLKOS3 has a coarse phase six VCO periods later than CLKOS2, which is 7.5 ns or 270 degrees at
100 MHz, as the SDRAM read budget asks (interface document, Pins and banks). The DAC
samples come from the stimulus generator at exactly five every eight clk_proc cycles, which is the clk_dac rate,
because both clocks come from this PLL.

The bridge PLL is the upper-right EHXPLLL on usb_clk (URC_GPLL1, A24). It runs 100 MHz in and out with a
600 MHz VCO (CLKOP divided by 6). CLKOP is its feedback only, and clk_usb is CLKOS, four VCO periods (6.67 ns)
later, which places the bridge's I/O registers in the FIFO chip's window (interface document, Pins and banks).
Its lock output tells the bridge domain that usb_clk runs, because the chip stops that clock in USB suspend.

Both PLLs carry the loop filter attributes that the Trellis PLL generator writes (ICP_CURRENT 12,
LPF_RESISTOR 8). Each output's CPHASE is its divider minus one for zero phase. CLKOS3 of the sample PLL adds six
and CLKOS of the bridge PLL adds four.

Both PLLs feed CLKOP back to CLKFB, and nextpnr routes that feedback through fabric wires beside the PLL, not
through the global network. It keeps CLKFB on the net ahead of the global buffer that it inserts. The loop
therefore aligns the outputs with the input at the PLL, and every register sees the insertion delay of its global
network on top. On the closing run (commit fea639e, seed 1) the feedback route is 0.628 to 0.718 ns for the
sample PLL and 0.586 to 0.696 ns for the bridge PLL. A phase on the fed-back output has no effect, because the loop moves the VCO to hold that
output on the input, so a phase always goes on another output. ``flow/io_delays.py`` prints each PLL output
against the PLL's input buffer. It exits 1 when the fed-back output carries a phase, and 2 when CLKFB does not
come straight from that output.

ADC edge clocks
---------------

Each DCO enters on the PCLK pin of its bank (PCLKT6_1 H3 for ADC0, PCLKT3_1 H24 for ADC1), passes an ECLKSYNCB
and drives the bank's edge clock at 160 MHz. A CLKDIVF divides it by two into clk_adcN, which is the SCLK of
every IDDRX2F of that ADC and the clock of its aligner. The capture monitor of the ADC drives the STOP input
of the ECLKSYNCB and the RST input of the CLKDIVF and the IDDRX2Fs from clk_proc, so the edge clock can be
restarted while clk_adcN is stopped (see the capture specification). clk_adcN and clk_proc have one frequency
and an unknown, slowly moving phase. They cross only through the capture FIFO and synchronizers.

Resets
------

Every domain has one active-high reset, asserted asynchronously by any of its sources and released on two
edges of its own clock by ``reset_sync``. The reset flops start set, so each domain is in reset from
configuration until its clock has run two cycles with no source asserted. Datapath registers carry no reset
where they do not need one.

============ ==================================================================================
Reset        Sources
============ ==================================================================================
rst_proc     ext_rst_n low, sample PLL unlocked, host soft reset bit 0 (proc)
rst_dac      ext_rst_n low, sample PLL unlocked, host soft reset bit 3 (dac)
rst_sdram    ext_rst_n low, sample PLL unlocked, host soft reset bit 4 (sdram)
rst_usb      ext_rst_n low, bridge PLL unlocked
rst_adcN     the capture monitor's hold, which is set by rst_proc, a missing DCO, training, a
             capture fault, a delay change, the ADC hold bit of CONTROL and host soft reset bit 1
             or 2 (adcN)
============ ==================================================================================

The soft reset bits come from clk_usb flops of the host bridge and are used as asynchronous sources. The ADC
bits are synchronized into clk_proc because they act through the monitor.

Reset of one domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~

No port accepts a transfer while the logic behind it is in reset. Every async FIFO closes on a reset of
either side and shows full to its writer and empty to its reader until both sides are out of reset and each
has seen the other released. The bridge refuses a clk_proc access while that domain is down or in reset.

============ ======================================================================================
Domain       What its reset alone does
============ ======================================================================================
clk_proc     Clears all processing state. Both capture monitors start over, so both ADC domains are
             held and retrained, and both capture FIFOs and the DAC FIFO are cleared through their
             paired resets. All four channels restart. The bridge refuses clk_proc accesses until the
             domain is back and answers an access in flight with status 4.
clk_adcN     Clears the aligner and the capture FIFO of that ADC. adc_up falls, and after training the
             stream resumes with a new epoch (smp_epoch, index 0), which restarts that lane's
             accumulation. The other ADC runs on.
clk_dac      Clears the DAC FIFO and holds the DAC code at mid-scale with dac_sleep high. When the
             reader has refilled, dac_output pulses restart_all, because the DAC latency may have
             moved, and all four channels restart.
clk_sdram    Holds the SDRAM pins at their idle levels (CKE low, deselect, DQM high, DQ released).
clk_usb      Clears the bridge buffers and the usb side of the spectrum FIFO, as the host interface
             describes. clk_proc runs on.
============ ======================================================================================

Clock crossings
---------------

Every crossing uses one of the structures of ``rtl/common``: a gray-pointer async FIFO with paired reset
(``async_fifo``), a two-flop synchronizer for levels (``sync_level``), or a toggle handshake for pulses
(``sync_pulse``). Reset sources cross as asynchronous assertions into ``reset_sync``. Two further forms are
used where a FIFO would cost more than it saves: the level handshake of the host bridge and the SDRAM read
request, whose fields are held while their valid level crosses through a ``sync_level``, and the read data hop
from clk_sdram_rd to clk_sdram, which stays inside one PLL.

=============================== ================= ===================================== =====================
Signals                         From, to          Structure                             Owner
=============================== ================= ===================================== =====================
capture words {b1, b0, a1, a0}  clk_adcN, proc    async FIFO, 16 words of 40 bits       adc_capture
aligned, overflow, DCO tick     clk_adcN, proc    sync_level                            adc_monitor
slip, FCO error, FCO word       clk_adcN, proc    sync_level, diagnostic only           adc_capture
ADC hold                        proc, clk_adcN    reset_sync                            adc_capture
ECLKSYNCB STOP, CLKDIVF and     proc, edge clock  static during use, set only while the adc_monitor
IDDRX2F RST, DELAYF controls                      ADC domain is held
stimulus samples                proc, clk_dac     async FIFO, 16 words of 16 bits       dac_output
DAC reader running              clk_dac, proc     sync_level                            dac_output
register request and answer     usb, proc         held fields behind sync_level         host_bridge
spectrum words                  proc, usb         async FIFO, 16 words of 36 bits       host_bridge
heartbeat, rst_proc, PLL lock,  proc, usb         sync_level, reset_sync                host_bridge
dco_present, adc_up
soft reset bits                 usb, every domain reset_sync, sync_level into proc      jta_clocks
capture pairs                   proc, clk_sdram   async FIFO                            sdram_capture
read and arm requests           proc and usb,     held fields behind sync_level         sdram_capture
                                clk_sdram
rst_sdram and init done         clk_sdram, proc   reset_sync, sync_level                sdram_capture
                                and usb
SDRAM read words                clk_sdram, usb    async FIFO                            sdram_capture
read data from the pads         clk_sdram_rd,     same PLL, 270 degrees, then a         sdram_io
                                clk_sdram         falling-edge flop
=============================== ================= ===================================== =====================

A multi-bit value crosses as a level only when it is gray coded (the FIFO pointers) or held stable while the
other side samples it (the handshake fields). The FCO word is the one exception, and it is read only for eye
tuning.

Crossing check
~~~~~~~~~~~~~~

``flow/crossings.py`` lists every crossing of a routed design and checks it against the bounds below. It reads
the routed netlist of ``nextpnr-ecp5 --write`` and takes the routed delay of every arc from nextpnr itself
(``flow/routed_delays.py``, run through ``nextpnr-ecp5 --run``). Cell delays come from the Trellis database
that nextpnr uses, and ``flow/hold.py --report`` confirms that the model gives nextpnr's own arrival at every
register input. The clocks are traced back through the global buffers to their PLL output or pin, so a
crossing is any register input whose launching register has another clock root. The source registers are
found through any depth of logic, and distributed RAM counts as launched by its write clock, because nextpnr
does not time that path.

On a routed run the check is

``python3 flow/crossings.py build/pnr/SEED/routed.json --report build/pnr/SEED/report.json --lpf
constraints/jta.lpf``

which writes the extracted delays beside the netlist (``routed.json.delays.json``, about three minutes of
nextpnr on the full design) and exits 0 only when every crossing is recognised and within its bound, 1 on a
failure and 2 when it cannot run. ``flow/hold.py`` and ``flow/io_delays.py`` take the same arguments and reuse the delays.

A crossing is recognised by its shape, not by its name. A first stage takes the foreign register without
logic and drives nothing but a second stage on the same clock. A reset synchronizer is a chain on one clock
whose asynchronous reset comes from the other side. A FIFO storage read comes from the distributed RAM of an
instance whose gray pointers were found on the same pair of clocks. A held field reaches a register whose
next value depends, through logic, on the second stage of a level synchronizer on the same pair of clocks. A
crossing into the static controls of the ADC input cells comes from the capture monitor. Anything else fails.
The held-field rule is structural. It does not show that the sender holds the field, which the bridge and SDRAM
testbenches check.

=============================== ======================================================= ====================
Structure                       Figure checked                                          Bound
=============================== ======================================================= ====================
gray pointer                    delay of each bit, launch clock pin to first stage      one period of the
                                                                                        faster clock
gray pointer                    skew among the bits of one pointer                      one period of the
                                                                                        faster clock
level, toggle, FIFO reset       delay to the first stage                                one receiving period
handshake, reset synchronizer
every two-flop structure        clock to Q and route from first to second stage         0.2 receiving periods
FIFO storage read               write clock to the read register                        one receiving period
held field                      delay to the receiving register                         two receiving periods
same-PLL transfer               setup and hold slack from the PLL phases, clock         0 ns
                                networks included
static control                  listed only                                             none
=============================== ======================================================= ====================

The pointer bounds keep a pointer from showing two changes in one capture window: each bit lands within one
period of the faster clock, and so do all bits of one value. One receiving period for the other structures
bounds the latency that their tests assume. The stage bound leaves at least 80 % of the receiving period for a
metastable first stage to resolve, which at 100 MHz is 8 ns. A held field changes only while its valid level is
low, and the receiving register acts on it at the earliest one cycle after the second stage has taken the
level, so it has two receiving periods. The static controls change only while the ADC domain behind them is
held in reset, which the capture testbench checks.

The check was seen to fail on a planted net. ``tests/cases/signoff/crossing_top.sv`` holds one of each structure on
two clocks, and with PLANT=1 a register on clk_b takes two bits of a clk_a counter through a LUT.
``tests/test_signoff.py`` places and routes both out of context. The clean design passes with 25 crossing paths in
21 rows, and the planted one fails on exactly that register. A hop between two outputs of one PLL (``pll_top.sv``,
the second output seven VCO periods late) passes with 7.49 ns of setup slack into a falling edge, and with PLANT=1,
where eight LUTs lead into a rising edge, fails with -0.445 ns. The period of a PLL output is derived from the
constraint of the PLL's input and its dividers, as nextpnr derives it, because nextpnr's report lists only the
clocks that have paths of their own. The host bridge of commit 0224834 alone, synthesized and routed out of context
(``nextpnr-ecp5 --out-of-context``, clk_usb at 100 MHz and clk_proc at 80 MHz), passes with 891 crossing paths, and
``flow/hold.py`` reproduces all 2,742 of nextpnr's arrivals in it.

The first routed full design is the seed-1 run of ``flow/pnr.sh`` without a floorplan on the design of commit
6f1f94d (run directory ``07c843b452717638``), which missed clk_proc (67.35 MHz) and clk_sdram (94.23 MHz).
On it ``flow/crossings.py`` finds 1,997 crossing paths in 145 rows and exits 1 on five of them. The worst
figure of each check is below.

=============================== ================================================= ========== ========
Check                           Where                                             ns         Bound
=============================== ================================================= ========== ========
gray pointer, bit delay         dac.fifo, clk_proc to clk_dac                     1.687      12.500
gray pointer, skew              host.spectrum_fifo, clk_usb to clk_proc           0.656      10.000
level synchronizer, delay       host.usb.engine.globals.status_sync               4.091      10.000
reset synchronizer, delay       dac.fifo.rd_reset, clk_proc to clk_dac            9.533      20.000
FIFO storage read               sdram.read_fifo, clk_sdram to clk_usb             2.493      10.000
held field                      host.proc, clk_usb to clk_proc                    6.626      25.000
same-PLL transfer, setup slack  sdram.pins, clk_sdram_rd to clk_sdram             5.023      0
same-PLL transfer, hold slack   sdram.pins                                        2.904      0
stages, failing                 clocks.adc_hold_sync, clk_usb to clk_proc         4.444      2.500
stages, failing                 host.usb.engine.globals.status_sync               2.979      2.000
stages, failing                 sdram.to_sdram, clk_proc to clk_sdram             2.547      2.000
logic before a synchronizer     status_sync, from each ADC's ``dco_present``      3.440
=============================== ================================================= ========== ========

Two failures are in the RTL. ``dco_present`` of each ADC is a compare of the clk_proc counter ``quiet`` and
enters the ``status_sync`` synchronizer of the global registers through logic, so a glitch of the compare can
be taken as a status change. The nominal listing of the packed netlist of commit 0224834
(``flow/crossings.py PACKED.json --nominal --lpf constraints/jta.lpf``, every arc at 0.1 to 0.2 ns, which lists
the structures and never passes) found the same. The other three are placements: the placer put the two stages
of three level synchronizers 2.5 to 4.4 ns apart, which leaves a first stage less than 80 % of the period to
resolve.

Both were answered before the closing run. ``dco_present`` now leaves the ADC monitor from a register (commit
5262441). ``flow/sync_place.py`` runs before routing and moves the first stage of every level and pointer
synchronizer into or next to the tile of its second stage, and the check takes a register with a clock enable
as the receiver of a held field, not as a synchronizer's first stage (commit 2dbd0b8). On the closing run
(commit fea639e, seed 1, ``runs/closing-runs``) the check finds 2,006 crossing paths in 143 structures and one
failure: the two stages of ADC1's reset synchronizer sit 2.570 ns apart against 2.500 ns. Reset synchronizers
are not moved, because a first stage whose data input is a constant cannot always be routed in the slice it is
moved to. The worst hold slack per clock on that run is 0.317 ns (clk_proc) to 0.361 ns, none negative.

Hold
~~~~

nextpnr-ecp5 0.11.1 computes a hold slack for each register input but reports it only as a list of violations,
and neither its log nor its report JSON gives a figure when hold is met. On a clock delayed through four LUTs
(``hold_top.sv`` with PLANT=1) it printed no violation at all, because it times the two clocks as separate
domains. ``flow/hold.py`` therefore computes the hold slack of every register input launched on its own clock
root from the routed netlist:

.. math::

   t_{clock,launch} + t_{CQ} + t_{route} + t_{logic} - (t_{clock,capture} + t_{hold})

The clock arrivals run from the PLL output or pin through the global network and any logic to each clock pin.
All delays are taken at one corner, once at the fast figures and once at the slow ones, and the worse slack
counts. The fast routing figure sums the fast delays of the pips that the router bound, which is lower than
nextpnr's own figure. The hold times are the largest of the database. Opposite-edge paths get half a period.
A path between two clocks of one PLL is checked by the crossing check, and a path between unrelated clocks has
no hold requirement. The script prints the worst slack per clock, exits 1 on a negative one, and fails when an
arc has no fast figure. On the planted design it reports -1.278 ns, and 0.363 ns on the clean one. One lane of
commit 0224834 (``jta_lane``, 29,158 logic cells, 58 EBR, 38 multipliers), routed out of context on seed 1 at
80 MHz, has its 42,682 register inputs reproduced to nextpnr's arrival and a worst hold slack of 0.263 ns, at a
write address of a distributed RAM in an FFT rank. Out of context the clock network has no delay, so this figure
holds no clock skew.

On the full run above ``flow/hold.py`` reproduces all 105,917 of nextpnr's register-input arrivals and finds
no negative slack.

============ ============ ========== ===========================================================
Clock        Checks       Slack ns   Worst register input
============ ============ ========== ===========================================================
clk_proc     100,133      0.263      write address of a distributed RAM in an FFT rank
clk_usb      2,378        0.358      write address of the bridge's command buffer
clk_sdram    1,677        0.359      SDRAM controller register
clk_adc0     432          0.359      capture FIFO reset handshake
clk_adc1     432          0.359      capture FIFO reset handshake
clk_dac      112          0.361      DAC FIFO reset handshake
============ ============ ========== ===========================================================

These figures hold no skew between two leaves of one global clock, because nextpnr's model has none. The worst
slack of 0.263 ns is the skew that the check would absorb. The device's figure for that skew is not in the
database, so this part is stated and not checked.

Crossing primitives
-------------------

``async_fifo`` has parameters WIDTH and DEPTH (a power of two, at least 4). The read side is first-word
fall-through: rd_data holds the oldest word whenever rd_empty is low, and rd_en takes it.

=============================== ====== =====================================================================
Port                            Dir    Meaning
=============================== ====== =====================================================================
wr_clk, wr_rst, rd_clk, rd_rst  in     clocks and resets of the two sides, either reset clears both
wr_en, wr_data                  in     write, taken when wr_full is low
wr_full                         out    no room, or the FIFO is closed
wr_ready, rd_ready              out    both sides out of reset and acknowledged, as seen by this side
wr_overflow, rd_underflow       out    one-cycle flag of a write while full or a read while empty on an open
                                       FIFO (an access refused because the FIFO is closed is not flagged)
wr_level                        out    words held as the writer sees them, up to DEPTH
rd_en, rd_data, rd_empty        in/out read port, as above
rd_level                        out    words held as the reader sees them, including the output word, up
                                       to DEPTH + 1
=============================== ====== =====================================================================

Either reset asserts the clear synchronizers of both sides at once, without needing the other side's clock.
Each side then waits until it has seen the other side leave its clear, so a side whose clock is stopped keeps
the FIFO closed until that clock returns. Words written before a reset are never read after it.

``sync_pulse`` carries a pulse by toggling a flop. Neither side clears its toggle on reset, because clearing
it would look like a toggle and deliver a pulse that was never sent. A source reset refuses new pulses
(src_busy is high). A destination reset holds back the acknowledge, so a pulse sent during it keeps src_busy high
and is delivered after the release. src_busy is high from a pulse until the destination has taken it, and a pulse
given while busy is ignored. ``sync_level`` is two flops
with a reset value, and ``reset_sync`` asserts at once and releases after two clock edges.

Simulation models
-----------------

Icarus and Verilator have no models of the ECP5 primitives, so ``sim/primitives/`` holds behavioral models
written from the documented behavior. Synthesis never reads them, because yosys knows these cells.

========== ===========================================================================================
Model      Behavior and limits
========== ===========================================================================================
EHXPLLL    Measures the input period and locks after 16 steady periods. The VCO is the input times
           CLKFB_DIV × CLKOP_DIV / CLKI_DIV (CLKOP feedback only). Each enabled output starts CPHASE +
           FPHASE/8 VCO periods after lock, so the outputs keep their phases to each other but not to the
           input. Lock drops when the input stops for two periods, and the outputs then stop. Dynamic
           phase steps are not modeled.
ECLKSYNCB  Samples STOP on the falling input edge and holds the output low while stopped.
CLKDIVF    Division by 2 only. The first rising input edge after RST gives the first rising output
           edge. ALIGNWD is not modeled.
IDDRX2F    Captures on both ECLK edges and hands over the last four bits on each SCLK rising edge, Q0
           the oldest. ALIGNWD is not modeled.
DELAYF     Transport delay of 25 ps per tap, 128 taps. LOADN low returns to DEL_VALUE, and a MOVE
           rising edge steps towards more delay when DIRECTION is low.
ODDRX1F    D0 and D1 taken on the SCLK rising edge, D0 driven while SCLK is high and D1 while low.
IFS1P3DX,  I/O cell flops with clock enable and asynchronous clear or preset.
OFS1P3DX,
OFS1P3BX
BB         Bidirectional buffer, driving I when T is low.
========== ===========================================================================================

Verification
------------

``tests/unit/common/test_common.py`` runs the FIFO testbench at three clock ratios (80 against 79 MHz,
122 against 52 MHz and the reverse). Each run resets each side alone in mid-traffic, for one and for seven
cycles, resets both sides with overlap, stops each clock through a reset of the other side, and fills and
drains the FIFO to check the flags and the read level. Every word carries its reset epoch and sequence number,
and the reader checks that the first word after each reset is the first one written after it and that none is
lost. In the first cycle after each reset the FIFO must be closed on both sides, and a write or read attempted
there must be refused without a flag. The synchronizer testbench counts pulses across source and destination
resets, and the DAC testbench checks the DAC codes for continuity across a clk_dac reset and a clk_proc reset
and checks the restart pulse after each. A copy of the FIFO whose read side ignores a write reset fails the
FIFO test with 1,190 mismatching words.
