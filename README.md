# Jitter transfer analyzer, FPGA image

The production image of a four-channel jitter transfer analyzer on an LFE5U-85F, speed grade 8, in CABGA554.
It timestamps every rising edge of four 20 to 40 MHz tones from two dual 160 Msps ADCs, tracks an ideal clock
per channel to form TIE, drives its own sinusoidal or random jitter through a 14-bit DAC, and reports the jitter
transfer of two retimer lanes against a host-loaded mask. The RTL is SystemVerilog and `model/jta` is its
bit-exact Python model.

The design is described in `doc/specification.rst`, what is seen at the pins and registers in
`doc/interface.rst`, the pins, clocks and placement for the board in `doc/handoff.rst`, and the review findings
with the tests that cover them in `doc/design_review.rst`.

## Status

Every figure below names the commit and the run that made it. Run records are in `runs/`.

Met:
- Timing at full size: on the closing run (design of commit fea639e, `make pnr` with the overlap floorplan,
  `runs/closing-runs`) the committed seed 1 and seed 2 meet every clock in nextpnr with the real pins and I/O
  cells and no allow-fail or allow-unconstrained option: clk_proc 82.80 and 83.42 MHz (80), clk_sdram 103.59 and
  110.63 MHz (100), clk_usb 116.74 and 102.21 MHz (100), clk_dac 152.56 and 163.85 MHz (50), clk_adc0 203.62 and
  182.45 MHz, clk_adc1 165.70 and 175.07 MHz (80). Seed 4 missed clk_sdram (94.35 MHz) and seed 3 did not place
  (static placer stall); all four are in the run record. The design packs to 57,983 of 83,640 logic cells (69 %),
  123 DP16KD and 89 MULT18X18D.
- Hold: the worst hold slack of each clock on that run, from `flow/hold.py` (which reproduces nextpnr's arrival
  at every one of 106,757 register inputs): clk_adc0 0.359 ns, clk_adc1 0.361 ns, clk_dac 0.359 ns, clk_proc
  0.317 ns, clk_sdram 0.359 ns, clk_usb 0.359 ns. None is negative.
- Clock crossings: `flow/crossings.py` lists every crossing of the routed netlist with its synchronizer and checks
  a bound in the routed delays (2,006 crossing paths in 143 structures on the closing run); it fails on a planted
  unsynchronized net (`tests/test_signoff.py`). All but one structure per closing seed pass (see Open).
- I/O budgets: every external interface has a budget in the interface document with its assumed device and
  board figures marked. On that run the SDRAM read registers sit beside their pads (0.62 to 0.77 ns from the
  pad, `flow/pad_registers.py`), which leaves 1.33 ns of setup and 3.09 ns of hold margin in the read window.
- The bitstream packs with ecppack for that run (`flow/pnr.sh`, not committed).
- Every unit of the plan is built, has a bit-exact model and passes its own testbench against it. The top-level
  testbench drives every pin and compares every stream with the model chain bit for bit in 26 cases with host
  traffic and stalls (offset and locked tones, tone, DCO and lock loss, every clock domain reset alone, a
  stopped clk_proc, random mode, SDRAM capture and readback, captures ended by PLL unlock and by tone loss, a
  decimated frame, a late unlock in a decimated frame, sweeps with a missing tone, the image flag and random
  mode), plus a four-state Icarus case: all pass. `.ci/run` on a clean clone of b250d26 ran every check in 7.0
  minutes (324 passed and the one listed miss failed as listed, `runs/ci-time.md`).
- Full-length Verilator runs: the whole image at N = 4096 with all four channels at 40 M edges/s for 13 frame
  pairs, and the capture path filling the whole 64 MiB at 160 MB/s, both bit exact (`runs/full-length-verilator.md`,
  commit 43e86ec).
- Line coverage of the top-level testbench: 90.4 % of the RTL lines without the 1,026-line sine table, 92.3 % with
  it (`runs/coverage.md`, commit 2dbd0b8), every uncovered line with its reason.
- Netlist smoke test: `locked_40m` on the synthesized netlist gives the same host, DAC and SDRAM pin streams as
  the RTL (`runs/netlist-smoke.md`, commit 625acfa, `make netlist`).
