import numpy as np

SAMPLE_RATE = 160.0       # MHz


def crossing_times(tone, jitter, amplitude, offset, count):
    """Rising crossings in samples of a tone whose edge k lies at k T + offset + j(t_k)."""
    period = SAMPLE_RATE / tone
    ideal = np.arange(count) * period + offset
    times = ideal.copy()
    for _ in range(40):
        times = ideal + amplitude * np.cos(2 * np.pi * jitter / SAMPLE_RATE * times)
    return times


def jittered_tone(words, tone, jitter=0.0, jitter_amplitude=0.0, offset=0.0, level=450.0,
                  dc=0.0, noise=0.5, seed=1, start=0, harmonics=()):
    """ADC words (smp0, smp1) of a tone with sinusoidal edge jitter, in samples.

    harmonics holds (order, amplitude relative to the tone, phase in radians).
    """
    t = np.arange(2 * start, 2 * (start + words), dtype=float)
    period = SAMPLE_RATE / tone
    delay = jitter_amplitude * np.cos(2 * np.pi * jitter / SAMPLE_RATE * t)
    phase = 2 * np.pi * (t - offset - delay) / period
    signal = level * np.sin(phase) + dc
    for order, amplitude, angle in harmonics:
        signal += level * amplitude * np.sin(order * phase + angle)
    signal += np.random.default_rng(seed).normal(0.0, noise, t.size)
    codes = np.clip(np.round(signal), -512, 511).astype(np.int64)
    return codes[0::2], codes[1::2]


def period_word(tone):
    return round(SAMPLE_RATE / tone * 2 ** 20)


def unwrap(edge_time, edge_sample):
    """Absolute edge times in samples for a record without epochs (index = position)."""
    start = (edge_sample - 1).astype(np.int64)
    step = (np.asarray(edge_time, dtype=np.int64) - (start << 16)) & 0xFFFFFFFF
    step = np.where(step >= 1 << 31, step - (1 << 32), step)
    return start + step / 65536.0


def jitter_phasor(times, estimate, tone, jitter):
    """Complex jitter at the offset by least squares, with a constant and a drift term."""
    period = SAMPLE_RATE / tone
    k = np.round((times - times[0]) / period)
    ideal = times[0] + k * period
    phase = 2 * np.pi * jitter / SAMPLE_RATE * ideal
    basis = np.stack([np.cos(phase), np.sin(phase), np.ones_like(ideal), k / k.max()], axis=1)
    solution, *_ = np.linalg.lstsq(basis, estimate - ideal, rcond=None)
    return solution[0] - 1j * solution[1]


def transfer_error(estimate, tone, jitter, amplitude, offset):
    """Gain (dB) and phase (degree) of the measured jitter against the applied jitter."""
    truth = crossing_times(tone, jitter, amplitude, offset,
                           int(np.max(estimate) * tone / SAMPLE_RATE) + 4)
    nearest = np.clip(np.searchsorted(truth, estimate), 1, truth.size - 1)
    nearest = np.where(np.abs(truth[nearest - 1] - estimate) < np.abs(truth[nearest] - estimate),
                       nearest - 1, nearest)
    matched = truth[nearest]
    ratio = (jitter_phasor(matched, estimate, tone, jitter)
             / jitter_phasor(matched, matched, tone, jitter))
    return 20 * np.log10(abs(ratio)), np.degrees(np.angle(ratio))
