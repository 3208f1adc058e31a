Verification
============

The image is verified against its Python model (``model/jta``), which is bit exact wherever the RTL is integer.
Every unit has its own model-versus-RTL harness under ``tests/unit``. On top of those, a top-level testbench
drives the pins of ``jta_top`` with serial ADC streams, a bridge chip model and the board clocks, and a Python
checker compares every internal stream with the model. The accuracy of the method itself, against a modeled
retimer, is a model figure from ``make model-accuracy`` (Accuracy of the measurement).

Scenario model
--------------

``model/jta/scenario.py`` generates the ADC samples of the four tones in floating point from a seed. The applied
jitter starts as the DAC code stream of the stimulus model, passes the 50 MS/s hold, the front-end filter of the
stimulus model and the modulator, and is evaluated at every ADC sample. The hold and the filters are applied in
the frequency domain over every image up to 400 MHz, so an image that folds onto the edge grid is exact. A
pre-roll of 20 us absorbs the wrap of the periodic transform.

The lane output tone follows the input jitter through the modeled retimer. ``Retimer.response(f)`` returns its
exact complex transfer, which is the figure the measurement must recover. The values are our own choice, picked
to look like a typical clock-and-data-recovery loop.

.. list-table::
   :header-rows: 1

   * - Element
     - Model
     - Value
   * - Modulator
     - delay per DAC code, one pole, fixed delay
     - 25 fs per code (205 ps at full scale), 80 MHz, 2.5 ns
   * - DAC to modulator
     - fixed delay
     - 60 ns
   * - Retimer
     - type-2 second-order loop and a latency
     - 4 MHz (3 dB), 0.8 dB peaking (damping 1.32), 3.2 ns
   * - ADC
     - sampling at 160 Msps, 10-bit two's complement, rounding
     - 0.35 LSB rms thermal noise, 0.3 ps rms aperture jitter
   * - Tone
     - sine with second and third harmonics and an offset
     - 0.8 of full scale, -50 dBc and -55 dBc, +1.5 LSB

A scenario can drop a tone for an interval (amplitude zero), let a retimer lose lock (the output tone steps by a
set ppm and stops following the jitter), stop the data clock of an ADC for an interval (a pin event only, because
the ADC keeps sampling), and run any channel at its own frequency. Tones locked to the sample
clock (20.000, 30.000, 40.000 MHz) and unlocked ones (31.25 MHz, or a few ppm off) are both used.

Model chain
-----------

``model/jta/chain.py`` composes the unit models into the measurement of one lane: capture words, timestamper,
recovery loop, edge reference, decimator in the low-offset range, lane framer, FFT, accumulator and the ratio of
the two channels' cross-spectra. It keeps every intermediate stream in the record format of the RTL.

The loop sees an edge 29 cycles after the word that completes its window and a change of tone_ok 2 cycles after
the word that decides it, so the chain orders the loop events by these latencies, one word a cycle unless the
cycle of each word is given. The loop period that the timestamper reads is a feedback, so the chain repeats the
timestamper and loop pass until the period per word stops changing. The reference and the accumulator are cycle
models, so the chain places each loop record a fixed 40 cycles after its word. Values then match the RTL, and
the checker takes the dumped cycles wherever the timing matters.

Top-level testbench
-------------------

The testbench (``tb/tb_top.sv``) instantiates ``jta_top`` with FFT_LOG2N = 8 (N = 256) and runs one case from
``tests/cases/<case>``. Verilator with ``--timing`` is the main simulator. Icarus runs one short four-state case.

