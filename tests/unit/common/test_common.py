import pathlib
import shutil
import subprocess

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[3]
HERE = pathlib.Path(__file__).resolve().parent
BUILD = ROOT / "build" / "top" / "common"
COMMON = ROOT / "rtl" / "common"


def run_icarus(name, testbench, sources, plusargs=(), root=COMMON):
    iverilog = shutil.which("iverilog")
    vvp = shutil.which("vvp")
    assert iverilog and vvp, "Icarus Verilog (iverilog, vvp) is not installed"
    BUILD.mkdir(parents=True, exist_ok=True)
    image = BUILD / f"{name}.vvp"
    subprocess.run([iverilog, "-g2012", "-o", str(image), str(HERE / testbench)]
                   + [str(root / source) for source in sources], check=True)
    result = subprocess.run([vvp, "-n", str(image), *plusargs],
                            capture_output=True, text=True, timeout=120)
    print(result.stdout)
    assert result.returncode == 0
    assert "ERROR" not in result.stdout
    assert "\nPASS\n" in result.stdout
    return result.stdout


@pytest.mark.parametrize("clocks", [
    ("6.25", "6.3", "1"),      # mesochronous, as capture to clk_proc
    ("4.1", "9.7", "3"),       # fast writer
    ("9.7", "4.1", "5"),       # fast reader
])
def test_async_fifo(clocks):
    wr_half, rd_half, seed = clocks
    run_icarus(f"fifo_{seed}", "tb_async_fifo.sv", ["async_fifo.sv", "reset_sync.sv"],
               [f"+wr_half={wr_half}", f"+rd_half={rd_half}", f"+seed={seed}"])


def test_synchronizers():
    run_icarus("sync", "tb_sync.sv", ["sync_pulse.sv", "sync_level.sv", "reset_sync.sv"])


@pytest.mark.parametrize("halves", [("6.25", "10.1"), ("4.1", "9.7"), ("9.7", "4.1")])
def test_pulse_across_destination_reset(halves):
    src_half, dst_half = halves
    run_icarus(f"sync_dst_reset_{src_half}_{dst_half}", "tb_sync.sv",
               ["sync_pulse.sv", "sync_level.sv", "reset_sync.sv"],
               ["+destination_resets", f"+src_half={src_half}", f"+dst_half={dst_half}"])


def test_dac_output():
    sources = ["rtl/top/jta_clocks.sv", "rtl/top/dac_output.sv", "rtl/common/async_fifo.sv",
               "rtl/common/reset_sync.sv", "rtl/common/sync_level.sv"]
    sources += [str(path.relative_to(ROOT)) for path in sorted((ROOT / "sim" / "primitives").glob("*.v"))]
    run_icarus("dac", "tb_dac.sv", sources, root=ROOT)
