import math
import sys

import numpy as np

DECIMATION = 16
ORDER = 4
TAPS = ORDER * (DECIMATION - 1) + 1
DISCARD_GROUPS = 4
GAIN_LOG2 = 16                       # DC gain D^K = 2^16
ALIGN_GAP_DEFAULT = 64

BYPASS_LATENCY = 2
DECIMATED_LATENCY = 12
LOW_RANGE_LATENCY = 21

# RANGES
FULL_RANGE = 0
MIDDLE_RANGE = 1                     # 10 kHz range, D = 16
LOW_RANGE = 2                        # 1 kHz range, D = 256
CASCADE_TAPS = TAPS + DECIMATION * (TAPS - 1)
FIRST_OUTPUT_WINDOW = DECIMATION * DISCARD_GROUPS - (TAPS - DECIMATION)   # first-stage group 19

SEEK, ARMED, ALIGNED = 0, 1, 2

REG_CONTROL = 0x00
REG_ALIGN_GAP = 0x01
REG_STATUS = 0x02
REG_OVERFLOW = 0x03
REG_SEEKS = 0x04
REG_FORM = 0x05

FORM_WORD = DECIMATION | (ORDER << 8) | ((DISCARD_GROUPS * DECIMATION) << 16)
FORM_WORD_TWO_STAGES = FORM_WORD | 2 << 24


def range_value(setting):
    """Range in force for a range field or a decimated flag: 3 acts as 2."""
    return min(int(setting) & 3, LOW_RANGE)


def decimation_of(setting):
    return (1, DECIMATION, DECIMATION * DECIMATION)[range_value(setting)]


# FILTER

def cic_taps():
    box = np.ones(DECIMATION, dtype=np.int64)
    taps = np.array([1], dtype=np.int64)
    for _ in range(ORDER):
        taps = np.convolve(taps, box)
    return taps


TAP_VALUES = cic_taps()


def output_word(full, shift):
    """Round a full-precision filter output to the 16-bit word, with saturation flags."""
    drop = GAIN_LOG2 - shift
    value = (np.asarray(full, dtype=np.int64) + (1 << (drop - 1))) >> drop
    saturated = (value > 32767) | (value < -32768)
    return np.clip(value, -32768, 32767), saturated


def decimate(samples, first=0):
    """Full-precision outputs of the groups whose first input is first + 16 m, once the filter is full."""
    samples = np.asarray(samples, dtype=np.int64)
    full = np.convolve(samples, TAP_VALUES)[: len(samples)]
    ends = np.arange(first + DECIMATION - 1, len(samples), DECIMATION)
    ends = ends[ends >= first + DISCARD_GROUPS * DECIMATION + DECIMATION - 1]
    return full[ends], ends


def first_stage_words(samples, shift, first=0):
    """First-stage words of every group from first on, with their saturation flags. Groups whose window
    reaches before the samples see zeros there."""
    samples = np.asarray(samples, dtype=np.int64)
    full = np.convolve(samples, TAP_VALUES)[: len(samples)]
    ends = np.arange(first + DECIMATION - 1, len(samples), DECIMATION)
    tie, saturated = output_word(full[ends], shift)
    return tie, saturated, ends


def cascade(samples, shift, first=0):
    """Words of the 1 kHz range from a stream of TIE words, rounded in both stages as the RTL does.
    Returns the second-stage words from the first output on and the index of each one's last record."""
    words, _, ends = first_stage_words(samples, shift, first)
    full = np.convolve(words, TAP_VALUES)[: len(words)]
    last = np.arange(DECIMATION - 1, len(words), DECIMATION)
    last = last[last >= DISCARD_GROUPS * DECIMATION + DECIMATION - 1]
    return (full[last] + (1 << 15)) >> 16, ends[last]


def cascade_taps():
    """Taps of both stages at the input rate, without the roundings, 1,021 with a sum of 2^32."""
    upsampled = np.zeros(DECIMATION * (TAPS - 1) + 1, dtype=np.int64)
    upsampled[::DECIMATION] = TAP_VALUES
    return np.convolve(TAP_VALUES, upsampled)


def cascade_response(frequency, edge_rate):
    return response(frequency, edge_rate) * response(frequency, edge_rate / DECIMATION)


def response(frequency, edge_rate):
    """Magnitude of the filter, DC gain 1, at frequency for an input rate edge_rate."""
    x = np.asarray(frequency, dtype=float) / edge_rate
    with np.errstate(invalid="ignore", divide="ignore"):
        value = np.sin(np.pi * x * DECIMATION) / (DECIMATION * np.sin(np.pi * x))
    return np.abs(np.where(np.abs(np.sin(np.pi * x)) < 1e-15, 1.0, value)) ** ORDER


