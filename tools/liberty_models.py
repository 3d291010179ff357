#!/usr/bin/env python3
# Cell models from Liberty

import argparse
import glob
import gzip
import itertools
import os
import re
import sys

LIBERTY_FOLDER = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}


class ModelError(Exception):
    pass


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


# Read one cell group
# The timing and power tables are most of the text and are dropped before
# the group is split into tokens.
TABLE = re.compile(r"\b(values|index_\d)\s*\([^)]*\)\s*;")
UNTERMINATED = re.compile(r"^(\s*\w+\s*:[^;{}\n]*?)\s*$", re.M)
TOKEN = re.compile(r'\s*("(?:[^"\\]|\\.)*"|[{}():;,]|[^\s{}():;,"]+)')


def tokens(text):
    text = text.replace("\\\n", " ")
    text = UNTERMINATED.sub(r"\1;", text)
    position = 0
    while True:
        match = TOKEN.match(text, position)
        if not match:
            if text[position:].strip():
                raise ModelError(f"unreadable Liberty text near {text[position:position + 40]!r}")
            return
        position = match.end()
        yield match.group(1)


def parse_group(stream, kind, args):
    group = Group(kind, args)
    while True:
        name = next(stream)
        if name == "}":
            return group
        mark = next(stream)
        if mark == ":":
            value = []
            for item in stream:
                if item == ";":
                    break
                value.append(item)
            group.attributes[name] = " ".join(value).strip('"')
        elif mark == "(":
            items = []
            for item in stream:
                if item == ")":
                    break
                if item != ",":
                    items.append(item.strip('"'))
            end = next(stream)
            if end == "{":
                group.groups.append(parse_group(stream, name, items))
            elif end != ";":
                raise ModelError(f"unexpected {end!r} after {name}")
        else:
            raise ModelError(f"unexpected {mark!r} after {name}")


def cell_text(text, name):
    start = text.find(f"cell ({name})")
    if start < 0:
        return None
    depth = 0
    for match in re.finditer(r"[{}]", text[start:]):
        depth += 1 if match.group() == "{" else -1
        if depth == 0:
            return text[start:start + match.end()]
    raise ModelError(f"{name}: group is not closed")


def read_cells(names, folder=LIBERTY_FOLDER, corner="TT"):
    found = {}
    wanted = set(names)
    files = sorted(glob.glob(os.path.join(folder, f"asap7sc7p5t_*_{corner}_nldm_*.lib*")))
    if not files:
        raise ModelError(f"no {corner} Liberty files in {folder}")
    for flavour in sorted({name.rsplit("_", 1)[-1] for name in wanted}):
        vt = FLAVOURS.get(flavour)
        if vt is None:
            continue
        for path in files:
            if f"_{vt}_" not in os.path.basename(path):
                continue
            remaining = [name for name in wanted if name.endswith("_" + flavour) and name not in found]
            if not remaining:
                break
            opener = gzip.open if path.endswith(".gz") else open
            with opener(path, "rt") as handle:
                text = handle.read()
            for name in remaining:
                body = cell_text(text, name)
                if body is None:
                    continue
                body = TABLE.sub("", body)
                stream = tokens(body)
                assert next(stream) == "cell" and next(stream) == "("
                next(stream)
                next(stream)
                next(stream)
                found[name] = (parse_group(stream, "cell", [name]), path)
    return found


# Translate a Liberty expression
# Liberty binds ' and ! first, then ^, then * & and juxtaposition, then + |.
EXPRESSION = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'*&+|^()])")


def translate(text, known):
    items = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = EXPRESSION.match(text, position)
        if not match:
            raise ModelError(f"unreadable function {text!r}")
        items.append(match.group(1))
        position = match.end()
        while position < len(text) and text[position].isspace():
            position += 1
    index = 0

    def peek():
        return items[index] if index < len(items) else None

    def take():
        nonlocal index
        index += 1
        return items[index - 1]

    def starts_operand(item):
        return item is not None and (item in "(!01" or item[0].isalpha() or item[0] == "_")

    def primary():
        item = take()
        if item == "(":
            inner = either()
            if take() != ")":
                raise ModelError(f"unbalanced function {text!r}")
            result = inner
        elif item == "!":
            result = f"(~{primary()})"
            return result
        elif item in ("0", "1"):
            result = f"1'b{item}"
        elif item in known:
            result = item
        else:
            raise ModelError(f"unknown name {item!r} in function {text!r}")
        while peek() == "'":
            take()
            result = f"(~{result})"
        return result

    def exclusive():
        result = primary()
        while peek() == "^":
            take()
            result = f"({result} ^ {primary()})"
        return result

    def both():
        result = exclusive()
        while peek() in ("*", "&") or starts_operand(peek()):
            if peek() in ("*", "&"):
                take()
            result = f"({result} & {exclusive()})"
        return result

    def either():
        result = both()
        while peek() in ("+", "|"):
            take()
            result = f"({result} | {both()})"
        return result

    result = either()
    if index != len(items):
        raise ModelError(f"trailing text in function {text!r}")
    return result


