#!/usr/bin/env bash
# ============================================================================
# run_checks.sh
# Landing checks, one line per step
# ============================================================================

# Two lines of steps run side by side: the function checks, whose mutants
# keep 12 cores busy, and the flow through global placement, which runs
# mostly on one. Each line runs its steps in order and writes one result
# line per step; the summary counts them after both have ended.

set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/checks
rm -f build/checks/*.result

step() {
  local line="$1" name="$2"
  shift 2
  local log="build/checks/${name}.log"
  local start=$SECONDS
  if "$@" >"$log" 2>&1; then
    echo "pass  ${name}  ($((SECONDS - start)) s)" >> "build/checks/${line}.result"
  else
    echo "FAIL  ${name}  ($((SECONDS - start)) s)" >> "build/checks/${line}.result"
  fi
  tail -n 3 "$log" | sed 's/^/      /' >> "build/checks/${line}.result"
}

# Function at both levels
function_line() {
  step function partition_function signoff run signoff/sfb_partition.toml --only lock,design,bench,coverage,mutants -j 12 --out build/signoff/ci_partition
  step function top_function       signoff run signoff/sfb_top.toml --only lock,design,bench,coverage,mutants -j 12 --out build/signoff/ci_top
}

# Partition through global placement, the column's registers, then
# constraints and floorplan
flow_line() {
  step flow partition_place    make place-partition THREADS=4
  step flow partition_early    signoff run signoff/sfb_partition.toml --early build/sfb_partition/3_place.odb
  step flow shift_links        env SHIFT_LEVEL=sfb_partition SHIFT_ODB=build/sfb_partition/3_place.odb \
                                 openroad -no_init -no_splash -exit -threads 1 scripts/signoff/shift_links.tcl
  step flow column_registers   scripts/signoff/column_registers.py build/checks/column_registers
  step flow top_synth          make synth-top THREADS=4
  step flow top_early          signoff run signoff/sfb_top.toml --early build/sfb_top/1_synth.v
  step flow floorplan_targets  make check-floorplan
  step flow flow_misses        flow/tests/flow_misses_test.sh
}

start=$SECONDS
flow_line &
flow_pid=$!
function_line
wait "$flow_pid"

expected=10
cat build/checks/function.result build/checks/flow.result 2>/dev/null
passed=$(cat build/checks/*.result 2>/dev/null | grep -c '^pass  ')
failed=$(cat build/checks/*.result 2>/dev/null | grep -c '^FAIL  ')
if [ $((passed + failed)) -ne "$expected" ]; then
  echo "FAIL  steps: $((passed + failed)) of $expected reported"
  failed=$((failed + 1))
fi
echo "check: ${passed} passed, ${failed} failed ($((SECONDS - start)) s)"
[ "$failed" -eq 0 ]
