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
  violations at 30% of pass 0, and 19,116 in a second run.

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
