# nextpnr pre-route script: fabric read registers of the SDRAM data pads moved into the slices beside their pads
import os
import re

# A fabric register shares its slice with one other flip-flop, and both take the
# slice's clock, set or reset and clock enable, with the same inversion and mode.
SHARED_PORTS = ("CLK", "LSR", "CE")
SHARED_PARAMETERS = ("CLKMUX", "LSRMUX", "CEMUX", "SRMODE", "GSR")
DATA_PORTS = ("M", "DI")
IO_LOGIC = ("IOLOGIC", "SIOLOGIC")


class PlacementError(Exception):
    pass


def pairs(mapping):
    # the maps of nextpnr's Python API can be walked by a plain for loop only
    found = []
    for key, value in mapping:
        found.append((key, value))
    return found


def net_on(cell, port):
    for name, info in pairs(cell.ports):
        if name == port:
            return info.net
    return None


def parameter(cell, name):
    for key, value in pairs(cell.params):
        if key == name:
            return str(value).strip()
    return ""


def location(ctx, bel):
    loc = ctx.getBelLocation(bel)
    return loc.x, loc.y, loc.z


def distance(ctx, pad, bel):
    pad_x, pad_y, _ = location(ctx, pad.bel)
    x, y, _ = location(ctx, bel)
    return abs(x - pad_x) + abs(y - pad_y)


def find_registers(ctx, port_pattern):
    """Pads of the matching ports with the fabric flip-flops that their input buffer drives directly."""
    port_name = re.compile(r"^(%s)(\[\d+\])?$" % port_pattern)
    pads = []
    for _, cell in pairs(ctx.cells):
        if cell.type != "TRELLIS_IO":
            continue
        pin = net_on(cell, "B")
        if pin is not None and port_name.match(pin.name):
            pads.append(cell)
    if not pads:
        raise PlacementError("no pad of a port matching %s in the design" % port_pattern)

    found = []
    for pad in sorted(pads, key=lambda cell: cell.name):
        data = net_on(pad, "O")
        if data is None:
            continue
        registers = []
        for user in data.users:
            kind = user.cell.type
            if kind == "TRELLIS_FF" and user.port in DATA_PORTS:
                registers.append((user.cell, user))
            elif kind in IO_LOGIC:
                continue
            else:
                raise PlacementError("pad %s reaches %s (%s) before any register" % (pad.name, user.cell.name, kind))
        if not registers:
            raise PlacementError("pad %s drives no register in the fabric" % pad.name)
        for register, user in registers:
            if register.bel is None:
                raise PlacementError("register %s is not placed" % register.name)
            found.append((pad, data, register, user))
    if not found:
        raise PlacementError("no pad of a port matching %s is an input" % port_pattern)
    return found


def flip_flop_sites(ctx):
    sites = []
    for bel in ctx.getBels():
        if ctx.getBelType(bel) == "TRELLIS_FF":
            sites.append((location(ctx, bel), bel))
    return sites


def partner_site(ctx, sites_by_location, bel):
    # FF0 and FF1 of one slice are four places apart in z
    x, y, z = location(ctx, bel)
    return sites_by_location.get((x, y, z ^ 4))


def slice_rules_hold(ctx, sites_by_location, bel):
    cell = ctx.getBoundBelCell(bel)
    partner = partner_site(ctx, sites_by_location, bel)
    other = ctx.getBoundBelCell(partner) if partner is not None else None
    if cell is None or other is None:
        return True
    for port in SHARED_PORTS:
        first, second = net_on(cell, port), net_on(other, port)
        if (first.name if first else None) != (second.name if second else None):
            return False
    return all(parameter(cell, name) == parameter(other, name) for name in SHARED_PARAMETERS)


def legal(ctx, sites_by_location, bels):
    return all(slice_rules_hold(ctx, sites_by_location, bel) and ctx.isBelLocationValid(bel, False) for bel in bels)


def try_move(ctx, sites_by_location, cell, target, strength):
    origin = cell.bel
    old_strength = cell.belStrength
    ctx.unbindBel(origin)
    ctx.bindBel(target, cell, strength)
    if legal(ctx, sites_by_location, (target, origin)):
        return True
    ctx.unbindBel(target)
    ctx.bindBel(origin, cell, old_strength)
    return False


def try_swap(ctx, sites_by_location, cell, target, strength):
    origin = cell.bel
    old_strength = cell.belStrength
    other = ctx.getBoundBelCell(target)
    other_strength = other.belStrength
    ctx.unbindBel(origin)
    ctx.unbindBel(target)
    ctx.bindBel(target, cell, strength)
    ctx.bindBel(origin, other, other_strength)
    if legal(ctx, sites_by_location, (target, origin)):
        return True
    ctx.unbindBel(target)
    ctx.unbindBel(origin)
    ctx.bindBel(origin, cell, old_strength)
    ctx.bindBel(target, other, other_strength)
    return False


