import os
import pathlib
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

import numpy as np
import pytest

ROOT = pathlib.Path(__file__).resolve().parents[3]
HERE = pathlib.Path(__file__).resolve().parent
BUILD = ROOT / "build" / os.environ.get("JTA_BUILD", "sdram")
sys.path.insert(0, str(ROOT / "model"))

from jta import sdram_capture as capture  # noqa: E402

SOURCES = [
    HERE / "tb_sdram.sv",
    HERE / "sdram_model.sv",
    ROOT / "rtl" / "common" / "reset_sync.sv",
    ROOT / "rtl" / "common" / "sync_level.sv",
    ROOT / "rtl" / "common" / "async_fifo.sv",
    ROOT / "rtl" / "sdram" / "capture_writer.sv",
    ROOT / "rtl" / "sdram" / "sdram_controller.sv",
    ROOT / "rtl" / "sdram" / "sdram_io.sv",
    ROOT / "rtl" / "sdram" / "sdram_capture.sv",
] + [ROOT / "sim" / "primitives" / f"{name}.v" for name in ("OFS1P3DX", "OFS1P3BX", "IFS1P3DX", "BB", "ODDRX1F")]

Q24 = 1 << 24
READY = 0x200
STATE_MASK = 0x7

# WAITPLAY n returns in the cycle in which record n is presented and the strobe follows one cycle
# later. The writer registers both the strobe and the record, so it sees the disarm with record n + 1.
DISARM_DELAY = 1


def require_tool(name):
    path = shutil.which(name)
    if path is None:
        pytest.fail(f"{name} not found on PATH", pytrace=False)
    return path


# LANE RECORDS

def lane_stream(rng, edges, latency=13.375, period=4.0, arm_cycle=40, base_sample=65100,
                out_stop=None, out_invalid_after=None, in_invalid_at=None, skew=1):
    """Records of a lane whose output edges follow its input edges by latency samples.

    Edge k of the input has the ideal time base + k * period samples and arrives in the cycle of
    its integer sample over two. out_stop cuts the output edges from edge k on (a pulled cable);
    its chan_ok falls out_invalid_after edges of the input later, or never when that is None.
    """
    period_q = int(round(period * Q24))
    latency_q = int(round(latency * Q24))
    base_q = int(base_sample * Q24)
    cycles = int(edges * period / 2 + latency / 2 + arm_cycle + 64)
    valid = np.zeros((cycles, 2), dtype=np.int64)
    tie = np.zeros((cycles, 2), dtype=np.int64)
    ideal = np.zeros((cycles, 2), dtype=np.int64)
    ok = np.ones((cycles, 2), dtype=np.int64)
    chan_ok = np.ones((cycles, 2), dtype=np.int64)
    arm = np.zeros(cycles, dtype=np.int64)
    start = np.zeros(cycles, dtype=np.int64)

    # the start lies about 200 samples after the arm, like the framer's gap
    arm[arm_cycle] = 1
    start[arm_cycle] = (base_sample + 2 * (arm_cycle + 100) + 1) & 0xFFFF

    values = rng.integers(-30000, 30000, size=(edges, 2))
    values[rng.integers(0, edges, size=3), 0] = 32767
    values[rng.integers(0, edges, size=3), 1] = -32768
    for k in range(edges):
        for channel in range(2):
            time_q = base_q + k * period_q + (latency_q if channel else 0)
            cycle = ((time_q >> 24) - base_sample) // 2 + (skew if channel else 0) + 2
            if cycle >= cycles:
                continue
            if channel == 1 and out_stop is not None and k >= out_stop:
                continue
            valid[cycle, channel] = 1
            tie[cycle, channel] = int(values[k, channel]) & 0xFFFF
            ideal[cycle, channel] = time_q & ((1 << 40) - 1)
    if out_stop is not None and out_invalid_after is not None:
        stop_cycle = int(np.flatnonzero(valid[:, 0])[out_stop + out_invalid_after])
        chan_ok[stop_cycle:, 1] = 0
    if in_invalid_at is not None:
        ok[int(np.flatnonzero(valid[:, 0])[in_invalid_at]), 0] = 0
    return capture.LaneStream(valid, tie, ideal, ok, chan_ok, arm, start)


