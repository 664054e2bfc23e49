# ============================================================================
# check_clock_tree.tcl: insertion delay and skew of the built tree
# ============================================================================

source flow/common.tcl
source flow/clock_tree_tools.tcl

# One corner a session, as for the slice's timing views.
set corner   $::env(CORNER)
set odb_file $::env(ODB)
set sdc_file $::env(SDC_FILE)
require_files [list $odb_file $sdc_file]

read_timing_views $corner
read_db $odb_file
source $rc_script
set_wire_rc -clock -layer $clock_wire_layer
read_tree_constraints $sdc_file
set_propagated_clock [all_clocks]

set parasitics [read_check_parasitics]
set block [ord::get_db_block]

# The fan-in and fan-out searches below need the timing graph, which the
# first slack report builds.
report_worst_slack -max -digits 1

# ----------------------------------------------------------------------------
# Tree presence
# ----------------------------------------------------------------------------

# Buffers and inverters between each clock port and its sinks, and the
# largest fanout of a clock net. A placed database has no repeaters, because
# the ports drive the sinks and the gates directly, and a built tree leaves
# no net with hundreds of sinks.
set max_clock_fanout 200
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
            set inst [$iterm getInst]
            if {[clock_repeater $inst]} {
                incr repeaters
            } elseif {![clock_gate_cell $inst]} {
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
# Port and block-side registers
# ----------------------------------------------------------------------------

# Port registers start or end a path at a data port. Block-side registers
# start a path into a hardened block's input or end one from its output.
proc register_names {pins} {
    set names [dict create]
    foreach pin $pins {
        if {[get_property $pin is_port]} {
            continue
        }
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
            dict set names [$inst getName] 1
        }
    }
    return $names
}

# Supply pins are left out, since a fan-in search from one crashes the timer.
set clock_ports [lmap clock [all_clocks] {get_full_name [lindex [get_property $clock sources] 0]}]
set data_inputs  {}
set data_outputs {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND} || [$bterm getName] in $clock_ports} {
        continue
    }
    switch [$bterm getIoType] {
        INPUT  { lappend data_inputs [get_ports [$bterm getName]] }
        OUTPUT { lappend data_outputs [get_ports [$bterm getName]] }
    }
}
set port_registers [register_names [concat \
    [get_fanout -from $data_inputs -endpoints_only -flat -trace_arcs enabled] \
    [get_fanin -to $data_outputs -startpoints_only -flat -trace_arcs enabled]]]

set block_inputs  {}
set block_outputs {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $block_cells} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} {
            continue
        }
        set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        if {[$iterm isInputSignal]} {
            lappend block_inputs $pin
        } elseif {[$iterm isOutputSignal]} {
            lappend block_outputs $pin
        }
    }
}
set block_registers [dict create]
if {[llength $block_inputs] > 0} {
    set block_registers [register_names [concat \
        [get_fanin -to $block_inputs -startpoints_only -flat -trace_arcs enabled] \
        [get_fanout -from $block_outputs -endpoints_only -flat -trace_arcs enabled]]]
}

# ----------------------------------------------------------------------------
# Arrivals by clock and sink group
# ----------------------------------------------------------------------------

# Arrivals are the latest rising ones in ps. A hardened block's clock pin is
# also given with the insertion delay of its view added (the maximum, which
# the tree stage balances against), where its own registers are clocked.
# Skew within a group is its spread, and port-register skew is the largest
# distance from the mean of that clock's port registers.
proc report_row {label values} {
    set values [lsort -real $values]
    puts [format "  %-26s %6d %9.1f %9.1f %9.1f %9.1f" $label [llength $values] \
        [lindex $values 0] [lindex $values end] [mean $values] \
        [expr {[lindex $values end] - [lindex $values 0]}]]
}

puts "$design_name: $odb_file, $sdc_file, $corner corner, $parasitics"
foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    set port_name  [get_full_name [lindex [get_property $clock sources] 0]]
    set sinks [clock_sinks $port_name]
    if {[llength $sinks] == 0} {
        fail "clock $clock_name reaches no sink"
    }

    set groups [dict create]
    set ports  {}
    set sides  {}
    set slews  {}
    foreach sink $sinks {
        lassign $sink group iterm gate
        set arrival [clock_arrival $iterm]
        set inst [$iterm getInst]
        set master [$inst getMaster]
        dict lappend groups $group $arrival
        if {[$master getName] in $block_cells} {
            set liberty build/[$master getName]/[$master getName]_$corner.lib
            require_files [list $liberty]
            set internal [lindex [block_insertion_delay $liberty [[$iterm getMTerm] getName]] 1]
            dict lappend groups "[$master getName] registers" [expr {$arrival + $internal}]
        }
        if {$group eq "gate inputs" || [$master isBlock]} {
            continue
        }
        set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        lappend slews [get_property $pin slew_max_rise]
        if {[dict exists $port_registers [$inst getName]]} {
            lappend ports $arrival
        }
        if {[dict exists $block_registers [$inst getName]]} {
            lappend sides $arrival
        }
    }

    puts ""
    puts "Clock $clock_name from port $port_name"
    puts [format "  %-26s %6s %9s %9s %9s %9s" "Sinks" "Count" "Min ps" "Max ps" "Mean ps" "Skew ps"]
    foreach group [lsort [dict keys $groups]] {
        report_row $group [dict get $groups $group]
    }
    if {[llength $sides] > 0} {
        report_row "block-side registers" $sides
    }
    if {[llength $ports] == 0} {
        fail "clock $clock_name has no port register"
    }
    report_row "port registers" $ports
    set ports_mean [mean $ports]
    set ports_skew [expr {max([tcl::mathfunc::max {*}$ports] - $ports_mean, \
                              $ports_mean - [tcl::mathfunc::min {*}$ports])}]
    puts [format "  port-register skew from the mean: %.1f ps" $ports_skew]
    puts [format "  largest clock slew at a register: %.1f ps" [tcl::mathfunc::max {*}$slews]]
}
