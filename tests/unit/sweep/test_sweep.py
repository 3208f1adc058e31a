import cmath
import math
import os
import random
import shutil
import subprocess
import sys
from fractions import Fraction
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

from jta import stimulus, sweep  # noqa: E402
from jta.sweep import LaneOutcome, SweepSequencer  # noqa: E402

HERE = Path(__file__).resolve().parent
BUILD = ROOT / "build" / os.environ.get("JTA_BUILD", "sweep") / "unit"
RTL = Path(os.environ.get("SWEEP_RTL", ROOT / "rtl" / "sweep" / "sweep_unit.sv"))
FFT_LOG2N = 8
BINS = 1 << (FFT_LOG2N - 2)
SWEEP_REGION = 0x0380
OFFSET_REGION = 0x1000
MASK_REGION = 0x2000
TIMEOUT = 4000
TARGETS = {"stimulus": 1, "range": 2}


def word_of(frequency_hz):
    return stimulus.frequency_word(frequency_hz)


def period_of(edge_rate_hz):
    return round(160e6 / edge_rate_hz * 2 ** 20)


# SIMULATOR

@pytest.fixture(scope="module")
def simulator():
    iverilog, vvp = shutil.which("iverilog"), shutil.which("vvp")
    assert iverilog and vvp, "Icarus Verilog (iverilog, vvp) is required"
    BUILD.mkdir(parents=True, exist_ok=True)
    binary = BUILD / "tb_sweep.vvp"
    sources = [ROOT / "rtl/common/jta_pkg.sv", RTL, ROOT / "rtl/spectral/lane_transfer.sv", HERE / "tb_sweep.sv"]
    subprocess.run([iverilog, "-g2012", "-o", str(binary), "-s", "tb_sweep"] + [str(s) for s in sources],
                   check=True)
    return vvp, binary


# CASE

