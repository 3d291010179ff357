#!/usr/bin/env python3
"""Check the tile views' clock-to-output arcs against the tile's own paths.

Usage: view_arcs.py --out DIR --sdc TOP.sdc CORNER=VIEW.lib:PATHS.tsv ...
       view_arcs.py --out DIR --parent EARLY LATE CORNER=VIEW.lib:PATHS.tsv ...

For each corner, VIEW.lib is the tile's Liberty view and PATHS.tsv the
earliest and latest arrival of each edge at each output under the tile's own
derates, as flat timing derates them, written by tools/view_arcs.tcl at the
first load point of the view's tables. A view has one arc per output and
edge, which the top times under its derates for setup and for hold alike.
The arc is read where static timing reads it: at the load on the port plus
the output pin's own capacitance in the view (the capacitance of the net
inside the level, which the model writer gives the pin), by linear
interpolation along the load table:

  the top reads       early_tile * arc   and   late_tile * arc
  flat timing reads   earliest           and   latest

early_tile and late_tile are the cell derates that TOP.sdc gives the tile's
cell, or its global ones where it gives none. An arc is covered when the top
reads it no later than flat timing for hold and no earlier for setup.
DIR/CORNER.tsv lists every arc with both margins, DIR/summary.txt the
smallest per corner. The check fails when an arc is not covered, when a file
is missing or cannot be parsed, when an output lacks its arc or its paths,
or when the view's first load point differs from the paths' load.

With --parent EARLY LATE in place of --sdc, nothing is judged: for a level
whose parent is not known (the top's hand-off views), the script reports how
much better a parent timing with the global derates EARLY and LATE reads the
arcs than this level's paths, and the cell derates that cover every arc (the
smallest ratio of earliest path to arc, and the largest of latest path to
arc).
"""

import argparse
import math
import re
import statistics
import sys
from pathlib import Path

TOLERANCE = 0.05  # ps, the rounding of the path figures


class ArcError(Exception):
    pass


def numbers(text, where):
    try:
        return [float(x) for x in text.replace('"', "").split(",") if x.strip()]
    except ValueError as error:
        raise ArcError(f"{where}: unparsed numbers {text!r}") from error


def read_view(path):
    """Return {template: first index}, {(output, edge): (template, index, values)}, {output: capacitance}."""
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise ArcError(f"{path}: {error}") from error
    templates = {}
    arcs = {}
    capacitances = {}
    index = None
    pin = None
    direction = None
    related = None
    timing_type = None
    table = None
    template = None
    current_template = None
    depth = 0
    pin_depth = None
    for number, line in enumerate(lines, 1):
        where = f"{path}:{number}"
        text = line.strip()
        match = re.match(r"lu_table_template\((\w+)\)\s*\{", text)
        if match:
            current_template = match.group(1)
        match = re.match(r'pin\("?([^")]+)"?\)\s*\{', text)
        if match:
            pin, direction, pin_depth = match.group(1), None, depth
        match = re.match(r"direction\s*:\s*(\w+)", text)
        if match and pin is not None:
            direction = match.group(1)
        match = re.match(r"capacitance\s*:\s*([^;]+);", text)
        if match and pin is not None and pin_depth is not None and depth == pin_depth + 1:
            capacitances[pin] = numbers(match.group(1), where)[0]
        if text.startswith("timing()"):
            related, timing_type = None, None
        match = re.match(r'related_pin\s*:\s*"?([^";]+)"?', text)
        if match:
            related = match.group(1)
        match = re.match(r"timing_type\s*:\s*(\w+)", text)
        if match:
            timing_type = match.group(1)
        match = re.match(r"cell_(rise|fall)\((\w+)\)\s*\{", text)
        if match:
            table, template, index = match.group(1), match.group(2), None
        match = re.match(r"index_1\((.*)\)\s*;", text)
        if match and current_template is not None and table is None:
            templates[current_template] = numbers(match.group(1), where)[0]
        if match and table is not None:
            index = numbers(match.group(1), where)
        match = re.match(r"values\((.*)\)\s*;", text)
        if match and table is not None:
            if (pin is not None and direction == "output" and related == "clk"
                    and timing_type == "rising_edge"):
                key = (pin, table)
                if key in arcs:
                    raise ArcError(f"{where}: second {table} arc for {pin}")
                values = numbers(match.group(1), where)
                if index is None or len(index) != len(values) or len(index) < 2:
                    raise ArcError(f"{where}: {table} table of {pin} has no load index of its length")
                if any(b <= a for a, b in zip(index, index[1:])):
                    raise ArcError(f"{where}: {table} table of {pin} has a load index that does not rise")
                arcs[key] = (template, index, values)
            table = None
        depth += line.count("{") - line.count("}")
        if depth < 0:
            raise ArcError(f"{where}: unbalanced braces")
        if current_template is not None and depth <= 1 and "}" in line:
            current_template = None
        if pin is not None and pin_depth is not None and depth <= pin_depth:
            pin, pin_depth = None, None
    if depth != 0:
        raise ArcError(f"{path}: unbalanced braces at the end")
    return templates, arcs, capacitances


