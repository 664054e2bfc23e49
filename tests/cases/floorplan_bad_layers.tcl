# ============================================================================
# floorplan_bad_layers.tcl: slice settings routing one layer too high
# ============================================================================

# Slice signals on M7 would meet the top's own M7 routes over the slices, so
# the floorplan check must reject this setting.
set max_routing_layer M7
