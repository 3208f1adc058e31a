import shutil
import subprocess
import sys
from pathlib import Path

import numpy as np
import pytest

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

from jta import accumulator  # noqa: E402
from jta.accumulator import CrossAccumulator  # noqa: E402

HERE = Path(__file__).resolve().parent
BUILD = ROOT / "build" / "spectral" / "unit"
FFT_LOG2N = 8
BINS = 1 << (FFT_LOG2N - 2)

CHANNEL_FIELDS = ("bin_valid", "bin_first", "bin_last", "bin_tag", "bin_index",
                  "x_re", "x_im", "j_re", "j_im")
COMMON_FIELDS = ("keep_valid", "keep_tag", "keep", "acc_restart", "spectrum_hold",
                 "xfer_rd_en", "xfer_rd_bin", "host_rd_en_a", "host_rd_en_b", "host_rd_bin",
                 "avg_frames", "rst_proc")
LOG_FIELDS = ("xfer_rd_valid", "xfer_rd_cross_re", "xfer_rd_cross_im", "xfer_rd_power",
              "xfer_rd_seq", "host_rd_valid", "host_rd_cross_re", "host_rd_cross_im",
              "host_rd_power", "host_rd_seq", "spectrum_hold_ack", "result_valid", "result_seq",
              "result_frames", "result_shift", "open_frames", "dropped_frames", "queue_overflow")
DATA_FIELDS = {"xfer_rd_cross_re": "xfer", "xfer_rd_cross_im": "xfer", "xfer_rd_power": "xfer",
               "host_rd_cross_re": "host", "host_rd_cross_im": "host", "host_rd_power": "host"}
PORT_FIELDS = dict(DATA_FIELDS, xfer_rd_seq="xfer", host_rd_seq="host")


# SIMULATOR

def simulator(top, sources, name):
    iverilog = shutil.which("iverilog")
    vvp = shutil.which("vvp")
    assert iverilog and vvp, "Icarus Verilog (iverilog, vvp) is required"
    BUILD.mkdir(parents=True, exist_ok=True)
    binary = BUILD / f"{name}.vvp"
    subprocess.run([iverilog, "-g2012", "-o", str(binary), "-s", top] + [str(s) for s in sources],
                   check=True)
    return vvp, binary


@pytest.fixture(scope="module")
def accumulator_sim():
    sources = [ROOT / "rtl/spectral/accumulator_ram.sv", ROOT / "rtl/spectral/cross_accumulator.sv",
               HERE / "tb_cross_accumulator.sv"]
    return simulator("tb_cross_accumulator", sources, "tb_cross_accumulator")


# LANE TRACE

class LaneTrace:
    def __init__(self, cycles, avg_frames):
        self.cycles = cycles
        self.channel = [{f: np.zeros(cycles, dtype=np.int64) for f in CHANNEL_FIELDS} for _ in range(2)]
        self.common = {f: np.zeros(cycles, dtype=np.int64) for f in COMMON_FIELDS}
        self.common["avg_frames"][:] = avg_frames
        self.bursts = []

    def place_frame(self, channel, start, tag, x, j, rng, gap_probability):
        fields = self.channel[channel]
        cycle = start
        for k in range(1, BINS + 1):
            while k > 1 and rng.random() < gap_probability:
                cycle += 1
            fields["bin_valid"][cycle] = 1
            fields["bin_first"][cycle] = k == 1
            fields["bin_last"][cycle] = k == BINS
            fields["bin_tag"][cycle] = tag & 0xFF
            fields["bin_index"][cycle] = k % BINS
            fields["x_re"][cycle], fields["x_im"][cycle] = x[k - 1]
            fields["j_re"][cycle], fields["j_im"][cycle] = j[k - 1]
            cycle += 1
        return cycle

    def decide(self, cycle, tag, keep):
        assert not self.common["keep_valid"][cycle]
        self.common["keep_valid"][cycle] = 1
        self.common["keep_tag"][cycle] = tag & 0xFF
        self.common["keep"][cycle] = keep

    def model_trace(self, channel):
        trace = dict(self.channel[channel])
        for name in COMMON_FIELDS:
            if not name.startswith("host_rd_en"):
                trace[name] = self.common[name]
        trace["host_rd_en"] = self.common["host_rd_en_a" if channel == 0 else "host_rd_en_b"]
        return trace

    def write(self, path):
        columns = [self.channel[c][f] for c in range(2) for f in CHANNEL_FIELDS]
        columns += [self.common[f] for f in COMMON_FIELDS]
        widths = [18] * len(columns)
        with open(path, "w") as out:
            for t in range(self.cycles):
                out.write(" ".join(format(int(col[t]) & ((1 << w) - 1), "x")
                                   for col, w in zip(columns, widths)) + "\n")


