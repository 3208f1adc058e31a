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

nextpnr does not time the paths between pins and registers, so each interface has a budget here. A figure
marked assumed is not taken from a data sheet of a chosen part and must be replaced when the parts are fixed. A
figure marked routed comes from the closing run, printed by

``python3 flow/io_delays.py build/pnr/SEED/routed.json --report build/pnr/SEED/report.json --lpf
constraints/jta.lpf``

for every pin: the path from the pad to the first register pin or from the last register's clock pin to the pad
(clock-to-out included), and the arrival of that register's clock from its PLL output or clock pin. It also
prints each PLL output against the PLL's input buffer. nextpnr gives the global and edge clock networks
themselves no delay, so that arrival ends at the clock buffer. The Trellis timing database has no entry for them
either, so the network's own insertion delay is a device figure that the budgets must assume. Each budget ends
with the margin left for the routed terms, and the figures of the first routed design follow at the end. The I/O
registers have no device figures in nextpnr (it uses 0.5 ns clock-to-out, 0.1 ns setup and 0 hold). The
database does hold them (IOLOGIC modes IREG and OREG, PIO LVCMOS33, speed grade 8), and the bridge budget takes
them from there, while the other budgets still assume their clock-to-pad and pad setup and hold.

ADC inputs
~~~~~~~~~~

Each lane carries one bit per 3.125 ns (320 Mb/s) and is taken by an IDDRX2F on both edges of the 160 MHz edge
clock. The ADC puts the DCO edges in the middle of the data eye at its pins, and the DELAYF of each lane adds
n taps of 25 ps (DELAY_Dk, DELAY_FCO, 0 to 127) to the data before the IDDRX2F.

=============================================================== ============ ==========
Term                                                            ns           Source
=============================================================== ============ ==========
bit period                                                      3.125        design
ADC data-to-DCO skew, plus or minus 0.25                        0.50         assumed
board skew between a pair and the DCO pair, plus or minus 0.1   0.20         assumed
IDDRX2F setup plus hold window, 0.32 + 0.32                     0.64         assumed
drift of the eye between two trainings, plus or minus 0.1       0.20         assumed
tap step                                                        0.025        assumed
left for the sampling offset, plus or minus 0.78                1.56
edge clock arrival at the IDDRX2F from the DCO pad, c                        routed
data arrival at the IDDRX2F from its pad, d                                  routed
=============================================================== ============ ==========

The sampling point of a lane sits c - d - 0.025 n off the middle of its eye. The registered taps must bring
that offset within plus or minus 0.78 ns for every data lane and for FCO. A lane whose data arrives later than
the clock (c < d - 0.78) cannot be brought back, because the taps only delay the data, and a tap setting that
moves one lane by a whole bit against FCO breaks the word alignment. The reset taps are 0, so with
c - d above 0.78 ns the host must set the taps before the first training.

DAC outputs
~~~~~~~~~~~

The data leave their I/O registers at a rising edge of clk_dac, and dac_clk is clk_dac inverted by an ODDRX1F,
so the DAC latches each word half a period (10 ns) after it is launched.

=============================================================== ============ ==========
Term                                                            ns           Source
=============================================================== ============ ==========
half period of clk_dac                                          10.0         design
skew among the clock-to-pad delays of one bank                  1.0          assumed
board skew between the data and dac_clk                         0.2          assumed
DAC setup                                                       2.0          assumed
DAC hold                                                        1.5          assumed
setup margin                                                    6.8
hold margin                                                     7.3
clk_dac arrival at the data registers and at the ODDRX1F                     routed
=============================================================== ============ ==========

The difference of the two clk_dac arrivals comes off the setup margin when the clock register sees clk_dac
first, and off the hold margin otherwise.

SDRAM commands and write data
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every command, address and write data pin is registered in its I/O cell at a rising edge of clk_sdram, and
sdram_clk is forwarded inverted through an ODDRX1F, so the device clock rises 5 ns after the word leaves. The
device and I/O figures are those of the SDRAM capture section of the specification (all assumed).

