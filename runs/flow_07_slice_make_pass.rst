=====================================================
Flow 07: slice full pass by make, scan links and hold
=====================================================

1. Run
======

This pass takes the slice from synthesis to its views with ``make
slice-final`` at commit 6f70fed, eight threads, on an empty build folder, so
every stage ran on the content signatures of run record "Make 01: stage
reruns by content". It holds the RTL changes of commits 474b497 (credit
write-back) and 21dee31 (reset distribution), and the flow changes of
commit c223bd3, whose causes are given in section 2. The grant handle
select of run record "Loop 04" is unchanged in this pass.

2. Causes found before the pass
===============================

2.1 Hold buffers on scan links
------------------------------

The first full pass put 2,988 hold buffers into the slice and took it from
56% to 70% (run record "Flow 06"). Each hold buffer of that database was
followed to the pins it feeds:

=============================  =======
Pins behind the hold buffers   Pins
=============================  =======
scan inputs (SI)               2,884
logic inputs                   about 330
flip-flop D and SE inputs      105
memory inputs                  7
=============================  =======

The chains had been stitched by location before the tree, in bands of ten
rows, so a link often joined flops of two clock leaves. The placed slice of
commit 614f9ee (run record "Loop 04") was taken through the tree stage with
each scan run relinked leaf by leaf after the tree (``flow/scan_reorder.tcl``):

.. code-block:: text

   Scan links reordered in 14 runs: 10414 um and 2829 leaf crossings before, 13205 um and 793 after
   5_1_cts_before_repair: setup WNS -175.1 ps, TNS -56149.6 ps; hold WNS -49.3 ps, TNS -1254.4 ps
   [INFO RSZ-0046] Found 2159 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1638 hold buffers.

Still 1,845 of the database's 1,947 hold buffers fed scan inputs, within a
leaf as well as across leaves. With 10 ps of hold uncertainty in the
constraints and a repair margin of 15 ps, the fast corner's clock-to-output
of a scan flip-flop (about 29 ps) cannot cover a link's hold time even at
zero skew. The margin was cut to 6 ps, which covers the 4 to 6 ps by which
flat timing reads hold inside a block worse than the block alone.

One hold buffer of that run stood on the worst setup path of the global
route (``hold27654``, 42.7 ps, on the output of a credit write-back
register that also feeds a scan input): hold repair buffers a driver's
whole net when one of its loads is a scan input.

2.2 Memory clock pins
---------------------

The slice's 70.4 ps clock slew at TT in the first pass was on one leaf net
(``clknet_leaf_376_clk_regs``, a BUFx12 with 11 flip-flops and a dummy
load), to which the tree stage had added both clock pins of a register
file (25 fF each). Each memory now has a leaf buffer of its own, fed from
the net that feeds its nearest leaf buffer:

.. code-block:: text

   u_credit.g_file\[0\].u_counters.u_regfile: 2 clock pins on clkbuf_u_credit_g_file_0__u_counters_u_regfile, fed from clknet_6_40__leaf_clk_regs (13.0 um away)
   u_lists.g_array\[0\].u_array.u_ram: 1 clock pins on clkbuf_u_lists_g_array_0__u_array_u_ram, fed from clknet_6_42__leaf_clk_regs (7.9 um away)

2.3 Loss from the tree to the global route
------------------------------------------

In the same trial the tree stage ended at -77.2 ps and the global route at
-114.2 ps (TNS -15,831 to -105,493 ps), with no overflow at 68%
utilization. The worst paths at global route ran from the credit
write-back's stage-2 core register through a select of that core's refill
bits, the counter's decrement and test, and one buffered net to all 768
credit bits, whose far loads lay 100 to 120 ps of wire away. Commit
474b497 gives each core its own refill test and credit decision, so each
credit net has 48 loads. The second class was ``rst_n`` through a chain of
eight repair buffers (80 ps each) to the free set, which commit 21dee31
replaces by a reset register per unit.

3. Results
==========

The stages ran from 20:59 to 23:25 (2 h 26 min): placement with its six
repair rounds 43 minutes, the tree stage 22, the global route 2, the
detailed route 69 (13 passes, 39,704 violations after the first and none
after the last), the final stage, stream, views and reports 8. The figures
are listed in the following table, against the slice of commit 614f9ee
(run record "Loop 04: held link post, offers and timing repair rounds",
placed only) and the first routed slice (run record "Flow 06").

