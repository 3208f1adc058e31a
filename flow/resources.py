import argparse
import collections
import json
import os
import re
import sys

KINDS = ("LUT4", "CCU2C", "TRELLIS_DPR16X4", "TRELLIS_FF", "DP16KD", "MULT18X18D")

# Logic sites per cell, as nextpnr packs them into TRELLIS_COMB. A distributed
# RAM takes four LUTs for its data and two for its write port.
SITES = {"LUT4": 1, "CCU2C": 2, "TRELLIS_DPR16X4": 6}

# Unit of an instance path, first match wins. The budget columns are LUT, EBR
# and multipliers for all copies of the unit.
UNITS = [
    ("capture", "Capture and lane alignment", r"adc[01]\b", (1800, 0, 0)),
    ("timestamper", "Timestamper", r"gen_lane\[\d\]\.lane_unit\.g_channel\[\d\]\.timestamper\b", (8000, 4, 8)),
    ("recovery", "Recovery and TIE", r"gen_lane\[\d\]\.lane_unit\.g_channel\[\d\]\.loop\b", (8000, 0, 8)),
    ("decimator", "Decimator", r"(gen_lane\[\d\]\.lane_unit\.range_select|range)\b", (5000, 8, 8)),
    ("stimulus", "Stimulus and edge-grid references",
     r"(gen_stimulus\[\d\]\.stimulus|gen_lane\[\d\]\.lane_unit\.g_channel\[\d\]\.reference)\b", (3500, 6, 8)),
    ("fft", "FFT engines", r"gen_lane\[\d\]\.lane_unit\.g_channel\[\d\]\.fft\b", (17000, 56, 36)),
    ("accumulator", "Accumulators",
     r"gen_lane\[\d\]\.lane_unit\.(g_channel\[\d\]\.accumulator|accumulator_registers)\b", (5000, 48, 20)),
    ("transfer", "Transfer, sweep and mask", r"(transfer|sweep)\b", (3000, 6, 6)),
    ("host", "Host bridge, registers, SDRAM capture", r"(host|sdram|usb)\b", (5000, 8, 0)),
    ("lane", "Lane framer, monitor and lane glue", r"gen_lane\[\d\]\.lane_unit\b", None),
    ("other", "Clocks, resets, DAC output and top-level glue", r".*", None),
]


def strip(name):
    return name[1:] if name.startswith("\\") else name


def design_modules(netlist):
    # cell library modules come in as black or white boxes
    return {strip(name): module for name, module in netlist["modules"].items()
            if not {"blackbox", "whitebox"} & set(module.get("attributes", {}))}


def count_hierarchy(netlist, top):
    modules = design_modules(netlist)
    if top not in modules:
        sys.exit("resources: no module %s in the netlist" % top)
    counts = collections.defaultdict(collections.Counter)
    instances = collections.Counter()

    def walk(module_name, path):
        instances[module_name] += 1
        for cell_name, cell in modules[module_name]["cells"].items():
            kind = strip(cell["type"])
            if kind in modules:
                instance = strip(cell_name)
                walk(kind, instance if not path else path + "." + instance)
            else:
                counts[path][kind] += 1

    walk(top, "")
    return counts, instances


def count_flat(netlist, top):
    modules = design_modules(netlist)
    if top not in modules:
        sys.exit("resources: no module %s in the flat netlist" % top)
    submodules = [strip(cell["type"]) for cell in modules[top]["cells"].values() if strip(cell["type"]) in modules]
    if submodules:
        sys.exit("resources: the flat netlist still has instances of " + ", ".join(sorted(set(submodules))))
    return collections.Counter(strip(cell["type"]) for cell in modules[top]["cells"].values())


def unit_of(path):
    for key, _, pattern, _ in UNITS:
        if re.match(pattern, path):
            return key
    raise ValueError(path)


def sites(counter):
    return sum(SITES[kind] * counter[kind] for kind in SITES)


def glue_kind(name, cell, ports):
    kind = cell["type"]
    first = re.split(r"[./\[$]", name)[0]
    if kind in ("TRELLIS_IO", "IOLOGIC", "SIOLOGIC") or "$tr_io" in name:
        return "I/O cells and their tristate inverters"
    if kind in ("DCCA", "EHXPLLL", "ECLKSYNCB", "CLKDIVF", "TRELLIS_ECLKBUF"):
        return "clock network cells"
    if name.startswith("$nextpnr_CCU2C"):
        return "carry feed-in and feed-out cells that nextpnr adds to the chains"
    if name.startswith("$"):
        return "other anonymous cells"
    if first in ports or re.sub(r"_(LUT4|TRELLIS_FF|CCU2C).*", "", name) in ports:
        return "cells named after the top-level port net that they drive or read"
    if "." not in name.split("$")[0]:
        return "cells of the top level"
    return "cells of the instance %s" % first


