import hashlib
import pathlib
import re
import subprocess

import pytest

from top import sim

ROOT = pathlib.Path(__file__).resolve().parent.parent
BUILD = ROOT / "build" / "netlist"
CASE = "locked_40m"
FFT_LOG2N = 8
# Both models start from zeros, as the device's flip-flops do after configuration. From a
# random start the RTL run's DAC stream began one sample later, and the two runs no longer
# compared word for word (runs/netlist-smoke.md).
OPTIONS = ["--binary", "--timing", "--timescale", "1ps/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
           "--x-assign", "0", "--x-initial", "0", "--top-module", "tb_top", f"-GFFT_LOG2N={FFT_LOG2N}"]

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
    cells = folder / "cells.v"
    cells.write_text(common + (library / "ccu2c_sim.vh").read_text())
    return [cells] + sorted((ROOT / "tb" / "netlist").glob("*.v")) + sorted((ROOT / "sim" / "primitives").glob("*.v"))


# NETLIST
# The image is synthesized as in flow/synth.sh, at the testbench's FFT size, and written as
# Verilog. The netlist has no parameters, so FFT_LOG2N is put back for the testbench's
# instance, with the size it was synthesized at.

def digest(*parts):
    hashed = hashlib.sha256()
    for part in parts:
        hashed.update(part.read_bytes() if isinstance(part, pathlib.Path) else str(part).encode())
    return hashed.hexdigest()[:16]


def synthesize():
    library = pathlib.Path(run(["yosys-config", "--datdir"], 60).stdout.strip()) / "lattice"
    sources = sorted((ROOT / "rtl").rglob("*.sv"))
    names = " ".join(str(path.relative_to(ROOT)) for path in sources)
    script = (f"read_verilog -lib -specify {library}/cells_sim_ecp5.v; "
              f"read_slang -v {library}/cells_bb_ecp5.v --top jta_top -G FFT_LOG2N={FFT_LOG2N} {names}; "
              f"synth_ecp5 -top jta_top -nowidelut; tee -q -o {{folder}}/utilization.txt stat; "
              f"write_verilog -noattr {{folder}}/synthesized.v")
    folder = BUILD / f"synth_{digest(script, run(['yosys', '-V'], 60).stdout, *sources)}"
    if not (folder / "done").exists():
        folder.mkdir(parents=True, exist_ok=True)
        result = run(["yosys", "-q", "-l", str(folder / "synth.log"), "-p", script.format(folder=folder)], 3000)
        assert result.returncode == 0, result.stdout[-3000:] + result.stderr[-3000:]
        (folder / "done").touch()

    text = (folder / "synthesized.v").read_text()
    header = text.index(");\n", text.index("module jta_top(")) + 3
    end = text.index("endmodule", header)
    netlist = folder / "jta_top.v"
    shim, instances = probes(text)
    netlist.write_text(text[:header] + f"  parameter FFT_LOG2N = {FFT_LOG2N};\n" + text[header:end] + instances
                       + text[end:] + shim)
    return netlist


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


@pytest.fixture(scope="module")
def runs(workers):
    sim.tool("yosys")
    sim.tool("verilator")
    BUILD.mkdir(parents=True, exist_ok=True)
    gates = build("gates", cell_models(BUILD) + [synthesize()] + bench(), workers, "-O0")
    design = [path for path in sim.sources(binds=False) if path not in bench() and path.name != "taps.sv"]
    reference = build("rtl", design + bench(), workers, "-O2")
    case = ROOT / "tests" / "cases" / CASE
    return {"gates": sim.run_case(gates, case, BUILD / "runs" / "gates", timeout=7200),
            "rtl": sim.run_case(reference, case, BUILD / "runs" / "rtl", timeout=600)}


def test_netlist_passes_short_case(runs):
    assert runs["rtl"]["passed"], runs["rtl"]["log"][-3000:]
    assert runs["gates"]["passed"], runs["gates"]["log"][-3000:]


@pytest.mark.parametrize("dump", ["host.txt", "dac.txt", "sdram.txt"])
def test_netlist_matches_rtl(runs, dump):
    rtl = (runs["rtl"]["dump"] / dump).read_text().splitlines()
    gates = (runs["gates"]["dump"] / dump).read_text().splitlines()
    assert rtl, f"the RTL run wrote no {dump}"
    first = next((index for index, (a, b) in enumerate(zip(rtl, gates)) if a != b), None)
    assert first is None and len(rtl) == len(gates), \
        f"{dump}: {len(rtl)} RTL lines, {len(gates)} netlist lines, first difference at line {first}"
