# ============================================================================
# sched_top.tcl: top-level settings by stage
# ============================================================================

set design_name     sched_top
set clock_period_ps 1000

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

set macro_cells      {fakeram_256x128}
set black_boxes      {sched_slice}
set black_box_macros {fakeram7_256x32 fakeregfile_128x64}
# Each strip's steering view stays a module until mapped, so that the two
# copies of its logic are not merged.
set keep_modules     {top_steering_view*}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# The core is the slice cluster with an end block on the west and east sides
# and a strip on the north and south sides. place_macro moves the slices onto
# the routing tracks by up to 0.2 um, so the channel is drawn below its
# 10 um limit. The strips are as tall as the long horizontal nets need on M4
# and M6, and the end blocks as wide as the die's 1.5:1 then allows (the
# specification, section 9.3).
set block_cells     {sched_slice}
set outline_rule    cluster
set slice_channel   9.6
set end_block_width 71.5
set strip_height    38.88
set core_margin     2.16

set macro_halo      2.16
set pin_layer_north M5
set pin_layer_south M5
set pin_layer_west  M4
set pin_layer_east  M4

# Each strip's eight ports stand in two groups of four, one at each end of
# the cluster. A group's 524 pins take 77 um at three M5 pitches, centred in
# its span. Spans of 80 um put the east pin fields against the cluster's end
# and overflowed the margin beside them; spans of 120 um spread the pins to
# four pitches and brought the groups within 35 um of the centre, where the
# repeaters of the crossing nets overflowed the middle channel.
set port_group_width 100.0

# The placement regions (flow/sched_top_floorplan.py) follow logic back from
# their registers, but not through nets of more loads than this, such as
# resets and the tie rotation.
set region_fanout_limit 60

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

# The M7 straps cross the slices and join their M6 straps; M5 and M6 stay
# outside the slices, whose abstracts block them.
set pdn_pin_layer  M7
set pdn_rail_width 0.018
set pdn_rail_pitch 0.540
set pdn_rails      {M1 M2}
#                  layer  width  spacing  pitch   offset
set pdn_straps {
                   M5     0.120  0.072    5.400   0.300
                   M6     0.288  0.096    5.400   0.513
                   M7     0.544  0.096    10.800  2.000
}
# The default M6-M7 via array breaks the V6 spacing rule.
set pdn_cut_pitch  {M6-M7 {0.078 0.078}}

# The banks' supply pins are M4 bars under the M5 straps; the slices' pins
# are their M6 straps under the M7 straps.
set pdn_macro_connects {
    fakeram_256x128  {M4 M5}
    sched_slice      {M6 M7}
}

# The rows stop a halo short of each macro. The core grid's straps stop half
# as far from it, so that the outermost row's rails still get their vias; at
# a full halo the rail beside each slice had none and dropped 25.7%.
set pdn_macro_halo 1.08

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set place_density      0.60
set place_padding      1
# Not tried at the top, whose routing demand lies over the slices and in
# the strips rather than in its cells.
set place_routability_driven 0
set min_routing_layer  M2
set max_routing_layer  M7
set min_clock_layer    M4

# Placement and repair estimate the top's wires on its long nets' layers.
set rc_script          flow/config/sched_top_wire_rc.tcl

# Buffers that repair drops over the cluster are moved to its edge before
# legalization, where a bank column can still stand between them and a row.
# With no rows in the channels, a buffer moved off the cluster's centre is
# about 110 um from the nearest strip row (60 um left two unplaced, DPL-0036).
set place_displacement {120 120}

# Repair mends slew, load and fanout only, as at the slice. A length limit
# below the 222 um that a net crosses over the slices drops repeaters there,
# which are moved to the slices' edges; at 80 um four rounds inserted 15,133
# buffers, and the steering paths passed 20 of them. A run from global
# placement without the limit stopped in the tree stage's hold repair until
# the clock gates were split (run record "Top 11: steering paths, repeaters
# and the wire model", sections 3, 5 and 9).
set place_repair_args {}
set place_repair_rounds 2

# The grant loop closes through the slices: the request registers into their
# request pins, and their grants back into steering.
set loop_paths {
    {req_valid* req_repeat*}  u_slice*
    u_slice*                  u_steering.*
}

set scan_chains 8

# Synchronizer first stages stay out of the chains (see the scan stage).
set scan_excluded {*first_stage_reg}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The port drives one root buffer at the pin. Each clock gate moves to the
# centroid of its registers, and the ungated registers are split into taps
# of about this many, each with a local tree. The tree builder's own latency
# balance is left out: it clocked every register 150 to 190 ps late through
# delay chains and still left the registers 123 ps apart.
set clock_root_buffer        BUFx24_ASAP7_75t_L
set clock_buffers            {BUFx12_ASAP7_75t_L}
set clock_wire_layer         M5
set clock_pin_root           1
set clock_gates_at_registers 1
# A gate whose registers span more than this (um) is split, down to parts
# of this many registers (flow/clock_tree_tools.tcl, gate placement).
set clock_gate_split_distance 100
set clock_gate_split_minimum  8
set clock_tap_size           40
set clock_tree_args          {-no_insertion_delay -sink_clustering_size 16 -sink_clustering_max_diameter 30}

