import os
import pathlib
import shutil
import subprocess

import numpy as np
import pytest

from jta import recovery

ROOT = pathlib.Path(__file__).resolve().parents[3]
HERE = pathlib.Path(__file__).resolve().parent
BUILD = ROOT / "build" / os.environ.get("JTA_BUILD", "loop")
# JTA_RTL names another tree of the design, for a run against a copy
DESIGN = pathlib.Path(os.environ.get("JTA_RTL", ROOT))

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
MIDDLE_REGISTER_OF = {
    0x2D: lambda s: s["middle_kp"] | s["middle_ki"] << 8,
    0x2E: lambda s: s["middle_edges"],
}

# register, shift and width of each setting that a SETTING event of the model writes
FIELD_OF = {
    "wide_kp": (0x21, 0, 5), "wide_ki": (0x21, 8, 6), "narrow_kp": (0x22, 0, 5), "narrow_ki": (0x22, 8, 6),
    "wide_edges": (0x23, 0, 16), "lock_limit": (0x24, 0, 24), "lock_count": (0x25, 0, 24),
    "period_min": (0x26, 0, 24), "period_max": (0x27, 0, 24), "middle_kp": (0x2D, 0, 5),
    "middle_ki": (0x2D, 8, 6), "middle_edges": (0x2E, 0, 24),
}
SETTING_NAMES = list(recovery.SETTING_INDEX)
LOOP_STATUS = 0x28


def tool(name):
    path = shutil.which(name)
    assert path, f"{name} is not installed"
    return path


@pytest.fixture(scope="module")
def image():
    BUILD.mkdir(parents=True, exist_ok=True)
    target = BUILD / "tb_recovery_loop.vvp"
    subprocess.run([tool("iverilog"), "-g2012", "-o", str(target), str(HERE / "tb_recovery_loop.sv"),
                    str(DESIGN / "rtl" / "channel" / "recovery_loop.sv")], check=True)
    return target


def schedule(kind, value, settings, seed, reads=None):
    """Cycle schedule of the events: gaps of 0 to 3 cycles, so edges also arrive back to back. reads maps an event
    index to the registers read before that event."""
    rng = np.random.default_rng(seed)
    writers = {**REGISTER_OF, **(MIDDLE_REGISTER_OF if "middle_edges" in settings else {})}
    words = {address: writer(settings) for address, writer in writers.items()}
    lines = [f"0 1 1 {address:x} {word:x} 0" for address, word in words.items()]
    lines += ["0 1 0 0 0 0"] * 2
    tone = 1
    reads = reads or {}
    for index, (event, time) in enumerate(zip(kind, value)):
        for address in reads.get(index, ()):
            # two idle cycles let the last edge reach the status
            lines += [f"0 {tone} 0 0 0 0"] * 2 + [f"0 {tone} 2 {address:x} 0 0"]
        lines += [f"0 {tone} 0 0 0 0"] * int(rng.integers(0, 4))
        if event == recovery.SETTING:
            address, shift, width = FIELD_OF[SETTING_NAMES[int(time) >> 32]]
            mask = ((1 << width) - 1) << shift
            words[address] = words.get(address, 0) & ~mask | (int(time) << shift) & mask
            lines.append(f"0 {tone} 1 {address:x} {words[address]:x} 0")
        elif event == recovery.EDGE:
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


def simulate(image, name, kind, value, settings, seed=1, reads=None):
    stimulus = BUILD / f"{name}.stim"
    records = BUILD / f"{name}.rec"
    stimulus.write_text(schedule(kind, value, settings, seed, reads))
    result = subprocess.run([tool("vvp"), "-n", str(image), f"+stimulus={stimulus}", f"+records={records}"],
                            capture_output=True, text=True, timeout=300)
    assert result.returncode == 0 and "DONE" in result.stdout, result.stdout + result.stderr
    rows = [line.split() for line in records.read_text().split("\n") if line.strip()]
    fields = np.array([[int(item, 16) for item in row] for row in rows], dtype=np.int64).reshape(-1, 4)
    tie = np.where(fields[:, 0] >= 1 << 23, fields[:, 0] - (1 << 24), fields[:, 0])
    status = {int(address, 16): int(data, 16) for _, address, data in
              (line.split() for line in result.stdout.split("\n") if line.startswith("STATUS"))}
    read_data = [(int(address, 16), int(data, 16)) for _, address, data in
                 (line.split() for line in result.stdout.split("\n") if line.startswith("READ"))]
    return dict(tie=tie, ideal_time=fields[:, 1], chan_ok=fields[:, 2], period=fields[:, 3]), status, read_data


