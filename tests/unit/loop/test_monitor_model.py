import numpy as np
import pytest

from jta import decimator, lane, recovery
from jta.scenario import Retimer

SAMPLE_RATE = 160e6
FULL_SCALE = 205e-12 * SAMPLE_RATE          # stimulus full scale in samples
NOISE = 3e-12 * SAMPLE_RATE                 # timing noise per edge in samples
FULL_RANGE = {40e6: dict(narrow_kp=10, narrow_ki=22, lock_count=1 << 13),
              20e6: dict(narrow_kp=9, narrow_ki=20, lock_count=1 << 12)}
LOW_RANGE = {40e6: dict(narrow_kp=13, narrow_ki=28, lock_count=1 << 16),
             20e6: dict(narrow_kp=12, narrow_ki=26, lock_count=1 << 15)}


def lane_edges(edge_rate, count, offset=0.0, ppm=0.0, step_edge=None, seed=0):
    """Input and output edge times in samples, with the retimer response applied to sinusoidal jitter."""
    rng = np.random.default_rng(seed)
    period = SAMPLE_RATE / edge_rate
    retimer = Retimer()
    index = np.arange(count)
    seconds = index / edge_rate
    jitter_in = np.zeros(count)
    jitter_out = np.zeros(count)
    if offset:
        response = complex(retimer.response(offset))
        phase = 2 * np.pi * offset * seconds
        jitter_in = FULL_SCALE * np.sin(phase)
        jitter_out = FULL_SCALE * abs(response) * np.sin(phase + np.angle(response))
    drift = np.zeros(count)
    if ppm:
        drift[step_edge:] = -ppm * 1e-6 * period * np.arange(count - step_edge)
    latency = retimer.latency * SAMPLE_RATE
    times_in = 20.0 + period * index + jitter_in + rng.normal(0, NOISE, count)
    times_out = 20.0 + latency + period * index + jitter_out + drift + rng.normal(0, NOISE, count)
    return times_in, times_out


def loop_streams(times, loop_settings):
    streams = []
    for channel_times in times:
        loop = recovery.RecoveryLoop(**loop_settings)
        words = np.round(channel_times * 65536).astype(np.int64) & 0xFFFFFFFF
        records = loop.run_edges(words)
        source = records["source"]
        streams.append({
            "cycle": np.floor(channel_times[source] / 2).astype(np.int64) + 12,
            "z_tie": lane.raw_tie(records["tie"]),
            "z_ref": np.zeros(len(source), dtype=np.int64),
            "z_ok": records["chan_ok"],
            "z_time": records["ideal_time"] >> 24,
            "ideal_time": records["ideal_time"],
            "edge": source,
        })
    return streams


def run_lane(times, loop_settings, fft_log2n=12, limit=24000):
    streams = loop_streams(times, loop_settings)
    merged = lane.merge(streams)
    framer = lane.LaneFramer(fft_log2n=fft_log2n, monitor_limit=limit)
    framer.run(merged["cycle"], merged["source"], merged["z_tie"], merged["z_ref"], merged["z_ok"],
               merged["z_time"], merged["ideal_time"])
    return framer, streams, merged


@pytest.mark.parametrize("edge_rate", [40e6, 20e6])
@pytest.mark.parametrize("offset, table", [(10e3, FULL_RANGE), ("quarter", FULL_RANGE), (10e3, LOW_RANGE),
                                           ("quarter", LOW_RANGE)])
def test_locked_retimer_not_flagged(edge_rate, offset, table):
    settings = table[edge_rate]
    offset = edge_rate / 4 if offset == "quarter" else offset
    times = lane_edges(edge_rate, 160_000, offset=offset, seed=1)
    framer, _, _ = run_lane(times, settings)
    decided = [pair for pair in framer.pairs if pair["difference"] is not None]
    floor = max(abs(pair["difference"]) for pair in decided)
    print(f"f_e {edge_rate / 1e6:.0f} MHz, offset {offset / 1e3:.0f} kHz, kp {settings['narrow_kp']}: "
          f"{len(decided)} pairs, largest D {floor} LSB")
    assert len(decided) >= 8
    assert framer.counters["flagged"] == 0
    assert floor < 24000 / 4


