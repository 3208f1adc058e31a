import os
import pathlib
import shutil
import subprocess
import sys

import numpy as np
import pytest

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

from jta import decimator  # noqa: E402

# JTA_RTL names another tree of the design, for a run against a copy
RTL = pathlib.Path(os.environ.get("JTA_RTL", ROOT)) / "rtl" / "decimator"
HERE = pathlib.Path(__file__).resolve().parent
BUILD = ROOT / "build" / os.environ.get("JTA_BUILD", "decimator")
SOURCES = [RTL / "decimator_channel.sv", RTL / "decimator_pair.sv", RTL / "decimator_regs.sv"]


def tool(name):
    path = shutil.which(name)
    if path is None:
        pytest.fail(f"{name} is not installed")
    return path


def signed16(text):
    if "x" in text.lower() or "z" in text.lower():
        return None
    value = int(text, 16)
    return value - (1 << 16) if value >= 1 << 15 else value


# STIMULUS

def channel_records(rng, cycles, period, offset, amplitude, losses=(), first_cycle=20):
    """Records of one channel: edges every period samples from offset, with slow sine jitter and noise."""
    records = {}
    cycle_before = -1
    count = int((2 * (cycles - first_cycle - 40)) / period)
    times = offset + period * np.arange(count)
    tie = amplitude * np.sin(2 * np.pi * times / 9000.0) + rng.normal(0, 3.0, count)
    ref = 20000 * np.sin(2 * np.pi * times / 9000.0 + 0.3)
    for index, time in enumerate(times):
        cycle = max(first_cycle + int(time // 2), cycle_before + 1)
        if cycle >= cycles - 30:
            break
        cycle_before = cycle
        ok = not any(start <= cycle < end for start, end in losses)
        records[cycle] = (int(np.clip(round(tie[index]), -32768, 32767)), int(round(ref[index])), ok,
                          int(time) & 0xFFFF)
    return records


def vector_lines(cycles, inputs, writes, reads, resets):
    write_at = {cycle: (word, data) for cycle, word, data in writes}
    read_at = dict(reads)
    lines = []
    for cycle in range(cycles):
        fields = [int(cycle in resets)]
        if cycle in write_at:
            fields += [1, 1, f"{write_at[cycle][0]:x}", f"{write_at[cycle][1]:x}"]
        elif cycle in read_at:
            fields += [1, 0, f"{read_at[cycle]:x}", "0"]
        else:
            fields += [0, 0, "0", "0"]
        for c in range(2):
            record = inputs[c].get(cycle)
            if record is None:
                fields += [0, "0", "0", 0, "0"]
            else:
                tie, ref, ok, time = record
                fields += [1, f"{tie & 0xFFFF:x}", f"{ref & 0xFFFF:x}", int(ok), f"{time:x}"]
        lines.append(" ".join(str(field) for field in fields))
    return lines


def simulate(name, cycles, inputs, writes, reads, resets):
    BUILD.mkdir(parents=True, exist_ok=True)
    vectors = BUILD / f"{name}.vec"
    log = BUILD / f"{name}.log"
    image = BUILD / "tb_decimator.vvp"
    vectors.write_text(f"{cycles}\n" + "\n".join(vector_lines(cycles, inputs, writes, reads, resets)) + "\n")
    if log.exists():
        log.unlink()
    subprocess.run([tool("iverilog"), "-g2012", "-o", str(image), "-s", "tb_decimator", *map(str, SOURCES),
                    str(HERE / "tb_decimator.sv")], check=True)
    subprocess.run([tool("vvp"), "-n", str(image), f"+vectors={vectors}", f"+log={log}"], check=True,
                   stdout=subprocess.DEVNULL)
    rows = [line.split() for line in log.read_text().splitlines()]
    assert len(rows) == cycles, "simulation log is short"
    return rows


def parse(rows):
    outputs = [[], []]
    changes, overflows, read_data = [], [], []
    for cycle, row in enumerate(rows):
        for c in range(2):
            valid, tie, ref, ok, time = row[5 * c: 5 * c + 5]
            assert valid in "01", f"unknown d_valid[{c}] in cycle {cycle}"
            if valid == "1":
                outputs[c].append((cycle, signed16(tie), signed16(ref), int(ok), int(time, 16)))
        assert row[10] in "01" and "x" not in row[11], f"unknown status output in cycle {cycle}"
        if row[10] == "1":
            changes.append(cycle)
        for c in range(2):
            if row[11][1 - c] == "1":
                overflows.append((cycle, c))
        read_data.append(row[12])
    return outputs, sorted(overflows), changes, read_data


def compare(cycles, inputs, writes=(), reads=(), resets=(), name="case"):
    expected, overflows, changes, read_data, pair = decimator.run_with_registers(cycles, inputs, writes, reads,
                                                                                resets, stages=2)
    rows = simulate(name, cycles, inputs, writes, reads, resets)
    actual, actual_overflows, actual_changes, actual_reads = parse(rows)

    problems = []
    for c in range(2):
        want = [tuple(int(field) for field in record) for record in expected[c]]
        if want != actual[c]:
            wrong = next(index for index in range(min(len(want), len(actual[c])) + 1)
                         if index >= min(len(want), len(actual[c])) or want[index] != actual[c][index])
            problems.append(f"channel {c}: {len(want)} records in the model, {len(actual[c])} in the RTL, first "
                            f"difference at record {wrong}: model {want[wrong:wrong + 1]}, "
                            f"rtl {actual[c][wrong:wrong + 1]}")
    if sorted(overflows) != actual_overflows:
        problems.append(f"overflow pulses: model {sorted(overflows)[:5]}, rtl {actual_overflows[:5]}")
    if changes != actual_changes:
        problems.append(f"setting changes: model {changes}, rtl {actual_changes}")
    for cycle, value in read_data:
        if "x" in actual_reads[cycle].lower() or int(actual_reads[cycle], 16) != value:
            problems.append(f"register read in cycle {cycle}: model {value:x}, rtl {actual_reads[cycle]}")
            break
    assert not problems, "\n".join(problems)
    return expected, overflows, changes, pair


# STATIC CHECKS

def test_lint():
    verilator = tool("verilator")
    for top in ("decimator_pair", "decimator_regs"):
        result = subprocess.run([verilator, "--lint-only", "-Wall", "--top-module", top, *map(str, SOURCES)],
                                capture_output=True, text=True)
        assert result.returncode == 0, result.stderr


# MODEL

def test_filter_taps():
    taps = decimator.cic_taps()
    assert len(taps) == decimator.TAPS == 61
    assert taps.sum() == 1 << decimator.GAIN_LOG2
    assert np.array_equal(taps, taps[::-1])
    assert decimator.response(0.0, 20e6) == 1.0
    assert decimator.response(20e6 / 16, 20e6) < 1e-12


def test_pair_model_matches_filter():
    rng = np.random.default_rng(3)
    cycles = 6000
    records = channel_records(rng, cycles, 5.0, 100.0, 3000)
    other = channel_records(rng, cycles, 5.0, 102.6, 3000)
    pair = decimator.DecimatorPair()
    outputs, _ = pair.run(cycles, [records, other], [(5, 1, 2, 64)])
    for c, stream in enumerate((records, other)):
        assert outputs[c][0][3] == 0                     # marker of the setting change
        groups = outputs[c][1:]
        ties = np.array([stream[cycle][0] for cycle in sorted(stream)])
        times = [stream[cycle][3] for cycle in sorted(stream)]
        first = times.index(groups[0][4]) - 79           # first input of the alignment group
        full, ends = decimator.decimate(ties, first)
        words, _ = decimator.output_word(full, 2)
        count = len(groups)
        assert count > 50
        assert [record[1] for record in groups] == list(words[:count])
        assert [record[4] for record in groups] == [times[end] for end in ends[:count]]


def test_groups_cover_common_span():
    rng = np.random.default_rng(4)
    cycles = 5000
    period = 6.4
    inputs = [channel_records(rng, cycles, period, 50.0, 100), channel_records(rng, cycles, period, 53.0, 100)]
    outputs, _ = decimator.DecimatorPair(decimated=0).run(cycles, inputs, [(5, 1, 0, 64)])
    pairs = list(zip(outputs[0], outputs[1]))
    assert len(pairs) > 20
    for record_a, record_b in pairs:
        difference = ((record_b[4] - record_a[4] + 0x8000) & 0xFFFF) - 0x8000
        assert abs(difference) <= period + 1


# MODEL AGAINST RTL

def events_case(rng, cycles, period):
    losses_b = [(6000, 6080)]
    losses_a = [(10400, 10420), (10500, 10600)]
    inputs = [channel_records(rng, cycles, period, 7.0, 6000, losses_a),
              channel_records(rng, cycles, period, 9.5, 6000, losses_b)]
    writes = [
        (400, decimator.REG_CONTROL, 0x01),
        (3003, decimator.REG_ALIGN_GAP, 200),
        (8000, decimator.REG_CONTROL, 0x21),
        (12000, decimator.REG_CONTROL, 0x31),
        (14500, decimator.REG_OVERFLOW, 0x1),
        (15000, decimator.REG_CONTROL, 0x11),
        (15900, decimator.REG_OVERFLOW, 0xF),
        (18000, decimator.REG_CONTROL, 0x01),
        (18002, decimator.REG_CONTROL, 0x01),
        (21000, decimator.REG_CONTROL, 0x01),
        (26000, decimator.REG_CONTROL, 0x00),
        (27000, 0x3F, 0xFFFFFFFF),
    ]
    resets = {19500, 19501}
    busy = {cycle for cycle, _, _ in writes} | resets
    reads = [(cycle, int(rng.integers(0, 8))) for cycle in range(7, cycles - 5, 97) if cycle not in busy]
    # an access in the first cycle after the reset ends
    writes.append((19502, decimator.REG_CONTROL, 0x01))
    return inputs, writes, reads, resets


@pytest.mark.parametrize("period", [2.0, 4.0, 8.0], ids=["one-per-cycle", "40MHz", "20MHz"])
def test_pair_matches_model(period):
    rng = np.random.default_rng(int(period * 10))
    cycles = 28000
    inputs, writes, reads, resets = events_case(rng, cycles, period)
    expected, overflows, changes, _ = compare(cycles, inputs, writes, reads, resets, f"events_{period:g}")

    # the case must reach every path it is meant to test
    for c in range(2):
        decimated = [record for record in expected[c] if record[3] == 1 and 400 < record[0] < 26000]
        markers = [record for record in expected[c] if record[3] == 0 and 400 < record[0] < 26000]
        assert len(decimated) > 200 and len(markers) >= 4
    assert overflows and len(changes) >= 7


def test_burst_and_gaps_match_model():
    rng = np.random.default_rng(8)
    cycles = 9000
    inputs = []
    for c in range(2):
        records = {}
        cycle, time = 30, 40 + c
        while cycle < cycles - 40:
            step = int(rng.choice([1, 1, 1, 2, 3, 17]))
            cycle += step
            time += 2 * step
            records[cycle] = (int(rng.integers(-32768, 32768)), int(rng.integers(-32768, 32768)),
                              bool(rng.random() > 0.0005), time & 0xFFFF)
        inputs.append(records)
    writes = [(10, decimator.REG_CONTROL, 0x31), (4000, decimator.REG_CONTROL, 0x01)]
    compare(cycles, inputs, writes, name="bursts")


def test_seek_at_every_phase_matches_model():
    # losses and setting changes at random offsets, so that a seek meets a group in each stage of the
    # integrators and combs, and in the cycle the group leaves
    rng = np.random.default_rng(12)
    cycles = 60000
    losses = [[], []]
    writes = [(10, decimator.REG_CONTROL, 0x01)]
    shift = 0
    cycle = 400
    while cycle < cycles - 400:
        cycle += int(rng.integers(200, 280))
        kind = int(rng.integers(0, 3))
        if kind == 2:
            shift ^= 1
            writes.append((cycle, decimator.REG_CONTROL, 0x01 | shift << 4))
        else:
            losses[kind].append((cycle, cycle + 1))
    inputs = [channel_records(rng, cycles, 2.7, 11.0, 2000, losses[0]),
              channel_records(rng, cycles, 2.7, 12.5, 2000, losses[1])]
    _, _, _, pair = compare(cycles, inputs, writes, name="seeks")

    # groups dropped in the cycle they were due to leave, on a channel with no marker in that cycle
    killed = pair.killed
    leaving = [(seek, c) for seek, c, due in killed if due == seek + 1 and seek - 1 not in inputs[c]]
    assert len(killed) > 50 and len(leaving) >= 2


def test_stream_interface():
    rng = np.random.default_rng(21)
    cycles = 4000
    streams = []
    for c in range(2):
        records = channel_records(rng, cycles, 6.0, 30.0 + c, 500, [(2000, 2003)] if c else [])
        order = sorted(records)
        streams.append({
            "cycle": np.array(order), "z_tie": np.array([records[k][0] for k in order]),
            "z_ref": np.array([records[k][1] for k in order]), "z_ok": np.array([records[k][2] for k in order]),
            "z_time": np.array([records[k][3] for k in order]), "ideal_time": np.array(order) * 7,
        })
    results = decimator.DecimatorPair(decimated=1, tie_shift=2).run_streams(streams)
    inputs = [{int(k): (int(s["z_tie"][i]), int(s["z_ref"][i]), bool(s["z_ok"][i]), int(s["z_time"][i]))
               for i, k in enumerate(s["cycle"])} for s in streams]
    direct, _ = decimator.DecimatorPair().run(cycles, inputs, [(0, 1, 2, 64)])
    for c in range(2):
        assert [tuple(record) for record in direct[c]] == list(zip(*(results[c][name].tolist() for name in
                                                                      ("cycle", "z_tie", "z_ref", "z_ok", "z_time"))))
        groups = results[c]["z_ok"] == 1
        assert groups.sum() > 20
        # the ideal time of a group is that of its last record, which reached the pair 12 cycles before it left
        last = results[c]["cycle"][groups] - decimator.DECIMATED_LATENCY
        assert np.array_equal(results[c]["ideal_time"][groups], last * 7)


def test_documented_figures():
    droop = {(rate, offset): value for rate, offset, value in decimator.droop_table()}
    assert round(droop[(20e6, 100e3)], 3) == -0.365
    assert round(droop[(40e6, 100e3)], 3) == -0.091
    assert round(decimator.alias_rejection(20e6, 100e3), 1) == 84.7
    assert round(decimator.folded_noise(20e6, 100e3), 1) == -80.6


# 1 KHZ RANGE AGAINST RTL

LOW_CONTROL = decimator.LOW_RANGE | 2 << 4


def emitted(outputs, channel, after=0, latency=decimator.LOW_RANGE_LATENCY):
    """Cycles in which the last record of each emitted group reached the pair, after a given cycle."""
    return [record[0] - latency for record in outputs[channel] if record[3] == 1 and record[0] - latency > after]


def model_outputs(cycles, inputs, writes, resets=()):
    outputs, _, _, _, pair = decimator.run_with_registers(cycles, inputs, writes, (), resets, stages=2)
    return outputs, pair


def register_reads(rng, cycles, writes, resets=(), every=97):
    busy = {cycle for cycle, _, _ in writes} | set(resets)
    return [(cycle, int(rng.integers(0, 8))) for cycle in range(7, cycles - 5, every) if cycle not in busy]


def killed_within(pair, seek, latency=decimator.LOW_RANGE_LATENCY):
    """Whether a seek in this cycle dropped a group whose sequence had started."""
    return any(when == seek and 0 < due - when < latency for when, _, due in pair.killed)


@pytest.mark.parametrize("period, cycles", [(2.0, 10000), (4.0, 18000), (8.0, 34000)],
                         ids=["one-per-cycle", "half", "quarter"])
def test_low_range_matches_model(period, cycles):
    rng = np.random.default_rng(int(period * 100))
    loss = cycles // 2
    inputs = [channel_records(rng, cycles, period, 7.0, 5000),
              channel_records(rng, cycles, period, 9.5, 5000, [(loss, loss + 8)])]
    writes = [(10, decimator.REG_CONTROL, LOW_CONTROL)]
    reads = register_reads(rng, cycles, writes)
    expected, overflows, changes, pair = compare(cycles, inputs, writes, reads, name=f"low_{period:g}")

    # outputs before and after the loss, one per 256 records, and the first after the new start 1,280 records on
    spacing = int(256 * period) & 0xFFFF
    for c in range(2):
        groups = [record for record in expected[c] if record[3] == 1]
        before = [record for record in groups if record[0] < loss]
        after = [record for record in groups if record[0] > loss]
        assert len(before) >= 8 and len(after) >= 3, (c, len(before), len(after))
        for part in (before, after):
            assert all((later[4] - earlier[4]) & 0xFFFF == spacing for earlier, later in zip(part, part[1:]))
        last = sorted(inputs[c])[seek_start_record(inputs, c, loss, pair.start) + 1279]
        assert after[0][0] == last + decimator.LOW_RANGE_LATENCY and after[0][4] == inputs[c][last][3]
    assert not overflows and len(changes) == 1


def test_low_range_changes_mid_sequence():
    # Range changes land inside the sequence of a group that would be sent: 2 to 3 (no change in force), 2 to 1,
    # 1 to 2 and 2 to 0. One record per cycle, so first-stage groups end exactly 16 cycles apart.
    rng = np.random.default_rng(31)
    horizon = 16000
    inputs = [channel_records(rng, horizon, 2.0, 7.0, 5000), channel_records(rng, horizon, 2.0, 9.0, 5000)]

    writes = [(10, decimator.REG_CONTROL, LOW_CONTROL)]
    outputs, _ = model_outputs(2200, inputs, writes)
    kept_through = emitted(outputs, 0)[1]
    same_range = kept_through + 10
    writes.append((same_range, decimator.REG_CONTROL, LOW_CONTROL | 1))

    outputs, _ = model_outputs(same_range + 800, inputs, writes)
    to_middle = emitted(outputs, 0, same_range + 100)[0] + 14
    writes.append((to_middle, decimator.REG_CONTROL, 0x21))

    outputs, _ = model_outputs(to_middle + 600, inputs, writes)
    to_low = emitted(outputs, 0, to_middle, decimator.DECIMATED_LATENCY)[1] + 8
    writes.append((to_low, decimator.REG_CONTROL, LOW_CONTROL))

    outputs, _ = model_outputs(to_low + 2000, inputs, writes)
    to_full = emitted(outputs, 0, to_low)[1] + 18
    writes.append((to_full, decimator.REG_CONTROL, 0x20))
    writes.append((to_full + 300, decimator.REG_CONTROL, LOW_CONTROL))

    cycles = to_full + 2000
    reads = register_reads(rng, cycles, writes, every=89) + [(same_range + 1, decimator.REG_CONTROL)]
    expected, _, changes, pair = compare(cycles, inputs, writes, sorted(reads), name="low_changes")

    for c in range(2):
        assert kept_through + decimator.LOW_RANGE_LATENCY in [record[0] for record in expected[c] if record[3]]
    assert len(changes) == 5
    for write in (to_middle, to_low, to_full):
        assert killed_within(pair, write + 1), write
    assert [record for record in expected[0] if record[3] == 1 and record[0] > to_full + 300]


def seek_start_record(inputs, channel, after, start):
    cycles = sorted(cycle for cycle in inputs[channel] if cycle > after)
    first = next(cycle for cycle in cycles if decimator.after_start(inputs[channel][cycle][3], start))
    return sorted(inputs[channel]).index(first)


def saturate_group(inputs, channel, start_index, group):
    # four full-scale words at the centre of the group's window saturate its word at s = 3 and no other
    cycles = sorted(inputs[channel])
    centre = start_index + 16 * group + 15 - (decimator.TAPS - 1) // 2
    for index in range(centre - 2, centre + 2):
        _, ref, ok, time = inputs[channel][cycles[index]]
        inputs[channel][cycles[index]] = (32767, ref, ok, time)


def saturated_groups(inputs, channel, start_index, shift=3):
    ties = [inputs[channel][cycle][0] for cycle in sorted(inputs[channel])]
    _, saturated, _ = decimator.first_stage_words(ties[start_index:], shift)
    return np.flatnonzero(saturated).tolist()


def test_overflow_first_output_window():
    # A saturated first-stage word of group 18 after the start enters no output and leaves OVERFLOW clear, and one
    # of group 19 sets it. Each channel gets one of them, then the other after a loss and a new start.
    rng = np.random.default_rng(41)
    cycles = 5200
    inputs = [channel_records(rng, cycles, 2.0, 7.0, 0), channel_records(rng, cycles, 2.0, 9.0, 0)]
    writes = [(10, decimator.REG_CONTROL, 0x32)]
    _, pair = model_outputs(600, inputs, writes)
    starts = [seek_start_record(inputs, c, 10, pair.start) for c in range(2)]
    for channel, group in ((0, 18), (1, 19)):
        saturate_group(inputs, channel, starts[channel], group)
        assert saturated_groups(inputs, channel, starts[channel]) == [group]

    loss = sorted(inputs[0])[starts[0] + 16 * 30]
    first_read = loss - 40
    inputs[0][loss] = inputs[0][loss][:2] + (False, inputs[0][loss][3])
    writes.append((first_read + 2, decimator.REG_OVERFLOW, 0x3))
    _, pair = model_outputs(loss + 600, inputs, writes)
    restarts = [seek_start_record(inputs, c, loss, pair.start) for c in range(2)]
    for channel, group in ((0, 19), (1, 18)):
        saturate_group(inputs, channel, restarts[channel], group)
        assert saturated_groups(inputs, channel, restarts[channel])[-1] == group

    second_read = sorted(inputs[0])[restarts[0] + 16 * 30]
    reads = [(first_read, decimator.REG_OVERFLOW), (first_read + 4, decimator.REG_OVERFLOW),
             (second_read, decimator.REG_OVERFLOW), (second_read + 1, decimator.REG_STATUS)]
    compare(cycles, inputs, writes, reads, name="low_overflow")
    _, _, _, read_data, _ = decimator.run_with_registers(cycles, inputs, writes, reads, stages=2)
    assert [value for _, value in read_data[:3]] == [0x2, 0x0, 0x1]


def test_low_range_reset_with_access_after():
    # rst_proc for two cycles inside the sequence of a group that would be sent, with a CONTROL write in the first
    # cycle after it, and later inside a first-stage sequence with a read there. One half record per cycle.
    rng = np.random.default_rng(51)
    horizon = 14000
    inputs = [channel_records(rng, horizon, 4.0, 7.0, 5000), channel_records(rng, horizon, 4.0, 9.5, 5000)]
    writes = [(10, decimator.REG_CONTROL, LOW_CONTROL)]
    outputs, _ = model_outputs(4000, inputs, writes)
    first_reset = emitted(outputs, 0)[1] + 12
    resets = [first_reset, first_reset + 1]
    writes.append((first_reset + 2, decimator.REG_CONTROL, LOW_CONTROL))

    _, pair = model_outputs(first_reset + 600, inputs, writes, resets)
    start = seek_start_record(inputs, 0, first_reset + 2, pair.start)
    second_reset = sorted(inputs[0])[start + 16 * 100 + 15] + 8
    resets += [second_reset, second_reset + 1]
    writes.append((second_reset + 40, decimator.REG_CONTROL, LOW_CONTROL))

    cycles = second_reset + 3800
    reads = register_reads(rng, cycles, writes, resets) + [(second_reset + 2, decimator.REG_CONTROL)]
    expected, _, changes, _ = compare(cycles, inputs, writes, sorted(reads), resets, name="low_reset")
    _, _, _, read_data, _ = decimator.run_with_registers(cycles, inputs, writes, sorted(reads), resets, stages=2)
    assert dict(read_data)[second_reset + 3] == 0
    for c in range(2):
        late = [record for record in expected[c] if record[3] == 1 and record[0] > second_reset]
        assert len(late) >= 2
        assert any(record[3] == 1 and first_reset < record[0] < second_reset for record in expected[c])


def test_low_range_seek_at_every_step():
    # Losses on each channel and shift changes, each placed at a later step of the group that would be sent next,
    # from the cycle its last record arrives to the cycle it would leave.
    rng = np.random.default_rng(61)
    kinds = ("loss_a", "loss_b", "control")
    steps = range(0, decimator.LOW_RANGE_LATENCY + 1)
    base = 600
    probe = 4000

    # cycles from an event of each kind to the first group sent after it
    clean = [channel_records(rng, probe, 2.0, 7.0, 2000), channel_records(rng, probe, 2.0, 9.0, 2000)]
    lead = {}
    for kind in kinds:
        inputs = [dict(records) for records in clean]
        writes = [(10, decimator.REG_CONTROL, LOW_CONTROL)]
        if kind == "control":
            writes.append((base, decimator.REG_CONTROL, LOW_CONTROL | 1 << 4))
        else:
            channel = kinds.index(kind)
            inputs[channel][base] = inputs[channel][base][:2] + (False, inputs[channel][base][3])
        outputs, _ = model_outputs(probe, inputs, writes)
        lead[kind] = emitted(outputs, 0, base)[0] - base

    events = []
    cycle = base
    shift = 2
    for step in steps:
        for kind in kinds:
            events.append((cycle, kind))
            # the next event falls this many cycles after the last record of the next group to be sent
            cycle += lead[kind] + step
    cycles = cycle + 400

    losses = [[], []]
    writes = [(10, decimator.REG_CONTROL, LOW_CONTROL)]
    for when, kind in events:
        if kind == "control":
            shift ^= 1
            writes.append((when, decimator.REG_CONTROL, decimator.LOW_RANGE | shift << 4))
        else:
            losses[kinds.index(kind)].append((when, when + 1))
    inputs = [channel_records(rng, cycles, 2.0, 7.0, 2000, losses[0]),
              channel_records(rng, cycles, 2.0, 9.0, 2000, losses[1])]
    reads = register_reads(rng, cycles, writes, every=101)
    _, _, _, pair = compare(cycles, inputs, writes, reads, name="low_seeks")

    distances = {kind: set() for kind in kinds}
    for when, kind in events:
        seek = when + 1
        distances[kind] |= {due - seek for at, _, due in pair.killed if at == seek}
    for kind in kinds:
        assert set(range(1, decimator.LOW_RANGE_LATENCY - 1)) <= distances[kind], (kind, sorted(distances[kind]))
