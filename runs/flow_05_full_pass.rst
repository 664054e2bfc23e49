=====================================================
Flow 05: first full pass on the frozen RTL
=====================================================

1. Run
======

Both levels were rebuilt from synthesis on the frozen RTL (commit dfd2b43,
with the free set of run record "Bench 02: cases of the second review") and the flow of
commits d0a5769 to 97ac387. Synthesis and placement ran under make, four
threads a level. From the clock tree on, the stage scripts were started
directly with the command lines of ``mk/backend.mk`` (eight threads for the
slice's tree and global route, twelve for its detailed route, six for the
top), because every edit of a settings file dates every stage and make
would have started both levels again from synthesis.

The top ran against interim slice views: from the slice's placed database
for its floorplan and placement, and from the slice's tree stage (placement
parasitics, propagated clock) for its own tree and global route. The views
come from ``flow/write_views.tcl`` with ``VIEW_STAGE`` set.

2. Changes that this pass needed
================================

The following changes were made during the pass, each after a failed or
stopped run.

* Test inputs. The modes' constraints hold ``scan_enable`` and ``test_mode``
  by case analysis, and repair never buffers a constant net, so both were
  single nets of over 8,500 pins. The repair stages now free them
  (``free_test_inputs``) and cut only their setup paths, since no mode times
  a change of either port. A first version cut every path from them, and
  ``check_setup`` then stopped placement on the scan-enable pins as
  unconstrained endpoints.
* Cluster-crossing repeaters. Buffers that repair drops over the top's slice
  cluster are moved to the nearer strip at their own x, in place of the
  nearest cluster edge, and the top repairs long wires every 80 um. The
  dispatch count path of run record "Flow 03: the top with setup repair and new slice views" went from -528.3 to
  -379.9 ps with the first of these alone (placement of the old RTL).
* Setup repair after placement. At two corners ``repair_timing -setup``
  printed no iteration in 19 minutes at the slice, even with
  ``-repair_tns 5``, and none in ten minutes at the top. Later stages repair
  hold only (``repair_setup_args none``).
* Hold buffers at the slice. Hold repair after the tree inserted 2,988
  buffers, and 124 of them found no site within 30 um (DPL-0036). They are
  now legalized within 80 um.
* Hold at the top. Hold repair after the top's tree stopped at the buffer
  limit after 13,266 buffers (RSZ-0060), because the tree is far from
  balanced (section 3.2). It is off at the top until the tree is mended.
* Slice global route. At an adjustment of 0.25 the global route had not
  removed its overflow after 50 passes (30 minutes). At 0.15, with overflow
  allowed after three passes, 1,453 overflow remained in 1.5 minutes.
  Repair on global-route parasitics had not finished one pass over 83,000
  nets after 15 minutes and is skipped in this pass. ``repair_antennas``
  (no diode cell in the kit) left the session without a global route
  (EST-0005) and is left out. ``detailed_route -top_routing_layer`` is
  refused by this OpenROAD (DRT-0510); the layers are set by
  ``set_routing_layers``.

3. Results
==========

3.1 Slice
---------

The slice's figures are listed in the following table. Up to placement the
slack is at SS with placement parasitics and an ideal clock; from the tree
on it is the worst over SS and FF with a propagated clock.

===================  ========  ==========  ======  ========  ==========  ==========
Stage                WNS (ps)  TNS (ps)    Hold    Overflow  Area (um2)  Time
===================  ========  ==========  ======  ========  ==========  ==========
synthesis            -         -           -       -         8,665       2 min
placement            -217.0    -159,877    -       -         10,413      18 min
tree, hold repair    -733.9    -631,333    12.6    -         10,865      15 min
global route         -821.6    -810,049    9.8     1,453     10,865      5 min
detailed route       -         -           -       -         10,865      98 min
final, extracted     -1,092.7  -1,065,964  8.4     -         10,865      2 min
===================  ========  ==========  ======  ========  ==========  ==========

The synthesized area counts cells and macros. The start utilization is
55.9%, and the placed Vt mix is 41.8% LVT, 35.4% RVT and 22.8% SLVT.