class Case:
    """One testbench run: tables, lane behaviour and accumulator fields per point, and a bus script."""

    def __init__(self, name, seed=1):
        self.name = name
        self.rng = random.Random(seed)
        self.behavior = [0] * (2 * sweep.POINTS)
        self.fields = [((0, 0), (0, 0), 0, 0)] * (2 * sweep.POINTS)
        self.ops = []

    # lane behaviour
    def lane(self, point, lane, period, restart=None, swap=None, stale=0, second=0, frames=(0, 0),
             fields=None, later=0):
        restart = self.rng.randint(40, 900) if restart is None else restart
        swap = self.rng.randint(20, 1500) if swap is None else swap
        word = ((restart & 0xFFFF) | (swap & 0xFFFF) << 16 | (stale & 0xFFFF) << 32
                | (second & 0xFFFF) << 48 | (frames[0] & 0xFFFF) << 64 | (frames[1] & 0xFFFF) << 80
                | (period & 0xFFFFFF) << 96 | (later & 0xFF) << 120)
        self.behavior[2 * point + lane] = word
        if fields is None:
            fields = self.random_fields()
        self.fields[2 * point + lane] = fields
        finished = restart != 0 and swap != 0 and restart + second + swap + 50 < TIMEOUT
        return LaneOutcome(result=finished, frames=frames, period=period, fields=fields)

    def bin_fields(self, lane, zero=()):
        """Fields of every bin of one lane for random mode, kept by bin modulo N/4 as the reads address them."""
        fields = {}
        for bin_index in range(1, BINS + 1):
            fields[bin_index] = self.random_fields(zero=bin_index in zero)
            self.fields[2 * (bin_index % BINS) + lane] = fields[bin_index]
        return fields

    def random_fields(self, gain_db=None, zero=False):
        gain_db = self.rng.uniform(-4.0, 2.0) if gain_db is None else gain_db
        size = 2 ** self.rng.uniform(20, 33)
        s_in = size * cmath.exp(1j * self.rng.uniform(-math.pi, math.pi))
        s_out = s_in * 10 ** (gain_db / 20) * cmath.exp(1j * self.rng.uniform(-0.5, 0.5))
        pair_in = (0, 0) if zero else (round(s_in.real), round(s_in.imag))
        pair_out = (round(s_out.real), round(s_out.imag))
        return pair_in, pair_out, round(abs(s_in) * 3), round(abs(s_out) * 3)

    # bus script
    def write(self, address, data):
        self.ops.append((1 << 60) | (address << 44) | (data & 0xFFFFFFFF))

    def read(self, address):
        self.ops.append((2 << 60) | (address << 44))

    def wait(self, cycles):
        self.ops.append((3 << 60) | (cycles << 44))

    def target_write(self):
        self.ops.append(6 << 60)

    def wait_idle(self):
        self.ops.append(4 << 60)

    def reset(self, cycles):
        self.ops.append((5 << 60) | (cycles << 44))

    def load_tables(self, offsets, mask):
        for entry, (frequency, amplitude, decimated) in enumerate(offsets):
            self.write(OFFSET_REGION + 4 * entry, frequency)
            self.write(OFFSET_REGION + 4 * entry + 1, amplitude | int(decimated) << 16)
        for index, (offset, upper, lower) in enumerate(mask):
            self.write(MASK_REGION + 4 * index, offset)
            self.write(MASK_REGION + 4 * index + 1, upper & 0xFFFF)
            self.write(MASK_REGION + 4 * index + 2, lower & 0xFFFF)

    def configure(self, model, settle=25):
        self.write(SWEEP_REGION + 0x08, model.bin_first | model.bin_last << 16)
        self.write(SWEEP_REGION + 0x00, model.lanes | int(model.random_mode) << 2
                   | int(model.random_decimated) << 3 | model.tie_shift << 4)
        self.write(SWEEP_REGION + 0x03, model.point_count)
        self.write(SWEEP_REGION + 0x04, model.mask_count)
        self.write(SWEEP_REGION + 0x05, settle)
        self.write(SWEEP_REGION + 0x06, TIMEOUT)
        self.write(SWEEP_REGION + 0x07, model.average)

    def read_results(self, points):
        for register in (0x02, 0x09, 0x0A, 0x0B):
            self.read(SWEEP_REGION + register)
        for point in range(points):
            self.write(SWEEP_REGION + 0x10, point)
            for word in range(4):
                self.read(SWEEP_REGION + 0x11 + word)

    def run(self, simulator, noise=30, random_bins=False):
        vvp, binary = simulator
        folder = BUILD / self.name
        folder.mkdir(parents=True, exist_ok=True)
        (folder / "behavior.hex").write_text("".join(f"{w:032x}\n" for w in self.behavior))
        rows = []
        for (s_in, s_out, p_in, p_out) in self.fields:
            row = 0
            for value in reversed((s_in[0], s_in[1], s_out[0], s_out[1], p_in, p_out)):
                row = (row << 36) | (value & ((1 << 36) - 1))
            rows.append(f"{row:054x}\n")
        (folder / "fields.hex").write_text("".join(rows))
        (folder / "ops.hex").write_text("".join(f"{op:016x}\n" for op in self.ops + [0]))
        log = folder / "sweep.log"
        log.unlink(missing_ok=True)
        subprocess.run([vvp, str(binary), f"+noise={noise}"] + (["+random"] if random_bins else []), cwd=folder,
                       check=True, stdout=subprocess.DEVNULL)
        lines = log.read_text().split("\n")
        assert "END" in lines, "testbench did not finish its script"
        assert not [line for line in lines if line.startswith("BUS")], "write during a bus access"
        writes = [tuple(int(v) for v in line.split()[1:]) for line in lines if line.startswith("W")]
        requests = [tuple(int(v) for v in line.split()[1:]) for line in lines if line.startswith("Q")]
        reads = [tuple(int(v) if v.isdigit() else -1 for v in line.split()[1:]) for line in lines if line.startswith("R")]
        self.refusals = [int(line.split()[1]) for line in lines if line.startswith("T")]
        self.starts = [int(line.split()[1]) for line in lines if line.startswith("S")]
        self.frequency_writes = [int(line.split()[1]) for line in lines if line.startswith("F")]
        return writes, requests, reads


def expected_writes(model, offsets, expected=None):
    writes = []
    planned = expected["writes"] if model.random_mode else [write for point in range(model.point_count)
                                                           for write in model.point_writes(offsets[point])]
    for target, address, data in planned:
        if target == "lane":
            if model.lanes:
                writes.append((model.lanes << 2, address, data))
        else:
            writes.append((TARGETS[target], address, data))
    return writes