def relocate(ctx, sites_by_location, register, candidates, registers, strength):
    for _, _, bel in candidates:
        if ctx.getBoundBelCell(bel) is None and ctx.checkBelAvail(bel):
            if try_move(ctx, sites_by_location, register, bel, strength):
                return True, None

    for _, _, bel in candidates:
        other = ctx.getBoundBelCell(bel)
        if other is None or other.type != "TRELLIS_FF" or other.name in registers:
            continue
        if int(other.belStrength) >= int(strength):
            continue
        if try_swap(ctx, sites_by_location, register, bel, strength):
            return True, other.name
    return False, None


def estimate(ctx, net, user):
    return ctx.getDelayNS(ctx.getNetinfoRouteDelay(net, user))


def output_estimate(ctx, register):
    # the next stage stays where the placer put it, so its hop gets longer
    output = net_on(register, "Q")
    if output is None:
        return 0.0
    worst = 0.0
    for user in output.users:
        worst = max(worst, estimate(ctx, output, user))
    return worst


def place(ctx, port_pattern, radius, strength, log=print):
    """Move every read register to the nearest legal flip-flop site of its pad; undo all on a failure."""
    found = find_registers(ctx, port_pattern)
    registers = {register.name for _, _, register, _ in found}
    sites = flip_flop_sites(ctx)
    sites_by_location = {loc: bel for loc, bel in sites}
    before = {register.name: (distance(ctx, pad, register.bel), estimate(ctx, net, user),
                              output_estimate(ctx, register)) for pad, net, register, user in found}

    # NEAREST SITE PER REGISTER
    # A free site is taken before a swap, because the flip-flop that a swap
    # displaces lands where the placer had put the read register. Cells bound as
    # strongly as the moved registers (by another pre-route script) are never swapped.
    done = []
    try:
        for pad, net, register, user in found:
            origin = register.bel
            here = distance(ctx, pad, origin)
            pad_x, pad_y, _ = location(ctx, pad.bel)
            reach = min(here - 1, radius)
            candidates = sorted((abs(x - pad_x) + abs(y - pad_y), (x, y, z), bel) for (x, y, z), bel in sites
                                if abs(x - pad_x) + abs(y - pad_y) <= reach)
            moved, swapped = relocate(ctx, sites_by_location, register, candidates, registers, strength)
            if not moved and here > radius:
                raise PlacementError("no legal flip-flop site within %d tiles of %s for %s"
                                     % (radius, pad.name, register.name))
            if not moved:
                log("io_place: %s stays at %s, %d tiles from %s" % (register.name, origin, here, pad.name))
                continue
            done.append((register, origin, swapped))
            log("io_place: %s %s -> %s, %d -> %d tiles from %s, estimate %.3f -> %.3f ns, to its loads %.3f -> %.3f ns%s"
                % (register.name, origin, register.bel, here, distance(ctx, pad, register.bel), pad.name,
                   before[register.name][1], estimate(ctx, net, user), before[register.name][2],
                   output_estimate(ctx, register), ", swapped with %s" % swapped if swapped else ""))
    except Exception:
        undo(ctx, done)
        raise

    # SUMMARY
    after = {register.name: (distance(ctx, pad, register.bel), estimate(ctx, net, user),
                             output_estimate(ctx, register)) for pad, net, register, user in found}
    worst = [max(figures[column] for figures in table.values()) for column in range(3) for table in (before, after)]
    log("io_place: %d registers, %d moved, worst distance %d -> %d tiles, worst estimate %.3f -> %.3f ns, "
        "to the next stage %.3f -> %.3f ns" % tuple([len(found), len(done)] + worst))
    return done, before, after


def undo(ctx, done):
    for register, origin, other_name in reversed(done):
        target = register.bel
        strength = register.belStrength
        other = ctx.getBoundBelCell(origin) if other_name else None
        ctx.unbindBel(target)
        if other is not None:
            other_strength = other.belStrength
            ctx.unbindBel(origin)
            ctx.bindBel(target, other, other_strength)
        ctx.bindBel(origin, register, strength)


if "ctx" in globals():
    place(ctx, os.environ.get("IO_PLACE_PORTS", "sdram_dq"), int(os.environ.get("IO_PLACE_RADIUS", "6")),
          STRENGTH_STRONG)
