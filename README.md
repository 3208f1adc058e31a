# Jitter transfer analyzer, FPGA image

The production image of a four-channel jitter transfer analyzer on an LFE5U-85F, speed grade 8, in CABGA554.
It timestamps every rising edge of four 20 to 40 MHz tones from two dual 160 Msps ADCs, tracks an ideal clock
per channel to form TIE, drives its own sinusoidal or random jitter through a 14-bit DAC, and reports the jitter
transfer of two retimer lanes against a host-loaded mask. The RTL is SystemVerilog and `model/jta` is its
bit-exact Python model.

The design is described in `doc/specification.rst`, what is seen at the pins and registers in
`doc/interface.rst`, and the review findings with the tests that cover them in `doc/design_review.rst`.

## Status

Figures below come from the commit named with each; the README is updated with every run that changes them.

Met:
- Every unit of the plan is built in RTL, has a bit-exact model, and passes its own testbench against that model
  (timestamper, recovery loop, lane framer and monitor, stimulus and edge-grid reference in both modes,
  decimator, FFT engine, accumulator, lane transfer, sweep and mask, SDRAM capture, host bridge, ADC capture,
  clock-crossing FIFOs). `make test` on a clean clone of commit 9e27661 ran them all: 242 passed and the one
  listed miss failed as listed.
- The top-level testbench drives every pin of the image and compares each stream with the model chain bit for bit
  in 18 cases (offset tones, locked 20 and 40 MHz, unlocked 31.25 MHz, DCO and tone loss, 20 and 5 ppm retimer
  unlock, out-of-range tones, each clock domain reset alone, a stopped clk_proc, random mode) and one four-state
  Icarus case. All pass (`make test`, commit 9e27661).
- The pin and bank plan: 192 of 259 I/O, every port on its pin and I/O standard, checked against the package
  database by `flow/check_pins.py`.
- The Murphi models of the host protocol (1.25 M states), SDRAM ownership and the accumulator swap (2.4 M states)
  pass (`make model`, commit 9e27661, 91 s), and each rule of the host models fails its model when it is
  switched off (`make -C murphi faults`).
- The whole design synthesizes and packs for the device (`make test`). Lint is clean.
- Out of context every unit met its target when it was last timed (107 MHz for clk_proc units, 133 MHz for
  clk_usb and clk_sdram units); the figures are in each unit's section of `doc/specification.rst`. `make ooc` has
  not yet been run over all units at one commit.
- CI plants four faults in copies of the design (three in RTL, one in the LPF) from the table in
  `tests/mutants.tsv`, and each is caught by its check.
- The model recovers the modeled retimer within 0.1 dB and 1 degree at 40 of 42 full-range offsets and at all 12
  decimated-range offsets, with tone harmonics at the -60 dBc the interface asks for (`runs/model-accuracy.txt`,
  commit 4f73703).

Open (each is also in the known-issues list):
- clk_proc misses 80 MHz at full size: 69.58 MHz on the first full place and route (`runs/first-full-pnr`,
  design at commit 61612e1). Every other clock met. With every unit wired
  (design at commit 587c05b) the placement fits but router2 does not converge on any of four seeds
  (`runs/integrated-pnr`).
- The design takes 71,336 of 83,640 logic cells (85%) against 56,300 planned (nextpnr packing, design at commit 587c05b).
- No bitstream has been packed, because no run met timing.


## Known issues

Every missed target, failing or missing test and part not yet built, with its reason.

