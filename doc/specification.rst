=========================================
Jitter transfer analyzer: specification
=========================================

.. include:: spec/overview.rst

.. include:: spec/clocking.rst

.. include:: spec/capture.rst

.. include:: spec/timestamper.rst

.. include:: spec/recovery.rst

.. include:: spec/stimulus.rst

.. include:: spec/decimator.rst

.. include:: spec/lane.rst

.. include:: spec/fft.rst

.. include:: spec/spectral.rst

.. include:: spec/sweep.rst

.. include:: spec/sdram_capture.rst

.. include:: spec/host.rst

Error handling
==============

Every fault below is handled inside the image, and none of them needs the host to recover. A channel that
cannot be trusted is marked invalid in band, with chan_ok or z_ok low on its records. The lane framer then drops
the pair in progress, and the accumulators go on with the next pair that is valid on both channels. Events that
can move the latency between the stimulus and a channel restart the accumulation of the lane instead. The host
sees counters and flags, and it never gets a result that mixes frames from before and after such an event.

The detection times below are for the reset values of the registers. P is the loop period in samples (4 at
40 MHz, 8 at 20 MHz).

.. list-table::
   :header-rows: 1
   :widths: 14 26 32 28

   * - Event
     - Detection
     - Action
     - What the host sees
   * - Tone stops, or falls below the hysteresis
     - No edge for min(floor(2 P), loss_limit) samples, with loss_limit = 16. That is 50 ns at 40 MHz and
       100 ns at 20 MHz. tone_ok falls 2 cycles later.
     - The loop returns to idle in the same cycle and sends one marker record with chan_ok low. The framer
       aborts and pads that channel's frame and decides the pair with keep low. A capture of the lane ends with
       cause 2 or 3. The loop acquires again without the host once tone_ok is back.
     - Timestamper STATUS bit 2, LOOP_STATUS chan_ok low and lock lost (sticky), PAIRS_LOST, LANE_FLAGS
       tone_ok. The channel is valid again after 36,931 edges (0.92 ms at 40 MHz, 1.85 ms at 20 MHz), and
       after about 56 ms with the loop settings of the 1 kHz range (recovery section).
   * - Tone amplitude below AMPLITUDE_MIN while it still crosses
     - The peak decays with a time constant of 256 words. From a tone of 450 codes to the reset threshold of
       64 codes that takes 256 ln(450/64) = 500 words (6.2 us).
     - As for a stopped tone.
     - Timestamper STATUS bit 1 (amplitude low).
   * - Tone out of range (period outside 3.9375 to 8.0625 samples)
     - At the end of the seed, and at every edge of the wide and the narrow gear.
     - The loop restarts its acquisition, so the channel never becomes valid.
     - LOOP_STATUS bit 4, and bit 8 (sticky).
   * - Retimer loses lock and its output tone runs on at another frequency
     - The lane monitor measures the drift D of the output ideal clock against the input one over each pair
       and flags abs(D) above MONITOR_LIMIT (24,000 LSB, 8.9 ps). The floor at 40 MHz is 0.087 ppm for an
       offset over a whole frame and 0.28 ppm for a step at mid-frame. The figures of the 1 kHz range are in
       the lane section.
     - The pair is dropped in the frame in which the step happens, and every later pair while the offset
       lasts. A step near the end of a frame moves D too little and is caught in the next frame. No restart
       is needed.
     - PAIRS_FLAGGED and MONITOR_D of the lane.
   * - ADC data clock (DCO) stops
     - The monitor in clk_proc sees no change of the DCO tick for 8 cycles. In the capture test adc_up fell
       144 ns after the stop.
     - That ADC domain is held in reset and its FIFO is closed. The other ADC runs on. The monitor retrains
       once the DCO has been back for 1,024 cycles (12.8 us). The new epoch restarts the lane's accumulation,
       and both loops of the lane acquire again.
     - ADC STATUS, DCO_LOSSES and RETRAINS. Global STATUS dco_present and adc_up. PAIRS_RESTARTED.
   * - Capture FIFO overflow or underflow
     - Flag of the FIFO, latched.
     - Retrain of that ADC, with the same restart of the lane.
     - FAULTS and RETRAINS of the ADC.
   * - FCO window mismatch after alignment, or training not finished in 4,096 cycles (51 us)
     - The aligner clears aligned, or the monitor times out in TRAIN.
     - Retrain of that ADC.
     - RETRAINS (STATUS bit 4 only until the retrain starts).
   * - Sample clock copy lost
     - The sample PLL loses lock. In clk_usb the bridge sees the lock through a synchronizer, or the clk_proc
       heartbeat missing for 64 clk_usb cycles (0.64 us).
     - rst_proc, rst_dac and rst_sdram are asserted. At relock all processing starts from reset, the capture
       reads ABORTED with cause 6 and the SDRAM is initialized again (200 us).
     - Global STATUS pll_lock, heartbeat and proc_up low, EVENTS1 clk_proc losses. A clk_proc access is refused
       with status 1, and one in flight ends with status 4. SDRAM reads get status 1 until sdram_ready rises.
   * - clk_dac reset alone (soft reset bit 3)
     - Reset source.
     - The DAC holds mid-scale with dac_sleep high. After the DAC FIFO has refilled, restart_all restarts all
       four channels, because the DAC latency may have moved.
     - PAIRS_RESTARTED on both lanes.
   * - Lane restart (ADC epoch or fall of adc_up, stimulus change, range change, restart_all, LANE_CONTROL
       bit 1)
     - In clk_proc, in the cycle of the event.
     - The pair in progress is dropped, and during the restart hold no channel becomes ready, so records from
       before the event arm no pair. acc_restart goes out with the decision of the first pair after the event
       whose two frames both complete, and the new average starts with that pair. No frame that straddles the
       event is accumulated, and no swap of an earlier average follows acc_restart.
     - RESULT_SEQ changes next when the new average swaps, or before acc_restart when frames from before the
       event complete an earlier average. PAIRS_RESTARTED, OPEN_FRAMES.
   * - Accumulator restart (a write of AVG_FRAMES or RESTART)
     - In the cycle after the strobe.
     - The next kept frame opens a new average. Frames planned before the write finish their average, which
       still swaps.
     - RESULT_SEQ, RESULT_FRAMES, OPEN_FRAMES.
   * - FFT input FIFO full, or a frame that does not fit
     - In the engine's input FIFO.
     - The frame is cut or refused, and its bins are suppressed. The accumulator drops the decision of the
       missing frame as stale.
     - LANE_FLAGS bits 4 and 5 (sticky), DROPPED_FRAMES.
   * - Decision queue of an accumulator full
     - At the keep decision.
     - The decision is dropped.
     - Accumulator STATUS bits 5 and 6 (sticky), DROPPED_FRAMES.
   * - TIE beyond plus or minus 8 samples
     - At the reference, and at the decimator output when s > 0.
     - The raw TIE word saturates.
     - LANE_FLAGS bits 2 and 3 (sticky), OVERFLOW of the range region.
   * - TIE word beyond the range of the FFT engine (-1024 to 1023 LSB)
     - At every record that a frame takes, in the lane framer.
     - The pair is dropped at its decision, and both frames still pass the FFT. The next pair uses LANE_GAP.
     - PAIRS_LOST, LANE_STATUS bit 7 (sticky).
   * - Capture pairing no longer trusted
     - chan_ok or z_ok low on either channel, a 17th record in a pairing queue, or a full capture FIFO.
     - The capture ends and returns the SDRAM. Every pair written is good.
     - Capture STATUS ABORTED with cause 2, 3, 4 or 7, PAIRS, record valid.
   * - SDRAM reset alone (soft reset bit 4)
     - Reset source.
     - The device is initialized again and its contents are lost. A capture ends with cause 5, and a host read
       ends with status 4 and padding.
     - Capture STATUS, global STATUS sdram_ready.
   * - Register access to a clk_proc domain that is down or in reset
     - The bridge counts clk_proc as up only while the PLL is locked, rst_proc is released, the heartbeat runs
       and the domain has been reset since it last went down.
     - The access is refused before it enters the crossing. An access in flight when the domain goes down is
       withdrawn, and a spectrum read is padded. An access with no progress for 4,096 clk_usb cycles (41 us)
       times out. After an abort or timeout without a reset the bridge holds the proc soft reset for 16 clk_usb
       cycles.
     - Status 1, 4 or 5, counted in EVENTS0.
   * - Spectrum read of an accumulator without a result
     - No hold acknowledge within 16 N clk_proc cycles (65,536 cycles, 0.82 ms).
     - The hold falls and the read is answered.
     - Status 3 without data.
   * - Bridge clock lost or rst_usb
     - The bridge PLL loses lock.
     - The bridge buffers are cleared. A clk_proc access in flight runs to its end and its answer is dropped.
       After the release the bridge discards words until two sync words.
     - The notice word 0x00060000. Commands without a complete response count as lost.

