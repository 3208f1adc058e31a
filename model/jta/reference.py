import math

import numpy as np

from jta.stimulus import MODE_OFF, MODE_RANDOM, MODE_SINE, TABLE, _sine_lookup, njit

REFERENCE_LATENCY = 8          # input cycle to z_valid
READY_LATENCY = 6              # input cycle to the ref_ready level
STICKY_LATENCY = 2             # input cycle to the tie_saturated level
TIME_SHIFT = 11                # ideal time Q16.24 truncated to 2^-13 sample
STEP_SPLIT = 17                # low part of a time step that goes through the multiplier
PENDING_BITS = 16
HISTORY_DEPTH = 256            # words of the history RAM, one sample pair each
HISTORY_LOOKUP = 4             # input cycle to the cycle whose history an edge is checked against
MASK29 = (1 << 29) - 1
MASK32 = (1 << 32) - 1
MASK35 = (1 << 35) - 1
MASK49 = (1 << 49) - 1


@njit(cache=False)
def _tie_word(tie):
    tie &= (1 << 24) - 1
    if tie >= 1 << 23:
        tie -= 1 << 24
    word = tie >> 4
    if word > 32767:
        return 32767, 1
    if word < -32768:
        return -32768, 1
    return word, 0


@njit(cache=False)
def _history_write(first, value, newest, reach, primed, last_value, history_low, history_high):
    sample = 0 if first else (newest + 1) & 0xFFFF
    word = (sample - 1) & (HISTORY_DEPTH - 1)
    history_low[word] = last_value
    history_high[word] = value
    if first:
        primed = 1
        reach = 0
    elif primed and reach < HISTORY_DEPTH - 1:
        reach += 1
    return sample, reach, primed, value


@njit(cache=False)
def _history_clock(cycle, reset, history_valid, history_first, history_value, history_low, history_high, state):
    # End of one clock cycle for the history registers. The stream is registered once, so the write of the
    # entry of cycle n lands at the end of cycle n + 1, and a reset drops the entry that it registers.
    write = cycle >= 1 and history_valid[cycle - 1] and not reset[cycle - 1]
    if write:
        first = history_first[cycle - 1]
        value = history_value[cycle - 1]
        sample = 0 if first else (state[0] + 1) & 0xFFFF
        word = (sample - 1) & (HISTORY_DEPTH - 1)
        history_low[word] = state[3]
        history_high[word] = value
        state[3] = value
    if reset[cycle]:
        state[0] = state[1] = state[2] = 0
    elif write:
        state[0] = sample
        if first:
            state[1] = 0
            state[2] = 1
        elif state[2] and state[1] < HISTORY_DEPTH - 1:
            state[1] += 1


