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

The image now in sign-off is commit 977f6e2: release 1.0 (commit bf5bbe2, tag release-1.0, `runs/release-1.0`)
with the defect fixes found after it, the part of the 1 kHz range built so far, and the register copies that
closed clk_proc again. Every figure in this section comes from one `make release` run on a clean checkout of
977f6e2 with `build/` empty (`runs/signoff-977f6e2`), unless it names another run. Later commits change only
documents, run records and the process pool of `model/accuracy.py` (3db4127).

Met:
- Timing at full size: `make pnr` placed and routed seeds 1 to 4 side by side with the real pins and I/O cells
  and no allow-fail or allow-unconstrained option. The committed seed 1 meets every clock: clk_proc 85.50 MHz
  (target 80), clk_sdram 114.61 (100), clk_usb 117.61 (100), clk_dac 192.20 (50), clk_adc0 176.96 and clk_adc1
  172.32 (80). Seeds 2 and 4 meet every clock too (clk_proc 87.66 and 84.76 MHz). Seed 3 misses clk_usb at 97.29
  MHz (Open); its clk_proc is 85.87 MHz. The design packs to 59,088 of 83,640 logic cells (70 %), 123 DP16KD and
  90 MULT18X18D.
- Hold: no negative hold slack on any clock of any seed (`flow/hold.py`, which reproduces nextpnr's arrival at
  every register input); the worst clk_proc slack of a seed is 0.263 to 0.358 ns, of every other clock 0.359 to
  0.402 ns.
- Clock crossings: `flow/crossings.py` lists every crossing of the routed netlist with its synchronizer and checks
  a bound in the routed delays: 2,006 crossing paths in 143 structures, 143 of 143 passing on every seed.
- I/O budgets: `flow/io_delays.py` computes the 12 margins of the interface document's budgets from each seed's
  routed terms and the document's fixed and assumed figures, and fails a seed on any margin below zero. Every
  seed: 12 margins, none below zero; the thinnest are the bridge input setup and hold (0.155 and 0.462 ns, on the
  assumed network delay) and the SDRAM read setup (0.824 to 1.022 ns).
- The bitstream packs with ecppack on every seed (not committed).
- Every unit of the plan is built, has a bit-exact model and passes its own testbench against it. `make test`
  (the CI suite): 464 passed and the one listed miss failed as listed, in 287 s; the top-level testbench drives
  every pin and compares every stream with the model chain bit for bit in 31 cases with host traffic and stalls,
  plus a four-state Icarus case with no unknown control output after reset.
- Full-length Verilator runs: the whole image at N = 4096 with all four channels at 40 M edges/s
  (`full_image_4096`, 179 s) and the capture path filling the whole 64 MiB at 160 MB/s
  (`test_capture_full_length`, 327 s), both bit exact (`make test-long`, 530 s).
- Line coverage of the top-level testbench: 90.1 % of the RTL lines without the lookup tables, 92.1 % with them
  (`runs/coverage.md`); 15 uncovered lines have no recorded reason (Open).
- Netlist smoke test: `locked_40m` on the netlist that nextpnr reads (after the carry rewrite) gives the same
  host, DAC and SDRAM pin streams as the RTL, the RTL from two random power-up states and the netlist from its
  INIT values and from two random starts (`make netlist`, 13 passed, 1,027 s).
- Carry-chain rewrite: `flow/carry_proof.py` proves every one of the 1,017 rewritten chains (5,077 changed cells)
  equal with a SAT miter and fails on a planted fault (`make carry-proof`, 135 s, `runs/carry-proof.md`).
- Model accuracy (`make model-accuracy` on a clean clone of 977f6e2 without its 1 kHz section, 1,251 s, beside the
  sign-off run): all 154 points of the sequencer's offset table (20, 25, 30, 31.25, 33.33 and 40 MHz, locked and
  unlocked, full and 10 kHz ranges) within 0.1 dB and 1 degree of the modeled retimer, worst 0.032 dB and 0.21
  degree, with every tone harmonic at its stated purity limit; locked 20 and 40 MHz tones with the harmonic phases
  at their worst within 0.056 dB; noise floor through the FFT 3.0 to 9.7 ps rms from 100 kHz to f_e/4
  (`runs/model-accuracy.txt`). Random mode misses (below).