def stimulus_lines(stream):
    lines = []
    for cycle in range(len(stream)):
        word = (int(stream.valid[cycle, 0]) | int(stream.ok[cycle, 0]) << 1 | int(stream.chan_ok[cycle, 0]) << 2
                | int(stream.valid[cycle, 1]) << 3 | int(stream.ok[cycle, 1]) << 4
                | int(stream.chan_ok[cycle, 1]) << 5 | int(stream.arm[cycle]) << 6
                | int(stream.start[cycle]) << 8 | int(stream.tie[cycle, 0]) << 24
                | int(stream.ideal[cycle, 0]) << 40 | int(stream.tie[cycle, 1]) << 80
                | int(stream.ideal[cycle, 1]) << 96)
        lines.append(f"{word:034x}")
    return lines


# SIMULATION

class Case:
    def __init__(self, name):
        self.name = name
        self.script = []
        self.stimulus = []

    def add_stream(self, stream):
        first = len(self.stimulus)
        self.stimulus += stimulus_lines(stream)
        return first, len(stream)

    def op(self, *words):
        self.script.append(" ".join(str(word) for word in words))

    def wait_ready(self):
        self.op("POLL", capture.REG_STATUS, READY, READY, 400)

    def arm(self, model, lane):
        self.op("W", capture.REG_LENGTH, model.length_register())
        self.op("W", capture.REG_CONTROL, lane | capture.CONTROL_ARM)

    def wait_state(self, state, microseconds=400):
        self.op("POLL", capture.REG_STATUS, STATE_MASK, state, microseconds)

    def read_registers(self):
        for offset in (capture.REG_STATUS, capture.REG_PAIRS, capture.REG_START, capture.REG_OFFSET,
                       capture.REG_FIRST):
            self.op("R", offset)


def run_case(case, simulator):
    folder = BUILD / case.name
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "script.txt").write_text("\n".join(case.script + ["STATS"]) + "\n")
    (folder / "stimulus.hex").write_text("\n".join(case.stimulus or ["0" * 34]) + "\n")
    output = folder / "output.txt"
    if output.exists():
        output.unlink()
    result = subprocess.run(
        [require_tool("vvp"), "-n", str(simulator), f"+script={folder / 'script.txt'}",
         f"+stimulus={folder / 'stimulus.hex'}", f"+out={output}"],
        capture_output=True, text=True, timeout=600)
    (folder / "log.txt").write_text(result.stdout + result.stderr)
    assert output.exists(), result.stdout[-2000:]
    return parse(output.read_text()), result.stdout


def parse(text):
    parsed = {"reads": [], "registers": [], "stats": None, "end": None}
    current = None
    for line in text.splitlines():
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "REG":
            parsed["registers"].append((int(fields[1]), int(fields[2])))
        elif fields[0] == "READ":
            current = {"tag": int(fields[1]), "kind": fields[2], "status": None, "words": [], "stale": 0}
            if fields[2] == "STATUS":
                current["status"] = int(fields[3])
            current["count"] = int(fields[-1])
            parsed["reads"].append(current)
        elif fields[0] == "W":
            text = fields[1].lower()
            current["words"].append(None if "x" in text or "z" in text else int(text, 16))
        elif fields[0] == "STALE":
            current["stale"] = int(fields[1])
        elif fields[0] == "STATS":
            keys = ("errors", "refreshes", "initializations", "capture_level", "read_level", "write_gap",
                    "write_words", "refresh_gap_ns")
            parsed["stats"] = dict(zip(keys, map(int, fields[1:])))
        elif fields[0] == "END":
            parsed["end"] = int(fields[1])
    return parsed


def compile_bench(name, **parameters):
    require_tool("vvp")
    BUILD.mkdir(parents=True, exist_ok=True)
    image = BUILD / f"{name}.vvp"
    overrides = [f"-Ptb_sdram.{key}={value}" for key, value in parameters.items()]
    result = subprocess.run([require_tool("iverilog"), "-g2012", "-o", str(image), "-s", "tb_sdram"] + overrides
                            + [str(source) for source in SOURCES], capture_output=True, text=True)
    assert result.returncode == 0, result.stderr
    return image


@pytest.fixture(scope="module")
def simulator():
    return compile_bench("tb_sdram")


def check_registers(parsed, result, last=None):
    """The five registers of result, read as a group ending at index last of the register reads."""
    end = len(parsed["registers"]) if last is None else last
    seen = dict(parsed["registers"][end - 5:end])
    expected = result.registers()
    for offset, value in expected.items():
        assert seen[offset] == value, f"register {offset}: {seen[offset]:#x} against {value:#x}"


