# Floorplan forms on the integrated design

We tried five forms of the floorplan in `flow/floorplan.py` (selected with `FLOORPLAN=1 JTA_FLOORPLAN=FORM`),
each beside a run without a floorplan on the same netlist, all with `flow/pnr.sh` on seed 1 and router2. The
static placer was used unless noted. Two netlists were used:

- A: commit 0224834 (flow/synth.sh 12 on the RTL of 95bbb83), 71,779 logic cells packed (86 %).
- B: commit 6f1f94d, after the first size reductions, 62,033 logic cells packed (74 %), 123 DP16KD, 89 MULT18X18D.

| Form | What is constrained | Netlist | Result |
|---|---|---|---|
| halves, analytic placer | every fabric cell of a lane, its ADC capture and its stimulus copy in its half (columns 0-62, 63-125) | A | stopped after 10 minutes: "Unable to find legal placement for cell ... TRELLIS_COMB after 10001 attempts" in the analytic placer's legaliser |
| halves | as above | B | global placement finished (HPWL 543,424 after legalisation), then strict legalisation of 63,932 cells ran for 32 minutes without progress; stopped |
| rams | only the lane's DP16KD and MULT18X18D cells in its half | A | placed; post-placement estimate clk_proc 60.06 MHz, clk_usb 96.59 MHz; stopped during routing for netlist B |
| rams | as above | B | the static placer's RAM overlap stayed at 19.5 % (24 block RAMs) for 1,800 iterations (35 minutes); stopped |
| centre | lanes in columns 0-57 and 68-125, the host, sweep, transfer, range and SDRAM units in columns 38-87, rows 0-50 | B | same RAM overlap stall as rams (19.5 % for 1,768 iterations); stopped |
| overlap | every fabric cell of a lane, its ADC capture and stimulus copy in columns 0-74 or 51-125 | A | placed; wirelength 514,894 after detailed placement iteration 20 against 624,701 without a floorplan; stopped for netlist B |
| overlap | as above | B | placed and routed, see below |

On netlist B the overlap form and the run without a floorplan both routed:

| Seed 1, netlist B | No floorplan | Overlap |
|---|---|---|
| Wirelength after detailed placement | 524,154 | 483,754 |
| router2 time | 764 s | 451 s |
| clk_proc (80 MHz) | 67.35 MHz | 66.52 MHz |
| clk_sdram (100 MHz) | 94.23 MHz | 99.79 MHz |
| clk_usb (100 MHz) | 109.13 MHz | 107.15 MHz |
| clk_dac (50 MHz) | 132.31 MHz | 160.51 MHz |
| clk_adc0, clk_adc1 (80 MHz) | 171.91, 135.45 MHz | 176.49, 137.25 MHz |

Without a floorplan the placer put lane 1's channel pipelines on the left half, away from ADC1's pins on the
right bank, and the critical clk_proc path ran from the sweep's register write at column 110 to lane 1's
timestamper at column 44 (14.85 ns, 0.90 ns of it logic). The overlap form keeps each lane on its own side and
uses 8 % less wire, but clk_proc does not improve, because the same register writes reach every unit across the
device in one cycle whatever the placement (`runs/integrated-routed`).

## What we take from it

- A strict half-device region is too tight for the static placer's legaliser at this size, and a region on the
  RAM and multiplier cells alone leaves some block RAMs that the electrostatic placer cannot spread. The stall is
  in nextpnr's placer, not a resource shortage: each lane needs 59 block RAMs and 44 multipliers against about
  104 and 78 in its half.
- The overlap form is kept for the following runs. It places each lane beside its ADC, and the units between the
  lanes (host, sweep, transfer, SDRAM capture) stay free to sit near their banks.

## Not checked

Only seed 1 was run per form. The stalled runs were stopped by hand, so no figure exists for them beyond the
log lines quoted.
