#!/usr/bin/env bash
# usage: flow/synth.sh [FFT_LOG2N]
set -euo pipefail
cd "$(dirname "$0")/.."
log2n=${1:-12}
sources=$(find rtl -name '*.sv' | sort | tr '\n' ' ')
key=$( (cat flow/synth.sh $sources; echo "$log2n"; yosys -V) | sha256sum | cut -c1-16)
out=build/synth/$key
if [ -f "$out/done" ]; then
  echo "synth: inputs unchanged, reusing $out"
else
  mkdir -p "$out"
  # Each lane's decimator and each stimulus copy keep their own setting registers. Merged, one copy
  # drives both halves of the floorplan and pulls the other lane's logic across the device.
  yosys -l "$out/synth.log" -q -p "
    read_verilog -lib -specify $(yosys-config --datdir)/lattice/cells_sim_ecp5.v; read_slang -v $(yosys-config --datdir)/lattice/cells_bb_ecp5.v --top jta_top -G FFT_LOG2N=$log2n $sources
    setattr -set keep 1 c:*range_select.active_* c:*lane_unit.lane_range* c:*lane_unit.lane_shift* c:*lane_unit.lane_gap* c:*gen_stimulus*_setting* c:*gen_stimulus*seed_first* c:*gen_stimulus*.control
    synth_ecp5 -top jta_top -nowidelut -json $out/jta_top.json
    tee -q -o $out/utilization.txt stat"
  touch "$out/done"
fi
ln -sfn "$key" build/synth/latest
grep -E "LUT4|TRELLIS_FF|DP16KD|MULT18X18D|TRELLIS_IO|EHXPLLL|IDDRX2F" "$out/utilization.txt" | sort | uniq