- The Murphi models of the host protocol, SDRAM ownership and the accumulator swap pass (`make model`, 47 s).
- Out of context every unit meets its target (`make ooc`, `runs/ooc-all.md`), the stimulus generator with the
  least margin (116.39 MHz against 107).
- Resources per unit on the integrated design (`make resources`): 123 of 136 planned EBR and 90 of 94 planned
  multipliers (flat synthesis); LUT sites are over the plan (Open).
- The pin and bank plan: 192 of 259 I/O, every port on its pin and I/O standard, checked against the package
  database by `flow/check_pins.py` (in `make test`).
- CI plants four faults (three in the RTL, one in the LPF) from `tests/mutants.tsv`, and each is caught.
- The defects found in release 1.0 are fixed, each with a case that fails before its fix (`runs/defect-cases.md`,
  design review D1 to D6): a sweep at a short SETTLE no longer records the previous point's result, a stimulus
  change no longer loses a pair, the bridge moves words however briefly the chip opens usb_txe_n or usb_rxf_n,
  sync_pulse delivers a pulse taken during a destination reset, and the I/O check fails a seed on a budget.

Open (each is also in the known-issues list):
- Seed 3 misses clk_usb (97.29 MHz); the committed seed and two others meet every clock.
- Random mode misses 0.1 dB in some bins after 256 frames, so `make model-accuracy` exits with its five listed
  misses. The accuracy section of the 1 kHz range did not run in the sign-off run: six points at once ran out of
  memory (`runs/signoff-977f6e2`).
- Logic is above the plan (Resources).
- The 1 kHz range (a second decimating stage) is only partly built.
- 15 uncovered lines have no recorded reason, and the coverage table names the line after each missed one.
- Some external interface figures are assumed, among them the bridge clock's network delay.

## Known issues

