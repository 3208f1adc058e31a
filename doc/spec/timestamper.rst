Edge timestamper
================

Each channel has one timestamper (``edge_timestamper``). It takes the channel's two samples per clk_proc cycle,
tracks the tone's midpoint, detects rising edges with hysteresis and gives every edge a time in Q16.16 samples.
The crossing is located on a band-limited reconstruction of the signal at quarter-sample points, and the last
quarter sample is resolved by a sine fit. The unit also keeps a peak estimate of the tone and the ``tone_ok``
level that the recovery loop and the lane framer use.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Meaning
   * - clk, rst
     - in
     - 1
     - clk_proc and rst_proc
   * - smp_valid
     - in
     - 1
     - a word is present
   * - smp0, smp1
     - in
     - 10, signed
     - earlier and later sample of the word
   * - smp_index
     - in
     - 32
     - sample index of smp0, even
   * - smp_epoch
     - in
     - 1
     - first word of a capture epoch
   * - period
     - in
     - 24
     - loop period, Q4.20 samples, zero while the loop has none
   * - reg_sel, reg_we, reg_addr, reg_wdata
     - in
     - 1, 1, 6, 32
     - register port of the channel region
   * - reg_rdata
     - out
     - 32
     - read data, one cycle after reg_sel, zero otherwise
   * - edge_valid, edge_time
     - out
     - 1, 32
     - one edge, Q16.16 samples modulo 2^16
   * - tone_ok
     - out
     - 1
     - the tone is present and above the amplitude threshold

Sample n has the time (n mod 2^16) << 16. The unit takes a word in every cycle in which smp_valid is high and
never stalls. Its state advances per word, including the loss timer, so its outputs do not depend on gaps in
smp_valid. The registers are listed in the interface document.

Signal formats
--------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Format
     - Meaning
   * - dc
     - 26 bits signed, LSB 2^-16 code
     - running estimate of the tone's midpoint
   * - offset
     - 14 bits signed, LSB 2^-4 code
     - dc >>> 12, the value taken off the samples
   * - x
     - 15 bits signed, LSB 2^-4 code
     - (sample << 4) - offset, used by the trigger and the peak
   * - y
     - 18 bits signed, LSB 2^-6 code
     - reconstructed signal minus offset at n0, n0 + 1/4, n0 + 1/2, n0 + 3/4 and n0 + 1
   * - ratio
     - 15 bits unsigned, Q1.14
     - linear crossing fraction inside the quarter sample
   * - fraction
     - 16 bits signed, Q1.14
     - ratio after the sine correction, 0 to 2^14
   * - peak
     - 22 bits unsigned, LSB 2^-12 code
     - decaying peak of abs(x)

Midpoint and trigger
--------------------

With k = dc_shift, every word updates dc by (((smp0 + smp1) << 15) - dc) >>> k. The word itself is taken off
with the offset before that update. At the reset value k = 14 the time constant is 16,384 words (205 us). A
shorter time constant lets more of the tone into dc, where it reappears as a timing error at the beat of the tone
with the sample clock.

The two samples of a word pass a Schmitt trigger in time order. A sample with x below -(hysteresis << 4) arms
it. The first sample with x at or above zero while armed is an edge and disarms the trigger. Call that sample
n0 + 1. Sample n0 is then negative, so the crossing lies between n0 and n0 + 1, also when n0 is the second
sample of the previous word. Two rising edges in one word are impossible. An edge is reported only while the
unit is enabled and from the fourth word of an epoch on, so that its window lies inside the epoch.

Crossing time
-------------

The window of an edge holds the codes s[n0 - 4] to s[n0 + 5], so it completes two words after the word that
detected the edge. Three 10-tap fractional-delay filters give the signal at n0 + 1/4, n0 + 1/2 and n0 + 3/4. They
are least-squares designs over 15 to 50 MHz at 160 Msps, which covers f_e plus or minus f_e/4 for every tone of 20
to 40 MHz. The half-point filter is symmetric and the two quarter-point filters are mirror images of each other,
so all three work on the five pair sums S_j = s[n0 + 1 - j] + s[n0 + j] and the five pair differences
D_j = s[n0 + j] - s[n0 + 1 - j]. The filters run on the raw codes. The offset of the word that detected the edge
is taken off afterwards, with the gain of each filter at DC (G_h = 4132 and G_e = 4120 in units of 2^-12).

