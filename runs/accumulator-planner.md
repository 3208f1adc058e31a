# Accumulator keep-decision planner, out-of-context timing

The lane framer with both accumulators of a lane missed 107 MHz out of context. The worst path started at the
framer's registered acc_restart and ran through the accumulator planner in one cycle: restart mux of the
planned count, first-frame test, target mux, a 17-bit compare for the last frame, the hold and full drops,
push, and the write enables of the decision queue. The accumulator alone had the same path, ending in the
dropped-frame counter.

```
Info:   clk-to-q  0.40  0.40 Source planned_TRELLIS_FF_Q_1.Q
Info:                          Sink dropped_frames_TRELLIS_FF_Q_14.DI
Info:      setup  0.00  9.36 Source dropped_frames_TRELLIS_FF_Q_14.DI
Info: 3.77 ns logic, 5.59 ns routing
ERROR: Max frequency for clock 'clk_proc': 106.88 MHz (FAIL at 107.00 MHz)
```

We added a decision register in cross_accumulator for keep_valid and keep, keep_tag, acc_restart and the
values derived from avg_frames (avg_frames of 0 or 1, of 2, minus one, and the shift). The planner now counts
down the frames that the open average still needs and keeps the last-frame test (one frame left) in a
register. A restart only selects between two registered flags, and the countdown and its compare run beside
the push decision. Decisions are planned one cycle later than before, so a keep decision must arrive two
cycles before the first bin of its frame instead of one. The hold is still read in the planning cycle, and
the Murphi swap model needed no change (rerun: 2,424,688 states, 15,000,744 rules, 59 s with one thread).
The Python model delays the decision by the same cycle, and a new harness case raises the hold in the
planning cycle of a completing decision.

The accumulator is now limited by a multiplier (6.3 ns from s1 to s2) and the wrapper by a path inside the
framer.

```
Info: Max frequency for clock 'clk_proc': 157.85 MHz (PASS at 107.00 MHz)      accumulator, seed 1
Info:   clk-to-q  0.40  0.40 Source framer.start_TRELLIS_FF_Q.Q                  wrapper, seed 1
Info:      setup  0.29  8.99 Source framer.count_TRELLIS_FF_Q_14.LSR
```

| Design | nextpnr placer, seed | Before (MHz) | After (MHz) |
|---|---|---|---|
| cross_accumulator | static, 1 | 106.88 | 157.85 |
| cross_accumulator | static, 2 | 111.05 | placer did not finish |
| cross_accumulator | static, 3 | 113.17 | placer did not finish |
| cross_accumulator | static, 4 | 109.16 | placer did not finish |
| cross_accumulator | static, 5 | 108.79 | 160.82 |
| cross_accumulator | heap, 2 | 106.19 | 169.46 |
| framer and two accumulators | static, 1 | 102.59 | 111.19 |
| framer and two accumulators | static, 2 | 99.12 | placer did not finish |
| framer and two accumulators | static, 3 | not run | placer did not finish |
| framer and two accumulators | static, 5 | not run | placer did not finish |
| framer and two accumulators | heap, 2 | 95.31 | 119.05 |

Commands: `flow/ooc.sh cross_accumulator OUT 107 rtl/spectral/accumulator_ram.sv rtl/spectral/cross_accumulator.sv`,
and for the wrapper the same with `rtl/lane/lane_framer.sv` and a wrapper module (keep_path) that connects the
framer's keep decisions to two accumulators, with the seed
and placer of nextpnr changed as listed. Utilization of the accumulator at seed 1 went from 1,365 LUT4,
213 CCU2C and 1,278 FF to 1,271 LUT4, 212 CCU2C and 1,282 FF, with 12 EBR and 6 multipliers unchanged.

What failed or went unchecked:

- With the new netlist, the static placer did not finish at seeds 2, 3 and 4 for the accumulator alone and
  at seeds 2, 3 and 5 for the wrapper. Its RAM overlap stayed at 50% (accumulator) or 25% (wrapper) after
  1,000 to 9,600 iterations, where a finished run takes 420 to 710, and we stopped it. The old
  accumulator finished at all five seeds. The second seed is therefore given with the heap placer. The full design is
  placed with the static placer, so its run should be watched for the same stall.
- The wrapper stays under 115 MHz at seed 1 (111.19 MHz) because of the framer path above, which this change
  does not touch.
- The full design was not placed and routed with the new accumulator.