=============================================================== ============ ==========
Term                                                            ns           Source
=============================================================== ============ ==========
half period of clk_sdram                                        5.0          design
skew between any two output pins                                1.0          assumed
tIS, tIH at the device                                          1.5, 0.8     assumed
setup margin                                                    2.5
hold margin                                                     3.2
clk_sdram arrival at the pin registers and at the ODDRX1F                    routed
=============================================================== ============ ==========

As for the DAC, the difference of the clock arrivals comes off one of the two margins.

SDRAM read data
~~~~~~~~~~~~~~~

An I/O cell has one clock, so the read data register sits in the fabric beside the pads on clk_sdram_rd, which
is 270 degrees (7.5 ns) after clk_sdram. For a READ launched at a clk_sdram edge T, the word is valid at the
FPGA pads from T + 35.4 ns to T + 40.2 ns (the SDRAM capture section of the specification, with the slowest and
fastest forwarded clock, tAC, tOH and the board traces, all assumed). The register takes it at T + 37.5 ns.

=============================================================== ============ ==========
Term                                                            ns           Source
=============================================================== ============ ==========
capture edge after the word's latest start of validity          2.1          design and assumed
word's earliest end of validity after the capture edge          2.7          design and assumed
fabric flip-flop setup, hold                                    0, 0.232     database
clk_sdram arrival at the ODDRX1F of sdram_clk, c_clk                         routed
clk_sdram_rd arrival at the read register, c_rd                              routed
pad to read register, d_min to d_max                                         routed
=============================================================== ============ ==========

.. math::

   \text{setup margin} = 2.1 + c_{rd} - c_{clk} - d_{max}

   \text{hold margin} = 2.7 - 0.232 + c_{clk} + d_{min} - c_{rd}

With the routed terms open the setup side has 2.1 ns and the hold side 2.47 ns. The routing from the pads to
the fabric register comes out of the setup side. If the closing run leaves less than 0 there, CLKOS3 must move
later by one or two VCO periods (1.25 ns each, CLKOS3_CPHASE 14 or 15), which moves the same time from the hold
side to the setup side. The next hop, from the read register to the falling-edge flop of clk_sdram, is a
transfer inside one PLL that ``flow/crossings.py`` checks with both clock networks.

c_clk and c_rd as printed end at the global buffers, so each leaves out the insertion delay of its own global
network. That delay cancels, because the margins use only c_rd - c_clk and the two networks are alike from the
PLL to the top rows. In the closing run both clocks leave the sample PLL for buffers at one site (LDCC0 and
LDCC7 at X3/Y46) and take the same stages from there: the feed to the centre (HPFE), a quadrant clock, row
HPRX at Y22, a tap and a branch. The ODDRX1F of sdram_clk (X69/Y0) hangs on the tap at X78, the read registers
(row Y2) on the taps at X13 and X58. The PLL's feedback plays no part here, because both clocks come from one
VCO and the window is referred to the forwarded clock, not to the PLL input. What does not cancel is the skew
between the two leaves, for which neither nextpnr nor the database has a figure. It is taken as up to 0.3 ns
either way (assumed, to be replaced by the device figure from the ECP5 and ECP5-5G Family Data Sheet, DC and
Switching Characteristics), and it comes off both margins.

USB FIFO bridge
~~~~~~~~~~~~~~~

Every bridge pin is registered in its I/O cell on clk_usb. The bridge PLL locks CLKOP to usb_clk, and clk_usb is
its CLKOS, k VCO periods of 1.667 ns later (CLKOS_CPHASE = 5 + k, k = 4). The phase must sit on CLKOS. CLKOP is
the feedback, and the loop holds the output that it feeds back on the input whatever that output's own CPHASE
says, so a phase on CLKOP would move the VCO and leave clk_usb where it was.

