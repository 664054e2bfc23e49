# ============================================================================
# clock_tree_tools.tcl: clock sinks by group, gate moves, branch delays
# ============================================================================

# ----------------------------------------------------------------------------
# Sinks by group
# ----------------------------------------------------------------------------

proc clock_repeater {inst} {
    return [regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]
}

proc clock_gate_cell {inst} {
    return [string match ICG* [[$inst getMaster] getName]]
}

# Group of a clock gate from the first pattern of the level's
# clock_gate_groups that matches its name
proc clock_gate_group {inst} {
    if {![info exists ::clock_gate_groups]} {
        return "gated registers"
    }
    foreach {group pattern} $::clock_gate_groups {
        if {[string match $pattern [$inst getName]]} {
            return $group
        }
    }
    return "gated registers"
}

# Every sink pin that a clock port reaches through repeaters and clock gates,
# as a list of {group iterm gate}. A register behind a gate takes the gate's
# group, the gate's own clock pin goes to "gate inputs", and a block or memory
# goes to a group named after its master. gate is NULL for ungated sinks.
proc clock_sinks {port_name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port_name]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "no net on clock port $port_name"
    }
    set sinks {}
    set waiting [list [list [$bterm getNet] NULL]]
    set seen [dict create]
    while {[llength $waiting] > 0} {
        lassign [lindex $waiting end] net gate
        set waiting [lrange $waiting 0 end-1]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[clock_repeater $inst]} {
                lappend waiting [list [[$inst getFirstOutput] getNet] $gate]
            } elseif {[clock_gate_cell $inst]} {
                if {[[$iterm getMTerm] getName] ne "CLK"} {
                    continue
                }
                lappend sinks [list "gate inputs" $iterm $gate]
                lappend waiting [list [[$inst findITerm GCLK] getNet] $inst]
            } elseif {[$master isBlock]} {
                lappend sinks [list [$master getName] $iterm $gate]
            } elseif {[$master isSequential]} {
                if {$gate eq "NULL"} {
                    lappend sinks [list "ungated registers" $iterm $gate]
                } else {
                    lappend sinks [list [clock_gate_group $gate] $iterm $gate]
                }
            }
        }
    }
    return $sinks
}

# Insertion delay of a hardened block's clock pin from its Liberty view, as
# {min max} in ps (rise)
proc block_insertion_delay {liberty_file pin_name} {
    set channel [open $liberty_file]
    set text [read $channel]
    close $channel
    set start [string first "pin(\"$pin_name\")" $text]
    if {$start < 0} {
        set start [string first "pin($pin_name)" $text]
    }
    if {$start < 0} {
        error "$liberty_file has no pin $pin_name"
    }
    set delays {}
    foreach kind {min_clock_tree_path max_clock_tree_path} {
        set at [string first "timing_type : $kind" $text $start]
        if {$at < 0 || ![regexp -start $at {cell_rise\(scalar\)\s*\{\s*values\("([0-9.eE+-]+)"\)} $text -> value]} {
            error "$liberty_file gives no $kind on $pin_name"
        }
        lappend delays $value
    }
    return $delays
}

# ----------------------------------------------------------------------------
# Gate placement
# ----------------------------------------------------------------------------

# Each clock gate moves to the centroid of the registers that it clocks, so
# that its branch starts among them. The moved gates are legalized with the
# rest of the stage.
#
# A gate whose registers placement spread wide is first split: on the top's
# run F of run record "Top 11: steering paths, repeaters and the wire
# model", section 9, one return-register gate's registers lay 256 um apart,
# the gate went to their centroid between them, its branch reached
# 1,111.9 ps and the tree's balance made every branch 280 ps later. Its
# registers are cut in two along the longer side of their box, at the widest
# gap between neighbours, until each part spans at most the level's
# clock_gate_split_distance (um) or a cut would leave a part with fewer than
# clock_gate_split_minimum registers. (A cut at the median, tried first,
# left a part of 16 with registers at both ends, whose copy's branch came
# 267 ps after every other: record "Top 12", section 2.) Each part but the first gets a copy of
# the gate, with the same master and the same clock, enable and test inputs,
# driving a net of its own. A copy computes the same gated clock, since its
# inputs are the original's.

# Register clock pins of a gated clock net, as a list of {x y iterm}
proc gate_register_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            set box [[$iterm getInst] getBBox]
            lappend pins [list [expr {([$box xMin] + [$box xMax]) / 2}] \
                               [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
        }
    }
    return $pins
}

