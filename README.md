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

Release 1.0 is commit bf5bbe2. Every figure in this section comes from one `make release` run on a clean
checkout of that commit with `build/` empty (`runs/release-1.0`), unless it names another run.
The commits after the release add part of the 1 kHz range (known issues); no figure of this section was made
again for them, and CI covers them.

Met:
- Timing at full size: `make pnr` placed and routed seeds 1 to 4 side by side with the real pins and I/O cells
  and no allow-fail or allow-unconstrained option, and every seed meets every clock. The committed seed 1:
  clk_proc 83.00 MHz (target 80), clk_sdram 121.12 (100), clk_usb 109.22 (100), clk_dac 213.68 (50), clk_adc0
  158.23 and clk_adc1 155.91 (80). Seeds 2, 3 and 4 reach clk_proc 88.13, 89.95 and 84.14 MHz; all four are in the
  run record (`runs/release-1.0`). The design packs to 58,139 of 83,640 logic cells (70 %), 123 DP16KD
  and 90 MULT18X18D. The lane framer's start decision and the SDRAM controller's command choice are no longer among the worst paths.
- Hold: no negative hold slack on any clock of any seed (`flow/hold.py`, which reproduces nextpnr's arrival at
  every register input); the worst clk_proc slack of a seed is 0.263 to 0.359 ns, of every other clock 0.359 to 0.361 ns.
- Clock crossings: `flow/crossings.py` lists every crossing of the routed netlist with its synchronizer and checks
  a bound in the routed delays: 2,006 crossing paths in 143 structures, 143 of 143 passing on every seed.
- I/O budgets: every external interface has a budget in the interface document with its assumed figures marked.
  The SDRAM read registers sit 0.62 to 1.00 ns from their pads on the committed seed. The bridge clock is CLKOS of
  its PLL, four VCO periods after the fed-back CLKOP (`runs/bridge-clock-phase.md`); `flow/io_delays.py` prints
  the PLL outputs of every seed and fails on a phase on the fed-back output.
- The bitstream packs with ecppack on every seed (not committed).
- Every unit of the plan is built, has a bit-exact model and passes its own testbench against it. `make test`
  (the CI suite): 339 passed and the one listed miss failed as listed, in 733 s; the top-level testbench drives
  every pin and compares every stream with the model chain bit for bit in 28 cases with host traffic and stalls,
  plus a four-state Icarus case with no unknown control output after reset.
- Full-length Verilator runs: the whole image at N = 4096 with all four channels at 40 M edges/s
  (`full_image_4096`, 462 s) and the capture path filling the whole 64 MiB at 160 MB/s
  (`test_capture_full_length`, 918 s), both bit exact (`make test-long`, 1,441 s).
- Line coverage of the top-level testbench: 90.6 % of the RTL lines without the 1,026-line sine table, 92.5 % with
  it (`runs/coverage.md`), every uncovered line with its reason.
- Netlist smoke test: `locked_40m` on the netlist that nextpnr reads (after the carry rewrite) gives the same
  host, DAC and SDRAM pin streams as the RTL, the RTL from two random power-up states and the netlist from its
  INIT values and from two random starts (`make netlist`, 13 passed, 1,806 s, `runs/netlist-smoke.md`).
- Carry-chain rewrite: `flow/carry_proof.py` proves every one of the 1,015 rewritten chains (5,265 changed cells)
  equal with a SAT miter and fails on a planted fault (`make carry-proof`, 206 s, `runs/carry-proof.md`).
- Model accuracy: all 154 points of the sequencer's offset table (20, 25, 30, 31.25, 33.33 and 40 MHz, locked and
  unlocked, both ranges) within 0.1 dB and 1 degree of the modeled retimer, worst 0.032 dB and 0.21 degree, with
  every tone harmonic at its stated purity limit; locked 20 and 40 MHz tones with the harmonic phases at their
  worst within 0.056 dB; noise floor through the FFT 3.0 to 9.7 ps rms from 100 kHz to f_e/4
  (`runs/model-accuracy.txt`, 3,643 s). Random mode misses (below).
- The Murphi models of the host protocol, SDRAM ownership and the accumulator swap pass (`make model`, 113 s).
- Out of context every unit meets its target (`make ooc`, `runs/ooc-all.md`), the stimulus generator with the
  least margin (116.39 MHz against 107).
- Resources per unit on the integrated design (`make resources`): 123 of 136 planned EBR and 90 of 94 planned
  multipliers (flat synthesis); LUT sites are over the plan (Open).
- The pin and bank plan: 192 of 259 I/O, every port on its pin and I/O standard, checked against the package
  database by `flow/check_pins.py` (in `make test`).
- CI plants four faults (three in the RTL, one in the LPF) from `tests/mutants.tsv`, and each is caught.

