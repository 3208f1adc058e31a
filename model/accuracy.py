import dataclasses
import datetime
import math
import concurrent.futures
import os
import pathlib
import subprocess
import sys
import time

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

from jta import chain, scenario, stimulus, sweep  # noqa: E402

ROOT = pathlib.Path(__file__).resolve().parent.parent
LOG2N = 12
SIZE = 1 << LOG2N
GAIN_LIMIT_DB = 0.1
PHASE_LIMIT_DEGREES = 1.0

SETTLE_FRAMES = 2          # pairs discarded after lock in every record

# Narrow gear of the full range at about 8 kHz, with a short wide gear.
LOOP = {20e6: dict(narrow_kp=9, narrow_ki=20, lock_count=4096),
        40e6: dict(narrow_kp=10, narrow_ki=22, lock_count=8192)}
ACQUISITION = dict(wide_edges=2048)

# Narrow gear of the 10 kHz range at about 1 kHz.
DECIMATED_LOOP = {20e6: dict(narrow_kp=12, narrow_ki=26, lock_count=32768),
                  40e6: dict(narrow_kp=13, narrow_ki=28, lock_count=65536)}
DECIMATION = 16

# Narrow gear of the 1 kHz range at 60 Hz, after a middle gear on the 10 kHz range gains for eight of its time
# constants, and a lock count of 2^(kp_shift + 4).
LOW_LOOP = {20e6: dict(narrow_kp=16, narrow_ki=34, lock_count=1 << 20, middle_kp=12, middle_ki=26,
                       middle_edges=1 << 16),
            40e6: dict(narrow_kp=17, narrow_ki=36, lock_count=1 << 21, middle_kp=13, middle_ki=28,
                       middle_edges=1 << 17)}
LOW_RANGE = 2

# Frames per point of the sweep, as AVERAGE would be set for a production sweep. At 20 MHz a full-range
# point then takes 3.3 ms and a decimated one 13 ms, and the statistical error stays far inside the
# limits (the sigma columns).
SWEEP_FRAMES = 16
DECIMATED_FRAMES = 4
LOW_FRAMES = 2

# Edge rates of the sweep: a locked tone is an exact submultiple of the 160 Msps clock (samples per
# edge P = 160 / f_e as a fraction), and the unlocked tone sits 300 ppm off it.
EDGE_RATES = ((20e6, "20"), (25e6, "25"), (30e6, "30"), (31.25e6, "31.25"), (160e6 / 4.8, "33.33"), (40e6, "40"))
UNLOCKED_PPM = 300.0


def loop_settings(edge_rate, decimated=False):
    table = (LOOP, DECIMATED_LOOP, LOW_LOOP)[sweep.range_value(decimated)]
    gains = table[20e6] if edge_rate < 30e6 else table[40e6]
    return dict(ACQUISITION, **gains) if not decimated else dict(gains, wide_edges=4096)


def decimation_of(decimated):
    return DECIMATION ** sweep.range_value(decimated)


def frame_edges(case):
    return SIZE * decimation_of(case.decimated)


def on_bin(edge_rate, offset, decimated=False):
    rate = edge_rate / decimation_of(decimated)
    index = max(1, int(round(offset * SIZE / rate)))
    return index, index * rate / SIZE


@dataclasses.dataclass
class Case:
    name: str
    edge_rate: float
    offset: float = 0.0
    mode: int = stimulus.MODE_SINE
    frames: int = 48
    seed: int = 1
    front_end: str = "model"        # model, none
    ideal: bool = False             # retimer H = 1, no noise
    amplitude: int = 32767
    shape: int = 0x31
    decimated: int = 0              # range: 0 full, 1 the 10 kHz range, 2 the 1 kHz range
    purity: tuple = None            # harmonics per order from the second, dBc; None takes the rate's limits
    clean: bool = False             # no thermal noise or aperture jitter
    harmonic_phase: tuple = None    # [channel][order - 2], cycles; None draws them from the seed
    table: bool = False             # offset as loaded in the sweep table, bin by the sequencer's rule