- Model accuracy: all 154 points of the sequencer's offset table (20, 25, 30, 31.25, 33.33 and 40 MHz, locked
  and unlocked, both ranges) within 0.1 dB and 1 degree of the modeled retimer; noise floor through the FFT
  3.0 to 5.9 ps rms from 100 kHz to f_e/4 (`runs/model-accuracy.txt`, model of commit 5d4e3c3).
- The Murphi models of the host protocol, SDRAM ownership and the accumulator swap pass (`make model`, commit
  12c5461, 79 s).
- The pin and bank plan: 192 of 259 I/O, every port on its pin and I/O standard, checked against the package
  database by `flow/check_pins.py` (in `make test`, b250d26).
- Resources measured per unit on the integrated design (`flow/resources.py`, Resources section of the
  specification, commit 19c2ef4): 123 of 136 planned EBR and 91 of 94 planned multipliers.
- Out of context every unit meets its target at one commit, the stimulus generator with the least margin
  (116.39 MHz against 107, `make ooc`, `runs/ooc-all.md`, commit b250d26).
- CI plants four faults (three in the RTL, one in the LPF) from `tests/mutants.tsv`, and each is caught.

Open (each is also in the known-issues list):
- Seeds 3 and 4 of the closing design miss: seed 4 misses clk_sdram (94.35 MHz) and seed 3 stalls in the static
  placer. The committed seed and seed 2 meet every clock.
- One crossing of 143 is out of its bound on each closing seed, both reset synchronizers with their two stages
  placed apart: ADC1's on seed 1 (2.570 ns against 2.500 ns) and the SDRAM reset on seed 2 (2.639 ns against
  2.000 ns) (`flow/crossings.py`, `runs/closing-runs`).
- Logic is above the plan: 57,983 logic cells (69 %) against 56,300 LUT (67 %), with several units over their
  lines (Resources section of the specification, commit 19c2ef4).
- Random mode misses 0.1 dB in some bins after 256 frames (`runs/model-accuracy.txt`).
- The second decimating stage for offsets down to 1 kHz is not complete, and its accuracy sweep has run for 11 of
  its 48 points (`runs/model-accuracy-1khz.txt`).
- Some external interface figures are assumed, and the bridge PLL's phase is open.

## Known issues

