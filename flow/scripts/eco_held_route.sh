#!/usr/bin/env bash
# ============================================================================
# eco_held_route.sh
# Routing rounds of the partition's timing ECO, with untouched nets held
# ============================================================================

# Runs in the partition's build folder with the stage environment (LEVEL,
# FLOW_DIR, BUILD_DIR, THREADS, MISS_FILE and FLOW_MISSES, as in
# flow/scripts/flow_miss.tcl) and ECO_STAGE, the prefix of the edit's
# files: 7_0 for the timing ECO, 8_0 for revision B's ECO.
#
# Each round writes a DEF from the round's base that holds every routed net
# as special wiring except the freed ones, routes the rest in an OpenROAD
# session of its own, and reads its markers. The first base is
# ${ECO_STAGE}_edit.def, whose edited nets have no wires.
#
# - A round with markers has its routed nets spliced into the base, which
#   becomes the next round's base with only the signal nets that the
#   markers name freed; supply nets stay held. Every marker that names a
#   signal net lies on a freed net, so the nets that routed clean stay as
#   they are.
# - A round without markers has its routed nets spliced into the base, and
#   the router's checker reads that candidate with every net an ordinary
#   one again (flow/scripts/partition_eco_check.tcl), since the router
#   keeps no corner spacing against special wiring. A candidate whose
#   checker names no marker on a net that any round routed, other than
#   those among the last round's nets alone, which its router judged,
#   becomes ${ECO_STAGE}_spliced.def: a net of an earlier round was held
#   wiring to the last round's router. Otherwise the candidate is the
#   next round's base, and only the nets that the checker's markers name
#   are freed: the nets that routed clean stay as they are, so that each
#   round routes fewer nets and meets less held wiring than the last.
#
# Each round thus routes only the nets around the last round's markers, and
# meets less held wiring than the last. A round whose freed
# nets are those of the round before would route the same DEF again, so
# the rounds end there. A round whose router leaves more markers than the
# round before left (the router's, or the checker's after a checker pass)
# does not converge, and the rounds end there too, without its routing:
# on partition_eco_10, round 5 routed 105 nets in a crowded part of the
# eviction queue, held in by the 459 nets that round 4 had routed beside
# them, and left 1,143 markers where round 4 had left 162.
#
# Markers after the last round are a miss: the stage stops with
# FLOW_MISSES=stop. With FLOW_MISSES=record the candidate with the fewest
# checker markers (or, without a candidate, the last round's routing
# spliced into its base, or the base itself after a round that does not
# converge) becomes ${ECO_STAGE}_spliced.def, the miss and its marker count
# are written to MISS_FILE, and the stages after it go on; the sign-off's
# routing check then judges those markers.

set -euo pipefail
build="$BUILD_DIR"
stage="$ECO_STAGE"
mode="${FLOW_MISSES:-stop}"
case "$mode" in
  stop|record) ;;
  *) echo "eco route: FLOW_MISSES is '$mode', expected stop or record"; exit 1 ;;
