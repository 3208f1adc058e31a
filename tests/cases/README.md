# Test cases

## Top-level cases

Every top-level case folder is written by `tests/gen_cases.py` (`python3 tests/gen_cases.py [case ...]`) and
must not be edited by hand. `tests/test_cases.py` checks that the committed files are exactly what the
generator writes. Each folder holds the ADC sample words of both ADCs (`adc0.hex`, `adc1.hex`), the host and
board script that `tb/tb_top.sv` runs (`script.txt`) and the description that the checker reads (`case.json`).
The long cases (`locked_40m_long`, `full_image_4096`) are written at run time under `build/verif/cases` and are
not committed.

## Flow and sign-off cases

The folders below are not written by the generator and are not checked by `tests/test_cases.py`. Their
files are written by hand, and each test synthesizes, places or reads them itself.

| Folder | Files | Used by |
|---|---|---|
| `signoff` | `crossing_top.sv` with `crossing_clocks.py` | `tests/test_signoff.py`, crossing checks of `flow/crossings.py` with and without the planted net (PLANT) |
| | `pll_top.sv`, `pll_top.lpf` | `tests/test_signoff.py`, same-PLL hop of `flow/crossings.py`, clean and with the slow hop |
| | `hold_top.sv`, `hold_top.lpf` | `tests/test_signoff.py`, `flow/hold.py` clean and with the clock through logic, and `flow/io_delays.py` |
| | `resources_hier.json`, `resources_flat.json`, `resources_flat_bad.json` | `tests/test_signoff.py`, `flow/resources.py` per instance, and its refusals of a flat netlist with instances and of a missing top |
| | `glue_packed.json` | `tests/test_signoff.py`, `flow/resources.py --glue` |
| `carry_feeds` | `carry_feeds.sv` | `tests/test_carry_cells.py`, `flow/feed_cells.py` and `flow/carry_ends.py` with an equivalence check |
| `io_place` | `io_place_top.sv`, `io_place_top.lpf` | `tests/test_io_place.py`, `flow/io_place.py` against the stock placement, and `flow/io_delays.py` |
| `io_budgets` | `io_budgets_top.sv`, `io_budgets_top.lpf` | `tests/test_io_budgets.py`, the budgets of `flow/io_delays.py` on a few pins of every external interface, clean and with three planted faults (PLANT) |
| `sync_place` | `sync_top.sv`, `clocks.py`, `far_region.py` | `tests/test_sync_place.py`, `flow/sync_place.py` with the first stages pulled into a far region, checked by `flow/crossings.py` |

The JSON netlists in `signoff` hold a few cells each and were typed for these tests, not taken from a synthesis run.
