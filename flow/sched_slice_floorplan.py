# ============================================================================
# sched_slice_floorplan.py: slice macros and pins placed by data flow
# ============================================================================

import re

from openroad import Design, Tech

from floorplan_tools import FloorplanTools

tech = Tech()
design = Design(tech)
design.readDb("build/sched_slice/2_1_outline.odb")
tools = FloorplanTools(design)
block = design.getBlock()
core = block.getCoreArea()

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# One row along the south edge, eastward from the logic: the register files,
# which carry the most pins, face the logic, and every macro has its pins on
# its west side. The channels between macros are two halos wide and hold no
# cells.
halo = tools.micron_setting("macro_halo")
waiting = sorted(tools.macros(), key=lambda inst: inst.getName())
x = core.xMax()
for master_name in reversed(tools.setting("macro_order").split()):
    inst = next(m for m in waiting if m.getMaster().getName() == master_name)
    waiting.remove(inst)
    x = tools.snap_down_x(x - inst.getMaster().getWidth())
    tools.place_macro(inst, x, tools.snap_up_y(core.yMin()), "R0", halo)
    x -= 2 * halo
if waiting:
    raise SystemExit(f"Error: macros without a place: {[m.getName() for m in waiting]}")

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------


def core_of(name):
    index = tools.bit(name)
    return index // 2 if name.startswith("summary_priority") else index


per_core = sorted(tools.ports(r"(req_valid|req_repeat|summary_valid|summary_priority)\[\d+\]"),
                  key=lambda b: (core_of(b.getName()),
                                 ["req_valid", "req_repeat", "summary_valid",
                                  "summary_priority"].index(re.sub(r"\[.*", "", b.getName())),
                                 tools.bit(b.getName())))

# North edge, west to east: the grant next to the corner that both the steering
# strip and the banks' end block can reach, then each core's request and
# summary, the core reset and clock at mid-edge, and the register bus and scan
# toward the cluster centre.
north = [
    tools.ports(r"grant_valid", r"grant_core\[\d+\]", r"grant_group\[\d+\]",
                r"grant_priority\[\d+\]"),
    per_core[:len(per_core) // 2],
    tools.ports(r"clk", r"rst_n"),
    per_core[len(per_core) // 2:],
    tools.ports(r"cfg_valid", r"cfg_write", r"cfg_addr\[\d+\]", r"cfg_wdata\[\d+\]",
                r"cfg_rdata\[\d+\]"),
    tools.ports(r"test_mode", r"scan_enable", r"scan_in\[\d+\]", r"scan_out\[\d+\]"),
]

# West edge, north to south: what meets the descriptor banks in the end block.
alloc = sorted(tools.ports(r"alloc_valid\[\d+\]", r"alloc_take\[\d+\]", r"alloc_handle\[\d+\]"),
               key=lambda b: (tools.bit(b.getName()) // 9 if b.getName().startswith("alloc_handle")
                              else tools.bit(b.getName()), b.getName()))
west = [
    tools.ports(r"grant_handle\[\d+\]"),
    alloc,
    tools.ports(r"insert_valid", r"insert_handle\[\d+\]", r"insert_group\[\d+\]",
                r"insert_priority\[\d+\]"),
    tools.ports(r"release_valid", r"release_handle\[\d+\]"),
]

tools.place_edge("north", north, tools.setting("pin_layer_north"))
tools.place_edge("west", west, tools.setting("pin_layer_west"))
tools.require_all_pins_placed()

design.writeDb("build/sched_slice/2_2_macros_pins.odb")
