Accuracy of the measurement
===========================

The accuracy of the method is a model figure. ``make model-accuracy`` runs ``model/accuracy.py``, which drives
the bit-exact lane model (``model/jta/chain.py``) with ADC samples from the scenario model and compares each
measured H with the modeled retimer's transfer. The scenario is the one of the verification section, with the
second and third harmonics of the tones at the -60 dBc that the interface asks of the front end. Every point
outside 0.1 dB or 1 degree is printed as a miss and listed again at the end.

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

The figures below come from one run of ``model/accuracy.py`` (what ``make model-accuracy`` runs) on a
``git archive`` of commit 5d4e3c3, whose FFT engine has the 11-bit TIE range. It took 2,826 s on 6 processes and
is recorded in ``runs/model-accuracy.txt``. The error is that of
the measured H against the retimer transfer at the applied offset.

.. list-table:: Sinusoidal sweep over the offset table
   :header-rows: 1

   * - Tone
     - Points
     - Worst gain error
     - Worst phase error
   * - 20 MHz, locked
     - 12
     - -0.0145 dB (100 kHz)
     - +0.138 degree (5.00 MHz)
   * - 20 MHz, unlocked
     - 12
     - -0.0054 dB (3.16 MHz)
     - +0.088 degree (178 kHz)
   * - 25 MHz, locked
     - 13
     - -0.0040 dB (316 kHz)
     - +0.131 degree (6.25 MHz)
   * - 25 MHz, unlocked
     - 13
     - +0.0115 dB (100 kHz)
     - -0.053 degree (1.00 MHz)
   * - 30 MHz, locked
     - 13
     - +0.0093 dB (5.62 MHz)
     - +0.156 degree (7.50 MHz)
   * - 30 MHz, unlocked
     - 13
     - -0.0050 dB (178 kHz)
     - -0.030 degree (5.62 MHz)
   * - 31.25 MHz, locked
     - 13
     - +0.0051 dB (5.62 MHz)
     - +0.087 degree (7.81 MHz)
   * - 31.25 MHz, unlocked
     - 13
     - -0.0041 dB (178 kHz)
     - +0.048 degree (5.62 MHz)
   * - 33.33 MHz, locked
     - 13
     - -0.0113 dB (8.33 MHz)
     - +0.135 degree (8.33 MHz)
   * - 33.33 MHz, unlocked
     - 13
     - +0.0094 dB (8.33 MHz)
     - +0.073 degree (8.33 MHz)
   * - 40 MHz, locked
     - 13
     - +0.0546 dB (5.62 MHz)
     - +0.335 degree (10.0 MHz)
   * - 40 MHz, unlocked
     - 13
     - +0.0031 dB (10.0 MHz)
     - +0.072 degree (10.0 MHz)

All 154 points are within 0.1 dB and 1 degree, and the largest σ is 0.0056 dB and 0.037 degree. The locked
40 MHz tone reads +0.046 to +0.055 dB at every offset below f_e/4 (+0.021 dB at f_e/4). This is the folded third
harmonic described in the timestamper section, for which the scenario's seed puts the two channels 0.043 dB
apart. It takes half the gain limit on its own. Every other tone stays within 0.015 dB. On the locked tones the
phase at f_e/4 reads +0.09 to +0.34 degree, against 0.07 degree or less when unlocked, and we have not traced
that difference. The DAC image flag is set at every offset of the locked 20 MHz tone, because 100 MHz is five
times its edge rate, and the front-end filter holds that image well inside the limits.

With the front-end filter the image cases read +0.040 dB at 40 MHz, 5 MHz (the fold of the locked tone again)
and within 0.008 dB and 0.18 degree at 20 and 25 MHz.
Without it they miss as they should, by -0.86 dB at 40 MHz, 5 MHz and +5.04 degrees at 25 MHz, 3 MHz.

Random mode
~~~~~~~~~~~

Random mode runs 256 frames over bins 10 to 1023 in the same run, and once 1,024 frames. The error of every case follows the σ from the residuals of both
channels, with rms ratios of 0.99 to 1.04, except the gain of the locked 40 MHz tone, whose mean is +0.056 dB
from the fold. Quadrupling the frames halves the error, as it should.

.. list-table:: Random mode against its statistics
   :header-rows: 1

   * - Case
     - Gain rms (mean)
     - Phase rms
     - Error / σ, coherence
     - Error / σ, residuals
     - Bins outside the limits (predicted)
   * - 31.25 MHz, 256 frames
     - 0.092 dB (+0.007)
     - 0.68 degree
     - 1.28, 1.37
     - 0.99, 1.03
     - 311 (312)
   * - 40 MHz locked, 256 frames
     - 0.088 dB (+0.056)
     - 0.41 degree
     - 2.26, 1.26
     - 1.81, 0.99
     - 210 (139)
   * - 40 MHz +300 ppm, 256 frames
     - 0.066 dB (+0.005)
     - 0.44 degree
     - 1.30, 1.27
     - 1.04, 1.01
     - 137 (146)
   * - the same, seed 2
     - 0.025 dB (-0.001)
     - 0.18 degree
     - 0.47, 0.49
     - 0.99, 1.04
     - 7 (6)
   * - the same, 1,024 frames
     - 0.034 dB (+0.002)
     - 0.23 degree
     - 1.29, 1.28
     - 1.03, 1.01
     - 20 (18)

The coherence formula is off by a factor of 0.47 to 1.37 that changes with the scenario's seed, which sets the
tone phases of the two channels. Part of the noise is therefore shared by the channels. It is not ADC noise,
because a run without thermal noise, aperture jitter and harmonics gives the same ratios (1.29 and 1.27 at
40 MHz +300 ppm, in a one-off diagnostic run that is not kept). The stimulus above f_e/2 and its DAC
images fold onto the edge grid in both channels and are the likely source, but we have not isolated them. With
an ideal retimer and identical channels that noise cancels exactly, and H is 1.

Random mode does not reach 0.1 dB and 1 degree at every bin. With the σ of the residuals, 3 σ within 0.1 dB
needs about (0.065 / 0.033)² × 256 ≈ 1,000 frames at 40 MHz +300 ppm, and the 1,024-frame case still leaves 20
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
     - -300.1 dB(s²/Hz), 4.93 ps rms
     - -300.3 dB(s²/Hz), 4.88 ps rms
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

Before the FFT engine took the 11-bit TIE range (commit 04a6718), the engine's rounding added up to +0.10 dB and
+0.7 degree at the high offsets, and the floor through the engine was 40 ps rms. ``runs/model-accuracy-stages.txt``
and ``runs/model-accuracy-locked-tone.md`` keep that comparison.
