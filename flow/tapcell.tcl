# ============================================================================
# tapcell.tcl: row cuts around macros, well taps and end caps
# ============================================================================

source flow/common.tcl

read_db $result_dir/2_2_macros_pins.odb

tapcell \
    -distance       25 \
    -tapcell_master $tap_cell \
    -endcap_master  $tap_cell \
    -halo_width_x   $macro_halo \
    -halo_width_y   $macro_halo

write_db $result_dir/2_floorplan.odb