esac
[ -n "${MISS_FILE:-}" ] || { echo "eco route: no MISS_FILE"; exit 1; }
mkdir -p "$(dirname "$MISS_FILE")"
: > "$MISS_FILE"
freed="$build/${stage}_freed.txt"
rerouted="$build/${stage}_rerouted.txt"
named="$build/${stage}_named.txt"
best="$build/${stage}_best.def"
base="$build/${stage}_edit.def"
rounds=10
: > "$freed"
: > "$rerouted"
rm -f "$best" "$build/${stage}_base_"*.def "$build/${stage}_spliced.def"
best_count=""
best_round=""
left=""
last_count=""
diverged=""
for round in $(seq 1 $rounds); do
  name="${stage}_route_$round"
  python3 "$FLOW_DIR/scripts/def_held_nets.py" hold "$base" "$build/${stage}_held.def" "$freed"
  ROUND="$name" ECO_STAGE="$stage" openroad -no_init -no_splash -exit -threads "$THREADS" \
    "$FLOW_DIR/scripts/partition_eco_route.tcl" > "$build/logs/$name.log" 2>&1 \
    || { tail -n 30 "$build/logs/$name.log"; exit 1; }
  report="$build/reports/${name}_drc.rpt"
  [ -f "$report" ] || { echo "eco route: no marker report $report"; exit 1; }
  markers=$(grep -c '^violation type:' "$report" || true)
  echo "eco route: round $round, $(wc -l < "$freed") nets freed on $(basename "$base"), $markers markers"
  python3 "$FLOW_DIR/scripts/def_held_nets.py" names "$build/${stage}_routed.def" | sort -u - "$rerouted" > "$rerouted.new"
  mv "$rerouted.new" "$rerouted"
  if [ "$markers" -eq 0 ]; then
    python3 "$FLOW_DIR/scripts/def_held_nets.py" splice "$base" "$build/${stage}_routed.def" \
      "$build/${stage}_candidate.def"
    ROUND="$name" ECO_STAGE="$stage" openroad -no_init -no_splash -exit -threads "$THREADS" \
      "$FLOW_DIR/scripts/partition_eco_check.tcl" > "$build/logs/${name}_check.log" 2>&1 \
      || { tail -n 30 "$build/logs/${name}_check.log"; exit 1; }
    check="$build/reports/${name}_check.rpt"
    [ -f "$check" ] || { echo "eco route: no check report $check"; exit 1; }
    python3 "$FLOW_DIR/scripts/def_held_nets.py" markers "$check" "$rerouted" \
      "$build/${stage}_candidate.def" "$build/${stage}_routed.def" > "$named" 2> "$build/logs/${name}_named.log" \
      || { cat "$build/logs/${name}_named.log"; exit 1; }
    cat "$build/logs/${name}_named.log"
    count=$(sed -n 's/^def_held_nets: [0-9]* markers, \([0-9]*\) on routed nets that the last round.*/\1/p' \
              "$build/logs/${name}_named.log")
    [ -n "$count" ] || { echo "eco route: no marker count in $build/logs/${name}_named.log"; exit 1; }
    echo "eco route: round $round, the checker names $(wc -l < "$named") nets in $count markers"
    last_count="$count"
    if [ ! -s "$named" ]; then
      mv "$build/${stage}_candidate.def" "$build/${stage}_spliced.def"
      rm -f "$best" "$build/${stage}_base_"*.def
      exit 0
    fi
    if [ -z "$best_count" ] || [ "$count" -lt "$best_count" ]; then
      cp "$build/${stage}_candidate.def" "$best"
      best_count="$count"
      best_round="$round"
    fi
    left="$count markers of the router's checker on routed nets"
    next_base="$build/${stage}_base_$round.def"
    mv "$build/${stage}_candidate.def" "$next_base"
    sort -u "$named" > "$freed.new"
  else
    if [ -n "$last_count" ] && [ "$markers" -gt "$last_count" ]; then
      left="$markers markers of the router, more than the $last_count of round $((round - 1)), where the rounds stop"
      diverged=1
      echo "eco route: round $round does not converge"
      break
    fi
    python3 "$FLOW_DIR/scripts/def_held_nets.py" free "$report" "$base" \
      > "$named" 2> "$build/logs/${name}_named.log" || { cat "$build/logs/${name}_named.log"; exit 1; }
    cat "$build/logs/${name}_named.log"
    left="$markers markers of the router"
    last_count="$markers"
    next_base="$build/${stage}_base_$round.def"
    python3 "$FLOW_DIR/scripts/def_held_nets.py" splice "$base" "$build/${stage}_routed.def" "$next_base"
    sort -u "$named" > "$freed.new"
  fi
  if cmp -s "$freed.new" "$freed"; then
    rm -f "$freed.new"
    echo "eco route: round $round frees the nets of the round before, whose route would repeat"
    break
  fi
  mv "$freed.new" "$freed"
  base="$next_base"
done

summary="held route of ${stage}: $left after round $round"
if [ -n "$best_count" ]; then
  summary="$summary; fewest were $best_count markers of the router's checker, after round $best_round"
fi
echo "$summary" >> "$MISS_FILE"
echo "eco route: $summary"
if [ "$mode" = stop ]; then
  exit 1
fi
if [ -n "$best_count" ]; then
  mv "$best" "$build/${stage}_spliced.def"
  echo "eco route: the candidate of round $best_round stands, with its markers recorded as a miss"
elif [ -n "$diverged" ]; then
  cp "$base" "$build/${stage}_spliced.def"
  echo "eco route: the routing before round $round stands, with its markers recorded as a miss"
else
  python3 "$FLOW_DIR/scripts/def_held_nets.py" splice "$base" "$build/${stage}_routed.def" \
    "$build/${stage}_spliced.def"
  echo "eco route: round $round's routing stands, with its markers recorded as a miss"
fi
