import collections
import json
import os
import sys
import tempfile

# nextpnr runs this file without its folder on the module path
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import crossings
import routed_timing

# Region constraints cannot be read through nextpnr's Python API and are not
# kept. A moved first stage lands within this many tiles of its second stage,
# which normally sits in the same region.
REACH = 3                                       # tiles from the second stage, Manhattan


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


# FIRST STAGES
def first_stages(ctx):
    """(first, second) of every synchronizer, by the shape rule of the crossing check."""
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
            pairs.append((cell, stage[0][0]))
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


def move(ctx, sites, first, second):
    """Bind the first stage to the nearest free legal site by its second stage, or return None."""
    old = first.bel
    strength = first.belStrength
    centre = ctx.getBelLocation(second.bel)
    limit = min(REACH, tiles_apart(ctx, old, second.bel) - 1)
    candidates = []
    for dx in range(-limit, limit + 1):
        for dy in range(abs(dx) - limit, limit - abs(dx) + 1):
            for bel in sites.get((centre.x + dx, centre.y + dy), ()):
                candidates.append((abs(dx) + abs(dy), slice_of(bel) != slice_of(second.bel), bel))

    for _, _, bel in sorted(candidates):
        if not ctx.checkBelAvail(bel):
            continue
        ctx.unbindBel(old)
        ctx.bindBel(bel, first, strength)
        if ctx.isBelLocationValid(bel, False) and ctx.isBelLocationValid(old, False):
            return bel
        ctx.unbindBel(bel)
        ctx.bindBel(old, first, strength)
    return None


def place(ctx):
    try:
        pairs = first_stages(ctx)
    except routed_timing.TimingError as error:
        raise RuntimeError("sync_place: %s, no stage moved" % error)

    sites = flip_flop_sites(ctx)
    moved = beside = left = 0
    for first_name, second_name in pairs:
        first, second = ctx.cells[first_name], ctx.cells[second_name]
        old = first.bel
        distance = tiles_apart(ctx, old, second.bel)
        if distance == 0:
            beside += 1
            continue
        bel = move(ctx, sites, first, second)
        if bel is None:
            left += 1
            print("sync_place: left %s at %s, %d tiles from %s, no closer legal site within %d tiles"
                  % (first_name, old, distance, second_name, REACH))
            continue
        moved += 1
        print("sync_place: moved %s from %s to %s, %d to %d tiles from %s"
              % (first_name, old, bel, distance, tiles_apart(ctx, bel, second.bel), second_name))
    print("sync_place: %d first stages, %d moved, %d already in the tile of their second stage, %d left"
          % (len(pairs), moved, beside, left))


if __name__ == "__main__":
    place(ctx)
