# ============================================================================
# check_loop_slack.tcl: grant-loop slack at the slow corner
# ============================================================================

source flow/common.tcl

# The specification, section 9.4, keeps this much loop slack for the change
# to the cross-core pick.
set loop_margin_ps 40.0

if {[info exists ::env(SETTINGS)]} {
    source $::env(SETTINGS)
}

# ----------------------------------------------------------------------------
# Design and parasitics
# ----------------------------------------------------------------------------

set odb_file $::env(ODB)
set sdc_file $::env(SDC_FILE)
require_files [list $odb_file $sdc_file]
read_stage $odb_file
read_constraints $sdc_file
set parasitics [read_check_parasitics]

# ----------------------------------------------------------------------------
# Worst path through the loop
# ----------------------------------------------------------------------------

puts "$design_name: $odb_file, $sdc_file, SS corner, $parasitics"
set worst_slack {}
foreach {from to} $loop_paths {
    set ends [find_timing_paths -path_delay max -from [loop_cells $from] -to [loop_cells $to] \
                  -group_path_count 1 -sort_by_slack]
    if {[llength $ends] == 0} {
        fail "no timed path from [join $from] to [join $to]"
    }
    set end   [lindex $ends 0]
    set slack [sta::format_time [$end slack] 1]
    if {![string is double -strict $slack]} {
        fail "slack of the loop from [join $from] is not a number ($slack)"
    }
    puts [format "  %8.1f ps  from %s to %s" $slack [join $from] [join $to]]
    puts "             [get_full_name [[$end path] pin]] is the worst endpoint"
    if {$worst_slack eq "" || $slack < $worst_slack} {
        set worst_slack $slack
        set worst_from $from
        set worst_to   $to
    }
}

report_checks -path_delay max -from [loop_cells $worst_from] -to [loop_cells $worst_to] \
    -fields {slew cap fanout} -digits 1

if {$worst_slack < $loop_margin_ps} {
    puts [format "FAIL  grant-loop slack %.1f ps, target at least %.0f ps" $worst_slack $loop_margin_ps]
    exit 1
}
puts [format "pass  grant-loop slack %.1f ps, target at least %.0f ps" $worst_slack $loop_margin_ps]
