Design review
=============

The architecture was reviewed before design work by reviewers who saw only the requirements and the plan. Each
finding below came with a concrete failing case, and the plan was changed for each. A second review of the
architecture changes that followed found six more cases, listed after the first thirteen, and a reading of the closed
image before its first release found thirteen more, listed after those. The review of the 1 kHz range comes
last. Test names refer to ``tests/test_model.py`` (model), ``tests/test_top.py`` (top-level testbench) and the
``make model-accuracy`` sweep. Every top-level case named in the first three reviews runs in CI.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A tone locked to the sample clock puts every crossing at one to three fractions of a sample. A
       code-density table then collapses, and linear interpolation has a gain of 0.785 to 1.57 that differs
       between input and output, so H is off by up to 6 dB.
     - serious
     - The crossing comes from a sine fit of the samples around it, with the angle taken from the loop
       period. The histogram is only a monitor, and the tone purity is stated in the interface.
     - ``test_locked_tone_transfer`` at 20.000, 30.000, 40.000 and 31.25 MHz, the accuracy sweep, and the
       top cases ``locked_40m``, ``locked_20m``, ``unlocked_31m25`` and ``offset_high``
   * - R2
     - ADC0 stops with a 16-deep gray FIFO empty at pointer 21. The write side resets alone, the read side
       sees a pointer jump and reads 11 stale words or retrains forever. Every other domain has the same
       hazard.
     - serious
     - Either reset clears both pointers through a handshake, and the FIFO shows full and empty until both
       sides acknowledge.
     - top cases ``reset_adc0``, ``reset_adc1``, ``reset_proc``, ``reset_dac``, ``reset_sdram`` and
       ``reset_usb``, each with an access in the first cycle after the reset
   * - R3
     - A retrain moves the capture latency by a word (45 degrees at 10 MHz) and a clk_dac reset moves the DAC
       latency by 20 ns. Frames averaged on both sides of the step leave 3 degrees of error.
     - serious
     - Any event that can move a latency restarts the accumulation of the lane, and a clk_proc or clk_dac
       reset or a PLL relock restarts all four channels.
     - top cases ``dco_loss`` and ``reset_dac``
   * - R4
     - In random mode, frames started independently on the two channels average different stimulus
       segments. With an ideal retimer, 1,000 frames leave 0.19 dB rms.
     - serious
     - Both channels of a lane start frames on one sample index and are kept or dropped in pairs.
     - ``test_random_ideal_retimer`` (within 0.01 dB in every bin) and the top case ``random_ideal``
   * - R5
     - The DAC hold image at 50 MHz minus the offset folds onto the offset on a 20, 25 or 40 MHz edge grid.
       Only the input channel carries it at full size, so H is off by up to 0.97 dB and 6.4 degrees.
     - serious
     - The front end attenuates 40 to 50 MHz by a stated figure, the model includes the hold and the
       filter, and the sweep flags an offset whose image folds within two bins.
     - ``test_image_fold`` (miss without the filter, pass with it), the accuracy sweep, and the top case
       ``sweep_image_flag`` (each flag on its own lane only)
   * - R6
     - A register read waits in the crossing while the sample clock is out. It executes when the clock
       returns, and its answer is taken for the next command, so every later read is off by one.
     - serious
     - The bridge refuses an access to a domain that is down or in reset before it enters the crossing,
       and drops an answer with the wrong tag.
     - top case ``proc_clock_stop``, and the Murphi model of the host protocol
   * - R7
     - A retimer loses lock and its output drifts 20 ppm. The output loop follows and the channel stays
       valid, so a long average reads low instead of invalid.
     - serious
     - A lane monitor checks the two ideal clocks of every pair, replaced after the second review by the
       drift test of S2.
     - top cases ``lock_loss_20ppm`` and ``lock_loss_5ppm``, flagged before the frame ends
   * - R8
     - Two rising crossings never fit in one two-sample word, so an edge-count range check never fires and a
       50 MHz tone is accepted.
     - minor
     - Out of range is judged from the loop period, 4.0 to 8.0 samples with a margin.
     - top case ``out_of_range`` (45 MHz and 15 MHz)
   * - R9
     - Storing bins 0 to 1024 needs 1,025 words and spills every field into a third EBR.
     - minor
     - Bins 1 to 1024 and their mirrors are stored.
     - resource report of ``make synth``
   * - R10
     - Radix-2^3 needs three general twiddle multipliers, which with the window exceeds 9 per engine.
     - minor
     - Radix-2^4, or the window applied after the FFT.
     - resource report of ``make synth``
   * - R11
     - Raw TIE pairs counted from each channel's own lock have an arbitrary lag (90 degrees for one edge at
       7.5 MHz and 30 MHz).
     - minor
     - Pairing starts at the lane's common start index and the ideal-clock offset is kept in a header
       register.
     - top case ``capture_readback`` (3,000 pairs of lane 1 read back and compared with the model)
   * - R12
     - Losing the sample clock stops SDRAM refresh during a capture, which never completes.
     - minor
     - A capture ends with an abort status at loss of lock, and the SDRAM is initialized again after relock.
     - top case ``capture_pll_unlock`` (abort with the reset cause, a second initialization and a second
       capture read back word for word). The case found a release of the SDRAM before the writer's last
       pair, fixed in 12c5461, and passes since.
   * - R13
     - The bridge data and byte-enable pins did not fit the bank they were given.
     - minor
     - Data in bank 2, clock, control and byte enables in bank 1.
     - pin check against the package database and ``make pack-check``

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The two-sample sine fit is wrong for jittered tones locked to the sample clock. With 10 MHz jitter on
       a locked 40 MHz tone, edges at fractions 0.25 and 0.75 put 4.7 degrees of error into the transfer,
       and fractions 0 and 0.5 put 0.15 dB. Averaging cannot remove a fixed fraction.
     - serious
     - The timestamper reconstructs the signal at the quarter-sample points with 10-tap band-limited
       interpolators and fits the sine over the quarter-sample bracket. The lane error falls to 0.033 degree
       and 0.008 dB.
     - ``test_two_sample_fit_fails_locked_tone`` (shows the plan's method missing),
       ``test_interpolator_within_limits``, and the top cases ``locked_40m`` and ``locked_20m``
   * - S2
     - The lane monitor accepts a retimer that free-runs a few ppm off. At 40 MHz a 5 ppm offset separates
       the edges by 0.51 ns in a frame, under the plan's 1 ns limit.
     - serious
     - The monitor measures the drift of the output ideal clock against the input's over each frame, with a
       limit of 8.9 ps, and a frame is kept only after this test. The floor is 0.28 ppm for a step in the
       middle of a frame at 40 MHz.
     - ``test_unlock_step_flagged_in_its_frame`` (20, 5 and 1 ppm), ``test_locked_retimer_not_flagged``,
       ``test_monitor_flags_frequency_step`` and the top cases ``lock_loss_20ppm``, ``lock_loss_5ppm`` and
       ``monitor_late_unlock`` (5 ppm in the last quarter of a decimated frame)
   * - S3
     - A tone missing on one lane stalls the sweep for both lanes, or a sweep that steps anyway reports a
       verdict from missing data.
     - serious
     - Every lane result carries its own invalid status. A point ends when every valid lane has its frames,
       or at a time limit after which an unfinished lane is reported invalid and never pass.
     - ``test_dead_lane`` (sweep unit against the model) and the top case ``sweep_missing_tone``
   * - S4
     - Tone loss during a raw capture mispairs the record or leaves the SDRAM locked to the capture.
     - serious
     - The capture ends with an abort status and the count of good pairs as soon as either channel of the
       lane turns invalid, and releases the SDRAM. The host can disarm a capture.
     - ``test_cable_pulled``, ``test_cable_stuck_valid`` and ``test_disarm`` (SDRAM unit) and the top case
       ``capture_tone_loss``
   * - S5
     - A read in flight when its clock domain stops blocks the host link, because responses return in
       command order and no rule completes an access already accepted.
     - serious
     - The bridge finishes the access: it pads the response to its announced length, ends it with status 4
       and retires the tag. The Murphi model of the protocol fails without this rule.
     - ``make model`` (host_protocol and its one-rule-off variants), ``test_bridge`` and the top case
       ``proc_clock_stop``
   * - S6
     - The front-end filter figure is too weak for images that fold onto the offset. At f_e = 33.33 MHz and
       f = 8.33 MHz both the image at 41.67 MHz and the one at 58.33 MHz fold, which gives 0.23 dB and 1.6
       degrees with 22 dB of filtering.
     - serious
     - The figure is derived from the sum of every folding image: 44 dB beyond the hold from 40 to 90 MHz and
       60 dB above 90 MHz (an assumed board figure). The worst case is then 0.024 dB and 0.16 degree.
     - ``test_image_figure``, ``test_image_flag`` and the image cases of the accuracy sweep

Review of the closed image
--------------------------

The closed image and its records were read again before the first release, against the requirements and the
specification, and a clean-checkout run of ``make pnr`` was compared with the figures on record. Thirteen faults
came out of it, each with a failing case. The table gives the fix and the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - Seed 3 of the closing design stalled in the static placer at 19.5 % block-RAM overlap for 3,300
       iterations, and ``make pnr`` has no time limit, so a release run never ends.
     - serious
     - Each seed runs under a time limit (``JTA_PNR_LIMIT``, 4,800 s) and a stopped seed counts as not placed.
       ``flow/ram_place.py`` fixes the 116 lane block RAMs on the EBR rows beside their lane before placement.
     - ``tests/test_flow.py`` (a 5 s limit gives not placed, twice), ``runs/ram-placement`` (four seeds of the
       closing netlist place and meet every clock) and the release run
   * - C2
     - The lane framer's start decision (``start`` through ``start_valid``, ``fft_in_valid`` and the
       ``out_count`` enable into ``out_tag``, 12.52 ns with 10 ns of routing) failed clk_proc on the committed seed
       of a clean-checkout run, and the SDRAM controller's command choice failed clk_sdram on seed 4 (94.35 MHz).
     - serious
     - The framer registers its records, restarts and monitor result on entry, forms the start index in two cycles and compares it between flip-flops, and gives the monitor and capture a delayed copy of ``start``. The SDRAM controller decides each command a cycle ahead and drives the pins from per-command
       flags.
     - ``make ooc`` (lane_framer at 107 MHz, sdram_controller at 133 MHz) and the release run
   * - C3
     - Reset synchronizer stages placed apart: ADC1's reset 2.570 ns against 2.500 ns, ``clocks.sdram_reset``
       2.639 ns against 2.000 ns, and a level synchronizer (``clocks.adc_hold_sync``) 2.955 ns against 2.500 ns.
     - serious
     - ``flow/sync_place.py`` moves the second stage of a reset chain to its first, and the second stage of any
       synchronizer whose first stage has no free site nearby.
     - ``tests/test_sync_place.py`` (every synchronizer kind in both directions), ``flow/crossings.py`` on
       every seed of the release run
   * - C4
     - The bridge PLL's phase was set on CLKOP, the output that is fed back, where it cannot move the clock, and
       the budget needed 7.0 to 10.0 ns of network delay at the committed setting.
     - serious
     - The routed feedback stays off the global network, so the network delay does not cancel. clk_usb is taken
       from CLKOS four VCO periods after CLKOP, which holds for an assumed network delay of 1.35 to 3.96 ns. The
       SDRAM read budget says why the network cancels there and takes an assumed skew.
     - ``flow/io_delays.py`` (fails on a phased feedback output) on every seed, ``runs/bridge-clock-phase.md``
   * - C5
     - The netlist that nextpnr reads (rewritten by ``flow/carry_ends.py``, 5,247 cells changed) was never
       simulated, and the rewrite was proved on three units only.
     - serious
     - The netlist test simulates the rewritten netlist. ``flow/carry_proof.py`` proves every rewritten chain
       with a SAT miter and checks that nothing else changed.
     - ``make netlist``, ``make carry-proof`` (fails on a planted chain fault), ``runs/carry-proof.md``
   * - C6
     - The DAC stream started one sample later from a random power-up state than from zeros, so result words
       depended on the power-up state.
     - minor
     - Soft-reset requests and the ADC clock controls power up at their reset values (their asynchronous reset
       is already asserted at time zero, so it never acts in simulation).
     - ``make netlist`` (RTL from two random seeds, netlist from its INIT values and from two random starts,
       all pin streams equal)
   * - C7
     - After five aborts in a row a lane kept padding for about 192 frames (20 ms at 40 MHz, N = 4096) after the
       cause had cleared.
     - serious
     - A restart pads only what the frame in progress holds.
     - unit cases of ``tests/unit/loop/test_lane.py`` and the top case ``tone_dropouts``
   * - C8
     - The sweep cases ran with a lane monitor limit of 60,000 against the reset value of 24,000, and the checker
       took step times from earlier runs and read ``sweep_unit`` internals.
     - minor
     - The cause was the cases' wide test loops against a limit of 6,000, not the sweep. The sweep cases run at
       the reset value, and the model gives the sequencer's write cycles.
     - ``sweep_missing_tone``, ``sweep_image_flag``, ``sweep_random`` at the reset limit, and the sweep unit's
       write-cycle test
   * - C9
     - Host writes to the stimulus, range and lane registers during a sweep had no stated outcome.
     - minor
     - They are refused while a sweep runs and STATUS bit 4 is set. Reads pass.
     - top case ``sweep_host_writes``
   * - C10
     - PAIRS_LOST counted aborted pairs and out-of-range pairs together, the clear of LANE_STATUS bit 7 had no
       test, and the 11-bit TIE range was defined twice.
     - minor
     - PAIRS_RANGE counts the range drops, and ``jta_pkg`` defines the range once for framer and engine.
     - unit cases of ``tests/unit/loop/test_lane.py``
   * - C11
     - Harmonic limits were stated for 40 MHz only and the accuracy sweep ran at other levels than those stated.
     - minor
     - Limits for orders 2 to 9 at each locked edge rate from a 0.05 dB harmonic share, stated once in the
       interface. The sweep runs with every harmonic at its limit.
     - ``test_timestamper_accuracy.py`` (fails with a harmonic above its limit), ``make model-accuracy``
   * - C12
     - Stale records: R12 and the verification section said that the PLL-unlock capture case fails, and
       ``case.json`` gave gap_abort as 2N + 256 against the 4N + 256 of the RTL.
     - minor
     - Rows brought up to date and the case files regenerated with their generator.
     - ``tests/test_top.py`` and the release run
   * - C13
     - The figures on record came from different commits and runs, and a flow change after the closing run
       changed seed 1's result.
     - serious
     - Every figure of the release comes from ``make release`` on one clean checkout of one commit.
     - the release run record in ``runs/``

