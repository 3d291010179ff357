#!/bin/bash
# The port reference substitution of tools/reference_sdc.tcl on small and broken inputs

set -u
cd "$(dirname "$0")/../.."
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
failures=0

# Run reference_sdc on SDC and REFERENCE; print "pass" and the copy, or the error
run() {
  tclsh <<TCL
source tools/reference_sdc.tcl
if {[catch {reference_sdc {$1} {$2} {$work/copy.sdc}} message]} {
  puts "error: \$message"
  exit 1
}
puts "pin: \$message"
TCL
}

expect() {
  local want=$1 name=$2 sdc=$3 reference=$4 text=${5:-}
  rm -f "$work/copy.sdc"
  if output=$(run "$sdc" "$reference" 2>&1); then got=pass; else got=fail; fi
  if [ "$got" != "$want" ]; then
    echo "MISS $name: expected $want, got $got: $output"
    failures=$((failures + 1))
  elif [ -n "$text" ] && ! { cat "$work/copy.sdc" 2>/dev/null; echo "$output"; } | grep -qF -- "$text"; then
    echo "MISS $name: '$text' not found"
    failures=$((failures + 1))
  else
    echo "ok   $name ($got)"
  fi
}

printf 'source /opt/signoff/sdc.tcl\nset outside [at_mean_arrival clk]\nset_input_delay {*}$outside -max 360 [get_ports a]\n' > "$work/good.sdc"
printf 'source /opt/signoff/sdc.tcl\nset_input_delay -clock clk -max 360 [get_ports a]\n' > "$work/none.sdc"
printf 'set outside [at_mean_arrival clk]\nset outside [at_mean_arrival clk]\n' > "$work/two.sdc"
printf 'u_ingress.first_line$_SDFF_PN0_/CLK\n' > "$work/pin.txt"
printf '\n' > "$work/empty.txt"
printf 'u_a/CLK\nu_b/CLK\n' > "$work/twolines.txt"
printf 'u_a/CLK {x}\n' > "$work/notapin.txt"
printf 'u_b.table[13]$_DFF_P_/CLK\n' > "$work/bus.txt"

expect pass "one line replaced" "$work/good.sdc" "$work/pin.txt" \
  'set outside [list -clock clk -reference_pin [get_pins {u_ingress.first_line$_SDFF_PN0_/CLK}]]'
if grep -q "at_mean_arrival" "$work/copy.sdc" 2>/dev/null; then
  echo "MISS one line replaced: at_mean_arrival left in the copy"
  failures=$((failures + 1))
fi
if ! grep -qF 'set_propagated_clock [get_clocks clk]' "$work/copy.sdc" 2>/dev/null; then
  echo "MISS one line replaced: the clock is not set propagated"
  failures=$((failures + 1))
fi
if ! grep -q 'set_input_delay {\*}$outside -max 360' "$work/copy.sdc" 2>/dev/null; then
  echo "MISS one line replaced: other lines not kept"
  failures=$((failures + 1))
fi
expect pass "register with a bus index" "$work/good.sdc" "$work/bus.txt" \
  'set outside [list -clock clk -reference_pin [get_pins {u_b.table[13]$_DFF_P_/CLK}]]'
expect fail "no at_mean_arrival line" "$work/none.sdc" "$work/pin.txt" "0 lines"
expect fail "two at_mean_arrival lines" "$work/two.sdc" "$work/pin.txt" "2 lines"
expect fail "empty reference file" "$work/good.sdc" "$work/empty.txt"
expect fail "two registers in the reference file" "$work/good.sdc" "$work/twolines.txt"
expect fail "reference that is no pin name" "$work/good.sdc" "$work/notapin.txt"
expect fail "missing reference file" "$work/good.sdc" "$work/missing.txt" "no port reference file"
expect fail "missing constraints" "$work/missing.sdc" "$work/pin.txt" "no constraints file"

if [ "$failures" -ne 0 ]; then
  echo "reference_sdc cases: $failures missed"
  exit 1
fi
echo "reference_sdc cases: all passed"
