Accuracy of the measurement
===========================

The accuracy of the method is a model figure. ``make model-accuracy`` runs ``model/accuracy.py``, which drives
the bit-exact lane model (``model/jta/chain.py``) with ADC samples from the scenario model and compares each
measured H with the modeled retimer's transfer. The scenario is the one of the verification section, except that
every harmonic of the tones from the second to the ninth sits exactly at the limit that the interface's purity
table sets for the edge rate. A tone 300 ppm off a rate takes that rate's limits. The harmonic phases are drawn
at random per channel and order from the record's seed, and the script prints those of seed 1, which every
sweep and image case uses. Every point outside 0.1 dB or 1 degree is printed as a miss and listed again at the
end.

The script returns non-zero when a point misses, when a case cannot be measured (too few kept frames, a bin
outside the range) or when a section is left out. ``make release`` runs it, so it gates a release and never
runs in CI. It uses one process per case (``JTA_JOBS``, 6 by default). ``model/accuracy_stages.py`` repeats a few
cases and reports the lane error after every stage of the chain, which is how an error is traced to its unit.

Sweep
-----

The sinusoidal sweep uses the offsets a host loads into the sequencer's offset table: four a decade from
10 kHz, and the top of the band at f_e/4, with every offset below 100 kHz in the decimated range (D = 16). The
stimulus runs at the table's frequency word, so most offsets fall between bins. The bin is taken as the
sequencer takes it, k = round(f · M / f_e) with f_e from the input channel's loop period, and H is compared with
the retimer at the applied offset. The image flag of the sequencer is shown beside each point.

Each edge rate is run locked to the 160 Msps clock and 300 ppm above it. A locked tone repeats its edge
fractions after q edges, and the fewer fractions it visits, the less the errors of the timestamper average out.

.. list-table::
   :header-rows: 1

   * - f_e
     - Samples per edge
     - q
     - Offsets (full, decimated)
   * - 20 MHz
     - 8
     - 1
     - 8, 4
   * - 25 MHz
     - 32/5
     - 5
     - 9, 4
   * - 30 MHz
     - 16/3
     - 3
     - 9, 4
   * - 31.25 MHz
     - 128/25
     - 25
     - 9, 4
   * - 33.33 MHz
     - 24/5
     - 5
     - 9, 4
   * - 40 MHz
     - 4
     - 1
     - 9, 4

A full-range point averages 16 frames and a decimated point 4, as AVERAGE would be set for a production sweep.
At 20 MHz that is 3.3 ms and 13 ms per point, and 0.1 s for the whole table. The sigma columns show that the
statistical error at these counts stays below 0.006 dB and 0.04 degree, so more frames would not change the
result. Two pairs after lock are discarded in every record, as the sequencer's settling time does.

Statistical error
-----------------

For one channel and one bin, frame k gives X_k = G J_k + N_k. J_k is the reference spectrum from the engine and
N_k the noise, independent of J and from frame to frame. The accumulator estimates G as

.. math::

   \hat G = \frac{\sum_k X_k J_k^*}{\sum_k |J_k|^2}, \qquad
   E\left|\frac{\hat G}{G} - 1\right|^2 = \frac{\sigma_N^2}{|G|^2 \sum_k |J_k|^2}
   = \frac{1 - \gamma^2}{K \gamma^2}

with the coherence :math:`\gamma^2 = |G|^2 E|J|^2 / (|G|^2 E|J|^2 + \sigma_N^2)`. The relative error is circular, so the gain (in
nepers) and the phase (in radians) each carry half of it. H is the ratio of two channels with independent noise,
so their variances add:

.. math::

   \sigma_{\ln|H|}^2 = \sigma_{\angle H}^2 = \sum_{c \in \{in, out\}} \frac{1 - \gamma_c^2}{2 (K - 1) \gamma_c^2}

K - 1 in place of K accounts for γ² being estimated from the same K frames, which leaves K - 1 degrees of
freedom to the residual. This is the single-input result for frequency response estimates in Bendat and
Piersol, *Random Data: Analysis and Measurement Procedures*, chapter on the statistical errors of frequency
response estimates. The script estimates γ² per channel and bin from the engine's X and J over the kept frames
and prints σ in dB (8.686 σ) and in degrees. Every run first draws 4,000 simulated lanes at four settings
(16, 256 and 32 frames, a sinusoidal and a random reference, and once with noise shared by both channels) and
reports a miss when the spread of ln|H| differs from a predicted σ by more than 5%. All agree within 2%. A
doubled variance in the coherence formula puts the independent cases 41% off, and a wrong sign between the
channels in the residual estimate below puts the shared case 390% off, so either fault is caught.