Sizes and margins
=================

Rates
-----

clk_proc, clk_dac and clk_sdram come from one PLL on the sample clock, and each DCO runs at the sample rate, so
every clock rate below is an exact multiple of the sample rate and only the phase between clk_adcN and clk_proc
wanders. A tone of 20 to 40 MHz gives
0.25 to 0.5 edges per cycle.

.. list-table::
   :header-rows: 1

   * - Stage
     - Capacity
     - Load at 40 MHz
     - Margin
   * - Capture
     - 2 samples per channel per cycle
     - the same, mesochronous
     - level held at 8 of 16 words
   * - Timestamper, loop, reference
     - 1 edge per cycle
     - 0.5 edge per cycle
     - factor 2
   * - FFT engine
     - 1 sample per 2 cycles
     - 0.5 per cycle within a frame
     - none on average, the input FIFO takes the bursts
   * - Accumulator
     - 1 bin per cycle
     - N/4 bins per frame, frames at least 2 N cycles apart
     - busy at most 1/8 of the time
   * - SDRAM capture
     - 393 MB/s (98.3 % of 400 MB/s)
     - 40 M pairs/s of 4 bytes, 160 MB/s
     - factor 2.46
   * - DAC path
     - 5 samples per 8 cycles
     - 50 MS/s, the same
     - exact