.. list-table::
   :header-rows: 1

   * - Part
     - File
     - Function
   * - ADC source
     - ``tb/adc_source.sv``
     - serial LVDS at 320 Mb/s with DCO and FCO, DCO phase drifting against clk_sample by 1 ps every 48 to
       64 samples between 0.2 and 6 ns, DCO stop and restart
   * - Bridge chip
     - ``tb/host_chip.sv``
     - FT601-style 245 FIFO, 3 ns output delay, refusal of words (TXE high) for a set number of cycles, checks of
       strobes, byte enables and bus contention
   * - Case script
     - ``tb/tb_top.sv``
     - command words with their expected opcode, tag, status and length, waits, clock stops, waits for a reset
       release
   * - SDRAM
     - ``tb/sdram_board.sv``, ``tb/sdram_device.sv``
     - board delays and a functional 32-bit SDR SDRAM (CAS latency 3) that checks the refresh interval and
       the command order and counts initializations, refreshes and words. It does not check tRCD, tRP or the
       other command spacings, which the capture unit's own SDRAM harness checks.
   * - Pin monitors
     - ``tb/tb_top.sv``
     - DAC codes at the falling edge of dac_clk, SDRAM commands, unknown control outputs (four-state run)
   * - Stream taps
     - ``tb/taps.sv``, ``tb/binds.sv``
     - one dump per unit instance, attached by ``bind``, every record with its clk_proc cycle, register settings
       and resets
   * - Checker
     - ``tests/top/check.py``
     - the model fed from the dumps, compared record by record

The chip model runs on the image's own bridge clock, one period less 50 ps late, rather than on usb_clk. The PLL
simulation model starts CLKOP a fixed number of VCO periods after its input edge instead of aligning it, so
clk_usb leads usb_clk by 1.67 ns, and a chip on usb_clk would see every image output one cycle early. The real PLL
aligns CLKOP with its input through the feedback.

The testbench checks the protocol itself. Every response must arrive in command order with the tag and, where
the case states it, the status and length it expects, and a bridge reset notice flushes the commands that were
in flight. The capture latency and the phase of the stimulus at each epoch depend on the drifting DCO, so the
checker works from the dumps:

- The capture words against the driven samples, with one sample offset per epoch for both channels of an ADC.
- Each unit model fed with the dumped input stream of that unit, compared bit for bit with the dumped output.
  These are the edges from the sample words and loop period, the loop records from the edges and tone_ok, the
  reference records from the loop records, anchors and history words per cycle, the frames and keep decisions
  from the reference records and restarts, the bins from the frames, and the accumulator reads from the bins and
  keep decisions. Records that a reset cuts off inside a pipeline are not expected, and a frame that the FFT
  input refuses or cuts may be missing only against a frame_error pulse.
- The chain from the dumped samples, epochs, loop period and word cycles to the loop records.
- Spectrum reads at the pins against the accumulator read port, and the transfer registers against the
  transfer model on the sums that the transfer unit read.
- The DAC values against the stimulus model from its last restart, and the DAC pins against those values.
- The capture writer's pairs against the capture model, and every SDRAM word that the host reads back against
  its pair, with the capture registers.
- The sweep's writes, transfer requests, records and counters against the sweep model, fed with what each lane
  delivered at each point.
- Per case, the expected outcome: H within 0.5 dB and 3 degrees of the retimer on the offset cases, a flagged
  pair after a retimer unlock, a lost pair and an undisturbed lane after a tone loss, a second epoch on ADC0
  only after its DCO loss, no valid channel out of range, and the capture and sweep outcomes of the table
  below.

A loop takes its settings when it starts to acquire. After a clk_proc reset the registers are back at their
reset values, so the script writes them again and restarts the four loops, and the checker runs each part of a
loop's records with the settings dumped at its start. Accumulator reads before the first result after a reset
are not compared, because the buffer then holds whatever the RAM held.

Each reset case provides an access in the first cycle after its reset ends. The ADC domains and clk_proc take
capture words in every cycle, clk_dac takes stimulus samples from its FIFO, and the bridge finds words waiting
in the chip when rst_usb ends. The script also queues a register read and an SDRAM read at the release, which
reach their domain through the crossing.

Cases
-----

Every case runs in CI unless marked long. The generator ``tests/gen_cases.py`` writes the samples, the script
and a description (``case.json``) of every case, and ``tests/test_cases.py`` checks that the committed files are
what it writes. The script holds the loops at wider gains than the product (kp_shift 7 and ki_shift 16 in the
narrow gear, a wide gear of 256 edges, lock after 1,024 edges) so that a channel is valid about 15 us after its
capture is aligned, and averages two frames per result.

