from fractions import Fraction

import numpy as np

from . import stimulus
from .fixed import saturate
from .transfer import transfer_point

POINTS = 256
BREAKPOINTS = 64
BIN_FRACTION = 16               # fraction bits of the offset in bins
FOLD_LIMIT = 2 << BIN_FRACTION  # two bins

# STATUS FLAGS OF A RECORD
VALID = 1 << 0
PASS = 1 << 1
CHECKED = 1 << 2
IMAGE = 1 << 3
TIMEOUT = 1 << 4
FRAMES = 1 << 5
BIN_RANGE = 1 << 6
TRANSFER = 1 << 7
DISABLED = 1 << 8
DECIMATED = 1 << 9

# WRITE TARGETS
STIMULUS_FREQUENCY = ("stimulus", 0x01)
STIMULUS_AMPLITUDE = ("stimulus", 0x02)
STIMULUS_CONTROL = ("stimulus", 0x00)
RANGE_CONTROL = ("range", 0x00)
LANE_CONTROL = ("lane", 0x00)
LANE_RESTART = 0x3              # framing enabled, restart
MODE_SINE = 1


def range_log2(log2n, decimated):
    return log2n + (4 if decimated else 0)


def offset_in_bins(frequency, period, log2m):
    """Offset in bins of the range, with BIN_FRACTION fraction bits, truncated."""
    return (5 * frequency * period) >> (40 - log2m)


def nearest_bin(position):
    return (position + (1 << (BIN_FRACTION - 1))) >> BIN_FRACTION


def bin_of_offset(frequency, period, log2n, decimated=False):
    return nearest_bin(offset_in_bins(frequency, period, range_log2(log2n, decimated)))


def fold(value, edge_rate):
    remainder = value % edge_rate
    return min(remainder, edge_rate - remainder)


def image_flag(frequency, period, log2n, decimated=False):
    """Integer form of stimulus.image_flag: an image at 50 or 100 MHz +- f folds within two bins of f."""
    log2m = range_log2(log2n, decimated)
    position = offset_in_bins(frequency, period, log2m)
    dac_rate = (5 * period) << (log2m - 8)
    edge_rate = 1 << (log2m + BIN_FRACTION)
    target = fold(position, edge_rate)
    images = (dac_rate - position, dac_rate + position, 2 * dac_rate - position, 2 * dac_rate + position)
    return any(abs(fold(image, edge_rate) - target) <= FOLD_LIMIT for image in images)


def reference_image_flag(frequency, period, log2n, decimated=False):
    """The same question asked of the stimulus model in floating point."""
    offset = frequency * stimulus.DAC_RATE / 2 ** 32
    edge_rate = 160e6 * 2 ** 20 / period
    bin_width = edge_rate / (1 << range_log2(log2n, decimated))
    return stimulus.image_flag(offset, edge_rate, bin_width)


def interpolate(low_limit, high_limit, distance, span):
    """Limit at distance from the lower breakpoint, rounded to nearest with halves away from zero."""
    step = high_limit - low_limit
    quotient = (2 * abs(step) * distance + span) // (2 * span)
    return low_limit + (quotient if step >= 0 else -quotient)


def mask_limits(mask, count, frequency):
    """(upper, lower) of the mask at a frequency word, or None when the offset is not checked.
    mask is a sequence of (offset, upper, lower) breakpoints, scanned until the first offset above F."""
    count = min(count, BREAKPOINTS)
    stop = next((index for index in range(count) if mask[index][0] > frequency), count)
    if stop == 0:
        return None
    last = stop - 1
    if stop == count:
        if mask[last][0] != frequency:
            return None
        return mask[last][1], mask[last][2]
    low, high = mask[last], mask[stop]
    distance, span = frequency - low[0], high[0] - low[0]
    return interpolate(low[1], high[1], distance, span), interpolate(low[2], high[2], distance, span)