def check_clean(parsed, log):
    assert parsed["end"] == 0, log[-3000:]
    assert parsed["stats"]["errors"] == 0, log[-3000:]


# CASES

def build_cases():
    rng = np.random.default_rng(7)
    cases = {}

    # A whole capture across several pages and refreshes, a busy read while armed,
    # and the record read back with pauses on the host side.
    case = Case("normal")
    model = capture.SdramCapture(lane=0, length=3000)
    stream = lane_stream(rng, 3300)
    first, length = case.add_stream(stream)
    case.wait_ready()
    case.arm(model, 0)
    case.wait_state(capture.WAITING)
    case.op("READ", 0, 9, 5, 0)
    case.op("PLAY", first, length, 0)
    case.wait_state(capture.DONE, 1000)
    case.read_registers()
    case.op("READ", 0, model.length - 1, 6, 1)
    case.op("READ", 2990, 19, 7, 0)
    cases["normal"] = (case, model.run(stream), stream)

    # Lane 1 with a short record, then a host read that an arming capture cuts short.
    case = Case("lane1_preempt")
    model = capture.SdramCapture(lane=1, length=1500)
    stream = lane_stream(rng, 1700, latency=7.125, base_sample=1000)
    first, length = case.add_stream(stream)
    case.wait_ready()
    case.arm(model, 1)
    case.wait_state(capture.WAITING)
    case.op("PLAY", first, length, 1)
    case.wait_state(capture.DONE, 1000)
    case.read_registers()
    case.op("READBG", 0, 1499, 9, 1)
    case.op("WAITNS", 3000)
    case.op("W", capture.REG_CONTROL, 1 | capture.CONTROL_ARM)
    case.op("JOINREAD")
    case.op("W", capture.REG_CONTROL, capture.CONTROL_DISARM)
    case.wait_state(capture.ABORTED)
    case.op("R", capture.REG_STATUS)
    cases["lane1_preempt"] = (case, model.run(stream), stream)

    # The pulled output cable: the output stops, its chan_ok falls four input edges later.
    case = Case("cable")
    model = capture.SdramCapture(lane=0, length=4000)
    stream = lane_stream(rng, 2000, out_stop=1200, out_invalid_after=4)
    first, length = case.add_stream(stream)
    case.wait_ready()
    case.arm(model, 0)
    case.wait_state(capture.WAITING)
    case.op("PLAY", first, length, 0)
    case.wait_state(capture.ABORTED, 1000)
    case.read_registers()
    result = model.run(stream)
    case.op("READ", 0, max(result.pairs - 1, 0), 3, 0)
    cases["cable"] = (case, result, stream)

    # The same with a chan_ok that never falls: the pairing queue overflows.
    case = Case("cable_stuck")
    model = capture.SdramCapture(lane=0, length=4000)
    stream = lane_stream(rng, 1500, out_stop=700)
    first, length = case.add_stream(stream)
    case.wait_ready()
    case.arm(model, 0)
    case.wait_state(capture.WAITING)
    case.op("PLAY", first, length, 0)
    case.wait_state(capture.ABORTED, 1000)
    case.read_registers()
    result = model.run(stream)
    case.op("READ", 0, max(result.pairs - 1, 0), 3, 0)
    cases["cable_stuck"] = (case, result, stream)

    # An input record flagged bad, then a host disarm while waiting and one while running.
    case = Case("disarm")
    model = capture.SdramCapture(lane=0, length=4000)
    stream = lane_stream(rng, 1200, in_invalid_at=900)
    first, length = case.add_stream(stream)
    case.wait_ready()
    case.arm(model, 0)
    case.wait_state(capture.WAITING)
    case.op("PLAY", first, length, 0)
    case.wait_state(capture.ABORTED, 1000)
    case.read_registers()
    bad_input = model.run(stream)
    case.arm(model, 0)
    case.wait_state(capture.WAITING)
    case.op("W", capture.REG_CONTROL, capture.CONTROL_DISARM)
    case.wait_state(capture.ABORTED)
    case.op("R", capture.REG_STATUS)
    case.op("R", capture.REG_PAIRS)
    # one edge per cycle on each channel, so the pair count pins the cycle of the disarm
    stream_disarm = lane_stream(rng, 2400, period=2.0)
    first, length = case.add_stream(stream_disarm)
    case.arm(model, 0)
    case.wait_state(capture.WAITING)
    case.op("PLAY", first, length, 0)
    case.op("WAITPLAY", 1500)
    case.op("W", capture.REG_CONTROL, capture.CONTROL_DISARM)
    case.wait_state(capture.ABORTED)
    case.read_registers()
    disarmed = model.run(stream_disarm, disarm_step=1500 + DISARM_DELAY)
    case.op("READ", 0, disarmed.pairs - 1, 4, 0)
    cases["disarm"] = (case, (bad_input, disarmed), stream_disarm)

    # Each domain reset alone in mid-capture, with an access in its first cycle after.
    for name, domain in (("reset_proc", 0), ("reset_sdram", 1)):
        case = Case(name)
        model = capture.SdramCapture(lane=0, length=2000)
        stream = lane_stream(rng, 2200)
        first, length = case.add_stream(stream)
        case.wait_ready()
        case.arm(model, 0)
        case.wait_state(capture.WAITING)
        case.op("PLAY", first, length, 0)
        case.op("WAITPLAY", 1800)
        case.op("RESET", domain, 100)
        case.op("WAITRESET", domain)
        if domain == 1:
            case.op("R", capture.REG_STATUS)
            case.arm(model, 0)
        case.read_registers()
        second = lane_stream(rng, 2200, base_sample=30000)
        first, length = case.add_stream(second)
        if domain == 0:
            case.arm(model, 0)
        case.wait_state(capture.WAITING, 400)
        case.op("PLAY", first, length, 0)
        case.wait_state(capture.DONE, 1000)
        case.read_registers()
        case.op("READ", 0, model.length - 1, 5, 0)
        cases[name] = (case, (model.run(stream, disarm_step=1800 + DISARM_DELAY), model.run(second)), second)

    # The shortest rst_proc, with the new arm in the first cycle after it, while the controller
    # may still hold the grant of the capture that the reset cut.
    case = Case("reset_proc_short")
    model = capture.SdramCapture(lane=0, length=2000)
    stream = lane_stream(rng, 2200)
    first, length = case.add_stream(stream)
    case.wait_ready()
    case.arm(model, 0)
    case.wait_state(capture.WAITING)
    case.op("PLAY", first, length, 0)
    case.op("WAITPLAY", 1800)
    case.op("RESET", 0, 1)
    case.op("WAITRESET", 0)
    case.arm(model, 0)
    second = lane_stream(rng, 2200, base_sample=30000)
    first, length = case.add_stream(second)
    case.wait_state(capture.WAITING, 400)
    case.op("PLAY", first, length, 0)
    case.wait_state(capture.DONE, 1000)
    case.read_registers()
    case.op("READ", 0, model.length - 1, 5, 0)
    cases["reset_proc_short"] = (case, model.run(second), second)

    # A host read cut by rst_usb, and a new read in the first clk_usb cycle after it.
    case = Case("reset_usb")
    model = capture.SdramCapture(lane=0, length=1000)
    stream = lane_stream(rng, 1200)
    first, length = case.add_stream(stream)
    case.wait_ready()
    case.arm(model, 0)
    case.wait_state(capture.WAITING)
    case.op("PLAY", first, length, 0)
    case.wait_state(capture.DONE, 1000)
    case.op("READCUT", 0, 999, 2, 300)
    case.op("WAITRESET", 2)
    case.op("READ", 100, 199, 3, 0)
    case.op("READ", 0, 999, 4, 1)
    cases["reset_usb"] = (case, model.run(stream), stream)

    # Loss of the sample clock in mid-capture, then relock and a fresh capture.
    case = Case("pll_loss")
    model = capture.SdramCapture(lane=0, length=1500)
    stream = lane_stream(rng, 1700)
    first, length = case.add_stream(stream)
    case.wait_ready()
    case.arm(model, 0)
    case.wait_state(capture.WAITING)
    case.op("PLAY", first, length, 0)
    case.op("WAITPLAY", 1200)
    case.op("PLL", 5000)
    case.op("WAITRESET", 0)
    case.wait_state(capture.ABORTED)
    case.read_registers()
    second = lane_stream(rng, 1700, base_sample=2000)
    first, length = case.add_stream(second)
    case.wait_ready()
    case.arm(model, 0)
    case.wait_state(capture.WAITING)
    case.op("PLAY", first, length, 0)
    case.wait_state(capture.DONE, 1000)
    case.read_registers()
    case.op("READ", 0, model.length - 1, 1, 0)
    cases["pll_loss"] = (case, (model.run(stream, disarm_step=1200 + DISARM_DELAY), model.run(second)), second)

    # Pairs at one per clk_proc cycle, twice the highest edge rate, to load the capture FIFO.
    case = Case("full_rate")
    model = capture.SdramCapture(lane=0, length=6000)
    stream = lane_stream(rng, 6400, period=2.0, arm_cycle=20)
    first, length = case.add_stream(stream)
    case.wait_ready()
    case.arm(model, 0)
    case.wait_state(capture.WAITING)
    case.op("PLAY", first, length, 0)
    case.wait_state(capture.DONE, 1000)
    case.read_registers()
    case.op("READ", 0, model.length - 1, 8, 0)
    cases["full_rate"] = (case, model.run(stream), stream)
    return cases


