#!/usr/bin/env bash
# ============================================================================
# column_probes.sh
# Top bench runs with the column and copy probes, and the reset skew runs
# ============================================================================

# Usage: column_probes.sh OUTPUT_DIR [DESIGN_JSON]
# Runs every bench run of the design description with the probes of
# tb/sfb_top_tb_probes.sv bound into the relays, the receive buffers and the
# descriptor copy. A run passes when it prints BENCH PASS and reports that
# every probe was found. The same build then runs the bench's reset_skew
# case with three seeds, whose lag module (tb/sfb_top_tb_reset_lag.sv) holds
# each partition's reset pin behind the top's; sign-off's bench, which reads
# only the top's ports and has twelve runs at most, does not run it. Each
# part prints its own verdict, column_probes and reset_skew.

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

# ============================================================================
# Build
# ============================================================================

verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= \
  --x-initial unique --x-assign unique -j 2 --Mdir "$output/obj" -o bench \
  --top-module sfb_top_tb -I"$root/model" -I"$root/tb" -I"$root/rtl" \
  "$kit"/asap7sc7p5t_SEQ_RVT_TT_220101.v "$root"/model/macros/*.v \
  "${files[@]}" "${bench[@]}" "$probes" "$reset_lag" \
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
       || ! grep -q 'descriptor copy probe found' "$output/$name.log" \
       || ! grep -q '^multicycle probe bound' "$output/$name.log"; then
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
# Reset skew
# ============================================================================

# The design's own run arguments after the test's name (revision B's
# +revision_b) go with each run.
extra="$(echo "${runs[0]}" | sed -E 's/^\+test=[^ ]*//')"
skew_seeds=(1 2 3)
skew_failed=0
for seed in "${skew_seeds[@]}"; do
  name="test_reset_skew_seed_$seed"
  # shellcheck disable=SC2086
  "$output/obj/bench" +verilator+seed+1 +test=reset_skew +seed=$seed $extra +period_ns=0.943 > "$output/$name.log" 2>&1
  if ! grep -q '^BENCH PASS' "$output/$name.log" || grep -q 'BENCH FAIL' "$output/$name.log"; then
    echo "info  reset_skew: seed $seed did not pass (see $output/$name.log)"
    skew_failed=$((skew_failed + 1))
  fi
done
if [ "$skew_failed" -eq 0 ]; then
  echo "pass  reset_skew: ${#skew_seeds[@]} runs with each partition's reset held back 0 to 2 cycles"
else
  echo "FAIL  reset_skew: $skew_failed of ${#skew_seeds[@]} runs failed"
fi
[ "$failed" -eq 0 ] && [ "$skew_failed" -eq 0 ]
