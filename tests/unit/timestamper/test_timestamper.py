import pathlib
import shutil
import subprocess
import sys

import numpy as np
import pytest

ROOT = pathlib.Path(__file__).resolve().parents[3]
HERE = pathlib.Path(__file__).resolve().parent
BUILD = ROOT / "build" / "timestamper" / "unit"
SOURCES = [ROOT / "rtl" / "common" / "jta_pkg.sv"] + [
    ROOT / "rtl" / "channel" / name for name in
    ("edge_timestamper.sv", "timestamper_interpolator.sv", "timestamper_fraction.sv")]

sys.path[:0] = [str(ROOT / "model"), str(HERE)]
from jta.timestamper import EdgeTimestamper, Registers  # noqa: E402
from timestamper_tones import jittered_tone, period_word  # noqa: E402

CONTROL, HYSTERESIS, THRESHOLD, DEFAULT_PERIOD, LOSS, STATUS, EDGE_COUNT, AMPLITUDE, DC = range(9)
EDGE_LATENCY = 31          # lines from the word that completes a window to its edge record
TONE_LATENCY = 4           # lines from a word to its tone_ok record


# STIMULUS
# One row per clock cycle: rst, valid, smp0, smp1, index, epoch, period, sel, we, addr, wdata.

class Stimulus:
    def __init__(self, seed):
        self.rows = []
        self.random = np.random.default_rng(seed)

    def idle(self, count=1, rst=0):
        for _ in range(count):
            self.rows.append([rst, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0])

    def write(self, address, data):
        self.rows.append([0, 0, 0, 0, 0, 0, 0, 1, 1, address, data])

    def read(self, address):
        self.rows.append([0, 0, 0, 0, 0, 0, 0, 1, 0, address, 0])

    def words(self, first, second, index, epochs, period, gaps=0.25, read_every=0):
        for word, (a, b) in enumerate(zip(first, second)):
            while self.random.random() < gaps:
                self.idle()
            row = [0, 1, int(a) & 1023, int(b) & 1023, int(index[word]) & 0xFFFFFFFF,
                   int(epochs[word]), int(period[word]), 0, 0, 0, 0]
            if read_every and word % read_every == read_every - 1:
                row[7:11] = [1, 0, int(self.random.integers(0, 5)), 0]
            self.rows.append(row)

    def save(self, path):
        with open(path, "w") as handle:
            for row in self.rows:
                handle.write(" ".join(f"{value:x}" for value in row) + "\n")


def scenario(seed):
    """Traffic with custom registers, tone changes, an epoch, then a reset and traffic on defaults."""
    stimulus = Stimulus(seed)
    custom = Registers(enable=1, dc_shift=6, hysteresis=24, amplitude_threshold=48,
                       default_period=5 << 20, loss_limit=16, restore_edges=4)
    stimulus.idle(4, rst=1)
    stimulus.idle(2)
    for address, data in [(CONTROL, custom.control()), (HYSTERESIS, custom.hysteresis),
                          (THRESHOLD, custom.amplitude_threshold),
                          (DEFAULT_PERIOD, custom.default_period), (LOSS, custom.loss())]:
        stimulus.write(address, data)
    for address in range(10):
        stimulus.read(address)
    stimulus.idle(3)

    parts = [
        jittered_tone(600, 40.0, 10.0, 0.1, 0.25, level=400, dc=5, seed=seed),
        jittered_tone(400, 31.25, 5.0, 0.2, 0.0, level=300, dc=5, seed=seed + 1, start=600),
        jittered_tone(60, 40.0, level=0, dc=5, seed=seed + 2),
        jittered_tone(300, 20.0, level=30, dc=5, seed=seed + 3),
        jittered_tone(500, 30.0, 7.5, 0.3, 0.6, level=650, dc=5, seed=seed + 4),
        jittered_tone(300, 25.0, 6.0, 0.1, 0.1, level=200, dc=5, seed=seed + 5),
        jittered_tone(100, 23.0, level=20000, seed=seed + 7),
        # an edge in every word, with brackets wide enough to be narrowed
        (np.full(40, -512), np.full(40, 511)),
    ]
    first = np.concatenate([part[0] for part in parts])
    second = np.concatenate([part[1] for part in parts])
    epoch_at = 1360
    index = (0xFFFFF000 + 2 * np.arange(first.size)) & 0xFFFFFFFF
    index[epoch_at:] = 2 * np.arange(first.size - epoch_at)
    period = np.zeros(first.size, dtype=np.int64)
    period[200:600] = period_word(40.0)
    period[600:1000] = period_word(31.25)
    period[1360:] = period_word(30.0)
    period[1860:] = period_word(25.0) + 3000
    epochs = np.zeros(first.size, dtype=np.int64)
    epochs[epoch_at] = 1
    stimulus.words(first, second, index, epochs, period, read_every=97)
    traffic = [(custom, first, second, index, epochs, period)]

    # Reset in mid-traffic, then a read and a word in the first cycle after it.
    stimulus.idle(1, rst=1)
    stimulus.read(CONTROL)
    after = jittered_tone(400, 40.0, 10.0, 0.05, 0.5, level=450, seed=seed + 6)
    after_index = 2 * np.arange(400)
    after_period = np.full(400, period_word(40.0))
    after_epochs = np.zeros(400, dtype=np.int64)
    stimulus.words(*after, after_index, after_epochs, after_period, gaps=0.1)
    traffic.append((Registers(), *after, after_index, after_epochs, after_period))
    for address in range(10):
        stimulus.read(address)
    return stimulus, traffic


