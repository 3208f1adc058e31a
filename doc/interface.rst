=====================================
Jitter transfer analyzer: interface
=====================================

The image is seen at three places: the device pins, a register map of 32-bit words, and the command protocol of
the USB FIFO bridge through which the host reaches the registers, the spectra and the SDRAM. Every register
except the global region lives in clk_proc. The host reaches it through the bridge, which refuses an access
while that domain is down or in reset. The global region lives in clk_usb and answers at all times.

Top-level ports
===============

The ports of ``jta_top`` are listed below with the bank and I/O standard of ``constraints/jta.lpf``. A
differential input is listed by its true pin, and its complement is the pin beside it. Pins of a bus are given
from bit 0 upward. The ADC data pins are listed with their lanes in the pin plan that follows.

.. list-table::
   :header-rows: 1
   :widths: 20 7 6 11 30 26

   * - Port
     - Dir
     - Bank
     - Standard
     - Pins
     - Use
   * - clk_sample
     - in
     - 6
     - LVDS
     - W2
     - 160 MHz copy of the sample clock, sample PLL input
   * - adc0_dco, adc0_fco
     - in
     - 6
     - LVDS
     - H3, H2
     - ADC0 data clock and frame clock
   * - adc0_d[9:0]
     - in
     - 6
     - LVDS
     - see ADC lanes
     - ADC0 data lanes, 0 to 4 channel A, 5 to 9 channel B
   * - adc0_spi_sclk, adc0_spi_csn, adc0_spi_mosi
     - out
     - 6
     - LVCMOS25
     - U6, U4, W4
     - ADC0 configuration port
   * - adc0_spi_miso
     - in
     - 6
     - LVCMOS25
     - V6
     - ADC0 configuration port, pull-up
   * - adc1_dco, adc1_fco
     - in
     - 3
     - LVDS
     - H24, H25
     - ADC1 data clock and frame clock
   * - adc1_d[9:0]
     - in
     - 3
     - LVDS
     - see ADC lanes
     - ADC1 data lanes
   * - adc1_spi_sclk, adc1_spi_csn, adc1_spi_mosi
     - out
     - 3
     - LVCMOS25
     - U21, U23, W23
     - ADC1 configuration port
   * - adc1_spi_miso
     - in
     - 3
     - LVCMOS25
     - V21
     - ADC1 configuration port, pull-up
   * - dac_d[13:0]
     - out
     - 7
     - LVCMOS33
     - C2 C1 C4 C3 D4 D3 B1 B3 D2 E1 E3 D1 F2 F1
     - DAC code, offset binary, registered in the I/O cells
   * - dac_clk, dac_sleep
     - out
     - 7
     - LVCMOS33
     - E4, F3
     - DAC clock (clk_dac inverted, ODDRX1F) and sleep
   * - fe_ctrl[5:0]
     - out
     - 7
     - LVCMOS33
     - F5 F4 H6 J6 K6 H4
     - front-end control, register FRONT_END
   * - led[3:0]
     - out
     - 7
     - LVCMOS33
     - L5 K5 J4 M6
     - adc_up of ADC0 and ADC1, DAC running, clk_proc blink (bit 3)
   * - sdram_clk, sdram_cke, sdram_csn
     - out
     - 1
     - LVCMOS33
     - E13, E14, D13
     - SDRAM clock (ODDRX1F), clock enable, chip select
   * - sdram_rasn, sdram_casn, sdram_wen
     - out
     - 1
     - LVCMOS33
     - D14, C13, C14
     - SDRAM command
   * - sdram_ba[1:0]
     - out
     - 1
     - LVCMOS33
     - B13 B14
     - SDRAM bank
   * - sdram_a[12:0]
     - out
     - 1
     - LVCMOS33
     - A14 A15 D16 E16 B16 C16 A16 A17 B17 C17 D17 E17 C18
     - SDRAM address
   * - sdram_dqm[3:0]
     - out
     - 1
     - LVCMOS33
     - D18 E19 D19 C19
     - SDRAM byte masks
   * - sdram_dq[31:0]
     - inout
     - 0
     - LVCMOS33
     - A2 A3 B4 A4 D5 C5 E6 D6 C6 B6 A5 A6 A8 A9 B8 C8 E8 D8 D9 C9 E10 D10 C10 B10 A10 A11 C11 B11 E11 D11
       A12 A13
     - SDRAM data
   * - usb_clk
     - in
     - 1
     - LVCMOS33
     - A24
     - 100 MHz bridge clock, bridge PLL input
   * - usb_data[31:0]
     - inout
     - 2
     - LVCMOS33
     - C25 C26 C23 C24 D23 D24 B26 B24 D25 E26 E24 D26 F25 F26 E23 F24 F22 F23 H22 H21 J21 K21 H23 L22 K22
       J23 M21 M23 K23 L23 N21 N22
     - bridge data
   * - usb_be[3:0]
     - inout
     - 1
     - LVCMOS33
     - E21 C22 D22 A23
     - bridge byte enables
   * - usb_txe_n, usb_rxf_n
     - in
     - 1
     - LVCMOS33
     - B19, A18
     - bridge flags, pull-up on usb_txe_n and usb_rxf_n
   * - usb_wr_n, usb_rd_n, usb_oe_n, usb_siwu_n, usb_reset_n
     - out
     - 1
     - LVCMOS33
     - A19, A21, A22, B21, C21
     - bridge strobes, and two pins held high
   * - usb_wakeup_n
     - inout
     - 1
     - LVCMOS33
     - D21
     - not used, input with pull-up
   * - ext_rst_n
     - in
     - 4
     - LVCMOS33
     - AA22
     - board reset, pull-up
   * - status_led[4:0]
     - out
     - 4
     - LVCMOS33
     - AA23 AB24 AA24 AB25 AA25
     - sample PLL lock, DCO0, DCO1, clk_proc out of reset, bridge PLL lock

