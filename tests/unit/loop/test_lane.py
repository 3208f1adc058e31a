import os
import pathlib
import shutil
import subprocess

import numpy as np
import pytest

from jta import decimator, lane

ROOT = pathlib.Path(__file__).resolve().parents[3]
HERE = pathlib.Path(__file__).resolve().parent
BUILD = ROOT / "build" / os.environ.get("JTA_BUILD", "loop")
FFT_LOG2N = 8
SIZE = 1 << FFT_LOG2N
GAP = 128
GAP_ABORT = 4 * SIZE + 256
LIMIT = 24000
LEAD = 10                       # loop records reach the monitor this many cycles before the framer
TIE_BOUND = 1024                # raw TIE words from -TIE_BOUND to TIE_BOUND - 1 pass the FFT unclipped
SHORT_LOG2N = 5
SHORT_LEAD = 29                 # reference latency and both decimating stages


def tool(name):
    path = shutil.which(name)
    assert path, f"{name} is not installed"
    return path


def build_image(fft_log2n, lead):
    BUILD.mkdir(parents=True, exist_ok=True)
    target = BUILD / f"tb_lane_{fft_log2n}_{lead}.vvp"
    engine = sorted((ROOT / "rtl" / "fft").glob("*.sv"))
    assert engine, "no FFT engine sources"
    framer = os.environ.get("JTA_FRAMER_RTL", ROOT / "rtl" / "lane" / "lane_framer.sv")
    monitor = os.environ.get("JTA_MONITOR_RTL", ROOT / "rtl" / "lane" / "lane_monitor.sv")
    subprocess.run([tool("iverilog"), "-g2012", f"-Ptb_lane.FFT_LOG2N={fft_log2n}", f"-Ptb_lane.LEAD={lead}",
                    "-o", str(target),
                    str(ROOT / "rtl" / "common" / "jta_pkg.sv"), str(HERE / "tb_lane.sv"), str(framer), str(monitor)]
                   + [str(path) for path in engine], check=True)
    return target


@pytest.fixture(scope="module")
def image():
    return build_image(FFT_LOG2N, LEAD)


@pytest.fixture(scope="module")
def short_image():
    # The 1 kHz range runs with N = 32, so that a frame of 256 (N - 1) + 1 loop records stays short, and with
    # the lead of the loop records in that range.
    return build_image(SHORT_LOG2N, SHORT_LEAD)


def channel_records(count, period, delay, seed, first_cycle=10):
    """Loop records of one channel: ideal times, arrival cycles at two samples per cycle, random words."""
    rng = np.random.default_rng(seed)
    time = 40.0 + delay + period * np.arange(count)
    cycle = first_cycle + np.floor(time / 2).astype(np.int64) + rng.integers(0, 2, count)
    cycle = np.maximum.accumulate(cycle + np.arange(count)) - np.arange(count)
    cycle = np.maximum(cycle, np.concatenate([[cycle[0]], cycle[:-1] + 1]))
    for index in range(1, count):
        cycle[index] = max(cycle[index], cycle[index - 1] + 1)
    stream = {
        "time": time,
        "cycle": cycle,
        "z_tie": rng.integers(-TIE_BOUND, TIE_BOUND, count),
        "z_ref": rng.integers(-32768, 32768, count),
        "z_ok": np.ones(count, dtype=np.int64),
        "ideal_time": np.round(time * 2 ** 24).astype(np.int64) & ((1 << 40) - 1),
    }
    stream["z_time"] = stream["ideal_time"] >> 24
    return stream


def remove(stream, mask):
    return {name: values[~mask] for name, values in stream.items()}


def schedule(streams, restarts):
    last = max(int(stream["cycle"][-1]) for stream in streams) + 1
    rows = np.zeros((last + 1, 13), dtype=np.int64)
    for channel, stream in enumerate(streams):
        base = 6 * channel
        rows[stream["cycle"], base] = 1 | 2 * (1 - stream.get("framed", 1))
        rows[stream["cycle"], base + 1] = stream["z_tie"] & 0xFFFF
        rows[stream["cycle"], base + 2] = stream["z_ref"] & 0xFFFF
        rows[stream["cycle"], base + 3] = stream["z_ok"]
        rows[stream["cycle"], base + 5] = stream["ideal_time"]
    rows[list(restarts), 12] = 1
    return "\n".join(" ".join(f"{value:x}" for value in row) for row in rows) + "\n"


