import concurrent.futures
import json
import pathlib
import subprocess
import time

import numpy as np
import pytest

import gen_cases
from top import check, sim

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
RUNS = sim.BUILD / "top"

# Cases that fail today stay listed here with their reason until they pass.
MISSES = {
}

CI_CASES = [
    "locked_40m", "locked_20m", "unlocked_31m25", "offset_high", "host_stalls", "dco_loss", "tone_loss",
    "lock_loss_20ppm", "lock_loss_5ppm", "out_of_range", "reset_adc0", "reset_adc1", "reset_proc", "reset_dac",
    "reset_sdram", "reset_usb", "proc_clock_stop", "random_ideal", "capture_readback", "capture_pll_unlock",
    "capture_tone_loss", "decimated_frame", "monitor_late_unlock", "sweep_missing_tone", "sweep_image_flag",
    "sweep_random", "tone_dropouts", "sweep_host_writes",
]
RESTART_CASES = ["sweep_settle_zero", "sweep_short_timeout", "stimulus_write_restart"]
CI_CASES += RESTART_CASES
LONG_CASES = ["locked_40m_long", "full_image_4096"]


def case_params(names):
    params = []
    for name in names:
        marks = [pytest.mark.xfail(reason=MISSES[name], strict=True)] if name in MISSES else []
        params.append(pytest.param(name, marks=marks, id=name))
    return params


def run_all(names, jobs):
    binary = sim.build_verilator(fft_log2n=8, jobs=jobs)

    def one(name):
        result = sim.run_case(binary, CASES / name, RUNS / name)
        (RUNS / name / "seconds").write_text(f"{result['seconds']:.1f}\n")
        return name, result

    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        results = dict(pool.map(one, names))
    # the model comparisons are pure Python, so they run in processes of their own
    with concurrent.futures.ProcessPoolExecutor(max_workers=jobs) as pool:
        checks = {name: pool.submit(timed_check, CASES / name, results[name]["dump"]) for name in names}
        for name, future in checks.items():
            results[name]["problems"], seconds = future.result()
            (RUNS / name / "check_seconds").write_text(f"{seconds:.1f}\n")
    return results


def timed_check(case_dir, dump_dir):
    started = time.time()
    problems = check.check_case(case_dir, dump_dir)
    return problems, time.time() - started


@pytest.fixture(scope="module")
def ci_runs(workers):
    return run_all(CI_CASES, workers)


def verdict(directory, result):
    """Testbench self-checks and model comparison, both always run."""
    problems = result["problems"] if "problems" in result else check.check_case(directory, result["dump"])
    messages = []
    if not result["passed"]:
        messages.append(f"testbench self-checks failed:\n{result['log'][-3000:]}")
    if problems:
        messages.append("model comparison:\n" + "\n".join(problems[:40]))
    return "\n".join(messages)


@pytest.mark.parametrize("name", case_params(CI_CASES))
def test_top_case(name, ci_runs):
    message = verdict(CASES / name, ci_runs[name])
    assert not message, message


@pytest.mark.long
@pytest.mark.parametrize("name", case_params(LONG_CASES))
def test_top_case_long(name, workers):
    case = gen_cases.cases()[name]
    gen_cases.write_case(case)
    directory = gen_cases.case_directory(case)
    binary = sim.build_verilator(fft_log2n=case.fft_log2n, jobs=workers)
    result = sim.run_case(binary, directory, RUNS / name, timeout=4 * 3600)
    (RUNS / name / "summary.txt").write_text(check.run_summary(directory, result))
    message = verdict(directory, result)
    assert not message, message


@pytest.mark.parametrize("name", case_params(["four_state"]))
def test_four_state_reset(name):
    image = sim.build_icarus(fft_log2n=8)
    result = sim.run_case(image, CASES / name, RUNS / name, simulator="icarus", extra=["+xcheck=20"])
    assert result["passed"], result["log"][-4000:]


@pytest.mark.long
def test_capture_full_length(workers):
    """The SDRAM capture alone fills the whole device at 40 M pairs/s. The testbench checks
    every word written and three reads; the capture model checks the pairing of the first
    pairs and the header registers."""
    binary = sim.build_verilator(jobs=workers, top="tb_capture")
    out = RUNS / "capture_full_length"
    if out.exists():
        for path in out.iterdir():
            path.unlink()
    out.mkdir(parents=True, exist_ok=True)
    started = time.time()
    result = subprocess.run([str(binary), "+length_log2=24", f"+dump={out}", f"+report={out / 'report.txt'}",
                             "+verilator+seed+7", "+verilator+rand+reset+2"],
                            cwd=ROOT, capture_output=True, text=True, timeout=4 * 3600)
    (out / "sim.log").write_text(result.stdout + result.stderr)
    assert result.returncode == 0 and "tb_capture: PASS" in result.stdout, result.stdout[-3000:]
    report = dict(line.split() for line in (out / "report.txt").read_text().splitlines())
    problems = check.check_capture_prefix(out, report)
    seconds = time.time() - started
    (out / "summary.txt").write_text(json.dumps(dict(report, wall_seconds=round(seconds)), indent=1) + "\n")
    assert not problems, "\n".join(problems)


@pytest.mark.parametrize("name", RESTART_CASES + [name for name in CI_CASES
                                                  if name.startswith("sweep_") and name not in RESTART_CASES])
def test_lane_restart(name, ci_runs):
    """Records and lane counters against rules that the RTL's own acc_restart cannot bend."""
    problems = check.check_restart_case(CASES / name, ci_runs[name]["dump"])
    assert not problems, "\n".join(problems[:40])


def test_single_frame_tolerance():
    """The tolerance of sweep_settle_zero is at least twice the worst single-frame error of the model chain on
    its scenario, over four noise seeds and both changes of offset."""
    case = json.loads((CASES / "sweep_settle_zero" / "case.json").read_text())
    errors = np.concatenate([check.single_frame_errors(case, seed) for seed in range(1, 5)])
    worst = np.abs(errors).max(axis=0)
    assert len(errors) >= 200, f"only {len(errors)} model results"
    assert all(worst <= np.array(check.SINGLE_FRAME_TOLERANCE) / 2), \
        f"model worst {worst[0]:.3f} dB {worst[1]:.2f} degrees against {check.SINGLE_FRAME_TOLERANCE}"
