import math

import numpy as np

from jta.stimulus import MODE_OFF, MODE_RANDOM, MODE_SINE, TABLE, _sine_lookup, njit

REFERENCE_LATENCY = 8          # input cycle to z_valid
READY_LATENCY = 6              # input cycle to the ref_ready level
STICKY_LATENCY = 2             # input cycle to the tie_saturated level
TIME_SHIFT = 11                # ideal time Q16.24 truncated to 2^-13 sample
STEP_SPLIT = 17                # low part of a time step that goes through the multiplier
PENDING_BITS = 16
MASK29 = (1 << 29) - 1
MASK32 = (1 << 32) - 1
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
def _reference_core(valid, tie, ideal_time, chan_ok, anchor, anchor_index, anchor_phase, anchor_step,
                    anchor_mode, sticky_clear, table, sequence, random_enabled,
                    z_valid, z_tie, z_ref, z_ok, z_time, tie_saturated, ref_ready):
    cycles = valid.shape[0]
    previous = 0
    step = 0
    mode = 0
    anchored = 0
    accumulator = 0
    coarse = 0
    pending = 0
    lost = 0
    sticky = 0
    sample_previous = 0
    pending_limit = 1 << (PENDING_BITS - 1)
    for cycle in range(cycles):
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
            sample_previous = anchor_phase[cycle] >> 19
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

        # waveform at the ideal edge time
        if valid[cycle] and cycle + REFERENCE_LATENCY < cycles:
            value = 0
            usable = 1
            if mode == MODE_SINE:
                value = _sine_lookup(phase, table)
            elif mode == MODE_RANDOM and random_enabled:
                sample = phase >> 16
                change = ((sample - (sample_previous & 0xFFFF) + 32768) & 0xFFFF) - 32768
                sample_previous += change
                if 0 <= sample_previous < sequence.shape[0] - 1:
                    first = sequence[sample_previous]
                    second = sequence[sample_previous + 1]
                    value = first + (((second - first) * (phase & 0xFFFF) + 32768) >> 16)
                else:
                    usable = 0
            elif mode != MODE_OFF:
                usable = 0
            out = cycle + REFERENCE_LATENCY
            z_valid[out] = 1
            z_tie[out] = word
            z_ref[out] = value
            z_ok[out] = chan_ok[cycle] & ready & usable
            z_time[out] = (ideal_time[cycle] >> 24) & 0xFFFF


class EdgeReference:
    """Cycle model of edge_reference. random_enabled=False follows the present RTL, which refuses random mode."""

    def __init__(self, random_enabled=True, sequence=None):
        self.random_enabled = random_enabled
        self.sequence = np.zeros(2, dtype=np.int64) if sequence is None else np.asarray(sequence, dtype=np.int64)

    def run(self, inputs):
        """inputs: per-cycle arrays named like the ports; missing ones are taken as zero."""
        cycles = len(inputs["tie_valid"])
        names = ("tie_valid", "tie", "ideal_time", "chan_ok", "anchor", "anchor_index", "anchor_phase",
                 "anchor_step", "anchor_mode", "sticky_clear")
        arrays = [np.asarray(inputs.get(name, np.zeros(cycles)), dtype=np.int64) for name in names]
        out = {name: np.zeros(cycles, dtype=np.int64) for name in
               ("z_valid", "z_tie", "z_ref", "z_ok", "z_time", "tie_saturated", "ref_ready")}
        _reference_core(*arrays, TABLE, self.sequence, int(self.random_enabled),
                        out["z_valid"], out["z_tie"], out["z_ref"], out["z_ok"], out["z_time"],
                        out["tie_saturated"], out["ref_ready"])
        return out

    def evaluate(self, ideal_time, tie, chan_ok, epoch_phase, step, mode=MODE_SINE, epoch_index=0, spacing=2):
        """Stream 4 records for a list of edges that follow one anchor, one edge every `spacing` cycles."""
        count = len(ideal_time)
        cycles = 1 + spacing * count + REFERENCE_LATENCY
        inputs = {name: np.zeros(cycles, dtype=np.int64) for name in
                  ("tie_valid", "tie", "ideal_time", "chan_ok", "anchor", "anchor_index", "anchor_phase",
                   "anchor_step", "anchor_mode")}
        inputs["anchor"][0] = 1
        inputs["anchor_index"][0] = epoch_index
        inputs["anchor_phase"][0] = epoch_phase
        inputs["anchor_step"][0] = step
        inputs["anchor_mode"][0] = mode
        slots = 1 + spacing * np.arange(count)
        inputs["tie_valid"][slots] = 1
        inputs["tie"][slots] = np.asarray(tie, dtype=np.int64) & 0xFFFFFF
        inputs["ideal_time"][slots] = np.asarray(ideal_time, dtype=np.int64)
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


if __name__ == "__main__":
    accuracy_report()
