#!/bin/bash
# tools/clock_pin_transition.py on small and broken inputs
# TOOL names another copy of the tool, to see an edited copy caught.

set -u
cd "$(dirname "$0")/../.."
tool=${TOOL:-tools/clock_pin_transition.py}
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

header='instance\trise_ps\tfall_ps\n'
# Two tiles, mean 10.0 ps
printf "${header}u_tile_0\t9.0\t9.0\nu_tile_1\t11.0\t11.0\n" > "$work/ten.tsv"
printf "${header}" > "$work/empty.tsv"
printf "instance\trise\tfall\nu_tile_0\t9.0\t9.0\n" > "$work/header.tsv"
printf "${header}u_tile_0\t9.0\tnan-ish\n" > "$work/word.tsv"
printf "${header}u_tile_0\t9.0\n" > "$work/short.tsv"
printf "${header}u_tile_0\t0.0\t9.0\n" > "$work/zero.tsv"
printf "${header}u_tile_0\t9.0\t9.0\nu_tile_0\t11.0\t11.0\n" > "$work/twice.tsv"

expect pass "constant at the mean" "mean 10.0 ps, difference +0.0 ps" fast=10:"$work/ten.tsv"
expect pass "constant 5.0 ps above" "difference +5.0 ps" fast=15:"$work/ten.tsv"
expect pass "constant 5.0 ps below" "difference -5.0 ps" fast=5:"$work/ten.tsv"
expect fail "constant 5.1 ps above" "CLOCK PIN TRANSITION FAIL: fast" fast=15.1:"$work/ten.tsv"
expect fail "constant 5.1 ps below" "CLOCK PIN TRANSITION FAIL: fast" fast=4.9:"$work/ten.tsv"
expect pass "tolerance given" "at most 20.0" --tolerance 20 fast=27:"$work/ten.tsv"
expect fail "one corner of two off" "CLOCK PIN TRANSITION FAIL: slow" fast=10:"$work/ten.tsv" slow=36:"$work/ten.tsv"
expect fail "missing file" "cannot read" fast=10:"$work/none.tsv"
expect fail "header only" "no tile clock pin" fast=10:"$work/empty.tsv"
expect fail "other header" "no header line" fast=10:"$work/header.tsv"
expect fail "word for a number" "not a number" fast=10:"$work/word.tsv"
expect fail "field missing" "2 fields, not 3" fast=10:"$work/short.tsv"
expect fail "zero transition" "not above zero" fast=10:"$work/zero.tsv"
expect fail "tile twice" "listed twice" fast=10:"$work/twice.tsv"
expect fail "no constant" "is not CORNER=CONSTANT:PINS" fast=:"$work/ten.tsv"
expect fail "constant not a number" "is not a number" fast=x:"$work/ten.tsv"
expect fail "negative tolerance" "negative" --tolerance -1 fast=10:"$work/ten.tsv"

if [ "$failures" -ne 0 ]; then
  echo "clock pin transition cases: $failures missed"
  exit 1
fi
echo "clock pin transition cases: all passed"
