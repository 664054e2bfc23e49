# ============================================================================
# sched_top_eco.toml: sign-off configuration of the ECO top level
# ============================================================================

include = "signoff/sched_top.limits.toml"
design  = "designs/sched_top_eco.json"

[vars]
slice = "build/sched_slice_eco"

[files]
synth = "build/sched_top/1_synth.v"
odb   = "build/sched_top_eco/6_final.odb"
gds   = "build/sched_top_eco/6_final.gds"

# ----------------------------------------------------------------------------
# ECO database
# ----------------------------------------------------------------------------

# The ECO changes the slice master alone, so make eco-top-final takes the
# base top's final database and streams it with the ECO slice's layout. The
# top's own RTL is unchanged by the patch, so its synthesis is the base's.
[frozen]
start  = "build/sched_top/6_final.odb"
keep   = ["ports", "netlist", "clock_tree", "placement", "pins", "pin_order", "outline"]
reason = "the top, its partition pins and its clock tree are frozen, and the ECO is applied to the slice master"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/sched_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/sched_top.shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name  = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

[[macro]]
name = "sched_slice"
lef  = "$slice/sched_slice.lef"
gds  = "$slice/6_final.gds"
lib  = { slow = "$slice/sched_slice_SS.lib", typical = "$slice/sched_slice_TT.lib", fast = "$slice/sched_slice_FF.lib" }

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "apb_rst_n"]
reason = "asynchronous reset pins, each synchronized by two flops of its own clock"

[[crossing]]
scheme = "synchroniser"
from   = ["request_reg"]
reason = "APB request level of the four-phase handshake, synchronized to clk"

[[crossing]]
scheme = "qualified"
from   = ["request_write_reg", "request_word*_reg", "request_wdata*_reg"]
reason = "access held by the bridge while the request is raised, taken by clk after the synchronized request"

[[crossing]]
scheme = "synchroniser"
from   = ["acknowledge_reg"]
reason = "acknowledge level of the four-phase handshake, synchronized to apb_clk"

[[crossing]]
scheme = "qualified"
from   = ["acknowledge_error_reg", "acknowledge_rdata*_reg"]
reason = "answer held by the register file while the acknowledge is raised, taken by apb_clk after the synchronized acknowledge"

# The slices' constant outputs have no arc in their timing views, so they
# read as asynchronous.
[[crossing]]
scheme = "static"
from   = [
    "u_slice*.alloc_handle[0]", "u_slice*.alloc_handle[9]",
    "u_slice*.cfg_rdata[16]", "u_slice*.cfg_rdata[17]", "u_slice*.cfg_rdata[18]",
    "u_slice*.cfg_rdata[19]", "u_slice*.cfg_rdata[20]", "u_slice*.cfg_rdata[21]",
    "u_slice*.cfg_rdata[22]", "u_slice*.cfg_rdata[23]", "u_slice*.cfg_rdata[24]",
    "u_slice*.cfg_rdata[25]", "u_slice*.cfg_rdata[26]", "u_slice*.cfg_rdata[27]",
    "u_slice*.cfg_rdata[28]", "u_slice*.cfg_rdata[29]", "u_slice*.cfg_rdata[30]", "u_slice*.cfg_rdata[31]"
]
reason = "constant outputs of the slice: the upper read bits and bit 0 of each candidate handle"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_enable = 0, test_mode = 0 }
ports  = ["scan_out*"]
stage  = "layout"
reason = "the RTL drives scan_out from u_slice3, and placement splices the top's own flops in ahead of the port"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "latch"
names  = ["scan_lockup_clk", "scan_lockup_apb_clk"]
reason = "the two lockup latches that stitching puts where the last scan chain enters its apb_clk flops from clk and leaves them for clk"

[[allow]]
what   = "unread_input"
names  = ["apb_paddr[0]", "apb_paddr[1]", "apb_penable"]
reason = "registers are word-aligned, and the bridge starts an access on apb_psel in either phase and ends it with apb_pready"
