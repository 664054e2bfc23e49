# ============================================================================
# route_repair.tcl: slew, load, setup and hold repair on the routed database
# ============================================================================

source flow/common.tcl
source flow/reroute.tcl

read_corner_views {SS FF}
read_db $result_dir/5_4_timing_eco.odb
read_wire_rc
read_tree_constraints $::env(SDC_FILE)
set_dont_use $dont_use_cells

# The test inputs stay held, as in the threshold swaps and in sign-off's
# functional mode. The scan flop's hold check at SI has no condition, so
# the shift links are still repaired.
set_case_analysis 0 [get_ports {scan_enable test_mode}]

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Extracted parasitics
# ----------------------------------------------------------------------------

# The threshold swaps moved no wire, so their extraction holds for this
# database. It is read over a placement estimate: the resizer then estimates
# each net that it changes, and every other net keeps its extracted values.
# Extraction itself is never run here, because it drops the router's patches
# from the session's database.
set spef_file $result_dir/5_4_timing_eco.spef
require_files [list $spef_file]
estimate_parasitics -placement
foreach corner {SS FF} {
    if {[catch {tee -variable messages [list read_spef -corner $corner $spef_file]} message]} {
        fail "$spef_file: $message"
    }
    if {[regexp {\[(WARNING|ERROR) (STA|ORD)-[0-9]+\][^\n]*} $messages warning]} {
        fail "$spef_file: $warning"
    }
}

proc report_electrical {stage} {
    puts [format "%s: %d slew, %d capacitance and %d fanout violations" $stage \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
        [sta::max_fanout_violation_count]]
}

report_stage 5_5_route_repair_before
report_electrical 5_5_route_repair_before

# ----------------------------------------------------------------------------
# Snapshot
# ----------------------------------------------------------------------------

# Each signal net's pins, with the masters and places of their cells. A net
# whose entry differs after the repairs gets new guides from the global
# route; every other net keeps the guides of the detailed route. Every net
# is routed again (flow/reroute.tcl).
proc net_pins {} {
    set pins [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set terms {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend terms [list [$inst getName] [[$iterm getMTerm] getName] \
                               [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
        }
        dict set pins [$net getName] [lsort $terms]
    }
    return $pins
}

proc cell_masters {} {
    set masters [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    return $masters
}

set pins_before    [net_pins]
set masters_before [cell_masters]
set guides_before  [reroute_save_guides]
puts "Wires removed from [reroute_remove_wires] nets"

# ----------------------------------------------------------------------------
# Repairs
# ----------------------------------------------------------------------------

# Layers and capacities as at global route, guard layer included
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

if {[catch {global_route -start_incremental} message]} {
    fail "global route, start of the incremental route: $message"
}
if {[catch {repair_design {*}$routed_repair_design_args} message]} {
    fail "repair_design: $message"
}
# Setup by sizing alone: the resizer's buffering builds its trees from the
# global route, which this session does not hold (RSZ-0074). On the route of
# run record "Flow 10" a trial of this call took -84.9 ps to -47.3 ps with
# 301 cells resized and 6 cloned.
if {[catch {repair_timing -setup -setup_margin 0 {*}$routed_repair_timing_args} message]} {
    fail "repair_timing -setup: $message"
}
if {[catch {repair_timing -hold -hold_margin $hold_margin_ps} message]} {
    fail "repair_timing -hold: $message"
}

# Hold endpoints left by repair
# repair_timing -hold can stop with endpoints still inside the margin
# (RSZ-0064). Each of them gets one buffer ahead of its pin, where its setup
# slack can pay for the buffer.
# The endpoints are listed before the first insertion, which frees the paths.
set hold_pins {}
foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
                  -slack_max $hold_margin_ps] {
    lappend hold_pins [[$path vertex] pin]
}
set units  [$block getDbUnitsPerMicron]
set mended 0
foreach pin $hold_pins {
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell eq "" || [get_property $pin slack_max] < $routed_hold_setup_floor_ps} {
        continue
    }
    lassign [[sta::sta_to_db_inst $cell] getLocation] x y
    if {[catch {insert_buffer -buffer_cell $routed_hold_buffer -load_pins $pin \
                    -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
                    -buffer_name route_hold -net_name route_hold_net} message]} {
        fail "insert_buffer at [get_full_name $pin]: $message"
    }
    incr mended
}
puts "Hold endpoints mended by a buffer: $mended"

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------

# Every cell that repair left as it was is locked, so that only the new and
# resized cells move and the route of the rest stays valid.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters_before $name]
        && [dict get $masters_before $name] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}

