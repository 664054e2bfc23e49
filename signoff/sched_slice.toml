# ============================================================================
# sched_slice.toml: sign-off configuration of the slice partition
# ============================================================================

include = "signoff/sched_slice.limits.toml"
design  = "designs/sched_slice.json"

[files]
synth = "build/sched_slice/1_synth.v"
odb   = "build/sched_slice/6_final.odb"
gds   = "build/sched_slice/6_final.gds"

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
