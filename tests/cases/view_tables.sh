#!/bin/bash
# View table assembler on small and broken inputs

set -u
cd "$(dirname "$0")/../.."
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
failures=0

# Write one table point of a one-pin tile view
point() {
  cat > "$1" <<LIB
library (dvs_tile_${3:-slow}) {
  time_unit                      : "1ps";
  nom_voltage                    : 0.63;
  lu_table_template(template_1) {
    variable_1 : total_output_net_capacitance;
    index_1("1.44000,  2.88000");
  }
  cell ("dvs_tile") {
    area : 10.0 
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 6.0;
    }
    pin("VSS") {
      direction : input;
      capacitance : 0.0000;
    }
    pin("VDD") {
      direction : input;
      capacitance : 0.0000;
    }
    pin("op_data[5]") {
      direction : input;
      capacitance : 0.9;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("$2");
        }
        fall_constraint(scalar) {
          values("$2");
        }
      }
    }
  }
}
LIB
}

# Run the assembler and compare its status with the expected one
expect() {
  local want=$1 label=$2
  shift 2
  python3 flow/dvs_top/view_tables.py --max-transition 320 --output "$work/out.lib" "$@" \
    > "$work/$label.log" 2>&1
  local status=$?
  if { [ "$want" = pass ] && [ $status -eq 0 ]; } || { [ "$want" = fail ] && [ $status -ne 0 ]; }; then
    echo "view_tables test: $label: $want as expected"
  else
    echo "view_tables test: $label: expected $want, status $status"
    sed 's/^/  /' "$work/$label.log"
    failures=$((failures + 1))
  fi
}

point "$work/5.lib" -90.0
point "$work/320.lib" -30.0
expect pass good 5="$work/5.lib" 320="$work/320.lib"
if ! grep -q 'values("-90.0, -30.0");' "$work/out.lib" || ! grep -q 'max_transition : 320;' "$work/out.lib"; then
  echo "view_tables test: good: table or limit missing from the output"
  failures=$((failures + 1))
fi

# Shift the constraints by each point's derate file
printf 'op_data[5] 27.5 26.0\n' > "$work/5.derates"
printf 'op_data[5] 20.0 19.0\n' > "$work/320.derates"
expect pass derates 5="$work/5.lib" 320="$work/320.lib" --derates 5="$work/5.derates" 320="$work/320.derates"
if ! grep -q 'values("-62.50000, -10.00000");' "$work/out.lib" || ! grep -q 'pg_pin("VDD")' "$work/out.lib"; then
  echo "view_tables test: derates: shifted table or supply pin missing from the output"
  failures=$((failures + 1))
fi

# Give a derate file without the pin, and one with a broken line
printf 'op_data[4] 20.0 19.0\n' > "$work/other.derates"
expect fail derates_pin 5="$work/5.lib" 320="$work/320.lib" --derates 5="$work/5.derates" 320="$work/other.derates"
printf 'op_data[5] 20.0\n' > "$work/short.derates"
expect fail derates_line 5="$work/5.lib" 320="$work/320.lib" --derates 5="$work/5.derates" 320="$work/short.derates"

# Cut the last point short
head -n 28 "$work/320.lib" > "$work/cut.lib"
expect fail truncated 5="$work/5.lib" 320="$work/cut.lib"

# Leave a corner file out
expect fail missing 5="$work/5.lib" 320="$work/absent.lib"

# Break one line
sed 's/capacitance : 0.9;/capacitance = 0.9/' "$work/320.lib" > "$work/broken.lib"
expect fail unparsed 5="$work/5.lib" 320="$work/broken.lib"

# Mix two corners
point "$work/fast.lib" -30.0 fast
expect fail corners 5="$work/5.lib" 320="$work/fast.lib"

# Give a constraint that is not one number
point "$work/text.lib" "-30.0, 1.0"
expect fail values 5="$work/5.lib" 320="$work/text.lib"

if [ $failures -ne 0 ]; then
  echo "view_tables test: $failures failed"
  exit 1
fi
echo "view_tables test: all passed"
