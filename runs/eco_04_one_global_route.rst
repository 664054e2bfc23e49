=====================================================
ECO 04: the ECO slice routed on one global route
=====================================================

1. Stage
========

The ECO route now follows one global route of the whole spliced slice, as
the route repair does since commit 1b201bb: after the splice's incremental
global route ends, the whole design is routed globally again, and no base
guide is given back (commit f470254). The base was the final database of
run record "Flow 14: the slice from an empty build folder, final from the
swap stage", copied to a folder of its own so that make would not rebuild
it (``make THREADS=8 ECO_BASE=<copy> eco-slice-final``, then
``eco-slice-logic`` and ``signoff run signoff/sched_slice_eco.toml -D
base=<copy> -j 6``), at commit 76f6bcc.

2. Splice
=========

On this base the first splice stopped before the winner proof::

   Error: the winner roots are not one net a core: {... 8: ['net27992', '_021206_'], ...}

Core 8's winner gate (``_064393_``, OA211x2) had a clone from the base's
repair (``clone28014``), whose inputs are the same terms with two pins
swapped and one through a repair buffer (``rebuffer28026``). Both nets
therefore carry the winner and read no other winner net. The splice now
moves a clone's loads to its original's net and removes the clone, and any
buffer that fed only the clone (commit 76f6bcc). The winner cut's proof
then covers the merged root, and the sign-off equivalence the merge. The
second run gave::

   Cloned winner gates and their own buffers removed: clone28014 rebuffer28026
   Round robin: 8019 gates, 193 nets around the roots, 4 gates of split winners, 8 pins moved
   Winner cut proved by SAT over 8023 gates from 1232 registers and ports: every root and split is pick_valid & ~blocked
   ECO: 248 cells added, wires removed from 70984 nets, 289 nets touched, 28882 nets on the base's guides after the global route

So 41% of the nets kept their base guides after the new global route.

3. Route
========

The route ran beside another slice's flow (run record "Loop 08"), with 8
threads each, and took 2 h 32 min (peak 22.3 GB). Its violations after
each pass were::

   0 43278  1 18367  2 19147  3 3969  4 2143  5 1435  6 900  7 804  8 705
   9 499  10 269  11 234  12 234  13 177  14 169  15 169  16 132  17 132
   18 104  19 79  20 68  21 42  22 23  23 to 25 22  26 21  27 21  28 to 30 6

Through pass 2 the counts equal those of a first route of the base
placement (42,880, 18,386 and 19,050 in "Flow 14"), and with the old
guides the ECO route had read 57,976 after pass 0 (run record "ECO 03:
route of the touched nets in place", section 6). From pass 4 on the route
is slower than the base's first route, which was clean after pass 16. The
six violations left (two shorts on M2, two cut spacings on V4 and two M3
spacings against the supply) all lie within x 68.6 to 74.2 um and y 68.3
to 69.2 um, among the new cells.

4. Results
==========

The final stage's report gives, with extracted parasitics:

============================  ===================  ===================
Figure                        Base (Flow 14)       ECO slice
============================  ===================  ===================
Setup, func, SS               -62.5 ps             -566.6 ps
Setup TNS, func, SS           -3,354 ps            -173,169.5 ps
Setup, func, FF               +57.5 ps             -22.6 ps
Hold, worst corner            -0.6 ps (FF)         -1.3 ps (FF)
Design area                   9,978 um2            10,016 um2
Cells added, moved (frozen)   -                    248, 0 (limit 400)
============================  ===================  ===================

The worst path runs from ``g_core[0].u_picker.stage2_queue[6]_reg``
through the picker and core 0's pick-valid bit (1,099.8 ps) into the
refused-core logic, which hands the winner back to the base's round robin
at 1,405.4 ps, and on into ``queue_nonzero[44]_reg`` at 1,794.2 ps. The
override thus takes 306 ps inside the grant loop, where the specification
keeps 40 ps of loop slack for the change (section 9.4). A repeater on the
stage register's output also reads 208.7 ps on the new route.

``make eco-slice-logic`` passed the frozen-layout check (248 cells added,
none moved, within the limit of 400), but equivalence failed::

   fail registers: 456 of 5725 registers' next states differ from the synthesised netlist

The registers that differ are the grant registers and the loop's state
(queue flags, picker pointers and credits), so the spliced winner differs
from the patched RTL's in some states. The splice's own checks passed: the
simulation of every register input against the base with the pointer
moved (4,096 patterns) and the SAT proof of the cut. The counterexample of
the equivalence run was not traced, so whether the cause is the pick-valid
nets found by simulation, the split winners or the clone merge is not
known. On the slice of run record "Flow 07" the splice passed equivalence
(run record "ECO 02: layout stage on the routed slice").

The whole sign-off run (``signoff run signoff/sched_slice_eco.toml -D
base=<copy> -j 6``) ended SIGNOFF FAIL with 20 checks passed, among them
the frozen layout, DRC, the bench on the patched RTL, coverage and
mutants. Gate-level simulation confirms that the spliced netlist is wrong:
every ECO workload grants a wrong core on the final netlist, for example::

   BENCH FAIL sustained: cycle 231 (trace cycle 57), delivered cycle 57 core 1 port 1 event 47,
   trace expects cycle 57 core 15 port 1 event 47 (slice 2 queue 116)

The power and IR checks could not run their workload for the same reason.
Slack fails as above (567 endpoints at SS, 290 at TT and 10 at FF), slew
on 244 pins at SS (worst 606.4 ps), with no electrical repair after the
route, and LVS on the two shorts of the route. Each of these stands in
``signoff/pending`` under ``sched_slice_eco``.

5. Not done
===========

The cause of the wrong winner logic, which gate simulation, equivalence
and the RTL check all show, was not traced. The override's depth
in the loop was not reduced; a one-hot record of the refused core would
take the decode off the path, which the patch does not do. The six route
violations were not repaired.
