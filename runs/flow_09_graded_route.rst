=======================================================================
Flow 09: slice route with layer grading and a full reroute after repair
=======================================================================

1. Cause
========

The detailed route of run record "Flow 08: slice pass of the pick fields,
route not done" failed in a band across the middle of the slice, mostly on
M2 to M4 (end-of-line keep-out, shorts and spacing). Its global route had
used 61% of M2 and 54% of M3, while M5 and M6 stayed at 22% and 35%. With
the adjustment at 0.25 on every layer the same placement routed without
violations, but global route read -315.0 ps before repair. On its worst
path a picker's stage-2 queue flag reached its loads through a buffer with
277.0 ps of wire delay on 1.6 fF of pins, so the nets had detoured on the
resistive lower layers.

Two changes follow from that. The adjustment now falls from 0.40 on M2 to
0.05 on M5 and M6, which leaves the upper layers open to the long nets, and
the global router routes the worst 10% of nets first and picks their
layers by resistance (``-critical_nets_percentage 10 -resistance_aware``).

A third cause showed in the trials below. The repair on global-route
parasitics (2 slew buffers and 25 hold buffers, then a legalization) ends
with an incremental route, which cannot move the nets that already lie
around a repaired one. It detoured the repaired nets, and slack fell from
-18.1 to -426.1 ps. The stage now routes the whole design again after the
repair.

2. Trials at global route
=========================

Each trial started from the tree stage's database of run record "Flow 08"
(commit 517f458) and ran the flow's global-route stage by hand at four
threads, with the settings changed as named. The results are given in the
following table. Demand is in global-route edges, wire in um.

==================================  ==========  ==========  =========  =========  ========
Trial                               WNS before  WNS after   M2 demand  M3 demand  wire
                                    repair      repair
==================================  ==========  ==========  =========  =========  ========
0.15 flat (Flow 08)                 -54.8       -53.8       259,886    298,799    714,420
0.25 flat                           -315.0      -440.3      247,988    309,318    759,286
graded                              -106.8      -200.7      194,340    275,043    746,438
graded, critical nets               -18.1       -426.1      188,723    268,894    740,245
0.25 flat, critical nets            -18.3       -676.6      238,412    295,750    747,396
graded, critical nets, reroute      -18.1       -58.0       188,723    268,894    740,245
==================================  ==========  ==========  =========  =========  ========

Every trial ended without overflow. The graded adjustment alone left hold at
-30.8 ps before repair. The last row was taken into the flow (commit
e071de2). Its hold after repair is +5.9 ps.

3. Pass by make
===============

``make slice-final`` at commit e071de2 and eight threads reused every stage
up to the tree from the pass of run record "Flow 08", whose stamps matched,
and started at global route at 15:25 UTC. It gave the trial's figures:
-18.1 ps before repair, -58.0 ps (TNS -5,025.9 ps) and hold +5.9 ps after
the reroute, with no overflow and 748,101 um of wire. Demand after the
reroute is given in the following table.

=====  =======  ======
Layer  Demand   Usage
=====  =======  ======
M2     192,902  66.1%
M3     276,458  59.4%
M4     235,860  60.1%
M5     161,552  33.9%
M6     156,711  46.7%
=====  =======  ======

The detailed route's violations by pass are compared in the following
table with the two flat adjustments on the same placement.

====  ============  ============  ===========
Pass  0.15 flat     0.25 flat     this pass
====  ============  ============  ===========
0     67,652        55,049        43,633
1     34,965        21,357        20,797
2     33,965        20,908        21,195
3     15,660        2,917         5,659
4     11,982        859           2,995
5     9,809         393           1,924
6     8,665         318           1,313
7     7,594         262           1,067
8     not run       209           748
10    not run       87            392
12    not run       14            233
14    not run       13            175
20    not run       not run       47
====  ============  ============  ===========

The flat 0.15 route was stopped after pass 7. The flat 0.25 route ended
clean after pass 16.

4. Route, extraction and sign-off
=================================

The detailed route stopped after pass 20 with 47 violations, and
``make slice-final`` then ran the threshold swaps, fill, extraction and
views (make ended at 17:50 UTC). ``signoff run signoff/sched_slice.toml``
on that build ended ``SIGNOFF FAIL``, with 22 checks passed (among them
equiv, rtl, clocks, ir, power, gatesim, bench, coverage and mutants). The
figures are given in the following table against run record "Flow 07".

==============================  ==================  ==================
Figure (SS unless named)        Flow 07 (90a346e)   This pass (e071de2)
==============================  ==================  ==================
route violations after DRT      0                   47
swap stage before / after (ps)  -130.5 / -130.6     -119.2 / -84.8
extracted setup WNS (ps)        -130.5              -85.1
endpoints missing setup         860 of 12,753       123 of 11,731
hold at FF (ps)                 +0.0                -2.0 on 2 endpoints
pins over slew at SS            65                  117
DRC markers (M2.S.6, M3.S.6)    none                646, 2,373
LVS shorts                      none                4
==============================  ==================  ==================

.. code-block:: text

   fail setup/func/SS: -0.08506 ns (at least 0), insert_priority[0] to post_held_reg/D; 123 of 11731 endpoints miss
   fail output_setup/func/SS: -0.030972 ns, post_held_reg/QN to alloc_valid[0]; 3 of 110 endpoints miss
   fail hold/func/FF: -0.002019 ns, core_mask[48]_reg/QN to credit[244]_reg/SI; 2 of 11731 endpoints miss
   fail rule/M3.S.6: 2373 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (54.96, 58.96) ...
   fail shorts: 4 shorts: VDD to _021631_ to net14715 to net15476, _051091_ to _051093_, ...
   fail gds/wires: 5 wires, vias or pins of the database are missing from the GDS

The corner-spacing markers lie in the band of x 54 to 60 um and y 58 to
65 um, where the route's last violations stood. The worst path is now an
input port's path to ``post_held_reg``, not the grant handle select. The
record check fails because the recorded figures are still those of the
Flow 07 run.

5. Not done
===========

The route is not clean, so routing, DRC and LVS fail. The grant loop's
slack on this route was not measured by the project's own check. The top
was not run on this slice. The reroute after repair costs about four
minutes of global route at the slice.
