# First full place and route

The design of commit 61612e1 (every unit of the main path, host bridge, pins and clocks; the decimators, sweep and
SDRAM capture were not yet wired) was synthesized with `flow/synth.sh 12` and placed and routed with the flow of
commit a93c503 (`flow/pnr.sh SEED`, with `PLACER=static` for seed 4) on the real LPF. Seeds 1 to 3 used the
analytic placer, seed 4 the static placer, all router2. Four runs went side by side, one core each.

## Result

Seed 4 placed and routed in about 41 minutes. Every clock but clk_proc met its target, and no hold violation was
reported. clk_proc reached 69.58 MHz against 80 MHz, so the run failed. Seeds 1 to 3 were stopped after 55
minutes, while router2 still had 6,400 to 19,900 overused wires (iterations 7 to 16), because the static run had
already shown the better placement and the CPU was needed for the integrated design.

| Clock | Target MHz | Achieved MHz (seed 4) |
|---|---|---|
| clk_proc | 80 | 69.58, missed |
| clk_adc0 | 80 | 135.10 |
| clk_adc1 | 80 | 162.21 |
| clk_dac | 50 | 147.19 |
| clk_sdram | 100 | 195.96 |
| clk_usb | 100 | 113.22 |

eclk_adc0 and eclk_adc1 (160 MHz) reach only the IDDRX2F cells on the dedicated edge-clock path, which nextpnr
does not time. clk_sdram_rd had no load in this design.

| Resource | Used | Available |
|---|---|---|
| TRELLIS_COMB | 69,984 (84%) | 83,640 |
| TRELLIS_FF | 53,371 | 83,640 |
| DP16KD | 114 | 208 |
| MULT18X18D | 80 | 156 |
| TRELLIS_IO | 167 | 365 (259 bonded in CABGA554) |
| EHXPLLL | 2 | 4 |

Placer wirelength after refinement was 541,000 for the static placer and 622,000 to 637,000 for the analytic
placer, which is why the flow now uses the static placer by default (commit 1498f12).

## Critical path of clk_proc

The worst path is inside the recovery loop of channel 1, and almost all of it is routing:

```
clk-to-q   0.40  loop.period_state
routing    4.58  loop.period_q20[12]          [72,52] -> [82,55]
logic      5 x 0.18, routing 3.0              advance decision (range compare and step)
routing    3.57  loop.advance                 [76,53] -> [79,48]  (clock enable, high fanout)
routing    1.56  to loop.phase                [79,48] -> [79,44]
total     14.37 ns, 1.26 ns logic
```

Out of context the same path reached 119.6 MHz, so the full device took back 42%, more than the third that the
unit target allows for. Two causes stand out. The placement does not keep each lane in its own half (see the
picture: both lanes' FFT engines, magenta and olive, spread over the whole left side), so lane logic competes for
the same routing. And the step enable of the loop is computed through five LUT levels and then drives every phase
flip-flop. The fixes being made are a registered step enable in the loop and a smaller accumulator planner; a
floorplan that keeps each lane in its half is not written yet.

## Clock crossings in the routed report

| From | To | Routed delay |
|---|---|---|
| clk_adc0 (reset release) | clk_proc | 1.77 ns |
| clk_adc1 (reset release) | clk_proc | 3.60 ns |
| clk_dac (reset release) | clk_proc | 7.11 ns |
| ext_rst_n (asynchronous) | clk_proc, clk_dac, clk_sdram, clk_usb | 5.17 to 7.82 ns |

nextpnr lists only the worst path of each pair of clock domains it sees, so this table is not the full crossing
list. Each path ends at a synchronizer or the paired-reset chain of an async FIFO. A full list with a bound per
crossing is not done yet.

## Picture

`placement-seed4.png` shows every placed cell of seed 4, one dot per cell, blocks for RAM and multiplier sites,
coloured by unit as listed in `placement-seed4-legend.txt`. Made with `python3 flow/placement_png.py`.

## Not checked

- The three analytic-placer seeds did not finish, so only seed 4 has a result.
- Hold was checked only as the absence of nextpnr's "Hold/min time violation" lines in the log.
- The bitstream was written by ecppack only for runs that meet timing, so none was packed.