def random_samples(rng, extreme_probability):
    values = rng.integers(-(1 << 17), 1 << 17, size=(BINS, 2))
    extreme = rng.random(size=(BINS, 2)) < extreme_probability
    values[extreme] = -(1 << 17)
    return values


def build_lane(seed, frames, avg_frames, lag=(0, 40), frame_gap=(0, 30),
               advance=(accumulator.DECISION_LEAD, 60), gap_probability=0.1, keep_probability=0.85,
               extreme_probability=0.0, read_probability=0.3, undecided_probability=0.0):
    rng = np.random.default_rng(seed)
    cycles = frames * (BINS * 2 + frame_gap[1] + lag[1] + 20) + 400
    lane = LaneTrace(cycles, avg_frames)
    a_end = b_end = 20
    last_decision = 0
    lane.frame_starts = []
    lane.frames = []
    for frame in range(frames):
        x = random_samples(rng, extreme_probability)
        j = random_samples(rng, extreme_probability)
        a_start = a_end + int(rng.integers(frame_gap[0], frame_gap[1] + 1))
        b_start = max(a_start + int(rng.integers(lag[0], lag[1] + 1)), b_end)
        decision = max(a_start - int(rng.integers(advance[0], advance[1] + 1)), last_decision + 1)
        assert decision + accumulator.DECISION_LEAD <= a_start
        keep = False
        if rng.random() >= undecided_probability:
            keep = rng.random() < keep_probability
            lane.decide(decision, frame, int(keep))
            last_decision = decision
        lane.frames.append((x, j, keep))
        a_end = lane.place_frame(0, a_start, frame, x, j, rng, gap_probability)
        b_end = lane.place_frame(1, b_start, frame, x, j, rng, gap_probability)
        lane.frame_starts.append((a_start, b_start, a_end, b_end))
    reads = rng.random(cycles) < read_probability
    lane.common["xfer_rd_en"][:] = reads
    lane.common["xfer_rd_bin"][:] = rng.integers(0, BINS, size=cycles)
    lane.end = max(a_end, b_end) + 20
    return lane


def add_burst(lane, channel, hold_start, linger=0):
    """Holds the lane from hold_start, reads every bin of one channel once the model
    acknowledges, then releases the hold."""
    lane.common["spectrum_hold"][hold_start:] = 1
    out = CrossAccumulator(FFT_LOG2N).run(lane.model_trace(channel))
    acknowledged = np.nonzero(out["spectrum_hold_ack"][hold_start:])[0]
    assert len(acknowledged), "hold never acknowledged"
    first = hold_start + int(acknowledged[0])
    enable = "host_rd_en_a" if channel == 0 else "host_rd_en_b"
    for k in range(BINS):
        lane.common[enable][first + k] = 1
        lane.common["host_rd_bin"][first + k] = (k + 1) % BINS
    release = first + BINS + linger
    lane.common["spectrum_hold"][release:] = 0
    lane.bursts.append((channel, first, release))
    return first, release


# COMPARISON

def run_lane(sim, lane, name):
    vvp, binary = sim
    trace_path = BUILD / f"{name}.trace"
    log_path = BUILD / f"{name}.log"
    lane.write(trace_path)
    subprocess.run([vvp, "-n", str(binary), f"+trace={trace_path}", f"+log={log_path}"],
                   check=True, stdout=subprocess.DEVNULL)
    lines = log_path.read_text().split("\n")[:-1]
    assert len(lines) == lane.cycles, f"log has {len(lines)} cycles, trace {lane.cycles}"
    rtl = [{f: [] for f in LOG_FIELDS} for _ in range(2)]
    for line in lines:
        values = line.split()
        for c in range(2):
            for i, f in enumerate(LOG_FIELDS):
                rtl[c][f].append(values[c * len(LOG_FIELDS) + i])
    models = [CrossAccumulator(FFT_LOG2N).run(lane.model_trace(c)) for c in range(2)]
    return rtl, models