At placement the worst path runs from the grant's queue select through the
refill schedule and the link-buffer count into the registered offer
(``alloc_valid``), which is withheld while the link buffer fills::

    Startpoint: grant_queue_select[8]_reg
    Endpoint: alloc_valid[1]_reg
                            -217.0   slack (VIOLATED)

Setup falls by about 500 ps from placement to the tree. The worst path runs
from a queue ready flag through a picker into a round-robin pointer, and
after the tree it shows slews of 150 to 210 ps on single-size cells that
placement had sized for an ideal clock::

    Startpoint: queue_ready[11]_reg
    Endpoint: g_core[4].u_picker.pointer_mask[0]_reg
                            -733.9   slack (VIOLATED)

The own clock-tree check on the tree stage (``scripts/check_clock_tree.tcl``,
placement parasitics) gives the following.

======  ===========================  ===============  =========
Corner  Sinks                        Latency (ps)     Skew (ps)
======  ===========================  ===============  =========
SS      6,187 registers, 6 macros    245.1 to 353.1   63.7
FF      6,187 registers, 6 macros    154.4 to 235.8   54.5
======  ===========================  ===============  =========

The detailed route, at 14 threads, left 52,729 violations after pass 0 (18
minutes), 26,530 after pass 1, 27,625 after pass 2 and 19,967 after pass 3,
where it stops (about 20 minutes a pass). The final stage then filled the
rows, extracted the parasitics (setup -1,092.7 ps and hold +8.4 ps at SS)
and streamed a GDS. ``signoff run --only placement,macros,grid,antenna,routing``
on it passed placement, macros, grid and antenna (the kit has no antenna
rules); the routing check had not finished when the work landed, and no
whole run has been made. Most violations of pass 0 were end-of-line
keep-outs, shorts and spacing on M2 to M4::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
    Short                0   6552    432   2876     86   1868     74    518     26     98
    eolKeepOut           0  12801      0   4347      0   4033      0    878      0    168

The slice stands at 70% after the tree's 2,988 hold buffers, on M2 to M6
only, and that density is the first thing to change: the start utilization
of 56% leaves too little room for the buffers that the tree and hold repair
add.

3.2 Top
-------

The top's figures are listed in the following table, on the same terms as
the slice's.

===================  ========  ==========  ======  ========  ==========  ==========
Stage                WNS (ps)  TNS (ps)    Hold    Overflow  Area (um2)  Time
===================  ========  ==========  ======  ========  ==========  ==========
placement            -418.6    -109,930    -       -         86,900      19 min
tree, no repair      -942.4    -291,420    -310.9  -         87,498      5 min
global route         -1,098.3  -685,966    -411.7  76,224    87,498      19 min
===================  ========  ==========  ======  ========  ==========  ==========

The worst placed paths are the grant loop through the top, from a slice's
grant outputs through steering into the request registers (-388.4 ps), and a
slice's scan output to the top's ``scan_out`` port, which the freed test
inputs now time (-418.6 ps). The Vt mix is 50.4% LVT, 41.7% RVT and 7.9%
SLVT.

The own clock-tree check gives a latency of 176.6 to 1,433.1 ps at SS over
8,573 registers and 12 macros (the slices and banks), a skew of 1,230.5 ps,
and 117.5 to 1,101.5 ps at FF. The tree of run record "Flow 04: clock trees and first global route"
on the older placement spread the top's registers over 328 ps; this one is
worse, and was not traced in this pass.

The global route left 76,224 overflow, 63,326 of it on M3, in columns over
the slice cluster where no vertical layer but M7 is free. M7 carries 8.5%
of its capacity. The run record 04 names the nets in those columns. With
this overflow the top was not taken to detailed routing.

4. Open
=======

* The top has no routed database, no GDS and no sign-off run. Its global
  route overflows over the slice cluster, its tree is far from balanced, and
  its hold is not repaired.
* Setup is missed by hundreds of ps at both levels after the tree. Setup
  repair after placement is off, because it did not finish at two corners.
* The slice is routed with 19,967 violations, from a global route with
  1,453 overflow allowed and no repair on route parasitics. Its GDS has not
  been read by DRC or LVS, and it has had no whole sign-off run.
* The slice's views were not written from its routed database, no hand-off
  files were collected, and ``make own-checks`` has not run.
* The top ran against interim slice views, and must be run again against
  the routed slice's views.
