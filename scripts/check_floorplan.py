# ============================================================================
# check_floorplan.py: placed design against floorplan and scan targets
# ============================================================================

import argparse
import os
import re
import sys

import odb
from openroad import Design, Tech

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

START_UTILIZATION     = 0.56
UTILIZATION_TOLERANCE = 0.02
TOP_ASPECT            = 1.5
ASPECT_TOLERANCE      = 0.1
MAX_CHANNEL_UM        = 10.0
SCAN_CHAINS           = 8
FIRST_STAGE           = r".*first_stage_reg"
TOP_LAYER             = {"sched_slice": "M6", "sched_top": "M7"}

SLICE_EDGES = {
    "north": r"req_.*|summary_.*|cfg_.*|grant_(valid|core|group|priority).*"
             r"|clk|rst_n|test_mode|scan_.*",
    "west": r"alloc_.*|insert_.*|release_.*|grant_handle.*",
}
TOP_EDGES = {
    "north": r"(pull|grant)0[0-7]_.*",
    "south": r"(pull|grant)(0[89]|1[0-5])_.*",
    "west": r"enq[01]_.*",
    "east": r"apb_.*|clk|rst_n|test_mode|scan_.*",
}
SLICE_PLACES = {
    "u_slice0": ("north", "west", "R0"),
    "u_slice1": ("north", "east", "MY"),
    "u_slice2": ("south", "west", "MX"),
    "u_slice3": ("south", "east", "R180"),
}

parser = argparse.ArgumentParser()
parser.add_argument("--settings", help="Tcl file sourced after the flow's settings")
parser.add_argument("--stage", default="4_place", help="saved stage to check")
parser.add_argument("--odb", help="database to check in place of the saved stage")
parser.add_argument("--start", help="floorplan database in place of the saved one")
arguments = parser.parse_args()

level = os.environ["LEVEL"]
result_dir = f"build/{level}"
misses = []


def check(passed, text):
    print(f"{'pass' if passed else 'FAIL'}  {text}")
    if not passed:
        misses.append(text)


tech = Tech()
design = Design(tech)
design.readDb(arguments.odb or f"{result_dir}/{arguments.stage}.odb")
design.evalTclString("source flow/common.tcl")
if arguments.settings:
    design.evalTclString(f"source {arguments.settings}")
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()


def setting(name):
    return design.evalTclString(f"set {name}")


def um(value):
    return value / dbu


def is_filler_or_tap(master):
    return master.getType() in ("CORE_WELLTAP", "ENDCAP", "CORE_SPACER") \
        or master.getName().startswith("TAPCELL")


macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

check(setting("max_routing_layer") == TOP_LAYER[level],
      f"signal routing ends on {setting('max_routing_layer')}, target {TOP_LAYER[level]}")
check(setting("pdn_pin_layer") == TOP_LAYER[level],
      f"supply pins on {setting('pdn_pin_layer')}, target {TOP_LAYER[level]}")
top_number = int(TOP_LAYER[level][1:])
high_pins = [bterm.getName() for bterm in block.getBTerms()
             for bpin in bterm.getBPins() for box in bpin.getBoxes()
             if box.getTechLayer().getRoutingLevel() > top_number]
check(not high_pins, f"no port above {TOP_LAYER[level]} ({len(high_pins)} found)")

# ----------------------------------------------------------------------------
# Pin sides
# ----------------------------------------------------------------------------


def edge_of(bpin):
    box = bpin.getBBox()
    sides = []
    if box.yMax() == die.yMax():
        sides.append("north")
    if box.yMin() == die.yMin():
        sides.append("south")
    if box.xMin() == die.xMin():
        sides.append("west")
    if box.xMax() == die.xMax():
        sides.append("east")
    return sides


edges = SLICE_EDGES if level == "sched_slice" else TOP_EDGES
wrong = []
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    name = bterm.getName()
    wanted = [edge for edge, pattern in edges.items() if re.fullmatch(pattern, name)]
    placed = [side for bpin in bterm.getBPins() for side in edge_of(bpin)]
    if not wanted or not placed or not set(placed) <= set(wanted):
        wrong.append(f"{name} on {placed or 'no edge'}")
check(not wrong, f"every port on its edge ({len(wrong)} misplaced{': ' + ', '.join(wrong[:5]) if wrong else ''})")

