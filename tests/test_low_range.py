import numpy as np
import pytest

from jta import decimator, lane, recovery, stimulus, sweep
from jta.scenario import Retimer

SAMPLE_RATE = 160e6
FULL_SCALE = 205e-12 * SAMPLE_RATE          # stimulus full scale in samples
NOISE = 3e-12 * SAMPLE_RATE                 # timing noise per edge in samples
MONITOR_LIMIT = 24000
SIZE = 4096
WINDOW = lane.monitor_window(SIZE, decimator.LOW_RANGE)

# LOOP SETTINGS PER RANGE
LOW_LOOP = {20e6: dict(narrow_kp=16, narrow_ki=34, lock_count=1 << 20, middle_kp=12, middle_ki=26,
                       middle_edges=1 << 16),
            40e6: dict(narrow_kp=17, narrow_ki=36, lock_count=1 << 21, middle_kp=13, middle_ki=28,
                       middle_edges=1 << 17)}
FIRST_VALID = {20e6: 67 + 4096 + (1 << 16) + (1 << 20), 40e6: 67 + 4096 + (1 << 17) + (1 << 21)}


# EDGES

def sine_jitter(edge_rate, count, offset, phase=0.0, gain=1.0):
    seconds = np.arange(count) / edge_rate
    return FULL_SCALE * abs(gain) * np.sin(2 * np.pi * offset * seconds + phase + np.angle(gain))


def random_jitter(edge_rate, count, seed):
    dac = int(count / edge_rate * stimulus.DAC_RATE) + 2
    codes = stimulus.dac_stream({"mode": stimulus.MODE_RANDOM, "amplitude": 32767, "seed": seed, "shape": 0x5A},
                                dac)
    held = (codes - 8192) * 25e-15 * SAMPLE_RATE
    return held[(np.arange(count) / edge_rate * stimulus.DAC_RATE).astype(np.int64)]


def edge_words(edge_rate, jitter, seed, start=20.0):
    rng = np.random.default_rng(seed)
    count = len(jitter)
    times = start + SAMPLE_RATE / edge_rate * np.arange(count) + jitter + rng.normal(0, NOISE, count)
    return np.round(times * 65536).astype(np.int64) & 0xFFFFFFFF


def first_valid(records):
    valid = np.flatnonzero(records["chan_ok"] == 1)
    return int(records["source"][valid[0]]) if len(valid) else None


def drift(records_in, records_out, first_edge, windows):
    """D of consecutive monitor windows of the 1 kHz range from a common edge on, as the monitor forms it."""
    values = []
    for window in range(windows):
        spans = []
        for records in (records_in, records_out):
            begin = int(np.searchsorted(records["source_edge"], first_edge + window * WINDOW))
            end = begin + WINDOW - 1
            if end >= len(records["ideal_time"]):
                return values
            spans.append(lane._signed40(int(records["ideal_time"][end]) - int(records["ideal_time"][begin])))
        values.append(lane._signed40(spans[1] - spans[0]))
    return values


def run_loop(settings, kind, value):
    loop = recovery.RecoveryLoop(**settings)
    records = loop.run(kind, value)
    return records, loop.status


# ACQUISITION AND RELOCK

ACQUISITION_CASES = ([(rate, offset, phase) for rate in (20e6, 40e6) for offset in (1e3, 10e3)
                      for phase in (0.0, 0.5 * np.pi, np.pi, 1.5 * np.pi)]
                     + [(40e6, 100e3, 0.0), (40e6, 100e3, np.pi)])


@pytest.mark.parametrize("edge_rate, offset, phase", ACQUISITION_CASES)
def test_acquire_under_full_scale_jitter(edge_rate, offset, phase):
    count = FIRST_VALID[edge_rate] + 20000
    words = edge_words(edge_rate, sine_jitter(edge_rate, count, offset, phase), seed=int(offset + 10 * phase))
    records, status = run_loop(LOW_LOOP[edge_rate], np.zeros(count, dtype=np.int64), words)
    assert first_valid(records) == FIRST_VALID[edge_rate]
    assert status["slips"] == 0 and status["locked"] == 1


@pytest.mark.parametrize("seed", [1, 2, 3, 4])
def test_acquire_under_random_jitter(seed):
    edge_rate = 40e6
    count = FIRST_VALID[edge_rate] + 20000
    words = edge_words(edge_rate, random_jitter(edge_rate, count, seed), seed=seed)
    records, status = run_loop(LOW_LOOP[edge_rate], np.zeros(count, dtype=np.int64), words)
    assert first_valid(records) == FIRST_VALID[edge_rate]
    assert status["slips"] == 0 and status["locked"] == 1


