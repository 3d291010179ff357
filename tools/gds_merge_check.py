#!/usr/bin/env python3
"""Tile merge, row fill and well taps in the final GDS."""

import argparse
import collections
import os
import subprocess
import sys
import tempfile
import time

import klayout.db as db

WELL_LAYER = (1, 0)
KIT_GDS = "platforms/asap7/gds/asap7sc7p5t_28_{}_220121a.gds"
KIT_FLAVOURS = ("L", "R", "SL")
LIST = 10

DUMP_TCL = """\
read_db $::env(MERGE_ODB)
set block [ord::get_db_block]
set out [open $::env(MERGE_DUMP) w]
set core [$block getCoreArea]
puts $out "block\\t[$block getName]\\t[$block getDbUnitsPerMicron]"
puts $out "core\\t[$core xMin]\\t[$core yMin]\\t[$core xMax]\\t[$core yMax]"
foreach row [$block getRows] {
  set box [$row getBBox]
  puts $out "row\\t[$row getName]\\t[$box xMin]\\t[$box yMin]\\t[$box xMax]\\t[$box yMax]"
}
set masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![dict exists $masters [$master getName]]} {
    dict set masters [$master getName] 1
    puts $out "master\\t[$master getName]\\t[$master getType]\\t[$master getWidth]\\t[$master getHeight]"
  }
  set box [$inst getBBox]
  set halo [$inst getHalo]
  if {$halo eq "NULL"} {
    set keepout {0 0 0 0}
  } else {
    set keepout [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]
  }
  puts $out [join [list inst [$inst getName] [$master getName] [$inst getPlacementStatus] \\
    [$box xMin] [$box yMin] [$box xMax] [$box yMax] {*}$keepout] \\t]
}
puts $out "end"
close $out
"""


def say(text):
    print(f"gds merge: {text}", flush=True)


def um(value, layout):
    return f"{value * layout.dbu:.3f}"


def where(box, layout):
    return f"({um(box.left, layout)}, {um(box.bottom, layout)}) to ({um(box.right, layout)}, {um(box.top, layout)}) um"


class Findings:

    def __init__(self):
        self.items = collections.defaultdict(list)

    def add(self, part, text):
        self.items[part].append(text)
        say(f"DIFFERENCE [{part}] {text}")

    def count(self, part):
        return len(self.items[part])


def stop(text):
    print(f"gds merge: ERROR {text}", flush=True)
    sys.exit(2)


def read_gds(path, library=False):
    if not os.path.isfile(path):
        stop(f"missing input {path}")
    started = time.time()
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        stop(f"cannot read {path}: {error}")
    tops = layout.top_cells()
    if library:
        say(f"read {path}: {layout.cells()} cells")
        return layout
    if len(tops) != 1:
        stop(f"{path} has {len(tops)} top cells")
    say(f"read {path}: {layout.cells()} cells, top {tops[0].name}, dbu {layout.dbu} um, "
        f"{time.time() - started:.0f} s")
    return layout


def dump_odb(path, work):
    if not os.path.isfile(path):
        stop(f"missing input {path}")
    script = os.path.abspath(os.path.join(work, "dump.tcl"))
    with open(script, "w") as handle:
        handle.write(DUMP_TCL)
    output = os.path.abspath(os.path.join(work, os.path.basename(path) + ".tsv"))
    environment = dict(os.environ, MERGE_ODB=os.path.abspath(path), MERGE_DUMP=output)
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1", script],
                            env=environment, cwd=work, capture_output=True, text=True)
    if result.returncode or not os.path.isfile(output):
        stop(f"openroad failed on {path}:\n{result.stdout[-2000:]}{result.stderr[-2000:]}")

    # Parse rows, masters and instances
    design = {"rows": [], "masters": {}, "insts": []}
    complete = False
    with open(output) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            if kind == "block":
                design["name"], design["units"] = fields[1], int(fields[2])
            elif kind == "core":
                design["core"] = db.Box(*map(int, fields[1:5]))
            elif kind == "row":
                design["rows"].append((fields[1], db.Box(*map(int, fields[2:6]))))
            elif kind == "master":
                design["masters"][fields[1]] = (fields[2], int(fields[3]), int(fields[4]))
            elif kind == "inst":
                design["insts"].append((fields[1], fields[2], fields[3], db.Box(*map(int, fields[4:8])),
                                        tuple(map(int, fields[8:12]))))
            elif kind == "end":
                complete = True
            else:
                stop(f"unparsed line in {output}: {line.strip()}")
    if not complete or "core" not in design:
        stop(f"the dump of {path} is incomplete")
    say(f"read {path}: {design['name']}, {len(design['rows'])} rows, {len(design['insts'])} instances, "
        f"{len(design['masters'])} masters")
    return design


