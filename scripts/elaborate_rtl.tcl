# ============================================================================
# elaborate_rtl.tcl: RTL of the top as one Verilog module for Icarus
# ============================================================================

yosys -import

source flow/config/platform.tcl
set output $::env(OUTPUT)

# Icarus cannot read every construct of the RTL, so the design is elaborated
# by Yosys and written back with its processes only. No optimization runs,
# so every register keeps its reset and its unknown start.
set files [exec python3 -c {
import json
print(" ".join(json.load(open("designs/sched_top.json"))["files"]))
}]

read_liberty -lib $nldm_dir/fakeram_256x128.lib $nldm_dir/fakeram7_256x32.lib \
    $nldm_dir/fakeregfile_128x64.lib $nldm_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
read_slang --top sched_top --ignore-assertions -D SYNTHESIS {*}$files
hierarchy -check -top sched_top
yosys proc
write_verilog -noattr $output
