import hashlib
import json
import pathlib
import re
import shutil
import subprocess
import sys
import time

import pytest

from top import sim

ROOT = pathlib.Path(__file__).resolve().parent.parent
BUILD = sim.BUILD / "netlist"
CASE = "locked_40m"
FFT_LOG2N = 8
OPTIONS = ["--binary", "--timing", "--timescale", "1ps/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
           "--x-assign", "unique", "--x-initial", "unique", "--top-module", "tb_top", f"-GFFT_LOG2N={FFT_LOG2N}"]

# POWER-UP STATES
# The device starts every flip-flop at its INIT value, so the gate-level model does too unless
# +random_power_up is given. Then a flip-flop keeps the random value that Verilator draws from
# the seed, as the RTL variables do, unless it has an asynchronous set or reset, which the image
# asserts from configuration on, or its RTL register is declared with a power-up value. Those
# are marked with POWER_UP in a copy of the netlist that only the simulation reads.
SEEDS = (1, 2)
RANDOM = ["+verilator+rand+reset+2"]
FF_START = "initial Q = srval;"

# A second synthesis and a gate-level Verilator build of about twelve minutes do not fit in
# the CI run beside the first, so the test belongs to the release target.
pytestmark = pytest.mark.release


def run(command, timeout):
    return subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=timeout)


def bench():
    return [ROOT / name for name in sim.TESTBENCH if name != "tb/taps.sv"]


# CELL MODELS
# LUT4, TRELLIS_FF, CCU2C and TRELLIS_DPR16X4 come from the models that yosys installs.
# Their TRELLIS_IO tests its enable against z, which Verilator refuses, so tb/netlist has
# its own, beside DP16KD and MULT18X18D, for which yosys has only black boxes.

def cell_models(folder):
    library = pathlib.Path(run(["yosys-config", "--datdir"], 60).stdout.strip()) / "lattice"
    common = (library / "common_sim.vh").read_text()
    common, found = re.subn(r"\(\* keep \*\)\s*module TRELLIS_IO\b.*?endmodule\n", "", common, flags=re.S)
    assert found == 1, f"no TRELLIS_IO model in {library / 'common_sim.vh'}"
    common = re.sub(r'`include "cells_(ff|io)\.vh"', "", common)
    assert common.count(FF_START) == 1, f"no flip-flop start value in {library / 'common_sim.vh'}"
    common = common.replace(FF_START, 'parameter POWER_UP = 0;\n\tinitial if (POWER_UP || SRMODE == "ASYNC" '
                            '|| !$test$plusargs("random_power_up")) Q = srval;')
    cells = folder / "cells.v"
    cells.write_text(common + (library / "ccu2c_sim.vh").read_text())
    return [cells] + sorted((ROOT / "tb" / "netlist").glob("*.v")) + sorted((ROOT / "sim" / "primitives").glob("*.v"))


# NETLIST
# The image is synthesized as in flow/synth.sh, at the testbench's FFT size, and its carry
# chains are rewritten by flow/carry_ends.py as in flow/pnr.sh, so the netlist simulated is
# the one that is placed. The netlist has no parameters, so FFT_LOG2N is put back for the
# testbench's instance, with the size it was synthesized at.

def digest(*parts):
    hashed = hashlib.sha256()
    for part in parts:
        hashed.update(part.read_bytes() if isinstance(part, pathlib.Path) else str(part).encode())
    return hashed.hexdigest()[:16]


def yosys(script, folder, log, timeout):
    result = run(["yosys", "-q", "-l", str(folder / log), "-p", script], timeout)
    assert result.returncode == 0, result.stdout[-3000:] + result.stderr[-3000:]