def layer_key(layout, index):
    info = layout.get_info(index)
    return (info.layer, info.datatype)


def local_shapes(layout, cell):
    shapes = {}
    for index in layout.layer_indexes():
        found = collections.Counter()
        for shape in cell.shapes(index).each():
            if shape.is_text():
                found[f"text {shape.text}"] += 1
            elif shape.is_box() or shape.is_polygon() or shape.is_path() or shape.is_simple_polygon():
                found[str(shape.polygon)] += 1
            else:
                found[f"other {shape}"] += 1
        if found:
            shapes[layer_key(layout, index)] = found
    return shapes


def local_instances(cell):
    found = collections.Counter()
    for inst in cell.each_inst():
        array = inst.cell_inst
        found[(inst.cell.name, str(array.trans), str(array.a), str(array.b), array.na, array.nb)] += 1
    return found


def merged_layer(layout, cell, key):
    index = layout.find_layer(*key)
    region = db.Region()
    if index is not None:
        region.insert(cell.shapes(index))
    return region


def compare_cell(first, first_cell, second, second_cell):
    """Class of the second cell against the first: same, doubled or a list of differences."""
    shapes_a, shapes_b = local_shapes(first, first_cell), local_shapes(second, second_cell)
    insts_a, insts_b = local_instances(first_cell), local_instances(second_cell)
    if shapes_a == shapes_b and insts_a == insts_b:
        return "same", []
    doubled = {key: collections.Counter({shape: 2 * count for shape, count in found.items()})
               for key, found in shapes_a.items()}
    if shapes_b == doubled and insts_a == insts_b:
        return "doubled", []
    notes = []
    for key in sorted(set(shapes_a) | set(shapes_b)):
        count_a = sum(shapes_a.get(key, {}).values())
        count_b = sum(shapes_b.get(key, {}).values())
        if shapes_a.get(key) != shapes_b.get(key):
            xor = merged_layer(first, first_cell, key) ^ merged_layer(second, second_cell, key)
            notes.append(f"layer {key[0]}/{key[1]} {count_a} against {count_b} shapes, "
                         f"XOR {xor.area() * second.dbu ** 2:.6f} um2")
    if insts_a != insts_b:
        names_a = collections.Counter(key[0] for key in insts_a.elements())
        names_b = collections.Counter(key[0] for key in insts_b.elements())
        changed = {name: (names_a.get(name, 0), names_b.get(name, 0))
                   for name in set(names_a) | set(names_b) if names_a.get(name) != names_b.get(name)}
        moved = sum((insts_a - insts_b).values())
        notes.append(f"{sum(insts_a.values())} against {sum(insts_b.values())} instances, "
                     f"{moved} not matched, counts changed {sorted(changed.items())[:LIST]}")
    return "differs", notes


def flat_counts(layout, cell, memo):
    if cell.cell_index() in memo:
        return memo[cell.cell_index()]
    counts = collections.Counter()
    for index in layout.layer_indexes():
        size = cell.shapes(index).size()
        if size:
            counts[layer_key(layout, index)] += size
    for inst in cell.each_inst():
        child = flat_counts(layout, inst.cell, memo)
        repeat = inst.cell_inst.size()
        for key, count in child.items():
            counts[key] += count * repeat
    memo[cell.cell_index()] = counts
    return counts


