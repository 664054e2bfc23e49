=====================================================
Flow 11: repair on the routed slice, route kept
=====================================================

1. Cause
========

The repair stage of run record "Flow 10: slice pass with the router's
patches kept, route to pass 30" (section 4) fixed slew and hold on its
estimates, but its detailed route read 21,674 violations at 30% of pass 0,
which is a full route of the slice. Four probes on the routed slice of
"Flow 10" (commit 5253f2e, eight threads) found two causes.

- Guides. A session that reads the routed database and runs
  ``detailed_route`` with the wires of 13 nets removed read 190 violations
  at 40% of pass 0 and 576 after it. The same session with every net's
  guides saved and written back read 194 at 40%. The incremental global
  route of a session that did not route the slice starts from an empty
  grid (demand 0 on every layer) and writes new guides for every net, and
  the router then rips up each wire that leaves its guides.
- Wires. After slew and hold repair and the incremental global route, 1,887
  nets whose pins had not changed had no wires left, beside the 144 nets
  that repair had touched. The route of that database read 9,552
  violations at 30% of pass 0, and a second ``detailed_route`` in the same
  session read 19,116 at 30%.

Each route also stopped in pass 0 on a pin without an access point::

   [ERROR DRT-1231] Pin u_queues.count\[111\]_reg/SE does not have access point
   [ERROR DRT-1231] Pin u_credit.refill\[569\]_reg/SE does not have access point

Removing the wires of those two scan-enable nets let the route go on. A
second ``detailed_route`` in the same session starts from the half-done
pass of the first: its count began at the first run's 9,552.

2. Changes
==========

- ``flow/reroute.tcl`` holds the steps that a change on a routed database
  needs: every net's guides are saved and its wires detached before the
  incremental global route, and both are given back afterwards to every net
  whose pins did not change. The nets in the first route's violations lose
  their wires too, so they are routed again.
- ``flow/route_repair.tcl`` (stage ``5_5_repaired``) repairs slew and load,
  then setup by sizing alone, then hold, on the extraction of the swap
  stage, legalizes only the new and resized cells among locked ones, and
  writes the database to route. The resizer's buffering for setup builds
  its trees from the global route, which such a session does not hold
  (RSZ-0074), so setup repair only sizes and clones.
- ``flow/reroute_route.tcl`` (stage ``5_5_route_repair``) routes the nets
  without wires. A session that stops on DRT-1231 writes the pin's net to a
  list and ends with code 3, and make starts the next session, which
  removes that net's wires before it routes, up to six sessions.

3. Run by make
==============

``make slice-route-repair`` ran on a copy of the build folder of "Flow 10"
at commit 6106e15, eight threads (the stage's files equal those of this
landing). The repairs gave the following lines::

   5_5_route_repair_before: setup WNS -84.9 ps, TNS -2937.6 ps; hold WNS -2.0 ps, TNS -2.0 ps
   5_5_route_repair_before: 117 slew, 0 capacitance and 0 fanout violations
   [INFO RSZ-0038] Inserted 30 buffers in 37 nets.
   [INFO RSZ-0032] Inserted 41 hold buffers.
   Wires returned to 69226 nets, guides of the detailed route to 69322
   Nets to route: 1847, of which 1847 touched by the repairs or in violations
   Cells added 78, resized 545, removed 0; nets rerouted 1847
   5_5_route_repair: setup WNS -47.2 ps, TNS -1139.8 ps; hold WNS 6.0 ps, TNS 0.0 ps
   5_5_route_repair: 32 slew, 0 capacitance and 0 fanout violations

Setup repair by sizing ended at its bound of 600 iterations with the grant
loop (``queue_ready[15]_reg``) and ``post_held_reg`` worst. The figures are
on the swap stage's extraction for unchanged nets and on estimates for the
changed ones. Setup sizing after slew repair left 32 pins over the limit on
those estimates.

The first route session stopped on ``u_queues.count\[111\]_reg/SE`` and
the second went on with that net's wires removed. The route's violations
after each pass are given in the following table.

====  ==========
Pass  Violations
====  ==========
0     25,349
1     10,286
2     8,524
3     5,718
4     4,608
5     4,130
6     3,698
7     3,443
8     3,314
9     3,122
====  ==========

In "Flow 10" the first route read 43,633 after pass 0 and 1,067 after
pass 7. The repair changed 3% of the nets and read 58% of that count after
pass 0, and from pass 5 it fell by 5 to 10% a pass. The likely cause, which has not been traced, is the new and
resized cells: they are legalized among cells whose wires stay, so their
pins and outlines land on wires of nets that keep them, and the router must
move those wires too. A repair of hold and slew alone (144 nets, 65 cells,
4 resized) read about 5,500 after pass 0 and 4,414 after pass 2, in a run
that was stopped.

4. Not done
===========

The route had not converged when this record was written, so the final
stage still reads the swap stage's database and no extracted figure or
sign-off of the repaired slice exists. Removing the wires of the nets that
cross each new or resized cell, before the route, is the next step to try.