def status_word(status):
    """LOOP_STATUS bits that the model gives: state, locked, out of range and middle gear."""
    return status["state"] | status["locked"] << 2 | status["out_of_range"] << 4 | status["middle"] << 6


def compare(image, name, kind, value, settings=TEST_SETTINGS, seed=1, reads=None):
    """Records and final status against the model. With reads, also LOOP_STATUS wherever it is read, and the
    read data are returned in the order of the reads."""
    loop = recovery.RecoveryLoop(**settings)
    expected = loop.run(kind, value)
    actual, status, read_data = simulate(image, name, kind, value, settings, seed, reads)
    if reads:
        assert len(read_data) == sum(len(addresses) for addresses in reads.values())
        position = 0
        for index in sorted(reads):
            prefix = recovery.RecoveryLoop(**settings)
            prefix.run(kind[:index], value[:index])
            for address in reads[index]:
                if address == LOOP_STATUS:
                    assert read_data[position][1] & 0x57 == status_word(prefix.status), (index, read_data[position])
                position += 1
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
    if reads:
        return expected, loop.status, [data for _, data in read_data]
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


# 1 KHZ RANGE

READ = -1
MIDDLE_SETTINGS = dict(TEST_SETTINGS, middle_kp=6, middle_ki=14, middle_edges=1000)
FIRST_RUNNING_EDGE = 67                 # seed of 64 intervals, then the seed check and the arm


def setting(name, data):
    return recovery.SETTING, recovery.setting_value(name, data)


def host_events(times, events):
    """Edges with host events before some of them, given as (edge, kind, value) with kind SETTING, RESTART or
    READ (value the register). Returns the event list of the model and the reads by event index."""
    kind, value, reads = [], [], {}
    pending = sorted(events, key=lambda item: item[0])
    position = 0
    for edge, time in enumerate(times):
        while position < len(pending) and pending[position][0] == edge:
            _, event, data = pending[position]
            if event == READ:
                reads.setdefault(len(kind), []).append(data)
            else:
                kind.append(event)
                value.append(data)
            position += 1
        kind.append(recovery.EDGE)
        value.append(int(time))
    return np.array(kind, dtype=np.int64), np.array(value, dtype=np.int64), reads


def test_middle_gear_matches_model(image):
    # LOOP_MIDDLE_EDGES written during the wide gear sets the middle gear that follows, and one written during
    # the middle gear applies from the next acquisition.
    wide_end = FIRST_RUNNING_EDGE + MIDDLE_SETTINGS["wide_edges"]
    times = jittered(5.0, 9000, 0.02, 7, 0.0005, seed=11)
    events = [
        (FIRST_RUNNING_EDGE + 300, *setting("middle_edges", 600)),
        (FIRST_RUNNING_EDGE + 500, READ, LOOP_STATUS),
        (wide_end + 300, READ, LOOP_STATUS),
        (wide_end + 400, *setting("middle_edges", 1500)),
        (wide_end + 700, READ, LOOP_STATUS),
        (3000, READ, LOOP_STATUS),
        (4000, recovery.RESTART, 0),
        (4000 + wide_end + 800, READ, LOOP_STATUS),
        (8000, READ, LOOP_STATUS),
        (8000, READ, 0x2D),
        (8000, READ, 0x2E),
    ]
    kind, value, reads = host_events(times, events)
    expected, status, read_data = compare(image, "middle_gear", kind, value, MIDDLE_SETTINGS, seed=11, reads=reads)
    assert np.count_nonzero(expected["gear"] == recovery.MIDDLE) == 600 + 1500
    assert [data >> 6 & 1 for data in read_data[:6]] == [0, 1, 0, 0, 1, 0]
    assert [data & 3 for data in read_data[:6]] == [2, 3, 3, 3, 3, 3]
    assert read_data[6:] == [0x0E06, 1500]
    assert status["locked"] == 1 and status["acquisitions"] == 2


