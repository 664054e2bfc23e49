# ============================================================================
# detail_route.tcl: detailed route and its rule check
# ============================================================================

source flow/common.tcl

read_db $result_dir/5_2_global_route.odb
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
                   -clock  $min_clock_layer-$max_routing_layer

detailed_route \
    -output_drc $report_dir/5_3_route_drc.rpt \
    -output_maze $result_dir/5_3_maze.log \
    -drc_report_iter_step 5 \
    -verbose 1 \
    {*}$detail_route_args

set report [open $report_dir/5_3_route_drc.rpt]
set markers [regexp -all -line {^\s*violation type:} [read $report]]
close $report
puts "Detailed route: $markers rule violations"

check_antennas -report_file $report_dir/5_3_antennas.txt

write_db $result_dir/5_3_detail_route.odb