.. list-table::
   :header-rows: 1

   * - Case
     - What it checks
     - Finding
     - Run
   * - ``locked_40m``
     - both lanes at 40.000 MHz, offset at bin 20 (3.125 MHz), every stream and the transfer bit exact
     - R1
     - CI
   * - ``locked_20m``
     - lane 0 at 20.000 MHz, lane 1 at 30.000 MHz, offset 0.9375 MHz
     - R1
     - CI
   * - ``unlocked_31m25``
     - lane 0 at 31.25 MHz, lane 1 at 40 MHz plus 3 ppm, offset 3.906 MHz
     - R1
     - CI
   * - ``offset_high``
     - offset at bin 60 (9.375 MHz), close to f_e/4
     - R1
     - CI
   * - ``host_stalls``
     - the chip refuses words for 3 to 9 cycles during spectrum reads, and eight malformed commands are answered
       with status 2
     -
     - CI
   * - ``dco_loss``
     - ADC0 data clock stopped for 4 us in an accumulation, a second epoch on ADC0 only, lane 0 restarts its
       accumulation and lane 1 runs on
     - R2, R3
     - CI
   * - ``tone_loss``
     - lane 0 output tone gone for 3 us, the pair is lost and the channel comes back without the host, lane 1
       undisturbed
     - R7 (loss path)
     - CI
   * - ``tone_dropouts``
     - five drop-outs of lane 0's output tone of 1 us each, exactly five pairs lost, and a kept pair starting
       within two frame times of the last record with z_ok low
     - C7
     - CI
   * - ``lock_loss_20ppm``, ``lock_loss_5ppm``
     - lane 1 retimer unlocks in the middle of a frame, the pair is flagged
     - R7, S2
     - CI
   * - ``monitor_late_unlock``
     - decimated range, lane 1 retimer unlocks by 5 ppm in the last quarter of a frame, and the pair whose frame
       holds the unlock is flagged by the monitor and dropped by the framer
     - S2
     - CI
   * - ``out_of_range``
     - 45 MHz on lane 0 and 15 MHz on lane 1, no channel becomes valid
     - R8
     - CI
   * - ``reset_adc0``, ``reset_adc1``, ``reset_proc``, ``reset_dac``, ``reset_sdram``
     - soft reset of one domain during a spectrum read, every stream afterwards bit exact
     - R2, R3
     - CI
   * - ``reset_usb``
     - bridge clock stopped during a spectrum read, the notice, two sync words and a read at once after the
       release
     - R2
     - CI
   * - ``proc_clock_stop``
     - sample clock copy stopped for 10 us with a register read in flight, the later reads return the right values
     - R6, S5
     - CI
   * - ``random_ideal``
     - random stimulus with an ideal retimer and identical channels, H exactly 1 (0 dB, 0 degrees)
     - R4
     - CI
   * - ``decimated_frame``
     - decimated range at 48.8 kHz (bin 5), two frames of 16 N edges per result, H within the tolerance and at
       least two pairs kept on each lane
     -
     - CI
   * - ``capture_readback``
     - 3,000 pairs of lane 1 at 31.25 MHz captured and read back with refusals of the chip, every word and the
       header registers against the capture model, pairing from the common start
     - R11
     - CI
   * - ``capture_pll_unlock``
     - sample clock stopped for 10 us in a capture, which ends with the reset cause, the SDRAM initialized again
       and a second capture read back
     - R12
     - CI
   * - ``capture_tone_loss``
     - lane 0 output tone lost for 3 us in a capture, which ends with the output cause and its count of good
       pairs, then a capture ended by the host
     - S4
     - CI
   * - ``sweep_missing_tone``
     - two sweep points with lane 0's output tone gone, lane 0 times out at both, lane 1 is valid at both and
       fails the mask at a checked point
     - S3
     - CI
   * - ``sweep_image_flag``
     - three sweep points, 5.0 and 5.15 MHz flagged on the 40 MHz lane only and 3.125 MHz on the 31.25 MHz lane
       only
     - R5
     - CI
   * - ``sweep_random``
     - a random-mode sweep of bins 4 to 15 of both lanes against the mask, every record valid
     -
     - CI
   * - ``sweep_host_writes``
     - writes to a stimulus, a range and a lane register during a sweep point are refused and set STATUS bit 4,
       reads pass
     - C9
     - CI
   * - ``four_state``
     - Icarus, no unknown control output 20 us after the board reset
     -
     - CI
   * - ``locked_40m_long``
     - 800 us with three readouts, written under ``build/`` when it runs
     -
     - long
   * - ``full_image_4096``
     - the whole image at N = 4096 (below)
     -
     - long
   * - ``test_capture_full_length``
     - the SDRAM capture over the whole device on its own bench (below)
     - R11
     - long

