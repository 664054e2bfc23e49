# ============================================================================
# layout_picture.tcl: placement or routing picture of a saved stage
# ============================================================================

read_db $::env(ODB)

# Text mode has no window yet, so the area must be given.
set die  [[ord::get_db_block] getDieArea]
set area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]

# Placement shows cell density; routing shows the signal wires over the cells.
set routed [expr {[info exists ::env(VIEW)] && $::env(VIEW) eq "routing"}]

save_image -area $area -width $::env(WIDTH) \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option [list Nets/Signal [expr {$routed ? "true" : "false"}]] \
    -display_option [list "Heat Maps/Placement Density" [expr {$routed ? "false" : "true"}]] \
    $::env(PNG)
