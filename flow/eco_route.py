# ============================================================================
# eco_route.py: route of the touched nets with every other net held
# ============================================================================

import json
import os
import re
import sys

import odb
from openroad import Design, Tech

result_dir = os.environ["ECO_DIR"]
report_dir = f"{result_dir}/reports"

tech = Tech()
design = Design(tech)
tcl = design.evalTclString


def fail(text):
    print(f"Error: {text}")
    sys.exit(1)


tcl("source flow/common.tcl")
tcl("source flow/eco_slice.tcl")
with open(f"{report_dir}/eco_slice.json") as file:
    touched = set(json.load(file)["nets_touched"])

# The router reads a routed database's wires as its own work and reroutes
# across the whole block, so this session starts from the DEF, and every
# net that the ECO did not touch becomes a special net whose wires are
# fixed shapes.
tcl("read_physical_views")
tcl(f"read_def {result_dir}/eco_splice.def")
block = design.getBlock()

# ----------------------------------------------------------------------------
# Held nets
# ----------------------------------------------------------------------------

paths = odb.dbWirePathItr()
path = odb.dbWirePath()
path_shape = odb.dbWirePathShape()
held = 0
for net in block.getNets():
    if net.isSpecial() or net.getName() in touched:
        continue
    wire = net.getWire()
    net.setSpecial()
    held += 1
    if wire is None:
        continue
    special = odb.dbSWire_create(net, "ROUTED")
    paths.begin(wire)
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                point = path_shape.point
                odb.dbSBox_create(special, via, point.x(), point.y(), "NONE")
            else:
                odb.dbSBox_create(special, shape.getTechLayer(), shape.xMin(), shape.yMin(),
                                  shape.xMax(), shape.yMax(), "NONE")
    odb.dbWire_destroy(wire)
routed = [name for name in touched if block.findNet(name) is not None]
if len(routed) != len(touched):
    fail("a touched net is missing from the spliced DEF")
print(f"{held} nets held as special wires, {len(routed)} touched nets to route")

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

tcl("eco_route_settings")
tcl(f"global_route -congestion_report_file {report_dir}/eco_congestion.rpt -verbose")
with open(f"{result_dir}/eco_base_guides.json") as file:
    base_guides = json.load(file)
technology = design.getDb().getTech()
for name, boxes in base_guides.items():
    net = block.findNet(name)
    for guide in list(net.getGuides()):
        odb.dbGuide_destroy(guide)
    for layer, via_layer, x_min, y_min, x_max, y_max, to_term in boxes:
        guide = odb.dbGuide_create(net, technology.findLayer(layer),
                                   technology.findLayer(via_layer) if via_layer else None,
                                   odb.Rect(x_min, y_min, x_max, y_max), False)
        guide.setIsConnectedToTerm(to_term)
print(f"{len(base_guides)} crossing nets take the base's route guides")
tcl(f"eco_detailed_route {report_dir}")
markers = int(tcl(f"eco_route_markers {report_dir}"))
print(f"Detailed route of the touched nets: {markers} rule violations")
if markers > 0:
    fail(f"{markers} rule violations after the ECO route")
tcl(f"write_def {result_dir}/eco_route.def")

# ----------------------------------------------------------------------------
# Splice into the full DEF
# ----------------------------------------------------------------------------


def net_entries(path):
    """Text of the NETS section and each net's entry in it"""
    with open(path) as file:
        text = file.read()
    start = re.search(r"^NETS \d+ ;\n", text, re.MULTILINE)
    end = text.index("\nEND NETS", start.end())
    entries = {}
    for match in re.finditer(r"^- (\S+) (.*?);\n", text[start.end():end + 1], re.MULTILINE | re.DOTALL):
        entries[match.group(1)] = match.group(0)
    return text, start.end(), end + 1, entries


route_text, route_start, route_end, route_entries = net_entries(f"{result_dir}/eco_route.def")
splice_text, splice_start, splice_end, splice_entries = net_entries(f"{result_dir}/eco_splice.def")
missing = []
for name in touched:
    net = block.findNet(name)
    if len(list(net.getITerms())) + len(list(net.getBTerms())) > 1 \
            and "ROUTED" not in route_entries.get(name, ""):
        missing.append(name)
if missing:
    fail(f"{len(missing)} touched nets left unrouted, {missing[:3]}")
replaced = 0
entries = []
for name, entry in splice_entries.items():
    if name in route_entries:
        entry = route_entries[name]
        replaced += 1
    entries.append(entry)
if replaced != len(touched):
    fail(f"{replaced} nets spliced back of {len(touched)} touched")
with open(f"{result_dir}/eco_routed.def", "w") as file:
    file.write(splice_text[:splice_start] + "".join(entries) + splice_text[splice_end:])
print(f"{replaced} routed nets spliced into {result_dir}/eco_routed.def")