Model tests
-----------

``tests/test_scenario.py`` checks the scenario itself: the retimer figures, the jitter path against the
analytic hold, filter and modulator response, ten-bit samples, tone loss, lock loss and the image-fold rule.
``tests/test_model.py`` runs the chain at N = 4096 on short records.

.. list-table::
   :header-rows: 1

   * - Test
     - What it checks
     - Finding
   * - ``test_locked_tone_transfer``
     - modeled retimer recovered within 0.1 dB and 1 degree at 20.000, 30.000, 40.000 and 31.25 MHz
     - R1, S1
   * - ``test_random_ideal_retimer``
     - random mode, ideal retimer, identical channels, H = 1 within 0.01 dB in every bin
     - R4
   * - ``test_image_fold``
     - an image folding onto the offset is a miss without the front-end filter and a pass with it
     - R5, S6
   * - ``test_lock_loss_flagged``
     - a 20 ppm step in the middle of a frame flags that pair
     - R7

Tests of the 1 kHz range
------------------------

Each test of the 1 kHz range covers a finding of its review (design review, L1 to L5). The model tests are in
``tests/test_low_range.py`` and run in CI in about 100 s on one process (commit c2d7c75). There,
test_middle_gear_matches_model, test_loop_words_at_range_change and test_mixed_range_start_refused check the
model alone. The comparisons with the RTL are the unit testbenches below, and those of the sweep unit are still to
be written with its RTL. The loop figures are those of the recovery section. Each model test was seen to fail on a copy of the model with the fault it covers planted
(middle gear skipped, OVERFLOW counted from first-stage group 4, the drift on 41 bits, loop words written at the
first point only, a mixed start taken, the second-stage rounding constant halved, the shift applied in both
stages, a loop restarted by a gain write).

