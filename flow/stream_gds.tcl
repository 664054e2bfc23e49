# ============================================================================
# stream_gds.tcl: routed DEF to GDS with the cells' layouts
# ============================================================================

source flow/common.tcl

set lef_files [list $tech_lef {*}$cell_lefs]
foreach macro $macro_cells {
    lappend lef_files $platform_dir/lef/$macro.lef
}
set gds_files $cell_gds
foreach block $block_cells {
    lappend lef_files [file normalize build/$block/$block.lef]
    lappend gds_files [file normalize build/$block/6_final.gds]
}

set command [list klayout -zz -r flow/stream_gds.py \
    -rd tech_file=$klayout_tech \
    -rd def_file=$result_dir/6_final.def \
    -rd lef_files=[join $lef_files ,] \
    -rd cell_gds=[join $cell_gds ,] \
    -rd block_gds=[join [lrange $gds_files [llength $cell_gds] end] ,] \
    -rd top_cell=$design_name \
    -rd allow_empty=$gds_allow_empty \
    -rd out_file=$result_dir/6_final.gds]
if {[catch {exec {*}$command 2>@1} output]} {
    puts $output
    fail "GDS stream failed"
}
puts $output
