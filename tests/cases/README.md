# Top-level cases

Every folder here is written by `tests/gen_cases.py` (`python3 tests/gen_cases.py [case ...]`) and must not be
edited by hand. `tests/test_cases.py` checks that the committed files are exactly what the generator writes.
Each folder holds the ADC sample words of both ADCs (`adc0.hex`, `adc1.hex`), the host and board script that
`tb/tb_top.sv` runs (`script.txt`) and the description that the checker reads (`case.json`).