def test_middle_gear_skipped(image):
    # LOOP_MIDDLE_EDGES written to 0 during the wide gear skips the middle gear, whatever LOOP_MIDDLE holds, and
    # the loop gives the records of a loop without one.
    times = jittered(5.0, 5000, 0.02, 5, 0.0005, seed=12)
    events = [(FIRST_RUNNING_EDGE + 300, *setting("middle_edges", 0)),
              (FIRST_RUNNING_EDGE + MIDDLE_SETTINGS["wide_edges"] + 100, READ, LOOP_STATUS)]
    kind, value, reads = host_events(times, events)
    expected, status, read_data = compare(image, "middle_skipped", kind, value, MIDDLE_SETTINGS, seed=12,
                                          reads=reads)
    plain = recovery.RecoveryLoop(**TEST_SETTINGS).run(*edges_only(times))
    for field in ("tie", "ideal_time", "chan_ok", "period", "gear"):
        assert np.array_equal(expected[field], plain[field]), field
    assert [data & 0x47 for data in read_data] == [recovery.NARROW]
    assert status["locked"] == 1


@pytest.mark.parametrize("ki_shift", [33, 36, 40, 44])
def test_fine_integral_matches_model(image, ki_shift):
    # From ki_shift 32 on the integral term keeps its eight low bits. A tone whose period drifts keeps the
    # integral path moving, so a difference in those bits reaches the step and the ideal time.
    count = 12000
    period = 5.0 + 0.004 * np.arange(count) / count
    rng = np.random.default_rng(ki_shift)
    times = 3.0 + np.cumsum(period) + 0.02 * np.sin(2 * np.pi * 7 * np.arange(count) / count)
    times = np.round((times + rng.normal(0, 0.0005, count)) * 65536).astype(np.int64) & 0xFFFFFFFF
    settings = dict(TEST_SETTINGS, narrow_kp=9, narrow_ki=ki_shift)
    expected, status = compare(image, f"fine_{ki_shift}", *edges_only(times), settings, seed=ki_shift)
    assert status["state"] == recovery.NARROW and expected["chan_ok"][-1] == 1
    if ki_shift > recovery.KI_SHIFT_MAX:
        clamped = recovery.RecoveryLoop(**dict(settings, narrow_ki=recovery.KI_SHIFT_MAX)).run(*edges_only(times))
        assert np.array_equal(expected["ideal_time"], clamped["ideal_time"])


def test_gain_change_while_locked(image):
    # The loop words that a change of range writes (LOOP_NARROW with a ki_shift above 31, LOOP_MIDDLE_EDGES and
    # LOOP_LOCK_COUNT) and the change back, both while the loop is locked. The lock holds without a slip.
    times = jittered(5.0, 10000, 0.02, 9, 0.0005, seed=13)
    low_range = [setting("narrow_kp", 9), setting("narrow_ki", 34), setting("middle_edges", 2048),
                 setting("lock_count", 4096)]
    back = [setting("narrow_kp", 7), setting("narrow_ki", 16), setting("middle_edges", 0),
            setting("lock_count", 200)]
    events = ([(3000, *event) for event in low_range] + [(3500, READ, LOOP_STATUS), (3500, READ, 0x22)]
              + [(7000, *event) for event in back] + [(7500, READ, LOOP_STATUS), (7500, READ, 0x22)])
    kind, value, reads = host_events(times, events)
    expected, status, read_data = compare(image, "gain_change", kind, value, seed=13, reads=reads)
    locked_from = int(np.flatnonzero(expected["chan_ok"])[0])
    assert expected["source"][locked_from] < 3000
    assert np.all(expected["chan_ok"][locked_from:] == 1)
    assert status["slips"] == 0 and status["acquisitions"] == 1 and status["locked"] == 1
    assert [data & 0x47 for data in read_data[::2]] == [0x07, 0x07]
    assert read_data[1::2] == [0x2209, 0x1007]
