# Metal ECO routing with the other nets held

# The router rips up and routes again every net of a routed database, the
# untouched ones too. Every routed net that the ECO did not change is
# therefore made special, with its shapes as special wires, so the router
# sees it as an obstruction and routes the changed nets alone. Their wiring
# is then spliced into the patched DEF, which keeps every other net's wiring
# as the release wrote it.

import os
import re
import sys

import odb
from openroad import Design, Tech

patched, changed_list, routed, spliced, output = sys.argv[1:6]
kit = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7")
lefs = [f"{kit}/lef/asap7_tech_1x_201209.lef"] + \
    [f"{kit}/lef/asap7sc7p5t_28_{flavour}_1x_220121a.lef" for flavour in ("L", "R", "SL")]


def say(text):
    print(f"eco route: {text}", flush=True)


# Read the patched layout from its DEF
tech = Tech()
for lef in lefs:
    tech.readLef(lef)
design = Design(tech)
design.readDef(patched)
block = design.getBlock()
with open(changed_list) as file:
    changed = set(file.read().split())
missing = [name for name in changed if block.findNet(name) is None]
if missing:
    sys.exit(f"eco route: nets {missing} are not in {patched}")

# Hold every other routed net as special wires
held = 0
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND") or net.isSpecial() or net.getName() in changed:
        continue
    wire = net.getWire()
    if wire is None:
        continue
    special = odb.dbSWire_create(net, "ROUTED")
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            box = shape.shape
            if box.isVia():
                via = box.getTechVia() or box.getVia()
                odb.dbSBox_create(special, via, shape.point.getX(), shape.point.getY(), "NONE")
            else:
                odb.dbSBox_create(special, box.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax(), "NONE")
    odb.dbWire_destroy(wire)
    net.setSpecial()
    held += 1
say(f"{held} nets held as special wires, {len(changed)} nets to route: {', '.join(sorted(changed))}")

# Route the changed nets
design.evalTclString(f"set_routing_layers -signal {os.environ['SIGNAL_LAYERS']} -clock {os.environ['CLOCK_LAYERS']}")
design.evalTclString("global_route")
design.evalTclString("detailed_route -verbose 1")
for name in sorted(changed):
    if block.findNet(name).getWire() is None:
        sys.exit(f"eco route: {name} has no wiring after detailed routing")
design.evalTclString(f"write_def {routed}")


# Net entries of a DEF's NETS section, by name
def net_entries(path):
    with open(path) as file:
        text = file.read()
    section = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.S | re.M)
    if section is None:
        sys.exit(f"eco route: {path} has no NETS section")
    entries = {}
    for entry in re.findall(r"^ *- .*?;\n", section.group(1), re.S | re.M):
        entries[entry.split()[1]] = entry
    return text, section, entries


# Splice the changed nets' wiring into the patched DEF
text, section, entries = net_entries(patched)
routed_entries = net_entries(routed)[2]
body = section.group(1)
for name in sorted(changed):
    def_name = next((key for key in routed_entries if key.replace("\\", "") == name.replace("\\", "")), None)
    if def_name is None or def_name not in entries:
        sys.exit(f"eco route: {name} is missing from the NETS of {patched} or {routed}")
    body = body.replace(entries[def_name], routed_entries[def_name])
with open(spliced, "w") as file:
    file.write(text[:section.start(1)] + body + text[section.end(1):])
say(f"wiring of {len(changed)} nets spliced into {spliced}")

# Write the trial database from the spliced DEF
database = odb.dbDatabase.create()
for lef in lefs:
    odb.read_lef(database, lef)
odb.read_def(database.getTech(), spliced)
odb.write_db(database, output)
say(f"wrote {output}")
