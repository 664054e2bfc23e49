# ============================================================================
# place.tcl: electrical repair, legal placement and placed timing
# ============================================================================

source flow/common.tcl

read_stage $result_dir/4_2_scan_chains.odb
read_constraints $::env(SDC_FILE)

set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
                   -clock  $min_clock_layer-$max_routing_layer

# ----------------------------------------------------------------------------
# Repair and legalization
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_design
repair_tie_fanout -separation 1 [lindex $tie_low 0]/[lindex $tie_low 1]
repair_tie_fanout -separation 1 [lindex $tie_high 0]/[lindex $tie_high 1]

# Repair drops buffers along nets that cross a placement blockage, such as the
# top's slice cluster. Each is moved to the blockage's nearest edge first, so
# that legalization stays local.
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    foreach inst [$block getInsts] {
        if {[$inst isFixed]} {
            continue
        }
        set cell [$inst getBBox]
        set x [expr {([$cell xMin] + [$cell xMax]) / 2}]
        set y [expr {([$cell yMin] + [$cell yMax]) / 2}]
        if {$x <= [$box xMin] || $x >= [$box xMax] || $y <= [$box yMin] || $y >= [$box yMax]} {
            continue
        }
        set moves [list \
            [expr {$x - [$box xMin]}] [expr {[$box xMin] - [$cell getDX]}] [$cell yMin] \
            [expr {[$box xMax] - $x}] [$box xMax] [$cell yMin] \
            [expr {$y - [$box yMin]}] [$cell xMin] [expr {[$box yMin] - [$cell getDY]}] \
            [expr {[$box yMax] - $y}] [$cell xMin] [$box yMax]]
        set nearest [lrange [lsort -integer -index 0 -stride 3 $moves] 0 2]
        $inst setLocation {*}[lrange $nearest 1 2]
    }
}

set_placement_padding -global -left $place_padding -right $place_padding
detailed_placement -max_displacement $place_displacement
optimize_mirroring
set_placement_padding -global -left 0 -right 0
global_connect

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

if {[catch {check_placement -verbose} message]} {
    fail "check_placement: $message"
}

set block [ord::get_db_block]
set core  [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
        }
    }
    if {![$master isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}
        || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro [$inst getName] is not fixed inside the core"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
            && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            fail "macros [$inst getName] and [$other getName] overlap"
        }
    }
    lappend macros $inst
}

tee -quiet -variable unconstrained {check_setup -verbose}
if {[string trim $unconstrained] ne ""} {
    puts $unconstrained
    fail "check_setup found unconstrained or unclocked paths"
}

# ----------------------------------------------------------------------------
# Placed timing at the slow corner
# ----------------------------------------------------------------------------

estimate_parasitics -placement

proc loop_cells {patterns} {
    set cells {}
    foreach pattern $patterns {
        set found [get_cells -quiet $pattern]
        if {[llength $found] == 0} {
            fail "grant loop pattern $pattern matches nothing"
        }
        lappend cells {*}$found
    }
    return $cells
}

proc report_place_timing {loop_paths} {
    puts "Slow corner, placement parasitics"
    report_worst_slack -max -digits 1
    report_tns -digits 1
    report_design_area
    foreach {from to} $loop_paths {
        puts "\nGrant loop from [join $from] to [join $to]"
        report_checks -path_delay max -from [loop_cells $from] -to [loop_cells $to] \
            -group_path_count 5 -fields {slew cap fanout} -digits 1
    }
    puts "\nWorst paths"
    report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
        -sort_by_slack -fields {slew cap fanout} -digits 1
}

tee -quiet -file $report_dir/place_timing.txt [list report_place_timing $loop_paths]
puts "Worst slack [sta::format_time [sta::worst_slack_cmd max] 1] ps,\
    TNS [sta::format_time [sta::total_negative_slack_cmd max] 1] ps"

write_db $result_dir/4_place.odb
