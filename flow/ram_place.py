# nextpnr pre-place script: block RAMs of each lane bound to sites on its own side
import collections
import re

# The static placer can stall with a few block RAMs left on shared sites, so the
# lane RAMs are given fixed sites before it starts. The other units keep few
# RAMs, and every multiplier stays free, because the multipliers never stalled.
LANE = re.compile(r"^gen_lane\[(\d)\]\.lane_unit\.g_channel\[(\d)\]\.(\w+)\.")
RAM = "DP16KD"

# EBR rows of each unit, counted from the top of the device, with the units of a
# band in the order they take columns from the ADC edge. The FFT and accumulator
# RAMs fill the two upper rows, as on the closing run, which leaves the rows
# beside the ADC pins to the timestampers, loops and decimators.
BANDS = (((0, 1), ("fft", "accumulator")),
         ((2,), ("timestamper", "reference")))
UNITS = tuple(unit for _, units in BANDS for unit in units)

# A row of the right half holds 25 RAMs against 27 on the left, so a lane may
# reach past the centre line as far as its overlap region does.
PAST_CENTRE = 12                                # columns


# SITES
def all_sites(ctx):
    """RAM sites as (x, y, bel), and the device width in tiles."""
    found = []
    width = 0
    for bel in ctx.getBels():
        location = ctx.getBelLocation(bel)
        width = max(width, location.x + 1)
        if ctx.getBelType(bel) == RAM:
            found.append((location.x, location.y, bel))
    return found, width


def side_of(sites, width, lane):
    """Sites a lane may take, nearest its ADC's edge first, column by column."""
    centre = width // 2
    if lane == 0:
        return sorted((x, y, bel) for x, y, bel in sites if x < centre + PAST_CENTRE)
    return sorted(((x, y, bel) for x, y, bel in sites if x >= centre - PAST_CENTRE),
                  key=lambda site: (-site[0], site[1]))


def bind(ctx, cell, site):
    ctx.bindBel(site[2], cell, STRENGTH_USER)
    if ctx.isBelLocationValid(site[2], False):
        return True
    ctx.unbindBel(site[2])
    return False


# CELLS BY UNIT
def lane_cells(ctx):
    groups = collections.defaultdict(list)
    for name, cell in ctx.cells:
        match = LANE.match(name)
        if cell.type != RAM or not match:
            continue
        lane, channel, unit = int(match.group(1)), int(match.group(2)), match.group(3)
        if unit not in UNITS:
            raise RuntimeError("ram_place: %s belongs to %s, which has no EBR band" % (name, unit))
        if cell.bel is not None:
            raise RuntimeError("ram_place: %s is already bound to %s" % (name, cell.bel))
        groups[(lane, channel, unit)].append(cell)
    if sorted({key[0] for key in groups}) != [0, 1]:
        raise RuntimeError("ram_place: lane RAMs of lanes %s found, two lanes expected, the instance names have changed"
                           % sorted({key[0] for key in groups}))
    return groups


def band_order(groups, lane, units):
    return [key for unit in units for key in sorted(groups) if key[0] == lane and key[2] == unit]


# BLOCK RAMS
def place_rams(ctx, groups, lane, sites):
    """Each band's units in turn, column by column from the ADC edge over the band's rows."""
    rows = sorted({y for _, y, _ in sites})
    placed = {}
    for band, units in BANDS:
        share = [rows[index] for index in band]
        free = [site for site in sites if site[1] in share and ctx.checkBelAvail(site[2])]
        cells = [(key, cell) for key in band_order(groups, lane, units)
                 for cell in sorted(groups[key], key=lambda cell: cell.name)]
        if len(cells) > len(free):
            raise RuntimeError("ram_place: lane %d has %d block RAMs of %s for %d sites in rows %s"
                               % (lane, len(cells), " and ".join(units), len(free), share))
        for key, cell in cells:
            while free and not bind(ctx, cell, free[0]):
                free.pop(0)
            if not free:
                raise RuntimeError("ram_place: no legal site left for %s" % cell.name)
            placed.setdefault(key, []).append(free.pop(0))
    return placed


def report(lane, placed):
    for key in band_order(placed, lane, UNITS):
        columns = [x for x, _, _ in placed[key]]
        rows = sorted({y for _, y, _ in placed[key]})
        print("ram_place: lane %d channel %d %-12s %2d block RAMs in columns %3d-%-3d rows %s"
              % (key[0], key[1], key[2], len(placed[key]), min(columns), max(columns), ",".join(map(str, rows))))


groups = lane_cells(ctx)
sites, width = all_sites(ctx)
for lane in (0, 1):
    report(lane, place_rams(ctx, groups, lane, side_of(sites, width, lane)))
