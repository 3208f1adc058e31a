import pathlib
import sys

import numpy as np
import pytest

ROOT = pathlib.Path(__file__).resolve().parents[3]
HERE = pathlib.Path(__file__).resolve().parent
sys.path[:0] = [str(ROOT / "model"), str(HERE)]
from jta.timestamper import EdgeTimestamper  # noqa: E402
from timestamper_tones import jittered_tone, period_word, transfer_error, unwrap  # noqa: E402

WORDS = 60000
SETTLE = 4000
TONE = 40.0                 # MHz, a quarter of the sample rate
JITTER = 1.0                # MHz
AMPLITUDE = 0.02            # samples, about the modulator's full swing
HARMONIC = 1e-3             # -60 dBc
ANGLE = 0.9                 # harmonic phase, radians
OFFSETS = np.arange(8) / 8  # edge fraction, samples


def sine_fit_times(first, second, edge_sample):
    """Crossings from a floating-point fit of a 40 MHz sine and a constant to s[n0-4 .. n0+5]."""
    codes = np.stack([first, second], axis=1).reshape(-1).astype(float)
    taps = np.arange(-5, 5)
    basis = np.stack([np.cos(np.pi * taps / 2), np.sin(np.pi * taps / 2), np.ones(10)], axis=1)
    solution = np.linalg.pinv(basis) @ codes[edge_sample[:, None] + taps].T
    # the fit is A sin(pi (n - n0) / 2 + theta) about sample n0 + 1, which rises through zero at -2 theta / pi
    theta = np.arctan2(solution[0], solution[1])
    return edge_sample + np.mod(-2 * theta / np.pi + 2, 4) - 2


def theory(offset):
    """Gain of a tone whose third harmonic folds onto it. The samples equal a clean tone of phase
    theta' = theta + arg(1 - g exp(-j(4 theta + psi))), so the edge moves by d theta' / d theta."""
    cycle = np.linspace(0, 2 * np.pi, 4096, endpoint=False)
    theta = -np.pi / 2 * (offset + AMPLITUDE * np.cos(cycle))
    apparent = theta + np.angle(1 - HARMONIC * np.exp(-1j * (4 * theta + ANGLE)))
    moved = -2 / np.pi * apparent
    coefficient = 2 * np.mean(moved * np.cos(cycle))
    return 20 * np.log10(abs(coefficient) / AMPLITUDE)


def measure(offset, harmonic, tone=TONE):
    harmonics = ((3, harmonic, ANGLE),) if harmonic else ()
    first, second = jittered_tone(WORDS, tone, JITTER, AMPLITUDE, offset, level=450.0, dc=3.0, noise=0.5,
                                  seed=11, harmonics=harmonics)
    result = EdgeTimestamper(dc_shift=10).process(first, second, period=np.full(WORDS, period_word(tone)))
    keep = result.edge_word > SETTLE
    ours = unwrap(result.edge_time, result.edge_sample)[keep]
    gain, phase = transfer_error(ours, tone, JITTER, AMPLITUDE, offset)
    fitted = sine_fit_times(first, second, result.edge_sample[keep] - 1) if tone == TONE else ours
    fit_gain, _ = transfer_error(fitted, tone, JITTER, AMPLITUDE, offset)
    return gain, phase, fit_gain


@pytest.fixture(scope="module")
def figures():
    table = {offset: (measure(offset, HARMONIC), measure(offset, 0.0), theory(offset)) for offset in OFFSETS}
    print(f"\n{'edge':>6} {'theory':>9} {'ours':>9} {'sine fit':>9}   without the harmonic")
    for offset, ((gain, phase, fit), (clean, _, clean_fit), expected) in table.items():
        print(f"{offset:6.3f} {expected:+9.4f} {gain - clean:+9.4f} {fit - clean_fit:+9.4f}"
              f"   {clean:+8.4f} {clean_fit:+8.4f} dB, phase {phase:+.3f} deg")
    return table


def test_third_harmonic_folds_onto_locked_tone(figures):
    # Every estimator that sees only the samples reads the folded harmonic as the tone's own phase.
    # Each is compared with itself on the same tone without the harmonic, which takes out the noise
    # and the 10-sample average of the sine fit (-0.056 dB at 1 MHz).
    for offset, ((gain, phase, fit), (clean, _, clean_fit), expected) in figures.items():
        assert abs(gain - clean - expected) < 0.005, (offset, gain - clean, expected)
        assert abs(fit - clean_fit - expected) < 0.005, (offset, fit - clean_fit, expected)
        assert abs(clean) < 0.015 and abs(phase) < 0.05, (offset, clean, phase)
    swing = [expected for _, _, expected in figures.values()]
    assert max(swing) - min(swing) > 0.06


def test_unlocked_tone_averages_the_fold():
    gain, phase, _ = measure(0.0, HARMONIC, tone=TONE * (1 + 300e-6))
    assert abs(gain) < 0.006 and abs(phase) < 0.05, (gain, phase)
