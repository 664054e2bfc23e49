=====================================================
ECO 03: route of the touched nets in place
=====================================================

1. Stage
========

The ECO route no longer holds the untouched nets as special wiring. The
splice session saves every net's guides, starts an incremental global route
before the first change, clears the wires of the touched nets and ends the
global route. Every net whose pins the splice left as they were then takes
back its saved guides (``flow/reroute.tcl``). The route session reads
``eco_splice.odb`` and runs the detailed route on it, so each net that still
has wires keeps them. Its database is written as ``5_5_route_repair.odb``,
which the base flow's final stage reads. The DEF round trip and the guide
file of run record "ECO 02: layout stage on the routed slice" are gone.

The base was the routed slice of run record "Flow 10: slice pass with the
router's patches kept, route to pass 30" (``6_final.odb``, 71,091 nets,
70,995 of them with wires). All runs below used 4 threads.

2. Splice
=========

The winner search, proof and splice gave the figures of run record "Flow
10", section 5. Each splice took 5.5 to 7 minutes::

    Winner cut proved by SAT over 8077 gates from 1232 registers and ports: every root and split is pick_valid & ~blocked
    Drive: gates in their strongest SLVT size, 8 buffers added
    153 routed nets come down beside the new cells and are routed again
    ECO: 248 cells added, 442 nets touched, 194 routed nets cleared, 289 nets on new guides, base guides restored on 71050 nets

The 248 cells hold the five flops and 8 buffers, and no base cell moved.
Saving and restoring the guides of all 71,091 nets of the base changed none
of them (layer, box and flags compared).

3. Wires kept by the global route
=================================

The first splice ended the incremental global route without
``-allow_congestion``. Where the new routes overflowed a gcell, the global
router removed the wires of every net that crossed it and routed those nets
again. The following table counts the nets with wires in that session.

==============================================  ================
Step                                            Nets with wires
==============================================  ================
base, and after ``-start_incremental``          70,995
touched nets cleared                            69,902
``-end_incremental``                            63,260
``-end_incremental -allow_congestion``          69,902
==============================================  ================

So 6,642 untouched nets (37 of them clock nets) had lost their wires. With
``-allow_congestion`` only the touched nets are without wires, and the
overflow is left to the detailed route. A control on the base with the
scan-enable nets of ``u_queues.count[111]_reg`` and
``u_credit.refill[569]_reg`` reconnected, through the same global route and
restore, read 95 violations after the first detailed pass.

4. Detailed route
=================

Two sets of touched nets were routed. In the first, the base nets whose M2
wires or M1 vias lay within 50 nm of a new cell were cleared too (1,052
nets). In the second only those with an M1 via there were (153 nets). The
following table gives the router's counts.

==================================  =======  ===========================  ==============
Run                                 Nets     Pass                         Violations
==================================  =======  ===========================  ==============
M2 and via crossings cleared        1,341    0, second run                60,113 (15 min)
via crossings cleared               442      0, second run                33,987 (14 min)
                                             1                            23,960
                                             0, third run, at 80%         44,227
via crossings, the two scan-enable  442      0 only                       26,204 (16 min)
nets cleared beforehand
==================================  =======  ===========================  ==============

Each first run stopped in pass 0 on the two scan-enable pins, as in run
record "Flow 10", section 4::

    [ERROR DRT-1231] Pin u_queues.count\[111\]_reg/SE does not have access point
    [ERROR DRT-1231] Pin u_credit.refill\[569\]_reg/SE does not have access point

``reroute_detailed_route`` then cleared those nets and ran the route again in
the same session. The second run of the smaller set stopped in pass 2 on
``group_weight[159]_reg/D`` (net ``_009652_``), and its third run read more
violations than the second. A run again in the same session opens with the
count of the run before (7,785 violations at 10% of pass 0), and the pass-0
route with the two nets cleared beforehand read 26,204, against 33,987
after one such restart.

The report of that pass-0 route holds 24,869 markers with sources. The
following table sorts them by the nets they name.

===================================  ========
Nets named by a marker               Markers
===================================  ========
a rerouted net and a kept net        20,711
a rerouted net alone                 2,046
two rerouted nets                    1,384
a rerouted net and a supply net      656
other                                72
===================================  ========

19,193 of them lie within 5 um of the box of the new cells (30.6 to 90.6
um by 54.8 to 82.9 um). Shorts (10,000) and end-of-line keep-outs (8,333)
lead. No marker lies between two kept nets, so the kept wires are intact.
By the router's own source, its first three passes run in its incremental
mode when the database has routed nets, and every net with wires stays fixed
in them. The touched nets are therefore routed through the loop's area,
whose tracks the kept wires fill, and shorts against those wires remain
until the passes that may rip kept nets up.

5. Not run
==========

The route was stopped each time, so the ECO slice has no routed database.
Fill, extraction, views, GDS, timing, equivalence and the frozen check were
not run on it. A route past pass 3, where the router may move kept wires,
was not measured. Each pass takes 10 to 15 minutes at 4 threads and 20 GB.
Two changes would come first. The nets whose pins have no access point
should be cleared before the route or routed again in a new session, not
in the same one. And the kept nets in the overflowing gcells near the new
cells could be cleared as well, which is the global router's own rip-up
bounded to the new cells' area.

6. Every net routed again
=========================

After this record the ECO route took the method of run record "Flow 12:
route repair with every net routed again" (merge commit 60ecef0). The
splice removes every signal wire, gives the base's guides back to the
71,048 untouched nets, and leaves new guides on the 289 touched nets. A
check session on the spliced database found no net with wires and every
net of two or more pins with guides. The same check failed on the base
database, which still has its wires. The route ran by make beside the
slice's route repair, which needs about 18 GB:

- At 4 threads it was stopped by hand at 80% of pass 0 (39,682 violations,
  17.5 GB), so that the slice's route would keep running.
- At 8 threads, pass 0 ended with 57,976 violations, against 49,662 for
  the route repair. A memory guard stopped it at 20% of pass 1, when less
  than 4 GB of memory was left.

So the ECO slice still has no routed database. Its route needs the machine
to itself.