def after_start(time, start):
    return ((time - start) & 0xFFFF) < 0x8000


# PAIR OF CHANNELS

class DecimatorPair:
    """One lane: two channels, each decimating its TIE and reference words by the same filter, once in the
    10 kHz range and twice in the 1 kHz range."""

    def __init__(self, decimated=0, tie_shift=0, align_gap=ALIGN_GAP_DEFAULT):
        self.setting = (range_value(decimated), tie_shift)
        self.align_gap = align_gap
        self.reset()

    def reset(self):
        self.active = (0, 0)
        self.state = SEEK
        self.seen = [False, False]
        self.start = 0
        self.aligned = [False, False]
        self.position = [0, 0]
        self.filled = [0, 0]
        self.first_groups = [0, 0]     # first-stage groups since the start, up to FIRST_OUTPUT_WINDOW
        self.mark_pending = [False, False]
        self.history = [[], []]
        self.stage_one = [[], []]      # first-stage (tie, ref) words for the second stage
        self.jobs = []                 # [output cycle, channel, tie, ref, time, emit, saturated, origin, record]
        self.seeks = 0
        self.killed = []               # (seek cycle, channel, output cycle) of dropped groups

    def run(self, cycles, inputs, settings=(), resets=()):
        """Cycle-by-cycle run.

        inputs: per channel, dict cycle -> (tie, ref, ok, time) of a record at the module input.
        settings: list of (cycle, range, tie_shift, align_gap) applied from that cycle on, as seen
        by the pair at its setting inputs.  resets: cycles in which rst_proc is high.
        Returns per channel a list of output records (cycle, tie, ref, ok, time) and the
        overflow pulses (cycle, channel).
        """
        outputs = [[], []]
        overflows = []
        self.origin = [[], []]         # input cycle of the record that gives each output its z_time
        self.status = []               # per cycle, the state visible in the next cycle
        self.changes = []
        setting_at = {cycle: values for cycle, *values in settings}
        reset_set = set(resets)
        staged = [None, None]          # input registers

        for cycle in range(cycles):
            if cycle in reset_set:
                self.reset()
                self.setting = (0, 0)
                self.align_gap = ALIGN_GAP_DEFAULT
                staged = [None, None]
            else:
                if cycle in setting_at:
                    decimated, tie_shift, gap = setting_at[cycle]
                    self.setting = (range_value(decimated), tie_shift)
                    self.align_gap = gap
                current = staged
                staged = [inputs[c].get(cycle) for c in range(2)]
                self._stage(cycle, current, outputs, overflows)
            running = [int(self.aligned[c] and self.filled[c] == DISCARD_GROUPS) for c in range(2)]
            self.status.append((self.state, running[0] | running[1] << 1, self.seeks))
        return outputs, overflows

    def run_streams(self, streams, restarts=()):
        """Decimate two record streams in the format of the lane model.

        Each stream is a dict with the arrays cycle, z_tie, z_ref, z_ok and z_time (and optionally
        ideal_time), cycle being the cycle in which the record reaches the pair.  The result has the same
        fields, with the cycle in which the record leaves the pair and, for a decimated record, the
        ideal_time of the last record of its group.  restarts are cycles of rst_proc.
        """
        inputs, positions = [], []
        for stream in streams:
            cycles = np.asarray(stream["cycle"], dtype=np.int64)
            records = {}
            for index, cycle in enumerate(cycles):
                records[int(cycle)] = (int(stream["z_tie"][index]), int(stream["z_ref"][index]),
                                       bool(stream["z_ok"][index]), int(stream["z_time"][index]) & 0xFFFF)
            inputs.append(records)
            positions.append({int(cycle): index for index, cycle in enumerate(cycles)})
        last = max((int(np.max(stream["cycle"])) for stream in streams if len(stream["cycle"])), default=0)
        decimated, tie_shift = self.setting
        settings = [(0, decimated, tie_shift, self.align_gap)]
        outputs, _ = self.run(last + LOW_RANGE_LATENCY + 2, inputs, settings, restarts)

        results = []
        for c, stream in enumerate(streams):
            fields = np.array(outputs[c], dtype=np.int64).reshape(-1, 5)
            result = {name: fields[:, column] for column, name in
                      enumerate(("cycle", "z_tie", "z_ref", "z_ok", "z_time"))}
            if "ideal_time" in stream:
                source = [positions[c][origin] for origin in self.origin[c]]
                result["ideal_time"] = np.asarray(stream["ideal_time"], dtype=np.int64)[source]
            results.append(result)
        return results

    def _stage(self, cycle, records, outputs, overflows):
        """Input register stage in cycle, holding the records that reached the pair in cycle - 1."""
        arrival = cycle - 1
        leaving = arrival + BYPASS_LATENCY
        valid = [record is not None for record in records]
        change = self.setting != self.active
        if change:
            self.active = self.setting
            self.changes.append(leaving)
        decimated, tie_shift = self.active
        bad = decimated and any(valid[c] and not records[c][2] for c in range(2))

        seek_start = change or (bad and self.state != SEEK)
        if seek_start:
            self.seeks = (self.seeks + 1) & 0xFFFF
            for job in self.jobs:
                if job[5]:
                    self.killed.append((cycle, job[1], job[0]))
                job[5] = False

        # records and markers of this cycle
        marker = [valid[c] and (self.mark_pending[c] or seek_start) for c in range(2)]
        for c in range(2):
            self.mark_pending[c] = (self.mark_pending[c] or seek_start) and not valid[c]
        ready = [job for job in self.jobs if job[0] == leaving]
        self.jobs = [job for job in self.jobs if job[0] != leaving]
        for c in range(2):
            if marker[c]:
                outputs[c].append((leaving, 0, 0, 0, records[c][3]))
                self.origin[c].append(arrival)
            elif not decimated and valid[c]:
                tie, ref, ok, time = records[c]
                outputs[c].append((leaving, tie, ref, int(ok), time))
                self.origin[c].append(arrival)
        for job in ready:
            if not job[5]:
                continue
            if job[8]:
                outputs[job[1]].append((leaving, job[2], job[3], 1, job[4]))
                self.origin[job[1]].append(job[7])
            if job[6]:
                overflows.append((leaving, job[1]))

        # filter history takes every record
        for c in range(2):
            if valid[c]:
                self.history[c].append((records[c][0], records[c][1]))
                del self.history[c][:-TAPS]

        # alignment
        if change or bad:
            self.state = SEEK
            self.seen = [False, False]
            self.aligned = [False, False]
            self.filled = [0, 0]
            return
        if not decimated:
            return
        group_size = decimation_of(decimated)
        group_end = [False, False]
        stage_end = [False, False]
        if self.state == SEEK:
            seen = [self.seen[c] or valid[c] for c in range(2)]
            if all(seen):
                base = records[1][3] if valid[1] else records[0][3]
                self.start = (base + self.align_gap) & 0xFFFF
                self.state = ARMED
            self.seen = seen
            return
        for c in range(2):
            if not valid[c]:
                continue
            if self.aligned[c]:
                group_end[c] = self.position[c] == group_size - 1
                stage_end[c] = self.position[c] % DECIMATION == DECIMATION - 1
                self.position[c] = (self.position[c] + 1) % group_size
            elif self.state == ARMED and after_start(records[c][3], self.start):
                self.aligned[c] = True
                self.position[c] = 1
                self.filled[c] = 0
                self.first_groups[c] = 0
        if self.state == ARMED and all(self.aligned):
            self.state = ALIGNED
        for c in range(2):
            if decimated == LOW_RANGE and stage_end[c]:
                self._first_stage_word(c, arrival, tie_shift)
            if group_end[c]:
                emit = self.filled[c] == DISCARD_GROUPS and self.state == ALIGNED
                self.filled[c] = min(self.filled[c] + 1, DISCARD_GROUPS)
                if decimated == LOW_RANGE:
                    window = self.stage_one[c]
                    taps = TAP_VALUES[: len(window)][::-1]
                    ties = np.array([entry[0] for entry in window], dtype=np.int64)
                    refs = np.array([entry[1] for entry in window], dtype=np.int64)
                    tie = (int(np.dot(ties, taps)) + (1 << 15)) >> GAIN_LOG2
                    ref = (int(np.dot(refs, taps)) + (1 << 15)) >> GAIN_LOG2
                    self.jobs.append([arrival + LOW_RANGE_LATENCY, c, tie, ref, records[c][3], emit, False,
                                      arrival, True])
                    continue
                tie, saturated, ref = self._filter(c, tie_shift)
                self.jobs.append([arrival + DECIMATED_LATENCY, c, tie, ref, records[c][3], emit, saturated,
                                  arrival, True])

    def _filter(self, channel, tie_shift):
        window = self.history[channel]
        ties = np.array([entry[0] for entry in window], dtype=np.int64)
        refs = np.array([entry[1] for entry in window], dtype=np.int64)
        taps = TAP_VALUES[: len(window)][::-1]
        tie, saturated = output_word(int(np.dot(ties, taps)), tie_shift)
        ref, _ = output_word(int(np.dot(refs, taps)), 0)
        return int(tie), bool(saturated), int(ref)

    def _first_stage_word(self, channel, arrival, tie_shift):
        """First-stage word of the 1 kHz range into the second stage. Its saturation counts in OVERFLOW from the
        first group that enters an output on, in the cycle in which the 10 kHz range would send the word."""
        tie, saturated, ref = self._filter(channel, tie_shift)
        self.stage_one[channel].append((tie, ref))
        del self.stage_one[channel][:-TAPS]
        counted = self.first_groups[channel] >= FIRST_OUTPUT_WINDOW and self.state == ALIGNED
        self.first_groups[channel] = min(self.first_groups[channel] + 1, FIRST_OUTPUT_WINDOW)
        if saturated and counted:
            self.jobs.append([arrival + DECIMATED_LATENCY, channel, 0, 0, 0, True, True, arrival, False])


