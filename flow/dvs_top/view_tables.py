"""Tile view constraint tables"""

import argparse
import os
import re
import sys

GROUP = re.compile(r"^(\s*)(\w+)\s*\(([^()]*)\)\s*\{\s*$")
CLOSE = re.compile(r"^\s*\}\s*$")
SIMPLE = re.compile(r"^(\s*)(\w+)\s*:\s*(\S(?:.*\S)?)\s*;?\s*$")
COMPLEX = re.compile(r"^(\s*)(\w+)\s*\((.*)\)\s*;\s*$")
NUMBER = re.compile(r"^-?\d+(\.\d*)?([eE][-+]?\d+)?$")
TEMPLATE = "constrained_transition"
SUPPLIES = ('"VDD"', '"VSS"')


class ViewError(Exception):
    pass


def classify(line, where):
    if not line.strip():
        return ("blank",)
    match = GROUP.match(line)
    if match:
        return ("group", match.group(1), match.group(2), match.group(3).strip())
    if CLOSE.match(line):
        return ("close",)
    match = COMPLEX.match(line)
    if match:
        return ("complex", match.group(1), match.group(2), match.group(3).strip())
    match = SIMPLE.match(line)
    if match:
        return ("simple", match.group(1), match.group(2), match.group(3).rstrip(";").strip())
    raise ViewError(f"{where}: unparsed line: {line.rstrip()}")


# Read one model file, every line of which must parse
def read_view(path):
    try:
        with open(path) as file:
            lines = file.read().split("\n")
    except OSError as error:
        raise ViewError(f"cannot read {path}: {error.strerror}")
    if lines and lines[-1] == "":
        lines.pop()
    kinds = []
    depth = 0
    for number, line in enumerate(lines, 1):
        kind = classify(line, f"{path}:{number}")
        if kind[0] == "group":
            depth += 1
        elif kind[0] == "close":
            depth -= 1
            if depth < 0:
                raise ViewError(f"{path}:{number}: unbalanced closing brace")
        kinds.append(kind)
    if depth != 0 or not lines:
        raise ViewError(f"{path}: ends inside {depth} open groups (truncated?)")
    if not kinds[0][0] == "group" or kinds[0][2] != "library":
        raise ViewError(f"{path}:1: not a library group")
    return lines, kinds


def scalar_value(text, where):
    match = re.fullmatch(r'"\s*([^",]+?)\s*"', text)
    if not match or not NUMBER.match(match.group(1)):
        raise ViewError(f"{where}: constraint value is not one number: {text}")
    return match.group(1)


