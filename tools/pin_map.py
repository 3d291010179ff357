#!/usr/bin/env python3
# Pin map picture of the top

import argparse
import re
import struct
import sys
import zlib

import klayout.db as db
import klayout.lay as lay

# Draw each pin group as one bar with its label
WEST = ("cand_*, clk, rst_n", re.compile(r"^(cand_|clk$|rst_n$)"))
EAST = ("pair_*", re.compile(r"^pair_"))
COLOURS = {"outline": 0x404040, "tile": 0x6a8fc8, "sram": 0x9a9a9a, "west": 0xd9822b,
           "east": 0x3c9d4e, "south": 0xc0392b, "scan": 0x8e44ad, "text": 0x000000}
LAYERS = {name: number for number, name in enumerate(COLOURS, start=1)}


def read_def(path):
    with open(path) as file:
        text = file.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    pins = {}
    section = text[text.index("\nPINS"):text.index("END PINS")]
    for match in re.finditer(r"- (\S+) \+ NET .*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", section, re.S):
        pins[match.group(1)] = (int(match.group(2)) / units, int(match.group(3)) / units)
    macros = []
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for match in re.finditer(r"- (\S+) (dvs_tile|fakeram\S*) .*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", section):
        macros.append((match.group(1), match.group(2), int(match.group(3)) / units, int(match.group(4)) / units))
    return die, pins, macros


