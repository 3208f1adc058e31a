# Recovery loop: registered step enable (out of context, 140 MHz target)

The first full-device run missed clk_proc at 69.58 MHz. Its worst path ran from period_state through the
range comparison and five LUT levels to the `advance` clock enable of every loop stage (3.57 ns on that net).

We now register edge_valid, edge_time and tone_ok on entry (restart delayed with them) and decide the step
enable one cycle ahead into ten kept register copies (at most 76 loads each). The range check is made on
period_ahead (period plus stage 4 integral term), which replaces integral4. Stage 1 forms the error moved by
one period in both directions. The lock comparison moved to stage 2 entry (small2), and the gain shifts and
the gear test are registered from the next state. One record stage was removed, so record timing is unchanged.

| version | seed 1 | seed 2 | seed 3 | LUT4 | FF |
|---|---|---|---|---|---|
| enable from range comparison | 123.79 | 122.16 | 119.69 | 2,063 | 1,336 |
| registered step decision | 142.65 | 141.88 | 140.65 | 2,262 | 1,320 |

Command: flow/ooc.sh recovery_loop OUT 140 rtl/common/jta_pkg.sv rtl/channel/recovery_loop.sv (seed 1), then
nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static --freq 140 --seed 2|3 on its
netlist.

Remaining worst path (all three seeds, 7.01 to 7.11 ns): fold1 -> folded1 select and clamp -> 37-bit lock
comparison -> small2. Largest enable left: stage 0 capture, one LUT from registers, 133 loads.

Not checked: the full-device place and route with the new loop.
