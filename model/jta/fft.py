import math

import numpy as np

from jta.fixed import saturate_array, wrap_signed_array

DATA_BITS = 18
TWIDDLE_FRACTION = 16
ROTATOR_FRACTION = 13

# RANGE OF THE TRANSFORM
TIE_BITS = 11                               # TIE clipped to +-1024 LSB
REFERENCE_SHIFT = 16 - TIE_BITS             # reference keeps its top 11 bits, jammed
INPUT_SHIFT = DATA_BITS - 1 - TIE_BITS      # 11-bit words enter the 18-bit datapath shifted by 6
WINDOW_SHIFT = 1

# W16 ROTATOR CONSTANTS
ROTATOR_COS = math.floor(math.cos(math.pi / 8) * (1 << ROTATOR_FRACTION) + 0.5)       # 7568
ROTATOR_SIN = math.floor(math.sin(math.pi / 8) * (1 << ROTATOR_FRACTION) + 0.5)       # 3135
ROTATOR_DIAGONAL = math.floor(math.cos(math.pi / 4) * (1 << ROTATOR_FRACTION) + 0.5)  # 5793

# ROTATION KINDS
NONE = 0
MINUS_J = 1
W16 = 2
GENERAL = 3


def bit_reverse(values, bits):
    values = np.asarray(values, dtype=np.int64)
    result = np.zeros_like(values)
    for bit in range(bits):
        result |= ((values >> bit) & 1) << (bits - 1 - bit)
    return result


def twiddle_table(size):
    """cos and sin of 2 pi i / size for i in the first octant, Q1.16."""
    scale = 1 << TWIDDLE_FRACTION
    angles = [2 * math.pi * i / size for i in range(size >> 3)]
    cos = np.array([math.floor(scale * math.cos(a) + 0.5) for a in angles], dtype=np.int64)
    sin = np.array([math.floor(scale * math.sin(a) + 0.5) for a in angles], dtype=np.int64)
    return cos, sin


OCTANT_DIAGONAL = math.floor((1 << TWIDDLE_FRACTION) * math.sqrt(0.5) + 0.5)   # 46341


def twiddle_values(exponent, size):
    """Twiddle W_size^exponent = C - jS as integers (C, S), from the octant table."""
    cos, sin = twiddle_table(size)
    log2m = size.bit_length() - 1
    exponent = np.asarray(exponent, dtype=np.int64)
    quadrant = exponent >> (log2m - 2)
    rest = exponent & ((size >> 2) - 1)
    eighth = size >> 3
    mirrored = rest > eighth
    address = np.where(mirrored, (size >> 2) - rest, rest)
    address = np.minimum(address, eighth - 1)
    c = np.where(mirrored, sin[address], cos[address])
    s = np.where(mirrored, cos[address], sin[address])
    c = np.where(rest == eighth, OCTANT_DIAGONAL, c)
    s = np.where(rest == eighth, OCTANT_DIAGONAL, s)
    big_c = np.select([quadrant == 0, quadrant == 1, quadrant == 2], [c, -s, -c], s)
    big_s = np.select([quadrant == 0, quadrant == 1, quadrant == 2], [s, c, -s], -c)
    return big_c, big_s


def halve(values):
    """Shift right by one and jam the dropped bit into the new LSB, which rounds without bias."""
    return (values >> 1) | (values & 1)


def rank_rotation(rank, log2n):
    """Kind of the rotation that follows a rank, with the size of a general twiddle."""
    if rank == log2n - 1:
        return NONE, 0
    start = rank - rank % 4
    position = rank % 4
    if position in (0, 2):
        return MINUS_J, 0
    if position == 1:
        return W16, 0
    remaining = log2n - start
    return GENERAL, 1 << remaining


def position_bit(positions, bit):
    return (positions >> bit) & 1


def rotation_exponent(kind, rank, log2n, positions):
    """Exponent of the rotation at each stream position (W4 for MINUS_J, W16 for W16, W_M for GENERAL)."""
    low = log2n - 1 - rank
    if kind == MINUS_J:
        return position_bit(positions, low) & position_bit(positions, low - 1)
    if kind == W16:
        start = rank - 1
        group = min(4, log2n - start)
        k1a = position_bit(positions, low + 1) + 2 * position_bit(positions, low)
        if group == 4:
            return k1a * (2 * position_bit(positions, low - 1) + position_bit(positions, low - 2))
        return 2 * k1a * position_bit(positions, low - 1)
    if kind == GENERAL:
        start = rank - 3
        remaining = log2n - start
        top = (positions >> (remaining - 4)) & 15
        k1 = bit_reverse(top, 4)
        n2 = positions & ((1 << (remaining - 4)) - 1)
        return k1 * n2
    return np.zeros_like(positions)


def rotate_minus_j(re, im, exponent):
    return np.where(exponent == 1, im, re), np.where(exponent == 1, -re, im)


