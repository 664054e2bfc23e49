# ============================================================================
# pin_order.tcl: ports by edge and position, for integration
# ============================================================================

read_db $::env(ODB)

set block [ord::get_db_block]
set die   [$block getDieArea]
set rows  {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            set edges [list \
                [expr {$x - [$die xMin]}] west  $y \
                [expr {[$die xMax] - $x}] east  $y \
                [expr {$y - [$die yMin]}] south $x \
                [expr {[$die yMax] - $y}] north $x]
            lassign [lrange [lsort -integer -index 0 -stride 3 $edges] 0 2] gap edge position
            lappend rows [list $edge $position [$bterm getName] [[$box getTechLayer] getName] \
                [$bterm getIoType] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
        }
    }
}

set rows [lsort -command {apply {{a b} {
    set order {north 0 east 1 south 2 west 3}
    set by_edge [expr {[dict get $order [lindex $a 0]] - [dict get $order [lindex $b 0]]}]
    if {$by_edge != 0} {
        return $by_edge
    }
    expr {[lindex $a 1] - [lindex $b 1]}
}}} $rows]

set file [open $::env(PINS) w]
puts $file "# [$block getName] signal ports by edge: west to east on the north and south edges,"
puts $file "# south to north on the east and west edges. Supply pins are the grid's straps."
puts $file [format "%-6s %-40s %-6s %-8s %10s %10s" Edge Port Layer Type "X (um)" "Y (um)"]
foreach row $rows {
    lassign $row edge position name layer type x y
    puts $file [format "%-6s %-40s %-6s %-8s %10.3f %10.3f" $edge $name $layer $type $x $y]
}
close $file
