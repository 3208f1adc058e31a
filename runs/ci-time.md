# CI run time

`.ci/run` aims at twenty minutes on a clean clone, on the 15-core machine, with nothing kept from earlier runs.
We time it as follows, where the clone is fresh and HOME is an empty folder:

```
git clone <checkout> /tmp/ci-clone-N
cd /tmp/ci-clone-N && env -i HOME=$(mktemp -d) PATH=$PATH bash .ci/run
```

## Cause

At commit 9e27661 pytest ran every test one after another, so the wall time was the sum of all of them: 26
minutes for 242 tests. A serial run of 95bbb83 (`pytest --durations=0` with four top-level simulators, on a
machine shared with other jobs) shows where the time went:

| Test or module | Seconds |
|---|---|
| synthesis and pack | 673 |
| `tests/test_top.py` (Verilator build, 18 cases, the Icarus case) | 362 |
| planted faults 1 to 4 (each checks its unit testbenches on a clean and a faulty copy) | 376 |
| `tests/unit/fft`, `loop/test_lane.py`, `host`, `test_model.py` | 362 |
| all other modules | 358 |
| total | 2132 |

## Fix

- pytest-xdist runs one worker per core (`make test`, `--dist loadgroup`). `tests/conftest.py` keeps the tests of
  one module on one worker, because module fixtures build simulators into folders of their own. Modules that build
  nothing (flow, model, scenario, cases, documents) are spread one test at a time.
- The groups that take minutes are handed out first. Synthesis leads a group of three with two short tests behind
  it, because a worker holds its next group while it runs the current one.
- `.ci/run` starts whole-design synthesis before the Python setup. The synthesis test waits for it on a lock and
  finds the result in place, then packs.
- Each planted-fault check runs on the clean and the faulty copy at once.
- The top-level cases share one Verilator build, as before, and ran four at a time in both runs below. Since
  then the top-level testbench has grown from 18 to 26 cases, and `.ci/run` runs eight at a time.

No check was dropped or shortened.

## Runs

| Commit | Tests | Wall time | Note |
|---|---|---|---|
| 9e27661 | 242 passed, 1 xfailed | 26 min | serial pytest |
| 866f098 | 271 passed, 1 xfailed | 19.3 min (1158 s) | 15 workers, synthesis started by its test; load average 20 to 45 from other jobs during the run |
| 455772e | 278 passed, 1 xfailed | 14.6 min (878 s) | synthesis started by `.ci/run`; load average 12 to 47 from other jobs during the run |

Both runs shared the machine with other jobs, so a run on an idle machine should be shorter. After the eight
new top-level cases and the change to eight simulators, a clean clone of commit b250d26 ran `.ci/run` with an
empty HOME in 421 s (7.0 minutes): 324 passed and the one listed miss failed as listed, with synthesis and
packing the longest test at 400 s. The machine was running two sign-off scripts of a routed design at the time.
Before that fix, a check of the test set alone, `JTA_JOBS=2 make test WORKERS=4` on a clone of
d2a4708, took 630 s with four workers and failed two top-level cases in their model comparison
(`capture_pll_unlock`: SDRAM read record 999 is 0xDEAD03E7 against 0x470084 from the model; `sweep_missing_tone`:
point 1 of lane 1 has status 0x10 and is not valid). Both fail again when run alone. The slowest tests of
the 455772e run (`--durations=25`, which `.ci/run` prints) were these:

```
826.05s call     tests/test_flow.py::test_synthesis_and_pack
693.18s call     tests/test_flow.py::test_planted_fault_is_caught[2]
521.36s setup    tests/test_top.py::test_top_case[locked_40m]
520.30s call     tests/unit/host/test_host.py::test_bridge
259.82s call     tests/test_flow.py::test_planted_fault_is_caught[3]
```

Synthesis and packing remain the critical path, about 14 of the 14.6 minutes, with yosys on one core. Planted
fault 2 is next, because it runs every loop testbench twice at once, on a loaded machine. The netlist
simulation is not in CI. It needs a second synthesis and a gate-level Verilator build of about 12 minutes after
it (`runs/netlist-smoke.md`), so it runs with the release target (`make netlist`).
