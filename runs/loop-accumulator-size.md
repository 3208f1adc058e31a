# Recovery loop and accumulator size, lane framer start path

The plan gives each recovery loop 2,000 LUT and each accumulator 1,250 LUT and 5 multipliers. Counted as LUT4
plus two per CCU2C, the loop took 2,262 (commit 358d372) and the accumulator 1,695 with 6 multipliers (commit
b508c8e). The lane framer with both accumulators of a lane reached only 111.19 MHz out of context, on a path
from the framer's start index through the record comparison and the pair decision.

Loop. Most of the excess was carry chains wider than the ranges need. The lock test now works on error bits 35
to 16 (22-bit chains in place of two 37-bit comparisons), the moved error of stage 1 on 41 bits in place of
48, and the seed check on 24 bits. The wide gear counts down, and the seed start shares the phase adder. The
first form of the lower lock test took its carry in from an OR of the sixteen low bits of the selected error,
in front of the chain, and placed at 114.30 MHz with that path worst. The two candidate flags are now formed in
stage 1 and selected beside the error:

```
Info:      setup  0.00  8.75 Source small2_TRELLIS_FF_Q.DI             first form, seed 1
Info: Max frequency for clock 'clk_proc': 146.31 MHz (PASS at 107.00 MHz)      final, seed 1
```

Accumulator. The shift amount is now s - 1 on four bits, whose bit 0 is the rounding bit. The rounding bit is
the carry in of the accumulate add, the old word of a first frame is cleared by the synchronous reset of its
register, the power is unsigned, and the decision queue keeps its occupancy as a mask. Cycle timing is
unchanged, so the model is unchanged.

Framer. An armed or aborting channel never becomes ready in the cycle of its record, so the arm test is now
formed without the start comparison. A start collision pads exactly N samples, so the padding count is formed
without the comparison too, which then only selects between two sums. Each sum is one carry chain,
pad_left + (pad - 1) + !emit_pad, where N - 1 - count is the inverted low bits of count. The enables of the
status counters repeat the pair decision with the comparison in the last gate. The outputs are unchanged:
yosys proves the framer of each step equal to the one of commit 95bbb83 (equiv_make, equiv_simple -seq 2,
equiv_induct, equiv_status -assert, 660 equivalences at the last step), and the proof fails on a framer with
the ready test of one state removed. Both the framer alone and the wrapper are now limited by the arm reset
of the sample count, mostly routing:

```
Info:   clk-to-q  0.40  0.40 Source framer.count_TRELLIS_FF_Q_7.Q           wrapper, heap seed 2
Info:                          Sink framer.count_TRELLIS_FF_Q_3.LSR
Info: 2.12 ns logic, 5.48 ns routing
Info: Max frequency for clock 'clk_proc': 131.61 MHz (PASS at 107.00 MHz)
```

| Design | Figure | Before | After |
|---|---|---|---|
| recovery_loop | LUT4, CCU2C, LUT4 + 2 CCU2C | 1,354, 454, 2,262 | 1,302, 356, 2,014 |
| recovery_loop | FF, EBR, DPR16X4, MULT | 1,320, 0, 0, 0 | 1,306, 0, 0, 0 |
| recovery_loop | Fmax static seed 1, 2, 3 | 142.65, 141.88, 140.65 MHz | 146.31, 148.88, 152.28 MHz |
| cross_accumulator | LUT4, CCU2C, LUT4 + 2 CCU2C | 1,271, 212, 1,695 | 959, 149, 1,257 |
| cross_accumulator | FF, EBR, DPR16X4, MULT | 1,282, 12, 0, 6 | 1,277, 12, 0, 6 |
| cross_accumulator | Fmax static seed 1 | 157.85 MHz | placer did not finish (7389be4: 156.42 MHz) |
| cross_accumulator | Fmax static seed 3 | placer did not finish | 149.63 MHz |
| cross_accumulator | Fmax heap seed 1 | not run | 159.01 MHz |
| cross_accumulator | Fmax heap seed 2 | 169.46 MHz | 147.45 MHz (7389be4: 158.86 MHz) |
| lane_framer | LUT4, CCU2C, LUT4 + 2 CCU2C | 550, 196, 942 | 487, 170, 827 |
| lane_framer | Fmax static seed 1 | 125.6 MHz | 147.73 MHz |
| framer and two accumulators | Fmax static seed 1 | 111.19 MHz | placer did not finish (first framer step) |
| framer and two accumulators | Fmax heap seed 1 | not run | 132.28 MHz |
| framer and two accumulators | Fmax heap seed 2 | 119.05 MHz | 131.61 MHz |

Commands: `flow/ooc.sh recovery_loop OUT 107 rtl/common/jta_pkg.sv rtl/channel/recovery_loop.sv` (the loop's
before figures were taken at 140 MHz), then nextpnr-ecp5 with `--seed 2` and `--seed 3` on its netlist;
`flow/ooc.sh cross_accumulator OUT 107 rtl/spectral/accumulator_ram.sv rtl/spectral/cross_accumulator.sv`;
`flow/ooc.sh lane_framer OUT 107 rtl/common/jta_pkg.sv rtl/lane/lane_framer.sv`; and for the wrapper the same
with the accumulator and framer sources and a wrapper module that connects the framer's keep decisions to
two accumulators (the one used for the planner record), placed with `--placer heap` where the static placer
stalls. The after figures are from commits b7d04ac (loop), 161f2d7 (accumulator, except where 7389be4 is
named) and 228b149 (framer). The wrapper runs used that framer and the accumulator of commit 161f2d7.

What failed or went unchecked:

- The loop stays 14 LUT and the accumulator 7 LUT over their shares. The loop's two variable shifters take
  371 LUT4 and the accumulator's three shifters 427 LUT4, measured by synthesizing with fixed shifts.
- The accumulator keeps 6 multipliers against 5 in the device budget. A three-product form of X·conj(J) was synthesized
  (5 multipliers, 1,717 LUT against 1,489 for the same pipeline with six) and not adopted, because the device
  is short of logic, not of multipliers. It was not simulated.
- The static placer stalled at RAM overlap 25% on the wrapper with the first framer step (2,430 iterations at
  seed 1) and at RAM overlap 50% on the accumulator of commit 161f2d7 at seeds 1 and 2 (3,021 and 1,670
  iterations) and on an intermediate accumulator netlist, and those runs were stopped. The accumulator of
  commit 7389be4 finished at seed 1 and that of commit 161f2d7 at seed 3. The final wrapper was placed with
  the heap placer only.
- The unit tests of the framer and the lane ran on an export of commit 95bbb83 with the new framer, because
  the FFT sources in the working tree did not elaborate at the time. On an export of commit 95bbb83 with the
  loop, accumulator and framer as of commit 228b149, `python3 -m pytest tests/test_top.py` passed all 19
  top-level cases, as it did with the framer of commit 3732eb3 and the accumulator of commit 7389be4. On an
  export of commit 6fbd8ab, which also carries later changes to the lane monitor, the FFT and the sweep, 17
  of the 19 failed, the first keep decision of each lane reading flagged where the model keeps it. That was
  not traced further.
- No full-device place and route was run with these changes.