def flat_region(layout, cell, key):
    index = layout.find_layer(*key)
    if index is None:
        return db.Region()
    return db.Region(cell.begin_shapes_rec(index))


def placed_box(master_box, array):
    return [master_box.transformed(trans) for trans in array.each_trans()]


def gds_placements(layout, design):
    """Each top-level instance of a database master, as (master, placed box in GDS units)."""
    scale = round(1.0 / (design["units"] * layout.dbu))
    if abs(scale * design["units"] * layout.dbu - 1.0) > 1e-9:
        stop(f"database unit 1/{design['units']} um is no multiple of the GDS unit {layout.dbu} um")
    sizes = {name: db.Box(0, 0, width * scale, height * scale)
             for name, (kind, width, height) in design["masters"].items()}
    found = []
    for inst in layout.top_cell().each_inst():
        name = inst.cell.name
        if name in sizes:
            for box in placed_box(sizes[name], inst.cell_inst):
                found.append((name, box, inst))
    return scale, found


def tile_instances(top, top_design, tile_design, findings):
    """The GDS instance at each tile placement of the database, whatever its cell's name."""
    scale = round(1.0 / (top_design["units"] * top.dbu))
    wanted = {}
    for name, master, status, box, keepout in top_design["insts"]:
        if master == tile_design["name"]:
            wanted[(box.left * scale, box.bottom * scale, box.right * scale, box.top * scale)] = name
    if not wanted or tile_design["name"] not in top_design["masters"]:
        findings.add("a", f"the top's database places no {tile_design['name']}")
        return []
    kind, width, height = top_design["masters"][tile_design["name"]]
    size = db.Box(0, 0, width * scale, height * scale)
    found = collections.defaultdict(list)
    for inst in top.top_cell().each_inst():
        if inst.cell.bbox().width() < size.width() // 2:
            continue
        for box in placed_box(size, inst.cell_inst):
            key = (box.left, box.bottom, box.right, box.top)
            if key in wanted:
                found[wanted[key]].append(inst)
    placed = []
    for key, name in sorted(wanted.items(), key=lambda item: item[1]):
        if len(found[name]) != 1:
            findings.add("a", f"{name}: {len(found[name])} GDS cells placed at {where(db.Box(*key), top)}")
        else:
            placed.append((name, found[name][0]))
    return placed