.. math::

   y_{1/2} = (16 \sum h_j S_j - G_h d + 2^9) \gg 10, \quad
   E = (16 \sum e_j S_j - G_e d + 2^9) \gg 10, \quad
   O = (16 \sum o_j D_j + 2^9) \gg 10

Here d is the offset, y_{1/4} = E + O, y_{3/4} = E - O, and the ends are y_0 = 4 (16 s[n0] - d) and
y_1 = 4 (16 s[n0 + 1] - d).

.. list-table::
   :header-rows: 1

   * - j
     - h_j
     - e_j
     - o_j
   * - 1
     - 2546
     - 2415
     - -1204
   * - 2
     - -685
     - -502
     - 82
   * - 3
     - 271
     - 194
     - -18
   * - 4
     - -90
     - -64
     - 4
   * - 5
     - 24
     - 17
     - -1

The weights are in units of 2^-12. Their largest response error over 15 to 50 MHz is 1.76e-3 of the tone
amplitude (``test_filter_response``).

The quarter q (0 to 3) is chosen so that point q + 1 is the first point after n0 at or above zero. With lo and
hi the points q and q + 1, the unit forms ratio = floor(-lo · 2^14 / (hi - lo)). The ratio is 2^14 only when hi
is zero. The unit flags that case as it picks the bracket, and a 14-step restoring divider gives the fraction
bits of every other ratio. For any 10-bit codes and any dc, adjacent points differ by at most 26,130
(``test_bracket_fits_divider``), so 15 bits hold the divisor. Note that n0 can belong to the previous
word, whose offset differed by a fraction of a code, so lo can be zero or positive in rare cases. The unit then
sets ratio to 0.

A sine over a quarter sample is not straight. With φ = π / (2 P) the angle of a quarter sample at the period P,
the sine fit atan2(-lo sin φ, hi - lo cos φ) / φ equals ratio - (φ² / 6) ratio (1 - ratio)(1 - 2 ratio) to
within 6.4e-6 sample for P of 4 or more (``test_curvature_correction``). Both factors of the correction come from
one dual-port table.

* shape[a] = round(a (512 - a)(512 - 2 a) / 128), Q0.20, with a = ((ratio + 16) >> 5) mod 512
* curvature[p] = round(round(π² · 2^33 / 24) / (2 max(p, 96) + 1)²), Q0.21, with p = period[23:15]

The correction is (curvature · shape + 2^26) >>> 27, and fraction = ratio - correction. Index 0 of the shape table
serves both ends of the quarter, because the shape is zero at 0 and at 1. The curvature uses the period input of
the word that completes the window, or DEFAULT_PERIOD when that input is zero. Periods below 3 samples use the
entry for 3.

The edge time is ((n0 mod 2^16) << 16) + (q << 14) + fraction, modulo 2^32.

Why not a two-sample fit
------------------------

A sine fit over the two samples around the crossing is exact for a clean tone but wrong for a jittered one. The
jitter phase moves between the two samples (22.5 degrees at 10 MHz), and the fit weights the two sample times by
cos² and sin² of the crossing angle instead of linearly. A tone locked to the sample clock keeps its edges at one
fraction, so the error does not average out, and the two channels of a lane see different errors.
Interpolating to a quarter sample first leaves a step short enough that the fit is very nearly a linear
interpolation of the phase.

``tests/unit/timestamper/test_timestamper_accuracy.py`` (run with ``pytest -s``) measures both methods on the
same samples. A record has 40,000 words of a tone at 450 codes with 3 codes of DC, 0.5 code rms noise and
0.1 sample of sinusoidal jitter. The jitter in the edge times is fitted by least squares and compared with the
jitter at the true crossings.