# ----------------------------------------------------------------------------
# Macros and keep-outs
# ----------------------------------------------------------------------------

halo_target = round(float(setting("macro_halo")) * dbu)
for inst in macros:
    halo = inst.getHalo()
    check(halo is not None and min(halo.xMin(), halo.yMin(), halo.xMax(), halo.yMax()) >= halo_target
          or inst.getMaster().getName() in setting("block_cells").split(),
          f"{inst.getName()} has a halo of at least {um(halo_target):.2f} um")
    check(inst.getPlacementStatus() in ("FIRM", "LOCKED"), f"{inst.getName()} is fixed")

keep_outs = []
for inst in macros:
    box = inst.getBBox()
    keep_outs.append((inst.getName(), box.xMin() - halo_target, box.yMin() - halo_target,
                      box.xMax() + halo_target, box.yMax() + halo_target))
intruders = []
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock() or is_filler_or_tap(master):
        continue
    box = inst.getBBox()
    for name, left, bottom, right, top in keep_outs:
        if box.xMin() < right and box.xMax() > left and box.yMin() < top and box.yMax() > bottom:
            intruders.append(f"{inst.getName()} by {name}")
            break
# Global placement spreads cells over the halos and legalization clears them,
# so cells are held to the keep-outs only once the placement is legal.
if arguments.stage not in ("4_1_global_place", "4_2_scan_chains"):
    check(not intruders, f"no cell inside a macro keep-out ({len(intruders)} found)")
else:
    print(f"note  cells against keep-outs are judged after legalization ({len(intruders)} inside now)")

if level == "sched_slice":
    centre_x = (core.xMin() + core.xMax()) // 2
    centre_y = (core.yMin() + core.yMax()) // 2
    for inst in macros:
        box = inst.getBBox()
        check(inst.getOrient() == "R0" and box.xMin() >= centre_x and box.yMax() <= centre_y,
              f"{inst.getName()} in R0 in the south-east quarter "
              f"({inst.getOrient()} at {um(box.xMin()):.2f}, {um(box.yMin()):.2f})")
    west_most = min(macros, key=lambda inst: inst.getBBox().xMin())
    check(west_most.getMaster().getName() == "fakeregfile_128x64",
          f"a register file faces the logic ({west_most.getName()})")
else:
    slices = {inst.getName(): inst for inst in macros if inst.getMaster().getName() == "sched_slice"}
    die_centre_x = (die.xMin() + die.xMax()) // 2
    die_centre_y = (die.yMin() + die.yMax()) // 2
    for name, (row, side, orient) in SLICE_PLACES.items():
        inst = slices.get(name)
        if inst is None:
            check(False, f"{name} exists")
            continue
        box = inst.getBBox()
        actual_row = "north" if box.yMin() >= die_centre_y - round(MAX_CHANNEL_UM * dbu) else "south"
        actual_side = "west" if box.xMax() <= die_centre_x + round(MAX_CHANNEL_UM * dbu) else "east"
        check((actual_row, actual_side, inst.getOrient()) == (row, side, orient),
              f"{name} {row}-{side} in {orient} (found {actual_row}-{actual_side} in {inst.getOrient()})")
    if len(slices) == 4:
        boxes = {name: inst.getBBox() for name, inst in slices.items()}
        across = um(boxes["u_slice1"].xMin() - boxes["u_slice0"].xMax())
        down = um(boxes["u_slice0"].yMin() - boxes["u_slice2"].yMax())
        check(0 <= across <= MAX_CHANNEL_UM and 0 <= down <= MAX_CHANNEL_UM,
              f"channels {across:.2f} and {down:.2f} um, at most {MAX_CHANNEL_UM} um")
        cluster_west = min(box.xMin() for box in boxes.values())
        cluster_east = max(box.xMax() for box in boxes.values())
        for inst in macros:
            found = re.search(r"u_bank(\d+)", inst.getName())
            if found is None:
                continue
            owner = f"u_slice{int(found.group(1)) // 2}"
            side = SLICE_PLACES[owner][1]
            box = inst.getBBox()
            inside = box.xMax() <= cluster_west if side == "west" else box.xMin() >= cluster_east
            check(inside, f"bank {found.group(1)} in the {side} end block beside {owner}")
    aspect = (die.xMax() - die.xMin()) / (die.yMax() - die.yMin())
    check(abs(aspect - TOP_ASPECT) <= ASPECT_TOLERANCE,
          f"die aspect {aspect:.2f}, target {TOP_ASPECT} within {ASPECT_TOLERANCE}")

