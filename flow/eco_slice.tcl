# ============================================================================
# eco_slice.tcl: tool steps of the slice ECO on the routed database
# ============================================================================

# Routing layers and capacities of the base route
proc eco_route_settings {} {
    global min_routing_layer max_routing_layer min_clock_layer route_adjustments
    set_routing_layers -signal $min_routing_layer-$max_routing_layer \
                       -clock  $min_clock_layer-$max_routing_layer
    foreach {layer adjustment} $route_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
}

# The caller locks every other cell before and unlocks it after.
proc eco_legalize {displacement} {
    # A new cell keeps a site from its neighbours, so that the neighbours'
    # routed pins keep their access. Only the new cells can move, so the
    # padding binds them alone.
    set_placement_padding -global -left 1 -right 1
    detailed_placement -max_displacement $displacement
    set_placement_padding -global -left 0 -right 0
    if {[catch {check_placement -verbose} message]} {
        fail "check_placement: $message"
    }
}

# Only the touched nets are routed here, since every other net is held as
# special wiring. Routed in place, with every net free, the router stopped on
# a pin of an untouched cell that it found no access to (DRT-1231).
proc eco_detailed_route {report_dir} {
    global detail_route_args
    if {[catch {detailed_route -output_drc $report_dir/eco_route_drc.rpt -drc_report_iter_step 1 \
                    -verbose 1 {*}$detail_route_args} message]} {
        fail "detailed route: $message"
    }
}

proc eco_route_markers {report_dir} {
    set report [open $report_dir/eco_route_drc.rpt]
    set markers [regexp -all -line {^\s*violation type:} [read $report]]
    close $report
    return $markers
}
