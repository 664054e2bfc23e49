=====================================================
Loop 03: slice placed slack, mapping and link buffer
=====================================================

1. Cause
========

The slice of the frozen RTL (commit dfd2b43) placed at -217.0 ps against
the target of -50 ps, with the grant loop at -166.0 ps
(run record "Flow 05: first full pass on the frozen RTL"). Two things stood out on that database:

- The worst paths ran from the grant's queue select through the refill
  pick, the link buffer's address compare, its write select and its
  compaction into the offer valid bits (``alloc_valid``) and the link
  buffer entries, about 40 cells deep.
- Both the loop path and that path were long chains of two-input NAND and
  NOR gates, with 340 to 400 ps of repeaters between them. The mapping was
  one structural pass (``strash; dch; map``), which keeps the depth of the
  generic netlist.

2. Changes tried
================

Each change was placed on a private checkout with the stage scripts run
directly at four threads, from synthesis (or from the power grid for
placement settings) through ``flow/place.tcl``. Slacks are at the slow
corner with placement parasitics, read from
``build/sched_slice/reports/place_timing.txt``; the loop slack is the first
path of its section there.

A. Mapping rounds. The mapping script now runs three rounds of depth
   rewriting (``&syn2``, ``&if -g``, ``&synch2``) and delay mapping to the
   library (``&nf``) after ``&dch``, the steps of the ORFS area script
   (``abc_area.script``), still without ABC's buffering.

B. Global placement without its repair buffers. Timing-driven global
   placement keeps the buffers of a repair made at an overflow of 0.63.
   With ``-keep_resize_below_overflow 0`` they are dropped and the placement
   stage's own repair buffers the final placement.

C. Link buffer compaction by shift (``rtl/slice_lists.sv``). The valid
   entries of the posted link buffer stay packed from entry 0 in age order.
   At most two leave in a cycle, the one that answered a refill read and the
   oldest remaining one once it is written, so each slot takes the entry one
   or two places above it. That shift is now formed from the match bits and
   from entry 0's array directly, beside the write select instead of behind
   it, and the post still selects last. A new assertion holds the packing.

D. Link buffer compare beside the pick. Each entry's address is compared
   with every queue's last handle (192 comparators), and the refill pick
   selects the result, instead of comparing with the picked handle.

E. Net weights. ``-timing_driven_net_weight_max 5`` in global placement.

F. Rotated cross-core select (``rtl/slice_crosspick.sv``). The grant
   vector and the inserted queue's grant taken from the picks by two
   priority-select trees (first valid core at or after the pointer, first
   valid core), beside the winner instead of behind it.

G. Grant select kept (``rtl/slice_grant_select.sv``). The next ready and
   nonzero flags are selected by the grant in a module that stays whole
   until mapping. On the database of "A and C" the mapping had folded the
   select into the count test of the next nonzero flag, so the loop ended
   in four gates after the grant vector (137 ps)::

      17   18.6   24.6   28.8  924.4 ^ place14250/Y (BUFx12f_ASAP7_75t_SL)
       1    0.7   15.2   45.7  970.1 v _070008_/Y (XNOR2x2_ASAP7_75t_L)
       1    0.8   15.3   36.0 1006.1 v _070011_/Y (OA222x2_ASAP7_75t_L)
       1    1.0   16.7   26.7 1032.7 v _070014_/Y (AO21x1_ASAP7_75t_L)
       1    0.6   11.7   28.6 1061.3 v _070015_/Y (OA21x2_ASAP7_75t_L)

   With G the tail is the select and the synchronous reset's gate (71 ps)::

       5    7.6   36.9   38.0  964.2 ^ place14441/Y (BUFx3_ASAP7_75t_L)
       1    0.7    9.6   24.5  988.7 ^ _099929_/Y (AND2x4_ASAP7_75t_SL)
       1    0.8   13.6   15.2 1003.9 ^ _099930_/Y (AO21x1_ASAP7_75t_SL)
       1    3.6   29.0   31.2 1035.2 ^ _067134_/Y (AND2x2_ASAP7_75t_L)

The functions of C and F were compared with the old modules in a private
random simulation: 400,000 cycles of the link buffer (23,879 bypasses, of
which 20,922 with a write, and 69,011 cycles with a full buffer) and
1,000,000 cycles of the cross-core pick, with no difference in any output or
stored entry. A variant of each with one select reversed differed at once.

3. Results
==========

The first row is the placed database of the frozen RTL with the flow of
run record "Flow 06: routing over the slices, repair after the tree". Placed cells are standard cells
other than taps and ties.

========================  ==========  ==========  ============  ===========  ===========  ==========  =====
Change                    Loop slack  Worst       TNS           Cells after  Cells after  Area        SLVT
                          (ps)        slack (ps)  (ps)          synthesis    placement    (um2)       (%)
========================  ==========  ==========  ============  ===========  ===========  ==========  =====
frozen RTL (dfd2b43)      -166.0      -217.0      -159,877      59,936       78,436       10,413      22.8
B                         -264.6      -282.4      -373,010      59,936       63,021       9,431       27.6
A                         -99.8       -133.8      -62,176       55,069       68,880       9,535       10.4
C and D, old mapping      -87.1       -92.3       -63,043       71,050       93,702       11,971      20.5
A, C and D                -110.4      -153.1      -80,075       58,754       72,522       9,972       7.5
A, C, D and E             -110.4      -153.1      -80,075       58,754       72,522       9,972       7.5
A and C                   -113.9      -122.2      -107,861      55,149       68,941       9,531       10.0
A, C and F                -179.1      -206.3      -175,353      56,391       70,458       9,653       6.5
A, C and G                -102.5      -118.4      -107,774      55,210       68,746       9,526       9.7
========================  ==========  ==========  ============  ===========  ===========  ==========  =====

