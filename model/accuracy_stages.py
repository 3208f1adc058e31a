import multiprocessing
import os
import pathlib
import subprocess
import sys
import time

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import accuracy  # noqa: E402
from accuracy import Case  # noqa: E402
from jta import chain, scenario, stimulus  # noqa: E402

ROOT = pathlib.Path(__file__).resolve().parent.parent
SAMPLE_RATE = scenario.SAMPLE_RATE
SIZE = accuracy.SIZE
SKIP = 100000              # samples left out of every fit for the loop to lock
CLEAN = (-300.0, -300.0)
STAGES = ("truth", "edges", "loop", "reference", "float FFT", "engine")


def phasor(time, value, frequency):
    """Complex amplitude at one frequency by least squares, with a constant and a drift."""
    angle = 2 * np.pi * frequency * time
    drift = (time - time.mean()) / np.ptp(time)
    basis = np.stack([np.cos(angle), np.sin(angle), np.ones_like(time), drift], axis=1)
    solution, *_ = np.linalg.lstsq(basis, value, rcond=None)
    return solution[0] - 1j * solution[1]


def edge_phasor(edges, edge_rate, frequency):
    start = (edges.edge_sample - 1).astype(np.int64)
    step = (edges.edge_time - (start << 16)) & 0xFFFFFFFF
    time = start + np.where(step >= 1 << 31, step - (1 << 32), step) / 65536.0
    time = time[edges.edge_sample > SKIP]
    period = SAMPLE_RATE / edge_rate
    count = np.round((time - time[0]) / period)
    ideal = count * period + np.mean(time - count * period)
    return phasor(ideal / SAMPLE_RATE, (time - ideal) / SAMPLE_RATE, frequency)


def loop_phasor(records, frequency):
    ok = records["chan_ok"] == 1
    ideal = np.unwrap(records["ideal_time"][ok] / 2.0 ** 24 * 2 * np.pi / 65536) * 65536 / (2 * np.pi)
    tie = records["tie"][ok] / 2.0 ** 16
    keep = ideal > ideal[0] + SKIP
    return phasor(ideal[keep] / SAMPLE_RATE, tie[keep] / SAMPLE_RATE, frequency)


def reference_ratio(stream, edge_rate, frequency):
    ok = stream["z_ok"] == 1
    tie = stream["z_tie"][ok].astype(float)
    ref = stream["z_ref"][ok].astype(float)
    position = np.arange(len(tie), dtype=float) / edge_rate
    keep = slice(len(tie) // 10, None)
    return phasor(position[keep], tie[keep], frequency) / phasor(position[keep], ref[keep], frequency)


def float_cross(lane, index):
    """Cross sums at one bin of a floating-point windowed FFT of the framer's output, kept pairs only."""
    kept = [position for position, pair in enumerate(lane.pairs) if pair["keep"]][accuracy.SETTLE_FRAMES:]
    window = np.hanning(SIZE + 1)[:SIZE]
    sums = []
    for side in range(2):
        frames = lane.frames[side]
        full = len(frames["fft_in_re"]) // SIZE * SIZE
        tie = frames["fft_in_re"][:full].reshape(-1, SIZE) * window
        ref = frames["fft_in_im"][:full].reshape(-1, SIZE) * window
        chosen = [position for position in kept if position < tie.shape[0]]
        x = np.fft.fft(tie[chosen], axis=1)[:, index]
        j = np.fft.fft(ref[chosen], axis=1)[:, index]
        sums.append(np.sum(x * np.conj(j)))
    return sums


def run_stages(case):
    started = time.time()
    sc, record, settings = accuracy.record_for(case, case.frames)
    index, offset = accuracy.on_bin(case.edge_rate, case.offset, case.decimated)
    frequency = stimulus.frequency_word(offset) * stimulus.DAC_RATE / 2 ** 32
    expected = scenario.retimer_for(sc, 0).response(offset)
    lane = chain.run_lane(record.samples[0], record.samples[1], settings)

    time_base = np.arange(record.samples.shape[1])[SKIP:] / SAMPLE_RATE
    truth = [phasor(time_base, record.delay[channel][SKIP:], frequency) for channel in range(2)]
    ratio = {"truth": truth[1] / truth[0]}
    edges = [edge_phasor(lane.edges[side], case.edge_rate, frequency) for side in range(2)]
    ratio["edges"] = edges[1] / edges[0]
    loops = [loop_phasor(lane.loops[side], frequency) for side in range(2)]
    ratio["loop"] = loops[1] / loops[0]
    references = [reference_ratio(lane.references[side], case.edge_rate, frequency) for side in range(2)]
    ratio["reference"] = references[1] / references[0]
    cross_in, cross_out = float_cross(lane, index)
    ratio["float FFT"] = cross_out / cross_in
    (engine_in, _, frames), (engine_out, _, _) = accuracy.kept_sums(lane)
    ratio["engine"] = engine_out[index - 1] / engine_in[index - 1]
    errors = {name: value / expected for name, value in ratio.items()}
    return case, offset, errors, frames, record.phase[:2], time.time() - started


def cases():
    table = []
    for edge_rate, label, offsets in ((40e6, "40.000 locked", (0.1e6, 1e6, 3.5e6, 5e6, 9.6e6)),
                                      (40e6 * (1 + 3e-6), "40 +3 ppm", (1e6, 9.6e6)),
                                      (30e6, "30.000 locked", (5e6, 7.2e6)),
                                      (31.25e6, "31.25 unlocked", (7.5e6,))):
        for offset in offsets:
            variants = ((None, "noise"), (CLEAN, "noise"), (CLEAN, "clean")) if edge_rate == 40e6 else \
                ((None, "noise"), (CLEAN, "noise"))
            for purity, noise in variants:
                harmonic = "at limits" if purity is None else "none"
                table.append(Case(f"{label}, {harmonic}, {noise}", edge_rate, offset, frames=48, purity=purity,
                                  clean=noise == "clean"))
    return table


def main():
    workers = int(os.environ.get("JTA_JOBS", "6"))
    output = ROOT / "runs" / "model-accuracy-stages.txt"
    commit = os.environ.get("JTA_MODEL_COMMIT") or subprocess.run(
        ["git", "-C", str(ROOT), "rev-parse", "--short", "HEAD"], capture_output=True, text=True).stdout.strip()
    lines = [f"lane error by stage (gain dB / phase deg against the retimer model), model of {commit}",
             f"{'case':36s} {'offset':>9s}  " + "  ".join(f"{name:>16s}" for name in STAGES) + "  frames"]
    print(lines[0], flush=True)
    print(lines[1], flush=True)
    started = time.time()
    with multiprocessing.Pool(workers) as pool:
        for case, offset, errors, frames, phase, seconds in pool.imap(run_stages, cases()):
            cells = "  ".join(f"{20 * np.log10(abs(errors[name])):+7.4f}/{np.degrees(np.angle(errors[name])):+7.3f}"
                              for name in STAGES)
            line = f"{case.name:36s} {offset / 1e6:6.3f} MHz  {cells}  {frames}"
            print(line, flush=True)
            lines.append(line)
    lines.append(f"run time {time.time() - started:.0f} s on {workers} processes")
    output.write_text("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
