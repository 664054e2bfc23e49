# ============================================================================
# scan_reorder.tcl: scan links reordered by clock leaf after the tree
# ============================================================================

# Each run of flops linked QN to SI keeps its first and last flop, so its
# source and sink stay as stitched. The flops between them are taken leaf by
# leaf, nearest first, so that most links join two flops of one leaf net.
# Links between leaves carry the skew that the hold repair must buffer.

proc scan_leaf {inst} {
    return [[$inst findITerm CLK] getNet]
}

proc scan_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Length of the links of a run in database units, and the links that join
# two leaf nets.
proc scan_run_cost {run} {
    set length 0
    set crossings 0
    foreach from [lrange $run 0 end-1] to [lrange $run 1 end] {
        lassign [scan_centre $from] x0 y0
        lassign [scan_centre $to] x1 y1
        incr length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        if {[scan_leaf $from] ne [scan_leaf $to]} {
            incr crossings
        }
    }
    return [list $length $crossings]
}

proc scan_runs {block} {
    set flops {}
    set successor [dict create]
    set has_predecessor [dict create]
    foreach inst [$block getInsts] {
        set shift_in [$inst findITerm SI]
        if {$shift_in eq "NULL"} {
            continue
        }
        lappend flops $inst
        set net [$shift_in getNet]
        if {$net eq "NULL"} {
            continue
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [[$driver getMTerm] getName] ne "QN"} {
            continue
        }
        set source [$driver getInst]
        if {[$source findITerm SI] eq "NULL" || [scan_leaf $source] eq "NULL"} {
            continue
        }
        dict set successor $source $inst
        dict set has_predecessor $inst 1
    }

    set runs {}
    foreach inst $flops {
        if {[dict exists $has_predecessor $inst] || ![dict exists $successor $inst]} {
            continue
        }
        set run [list $inst]
        while {[dict exists $successor $inst]} {
            set inst [dict get $successor $inst]
            lappend run $inst
        }
        lappend runs $run
    }
    return $runs
}

proc reorder_run {run leaf_penalty} {
    set first [lindex $run 0]
    set last  [lindex $run end]
    set inner [lrange $run 1 end-1]

    set order [list $first]
    set current $first
    lassign [scan_centre $current] x y
    set leaf [scan_leaf $current]
    set places {}
    foreach inst $inner {
        lappend places $inst [scan_centre $inst] [scan_leaf $inst]
    }
    while {[llength $places] > 0} {
        set best_index -1
        set best_cost inf
        set index 0
        foreach {inst place inst_leaf} $places {
            lassign $place px py
            set cost [expr {abs($px - $x) + abs($py - $y)}]
            if {$inst_leaf ne $leaf} {
                set cost [expr {$cost + $leaf_penalty}]
            }
            if {$cost < $best_cost} {
                set best_cost $cost
                set best_index $index
            }
            incr index 3
        }
        lassign [lrange $places $best_index [expr {$best_index + 2}]] current place leaf
        lassign $place x y
        set places [lreplace $places $best_index [expr {$best_index + 2}]]
        lappend order $current
    }
    lappend order $last

    foreach inst [lrange $order 1 end] {
        [$inst findITerm SI] disconnect
    }
    foreach from [lrange $order 0 end-1] to [lrange $order 1 end] {
        [$to findITerm SI] connect [[$from findITerm QN] getNet]
    }
    return $order
}

proc reorder_scan_links {leaf_penalty_um} {
    set block [ord::get_db_block]
    set leaf_penalty [ord::microns_to_dbu $leaf_penalty_um]
    set before_length 0
    set before_crossings 0
    set after_length 0
    set after_crossings 0
    set runs [scan_runs $block]
    if {[llength $runs] == 0} {
        fail "no scan run was found to reorder"
    }
    foreach run $runs {
        lassign [scan_run_cost $run] length crossings
        incr before_length $length
        incr before_crossings $crossings
        if {[llength $run] > 3} {
            set run [reorder_run $run $leaf_penalty]
        }
        lassign [scan_run_cost $run] length crossings
        incr after_length $length
        incr after_crossings $crossings
    }
    puts [format "Scan links reordered in %d runs: %.0f um and %d leaf crossings before,\
        %.0f um and %d after" [llength $runs] \
        [ord::dbu_to_microns $before_length] $before_crossings \
        [ord::dbu_to_microns $after_length] $after_crossings]
}