The feedback does not pass through the global network. nextpnr leaves CLKFB on the net ahead of the global buffer
that it inserts and routes it through fabric wires beside the PLL. In the closing run that route is JCLKOP_PLL,
JF0, V02S0001, V00B0000, JCLK0 (X125/Y5), JCLKFB3 and CLKFB, with 0.586 to 0.696 ns of routed delay. clk_usb
itself goes through TDCC0 (X67/Y0), the vertical feed to the quadrant clocks, row HPRX at Y22 and the taps at
X78, X96 and X114 to the I/O registers on the top and right edges. The PLL thus aligns CLKOP at the PLL with
usb_clk at the PLL, and the registers see the whole insertion delay n of the network.

Neither tool gives n. The Trellis timing files have no entry for the clock buffers, spines, taps or branches
(``interconnect.json`` holds fabric pip classes only, ``cells.json`` no clock cells), nextpnr gives every pip of
the network a flat 0.05 ns, and its router reports 0 for every sink of a global net. The same flat 0.05 ns a pip
makes up r_i, r_b and five of the seven pips of r_f below, so those three figures are nominal. n is assumed from
1.5 to 3.5 ns and must be replaced by the device figure (ECP5 and ECP5-5G Family Data Sheet, DC and Switching
Characteristics) or a measurement on the board. The PLL's static phase error and jitter e are assumed as well,
to be replaced from the sysCLOCK PLL Timing section of the same data sheet.

Take the chip's clock edges at its pin at 0, 10 and 20 ns.

=============================================================== ============== ==========
Term                                                            ns             Source
=============================================================== ============== ==========
usb_clk to data and flags valid at the chip, min and max        1.0 to 7.0     assumed
chip setup and hold of data and strobes                         1.0, 0.0       assumed
board trace, each way, b                                        0.5            assumed
LVCMOS33 pad to input buffer output, p                          0.921 to 0.970 database
input buffer to the PLL's CLKI, r_i                             0.250          routed
CLKOP to CLKFB, r_f                                             0.586 to 0.696 routed
PLL static phase error and jitter, e, plus or minus 0.3         0.6            assumed
PLL output to the global buffer, r_b                            0.150          routed
global network insertion delay, n                               1.5 to 3.5     assumed
input buffer to the I/O register                                0.050          routed
I/O register setup, hold (IREG)                                 0.317, 0.258   database
I/O register clock to its output (OREG)                         1.018          database
I/O register output to the output buffer                        0.100          routed
LVCMOS33 output buffer to pad                                   1.819 to 2.193 database
=============================================================== ============== ==========

The loop holds CLKFB on CLKI, so CLKOP leaves the PLL r_f before the input edge reaches CLKI, and the registers
clock at

.. math::

   t_c = b + p + r_i - r_f + 1.667\,k + e + r_b + n = 1.125 \text{ to } 1.284 + 1.667\,k + e + n

A word from the chip is at the pads from 7.5 to 11.5 ns and at the register from 8.520 to 12.471 ns, so with the
register's setup and hold the input side needs t_c between 8.837 and 12.213 ns. A word from the image leaves the
pad 2.937 to 3.311 ns after t_c and reaches the chip 3.437 to 3.811 ns after it, which meets the chip's edge at
20 ns for t_c between 6.563 and 15.189 ns. The input side therefore sets the window, 3.376 ns wide.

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

Only k = 4 covers the assumed 1.5 to 3.5 ns, and it leaves these margins at the worst n:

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

Figures of the first routed design
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The seed-1 run of ``flow/pnr.sh`` without a floorplan on the design of commit 6f1f94d (run directory
``07c843b452717638``, which missed timing on clk_proc and clk_sdram) gives these figures with
``flow/io_delays.py``. It is not the closing run.

================= ===================================================== ========================================
Interface         Routed figures, ns                                    Effect
================= ===================================================== ========================================
ADC inputs        d 0.050 on every lane, c 0.250 to the edge clock      c - d = 0.20, inside 0.78 with the reset
                  buffer                                                taps, before the edge clock network
DAC outputs       0.600 from every register to its pad, clk_dac 0.150   no routed skew, margins 6.8 and 7.3 stand
                  at each
SDRAM commands    0.600 from every register to its pad, clk_sdram 0.150 no routed skew, margins 2.5 and 3.2 stand
                  at each
