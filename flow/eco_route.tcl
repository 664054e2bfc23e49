# ============================================================================
# eco_route.tcl: detailed route of the nets the ECO touched
# ============================================================================

source flow/common.tcl
source flow/reroute.tcl

read_db $result_dir/eco_splice.odb
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
                   -clock  $min_clock_layer-$max_routing_layer

# Every net that the splice left alone still has its wires and the guides
# of the base's detailed route, so the router keeps its wires and routes the
# touched nets, which have none.
set added [reroute_detailed_route $report_dir/eco_route_drc.rpt $report_dir/eco_detail_route.log \
               $routed_route_attempts {*}$detail_route_args]
puts "Nets routed again for a pin without access point: [llength $added] [join $added]"

# A route with violations is kept apart for diagnosis and stops the stage.
set markers [reroute_markers $report_dir/eco_route_drc.rpt]
if {$markers > 0} {
    write_db $result_dir/eco_route_violations.odb
    fail "$markers rule violations after the ECO route"
}

check_antennas -report_file $report_dir/eco_antennas.txt

# The final stage reads the route repair's database. The ECO revision takes
# no repair, so its route stands in.
write_db $result_dir/5_5_route_repair.odb
