# ============================================================================
# write_views.tcl: slice abstract and timing model at one corner
# ============================================================================

source flow/common.tcl

# One corner a session: with several loaded, every model takes the slow
# corner's clock-to-output.
set corner $::env(CORNER)
read_timing_views $corner
# Views for a top that starts before the slice is routed come from an
# earlier stage, with placement parasitics.
set stage [expr {[info exists ::env(VIEW_STAGE)] ? $::env(VIEW_STAGE) : "6_final"}]
read_db $result_dir/$stage.odb
if {$stage eq "6_final"} {
    read_spef $result_dir/6_final_$corner.spef
} else {
    source $rc_script
    estimate_parasitics -placement
}

# write_timing_model counts the clock port's driving cell into every arc, so
# the views are written from a copy of the constraints without drivers.
set source [open $::env(SDC_FILE)]
set constraints [open $result_dir/views_$corner.sdc w]
foreach line [split [read $source] \n] {
    if {![string match "set_driving_cell*" [string trim $line]]} {
        puts $constraints $line
    }
}
close $source
close $constraints
read_tree_constraints $result_dir/views_$corner.sdc

write_timing_model -library_name ${design_name}_$corner -cell_name $design_name \
    $result_dir/${design_name}_$corner.lib

if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $result_dir/$design_name.lef
}
