import argparse
import collections
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from placement_png import group_of  # noqa: E402

# nextpnr-ecp5 puts a feed-in CCU2C ahead of every chain whose carry in is a net, the constant nets included, and
# a feed-out CCU2C after a carry out that is connected, even when nothing reads it. Each feed is two logic cells.
FEED = re.compile(r"^\\?\$nextpnr_CCU2C_\d+\$CCU2_COMB([01])$")
CONSTANTS = ("$PACKER_GND_NET", "$PACKER_VCC_NET")
KINDS = ("constant carry-in", "carry-in from logic", "unread carry-out", "carry-out used as logic",
         "carry-out used inside the chain")


def source_line(cell):
    # first location of the src attribute, without the column range
    src = cell.get("attributes", {}).get("src", "")
    first = src.split("|")[0]
    match = re.match(r"(.*?):(\d+)", first)
    return "%s:%s" % match.groups() if match else "(no src)"


def net_of(cell, port):
    bits = cell["connections"].get(port, []) if cell else []
    return bits[0] if bits and isinstance(bits[0], int) else None


def top_module(path):
    design = json.load(open(path))
    modules = list(design["modules"].values())
    return ([m for m in modules if m.get("attributes", {}).get("top")] or modules)[0]


def classify(module):
    cells = module["cells"]
    names = {}
    for name, net in module.get("netnames", {}).items():
        for bit in net["bits"]:
            if isinstance(bit, int) and (bit not in names or names[bit].startswith("$")):
                names[bit] = name

    # drivers and readers of every net
    drivers, readers = {}, collections.defaultdict(list)
    for name, cell in cells.items():
        directions = cell.get("port_directions", {})
        for port, bits in cell["connections"].items():
            for bit in bits:
                if not isinstance(bit, int):
                    continue
                if directions.get(port) == "output":
                    drivers[bit] = name
                else:
                    readers[bit].append(name)

    # carry chains, each a run of logic cells joined from FCO to FCI
    chain_of = {}
    for name, cell in cells.items():
        if cell["type"] != "TRELLIS_COMB" or name in chain_of or net_of(cell, "FCI") in drivers:
            continue
        run, cursor = len(chain_of), name
        while cursor and cursor not in chain_of:
            chain_of[cursor] = run
            following = readers.get(net_of(cells[cursor], "FCO"), [])
            cursor = following[0] if following else None
    length = collections.Counter(chain_of[name] for name in chain_of if not FEED.match(name))

    feeds = []
    for name, cell in cells.items():
        match = FEED.match(name)
        if not match or match.group(1) != "0":
            continue
        upper = cells.get(name[:-1] + "1")
        if net_of(cell, "A") is None:
            # feed-out, the chain's carry leaves as this cell's sum
            chain = drivers.get(net_of(cell, "FCI"))
            logic = net_of(cell, "F")
            following = readers.get(net_of(upper, "FCO"), [])
            if following and not FEED.match(following[0]):
                kind = KINDS[4]
            else:
                kind = KINDS[3] if readers.get(logic) else KINDS[2]
        else:
            # feed-in, logic enters on A and leaves as the carry of the upper half
            following = readers.get(net_of(upper, "FCO"), [])
            chain = following[0] if following else None
            logic = net_of(cell, "A")
            kind = KINDS[0] if names.get(logic) in CONSTANTS else KINDS[1]
        if chain is None or FEED.match(chain):
            continue
        feeds.append({
            "kind": kind,
            "unit": group_of(chain),
            "source": source_line(cells[chain]),
            "net": names.get(logic, ""),
            "length": length[chain_of.get(chain)] // 2,
        })
    return feeds


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("packed", help="netlist written by nextpnr-ecp5 --pack-only --write")
    parser.add_argument("--top", type=int, default=30, help="source lines to list")
    parser.add_argument("--units", action="store_true", help="list the source lines of every unit as well")
    args = parser.parse_args()

    module = top_module(args.packed)
    feeds = classify(module)
    comb = sum(cell["type"] == "TRELLIS_COMB" for cell in module["cells"].values())
    if not feeds:
        raise SystemExit("no carry feed cells found in %s" % args.packed)

    # totals
    by_kind = collections.Counter(feed["kind"] for feed in feeds)
    print("%d TRELLIS_COMB, %d of them in %d feed CCU2C" % (comb, 2 * len(feeds), len(feeds)))
    for kind in KINDS:
        print("%7d  %s" % (2 * by_kind[kind], kind))

    # per unit
    print("\nfeed cells per unit (constant in, logic in, unread out, used out, used inside)")
    units = collections.defaultdict(collections.Counter)
    for feed in feeds:
        units[feed["unit"]][feed["kind"]] += 2
    for unit, counts in sorted(units.items(), key=lambda item: -sum(item[1].values())):
        print("%7d  %-32s %s" % (sum(counts.values()), unit, " ".join("%5d" % counts[kind] for kind in KINDS)))

    # per source line
    def listing(selected, number):
        lines = collections.defaultdict(collections.Counter)
        example = {}
        for feed in selected:
            lines[feed["source"]][feed["kind"]] += 2
            example.setdefault(feed["source"], feed)
        ranked = sorted(lines.items(), key=lambda item: -sum(item[1].values()))[:number]
        for source, counts in ranked:
            kinds = ", ".join("%s %d" % (kind, counts[kind]) for kind in KINDS if counts[kind])
            print("%7d  %-44s %3d CCU2C  %s  (%s)" % (
                sum(counts.values()), source, example[source]["length"], kinds, example[source]["net"][:60]))

    print("\nfeed cells per source line, all copies, with the chain length of one of them")
    listing(feeds, args.top)
    if args.units:
        for unit in sorted(units):
            print("\n%s" % unit)
            listing([feed for feed in feeds if feed["unit"] == unit], 1000)


if __name__ == "__main__":
    main()
