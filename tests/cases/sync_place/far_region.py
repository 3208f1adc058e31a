# The first stages of one synchronizer are kept in a corner of the device and
# everything else in the opposite corner, so the placer has to leave them apart.
ctx.createRectangularRegion("corner", 4, 4, 8, 8)
ctx.createRectangularRegion("home", 100, 70, 110, 80)

for name, cell in ctx.cells:
    if cell.type in ("TRELLIS_FF", "TRELLIS_COMB", "TRELLIS_RAMW"):
        ctx.constrainCellToRegion(name, "corner" if name.startswith("pulled.meta") else "home")