@pytest.mark.parametrize("edge_rate", [40e6, 20e6])
@pytest.mark.parametrize("ppm", [20.0, 5.0, 1.0])
def test_unlock_step_flagged_in_its_frame(edge_rate, ppm):
    size = 4096
    count = 90_000
    settings = FULL_RANGE[edge_rate]
    base_times = lane_edges(edge_rate, count, offset=edge_rate / 4, seed=2)
    framer, streams, merged = run_lane(base_times, settings)
    reference = [pair for pair in framer.pairs if pair["difference"] is not None][6]
    first_b = merged["record"][reference["first"][1]]
    step_edge = int(streams[1]["edge"][first_b]) + size // 2
    times = lane_edges(edge_rate, count, offset=edge_rate / 4, ppm=ppm, step_edge=step_edge, seed=2)
    framer, _, _ = run_lane(times, settings)
    pairs = {pair["tag"]: pair for pair in framer.pairs}
    stepped = pairs[reference["tag"]]
    print(f"f_e {edge_rate / 1e6:.0f} MHz, {ppm} ppm step at mid-frame: D {stepped['difference']} LSB, "
          f"{stepped['reason']}")
    assert stepped["reason"] == "flagged"
    earlier = [pair for pair in framer.pairs if pair["tag"] < reference["tag"] and pair["difference"] is not None]
    assert all(pair["reason"] == "kept" for pair in earlier)


def run_decimated_lane(times, loop_settings, fft_log2n=12, limit=24000):
    """Loop records to the monitor, and the same records decimated by 16 to the framer, as in the lane."""
    streams = loop_streams(times, loop_settings)
    framed = decimator.DecimatorPair(decimated=1, tie_shift=0).run_streams(streams)
    merged = lane.merge(framed)
    # the loop records reach the monitor 8 cycles before the reference, which feeds the decimator
    monitor = [{"cycle": stream["cycle"] - 8, "ideal_time": stream["ideal_time"]} for stream in streams]
    framer = lane.LaneFramer(fft_log2n=fft_log2n, monitor_limit=limit, decimated=True)
    framer.run(merged["cycle"], merged["source"], merged["z_tie"], merged["z_ref"], merged["z_ok"],
               merged["z_time"], merged["ideal_time"], monitor=monitor)
    assert not framer.monitor_late
    return framer, streams, monitor


@pytest.mark.parametrize("edge_rate", [40e6, 20e6])
def test_decimated_unlock_in_last_quarter(edge_rate):
    # A 5 ppm unlock in the last quarter of a decimated frame is flagged in that frame. The frame spans 16 N edges,
    # and the monitor window covers all of them.
    size = 4096
    count = 6 * 16 * size
    settings = LOW_RANGE[edge_rate]
    base_times = lane_edges(edge_rate, count, offset=30e3, seed=3)
    framer, streams, monitor = run_decimated_lane(base_times, settings)
    kept = [pair for pair in framer.pairs if pair["difference"] is not None]
    floor = max(abs(pair["difference"]) for pair in kept)
    assert framer.counters["flagged"] == 0 and len(kept) >= 3 and floor < 24000 / 4
    reference = kept[2]
    first = lane._MonitorStream(monitor[1]["cycle"], monitor[1]["ideal_time"]).window(
        reference["arm_cycle"], reference["start"], lane.monitor_window(size, True))[0]
    step_edge = int(streams[1]["edge"][first]) + 12 * size
    times = lane_edges(edge_rate, count, offset=30e3, ppm=5.0, step_edge=step_edge, seed=3)
    framer, _, _ = run_decimated_lane(times, settings)
    pairs = {pair["tag"]: pair for pair in framer.pairs}
    stepped = pairs[reference["tag"]]
    print(f"f_e {edge_rate / 1e6:.0f} MHz, locked D at most {floor} LSB over {len(kept)} pairs, 5 ppm step "
          f"three quarters into the frame: D {stepped['difference']} LSB, {stepped['reason']}")
    assert stepped["reason"] == "flagged"
    earlier = [pair for pair in framer.pairs if pair["tag"] < reference["tag"]]
    assert earlier and all(pair["reason"] == "kept" for pair in earlier)
