# Block RAM placement, seed time limit and synchronizer stages

These runs place and route the netlist of the closing design (commit fea639e, `flow/synth.sh 12`, the same
netlist as the closing runs in `runs/closing-runs`). The results come from one round of
`bash flow/pnr_all.sh 1 2 3 4` with the scripts of commit f0ade1a, four seeds side by side. The first RAM form
below was run the same way with an earlier `flow/ram_place.py` and the old `flow/sync_place.py`. The netlist
still has the lane framer and SDRAM controller paths that were being pipelined at the time.

## The stall

Seed 3 of the closing round never left the static placer. Its block RAM overlap reached 19.5 % (24 of 123
RAMs) by iteration 600 and stayed there while the placer kept raising its density penalty and the wirelength
grew:

```
Info: iter=600 steplen=2.258560 a=302.424347 penalty=[91.20, 91.20, 91.20, 91.20]
Info:    system potential: 1465.378540 hpwl: 390867.406250
Info: overlap: COMB=7.2%, FF=3.8%, RAM=19.5%, MUL=0.0%
...
Info: iter=3882 steplen=1.697394 a=1943.913330 penalty=[3373.21, 3373.21, 3373.21, 3373.21]
Info:    system potential: 866.659058 hpwl: 735649.562500
Info: overlap: COMB=3.7%, FF=1.6%, RAM=19.5%, MUL=0.0%
```

The logic and the multipliers spread, only the RAMs did not. The same stall had stopped the RAM-only and
centre floorplan forms (`runs/floorplan-forms`). It is a property of the placer and not a shortage of sites,
because each lane needs 58 RAMs and has 104 in its half. `flow/pnr_all.sh` had no time limit, so the stalled
seed held the whole sign-off until it was stopped by hand.

## Time limit

`flow/pnr.sh` now runs nextpnr under `timeout` with `JTA_PNR_LIMIT` seconds (default 4800, about twice a
healthy seed). A seed stopped at the limit gets a `not_placed` file and no `done` file, so the next call runs
it again instead of reusing it, and `flow/pnr_all.sh` counts it as missed. With a 30 s limit
(`JTA_PNR_LIMIT=30 bash flow/pnr_all.sh 1 3`) both seeds were stopped at the limit:

```
== seed 1
pnr seed 1: exit 124, log build/pnr/fd520b5da02872a2/pnr.log
seed 1: not placed: nextpnr stopped at the time limit of 30 s, counted as missed
...
committed seed 1 met: 0, other seeds met: 0
```

The next full run of seed 1 used the same run folder and placed it from the start. The same check runs in
`tests/test_flow.py` with a 5 s limit, twice in a row.

## RAM placement

`flow/ram_place.py` binds the 116 lane RAMs to EBR sites before placement, so the static placer has only
seven free RAMs left to spread. The 208 DP16KD sites lie in four rows (22, 46, 70 and 82) of 52 sites each, and
the closing run had put 96 of its RAMs in rows 22 and 46. Two forms were run on all four seeds:

- First form: each channel in its own pair of rows (channel 0 in rows 22 and 46, channel 1 in rows 70 and 82),
  spread evenly over the half in data-flow order, and every lane multiplier bound beside the RAMs of its unit.
  Every seed left the static placer after 527 to 530 iterations with no RAM overlap, but clk_proc fell to
  60.15 to 75.31 MHz. The lane logic spread over the full height of the device and pushed the decimators
  (`range_select`) to the top and bottom edges. Their critical path runs from one lane to the other, because
  synthesis shares one `active_shift` register between both lanes (seed 4, 16.63 ns with 7.75 ns of it on one
  route from column 100 to column 11).
- Second form, kept: the FFT and accumulator RAMs fill rows 22 and 46 column by column from each lane's ADC
  edge (FFT channel 0, FFT channel 1, accumulator channel 0, accumulator channel 1), and the timestamper and
  reference RAMs take row 70 by the edge. A lane may reach 12 columns past the centre line, as its region does,
  because a row holds 25 sites right of the centre against 27 left of it. The multipliers and the RAMs of
  the sweep, transfer and stimulus stay free. The site table is in `doc/handoff.rst`.

