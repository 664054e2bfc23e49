# ============================================================================
# timing_eco.tcl: threshold swaps on the extracted route
# ============================================================================

source flow/common.tcl

read_corner_views {SS FF}
read_db $result_dir/5_3_detail_route.odb
read_tree_constraints $::env(SDC_FILE)
set_case_analysis 0 [get_ports {scan_enable test_mode}]

# Extracted parasitics
# The kit has one set of extraction rules, so both corners read the same
# parasitics, as in the final stage.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $result_dir/5_4_timing_eco.spef
foreach corner {SS FF} {
    read_spef -corner $corner $result_dir/5_4_timing_eco.spef
}
report_stage 5_4_timing_eco_before

# ----------------------------------------------------------------------------
# Swaps
# ----------------------------------------------------------------------------

# A cell of the low or regular threshold on a failing setup path takes the
# super-low flavour of the same footprint and pins, so no wire moves and the
# route stays as it is. Setup repair on the route's parasitics by sizing
# printed no pass in 15 minutes, and sizing would move cells.
proc fast_flavour {master} {
    if {[regexp {^(.*_ASAP7_75t_)(L|R)$} $master -> stem]} {
        return ${stem}SL
    }
    return ""
}

proc path_cells {paths} {
    set cells [dict create]
    foreach path $paths {
        foreach point [get_property $path points] {
            set cell [get_cells -quiet -of_objects [get_property $point pin]]
            if {$cell ne ""} {
                dict set cells [get_full_name $cell] 1
            }
        }
    }
    return [dict keys $cells]
}

# The tree's buffers stay as built, since their latency sets hold.
proc drives_clock {name} {
    set inst [sta::sta_to_db_inst [get_cells $name]]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}

# Flavour counts of the standard cells, kept up to date by the swaps
set flavours [dict create L 0 R 0 SL 0]
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> flavour]} {
        dict incr flavours $flavour
    }
}
set cell_count [expr {[dict get $flavours L] + [dict get $flavours R] + [dict get $flavours SL]}]
set slvt_count [dict get $flavours SL]

set original [dict create]
set held [dict create]
for {set pass 0} {$pass < $timing_eco_passes} {incr pass} {
    set failing [find_timing_paths -path_delay max -group_path_count $timing_eco_paths \
                     -endpoint_path_count 1 -slack_max 0]
    set swaps 0
    foreach name [path_cells $failing] {
        set cell [get_cells $name]
        if {[drives_clock $name]} {
            continue
        }
        set master [get_property $cell ref_name]
        set target [fast_flavour $master]
        if {$target eq "" || [dict exists $held $name]
            || $slvt_count >= $timing_eco_slvt_share * $cell_count} {
            continue
        }
        if {![dict exists $original $name]} {
            dict set original $name $master
        }
        replace_cell $cell $target
        incr slvt_count
        incr swaps
    }

    # A swap on a path that comes within the hold margin at the fast corner
    # is taken back.
    set fast_paths [find_timing_paths -path_delay min -group_path_count $timing_eco_paths \
                        -endpoint_path_count 1 -slack_max $hold_margin_ps]
    set restored 0
    foreach name [path_cells $fast_paths] {
        if {[dict exists $original $name]} {
            replace_cell [get_cells $name] [dict get $original $name]
            dict unset original $name
            dict set held $name 1
            incr slvt_count -1
            incr restored
        }
    }
    puts [format "Pass %d: %d swaps, %d taken back for hold; setup WNS %s ps, hold WNS %s ps, SLVT %.1f%%" \
        $pass $swaps $restored \
        [sta::format_time [sta::worst_slack_cmd max] 1] \
        [sta::format_time [sta::worst_slack_cmd min] 1] [expr {100.0 * $slvt_count / $cell_count}]]
    if {$swaps == 0} {
        break
    }
}
# A swapped cell also changes the load of the nets that it reads, and a
# swapped register the load of its clock leaf. A hold path left negative
# takes back the swaps among the loads of its nets and of the clock leaves
# of its two registers.
proc neighbour_cells {paths} {
    set nets {}
    foreach path $paths {
        foreach point [get_property $path points] {
            lappend nets [get_nets -quiet -of_objects [get_property $point pin]]
        }
        foreach end {startpoint endpoint} {
            set register [get_cells -quiet -of_objects [get_property $path $end]]
            if {$register ne ""} {
                lappend nets [get_nets -quiet -of_objects [get_pins -quiet [get_full_name $register]/CLK]]
            }
        }
    }
    set cells [dict create]
    foreach net $nets {
        if {$net eq ""} {
            continue
        }
        foreach pin [get_pins -quiet -of_objects $net] {
            dict set cells [get_full_name [get_cells -of_objects $pin]] 1
        }
    }
    return [dict keys $cells]
}

for {set round 0} {$round < 4 && [sta::worst_slack_cmd min] < 0} {incr round} {
    set restored 0
    foreach name [neighbour_cells [find_timing_paths -path_delay min -group_path_count 100 \
                                       -endpoint_path_count 1 -slack_max 0]] {
        if {[dict exists $original $name]} {
            replace_cell [get_cells $name] [dict get $original $name]
            dict unset original $name
            incr restored
        }
    }
    puts "Hold round $round: $restored swaps taken back,\
        hold WNS [sta::format_time [sta::worst_slack_cmd min] 1] ps"
}
puts "Threshold swaps kept: [dict size $original]"

report_stage 5_4_timing_eco

# Extraction drops the detailed router's patches from this session's
# database, and the GDS then misses their wires. The kept swaps are written
# out, and flow/timing_eco_apply.tcl applies them to the routed database in
# a session of its own.
set swap_file [open $result_dir/5_4_swaps.txt w]
puts $swap_file "# Threshold swaps kept by flow/timing_eco.tcl: instance, new master"
foreach name [lsort [dict keys $original]] {
    set inst [sta::sta_to_db_inst [get_cells $name]]
    puts $swap_file [list [$inst getName] [[$inst getMaster] getName]]
}
close $swap_file
