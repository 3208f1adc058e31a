import collections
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


# A seed stopped at its limit is recorded as not placed, counted as missed and run again next time.
def test_seed_past_its_time_limit_is_missed():
    for attempt in range(2):
        # the netlist comes from the synthesis that the synthesis test runs, under the same lock
        result = run("mkdir -p build && flock build/synth.lock bash flow/synth.sh 12 > /dev/null"
                     " && JTA_PNR_LIMIT=5 bash flow/pnr_all.sh 9", 3000)
        assert result.returncode == 1, result.stdout + result.stderr
        assert "seed 9: not placed: nextpnr stopped at the time limit of 5 s, counted as missed" in result.stdout, \
            result.stdout
        assert "committed seed 9 met: 0, other seeds met: 0" in result.stdout, result.stdout
        assert "reusing" not in (ROOT / "build" / "pnr-seed9.out").read_text()
    folder = ROOT / "build" / "pnr" / "seed9"
    assert (folder / "not_placed").exists() and not (folder / "done").exists()


# MODEL OF THE DEVICE FOR ram_place
class Location:
    def __init__(self, x, y):
        self.x, self.y = x, y


class Cell:
    def __init__(self, name, kind):
        self.name, self.type, self.bel = name, kind, None


class Device:
    """Four block RAM rows across a 127-column grid, every site legal."""

    def __init__(self, names):
        self.types = {"X126/Y0/PIOA": "TRELLIS_IO", "X4/Y10/MULT18": "MULT18X18D"}
        for x in range(4, 122, 2):
            for y in (22, 46, 70, 82):
                self.types["X%d/Y%d/EBR" % (x, y)] = "DP16KD"
        self.cells = [(name, Cell(name, kind)) for name, kind in names]
        self.bound = {}

    def getBels(self):
        return iter(self.types)

    def getBelType(self, bel):
        return self.types[bel]

    def getBelLocation(self, bel):
        x, y = bel.split("/")[:2]
        return Location(int(x[1:]), int(y[1:]))

    def checkBelAvail(self, bel):
        return bel not in self.bound

    def bindBel(self, bel, cell, strength):
        assert bel not in self.bound and cell.bel is None and self.types[bel] == cell.type
        self.bound[bel] = cell
        cell.bel = bel

    def unbindBel(self, bel):
        self.bound.pop(bel).bel = None

    def isBelLocationValid(self, bel, explain):
        return True


UNIT_RAMS = {"timestamper": 1, "reference": 2, "fft": 14, "accumulator": 12}


def lane_design(rams_per_fft=14):
    names = [("sweep.mask_ram.0.0", "DP16KD")]
    for lane in (0, 1):
        for channel in (0, 1):
            prefix = "gen_lane[%d].lane_unit.g_channel[%d]." % (lane, channel)
            names.append((prefix + "fft.product", "MULT18X18D"))
            for unit, rams in UNIT_RAMS.items():
                rams = rams_per_fft if unit == "fft" else rams
                names += [(prefix + "%s.ram%d" % (unit, index), "DP16KD") for index in range(rams)]
    return Device(names)


def ram_place(ctx):
    exec(compile((ROOT / "flow" / "ram_place.py").read_text(), "ram_place.py", "exec"),
         {"ctx": ctx, "STRENGTH_USER": "user", "__name__": "__main__"})


def test_ram_place_puts_each_unit_in_its_band_and_order():
    ctx = lane_design()
    ram_place(ctx)
    columns = collections.defaultdict(list)
    for name, cell in ctx.cells:
        if not name.startswith("gen_lane") or cell.type != "DP16KD":
            assert cell.bel is None, name
            continue
        location = ctx.getBelLocation(cell.bel)
        lane, channel, unit = re.match(r"gen_lane\[(\d)\]\.lane_unit\.g_channel\[(\d)\]\.(\w+)", name).groups()
        assert location.x < 75 if lane == "0" else location.x >= 51, (name, cell.bel)
        assert location.y in ((22, 46) if unit in ("fft", "accumulator") else (70,)), (name, cell.bel)
        columns[(lane, unit, channel)].append(location.x)
    for lane, outward in (("0", 1), ("1", -1)):
        for units in (("fft", "accumulator"), ("timestamper", "reference")):
            order = [(lane, unit, channel) for unit in units for channel in ("0", "1")]
            spans = [sorted(outward * x for x in columns[key]) for key in order]
            assert all(left[-1] < right[0] for left, right in zip(spans, spans[1:])), (lane, units, spans)


def test_ram_place_refuses_renamed_lanes():
    ctx = Device([("lane_a.fft.ram0", "DP16KD"), ("lane_b.fft.ram0", "DP16KD")])
    with pytest.raises(RuntimeError, match="two lanes expected, the instance names have changed"):
        ram_place(ctx)
    assert not ctx.bound


def test_ram_place_refuses_more_rams_than_sites():
    with pytest.raises(RuntimeError, match=r"lane 0 has 104 block RAMs of fft and accumulator for 72 sites"):
        ram_place(lane_design(rams_per_fft=40))
