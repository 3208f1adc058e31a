# Release 1.0

`make release` on a clean clone of commit bf5bbe2 with `build/` a link to an empty folder, on a 15-core machine,
Verilator 5.046, yosys 0.69, nextpnr-ecp5 0.11.1. `flow/release.sh` runs three streams side by side (place and
route of seeds 1 to 4 on four cores, the model checks, the tests on five workers) and times each step. It started
at 04:24 UTC and ended 4,617 s later. Other jobs shared the machine for part of the run, so the wall times are
upper figures.

| Step | Wall s | Result |
|---|---|---|
| `make model` (Murphi: host protocol, SDRAM ownership, accumulator swap) | 113 | pass |
| `make test` (lint, unit testbenches, 28 top-level cases and the four-state case, model, flow and sign-off tests, planted faults, synthesis and packing) | 733 | pass: 339 passed, the listed miss `random_retimer_offset` failed as listed |
| `make test-long` (`full_image_4096` 462 s, `test_capture_full_length` 918 s, `locked_40m_long` 59 s) | 1,441 | pass |
| `make coverage` | 467 | pass: 90.6 % without the sine table, 92.5 % with it |
| `make model-accuracy` | 3,643 | fail: the five random-mode misses below |
| `make ooc` | 226 | pass: every unit at its target |
| `make carry-proof` | 206 | pass: 1,015 of 1,015 chains, 5,265 changed cells; the planted fault failed as it must |
| `make netlist` | 1,807 | pass: 13 passed |
| `make pnr` (synthesis, four seeds, timing summary, hold, crossings, I/O delays) | 4,531 | pass: committed seed 1 met, 3 other seeds met |
| `make resources` | 429 | pass |
| total | 4,617 | fail (model-accuracy) |

## Place and route

Static placer, router2, overlap floorplan with the lane block RAMs fixed by `flow/ram_place.py`, SDRAM read
registers bound by `flow/pad_registers.py`, synchronizer stages moved by `flow/sync_place.py`. Every seed packs
58,139 of 83,640 logic cells (70 %), 123 DP16KD and 90 MULT18X18D, and its bitstream packs with ecppack.

| Seed | clk_proc | clk_sdram | clk_usb | clk_dac | clk_adc0 | clk_adc1 | Worst hold, clk_proc | Crossings failing | Router2 |
|---|---|---|---|---|---|---|---|---|---|
| 1 (committed) | 83.00 | 121.12 | 109.22 | 213.68 | 158.23 | 155.91 | 0.317 ns | 0 of 143 | 486 s |
| 2 | 88.13 | 112.20 | 102.51 | 169.38 | 172.83 | 165.92 | 0.263 ns | 0 of 143 | 587 s |
| 3 | 89.95 | 121.46 | 104.95 | 203.58 | 174.49 | 159.87 | 0.317 ns | 0 of 143 | 457 s |
| 4 | 84.14 | 121.86 | 108.99 | 197.63 | 176.52 | 178.28 | 0.359 ns | 0 of 143 | 569 s |

Targets are 80 MHz for clk_proc, clk_adc0 and clk_adc1, 100 MHz for clk_sdram and clk_usb, 50 MHz for clk_dac.
Every other clock's worst hold slack is 0.359 to 0.361 ns. The placement of seed 1 is in `placement-seed1.png`,
with the colour of each unit in `placement-seed1-legend.txt`.

```
| $glbnet$clk_proc | 80.00 | 83.00 | met |
6 clocks, 0 with negative hold slack
2006 crossing paths, 143 structures, 0 failing
committed seed 1 met: 1, other seeds met: 3
```