def read_sizes(lefs):
    sizes = {}
    for path in lefs:
        with open(path) as file:
            text = file.read()
        for match in re.finditer(r"^MACRO (\S+)\s*$(?:(?!END \1).)*?SIZE ([0-9.]+) BY ([0-9.]+)", text, re.S | re.M):
            sizes[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    return sizes


def clusters(points, gap):
    groups = []
    for point in sorted(points):
        if not groups or point - groups[-1][-1] > gap:
            groups.append([])
        groups[-1].append(point)
    return groups


# Add a comment chunk after the header, so the picture names its generator
def mark_generated(path, comment):
    with open(path, "rb") as file:
        data = file.read()
    if data[:8] != b"\x89PNG\r\n\x1a\n":
        sys.exit(f"pin map: {path} is not a PNG")
    header_end = 8 + 8 + struct.unpack(">I", data[8:12])[0] + 4
    body = b"Comment\x00" + comment.encode()
    chunk = struct.pack(">I", len(body)) + b"tEXt" + body + struct.pack(">I", zlib.crc32(b"tEXt" + body))
    with open(path, "wb") as file:
        file.write(data[:header_end] + chunk + data[header_end:])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", help="the routed top's DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="LEFs of the tile and the SRAMs")
    parser.add_argument("--output", required=True)
    parser.add_argument("--width", type=int, default=1000)
    args = parser.parse_args()

    die, pins, macros = read_def(args.def_file)
    sizes = read_sizes(args.lef)
    width, height = die[2], die[3]
    print(f"pin map: die {width:g} x {height:g} um, {len(pins)} pins, {len(macros)} macros")

    view = lay.LayoutView()
    index = view.create_layout(False)
    layout = view.cellview(index).layout()
    layout.dbu = 0.001
    top = layout.create_cell("pin_map")
    layer = {name: layout.layer(number, 0) for name, number in LAYERS.items()}
    um = lambda value: int(round(value * 1000))

    def box(name, x1, y1, x2, y2):
        top.shapes(layer[name]).insert(db.Box(um(x1), um(y1), um(x2), um(y2)))

    def label(text, x, y, size, halign=db.HAlign.HAlignCenter, valign=db.VAlign.VAlignCenter, rotation=db.Trans.R0):
        item = db.Text(text, db.Trans(rotation, um(x), um(y)))
        item.size = um(size)
        item.halign = halign
        item.valign = valign
        top.shapes(layer["text"]).insert(item)

    # Draw the outline, tiles and SRAMs
    box("outline", 0, 0, width, height)
    for name, master, x, y in macros:
        if master not in sizes:
            sys.exit(f"pin map: no LEF size for {master}")
        w, h = sizes[master]
        kind = "tile" if master == "dvs_tile" else "sram"
        box(kind, x, y, x + w, y + h)
        if kind == "tile":
            label(name, x + w / 2, y + h / 2, 9)
        else:
            words = name.split(".")
            text = "ring" if words[0] == "u_ring" else f"{words[1][2:]} {words[0][-1].upper()}"
            label(text, x + w / 2, y + h / 2, 5, rotation=db.Trans.R90)

    # Draw the west and east groups
    bar = 6.0
    for edge, (text, pattern) in (("west", WEST), ("east", EAST)):
        ys = [pins[name][1] for name in pins if pattern.match(name)]
        x = -bar if edge == "west" else width
        box(edge, x, min(ys), x + bar, max(ys))
        side = -bar - 2 if edge == "west" else width + bar + 2
        label(f"{text}, {len(ys)} pins on M4", side, (min(ys) + max(ys)) / 2, 7,
              db.HAlign.HAlignRight if edge == "west" else db.HAlign.HAlignLeft)
        print(f"pin map: {edge}: {text}, {len(ys)} pins from y {min(ys):.1f} to {max(ys):.1f} um")

    # Draw the south groups, the scan chains at each channel and the east head's ports
    south = [name for name, (x, y) in pins.items() if y < 1.0]
    for group in clusters([pins[name][0] for name in south], 10.0):
        names = [name for name in south if group[0] <= pins[name][0] <= group[-1]]
        chains = sorted({int(re.search(r"\[(\d+)\]", name).group(1)) for name in names if name.startswith("scan_")
                         and "[" in name})
        only_scan = all(name.startswith("scan_") for name in names)
        kind = "scan" if only_scan else "south"
        x1, x2 = group[0], max(group[-1], group[0] + bar)
        box(kind, x1, -bar, x2, 0)
        runs = []
        for chain in chains:
            if runs and chain == runs[-1][1] + 1:
                runs[-1][1] = chain
            else:
                runs.append([chain, chain])
        chain_text = ", ".join(f"{a}-{b}" if a != b else f"{a}" for a, b in runs)
        if only_scan:
            text = f"scan chains {chain_text}"
            label("scan chains", (x1 + x2) / 2, -bar - 3, 7, db.HAlign.HAlignCenter, db.VAlign.VAlignTop)
            label(chain_text, (x1 + x2) / 2, -bar - 13, 7, db.HAlign.HAlignCenter, db.VAlign.VAlignTop)
        else:
            text = f"l1a_*, ro_*, sts_flags, scan_en, scan chains {chain_text}"
            label("l1a_*, ro_*, sts_flags,", x1, -bar - 3, 7, db.HAlign.HAlignLeft, db.VAlign.VAlignTop)
            label(f"scan_en, scan chains {chain_text}", x1, -bar - 13, 7, db.HAlign.HAlignLeft, db.VAlign.VAlignTop)
        print(f"pin map: south: {len(names)} pins from x {group[0]:.1f} to {group[-1]:.1f} um, {text}")

    # Render the picture
    view.cellview(index).cell = top
    for name, number in LAYERS.items():
        properties = lay.LayerPropertiesNode()
        properties.source = f"{number}/0@{index + 1}"
        properties.frame_color = COLOURS[name]
        properties.fill_color = COLOURS[name]
        properties.dither_pattern = 1 if name in ("outline",) else 0
        properties.width = 2 if name == "outline" else 1
        if name == "outline":
            properties.dither_pattern = 1
        view.insert_layer(view.end_layers(), properties)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-font", "1")
    view.set_config("apply-text-trans", "true")
    view.set_config("default-text-size", "7")
    view.set_config("text-color", "#000000")
    view.max_hier()
    label("south edge: every pin on M5", width / 2, -bar - 28, 7, db.HAlign.HAlignCenter, db.VAlign.VAlignTop)
    target = db.DBox(-200, -50, width + 190, height + 10)
    ratio = target.height() / target.width()
    view.save_image_with_options(args.output, args.width, int(args.width * ratio), 0, 2, 0, target, False)
    mark_generated(args.output, f"Generated by tools/pin_map.py from {args.def_file}")
    print(f"pin map: wrote {args.output}, {args.width} x {int(args.width * ratio)} pixels")


if __name__ == "__main__":
    main()
