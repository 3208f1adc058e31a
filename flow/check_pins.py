#!/usr/bin/env python3
import argparse
import json
import pathlib
import re
import sys
from collections import Counter, defaultdict

ROOT = pathlib.Path(__file__).resolve().parents[1]
DATABASE = pathlib.Path("/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json")
PACKAGE = "CABGA554"
CONFIG_BANK = 8

# Bank plan: port pattern, bank, I/O standard, required pin function.
PLAN = [
    (r"clk_sample", 6, "LVDS", "LLC_GPLL0T_IN"),
    (r"adc0_dco", 6, "LVDS", "PCLKT6_1"),
    (r"adc0_(fco|d\[\d+\])", 6, "LVDS", None),
    (r"adc0_spi_\w+", 6, "LVCMOS25", None),
    (r"adc1_dco", 3, "LVDS", "PCLKT3_1"),
    (r"adc1_(fco|d\[\d+\])", 3, "LVDS", None),
    (r"adc1_spi_\w+", 3, "LVCMOS25", None),
    (r"(dac_\w+|fe_ctrl|led)(\[\d+\])?", 7, "LVCMOS33", None),
    (r"sdram_dq\[\d+\]", 0, "LVCMOS33", None),
    (r"sdram_\w+(\[\d+\])?", 1, "LVCMOS33", None),
    (r"usb_clk", 1, "LVCMOS33", "URC_GPLL1T_IN"),
    (r"usb_data\[\d+\]", 2, "LVCMOS33", None),
    (r"usb_\w+(\[\d+\])?", 1, "LVCMOS33", None),
    (r"(ext_rst_n|status_led(\[\d+\])?)", 4, "LVCMOS33", None),
]

VCCIO = {"LVCMOS33": 3.3, "LVCMOS25": 2.5, "LVCMOS18": 1.8, "LVCMOS15": 1.5, "LVCMOS12": 1.2,
         "LVDS": 2.5, "SSTL135_I": 1.35, "SSTL15_I": 1.5, "SSTL18_I": 1.8}
DIFFERENTIAL = {"LVDS", "SUBLVDS", "LVPECL33", "MLVDS25", "BLVDS25", "SLVS"}
COMPLEMENT = {"A": "B", "C": "D"}


def load_package(path):
    database = json.loads(path.read_text())
    metadata = {(m["row"], m["col"], m["pio"]): m for m in database["pio_metadata"]}
    sites = {}
    for pin, location in database["packages"][PACKAGE].items():
        key = (location["row"], location["col"], location["pio"])
        sites[pin] = dict(metadata[key], pin=pin)
    by_location = {(s["row"], s["col"], s["pio"]): pin for pin, s in sites.items()}
    return sites, by_location


def ports_from_source(path):
    # ANSI header of the top module: direction, optional type and range, names
    text = re.sub(r"//[^\n]*", "", path.read_text())
    header = re.search(r"module\s+jta_top\s*(#\s*\(.*?\))?\s*\((.*?)\);", text, re.S)
    if not header:
        raise SystemExit(f"error: no module jta_top header in {path}")
    ports = {}
    pattern = re.compile(r"(input|output|inout)\s+(?:logic|wire|reg)?\s*(?:\[(\d+):(\d+)\])?\s*(\w+)")
    for declaration in header.group(2).split(","):
        declaration = declaration.strip()
        match = pattern.fullmatch(declaration)
        if not match:
            raise SystemExit(f"error: cannot read port declaration '{declaration}'")
        direction, high, low, name = match.groups()
        ports[name] = (direction, None if high is None else (int(high), int(low)))
    return ports


def ports_from_netlist(path, top):
    module = json.loads(path.read_text())["modules"][top]
    ports = {}
    for name, port in module["ports"].items():
        width = len(port["bits"])
        ports[name] = (port["direction"], None if width == 1 else (width - 1, 0))
    return ports


def expand(ports):
    bits = {}
    for name, (direction, span) in ports.items():
        if span is None:
            bits[name] = direction
        else:
            high, low = span
            for index in range(min(high, low), max(high, low) + 1):
                bits[f"{name}[{index}]"] = direction
    return bits


def read_lpf(path):
    locates, iotypes, errors = {}, {}, []
    text = re.sub(r"#[^\n]*", "", path.read_text())
    for statement in (s.strip() for s in text.split(";")):
        if not statement:
            continue
        words = statement.split()
        if words[0] == "LOCATE":
            match = re.fullmatch(r'LOCATE\s+COMP\s+"([^"]+)"\s+SITE\s+"([^"]+)"', statement)
            if not match:
                errors.append(f"malformed statement: {statement}")
                continue
            port, site = match.groups()
            if port in locates:
                errors.append(f"{port}: located twice ({locates[port]}, {site})")
            locates[port] = site
        elif words[0] == "IOBUF":
            match = re.fullmatch(r'IOBUF\s+PORT\s+"([^"]+)"\s*(.*)', statement, re.S)
            if not match:
                errors.append(f"malformed statement: {statement}")
                continue
            attributes = dict(re.findall(r"(\w+)\s*=\s*(\S+)", match.group(2)))
            if "IO_TYPE" in attributes:
                iotypes[match.group(1)] = attributes["IO_TYPE"]
        elif words[0] in ("FREQUENCY", "BLOCK", "SYSCONFIG", "USERCODE"):
            continue
        else:
            errors.append(f"unknown statement: {statement}")
    return locates, iotypes, errors