Read from these rows:

- The mapping rounds (A) gained 83 ps of worst slack and 66 ps of loop
  slack, with 8% less area and fewer SLVT cells. They are kept.
- Dropping the placer's buffers (B) lost 65 ps of worst slack and 99 ps of
  loop slack, for 1,000 um2 less area. The flow keeps them at both levels
  (run record "Top 02: placement across the cluster, steering by strip", section 3).
- With the old mapping, C and D together removed the link buffer from the
  worst paths (-92.3 ps), but D cost 11,100 more synthesized cells there and
  3,600 with the mapping rounds, for no gain beside C alone within the
  spread below. C is kept and D is not.
- E changed nothing: the two databases give the same figures to the
  picosecond.
- F, the rotated select, lost 65 ps of loop slack against A and C. Each
  tree node's select fans out to the 49 bits of the pick it passes, and the
  mapping built chains of OA21 gates with a buffer tree behind each select.
  F is not kept.
- G shortened the loop's tail by 66 ps; the whole loop gained 11 ps against
  A and C, because the rest of the path moved as placements do. G is kept,
  since it restores the structure that the loop was designed with.

Changes outside the loop moved the loop slack by 79 ps with the old mapping
(first row against "C and D, old mapping") and by 14 ps with the mapping
rounds (rows A, "A, C and D" and "A and C"), as in
run record "Loop 02: queue state without the current grant", where the mapping and the
placement buffers alone moved it by about 100 ps. Single differences below
that are not judged.

A private session on the database of "A, C and D" ran
``repair_timing -setup -max_passes 200 -repair_tns 100`` after the flow's
own steps (not part of the flow): worst slack -136.2 ps and loop slack
-88.7 ps, with 426 cells swapped to a faster Vt and the SLVT share at 8.1%.
More sizing alone does not reach -50 ps.

4. Trace comparison
===================

``bash tb/run.sh`` passed every run with C and D, with C and F, with C
alone, with C and G, and with commit 54e8079, which adds the top's steering
change of run record "Top 02: placement across the cluster, steering by strip": each compared run matched the reference
model's grant trace cycle for cycle, with the figures unchanged (2,000
enqueues and grants per kcycle sustained, 4,000 backlog grants per kcycle,
pull latency 6 cycles).

5. Final placement
==================

Commit 54e8079 holds A, C and G. It was placed from synthesis on a private
checkout with the stage scripts at four threads, and gave the figures of
the row "A, C and G" to the picosecond: worst slack -118.4 ps, loop slack
-102.5 ps, TNS -107,774 ps, 55,210 cells after synthesis and 68,746 placed,
9,526 um2 and 9.7% SLVT. Its slice core is 144.61 x 101.25 um, against
148.72 x 104.22 um for the frozen RTL, because the floorplan derives it from
the synthesized area at 56%.

The placement density of the slice, from ``scripts/layout_picture.tcl`` on
the placed database:

.. image:: loop_03_place.png

The endpoints that miss by more than 50 ps fall into the following classes,
read with ``report_checks`` per endpoint from the placed database.

=============================================================  =========  ==========
Start and end                                                  Endpoints  Worst (ps)
=============================================================  =========  ==========
insert ports into the link buffer, the offers and the flags    93         -118.4
flags into the grant registers (handle, group, priority)       29         -112.7
reset input into queue and free-list state                     447        -109.2
grant loop, into the flags, pointers and grant select          280        -102.5
credit write address into the credit bits and files            846        -100.0
configuration read                                             16         -99.5
grant queue select into the linked-list arrays                 38         -82.4
=============================================================  =========  ==========

Between the grant loop's flag registers and the pickers the path still
passes about 110 ps of repeaters, and about 170 ps more between the
cross-core pick, the grant vector and the flags::

     3   19.1   47.2   19.0   80.7 v _052112_/Y (INVx5_ASAP7_75t_SL)
     3   11.3   17.4   47.1  127.8 v place24531/Y (BUFx12f_ASAP7_75t_SL)
     5    8.2   21.8   34.2  162.0 v place24528/Y (BUFx4f_ASAP7_75t_SL)
     4    8.6   29.2   29.1  191.1 v place24527/Y (BUFx3_ASAP7_75t_SL)
                               -102.5   slack (VIOLATED)

6. Open points
==============

- The slice misses -50 ps by 68 ps at placement, and the loop is 142 ps
  short of the 40 ps to be kept for the change to the cross-core pick. The
  loop's cells spread over the slice's whole width, because each of the
  16 pickers reads every flag, so each flag crosses the slice to reach
  them. Placing the loop's state and pickers as one cluster was not tried.
- The insert ports reach the link buffer through the inserted queue's
  tests in one cycle, within an input budget of 220 ps, and the reset
  input reaches 447 registers as a synchronous reset; neither budget was
  revisited.
- This RTL and mapping were placed only. The tree, routes, views and
  sign-off of run record "Flow 06: routing over the slices, repair after the tree" are of the frozen RTL,
  and the top of run record "Top 02: placement across the cluster, steering by strip" was placed against those
  views.
- The random comparisons of C and F were private runs and are not part of
  the bench or CI; the bench's trace comparison and the new packing
  assertion stand for C in CI.
