# The first stages of the synchronizers are kept in a corner of the device and
# everything else in the opposite corner, so the placer has to leave them apart.
# The back synchronizer stays at home, where its stages are placed together.
ctx.createRectangularRegion("corner", 4, 4, 16, 16)
ctx.createRectangularRegion("home", 100, 70, 110, 80)

CONSTANTS = ("$PACKER_GND_NET", "$PACKER_VCC_NET")


def net_on(cell, name):
    for port in cell.ports:
        if port.first == name:
            return port.second.net
    return None


def data_net(cell):
    return net_on(cell, "DI") or net_on(cell, "M")


def flip_flop_users(net):
    # a comprehension cannot walk the user list of nextpnr's Python API, a plain loop can
    found = []
    for user in (net.users if net is not None else ()):
        if user.cell.type == "TRELLIS_FF":
            found.append(user.cell)
    return found


def first_stage(cell):
    if cell.type != "TRELLIS_FF" or cell.name.startswith("back."):
        return False
    data, clock = data_net(cell), net_on(cell, "CLK")
    if data is None:
        return False

    # level, pulse and pointer synchronizers take a register of the other clock
    source = data.driver.cell
    if source is not None and source.type == "TRELLIS_FF" and net_on(source, "CLK").name != clock.name:
        return True

    # a reset chain starts with a constant and feeds a register on its own clock and reset
    users = flip_flop_users(net_on(cell, "Q"))
    reset = net_on(cell, "LSR")
    return data.name in CONSTANTS and len(users) == 1 and reset is not None and \
        net_on(users[0], "CLK").name == clock.name and net_on(users[0], "LSR").name == reset.name


# The constant drivers of the packer stay free. Bound to a region they have no legal site.
corner = 0
for name, cell in ctx.cells:
    if cell.type in ("TRELLIS_FF", "TRELLIS_COMB", "TRELLIS_RAMW") and not name.startswith("$PACKER_"):
        far = first_stage(cell)
        corner += far
        ctx.constrainCellToRegion(name, "corner" if far else "home")
print("far_region: %d first stages in the corner" % corner)
