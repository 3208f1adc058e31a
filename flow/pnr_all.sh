#!/usr/bin/env bash
# usage: flow/pnr_all.sh COMMITTED_SEED OTHER_SEED...
set -uo pipefail
cd "$(dirname "$0")/.."
committed=$1
seeds="$*"

for seed in $seeds; do
  bash flow/pnr.sh "$seed" > "build/pnr-seed$seed.out" 2>&1 &
done
wait

declare -A met
for seed in $seeds; do
  echo "== seed $seed"
  tail -1 "build/pnr-seed$seed.out"
  if python3 flow/timing_summary.py "build/pnr/seed$seed/report.json" "build/pnr/seed$seed/pnr.log"; then
    met[$seed]=1
  else
    met[$seed]=0
  fi
done

others=0
for seed in $seeds; do
  [ "$seed" != "$committed" ] && [ "${met[$seed]}" = 1 ] && others=$((others + 1))
done
echo "committed seed $committed met: ${met[$committed]}, other seeds met: $others"
[ "${met[$committed]}" = 1 ] && [ "$others" -ge 1 ]
