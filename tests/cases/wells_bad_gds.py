#!/usr/bin/env python3
"""Broken copies of the top's GDS for the merge check."""

import argparse
import sys

import klayout.db as db

WELL_LAYER = (1, 0)


def own_tile(layout, top, name):
    """Give the last tile placement its own copy of the tile cell, named as a merge clash would name it."""
    tile = layout.cell(name)
    placements = sorted((inst for inst in top.each_inst() if inst.cell_index == tile.cell_index()),
                        key=lambda inst: (inst.bbox().bottom, inst.bbox().left))
    if not placements:
        sys.exit(f"bad gds: no placement of {name}")
    copy = layout.cell(layout.add_cell(f"{name}$1"))
    copy.copy_shapes(tile)
    copy.copy_instances(tile)
    placements[-1].cell_index = copy.cell_index()
    print(f"bad gds: {name} at {placements[-1].dbbox().p1} um now {copy.name}")
    return copy


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mode", choices=["tap", "piece", "filler"])
    parser.add_argument("output")
    parser.add_argument("--gds", default="build/dvs_top/final/dvs_top.gds")
    parser.add_argument("--tile", default="dvs_tile")
    parser.add_argument("--tap", default="TAPCELL_ASAP7_75t_L")
    parser.add_argument("--filler", default="FILLER_ASAP7_75t_R")
    parser.add_argument("--near", type=float, nargs=2, default=(141.0, 80.0), help="filler place, um")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    print(f"bad gds: read {args.gds}")

    # Take one tap out of one tile copy
    if args.mode == "tap":
        copy = own_tile(layout, top, args.tile)
        tap = next(inst for inst in copy.each_inst() if inst.cell.name == args.tap)
        print(f"bad gds: {args.tap} at {tap.dcplx_trans.disp} um in {copy.name} removed")
        tap.delete()

    # Take every tap of one n-well piece out of one tile copy
    if args.mode == "piece":
        copy = own_tile(layout, top, args.tile)
        well = layout.find_layer(*WELL_LAYER)
        pieces = db.Region(copy.begin_shapes_rec(well)).merged()
        taps = [inst for inst in copy.each_inst() if inst.cell.name == args.tap]
        tap_well = db.Region(layout.cell(args.tap).begin_shapes_rec(well))
        piece = db.Region(next(pieces.interacting(tap_well.transformed(taps[0].cplx_trans)).each()))
        removed = [inst for inst in taps if not (tap_well.transformed(inst.cplx_trans) & piece).is_empty()]
        print(f"bad gds: {len(removed)} {args.tap} of the n-well piece at {piece.bbox().to_dtype(layout.dbu)} um "
              f"in {copy.name} removed")
        for inst in removed:
            inst.delete()

    # Take out the top-level filler nearest a place
    if args.mode == "filler":
        point = db.DPoint(*args.near)
        fillers = [inst for inst in top.each_inst() if inst.cell.name == args.filler]
        if not fillers:
            sys.exit(f"bad gds: no top-level {args.filler}")
        nearest = min(fillers, key=lambda inst: inst.dbbox().center().distance(point))
        print(f"bad gds: {args.filler} at {nearest.dbbox().p1} um removed")
        nearest.delete()

    layout.write(args.output)
    print(f"bad gds: wrote {args.output}")


if __name__ == "__main__":
    main()