# Tone purity limits of the interface, second to ninth harmonic in dBc, by nominal edge rate.
PURITY_DBC = {20e6: (-60, -67, -82, -87, -88, -88, -89, -89),
              25e6: (-60, -60, -60, -60, -60, -60, -60, -60),
              30e6: (-60, -60, -60, -60, -60, -60, -61, -60),
              31.25e6: (-60, -60, -60, -60, -60, -60, -60, -60),
              160e6 / 4.8: (-60, -60, -60, -60, -60, -60, -60, -60),
              40e6: (-76, -82, -82, -82, -85, -88, -89, -89)}


def purity_for(edge_rate):
    nominal = min(PURITY_DBC, key=lambda rate: abs(rate / edge_rate - 1))
    if abs(nominal / edge_rate - 1) > 1e-3:
        raise ValueError(f"no tone purity limits for an edge rate of {edge_rate / 1e6:.4f} MHz")
    return tuple(float(level) for level in PURITY_DBC[nominal])


def stimulus_offset(case):
    """Applied offset in Hz: the frequency word of the table entry, or the nearest bin centre."""
    if case.table:
        return stimulus.frequency_word(case.offset) * stimulus.DAC_RATE / 2 ** 32
    return on_bin(case.edge_rate, case.offset, case.decimated)[1]


def record_for(case, frames):
    # pairs lost to acquisition and to the framer's gaps grow with a long record
    spare = (4, 2, 1)[sweep.range_value(case.decimated)] + frames // 64
    samples = int((frames + SETTLE_FRAMES + spare) * frame_edges(case) * scenario.SAMPLE_RATE / case.edge_rate)
    samples += (40000, 400000, 0)[sweep.range_value(case.decimated)]
    if sweep.range_value(case.decimated) == LOW_RANGE:
        # the loops become valid about 56 ms after the first edge
        samples += int(0.06 * scenario.SAMPLE_RATE)
    settings = {"mode": case.mode, "amplitude": case.amplitude, "seed": case.seed, "shape": case.shape}
    if case.mode == stimulus.MODE_SINE:
        settings["frequency"] = stimulus.frequency_word(stimulus_offset(case))
    # tone harmonics at the purity the interface asks of the front end
    options = {"harmonics_dbc": purity_for(case.edge_rate) if case.purity is None else case.purity}
    if case.harmonic_phase is not None:
        options["harmonic_phase"] = case.harmonic_phase
    if case.clean:
        options.update(thermal_lsb=0.0, aperture_jitter=0.0)
    if case.front_end == "none":
        options["front_end"] = lambda frequency: np.ones_like(frequency, dtype=complex)
    if case.ideal:
        options.update(retimer=(IdealRetimer(), IdealRetimer()), thermal_lsb=0.0, aperture_jitter=0.0,
                       harmonics_dbc=(-300.0, -300.0), phase=(0.3, 0.3, 0.7, 0.7))
    sc = scenario.Scenario(edge_rate=(case.edge_rate, case.edge_rate), samples=samples, seed=case.seed, **options)
    record = scenario.generate(sc, scenario.dac_codes_for(settings, samples))
    chain_settings = chain.ChainSettings(fft_log2n=LOG2N, stimulus=settings,
                                         recovery=loop_settings(case.edge_rate, case.decimated), avg_frames=1,
                                         decimated=case.decimated)
    return sc, record, chain_settings


class IdealRetimer:
    latency = 0.0

    def response(self, frequency):
        return np.ones_like(np.asarray(frequency, dtype=float), dtype=complex)


