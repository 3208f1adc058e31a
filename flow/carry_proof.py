import argparse
import collections
import concurrent.futures
import copy
import json
import pathlib
import shutil
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent
CARRY = "CCU2C"
LINK_IN, LINK_OUT = "CIN", "COUT"


class ProofError(Exception):
    pass


# NETLIST WALK

def load(path, top):
    design = json.load(open(path))
    if top not in design.get("modules", {}):
        raise ProofError("no module %s in %s" % (top, path))
    return design


def drivers_and_readers(module):
    drivers, readers = collections.defaultdict(set), collections.defaultdict(set)
    for name, cell in module["cells"].items():
        directions = cell.get("port_directions", {})
        for port, bits in cell["connections"].items():
            for bit in bits:
                if isinstance(bit, int):
                    (drivers if directions.get(port) == "output" else readers)[bit].add(name)
    for port in module.get("ports", {}).values():
        for bit in port["bits"]:
            if isinstance(bit, int):
                readers[bit].add("<port>")
    for net in module.get("netnames", {}).values():
        if net.get("attributes", {}).get("keep"):
            for bit in net["bits"]:
                if isinstance(bit, int):
                    readers[bit].add("<keep>")
    return drivers, readers


def carry_chains(module):
    # Chains are walked here on their own, not with the rewrite's code, so that a fault in its walk is not
    # repeated by the proof.
    carries = {name for name, cell in module["cells"].items() if cell["type"] == CARRY}
    by_carry_in = {}
    for name in carries:
        bit = module["cells"][name]["connections"][LINK_IN][0]
        if isinstance(bit, int):
            by_carry_in.setdefault(bit, []).append(name)
    following = {}
    for name in carries:
        bit = module["cells"][name]["connections"][LINK_OUT][0]
        if isinstance(bit, int) and len(by_carry_in.get(bit, [])) == 1:
            following[name] = by_carry_in[bit][0]
    followed = set(following.values())
    chains = []
    for head in sorted(carries - followed):
        chain = [head]
        while chain[-1] in following:
            chain.append(following[chain[-1]])
        chains.append(chain)
    if sum(len(chain) for chain in chains) != len(carries):
        raise ProofError("carry cells in a ring or a fork, not in simple chains")
    return chains


# CHANGE SET
# Every difference between the two netlists must sit in a carry cell. The chains that hold a changed cell
# are the regions to prove, and everything outside them is checked to be identical.

def changed_regions(before, after, top):
    for name in set(before["modules"]) | set(after["modules"]):
        if name != top and before["modules"].get(name) != after["modules"].get(name):
            raise ProofError("module %s differs outside the top" % name)
    old, new = before["modules"][top], after["modules"][top]
    for key in ("ports", "netnames"):
        if old.get(key) != new.get(key):
            raise ProofError("the top's %s differ" % key)
    if set(old["cells"]) != set(new["cells"]):
        raise ProofError("cells were added or removed (%d before, %d after)" % (len(old["cells"]), len(new["cells"])))
    changed = set()
    for name, cell in old["cells"].items():
        if cell != new["cells"][name]:
            if cell["type"] != CARRY or new["cells"][name]["type"] != CARRY:
                raise ProofError("cell %s (%s) changed and is not a carry cell" % (name, cell["type"]))
            changed.add(name)
    regions = [chain for chain in carry_chains(old) if changed & set(chain)]
    covered = set(name for chain in regions for name in chain)
    if changed - covered:
        raise ProofError("%d changed cells lie in no chain" % len(changed - covered))
    return changed, regions


def region_interface(chain, old, new, old_nets, new_nets):
    members = set(chain)
    interface = {"inputs": set(), "outputs": set()}
    driven = {}
    for label, module, (drivers, readers) in (("before", old, old_nets), ("after", new, new_nets)):
        own = set()
        for name in chain:
            cell = module["cells"][name]
            for port, bits in cell["connections"].items():
                if cell["port_directions"][port] == "output":
                    own.update(bit for bit in bits if isinstance(bit, int))
        for bit in own:
            if drivers[bit] - members:
                raise ProofError("net %d has a driver outside chain %s (%s)" % (bit, chain[0], label))
            if readers[bit] - members:
                interface["outputs"].add(bit)
        for name in chain:
            cell = module["cells"][name]
            for port, bits in cell["connections"].items():
                if cell["port_directions"][port] != "output":
                    interface["inputs"].update(bit for bit in bits if isinstance(bit, int) and bit not in own)
        driven[label] = own
    for bit in interface["outputs"]:
        if bit not in driven["before"] or bit not in driven["after"]:
            raise ProofError("chain %s: net %d is driven by the chain on one side only" % (chain[0], bit))
    if interface["inputs"] & (driven["before"] | driven["after"]):
        raise ProofError("chain %s reads a net that the chain itself drives on the other side" % chain[0])
    return interface


