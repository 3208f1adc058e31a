import fractions
import pathlib
import sys
import time

import numpy as np
import pytest

ROOT = pathlib.Path(__file__).resolve().parents[3]
HERE = pathlib.Path(__file__).resolve().parent
sys.path[:0] = [str(ROOT / "model"), str(HERE)]
import accuracy  # noqa: E402
from jta import timestamper  # noqa: E402
from jta.timestamper import EdgeTimestamper, two_sample_fit  # noqa: E402
from timestamper_tones import SAMPLE_RATE, jittered_tone, period_word, transfer_error, unwrap  # noqa: E402

WORDS = 40000
SETTLE = 4000              # words left for dc to settle at dc_shift 10
JITTER = 0.1               # samples
GAIN_LIMIT = 0.02          # dB, timestamper alone
PHASE_LIMIT = 0.2          # degree
CASES = [
    (40.0, 10.0, (0.0, 0.125, 0.25, 0.5, 0.75)),
    (40.0, 5.0, (0.0, 0.125, 0.25, 0.5, 0.75)),
    (20.0, 5.0, (0.0, 0.125, 0.25, 0.5, 0.75)),
    (30.0, 7.5, (0.0, 0.25, 0.5)),
    (31.25, 7.8, (0.0, 0.5)),
]


def measure(tone, jitter, offset, harmonics=()):
    first, second = jittered_tone(WORDS, tone, jitter, JITTER, offset, level=450.0, dc=3.0,
                                  noise=0.5, seed=7, harmonics=harmonics)
    result = EdgeTimestamper(dc_shift=10).process(
        first, second, period=np.full(WORDS, period_word(tone)))
    keep = result.edge_word > SETTLE
    interpolated = unwrap(result.edge_time, result.edge_sample)[keep]
    reference = two_sample_fit(result.x, result.edge_sample, SAMPLE_RATE / tone)[keep]
    return (transfer_error(interpolated, tone, jitter, JITTER, offset),
            transfer_error(reference, tone, jitter, JITTER, offset))


@pytest.fixture(scope="module")
def figures():
    table = {}
    for tone, jitter, offsets in CASES:
        for offset in offsets:
            table[tone, jitter, offset] = measure(tone, jitter, offset)
    print(f"\n{'tone':>6} {'jitter':>6} {'edge':>6}   {'interpolated':>20}   {'two-sample fit':>20}")
    for (tone, jitter, offset), (ours, reference) in table.items():
        print(f"{tone:6.2f} {jitter:6.2f} {offset:6.3f}   {ours[0]:+8.4f} dB {ours[1]:+6.3f} deg"
              f"   {reference[0]:+8.4f} dB {reference[1]:+6.3f} deg")
    return table


def test_interpolator_within_limits(figures):
    for case, ((gain, phase), _) in figures.items():
        assert abs(gain) < GAIN_LIMIT and abs(phase) < PHASE_LIMIT, (case, gain, phase)


def test_two_sample_fit_fails_locked_tone(figures):
    # the lane's limits are 0.1 dB and 1 degree between its input and output channel
    gain = figures[40.0, 10.0, 0.5][1][0] - figures[40.0, 10.0, 0.0][1][0]
    phase = figures[40.0, 10.0, 0.75][1][1] - figures[40.0, 10.0, 0.25][1][1]
    assert abs(gain) > 0.1 and abs(phase) > 1.0, (gain, phase)
    ours_gain = figures[40.0, 10.0, 0.5][0][0] - figures[40.0, 10.0, 0.0][0][0]
    ours_phase = figures[40.0, 10.0, 0.75][0][1] - figures[40.0, 10.0, 0.25][0][1]
    print(f"\nlane error, fractions 0 and 0.5: two-sample {gain:+.3f} dB, interpolated {ours_gain:+.4f} dB")
    print(f"lane error, fractions 0.25 and 0.75: two-sample {phase:+.2f} deg, "
          f"interpolated {ours_phase:+.3f} deg")


@pytest.mark.parametrize("order", [2, 3])
def test_harmonic_sensitivity(order):
    # Harmonics alias onto the band of the interpolator. At -60 dBc the error stays within 0.05 dB.
    worst = [0.0, 0.0]
    for level, angle in [(0.001, 0.7), (0.001, 2.3)]:
        for offset in (0.0, 0.25, 0.5):
            (gain, phase), _ = measure(40.0, 10.0, offset, harmonics=((order, level, angle),))
            worst = [max(worst[0], abs(gain)), max(worst[1], abs(phase))]
    print(f"\nharmonic {order} at -60 dBc, 40 MHz tone: up to {worst[0]:.4f} dB, {worst[1]:.3f} deg")
    assert worst[0] < 0.05 and worst[1] < 0.2


# HARMONIC LIMITS

