import pathlib
import shutil
import subprocess

import numpy as np
import pytest

from jta import recovery

ROOT = pathlib.Path(__file__).resolve().parents[3]
HERE = pathlib.Path(__file__).resolve().parent
BUILD = ROOT / "build" / "loop"

TEST_SETTINGS = dict(wide_kp=5, wide_ki=12, narrow_kp=7, narrow_ki=16, wide_edges=768,
                     lock_limit=1 << 14, lock_count=200)
REGISTER_OF = {
    0x21: lambda s: s["wide_kp"] | s["wide_ki"] << 8,
    0x22: lambda s: s["narrow_kp"] | s["narrow_ki"] << 8,
    0x23: lambda s: s["wide_edges"],
    0x24: lambda s: s["lock_limit"],
    0x25: lambda s: s["lock_count"],
    0x26: lambda s: s.get("period_min", 0x3F0000),
    0x27: lambda s: s.get("period_max", 0x810000),
}


def tool(name):
    path = shutil.which(name)
    assert path, f"{name} is not installed"
    return path


@pytest.fixture(scope="module")
def image():
    BUILD.mkdir(parents=True, exist_ok=True)
    target = BUILD / "tb_recovery_loop.vvp"
    subprocess.run([tool("iverilog"), "-g2012", "-o", str(target), str(HERE / "tb_recovery_loop.sv"),
                    str(ROOT / "rtl" / "channel" / "recovery_loop.sv")], check=True)
    return target


def schedule(kind, value, settings, seed):
    """Cycle schedule of the events: gaps of 0 to 3 cycles, so edges also arrive back to back."""
    rng = np.random.default_rng(seed)
    lines = [f"0 1 1 {address:x} {writer(settings):x} 0" for address, writer in REGISTER_OF.items()]
    lines += ["0 1 0 0 0 0"] * 2
    tone = 1
    for event, time in zip(kind, value):
        lines += [f"0 {tone} 0 0 0 0"] * int(rng.integers(0, 4))
        if event == recovery.EDGE:
            lines.append(f"1 {tone} 0 0 0 {int(time) & 0xFFFFFFFF:x}")
        elif event == recovery.TONE_LOW:
            tone = 0
            lines.append("0 0 0 0 0 0")
        elif event == recovery.TONE_HIGH:
            tone = 1
            lines.append("0 1 0 0 0 0")
        else:
            lines += [f"0 {tone} 1 20 1 0", f"0 {tone} 0 0 0 0"]
    return "\n".join(lines) + "\n"


def simulate(image, name, kind, value, settings, seed=1):
    stimulus = BUILD / f"{name}.stim"
    records = BUILD / f"{name}.rec"
    stimulus.write_text(schedule(kind, value, settings, seed))
    result = subprocess.run([tool("vvp"), "-n", str(image), f"+stimulus={stimulus}", f"+records={records}"],
                            capture_output=True, text=True, timeout=300)
    assert result.returncode == 0 and "DONE" in result.stdout, result.stdout + result.stderr
    rows = [line.split() for line in records.read_text().split("\n") if line.strip()]
    fields = np.array([[int(item, 16) for item in row] for row in rows], dtype=np.int64).reshape(-1, 4)
    tie = np.where(fields[:, 0] >= 1 << 23, fields[:, 0] - (1 << 24), fields[:, 0])
    status = {int(address, 16): int(data, 16) for _, address, data in
              (line.split() for line in result.stdout.split("\n") if line.startswith("STATUS"))}
    return dict(tie=tie, ideal_time=fields[:, 1], chan_ok=fields[:, 2], period=fields[:, 3]), status


def compare(image, name, kind, value, settings=TEST_SETTINGS, seed=1):
    loop = recovery.RecoveryLoop(**settings)
    expected = loop.run(kind, value)
    actual, status = simulate(image, name, kind, value, settings, seed)
    assert len(actual["tie"]) == len(expected["tie"]), (len(actual["tie"]), len(expected["tie"]))
    for field in ("tie", "ideal_time", "chan_ok", "period"):
        mismatch = np.flatnonzero(actual[field] != expected[field])
        assert mismatch.size == 0, f"{field} differs first at record {mismatch[0]}"
    model = loop.status
    assert status[0x28] & 3 == model["state"]
    assert (status[0x28] >> 2) & 1 == model["locked"]
    assert (status[0x28] >> 4) & 1 == model["out_of_range"]
    assert status[0x29] == model["slips"]
    assert status[0x2A] == model["acquisitions"]
    assert status[0x2B] == model["period"]
    return expected, loop.status


