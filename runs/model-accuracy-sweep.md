# Accuracy over the sequencer's offset table, after the FFT engine's 11-bit TIE range

We ran the sinusoidal sweep over the offsets a host would load into the sweep table, at six edge rates each
locked to the sample clock and 300 ppm off it, with the frame counts a production sweep would use. The same run
measured random mode against its statistical error and the noise floor over 1 s of edges. The first run
(d0f240a) judged random mode by the coherence alone, a random-mode run (ee3b07c) replaced that with the
residuals of both channels, and the last run (5d4e3c3) repeats everything with the final script.

## Runs

| Record | Command | Model | Processes, time |
|---|---|---|---|
| not kept (superseded) | `JTA_MODEL_COMMIT=d0f240a python3 model/accuracy.py` on a `git archive` of d0f240a | d0f240a (FFT engine of 04a6718) | 6, 3,866 s |
| `runs/model-accuracy-random.txt` | the same with `JTA_SECTIONS=random JTA_OUTPUT=...` on ee3b07c | ee3b07c | 6, 318 s |
| `runs/model-accuracy.txt` | `JTA_MODEL_COMMIT=5d4e3c3 python3 model/accuracy.py` on a `git archive` of 5d4e3c3 | 5d4e3c3 | 6, 2,826 s |
| `runs/model-accuracy-stages-fft11.txt` | `JTA_MODEL_COMMIT=a85b244 python3 model/accuracy_stages.py` on a `git archive` of a85b244, output renamed | a85b244 | 6, 78 s |

The table has four offsets a decade from 10 kHz and f_e/4 as its last point, 12 or 13 per tone, the four below
100 kHz in the decimated range: 154 points. A full-range point averages 16 frames and a decimated one 4 (3.3 ms
and 13 ms at 20 MHz). The printed σ of every point, derived from the coherence of its own frames, stays below
0.006 dB and 0.04 degree, so these counts leave the statistics far inside the limits. The machine carried a
load of 20 to 35 from other jobs during the run.

## Results

```
40 locked                1.0000 MHz  bin  102  gain  +0.0474 dB  phase  -0.054 deg  sigma 0.0018 dB 0.012 deg  frames 16
40 locked               10.0000 MHz  bin 1024  gain  +0.0207 dB  phase  +0.335 deg  sigma 0.0038 dB 0.025 deg  frames 16  image
40 unlocked             10.0000 MHz  bin 1024  gain  +0.0031 dB  phase  +0.072 deg  sigma 0.0051 dB 0.034 deg  frames 16
f_e 40 unlocked    : 11084 frames (1.135 s of edges); 100 kHz to f_e/4 through the FFT engine -303.4 dB(s^2/Hz), 3.02 ps rms, raw TIE in floating point -303.6 dB(s^2/Hz), 2.93 ps rms
misses: 5
```

| Figure | 4f73703 (before) | 5d4e3c3 (now) |
|---|---|---|
| Sinusoidal points outside 0.1 dB or 1 degree | 2 of 42 (on-bin offsets, 51 frames) | 0 of 154 (table offsets, 16 or 4 frames) |
| Worst point | +0.133 dB, 0.67 degree (40.000 MHz, 9.6 MHz) | +0.055 dB (40.000 MHz, 5.6 MHz) |
| Worst unlocked tone | +0.098 dB (31.25 MHz, 7.5 MHz) | +0.012 dB, 0.09 degree |
| Decimated range, worst | +0.046 dB (40.000 MHz) | +0.053 dB (40.000 MHz, 10 kHz) |
| Noise floor through the engine, 40 MHz | 40.18 ps rms | 3.02 ps rms |
| Random mode, 40.000 MHz, 256 frames | 0.30 dB rms, worst 1.43 dB | 0.088 dB rms, worst 0.45 dB |

Every sinusoidal point passes. The locked 40 MHz tone keeps its +0.046 to +0.055 dB from the folded third
harmonic (`runs/model-accuracy-locked-tone.md`) at every offset below f_e/4, the only error above 0.015 dB in the
sweep. The engine's rounding, which had added up to +0.10 dB and 0.7 degree at the high offsets, is gone. The
stage run now shows the engine within a few thousandths of a dB of the floating-point FFT of the same frames.

## Random mode

```
random 40 MHz +300 ppm           bins 1014  gain rms 0.0660 dB mean +0.0049 dB worst 0.4196 dB  phase rms 0.438 deg ...
    sigma from the coherence, channels independent: gain rms 0.0523 dB, phase rms 0.345 deg, error / sigma rms 1.30 (gain) 1.27 (phase)
    sigma from the residuals of both channels: gain rms 0.0654 dB, phase rms 0.443 deg, error / sigma rms 1.04 (gain) 1.01 (phase)
```

The first comparison, with the σ of a coherence-weighted estimate and independent channels, left the error 1.26
to 1.37 times larger than predicted, and 2.26 times in the gain of the locked 40 MHz tone. The same case with
seed 2 came out at 0.47, so the ratio follows the two channels' tone phases and part of the noise is shared.
A diagnostic run with no ADC noise and no harmonics gave the same 1.29 and 1.27, so the shared part does not come
from the ADC. The likely source is the stimulus above f_e/2 and its DAC images, which fold onto the edge grid of
both channels, but we have not isolated it. We then estimated σ from both channels' residuals frame by frame,
which keeps the shared noise. Every case follows that σ within 4%, except the gain of the locked 40 MHz tone,
which carries the fold's +0.056 dB as its mean. 1,024 frames halve the error of 256, as expected.

The 5% self-check of the statistics passed in every run, including the case with noise shared by both
channels.

## Misses

- Random mode misses the 0.1 dB and 1 degree limits at single bins in every case with the modeled retimer:
  311, 210, 137, 7 and 20 of 1,014 bins (`runs/model-accuracy-random.txt`). This is the statistics of the
  frame count, as predicted from the residuals. 3 σ within 0.1 dB needs about 1,000 frames at 40 MHz.
- random 40.000 MHz (locked): the gain error is 1.81 times its σ because of the fold's +0.056 dB.
- In the run of d0f240a the random cases were judged against the coherence σ alone, and random 31.25 MHz and
  random 40.000 MHz were listed as not following the statistics. The runs of ee3b07c and 5d4e3c3 replace
  that verdict. The sweep points of d0f240a and 5d4e3c3 agree within 0.002 dB and 0.01 degree.

## Not checked

- The floor was measured at 20, 31.25 and 40 MHz unlocked and 40 MHz locked, not at 25, 30 and 33.33 MHz.
- One seed of the scenario (one pair of tone phases per channel) was run. The locked-tone error depends on the
  phases through the formula of the timestamper section, and the worst pair gives 0.069 dB at -60 dBc.
- The offsets between the table's points and the sweep's mask check were not exercised here. The sweep unit's
  own tests cover them.