def check_tile(tile, top, tiles, kit, findings):
    tile_top = tile.top_cell()
    if abs(tile.dbu - top.dbu) > 1e-12:
        findings.add("a", f"GDS units differ: tile {tile.dbu} um, top {top.dbu} um")
        return
    if top.cell(tile_top.name) is None:
        findings.add("a", f"the top's GDS has no cell {tile_top.name}")
        return

    # Find the cell at each tile placement of the database
    tile_cells = {}
    for name, inst in tiles:
        if inst.cell.name != tile_top.name:
            findings.add("a", f"{name} is placed as cell {inst.cell.name}, not {tile_top.name}")
        tile_cells.setdefault(inst.cell_index, []).append(name)
    say(f"{sum(len(names) for names in tile_cells.values())} tile placements in the database, "
        f"{len(tile_cells)} distinct GDS cells behind them")
    similar = [cell.name for cell in top.each_cell()
               if cell.name != tile_top.name and cell.name.startswith(tile_top.name)]
    if similar:
        findings.add("a", f"the top's GDS also holds {similar}")
    renamed = [cell.name for cell in top.each_cell() if "$" in cell.name]
    if renamed:
        findings.add("a", f"{len(renamed)} cells renamed on merge: {renamed[:LIST]}")

    # Compare the hierarchy below each tile cell
    for index, names in tile_cells.items():
        cell = top.cell(index)
        below_tile = {tile.cell(child).name for child in tile_top.called_cells()}
        below_top = {top.cell(child).name for child in cell.called_cells()}
        if below_tile != below_top:
            findings.add("a", f"{cell.name} ({', '.join(names)}): sub-cells only in the tile's GDS "
                              f"{sorted(below_tile - below_top)[:LIST]}, only in the top's "
                              f"{sorted(below_top - below_tile)[:LIST]}")
        else:
            say(f"{cell.name} ({', '.join(names)}): the same {len(below_tile)} sub-cells as the tile's GDS")

    # Compare every cell of the same name in both files
    classes = collections.defaultdict(list)
    names = sorted({cell.name for cell in tile.each_cell()} & {cell.name for cell in top.each_cell()})
    for name in names:
        verdict, notes = compare_cell(tile, tile.cell(name), top, top.cell(name))
        classes[verdict].append(name)
        for note in notes:
            findings.add("a", f"cell {name}: {note}")
    for index, placed in tile_cells.items():
        cell = top.cell(index)
        if cell.name != tile_top.name:
            verdict, notes = compare_cell(tile, tile_top, top, cell)
            classes[verdict].append(cell.name)
            for note in notes:
                findings.add("a", f"cell {cell.name} at {', '.join(placed)}: {note}")
    say(f"{len(names)} cells of the same name in both files: {len(classes['same'])} the same, "
        f"{len(classes['doubled'])} with every shape twice, {len(classes['differs'])} different")
    if classes["doubled"]:
        standard = [name for name in classes["doubled"] if name in kit]
        findings.add("a", f"{len(classes['doubled'])} cells of the tile's GDS hold each of their shapes exactly "
                          f"twice in the top's GDS, with the same geometry ({len(standard)} kit cells, "
                          f"{len(classes['doubled']) - len(standard)} others, e.g. "
                          f"{', '.join(sorted(classes['doubled'])[:4])})")

    # Compare the cells of both files against the kit's layouts
    for label, layout in (("tile", tile), ("top", top)):
        classes = collections.defaultdict(list)
        for cell in layout.each_cell():
            if cell.name in kit:
                verdict, notes = compare_cell(kit[cell.name][0], kit[cell.name][1], layout, cell)
                classes[verdict].append(cell.name)
                for note in notes:
                    findings.add("a", f"{label} cell {cell.name} against the kit: {note}")
        say(f"{label}: {sum(len(found) for found in classes.values())} kit cells, "
            f"{len(classes['same'])} the same as the kit's, {len(classes['doubled'])} with every shape twice, "
            f"{len(classes['differs'])} different")

    # Compare the flattened tile, layer by layer
    for index, placed in tile_cells.items():
        cell = top.cell(index)
        counts_tile = flat_counts(tile, tile_top, {})
        counts_top = flat_counts(top, cell, {})
        for key in sorted(set(counts_tile) | set(counts_top)):
            started = time.time()
            xor = flat_region(tile, tile_top, key) ^ flat_region(top, cell, key)
            area = xor.area() * top.dbu ** 2
            text = (f"flat {cell.name} layer {key[0]}/{key[1]}: {counts_tile.get(key, 0)} shapes in the tile's GDS, "
                    f"{counts_top.get(key, 0)} in the top's, XOR {area:.6f} um2")
            say(f"{text} ({time.time() - started:.0f} s)")
            if area > 0:
                findings.add("a", text)