# MITER
# Each batch holds a gold and a gate module with the same ports, the inputs and outside-read outputs of
# its chains. An undefined input (x) becomes a free input of its own on each side, so the proof holds for
# any value it takes.

def batch_modules(regions, old, new, interfaces):
    ports = {}
    sides = {"gold": {}, "gate": {}}
    numbers = iter(range(2, 10 ** 9))

    # Chains are numbered apart, because one chain can read another one's sum directly
    for index, chain in enumerate(regions):
        local = collections.defaultdict(lambda: next(numbers))
        for bit in sorted(interfaces[index]["inputs"]):
            ports["chain%d_in_%d" % (index, bit)] = {"direction": "input", "bits": [local[bit]]}
        for bit in sorted(interfaces[index]["outputs"]):
            ports["chain%d_out_%d" % (index, bit)] = {"direction": "output", "bits": [local[bit]]}
        for side, module in (("gold", old), ("gate", new)):
            for name in chain:
                cell = copy.deepcopy(module["cells"][name])
                cell["attributes"] = {}
                for port, bits in cell["connections"].items():
                    renumbered = []
                    for bit in bits:
                        if bit == "x":
                            bit = next(numbers)
                            if cell["port_directions"][port] != "output":
                                ports["free_%d" % bit] = {"direction": "input", "bits": [bit]}
                        elif isinstance(bit, int):
                            bit = local[bit]
                        renumbered.append(bit)
                    cell["connections"][port] = renumbered
                sides[side][name] = cell
    return {"modules": {side: {"attributes": {}, "ports": ports, "cells": cells, "netnames": {}}
                        for side, cells in sides.items()}}


def prove_batch(work, label, regions, old, new, interfaces, timeout):
    design = batch_modules(regions, old, new, interfaces)
    netlist = work / ("%s.json" % label)
    json.dump(design, open(netlist, "w"))
    models = subprocess.run(["yosys-config", "--datdir"], capture_output=True, text=True).stdout.strip()
    script = ("read_verilog -DNO_INCLUDES %s/lattice/cells_sim_ecp5.v; read_json %s; hierarchy -check; proc; "
              "flatten gold gate; opt_clean; miter -equiv -flatten -make_assert gold gate miter; hierarchy -top miter; "
              "opt -fast; sat -verify -prove-asserts -timeout %d" % (models, netlist, timeout))
    log = work / ("%s.log" % label)
    started = time.time()
    try:
        result = subprocess.run(["yosys", "-q", "-l", str(log), "-p", script], capture_output=True, text=True,
                                timeout=timeout + 600)
    except subprocess.TimeoutExpired:
        return label, "timeout", time.time() - started
    text = log.read_text() if log.exists() else result.stdout + result.stderr
    if result.returncode == 0 and "SAT proof finished - no model found: SUCCESS!" in text:
        return label, "proved", time.time() - started
    if "SAT proof finished - model found: FAIL!" in text:
        return label, "different", time.time() - started
    if "TIMEOUT" in text:
        return label, "timeout", time.time() - started
    return label, "error", time.time() - started


# PLANTED FAULT
# The first rewritten chain start is given the wrong carry. A constant carry in becomes the other constant,
# and a carry in from a net is blocked by the default INJECT1 of YES.