def jam_shift(values, shift):
    """Arithmetic shift right with the dropped bits ORed into the new LSB."""
    return (values >> shift) | ((values & ((1 << shift) - 1)) != 0).astype(np.int64)


def rotate_w16(re, im, exponent):
    quadrant = exponent >> 2
    residue = exponent & 3
    swap = residue == 3
    a = np.where(swap, im, re)
    b = np.where(swap, re, im)
    cos_a, sin_a = a * ROTATOR_COS, a * ROTATOR_SIN
    cos_b, sin_b = b * ROTATOR_COS, b * ROTATOR_SIN
    u = np.select([residue == 0, residue == 2], [a << ROTATOR_FRACTION, (re + im) * ROTATOR_DIAGONAL],
                  cos_a + sin_b)
    v = np.select([residue == 0, residue == 2], [b << ROTATOR_FRACTION, (im - re) * ROTATOR_DIAGONAL],
                  cos_b - sin_a)
    u = wrap_signed_array(jam_shift(u, ROTATOR_FRACTION), DATA_BITS)
    v = wrap_signed_array(jam_shift(v, ROTATOR_FRACTION), DATA_BITS)
    v = np.where(swap, -v, v)
    out_re = np.select([quadrant == 0, quadrant == 1], [u, v], -u)
    out_im = np.select([quadrant == 0, quadrant == 1], [v, -u], -v)
    return out_re, out_im


def rotate_general(re, im, exponent, size):
    c, s = twiddle_values(exponent, size)
    out_re = wrap_signed_array(jam_shift(re * c + im * s, TWIDDLE_FRACTION), DATA_BITS)
    out_im = wrap_signed_array(jam_shift(im * c - re * s, TWIDDLE_FRACTION), DATA_BITS)
    return out_re, out_im


