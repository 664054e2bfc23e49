# ============================================================================
# eco_join.tcl: ECO slice database from the spliced route
# ============================================================================

source flow/common.tcl

set eco_dir $::env(ECO_DIR)
read_physical_views
read_def $eco_dir/eco_routed.def
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
                   -clock  $min_clock_layer-$max_routing_layer

# The whole block is checked again, held nets too.
check_antennas -report_file $eco_dir/reports/eco_antennas.txt
# The final stage reads the database after the base's threshold swaps. The
# ECO revision takes none, so the joined route stands in its place.
write_db $eco_dir/5_4_timing_eco.odb