def simulate(image, name, streams, restarts, gap_abort, range_code=0):
    stimulus = BUILD / f"lane_{name}.stim"
    output = BUILD / f"lane_{name}.out"
    stimulus.write_text(schedule(streams, restarts))
    result = subprocess.run([tool("vvp"), "-n", str(image), f"+stimulus={stimulus}", f"+output={output}",
                             f"+gap={GAP:x}", f"+gap_abort={gap_abort:x}", f"+limit={LIMIT:x}",
                             f"+range={int(range_code)}"],
                            capture_output=True, text=True, timeout=300)
    assert result.returncode == 0 and "DONE" in result.stdout, result.stdout + result.stderr
    frames = [[], []]
    keeps = []
    bins = [[], []]
    errors = [0, 0]
    decided = set()
    early = []
    for line in output.read_text().split("\n"):
        parts = line.split()
        if parts and parts[0] == "F":
            frames[int(parts[1])].append([int(item, 16) for item in parts[2:]])
        elif parts and parts[0] == "K":
            keeps.append([int(item, 16) for item in parts[1:]])
            decided.add(keeps[-1][0])
        elif parts and parts[0] == "B":
            bins[int(parts[1])].append(int(parts[2], 16))
            if bins[int(parts[1])][-1] not in decided:
                early.append((int(parts[1]), bins[int(parts[1])][-1]))
        elif parts and parts[0] == "E":
            errors[int(parts[1])] += 1
    registers = {"STATUS": {}, "CLEARED": {}}
    for line in result.stdout.split("\n"):
        parts = line.split()
        if len(parts) == 3 and parts[0] in registers:
            registers[parts[0]][int(parts[1], 16)] = int(parts[2], 16)
    return frames, keeps, registers, bins, errors, early


def signed16(values):
    values = np.asarray(values, dtype=np.int64) & 0xFFFF
    return np.where(values >= 0x8000, values - 0x10000, values)


def compare(image, name, streams, restarts=(), gap_abort=GAP_ABORT, range_code=0, fft_log2n=FFT_LOG2N,
            lead=LEAD):
    # Records without the framed flag reach the monitor only, as loop records between decimated samples do.
    framed = [remove(stream, stream["framed"] == 0) if "framed" in stream else stream for stream in streams]
    merged = lane.merge(framed, restarts=restarts)
    monitor = [{"cycle": stream["cycle"] - lead, "ideal_time": stream["ideal_time"]} for stream in streams]
    framer = lane.LaneFramer(fft_log2n=fft_log2n, gap=GAP, gap_abort=gap_abort, monitor_limit=LIMIT,
                             decimated=range_code)
    expected_frames, expected_keeps = framer.run(merged["cycle"], merged["source"], merged["z_tie"],
                                                 merged["z_ref"], merged["z_ok"], merged["z_time"],
                                                 merged["ideal_time"], monitor=monitor)
    assert not framer.monitor_late, f"monitor result after the framer's last record in pairs {framer.monitor_late}"
    frames, keeps, registers, bins, errors, early = simulate(image, name, streams, restarts, gap_abort, range_code)
    status = registers["STATUS"]
    for channel in range(2):
        actual = np.array(frames[channel], dtype=np.int64).reshape(-1, 4)
        model = expected_frames[channel]
        assert len(actual) == len(model["fft_in_first"]), (channel, len(actual), len(model["fft_in_first"]))
        assert np.array_equal(actual[:, 0], model["fft_in_first"])
        assert np.array_equal(actual[:, 1], model["fft_in_tag"])
        assert np.array_equal(signed16(actual[:, 2]), model["fft_in_re"])
        assert np.array_equal(signed16(actual[:, 3]), model["fft_in_im"])
    actual_keeps = np.array(keeps, dtype=np.int64).reshape(-1, 3)
    model_keeps = np.stack([expected_keeps["keep_tag"], expected_keeps["keep"], expected_keeps["acc_restart"]],
                           axis=1) if len(expected_keeps["keep"]) else np.zeros((0, 3), dtype=np.int64)
    assert np.array_equal(actual_keeps, model_keeps), (actual_keeps.tolist(), model_keeps.tolist())
    counters = framer.counters
    assert [status[address] for address in (9, 10, 11, 7, 12, 13)] == [
        counters[name] for name in ("armed", "kept", "lost", "out_of_range", "flagged", "restarted")]
    assert (status[8] >> 6) & 1 == (framer.collisions > 0)
    assert (status[8] >> 7) & 1 == (counters["out_of_range"] > 0)

    # LANE_CONTROL bit 2 clears every pair counter and LANE_STATUS bits 6 and 7.
    cleared = registers["CLEARED"]
    assert [cleared[address] for address in (7, 9, 10, 11, 12, 13)] == [0] * 6, cleared
    assert (cleared[8] >> 6) & 3 == 0 and cleared[8] >> 8 == status[8] >> 8

    # Every whole frame, padded ones included, leaves the FFT engine, after the keep decision of its pair.
    assert errors == [0, 0], f"frame_error pulses {errors}"
    for channel in range(2):
        size = 1 << fft_log2n
        whole = len(expected_frames[channel]["fft_in_tag"]) // size
        assert bins[channel] == expected_frames[channel]["fft_in_tag"][:whole * size:size].tolist(), channel
    assert not early, f"bins ahead of their keep decision {early}"
    return framer, keeps


