#!/usr/bin/env python3
# Spoiled hand-off views for the view check

import argparse
import os
import re
import subprocess
import sys
import tempfile

CHECK = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "tools", "check_views.py")
SUPPLIES = ("VDD", "VSS")


def read(path):
    with open(path) as file:
        return file.read()


def first_signal_pin(lef):
    for match in re.finditer(r"^  PIN (\S+)\n((?:.*\n)*?)  END \1$", lef, re.M):
        if "USE POWER" not in match.group(2) and "USE GROUND" not in match.group(2):
            return match
    raise ValueError("no signal pin in the LEF")


def drop_lef_pin(lef):
    match = first_signal_pin(lef)
    return lef[:match.start()] + lef[match.end() + 1:]


def rename_lef_pin(lef):
    match = first_signal_pin(lef)
    name = match.group(1)
    return lef[:match.start()] + match.group(0).replace(name, name + "_spare") + lef[match.end():]


def unblock_top_layer(lef):
    obs = lef.index("  OBS\n")
    layers = re.findall(r"LAYER (M\d+) ;", lef[obs:lef.index("  END\n", obs)])
    top = max(layers, key=lambda layer: int(layer[1:]))
    block = re.compile(rf"(\n    LAYER {top} ;\n(?:     RECT [^\n]*\n)+)")
    return lef[:obs] + block.sub("\n", lef[obs:], count=1)


def move_lef_pin_inward(lef):
    match = first_signal_pin(lef)
    size = re.search(r"SIZE ([0-9.]+) BY ([0-9.]+) ;", lef)
    middle = f"{float(size.group(1)) / 2:.3f} {float(size.group(2)) / 2:.3f} " \
             f"{float(size.group(1)) / 2 + 0.024:.3f} {float(size.group(2)) / 2 + 0.024:.3f}"
    pin = re.sub(r"RECT\s+[0-9. ]+;", f"RECT  {middle} ;", match.group(0))
    return lef[:match.start()] + pin + lef[match.end():]


def rename_liberty_pin(liberty):
    match = re.search(r'pin\("([a-z_]+)"\)', liberty)
    return liberty.replace(match.group(0), f'pin("{match.group(1)}_spare")', 1)


def drop_limits(liberty):
    return re.sub(r"\n\s*max_transition : [^;]*;", "", liberty)


def drop_supply_port(netlist):
    netlist = re.sub(r",\n\s*VDD\)", ")", netlist, count=1)
    return re.sub(r"\n inout VDD;", "", netlist, count=1)


def drop_netlist_port(netlist):
    return re.sub(r"\n input (\w+);", "", netlist, count=1)


def write_small_gds(path, name):
    import klayout.db as db
    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell(name)
    cell.shapes(layout.layer(1, 0)).insert(db.Box(0, 0, 1000, 1000))
    layout.write(path)
    return 1


# Rewrite the GDS with its top cell's supply labels changed
def change_supply_labels(source, target, change):
    import klayout.db as db
    layout = db.Layout()
    layout.read(source)
    top = layout.top_cell()
    changed = 0
    for index in layout.layer_indexes():
        for shape in list(top.shapes(index).each(db.Shapes.STexts)):
            if shape.text.string in SUPPLIES:
                changed += change(shape, top.bbox())
    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    layout.write(target, options)
    return changed


def drop_label(shape, box):
    shape.delete()
    return 1


def move_label_outside(shape, box):
    import klayout.db as db
    if shape.text.string != SUPPLIES[0]:
        return 0
    shape.text = db.Text(shape.text.string, db.Trans(box.p1 - db.Vector(1000, 1000)))
    return 1


