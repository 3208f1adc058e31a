# First routed run of the integrated design

The design of commit 6f1f94d, with every unit wired and the first size reductions of the FFT engines, recovery
loops, accumulators, stimulus and framers, was synthesized with `flow/synth.sh 12` and placed and routed with
`flow/pnr.sh 1` (static placer, router2, no floorplan). It packed to 62,033 of 83,640 logic cells (74 %), 54,498
flip-flops, 123 DP16KD and 89 MULT18X18D, against 71,779 cells (86 %) for the design of 0224834 that did not
route (`runs/integrated-pnr`). router2 converged in 764 s, the first full routing of the integrated design.

| Clock | Target MHz | Achieved MHz |
|---|---|---|
| clk_proc | 80 | 67.35, missed |
| clk_sdram | 100 | 94.23, missed |
| clk_usb | 100 | 109.13 |
| clk_dac | 50 | 132.31 |
| clk_adc0 | 80 | 171.91 |
| clk_adc1 | 80 | 135.45 |

## Where the slack goes

`flow/setup_paths.py` lists every register input with negative setup slack from the routed netlist, with the
timing model of `flow/routed_timing.py` (which reproduced nextpnr's arrival at all 105,917 register inputs), and
groups them by the unit that starts and ends the worst path. 497 inputs failed. The largest groups:

```
clock        from                  to                            ends    worst
clk_proc     sweep                 lane1.timestamper[1]            43   -2.348
clk_proc     sweep                 sweep                           44   -1.950
clk_proc     sweep                 lane0.timestamper[1]            39   -1.935
clk_proc     adc1                  lane1.framer                    41   -1.863
clk_proc     sweep                 lane0.timestamper[0]            38   -1.201
clk_proc     sweep                 lane1.loop[1]                   25   -1.014
clk_proc     host                  host                            14   -0.805
clk_proc     lane1.fft[0]          lane1.accumulator[0]            17   -0.690
clk_proc     lane1.timestamper[0]  lane1.timestamper[0]             9   -0.652
clk_sdram    sdram                 sdram                           17   -0.612
clk_proc     lane0.framer          lane0.framer                    24   -0.371
```

The worst path starts at the sweep's write-target register (column 110), goes through the merge of sweep and
host writes at the top level, and ends at a clock enable in lane 1's timestamper at column 44: 14.85 ns, of which
0.90 ns is logic and one hop alone is 7.06 ns. Every unit's register bank is written in the cycle after the
register bus decodes the address, wherever the unit is placed. The second group is ADC1's sample valid reaching
lane 1's framer, because the placer put lane 1's pipelines on the left half.

## Fixes that followed

- The register bus is registered once on its way to the units and once on its way back at the top level, each
  lane with its own copy of the write fields, and the host bridge waits two more cycles for an answer (commit
  748ed96). The top-level cases and host unit tests pass with it.
- The samples of each ADC are registered once on their way to the lane (748ed96).
- The accumulator registers the FFT's bin flags and tag before its frame control (b4242d7).
- The carry chains' ends are rewritten on nextpnr's copy of the netlist (`flow/carry_ends.py`, 748ed96), which
  removes about 2,950 feed cells that nextpnr would add.
- A floorplan that keeps each lane on its side (`runs/floorplan-forms`).

## Hold and crossings on this run

`flow/hold.py` gives the worst hold slack per clock from the same timing model, with every delay at the fast and
at the slow figures: clk_adc0 0.359 ns, clk_adc1 0.359 ns, clk_dac 0.361 ns, clk_proc 0.263 ns, clk_sdram
0.359 ns, clk_usb 0.358 ns, none negative.

`flow/crossings.py` found 1,997 crossing paths in 145 structures, 5 failing: the DCO presence flag of each ADC
reached the clk_usb status synchronizer through a LUT (fixed in 5262441 by a register at the monitor's output),
and three level synchronizers had their two stages placed 2.5 to 4.4 ns apart against a bound of 0.2 receiving
periods (`flow/sync_place.py` now moves first stages beside their second stages before routing, eb2d9b6).

## Not checked

Seeds 2 and 3 of this netlist were stopped during routing when the fixes above were ready. No bitstream was
packed, because the run missed timing.
