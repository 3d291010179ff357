#!/usr/bin/env python3
"""Compare the Liberty models' output arcs with the underated latest paths.

Usage: port_wire_gaps.py [--limit PS] ARCS_TSV WIRES_TSV

ARCS_TSV is a table that tools/view_arcs.py writes (output, edge,
view_arc_ps, ...); WIRES_TSV is what tools/port_wires.tcl writes for the
same corner. For every output edge the script prints nothing; it prints the
spread of (model arc - underated latest arrival), of the wire delay from the
last cell to the port, of (model arc - arrival at that cell), their
correlation, and the five arcs furthest below their paths. A missing edge in
either file, or a line that does not parse, is an error (exit status 1).

With --limit, the model's arcs must equal the paths: every arc that lies more
than PS picoseconds from its underated latest arrival, above or below, is
listed, and the script ends with "PORT WIRE GAPS FAIL" (exit status 1).
Without it the figures are only printed.
"""
import math
import statistics
import sys


def fail(message):
    print(f"PORT WIRE GAPS ERROR: {message}")
    sys.exit(1)


def main():
    args = sys.argv[1:]
    limit = None
    if args[:1] == ["--limit"]:
        if len(args) < 2:
            fail("--limit needs a value")
        try:
            limit = float(args[1])
        except ValueError:
            fail(f"--limit {args[1]} is not a number")
        if not limit >= 0:
            fail(f"--limit {args[1]} is negative")
        args = args[2:]
    if len(args) != 2:
        fail("usage: port_wire_gaps.py [--limit PS] ARCS_TSV WIRES_TSV")
    arcs = {}
    try:
        with open(args[0]) as handle:
            for number, line in enumerate(handle, 1):
                fields = line.rstrip("\n").split("\t")
                if number == 1 and fields[0] == "output":
                    continue
                arcs[(fields[0], fields[1])] = float(fields[2])
        rows = []
        with open(args[1]) as handle:
            for line in handle:
                name, edge, port, driver, at_driver, wire = line.rstrip("\n").split("\t")
                if (name, edge) not in arcs:
                    fail(f"{name} {edge} has no model arc")
                arc = arcs.pop((name, edge))
                row = (arc - float(port), float(wire), arc - float(at_driver), name, edge, driver)
                if not all(math.isfinite(value) for value in row[:3]):
                    fail(f"{name} {edge}: a figure is not a finite number")
                rows.append(row)
    except (OSError, ValueError, IndexError) as error:
        fail(str(error))
    if arcs:
        fail(f"{len(arcs)} model arcs have no path line, first {sorted(arcs)[0]}")
    if len(rows) < 2:
        fail("fewer than two arcs")
    gaps = [row[0] for row in rows]
    wires = [row[1] for row in rows]
    past = [row[2] for row in rows]
    mean_gap, mean_wire = statistics.mean(gaps), statistics.mean(wires)
    spread = math.sqrt(sum((g - mean_gap) ** 2 for g in gaps) * sum((w - mean_wire) ** 2 for w in wires))
    correlation = sum((g - mean_gap) * (w - mean_wire) for g, w in zip(gaps, wires)) / spread if spread else 0.0

    def line(label, values):
        return f"{label}: min {min(values):.1f}, median {statistics.median(values):.1f}, max {max(values):.1f} ps"

    print(f"port wire gaps: {len(rows)} arcs")
    print(line("model arc minus underated latest arrival", gaps))
    print(line("wire delay from the last cell to the port", wires))
    print(line("model arc minus arrival at the last cell", past))
    print(f"correlation of the first two: {correlation:.2f}")
    print("furthest below their paths (gap, wire, arc minus last cell, output, edge, last cell):")
    for row in sorted(rows)[:5]:
        print("  %.1f %.1f %.1f %s %s %s" % row)
    if limit is None:
        return
    outside = [row for row in rows if abs(row[0]) > limit]
    if outside:
        print(f"more than {limit:.1f} ps from their paths (gap, wire, arc minus last cell, output, edge, last cell):")
        for row in sorted(outside, key=lambda row: -abs(row[0]))[:10]:
            print("  %.1f %.1f %.1f %s %s %s" % row)
        print(f"PORT WIRE GAPS FAIL: {len(outside)} of {len(rows)} arcs lie more than {limit:.1f} ps from their paths")
        sys.exit(1)
    print(f"port wire gaps pass: every arc within {limit:.1f} ps of its path")


if __name__ == "__main__":
    main()