def random_scenario(seed):
    """Random registers, tones, periods, epochs and gaps, without a reset."""
    stimulus = Stimulus(seed)
    random = np.random.default_rng(seed)
    registers = Registers(
        enable=int(random.random() < 0.85), dc_shift=int(random.choice([0, 3, 8, 15])),
        hysteresis=int(random.choice([0, 5, 40, 300])),
        amplitude_threshold=int(random.choice([0, 20, 200])),
        default_period=int(random.integers(0, 1 << 24)), loss_limit=int(random.choice([0, 5, 16, 63])),
        restore_edges=int(random.choice([0, 1, 3, 255])))
    stimulus.idle(3, rst=1)
    for address, data in [(CONTROL, registers.control()), (HYSTERESIS, registers.hysteresis),
                          (THRESHOLD, registers.amplitude_threshold),
                          (DEFAULT_PERIOD, registers.default_period), (LOSS, registers.loss())]:
        stimulus.write(address, data)
    stimulus.idle(2)

    parts = []
    for part in range(8):
        words = int(random.integers(20, 300))
        parts.append(jittered_tone(
            words, random.uniform(14.0, 55.0), random.uniform(0.1, 12.0), random.uniform(0.0, 0.5),
            random.uniform(0.0, 1.0), level=float(random.choice([0, 15, 120, 480, 900])),
            dc=random.uniform(-60, 60), noise=random.uniform(0.2, 3.0), seed=seed + part))
    first = np.concatenate([part[0] for part in parts])
    second = np.concatenate([part[1] for part in parts])
    index = 2 * np.arange(first.size, dtype=np.int64) + int(random.integers(0, 1 << 31)) * 2
    epochs = np.zeros(first.size, dtype=np.int64)
    for position in random.integers(1, first.size, size=2):
        epochs[position] = 1
        index[position:] = 2 * np.arange(first.size - position)
    period = np.where(random.random(first.size) < 0.3, 0, random.integers(0, 1 << 24, first.size))
    period = np.repeat(period[::50], 50)[:first.size]
    stimulus.words(first, second, index, epochs, period, gaps=0.4)
    for address in range(10):
        stimulus.read(address)
    return stimulus, [(registers, first, second, index, epochs, period)]


# SIMULATION

def simulate(stimulus, name):
    iverilog = shutil.which("iverilog")
    vvp = shutil.which("vvp")
    assert iverilog and vvp, "Icarus Verilog (iverilog, vvp) is not installed"
    BUILD.mkdir(parents=True, exist_ok=True)
    vectors = BUILD / f"{name}.vectors"
    log = BUILD / f"{name}.log"
    image = BUILD / f"{name}.vvp"
    stimulus.save(vectors)
    subprocess.run([iverilog, "-g2012", "-o", str(image), str(HERE / "tb_edge_timestamper.sv")]
                   + [str(source) for source in SOURCES], check=True, capture_output=True)
    subprocess.run([vvp, "-n", str(image), f"+vectors={vectors}", f"+log={log}"], check=True,
                   capture_output=True, timeout=120)
    records = {"EDGE": [], "TONE": [], "READ": [], "UNKNOWN": [], "DONE": []}
    for line in log.read_text().splitlines():
        kind, *fields = line.split()
        records[kind].append(fields)
    assert records["DONE"], "simulation did not finish"
    return records


def word_lines(rows):
    """Line number of every accepted word, split at each reset line."""
    segments = [[]]
    for line, row in enumerate(rows):
        if row[0]:
            if segments[-1]:
                segments.append([])
        elif row[1]:
            segments[-1].append(line)
    return segments


