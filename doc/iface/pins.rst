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
(clock-to-out included), and the arrival of that register's clock from its PLL output or clock pin. nextpnr gives
the global and edge clock networks themselves no delay, so that arrival ends at the clock buffer, and the
network's own insertion delay is a device figure that the budgets must assume. Each budget ends with the margin
left for the routed terms, and the figures of the first routed design follow at the end. The I/O registers have no
device figures in nextpnr (it uses 0.5 ns clock-to-out, 0.1 ns setup and 0 hold), so their clock-to-pad and pad
setup and hold are assumed below.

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

USB FIFO bridge
~~~~~~~~~~~~~~~

Every bridge pin is registered in its I/O cell on clk_usb, which the bridge PLL makes from usb_clk with CLKOP
feedback. That feedback does not include the global clock network, so the registers see the chip's clock
delayed by the board, the input pin, the PLL's phase setting and the network. Take the chip's clock edges at 0,
10, 20 ns.

=============================================================== ============ ==========
Term                                                            ns           Source
=============================================================== ============ ==========
usb_clk to data and flags valid at the chip, min and max        1.0 to 7.0   assumed
chip setup and hold of data and strobes                         1.0, 0.0     assumed
board trace, each way                                           0.5          assumed
I/O register setup and hold at the pad                          0.5, 0.5     assumed
I/O register clock to pad                                       1.5 to 4.0   assumed
usb_clk pad to the PLL input                                    0.5          assumed
CLKOP phase after usb_clk, k VCO periods of 1.667 ns            1.667 k      design, k = 0 now
clk_usb arrival at the global buffer                                         routed
global network insertion delay                                               device, open
=============================================================== ============ ==========

With c_usb the sum of the last two terms, the registers clock at t_c = 0.5 + 0.5 + 1.667 k + c_usb (modulo 10). A
word from the chip is at the pads from 7.5 to 11.5 ns, so with the register's own setup and hold the input side
needs t_c between 8.0 and 11.0 ns. A word from the image reaches the chip 2.0 to 4.5 ns after t_c, which meets the
chip's setup and hold at one of its edges unless t_c lies between 4.5 and 8.0 ns modulo 10. Both sides therefore
hold for t_c from 8.0 to 11.0 ns. With k = 0 that needs c_usb from 7.0 to 10.0 ns, which the global network is
unlikely to give, so the CLKOP phase must be set from c_usb: k = 4 for c_usb from 0.3 to 3.3 ns. The figures of
the chip are not from its data sheet, so the range may change.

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
``runs/closing-runs``) ``flow/pad_registers.py`` had bound each SDRAM read register beside its pad, and
``flow/io_delays.py`` gives d from 0.623 to 0.774 ns with c_rd and c_clk at 0.150 ns. The read window then has
2.1 - 0.774 = 1.33 ns of setup margin and 2.7 - 0.232 + 0.623 = 3.09 ns of hold margin, with the device and
board figures still assumed. The other interfaces keep the figures of the first routed design: every other
synchronous pin is registered in its I/O cell.

Check
-----

``flow/check_pins.py`` reads the LPF, the ports of ``jta_top`` (from its source, or from a yosys JSON netlist
with ``--netlist``) and the package database. It fails on a port bit without LOCATE or IO_TYPE, a constraint
for a name that is not a port, an unknown or duplicated pin, a pin outside the planned bank, the configuration
bank, a differential input on a complement pin or with its complement taken, a clock on the wrong pin and two
I/O voltages in one bank. ``tests/unit/common/test_check_pins.py`` runs it on the committed LPF and on seven
broken copies, each of which must fail with its own message.
