import dataclasses

import numpy as np

from jta import accumulator, fft, recovery, reference, stimulus, timestamper

EDGE_LATENCY = 29         # word completing an edge window to edge_valid, cycles
TONE_LATENCY = 2          # word deciding tone_ok to its change, cycles
PERIOD_LAG = 34           # word completing an edge window to the loop period it leads to, about
RECORD_LAG = 40           # word completing an edge window to its loop record, about
FEEDBACK_PASSES = 8


@dataclasses.dataclass
class ChainSettings:
    fft_log2n: int = 12
    timestamper: dict = dataclasses.field(default_factory=dict)
    recovery: dict = dataclasses.field(default_factory=dict)
    stimulus: dict = dataclasses.field(default_factory=dict)
    lane: dict = dataclasses.field(default_factory=dict)
    avg_frames: int = 1
    decimated: int = 0              # range: 0 full, 1 the 10 kHz range, 2 the 1 kHz range
    tie_shift: int = 2


# CAPTURE STREAM

def capture_words(channel_a, channel_b, first_index=0):
    """Sample pairs as the capture FIFO delivers them, from the first word of an epoch."""
    channel_a = np.asarray(channel_a, dtype=np.int64)
    channel_b = np.asarray(channel_b, dtype=np.int64)
    pairs = min(len(channel_a), len(channel_b)) // 2
    index = (first_index + 2 * np.arange(pairs, dtype=np.int64)) & 0xFFFFFFFF
    return {
        "smp_a0": channel_a[0:2 * pairs:2], "smp_a1": channel_a[1:2 * pairs:2],
        "smp_b0": channel_b[0:2 * pairs:2], "smp_b1": channel_b[1:2 * pairs:2],
        "smp_index": index,
        "smp_epoch": (index == 0).astype(np.int64),
    }


# CHANNEL: TIMESTAMPER AND RECOVERY LOOP

def loop_events(edge_word, edge_time, tone_ok, word_cycle=None):
    """Event list of the recovery loop in the cycle order of the timestamper outputs. A
    change of tone_ok goes ahead of an edge of the same cycle, so an edge in the cycle
    where the tone falls is dropped. Without the cycle of each word, one word a cycle is
    taken. Returns the kinds, values and cycles of the events."""
    edge_word = np.asarray(edge_word, dtype=np.int64)
    edge_time = np.asarray(edge_time, dtype=np.int64)
    tone_ok = np.asarray(tone_ok, dtype=np.int64)
    if word_cycle is None:
        word_cycle = np.arange(len(tone_ok), dtype=np.int64)
    change = np.nonzero(np.diff(np.concatenate([[1], tone_ok])))[0]
    words = np.concatenate([word_cycle[change] + TONE_LATENCY, word_cycle[edge_word] + EDGE_LATENCY])
    order = np.concatenate([np.zeros(len(change)), np.ones(len(edge_word))])
    kinds = np.concatenate([np.where(tone_ok[change] == 1, recovery.TONE_HIGH, recovery.TONE_LOW),
                            np.full(len(edge_word), recovery.EDGE)])
    values = np.concatenate([np.zeros(len(change), dtype=np.int64), edge_time])
    sort = np.lexsort((order, words))
    return kinds[sort].astype(np.int64), values[sort].astype(np.int64), words[sort].astype(np.int64)


def event_source_word(records, event_words):
    return event_words[records["source"]] if len(records["source"]) else records["source"]


def period_per_word(records, kinds, event_words, words, lag=PERIOD_LAG):
    """Loop period as the timestamper sees it, zero until the loop has one and after a loss."""
    level = np.full(words, -1, dtype=np.int64)
    source = np.asarray(records["source"], dtype=np.int64)
    marker = kinds[source] != recovery.EDGE
    target = event_words[source] - EDGE_LATENCY + lag
    inside = target < words
    level[target[inside]] = np.where(marker[inside], 0, records["period"][inside])
    known = np.where(level >= 0, np.arange(words), -1)
    np.maximum.accumulate(known, out=known)
    return np.where(known >= 0, level[np.maximum(known, 0)], 0)


