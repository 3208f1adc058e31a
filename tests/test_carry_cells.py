import json
import pathlib
import shutil
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[1]
DESIGN = ROOT / "tests" / "cases" / "carry_feeds" / "carry_feeds.sv"
TOP = "carry_feeds"


def run(command):
    return subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=300)


def yosys(script):
    result = run(["yosys", "-q", "-p", script])
    assert result.returncode == 0, result.stderr[-3000:]
    return result


def pack(netlist):
    packed = netlist.with_suffix(".packed.json")
    result = run(["nextpnr-ecp5", "--85k", "--package", "CABGA554", "--speed", "8", "--out-of-context",
                  "--json", str(netlist), "--pack-only", "--write", str(packed)])
    assert result.returncode == 0, result.stderr[-2000:]
    return packed


def feed_report(packed):
    result = run([sys.executable, "flow/feed_cells.py", str(packed)])
    assert result.returncode == 0, result.stderr
    counts = {}
    for line in result.stdout.splitlines()[1:6]:
        number, kind = line.split(None, 1)
        counts[kind] = int(number)
    return result.stdout, counts


def rewrite(netlist, name):
    copy = netlist.with_name(name)
    shutil.copy(netlist, copy)
    result = run([sys.executable, "flow/carry_ends.py", str(copy), "--top", TOP])
    assert result.returncode == 0, result.stderr
    return copy, result.stdout


def flat_logic(netlist, name):
    # The device cells are replaced by their models and every flip-flop by a port pair, so two netlists
    # with the same flip-flops compare as logic alone.
    design = json.load(open(netlist))
    module = design["modules"][TOP]
    design["modules"] = {TOP: module}
    fresh = max(bit for net in module["netnames"].values() for bit in net["bits"] if isinstance(bit, int))
    for cell in module["cells"].values():
        for port, bits in cell["connections"].items():
            if cell["port_directions"][port] == "output" and bits == ["x"]:
                fresh += 1
                cell["connections"][port] = [fresh]
    top_only = netlist.with_name(name + ".top.json")
    json.dump(design, open(top_only, "w"))
    flat = netlist.with_name(name + ".il")
    models = run(["yosys-config", "--datdir"]).stdout.strip() + "/lattice/cells_sim_ecp5.v"
    yosys("read_verilog -DNO_INCLUDES %s; read_json %s; hierarchy -check -top %s; proc; flatten; opt_clean -purge; "
          "expose -evert-dff t:*dff*; opt_clean -purge; rename %s %s; write_rtlil %s"
          % (models, top_only, TOP, TOP, name, flat))
    return flat


def equivalent(gold, gate):
    result = run(["yosys", "-q", "-p", "read_rtlil %s; read_rtlil %s; miter -equiv -flatten -make_assert gold gate miter; "
                  "hierarchy -top miter; sat -verify -prove-asserts miter"
                  % (flat_logic(gold, "gold"), flat_logic(gate, "gate"))])
    return result.returncode == 0


@pytest.fixture(scope="module")
def netlist(tmp_path_factory):
    for tool in ("yosys", "nextpnr-ecp5"):
        assert shutil.which(tool), "%s is not installed" % tool
    netlist = tmp_path_factory.mktemp("carry") / "carry_feeds.json"
    yosys("read_slang %s; synth_ecp5 -top %s -nowidelut -json %s" % (DESIGN, TOP, netlist))
    return netlist


def test_feed_cells_are_found_per_kind_and_line(netlist):
    text, counts = feed_report(pack(netlist))
    assert counts == {"constant carry-in": 8, "carry-in from logic": 0, "unread carry-out": 6,
                      "carry-out used as logic": 2, "carry-out used inside the chain": 0}
    for line in (13, 14, 15, 16):
        assert "carry_feeds.sv:%d" % line in text


def test_carry_ends_remove_the_feeds_they_can(netlist):
    rewritten, message = rewrite(netlist, "ends.json")
    assert "2 chains start in their own first half, 1 more lose an unread carry out" in message
    _, counts = feed_report(pack(rewritten))
    assert counts == {"constant carry-in": 4, "carry-in from logic": 0, "unread carry-out": 0,
                      "carry-out used as logic": 2, "carry-out used inside the chain": 0}


def test_carry_ends_keep_the_logic(netlist):
    rewritten, _ = rewrite(netlist, "ends.json")
    assert equivalent(netlist, rewritten)

    # a chain start that generates no carry must be caught
    design = json.load(open(rewritten))
    starts = [cell for cell in design["modules"][TOP]["cells"].values()
              if cell["type"] == "CCU2C" and cell["parameters"]["INIT0"] == "0000000000001010"]
    assert starts
    for cell in starts:
        cell["parameters"]["INIT0"] = "0000000000000000"
    broken = netlist.with_name("broken.json")
    json.dump(design, open(broken, "w"))
    assert not equivalent(netlist, broken)


def test_a_netlist_without_feed_cells_fails(netlist, tmp_path):
    design = json.load(open(netlist))
    module = design["modules"][TOP]
    module["cells"] = {name: cell for name, cell in module["cells"].items() if cell["type"] != "CCU2C"}
    empty = tmp_path / "no_chains.json"
    json.dump(design, open(empty, "w"))
    result = run([sys.executable, "flow/feed_cells.py", str(empty)])
    assert result.returncode != 0
    assert "no carry feed cells" in result.stderr


def test_carry_ends_refuse_a_missing_top(netlist, tmp_path):
    copy = tmp_path / "copy.json"
    shutil.copy(netlist, copy)
    result = run([sys.executable, "flow/carry_ends.py", str(copy), "--top", "jta_top"])
    assert result.returncode != 0
    assert "no module jta_top" in result.stderr
    assert copy.read_bytes() == netlist.read_bytes()


# WHOLE-NETLIST PROOF
# flow/carry_proof.py proves every rewritten chain against its original. It must pass on the
# rewrite, fail on a planted wrong chain start, and refuse a change outside the carry cells.

def proof(netlist, work, *options):
    return run([sys.executable, "flow/carry_proof.py", str(netlist), "--top", TOP, "--work", str(work),
                "--jobs", "2", "--batch", "2", *options])


def test_carry_proof_passes_on_the_rewrite(netlist, tmp_path):
    result = proof(netlist, tmp_path / "proof")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "12 changed cells in 3 chains" in result.stdout
    assert "2 of 2 batches proved, 3 of 3 chains, 12 of 12 changed cells covered" in result.stdout and "carry_proof: PASS" in result.stdout


def test_carry_proof_fails_on_a_planted_fault(netlist, tmp_path):
    result = proof(netlist, tmp_path / "proof", "--plant-fault")
    assert result.returncode == 1, result.stdout + result.stderr
    assert "planted fault, carry in 0 inverted" in result.stdout
    assert "different" in result.stdout and "carry_proof: FAIL" in result.stdout


def test_carry_proof_refuses_a_change_outside_the_chains(netlist, tmp_path):
    design = json.load(open(netlist))
    lut = next(cell for cell in design["modules"][TOP]["cells"].values() if cell["type"] == "LUT4")
    lut["parameters"]["INIT"] = lut["parameters"]["INIT"][::-1]
    changed = tmp_path / "changed.json"
    json.dump(design, open(changed, "w"))
    result = proof(netlist, tmp_path / "proof", "--rewritten", str(changed))
    assert result.returncode == 2
    assert "is not a carry cell" in result.stderr
