=====================================================
Top 12: split clock gates and the wire model on the slice of Flow 14
=====================================================

1. Run
======

The top was built on the views of the slice of run record "Flow 14: the
slice from an empty build folder, final from the swap stage", with 8
threads. Against run record "Top 11: steering paths, repeaters and the
wire model" three settings of the top are new in the flow (commit
cf72160):

- the wire model of M4 to M7 for placement and repair
  (``flow/config/sched_top_wire_rc.tcl``), whose content now counts in the
  stage signatures (``scripts/stage_stamp.py``);
- placement repair without a length limit (``place_repair_args {}``);
- clock gates split where their registers spread wide
  (``split_clock_gates`` in ``flow/clock_tree_tools.tcl``, settings
  ``clock_gate_split_distance 100`` um and ``clock_gate_split_minimum``).
  Each part but the first gets a copy of the gate on the same clock,
  enable and test inputs. The gate copies are named after the gate with
  ``_split`` and a number, so the clock tree check's groups take them in.

Synthesis, floorplan, grid, global placement, chains and placement ran by
``make THREADS=8 build/sched_top/5_2_global_route.odb`` with the scripts of
commit 1b201bb. The first tree stage ran by make too; the second tree
stage and the global route ran by hand (section 3).

2. Placement and the first tree
===============================

============================================  ==================  ==================
Figure (SS, placement parasitics)             Top 09 run B        This run
============================================  ==================  ==================
Placement, worst setup                        -200.0 ps           -53.3 ps
Placement, TNS                                -                   -1,272.2 ps
Grant loop, request registers into slices     -                   +5.7 ps
Design area after placement                   -                   82,742 um2
Global placement, elapsed                     -                   31 min
============================================  ==================  ==================

The worst placed paths run from ``u_slice2`` to the steering registers
(``u_steering.g_core[2].g_side[0].presented[2]_reg``, -40.3 ps); the
request registers reach the slices with +5.7 ps. The specification's
placed-slack target for the top is -50 ps, so this placement misses it by
3.3 ps. Placement repair kept 265, 403, 20 and 6 buffers in its rounds,
beside 338 input and 2,124 output buffers at the ports.

The first tree stage, by make, cut each spread gate's registers at the
median (minimum part 16). It split 27 gates into 34 copies, and its branch
balance reported::

   Balance pass 0 on clk: 116 branch roots, latest 1058.0 ps, 115 a step or more earlier
   Balance by branch on clk: 2602 buffers added
   5_1_cts_before_repair: setup WNS -575.4 ps, TNS -45886.9 ps; hold WNS -150.9 ps, TNS -216583.0 ps
   [INFO RSZ-0032] Inserted 12983 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

A probe session (not part of the flow) ran the stage to its branch
balance and listed the branch means. The latest was the copy
``u_return.g_slice[0].u_return_gate.u_icg_split2`` at (121.3, 266.8) um,
1,035.1 ps, and the next 768.3 ps (an enqueue slot gate's copy). A part of
16 registers, cut at the median from registers at both ends of the north
strip, could not be cut again, so its copy stood between them: the class of
run F in "Top 11", section 9.1.

3. The cut at the widest gap
============================

The cut now falls in the widest gap between neighbouring registers along
the longer side of their box, leaving at least the minimum on each part,
and the minimum is 8 (commit 283b536). Make would rebuild the slice from
its tree stage after this change, because the slice's tree stage reads the
same procedure file, although it splits no gate. So the top's tree stage
and global route ran by hand, ``flow/cts.tcl`` and then
``flow/global_route.tcl`` with the environment that make gives them
(8 threads), on the placed database of section 2.

============================================  ==================  ==================  ==================
Tree stage (SS)                               Top 11 F, split     First tree (median) This run (gap)
============================================  ==================  ==================  ==================
Gates split, copies                           4, 4                27, 34              27, 36
Latest branch before the balance              793.1 ps            1,058.0 ps          760.0 ps
Delay cells of the balance                    683                 2,602               868
Setup before repair                           -238.4 ps           -575.4 ps           -286.5 ps
Hold before repair                            -93.3 ps            -150.9 ps           -111.0 ps
Negative hold before repair                   -79,678.5 ps        -216,583.0 ps       -81,316.5 ps
Hold buffers                                  9,381 + 66          12,983, stopped     9,435 + 315
Setup after repair                            -108.6 ps           -                   -135.5 ps
Hold after repair                             +9.9 ps             -                   +9.0 ps
Design area after the stage                   84,166 um2          -                   84,165 um2
============================================  ==================  ==================  ==================

The worst path after the tree runs from ``u_slice2`` to
``req_valid[4]_reg`` (-135.5 ps), a grant output of the slice into the
top's request register.

The global-route stage then read::

   5_2_global_route_before_repair: setup WNS -126.2 ps, TNS -15775.2 ps; hold WNS -3.7 ps, TNS -6.7 ps
   5_2_global_route_incremental: setup WNS -292.8 ps, TNS -37677.9 ps; hold WNS 4.2 ps, TNS 0.0 ps
   5_2_global_route: setup WNS -267.3 ps, TNS -44826.5 ps; hold WNS -14.6 ps, TNS -18.9 ps

Both global routes ended without overflow (1,572,594 um and 1,587,476 um
of wire), and the design area after the stage is 84,494 um2. Before its
repair the stage reads -126.2 ps, 10.6 ps worse than run F with split
gates in "Top 11" (-115.6 ps), and the repair again loses time, here
141 ps (Top 11: from -115.6 ps to -244.8 ps), and leaves hold at
-14.6 ps. The worst paths after the stage run from ``u_slice0`` to the
top's request registers (``req_valid[38]_reg``, -267.3 ps) and to the
steering registers (-266.1 ps). Why the repair on global-route parasitics
loses time was not traced in this run.

4. Not done
===========

- The tree stage and the global route were run by hand, not by make, for
  the reason given in section 3; the top has no stage signatures from its
  tree stage on.
- The first hold repair still adds over 9,000 buffers, as in "Top 11"; the
  cause was not traced.
- The copied gates were not run through the equivalence check.
- The top was not routed in detail, so no extracted figure exists. The
  figures rest on the slice's views, on placement or global-route
  parasitics and on typical-only views of the banks, so they are
  estimates.
