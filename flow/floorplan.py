# nextpnr pre-place script: each lane in the part of the device beside its ADC
import os

# halves: every lane cell in its half; rams: only the lane's EBR and multipliers in its half;
# overlap: every lane cell in a region that reaches past the centre line by 12 columns;
# centre: lanes beside their ADCs, and the host, sweep, transfer and SDRAM units in the upper centre
form = os.environ.get("JTA_FLOORPLAN", "halves")
SPANS = {
    "halves": ((0, 62), (63, 125)),
    "rams": ((0, 62), (63, 125)),
    "overlap": ((0, 74), (51, 125)),
    "centre": ((0, 57), (68, 125)),
}
if form not in SPANS:
    raise RuntimeError("floorplan: unknown form %s" % form)

for region, (x0, x1) in zip(("lane0_side", "lane1_side"), SPANS[form]):
    ctx.createRectangularRegion(region, x0, 0, x1, 94)

if form == "centre":
    ctx.createRectangularRegion("centre", 38, 0, 87, 50)

SIDES = {"gen_lane[0].": "lane0_side", "adc0.": "lane0_side", "gen_stimulus[0].": "lane0_side",
         "gen_lane[1].": "lane1_side", "adc1.": "lane1_side", "gen_stimulus[1].": "lane1_side"}
if form == "centre":
    SIDES.update({unit + ".": "centre" for unit in ("transfer", "sweep", "range", "usb", "host", "sdram")})
HARD = ("DP16KD", "MULT18X18D")
# I/O logic, clock cells and PLLs stay at their pins
FABRIC = HARD + ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW")

counts = {region: 0 for region in SIDES.values()}
for name, cell in ctx.cells:
    if cell.type not in FABRIC:
        continue
    if form == "rams" and cell.type not in HARD:
        continue
    for prefix, region in SIDES.items():
        if name.startswith(prefix):
            ctx.constrainCellToRegion(name, region)
            counts[region] += 1
            break

for region, count in counts.items():
    print("floorplan %s: %d cells in %s" % (form, count, region))
if min(counts.values()) == 0:
    raise RuntimeError("floorplan: a region received no cells, the instance names have changed")
