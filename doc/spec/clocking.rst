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
clk_sdram_rd             100     sample PLL CLKOS3, 90 degrees after clk_sdram    SDRAM read capture
clk_usb                  100     bridge PLL CLKOP from usb_clk                    bridge pins, command engine
======================== ======= ================================================ ===========================

PLLs
----

The sample PLL is the lower-left EHXPLLL, reached directly from the clk_sample pins (LLC_GPLL0, W2/W3). The
input divider of 2 gives a PFD rate of 80 MHz, and feedback from CLKOP with CLKOP divided by 10 sets the VCO to
80 × 10 = 800 MHz, the top of its 400 to 800 MHz range. The output dividers are 10 (80 MHz), 16 (50 MHz), 8
and 8 (100 MHz). CLKOS3 has a coarse phase two VCO periods later than CLKOS2, which is 2.5 ns or 90 degrees at
100 MHz. That phase is an assumed starting value and must be set from the SDRAM read timing budget. The DAC
samples come from the stimulus generator at exactly five every eight clk_proc cycles, which is the clk_dac rate,
because both clocks come from this PLL.

The bridge PLL is the upper-right EHXPLLL on usb_clk (URC_GPLL1, A24). It runs 100 MHz in and out with a
600 MHz VCO (CLKOP divided by 6). It gives a coarse phase control against the FIFO chip's clock, and its lock
output tells the bridge domain that usb_clk runs, because the chip stops that clock in USB suspend.

Both PLLs carry the loop filter attributes that the Trellis PLL generator writes (ICP_CURRENT 12,
LPF_RESISTOR 8). Each output's CPHASE is its divider minus one for zero phase, and CLKOS3 adds two.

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

Every crossing uses one of three structures: a gray-pointer async FIFO with paired reset (``async_fifo``), a
two-flop synchronizer for levels (``sync_level``), or a toggle handshake for pulses (``sync_pulse``). Reset
sources cross as asynchronous assertions into ``reset_sync``.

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
register request and answer     usb, proc         level handshake with tag              host_bridge
spectrum words                  proc, usb         async FIFO, 16 words of 36 bits       host_bridge
heartbeat, rst_proc, PLL lock,  proc, usb         sync_level, reset_sync                host_bridge
dco_present, adc_up
soft reset bits                 usb, every domain reset_sync, sync_level into proc      jta_clocks
=============================== ================= ===================================== =====================

A multi-bit value crosses as a level only when it is gray coded (the FIFO pointers) or held stable while the
other side samples it (the handshake fields). The FCO word is the one exception, and it is read only for eye
tuning. The routed delay of each FIFO pointer bit must stay under one period of the faster clock of the pair,
so a pointer never shows two changes in one capture window. nextpnr does not constrain these paths, so the
bound is read from its report of the largest delay between each pair of clocks. With the other units replaced
by stand-ins, the largest routed crossing delay is 5.7 ns (clk_proc to clk_dac), under the period of the faster
clock of every pair. The full design has not been checked against this bound yet.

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
(src_busy is high) and a destination reset drops the pulses that arrive during it. src_busy is high from a
pulse until the destination has taken it, and a pulse given while busy is ignored. ``sync_level`` is two flops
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
           FPHASE/8 VCO periods after lock. Lock drops when the input stops for two periods, and the
           outputs then stop. Dynamic phase steps are not modeled.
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