def rtl_value(text, field):
    if field in DATA_FIELDS:
        if "x" in text or "z" in text:
            return None
        value = int(text, 16)
        return value - (1 << 36) if value >> 35 else value
    return int(text)


def compare(rtl, models):
    mismatches = []
    for c in range(2):
        model = models[c]
        for f in LOG_FIELDS:
            port = PORT_FIELDS.get(f)
            for t, text in enumerate(rtl[c][f]):
                if port is not None:
                    if not model[port + "_rd_valid"][t]:
                        continue
                    # data is undefined until the first result
                    if f in DATA_FIELDS and model[port + "_rd_seq"][t] == 0:
                        continue
                got = rtl_value(text, f)
                if got != model[f][t]:
                    mismatches.append((c, f, t, text, int(model[f][t])))
    assert not mismatches, f"{len(mismatches)} mismatches, first {mismatches[:5]}"


def check_lane_pairs(models):
    """Equal sequence numbers on both channels must mean the same frames, which shows as
    equal data because both channels carry the same samples."""
    pairs = 0
    a, b = models
    for t in np.nonzero(a["xfer_rd_valid"] & b["xfer_rd_valid"])[0]:
        if a["xfer_rd_seq"][t] == b["xfer_rd_seq"][t] != 0:
            pairs += 1
            for f in ("xfer_rd_cross_re", "xfer_rd_cross_im", "xfer_rd_power"):
                assert a[f][t] == b[f][t], f"channels differ at cycle {t}, seq {a['xfer_rd_seq'][t]}"
    return pairs


def check_bursts(lane, models):
    for channel, first, release in lane.bursts:
        out = models[channel]
        valid = np.nonzero(out["host_rd_valid"][first:release + 4])[0] + first
        seqs = set(int(out["host_rd_seq"][t]) for t in valid)
        assert len(valid) == BINS and len(seqs) == 1, f"burst at {first} saw results {seqs}"


# ACCUMULATOR CASES

def test_model_matches_frame_reference():
    lane = build_lane(seed=1, frames=20, avg_frames=3, read_probability=0.0, extreme_probability=0.05)
    model = CrossAccumulator(FFT_LOG2N)
    model.run(lane.model_trace(0))
    x = np.array([f[0][:, 0] + 1j * f[0][:, 1] for f in lane.frames])
    j = np.array([f[1][:, 0] + 1j * f[1][:, 1] for f in lane.frames])
    reference = accumulator.average_frames(x, j, [f[2] for f in lane.frames], 3)
    assert len(model.results) == len(reference) >= 4
    for (seq, frames, shift, words), (cross, power, ref_frames, ref_shift) in zip(model.results, reference):
        order = np.arange(1, BINS + 1) % BINS
        assert (frames, shift) == (ref_frames, ref_shift)
        assert np.array_equal(words[order, 0], cross.real.astype(np.int64))
        assert np.array_equal(words[order, 1], cross.imag.astype(np.int64))
        assert np.array_equal(words[order, 2], power)


def test_overflow_bound():
    extreme = -(1 << 17)
    for avg_frames in (1, 2, 3, 255, 256, 65535):
        shift = accumulator.average_shift(avg_frames)
        terms = accumulator.frame_terms([extreme], [extreme], [extreme], [extreme], shift)
        for term in terms:
            assert int(term[0]) * avg_frames < 1 << 35


def test_random_frames(accumulator_sim):
    lane = build_lane(seed=2, frames=16, avg_frames=3, extreme_probability=0.02)
    rtl, models = run_lane(accumulator_sim, lane, "random_frames")
    compare(rtl, models)
    assert models[0]["result_seq"][-1] >= 3
    assert check_lane_pairs(models) > 100


def test_back_to_back_frames_single_average(accumulator_sim):
    lane = build_lane(seed=3, frames=10, avg_frames=1, frame_gap=(0, 0), gap_probability=0.0,
                      lag=(0, 3), keep_probability=1.0, read_probability=0.9)
    rtl, models = run_lane(accumulator_sim, lane, "back_to_back")
    compare(rtl, models)
    assert models[0]["result_seq"][-1] == 10


