import math

import numpy as np

from .fixed import saturate

CORDIC_ITERATIONS = 20
ANGLE_BITS = 24                          # turns, wrapping
INPUT_BITS = 24                          # CORDIC input after normalization
LOG_INDEX_BITS = 8
LOG_FRACTION_BITS = 10
LOG_BITS = 16                            # fraction bits of every log2 value
DB_SCALE_SHIFT = 22
# 20*log10(2) dB per octave, in 1/256 dB, scaled by 2^(DB_SCALE_SHIFT - LOG_BITS)
DB_SCALE = round(20 * math.log10(2) * 256 * 2 ** (DB_SCALE_SHIFT - LOG_BITS))

ATAN_TABLE = [round(math.atan(2.0 ** -i) / (2 * math.pi) * 2 ** ANGLE_BITS)
              for i in range(CORDIC_ITERATIONS)]
LOG_TABLE = [round(math.log2(1 + i / 2 ** LOG_INDEX_BITS) * 2 ** LOG_BITS)
             for i in range(2 ** LOG_INDEX_BITS + 1)]


def redundant_sign_bits(value):
    """Leading bits of a 36-bit signed value that repeat its sign bit."""
    magnitude = value if value >= 0 else ~value
    return 35 - magnitude.bit_length()


def normalize(re, im):
    shift = min(redundant_sign_bits(re), redundant_sign_bits(im))
    drop = 36 - INPUT_BITS
    return shift, (re << shift) >> drop, (im << shift) >> drop


def cordic(x, y):
    """Vectoring CORDIC: returns (gain times magnitude, angle in turns * 2^ANGLE_BITS)."""
    angle = 0
    if x < 0:
        x, y, angle = -x, -y, 1 << (ANGLE_BITS - 1)
    for i in range(CORDIC_ITERATIONS):
        if y >= 0:
            x, y, angle = x + (y >> i), y - (x >> i), angle + ATAN_TABLE[i]
        else:
            x, y, angle = x - (y >> i), y + (x >> i), angle - ATAN_TABLE[i]
    return x, angle & ((1 << ANGLE_BITS) - 1)


def log2_fixed(value):
    """log2 of a positive integer below 2^36, with LOG_BITS fraction bits."""
    position = value.bit_length() - 1
    mantissa = value << (35 - position)
    index = (mantissa >> (35 - LOG_INDEX_BITS)) & ((1 << LOG_INDEX_BITS) - 1)
    fraction = (mantissa >> (35 - LOG_INDEX_BITS - LOG_FRACTION_BITS)) & ((1 << LOG_FRACTION_BITS) - 1)
    low, high = LOG_TABLE[index], LOG_TABLE[index + 1]
    step = ((high - low) * fraction + (1 << (LOG_FRACTION_BITS - 1))) >> LOG_FRACTION_BITS
    return (position << LOG_BITS) + low + step


def spectrum_log(re, im):
    """(log2 |S| + constant, angle) of one cross-spectrum value; None for zero."""
    if re == 0 and im == 0:
        return None
    shift, x, y = normalize(re, im)
    magnitude, angle = cordic(x, y)
    return log2_fixed(magnitude) - (shift << LOG_BITS), angle


def to_db(log_difference, shift):
    return saturate((log_difference * DB_SCALE + (1 << (shift - 1))) >> shift, 16)


def transfer_point(s_in, s_out, p_in, p_out):
    """H = S_out / S_in at one bin. Arguments are integer fields (s as (re, im) pairs).
    Returns magnitude (1/256 dB), phase (2^-16 turn), power ratio (1/256 dB), valid, power_valid."""
    magnitude = phase = power_ratio = 0
    log_in = spectrum_log(*s_in)
    log_out = spectrum_log(*s_out)
    valid = log_in is not None and log_out is not None
    if valid:
        magnitude = to_db(log_out[0] - log_in[0], DB_SCALE_SHIFT)
        difference = (log_out[1] - log_in[1]) & ((1 << ANGLE_BITS) - 1)
        phase = ((difference + (1 << (ANGLE_BITS - 17))) >> (ANGLE_BITS - 16)) & 0xFFFF
        phase = phase - 0x10000 if phase & 0x8000 else phase
    power_valid = p_in > 0 and p_out > 0
    if power_valid:
        power_ratio = to_db(log2_fixed(p_out) - log2_fixed(p_in), DB_SCALE_SHIFT + 1)
    return magnitude, phase, power_ratio, valid, power_valid


class LaneTransfer:
    """Lane transfer H = S_out / S_in from paired accumulator words."""

    def run(self, s_in, s_out, p_in, p_out):
        """Arrays of complex integer sums and integer powers; returns a dict of arrays."""
        s_in, s_out = np.asarray(s_in), np.asarray(s_out)
        p_in, p_out = np.asarray(p_in), np.asarray(p_out)
        rows = [transfer_point((int(a.real), int(a.imag)), (int(b.real), int(b.imag)), int(c), int(d))
                for a, b, c, d in zip(s_in, s_out, p_in, p_out)]
        names = ("magnitude", "phase", "power_ratio", "valid", "power_valid")
        return {name: np.array([row[i] for row in rows], dtype=np.int64) for i, name in enumerate(names)}
