import dataclasses
import datetime
import multiprocessing
import os
import pathlib
import sys
import time

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

from jta import chain, scenario, stimulus  # noqa: E402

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


def loop_settings(edge_rate, decimated=False):
    table = DECIMATED_LOOP if decimated else LOOP
    gains = table[20e6] if edge_rate < 30e6 else table[40e6]
    return dict(ACQUISITION, **gains) if not decimated else dict(gains, wide_edges=4096)


def frame_edges(case):
    return SIZE * (DECIMATION if case.decimated else 1)


def on_bin(edge_rate, offset, decimated=False):
    rate = edge_rate / (DECIMATION if decimated else 1)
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
    decimated: bool = False


PURITY_DBC = (-60.0, -60.0)


def record_for(case, frames):
    spare = 2 if case.decimated else 4
    samples = int((frames + SETTLE_FRAMES + spare) * frame_edges(case) * scenario.SAMPLE_RATE / case.edge_rate)
    samples += 40000 if not case.decimated else 400000
    settings = {"mode": case.mode, "amplitude": case.amplitude, "seed": case.seed, "shape": case.shape}
    if case.mode == stimulus.MODE_SINE:
        settings["frequency"] = stimulus.frequency_word(on_bin(case.edge_rate, case.offset, case.decimated)[1])
    # tone harmonics at the purity the interface asks of the front end
    options = {"harmonics_dbc": PURITY_DBC}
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


