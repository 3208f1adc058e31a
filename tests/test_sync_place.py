import importlib.util
import pathlib
import subprocess

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[1]
CASES = "tests/cases/sync_place/"

spec = importlib.util.spec_from_file_location("sync_place", ROOT / "flow" / "sync_place.py")
sync_place = importlib.util.module_from_spec(spec)
spec.loader.exec_module(sync_place)


def run(command, timeout=600):
    return subprocess.run(command, cwd=ROOT, shell=True, capture_output=True, text=True, timeout=timeout)


# MODEL OF THE DEVICE
class Location:
    def __init__(self, x, y, z):
        self.x, self.y, self.z = x, y, z


class Cell:
    def __init__(self, name, clock, bel):
        self.name, self.clock, self.bel, self.belStrength = name, clock, bel, "locked"


class Context:
    """Logic tiles of four slices with two flip-flops each, and one clock per tile as the only rule."""

    def __init__(self, width, height):
        self.bels = ["X%d/Y%d/SLICE%s.FF%d" % (x, y, part, index) for x in range(width) for y in range(height)
                     for part in "ABCD" for index in (0, 1)]
        self.bound = {}
        self.cells = {}

    def add(self, name, clock, bel):
        self.cells[name] = Cell(name, clock, bel)
        self.bound[bel] = self.cells[name]

    def getBels(self):
        return iter(self.bels)

    def getBelType(self, bel):
        return "TRELLIS_FF"

    def getBelLocation(self, bel):
        x, y, site = bel.split("/")
        return Location(int(x[1:]), int(y[1:]), "ABCD".index(site[5]) * 8 + int(site[-1]) * 4 + 1)

    def checkBelAvail(self, bel):
        return bel not in self.bound

    def unbindBel(self, bel):
        self.bound.pop(bel).bel = None

    def bindBel(self, bel, cell, strength):
        assert bel not in self.bound and cell.bel is None
        self.bound[bel] = cell
        cell.bel = bel

    def fill(self, x, y, clock):
        for bel in self.bels:
            if bel.startswith("X%d/Y%d/" % (x, y)) and bel not in self.bound:
                self.add("%s_%s" % (clock, bel), clock, bel)

    def isBelLocationValid(self, bel, explain):
        tile = bel.split("/S")[0]
        return len({cell.clock for site, cell in self.bound.items() if site.startswith(tile + "/")}) <= 1


def test_first_stage_goes_to_the_slice_of_its_second_stage():
    ctx = Context(12, 12)
    ctx.add("second", "clk_b", "X5/Y5/SLICEB.FF0")
    ctx.add("first", "clk_b", "X0/Y0/SLICEA.FF0")
    bel = sync_place.move(ctx, sync_place.flip_flop_sites(ctx), ctx.cells["first"], ctx.cells["second"])
    assert bel == "X5/Y5/SLICEB.FF1"
    assert ctx.cells["first"].bel == bel and "X0/Y0/SLICEA.FF0" not in ctx.bound


def test_tile_on_another_clock_is_passed_over():
    ctx = Context(12, 12)
    ctx.add("second", "clk_b", "X5/Y5/SLICEB.FF0")
    ctx.add("first", "clk_b", "X0/Y0/SLICEA.FF0")
    ctx.fill(5, 5, "clk_b")
    ctx.add("foreign", "clk_a", "X4/Y5/SLICEA.FF0")
    bel = sync_place.move(ctx, sync_place.flip_flop_sites(ctx), ctx.cells["first"], ctx.cells["second"])
    assert bel == "X5/Y4/SLICEA.FF0"
    assert ctx.bound["X4/Y5/SLICEA.FF0"].name == "foreign" and len(ctx.bound) == 10