# Expand a level-sensitive state table over 0, 1 and x inputs
# An input at x takes each row that either value would take. Where they give
# different next states the state goes to x, unless one of them is to hold
# and the state already has the other's value.
def state_table(group, pins, node):
    inputs = group.args[0].split()
    states = group.args[1].split()
    if states != [node]:
        raise ModelError(f"state table on {states}, only one internal node is modelled")
    rows = []
    for row in group.attributes["table"].split(","):
        fields = [field.split() for field in row.split(":")]
        if len(fields) != 3 or len(fields[0]) != len(inputs) or len(fields[2]) != 1:
            raise ModelError(f"unreadable state table row {row!r}")
        for symbol in fields[0]:
            if symbol not in ("L", "H", "-"):
                raise ModelError(f"state table symbol {symbol!r} is not modelled")
        if fields[1] != ["-"]:
            raise ModelError(f"state table row {row!r} depends on the state, which is not modelled")
        rows.append((fields[0], fields[1], fields[2][0]))

    def next_state(levels):
        for row_inputs, _, outcome in rows:
            if all(symbol == "-" or symbol == level for symbol, level in zip(row_inputs, levels)):
                return outcome
        raise ModelError(f"state table has no row for {levels}")

    lines = ["  always @* begin", f"    case ({{{', '.join(inputs)}}})"]
    for values in itertools.product("01x", repeat=len(inputs)):
        choices = [["L"] if value == "0" else ["H"] if value == "1" else ["L", "H"] for value in values]
        outcomes = {next_state(levels) for levels in itertools.product(*choices)}
        if outcomes == {"N"}:
            lines.append(f"      {len(inputs)}'b{''.join(values)}: ;")
            continue
        if len(outcomes) == 2 and "N" in outcomes and outcomes - {"N"} <= {"L", "H"}:
            level = "1'b0" if "L" in outcomes else "1'b1"
            action = f"if ({node} !== {level}) {node} = 1'bx;"
        elif len(outcomes) > 1:
            action = f"{node} = 1'bx;"
        else:
            outcome = outcomes.pop()
            action = {"L": f"{node} = 1'b0;", "H": f"{node} = 1'b1;", "X": f"{node} = 1'bx;"}.get(outcome)
            if action is None:
                raise ModelError(f"state table outcome {outcome!r} is not modelled")
        lines.append(f"      {len(inputs)}'b{''.join(values)}: {action}")
    lines += [f"      default: {node} = 1'bx;", "    endcase", "  end"]
    return lines