def kept_frames(lane, limit=None):
    """Frame positions of the kept pairs after the settling pairs, at most limit of them."""
    decided = min(len(lane.keeps["keep"]), len(lane.bins[0]["x_re"]) // (SIZE // 4))
    kept = np.nonzero(np.asarray(lane.keeps["keep"][:decided]))[0][SETTLE_FRAMES:]
    return kept if limit is None else kept[:limit]


def kept_sums(lane, limit=None):
    """Cross and power sums over the kept frames after the settling pairs. With avg_frames
    at 1, every kept pair is one result, in order."""
    totals = []
    for side in range(2):
        cross = np.zeros(SIZE // 4, dtype=complex)
        power = np.zeros(SIZE // 4)
        frames = 0
        results = lane.sums[side][SETTLE_FRAMES:]
        for value, energy, count, shift in results if limit is None else results[:limit]:
            cross += value * 2.0 ** shift
            power += energy * 2.0 ** shift
            frames += count
        totals.append((cross, power, frames))
    return totals


def frame_bins(lane, side, frames):
    """X and J of the engine per frame, bins 1 to N/4 in order."""
    quarter = SIZE // 4
    bins = lane.bins[side]
    order = np.argsort((bins["bin_index"][:quarter] - 1) % quarter)
    count = len(bins["x_re"]) // quarter
    x = (bins["x_re"] + 1j * bins["x_im"]).reshape(count, quarter)[:, order]
    j = (bins["j_re"] + 1j * bins["j_im"]).reshape(count, quarter)[:, order]
    return x[frames], j[frames]


def log_variance(x, j):
    """Variance of ln G per bin for one channel from its X and J over K frames (rows). The variance of the
    gain in nepers and of the phase in radians is (1 - coherence) / (2 (K - 1) coherence)."""
    coherence = np.abs(np.sum(x * np.conj(j), axis=0)) ** 2 / (
        np.sum(np.abs(x) ** 2, axis=0) * np.sum(np.abs(j) ** 2, axis=0))
    coherence = np.clip(coherence, 1e-12, 1.0)
    return (1 - coherence) / (2 * (x.shape[0] - 1) * coherence), coherence


def transfer_sigma(lane, frames, bins):
    """Expected standard error of ln H over the kept frames. The noise of the two channels is taken
    as independent, so their variances add."""
    variance = np.zeros(len(bins))
    coherences = []
    for side in range(2):
        x, j = frame_bins(lane, side, frames)
        part, coherence = log_variance(x[:, bins - 1], j[:, bins - 1])
        variance += part
        coherences.append(coherence)
    return np.sqrt(variance), coherences


def residual_terms(x, j):
    """Share of every frame in the relative error of G for one channel, from the residual of the fit."""
    power = np.sum(np.abs(j) ** 2, axis=0)
    estimate = np.sum(x * np.conj(j), axis=0) / power
    return (x - estimate * j) * np.conj(j) / (estimate * power)


def shared_sigma(terms_in, terms_out):
    """Standard error of ln H (gain in nepers, phase in radians) from the frame terms of both channels.
    Noise that the two channels share cancels or adds here, as it does in H."""
    difference = terms_out - terms_in
    scale = difference.shape[0] / (difference.shape[0] - 1)
    return (np.sqrt(scale * np.sum(difference.real ** 2, axis=0)),
            np.sqrt(scale * np.sum(difference.imag ** 2, axis=0)))


def residual_sigma(lane, frames, bins):
    terms = []
    for side in range(2):
        x, j = frame_bins(lane, side, frames)
        terms.append(residual_terms(x[:, bins - 1], j[:, bins - 1]))
    return shared_sigma(*terms)


def statistics_check(trials=4000, seed=5):
    """Spread of ln|H| from simulated frames X = G J + N against the sigma predicted from the coherence
    and from the residuals. The last case gives both channels the same noise, which the coherence
    cannot see. Returns (frames, signal to noise, reference, shared, measured, coherence, residual)."""
    random = np.random.default_rng(seed)
    figures = []
    for frames, ratio, noisy_reference, shared in ((16, 100.0, False, False), (256, 5.0, True, False),
                                                   (32, 2.0, True, False), (256, 5.0, True, True)):
        shape = (frames, trials)
        variance = np.zeros(trials)
        ratios = np.ones(trials, dtype=complex)
        terms = []
        common = random.normal(size=shape) + 1j * random.normal(size=shape)
        if noisy_reference:
            j = (random.normal(size=shape) + 1j * random.normal(size=shape)) / np.sqrt(2)
        for side, gain in enumerate((1.0, 0.6 * np.exp(0.4j))):
            if not noisy_reference:
                j = np.exp(2j * np.pi * random.random(shape))
            own = random.normal(size=shape) + 1j * random.normal(size=shape)
            noise = (common if shared else own) * abs(gain) / np.sqrt(2 * ratio)
            x = gain * j + noise
            estimate = np.sum(x * np.conj(j), axis=0) / np.sum(np.abs(j) ** 2, axis=0) / gain
            ratios = ratios * (estimate if side else 1 / estimate)
            variance += log_variance(x, j)[0]
            terms.append(residual_terms(x, j))
        residual = shared_sigma(*terms)[0]
        figures.append((frames, ratio, noisy_reference, shared, np.std(np.log(np.abs(ratios))),
                        np.sqrt(np.mean(variance)), np.sqrt(np.mean(residual ** 2))))
    return figures


def loop_period(lane):
    """Loop period of the input channel (Q4.20) at the end of the record, as the sequencer samples it."""
    period = lane.loops[0]["period"][lane.loops[0]["chan_ok"] == 1]
    return int(period[-1]) if len(period) else 0


def run_case(case):
    started = time.time()
    deadline = os.environ.get("JTA_DEADLINE")
    if deadline and started > float(deadline):
        return {"case": case, "frames": 0, "seconds": 0.0, "error": "not run, started after JTA_DEADLINE"}
    frames_wanted = case.frames if case.table or case.mode != stimulus.MODE_SINE else None
    sc, record, settings = record_for(case, case.frames)
    lane = chain.run_lane(record.samples[0], record.samples[1], settings)
    (cross_in, power_in, frames), (cross_out, _, _) = kept_sums(lane, frames_wanted)
    result = {"case": case, "frames": frames, "seconds": time.time() - started}
    if frames == 0 or (frames_wanted is not None and frames < frames_wanted):
        result["error"] = f"{frames} kept frames"
        return result
    if case.mode == stimulus.MODE_SINE:
        offset = stimulus_offset(case)
        if case.table:
            period = loop_period(lane)
            word = stimulus.frequency_word(case.offset)
            index = sweep.bin_of_offset(word, period, LOG2N, case.decimated)
            result["image"] = bool(sweep.image_flag(word, period, LOG2N, case.decimated))
            if not 1 <= index <= SIZE // 4:
                result["error"] = f"bin {index} outside the range"
                return result
        else:
            index = on_bin(case.edge_rate, case.offset, case.decimated)[0]
        measured = cross_out[index - 1] / cross_in[index - 1]
        expected = scenario.retimer_for(sc, 0).response(offset)
        result["bins"] = np.array([index])
        result["offset"] = offset
    else:
        top = SIZE // 4
        bins = np.arange(max(2, SIZE // 400), top)
        measured = cross_out[bins - 1] / cross_in[bins - 1]
        expected = scenario.retimer_for(sc, 0).response(bins * case.edge_rate / SIZE)
        result["bins"] = bins
    ratio = np.atleast_1d(measured / expected)
    result["gain_db"] = 20 * np.log10(np.abs(ratio))
    result["phase_deg"] = np.degrees(np.angle(ratio))
    frames_used = kept_frames(lane, frames_wanted)
    sigma, coherences = transfer_sigma(lane, frames_used, result["bins"])
    result["sigma"] = sigma
    result["coherence"] = coherences
    result["residual_sigma"] = residual_sigma(lane, frames_used, result["bins"])
    return result


# NOISE FLOOR

def floor_chunk(arguments):
    """Power per bin of the input channel with no applied jitter, from the accumulator and,
    for comparison, from a floating-point FFT of the same raw TIE words."""
    edge_rate, seed, frames = arguments
    case = Case("floor", edge_rate, mode=stimulus.MODE_OFF, amplitude=0, seed=seed, frames=frames)
    sc, record, settings = record_for(case, frames)
    lane = chain.run_lane(record.samples[0], record.samples[1], settings)
    (_, power, count), _ = kept_sums(lane)
    z = lane.references[0]
    words = z["z_tie"][z["z_ok"] == 1].astype(float)
    window = np.hanning(SIZE)
    blocks = len(words) // SIZE
    direct = np.zeros(SIZE // 4)
    for block in range(1, blocks):
        segment = words[block * SIZE:(block + 1) * SIZE]
        spectrum = np.fft.fft((segment - segment.mean()) * window)
        direct += np.abs(spectrum[1:SIZE // 4 + 1]) ** 2
    return power, count, direct, max(blocks - 1, 0)


def floor_line(label, edge_rate, power, frames, direct, blocks):
    from jta import fft
    if frames == 0 or blocks == 0:
        return f"{label}: no kept frames", True
    lsb = 2.0 ** -12 / scenario.SAMPLE_RATE
    bins = np.arange(1, SIZE // 4 + 1) * edge_rate / SIZE
    band = bins >= 100e3

    def summary(density):
        rms = np.sqrt(2 * np.sum(density[band]) * edge_rate / SIZE)
        return f"{10 * np.log10(np.median(density[band])):.1f} dB(s^2/Hz), {rms * 1e12:.2f} ps rms"

    # X leaves the engine as DFT(hann x) / 2^(L-8)
    engine = power / frames * fft.output_scale(LOG2N) ** 2 / (SIZE * 0.375) * lsb ** 2 / edge_rate
    floating = direct / blocks / (SIZE * 0.375) * lsb ** 2 / edge_rate
    return (f"{label}: {frames} frames ({frames * SIZE / edge_rate:.3f} s of edges); "
            f"100 kHz to f_e/4 through the FFT engine {summary(engine)}, "
            f"raw TIE in floating point {summary(floating)}"), False


# CASES

def sweep_offsets(edge_rate):
    """Offsets of the sweep table as a host loads it: four a decade from 10 kHz and the top of the band
    at f_e/4, those below 100 kHz in the decimated range."""
    top = edge_rate / 4
    offsets = [10e3 * 10 ** (step / 4) for step in range(16)]
    offsets = [offset for offset in offsets if offset < 0.98 * top] + [top]
    return [(offset, offset < 100e3) for offset in offsets]


def sweep_cases():
    cases = []
    for nominal, label in EDGE_RATES:
        for edge_rate, kind in ((nominal, "locked"), (nominal * (1 + UNLOCKED_PPM * 1e-6), "unlocked")):
            for offset, decimated in sweep_offsets(nominal):
                frames = DECIMATED_FRAMES if decimated else SWEEP_FRAMES
                cases.append(Case(f"{label} {kind}", edge_rate, offset, frames=frames, decimated=decimated,
                                  table=True))
    return cases


def low_range_offsets():
    """Offsets of the table below 10 kHz, four a decade from 1 kHz, which the sequencer runs in the 1 kHz
    range. The points from 10 kHz on are those of sweep_offsets."""
    return [1e3 * 10 ** (step / 4) for step in range(4)]


def low_range_cases():
    """Both ends of the band first at every rate, so that a run cut short by JTA_DEADLINE has covered them. Each
    slow rate is paired with a fast one, so that two records of 20 MHz (about 14 GB each) never run together."""
    labels = dict((label, nominal) for nominal, label in EDGE_RATES)
    pairs = (("20", "40"), ("25", "33.33"), ("30", "31.25"))
    offsets = low_range_offsets()
    cases = []
    for offset in (offsets[0], offsets[-1], *offsets[1:-1]):
        for pair in pairs:
            for kind, ppm in (("locked", 0.0), ("unlocked", UNLOCKED_PPM)):
                for label in pair:
                    cases.append(Case(f"{label} {kind}", labels[label] * (1 + ppm * 1e-6), offset, frames=LOW_FRAMES,
                                      decimated=LOW_RANGE, table=True))
    return cases


def worst_phases(edge_rate, seed, orders):
    """Harmonic phases that put the fold of every order at its peak on a tone with a whole number of samples
    per edge, with opposite signs on the input and output channel."""
    tone, _ = drawn_phases(seed, orders)
    samples = scenario.SAMPLE_RATE / edge_rate
    phases = np.zeros((scenario.CHANNELS, orders))
    for channel, turn in ((0, 0.0), (1, 0.5)):
        fraction = (-tone[channel] * samples) % 1.0
        for order in range(2, orders + 2):
            fold = round(order * edge_rate / scenario.SAMPLE_RATE)
            phases[channel, order - 2] = (fold * fraction + turn) % 1.0
    return tuple(tuple(float(value) for value in row) for row in phases)


def worst_cases():
    cases = []
    for edge_rate, label in ((20e6, "20"), (40e6, "40")):
        phases = worst_phases(edge_rate, 1, len(purity_for(edge_rate)))
        for offset, decimated in sweep_offsets(edge_rate):
            if not decimated:
                cases.append(Case(f"{label} locked, worst phases", edge_rate, offset, frames=SWEEP_FRAMES,
                                  table=True, harmonic_phase=phases))
    return cases


def image_cases():
    cases = []
    for edge_rate, offset in ((20e6, 5e6), (25e6, 3e6), (40e6, 5e6)):
        for front_end in ("none", "model"):
            cases.append(Case(f"image f_e {edge_rate / 1e6:.0f} MHz, front end {front_end}", edge_rate, offset,
                              front_end=front_end))
    return cases


def random_cases():
    return [Case("random 31.25 MHz", 31.25e6, mode=stimulus.MODE_RANDOM, frames=256),
            Case("random 40.000 MHz", 40e6, mode=stimulus.MODE_RANDOM, frames=256),
            Case("random 40 MHz +300 ppm", 40e6 * (1 + UNLOCKED_PPM * 1e-6), mode=stimulus.MODE_RANDOM, frames=256),
            Case("random 40 MHz +300 ppm, seed 2", 40e6 * (1 + UNLOCKED_PPM * 1e-6), mode=stimulus.MODE_RANDOM,
                 frames=256, seed=2),
            Case("random 40 MHz +300 ppm, 1024 frames", 40e6 * (1 + UNLOCKED_PPM * 1e-6), mode=stimulus.MODE_RANDOM,
                 frames=1024),
            Case("random ideal retimer 40.000 MHz", 40e6, mode=stimulus.MODE_RANDOM, frames=16, ideal=True),
            Case("random ideal retimer 31.25 MHz", 31.25e6, mode=stimulus.MODE_RANDOM, frames=16, ideal=True)]


def floor_rates():
    unlocked = [(nominal * (1 + UNLOCKED_PPM * 1e-6), f"{label} unlocked") for nominal, label in EDGE_RATES
                if label in ("20", "31.25", "40")]
    return unlocked + [(40e6, "40 locked")]


# REPORT

def over_limits(gain, phase, case):
    limit_gain = 0.01 if case.ideal else GAIN_LIMIT_DB
    limit_phase = 0.06 if case.ideal else PHASE_LIMIT_DEGREES
    return (np.abs(gain) > limit_gain) | (np.abs(phase) > limit_phase)


def describe(result):
    """One line per case, and whether it misses."""
    case = result["case"]
    if "error" in result:
        return f"{case.name} {case.offset / 1e6:.4f} MHz: NOT MEASURED, {result['error']}", True
    gain, phase, sigma = result["gain_db"], result["phase_deg"], result["sigma"]
    over = over_limits(gain, phase, case)
    if case.mode == stimulus.MODE_SINE:
        text = (f"{case.name:22s} {result['offset'] / 1e6:8.4f} MHz  bin {result['bins'][0]:4d}  "
                f"gain {gain[0]:+8.4f} dB  phase {phase[0]:+7.3f} deg  "
                f"sigma {20 / math.log(10) * sigma[0]:.4f} dB {math.degrees(sigma[0]):.3f} deg  "
                f"frames {result['frames']}")
        if result.get("image"):
            text += "  image"
        return text + ("  MISS" if over[0] else ""), bool(over[0])
    def ratios(gain_sigma, phase_sigma):
        gain_sigma = np.maximum(gain_sigma, 1e-9)
        phase_sigma = np.maximum(phase_sigma, 1e-9)
        expected = np.mean(1 - (1 - _two_sided(GAIN_LIMIT_DB / gain_sigma)) * (1 - _two_sided(
            PHASE_LIMIT_DEGREES / phase_sigma)))
        return (np.sqrt(np.mean(gain_sigma ** 2)), np.sqrt(np.mean(phase_sigma ** 2)),
                np.sqrt(np.mean((gain / gain_sigma) ** 2)), np.sqrt(np.mean((phase / phase_sigma) ** 2)),
                expected * len(gain))

    decibels = 20 / math.log(10)
    coherence = ratios(decibels * sigma, np.degrees(sigma))
    residual = ratios(decibels * result["residual_sigma"][0], np.degrees(result["residual_sigma"][1]))
    statistics_miss = not case.ideal and not (0.8 < residual[2] < 1.25 and 0.8 < residual[3] < 1.25)
    text = (f"{case.name:32s} bins {len(gain)}  gain rms {np.sqrt(np.mean(gain ** 2)):.4f} dB "
            f"mean {np.mean(gain):+.4f} dB worst {np.max(np.abs(gain)):.4f} dB  phase rms "
            f"{np.sqrt(np.mean(phase ** 2)):.3f} deg mean {np.mean(phase):+.3f} deg worst {np.max(np.abs(phase)):.3f} deg"
            f"  frames {result['frames']}, bins over the limits {int(np.sum(over))}")
    for label, (gain_sigma, phase_sigma, normal_gain, normal_phase, expected) in (
            ("coherence, channels independent", coherence), ("residuals of both channels", residual)):
        text += (f"\n    sigma from the {label}: gain rms {gain_sigma:.4f} dB, phase rms {phase_sigma:.3f} deg, "
                 f"error / sigma rms {normal_gain:.2f} (gain) {normal_phase:.2f} (phase), "
                 f"bins over the limits expected {expected:.0f}")
    if statistics_miss:
        text += "  MISS (error does not follow the statistics)"
    elif np.any(over):
        text += "  MISS"
    return text, bool(np.any(over)) or statistics_miss


def _two_sided(ratio):
    return np.array([math.erfc(value / math.sqrt(2)) for value in np.atleast_1d(ratio)])


def drawn_phases(seed, orders):
    """Tone and harmonic phases of the lane's two channels in a record of this seed."""
    sc = scenario.Scenario(samples=1024, seed=seed, harmonics_dbc=(-300.0,) * orders)
    record = scenario.generate(sc, np.full(1024, 8192, dtype=np.int64))
    return record.phase[:2], record.harmonic_phase[:2]


def model_commit():
    if os.environ.get("JTA_MODEL_COMMIT"):
        return os.environ["JTA_MODEL_COMMIT"]
    head = subprocess.run(["git", "-C", str(ROOT), "rev-parse", "--short", "HEAD"], capture_output=True, text=True)
    if head.returncode != 0:
        return "unknown"
    changed = subprocess.run(["git", "-C", str(ROOT), "status", "--porcelain", "model"], capture_output=True,
                             text=True).stdout.strip()
    return head.stdout.strip() + (" with uncommitted model changes" if changed else "")


def main():
    workers = int(os.environ.get("JTA_JOBS", "6"))
    # A point of the 1 kHz range holds about 12 GB, so that section runs on fewer processes.
    low_workers = min(workers, int(os.environ.get("JTA_LOW_JOBS", "3")))
    floor_seconds = float(os.environ.get("JTA_FLOOR_SECONDS", "1.0"))
    sections = os.environ.get("JTA_SECTIONS", "sweep,low,worst,image,random,floor").split(",")
    output = pathlib.Path(os.environ.get("JTA_OUTPUT", ROOT / "runs" / "model-accuracy.txt"))
    output.parent.mkdir(exist_ok=True)
    lines = []
    misses = []

    def report(text=""):
        print(text, flush=True)
        lines.append(text)

    started = time.time()
    report(f"model accuracy of commit {model_commit()}, N = {SIZE}, limits {GAIN_LIMIT_DB} dB and "
           f"{PHASE_LIMIT_DEGREES} degree")
    report("tone harmonics at the purity limits, dBc for orders 2 to 9:")
    for nominal, label in EDGE_RATES:
        report(f"    {label:>5s} MHz  " + " ".join(f"{level:4.0f}" for level in purity_for(nominal)))
    tone, harmonic = drawn_phases(1, len(purity_for(40e6)))
    report("phases drawn by seed 1, the seed of every sweep and image case, in cycles at sample 0:")
    for channel, name in enumerate(("input", "output")):
        report(f"    {name:6s} tone {tone[channel]:.4f}, harmonics " + " ".join(f"{value:.4f}" for value in
                                                                           harmonic[channel]))
    report(f"retimer: {scenario.Retimer().bandwidth / 1e6:.1f} MHz, {scenario.Retimer().peaking_db} dB peaking, "
           f"{scenario.Retimer().latency * 1e9:.1f} ns")
    report(f"sweep: {SWEEP_FRAMES} frames per full-range point, {DECIMATED_FRAMES} per decimated point (D = "
           f"{DECIMATION}), {LOW_FRAMES} per point of the 1 kHz range (D = {DECIMATION ** 2}); unlocked tones "
           f"{UNLOCKED_PPM:+.0f} ppm")
    report("")
    report("statistical error of ln|H|, simulated frames against the predicted sigma")
    for frames, ratio, noisy_reference, shared, measured, coherence, residual in statistics_check():
        off = abs(residual / measured - 1) > 0.05 or (not shared and abs(coherence / measured - 1) > 0.05)
        text = (f"K {frames:3d}, signal to noise {ratio:5.1f}, {'random' if noisy_reference else 'sinusoidal'} "
                f"reference, {'shared' if shared else 'own'} noise: measured {measured:.4f}, from the coherence "
                f"{coherence:.4f}, from the residuals {residual:.4f}" + ("  MISS" if off else ""))
        report(text)
        if off:
            misses.append(text)
    groups = (("sweep", "sinusoidal sweep, offset table of the sequencer", sweep_cases),
              ("low", "sinusoidal sweep, offsets of the table in the 1 kHz range (D = 256)", low_range_cases),
              ("worst", "locked 20 and 40 MHz tones, harmonic phases at their worst", worst_cases),
              ("image", "DAC image folding", image_cases),
              ("random", "random mode", random_cases))
    # A worker that dies (out of memory, say) breaks the executor and stops the run with an error.
    with concurrent.futures.ProcessPoolExecutor(workers) as pool, \
            concurrent.futures.ProcessPoolExecutor(low_workers) as low_pool:
        for key, title, make in groups:
            if key not in sections:
                report("")
                report(f"{title}: NOT RUN (left out of JTA_SECTIONS)")
                misses.append(f"{title}: not run")
                continue
            report("")
            report(title)
            if key == "worst":
                for edge_rate, label in ((20e6, "20"), (40e6, "40")):
                    phases = worst_phases(edge_rate, 1, len(purity_for(edge_rate)))
                    for channel, name in enumerate(("input", "output")):
                        report(f"    {label} MHz {name:6s} harmonics " + " ".join(f"{value:.4f}" for value in
                                                                           phases[channel]))
            for result in (low_pool if key == "low" else pool).map(run_case, make()):
                text, miss = describe(result)
                expected_miss = result["case"].front_end == "none"
                if expected_miss and miss:
                    text += "  (expected without the filter)"
                elif miss:
                    misses.append(text.split("\n")[0])
                report(text)

        report("")
        report(f"noise floor, no applied jitter, {floor_seconds:.2f} s of edges per case")
        if "floor" not in sections or floor_seconds <= 0:
            report("noise floor: NOT RUN")
            misses.append("noise floor: not run")
        else:
            for edge_rate, label in floor_rates():
                frames = 64
                chunks = int(np.ceil(floor_seconds * edge_rate / ((frames - SETTLE_FRAMES - 2) * SIZE)))
                jobs = [(edge_rate, 1000 + seed, frames) for seed in range(chunks)]
                power = np.zeros(SIZE // 4)
                direct = np.zeros(SIZE // 4)
                count = blocks = 0
                for part, part_count, part_direct, part_blocks in pool.map(floor_chunk, jobs):
                    power += part
                    direct += part_direct
                    count += part_count
                    blocks += part_blocks
                text, failed = floor_line(f"f_e {label:15s}", edge_rate, power, count, direct, blocks)
                report(text)
                if failed:
                    misses.append(text)
    report("")
    report(f"misses: {len(misses)}")
    for text in misses:
        report(f"  {text}")
    report(f"run time {time.time() - started:.0f} s on {workers} processes, "
           f"{datetime.datetime.now(datetime.timezone.utc):%Y-%m-%d %H:%M} UTC")
    output.write_text("\n".join(lines) + "\n")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