# The parts of a list of {x y iterm}, cut as described above
proc split_register_pins {pins span_dbu minimum} {
    set xs [lmap pin $pins {lindex $pin 0}]
    set ys [lmap pin $pins {lindex $pin 1}]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {max($width, $height) <= $span_dbu || [llength $pins] < 2 * $minimum} {
        return [list $pins]
    }
    set axis [expr {$width >= $height ? 0 : 1}]
    set sorted [lsort -integer -index $axis $pins]
    # The cut falls in the widest gap between neighbours along that side
    # that leaves at least the minimum on each part, so that two groups of
    # registers come apart whole however many each holds.
    set cut [expr {[llength $sorted] / 2}]
    set widest -1
    for {set i $minimum} {$i <= [llength $sorted] - $minimum} {incr i} {
        set gap [expr {[lindex $sorted $i $axis] - [lindex $sorted [expr {$i - 1}] $axis]}]
        if {$gap > $widest} {
            set widest $gap
            set cut $i
        }
    }
    return [concat [split_register_pins [lrange $sorted 0 [expr {$cut - 1}]] $span_dbu $minimum] \
                   [split_register_pins [lrange $sorted $cut end] $span_dbu $minimum]]
}

# Splits every clock gate as described above and returns the number of
# copies made
proc split_clock_gates {span_um minimum} {
    set block [ord::get_db_block]
    set span_dbu [ord::microns_to_dbu $span_um]
    set gates {}
    foreach inst [$block getInsts] {
        if {[clock_gate_cell $inst] && [[$inst findITerm GCLK] getNet] ne "NULL"} {
            lappend gates $inst
        }
    }
    set copies 0
    set split 0
    foreach inst $gates {
        set net [[$inst findITerm GCLK] getNet]
        set parts [split_register_pins [gate_register_pins $net] $span_dbu $minimum]
        if {[llength $parts] < 2} {
            continue
        }
        incr split
        set index 0
        foreach part [lrange $parts 1 end] {
            incr index
            set copy [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_split$index"]
            $copy setLocation {*}[$inst getLocation]
            $copy setPlacementStatus PLACED
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
                }
            }
            set copy_net [odb::dbNet_create $block "[$net getName]_split$index"]
            $copy_net setSigType CLOCK
            [$copy findITerm GCLK] connect $copy_net
            foreach pin $part {
                set iterm [lindex $pin 2]
                $iterm disconnect
                $iterm connect $copy_net
            }
            incr copies
        }
    }
    puts "Clock gates split: $split, copies made: $copies"
    return $copies
}
proc place_gates_at_registers {port_name} {
    set moved 0
    set total 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![clock_gate_cell $inst]} {
            continue
        }
        set net [[$inst findITerm GCLK] getNet]
        if {$net eq "NULL"} {
            continue
        }
        set count 0
        set x 0
        set y 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                set box [[$iterm getInst] getBBox]
                incr x [expr {([$box xMin] + [$box xMax]) / 2}]
                incr y [expr {([$box yMin] + [$box yMax]) / 2}]
                incr count
            }
        }
        if {$count == 0} {
            continue
        }
        set box [$inst getBBox]
        set x [expr {$x / $count - ([$box xMax] - [$box xMin]) / 2}]
        set y [expr {$y / $count - ([$box yMax] - [$box yMin]) / 2}]
        lassign [$inst getLocation] old_x old_y
        set total [expr {$total + abs($x - $old_x) + abs($y - $old_y)}]
        $inst setLocation $x $y
        incr moved
    }
    puts [format "Clock gates moved to their registers: %d, %.1f um on average" $moved \
        [expr {$moved > 0 ? [ord::dbu_to_microns [expr {round($total / $moved)}]] : 0}]]
}

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------

# Latest rising arrival at a pin in ps, in the loaded corner
proc clock_arrival {iterm} {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
        error "no clock arrival at [get_full_name $pin]"
    }
    return $arrival
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# ----------------------------------------------------------------------------
# Register taps
# ----------------------------------------------------------------------------

