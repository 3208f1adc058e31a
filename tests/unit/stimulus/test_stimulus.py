import pathlib
import shutil
import subprocess
import sys

import numpy as np
import pytest

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

from jta import reference, stimulus  # noqa: E402

RTL = ROOT / "rtl" / "stimulus"
HERE = pathlib.Path(__file__).resolve().parent
BUILD = ROOT / "build" / "stimulus"
SOURCES = [RTL / "quarter_sine_rom.sv", RTL / "stimulus_gen.sv", RTL / "edge_reference.sv"]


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
        choice = rng.integers(0, 8)
        if choice == 0:
            write(stimulus.REG_FREQUENCY, int(rng.integers(0, 1 << 32)))
        elif choice == 1:
            write(stimulus.REG_AMPLITUDE, int(rng.choice([0, 0x4000, 0x8000, 0xFFFF, int(rng.integers(0, 1 << 16))])))
        elif choice == 2:
            write(stimulus.REG_PHASE, int(rng.integers(0, 1 << 32)))
        elif choice == 3:
            write(stimulus.REG_CONTROL, int(rng.integers(0, 4)))
        elif choice == 4:
            write(stimulus.REG_SEED, int(rng.integers(0, 1 << 32)))
            write(stimulus.REG_SHAPE, int(rng.integers(0, 256)))
        elif choice == 5:
            write(stimulus.REG_CONTROL, stimulus.MODE_SINE)
            write(stimulus.REG_FREQUENCY, stimulus.frequency_word(rng.uniform(1e4, 1e7)))
        elif choice == 6:
            for _ in range(int(rng.integers(2, 6))):
                writes.append((cycle, int(rng.integers(0, 8)), int(rng.integers(0, 1 << 32))))
                cycle += 1
        else:
            write(int(rng.integers(8, 64)), int(rng.integers(0, 1 << 32)))
    return [item for item in writes if item[0] < cycles - 20]


def test_generator_matches_model():
    rng = np.random.default_rng(11)
    cycles = 12000
    writes = generator_program(rng, cycles)
    busy = {cycle for cycle, _, _ in writes}
    reads = [(cycle, int(rng.integers(0, 10))) for cycle in range(3, cycles - 2, 7) if cycle not in busy]
    expected = stimulus.StimulusGenerator(random_enabled=False).run(cycles, writes, reads)

    lines = []
    write_at = {cycle: (address, data) for cycle, address, data in writes}
    read_at = dict(reads)
    for cycle in range(cycles):
        if cycle in write_at:
            lines.append(f"1 1 {write_at[cycle][0]:x} {write_at[cycle][1]:x}")
        elif cycle in read_at:
            lines.append(f"1 0 {read_at[cycle]:x} 0")
        else:
            lines.append("0 0 0 0")
    rows = simulate("tb_stimulus_gen", lines, cycles)

    actual = {
        "dac_valid": [int(row[0]) for row in rows],
        "stim_changed": [int(row[2]) for row in rows],
        "stim_phase": [number(row[3], 16) for row in rows],
        "stim_step": [number(row[4], 16) for row in rows],
        "stim_mode": [int(row[5]) for row in rows],
        "refused": [int(row[6]) for row in rows],
        "reg_rdata": [number(row[7], 16) for row in rows],
    }
    value = np.array([number(row[1]) for row in rows])
    valid = np.array(actual["dac_valid"]) == 1
    problems = [first_mismatch(name, list(expected[name]), actual[name]) for name in actual]
    problems.append(first_mismatch("dac_value", list(expected["dac_value"][valid]), list(value[valid])))
    problems = [problem for problem in problems if problem]
    assert not problems, "\n".join(problems)

    assert expected["dac_valid"][100:900].sum() == 500
    assert expected["stim_changed"].sum() >= 20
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
    expected = reference.EdgeReference(random_enabled=False).run(inputs)

    names = ("tie_valid", "tie", "ideal_time", "chan_ok", "anchor", "anchor_index", "anchor_phase",
             "anchor_step", "anchor_mode", "sticky_clear")
    lines = []
    for cycle in range(cycles):
        row = [int(inputs[name][cycle]) for name in names]
        lines.append(f"{row[0]} {row[1]:x} {row[2]:x} {row[3]} {row[4]} {row[5]:x} {row[6]:x} {row[7]:x} {row[8]} {row[9]}")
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
