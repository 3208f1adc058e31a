# Carry rewrite proved on the full netlist

`flow/pnr.sh` places a copy of the synthesized netlist that `flow/carry_ends.py` has rewritten. The rewrite
moves the halves of a chain up by one where the chain can start in its own first half, and it disconnects a
last carry out that nothing reads. Until now it was proved equal on three small units only
(`tests/test_carry_cells.py`). `flow/carry_proof.py` now proves it on the whole image at FFT_LOG2N = 12.

## Method

The script rewrites a copy of the netlist with `flow/carry_ends.py`, as `flow/pnr.sh` does, and compares the
two JSON files. Every module, port, net name and cell outside the carry cells must be identical, and so must
the set of cell names. A changed cell that is not a CCU2C stops the script with an error.

The chains are walked again from the original netlist, with code of the script's own. Each chain that holds a
changed cell is proved whole. Its inputs are every net that its cells read and do not drive, and its outputs
are every net that it drives and that anything outside the chain reads (another cell, a port or a kept net).
The carries between the cells of a folded chain are not compared, because after the move they carry the carry
of a different bit position. A net read outside the chain must keep its driver in the chain on both sides.

For each batch of 200 chains, yosys builds a gold and a gate module from the CCU2C model in
`cells_sim_ecp5.v`, makes a miter with `miter -equiv` and proves it with `sat -prove-asserts`. Every chain has
its own inputs in the miter, so one chain that reads another's sum is still proved for all inputs. An
undefined input (x) is a free input, one for each side, so the proof holds whatever value it takes. A batch
that SAT calls different is proved again chain by chain to name the chain. A batch that ends in a timeout or
an error fails the run.

## Runs

Synthesis was the yosys command of `flow/synth.sh 12` on a clean clone of 3753fd2, written to a scratch folder
(7 min 23 s on one core). The proof ran as

```
python3 flow/carry_proof.py jta_top.json --work build/h-netlist/proof-final --jobs 1 --batch 200
```

| Commit | Chains rewritten | Changed cells | Chains proved (cells) | Outputs compared | Batches | Time | Result |
|---|---|---|---|---|---|---|---|
| 3753fd2 | 453 folded, 560 cut | 5,247 | 1,013 (9,742 of 10,252 CCU2C) | 17,645 | 6 of 6 proved | 284 s at 1 job | PASS |
| 3753fd2, `--plant-fault` | same | same | 813 of 1,013 | same | 5 of 6, 1 different | 299 s at 1 job | FAIL, exit 1 |
| bf5bbe2, release run (`make carry-proof`) | 454 folded, 561 cut | 5,265 | 1,015 (9,761 of 10,274 CCU2C) | 17,678 | 11 of 11 proved | in 206 s with the planted run | PASS |
| bf5bbe2, `--plant-fault` | same | same | 915 of 1,015 | same | 10 of 11, 1 different | same step | FAIL, exit 1 |

From the log of the first run:

```
carry_ends: 453 chains start in their own first half, 560 more lose an unread carry out (jta_top)
carry_proof: 5247 changed cells in 1013 chains of 9742 cells (10252 carry cells in all), 17645 outputs compared
Solving problem with 201529 variables and 516792 clauses..
SAT proof finished - no model found: SUCCESS!
carry_proof: 6 of 6 batches proved, 1013 of 1013 chains, 5247 of 5247 changed cells covered
```

The proof ran with the script as committed in 3753fd2. The commit of this record removes a check that could
not fire and makes the timeout test look for the `TIMEOUT` message of yosys, and `tests/test_carry_cells.py`
passes with both versions.

A batch of 200 chains took 41 to 50 s, most of it in `opt_clean` and `opt_merge`, far from the limit of 1,200 s
per batch. An earlier run on ff40ff7 with part of the power-up change gave the same picture (5,302 changed
cells in 1,016 chains, 6 of 6 batches, 208 s at 2 jobs).

## Planted fault

`--plant-fault` breaks the first rewritten chain start before the proof. A start whose carry in is a constant
gets the other constant, and one whose carry in is a net gets INJECT1 = YES back, which blocks the generated
carry. On the full netlist of 3753fd2 the run failed as it must (cell name shortened here):

```
carry_proof: planted fault, carry in 0 inverted in cell adc0.reader.smp_valid_LUT4_C_Z_..._CCU2C_S1
carry_proof: batch0000 different after 38 s, see ../proof-final-plant/batch0000.log
carry_proof: chain from adc0.reader.smp_valid_LUT4_C_Z_..._CCU2C_S1 (6 cells) different
carry_proof: 5 of 6 batches proved, 813 of 1013 chains, 4281 of 5247 changed cells covered
carry_proof: FAIL
```

The first planted fault we tried set INJECT1 = YES on every kind of start. On a start whose carry in is the
constant 0 it changes nothing (the blocked carry is 0 anyway), and the proof passed, which was correct. The
plant therefore inverts the constant on such starts. `tests/test_carry_cells.py` runs the script on the small
`carry_feeds` unit in CI, where it must pass on the rewrite, fail on the planted fault and refuse a changed LUT.

## Coverage

- Covered: every cell that the rewrite changed on the FFT_LOG2N = 12 netlist of 3753fd2, each inside its whole
  chain, and a check that nothing else in the netlist changed.
- Not covered: the CCU2C model itself. The proof holds for the yosys simulation model (`ccu2c_sim.vh`), not for
  the silicon or for the way nextpnr packs the cell, and no routed netlist was simulated or proved.
- Not covered: later commits. The rewrite depends on the netlist, so the proof must be run again on the
  netlist of a release.

The release target can run it as

```
carry-proof:
	bash flow/synth.sh 12
	python3 flow/carry_proof.py build/synth/latest/jta_top.json --work build/carry_proof --jobs $(WORKERS)
	python3 flow/carry_proof.py build/synth/latest/jta_top.json --work build/carry_proof_planted \
	  --jobs $(WORKERS) --plant-fault; test $$? -eq 1
```
