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