class FftEngine:
    """Windowed two-stream FFT of the RTL engine, bit for bit. The Hann window is applied after the FFT."""

    def __init__(self, log2n=12):
        if log2n < 4:
            raise ValueError("FFT_LOG2N must be at least 4")
        self.log2n = log2n
        self.size = 1 << log2n

    def transform(self, z_re, z_im):
        """Fixed-point FFT of conditioned frames (shape frames x N) without window. Returns Z in natural bin
        order."""
        size, log2n = self.size, self.log2n
        re = np.asarray(z_re, dtype=np.int64).reshape(-1, size) << INPUT_SHIFT
        im = np.asarray(z_im, dtype=np.int64).reshape(-1, size) << INPUT_SHIFT
        frames = re.shape[0]
        positions = np.arange(size, dtype=np.int64)
        for rank in range(log2n):
            span = size >> (rank + 1)
            blocks_re = re.reshape(frames, -1, 2, span)
            blocks_im = im.reshape(frames, -1, 2, span)
            top_re, bottom_re = blocks_re[:, :, 0, :], blocks_re[:, :, 1, :]
            top_im, bottom_im = blocks_im[:, :, 0, :], blocks_im[:, :, 1, :]
            re = np.stack([halve(top_re + bottom_re), halve(top_re - bottom_re)], axis=2).reshape(frames, size)
            im = np.stack([halve(top_im + bottom_im), halve(top_im - bottom_im)], axis=2).reshape(frames, size)
            kind, twiddle_size = rank_rotation(rank, log2n)
            exponent = rotation_exponent(kind, rank, log2n, positions)
            if kind == MINUS_J:
                re, im = rotate_minus_j(re, im, exponent)
            elif kind == W16:
                re, im = rotate_w16(re, im, exponent)
            elif kind == GENERAL:
                re, im = rotate_general(re, im, exponent, twiddle_size)
        order = bit_reverse(positions, log2n)
        natural_re = np.empty_like(re)
        natural_im = np.empty_like(im)
        natural_re[:, order] = re
        natural_im[:, order] = im
        return natural_re, natural_im

    def separate(self, natural_re, natural_im):
        """Windowed X and J for bins 1 .. N/4 from Z[k] and Z[N-k], k = 0 .. N/4 + 1."""
        size = self.size
        bins = np.arange(0, size // 4 + 2)
        zk_re, zk_im = natural_re[:, bins], natural_im[:, bins]
        mirror = (size - bins) % size
        zm_re, zm_im = natural_re[:, mirror], natural_im[:, mirror]
        unwindowed = [zk_re + zm_re, zk_im - zm_im, zk_im + zm_im, zm_re - zk_re]
        return tuple(hann(values) for values in unwindowed)

    def process(self, in_re, in_im, in_tag, in_first=None):
        """Stream 5 samples (valid only) to stream 6 records. Incomplete trailing frames give no output.

        With the first markers given, the result also holds the sample indices at which frame_error pulses."""
        size = self.size
        frames = len(in_re) // size
        count = frames * size
        in_re = np.asarray(in_re[:count], dtype=np.int64)
        in_im = np.asarray(in_im[:count], dtype=np.int64)
        tags = np.asarray(in_tag[:count], dtype=np.int64).reshape(frames, size)[:, 0]
        natural_re, natural_im = self.transform(*condition(in_re, in_im))
        x_re, x_im, j_re, j_im = self.separate(natural_re, natural_im)
        quarter = size // 4
        index = np.tile(np.arange(1, quarter + 1) % quarter, frames)
        first = np.tile(np.arange(quarter) == 0, frames)
        last = np.tile(np.arange(quarter) == quarter - 1, frames)
        records = {
            "bin_first": first.astype(np.int64),
            "bin_last": last.astype(np.int64),
            "bin_tag": np.repeat(tags, quarter),
            "bin_index": index.astype(np.int64),
            "x_re": x_re.reshape(-1), "x_im": x_im.reshape(-1),
            "j_re": j_re.reshape(-1), "j_im": j_im.reshape(-1),
        }
        if in_first is not None:
            marker = np.asarray(in_first, dtype=bool)
            expected = np.arange(len(marker)) % size == 0
            records["frame_error"] = np.flatnonzero(marker != expected)
        return records


def condition(tie, reference):
    """Input words of the transform: TIE clipped to TIE_BITS, reference jammed to its top TIE_BITS."""
    top = (1 << (TIE_BITS - 1)) - 1
    tie = np.clip(np.asarray(tie, dtype=np.int64), -top - 1, top)
    reference = jam_shift(np.asarray(reference, dtype=np.int64), REFERENCE_SHIFT)
    return tie, reference


def hann(values):
    """Hann window as the convolution (2 U[k] - U[k-1] - U[k+1]) / 2 over k = 1 .. N/4."""
    centre = values[:, 1:-1]
    taps = 2 * centre - (values[:, :-2] + values[:, 2:])
    return saturate_array(jam_shift(taps, WINDOW_SHIFT), DATA_BITS)


def hann_window(log2n):
    size = 1 << log2n
    return 0.5 - 0.5 * np.cos(2 * np.pi * np.arange(size) / size)


def output_scale(log2n):
    """X leaves the engine as the DFT of the windowed TIE word divided by this."""
    return 2.0 ** (log2n - 3 - INPUT_SHIFT + WINDOW_SHIFT)


def reference_scale(log2n):
    """J leaves the engine as the DFT of the windowed reference word divided by this."""
    return output_scale(log2n) * 2.0 ** REFERENCE_SHIFT


# ROUNDING NOISE
LSB_PS = 1e12 / 160e6 / 4096


def rounding_noise(log2n=12, frames=32, seed=1):
    """Rounding noise of X against a double-precision FFT of the same TIE, as white TIE in ps rms per edge, and
    the mean error in LSB of X, for each stimulus mode.

    The TIE carries 2 LSB rms of white noise per edge, and in sinusoidal and random mode 205 ps (134 LSB) of
    jitter at full scale with the full-scale reference."""
    engine = FftEngine(log2n)
    size = engine.size
    rng = np.random.default_rng(seed)
    n = np.arange(size)
    window = hann_window(log2n)
    results = {}
    for mode in ("off", "sinusoidal", "random"):
        errors = []
        for _ in range(frames):
            tie = rng.normal(0, 2.0, size)
            if mode == "sinusoidal":
                phase = 2 * np.pi * rng.uniform(10, size / 4 - 10) * n / size + rng.uniform(0, 2 * np.pi)
                reference = np.floor(32767 * np.sin(phase) + 0.5)
                tie = tie + 134 * np.sin(phase + rng.uniform(0, 2 * np.pi))
            elif mode == "random":
                reference = np.clip(np.round(rng.normal(0, 8000, size)), -32768, 32767)
                tie = tie + reference * 134 / 32767
            else:
                reference = np.zeros(size)
            tie = np.floor(tie + 0.5).astype(np.int64)
            out = engine.process(tie, reference.astype(np.int64), np.zeros(size, dtype=np.int64))
            exact = np.fft.fft(tie * window)[1:size // 4 + 1]
            errors.append((out["x_re"] + 1j * out["x_im"]) * output_scale(log2n) - exact)
        errors = np.concatenate(errors)
        sigma = np.sqrt(np.mean(np.abs(errors) ** 2) / np.sum(window ** 2))
        results[mode] = (sigma * LSB_PS, abs(errors.mean()) / output_scale(log2n))
    return results


if __name__ == "__main__":
    for log2n in (8, 12):
        for mode, (noise, mean) in rounding_noise(log2n).items():
            print(f"N = {1 << log2n:5d} {mode:10s} rounding noise {noise:.3f} ps rms per edge, "
                  f"mean error {mean:.4f} LSB of X")