def read_arc(index, values, load):
    """The table's value at load, interpolated linearly, beyond the last point extrapolated."""
    if load < index[0]:
        raise ArcError(f"load {load} fF lies below the table's first point {index[0]} fF")
    for low in range(len(index) - 1):
        if load <= index[low + 1] or low == len(index) - 2:
            break
    x0, x1, y0, y1 = index[low], index[low + 1], values[low], values[low + 1]
    return y0 + (y1 - y0) * (load - x0) / (x1 - x0)


def read_derates(path):
    """Return the global and the tile's early and late cell derates of an SDC."""
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise ArcError(f"{path}: {error}") from error
    found = {}
    tile_cells = False
    for number, line in enumerate(lines, 1):
        text = line.strip()
        if re.fullmatch(r"set tile_cells \[get_lib_cells -quiet \*/dvs_tile\]", text):
            tile_cells = True
        if not text.startswith("set_timing_derate") or "-cell_delay" not in text:
            continue
        match = re.fullmatch(r"set_timing_derate -(early|late) (\d+(?:\.\d*)?) -cell_delay(?: (.*))?", text)
        if not match:
            raise ArcError(f"{path}:{number}: unparsed derate {text!r}")
        side, value, objects = match.group(1), float(match.group(2)), match.group(3)
        if objects is None:
            scope = "global"
        elif objects == "$tile_cells":
            if not tile_cells:
                raise ArcError(f"{path}:{number}: $tile_cells used before it is set")
            scope = "tile"
        elif "dvs_tile" in objects:
            raise ArcError(f"{path}:{number}: tile derate on {objects!r}, expected $tile_cells")
        else:
            continue
        if (scope, side) in found:
            raise ArcError(f"{path}:{number}: second {scope} {side} cell derate")
        found[(scope, side)] = value
    for side in ("early", "late"):
        if ("global", side) not in found:
            raise ArcError(f"{path}: no global {side} cell derate")
    return {side: (found[("global", side)], found.get(("tile", side), found[("global", side)]))
            for side in ("early", "late")}


def read_paths(path):
    rows = {}
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise ArcError(f"{path}: {error}") from error
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        if len(fields) != 4 or fields[1] not in ("rise", "fall"):
            raise ArcError(f"{path}:{number}: unparsed line {line!r}")
        try:
            earliest, latest = float(fields[2]), float(fields[3])
        except ValueError as error:
            raise ArcError(f"{path}:{number}: unparsed line {line!r}") from error
        rows[(fields[0], fields[1])] = (earliest, latest)
    if not rows:
        raise ArcError(f"{path}: no paths")
    return rows