proc nearest_centre {point centres} {
    set best 0
    set best_distance inf
    set index 0
    foreach centre $centres {
        set d [expr {hypot([lindex $point 0] - [lindex $centre 0], [lindex $point 1] - [lindex $centre 1])}]
        if {$d < $best_distance} {
            set best $index
            set best_distance $d
        }
        incr index
    }
    return $best
}

# A buffer at centre {x y} whose new net, ${name}_net, takes the pins of
# the list pins at the indices members. Its input is left open.
proc clock_group_buffer {master name centre pins members} {
    set block  [ord::get_db_block]
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setLocation [expr {round([lindex $centre 0])}] [expr {round([lindex $centre 1])}]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block "${name}_net"]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    foreach i $members {
        set iterm [lindex $pins $i]
        $iterm disconnect
        $iterm connect $net
    }
    return $buffer
}

# Splits points {x y} into groups by Lloyd's iterations, seeded from the
# point nearest (x0, y0) and then each time from the point farthest from the
# seeds so far. Returns {members centres}: the point indices of each group
# and the group's centre.
proc cluster_points {points groups x0 y0} {
    set count [llength $points]

    # Seeds
    set nearest [lindex [lsort -real -index 0 [lmap point $points {
        list [expr {abs([lindex $point 0] - $x0) + abs([lindex $point 1] - $y0)}] $point
    }]] 0 1]
    set centres [list $nearest]
    set distance [lmap point $points {
        expr {hypot([lindex $point 0] - [lindex $nearest 0], [lindex $point 1] - [lindex $nearest 1])}
    }]
    while {[llength $centres] < $groups} {
        set far 0
        for {set i 1} {$i < $count} {incr i} {
            if {[lindex $distance $i] > [lindex $distance $far]} {
                set far $i
            }
        }
        set seed [lindex $points $far]
        lappend centres $seed
        set distance [lmap point $points old $distance {
            expr {min($old, hypot([lindex $point 0] - [lindex $seed 0], [lindex $point 1] - [lindex $seed 1]))}
        }]
    }

    # Lloyd iterations
    for {set round 0} {$round < 30} {incr round} {
        set members [lrepeat $groups {}]
        set index 0
        foreach point $points {
            set best [nearest_centre $point $centres]
            lset members $best [concat [lindex $members $best] $index]
            incr index
        }
        set moved 0
        set next {}
        foreach group_members $members centre $centres {
            if {[llength $group_members] == 0} {
                lappend next $centre
                continue
            }
            set x 0.0
            set y 0.0
            foreach i $group_members {
                set x [expr {$x + [lindex $points $i 0]}]
                set y [expr {$y + [lindex $points $i 1]}]
            }
            set centre_new [list [expr {$x / [llength $group_members]}] [expr {$y / [llength $group_members]}]]
            if {$centre_new ne $centre} {
                set moved 1
            }
            lappend next $centre_new
        }
        set centres $next
        if {!$moved} {
            break
        }
    }

    return [list $members $centres]
}

