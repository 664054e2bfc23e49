=========================================================
Top 02: placement across the cluster, steering by strip
=========================================================

1. Cause
========

The top's placed database of run record "Flow 05: first full pass on the frozen RTL" was timed
again with the views of the routed slice of
run record "Flow 06: routing over the slices, repair after the tree" (``report_worst_slack``, placement
parasitics, SS). It missed by -916.1 ps with -115,299 ps of TNS, and the
grant loop's two halves by -354.7 ps (request registers into the slices)
and -912.6 ps (slices into steering). Reading the worst paths and the
cells' places gave four causes:

- Crossings repeated. The worst path ran from ``u_slice2``'s summary output
  across the cluster four times, with four spans of 168 to 211 ps each,
  into a north request register. The buffers that timing-driven global
  placement keeps had been placed in both strips along the net; the
  placement stage then moved each buffer over the cluster to its nearer
  edge, which kept the zigzag.
- No repeater between the strips. The cluster and its channels had no
  rows, so a net across it was one span from strip to strip.
- Steering copies out of their strips. Each core's steering is built once
  for each strip, but both copies read one grant test and one best-slice
  test, so the placer put part of the south copy in the north strip.
- Scan. Each chain ended in a slice, so ``scan_out`` came from
  ``u_slice3``'s output across the die (-418.6 ps in
  run record "Flow 05: first full pass on the frozen RTL"), and a chain ran through the APB reset
  synchronizer's first stage, which sign-off's crossings check rejects.

2. Changes
==========

Commit e32764d:

- Floorplan: only the slices' own areas lose their rows; the channels keep
  theirs under a soft blockage, which global placement leaves empty and
  repair and legalization may fill with repeaters.
- Placement: at the top the buffers that timing-driven global placement
  kept are removed before repair (``place_remove_buffers``; taken out again
  in commit 54e8079, see section 3), cells left over a slice are moved just
  outside its nearest edge, and electrical repair runs once more after
  timing repair.
- Steering (``rtl/top_steering.sv``, ``rtl/top_steering_view.sv``): each
  strip's copy forms its grant and best-slice tests in its own view module,
  kept whole until mapping.
- Scan: each chain passes the slices before the top's segment, and the
  four synchronizer first stages stay out of the chains, which the
  floorplan check now requires.

3. Results
==========

Every row was placed on a private checkout with the stage scripts started
directly at four threads, against the views of the routed slice of
run record "Flow 06: routing over the slices, repair after the tree". Slacks are at SS with placement
parasitics, from ``build/sched_top/reports/place_timing.txt``; the loop
columns are the first paths of its two sections.

Rows T1 to T3 were placed before the last two commits; T1 still had the
single mapping pass of run record "Flow 05: first full pass on the frozen RTL" and no electrical
repair after timing repair, and T2 and T3 have both and differ only in the
placer's repair buffers, which T2 removed before the placement stage's
repair. The top's placed cells exclude taps.

=====================  ========  ========  ========  ==========  ===========  ===========  ======  =====
Run                    Loop,     Loop,     Worst     TNS         Cells after  Cells after  Area    SLVT
                       requests  grants    slack     (ps)        synthesis    placement    (um2)   (%)
                       (ps)      (ps)      (ps)
=====================  ========  ========  ========  ==========  ===========  ===========  ======  =====
flow_05, timed again   -354.7    -912.6    -916.1    -115,299    38,010       57,964       86,900  7.9
T1                     -175.4    -186.6    -346.3    -249,676    39,491       -            87,271  11.4
T2                     -220.1    -280.8    -456.1    -223,209    41,199       59,123       87,921  14.5
T3                     -272.9    -303.5    -399.3    -90,452     41,199       60,686       87,033  13.7
54e8079                -272.9    -303.5    -399.3    -90,452     41,199       60,686       87,033  13.7
=====================  ========  ========  ========  ==========  ===========  ===========  ======  =====

Read from these rows:

