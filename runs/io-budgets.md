# I/O budgets computed on every seed

`make pnr` counts the exit status of `flow/io_delays.py` as part of a seed's pass, but the script printed the
pin, bus and PLL tables and failed only on a phase on a fed-back PLL output, an unmodelled feedback or no I/O
path. It computed none of the margins of the budgets in the interface document (Pins and banks, Timing budgets).
A seed whose sdram_dq route to its read register exceeded 1.8 ns, or whose bridge PLL feedback ran 0.2 ns longer
than the figures in the document, left a negative margin by the document's own formulas and still counted as met.

## Fix

- `flow/io_budgets.py` reads the fixed and assumed terms from the term tables of the Timing budgets section (a
  Symbol column was added to each table) and computes 12 margins from the routed terms of the seed: the ADC
  sampling offset on both sides, setup and hold of the DAC outputs, of the SDRAM commands and write data, of
  the SDRAM read data, and input and output setup and hold of the USB bridge. The read capture edge and the
  bridge phase come from the PLL's CPHASE and FPHASE, so a phase change is followed.
- `flow/io_delays.py` prints one row per margin after its old tables and exits 1 on a margin below zero or on a
  budget that it cannot compute for an interface that the design or the LPF names. `--all-interfaces` also
  fails a budget without any pin, and `flow/pnr_all.sh` passes it. `--tables-only` keeps the old output for
  `tests/test_io_place.py`, whose six-pad design has sdram_dq without sdram_clk.
- The DAC and SDRAM command budgets said only that the clock arrival difference comes off one margin. The
  check takes each pin's launch (clock arrival plus register-to-pad path) against the forwarded clock's launch,
  and the data leaving late come off the setup margin and early off the hold margin, on top of the assumed
  pin skew, which now covers the output buffers only.

The bridge margins were checked against the document first. A scratch design with the pin units of the image
(`jta_clocks`, both `adc_capture`, `dac_output`, `sdram_io`, `usb_pins`) routed on the real LPF has the same
routed bridge terms as the document's table (r_i 0.250, r_f 0.586 to 0.696, r_b 0.150, 0.050 in, 0.100 out),
and the check gives 0.155, 0.462, 3.438 and 2.429 ns against the document's 0.15, 0.46, 3.44 and 2.43.

## Runs

`make pnr` on commit 7ca847e in its own build folder (seeds 1 to 4, overlap floorplan) and then, on each
`routed.json`,
`python3 flow/io_delays.py RUN/routed.json --report RUN/report.json --lpf constraints/jta.lpf --all-interfaces`
(about 18 s a seed with the delays already extracted). Exit 0 on all four seeds. Seed 1:

```
budget                         margin                   ns  worst pin        routed terms, ns
ADC inputs                     offset, data late     0.980  adc0_d[0]        c 0.250 d 0.050 limit 0.780
ADC inputs                     offset, tap reach     3.755  adc0_d[0]        c 0.250 d 0.050 limit 0.780 taps 3.175
DAC outputs                    setup                 6.800  dac_d[0]         c 0.150 r 0.600 clock c 0.150 r 0.600
DAC outputs                    hold                  7.300  dac_d[0]         c 0.150 r 0.600 clock c 0.150 r 0.600
SDRAM commands and write data  setup                 2.500  sdram_a[0]       c 0.150 r 0.600 clock c 0.150 r 0.600
SDRAM commands and write data  hold                  3.200  sdram_a[0]       c 0.150 r 0.600 clock c 0.150 r 0.600
SDRAM read data                setup                 0.823  sdram_dq[22]     d 0.846..0.977 c_rd 0.150 c_clk 0.150 capture 37.500
SDRAM read data                hold                  2.791  sdram_dq[0]      d 0.623..0.747 c_rd 0.150 c_clk 0.150 capture 37.500
USB FIFO bridge                input setup           0.155  usb_be[0]        r_i 0.250 r_f 0.586..0.696 r_b 0.150 phase 6.667 t_c 8.992..11.751 in 0.050
USB FIFO bridge                input hold            0.462  usb_be[0]        r_i 0.250 r_f 0.586..0.696 r_b 0.150 phase 6.667 t_c 8.992..11.751 in 0.050
USB FIFO bridge                output setup          3.438  usb_be[0]        r_i 0.250 r_f 0.586..0.696 r_b 0.150 phase 6.667 t_c 8.992..11.751 out 0.100
USB FIFO bridge                output hold           2.429  usb_be[0]        r_i 0.250 r_f 0.586..0.696 r_b 0.150 phase 6.667 t_c 8.992..11.751 out 0.100
12 margins, 0 below zero, 0 budgets not computed
```