The table follows the LPF. ``python3 flow/check_pins.py`` checks the LPF against the ports of ``jta_top`` and the
Trellis package database, and it reports 167 port bits and no error.

.. include:: iface/pins.rst

Register map
============

Addresses are word addresses of 32-bit words. The region of an address is decoded by ``reg_bus`` in clk_proc,
except the global region, which the bridge serves in clk_usb. In every region an unlisted word reads 0 and
ignores writes. Unless a region's table says otherwise, a write takes effect in the cycle after its strobe, and
a read returns the value of the strobe cycle. An address outside the map is answered with status 2.

.. list-table::
   :header-rows: 1

   * - Word addresses
     - Region
     - Unit
     - Registers
   * - 0x0000 to 0x003F
     - global, in clk_usb
     - host bridge
     - `Global registers`_
   * - 0x0040, 0x0080
     - ADC0 and ADC1 capture (FRONT_END at 0x0060)
     - adc_capture
     - `ADC capture registers`_
   * - 0x0100 + 0x40 c, offsets 0x00 to 0x1F
     - timestamper of channel c
     - edge_timestamper
     - `Timestamper registers`_
   * - 0x0100 + 0x40 c, offsets 0x20 to 0x3F
     - recovery loop of channel c
     - recovery_loop
     - `Recovery loop registers`_
   * - 0x0200 + 0x40 l, offsets 0x00 to 0x1F
     - lane l framer, monitor and status
     - jta_lane
     - `Lane registers`_
   * - 0x0200 + 0x40 l, offsets 0x20 to 0x3F
     - both accumulators of lane l
     - accumulator_regs
     - `Accumulator registers`_
   * - 0x0300
     - stimulus, both copies
     - stimulus_gen
     - `Stimulus registers`_
   * - 0x0340
     - lane transfer
     - lane_transfer
     - `Transfer registers`_
   * - 0x0380
     - sweep and mask control
     - sweep_unit
     - `Sweep and mask registers`_
   * - 0x0400
     - SDRAM capture
     - sdram_capture
     - `Capture registers`_
   * - 0x0440
     - range and decimator, both lanes
     - decimator_regs
     - `Range and decimator registers`_
   * - 0x1000 to 0x13FF
     - offset table, 256 entries of 4 words
     - sweep_unit
     - `Offset table`_
   * - 0x2000 to 0x20FF
     - mask table, 64 breakpoints of 4 words
     - sweep_unit
     - `Mask table`_

.. include:: iface/global.rst

.. include:: iface/capture.rst

.. include:: iface/timestamper.rst

.. include:: iface/loop.rst

.. include:: iface/lane.rst

.. include:: iface/spectral.rst

.. include:: iface/stimulus.rst

.. include:: iface/sweep.rst

.. include:: iface/sdram_capture.rst

.. include:: iface/decimator.rst

.. include:: iface/host.rst

Records and results
===================

Raw TIE word
------------

The raw TIE word is 16 bits signed with an LSB of 2^-12 sample period (1.53 ps) and a range of plus or minus
8 sample periods. It saturates, and a saturation sets a sticky flag (LANE_FLAGS). Positive TIE means a late
edge. A capture record keeps this word at 2^-12 sample in every range. The decimated words that the FFT takes
in the decimated range have an LSB of 2^-(12 + s) sample, with s the TIE shift of the range region.

SDRAM record and capture header
-------------------------------

The record of a capture starts at SDRAM word address 0. Word k holds pair k, the k-th edge of each channel of
the captured lane counted from the lane's common start index.

======= =============================================================
Bits    Contents
======= =============================================================
[31:16] raw TIE word of output edge k (channel 2l + 1)
[15:0]  raw TIE word of input edge k (channel 2l)
======= =============================================================

