# ============================================================================
# write_placed_spef.tcl: placement parasitics of a level as SPEF
# ============================================================================

source flow/common.tcl

# The kit's resistance and capacitance per layer have one value for every
# corner, so one file serves the slow and the fast runs.
read_stage $result_dir/4_place.odb
read_constraints $::env(SDC_FILE)
estimate_parasitics -placement -spef_file $::env(SPEF)
