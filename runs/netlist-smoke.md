# Smoke test on the synthesized netlist

`tests/test_netlist.py` synthesizes the image with yosys at FFT_LOG2N = 8 and rewrites its carry chains with
`flow/carry_ends.py` on a copy of the JSON netlist, as `flow/pnr.sh` does before nextpnr reads it. The Verilog
that the test simulates is written from that copy, so it is the netlist that is placed. The test runs the
top-level case `locked_40m` on it in Verilator and compares the host, DAC and SDRAM pin dumps word for word
with RTL runs of the same case. The test belongs to the release target (`make netlist`). The rewrite itself is
proved on the full-size netlist in `runs/carry-proof.md`.

## Cell models

| Cell | Model | Note |
|---|---|---|
| LUT4, TRELLIS_FF, CCU2C, TRELLIS_DPR16X4 | yosys `share/lattice/common_sim.vh` and `ccu2c_sim.vh`, read from the installed yosys at run time | behavioural; Verilator ignores their specify blocks. The start value of TRELLIS_FF is skipped under `+random_power_up` (see below) |
| TRELLIS_IO | `tb/netlist/TRELLIS_IO.v` | the yosys model compares its enable with z, which Verilator refuses |
| DP16KD | `tb/netlist/DP16KD.v` | yosys ships a black box only. Widths 9, 18 and 36, write modes, sync and async output reset, INITVAL contents. Widths 1 to 4 follow an assumed bit layout that no run has checked, and the design does not use them. Output registers and a mix of the two layouts are refused with `$fatal` |
| MULT18X18D | `tb/netlist/MULT18X18D.v` | yosys ships a black box only. The combinational multiply that synthesis maps, signed per SIGNEDA and SIGNEDB. Any register or bypass setting is refused with `$fatal` |
| `$_TBUF_` | `tb/netlist/TBUF.v` | left by synthesis on the tristate pins |
| EHXPLLL, IDDRX2F, CLKDIVF, ECLKSYNCB, DELAYF, ODDRX1F | `sim/primitives/` | the project's own models, as in the RTL runs |

At commit 625acfa the synthesized netlist at FFT_LOG2N = 8 holds 75 DP16KD (50 true dual-port of 18 bits with
read-before-write, 11 more of those with INITVAL contents, 14 of 36 bits as simple dual-port) and 73 MULT18X18D, all
combinational, beside 31,724 LUT4, 9,389 CCU2C, 781 TRELLIS_DPR16X4 and 50,225 TRELLIS_FF. Where the testbench
looks inside the image (`dut.sdram.pins.dq_pad_out`), the test adds small scope modules that carry the flattened
nets of the same name, so the testbench is shared with the RTL runs unchanged.

At 3753fd2 the netlist holds 31,905 LUT4, 9,396 CCU2C, 50,711 TRELLIS_FF, 75 DP16KD and 73 MULT18X18D, and
`flow/carry_ends.py` starts 409 chains in their own first half and cuts the unread carry out of 511 more. yosys
writes a cut carry out as the constant `1'hx`, which Verilator refuses on an output, so the test leaves those
pins open.

Icarus was tried first. Its elaboration of the 1.27 million-line netlist had not finished after 30 minutes, so the
test uses Verilator.

## Power-up state

The first runs (table below) started the RTL from random values, as CI does, and its DAC stream began one sample
later than in the netlist run, so both builds were set to `--x-initial 0`. We traced this at 0153251 with RTL
runs of `locked_40m` from zeros and from seeds 1 to 3 (`+verilator+rand+reset+2`), reading the taps of the
stimulus and the ADC capture. Three causes were found, and none of them lies in the DAC path:

- The soft reset requests, `control` of `global_regs` and `reset_pulse` of `host_engine`, are clk_usb
  registers whose asynchronous reset is asserted from time zero. A reset that is already high at time zero
  has no edge, so a register that starts at a random value keeps it until the first clk_usb edge. That edge
  comes after the bridge PLL locks, later than clk_proc starts. A random request therefore held rst_proc and
  rst_dac six clk_proc cycles longer, which moved the stimulus start by two clk_proc cycles and the DAC stream
  and the result words with it.
