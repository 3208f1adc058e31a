# Accuracy sweep with every tone harmonic at its purity limit

The interface used to ask the front end for the second and third harmonics at -60 dBc at every edge rate and for
the third and fifth together at -71 dBc at 40 MHz, while the accuracy sweep ran at -60 dBc and the seventh and
ninth harmonics of a locked 20 MHz tone had no limit. We measured the lane error of every order from the second
to the ninth at each locked rate of the sweep, derived one limit per order and rate from a share of the 0.1 dB
bar, and ran the whole accuracy script with every harmonic exactly at those limits.

## Cause

A harmonic of order k lands after sampling at f_a = k f_e - m f_s. When every edge of a locked tone sits at one
fraction of a sample (20 and 40 MHz), the channel scales the jitter by 1 + g (k - f_a / f_e) cos(...), and the
error does not average out. At 40 MHz this holds from the third order on (the fourth and eighth land at DC), at
20 MHz from the fourth on. The old table covered only the third and fifth at 40 MHz. At the other rates the
pattern spreads the edges over 3 to 25 fractions and the term averages out up to the ninth order.

```
  tone order   alias         -40 dBc         -30 dBc limit  lane at the limit
 20.00     2  +40.00  0.264   6.09    0.250   2.92    -60  0.0046 dB 0.012 deg
 20.00     3  +60.00  0.705   6.88    0.737   5.19    -67  0.0057 dB 0.006 deg
 20.00     4  +80.00  4.025  16.70    4.082  15.45    -82  0.0056 dB 0.003 deg
 20.00     5  -60.00  7.557  15.31    7.742   5.36    -87  0.0060 dB 0.001 deg
 20.00     6  -40.00  8.096  16.85    8.514   4.62    -88  0.0059 dB 0.001 deg
 20.00     7  -20.00  8.197  14.92    8.814   4.92    -88  0.0061 dB 0.001 deg
 20.00     8   +0.00  8.400  18.91    9.208  10.46    -89  0.0057 dB 0.001 deg
 20.00     9  +20.00  8.443   7.53    9.419   7.74    -89  0.0058 dB 0.001 deg
 40.00     2  +80.00  1.957   7.77    2.051   7.44    -76  0.0056 dB 0.002 deg
 40.00     3  -40.00  4.036   4.56    4.136   1.18    -82  0.0057 dB 0.001 deg
 40.00     4   +0.00  4.146   8.66    4.333   5.37    -82  0.0060 dB 0.001 deg
 40.00     5  +40.00  4.114   4.37    4.371   1.60    -82  0.0060 dB 0.001 deg
 40.00     6  -80.00  5.712  18.95    5.444  21.28    -85  0.0056 dB 0.002 deg
 40.00     7  -40.00  8.201   5.61    8.779   1.85    -88  0.0061 dB 0.000 deg
 40.00     8   +0.00  8.374  15.01    9.173   7.94    -89  0.0057 dB 0.001 deg
 40.00     9  +40.00  8.365   5.57    9.406   1.95    -89  0.0058 dB 0.000 deg
```

## Fix

- `model/jta/scenario.py` takes one level per order from the second (`harmonics_dbc`) and optional phases
  (`harmonic_phase`). Phases of orders above the third come from their own generator, so the defaults give the
  same samples as before. `gen_cases.samples_for` on `locked_40m` and `unlocked_31m25` returns bit-identical
  arrays at f6d99e6 and a501647 (`np.array_equal` on the 4 x 17,600 and 4 x 20,799 sample arrays, each from a `git archive` of its commit).
- `tests/unit/timestamper/test_timestamper_accuracy.py` measures the sensitivity c of every order and rate and
  checks that each order at its limit stays within 0.05/8 dB of the lane and that all orders together stay
  within 0.2 degree. With the 40 MHz seventh harmonic set to -70 dBc the check fails (0.083 dB for the lane).
- `model/accuracy.py` runs every case at the limits of its nominal rate and prints the limits and the phases of
  seed 1. A new section runs the locked 20 and 40 MHz tones with the phases of every order at their worst.

## Runs

| Record | Command | Model | Processes, time |
|---|---|---|---|
| `runs/model-accuracy.txt` | `JTA_JOBS=4 JTA_MODEL_COMMIT=1443426 make model-accuracy` on a `git archive` of 1443426 | 1443426 | 4, 4,188 s |
| `runs/model-accuracy-worst.txt` | `JTA_JOBS=4 JTA_SECTIONS=worst JTA_OUTPUT=runs/model-accuracy-worst.txt JTA_MODEL_COMMIT=a501647 python3 model/accuracy.py` on a `git archive` of a501647 | a501647 | 4, 51 s |
| sensitivity table above | `python3 -m pytest -q -s tests/unit/timestamper` in the work tree, with the test file as committed in a501647 | a501647 | 1, 61 s for the whole folder |

The machine carried a load of about 20 from other jobs during the main run.

## Results

