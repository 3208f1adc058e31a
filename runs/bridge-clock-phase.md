# Bridge clock phase and the SDRAM read clock

The bridge budget asked for k = 4 VCO periods of phase on CLKOP of the bridge PLL and left the global network
delay open, on the idea that the PLL feedback might cancel it. We read the closing run (commit fea639e, seed 1,
run directory `3232a0288bb3f6e7`) to see how nextpnr routes the feedback, and what the Trellis database gives for
the clock network.

## Cause

Both PLLs feed CLKOP back to CLKFB. nextpnr keeps CLKFB on the net ahead of the DCCA that it inserts when it
promotes the clock (its global promotion leaves CLKFB users on the old net), so the feedback runs through fabric
beside the PLL and never enters the global network. From the routed netlist:

```
clk_usb  JCLKOP_PLL -> JF0 -> V02S0001 -> V00B0000 -> JCLK0 (X125/Y5) -> JCLKFB3 -> CLKFB   0.586 to 0.696 ns
clk_proc JCLKOP_PLL -> JF0 -> H01W0000 -> H02E0601 -> V00B0000 -> JCLK0 (X3/Y94) -> ... -> CLKFB   0.628 to 0.718 ns
$glbnet$clk_usb  TDCC0 (X67/Y0) -> VPFS0000 -> quadrant PCLK5 -> HPRX0500 (Y22) -> VPTX0500 taps X78, X96, X114 -> HPBX
```

The network delay therefore does not cancel: the PLL aligns CLKOP at the PLL, and the I/O registers see the
whole insertion delay. Neither tool has that delay. `interconnect.json` of speed grade 8 holds fabric pip classes
only and `cells.json` no clock cells. nextpnr gives every clock network pip a flat 0.05 ns and reports 0 ns for
every sink of a global net.

A second fault sat under the first. CLKOP is the fed-back output, so a CPHASE on CLKOP cannot move it against
usb_clk: the loop shifts the VCO instead. k = 4 on CLKOP would have changed nothing in the device. The
simulation model of EHXPLLL shifts it anyway, and no test looks at the phase.

## Fix

- clk_usb is now CLKOS of the bridge PLL (CLKOS_DIV 6, CLKOS_CPHASE 9, k = 4). CLKOP stays the feedback at zero
  phase.
- The bridge budget in `doc/iface/pins.rst` is rebuilt from the routed feedback and input terms and the
  database's IOLOGIC (IREG, OREG) and PIO LVCMOS33 figures. The window for the register clock is 8.837 to 12.213
  ns, and k = 4 holds for a network delay from 1.35 to 3.96 ns. The network delay (1.5 to 3.5 ns) and the PLL's
  phase error (0.3 ns either way) are assumed.
- The SDRAM read budget states why the network cancels in c_rd - c_clk (same PLL, buffers at one site, same
  stages to the top rows) and takes 0.3 ns of assumed skew between the two networks off both margins.
- `flow/io_delays.py` prints each PLL output against the PLL's input buffer and exits 1 when the fed-back output
  carries a phase.

| | before | after |
|---|---|---|
| clk_usb | CLKOP, the feedback, CPHASE 5 | CLKOS, CPHASE 9 |
| clk_usb after CLKOP | 0 ns (k had no effect there) | 6.667 ns |
| network delay n for which the bridge holds | 8.01 to 10.63 ns | 1.35 to 3.96 ns |
| register clock t_c at n = 1.5 to 3.5 ns | 2.33 to 5.08 ns | 8.99 to 11.75 ns |
| bridge input margins | hold fails by 0.11 to 2.87 ns | 0.15 setup, 0.46 hold |
| bridge output margins at the chip | 0.11 setup, 5.76 hold | 3.44 setup, 2.43 hold |
| SDRAM read margins, closing run | 1.12 setup, 3.09 hold, no skew | 0.82 setup, 2.79 hold, 0.3 ns skew |

Both columns use the new term table of the budget, with k = 0 in effect before. The old budget quoted 0.774 ns as the longest pad-to-register route of the read data. `flow/io_delays.py` on the same
netlist gives 0.976 ns on sdram_dq[22] (0.775 ns on every other pin), so the setup margin is 1.12 ns, not 1.33.

## Runs

PLL rows of `python3 flow/io_delays.py RUN/routed.json --report RUN/report.json --lpf constraints/jta.lpf` on the
closing run directory `3232a0288bb3f6e7` (exit 0):