Review of release 1.0
---------------------

Release 1.0 was read again against the interface and the specification. Five faults came out of it, each with
a failing case, and the layout of the fixes found a sixth. The fixes were laid out once, in one sign-off run.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - A sweep at SETTLE 0 to 8 recorded the previous point's result. The stimulus restart landed after the
       sweep's lane restart, the pair armed in between was decided before it took a sample, and acc_restart went
       out with that decision while the previous point's frames were still in the FFT. Alternating 1.25 and
       7.5 MHz points gave 38 of 80 records wrong, and a TIMEOUT of 40 cycles recorded a result.
     - serious
     - Only the decision of a completed pair (kept, flagged or dropped for its TIE range) carries acc_restart.
       The lane specification derives the margin over the last swap of the old frames.
     - top cases ``sweep_settle_zero`` and ``sweep_short_timeout``
   * - D2
     - Every stimulus write cost a lost pair and a second gap_abort on both lanes. The framer armed a pair on
       records still in flight from before the anchor, and the edge reference's first records after it, marked
       invalid while its chunks were pending, aborted the pair. An ADC hold counted two restarts.
     - minor
     - For 128 cycles after a restart no channel becomes ready, which covers the record latency from the
       capture stream to the framer (at most 66 cycles).
     - top case ``stimulus_write_restart``
   * - D3
     - With usb_txe_n low for three cycles or less at a time, no response word moved, because the write strobe
       followed the registered flag by three cycles. The read strobe had the same cause with usb_rxf_n.
     - serious
     - A word behind one whose outcome is open needs usb_txe_n low three cycles before its edge, and any other
       word goes alone in a cycle picked by an LFSR. A read burst holds usb_rd_n low whatever usb_rxf_n does.
     - bridge unit cases with periodic and random windows of usb_txe_n and usb_rxf_n
   * - D4
     - sync_pulse acknowledged pulses during a destination reset and dropped them, so the source took pulses
       that never arrived. The image does not use it.
     - minor
     - The destination holds its acknowledge in reset, and the pulse arrives after the release.
     - ``test_synchronizers`` with destination resets on three clock pairs
   * - D5
     - The I/O delay check of ``make pnr`` could not fail on a budget: it computed no margin, so a read register
       far from its pad or a longer PLL feedback route passed.
     - serious
     - ``flow/io_budgets.py`` computes every budget's margins from the routed terms and the document's tables
       and fails a seed on a negative margin, on a register on a falling edge or outside its I/O cell, or on a
       budget that it cannot compute.
     - ``tests/test_io_budgets.py`` (every margin 10 ps either side of zero, planted designs) and every seed
       of the sign-off run
   * - D6
     - The commits after release 1.0 missed clk_proc on the committed seed (76.12 MHz): range setting and
       register bus fields from registers near the centre, and the edge reference's zero test of its chunk
       count.
     - serious
     - Each lane registers its own copy of the range settings and of the bus write fields of each region, and
       the reference keeps its zero test in a flop.
     - ``runs/clk-proc-closure`` and the sign-off run