- The ADC clock controls, `eclk_stop` and `ddr_rst` of `adc_monitor`, are clk_proc registers of the same
  kind. A random 1 stopped the ADC edge clock until the first clk_proc edge, so the capture trained on other
  edges and the spectrum words changed.
- `dac_clk` of `tb_top` is a variable. A random start of 1 made a falling edge at time zero, which wrote one
  DAC word more.

The device has none of these, because configuration starts every flip-flop at its INIT value, which is the
reset value of these registers. The four registers now have power-up values equal to their reset values, and
the testbench ignores a DAC clock edge at time zero. `dac_output`, `stimulus_gen` and `async_fifo` needed no
change. The registers that decide when the DAC stream starts all have resets, and their clocks run while the
resets are asserted.

RTL runs of `locked_40m`, each compared with the run from zeros of the same commit:

| Commit | Start | rst_proc released | Stimulus start | ADC0 DCO seen | First DAC word | host.txt lines unlike zeros | dac.txt | sdram.txt |
|---|---|---|---|---|---|---|---|---|
| 0153251 | zeros | cycle 2 | cycle 1570 | cycle 8 | line 995 | reference | reference | reference |
| 0153251 | seed 1 | 8 | 1568 | 12 | 995 of 5,683 lines | 465 of 849 | one more line | differs |
| 0153251 | seed 2 | 8 | 1568 | 14 | 994 | 460 | one line early | equal |
| 0153251 | seed 3 | 2 | 1570 | 6 | 995 | 206 | equal | equal |
| 3753fd2 | zeros, seeds 1 to 3 | 2 | 1570 | 8 | 995 | 0 | equal | equal |

Cycles are clk_proc cycles from the start of the simulation, as the taps count them. The seed 1 row shows how
the first report came about. The stimulus started 2 cycles early, and the extra DAC word at time zero put the
first stimulus word back on line 995. The DAC dump therefore differed only in its length, and the host words
showed the rest.The RTL
binary was built by `tests/top/sim.py` (`build_verilator`, `JTA_BUILD=h-netlist`) and run as `Vtb_top
+case=tests/cases/locked_40m +dump=DIR +verilator+seed+N +verilator+rand+reset+2`, with
`+verilator+rand+reset+0` for the start from zeros.

### Random power-up state of the netlist

The device has no random power-up state of its flip-flops, because configuration loads every INIT value, and
every block RAM and LUT RAM gets its INITVAL. A random state of the netlist therefore stands for flip-flops
that were not loaded, which is the case that the RTL runs from random values cover. Under `+random_power_up`
the TRELLIS_FF model skips its start value, so the flip-flop keeps the value that Verilator draws for the seed.
We made two such states with `+verilator+rand+reset+2` and seeds 1 and 2. Two kinds of flip-flop keep their
start value, as their RTL registers do:

- those with an asynchronous set or reset (2,189 at FFT_LOG2N = 8), because every asynchronous reset of the
  image is asserted from configuration on,
- those whose RTL register is declared with a power-up value (153 more), which the test finds from the source
  file of the cell and the name of its Q net and marks with a POWER_UP parameter in a copy of the netlist that
  only the simulation reads.

That leaves 48,369 of the 50,711 flip-flops random. RAM contents stay at INITVAL. Without `+random_power_up`
the netlist starts as the device does.

The test compares the RTL run from seed 1 with the RTL run from seed 2, with the netlist started as the device
does, and with the netlist from both random states.

## Runs

The first comparison (9d2f095) failed because the RTL run started from random values and the netlist run did
not. The host words then differed in 464 of 849 lines, although both runs passed the testbench's own checks,
and both builds were set to start from zeros (625acfa). Both now start from random values again
(`--x-initial unique`).

