# ============================================================================
# global_place.tcl: timing-driven global placement
# ============================================================================

source flow/common.tcl

read_stage $result_dir/3_pdn.odb
read_constraints $::env(SDC_FILE)

set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
                   -clock  $min_clock_layer-$max_routing_layer

# Routability-driven placement at the slice only (settings, place_routability_driven).
set routability_args {}
if {$place_routability_driven} {
    set routability_args -routability_driven
}

# The placer keeps the buffers of its timing-driven repair. Without them
# (-keep_resize_below_overflow 0) the slice placed 65 ps worse, and with
# them removed before the placement stage's repair the top placed 57 ps
# worse with 2.5 times the negative slack (run records "Loop 03: slice
# placed slack, mapping and link buffer" and "Top 02: placement across the
# cluster, steering by strip", section 3).
global_placement \
    -timing_driven \
    {*}$routability_args \
    -density   $place_density \
    -pad_left  $place_padding \
    -pad_right $place_padding

# The floorplan's placement regions guide global placement only. Legalization
# takes each cell to a site near where global placement left it, and repair
# buffers join no region; with the regions kept, the top's legalization of
# the repaired placement had not ended after 37 minutes.
foreach region [[ord::get_db_block] getRegions] {
    foreach group [$region getGroups] {
        odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
}

# Timing-driven placement leaves its buffers off the supply nets.
global_connect
estimate_parasitics -placement
check_design_rules

write_db $result_dir/4_1_global_place.odb