def check_results(expected, reads, points, status):
    registers = [value for _, value in reads[:4]]
    assert registers[0] & 0x1F == status, f"STATUS {registers[0]:#x}"
    assert registers[1] == expected["points"]
    assert registers[2] == expected["fails"][0] | expected["fails"][1] << 16
    assert registers[3] == expected["invalids"][0] | expected["invalids"][1] << 16
    window = [value for _, value in reads[4:4 + 4 * points]]
    for point in range(points):
        for lane in range(2):
            got = window[4 * point + 2 * lane: 4 * point + 2 * lane + 2]
            want = [int(w) for w in expected["words"][point, lane]]
            assert got == want, (f"point {point} lane {lane}: got {[hex(g) for g in got]}, "
                                 f"model {[hex(w) for w in want]}, status {expected['status'][point, lane]:#x}")


# SINUSOIDAL SWEEP

def standard_case(case, lanes_dead=()):
    """Twelve points over both ranges, two edge rates, a mask with a step and points outside it."""
    periods = (period_of(40e6), period_of(31.25e6))
    offsets = [
        (word_of(100e3), 0x8000, False),     # below the mask
        (word_of(400e3), 0x4000, False),     # on breakpoint 0
        (word_of(1.3e6), 0x8000, False),
        (word_of(2.0e6), 0x6000, False),     # at the step
        (word_of(3.1e6), 0x8000, False),
        (word_of(5.0e6), 0x8000, False),     # image folds at f_e = 40 MHz
        (word_of(6.2e6), 0x2000, False),
        (word_of(8.9e6), 0x8000, False),     # above the mask
        (word_of(15e6), 0x8000, False),      # beyond N/4 on lane 0
        (word_of(120e3), 0x8000, True),
        (word_of(300e3), 0x7000, True),
        (word_of(470e3), 0x8000, True),
    ]
    mask = [
        (word_of(400e3), 256, -512),
        (word_of(2.0e6), 128, -900),
        (word_of(2.0e6), 300, -300),
        (word_of(4.0e6), 0, -1024),
        (word_of(8.5e6), -200, -1300),
    ]
    outcomes = []
    for point in range(len(offsets)):
        row = []
        for lane in range(2):
            if lane in lanes_dead and point % 2:
                row.append(case.lane(point, lane, periods[lane], restart=0))
            elif lane in lanes_dead:
                row.append(case.lane(point, lane, periods[lane], swap=0))
            elif point == 4 and lane == 1:
                row.append(case.lane(point, lane, periods[lane], fields=case.random_fields(zero=True)))
            else:
                row.append(case.lane(point, lane, periods[lane]))
        outcomes.append(row)
    return offsets, mask, outcomes


def test_sweep_matches_model(simulator):
    case = Case("matches_model", seed=3)
    offsets, mask, outcomes = standard_case(case)
    model = SweepSequencer(log2n=FFT_LOG2N, lanes=3, tie_shift=2, point_count=len(offsets),
                           mask_count=len(mask))
    expected = model.run(offsets, mask, outcomes)
    case.load_tables(offsets, mask)
    case.configure(model)
    case.write(SWEEP_REGION + 0x01, 1)
    case.wait_idle()
    case.read_results(len(offsets))
    for address in (OFFSET_REGION + 4, OFFSET_REGION + 5, OFFSET_REGION + 6, OFFSET_REGION + 45,
                    MASK_REGION + 9, MASK_REGION + 10, MASK_REGION + 11):
        case.read(address)
    writes, requests, reads = case.run(simulator)

    assert writes == expected_writes(model, offsets)
    assert requests == expected["requests"]
    check_results(expected, reads, len(offsets), status=0b0010)
    tables = [value for _, value in reads[-7:]]
    assert tables == [offsets[1][0], offsets[1][1], 0, offsets[11][1] | 1 << 16, mask[2][1] & 0xFFFF,
                      mask[2][2] & 0xFFFF, 0]

    status = expected["status"]
    assert status[0, 0] & sweep.VALID and not status[0, 0] & sweep.CHECKED
    assert status[5, 0] & sweep.IMAGE
    assert status[8, 0] & sweep.BIN_RANGE
    assert status[4, 1] & sweep.TRANSFER
    assert any(status[p, 0] & sweep.PASS for p in range(12))
    assert any(status[p, l] & sweep.CHECKED and not status[p, l] & sweep.PASS for p in range(12) for l in range(2))