def test_pairs_kept(image):
    streams = [channel_records(2400, 5.0, 0.0, 1), channel_records(2400, 5.0, 3.3, 2)]
    framer, keeps = compare(image, "kept", streams)
    assert framer.counters["kept"] >= 6 and framer.counters["lost"] == 0


def test_monitor_flags_frequency_step(image):
    streams = [channel_records(2400, 5.0, 0.0, 3), channel_records(2400, 5.0, 1.7, 4)]
    drift = (np.arange(2400) - 1200).clip(0) * int(1e-4 * 2 ** 24)
    streams[1]["ideal_time"] = (streams[1]["ideal_time"] - drift) & ((1 << 40) - 1)
    streams[1]["z_time"] = streams[1]["ideal_time"] >> 24
    framer, keeps = compare(image, "flag", streams)
    assert framer.counters["flagged"] >= 2 and framer.counters["kept"] >= 2


def test_loss_and_recovery(image):
    streams = [channel_records(3000, 6.0, 0.0, 5), channel_records(3000, 6.0, 2.1, 6)]
    streams[1]["z_ok"][900:1100] = 0
    streams[1] = remove(streams[1], (np.arange(3000) > 950) & (np.arange(3000) < 1050))
    streams[0]["z_ok"][2000] = 0
    framer, keeps = compare(image, "loss", streams)
    assert framer.counters["lost"] == 2 and framer.counters["kept"] >= 3


def test_restart_mid_frame(image):
    streams = [channel_records(2600, 4.0, 0.0, 7), channel_records(2600, 4.0, 0.9, 8)]
    restarts = [int(streams[0]["cycle"][700]), int(streams[0]["cycle"][1500]) + 1]
    framer, keeps = compare(image, "restart", streams, restarts)
    assert framer.counters["restarted"] >= 1 and keeps[-1][1] == 1
    assert sum(row[2] for row in keeps) == 2


def first_records(streams, count):
    """Record of each channel that starts each of the first count pairs."""
    merged = lane.merge(streams)
    framer = lane.LaneFramer(fft_log2n=FFT_LOG2N, gap=GAP, gap_abort=GAP_ABORT, monitor_limit=LIMIT)
    framer.run(merged["cycle"], merged["source"], merged["z_tie"], merged["z_ref"], merged["z_ok"],
               merged["z_time"], merged["ideal_time"])
    return [[int(merged["record"][first]) for first in pair["first"]] for pair in framer.pairs[:count]]


def test_abort_then_kept(image):
    # Both channels abort at the second sample of pair 1, so each pads N - 1 zeros, and the next pair starts as
    # early as gap_abort allows. The padding must be over by then, and that pair is kept.
    streams = [channel_records(2400, 5.0, 0.0, 11), channel_records(2400, 5.0, 2.6, 12)]
    for channel, record in enumerate(first_records(streams, 2)[1]):
        streams[channel]["z_ok"][record + 1] = 0
    framer, keeps = compare(image, "abort_kept", streams)
    assert [pair["reason"] for pair in framer.pairs[:3]] == ["kept", "lost", "kept"]
    assert framer.collisions == 0
    cycle = lane.merge(streams)["cycle"]
    margin = [int(cycle[first]) - framer.channels[channel].pad_end for channel, first in
              enumerate(framer.pairs[2]["first"])]
    print(f"padding over {margin} cycles before the first sample of the next pair")
    assert min(margin) > 0


