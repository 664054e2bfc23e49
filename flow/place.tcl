# ============================================================================
# place.tcl: electrical repair, legal placement and placed timing
# ============================================================================

source flow/common.tcl

read_stage $result_dir/4_2_scan_chains.odb
read_constraints $::env(SDC_FILE)
free_test_inputs

set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
                   -clock  $min_clock_layer-$max_routing_layer

# ----------------------------------------------------------------------------
# Repair and legalization
# ----------------------------------------------------------------------------

# Every port that switches meets a buffer of its own, placed at the pin.
buffer_ports -inputs -outputs

estimate_parasitics -placement
repair_design {*}$place_repair_args
repair_tie_fanout -separation 1 [lindex $tie_low 0]/[lindex $tie_low 1]
repair_tie_fanout -separation 1 [lindex $tie_high 0]/[lindex $tie_high 1]

# Repair drops buffers along nets that cross a hardened block, such as a
# slice at the top. Each is moved just outside the nearest edge of the block,
# into a channel or a strip, for legalization to take it from there.
proc move_off_blocks {} {
    set block [ord::get_db_block]
    set boxes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend boxes [$inst getBBox]
        }
    }
    foreach inst [$block getInsts] {
        if {[$inst isFixed] || [[$inst getMaster] isBlock]} {
            continue
        }
        set cell [$inst getBBox]
        set x [expr {([$cell xMin] + [$cell xMax]) / 2}]
        set y [expr {([$cell yMin] + [$cell yMax]) / 2}]
        foreach box $boxes {
            if {$x <= [$box xMin] || $x >= [$box xMax] || $y <= [$box yMin] || $y >= [$box yMax]} {
                continue
            }
            set moves [list \
                [expr {$x - [$box xMin]}] [list [expr {[$box xMin] - [$cell getDX]}] [$cell yMin]] \
                [expr {[$box xMax] - $x}] [list [$box xMax] [$cell yMin]] \
                [expr {$y - [$box yMin]}] [list [$cell xMin] [expr {[$box yMin] - [$cell getDY]}]] \
                [expr {[$box yMax] - $y}] [list [$cell xMin] [$box yMax]]]
            set best [lindex [lsort -integer -stride 2 -index 0 $moves] 1]
            $inst setLocation {*}$best
            break
        }
    }
}

move_off_blocks
set_placement_padding -global -left $place_padding -right $place_padding
detailed_placement -max_displacement $place_displacement

# The move leaves nets that cross a block with a repeater at each edge
# only, so they are repaired again once legal.
estimate_parasitics -placement
repair_design {*}$place_repair_args
detailed_placement -max_displacement $place_displacement

# ----------------------------------------------------------------------------
# Setup repair
# ----------------------------------------------------------------------------

# Most of the gain here is Vt swaps, so the SLVT share is reported after it.
# Timing repair can leave a net across a block with one long span, once the
# move has taken its repeaters to the block's edges, so electrical repair
# follows each round on the legal placement. A second round on the slice of
# commit 99757f7 took the negative slack from -63,926 to -9,344 ps and the
# worst slack from -131.5 to -125.0 ps (run record "Loop 04: held link
# post, offers and timing repair rounds").
if {![info exists place_setup_margin_ps]} {
    set place_setup_margin_ps 0
}
for {set round 0} {$round < $place_repair_rounds} {incr round} {
    estimate_parasitics -placement
    repair_timing -setup -setup_margin $place_setup_margin_ps
    move_off_blocks
    detailed_placement -max_displacement $place_displacement

    estimate_parasitics -placement
    repair_design {*}$place_repair_args
    move_off_blocks
    detailed_placement -max_displacement $place_displacement
}
optimize_mirroring
set_placement_padding -global -left 0 -right 0
global_connect

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

if {[catch {check_placement -verbose} message]} {
    fail "check_placement: $message"
}
check_design_rules

# ----------------------------------------------------------------------------
# Placed timing at the slow corner
# ----------------------------------------------------------------------------

# The report is of the functional mode, whose constraints hold scan_enable
# and test_mode at 0; the repairs above had them free. Shift paths run at
# the shift clock's period, in the shift mode's own constraints.
set_case_analysis 0 [get_ports {scan_enable test_mode}]
estimate_parasitics -placement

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

# Vt mix of the standard cells
set vt_count [dict create L 0 R 0 SL 0]
set cell_count 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> vt]} {
        dict incr vt_count $vt
        incr cell_count
    }
}
set vt_report [open $report_dir/place_vt.txt w]
dict for {vt count} $vt_count {
    puts $vt_report [format "%-3s %7d cells %5.1f%%" $vt $count [expr {100.0 * $count / $cell_count}]]
}
close $vt_report

tee -quiet -file $report_dir/place_timing.txt [list report_place_timing $loop_paths]
puts "Worst slack [sta::format_time [sta::worst_slack_cmd max] 1] ps,\
    TNS [sta::format_time [sta::total_negative_slack_cmd max] 1] ps"

write_db $result_dir/4_place.odb
