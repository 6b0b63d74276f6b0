#!/usr/bin/env bash
# ============================================================================
# eco_held_route.sh
# Routing rounds of the partition's timing ECO, with untouched nets held
# ============================================================================

# Runs in the partition's build folder with the stage environment (LEVEL,
# FLOW_DIR, BUILD_DIR, THREADS). Each round writes a DEF that holds every
# routed net of 7_0_edit.def as special wiring except the freed ones, routes
# the rest in an OpenROAD session of its own, and reads its markers. The
# nets that the markers name are freed for the next round, at most three
# rounds; a round without markers has its routed nets spliced into
# 7_0_spliced.def. Markers after the last round stop the stage.

set -euo pipefail
build="$BUILD_DIR"
freed="$build/7_0_freed.txt"
: > "$freed"
for round in 1 2 3; do
  name="7_0_route_$round"
  python3 "$FLOW_DIR/scripts/def_held_nets.py" hold "$build/7_0_edit.def" "$build/7_0_held.def" "$freed"
  ROUND="$name" openroad -no_init -no_splash -exit -threads "$THREADS" \
    "$FLOW_DIR/scripts/partition_eco_route.tcl" > "$build/logs/$name.log" 2>&1 \
    || { tail -n 30 "$build/logs/$name.log"; exit 1; }
  report="$build/reports/${name}_drc.rpt"
  [ -f "$report" ] || { echo "eco route: no marker report $report"; exit 1; }
  markers=$(grep -c '^violation type:' "$report" || true)
  echo "eco route: round $round, $(wc -l < "$freed") nets freed, $markers markers"
  if [ "$markers" -eq 0 ]; then
    python3 "$FLOW_DIR/scripts/def_held_nets.py" splice "$build/7_0_edit.def" "$build/7_0_routed.def" \
      "$build/7_0_spliced.def"
    exit 0
  fi
  grep -o 'net:[^ ]*' "$report" | sed 's/^net://' | sort -u | cat - "$freed" | sort -u > "$freed.new"
  mv "$freed.new" "$freed"
done
echo "eco route: markers left after the last round"
exit 1
