#!/usr/bin/env bash
# ============================================================================
# column_probes.sh
# Top bench runs with the column and copy probes
# ============================================================================

# Usage: column_probes.sh OUTPUT_DIR [DESIGN_JSON]
# Runs every bench run of the design description with the probes of
# tb/sfb_top_tb_probes.sv bound into the relays, the receive buffers and the
# descriptor copy. A run passes when it prints BENCH PASS and reports that
# every probe was found.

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

# ============================================================================
# Build
# ============================================================================

verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= \
  --x-initial unique --x-assign unique -j 2 --Mdir "$output/obj" -o bench \
  --top-module sfb_top_tb -I"$root/model" -I"$root/tb" -I"$root/rtl" \
  "$kit"/asap7sc7p5t_SEQ_RVT_TT_220101.v "$root"/model/macros/*.v \
  "${files[@]}" "${bench[@]}" "$probes" \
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

[ "$failed" -eq 0 ] || fail "$failed of ${#runs[@]} runs failed"
echo "pass  column_probes: ${#runs[@]} runs with every probe bound"