CASES = build_cases()


@pytest.fixture(scope="module")
def outcomes(simulator):
    with ThreadPoolExecutor(max_workers=2) as pool:
        futures = {name: pool.submit(run_case, case, simulator) for name, (case, _, _) in CASES.items()}
        return {name: future.result() for name, future in futures.items()}


def test_figures(outcomes):
    """Largest FIFO fills, longest gap between write words and between refreshes, per case."""
    print()
    print(f"{'case':16} {'capture FIFO':>12} {'read FIFO':>9} {'write gap':>9} {'refresh gap ns':>14}")
    for name, (parsed, _) in outcomes.items():
        stats = parsed["stats"]
        print(f"{name:16} {stats['capture_level']:12d} {stats['read_level']:9d} {stats['write_gap']:9d} "
              f"{stats['refresh_gap_ns']:14d}")
        assert stats["refresh_gap_ns"] <= 7812


def record_matches(read, result):
    assert read["kind"] == "STATUS" and read["status"] == capture.STATUS_OK
    assert read["count"] == result.pairs
    assert read["words"] == [int(word) for word in result.record]


def test_normal(outcomes):
    parsed, log = outcomes["normal"]
    _, result, _ = CASES["normal"]
    check_clean(parsed, log)
    busy, whole, tail = parsed["reads"]
    assert busy["kind"] == "STATUS" and busy["status"] == capture.STATUS_BUSY and busy["count"] == 0
    check_registers(parsed, result)
    assert result.state == capture.DONE and result.pairs == 3000
    record_matches(whole, result)
    assert tail["words"] == [int(word) for word in result.record[2990:3000]] + [None] * 10
    assert parsed["stats"]["refreshes"] >= 10


