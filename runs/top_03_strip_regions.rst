========================================================
Top 03: placement regions for steering and write queues
========================================================

1. Cause
========

In the placement of run record "Top 02: placement across the cluster, steering by strip" all steering, both
strips' copies, was placed in the east end block, and the write queues of
the east slices in the west end block. A script on the globally placed
database (``4_1_global_place.odb``) followed each steering copy's logic
back from its registers and summed, for every net, the places of the pins
outside it: the copies' outside pins were the four slices' summary, grant
and request pins, spread evenly over both strips. Each copy reads every
slice's summaries and grants, so its pull is balanced between north and
south, and the placer's density spreading took both copies to free space
in the east end block. Nothing in the netlist ties a copy to its strip.

2. Changes
==========

- Floorplan (``flow/sched_top_floorplan.py``, ``flow/floorplan_tools.py``):
  inclusive placement regions. Each strip's region holds that strip's
  steering copy, the request registers of its two slices, and the pull,
  return and grant registers of the eight ports on its edge. A third region,
  the middle of the east end block between its north and south banks, holds
  the write queues and the insert and release registers of slices 1 and 3.
  A region holds its registers and the logic that drives them alone, found
  by following inputs back to registers; logic that drives registers of two
  regions joins neither, and nets of more than 60 loads are not followed.
- Global placement (``flow/global_place.tcl``): the regions are removed once
  global placement has ended. With them kept, the placement stage's
  legalization had not ended after 37 minutes (run T4 below): repair
  buffers join no region, and global placement keeps other cells out of
  the regions' areas.
- Placement (``flow/place.tcl``): timing and electrical repair in two rounds
  (run record "Loop 04: held link post, offers and timing repair rounds"), and the placed timing is
  reported in the functional mode, with ``scan_enable`` and ``test_mode``
  held at 0 as the mode's constraints hold them; the repairs still run with
  both free.

3. Results
==========

Every row was placed on a private checkout with the stage scripts run
directly at four threads, from the floorplan, against the views of the
routed slice of run record "Flow 06: routing over the slices, repair after the tree" and the synthesized
top of commit 54e8079, whose netlist the slice changes of
run record "Loop 04: held link post, offers and timing repair rounds" do not touch. Slacks are at SS
with placement parasitics, from ``build/sched_top/reports/place_timing.txt``.

Rows T4, T6 and T7 are trials that did not reach a placed database.

- T4: regions for the steering copies and request registers alone, over the
  full width of each strip. Global placement put both copies in their
  strips, but pushed 773 pull, return and grant registers of the north
  ports and 764 of the south ports out of the strips into the end blocks:
  it keeps other cells out of a region's area. The placement stage's
  legalization, with the regions kept, had not ended after 37 minutes, and
  the run was stopped.
- T5: the strip regions of section 2, with the port registers, removed
  before the placement stage; one round of repair.
- T6: T5 and a region in the middle of the east end block for the write
  queues and the insert and release registers of slices 1 and 3, with the
  logic that drives them (7,657 cells). The region's overflow stayed at
  2.24, and global placement stopped with GPL-0307 (divergence).
- T7: T6 with the write queues' registers alone in the east region (2,234
  cells). The same divergence, at an overflow of 2.23. The east region is
  not kept.
- T5, two rounds: the placement stage of T5 run again with two rounds of
  repair; this is the committed flow.

=====================  ========  ========  ========  ==========  ===========  ===========  ======  =====
Run                    Loop,     Loop,     Worst     TNS         Cells after  Cells after  Area    SLVT
                       requests  grants    slack     (ps)        synthesis    placement    (um2)   (%)
                       (ps)      (ps)      (ps)
=====================  ========  ========  ========  ==========  ===========  ===========  ======  =====
top_02, final          -272.9    -303.5    -399.3    -90,452     41,199       60,686       87,033  13.7
T5                     15.6      -186.0    -240.4    -76,678     41,199       62,038       87,087  13.1
T5, two rounds         15.3      -154.3    -217.7    -59,756     41,199       62,945       87,232  13.5
=====================  ========  ========  ========  ==========  ===========  ===========  ======  =====