The same expression holds in random mode, where J varies from frame to frame and γ² is lower because the
stimulus power is spread over every bin. With the same γ² on both channels, σ² = (1 - γ²) / ((K - 1) γ²), so a
bin needs about K = (1 - γ²) / (γ² σ²) frames. For 3 σ within 0.1 dB (σ = 0.0038 neper) at γ² = 0.9 that is
about 7,500 frames.

The sum above assumes that the two channels' noise is independent. Noise that both channels share cancels in
H when their edges see it alike, and adds when they see it with opposite sign. The script therefore also forms
the share of every frame in each channel's error from the residual r_k = X_k - Ĝ J_k,

.. math::

   e_{c,k} = \frac{r_{c,k} J_{c,k}^*}{\hat G_c \sum_k |J_{c,k}|^2}, \qquad
   \sigma_{\ln|H|}^2 = \frac{K}{K - 1} \sum_k \left(\mathrm{Re}(e_{out,k} - e_{in,k})\right)^2

and the phase from the imaginary part. For independent channels this gives the coherence formula again. The
self-check includes a case with the same noise on both channels, where the coherence predicts 0.028 and the
residuals 0.0079, against 0.0079 measured.

The random-mode cases print the rms of the error over σ for gain and phase by both estimates, which is 1 when
the error is only statistical, and the number of bins outside the limits next to the number each predicts. A
case whose ratio by the residuals lies outside 0.8 to 1.25 is reported as a miss, because then an error other
than noise is present. Every bin outside the limits is a miss as well.

Results
-------

The figures below come from one run of ``make model-accuracy`` on a ``git archive`` of commit 1443426, with
``JTA_JOBS=4`` and ``JTA_MODEL_COMMIT=1443426``. It took 4,188 s on 4 processes, while other jobs kept the
machine's load near 20, and is recorded in ``runs/model-accuracy.txt``. The section with the worst harmonic phases
was added after that commit and comes from a second run (below). The error is that of the measured H against
the retimer transfer at the applied offset.

.. list-table:: Sinusoidal sweep over the offset table, every harmonic at its limit
   :header-rows: 1

   * - Tone
     - Points
     - Worst gain error
     - Worst phase error
   * - 20 MHz, locked
     - 12
     - -0.0147 dB (316 kHz)
     - +0.144 degree (5.00 MHz)
   * - 20 MHz, unlocked
     - 12
     - +0.0039 dB (100 kHz)
     - +0.078 degree (5.00 MHz)
   * - 25 MHz, locked
     - 13
     - +0.0083 dB (178 kHz)
     - +0.147 degree (6.25 MHz)
   * - 25 MHz, unlocked
     - 13
     - +0.0052 dB (100 kHz)
     - +0.036 degree (1.78 MHz)
   * - 30 MHz, locked
     - 13
     - -0.0226 dB (7.50 MHz)
     - +0.178 degree (7.50 MHz)
   * - 30 MHz, unlocked
     - 13
     - -0.0039 dB (178 kHz)
     - -0.038 degree (5.62 MHz)
   * - 31.25 MHz, locked
     - 13
     - -0.0053 dB (7.81 MHz)
     - +0.107 degree (7.81 MHz)
   * - 31.25 MHz, unlocked
     - 13
     - -0.0068 dB (5.62 MHz)
     - +0.039 degree (5.62 MHz)
   * - 33.33 MHz, locked
     - 13
     - -0.0072 dB (8.33 MHz)
     - +0.142 degree (8.33 MHz)
   * - 33.33 MHz, unlocked
     - 13
     - +0.0052 dB (8.33 MHz)
     - +0.036 degree (8.33 MHz)
   * - 40 MHz, locked
     - 13
     - +0.0323 dB (5.62 MHz)
     - +0.213 degree (10.0 MHz)
   * - 40 MHz, unlocked
     - 13
     - +0.0041 dB (10.0 MHz)
     - -0.021 degree (178 kHz)

All 154 points are within 0.1 dB and 1 degree, and the largest σ is 0.0053 dB and 0.035 degree. The locked
40 MHz tone reads +0.003 to +0.032 dB, which is the fold of its harmonics at the limits for this draw of phases.
The locked 30 MHz tone reads -0.023 dB at f_e/4, and every other tone stays within 0.015 dB. On the locked tones
the phase at f_e/4 reads +0.11 to +0.21 degree, against 0.08 degree or less when unlocked, and we have not traced
that difference. The DAC image flag is set at every offset of the locked 20 MHz tone, because 100 MHz is five
times its edge rate, and the front-end filter holds that image well inside the limits.

