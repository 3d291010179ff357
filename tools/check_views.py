#!/usr/bin/env python3
# Hand-off view check

import argparse
import fnmatch
import glob
import gzip
import os
import re
import sys

KIT = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7")
NET_PROPERTY = 1
CORNER_TAGS = {"slow": "SS", "typical": "TT", "fast": "FF"}


class Check:
    def __init__(self, design, supplies):
        self.design = design
        self.supplies = supplies
        self.problems = []

    def say(self, text):
        print(f"check views: {self.design}: {text}", flush=True)

    def fail(self, view, text):
        self.problems.append(f"{view}: {text}")
        self.say(f"FAIL {view}: {text}")

    def compare(self, view, what, found, expected):
        missing = sorted(set(expected) - set(found))
        extra = sorted(set(found) - set(expected))
        if missing:
            self.fail(view, f"{len(missing)} {what} of the netlist missing, first {missing[:5]}")
        if extra:
            self.fail(view, f"{len(extra)} {what} not in the netlist, first {extra[:5]}")
        return not missing and not extra


def bits(name, msb, lsb):
    if msb is None:
        return [name]
    step = 1 if lsb >= msb else -1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def layer_range(text):
    match = re.fullmatch(r"M(\d+)-M(\d+)", text)
    if match:
        return {f"M{index}" for index in range(int(match.group(1)), int(match.group(2)) + 1)}
    return {text}


# Read the ports and instances of the design's module
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);", re.M)
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}


def read_netlist(path, design):
    with open(path) as file:
        text = file.read()
    start = re.search(rf"^module\s+{re.escape(design)}\s*\(", text, re.M)
    if not start:
        raise ValueError(f"no module {design}")
    end = text.find("endmodule", start.end())
    body = text[start.end():end]
    ports = {}
    for direction, msb, lsb, names in PORT.findall(body):
        for name in names.split(","):
            for bit in bits(name.strip(), int(msb) if msb else None, int(lsb) if lsb else None):
                ports[bit] = direction
    instances = {}
    for cell, name in INSTANCE.findall(body):
        if cell not in KEYWORDS:
            instances[name.rstrip()] = cell
    return ports, instances


# Read the macro's size, pins and blocked layers
def read_lef(path, design):
    with open(path) as file:
        lines = file.read().split("\n")
    macro = None
    size = None
    pins = {}
    blocked = set()
    pin = None
    section = None
    layer = None
    for line in lines:
        words = line.replace(";", " ").split()
        if not words:
            continue
        key = words[0]
        if key == "MACRO":
            macro = words[1]
        elif macro != design:
            continue
        elif key == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif key == "PIN" and section is None:
            pin = {"direction": None, "use": "SIGNAL", "shapes": []}
            pins[words[1]] = pin
            section = "pin"
        elif key == "OBS":
            section = "obs"
        elif key == "END" and len(words) == 1 and section == "obs":
            section = None
        elif key == "END" and section == "pin" and len(words) == 2 and words[1] in pins:
            section = None
        elif key == "DIRECTION" and section == "pin":
            pin["direction"] = words[1].lower()
        elif key == "USE" and section == "pin":
            pin["use"] = words[1]
        elif key == "LAYER":
            layer = words[1]
            if section == "obs":
                blocked.add(layer)
        elif key == "RECT" and section == "pin":
            pin["shapes"].append((layer, *map(float, words[-4:])))
    if macro is None or size is None:
        raise ValueError(f"no MACRO {design} with a SIZE")
    return size, pins, blocked


# Read the library's attributes and the cell's pins
# The tables are dropped before the text is split into tokens.
TABLE = re.compile(r"\b(values|index_\d)\s*\([^)]*\)\s*;", re.S)
TOKEN = re.compile(r'\s*("(?:[^"\\]|\\.)*"|[{}():;,]|[^\s{}():;,"]+)')


def liberty_tokens(text):
    text = TABLE.sub("", text.replace("\\\n", " "))
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    position = 0
    tokens = []
    while True:
        match = TOKEN.match(text, position)
        if not match:
            if text[position:].strip():
                raise ValueError(f"unreadable Liberty text near {text[position:position + 40]!r}")
            return tokens
        position = match.end()
        tokens.append(match.group(1).strip('"'))


