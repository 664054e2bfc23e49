# ============================================================================
# floorplan.tcl: die, core, rows and routing tracks
# ============================================================================

source flow/common.tcl

read_physical_views
read_timing_views SS
read_verilog $result_dir/1_synth.v
link_design $design_name

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $site_name]
    if {$site ne "NULL"} {
        break
    }
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

proc snap {value step} {
    expr {ceil($value / $step - 1e-9) * $step}
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

if {$outline_rule eq "utilization"} {
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
    set core_area   [expr {$area / $core_utilization}]
    set core_width  [snap [expr {sqrt($core_area / $core_aspect)}] $site_width]
    set core_height [snap [expr {$core_area / $core_width}] $row_height]
    puts [format "Cells and macros %.0f um2, core %.3f x %.3f um" $area $core_width $core_height]
} else {
    # The top's core holds the slice cluster between the end blocks and the strips.
    set slice [[ord::get_db] findMaster [lindex $block_cells 0]]
    set slice_width  [expr {[$slice getWidth] / double($dbu)}]
    set slice_height [expr {[$slice getHeight] / double($dbu)}]
    set core_width  [snap [expr {2 * $slice_width + $slice_channel + 2 * $end_block_width}] $site_width]
    set core_height [snap [expr {2 * $slice_height + $slice_channel + 2 * $strip_height}] $row_height]
    puts [format "Slice %.3f x %.3f um, core %.3f x %.3f um" \
        $slice_width $slice_height $core_width $core_height]
}

set die_width  [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin \
                    [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]] \
    -site $site_name

# ----------------------------------------------------------------------------
# Tracks
# ----------------------------------------------------------------------------

source $platform_dir/openRoad/make_tracks.tcl

write_db $result_dir/2_1_outline.odb