def test_lane1_preempt(outcomes):
    parsed, log = outcomes["lane1_preempt"]
    _, result, _ = CASES["lane1_preempt"]
    check_clean(parsed, log)
    check_registers(parsed, result, last=5)
    (cut,) = parsed["reads"]
    assert cut["status"] == capture.STATUS_BUSY
    assert 0 < cut["count"] < result.pairs
    assert cut["words"] == [int(word) for word in result.record[:cut["count"]]]
    status = parsed["registers"][-1][1]
    assert status & 0xF7 == capture.ABORTED | capture.CAUSE_DISARM << 4


def test_cable_pulled(outcomes):
    parsed, log = outcomes["cable"]
    _, result, _ = CASES["cable"]
    check_clean(parsed, log)
    assert result.cause == capture.CAUSE_OUTPUT and 0 < result.pairs <= 1200
    check_registers(parsed, result)
    record_matches(parsed["reads"][0], result)


def test_cable_stuck_valid(outcomes):
    parsed, log = outcomes["cable_stuck"]
    _, result, _ = CASES["cable_stuck"]
    check_clean(parsed, log)
    assert result.cause == capture.CAUSE_PAIRING
    check_registers(parsed, result)
    record_matches(parsed["reads"][0], result)


def test_disarm(outcomes):
    parsed, log = outcomes["disarm"]
    _, (bad_input, disarmed), _ = CASES["disarm"]
    check_clean(parsed, log)
    assert bad_input.cause == capture.CAUSE_INPUT
    seen = [value for _, value in parsed["registers"]]
    assert seen[:5] == [bad_input.registers()[offset] for offset in sorted(bad_input.registers())]
    waiting_status, waiting_pairs = seen[5], seen[6]
    assert waiting_status & 0x1FF == capture.ABORTED | capture.CAUSE_DISARM << 4 | 1 << 8
    assert waiting_pairs == 0
    check_registers(parsed, disarmed)
    record_matches(parsed["reads"][0], disarmed)