```
pll                output clock                     input ns     feedback ns    phase     after input
clocks.sample_pll  CLKOP  clk_proc             0.250   0.250   0.628   0.718    0.000  -0.468  -0.378
clocks.sample_pll  CLKOS3 clk_sdram_rd         0.250   0.250   0.628   0.718    7.500   7.032   7.122
clocks.usb_pll     CLKOP  clk_usb              0.250   0.250   0.586   0.696    0.000  -0.446  -0.336
```

The bridge PLL as now written, with five registers on bridge pins, alone through yosys and nextpnr (seed 1,
usb_clk on A24). nextpnr routes the feedback over the same pips and takes clk_usb from CLKOS through TDCC5:

```
usb_pll            CLKOP  usb_feedback         0.250   0.250   0.586   0.696    0.000  -0.446  -0.336
usb_pll            CLKOS  clk_usb              0.250   0.250   0.586   0.696    6.667   6.221   6.331
```

The check was seen to fail on the same design with CLKOP_CPHASE 9 (exit 1):

```
error: usb_pll: CLKOP is the feedback, so its phase of 6.667 ns has no effect
```

Tests: `JTA_BUILD=h-clock JTA_JOBS=2 python3 -m pytest -q -p no:cacheprovider tests/test_top.py -k 'reset_usb or
host_stalls'` passed (2 passed, 337 s). The testbench clocks its chip model from clk_usb, so the phase of the
model does not matter there. `tests/test_docs.py` passed on a clean export of the repository with these
documents. The io_delays
cases of `tests/test_signoff.py` and `tests/test_io_place.py` pass, and verilator lint is clean.

The whole design of commit 1443426 with this `jta_clocks.sv` was synthesized and placed and routed in the
scratch folder with the commands of `flow/synth.sh` and `flow/pnr.sh` of that commit (floorplan `overlap`, seed 1,
about 48 minutes). nextpnr keeps the feedback beside the PLL (V02S0201 in place of V02S0001, same delay) and
takes clk_usb from CLKOS through TDCC5 on global 5:

```
clocks.usb_pll     CLKOP  clocks.usb_feedback   0.250   0.250   0.586   0.696    0.000  -0.446  -0.336
clocks.usb_pll     CLKOS  clk_usb              0.250   0.250   0.586   0.696    6.667   6.221   6.331
Info: Max frequency for clock   '$glbnet$clk_usb': 109.24 MHz (PASS at 100.00 MHz)
ERROR: Max frequency for clock  '$glbnet$clk_proc': 76.32 MHz (FAIL at 80.00 MHz)
```

`flow/hold.py` finds no negative slack (clk_usb 0.359 ns over 2,382 checks) and `flow/crossings.py` passes
2,006 crossing paths in 143 structures. The bridge pins keep 0.050 ns in and 0.600 ns out, and the read data
0.623 to 0.976 ns. The clk_proc miss is on a path inside the stimulus generator (shape_setting to seed_scale of
gen_stimulus[1]), which the bridge clock does not reach. That design is not the closing one, so this run does not
replace the closing runs.

## Feedback through the global network

A third scratch copy puts an explicit DCCA between CLKOP and the bridge clock and takes CLKFB from the DCCA's
output. nextpnr then promotes that net without a buffer of its own and routes CLKFB from the branch
G_HPBX0000 at X125/Y5 through JCLK0 and JCLKFB3, on the same feed (VPFS0000, URPCLK0, HPRX0000 at Y22, tap X114)
that reaches the I/O registers at X126. The network would then cancel up to the difference between that branch
and the register branches. The bridge margins would then hang on that difference and, with the phase on a second
output and global, on the skew between the two networks, but no longer on n. It needs a DCCA in `jta_clocks` and
a second global, which is more than a phase setting, so it is not in this change.
`flow/io_delays.py` exits 2 on that netlist (`CLKFB does not come straight from CLKOP`), because it models only a
direct feedback.

## Not checked

- The full design has not been closed with clk_usb on CLKOS. The one full run above missed clk_proc on seed 1,
  and only seed 1 was run. The placed design changes (one more PLL output, another clock buffer), so the closing
  runs must be repeated.
- The network delay, the skew between two global networks and the PLL's phase error are assumed. The bridge
  input margins (0.15 and 0.46 ns) depend on them and on the FIFO chip's figures, which are assumed too.
- No testbench can see the phase. The PLL model starts each output CPHASE periods after lock and does not
  align any output with its input.
