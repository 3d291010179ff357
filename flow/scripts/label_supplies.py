# Supply labels of a hand-off GDS

import argparse
import os
import re
import sys

import klayout.db as db

KIT = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7")
NET_PROPERTY = 1


def say(text):
    print(f"label supplies: {text}", flush=True)


def stop(text):
    say(f"error: {text}")
    sys.exit(1)


# Read a metal's drawing and label layers from the kit's layer map
def kit_layers(metal):
    path = os.path.join(KIT, "KLayout/asap7.lyt")
    with open(path) as file:
        pairs = dict(re.findall(r"'([\w.]+) : (\d+/\d+)'", file.read()))
    if metal not in pairs or f"{metal}.LABEL" not in pairs:
        stop(f"{path} maps no {metal} and {metal}.LABEL layers")
    return [db.LayerInfo(*map(int, pairs[name].split("/"))) for name in (metal, f"{metal}.LABEL")]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("input")
    parser.add_argument("output")
    parser.add_argument("--design", required=True)
    parser.add_argument("--layer", required=True, help="metal of the supply straps or pins, such as M6")
    parser.add_argument("--supplies", nargs="+", default=["VDD", "VSS"])
    args = parser.parse_args()

    metal_info, label_info = kit_layers(args.layer)
    say(f"{args.layer} is {metal_info}, its labels {label_info}")

    layout = db.Layout()
    layout.read(args.input)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.design]:
        stop(f"{args.input} has top cells {tops}, expected [{args.design}]")
    top = layout.top_cell()
    metal = layout.find_layer(metal_info)
    if metal is None:
        stop(f"{args.input} has no {args.layer} shapes ({metal_info})")
    label = layout.layer(label_info)
    say(f"read {args.input}, top cell {top.name}")

    for net in args.supplies:

        # Collect the net's shapes in the top cell
        # The flow's DEF reader gives each routed shape its net name as GDS
        # property 1, so the shapes are found by name, not by position.
        shapes = [shape for shape in top.shapes(metal).each()
                  if not shape.is_text() and shape.property(NET_PROPERTY) == net]
        if not shapes:
            stop(f"no {args.layer} shape of {net} in {top.name}")

        # Keep a label that lies on the net already
        present = [shape.text for shape in top.shapes(label).each(db.Shapes.STexts) if shape.text.string == net]
        kept = [text for text in present if any(shape.polygon.inside(text.trans.disp) for shape in shapes)]
        if kept:
            where = kept[0].trans.disp.to_dtype(layout.dbu)
            say(f"{net}: kept the label at ({where.x:g}, {where.y:g}) um on {len(shapes)} {args.layer} shapes of the net")
            continue

        # Label the centre of the net's largest shape
        shapes.sort(key=lambda shape: (-shape.bbox().area(), shape.bbox().left, shape.bbox().bottom))
        for shape in shapes:
            centre = shape.bbox().center()
            if shape.polygon.inside(centre):
                break
        else:
            stop(f"no {args.layer} shape of {net} holds its own centre")
        top.shapes(label).insert(db.Text(net, db.Trans(centre)))
        where = centre.to_dtype(layout.dbu)
        box = shape.dbbox()
        say(f"{net}: labelled at ({where.x:g}, {where.y:g}) um on the {args.layer} shape "
            f"({box.left:g}, {box.bottom:g}) to ({box.right:g}, {box.top:g}) um, one of {len(shapes)}")

    # Write through a temporary file, so a failed run leaves no output
    temporary = args.output + ".part"
    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    layout.write(temporary, options)
    os.replace(temporary, args.output)
    say(f"wrote {args.output}")


if __name__ == "__main__":
    main()
