#!/usr/bin/env bash
# usage: flow/pnr_all.sh COMMITTED_SEED OTHER_SEED...
set -uo pipefail
cd "$(dirname "$0")/.."
committed=$1
seeds="$*"

# every seed with the floorplan that keeps each lane on its ADC's side
for seed in $seeds; do
  FLOORPLAN=1 JTA_FLOORPLAN=overlap bash flow/pnr.sh "$seed" > "build/pnr-seed$seed.out" 2>&1 &
done
wait

declare -A met
for seed in $seeds; do
  echo "== seed $seed"
  tail -1 "build/pnr-seed$seed.out"
  run=build/pnr/seed$seed
  met[$seed]=1
  if [ -f "$run/not_placed" ]; then
    echo "seed $seed: $(cat "$run/not_placed"), counted as missed"
    met[$seed]=0
    continue
  fi
  python3 flow/timing_summary.py "$run/report.json" "$run/pnr.log" || met[$seed]=0
  for check in hold crossings; do
    python3 flow/$check.py "$run/routed.json" --report "$run/report.json" --lpf constraints/jta.lpf \
      > "$run/$check.txt" 2>&1 || met[$seed]=0
    tail -12 "$run/$check.txt"
  done

  # every budget of the interface document, so a seed without one of the interfaces fails too
  python3 flow/io_delays.py "$run/routed.json" --report "$run/report.json" --lpf constraints/jta.lpf \
    --all-interfaces > "$run/io_delays.txt" 2>&1 || met[$seed]=0
  awk '/^budget /{table=1} table || /^error: /' "$run/io_delays.txt"
done

others=0
for seed in $seeds; do
  [ "$seed" != "$committed" ] && [ "${met[$seed]}" = 1 ] && others=$((others + 1))
done
echo "committed seed $committed met: ${met[$committed]}, other seeds met: $others"
[ "${met[$committed]}" = 1 ] && [ "$others" -ge 1 ]