Open (each is also in the known-issues list):
- Random mode misses 0.1 dB in some bins after 256 frames, so `make model-accuracy` exits with its five listed
  misses.
- Logic is above the plan (Resources).
- The 1 kHz range (a second decimating stage) is not part of release 1.0; after it, part of the range is built
  on main (known issues).
- Some external interface figures are assumed, among them the bridge clock's network delay.

## Known issues

| Item | Kind | Reason or state |
|---|---|---|
| Random-mode accuracy | listed miss | 5 to 319 of 1,014 bins outside 0.1 dB after 256 frames, 17 after 1,024, so `make model-accuracy` exits non-zero (release run); about 1,000 frames are needed for 3 sigma within 0.1 dB, and part of the noise is shared by the two channels. At 31.25 MHz unlocked the TIE floor rose from 4.93 to 9.66 ps rms when the harmonics through the ninth were set to their limits, and random mode there to 0.128 dB rms with one bin at 1.57 dB, not traced to one order. `random_retimer_offset` in `tests/test_model.py` stays a listed miss |
| Logic above the plan | missed target | 56,715 LUT sites flat (58,767 with the hierarchy kept) against 56,300; 58,139 logic cells (70 %) packed (release run). Over their lines: timestampers 8,841 against 8,000, recovery and TIE 8,048 against 8,000, stimulus and references 4,318 against 3,500 (10 EBR, 16 multipliers against 6 and 8), accumulators 5,346 against 5,000 (24 multipliers against 20), transfer, sweep and mask 4,696 against 3,000 (the sweep unit alone about 13 % over); the lane framers and monitors (2,832) have no budget line |
| 1 kHz range | not built in full, not in release 1.0 | after release 1.0 the range is specified and reviewed (design review, L1 to L5), modelled (`tests/test_low_range.py`), and the decimator's second stage, the recovery loop's middle gear and wider integral path and the lane monitor's window (with its difference modulo 2^40) are in the RTL with unit testbenches against the model; the sweep's loop table and range field, the stimulus, the top-level cases, the full-length run, the resource comparison and closure are not done, and the model's accuracy sweep of the range has run for 11 of its 48 points, all within 0.1 dB and 1 degree (`runs/model-accuracy-1khz.txt`) |
| clk_proc margin | weakness | the committed seed reaches 83.00 MHz, 3.6 % above the target; its worst path is lane 1's decimator, whose range setting comes from the central range register into the lane's change compare without a register of its own in the lane (12.05 ns, 10.57 ns of it routing) |
| Merged copies | weakness | synthesis merges identical registers of the two halves; `flow/synth.sh` keeps the decimator setting copies and the stimulus copies' setting registers apart, other merges across the halves have not been surveyed |
| External interface figures | partly assumed | ADC, DAC, SDRAM and FT601 figures are marked assumed in the interface document. The bridge PLL's phase (clk_usb on CLKOS, four VCO periods after CLKOP) rests on an assumed global network delay of 1.5 to 3.5 ns, which neither nextpnr nor the device database gives, and leaves 0.15 ns of input setup and 0.46 ns of input hold margin; an explicit global buffer with the feedback taken after it was tried outside the flow only. The SDRAM read budget takes an assumed 0.3 ns of skew between two clock networks |
| Tone purity limits | weakness | the 20 MHz worst-phase search may miss the peak of some orders; sampling 16 edge fractions instead of 4 found up to 5 % more fold, which would make the -67 dBc limit of the third harmonic at 20 MHz about 3 dB loose; the -60 dBc cap at 25 to 33.33 MHz is a choice; orders above the ninth and the locked rates 22.86, 26.67 and 32 MHz are not in the table |
| Locked tones, other figures | weakness | a noise-free locked 40 MHz tone reads -0.139 dB at 9.6 MHz (quantization not dithered); the accuracy sweep uses one draw of harmonic phases |
| Lane monitor wrap | weakness | the monitor subtracts two wrapped spans on 41 bits, so a pair whose spans fall on either side of a wrap is flagged and MONITOR_D saturates; the chance is about abs(D)/2^40 per pair; found by reading the RTL; release 1.0 has it, and the RTL after it takes the difference modulo 2^40 (unit case `test_monitor_low_range_spans_across_2_39`) |
| Decimator TIE shift | weakness | the FFT's 11-bit TIE range (now set once in `jta_pkg`) needs the decimator's TIE shift at 2 or less near full-scale jitter; no top-level case produces an out-of-range TIE word, so PAIRS_RANGE is tested in the unit testbench only |
| Carry-chain rewrite | weakness | the proof compares against yosys's own CCU2C model, not the silicon or nextpnr's packing |
| Netlist smoke test | release only | about 30 minutes, so it runs under `make netlist`, not in CI; only `locked_40m` at N = 256, and the four-state case does not run on the netlist; a register whose asynchronous reset is asserted at time zero keeps a random value in simulation until its first clock edge, and any such register acting on another domain before its clock starts would differ from the device |
| Hold figure | weakness | `flow/hold.py` takes both corners from nextpnr's delay data; skew between leaves of one global clock is not modelled because nextpnr gives it no delay |
| Crossing rules | weakness | a held field is recognised by structure (its receiver depends on a level synchronizer's second stage), which does not prove that the sender holds it; the ADC's static controls are accepted by the name of their source register |
| Synchronizer placement | weakness | on seed 1 of the closing netlist the capture FIFO pointer from clk_sdram to clk_proc passed its stage bound by 0.15 ns with both stages in one tile; moving a reset chain's constant-input first stage has not been retried; the placement test uses the annealing placer |
| Block RAM placement | weakness | `flow/ram_place.py` relies on the lane and unit instance names and this device's RAM rows, and stops with an error if the names change |
| I/O budget clock edge | listed miss | `flow/io_delays.py` does not look at the edge that launches or takes a budget's data, nor whether DAC and SDRAM command data leave an I/O register. A dac_d pin launched from a falling-edge fabric flop, and SDRAM read registers on the falling edge of clk_sdram_rd, both pass with positive margins although the DAC then latches at the launch edge and the read word is taken 2.9 ns before it is valid. `test_falling_edge_dac_register_fails` and `test_falling_edge_read_register_fails` in `tests/test_io_budgets.py` fail until the check refuses them |
| SDRAM read registers | weakness | `flow/pad_registers.py` binds them beside their pads before placement; its "no site" error has not been seen, and a pad that drives a register and logic passes |
| Units not timed out of context | not done | `adc_capture` (DELAYF cells), `sdram_capture` and `dac_output` (registers in I/O cells) do not pack out of context, so their parts are timed instead and the units only in the full design |
| SDRAM controller | weakness | a read returns 7 cycles after its decision (one more than before the issue stage); the capture release waits for the output enable, which the unit tests cannot show because the grant always falls 4 to 5 cycles after the last pop; the longest write gap of 16 cycles is not traced; the worst clk_sdram path starts at the `to_sdram` synchronizer, placed far from the controller |
| Bridge output during a write | weakness | a word being written but not yet counted can show on the USB data pins while they are driven without a write strobe |
| Host unit testbench | weakness | runs with no register bus stages, so the stages are covered only by the top-level cases |
| Sweep checks | weakness | `sweep_image_flag` takes its change times from the lane model plus estimated latencies (the error grows by about 0.8 us a point against a 2.5 us limit); the lane model reaches its first pair about 1,000 cycles before the RTL after reset; the script-to-unit write latency (0.17 us) is an estimate; a fault in the cycle at which the sweep takes the loop period passes both benches; the checker classes each host write by its response time; writes refused during a sweep include the lane counter and sticky-flag clears (documented); the bench's SDRAM device does not check tRCD and the other device timings (the unit testbench does) |
| `rtl/fft/fft_cells.sv` declares CCU2C for synthesis | risk | read_slang drops the cell's parameters otherwise; it will clash if the cell library adds the same module |
| EHXPLLL simulation model | weakness | its outputs are not phase-aligned to the input, so the testbench clocks the FT601 model from clk_usb and no simulation sees a PLL phase |
| Duplicated port maps | weakness | `duplicates` lists repeated instance port lists across lanes and units and testbench scaffolding |

## Commands

| Command | What it runs | Where |
|---|---|---|
| `make test` | lint, every unit testbench against the model, the top-level cases, model tests, planted faults, flow and sign-off script tests, document build, whole-design synthesis and nextpnr packing, on all cores (pytest-xdist) | CI (`.ci/run`) |
| `make test-long` | the full-length Verilator runs | release |
| `make coverage` | line coverage of the top-level testbench, written to `runs/coverage.md` | release |
| `make netlist` | the smoke test on the netlist that nextpnr reads | release |
| `make carry-proof` | the proof of the carry-chain rewrite, chain by chain, and the same proof failing on a planted fault | release |
| `make pnr` | place and route of seeds 1 to 4 side by side with the overlap floorplan and a time limit per seed (`JTA_PNR_LIMIT`, 4,800 s), then the timing summary, hold, crossing and I/O delay checks of each; seed 1 is the committed seed | release |
| `make ooc` | out-of-context timing of every unit at its target (107 MHz for clk_proc units, 133 MHz for clk_usb and clk_sdram units) | release |
| `make resources` | the per-unit resource table of the integrated design | release |
| `make model` | the Murphi models (needs Debian's `rumur` package and a C compiler) | release |
| `make model-accuracy` | the long-record accuracy sweep of the model, written to `runs/model-accuracy.txt`; exits non-zero on any miss | release |
| `make release` | all of the above from a clean checkout, in three streams side by side, each step timed in `build/release/steps.md` (about 77 minutes on 15 cores) | release |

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
