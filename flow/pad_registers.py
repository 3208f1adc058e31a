# nextpnr pre-place script: the fabric read registers of the SDRAM data pads bound beside their pads
import os
import re
import sys

sys.path.insert(0, os.path.join(os.getcwd(), "flow"))
from io_place import DATA_PORTS, location, net_on, pairs  # noqa: E402

# An I/O cell has one clock, so these registers on clk_sdram_rd sit in the fabric, and
# only a register in the row beside its pad meets the read window.
PORTS = ("sdram_dq",)


def pad_location(ctx, pad):
    if pad.bel is not None:
        return location(ctx, pad.bel)
    for key, value in pairs(pad.attrs):
        match = re.match(r"X(\d+)/Y(\d+)/", str(value)) if key == "BEL" else None
        if match:
            return int(match.group(1)), int(match.group(2)), 0
    raise RuntimeError("pad_registers: pad %s has no site" % pad.name)


def pad_registers(ctx):
    found, other = [], []
    for _, cell in pairs(ctx.cells):
        pin = net_on(cell, "B") if cell.type == "TRELLIS_IO" else None
        if pin is None or not pin.name.split("[")[0] in PORTS:
            continue
        data = net_on(cell, "O")
        for user in (data.users if data is not None else []):
            if user.cell.type == "TRELLIS_FF" and user.port in DATA_PORTS:
                found.append((cell, user.cell))
            else:
                other.append("%s reaches %s (%s)" % (pin.name, user.cell.name, user.cell.type))
    return found, other


# REGISTER COUNT
# A smaller test design sets its own count. A pad that reaches logic before its
# register adds no register, so the count check stops the run and names that logic.
expected = os.environ.get("JTA_PAD_REGISTERS") or "32"
if not expected.isdigit() or int(expected) == 0:
    raise RuntimeError("pad_registers: JTA_PAD_REGISTERS=%s is not a register count" % expected)
registers, other = pad_registers(ctx)
if len(registers) != int(expected):
    raise RuntimeError("pad_registers: %d SDRAM read registers found, %s expected%s"
                       % (len(registers), expected, "".join(", " + line for line in sorted(other))))

# NEAREST FREE SITE
sites = {}
for bel in ctx.getBels():
    if ctx.getBelType(bel) == "TRELLIS_FF":
        sites.setdefault(location(ctx, bel)[:2], []).append(bel)

for pad, register in sorted(registers, key=lambda pair: pair[1].name):
    pad_x, pad_y, _ = pad_location(ctx, pad)
    placed = None
    for distance in range(1, 8):
        for x in range(pad_x - distance, pad_x + distance + 1):
            y = pad_y + distance - abs(x - pad_x) if pad_y == 0 else pad_y - (distance - abs(x - pad_x))
            for bel in sites.get((x, y), []):
                if not ctx.checkBelAvail(bel):
                    continue
                ctx.bindBel(bel, register, STRENGTH_USER)
                if ctx.isBelLocationValid(bel, False):
                    placed = bel
                    break
                ctx.unbindBel(bel)
            if placed:
                break
        if placed:
            break
    if placed is None:
        raise RuntimeError("pad_registers: no site beside %s for %s" % (pad.name, register.name))
    print("pad_registers: %s at %s beside %s" % (register.name, placed, pad.name))