# Model a flip-flop or latch group, with its clear and preset
def storage(group, known, edge):
    first, second = (group.args + [""])[:2]
    lines = [f"  reg {first};"]
    if second:
        lines.append(f"  wire {second} = ~{first};")
    known.update({first, second} - {""})
    clear = group.attributes.get("clear")
    preset = group.attributes.get("preset")
    if clear and preset and group.attributes.get("clear_preset_var1") not in ("L", "H"):
        raise ModelError(f"clear and preset together with {group.attributes.get('clear_preset_var1')!r} are not modelled")
    both = {"L": "1'b0", "H": "1'b1"}.get(group.attributes.get("clear_preset_var1"), "1'bx")
    if edge:
        lines.append(f"  wire {first}_clock = {translate(group.attributes['clocked_on'], known)};")
        events = [f"posedge {first}_clock"]
        update = f"{first} <= {translate(group.attributes['next_state'], known)};"
    else:
        enable = translate(group.attributes["enable"], known)
        data = translate(group.attributes["data_in"], known)
        lines.append(f"  wire {first}_enable = {enable};")
        lines.append(f"  wire {first}_data = {data};")
        events = ["*"]
        update = (f"if ({first}_enable === 1'b1) {first} = {first}_data; "
                  f"else if ({first}_enable !== 1'b0 && {first} !== {first}_data) {first} = 1'bx;")
    branches = []
    assign = "<=" if edge else "="
    if clear and preset:
        lines.append(f"  wire {first}_clear = {translate(clear, known)};")
        lines.append(f"  wire {first}_preset = {translate(preset, known)};")
        branches.append(f"if ({first}_clear && {first}_preset) {first} {assign} {both};")
    if clear:
        if not preset:
            lines.append(f"  wire {first}_clear = {translate(clear, known)};")
        branches.append(f"if ({first}_clear) {first} {assign} 1'b0;")
    if preset:
        if not clear:
            lines.append(f"  wire {first}_preset = {translate(preset, known)};")
        branches.append(f"if ({first}_preset) {first} {assign} 1'b1;")
    if edge:
        events += [f"posedge {first}_{kind}" for kind, present in (("clear", clear), ("preset", preset)) if present]
    sensitivity = "*" if not edge else " or ".join(events)
    body = " else ".join(branches + ([update] if not branches else [f"begin {update} end"]))
    lines.append(f"  always @({sensitivity}) {body}")
    return lines


def model(cell):
    name = cell.args[0]
    pins = {}
    for pin in cell.find("pin"):
        direction = pin.attributes.get("direction")
        if direction not in ("input", "output", "internal"):
            raise ModelError(f"{name}: pin {pin.args[0]} has direction {direction!r}")
        if "three_state" in pin.attributes:
            raise ModelError(f"{name}: three-state pin {pin.args[0]} is not modelled")
        pins[pin.args[0]] = pin
    for kind in ("bus", "bundle"):
        if cell.find(kind):
            raise ModelError(f"{name}: {kind} groups are not modelled")
    ports = [pin for pin in pins if pins[pin].attributes["direction"] != "internal"]
    if not any(pins[pin].attributes["direction"] == "output" for pin in ports):
        raise ModelError(f"{name}: no output pin")
    lines = [f"module {name} ({', '.join(ports)});"]
    for pin in ports:
        lines.append(f"  {pins[pin].attributes['direction']} {pin};")
    known = set(ports)

    # State
    for group in cell.find("ff"):
        lines += storage(group, known, edge=True)
    for group in cell.find("latch"):
        lines += storage(group, known, edge=False)
    for group in cell.find("statetable"):
        node = next((pin for pin in pins if pins[pin].attributes["direction"] == "internal"), None)
        if node is None:
            raise ModelError(f"{name}: state table without an internal node")
        lines.append(f"  reg {node};")
        known.add(node)
        lines += state_table(group, pins, node)
    for kind in ("ff_bank", "latch_bank", "test_cell"):
        if cell.find(kind):
            raise ModelError(f"{name}: {kind} groups are not modelled")

    # Outputs
    for pin in ports:
        attributes = pins[pin].attributes
        if attributes["direction"] != "output":
            continue
        function = attributes.get("function", attributes.get("state_function"))
        if function is None:
            raise ModelError(f"{name}: output {pin} has no function")
        lines.append(f"  assign {pin} = {translate(function, known)};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def write_models(names, output, folder=LIBERTY_FOLDER, corner="TT"):
    cells = read_cells(names, folder, corner)
    missing = sorted(set(names) - set(cells))
    if missing:
        raise ModelError("unknown cell type: " + ", ".join(missing))
    with open(output, "w") as handle:
        handle.write(f"// Generated by tools/liberty_models.py from the {corner} Liberty files\n\n")
        for name in sorted(names):
            cell, path = cells[name]
            handle.write(f"// {os.path.basename(path)}\n")
            handle.write(model(cell) + "\n")
    return cells


def main():
    parser = argparse.ArgumentParser(description="Write behavioural Verilog models of ASAP7 cells from Liberty")
    parser.add_argument("cells", nargs="+")
    parser.add_argument("--output", required=True)
    parser.add_argument("--liberty", default=LIBERTY_FOLDER)
    parser.add_argument("--corner", default="TT")
    options = parser.parse_args()
    try:
        write_models(options.cells, options.output, options.liberty, options.corner)
    except ModelError as error:
        print(f"liberty_models: {error}", file=sys.stderr)
        return 1
    print(f"liberty_models: {len(options.cells)} models in {options.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
