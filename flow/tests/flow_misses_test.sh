#!/usr/bin/env bash
# ============================================================================
# flow_misses_test.sh
# The flow's miss recording and the held route's rounds, on small inputs
# ============================================================================

# Runs flow/scripts/flow_miss.tcl, the marker readers of
# flow/scripts/def_held_nets.py and flow/scripts/eco_held_route.sh on a
# three-net DEF, with a stand-in for OpenROAD that writes the routing and
# marker reports a round would. Each case states what it expects; a bad
# input must fail (a net that the DEF does not hold, a miss in stop mode,
# markers that no round mends), and a good one must pass. Prints one line
# a case and fails if any case gives other than it expects.

set -uo pipefail
cd "$(dirname "$0")/../.."
flow=$(pwd)/flow
work=$(mktemp -d)
trap '[ -n "${KEEP_WORK:-}" ] || rm -rf "$work"' EXIT
failed=0
cases=0

expect() {
  local want="$1" name="$2"
  shift 2
  cases=$((cases + 1))
  if "$@" > "$work/out.txt" 2>&1; then got=pass; else got=fail; fi
  if [ "$got" = "$want" ]; then
    echo "ok    $name ($got, as expected)"
  else
    echo "WRONG $name: $got where $want was expected"
    sed 's/^/      /' "$work/out.txt"
    failed=$((failed + 1))
  fi
}

# ---------------------------------------------------------------- flow_miss
cat > "$work/miss.tcl" <<'TCL'
source $::env(FLOW_DIR)/scripts/flow_miss.tcl
flow_miss "stage: figure 1.0 ps short"
puts "after the miss"
TCL
miss_case() {
  rm -f "$work/miss.txt"
  FLOW_MISSES="$1" MISS_FILE="$2" FLOW_DIR="$flow" tclsh "$work/miss.tcl" > "$work/miss_out.txt" 2>&1
  local status=$?
  cat "$work/miss_out.txt"
  return $status
}
expect fail "flow_miss stops in stop mode" miss_case stop "$work/miss.txt"
expect pass "flow_miss wrote the stop mode's miss" grep -qx "stage: figure 1.0 ps short" "$work/miss.txt"
expect pass "flow_miss goes on in record mode" miss_case record "$work/miss.txt"
expect pass "flow_miss wrote the record mode's miss" grep -qx "stage: figure 1.0 ps short" "$work/miss.txt"
expect pass "flow_miss ran on after the recorded miss" grep -qx "after the miss" "$work/miss_out.txt"
expect fail "flow_miss refuses an unknown mode" miss_case keep "$work/miss.txt"
expect fail "flow_miss refuses a stage without a miss file" miss_case record ""

# ------------------------------------------------------------- marker names
cat > "$work/edit.def" <<'DEF'
VERSION 5.8 ;
DESIGN t ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
SPECIALNETS 1 ;
    - VSS ( * VSS ) + USE GROUND ;
END SPECIALNETS
NETS 4 ;
    - a ( u1 A ) ( u2 Y ) ;
    - b\[0\] ( u3 A ) ( u4 Y ) + USE SIGNAL
      + ROUTED M2 ( 100 100 ) ( 900 * ) ;
    - c ( u5 A ) ( u6 Y ) + USE SIGNAL
      + ROUTED M3 ( 2000 100 ) ( * 900 ) ;
    - d ( u7 A ) ( u8 Y ) ;
END NETS
END DESIGN
DEF
marker() {
  printf 'violation type: %s\n    srcs: %s\n    bbox = ( 0.1, 0.1 ) - ( 0.2, 0.2) on Layer M2\n' "$1" "$2"
}
{ marker Short "net:a net:VSS"; marker Short "net:VSS"; } > "$work/supply.rpt"
expect pass "free names the signal net beside a supply net" \
  bash -c "python3 '$flow/scripts/def_held_nets.py' free '$work/supply.rpt' '$work/edit.def' | grep -qx a"
marker Short "net:b[0] net:c" > "$work/escaped.rpt"
expect pass "free matches a bracketed name to the DEF's escaped one" \
  bash -c "python3 '$flow/scripts/def_held_nets.py' free '$work/escaped.rpt' '$work/edit.def' | grep -qx 'b\\\\\\[0\\\\\\]'"
