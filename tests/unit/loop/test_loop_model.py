import numpy as np
import pytest

from jta import recovery

SAMPLE_RATE = 160e6


def ideal_transfer(kp, ki, edge_rate, offset, amplitude=0.01, periods=8):
    """Jitter transfer of the ideal clock at one offset, from the TIE that the loop leaves."""
    settle = 40 << kp
    count = settle + int(periods * edge_rate / offset)
    index = np.arange(count)
    jitter = amplitude * np.sin(2 * np.pi * offset * index / edge_rate)
    loop = recovery.RecoveryLoop(narrow_kp=kp, narrow_ki=ki, lock_count=256)
    records = loop.run_edges(recovery.edge_times(SAMPLE_RATE / edge_rate, count, start=2.0, jitter=jitter))
    keep = records["source"] >= settle
    edge = records["source"][keep]
    error = records["tie"][keep] / 65536.0
    rotation = np.exp(-2j * np.pi * offset * edge / edge_rate)
    applied = 2 * np.mean(jitter[edge] * rotation)
    left = 2 * np.mean((error - error.mean()) * rotation)
    return 1 - left / applied


def bandwidth(kp, ki, edge_rate):
    low, high = 0.1 * 2.0 ** -kp * edge_rate, 0.4 * 2.0 ** -kp * edge_rate
    for _ in range(12):
        middle = np.sqrt(low * high)
        if abs(ideal_transfer(kp, ki, edge_rate, middle)) > 2 ** -0.5:
            low = middle
        else:
            high = middle
    return np.sqrt(low * high)


@pytest.mark.parametrize("kp, ki, edge_rate", [(12, 26, 20e6), (13, 28, 40e6), (9, 20, 20e6), (10, 22, 40e6)])
def test_bandwidth_matches_setting(kp, ki, edge_rate):
    expected = 0.198 * 2.0 ** -kp * edge_rate
    achieved = bandwidth(kp, ki, edge_rate)
    print(f"kp {kp} ki {ki} at {edge_rate / 1e6:.0f} MHz: set {expected:.0f} Hz, achieved {achieved:.0f} Hz")
    assert abs(achieved / expected - 1) < 0.03


@pytest.mark.parametrize("frequency", [20.000e6, 30.000e6, 40.000e6, 31.25e6])
def test_default_settings_lock(frequency):
    rng = np.random.default_rng(1)
    count = 60_000
    loop = recovery.RecoveryLoop()
    records = loop.run_edges(recovery.edge_times(SAMPLE_RATE / frequency, count,
                                                 jitter=rng.normal(0, 0.0005, count)))
    first = records["source"][np.argmax(records["chan_ok"])]
    print(f"{frequency / 1e6:.3f} MHz: valid from edge {first} ({first / frequency * 1e6:.0f} us)")
    assert loop.status["locked"] == 1 and loop.status["slips"] == 0
    assert first == 64 + 3 + 4096 + 32768


@pytest.mark.parametrize("frequency", [45e6, 15e6])
def test_out_of_range_tones_flagged(frequency):
    loop = recovery.RecoveryLoop()
    records = loop.run_edges(recovery.edge_times(SAMPLE_RATE / frequency, 20_000))
    assert loop.status["out_of_range"] == 1 and not records["chan_ok"].any()


def test_long_record_runs():
    loop = recovery.RecoveryLoop()
    records = loop.run_edges(recovery.edge_times(4.0, 2_000_000))
    assert len(records["tie"]) > 1_990_000 and loop.status["locked"] == 1


def test_plain_python_path_matches():
    rng = np.random.default_rng(4)
    times = recovery.edge_times(6.1, 6000, jitter=rng.normal(0, 0.002, 6000))
    times = np.delete(times, [2500, 4000])
    tone = np.ones(len(times), dtype=np.int64)
    tone[3000:3010] = 0
    kind, value = recovery.edge_events(times, tone)
    settings = recovery.RecoveryLoop(narrow_kp=7, narrow_ki=16, wide_edges=768, lock_count=200).settings
    runner = getattr(recovery._run, "py_func", recovery._run)
    results = []
    for function in (recovery._run, runner):
        out = [np.zeros(len(kind), dtype=np.int64) for _ in range(6)]
        status = np.zeros(8, dtype=np.int64)
        count = function(kind, value, settings, *out, status)
        results.append([array[:count] for array in out] + [status])
    for compiled, plain in zip(*results):
        assert np.array_equal(compiled, plain)
