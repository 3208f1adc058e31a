import os
import pathlib
import shutil
import subprocess

ROOT = pathlib.Path(__file__).resolve().parents[3]
HERE = pathlib.Path(__file__).resolve().parent
BUILD = ROOT / "build" / os.environ.get("JTA_BUILD", "loop") / "vlane"
SOURCES = [
    "rtl/common/jta_pkg.sv", "rtl/channel/edge_timestamper.sv", "rtl/channel/timestamper_fraction.sv",
    "rtl/channel/timestamper_interpolator.sv", "rtl/channel/recovery_loop.sv", "rtl/stimulus/edge_reference.sv",
    "rtl/stimulus/quarter_sine_rom.sv", "rtl/spectral/cross_accumulator.sv", "rtl/spectral/accumulator_ram.sv",
    "rtl/spectral/accumulator_regs.sv", "rtl/lane/lane_framer.sv", "rtl/lane/lane_monitor.sv",
    "rtl/decimator/decimator_channel.sv", "rtl/decimator/decimator_pair.sv", "rtl/lane/jta_lane.sv",
]


def build_lane():
    verilator = shutil.which("verilator")
    assert verilator, "verilator is not installed"
    BUILD.mkdir(parents=True, exist_ok=True)
    sources = [str(ROOT / name) for name in SOURCES]
    sources += sorted(str(path) for path in (ROOT / "rtl" / "fft").glob("*.sv"))
    subprocess.run([verilator, "--binary", "--timing", "-j", "2", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                    "--top-module", "tb_jta_lane", "-O2", "--Mdir", str(BUILD / "obj_dir"),
                    str(HERE / "tb_jta_lane.sv"), *sources], check=True, cwd=BUILD, capture_output=True)
    return BUILD / "obj_dir" / "Vtb_jta_lane"


def run_lane(*options):
    result = subprocess.run([str(build_lane()), *options], capture_output=True, text=True, timeout=300)
    assert result.returncode == 0 and "DONE" in result.stdout, result.stdout + result.stderr
    print(result.stdout)
    lines = result.stdout.split("\n")
    lane = {int(address, 16): int(data, 16) for _, address, data in
            (line.split() for line in lines if line.startswith("LANE"))}
    counts = {}
    for prefix in ("KEEPS", "IDEAL"):
        fields = next(line for line in lines if line.startswith(prefix)).split()
        counts.update((name.lower(), int(value)) for name, value in zip(fields[::2], fields[1::2]))
    return lane, counts


def test_lane_keeps_pairs_through_a_tone_loss():
    lane, counts = run_lane("+cycles=40000", "+loss_start=15000", "+loss_stop=17000")
    armed, kept, lost, flagged, restarted = (lane[address] for address in range(9, 14))
    assert kept >= 40 and lost == 1 and flagged == 0 and restarted == 0
    assert counts["keeps"] == kept + lost and counts["kept"] == kept
    assert counts["bins"] == (1 << 6) * counts["keeps"]
    assert lane[0x22] & 0x83 == 0x83
    assert counts["ideal"] > 20000 and counts["wrong"] == 0


def test_lane_keeps_pairs_in_the_decimated_range():
    lane, counts = run_lane("+cycles=60000", "+decimated")
    armed, kept, lost, flagged, restarted = (lane[address] for address in range(9, 14))
    assert kept >= 3 and flagged == 0
    assert counts["keeps"] == kept + lost and counts["kept"] == kept
    assert counts["bins"] == (1 << 6) * counts["keeps"]
    assert counts["seeks"] >= 1 and counts["wrong"] == 0