.. list-table::
   :header-rows: 1

   * - Tone, jitter
     - Edge fraction
     - Two-sample fit
     - Quarter-sample interpolation
   * - 40 MHz locked, 10 MHz
     - 0
     - -0.007 dB, -0.010 deg
     - -0.006 dB, -0.014 deg
   * - 40 MHz locked, 10 MHz
     - 0.5
     - -0.157 dB, -0.023 deg
     - -0.014 dB, -0.013 deg
   * - 40 MHz locked, 10 MHz
     - 0.25
     - -0.084 dB, -2.401 deg
     - -0.006 dB, -0.029 deg
   * - 40 MHz locked, 10 MHz
     - 0.75
     - -0.066 dB, +2.297 deg
     - -0.002 dB, +0.005 deg

Between fractions 0 and 0.5 the two-sample fit leaves 0.150 dB, and between 0.25 and 0.75 it leaves
4.70 degrees. The specification's limits for a whole lane are 0.1 dB and 1 degree. The interpolator leaves
0.008 dB and 0.033 degree for the same pairs. It stays within 0.02 dB and 0.2 degree in every case of the test,
which also covers 5 MHz jitter on 40 MHz, fraction 0.125, locked 20.000 and 30.000 MHz tones and an unlocked
31.25 MHz tone. Ten taps are needed to stay inside 0.02 dB at 40 MHz with 10 MHz jitter, where the jitter
sideband at 50 MHz sits on the edge of the filter band.

Harmonics of the tone land in the sampled band and are not reconstructed as harmonics. With a second or third
harmonic at -60 dBc the error on a 40 MHz tone reaches 0.025 and 0.039 dB (``test_harmonic_sensitivity``). How
much of this survives the averaging over many edges depends on the tone's pattern of edge fractions.

Tones locked to the sample clock
--------------------------------

At 40 MHz a period holds exactly four samples, and every odd harmonic folds onto the tone itself (the third from
120 MHz, the fifth from 200 MHz). With a third harmonic of relative amplitude g and phase ψ the samples are
exactly those of a clean 40 MHz tone of phase

.. math::

   \theta' = \theta + \arg\left(1 - g\, e^{-j(4\theta + \psi)}\right)

so no estimator that works from the samples can separate the two. The jitter moves θ by a few hundredths of a
sample, and the channel measures the jitter scaled by dθ'/dθ ≈ 1 + 4g cos(4θ + ψ). This is a gain error with no
phase error, set by the channel's edge fraction. It averages out on an unlocked tone, whose fraction sweeps. The
two channels of a lane have their own fractions, so the lane error can reach
20 log10((1 + 4G) / (1 - 4G)) dB, where G sums the third and fifth harmonics. At -60 dBc that is 0.069 dB.

``test_locked_tone.py`` measures the timestamper and a floating-point sine fit over the same ten samples at eight
edge fractions, with 0.02 sample of 1 MHz jitter and the third harmonic at -60 dBc. Each is compared with itself
on the same tone without the harmonic.

.. list-table::
   :header-rows: 1

   * - Edge fraction
     - Formula (dB)
     - Timestamper (dB)
     - Sine fit (dB)
   * - 0
     - +0.0215
     - +0.0212
     - +0.0224
   * - 0.25
     - +0.0271
     - +0.0267
     - +0.0285
   * - 0.5
     - -0.0216
     - -0.0225
     - -0.0225
   * - 0.625
     - -0.0345
     - -0.0381
     - -0.0386

Both follow the formula within 0.004 dB at every fraction, so the interpolator adds nothing to the fold and
cannot remove it.

Harmonic limits
---------------

The same argument holds for every order. Harmonic k of a tone at f_e is sampled as a tone at

.. math::

   f_a = k f_e - m f_s, \qquad m = \mathrm{round}(k f_e / f_s), \qquad |f_a| \le 80\ \mathrm{MHz}

The filters take it for part of the tone, so the reconstruction at the crossing differs from the true signal by
g (sin(ψ - 2π m x) - sin ψ), with x the crossing in samples. Jitter that moves x by δ is then measured as

