import pathlib
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[1]
CASES = "tests/cases/signoff/"


def run(command, timeout=600):
    return subprocess.run(command, cwd=ROOT, shell=True, capture_output=True, text=True, timeout=timeout)


def row(output, title):
    for line in output.splitlines():
        if line.startswith(title):
            return line[len(title):].split()
    raise AssertionError("no row %s in\n%s" % (title, output))


# RESOURCES
def test_resources_by_instance():
    result = run("python3 flow/resources.py %sresources_hier.json --flat %sresources_flat.json" % (CASES, CASES))
    assert result.returncode == 0, result.stdout + result.stderr
    out = result.stdout

    # LUT4, CCU2C, DPR16X4, FF, EBR, multipliers, LUT sites
    assert row(out, "Capture and lane alignment")[:7] == ["2", "0", "1", "1", "0", "0", "8"]
    assert row(out, "FFT engines")[:7] == ["0", "6", "0", "0", "2", "0", "12"]
    assert row(out, "Lane framer, monitor and lane glue")[:1] == ["2"]
    assert row(out, "Clocks, resets, DAC output and top-level glue")[:1] == ["1"]
    assert row(out, "Total")[:7] == ["5", "6", "1", "1", "2", "0", "23"]

    # hierarchy against flat netlist
    assert row(out, "LUT4") == ["5", "3", "2"]
    assert row(out, "LUT sites") == ["23", "21", "2"]


def test_resources_refuses_a_flat_netlist_with_instances():
    result = run("python3 flow/resources.py %sresources_hier.json --flat %sresources_flat_bad.json" % (CASES, CASES))
    assert result.returncode != 0
    assert "still has instances of sub" in result.stderr


def test_resources_refuses_a_missing_top():
    result = run("python3 flow/resources.py %sresources_hier.json --top other" % CASES)
    assert result.returncode != 0
    assert "no module other" in result.stderr


def test_glue_cells_by_kind():
    result = run("python3 flow/resources.py --glue %sglue_packed.json" % CASES)
    assert result.returncode == 0, result.stdout + result.stderr
    lines = [line.strip() for line in result.stdout.splitlines()]
    assert lines[0].startswith("5 cells")
    kind = lines.index("2  carry feed-in and feed-out cells that nextpnr adds to the chains")
    assert lines[kind + 1] == "2  beside lane0 fft"
    assert "1  cells named after the top-level port net that they drive or read" in lines
    assert "1  I/O cells and their tristate inverters" in lines
    assert "1  clock network cells" in lines


# ROUTED DESIGNS
def place_and_route(directory, top, plant, constraints):
    datdir = run("yosys-config --datdir").stdout.strip()
    sources = "rtl/common/reset_sync.sv rtl/common/sync_level.sv rtl/common/sync_pulse.sv rtl/common/async_fifo.sv"
    netlist = directory / ("%s%d.json" % (top, plant))
    result = run("yosys -q -p 'read_verilog -lib -specify %s/lattice/cells_sim_ecp5.v; read_slang -v "
                 "%s/lattice/cells_bb_ecp5.v --top %s -G PLANT=%d %s %s%s.sv; synth_ecp5 -top %s -nowidelut -json %s'"
                 % (datdir, datdir, top, plant, sources, CASES, top, top, netlist))
    assert result.returncode == 0, result.stderr
    routed = directory / ("%s%d.routed.json" % (top, plant))
    report = directory / ("%s%d.report.json" % (top, plant))
    result = run("nextpnr-ecp5 --85k --package CABGA554 --speed 8 --json %s %s --placer static --router router2 "
                 "--seed 1 --report %s --detailed-timing-report --write %s -l %s.log"
                 % (netlist, constraints, report, routed, routed))
    assert result.returncode == 0, result.stderr
    return routed, report


@pytest.fixture(scope="module")
def crossing_designs(tmp_path_factory):
    directory = tmp_path_factory.mktemp("crossing")
    return [place_and_route(directory, "crossing_top", plant,
                            "--out-of-context --pre-pack %scrossing_clocks.py" % CASES) for plant in (0, 1)]


@pytest.fixture(scope="module")
def hold_designs(tmp_path_factory):
    directory = tmp_path_factory.mktemp("hold")
    return [place_and_route(directory, "hold_top", plant, "--lpf %shold_top.lpf" % CASES) for plant in (0, 1)]


