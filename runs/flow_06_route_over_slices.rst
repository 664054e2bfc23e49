=====================================================
Flow 06: routing over the slices, repair after the tree
=====================================================

1. Run
======

This pass starts from the placed databases of ``runs/flow_05_full_pass.rst``
(frozen RTL, same placement at both levels) and runs the tree, global route,
detailed route, final and stream stages again with the changes below. The
stage scripts were started directly with the command lines of
``mk/backend.mk``, eight threads for the slice and six for the top, and the
top used the views written from the first pass's routed slice
(``flow/write_views.tcl``, one corner a session, extracted parasitics).

2. Top global route over the slices
===================================

2.1 Cause
---------

The first full pass left 76,224 overflow at the top, nearly all of it
vertical, in cells over the slices whose vertical capacity the router gave
as zero. The plan routes the top over the slices on M7, so these cells
should have had M7 tracks. The global router was run again on the top's
tree database with no extra passes (``-congestion_iterations 0``, 19 s each)
to find which layer it had closed:

==================================================  ========  ========  ========
Global route, no extra pass                         M3        M7        Total
==================================================  ========  ========  ========
first-pass settings (M2 to M7)                      125,830   62        142,648
M2 to M6 also closed over the cluster by hand       10,304    137,087   168,836
as above, the top's M7 straps removed               3,378     137,195   159,826
M2 to M8, M8 with no capacity                       914       497       16,460
==================================================  ========  ========  ========

With M2 to M6 closed by hand, the crossing nets moved to M7 and overflowed
there in cells of zero capacity, with or without the straps. The router
closes the highest routing layer wherever a block's obstruction covers the
layer below it (its source, ``extendObstructions``), on the grounds that a
wire there could not reach down. The slice abstracts cover M1 to M6, so M7,
as the top's highest layer, was closed over all four slices, and the
crossings fell onto M3 in its place.

2.2 Fix
-------

``flow/global_route.tcl`` now routes up to a guard layer (M8 at the top)
whose capacity is set to zero, so that M7 is no longer the highest layer and
stays open over the slices. The stage fails if any route guide lands on the
guard layer. The detailed router still runs on M2 to M7. The slice has no
guard, since its memories block nothing above M4.

The tree's root nets carry a double-spacing rule. In the first attempt with
the guard, the router ran 19 extra passes, dropped that rule from one clock
net (GRT-0273) and started its 20 passes again, as it had done eight times
in the first pass. The rule is now taken off every net before the global
route, and the top stops after ten extra passes.

3. Slice tree and repair
========================

In the first pass, setup fell from -263.9 ps before hold repair to -733.9 ps
after it. Hold repair inserted 2,988 buffers beside the scan inputs, and the
legalization that followed, with the placement's one-site padding on every
cell, moved 800 cells by more than 10 um and 257 by more than 40 um. The
worst path then showed single-size cells driving 9 to 15 fF at slews of 150
to 210 ps.

The tree stage now repairs hold first and legalizes without padding, since
the cells already placed keep their padding as gaps. The largest move was
6.1 um. Setup is then repaired by sizing and pin swaps alone
(``-sequence "sizeup,swap"``), which finished ten passes in about 35 minutes at
eight threads, where the full move list had printed no iteration in 19
minutes. The slice's global route then had no overflow after three extra
passes (about three minutes).

===============================  ========  ==========  ======  ========
Slice tree stage                 WNS (ps)  TNS (ps)    Hold    Util.
===============================  ========  ==========  ======  ========
first pass                       -733.9    -631,333    12.6    70%
this pass, before repair         -263.9    -258,636    -42.0   69%
this pass                        -227.0    -130,700    7.5     71%
this pass, global route          -281.0    -274,526    1.9     71%
===============================  ========  ==========  ======  ========

Sizing changed 971 cells' threshold flavour; the tree database stands at
23.4% SLVT (``scripts/check_vt_mix.py``), under the specification's 28%.

4. Top tree
===========

The top's tree was built again against the routed slice's views and then
repaired for setup by sizing alone (-990.1 to -904.9 ps). Its hold is still
missed by 312.4 ps, because the tree is far from balanced. Two trials on the
same placement did not mend it:

* ``clock_tree_synthesis -balance_levels`` gave the same tree and figures.
* ``-no_insertion_delay`` left out the delay chains at the roots, and gave
  -1,173.8 ps setup and -249.7 ps hold before repair.

Taking the 92 delay buffers out of the built tree made both worse (setup
-919.3 ps, hold -320.7 ps). The registers behind the enqueue write queues'
clock gates sit 300 to 400 ps away from the ungated registers in both trees,
so the fix needs a tree of the project's own, which this pass did not
build. Hold repair stays off at the top.

5. Results
==========

5.1 Slice
---------

The slice's figures are listed in the following table. Setup and hold are
the worst over SS and FF, with placement parasitics at the tree, the global
route's parasitics at global route, and extracted parasitics at the final
stage.

===================  ========  ==========  ======  ========  ==========  ==========
Stage                WNS (ps)  TNS (ps)    Hold    Overflow  Violations  Time
===================  ========  ==========  ======  ========  ==========  ==========
tree, repair         -227.0    -130,700    7.5     -         -           47 min
global route         -281.0    -274,526    1.9     0         -           3 min
detailed route       -         -           -       -         0           58 min
final, extracted     -315.8    -389,661    -0.9    -         -           2 min
===================  ========  ==========  ======  ========  ==========  ==========

The detailed router, at eight threads, left 31,904 violations after pass 0,
then 6,817, 5,736, 223, 6 and none after pass 5, where it stopped on its own.
The first pass, from a global route with 1,453 overflow, still had 19,967
after pass 3. Most violations of pass 0 were again end-of-line keep-outs
and shorts on M2::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
    Short                0   3932    129    928     39    534     12     30      2      1
    eolKeepOut           0  10299      0   1845      0   1275      0     18      0      3

The project's own checks on the final database gave the following.

========================  ============================================  ======
Check                     Figure                                        Result
========================  ============================================  ======
Vt mix                    23.4% SLVT of 82,782 cells                    pass
floorplan and scan        utilization 0.559, 8 chains of 774 and 769    pass
clock tree, SS            239.9 to 343.0 ps, skew 63.2 ps               report
clock tree, FF            139.6 to 213.0 ps, skew 51.5 ps               report
grant-loop slack, SS      -241.7 ps against at least 40 ps              fail
========================  ============================================  ======

The slice's views for the top were then written again from this database,
one corner a session.

6. Open
=======
