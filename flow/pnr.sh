#!/usr/bin/env bash
# usage: flow/pnr.sh SEED [--pack-only]
set -euo pipefail
cd "$(dirname "$0")/.."
seed=$1
mode=${2:-}
netlist=build/synth/latest/jta_top.json
[ -f "$netlist" ] || { echo "pnr: no netlist, run flow/synth.sh first"; exit 1; }
key=$( (cat "$netlist" constraints/jta.lpf flow/pnr.sh flow/floorplan.py flow/ram_place.py flow/carry_ends.py flow/pad_registers.py flow/io_place.py flow/sync_place.py flow/crossings.py flow/routed_timing.py; echo "$seed $mode ${PLACER:-static} ${ROUTER:-router2} ${FLOORPLAN:-} ${JTA_FLOORPLAN:-} ${JTA_PAD_REGISTERS:-}"; nextpnr-ecp5 --version 2>&1) | sha256sum | cut -c1-16)
out=build/pnr/$key
if [ -f "$out/done" ]; then
  echo "pnr: inputs unchanged, reusing $out"
  ln -sfn "$key" "build/pnr/seed$seed$mode${TAG:+-$TAG}"
  exit "$(cat "$out/done")"
fi
mkdir -p "$out"

# nextpnr reads a copy whose carry chains start and end without feed cells
cp "$netlist" "$out/input.json"
python3 flow/carry_ends.py "$out/input.json"

if [ "$mode" = "--pack-only" ]; then
  status=0
  nextpnr-ecp5 --85k --package CABGA554 --speed 8 --json "$out/input.json" --lpf constraints/jta.lpf \
    --pack-only -l "$out/pnr.log" > /dev/null 2>&1 || status=$?
else
  # A healthy seed takes 30 to 40 minutes. One that runs past the limit is recorded
  # as not placed and is run again next time, never reused.
  limit=${JTA_PNR_LIMIT:-4800}
  rm -f "$out/not_placed"
  status=0
  timeout --kill-after=60 "$limit" \
  nextpnr-ecp5 --85k --package CABGA554 --speed 8 --json "$out/input.json" --lpf constraints/jta.lpf \
    --placer "${PLACER:-static}" --router "${ROUTER:-router2}" --seed "$seed" \
    ${FLOORPLAN:+--pre-place flow/floorplan.py --pre-place flow/ram_place.py} --pre-place flow/pad_registers.py \
    --pre-route flow/sync_place.py \
    --report "$out/report.json" --detailed-timing-report --write "$out/routed.json" \
    --textcfg "$out/jta_top.config" -l "$out/pnr.log" > "$out/scripts.txt" 2>&1 || status=$?
  if [ "$status" = 124 ] || [ "$status" = 137 ]; then
    echo "not placed: nextpnr stopped at the time limit of $limit s" | tee "$out/not_placed"
    rm -f "$out/report.json" "$out/routed.json"
  fi
  if [ "$status" = 0 ]; then
    ecppack --compress "$out/jta_top.config" "$out/jta_top.bit" || status=$?
  fi
fi
rm -f "$out/input.json"
# a run ended by a signal or the time limit is not kept for reuse
[ "$status" -lt 124 ] && echo "$status" > "$out/done"
ln -sfn "$key" "build/pnr/seed$seed$mode${TAG:+-$TAG}"
echo "pnr seed $seed$mode: exit $status, log $out/pnr.log"
exit "$status"