def synthesize():
    library = pathlib.Path(run(["yosys-config", "--datdir"], 60).stdout.strip()) / "lattice"
    sources = sorted((ROOT / "rtl").rglob("*.sv"))
    names = " ".join(str(path.relative_to(ROOT)) for path in sources)
    script = (f"read_verilog -lib -specify {library}/cells_sim_ecp5.v; "
              f"read_slang -v {library}/cells_bb_ecp5.v --top jta_top -G FFT_LOG2N={FFT_LOG2N} {names}; "
              "setattr -set keep 1 c:*range_select.active_* c:*gen_stimulus*_setting* c:*gen_stimulus*seed_first* "
              "c:*gen_stimulus*.control; "
              f"synth_ecp5 -top jta_top -nowidelut -json {{folder}}/jta_top.json; "
              f"tee -q -o {{folder}}/utilization.txt stat")
    rewrite = ROOT / "flow" / "carry_ends.py"
    folder = BUILD / f"synth_{digest(script, run(['yosys', '-V'], 60).stdout, rewrite, *sources)}"
    if not (folder / "done").exists():
        folder.mkdir(parents=True, exist_ok=True)
        yosys(script.format(folder=folder), folder, "synth.log", 3000)

        placed = folder / "input.json"
        shutil.copy(folder / "jta_top.json", placed)
        result = run([sys.executable, str(rewrite), str(placed)], 600)
        assert result.returncode == 0, result.stderr[-3000:]
        (folder / "carry_ends.txt").write_text(result.stdout)
        (folder / "done").touch()

    simulated = folder / "simulated.json"
    marked = mark_power_up(folder / "input.json", simulated)
    (folder / "power_up.txt").write_text(f"{marked} flip-flops keep their start value\n")
    yosys(f"read_json {simulated}; write_verilog -noattr {folder}/synthesized.v", folder, "write.log", 1200)

    # A carry out that the rewrite cut is written as a constant x, which Verilator refuses on an output
    text = re.sub(r"\.(S0|S1|COUT)\(1'hx\)", r".\1()", (folder / "synthesized.v").read_text())
    header = text.index(");\n", text.index("module jta_top(")) + 3
    end = text.index("endmodule", header)
    netlist = folder / "jta_top.v"
    shim, instances = probes(text)
    netlist.write_text(text[:header] + f"  parameter FFT_LOG2N = {FFT_LOG2N};\n" + text[header:end] + instances
                       + text[end:] + shim)
    return netlist


def mark_power_up(placed, simulated):
    design = json.loads(placed.read_text())
    module = design["modules"]["jta_top"]
    names = {}
    for name, net in module["netnames"].items():
        for bit in net["bits"]:
            names.setdefault(bit, []).append(re.sub(r"\[.*$", "", name.split(".")[-1]))
    declared = {}
    marked = 0
    for cell in module["cells"].values():
        if cell["type"] != "TRELLIS_FF":
            continue
        source = cell["attributes"].get("src", "").split(":")[0]
        if source not in declared:
            path = ROOT / source
            text = path.read_text() if source.startswith("rtl/") and path.exists() else ""
            declared[source] = set(re.findall(r"\blogic\b[^;()]*?\b(\w+)\s*=[^=]", text))
        if declared[source] & set(names.get(cell["connections"]["Q"][0], [])):
            cell["parameters"]["POWER_UP"] = 1
            marked += 1
    simulated.write_text(json.dumps(design))
    assert marked, "no flip-flop with a power-up value found"
    return marked


# PROBES
# Where the testbench looks inside the image (dut.sdram.pins.dq_pad_out), the flattened
# netlist has only a net of that dotted name. Small modules rebuild those scopes with the
# nets as input ports, so the testbench needs no change.

def probes(text):
    widths = {}
    for path in bench():
        for name in re.findall(r"\bdut\.((?:\w+\.)+\w+)", path.read_text()):
            match = re.search(r"wire (\[\d+:\d+\] )?\\" + re.escape(name) + " ;", text)
            assert match, f"the netlist keeps no net {name} for the testbench"
            widths[name] = match.group(1) or ""
    modules = []

    def scope(path, names):
        module = "netlist_probe_" + "_".join(path)
        local = {name: name[len(".".join(path)) + 1:] for name in names}
        ports = [f"  input {widths[name]}{rest.replace('.', '__')}" for name, rest in local.items()]
        lines = [f"module {module} (", ",\n".join(ports), ");"]
        for child in sorted({rest.split(".")[0] for rest in local.values() if "." in rest}):
            below = [name for name, rest in local.items() if rest.startswith(child + ".")]
            connections = ", ".join(f".{local[name][len(child) + 1:].replace('.', '__')}"
                                    f"({local[name].replace('.', '__')})" for name in below)
            lines.append(f"  {scope(path + [child], below)} {child} ({connections});")
        modules.append("\n".join(lines + ["endmodule", ""]))
        return module

    instances = []
    for top in sorted({name.split(".")[0] for name in widths}):
        below = [name for name in widths if name.startswith(top + ".")]
        connections = ", ".join(f".{name[len(top) + 1:].replace('.', '__')}(\\{name} )" for name in below)
        instances.append(f"  {scope([top], below)} {top} ({connections});\n")
    return "\n" + "\n".join(modules), "".join(instances)


