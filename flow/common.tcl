# ============================================================================
# common.tcl: views and settings loaded by every OpenROAD stage
# ============================================================================

set level      $::env(LEVEL)
set result_dir build/$level
set report_dir $result_dir/reports

source flow/config/platform.tcl
source flow/config/$level.tcl
set_thread_count $::env(THREADS)

proc read_physical_views {} {
    global tech_lef cell_lefs platform_dir macro_cells block_cells
    read_lef $tech_lef
    foreach lef $cell_lefs {
        read_lef $lef
    }
    foreach macro $macro_cells {
        read_lef $platform_dir/lef/$macro.lef
    }
    foreach block $block_cells {
        read_lef build/$block/$block.lef
    }
}

# The kit's memories have a typical view only; it stands in at every corner.
proc read_timing_views {corner} {
    global nldm_dir macro_cells block_cells
    suppress_message STA 1212
    foreach file [liberty_files $corner] {
        read_liberty $file
    }
    foreach macro $macro_cells {
        read_liberty $nldm_dir/$macro.lib
    }
    foreach block $block_cells {
        read_liberty build/$block/${block}_$corner.lib
    }
}

# Slow and fast corners in one session, for the tree and the repairs. The
# kit's fast XOR and XNOR views lack some of the slow views' arcs (STA-1111),
# and each memory view is read once for each corner (STA-1140).
proc read_corner_views {corners} {
    global nldm_dir macro_cells block_cells
    suppress_message STA 1212
    suppress_message STA 1111
    suppress_message STA 1140
    define_corners {*}$corners
    foreach corner $corners {
        foreach file [liberty_files $corner] {
            read_liberty -corner $corner $file
        }
        foreach macro $macro_cells {
            read_liberty -corner $corner $nldm_dir/$macro.lib
        }
        foreach block $block_cells {
            read_liberty -corner $corner build/$block/${block}_$corner.lib
        }
    }
}

# The kit's wire model, with the signal wires' capacitance scaled where a
# level sets wire_cap_scale. On the slice's routed pass the extracted wire
# capacitance of 20,000 nets was 1.15 times the placement estimate, and the
# worst paths' data delay 74 ps longer, so repair at placement and after the
# tree saw too little of the route.
proc read_wire_rc {} {
    global rc_script wire_cap_scale
    source $rc_script
    if {[info exists wire_cap_scale]} {
        set file [open $rc_script]
        set text [read $file]
        close $file
        if {![regexp {set_wire_rc\s+-signal\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} \
                  $text -> resistance capacitance]} {
            fail "$rc_script: no signal wire model to scale"
        }
        set_wire_rc -signal -resistance $resistance \
            -capacitance [expr {$capacitance * $wire_cap_scale}]
    }
}

proc read_stage {odb} {
    read_timing_views SS
    read_db $odb
    read_wire_rc
}

# OpenSTA only warns about a name that matches nothing; here it stops the stage.
proc read_constraints {sdc_file} {
    tee -quiet -variable messages [list read_sdc $sdc_file]
    if {[regexp {\[WARNING STA-[0-9]+\][^\n]*} $messages warning]} {
        puts $messages
        fail "$sdc_file: $warning"
    }
}

# The modes' own constraints hold scan_enable and test_mode by case analysis.
# Repair stages free them again, because a constant net is never buffered and
# the shift paths need hold repair. No mode times a change of either port, so
# their setup paths are cut here and the repair leaves them alone.
proc free_test_inputs {} {
    set ports [get_ports {scan_enable test_mode}]
    unset_case_analysis $ports
    set_false_path -setup -from $ports
}

# Port budgets count from the mean arrival of the built tree.
proc read_tree_constraints {sdc_file} {
    set ::clock_tree_built 1
    read_constraints $sdc_file
}

proc fail {message} {
    puts "Error: $message"
    exit 1
}

# Grant-loop cells by pattern, for the placement report and the loop check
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

# Inputs of the own checks
proc require_files {files} {
    foreach file $files {
        if {![file exists $file]} {
            fail "$file is missing"
        }
    }
}

# Parasitics of the own checks: the SPEF when one is given, else estimates
proc read_check_parasitics {} {
    if {[info exists ::env(SPEF)]} {
        require_files [list $::env(SPEF)]
        read_spef $::env(SPEF)
        return "parasitics from $::env(SPEF)"
    }
    estimate_parasitics -placement
    return "placement estimates, no SPEF given"
}

# No route guide may use the guard layer above the highest routing layer
proc check_guard_layer {layer} {
    if {$layer eq ""} {
        return
    }
    set count 0
    foreach net [[ord::get_db_block] getNets] {
        foreach guide [$net getGuides] {
            if {[[$guide getLayer] getName] eq $layer} {
                incr count
            }
        }
    }
    if {$count > 0} {
        fail "$count route guides on the guard layer $layer"
    }
    puts "No route guide on the guard layer $layer"
}

# Supplies, macros and constraints, after every placement stage
proc check_design_rules {} {
    set block  [ord::get_db_block]
    set core   [$block getCoreArea]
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
}

# Slack, skew and area after a stage, worst over the loaded corners
proc report_timing_detail {} {
    report_worst_slack -max -digits 1
    report_tns -max -digits 1
    report_worst_slack -min -digits 1
    report_tns -min -digits 1
    report_design_area
    report_clock_skew -setup -digits 1
    report_clock_skew -hold -digits 1
    report_clock_latency -include_internal_latency -digits 1
    report_check_types -max_slew -max_capacitance -max_fanout -digits 1
    report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
        -sort_by_slack -fields {slew cap fanout} -digits 1
    report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 \
        -sort_by_slack -fields {slew cap fanout} -digits 1
}

proc report_stage {stage} {
    global report_dir
    tee -quiet -file $report_dir/${stage}_timing.txt report_timing_detail
    puts [format "%s: setup WNS %s ps, TNS %s ps; hold WNS %s ps, TNS %s ps" $stage \
        [sta::format_time [sta::worst_slack_cmd max] 1] \
        [sta::format_time [sta::total_negative_slack_cmd max] 1] \
        [sta::format_time [sta::worst_slack_cmd min] 1] \
        [sta::format_time [sta::total_negative_slack_cmd min] 1]]
    report_design_area
}