def kept_sums(lane):
    """Cross and power sums over the kept frames after the settling pairs. With avg_frames
    at 1, every kept pair is one result, in order."""
    kept = [index for index, pair in enumerate(lane.pairs) if pair["keep"]]
    totals = []
    for side in range(2):
        cross = np.zeros(SIZE // 4, dtype=complex)
        power = np.zeros(SIZE // 4)
        frames = 0
        for position, (value, energy, count, shift) in enumerate(lane.sums[side][:len(kept)]):
            if position >= SETTLE_FRAMES:
                cross += value * 2.0 ** shift
                power += energy * 2.0 ** shift
                frames += count
        totals.append((cross, power, frames))
    return totals


def run_case(case):
    started = time.time()
    sc, record, settings = record_for(case, case.frames)
    lane = chain.run_lane(record.samples[0], record.samples[1], settings)
    (cross_in, power_in, frames), (cross_out, _, _) = kept_sums(lane)
    result = {"case": case, "frames": frames, "seconds": time.time() - started}
    if frames == 0:
        result["error"] = "no kept frames"
        return result
    if case.mode == stimulus.MODE_SINE:
        index, offset = on_bin(case.edge_rate, case.offset, case.decimated)
        measured = cross_out[index - 1] / cross_in[index - 1]
        expected = scenario.retimer_for(sc, 0).response(offset)
        result["bins"] = np.array([index])
    else:
        top = SIZE // 4
        bins = np.arange(max(2, SIZE // 400), top)
        measured = cross_out[bins - 1] / cross_in[bins - 1]
        expected = scenario.retimer_for(sc, 0).response(bins * case.edge_rate / SIZE)
        result["bins"] = bins
    ratio = np.atleast_1d(measured / expected)
    result["gain_db"] = 20 * np.log10(np.abs(ratio))
    result["phase_deg"] = np.degrees(np.angle(ratio))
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


# SWEEP

def sine_cases():
    cases = []
    for edge_rate, label in ((20e6, "20.000 locked"), (25e6, "25.000"), (30e6, "30.000 locked"),
                             (31.25e6, "31.25 unlocked"), (40e6, "40.000 locked"), (40e6 * (1 + 3e-6), "40 +3 ppm")):
        for offset in (100e3, 300e3, 1e6, 2e6, 3.5e6, 5e6, edge_rate / 4 * 0.96):
            cases.append(Case(f"sine {label} MHz", edge_rate, offset))
    return cases


def decimated_cases():
    cases = []
    for edge_rate, label in ((20e6, "20.000 locked"), (31.25e6, "31.25 unlocked"), (40e6, "40.000 locked")):
        for offset in (10e3, 20e3, 50e3, 90e3):
            cases.append(Case(f"decimated {label} MHz", edge_rate, offset, frames=6, decimated=True))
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
            Case("random ideal retimer 40.000 MHz", 40e6, mode=stimulus.MODE_RANDOM, frames=16, ideal=True),
            Case("random ideal retimer 31.25 MHz", 31.25e6, mode=stimulus.MODE_RANDOM, frames=16, ideal=True)]


def describe(result):
    case = result["case"]
    if "error" in result:
        return f"{case.name}: {result['error']}", True
    gain, phase = result["gain_db"], result["phase_deg"]
    limit_gain = 0.01 if case.ideal else GAIN_LIMIT_DB
    limit_phase = 0.06 if case.ideal else PHASE_LIMIT_DEGREES
    miss = bool(np.any(np.abs(gain) > limit_gain) or np.any(np.abs(phase) > limit_phase))
    if case.mode == stimulus.MODE_SINE:
        _, offset = on_bin(case.edge_rate, case.offset, case.decimated)
        text = (f"{case.name:28s} f {offset / 1e6:8.4f} MHz  gain {gain[0]:+8.4f} dB  phase {phase[0]:+7.3f} deg  "
                f"frames {result['frames']}")
    else:
        text = (f"{case.name:32s} bins {len(gain)}  gain rms {np.sqrt(np.mean(gain ** 2)):.4f} dB "
                f"worst {np.max(np.abs(gain)):.4f} dB  phase rms {np.sqrt(np.mean(phase ** 2)):.3f} deg "
                f"worst {np.max(np.abs(phase)):.3f} deg  frames {result['frames']}")
    return text + ("  MISS" if miss else ""), miss


def main():
    workers = int(os.environ.get("JTA_JOBS", os.cpu_count() or 1))
    floor_seconds = float(os.environ.get("JTA_FLOOR_SECONDS", "1.0"))
    output = ROOT / "runs" / "model-accuracy.txt"
    output.parent.mkdir(exist_ok=True)
    lines = []

    def report(text=""):
        print(text, flush=True)
        lines.append(text)

    started = time.time()
    report(f"model accuracy, N = {SIZE}, limits {GAIN_LIMIT_DB} dB and {PHASE_LIMIT_DEGREES} degree")
    report(f"retimer: {scenario.Retimer().bandwidth / 1e6:.1f} MHz, {scenario.Retimer().peaking_db} dB peaking, "
           f"{scenario.Retimer().latency * 1e9:.1f} ns")
    misses = 0
    with multiprocessing.Pool(workers) as pool:
        for title, cases in (("sinusoidal sweep, full range", sine_cases()),
                             ("sinusoidal sweep, decimated range (D = 16)", decimated_cases()),
                             ("DAC image folding", image_cases()),
                             ("random mode", random_cases())):
            report("")
            report(title)
            for result in pool.imap(run_case, cases):
                text, miss = describe(result)
                expected_miss = result["case"].front_end == "none"
                if miss and not expected_miss:
                    misses += 1
                report(text + ("  (expected without the filter)" if expected_miss and miss else ""))

        report("")
        report(f"noise floor, no applied jitter, {floor_seconds:.2f} s of edges per case")
        if floor_seconds <= 0:
            report("noise floor: NOT RUN (JTA_FLOOR_SECONDS is 0)")
        for edge_rate in (20e6, 31.25e6, 40e6) if floor_seconds > 0 else ():
            frames = 64
            edges_needed = floor_seconds * edge_rate
            chunks = int(np.ceil(edges_needed / ((frames - SETTLE_FRAMES - 2) * SIZE)))
            jobs = [(edge_rate, 1000 + seed, frames) for seed in range(chunks)]
            power = np.zeros(SIZE // 4)
            direct = np.zeros(SIZE // 4)
            count = blocks = 0
            for part, part_count, part_direct, part_blocks in pool.imap_unordered(floor_chunk, jobs):
                power += part
                direct += part_direct
                count += part_count
                blocks += part_blocks
            report(floor_line(edge_rate, power, count, direct, blocks))
    report("")
    report(f"misses: {misses}")
    report(f"run time {time.time() - started:.0f} s on {workers} processes, "
           f"{datetime.datetime.now(datetime.timezone.utc):%Y-%m-%d %H:%M} UTC")
    output.write_text("\n".join(lines) + "\n")
    return 1 if misses else 0


def floor_line(edge_rate, power, frames, direct, blocks):
    from jta import fft
    if frames == 0 or blocks == 0:
        return f"f_e {edge_rate / 1e6:.3f} MHz: no kept frames"
    lsb = 2.0 ** -12 / scenario.SAMPLE_RATE
    bins = np.arange(1, SIZE // 4 + 1) * edge_rate / SIZE
    band = bins >= 100e3

    def summary(density):
        rms = np.sqrt(2 * np.sum(density[band]) * edge_rate / SIZE)
        return f"{10 * np.log10(np.median(density[band])):.1f} dB(s^2/Hz), {rms * 1e12:.2f} ps rms"

    # X leaves the engine as DFT(hann x) / 2^(L-2)
    engine = power / frames * fft.output_scale(LOG2N) ** 2 / (SIZE * 0.375) * lsb ** 2 / edge_rate
    floating = direct / blocks / (SIZE * 0.375) * lsb ** 2 / edge_rate
    return (f"f_e {edge_rate / 1e6:7.3f} MHz: {frames} frames ({frames * SIZE / edge_rate:.3f} s of edges); "
            f"100 kHz to f_e/4 through the FFT engine {summary(engine)}, "
            f"raw TIE in floating point {summary(floating)}")


if __name__ == "__main__":
    sys.exit(main())
