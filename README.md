# Jitter transfer analyzer, FPGA image

The production image of a four-channel jitter transfer analyzer on an LFE5U-85F, speed grade 8, in CABGA554.
It timestamps every rising edge of four 20 to 40 MHz tones from two dual 160 Msps ADCs, tracks an ideal clock
per channel to form TIE, drives its own sinusoidal or random jitter through a 14-bit DAC, and reports the jitter
transfer of two retimer lanes against a host-loaded mask. The RTL is SystemVerilog and `model/jta` is its
bit-exact Python model.

The design is described in `doc/specification.rst`, what is seen at the pins and registers in
`doc/interface.rst`, and the review findings with the tests that cover them in `doc/design_review.rst`.

## Status

STATUS_PLACEHOLDER

## Known issues

KNOWN_ISSUES_PLACEHOLDER

## Commands

| Command | What it runs | Where |
|---|---|---|
| `make test` | lint, every unit testbench against the model, the top-level testbench cases, model tests, planted faults, document build, whole-design synthesis and nextpnr packing | CI (`.ci/run`) |
| `make pnr` | place and route of the whole design on seeds 1 to 4 side by side, with the timing summary of each | release |
| `make ooc` | out-of-context timing of every unit at its target (107 MHz for clk_proc units) | release |
| `make model` | the Murphi models of the host protocol, SDRAM ownership and accumulator swap (needs `rumur`) | release |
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
