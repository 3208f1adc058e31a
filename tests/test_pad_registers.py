import importlib.util
import json
import pathlib
import re

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[1]
CASES = "tests/cases/io_place/"

spec = importlib.util.spec_from_file_location("io_place_tests", ROOT / "tests" / "test_io_place.py")
io_place_tests = importlib.util.module_from_spec(spec)
spec.loader.exec_module(io_place_tests)
shell, read_delays, netlist = io_place_tests.shell, io_place_tests.read_delays, io_place_tests.netlist


def place_and_route(netlist, name, script=True, **environment):
    stem = netlist.parent / name
    result = shell("nextpnr-ecp5 --85k --package CABGA554 --speed 8 --json %s --lpf %sio_place_top.lpf --placer static "
                   "--router router2 --seed 1 %s --report %s.report.json --write %s.routed.json -l %s.log"
                   % (netlist, CASES, "--pre-place flow/pad_registers.py" if script else "", stem, stem, stem),
                   **environment)
    return result, stem


def tile(cell):
    match = re.match(r"X(\d+)/Y(\d+)/", cell["attributes"]["NEXTPNR_BEL"])
    assert match, cell["attributes"]
    return int(match.group(1)), int(match.group(2))


def register_distances(stem):
    """Tiles from every sdram_dq pad to the flip-flop that its input buffer drives."""
    design = next(iter(json.loads(pathlib.Path("%s.routed.json" % stem).read_text())["modules"].values()))
    cells = design["cells"]
    names = {bits[0]: name for name, net in design["netnames"].items() for bits in [net["bits"]] if len(bits) == 1}
    loads = {}
    for name, cell in cells.items():
        for port in ("M", "DI"):
            for bit in cell["connections"].get(port, []) if cell["type"] == "TRELLIS_FF" else []:
                loads.setdefault(bit, []).append(name)

    distances = {}
    for cell in cells.values():
        pin = cell["connections"].get("B", []) if cell["type"] == "TRELLIS_IO" else []
        if not pin or not names.get(pin[0], "").startswith("sdram_dq["):
            continue
        registers = loads.get(cell["connections"]["O"][0], [])
        assert len(registers) == 1, (names[pin[0]], registers)
        (pad_x, pad_y), (x, y) = tile(cell), tile(cells[registers[0]])
        distances[names[pin[0]]] = abs(x - pad_x) + abs(y - pad_y)
    assert len(distances) == 6, distances
    return distances


def with_logic_on_first_pad(netlist):
    # an inverter between sdram_dq[0] and its read register
    design = json.loads(netlist.read_text())
    module = design["modules"]["io_place_top"]
    data = module["netnames"]["pad_in"]["bits"][0]
    inverted = max(bit for net in module["netnames"].values() for bit in net["bits"] if isinstance(bit, int)) + 1
    register = [cell for cell in module["cells"].values()
                if cell["type"] == "TRELLIS_FF" and cell["connections"]["DI"] == [data]]
    assert len(register) == 1
    register[0]["connections"]["DI"] = [inverted]
    module["cells"]["pad_logic"] = {
        "hide_name": 0, "type": "LUT4", "parameters": {"INIT": "0101010101010101"}, "attributes": {},
        "port_directions": {"A": "input", "B": "input", "C": "input", "D": "input", "Z": "output"},
        "connections": {"A": [data], "B": ["0"], "C": ["0"], "D": ["0"], "Z": [inverted]}}
    module["netnames"]["pad_logic_out"] = {"hide_name": 0, "bits": [inverted], "attributes": {}}
    variant = netlist.parent / "pad_logic.json"
    variant.write_text(json.dumps(design))
    return variant


# ROUTED DESIGN
def test_read_registers_are_bound_beside_their_pads(netlist):
    result, stem = place_and_route(netlist, "bound", JTA_PAD_REGISTERS="6")
    assert result.returncode == 0, result.stdout[-3000:] + result.stderr[-3000:]
    assert len(re.findall(r"^pad_registers: \S+ at X\d+/Y2/\S+ beside ", result.stdout, re.M)) == 6, result.stdout
    assert max(register_distances(stem).values()) <= 2, register_distances(stem)
    delays = read_delays(stem)
    assert max(high for _, high in delays) < 1.0, delays


def test_stock_placement_fails_the_distance_bound(netlist):
    # the check itself: without the script the placer leaves the registers beside their consumers
    result, stem = place_and_route(netlist, "stock", script=False)
    assert result.returncode == 0, result.stderr[-3000:]
    assert max(register_distances(stem).values()) > 2
    assert max(high for _, high in read_delays(stem)) > 1.0


# BAD INPUTS
@pytest.mark.parametrize("count, message", [
    ("", "6 SDRAM read registers found, 32 expected"),
    ("7", "6 SDRAM read registers found, 7 expected"),
    ("six", "JTA_PAD_REGISTERS=six is not a register count"),
])
def test_wrong_count_stops_nextpnr(netlist, count, message):
    result, _ = place_and_route(netlist, "count_%s" % (count or "default"), JTA_PAD_REGISTERS=count)
    assert result.returncode != 0
    assert "pad_registers: " + message in result.stdout + result.stderr, result.stderr[-3000:]


def test_logic_before_the_register_stops_nextpnr(netlist):
    result, _ = place_and_route(with_logic_on_first_pad(netlist), "pad_logic", JTA_PAD_REGISTERS="6")
    assert result.returncode != 0
    assert ("pad_registers: 5 SDRAM read registers found, 6 expected, sdram_dq[0] reaches pad_logic"
            in result.stdout + result.stderr), result.stderr[-3000:]