# The ungated registers on a clock net are split into compact groups of
# about group_size by k-means on their locations, seeded from the register
# nearest x0 y0 (dbu, the root) and then always from the register farthest
# from every seed. Each group moves to a net of its own behind a tap buffer
# at its centroid, so that the tree builder gives every group a local tree.
proc insert_clock_taps {root x0 y0 group_size buffer_name} {
    set master [[ord::get_db] findMaster $buffer_name]

    set pins {}
    set points {}
    foreach iterm [$root getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]
            && ![clock_gate_cell $inst]} {
            lappend pins $iterm
            set box [$inst getBBox]
            lappend points [list [expr {([$box xMin] + [$box xMax]) / 2.0}] \
                                 [expr {([$box yMin] + [$box yMax]) / 2.0}]]
        }
    }
    set count [llength $pins]
    if {$count == 0} {
        return
    }
    set groups [expr {max(1, round($count / double($group_size)))}]

    lassign [cluster_points $points $groups $x0 $y0] members centres

    # Groups far below the size join their nearest neighbours, so that no
    # tap serves a stray register.
    set kept {}
    foreach group_members $members centre $centres {
        if {[llength $group_members] >= $group_size / 4} {
            lappend kept $centre
        }
    }
    set centres $kept
    set members [lrepeat [llength $centres] {}]
    set index 0
    foreach point $points {
        set best [nearest_centre $point $centres]
        lset members $best [concat [lindex $members $best] $index]
        incr index
    }
    set centres [lmap group_members $members {
        if {[llength $group_members] == 0} {
            list 0 0
            continue
        }
        set x 0.0
        set y 0.0
        foreach i $group_members {
            set x [expr {$x + [lindex $points $i 0]}]
            set y [expr {$y + [lindex $points $i 1]}]
        }
        list [expr {$x / [llength $group_members]}] [expr {$y / [llength $group_members]}]
    }]

    # Tap buffers
    set sizes {}
    set radius 0.0
    set tap 0
    foreach group_members $members centre $centres {
        if {[llength $group_members] == 0} {
            continue
        }
        set name "clktap_${tap}_[$root getName]"
        set buffer [clock_group_buffer $master $name $centre $pins $group_members]
        [$buffer findITerm A] connect $root
        foreach i $group_members {
            set radius [expr {max($radius, abs([lindex $points $i 0] - [lindex $centre 0])
                                           + abs([lindex $points $i 1] - [lindex $centre 1]))}]
        }
        lappend sizes [llength $group_members]
        incr tap
    }
    set sizes [lsort -integer $sizes]
    puts [format "Register taps on %s: %d for %d registers, %d to %d each, within %.1f um of the tap" \
        [$root getName] $tap $count [lindex $sizes 0] [lindex $sizes end] \
        [ord::dbu_to_microns [expr {round($radius)}]]]
}

# ----------------------------------------------------------------------------
# Stray sinks
# ----------------------------------------------------------------------------

# A register farther than max_distance um from the buffer that drives its
# clock gets a buffer of its own halfway to that driver, on the driver's
# input net, so that the long wire does not slow the rest of the leaf.
proc separate_stray_sinks {port_name master max_distance} {
    set limit [ord::microns_to_dbu $max_distance]
    set count 0
    foreach sink [clock_sinks $port_name] {
        lassign $sink group iterm gate
        set inst [$iterm getInst]
        if {$group eq "gate inputs" || [[$inst getMaster] isBlock]} {
            continue
        }
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver eq "NULL" || ![clock_repeater [$driver getInst]]} {
            continue
        }
        lassign [[$driver getInst] getLocation] x0 y0
        lassign [$inst getLocation] x1 y1
        if {abs($x1 - $x0) + abs($y1 - $y0) <= $limit} {
            continue
        }
        set block  [ord::get_db_block]
        set buffer [odb::dbInst_create $block $master "clkstray_${count}_$port_name"]
        $buffer setLocation [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect [[[$driver getInst] findITerm A] getNet]
        set net [odb::dbNet_create $block "clkstray_${count}_${port_name}_net"]
        $net setSigType CLOCK
        [$buffer findITerm Y] connect $net
        $iterm disconnect
        $iterm connect $net
        incr count
    }
    puts "Stray clock sinks on $port_name given a buffer of their own: $count"
}

# ----------------------------------------------------------------------------
# Branch balancing
# ----------------------------------------------------------------------------

# A branch starts at a tap buffer or a clock gate, and a hardened block's
# clock pin is a branch of its own. Returns {root iterm} for a sink.
proc clock_branch_root {iterm} {
    if {[[[$iterm getInst] getMaster] isBlock]} {
        return $iterm
    }
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return $iterm
        }
        set inst [$driver getInst]
        if {[clock_gate_cell $inst]} {
            return [$inst findITerm CLK]
        }
        if {[string match clktap_* [$inst getName]]} {
            return [$inst findITerm A]
        }
        set net [[$inst findITerm A] getNet]
    }
    return $iterm
}

# The input of the buffer or gate that drives a register's clock net, or a
# block's clock pin itself
proc clock_leaf_root {iterm} {
    if {[[[$iterm getInst] getMaster] isBlock]} {
        return $iterm
    }
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} {
        return $iterm
    }
    set inst [$driver getInst]
    if {[clock_gate_cell $inst]} {
        return [$inst findITerm CLK]
    }
    return [$inst findITerm A]
}

