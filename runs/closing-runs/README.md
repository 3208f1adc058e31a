# Closing runs of the integrated design

Three rounds of full place and route followed the first routed run (`runs/integrated-routed`), each on seeds 1 to
4 with `FLOORPLAN=1 JTA_FLOORPLAN=overlap flow/pnr.sh SEED` (static placer, router2, the carry-chain rewrite of
`flow/carry_ends.py`, synchronizer stages moved by `flow/sync_place.py` before routing). Seed 1 is the committed
seed. Each round took the fixes that the routed report of the one before had shown.

| Round | Design | What changed | Logic cells |
|---|---|---|---|
| 3 | eb2d9b6 | register bus registered out and back at the top level, ADC samples registered before the lanes, accumulator bin register, carry rewrite, overlap floorplan, synchronizer moves | 57,837 |
| 4 | 12c5461 | SDRAM controller row compares registered, edge reference step registered, SDRAM read registers bound beside their pads (`flow/pad_registers.py`), capture release fix | 57,907 |
| 5 | fea639e | clock enables and decodes registered on the last long paths of the sweep, recovery loop, lane transfer, capture writer, SDRAM controller, FIFOs and host engine | 57,983 |

Achieved MHz per seed (targets: clk_proc 80, clk_sdram 100, clk_usb 100, clk_dac 50, clk_adc0 and clk_adc1 80):

| Round, seed | clk_proc | clk_sdram | clk_usb | clk_dac | clk_adc0 | clk_adc1 | All met |
|---|---|---|---|---|---|---|---|
| 2, seed 1 (6f1f94d, no floorplan) | 67.35 | 94.23 | 109.13 | 132.31 | 171.91 | 135.45 | no |
| 3, seed 1 | 79.45 | 91.89 | 106.91 | 176.93 | 206.14 | 186.50 | no |
| 3, seed 2 | 75.13 | 100.35 | 99.34 | 178.35 | 204.58 | 167.70 | no |
| 3, seed 3 | 79.72 | 93.08 | 107.91 | 158.78 | 188.86 | 185.98 | no |
| 3, seed 4 | 81.73 | 89.29 | 94.96 | 172.68 | 196.97 | 207.25 | no |
| 4, seed 1 | 88.44 | 101.03 | 103.94 | 164.18 | 210.93 | 172.24 | yes |
| 4, seed 2 | 79.79 | 95.05 | 106.45 | 143.86 | 174.67 | 191.90 | no |
| 4, seed 3 | 72.55 | 95.13 | 94.52 | 173.61 | 151.63 | 161.39 | no |
| 4, seed 4 | 80.92 | 91.68 | 104.41 | 147.73 | 173.79 | 190.88 | no |
| 5, seed 1 | 82.80 | 103.59 | 116.74 | 152.56 | 203.62 | 165.70 | yes |
| 5, seed 2 | 83.42 | 110.63 | 102.21 | 163.85 | 182.45 | 175.07 | yes |
| 5, seed 3 | not placed | | | | | | no |
| 5, seed 4 | 81.14 | 94.35 | 117.27 | 163.85 | 183.25 | 194.14 | no |

## The closing run

Round 5, seed 1 (run directory `3232a0288bb3f6e7`) is the closing run: every clock met on the design of commit
fea639e, which has the same RTL as the commits after it that carry these records. clk_sdram_rd has no path inside
its domain; its one transfer, from the read registers to the falling edge of clk_sdram, is checked by
`flow/crossings.py`. router2 converged in 249 s. The bitstream packed with ecppack and is not committed.

```
| $glbnet$clk_adc0 | 80.00 | 203.62 | met |
| $glbnet$clk_adc1 | 80.00 | 165.70 | met |
| $glbnet$clk_dac | 50.00 | 152.56 | met |
| $glbnet$clk_proc | 80.00 | 82.80 | met |
| $glbnet$clk_sdram | 100.00 | 103.59 | met |
| $glbnet$clk_usb | 100.00 | 116.74 | met |
| clk_sdram_rd | 100.00 | no path inside the domain, crossings only | see flow/crossings.py |
```

It used 57,983 of 83,640 logic cells (69 %), 55,306 flip-flops, 123 DP16KD and 89 MULT18X18D.
`flow/sync_place.py` found 113 synchronizer first stages: 65 moved, 36 already in the tile of their second stage,
12 left for want of a legal site within three tiles.