With the front-end filter the image cases read within 0.014 dB and 0.15 degree at 20, 25 and 40 MHz. Without it
they miss as they should, by -0.88 dB at 40 MHz, 5 MHz and +5.02 degrees at 25 MHz, 3 MHz.

1 kHz range
~~~~~~~~~~~

The table's offsets below 10 kHz (1, 1.78, 3.16 and 5.62 kHz) run in the 1 kHz range (D = 256) with the loop
settings of that range (middle gear and lock count included) and 2 frames a point, which ``make model-accuracy``
runs as its section low. A point takes a record of 31 to 52 M samples. At 40 MHz it ran alone in 11 minutes and
11.7 GB, and at 20 MHz it took about 20 minutes in the run below, whose workers stayed within 13.9 GB. That run
measured 11 points in 6,239 s on two processes, so the 48 points need about 7.5 hours. The cases are ordered so that the
1 kHz points of every rate run first, and ``JTA_DEADLINE`` stops the start of further cases and lists them as not
run.

The first run (``runs/model-accuracy-1khz.txt``, model of commit 5c856a4, ``JTA_JOBS=2``, JTA_DEADLINE at
05:50 UTC) measured the 1 kHz point of every tone except the unlocked 31.25 MHz one, 11 of the 48 points, all
within the limits. The machine was shared with a place and route and another accuracy run.

.. list-table:: 1 kHz range, offset 1 kHz
   :header-rows: 1

   * - Tone
     - Gain error
     - Phase error
   * - 20 MHz, locked and unlocked
     - -0.0100 and -0.0010 dB
     - +0.003 and -0.000 degree
   * - 25 MHz, locked and unlocked
     - +0.0034 and +0.0004 dB
     - +0.007 and -0.003 degree
   * - 30 MHz, locked and unlocked
     - -0.0032 and -0.0002 dB
     - -0.003 and +0.002 degree
   * - 31.25 MHz, locked
     - +0.0011 dB
     - +0.000 degree
   * - 33.33 MHz, locked and unlocked
     - +0.0011 and -0.0000 dB
     - -0.003 and +0.004 degree
   * - 40 MHz, locked and unlocked
     - +0.0061 and -0.0000 dB
     - +0.005 and -0.000 degree

The largest σ of these points is 0.0009 dB and 0.006 degree. The points at 1.78, 3.16 and 5.62 kHz, the unlocked
31.25 MHz tone at 1 kHz, and every other section of the script were not run in this run.

Harmonic phases
~~~~~~~~~~~~~~~

Every sweep and image case uses seed 1, so all of them see one draw of the harmonic phases, which the record
prints. On the locked 20 and 40 MHz tones that draw decides how the folds of the two channels combine, and one
draw can fall far from the worst case. The ``worst`` section therefore sets the phase of every order to m x on
the input channel and to m x + 1/2 on the output channel, with x the channel's edge fraction and m as in the
timestamper section, and runs the full-range offsets of both tones. Every fold then peaks on both channels with
opposite signs. For the orders that alias to 80 MHz (the fourth at 20 MHz, the second and sixth at 40 MHz) m is
not defined, and the rounded value need not give their peak.

The section ran on a ``git archive`` of commit a501647 with ``JTA_JOBS=4 JTA_SECTIONS=worst`` (51 s, recorded in
``runs/model-accuracy-worst.txt``). Every point stays within the limits.

.. list-table:: Locked tones with the harmonic phases at their worst
   :header-rows: 1

   * - Tone
     - Points
     - Gain error
     - Worst phase error
   * - 20 MHz, locked
     - 8
     - -0.031 to -0.056 dB
     - +0.197 degree (5.00 MHz)
   * - 40 MHz, locked
     - 9
     - -0.031 to -0.043 dB
     - +0.243 degree (10.0 MHz)

Without harmonics the same records read -0.017 dB at 20 MHz and -0.004 dB at 40 MHz at 1 MHz (a one-off
diagnostic run that is not kept), so the harmonics add about 0.034 and 0.039 dB there. That is within the 0.045 and 0.047 dB that the timestamper test predicts for
the worst lane, and within the 0.05 dB share.

Random mode
~~~~~~~~~~~

Random mode runs 256 frames over bins 10 to 1023 in the same run, and once 1,024 frames. The error of every case
follows the σ from the residuals of both channels, with rms ratios of 0.96 to 1.04, except the gain of the
locked 40 MHz tone, whose mean is +0.028 dB from the fold and whose ratio is 1.22. Quadrupling the frames halves
the error, as it should. At 31.25 MHz the σ from the residuals grew from 0.095 dB in the run of 5d4e3c3, which
had only the second and third harmonics at -60 dBc, to 0.109 dB, and one bin reads 1.57 dB.

