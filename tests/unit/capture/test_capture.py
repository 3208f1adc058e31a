import pathlib
import shutil
import subprocess
import sys

import numpy as np
import pytest

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

from jta.capture import match_epoch  # noqa: E402

HERE = pathlib.Path(__file__).resolve().parent
BUILD = ROOT / "build" / "top" / "capture"
SAMPLES = 28000

SOURCES = [
    ROOT / "rtl" / "common" / "jta_pkg.sv",
    HERE / "tb_capture.sv",
    ROOT / "rtl" / "top" / "jta_clocks.sv",
    *sorted((ROOT / "rtl" / "capture").glob("*.sv")),
    ROOT / "rtl" / "common" / "reset_sync.sv",
    ROOT / "rtl" / "common" / "sync_level.sv",
    ROOT / "rtl" / "common" / "async_fifo.sv",
    *sorted((ROOT / "sim" / "primitives").glob("*.v")),
]

# Events of the testbench scenario, in ADC samples, and what each must cause.
LOSS = (6000, 800)
GLITCH = 12000
SLOW = (16000, 2400)
DELAY_WRITE = 21000
PROC_RESET = 23500


def simulate(skew):
    iverilog = shutil.which("iverilog")
    vvp = shutil.which("vvp")
    assert iverilog and vvp, "Icarus Verilog (iverilog, vvp) is not installed"
    BUILD.mkdir(parents=True, exist_ok=True)

    generator = np.random.default_rng(20261221)
    channel_a = generator.integers(-512, 512, SAMPLES)
    channel_b = generator.integers(-512, 512, SAMPLES)
    with open(BUILD / "vectors.hex", "w") as vectors:
        for a, b in zip(channel_a, channel_b):
            vectors.write(f"{((int(a) & 1023) << 10) | (int(b) & 1023):05x}\n")

    subprocess.run([iverilog, "-g2012", "-o", str(BUILD / "capture.vvp")] + [str(s) for s in SOURCES],
                   check=True)
    log = BUILD / f"capture_{skew}.log"
    subprocess.run([vvp, "-n", str(BUILD / "capture.vvp"), f"+vectors={BUILD / 'vectors.hex'}",
                    f"+log={log}", f"+samples={SAMPLES}", f"+skew={skew}"], check=True, timeout=600,
                   stdout=subprocess.DEVNULL)
    return channel_a, channel_b, log.read_text().splitlines()


def parse(lines):
    epochs, ups, registers = [], [], {}
    for line in lines:
        fields = line.split()
        if fields[0] == "word":
            cycle, sample, epoch, index, a0, a1, b0, b1, up = (int(x) for x in fields[1:])
            if epoch:
                epochs.append([])
            assert epochs, "stream word before the first epoch pulse"
            epochs[-1].append((cycle, sample, index, a0, a1, b0, b1))
        elif fields[0] == "up":
            ups.append((int(fields[2]), int(fields[3])))
        else:
            registers[fields[0]] = [int(x) for x in fields[1:]]
    return epochs, ups, registers


# A data skew of half a DCO period moves the first bit of each sample onto the
# other DCO edge, so the aligner must take the slipped window.
@pytest.mark.parametrize("skew, slip", [(0, 0), (3125, 1)])
def test_capture_against_model(skew, slip):
    channel_a, channel_b, lines = simulate(skew)
    epochs, ups, registers = parse(lines)

    # one epoch at start-up and one after each event
    assert len(epochs) == 6, f"{len(epochs)} epochs"

    latencies = []
    for number, words in enumerate(epochs):
        cycles = np.array([w[0] for w in words])
        indices = np.array([w[2] for w in words])
        samples = np.array([w[3:] for w in words])
        assert (np.diff(cycles) == 1).all(), f"epoch {number}: gap in the stream"
        assert (indices == 2 * np.arange(len(words))).all(), f"epoch {number}: index sequence"

        # Channels A and B share the start index, so their latency is equal.
        sent = words[0][1]
        start, misses = match_epoch(samples, channel_a, channel_b, (sent - 64, sent + 1))
        assert start is not None, f"epoch {number}: first word not found in the model"
        assert misses == 0, f"epoch {number}: {misses} words differ from the model"
        latencies.append(sent - start)
        print(f"epoch {number}: {len(words)} words from sample {start}, "
              f"latency {sent - start} samples")

    # every event drops the stream before the next epoch
    falls = [sample for sample, up in ups if up == 0]
    for event in (LOSS[0], GLITCH, SLOW[0], DELAY_WRITE, PROC_RESET):
        assert any(event <= fall < event + 2000 for fall in falls), f"no drop after sample {event}"
    assert any(LOSS[0] <= fall < LOSS[0] + 32 for fall in falls), "DCO loss seen late"

    spi_seen, spi_register = registers["spi"]
    assert spi_seen == 0x1401A5
    assert spi_register & 0xFF == 0xA5
    assert registers["dco_losses"] == [1]
    assert registers["faults"] == [1]
    assert registers["retrains"] == [3]
    assert registers["delay3"] == [12]
    # a tap written in the first cycle after the clk_proc reset is taken
    assert registers["first_write"] == [5]
    assert registers["status"][0] & 0x7 == 0x7
    assert (registers["status"][0] >> 3) & 1 == slip
    assert max(latencies) - min(latencies) <= 4
