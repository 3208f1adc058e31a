import argparse
import collections
import json

# A CCU2C half adds its LUT4 (propagate) to the carry and passes either the carry or its LUT2 (generate) on.
# A half whose LUT4 is 0 and whose LUT2 is A0 starts a chain with A0 as its carry, whatever arrives from the
# slice before it. nextpnr-ecp5 builds such a start from a whole CCU2C, two logic cells, for every chain
# whose carry in is connected, constants included. It also ends every chain whose last carry out is
# connected with a feed-out CCU2C, even when nothing reads that carry.
CARRY_START = "0000000000001010"
HALF_PORTS = ("A", "B", "C", "D", "S")


def readers_of(module):
    readers = collections.Counter()
    for cell in module["cells"].values():
        directions = cell.get("port_directions", {})
        for port, bits in cell["connections"].items():
            if directions.get(port) != "output":
                readers.update(bit for bit in bits if isinstance(bit, int))
    for port in module.get("ports", {}).values():
        readers.update(bit for bit in port["bits"] if isinstance(bit, int))
    for net in module.get("netnames", {}).values():
        if net.get("attributes", {}).get("keep"):
            readers.update(bit for bit in net["bits"] if isinstance(bit, int))
    return readers


def unread(readers, bits):
    return len(bits) == 1 and (bits[0] == "x" or isinstance(bits[0], int) and readers[bits[0]] == 0)


def chains_of(module, readers):
    carries = {name: cell for name, cell in module["cells"].items() if cell["type"] == "CCU2C"}
    next_cell = {}
    for name, cell in carries.items():
        bit = cell["connections"]["CIN"][0]
        if isinstance(bit, int):
            next_cell[bit] = name
    chained = set()
    for cell in carries.values():
        bit = cell["connections"]["COUT"][0]
        if bit in next_cell:
            chained.add(next_cell[bit])
    for head in carries:
        if head in chained:
            continue
        chain = [head]
        while carries[chain[-1]]["connections"]["COUT"][0] in next_cell:
            chain.append(next_cell[carries[chain[-1]]["connections"]["COUT"][0]])
        yield [carries[name] for name in chain]


def half(cell, index):
    connections, parameters = cell["connections"], cell["parameters"]
    return ({port: connections.get("%s%d" % (port, index), ["x"]) for port in HALF_PORTS},
            parameters["INIT%d" % index], parameters.get("INJECT1_%d" % index, "YES"))


def place(cell, index, content):
    ports, init, inject = content
    for port in HALF_PORTS:
        cell["connections"]["%s%d" % (port, index)] = ports[port]
    cell["parameters"]["INIT%d" % index] = init
    cell["parameters"]["INJECT1_%d" % index] = inject


def fold_head(chain, readers):
    # Only a chain whose inner carries feed nothing but the next cell and whose last half is free can move
    # up by one half, with the carry in taken into its first half.
    if any(readers[cell["connections"]["COUT"][0]] != 1 for cell in chain[:-1]):
        return False
    last = chain[-1]["connections"]
    if not unread(readers, last["COUT"]) or not unread(readers, last["S1"]):
        return False
    halves = [half(cell, index) for cell in chain for index in (0, 1)]
    carry_in = chain[0]["connections"]["CIN"]
    start = ({"A": carry_in, "B": ["1"], "C": ["1"], "D": ["1"], "S": ["x"]}, CARRY_START, "NO")
    for position, content in enumerate([start] + halves[:-1]):
        place(chain[position // 2], position % 2, content)
    chain[0]["connections"]["CIN"] = ["x"]
    chain[-1]["connections"]["COUT"] = ["x"]
    return True


def rewrite(design, top):
    module = design["modules"].get(top)
    if module is None:
        raise SystemExit("carry_ends: no module %s in the netlist" % top)
    readers = readers_of(module)
    folded = cut = 0
    for chain in chains_of(module, readers):
        if fold_head(chain, readers):
            folded += 1
        elif unread(readers, chain[-1]["connections"]["COUT"]):
            chain[-1]["connections"]["COUT"] = ["x"]
            cut += 1
    return folded, cut


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="JSON netlist of synth_ecp5, rewritten in place")
    parser.add_argument("--top", default="jta_top")
    args = parser.parse_args()

    design = json.load(open(args.netlist))
    folded, cut = rewrite(design, args.top)
    json.dump(design, open(args.netlist, "w"))
    print("carry_ends: %d chains start in their own first half, %d more lose an unread carry out (%s)"
          % (folded, cut, args.top))


if __name__ == "__main__":
    main()