def compare(corner, lib, tsv, load, derates, out, parent=False):
    templates, arcs, capacitances = read_view(lib)
    paths = read_paths(tsv)
    early_tile = derates["early"][1]
    late_tile = derates["late"][1]
    table = []
    for key in sorted(paths):
        if key not in arcs:
            raise ArcError(f"{lib}: no clock-to-output {key[1]} arc for {key[0]}")
        template, index, values = arcs[key]
        if template not in templates:
            raise ArcError(f"{lib}: template {template} of {key[0]} not found")
        if abs(templates[template] - load) > 1e-3 or abs(index[0] - load) > 1e-3:
            raise ArcError(f"{lib}: first load point {templates[template]} fF, the paths were timed at {load} fF")
        if key[0] not in capacitances:
            raise ArcError(f"{lib}: output {key[0]} has no capacitance")
        try:
            arc = read_arc(index, values, load + capacitances[key[0]])
        except ArcError as error:
            raise ArcError(f"{lib}: {key[0]} {key[1]}: {error}") from error
        earliest, latest = paths[key]
        hold_margin = earliest - early_tile * arc
        setup_margin = late_tile * arc - latest
        table.append((key[0], key[1], arc, earliest, latest, hold_margin, setup_margin))
    extra = sorted(set(arcs) - set(paths))
    if extra:
        listed = ", ".join(f"{name} {edge}" for name, edge in extra[:5])
        raise ArcError(f"{tsv}: {len(extra)} arcs of the view have no paths: {listed}")
    with open(out / f"{corner}.tsv", "w") as file:
        file.write("output\tedge\tview_arc_ps\tearliest_ps\tlatest_ps\thold_margin_ps\tsetup_margin_ps\n")
        for row in table:
            file.write("\t".join([row[0], row[1]] + [f"{x:.2f}" for x in row[2:]]) + "\n")
    spread = [row[4] - row[3] for row in table]
    hold = min(table, key=lambda row: row[5])
    setup = min(table, key=lambda row: row[6])
    misses = [row for row in table if row[5] < -TOLERANCE or row[6] < -TOLERANCE]
    text = (f"{corner}: {len(table) // 2} outputs, {len(table)} arcs read at {load} fF plus the pin capacitance, "
            f"tile derates {early_tile:g} early and {late_tile:g} late\n"
            f"  latest minus earliest path: median {statistics.median(spread):.1f}, "
            f"{min(spread):.1f} to {max(spread):.1f} ps\n"
            f"  hold margin (flat minus view): smallest {hold[5]:.1f} ps ({hold[0]} {hold[1]}), "
            f"median {statistics.median(row[5] for row in table):.1f} ps\n"
            f"  setup margin (view minus flat): smallest {setup[6]:.1f} ps ({setup[0]} {setup[1]}), "
            f"median {statistics.median(row[6] for row in table):.1f} ps\n"
            f"  {len(misses)} arcs not covered\n")
    if parent:
        early_needed = min(row[3] / row[2] for row in table)
        late_needed = max(row[4] / row[2] for row in table)
        if setup[6] < 0:
            setup_text = f"up to {-setup[6]:.1f} ps better"
        else:
            setup_text = f"at least {setup[6]:.1f} ps worse on every arc"
        text = (f"{corner}: {len(table) // 2} outputs, {len(table)} arcs read at {load} fF plus the pin capacitance\n"
                f"  latest minus earliest path: median {statistics.median(spread):.1f}, "
                f"{min(spread):.1f} to {max(spread):.1f} ps\n"
                f"  under a parent's {early_tile:g} and {late_tile:g}, hold reads up to {-hold[5]:.1f} ps "
                f"({hold[0]} {hold[1]}) better than this level's paths, and setup {setup_text}\n"
                f"  cell derates that cover every arc: {math.floor(early_needed * 1000) / 1000:.3f} early, "
                f"{math.ceil(late_needed * 1000) / 1000:.3f} late\n")
        return text, 0
    return text, len(misses)


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--out", required=True)
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--sdc", help="the top's constraints")
    source.add_argument("--parent", nargs=2, type=float, metavar=("EARLY", "LATE"),
                        help="report the derates that a parent with these global derates needs")
    parser.add_argument("--load", type=float, default=1.44)
    parser.add_argument("pairs", nargs="+", help="CORNER=VIEW.lib:PATHS.tsv")
    args = parser.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    summary = []
    misses = 0
    try:
        if args.sdc:
            derates = read_derates(args.sdc)
        else:
            derates = {"early": (args.parent[0], args.parent[0]), "late": (args.parent[1], args.parent[1])}
        for pair in args.pairs:
            match = re.fullmatch(r"(\w+)=([^:]+):(.+)", pair)
            if not match:
                raise ArcError(f"unparsed argument {pair!r}")
            text, count = compare(match.group(1), match.group(2), match.group(3), args.load, derates, out,
                                  parent=args.parent is not None)
            summary.append(text)
            misses += count
    except ArcError as error:
        print(f"VIEW ARCS ERROR: {error}", file=sys.stderr)
        return 1
    text = "".join(summary)
    if args.parent:
        (out / "summary.txt").write_text(text)
        print(text, end="")
        return 0
    verdict = (f"VIEW ARCS FAIL: {misses} arcs read better in the views than in flat timing\n"
               if misses else "VIEW ARCS PASS: every arc covered at every corner\n")
    (out / "summary.txt").write_text(text + verdict)
    print(text + verdict, end="")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
