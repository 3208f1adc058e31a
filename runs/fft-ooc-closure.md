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

## Half-rate datapath

The four engines came to about 30,000 of the 72,600 TRELLIS_COMB of a first full-device placement, so we cut the
engine to one sample per two cycles with an input FIFO in front. Every run below used
`flow/ooc.sh fft_engine <out> 107 <sources>` at N = 4096, seed 1. Runs 7 to 9 were made from copies of the RTL
under build/fftlut, and run 11 from rtl/fft (`flow/ooc.sh fft_engine build/fftlut/ooc 107 rtl/fft/*.sv`).

Sharing an adder through a 2:1 multiplexer saves nothing on ECP5, because the multiplexer costs a LUT per bit,
as much as the half of a CCU2C that it saves. We checked this with synth_ecp5 on a 19-bit add or subtract, which
yosys builds from two carry chains and a multiplexer (20 CCU2C and 18 LUT4), or from one chain and an XOR (10
CCU2C and 18 LUT4). The rank adders therefore choose their second operand inside the LUT of each CCU2C cell, through the C
and D inputs, with no LUT in front. The first attempt at that failed in read_slang:

```
fft_add_select.sv:27:8: error: parameter 'INIT0' does not exist in 'CCU2C' [-Wundefined-param-override]
```

The library read of the cell models drops the CCU2C parameters, so rtl/fft/fft_cells.sv now declares the cell
for synthesis only. The ranks and the FIFO alone (run 7) saved only 413 TRELLIS_COMB, because the FIFO of 80
words costs about 230 LUTs and 40 DPR16X4. The large saving came from the rotators. With each word held for two
cycles, the three-product rotators need two multipliers instead of three, and the three multipliers freed
carry the W16 rotators. The W16 after rank 5 uses two multipliers and a constant table (64 LUTs against 852 for
the shift-add rotator), and the W16 after rank 9 uses the ninth multiplier and one shift-add product per cycle
(294 LUTs). Last, a rank no longer counts its waiting differences. Each block of outputs is D sums followed by
D differences, so bit L - 1 - r of the output count tells rank r when to drain, which saved a counter per rank
(run 10). A -j rotation only ever falls on second-half inputs of the next rank, so that rank now takes the word
as (im, ~re) and adds the missing 1 as the carry in of its chain, and the six -j stages are gone (run 11). The
unit harness (`python3 -m pytest tests/unit/fft`, 34 cases) passes on run 11.

| Run | Change | LUT4 | CCU2C | DPR16X4 | TRELLIS_COMB | FF | EBR | MULT | Fmax |
|---|---|---|---|---|---|---|---|---|---|
| 6 | before (full rate) | 2876 | 1703 | 90 | 7580 | 5246 | 14 | 9 | 121.09 MHz |
| 7 | input FIFO, shared rank adders | 2735 | 1493 | 130 | 7167 | 6391 | 14 | 9 | 124.72 MHz |
| 8 | two-multiplier twiddles, W16 after rank 5 on two multipliers | 2610 | 1133 | 130 | 6190 | 5545 | 14 | 8 | 144.97 MHz |
| 9 | W16 after rank 9 on one multiplier and shift-add | 2519 | 923 | 130 | 5599 | 5129 | 14 | 9 | 123.26 MHz |
| 10 | drain from the output count, no pending counter | 2420 | 887 | 130 | 5396 | 5051 | 14 | 9 | 136.67 MHz |
| 11 | -j taken by the next rank | 2470 | 826 | 130 | 5300 | 4816 | 14 | 9 | 140.86 MHz |

Run 11 is 30% below run 6 in TRELLIS_COMB (yosys LUTs 4122 against 6282), still about 3% above the 4,000 that
were planned. By synthesis of each part alone, the ranks take about 1710 LUTs (the 64-word line alone 250, most
of it the read multiplexer of four LUT RAM blocks), the reorder with the window 700, the three table rotators
1130, the two W16 rotators 360 and the FIFO 230. The nextpnr count adds four RAM LUTs and two RAMW LUTs for each
of the 130 DPR16X4. The critical path of run 11 runs from the reorder step count through the selection of the
special bins into the first window adders:

```
Info: Max frequency for clock 'clk_proc': 140.86 MHz (PASS at 107.00 MHz)
Info: 2.31 ns logic, 4.78 ns routing
```

Placed and routed again from the run 11 netlist with the same nextpnr options, seed 2 gave 127.60 MHz and
seed 3 gave 136.91 MHz.

Not done or not checked: the CCU2C use of the D input follows the yosys cell model and was checked only against
that model (200,000 random operands in Icarus), not on a device. A simulation of the synthesized netlist at
N = 256 with the yosys cell models gave unknown bin data, as it does for the committed full-rate engine, so it
was not used. The full-device placement was not repeated.
The lane framer still pads an aborted frame at one sample per cycle, which now overflows the FIFO, so every
abort pulses frame_error and can cost the next pair as well (see the FFT specification, Input FIFO and dropped
frames).
