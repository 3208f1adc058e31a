import dataclasses
import math

import numpy as np

try:
    from numba import njit
except ImportError:
    def njit(*args, **kwargs):
        if args and callable(args[0]):
            return args[0]
        return lambda function: function


# FIXED-POINT FORMATS
X_FRACTION = 4            # DC-removed sample x, LSB 2^-4 ADC code, 15 bits signed
Y_FRACTION = 6            # interpolated points, LSB 2^-6 ADC code
DC_FRACTION = 16          # DC accumulator, LSB 2^-16 ADC code
PEAK_FRACTION = 12        # peak accumulator, LSB 2^-12 ADC code
PEAK_SHIFT = 8            # peak decay per word
COEFFICIENT_SHIFT = 12
QUOTIENT_BITS = 14        # crossing fraction inside a quarter sample, LSB 2^-16 sample
SETTLE_WORDS = 3          # words after an epoch that only arm the hysteresis

# Pair weights for j = 1..5 in units of 2^-12. The half point and the even part of the quarter
# points weight s[n0+1-j] + s[n0+j], the odd part weights s[n0+j] - s[n0+1-j].
HALF_COEFFICIENTS = (2546, -685, 271, -90, 24)
EVEN_COEFFICIENTS = (2415, -502, 194, -64, 17)
ODD_COEFFICIENTS = (-1204, 82, -18, 4, -1)

# Correction table: 512 entries of r(1-r)(1-2r) in Q0.20, then 512 entries of
# (pi / 2P)^2 / 6 in Q0.21 indexed by period[23:15]; periods under 3 samples clamp.
TABLE_SCALE = round(math.pi ** 2 * 2 ** 33 / 24)
CLAMP_INDEX = 96


def shape_entry(address):
    return (address * (512 - address) * (512 - 2 * address) + 64) >> 7