# REGISTERS

def run_with_registers(cycles, inputs, writes=(), reads=(), resets=(), stages=1):
    """Register region and one lane (the other lane idle), as the unit testbench wires them.

    writes: (cycle, word, data) strobes, reads: (cycle, word) strobes.  Returns the pair outputs, the
    overflow pulses, the setting-change pulses, the read data as (cycle, value) and the pair model.
    stages is 1 for the image without the second stage, where CONTROL bit 1 reads 0 and is ignored.
    """
    control_mask = 0x33 if stages == 2 else 0x31
    control, gap = 0, ALIGN_GAP_DEFAULT
    settings = []
    reset_set = set(resets)
    previous = -1
    for cycle, word, data in sorted(writes):
        if any(previous < reset <= cycle for reset in reset_set):
            control, gap = 0, ALIGN_GAP_DEFAULT
        previous = cycle
        if cycle in reset_set:
            continue
        if word == REG_CONTROL:
            control = data & control_mask
        elif word == REG_ALIGN_GAP:
            gap = data & 0xFFFF
        else:
            continue
        settings.append((cycle + 1, control & 3, control >> 4 & 3, gap))
    pair = DecimatorPair()
    outputs, overflows = pair.run(cycles, inputs, settings, resets)

    # registers as seen in each cycle
    write_at = {cycle: (word, data) for cycle, word, data in writes}
    pulse_at = {}
    for cycle, channel in overflows:
        pulse_at[cycle] = pulse_at.get(cycle, 0) | 1 << channel
    values = {REG_CONTROL: 0, REG_ALIGN_GAP: ALIGN_GAP_DEFAULT}
    sticky = 0
    visible = []
    for cycle in range(cycles):
        visible.append((dict(values), sticky))
        if cycle in reset_set:
            values = {REG_CONTROL: 0, REG_ALIGN_GAP: ALIGN_GAP_DEFAULT}
            sticky = 0
            continue
        clear = 0
        if cycle in write_at:
            word, data = write_at[cycle]
            if word == REG_CONTROL:
                values[REG_CONTROL] = data & control_mask
            elif word == REG_ALIGN_GAP:
                values[REG_ALIGN_GAP] = data & 0xFFFF
            elif word == REG_OVERFLOW:
                clear = data & 0xF
        sticky = (sticky & ~clear) | pulse_at.get(cycle, 0)

    read_data = []
    for cycle, word in reads:
        settings_now, sticky_now = visible[cycle]
        state, running, seeks = pair.status[cycle - 1] if cycle > 0 else (SEEK, 0, 0)
        value = {
            REG_CONTROL: settings_now[REG_CONTROL],
            REG_ALIGN_GAP: settings_now[REG_ALIGN_GAP],
            REG_STATUS: state | running << 4,
            REG_OVERFLOW: sticky_now,
            REG_SEEKS: seeks,
            REG_FORM: FORM_WORD_TWO_STAGES if stages == 2 else FORM_WORD,
        }.get(word, 0)
        read_data.append((cycle + 1, value))
    return outputs, overflows, pair.changes, read_data, pair