.. list-table::
   :header-rows: 1

   * - Test
     - What it checks
     - Finding
   * - ``test_acquire_under_full_scale_jitter`` (loop model)
     - 205 ps at 1 and 10 kHz at four phases on 20 and 40 MHz, at 100 kHz on 40 MHz, and random mode (SHAPE
       0x5A) with four seeds. The first valid record comes at edge 1,118,275 or 2,232,387, without a slip.
     - L1
   * - ``test_middle_gear_matches_model`` (loop RTL)
     - the three gears, LOOP_STATUS bit 6 and the lock counter load against the model, with LOOP_MIDDLE_EDGES
       written during the wide gear and during the middle gear
     - L1
   * - ``test_relock_after_tone_loss`` (monitor model)
     - the scenario's retimer with 205 ps at 1, 3 and 10 kHz, output tone lost for 5 ms. The channel is valid
       again 55.9 ms (20 MHz) or 55.8 ms (40 MHz) after the tone returns, without a slip, and every pair
       after the relock is kept with abs(D) below half of MONITOR_LIMIT.
     - L1, L3
   * - ``test_gain_change_while_locked`` (loop model)
     - at 40 MHz, narrow gains changed from kp_shift 13 and 10 to 17 and back, each with the stimulus moved
       between 1 kHz and 10 or 100 kHz. No slip, lock kept, and every pair over the change kept.
     - L2
   * - ``test_loop_words_at_range_change``, ``test_mixed_range_start_refused`` (sweep unit)
     - the loop writes of the sequencer at each change of range, a host write to a loop word refused with
       STATUS bit 4 during such a sweep, and the refusal of a mixed start with CONTROL bit 7 clear (sweep
       section)
     - L2
   * - ``sweep_mixed_range`` (top-level, long)
     - one point of the 10 kHz range and one of the 1 kHz range with CONTROL bit 7 set and the testbench's
       gains in the loop table. The loop writes reach all four channels, no loop restarts, and the records
       match the model.
     - L2
   * - ``test_overflow_first_output_window`` (decimator unit)
     - a saturated first-stage word in group 18 leaves OVERFLOW clear, and one in group 19 sets it
     - L4
   * - ``test_low_range_noise_density`` (decimator model)
     - white TIE of 3.5 ps rms per edge through the bit-exact cascade at s = 2. The density of the decimated
       words over 1 to 10 kHz is that of σ / 16 per word under the droop of the cascade within 0.5 dB (+0.43 dB
       at 20 MHz and +0.37 dB at 40 MHz, commit c2d7c75), and σ / 16 equals the FFT rounding at this σ. The
       rounding of the second stage is not independent of noise this small and is not added.
     - L5
   * - ``test_pair_matches_cascade``, ``test_first_output_after_1280_records``, ``test_cascade_matches_taps``
       (decimator model)
     - the pair model in the 1 kHz range word for word against the cascade of both stages, the first output
       1,280 records after the start on both channels with the latency of 21 cycles, and the cascade against
       its 1,021 taps
     - 
   * - ``test_monitor_difference_modulo_2_40`` (lane model)
     - spans of a pair on either side of 2^39, so that a 41-bit difference would read about −2^40. D must be
       the 3,840 LSB of the drift and every pair kept.
     - 

Unit testbenches of the 1 kHz range
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The unit testbenches compare the RTL with the model record for record in the 1 kHz range, as they do in the other
ranges. The decimator cases run one lane with the register region and read random registers of the region all
through the run. The loop testbench also reads registers while its schedule runs, and each LOOP_STATUS read is
checked against the model's state after the same edge. The lane cases build the lane testbench with N = 32
(FFT_LOG2N = 5), so that a frame spans 7,937 loop records, and with the loop records 29 cycles ahead of the framer
records, as in jta_lane in this range.