def test_stage_is_left_without_a_legal_site_in_reach():
    ctx = Context(12, 12)
    ctx.add("second", "clk_b", "X5/Y5/SLICEB.FF0")
    ctx.add("first", "clk_b", "X0/Y0/SLICEA.FF0")
    for x in range(12):
        for y in range(12):
            if abs(x - 5) + abs(y - 5) <= sync_place.REACH and (x, y) != (5, 5):
                ctx.add("foreign%d_%d" % (x, y), "clk_a", "X%d/Y%d/SLICEA.FF0" % (x, y))
    ctx.fill(5, 5, "clk_b")
    occupied = dict(ctx.bound)
    assert sync_place.move(ctx, sync_place.flip_flop_sites(ctx), ctx.cells["first"], ctx.cells["second"]) is None
    assert ctx.bound == occupied and ctx.cells["first"].bel == "X0/Y0/SLICEA.FF0"


def test_stage_is_never_moved_further_away():
    ctx = Context(12, 12)
    ctx.add("second", "clk_b", "X5/Y5/SLICEB.FF0")
    ctx.add("first", "clk_b", "X5/Y6/SLICEA.FF0")
    ctx.fill(5, 5, "clk_b")
    assert sync_place.move(ctx, sync_place.flip_flop_sites(ctx), ctx.cells["first"], ctx.cells["second"]) is None
    assert ctx.cells["first"].bel == "X5/Y6/SLICEA.FF0"


# MODEL OF THE NETLIST
class Item:
    def __init__(self, first, second):
        self.first, self.second = first, second


class Port:
    def __init__(self, direction, net):
        self.type, self.net = "PortType.PORT_" + direction, net


class Net:
    def __init__(self, name):
        self.name = name


class NetlistCell:
    def __init__(self, kind, ports):
        self.type, self.ports, self.params, self.attrs = kind, ports, [], []


class Cells(dict):
    def __iter__(self):
        return iter(list(self.items()))


class Netlist:
    """Cells as (type, {port: net}), the directions of a flip-flop and a LUT as nextpnr-ecp5 gives them."""

    OUTPUTS = {"Q", "F", "Z"}

    def __init__(self, cells):
        names = {net for _, ports in cells.values() for net in ports.values()}
        self.nets = [(name, Net(name)) for name in sorted(names)]
        nets = dict(self.nets)
        self.cells = Cells()
        for name, (kind, ports) in cells.items():
            self.cells[name] = NetlistCell(kind, [Item(port, Port("OUT" if port in self.OUTPUTS else "IN", nets[net]))
                                                  for port, net in ports.items()])


def flop(clock, data, out, port="M"):
    return ("TRELLIS_FF", {"CLK": clock, port: data, "Q": out})


def test_stage_pairs_by_their_shape():
    design = Netlist({
        "launch": flop("clk_a", "in", "level_a"),
        "first": flop("clk_b", "level_a", "meta"),
        "second": flop("clk_b", "meta", "level_b"),
        "user": flop("clk_b", "level_b", "used"),
        "gate": ("TRELLIS_COMB", {"A": "level_a", "B": "in", "F": "mixed"}),
        "through_logic": flop("clk_b", "mixed", "meta_logic", "DI"),
        "after_logic": flop("clk_b", "meta_logic", "out_logic"),
        "forked": flop("clk_b", "level_a", "meta_forked"),
        "fork_a": flop("clk_b", "meta_forked", "out_fork_a"),
        "fork_b": flop("clk_b", "meta_forked", "out_fork_b"),
        "own_clock": flop("clk_a", "level_a", "meta_own"),
        "after_own": flop("clk_a", "meta_own", "out_own"),
        "other_clock": flop("clk_b", "level_a", "meta_other"),
        "after_other": flop("clk_c", "meta_other", "out_other"),
        "hold": flop("clk_a", "in", "hold_a"),
        "chain": ("TRELLIS_FF", {"CLK": "clk_b", "M": "gnd", "LSR": "hold_a", "Q": "chain_q"}),
        "chain_out": ("TRELLIS_FF", {"CLK": "clk_b", "M": "chain_q", "LSR": "hold_a", "Q": "rst_b"}),
        "reset_user": ("TRELLIS_FF", {"CLK": "clk_b", "M": "in", "LSR": "rst_b", "Q": "cleared"}),
        "pin_chain": ("TRELLIS_FF", {"CLK": "clk_b", "M": "gnd", "LSR": "pin", "Q": "pin_q"}),
        "pin_chain_out": ("TRELLIS_FF", {"CLK": "clk_b", "M": "pin_q", "LSR": "pin", "Q": "pin_rst"}),
    })
    assert sync_place.stage_pairs(design) == [("chain", "chain_out", "reset"), ("first", "second", "data")]


