# ============================================================================
# reroute.tcl: route a routed database again after a change
# ============================================================================
#
# The incremental global route of a session that reads a routed database
# starts from an empty grid and writes new guides for every net; the router
# then rips up each wire that leaves them: on the routed slice pass 0 read
# 21,674 violations at 30% with those guides, and 194 at 40% with the
# detailed route's own guides kept (run record "Flow 10: slice pass with
# the router's patches kept, route to pass 30", section 4). So the guides
# are saved before the change and given back to every net whose pins did
# not change.
#
# Wires kept for the unchanged nets made a slow route: the router keeps
# wired nets in place in its first passes, and the new and resized cells
# stand on them. After a repair that added 78 cells and resized 545, the
# 1,847 changed nets read 25,349 violations after pass 0 and 3,122 after
# pass 9 (run record "Flow 11: repair on the routed slice, route kept"),
# where the slice's first route read 647 after pass 9. So every signal
# wire is removed before the change, and the router routes every net
# again, each within its guides.
#
# Given back beside the new guides of the changed nets, though, the saved
# guides made a slower route than one global route of the whole changed
# design (run record "Flow 14", section 5), so the route repair and the ECO
# now route every net globally again, and restoring is kept as an option of
# the route repair (routed_repair_guides kept).
#
# Use: reroute_save_guides and reroute_remove_wires before global_route
# -start_incremental; the change; global_route -end_incremental; a global
# route of the whole design (or reroute_restore_guides with the changed
# nets); reroute_detailed_route.

# Each net's guides, as lists of layer, via layer, box, congestion flag and
# whether the guide reaches a pin
proc reroute_save_guides {} {
    set guides [dict create]
    foreach net [[ord::get_db_block] getNets] {
        set list {}
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            lappend list [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] \
                              [$box xMax] [$box yMax] [$guide isCongested] [$guide isConnectedToTerm]]
        }
        dict set guides [$net getName] $list
    }
    return $guides
}

# How many nets of a saved list have the same guides now
proc reroute_same_guides {guides} {
    set now  [reroute_save_guides]
    set same 0
    dict for {name list} $guides {
        if {[dict exists $now $name] && [dict get $now $name] eq $list} {
            incr same
        }
    }
    return $same
}

# Gives back the saved guides of every net that is not in the dict
# rerouted, and returns how many nets got them.
proc reroute_restore_guides {guides rerouted} {
    set block [ord::get_db_block]
    set restored 0
    dict for {name list} $guides {
        if {[dict exists $rerouted $name]} {
            continue
        }
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            continue
        }
        foreach guide [$net getGuides] {
            odb::dbGuide_destroy $guide
        }
        foreach entry $list {
            lassign $entry layer via_layer x0 y0 x1 y1 congested to_pin
            set guide [odb::dbGuide_create $net $layer $via_layer \
                           [odb::new_Rect $x0 $y0 $x1 $y1] $congested]
            $guide setIsConnectedToTerm $to_pin
        }
        incr restored
    }
    return $restored
}

# Removes the wires of every signal net and returns how many nets had them
proc reroute_remove_wires {} {
    set removed 0
    foreach net [[ord::get_db_block] getNets] {
        set wire [$net getWire]
        if {$wire ne "NULL" && ![$net isSpecial]} {
            odb::dbWire_destroy $wire
            incr removed
        }
    }
    return $removed
}

# Removes a net's wires, so that the detailed route routes it again
proc reroute_destroy {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        fail "reroute: no net $name"
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

# The signal nets named in a detailed route's rule check
proc reroute_violation_nets {report_file} {
    require_files [list $report_file]
    set file [open $report_file]
    set names {}
    foreach {match sources} [regexp -all -inline -line {^\s*srcs:(.*)$} [read $file]] {
        foreach source $sources {
            if {[regexp {^net:(.+)$} $source match name] && $name ni {VDD VSS}} {
                lappend names $name
            }
        }
    }
    close $file
    return [lsort -unique $names]
}

proc reroute_markers {file_name} {
    require_files [list $file_name]
    set report [open $file_name]
    set markers [regexp -all -line {^\s*violation type:} [read $report]]
    close $report
    return $markers
}

# Detailed route of the nets without wires, in a session that read the
# database: the caller writes it when this returns. The router can stop on
# a pin of a net that was never touched, finding no access point to it
# (DRT-1231); on the routed slice these were two scan-enable pins. A second
# detailed_route in the same session starts from the first one's half-done
# pass, so the names of those nets are added to the file no_access and the
# session ends with code 3. The next session, started by make, removes the
# wires of every net in that file before it routes.
proc reroute_detailed_route {report_file log_file no_access args} {
    set block [ord::get_db_block]
    set names {}
    if {[file exists $no_access]} {
        set file [open $no_access]
        set names [split [string trim [read $file]] \n]
        close $file
        foreach name $names {
            if {$name ne ""} {
                reroute_destroy $name
            }
        }
        puts "Nets without an access point in an earlier run, routed again: [llength $names]"
    }
    if {![catch {tee -file $log_file [list detailed_route -output_drc $report_file \
                     -drc_report_iter_step 5 -verbose 1 {*}$args]} message]} {
        puts "Detailed route: [reroute_markers $report_file] rule violations"
        return
    }
    set file [open $log_file]
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $file]]
    close $file
    if {$message ne "DRT-1231" || [llength $pins] == 0} {
        fail "detailed route: $message"
    }
    set file [open $no_access a]
    foreach {match pin_name} $pins {
        set separator [string last / $pin_name]
        set inst [$block findInst [string range $pin_name 0 [expr {$separator - 1}]]]
        set iterm NULL
        if {$inst ne "NULL"} {
            set iterm [$inst findITerm [string range $pin_name [expr {$separator + 1}] end]]
        }
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            fail "detailed route: no net at pin $pin_name"
        }
        set name [[$iterm getNet] getName]
        if {$name in $names} {
            fail "detailed route: pin $pin_name has no access point again, after its net lost its wires"
        }
        puts "Pin $pin_name has no access point: net $name is routed again"
        puts $file $name
    }
    close $file
    exit 3
}
