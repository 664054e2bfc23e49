# ============================================================================
# flat_timing.tcl: top and four slices timed as one netlist
# ============================================================================

# One mode and one corner a session.
set start  [clock seconds]
set mode   $::env(MODE)
set corner $::env(CORNER)

proc fail {message} {
    puts "Error: $message"
    exit 1
}

proc require {file} {
    if {![file exists $file]} {
        fail "$file is missing"
    }
    return $file
}

source flow/config/platform.tcl

set top_netlist   [require $::env(TOP_NETLIST)]
set slice_netlist [require $::env(SLICE_NETLIST)]
set sdc_file      [require constraints/sched_top.$mode.sdc]
set slices        {u_slice0 u_slice1 u_slice2 u_slice3}

# ----------------------------------------------------------------------------
# Libraries and netlists
# ----------------------------------------------------------------------------

# The kit's memories have a typical view only; it stands in at every corner.
suppress_msg 1212
foreach file [liberty_files $corner] {
    read_liberty [require $file]
}
foreach macro {fakeram_256x128 fakeram7_256x32 fakeregfile_128x64} {
    read_liberty [require $nldm_dir/$macro.lib]
}

read_verilog $slice_netlist
read_verilog $top_netlist
link_design sched_top
foreach slice $slices {
    if {[get_cells -quiet $slice] eq "" || [get_cells -quiet $slice/*] eq ""} {
        fail "$slice is not linked to the slice netlist"
    }
}

# ----------------------------------------------------------------------------
# Parasitics and constraints
# ----------------------------------------------------------------------------

if {[info exists ::env(TOP_SPEF)] && [info exists ::env(SLICE_SPEF)]} {
    read_spef [require $::env(TOP_SPEF)]
    foreach slice $slices {
        read_spef -path $slice [require $::env(SLICE_SPEF)]
    }
    set parasitics "parasitics from $::env(TOP_SPEF) and $::env(SLICE_SPEF)"

    # A slice path that does not match the SPEF's names leaves the slice's
    # nets bare, which only the annotation count shows.
    sta::redirect_string_begin
    report_parasitic_annotation
    set annotation [sta::redirect_string_end]
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> bare]} {
        fail "no parasitic annotation report"
    }
    set cells [sta::network_leaf_instance_count]
    puts "parasitics: $bare of $cells cells drive a net without them"
    if {$bare > 0.01 * $cells} {
        fail "the SPEF files leave $bare drivers without parasitics"
    }
} else {
    set parasitics "no SPEF given, so pin loads only"
}

read_sdc $sdc_file

# The slices' memories have typical views too, and the top's constraints
# name only the banks, so they get the slice's macro derate here.
set slice_memories [get_lib_cells {*/fakeram7_256x32 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $slice_memories
set_timing_derate -late  1.10 -cell_delay $slice_memories

# Netlists with a built tree time their clocks as propagated.
if {[info exists ::env(PROPAGATED_CLOCKS)]} {
    set_propagated_clock [all_clocks]
    append parasitics ", propagated clocks"
} else {
    append parasitics ", ideal clocks"
}

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------

puts "sched_top with four slices: $top_netlist, $slice_netlist, $sdc_file, $corner corner, $parasitics"

set setup_wns [sta::format_time [sta::worst_slack_cmd max] 1]
set setup_tns [sta::format_time [sta::total_negative_slack_cmd max] 1]
set hold_wns  [sta::format_time [sta::worst_slack_cmd min] 1]
set hold_tns  [sta::format_time [sta::total_negative_slack_cmd min] 1]
foreach value [list $setup_wns $setup_tns $hold_wns $hold_tns] {
    if {![string is double -strict $value]} {
        fail "slack is not a number ($value)"
    }
}

set boundary [get_pins -of_objects [get_cells $slices]]
foreach {check delay} {setup max hold min} {
    puts "\nWorst $check paths across a slice boundary, $mode mode, $corner corner"
    report_checks -path_delay $delay -through $boundary -group_path_count 3 \
        -endpoint_path_count 1 -format end
    report_checks -path_delay $delay -through $boundary -digits 1
}

puts [format "\n%-6s %-6s %10s %12s %10s %12s" Mode Corner "Setup WNS" "Setup TNS" "Hold WNS" "Hold TNS"]
puts [format "%-6s %-6s %10.1f %12.1f %10.1f %12.1f" $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns]
puts "session took [expr {[clock seconds] - $start}] s"
if {$setup_wns < 0 || $hold_wns < 0} {
    puts "FAIL  negative slack in $mode mode at the $corner corner"
    exit 1
}
puts "pass  no negative slack in $mode mode at the $corner corner"
