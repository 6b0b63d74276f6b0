#!/usr/bin/env bash
# ============================================================================
# eco_held_route.sh
# Routing rounds of the partition's timing ECO, with untouched nets held
# ============================================================================

# Runs in the partition's build folder with the stage environment (LEVEL,
# FLOW_DIR, BUILD_DIR, THREADS) and ECO_STAGE, the prefix of the edit's
# files: 7_0 for the timing ECO, 8_0 for revision B's ECO. Each round writes
# a DEF that holds every routed net of ${ECO_STAGE}_edit.def as special
# wiring except the freed ones, routes
# the rest in an OpenROAD session of its own, and reads its markers. The
# nets that the markers name are freed for the next round. A round without
# markers has its routed nets spliced into a candidate DEF, which the
# router's checker reads with every net an ordinary one again
# (flow/scripts/partition_eco_check.tcl): the router keeps no corner
# spacing against special wiring, so the checker's markers that name a
# routed net free their nets for the next round too. A candidate without
# such markers becomes ${ECO_STAGE}_spliced.def. Markers after the last round stop
# the stage.

set -euo pipefail
build="$BUILD_DIR"
stage="$ECO_STAGE"
freed="$build/${stage}_freed.txt"
rounds=6
: > "$freed"
for round in $(seq 1 $rounds); do
  name="${stage}_route_$round"
  python3 "$FLOW_DIR/scripts/def_held_nets.py" hold "$build/${stage}_edit.def" "$build/${stage}_held.def" "$freed"
  ROUND="$name" ECO_STAGE="$stage" openroad -no_init -no_splash -exit -threads "$THREADS" \
    "$FLOW_DIR/scripts/partition_eco_route.tcl" > "$build/logs/$name.log" 2>&1 \
    || { tail -n 30 "$build/logs/$name.log"; exit 1; }
  report="$build/reports/${name}_drc.rpt"
  [ -f "$report" ] || { echo "eco route: no marker report $report"; exit 1; }
  markers=$(grep -c '^violation type:' "$report" || true)
  echo "eco route: round $round, $(wc -l < "$freed") nets freed, $markers markers"
  if [ "$markers" -eq 0 ]; then
    python3 "$FLOW_DIR/scripts/def_held_nets.py" splice "$build/${stage}_edit.def" "$build/${stage}_routed.def" \
      "$build/${stage}_candidate.def"
    ROUND="$name" ECO_STAGE="$stage" openroad -no_init -no_splash -exit -threads "$THREADS" \
      "$FLOW_DIR/scripts/partition_eco_check.tcl" > "$build/logs/${name}_check.log" 2>&1 \
      || { tail -n 30 "$build/logs/${name}_check.log"; exit 1; }
    check="$build/reports/${name}_check.rpt"
    [ -f "$check" ] || { echo "eco route: no check report $check"; exit 1; }
    python3 "$FLOW_DIR/scripts/def_held_nets.py" markers "$check" "$build/${stage}_routed.def" \
      "$build/${stage}_edit.def" > "$build/${stage}_named.txt"
    echo "eco route: round $round, the checker names $(wc -l < "$build/${stage}_named.txt") nets"
    if [ ! -s "$build/${stage}_named.txt" ]; then
      mv "$build/${stage}_candidate.def" "$build/${stage}_spliced.def"
      exit 0
    fi
    cat "$build/${stage}_named.txt" "$freed" | sort -u > "$freed.new"
  else
    grep -o 'net:[^ ]*' "$report" | sed 's/^net://' | sort -u | cat - "$freed" | sort -u > "$freed.new"
  fi
  mv "$freed.new" "$freed"
done
echo "eco route: markers left after the last round"
exit 1