```
model accuracy of commit 1443426, N = 4096, limits 0.1 dB and 1.0 degree
       20 MHz   -60  -67  -82  -87  -88  -88  -89  -89
       40 MHz   -76  -82  -82  -82  -85  -88  -89  -89
    input  tone 0.5118, harmonics 0.3118 0.4233 0.3319 0.6119 0.5076 0.1563 0.8040 0.0189
    output tone 0.9505, harmonics 0.8277 0.4092 0.0767 0.4374 0.9531 0.8144 0.2849 0.5867
30 locked                7.5000 MHz  bin 1024  gain  -0.0226 dB  phase  +0.178 deg  sigma 0.0052 dB 0.035 deg  frames 16
40 locked                0.5623 MHz  bin   58  gain  +0.0160 dB  phase  +0.019 deg  sigma 0.0016 dB 0.010 deg  frames 16
40 locked                5.6234 MHz  bin  576  gain  +0.0323 dB  phase  -0.001 deg  sigma 0.0027 dB 0.018 deg  frames 16
f_e 31.25 unlocked : 8576 frames (1.124 s of edges); 100 kHz to f_e/4 through the FFT engine -300.1 dB(s^2/Hz), 9.66 ps rms, raw TIE in floating point -300.3 dB(s^2/Hz), 9.64 ps rms
misses: 5
run time 4188 s on 4 processes, 2026-12-22 02:47 UTC
20 locked, worst phases   1.0000 MHz  bin  205  gain  -0.0508 dB  phase  -0.007 deg  sigma 0.0030 dB 0.020 deg  frames 16  image
20 locked, worst phases   5.0000 MHz  bin 1024  gain  -0.0558 dB  phase  +0.197 deg  sigma 0.0053 dB 0.035 deg  frames 16  image
40 locked, worst phases   3.1623 MHz  bin  324  gain  -0.0430 dB  phase  +0.012 deg  sigma 0.0024 dB 0.016 deg  frames 16
```

| Figure | 5d4e3c3, second and third at -60 dBc | 1443426, orders 2 to 9 at the limits |
|---|---|---|
| Sweep points outside 0.1 dB or 1 degree | 0 of 154 | 0 of 154 |
| Locked 40 MHz tone, gain | +0.021 to +0.055 dB | +0.003 to +0.032 dB |
| Worst gain of any other tone | -0.0145 dB (20 MHz locked) | -0.0226 dB (30 MHz locked, 7.5 MHz) |
| Worst phase | +0.335 degree (40 MHz locked, 10 MHz) | +0.213 degree (40 MHz locked, 10 MHz) |
| Largest σ of a sweep point | 0.0056 dB, 0.037 degree | 0.0053 dB, 0.035 degree |
| Random 40 MHz locked, gain error over σ (residuals) | 1.81, listed as not following the statistics | 1.22 |
| Random 31.25 MHz, gain rms and σ (residuals) | 0.092 dB, 0.095 dB | 0.128 dB, 0.109 dB |
| Misses listed at the end | 5 (random mode) | 5 (random mode) |
| Run time | 2,826 s on 6 processes | 4,188 s on 4 processes |

The worst-phase section puts the locked 20 MHz lane at -0.031 to -0.056 dB and the 40 MHz lane at -0.031 to
-0.043 dB, against -0.015 dB and +0.032 dB at worst with the seed-1 phases. At 1 MHz the same records without
harmonics read -0.017 and -0.004 dB (one-off diagnostic, not kept), so the harmonics add 0.034 and 0.039 dB,
inside the 0.045 and 0.047 dB that the timestamper test gives for the worst lane. A check of the phase rule on
the same offset (not kept) gave -0.006 dB at 40 MHz with both channels at the same peak, so the folds cancel as
they should. At 20 MHz the same case gave -0.030 dB, so the rule misses the peak of some orders there. The fourth
(80 MHz) and the fifth (-60 MHz, outside the filter band) are the likely ones, and the 20 MHz worst case may be
somewhat worse than the section shows.

## Misses

- Random mode misses 0.1 dB and 1 degree at single bins in every case with the modeled retimer, as before: 319,
  152, 135, 5 and 17 of 1,014 bins. This is the statistics of the frame count.
- No sinusoidal point missed, so no limit had to be tightened.

## Not checked

- The sweep and image cases use one draw of phases (seed 1). For that draw the fold formula puts the locked
  20 MHz lane at 0.000 dB and the 40 MHz lane at 0.005 dB. Only the worst-phase section covers the worst case,
  and only at 20 and 40 MHz and at the full-range offsets.
- Orders above the ninth, and locked rates outside the table (22.86, 26.67 and 32 MHz have q = 1), were not
  derived or run.
- The sensitivity test samples four edge fractions per pattern step. A one-off run with sixteen fractions (not
  kept) found up to 5% more for the orders that fold at 20 and 40 MHz and 1.03 instead of 0.74 for the third at
  20 MHz. Budgeted that way, the 20 MHz lane would take about 0.049 dB of its 0.05 dB share, and the third-order limit
  would be 3 dB tighter than the stated -67 dBc. We left the limits as run.
- The sensitivities at 25 to 33.33 MHz are close to the noise of the measurement (0.4 per unit amplitude or
  less), and the -60 dBc cap on those limits is a choice, not a derived figure.
- The TIE floor at 31.25 MHz unlocked rose from 4.93 to 9.66 ps rms with an unchanged median density, and random
  mode at 31.25 MHz grew from 0.092 to 0.128 dB rms with one bin at 1.57 dB. The fourth to ninth harmonics are
  the only change at that rate. We did not isolate the order.
