#!/usr/bin/env python3
# Input slew limit for a timing model

import argparse
import glob
import gzip
import os
import re
import sys

KIT_LIBERTY = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
CORNER_TAGS = {"slow": "SS", "typical": "TT", "fast": "FF"}
FAMILIES = ("AO", "INVBUF", "OA", "SIMPLE", "SEQ")
FLAVOURS = ("L", "R", "SL")


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as file:
        return file.read()


def time_unit(text, path):
    match = re.search(r'time_unit\s*:\s*"?([^";]+)"?\s*;', text)
    if not match:
        sys.exit(f"view limits: no time_unit in {path}")
    return match.group(1).strip()


# Take the kit's slew limit for the corner
# The cells' pins of every library of the corner must give one value, in the
# same time unit as the model. The library defaults are not read, since one
# family's default (4000 ps) is overridden on each of its pins.
PIN_LIMIT = re.compile(r"^\s*max_transition\s*:\s*([0-9.eE+-]+)\s*;", re.M)


def kit_limit(corner):
    tag = CORNER_TAGS[corner]
    paths = []
    for family in FAMILIES:
        for flavour in FLAVOURS:
            paths += glob.glob(f"{KIT_LIBERTY}/asap7sc7p5t_{family}_{flavour}VT_{tag}_nldm_*.lib*")
    if not paths:
        sys.exit(f"view limits: no {tag} cell libraries under {KIT_LIBERTY}")
    limits = {}
    for path in sorted(paths):
        text = read_text(path)
        values = {float(value) for value in PIN_LIMIT.findall(text)}
        if not values:
            sys.exit(f"view limits: no pin max_transition in {path}")
        for value in values:
            limits.setdefault((value, time_unit(text, path)), []).append(os.path.basename(path))
    if len(limits) != 1:
        sys.exit(f"view limits: the {tag} cell libraries disagree on max_transition: {sorted(limits)}")
    (value, unit), names = next(iter(limits.items()))
    print(f"view limits: kit {tag} pin max_transition {value:g} ({unit}) in all {len(names)} libraries")
    return value, unit


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("liberty", help="model written by write_timing_model, rewritten in place")
    parser.add_argument("--corner", required=True, choices=sorted(CORNER_TAGS))
    args = parser.parse_args()

    value, unit = kit_limit(args.corner)
    text = read_text(args.liberty)
    if time_unit(text, args.liberty) != unit:
        sys.exit(f"view limits: {args.liberty} is in {time_unit(text, args.liberty)}, the kit in {unit}")

    # Add the limit to every input pin that lacks one
    lines = text.split("\n")
    output = []
    added = kept = 0
    pin = None
    for line in lines:
        header = re.match(r'\s*pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{', line)
        if header:
            pin = {"name": header.group(1), "input": False, "limit": False, "at": None}
        output.append(line)
        if pin is None:
            continue
        stripped = line.strip()
        if re.match(r"direction\s*:\s*input\s*;", stripped):
            pin["input"] = True
            pin["at"] = len(output)
            pin["indent"] = line[: len(line) - len(line.lstrip())]
        elif re.match(r"max_transition\s*:", stripped):
            pin["limit"] = True
        elif re.match(r"(timing|internal_power)\s*\(", stripped) or stripped == "}":
            if pin["input"] and not pin["limit"]:
                output.insert(pin["at"], f"{pin['indent']}max_transition : {value:g};")
                added += 1
            elif pin["input"]:
                kept += 1
            pin = None
    if added + kept == 0:
        sys.exit(f"view limits: no input pin found in {args.liberty}")

    temporary = args.liberty + ".tmp"
    with open(temporary, "w") as file:
        file.write("\n".join(output))
    os.replace(temporary, args.liberty)
    print(f"view limits: {args.liberty}: max_transition {value:g} added to {added} input pins, {kept} had one")


if __name__ == "__main__":
    main()