def check_rows(layout, design, label, findings):
    say(f"part b: rows of {label}")
    if design["name"] != layout.top_cell().name:
        findings.add("b", f"{label}: the database is of {design['name']}, the GDS of {layout.top_cell().name}")
    scale, placements = gds_placements(layout, design)

    # Hold the GDS placements to the database's
    in_gds = collections.Counter((name, box.left, box.bottom, box.right, box.top) for name, box, inst in placements)
    in_db = collections.Counter((master, box.left * scale, box.bottom * scale, box.right * scale, box.top * scale)
                                for name, master, status, box, keepout in design["insts"])
    if in_gds != in_db:
        for key in list((in_db - in_gds).elements())[:LIST]:
            findings.add("b", f"{label}: {key[0]} at {where(db.Box(*key[1:]), layout)} is in the database only")
        for key in list((in_gds - in_db).elements())[:LIST]:
            findings.add("b", f"{label}: {key[0]} at {where(db.Box(*key[1:]), layout)} is in the GDS only")
        findings.add("b", f"{label}: {sum((in_db - in_gds).values())} placements in the database only, "
                          f"{sum((in_gds - in_db).values())} in the GDS only")
    else:
        say(f"{label}: the GDS holds the database's {len(design['insts'])} placements, master and place")

    # Cover each row with the placed cells
    blocks = {master for master, (kind, width, height) in design["masters"].items() if kind.startswith("BLOCK")}
    cells = db.Region()
    for name, box, inst in placements:
        if name not in blocks:
            cells.insert(box)
    cells.merge()
    rows = db.Region()
    heights = collections.Counter()
    for name, box in design["rows"]:
        rows.insert(box.transformed(db.ICplxTrans(scale)))
        heights[box.height()] += 1
    rows.merge()
    if not design["rows"]:
        findings.add("b", f"{label}: no rows in the database")
        return
    say(f"{label}: {len(design['rows'])} rows, heights {dict(heights)} nm, "
        f"{rows.area() * layout.dbu ** 2:.3f} um2 of row")
    gaps = rows - cells
    for polygon in list(gaps.each())[:LIST]:
        findings.add("b", f"{label}: row gap at {where(polygon.bbox(), layout)}")
    if gaps.is_empty():
        say(f"{label}: every row covered end to end by standard, tap and fill cells")
    else:
        findings.add("b", f"{label}: {gaps.count()} gaps, {gaps.area() * layout.dbu ** 2:.3f} um2")
    outside = cells - rows
    if not outside.is_empty():
        findings.add("b", f"{label}: {outside.count()} pieces of cells lie off the rows, first at "
                          f"{where(outside.bbox(), layout)}")

    # List the core outside rows and macro keep-outs
    core = db.Region(design["core"].transformed(db.ICplxTrans(scale)))
    kept = db.Region()
    for name, master, status, box, keepout in design["insts"]:
        if master in blocks:
            left, bottom, right, top = keepout
            kept.insert(db.Box(box.left - left, box.bottom - bottom, box.right + right, box.top + top)
                        .transformed(db.ICplxTrans(scale)))

    # Leave out the slivers that row ends on the site grid leave beside the keep-outs
    free = core - rows - kept
    half_row = max(heights) * scale // 2 + 1
    wide = free.sized(-half_row).sized(half_row) & free
    pieces = sorted(wide.decompose_convex_to_region(db.Polygon.PO_vertical).each(),
                    key=lambda polygon: (polygon.bbox().left, polygon.bbox().bottom))
    say(f"{label}: {free.area() * layout.dbu ** 2:.3f} um2 of core lies outside rows and macro keep-outs, "
        f"{wide.area() * layout.dbu ** 2:.3f} um2 of it in {len(pieces)} areas at least a row high and wide")
    for polygon in pieces:
        box = polygon.bbox()
        say(f"{label}: no row in {where(box, layout)}, {um(box.width(), layout)} x {um(box.height(), layout)} um")


def well_of(layout, cell, cache):
    if cell.cell_index() not in cache:
        index = layout.find_layer(*WELL_LAYER)
        cache[cell.cell_index()] = db.Region(cell.begin_shapes_rec(index)) if index is not None else db.Region()
    return cache[cell.cell_index()]


def tap_masters(design):
    return {name for name, (kind, width, height) in design["masters"].items() if kind == "CORE_WELLTAP"}


def cell_wells(layout, parent, taps, skip):
    """Merged n-well of a cell and the n-well of its tap instances, leaving out the children indexed in skip."""
    cache = {}
    wells, tap_wells = db.Region(), db.Region()
    index = layout.find_layer(*WELL_LAYER)
    if index is not None:
        wells.insert(parent.shapes(index))
    tap_count = 0
    for inst in parent.each_inst():
        if inst.cell_index in skip:
            continue
        cell = inst.cell
        shapes = well_of(layout, cell, cache)
        if shapes.is_empty():
            continue
        for trans in inst.cell_inst.each_cplx_trans():
            placed = shapes.transformed(trans)
            wells.insert(placed)
            if cell.name in taps:
                tap_wells.insert(placed)
                tap_count += 1
    wells.merge()
    return wells, tap_wells, tap_count


