# Locked tones read high: third harmonic folded onto a 40 MHz tone

The accuracy sweep of commit 4f73703 (`runs/model-accuracy.txt` as it stood then) read every offset of the
locked 40.000 MHz tone 0.03 to 0.08 dB high, and missed at 40.000 MHz, 9.6 MHz (+0.133 dB, 0.67 degree) and at
30.000 MHz, 5.0 MHz (+0.107 dB). The same sweep at +3 ppm showed no such offset. We split the chain into its
stages and measured the lane error after each one on the same records.

## Runs

- `JTA_MODEL_COMMIT=e58deea python3 model/accuracy_stages.py` on a `git archive` of e58deea, 6 processes, 3 min.
  Output in `runs/model-accuracy-stages.txt`. Each column is H (output over input channel) against the
  retimer model after one stage: the scenario's own delays (truth), the timestamper's edge times, the loop's
  TIE, the reference stream (TIE against z_ref), a floating-point Hann FFT of the framer's output, and the FFT
  engine with the accumulator (the sweep's figure). 48 frames are asked for, 51 are kept as in the sweep.
- `python3 -m pytest -s tests/unit/timestamper/test_locked_tone.py` (6 s): the timestamper alone on a 40 MHz
  tone with 0.02 sample of 1 MHz jitter at eight edge fractions, with and without a third harmonic at -60 dBc.

## Cause

At 40 MHz a period holds exactly four samples, so the third harmonic at 120 MHz folds onto 40 MHz. The samples
of a tone with a third harmonic g at phase ψ are then exactly those of a clean 40 MHz tone with the phase
θ' = θ + arg(1 - g exp(-j(4θ + ψ))). The jitter moves θ by a few hundredths of a sample, so each channel
measures the applied jitter times dθ'/dθ ≈ 1 + 4g cos(4θ + ψ). That is a gain error without a phase error,
fixed by the channel's edge fraction. On an unlocked tone θ sweeps through every value and the factor averages
to one. The two channels of a lane sit at their own fractions, so at -60 dBc the lane can be off by up to
0.069 dB. Seed 1 of the scenario, which every sweep case uses, puts the input channel at -0.034 dB and the
output channel at +0.008 dB, so the formula gives +0.043 dB for the lane.

The error is in the samples, not in the interpolator. A floating-point least-squares sine fit over the same
ten samples shows the same error to within 0.004 dB:

| Edge fraction | Formula | Timestamper | Sine fit |
|---|---|---|---|
| 0.000 | +0.0215 | +0.0212 | +0.0224 |
| 0.125 | +0.0344 | +0.0333 | +0.0326 |
| 0.250 | +0.0271 | +0.0267 | +0.0285 |
| 0.375 | +0.0039 | +0.0048 | +0.0056 |
| 0.500 | -0.0216 | -0.0225 | -0.0225 |
| 0.625 | -0.0345 | -0.0381 | -0.0386 |
| 0.750 | -0.0272 | -0.0306 | -0.0281 |
| 0.875 | -0.0040 | -0.0005 | -0.0021 |

(dB per channel, each estimator against itself without the harmonic.)

Lane error by stage, from `runs/model-accuracy-stages.txt` (gain dB / phase degree):

| Case | Edges | Loop | Reference | Float FFT | Engine |
|---|---|---|---|---|---|
| 40.000 locked, -60 dBc, 1.0 MHz | +0.0477/-0.000 | +0.0477/-0.000 | +0.0465/-0.064 | +0.0455/-0.064 | +0.0281/-0.142 |
| 40.000 locked, no harmonic, 1.0 MHz | +0.0003/+0.002 | +0.0003/+0.002 | +0.0005/-0.061 | +0.0006/-0.066 | -0.0023/-0.130 |
| 40.000 locked, -60 dBc, 9.6 MHz | +0.0401/+0.004 | +0.0404/-0.001 | +0.0397/-0.013 | +0.0431/-0.005 | +0.1328/+0.674 |
| 40.000 locked, no harmonic, 9.6 MHz | -0.0073/+0.004 | -0.0070/-0.001 | -0.0058/-0.007 | -0.0039/+0.009 | +0.0831/+0.703 |
| 40 +3 ppm, -60 dBc, 9.6 MHz | -0.0014/+0.056 | +0.0001/+0.056 | -0.0006/+0.051 | -0.0024/+0.047 | +0.0851/+0.673 |
| 30.000 locked, -60 dBc, 5.0 MHz | +0.0041/+0.015 | +0.0037/+0.013 | +0.0042/+0.069 | +0.0038/+0.080 | +0.1070/+0.601 |

The offset appears at the edges and passes unchanged through the loop, the reference and the window, and it
disappears with the harmonic. The loop, the reference, the window and the DAC image are not involved.

## Second cause at high offsets: the FFT engine

The two misses are not the harmonic alone. At 9.6 MHz and at 30.000 MHz, 5.0 MHz the floating-point FFT of the
framer's output is within 0.005 dB and 0.08 degree, and the engine adds +0.04 to +0.10 dB and +0.6 to
+0.7 degree, locked or not and with or without the harmonic. The engine scales its output by N/4, so a bin of the
full-scale sinusoid is only about 130 LSB on the input channel, and behind the retimer's roll-off 43 LSB on the
output channel at 9.6 MHz and 81 LSB at 30.000 MHz, 5.0 MHz (mean of |X| over 8 frames). The rounding of a
near-coherent tone repeats from frame to frame, so averaging does not remove it. The noise floor of the
same run was 40 ps rms through the engine against 3 to 6 ps in floating point.

The engine has since taken an 11-bit TIE range (commit 04a6718). The same stage run on a85b244
(`runs/model-accuracy-stages-fft11.txt`) puts the engine within 0.005 dB and 0.04 degree of the floating-point
FFT on every noisy case:

| Case | Engine before (e58deea) | Engine after (a85b244) |
|---|---|---|
| 40.000 locked, -60 dBc, 9.6 MHz | +0.1328/+0.674 | +0.0461/+0.025 |
| 40 +3 ppm, -60 dBc, 9.6 MHz | +0.0851/+0.673 | +0.0001/+0.075 |
| 30.000 locked, -60 dBc, 5.0 MHz | +0.1070/+0.601 | +0.0067/+0.095 |
| 40.000 locked, -60 dBc, 1.0 MHz | +0.0281/-0.142 | +0.0453/-0.066 |

What remains on the locked 40 MHz tone is the fold alone.

## Fix

Nothing in the timestamper can remove the fold, because the samples are those of a clean tone. The tone
purity that the interface asks of the front end has to cover it. The lane error is at most
20 log10((1 + 4G) / (1 - 4G)) dB with G the sum of the third and fifth harmonic amplitudes (the fifth folds in
the same way). Within 0.02 dB of the lane's 0.1 dB this gives G below 2.9e-4, so the two harmonics must stay
below about -71 dBc together at a 40 MHz tone, against the -60 dBc stated now. At 20 MHz only the seventh and
ninth fold onto the tone (8 g each). The sweep keeps the -60 dBc of the interface until that figure changes,
so its locked 40 MHz points keep the offset.

With no noise at all (thermal noise and aperture jitter off, the "clean" rows of the stage run) the 10-bit
quantization of a locked tone is not dithered, and it gives up to -0.139 dB at the edges for the same reason.
The scenario's 0.35 LSB rms of noise is enough to dither it. An ADC noticeably quieter than that would need the
same attention.

## Not checked

- The fold was measured for the third harmonic. The fifth, seventh and ninth follow from the same formula and
  were not run.
- The 30.000 MHz tone (three edge fractions) shows no fold above 0.005 dB here. Other locked rates are in the
  full sweep.