.. math::

   \delta \left(1 + g\, (k - f_a / f_e) \cos(\psi - 2 \pi m x)\right)

For the third harmonic at 40 MHz (f_a = -40 MHz) this is the 1 + 4g cos(4θ + ψ) above. A tone locked at
P = N / q samples per edge, with N and q coprime, puts its q edges at q fractions spaced 1/q apart, and the cosine
sums to zero over them unless q divides m. This splits the sweep's rates in two groups:

* At 20 and 40 MHz (q = 1) every edge sits at one fraction, and every order with m of 1 or more leaves a channel
  gain error of up to (k - f_a / f_e) g. At 40 MHz these are the orders from the third on. The third, fifth,
  seventh and ninth land on the tone, the fourth and eighth at DC, and the second and sixth at 80 MHz. At
  20 MHz they are the orders from the fourth on. The seventh and ninth land on the tone, the eighth at DC and the
  fourth at 80 MHz.
* At 25, 30, 31.25 and 33.33 MHz (q = 5, 3, 25 and 5) m is at most 2 up to the ninth order, so the term averages
  out over the pattern. The first orders for which q divides m are the 14th at 30 MHz, the 22nd at 33.33 MHz, the
  29th at 25 MHz and the 126th at 31.25 MHz. Some lower orders still land near the tone (the fifth at 31.25 MHz on
  -3.75 MHz, the seventh at 25 MHz on 15 MHz) and are reconstructed with it, but their error changes sign across
  the pattern.

An alias at 80 MHz has no single m, and outside 15 to 50 MHz the filters are not ideal, so the limits rest on
measured figures. ``test_timestamper_accuracy.py`` runs the timestamper model for every rate and order on a tone
with 0.02 sample of 1 MHz jitter, at four edge fractions across one step of the pattern and at two harmonic phases
a quarter cycle apart, which gives the error at any phase. It does this with the harmonic at -40 dBc and at
-30 dBc. The sensitivity c is the largest gain error of one channel per unit harmonic amplitude, in nepers, of
either level. Each cell below gives the alias in MHz and c, from ``pytest -s`` at commit a501647.

.. list-table:: Alias and sensitivity c per order
   :header-rows: 1

   * - Order
     - 20 MHz
     - 25 MHz
     - 30 MHz
     - 31.25 MHz
     - 33.33 MHz
     - 40 MHz
   * - 2
     - +40, 0.26
     - +50, 0.18
     - +60, 0.14
     - +62.5, 0.14
     - +66.7, 0.07
     - +80, 2.05
   * - 3
     - +60, 0.74
     - +75, 0.18
     - -70, 0.25
     - -66.3, 0.18
     - -60, 0.16
     - -40, 4.14
   * - 4
     - +80, 4.08
     - -60, 0.24
     - -40, 0.11
     - -35, 0.10
     - -26.7, 0.11
     - 0, 4.33
   * - 5
     - -60, 7.74
     - -35, 0.20
     - -10, 0.07
     - -3.75, 0.12
     - +6.7, 0.11
     - +40, 4.37
   * - 6
     - -40, 8.51
     - -10, 0.19
     - +20, 0.17
     - +27.5, 0.19
     - +40, 0.11
     - -80, 5.71
   * - 7
     - -20, 8.81
     - +15, 0.14
     - +50, 0.10
     - +58.8, 0.18
     - +73.3, 0.25
     - -40, 8.78
   * - 8
     - 0, 9.21
     - +40, 0.10
     - -80, 0.40
     - -70, 0.12
     - -53.3, 0.13
     - 0, 9.17
   * - 9
     - +20, 9.42
     - +65, 0.35
     - -50, 0.15
     - -38.8, 0.20
     - -20, 0.06
     - +40, 9.41

At -40 dBc the orders that land on the tone at 20 and 40 MHz read within 10% of k - f_a / f_e, and the -30 dBc
figures lie up to 12% higher. At the other rates c stays at 0.4 or less, which is close to the noise of the
measurement. The phase error stays below 22 degrees per unit amplitude at every rate and order.