| Item | Kind | Reason or state |
|---|---|---|
| Random-mode accuracy | listed miss | 5 to 319 of 1,014 bins outside 0.1 dB after 256 frames, 17 after 1,024, so `make model-accuracy` exits non-zero (release 1.0 and sign-off runs, the same figures); about 1,000 frames are needed for 3 sigma within 0.1 dB, and part of the noise is shared by the two channels. At 31.25 MHz unlocked the TIE floor rose from 4.93 to 9.66 ps rms when the harmonics through the ninth were set to their limits, and random mode there to 0.128 dB rms with one bin at 1.57 dB, not traced to one order. `random_retimer_offset` in `tests/test_model.py` stays a listed miss |
| Logic above the plan | missed target | 57,632 LUT sites flat (59,634 with the hierarchy kept) against 56,300; 59,088 logic cells (70 %) packed (sign-off run). Over their lines: timestampers 8,832 against 8,000, recovery and TIE 8,648 against 8,000, stimulus and references 4,314 against 3,500 (10 EBR, 16 multipliers against 6 and 8), accumulators 5,346 against 5,000 (24 multipliers against 20), transfer, sweep and mask 4,685 against 3,000; the lane framers, monitors and lane glue (2,916) have no budget line |
| 1 kHz range | not built in full | the range is specified and reviewed (design review, L1 to L5), modelled (`tests/test_low_range.py`), and the decimator's second stage, the recovery loop's middle gear and wider integral path and the lane monitor's window (with its difference modulo 2^40) are in the RTL and the sign-off layout, with unit testbenches against the model; the sweep's loop table and range field, the stimulus, the top-level cases, the full-length run, the resource comparison and a release of the range are not done. The model's accuracy sweep of the range has run for 11 of its 48 points, all within 0.1 dB and 1 degree (`runs/model-accuracy-1khz.txt`); the sign-off run's attempt at the whole section ran out of memory (`runs/signoff-977f6e2`) |
| Timing margins | weakness | seed 3 misses clk_usb at 97.29 MHz on a host engine path of ten LUT levels (`engine.stream_sdram` through the SDRAM refusal and the end of a read word to the request enable, 10.28 ns); the other seeds reach 112.28 to 117.61 MHz. The committed seed's clk_proc is 6.9 % above its target, its worst path the register address into the sweep's read mux (11.70 ns); the worst clk_proc seed (4) is 5.9 % above. The SDRAM read FIFO's write pointer through the controller's grant is the worst clk_sdram path on three seeds (8.05 to 8.73 ns). Without the lanes' own copies of the range settings and bus fields the committed seed missed (76.12 MHz, `runs/clk-proc-closure`) |
| Merged copies | weakness | synthesis merges identical registers of the two halves; `flow/synth.sh` keeps the decimator setting copies, the lanes' copies of the range settings and the stimulus copies' setting registers apart, and the lanes' bus field copies differ by their enables; other merges across the halves have not been surveyed |
| External interface figures | partly assumed | ADC, DAC, SDRAM and FT601 figures are marked assumed in the interface document, and `flow/io_budgets.py` reads them from there. The bridge PLL's phase (clk_usb on CLKOS, four VCO periods after CLKOP) rests on an assumed global network delay of 1.5 to 3.5 ns, which neither nextpnr nor the device database gives, and leaves 0.15 ns of input setup and 0.46 ns of input hold margin; an explicit global buffer with the feedback taken after it was tried outside the flow only. The SDRAM read budget takes an assumed 0.3 ns of skew between two clock networks |
| Tone purity limits | weakness | the 20 MHz worst-phase search may miss the peak of some orders; sampling 16 edge fractions instead of 4 found up to 5 % more fold, which would make the -67 dBc limit of the third harmonic at 20 MHz about 3 dB loose; the -60 dBc cap at 25 to 33.33 MHz is a choice; orders above the ninth and the locked rates 22.86, 26.67 and 32 MHz are not in the table |
| Locked tones, other figures | weakness | a noise-free locked 40 MHz tone reads -0.139 dB at 9.6 MHz (quantization not dithered); the accuracy sweep uses one draw of harmonic phases |
| Decimator TIE shift | weakness | the FFT's 11-bit TIE range (now set once in `jta_pkg`) needs the decimator's TIE shift at 2 or less near full-scale jitter; no top-level case produces an out-of-range TIE word, so PAIRS_RANGE is tested in the unit testbench only |
| Carry-chain rewrite | weakness | the proof compares against yosys's own CCU2C model, not the silicon or nextpnr's packing |
| Netlist smoke test | release only | about 30 minutes, so it runs under `make netlist`, not in CI; only `locked_40m` at N = 256, and the four-state case does not run on the netlist; a register whose asynchronous reset is asserted at time zero keeps a random value in simulation until its first clock edge, and any such register acting on another domain before its clock starts would differ from the device |
| Hold figure | weakness | `flow/hold.py` takes both corners from nextpnr's delay data; skew between leaves of one global clock is not modelled because nextpnr gives it no delay |
| Crossing rules | weakness | a held field is recognised by structure (its receiver depends on a level synchronizer's second stage), which does not prove that the sender holds it; the ADC's static controls are accepted by the name of their source register |
| Synchronizer placement | weakness | on seed 1 of the closing netlist the capture FIFO pointer from clk_sdram to clk_proc passed its stage bound by 0.15 ns with both stages in one tile; moving a reset chain's constant-input first stage has not been retried; the placement test uses the annealing placer |
| Coverage table | weakness | the annotated sources of `verilator_coverage` begin with a header line, so `flow/line_coverage.py` reports each missed line with the number and text of the line after it; the percentages are right, but the uncovered-line table and the reasons anchored to its texts name the next line (for example `lane_framer.sv` 90, the MONITOR_LIMIT write, which the cases make, stands for line 89, the LANE_GAP_ABORT write); found by reading the sign-off coverage, not fixed |
| Uncovered lines without a reason | open | 15 in the sign-off run: the second stage of the decimator (1 kHz range), which no top-level case runs, the lane region's read decode under its new name, and the PAIRS_RANGE count |
| Restart hold | weakness | the 128 cycles cover the record latency from the capture stream to the framer, measured on the taps at 46 to 48 cycles in the full range and 55 to 59 in the 10 kHz range; the 1 kHz range (65 to 66 cycles) is derived from the decimator latency, because no top-level case runs that range |
| Bridge lone words | weakness | a word with no open word ahead of it leaves in a cycle picked by an LFSR; the unit cases bound the time per word at four flag periods, and the interface states no throughput for short flag windows |
| sync_pulse | note | the image does not instantiate it; its destination-reset case runs in the unit testbench only |
| I/O budgets not covered | weakness | the output enables of the bridge data pins and of sdram_dq are in no budget (the bridge enable leaves a fabric register and reaches its pad cells up to 6.333 ns after its clock pin, seed 4 of the sign-off run); dac_sleep, the inversion of each forwarded ODDRX1F and the ADC edge clock network are not checked; a fixed term written as a range would be read at its low end |
| Block RAM placement | weakness | `flow/ram_place.py` relies on the lane and unit instance names and this device's RAM rows, and stops with an error if the names change |
| SDRAM read registers | weakness | `flow/pad_registers.py` binds them beside their pads before placement; its "no site" error has not been seen, and a pad that drives a register and logic passes |
| Units not timed out of context | not done | `adc_capture` (DELAYF cells), `sdram_capture` and `dac_output` (registers in I/O cells) do not pack out of context, so their parts are timed instead and the units only in the full design |
| SDRAM controller | weakness | a read returns 7 cycles after its decision (one more than before the issue stage); the capture release waits for the output enable, which the unit tests cannot show because the grant always falls 4 to 5 cycles after the last pop; the longest write gap of 16 cycles is not traced; the worst clk_sdram path starts at the `to_sdram` synchronizer, placed far from the controller |
| Bridge output during a write | weakness | a word being written but not yet counted can show on the USB data pins while they are driven without a write strobe |
| Host unit testbench | weakness | runs with no register bus stages, so the stages are covered only by the top-level cases |
| Sweep checks | weakness | `sweep_image_flag` takes its change times from the lane model plus estimated latencies (the error grows by about 0.8 us a point against a 2.5 us limit); the lane model reaches its first pair about 1,000 cycles before the RTL after reset; the script-to-unit write latency (0.17 us) is an estimate; a fault in the cycle at which the sweep takes the loop period passes both benches; the checker classes each host write by its response time; writes refused during a sweep include the lane counter and sticky-flag clears (documented); the bench's SDRAM device does not check tRCD and the other device timings (the unit testbench does); the sweep checker decides which result a point holds from the RTL's acc_restart, so it passed a sweep that recorded the previous point's result; the retimer comparison of `sweep_settle_zero` and the request-time check of every sweep case stand beside it |
| `rtl/fft/fft_cells.sv` declares CCU2C for synthesis | risk | read_slang drops the cell's parameters otherwise; it will clash if the cell library adds the same module |
| EHXPLLL simulation model | weakness | its outputs are not phase-aligned to the input, so the testbench clocks the FT601 model from clk_usb and no simulation sees a PLL phase |
| Duplicated port maps | weakness | `duplicates` lists repeated instance port lists across lanes and units and testbench scaffolding; the budget case design copies the PLL parameters of `jta_clocks` |

## Commands

| Command | What it runs | Where |
|---|---|---|
| `make test` | lint, every unit testbench against the model, the top-level cases, model tests, planted faults, flow and sign-off script tests, document build, whole-design synthesis and nextpnr packing, on all cores (pytest-xdist) | CI (`.ci/run`) |
| `make test-long` | the full-length Verilator runs | release |
| `make coverage` | line coverage of the top-level testbench, written to `runs/coverage.md` | release |
| `make netlist` | the smoke test on the netlist that nextpnr reads | release |
| `make carry-proof` | the proof of the carry-chain rewrite, chain by chain, and the same proof failing on a planted fault | release |
| `make pnr` | place and route of seeds 1 to 4 side by side with the overlap floorplan and a time limit per seed (`JTA_PNR_LIMIT`, 4,800 s), then the timing summary, hold, crossing and I/O budget checks of each; seed 1 is the committed seed | release |
| `make ooc` | out-of-context timing of every unit at its target (107 MHz for clk_proc units, 133 MHz for clk_usb and clk_sdram units) | release |
| `make resources` | the per-unit resource table of the integrated design | release |
| `make model` | the Murphi models (needs Debian's `rumur` package and a C compiler) | release |
| `make model-accuracy` | the long-record accuracy sweep of the model, written to `runs/model-accuracy.txt`; exits non-zero on any miss or on a section left out of `JTA_SECTIONS`; the 1 kHz section runs on `JTA_LOW_JOBS` processes (3), each holding about 12 GB | release |
| `make release` | all of the above from a clean checkout, in three streams side by side, each step timed in `build/release/steps.md` (3,246 s on 15 cores in the sign-off run, whose model accuracy step was stopped in its 1 kHz section) | release |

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