The worst path of each clock (nextpnr's critical path report):

| Seed | clk_proc | clk_sdram |
|---|---|---|
| 1 | lane 1 decimator, `in_valid` to `d_time`, 12.05 ns with 10.57 ns of routing | `sdram.to_sdram` synchronizer to the side-bank choice, 8.26 ns |
| 2 | range register `range.decimated` to lane 1's decimator `d_time`, 11.35 ns | read FIFO's `rd_done` synchronizer to the row compare, 8.91 ns |
| 3 | lane 1 timestamper interpolator, 11.12 ns | `sdram.to_sdram` synchronizer, 8.23 ns |
| 4 | register write data to stimulus copy 0's `seed_first`, 11.89 ns | controller in-flight count to the side-bank choice, 8.21 ns |

The lane framer's start decision and the SDRAM controller's command choice, the two paths that failed the closing
design's seeds, are no longer among them. The decimator's range setting is the nearest to its limit: it comes
from the central range register into each lane's change compare without a register of its own in the lane.

## Before and after

| | Closing design, clean checkout of 29b6c04 | Release 1.0, bf5bbe2 |
|---|---|---|
| Seeds meeting every clock | 1 of 4 (seed 2) | 4 of 4 |
| Committed seed clk_proc | 79.90 MHz (missed) | 83.00 MHz |
| Worst clk_sdram of four seeds | 100.36 MHz | 112.20 MHz |
| Seeds placed | 3 of 4 (seed 3 stalled) | 4 of 4 |
| Crossing structures failing | up to 1 per seed | 0 on every seed |

What changed between them: per-seed time limit and block RAMs fixed on their rows (`runs/ram-placement`),
framer and SDRAM controller pipelined, reset and level synchronizer stages moved together, bridge clock on CLKOS
(`runs/bridge-clock-phase.md`), and synthesis keeping each lane's decimator setting copy and each stimulus copy's
setting registers. Without the last change lane 0's decimator ran on lane 1's copy, and seed 1 of the same
design reached only 76.60 MHz on clk_proc (run of 2f36b0a in a separate worktree, not part of this release).

## Model accuracy

All 154 sinusoidal points within 0.1 dB and 1 degree (worst 0.032 dB, 0.21 degree) with every harmonic at the
purity limits of the interface; locked 20 and 40 MHz tones with the harmonic phases at their worst within
0.056 dB; DAC image cases pass with the front-end filter and miss without it, as expected. Noise floor through
the FFT 5.89 ps rms at 20 MHz, 9.66 ps at 31.25 MHz, 3.02 and 3.03 ps at 40 MHz unlocked and locked. The five
misses, all random mode and listed:

```
random 31.25 MHz        gain rms 0.1275 dB worst 1.5748 dB  frames 256, bins over the limits 319
random 40.000 MHz       gain rms 0.0728 dB worst 0.4327 dB  frames 256, bins over the limits 152
random 40 MHz +300 ppm  gain rms 0.0644 dB worst 0.4292 dB  frames 256, bins over the limits 135
  ... seed 2            gain rms 0.0248 dB worst 0.1347 dB  frames 256, bins over the limits 5
  ... 1024 frames       gain rms 0.0336 dB worst 0.1478 dB  frames 1024, bins over the limits 17
```

## Resources

`make resources` (hierarchy kept; flat synthesis for the totals): 58,767 LUT sites with the hierarchy kept and
56,715 flat, against the plan's 56,300; 123 of 136 planned EBR; 91 multipliers with the hierarchy kept and 90 flat,
against 94. Over their lines: timestampers 8,841 against 8,000, recovery and TIE 8,048 against 8,000, stimulus and
references 4,318 against 3,500 (10 EBR, 16 multipliers against 6 and 8), accumulators 5,346 against 5,000 (24
multipliers against 20), transfer, sweep and mask 4,696 against 3,000; the lane framers and monitors (2,832) have
no line.

## Not run or not checked

- The top-level cases ran at N = 256 in CI and N = 4096 only in `full_image_4096`.
- The netlist smoke test runs `locked_40m` only, at N = 256, and no four-state run on the netlist.
- The clock network delays, the bridge chip's timing and the board figures in the I/O budgets are assumed.