marker Short "net:a net:zz" > "$work/unknown.rpt"
expect fail "free refuses a net that the DEF does not hold" \
  python3 "$flow/scripts/def_held_nets.py" free "$work/unknown.rpt" "$work/edit.def"
printf 'violation type: Short\n    something else\n' > "$work/unread.rpt"
expect fail "free refuses a line that it does not know" \
  python3 "$flow/scripts/def_held_nets.py" free "$work/unread.rpt" "$work/edit.def"

# ------------------------------------------------------ held route's rounds
# The stand-in for OpenROAD: a round routes every net that the held DEF
# leaves without wires and writes the markers of ROUND_MARKERS (or none; in
# round ROUND_ONLY alone where that is set; after round 1, those of
# ROUND_MARKERS_LATER where that is set);
# the checker writes those of CHECK_MARKERS (in round CHECK_ONLY alone where
# that is set).
mkdir -p "$work/bin"
cat > "$work/bin/openroad" <<'STUB'
#!/usr/bin/env bash
script="${*: -1}"
case "$script" in
  *partition_eco_route.tcl)
    python3 - "$BUILD_DIR/${ECO_STAGE}_held.def" "$BUILD_DIR/${ECO_STAGE}_routed.def" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
head, nets, tail = re.match(r"(?s)(.*?NETS \d+ ;\n)(.*?)(END NETS.*)", text.split("END SPECIALNETS", 1)[1]).groups()
nets = re.sub(r"\s*;\n", " + ROUTED M2 ( 100 500 ) ( 900 * ) ;\n", nets)
open(sys.argv[2], "w").write(text.split("END SPECIALNETS", 1)[0] + "END SPECIALNETS" + head + nets + tail)
PY
    if [ -n "${ROUND_MARKERS_LATER:-}" ] && [ "${ROUND##*_}" != 1 ]; then
      cp "$ROUND_MARKERS_LATER" "$BUILD_DIR/reports/${ROUND}_drc.rpt"
    elif [ -n "${ROUND_MARKERS:-}" ] && { [ -z "${ROUND_ONLY:-}" ] || [ "${ROUND##*_}" = "$ROUND_ONLY" ]; }; then
      cp "$ROUND_MARKERS" "$BUILD_DIR/reports/${ROUND}_drc.rpt"
    else : > "$BUILD_DIR/reports/${ROUND}_drc.rpt"; fi ;;
  *partition_eco_check.tcl)
    if [ -n "${CHECK_MARKERS:-}" ] && { [ -z "${CHECK_ONLY:-}" ] || [ "${ROUND##*_}" = "$CHECK_ONLY" ]; }; then
      cp "$CHECK_MARKERS" "$BUILD_DIR/reports/${ROUND}_check.rpt"
    else : > "$BUILD_DIR/reports/${ROUND}_check.rpt"; fi ;;
  *) echo "stand-in: unknown script $script"; exit 1 ;;
esac
STUB
chmod +x "$work/bin/openroad"
held_route() {
  local mode="$1" round_markers="$2" check_markers="$3"
  rm -rf "$work/build"
  mkdir -p "$work/build/logs" "$work/build/reports"
  cp "$work/edit.def" "$work/build/7_0_edit.def"
  PATH="$work/bin:$PATH" LEVEL=sfb_partition FLOW_DIR="$flow" BUILD_DIR="$work/build" THREADS=1 ECO_STAGE=7_0 \
    MISS_FILE="$work/build/misses/7_0_route.txt" FLOW_MISSES="$mode" \
    ROUND_MARKERS="$round_markers" CHECK_MARKERS="$check_markers" "$flow/scripts/eco_held_route.sh" \
    > "$work/route_out.txt" 2>&1
  local status=$?
  cat "$work/route_out.txt"
  return $status
}
marker Short "net:a net:c" > "$work/round.rpt"
expect pass "held route ends without markers" held_route stop "" ""
expect pass "held route ends when the checker's markers lie among routed nets" held_route stop "" "$work/round.rpt"
expect pass "held route wrote its spliced DEF" grep -q "a ( u1 A ) ( u2 Y ) + ROUTED" "$work/build/7_0_spliced.def"
expect pass "held route recorded no miss" test ! -s "$work/build/misses/7_0_route.txt"
expect fail "held route stops on markers that stay, in stop mode" held_route stop "$work/round.rpt" ""
expect fail "held route left no spliced DEF in stop mode" test -f "$work/build/7_0_spliced.def"
expect pass "held route recorded the stop mode's miss" grep -q "1 markers of the router" "$work/build/misses/7_0_route.txt"
expect pass "held route goes on in record mode" held_route record "$work/round.rpt" ""
expect pass "held route spliced the last round in record mode" grep -q "a ( u1 A ) ( u2 Y ) + ROUTED" "$work/build/7_0_spliced.def"
expect pass "held route recorded the record mode's miss" grep -q "1 markers of the router" "$work/build/misses/7_0_route.txt"
marker Short "net:a net:VSS" > "$work/check.rpt"
expect pass "held route keeps the checker's candidate in record mode" held_route record "" "$work/check.rpt"
expect pass "held route recorded the checker's markers" \
  grep -q "fewest were 1 markers of the router's checker, after round 1" "$work/build/misses/7_0_route.txt"
