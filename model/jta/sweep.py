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
LOW_RANGE = 1 << 10             # the 1 kHz range, bit 26 of the record word

# WRITE TARGETS
STIMULUS_FREQUENCY = ("stimulus", 0x01)
STIMULUS_AMPLITUDE = ("stimulus", 0x02)
STIMULUS_CONTROL = ("stimulus", 0x00)
RANGE_CONTROL = ("range", 0x00)
LANE_CONTROL = ("lane", 0x00)
LANE_RESTART = 0x3              # framing enabled, restart
MODE_SINE = 1

# LOOP WORDS OF THE CHANNELS
LOOP_NARROW = 0x22
LOOP_LOCK_COUNT = 0x25
LOOP_MIDDLE_EDGES = 0x2E
LOOP_WORDS = (LOOP_NARROW, LOOP_MIDDLE_EDGES, LOOP_LOCK_COUNT)
CHANNELS = 4
LOOP_TABLE = (0x18, 0x19, 0x1A)                 # LOOP_TABLE_0 to LOOP_TABLE_2
LOOP_TABLE_RESET = 0x0F001A0C
LOOP_TABLE_MASK = 0x1F1F3FFF
LOOP_WRITE_CYCLES = 24                          # 12 writes of 2 cycles


def range_value(setting):
    """Range of an entry's 2-bit field or a decimated flag: 0 full, 1 the 10 kHz range, 2 the 1 kHz range. 3 acts
    as 2."""
    return min(int(setting) & 3, 2)


def range_log2(log2n, decimated):
    return log2n + 4 * range_value(decimated)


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


def loop_words(table_word):
    """LOOP_NARROW, LOOP_MIDDLE_EDGES and LOOP_LOCK_COUNT from a loop table word. Both exponents share one
    decoder to 24 bits, so values above 23 act as 23, and a middle exponent of 0 gives no middle gear."""
    middle = min((table_word >> 16) & 31, 23)
    lock = min((table_word >> 24) & 31, 23)
    return table_word & 0x3FFF, (1 << middle) if middle else 0, 1 << lock


def mixed_ranges(offsets, point_count):
    """Whether the points of a sweep mix the 1 kHz range with another range."""
    ranges = {range_value(entry[2]) == 2 for entry in offsets[:min(point_count, POINTS)]}
    return len(ranges) == 2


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


SETTINGS = (0x00, 0x03, 0x04, 0x05, 0x06, 0x07, 0x08) + LOOP_TABLE   # CONTROL, POINT_COUNT .. BIN_RANGE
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


def loop_write_refused(address, busy, loop_table_enabled):
    """Whether a host write to a channel region is dropped: with CONTROL bit 7 set, the loop words that the
    sequencer writes belong to the sweep."""
    region = address & ~0x3F
    channel_region = 0x0100 <= region < 0x0100 + 0x40 * CHANNELS
    return busy and loop_table_enabled and channel_region and (address & 0x3F) in LOOP_WORDS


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
                 point_count=1, mask_count=0, average=0, bin_first=1, bin_last=1, random_low=False,
                 write_loops=False, loop_table=(LOOP_TABLE_RESET,) * 3):
        self.log2n = log2n
        self.lanes = lanes & 0x3
        self.random_mode = random_mode
        # CONTROL bit 6 selects the 1 kHz range with or without bit 3
        self.random_decimated = 2 if random_low else int(bool(random_decimated))
        self.write_loops = write_loops
        self.loop_table = tuple(word & LOOP_TABLE_MASK for word in loop_table)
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
                RANGE_CONTROL + ((self.tie_shift << 4) | (int(decimated) & 3),),
                LANE_CONTROL + (LANE_RESTART,)]

    def loop_writes(self, decimated):
        """The 12 loop word writes of a range, channel by channel."""
        words = loop_words(self.loop_table[range_value(decimated)])
        return [(f"channel{channel}", offset, value) for channel in range(CHANNELS)
                for offset, value in zip(LOOP_WORDS, words)]

    # RECORDS

    def lane_record(self, lane, outcome, frequency, decimated, limits, bin_index=None):
        """Returns (magnitude, phase, margin, status, bin) of one lane at one offset."""
        if not (self.lanes >> lane) & 1:
            return 0, 0, 0, DISABLED, 0
        status = (0, DECIMATED, LOW_RANGE)[range_value(decimated)]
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
        if not self.write_loops and mixed_ranges(offsets, self.point_count):
            return self._refused()
        writes, requests = [], []
        words = np.zeros((POINTS, 2, 2), dtype=np.int64)
        fields = {name: np.zeros((self.point_count, 2), dtype=np.int64)
                  for name in ("magnitude", "phase", "margin", "status", "bin")}
        fails, invalids = [0, 0], [0, 0]
        for point in range(self.point_count):
            frequency, amplitude, decimated = offsets[point]
            if self.write_loops and (point == 0 or range_value(decimated) != range_value(offsets[point - 1][2])):
                writes += self.loop_writes(decimated)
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
                    points=self.point_count, refused=False, **fields)

    def _refused(self):
        """A sinusoidal start that mixes ranges without the loop table: done and STATUS bit 5, nothing else."""
        fields = {name: np.zeros((0, 2), dtype=np.int64) for name in ("magnitude", "phase", "margin", "status", "bin")}
        return dict(writes=[], requests=[], words=np.zeros((POINTS, 2, 2), dtype=np.int64), fails=[0, 0],
                    invalids=[0, 0], points=0, refused=True, **fields)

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
        if bins and self.write_loops:
            writes = self.loop_writes(self.random_decimated) + writes
        return dict(writes=writes, requests=requests, words=words, fails=fails, invalids=invalids,
                    points=len(bins), refused=False, **fields)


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

    def __init__(self, sequencer, offsets, mask, settle, transfer=sum(TRANSFER_CYCLES) // 2, range_scan=False):
        self.sequencer = sequencer
        self.offsets = offsets
        self.mask = mask
        self.settle = settle
        self.transfer = transfer
        # the range scan of a start without the loop table, which the sweep RTL does not have yet
        self.range_scan = range_scan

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
        if self.range_scan and not self.sequencer.write_loops:
            frequency_write += self.sequencer.point_count + 1
        for point in range(self.sequencer.point_count):
            frequency = self.offsets[point][0]
            changed = point == 0 or range_value(self.offsets[point][2]) != range_value(self.offsets[point - 1][2])
            if self.sequencer.write_loops and changed:
                frequency_write += LOOP_WRITE_CYCLES
            restart = frequency_write + FREQUENCY_TO_RESTART + self.settle
            writes.append(frequency_write)
            restarts.append(restart)
            end = restart + wait_cycles[point] + 1
            end += mask_steps(self.mask, self.sequencer.mask_count, frequency)
            end += sum(self.lane_steps(lane, lane in requests[point]) for lane in range(2))
            frequency_write = end + NEXT_TO_FREQUENCY
        return writes, restarts, frequency_write - NEXT_TO_FREQUENCY + 1
