# ============================================================================
# check_clock_tree.tcl: insertion delay and skew of the built tree
# ============================================================================

source flow/common.tcl

# One corner a session, as for the slice's timing views.
set corner   $::env(CORNER)
set odb_file $::env(ODB)
set sdc_file $::env(SDC_FILE)
require_files [list $odb_file $sdc_file]

read_timing_views $corner
read_db $odb_file
source $rc_script
read_constraints $sdc_file
set_propagated_clock [all_clocks]

set parasitics [read_check_parasitics]

# ----------------------------------------------------------------------------
# Tree presence
# ----------------------------------------------------------------------------

# Buffers and inverters between each clock port and its sinks, and the
# largest fanout of a clock net. A placed database has no repeaters, because
# the ports drive the sinks and the gates directly, and a built tree leaves
# no net with hundreds of sinks.
set max_clock_fanout 200
set block [ord::get_db_block]
foreach clock [all_clocks] {
    set port_name [get_full_name [lindex [get_property $clock sources] 0]]
    set waiting [list [[$block findBTerm $port_name] getNet]]
    set seen {}
    set repeaters 0
    set widest 0
    while {[llength $waiting] > 0} {
        set net [lindex $waiting end]
        set waiting [lrange $waiting 0 end-1]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        set fanout 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            incr fanout
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|INV|HB|CKINV|CLKBUF)} $master]} {
                incr repeaters
            } elseif {![regexp {^ICG} $master]} {
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal]} {
                    lappend waiting [$output getNet]
                }
            }
        }
        set widest [expr {max($widest, $fanout)}]
    }
    puts "clock [get_name $clock] from port $port_name: $repeaters buffers and inverters,\
        largest fanout $widest"
    if {$repeaters == 0 || $widest > $max_clock_fanout} {
        fail "no clock tree on [get_name $clock] in $odb_file"
    }
}

# ----------------------------------------------------------------------------
# Sinks by group
# ----------------------------------------------------------------------------

set registers {}
set macros    {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock]} {
        lappend macros $pin
    } else {
        lappend registers $pin
    }
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach pin [get_pins -quiet [$inst getName]/*] {
        if {[get_property $pin direction] eq "input" && [get_property $pin is_clock]
            && [lsearch -exact $macros $pin] < 0} {
            lappend macros $pin
        }
    }
}

# Port registers take a data input port or drive an output port through
# buffers and inverters only. Clock, reset and test ports are left out.
proc is_repeater {inst} {
    return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

set port_cells [dict create]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[regexp {^(clk|apb_clk|rst_n|apb_rst_n|test_mode|scan_enable|scan_in.*|scan_out.*)$} $name]
        || [$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set waiting [list [$bterm getNet]]
    while {[llength $waiting] > 0} {
        set net [lindex $waiting end]
        set waiting [lrange $waiting 0 end-1]
        if {$net eq "NULL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$bterm getIoType] eq "INPUT" && [$iterm isInputSignal]
                || [$bterm getIoType] eq "OUTPUT" && [$iterm isOutputSignal]} {
                if {[is_repeater $inst]} {
                    foreach other [$inst getITerms] {
                        if {[$other isInputSignal] != [$iterm isInputSignal] && [$other getNet] ne "NULL"
                            && [$other getSigType] ni {POWER GROUND}} {
                            lappend waiting [$other getNet]
                        }
                    }
                } else {
                    dict set port_cells [$inst getName] 1
                }
            }
        }
    }
}
set port_registers {}
foreach pin $registers {
    if {[dict exists $port_cells [get_full_name [$pin instance]]]} {
        lappend port_registers $pin
    }
}

# ----------------------------------------------------------------------------
# Insertion delay and skew
# ----------------------------------------------------------------------------

# Insertion delay runs from the earliest early arrival to the latest late
# one. Skew is taken among late arrivals alone, so that it holds no derate.
proc latency_range {pins} {
    set earliest {}
    set late     {}
    foreach pin $pins {
        set early_rise [get_property $pin arrival_min_rise]
        set late_rise  [get_property $pin arrival_max_rise]
        if {![string is double -strict $early_rise] || ![string is double -strict $late_rise]} {
            fail "no clock arrival at [get_full_name $pin]"
        }
        if {$earliest eq "" || $early_rise < $earliest} {
            set earliest $early_rise
        }
        lappend late $late_rise
    }
    set late [lsort -real $late]
    return [list $earliest [lindex $late end] [expr {[lindex $late end] - [lindex $late 0]}]]
}

puts "$design_name: $odb_file, $sdc_file, $corner corner, $parasitics"
puts [format "%-16s %7s %10s %10s %10s" "Sinks" "Count" "Min ps" "Max ps" "Skew ps"]
foreach {label pins} [list "registers" $registers "macros" $macros "port registers" $port_registers \
                           "all sinks" [concat $registers $macros]] {
    if {[llength $pins] == 0} {
        if {$label eq "macros"} {
            puts [format "%-16s %7d" $label 0]
            continue
        }
        fail "no $label found"
    }
    lassign [latency_range $pins] low high skew
    puts [format "%-16s %7d %10.1f %10.1f %10.1f" $label [llength $pins] $low $high $skew]
}
