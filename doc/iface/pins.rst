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

Figures marked (assumed) are not from a data sheet of a chosen part and must be replaced when the parts are
fixed. nextpnr does not time the I/O paths, so these budgets are worked by hand.

**ADC inputs.** A lane carries one bit per 3.125 ns, captured by the IDDRX2F on both edges of the 160 MHz
edge clock, with the DCO centred in the eye at the pins.

=========================================================== ==========
Item                                                        ns
=========================================================== ==========
bit period                                                  3.125
ADC data-to-DCO skew, ±0.25 (assumed)                       0.50
board skew between a pair and the DCO pair, ±0.1 (assumed)  0.20
IDDRX2F setup plus hold window (assumed 0.32 + 0.32)        0.64
remaining, split equally on both sides                      1.785
=========================================================== ==========

The DELAYF taps (25 ps, 128 taps) move each lane by up to one bit, so a lane can be centred within about
13 ps. The DCO phase against clk_sample does not enter this budget. The capture FIFO absorbs up to about
±100 ns of it.

**DAC outputs.** The code leaves the I/O registers on the rising edge of clk_dac, and dac_clk is clk_dac
inverted by the ODDRX1F, so the DAC latches 10 ns after launch.

=========================================================== ==========
Item                                                        ns
=========================================================== ==========
half period of clk_dac                                      10.0
skew between data pins and dac_clk, same bank (assumed)     0.5
DAC setup (assumed)                                         2.0
DAC hold (assumed)                                          1.5
setup margin                                                7.5
hold margin                                                 8.0
=========================================================== ==========

The SDRAM and bridge budgets depend on their controllers and are not worked yet. Their outputs are already
registered in the I/O cells, and clk_sdram_rd gives the SDRAM read capture its own phase.

Check
-----

``flow/check_pins.py`` reads the LPF, the ports of ``jta_top`` (from its source, or from a yosys JSON netlist
with ``--netlist``) and the package database. It fails on a port bit without LOCATE or IO_TYPE, a constraint
for a name that is not a port, an unknown or duplicated pin, a pin outside the planned bank, the configuration
bank, a differential input on a complement pin or with its complement taken, a clock on the wrong pin and two
I/O voltages in one bank. ``tests/unit/common/test_check_pins.py`` runs it on the committed LPF and on seven
broken copies, each of which must fail with its own message.