def test_repeated_aborts(image):
    # Both channels alternate between z_ok low and high for ten records while pair 1 is armed, so four or five
    # pairs in a row are armed and lost before they take a sample. Nothing is padded, and the pair after them starts at
    # the first start index and is kept.
    streams = [channel_records(2400, 5.0, 0.0, 15), channel_records(2400, 5.0, 2.2, 16)]
    for channel, record in enumerate(first_records(streams, 2)[1]):
        streams[channel]["z_ok"][record - 12:record - 2:2] = 0
    framer, keeps = compare(image, "repeated_aborts", streams)
    reasons = [pair["reason"] for pair in framer.pairs[:8]]
    lost = reasons.count("lost")
    print(f"pairs {reasons}")
    assert lost >= 4 and reasons == ["kept"] + ["lost"] * lost + ["kept"] * (7 - lost)
    assert framer.collisions == 0
    lost_tags = {pair["tag"] for pair in framer.pairs if pair["reason"] == "lost"}
    assert not any(lost_tags & set(channel.out_tag) for channel in framer.channels)
    merged = lane.merge(streams)
    last_abort = max(int(stream["cycle"][np.nonzero(stream["z_ok"] == 0)[0][-1]]) for stream in streams)
    first = min(int(merged["cycle"][index]) for index in framer.pairs[lost + 1]["first"])
    print(f"first sample of the next pair {first - last_abort} cycles after the last abort")
    assert first - last_abort < GAP_ABORT // 2 + 64


def test_collision(image):
    # Both channels abort at the second sample of pair 1. The records that make them ready again carry an ideal
    # time 1024 samples early, which puts the next start inside the padding. That pair is lost without more
    # padding, and the pair after it is kept. The gap_abort written here is below the minimum and is raised to
    # it.
    streams = [channel_records(2400, 5.0, 0.0, 13), channel_records(2400, 5.0, 1.4, 14)]
    for channel, record in enumerate(first_records(streams, 2)[1]):
        streams[channel]["z_ok"][record + 1] = 0
        streams[channel]["ideal_time"][record + 2] -= 1024 << 24
        streams[channel]["z_time"][record + 2] = streams[channel]["ideal_time"][record + 2] >> 24
    framer, keeps = compare(image, "collision", streams, gap_abort=2 * SIZE + 256)
    assert framer.gap_abort == 4 * SIZE + 256
    reasons = [pair["reason"] for pair in framer.pairs[:4]]
    print(f"pairs {reasons}, {framer.collisions} collisions")
    assert reasons == ["kept", "lost", "lost", "kept"] and framer.collisions == 2


def test_long_outage(image):
    streams = [channel_records(9000, 8.0, 0.0, 9), channel_records(9000, 8.0, 1.2, 10)]
    streams[1]["z_ok"][1000] = 0
    streams[1] = remove(streams[1], (np.arange(9000) > 1000) & (np.arange(9000) < 6000))
    streams[1]["z_ok"][6000:6300] = 0
    framer, keeps = compare(image, "outage", streams)
    assert framer.counters["lost"] >= 1 and keeps[-1][1] == 1


def decimated_records(count, period, delay, seed):
    """Loop records of one channel, with every sixteenth one also a decimated sample for the framer."""
    stream = channel_records(count, period, delay, seed)
    stream["framed"] = (np.arange(count) % 16 == 15).astype(np.int64)
    return stream


def test_monitor_decimated_unlock(image):
    # The output clock drifts 5 ppm from three quarters into the third decimated frame. The monitor must span the
    # 16 (N - 1) + 1 loop records of that frame to flag it. A window of N records, which ends in the first
    # sixteenth, keeps the pair.
    count = 4 * 16 * SIZE + 2000
    period = 5.0
    streams = [decimated_records(count, period, 0.0, 21), decimated_records(count, period, 2.3, 22)]
    framed = np.nonzero(streams[1]["framed"])[0]
    steady, _ = compare(image, "decimated_steady", streams, range_code=1)
    assert [pair["reason"] for pair in steady.pairs[:3]] == ["kept"] * 3

    merged = lane.merge([remove(stream, stream["framed"] == 0) for stream in streams])
    first = int(framed[merged["record"][steady.pairs[2]["first"][1]]])
    step = first + 12 * SIZE
    drift = (np.arange(count) - step).clip(0) * round(5e-6 * period * 2 ** 24)
    streams[1]["ideal_time"] = (streams[1]["ideal_time"] - drift) & ((1 << 40) - 1)
    streams[1]["z_time"] = streams[1]["ideal_time"] >> 24
    framer, keeps = compare(image, "decimated_unlock", streams, range_code=1)
    reasons = [pair["reason"] for pair in framer.pairs[:3]]
    print(f"pairs {reasons}, D of the third pair {framer.pairs[2]['difference']}")
    assert reasons == ["kept", "kept", "flagged"]

    short = lane.LaneFramer(fft_log2n=FFT_LOG2N, gap=GAP, monitor_limit=LIMIT)
    merged = lane.merge([remove(stream, stream["framed"] == 0) for stream in streams])
    short.run(merged["cycle"], merged["source"], merged["z_tie"], merged["z_ref"], merged["z_ok"],
              merged["z_time"], merged["ideal_time"],
              monitor=[{"cycle": stream["cycle"] - LEAD, "ideal_time": stream["ideal_time"]} for stream in streams])
    assert short.pairs[2]["reason"] == "kept"