def run_sweep(simulator, case, model, offsets, mask, outcomes):
    """One sinusoidal sweep from loaded tables to the records read back, checked against the model."""
    expected = model.run(offsets, mask, outcomes)
    case.load_tables(offsets, mask)
    case.configure(model)
    case.write(SWEEP_REGION + 0x01, 1)
    case.wait_idle()
    case.read_results(model.point_count)
    writes, requests, reads = case.run(simulator)
    assert writes == expected_writes(model, offsets)
    assert requests == expected["requests"]
    check_results(expected, reads, model.point_count, status=0b0010)
    return expected, requests


def test_dead_lane(simulator):
    """Lane 1 never completes an average (no restart, or a restart and no swap): its points time out,
    and lane 0 keeps its own verdicts."""
    case = Case("dead_lane", seed=5)
    offsets, mask, outcomes = standard_case(case, lanes_dead=(1,))
    model = SweepSequencer(log2n=FFT_LOG2N, lanes=3, point_count=len(offsets), mask_count=len(mask))
    expected, requests = run_sweep(simulator, case, model, offsets, mask, outcomes)
    status = expected["status"]
    assert all(status[p, 1] & sweep.TIMEOUT and not status[p, 1] & (sweep.VALID | sweep.PASS)
               for p in range(len(offsets)))
    assert expected["invalids"][1] == len(offsets)
    assert sum(bool(status[p, 0] & sweep.PASS) for p in range(len(offsets))) >= 3
    assert all(lane == 0 for lane, _ in requests)


def test_late_swap_and_frames(simulator):
    """A swap of the old average before acc_restart, a second restart, a wrong frame count, and a lane
    that restarts but never swaps."""
    case = Case("late_swap", seed=7)
    period = period_of(25e6)
    offsets = [(word_of(f), 0x8000, False) for f in (1.1e6, 2.3e6, 3.7e6, 4.4e6, 5.9e6)]
    mask = [(word_of(1e6), 200, -400), (word_of(6e6), 100, -200)]
    outcomes = [
        [case.lane(0, 0, period, restart=300, swap=400, stale=100, frames=(4, 4)),
         case.lane(0, 1, period, restart=200, swap=300, second=250, frames=(4, 4))],
        [case.lane(1, 0, period, frames=(4, 4)), case.lane(1, 1, period, frames=(4, 3))],
        [case.lane(2, 0, period, restart=100, swap=0, frames=(4, 4)),
         case.lane(2, 1, period, frames=(4, 4))],
        [case.lane(3, 0, period, stale=10, frames=(4, 4)),
         case.lane(3, 1, period, restart=900, second=900, swap=900, stale=500, frames=(4, 4))],
        [case.lane(4, 0, period, frames=(5, 4)), case.lane(4, 1, period, frames=(4, 4))],
    ]
    model = SweepSequencer(log2n=FFT_LOG2N, lanes=3, point_count=len(offsets), mask_count=len(mask),
                           average=4)
    expected, _ = run_sweep(simulator, case, model, offsets, mask, outcomes)
    status = expected["status"]
    assert status[1, 1] & sweep.FRAMES and status[4, 0] & sweep.FRAMES
    assert status[2, 0] & sweep.TIMEOUT
    assert all(status[p, 0] & sweep.IMAGE for p in range(len(offsets)))


def test_single_lane(simulator):
    """Lane 0 disabled."""
    case = Case("single_lane", seed=9)
    offsets, mask, outcomes = standard_case(case)
    model = SweepSequencer(log2n=FFT_LOG2N, lanes=2, point_count=4, mask_count=len(mask))
    expected, _ = run_sweep(simulator, case, model, offsets, mask, outcomes)
    assert all(expected["status"][p, 0] == sweep.DISABLED for p in range(4))