def run_channel(smp0, smp1, index, epoch, settings, period=None, word_cycle=None):
    """Edges and loop records of one channel. Without a period per word, the feedback of
    the loop period into the timestamper is solved by repeating the pass until it stops
    changing."""
    stamper = timestamper.EdgeTimestamper(**settings.timestamper)
    loop = recovery.RecoveryLoop(**settings.recovery)
    words = len(smp0)
    fixed = period is not None
    if not fixed:
        period = np.zeros(words, dtype=np.int64)
    for _ in range(1 if fixed else FEEDBACK_PASSES):
        edges = stamper.process(smp0, smp1, index, epoch, period)
        kinds, values, event_words = loop_events(edges.edge_word, edges.edge_time, edges.tone_ok, word_cycle)
        records = loop.run(kinds, values)
        if fixed:
            break
        update = period_per_word(records, kinds, event_words, words)
        if np.array_equal(update, period):
            break
        period = update
    records["word"] = event_source_word(records, event_words) - EDGE_LATENCY
    return edges, records, period


# EDGE REFERENCE

def anchor_phase(stimulus_settings, sample_index=0):
    """Stimulus phase (Q32.3) at an ADC sample, with DAC sample 0 at ADC sample 0."""
    frequency = stimulus_settings.get("frequency", 0) & stimulus.MASK32
    start = (stimulus_settings.get("phase", 0) & stimulus.MASK32) << 3
    if stimulus_settings.get("mode", 0) & 2:
        frequency, start = stimulus.RANDOM_STEP, 0
    return (start + 5 * frequency * sample_index // 2) & ((1 << 35) - 1)


def run_reference(records, stimulus_settings, words, sequence=None):
    """Stream 4 records, with the records placed RECORD_LAG words after their edge and
    one anchor at the epoch."""
    mode = stimulus_settings.get("mode", 0)
    step = 5 * (stimulus.RANDOM_STEP if mode & 2 else stimulus_settings.get("frequency", 0) & stimulus.MASK32)
    cycles = words + RECORD_LAG + reference.REFERENCE_LATENCY + 8
    inputs = {name: np.zeros(cycles, dtype=np.int64) for name in
              ("tie_valid", "tie", "ideal_time", "chan_ok", "anchor", "anchor_index", "anchor_phase",
               "anchor_step", "anchor_mode")}
    inputs["anchor"][0] = 1
    inputs["anchor_phase"][0] = anchor_phase(stimulus_settings)
    inputs["anchor_step"][0] = step
    inputs["anchor_mode"][0] = mode
    slots = np.asarray(records["word"], dtype=np.int64) + RECORD_LAG
    # two records may come from one word only for a marker and an edge, so spread them
    for position in range(1, len(slots)):
        if slots[position] <= slots[position - 1]:
            slots[position] = slots[position - 1] + 1
    if len(slots) and slots[-1] >= cycles - reference.REFERENCE_LATENCY:
        extra = slots[-1] - cycles + reference.REFERENCE_LATENCY + 1
        inputs = {name: np.concatenate([values, np.zeros(extra, dtype=np.int64)]) for name, values in inputs.items()}
    inputs["tie_valid"][slots] = 1
    inputs["tie"][slots] = np.asarray(records["tie"], dtype=np.int64) & 0xFFFFFF
    inputs["ideal_time"][slots] = records["ideal_time"]
    inputs["chan_ok"][slots] = records["chan_ok"]
    model = reference.EdgeReference(sequence=sequence)
    out = model.run(inputs)
    keep = out["z_valid"] == 1
    result = {name: out[name][keep] for name in ("z_tie", "z_ref", "z_ok", "z_time")}
    result["cycle"] = np.nonzero(keep)[0]
    return result


def random_sequence(stimulus_settings, words):
    if not stimulus_settings.get("mode", 0) & 2:
        return None
    count = words * 5 // 8 + 64
    return stimulus.stimulus_sequence(stimulus_settings, count)


# SPECTRA

def frame_spectra(frames, fft_log2n):
    engine = fft.FftEngine(fft_log2n)
    return engine.process(frames["fft_in_re"], frames["fft_in_im"], frames["fft_in_tag"])


def accumulate(bins, keeps, fft_log2n, avg_frames):
    """Frame-level sums per result. Frames and keep decisions pair up in order, one of
    each per armed pair."""
    quarter = 1 << (fft_log2n - 2)
    frames = len(bins["x_re"]) // quarter
    shape = (frames, quarter)
    # bin N/4 arrives with index 0
    order = np.argsort((bins["bin_index"][:quarter] - 1) % quarter) if frames else np.arange(quarter)
    x = (bins["x_re"].reshape(shape) + 1j * bins["x_im"].reshape(shape))[:, order]
    j = (bins["j_re"].reshape(shape) + 1j * bins["j_im"].reshape(shape))[:, order]
    decided = min(frames, len(keeps["keep"]))
    return accumulator.average_frames(x[:decided], j[:decided], keeps["keep"][:decided], avg_frames,
                                      keeps["acc_restart"][:decided])


# WHOLE LANE

@dataclasses.dataclass
class LaneResult:
    words: dict
    edges: list
    loops: list
    references: list
    frames: list = None
    bins: list = None
    sums: list = None
    keeps: dict = None
    pairs: list = None


def run_lane(channel_a, channel_b, settings, first_index=0, restarts=()):
    """Stream records of one lane from the two channels' samples, every stage kept."""
    from jta import lane as lane_model

    words = capture_words(channel_a, channel_b, first_index)
    count = len(words["smp_index"])
    sequence = random_sequence(settings.stimulus, count)
    edges, loops, references = [], [], []
    for side in ("a", "b"):
        edge, records, _ = run_channel(words[f"smp_{side}0"], words[f"smp_{side}1"], words["smp_index"],
                                       words["smp_epoch"], settings)
        edges.append(edge)
        loops.append(records)
        references.append(run_reference(records, settings.stimulus, count, sequence))

    streams = []
    for records, z in zip(loops, references):
        stream = dict(z)
        stream["ideal_time"] = records["ideal_time"][:len(z["cycle"])]
        streams.append(stream)
    if settings.decimated:
        from jta import decimator
        streams = decimator.DecimatorPair(decimated=settings.decimated, tie_shift=settings.tie_shift).run_streams(
            streams, restarts)
    merged = lane_model.merge(streams, restarts=restarts)
    framer = lane_model.LaneFramer(settings.fft_log2n, **settings.lane)
    frames, keeps = framer.run(merged["cycle"], merged["source"], merged["z_tie"], merged["z_ref"],
                               merged["z_ok"], merged["z_time"], merged["ideal_time"])
    bins = [frame_spectra(frames[side], settings.fft_log2n) for side in range(2)]
    sums = [accumulate(bins[side], keeps, settings.fft_log2n, settings.avg_frames) for side in range(2)]
    return LaneResult(words, edges, loops, references, frames, bins, sums, keeps=keeps, pairs=framer.pairs)


def lane_transfer(result, bin_index, which=-1):
    """H = S_out / S_in at one bin from the sums of one result (the last by default)."""
    if not result.sums[0] or not result.sums[1]:
        return None
    cross_in = result.sums[0][which][0][bin_index - 1]
    cross_out = result.sums[1][which][0][bin_index - 1]
    return cross_out / cross_in


# SWEEP POINTS

CAPTURE_LATENCY = 16                 # sample at the pins to its capture word, cycles (30 to 32 samples)
FFT_LAST_BIN = {8: 615, 12: 9275}    # last sample of a frame released to its last bin leaving the engine
FFT_FIFO_WAIT = 32                   # a sample waits at most this long in the engine's input FIFO, about
SWAP_DELAY = 6                       # last bin to the swap of the accumulator


def fresh_result(result, restart, average, fft_log2n):
    """Cycle, in the framer time of run_lane, at which the accumulators of a lane swap to the first result
    begun after a restart, or None. The first pair armed after the restart that carries acc_restart (the
    first completed one) starts the result, and it holds the next average kept pairs. A pair is taken as decided when the next one is armed."""
    pairs = result.pairs
    restarted = [index for index, pair in enumerate(pairs)
                 if pair["arm_cycle"] >= restart and result.keeps["acc_restart"][index]]
    if not restarted:
        return None
    kept = [index for index in range(restarted[0], len(pairs)) if pairs[index]["keep"]]
    if len(kept) < average or kept[average - 1] + 1 >= len(pairs):
        return None
    if any(result.keeps["acc_restart"][index] for index in range(restarted[0] + 1, kept[average - 1] + 1)):
        return None
    decided = pairs[kept[average - 1] + 1]["arm_cycle"]
    return decided + FFT_FIFO_WAIT + FFT_LAST_BIN[fft_log2n] + SWAP_DELAY
