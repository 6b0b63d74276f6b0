#!/usr/bin/env bash
# ============================================================================
# column_probes.sh
# Top bench runs with the column and copy probes, and the reset lag runs
# ============================================================================

# Usage: column_probes.sh OUTPUT_DIR [DESIGN_JSON]
# Runs every bench run of the design description with the probes of
# tb/sfb_top_tb_probes.sv bound into the relays, the receive buffers and the
# descriptor copy. A run passes when it prints BENCH PASS and reports that
# every probe was found. The same build then runs the bench's reset_skew
# case with three seeds, whose lag module (tb/sfb_top_tb_reset_lag.sv) holds
# each partition's reset pin behind the top's, and its reset_lead case with
# three seeds, whose strip lag module (tb/sfb_top_tb_strip_lag.sv) also holds
# the strip's own synchronizer input behind the pin. Sign-off's bench, which
# reads only the top's ports and has twelve runs at most, runs neither. Each
# part prints its own verdict, column_probes, reset_skew and reset_lead.

set -uo pipefail
output="$1"
root="$(cd "$(dirname "$0")/../.." && pwd)"
design="${2:-$root/design.json}"
kit="$FLOW_HOME/platforms/asap7/verilog/stdcell"

fail() {
  echo "FAIL  column_probes: $*"
  exit 1
}

[ -s "$design" ] || fail "missing design description $design"
rm -rf "$output"
mkdir -p "$output"

# ============================================================================
# Files
# ============================================================================

mapfile -t files < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design")
mapfile -t bench < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["files"]))' "$design")
mapfile -t runs < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' "$design")
[ "${#files[@]}" -gt 0 ] && [ "${#bench[@]}" -gt 0 ] && [ "${#runs[@]}" -gt 0 ] \
  || fail "no RTL, bench or run in $design"
for list in files bench; do
  declare -n names="$list"
  for index in "${!names[@]}"; do
    [[ "${names[$index]}" = /* ]] || names[$index]="$root/${names[$index]}"
    [ -s "${names[$index]}" ] || fail "missing ${names[$index]}"
  done
done
probes="$root/tb/sfb_top_tb_probes.sv"
[ -s "$probes" ] || fail "missing $probes"
reset_lag="${RESET_LAG:-$root/tb/sfb_top_tb_reset_lag.sv}"
[ -s "$reset_lag" ] || fail "missing $reset_lag"
strip_lag="${STRIP_LAG:-$root/tb/sfb_top_tb_strip_lag.sv}"
[ -s "$strip_lag" ] || fail "missing $strip_lag"

# ============================================================================
# Build
# ============================================================================

verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= \
  --x-initial unique --x-assign unique -j 2 --Mdir "$output/obj" -o bench \
  --top-module sfb_top_tb -I"$root/model" -I"$root/tb" -I"$root/rtl" \
  "$kit"/asap7sc7p5t_SEQ_RVT_TT_220101.v "$root"/model/macros/*.v \
  "${files[@]}" "${bench[@]}" "$probes" "$reset_lag" "$strip_lag" \
  > "$output/build.log" 2>&1 || fail "bench did not build (see $output/build.log)"

# ============================================================================
# Runs
# ============================================================================

failed=0
for run in "${runs[@]}"; do
  name="$(echo "$run" | tr -c 'A-Za-z0-9=_\n' '_')"
  # shellcheck disable=SC2086
  "$output/obj/bench" +verilator+seed+1 $run +period_ns=0.943 > "$output/$name.log" 2>&1
  if ! grep -q '^BENCH PASS' "$output/$name.log"; then
    echo "info  column_probes: $run did not pass (see $output/$name.log)"
    failed=$((failed + 1))
  elif grep -q 'no probe bound' "$output/$name.log" || ! grep -q 'column probes found' "$output/$name.log" \
       || ! grep -q 'descriptor copy probe found' "$output/$name.log"; then
    echo "info  column_probes: $run ran without its probes (see $output/$name.log)"
    failed=$((failed + 1))
  fi
done

if [ "$failed" -eq 0 ]; then
  echo "pass  column_probes: ${#runs[@]} runs with every probe bound"
else
  echo "FAIL  column_probes: $failed of ${#runs[@]} runs failed"
fi

# ============================================================================
# Reset skew and reset lead
# ============================================================================

# The design's own run arguments after the test's name (revision B's
# +revision_b) go with each run.
extra="$(echo "${runs[0]}" | sed -E 's/^\+test=[^ ]*//')"

# Seeds 1 to 3 of one case, with its verdict line; returns the failed count
seeded_runs() {
  local test="$1" summary="$2" seed name count=0
  for seed in 1 2 3; do
    name="test_${test}_seed_$seed"
    # shellcheck disable=SC2086
    "$output/obj/bench" +verilator+seed+1 +test=$test +seed=$seed $extra +period_ns=0.943 > "$output/$name.log" 2>&1
    if ! grep -q '^BENCH PASS' "$output/$name.log" || grep -q 'BENCH FAIL' "$output/$name.log"; then
      echo "info  $test: seed $seed did not pass (see $output/$name.log)"
      count=$((count + 1))
    fi
  done
  if [ "$count" -eq 0 ]; then
    echo "pass  $test: 3 runs with $summary"
  else
    echo "FAIL  $test: $count of 3 runs failed"
  fi
  return "$count"
}

seeded_runs reset_skew "each partition's reset held back 0 to 2 cycles"
skew_failed=$?
seeded_runs reset_lead "the strip's reset held back 1 to 2 cycles and each partition's 0 to 2"
lead_failed=$?
[ "$failed" -eq 0 ] && [ "$skew_failed" -eq 0 ] && [ "$lead_failed" -eq 0 ]