# -40 and -30 dBc lie well above the code step and are still nearly linear. The larger sensitivity of
# the two is the one budgeted.
HARMONIC_LEVELS = (1e-2, 3e-2)
HARMONIC_GAIN_SHARE = 0.05     # dB of the lane's 0.1 dB, in equal parts per order
HARMONIC_PHASE_SHARE = 0.2     # degree of the lane's 1 degree
ORDERS = range(2, 10)
DB_PER_NEPER = 20 / np.log(10)


def pattern(tone):
    """Samples per edge as a fraction, N / q with q edges in the N-sample pattern."""
    return fractions.Fraction(SAMPLE_RATE / tone).limit_denominator(100)


def alias(tone, order):
    """Frequency in MHz at which the harmonic lands after sampling, within plus or minus 80 MHz."""
    return order * tone - round(order * tone / SAMPLE_RATE) * SAMPLE_RATE


def harmonic_error(tone, harmonic, offset):
    first, second = jittered_tone(24000, tone, 1.0, 0.02, offset, level=450.0, dc=3.0, noise=0.5, seed=11,
                                  harmonics=harmonic)
    result = EdgeTimestamper(dc_shift=10).process(first, second, period=np.full(first.size, period_word(tone)))
    keep = result.edge_word > SETTLE
    return np.array(transfer_error(unwrap(result.edge_time, result.edge_sample)[keep], tone, 1.0, 0.02, offset))


def worst_error(tone, order, level):
    """Largest channel error per unit harmonic amplitude over the pattern's edge fractions and every
    harmonic phase, as (gain in nepers, phase in degrees). The error is linear in the harmonic, so two
    phases a quarter cycle apart give it at any phase."""
    worst = np.zeros(2)
    for offset in np.arange(4) / (4 * pattern(tone).denominator):
        clean = harmonic_error(tone, (), offset)
        cosine, sine = (harmonic_error(tone, ((order, level, angle),), offset) - clean for angle in (0.0, np.pi / 2))
        worst = np.maximum(worst, np.hypot(cosine, sine) / level)
    return worst / (DB_PER_NEPER, 1.0)


@pytest.fixture(scope="module")
def sensitivities():
    table = {}
    for rate, _ in accuracy.EDGE_RATES:
        for order in ORDERS:
            table[rate, order] = [worst_error(rate / 1e6, order, level) for level in HARMONIC_LEVELS]
    print(f"\n{'tone':>6} {'order':>5} {'alias':>7} {'-40 dBc':>15} {'-30 dBc':>15} {'limit':>5}  lane at the limit")
    for (rate, order), measured in table.items():
        limit = accuracy.purity_for(rate)[order - 2]
        gain, phase = np.max(measured, axis=0) * 10 ** (limit / 20)
        print(f"{rate / 1e6:6.2f} {order:5d} {alias(rate / 1e6, order):+7.2f} "
              + " ".join(f"{value[0]:6.3f} {value[1]:6.2f}  " for value in measured)
              + f"{limit:5.0f}  {2 * DB_PER_NEPER * gain:.4f} dB {2 * phase:.3f} deg")
    return table


def test_fold_onto_locked_tone(sensitivities):
    # With every edge at one fraction, a harmonic that lands on the tone scales the jitter by
    # 1 + g (k - f_alias / f_e) cos(...). The other patterns spread the error over q fractions.
    for rate, _ in accuracy.EDGE_RATES:
        tone = rate / 1e6
        for order in ORDERS:
            gain = sensitivities[rate, order][0][0]
            if pattern(tone).denominator == 1 and abs(abs(alias(tone, order)) - tone) < 1e-6:
                expected = order - alias(tone, order) / tone
                assert abs(gain / expected - 1) < 0.1, (tone, order, gain, expected)
            elif pattern(tone).denominator > 1:
                assert gain < 0.5, (tone, order, gain)


def test_purity_limits_hold_the_share(sensitivities):
    # Worst lane: both channels at their largest error with opposite signs.
    for rate, label in accuracy.EDGE_RATES:
        levels = 10 ** (np.array(accuracy.purity_for(rate)) / 20)
        parts = np.array([np.max(sensitivities[rate, order], axis=0) * levels[order - 2] for order in ORDERS])
        gain = 2 * DB_PER_NEPER * parts[:, 0]
        phase = 2 * parts[:, 1]
        print(f"\n{label} MHz: harmonics at the limits give up to {gain.sum():.4f} dB and {phase.sum():.3f} deg "
              f"on a lane, {gain.max():.4f} dB from one order")
        assert np.all(gain <= HARMONIC_GAIN_SHARE / len(ORDERS)), (label, gain)
        assert phase.sum() <= HARMONIC_PHASE_SHARE, (label, phase)