def read_liberty(path, design):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as file:
        tokens = liberty_tokens(file.read())
    library = {"name": None, "attributes": {}, "pins": {}, "cell": False}
    stack = []
    index = 0
    while index < len(tokens):
        token = tokens[index]
        following = tokens[index + 1] if index + 1 < len(tokens) else ""
        if token == "}":
            stack.pop()
            index += 1
        elif following == "(":
            close = tokens.index(")", index)
            args = [value for value in tokens[index + 2:close] if value != ","]
            if close + 1 < len(tokens) and tokens[close + 1] == "{":
                stack.append((token, args[0] if args else ""))
                kinds = [kind for kind, _ in stack]
                if kinds == ["library"]:
                    library["name"] = args[0]
                if kinds == ["library", "cell"] and args[0] == design:
                    library["cell"] = True
                if kinds[-1] == "pin" and ("cell", design) in stack:
                    library["pins"].setdefault(args[0], {})
                index = close + 2
            else:
                index = close + 2 if close + 1 < len(tokens) and tokens[close + 1] == ";" else close + 1
        elif following == ":":
            value = tokens[index + 2]
            if len(stack) == 1:
                library["attributes"][token] = value
            elif stack and stack[-1][0] == "pin" and ("cell", design) in stack:
                library["pins"][stack[-1][1]][token] = value
            index += 4 if index + 3 < len(tokens) and tokens[index + 3] == ";" else 3
        else:
            index += 1
    if stack:
        raise ValueError("unbalanced braces")
    return library


def kit_voltage(corner):
    tag = CORNER_TAGS[corner]
    paths = sorted(glob.glob(f"{KIT}/lib/NLDM/asap7sc7p5t_INVBUF_RVT_{tag}_nldm_*.lib*"))
    if not paths:
        raise ValueError(f"no {tag} buffer library in the kit")
    with gzip.open(paths[0], "rt") if paths[0].endswith(".gz") else open(paths[0]) as file:
        match = re.search(r"nom_voltage\s*:\s*([0-9.]+)", file.read())
    if not match:
        raise ValueError(f"no nom_voltage in {paths[0]}")
    return float(match.group(1))


# Read the design name and ports, and count the nets
def read_spef(path):
    names = {}
    ports = []
    design = None
    nets = 0
    section = None
    with open(path) as file:
        for line in file:
            if line.startswith("*D_NET"):
                nets += 1
                section = "nets"
                continue
            if section == "nets":
                continue
            words = line.split()
            if not words:
                continue
            if words[0] == "*DESIGN":
                design = words[1].strip('"')
            elif words[0] in ("*NAME_MAP", "*PORTS"):
                section = words[0]
            elif words[0].startswith("*") and section == "*NAME_MAP" and len(words) == 2:
                names[words[0]] = words[1]
            elif section == "*PORTS" and len(words) >= 2 and words[1] in ("I", "O", "B"):
                ports.append(names.get(words[0], words[0]).replace("\\", ""))
            elif words[0].startswith("*") and words[0] not in names:
                section = None
    return design, ports, nets


def check_netlist(check, path, design):
    ports, instances = read_netlist(path, design)
    if not ports:
        check.fail(os.path.basename(path), "no ports")
    check.say(f"{os.path.basename(path)}: {len(ports)} ports, {len(instances)} instances")
    return ports, instances


def check_lvs_netlist(check, path, design, ports, instances, supplies):
    view = os.path.basename(path)
    lvs_ports, lvs_instances = read_netlist(path, design)
    expected = dict(ports)
    expected.update({supply: "inout" for supply in supplies})
    check.compare(view, "ports", lvs_ports, expected)
    check.compare(view, "instances", lvs_instances, instances)
    for name, direction in lvs_ports.items():
        if name in expected and expected[name] != direction:
            check.fail(view, f"port {name} is {direction}, the netlist's is {expected[name]}")
    check.say(f"{view}: {len(lvs_ports)} ports with {', '.join(supplies)}, {len(lvs_instances)} instances")