In the full range the FFT engine is the only stage without a margin at the top of the tone range. Within a frame of N records at a
period of P samples it takes N P / 4 samples and receives N, so a tone faster than 40 MHz leaves an excess of
N (1 - P/4) in the input FIFO. During the gap of G samples (LANE_GAP) between two frames the engine drains G/4.
The rate is sustained as long as

.. math::

   N \left(1 - \frac{P}{4}\right) \le \frac{G}{4}, \qquad P \ge 4 - \frac{G}{N}

With G = 128 and N = 4096 that is P of 3.96875 samples or more, a tone of up to 40.31 MHz. Between 40.31 MHz and
the loop's range limit of 40.63 MHz the backlog grows from frame to frame until frames are cut, which the
engine reports with frame_error. A larger LANE_GAP extends the limit. At the sustained limit the backlog peaks
at G/4 + 5 = 37 words of the 80.

A full capture of 2^24 pairs lasts 0.42 s at 40 MHz and 0.84 s at 20 MHz.

Buffers
-------

.. list-table::
   :header-rows: 1

   * - Buffer
     - Depth
     - Need
   * - Capture FIFO, per ADC
     - 16 words of 40 bits, reading starts at 8
     - DCO phase wander of about 94 ns (7.5 words) later and 58 ns (4.6 words) earlier. The test drives 4 ns
       peak to peak.
   * - DAC FIFO
     - 16 words of 16 bits
     - rates matched exactly
   * - Reference history RAM, random mode
     - 256 words
     - lag of about 25 samples
   * - FFT input FIFO
     - 80 words at N = 4096
     - N/64 + 5 = 69 words, rounded up to whole blocks of 16
   * - FFT tag queue
     - 8 tags
     - at most 4 frames in flight
   * - Accumulator decision queue
     - 4 entries
     - covers an FFT latency of up to 6 N cycles (24,576), against T = 9,275
   * - Accumulator field
     - 36 bits signed
     - at most 2^35 - 2^(35 - s) for every allowed AVG_FRAMES
   * - Capture pairing queues
     - 16 records per channel
     - 400 ns of lag at 40 MHz against a retimer latency of a few ns
   * - SDRAM capture FIFO
     - 32 words
     - 15 words at 80 M pairs/s and 9 at 40 M pairs/s. The harness measured 11 and 6.
   * - SDRAM read FIFO
     - 32 entries
     - a word is issued only when there is room
   * - Spectrum FIFO
     - 16 words of 36 bits
     - the proc side starts a bin only with room for its 3 words
   * - Bridge command and response buffers
     - 16 and 32 words
     - reading stops at 5 free words, which covers the 3 cycles of I/O registers

Latencies
---------