def point_filters():
    """Weights of the five points on s[n0-4 .. n0+5], in units of one code."""
    filters = np.zeros((5, 10))
    filters[0, 4] = filters[4, 5] = 1.0
    for j in range(1, 6):
        low, high = 5 - j, 4 + j
        half = timestamper.HALF_COEFFICIENTS[j - 1] / 4096
        even = timestamper.EVEN_COEFFICIENTS[j - 1] / 4096
        odd = timestamper.ODD_COEFFICIENTS[j - 1] / 4096
        filters[2, [low, high]] += half
        filters[1, [low, high]] += even
        filters[3, [low, high]] += even
        filters[1, high] += odd
        filters[1, low] -= odd
        filters[3, high] -= odd
        filters[3, low] += odd
    return filters


def test_filter_response():
    frequency = np.linspace(15.0, 50.0, 351)
    omega = 2 * np.pi * frequency / SAMPLE_RATE
    taps = np.arange(-4, 6)
    filters = point_filters()
    worst = 0.0
    for point, delay in ((1, 0.25), (2, 0.5), (3, 0.75)):
        response = np.exp(1j * np.outer(omega, taps)) @ filters[point]
        worst = max(worst, np.abs(response - np.exp(1j * omega * delay)).max())
    print(f"\nlargest filter error over 15 to 50 MHz: {worst:.2e} of the tone amplitude")
    assert worst < 2e-3


def test_bracket_fits_divider():
    # adjacent points differ by at most this many 2^-6 codes for any 10-bit codes and dc
    filters = point_filters() * 64
    gains = np.array([64, timestamper.EVEN_GAIN / 64, timestamper.HALF_GAIN / 64,
                      timestamper.EVEN_GAIN / 64, 64]) / 16
    bound = max(512 * np.abs(filters[k + 1] - filters[k]).sum() + 8192 * abs(gains[k + 1] - gains[k])
                for k in range(4)) + 2
    print(f"\nlargest bracket: {bound:.0f}")
    assert bound < 2 ** 15


def test_filter_arrangement():
    # the RTL sums of the common filter F, Gh, Ge and A against the model's points
    random = np.random.default_rng(17)
    window = random.integers(-512, 512, size=(100000, 10))
    window[:2000] = random.choice([-512, 511], size=(2000, 10))
    offset = random.integers(-8192, 8192, size=window.shape[0])
    offset[:1000] = random.choice([-8192, 8191], size=1000)
    s = [None] + [window[:, 5 - j] + window[:, 4 + j] for j in range(1, 6)]
    d = [None] + [window[:, 4 + j] - window[:, 5 - j] for j in range(1, 6)]
    common = 2544 * s[1] - 502 * s[2] + 256 * s[3] - 64 * s[4] + 16 * s[5] - 256 * offset + 32
    half = 4 * (2 * s[1] - 183 * s[2] + 15 * s[3] - 26 * s[4] + 8 * s[5]) - 9 * offset
    even = 2 * (-129 * s[1] - 62 * s[3] + s[5]) - 3 * offset
    odd = -1204 * d[1] + 82 * d[2] - 18 * d[3] + 4 * d[4] - d[5] + 32
    total_half = 4 * common + half
    total_even = 2 * common + even
    points = timestamper.crossing_points(window, offset)
    assert np.array_equal(points[:, 2], total_half >> 8)
    assert np.array_equal(points[:, 1], (total_even >> 7) + (odd >> 6))
    assert np.array_equal(points[:, 3], (total_even >> 7) - (odd >> 6))
    # 26-bit sums and 18-bit points in the RTL
    assert max(np.abs(total_half).max(), np.abs(total_even).max()) < 2 ** 25
    assert np.abs(points).max() < 2 ** 17


def test_curvature_correction():
    worst = 0.0
    for period in (4.0, 5.0, 8.0):
        angle = np.pi / (2 * period)
        fraction = np.linspace(0.0, 1.0, 20001)
        low = -np.sin(angle * fraction)
        high = np.sin(angle * (1 - fraction))
        ratio = -low / (high - low)
        estimate = ratio - angle ** 2 / 6 * ratio * (1 - ratio) * (1 - 2 * ratio)
        worst = max(worst, np.abs(estimate - fraction).max() / 4)
    print(f"\ncubic correction error: {worst:.1e} sample")
    assert worst < 1e-5


def test_long_record_speed():
    words = 5_000_000
    first, second = jittered_tone(words, 31.25, 1.0, 0.05, noise=0.5, seed=3)
    model = EdgeTimestamper(dc_shift=10)
    model.process(first[:1000], second[:1000])
    start = time.perf_counter()
    result = model.process(first, second)
    elapsed = time.perf_counter() - start
    print(f"\n{2 * words} samples, {result.edge_time.size} edges in {elapsed:.1f} s")
    assert result.edge_time.size > 0.99 * 2 * words * 31.25 / SAMPLE_RATE
    assert elapsed < 30.0