def curvature_entry(address):
    divisor = (2 * max(address, CLAMP_INDEX) + 1) ** 2
    return (TABLE_SCALE + divisor // 2) // divisor


SHAPE_TABLE = np.array([shape_entry(a) for a in range(512)], dtype=np.int64)
CURVATURE_TABLE = np.array([curvature_entry(a) for a in range(512)], dtype=np.int64)


@dataclasses.dataclass
class Registers:
    enable: int = 1
    dc_shift: int = 14
    hysteresis: int = 32
    amplitude_threshold: int = 64
    default_period: int = 5 << 20
    loss_limit: int = 16
    restore_edges: int = 16

    def control(self):
        return (self.enable & 1) | (self.dc_shift & 15) << 4

    def loss(self):
        return (self.loss_limit & 63) | (self.restore_edges & 255) << 8


# FRONT END
# One pass over the words: DC tracking, hysteresis, peak, tone state and the
# two-word delay that completes each edge window.

@njit(cache=True)
def _front_end(smp0, smp1, index, epoch, period, enable, dc_shift, hysteresis,
               threshold, default_period, loss_limit, restore_edges):
    words = smp0.shape[0]
    x = np.zeros(2 * words, dtype=np.int64)
    tone_ok = np.zeros(words, dtype=np.int64)
    edge_sample = np.zeros(words, dtype=np.int64)
    edge_origin = np.zeros(words, dtype=np.int64)
    edge_period = np.zeros(words, dtype=np.int64)
    edge_base = np.zeros(words, dtype=np.int64)
    edge_offset = np.zeros(words, dtype=np.int64)
    edges = 0

    dc = 0
    peak = 0
    armed = 0
    since_epoch = 0
    gap = 0
    good = 0
    ok = 0
    count = 0
    pending_valid = np.zeros(2, dtype=np.int64)
    pending_sample = np.zeros(2, dtype=np.int64)
    pending_base = np.zeros(2, dtype=np.int64)
    pending_offset = np.zeros(2, dtype=np.int64)
    low_level = -(hysteresis << X_FRACTION)
    amplitude_low = 1
    timeout = 0

    for word in range(words):
        if epoch[word]:
            armed = 0
            since_epoch = 0
            gap = 0
            good = 0
            ok = 0
            pending_valid[0] = 0
            pending_valid[1] = 0

        effective_period = period[word] if period[word] != 0 else default_period
        offset = dc >> (DC_FRACTION - X_FRACTION)
        x0 = (smp0[word] << X_FRACTION) - offset
        x1 = (smp1[word] << X_FRACTION) - offset
        x[2 * word] = x0
        x[2 * word + 1] = x1

        # hysteresis, at most one rising edge per word
        crossing = 0
        position = 0
        if x0 < low_level:
            armed = 1
        elif x0 >= 0 and armed == 1:
            crossing = 1
            armed = 0
        if x1 < low_level:
            armed = 1
        elif x1 >= 0 and armed == 1:
            crossing = 1
            position = 1
            armed = 0
        edge = 1 if crossing == 1 and enable == 1 and since_epoch >= SETTLE_WORDS else 0
        if since_epoch < SETTLE_WORDS:
            since_epoch += 1

        # window completes two words after detection
        if pending_valid[1] == 1:
            edge_sample[edges] = pending_sample[1]
            edge_base[edges] = pending_base[1]
            edge_offset[edges] = pending_offset[1]
            edge_period[edges] = effective_period
            edge_origin[edges] = word
            edges += 1
            count = (count + 1) & 0xFFFFFFFF
        pending_valid[1] = pending_valid[0]
        pending_sample[1] = pending_sample[0]
        pending_base[1] = pending_base[0]
        pending_offset[1] = pending_offset[0]
        pending_valid[0] = edge
        pending_sample[0] = 2 * word + position
        pending_base[0] = (index[word] + position - 1) & 0xFFFF
        pending_offset[0] = offset

        # tone state, amplitude compared before this word's peak update
        amplitude_low = 1 if (peak >> PEAK_FRACTION) < threshold else 0
        gap = 0 if edge == 1 else min(gap + 1, 63)
        limit = min(effective_period >> 19, loss_limit)
        timeout = 1 if 2 * gap >= limit else 0
        if timeout == 1 or amplitude_low == 1 or enable == 0:
            good = 0
            ok = 0
        elif edge == 1:
            good = min(good + 1, 255)
            if good >= restore_edges:
                ok = 1
        tone_ok[word] = ok

        # slow trackers
        dc += (((smp0[word] + smp1[word]) << (DC_FRACTION - 1)) - dc) >> dc_shift
        magnitude = max(abs(x0), abs(x1)) << (PEAK_FRACTION - X_FRACTION)
        if magnitude > peak:
            peak = magnitude
        else:
            peak -= peak >> PEAK_SHIFT

    status = ok | amplitude_low << 1 | timeout << 2
    state = np.array([dc, peak, count, status], dtype=np.int64)
    return (x, tone_ok, edge_sample[:edges], edge_base[:edges], edge_period[:edges],
            edge_offset[:edges], edge_origin[:edges], state)


# INTERPOLATOR AND FRACTION
# Feed-forward over all edges at once. The filters work on the raw codes, and the dc of the
# word that detected the edge is taken off the five points afterwards.

HALF_GAIN = 2 * sum(HALF_COEFFICIENTS)
EVEN_GAIN = 2 * sum(EVEN_COEFFICIENTS)
ROUND_SHIFT = COEFFICIENT_SHIFT - Y_FRACTION + X_FRACTION


def _weighted_sum(coefficients, pairs):
    return sum(coefficient * pair for coefficient, pair in zip(coefficients, pairs))


def crossing_points(window, offset):
    """Points at n0, n0+1/4, n0+1/2, n0+3/4, n0+1 from raw codes s[n0-4 .. n0+5] and dc."""
    window = np.asarray(window, dtype=np.int64)
    offset = np.asarray(offset, dtype=np.int64)
    sums = [window[:, 5 - j] + window[:, 4 + j] for j in range(1, 6)]
    differences = [window[:, 4 + j] - window[:, 5 - j] for j in range(1, 6)]
    rounding = 1 << (ROUND_SHIFT - 1)
    unit = 1 << X_FRACTION
    half = (unit * _weighted_sum(HALF_COEFFICIENTS, sums) - offset * HALF_GAIN + rounding) >> ROUND_SHIFT
    even = (unit * _weighted_sum(EVEN_COEFFICIENTS, sums) - offset * EVEN_GAIN + rounding) >> ROUND_SHIFT
    odd = (unit * _weighted_sum(ODD_COEFFICIENTS, differences) + rounding) >> ROUND_SHIFT
    scale = 1 << (Y_FRACTION - X_FRACTION)
    first = (unit * window[:, 4] - offset) * scale
    last = (unit * window[:, 5] - offset) * scale
    return np.stack([first, even + odd, half, even - odd, last], axis=1)


def quarter_fraction(points, period):
    """Quarter index and Q1.14 fraction inside it, with the sine curvature taken out."""
    above = points[:, 1:] >= 0
    quarter = np.argmax(above, axis=1)
    rows = np.arange(points.shape[0])
    low = points[rows, quarter]
    high = points[rows, quarter + 1]
    # n0 may belong to the previous word, whose dc differed, so the low point can be positive
    numerator = np.maximum(-low, 0)
    denominator = np.where(low >= 0, 1, high - low)
    ratio = (numerator << QUOTIENT_BITS) // denominator
    shape = SHAPE_TABLE[((ratio + 16) >> 5) & 511]
    curvature = CURVATURE_TABLE[(np.asarray(period, dtype=np.int64) >> 15) & 511]
    correction = (curvature * shape + (1 << 26)) >> 27
    return quarter, ratio - correction


def edge_times(base, quarter, fraction):
    time = (np.asarray(base, dtype=np.int64) << 16) + (quarter << 14) + fraction
    return time & 0xFFFFFFFF


@dataclasses.dataclass
class Result:
    edge_time: np.ndarray        # Q16.16, modulo 2^16 samples
    edge_word: np.ndarray        # word whose arrival completed the window
    edge_sample: np.ndarray      # record position of the first sample at or above zero
    tone_ok: np.ndarray          # per word, after that word
    x: np.ndarray                # DC-removed samples, LSB 2^-4
    dc: int                      # LSB 2^-4
    amplitude: int               # peak, LSB 2^-4
    edge_count: int
    status: int


class EdgeTimestamper:
    def __init__(self, **settings):
        self.registers = Registers(**settings)

    def process(self, smp0, smp1, smp_index=None, smp_epoch=None, period=None):
        smp0 = np.asarray(smp0, dtype=np.int64)
        smp1 = np.asarray(smp1, dtype=np.int64)
        words = smp0.shape[0]
        if smp_index is None:
            smp_index = 2 * np.arange(words, dtype=np.int64)
        if smp_epoch is None:
            smp_epoch = np.zeros(words, dtype=np.int64)
        if period is None:
            period = np.zeros(words, dtype=np.int64)
        r = self.registers
        x, tone_ok, sample, base, edge_period, offset, origin, state = _front_end(
            smp0, smp1, np.asarray(smp_index, dtype=np.int64) & 0xFFFFFFFF,
            np.asarray(smp_epoch, dtype=np.int64), np.asarray(period, dtype=np.int64) & 0xFFFFFF,
            r.enable & 1, r.dc_shift & 15, r.hysteresis & 1023,
            r.amplitude_threshold & 1023, r.default_period & 0xFFFFFF, r.loss_limit & 63,
            r.restore_edges & 255)
        codes = np.stack([smp0, smp1], axis=1).reshape(-1)
        window = codes[sample[:, None] + np.arange(-5, 5)]
        quarter, fraction = quarter_fraction(crossing_points(window, offset), edge_period)
        return Result(edge_times(base, quarter, fraction), origin, sample, tone_ok, x,
                      int(state[0] >> (DC_FRACTION - X_FRACTION)),
                      int(state[1] >> (PEAK_FRACTION - X_FRACTION)),
                      int(state[2]), int(state[3]))


# REFERENCE TWO-SAMPLE FIT
# Kept only to show its jitter error beside the interpolator; floating point.

def two_sample_fit(x, sample, period_samples):
    theta = 2 * np.pi / period_samples
    before = x[sample - 1].astype(float)
    after = x[sample].astype(float)
    offset = np.arctan2(-before * np.sin(theta), after - before * np.cos(theta)) / theta
    return (sample - 1) + offset
