# ============================================================================
# final_report.tcl: slack of one mode on extracted parasitics
# ============================================================================

source flow/common.tcl

set mode    $::env(MODE)
set corners {SS FF}

read_corner_views $corners
read_db $result_dir/6_final.odb
foreach corner $corners {
    read_spef -corner $corner $result_dir/6_final_$corner.spef
}
read_tree_constraints $::env(SDC_FILE)

proc slack_table {mode corners} {
    puts "Mode $mode, extracted parasitics\n"
    puts [format "%-8s %12s %14s %12s %14s" Corner "Setup WNS" "Setup TNS" "Hold WNS" "Hold TNS"]
    foreach corner $corners {
        set scene [sta::find_scene $corner]
        puts [format "%-8s %12s %14s %12s %14s" $corner \
            [sta::format_time [sta::worst_slack_scene $scene max] 1] \
            [sta::format_time [sta::total_negative_slack_scene_cmd $scene max] 1] \
            [sta::format_time [sta::worst_slack_scene $scene min] 1] \
            [sta::format_time [sta::total_negative_slack_scene_cmd $scene min] 1]]
    }
    puts ""
    report_timing_detail
}

tee -quiet -file $result_dir/6_report_$mode.txt [list slack_table $mode $corners]
puts [join [lrange [split [read [open $result_dir/6_report_$mode.txt]] \n] 0 5] \n]
