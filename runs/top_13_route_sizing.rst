=====================================================
Top 13: setup sizing on the global route
=====================================================

1. Cause
========

In run record "Top 12: split clock gates and the wire model on the slice
of Flow 14" the top's global-route stage read -126.2 ps before its repair
and -292.8 ps after it, on the incremental route. The repair there mends
slew and load and then hold, with no setup step (``route_setup_args
none``). Its log reads::

   [INFO RSZ-0034] Found 828 slew violations.
   [INFO RSZ-0038] Inserted 1027 buffers in 828 nets.
   [INFO RSZ-0032] Inserted 102 hold buffers.

The worst path after it runs from ``u_slice2/grant_core[2]`` through
placement repeaters and four long-wire buffers to
``u_steering.g_core[1].g_side[0].presented[2]_reg``. The last buffer
(``wire33868``, BUFx16f) drives 16 loads and 70.3 fF, and the next gate's
delay, which holds the wire's, is 349.8 ps. The buffers that the slew
repair adds are never sized against setup in this stage.

2. Run
======

The stage ran again by hand on the tree-stage database of "Top 12", in a
copy of that build, with the placement's sizing moves as its setup step
(``route_setup_args`` set to ``repair_setup_args``: ``-sequence
"sizeup,swap" -max_passes 10 -skip_last_gasp``), 7 threads, at commit
76f6bcc plus that setting::

   LEVEL=sched_top SDC_FILE=constraints/sched_top.func.sdc THREADS=7 \
     openroad -no_init -no_splash -exit -threads 7 flow/global_route.tcl

The stage's first route and its repair of slew and hold came out as in
"Top 12" (-126.2 ps before repair, 1,027 buffers, 102 hold buffers). The
sizing step resized 1,910 cells and swapped 88 pins, and read -107.7 ps
before legalization. The following table gives the stage's figures at SS.

=========================================  ==========================  ==========================
Point in the stage                         Top 12                      This run
=========================================  ==========================  ==========================
Before repair                              -126.2 ps, hold -3.7 ps     -126.2 ps, hold -3.7 ps
Incremental route after repair             -292.8 ps, hold 4.2 ps      -174.1 ps, hold 4.7 ps
TNS after the incremental route            -37,677.9 ps                -18,272.4 ps
Whole design routed again                  -267.3 ps, hold -14.6 ps    -368.8 ps, hold -18.1 ps
TNS after the route again                  -44,826.5 ps                -55,065.9 ps
Design area                                84,494 um2                  84,547 um2
=========================================  ==========================  ==========================

No route overflowed. The tables of the first route and of the route again
read no overflow on any layer, and the incremental route wrote no
congestion report.
Legalization moved one cell 115.4 um, as in "Top 12".

3. Result
=========

Sizing takes back 119 ps of the repair's loss on the incremental route, but
routing the whole design again then loses 195 ps, more than in "Top 12".
At the slice the second route lost 47 ps on the spread placement (run
record "Flow 14", section 4). The top's stage now keeps the incremental
route (``route_again_after_repair 0``) and sizes for setup after the slew
repair. At commit 12e2044 the stage, run again by hand in the same way on
the same database, ended at -174.1 ps (TNS -18,272.4 ps) and hold +4.7 ps.
The slice keeps the route again, because the build that kept its
incremental route left one route violation.

After the incremental route the worst path runs from
``u_slice2/grant_core[1]`` to ``req_valid[2]_reg``. It passes five
long-wire buffers, and the last of them (``wire33869``) drives 13 loads and
68.0 fF, with 274.1 ps in the next gate's delay. Why the repair leaves one
long net of that load after a chain of buffers was not traced.

4. Not done
===========

The stage ran by hand, not by make, both times, since make would first rebuild the
slice from its tree stage. The tree stage, the detailed route and the
sign-off were not run on it. Why the second route loses time at both levels
was not traced; the route after repair used the same settings as the first
route (critical nets first, by wire resistance).
