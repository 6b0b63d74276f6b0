#!/usr/bin/env bash
# ============================================================================
# reset_xcheck.sh
# Four-state reset check of the RTL at one level
# ============================================================================

# Usage: reset_xcheck.sh LEVEL OUTPUT_DIR [DESIGN_JSON]
# LEVEL is sfb_partition or sfb_top. The RTL files are the design
# description's.

set -uo pipefail
level="$1"
output="$2"
root="$(cd "$(dirname "$0")/../.." && pwd)"
kit="$FLOW_HOME/platforms/asap7/verilog/stdcell"
if [ "$level" = "sfb_top" ]; then
  design="${3:-$root/design.json}"
  defines=(-DXCHECK_TOP_LEVEL)
else
  design="${3:-$root/designs/sfb_partition.json}"
  defines=()
fi

fail() {
  echo "FAIL  reset_xcheck $level: $*"
  exit 1
}

[ -s "$design" ] || fail "missing design description $design"
rm -rf "$output"
mkdir -p "$output"

# ============================================================================
# Files
# ============================================================================

mapfile -t files < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design")
[ "${#files[@]}" -gt 0 ] || fail "no RTL files in $design"
for index in "${!files[@]}"; do
  files[$index]="$root/${files[$index]}"
  [ -s "${files[$index]}" ] || fail "missing ${files[$index]}"
done

# ============================================================================
# Elaboration
# ============================================================================

# Icarus does not take every SystemVerilog construct of the RTL, so the RTL
# is elaborated by slang in Yosys and written as plain Verilog processes,
# with no optimization. The clock gate's kit cell and the macros stay as
# instances of their models, and the macros start unknown.
yosys -q -p "read_liberty -lib $FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib; \
             read_verilog -lib $root/model/macros/fakeregfile_128x64.v $root/model/macros/fakeregfile_32x46.v; \
             read_slang ${files[*]} --top $level; hierarchy -top $level; proc; opt_clean; \
             write_verilog -noattr $output/rtl.v" \
  > "$output/elaborate.log" 2>&1 || fail "RTL did not elaborate (see $output/elaborate.log)"
models=("$kit"/asap7sc7p5t_INVBUF_RVT_TT_*.v "$kit"/asap7sc7p5t_SEQ_RVT_TT_*.v "$root"/model/macros/*.v)

# ============================================================================
# Simulation
# ============================================================================

iverilog -g2012 "${defines[@]}" -o "$output/xcheck.vvp" -s sfb_xcheck_tb \
  "$output/rtl.v" "${models[@]}" "$root/tb/xcheck/sfb_xcheck_tb.sv" \
  > "$output/compile.log" 2>&1 || fail "RTL did not compile (see $output/compile.log)"
vvp -n "$output/xcheck.vvp" > "$output/sim.log" 2>&1 || fail "simulation did not run (see $output/sim.log)"

summary="$(grep '^XCHECK ' "$output/sim.log")"
[ -n "$summary" ] || fail "simulation gave no summary (see $output/sim.log)"
unknown="$(echo "$summary" | grep -oE '[0-9]+ unknown' | awk '{ print $1 }')"
if [ "$unknown" = "0" ] && echo "$summary" | grep -q 'run complete'; then
  echo "pass  reset_xcheck $level: $summary"
  exit 0
fi
grep -E '^(UNKNOWN|ERROR)' "$output/sim.log" | head -n 8
fail "$summary"
