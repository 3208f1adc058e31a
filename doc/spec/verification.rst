Verification
============

The image is verified against its Python model (``model/jta``), which is bit exact wherever the RTL is integer.
Every unit has its own model-versus-RTL harness under ``tests/unit``. On top of those, a top-level testbench
drives the pins of ``jta_top`` with serial ADC streams, a bridge chip model and the board clocks, and a Python
checker compares every internal stream with the model. The accuracy of the method itself, against a modeled
retimer, is a model figure from ``make model-accuracy``.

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
- Per case, the expected outcome: H within 0.5 dB and 3 degrees of the retimer on the offset cases, a flagged
  pair after a retimer unlock, a lost pair and an undisturbed lane after a tone loss, a second epoch on ADC0
  only after its DCO loss, and no valid channel out of range.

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
   * - ``lock_loss_20ppm``, ``lock_loss_5ppm``
     - lane 1 retimer unlocks in the middle of a frame, the pair is flagged
     - R7, S2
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
   * - ``four_state``
     - Icarus, no unknown control output 20 us after the board reset
     -
     - CI
   * - ``locked_40m_long``
     - 800 us with three readouts, written under ``build/`` when it runs
     -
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

Accuracy sweep
--------------

``make model-accuracy`` runs ``model/accuracy.py`` outside CI at N = 4096, one case a process. It compares each
measured H with the retimer transfer and prints every point outside 0.1 dB or 1 degree as a miss.

- Sinusoidal offsets from 100 kHz to just under f_e/4 at f_e = 20.000, 25, 30.000, 31.25 and 40.000 MHz and at
  40 MHz plus 3 ppm, 48 frames each, with the 100 kHz loop gains.
- The decimated range (D = 16) at 10, 20, 50 and 90 kHz on 20.000, 31.25 and 40.000 MHz, 6 frames each, with
  the 10 kHz loop gains.
- DAC images folding onto the offset at f_e = 20, 25 and 40 MHz, with the front-end filter and without it.
- Random mode over bins 10 to 1023 with the modeled retimer (256 frames) and with an ideal retimer and
  identical channels.
- The TIE noise floor with no applied jitter over at least 1 s of edges per edge rate, from 100 kHz to f_e/4,
  both through the FFT engine and from the raw TIE words in floating point.

The figures go to ``runs/model-accuracy.txt``.

Results
-------

Every top-level case of the CI set passes with every stream bit exact against the model. The figures below come
from the CI run of ``.ci/run`` on eight processes, with the simulation time and the wall time of each case in
Verilator 5.046. The Verilator build of the testbench takes 136 s, and the whole ``make test`` took 16 min 42 s
in that run.

.. list-table::
   :header-rows: 1

   * - Case
     - Simulated
     - Wall time
     - Result
   * - ``locked_40m``
     - 121 us
     - 2.2 s
     - pass
   * - ``locked_20m``
     - 169 us
     - 2.9 s
     - pass
   * - ``unlocked_31m25``
     - 141 us
     - 2.6 s
     - pass
   * - ``offset_high``
     - 117 us
     - 1.9 s
     - pass
   * - ``host_stalls``
     - 167 us
     - 2.9 s
     - pass
   * - ``dco_loss``
     - 174 us
     - 3.3 s
     - pass
   * - ``tone_loss``
     - 163 us
     - 2.7 s
     - pass
   * - ``lock_loss_20ppm``, ``lock_loss_5ppm``
     - 124 us each
     - 2.1 s, 2.2 s
     - pass
   * - ``out_of_range``
     - 111 us
     - 1.7 s
     - pass
   * - ``reset_adc0``, ``reset_adc1``
     - 153 us each
     - 2.7 s, 3.2 s
     - pass
   * - ``reset_proc``
     - 225 us
     - 3.6 s
     - pass
   * - ``reset_dac``, ``reset_sdram``
     - 177 us, 182 us
     - 3.5 s, 2.8 s
     - pass
   * - ``reset_usb``
     - 127 us
     - 2.6 s
     - pass
   * - ``proc_clock_stop``
     - 213 us
     - 4.1 s
     - pass
   * - ``random_ideal``
     - 127 us
     - 2.5 s
     - pass
   * - ``four_state`` (Icarus)
     - 77 us
     - 42 s with the compile
     - pass
   * - ``locked_40m_long`` (long target)
     - 859 us
     - 14 s
     - pass