@pytest.fixture(scope="module")
def pll_designs(tmp_path_factory):
    directory = tmp_path_factory.mktemp("pll")
    return [place_and_route(directory, "pll_top", plant, "--lpf %spll_top.lpf" % CASES) for plant in (0, 1)]


def check(script, design, lpf=None):
    routed, report = design
    where = "--lpf %s%s" % (CASES, lpf) if lpf else "--out-of-context"
    return run("python3 flow/%s %s --report %s %s" % (script, routed, report, where))


def test_crossings_of_each_structure(crossing_designs):
    result = check("crossings.py", crossing_designs[0])
    assert result.returncode == 0, result.stdout + result.stderr
    for structure in ("gray pointer", "FIFO reset handshake", "FIFO storage read", "level synchronizer",
                      "toggle handshake", "reset synchronizer"):
        assert structure in result.stdout, structure
    assert " 0 failing" in result.stdout


def test_crossings_fail_on_an_unsynchronized_net(crossing_designs):
    result = check("crossings.py", crossing_designs[1])
    assert result.returncode == 1, result.stdout + result.stderr
    failing = [line for line in result.stdout.splitlines() if "fail" in line and "failing" not in line]
    assert len(failing) == 1 and "leak" in failing[0] and "no recognised synchronizer" in failing[0], failing


def test_crossings_cannot_run_without_clock_periods(crossing_designs):
    routed, _ = crossing_designs[0]
    result = run("python3 flow/crossings.py %s --out-of-context" % routed)
    assert result.returncode == 2
    assert "no period for clock" in result.stderr


def test_same_pll_transfer_with_derived_periods(pll_designs):
    result = check("crossings.py", pll_designs[0], "pll_top.lpf")
    assert result.returncode == 0, result.stdout + result.stderr
    assert result.stdout.count("same-PLL transfer") == 2


def test_same_pll_transfer_fails_on_a_slow_hop(pll_designs):
    result = check("crossings.py", pll_designs[1], "pll_top.lpf")
    assert result.returncode == 1, result.stdout + result.stderr
    assert "negative setup slack" in result.stdout


def test_hold_on_a_clean_design(hold_designs):
    result = check("hold.py", hold_designs[0], "hold_top.lpf")
    assert result.returncode == 0, result.stdout + result.stderr
    assert ", 0 differ" in result.stdout
    assert "0 with negative hold slack" in result.stdout


def test_hold_fails_on_a_clock_delayed_through_logic(hold_designs):
    result = check("hold.py", hold_designs[1], "hold_top.lpf")
    assert result.returncode == 1, result.stdout + result.stderr
    assert "1 with negative hold slack" in result.stdout
    slack = float(result.stdout.split("posedge")[1].split()[1])
    assert slack < -0.5


def test_hold_cannot_run_on_a_missing_netlist(tmp_path):
    result = run("python3 flow/hold.py %s" % (tmp_path / "missing.json"))
    assert result.returncode == 2


# I/O DELAYS
def test_io_delays_per_pin_and_bus(hold_designs):
    result = check("io_delays.py", hold_designs[0], "hold_top.lpf")
    assert result.returncode == 0, result.stdout + result.stderr
    buses = {line.split()[0]: line.split() for line in result.stdout.split("\n\n")[1].splitlines()[1:]}
    assert buses["d"][1] == "in" and buses["d"][4] == "2"
    assert buses["q"][1] == "out" and buses["q"][4] == "2"
    assert 0 < float(buses["d"][5]) <= float(buses["d"][6])


def test_io_delays_need_pads(crossing_designs):
    result = check("io_delays.py", crossing_designs[0])
    assert result.returncode == 2
    assert "no I/O path" in result.stderr


# HAND-OFF
def test_pin_table_is_current():
    result = run("python3 flow/pin_table.py")
    assert result.returncode == 0, result.stderr
    assert result.stdout == (ROOT / "doc" / "handoff" / "pin_table.rst").read_text()


def test_handoff_builds_without_warnings(tmp_path):
    result = run("%s -m docutils --report=2 --exit-status=warning doc/handoff.rst %s"
                 % (sys.executable, tmp_path / "handoff.html"))
    assert result.returncode == 0 and not result.stderr.strip(), result.stderr