# One buffer between an input pin and its net, placed at the pin
proc insert_clock_buffer {iterm master name} {
    set block  [ord::get_db_block]
    set buffer [odb::dbInst_create $block $master $name]
    set box [$iterm getBBox]
    $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $buffer setPlacementStatus PLACED
    set net [$iterm getNet]
    [$buffer findITerm A] connect $net
    set output [odb::dbNet_create $block "${name}_net"]
    $output setSigType CLOCK
    [$buffer findITerm Y] connect $output
    $iterm disconnect
    $iterm connect $output
    return $buffer
}

# Mean late arrival in ps of each branch's registers, with a block's own
# insertion delay added at its clock pin, as a dict root -> mean
proc clock_branch_means {port_name insertion level} {
    set arrivals [dict create]
    foreach sink [clock_sinks $port_name] {
        lassign $sink group iterm gate
        set master [[$iterm getInst] getMaster]
        if {$group eq "gate inputs" || ([$master isBlock] && ![dict exists $insertion [$master getName]])} {
            continue
        }
        set arrival [clock_arrival $iterm]
        if {[dict exists $insertion [$master getName]]} {
            set arrival [expr {$arrival + [dict get $insertion [$master getName]]}]
        }
        set root [clock_${level}_root $iterm]
        dict lappend arrivals $root $arrival
    }
    return [dict map {root values} $arrivals {mean $values}]
}

# Each branch (level branch) or leaf (level leaf) whose registers arrive
# earlier than the latest by a step or more gets one delay cell for each
# whole step, and the passes repeat until none is a step early. The first
# cell ahead of a root counts as two steps, because it also takes the slow
# edge of the wire that reached the root. A block's pin is first given a
# driver of its own from the tree's buffers. insertion holds each block
# master's insertion delay in ps. When the latest root is a block and common
# is an input pin that every register branch lies behind, the registers'
# shared delay goes in once, ahead of that pin, in the first pass that finds
# it a step or more. A goal in ps replaces the latest root as the target.
# Returns the target.
proc balance_clock_branches {port_name insertion delay_cell step passes level {common ""} {goal ""}} {
    global clock_buffers
    set db     [ord::get_db]
    set delay  [$db findMaster $delay_cell]
    set driver [$db findMaster [lindex $clock_buffers 0]]
    set added  0
    for {set pass 0} {$pass < $passes} {incr pass} {
        estimate_parasitics -placement
        set means  [clock_branch_means $port_name $insertion $level]
        set target [tcl::mathfunc::max {*}[dict values $means]]
        if {$goal ne ""} {
            set target $goal
        }
        set early  0

        # Shared delay
        if {$common ne ""} {
            set latest_register -inf
            dict for {root mean} $means {
                if {![[[$root getInst] getMaster] isBlock]} {
                    set latest_register [expr {max($latest_register, $mean)}]
                }
            }
            set count [expr {int(($target - $latest_register) / $step)}]
            for {set i 0} {$i < $count} {incr i} {
                insert_clock_buffer $common $delay "clkpad_common_${added}_$port_name"
                incr added
            }
            if {$count > 0} {
                puts [format "Common delay on %s: %d cells for %.1f ps" $port_name $count \
                    [expr {$target - $latest_register}]]
                set common ""
                continue
            }
        }

        # Delay cells by root
        dict for {root mean} $means {
            set gap [expr {$target - $mean}]
            set on_block [[[$root getInst] getMaster] isBlock]
            set pin $root
            if {$on_block} {
                set pin [[[[$root getNet] getFirstOutput] getInst] findITerm A]
            }
            if {[string match clkpad_* [[[[$pin getNet] getFirstOutput] getInst] getName]]} {
                set count [expr {int($gap / $step)}]
            } else {
                set count [expr {$gap < 2 * $step ? 0 : int($gap / $step) - 1}]
            }
            if {$count == 0} {
                continue
            }
            incr early
            if {$on_block && ![string match clkpad_* [[$pin getInst] getName]]} {
                set pin [[insert_clock_buffer $root $driver "clkpad_${level}_${added}_$port_name"] findITerm A]
                incr added
            }
            for {set i 0} {$i < $count} {incr i} {
                insert_clock_buffer $pin $delay "clkpad_${level}_${added}_$port_name"
                incr added
            }
        }
        puts [format "Balance pass %d on %s: %d %s roots, latest %.1f ps, %d a step or more earlier" \
            $pass $port_name [dict size $means] $level $target $early]
        if {$early == 0} {
            break
        }
    }
    estimate_parasitics -placement
    puts "Balance by $level on $port_name: $added buffers added"
    return $target
}

