#!/usr/bin/env bash
# ============================================================================
# run_own_checks.sh
# The project's own sign-off checks, one line each
# ============================================================================

set -uo pipefail
root="$(cd "$(dirname "$0")/../.." && pwd)"
cd "$root"

# ============================================================================
# Inputs
# ============================================================================

partition_run="${PARTITION_RUN:-build/signoff/sfb_partition}"
top_run="${TOP_RUN:-build/signoff/sfb_top}"
partition_netlist="${PARTITION_NETLIST:-$partition_run/layout/final.v}"
top_netlist="${TOP_NETLIST:-$top_run/layout/final.v}"
# The sign-off runs keep no parasitics, so the flow's own extraction is read.
# ASAP7 has one set of extraction rules, the same for every corner.
partition_spef="${PARTITION_SPEF:-build/sfb_partition/7_1_clock.spef}"
top_spef="${TOP_SPEF:-build/sfb_top/10_eco.spef}"
partition_odb="${PARTITION_ODB:-build/sfb_partition/8_supply.odb}"
top_odb="${TOP_ODB:-build/sfb_top/10_eco.odb}"
eco_start_odb="${ECO_START_ODB:-build/sfb_partition/8_supply.odb}"
eco_final_odb="${ECO_FINAL_ODB:-build/sfb_partition_revb/8_revb.odb}"
eco_cell_limit="${ECO_CELL_LIMIT:-300}"
out="${OWN_CHECKS_OUT:-build/own_checks}"
checks="${OWN_CHECKS:-xcheck probes scan timing layout}"
jobs_allowed="${OWN_CHECKS_JOBS:-2}"

mkdir -p "$out"
rm -f "$out"/*.log

# ============================================================================
# Jobs, at most two at a time
# ============================================================================

launch() {
  local name="$1"
  shift
  while [ "$(jobs -rp | wc -l)" -ge "$jobs_allowed" ]; do
    wait -n
  done
  "$@" > "$out/$name.log" 2>&1 &
}

# The top's and the partition's SPEF are joined at the partition pins once,
# for all four sessions. A failed join leaves no files, so each session fails.
stitched_spef="$out/flat_timing/spef"

stitch() {
  while [ "$(jobs -rp | wc -l)" -ge "$jobs_allowed" ]; do
    wait -n
  done
  rm -rf "$stitched_spef"
  if ! python3 scripts/signoff/stitch_spef.py --top "$top_spef" --partition "$partition_spef" \
         --output "$stitched_spef" > "$out/stitch_spef.log" 2>&1; then
    cat "$out/stitch_spef.log"
    rm -rf "$stitched_spef"
  fi
}

flat() {
  local mode="$1" corner="$2"
  PROJECT_ROOT="$root" FLAT_MODE="$mode" FLAT_CORNER="$corner" \
    FLAT_TOP_NETLIST="$top_netlist" FLAT_PARTITION_NETLIST="$partition_netlist" \
    FLAT_SPEF_DIR="$stitched_spef" FLAT_OUTPUT="$out/flat_timing/${mode}_$corner" \
    sta -no_init -no_splash -threads 1 -exit scripts/signoff/flat_timing.tcl
}

eco_cells() {
  ECO_START_ODB="$eco_start_odb" ECO_FINAL_ODB="$eco_final_odb" ECO_CELL_LIMIT="$eco_cell_limit" \
    openroad -no_init -no_splash -exit -threads 1 scripts/signoff/eco_cells.tcl
}

layout() {
  PARTITION_ODB="$partition_odb" TOP_ODB="$top_odb" \
    openroad -no_init -no_splash -exit -threads 1 scripts/signoff/layout_targets.tcl
}

expected=()
for check in $checks; do
  case "$check" in
    timing|flat_timing)
      stitch
      for mode in func shift; do
        for corner in SS FF; do
          launch "flat_${mode}_$corner" flat "$mode" "$corner"
          expected+=("flat_${mode}_$corner:flat_timing $mode $corner")
          [ "$mode" = "func" ] && expected+=("flat_${mode}_$corner:port_clocks $corner")
        done
      done
      ;;
    scan)
      launch scan_partition scripts/signoff/scan_shift.sh sfb_partition "$out/scan/sfb_partition" "$partition_netlist"
      launch scan_top scripts/signoff/scan_shift.sh sfb_top "$out/scan/sfb_top" "$top_netlist" "$partition_netlist"
      launch shift_links_partition env SHIFT_LEVEL=sfb_partition SHIFT_ODB="$partition_odb" \
        openroad -no_init -no_splash -exit -threads 1 scripts/signoff/shift_links.tcl
      launch shift_links_top env SHIFT_LEVEL=sfb_top SHIFT_ODB="$top_odb" \
        SHIFT_EXTRA_LIBS="$(dirname "$partition_odb")/views/sfb_partition_SS.lib" \
        openroad -no_init -no_splash -exit -threads 1 scripts/signoff/shift_links.tcl
      expected+=("scan_partition:scan_shift sfb_partition" "scan_top:scan_shift sfb_top"
                 "shift_links_partition:shift_links sfb_partition" "shift_links_top:shift_links sfb_top")
      ;;
    xcheck)
      launch xcheck_partition scripts/signoff/reset_xcheck.sh sfb_partition "$out/xcheck/sfb_partition"
      launch xcheck_top scripts/signoff/reset_xcheck.sh sfb_top "$out/xcheck/sfb_top"
      expected+=("xcheck_partition:reset_xcheck sfb_partition" "xcheck_top:reset_xcheck sfb_top")
      ;;
    eco)
      launch eco_cells eco_cells
      expected+=("eco_cells:eco_cells")
      ;;
    probes)
      launch column_probes scripts/signoff/column_probes.sh "$out/column_probes"
      launch column_registers scripts/signoff/column_registers.py "$out/column_registers"
      expected+=("column_probes:column_probes" "column_probes:reset_skew" "column_probes:reset_lead"
                 "column_registers:column_registers")
      ;;
    layout)
      launch layout layout
      expected+=("layout:layout")
      ;;
    *)
      echo "unknown check group $check"
      exit 2
      ;;
  esac
done
wait

# ============================================================================
# Verdicts
# ============================================================================

# A check whose log has no verdict line did not run, and fails.
passed=0
failed=0
for item in "${expected[@]}"; do
  log="$out/${item%%:*}.log"
  name="${item#*:}"
  if [ "$name" = "layout" ]; then
    lines="$(grep -E '^(pass|FAIL)  ' "$log")"
    if ! grep -q '^layout_targets: ' "$log"; then
      lines="$lines"$'\n'"FAIL  layout_targets did not finish (see $log)"
    fi
  else
    lines="$(grep -E "^(pass|FAIL)  $name( |:|$)" "$log")"
    [ -n "$lines" ] || lines="FAIL  $name did not run (see $log)"
  fi
  while IFS= read -r line; do
    [ -n "$line" ] || continue
    echo "$line"
    case "$line" in
      pass*) passed=$((passed + 1)) ;;
      *)     failed=$((failed + 1)) ;;
    esac
  done <<< "$lines"
done

echo "own_checks: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
