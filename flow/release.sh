#!/usr/bin/env bash
# usage: flow/release.sh [SEED...]   (the first seed is the committed one)
set -uo pipefail
cd "$(dirname "$0")/.."
seeds=${*:-"1 2 3 4"}
out=build/release
rm -rf "$out"
mkdir -p "$out"
git rev-parse HEAD > "$out/commit"
cores=$(nproc)

# Three streams side by side: place and route on four cores, the model checks on six, the tests on
# the rest.
workers=$(( cores > 12 ? cores - 10 : 2 ))

step() {
  local name=$1
  shift
  local started=$SECONDS status=0
  echo "== $name: $*"
  "$@" > "$out/$name.log" 2>&1 || status=$?
  printf "| %s | %d | %s |\n" "$name" $(( SECONDS - started )) \
    "$([ "$status" = 0 ] && echo pass || echo "FAIL (exit $status)")" >> "$out/steps.md"
  tail -3 "$out/$name.log"
  return "$status"
}

printf "| step | wall s | result |\n|---|---|---|\n" > "$out/steps.md"
started=$SECONDS

# SYNTHESIS, PLACE AND ROUTE
( step pnr make pnr SEEDS="$seeds" ) &
pnr_job=$!

# MODEL CHECKS
(
  status=0
  step model make model || status=1
  step model-accuracy env JTA_JOBS=6 make model-accuracy || status=1
  step ooc env OOC_JOBS=4 make ooc || status=1
  step carry-proof make carry-proof WORKERS=4 || status=1
  step resources make resources || status=1
  exit "$status"
) &
model_job=$!

# TESTS
status=0
step test make test WORKERS=$workers PYTEST_FLAGS=--durations=0 || status=1
step test-long make test-long PYTEST_FLAGS=--durations=0 || status=1
step coverage make coverage WORKERS=$workers || status=1
step netlist make netlist WORKERS=$workers || status=1

wait "$model_job" || status=1
wait "$pnr_job" || status=1
printf "| total | %d | %s |\n" $(( SECONDS - started )) "$([ "$status" = 0 ] && echo pass || echo FAIL)" >> "$out/steps.md"
cat "$out/steps.md"
exit "$status"
