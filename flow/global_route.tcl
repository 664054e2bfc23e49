# ============================================================================
# global_route.tcl: global route, antennas and repair on routed wires
# ============================================================================

source flow/common.tcl

read_corner_views {SS FF}
read_db $result_dir/5_1_cts.odb
read_wire_rc
read_tree_constraints $::env(SDC_FILE)
free_test_inputs

set_dont_use $dont_use_cells

# The global router counts the highest routing layer as blocked wherever a
# block's obstruction reaches the layer below it. At the top that took M7
# away over every slice, and the crossing nets overflowed on M3. A guard
# layer above the highest layer, given no capacity, keeps M7 open, and no
# guide may use it.
set route_top_layer $max_routing_layer
if {$route_guard_layer ne ""} {
    set route_top_layer $route_guard_layer
}
set_routing_layers -signal $min_routing_layer-$route_top_layer \
                   -clock  $min_clock_layer-$route_top_layer
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
if {$route_guard_layer ne ""} {
    set_global_routing_layer_adjustment $route_guard_layer 1.0
}

# The tree's root nets carry a double-spacing rule. On a congested route the
# router drops it from one net at a time and starts its passes again, which
# at the top ran twenty passes at a time for each of eight nets. The rule is
# taken off before the route.
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
    }
}

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# Overflow stops the stage; the congestion report shows where.
if {[catch {global_route -congestion_report_file $report_dir/5_2_congestion.rpt -verbose \
             {*}$route_congestion_args} message]} {
    write_db $result_dir/5_2_global_route_failed.odb
    fail "global route: $message"
}

check_guard_layer $route_guard_layer
estimate_parasitics -global_routing
report_stage 5_2_global_route_before_repair

# ----------------------------------------------------------------------------
# Repair on global-route parasitics
# ----------------------------------------------------------------------------

if {$route_repair} {
    global_route -start_incremental
    repair_design
    if {$route_setup_args ne "none"} {
        repair_timing -setup {*}$route_setup_args
    }
    if {$repair_hold} {
        repair_timing -hold -hold_margin $hold_margin_ps
    }
    set_placement_padding -global -left $place_padding -right $place_padding
    detailed_placement -max_displacement $repair_displacement
    set_placement_padding -global -left 0 -right 0
    global_route -end_incremental -congestion_report_file $report_dir/5_2_congestion_repair.rpt
    global_connect
    estimate_parasitics -global_routing
    report_stage 5_2_global_route_incremental

    # The incremental route cannot move the nets around a repaired one, so
    # it detoured them on an earlier slice (-18.1 ps before repair, -426.1 ps
    # after), and that level routes the whole design again. At the top the
    # route again lost 195 ps to the incremental route (run record "Top 13:
    # setup sizing on the global route"), so each level chooses.
    if {$route_again_after_repair} {
        if {[catch {global_route -congestion_report_file $report_dir/5_2_congestion_again.rpt -verbose \
                     {*}$route_congestion_args} message]} {
            write_db $result_dir/5_2_global_route_failed.odb
            fail "global route after repair: $message"
        }
    }
}

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# The kit's technology file has no antenna rules and no diode cell, so there
# is nothing to repair. repair_antennas is left out: without a diode it
# returned, and estimate_parasitics then found no global route (EST-0005).
check_antennas -report_file $report_dir/5_2_antennas.txt

# ----------------------------------------------------------------------------
# Checks and reports
# ----------------------------------------------------------------------------

if {[catch {check_placement -verbose} message]} {
    fail "check_placement: $message"
}
check_design_rules

check_guard_layer $route_guard_layer
estimate_parasitics -global_routing
report_stage 5_2_global_route

write_db $result_dir/5_2_global_route.odb
