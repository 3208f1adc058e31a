# Full-length Verilator runs

These are the release runs of the top-level testbench at full frame size and of the SDRAM capture over the whole
device. Both run outside CI with `make test-long`, which also runs the 800 us case `locked_40m_long` at N = 256.
The run below was made on a fresh export of commit 43e86ec (`git archive`, then `JTA_JOBS=3 make test-long`) with
Verilator 5.046, one simulation at a time and three cores for each build.

The release run of commit bf5bbe2 (`runs/release-1.0`) repeated all three on a clean clone, beside the other
release steps: `full_image_4096` passed in 462 s, `test_capture_full_length` in 918 s and `locked_40m_long` in
59 s (`make test-long`, 1,441 s). The detailed figures below are those of 43e86ec.

## Whole image at N = 4096

`full_image_4096` runs `jta_top` with FFT_LOG2N = 12 and all four channels at 40.000 MHz, with a sinusoidal
offset at bin 80 (781.25 kHz), the loop gains of the CI cases and two frames per result. The host reads the four
spectra (1,024 bins each) and both transfer points at 560 us and again at the end. The checker feeds every unit
model with the dumped inputs of that unit and compares every stream record for record, as in CI.

| Figure | Value |
|---|---|
| Simulated time | 2,101 us (1,400 us of samples, then the readout at N = 4096) |
| Wall time, simulation | 43 s |
| Wall time, model comparison | 46 s, timed in a separate run of `check.check_case` on the same dump |
| Edges per channel | 55,441 or 55,442 in 1,386 us, which is 40.000 M edges/s on each of the four |
| Pairs decided and kept | 13 of 14 on lane 0 and 12 of 13 on lane 1, each pair two frames of 4,096 records |
| FFT bins compared | 13,312 per channel (13 frames of 1,024 bins), all equal to the model |
| Result | pass, with every stream, the 8 spectrum reads of 1,024 bins and the 4 transfer points equal to the model |

## Capture of the whole SDRAM

The whole image runs at 49 us of simulated time per second in the run above, so a 0.42 s capture would take
about 2.4 hours. The capture therefore runs on `sdram_capture` alone (`tb/tb_capture.sv`), with the same SDRAM
device and board delays as the top-level testbench. The bench feeds lane 0 with one record per channel every two
clk_proc cycles (40 M edges/s per channel), a frame arm every 4,096 edges, and TIE words that are a hash of the
channel and edge number, so that any pair can be recomputed.

- Every word that reaches the device is compared with its pair, in order from word address 0.
- After the capture, three host reads of 4,096 words (start, middle and end of the record) go through the read
  port and are compared in the same way.
- The capture model runs on the writer's dumped inputs for its first 40,000 cycles and must give the same pairs
  and the same START, OFFSET and FIRST registers. It checks the pairing rule that the word check takes for
  granted, namely that pair k joins input and output edge e + k from the first edge at or after the start index.

| Figure | Value |
|---|---|
| Simulated time | 419.8 ms, of which the first 0.2 ms is the SDRAM initialization |
| Wall time | 777 s (553 us of simulated time per second) |
| Words written and checked | 16,777,216 (the whole device), every one equal to its pair and at its address |
| Capture time, first to last write | 419.430 ms (205.4 us to 419,635.8 us) |
| Write rate | 40.000 M words/s, 160.0 MB/s |
| Words read back and checked | 12,288 in three reads, all equal |
| Pairs compared with the model | 11,769, all equal, with START, OFFSET and FIRST |
| Refreshes during the run | 55,581, one every 7.55 us on average |
| Status at the end | 0x6F05 (DONE, record valid, SDRAM ready, PAIRS = 16,777,216) |
| Result | pass |

## Findings on the way

The first capture-only runs read back the words of the next address, complemented. The bench made clk_sdram_rd
with `always @(clk_sdram) clk_sdram_rd <= #7500 clk_sdram`, and Verilator 5.046 delays such an assignment by a
further half period when the process triggers again before the first one has matured. The read clock then lagged
by 450 degrees, which is the 90 degree corner that the capture unit's own testbench shows to fail. The bench now
generates clk_sdram_rd on its own. The top-level testbench takes that clock from the PLL model and was not
affected.

The bridge chip model held TXE high for one cycle less than asked, so a refusal of 3 cycles gave 2. The
interface assumes at least 3 cycles, and with 2 the image sent a word out of order in the first capture
readback. The chip model now holds TXE for the full count.

| Bench fault | Before | After |
|---|---|---|
| clk_sdram_rd in `tb_capture` | 450 degrees, 12,288 of 12,288 words read back wrong (2^14 pairs) | 270 degrees, none wrong |
| TXE refusal in `host_chip` | one cycle short, one word of 3,000 out of order in `capture_readback` | full count, none |

## Not covered

- The whole image was not run over a full 64 MiB capture. The capture figures come from the capture unit with
  synthetic lane records, not from the lanes.
- The N = 4096 run uses the wide loop gains of the CI cases, so its transfer values are not accuracy figures.
- Only three windows of the record are read back through the port. The rest is checked as it is written.