@pytest.mark.parametrize("name", ["reset_proc", "reset_sdram"])
def test_domain_reset(outcomes, name):
    parsed, log = outcomes[name]
    _, (cut, second), _ = CASES[name]
    check_clean(parsed, log)
    registers = [value for _, value in parsed["registers"]]
    if name == "reset_proc":
        status, pairs = registers[0], registers[1]
        assert status & 0x1FF == capture.ABORTED | capture.CAUSE_RESET << 4
        # the cut lands within a few records of the disarm that stands in for it in the model
        assert abs(pairs - cut.pairs) <= 4
    else:
        aborted, status = registers[0], registers[1]
        assert aborted & 0x1FF == capture.ABORTED | capture.CAUSE_SDRAM << 4
        # armed again right after the reset, so it waits for the new initialization
        assert status & 0x1FF in (capture.ARMING, capture.WAITING)
    check_registers(parsed, second)
    record_matches(parsed["reads"][0], second)
    if name == "reset_sdram":
        assert parsed["stats"]["initializations"] == 2


def test_reset_proc_short(outcomes):
    parsed, log = outcomes["reset_proc_short"]
    _, result, _ = CASES["reset_proc_short"]
    check_clean(parsed, log)
    check_registers(parsed, result)
    record_matches(parsed["reads"][0], result)


def test_reset_usb(outcomes):
    parsed, log = outcomes["reset_usb"]
    _, result, _ = CASES["reset_usb"]
    check_clean(parsed, log)
    cut, middle, whole = parsed["reads"]
    assert cut["kind"] == "CUT"
    assert middle["status"] == capture.STATUS_OK
    assert middle["words"] == [int(word) for word in result.record[100:300]]
    record_matches(whole, result)


def test_pll_loss(outcomes):
    parsed, log = outcomes["pll_loss"]
    _, (cut, second), _ = CASES["pll_loss"]
    check_clean(parsed, log)
    registers = [value for _, value in parsed["registers"]]
    assert registers[0] & 0x1FF == capture.ABORTED | capture.CAUSE_RESET << 4
    assert abs(registers[1] - cut.pairs) <= 4
    check_registers(parsed, second)
    record_matches(parsed["reads"][0], second)
    assert parsed["stats"]["initializations"] == 2


def test_full_rate(outcomes):
    parsed, log = outcomes["full_rate"]
    _, result, _ = CASES["full_rate"]
    check_clean(parsed, log)
    check_registers(parsed, result)
    record_matches(parsed["reads"][0], result)
    print("capture FIFO level max", parsed["stats"]["capture_level"], "longest write gap",
          parsed["stats"]["write_gap"])
    assert parsed["stats"]["capture_level"] < 32


def test_model_rejects_short_stream():
    stream = lane_stream(np.random.default_rng(1), 100)
    with pytest.raises(ValueError):
        capture.SdramCapture(length=1000).run(stream)


# The pins at the two ends of the assumed output delay (1.5 and 4.0 ns, plus 0.5 ns of trace), and the
# read clock at the 90 degrees of the present PLL setting, which misses the data window and must fail.
CORNERS = {
    "fast_pins": (dict(PIN_DELAY=2000), True),
    "slow_pins": (dict(PIN_DELAY=4500), True),
    "read_clock_90": (dict(READ_CLOCK_LAG=2500), False),
}


@pytest.mark.parametrize("corner", sorted(CORNERS))
def test_interface_corner(corner):
    parameters, passes = CORNERS[corner]
    image = compile_bench(f"tb_{corner}", **parameters)
    case, result, _ = CASES["normal"]
    corner_case = Case(f"corner_{corner}")
    corner_case.script = case.script
    corner_case.stimulus = case.stimulus
    parsed, log = run_case(corner_case, image)
    check_clean(parsed, log)
    whole = parsed["reads"][1]
    matches = whole["status"] == capture.STATUS_OK and whole["words"] == [int(word) for word in result.record]
    assert matches == passes