# ----------------------------------------------------------------------------
# Block feeds
# ----------------------------------------------------------------------------

# Clock hubs: the loads of the root net (taps and clock gates) are split
# into groups by place, each group gets a hub buffer at its centre, and each
# hub is fed from one hub root buffer at (x0, y0) by a repeater chain
# (clock_feed). The tree builder then has no net that spans the die. Returns
# the hub root buffer, whose input is the registers' common point.
proc insert_clock_hubs {root x0 y0 hub_count hub_master_name feed_master_name spacing} {
    set block       [ord::get_db_block]
    set hub_master  [[ord::get_db] findMaster $hub_master_name]
    set feed_master [[ord::get_db] findMaster $feed_master_name]

    set pins {}
    set points {}
    foreach iterm [$root getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        lappend pins $iterm
        set box [[$iterm getInst] getBBox]
        lappend points [list [expr {([$box xMin] + [$box xMax]) / 2.0}] \
                             [expr {([$box yMin] + [$box yMax]) / 2.0}]]
    }
    if {[llength $pins] < $hub_count} {
        error "clock hubs: $hub_count hubs for [llength $pins] loads of [$root getName]"
    }

    set hub_root [odb::dbInst_create $block $hub_master clkhub_root]
    $hub_root setLocation $x0 $y0
    $hub_root setPlacementStatus PLACED
    [$hub_root findITerm A] connect $root
    set source [odb::dbNet_create $block clkhub_root_net]
    $source setSigType CLOCK
    [$hub_root findITerm Y] connect $source

    lassign [cluster_points $points $hub_count $x0 $y0] members centres
    set hub 0
    set longest 0.0
    set repeaters 0
    set off_rows 0
    foreach group_members $members centre $centres {
        if {[llength $group_members] == 0} {
            continue
        }
        set buffer [clock_group_buffer $hub_master clkhub_$hub $centre $pins $group_members]
        lassign [clock_feed $source $x0 $y0 [$buffer findITerm A] $feed_master $spacing \
                     clkfeed_hub_$hub] count off length
        set longest [expr {max($longest, $length)}]
        incr repeaters $count
        incr off_rows $off
        incr hub
    }
    puts [format "Clock hubs on %s: %d for %d loads, %d feed repeaters, %d off the rows, longest feed %.1f um" \
        [$root getName] $hub [llength $pins] $repeaters $off_rows $longest]
    return $hub_root
}

# Nets that drive a register's or a clock gate's clock pin, except those
# named: the nets on which the tree builder builds.
proc clock_leaf_nets {skipped} {
    set names {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getName] in $skipped} {
            continue
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"
                && ![[$inst getMaster] isBlock]
                && ([[$inst getMaster] isSequential] || [clock_gate_cell $inst])} {
                lappend names [$net getName]
                break
            }
        }
    }
    return $names
}