# Read one point's derate shifts: pin, setup shift, hold shift, in ps
def read_shifts(path):
    shifts = {}
    try:
        with open(path) as file:
            lines = file.read().split("\n")
    except OSError as error:
        raise ViewError(f"cannot read {path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        if not line.strip():
            continue
        fields = line.split()
        if len(fields) != 3:
            raise ViewError(f"{path}:{number}: unparsed line: {line}")
        name, setup, hold = fields
        if setup == "none" and hold == "none":
            shifts[name] = None
        elif NUMBER.match(setup) and NUMBER.match(hold):
            shifts[name] = (float(setup), float(hold))
        else:
            raise ViewError(f"{path}:{number}: unparsed line: {line}")
    if not shifts:
        raise ViewError(f"{path}: no pins")
    return shifts


def assemble(points, max_transition, shift_tables=None):
    nominal, nominal_kinds = points[0][2], points[0][3]
    for transition, path, lines, _ in points[1:]:
        if len(lines) != len(nominal):
            raise ViewError(
                f"{path}: {len(lines)} lines against {len(nominal)} in {points[0][1]}, "
                "so the arcs differ between table points")

    # Replace each scalar setup and hold value by its row over the points
    indices = ", ".join(f"{transition:g}" for transition, *_ in points)
    output = []
    stack = []
    pin = None
    timing_type = None
    template_written = False
    tables = 0
    limited_pins = 0
    for index, line in enumerate(nominal):
        kind = nominal_kinds[index]
        where = f"{points[0][1]}:{index + 1}"
        in_constraint = (len(stack) >= 2 and stack[-1] in ("rise_constraint", "fall_constraint")
                         and stack[-2] == "timing" and timing_type
                         and timing_type.startswith(("setup_", "hold_")))

        if kind[0] == "complex" and kind[2] == "values" and in_constraint:
            values = []
            for transition, path, lines, kinds in points:
                other = kinds[index]
                if other[0] != "complex" or other[2] != "values" or other[1] != kind[1]:
                    raise ViewError(f"{path}:{index + 1}: expected constraint values, "
                                    f"found {lines[index].strip()}")
                value = scalar_value(other[3], f"{path}:{index + 1}")
                shifts = shift_tables.get(transition) if shift_tables else None
                if shifts is not None:
                    name = pin.strip('"')
                    if name not in shifts or shifts[name] is None:
                        raise ViewError(f"{path}:{index + 1}: no derate shift for {name}")
                    shift = shifts[name][0 if timing_type.startswith("setup_") else 1]
                    value = f"{float(value) + shift:.5f}"
                values.append(value)
            indent = kind[1]
            output.append(f'{indent}index_1("{indices}");')
            output.append(f'{indent}values("{", ".join(values)}");')
            tables += 1
            continue

        # Check that the points agree everywhere else
        # A file from another corner or tile differs in its header or delay arcs.
        for transition, path, lines, _ in points[1:]:
            if lines[index] != line:
                raise ViewError(
                    f"{path}:{index + 1}: differs from {points[0][1]} outside the constraint "
                    f"values: {lines[index].strip()} / {line.strip()}")

        if kind[0] == "group":
            name = kind[2]
            # Add the template ahead of the first type or cell
            if len(stack) == 1 and name != "lu_table_template" and not template_written:
                indent = kind[1]
                output.append(f"{indent}lu_table_template({TEMPLATE}) {{")
                output.append(f"{indent}  variable_1 : constrained_pin_transition;")
                output.append(f'{indent}  index_1("{indices}");')
                output.append(f"{indent}}}")
                template_written = True
            stack.append(name)
            if name == "pin":
                pin = kind[3]
            if name == "timing":
                timing_type = None
            if name in ("rise_constraint", "fall_constraint") and stack[-2] == "timing" \
                    and timing_type and timing_type.startswith(("setup_", "hold_")):
                if kind[3] != "scalar":
                    raise ViewError(f"{where}: constraint already a table ({kind[3]})")
                line = f"{kind[1]}{name}({TEMPLATE}) {{"
        elif kind[0] == "close":
            stack.pop()
        elif kind[0] == "simple" and kind[2] == "timing_type" and stack and stack[-1] == "timing":
            timing_type = kind[3]

        # Limit the transition at every signal input
        output.append(line)
        if kind[0] == "simple" and kind[2] == "direction" and kind[3] == "input" \
                and stack and stack[-1] == "pin" and pin not in SUPPLIES:
            output.append(f"{kind[1]}max_transition : {max_transition:g};")
            limited_pins += 1

    if not template_written:
        raise ViewError(f"{points[0][1]}: no library-level group to put the table template before")
    if tables == 0:
        raise ViewError(f"{points[0][1]}: no setup or hold constraints found")
    return output, tables, limited_pins


# Declare the supplies as power and ground pins
# The model writer lists VDD and VSS as signal inputs, which an integrator's
# tools would take for ports to drive.
def supply_pins(output):
    result = []
    index = 0
    found = 0
    while index < len(output):
        line = output[index]
        match = GROUP.match(line)
        if match and match.group(2) == "pin" and match.group(3).strip() in SUPPLIES:
            indent = match.group(1)
            name = match.group(3).strip().strip('"')
            end = index + 1
            while not CLOSE.match(output[end]):
                if GROUP.match(output[end]):
                    raise ViewError(f"supply pin {name} holds a group")
                end += 1
            kind = "primary_power" if name == "VDD" else "primary_ground"
            result += [f'{indent}pg_pin("{name}") {{', f"{indent}  pg_type : {kind};",
                       f"{indent}  voltage_name : {name};", f"{indent}}}"]
            index = end + 1
            found += 1
            continue
        result.append(line)
        match = SIMPLE.match(line)
        if match and match.group(2) == "nom_voltage":
            voltage = match.group(3).rstrip(";").strip()
            result += [f"{match.group(1)}voltage_map (VDD, {voltage});",
                       f"{match.group(1)}voltage_map (VSS, 0.0);"]
        index += 1
    if found != len(SUPPLIES):
        raise ViewError(f"{found} of {len(SUPPLIES)} supply pins found")
    return result


def main():
    parser = argparse.ArgumentParser(description="Assemble a tile view whose setup and hold "
                                     "follow the input transition")
    parser.add_argument("--output", required=True)
    parser.add_argument("--max-transition", type=float, required=True,
                        help="input pin limit in the library's time unit")
    parser.add_argument("--derates", nargs="*", default=[], metavar="TRANSITION=FILE",
                        help="setup and hold shifts under the tile's derates, one file a point")
    parser.add_argument("points", nargs="+", metavar="TRANSITION=FILE",
                        help="model written at that data input transition")
    arguments = parser.parse_args()

    try:
        points = []
        for point in arguments.points:
            transition, separator, path = point.partition("=")
            if not separator or not NUMBER.match(transition) or not path:
                raise ViewError(f"bad table point {point}, expected TRANSITION=FILE")
            print(f"view_tables: reading {path} at {transition} ps", flush=True)
            lines, kinds = read_view(path)
            points.append((float(transition), path, lines, kinds))
        transitions = [point[0] for point in points]
        if len(points) < 2 or transitions != sorted(set(transitions)):
            raise ViewError("need two or more table points in rising order of transition")
        if arguments.max_transition <= 0:
            raise ViewError("maximum transition must be positive")

        # Write through a temporary file, so that a failed run leaves no view
        shift_tables = {}
        for point in arguments.derates:
            transition, separator, path = point.partition("=")
            if not separator or not NUMBER.match(transition) or not path:
                raise ViewError(f"bad derate point {point}, expected TRANSITION=FILE")
            print(f"view_tables: reading derate shifts {path} at {transition} ps", flush=True)
            shift_tables[float(transition)] = read_shifts(path)
        if shift_tables and sorted(shift_tables) != transitions:
            raise ViewError("derate shifts must be given for every table point")
        output, tables, limited_pins = assemble(points, arguments.max_transition, shift_tables)
        output = supply_pins(output)
        temporary = arguments.output + ".tmp"
        with open(temporary, "w") as file:
            file.write("\n".join(output) + "\n")
        os.replace(temporary, arguments.output)
    except ViewError as error:
        print(f"view_tables: error: {error}", file=sys.stderr)
        return 1

    print(f"view_tables: {tables} constraint tables over {len(points)} transitions, "
          f"max_transition {arguments.max_transition:g} on {limited_pins} input pins")
    print(f"view_tables: wrote {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