# FIGURES

def droop_table(edge_rates=(20e6, 40e6), offsets=(10e3, 30e3, 100e3)):
    rows = []
    for rate in edge_rates:
        for offset in offsets:
            rows.append((rate, offset, 20 * math.log10(response(offset, rate))))
    return rows


def alias_rejection(edge_rate, band_top, images=8):
    """Smallest attenuation over every band k fo +- f, f up to band_top, relative to the gain at f."""
    output_rate = edge_rate / DECIMATION
    offsets = np.linspace(1.0, band_top, 400)
    worst = np.inf
    for k in range(1, images + 1):
        for sign in (-1, 1):
            alias = k * output_rate + sign * offsets
            ratio = response(alias, edge_rate) / response(offsets, edge_rate)
            worst = min(worst, -20 * np.log10(np.max(ratio)))
    return worst


def folded_noise(edge_rate, offset):
    """Noise folded onto offset from above the output Nyquist frequency, relative to the direct part."""
    output_rate = edge_rate / DECIMATION
    direct = response(offset, edge_rate) ** 2
    folded = 0.0
    for k in range(1, DECIMATION):
        for sign in (-1, 1):
            folded += response(k * output_rate + sign * offset, edge_rate) ** 2
    return 10 * math.log10(folded / direct)


def white_noise_floor(edge_rate, jitter_ps, shift, length=1 << 22, seed=5):
    """Density of white TIE noise in 10 to 100 kHz before and after decimation, per Hz, in dB re LSB^2/Hz."""
    rng = np.random.default_rng(seed)
    lsb_ps = 6.25e3 / 4096
    words = np.round(rng.normal(0.0, jitter_ps / lsb_ps, length)).astype(np.int64)
    full, _ = decimate(words)
    out, _ = output_word(full, shift)
    out = out.astype(float) / (1 << shift)
    output_rate = edge_rate / DECIMATION

    def band_density(series, rate):
        size = 4096
        segments = len(series) // size
        window = np.hanning(size)
        power = np.zeros(size // 2 + 1)
        for index in range(segments):
            piece = series[index * size:(index + 1) * size]
            power += np.abs(np.fft.rfft((piece - piece.mean()) * window)) ** 2
        power /= segments * np.sum(window ** 2) * rate / 2
        bins = np.fft.rfftfreq(size, 1.0 / rate)
        band = (bins >= 10e3) & (bins <= 100e3)
        return 10 * np.log10(np.mean(power[band]))

    before = band_density(words.astype(float), edge_rate)
    after = band_density(out, output_rate)
    return before, after, float(np.std(out))


def quantization_share(edge_rate, jitter_ps, shift):
    """Output rounding noise against the decimated white TIE noise, both per Hz, in dB."""
    lsb_ps = 6.25e3 / 4096
    input_density = (jitter_ps / lsb_ps) ** 2 / (edge_rate / 2)
    step = 1.0 / (1 << shift)
    rounding_density = step ** 2 / 12 / (edge_rate / DECIMATION / 2)
    return 10 * math.log10(rounding_density / input_density)


def main(argv):
    print("passband droop (common to TIE and reference)")
    for rate, offset, droop in droop_table():
        print(f"  f_e {rate / 1e6:4.0f} MHz  offset {offset / 1e3:5.0f} kHz  {droop:+.3f} dB")
    print("alias rejection at the folding bands k f_o +- f, k = 1 .. 8")
    for rate in (20e6, 40e6):
        output_rate = rate / DECIMATION
        print(f"  f_e {rate / 1e6:4.0f} MHz  offsets to 100 kHz {alias_rejection(rate, 100e3):6.1f} dB"
              f"  stored bins to f_o/4 {alias_rejection(rate, output_rate / 4):6.1f} dB")
    print("white noise folded from above the output Nyquist frequency, relative to the direct part")
    for rate in (20e6, 40e6):
        for offset in (10e3, 100e3):
            print(f"  f_e {rate / 1e6:4.0f} MHz  offset {offset / 1e3:5.0f} kHz  {folded_noise(rate, offset):7.1f} dB")
    print("white TIE noise, 3 ps rms per edge, density in 10 to 100 kHz (dB re LSB^2/Hz)")
    for rate in (20e6, 40e6):
        for shift in (0, 2):
            before, after, rms = white_noise_floor(rate, 3.0, shift)
            print(f"  f_e {rate / 1e6:4.0f} MHz  shift {shift}  before {before:7.2f}  after {after:7.2f}"
                  f"  change {after - before:+.2f} dB  output rms {rms:.3f} LSB"
                  f"  rounding {quantization_share(rate, 3.0, shift):+.1f} dB")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
