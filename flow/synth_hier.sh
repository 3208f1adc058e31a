#!/usr/bin/env bash
# usage: flow/synth_hier.sh [FFT_LOG2N]
set -euo pipefail
cd "$(dirname "$0")/.."
log2n=${1:-12}
sources=$(find rtl -name '*.sv' | sort | tr '\n' ' ')
key=$( (cat flow/synth_hier.sh $sources; echo "$log2n"; yosys -V) | sha256sum | cut -c1-16)
out=build/signoff/synth_hier/$key
if [ -f "$out/done" ]; then
  echo "synth_hier: inputs unchanged, reusing $out"
else
  mkdir -p "$out"
  # Same sources, top and mapping as flow/synth.sh, with the hierarchy kept so
  # that every cell, abc's LUTs included, stays in the module that made it.
  yosys -l "$out/synth.log" -q -p "
    read_verilog -lib -specify $(yosys-config --datdir)/lattice/cells_sim_ecp5.v; read_slang -v $(yosys-config --datdir)/lattice/cells_bb_ecp5.v --keep-hierarchy --top jta_top -G FFT_LOG2N=$log2n $sources
    synth_ecp5 -top jta_top -nowidelut -noflatten -json $out/jta_top.json
    tee -q -o $out/utilization.txt stat -top jta_top"
  touch "$out/done"
fi
ln -sfn "$key" build/signoff/synth_hier/latest
echo "synth_hier: $out/jta_top.json"