def test_middle_gear_matches_model():
    # Gears per record: wide, middle for LOOP_MIDDLE_EDGES, narrow. A write during the wide gear applies when it
    # ends, one during the middle gear only from the next acquisition.
    settings = dict(wide_edges=1000, middle_kp=9, middle_ki=20, middle_edges=3000, narrow_kp=12, narrow_ki=26,
                    lock_count=500)
    words = edge_words(40e6, sine_jitter(40e6, 12000, 100e3), seed=5)
    kind = np.zeros(len(words), dtype=np.int64)
    records, status = run_loop(settings, kind, words)
    gears = records["gear"]
    assert np.count_nonzero(gears == recovery.WIDE) == 1000
    assert np.count_nonzero(gears == recovery.MIDDLE) == 3000
    assert first_valid(records) == 67 + 1000 + 3000 + 500
    assert status["state"] == recovery.NARROW and status["middle"] == 0

    def with_write(edge, edges):
        at = np.searchsorted(np.arange(len(words)), edge)
        return (np.insert(kind, at, recovery.SETTING),
                np.insert(words, at, recovery.setting_value("middle_edges", edges)))

    records, _ = run_loop(settings, *with_write(500, 2000))
    assert np.count_nonzero(records["gear"] == recovery.MIDDLE) == 2000
    records, _ = run_loop(settings, *with_write(2500, 2000))
    assert np.count_nonzero(records["gear"] == recovery.MIDDLE) == 3000

    middle = recovery.RecoveryLoop(**settings)
    middle.run(kind[:2500], words[:2500])
    assert middle.status["state"] == recovery.NARROW and middle.status["middle"] == 1


def lane_records(edge_rate, offset, loss_start, loss_edges, count, seed):
    """Input and output loops of a lane with the retimer of the scenario model, output tone lost for a while."""
    retimer = complex(Retimer().response(offset))
    latency = Retimer().latency * SAMPLE_RATE
    words_in = edge_words(edge_rate, sine_jitter(edge_rate, count, offset), seed=seed)
    words_out = edge_words(edge_rate, sine_jitter(edge_rate, count, offset, gain=retimer), seed=seed + 1,
                           start=20.0 + latency)
    tone = np.ones(count, dtype=np.int64)
    tone[loss_start:loss_start + loss_edges] = 0
    results = []
    for words, level in ((words_in, np.ones(count, dtype=np.int64)), (words_out, tone)):
        kind, value = recovery.edge_events(words, level)
        edge_of_event = np.flatnonzero(level)[np.maximum(np.cumsum(kind == recovery.EDGE) - 1, 0)]
        records, status = run_loop(LOW_LOOP[edge_rate], kind, value)
        records["source_edge"] = edge_of_event[records["source"]]
        results.append((records, status))
    return results


@pytest.mark.parametrize("edge_rate", [20e6, 40e6])
@pytest.mark.parametrize("offset", [1e3, 3e3, 10e3])
def test_relock_after_tone_loss(edge_rate, offset):
    loss_start = FIRST_VALID[edge_rate] + 200_000
    loss_edges = int(5e-3 * edge_rate)
    back = loss_start + loss_edges
    count = back + FIRST_VALID[edge_rate] + 2 * WINDOW + 10_000
    (records_in, status_in), (records_out, status_out) = lane_records(edge_rate, offset, loss_start, loss_edges,
                                                                      count, seed=int(offset) % 97)
    valid = records_out["source_edge"][records_out["chan_ok"] == 1]
    relock = int(valid[valid >= back][0])
    seconds = (relock - back) / edge_rate
    assert relock - back == FIRST_VALID[edge_rate]
    assert abs(seconds - (55.9e-3 if edge_rate == 20e6 else 55.8e-3)) < 0.05e-3
    assert status_in["slips"] == 0 and status_out["slips"] == 0 and status_out["locked"] == 1

    values = drift(records_in, records_out, relock, 2)
    print(f"f_e {edge_rate / 1e6:.0f} MHz, {offset / 1e3:.0f} kHz: relock after {seconds * 1e3:.2f} ms, D {values}")
    assert len(values) == 2
    assert all(abs(value) < MONITOR_LIMIT / 2 for value in values)


# GAINS CHANGED WHILE LOCKED

