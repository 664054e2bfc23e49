# ============================================================================
# sched_top_floorplan.py: slice cluster, bank columns and top pins
# ============================================================================

import re

import odb
from openroad import Design, Tech

from floorplan_tools import FloorplanTools

tech = Tech()
design = Design(tech)
design.readDb("build/sched_top/2_1_outline.odb")
tools = FloorplanTools(design)
block = design.getBlock()
core = block.getCoreArea()

channel = tools.micron_setting("slice_channel")
end_block = tools.micron_setting("end_block_width")
strip = tools.micron_setting("strip_height")
halo = tools.micron_setting("macro_halo")

# ----------------------------------------------------------------------------
# Slice cluster
# ----------------------------------------------------------------------------

# Every slice keeps its pins on its outer edges and its memories at the
# cluster centre: the master's north and west edges face out.
slices = {inst.getName(): inst for inst in tools.macros("sched_slice")}
if sorted(slices) != [f"u_slice{index}" for index in range(4)]:
    raise SystemExit(f"Error: expected slices u_slice0 to u_slice3, found {sorted(slices)}")

master = slices["u_slice0"].getMaster()
slice_width = master.getWidth()
slice_height = master.getHeight()
west = core.xMin() + end_block
south = core.yMin() + strip
east_column = west + slice_width + channel
north_row = south + slice_height + channel

cluster = {
    "u_slice0": (west, north_row, "R0"),
    "u_slice1": (east_column, north_row, "MY"),
    "u_slice2": (west, south, "MX"),
    "u_slice3": (east_column, south, "R180"),
}
for name, (x, y, orient) in cluster.items():
    # place_macro keeps mirrored copies on the routing tracks.
    design.evalTclString(
        f"place_macro -macro_name {name} -location {{{x / tools.dbu} {y / tools.dbu}}} "
        f"-orientation {orient}")
    slices[name].setPlacementStatus("FIRM")

# No cell goes under a slice, and the channels between the slices have no
# rows. Repeaters of every crossing near the die's centre had been legalized
# into the vertical channel, and their nets overflowed its 9.6 um. Without
# rows there they went to the middle channel, under a soft blockage, and on
# the routed slice's views their chains along it overflowed the middle
# channel by 2,550 on M6 (run record "Top 09: the top on the routed slice's
# views"). The repeaters now stand in the strips and end blocks, and the
# nets cross the slices on M7.
for name in cluster:
    box = slices[name].getBBox()
    tools.cut_rows(box.xMin(), box.yMin(), box.xMax(), box.yMax())
channel_west = slices["u_slice0"].getBBox().xMax()
channel_east = slices["u_slice1"].getBBox().xMax() - slice_width
for name in ("u_slice0", "u_slice2"):
    box = slices[name].getBBox()
    tools.cut_rows(channel_west, box.yMin(), channel_east, box.yMax())
tools.cut_rows(west, slices["u_slice2"].getBBox().yMax(), east_column + slice_width,
               slices["u_slice0"].getBBox().yMin())

# ----------------------------------------------------------------------------
# Descriptor banks
# ----------------------------------------------------------------------------

# Slice s owns banks 2s and 2s+1, which sit in the end block on its side: the
# even bank in the outer column, the odd one in the inner column, with both
# columns' pins facing the logic channel between them. Banks of the north
# slices align with the cluster's north edge, those of the south slices with
# its south edge.
banks = {}
for inst in tools.macros("fakeram_256x128"):
    found = re.search(r"u_bank(\d+)", inst.getName())
    if found is None:
        raise SystemExit(f"Error: no bank number in {inst.getName()}")
    banks[int(found.group(1))] = inst
if sorted(banks) != list(range(8)):
    raise SystemExit(f"Error: expected banks 0 to 7, found {sorted(banks)}")

bank_width = banks[0].getMaster().getWidth()
bank_height = banks[0].getMaster().getHeight()
slice_side = {0: "west", 1: "east", 2: "west", 3: "east"}
slice_row = {0: "north", 1: "north", 2: "south", 3: "south"}

for number, inst in banks.items():
    owner = number // 2
    outer = number % 2 == 0
    if slice_side[owner] == "west":
        x = core.xMin() if outer else tools.snap_down_x(west - halo - bank_width)
        orient = "MY" if outer else "R0"
    else:
        x = (tools.snap_down_x(core.xMax() - bank_width) if outer
             else tools.snap_up_x(east_column + slice_width + halo))
        orient = "R0" if outer else "MY"
    if slice_row[owner] == "north":
        y = tools.snap_down_y(north_row + slice_height - bank_height)
    else:
        y = tools.snap_up_y(south)
    tools.place_macro(inst, x, y, orient, halo)

# ----------------------------------------------------------------------------
# Placement regions
# ----------------------------------------------------------------------------

# No top-level horizontal route can cross a slice, so the long horizontal
# nets run in the strips and the channels carry only the jogs of vertical
# ones (the specification, section 9.3). Logic that talks to a strip is
# therefore kept at the strip's level, in a band across the die: the strip's
# steering copy, its two slices' request registers and its ports' registers,
# and in the end blocks' corners the return registers and the path to the
# far banks. A band takes its registers and the logic that drives them
# alone; logic that drives registers of both bands joins neither.


def indices(first, last):
    return "|".join(str(index) for index in range(first, last + 1))


