#!/usr/bin/env bash
# ============================================================================
# run_checks.sh
# Landing checks, one line per step
# ============================================================================

set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/checks

passed=0
failed=0
failures=()

step() {
  local name="$1"
  shift
  local log="build/checks/${name}.log"
  local start=$SECONDS
  if "$@" >"$log" 2>&1; then
    passed=$((passed + 1))
    echo "pass  ${name}  ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL  ${name}  ($((SECONDS - start)) s)"
  fi
  tail -n 3 "$log" | sed 's/^/      /'
}

# Function at both levels
step partition_function signoff run signoff/sfb_partition.toml --only lock,design,bench,coverage,mutants -j 12 --out build/signoff/ci_partition
step top_function       signoff run signoff/sfb_top.toml --only lock,design,bench,coverage,mutants -j 12 --out build/signoff/ci_top

# Partition through global placement, then constraints and floorplan
step partition_place    make place-partition THREADS=8
step partition_early    signoff run signoff/sfb_partition.toml --early build/sfb_partition/3_place.odb
step top_synth          make synth-top THREADS=8
step top_early          signoff run signoff/sfb_top.toml --early build/sfb_top/1_synth.v
step floorplan_targets  make check-floorplan

echo "check: ${passed} passed, ${failed} failed"
[ "$failed" -eq 0 ]