# A repeater chain from a clock net, starting at x0 y0 (dbu), to one pin,
# with a repeater every spacing um. The last one stands just outside the
# edge that holds the pin. The chain follows whichever of these paths puts
# the fewest repeaters where no row stands (over a block, a memory or a
# channel without rows), and of equals the shortest: the two L paths, and
# the paths that leave along x0, run along the nearest full row below or
# above both ends and return along x1. Legalization moves a repeater placed
# off the rows to the nearest row: on the top of run record "Top 14", a hub
# in the west end block, fed from the root in the east end block along an L
# over the slices, had its repeaters moved up to 100 um into the strips,
# and its input came at 822 ps at SS, against 509 ps for a hub fed over
# 472 um along the north strip. Returns the repeater count, how many stand
# off the rows, and the length in um.
proc clock_feed {source x0 y0 iterm master spacing name} {
    set block [ord::get_db_block]
    set box [$iterm getBBox]
    set x1 [expr {([$box xMin] + [$box xMax]) / 2}]
    set y1 [expr {([$box yMin] + [$box yMax]) / 2}]

    set outline [[$iterm getInst] getBBox]
    set margin  [ord::microns_to_dbu 2.0]
    set edges [list \
        [list [expr {$x1 - [$outline xMin]}] [expr {[$outline xMin] - $margin}] $y1] \
        [list [expr {[$outline xMax] - $x1}] [expr {[$outline xMax] + $margin}] $y1] \
        [list [expr {$y1 - [$outline yMin]}] $x1 [expr {[$outline yMin] - $margin}]] \
        [list [expr {[$outline yMax] - $y1}] $x1 [expr {[$outline yMax] + $margin}]]]
    lassign [lindex [lsort -integer -index 0 $edges] 0] -> x1 y1

    # A point within a few um of a row counts as on it, since legalization
    # moves such a repeater only that far (the root stands at the die's edge).
    set near [ord::microns_to_dbu 5.0]
    set rows {}
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        lappend rows [list [expr {[$row_box xMin] - $near}] [$row_box yMin] \
                           [expr {[$row_box xMax] + $near}] [$row_box yMax]]
    }
    set obstacles {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set inst_box [$inst getBBox]
            lappend obstacles [list [$inst_box xMin] [$inst_box yMin] [$inst_box xMax] [$inst_box yMax]]
        }
    }

    # Paths as corner lists
    set paths [list [list [list $x0 $y0] [list $x0 $y1] [list $x1 $y1]] \
                    [list [list $x0 $y0] [list $x1 $y0] [list $x1 $y1]]]
    set low  [expr {min($x0, $x1)}]
    set high [expr {max($x0, $x1)}]
    set below {}
    set above {}
    foreach row $rows {
        lassign $row rx0 ry0 rx1 ry1
        if {$rx0 > $low || $rx1 < $high} {
            continue
        }
        set lane [expr {($ry0 + $ry1) / 2}]
        if {$lane <= min($y0, $y1) && ($below eq "" || $lane > $below)} {
            set below $lane
        }
        if {$lane >= max($y0, $y1) && ($above eq "" || $lane < $above)} {
            set above $lane
        }
    }
    foreach lane [list $below $above] {
        if {$lane ne ""} {
            lappend paths [list [list $x0 $y0] [list $x0 $lane] [list $x1 $lane] [list $x1 $y1]]
        }
    }

    set best {}
    set best_off inf
    set best_length inf
    foreach path $paths {
        set legs {}
        set length 0
        foreach from [lrange $path 0 end-1] to [lrange $path 1 end] {
            set leg [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
            lappend legs [list $from $to $length $leg]
            incr length $leg
        }
        set count [expr {max(1, int(ceil($length / double([ord::microns_to_dbu $spacing]))))}]
        set points {}
        set off 0
        for {set i 1} {$i <= $count} {incr i} {
            set along [expr {$length * $i / double($count)}]
            foreach leg $legs {
                lassign $leg from to start leg_length
                if {$along <= $start + $leg_length || $leg eq [lindex $legs end]} {
                    break
                }
            }
            set fraction [expr {$leg_length > 0 ? ($along - $start) / double($leg_length) : 1.0}]
            set x [expr {round([lindex $from 0] + ([lindex $to 0] - [lindex $from 0]) * $fraction)}]
            set y [expr {round([lindex $from 1] + ([lindex $to 1] - [lindex $from 1]) * $fraction)}]
            set on_row 0
            foreach row $rows {
                lassign $row rx0 ry0 rx1 ry1
                if {$x >= $rx0 && $x <= $rx1 && $y >= $ry0 && $y <= $ry1} {
                    set on_row 1
                    break
                }
            }
            foreach obstacle $obstacles {
                lassign $obstacle ox0 oy0 ox1 oy1
                if {$x > $ox0 && $x < $ox1 && $y > $oy0 && $y < $oy1} {
                    set on_row 0
                    break
                }
            }
            if {!$on_row} {
                incr off
            }
            lappend points [list $x $y]
        }
        if {$off < $best_off || ($off == $best_off && $length < $best_length)} {
            set best $points
            set best_off $off
            set best_length $length
        }
    }

    set net $source
    set index 0
    foreach point $best {
        set buffer [odb::dbInst_create $block $master "${name}_$index"]
        $buffer setLocation {*}$point
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $net
        set net [odb::dbNet_create $block "${name}_${index}_net"]
        $net setSigType CLOCK
        [$buffer findITerm Y] connect $net
        incr index
    }
    $iterm disconnect
    $iterm connect $net
    return [list [llength $best] $best_off [ord::dbu_to_microns $best_length]]
}
