import os
import pathlib
import shutil
import subprocess
import sys

import numpy as np
import pytest

ROOT = pathlib.Path(__file__).resolve().parents[3]
HERE = pathlib.Path(__file__).resolve().parent
BUILD = ROOT / "build" / os.environ.get("JTA_BUILD", "fft")
sys.path.insert(0, str(ROOT / "model"))

from jta.fft import (FftEngine, bit_reverse, condition, hann_window, output_scale, reference_scale,  # noqa: E402
                     rounding_noise)

# A copy of the RTL (a planted fault, for example) can be tested in place of the real one.
RTL = pathlib.Path(os.environ.get("JTA_FFT_RTL", ROOT / "rtl" / "fft"))
SOURCES = sorted(RTL.glob("*.sv"))
PACKAGE = ROOT / "rtl" / "common" / "jta_pkg.sv"


def pipeline_latency(log2n):
    """Cycles from the FIFO read of the last sample of a frame to its last bin: 2N + N/4 + 2L + R + 7."""
    size = 1 << log2n

    def rotation(rank):
        return {0: 0, 1: 4, 2: 0, 3: 8}[rank % 4]
    total = sum(rotation(rank) for rank in range(log2n - 1))
    return 2 * size + size // 4 + 2 * log2n + total + 7


def fifo_depth(log2n):
    return ((1 << log2n) // 64 + 5 + 15) // 16 * 16


def frame_latency(log2n):
    """Bound from the last sample of a frame to its last bin, with a full FIFO ahead of that sample."""
    return pipeline_latency(log2n) + 2 * fifo_depth(log2n)


# SIMULATOR BUILD

def build(log2n):
    verilator = shutil.which("verilator")
    assert verilator, "verilator is not installed"
    assert SOURCES, f"no RTL in {RTL}"
    folder = BUILD / (f"obj_{log2n}" if RTL == ROOT / "rtl" / "fft" else f"obj_{log2n}_{RTL.name}")
    binary = folder / "tb_fft"
    inputs = [PACKAGE] + SOURCES + [HERE / "tb_fft.sv"]
    if binary.exists() and binary.stat().st_mtime > max(path.stat().st_mtime for path in inputs):
        return binary
    folder.mkdir(parents=True, exist_ok=True)
    subprocess.run([verilator, "--binary", "-j", "2", "-O2", "--top-module", "tb_fft", f"-GFFT_LOG2N={log2n}",
                    "-Wno-fatal", "-Wno-lint", "-Wno-style", "--Mdir", str(folder), "-o", "tb_fft",
                    "-CFLAGS", "-O1"] + [str(path) for path in inputs],
                   check=True, capture_output=True, text=True)
    return binary


def build_icarus(log2n):
    iverilog, vvp = shutil.which("iverilog"), shutil.which("vvp")
    assert iverilog and vvp, "Icarus Verilog (iverilog, vvp) is not installed"
    BUILD.mkdir(parents=True, exist_ok=True)
    image = BUILD / f"icarus_{log2n}.vvp"
    subprocess.run([iverilog, "-g2012", "-o", str(image), f"-Ptb_fft.FFT_LOG2N={log2n}", "-s", "tb_fft"]
                   + [str(path) for path in [PACKAGE] + SOURCES + [HERE / "tb_fft.sv"]], check=True)
    return [vvp, "-n", str(image)]


# STIMULUS

def frame_samples(rng, size, kind):
    n = np.arange(size)
    if kind == "tone":
        margin = min(5, size / 16)
        bin_tie = rng.uniform(margin, size / 4 - margin)
        bin_ref = bin_tie if rng.random() < 0.5 else rng.uniform(margin, size / 4 - margin)
        amplitude = rng.choice([1023, 700, 130, 3])
        tie = np.floor(amplitude * np.cos(2 * np.pi * bin_tie * n / size + rng.uniform(0, 6.3)) + 0.5)
        ref = np.floor(32767 * np.sin(2 * np.pi * bin_ref * n / size + rng.uniform(0, 6.3)) + 0.5)
        tie = tie + rng.integers(-2, 3, size)
    elif kind == "extreme":
        # beyond the range of the transform, so the TIE is clipped
        tie = rng.choice([-32768, -1025, 1024, 32767], size)
        ref = rng.choice([-32768, 32767], size)
    elif kind == "zero":
        tie = np.zeros(size)
        ref = np.zeros(size)
    else:
        tie = rng.integers(-1024, 1024, size)
        ref = rng.integers(-32768, 32768, size)
    return np.clip(tie, -32768, 32767).astype(np.int64), np.clip(ref, -32768, 32767).astype(np.int64)


class Schedule:
    """Cycle-by-cycle stimulus and the frames it should produce."""

    def __init__(self, log2n, seed):
        self.log2n = log2n
        self.size = 1 << log2n
        self.rng = np.random.default_rng(seed)
        self.lines = []
        self.segments = [[]]        # frames between resets
        self.tag = 0

    def idle(self, cycles):
        self.lines.extend([(0, 0, 0, 0, 0, 0)] * cycles)

    def reset(self, cycles):
        self.lines.extend([(0, 0, 0, 0, 0, 1)] * cycles)
        self.segments.append([])

    def frames(self, count, spacing, kind="mixed", cut=None):
        for _ in range(count):
            frame_kind = kind if kind != "mixed" else self.rng.choice(["tone", "noise", "extreme", "zero"],
                                                                      p=[0.5, 0.3, 0.1, 0.1])
            tie, ref = frame_samples(self.rng, self.size, frame_kind)
            last = None
            lines = []
            for index in range(self.size):
                if cut is not None and index == cut:
                    self.reset(3)
                    return
                self.idle(int(spacing(self.rng)))
                self.lines.append((1, int(index == 0), self.tag, int(tie[index]), int(ref[index]), 0))
                last = len(self.lines) - 1
                lines.append(last)
            self.segments[-1].append({"tag": self.tag, "tie": tie, "ref": ref, "last": last, "lines": lines})
            self.tag = (self.tag + 1) % 256

    def write(self, path):
        with open(path, "w") as handle:
            for line in self.lines:
                handle.write("%d %d %d %d %d %d\n" % line)


def pace(schedule):
    """Cycle model of the input FIFO: the read cycle of every written sample, the dropped frames and the cycles
    of the frame_error pulses (as the testbench records them)."""
    size, depth = schedule.size, fifo_depth(schedule.log2n)
    read_at, dropped, errors = {}, set(), []
    queue = []
    phase = fill = count = read_count = 0
    frame_open = cut_pending = False
    frame_line = None
    for line, (valid, first, _, _, _, reset) in enumerate(schedule.lines):
        if reset:
            queue.clear()
            phase = fill = count = read_count = 0
            frame_open = cut_pending = False
            continue
        full = fill == depth
        start = valid and count == 0
        refuse = start and (cut_pending or full)
        cut = valid and not start and frame_open and full
        write = valid and (not refuse if start else frame_open and not full)
        if start:
            frame_line = line
            if refuse:
                dropped.add(line)
        if cut:
            dropped.add(frame_line)
        if (valid and bool(first) != (count == 0)) or refuse or cut:
            errors.append(line + 1)
        read = phase and fill != 0
        filling = phase and fill == 0 and cut_pending and read_count != 0
        fill_end = phase and fill == 0 and cut_pending and read_count in (0, size - 1)
        if read:
            read_at[queue.pop(0)] = line
        count = (count + valid) % size
        if start:
            frame_open = not refuse
        elif cut:
            frame_open = False
        read_count = (read_count + (read or filling)) % size
        fill += int(write) - int(read)
        if write:
            queue.append(line)
        if cut:
            cut_pending = True
        elif fill_end:
            cut_pending = False
        phase ^= 1
    return read_at, dropped, errors


def dense(rng):
    return 0


def half_rate(rng):
    return 1


def edge_rate(rng):
    return rng.integers(1, 4)


def sparse(rng):
    return rng.integers(20, 40)


def adjacent_pairs():
    """Two samples in adjacent cycles, then three idle cycles: exactly one sample per two cycles on average."""
    state = {"index": 0}

    def spacing(rng):
        state["index"] += 1
        return 0 if state["index"] % 2 == 0 else 3
    return spacing


def bursts(length):
    """Bursts of adjacent samples, each followed by the idle cycles that bring the average back to 0.5."""
    state = {"index": 0}

    def spacing(rng):
        state["index"] += 1
        return length + 1 if state["index"] % length == 1 else 0
    return spacing


# RUN AND COMPARE

def simulate(binary, schedule, name):
    command = binary if isinstance(binary, list) else [str(binary)]
    stimulus = BUILD / f"{name}.stim"
    records = BUILD / f"{name}.out"
    BUILD.mkdir(parents=True, exist_ok=True)
    schedule.write(stimulus)
    result = subprocess.run(command + [f"+stimulus={stimulus}", f"+records={records}"],
                            capture_output=True, text=True, timeout=300)
    assert result.returncode == 0, result.stdout + result.stderr
    bins, errors, unknown = [], [], []
    for line in records.read_text().splitlines():
        fields = line.split()
        if fields[0] == "B":
            bins.append([int(value) for value in fields[1:]])
        elif fields[0] == "E":
            errors.append(int(fields[1]))
        else:
            unknown.append(int(fields[1]))
    assert not unknown, f"unknown control output after reset from cycle {unknown[0]}"
    return np.array(bins, dtype=np.int64).reshape(-1, 9), errors


def expected_frames(schedule):
    engine = FftEngine(schedule.log2n)
    frames = []
    for segment in schedule.segments:
        for frame in segment:
            out = engine.process(frame["tie"], frame["ref"], np.full(schedule.size, frame["tag"]))
            frames.append((frame, out))
    return frames


def check_frame(frame, out, block):
    assert np.all(block[:, 3] == frame["tag"]), "tag mismatch"
    for column, key in enumerate(["bin_first", "bin_last", "bin_tag", "bin_index",
                                  "x_re", "x_im", "j_re", "j_im"], start=1):
        mismatch = np.flatnonzero(block[:, column] != out[key])
        assert mismatch.size == 0, (f"tag {frame['tag']}: {key} differs at bin {mismatch[0] + 1}: "
                                    f"RTL {block[mismatch[0], column]} model {out[key][mismatch[0]]}")


def compare(schedule, bins, errors, reset_lines=()):
    """Checks every frame that the FIFO model keeps, in order, and the frame_error pulses. Returns the worst
    latency from the last sample and the worst from its FIFO read."""
    size = schedule.size
    quarter = size // 4
    bound = frame_latency(schedule.log2n)
    read_at, dropped, predicted_errors = pace(schedule)
    assert errors == predicted_errors, f"frame_error at {errors}, expected at {predicted_errors}"
    frames = expected_frames(schedule)

    # Split the records into frames; bins of one frame leave on consecutive cycles. Only a reset may cut one.
    produced = []
    start = 0
    while start < len(bins):
        assert bins[start, 1] == 1, "bins outside a frame"
        end = start + 1
        while end < len(bins) and end - start < quarter and bins[end, 0] == bins[end - 1, 0] + 1:
            end += 1
        block = bins[start:end]
        complete = len(block) == quarter and block[-1, 2] == 1
        if not complete:
            following = bins[end, 0] if end < len(bins) else np.inf
            assert any(block[-1, 0] <= line + 1 and line < following for line in reset_lines), "frame cut short"
        produced.append((block, complete))
        start = end

    worst = worst_read = 0
    position = 0
    for frame, out in frames:
        if frame["lines"][0] in dropped:
            continue
        # A frame still in the engine at a reset may be lost or cut.
        if any(frame["lines"][0] < line <= frame["last"] + bound for line in reset_lines):
            if position < len(produced) and produced[position][0][0, 3] == frame["tag"]:
                block, complete = produced[position]
                position += 1
                if complete:
                    check_frame(frame, out, block)
            continue
        assert position < len(produced), f"frame with tag {frame['tag']} missing"
        block, complete = produced[position]
        position += 1
        assert complete, f"frame with tag {frame['tag']} cut short"
        check_frame(frame, out, block)
        latency = block[-1, 0] - frame["last"]
        after_read = block[-1, 0] - read_at[frame["last"]]
        worst = max(worst, latency)
        worst_read = max(worst_read, after_read)
        assert after_read <= pipeline_latency(schedule.log2n), \
            f"tag {frame['tag']}: last bin {after_read} cycles after the FIFO read of the last sample"
        assert latency <= bound, f"tag {frame['tag']}: last bin {latency} cycles after the last sample"
    assert position == len(produced), "more frames than expected"
    return worst, worst_read


@pytest.fixture(scope="module")
def binary_256():
    return build(8)


def test_frames_at_every_spacing(binary_256):
    schedule = Schedule(8, seed=1)
    schedule.idle(5)
    schedule.frames(3, half_rate, "noise")
    schedule.frames(4, edge_rate)
    schedule.idle(700)
    schedule.frames(3, sparse)
    schedule.frames(2, adjacent_pairs(), "tone")
    schedule.frames(2, bursts(6), "tone")
    schedule.frames(2, half_rate, "extreme")
    schedule.idle(frame_latency(8) + 10)
    bins, errors = simulate(binary_256, schedule, "spacing_256")
    worst, worst_read = compare(schedule, bins, errors)
    assert not errors and len(bins) == 16 * 64
    print(f"N = 256: {len(bins) // 64} frames equal to the model, worst latency {worst} cycles from the last "
          f"sample and {worst_read} of {pipeline_latency(8)} from its FIFO read")


def test_long_run_at_half_rate(binary_256):
    # Back-to-back frames at exactly one sample per two cycles, with bursts at the FIFO depth in between.
    schedule = Schedule(8, seed=6)
    schedule.idle(1)
    schedule.frames(6, half_rate)
    schedule.frames(3, bursts(fifo_depth(8) - 1))
    schedule.frames(3, half_rate)
    schedule.idle(frame_latency(8) + 10)
    bins, errors = simulate(binary_256, schedule, "half_rate_256")
    compare(schedule, bins, errors)
    assert not errors and len(bins) == 12 * 64


def test_fifo_overflow(binary_256):
    # A padded frame at one sample per cycle overflows the FIFO and is dropped; the frames around it are not.
    schedule = Schedule(8, seed=8)
    schedule.idle(2)
    schedule.frames(2, half_rate)
    schedule.frames(1, dense, "zero")
    schedule.idle(600)
    schedule.frames(1, edge_rate)
    # A frame that starts while the cut frame is still being completed is refused.
    schedule.frames(1, dense, "zero")
    schedule.frames(1, half_rate)
    schedule.idle(40)
    schedule.frames(2, half_rate)
    schedule.idle(frame_latency(8) + 10)
    bins, errors = simulate(binary_256, schedule, "overflow_256")
    compare(schedule, bins, errors)
    _, dropped, _ = pace(schedule)
    assert len(dropped) >= 3 and len(errors) >= 3
    print(f"{len(dropped)} frames dropped, {len(bins) // 64} delivered, frame_error at {errors}")


def test_self_flush_single_frame(binary_256):
    schedule = Schedule(8, seed=2)
    schedule.idle(3)
    schedule.frames(1, edge_rate, "tone")
    schedule.idle(pipeline_latency(8) + 1)
    bins, errors = simulate(binary_256, schedule, "flush_256")
    worst, _ = compare(schedule, bins, errors)
    assert len(bins) == 64 and not errors
    print(f"single frame flushed after {worst} cycles")


def reset_schedule():
    schedule = Schedule(8, seed=3)
    schedule.idle(2)
    schedule.frames(2, half_rate)
    schedule.frames(1, edge_rate, cut=100)
    schedule.frames(2, edge_rate)
    schedule.idle(150)
    schedule.reset(1)
    # A sample in the first cycle after the reset ends starts a frame.
    schedule.frames(2, half_rate)
    # The last of those frames is being read out 600 cycles after its last sample.
    schedule.idle(600)
    schedule.reset(2)
    schedule.frames(1, bursts(8))
    schedule.idle(frame_latency(8) + 10)
    return schedule


def test_reset_mid_traffic(binary_256):
    schedule = reset_schedule()
    reset_lines = [index for index, line in enumerate(schedule.lines) if line[5]]
    bins, errors = simulate(binary_256, schedule, "reset_256")
    compare(schedule, bins, errors, reset_lines)
    assert not errors


def test_four_state_icarus():
    # The same resets in a four-state simulator: no unknown control output, and the same bins.
    schedule = reset_schedule()
    reset_lines = [index for index, line in enumerate(schedule.lines) if line[5]]
    bins, errors = simulate(build_icarus(8), schedule, "reset_256_icarus")
    compare(schedule, bins, errors, reset_lines)
    assert not errors


def test_frame_marker_error(binary_256):
    schedule = Schedule(8, seed=4)
    schedule.idle(2)
    schedule.frames(1, half_rate, "noise")
    schedule.lines[21] = schedule.lines[21][:1] + (1,) + schedule.lines[21][2:]
    schedule.idle(frame_latency(8) + 10)
    bins, errors = simulate(binary_256, schedule, "marker_256")
    first = np.array([line[1] for line in schedule.lines if line[0]])
    marked = FftEngine(8).process(np.zeros(256), np.zeros(256), np.zeros(256), first)["frame_error"]
    assert list(marked) == [9] and errors == [22]
    compare(schedule, bins, errors)


def test_full_size_frames():
    binary = build(12)
    schedule = Schedule(12, seed=5)
    schedule.idle(3)
    schedule.frames(2, half_rate, "tone")
    schedule.frames(1, bursts(20), "noise")
    schedule.idle(frame_latency(12) + 10)
    bins, errors = simulate(binary, schedule, "full_4096")
    worst, worst_read = compare(schedule, bins, errors)
    assert not errors and len(bins) == 3 * 1024
    print(f"N = 4096: 3 frames equal to the model, worst latency {worst} cycles from the last sample and "
          f"{worst_read} of {pipeline_latency(12)} from its FIFO read")

# MODEL PROPERTIES

@pytest.mark.parametrize("log2n", range(4, 17))
def test_reorder_margin(log2n):
    size = 1 << log2n
    bins = np.arange(1, size // 4)
    reverse = bit_reverse(bins, log2n - 2)
    for position in (bit_reverse(bins, log2n), bit_reverse(size - bins, log2n)):
        assert (position - reverse).min() >= 3


@pytest.mark.parametrize("log2n", [5, 6, 7, 8, 10, 12])
def test_model_against_float(log2n):
    # Errors as white noise at the input of the transform, in LSB of its 11-bit words.
    rng = np.random.default_rng(log2n)
    engine = FftEngine(log2n)
    size = engine.size
    tie = rng.integers(-1024, 1024, (2, size))
    ref = rng.integers(-32768, 32768, (2, size))
    out = engine.process(tie.reshape(-1), ref.reshape(-1), np.zeros(2 * size, dtype=np.int64))
    window = hann_window(log2n)
    _, words = condition(tie, ref)
    x = np.fft.fft(tie * window, axis=1)[:, 1:size // 4 + 1].reshape(-1)
    j = np.fft.fft(words * window, axis=1)[:, 1:size // 4 + 1].reshape(-1)
    gain = np.sqrt(np.sum(window ** 2))
    error_x = np.abs((out["x_re"] + 1j * out["x_im"]) * output_scale(log2n) - x) / gain
    error_j = np.abs((out["j_re"] + 1j * out["j_im"]) * output_scale(log2n) - j) / gain
    for error in (error_x, error_j):
        assert np.sqrt(np.mean(error ** 2)) < 1
        assert error.max() < 3


def test_input_range():
    tie, ref = condition([-32768, -1025, -1024, 0, 1023, 1024, 32767], [-32768, -33, -32, -1, 0, 31, 32767])
    assert list(tie) == [-1024, -1024, -1024, 0, 1023, 1023, 1023]
    assert list(ref) == [-1024, -1, -1, -1, 0, 1, 1023]


@pytest.mark.parametrize("log2n", [8, 12])
def test_rounding_noise(log2n):
    # The engine's own rounding must stay 10 dB below the lowest raw TIE floor of the model (2.90 ps rms).
    for mode, (noise, mean) in rounding_noise(log2n).items():
        print(f"N = {1 << log2n}, {mode}: {noise:.3f} ps rms per edge, mean error {mean:.4f} LSB")
        assert noise < 2.90 / 10 ** 0.5
        assert mean < 0.05


@pytest.mark.parametrize("log2n", [5, 6, 7, 11])
def test_short_tail_groups(log2n):
    # Lengths that are not a multiple of four end with a group of one, two or three ranks.
    binary = build(log2n)
    schedule = Schedule(log2n, seed=10 + log2n)
    schedule.idle(2)
    schedule.frames(3, edge_rate)
    schedule.frames(2, half_rate)
    schedule.idle(frame_latency(log2n) + 10)
    bins, errors = simulate(binary, schedule, f"tail_{1 << log2n}")
    compare(schedule, bins, errors)
    assert not errors


def test_rounding_uncorrelated():
    # The rounding errors of X and J must average out of the cross-spectrum like independent noise. J is
    # compared with the reference word as the transform takes it, so only the engine's own rounding counts.
    log2n, frames = 8, 400
    rng = np.random.default_rng(11)
    engine = FftEngine(log2n)
    size = engine.size
    n = np.arange(size)
    window = hann_window(log2n)
    cross, power_x, power_j = [], [], []
    for _ in range(frames):
        tie = np.floor(700 * np.cos(2 * np.pi * rng.uniform(10, 54) * n / size + rng.uniform(0, 6.3))
                       + rng.normal(0, 3, size) + 0.5).astype(np.int64)
        ref = np.floor(30000 * np.sin(2 * np.pi * rng.uniform(10, 54) * n / size + rng.uniform(0, 6.3))
                       + 0.5).astype(np.int64)
        out = engine.process(tie, ref, np.zeros(size, dtype=np.int64))
        _, words = condition(tie, ref)
        error_x = out["x_re"] + 1j * out["x_im"] - np.fft.fft(tie * window)[1:size // 4 + 1] / output_scale(log2n)
        error_j = out["j_re"] + 1j * out["j_im"] - np.fft.fft(words * window)[1:size // 4 + 1] / output_scale(log2n)
        cross.append(error_x * np.conj(error_j))
        power_x.append(np.abs(error_x) ** 2)
        power_j.append(np.abs(error_j) ** 2)
    residual = np.abs(np.mean(cross, axis=0)).mean()
    independent = np.sqrt(np.mean(power_x) * np.mean(power_j) / frames)
    print(f"cross term {residual:.3f} LSB^2 per bin after {frames} frames, {independent:.3f} for independent noise")
    assert residual < 2 * independent
