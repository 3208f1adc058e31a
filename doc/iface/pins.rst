Pins and banks
==============

The image uses 192 of the 259 user I/O of the LFE5U-85F in CABGA554. The ADCs sit in the two lower side banks
at 2.5 V, one ADC per side, so each lane's capture is placed beside its own ADC. Every other interface is
LVCMOS33. ``constraints/jta.lpf`` gives every pin and I/O standard, and ``flow/check_pins.py`` checks it
against the Trellis package database and the bank plan below.

Bank plan
---------

==== =========== ===== ================================================================= ==== ====
Bank Side        VCCIO Contents                                                          Used Pins
==== =========== ===== ================================================================= ==== ====
0    top         3.3 V SDRAM DQ[31:0]                                                    32   32
1    top         3.3 V SDRAM address, bank, DQM and control, bridge clock, 8 bridge      38   40
                       control pins and BE[3:0]
2    right upper 3.3 V bridge DATA[31:0]                                                 32   32
3    right lower 2.5 V ADC1: DCO, FCO, 10 data pairs, SPI                                28   48
4    bottom      3.3 V reset input, status LEDs                                          6    14
6    left lower  2.5 V ADC0: DCO, FCO, 10 data pairs, SPI, sample clock copy             30   48
7    left upper  3.3 V DAC data, clock and sleep, front-end control, LEDs                26   32
8    bottom      3.3 V configuration flash, reserved                                     0    13
==== =========== ===== ================================================================= ==== ====

The counts are those printed by ``python3 flow/check_pins.py`` on the committed LPF. A differential input
counts both of its pins.

The top and bottom banks cannot take the 3.3 V interfaces alone. The SDRAM needs 57 pins (32 data, 13
address, 2 bank, 4 DQM, clock, CKE, CS, RAS, CAS, WE), the bridge 45 (32 data, 4 byte enables, clock, 8
control) and the DAC 16 (14 data, clock, sleep), which is 118. Banks 0 and 1 hold 72 pins and banks 4 and 8
hold 27, which is 99, and bank 8 belongs to the configuration flash, so only 86 are free. Banks 7 and 2 are
therefore also run at 3.3 V. Bank 7 takes the DAC and bank 2 the 32 bridge data pins. The bridge clock,
control pins and byte enables go to bank 1 beside the SDRAM control pins, which leaves bank 1 with two spare
pins (B23, A25).

Clock pins
----------

============ ========= ==================== ===================================================
Port         Pin       Function             Use
============ ========= ==================== ===================================================
clk_sample   W2 / W3   LLC_GPLL0T_IN        direct input of the lower-left PLL
adc0_dco     H3 / J3   PCLKT6_1             bank 6 edge clock through ECLKSYNCB
adc1_dco     H24 / J24 PCLKT3_1             bank 3 edge clock through ECLKSYNCB
usb_clk      A24       URC_GPLL1T_IN        direct input of the upper-right PLL
============ ========= ==================== ===================================================

The LFE5U-85F has four PLLs, so the upper-right one is free for the bridge clock. Its complement pin A25 is
left unused.

ADC lanes
---------

Every LVDS input is placed on the true pin of an A/B or C/D pair, with the complement on the pin beside it.
The LPF locates only the true pin. On-chip 100 ohm termination (DIFFRESISTOR=100) is enabled on every pair,
so the board needs no terminators. Data lanes 0 to 4 carry channel A (lane input tone), lanes 5 to 9 channel
B (lane output tone).

=============== ======== ======== ========== ======== ========
Signal          ADC0 +   ADC0 -   ADC1 +     ADC1 -   PIO
=============== ======== ======== ========== ======== ========
DCO             H3       J3       H24        J24      A
FCO             H2       H1       H25        H26      C
D0 (A bits 1,0) K2       J1       K25        J26      A
D1 (A bits 3,2) K3       L3       K24        L24      C
D2 (A bits 5,4) L2       M1       L25        M26      A
D3 (A bits 7,6) K1       L1       K26        L26      C
D4 (A bits 9,8) N3       M3       N24        M24      C
D5 (B bits 1,0) P4       P5       P23        P22      A
D6 (B bits 3,2) P6       N4       P21        N23      C
D7 (B bits 5,4) R4       T5       R23        T22      A
D8 (B bits 7,6) R6       T4       R21        T23      C
D9 (B bits 9,8) V4       U5       V23        U22      A
=============== ======== ======== ========== ======== ========