def plan_for(port):
    for pattern, bank, iotype, function in PLAN:
        if re.fullmatch(pattern, port):
            return bank, iotype, function
    return None


def check(lpf_path, ports, database):
    sites, by_location = load_package(database)
    locates, iotypes, errors = read_lpf(lpf_path)
    bits = expand(ports)

    for port in bits:
        if port not in locates:
            errors.append(f"{port}: no LOCATE")
        if port not in iotypes:
            errors.append(f"{port}: no IO_TYPE")
    for port in sorted(set(locates) | set(iotypes)):
        if port not in bits:
            errors.append(f"{port}: constrained but not a port of jta_top")

    owner = {}
    for port, site in sorted(locates.items()):
        if site not in sites:
            errors.append(f"{port}: pin {site} is not a pin of {PACKAGE}")
            continue
        if site in owner:
            errors.append(f"{port}: pin {site} already used by {owner[site]}")
        owner[site] = port

    bank_used = Counter()
    bank_voltage = defaultdict(set)
    for port, site in sorted(locates.items()):
        if site not in sites or port not in bits:
            continue
        info = sites[site]
        bank = info["bank"]
        iotype = iotypes.get(port)
        bank_used[bank] += 1
        if bank == CONFIG_BANK:
            errors.append(f"{port}: pin {site} is in the configuration bank {CONFIG_BANK}")
        if iotype is not None:
            if iotype not in VCCIO:
                errors.append(f"{port}: unknown IO_TYPE {iotype}")
            else:
                bank_voltage[bank].add((VCCIO[iotype], port))
        plan = plan_for(port)
        if plan is None:
            errors.append(f"{port}: not in the bank plan")
            continue
        planned_bank, planned_type, function = plan
        if bank != planned_bank:
            errors.append(f"{port}: pin {site} is in bank {bank}, planned bank {planned_bank}")
        if iotype is not None and iotype != planned_type:
            errors.append(f"{port}: IO_TYPE {iotype}, planned {planned_type}")
        if function is not None and info.get("function") != function:
            errors.append(f"{port}: pin {site} is {info.get('function', 'a plain I/O')}, needs {function}")
        if iotype in DIFFERENTIAL:
            if info["pio"] not in COMPLEMENT:
                errors.append(f"{port}: differential on pin {site} (PIO {info['pio']}), "
                              "not the true side of an A/B or C/D pair")
                continue
            partner = by_location.get((info["row"], info["col"], COMPLEMENT[info["pio"]]))
            if partner is None:
                errors.append(f"{port}: complement of {site} is not bonded in {PACKAGE}")
                continue
            if partner in owner:
                errors.append(f"{port}: complement pin {partner} is used by {owner[partner]}")
            owner.setdefault(partner, port)
            bank_used[bank] += 1

    for bank, voltages in sorted(bank_voltage.items()):
        levels = sorted({v for v, _ in voltages})
        if len(levels) > 1:
            examples = ", ".join(f"{next(p for v, p in sorted(voltages) if v == level)} at {level} V"
                                 for level in levels)
            errors.append(f"bank {bank}: VCCIO clash ({examples})")

    bank_size = Counter(info["bank"] for info in sites.values())
    return errors, bank_used, bank_size, bank_voltage


def main():
    parser = argparse.ArgumentParser(description="Check the pin and bank plan of jta_top.")
    parser.add_argument("--lpf", type=pathlib.Path, default=ROOT / "constraints" / "jta.lpf")
    parser.add_argument("--top", type=pathlib.Path, default=ROOT / "rtl" / "top" / "jta_top.sv")
    parser.add_argument("--netlist", type=pathlib.Path, help="take the ports from a yosys JSON netlist")
    parser.add_argument("--database", type=pathlib.Path, default=DATABASE)
    arguments = parser.parse_args()

    for path in (arguments.lpf, arguments.database, arguments.netlist or arguments.top):
        if not path.is_file():
            print(f"error: {path} not found")
            return 1

    if arguments.netlist:
        ports = ports_from_netlist(arguments.netlist, "jta_top")
    else:
        ports = ports_from_source(arguments.top)
    errors, bank_used, bank_size, bank_voltage = check(arguments.lpf, ports, arguments.database)

    print("bank  VCCIO  used  pins")
    for bank in sorted(bank_size):
        levels = "/".join(f"{v}" for v in sorted({v for v, _ in bank_voltage.get(bank, ())})) or "-"
        print(f"{bank:4}  {levels:5}  {bank_used[bank]:4}  {bank_size[bank]:4}")
    print(f"total        {sum(bank_used.values()):4}  {sum(bank_size.values()):4}")

    for error in errors:
        print(f"error: {error}")
    print(f"{len(expand(ports))} port bits, {len(errors)} errors")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
