#!/bin/bash
# tools/port_wire_gaps.py on small and broken inputs
# TOOL names another copy of the tool, to see an edited copy caught.

set -u
cd "$(dirname "$0")/../.."
tool=${TOOL:-tools/port_wire_gaps.py}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
failures=0

expect() {
  local want=$1 name=$2 text=$3
  shift 3
  if output=$(python3 "$tool" "$@" 2>&1); then got=pass; else got=fail; fi
  if [ "$got" != "$want" ]; then
    echo "MISS $name: expected $want, got $got: $output"
    failures=$((failures + 1))
  elif ! grep -qF -- "$text" <<<"$output"; then
    echo "MISS $name: '$text' not found in: $output"
    failures=$((failures + 1))
  else
    echo "ok   $name ($got)"
  fi
}

# Model arcs as tools/view_arcs.py writes them, and paths as tools/port_wires.tcl
# writes them: output, edge, port arrival, last cell, its arrival, wire delay
arcs_header='output\tedge\tview_arc_ps\tearliest_ps\tlatest_ps\thold_margin_ps\tsetup_margin_ps\n'
printf "${arcs_header}a\trise\t100.0\t0\t0\t0\t0\na\tfall\t90.0\t0\t0\t0\t0\n" > "$work/arcs.tsv"
printf "a\trise\t99.5\tu1/Y\t98.0\t1.5\na\tfall\t90.5\tu1/Y\t89.0\t1.5\n" > "$work/near.tsv"
printf "a\trise\t98.0\tu1/Y\t97.0\t1.0\na\tfall\t90.0\tu1/Y\t89.0\t1.0\n" > "$work/arc_above.tsv"
printf "a\trise\t102.1\tu1/Y\t97.0\t5.1\na\tfall\t90.0\tu1/Y\t89.0\t1.0\n" > "$work/arc_below.tsv"
printf "a\trise\t99.5\tu1/Y\t98.0\t1.5\n" > "$work/one_edge.tsv"
printf "a\trise\t99.5\tu1/Y\t98.0\t1.5\na\tfall\t90.5\tu1/Y\t89.0\t1.5\nb\trise\t9\tu2/Y\t8\t1\n" > "$work/extra.tsv"
printf "a\trise\t99.5\tu1/Y\t98.0\na\tfall\t90.5\tu1/Y\t89.0\t1.5\n" > "$work/short.tsv"
printf "a\trise\tnan\tu1/Y\t98.0\t1.5\na\tfall\t90.5\tu1/Y\t89.0\t1.5\n" > "$work/nan.tsv"

expect pass "no limit, figures only" "model arc minus underated latest arrival: min -0.5" "$work/arcs.tsv" "$work/near.tsv"
expect pass "within the limit" "every arc within 1.0 ps" --limit 1 "$work/arcs.tsv" "$work/near.tsv"
expect pass "at the limit" "every arc within 2.0 ps" --limit 2 "$work/arcs.tsv" "$work/arc_above.tsv"
expect fail "arc 2.0 ps above, limit 1.9" "PORT WIRE GAPS FAIL: 1 of 2 arcs" --limit 1.9 "$work/arcs.tsv" "$work/arc_above.tsv"
expect fail "arc 2.1 ps below, limit 2" "PORT WIRE GAPS FAIL: 1 of 2 arcs" --limit 2 "$work/arcs.tsv" "$work/arc_below.tsv"
expect pass "arc below, no limit" "-2.1 5.1 3.0 a rise u1/Y" "$work/arcs.tsv" "$work/arc_below.tsv"
expect fail "edge without path" "1 model arcs have no path line" --limit 2 "$work/arcs.tsv" "$work/one_edge.tsv"
expect fail "path without arc" "b rise has no model arc" --limit 2 "$work/arcs.tsv" "$work/extra.tsv"
expect fail "field missing" "PORT WIRE GAPS ERROR" --limit 2 "$work/arcs.tsv" "$work/short.tsv"
expect fail "not a number" "not a finite number" --limit 2 "$work/arcs.tsv" "$work/nan.tsv"
expect fail "missing file" "PORT WIRE GAPS ERROR" --limit 2 "$work/none.tsv" "$work/near.tsv"
expect fail "limit without value" "--limit needs a value" --limit
expect fail "limit not a number" "is not a number" --limit x "$work/arcs.tsv" "$work/near.tsv"
expect fail "negative limit" "is negative" --limit -1 "$work/arcs.tsv" "$work/near.tsv"

if [ "$failures" -ne 0 ]; then
  echo "port wire gaps cases: $failures missed"
  exit 1
fi
echo "port wire gaps cases: all passed"