# A moved cell keeps a site from its neighbours, whose routed pins then keep
# their access.
set_placement_padding -global -left $place_padding -right $place_padding
if {[catch {detailed_placement -max_displacement $routed_repair_displacement} message]} {
    fail "detailed_placement: $message"
}
set_placement_padding -global -left 0 -right 0
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
if {[catch {check_placement -verbose} message]} {
    fail "check_placement: $message"
}

set added   0
set resized 0
set masters_after [cell_masters]
dict for {name master} $masters_after {
    if {![dict exists $masters_before $name]} {
        incr added
    } elseif {[dict get $masters_before $name] ne $master} {
        incr resized
    }
}
set removed [expr {[dict size $masters_before] + $added - [dict size $masters_after]}]

# ----------------------------------------------------------------------------
# Route of the changed nets
# ----------------------------------------------------------------------------

set pins_after [net_pins]
set rerouted [dict create]
dict for {name terms} $pins_after {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $terms} {
        dict set rerouted $name 1
    }
}

# The nets that the detailed route left in rule violations get new guides
# as well.
set violation_nets [reroute_violation_nets $report_dir/5_3_route_drc.rpt]
foreach name $violation_nets {
    dict set rerouted $name 1
}
puts "Nets in the detailed route's violations, with new guides: [llength $violation_nets]"

if {[catch {global_route -end_incremental -congestion_report_file $report_dir/5_5_congestion.rpt} message]} {
    fail "global route, end of the incremental route: $message"
}
check_guard_layer $route_guard_layer

# Guides for the detailed route. The incremental route of this session
# starts from an empty grid, so it routes every net, and the guides that it
# gives the changed nets were found against that new route of the others,
# not against the guides that the others had in the detailed route. Given
# back the old guides (kept), the unchanged nets and the changed ones then
# follow two different global routes that each count the other's tracks as
# free. The route of every net again read 1,494 violations after pass 9,
# against 170 in the first route of the same placement (run record "Flow
# 13: placement spread by routing demand"). With fresh guides, the whole
# design is routed again as the global-route stage does after its own
# repair, and every net follows that one route.
if {$routed_repair_guides eq "fresh"} {
    if {[catch {global_route -congestion_report_file $report_dir/5_5_congestion_again.rpt -verbose \
                 {*}$route_congestion_args} message]} {
        fail "global route of the repaired design: $message"
    }
    check_guard_layer $route_guard_layer
    set same [reroute_same_guides $guides_before]
    puts "Every net on the guides of one global route of the repaired design;\
        $same of [dict size $guides_before] nets have the guides of the detailed route"
} elseif {$routed_repair_guides eq "kept"} {
    set restored [reroute_restore_guides $guides_before $rerouted]
    puts "Guides of the detailed route given back to $restored nets,\
        new guides for [dict size $rerouted] touched by the repairs or in violations"
} else {
    fail "routed_repair_guides is $routed_repair_guides, not fresh or kept"
}

# The changed nets' estimates follow their cells' final places.
foreach name [dict keys $rerouted] {
    est::estimate_parasitic_net [get_nets $name]
}

set_routing_layers -signal $min_routing_layer-$max_routing_layer \
                   -clock  $min_clock_layer-$max_routing_layer

set file [open $report_dir/5_5_rerouted_nets.txt w]
puts $file [join [lsort [dict keys $rerouted]] \n]
close $file


# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

puts "Cells added $added, resized $resized, removed $removed; nets with new guides [dict size $rerouted]"
puts "Parasitics below: extracted for unchanged nets, estimated for the [dict size $rerouted] changed"
report_stage 5_5_route_repair
report_electrical 5_5_route_repair

# The detailed route runs in sessions of its own (flow/reroute_route.tcl).
write_db $result_dir/5_5_repaired.odb
