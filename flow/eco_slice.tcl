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
