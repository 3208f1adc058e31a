=====================================
Jitter transfer analyzer: hand-off
=====================================

The image runs on an LFE5U-85F, speed grade 8, in CABGA554. It uses 192 of the 259 user I/O: the two ADCs
come in as LVDS on the lower side banks at 2.5 V, one ADC per side, and the SDRAM, the USB FIFO bridge and the
DAC use LVCMOS33 on the top banks and the upper side banks. This document gives the board team the pins, the
clocks and resets that the board must provide, and the placement of the logic. The bank plan with its
voltages, the rules for swapping pins and the timing budget of every interface are in the interface document
(Pins and banks).

Pins
====

Every port of ``jta_top`` has one row. "Pair" names the complement pin of a differential input, which the LPF
does not locate. "Function" is the dedicated function of the pin in the package database where it has one.

.. include:: handoff/pin_table.rst

Clocks
======

The board provides four clocks. Everything else is made inside the device.

============ ========= ======== ======================= ===============================================
Port         Pins      Standard Frequency               Source on the board
============ ========= ======== ======================= ===============================================
clk_sample   W2, W3    LVDS     160 MHz                 copy of the ADC sample clock, into the lower-left
                                                        PLL
adc0_dco     H3, J3    LVDS     160 MHz                 data clock of ADC0, centred in its data eye
adc1_dco     H24, J24  LVDS     160 MHz                 data clock of ADC1, centred in its data eye
usb_clk      A24       LVCMOS33 100 MHz                 clock of the FIFO bridge chip, into the
                                                        upper-right PLL
============ ========= ======== ======================= ===============================================

======================== ======= ==================================== ============================== ==========
Clock                    MHz     Made by                              Setting                        Network
======================== ======= ==================================== ============================== ==========
clk_proc                 80      sample PLL CLKOP                     VCO 800 MHz, divider 10        global
clk_dac                  50      sample PLL CLKOS                     divider 16                     global
clk_sdram                100     sample PLL CLKOS2                    divider 8                      global
clk_sdram_rd             100     sample PLL CLKOS3                    divider 8, 270 degrees after   global
                                                                      clk_sdram
clk_usb                  100     bridge PLL CLKOS                     VCO 600 MHz, divider 6, four   global
                                                                      VCO periods after CLKOP
eclk_adc0, eclk_adc1     160     ECLKSYNCB on each DCO                none                           edge clock
clk_adc0, clk_adc1       80      CLKDIVF of each edge clock           divide by 2                    global
======================== ======= ==================================== ============================== ==========

clk_proc, clk_dac and clk_sdram come from one PLL, so the DAC and the SDRAM stop with the sample clock copy. The
bridge clock can stop in USB suspend without touching the processing. The crossings between these clocks and
their check on the routed design are in the specification (Clocks and resets).

Resets
======

ext_rst_n (bank 4, LVCMOS33, internal pull-up) is the only reset pin. It is active low and needs no timing
against any clock, because every domain takes it asynchronously and releases on two edges of its own clock.
Each domain starts in reset from configuration and leaves it once its clock has run two cycles with no source
asserted.

============ =====================================================================================
Reset        Asserted by
============ =====================================================================================
rst_proc     ext_rst_n, sample PLL unlocked, host soft reset
rst_dac      ext_rst_n, sample PLL unlocked, host soft reset
rst_sdram    ext_rst_n, sample PLL unlocked, host soft reset
rst_usb      ext_rst_n, bridge PLL unlocked
rst_adcN     the capture monitor of that ADC (missing DCO, training, faults, host soft reset)
============ =====================================================================================

The board must therefore keep clk_sample running whenever results are wanted, and it may power the ADCs and
the bridge chip up in any order: a DCO or usb_clk that starts late only holds its own domain in reset.

Floorplan
=========

Each lane sits on the side of the device beside its ADC, with its timestampers, recovery loops, references,
decimator, FFT engines and accumulators, its ADC capture and its copy of the stimulus generator. The host
bridge, the SDRAM capture, the sweep and the lane transfer are not constrained, and the placer puts them in the
middle columns under the top banks, near the SDRAM and bridge pins. The register bus and the samples of each ADC
are registered on their way across the device.

``flow/pnr_all.sh`` places every seed with the overlap form of ``flow/floorplan.py``: two rectangular regions on
the full height of the device (rows 0 to 94) that share 24 columns in the middle.

========== ===================== ===================== ==================================================
Region     Columns               Rows                  Cells constrained
========== ===================== ===================== ==================================================
lane0_side 0 to 74               0 to 94               every fabric cell of lane 0, ADC0 capture, stimulus 0
lane1_side 51 to 125             0 to 94               every fabric cell of lane 1, ADC1 capture, stimulus 1
========== ===================== ===================== ==================================================

Before placement, ``flow/ram_place.py`` binds the 116 block RAMs of the two lanes to fixed EBR sites, and
``flow/pad_registers.py`` binds each of the 32 SDRAM read data registers (on clk_sdram_rd) to the slice beside
its pad in row 2, because an I/O cell has one clock and the read window leaves no room for a route across the
device. The RAMs are bound because the static placer could not always spread them: on one seed of the closing
round their overlap stayed at 19.5 % for over 3,000 iterations. The FFT and accumulator RAMs fill the two upper
EBR rows, where the closing run had put most of its RAMs, and the timestamper and reference RAMs take the third
row. Each lane fills its rows column by column from its ADC's edge in data-flow order, and may reach 12 columns
past the centre line, as its region does, because a row holds 25 sites right of the centre against 27 left of
it.

=================== ============ ======== ============== ==============
Unit, per channel   Block RAMs   Rows     Lane 0 columns Lane 1 columns
=================== ============ ======== ============== ==============
FFT, channel 0      14           22, 46   4 to 17        107 to 120
FFT, channel 1      14           22, 46   19 to 33       91 to 105
accumulator, ch. 0  12           22, 46   35 to 46       78 to 89
accumulator, ch. 1  12           22, 46   49 to 60       62 to 75
timestamper, ch. 0  1            70       4              120
timestamper, ch. 1  1            70       6              118
reference, ch. 0    2            70       8 to 10        114 to 116
reference, ch. 1    2            70       13 to 15       109 to 111
=================== ============ ======== ============== ==============

The seven RAMs of the sweep, the lane transfer and the stimulus copies and all 89 multipliers are left to the
placer. On the committed seed it put those seven RAMs in row 70 and left row 82 empty.

After placement, ``flow/sync_place.py`` brings the two stages of every synchronizer into one tile or next to
each other. It finds the same structures as ``flow/crossings.py``: the first stage of each level, pulse, FIFO
pointer and FIFO reset handshake synchronizer moves to its second stage, and the second stage of each reset
synchronizer whose reset comes from another clock moves to its first. The first stage of a reset chain has a
constant data input and is left where it is. When a first stage has no legal site within three tiles of its
second stage, the second stage moves to it instead. A pair that cannot be moved is listed in the log.

The other floorplan forms that were tried (strict halves, regions on the block RAMs alone, a centre region for
the host side) stalled the static placer and are kept only for the record in ``runs/floorplan-forms``. Placement
figures and the placement picture of the release seeds are in ``runs/ram-placement``.