The lane must stay within 0.1 dB and 1 degree at each offset. We share this as follows:

* 0.02 dB and 0.15 degree for the statistics of a sweep point, which is 3σ at the largest σ of the sweep
  (0.0056 dB and 0.037 degree in the run of 5d4e3c3)
* 0.03 dB and 0.65 degree for the timestamper, the loop, the FFT engine and the ADC quantization. At -60 dBc the
  same run left at most 0.015 dB at every tone except the locked 40 MHz tone, and locked tones read up to
  0.34 degree at f_e/4.
* 0.05 dB and 0.2 degree for the harmonics, in eight equal parts for the second to the ninth order

In the worst lane the two channels see their largest errors with opposite signs, so one order may give a channel
at most c g = 0.05 / 8 / (2 · 8.686) = 3.6e-4. The limit of each order is 20 log10(3.6e-4 / c), rounded down to a
whole dB and capped at -60 dBc, and the interface document lists the results. We keep the cap because the
sensitivities at 25 to 33.33 MHz are close to the noise of the measurement and larger harmonics were never run
through the lane. With every order at its limit the harmonics leave a worst lane of 0.045 dB at 20 MHz,
0.047 dB at 40 MHz and 0.027 dB or less at the other rates, and at most 0.15 degree
(``test_purity_limits_hold_the_share``, run at commit a501647). The accuracy section runs the lane model with
every harmonic at its limit.

Two cases are not covered:

* Orders above the ninth are not budgeted. At 20 and 40 MHz they keep folding with c of roughly k, so a front
  end must hold them well below the ninth-order limit or they take margin from the other shares.
* Other locked rates with a whole number of samples per edge (22.86, 26.67 and 32 MHz) also have q = 1. They need
  limits of their own, derived as above, and are not in the table.

Tone state
----------

Each word updates the peak of abs(x). A larger sample replaces it, and otherwise it decays by peak >> 8, which is
a time constant of 256 words. The peak is that of the samples, so it reads low by up to a factor of cos(π / P)
on a locked tone.

A word marks the tone lost when the unit is disabled, when the peak before that word is below the amplitude
threshold, or when no edge has been detected for min(floor(2 P), loss_limit) samples or more. That time is
counted as twice the number of words since the last edge word. At 20 MHz with the reset limit of 16 samples the
loss is flagged 100 ns after the last edge. A lost tone clears tone_ok and the count of good edges. Every edge
detected while the tone is not lost counts one good edge, and tone_ok rises at the word whose edge brings the
count to restore_edges.

An epoch (smp_epoch) disarms the trigger, drops the edges whose window has not completed, clears tone_ok, the
good-edge count and the time since the last edge, and starts the three words in which edges are not reported.
The dc and peak estimates are kept, because they describe the analog tone and not the sample stream.

Pipeline
--------

.. list-table::
   :header-rows: 1

   * - Cycle after the word is taken
     - Work
   * - 1
     - offset taken off, trigger levels and word peak
   * - 2
     - trigger, tone state, peak, window
   * - 3
     - pair sums and differences
   * - 4 to 7
     - filter terms and sums, one adder level per cycle
   * - 8
     - half point and even part, odd part
   * - 9
     - quarter points
   * - 10
     - bracket
   * - 11 to 24
     - division, one fraction bit per cycle
   * - 25 to 29
     - table read, product, fraction, edge time

edge_valid rises 29 cycles after the cycle that takes the word completing the window, and tone_ok changes
2 cycles after the word that decides it. Every edge takes one pass, so the unit accepts an edge in every cycle.
The harness runs a stretch with an edge in every word.

Implementation
--------------

The half point and the even part share one common filter, and each adds a small filter of its own. With the
rounding constants and the dc terms gathered into them, the RTL evaluates