@njit(cache=False)
def _reference_core(valid, tie, ideal_time, chan_ok, anchor, anchor_index, anchor_phase, anchor_step,
                    anchor_mode, sticky_clear, reset, history_valid, history_first, history_value,
                    table, history_low, history_high, history_state,
                    z_valid, z_tie, z_ref, z_ok, z_time, tie_saturated, ref_ready):
    cycles = valid.shape[0]
    pending_limit = 1 << (PENDING_BITS - 1)

    previous = 0
    step = 0
    mode = 0
    anchored = 0
    accumulator = 0
    coarse = 0
    pending = 0
    lost = 0
    sticky = 0
    history_cycle = 0
    for cycle in range(cycles):
        if reset[cycle]:
            previous = step = mode = anchored = accumulator = coarse = pending = lost = sticky = 0
            for later in range(cycle + 1, min(cycle + REFERENCE_LATENCY + 1, cycles)):
                z_valid[later] = 0
            for later in range(cycle + 1, min(cycle + READY_LATENCY + 1, cycles)):
                ref_ready[later] = 0
            for later in range(cycle + 1, min(cycle + STICKY_LATENCY + 1, cycles)):
                tie_saturated[later] = 0
            continue

        # time step since the previous edge
        token = anchor[cycle]
        if token:
            previous = (anchor_index[cycle] & 0xFFFF) << 13
            step = anchor_step[cycle]
            mode = anchor_mode[cycle]
        delta = 0
        if valid[cycle]:
            time = (ideal_time[cycle] >> TIME_SHIFT) & MASK29
            delta = (time - previous) & MASK29
            if delta >= 1 << 28:
                delta -= 1 << 29
            previous = time
        low = delta & ((1 << STEP_SPLIT) - 1)
        high = delta >> STEP_SPLIT

        # tie word and sticky flag
        word, saturated = _tie_word(tie[cycle])
        if cycle + STICKY_LATENCY < cycles:
            sticky = (sticky & (1 - sticky_clear[cycle])) | (valid[cycle] & saturated)
            tie_saturated[cycle + STICKY_LATENCY] = sticky

        # phase accumulation, one coarse chunk drained per cycle
        if token:
            accumulator = (anchor_phase[cycle] << 14) & MASK49
            coarse = 0
            pending = 0
            lost = 0
            anchored = 1
        elif pending > 0:
            coarse = (coarse + step) & MASK32
            pending -= 1
        elif pending < 0:
            coarse = (coarse - step) & MASK32
            pending += 1
        if valid[cycle]:
            accumulator = (accumulator + step * low) & MASK49
            pending += high
            if pending >= pending_limit or pending < -pending_limit:
                lost = 1
                pending = ((pending + pending_limit) & (2 * pending_limit - 1)) - pending_limit
        phase = ((accumulator >> 17) + coarse) & MASK32
        ready = anchored & (1 - lost) & (1 if pending == 0 else 0)
        if cycle + READY_LATENCY < cycles:
            ref_ready[cycle + READY_LATENCY] = ready

        # history as it stands when the edge looks it up
        while history_cycle < cycle + HISTORY_LOOKUP and history_cycle < cycles:
            _history_clock(history_cycle, reset, history_valid, history_first, history_value, history_low,
                           history_high, history_state)
            history_cycle += 1

        # waveform at the ideal edge time
        if valid[cycle] and cycle + REFERENCE_LATENCY < cycles:
            value = 0
            usable = 1
            if mode == MODE_SINE:
                value = _sine_lookup(phase, table)
            elif mode == MODE_RANDOM:
                sample = phase >> 16
                lag = (history_state[0] - sample) & 0xFFFF
                usable = 1 if 1 <= lag <= history_state[1] else 0
                if usable:
                    first = history_low[sample & (HISTORY_DEPTH - 1)]
                    second = history_high[sample & (HISTORY_DEPTH - 1)]
                    fraction = phase & 0xFFFF
                    value = first + (((second - first) * fraction + 32768) >> 16)
            elif mode != MODE_OFF:
                usable = 0
            out = cycle + REFERENCE_LATENCY
            z_valid[out] = 1
            z_tie[out] = word
            z_ref[out] = value
            z_ok[out] = chan_ok[cycle] & ready & usable
            z_time[out] = (ideal_time[cycle] >> 24) & 0xFFFF


@njit(cache=False)
def _history_from_sequence(anchor, anchor_phase, reset, sequence, history_valid, history_first, history_value,
                           history_low, history_high, history_state):
    # The generator emits a sample in every cycle in which the integer part of its random phase moves on, and
    # its history stream follows by two cycles. An anchor that does not continue the running phase starts the
    # count at its own sample number. At the first anchor, the samples whose stream entries would fall before
    # cycle 0 are preloaded, as if the generator had been running since sample 0.
    cycles = anchor.shape[0]
    increment = 5 << 16
    running = -1
    sample = 0
    started = 0
    for cycle in range(cycles):
        if reset[cycle]:
            running = -1
            continue
        following = (running + increment) & MASK35 if running >= 0 else -1
        if anchor[cycle] and anchor_phase[cycle] != following:
            running = anchor_phase[cycle]
            sample = running >> 19
            oldest = max(0, sample - HISTORY_DEPTH - 8)
            if not started and oldest > 0 and oldest - 1 < sequence.shape[0]:
                history_state[0] = (oldest - 1) & 0xFFFF
                history_state[1] = min(oldest - 1, HISTORY_DEPTH - 1)
                history_state[2] = 1
                history_state[3] = sequence[oldest - 1]
            for index in range(oldest, min(sample + 1, sequence.shape[0])):
                slot = cycle - (running - (index << 19)) // increment + 2
                if slot >= 0:
                    history_valid[slot] = 1
                    history_first[slot] = 1 if index == 0 else 0
                    history_value[slot] = sequence[index]
                elif not started:
                    state = _history_write(1 if index == 0 else 0, sequence[index], history_state[0],
                                           history_state[1], history_state[2], history_state[3], history_low,
                                           history_high)
                    history_state[0], history_state[1], history_state[2], history_state[3] = state
            started = 1
            continue
        if running < 0:
            continue
        if (following >> 19) != (running >> 19):
            sample += 1
            slot = cycle + 2
            if slot < cycles and sample < sequence.shape[0]:
                history_valid[slot] = 1
                history_first[slot] = 0
                history_value[slot] = sequence[sample]
        running = following