@pytest.mark.parametrize("kp_from, jitter_from", [(13, 10e3), (10, 100e3)])
def test_gain_change_while_locked(kp_from, jitter_from):
    edge_rate = 40e6
    table = {13: dict(narrow_kp=13, narrow_ki=28, lock_count=1 << 16),
             10: dict(narrow_kp=10, narrow_ki=22, lock_count=1 << 13)}
    start_settings = dict(table[kp_from], wide_edges=4096)
    change = 400_000
    back = change + 3 * WINDOW
    count = back + 2 * WINDOW + 10_000
    seconds = np.arange(count) / edge_rate
    offsets = np.where((seconds * edge_rate >= change) & (seconds * edge_rate < back), 1e3, jitter_from)
    phase = 2 * np.pi * np.cumsum(offsets) / edge_rate
    retimer = Retimer()
    latency = retimer.latency * SAMPLE_RATE
    jitter_in = FULL_SCALE * np.sin(phase)
    response = np.where(offsets == 1e3, complex(retimer.response(1e3)), complex(retimer.response(jitter_from)))
    jitter_out = FULL_SCALE * np.abs(response) * np.sin(phase + np.angle(response))

    results = []
    for jitter, seed, start in ((jitter_in, 7, 20.0), (jitter_out, 8, 20.0 + latency)):
        words = edge_words(edge_rate, jitter, seed, start)
        kind = np.zeros(count, dtype=np.int64)
        writes = []
        for edge, words_of_range in ((change, LOW_LOOP[edge_rate]), (back, table[kp_from])):
            for name in ("narrow_kp", "narrow_ki", "middle_edges", "lock_count"):
                writes.append((edge, recovery.setting_value(name, words_of_range.get(name, 0))))
        at = np.array([edge for edge, _ in writes])
        kind = np.insert(kind, at, recovery.SETTING)
        value = np.insert(words, at, [data for _, data in writes])
        edge_of_event = np.cumsum(kind == recovery.EDGE) - 1
        records, status = run_loop(start_settings, kind, value)
        records["source_edge"] = edge_of_event[records["source"]]
        assert status["slips"] == 0 and status["locked"] == 1 and status["acquisitions"] == 1
        locked_from = int(records["source_edge"][np.flatnonzero(records["chan_ok"] == 1)[0]])
        assert locked_from < change
        assert np.all(records["chan_ok"][records["source_edge"] >= locked_from] == 1)
        results.append(records)

    values = drift(results[0], results[1], change, 3) + drift(results[0], results[1], back, 2)
    print(f"kp_shift {kp_from} to 17 and back, jitter {jitter_from / 1e3:.0f} kHz and 1 kHz: D {values}")
    assert len(values) == 5
    assert all(abs(value) < MONITOR_LIMIT for value in values)


# SECOND STAGE OF THE DECIMATOR