.. math::

   F &= 2544 S_1 - 502 S_2 + 256 S_3 - 64 S_4 + 16 S_5 - 256 d + 32 \\
   G_h &= 4 (2 S_1 - 183 S_2 + 15 S_3 - 26 S_4 + 8 S_5) - 9 d \\
   G_e &= 2 (-129 S_1 - 62 S_3 + S_5) - 3 d \\
   A &= -1204 D_1 + 82 D_2 - 18 D_3 + 4 D_4 - D_5 + 32

and then y_{1/2} = (4 F + G_h) >> 8, E = (2 F + G_e) >> 7 and O = A >> 6. These are the same integers as the
sums above, so the points are bit-exact with the model. F carries the large weights of both the half point and
the even part, and their differences need few signed digits. Every constant product is a shift-and-add network
of two-input adders, and every adder is followed by a register. Without the registers yosys merges chained
additions into one multi-operand adder made of full adders in logic, which costs about half as many LUTs again.
The weight -1204 of the odd part takes one MULT18X18D and the correction the other. One DP16KD holds both
tables. ``test_filter_arrangement`` checks these sums against the model for random and extreme windows.

The points fit 18 bits for any 10-bit codes and any dc (the quarter points reach at most 104,934). The divider
works on 15-bit numerators and divisors. Because the numerator is below the divisor, twice the remainder minus
the divisor fits a 16-bit signed difference, so each step is one 16-bit subtraction and a 15-bit multiplexer.

We evaluated four other changes and left them out:

* A binary search (half point first, then one quarter point on a mirrored window) does not give the model's
  quarter in every case. The model takes the first point at or above zero, and the filters can give
  y_{1/4} ≥ 0 > y_{1/2} on an irregular window (for example the codes 457, 300, 428, -76, -4, 51, 453, 102, 14,
  322 with zero dc). Because E and O are rounded separately, the odd part of the mirrored window also differs
  from -O when the odd sum lies exactly halfway between two steps of the points.
* A non-restoring divider needs an adder whose subtract control comes from the previous step. Yosys maps that
  control to an exclusive-or in front of the carry chain, which costs what the restoring multiplexer costs.
* A reciprocal table with a multiplier and a correction step needs a second DP16KD and two more MULT18X18D,
  beyond the plan.
* Each filter register cut to the width of its term's interval (for example 14 bits for 5 S_1) takes 2,176
  LUT4 and 3,129 TRELLIS_FF against 2,202 and 3,156, at 113.9 MHz after routing (``flow/ooc.sh`` on the RTL of
  commit bf6232e with the cut widths, seed 1, bit-exact in ``test_timestamper.py``). Yosys already drops the
  sign copies of the 26-bit sums, so the cut gains 26 LUT4 and the unit keeps the full width.

Resources
---------

Both columns come from ``flow/ooc.sh`` with the top edge_timestamper at 107 MHz and the files
rtl/common/jta_pkg.sv, rtl/channel/edge_timestamper.sv and rtl/channel/timestamper_*.sv. The first column was
made with the first version of the unit, which had three separate 5-product filters and a 15-step divider. LUT4
counts the logic LUTs and the two LUTs of every CCU2C.

.. list-table::
   :header-rows: 1

   * - Resource
     - First version
     - Now
     - Plan per channel
   * - LUT4
     - 2,948
     - 2,202
     - about 2,000
   * - of which in CCU2C
     - 1,464 (732 CCU2C)
     - 1,394 (697 CCU2C)
     -
   * - TRELLIS_COMB cells placed
     - 3,286
     - 2,568
     -
   * - TRELLIS_FF
     - 2,845
     - 3,156
     -
   * - DP16KD
     - 1
     - 1
     - 1
   * - MULT18X18D
     - 1
     - 2
     - 2
   * - fmax after routing
     - 119.1 MHz
     - 132.6 MHz
     - 107 MHz

Synthesized alone with the same yosys script, the interpolator now takes 926 LUT4 (122 logic and 402 CCU2C)
and the divider with the correction 475 (197 logic and 139 CCU2C). The rest (801 LUT4) is the trigger, the
trackers, the window multiplexer and the register file. The unit is still about 200 LUT4 over the plan, which
assumed the two-sample fit. The flip-flops grew because every adder of the filters is registered.
