import collections
import json
import os
import sys
import tempfile
import time

# nextpnr runs this file without its folder on the module path
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import crossings
import routed_timing

# Region constraints cannot be read through nextpnr's Python API and are not
# kept. A moved stage lands within this many tiles of the other stage, which
# normally sits in the same region.
REACH = 3                                       # tiles from the other stage, Manhattan


# NETLIST
def netlist(ctx):
    """The placed design in the form that nextpnr-ecp5 --write gives, for the crossing check's own classes."""
    bits = {}
    netnames = {}
    for name, net in ctx.nets:
        bits[name] = len(bits) + 2
        netnames[name] = {"bits": [bits[name]], "hide_name": int(name.startswith("$"))}
    cells = {}
    for name, cell in ctx.cells:
        directions = {}
        connections = {}
        for port in cell.ports:
            kind = str(port.second.type)
            directions[port.first] = "output" if kind.endswith("OUT") else "inout" if kind.endswith("INOUT") else "input"
            if port.second.net is not None:
                connections[port.first] = [bits[port.second.net.name]]
        parameters = {}
        for item in cell.params:
            parameters[item.first] = str(item.second)
        attributes = {}
        for item in cell.attrs:
            attributes[item.first] = str(item.second)
        cells[name] = {"type": cell.type, "parameters": parameters, "attributes": attributes,
                       "port_directions": directions, "connections": connections}
    return {"modules": {"placed": {"attributes": {"top": "1"}, "cells": cells, "netnames": netnames}}}


# STAGE PAIRS
def stage_pairs(ctx):
    """(first, second, kind) of every synchronizer, by the shape rules of the crossing check."""
    with tempfile.TemporaryDirectory() as folder:
        path = os.path.join(folder, "placed.json")
        with open(path, "w") as handle:
            json.dump(netlist(ctx), handle)
        routed_timing.nominal_delays(path, path + ".delays")
        design = routed_timing.Design(path, path + ".delays")

    found = crossings.Crossings(design)
    pairs = []
    for cell, port in design.endpoints():
        if design.cells[cell]["type"] != "TRELLIS_FF" or port not in ("DI", "M"):
            continue
        source = design.driver.get(design.net_of[(cell, port)])
        if source is None or design.port_class(*source)[0] != "reg_out":
            continue
        if found.domain(*source) == found.domain(cell, port):
            continue
        stage = found.first_stage(cell, port)
        if stage is not None:
            pairs.append((cell, stage[0][0], "data"))

    # reset chains, one per asynchronous reset net that another clock drives
    members = collections.defaultdict(list)
    for cell, data in design.cells.items():
        if data["type"] == "TRELLIS_FF" and design.connected(cell, "LSR"):
            members[(design.net_of[(cell, "LSR")], design.clock(cell, "CLK")[:2])].append(cell)
    for group in members.values():
        own = found.domain(group[0], "LSR")
        if all(found.source_domain(source) == own for source in found.sources(group[0], "LSR")):
            continue
        chain = found.reset_chain(group[0])
        if chain is not None:
            pairs.append((chain[0], chain[1][0][0], "reset"))
    return sorted(pairs)


# SITES
def flip_flop_sites(ctx):
    sites = collections.defaultdict(list)
    for bel in ctx.getBels():
        if ctx.getBelType(bel) == "TRELLIS_FF":
            location = ctx.getBelLocation(bel)
            sites[(location.x, location.y)].append(bel)
    return sites


def slice_of(bel):
    return bel.rsplit(".", 1)[0]


def tiles_apart(ctx, bel, other):
    here, there = ctx.getBelLocation(bel), ctx.getBelLocation(other)
    return abs(here.x - there.x) + abs(here.y - there.y)


def move(ctx, sites, cell, target):
    """Bind a stage to the nearest free legal site by the other stage, or return None."""
    old = cell.bel
    strength = cell.belStrength
    centre = ctx.getBelLocation(target.bel)
    limit = min(REACH, tiles_apart(ctx, old, target.bel) - 1)
    candidates = []
    for dx in range(-limit, limit + 1):
        for dy in range(abs(dx) - limit, limit - abs(dx) + 1):
            for bel in sites.get((centre.x + dx, centre.y + dy), ()):
                candidates.append((abs(dx) + abs(dy), slice_of(bel) != slice_of(target.bel), bel))

    for _, _, bel in sorted(candidates):
        if not ctx.checkBelAvail(bel):
            continue
        ctx.unbindBel(old)
        ctx.bindBel(bel, cell, strength)
        if ctx.isBelLocationValid(bel, False) and ctx.isBelLocationValid(old, False):
            return bel
        ctx.unbindBel(bel)
        ctx.bindBel(old, cell, strength)
    return None


def elapsed():
    """Seconds since this process started, from the Linux process table."""
    with open("/proc/self/stat") as handle:
        start = int(handle.read().rsplit(")", 1)[1].split()[19])
    with open("/proc/stat") as handle:
        boot = next(int(line.split()[1]) for line in handle if line.startswith("btime"))
    return time.time() - boot - start / os.sysconf("SC_CLK_TCK")


def place(ctx):
    print("sync_place: placement finished %.0f s after nextpnr started" % elapsed())
    try:
        pairs = stage_pairs(ctx)
    except routed_timing.TimingError as error:
        raise RuntimeError("sync_place: %s, no stage moved" % error)

    sites = flip_flop_sites(ctx)
    counts = collections.Counter()
    for first_name, second_name, kind in pairs:
        first, second = ctx.cells[first_name], ctx.cells[second_name]
        distance = tiles_apart(ctx, first.bel, second.bel)
        if distance == 0:
            counts["beside"] += 1
            continue

        # A reset chain moves its second stage, because a first stage moved with
        # its constant data input left that constant net unroutable in a test.
        # Other first stages move, and their second stage goes to them when no
        # legal site is free within reach.
        order = [(second, first, "second")] if kind == "reset" else [(first, second, "first"), (second, first, "second")]
        for cell, target, stage in order:
            old = cell.bel
            bel = move(ctx, sites, cell, target)
            if bel is not None:
                counts[stage] += 1
                print("sync_place: moved %s stage %s from %s to %s, %d to %d tiles from %s"
                      % (stage, cell.name, old, bel, distance, tiles_apart(ctx, bel, target.bel), target.name))
                break
        else:
            counts["left"] += 1
            print("sync_place: left %s and %s %d tiles apart, no closer legal site within %d tiles"
                  % (first_name, second_name, distance, REACH))
    print("sync_place: %d synchronizers (%d data, %d reset chains), %d first and %d second stages moved, "
          "%d already in one tile, %d left"
          % (len(pairs), sum(kind == "data" for _, _, kind in pairs), sum(kind == "reset" for _, _, kind in pairs),
             counts["first"], counts["second"], counts["beside"], counts["left"]))


if __name__ == "__main__":
    place(ctx)
