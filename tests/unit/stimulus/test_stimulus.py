import pathlib
import shutil
import subprocess
import sys
import tempfile

import numpy as np
import pytest

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

from jta import reference, stimulus  # noqa: E402

RTL = ROOT / "rtl" / "stimulus"
HERE = pathlib.Path(__file__).resolve().parent
BUILD = pathlib.Path(tempfile.mkdtemp(prefix="stimulus-unit-"))
SOURCES = [ROOT / "rtl" / "common" / "jta_pkg.sv", RTL / "quarter_sine_rom.sv", RTL / "stimulus_gen.sv", RTL / "edge_reference.sv"]


def tool(name):
    path = shutil.which(name)
    if path is None:
        pytest.fail(f"{name} is not installed")
    return path


def simulate(top, vector_lines, cycles):
    BUILD.mkdir(parents=True, exist_ok=True)
    vectors = BUILD / f"{top}.vec"
    log = BUILD / f"{top}.log"
    image = BUILD / f"{top}.vvp"
    vectors.write_text(f"{cycles}\n" + "\n".join(vector_lines) + "\n")
    if log.exists():
        log.unlink()
    subprocess.run([tool("iverilog"), "-g2012", "-o", str(image), "-s", top, *map(str, SOURCES),
                    str(HERE / f"{top}.sv")], check=True)
    subprocess.run([tool("vvp"), "-n", str(image), f"+vectors={vectors}", f"+log={log}"], check=True,
                   stdout=subprocess.DEVNULL)
    rows = [line.split() for line in log.read_text().splitlines()]
    assert len(rows) == cycles, "simulation log is short"
    return rows


def number(text, base=10):
    # unknown bits of an unreset data register read as a value no model gives
    return int(text, base) if "x" not in text.lower() else -(1 << 40)


def first_mismatch(name, expected, actual):
    wrong = np.flatnonzero(np.asarray(expected) != np.asarray(actual))
    if len(wrong):
        cycle = wrong[0]
        return f"{name}: {len(wrong)} cycles differ, first at cycle {cycle}: model {expected[cycle]}, rtl {actual[cycle]}"
    return None


# STATIC CHECKS

def test_lint():
    verilator = tool("verilator")
    for top in ("stimulus_gen", "edge_reference"):
        result = subprocess.run([verilator, "--lint-only", "-Wall", "--top-module", top, *map(str, SOURCES)],
                                capture_output=True, text=True)
        assert result.returncode == 0, result.stderr


def test_rom_matches_model(tmp_path):
    stimulus.write_sine_rom(tmp_path / "rom.sv")
    assert (tmp_path / "rom.sv").read_text() == (RTL / "quarter_sine_rom.sv").read_text()


# GENERATOR

def generator_program(rng, cycles):
    writes = []
    cycle = 5

    def write(address, data):
        nonlocal cycle
        writes.append((cycle, address, data))
        cycle += int(rng.integers(1, 4))

    write(stimulus.REG_FREQUENCY, stimulus.frequency_word(1.25e6))
    write(stimulus.REG_AMPLITUDE, 0x8000)
    write(stimulus.REG_PHASE, 0x12345678)
    write(stimulus.REG_CONTROL, stimulus.MODE_SINE)
    while cycle < cycles - 200:
        cycle += int(rng.integers(20, 400))
        choice = rng.integers(0, 9)
        if choice == 0:
            write(stimulus.REG_FREQUENCY, int(rng.integers(0, 1 << 32)))
        elif choice == 1:
            write(stimulus.REG_AMPLITUDE, int(rng.choice([0, 0x4000, 0x8000, 0xFFFF, int(rng.integers(0, 1 << 16))])))
        elif choice == 2:
            write(stimulus.REG_PHASE, int(rng.integers(0, 1 << 32)))
        elif choice == 3:
            write(stimulus.REG_CONTROL, int(rng.integers(0, 4)))
        elif choice == 4:
            write(stimulus.REG_SEED, int(rng.choice([0, int(rng.integers(0, 1 << 32))])))
            write(stimulus.REG_SHAPE, int(rng.integers(0, 256)))
        elif choice == 5:
            write(stimulus.REG_CONTROL, stimulus.MODE_SINE)
            write(stimulus.REG_FREQUENCY, stimulus.frequency_word(rng.uniform(1e4, 1e7)))
        elif choice == 6:
            for _ in range(int(rng.integers(2, 6))):
                writes.append((cycle, int(rng.integers(0, 8)), int(rng.integers(0, 1 << 32))))
                cycle += 1
        elif choice == 7:
            write(stimulus.REG_SHAPE, int(rng.choice([0x01, 0x36, 0x31, 0xF0, 0x7F])))
            write(stimulus.REG_CONTROL, stimulus.MODE_RANDOM)
        else:
            write(int(rng.integers(8, 64)), int(rng.integers(0, 1 << 32)))
    return [item for item in writes if item[0] < cycles - 20]


