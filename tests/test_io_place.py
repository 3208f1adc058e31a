import importlib.util
import os
import pathlib
import re
import subprocess

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[1]
CASES = "tests/cases/io_place/"
STRONG = 3

spec = importlib.util.spec_from_file_location("io_place", ROOT / "flow" / "io_place.py")
io_place = importlib.util.module_from_spec(spec)
spec.loader.exec_module(io_place)


# STAND-IN FOR THE NEXTPNR CONTEXT
class Pairs(dict):
    # nextpnr's maps yield key and value when walked
    def __iter__(self):
        return iter(list(self.items()))


class Loc:
    def __init__(self, x, y, z):
        self.x, self.y, self.z = x, y, z


class Net:
    def __init__(self, name):
        self.name, self.driver, self.users = name, None, []


class PortRef:
    def __init__(self, cell, port):
        self.cell, self.port = cell, port


class Port:
    def __init__(self, net):
        self.net = net


class Cell:
    def __init__(self, name, kind, **params):
        self.name, self.type, self.bel, self.belStrength = name, kind, None, 1
        self.ports, self.params = Pairs(), Pairs(params)


class Context:
    """A grid of slices, two flip-flops each, below a row of pads at y = 0."""

    def __init__(self, width=8, height=8):
        self.cells, self.locations, self.bound, self.nets = Pairs(), {}, {}, {}
        self.kinds, self.forbidden = {}, set()
        for x in range(width):
            self.locations["X%d/Y0/PIOA" % x] = (x, 0, 0)
            self.kinds["X%d/Y0/PIOA" % x] = "TRELLIS_IO"
            for y in range(2, height):
                for z in (1, 5):
                    bel = "X%d/Y%d/SLICEA.FF%d" % (x, y, z // 4)
                    self.locations[bel] = (x, y, z)
                    self.kinds[bel] = "TRELLIS_FF"

    def net(self, name):
        return self.nets.setdefault(name, Net(name))

    def connect(self, cell, port, name, output=False):
        net = self.net(name)
        cell.ports[port] = Port(net)
        if output:
            net.driver = PortRef(cell, port)
        else:
            net.users.append(PortRef(cell, port))

    def add(self, cell, bel):
        self.cells[cell.name] = cell
        self.bindBel(bel, cell, 1)
        return cell

    def pad(self, x, port):
        pad = self.add(Cell("%s$tr_io" % port, "TRELLIS_IO"), "X%d/Y0/PIOA" % x)
        self.connect(pad, "B", port)
        self.connect(pad, "O", port + "$in", output=True)
        return pad

    def flop(self, name, bel, data, clock="clk_rd"):
        cell = self.add(Cell(name, "TRELLIS_FF", CLKMUX="CLK", LSRMUX="LSR", CEMUX="1", SRMODE="LSR_OVER_CE",
                             GSR="DISABLED"), bel)
        self.connect(cell, "M", data)
        self.connect(cell, "CLK", clock)
        return cell

    # API
    def getBels(self):
        return list(self.locations)

    def getBelType(self, bel):
        return self.kinds[bel]

    def getBelLocation(self, bel):
        return Loc(*self.locations[bel])

    def getBoundBelCell(self, bel):
        return self.bound.get(bel)

    def checkBelAvail(self, bel):
        return bel not in self.bound

    def bindBel(self, bel, cell, strength):
        assert bel not in self.bound and cell.bel is None
        self.bound[bel], cell.bel, cell.belStrength = cell, bel, strength

    def unbindBel(self, bel):
        cell = self.bound.pop(bel)
        cell.bel = None

    def isBelLocationValid(self, bel, explain):
        return bel not in self.forbidden or bel not in self.bound

    def getNetinfoRouteDelay(self, net, user):
        x0, y0, _ = self.locations[net.driver.cell.bel]
        x1, y1, _ = self.locations[user.cell.bel]
        return 0.1 * (abs(x1 - x0) + abs(y1 - y0))

    def getDelayNS(self, delay):
        return delay


def placements(ctx):
    return {name: cell.bel for name, cell in ctx.cells.items()}


def run(ctx, pattern="sdram_dq", radius=3):
    lines = []
    result = io_place.place(ctx, pattern, radius, STRONG, log=lines.append)
    return result, lines


# UNIT TESTS
def test_registers_move_beside_their_pads():
    ctx = Context()
    ctx.pad(1, "sdram_dq[0]")
    ctx.pad(4, "sdram_dq[1]")
    ctx.flop("read0", "X6/Y7/SLICEA.FF0", "sdram_dq[0]$in")
    ctx.flop("read1", "X0/Y7/SLICEA.FF1", "sdram_dq[1]$in")
    (done, before, after), lines = run(ctx)
    assert ctx.cells["read0"].bel == "X1/Y2/SLICEA.FF0"
    assert ctx.cells["read1"].bel == "X4/Y2/SLICEA.FF0"
    assert len(done) == 2 and max(figures[0] for figures in after.values()) == 2
    assert lines[-1] == "io_place: 2 registers, 2 moved, worst distance 12 -> 2 tiles, worst estimate 1.200 -> 0.200 ns, to the next stage 0.000 -> 0.000 ns"


def test_slice_partner_with_another_clock_is_avoided():
    ctx = Context()
    ctx.pad(3, "sdram_dq[0]")
    ctx.flop("other", "X3/Y2/SLICEA.FF1", "logic", clock="clk_sdram")
    ctx.flop("read", "X3/Y7/SLICEA.FF0", "sdram_dq[0]$in")
    run(ctx)
    # the whole slice at X3/Y2 holds clk_sdram, so the next slices are taken
    assert ctx.cells["read"].bel in ("X2/Y2/SLICEA.FF0", "X4/Y2/SLICEA.FF0", "X3/Y3/SLICEA.FF0")
    assert ctx.cells["other"].bel == "X3/Y2/SLICEA.FF1"


def test_slice_partner_with_the_same_clock_is_shared():
    ctx = Context()
    ctx.pad(3, "sdram_dq[0]")
    ctx.flop("other", "X3/Y2/SLICEA.FF1", "logic")
    ctx.flop("read", "X3/Y7/SLICEA.FF0", "sdram_dq[0]$in")
    run(ctx)
    assert ctx.cells["read"].bel == "X3/Y2/SLICEA.FF0"


def test_device_rule_rejects_a_site():
    ctx = Context()
    ctx.pad(3, "sdram_dq[0]")
    ctx.flop("read", "X3/Y7/SLICEA.FF0", "sdram_dq[0]$in")
    ctx.forbidden = {"X3/Y2/SLICEA.FF0", "X3/Y2/SLICEA.FF1"}
    run(ctx)
    assert ctx.cells["read"].bel not in ctx.forbidden
    assert io_place.distance(ctx, ctx.cells["sdram_dq[0]$tr_io"], ctx.cells["read"].bel) == 3


def add_site(ctx, bel, location):
    ctx.locations[bel] = location
    ctx.kinds[bel] = "TRELLIS_FF"


def test_swap_only_when_no_free_site():
    ctx = Context(width=3, height=4)
    ctx.pad(1, "sdram_dq[0]")
    for x in range(3):
        for y in (2, 3):
            for half in (0, 1):
                ctx.flop("busy_%d_%d_%d" % (x, y, half), "X%d/Y%d/SLICEA.FF%d" % (x, y, half), "logic",
                         clock="clk_sdram")
    add_site(ctx, "X2/Y9/SLICEA.FF0", (2, 9, 1))
    ctx.flop("read", "X2/Y9/SLICEA.FF0", "sdram_dq[0]$in")
    before = placements(ctx)

    # every slice within reach holds clk_sdram in both flip-flops
    with pytest.raises(io_place.PlacementError, match="no legal flip-flop site within 3 tiles"):
        run(ctx)
    assert placements(ctx) == before

    ctx.cells["busy_1_2_0"].ports["CLK"] = Port(ctx.net("clk_rd"))
    ctx.cells["busy_1_2_1"].ports["CLK"] = Port(ctx.net("clk_rd"))
    (done, _, _), lines = run(ctx)
    assert ctx.cells["read"].bel == "X1/Y2/SLICEA.FF0"
    assert ctx.cells["busy_1_2_0"].bel == "X2/Y9/SLICEA.FF0"
    assert "swapped with busy_1_2_0" in lines[0]


def test_swap_must_be_legal_for_the_displaced_flip_flop():
    ctx = Context(width=1, height=3)
    ctx.pad(0, "sdram_dq[0]")
    add_site(ctx, "X0/Y5/SLICEA.FF0", (0, 5, 1))
    add_site(ctx, "X0/Y5/SLICEA.FF1", (0, 5, 5))
    falling = ctx.flop("falling", "X0/Y2/SLICEA.FF0", "logic")
    falling.params["CLKMUX"] = "INV"
    ctx.flop("read", "X0/Y5/SLICEA.FF0", "sdram_dq[0]$in")
    ctx.flop("neighbour", "X0/Y5/SLICEA.FF1", "other")

    # the free X0/Y2 FF1 would pair the read register with a falling-edge flop,
    # and a swap would pair that flop with the rising-edge neighbour
    (done, _, _), lines = run(ctx, radius=6)
    assert done == [] and "stays" in lines[0]
    assert ctx.cells["read"].bel == "X0/Y5/SLICEA.FF0" and falling.bel == "X0/Y2/SLICEA.FF0"


def test_flip_flop_bound_by_another_script_is_not_swapped():
    ctx = Context(width=1, height=4)
    ctx.pad(0, "sdram_dq[0]")
    ctx.flop("locked", "X0/Y2/SLICEA.FF0", "logic")
    ctx.flop("partner", "X0/Y2/SLICEA.FF1", "logic")
    ctx.cells["locked"].belStrength = STRONG
    ctx.cells["partner"].belStrength = STRONG
    ctx.flop("read", "X0/Y3/SLICEA.FF1", "sdram_dq[0]$in")
    run(ctx)
    assert ctx.cells["read"].bel == "X0/Y3/SLICEA.FF1"


def test_no_matching_pad_is_an_error():
    ctx = Context()
    ctx.pad(1, "usb_data[0]")
    ctx.flop("read", "X6/Y7/SLICEA.FF0", "usb_data[0]$in")
    with pytest.raises(io_place.PlacementError, match="no pad of a port matching sdram_dq"):
        run(ctx)


def test_logic_between_pad_and_register_is_an_error():
    ctx = Context()
    ctx.pad(1, "sdram_dq[0]")
    lut = ctx.add(Cell("lut", "TRELLIS_COMB"), "X5/Y5/SLICEA.FF0")
    ctx.connect(lut, "A", "sdram_dq[0]$in")
    before = placements(ctx)
    with pytest.raises(io_place.PlacementError, match="reaches lut"):
        run(ctx)
    assert placements(ctx) == before


def test_failure_leaves_the_placement_untouched():
    ctx = Context(width=8, height=8)
    ctx.pad(0, "sdram_dq[0]")
    ctx.pad(7, "sdram_dq[1]")
    ctx.flop("read0", "X5/Y7/SLICEA.FF0", "sdram_dq[0]$in")
    ctx.flop("read1", "X0/Y7/SLICEA.FF1", "sdram_dq[1]$in")
    ctx.forbidden = {bel for bel, (x, y, z) in ctx.locations.items() if x >= 4}
    before = placements(ctx)
    with pytest.raises(io_place.PlacementError, match="no legal flip-flop site within 3 tiles of sdram_dq\\[1\\]"):
        run(ctx)
    assert placements(ctx) == before


# ROUTED DESIGN
def shell(command, **environment):
    return subprocess.run(command, cwd=ROOT, shell=True, capture_output=True, text=True, timeout=600,
                          env=dict(os.environ, **environment))


@pytest.fixture(scope="module")
def netlist(tmp_path_factory):
    directory = tmp_path_factory.mktemp("io_place")
    datdir = shell("yosys-config --datdir").stdout.strip()
    netlist = directory / "io_place_top.json"
    result = shell("yosys -q -p 'read_verilog -lib -specify %s/lattice/cells_sim_ecp5.v; read_slang -v "
                   "%s/lattice/cells_bb_ecp5.v --top io_place_top %sio_place_top.sv; synth_ecp5 -top io_place_top "
                   "-nowidelut -json %s'" % (datdir, datdir, CASES, netlist))
    assert result.returncode == 0, result.stderr
    return netlist


def place_and_route(netlist, script, **environment):
    stem = netlist.parent / ("placed" if script else "stock")
    result = shell("nextpnr-ecp5 --85k --package CABGA554 --speed 8 --json %s --lpf %sio_place_top.lpf --placer static "
                   "--router router2 --seed 1 %s --report %s.report.json --write %s.routed.json -l %s.log"
                   % (netlist, CASES, "--pre-route flow/io_place.py" if script else "", stem, stem, stem),
                   **environment)
    return result, stem


def read_delays(stem):
    result = shell("python3 flow/io_delays.py %s.routed.json --report %s.report.json --lpf %sio_place_top.lpf "
                   "--tables-only" % (stem, stem, CASES))
    assert result.returncode == 0, result.stdout + result.stderr
    rows = [line.split() for line in result.stdout.splitlines() if re.match(r"sdram_dq\[\d+\] +in ", line)]
    assert len(rows) == 6, result.stdout
    return [(float(row[4]), float(row[5])) for row in rows]


def test_routed_read_registers_sit_beside_their_pads(netlist):
    result, stem = place_and_route(netlist, True)
    assert result.returncode == 0, result.stdout[-3000:] + result.stderr[-3000:]
    assert "io_place: 6 registers, 6 moved" in result.stdout
    delays = read_delays(stem)
    assert max(high for _, high in delays) < 1.0, delays
    assert max(high for _, high in delays) - min(low for low, _ in delays) < 0.3, delays


def test_stock_placement_fails_the_same_bound(netlist):
    # the check itself: without the script the placer leaves the registers beside their consumers
    result, stem = place_and_route(netlist, False)
    assert result.returncode == 0, result.stderr[-3000:]
    assert max(high for _, high in read_delays(stem)) > 1.0


def test_script_error_stops_nextpnr(netlist):
    result, _ = place_and_route(netlist, True, IO_PLACE_PORTS="sdram_data")
    assert result.returncode != 0
    assert "no pad of a port matching sdram_data" in result.stdout + result.stderr
