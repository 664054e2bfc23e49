======================================================
Flow 03: the top with setup repair and new slice views
======================================================

1. Run
======

``make slice-views top-place check-floorplan-top`` on 4 threads, on the
top RTL of commit 8168483 and the placement stage of commit 1c6d65a (setup
repair, and a second electrical repair after the blockage move), with views
written from the repaired slice of run record "Flow 02: setup repair in the slice's placement stage". The
views, synthesis and placement of the top took 29.3 minutes.

2. Results
==========

The figures before and after are listed in the following table. Both rows
are the whole top at SS with placement parasitics, so paths through the
slice views carry the slices' own internal paths.

==============================================  ==========  ===========  ==========  ==========
Placement                                       Worst (ps)  TNS (ps)     Cells       Area (um2)
==============================================  ==========  ===========  ==========  ==========
flow 01: commit 8aa0644, no setup repair        -1,308.6    -846,308     35,720      81,547
this run                                        -528.3      -38,265      38,010      82,042
==============================================  ==========  ===========  ==========  ==========

The cell counts are those of synthesis, with the eight banks and four
slices. The Vt mix after placement is 47.0% LVT, 40.8% RVT and 12.3% SLVT.

The worst path is now the top's own dispatch path, from the count of the
east write queue of slice 3 to the dispatch copy of that count in the west
block::

    Startpoint: u_enqueue.g_write_queue[3].u_write_queue.count[2]_reg
    Endpoint: u_enqueue.queue_count[14]_reg
                                -528.3   slack (VIOLATED)

The worst paths into the slice views come from the request registers, at
-291.2 ps and better. The floorplan check passes (0 targets missed).

.. image:: top_place.png

3. Open
=======

The top misses the target of -50 ps by 478 ps. The dispatch to the east
write queues crosses the die within one cycle; the top record 01 names the
ways out (repeaters held along a strip, or a register stage in the crossing
with a change of the specification's enqueue timing). Nothing after clock
tree synthesis was run, and hold was not checked.