def test_tie_range(image):
    # Words at the bound are kept, and a word one beyond it drops the pair, whether it is the first sample, a
    # middle one or the last one of the channel that completes the pair. The pair after that last case must be
    # kept. Words beyond the bound outside a frame are ignored, and an abort still decides a pair that also holds
    # such a word.
    streams = [channel_records(3200, 5.0, 0.0, 31), channel_records(3200, 5.0, 3.3, 32)]
    first = first_records(streams, 8)
    a, b = first[1]
    streams[0]["z_tie"][[a, a + 5, a + SIZE - 1]] = [-TIE_BOUND, TIE_BOUND - 1, -TIE_BOUND]
    streams[1]["z_tie"][[b, b + 9, b + SIZE - 1]] = [TIE_BOUND - 1, -TIE_BOUND, TIE_BOUND - 1]
    streams[0]["z_tie"][a - 1] = 32767
    streams[1]["z_tie"][b - 1] = -32768
    streams[1]["z_tie"][first[2][1]] = TIE_BOUND
    ends = [int(stream["cycle"][record + SIZE - 1]) for stream, record in zip(streams, first[3])]
    last = int(ends[1] >= ends[0])
    streams[last]["z_tie"][first[3][last] + SIZE - 1] = -TIE_BOUND - 1
    streams[0]["z_tie"][first[5][0] + 100] = -32768
    streams[0]["z_tie"][first[6][0] + 50] = TIE_BOUND + 77
    streams[1]["z_ok"][first[6][1] + 120] = 0
    framer, keeps = compare(image, "tie_range", streams)
    reasons = [pair["reason"] for pair in framer.pairs[:8]]
    print(f"pairs {reasons}")
    assert reasons == ["kept", "kept", "out_of_range", "out_of_range", "kept", "out_of_range", "lost", "kept"]
    assert framer.counters["out_of_range"] == 3 and framer.counters["lost"] == 1


def test_tie_range_flagged(image):
    # A pair that the monitor flags is counted as flagged even when it also holds a word beyond the bound.
    streams = [channel_records(2400, 5.0, 0.0, 3), channel_records(2400, 5.0, 1.7, 4)]
    drift = (np.arange(2400) - 1200).clip(0) * int(1e-4 * 2 ** 24)
    streams[1]["ideal_time"] = (streams[1]["ideal_time"] - drift) & ((1 << 40) - 1)
    streams[1]["z_time"] = streams[1]["ideal_time"] >> 24
    streams[0]["z_tie"][::40] = TIE_BOUND
    framer, keeps = compare(image, "tie_range_flagged", streams)
    reasons = [pair["reason"] for pair in framer.pairs]
    print(f"pairs {reasons}")
    assert "kept" not in reasons
    assert framer.counters["flagged"] >= 2 and framer.counters["out_of_range"] >= 2


# 1 KHZ RANGE

