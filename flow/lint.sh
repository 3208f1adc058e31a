#!/usr/bin/env bash
# usage: flow/lint.sh [FFT_LOG2N...]
set -euo pipefail
cd "$(dirname "$0")/.."

command -v verilator >/dev/null || { echo "lint: verilator not found"; exit 1; }
package=rtl/common/jta_pkg.sv
sources=$(find rtl -name '*.sv' ! -path "$package" | sort)
primitives=$(find sim/primitives -name '*.v' -o -name '*.sv' 2>/dev/null | sort)
[ -n "$sources" ] || { echo "lint: no RTL found"; exit 1; }

# The vendor cell models stand in for the device and are not linted as design code.
waivers=$(mktemp --suffix=.vlt)
trap 'rm -f "$waivers"' EXIT
printf '`verilator_config\nlint_off -file "*/sim/primitives/*"\nlint_off -file "sim/primitives/*"\n' > "$waivers"

[ $# -gt 0 ] || set -- 12 8
for log2n in "$@"; do
  echo "lint: jta_top with FFT_LOG2N=$log2n"
  verilator --lint-only -Wall --timing --timescale 1ps/1ps --top-module jta_top -GFFT_LOG2N="$log2n" \
    "$waivers" $package $sources $primitives
done
echo "lint: clean"