# RUNS
# The gate-level model is compiled without optimization, because at -O1 its 195 C++ files
# went at about one a minute on four cores. At -O0 the short case still runs in a minute.

def build(name, files, jobs, optimize):
    options = OPTIONS + [part for name in ("OPT_FAST", "OPT_SLOW", "OPT_GLOBAL") for part in ("-MAKEFLAGS", f"{name}={optimize}")]
    folder = BUILD / f"{name}_{digest(*options, *files)}"
    binary = folder / "Vtb_top"
    if binary.exists():
        return binary
    folder.mkdir(parents=True, exist_ok=True)
    command = ["verilator", *options, "-j", str(jobs), "--Mdir", str(folder / "obj"), "-o", str(binary)]
    result = run(command + [str(path) for path in files], 7200)
    (folder / "build.log").write_text(result.stdout + result.stderr)
    assert result.returncode == 0 and binary.exists(), f"verilator build failed, see {folder / 'build.log'}"
    return binary


# sim.run_case fixes the seed, so the runs here are started directly
def simulate(binary, name, arguments, timeout):
    dump = BUILD / "runs" / name
    if dump.exists():
        shutil.rmtree(dump)
    dump.mkdir(parents=True)
    command = [str(binary), f"+case={ROOT / 'tests' / 'cases' / CASE}", f"+dump={dump}", *arguments]
    started = time.time()
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=timeout)
    log = result.stdout + result.stderr
    (dump / "sim.log").write_text(log)
    return {"passed": result.returncode == 0 and "tb_top: PASS" in result.stdout, "log": log, "dump": dump,
            "seconds": time.time() - started}


@pytest.fixture(scope="module")
def runs(workers):
    sim.tool("yosys")
    sim.tool("verilator")
    BUILD.mkdir(parents=True, exist_ok=True)
    gates = build("gates", cell_models(BUILD) + [synthesize()] + bench(), workers, "-O0")
    design = [path for path in sim.sources(binds=False) if path not in bench() and path.name != "taps.sv"]
    reference = build("rtl", design + bench(), workers, "-O2")
    results = {}
    for seed in SEEDS:
        start = [f"+verilator+seed+{seed}", *RANDOM]
        results[f"rtl_{seed}"] = simulate(reference, f"rtl_{seed}", start, 600)
        results[f"gates_random_{seed}"] = simulate(gates, f"gates_random_{seed}", start + ["+random_power_up"], 7200)
    results["gates"] = simulate(gates, "gates", [f"+verilator+seed+{SEEDS[0]}", *RANDOM], 7200)
    (BUILD / "runs" / "seconds.txt").write_text("".join(f"{name} {result['seconds']:.0f}\n"
                                                        for name, result in results.items()))
    return results


def test_netlist_passes_short_case(runs):
    for name, result in runs.items():
        assert result["passed"], f"{name}: " + result["log"][-3000:]


def compare(runs, reference, other, dump):
    expected = (runs[reference]["dump"] / dump).read_text().splitlines()
    seen = (runs[other]["dump"] / dump).read_text().splitlines()
    assert expected, f"the {reference} run wrote no {dump}"
    first = next((index for index, (a, b) in enumerate(zip(expected, seen)) if a != b), None)
    assert first is None and len(expected) == len(seen), \
        f"{dump}: {len(expected)} lines from {reference}, {len(seen)} from {other}, first difference at line {first}"


@pytest.mark.parametrize("dump", ["host.txt", "dac.txt", "sdram.txt"])
def test_netlist_matches_rtl(runs, dump):
    compare(runs, f"rtl_{SEEDS[0]}", "gates", dump)


# The pin streams must not depend on the power-up state, in either model
@pytest.mark.parametrize("other", [f"rtl_{SEEDS[1]}"] + [f"gates_random_{seed}" for seed in SEEDS])
@pytest.mark.parametrize("dump", ["host.txt", "dac.txt", "sdram.txt"])
def test_power_up_state_is_not_seen(runs, other, dump):
    compare(runs, f"rtl_{SEEDS[0]}", other, dump)