held_route_first() { CHECK_ONLY=1 held_route "$@"; }
expect pass "held route ends once the checker's nets are routed again" held_route_first stop "" "$work/check.rpt"
expect pass "held route routed only the checker's net on the first candidate" \
  grep -q "round 2, 1 nets freed on 7_0_base_1.def, 0 markers" "$work/route_out.txt"
held_route_round_first() { ROUND_ONLY=1 held_route "$@"; }
expect pass "held route ends once the markers' nets are routed again" held_route_round_first stop "$work/round.rpt" ""
expect pass "held route routed only the markers' nets on the first round's routing" \
  grep -q "round 2, 2 nets freed on 7_0_base_1.def, 0 markers" "$work/route_out.txt"
held_route_later() { ROUND_ONLY=1 CHECK_ONLY=2 held_route "$@"; }
marker "Corner Spacing" "net:d net:b[0]" > "$work/earlier.rpt"
expect pass "held route checks the nets of earlier rounds" held_route_later stop "$work/round.rpt" "$work/earlier.rpt"
expect pass "held route's checker named a net routed in round 1 and a held one" \
  grep -q "round 2, the checker names 2 nets in 1 markers" "$work/route_out.txt"
held_route_across() { ROUND_ONLY=1 CHECK_ONLY=2 held_route "$@"; }
marker "Corner Spacing" "net:d net:c" > "$work/across.rpt"
expect pass "held route checks nets of two rounds against each other" held_route_across stop "$work/round.rpt" "$work/across.rpt"
expect pass "held route's checker named a net of round 1 and one of round 2" \
  grep -q "round 2, the checker names 2 nets in 1 markers" "$work/route_out.txt"
expect pass "held route routed those nets again" grep -q "round 3, 2 nets freed on 7_0_base_2.def, 0 markers" "$work/route_out.txt"
held_route_worse() { ROUND_MARKERS_LATER="$work/worse.rpt" held_route "$@"; }
{ marker Short "net:a net:d"; marker Short "net:c net:d"; } > "$work/worse.rpt"
expect fail "held route stops on a round that leaves more markers, in stop mode" held_route_worse stop "$work/round.rpt" ""
expect pass "held route recorded the round that does not converge" \
  grep -q "2 markers of the router, more than the 1 of round 1, where the rounds stop after round 2" \
  "$work/build/misses/7_0_route.txt"
expect pass "held route goes on past a round that does not converge, in record mode" \
  held_route_worse record "$work/round.rpt" ""
expect pass "held route kept the routing before the round that does not converge" \
  grep -q "the routing before round 2 stands" "$work/route_out.txt"
expect pass "held route wrote that routing as its spliced DEF" cmp -s "$work/build/7_0_base_1.def" "$work/build/7_0_spliced.def"
expect fail "held route refuses a mode it does not know" held_route keep "" ""

# ------------------------------------------------------- make flow-misses
mkdir -p "$work/misses_build/sfb_top/misses"
: > "$work/misses_build/sfb_top/misses/9_1_swap.txt"
expect pass "flow-misses passes on empty miss files" make --no-print-directory flow-misses BUILD="$work/misses_build"
echo "swap: 3 slew misses are left" > "$work/misses_build/sfb_top/misses/9_1_swap.txt"
expect fail "flow-misses fails on a recorded miss" make --no-print-directory flow-misses BUILD="$work/misses_build"

echo "flow misses test: $cases cases, $failed wrong"
[ "$failed" -eq 0 ]