The SPI pins of ADC0 are U6 (sclk), U4 (csn), W4 (mosi) and V6 (miso), and those of ADC1 are U21, U23, W23
and V21, all LVCMOS25. The VREF pins of banks 3 and 6 (N25, N2) are left unused.

Other pins
----------

- Outputs of the SDRAM, bridge and DAC use SLEWRATE=FAST. Every synchronous output is registered in its
  I/O cell, and dac_clk and sdram_clk are forwarded through ODDRX1F.
- ext_rst_n, usb_txe_n, usb_rxf_n, usb_wakeup_n and the ADC miso pins have the internal pull-up.
- The pins of each group follow the order of the LPF. The board may swap pins within a bank as long as the
  LPF follows and the check passes.

Timing budgets
--------------

nextpnr does not time the paths between pins and registers, so each external interface has a budget here.
``flow/io_delays.py`` computes the margins of every budget on a routed seed, and ``flow/pnr_all.sh`` runs it on
every seed of ``make pnr`` as

``python3 flow/io_delays.py build/pnr/SEED/routed.json --report build/pnr/SEED/report.json --lpf
constraints/jta.lpf --all-interfaces``

The fixed and assumed terms are read from the tables of this section, one figure or range per row with its
symbol. Rows marked routed are not read. Their figures are those of the closing run and serve the derivations
below. The routed terms come from the seed itself:

- the path from the pad to the first register pin, and from the last register's clock pin to the pad with
  nextpnr's clock-to-out,
- the arrival of each register's clock from its PLL output or clock pin,
- each PLL's input route, feedback route and output phase (CPHASE and FPHASE against the fed-back output).

Every routed term is taken at the end of its range that gives the smaller margin. The script prints a table
per pin, per bus and per PLL output, and then one row per margin with the worst pin and the routed terms used.
It exits 1, and ``flow/pnr_all.sh`` counts the seed as missed, when