def test_decision_at_the_shortest_lead(accumulator_sim):
    lane = build_lane(seed=12, frames=10, avg_frames=2, keep_probability=1.0,
                      advance=(accumulator.DECISION_LEAD, accumulator.DECISION_LEAD))
    rtl, models = run_lane(accumulator_sim, lane, "shortest_lead")
    compare(rtl, models)
    for model in models:
        assert model["result_seq"][-1] == 5 and model["dropped_frames"][-1] == 0


def test_extreme_inputs(accumulator_sim):
    lane = build_lane(seed=4, frames=9, avg_frames=3, extreme_probability=1.0, keep_probability=1.0)
    rtl, models = run_lane(accumulator_sim, lane, "extreme_inputs")
    compare(rtl, models)
    assert models[0]["result_seq"][-1] == 3


def test_restart_between_channel_starts(accumulator_sim):
    # A restart that lands after channel A has begun a frame and before channel B has.
    lane = build_lane(seed=5, frames=16, avg_frames=2, lag=(30, 50), keep_probability=1.0)
    for frame in (3, 8, 12):
        a_start, b_start, _, _ = lane.frame_starts[frame]
        assert b_start > a_start + 2
        lane.common["acc_restart"][a_start + 1] = 1
    rtl, models = run_lane(accumulator_sim, lane, "restart_between_starts")
    compare(rtl, models)
    assert check_lane_pairs(models) > 50


def test_hold_before_first_result(accumulator_sim):
    lane = build_lane(seed=6, frames=8, avg_frames=2, keep_probability=1.0)
    first, _ = add_burst(lane, 0, hold_start=1)
    rtl, models = run_lane(accumulator_sim, lane, "hold_before_result")
    compare(rtl, models)
    check_bursts(lane, models)
    assert models[0]["result_seq"][first] == 1


def test_hold_with_completing_frame_in_flight(accumulator_sim):
    lane = build_lane(seed=7, frames=14, avg_frames=2, keep_probability=1.0, gap_probability=0.3)
    # the hold rises one cycle before the last bin of frame 3, which completes the second average
    _, _, a_end, _ = lane.frame_starts[3]
    hold_start = a_end - 2
    first, _ = add_burst(lane, 0, hold_start, linger=300)
    add_burst(lane, 1, hold_start=lane.frame_starts[9][2] - 40)
    rtl, models = run_lane(accumulator_sim, lane, "hold_in_flight")
    compare(rtl, models)
    check_bursts(lane, models)
    assert models[0]["dropped_frames"][-1] > 0
    assert first > hold_start + 1 and models[0]["result_seq"][first] == 2
    assert check_lane_pairs(models) > 50


def test_hold_meets_decision_in_register(accumulator_sim):
    # The hold rises in the planning cycle of a completing decision, which the acknowledge cannot
    # see yet, and for a second burst in the cycle after the planner has queued it.
    lane = build_lane(seed=14, frames=14, avg_frames=2, keep_probability=1.0)
    decisions = {int(lane.common["keep_tag"][c]): int(c) for c in np.nonzero(lane.common["keep_valid"])[0]}
    _, release = add_burst(lane, 0, hold_start=decisions[5] + 1)
    assert release < decisions[9]
    add_burst(lane, 1, hold_start=decisions[9] + 2)
    rtl, models = run_lane(accumulator_sim, lane, "hold_meets_decision")
    compare(rtl, models)
    check_bursts(lane, models)
    # planned in the cycle after the decision, counted in the cycle after that
    dropped = models[0]["dropped_frames"]
    counted = decisions[5] + 2
    assert dropped[counted] == dropped[counted - 1] + 1
    counted = decisions[9] + 2
    assert dropped[counted] == dropped[counted - 1]
    assert check_lane_pairs(models) > 20


def test_change_of_average_length(accumulator_sim):
    lane = build_lane(seed=8, frames=16, avg_frames=2, keep_probability=1.0)
    a_start, _, _, _ = lane.frame_starts[5]
    lane.common["avg_frames"][a_start:] = 5
    lane.common["acc_restart"][lane.frame_starts[11][0] - 5] = 1
    rtl, models = run_lane(accumulator_sim, lane, "average_change")
    compare(rtl, models)
    assert set(models[0]["result_shift"]) >= {2, 3}