The header is held in the capture registers and not in the SDRAM. Words below PAIRS are a valid record only while
STATUS bit 8 (record valid) is set.

========= =====================================================================
Register  Header field
========= =====================================================================
STATUS    end state and cause, lane, record valid, saturation seen per channel
PAIRS     number of words of the record
START     common start index S, modulo 2^16 samples
FIRST     ideal time of input edge 0, Q16.16 samples
OFFSET    ideal time of output edge 0 minus that of input edge 0, Q8.24 signed
========= =====================================================================

OFFSET is the distance of the two ideal clocks at the first pair. With it a host analysis can place both
channels of the record on one time axis.

Spectrum words
--------------

A spectrum read of n bins from first bin b returns 3 n words. For bin b + i, words 3 i, 3 i + 1 and 3 i + 2 are
cross_re, cross_im and power of the accumulator's current result, each bits [35:4] of its 36-bit field.

========= ======================================================
Word      Sum over the M frames of the result
========= ======================================================
cross_re  Re X conj(J)
cross_im  Im X conj(J)
power     abs(X) squared, never negative
========= ======================================================

Each frame adds its product rounded by the shift s = SCALING, so a word times 2^(s + 4) is the sum of the
products. X and J are scaled so that a TIE tone of amplitude a raw TIE LSB centred on bin k gives
abs(X[k]) = 64 a, and the reference uses the full-scale stimulus waveform without the amplitude register. The
power word of such a tone is therefore about M (64 a)^2 / 2^(s + 4).

Transfer and sweep results
--------------------------

A transfer request gives the magnitude and power ratio in 1/256 dB and the phase in 2^-16 turn, in the
`Transfer registers`_. A sweep leaves two words per lane and point in the result window of the
`Sweep and mask registers`_, with magnitude, phase, margin and the record status bits.

Requests that meet
==================

The table lists every place where two requests can reach one address or resource, with the outcome or the
statement that the order is free. The last column names what settles the outcome. No row is left open.