| Round | Seed | clk_proc | clk_sdram | clk_usb | Static placer iterations |
|---|---|---|---|---|---|
| closing (3232a0288bb3f6e7 and others) | 1 | 82.80 | 103.59 | 116.74 | 610 |
| closing | 3 | not placed | | | stopped after 3,882 |
| first form | 1 | 75.31 | 99.53 | 117.55 | 529 |
| first form | 2 | 64.86 | 102.81 | 119.49 | 530 |
| first form | 3 | 74.97 | 124.78 | 122.88 | 529 |
| first form | 4 | 60.15 | 109.66 | 110.18 | 527 |

## Synchronizer stages

The structures that failed their stage bound in the closing rounds were all ones that `flow/sync_place.py` had
not moved. Two were reset chains, which the script left alone because moving a first stage with a constant
data input had made a constant net unroutable in its test. The third, the level synchronizer
`clocks.adc_hold_sync`, had no legal site free near its second stage, and the round 4 log reads
`sync_place: left clocks.adc_hold_sync.meta_TRELLIS_FF_Q_1 at X69/Y31/SLICEB.FF1, 44 tiles from
clocks.adc_hold_sync.meta_TRELLIS_FF_DI`. The script now takes every structure of `flow/crossings.py` that has
two stages:

- Level, pulse, FIFO pointer and FIFO reset handshake synchronizers move their first stage to the second, as
  before. When no legal site is free within three tiles, the second stage moves to the first instead.
- A reset synchronizer whose reset net is driven from another clock moves its second stage to the first, so
  the constant net of the first stage is never moved.

The test design in `tests/cases/sync_place` now holds every kind in both directions, and a pre-place script
keeps the first stages in one corner and the rest in the other. Without the script 10 of 25 structures fail
their stage bound. The old script still left the three reset chains apart (6.48 to 6.97 ns against 2.0 and
2.5 ns), and the new one passes all 25.

The count of first stages that the script works on changed from 113 to 109 on the closing placement with
commit 2dbd0b8 of `flow/crossings.py`. We ran the script's pairing on the routed netlist of the closing run
with both versions of the crossing check. The four pairs that left are bits 0 to 3 of the register bus's
`host.proc.bus.table_addr`, which are loaded from the bridge's held request address on an enable. They are
held fields and were wrongly taken for synchronizers, so 109 is the right count. The 109 pairs are every bit of
the 37 two-flop structures in the crossing report (13 level synchronizers with 33 bits, 12 FIFO pointers with
64 bits and 12 FIFO reset handshakes). The 20 reset synchronizers add 20 more pairs, 129 in all.

## Results

All four seeds placed and met every clock. Placement time is the time from the start of nextpnr to the
pre-route script, with four seeds sharing the machine. Hold is the worst slack of `flow/hold.py` over the six
clocks, and crossings are the failing structures of `flow/crossings.py` out of 143.

| Seed | Run folder | clk_proc | clk_sdram | clk_usb | clk_dac | clk_adc0 | clk_adc1 | Worst hold (ns) | Crossings failing | Placement time | router2 |
|---|---|---|---|---|---|---|---|---|---|---|---|
| 1 | 6a95b52b1cdd99c7 | 83.34 | 114.97 | 115.87 | 178.76 | 191.02 | 191.17 | 0.263 | 0 | 1,503 s | 381 s |
| 2 | 3b4064be7e7d9de2 | 91.04 | 123.14 | 116.28 | 151.22 | 170.47 | 147.34 | 0.317 | 0 | 1,561 s | 341 s |
| 3 | 307f137ed83dc5c8 | 84.90 | 104.66 | 116.99 | 174.19 | 180.67 | 184.71 | 0.263 | 0 | 1,413 s | 441 s |
| 4 | f879d9d245925386 | 84.01 | 110.02 | 118.39 | 164.10 | 152.91 | 177.53 | 0.263 | 0 | 1,316 s | 377 s |

