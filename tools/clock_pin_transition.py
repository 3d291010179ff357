#!/usr/bin/env python3
"""Hold the tile views' clock transition to the layout's tile clock pins.

The tile views for the top are written with the tile's clock driven at one
transition a corner (TILE_CLOCK_TRANSITION_* in flow/dvs_top/top.mk), meant
as the mean transition that the top's tree gives at the tiles' clock pins in
the final layout. A view written at a slower edge than the layout gives
makes the tile's outputs arrive late in the top's timing, and so reads hold
out of the tiles optimistically: on the eighth pass's build, views written at
27 ps against pins at 9 to 14 ps (FF) read output hold up to 1.7 ps better
than flat timing (runs/eighth-pass.rst). The tolerance, 5 ps by default,
keeps that error to about half a picosecond at that rate.

Usage: clock_pin_transition.py [--tolerance PS] CORNER=CONSTANT:PINS.tsv ...
PINS.tsv is written by tools/tile_clock_pins.tcl. Any missing or unparsed
input fails the check, as does a corner whose mean pin transition lies more
than the tolerance from its constant.
"""

import argparse
import sys


def fail(message):
    print(f"CLOCK PIN TRANSITION ERROR: {message}")
    sys.exit(1)


def read_pins(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    if not lines or lines[0].split("\t") != ["instance", "rise_ps", "fall_ps"]:
        fail(f"{path}: no header line 'instance, rise_ps, fall_ps'")
    pins = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != 3:
            fail(f"{path} line {number}: {len(fields)} fields, not 3: '{line}'")
        name, rise, fall = fields
        try:
            values = (float(rise), float(fall))
        except ValueError:
            fail(f"{path} line {number}: not a number: '{line}'")
        if min(values) <= 0:
            fail(f"{path} line {number}: transition not above zero: '{line}'")
        if name in pins:
            fail(f"{path} line {number}: {name} listed twice")
        pins[name] = values
    if not pins:
        fail(f"{path}: no tile clock pin")
    return pins


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--tolerance", type=float, default=5.0)
    parser.add_argument("corners", nargs="+", metavar="CORNER=CONSTANT:PINS")
    args = parser.parse_args()
    if args.tolerance < 0:
        fail("the tolerance is negative")

    failed = []
    for item in args.corners:
        corner, _, rest = item.partition("=")
        constant, _, path = rest.partition(":")
        if not corner or not constant or not path:
            fail(f"'{item}' is not CORNER=CONSTANT:PINS")
        try:
            constant = float(constant)
        except ValueError:
            fail(f"{corner}: constant '{constant}' is not a number")
        pins = read_pins(path)
        values = [value for pair in pins.values() for value in pair]
        mean = sum(values) / len(values)
        verdict = "ok" if abs(mean - constant) <= args.tolerance else "FAIL"
        print(f"clock pin transition {corner}: views at {constant:.1f} ps, "
              f"{len(pins)} tile clock pins at {min(values):.1f} to {max(values):.1f} ps, "
              f"mean {mean:.1f} ps, difference {constant - mean:+.1f} ps "
              f"(at most {args.tolerance:.1f}): {verdict}")
        if verdict != "ok":
            failed.append(corner)
    if failed:
        print(f"CLOCK PIN TRANSITION FAIL: {', '.join(failed)}")
        sys.exit(1)
    print("CLOCK PIN TRANSITION PASS: every corner's views within the tolerance")


if __name__ == "__main__":
    main()