def strip_cells(side, slices, cores):
    core_numbers = "|".join(f"{core:02d}" for core in cores)
    port_numbers = indices(cores[0], cores[-1])
    return "|".join([
        rf"u_steering\.g_core\[\d+\]\.g_side\[{side}\]\..*",
        rf"req_(valid|repeat)\[({indices(slices[0] * 16, slices[-1] * 16 + 15)})\]_reg",
        rf"(pull|grant)({core_numbers})_.*",
        rf"u_return\.g_port\[({port_numbers})\]\..*",
    ])


def queue_cells(number):
    return rf"u_enqueue\.g_write_queue\[{number}\]\.u_write_queue\.(entry_|head|tail|count|g_entry).*"


# The write stage of an east slice belongs beside its banks and its queue's
# entries beside dispatch, so the crossing is the selected entry alone. The
# stage's data registers bring the entry select into the queue's cells.
def stage_cells(number):
    return "|".join([
        rf"bank_write_data\[({indices(number * 128, number * 128 + 127)})\]_reg",
        rf"u_enqueue\.g_write_queue\[{number}\]\.u_write_queue\.(stage_|last_bank|insert_valid|u_stage_gate).*",
        rf"insert_handle\[({indices(number * 9, number * 9 + 8)})\]_reg",
        rf"insert_group\[({indices(number * 4, number * 4 + 3)})\]_reg",
        rf"insert_priority\[({indices(number * 2, number * 2 + 1)})\]_reg",
    ])


def stage_data(number):
    return "|".join([
        rf"bank_write_data\[({indices(number * 128, number * 128 + 127)})\]_reg",
        rf"u_enqueue\.g_write_queue\[{number}\]\.u_write_queue\.stage_(group|priority).*",
    ])


register_cells = "|".join([
    r"u_registers\..*",
    r"cfg_(valid|write|addr|wdata)\[\d+\]_reg",
    r"(request|acknowledge).*_reg",
    r"u_apb_bridge\..*",
    r"apb_(prdata\[\d+\]|pready|pslverr)_reg",
])

# The regions span the cluster's width. Regions over the end blocks'
# corners, alone or together, or bands across the die, made global placement
# diverge (GPL-0305): it counts every tap of the die against a region's free
# sites, and the buffers that its timing repair puts inside a band had no
# free site within reach.
cluster_north = slices["u_slice0"].getBBox().yMax()
cluster_south = slices["u_slice2"].getBBox().yMin()
cluster_east = slices["u_slice1"].getBBox().xMax()
north_members = [strip_cells(0, (0, 1), list(range(0, 8))), queue_cells(1), register_cells]
south_members = [strip_cells(1, (2, 3), list(range(8, 16))), queue_cells(3)]
tools.add_regions([
    ("strip_north", [(west, cluster_north, cluster_east, core.yMax())],
     "|".join(north_members + [stage_cells(1)]), "|".join(north_members + [stage_data(1)])),
    ("strip_south", [(west, core.yMin(), cluster_east, cluster_south)],
     "|".join(south_members + [stage_cells(3)]), "|".join(south_members + [stage_data(3)])),
], fanout_limit=int(tools.setting("region_fanout_limit")))

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------


def core_ports(first, last):
    groups = []
    for number in range(first, last + 1):
        groups.append(tools.ports(rf"pull{number:02d}_valid", rf"pull{number:02d}_ready",
                                  rf"grant{number:02d}_valid",
                                  rf"grant{number:02d}_descriptor\[\d+\]"))
    return groups


# Cores 00 to 07 face the north strip and 08 to 15 the south strip, in core
# order from west to east, in two groups of four at the ends of the cluster.
# A return register feeds the selects of all sixteen ports. With the ports
# spread over the strips, each of the 512 return nets ran the length of both
# strips; with the groups at the ends it crosses the die once, in one strip,
# and runs north and south beside the end blocks.
group_width = tools.micron_setting("port_group_width")
west_group = (west, west + group_width)
east_group = (cluster_east - group_width, cluster_east)
tools.place_edge("north", core_ports(0, 3), tools.setting("pin_layer_north"), west_group)
tools.place_edge("north", core_ports(4, 7), tools.setting("pin_layer_north"), east_group)
tools.place_edge("south", core_ports(8, 11), tools.setting("pin_layer_south"), west_group)
tools.place_edge("south", core_ports(12, 15), tools.setting("pin_layer_south"), east_group)

tools.place_edge("west", [
    tools.ports(r"enq0_valid", r"enq0_ready", r"enq0_group\[\d+\]", r"enq0_priority\[\d+\]",
                r"enq0_descriptor\[\d+\]"),
    tools.ports(r"enq1_valid", r"enq1_ready", r"enq1_group\[\d+\]", r"enq1_priority\[\d+\]",
                r"enq1_descriptor\[\d+\]"),
], tools.setting("pin_layer_west"))

tools.place_edge("east", [
    tools.ports(r"apb_clk", r"apb_rst_n", r"apb_psel", r"apb_penable", r"apb_pwrite",
                r"apb_paddr\[\d+\]", r"apb_pwdata\[\d+\]", r"apb_prdata\[\d+\]",
                r"apb_pready", r"apb_pslverr"),
    tools.ports(r"clk", r"rst_n"),
    tools.ports(r"test_mode", r"scan_enable", r"scan_in\[\d+\]", r"scan_out\[\d+\]"),
], tools.setting("pin_layer_east"))
tools.require_all_pins_placed()

design.writeDb("build/sched_top/2_2_macros_pins.odb")
