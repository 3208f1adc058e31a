import json
import pathlib

import numpy as np

from jta import (accumulator, chain, decimator, fft, host, lane, recovery, reference, scenario, sdram_capture,
                 stimulus, sweep, timestamper, transfer)

# DUMP FORMATS
# Field converters per line letter of each tap kind; "h" is hexadecimal, "d" decimal.
FORMATS = {
    "capture": {"W": "dhddddd", "U": "dd", "P": "dd", "X": "dd"},
    "timestamper": {"S": "dhdddh", "E": "dh", "O": "dd", "X": "dd"},
    "loop": {"O": "dd", "E": "dh", "T": "ddhdh", "X": "dd", "G": "dddddddddd", "R": "d"},
    "reference": {"A": "dhhhd", "C": "d", "T": "ddhd", "Z": "ddddh", "X": "dd", "Y": "ddd"},
    "stimulus": {"C": "dhhd", "D": "dd", "X": "dd"},
    "fft": {"F": "ddddd", "G": "d", "X": "dd"},
    "framer": {"R": "d", "Z": "dddddh", "F": "dddddd", "M": "ddd", "K": "dddd", "X": "dd", "G": "ddddd"},
    "accumulator": {"X": "dd", "V": "dd", "H": "dd", "Q": "ddd", "B": "ddddddddd", "K": "ddd", "R": "d",
                    "r": "dsd", "v": "dsddd"},
    "capture_writer": {"X": "dd", "S": "dddddd", "I": "dddddddddhhhh", "D": "d", "P": "dh"},
    "decimator": {"X": "dd", "G": "dddd", "Z": "dddddh", "C": "d", "O": "dd"},
    "sweep": {"X": "dd", "B": "dd", "W": "ddddddd", "Q": "ddd", "H": "dddddd", "P": "ddd", "A": "ddddd"},
}
COUNTS = {"capture": 2, "timestamper": 4, "loop": 4, "reference": 4, "stimulus": None, "fft": 4, "framer": 2,
          "accumulator": 4, "capture_writer": 1, "decimator": 2, "sweep": 1}


def convert(kind, letter, fields):
    spec = FORMATS[kind][letter]
    values = []
    for code, field in zip(spec, fields):
        if code == "h":
            values.append(int(field, 16))
        elif code == "s":
            values.append(field)
        else:
            values.append(int(field))
    return tuple(values)


class Tap:
    def __init__(self, kind, path):
        self.kind = kind
        self.path = path
        self.lines = {}
        self.last_cycle = 0
        for text in path.read_text().splitlines():
            parts = text.split()
            if parts:
                record = convert(kind, parts[0], parts[1:])
                self.lines.setdefault(parts[0], []).append(record)
                self.last_cycle = max(self.last_cycle, record[0])

    def get(self, letter):
        return self.lines.get(letter, [])

    def resets(self):
        """Cycles at which the reset of this unit was released, and at which it was asserted."""
        released = [cycle for cycle, level in self.get("X") if level == 0]
        asserted = [cycle for cycle, level in self.get("X") if level == 1]
        return released, asserted

    def segments(self):
        """Cycle ranges from a reset release up to the next assertion. The outputs that a
        tap logs in the cycle that first shows the reset were registered before it, so
        that cycle still belongs to the range."""
        released, asserted = self.resets()
        ranges = []
        for start in released:
            later = [cycle for cycle in asserted if cycle > start]
            ranges.append((start, later[0] + 1 if later else 1 << 62))
        return ranges or [(0, 1 << 62)]


def within(records, segment):
    return [record for record in records if segment[0] <= record[0] < segment[1]]


class Dump:
    def __init__(self, directory):
        self.directory = pathlib.Path(directory)
        self.taps = {}
        for path in sorted(self.directory.glob("tap-*.txt")):
            kind = path.stem.rsplit("-", 1)[-1].replace("_tap_i", "")
            self.taps.setdefault(kind, []).append(Tap(kind, path))
        self.host = (self.directory / "host.txt").read_text().splitlines() if (self.directory / "host.txt").exists() else []

    def units(self, kind):
        return self.taps.get(kind, [])


class Report:
    def __init__(self):
        self.problems = []
        self.notes = []

    def fail(self, text):
        self.problems.append(text)

    def note(self, text):
        self.notes.append(text)


def compare(report, label, model, rtl, limit=5):
    """Element-wise comparison of two record lists of tuples, reporting the first misses."""
    count = min(len(model), len(rtl))
    misses = [index for index in range(count) if tuple(model[index]) != tuple(rtl[index])]
    for index in misses[:limit]:
        report.fail(f"{label}: record {index} model {tuple(model[index])} rtl {tuple(rtl[index])}")
    if len(misses) > limit:
        report.fail(f"{label}: {len(misses)} records differ")
    report.note(f"{label}: {count - len(misses)} of {count} records equal (model {len(model)}, rtl {len(rtl)})")
    return count, len(misses)


# CAPTURE AGAINST THE DRIVEN SAMPLES

def read_driven(case_dir, adc):
    words = np.array([int(line, 16) for line in (case_dir / f"adc{adc}.hex").read_text().split()], dtype=np.int64)
    a = words & 0x3FF
    b = (words >> 10) & 0x3FF
    return np.where(a >= 512, a - 1024, a), np.where(b >= 512, b - 1024, b)