.. list-table::
   :header-rows: 1

   * - Path
     - Latency
   * - DCO edge of a sample to its capture word
     - 30 to 32 samples (190 to 200 ns), fixed within an epoch
   * - Capture word to the lane
     - 1 cycle, one register at the top level for both channels of the ADC
   * - Word completing an edge window to edge_valid
     - 29 cycles, the window completing two words after the detecting word
   * - Edge to loop record
     - 3 cycles. A correction reaches the phase L = 6 edges late.
   * - Loop record to reference record
     - 8 cycles
   * - Decimator
     - 2 cycles in the full range, 12 cycles from the last record of a group, 21 in the 1 kHz range
   * - Last sample of a frame to its last bin
     - T = 9,275 cycles (115.9 us), at most 9,435 cycles (117.9 us) with the input FIFO
   * - Bin to accumulator write
     - 6 cycles. The swap follows the last bin of a completing frame.
   * - Transfer request
     - 146 to 204 cycles
   * - Hold raised to acknowledge, worst case
     - T + N/4 + 6 = 10,305 cycles (128.8 us), against HOLD_LIMIT 65,536
   * - Clean tone to the first valid record, reset settings
     - 67 + 4,096 + 32,768 = 36,931 edges

A result of M frames is readable about one FFT latency after the last edge of its last frame, so a sweep point
takes about (M + 2) frame times after its lane restart.

Device use
----------

The resources of every unit are measured on the integrated design in the Resources section, against the
budget of the plan. The release run of commit bf5bbe2 (``make pnr`` seed 1, ``runs/release-1.0``) packed to
58,139 of the 83,640 logic cells (70 %), 123 of the 208 EBR and 90 of the 156 multipliers, against 56,300 LUT
(67 %) in the plan. Block RAM and multipliers fit the plan's totals, and logic
does not.

.. include:: spec/resources.rst

Figures that disagree
=====================

Where two figures of the requirements or the plan contradict each other, we keep the external one and record
the arithmetic here.

- **3.3 V banks.** The requirement puts the SDRAM, DAC and bridge on the top and bottom banks. They need
  57 + 45 + 16 = 118 pins. The top and bottom banks of CABGA554 hold 72 + 27 = 99, and bank 8 (13 pins)
  belongs to the configuration flash, so only 86 are free. We keep the package figure and run banks 7 and 2 at
  3.3 V as well. The pin plan is in the interface document.
- **FFT engines.** The requirement's estimate lists three two-stream engines for four channels. Each channel
  needs two streams (its TIE and its own reference), which is 4 × 2 = 8 streams against 3 × 2 = 6. We keep the
  four channels and use four engines.
- **SDRAM read clock phase.** The plan and the clock section give clk_sdram_rd 90 degrees after clk_sdram. The
  SDRAM read budget, from the device figures of a -7 grade part (assumed), needs 270 degrees (7.5 ns), and the
  harness shows that 90 degrees fails. The device figures rule, so the PLL sets clk_sdram_rd 270 degrees
  after clk_sdram (CLKOS3, six VCO periods).
- **Logic budget.** The requirement's estimate sums to 54,800 LUT, and the plan to 56,300. The design of commit
  bf5bbe2 packs to 58,139 logic cells in its release run (see Device use). This is a miss against the plan, not a figure that we
  change.

Open points
===========

Every unit above is built, wired into ``jta_top`` and run by the top-level testbench. The following remains
open, and each item is also in the known-issues list of the README.

- Logic above the plan (see Device use and Resources).
- The second decimating stage for offsets down to 1 kHz is not complete. The decimator, recovery, lane,
  stimulus, sweep, spectral and resources sections give what each unit needs. The model has every unit of the
  range and its tests (``tests/test_low_range.py``), and the sweep unit's RTL does not have it yet. Its review
  found five faults, which the specification now fixes (design review, L1 to L5). Open questions of that range
  are the TIE noise floor, which the image's arithmetic sets for white TIE below 3.5 ps rms per edge (decimator
  section), and the accuracy sweep of its points, of which only a part has run (``runs/model-accuracy-1khz.txt``).
- The clk_proc margin of the committed seed is 3.6 % in the release run of commit bf5bbe2 (83.00 MHz), with
  lane 1's decimator setting path as its worst path (``runs/release-1.0``).
- Random mode does not reach 0.1 dB and 1 degree in every bin within a practical number of frames, because
  part of the noise is shared by the two channels (accuracy section).
- Several external interface figures are assumed, not taken from data sheets (interface document). The bridge
  PLL's phase rests on an assumed global network delay of 1.5 to 3.5 ns, which nextpnr does not give, and the
  bridge input margins at that phase are 0.15 ns setup and 0.46 ns hold.

.. include:: spec/accuracy.rst

.. include:: spec/verification.rst
