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

# A pin that the router finds no access to stops the detailed route
# (DRT-1231), also on a cell that the ECO did not touch. The wires of every
# net on that cell are removed and the route is run again, three times at
# most.
proc eco_detailed_route {report_dir} {
    global detail_route_args
    set arguments [list -output_drc $report_dir/eco_route_drc.rpt -drc_report_iter_step 1 -verbose 1 \
                       {*}$detail_route_args]
    set cleared {}
    for {set attempt 0} {$attempt < 4} {incr attempt} {
        if {![catch {detailed_route {*}$arguments} message]} {
            return $cleared
        }
        set pins [regexp -all -inline {Pin (\S+) does not have access point} $message]
        if {$attempt == 3 || [llength $pins] == 0} {
            fail "detailed route: $message"
        }
        foreach {match pin} $pins {
            set inst [[ord::get_db_block] findInst [file dirname $pin]]
            if {$inst eq "NULL"} {
                fail "detailed route: no instance of $pin"
            }
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
                    odb::dbWire_destroy [$net getWire]
                    lappend cleared [$net getName]
                }
            }
        }
        puts "DRT-1231 on $pins: wires of the cell's nets removed, route run again"
    }
}

proc eco_route_markers {report_dir} {
    set report [open $report_dir/eco_route_drc.rpt]
    set markers [regexp -all -line {^\s*violation type:} [read $report]]
    close $report
    return $markers
}