# ----------------------------------------------------------------------------
# Starting utilization
# ----------------------------------------------------------------------------

if level == "sched_slice":
    check(abs(float(setting("core_utilization")) - START_UTILIZATION) < 1e-6,
          f"flow sizes the core at {setting('core_utilization')}, target {START_UTILIZATION}")
    start_odb = arguments.start or f"{result_dir}/2_floorplan.odb"
    start = odb.read_db(odb.dbDatabase.create(), start_odb).getChip().getBlock()
    start_core = start.getCoreArea()
    area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight()
               for inst in start.getInsts() if not is_filler_or_tap(inst.getMaster()))
    utilization = area / (start_core.dx() * start_core.dy())
    check(abs(utilization - START_UTILIZATION) <= UTILIZATION_TOLERANCE,
          f"starting utilization {utilization:.3f}, target {START_UTILIZATION} "
          f"within {UTILIZATION_TOLERANCE}")

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

flops = [inst for inst in block.getInsts()
         if re.match(r"(DFF|SDF)", inst.getMaster().getName())]
plain = [inst.getName() for inst in flops if not inst.getMaster().getName().startswith("SDF")]
check(flops and not plain, f"every flip-flop is a scan flip-flop ({len(flops)} flops, {len(plain)} without scan)")

loose = [inst.getName() for inst in flops if inst.getMaster().getName().startswith("SDF")
         and inst.findITerm("SE").getNet() is None]
check(not loose, f"every scan enable is connected ({len(loose)} loose)")


def next_stops(net):
    """SI pins, block scan inputs and ports reached through buffers and
    inverters, which repair may have put on a chain."""
    stops = []
    waiting = [net]
    seen = set()
    while waiting:
        net = waiting.pop()
        if net.getId() in seen:
            continue
        seen.add(net.getId())
        stops += [bterm for bterm in net.getBTerms()
                  if re.fullmatch(r"scan_out\[\d+\]", bterm.getName())]
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster()
            pin = iterm.getMTerm().getName()
            if pin == "SI" or master.isBlock() and pin.startswith("scan_in"):
                stops.append(iterm)
            elif re.match(r"(BUF|INV|HB|DLL)", master.getName()):
                output = next(term for term in inst.getITerms() if term.isOutputSignal())
                if output.getNet() is not None:
                    waiting.append(output.getNet())
    return stops


def follow(chain):
    """Count the flops from scan_in to scan_out, passing through blocks."""
    net = block.findBTerm(f"scan_in[{chain}]").getNet()
    count = 0
    for _ in range(len(flops) + 1):
        if net is None:
            return None
        stops = next_stops(net)
        if len(stops) != 1:
            return None
        stop = stops[0]
        if isinstance(stop, odb.dbBTerm):
            return count if stop.getName() == f"scan_out[{chain}]" else None
        inst = stop.getInst()
        if inst.getMaster().isBlock():
            number = re.search(r"\[(\d+)\]", stop.getMTerm().getName()).group(1)
            net = inst.findITerm(f"scan_out[{number}]").getNet()
        else:
            count += 1
            net = inst.findITerm("QN").getNet()
    return None


# A synchronizer's first stage feeds its second stage alone, so it stays out
# of the chains; every other flop is in one.
first_stages = [inst for inst in flops if re.fullmatch(FIRST_STAGE, inst.getName())]
shared = [inst.getName() for inst in first_stages
          if inst.findITerm("QN").getNet() is None
          or sum(1 for iterm in inst.findITerm("QN").getNet().getITerms() if iterm.isInputSignal()) != 1]
check(not shared, f"each of {len(first_stages)} synchronizer first stages feeds one pin alone "
      f"({len(shared)} feed more{', e.g. ' + shared[0] if shared else ''})")

lengths = [follow(chain) for chain in range(SCAN_CHAINS)]
stitched = [length for length in lengths if length is not None]
chained = len(flops) - len(first_stages)
check(len(stitched) == SCAN_CHAINS and sum(stitched) == chained,
      f"{SCAN_CHAINS} chains hold every flop but the first stages once "
      f"(lengths {lengths}, {chained} flops)")

print(f"{level}: {len(misses)} floorplan or scan targets missed")
sys.exit(1 if misses else 0)