| Item | Kind | Reason or state |
|---|---|---|
| clk_proc at 69.58 MHz against 80 MHz on the full device | missed target | the worst path was the recovery loop's step enable, mostly routing, with both lanes placed over the same columns. The registered step enable (358d372) and the pipelined accumulator planner (b508c8e) are committed but not yet in a full run, and a floorplan the placer can legalise is still needed |
| Logic at 85% of the device against 67% planned | missed target | FFT engines 5,300 cells each against 4,250, stimulus and references 6,400 against 3,500 (random-mode shaping filter and one history RAM per reference), accumulators 1,850 against 1,250, timestamper 2,200 against 2,000, loop 2,180 against 2,000 |
| Routing of the integrated design | failed run | router2 does not converge on seeds 1 to 4 at 85% of the logic cells (`runs/integrated-pnr`); the half-device floorplan stalled the static placer's legalisation and is off by default |
| Committed seed and three others meeting every clock | missed target | not met on any seed yet |
| Hold | not checked in full | taken as the absence of nextpnr's hold-violation lines in the log; no positive report exists |
| Every clock crossing bounded in the routed delays | not done | nextpnr reports only the worst path per pair of clock domains; a full list with bounds is not written |
| Bitstream | not packed | `flow/pnr.sh` packs only a run that meets timing |
| 90% line coverage and the smoke test on the synthesized netlist | not done | no coverage run yet; a netlist simulation of the FFT gave unknown bin data because the RAM and multiplier cells have no simulation model of our own |
| Model accuracy misses | listed miss | 2 of 42 full-range offsets: 30.000 MHz at 5.0 MHz (+0.107 dB) and 40.000 MHz at 9.6 MHz (+0.133 dB, 0.67 degree). Tones locked at 40.000 MHz read 0.03 to 0.08 dB high at every offset, a bias whose cause is not found yet (commit 4f73703) |
| Random-mode accuracy | listed miss | 0.18 and 0.30 dB rms, 1.4 dB worst bin after 257 frames with the modeled retimer (commit 4f73703); an ideal retimer with identical channels gives exactly 1. With the output edges at another phase than the input's, the FFT rounding noise does not cancel (`random_retimer_offset` in `tests/test_model.py`) |
| Noise floor through the FFT | weakness | 40 ps rms from 100 kHz to f_e/4, against 2.9 to 6.6 ps in the raw TIE, because the engine's output scaling by N/4 rounds away the low bits |
| Lane monitor in the decimated range | weakness | its window spans N records, which is the first sixteenth of a 16N-edge decimated frame |
| Second decimating stage for offsets down to 1 kHz | not built | the structure is described in the decimator section |
| Top-level cases for the sweep, SDRAM capture and a decimated frame | not built | the units have their own testbenches (`test_dead_lane`, `test_cable_pulled` and others); the top-level cases `sweep_missing_tone`, `sweep_image_flag`, `capture_readback`, `capture_pll_unlock`, `capture_tone_loss` are in the test plan |
| Random-mode checking in the sweep | not built | specified and modelled; the RTL refuses the mode with a status bit |
| SDRAM read capture in the fabric | weakness | an I/O cell takes one clock, so the read data register sits beside the pads on clk_sdram_rd; the read timing budget must be redone with that routing delay |
| External interface timing budgets | partly assumed | ADC, DAC, SDRAM and FT601 figures are marked assumed in the interface document |
| A host mask write during a sweep scan | open | can mix old and new breakpoints; no rule settles it yet |
| `rtl/fft/fft_cells.sv` declares CCU2C for synthesis | risk | read_slang drops the cell's parameters otherwise; it will clash if the cell library adds the same module |
| CI run time | missed aim | `.ci/run` took 26 minutes on a clean clone of 9e27661 against the 20 it aims at; the tests run one after another, and synthesis alone takes about 7 minutes |
| EHXPLLL simulation model | weakness | its outputs are not phase-aligned to the input, so the testbench clocks the FT601 model from clk_usb |


## Commands

| Command | What it runs | Where |
|---|---|---|
| `make test` | lint, every unit testbench against the model, the top-level testbench cases, model tests, planted faults, document build, whole-design synthesis and nextpnr packing | CI (`.ci/run`) |
| `make pnr` | place and route of the whole design on seeds 1 to 4 side by side, with the timing summary of each | release |
| `make ooc` | out-of-context timing of every unit at its target (107 MHz for clk_proc units) | release |
| `make model` | the Murphi models of the host protocol, SDRAM ownership and accumulator swap (needs Debian's `rumur` package and a C compiler) | release |
| `make model-accuracy` | the long-record accuracy sweep of the model | release |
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
| `tb/`, `tests/` | the top-level testbench, the unit testbenches under `tests/unit/`, vector files in `tests/cases/` |
| `flow/` | synthesis, place and route, timing summary, pin check, lint and planted-fault scripts |
| `runs/` | run records: figures, report excerpts and placement pictures |
| `doc/` | specification, interface, design review |

## Tools

yosys 0.69 with `read_slang`, nextpnr-ecp5 0.11.1 and ecppack, Verilator 5.046, Icarus Verilog 13, Python 3.11
with NumPy, numba and pytest, and rumur for `make model`.