def test_reset_and_stop(simulator):
    """rst_proc inside a sweep with a start in the first cycle after it, then a stop inside a sweep."""
    case = Case("reset_stop", seed=11)
    offsets, mask, outcomes = standard_case(case)
    model = SweepSequencer(log2n=FFT_LOG2N, lanes=3, point_count=6, mask_count=len(mask))
    expected = model.run(offsets, mask, outcomes)
    case.load_tables(offsets, mask)
    case.configure(model)
    case.write(SWEEP_REGION + 0x01, 1)
    case.wait(1500)
    case.reset(3)
    case.read(SWEEP_REGION + 0x02)
    case.read(SWEEP_REGION + 0x06)
    case.configure(model)
    case.write(SWEEP_REGION + 0x01, 1)
    case.wait_idle()
    case.read_results(6)
    case.write(SWEEP_REGION + 0x03, 12)
    case.write(SWEEP_REGION + 0x01, 1)
    case.wait(7000)
    case.write(SWEEP_REGION + 0x01, 2)
    case.wait_idle()
    case.read(SWEEP_REGION + 0x02)
    case.read(SWEEP_REGION + 0x09)
    case.read_results(12)
    writes, requests, reads = case.run(simulator)

    assert reads[0][1] == 0 and reads[1][1] == 0x0010_0000
    check_results(expected, reads[2:], 6, status=0b0010)
    stopped, done_points = reads[-54][1], reads[-53][1]
    assert stopped & 0xF == 0b0100 and 0 < done_points < 12
    full = SweepSequencer(log2n=FFT_LOG2N, lanes=3, point_count=done_points, mask_count=len(mask))
    partial = full.run(offsets, mask, outcomes)
    window = reads[-48:]
    for point in range(done_points):
        for lane in range(2):
            got = [value for _, value in window[4 * point + 2 * lane: 4 * point + 2 * lane + 2]]
            assert got == [int(w) for w in partial["words"][point, lane]]
    assert writes[-5 * (done_points + 1):-5] == expected_writes(full, offsets)


def image_nearness(frequency, period, decimated):
    """Which of the images D - b, D + b, 2D - b, 2D + b folds within two bins of b, by the integer rule."""
    log2m = sweep.range_log2(FFT_LOG2N, decimated)
    position = sweep.offset_in_bins(frequency, period, log2m)
    dac_rate = (5 * period) << (log2m - 8)
    edge_rate = 1 << (log2m + sweep.BIN_FRACTION)
    target = sweep.fold(position, edge_rate)
    images = (dac_rate - position, dac_rate + position, 2 * dac_rate - position, 2 * dac_rate + position)
    return [abs(sweep.fold(image, edge_rate) - target) <= sweep.FOLD_LIMIT for image in images]


def test_each_image(simulator):
    """Eight points, each flagged by exactly one of the four images on lane 0, in both ranges."""
    case = Case("each_image", seed=31)
    rng = random.Random(31)
    offsets, outcomes = [], []
    for decimated in (False, True):
        for image in range(4):
            while True:
                period = rng.randint(4 << 20, 8 << 20)
                top = 1 << (32 - (6 if decimated else 2))
                frequency = rng.randint(1, top)
                near = image_nearness(frequency, period, decimated)
                bin_index = sweep.bin_of_offset(frequency, period, FFT_LOG2N, decimated)
                if near == [index == image for index in range(4)] and 1 <= bin_index <= BINS:
                    break
            point = len(offsets)
            offsets.append((frequency, 0x4000, decimated))
            outcomes.append([case.lane(point, 0, period), case.lane(point, 1, period_of(33e6))])
    model = SweepSequencer(log2n=FFT_LOG2N, lanes=3, point_count=len(offsets))
    expected, _ = run_sweep(simulator, case, model, offsets, [], outcomes)
    assert all(expected["status"][point, 0] & sweep.IMAGE for point in range(len(offsets)))


# RANDOM MODE

def random_case(case, model, periods, later=(60, 45), dead=(), zero=()):
    """One result per lane, with fields for every bin. A lane in dead never completes its average."""
    outcomes = []
    for lane in range(2):
        frames = (model.average, model.average)
        if lane in dead:
            case.lane(0, lane, periods[lane], swap=0, fields=())
        else:
            case.lane(0, lane, periods[lane], frames=frames, fields=(), later=later[lane])
        fields = case.bin_fields(lane, zero=zero if lane == 1 else ())
        outcomes.append(LaneOutcome(result=lane not in dead, frames=frames, period=periods[lane], fields=fields))
    return outcomes


RANDOM_MASK = [
    (word_of(200e3), 256, -512),
    (word_of(2.0e6), 128, -900),
    (word_of(2.0e6), 300, -300),
    (word_of(4.0e6), 0, -1024),
    (word_of(7.5e6), -200, -1300),
]


