# ============================================================================
# scan_reorder.tcl: scan links reordered by clock leaf after the tree
# ============================================================================

# Each run of flops linked QN to SI keeps its first and last flop, so its
# source and sink stay as stitched. The flops between them are taken leaf by
# leaf, so that most links join two flops of one leaf net. Links between
# leaves carry the skew that the hold repair must buffer, and a long link
# loads a functional net: taken nearest first over a whole run, the last
# flops were linked across the slice (100 um onto a grant register's output).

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
    set longest 0
    foreach from [lrange $run 0 end-1] to [lrange $run 1 end] {
        lassign [scan_centre $from] x0 y0
        lassign [scan_centre $to] x1 y1
        set link [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        incr length $link
        set longest [expr {max($longest, $link)}]
        if {[scan_leaf $from] ne [scan_leaf $to]} {
            incr crossings
        }
    }
    return [list $length $crossings $longest]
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

# The stitched order is cut into windows of consecutive flops, and within
# each window the flops are taken leaf by leaf, each leaf's flops in their
# stitched order. A window starts with the leaf that the one before ended
# with, where it has flops of that leaf. The window bounds every link.
proc reorder_run {run window} {
    set first [lindex $run 0]
    set last  [lindex $run end]
    set inner [lrange $run 1 end-1]

    set order [list $first]
    set leaf [scan_leaf $first]
    for {set start 0} {$start < [llength $inner]} {incr start $window} {
        set members [dict create]
        if {$leaf ne ""} {
            dict set members $leaf {}
        }
        foreach inst [lrange $inner $start [expr {$start + $window - 1}]] {
            dict lappend members [scan_leaf $inst] $inst
        }
        dict for {member_leaf insts} $members {
            if {[llength $insts] > 0} {
                lappend order {*}$insts
                set leaf $member_leaf
            }
        }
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

proc reorder_scan_links {window} {
    set block [ord::get_db_block]
    set before_length 0
    set before_crossings 0
    set before_longest 0
    set after_length 0
    set after_crossings 0
    set after_longest 0
    set runs [scan_runs $block]
    if {[llength $runs] == 0} {
        fail "no scan run was found to reorder"
    }
    foreach run $runs {
        lassign [scan_run_cost $run] length crossings longest
        incr before_length $length
        incr before_crossings $crossings
        set before_longest [expr {max($before_longest, $longest)}]
        if {[llength $run] > 3} {
            set run [reorder_run $run $window]
        }
        lassign [scan_run_cost $run] length crossings longest
        incr after_length $length
        incr after_crossings $crossings
        set after_longest [expr {max($after_longest, $longest)}]
    }
    puts [format "Scan links reordered in %d runs: %.0f um, %d leaf crossings and\
        %.1f um longest before, %.0f um, %d and %.1f um after" [llength $runs] \
        [ord::dbu_to_microns $before_length] $before_crossings \
        [ord::dbu_to_microns $before_longest] \
        [ord::dbu_to_microns $after_length] $after_crossings \
        [ord::dbu_to_microns $after_longest]]
}
