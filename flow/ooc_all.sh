#!/usr/bin/env bash
# usage: flow/ooc_all.sh [UNIT...]
set -uo pipefail
cd "$(dirname "$0")/.."
sources=$(find rtl -name '*.sv' | sort)

# unit, target MHz, placer if not the static one
# The static placer does not spread the accumulator's block RAMs out of context, so it takes the analytic one.
# The DAC output, ADC capture and SDRAM capture keep registers in I/O cells, which do not pack out of context.
units=${*:-"adc_monitor:107 adc_align:107 adc_reader:107 edge_timestamper:107 recovery_loop:107 lane_framer:107 lane_monitor:107
edge_reference:107 stimulus_gen:107 decimator_pair:107 fft_engine:107 cross_accumulator:107:heap lane_transfer:107
sweep_unit:107 capture_writer:107 host_proc:107 host_engine:107 host_usb:133 sdram_controller:133
async_fifo:133"}

mkdir -p build/ooc
export sources
printf "%s\n" $units | xargs -P "${OOC_JOBS:-8}" -I{} bash -c \
  'IFS=: read -r top freq placer <<< "{}"; PLACER=${placer:-static} bash flow/ooc.sh "$top" "build/ooc/$top" "$freq" $sources > "build/ooc/$top.out" 2>&1'

status=0
printf "| unit | target MHz | achieved MHz | LUT4 incl. carry | FF | EBR | MULT |\n|---|---|---|---|---|---|---|\n"
for entry in $units; do
  IFS=: read -r top freq _ <<< "$entry"
  # slowest clock of the routed result, not of the placement estimate
  achieved=$(awk '/Routing complete/ {routed = 1} routed' "build/ooc/$top/pnr.log" |
    grep -oP "Max frequency for clock.*?: \K[0-9.]+" | sort -n | head -1)
  cells() { local count; count=$(grep -oP "^\s+\K[0-9]+(?=\s+$1$)" "build/ooc/$top/utilization.txt" | tail -1); echo "${count:-0}"; }
  luts=$(( $(cells LUT4) + 2 * $(cells CCU2C) ))
  printf "| %s | %s | %s | %s | %s | %s | %s |\n" "$top" "$freq" "${achieved:-none}" "$luts" \
    "$(cells TRELLIS_FF)" "$(cells DP16KD)" "$(cells MULT18X18D)"
  if [ -z "$achieved" ] || awk "BEGIN {exit !($achieved < $freq)}"; then
    status=1
  fi
done
exit $status
