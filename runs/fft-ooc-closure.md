# FFT engine, out-of-context closure at N = 4096

All runs used `flow/ooc.sh fft_engine build/fft/ooc 107 rtl/fft/*.sv` (seed 1, 107 MHz target).

The first complete engine failed timing and was 2.5 times over its LUT budget. The critical path ran from the
W4096 twiddle ROM, read without an output register (4.10 ns clock-to-out), through the quadrant negation into
the multiplier operands. The shift-add W16 rotators took 1,335 LUTs each, because yosys merged every chain of
shifted terms into one multi-operand adder and built it from LUT compressors instead of carry chains.

```
Info: Max frequency for clock 'clk_proc': 90.38 MHz (FAIL at 107.00 MHz)
```

We split the constant products into registered two-operand sums, rounded the rotators by jamming (no rounding
adder) and gave the twiddle ROM its own output register. The readout of the reorder buffer then limited timing
(EBR into the separation adders), and one more register fixed it. Last, the Hann window moved behind the FFT as a
three-tap convolution. That freed the two window multipliers and the window ROM, so the first W16 rotation now
uses three multipliers and the 128-word delay line moved from LUT RAM to the freed EBR.

| Run | Change | LUT4 | CCU2C | DPR16X4 | TRELLIS_COMB | EBR | MULT | Fmax |
|---|---|---|---|---|---|---|---|---|
| 1 | first engine | 6226 | 1408 | 137 | 10490 | 14 | 8 | 90.38 MHz, fail |
| 2 | two-operand constant products, jammed rotators, twiddle ROM register | 3078 | 1879 | 164 | 8646 | 14 | 8 | 108.57 MHz |
| 3 | reorder read register | 3075 | 1879 | 164 | 8643 | 14 | 8 | 121.32 MHz |
| 4 | window after the FFT, W16 on multipliers after rank 1, 128-word line in EBR | 2828 | 1703 | 92 | 7544 | 14 | 9 | 120.45 MHz |
| 6 | final (tag queue reset, ROM and RAM written for Icarus too) | 2876 | 1703 | 90 | 7580 | 14 | 9 | 121.09 MHz |

Run 5 was the same as run 6 less the reset of the tag queue (121.52 MHz). Placed and routed again from the run 6
netlist, seed 2 gave 122.97 MHz and seed 3 gave 121.29 MHz.

Still open: the LUT count (6,282 LUT4 and CCU2C against about 4,000). The critical path of run 6 is the EBR of the
1024-word delay line into the butterfly adder (4.26 ns clock-to-out).