.. list-table::
   :header-rows: 1
   :widths: 24 46 6 24

   * - Test
     - What it checks
     - Finding
     - Planted fault that fails it
   * - ``test_low_range_matches_model`` (decimator unit), one, one half and one quarter record per cycle
     - CONTROL 0x22 and a loss on channel B in mid-run. The outputs come one per 256 records before and after the
       loss, and the first output after the new start is record 1,280 of each channel, 21 cycles after it.
     -
     - rounding constant of the second stage 2^14
   * - ``test_low_range_changes_mid_sequence`` (decimator unit)
     - one record per cycle, so first-stage groups end 16 cycles apart. CONTROL changes 2 to 3, 2 to 1, 1 to 2 and
       2 to 0, each inside the sequence of a group that would be sent. The change 2 to 3 starts no seek, the group
       is sent and CONTROL reads back 0x23.
     -
     - a range field of 3 passed on to the pair as 3
   * - ``test_overflow_first_output_window`` (decimator unit)
     - at s = 3 a saturated first-stage word in group 18 on channel A and in group 19 on channel B, and the reverse
       after a loss and a new start. OVERFLOW reads 0x2, then 0 after its clear, then 0x1.
     - L4
     - OVERFLOW counted from first-stage group 18
   * - ``test_low_range_reset_with_access_after`` (decimator unit)
     - one half record per cycle. rst_proc for two cycles inside the sequence of a group that would be sent, with a
       CONTROL write in the first cycle after it, and again inside a first-stage sequence, with a read of CONTROL
       (0) in the first cycle after it.
     -
     - register writes dropped in the first cycle after a reset
   * - ``test_low_range_seek_at_every_step`` (decimator unit)
     - 66 seeks at one record per cycle. Losses on channel A, losses on channel B and shift changes each fall 0 to
       21 cycles after the last record of the next group to be sent, so a seek meets every step of its sequence.
     -
     - a seek between a group end and the start of its sequence leaves the output of the group in place
   * - ``test_middle_gear_matches_model`` (loop unit)
     - LOOP_MIDDLE_EDGES of 1,000, written to 600 during the wide gear (600 middle edges) and to 1,500 during the
       middle gear (1,500 edges from the next acquisition on). LOOP_STATUS is read in each gear and has bit 6 and
       state 3 in the middle gear. LOOP_MIDDLE and LOOP_MIDDLE_EDGES read back.
     - L1
     - the middle gear run on the narrow kp_shift
   * - ``test_middle_gear_skipped`` (loop unit)
     - LOOP_MIDDLE_EDGES written to 0 during the wide gear. The records equal those of a loop without a middle gear,
       and LOOP_STATUS bit 6 stays clear.
     - L1
     - a middle gear of one edge when LOOP_MIDDLE_EDGES is 0
   * - ``test_fine_integral_matches_model`` (loop unit), ki_shift 33, 36, 40 and 44
     - narrow kp_shift 9 on a tone whose period drifts by 0.004 samples over 12,000 edges, so that the integral path
       moves on every edge. A ki_shift of 44 gives the records of 40.
     -
     - the 8 low bits of the integral term cleared at every ki_shift, and for 44 the clamp at 40 removed
   * - ``test_gain_change_while_locked`` (loop unit)
     - while locked, the loop words of the 1 kHz range (LOOP_NARROW 0x2209, LOOP_MIDDLE_EDGES 2,048,
       LOOP_LOCK_COUNT 4,096) and later those of the test gains. chan_ok stays high with no slip and one
       acquisition, and LOOP_NARROW reads back with its 6-bit ki_shift.
     - L2
     - a LOOP_NARROW write restarts the loop
   * - ``test_monitor_low_range_spans_across_2_39`` (lane unit)
     - range 2, a pair with an input span of 2^39 − 512 LSB and an output span of 2^39 + 988 LSB. D is 1,500 LSB
       and the pair is kept.
     -
     - the 41-bit difference of two signed spans, as the monitor had it before this range
   * - ``test_monitor_low_range_unlock`` (lane unit)
     - range 3, two pairs, with a 5 ppm drift of the output from three quarters into the second frame. The first
       pair is kept and the second flagged. The model keeps the second pair with the window of the full or the
       10 kHz range.
     -
     - range 3 given the window of the full range

Each fault was planted in a copy of the RTL, and the case was run on that copy with ``JTA_RTL`` set to its tree
(decimator and loop) or ``JTA_MONITOR_RTL`` set to the monitor file. Every case failed on its fault, in each of
its parameters. With the RTL of commit 63d1925 every case passes, and none of them found a difference between the
RTL and the model.

The 16 new cases took 109 s in one run of ``python3 -m pytest -n 2 --dist loadfile tests/unit/decimator
tests/unit/loop`` at commit 63d1925 on a shared machine, counted from the call times that pytest reports. The seek
case takes 34.2 s of that, because every seek needs 1,280 records before the next group is sent. The three rates
take 4.2, 6.4 and 10.0 s and the two lane cases 14.8 and 11.5 s, and every other case less than 4 s.

The whole lane (``tests/unit/loop/test_jta_lane.py``) has not been run in the 1 kHz range, because one pair of
frames at N = 256 needs 65,536 edges per channel through the timestamper, the loop and the references. No
top-level case runs this range yet, so the decimator, the loop and the monitor of this range have not run together
in RTL.

Accuracy sweep
--------------

``make model-accuracy`` runs ``model/accuracy.py`` outside CI at N = 4096, one case a process, over the
sequencer's offset table in all three ranges, the image cases, random mode and the noise floor. Its method, its
statistics and its figures are in the accuracy section, and its output goes to ``runs/model-accuracy.txt``. The
points of the 1 kHz range (section low) take about 7.5 hours on two processes (accuracy section), and their first
run is in ``runs/model-accuracy-1khz.txt``.