.. list-table:: Random mode against its statistics
   :header-rows: 1

   * - Case
     - Gain rms (mean)
     - Phase rms
     - Error / σ, coherence
     - Error / σ, residuals
     - Bins outside the limits (predicted)
   * - 31.25 MHz, 256 frames
     - 0.128 dB (+0.012)
     - 0.72 degree
     - 1.29, 1.36
     - 1.00, 1.03
     - 319 (317)
   * - 40 MHz locked, 256 frames
     - 0.073 dB (+0.028)
     - 0.42 degree
     - 1.53, 1.26
     - 1.22, 1.00
     - 152 (139)
   * - 40 MHz +300 ppm, 256 frames
     - 0.064 dB (+0.005)
     - 0.44 degree
     - 1.28, 1.24
     - 1.02, 0.98
     - 135 (146)
   * - the same, seed 2
     - 0.025 dB (-0.001)
     - 0.16 degree
     - 0.46, 0.46
     - 1.00, 1.00
     - 5 (6)
   * - the same, 1,024 frames
     - 0.034 dB (+0.002)
     - 0.21 degree
     - 1.30, 1.22
     - 1.04, 0.96
     - 17 (18)

The coherence formula is off by a factor of 0.46 to 1.36 (1.53 for the gain of the locked 40 MHz tone) that
changes with the scenario's seed, which sets the tone phases of the two channels. Part of the noise is therefore shared by the channels. It is not ADC noise,
because a run of commit 5d4e3c3 without thermal noise, aperture jitter and harmonics gave the same ratios (1.29
and 1.27 at 40 MHz +300 ppm, in a one-off diagnostic run that is not kept). The stimulus above f_e/2 and its DAC
images fold onto the edge grid in both channels and are the likely source, but we have not isolated them. With
an ideal retimer and identical channels that noise cancels exactly, and H is 1.

Random mode does not reach 0.1 dB and 1 degree at every bin. With the σ of the residuals, 3 σ within 0.1 dB
needs about (0.066 / 0.033)² × 256 ≈ 1,000 frames at 40 MHz +300 ppm, and the 1,024-frame case still leaves 17
bins outside. Those bins are listed as misses.

Noise floor
~~~~~~~~~~~

With no applied jitter the input channel's TIE is averaged over 1 s of edges, from 100 kHz to f_e/4, both
through the FFT engine and as a floating-point FFT of the same TIE words.

.. list-table:: TIE noise floor without applied jitter, 100 kHz to f_e/4
   :header-rows: 1

   * - Tone
     - Frames
     - Through the FFT engine
     - Floating-point FFT
   * - 20 MHz, unlocked
     - 5,576
     - -294.5 dB(s²/Hz), 5.89 ps rms
     - -294.6 dB(s²/Hz), 5.85 ps rms
   * - 31.25 MHz, unlocked
     - 8,576
     - -300.1 dB(s²/Hz), 9.66 ps rms
     - -300.3 dB(s²/Hz), 9.64 ps rms
   * - 40 MHz, unlocked
     - 11,084
     - -303.4 dB(s²/Hz), 3.02 ps rms
     - -303.6 dB(s²/Hz), 2.93 ps rms
   * - 40 MHz, locked
     - 11,084
     - -303.3 dB(s²/Hz), 3.03 ps rms
     - -303.6 dB(s²/Hz), 2.95 ps rms

The engine now adds at most 3% to the rms of the TIE itself, which is set by the ADC noise and the aperture
jitter of the scenario. Behind the retimer's roll-off at f_e/4 the full-scale stimulus still stands more than
50 dB above the floor in one bin of one frame, which is why the σ of the sweep stays near 0.005 dB.

At 31.25 MHz the rms is twice the 4.93 ps of the run of 5d4e3c3, while the median density has not moved, so the
added power sits in a few bins. The only change at that rate between the two runs is the fourth to ninth
harmonics at -60 dBc. We take them for the cause, but have not isolated the order. The same harmonics are the
likely reason for the larger σ of random mode at 31.25 MHz.

Before the FFT engine took the 11-bit TIE range (commit 04a6718), the engine's rounding added up to +0.10 dB and
+0.7 degree at the high offsets, and the floor through the engine was 40 ps rms. ``runs/model-accuracy-stages.txt``
and ``runs/model-accuracy-locked-tone.md`` keep that comparison.
