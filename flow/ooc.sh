#!/usr/bin/env bash
# usage: flow/ooc.sh TOP OUTDIR FREQ_MHZ file.sv...
set -euo pipefail
top=$1; out=$2; freq=$3; shift 3
mkdir -p "$out"

yosys -q -l "$out/synth.log" -p "read_verilog -lib -specify $(yosys-config --datdir)/lattice/cells_sim_ecp5.v; read_slang -v $(yosys-config --datdir)/lattice/cells_bb_ecp5.v --top $top $*; synth_ecp5 -top $top -nowidelut -json $out/$top.json; tee -o $out/utilization.txt stat" 

nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context \
  --json "$out/$top.json" --freq "$freq" --placer "${PLACER:-static}" --seed 1 \
  --report "$out/report.json" -l "$out/pnr.log" >/dev/null 2>&1 || echo "nextpnr exited non-zero (timing miss or error), see $out/pnr.log"

grep -E "Max frequency for clock|Info: Max delay" "$out/pnr.log" | tail -8
