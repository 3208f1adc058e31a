# clk_proc closure after release 1.0

The commits after release 1.0 (the part of the 1 kHz range in the decimator, recovery loop and lane monitor)
were laid out for the first time to lay out the defect fixes once. `make pnr` on commit 7ca847e in its own
build folder missed clk_proc on the committed seed. Three register changes brought every seed back above every
target. Each run below is `make pnr` (seeds 1 to 4 side by side, static placer, router2, overlap floorplan) on
a 15-core machine, router2 taking 151 to 189 s a seed.

## Cause

The worst clk_proc path of each seed of 7ca847e, from nextpnr's critical path report:

| Seed | clk_proc | Worst path |
|---|---|---|
| 1 | 76.12 MHz | `range.range_field` to lane 1's `range_select.d_time`, 13.14 ns, 1.08 ns of logic |
| 2 | 81.04 MHz | lane 0's `lane_addr` to channel 1's `timestamper.reg_rdata`, 12.34 ns, 1.08 ns of logic |
| 3 | 80.59 MHz | channel 1's `reference.pending` to `reference.s2_increment`, 12.41 ns, 2.29 ns of logic |
| 4 | 75.96 MHz | lane 0's `lane_addr` to channel 1's `loop.reg_rdata`, 13.17 ns |

```
posedge $glbnet$clk_proc -> posedge $glbnet$clk_proc: 13.14 ns (1.08 ns logic, 15 steps)
  from range.range_field_TRELLIS_FF_Q at [52, 47]
  to   gen_lane[1].lane_unit.range_select.d_time_TRELLIS_FF_Q_30 at [92, 44]
FAIL: clock $glbnet$clk_proc misses 80.00 MHz (76.12 MHz)
```

Two of the paths start at a register shared by both lanes and placed near the centre. The range setting of
both lanes came from the one range register into each lane's change compare and output select, which the
release run had already shown as the nearest path to its limit. Each lane had one copy of the register bus
write fields, loaded for any of its three regions and also placed near the centre, so a register read of a
channel beside the ADC began 45 columns away (4.72 ns on the first hop of seed 4). The third path runs
through the edge reference's 16-bit zero test of its pending chunk count, the drain gate and the 32-bit
increment adders, with the reference's cells 20 columns apart.

## Fix

- Each lane registers range_code, tie_shift and align_gap beside itself, and `flow/synth.sh` keeps the two
  copies apart (f8772f0). The setting reaches the decimator one cycle later (decimator specification, Latency).
- Each lane keeps three copies of the register bus write fields, for channel A, channel B and the lane region,
  each loaded only when its region is addressed (9882667). The access timing does not change.
- The edge reference keeps pending == 0 in a flop of its own, loaded from the same next value as pending
  (09bd0de), so the drain decision starts from a flip-flop. The behaviour is the same bit for bit.

## Runs

| Commit | Seed 1 clk_proc | Seed 2 | Seed 3 | Seed 4 | clk_sdram, seeds 1 to 4 | Result |
|---|---|---|---|---|---|---|
| 7ca847e (baseline) | 76.12 | 81.04 | 80.59 | 75.96 | 121.14, 114.60, 112.23, 120.70 | committed seed missed |
| f8772f0 (range copy) | 89.50 | 83.13 | 77.14 | 79.91 | 121.74, 96.47, 104.87, 115.07 | committed seed met, no other seed met |
| 09bd0de (all three) | 91.27 | 81.00 | 90.84 | 88.90 | 114.21, 113.52, 114.92, 109.30 | every seed met every clock |

Targets are 80 MHz for clk_proc and 100 MHz for clk_sdram. On every seed of the three runs clk_usb, clk_dac,
clk_adc0 and clk_adc1 met their targets, no clock had negative hold slack and 143 of 143 crossing structures
passed. The I/O delay check of these runs was the one before `flow/io_budgets.py`.

```
| $glbnet$clk_proc | 80.00 | 91.27 | met |
6 clocks, 0 with negative hold slack
2006 crossing paths, 143 structures, 0 failing
committed seed 1 met: 1, other seeds met: 3
```

After the range copy alone, seed 2 missed clk_sdram on the read FIFO's write pointer through the controller's
grant enable to a counter (10.37 ns, cells from X60 to X78), seed 3 the reference path above (12.96 ns) and
seed 4 the ADC0 monitor's sequencer (12.51 ns). With all three changes the worst clk_proc paths are the
recovery loop's period check (seed 1, 10.96 ns), the 1 kHz stage of lane 1's decimator (seed 2, 12.35 ns), the
sweep's multiplicand (seed 3, 11.01 ns) and the framer's counters (seed 4, 11.25 ns). Seed 2 is 1.3 % above
its target. The read FIFO and ADC monitor paths were not changed.

The placement of seed 1 of the baseline is in `placement-7ca847e-seed1.png`, with the colour of each unit in
`placement-7ca847e-seed1-legend.txt`. These runs were made on the way to the sign-off run and are not it; the
defect fixes that followed them were laid out in that run.