Read from these rows:

- The strip regions took the worst slack from -399.3 to -240.4 ps. The
  request registers now sit beside their slices' request pins, so the loop's
  first half, from the request registers into the slices, meets its budget
  (+15.6 ps, from -272.9). Its second half, from the slices' grants into
  steering, went from -303.5 to -186.0 ps.
- A second round of repair gained another 22.7 ps of worst slack and 22% of
  the negative slack.
- The T5 rows report the functional mode; the top_02 row does not, and its
  scan paths missed by up to 170.5 ps there, short of its worst path.

The placement density of the final row, from ``scripts/layout_picture.tcl``
on the placed database: the strips now hold steering and the ports'
registers, and the east end block is emptier than in
run record "Top 02: placement across the cluster, steering by strip".

.. image:: top_03_place.png

4. Worst paths of the final placement
=====================================

The 624 endpoints of the final row that miss by more than 50 ps fall into
the following classes, read with ``report_checks`` for each endpoint from
the placed database (functional mode).

======================================================  =========  ==========
Start and end                                           Endpoints  Worst (ps)
======================================================  =========  ==========
write-queue heads into the banks of the east slices     295        -217.7
slices' summaries into requests and steering            18         -174.7
slices' grants into requests and steering               242        -150.5
slice reset registers into the slices' ``rst_n``        4          -133.1
core reset register into the strips' registers          24         -112.1
write-queue counts into insert registers                6          -108.7
``pull06_valid`` into a steering copy                   1          -100.2
scan ports into and out of the slices and write queues  11         -83.4
return descriptors into grant port registers            14         -81.2
insert registers into the slices                        6          -79.4
write-queue counts into the queue counts                3          -53.4
======================================================  =========  ==========

The worst path, from ``build/sched_top/reports/place_timing.txt`` of the
final row, runs from write queue 3's head pointer through its entry select
in the west end block and then through 13 repeaters to bank 6 in the east
end block (cells and repeaters of the middle elided)::

    Startpoint: u_enqueue.g_write_queue[3].u_write_queue.head[1]_reg
    Endpoint: u_store.u_bank6.u_macro
         2    8.8   35.4   48.7   48.7 v u_enqueue.g_write_queue[3].u_write_queue.head[1]_reg/QN (SDFHx4_ASAP7_75t_SL)
         ...
         1    1.4   18.8   24.6  631.1 v _60387_/Y (OA21x2_ASAP7_75t_SL)
         1   20.0   23.5   25.4  656.5 v place18817/Y (BUFx6f_ASAP7_75t_SL)
         1   10.5   21.9   81.8  738.3 v wire40449/Y (BUFx12f_ASAP7_75t_R)
         ...
         2   13.2   23.1   23.3 1134.3 v place18814/Y (BUFx6f_ASAP7_75t_SL)
                    18.5    3.4 1137.7 v u_store.u_bank6.u_macro/wd_in[92] (fakeram_256x128)
                                -217.7   slack (VIOLATED)

The write queues of slices 1 and 3 are still placed in the west end block,
so their head entries reach banks 2, 3, 6 and 7 across the die. The grants
and summaries of a slice reach both strips' steering within the cycle; from
a north slice's grant pins to the south strip's copy that is about 400 um.

5. Open points
==============

- The top misses -50 ps by 168 ps at placement. The write queues of the
  east slices need to sit in the east end block; a region there made global
  placement diverge (T6, T7), and no other way was tried.
- The grants' crossing to the far strip is in the plan's loop: steering
  must see every slice's grant within the cycle. The grant path at the top
  has the slice's output budget of 790 ps; it misses by up to 150.5 ps.
- The reset registers (core and per slice) drive both strips and all four
  slices from one place each; replicating them beside their loads was not
  tried.
- The top was placed against the views of the routed slice of the frozen
  RTL. With the regions, global placement took 21 minutes at the top (T5),
  against 29 minutes without them in run record "Top 02: placement across the cluster, steering by strip".