| Item | Kind | Reason or state |
|---|---|---|
| Seeds 3 and 4 of the closing design | missed target | seed 4 misses clk_sdram at 94.35 MHz on two inputs of the SDRAM controller's command choice (-0.6 ns); seed 3 did not place (static placer stall, below); the committed seed 1 and seed 2 meet every clock (`runs/closing-runs`, commit fea639e) |
| A reset synchronizer's stages on the closing seeds | missed target | `flow/crossings.py` passes 142 of 143 structures; ADC1's reset synchronizer has its two stages 2.570 ns apart against 0.2 receiving periods (2.500 ns), and on seed 2 `clocks.sdram_reset` 2.639 ns against 2.000 ns. `flow/sync_place.py` does not move reset chains, because a moved first stage with a constant data input could not always be routed |
| Logic above the plan | missed target | 58,867 LUT sites (70 %) in the hierarchy-kept synthesis against 56,300 (67 %), commit 19c2ef4; nextpnr packs 57,983 logic cells (69 %) on the closing run (fea639e). Over their lines: the stimulus and references (4,264 LUT, 10 EBR, 16 multipliers against 3,500, 6, 8: the random-mode filter in both generator copies and the reference's large-step path), transfer, sweep and mask (about 3,500 LUT4 against 3,000: random mode and a shifter per CORDIC coordinate), the timestampers (2,202 LUT per channel against 2,000), the FFT engines (10 multipliers each against 9) and the accumulators (6 multipliers each against 5, which saves 228 LUT); the lane framers and monitors have no budget line (Resources section) |
| Random-mode accuracy | listed miss | 7 to 311 of 1,014 bins outside 0.1 dB after 256 frames, 20 after 1,024; about 1,000 frames are needed for 3 sigma within 0.1 dB, and part of the noise is shared by the two channels (`runs/model-accuracy.txt`, model of 5d4e3c3). `random_retimer_offset` in `tests/test_model.py` stays a listed miss |
| Locked 40 MHz tones | weakness | read +0.046 to +0.055 dB, within the limit, because the third harmonic folds onto the tone at four samples per period; the interface asks the front end for the third and fifth harmonics together below -71 dBc at 40 MHz, while the accuracy sweep runs at -60 dBc. The folding of the seventh and ninth harmonics of a locked 20 MHz tone has no stated limit yet, and the scenario's default harmonics (-50 and -55 dBc) are above the interface's limits |
| Locked tones, other figures | weakness | a noise-free locked 40 MHz tone reads -0.139 dB at 9.6 MHz (quantization not dithered); locked tones read +0.09 to +0.34 degree at f_e/4, not traced; the accuracy sweep used one scenario seed |
| Second decimating stage for offsets down to 1 kHz | not complete | specified in the decimator, recovery, lane and sweep sections with the fixes of its review (design review, L1 to L5). The model has every unit of it, with its tests in `tests/test_low_range.py`; the sweep unit's RTL does not have it yet. The accuracy sweep of its points takes about 7.5 hours on two processes, and its first run measured only the 1 kHz point of 11 of the 12 tones, all within 0.1 dB and 1 degree (`runs/model-accuracy-1khz.txt`, model of commit 5c856a4) |
| External interface figures | partly assumed | ADC, DAC, SDRAM and FT601 figures are marked assumed in the interface document; the USB PLL phase (about four VCO periods) needs the global network delay, which nextpnr does not give |
| Lane framer after repeated aborts | weakness | an abort or restart pads a whole frame even when the frame took no sample, so repeated aborts stack up padding and the lane can lose many frames (up to about 192 frames, 20 ms, for a 3N backlog at 40 MHz and N = 4096) instead of about one; seen as 20 collisions in `sweep_missing_tone` |
| PAIRS_LOST | weakness | counts both aborted pairs and pairs dropped for a TIE word outside the FFT's range; LANE_STATUS bit 7 only says a range drop happened, and its clear through LANE_CONTROL[2] has no test |
| TIE range of the FFT | weakness | the 11-bit range (+-1.56 ns in the full range) is set twice, in the framer and in the engine, with nothing tying them together; the decimator's TIE shift must be 2 or less near full-scale jitter |
| DAC stream start | weakness | in the netlist smoke test a random power-up state moves the DAC stream's start by one sample; not traced to a register |
| Carry-chain rewrite | weakness | `flow/carry_ends.py` rewrites nextpnr's copy of the netlist; it is proved equal by SAT on three units, not on the whole design, and no simulation of the routed netlist was run |
| Hold figure | weakness | `flow/hold.py` takes both corners from nextpnr's delay data; skew between leaves of one global clock is not modelled because nextpnr gives it no delay |
| Crossing rules | weakness | a held field is recognised by structure (its receiver depends on a level synchronizer's second stage), which does not prove that the sender holds it; the ADC's static controls are accepted by the name of their source register |
| Synchronizer placement | weakness | `flow/sync_place.py` leaves a first stage where no legal site lies within three tiles (12 of 113 on the closing run) and ignores floorplan regions; reset synchronizers are not moved |
| SDRAM read registers | weakness | `flow/pad_registers.py` binds them beside their pads before placement; its "no site" error has not been seen, and a pad that drives a register and logic passes |
| Static placer stalls | tool limit | strict half-device regions and regions on the block RAMs alone stall the static placer (`runs/floorplan-forms`); out of context it never spreads the accumulator's block RAMs, so `make ooc` uses the analytic placer there; on the full design the overlap form stalled the same way on seed 3 of the closing netlist, while seeds 1, 2 and 4 placed |
| Units not timed out of context | not done | `adc_capture` (DELAYF cells), `sdram_capture` and `dac_output` (registers in I/O cells) do not pack out of context, so their parts are timed instead and the units only in the full design (`runs/ooc-all.md`) |
| SDRAM controller | weakness | the longest write gap grew from 14 to 16 cycles when the side command was delayed (909ab14), not traced; the capture FIFO was sized on 16 cycles |
| Bridge output during a write | weakness | a word being written but not yet counted can show on the USB data pins while they are driven without a write strobe |
| Host unit testbench | weakness | runs with no register bus stages, so the stages are covered only by the top-level cases; no case writes the stimulus, range or lane registers from the host during a sweep |
| Top-level checker | weakness | the sweep check reads two internal registers of `sweep_unit` by name; `sweep_image_flag` takes its stimulus change times and the missing-tone case its 436-cycle step from runs (both guarded by a check on the sequencer's writes); the sweep cases raise the monitor limit to 60,000 (about 22 ps); the bench's SDRAM device does not check tRCD and the other device timings (the unit testbench does); `case.json` files describe gap_abort as 2N + 256 where the RTL uses 4N + 256 |
| Full-length runs | not repeated | made at 43e86ec, before the register bus stages and the capture release fix |
| Netlist smoke test | release only | about 19 minutes, so it runs under `make netlist`, not in CI; the four-state Icarus case does not run on the netlist; the DP16KD model's widths 1 to 4 are unchecked |
| `rtl/fft/fft_cells.sv` declares CCU2C for synthesis | risk | read_slang drops the cell's parameters otherwise; it will clash if the cell library adds the same module |
| EHXPLLL simulation model | weakness | its outputs are not phase-aligned to the input, so the testbench clocks the FT601 model from clk_usb |
| Duplicated port maps | weakness | `duplicates` lists repeated instance port lists across lanes and units and testbench scaffolding |

## Commands

| Command | What it runs | Where |
|---|---|---|
| `make test` | lint, every unit testbench against the model, the top-level cases, model tests, planted faults, flow and sign-off script tests, document build, whole-design synthesis and nextpnr packing, on all cores (pytest-xdist) | CI (`.ci/run`) |
| `make test-long` | the full-length Verilator runs | release |
| `make coverage` | line coverage of the top-level testbench, written to `runs/coverage.md` | release |
| `make netlist` | the smoke test on the synthesized netlist | release |
| `make pnr` | place and route of seeds 1 to 4 side by side with the overlap floorplan, then the timing summary, hold, crossing and I/O delay checks of each; seed 1 is the committed seed | release |
| `make ooc` | out-of-context timing of every unit at its target (107 MHz for clk_proc units, 133 MHz for clk_usb and clk_sdram units) | release |
| `make model` | the Murphi models (needs Debian's `rumur` package and a C compiler) | release |
| `make model-accuracy` | the long-record accuracy sweep of the model; exits non-zero on any miss | release |
| `make release` | all of the above from a clean checkout | release |

`.ci/run` installs what it uses and calls `make test`. Build products go to `build/`, which may be a link to a
cache folder. Synthesis and place and route are redone only when the content of their inputs changes.

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | the image, one folder per unit (`capture`, `channel`, `lane`, `stimulus`, `decimator`, `fft`, `spectral`, `sweep`, `sdram`, `host`, `common`, `top`) |
| `constraints/` | the LPF: every pin, I/O standard and clock |
| `sim/primitives/` | simulation models of the ECP5 primitives that the simulators lack, written for this project |
| `model/jta/` | the bit-exact model, one module per unit, the scenario generator and the chain |
| `murphi/` | protocol models |
| `tb/`, `tests/` | the top-level testbench and its netlist wrappers, the unit testbenches under `tests/unit/`, vector files in `tests/cases/` |
| `flow/` | synthesis, floorplan, place and route, placement scripts, timing, hold, crossing, I/O delay, resource, coverage, pin and planted-fault scripts |
| `runs/` | run records: figures, report excerpts and placement pictures |
| `doc/` | specification, interface, hand-off, design review |

## Tools

yosys 0.69 with `read_slang`, nextpnr-ecp5 0.11.1 and ecppack, Verilator 5.046, Icarus Verilog 13, Python 3.11
with NumPy, numba, pytest and pytest-xdist, and rumur for `make model`.