def test_reset_in_mid_traffic(accumulator_sim):
    lane = build_lane(seed=10, frames=14, avg_frames=2, keep_probability=1.0, read_probability=0.5)
    # one reset inside a frame of channel A, one while a swap of channel A is in the pipeline
    a_start = lane.frame_starts[4][0]
    lane.common["rst_proc"][a_start + 10] = 1
    out = CrossAccumulator(FFT_LOG2N).run(lane.model_trace(0))
    swaps = np.nonzero(np.diff(out["result_seq"]) == 1)[0] + 1
    swap = int(swaps[swaps > lane.frame_starts[9][0]][0])
    lane.common["rst_proc"][swap - 3:swap - 1] = 1
    for cycle in (a_start + 11, swap - 1):
        lane.common["xfer_rd_en"][cycle] = 1
        lane.common["host_rd_en_a"][cycle] = 1
    rtl, models = run_lane(accumulator_sim, lane, "reset_mid_traffic")
    compare(rtl, models)
    assert models[0]["result_seq"][-1] >= 1
    assert check_lane_pairs(models) > 20


def test_missing_decisions_and_overflow(accumulator_sim):
    lane = build_lane(seed=9, frames=12, avg_frames=2, undecided_probability=0.25)
    # five decisions in a row for frames that arrive later overflow the queue
    start = lane.frame_starts[8][0]
    for i, cycle in enumerate(range(start - 12, start - 2, 2)):
        if lane.common["keep_valid"][cycle]:
            lane.common["keep_valid"][cycle] = 0
        lane.decide(cycle, 200 + i, 1)
    rtl, models = run_lane(accumulator_sim, lane, "missing_and_overflow")
    compare(rtl, models)
    assert models[0]["queue_overflow"][-1] == 1
    assert models[0]["dropped_frames"][-1] > 0


# TRANSFER CASES

@pytest.fixture(scope="module")
def transfer_sim():
    return simulator("tb_lane_transfer", [ROOT / "rtl/spectral/lane_transfer.sv", HERE / "tb_lane_transfer.sv"],
                     "tb_lane_transfer")


def random_spectrum(rng):
    magnitude = 10 ** rng.uniform(0, 10.6)
    angle = rng.uniform(-np.pi, np.pi)
    limit = (1 << 35) - 1
    return (int(np.clip(round(magnitude * np.cos(angle)), -limit, limit)),
            int(np.clip(round(magnitude * np.sin(angle)), -limit, limit)))


def transfer_vectors(seed, count):
    rng = np.random.default_rng(seed)
    vectors = []
    for i in range(count):
        s_in, s_out = random_spectrum(rng), random_spectrum(rng)
        p_in, p_out = (int(10 ** rng.uniform(0, 10.5)) for _ in range(2))
        vectors.append([i % 2, 1 + i % BINS, *s_in, p_in, *s_out, p_out, 0, 1, 0])
    # rst_proc in the CORDIC of S_in and during the retries, each after a valid result
    vectors.append([1, 11, 1000, 2000, 3000, -4000, 5000, 6000, 0, 1, 30])
    vectors.append([0, 13, 1000, 2000, 3000, -4000, 5000, 6000, 0, 1, 0])
    vectors.append([0, 12, 1000, 2000, 3000, -4000, 5000, 6000, 50, 1, 40])
    # zero spectra and powers, extreme fields, a wide ratio that saturates
    vectors.append([0, 3, 0, 0, 5, 7, -9, 11, 0, 1, 0])
    vectors.append([1, 4, 7, -9, 0, 0, 0, 0, 0, 1, 0])
    vectors.append([0, 5, -(1 << 35), -(1 << 35), (1 << 35) - 1, (1 << 35) - 1, (1 << 35) - 1, 1, 0, 1, 0])
    vectors.append([1, 6, 1, 0, 1, -(1 << 35), 0, 1 << 34, 0, 1, 0])
    # pairing: the output channel lags for a few reads, for too many reads, and no result exists
    vectors.append([0, 7, 1000, 2000, 3000, -4000, 5000, 6000, 3, 1, 0])
    vectors.append([1, 8, 1000, 2000, 3000, -4000, 5000, 6000, 2000, 1, 0])
    vectors.append([0, 9, 1000, 2000, 3000, -4000, 5000, 6000, 1023, 1, 0])
    vectors.append([1, 9, 1000, 2000, 3000, -4000, 5000, 6000, 1024, 1, 0])
    vectors.append([0, 10, 1000, 2000, 3000, -4000, 5000, 6000, 0, 0, 0])
    vectors.append([1, BINS, 123456, -654321, 99, 42, -42, 1 << 20, 0, 1, 0])
    vectors.append([0, 2, 77, 66, 55, 44, 33, 22, 0, 1, 0])
    return vectors