def check_lef(check, path, design, ports, supplies, pin_layers, pin_edges, blocked_layers):
    view = os.path.basename(path)
    size, pins, blocked = read_lef(path, design)
    signals = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    power = {name for name, pin in pins.items() if pin["use"] in ("POWER", "GROUND")}
    check.compare(view, "pins", signals, ports)
    check.compare(view, "supply pins", power, supplies)

    # Hold the pins to their layers and edges
    width, height = size
    edges = {"west": lambda s: s[1] <= 1e-6, "east": lambda s: s[3] >= width - 1e-6,
             "south": lambda s: s[2] <= 1e-6, "north": lambda s: s[4] >= height - 1e-6}
    off_layer = []
    off_edge = []
    for name, pin in signals.items():
        if name in ports and pin["direction"] != ports[name]:
            check.fail(view, f"pin {name} is {pin['direction']}, the netlist's port is {ports[name]}")
        if not pin["shapes"]:
            check.fail(view, f"pin {name} has no shape")
        if any(shape[0] not in pin_layers for shape in pin["shapes"]):
            off_layer.append(name)
        if not any(edges[edge](shape) for shape in pin["shapes"] for edge in pin_edges):
            off_edge.append(name)
    if off_layer:
        check.fail(view, f"{len(off_layer)} pins off {'/'.join(sorted(pin_layers))}, first {off_layer[:5]}")
    if off_edge:
        check.fail(view, f"{len(off_edge)} pins off the {'/'.join(pin_edges)} edges, first {off_edge[:5]}")

    # Match the obstructions to the routed layers
    routing = {layer for layer in blocked if re.fullmatch(r"M\d+", layer)}
    if routing != blocked_layers:
        check.fail(view, f"obstructions on {sorted(routing, key=lambda x: int(x[1:]))}, "
                         f"expected {sorted(blocked_layers, key=lambda x: int(x[1:]))}")
    layers = sorted({shape[0] for pin in signals.values() for shape in pin["shapes"]})
    check.say(f"{view}: {width:g} x {height:g} um, {len(signals)} pins on {'/'.join(layers)}, "
              f"supplies {'/'.join(sorted(power))}, obstructions {'/'.join(sorted(routing, key=lambda x: int(x[1:])))}")


def check_liberty(check, path, design, corner, ports):
    view = os.path.basename(path)
    library = read_liberty(path, design)
    if library["name"] != f"{design}_{corner}":
        check.fail(view, f"library {library['name']}, expected {design}_{corner}")
    if not library["cell"]:
        check.fail(view, f"no cell {design}")
        return
    voltage = float(library["attributes"].get("nom_voltage", "nan"))
    expected_voltage = kit_voltage(corner)
    if abs(voltage - expected_voltage) > 1e-6:
        check.fail(view, f"nom_voltage {voltage:g} V, the kit's {CORNER_TAGS[corner]} corner is {expected_voltage:g} V")
    pins = library["pins"]
    supplies = sorted(set(pins) & set(check.supplies))
    if supplies:
        check.fail(view, f"supplies {', '.join(supplies)} are signal pins of direction "
                         f"{'/'.join(sorted({str(pins[name].get('direction')) for name in supplies}))}, not pg_pin groups")
    check.compare(view, "pins", {name: pin for name, pin in pins.items() if name not in supplies}, ports)
    for name, attributes in pins.items():
        if name in ports and attributes.get("direction") != ports[name]:
            check.fail(view, f"pin {name} is {attributes.get('direction')}, the netlist's port is {ports[name]}")
    inputs = [name for name, attributes in pins.items()
              if attributes.get("direction") == "input" and name not in supplies]
    no_capacitance = [name for name in inputs if "capacitance" not in pins[name]]
    no_limit = [name for name in inputs if "max_transition" not in pins[name]]
    if no_capacitance:
        check.fail(view, f"{len(no_capacitance)} inputs without capacitance, first {no_capacitance[:5]}")
    if no_limit:
        check.fail(view, f"{len(no_limit)} of {len(inputs)} inputs without max_transition, first {no_limit[:5]}")
    limits = sorted({pins[name]["max_transition"] for name in inputs if name not in no_limit})
    check.say(f"{view}: {len(pins) - len(supplies)} pins at {voltage:g} V, {len(inputs)} inputs, "
              f"max_transition {', '.join(limits) if limits else 'none'}")