.. list-table::
   :header-rows: 1
   :widths: 22 52 26

   * - Requests
     - Outcome
     - Settled by
   * - Register write of AVG_FRAMES or RESTART against an accumulation swap
     - The restart acts on the keep decisions from the cycle after the strobe, and the frame of the first such
       decision opens the new average. Frames planned earlier finish their average and swap, also when the
       swap falls after the write. A swap is never cancelled or delayed by the write, and the current result
       stays readable.
     - RTL (planner of cross_accumulator, accumulator_regs), test_change_of_average_length. The swap model
       leaves out the length register.
   * - Keep decision and lane restart in the same cycle
     - The decision of that cycle already belongs to the new average.
     - RTL (planner of cross_accumulator)
   * - Capture arm against a host SDRAM read
     - A read that finds the SDRAM held or requested by a capture is answered with status 3 and no data. An arm
       during a read takes the SDRAM at once, and the read ends with the words already sent, padding and a
       trailer of status 3. In the same cycle at the controller the arm wins. An arm written through the bridge
       lands between two reads, so preemption only meets a read that the controller still serves after the
       bridge has dropped it.
     - sdram_ownership.m, RTL, SDRAM harness (lane1_preempt), bridge testbench
   * - Two host commands in flight
     - The bridge takes one command at a time. The second waits in the command buffer until the bridge has
       finished the first, response included, and responses return in command order. A write followed by a read of the same address
       returns the written value. The tag is echoed and not interpreted.
     - host_protocol.m (two commands in flight), RTL, bridge testbench
   * - Host spectrum read against a swap
     - The bridge raises the hold of the lane and reads only after the acknowledge of the accumulator it reads.
       That accumulator does not swap until the hold falls, so every word of one read belongs to one result.
       The other accumulator of the lane can swap once more, for a completing frame planned before the hold.
       Completing frames decided during the hold are dropped on both channels, and the lane's next result
       comes one frame later.
     - accumulator_swap.m, RTL, spectral harness and bridge testbench
   * - Spectra of both channels of a lane read by two commands
     - A swap can fall between the two reads, and spectrum words carry no result_seq. The host reads RESULT_SEQ
       of the lane before the first and after the second read and repeats both when it changed.
     - follows from the rules above, not tested
   * - Host spectrum reads of a lane without pause against the lane's next result
     - Every completing frame decided while a hold is up is dropped. The hold falls once the last bin of a read
       has left the accumulator. Back-to-back reads hold off the next result only while the chip takes the
       words as they come, and a sweep point can then end with the timeout flag. When the chip takes words
       slowly, the hold is down while the tail of each read drains and the lane can swap then.
     - follows from the RTL rules, not tested
   * - Sweep write against a host register write
     - Never in the same cycle. The top merges the sweep's writes and the bridge's strobes into one set of bus
       fields in front of the outgoing bus register ("REGISTER BUS STAGES" in jta_top). The sequencer issues a
       write only in a cycle in which bus_active is low, and bus_active is high exactly in the cycle in which a
       bridge strobe enters the merge. Both writers pass the same register and reach the units one cycle after
       the merge, in the order in which they were merged. Both writes land and the later one wins, and which one
       is later is free. A host write to the stimulus, range or lane registers during a sweep is refused and
       sets STATUS bit 4 (sweep registers, Writes during a sweep), so only writes to other registers meet the
       sweep's writes. A unit registers the data of a host read before a sweep write merged in a later cycle
       reaches it.
     - RTL (reg_bus, sweep_unit, jta_top), sweep harness with bus_active in 30 % of cycles and no bus stage,
       top-level case sweep_host_writes (host writes to the stimulus, range and lane regions during a sweep,
       refused). Not model-checked.
   * - Host table access against the sequencer's table read
     - A host table read and the sequencer share the read port, and the host read goes first. While a sweep
       runs (STATUS bit 0 high) every host write to the offset or mask table is refused, changes nothing and
       sets STATUS bit 4, and the sequencer reads the tables as they were at the start. Between sweeps a host
       write uses the write port and never waits.
     - RTL (sweep_unit), model (``sweep.write_refused``), test_mask_write_refused_during_sweep
   * - Transfer read against a host spectrum read
     - No arbitration. The buffer holding the result serves transfer reads on one port and host reads on the
       other in every cycle, and both read the same result. A read in the cycle of a swap returns the old
       result with the old rd_seq. During a hold a transfer request retries until both channels show the same
       rd_seq, which happens once the other channel has made its one allowed swap.
     - RTL (cross_accumulator), accumulator_swap.m, spectral harness with transfer reads in 90 % of cycles
   * - Transfer REQUEST write while a request runs, and a sweep request
     - The write is kept and started when the running request ends. A second write before that start
       replaces the first. A waiting register request goes before a sweep request.
     - RTL, test_transfer_matches_model
   * - Soft reset against an access in flight
     - A soft-reset write goes to global CONTROL in clk_usb. The bridge takes one command at a time, so none of
       its own accesses is in flight when the write lands, and the write is answered with status 0. While the
       proc bit is 1, and until clk_proc is back, every clk_proc access gets status 1. Inside the image the
       proc bit stops a sweep, ends a transfer request without a result, aborts a capture (cause 6) and drops
       the lane holds. The adc bits restart the lane of that ADC, the dac bit restarts all four channels, and
       the sdram bit aborts a capture (cause 5) and loses the SDRAM contents. The bridge's own proc reset after
       an abort or timeout comes only after it has answered that access.
     - host_protocol.m, sdram_ownership.m, RTL, top-level reset cases
   * - rst_proc from another source against a bridge access in flight
     - The access ends with status 4, and a spectrum read is padded. A write so answered may or may not have
       taken effect, but it never takes effect after the answer.
     - host_protocol.m (RESET_BEFORE_UP, ABORT_ON_STOP), bridge testbench
   * - Access in the first cycle after a reset ends
     - Refused with status 1 while the bridge still sees the domain in reset or without heartbeat, and executed
       normally after that, never both. An SDRAM read is refused until sdram_ready rises.
     - RTL, bridge testbench, top-level reset cases
   * - rst_usb against a clk_proc access in flight
     - The access runs to its end in clk_proc and its answer is dropped. The host gets the notice word and
       counts the command as lost. A write among the lost commands may have taken effect.
     - RTL, bridge testbench
   * - Stimulus writes closer together than 8 cycles
     - They can merge into one restart, and the settings in force change together at the restart.
     - RTL
   * - Range CONTROL write
     - A new value takes effect for both lanes in the next cycle, with a marker record on every channel and a
       restart of both lanes. A write of the value already held changes nothing.
     - RTL, decimator harness
   * - Capture arm and disarm in one write, and an arm while a capture is active
     - In an ended state the arm wins, and in an active state the disarm wins. An arm in an active state is
       ignored.
     - RTL
   * - Retrain request (CONTROL bit 0 or a tap write) during a training
     - The request stays pending and is served by another training.
     - RTL
   * - Loop restart (LOOP_CONTROL) and an edge in the same cycle
     - The edge is dropped.
     - RTL
   * - Counter clear (W0 or EVENTS) and an event in the same cycle
     - The clear wins and the event is not counted.
     - RTL (global_regs, adc_capture)
   * - Sticky clear and a new saturation in the same cycle (tie_saturated, OVERFLOW)
     - The saturation wins.
     - RTL
   * - Anchor and edge in the same cycle at a reference
     - The anchor is taken first.
     - RTL
