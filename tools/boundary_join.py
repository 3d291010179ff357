#!/usr/bin/env python3
"""Tile boundary paths, views beside flat timing."""

import argparse
import pathlib
import statistics
import sys

CHECKS = (("slow", "setup"), ("fast", "hold"))
DIRECTIONS = (("in", "Into the tiles"), ("out", "Out of the tiles"))
COLUMNS = ("pin", "direction", "slack", "arrival", "slew", "edge", "crossing", "startpoint", "endpoint")
WORST = 10


class JoinError(Exception):
    pass


def read_table(path, timing, corner, check):
    if not path.is_file():
        raise JoinError(f"missing {path}")
    lines = path.read_text().splitlines()
    title = f"# boundary {timing} func {corner} {check}"
    if len(lines) < 3 or lines[0] != title:
        raise JoinError(f"{path} does not begin with '{title}'")
    if lines[1].split("\t") != list(COLUMNS):
        raise JoinError(f"{path} has the columns {lines[1]!r}")
    rows = {}
    for number, line in enumerate(lines[2:-1], start=3):
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            raise JoinError(f"{path} line {number} has {len(fields)} fields")
        row = dict(zip(COLUMNS, fields))
        if row["pin"] in rows:
            raise JoinError(f"{path} lists {row['pin']} twice")
        if row["slack"] != "-":
            try:
                for key in ("slack", "arrival", "slew"):
                    row[key] = float(row[key])
            except ValueError:
                raise JoinError(f"{path} line {number} has no number in {key}")
        rows[row["pin"]] = row
    if lines[-1] != f"# end {len(rows)} pins":
        raise JoinError(f"{path} ends with {lines[-1]!r}, not '# end {len(rows)} pins'")
    return rows


def worst(rows, direction):
    timed = [row for row in rows.values() if row["direction"] == direction and row["slack"] != "-"]
    timed.sort(key=lambda row: (row["slack"], row["pin"]))
    return [row["pin"] for row in timed[:WORST]]


def table(header, body):
    widths = [max(len(cell) for cell in column) for column in zip(*header, *body)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in header]
    lines.append(rule)
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in body]
    lines.append(rule)
    return lines


def compare(views, flat, corner, check):
    # Require the same tile pins in both timings
    if set(views) != set(flat):
        only = sorted(set(views) ^ set(flat))
        raise JoinError(f"{corner}: the two timings list different tile pins, first {only[0]}")
    lines = []
    for direction, title in DIRECTIONS:
        # Take the ten worst of each timing, each found in the other
        by_flat = worst(flat, direction)
        by_views = worst(views, direction)
        if not by_flat or not by_views:
            raise JoinError(f"{corner} {check}: no path {title.lower()} in one of the timings")
        for pin in by_flat + by_views:
            for name, rows in (("views", views), ("flat", flat)):
                if rows[pin]["slack"] == "-":
                    raise JoinError(f"{corner} {check}: {pin} is among the worst paths but has none in {name} timing")

        # Tabulate the union by flat slack
        chosen = sorted(set(by_flat) | set(by_views), key=lambda pin: (flat[pin]["slack"], pin))
        body = []
        for pin in chosen:
            listed = ("F" if pin in by_flat else "") + ("V" if pin in by_views else "")
            view, full = views[pin], flat[pin]
            body.append((f"``{pin}``", listed,
                         f"{view['slack']:.1f}", f"{full['slack']:.1f}", f"{full['slack'] - view['slack']:+.1f}",
                         f"{view['arrival']:.1f}", f"{full['arrival']:.1f}",
                         f"{view['slew']:.1f}", f"{full['slew']:.1f}"))
        header = [("Tile pin", "Worst in", "Views slack", "Flat slack", "Difference",
                   "Views arrival", "Flat arrival", "Views slew", "Flat slew")]

        # Summarize every pin timed in both
        both = [pin for pin, row in views.items()
                if row["direction"] == direction and row["slack"] != "-" and flat[pin]["slack"] != "-"]
        differences = [flat[pin]["slack"] - views[pin]["slack"] for pin in both]
        one_side = sorted(pin for pin, row in views.items() if row["direction"] == direction
                          and (row["slack"] == "-") != (flat[pin]["slack"] == "-"))
        heading = f"{title}, {check} at the {corner} corner"
        lines += [heading, "-" * len(heading), ""]
        lines += table(header, body)
        lines.append("")
        lines.append(f"{len(both)} tile pins are on a {check} path in both timings. Flat minus views slack "
                     f"runs from {min(differences):+.1f} to {max(differences):+.1f} ps, median "
                     f"{statistics.median(differences):+.1f} ps.")
        if one_side:
            lines.append(f"{len(one_side)} tile pins are on a {check} path in one timing only, first "
                         f"``{one_side[0]}``.")
        lines.append("")
        print(f"boundary join: {corner} {check} {title.lower()}: {len(chosen)} rows, worst flat "
              f"{flat[chosen[0]]['slack']:.1f} ps at {chosen[0]}, {len(one_side)} pins timed on one side only")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=pathlib.Path, help="folder of the sessions' tables")
    arguments = parser.parse_args()
    lines = []
    try:
        for corner, check in CHECKS:
            views = read_table(arguments.folder / f"views_{corner}.tsv", "views", corner, check)
            flat = read_table(arguments.folder / f"flat_{corner}.tsv", "flat", corner, check)
            lines += compare(views, flat, corner, check)
    except JoinError as error:
        print(f"BOUNDARY JOIN ERROR: {error}")
        return 1
    note = ("Slacks, arrivals and slews are in ps. Worst in marks the ten worst by flat (F) and by views (V) "
            "slack, and the difference is flat minus views. In flat timing the arrival and slew are taken at the leaf pin on the tile's side of the "
            "boundary net, its first load for an input and its driver for an output.")
    text = "\n".join([note, ""] + lines)
    (arguments.folder / "boundary.rst").write_text(text)
    print(text)
    print(f"BOUNDARY JOINED {arguments.folder / 'boundary.rst'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
