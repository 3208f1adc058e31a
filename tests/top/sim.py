import hashlib
import os
import pathlib
import shutil
import subprocess
import time

ROOT = pathlib.Path(__file__).resolve().parents[2]
BUILD = ROOT / "build" / os.environ.get("JTA_BUILD", "verif")
PACKAGE = ROOT / "rtl" / "common" / "jta_pkg.sv"
TESTBENCH = ["tb/sdram_device.sv", "tb/sdram_board.sv", "tb/adc_source.sv", "tb/host_chip.sv", "tb/taps.sv", "tb/tb_top.sv"]
BINDS = "tb/binds.sv"


class ToolMissing(RuntimeError):
    pass


def tool(name):
    path = shutil.which(name)
    if path is None:
        raise ToolMissing(f"{name} not found on PATH")
    return path


def sources(binds=True):
    # JTA_RTL names another checkout of the design, for a run against a snapshot
    design = pathlib.Path(os.environ.get("JTA_RTL", ROOT))
    package = design / PACKAGE.relative_to(ROOT)
    rtl = sorted(p for p in (design / "rtl").rglob("*.sv") if p != package)
    primitives = sorted((design / "sim" / "primitives").glob("*.v")) + sorted((design / "sim" / "primitives").glob("*.sv"))
    bench = TESTBENCH + ([BINDS] if binds else [])
    return [package] + rtl + primitives + [ROOT / name for name in bench]


def _key(files, options):
    digest = hashlib.sha256(" ".join(options).encode())
    for path in files:
        digest.update(str(path).encode())
        digest.update(path.read_bytes())
    return digest.hexdigest()[:16]


def capture_sources():
    """The SDRAM capture alone with the device model, for the full-length capture run."""
    design = pathlib.Path(os.environ.get("JTA_RTL", ROOT))
    rtl = sorted((design / "rtl" / "sdram").glob("*.sv")) + sorted((design / "rtl" / "common").glob("*.sv"))
    primitives = sorted((design / "sim" / "primitives").glob("*.v"))
    return rtl + primitives + [ROOT / name for name in ("tb/sdram_device.sv", "tb/sdram_board.sv", "tb/taps.sv", "tb/tb_capture.sv")]


def build_verilator(fft_log2n=8, jobs=3, top="tb_top"):
    tool("verilator")
    files = sources() if top == "tb_top" else capture_sources()
    parameters = [f"-GFFT_LOG2N={fft_log2n}"] if top == "tb_top" else []
    options = ["--binary", "--timing", "--timescale", "1ps/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--x-assign", "unique", "--x-initial", "unique", "-O3",
               "--top-module", top, *parameters, "-CFLAGS", "-O2"]
    out = BUILD / f"verilator_{_key(files, options)}"
    binary = out / f"V{top}"
    if binary.exists():
        return binary
    out.mkdir(parents=True, exist_ok=True)
    command = ["verilator", *options, "-j", str(jobs), "--Mdir", str(out / "obj"), "-o", str(binary)]
    command += [str(p) for p in files]
    started = time.time()
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    (out / "build.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0 or not binary.exists():
        raise RuntimeError(f"verilator build failed, see {out / 'build.log'}\n{result.stderr[-3000:]}")
    (out / "build_seconds").write_text(f"{time.time() - started:.0f}\n")
    return binary


def build_icarus(fft_log2n=8):
    tool("iverilog")
    tool("vvp")
    files = sources(binds=False)
    options = ["-g2012", f"-Ptb_top.FFT_LOG2N={fft_log2n}", "-s", "tb_top"]
    out = BUILD / f"icarus_{_key(files, options)}"
    image = out / "tb_top.vvp"
    if image.exists():
        return image
    out.mkdir(parents=True, exist_ok=True)
    command = ["iverilog", *options, "-o", str(image)] + [str(p) for p in files]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    (out / "build.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        raise RuntimeError(f"iverilog build failed, see {out / 'build.log'}\n{result.stderr[-3000:]}")
    return image


def run_case(binary, case_dir, dump_dir, simulator="verilator", timeout=1800, extra=()):
    dump_dir = pathlib.Path(dump_dir)
    if dump_dir.exists():
        shutil.rmtree(dump_dir)
    dump_dir.mkdir(parents=True)
    arguments = [f"+case={case_dir}", f"+dump={dump_dir}", *extra]
    if simulator == "verilator":
        command = [str(binary), *arguments, "+verilator+seed+7", "+verilator+rand+reset+2"]
    else:
        command = [tool("vvp"), "-n", str(binary), *arguments]
    started = time.time()
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=timeout)
    seconds = time.time() - started
    (dump_dir / "sim.log").write_text(result.stdout + result.stderr)
    passed = result.returncode == 0 and "tb_top: PASS" in result.stdout
    return {"passed": passed, "seconds": seconds, "log": result.stdout + result.stderr, "dump": dump_dir}
