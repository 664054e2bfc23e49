=======================================================
Flow 06: routing over the slices, repair after the tree
=======================================================

1. Run
======

This pass starts from the placed databases of run record "Flow 05: first full pass on the frozen RTL"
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

5.2 Top
-------

The top's figures are listed in the following table, on the same terms as
the slice's.

===================  ========  ==========  ======  ========  ==========  ==========
Stage                WNS (ps)  TNS (ps)    Hold    Overflow  Violations  Time
===================  ========  ==========  ======  ========  ==========  ==========
tree, setup repair   -904.9    -161,826    -312.4  -         -           4 min
global route         -1,446.2  -534,102    -438.2  5,073     -           12 min
detailed route       -         -           -       -         28,096      58 min
final, extracted     -1,631.3  -1,144,943  -530.0  -         -           2 min
===================  ========  ==========  ======  ========  ==========  ==========

The global route's overflow is 2,527 on M6, 1,303 on M4 and 1,070 on M2,
horizontal, most of it where the channel between ``u_slice0`` and
``u_slice1`` opens into the north strip. Repair on the global route's
parasitics printed no progress over 62,694 nets in 25 minutes and was
stopped; the stage now skips it at both levels. The detailed router's first
pass took 31 minutes at eight threads and left 65,411 violations, and pass
1 left 28,096, where this pass stops it. Of the 24,470 markers in its
report, 10,835 lie over the slices (9,349 of them on M6, V6 and M7), 10,438
in the north strip, 2,110 in the south strip and 1,087 elsewhere. Only 6% of
those over the slices lie within 1 um of the grid's M7 straps, and why the
router left them there was not traced::

    Viol/Layer          M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    Short             1317     80    814     15    814     14    361     17   2228    976   1445
    eolKeepOut        3733      0   1190      0   1758      0    606      0   3342      0   2997

The worst setup path at the global route runs from the register file's
slice read data to the APB acknowledge register, through two wires of 73 and
78 fF that take 555 and 766 ps. The project's own checks on the final
database gave the following.

========================  ============================================  ======
Check                     Figure                                        Result
========================  ============================================  ======
Vt mix                    10.7% SLVT of 60,807 cells                    pass
floorplan and scan        aspect 1.48, channels 9.60 and 9.62 um        pass
clock tree, SS            129.6 to 1,395.2 ps, skew 1,246.4 ps          report
clock tree, FF            77.9 to 1,055.4 ps, skew 966.2 ps             report
grant-loop slack, SS      -849.5 ps against at least 40 ps              fail
========================  ============================================  ======

5.3 Sign-off
------------

Both levels then had a whole ``signoff run`` in both modes at SS, TT and
FF, recorded in ``runs/signoff.csv``. The slice's verdict is SIGNOFF OPEN
with 24 checks passed. Its DRC (on 36 of 176 windows), LVS, routing, IR
drop (0.89% against 1%), power (41.2 mW), equivalence with the synthesized
netlist and the RTL, crossings, gate-level runs of the final netlist and
mutants pass. Three checks are open::

    slack   setup/func/SS: -0.31579 ns (at least 0), rst_n to
            g_core[15].u_picker.pointer_mask[46]_reg/D; 3278 of 12665 endpoints miss
    clocks  slew/func/TT: 70.356 ps (at most 60), u_queues.slot_handle[692]_reg/CLK;
            10 of 6187 pins over
    electrical  port_buffers: 47 ports meet logic with no buffer or pad between

The top's verdict is SIGNOFF OPEN with 17 checks passed, once its
configuration lists its scan lockup latch, its unread APB inputs and the
slices' constant outputs. It passes its bench, mutants, coverage, structure,
placement, grid, power, gate-level runs, corners, parasitics and constraint
checks. It fails on the
route (LVS 476 shorts, DRC, 28,096 router violations), on timing (setup
-1.6313 ns and hold -0.53003 ns at SS, port-register skew 471.2 ps, clock
slew 105.5 ps on 151 pins at TT), on slew at 629 pins, and on IR drop::

    ir      drop/VDD: 25.668 % (at most 2), 180 mV at wire42004 (128.79, 29.97)

Its crossing check finds a scan chain that leaves the APB reset
synchronizer's first stage for the lockup latch. Its macro check finds that
the slice abstract changed after the top was routed, since the routed
slice's obstructions reach 1 um further towards its pin edges. Its
equivalence and RTL checks differ only on 32 slice ``scan_in`` pins that the
chain stitching rewired, which the command cannot be told about, and the
scan shift simulation through every chain passes on the final netlists
(verification plan, section 8.3).

6. Open
=======

* Top tree. The registers behind the write queues' clock gates and the
  ungated registers sit 300 to 400 ps apart, and the slices' clock pins are
  far from both. The tree needs a structure of the project's own before hold
  repair can run at the top.
* Top route. The detailed route was stopped after pass 1 to reach a GDS.
  The global route still overflows by 5,073 where the centre channel meets
  the north strip, and the markers over the slices on M6, V6 and M7 were not
  traced. The top must be routed again against the routed slice's abstract.
* Top IR drop of 25.7% beside ``u_slice2`` in the south strip, not traced.
* Top chains must be stitched again so that none leaves a synchronizer's
  first stage.
* Setup at the slice (-315.8 ps) starts at the reset port and its tree, and
  the grant loop misses by 241.7 ps. The slice's ports are not buffered, and
  10 clock pins are over the slew limit at TT.
* Repair on global-route parasitics is skipped at both levels, because it
  printed no progress in 15 to 25 minutes.