def saturating_records(cycles, group, start_time=1000):
    """Records of both channels, one every two cycles. Channel A carries four full-scale words at the centre of the
    window of first-stage group `group` after its start, which saturate that group's word at s = 3 and no other."""
    inputs = [{}, {}]
    for channel in range(2):
        for index in range(cycles // 2 - 40):
            time = (40 + 4 * index + channel) & 0xFFFF
            inputs[channel][20 + 2 * index + channel] = (0, 1000, True, time)
    first = next(index for index in range(cycles) if (40 + 4 * index) >= start_time)
    centre = first + 16 * group + 15 - (decimator.TAPS - 1) // 2
    for index in range(centre - 2, centre + 2):
        cycle = 20 + 2 * index
        inputs[0][cycle] = (32767, 1000, True, inputs[0][cycle][3])
    return inputs, 20 + 2 * first


@pytest.mark.parametrize("group, expected", [(18, 0), (19, 1)])
def test_overflow_first_output_window(group, expected):
    cycles = 6000
    inputs, start_cycle = saturating_records(cycles, group)
    ties = [inputs[0][cycle][0] for cycle in sorted(inputs[0])]
    _, saturated, _ = decimator.first_stage_words(ties, 3, (start_cycle - 20) // 2)
    assert np.flatnonzero(saturated).tolist() == [group]

    writes = [(10, decimator.REG_ALIGN_GAP, 1000 - 40 - 4), (12, decimator.REG_CONTROL, 0x32)]
    reads = [(cycles - 10, decimator.REG_OVERFLOW), (cycles - 9, decimator.REG_FORM)]
    outputs, overflows, _, read_data, _ = decimator.run_with_registers(cycles, inputs, writes, reads, stages=2)
    assert [value for _, value in read_data] == [expected, decimator.FORM_WORD_TWO_STAGES]
    assert len([record for record in outputs[0] if record[3]]) >= 3


def test_first_output_after_1280_records():
    cycles = 8000
    inputs, _ = saturating_records(cycles, 200)
    writes = [(10, decimator.REG_ALIGN_GAP, 1000 - 40 - 4), (12, decimator.REG_CONTROL, 0x22)]
    outputs, _, _, _, pair = decimator.run_with_registers(cycles, inputs, writes, stages=2)
    for channel in range(2):
        cycles_in = sorted(inputs[channel])
        first = next(cycle for cycle in cycles_in if cycle > 14 and decimator.after_start(inputs[channel][cycle][3],
                                                                                          pair.start))
        last = cycles_in[cycles_in.index(first) + decimator.DISCARD_GROUPS * 256 + 255]
        records = [record for record in outputs[channel] if record[3]]
        assert records[0][0] == last + decimator.LOW_RANGE_LATENCY
        assert records[0][4] == inputs[channel][last][3]
        assert all(later[0] - earlier[0] == 512 for earlier, later in zip(records, records[1:]))


def test_pair_matches_cascade():
    rng = np.random.default_rng(3)
    count = 12000
    tie = np.clip(np.round(3000 * np.sin(np.arange(count) / 700.0) + rng.normal(0, 50, count)), -32768, 32767)
    ref = np.round(20000 * np.sin(np.arange(count) / 700.0 + 0.3))
    inputs = [{30 + 2 * index + channel: (int(tie[index]), int(ref[index]), True, (100 + 5 * index + channel) & 0xFFFF)
               for index in range(count)} for channel in range(2)]
    outputs, _ = decimator.DecimatorPair().run(2 * count + 100, inputs, [(5, decimator.LOW_RANGE, 2, 64)])
    for channel in range(2):
        groups = outputs[channel][1:]
        times = [inputs[channel][cycle][3] for cycle in sorted(inputs[channel])]
        first = times.index(groups[0][4]) - (decimator.DISCARD_GROUPS * 256 + 255)
        words, ends = decimator.cascade(tie.astype(np.int64), 2, first)
        references, _ = decimator.cascade(ref.astype(np.int64), 0, first)
        assert len(groups) >= 40
        assert [group[1] for group in groups] == list(words[:len(groups)])
        assert [group[2] for group in groups] == list(references[:len(groups)])
        assert [group[4] for group in groups] == [times[end] for end in ends[:len(groups)]]


def test_cascade_matches_taps():
    rng = np.random.default_rng(9)
    tie = rng.integers(-3000, 3000, 40000)
    words, ends = decimator.cascade(tie, 0)
    plain = np.convolve(tie, decimator.cascade_taps())[ends]
    # two roundings against one: the first-stage error passes with gain 1, plus half an LSB of the second
    assert np.max(np.abs(words - plain / 2 ** 32)) <= 1.5
    assert len(decimator.cascade_taps()) == decimator.CASCADE_TAPS == 1021


def in_band_density(words, rate, low, high, size=4096):
    window = np.hanning(size)
    segments = len(words) // size
    power = np.zeros(size // 2 + 1)
    for index in range(segments):
        piece = words[index * size:(index + 1) * size].astype(float)
        power += np.abs(np.fft.rfft((piece - piece.mean()) * window)) ** 2
    power /= segments * np.sum(window ** 2) * rate / 2
    bins = np.fft.rfftfreq(size, 1.0 / rate)
    return float(np.mean(power[(bins >= low) & (bins <= high)]))


@pytest.mark.parametrize("edge_rate", [20e6, 40e6])
def test_low_range_noise_density(edge_rate):
    # White TIE at the threshold of 3.5 ps rms per edge, s = 2. In band the decimated words carry the density of
    # sigma / 16 per word under the droop of the cascade, not that of the total rms of 0.0433 sigma. The rounding
    # of the second stage is not independent of noise this small and is left out of the comparison.
    sigma_ps = 3.5
    shift = 2
    raw_lsb_ps = 6250.0 / 4096
    word_lsb_ps = 6250.0 / (4096 << shift)
    rng = np.random.default_rng(int(edge_rate / 1e6))
    tie = np.round(rng.normal(0.0, sigma_ps / raw_lsb_ps, 256 * 4096 * 12)).astype(np.int64)
    words, _ = decimator.cascade(tie, shift)
    rate = edge_rate / 256
    measured = in_band_density(words, rate, 1e3, 10e3)
    bins = np.fft.rfftfreq(4096, 1.0 / rate)
    droop = np.mean(decimator.cascade_response(bins[(bins >= 1e3) & (bins <= 10e3)], edge_rate) ** 2)
    tie_density = (sigma_ps / 16 / word_lsb_ps) ** 2 / (rate / 2) * droop
    error_db = 10 * np.log10(measured / tie_density)
    print(f"f_e {edge_rate / 1e6:.0f} MHz: density {10 * np.log10(measured):.2f} dB(LSB^2/Hz), "
          f"{error_db:+.2f} dB against sigma / 16 per word")
    assert abs(error_db) < 0.5

    fft_rounding_ps = 0.88 / 4
    assert abs(20 * np.log10(sigma_ps / 16 / fft_rounding_ps)) < 0.1


# SWEEP SEQUENCER

LOW_TABLE_40 = 0x15112411
TABLE = (0x0F001A0C, 0x10001C0D, LOW_TABLE_40)
RANGES = (0, 2, 2, 1, 2)


def sweep_offsets(ranges):
    return [(sweep_word, 0x4000, value) for sweep_word, value in
            zip((stimulus.frequency_word(offset) for offset in (200e3, 1e3, 3e3, 30e3, 5e3)), ranges)]


def outcomes(count):
    return [[sweep.LaneOutcome(period=int(4.0 * (1 << 20)), fields=((1000, 0), (900, 0), 4000, 3600))] * 2
            for _ in range(count)]


def test_loop_words_at_range_change():
    offsets = sweep_offsets(RANGES)
    model = sweep.SweepSequencer(log2n=12, lanes=3, tie_shift=2, point_count=len(offsets), write_loops=True,
                                 loop_table=TABLE)
    result = model.run(offsets, [], outcomes(len(offsets)))
    assert not result["refused"]
    writes = result["writes"]
    loop_writes = [index for index, write in enumerate(writes) if write[0].startswith("channel")]
    assert len(loop_writes) == 12 * 4                   # full, 1 kHz, 10 kHz, 1 kHz; none at the repeated point
    assert all(write[0] != "channel" and write[1:] != (0x20, 1) for write in writes)

    first = writes[12:17]
    assert first[0] == sweep.STIMULUS_FREQUENCY + (offsets[0][0],)
    words = [write for write in writes[17:29]]
    assert words[:3] == [("channel0", sweep.LOOP_NARROW, 0x2411), ("channel0", sweep.LOOP_MIDDLE_EDGES, 1 << 17),
                         ("channel0", sweep.LOOP_LOCK_COUNT, 1 << 21)]
    assert [write[0] for write in words] == [f"channel{channel}" for channel in range(4) for _ in range(3)]
    ranges = [write[2] & 3 for write in writes if write[:2] == sweep.RANGE_CONTROL]
    assert ranges == list(RANGES)
    status = result["status"][:, 0]
    assert list(status & (sweep.DECIMATED | sweep.LOW_RANGE)) == [0, sweep.LOW_RANGE, sweep.LOW_RANGE,
                                                                  sweep.DECIMATED, sweep.LOW_RANGE]

    assert sweep.loop_write_refused(0x0100 + 0x40 * 2 + 0x22, busy=True, loop_table_enabled=True)
    assert sweep.loop_write_refused(0x0100 + 0x2E, busy=True, loop_table_enabled=True)
    assert not sweep.loop_write_refused(0x0100 + 0x2D, busy=True, loop_table_enabled=True)
    assert not sweep.loop_write_refused(0x0100 + 0x22, busy=True, loop_table_enabled=False)
    assert all(sweep.write_refused(offset, busy=True) for offset in sweep.LOOP_TABLE)

    timing = sweep.PointTiming(model, offsets, [], settle=100)
    frequency_writes, _, _ = timing.frequency_writes(0, [1000] * len(offsets), [[]] * len(offsets))
    assert frequency_writes[0] == sweep.START_TO_FREQUENCY + sweep.LOOP_WRITE_CYCLES
    gaps = np.diff(frequency_writes)
    assert gaps[1] - gaps[0] == -sweep.LOOP_WRITE_CYCLES and gaps[2] - gaps[1] == sweep.LOOP_WRITE_CYCLES


def test_mixed_range_start_refused():
    offsets = sweep_offsets(RANGES)
    model = sweep.SweepSequencer(log2n=12, lanes=3, point_count=len(offsets))
    result = model.run(offsets, [], outcomes(len(offsets)))
    assert result["refused"] and result["writes"] == [] and result["points"] == 0

    single = sweep_offsets((2, 3, 2, 2, 3))
    result = model.run(single, [], outcomes(len(single)))
    assert not result["refused"] and result["points"] == len(single)
    assert not any(write[0].startswith("channel") for write in result["writes"])

    # the scan reads every point of the sweep, and only those
    short = sweep.SweepSequencer(log2n=12, lanes=3, point_count=1)
    assert not short.run(offsets, [], outcomes(1))["refused"]
    timing = sweep.PointTiming(model, single, [], settle=100, range_scan=True)
    frequency_writes, _, _ = timing.frequency_writes(0, [1000] * len(single), [[]] * len(single))
    assert frequency_writes[0] == sweep.START_TO_FREQUENCY + len(single) + 1


def test_random_mode_low_range_bins():
    model = sweep.SweepSequencer(log2n=12, random_mode=True, random_low=True, random_decimated=True, mask_count=0,
                                 bin_first=30, bin_last=40, write_loops=True, loop_table=TABLE)
    period = int(4.0 * (1 << 20))
    outcome = sweep.LaneOutcome(period=period, fields=((1000, 0), (900, 0), 4000, 3600))
    result = model.run([], [], [[outcome, outcome]])
    assert result["writes"][-1] == sweep.LANE_CONTROL + (sweep.LANE_RESTART,)
    assert len(result["writes"]) == 13
    for index in range(11):
        word = result["frequency"][index, 0]
        assert sweep.bin_of_offset(word, period, 12, 2) == 30 + index
        assert abs(word * stimulus.DAC_RATE / 2 ** 32 - (30 + index) * 40e6 / (256 * 4096)) < 0.02
        assert result["status"][index, 0] & sweep.LOW_RANGE and not result["status"][index, 0] & sweep.DECIMATED
    assert sweep.image_flag(stimulus.frequency_word(3e3), period, 12, 2) == sweep.reference_image_flag(
        stimulus.frequency_word(3e3), period, 12, 2)


# LANE MONITOR

def monitor_streams(step, count, offset):
    """Loop records of one channel with a constant step of the ideal time (Q16.24), and every 256th of them as a
    decimated sample for the framer."""
    index = np.arange(count, dtype=np.int64)
    ideal = (offset + step * index) & ((1 << 40) - 1)
    loop_cycle = (index * step) // (2 << 24) + 10
    samples = index[255::256]
    framed = {"cycle": loop_cycle[samples] + 29, "z_tie": np.zeros(len(samples), dtype=np.int64),
              "z_ref": np.zeros(len(samples), dtype=np.int64), "z_ok": np.ones(len(samples), dtype=np.int64),
              "z_time": (ideal[samples] >> 24) & 0xFFFF, "ideal_time": ideal[samples]}
    return framed, {"cycle": loop_cycle, "ideal_time": ideal}


def test_monitor_difference_modulo_2_40():
    # With N = 16 the window spans 3,840 steps. The steps are chosen so that the input span stays just below 2^39
    # and the output span, one LSB a step longer, passes it. D is 3,840 LSB and must not read as -2^40.
    log2n = 4
    window = lane.monitor_window(1 << log2n, decimator.LOW_RANGE)
    step = (1 << 39) // (window - 1)
    assert (window - 1) * step < 1 << 39 <= (window - 1) * (step + 1)
    count = 40 * 256 * (1 << log2n)
    framed_in, loop_in = monitor_streams(step, count, 5 << 24)
    framed_out, loop_out = monitor_streams(step + 1, count, 6 << 24)
    merged = lane.merge([framed_in, framed_out])
    framer = lane.LaneFramer(fft_log2n=log2n, decimated=decimator.LOW_RANGE)
    framer.run(merged["cycle"], merged["source"], merged["z_tie"], merged["z_ref"], merged["z_ok"],
               merged["z_time"], merged["ideal_time"], monitor=[loop_in, loop_out])
    decided = [pair for pair in framer.pairs if pair["difference"] is not None]
    assert len(decided) >= 5 and not framer.monitor_late
    assert all(pair["difference"] == window - 1 and pair["keep"] for pair in decided)