def check_spef(check, path, design, ports):
    view = os.path.basename(path)
    name, spef_ports, nets = read_spef(path)
    if name != design:
        check.fail(view, f"design {name}, expected {design}")
    check.compare(view, "ports", spef_ports, ports)
    if nets == 0:
        check.fail(view, "no net")
    check.say(f"{view}: {len(spef_ports)} ports, {nets} nets")


def check_sdc(check, path):
    view = os.path.basename(path)
    with open(path) as file:
        text = file.read()
    if not re.search(r"^\s*create_clock\b", text, re.M):
        check.fail(view, "no create_clock")
    check.say(f"{view}: {len(text.splitlines())} lines")


# Read a metal's drawing and label layers from the kit's layer map
def kit_layers(metal):
    path = os.path.join(KIT, "KLayout/asap7.lyt")
    with open(path) as file:
        pairs = dict(re.findall(r"'([\w.]+) : (\d+/\d+)'", file.read()))
    if metal not in pairs or f"{metal}.LABEL" not in pairs:
        raise ValueError(f"{path} maps no {metal} and {metal}.LABEL layers")
    return [tuple(map(int, pairs[name].split("/"))) for name in (metal, f"{metal}.LABEL")]


# Find each supply's label on a shape of its metal in the top cell
# The flow's DEF reader gives each routed shape its net name as property 1. A
# label on a shape named for another net fails, and one on unnamed shapes alone,
# such as a via cell's, passes.
def check_supply_labels(check, view, layout, db, supplies, metal_name):
    (metal_layer, metal_type), (label_layer, label_type) = kit_layers(metal_name)
    where = f"label layer {label_layer}/{label_type}"
    metal = layout.find_layer(metal_layer, metal_type)
    label = layout.find_layer(label_layer, label_type)
    if metal is None:
        check.fail(view, f"no {metal_name} layer {metal_layer}/{metal_type} to hold the supply labels")
        return
    top = layout.top_cell()
    texts = [] if label is None else [shape.text for shape in top.shapes(label).each(db.Shapes.STexts)]
    found = []
    for supply in supplies:
        labels = [text for text in texts if text.string == supply]
        if not labels:
            check.fail(view, f"no {supply} label on the {metal_name} {where} in {top.name}")
            continue
        on_net = []
        shorted = False
        for text in labels:
            point = text.trans.disp
            position = point.to_dtype(layout.dbu)
            nets = set()
            unnamed = 0
            search = db.Box(point, point).enlarged(1)
            shapes = top.begin_shapes_rec_touching(metal, search)
            while not shapes.at_end():
                shape = shapes.shape()
                if shape.polygon is not None and shape.polygon.transformed(shapes.trans()).inside(point):
                    if shape.property(NET_PROPERTY) is None:
                        unnamed += 1
                    else:
                        nets.add(shape.property(NET_PROPERTY))
                shapes.next()
            if nets - {supply}:
                check.fail(view, f"{supply} label at ({position.x:g}, {position.y:g}) um lies on "
                                 f"{metal_name} of {'/'.join(sorted(nets - {supply}))}, not of {supply}")
                shorted = True
            elif nets or unnamed:
                on_net.append(position)
        if on_net and not shorted:
            found.append(f"{supply} at ({on_net[0].x:g}, {on_net[0].y:g}) um")
        elif not shorted:
            position = labels[0].trans.disp.to_dtype(layout.dbu)
            check.fail(view, f"{supply} label at ({position.x:g}, {position.y:g}) um lies on no {metal_name} shape")
    if found:
        check.say(f"{view}: supply labels {', '.join(found)} on {metal_name} shapes, {where}")


