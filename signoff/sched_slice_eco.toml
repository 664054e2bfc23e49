# ============================================================================
# sched_slice_eco.toml: sign-off configuration of the ECO slice
# ============================================================================

include = "signoff/sched_slice.limits.toml"
design  = "designs/sched_slice_eco.json"

# ----------------------------------------------------------------------------
# ECO database
# ----------------------------------------------------------------------------

# The ECO is spliced into the routed base slice by make eco-slice-final.
# The netlist for equivalence is the patched RTL synthesized whole with
# the base flow's settings.
[vars]
base = "build/sched_slice"

[files]
synth = "build/sched_slice_eco/1_synth.v"
odb   = "build/sched_slice_eco/6_final.odb"
gds   = "build/sched_slice_eco/6_final.gds"

# The partition pins, the outline and the clock tree stay as in the base.
# The five new flops are sinks of existing clock leaves.
[frozen]
start  = "$base/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree"]
except = ["u_crosspick.refused_*"]
reason = "the refused-core record's five flops join the nearest existing clock leaves"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/sched_slice.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/sched_slice.shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Requests come from steering registers beside the slice and enter the
# grant loop.
[[timing.port]]
name     = ["req_*"]
modes    = ["func"]
input_ns = [0.0, 0.14]
driver   = "BUFx4_ASAP7_75t_R"
load_ff  = 10

# A take returns through the top's write-queue binding in the offer's cycle.
[[timing.port]]
name      = ["alloc_*"]
modes     = ["func"]
input_ns  = [0.0, 0.45]
output_ns = [0.0, 0.79]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name     = ["insert_*", "release_*", "rst_n"]
modes    = ["func"]
input_ns = [0.0, 0.22]
driver   = "BUFx4_ASAP7_75t_R"
load_ff  = 10

# The register file sits in the east block, across the die from the west
# slices.
[[timing.port]]
name      = ["cfg_*"]
modes     = ["func"]
input_ns  = [0.0, 0.40]
output_ns = [0.0, 0.79]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = ["grant_*", "summary_*"]
modes     = ["func"]
output_ns = [0.0, 0.79]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name       = ["clk", "scan_*", "test_mode"]
modes      = ["func"]
input_pct  = [0, 50]
output_pct = [0, 50]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 10

[[timing.port]]
name       = "*"
modes      = ["shift"]
input_pct  = [0, 50]
output_pct = [0, 50]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 10

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name  = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

# The descriptor banks of the top stand in the slice's bench.
[[macro]]
name = "fakeram_256x128"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_enable = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the chains are stitched at placement, and the RTL ties scan_out low"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["alloc_handle[0]", "alloc_handle[9]"]
reason = "bit 0 of a candidate handle is its bank, 0 for the first and 1 for the second"

[[allow]]
what   = "constant_output"
names  = [
    "cfg_rdata[16]", "cfg_rdata[17]", "cfg_rdata[18]",
    "cfg_rdata[19]", "cfg_rdata[20]", "cfg_rdata[21]",
    "cfg_rdata[22]", "cfg_rdata[23]", "cfg_rdata[24]",
    "cfg_rdata[25]", "cfg_rdata[26]", "cfg_rdata[27]",
    "cfg_rdata[28]", "cfg_rdata[29]", "cfg_rdata[30]", "cfg_rdata[31]"
]
reason = "configuration registers are at most 16 bits wide, and the upper read bits are zero"

[[allow]]
what   = "unread_input"
names  = [
    "cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]",
    "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]",
    "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]",
    "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]",
    "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"
]
reason = "configuration registers are at most 16 bits wide, and the upper write bits are ignored"