- The crossings, steering and scan changes took the worst slack from
  -916.1 to -346.3 ps with the old mapping (T1). The paths from
  ``u_slice2``'s summaries into the north requests went from -916.1 to
  -182.5 ps.
- Removing the placer's buffers cost 57 ps of worst slack and 2.5 times the
  negative slack (T2 against T3). The placement stage's repair builds long
  chains for the write queues' wide fanouts: in T1 the input buffer's head
  pointer reached the write-queue entry registers through six buffers in a
  row (-223.9 ps over 1,655 endpoints), and in T2 it missed at 1,933
  endpoints (-179.1 ps). The flow keeps the placer's buffers, as at the
  slice; the option was taken out again (commit 54e8079).
- The mapping rounds gave the top 1,708 more cells (T1 against T2), and its
  global placement took 29 minutes instead of 8. Where the time went was
  not traced.
- Commit 54e8079 was placed from synthesis on a private checkout with the
  committed flow, and gave the figures of T3 to the picosecond. Its chains
  were then stitched again with the scan stage of commit e8aa0d3, which
  renames the tie net left on the first stages, and placed again, with the
  same figures.

4. Worst paths of the final placement
=====================================

The 581 endpoints of commit 54e8079's placement that miss by more than
50 ps fall into the following classes, read with ``report_checks`` per
endpoint from the placed database.

============================================================  =========  ==========
Start and end                                                 Endpoints  Worst (ps)
============================================================  =========  ==========
``u_slice2``'s grants into steering and requests              282        -399.3
insert registers into the slices                              13         -308.0
requests into the slices                                      34         -272.9
``u_slice2``'s summaries into steering and requests           6          -208.9
write-queue counts into counts, heads and insert registers    32         -204.6
core, port and slice reset registers                          35         -190.3
scan inputs and outputs                                       9          -170.5
write-queue heads into banks                                  75         -135.0
APB command word into the configuration registers             77         -131.9
configuration address into ``u_slice2``                       1          -132.6
return descriptors into grant port registers                  17         -129.7
============================================================  =========  ==========

All steering, both strips' copies, was placed in the east end block
(x from 325 to 418 um), beside the APB block, rather than in the strips.
``u_slice2`` sits at the south-west corner of the cluster, so its grants
reach steering and its requests come back across the die. The write queues
of the east slices (1 and 3) were placed mostly in the west block, beside
dispatch, so their inserts run across the die to the east slices' pins::

    Startpoint: u_slice2 (rising edge-triggered flip-flop clocked by clk)
    Endpoint: req_repeat[32]_reg (rising edge-triggered flip-flop clocked by clk)
                                -399.3   slack (VIOLATED)

The placement density of commit 54e8079's top, from
``scripts/layout_picture.tcl`` on the placed database, shows cells in both
channels, where only repair and legalization place them:

.. image:: top_02_place.png

5. Open points
==============

- The top misses -50 ps by 349 ps at placement. Steering and the write
  queues need to stay beside the slices and banks they serve. Global
  placement has no region constraint in this flow, and the placer's own
  pull took both strips' copies of steering to the east end block.
- The top was placed against the views of the routed slice of the frozen
  RTL. The slice of this commit synthesizes smaller (core 144.61 x
  101.25 um), so the next full pass changes the slice outline and the die.
- The changed flow was not run past placement at either level; the tree,
  routes and sign-off of run record "Flow 06: routing over the slices, repair after the tree" are of the
  frozen RTL and the earlier flow.
- The scan changes were checked on the stitched databases of commit
  e8aa0d3 by the floorplan check and by the gate-level scan shift of both
  levels (``scripts/scan_shift.sh``: every chain of the slice and of the
  top shifts exactly its length, 4,157 to 4,218 flops at the top). On
  commit 54e8079 the top's chain 0 had failed that shift (89 of 125 bits
  wrong), because the tie net left on the first stages kept the name
  ``scan_out[0]`` and the written netlist joined it to the port. Sign-off's
  crossings check was not run on the new chains, since the top was not
  routed.
