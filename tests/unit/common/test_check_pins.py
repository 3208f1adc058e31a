import pathlib
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[3]
SCRIPT = ROOT / "flow" / "check_pins.py"
LPF = ROOT / "constraints" / "jta.lpf"
BUILD = ROOT / "build" / "top" / "pins"


def run(lpf):
    return subprocess.run([sys.executable, str(SCRIPT), "--lpf", str(lpf)],
                          capture_output=True, text=True)


def test_committed_plan():
    result = run(LPF)
    print(result.stdout)
    assert result.returncode == 0


# Each planted fault must be reported with the quoted text.
FAULTS = {
    "non_pair": ('SITE "K2";', 'SITE "J1";', "not the true side"),
    "wrong_bank": ('LOCATE COMP "led[0]" SITE "L5";', 'LOCATE COMP "led[0]" SITE "B23";', "planned bank 7"),
    "duplicate": ('LOCATE COMP "usb_be[3]" SITE "A23";', 'LOCATE COMP "usb_be[3]" SITE "D22";', "already used"),
    "unknown_pin": ('SITE "AA24";', 'SITE "AA27";', "is not a pin"),
    "clash": ('IOBUF PORT "adc1_spi_csn" IO_TYPE=LVCMOS25', 'IOBUF PORT "adc1_spi_csn" IO_TYPE=LVCMOS33', "VCCIO clash"),
    "missing": ('LOCATE COMP "sdram_a[12]"', '# LOCATE COMP "sdram_a[12]"', "sdram_a[12]: no LOCATE"),
    "pair_taken": ('LOCATE COMP "adc0_spi_sclk" SITE "U6";', 'LOCATE COMP "adc0_spi_sclk" SITE "L3";', "used by"),
}


@pytest.mark.parametrize("fault", sorted(FAULTS))
def test_planted_fault(fault):
    original, replacement, message = FAULTS[fault]
    text = LPF.read_text()
    assert original in text
    BUILD.mkdir(parents=True, exist_ok=True)
    bad = BUILD / f"{fault}.lpf"
    bad.write_text(text.replace(original, replacement, 1))
    result = run(bad)
    print(result.stdout)
    assert result.returncode == 1
    assert message in result.stdout


def test_missing_database():
    result = subprocess.run([sys.executable, str(SCRIPT), "--database", str(BUILD / "absent.json")],
                            capture_output=True, text=True)
    assert result.returncode == 1