- any margin is below zero,
- a budget cannot be computed for an interface that the design or the LPF names: a pin without its register
  path, a register on another clock, on a falling edge (the ADC's gearing aside) or outside the cell that the
  budget assumes, a forwarded clock not leaving an I/O register, or a clock that does not come from the PLL
  that the budget assumes,
- with ``--all-interfaces``, an interface of this section has no pin in the design,
- the fed-back output of a PLL carries a phase.

It exits 2 when it cannot read the netlist, the report, the LPF or these tables, or meets a PLL feedback that it
does not model. ``--terms`` reads the tables from another copy of this document, and ``--tables-only`` prints
the pin, bus and PLL tables without the budgets.

A figure marked assumed is not taken from a data sheet of a chosen part and must be replaced when the parts are
fixed. A figure marked database comes from the Trellis timing database for speed grade 8. nextpnr gives the
global and edge clock networks no delay, and the database has no entry for them either, so a routed clock
arrival ends at the clock buffer and the network's own insertion delay is assumed where a budget needs it.
nextpnr's I/O registers have 0.5 ns clock-to-out, 0.1 ns setup and 0 hold. The bridge budget takes the
database's IOLOGIC figures instead, while the other budgets assume their clock-to-pad and pad setup and hold.

ADC inputs
~~~~~~~~~~

Each lane carries one bit per t_bit (320 Mb/s) and is taken by an IDDRX2F on both edges of the 160 MHz edge
clock. The ADC puts the DCO edges in the middle of the data eye at its pins, and the DELAYF of each lane adds
n taps of t_tap (DELAY_Dk, DELAY_FCO, 0 to n_tap) to the data before the IDDRX2F.

=============================================================== ======== ============== ==========
Term                                                            Symbol   Value, ns      Source
=============================================================== ======== ============== ==========
bit period                                                      t_bit    3.125          design
ADC data-to-DCO skew, full range                                s_adc    0.50           assumed
board skew between a pair and the DCO pair, full range          s_board  0.20           assumed
IDDRX2F setup plus hold window                                  w_iddr   0.64           assumed
drift of the eye between two trainings, full range              s_drift  0.20           assumed
tap step                                                        t_tap    0.025          assumed
largest tap setting, in taps                                    n_tap    127            design
edge clock arrival at the IDDRX2F from the DCO pad              c                       routed
data arrival at the IDDRX2F from its pad                        d                       routed
=============================================================== ======== ============== ==========

The sampling point of a lane sits c - d - n t_tap off the middle of its eye, and the registered taps must bring
it within L of the middle for every data lane and for FCO, where

.. math::

   L = (t_{bit} - s_{adc} - s_{board} - w_{iddr} - s_{drift} - t_{tap}) / 2 = 0.78 \text{ ns}

The taps only delay the data, so a lane can be corrected only when c - d lies between -L and L + n_tap t_tap
(3.955 ns). The check prints both sides over every lane of both ADCs:

- offset, data late: c_min - d_max + L
- offset, tap reach: L + n_tap t_tap - (c_max - d_min)

c ends at the edge clock buffer and leaves out the edge clock network, whose delay can only make c - d larger. The reset taps are 0, so with c - d above L the host must set the taps before the first training. A tap
setting that moves one lane by a whole bit against FCO breaks the word alignment.

DAC outputs
~~~~~~~~~~~

The data leave their I/O registers at a rising edge of clk_dac, and dac_clk is clk_dac inverted by an ODDRX1F,
so the DAC latches each word half a period of clk_dac (T/2, 10 ns) after it is launched. The check takes T from
the design's clock.

=============================================================== ======== ============== ==========
Term                                                            Symbol   Value, ns      Source
=============================================================== ======== ============== ==========
skew among the output buffers of one bank                       s_pin    1.0            assumed
board skew between the data and dac_clk                         s_board  0.2            assumed
DAC setup                                                       t_su     2.0            assumed
DAC hold                                                        t_h      1.5            assumed
clk_dac arrival at a data register or at the ODDRX1F            c                       routed
register clock pin to pad, for the data and for dac_clk         r                       routed
=============================================================== ======== ============== ==========

Each dac_d pin leaves at c + r and dac_clk at c_o + r_o, the terms of its ODDRX1F. The margins are

.. math::

   \text{setup margin} = T/2 - s_{pin} - s_{board} - t_{su} - \max(0,\ c + r - c_o - r_o)

   \text{hold margin} = T/2 - s_{pin} - s_{board} - t_h - \max(0,\ c_o + r_o - c - r)

over every data pin, which is 6.8 and 7.3 ns when every pin leaves with dac_clk. s_pin covers the output
buffers only, so the routed spread of the clock arrivals and register-to-pad paths comes off in full, the data
leaving late off the setup side and early off the hold side. dac_sleep is static and not in the budget.

SDRAM commands and write data
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every command, address, DQM and write data pin is registered in its I/O cell at a rising edge of clk_sdram, and
sdram_clk is forwarded inverted through an ODDRX1F, so the device clock rises T/2 (5 ns) after the word leaves.
The device and I/O figures are those of the SDRAM capture section of the specification.

=============================================================== ======== ============== ==========
Term                                                            Symbol   Value, ns      Source
=============================================================== ======== ============== ==========
skew between the output buffers of any two pins                 s_pin    1.0            assumed
tIS at the device                                               t_is     1.5            assumed
tIH at the device                                               t_ih     0.8            assumed
clk_sdram arrival at a pin register or at the ODDRX1F           c                       routed
register clock pin to pad, for the pins and for sdram_clk       r                       routed
=============================================================== ======== ============== ==========

The margins are those of the DAC with s_pin, t_is and t_ih and no board term, 2.5 and 3.2 ns when every pin
leaves with sdram_clk, less the same routed differences over sdram_cke, sdram_csn, sdram_rasn, sdram_casn,
sdram_wen, sdram_ba, sdram_a, sdram_dqm and the write path of sdram_dq.

SDRAM read data
~~~~~~~~~~~~~~~

An I/O cell has one clock, so the read data register sits in the fabric beside the pads on clk_sdram_rd
(CLKOS3 of the sample PLL), which is phi after clk_sdram (CLKOS2). For a READ launched at a clk_sdram edge, the
word is valid at the FPGA pads from t_first to t_last after that edge (the SDRAM capture section of the
specification, with the slowest and fastest forwarded clock, tAC, tOH and the board traces). The register takes
it at t_cap = n_read T + phi.

=============================================================== ======== ============== ==========
Term                                                            Symbol   Value, ns      Source
=============================================================== ======== ============== ==========
word valid at the pads after the READ edge, from                t_first  35.4           assumed
word valid at the pads after the READ edge, until               t_last   40.2           assumed
clk_sdram periods before the capturing edge of clk_sdram_rd     n_read   3              design
fabric flip-flop setup                                          t_su     0              database
fabric flip-flop hold                                           t_h      0.232          database
skew between the leaves of two global networks, either way      s_net    0.3            assumed
phase of clk_sdram_rd after clk_sdram, phi                                              PLL
clk_sdram arrival at the ODDRX1F of sdram_clk                   c_clk                   routed
clk_sdram_rd arrival at a read register                         c_rd                    routed
pad to read register                                            d                       routed
=============================================================== ======== ============== ==========

.. math::

   \text{setup margin} = t_{cap} - t_{first} - t_{su} - s_{net} + c_{rd} - c_{clk} - d_{max}

   \text{hold margin} = t_{last} - t_{cap} - t_h - s_{net} + c_{clk} + d_{min} - c_{rd}

over all 32 sdram_dq pins. phi is 7.5 ns (six VCO periods), so t_cap is 37.5 ns, and with the routed terms
open the setup side has 1.8 ns and the hold side 2.168 ns. The routing from the pads to the fabric registers
comes out of the setup side, so ``flow/pad_registers.py`` binds each read register beside its pad. If a seed
leaves less than 0 there, CLKOS3 must move later by one or two VCO periods (1.25 ns each, CLKOS3_CPHASE 14 or
15), which moves the same time from the hold side to the setup side, and the check follows the phase. The check
fails when the read clock and clk_sdram do not come from one PLL. The next hop, from the read register to the
falling-edge flop of clk_sdram, is a transfer inside one PLL that ``flow/crossings.py`` checks.

c_clk and c_rd end at the global buffers, so each leaves out the insertion delay of its own global network.
That delay cancels, because the margins use only c_rd - c_clk and the two networks are alike from the PLL to the
top rows. On the closing run both clocks leave the sample PLL for buffers at one site (LDCC0 and LDCC7 at
X3/Y46) and take the same stages from there: the feed to the centre (HPFE), a quadrant clock, row HPRX at Y22, a
tap and a branch. The ODDRX1F of sdram_clk (X69/Y0) hangs on the tap at X78, the read registers (row Y2) on the
taps at X13 and X58. The PLL's feedback plays no part here, because both clocks come from one VCO and the window
is referred to the forwarded clock, not to the PLL input. What does not cancel is the skew between the two
leaves, s_net, for which neither nextpnr nor the database has a figure. It is to be replaced by the device
figure from the ECP5 and ECP5-5G Family Data Sheet, DC and Switching Characteristics.

USB FIFO bridge
~~~~~~~~~~~~~~~

Every bridge pin is registered in its I/O cell on clk_usb. The bridge PLL locks CLKOP to usb_clk, and clk_usb is
its CLKOS, k VCO periods of 1.667 ns later (CLKOS_CPHASE = 5 + k, k = 4). The phase must sit on CLKOS. CLKOP is
the feedback, and the loop holds the output that it feeds back on the input whatever that output's own CPHASE
says, so a phase on CLKOP would move the VCO and leave clk_usb where it was.

The feedback does not pass through the global network. nextpnr leaves CLKFB on the net ahead of the global buffer
that it inserts and routes it through fabric wires beside the PLL. In the closing run that route is JCLKOP_PLL,
JF0, V02S0001, V00B0000, JCLK0 (X125/Y5), JCLKFB3 and CLKFB. clk_usb itself goes through TDCC0 (X67/Y0), the
vertical feed to the quadrant clocks, row HPRX at Y22 and the taps at X78, X96 and X114 to the I/O registers on
the top and right edges. The PLL thus aligns CLKOP at the PLL with usb_clk at the PLL, and the registers see the
whole insertion delay n of the network.

Neither tool gives n. The Trellis timing files have no entry for the clock buffers, spines, taps or branches
(``interconnect.json`` holds fabric pip classes only, ``cells.json`` no clock cells), nextpnr gives every pip of
the network a flat 0.05 ns, and its router reports 0 for every sink of a global net. The same flat 0.05 ns a pip
makes up r_i, r_b and five of the seven pips of r_f below, so those three figures are nominal. n is assumed and
must be replaced by the device figure (ECP5 and ECP5-5G Family Data Sheet, DC and Switching Characteristics) or
a measurement on the board. The PLL's static phase error and jitter e are assumed as well, to be replaced from
the sysCLOCK PLL Timing section of the same data sheet.

Take the chip's clock edges at its pin at 0, T and 2T (T = 10 ns).

=============================================================== ======== ============== ==========
Term                                                            Symbol   Value, ns      Source
=============================================================== ======== ============== ==========
usb_clk to data and flags valid at the chip, min and max        t_co     1.0 to 7.0     assumed
chip setup of data and strobes                                  t_su     1.0            assumed
chip hold of data and strobes                                   t_h      0.0            assumed
board trace, each way                                           b        0.5            assumed
LVCMOS33 pad to input buffer output                             p        0.921 to 0.970 database
input buffer to the PLL's CLKI                                  r_i      0.250          routed
CLKOP to CLKFB                                                  r_f      0.586 to 0.696 routed
PLL static phase error and jitter                               e        -0.3 to 0.3    assumed
PLL output to the global buffer                                 r_b      0.150          routed
global network insertion delay                                  n        1.5 to 3.5     assumed
input buffer to the I/O register                                r_in     0.050          routed
I/O register setup (IREG)                                       t_su_in  0.317          database
I/O register hold (IREG)                                        t_h_in   0.258          database
I/O register clock to its output (OREG)                         t_co_out 1.018          database
I/O register output to the output buffer                        r_out    0.100          routed
LVCMOS33 output buffer to pad                                   o        1.819 to 2.193 database
=============================================================== ======== ============== ==========

The loop holds CLKFB on CLKI, so CLKOP leaves the PLL r_f before the input edge reaches CLKI, and the registers
clock at

.. math::

   t_c = b + p + r_i - r_f + 1.667\,k + e + r_b + n = 1.125 \text{ to } 1.284 + 1.667\,k + e + n

The check takes 1.667 k as the phase of the clk_usb output against CLKOP from the PLL's CPHASE and FPHASE, and
r_b as the clock arrival at the bridge registers. The margins are

.. math::

   \text{input setup} = t_{c,min} - (t_{co,max} + b + p_{max} + r_{in,max} + t_{su,in})

   \text{input hold} = T + t_{co,min} + b + p_{min} + r_{in,min} - t_{h,in} - t_{c,max}

   \text{output setup} = 2T - t_{su} - (t_{c,max} + t_{co,out} + r_{out,max} + o_{max} + b)

   \text{output hold} = t_{c,min} + t_{co,out} + r_{out,min} + o_{min} + b - T - t_h

with t_c,min at the low ends of e and n and t_c,max at their high ends. The inputs are the data and byte enable
pins, usb_txe_n and usb_rxf_n. The outputs are the data and byte enable pins, usb_wr_n, usb_rd_n, usb_oe_n,
usb_siwu_n and usb_reset_n. On the routed terms of the table, a word from the chip is at the pads from 7.5 to
11.5 ns and at the register from 8.520 to 12.471 ns, so the input side needs t_c between 8.837 and 12.213 ns. A
word from the image leaves the pad 2.937 to 3.311 ns after t_c and reaches the chip 3.437 to 3.811 ns after it,
which meets the chip's edge at 20 ns for t_c between 6.563 and 15.189 ns. The input side therefore sets the
window, 3.376 ns wide.

k can be 0 to 5 (CLKOS_CPHASE 5 to 10), and CLKOS_FPHASE adds steps of 0.208 ns. Each k holds both sides for
a range of n:

=== ===============
k   n, ns
=== ===============
2   4.68 to 7.30
3   3.01 to 5.63
4   1.35 to 3.96
5   -0.32 to 2.30
=== ===============

Only k = 4 covers the assumed range of n, and on the routed terms of the table it leaves these margins:

===================== ====== ======
Margin                ns     at n
===================== ====== ======
input setup           0.15   1.5
input hold            0.46   3.5
output setup at chip  3.44   3.5
output hold at chip   2.43   1.5
===================== ====== ======

The input margins are thin because the chip's own window is 4.0 ns wide and n is known only to 2.0 ns. When the
device figure for n is known, k and CLKOS_FPHASE should centre t_c at 10.525 ns. The figures of the chip are not
from its data sheet, so the window may still move.

The enable of the data and byte enable pins leaves a fabric register and is not in the budget, and neither is
the enable of sdram_dq. The bridge bus turns round with a cycle to spare on each side.

Figures of the routed seeds
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off run of commit 977f6e2 (seeds 1 to 4, overlap floorplan) gives these margins. Every figure but the
read setup margin is the same on all four seeds, because every other synchronous pin is registered in its I/O cell
and every clock arrival ends at a global or edge clock buffer 0.150 or 0.250 ns from its source. The record is in
``runs/signoff-977f6e2``.

============================== ================== ===================================== ==============================
Budget                         Margin             ns                                    Routed terms, ns
============================== ================== ===================================== ==============================
ADC inputs                     offset, data late  0.980                                 c 0.250, d 0.050
ADC inputs                     offset, tap reach  3.755                                 c 0.250, d 0.050
DAC outputs                    setup, hold        6.800, 7.300                          c 0.150, r 0.600 on every pin
SDRAM commands and write data  setup, hold        2.500, 3.200                          c 0.150, r 0.600 on every pin
SDRAM read data                setup              0.824, 1.022, 0.824, 1.022            d_max 0.976, 0.778, 0.976,
                                                                                        0.778
SDRAM read data                hold               2.791                                 d_min 0.623
USB FIFO bridge                input setup, hold  0.155, 0.462                          r_i 0.250, r_f 0.586 to 0.696,
                                                                                        r_b 0.150, r_in 0.050
USB FIFO bridge                output setup, hold 3.438, 2.429                          r_out 0.100
============================== ================== ===================================== ==============================

The sample PLL's feedback takes 0.628 to 0.718 ns and the bridge PLL's 0.586 to 0.696 ns, both inputs 0.250 ns,
and clk_sdram_rd and clk_usb sit 7.500 and 6.667 ns after their fed-back outputs. The enable of the bridge data
pins reaches the pad cells 2.112 to 6.333 ns after its clock pin over the four seeds (5.178 ns at most on
seed 1), which with the output buffer leaves the bus driven up to about 8.5 ns after t_c on seed 4.

Check
-----

``flow/check_pins.py`` reads the LPF, the ports of ``jta_top`` (from its source, or from a yosys JSON netlist
with ``--netlist``) and the package database. It fails on a port bit without LOCATE or IO_TYPE, a constraint
for a name that is not a port, an unknown or duplicated pin, a pin outside the planned bank, the configuration
bank, a differential input on a complement pin or with its complement taken, a clock on the wrong pin and two
I/O voltages in one bank. ``tests/unit/common/test_check_pins.py`` runs it on the committed LPF and on seven
broken copies, each of which must fail with its own message.