Results
-------

In the release run of commit bf5bbe2 (``make release`` on a clean checkout, ``runs/release-1.0``) ``make test``
passed every top-level case of the table above that runs in CI, 28 Verilator cases and the four-state Icarus
case, with 339 tests passed in 733 s and the one listed miss failing as listed. The Verilator build and the 28
cases took 367 s together on five workers beside the other release steps, and the four-state case 58 s. The
capture case ``capture_pll_unlock``, which failed at commit 4874cfb because the SDRAM was released before the
writer's last pair, passes since the fix of 12c5461.

At commit 4874cfb, on the offset cases (``locked_40m``, ``locked_20m``, ``unlocked_31m25``, ``offset_high``, ``host_stalls``,
``decimated_frame`` and ``capture_readback``) the transfer registers read within 0.083 dB and 0.58 degree of
the retimer transfer after two frames of N = 256 (``check.txt`` of each case against
``scenario.Retimer().response``), against the 0.5 dB and 3 degrees that the checker requires.

Full-length runs
~~~~~~~~~~~~~~~~

``make test-long`` runs ``locked_40m_long``, the whole image at N = 4096 and the capture of the whole SDRAM.
The figures below are from one run on a ``git archive`` of commit 43e86ec (``JTA_JOBS=3 make test-long``),
recorded in ``runs/full-length-verilator.md``. It has not been repeated with the register bus stages.

.. list-table::
   :header-rows: 1

   * - Run
     - Figure
     - Result
   * - ``full_image_4096``, all four channels at 40.000 MHz, offset at bin 80 (781.25 kHz), two frames per result
     - 2,101 us simulated in 43 s. 55,441 or 55,442 edges per channel in 1,386 us, 40.000 M edges/s on each of
       the four. 13 of 14 and 12 of 13 pairs kept. 13,312 bins per channel, 8 spectrum reads of 1,024 bins and
       4 transfer points equal to the model.
     - pass
   * - ``test_capture_full_length``, ``sdram_capture`` on ``tb/tb_capture.sv`` with synthetic lane records at
       40 M pairs/s
     - 419.8 ms simulated in 777 s. 16,777,216 words written (the whole device) at 160.0 MB/s, each equal to its
       pair. 12,288 words read back in three reads, all equal. 11,769 pairs and the START, OFFSET and FIRST
       registers equal to the capture model.
     - pass

The whole image was not run over a full capture, because at 49 us of simulated time per second that would take
about 2.4 hours. The N = 4096 run uses the wide loop gains of the CI cases, so its transfer values are not
accuracy figures.

Line coverage
~~~~~~~~~~~~~

``python3 flow/line_coverage.py`` builds the top-level testbench with line coverage and runs every CI case on
it. At commit 207e10b the cases covered 92.3 % of the RTL lines, and 90.3 % without the lookup table of the
quarter sine, against the target of 90 % (``runs/coverage.md``). Every uncovered line is listed there with its
reason. The four-state case and the unit testbenches are not counted.

Known misses
------------

A case that fails stays in its test file as a strict expected failure with its reason, in the list at the top of
``tests/test_top.py`` or ``tests/test_model.py``.

- ``test_random_ideal_retimer_offset_phase`` (model). With an ideal retimer but different tone phases on the
  two channels, random mode misses the 0.01 dB bar of R4. Over bins 10 to 999, H is 0.21 dB rms and 1.49 dB at
  worst after 19 kept frames (commit 112eeec, the test's own case run by a script). Noise that both channels
  see at different edge phases does not cancel. The accuracy section traces it to noise that the two channels
  share, most likely the stimulus above f_e/2 and its DAC images folding onto the edge grid, not yet isolated.
  The FFT engine's rounding is no longer the cause, because it now adds at most 0.88 ps of equivalent TIE noise
  (FFT section).
- Random-mode bins outside 0.1 dB or 1 degree in the accuracy sweep, which the script lists as misses. They
  follow the statistics of the residuals, and reaching 3 σ within 0.1 dB takes about 1,000 frames at 40 MHz
  (accuracy section).