# The taps and clock gates are split by place among hubs, each fed from the
# root by a repeater chain of the slices' feed buffer and spacing.
set clock_hub_count          12
set clock_hub_buffer         BUFx24_ASAP7_75t_L

# The slices leave the tree and get a repeater chain each from the root.
set clock_feed_masters       {sched_slice}
set clock_feed_buffer        BUFx24_ASAP7_75t_L
set clock_feed_spacing       80

# The banks join the nearest leaf of the register tree.
set clock_leaf_masters       {fakeram_256x128}

# A register this far from its leaf buffer (um) gets a buffer of its own.
set clock_stray_distance     50

# Branches are padded to within a step of the latest at SS, a slice counting
# with its view's insertion delay.
set clock_balance_cell       BUFx2_ASAP7_75t_L
set clock_balance_step       20
set clock_balance_passes     8
set clock_balance_corner     SS

# Registers behind clock gates are reported by the gate's unit.
#                            group                     gate instances
set clock_gate_groups {
                             "port output registers"   u_return.g_port*
                             "return registers"        u_return.g_slice*
                             "write-queue entries"     u_enqueue.g_write_queue*
                             "enqueue slots"           u_enqueue.g_slot*
}

# After the tree, each scan run is relinked leaf by leaf within windows of
# this many flops of the stitched order.
set scan_reorder_window 16

# Hold is repaired before setup and once more after it.
set hold_margin_ps           10
set repair_hold              1
set repair_hold_last         1

# After the tree, setup is repaired by sizing and pin swaps alone; the full
# move list at two corners ran for over ten minutes without an iteration at
# either level. On global-route parasitics the slew repair's 1,027 buffers
# took the top from -126.2 ps to -292.8 ps, so sizing follows it there too,
# with buffering and cloning: the worst path there ran through an AOI221x1
# with seven loads, the cell's largest size, and with the two moves the
# stage read -135.2 ps against -169.6 ps (run record "Top 14", section 4).
set repair_setup_args {-sequence "sizeup,swap" -max_passes 10 -skip_last_gasp}
set route_setup_args  {-sequence "sizeup,swap,buffer,clone" -max_passes 10 -skip_last_gasp}
set repair_displacement $place_displacement

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# The slice abstracts block M1 to M6, so only M7 crosses the cluster.
#                      layer  adjustment
set route_adjustments {
                       M2     0.25
                       M3     0.25
                       M4     0.25
                       M5     0.25
                       M6     0.25
                       M7     0.25
}

# The global router blocks the highest routing layer over an obstruction on
# the layer below it, which closed M7 over the slices. M8, with no capacity,
# stands above M7 in the global route so that M7 stays open.
set route_guard_layer M8

# Overflow stops the stage, since the floorplan is judged at global route
# with none left. The tenth of the nets with the least slack are routed
# first and by wire resistance: without it the steering crossings ran on M2
# and M3 for up to 270 um, and the global route read -438.1 ps before its
# repair against -161.6 ps with it (run record "Top 11: steering paths,
# repeaters and the wire model").
set route_congestion_args {-congestion_iterations 30 -critical_nets_percentage 10 -resistance_aware}

# The router stopped after pass 1 while the floorplan overflowed (run record
# "Flow 06: routing over the slices, repair after the tree"). It now runs to
# pass 20 from a route without overflow.
set detail_route_args     {-droute_end_iter 20}

# Electrical, sizing and hold repair on global-route parasitics. Without it
# the top had 629 pins over the slew limit at SS. The incremental route after
# it is kept, since the whole design routed again read -368.8 ps against
# -174.1 ps (run record "Top 13: setup sizing on the global route").
set route_repair             1
set route_again_after_repair 0

# Threshold swaps on the extracted route, as at the slice
set timing_eco_passes     8
set timing_eco_paths      5000
set timing_eco_slvt_share 0.27

# Slew, load and hold repair on the extracted route, as at the slice
set routed_repair_design_args  {-slew_margin 10 -cap_margin 10}
set routed_repair_timing_args  {-skip_pin_swap -skip_buffering -skip_buffer_removal -max_iterations 600}
set routed_repair_displacement $repair_displacement
set routed_repair_guides       fresh
set routed_hold_buffer         BUFx2_ASAP7_75t_R
set routed_hold_setup_floor_ps 50