def stepped_records(count, step, delay, seed, extra=0):
    """Loop records whose ideal time advances by exactly step LSB, plus extra LSB spread evenly over each
    256 (N - 1) records of the short frame, with every 256th record also a framer sample."""
    rng = np.random.default_rng(seed)
    window = lane.monitor_window(1 << SHORT_LOG2N, decimator.LOW_RANGE) - 1
    index = np.arange(count)
    ideal = (int((40.0 + delay) * 2 ** 24) + index * step + index * extra // window) & ((1 << 40) - 1)
    time = (int((40.0 + delay) * 2 ** 24) + index * step + index * extra // window) / 2 ** 24
    cycle = 10 + np.floor(time / 2).astype(np.int64) + rng.integers(0, 2, count)
    for position in range(1, count):
        cycle[position] = max(cycle[position], cycle[position - 1] + 1)
    return {
        "time": time,
        "cycle": cycle,
        "z_tie": rng.integers(-TIE_BOUND, TIE_BOUND, count),
        "z_ref": rng.integers(-32768, 32768, count),
        "z_ok": np.ones(count, dtype=np.int64),
        "ideal_time": ideal,
        "z_time": ideal >> 24,
        "framed": (index % 256 == 255).astype(np.int64),
    }


def low_range_framer(streams, range_code):
    merged = lane.merge([remove(stream, stream["framed"] == 0) for stream in streams])
    framer = lane.LaneFramer(fft_log2n=SHORT_LOG2N, gap=GAP, monitor_limit=LIMIT, decimated=range_code)
    framer.run(merged["cycle"], merged["source"], merged["z_tie"], merged["z_ref"], merged["z_ok"],
               merged["z_time"], merged["ideal_time"],
               monitor=[{"cycle": stream["cycle"] - SHORT_LEAD, "ideal_time": stream["ideal_time"]}
                        for stream in streams])
    return framer, merged


def test_monitor_low_range_spans_across_2_39(short_image):
    # Each span of the 1 kHz range covers 2^15 samples and a few LSB, so the input span stays just below 2^39 LSB
    # and the output span, 1,500 LSB longer, passes it. D is 1,500 LSB and the pair is kept. A difference of the
    # two spans read as signed 40-bit numbers gives about -2^40 and flags the pair.
    window = lane.monitor_window(1 << SHORT_LOG2N, decimator.LOW_RANGE)
    step = (1 << 39) // (window - 1)
    count = 256 * (1 << SHORT_LOG2N) + 800
    streams = [stepped_records(count, step, 0.0, 71), stepped_records(count, step, 1.3, 72, extra=1500)]
    framer, keeps = compare(short_image, "low_wrap", streams, range_code=decimator.LOW_RANGE,
                            fft_log2n=SHORT_LOG2N, lead=SHORT_LEAD)
    pair = framer.pairs[0]
    spans = [(int(stream["ideal_time"][first + window - 1]) - int(stream["ideal_time"][first])) & ((1 << 40) - 1)
             for stream, first in zip(streams, monitor_firsts(streams, pair))]
    print(f"spans {spans}, D {pair['difference']}")
    assert spans[0] < 1 << 39 <= spans[1]
    assert pair["reason"] == "kept" and abs(pair["difference"] - 1500) <= 1


def monitor_firsts(streams, pair):
    """First loop record of each channel's window for a pair, as the monitor finds it."""
    firsts = []
    for stream in streams:
        begin = int(np.searchsorted(stream["cycle"] - SHORT_LEAD, pair["arm_cycle"] + lane.MONITOR_ARM_DELAY))
        after = ((stream["z_time"][begin:] - pair["start"]) & 0xFFFF) < 0x8000
        firsts.append(begin + int(np.argmax(after)))
    return firsts


def test_monitor_low_range_unlock(short_image):
    # Range 3 acts as 2. The output clock drifts 5 ppm from three quarters into the second frame, and only a
    # window of 256 (N - 1) + 1 loop records reaches the step.
    size = 1 << SHORT_LOG2N
    count = 2 * 256 * size + 1600
    period = 2.0
    streams = [channel_records(count, period, 0.0, 73), channel_records(count, period, 0.6, 74)]
    for stream in streams:
        stream["framed"] = (np.arange(count) % 256 == 255).astype(np.int64)
    steady, merged = low_range_framer(streams, 3)
    framed = np.nonzero(streams[1]["framed"])[0]
    step = int(framed[merged["record"][steady.pairs[1]["first"][1]]]) + 3 * size // 4 * 256
    drift = (np.arange(count) - step).clip(0) * round(5e-6 * period * 2 ** 24)
    streams[1]["ideal_time"] = (streams[1]["ideal_time"] - drift) & ((1 << 40) - 1)
    streams[1]["z_time"] = streams[1]["ideal_time"] >> 24

    framer, keeps = compare(short_image, "low_unlock", streams, range_code=3, fft_log2n=SHORT_LOG2N,
                            lead=SHORT_LEAD)
    reasons = [pair["reason"] for pair in framer.pairs[:2]]
    print(f"pairs {reasons}, D {[pair['difference'] for pair in framer.pairs[:2]]}")
    assert reasons == ["kept", "flagged"]
    for other in (0, decimator.MIDDLE_RANGE):
        shorter, _ = low_range_framer(streams, other)
        assert shorter.pairs[1]["reason"] == "kept"