def test_transfer_accuracy():
    from jta.transfer import transfer_point
    rng = np.random.default_rng(11)
    worst_db = worst_degree = worst_power = 0.0
    for _ in range(5000):
        s_in, s_out = random_spectrum(rng), random_spectrum(rng)
        p_in, p_out = (int(10 ** rng.uniform(0, 10.5)) for _ in range(2))
        magnitude, phase, power_ratio, valid, power_valid = transfer_point(s_in, s_out, p_in, p_out)
        ratio = complex(*s_out) / complex(*s_in)
        if abs(20 * np.log10(abs(ratio))) > 127 or abs(10 * np.log10(p_out / p_in)) > 127:
            continue
        worst_db = max(worst_db, abs(magnitude / 256 - 20 * np.log10(abs(ratio))))
        error = (phase / 65536 * 360 - np.degrees(np.angle(ratio)) + 180) % 360 - 180
        worst_degree = max(worst_degree, abs(error))
        worst_power = max(worst_power, abs(power_ratio / 256 - 10 * np.log10(p_out / p_in)))
    assert worst_db < 0.004 and worst_degree < 0.01 and worst_power < 0.004


def test_transfer_matches_model(transfer_sim):
    from jta.transfer import transfer_point
    vvp, binary = transfer_sim
    vectors = transfer_vectors(seed=12, count=800)
    vector_path = BUILD / "transfer.vectors"
    log_path = BUILD / "transfer.log"
    with open(vector_path, "w") as out:
        for v in vectors:
            out.write(" ".join(format(value & ((1 << 36) - 1), "x") for value in v) + "\n")
    subprocess.run([vvp, "-n", str(binary), f"+vectors={vector_path}", f"+log={log_path}"],
                   check=True, stdout=subprocess.DEVNULL)
    lines = log_path.read_text().split("\n")[:-1]
    assert len(lines) == len(vectors)
    for v, line in zip(vectors, lines):
        lane, bin_, in_re, in_im, p_in, out_re, out_im, p_out, mismatch_reads, exist, reset = v
        fields = line.split()
        valid, power_valid, magnitude, phase, power_ratio, seq = (int(f) for f in fields[:6])
        status, magnitude_word, phase_word, power_word, seq_word = (int(f, 16) for f in fields[6:])
        paired = mismatch_reads < 1024
        expected = transfer_point((in_re, in_im), (out_re, out_im), p_in, p_out)
        if reset:
            assert [valid, power_valid, magnitude, phase, power_ratio, seq, status] == [0] * 7, v
            continue
        if not (exist and paired):
            expected = (0, 0, 0, False, False)
        assert (magnitude, phase, power_ratio, valid, power_valid) == tuple(int(e) for e in expected), v
        assert seq == (5 if paired else 4)
        assert status == (int(expected[3]) << 1 | int(expected[4]) << 2
                          | int(bool(exist) and not paired) << 3 | int(not exist) << 4), v
        for word, value in ((magnitude_word, magnitude), (phase_word, phase), (power_word, power_ratio)):
            assert word == value & 0xFFFFFFFF
        assert seq_word == seq


# LANE CASE

@pytest.fixture(scope="module")
def lane_sim():
    sources = [ROOT / f"rtl/spectral/{name}.sv" for name in
               ("accumulator_ram", "cross_accumulator", "accumulator_regs", "lane_transfer")]
    return simulator("tb_spectral_lane", sources + [HERE / "tb_spectral_lane.sv"], "tb_spectral_lane")


