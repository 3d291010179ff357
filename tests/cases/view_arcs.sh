#!/bin/bash
# Clock-to-output arc check on a small view and on broken inputs

set -u
cd "$(dirname "$0")/../.."
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
failures=0

# A one-output view with rise and fall arcs at a first load of ${1} fF, its
# output pin of ${3:-0.0} fF
view() {
  cat > "$2" <<LIB
library (dvs_tile_fast) {
  lu_table_template(template_1) {
    variable_1 : total_output_net_capacitance;
    index_1("$1,  2.88000");
  }
  cell ("dvs_tile") {
    pin("clk") {
      direction : input;
      clock : true;
    }
    pin("res_valid") {
      direction : output;
      capacitance : ${3:-0.0};
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          index_1("$1,  2.88000");
          values("200.0,210.0");
        }
        cell_fall(template_1) {
          index_1("$1,  2.88000");
          values("190.0,200.0");
        }
      }
    }
  }
}
LIB
}

# Top constraints with global derates and, given two values, the tile's
sdc() {
  {
    echo "set_timing_derate -early 0.95 -cell_delay"
    echo "set_timing_derate -late 1.05 -cell_delay"
    echo "set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_256x32}]"
    if [ $# -ge 3 ]; then
      echo "set tile_cells [get_lib_cells -quiet */dvs_tile]"
      echo "if {[llength \$tile_cells] > 0} {"
      echo "  set_timing_derate -early $2 -cell_delay \$tile_cells"
      echo "  set_timing_derate -late $3 -cell_delay \$tile_cells"
      echo "}"
    fi
  } > "$1"
}

expect() {
  local want=$1 name=$2
  shift 2
  if python3 tools/view_arcs.py --out "$work/out" --sdc "${SDC:-$work/tile.sdc}" "$@" > "$work/log" 2>&1; then
    got=pass
  else
    got=fail
  fi
  if [ "$got" = "$want" ] && [ -n "${TEXT:-}" ] && ! grep -q "$TEXT" "$work/log"; then
    got="$got without '$TEXT'"
  fi
  if [ "$got" != "$want" ]; then
    echo "MISS $name: expected $want, got $got"
    cat "$work/log"
    failures=$((failures + 1))
  else
    echo "ok   $name ($got)"
  fi
}

view 1.44000 "$work/good.lib"
sdc "$work/global.sdc"
sdc "$work/tile.sdc" 0.89 1.07
printf 'res_valid\trise\t182.0\t211.0\nres_valid\tfall\t172.0\t200.0\n' > "$work/good.tsv"
TEXT="VIEW ARCS PASS" expect pass "tile derates cover the arcs" fast="$work/good.lib:$work/good.tsv"
# hold: 182 - 0.89 * 200 = 4.00; setup: 1.07 * 200 - 211 = 3.00
if ! grep -q "^res_valid	rise	200.00	182.00	211.00	4.00	3.00$" "$work/out/fast.tsv"; then
  echo "MISS figures"
  cat "$work/out/fast.tsv"
  failures=$((failures + 1))
else
  echo "ok   figures"
fi
# The arc is read at the paths' load plus the pin's capacitance: 1.728 fF,
# a fifth of the way to the second point, gives 202 and 192 ps
view 1.44000 "$work/pin.lib" 0.288
expect pass "arc read at load plus pin capacitance" fast="$work/pin.lib:$work/good.tsv"
# hold: 182 - 0.89 * 202 = 2.22; setup: 1.07 * 202 - 211 = 5.14
if ! grep -q "^res_valid	rise	202.00	182.00	211.00	2.22	5.14$" "$work/out/fast.tsv"; then
  echo "MISS figures at load plus pin capacitance"
  cat "$work/out/fast.tsv"
  failures=$((failures + 1))
else
  echo "ok   figures at load plus pin capacitance"
fi
# A pin of 1.44 fF reads the arcs at the second point, 210 and 200 ps, which
# the early derate no longer covers
view 1.44000 "$work/heavy.lib" 1.44
TEXT="VIEW ARCS FAIL: 2 arcs" expect fail "pin capacitance uncovers hold" fast="$work/heavy.lib:$work/good.tsv"
sed '/^ *capacitance :/d' "$work/good.lib" > "$work/nocap.lib"
TEXT="has no capacitance" expect fail "output without capacitance" fast="$work/nocap.lib:$work/good.tsv"
SDC="$work/global.sdc" TEXT="VIEW ARCS FAIL: 2 arcs" expect fail "global derates alone: hold not covered" fast="$work/good.lib:$work/good.tsv"
sdc "$work/early.sdc" 0.93 1.07
SDC="$work/early.sdc" TEXT="VIEW ARCS FAIL: 2 arcs" expect fail "tile early derate too weak" fast="$work/good.lib:$work/good.tsv"
sdc "$work/late.sdc" 0.89 1.05
SDC="$work/late.sdc" TEXT="VIEW ARCS FAIL: 2 arcs" expect fail "tile late derate too weak" fast="$work/good.lib:$work/good.tsv"
sed 's/-early 0.95 -cell_delay$/-early 0.95 -cell_delay -clock/' "$work/tile.sdc" > "$work/odd.sdc"
SDC="$work/odd.sdc" expect fail "unparsed derate line" fast="$work/good.lib:$work/good.tsv"
grep -v "set tile_cells" "$work/tile.sdc" > "$work/unset.sdc"
SDC="$work/unset.sdc" expect fail "tile cells never set" fast="$work/good.lib:$work/good.tsv"
grep -v "^set_timing_derate -late" "$work/tile.sdc" > "$work/noglobal.sdc"
SDC="$work/noglobal.sdc" expect fail "no global late derate" fast="$work/good.lib:$work/good.tsv"
SDC="$work/none.sdc" expect fail "missing constraints" fast="$work/good.lib:$work/good.tsv"

# Report the derates a parent needs, without judging
if python3 tools/view_arcs.py --out "$work/parent" --parent 0.95 1.05 fast="$work/good.lib:$work/good.tsv" > "$work/log" 2>&1 \
    && grep -q "cell derates that cover every arc: 0.905 early, 1.055 late" "$work/log"; then
  echo "ok   parent derates"
else
  echo "MISS parent derates"
  cat "$work/log"
  failures=$((failures + 1))
fi
if python3 tools/view_arcs.py --out "$work/parent" --parent 0.95 1.05 --sdc "$work/tile.sdc" \
    fast="$work/good.lib:$work/good.tsv" > "$work/log" 2>&1; then
  echo "MISS parent and constraints together: expected fail"
  failures=$((failures + 1))
else
  echo "ok   parent and constraints together (fail)"
fi

sed '/cell_fall/,/}/d' "$work/good.lib" > "$work/nofall.lib"
expect fail "missing fall arc" fast="$work/nofall.lib:$work/good.tsv"

printf 'res_valid\trise\t190.0\t202.0\n' > "$work/short.tsv"
expect fail "arc without paths" fast="$work/good.lib:$work/short.tsv"

printf 'res_valid\trise\t190.0\t202.0\nres_data[0]\tfall\t180.0\t191.0\n' > "$work/extra.tsv"
expect fail "path without an arc" fast="$work/good.lib:$work/extra.tsv"

printf 'res_valid\trise\t190.0\n' > "$work/unparsed.tsv"
expect fail "unparsed path line" fast="$work/good.lib:$work/unparsed.tsv"

: > "$work/empty.tsv"
expect fail "no paths" fast="$work/good.lib:$work/empty.tsv"

view 2.00000 "$work/load.lib"
expect fail "first load differs" fast="$work/load.lib:$work/good.tsv"

expect fail "missing view" fast="$work/none.lib:$work/good.tsv"

sed 's/values("200.0,210.0")/values("x,210.0")/' "$work/good.lib" > "$work/number.lib"
expect fail "unparsed number" fast="$work/number.lib:$work/good.tsv"

echo "$failures misses"
exit $((failures > 0))
