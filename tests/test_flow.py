import csv
import pathlib
import re
import subprocess

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[1]


def run(command, timeout):
    return subprocess.run(command, cwd=ROOT, shell=True, capture_output=True, text=True, timeout=timeout)


def fault_ids():
    with open(ROOT / "tests" / "mutants.tsv") as handle:
        return [row["id"] for row in csv.DictReader(handle, delimiter="\t", quoting=csv.QUOTE_NONE, escapechar="\\")]


# Ports that an instance leaves off today, by file and port name, each with its reason.
# Verilator's -Wall does not include PINMISSING, so flow/lint.sh alone would pass them.
UNCONNECTED = {
}


def test_every_instance_port_is_connected():
    package = "rtl/common/jta_pkg.sv"
    sources = sorted(str(path.relative_to(ROOT)) for path in (ROOT / "rtl").rglob("*.sv")
                     if str(path.relative_to(ROOT)) != package)
    primitives = sorted(str(path.relative_to(ROOT)) for path in (ROOT / "sim" / "primitives").glob("*.v"))
    result = run("verilator --lint-only -Wno-fatal -Wno-lint -Wno-style -Wwarn-PINMISSING --timing "
                 "--timescale 1ps/1ps --top-module jta_top " + " ".join([package] + sources + primitives), 300)
    assert "%Error" not in result.stderr, result.stderr[-3000:]
    found = re.findall(r"%Warning-PINMISSING: ([\w/.]+):\d+:\d+: Instance has missing pin: '(\w+)'", result.stderr)
    unlisted = sorted(set(found) - set(UNCONNECTED))
    assert not unlisted, "ports left off an instance: %s" % unlisted


def test_pin_plan():
    result = run("python3 flow/check_pins.py", 120)
    assert result.returncode == 0, result.stdout + result.stderr


@pytest.mark.parametrize("fault", fault_ids())
def test_planted_fault_is_caught(fault):
    result = run("python3 flow/mutants.py run --only %s" % fault, 1200)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "caught" in result.stdout or "listed as equivalent" in result.stdout, result.stdout


# Warnings of yosys that mean a net of the design has no driver or more than one.
DRIVER_WARNINGS = re.compile(r"Warning: .*(is used but has no driver|multiple conflicting drivers)")


def test_synthesis_and_pack():
    # .ci/run may have started the same synthesis already, and holds the lock until it ends
    result = run("mkdir -p build && flock build/synth.lock bash flow/synth.sh 12", 3000)
    assert result.returncode == 0, result.stdout + result.stderr
    counts = {}
    for line in (ROOT / "build" / "synth" / "latest" / "utilization.txt").read_text().splitlines():
        fields = line.split()
        if len(fields) == 2 and fields[0].isdigit():
            counts[fields[1]] = int(fields[0])
    for cell, expected in (("IDDRX2F", 22), ("EHXPLLL", 2), ("ECLKSYNCB", 2), ("CLKDIVF", 2)):
        assert counts.get(cell) == expected, (cell, counts.get(cell))
    assert counts.get("DP16KD", 0) > 0 and counts.get("MULT18X18D", 0) > 0
    log = (ROOT / "build" / "synth" / "latest" / "synth.log").read_text()
    assert "End of script" in log, "synth.log is incomplete"
    problems = sorted(set(match.group(0) for match in DRIVER_WARNINGS.finditer(log)))
    assert not problems, "\n".join(problems[:20])

    result = run("bash flow/pnr.sh 0 --pack-only", 1200)
    assert result.returncode == 0, result.stdout + result.stderr
