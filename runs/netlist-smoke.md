# Smoke test on the synthesized netlist

`tests/test_netlist.py` synthesizes the image with yosys at FFT_LOG2N = 8, writes the netlist as Verilog, runs the
top-level case `locked_40m` on it in Verilator and compares the host, DAC and SDRAM pin dumps word for word with
an RTL run of the same case. The test belongs to the release target (`make netlist`).

## Cell models

| Cell | Model | Note |
|---|---|---|
| LUT4, TRELLIS_FF, CCU2C, TRELLIS_DPR16X4 | yosys `share/lattice/common_sim.vh` and `ccu2c_sim.vh`, read from the installed yosys at run time | behavioural; Verilator ignores their specify blocks |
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

Icarus was tried first. Its elaboration of the 1.27 million-line netlist had not finished after 30 minutes, so the
test uses Verilator.

## Runs

The first comparison failed. The RTL run started from random values (`+verilator+rand+reset+2`, as in CI), and the
DAC stream began one sample later than in the netlist run, which starts its flip-flops at their set or reset value
as the device does. The host words then differed in 464 of 849 lines, although both runs passed the testbench's
own checks. With the RTL run started from zeros the three dumps were equal, so both builds now use
`--x-initial 0`. We record this as a weakness: the start of the DAC stream, and with it the result words of the
case, depends on the power-up state of the image, which we have not traced to one register.

| Run | Synthesis | Gate-level build | Gate-level run | RTL run | Result |
|---|---|---|---|---|---|
| 9d2f095, RTL from random values | 13 min | 715 s (400 s in Verilator, 280 s C++ at -O0 on 4 cores) | 56 s for 113 us | 1.6 s | case passes on both, host.txt and dac.txt differ |
| 9d2f095, RTL from zeros (by hand) | same | same | same | 1.7 s | host.txt, dac.txt and sdram.txt equal |
| 625acfa, both from zeros | 395 s | 737 s (382 s in Verilator, 297 s C++) | 69 s for 114 us | 2 s | 4 passed in 1255 s |

The last row is `JTA_JOBS=4 python3 -m pytest -p no:cacheprovider -m release tests/test_netlist.py` on a clean
clone, with four cores while other jobs shared the machine. In CI the second synthesis could run beside the first,
but the gate-level build after it, with about six minutes of single-threaded Verilator work, would bring the test
to about 19 minutes, against 14.6 for the rest of CI (`runs/ci-time.md`). The test therefore stays with the
release target. The four-state Icarus case is not run on the netlist.
