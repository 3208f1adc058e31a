# nextpnr pre-place script: each lane in the half of the device beside its ADC

ctx.createRectangularRegion("lane0_half", 0, 0, 62, 94)
ctx.createRectangularRegion("lane1_half", 63, 0, 125, 94)

HALVES = {"gen_lane[0].": "lane0_half", "adc0.": "lane0_half", "gen_stimulus[0].": "lane0_half",
          "gen_lane[1].": "lane1_half", "adc1.": "lane1_half", "gen_stimulus[1].": "lane1_half"}

counts = {region: 0 for region in HALVES.values()}
for name, cell in ctx.cells:
    for prefix, region in HALVES.items():
        if name.startswith(prefix) and not cell.type.startswith("TRELLIS_IO"):
            ctx.constrainCellToRegion(name, region)
            counts[region] += 1
            break

for region, count in counts.items():
    print("floorplan: %d cells in %s" % (count, region))
if min(counts.values()) == 0:
    raise RuntimeError("floorplan: a region received no cells, the instance names have changed")