def compare(stimulus, traffic, records):
    """Edges and tone_ok of every part against the model; returns the model results."""
    rows = stimulus.rows
    segments = word_lines(rows)
    assert len(segments) == len(traffic)
    first_word = segments[0][0]
    # a reset takes effect at the clock edge that logs as its line + 2
    limits = [line + 2 for line, row in enumerate(rows) if row[0] and line > first_word]
    limits = [0] + limits + [len(rows) + 1000]

    edges = [(int(cycle), int(value, 16)) for cycle, value in records["EDGE"]]
    tones = {int(cycle): int(value) for cycle, value in records["TONE"]}
    assert not records["UNKNOWN"], f"unknown outputs at cycles {records['UNKNOWN'][:5]}"

    results = []
    for part, (lines, (registers, first, second, index, epochs, period)) in enumerate(
            zip(segments, traffic)):
        result = EdgeTimestamper(**vars(registers)).process(first, second, index, epochs, period)
        results.append(result)
        start, end = limits[part], limits[part + 1]

        # edges still in the pipeline when a reset arrives are dropped
        expected_cycles = [lines[word] + EDGE_LATENCY for word in result.edge_word]
        expected = [(cycle, int(result.edge_time[n])) for n, cycle in enumerate(expected_cycles)
                    if cycle < end]
        seen = [(cycle, value) for cycle, value in edges if start <= cycle < end]
        assert len(seen) == len(expected), f"part {part}: {len(seen)} edges, model {len(expected)}"
        for (cycle, value), (model_cycle, model_value) in zip(seen, expected):
            assert value == model_value, f"part {part}: edge {value:08x}, model {model_value:08x}"
            assert cycle == model_cycle, f"part {part}: edge at cycle {cycle}, model {model_cycle}"

        for word, line in enumerate(lines):
            if line + TONE_LATENCY >= end:
                break
            assert tones.get(line + TONE_LATENCY) == int(result.tone_ok[word]), \
                f"part {part}: tone_ok after word {word}"
    return results


def expected_reads(registers, result):
    return {CONTROL: registers.control(), HYSTERESIS: registers.hysteresis,
            THRESHOLD: registers.amplitude_threshold, DEFAULT_PERIOD: registers.default_period,
            LOSS: registers.loss(), STATUS: result.status, EDGE_COUNT: result.edge_count,
            AMPLITUDE: result.amplitude, DC: result.dc & 0xFFFFFFFF, 9: 0}


@pytest.mark.parametrize("seed", [11, 23])
def test_rtl_matches_model(seed):
    stimulus, traffic = scenario(seed)
    records = simulate(stimulus, f"scenario_{seed}")
    before, after = compare(stimulus, traffic, records)
    assert len(records["EDGE"]) > 900
    assert before.tone_ok.any() and not before.tone_ok.all()
    assert after.tone_ok.any() and not after.tone_ok.all()

    reads = [(int(address, 16), int(data, 16)) for _, address, data in records["READ"]]
    configuration = expected_reads(traffic[0][0], before)
    for address, data in reads[:-11]:
        if address <= LOSS or address == 9:
            assert data == configuration[address], f"register {address}: {data:x}"
    assert reads[-11] == (CONTROL, Registers().control())
    final = expected_reads(Registers(), after)
    for address, data in reads[-10:]:
        assert data == final[address], f"register {address}: {data:x}, model {final[address]:x}"


@pytest.mark.parametrize("seed", [2, 3, 5, 7, 11, 101])
def test_rtl_matches_model_random(seed):
    stimulus, traffic = random_scenario(seed)
    records = simulate(stimulus, f"random_{seed}")
    (result,) = compare(stimulus, traffic, records)
    final = expected_reads(traffic[0][0], result)
    reads = [(int(address, 16), int(data, 16)) for _, address, data in records["READ"]]
    for address, data in reads[-10:]:
        assert data == final[address], f"register {address}: {data:x}, model {final[address]:x}"


def test_lint():
    verilator = shutil.which("verilator")
    assert verilator, "Verilator is not installed"
    run = subprocess.run([verilator, "--lint-only", "-Wall", "--top-module", "edge_timestamper"]
                         + [str(source) for source in SOURCES], capture_output=True, text=True)
    # jta_pkg declares widths that this unit does not use
    findings = [line for line in run.stderr.splitlines()
                if line.startswith("%") and "jta_pkg.sv" not in line and "Exiting due to" not in line]
    assert not findings, "\n".join(findings)