def check_wells(tile, top, tile_design, top_design, tiles, findings):
    say("part c: n-wells and taps")
    if tile.find_layer(*WELL_LAYER) is None or top.find_layer(*WELL_LAYER) is None:
        findings.add("c", f"no n-well layer {WELL_LAYER[0]}/{WELL_LAYER[1]} in a GDS")
        return

    # Tap the tile's pieces with its own taps, in its own GDS and in the top's
    tile_taps = tap_masters(tile_design)
    tile_wells, tile_tap_wells, tile_tap_count = cell_wells(tile, tile.top_cell(), tile_taps, set())
    untapped = tile_wells.not_overlapping(tile_tap_wells)
    say(f"tile: {tile_wells.count()} n-well pieces, {tile_tap_count} taps ({', '.join(sorted(tile_taps))}), "
        f"{untapped.count()} pieces reach no tap")
    for polygon in list(untapped.each())[:LIST]:
        findings.add("c", f"tile: untapped n-well at {where(polygon.bbox(), tile)}")
    outline = tile.top_cell().bbox()
    if not (tile_wells - db.Region(outline)).is_empty():
        findings.add("c", f"tile: n-well outside the tile's outline {where(outline, tile)}")
    in_top = {}
    for name, inst in tiles:
        if inst.cell_index not in in_top:
            wells, tap_wells, tap_count = cell_wells(top, inst.cell, tile_taps, set())
            untapped = wells.not_overlapping(tap_wells)
            say(f"top: cell {inst.cell.name}: {wells.count()} n-well pieces, {tap_count} taps, "
                f"{untapped.count()} pieces reach no tap inside the cell")
            if not untapped.is_empty():
                findings.add("c", f"top: cell {inst.cell.name}: {untapped.count()} n-well pieces reach no tap "
                                  f"inside the cell, first at {where(untapped.bbox(), top)} in the cell")
            xor = wells ^ tile_wells
            if not xor.is_empty():
                findings.add("c", f"top: cell {inst.cell.name}: its n-well differs from the tile's GDS by "
                                  f"{xor.area() * top.dbu ** 2:.6f} um2")
            in_top[inst.cell_index] = (wells, tap_wells)

    # Tap the top's own pieces with the top's own taps
    top_taps = tap_masters(top_design)
    top_wells, top_tap_wells, top_tap_count = cell_wells(top, top.top_cell(), top_taps, set(in_top))
    untapped = top_wells.not_overlapping(top_tap_wells)
    say(f"top, own rows: {top_wells.count()} n-well pieces, {top_tap_count} taps "
        f"({', '.join(sorted(top_taps))}), {untapped.count()} pieces reach no tap")
    for polygon in list(untapped.each())[:LIST]:
        findings.add("c", f"top: untapped n-well at {where(polygon.bbox(), top)}")

    # Look for n-well across each tile's outline
    outlines = db.Region([inst.bbox() for name, inst in tiles])
    placed_wells, placed_taps = db.Region(), db.Region()
    for name, inst in tiles:
        wells, tap_wells = in_top[inst.cell_index]
        placed_wells.insert(wells.transformed(inst.cplx_trans))
        placed_taps.insert(tap_wells.transformed(inst.cplx_trans))
    placed_wells.merge()
    touching = top_wells.interacting(outlines)
    if not touching.is_empty():
        findings.add("c", f"top: {touching.count()} n-well pieces of the top's rows touch or cross a tile outline, "
                          f"first at {where(touching.bbox(), top)}")
    joined = top_wells.interacting(placed_wells)
    if not joined.is_empty():
        findings.add("c", f"top: {joined.count()} n-well pieces of the top's rows abut a tile's n-well")
    reach = round(5.0 / top.dbu)
    gaps = []
    for other in (placed_wells, outlines):
        pairs = top_wells.separation_check(other, reach)
        nearest = min((pair.distance() for pair in pairs.each()), default=None)
        gaps.append("none within 5 um" if nearest is None else f"{um(nearest, top)} um")
    say(f"top: nearest top n-well to a tile's n-well {gaps[0]}, to a tile outline {gaps[1]}")

    # Merge every level and sort the pieces by the taps that reach them
    flat = db.Region(top.top_cell().begin_shapes_rec(top.find_layer(*WELL_LAYER)))
    flat.merge()
    inside = flat.inside(outlines)
    say(f"top, all levels: {flat.count()} n-well pieces, {inside.count()} of them inside tile outlines")
    unreached = flat.not_overlapping(top_tap_wells)
    say(f"top, all levels: {unreached.count()} pieces reached by no tap of the top's own level, "
        f"{unreached.inside(outlines).count()} of them inside tile outlines")
    for name, inst in tiles:
        pieces = db.Region([polygon for polygon in unreached.each() if polygon.bbox().inside(inst.bbox())])
        if pieces.is_empty():
            continue
        boxes = [polygon.bbox() for polygon in pieces.each()]
        centres = sorted({um(box.center().x, top) for box in boxes})
        low = min(box.center().y for box in boxes)
        high = max(box.center().y for box in boxes)
        reached = pieces.overlapping(placed_taps).count()
        say(f"top: {name}: {len(boxes)} such pieces, centres at x {', '.join(centres)} um, "
            f"y {um(low, top)} to {um(high, top)} um, {reached} reached by taps inside the tile")
        if reached != len(boxes):
            findings.add("c", f"top: {name}: {len(boxes) - reached} n-well pieces reach no tap at any level")
    if not unreached.outside(outlines).is_empty():
        findings.add("c", f"top: {unreached.outside(outlines).count()} pieces outside the tiles reach no top tap")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-gds", default="build/dvs_top/final/dvs_top.gds")
    parser.add_argument("--tile-gds", default="build/dvs_tile/final/dvs_tile.gds")
    parser.add_argument("--top-odb", default="build/dvs_top/final/dvs_top.odb")
    parser.add_argument("--tile-odb", default="build/dvs_tile/final/dvs_tile.odb")
    parser.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), KIT_GDS),
                        help="the kit's cell GDS, {} for the threshold flavour")
    parser.add_argument("--work", help="folder for the database dumps (default: a temporary one)")
    args = parser.parse_args()
    started = time.time()

    # Read the inputs
    tile = read_gds(args.tile_gds)
    top = read_gds(args.top_gds)
    kit = {}
    for flavour in KIT_FLAVOURS:
        layout = read_gds(args.kit.format(flavour), library=True)
        for cell in layout.each_cell():
            kit[cell.name] = (layout, cell)
    with tempfile.TemporaryDirectory() as scratch:
        work = args.work or scratch
        os.makedirs(work, exist_ok=True)
        tile_design = dump_odb(args.tile_odb, work)
        top_design = dump_odb(args.top_odb, work)

    findings = Findings()
    say("part a: the tile cell in the top's GDS against the tile's own GDS")
    tiles = tile_instances(top, top_design, tile_design, findings)
    check_tile(tile, top, tiles, kit, findings)
    check_rows(tile, tile_design, "tile", findings)
    check_rows(top, top_design, "top", findings)
    check_wells(tile, top, tile_design, top_design, tiles, findings)

    # Report each part
    titles = {
        "a": "tile cell the same as the tile's GDS",
        "b": "every row filled",
        "c": "n-wells tapped, none across a tile outline",
    }
    for part, title in titles.items():
        count = findings.count(part)
        say(f"part {part}, {title}: {'PASS' if count == 0 else f'FAIL, {count} differences'}")
    say(f"{time.time() - started:.0f} s")
    if any(findings.count(part) for part in titles):
        say("FAIL")
        sys.exit(1)
    say("PASS")


if __name__ == "__main__":
    main()