Review of the 1 kHz range
-------------------------

The specification of the 1 kHz range was reviewed by a reviewer who had no part in it and had the
requirements, the specification and the change. The reviewer ran the loop and monitor cases on a copy of the
recovery model. The tests named below are listed in the verification section, which says which of them run
on the model and which are still to be written with the RTL. The fixed figures are derived in the recovery, sweep and decimator
sections.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - Acquisition with the stimulus running. The wide gear follows the applied jitter, so the narrow gear of
       this range starts with the slope of the jitter in its period, up to 12.9 ppm at 10 kHz and 205 ps. It
       locks only below 2.6 ppm and slips above 5.2 ppm at 40 MHz. At 40 MHz the first valid record came 52.5
       to 235 ms after the start over ten jitter phases, with up to 510 slips, and a lane whose output tone
       was lost for 5 ms lost six frames.
     - serious
     - A middle gear runs the narrow gains of the 10 kHz range for 2^(kp_shift + 4) of its edges between the
       wide and the narrow gear. The narrow gear then starts within 0.18 ppm, and every case run gave its
       first valid record at 55.9 ms (20 MHz) or 55.8 ms (40 MHz) without a slip. About 70 LUT sites per
       loop.
     - ``test_acquire_under_full_scale_jitter``, ``test_middle_gear_matches_model`` and
       ``test_relock_after_tone_loss``
   * - L2
     - A sweep that mixes the 1 kHz range with the other ranges runs every point on the gains of the 1 kHz
       range. At 40 MHz a 1 ppm step at mid-frame of a full-range frame gives D = 1,042, 8,448 and 16,744 LSB
       in its first three frames and is flagged only in the fourth. An acquisition under a 100 kHz stimulus
       had not locked after 750 ms.
     - serious
     - With CONTROL bit 7 set, the sequencer writes LOOP_NARROW, LOOP_MIDDLE_EDGES and LOOP_LOCK_COUNT of the
       four channels from a table of one word per range at every change of range, without a restart. With
       bit 7 clear, a start that mixes the 1 kHz range with another range is refused (STATUS bit 5). Gain
       changes under 1, 10 and 100 kHz jitter kept the lock without a slip.
     - ``test_gain_change_while_locked``, ``test_loop_words_at_range_change``,
       ``test_mixed_range_start_refused`` and the long top case ``sweep_mixed_range``
   * - L3
     - A lock count of 2^(kp_shift + 4) flags a locked retimer. At 40 MHz with the output tone lost for 5 ms
       under 205 ps at 3 kHz, a monitor window that starts at the relock gives D = −24,748 LSB, and with a
       middle gear of four time constants and 10 kHz jitter 34,272 LSB. The first pair after a relock is
       flagged, and PAIRS_FLAGGED reports an unlock that did not happen.
     - minor
     - The middle gear runs eight of its time constants instead of four, and the lock count stays
       2^(kp_shift + 4). D after a relock is at most about 8,200 LSB by estimate and was at most 5,277 LSB
       in the runs. A lock count of 2^(kp_shift + 5) also fixes it but doubles the time to a valid channel to
       about 107 ms.
     - ``test_relock_after_tone_loss``
   * - L4
     - The OVERFLOW rule contradicted itself. The interface set the bit from first-stage group 4 and the
       verification list tested it around group 4 of the second stage, while the first output reads
       first-stage groups 19 to 79. A word saturated in group 10 set the bit although no output contains it,
       and under the rule of the test one saturated in group 40 entered outputs 4 and 5 and left the bit
       clear.
     - minor
     - OVERFLOW is set from first-stage group 19 on. The rule is derived in the decimator section, and the
       interface and the test use it.
     - ``test_overflow_first_output_window``
   * - L5
     - The noise threshold of 5 ps rms per edge compared the FFT rounding (0.22 ps per word) with the total
       rms of the decimated words (0.0433 σ). In band the decimated TIE has the density of white noise of
       σ / 16 per word, so at 4 ps per edge the TIE, not the arithmetic, sets the floor.
     - minor
     - The threshold is 16 · 0.22 = 3.5 ps, in the decimator section and the open points.
     - ``test_low_range_noise_density``
