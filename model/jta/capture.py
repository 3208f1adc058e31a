import numpy as np

SAMPLE_BITS = 10
LANES_PER_CHANNEL = 5
FCO_LANE = 10
LANES = 11
FCO_PATTERN = (1, 0, 1, 0)        # bits of one deserializer word, first in time first
LOCK_WORDS = 16                   # matching frame words before the alignment is taken


def twos_complement(values):
    values = np.asarray(values, dtype=np.int64)
    return values & ((1 << SAMPLE_BITS) - 1)


def serialize(channel_a, channel_b):
    """Pin bits of the ten data lanes and FCO, two bits per sample, first bit first.

    Returns an int8 array of shape (2 * samples, LANES): row 2n is the first bit of
    sample n on every lane, row 2n + 1 the second."""
    codes_a = twos_complement(channel_a)
    codes_b = twos_complement(channel_b)
    samples = len(codes_a)
    bits = np.zeros((2 * samples, LANES), dtype=np.int8)
    for lane in range(LANES_PER_CHANNEL):
        bits[0::2, lane] = (codes_a >> (2 * lane + 1)) & 1
        bits[1::2, lane] = (codes_a >> (2 * lane)) & 1
        bits[0::2, LANES_PER_CHANNEL + lane] = (codes_b >> (2 * lane + 1)) & 1
        bits[1::2, LANES_PER_CHANNEL + lane] = (codes_b >> (2 * lane)) & 1
    bits[0::2, FCO_LANE] = 1
    return bits


def deserialize(bits, phase):
    """4:1 deserializer words, dropping the first `phase` bits of the stream.

    Returns shape (words, LANES, 4), element [w, lane, 0] being the oldest bit."""
    usable = (len(bits) - phase) // 4
    return bits[phase:phase + 4 * usable].reshape(usable, 4, LANES).transpose(0, 2, 1)


def align(words):
    """Slip and first aligned word, as the aligner finds them.

    Slip 1 takes each window one bit earlier: the last bit of the previous word and
    the first three of the current one. The search needs LOCK_WORDS + 1 windows in a
    row matching the frame pattern with one slip. Returns (slip, index of the first
    word written) or None."""
    pattern = np.array(FCO_PATTERN, dtype=np.int8)
    late = (words[:, FCO_LANE, :] == pattern).all(axis=1)
    early = np.zeros(len(words), dtype=bool)
    early[1:] = (np.concatenate([words[:-1, FCO_LANE, 3:], words[1:, FCO_LANE, :3]], axis=1)
                 == pattern).all(axis=1)
    run = 0
    candidate = None
    for index in range(len(words)):
        if not (late[index] or early[index]):
            run = 0
            continue
        slip = int(not late[index])
        if run == 0 or slip != candidate:
            candidate, run = slip, 1
        elif run == LOCK_WORDS:
            return candidate, index + 1
        else:
            run += 1
    return None


def window(words, slip):
    if slip == 0:
        return words
    shifted = np.concatenate([words[:-1, :, 3:], words[1:, :, :3]], axis=2)
    return np.concatenate([np.zeros_like(words[:1]), shifted], axis=0)


def assemble(windows):
    """Samples (a0, a1, b0, b1) of every window, signed, as the FIFO word carries them."""
    result = np.zeros((len(windows), 4), dtype=np.int64)
    for lane in range(LANES_PER_CHANNEL):
        for column, (channel_lane, position) in enumerate(
                [(lane, 0), (lane, 2), (LANES_PER_CHANNEL + lane, 0), (LANES_PER_CHANNEL + lane, 2)]):
            first = windows[:, channel_lane, position].astype(np.int64)
            second = windows[:, channel_lane, position + 1].astype(np.int64)
            result[:, column] |= (first << (2 * lane + 1)) | (second << (2 * lane))
    return np.where(result >= 1 << (SAMPLE_BITS - 1), result - (1 << SAMPLE_BITS), result)


class Capture:
    """Deserializer, frame alignment and word assembly of one ADC at word level."""

    def __init__(self, phase=0):
        self.phase = phase

    def run(self, channel_a, channel_b):
        """Words {a0, a1, b0, b1} from the first aligned word on, and the sample
        index of each word's a0 in the input arrays."""
        bits = serialize(channel_a, channel_b)
        words = deserialize(bits, self.phase)
        found = align(words)
        if found is None:
            return np.zeros((0, 4), dtype=np.int64), np.zeros(0, dtype=np.int64)
        slip, start = found
        samples = assemble(window(words, slip))[start:]
        first_bit = self.phase + 4 * np.arange(start, start + len(samples)) - slip
        return samples, first_bit // 2


def match_epoch(words, channel_a, channel_b, search):
    """Sample index of the first word of an epoch, checked against every word.

    `words` are the stream words (a0, a1, b0, b1) of one epoch, and `search` the
    range of sample indices the epoch may start in. The word boundary of a new
    epoch depends on when the divider restarted, so each deserializer phase is
    tried. Returns (index, mismatching words), index None when nothing matched."""
    words = np.asarray(words, dtype=np.int64)
    best = (None, len(words))
    for phase in range(4):
        model_words, indices = Capture(phase).run(channel_a, channel_b)
        hits = np.nonzero((model_words == words[0]).all(axis=1)
                          & (indices >= search[0]) & (indices < search[1]))[0]
        for hit in hits:
            expected = model_words[hit:hit + len(words)]
            if len(expected) < len(words):
                continue
            misses = int((expected != words).any(axis=1).sum())
            if misses < best[1]:
                best = (int(indices[hit]), misses)
    return best