def plant_fault(module, changed):
    for name in sorted(changed):
        cell = module["cells"][name]
        for index in (0, 1):
            if cell["parameters"].get("INJECT1_%d" % index) == "NO" and \
                    cell["parameters"]["INIT%d" % index] == "0000000000001010":
                carry = cell["connections"]["A%d" % index]
                if carry in (["0"], ["1"]):
                    cell["connections"]["A%d" % index] = ["1"] if carry == ["0"] else ["0"]
                    return "carry in %s inverted in cell %s" % (carry[0], name)
                cell["parameters"]["INJECT1_%d" % index] = "YES"
                return "generated carry blocked in cell %s" % name
    raise ProofError("no rewritten chain start to plant a fault in")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="JSON netlist of synth_ecp5, as it goes into flow/carry_ends.py")
    parser.add_argument("--rewritten", help="rewritten netlist; without it flow/carry_ends.py makes one")
    parser.add_argument("--top", default="jta_top")
    parser.add_argument("--work", default="build/carry_proof")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--batch", type=int, default=100, help="chains per SAT problem")
    parser.add_argument("--timeout", type=int, default=1200, help="seconds per SAT problem")
    parser.add_argument("--plant-fault", action="store_true", help="break one rewritten chain start first")
    args = parser.parse_args()

    work = pathlib.Path(args.work)
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)

    # Rewrite as flow/pnr.sh does
    if args.rewritten:
        rewritten = pathlib.Path(args.rewritten)
    else:
        rewritten = work / "rewritten.json"
        shutil.copy(args.netlist, rewritten)
        result = subprocess.run([sys.executable, str(ROOT / "flow" / "carry_ends.py"), str(rewritten),
                                 "--top", args.top], capture_output=True, text=True)
        print(result.stdout.strip())
        if result.returncode != 0:
            raise ProofError("carry_ends failed: " + result.stderr.strip())

    before = load(args.netlist, args.top)
    after = load(rewritten, args.top)
    old, new = before["modules"][args.top], after["modules"][args.top]
    changed, regions = changed_regions(before, after, args.top)
    if args.plant_fault:
        print("carry_proof: planted fault, %s" % plant_fault(new, changed))
    if not changed:
        raise ProofError("the rewrite changed no cell, so there is nothing to prove")

    # Interfaces of the changed chains
    old_nets, new_nets = drivers_and_readers(old), drivers_and_readers(new)
    interfaces = [region_interface(chain, old, new, old_nets, new_nets) for chain in regions]
    cells = sum(len(chain) for chain in regions)
    carries = sum(1 for cell in old["cells"].values() if cell["type"] == CARRY)
    print("carry_proof: %d changed cells in %d chains of %d cells (%d carry cells in all), %d outputs compared"
          % (len(changed), len(regions), cells, carries, sum(len(face["outputs"]) for face in interfaces)))

    # Proofs, one SAT problem per batch of chains
    batches = [list(range(start, min(start + args.batch, len(regions)))) for start in range(0, len(regions), args.batch)]
    outcomes = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(prove_batch, work, "batch%04d" % number, [regions[i] for i in batch], old, new,
                               [interfaces[i] for i in batch], args.timeout) for number, batch in enumerate(batches)]
        for future in concurrent.futures.as_completed(futures):
            label, outcome, seconds = future.result()
            outcomes[label] = outcome
            if outcome != "proved":
                print("carry_proof: %s %s after %.0f s, see %s" % (label, outcome, seconds, work / (label + ".log")))

    # Failing chains by name
    failed = sorted(label for label, outcome in outcomes.items() if outcome != "proved")
    for label in failed:
        batch = batches[int(label[len("batch"):])]
        for index in batch:
            _, outcome, _ = prove_batch(work, "chain%05d" % index, [regions[index]], old, new, [interfaces[index]],
                                        args.timeout)
            if outcome != "proved":
                print("carry_proof: chain from %s (%d cells) %s" % (regions[index][0], len(regions[index]), outcome))

    proved = [index for label, outcome in outcomes.items() if outcome == "proved"
              for index in batches[int(label[len("batch"):])]]
    covered = changed & set(name for index in proved for name in regions[index])
    print("carry_proof: %d of %d batches proved, %d of %d chains, %d of %d changed cells covered"
          % (len(outcomes) - len(failed), len(batches), len(proved), len(regions), len(covered), len(changed)))
    if failed:
        print("carry_proof: FAIL")
        sys.exit(1)
    print("carry_proof: PASS")


if __name__ == "__main__":
    try:
        main()
    except ProofError as error:
        print("carry_proof: %s" % error, file=sys.stderr)
        sys.exit(2)