def test_lane_transfer_of_accumulated_results(lane_sim):
    from jta.transfer import transfer_point
    rng = np.random.default_rng(13)
    lane = build_lane(seed=13, frames=40, avg_frames=1, lag=(0, 70), keep_probability=0.9,
                      read_probability=0.0)
    cycles = lane.cycles
    bus = {name: np.zeros(cycles, dtype=np.int64)
           for name in ("lane_sel", "transfer_sel", "reg_we", "reg_addr", "reg_wdata")}

    def access(cycle, select, address, data=None):
        assert not (bus["lane_sel"][cycle] or bus["transfer_sel"][cycle])
        bus[select][cycle] = 1
        bus["reg_addr"][cycle] = address
        bus["reg_we"][cycle] = data is not None
        bus["reg_wdata"][cycle] = 0 if data is None else data

    # average length 2, then 3 from a third of the way, and a restart by register
    avg_frames = np.ones(cycles, dtype=np.int64)
    register_restart = np.zeros(cycles, dtype=np.int64)
    for cycle, address, value in ((2, 0x20, 2), (cycles // 3, 0x20, 3), (cycles // 2, 0x21, 0)):
        access(cycle, "lane_sel", address, value)
        if address == 0x20:
            avg_frames[cycle + 1:] = value
        register_restart[cycle + 1] = 1
    lane.common["acc_restart"][rng.integers(100, cycles, size=3)] = 1

    requests = 0
    for cycle in range(400, cycles - 200, 173):
        if not bus["lane_sel"][cycle]:
            access(cycle, "transfer_sel", 0x00, int(rng.integers(0, BINS)))
            requests += 1
    reads = [c for c in range(300, cycles - 5, 31) if not (bus["lane_sel"][c] or bus["transfer_sel"][c])]
    for cycle in reads:
        access(cycle, "lane_sel", int(rng.choice([0x22, 0x24, 0x25, 0x26, 0x27, 0x28])))

    columns = [lane.channel[c][f] for c in range(2) for f in CHANNEL_FIELDS]
    columns += [lane.common[f] for f in ("keep_valid", "keep_tag", "keep", "acc_restart",
                                         "spectrum_hold")]
    columns += [bus[f] for f in ("lane_sel", "transfer_sel", "reg_we", "reg_addr", "reg_wdata")]
    trace_path = BUILD / "lane.trace"
    log_path = BUILD / "lane.log"
    with open(trace_path, "w") as out:
        for t in range(cycles):
            out.write(" ".join(format(int(col[t]) & 0xFFFFFFFF, "x") for col in columns) + "\n")
    vvp, binary = lane_sim
    subprocess.run([vvp, "-n", str(binary), f"+trace={trace_path}", f"+log={log_path}"],
                   check=True, stdout=subprocess.DEVNULL)
    log = [line.split() for line in log_path.read_text().split("\n")[:-1]]
    assert len(log) == cycles

    models = []
    for c in range(2):
        trace = lane.model_trace(c)
        trace["avg_frames"] = avg_frames
        trace["acc_restart"] = lane.common["acc_restart"] | register_restart
        model = CrossAccumulator(FFT_LOG2N)
        out = model.run(trace)
        models.append((model, out))
    results = [{seq: words for seq, _, _, words in model.results} for model, _ in models]

    checked = 0
    for t, fields in enumerate(log):
        if fields[0] != "1":
            continue
        bin_, valid, power_valid, magnitude, phase, power_ratio, seq = (int(f) for f in fields[1:8])
        a, b = results[0][seq][bin_ % BINS], results[1][seq][bin_ % BINS]
        expected = transfer_point((int(a[0]), int(a[1])), (int(b[0]), int(b[1])), int(a[2]), int(b[2]))
        assert (magnitude, phase, power_ratio, valid, power_valid) == tuple(int(e) for e in expected)
        checked += 1
    assert checked >= requests - 2 and checked > 20
    # some requests must have found the output channel a result behind
    a, b = models[0][1], models[1][1]
    behind = [c for c in np.nonzero(bus["transfer_sel"])[0] if a["result_seq"][c] != b["result_seq"][c]]
    assert len(behind) > 0

    split = {0x24: "result_seq", 0x25: "result_frames", 0x26: "result_shift", 0x27: "open_frames",
             0x28: "dropped_frames"}
    for cycle in reads:
        address = int(bus["reg_addr"][cycle])
        word = int(log[cycle + 1][8], 16)
        a, b = models[0][1], models[1][1]
        if address == 0x22:
            expected = (a["result_valid"][cycle] | b["result_valid"][cycle] << 1
                        | a["spectrum_hold_ack"][cycle] << 3 | b["spectrum_hold_ack"][cycle] << 4
                        | a["queue_overflow"][cycle] << 5 | b["queue_overflow"][cycle] << 6
                        | int(a["result_seq"][cycle] == b["result_seq"][cycle]) << 7)
        else:
            name = split[address]
            expected = int(a[name][cycle]) | int(b[name][cycle]) << 16
        assert word == expected, (cycle, hex(address), hex(word), hex(expected))
