# ============================================================================
# pdn.tcl: supply nets, standard-cell and macro grids, grid check
# ============================================================================

source flow/common.tcl

read_db $result_dir/2_floorplan.odb

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Standard-cell grid
# ----------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins $pdn_pin_layer

foreach layer $pdn_rails {
    add_pdn_stripe -grid core -layer $layer -width $pdn_rail_width \
        -pitch $pdn_rail_pitch -offset 0 -followpins
}

set grid_layers $pdn_rails
foreach {layer width spacing pitch offset} $pdn_straps {
    add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing \
        -pitch $pitch -offset $offset
    lappend grid_layers $layer
}

foreach lower [lrange $grid_layers 0 end-1] upper [lrange $grid_layers 1 end] {
    set options {}
    if {[dict exists $pdn_cut_pitch $lower-$upper]} {
        set options [list -cut_pitch [dict get $pdn_cut_pitch $lower-$upper]]
    }
    add_pdn_connect -grid core -layers [list $lower $upper] {*}$options
}

# ----------------------------------------------------------------------------
# Macro grids
# ----------------------------------------------------------------------------

if {![info exists pdn_macro_halo]} {
    set pdn_macro_halo $macro_halo
}
foreach {cell layers} $pdn_macro_connects {
    set options {}
    if {[dict exists $pdn_cut_pitch [join $layers -]]} {
        set options [list -cut_pitch [dict get $pdn_cut_pitch [join $layers -]]]
    }
    define_pdn_grid -name $cell -voltage_domains CORE -macro -cells $cell \
        -halo [lrepeat 4 $pdn_macro_halo]
    add_pdn_connect -grid $cell -layers $layers {*}$options
}

pdngen

# ----------------------------------------------------------------------------
# Grid check
# ----------------------------------------------------------------------------

foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        fail "power grid check of $net: $message"
    }
}

write_db $result_dir/3_pdn.odb
