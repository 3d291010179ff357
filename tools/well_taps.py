#!/usr/bin/env python3
"""Well tap check on a GDS, through every level of its hierarchy."""

import argparse
import sys

import klayout.db as db

WELL_LAYER = (1, 0)
TAP_PREFIX = "TAPCELL_"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--top", help="top cell (default: the layout's only top cell)")
    parser.add_argument("--list", type=int, default=10, help="untapped pieces to print")
    args = parser.parse_args()

    # Read the layout
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top) if args.top else layout.top_cell()
    if top is None:
        sys.exit(f"well taps: no top cell {args.top} in {args.gds}")
    print(f"well taps: {args.gds}, top cell {top.name}")

    # Merge the n-well of every level
    well = db.Region(top.begin_shapes_rec(layout.layer(*WELL_LAYER)))
    well.merge()
    if well.is_empty():
        sys.exit("well taps: no n-well shapes on layer 1/0")

    # Collect the tap cells of every level, each as its placed outline
    taps = db.Region()
    iterator = top.begin_instances_rec()
    while not iterator.at_end():
        cell = layout.cell(iterator.inst_cell().cell_index())
        if cell.name.startswith(TAP_PREFIX):
            taps.insert(cell.bbox().transformed(iterator.trans() * iterator.inst_trans()))
        iterator.next()
    print(f"well taps: {well.count()} n-well pieces, {taps.count()} tap cells")

    # Report the pieces that no tap touches
    untapped = well.not_interacting(taps)
    for index, polygon in enumerate(untapped.each()):
        if index >= args.list:
            break
        box = polygon.bbox()
        print(f"well taps: untapped piece at ({box.left * layout.dbu:.3f}, {box.bottom * layout.dbu:.3f}) um, "
              f"{box.width() * layout.dbu:.3f} x {box.height() * layout.dbu:.3f} um")
    if untapped.count() or taps.is_empty():
        print(f"well taps: FAIL, {untapped.count()} of {well.count()} n-well pieces reach no tap")
        sys.exit(1)
    print(f"well taps: PASS, every one of {well.count()} n-well pieces reaches a tap")


if __name__ == "__main__":
    main()
