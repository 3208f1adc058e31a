# Cases of the lane restart, bridge strobe and sync_pulse defects

Each defect got a case that fails on the design before its fix (commit 7ca847e) and passes after it. The cases
were run on 7ca847e with only the tests added, then on the merge with the fixes (19aca01).

## Top-level cases

`JTA_JOBS=4 python3 -m pytest tests/test_top.py -m "not long" -q` on 7ca847e with the cases added: 4 failed,
36 passed. After the fixes all pass (`make test`, 458 passed and the listed miss, 249 s).

| Case | Defect | Failing lines before the fix |
|---|---|---|
| `sweep_settle_zero` | a sweep at SETTLE 0 recorded the previous point's result | `point 0 lane 0 at 1.250 MHz H -2.484 dB -70.39 degrees, retimer +0.637 dB -20.75 degrees`, `8 of 8 records wrong`, `point 2 lane 0 requests bin 8 198 cycles after its lane restart, before any new average (1590 cycles)` |
| `sweep_short_timeout` | a result recorded before any new average could swap | `point 2 lane 1 status 0x1 H +7.527 dB, not timed out`, `4 of 8 records not timed out` |
| `stimulus_write_restart` | a stimulus write cost a lost pair; an ADC hold counted two restarts | `lane 0 from 70.0 to 90.0 us (stimulus write): PAIRS_LOST +1, expected +0`, `lane 1 from 130.0 to 170.0 us (ADC hold): PAIRS_RESTARTED +2, expected +1`, `pair 3, the first armed after the restart at cycle 5802, dropped at cycle 5814` |

The sweep records are judged against the modeled retimer at each point's own offset, within 0.5 dB and 3 degrees
(the model chain gives at most 0.233 dB and 1.21 degrees over 360 single-frame results after an offset change,
`test_single_frame_tolerance`). After the fixes the records are within 0.13 dB and 0.9 degree. The existing sweep
checker accepted both faulty sweeps, because it follows the RTL's acc_restart to decide which result a point
holds; the request-time check beside it does not.

Each new check was also seen to fail on a bad input where the old design did not show it: the tolerance rule at
0.3 dB and 2.0 degrees, the first-pair bound with its scatter allowance set to 0, and the short-timeout case
refusing a TIMEOUT of 2,000 cycles. The first-pair bound of `stimulus_write_restart` first failed on the fixed
design (773 cycles against 768), because it did not allow for the restart hold; it now takes the hold from the
model.

## Unit cases

`JTA_JOBS=2 python3 -m pytest -q tests/unit/host/test_host.py tests/unit/common/test_common.py` on 7ca847e with
the cases added: 8 failed, 10 passed.

| Case | Before the fix |
|---|---|
| `test_txe_short_windows[3-3]`, `[2-3]`, `[1-3]` | `1 of 41 words within 1360 cycles` (1,200 and 1,040); the one word is the bridge's reset notice |
| `test_txe_random_windows[3]`, `[4]` | `1 of 41 words within 1840 cycles` |
| `test_synchronizers` with `+destination_resets`, three clock pairs | `reset 0: 7 pulses taken, 1 delivered` in every reset, 68 sent and 12 received |

The first bridge fix (216a6d9) sent a word alone whenever no earlier word was open. It passed the 3/3, 2/3
and random windows but not 1/3: a refused lone word went out again four cycles later, on the phase of the flag,
and 10,175 words were refused with one moved in 40,640 cycles. The lone word's cycle is now picked by a 16-bit
LFSR (8f487dc), and every case passes. The bridge cases' chip model also fails on a flag that rises for less than
three cycles, seen with `txe_windows 1 2`. The sync_pulse checks were seen to fail on copies with dst_pulse not
gated in reset and with the acknowledge inverted.