def jittered(period, count, amplitude, cycles, noise, seed=0):
    rng = np.random.default_rng(seed)
    n = np.arange(count)
    jitter = amplitude * np.sin(2 * np.pi * cycles * n / count) + rng.normal(0, noise, count)
    return recovery.edge_times(period, count, start=3.0, jitter=jitter)


def edges_only(times):
    return np.zeros(len(times), dtype=np.int64), np.asarray(times, dtype=np.int64)


def test_lock_20mhz_with_jitter(image):
    kind, value = edges_only(jittered(8.0, 4000, 0.02, 7, 0.0005))
    expected, status = compare(image, "lock_20mhz", kind, value)
    assert status["locked"] == 1 and expected["chan_ok"][-1] == 1


def test_lock_40mhz_locked_to_sample_clock(image):
    kind, value = edges_only(recovery.edge_times(4.0, 3000, start=1.25))
    expected, status = compare(image, "lock_40mhz", kind, value, seed=2)
    assert status["locked"] == 1 and np.all(expected["tie"][-500:] == 0)


def test_slips(image):
    times = jittered(6.4, 4000, 0.01, 3, 0.0005, seed=3)
    times = np.delete(times, [1500, 2200, 2201])
    extra = (times[2800] + times[2801]) // 2
    times = np.insert(times, 2801, extra)
    expected, status = compare(image, "slips", *edges_only(times), seed=3)
    assert status["slips"] >= 3 and status["locked"] == 1


def test_tone_loss_and_restart(image):
    times = jittered(5.0, 6000, 0.01, 5, 0.0005, seed=4)
    tone = np.ones(len(times), dtype=np.int64)
    tone[2500:2540] = 0
    kind, value = recovery.edge_events(times, tone)
    at = int(np.flatnonzero(value == times[4200])[0])
    kind = np.insert(kind, at, recovery.RESTART)
    value = np.insert(value, at, 0)
    expected, status = compare(image, "tone_loss", kind, value, seed=4)
    assert status["acquisitions"] == 3 and status["locked"] == 1
    assert np.count_nonzero(np.diff(expected["chan_ok"]) == -1) == 2


def test_phase_steps_and_stray_edges(image):
    times = jittered(6.0, 3000, 0.01, 3, 0.0005, seed=7)
    times[1500:] += int(10.3 * 65536)
    times[2200:] -= int(21.7 * 65536)
    times[2600:2610] = np.random.default_rng(9).integers(0, 1 << 32, 10)
    expected, status = compare(image, "steps", *edges_only(times & 0xFFFFFFFF), seed=5)
    assert np.any(np.abs(expected["tie"]) >= recovery.TIE_MAX) and status["slips"] > 3


@pytest.mark.parametrize("period", [3.5556, 10.6667])
def test_out_of_range_tone(image, period):
    kind, value = edges_only(recovery.edge_times(period, 1500))
    expected, status = compare(image, f"range_{period}", kind, value)
    assert status["out_of_range"] == 1 and not np.any(expected["chan_ok"])


def test_drift_out_of_range(image):
    count = 6000
    period = 8.04 + 0.03 * np.arange(count) / count
    times = np.round((3.0 + np.cumsum(period)) * 65536).astype(np.int64) & 0xFFFFFFFF
    expected, status = compare(image, "drift", *edges_only(times), seed=6)
    assert status["out_of_range"] == 1 and expected["chan_ok"][-1] == 0 and expected["chan_ok"].any()


NARROWING_FAULTS = {
    "exact": None,
    "no_carry_in": ("|error[15:0]}", "1'b0}"),
    "clamp_from_48_bits": ("assign big = !(&raw[47:40] || ~|raw[47:40]);", "assign big = 1'b0;"),
}


@pytest.mark.parametrize("variant", NARROWING_FAULTS)
def test_narrowed_comparisons_proved(variant):
    """The lock test on error bits 16 up and the moved error on 41 bits equal their wide forms for every input."""
    source = (HERE / "recovery_narrowing.sv").read_text()
    fault = NARROWING_FAULTS[variant]
    if fault:
        assert source.count(fault[0]) == 1, fault[0]
        source = source.replace(*fault)
    BUILD.mkdir(parents=True, exist_ok=True)
    target = BUILD / f"recovery_narrowing_{variant}.sv"
    target.write_text(source)
    result = subprocess.run([tool("yosys"), "-p", f"read_slang {target} --top recovery_narrowing; proc; flatten; "
                             "opt; sat -prove same 1"], capture_output=True, text=True, timeout=600)
    proved = "SAT proof finished - no model found: SUCCESS!" in result.stdout
    failed = "SAT proof finished - model found: FAIL!" in result.stdout
    assert proved or failed, result.stdout[-2000:] + result.stderr
    assert proved == (fault is None), result.stdout[-2000:]