class EdgeReference:
    """Cycle model of edge_reference. In random mode the history stream of the generator is taken from the
    inputs (history_valid, history_first, history_value), or made up from `sequence`, the generator's shaped
    samples from its restart on."""

    def __init__(self, sequence=None):
        self.sequence = None if sequence is None else np.asarray(sequence, dtype=np.int64)

    def run(self, inputs):
        """inputs: per-cycle arrays named like the ports, and `rst` for rst_proc; missing ones are taken as
        zero."""
        cycles = len(inputs["tie_valid"])
        names = ("tie_valid", "tie", "ideal_time", "chan_ok", "anchor", "anchor_index", "anchor_phase",
                 "anchor_step", "anchor_mode", "sticky_clear", "rst", "history_valid", "history_first",
                 "history_value")
        arrays = {name: np.asarray(inputs.get(name, np.zeros(cycles)), dtype=np.int64).copy() for name in names}
        history_low = np.zeros(HISTORY_DEPTH, dtype=np.int64)
        history_high = np.zeros(HISTORY_DEPTH, dtype=np.int64)
        history_state = np.zeros(4, dtype=np.int64)
        if self.sequence is not None and "history_valid" not in inputs:
            _history_from_sequence(arrays["anchor"], arrays["anchor_phase"], arrays["rst"], self.sequence,
                                   arrays["history_valid"], arrays["history_first"], arrays["history_value"],
                                   history_low, history_high, history_state)
        out = {name: np.zeros(cycles, dtype=np.int64) for name in
               ("z_valid", "z_tie", "z_ref", "z_ok", "z_time", "tie_saturated", "ref_ready")}
        _reference_core(*(arrays[name] for name in names), TABLE, history_low, history_high, history_state,
                        out["z_valid"], out["z_tie"], out["z_ref"], out["z_ok"], out["z_time"],
                        out["tie_saturated"], out["ref_ready"])
        return out

    def evaluate(self, ideal_time, tie, chan_ok, epoch_phase, step, mode=MODE_SINE, epoch_index=0, spacing=2,
                 delay=40):
        """Stream 4 records for a list of edges that follow one anchor. Edges come at least `spacing` cycles
        apart and `delay` cycles after the cycle of their ideal time, as they would behind the timestamper and
        the loop."""
        count = len(ideal_time)
        ideal_time = np.asarray(ideal_time, dtype=np.int64)
        since = np.cumsum(np.diff(ideal_time >> 24, prepend=epoch_index) & 0xFFFF)
        slots = np.maximum(1 + spacing * np.arange(count), 1 + delay + since // 2)
        slots = np.maximum.accumulate(slots - np.arange(count)) + np.arange(count)
        cycles = int(slots[-1]) + REFERENCE_LATENCY + 1 if count else 1 + REFERENCE_LATENCY
        inputs = {name: np.zeros(cycles, dtype=np.int64) for name in
                  ("tie_valid", "tie", "ideal_time", "chan_ok", "anchor", "anchor_index", "anchor_phase",
                   "anchor_step", "anchor_mode")}
        inputs["anchor"][0] = 1
        inputs["anchor_index"][0] = epoch_index
        inputs["anchor_phase"][0] = epoch_phase
        inputs["anchor_step"][0] = step
        inputs["anchor_mode"][0] = mode
        inputs["tie_valid"][slots] = 1
        inputs["tie"][slots] = np.asarray(tie, dtype=np.int64) & 0xFFFFFF
        inputs["ideal_time"][slots] = ideal_time
        inputs["chan_ok"][slots] = np.asarray(chan_ok, dtype=np.int64)
        out = self.run(inputs)
        keep = out["z_valid"] == 1
        return {name: out[name][keep] for name in ("z_tie", "z_ref", "z_ok", "z_time")}


# ACCURACY AGAINST FLOATING POINT

def sine_float(ideal_time, epoch_phase, step, epoch_index=0):
    """Reference in floating point: the phase at the exact ideal time, full-scale sine."""
    time = np.asarray(ideal_time, dtype=float) / (1 << 24) - epoch_index
    cycles = epoch_phase / float(1 << 35) + step / 16.0 * time / float(1 << 32)
    return 32767.0 * np.sin(2 * np.pi * cycles)


def _edge_times(count, period, jitter, rng):
    intervals = period + jitter * rng.standard_normal(count)
    return np.cumsum(intervals) + 3.0


def accuracy_report(count=200000, seed=7):
    from jta import stimulus
    rng = np.random.default_rng(seed)
    print(f"sinusoidal reference against floating point, {count} edges each")
    for offset, period in ((10e3, 8.0), (1e6, 5.0), (8.3333e6, 4.8), (10e6, 4.0)):
        step = 5 * stimulus.frequency_word(offset)
        epoch_phase = int(rng.integers(0, 1 << 35))
        ideal = np.round(_edge_times(count, period, 0.05, rng) * (1 << 24))
        out = EdgeReference().evaluate(ideal.astype(np.int64) & ((1 << 40) - 1), np.zeros(count), np.ones(count),
                                       epoch_phase, step)
        exact = sine_float(ideal, epoch_phase, step)
        error = out["z_ref"] - exact
        quadrature = sine_float(ideal, epoch_phase + (1 << 33), step)
        fit = np.linalg.lstsq(np.vstack([exact, quadrature]).T, out["z_ref"], rcond=None)[0]
        print(f"  {offset / 1e6:7.4f} MHz: rms {np.sqrt(np.mean(error ** 2)):.2f} LSB, "
              f"peak {np.max(np.abs(error)):.1f} LSB, tone {20 * np.log10(abs(complex(*fit))):+.5f} dB "
              f"{np.degrees(np.angle(complex(fit[0], fit[1]))):+.4f} degrees, last 1000 edges peak "
              f"{np.max(np.abs(error[-1000:])):.1f} LSB")
    print("random reference, linear interpolation against band-limited interpolation")
    cases = (("full range, f_e 40 MHz, SHAPE 0x01", 0x01, 4.0, 1 / 4),
             ("full range, f_e 20 MHz, SHAPE 0x01", 0x01, 8.0, 1 / 4),
             ("decimated range, f_e 20 MHz, SHAPE 0x36", 0x36, 8.0, 100e3 / 20e6))
    for name, shape, period, band in cases:
        sequence = stimulus.random_sequence(12345, shape, 1 << 15)
        edges = int((len(sequence) - 200) * 16 / 5 / period)
        times = period * np.arange(edges) + 50.0
        out = EdgeReference(sequence=sequence).evaluate(np.round(times * (1 << 24)).astype(np.int64),
                                                        np.zeros(edges), np.ones(edges), 0,
                                                        5 * stimulus.RANDOM_STEP, mode=MODE_RANDOM)
        exact = _band_limited(np.fft.rfft(sequence.astype(float)), len(sequence), times * 5.0 / 16.0)
        keep = slice(200, edges - 200)
        error = out["z_ref"][keep] - exact[keep]
        coherent, uncorrelated = _in_band(out["z_ref"][keep].astype(float), exact[keep], band)
        print(f"  {name}: rms error {20 * np.log10(np.std(error) / np.std(exact[keep])):.1f} dB of the signal, "
              f"in band response {coherent[0]:+.2f} to {coherent[1]:+.2f} dB, "
              f"uncorrelated in band {uncorrelated:.1f} dB")


def _in_band(value, exact, band, segment=1024):
    window = np.hanning(segment)
    count = len(value) // segment
    value_spectra = np.array([np.fft.rfft(window * value[k * segment:(k + 1) * segment]) for k in range(count)])
    exact_spectra = np.array([np.fft.rfft(window * exact[k * segment:(k + 1) * segment]) for k in range(count)])
    cross = np.mean(value_spectra * np.conj(exact_spectra), axis=0)
    power_value = np.mean(np.abs(value_spectra) ** 2, axis=0)
    power_exact = np.mean(np.abs(exact_spectra) ** 2, axis=0)
    bins = slice(1, max(2, int(band * segment)))
    response = 20 * np.log10(np.abs(cross[bins] / power_exact[bins]))
    incoherence = 1 - np.abs(cross[bins]) ** 2 / (power_value[bins] * power_exact[bins])
    return (response.min(), response.max()), 10 * np.log10(np.mean(incoherence))


def _band_limited(spectrum, length, position, factor=64):
    # periodic band-limited interpolation, by zero padding to 64 times the rate and a linear step between
    padded = np.zeros(length * factor // 2 + 1, dtype=complex)
    padded[:len(spectrum)] = spectrum
    fine = np.fft.irfft(padded, length * factor) * factor
    where = np.asarray(position) * factor
    below = np.floor(where).astype(np.int64)
    fraction = where - below
    return fine[below % len(fine)] * (1 - fraction) + fine[(below + 1) % len(fine)] * fraction


# RANDOM-MODE TRANSFER AT FRAME LEVEL

def random_transfer(offset=0.0, start_shift=0.0, size=4096, frames=16, period=4.0, shape=0x01, seed=2024):
    """Gain in dB of H = S_out / S_in per bin 1 .. size/4 for an ideal retimer without noise. Both channels
    carry the applied jitter (the shaped sequence, ideally reconstructed) at their own edges, and the output
    edges lie `offset` samples after the input edges. Frame f of each channel starts at its first edge at or
    after a common sample index, which the output channel takes `start_shift` samples later."""
    from jta import stimulus
    edges = (frames + 2) * size + size // 2
    sequence = stimulus.random_sequence(seed, shape, int(edges * period * 5 / 16) + 2 * HISTORY_DEPTH)
    spectrum = np.fft.rfft(sequence.astype(float))
    window = np.hanning(size)
    starts = 64.0 + size * period * np.arange(frames)
    sums = []
    for phase, shift in ((0.3, 0.0), (0.3 + offset, start_shift)):
        times = phase + period * np.arange(edges) + 8.0
        out = EdgeReference(sequence=sequence).evaluate(np.round(times * (1 << 24)).astype(np.int64),
                                                        np.zeros(edges), np.ones(edges), 0,
                                                        5 * stimulus.RANDOM_STEP, mode=MODE_RANDOM)
        assert np.all(out["z_ok"][1:] == 1)
        jitter = _band_limited(spectrum, len(sequence), times * 5.0 / 16.0)
        cross = np.zeros(size // 4, dtype=complex)
        for start in starts + shift:
            first = int(np.searchsorted(times, start))
            tie = np.fft.fft(window * jitter[first:first + size])[1:size // 4 + 1]
            ref = np.fft.fft(window * out["z_ref"][first:first + size])[1:size // 4 + 1]
            cross += tie * np.conj(ref)
        sums.append(cross)
    return 20 * np.log10(np.abs(sums[1] / sums[0]))


def transfer_report():
    print("random mode, ideal retimer, 16 frames of 4096 edges at 40 MHz, bins 1 .. 1024")
    for name, offset, shift in (("same edge grid, common start", 0.0, 0.0),
                                ("same edge grid, output frames half a frame later", 0.0, 8192.0),
                                ("output edges 0.4 sample later, common start", 0.4, 0.0),
                                ("output edges 3.2 samples later, common start", 3.2, 0.0)):
        gain = random_transfer(offset, shift)
        print(f"  {name}: worst {np.max(np.abs(gain)):.4f} dB, rms {np.sqrt(np.mean(gain ** 2)):.4f} dB")
    gain = random_transfer(0.4, 0.0, frames=64)
    print(f"  output edges 0.4 sample later, common start, 64 frames: worst {np.max(np.abs(gain)):.4f} dB, "
          f"rms {np.sqrt(np.mean(gain ** 2)):.4f} dB")


if __name__ == "__main__":
    import sys
    if len(sys.argv) > 1 and sys.argv[1] == "transfer":
        transfer_report()
    else:
        accuracy_report()