def swap_label(shape, box):
    other = {SUPPLIES[0]: SUPPLIES[1], SUPPLIES[1]: SUPPLIES[0]}
    text = shape.text
    text.string = other[text.string]
    shape.text = text
    return 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", help="a hand-off folder that the check has read")
    parser.add_argument("check_args", nargs=argparse.REMAINDER, help="-- then the check's options")
    args = parser.parse_args()
    check_args = [arg for arg in args.check_args if arg != "--"]
    design = check_args[check_args.index("--design") + 1]
    good = os.path.abspath(args.folder)

    def run(folder):
        result = subprocess.run([sys.executable, CHECK, folder, *check_args], capture_output=True, text=True)
        fails = [line for line in result.stdout.splitlines() if " FAIL " in line]
        return result.returncode, fails, result.stdout + result.stderr

    # Spoil one view a case
    # Each case names the view, the spoiler and the words that a new FAIL line
    # must hold, since the base set may fail already.
    lef, netlist, lvs, gds = f"{design}.lef", f"{design}.v", f"{design}.lvs.v", f"{design}.gds"
    slow, fast = f"{design}_slow.lib", f"{design}_fast.lib"
    cases = [
        ("LEF pin missing", lef, lambda path: drop_lef_pin(read(path)), "pins of the netlist missing"),
        ("LEF pin renamed", lef, lambda path: rename_lef_pin(read(path)), "not in the netlist"),
        ("LEF top layer unblocked", lef, lambda path: unblock_top_layer(read(path)), "obstructions on"),
        ("LEF pin off its edge", lef, lambda path: move_lef_pin_inward(read(path)), "off the"),
        ("Liberty pin renamed", slow, lambda path: rename_liberty_pin(read(path)), "pins of the netlist missing"),
        ("Liberty of the wrong corner", slow, lambda path: read(os.path.join(good, fast)), "nom_voltage"),
        ("Liberty without slew limits", slow, lambda path: drop_limits(read(path)), "without max_transition"),
        ("LVS netlist without VDD", lvs, lambda path: drop_supply_port(read(path)), "ports of the netlist missing"),
        ("netlist port dropped", netlist, lambda path: drop_netlist_port(read(path)), "not in the netlist"),
        ("SPEF empty", f"{design}.spef", lambda path: "", "empty"),
        ("shift SDC missing", f"{design}.shift.sdc", None, "missing"),
        ("GDS of another cell", gds, lambda source, target: write_small_gds(target, design + "_other"), "top cells"),
        ("GDS without supply labels", gds,
         lambda source, target: change_supply_labels(source, target, drop_label), "label on the"),
        ("GDS supply label off its strap", gds,
         lambda source, target: change_supply_labels(source, target, move_label_outside), "lies on no"),
        ("GDS supply labels swapped", gds,
         lambda source, target: change_supply_labels(source, target, swap_label), "not of"),
    ]

    code, base_fails, output = run(good)
    print(f"bad views: base {good}: exit {code}, {len(base_fails)} FAIL lines")
    for line in base_fails:
        print(f"bad views:   base {line}")

    caught = 0
    for title, view, spoil, words in cases:
        with tempfile.TemporaryDirectory(prefix="bad_views_") as folder:
            for name in os.listdir(good):
                if os.path.isfile(os.path.join(good, name)) and name != view:
                    os.symlink(os.path.join(good, name), os.path.join(folder, name))
            target = os.path.join(folder, view)
            if view == gds:
                if spoil(os.path.join(good, view), target) == 0:
                    print(f"bad views: {title}: MISS, the spoiler left {view} unchanged")
                    continue
            elif spoil is not None:
                text = spoil(os.path.join(good, view))
                if text == read(os.path.join(good, view)) and text:
                    print(f"bad views: {title}: MISS, the spoiler left {view} unchanged")
                    continue
                with open(target, "w") as file:
                    file.write(text)
            code, fails, output = run(folder)
        new = [line for line in fails if line not in base_fails]
        hit = code != 0 and any(words in line for line in new)
        caught += hit
        print(f"bad views: {title}: exit {code}, {'caught' if hit else 'MISS'}")
        for line in new[:3]:
            print(f"bad views:   {line}")
        if not hit and code == 0:
            print(output)

    print(f"bad views: {caught} of {len(cases)} spoiled sets failed the check for their fault")
    sys.exit(0 if caught == len(cases) else 1)


if __name__ == "__main__":
    main()