def reset_program(rng, cycles, count):
    """Resets of 1 to 3 cycles in mid-traffic, each followed by a register access in its first free cycle."""
    resets, accesses = [], []
    for start in sorted(rng.choice(np.arange(cycles // 4, cycles - 300, 97), count, replace=False)):
        length = int(rng.integers(1, 4))
        resets += range(int(start), int(start) + length)
        accesses.append(int(start) + length)
    return resets, accesses


def register_lines(cycles, writes, reads, resets):
    write_at = {cycle: (address, data) for cycle, address, data in writes}
    read_at = dict(reads)
    lines = []
    for cycle in range(cycles):
        reset = int(cycle in resets)
        if cycle in write_at:
            lines.append(f"1 1 {write_at[cycle][0]:x} {write_at[cycle][1]:x} {reset}")
        elif cycle in read_at:
            lines.append(f"1 0 {read_at[cycle]:x} 0 {reset}")
        else:
            lines.append(f"0 0 0 0 {reset}")
    return lines


GENERATOR_COLUMNS = ("dac_valid", "dac_value", "stim_changed", "stim_phase", "stim_step", "stim_mode", "refused",
                     "reg_rdata", "history_valid", "history_first", "history_value")
HEX_COLUMNS = ("stim_phase", "stim_step", "reg_rdata")


def compare_generator(expected, rows):
    actual = {name: np.array([number(row[column], 16 if name in HEX_COLUMNS else 10) for row in rows])
              for column, name in enumerate(GENERATOR_COLUMNS)}
    problems = [first_mismatch(name, list(expected[name]), list(actual[name]))
                for name in GENERATOR_COLUMNS if name not in ("dac_value", "history_value")]
    valid = actual["dac_valid"] == 1
    problems.append(first_mismatch("dac_value", list(expected["dac_value"][valid]), list(actual["dac_value"][valid])))
    written = actual["history_valid"] == 1
    problems.append(first_mismatch("history_value", list(expected["history_value"][written]),
                                   list(actual["history_value"][written])))
    return [problem for problem in problems if problem]


def test_generator_matches_model():
    rng = np.random.default_rng(11)
    cycles = 16000
    writes = generator_program(rng, cycles)
    resets, accesses = reset_program(rng, cycles, 3)
    busy = {cycle for cycle, _, _ in writes}
    writes = [item for item in writes if item[0] not in accesses]
    writes += [(cycle, stimulus.REG_SEED, 0x5EED0000 + cycle) for cycle in accesses[:2]]
    reads = [(accesses[-1], stimulus.REG_STATUS)]
    reads += [(cycle, int(rng.integers(0, 10))) for cycle in range(3, cycles - 2, 7)
              if cycle not in busy and cycle not in accesses]
    expected = stimulus.StimulusGenerator().run(cycles, writes, reads, resets)
    rows = simulate("tb_stimulus_gen", register_lines(cycles, writes, reads, set(resets)), cycles)
    problems = compare_generator(expected, rows)
    assert not problems, "\n".join(problems)

    # the run must have exercised the special cases
    assert expected["dac_valid"][100:900].sum() == 500
    assert expected["stim_changed"].sum() >= 20
    assert np.any(np.abs(expected["dac_value"]) == 32767)
    random = expected["history_valid"] == 1
    assert random.sum() > 1000 and expected["history_first"].sum() >= 3
    assert np.any(np.abs(expected["history_value"][random]) == 32767)
    assert np.any(expected["refused"] == 1)


def test_generator_every_shape():
    # every shift k and gain g, from a seed that drives the gain into saturation, restarted each 48 cycles
    rng = np.random.default_rng(19)
    writes = [(4, stimulus.REG_AMPLITUDE, 0xFFFF), (5, stimulus.REG_CONTROL, stimulus.MODE_RANDOM)]
    for shape in range(256):
        cycle = 10 + 48 * shape
        writes.append((cycle, stimulus.REG_SEED, int(rng.integers(0, 1 << 32))))
        writes.append((cycle + 1, stimulus.REG_SHAPE, shape))
    cycles = 10 + 48 * 256 + 40
    expected = stimulus.StimulusGenerator().run(cycles, writes)
    rows = simulate("tb_stimulus_gen", register_lines(cycles, writes, [], set()), cycles)
    problems = compare_generator(expected, rows)
    assert not problems, "\n".join(problems)
    written = expected["history_valid"] == 1
    assert expected["history_first"].sum() >= 256
    assert np.any(expected["history_value"][written] == 32767) and np.any(expected["history_value"][written] == -32768)
    assert np.any(np.abs(expected["dac_value"]) == 32767)


# REFERENCE

def reference_program(rng, cycles):
    inputs = {name: np.zeros(cycles, dtype=np.int64) for name in
              ("tie_valid", "tie", "ideal_time", "chan_ok", "anchor", "anchor_index", "anchor_phase",
               "anchor_step", "anchor_mode", "sticky_clear")}

    def mark(cycle, index, mode, step=None):
        inputs["anchor"][cycle] = 1
        inputs["anchor_index"][cycle] = index & 0xFFFF
        inputs["anchor_phase"][cycle] = int(rng.integers(0, 1 << 35))
        inputs["anchor_step"][cycle] = 5 * int(rng.integers(0, 1 << 30)) if step is None else step
        inputs["anchor_mode"][cycle] = mode

    time = 65500.0
    mark(2, 65500, stimulus.MODE_SINE)
    cycle = 4
    while cycle < cycles - 40:
        event = rng.random()
        if event < 0.01:
            time += rng.choice([20.0, 3000.0, -10.0, 40000.0])
        elif event < 0.012:
            for _ in range(18):
                time += 32000.0
                inputs["tie_valid"][cycle] = 1
                inputs["ideal_time"][cycle] = int(time * (1 << 24)) & ((1 << 40) - 1)
                cycle += 1
        elif event < 0.02:
            mode = int(rng.choice([0, 1, 1, 1, 2, 3]))
            mark(cycle, int(time) + int(rng.integers(-8, 8)), mode)
            if rng.random() < 0.5:
                cycle += int(rng.integers(1, 4))
                continue
        elif event < 0.03:
            inputs["sticky_clear"][cycle] = 1
        time += rng.uniform(4.0, 8.0)
        inputs["tie_valid"][cycle] = 1
        inputs["ideal_time"][cycle] = int(time * (1 << 24)) & ((1 << 40) - 1)
        inputs["chan_ok"][cycle] = int(rng.random() < 0.9)
        if rng.random() < 0.05:
            inputs["tie"][cycle] = int(rng.integers(-(1 << 23), 1 << 23)) & 0xFFFFFF
        else:
            inputs["tie"][cycle] = int(rng.integers(-(1 << 19), 1 << 19)) & 0xFFFFFF
        cycle += int(rng.choice([1, 1, 2, 2, 3, 4]))
    return inputs


def test_reference_matches_model():
    rng = np.random.default_rng(5)
    cycles = 30000
    inputs = reference_program(rng, cycles)
    # a generator in random mode, restarted now and then, feeds the history
    settings = [(stimulus.REG_SEED, 77), (stimulus.REG_SHAPE, 0x31), (stimulus.REG_CONTROL, stimulus.MODE_RANDOM)]
    writes = [(4 + index, address, data) for index, (address, data) in enumerate(settings)]
    writes += [(cycle, stimulus.REG_SEED, cycle) for cycle in range(3000, cycles, 4100)]
    generator = stimulus.StimulusGenerator().run(cycles, writes)
    for name in ("history_valid", "history_first", "history_value"):
        inputs[name] = generator[name]
    resets, accesses = reset_program(rng, cycles, 2)
    inputs["rst"] = np.zeros(cycles, dtype=np.int64)
    inputs["rst"][resets] = 1
    for cycle in accesses:
        last = np.flatnonzero(inputs["tie_valid"][:cycle])[-1]
        inputs["tie_valid"][cycle] = 1
        inputs["ideal_time"][cycle] = (inputs["ideal_time"][last] + (6 << 24)) & ((1 << 40) - 1)
        inputs["chan_ok"][cycle] = 1
    inputs["anchor"][accesses[0]] = 1
    expected = reference.EdgeReference().run(inputs)

    names = ("tie_valid", "tie", "ideal_time", "chan_ok", "anchor", "anchor_index", "anchor_phase",
             "anchor_step", "anchor_mode", "sticky_clear", "rst", "history_valid", "history_first", "history_value")
    lines = []
    for cycle in range(cycles):
        row = [int(inputs[name][cycle]) for name in names]
        lines.append(f"{row[0]} {row[1]:x} {row[2]:x} {row[3]} {row[4]} {row[5]:x} {row[6]:x} {row[7]:x} {row[8]} "
                     f"{row[9]} {row[10]} {row[11]} {row[12]} {row[13]}")
    rows = simulate("tb_edge_reference", lines, cycles)

    actual = np.array([[number(value) for value in row] for row in rows])
    valid = actual[:, 0] == 1
    problems = [first_mismatch("z_valid", list(expected["z_valid"]), list(actual[:, 0])),
                first_mismatch("tie_saturated", list(expected["tie_saturated"]), list(actual[:, 5])),
                first_mismatch("ref_ready", list(expected["ref_ready"]), list(actual[:, 6]))]
    for column, name in ((1, "z_tie"), (2, "z_ref"), (3, "z_ok"), (4, "z_time")):
        problems.append(first_mismatch(name, list(expected[name][valid]), list(actual[valid, column])))
    problems = [problem for problem in problems if problem]
    assert not problems, "\n".join(problems)

    # the run must have exercised the special cases
    assert expected["z_ok"].sum() > 1000
    assert np.any(np.abs(expected["z_tie"][valid]) == 32767)
    assert np.any((expected["ref_ready"] == 0) & (np.arange(cycles) > 100))
    assert np.all(expected["z_valid"][[cycle + 1 for cycle in resets]] == 0)
    assert np.all(expected["z_valid"][[cycle + reference.REFERENCE_LATENCY for cycle in accesses]] == 1)


def traffic_program(rng, cycles):
    """Register writes, resets, epochs and the edges of one channel, placed about 40 cycles after their ideal
    time as the timestamper and the loop would deliver them."""
    writes = [(4, stimulus.REG_SEED, 0x1234567), (5, stimulus.REG_SHAPE, 0x01), (6, stimulus.REG_AMPLITUDE, 0x6000),
              (7, stimulus.REG_CONTROL, stimulus.MODE_RANDOM),
              (3000, stimulus.REG_SEED, 0),
              (5000, stimulus.REG_FREQUENCY, stimulus.frequency_word(2.3e6)),
              (5001, stimulus.REG_CONTROL, stimulus.MODE_SINE),
              (6000, stimulus.REG_SHAPE, 0x36),
              (6001, stimulus.REG_CONTROL, stimulus.MODE_RANDOM),
              (8400, stimulus.REG_CONTROL, 3),
              (8600, stimulus.REG_CONTROL, stimulus.MODE_RANDOM)]
    resets = list(range(9500, 9502))
    writes += [(9502, stimulus.REG_CONTROL, stimulus.MODE_RANDOM), (9503, stimulus.REG_SHAPE, 0x25)]
    reads = [(cycle, int(rng.integers(0, 8))) for cycle in range(10, cycles, 13)
             if cycle not in {item[0] for item in writes} and cycle not in resets]
    epochs = [1500, 7000, 11000]

    base = 2 * int(rng.integers(0, 1 << 30))
    index = (base + 2 * np.arange(cycles)) & 0xFFFFFFFF
    edges = {}
    time = float(base) + 7.3
    period = 5.3
    while True:
        time += period + rng.normal(0.0, 0.2)
        slot = int((time - base) // 2) + 40
        special = rng.random()
        if special < 0.01:
            slot -= 39           # too recent, its second sample is not written yet
        elif special < 0.015:
            slot += 430          # too old, overwritten
        if slot >= cycles - 12:
            break
        while slot in edges:
            slot += 1
        edges[slot] = time
    inputs = {name: np.zeros(cycles, dtype=np.int64) for name in
              ("epoch", "index", "tie_valid", "tie", "ideal_time", "chan_ok", "sticky_clear")}
    inputs["epoch"][[cycle for cycle in epochs if cycle < cycles]] = 1
    inputs["index"] = index
    for slot, time in edges.items():
        inputs["tie_valid"][slot] = 1
        inputs["ideal_time"][slot] = int(round(time * (1 << 24))) & ((1 << 40) - 1)
        inputs["chan_ok"][slot] = int(rng.random() < 0.95)
        inputs["tie"][slot] = int(rng.integers(-(1 << 20), 1 << 20)) & 0xFFFFFF
    inputs["sticky_clear"][rng.integers(0, cycles, 20)] = 1
    return writes, reads, resets, inputs


def test_traffic_matches_model():
    rng = np.random.default_rng(23)
    cycles = 12000
    writes, reads, resets, inputs = traffic_program(rng, cycles)
    generator = stimulus.StimulusGenerator().run(cycles, writes, reads, resets)
    anchors = (inputs["epoch"] | generator["stim_changed"]).astype(np.int64)
    lane = {"anchor": anchors, "anchor_index": inputs["index"] & 0xFFFF, "anchor_phase": generator["stim_phase"],
            "anchor_step": generator["stim_step"], "anchor_mode": generator["stim_mode"],
            "rst": np.isin(np.arange(cycles), resets).astype(np.int64)}
    lane.update({name: inputs[name] for name in ("tie_valid", "tie", "ideal_time", "chan_ok", "sticky_clear")})
    lane.update({name: generator[name] for name in ("history_valid", "history_first", "history_value")})
    expected = reference.EdgeReference().run(lane)

    registers = register_lines(cycles, writes, reads, set(resets))
    lines = [f"{registers[cycle]} {inputs['epoch'][cycle]} {inputs['index'][cycle]:x} {inputs['tie_valid'][cycle]} "
             f"{inputs['tie'][cycle]:x} {inputs['ideal_time'][cycle]:x} {inputs['chan_ok'][cycle]} "
             f"{inputs['sticky_clear'][cycle]}" for cycle in range(cycles)]
    rows = simulate("tb_stimulus_traffic", lines, cycles)
    problems = compare_generator(generator, [row[:11] for row in rows])
    actual = np.array([[number(value) for value in row[11:]] for row in rows])
    valid = actual[:, 0] == 1
    problems += [first_mismatch("z_valid", list(expected["z_valid"]), list(actual[:, 0])),
                 first_mismatch("tie_saturated", list(expected["tie_saturated"]), list(actual[:, 5])),
                 first_mismatch("ref_ready", list(expected["ref_ready"]), list(actual[:, 6]))]
    for column, name in ((1, "z_tie"), (2, "z_ref"), (3, "z_ok"), (4, "z_time")):
        problems.append(first_mismatch(name, list(expected[name][valid]), list(actual[valid, column])))
    problems = [problem for problem in problems if problem]
    assert not problems, "\n".join(problems)

    # random edges were used, and the window and the refusal both fired
    modes = np.zeros(cycles, dtype=np.int64)
    for cycle in range(cycles):
        modes[cycle] = generator["stim_mode"][cycle] if anchors[cycle] else modes[cycle - 1]
    random = np.flatnonzero((inputs["tie_valid"] == 1) & (modes == stimulus.MODE_RANDOM))
    outputs = random + reference.REFERENCE_LATENCY
    assert expected["z_ok"][outputs].sum() > 1500
    assert np.sum((expected["z_ok"][outputs] == 0) & (inputs["chan_ok"][random] == 1)) > 20
    assert np.any(expected["z_valid"][np.flatnonzero(modes == 3) + reference.REFERENCE_LATENCY] == 1)


def test_reference_tracks_float():
    rng = np.random.default_rng(3)
    count = 100000
    step = 5 * stimulus.frequency_word(9.7e6)
    times = np.cumsum(rng.uniform(4.0, 8.0, count)) + 1.0
    ideal = np.round(times * (1 << 24)).astype(np.int64)
    phase = int(rng.integers(0, 1 << 35))
    out = reference.EdgeReference().evaluate(ideal & ((1 << 40) - 1), np.zeros(count), np.ones(count), phase, step)
    error = out["z_ref"] - reference.sine_float(ideal, phase, step)
    assert np.all(out["z_ok"] == 1)
    assert np.max(np.abs(error)) < 30
    assert np.max(np.abs(error[-1000:])) < 30


def test_reference_follows_generator():
    # edges on the ADC times of DAC samples give back the generator's own samples
    settings = [(stimulus.REG_FREQUENCY, stimulus.frequency_word(3.1e6)), (stimulus.REG_AMPLITUDE, 0x8000),
                (stimulus.REG_PHASE, 0x9ABCDEF0), (stimulus.REG_CONTROL, stimulus.MODE_SINE)]
    writes = [(10 + index, address, data) for index, (address, data) in enumerate(settings)]
    cycles = 2000
    out = stimulus.StimulusGenerator().run(cycles, writes)
    start = int(np.flatnonzero(out["stim_changed"])[-1])
    emitted = np.flatnonzero(out["dac_valid"])
    emitted = emitted[emitted >= start + stimulus.GENERATOR_LATENCY]
    samples = out["dac_value"][emitted]
    # an edge every 8 samples, so every second one falls on a DAC sample (5 DAC samples span 16)
    edges = 2 * (len(samples) // 5)
    anchor_index = 2 * start
    ideal = (anchor_index + 8 * np.arange(edges)).astype(np.int64) << 24
    z = reference.EdgeReference().evaluate(ideal, np.zeros(edges), np.ones(edges),
                                           int(out["stim_phase"][start]), int(out["stim_step"][start]),
                                           epoch_index=anchor_index)
    assert np.all(z["z_ok"] == 1)
    assert np.array_equal(z["z_ref"][0::2], samples[0:5 * edges // 2:5])


def test_reference_follows_generator_rtl():
    BUILD.mkdir(parents=True, exist_ok=True)
    image = BUILD / "tb_stimulus_pair.vvp"
    log = BUILD / "tb_stimulus_pair.log"
    if log.exists():
        log.unlink()
    subprocess.run([tool("iverilog"), "-g2012", "-o", str(image), "-s", "tb_stimulus_pair", *map(str, SOURCES),
                    str(HERE / "tb_stimulus_pair.sv")], check=True)
    subprocess.run([tool("vvp"), "-n", str(image), f"+log={log}"], check=True, stdout=subprocess.DEVNULL)
    rows = [line.split() for line in log.read_text().splitlines()]
    restart = max(int(row[1]) for row in rows if row[0] == "restart")
    samples = [int(row[2]) for row in rows if row[0] == "dac" and int(row[1]) >= restart + stimulus.GENERATOR_LATENCY]
    references = [(int(row[2]), int(row[3])) for row in rows if row[0] == "ref" and int(row[1]) > restart + 8]
    assert len(references) > 100
    assert all(ok == 1 for _, ok in references)
    # edges every 8 samples, so every second one falls on a DAC sample (5 DAC samples span 16)
    count = min(len(references[0::2]), len(samples) // 5)
    assert [value for value, _ in references[0:2 * count:2]] == samples[0:5 * count:5]


# RANDOM MODE AT FRAME LEVEL

def test_random_ideal_retimer_common_start():
    # frames from one common sample index give H = 1 in every bin, independent starts do not
    common = reference.random_transfer()
    assert common.shape == (1024,)
    assert np.max(np.abs(common)) < 0.01
    independent = reference.random_transfer(start_shift=8192.0)
    assert np.sqrt(np.mean(independent ** 2)) > 0.1


def test_random_reference_on_sample_instants():
    # ADC sample 16k is DAC sample 5k, where the reference is the sample itself
    sequence = stimulus.random_sequence(4321, 0x36, 3000)
    edges = 1000
    times = (8 * np.arange(edges) + 8).astype(np.int64) << 24
    out = reference.EdgeReference(sequence=sequence).evaluate(times, np.zeros(edges), np.ones(edges), 0,
                                                              5 * stimulus.RANDOM_STEP, mode=stimulus.MODE_RANDOM)
    assert np.all(out["z_ok"] == 1)
    assert np.array_equal(out["z_ref"][1::2], sequence[5 * np.arange(edges // 2) + 5])


def test_random_history_window():
    # an edge is usable from 1 to 255 samples behind the newest written sample, and never before sample 0
    sequence = stimulus.random_sequence(99, 0x01, 4000)
    times = ((6 * np.arange(400) + 8.0) * (1 << 24)).astype(np.int64)
    usable = []
    for delay in (0, 6, 40, 380, 450, 900):
        out = reference.EdgeReference(sequence=sequence).evaluate(times, np.zeros(400), np.ones(400), 0,
                                                                  5 * stimulus.RANDOM_STEP,
                                                                  mode=stimulus.MODE_RANDOM, delay=delay)
        usable.append(int(out["z_ok"].sum()))
        assert np.all(out["z_ref"][out["z_ok"] == 0] == 0)
    # without a delay only the edges whose later sample is written in time are usable
    assert 0 < usable[0] < 400
    assert usable[1:] == [400, 400, 400, 0, 0]
    early = reference.EdgeReference(sequence=sequence).evaluate(times[:10], np.zeros(10), np.ones(10), 0,
                                                                5 * stimulus.RANDOM_STEP, mode=stimulus.MODE_RANDOM,
                                                                epoch_index=70)
    assert early["z_ok"].sum() == 0


def test_history_from_sequence():
    # the history made up from a sequence gives what the generator's own stream gives, also for a record that
    # starts long after the restart
    rng = np.random.default_rng(8)
    cycles = 6000
    writes = [(4, stimulus.REG_SEED, 31), (5, stimulus.REG_SHAPE, 0x01), (6, stimulus.REG_AMPLITUDE, 0x8000),
              (7, stimulus.REG_CONTROL, stimulus.MODE_RANDOM)]
    _, _, _, inputs = traffic_program(rng, cycles)
    generator = stimulus.StimulusGenerator().run(cycles, writes)
    anchors = (inputs["epoch"] | generator["stim_changed"]).astype(np.int64)
    lane = {"anchor": anchors, "anchor_index": inputs["index"] & 0xFFFF, "anchor_phase": generator["stim_phase"],
            "anchor_step": generator["stim_step"], "anchor_mode": generator["stim_mode"]}
    lane.update({name: inputs[name] for name in ("tie_valid", "tie", "ideal_time", "chan_ok")})
    streamed = dict(lane, **{name: generator[name] for name in ("history_valid", "history_first", "history_value")})
    expected = reference.EdgeReference().run(streamed)
    sequence = stimulus.random_sequence(31, 0x01, cycles)
    made_up = reference.EdgeReference(sequence=sequence).run(lane)
    assert expected["z_ok"].sum() > 1000
    for name in ("z_valid", "z_ref", "z_ok"):
        assert np.array_equal(expected[name], made_up[name]), name

    first = 4000
    late = {name: values[first:] for name, values in lane.items()}
    late["anchor"][1] = 1
    late_out = reference.EdgeReference(sequence=sequence).run(late)
    keep = slice(first + 50, cycles)
    for name in ("z_ref", "z_ok"):
        assert np.array_equal(expected[name][keep], late_out[name][50:]), name


# DAC IMAGES

def test_image_figure():
    error, edge_rate, offset = stimulus.worst_image_error(stimulus.dac_image_filter)
    assert error < 0.0029
    plan_figure = lambda image: np.where((image >= 40e6) & (image <= 50e6), 10 ** (-22 / 20), 1.0)  # noqa: E731
    assert stimulus.image_error(25e6 / 3, 100e6 / 3, 100e6 / 3 / 4096, plan_figure) > 0.1
    margin = -20 * np.log10(stimulus.dac_image_filter(np.linspace(40e6, 400e6, 721)))
    assert np.all(margin >= stimulus.board_mask_db(np.linspace(40e6, 400e6, 721)))


def test_image_flag():
    bin_width = 100e6 / 3 / 4096
    assert stimulus.image_flag(25e6 / 3, 100e6 / 3, bin_width)
    assert stimulus.image_flag(6.0e6, 25e6, 25e6 / 4096)
    assert stimulus.image_flag(5.0e6, 20e6, 20e6 / 4096)
    assert not stimulus.image_flag(7.0e6, 40e6, 40e6 / 4096)


def test_random_sequence_repeats():
    first = stimulus.random_sequence(99, 0x42, 5000)
    second = stimulus.random_sequence(99, 0x42, 5000)
    other = stimulus.random_sequence(100, 0x42, 5000)
    assert np.array_equal(first, second)
    assert not np.array_equal(first, other)
    model = stimulus.StimulusGenerator().run(400, [(1, stimulus.REG_SEED, 99), (2, stimulus.REG_SHAPE, 0x42),
                                                    (3, stimulus.REG_AMPLITUDE, 0x8000),
                                                    (4, stimulus.REG_CONTROL, stimulus.MODE_RANDOM)])
    start = int(np.flatnonzero(model["stim_changed"])[-1])
    emitted = np.flatnonzero(model["dac_valid"])
    emitted = emitted[emitted >= start + stimulus.GENERATOR_LATENCY]
    assert np.array_equal(model["dac_value"][emitted], first[:len(emitted)])