def check_gds(check, path, design, instances, empty_cells, supply_layer):
    view = os.path.basename(path)
    try:
        import klayout.db as db
    except ImportError:
        check.fail(view, "the klayout module is missing, so the layout can't be read")
        return
    layout = db.Layout()
    layout.read(path)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [design]:
        check.fail(view, f"top cells {tops}, expected [{design}]")
    names = {cell.name for cell in layout.each_cell()}
    masters = set(instances.values())
    missing = sorted(masters - names)
    if missing:
        check.fail(view, f"{len(missing)} cells of the netlist have no layout cell, first {missing[:5]}")
    empty = sorted(master for master in masters & names if layout.cell(master).bbox().empty())
    allowed = [master for master in empty if any(fnmatch.fnmatch(master, pattern) for pattern in empty_cells)]
    if set(empty) - set(allowed):
        check.fail(view, f"empty layout cells {sorted(set(empty) - set(allowed))}")
    if allowed:
        check.say(f"{view}: note: cells left empty as allowed: {', '.join(allowed)}")
    box = layout.top_cell().dbbox() if len(tops) == 1 else None
    check.say(f"{view}: top cell {'/'.join(tops)}, {len(names)} cells"
              + (f", {box.width():g} x {box.height():g} um" if box else ""))
    if len(tops) == 1:
        check_supply_labels(check, view, layout, db, check.supplies, supply_layer)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("--design", required=True)
    parser.add_argument("--corners", nargs="+", default=["slow", "typical", "fast"])
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--supplies", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--pin-layers", nargs="+", required=True)
    parser.add_argument("--pin-edges", nargs="+", required=True, choices=["west", "east", "south", "north"])
    parser.add_argument("--blocked-layers", required=True, help="routing layers to be blocked, such as M1-M6")
    parser.add_argument("--empty-cells", nargs="*", default=[], help="layout cells that may be empty")
    parser.add_argument("--supply-layer", required=True, help="metal whose label layer names the supplies, such as M6")
    args = parser.parse_args()

    check = Check(args.design, args.supplies)
    design = args.design
    folder = args.folder
    views = {"netlist": f"{design}.v", "lvs": f"{design}.lvs.v", "lef": f"{design}.lef",
             "gds": f"{design}.gds", "spef": f"{design}.spef"}
    views.update({f"lib_{corner}": f"{design}_{corner}.lib" for corner in args.corners})
    views.update({f"sdc_{mode}": f"{design}.{mode}.sdc" for mode in args.modes})

    # Find every view, and none empty
    present = {}
    for key, name in views.items():
        path = os.path.join(folder, name)
        if not os.path.isfile(path):
            check.fail(name, "missing")
        elif os.path.getsize(path) == 0:
            check.fail(name, "empty")
        else:
            present[key] = path
    check.say(f"{len(present)} of {len(views)} views in {folder}")

    # Compare each view with the netlist's ports
    if "netlist" not in present:
        check.fail(views["netlist"], "no netlist to compare the other views with")
    else:
        steps = []
        try:
            ports, instances = check_netlist(check, present["netlist"], design)
            steps.append(("lvs", lambda path: check_lvs_netlist(check, path, design, ports, instances, args.supplies)))
            steps.append(("lef", lambda path: check_lef(check, path, design, ports, args.supplies,
                                                        set(args.pin_layers), args.pin_edges,
                                                        layer_range(args.blocked_layers))))
            for corner in args.corners:
                steps.append((f"lib_{corner}",
                              lambda path, corner=corner: check_liberty(check, path, design, corner, ports)))
            steps.append(("spef", lambda path: check_spef(check, path, design, ports)))
            for mode in args.modes:
                steps.append((f"sdc_{mode}", lambda path: check_sdc(check, path)))
            steps.append(("gds", lambda path: check_gds(check, path, design, instances, args.empty_cells,
                                                        args.supply_layer)))
        except (ValueError, OSError) as error:
            check.fail(views["netlist"], f"unreadable: {error}")
        for key, step in steps:
            if key not in present:
                continue
            try:
                step(present[key])
            except (ValueError, OSError, IndexError, KeyError) as error:
                check.fail(views[key], f"unreadable: {error}")

    if check.problems:
        check.say(f"FAIL, {len(check.problems)} problems in {len(views)} views")
        sys.exit(1)
    check.say(f"PASS, {len(views)} views agree with the netlist")


if __name__ == "__main__":
    main()