def run_random(simulator, case, model, outcomes, mask):
    expected = model.run([], mask, [outcomes])
    case.load_tables([], mask)
    case.configure(model)
    case.write(SWEEP_REGION + 0x01, 1)
    case.wait_idle()
    case.read_results(expected["points"])
    case.read(SWEEP_REGION + 0x0C)
    writes, requests, reads = case.run(simulator, random_bins=True)
    assert writes == expected_writes(model, [], expected)
    assert requests == expected["requests"]
    check_results(expected, reads, expected["points"], status=0b0010)
    return expected, reads


def test_random_mode_matches_model(simulator):
    """Every bin from 1 to N/4 + 2 of both lanes against the mask, at 40 and 31.25 MHz. The stand-in lanes swap
    again every 960 and 720 cycles unless held, which would change the fields in the middle of the bins."""
    case = Case("random", seed=21)
    model = SweepSequencer(log2n=FFT_LOG2N, lanes=3, random_mode=True, tie_shift=2, mask_count=len(RANDOM_MASK),
                           average=4, bin_first=1, bin_last=BINS + 2)
    periods = (period_of(40e6), period_of(31.25e6))
    # The first breakpoint sits exactly on the offset word of a bin whose word was rounded up, so that bin is
    # checked only when F_k is rounded as the model rounds it.
    rounded = next(k for k in range(4, BINS) if (((k << (57 - FFT_LOG2N)) // (5 * periods[0])) & 1))
    mask = [(sweep.random_offset_word(rounded, periods[0], FFT_LOG2N), 256, -512)] + RANDOM_MASK[1:]
    outcomes = random_case(case, model, periods, zero=(7,))
    expected, reads = run_random(simulator, case, model, outcomes, mask)
    assert expected["status"][rounded - 1, 0] & sweep.CHECKED and not expected["status"][rounded - 2, 0] & sweep.CHECKED
    assert reads[-1][1] == (BINS + 2) | (BINS + 2) << 16

    status = expected["status"]
    assert expected["points"] == BINS + 2
    assert all(status[BINS + extra, lane] & sweep.BIN_RANGE for extra in range(2) for lane in range(2))
    assert status[6, 1] & sweep.TRANSFER
    assert not status[:, :].any() & sweep.IMAGE
    checked = [bool(value & sweep.CHECKED) for value in status[:BINS, 0]]
    assert any(checked) and not all(checked)
    assert any(status[k, 0] & sweep.PASS for k in range(BINS))
    assert any(status[k, l] & sweep.CHECKED and not status[k, l] & sweep.PASS for k in range(BINS) for l in range(2))


def test_random_mode_decimated_dead_lane(simulator):
    """The decimated range over bins 20 to 40 with lane 1 dead, then lane 0 with a period of 0, which leaves its
    bins unchecked, and an empty bin range, which ends at once."""
    case = Case("random_dead", seed=23)
    model = SweepSequencer(log2n=FFT_LOG2N, lanes=3, random_mode=True, random_decimated=True,
                           mask_count=len(RANDOM_MASK), bin_first=20, bin_last=40)
    mask = [(offset >> 4, upper, lower) for offset, upper, lower in RANDOM_MASK]
    outcomes = random_case(case, model, (period_of(25e6), period_of(25e6)), dead=(1,))
    expected, _ = run_random(simulator, case, model, outcomes, mask)
    status = expected["status"]
    assert all(value & sweep.TIMEOUT for value in status[:, 1]) and expected["invalids"] == [0, 21]
    assert all(value & sweep.DECIMATED for value in status[:, 0])
    assert any(value & sweep.CHECKED for value in status[:, 0])

    case = Case("random_period", seed=25)
    model = SweepSequencer(log2n=FFT_LOG2N, lanes=1, random_mode=True, mask_count=len(RANDOM_MASK),
                           bin_first=3, bin_last=9)
    outcomes = random_case(case, model, (0, period_of(40e6)))
    expected, _ = run_random(simulator, case, model, outcomes, RANDOM_MASK)
    assert all(value & sweep.VALID and not value & sweep.CHECKED for value in expected["status"][:, 0])

    case = Case("random_empty", seed=27)
    model = SweepSequencer(log2n=FFT_LOG2N, lanes=3, random_mode=True, bin_first=9, bin_last=8)
    outcomes = random_case(case, model, (period_of(40e6), period_of(40e6)))
    expected, _ = run_random(simulator, case, model, outcomes, RANDOM_MASK)
    assert expected["points"] == 0 and expected["writes"] == []


# MASK WRITES DURING A SWEEP

def test_mask_write_refused_during_sweep(simulator):
    """Mask, MASK_COUNT, offset table and CONTROL writes while a sweep runs are refused and set STATUS bit 4. The
    records follow the mask of the start, the tables read back unchanged, and the next sweep uses the mask written
    after the first one ended."""
    case = Case("mask_write", seed=29)
    offsets, mask, outcomes = standard_case(case)
    new_mask = [(offset, upper - 200, lower + 200) for offset, upper, lower in mask]
    model = SweepSequencer(log2n=FFT_LOG2N, lanes=3, point_count=6, mask_count=len(mask))
    first = model.run(offsets, mask, outcomes)
    case.load_tables(offsets, mask)
    case.configure(model)
    case.write(SWEEP_REGION + 0x01, 1)
    case.write(MASK_REGION + 4, word_of(3.0e6))
    case.wait(1200)
    for index, (offset, upper, lower) in enumerate(new_mask):
        case.write(MASK_REGION + 4 * index + 1, upper & 0xFFFF)
        case.write(MASK_REGION + 4 * index + 2, lower & 0xFFFF)
    case.write(SWEEP_REGION + 0x04, 2)
    case.write(OFFSET_REGION + 8, word_of(1.0e6))
    case.write(SWEEP_REGION + 0x00, 0x1)
    case.read(SWEEP_REGION + 0x02)
    case.read(MASK_REGION + 5)
    case.read(SWEEP_REGION + 0x04)
    case.wait_idle()
    case.read_results(6)
    case.read(SWEEP_REGION + 0x00)
    case.read(OFFSET_REGION + 8)
    case.read(MASK_REGION + 4)
    for index, (offset, upper, lower) in enumerate(new_mask):
        case.write(MASK_REGION + 4 * index + 1, upper & 0xFFFF)
        case.write(MASK_REGION + 4 * index + 2, lower & 0xFFFF)
    case.write(SWEEP_REGION + 0x01, 1)
    case.wait_idle()
    case.read_results(6)
    writes, requests, reads = case.run(simulator)

    during = [sweep.write_refused(0x04, busy=True), sweep.write_refused(0x00, busy=True),
              sweep.write_refused(0, busy=True, table=True)]
    assert all(during) and not sweep.write_refused(0, busy=False, table=True)
    assert reads[0][1] & 0x11 == 0x11, "refused write not shown while busy"
    assert reads[1][1] == mask[1][1] & 0xFFFF and reads[2][1] == len(mask)
    check_results(first, reads[3:], 6, status=0b10010)
    assert [value for _, value in reads[3 + 4 + 24:3 + 4 + 24 + 3]] == [0x3, offsets[2][0], mask[1][0]]
    second = model.run(offsets, new_mask, outcomes)
    check_results(second, reads[3 + 4 + 24 + 3:], 6, status=0b00010)
    assert first["words"].tolist() != second["words"].tolist()
    assert requests == first["requests"] + second["requests"]


def test_target_writes_and_step_counts(simulator):
    """Host writes to the stimulus, range and lane regions are dropped from the start command to the end of the
    sweep and set STATUS bit 4, while the records stay those of the model. With both lanes dead and a quiet bus,
    every FREQUENCY write falls on the cycle that the timing model gives."""
    case = Case("target_writes", seed=31)
    offsets, mask, outcomes = standard_case(case, lanes_dead=(0, 1))
    model = SweepSequencer(log2n=FFT_LOG2N, lanes=3, point_count=len(offsets), mask_count=len(mask))
    expected = model.run(offsets, mask, outcomes)
    case.load_tables(offsets, mask)
    case.configure(model)
    case.target_write()
    case.wait(10)
    case.write(SWEEP_REGION + 0x01, 1)
    case.target_write()
    case.wait(200)
    case.target_write()
    case.read(SWEEP_REGION + 0x02)
    case.wait_idle()
    case.target_write()
    case.read_results(len(offsets))
    case.write(SWEEP_REGION + 0x01, 1)
    case.wait(20)
    case.read(SWEEP_REGION + 0x02)
    case.wait_idle()
    writes, requests, reads = case.run(simulator, noise=0)

    busy = [False, True, True, False]
    assert case.refusals == [int(sweep.target_write_refused(0x0300, running)) for running in busy]
    assert reads[0][1] & 0x11 == 0x11, "refused write not shown while busy"
    check_results(expected, reads[1:], len(offsets), status=0b10010)
    assert reads[-1][1] & 0x10 == 0, "a new start keeps the refused bit"
    assert requests == []

    settle = 25
    timing = sweep.PointTiming(model, offsets, mask, settle)
    want, _, _ = timing.frequency_writes(case.starts[0], [TIMEOUT + 1] * len(offsets), [()] * len(offsets))
    assert case.frequency_writes[:len(offsets)] == want


# MODEL RULES

def test_image_flag():
    rng = random.Random(13)
    flagged = 0
    for _ in range(20000):
        period = rng.randint(4 << 20, 8 << 20)
        frequency = rng.randint(1, 1 << 32) >> rng.choice((0, 2, 4, 6, 8))
        decimated = rng.random() < 0.3
        flag = sweep.image_flag(frequency, period, 12, decimated)
        flagged += flag
        assert flag == sweep.reference_image_flag(frequency, period, 12, decimated)
    assert flagged > 0
    assert sweep.image_flag(word_of(5e6), period_of(40e6), 12)
    assert sweep.image_flag(word_of(5e6), period_of(20e6), 12)
    assert not sweep.image_flag(word_of(3e6), period_of(40e6), 12)
    assert all(sweep.image_flag(word_of(f), period_of(25e6), 12) for f in (0.1e6, 1.7e6, 6.2e6))


def test_mask_interpolation():
    rng = random.Random(17)
    for _ in range(20000):
        low, high = rng.randint(-32768, 32767), rng.randint(-32768, 32767)
        span = rng.randint(1, (1 << 32) - 1)
        distance = rng.randint(0, span)
        value = sweep.interpolate(low, high, distance, span)
        exact = sweep.exact_limit(low, high, distance, span)
        assert abs(value - exact) <= Fraction(1, 2)
        if abs(value - exact) == Fraction(1, 2):
            assert abs(value - low) > abs(exact - low)
        assert min(low, high) <= value <= max(low, high)
    mask = [(100, 10, -10), (200, 30, -30), (200, 50, -5), (300, 0, 0)]
    assert sweep.mask_limits(mask, 4, 99) is None
    assert sweep.mask_limits(mask, 4, 100) == (10, -10)
    assert sweep.mask_limits(mask, 4, 150) == (20, -20)
    assert sweep.mask_limits(mask, 4, 200) == (50, -5)
    assert sweep.mask_limits(mask, 4, 300) == (0, 0)
    assert sweep.mask_limits(mask, 4, 301) is None
    assert sweep.mask_limits(mask, 0, 150) is None


def test_random_mode_model():
    """Random mode in the model: every bin from BIN_FIRST to BIN_LAST against the mask."""
    period = period_of(40e6)
    case = Case("random_model", seed=19)
    fields = {k: case.random_fields() for k in range(1, BINS + 1)}
    outcome = LaneOutcome(result=True, frames=(0, 0), period=period, fields=fields)
    dead = LaneOutcome(result=False, period=period)
    mask = [(word_of(0), 300, -300), (word_of(10e6), 300, -300)]
    model = SweepSequencer(log2n=FFT_LOG2N, random_mode=True, mask_count=2, bin_first=1, bin_last=BINS)
    result = model.run([], mask, [[outcome, dead]])
    assert result["points"] == BINS
    for index in range(BINS):
        bin_index = index + 1
        assert sweep.bin_of_offset(result["frequency"][index, 0], period, FFT_LOG2N) == bin_index
        assert result["status"][index, 1] & sweep.TIMEOUT
    assert result["invalids"] == [0, BINS]
    passes = sum(bool(s & sweep.PASS) for s in result["status"][:, 0])
    assert 0 < passes < BINS

    decimated = SweepSequencer(log2n=FFT_LOG2N, random_mode=True, random_decimated=True, mask_count=2,
                               bin_first=1, bin_last=BINS).run([], mask, [[outcome, dead]])
    for index in range(BINS):
        assert sweep.bin_of_offset(decimated["frequency"][index, 0], period, FFT_LOG2N, True) == index + 1
        assert decimated["status"][index, 0] & sweep.DECIMATED
