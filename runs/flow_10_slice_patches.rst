====================================================================
Flow 10: slice pass with the router's patches kept, route to pass 30
====================================================================

1. Cause
========

The sign-off of run record "Flow 09: slice route with layer grading and a
full reroute after repair" failed DRC with 2,373 M3.S.6 and 646 M2.S.6
corner-spacing markers, and its GDS missed 5 wires of the database. The
threshold-swap stage (``5_4_timing_eco``) extracted parasitics and then
wrote its database from the same session. Extraction drops the detailed
router's patches from the session's database, so the routed slice lost
them before fill and streaming. The final stage already wrote its database
ahead of its own extraction.

The swaps are now decided in the extracting session, which writes them to
``5_4_swaps.txt`` under the database's instance names, and a second
session (``flow/timing_eco_apply.tcl``) applies them to the detailed
route's database and writes ``5_4_timing_eco.odb`` (commits 04407cc and
afae3a7). The first version wrote the timer's names, and the second
session found no instance ``cfg_rdata[10]_reg``, whose database name
escapes the brackets. The detailed route now runs to pass 30, since it was
still falling at pass 20.

2. Pass by make
===============

The build folder was empty, so ``make slice-final slice-gds`` ran every
stage from synthesis at eight threads, starting at 19:12 UTC. Synthesis,
placement, the tree and global route gave the figures of run records
"Flow 08" and "Flow 09" to the tenth of a ps: -28.9 ps placed, -32.6 ps
after the tree, -18.1 ps before and -58.0 ps after repair at global route,
hold +5.9 ps, no overflow. The detailed route took 2 h 24 min and repeated
the violation counts of "Flow 09" pass by pass to pass 20. The following
table gives the counts after selected passes.

====  ==========
Pass  Violations
====  ==========
0     43,633
7     1,067
14    175
20    47
26    41
27    14
30    13
====  ==========

The 13 left are 11 M3 spacing and 2 M3 shorts, each between a signal wire
and the supply's M3 via pads under the M5 straps (x 83.5 and 88.9 um, y 55
to 70 um, and two near x 62 and 78 um).

The swap stage failed on the instance names in this build, so the stages
from the swaps on were run again at commit 5253f2e, which is afae3a7
without the route repair stage of section 4 and equal to ca940f7 in every
file that the slice's stages read. It copied the same detailed route and
kept 2,643 swaps, as before. The final stage reads -85.1 ps (TNS
-2,938.9 ps) and hold +9.5 ps.

3. Sign-off
===========

``signoff run signoff/sched_slice.toml -j 8`` on that build ended SIGNOFF
FAIL with 23 checks passed, among them drc, equiv, rtl, bench, coverage,
mutants, gatesim, power, ir and clocks. Its failing lines are these:

.. code-block:: text

   fail rules/Metal_Spacing/M3: 11 in .../routing/violations.txt: VDD and _050465_ at 62.099 56.430 um, ...
   fail rules/Short/M3: 2 in .../routing/violations.txt: VDD and _021631_ at 78.208 70.470 um, VDD and net15476 at 83.608 58.050 um
   fail shorts: 2 shorts: VDD to _021631_ on M3 at 78.209 70.470 um, VDD to net15476 on M3 at 83.609 58.050 um
   fail setup/func/SS: -0.085115 ns (at least 0), insert_priority[0] to post_held_reg/D; 123 of 11731 endpoints miss
   fail output_setup/func/SS: -0.030972 ns (at least 0), post_held_reg/QN to alloc_valid[0]; 3 of 110 endpoints miss
   fail hold/func/FF: -0.002019 ns (at least 0), core_mask[48]_reg/QN to credit[244]_reg/SI; 2 of 11731 endpoints miss
   fail slew/func/SS: 117 pins over; worst place22234/A 0.3699 ns (at most 0.32)

The record check failed on the figures of run record "Flow 07". They were
renewed from this build by ``signoff run --record --only
size,placement,slack,routing,design,constrained,parasitics,corners``. The results
against "Flow 09" are given in the following table.

=========================  ===================  ===================
Item                       Flow 09 (e071de2)    Flow 10 (5253f2e)
=========================  ===================  ===================
Route violations           47                   13
DRC markers                3,021 in 3 rules     0
Wires missing from GDS     5                    0
Shorts                     4                    2
Setup at SS                -85.1 ps             -85.1 ps
Output alloc_valid         -31.0 ps             -31.0 ps
Hold at FF                 -2.0 ps              -2.0 ps
Pins over slew at SS       117                  117
=========================  ===================  ===================

The grant loop reads -58.3 ps with the extracted parasitics at SS
(``make check-loop-slack``, from ``g_core[0].u_picker.queue_nonzero[1]_reg``
to ``g_core[0].u_picker.queue_ready[15]_reg``), against +40 ps. In "Flow
07" it read -126.2 ps.

4. Route repair stage, withdrawn
================================

A stage for slew, load and hold repair on the routed database was written
and run once (commit a0335ad). It read the swap stage's extraction, since
a new extraction would drop the patches again. On this build it found the
117 slew pins and 40 hold endpoints, inserted 30 buffers and 35 hold
buffers, resized 4 cells and legalized 69 cells (at most 34.6 um), with
hold at +6.0 ps on its estimates. Its detailed route, after an incremental
global route in a new session, assigned every track again and read 21,674
violations at 30% of pass 0, with DRT-1231 on
``u_queues.count[111]_reg/SE``. That is a full route of the slice, about
two and a half hours, so the stage was stopped and withdrawn (commit
ca940f7). The slew and hold misses stay open.

5. ECO stage on the routed base
===============================

``make eco-slice-final`` ran on this build as its base at commit ca940f7.
The winner search of commit d3194e9 found one root per core in 8,075
gates of round robin, with 4 split gates and 8 pins moved, and the SAT
proof passed. The splice added 248 cells and touched 1,341 nets, 1,052 of
them routed nets that crossed the new cells. The route of the touched
nets, with the other 69,996 nets held as special wires, read 38,276,
36,572 and 36,160 violations after passes 0 to 2, nearly all shorts and
end-of-line keep-outs between pairs of held nets, so it was stopped. The
conversion of held wires to special wires is the likely cause, and it has
not been traced.

6. Not done
===========

The 13 route violations at the supply's via pads, the two port paths
around ``post_held_reg``, the grant loop, the 117 slew pins and the two
hold endpoints remain. The top was not built in this pass.