Hold, from `flow/hold.py` on the same routed netlist, whose timing model reproduced nextpnr's arrival at all
106,757 register inputs (worst slack per clock, ns):

```
clk_adc0             posedge         432    0.359  adc0.align.previous_TRELLIS_FF_Q_8.M
clk_adc1             posedge         432    0.361  adc1.fifo.wr_clear_TRELLIS_FF_Q.M
clk_dac              posedge         112    0.359  dac.fifo.wr_done_sync_TRELLIS_FF_DI.M
clk_proc             posedge      100950    0.317  ...timestamper.fit.correction_table.0.0.ADB9
clk_sdram            posedge        1695    0.359  sdram.controller.flight_tag_TRELLIS_FF_Q_19.M
clk_usb              posedge        2382    0.359  host.usb.engine.proc_live_LUT4_Z_C_TRELLIS_FF_Q.M
6 clocks, 0 with negative hold slack
```

Crossings, from `flow/crossings.py`: 2,006 crossing paths in 143 structures, one failing. The two stages of
ADC1's reset synchronizer (clk_proc to clk_adc1) were placed 2.570 ns apart against the bound of 0.2 receiving
periods (2.500 ns); `flow/sync_place.py` moves only the first stages of level and pointer synchronizers. We
tried moving reset-chain first stages as well, but a first stage whose D input is a constant cannot always be
routed in the slice it is moved to (the script's own routed test failed with an unroutable constant net), so
the change was not kept.

On seed 2 the worst hold slack per clock is 0.358 ns or more (clk_proc 0.358 ns), none negative, and the crossing
check again fails one structure of 143, also a reset synchronizer: `clocks.sdram_reset` (clk_usb to clk_sdram)
has its stages 2.639 ns apart against 2.000 ns.

I/O, from `flow/io_delays.py`: the 32 SDRAM read registers sit 0.623 to 0.774 ns of routing from their pads
(row 2, beside each pad), against 1.7 to 5.5 ns on the first routed run. With the assumed device figures of the
interface document that leaves 1.33 ns of setup margin and 3.09 ns of hold margin in the read window. The
transfer from the read registers to the falling edge of clk_sdram has 3.0 ns of hold slack and passes its setup
check in `flow/crossings.py`.

`placement-seed1.png` shows every placed cell, coloured by unit as listed in `placement-seed1-legend.txt`
(`python3 flow/placement_png.py`): lane 0 on the left, lane 1 on the right, the host side in the middle columns.

## Seeds that missed

- Round 5, seed 4 missed clk_sdram by 0.6 ns on two register inputs inside the SDRAM controller (the command
  choice into `sdram_command`); `flow/setup_paths.py` lists no other failing input.
- Round 5, seed 3 did not place: the static placer's block-RAM overlap stayed at 19.5 % (24 block RAMs) from
  iteration 600 to 3,882 (about 30 minutes), the same stall as the RAM-only and centre floorplan forms
  (`runs/floorplan-forms`). The run was stopped. Seed 3 of rounds 3 and 4 placed with the same form.
- In round 4 the failing seeds were limited by the lane framer's start compare into its tag (seed 3, -1.28 ns),
  the SDRAM synchronizer's output into the controller and capture FIFO (-0.5 to -0.9 ns) and the USB engine
  (-0.58 ns); round 5 shortened the SDRAM and USB paths but not the framer.

Before and after, seed 1:

| Figure | Round 2 (6f1f94d, no floorplan) | Round 5 (fea639e) |
|---|---|---|
| Logic cells | 62,033 | 57,983 |
| Wirelength after detailed placement | 524,154 | 505,632 |
| router2 | 764 s | 249 s |
| clk_proc | 67.35 MHz | 82.80 MHz |
| clk_sdram | 94.23 MHz | 103.59 MHz |
| clk_usb | 109.13 MHz | 116.74 MHz |
| Register inputs failing setup | 497 | 0 |
| Crossings failing | 5 | 1 |
| SDRAM read pad to register | 1.7 to 5.5 ns | 0.62 to 0.77 ns |

## Not checked

- Hold and crossings were run on the seeds named above only.
- No simulation of the routed netlist was run.
