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
- The top-level cases share one Verilator build, as before, and run four at a time.

No check was dropped or shortened.

## Runs

| Commit | Tests | Wall time | Note |
|---|---|---|---|
| 9e27661 | 242 passed, 1 xfailed | 26 min | serial pytest |
| 866f098 | 271 passed, 1 xfailed | 19.3 min (1158 s) | 15 workers, synthesis started by its test; load average 20 to 45 from other jobs during the run |