def test_unreadable_netlist_stops_before_any_move():
    design = Netlist({
        "launch": ("MYSTERY", {"Z": "level_a"}),
        "first": flop("clk_b", "level_a", "meta"),
        "second": flop("clk_b", "meta", "level_b"),
    })
    with pytest.raises(RuntimeError, match="MYSTERY.*no stage moved"):
        sync_place.place(design)


# PLACED AND ROUTED
@pytest.fixture(scope="module")
def netlist(tmp_path_factory):
    directory = tmp_path_factory.mktemp("sync_place")
    datdir = run("yosys-config --datdir").stdout.strip()
    path = directory / "sync_top.json"
    result = run("yosys -q -p 'read_verilog -lib -specify %s/lattice/cells_sim_ecp5.v; read_slang -v "
                 "%s/lattice/cells_bb_ecp5.v --top sync_top rtl/common/reset_sync.sv rtl/common/sync_level.sv "
                 "rtl/common/sync_pulse.sv rtl/common/async_fifo.sv %ssync_top.sv; synth_ecp5 -top sync_top -nowidelut -json %s'" % (datdir, datdir, CASES, path))
    assert result.returncode == 0, result.stderr
    return path


# The annealing placer places this small design in seconds. The static placer
# takes minutes over its few flip-flops in two regions far apart.
def place_and_route(netlist, name, script):
    routed = netlist.parent / (name + ".routed.json")
    report = netlist.parent / (name + ".report.json")
    result = run("nextpnr-ecp5 --85k --package CABGA554 --speed 8 --json %s --out-of-context --pre-pack %sclocks.py "
                 "--pre-place %sfar_region.py %s --placer sa --router router2 --seed 1 --report %s "
                 "--detailed-timing-report --write %s -l %s.log"
                 % (netlist, CASES, CASES, "--pre-route flow/sync_place.py" if script else "", report, routed, routed))
    assert result.returncode == 0, result.stdout + result.stderr
    check = run("python3 flow/crossings.py %s --report %s --out-of-context" % (routed, report))
    return result.stdout, check


def stage_row(output, instance):
    for line in output.splitlines():
        if instance + " stages" in line:
            return line
    raise AssertionError("no stage row of %s in\n%s" % (instance, output))


# Every kind in rtl/common, by its row in the crossing check.
KINDS = ("pulled", "held", "fifo.rd_reset", "fifo.wr_reset", "pulse", "fifo")


def test_stages_apart_without_the_script(netlist):
    _, check = place_and_route(netlist, "apart", False)
    assert check.returncode == 1, check.stdout + check.stderr
    for instance in KINDS:
        assert "fail, stages too far apart" in stage_row(check.stdout, instance), instance
    assert stage_row(check.stdout, "back").endswith("pass")


def test_script_brings_the_stages_together(netlist):
    log, check = place_and_route(netlist, "together", True)
    assert "sync_place: 18 synchronizers (15 data, 3 reset chains)" in log, log
    assert log.count("sync_place: moved first stage pulled.meta") == 4, log
    for chain in ("held", "fifo.rd_clear", "fifo.wr_clear"):
        assert "sync_place: moved second stage %s" % chain in log, log
    assert ", 0 left" in log, log
    assert check.returncode == 0, check.stdout + check.stderr
    for instance in KINDS + ("back",):
        assert stage_row(check.stdout, instance).endswith("pass"), instance
    assert " 0 failing" in check.stdout