On the offset cases the transfer registers read within 0.15 dB and 1.5 degrees of the retimer transfer after
two frames of N = 256.

The model figures below come from one ``make model-accuracy`` run on three processes (2,808 s), recorded in
``runs/model-accuracy.txt``. Gain and phase are the error of the measured H against the retimer transfer.

.. list-table::
   :header-rows: 1

   * - Sweep
     - Points
     - Misses
     - Worst gain error
     - Worst phase error
   * - Full range, 48 frames
     - 42
     - 3
     - +0.188 dB (40.000 MHz, 9.60 MHz)
     - +0.75 degree (same point)
   * - Decimated range, 6 frames
     - 12
     - 0
     - +0.099 dB (40.000 MHz, 9.8 kHz)
     - -0.08 degree (40.000 MHz, 89.7 kHz)
   * - Image folding, front-end filter
     - 3
     - 0
     - +0.075 dB (40 MHz, 5 MHz)
     - -0.17 degree (25 MHz, 3 MHz)
   * - Image folding, hold only
     - 3
     - 3, as expected
     - -0.755 dB (40 MHz, 5 MHz)
     - +4.88 degrees (25 MHz, 3 MHz)

Random mode over bins 10 to 1023 with the modeled retimer gave 0.19 dB rms (worst 1.13 dB) at 31.25 MHz and
0.31 dB rms (worst 1.43 dB) at 40.000 MHz after 256 frames. With an ideal retimer and identical channels H is
exactly 1. The tones at 40.000 MHz show a gain error of +0.08 dB at every offset of the full range and +0.09 dB
to +0.10 dB in the decimated range, which the other edge rates do not show.

.. list-table:: TIE noise floor without applied jitter, 100 kHz to f_e/4
   :header-rows: 1

   * - f_e
     - Edges
     - Through the FFT engine
     - Raw TIE words, floating-point FFT
   * - 20.000 MHz
     - 1.125 s
     - 40.2 ps rms
     - 5.75 ps rms
   * - 31.25 MHz
     - 1.107 s
     - 40.5 ps rms
     - 6.63 ps rms
   * - 40.000 MHz
     - 1.118 s
     - 40.2 ps rms
     - 2.90 ps rms

The floor through the engine is set by the engine's own rounding. Its output is the DFT of the windowed input
scaled down by N/4, so white TIE of a few LSB per edge ends well below one LSB per bin. A sinusoidal offset at
full scale stands 40 dB or more above that floor in one frame, which is why the sinusoidal sweep is not limited
by it.

Known misses
------------

A case that fails stays in its test file as a strict expected failure with its reason, in the list at the top of
``tests/test_top.py`` or ``tests/test_model.py``.

- ``test_random_ideal_retimer_offset_phase`` (model). With an ideal retimer but different tone phases on the
  two channels, random mode misses the 0.01 dB bar of R4. The FFT engine scales its output by N/4, so a bin of
  full-scale random jitter is only about 8 LSB and its rounding leaves about 0.5 dB rms after 20 frames.
- Accuracy sweep points outside 0.1 dB, listed in ``runs/model-accuracy.txt``. They fall at the high offsets and
  mostly on tones locked to the sample clock, where the crossings of the two channels sit at different fixed
  fractions. The scenario gives the tone harmonics at -50 dBc and -55 dBc because the interface states no
  purity figure, and the result depends on that figure.

Planned cases
-------------

These cases are not written yet. The sweep unit and the SDRAM capture landed after the top-level cases were
written, and the RTL decimator is not yet in the lane. Each case stays in the plan and in the known-issues list
until it runs.

.. list-table::
   :header-rows: 1

   * - Case
     - What it must check
     - Finding
   * - ``sweep_image_flag``
     - the sweep flags an offset whose DAC image folds within two bins of it
     - R5
   * - ``sweep_missing_tone``
     - a lane without a tone is reported invalid after the time limit while the other lane completes its sweep
     - S3
   * - ``capture_readback``
     - a raw TIE capture read back and compared word for word with the model, pairing from the common start
     - R11
   * - ``capture_pll_unlock``
     - a PLL unlock during a capture ends it with the abort status and the SDRAM is initialized again
     - R12
   * - ``capture_tone_loss``
     - a tone loss during a capture aborts it with the count of good pairs, releases the SDRAM, and the host can
       disarm it
     - S4
   * - decimated range
     - the sweep from 10 kHz to 100 kHz in the model and a decimated frame in the RTL
     -