SDRAM read data   d 1.718 to 5.476, c_rd 0.150, c_clk 0.150             setup margin -3.38, hold margin 4.19:
                                                                        fails
USB bridge        0.050 into and 0.600 out of the I/O registers,        t_c needs the global network's delay,
                  clk_usb 0.150; output enable 1.2 to 3.3 through a     which nextpnr does not give, so k is
                  fabric inverter                                       still open
================= ===================================================== ========================================

The SDRAM read data fail by 3.4 ns. The 32 read registers were placed up to 5.5 ns of routing from their pads,
and the spread among them (3.8 ns) leaves too little of the 4.8 ns window for any CLKOS3 phase, so they must be
placed beside their pads. The enable of the bridge's data pins is not registered in the I/O cell, but the bus
turns round with a cycle to spare on each side, so 3.3 ns is inside it.

Figures of the closing run
~~~~~~~~~~~~~~~~~~~~~~~~~~

On the closing run (design of commit fea639e, ``make pnr`` seed 1, run directory ``3232a0288bb3f6e7``,
``runs/closing-runs``) ``flow/pad_registers.py`` had bound each SDRAM read register beside its pad. On that
netlist ``flow/io_delays.py`` (with the PLL rows) gives d from 0.623 to 0.976 ns (0.775 ns at most on 31 of
the 32 pins, 0.976 ns on sdram_dq[22]) with c_rd and c_clk at 0.150 ns. The read window then
has 2.1 - 0.976 = 1.12 ns of setup margin and 2.7 - 0.232 + 0.623 = 3.09 ns of hold margin, or 0.82 and 2.79 ns
with the assumed 0.3 ns of skew between the two global networks. The device and board figures are still assumed.

The bridge pins keep 0.050 ns into and 0.600 ns out of their I/O registers. The enable of the data pins leaves
a fabric register and reaches the pad cells 2.16 to 4.44 ns after its clock pin, so with the output buffer's
2.113 to 2.542 ns (database) the bus drives within 7.0 ns of t_c, inside the cycle that the turn-round leaves.
The other interfaces keep the figures of the first routed design, because every other synchronous pin is
registered in its I/O cell.

The PLL rows of the same run give the feedback terms of the bridge budget. That design still had clk_usb on
CLKOP, so the phase of k = 4 was checked on a copy of the bridge PLL with five registers on bridge pins, placed
and routed alone (nextpnr seed 1, usb_clk on A24). nextpnr routes the feedback over the same seven pips with the
same delay and takes clk_usb from CLKOS through a top clock buffer (TDCC5), 6.667 ns after CLKOP. A full run of
the design of commit 1443426 with this PLL setting (seed 1, ``runs/bridge-clock-phase.md``) gives the same PLL
rows and the same bridge and read data figures. It missed clk_proc in the stimulus generator and is not a
closing run.

================= ====== ======== ======== ============== ================
PLL               Output Clock    Feedback CLKFB route ns After input
                                                          buffer ns
================= ====== ======== ======== ============== ================
sample PLL        CLKOP  clk_proc fabric   0.628 to 0.718 -0.468 to -0.378
bridge PLL, run   CLKOP  clk_usb  fabric   0.586 to 0.696 -0.446 to -0.336
bridge PLL, k = 4 CLKOS  clk_usb  fabric   0.586 to 0.696 6.221 to 6.331
================= ====== ======== ======== ============== ================

Check
-----

``flow/check_pins.py`` reads the LPF, the ports of ``jta_top`` (from its source, or from a yosys JSON netlist
with ``--netlist``) and the package database. It fails on a port bit without LOCATE or IO_TYPE, a constraint
for a name that is not a port, an unknown or duplicated pin, a pin outside the planned bank, the configuration
bank, a differential input on a complement pin or with its complement taken, a clock on the wrong pin and two
I/O voltages in one bank. ``tests/unit/common/test_check_pins.py`` runs it on the committed LPF and on seven
broken copies, each of which must fail with its own message.
