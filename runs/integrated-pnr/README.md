# Integrated design: routing does not converge

The design of commit 587c05b (every unit wired: decimators, sweep, SDRAM capture and random-mode history added to
the main path) was synthesized with `flow/synth.sh 12` and placed and routed with `flow/pnr.sh SEED` (static
placer, router2, no floorplan) on seeds 1 to 4 side by side. Packing reported 71,336 of 83,640 logic cells (85%),
123 DP16KD and 80 MULT18X18D.

## Result

Placement finished on every seed. The estimates after placement already missed two clocks:

| Seed | clk_proc MHz (80) | clk_sdram MHz (100) | clk_usb MHz (100) | placer wirelength |
|---|---|---|---|---|
| 1 | 44.97 | 99.93 | 126.21 | 583,087 |
| 2 | 52.73 | 85.03 | 99.69 | 577,160 |
| 3 | 52.59 | 91.28 | 121.37 | 568,038 |
| 4 | 44.12 | 99.20 | 108.26 | 626,691 |

router2 then failed to converge. The overused wires fell to a minimum around iteration 25 to 31 and rose again as
the history costs grew, so the runs were stopped after about 70 minutes of routing:

| Seed | overused wires, iteration: count |
|---|---|
| 1 | 1: 92,999, 13: 3,251, 31: 955 (minimum), 49: 2,020, 54: 3,237 |
| 2 | 1: 93,308, 19: 1,684 (minimum), 37: 6,114, 38: 6,956 |
| 3 | 1: 92,127, 25: 1,319 (minimum), 37: 2,478, 40: 3,535 |
| 4 | 1: 95,191, 13: 6,499 (minimum), 24: 11,860 |

Against the first full run (69,984 cells, static placer, routed on seed 4 in 41 minutes) the integrated design
adds about 1,350 cells net, because the FFT engines shrank by 9,100 cells while the decimators, sweep, SDRAM unit
and the random-mode stimulus added about 10,500. The difference is not large, so the congestion is also a matter
of where the cells sit: both lanes' engines spread over the same columns (see `runs/first-full-pnr`).

## Tried and dropped

The half-device floorplan (`flow/floorplan.py`, lane 0 left of column 63 and lane 1 right of it) was run on seeds
1 and 2 beside these four. The static placer sat in strict legalisation for over 30 minutes without progress and
both runs were stopped. The floorplan is now used only with `FLOORPLAN=1`.

## What follows

- Logic must come down toward the plan's 67%: the FFT engines (5,300 cells each against 4,250), the stimulus and
  references (6,400 against 3,500) and the accumulators are the largest excesses.
- The two clk_proc paths that the first run and the unit runs found are fixed since (commits b508c8e and 358d372,
  the accumulator planner and the loop's step enable), but no full run includes them yet.
- A floorplan that the placer can legalise, probably regions per lane that leave the centre columns free for the
  host, sweep and SDRAM units.

## Not checked

No seed routed, so there are no routed timing figures, crossing bounds, hold result or bitstream for this design.