def glue(path):
    sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
    from placement_png import group_of

    design = json.load(open(path))
    modules = list(design["modules"].values())
    module = ([m for m in modules if m.get("attributes", {}).get("top")] or modules)[0]
    ports = set(module.get("ports", {}))
    unassigned = "clocks, pins and glue"

    # neighbours through shared nets, skipping the clock, reset and constant nets
    cells_on = collections.defaultdict(list)
    for name, cell in module["cells"].items():
        for bits in cell["connections"].values():
            for bit in bits:
                if isinstance(bit, int):
                    cells_on[bit].append(name)
    owner = {name: group_of(name) for name in module["cells"]}
    glue_cells = [name for name, group in owner.items() if group == unassigned]
    for _ in range(50):
        changed = 0
        for name in glue_cells:
            if owner[name] != unassigned:
                continue
            votes = collections.Counter()
            for bits in module["cells"][name]["connections"].values():
                for bit in bits:
                    if isinstance(bit, int) and len(cells_on[bit]) < 64:
                        votes.update(owner[other] for other in cells_on[bit] if owner[other] != unassigned)
            if votes:
                owner[name] = votes.most_common(1)[0][0]
                changed += 1
        if not changed:
            break

    # kinds and the unit that their neighbours belong to
    kinds = collections.Counter()
    owners = collections.defaultdict(collections.Counter)
    for name in glue_cells:
        kind = glue_kind(name, module["cells"][name], ports)
        kinds[kind] += 1
        owners[kind][owner[name] if owner[name] != unassigned else "no unit"] += 1

    print("%d cells in the group '%s' of flow/placement_png.py" % (len(glue_cells), unassigned))
    for kind, number in kinds.most_common():
        print("%7d  %s" % (number, kind))
        for unit, count in owners[kind].most_common(6):
            print("%16d  beside %s" % (count, unit))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("hierarchical", nargs="?", help="netlist of synth_ecp5 -noflatten")
    parser.add_argument("--glue", help="packed or routed netlist of nextpnr: list its unassigned cells by kind")
    parser.add_argument("--flat", help="netlist of the flat synthesis, for the totals")
    parser.add_argument("--top", default="jta_top")
    parser.add_argument("--rst", action="store_true", help="print the table as reStructuredText")
    args = parser.parse_args()
    if args.glue:
        glue(args.glue)
        return
    if not args.hierarchical:
        parser.error("a hierarchical netlist or --glue is needed")

    counts, instances = count_hierarchy(json.load(open(args.hierarchical)), args.top)
    shared = [name for name, number in instances.items() if number > 1]
    if shared:
        print("note: modules instantiated more than once are counted per instance: " + ", ".join(sorted(shared)))

    # UNIT TOTALS
    units = {key: collections.Counter() for key, _, _, _ in UNITS}
    for path, counter in counts.items():
        units[unit_of(path)].update(counter)
    total = collections.Counter()
    for counter in units.values():
        total.update(counter)

    rows = []
    for key, title, _, budget in UNITS:
        counter = units[key]
        others = sorted((kind, n) for kind, n in counter.items() if kind not in KINDS)
        rows.append([title] + [counter[kind] for kind in KINDS] + [sites(counter)]
                    + (list(budget) if budget else [None, None, None])
                    + [", ".join("%d %s" % (n, kind) for kind, n in others)])
    budget_total = [sum(b[i] for _, _, _, b in UNITS if b) for i in range(3)]
    rows.append(["Total"] + [total[kind] for kind in KINDS] + [sites(total)] + budget_total + [""])

    header = ["Unit"] + list(KINDS) + ["LUT sites", "Budget LUT", "Budget EBR", "Budget mult", "Other cells"]
    if args.rst:
        print(".. list-table::\n   :header-rows: 1\n")
        for row in [header[:-1]] + [row[:-1] for row in rows]:
            cells = ["" if value is None else ("{:,}".format(value) if isinstance(value, int) else value)
                     for value in row]
            print("   * - " + cells[0])
            for value in cells[1:]:
                print("     - " + value)
        print()
        for row in rows:
            if row[-1]:
                print("- %s: %s" % (row[0], row[-1]))
    else:
        print("%-46s" % header[0] + "".join("%16s" % name for name in header[1:-1]))
        for row in rows:
            print("%-46s" % row[0] + "".join("%16s" % ("" if v is None else v) for v in row[1:-1]))
            if row[-1]:
                print("%-46s%s" % ("", row[-1]))

    # FLAT COMPARISON
    if args.flat:
        flat = count_flat(json.load(open(args.flat)), args.top)
        print()
        print("%-18s%12s%12s%12s" % ("cell", "hierarchy", "flat", "difference"))
        for kind in KINDS:
            print("%-18s%12d%12d%12d" % (kind, total[kind], flat[kind], total[kind] - flat[kind]))
        print("%-18s%12d%12d%12d" % ("LUT sites", sites(total), sites(flat), sites(total) - sites(flat)))


if __name__ == "__main__":
    main()