============================  =================  ============  ================
Figure (SS unless named)      Flow 06 (dfd2b43)  Loop 04       This pass
============================  =================  ============  ================
cells after synthesis         59,932             54,991        53,964
placed setup WNS / TNS (ps)   -217.0 / -159,877  -50.8 / -745  -26.8 / -300.9
placed grant loop (ps)        -                  -24.2         -15.7
hold endpoints before repair  -                  -             225
hold buffers                  2,988              -             212
tree stage WNS / TNS (ps)     -                  -             -63.3 / -2,155.6
global route WNS / TNS (ps)   -                  -             -96.6 / -15,183
global-route overflow         0                  -             0
utilization after the route   70%                -             66%
detailed-route violations     0                  -             0
extracted setup WNS (ps)      -315.8             -             -130.5
extracted setup TNS (ps)      -388,500           -             -32,601
extracted hold, SS / FF (ps)  -0.9 / 0.4         -             9.0 / 2.3
grant-loop slack, extracted   -241.7             -             -126.2
clock slew at TT (ps)         70.4               -             passes
die area (um2)                16,611             -             15,626
============================  =================  ============  ================

The worst extracted path runs from ``queue_nonzero[24]_reg`` through the
picks, the cross-core select and the select of the granted queue's head
into ``grant_handle[8]_reg`` (-130.5 ps), with the launching register's
clock 35 ps later than the capturing one's:

.. code-block:: text

                         293.4  293.4   clock network delay (propagated)
     8   31.9   13.9   26.2  392.5 v place20977/Y (BUFx12f_ASAP7_75t_SL)
     3    3.9   19.2   87.7  480.2 v place20976/Y (BUFx6f_ASAP7_75t_SL)
    24   28.2   47.0   46.9  953.7 v place13512/Y (BUFx6f_ASAP7_75t_SL)
     1    6.0   40.8   74.1 1027.8 v _52181_/Y (AO222x2_ASAP7_75t_SL)
                         258.2 1258.2   clock network delay (propagated)
                         -130.5   slack (VIOLATED)

The placed slack was lost in three steps: 36 ps to the tree (skew between
the launching and capturing leaves), 33 ps to the global route and 34 ps
to the extracted route. In the tree stage the worst path also carried a
100 um scan link on ``grant_core_select[5]_reg``'s output (26 fF), left by
the nearest-first relinking of that commit; commit 2968478 relinks within
windows of 16 stitched flops, which keeps every link within the stitched
length (28.8 um), at 1,486 leaf crossings instead of 789 (the pass's
placement, tree only).

The whole sign-off run of the slice on this database (``signoff run
signoff/sched_slice.toml --record`` at commit cb5ec60, which wrote
``runs/signoff.csv``) ended SIGNOFF OPEN. It passed 26 checks, among them
bench, mutants, coverage, gate-level simulation, equivalence, DRC, LVS,
power, IR drop (0.65%), clocks, placement, macros and the die-area goal. A
run at commit 90a346e before had failed clocks only on its stale pending
row, which nothing failed under. Slack and electrical stay open:

.. code-block:: text

   slack setup/func/SS -0.13054 ns (at least 0), queue_nonzero[24]_reg/QN to grant_handle[8]_reg/D; 860 of 12753 endpoints miss, by 32.5 ns in all
   slack output_setup/func/SS -0.019414 ns (at least 0), grant_handle[7]_reg/QN to grant_handle[7]; 18 of 110 endpoints miss, by 0.09315 ns in all
   electrical slew/func/SS 65 pins over; worst _51672_/A1 0.3526 ns (at most 0.32), _51671_/A 0.3526 ns (at most 0.32)

The port-buffer item passes, and the 47 ports of the first pass meet a
buffer each.

4. Not run or open
==================

- The grant handle select of run record "Loop 04" is still at the tail of
  the pick in this pass; the grant loop misses its 40 ps by 166 ps
  extracted.
- The tree's skew costs the worst paths 35 ps, and the route 67 ps beyond
  the tree stage. Neither was repaired at the route (timing repair on
  global-route parasitics stays off); commit d57bccf turns on electrical
  and hold repair there, for the 65 slew misses, untried.
- The relinking windows of commit 2968478 were judged on link lengths and
  crossings only; their hold buffers have not been counted.
- The top was not built on these views in this pass.
