#!/usr/bin/env bash
# ============================================================================
# scan_shift.sh
# Scan shift simulation of a final netlist
# ============================================================================

# Usage: scan_shift.sh LEVEL OUTPUT_DIR NETLIST...
# LEVEL is sfb_partition or sfb_top. The top takes its own netlist first,
# then the partition's.

set -uo pipefail
level="$1"
output="$2"
shift 2
netlists=("$@")
root="$(cd "$(dirname "$0")/../.." && pwd)"
kit="$FLOW_HOME/platforms/asap7/verilog/stdcell"

fail() {
  echo "FAIL  scan_shift $level: $*"
  exit 1
}

for netlist in "${netlists[@]}"; do
  [ -s "$netlist" ] || fail "missing netlist $netlist"
done
rm -rf "$output"
mkdir -p "$output/models"

# ============================================================================
# Chain lengths from the netlist
# ============================================================================

SCAN_TOP="$level" SCAN_NETLISTS="${netlists[*]}" SCAN_TABLE="$output/chains.txt" \
  openroad -no_init -no_splash -exit -threads 1 "$root/scripts/signoff/scan_trace.tcl" \
  > "$output/trace.log" 2>&1 || fail "chain trace did not run (see $output/trace.log)"
grep -q '^flops ' "$output/chains.txt" || fail "chain trace wrote no table"
awk '/^chain/ { print $2, $3, $4 }' "$output/chains.txt" > "$output/chains.tb"

# ============================================================================
# Cell models
# ============================================================================

# The kit has models of its RVT cells only. The LVT and SLVT cells have the
# same function, so their models are the RVT ones renamed.
for file in "$kit"/asap7sc7p5t_*_RVT_TT_*.v; do
  name="$(basename "$file")"
  cp "$file" "$output/models/R_$name"
  for vt in L SL; do
    sed -E "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" "$file" > "$output/models/${vt}_$name"
  done
done

# The netlist and its clock tree have no delays, so a flop behind more
# clock buffers would sample its neighbour's new value. Flop outputs get
# 10 ps, after every clock edge has arrived.
for file in "$output"/models/*_SEQ_*.v; do
  sed -i -E 's/^(\s*)buf \((QN?), /\1buf #0.01 (\2, /' "$file"
done

# Taps, fill and decap have no function and no model.
cat "${netlists[@]}" | grep -oE '^\s*(TAPCELL|FILLER|DECAP)[A-Za-z0-9_]*' | sort -u \
  | awk '{ print "module " $1 "; endmodule" }' > "$output/models/physical.v"

# ============================================================================
# Simulation
# ============================================================================

defines=()
[ "$level" = "sfb_top" ] && defines=(-DSCAN_TOP_LEVEL)
iverilog -g2012 "${defines[@]}" -o "$output/scan.vvp" -s sfb_scan_tb \
  "$root/tb/scan/sfb_scan_tb.sv" "${netlists[@]}" "$output"/models/*.v "$root"/model/macros/*.v \
  > "$output/compile.log" 2>&1 || fail "netlist did not compile (see $output/compile.log)"
vvp -n "$output/scan.vvp" +chains="$output/chains.tb" > "$output/sim.log" 2>&1 \
  || fail "simulation did not run (see $output/sim.log)"

summary="$(grep '^SCAN ' "$output/sim.log")"
[ -n "$summary" ] || fail "simulation gave no summary (see $output/sim.log)"
broken="$(grep -c '^broken' "$output/chains.txt")"
missing="$(awk '/^flops/ { print $4 }' "$output/chains.txt")"
plain="$(awk '/^flops/ { print $6 }' "$output/chains.txt")"
failed="$(echo "$summary" | awk '{ print $4 }')"
lengths="$(awk '/^chain/ { printf "%s%s", sep, $3; sep = "," }' "$output/chains.txt")"

if [ "$failed" = "0" ] && [ "$broken" = "0" ] && [ "$missing" = "0" ] && [ "$plain" = "0" ]; then
  echo "pass  scan_shift $level: $summary; lengths $lengths"
  exit 0
fi
grep -E '^(FAIL|MISMATCH)' "$output/sim.log" | head -n 8
grep '^broken' "$output/chains.txt" | head -n 8
fail "$summary; $broken chains broken, $missing scan flops outside every chain, $plain flops without scan"