def verdict(magnitude, limits):
    """(margin, passed) of a valid magnitude; limits None means not checked."""
    if limits is None:
        return 0, False
    upper, lower = limits
    margin = saturate(min(upper - magnitude, magnitude - lower), 16)
    return margin, margin >= 0


def random_offset_word(bin_index, period, log2m):
    """Frequency word of bin k, the inverse of offset_in_bins rounded to nearest, or None when the period is 0 or
    the word does not fit 32 bits."""
    if not period:
        return None
    frequency = ((bin_index << (57 - log2m)) // (5 * period) + 1) >> 1
    return frequency if frequency >> 32 == 0 else None


SETTINGS = (0x00, 0x03, 0x04, 0x05, 0x06, 0x07, 0x08)     # CONTROL, POINT_COUNT .. BIN_RANGE
COMMAND = 0x01
RESULT_POINT = 0x10


def write_refused(offset, busy, table=False):
    """Whether a write to the sweep region (offset) or to a table is refused. While a sweep runs the settings
    and both tables keep the values of its start, so every record follows them."""
    return busy and (table or offset in SETTINGS)


TARGET_REGIONS = (0x0200, 0x0240, 0x0300, 0x0440)     # lane 0, lane 1, stimulus, range


def target_write_refused(address, busy):
    """Whether a host write to another unit is dropped: while a sweep runs, the stimulus, range and lane
    registers take only the sequencer's writes."""
    return busy and (address & ~0x3F) in TARGET_REGIONS


def pack_record(magnitude, phase, margin, status):
    word0 = (magnitude & 0xFFFF) | ((phase & 0xFFFF) << 16)
    word1 = (margin & 0xFFFF) | ((status & 0xFFFF) << 16)
    return word0, word1


class LaneOutcome:
    """What the lane delivers at one point: whether a result came before the time limit, its frame
    counts, the loop period of the input channel, and the accumulator fields at each bin.
    fields maps a bin (1 .. N/4) to (s_in, s_out, p_in, p_out), or is one tuple for every bin."""

    def __init__(self, result=True, frames=(0, 0), period=0, fields=((0, 0), (0, 0), 0, 0)):
        self.result = result
        self.frames = frames
        self.period = period
        self.fields = fields

    def fields_at(self, bin_index):
        if isinstance(self.fields, dict):
            return self.fields[bin_index]
        return self.fields


class SweepSequencer:
    """Point-level model of sweep_unit. The RTL matches it record for record and write for write."""

    def __init__(self, log2n=12, lanes=0x3, random_mode=False, random_decimated=False, tie_shift=0,
                 point_count=1, mask_count=0, average=0, bin_first=1, bin_last=1):
        self.log2n = log2n
        self.lanes = lanes & 0x3
        self.random_mode = random_mode
        self.random_decimated = random_decimated
        self.tie_shift = tie_shift & 0x3
        self.point_count = min(point_count, POINTS)
        self.mask_count = min(mask_count, BREAKPOINTS)
        self.average = average & 0xFFFF
        self.bin_first = bin_first
        self.bin_last = bin_last

    # WRITES

    def point_writes(self, entry):
        frequency, amplitude, decimated = entry
        return [STIMULUS_FREQUENCY + (frequency,), STIMULUS_AMPLITUDE + (amplitude,),
                STIMULUS_CONTROL + (MODE_SINE,),
                RANGE_CONTROL + ((self.tie_shift << 4) | int(decimated),),
                LANE_CONTROL + (LANE_RESTART,)]

    # RECORDS

    def lane_record(self, lane, outcome, frequency, decimated, limits, bin_index=None):
        """Returns (magnitude, phase, margin, status, bin) of one lane at one offset."""
        if not (self.lanes >> lane) & 1:
            return 0, 0, 0, DISABLED, 0
        status = DECIMATED if decimated else 0
        log2m = range_log2(self.log2n, decimated)
        if bin_index is None:
            bin_index = nearest_bin(offset_in_bins(frequency, outcome.period, log2m))
            if image_flag(frequency, outcome.period, self.log2n, decimated):
                status |= IMAGE
        if not 1 <= bin_index <= 1 << (self.log2n - 2):
            status |= BIN_RANGE
        if not outcome.result:
            status |= TIMEOUT
        elif self.average and tuple(outcome.frames) != (self.average, self.average):
            status |= FRAMES
        if status & (BIN_RANGE | TIMEOUT | FRAMES):
            return 0, 0, 0, status, bin_index
        s_in, s_out, p_in, p_out = outcome.fields_at(bin_index)
        magnitude, phase, _, valid, _ = transfer_point(s_in, s_out, p_in, p_out)
        if not valid:
            return magnitude, phase, 0, status | TRANSFER, bin_index
        status |= VALID
        margin, passed = verdict(magnitude, limits)
        if limits is not None:
            status |= CHECKED
        if passed:
            status |= PASS
        return magnitude, phase, margin, status, bin_index

    def run(self, offsets, mask, outcomes):
        """offsets: (frequency, amplitude, decimated) per point; mask: (offset, upper, lower) per
        breakpoint; outcomes: per point, a LaneOutcome for lane 0 and lane 1 (random mode: one point).
        Returns the writes, transfer requests, records and counters."""
        if self.random_mode:
            return self._run_random(mask, outcomes[0])
        writes, requests = [], []
        words = np.zeros((POINTS, 2, 2), dtype=np.int64)
        fields = {name: np.zeros((self.point_count, 2), dtype=np.int64)
                  for name in ("magnitude", "phase", "margin", "status", "bin")}
        fails, invalids = [0, 0], [0, 0]
        for point in range(self.point_count):
            frequency, amplitude, decimated = offsets[point]
            writes += self.point_writes((frequency, amplitude, decimated))
            limits = mask_limits(mask, self.mask_count, frequency) if self.mask_count else None
            for lane in range(2):
                record = self.lane_record(lane, outcomes[point][lane], frequency, decimated, limits)
                magnitude, phase, margin, status, bin_index = record
                if not status & (DISABLED | BIN_RANGE | TIMEOUT | FRAMES):
                    requests.append((lane, bin_index % (1 << (self.log2n - 2))))
                for name, value in zip(fields, record):
                    fields[name][point, lane] = value
                words[point, lane] = pack_record(magnitude, phase, margin, status)
                self._count(lane, status, fails, invalids)
        return dict(writes=writes, requests=requests, words=words, fails=fails, invalids=invalids,
                    points=self.point_count, **fields)

    def _count(self, lane, status, fails, invalids):
        if status & DISABLED:
            return
        if not status & VALID:
            invalids[lane] += 1
        elif status & CHECKED and not status & PASS:
            fails[lane] += 1

    def _run_random(self, mask, outcome_pair):
        """Random mode: every bin from bin_first to bin_last of one result per lane, both lanes at each bin."""
        bins = list(range(self.bin_first, self.bin_last + 1))[:POINTS]
        words = np.zeros((POINTS, 2, 2), dtype=np.int64)
        fields = {name: np.zeros((len(bins), 2), dtype=np.int64)
                  for name in ("magnitude", "phase", "margin", "status", "bin", "frequency")}
        fails, invalids, requests = [0, 0], [0, 0], []
        log2m = range_log2(self.log2n, self.random_decimated)
        for index, bin_index in enumerate(bins):
            for lane in range(2):
                outcome = outcome_pair[lane]
                frequency = random_offset_word(bin_index, outcome.period, log2m)
                limits = None
                if self.mask_count and frequency is not None:
                    limits = mask_limits(mask, self.mask_count, frequency)
                record = self.lane_record(lane, outcome, frequency, self.random_decimated, limits, bin_index)
                if not record[3] & (DISABLED | BIN_RANGE | TIMEOUT | FRAMES):
                    requests.append((lane, bin_index % (1 << (self.log2n - 2))))
                for name, value in zip(fields, record + (frequency or 0,)):
                    fields[name][index, lane] = value
                words[index, lane] = pack_record(*record[:4])
                self._count(lane, record[3], fails, invalids)
        writes = [LANE_CONTROL + (LANE_RESTART,)] if bins else []
        return dict(writes=writes, requests=requests, words=words, fails=fails, invalids=invalids,
                    points=len(bins), **fields)


def exact_limit(low_limit, high_limit, distance, span):
    """Interpolated limit as an exact rational, for checking the rounding."""
    return low_limit + Fraction((high_limit - low_limit) * distance, span)


# SEQUENCER TIMING
# Cycles of the state sequence with an idle bus. A host access or table strobe in the way adds its cycles.
START_TO_FREQUENCY = 6      # busy rising to the FREQUENCY write
FREQUENCY_TO_RESTART = 8    # FREQUENCY write to the lane restart write, besides SETTLE
SCAN_STEP = 3               # per breakpoint scanned
LIMIT_WORD = 2              # per limit word read
INTERPOLATION = 86          # one interpolated limit: multiply, divide and round
LANE_STEPS = 35             # lane start, bin product and rounding, image flag
RECORD_STEPS = 2
NEXT_TO_FREQUENCY = 6       # point step, offset entry fetch and the FREQUENCY write
TRANSFER_CYCLES = (146, 204)    # request to answer of lane_transfer


def lane_wait_end(restart, timeout, finished):
    """Last cycle of a sinusoidal lane wait, in which the loop periods are taken. restart is the cycle of the
    lane restart write, finished the cycle in which each enabled lane is seen with its result (None for
    none). The wait ends in the cycle after the last lane's, or when the timer runs out."""
    limit = restart + 1 + timeout
    if any(cycle is None for cycle in finished):
        return limit
    return min(limit, max(finished, default=restart) + 1)


def mask_steps(mask, count, frequency):
    """Cycles from the end of the lane wait to the limits of a sinusoidal point."""
    count = min(count, BREAKPOINTS)
    if not count:
        return 0
    stop = next((index for index in range(count) if mask[index][0] > frequency), count)
    scanned = min(stop + 1, count)
    cycles = SCAN_STEP * scanned
    if stop == 0 or (stop == count and mask[stop - 1][0] != frequency):
        return cycles + 1
    if stop == count:
        return cycles + 2 * LIMIT_WORD + 2
    return cycles + 4 * LIMIT_WORD + 2 * INTERPOLATION + 1


class PointTiming:
    """When the writes of a sinusoidal sweep happen. For each point, wait_cycles is the length of its lane
    wait from the lane restart write to its last cycle, and requests the lanes that ask lane_transfer."""

    def __init__(self, sequencer, offsets, mask, settle, transfer=sum(TRANSFER_CYCLES) // 2):
        self.sequencer = sequencer
        self.offsets = offsets
        self.mask = mask
        self.settle = settle
        self.transfer = transfer

    def lane_steps(self, lane, requested):
        if not (self.sequencer.lanes >> lane) & 1:
            return 1 + RECORD_STEPS
        steps = LANE_STEPS + RECORD_STEPS
        return steps + self.transfer + 1 if requested else steps

    def frequency_writes(self, start, wait_cycles, requests):
        """start is the cycle in which busy rises. Returns the FREQUENCY write and lane restart write of every
        point and the cycle in which busy falls."""
        writes, restarts = [], []
        frequency_write = start + START_TO_FREQUENCY
        for point in range(self.sequencer.point_count):
            frequency = self.offsets[point][0]
            restart = frequency_write + FREQUENCY_TO_RESTART + self.settle
            writes.append(frequency_write)
            restarts.append(restart)
            end = restart + wait_cycles[point] + 1
            end += mask_steps(self.mask, self.sequencer.mask_count, frequency)
            end += sum(self.lane_steps(lane, lane in requests[point]) for lane in range(2))
            frequency_write = end + NEXT_TO_FREQUENCY
        return writes, restarts, frequency_write - NEXT_TO_FREQUENCY + 1