| Run | Synthesis | Gate-level build | Gate-level run | RTL run | Result |
|---|---|---|---|---|---|
| 9d2f095, RTL from random values | 13 min | 715 s (400 s in Verilator, 280 s C++ at -O0 on 4 cores) | 56 s for 113 us | 1.6 s | case passes on both, host.txt and dac.txt differ |
| 9d2f095, RTL from zeros (by hand) | same | same | same | 1.7 s | host.txt, dac.txt and sdram.txt equal |
| 625acfa, both from zeros | 395 s | 737 s (382 s in Verilator, 297 s C++) | 69 s for 114 us | 2 s | 4 passed in 1255 s |
| 3753fd2, rewritten netlist, every flip-flop without an asynchronous reset random | 394 s | 911 s (529 s in Verilator, 320 s C++ on 3 cores) | 63 to 71 s for 114 to 117 us | 2 s | 7 passed, 6 failed in 1,602 s |
| 3753fd2 RTL with the test of this record, flip-flops with a power-up value keep it | reused from the row above | 791 s (413 s in Verilator, 313 s C++ on 4 cores) | 65 to 67 s for 113 us | 2 s | 13 passed in 1,015 s |
| bf5bbe2, release run (`make netlist` beside the rest of `make release`, `runs/release-1.0`) | in the step | in the step | in the step | in the step | 13 passed in 1,806 s |

The 3753fd2 rows are `JTA_BUILD=h-netlist JTA_JOBS=N python3 -m pytest -p no:cacheprovider -m release
tests/test_netlist.py` on a clean clone, with N = 3 and 4, while other jobs shared the machine. In the first of
them the netlist from INIT values and the RTL from seed 2 both equalled the RTL from seed 1 in all three
dumps. Both random netlist runs differed in all three. Their first register reads differed (host.txt line 29),
and they ran to 117 us instead of 114. The cause was our definition of the random state, not the image. The
RTL declares power-up values on registers without a reset (the state and record registers of
`capture_writer`, `tick_count` of `adc_align`), and Verilator keeps those in the RTL run, but the netlist run
drew them at random. The test now keeps the start value of the 198 flip-flops whose RTL register has a power-up
value (153 of them without an asynchronous reset).

With that change all five runs gave the same three dumps, and all 13 tests passed:

```
tests/test_netlist.py::test_netlist_matches_rtl[dac.txt] PASSED
tests/test_netlist.py::test_power_up_state_is_not_seen[host.txt-gates_random_2] PASSED
======================= 13 passed in 1015.48s (0:16:55) ========================
```

| Run (3753fd2 RTL) | Start | host.txt | dac.txt | sdram.txt |
|---|---|---|---|---|
| RTL, reference | seed 1 | 849 lines | 5,682 lines | 11,365 lines |
| RTL | seed 2 | equal | equal | equal |
| netlist | INIT values | equal | equal | equal |
| netlist, first definition of the random state | seeds 1 and 2 | differ | differ | differ |
| netlist | seeds 1 and 2 | equal | equal | equal |

The synthesis was reused from the run before, so a run from scratch takes about 1,400 s at four cores.

In CI the second synthesis could run beside the first, but the gate-level build after it, with about nine
minutes of single-threaded Verilator work, and five gate-level runs of about a minute each would bring the test
well above the 14.6 minutes of the rest of CI (`runs/ci-time.md`). The test therefore stays with the release
target. The four-state Icarus case is not run on the netlist.

## Open points

- The random state of the netlist stands for flip-flops that configuration did not load. The device always
  loads them, so these runs show that the image does not rely on INIT values beyond the registers that
  declare a power-up value, not what a device does.
- RAM contents are not randomized in the netlist runs, and the DP16KD and MULT18X18D models are our own.
- Only `locked_40m` runs on the netlist, at FFT_LOG2N = 8. The full-size netlist is covered by the carry proof
  alone (`runs/carry-proof.md`). It proves every rewritten chain of the FFT_LOG2N = 12 netlist against the
  yosys CCU2C model and checks that nothing else changed, but it does not cover the model itself, nextpnr's
  packing or a routed netlist.
- The power-up values added here are read by simulation and written into the netlist as INIT values equal to
  the reset values, which they already were. We did not diff the netlists before and after.
