import concurrent.futures
import pathlib

import pytest

import gen_cases
from top import check, sim

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
RUNS = ROOT / "build" / "verif" / "top"

# Cases that fail today stay listed here with their reason until they pass.
MISSES = {
}

CI_CASES = [
    "locked_40m", "locked_20m", "unlocked_31m25", "offset_high", "host_stalls", "dco_loss", "tone_loss",
    "lock_loss_20ppm", "lock_loss_5ppm", "out_of_range", "reset_adc0", "reset_adc1", "reset_proc", "reset_dac",
    "reset_sdram", "reset_usb", "proc_clock_stop", "random_ideal",
]
LONG_CASES = ["locked_40m_long"]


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
        return dict(pool.map(one, names))


@pytest.fixture(scope="module")
def ci_runs(workers):
    return run_all(CI_CASES, workers)


def verdict(directory, result):
    """Testbench self-checks and model comparison, both always run."""
    problems = check.check_case(directory, result["dump"])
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
    binary = sim.build_verilator(fft_log2n=8, jobs=workers)
    result = sim.run_case(binary, directory, RUNS / name)
    message = verdict(directory, result)
    assert not message, message


@pytest.mark.parametrize("name", case_params(["four_state"]))
def test_four_state_reset(name):
    image = sim.build_icarus(fft_log2n=8)
    result = sim.run_case(image, CASES / name, RUNS / name, simulator="icarus", extra=["+xcheck=20"])
    assert result["passed"], result["log"][-4000:]