Seeds 2, 3 and 4 differ only in the read setup margin (0.824 at sdram_dq[24], 1.022 at sdram_dq[21], 0.824 at
sdram_dq[28]). Their pin, bus and PLL tables are the same, line for line, as those of the old script on the same
netlists. The run itself missed clk_proc on seeds 1 and 4 (76.12 and 75.96 MHz), so `make pnr` failed on it.
That miss is outside these checks. Hold and crossings passed on every seed.

Bad inputs, with the old script and the new one:

| Input | Old exit | New exit and message |
|---|---|---|
| seed 1 delays with 1.1 ns added to the sdram_dq[5] register input | 0 | 1, `SDRAM read data: setup margin -0.072 ns at sdram_dq[5]` |
| seed 1 delays with 0.2 ns added to CLKFB of the bridge PLL | 0 | 1, `USB FIFO bridge: input setup margin -0.045 ns at usb_be[0]` |
| scratch design without `flow/pad_registers.py` | 0 | 1, `SDRAM read data: setup margin -0.663 ns at sdram_dq[1]` (d 2.244 to 2.463) |
| scratch design with CLKOS_CPHASE 8 on the bridge PLL (k = 3) | 0 | 1, `USB FIFO bridge: input setup margin -1.512 ns at usb_be[0]` |
| scratch design with clk_usb straight from its pin | 0 | 1, `USB FIFO bridge: not computed, clock usb_clk$TRELLIS_IO_IN does not come from a PLL` |
| scratch design, LPF with an extra sdram_dq[32] | 0 | 1, `no input register path for sdram_dq[32]` (read) and `no output register path` (commands) |
| a copy of the document with `0,025` for t_tap (`--terms`) | 0 | 2, `ADC inputs: term t_tap, '0,025' is not a number or a range` |
| a copy of the document without the s_net row | 0 | 2, `SDRAM read data: no term s_net in the term tables of ...` |

The delays were lengthened in copies of seed 1's `routed.json.delays.json`, passed with `--delays`.
`tests/test_signoff.py`, `tests/test_io_place.py` and `tests/test_docs.py` pass (32 passed).

## Clock edges

The tests written from the document against the check (`tests/test_io_budgets.py`, a small design with a few
pins of each interface on the image's PLL, edge clock and I/O cells, routed in about 6 s per variant) found that
the check looked only at the clock net. Two planted variants passed with exit 0:

| Variant | Before | After (f58a3aa) |
|---|---|---|
| dac_d[1] launched from a falling-edge fabric flop, so the DAC latches as it changes | exit 0, DAC setup 3.588, hold 7.300 | exit 1, the register named as on a falling edge and outside its I/O cell |
| SDRAM read registers on the falling edge of clk_sdram_rd, the word taken at 32.5 ns against 35.4 ns | exit 0, read setup 1.026 | exit 1, the register named as on a falling edge |

Every budget now fails a register on a falling edge, and the DAC and SDRAM command budgets a data pin that does
not leave an I/O register. On seed 1 of 7ca847e the check still gives 12 margins and no error. The tests also
put every margin 10 ps above and below zero on hand-made routed terms (exit 0 and 1), and a broken or missing
term table exits 2.

## Not checked

- The output enables of the bridge data pins and of sdram_dq are in no budget. The bridge enable leaves a
  fabric register and reaches the pad cells up to 6.753 ns after its clock pin on seed 1.
- Every assumed figure stays assumed (network insertion delay, skew between two global networks, PLL phase
  error, the chip, DAC and SDRAM figures, the ADC eye and tap figures).
- The ADC offset stops at the edge clock buffer, so the edge clock network is left out, as in the document.
- Place and route was not run again with the new `flow/pnr_all.sh`. Its check steps were run on links to the
  four routed seeds (`bash flow/pnr_all.sh 1 2 3 4` with no netlist in the build folder, so each `flow/pnr.sh`
  stopped at once, 267 s). Every seed printed `12 margins, 0 below zero, 0 budgets not computed`, and the
  script ended with `committed seed 1 met: 0, other seeds met: 2` and exit 1 for the clk_proc misses.
