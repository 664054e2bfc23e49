# ============================================================================
# reroute_route.tcl: detailed route of the nets without wires
# ============================================================================

source flow/common.tcl
source flow/reroute.tcl

# Stage name and the database that the sessions read, as set by make
set stage $::env(ROUTE_STAGE)

read_db $result_dir/$::env(ROUTE_INPUT).odb
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
                   -clock  $min_clock_layer-$max_routing_layer

reroute_detailed_route $report_dir/${stage}_route_drc.rpt $report_dir/${stage}_detail_route.log \
    $result_dir/${stage}_no_access.txt {*}$detail_route_args

check_antennas -report_file $report_dir/${stage}_antennas.txt

write_db $result_dir/${stage}_route_repair.odb
