# ============================================================================
# sched_slice.tcl: slice partition settings by stage
# ============================================================================

set design_name     sched_slice
set clock_period_ps 1000

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

set macro_cells      {fakeram7_256x32 fakeregfile_128x64}
set black_boxes      {}
set black_box_macros {}
# The flags' grant select and each core's pick fields stay modules until
# mapped. The flags' select would otherwise be folded into the count tests
# behind it, and the fields' select back behind the winner. The pickers are
# mapped with the rest of the loop, because a picker mapped alone is timed
# as if it had the whole period. Mapped with the slice, the RTL of 614f9ee
# placed at -12.7 ps against -50.8 ps (run record "Loop 05: per-core pick
# fields, picker mapping and refill bit").
set keep_modules     {slice_grant_select* slice_pick_fields*}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Cells and macros over the core, and core height over width.
set block_cells      {}
set outline_rule     utilization
set core_utilization 0.56
set core_aspect      0.70
set core_margin      2.16

# Macros sit in one row at the south-east corner of the master, which is the
# inner corner of the cluster for every orientation at the top.
set macro_halo       2.16
set macro_order      {fakeregfile_128x64 fakeregfile_128x64 fakeram7_256x32 fakeram7_256x32}
set pin_layer_north  M5
set pin_layer_west   M4

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set pdn_pin_layer  M6
set pdn_rail_width 0.018
set pdn_rail_pitch 0.540
set pdn_rails      {M1 M2}
#                  layer  width  spacing  pitch  offset
set pdn_straps {
                   M5     0.120  0.072    5.400  0.300
                   M6     0.288  0.096    5.400  0.513
}
set pdn_cut_pitch  {}

