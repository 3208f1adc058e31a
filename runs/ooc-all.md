# Out-of-context timing of every unit at one commit

`make ooc` (`flow/ooc_all.sh`, four units at a time) in the sign-off run of commit 977f6e2 (`runs/signoff-977f6e2`). Each unit is
synthesized alone with `synth_ecp5 -nowidelut` and placed and routed with `nextpnr-ecp5 --out-of-context` on
seed 1 at its target: 107 MHz for clk_proc units, a third above 80 MHz, and 133 MHz for clk_usb and clk_sdram
units. The figure is the slowest clock of the routed result. The accumulator uses the analytic placer, because the
static placer does not spread its block RAMs out of context. LUT counts LUT4 plus two per CCU2C.

| unit | target MHz | achieved MHz | LUT4 incl. carry | FF | EBR | MULT |
|---|---|---|---|---|---|---|
| adc_monitor | 107 | 170.27 | 243 | 68 | 0 | 0 |
| adc_align | 107 | 293.34 | 64 | 111 | 0 | 0 |
| adc_reader | 107 | 291.12 | 71 | 77 | 0 | 0 |
| edge_timestamper | 107 | 132.63 | 2202 | 3156 | 1 | 2 |
| recovery_loop | 107 | 142.63 | 2161 | 1369 | 0 | 0 |
| lane_framer | 107 | 171.94 | 849 | 668 | 0 | 0 |
| lane_monitor | 107 | 173.31 | 423 | 388 | 0 | 0 |
| edge_reference | 107 | 139.70 | 552 | 1013 | 2 | 3 |
| stimulus_gen | 107 | 116.39 | 1050 | 597 | 1 | 2 |
| decimator_pair | 107 | 142.43 | 1493 | 1127 | 0 | 0 |
| fft_engine | 107 | 150.42 | 3115 | 4212 | 14 | 10 |
| cross_accumulator | 107 | 155.88 | 1256 | 1281 | 12 | 6 |
| lane_transfer | 107 | 150.58 | 2042 | 964 | 1 | 3 |
| sweep_unit | 107 | 146.31 | 2632 | 1527 | 4 | 0 |
| capture_writer | 107 | 151.58 | 720 | 433 | 0 | 0 |
| host_proc | 107 | 250.56 | 908 | 295 | 0 | 0 |
| host_engine | 107 | 151.56 | 780 | 484 | 0 | 0 |
| host_usb | 133 | 148.94 | 924 | 578 | 0 | 0 |
| sdram_controller | 133 | 178.92 | 902 | 444 | 0 | 0 |
| async_fifo | 133 | 266.88 | 64 | 67 | 0 | 0 |

Every listed unit meets its target. The stimulus generator has the least margin (116.39 MHz, 9 %).

`dac_output` was in the list of an earlier run (b250d26) and failed to pack: "Failed to pack flipflop 'sleep_register' with
'syn_useioff' set into IOLOGIC", because its output registers belong in I/O cells, which an out-of-context run
does not have. It is now left out with `adc_capture` and `sdram_capture` for the same reason; their parts that
hold no I/O register (`adc_monitor`, `adc_align`, `adc_reader`, `capture_writer`, `sdram_controller`,
`async_fifo`) are timed instead, and the units themselves are timed only in the full design (`runs/signoff-977f6e2`).
The run took 135 s of wall time beside the rest of the sign-off run.