def check_capture(report, dump, case_dir):
    taps = dump.units("capture")
    if len(taps) != 2:
        report.fail(f"capture: {len(taps)} taps instead of 2")
        return {}
    starts = {}
    for adc, tap in enumerate(taps):
        channel_a, channel_b = read_driven(case_dir, adc)
        words = tap.get("W")
        epochs = [index for index, word in enumerate(words) if word[2] == 1] + [len(words)]
        if not words:
            report.fail(f"capture {adc}: no sample words")
            continue
        if epochs[0] != 0:
            report.fail(f"capture {adc}: {epochs[0]} words before the first epoch")
        starts[adc] = []
        for first, last in zip(epochs[:-1], epochs[1:]):
            segment = np.array([word[1:] for word in words[first:last]], dtype=np.int64)
            index, a0, a1, b0, b1 = (segment[:, column] for column in (0, 2, 3, 4, 5))
            expected_index = (2 * np.arange(len(segment))) & 0xFFFFFFFF
            if not np.array_equal(index, expected_index):
                report.fail(f"capture {adc}: sample index does not count from 0 by 2 in epoch at word {first}")
            start = find_start(channel_a, channel_b, a0, a1, b0, b1)
            if start is None:
                report.fail(f"capture {adc}: epoch at word {first} matches no position of the driven samples")
                continue
            usable = min(len(segment), (len(channel_a) - start) // 2)
            position = start + 2 * np.arange(usable)
            bad = ((a0[:usable] != channel_a[position]) | (a1[:usable] != channel_a[position + 1])
                   | (b0[:usable] != channel_b[position]) | (b1[:usable] != channel_b[position + 1]))
            if bad.any():
                report.fail(f"capture {adc}: {int(bad.sum())} of {usable} words differ from the driven samples "
                            f"(epoch at sample {start}, first at word {int(np.argmax(bad))})")
            starts[adc].append((words[first][0], start))
        report.note(f"capture {adc}: epochs at driven samples {[start for _, start in starts[adc]]}")
    return starts


def find_start(channel_a, channel_b, a0, a1, b0, b1, words=32):
    """Sample position of the first word. A tone without jitter repeats, so every
    position that fits the first words is scored over the whole epoch."""
    count = min(words, len(a0))
    driven = np.stack([channel_a, channel_b])
    limit = len(channel_a) - 2 * count
    if limit <= 0:
        return None
    first = np.nonzero((channel_a[:limit] == a0[0]) & (channel_a[1:limit + 1] == a1[0])
                       & (channel_b[:limit] == b0[0]) & (channel_b[1:limit + 1] == b1[0]))[0]
    best, best_score = None, -1
    for start in first:
        usable = min(len(a0), (len(channel_a) - start) // 2)
        position = start + 2 * np.arange(usable)
        score = int(np.count_nonzero((channel_a[position] == a0[:usable]) & (channel_a[position + 1] == a1[:usable])
                                     & (driven[1][position] == b0[:usable])
                                     & (driven[1][position + 1] == b1[:usable])))
        if score > best_score:
            best, best_score = int(start), score
    return best


# TIMESTAMPER

def check_timestamper(report, dump, settings):
    for channel, tap in enumerate(dump.units("timestamper")):
        for segment in tap.segments():
            words = np.array([word[1:] for word in within(tap.get("S"), segment)], dtype=np.int64)
            if len(words) == 0:
                continue
            index, epoch, smp0, smp1, period = (words[:, column] for column in range(5))
            model = timestamper.EdgeTimestamper(**settings.get("timestamper", {})).process(
                smp0, smp1, index, epoch, period)
            rtl = [(time,) for _, time in within(tap.get("E"), segment)]
            word_cycle = np.array([word[0] for word in within(tap.get("S"), segment)], dtype=np.int64)
            out_cycle = word_cycle[model.edge_word] + chain.EDGE_LATENCY + 1
            # an edge still in the pipeline when the reset comes is lost
            last = min(segment[1], tap.last_cycle + 1)
            expected = [(int(time),) for time, cycle in zip(model.edge_time, out_cycle) if cycle < last]
            rtl = [record for record, (cycle, _) in zip(rtl, within(tap.get("E"), segment)) if cycle < last]
            compare(report, f"timestamper {channel} edges", expected, rtl)
            if len(expected) != len(rtl):
                report.fail(f"timestamper {channel}: model {len(expected)} edges, rtl {len(rtl)}")
            transitions = np.count_nonzero(np.diff(np.concatenate([[0], model.tone_ok])))
            rtl_transitions = len(within(tap.get("O"), segment))
            if transitions != rtl_transitions:
                report.fail(f"timestamper {channel}: tone_ok changes {rtl_transitions} times, model {transitions}")


# RECOVERY LOOP

def loop_inputs(tap, segment):
    """Event list of one loop from its own edge and tone_ok inputs. A change of tone_ok
    is taken ahead of an edge of the same cycle."""
    before = [level for cycle, level in tap.get("O") if cycle < segment[0]]
    events = [(segment[0] - 1, 0, recovery.TONE_LOW, 0)] if not (before and before[-1]) else []
    events += [(cycle, 0, recovery.TONE_HIGH if level else recovery.TONE_LOW, 0)
               for cycle, level in within(tap.get("O"), segment)]
    events += [(cycle, 1, recovery.EDGE, time) for cycle, time in within(tap.get("E"), segment)]
    events.sort()
    kinds = np.array([event[2] for event in events], dtype=np.int64)
    values = np.array([event[3] for event in events], dtype=np.int64)
    cycles = np.array([event[0] for event in events], dtype=np.int64)
    return kinds, values, cycles


LOOP_SETTINGS = ("wide_kp", "wide_ki", "narrow_kp", "narrow_ki", "wide_edges", "lock_limit", "lock_count",
                 "period_min", "period_max")


def settings_at(tap, cycle, names):
    """Register values in force at a cycle, from the G lines of a tap."""
    lines = [line for line in tap.get("G") if line[0] <= cycle]
    return dict(zip(names, lines[-1][1:])) if lines else None


def check_loop(report, dump, settings):
    """Loop records per reset segment. A loop restart splits a segment, and each part
    runs with the settings in force at its start, the part before the restart ending
    with the restart event itself."""
    records = {}
    for channel, tap in enumerate(dump.units("loop")):
        records[channel] = []
        for segment in tap.segments():
            kinds, values, cycles = loop_inputs(tap, segment)
            restarts = [cycle for (cycle,) in within(tap.get("R"), segment)]
            bounds = [segment[0]] + restarts + [segment[1]]
            expected = []
            for part, (start, end) in enumerate(zip(bounds[:-1], bounds[1:])):
                chosen = (cycles >= start) & (cycles < end) if part else cycles < end
                part_kinds = list(kinds[chosen])
                part_values = list(values[chosen])
                if part < len(bounds) - 2:
                    part_kinds.append(recovery.RESTART)
                    part_values.append(0)
                if part:
                    part_kinds.insert(0, recovery.TONE_HIGH if tone_level(tap, start) else recovery.TONE_LOW)
                    part_values.insert(0, 0)
                # the loop reads its settings when it starts to acquire, at the first rise
                # of tone_ok or the first edge after it
                active = [cycle for cycle, kind in zip(cycles[chosen], kinds[chosen])
                          if kind in (recovery.TONE_HIGH, recovery.EDGE)]
                live = settings_at(tap, active[0] if active else start, LOOP_SETTINGS) or settings.get("recovery", {})
                model = recovery.RecoveryLoop(**live).run(np.array(part_kinds, dtype=np.int64),
                                                          np.array(part_values, dtype=np.int64))
                expected += list(zip(*(model[name].tolist() for name in ("tie", "ideal_time", "chan_ok", "period"))))
            rtl = [record[1:] for record in within(tap.get("T"), segment)]
            compare(report, f"loop {channel} records (segment at {segment[0]})", expected, rtl)
            if abs(len(expected) - len(rtl)) > 8:
                report.fail(f"loop {channel}: model {len(expected)} records, rtl {len(rtl)}")
            records[channel].append((segment, rtl, within(tap.get("T"), segment)))
    return records


def tone_level(tap, cycle):
    before = [level for line_cycle, level in tap.get("O") if line_cycle < cycle]
    return bool(before and before[-1])


# EDGE REFERENCE

def check_reference(report, dump, stimulus_settings):
    for channel, tap in enumerate(dump.units("reference")):
        for segment in tap.segments():
            lines = (within(tap.get("T"), segment) + within(tap.get("A"), segment) + within(tap.get("C"), segment)
                     + within(tap.get("Y"), segment))
            if not lines:
                continue
            first = segment[0]
            last = max(line[0] for line in lines) + reference.REFERENCE_LATENCY + 2
            cycles = last - first + 1
            inputs = {name: np.zeros(cycles, dtype=np.int64) for name in
                      ("tie_valid", "tie", "ideal_time", "chan_ok", "anchor", "anchor_index", "anchor_phase",
                       "anchor_step", "anchor_mode", "sticky_clear", "history_valid", "history_first",
                       "history_value")}
            for cycle, tie, ideal, ok in within(tap.get("T"), segment):
                slot = cycle - first
                inputs["tie_valid"][slot] = 1
                inputs["tie"][slot] = tie & 0xFFFFFF
                inputs["ideal_time"][slot] = ideal
                inputs["chan_ok"][slot] = ok
            for cycle, index, phase, step, mode in within(tap.get("A"), segment):
                slot = cycle - first
                inputs["anchor"][slot] = 1
                inputs["anchor_index"][slot] = index
                inputs["anchor_phase"][slot] = phase
                inputs["anchor_step"][slot] = step
                inputs["anchor_mode"][slot] = mode
            for (cycle,) in within(tap.get("C"), segment):
                inputs["sticky_clear"][cycle - first] = 1
            for cycle, history_first, value in within(tap.get("Y"), segment):
                inputs["history_valid"][cycle - first] = 1
                inputs["history_first"][cycle - first] = history_first
                inputs["history_value"][cycle - first] = value
            out = reference.EdgeReference().run(inputs)
            valid = np.nonzero(out["z_valid"])[0]
            last = min(segment[1], tap.last_cycle + 1)
            expected = [(int(slot + first), int(out["z_tie"][slot]), int(out["z_ref"][slot]), int(out["z_ok"][slot]),
                         int(out["z_time"][slot])) for slot in valid if slot + first < last]
            rtl = within(tap.get("Z"), segment)
            compare(report, f"reference {channel} records", expected, rtl)
            if len(expected) != len(rtl):
                report.fail(f"reference {channel}: model {len(expected)} records, rtl {len(rtl)}")


# RANGE SELECT

def reset_cycles(tap):
    """Cycles in which the unit's reset is high, from the X lines."""
    cycles, high = [], None
    for cycle, level in tap.get("X"):
        if level and high is None:
            high = cycle
        elif not level and high is not None:
            cycles += range(high, cycle)
            high = None
    if high is not None:
        cycles += range(high, tap.last_cycle + 2)
    return cycles


def decimated_at(tap, cycle):
    lines = [line for line in tap.get("G") if line[0] <= cycle]
    return bool(lines and lines[-1][1])


def check_decimator(report, dump):
    """Each lane's range select from the records it took, against the framer's input records."""
    framers = dump.units("framer")
    for lane_index, tap in enumerate(dump.units("decimator")):
        if lane_index >= len(framers):
            break
        inputs = [{}, {}]
        for cycle, channel, tie, ref, ok, time in tap.get("Z"):
            inputs[channel][cycle] = (tie, ref, bool(ok), time)
        settings = [tuple(line) for line in tap.get("G")]
        last = max([line[0] for line in tap.get("Z")] + [0]) + decimator.DECIMATED_LATENCY + 4
        pair = decimator.DecimatorPair()
        outputs, overflows = pair.run(last, inputs, settings, set(reset_cycles(tap)))
        rtl = framers[lane_index].get("Z")
        # records that the framer tap logs before the first reset are not defined
        released = framers[lane_index].segments()[0][0]
        for channel in range(2):
            expected = [(cycle, channel, tie, ref, ok, time) for cycle, tie, ref, ok, time in outputs[channel]
                        if cycle >= released]
            got = [line for line in rtl if line[1] == channel and released <= line[0] < last]
            compare(report, f"range select {lane_index} channel {channel} records", expected, got)
            if len(expected) != len(got):
                report.fail(f"range select {lane_index} channel {channel}: model {len(expected)} records, "
                            f"rtl {len(got)}")
        expected = sorted(overflows)
        got = sorted((cycle, channel) for cycle, channel in tap.get("O"))
        if expected != got:
            report.fail(f"range select {lane_index}: overflow pulses {got[:5]}, model {expected[:5]}")
        if any(line[1] for line in settings):
            report.note(f"range select {lane_index}: decimated from cycle "
                        f"{next(line[0] for line in settings if line[1])}, {pair.seeks} seeks")


# LANE FRAMER

def check_framer(report, dump, loops, settings, fft_log2n):
    results = {}
    for lane_index, tap in enumerate(dump.units("framer")):
        for segment in tap.segments():
            records = within(tap.get("Z"), segment)
            restarts = [cycle for (cycle,) in within(tap.get("R"), segment)]
            ideals = []
            for side in range(2):
                channel = 2 * lane_index + side
                times = []
                for loop_segment, _, lines in loops.get(channel, []):
                    if loop_segment[0] < segment[1] and loop_segment[1] > segment[0]:
                        times += [line[2] for line in lines]
                ideals.append(times)
            cycle, source, fields, ideal_time = [], [], [], []
            seen = [0, 0]
            for record in records:
                side = record[1]
                cycle.append(record[0])
                source.append(side)
                fields.append(record[2:])
                ideal_time.append(ideals[side][seen[side]] if seen[side] < len(ideals[side]) else 0)
                seen[side] += 1
            for restart in restarts:
                cycle.append(restart)
                source.append(lane.RESTART)
                fields.append((0, 0, 0, 0))
                ideal_time.append(0)
            order = np.lexsort((np.array(source), np.array(cycle))) if cycle else []
            arrays = [np.array([fields[i][k] for i in order], dtype=np.int64) for k in range(4)]
            decisions = within(tap.get("K"), segment)
            first_decision = decisions[0][0] if decisions else segment[0]
            live = settings_at(tap, first_decision, ("gap", "gap_abort", "monitor_limit", "enable"))
            # in the decimated range the monitor reads the loop records themselves
            ranges = dump.units("decimator")
            decimated = lane_index < len(ranges) and decimated_at(ranges[lane_index], first_decision)
            monitor = None
            if decimated:
                monitor = []
                for side in range(2):
                    lines = [line for loop_segment, _, part in loops.get(2 * lane_index + side, [])
                             for line in part if segment[0] <= line[0] < segment[1]]
                    monitor.append(dict(cycle=[line[0] for line in lines], ideal_time=[line[2] for line in lines]))
            framer = lane.LaneFramer(fft_log2n, decimated=decimated, **(live or settings))
            frames, keeps = framer.run(np.array(cycle)[order], np.array(source)[order], *arrays,
                                       np.array(ideal_time)[order], monitor=monitor)
            for side in range(2):
                expected = list(zip(*(frames[side][name].tolist() for name in
                                      ("fft_in_first", "fft_in_tag", "fft_in_re", "fft_in_im"))))
                rtl = [line[2:] for line in within(tap.get("F"), segment) if line[1] == side]
                compare(report, f"framer {lane_index} channel {side} frames", expected, rtl)
            expected = list(zip(keeps["keep_tag"].tolist(), keeps["keep"].tolist(), keeps["acc_restart"].tolist()))
            rtl = [line[1:] for line in within(tap.get("K"), segment)]
            compare(report, f"framer {lane_index} keep decisions", expected, rtl)
            results[lane_index] = framer.pairs
    return results


# FFT AND ACCUMULATOR

def check_fft(report, dump, fft_log2n):
    """Bins of every frame that the engine delivers. The engine drops a frame that its input
    FIFO refuses or cuts (a padded frame at one sample per cycle), with a frame_error pulse,
    so a model frame missing from the output is accepted only against such a pulse."""
    framers = dump.units("framer")
    engines = dump.units("fft")
    engine = fft.FftEngine(fft_log2n)
    quarter = 1 << (fft_log2n - 2)
    for channel, tap in enumerate(dump.units("accumulator")):
        if channel // 2 >= len(framers):
            break
        framer = framers[channel // 2]
        for segment in framer.segments():
            samples = [line[2:] for line in within(framer.get("F"), segment) if line[1] == channel % 2]
            if len(samples) < (1 << fft_log2n):
                continue
            data = np.array(samples, dtype=np.int64)
            out = engine.process(data[:, 2], data[:, 3], data[:, 1])
            names = ("bin_first", "bin_last", "bin_tag", "bin_index", "x_re", "x_im", "j_re", "j_im")
            model = list(zip(*(out[name].tolist() for name in names)))
            model_frames = [model[start:start + quarter] for start in range(0, len(model), quarter)]
            rtl = [line[1:] for line in within(tap.get("B"), segment)]
            rtl_frames = [rtl[start:start + quarter] for start in range(0, len(rtl), quarter)]
            matched, skipped, position = [], 0, 0
            for frame in rtl_frames:
                while position < len(model_frames) and model_frames[position][0][2] != frame[0][2]:
                    position += 1
                    skipped += 1
                if position < len(model_frames):
                    matched += model_frames[position]
                    position += 1
            compare(report, f"fft {channel} bins", matched, rtl)
            errors = len(within(engines[channel].get("G"), segment)) if channel < len(engines) else 0
            if skipped > errors:
                report.fail(f"fft {channel}: {skipped} frames missing from the output, {errors} frame errors")
            elif skipped:
                report.note(f"fft {channel}: {skipped} frames dropped with a frame error")


def check_accumulator(report, dump, fft_log2n, average):
    reads = {}
    for channel, tap in enumerate(dump.units("accumulator")):
        reads[channel] = []
        for segment in tap.segments():
            lines = [line for letter in ("B", "K", "R", "r", "V", "H") for line in within(tap.get(letter), segment)]
            if not lines:
                continue
            first = segment[0]
            cycles = max(line[0] for line in lines) - first + accumulator.READ_LATENCY + 8
            trace = {name: np.zeros(cycles, dtype=np.int64) for name in accumulator.TRACE_FIELDS}
            trace["avg_frames"][:] = average
            for cycle, value in within(tap.get("V"), segment):
                trace["avg_frames"][cycle - first:] = value
            for cycle, value in within(tap.get("H"), segment):
                trace["spectrum_hold"][cycle - first:] = value
            for cycle, first_bin, last_bin, tag, index, x_re, x_im, j_re, j_im in within(tap.get("B"), segment):
                slot = cycle - first
                for name, value in (("bin_valid", 1), ("bin_first", first_bin), ("bin_last", last_bin),
                                    ("bin_tag", tag), ("bin_index", index), ("x_re", x_re), ("x_im", x_im),
                                    ("j_re", j_re), ("j_im", j_im)):
                    trace[name][slot] = value
            for cycle, tag, keep in within(tap.get("K"), segment):
                trace["keep_valid"][cycle - first] = 1
                trace["keep_tag"][cycle - first] = tag
                trace["keep"][cycle - first] = keep
            for (cycle,) in within(tap.get("R"), segment):
                trace["acc_restart"][cycle - first] = 1
            for cycle, port, index in within(tap.get("r"), segment):
                name = "xfer" if port == "x" else "host"
                trace[f"{name}_rd_en"][cycle - first] = 1
                trace[f"{name}_rd_bin"][cycle - first] = index
            out = accumulator.CrossAccumulator(fft_log2n, average).run(trace)
            # a buffer that no result has filled since the reset holds whatever the RAM held
            defined = np.maximum.accumulate(out["result_seq"] != 0)
            expected = []
            for slot in range(cycles):
                for port, letter in (("xfer", "x"), ("host", "h")):
                    if out[f"{port}_rd_valid"][slot] and defined[slot]:
                        expected.append((slot + first, letter, int(out[f"{port}_rd_cross_re"][slot]),
                                         int(out[f"{port}_rd_cross_im"][slot]), int(out[f"{port}_rd_power"][slot])))
            undefined = {slot + first for slot in range(cycles) if not defined[slot]}
            rtl = sorted((line for line in within(tap.get("v"), segment) if line[0] not in undefined),
                         key=lambda line: (line[0], line[1] != "x"))
            if undefined and any(line[0] in undefined for line in tap.get("v")):
                report.note(f"accumulator {channel}: reads before the first result are not compared")
            compare(report, f"accumulator {channel} reads", expected, rtl)
            reads[channel] += sorted(within(tap.get("v"), segment), key=lambda line: (line[0], line[1] != "x"))
    return reads


# HOST RESPONSES

def host_responses(dump):
    """Responses in arrival order, with the commands lost to a bridge reset marked."""
    responses = []
    for line in dump.host:
        parts = line.split()
        if parts[0] == "H":
            word = int(parts[1], 16)
            time = int(parts[2]) if len(parts) > 2 else 0
            responses.append({"header": word, "data": [], "trailer": None, "time": time})
        elif parts[0] == "D":
            responses[-1]["data"].append(int(parts[1], 16))
        elif parts[0] == "T":
            responses[-1]["trailer"] = int(parts[1], 16)
        elif parts[0] == "L":
            responses.append({"lost": True})
    return responses


def pair_commands(case, dump):
    """Each command of the case with its response (None when lost)."""
    responses = [item for item in host_responses(dump)
                 if item.get("lost") or item["header"] != host.NOTICE_WORD]
    pairs = []
    for command, response in zip(case["commands"], responses):
        pairs.append((command, None if response.get("lost") else response))
    return pairs


def check_host(report, case, dump, reads):
    pairs = pair_commands(case, dump)
    if len(pairs) != len(case["commands"]):
        report.fail(f"host: {len(case['commands'])} commands, {len(pairs)} responses")
    host_reads = {channel: [line for line in lines if line[1] == "h"] for channel, lines in reads.items()}
    used = {channel: 0 for channel in host_reads}
    for (words, opcode, tag, status), response in pairs:
        if response is None:
            continue
        head = host.split_header(response["header"])
        if opcode == host.REGISTER_READ and head[2] == host.OK and (words[0] & 0xFFFF) == 0:
            if response["data"] != [0x4A544131]:
                report.fail(f"host: ID read {response['data']}")
        if opcode == host.SPECTRUM_READ and head[2] == host.OK:
            source = (words[0] >> 20) & 0xF
            count = words[0] & 0xFFFFF
            if source not in host_reads:
                continue
            if response["trailer"] is not None and host.split_header(response["trailer"])[2] != host.OK:
                continue
            words = []
            for line in host_reads[source]:
                words += [accumulator.host_word(line[2]), accumulator.host_word(line[3]),
                          accumulator.host_word(line[4])]
            # a read cut by a bridge reset leaves port reads without a response, so the
            # response is found in the read stream rather than counted
            found = find_run(words, response["data"], 3 * used[source])
            if found is not None:
                used[source] = (found + len(response["data"])) // 3
            if found is None:
                report.fail(f"host: spectrum read of channel {source} differs from the accumulator read port")
            else:
                report.note(f"host: spectrum read of channel {source}, {count} bins equal to the read port")


def find_run(words, run, start):
    for position in range(start, len(words) - len(run) + 1, 3):
        if words[position:position + len(run)] == run:
            return position
    return None


def transfer_groups(lines):
    """Transfer reads of one accumulator, one group per request. A request reads for at
    most a few hundred cycles, and requests are microseconds apart."""
    groups = []
    for line in (line for line in lines if line[1] == "x"):
        if groups and line[0] - groups[-1][-1][0] < 2000:
            groups[-1].append(line)
        else:
            groups.append([line])
    return groups


def check_transfer(report, case, dump, reads):
    """Transfer registers against the transfer model on the sums that the unit read for the
    same request. Returns the last measured (dB, degrees) per lane."""
    measured = {}
    pairs = pair_commands(case, dump)
    # reads that the sweep's own requests cause are not the host's
    sweeps = dump.units("sweep")
    requested = [(cycle, lane_index) for cycle, lane_index, _ in sweeps[0].get("Q")] if sweeps else []
    groups = {}
    for channel, lines in reads.items():
        groups[channel] = [group for group in transfer_groups(lines)
                           if not any(lane_index == channel // 2 and 0 <= group[0][0] - cycle < 400
                                      for cycle, lane_index in requested)]
    served = {0: 0, 1: 0}
    request = None
    values = {}
    for (words, opcode, tag, status), response in pairs:
        address = words[0] & 0xFFFF
        if opcode == host.REGISTER_WRITE and address == 0x0340:
            request = words[1]
            values = {}
        if opcode == host.REGISTER_READ and 0x0341 <= address <= 0x0344 and response and response["data"]:
            values[address - 0x0340] = response["data"][0]
        if request is None or len(values) < 4:
            continue
        lane_index = (request >> 16) & 1
        bin_index = request & 0xFFFF
        request = None
        if not values[1] & 2:
            report.note(f"transfer lane {lane_index}: no valid result (status {values[1]:#x})")
            continue
        number = served[lane_index]
        served[lane_index] += 1
        group_in = groups.get(2 * lane_index, [])
        group_out = groups.get(2 * lane_index + 1, [])
        if number >= len(group_in) or number >= len(group_out):
            report.fail(f"transfer lane {lane_index}: no accumulator reads for request {number}")
            continue
        s_in, s_out = group_in[number][-1], group_out[number][-1]
        magnitude, phase, ratio = transfer.transfer_point((s_in[2], s_in[3]), (s_out[2], s_out[3]), s_in[4],
                                                          s_out[4])[:3]
        got = tuple(signed16(values[key]) for key in (2, 3, 4))
        if got != (magnitude, phase, ratio):
            report.fail(f"transfer lane {lane_index} bin {bin_index}: rtl {got} model {(magnitude, phase, ratio)}")
        else:
            report.note(f"transfer lane {lane_index} bin {bin_index}: {magnitude / 256:+.3f} dB, "
                        f"{phase * 360 / 65536:+.2f} degrees, equal to the model")
        measured[lane_index] = (got[0] / 256, got[1] * 360 / 65536)
    return measured


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


# STIMULUS

def stimulus_in_force(case):
    """Stimulus settings after the last restart: those of the case, or of the last point of a
    sinusoidal sweep."""
    config = case.get("sweep")
    if not config or config.get("random") or not config["offsets"]:
        return case["stimulus"]
    frequency, amplitude, _ = config["offsets"][-1]
    return dict(case["stimulus"], mode=stimulus.MODE_SINE, frequency=frequency, amplitude=amplitude)


def check_stimulus(report, dump, settings):
    taps = dump.units("stimulus")
    if not taps:
        report.fail("stimulus: no tap")
        return
    for tap in taps:
        changes = tap.get("C")
        if not changes:
            report.fail("stimulus: the generator never started")
            continue
        start = changes[-1][0]
        values = [value for cycle, value in tap.get("D") if cycle > start]
        expected = stimulus.stimulus_sequence(settings, len(values)).tolist()
        offset = next((shift for shift in range(4) if values[shift:shift + 64] == expected[:64]), None)
        if offset is None:
            report.fail("stimulus: the DAC values do not follow the stimulus model")
            continue
        compare(report, "stimulus values", [(value,) for value in expected], [(value,) for value in values[offset:]])


def check_dac_pins(report, dump, allowed=0):
    """Every block of 64 DAC codes at the pins must appear, in order, in the generator's
    value stream. Blocks around a clk_dac reset may be cut, so they are matched alone."""
    path = dump.directory / "dac.txt"
    taps = dump.units("stimulus")
    if not path.exists() or not taps:
        report.fail("dac: no pin dump or no stimulus tap")
        return
    codes = [int(line) for line in path.read_text().split()]
    expected = (np.array([value for _, value in taps[0].get("D")], dtype=np.int64) >> 2) + 8192
    text = "," + ",".join(str(code) for code in expected) + ","
    active = [index for index, code in enumerate(codes) if code != 8192]
    if not active:
        report.note("dac: the pins never left mid-scale")
        return
    misses = 0
    blocks = 0
    for start in range(active[0], len(codes) - 64, 64):
        block = "," + ",".join(str(code) for code in codes[start:start + 64]) + ","
        blocks += 1
        if block not in text:
            misses += 1
    if misses > allowed:
        report.fail(f"dac: {misses} of {blocks} blocks of pin codes are not in the generator stream")


# SDRAM CAPTURE

def captures(tap):
    """One entry per arm: the settings, the writer's input stream from its first WAITING
    cycle, the words it pushed and the state it ended in."""
    states = tap.get("S")
    arms = [index for index, line in enumerate(states) if line[2] == sdram_capture.ARMING]
    result = []
    for number, index in enumerate(arms):
        arm_cycle, arm_time, _, _, lane_index, length = states[index]
        later = states[arms[number + 1]][0] if number + 1 < len(arms) else 1 << 62
        ending = [line for line in states[index:] if line[0] < later and line[2] in (sdram_capture.DONE,
                                                                                   sdram_capture.ABORTED)]
        inputs = [line for line in tap.get("I") if arm_cycle <= line[0] < later]
        result.append(dict(
            arm_cycle=arm_cycle, arm_time=arm_time, lane=lane_index, length=length + 1, inputs=inputs,
            end=ending[0] if ending else None,
            active=[line[2] for line in states[index:] if line[0] < later],
            disarms=[cycle for (cycle,) in tap.get("D") if arm_cycle <= cycle < later],
            pushed=[word for cycle, word in tap.get("P") if arm_cycle <= cycle < later]))
    return result


def capture_model(entry):
    inputs = entry["inputs"]
    if inputs and any(b[0] != a[0] + 1 for a, b in zip(inputs, inputs[1:])):
        raise ValueError("the writer's input stream has a gap")
    columns = np.array([line[1:] for line in inputs], dtype=np.int64).reshape(-1, 12)
    stream = sdram_capture.LaneStream(
        valid=columns[:, 0:2], ok=columns[:, 2:4], chan_ok=columns[:, 4:6], arm=columns[:, 6], start=columns[:, 7],
        tie=columns[:, 8:10], ideal=columns[:, 10:12])
    first = inputs[0][0] if inputs else entry["arm_cycle"]
    disarm = next((cycle - first for cycle in entry["disarms"] if cycle >= first), None)
    reset_step = None
    if entry["end"] is not None and sdram_capture.ENDING not in entry["active"]:
        reset_step = len(inputs)
    capture = sdram_capture.SdramCapture(lane=entry["lane"], length=entry["length"])
    return capture.run(stream, disarm_step=disarm, reset_step=reset_step)


LOST_WORD = 0xDEAD0000


def check_sdram_capture(report, case, dump):
    """Each capture against the capture model on the writer's own inputs, then the header
    registers and the SDRAM reads that the host made after it ended."""
    taps = dump.units("capture_writer")
    if not taps:
        return []
    pairs = pair_commands(case, dump)
    results = []
    entries = captures(taps[0])
    for number, entry in enumerate(entries):
        label = f"capture {number}"
        if entry["end"] is None:
            report.fail(f"{label}: did not end")
            continue
        if not entry["inputs"]:
            if entry["end"][3] != sdram_capture.CAUSE_DISARM or entry["pushed"]:
                report.fail(f"{label}: ended before its start index with cause {entry['end'][3]}")
            continue
        model = capture_model(entry)
        compare(report, f"{label} words", [(word,) for word in model.record], [(word,) for word in entry["pushed"]])
        if len(model.record) != len(entry["pushed"]):
            report.fail(f"{label}: model {len(model.record)} pairs, rtl {len(entry['pushed'])}")
        if (entry["end"][2], entry["end"][3]) != (model.state, model.cause):
            report.fail(f"{label}: ended in state {entry['end'][2]} cause {entry['end'][3]}, "
                        f"model {model.state} cause {model.cause}")
        report.note(f"{label}: lane {entry['lane']}, {len(model.record)} pairs, state {model.state}, "
                    f"cause {model.cause}")
        following = entries[number + 1]["arm_time"] if number + 1 < len(entries) else 1 << 62
        registers = model.registers()
        seen = {"header": 0, "words": 0}
        for (words, opcode, tag, status), response in pairs:
            if response is None or not entry["end"][1] < response["time"] < following:
                continue
            head = host.split_header(response["header"])
            if head[2] != host.OK:
                continue
            if opcode == host.REGISTER_READ and (words[0] & 0xFFFF) - 0x0400 in registers and response["data"]:
                offset = (words[0] & 0xFFFF) - 0x0400
                got, expected = response["data"][0], registers[offset]
                if offset == sdram_capture.REG_STATUS:
                    # bit 9 is the SDRAM ready level at the time of the read
                    got, expected = got & ~0x200, expected & ~0x200
                if got != expected:
                    report.fail(f"{label}: register {offset} reads {got:#x}, model {expected:#x}")
                seen["header"] += 1
            if opcode == host.SDRAM_READ and model.record_valid:
                start = words[1]
                trailer = host.split_header(response["trailer"]) if response["trailer"] is not None else None
                if trailer is None or trailer[2] != host.OK:
                    continue
                usable = max(0, min(len(response["data"]), len(model.record) - start))
                expected = [int(word) for word in model.record[start:start + usable]]
                compare(report, f"{label} SDRAM read at {start}", [(word,) for word in expected],
                        [(word,) for word in response["data"][:usable]])
                # the device model returns 0xDEAD and the low address bits for a word never written
                unwritten = [start + index for index, word in enumerate(response["data"][:usable])
                             if word == LOST_WORD | ((start + index) & 0xFFFF)]
                if unwritten:
                    report.fail(f"{label}: {len(unwritten)} of the {len(model.record)} pairs never reached the "
                                f"SDRAM, first at address {unwritten[0]}")
                seen["words"] += usable
        report.note(f"{label}: {seen['header']} header reads and {seen['words']} SDRAM words compared")
        results.append(dict(model=model, checked=seen))
    return results


# SWEEP

SWEEP_TARGETS = {(1, 0): "stimulus", (0, 1): "range"}


def value_at(lines, cycle, column=1):
    """Value of a logged level at a cycle, from lines (cycle, value, ...) in cycle order."""
    value = 0
    for line in lines:
        if line[0] > cycle:
            break
        value = line[column]
    return value


def lane_outcome(dump, lane_index, restart_write, deadline, end, reads, requests):
    """What the lane delivered at one point, from the accumulator taps: the cycle of the first swap of both
    accumulators after the last acc_restart that the sequencer listens to, before the point's time limit
    (None without one), their frame counts, and the fields that the transfer unit read last for each request
    of the point."""
    taps = dump.units("accumulator")
    inputs, outputs = taps[2 * lane_index], taps[2 * lane_index + 1]
    restarts = [cycle for (cycle,) in inputs.get("R") if restart_write + 4 <= cycle < end]
    finished, frames = None, (0, 0)
    for number, restart in enumerate(restarts):
        base = [value_at(tap.get("Q"), restart + 8) for tap in (inputs, outputs)]
        changes = []
        for tap, first in zip((inputs, outputs), base):
            later = [line for line in tap.get("Q") if line[0] > restart + 8 and line[1] != first]
            changes.append(later[0] if later else None)
        if None in changes:
            continue
        done = max(changes[0][0], changes[1][0])
        if number + 1 < len(restarts) and restarts[number + 1] < done:
            continue
        if done <= deadline:
            finished = done
            frames = (value_at(inputs.get("Q"), done, 2), value_at(outputs.get("Q"), done, 2))
    fields = {}
    cycles = [line[0] for line in requests] + [end]
    for (cycle, lane_requested, bin_index), following in zip(requests, cycles[1:]):
        if lane_requested != lane_index:
            continue
        window = [[line for line in reads.get(2 * lane_index + side, []) if line[1] == "x"
                   and cycle < line[0] <= following] for side in range(2)]
        if window[0] and window[1]:
            s_in, s_out = window[0][-1], window[1][-1]
            fields[bin_index] = ((s_in[2], s_in[3]), (s_out[2], s_out[3]), s_in[4], s_out[4])
    return finished, frames, fields


def held_cycle(tap, first, end, lane_index):
    """First cycle of a random-mode point with the sequencer's hold of a lane and both acknowledges high, in
    which it takes the lane's period."""
    for line in (line for line in tap.get("A") if first <= line[0] < end):
        if line[1 + lane_index] and line[3 + lane_index] == 3:
            return line[0]
    return None


class BinFields(dict):
    """Fields by bin, keyed modulo N/4 as the requests address them."""

    def __init__(self, quarter, items):
        super().__init__(items)
        self.quarter = quarter

    def __getitem__(self, bin_index):
        return super().__getitem__(bin_index % self.quarter)


def check_sweep(report, case, dump, reads):
    """Writes, transfer requests, records and counters of the sweep against the sweep model,
    fed with what each lane delivered at each point."""
    config = case.get("sweep")
    taps = dump.units("sweep")
    if not config or not taps:
        return None
    tap = taps[0]
    log2n = case["fft_log2n"]
    quarter = 1 << (log2n - 2)
    released = tap.segments()[0][0]
    busy = [line for line in tap.get("B") if line[0] >= released]
    if not busy or busy[0][1] != 1:
        report.fail("sweep: never started")
        return None
    start = busy[0][0]
    stop = next((cycle for cycle, level in busy[1:] if level == 0), None)
    if stop is None:
        report.fail("sweep: did not finish")
        return None
    writes = [line for line in tap.get("W") if start <= line[0] <= stop]
    requests = [line for line in tap.get("Q") if start <= line[0] <= stop]
    random_mode = bool(config.get("random"))
    model = sweep.SweepSequencer(log2n, lanes=config["lanes"], random_mode=random_mode,
                                 tie_shift=config.get("tie_shift", 0), point_count=len(config["offsets"]),
                                 mask_count=len(config["mask"]), average=config["average"],
                                 bin_first=config.get("bin_first", 1), bin_last=config.get("bin_last", 1))
    offsets = [tuple(entry) for entry in config["offsets"]]
    mask = [tuple(entry) for entry in config["mask"]]

    # POINTS
    lane_writes = [line[0] for line in writes if line[3]]
    if random_mode:
        bounds = [(lane_writes[0] if lane_writes else start, stop + 1)]
    else:
        firsts = [line[0] for line in writes if line[1] and line[4] == 1]
        bounds = list(zip(firsts, firsts[1:] + [stop + 1]))
        if len(bounds) != len(offsets):
            report.fail(f"sweep: {len(bounds)} points started, {len(offsets)} in the table")
            return None
    # The sequencer takes the loop period port of a lane at the hold acknowledge in random mode, and of both
    # lanes in the last cycle of the lane wait otherwise.
    outcomes = []
    for point, (first, end) in enumerate(bounds):
        restart = next((cycle for cycle in lane_writes if first <= cycle < end), first)
        point_requests = [line for line in requests if first <= line[0] < end]
        delivered = [lane_outcome(dump, lane_index, restart, restart + config["timeout"], end, reads, point_requests)
                     for lane_index in range(2)]
        wait_end = sweep.lane_wait_end(restart, config["timeout"], [delivered[lane_index][0] for lane_index in range(2)
                                                                    if config["lanes"] >> lane_index & 1])
        pair = []
        for lane_index, (finished, frames, fields) in enumerate(delivered):
            sampled = held_cycle(tap, first, end, lane_index) if random_mode else wait_end
            period = value_at(tap.get("P"), sampled, 1 + lane_index) if sampled is not None else 0
            pair.append(sweep.LaneOutcome(result=finished is not None, frames=frames, period=period,
                                          fields=BinFields(quarter, fields)))
        outcomes.append(pair)
    try:
        expected = model.run(offsets, mask, outcomes)
    except KeyError as missing:
        report.fail(f"sweep: the model asks for bin {missing} that the sequencer did not request")
        return None

    check_sweep_changes(report, config, writes)

    # WRITES AND REQUESTS
    got_writes = [(SWEEP_TARGETS.get((line[1], line[2]), "lane"), line[4], line[5]) for line in writes]
    want_writes = list(expected["writes"])
    compare(report, "sweep writes", want_writes, got_writes)
    if len(got_writes) != len(want_writes):
        report.fail(f"sweep: {len(got_writes)} writes, model {len(want_writes)}")
    if any(line[3] != config["lanes"] for line in writes if line[3]):
        report.fail("sweep: a lane restart went to other lanes than the enabled ones")
    want_requests = [(lane_index, bin_index) for lane_index, bin_index in expected["requests"]]
    compare(report, "sweep requests", want_requests, [(line[1], line[2]) for line in requests])
    if len(requests) != len(want_requests):
        report.fail(f"sweep: {len(requests)} transfer requests, model {len(want_requests)}")

    # REGISTERS AND RECORDS
    window, registers, point = {}, {}, None
    for (words, opcode, tag, status), response in pair_commands(case, dump):
        address = words[0] & 0xFFFF
        if opcode == host.REGISTER_WRITE and address == 0x0390:
            point = words[1] & 0xFF
        if opcode != host.REGISTER_READ or response is None or not response["data"]:
            continue
        if 0x0391 <= address <= 0x0394 and point is not None:
            window[(point, address - 0x0391)] = response["data"][0]
        elif 0x0380 <= address <= 0x038C:
            registers[address - 0x0380] = response["data"][0]
    records = 0
    for (point, word), value in sorted(window.items()):
        lane_index, half = divmod(word, 2)
        want = int(expected["words"][point, lane_index, half])
        if value != want:
            status = int(expected["status"][point, lane_index]) if point < len(expected["status"]) else 0
            report.fail(f"sweep: point {point} lane {lane_index} word {half} reads {value:#010x}, "
                        f"model {want:#010x} (model status {status:#x})")
        records += 1
    counters = {0x09: expected["points"], 0x0A: expected["fails"][0] | expected["fails"][1] << 16,
                0x0B: expected["invalids"][0] | expected["invalids"][1] << 16}
    if len(expected["bin"]):
        counters[0x0C] = int(expected["bin"][-1, 0]) | int(expected["bin"][-1, 1]) << 16
    for register, want in counters.items():
        if register not in registers:
            report.fail(f"sweep: register {register:#x} not read")
        elif registers[register] != want:
            report.fail(f"sweep: register {register:#x} reads {registers[register]:#x}, model {want:#x}")
    refused = check_target_writes(report, case, dump, tap, busy)
    if 0x02 in registers and registers[0x02] & 0x13 != 0x2 | int(refused) << 4:
        report.fail(f"sweep: STATUS {registers[0x02]:#x} after the sweep, model done and refused bit {int(refused)}")
    report.note(f"sweep: {len(bounds)} points, {len(writes)} writes, {len(requests)} requests, {records} record words "
                f"compared, fails {expected['fails']}, invalids {expected['invalids']}")
    return expected


def check_target_writes(report, case, dump, tap, busy):
    """Host writes to the stimulus, range and lane regions against the refusal rule of the sweep model, by the
    values read back. A register follows the host writes that the model takes and the sweep's own writes, in
    the order of their cycles. Returns whether a write was refused."""
    lines = tap.get("W")
    if not lines:
        return False
    first_cycle, first_ps = lines[0][0], lines[0][6]
    events = []
    for line in lines:
        base = {(1, 0): STIMULUS_BASE, (0, 1): RANGE_BASE}.get((line[1], line[2]))
        if base is not None:
            events.append((line[0], 0, "sweep", base + line[4], line[5]))
    for order, ((words, opcode, tag, status), response) in enumerate(pair_commands(case, dump)):
        if response is not None and opcode in (host.REGISTER_WRITE, host.REGISTER_READ):
            cycle = first_cycle + (response["time"] - first_ps) // PROC_CYCLE_PS
            value = words[1] if opcode == host.REGISTER_WRITE else response["data"]
            events.append((cycle, 1 + order, "write" if opcode == host.REGISTER_WRITE else "read",
                           words[0] & 0xFFFF, value))

    watched = {address for _, address, _ in case["sweep"].get("host_writes", [])}
    values = {address: TARGET_RESETS.get(address) for address in watched}
    refused = False
    for cycle, _, kind, address, value in sorted(events):
        if kind == "write" and sweep.target_write_refused(address, value_at(busy, cycle) == 1):
            refused = True
        elif address not in watched:
            continue
        elif kind in ("sweep", "write"):
            values[address] = value
        elif not value:
            report.fail(f"sweep: read of {address:#06x} without data")
        elif values[address] is None:
            report.fail(f"sweep: read of {address:#06x} before any write of a known value")
        elif value[0] != values[address]:
            report.fail(f"sweep: register {address:#06x} reads {value[0]:#x}, model {values[address]:#x}")
        else:
            report.note(f"sweep: register {address:#06x} reads {value[0]:#x} as the model says")
    return refused


STIMULUS_BASE, RANGE_BASE = 0x0300, 0x0440
PROC_CYCLE_PS = 12500
TARGET_RESETS = {0x0203: lane.LaneFramer().monitor_limit, 0x0243: lane.LaneFramer().monitor_limit}


def check_sweep_changes(report, config, writes):
    """The samples carry each point's new stimulus from the case's change time, so the sequencer's
    FREQUENCY write must fall within half of SETTLE of it, or the point is measured on a tone that
    the image does not know. A case at a short SETTLE gives its own limit."""
    changes = config.get("changes_us")
    if not changes:
        return
    frequency_writes = [line for line in writes if line[1] and line[4] == 1]
    if len(frequency_writes) != len(changes):
        report.fail(f"sweep: {len(frequency_writes)} FREQUENCY writes, {len(changes)} stimulus changes in the samples")
        return
    limit_us = config.get("change_limit_us", config["settle"] / 2 / 80.0)
    offsets = []
    for point, (line, change_us) in enumerate(zip(frequency_writes, changes)):
        if len(line) < 7:
            report.fail("sweep: the write lines carry no time")
            return
        offset_us = line[6] * 1e-6 - change_us
        offsets.append(round(offset_us, 3))
        if abs(offset_us) > limit_us:
            report.fail(f"sweep: point {point} FREQUENCY write at {line[6] * 1e-6:.3f} us, the samples change at "
                        f"{change_us} us, more than {limit_us:.2f} us apart")
    report.note(f"sweep: FREQUENCY writes against the stimulus changes of the samples, us {offsets}")


# CHAIN FROM THE DUMPED SAMPLES

def check_chain(report, dump, settings):
    """Timestamper and loop composed as in the chain, from the capture words, the epochs
    and the loop period that the timestamper saw."""
    for channel, (stamp, loop) in enumerate(zip(dump.units("timestamper"), dump.units("loop"))):
        for segment in stamp.segments():
            words = np.array([word[1:] for word in within(stamp.get("S"), segment)], dtype=np.int64)
            if len(words) == 0:
                continue
            index, epoch, smp0, smp1, period = (words[:, column] for column in range(5))
            word_cycle = np.array([word[0] for word in within(stamp.get("S"), segment)], dtype=np.int64)
            _, records, _ = chain.run_channel(smp0, smp1, index, epoch, settings, period=period, word_cycle=word_cycle)
            expected = list(zip(*(records[name].tolist() for name in ("tie", "ideal_time", "chan_ok", "period"))))
            rtl = [record[1:5] for record in within(loop.get("T"), segment)]
            compare(report, f"chain channel {channel} records", expected, rtl)


# CASE EXPECTATIONS

TRANSFER_TOLERANCE = (0.5, 3.0)     # dB and degrees, for two frames of N = 256


def check_late_unlock(report, case, dump, pairs, starts):
    """The pair whose frame holds the unlock must be the one flagged. A decimated frame spans
    16 N edges of four samples at 40 MHz."""
    lane_index, start_s, _ = case["lock_losses"][0]
    if not starts.get(lane_index):
        report.fail("monitor_late_unlock: no epoch on the lane's ADC")
        return
    unlock = int(round(start_s * scenario.SAMPLE_RATE)) - starts[lane_index][0][1]
    span = 16 * (1 << case["fft_log2n"]) * 4
    holding = [pair for pair in pairs.get(lane_index, []) if (unlock - pair["start"]) % (1 << 16) < span]
    if not holding:
        report.fail(f"monitor_late_unlock: no frame of lane {lane_index} holds RTL sample {unlock}")
        return
    pair = holding[0]
    position = ((unlock - pair["start"]) % (1 << 16)) / span
    report.note(f"monitor_late_unlock: unlock at {position:.2f} of pair {pair['tag']}, {pair['reason']}, "
                f"D = {pair['difference']}")
    if position < 0.75:
        report.fail(f"monitor_late_unlock: the unlock falls at {position:.2f} of its frame, not in the last quarter")
    if pair["reason"] != "flagged":
        report.fail(f"monitor_late_unlock: pair {pair['tag']} holding the unlock was {pair['reason']}, not flagged")
    # the RTL's own decision for that pair, and the monitor result just before it
    framer = dump.units("framer")[lane_index]
    decisions = [line for line in framer.get("K") if line[1] == pair["tag"]]
    if not decisions or decisions[-1][2] != 0:
        report.fail(f"monitor_late_unlock: the framer did not drop pair {pair['tag']}")
    elif not any(line[1] for line in framer.get("M") if decisions[-1][0] - 8 <= line[0] <= decisions[-1][0]):
        report.fail(f"monitor_late_unlock: pair {pair['tag']} was dropped without a monitor flag")


def check_dropouts(report, case, dump, pairs):
    """Lane 0 loses a pair at every drop-out and starts a kept pair within two frame times (4 N cycles at
    40 MHz) of the last record with z_ok low."""
    lost = [pair for pair in pairs.get(0, []) if pair["reason"] == "lost"]
    if len(lost) != 5:
        report.fail(f"tone_dropouts: lane 0 lost {len(lost)} pairs instead of 5")
    framer = dump.units("framer")[0]
    low = [line[0] for line in framer.get("Z") if line[1] == 1 and line[4] == 0]
    kept = [line[1] for line in framer.get("K") if low and line[0] > low[-1] and line[2] == 1]
    first = [line[0] for line in framer.get("F") if kept and line[1] == 1 and line[2] == 1 and line[3] == kept[0]]
    if not first:
        report.fail("tone_dropouts: lane 0 kept no pair after the last drop-out")
        return
    delay = first[-1] - low[-1]
    report.note(f"tone_dropouts: first sample of a kept pair {delay} cycles after the last record with z_ok low")
    if delay > 4 * (1 << case["fft_log2n"]):
        report.fail(f"tone_dropouts: kept pair starts {delay} cycles after the last record with z_ok low")


def check_expectations(report, case, dump, pairs, measured, starts=None):
    name = case["name"]
    if name in ("locked_40m", "locked_20m", "unlocked_31m25", "offset_high", "host_stalls", "decimated_frame",
                "capture_readback"):
        expected = scenario.Retimer().response(case["offset_hz"])
        gain, phase = 20 * np.log10(abs(expected)), np.degrees(np.angle(expected))
        for lane_index in range(2):
            if lane_index not in measured:
                report.fail(f"{name}: no transfer result for lane {lane_index}")
                continue
            got_gain, got_phase = measured[lane_index]
            error_phase = (got_phase - phase + 180) % 360 - 180
            if abs(got_gain - gain) > TRANSFER_TOLERANCE[0] or abs(error_phase) > TRANSFER_TOLERANCE[1]:
                report.fail(f"{name}: lane {lane_index} H {got_gain:+.3f} dB {got_phase:+.2f} degrees, retimer "
                            f"{gain:+.3f} dB {phase:+.2f} degrees")
    if name == "random_ideal":
        # both channels of a lane carry the same samples, so H is exactly 1
        for lane_index in range(2):
            if measured.get(lane_index) != (0.0, 0.0):
                report.fail(f"random_ideal: lane {lane_index} H {measured.get(lane_index)} instead of 0 dB, 0 degrees")
    if name == "out_of_range":
        for channel, tap in enumerate(dump.units("loop")):
            if any(record[3] for record in tap.get("T")):
                report.fail(f"out_of_range: channel {channel} became valid")
    if name == "monitor_late_unlock":
        check_late_unlock(report, case, dump, pairs, starts)
    if name.startswith("lock_loss"):
        flagged = [pair for pair in pairs.get(1, []) if pair["reason"] == "flagged"]
        if not flagged:
            report.fail(f"{name}: lane 1 never flagged a pair")
    if name == "tone_loss":
        lost = [pair for pair in pairs.get(0, []) if pair["reason"] == "lost"]
        if not lost:
            report.fail("tone_loss: lane 0 lost no pair")
        if any(pair["reason"] == "lost" for pair in pairs.get(1, [])):
            report.fail("tone_loss: lane 1 lost a pair")
    if name == "tone_dropouts":
        check_dropouts(report, case, dump, pairs)
    if name == "dco_loss":
        captures = dump.units("capture")
        if captures and len([word for word in captures[0].get("W") if word[2] == 1]) < 2:
            report.fail("dco_loss: ADC0 did not start a second epoch")
        if len(captures) > 1 and len([word for word in captures[1].get("W") if word[2] == 1]) != 1:
            report.fail("dco_loss: ADC1 restarted")
    for lane_index in range(2):
        kept = [pair for pair in pairs.get(lane_index, []) if pair["keep"]]
        if name in ("locked_40m", "locked_20m", "unlocked_31m25", "decimated_frame") and len(kept) < 2:
            report.fail(f"{name}: lane {lane_index} kept {len(kept)} pairs")


def check_sweep_expectations(report, case, expected):
    name = case["name"]
    if not name.startswith("sweep_"):
        return
    if expected is None:
        report.fail(f"{name}: no sweep result")
        return
    status = expected["status"]
    if name == "sweep_missing_tone":
        for point in range(len(status)):
            if status[point, 0] & (sweep.TIMEOUT | sweep.VALID) != sweep.TIMEOUT:
                report.fail(f"{name}: point {point} lane 0 status {status[point, 0]:#x}, not a timeout")
            if not status[point, 1] & sweep.VALID:
                report.fail(f"{name}: point {point} lane 1 status {status[point, 1]:#x}, not valid")
        if not any(status[point, 1] & sweep.CHECKED and not status[point, 1] & sweep.PASS
                   for point in range(len(status))):
            report.fail(f"{name}: lane 1 failed no checked point")
    if name == "sweep_image_flag":
        flags = [[bool(status[point, lane_index] & sweep.IMAGE) for lane_index in range(2)]
                 for point in range(len(status))]
        if flags != [[True, False], [True, False], [False, True]]:
            report.fail(f"{name}: image flags {flags}")
    if name == "sweep_random" and not all(status[index, lane_index] & sweep.VALID for index in range(len(status))
                                          for lane_index in range(2)):
        report.fail(f"{name}: a random-mode record is not valid")


def sdram_summary(dump):
    path = dump.directory / "sdram_model.txt"
    if not path.exists():
        return {}
    return {name: int(value) for name, value in (line.split() for line in path.read_text().splitlines() if line)}


def check_capture_expectations(report, case, dump, results):
    name = case["name"]
    if not name.startswith("capture_"):
        return
    summary = sdram_summary(dump)
    outcomes = [(result["model"].state, result["model"].cause, result["model"].pairs, result["checked"])
                for result in results]
    report.note(f"{name}: captures {[outcome[:3] for outcome in outcomes]}, SDRAM model {summary}")
    expected = {
        "capture_readback": [(sdram_capture.DONE, sdram_capture.CAUSE_NONE)],
        "capture_tone_loss": [(sdram_capture.ABORTED, sdram_capture.CAUSE_OUTPUT),
                              (sdram_capture.ABORTED, sdram_capture.CAUSE_DISARM)],
        "capture_pll_unlock": [(sdram_capture.ABORTED, sdram_capture.CAUSE_RESET),
                               (sdram_capture.DONE, sdram_capture.CAUSE_NONE)],
    }[name]
    if [outcome[:2] for outcome in outcomes] != expected:
        report.fail(f"{name}: captures ended as {[outcome[:2] for outcome in outcomes]}, expected {expected}")
        return
    for (state, cause, count, checked), (expected_state, _) in zip(outcomes, expected):
        if checked["header"] < 5:
            report.fail(f"{name}: only {checked['header']} header registers compared")
        if cause != sdram_capture.CAUSE_RESET and checked["words"] < min(count, 512):
            report.fail(f"{name}: only {checked['words']} of {count} pairs read back")
        if count == 0:
            report.fail(f"{name}: a capture wrote no pair")
    if name == "capture_pll_unlock" and summary.get("initializations", 0) < 2:
        report.fail(f"{name}: the SDRAM was initialized {summary.get('initializations')} times, not again")


# ENTRY

def check_case(case_dir, dump_dir):
    case_dir = pathlib.Path(case_dir)
    case = json.loads((case_dir / "case.json").read_text())
    dump = Dump(dump_dir)
    report = Report()
    fft_log2n = case["fft_log2n"]
    loop = dict(case["loop"])
    settings = chain.ChainSettings(fft_log2n=fft_log2n, recovery=loop, stimulus=case["stimulus"])
    framer = dict(case["framer"])

    for kind, count in COUNTS.items():
        found = len(dump.units(kind))
        if count is not None and found != count:
            report.fail(f"{kind}: {found} taps instead of {count}")

    starts = check_capture(report, dump, case_dir)
    check_timestamper(report, dump, {})
    loops = check_loop(report, dump, {"recovery": loop})
    check_chain(report, dump, settings)
    check_reference(report, dump, case["stimulus"])
    check_decimator(report, dump)
    pairs = check_framer(report, dump, loops, framer, fft_log2n)
    check_fft(report, dump, fft_log2n)
    reads = check_accumulator(report, dump, fft_log2n, case["average"])
    check_host(report, case, dump, reads)
    measured = check_transfer(report, case, dump, reads)
    check_stimulus(report, dump, stimulus_in_force(case))
    check_dac_pins(report, dump, allowed=2 if case["name"] in ("reset_dac", "reset_proc", "proc_clock_stop",
                                                               "capture_pll_unlock") else 0)
    capture_results = check_sdram_capture(report, case, dump)
    sweep_result = check_sweep(report, case, dump, reads)
    check_sweep_expectations(report, case, sweep_result)
    check_expectations(report, case, dump, pairs, measured, starts)
    check_capture_expectations(report, case, dump, capture_results)
    (pathlib.Path(dump_dir) / "check.txt").write_text("\n".join(report.notes + report.problems) + "\n")
    return report.problems


# RUN FIGURES

def run_summary(case_dir, result):
    """Figures of a long run for its record: simulated and wall time, the edge rate that each
    timestamper delivered, and the pairs each framer kept."""
    dump = Dump(result["dump"])
    lines = [f"wall_seconds {result['seconds']:.0f}"]
    simulated = [line for line in result["log"].splitlines() if "tb_top: simulated" in line]
    if simulated:
        lines.append(simulated[-1].split("tb_top: ")[1])
    for channel, tap in enumerate(dump.units("timestamper")):
        edges = tap.get("E")
        if len(edges) > 1:
            span = (edges[-1][0] - edges[0][0]) / 80e6
            lines.append(f"channel {channel}: {len(edges)} edges over {span * 1e6:.1f} us, "
                         f"{(len(edges) - 1) / span / 1e6:.3f} M edges/s")
    for lane_index, tap in enumerate(dump.units("framer")):
        decisions = tap.get("K")
        kept = sum(1 for line in decisions if line[2])
        lines.append(f"lane {lane_index}: {len(decisions)} pairs decided, {kept} kept")
    return "\n".join(lines) + "\n"


def check_capture_prefix(directory, registers):
    """The first pairs of the full-length capture and its header against the capture model, run
    on the writer's dumped inputs with a length that ends inside the dump."""
    report = Report()
    dump = Dump(directory)
    entries = captures(dump.units("capture_writer")[0])
    if len(entries) != 1:
        return [f"{len(entries)} captures in the dump"]
    entry = entries[0]
    taken = len(entry["pushed"]) - 16
    if taken < 1000:
        return [f"only {len(entry['pushed'])} pushes in the dump"]
    entry = dict(entry, length=taken, end=None, active=[])
    model = capture_model(entry)
    compare(report, "capture prefix words", [(word,) for word in model.record],
            [(word,) for word in entry["pushed"][:taken]])
    want = model.registers()
    got = {sdram_capture.REG_START: int(registers["start"]), sdram_capture.REG_OFFSET: int(registers["offset"]),
           sdram_capture.REG_FIRST: int(registers["first"])}
    for register, value in got.items():
        if value != want[register]:
            report.fail(f"capture register {register}: {value:#x}, model {want[register]:#x}")
    (pathlib.Path(directory) / "check.txt").write_text("\n".join(report.notes + report.problems) + "\n")
    return report.problems


# LANE RESTARTS

SINGLE_FRAME_TOLERANCE = (0.5, 3.0)   # dB and degrees, a result of one frame of N = 256
SHORTEST_PERIOD = 3.9375              # samples, the shortest loop period of a tone in range
SCATTER_CYCLES = 128                  # the 256 samples of gap_abort for TIE scatter and channel skew
LANE_COUNTERS = {0x07: "PAIRS_RANGE", 0x08: "LANE_STATUS", 0x09: "PAIRS_ARMED", 0x0A: "PAIRS_KEPT",
                 0x0B: "PAIRS_LOST", 0x0C: "PAIRS_FLAGGED", 0x0D: "PAIRS_RESTARTED"}
COLLISION = 1 << 6
LANE_BASE = 0x0200


def single_frame_errors(case, seed, change_us=80.0, length_us=200.0):
    """Errors in dB and degrees of every single-frame result of the model chain after a change from one offset of
    a sweep case to the other, on both lanes of the case's scenario with another noise seed. At 80 us the change
    falls on a whole number of cycles of 1.25 and 7.5 MHz, so the new tone has the phase of the chain's one
    anchor."""
    offsets = [entry[0] for entry in case["sweep"]["offsets"][:2]]
    count = int(length_us * 1e-6 * scenario.SAMPLE_RATE)
    start = int(case["stimulus_start_us"] * 1e-6 * scenario.DAC_RATE)
    first = int(change_us * 1e-6 * scenario.DAC_RATE)
    restart = int(change_us * PROC_MHZ) - chain.CAPTURE_LATENCY
    errors = []
    for before, after in (offsets, offsets[::-1]):
        settings = [{"mode": stimulus.MODE_SINE, "amplitude": 0x8000, "frequency": word, "phase": 0}
                    for word in (before, after)]
        codes = np.concatenate([np.full(start, 8192, dtype=np.int64), scenario.dac_codes_for(settings[0], count)])
        codes[first:] = scenario.dac_codes_for(settings[1], count)[:len(codes) - first]
        record = scenario.generate(scenario.Scenario(edge_rate=tuple(case["edge_rate"]), samples=count, seed=seed),
                                   codes)
        frequency = after * stimulus.DAC_RATE / (1 << 32)
        bin_index = int(round(frequency * (1 << case["fft_log2n"]) / min(case["edge_rate"])))
        response = scenario.Retimer().response(frequency)
        gain, phase = 20 * np.log10(abs(response)), np.degrees(np.angle(response))
        chain_settings = chain.ChainSettings(fft_log2n=case["fft_log2n"], recovery=dict(case["loop"]),
                                             stimulus=settings[1], lane=dict(gap=case["framer"]["gap"]))
        for lane_index in range(2):
            result = chain.run_lane(record.samples[2 * lane_index], record.samples[2 * lane_index + 1],
                                    chain_settings, restarts=[restart])
            armed = [index for index, pair in enumerate(result.pairs) if pair["arm_cycle"] >= restart]
            earlier = sum(1 for pair in result.pairs[:armed[0]] if pair["keep"]) if armed else len(result.sums[0])
            for (cross_in, power_in, _, _), (cross_out, power_out, _, _) in list(zip(*result.sums))[earlier:]:
                s_in, s_out = cross_in[bin_index - 1], cross_out[bin_index - 1]
                magnitude, angle = transfer.transfer_point((int(s_in.real), int(s_in.imag)),
                                                           (int(s_out.real), int(s_out.imag)),
                                                           int(power_in[bin_index - 1]),
                                                           int(power_out[bin_index - 1]))[:2]
                errors.append((magnitude / 256 - gain, (angle * 360 / 65536 - phase + 180) % 360 - 180))
    return np.array(errors)


def fresh_average_cycles(log2n, gap_abort):
    """Fewest cycles from a lane restart write to the swap of an average begun after it. The first pair armed
    after the restart starts gap_abort / 2 cycles later, less the scatter allowance, its frame spans N records of
    the shortest period, and its first bins leave the FFT 2 N cycles after the last sample, N / 4 bins before
    the swap."""
    size = 1 << log2n
    return gap_abort // 2 - SCATTER_CYCLES + int((size - 1) * SHORTEST_PERIOD / 2) + 2 * size + size // 4


def sweep_point_spans(report, case, dump):
    """(first cycle, lane restart write, end) of every point of the sweep, from the sweep tap."""
    taps = dump.units("sweep")
    if not taps:
        report.fail("sweep: no tap")
        return None
    tap = taps[0]
    released = tap.segments()[0][0]
    busy = [line for line in tap.get("B") if line[0] >= released]
    stop = next((cycle for cycle, level in busy[1:] if level == 0), None)
    if not busy or busy[0][1] != 1 or stop is None:
        report.fail("sweep: did not start and finish")
        return None
    writes = [line for line in tap.get("W") if busy[0][0] <= line[0] <= stop]
    lane_writes = [line[0] for line in writes if line[3]]
    if case["sweep"].get("random"):
        firsts = lane_writes[:1]
    else:
        firsts = [line[0] for line in writes if line[1] and line[4] == 1]
    spans = []
    for first, end in zip(firsts, firsts[1:] + [stop + 1]):
        restart = next((cycle for cycle in lane_writes if first <= cycle < end), None)
        if restart is None:
            report.fail(f"sweep: no lane restart write after the point starting at cycle {first}")
            return None
        spans.append((first, restart, end))
    return spans


def check_fresh_requests(report, case, dump):
    """No transfer request of a point comes before a new average can have swapped after its lane restart, so no
    record can hold frames from before it. The sweep checker takes its results from the acc_restart that the
    RTL issues, and would accept such a record."""
    spans = sweep_point_spans(report, case, dump)
    if spans is None:
        return
    least = fresh_average_cycles(case["fft_log2n"], case["framer"]["gap_abort"])
    requests = dump.units("sweep")[0].get("Q")
    earliest = None
    for point, (first, restart, end) in enumerate(spans):
        for cycle, lane_index, bin_index in (line for line in requests if first <= line[0] < end):
            earliest = cycle - restart if earliest is None else min(earliest, cycle - restart)
            if cycle - restart < least:
                report.fail(f"{case['name']}: point {point} lane {lane_index} requests bin {bin_index} "
                            f"{cycle - restart} cycles after its lane restart, before any new average "
                            f"({least} cycles)")
    report.note(f"{case['name']}: {len(spans)} points, first request {earliest} cycles after its lane restart, "
                f"a new average needs {least}")


def sweep_window(case, dump):
    """Record words read through the result window, by point and word."""
    window, point = {}, None
    for (words, opcode, tag, status), response in pair_commands(case, dump):
        address = words[0] & 0xFFFF
        if opcode == host.REGISTER_WRITE and address == 0x0390:
            point = words[1] & 0xFF
        elif (opcode == host.REGISTER_READ and 0x0391 <= address <= 0x0394 and point is not None
              and response is not None and response["data"]):
            window[(point, address - 0x0391)] = response["data"][0]
    return window


def lane_records(report, case, dump):
    """(point, lane, magnitude word, status) of every record, each of which must have been read."""
    window = sweep_window(case, dump)
    records = []
    for point in range(len(case["sweep"]["offsets"])):
        for lane_index in range(2):
            words = [window.get((point, 2 * lane_index + half)) for half in range(2)]
            if None in words:
                report.fail(f"{case['name']}: record of point {point} lane {lane_index} not read")
                continue
            records.append((point, lane_index, words[0], words[1] >> 16))
    return records


def check_settle_records(report, case, dump):
    """Every record against the retimer of the samples at its own point's offset."""
    offsets = case["sweep"]["offsets"]
    misses = 0
    records = lane_records(report, case, dump)
    for point, lane_index, word, status in records:
        frequency = offsets[point][0] * stimulus.DAC_RATE / (1 << 32)
        response = scenario.Retimer().response(frequency)
        gain, phase = 20 * np.log10(abs(response)), np.degrees(np.angle(response))
        got_gain, got_phase = signed16(word) / 256, signed16(word >> 16) * 360 / 65536
        error_phase = (got_phase - phase + 180) % 360 - 180
        if not status & sweep.VALID:
            problem = f"status {status:#x}, not valid"
        elif abs(got_gain - gain) > SINGLE_FRAME_TOLERANCE[0] or abs(error_phase) > SINGLE_FRAME_TOLERANCE[1]:
            problem = f"H {got_gain:+.3f} dB {got_phase:+.2f} degrees"
        else:
            report.note(f"{case['name']}: point {point} lane {lane_index} H {got_gain:+.3f} dB {got_phase:+.2f} "
                        f"degrees at {frequency / 1e6:.3f} MHz")
            continue
        misses += 1
        report.fail(f"{case['name']}: point {point} lane {lane_index} at {frequency / 1e6:.3f} MHz {problem}, "
                    f"retimer {gain:+.3f} dB {phase:+.2f} degrees")
    if misses:
        report.fail(f"{case['name']}: {misses} of {len(records)} records wrong")


def check_timeout_records(report, case, dump):
    """A TIMEOUT below the fewest cycles to a new average leaves every record of every lane timed out."""
    least = fresh_average_cycles(case["fft_log2n"], case["framer"]["gap_abort"])
    if case["sweep"]["timeout"] >= least:
        report.fail(f"{case['name']}: TIMEOUT {case['sweep']['timeout']} allows a new average ({least} cycles)")
    misses = 0
    records = lane_records(report, case, dump)
    for point, lane_index, word, status in records:
        if status & (sweep.TIMEOUT | sweep.VALID) != sweep.TIMEOUT:
            misses += 1
            report.fail(f"{case['name']}: point {point} lane {lane_index} status {status:#x} H "
                        f"{signed16(word) / 256:+.3f} dB, not timed out")
    if misses:
        report.fail(f"{case['name']}: {misses} of {len(records)} records not timed out")


def counter_snapshots(case, dump):
    """Lane counter reads grouped by the time of their command, with the restarts that the script makes
    between two groups per lane. A stimulus write restarts both lanes, LANE_CONTROL bit 1 its lane, and an
    ADC data clock hold (stop and return) the lane of that ADC once, because no pair may be armed on the
    records that drain after adc_up falls."""
    reads = {}
    restarts = []
    held = set()
    events = list(case["events"])
    for adc, start, stop in case["dco_losses"]:
        events += [(start * 1e6, "dco", (adc, False)), (stop * 1e6, "dco", (adc, True))]
    for time_us, method, arguments in sorted(events, key=lambda event: event[0]):
        address = arguments[0] if arguments else 0
        if method == "read" and (address & ~0x40) - LANE_BASE in LANE_COUNTERS:
            reads.setdefault(time_us, []).append(address)
        elif method == "write" and STIMULUS_BASE <= address <= STIMULUS_BASE + 5:
            restarts.append((time_us, (0, 1), "stimulus write"))
        elif method == "write" and address & ~0x40 == LANE_BASE and arguments[1] & 2:
            restarts.append((time_us, ((address >> 6) & 1,), "lane restart"))
        elif method == "dco" and not arguments[1]:
            held.add(arguments[0])
        elif method == "dco" and arguments[0] in held:
            held.discard(arguments[0])
            restarts.append((time_us, (arguments[0],), "ADC hold"))
    values = {}
    commands = iter(pair_commands(case, dump))
    for time_us in sorted(reads):
        values[time_us] = {}
        for address in reads[time_us]:
            for (words, opcode, tag, status), response in commands:
                if opcode == host.REGISTER_READ and words[0] & 0xFFFF == address:
                    break
            else:
                return None
            values[time_us][address] = response["data"][0] if response and response["data"] else None
    return values, restarts


def check_restart_counters(report, case, dump):
    """Lane counters across each restart: PAIRS_RESTARTED up by one per restart, no pair lost, out of range or
    colliding, and the pair counts adding up to PAIRS_ARMED (less one while a pair is undecided)."""
    found = counter_snapshots(case, dump)
    if found is None:
        report.fail(f"{case['name']}: a counter read has no response")
        return
    values, restarts = found
    times = sorted(values)
    for before, after in zip(times, times[1:]):
        causes = [restart for restart in restarts if before < restart[0] < after]
        for lane_index in range(2):
            base = LANE_BASE + 0x40 * lane_index
            old, new = values[before], values[after]
            if any(old.get(base + register) is None or new.get(base + register) is None for register in LANE_COUNTERS):
                report.fail(f"{case['name']}: lane {lane_index} counters not read at {before} and {after} us")
                continue
            change = {name: new[base + register] - old[base + register] for register, name in LANE_COUNTERS.items()}
            expected = sum(1 for restart in causes if lane_index in restart[1])
            label = f"{case['name']}: lane {lane_index} from {before} to {after} us ({', '.join(c[2] for c in causes)})"
            if change["PAIRS_RESTARTED"] != expected:
                report.fail(f"{label}: PAIRS_RESTARTED {change['PAIRS_RESTARTED']:+d}, expected {expected:+d}")
            for name in ("PAIRS_LOST", "PAIRS_RANGE"):
                if change[name]:
                    report.fail(f"{label}: {name} {change[name]:+d}, expected +0")
            if new[base + 0x08] & COLLISION:
                report.fail(f"{label}: LANE_STATUS {new[base + 0x08]:#x} shows a collision")
            decided = sum(new[base + register] for register in (0x07, 0x0A, 0x0B, 0x0C, 0x0D))
            if new[base + 0x09] - decided not in (0, 1):
                report.fail(f"{label}: {new[base + 0x09]} pairs armed, {decided} decided")
            report.note(f"{label}: " + ", ".join(f"{name} {value:+d}" for name, value in change.items()
                                                 if name != "LANE_STATUS"))


def check_first_pair_after_restart(report, case, dump):
    """After each stimulus write or lane restart, the first pair armed after it (the decision with acc_restart)
    is kept and starts its frames within the restart hold, gap_abort / 2 cycles and the scatter allowance of the
    framer's restart."""
    _, restarts = counter_snapshots(case, dump) or (None, [])
    bound = lane.RESTART_HOLD + case["framer"]["gap_abort"] // 2 + SCATTER_CYCLES
    framers = dump.units("framer")
    for time_us, lanes, cause in restarts:
        if cause == "ADC hold":
            continue
        for lane_index in lanes:
            tap = framers[lane_index]
            cycle = int(time_us * PROC_MHZ)
            restart = next((line[0] for line in tap.get("R") if cycle <= line[0] < cycle + 2 * PROC_MHZ), None)
            label = f"{case['name']}: lane {lane_index} {cause} at {time_us} us"
            if restart is None:
                report.fail(f"{label}: no framer restart within 2 us")
                continue
            decision = next((line for line in tap.get("K") if line[0] > restart and line[3]), None)
            if decision is None:
                report.fail(f"{label}: no pair armed after the restart at cycle {restart} was decided")
                continue
            if not decision[2]:
                report.fail(f"{label}: pair {decision[1]}, the first armed after the restart at cycle {restart}, "
                            f"dropped at cycle {decision[0]}")
            starts = [line[0] for line in tap.get("F") if line[0] > restart and line[2] and line[3] == decision[1]]
            kept = next((line for line in tap.get("K") if line[0] > restart and line[2]), None)
            first_kept = [line[0] for line in tap.get("F") if kept and line[0] > restart and line[2]
                          and line[3] == kept[1]]
            if len(first_kept) != 2:
                report.fail(f"{label}: no kept pair with two frames after the restart at cycle {restart}")
                continue
            delay = max(first_kept) - restart
            report.note(f"{label}: restart at cycle {restart}, pair {decision[1]} first armed "
                        f"(starts {[start - restart for start in starts]}), first kept pair {kept[1]} starts "
                        f"{delay} cycles after it")
            if delay > bound:
                report.fail(f"{label}: first kept pair {kept[1]} starts {delay} cycles after the restart, "
                            f"more than {bound}")


PROC_MHZ = 80


def check_restart_case(case_dir, dump_dir):
    """The lane restart expectations of one case, written to restart.txt beside the dump."""
    case = json.loads((pathlib.Path(case_dir) / "case.json").read_text())
    dump = Dump(dump_dir)
    report = Report()
    if case.get("sweep"):
        check_fresh_requests(report, case, dump)
    if case["name"] == "sweep_settle_zero":
        check_settle_records(report, case, dump)
    elif case["name"] == "sweep_short_timeout":
        check_timeout_records(report, case, dump)
    elif case["name"] == "stimulus_write_restart":
        check_restart_counters(report, case, dump)
        check_first_pair_after_restart(report, case, dump)
    (pathlib.Path(dump_dir) / "restart.txt").write_text("\n".join(report.notes + report.problems) + "\n")
    return report.problems