# The memories' supply pins are M4 bars, which the M5 straps cross.
set pdn_macro_connects {
    fakeram7_256x32     {M4 M5}
    fakeregfile_128x64  {M4 M5}
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Global placement raises any target below the cells' share of the free
# area with their padding (74% at a core utilization of 0.56) to that share
# plus a step, and timing-driven placement raises it again for the cells of
# critical nets (GPL-0302, GPL-0110), so the target set here rarely binds.
set place_density      0.65
set place_padding      1
# The placer spreads cells where their nets' wiring is dense. Without it,
# the routed slice of run record "Flow 10" held 11 of its 13 last route
# violations in x 50 to 100 um, y 50 to 70 um, amid the band of the sixteen
# per-core handle selects (each of 48 queues' 9-bit head handles), whose
# cells were no denser than elsewhere (58 to 67%). With it the first route
# ended clean after pass 16 (run record "Flow 13: placement spread by
# routing demand").
set place_routability_driven 1
set place_displacement {30 30}
set place_repair_args  {}
# Six rounds of repair took the slice of commit 614f9ee from -64.7 ps (two)
# to -50.8 ps, in about 30 minutes at four threads (run record "Loop 04:
# held link post, offers and timing repair rounds").
set place_repair_rounds 6
# Repair stopped at zero slack, so the 40 ps of loop slack kept for the
# change of the cross-core pick (the specification, section 9.4) was never
# sought (run record "Loop 05: per-core pick fields, picker mapping and
# refill bit"). Repair now works to 20 ps, on the scaled wire model below.
set place_setup_margin_ps 20
# Signal wires' capacitance over the kit's estimate. On the routed slice of
# run record "Flow 07: slice full pass by make, scan links and hold" the
# extracted wire capacitance of 20,000 nets was 1.149 times the placement
# estimate on the same cells, and the 50 worst paths' data delay was 74 ps
# longer: placement showed -71.6 ps where extraction read -130.5 ps.
set wire_cap_scale 1.15
set min_routing_layer  M2
set max_routing_layer  M6
set min_clock_layer    M4

# Grant loop: queue counts and ready flags, credit and refill bits, and the
# round-robin pointers, which feed the pickers and are written from the pick.
# With the pickers flattened before mapping, the flag flops take the name of
# a picker's input (g_core[0].u_picker.queue_nonzero[5]_reg).
set loop_state {
    u_queues.count* *queue_nonzero* *queue_ready*
    credit* u_credit.refill*
    g_core*.u_picker.pointer* u_crosspick.pointer_mask*
}
set loop_paths [list $loop_state $loop_state]

set scan_chains 8

# The slice has no synchronizer, so every flop joins a chain.
set scan_excluded {}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The memories leave the tree builder's macro tree, which clocks them well
# ahead of the flops, and join the nearest leaf of the register tree.
set clock_root_buffer  BUFx24_ASAP7_75t_L
set clock_buffers      {BUFx12_ASAP7_75t_L}
set clock_wire_layer   M5
set clock_leaf_masters {fakeram7_256x32 fakeregfile_128x64}

# After the tree, each scan run is relinked leaf by leaf within windows of
# this many flops of the stitched order.
set scan_reorder_window 16

# Flat timing reads hold inside a block a few ps worse than the block alone,
# so repair keeps 6 ps over the constraints' 10 ps of hold uncertainty. At
# 15 ps the fast corner's clock-to-output could not cover a scan link even
# within one leaf, and 1,845 of the 1,947 hold buffers stood on scan inputs.
set hold_margin_ps 6
set repair_hold    1

# After hold repair, setup is repaired by sizing and pin swaps alone. The
# full move list at two corners printed no iteration in 19 minutes, even on
# the worst 5%; sizing and swaps took the tree stage from -733.9 to -499.6 ps
# in five passes and six minutes.
set repair_setup_args {-sequence "sizeup,swap" -max_passes 10 -skip_last_gasp}
set route_setup_args  none

# Hold repair adds about 3,000 buffers around the scan paths, and 124 of
# them found no site within 30 um of where they were inserted.
set repair_displacement {80 80}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# No guard layer: the slice's memories block no more than M4, below M5 and M6.
set route_guard_layer ""

# The detailed route failed at a flat 0.15, in the band where M2 was
# fullest, while M5 and M6 stayed under 36% full. A flat 0.25 routed clean
# but detoured the pickers' nets (-440.3 ps at global route). The
# adjustment therefore falls from M2 to M6, which moves the long nets up,
# and the worst 10% of nets are routed first with their layers chosen by
# resistance (-18.1 ps before repair on the slice of commit 517f458).
#                      layer  adjustment
set route_adjustments {
                       M2     0.40
                       M3     0.30
                       M4     0.20
                       M5     0.05
                       M6     0.05
}
set route_congestion_args {-allow_congestion -congestion_iterations 30 \
                           -critical_nets_percentage 10 -resistance_aware}

# Timing repair on global-route parasitics had not finished one pass over
# the slice's 83,000 nets after 15 minutes in the first full pass, so only
# electrical and hold repair run there (route_setup_args none). Without
# them the routed slice of run record "Flow 07: slice full pass by make,
# scan links and hold" had 65 pins over the slew limit at SS.
set route_repair 1
# After the repair the whole design is routed again. On the spread placement
# the incremental route read -26.8 ps and the route again -74.0 ps, but its
# detailed route kept one violation against a supply via pad (run record
# "Flow 14", section 4).
set route_again_after_repair 1

# Threshold swaps on the extracted route, before fill (flow/timing_eco.tcl).
# At global route the worst paths of the pass at commit 517f458 still held
# six low-threshold cells each, which setup repair at the tree had left
# because its placement parasitics showed slack there.
set timing_eco_passes     8
set timing_eco_paths      5000
set timing_eco_slvt_share 0.27

# From a route with 1,453 overflow the first detailed pass took 18 minutes
# at 12 threads and left 52,729 violations, and pass 3 still left 19,967.
# The router starts from a longer global route. With the graded adjustment
# of commit e071de2 it still fell from 175 violations after pass 14 to 47
# after pass 20, where it stopped (run record "Flow 09: slice route with
# layer grading and a full reroute after repair"), so it now runs to pass 30.
set detail_route_args     {-droute_end_iter 30}

# Slew, load and hold repair on the extracted route (flow/route_repair.tcl).
# The nets that it changes are judged on estimates until the final
# extraction, so slew and load are repaired 10% inside their limits.
set routed_repair_design_args  {-slew_margin 10 -cap_margin 10}
# Setup repair on the extracted route sizes cells only, within a bound on
# its iterations.
set routed_repair_timing_args  {-skip_pin_swap -skip_buffering -skip_buffer_removal -max_iterations 600}
# Only new and resized cells move, around cells that are all locked. After
# the tree, 124 of about 3,000 hold buffers found no site within 30 um.
set routed_repair_displacement {50 50}
# The detailed route after the repairs follows one global route of the
# repaired design (fresh), or the first route's guides for the nets that the
# repairs left as they were (kept) (flow/route_repair.tcl).
set routed_repair_guides fresh
# Hold endpoints that repair leaves get one buffer each. The HB delay cells
# are barred with the other xp cells, so the slowest plain buffer serves, on
# endpoints with at least this much setup slack (the buffer and its wire
# cost up to 40 ps at SS).
set routed_hold_buffer         BUFx2_ASAP7_75t_R
set routed_hold_setup_floor_ps 50
