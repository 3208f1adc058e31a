import pathlib
import subprocess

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
