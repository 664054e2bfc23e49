# ============================================================================
# final.tcl: fill, final views and extracted parasitics
# ============================================================================

source flow/common.tcl

read_timing_views SS
# The routed stage that make names for the level
read_db $result_dir/$::env(ROUTED_STAGE).odb

# ----------------------------------------------------------------------------
# Fill and supplies
# ----------------------------------------------------------------------------

filler_placement $fill_cells
if {[catch {check_placement -verbose} message]} {
    fail "check_placement: $message"
}
global_connect

# ----------------------------------------------------------------------------
# Database, DEF and netlists
# ----------------------------------------------------------------------------

# Extraction drops the router's patches, so the database and the DEF are
# written first.
write_db  $result_dir/6_final.odb
write_def $result_dir/6_final.def

set physical_cells [concat $fill_cells $tap_cell]
write_verilog -remove_cells $physical_cells $result_dir/6_final.v
write_verilog -include_pwr_gnd $result_dir/6_final_pg.v

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The kit has one set of extraction rules, so every corner gets the same
# parasitics.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $result_dir/6_final_SS.spef
file copy -force $result_dir/6_final_SS.spef $result_dir/6_final_TT.spef
file copy -force $result_dir/6_final_SS.spef $result_dir/6_final_FF.spef

# ----------------------------------------------------------------------------
# Constraints as built
# ----------------------------------------------------------------------------

read_spef $result_dir/6_final_SS.spef
read_tree_constraints $::env(SDC_FILE)
check_design_rules
write_sdc -no_timestamp $result_dir/6_final.sdc

report_stage 6_final