Clock figures are achieved MHz against targets of 80 (clk_proc, clk_adc0, clk_adc1), 100 (clk_sdram, clk_usb)
and 50 (clk_dac). The worst hold slack is on clk_proc on every seed, at a RAM address inside an FFT. `flow/io_delays.py` passed on every seed, and `flow/pnr_all.sh` ended with:

```
committed seed 1 met: 1, other seeds met: 3
```

`flow/setup_paths.py` found no register input with negative setup slack on any seed. The worst path of each
clock is the same kind on every seed. On clk_sdram it always ends in the SDRAM controller's command, row or ready
logic (8.12 to 9.56 ns), from the read FIFO's write pointer on seeds 1 to 3. On clk_proc it is the lane framer on seeds
1 and 4 (from `lane_up` into the framer's pad and count registers, 12.00 and 11.90 ns), the SDRAM capture
writer on seed 2 (10.98 ns) and the lane 1 timestamper's interpolator on seed 3 (11.78 ns). clk_usb is limited
in the host engine and the ADC clocks in their own capture logic on every seed.

The three structures that had failed their stage bound now pass on every seed (ns between the stages):

| Structure | Bound | Closing runs | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|---|
| `adc1.adc_reset` (clk_proc to clk_adc1) | 2.500 | 2.570 (seed 1) | 0.708 | 0.813 | 0.780 | 0.780 |
| `clocks.sdram_reset` (clk_usb to clk_sdram) | 2.000 | 2.639 (seed 2) | 0.706 | 0.705 | 0.711 | 0.705 |
| `clocks.adc_hold_sync` (clk_usb to clk_proc) | 2.500 | 2.955 (seed 4, clean checkout) | 0.780 | 0.706 | 0.914 | 0.780 |

`flow/sync_place.py` found 129 pairs on every seed and moved 57 to 74 of them, 7 to 17 by their second stage.
It left 2 to 6 pairs that were already one to three tiles apart. The closest stage row to its bound is the
capture FIFO's pointer from clk_sdram to clk_proc on seed 1, at 2.348 ns against 2.500 ns.

`placement-seed1.png` shows every placed cell of seed 1, coloured by unit as listed in
`placement-seed1-legend.txt` (`python3 flow/placement_png.py build/pnr/seed1/routed.json
runs/ram-placement/placement-seed1.png runs/ram-placement/placement-seed1-legend.txt`). The FFTs take the upper
rows on each side, their accumulators sit toward the middle, and the timestampers fill the lower rows.

## Before and after

| Figure, seed 1 | Closing run | This round |
|---|---|---|
| Static placer iterations | 610 | 541 |
| Wirelength after detailed placement | 505,632 | 443,444 |
| SA placement time | 622.61 s | 865.86 s |
| router2 | 249.44 s | 380.92 s |
| clk_proc | 82.80 MHz | 83.34 MHz |
| clk_sdram | 103.59 MHz | 114.97 MHz |
| clk_usb | 116.74 MHz | 115.87 MHz |
| Crossings failing | 1 | 0 |
| Seeds of four that placed | 3 | 4 |
| Seeds of four that met every clock | 2 | 4 |

## Not checked

- Only one round was run with the final scripts, so the effect of seed-to-seed variation on these margins is
  known from four seeds only.
- Placement and routing times depend on the load of the machine, which other work shared during both rounds,
  so they compare only roughly with the closing round.
- `make pnr` was not run, because it synthesizes the working tree, which other work was changing. The runs
  used the copied closing netlist instead.
- No simulation of the routed netlist was run.
- The capture FIFO pointer from clk_sdram to clk_proc on seed 1 passes its stage bound by 0.15 ns only,
  although `flow/sync_place.py` had every bit's two stages in one tile. The route between them sets that
  figure, and we did not look into it further.
- Synthesis shares the decimators' `active_shift` register between the two lanes, which makes a path across
  the device. It met timing in this round but limited the first RAM form.
- A moved first stage of a reset chain was not tried again, so whether its constant net can be routed after a
  move is still open.
