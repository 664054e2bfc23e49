# ============================================================================
# reroute.tcl: route again only the nets that a change on a routed database
# touched, keeping the wires of every other net
# ============================================================================
#
# A session that reads a routed database and runs detailed_route keeps the
# wires of each net whose guides are still those that the detailed route
# left: on the routed slice, with the wires of 13 nets removed, pass 0 read
# 576 violations, where the slice's first route read 43,633. The incremental global route of
# such a session writes new guides for every net, and the router then rips
# up every wire that leaves them: pass 0 read 21,674 violations at 30% (run
# record "Flow 10: slice pass with the router's patches kept, route to pass
# 30", section 4). So the guides are saved before the change and given back
# to every net that keeps its wires.
#
# Use: reroute_save_guides before global_route -start_incremental; the
# change; reroute_destroy on each touched net; global_route
# -end_incremental; reroute_restore_guides; reroute_detailed_route.

# Each net's guides, as lists of layer, via layer, box and the congestion
# and pin flags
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
            set guide [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] $congested]
            $guide setIsConnectedToTerm $to_pin
        }
        incr restored
    }
    return $restored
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

# Detailed route of the nets without wires. The router can stop on a pin of
# a net that was never touched, finding no access point to it (DRT-1231);
# on the routed slice these were scan-enable pins. That net's wires are then
# removed too and the route runs again, up to the given number of runs.
# Returns the names of the nets whose wires were removed for this reason.
proc reroute_detailed_route {report_file log_file attempts args} {
    set block [ord::get_db_block]
    set added {}
    for {set attempt 1} {1} {incr attempt} {
        set status [catch {tee -file $log_file [list detailed_route -output_drc $report_file \
                               -drc_report_iter_step 5 -verbose 1 {*}$args]} message]
        if {!$status} {
            break
        }
        set file [open $log_file]
        set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $file]]
        close $file
        if {$message ne "DRT-1231" || [llength $pins] == 0 || $attempt >= $attempts} {
            fail "detailed route, run $attempt of at most $attempts: $message"
        }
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
            puts "Pin $pin_name has no access point: wires of net $name removed"
            lappend added $name
            reroute_destroy $name
        }
    }
    puts "Detailed route: [reroute_markers $report_file] rule violations after $attempt run(s)"
    return [lsort -unique $added]
}
