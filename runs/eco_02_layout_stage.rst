=====================================================
ECO 02: layout stage on the routed slice
=====================================================

1. Stage
========

The ECO revision's layout change is the stage ``make eco-slice-final``. It
reads the routed base slice from ``ECO_BASE`` (``build/sched_slice`` by
default) and writes the ECO slice to ``build/sched_slice_eco``. Its steps
are listed in the following table.

=====================  ==============================================================
Script                 Step
=====================  ==============================================================
``eco_delta.py``       refused-core logic cut from the patched cross-core pick
``eco_synth.tcl``      that logic mapped alone with the flow's synthesis settings
``eco_slice.py``       winner nets found and proved, splice, sizing, placement,
                       clock leaves, scan link, touched nets cleared
``eco_route.py``       touched nets routed with every other net held
``eco_join.tcl``       routed nets joined to the base database
``final.tcl`` and      fill, extraction, netlists, reports, views and GDS, run
the other final        unchanged from ``build/eco_root``, whose
scripts                ``build/sched_slice`` is the ECO folder
=====================  ==============================================================

The development base was the routed slice of run record "Flow 07: slice
full pass by make, scan links and hold" (RTL of commit 90a346e), copied into
the build folder. The patch applies to that RTL unchanged, and the cut
module is the same as from the current RTL. For the checks below,
``build/eco/rtl`` held that RTL with the patch applied.

2. Winner nets
==============

The crosspick is flattened, so no net carries the name ``winner``. The
stage simulates the 4,647 gates reached from the sixteen
``g_core[c].u_picker.pick_valid`` nets and the sixteen
``u_crosspick.pointer_mask[c]_reg`` flops with 4,096 random patterns, and
compares every net with the round robin of the specification. Of the 442
gates whose whole fan-in lies in those 32 signals, exactly one net a core
equals ``pick_valid & ~blocked`` and is driven by a gate that reads no such
net. These roots are the pickers' ``won`` inputs
(``g_core[c].u_picker.won``), and the buffers behind them carry the winner
to its loads.

The mapping also folded the winner of cores 0 and 7 into 52 gates as two
pins of one AND term (``pick_valid[0]`` with ``~blocked[0]``, and an
equivalent pair for core 7), which bypass the roots. The stage finds them
by checking every gate that reads the round robin against the base round
robin fed with the masked pick-valid vector, and moves both pins of each
pair to the winner net (104 pins). Yosys then proves by SAT that each root
and each pair is ``pick_valid & ~blocked`` of its core::

    Winner roots: 2:g_core\[2\].u_picker.won 5:g_core\[5\].u_picker.won ...
    Round robin: 442 gates, 382 nets on the pointer, 723 gates beyond it checked, 104 pins of split winners moved
    Winner cut proved by SAT: every root and split pair is pick_valid & ~blocked

3. Splice and placement
=======================

The cut logic maps to 239 cells (25.9 um2), five of them SDFHx1 flops named
after the patched RTL's registers (``u_crosspick.refused_core[0]_reg`` to
``[3]``, ``u_crosspick.refused_valid_reg``). Each root's former driver now
drives ``eco_winner_base[c]``, and the new select drives the root. The new
gates take their strongest SLVT size, and 15 buffers split the nets of more
than eight loads, so 254 cells are added. They start at the centre of their
connected cells and are legalized by ``detailed_placement`` with every base
cell locked and one site of padding, so no base cell moves. The largest
displacement of a new cell from its start was 18.3 um.

The flops take the nearest clock leaf net by sink distance, with no new
clock buffer. All five joined ``clknet_leaf_221_clk_regs``, which now has 16
sinks. The scan link from ``g_core[7].u_picker.pointer_mask[24]_reg``
to ``[25]`` now passes the five flops, so that chain is five flops longer
and its inversion count changes.

4. Route
========

The stage clears the wires of 1,290 touched nets. 301 are new or changed,
and 989 are base nets whose M1 or M2 wires, or whose vias down to M1, cross
a new cell. No route of these nets came out clean in this session. The
runs below were made with the first splice (239 cells, 1,349 touched nets
of which 1,062 crossed new cells, vias on every layer counted), at two
threads.

==========================================  ============  ==================
Route                                       Iteration     Violations
==========================================  ============  ==================
in place, every net free, incremental GRT   0, at 40%     10,194, then
                                                          DRT-1231 after 9 min
touched nets only, held nets as special     0             28,185 (18 min)
wires, new global route
the same, crossing nets on the base's       0             20,179 (18 min)
guides                                      1             17,082 (19 min)
==========================================  ============  ==================

The first run stopped on ``[ERROR DRT-1231] Pin credit\[753\]_reg/SE does
not have access point``, at a cell 5 um from any new cell whose net had
not been touched. In the second, the global router gave the touched nets
7.3% of M2, because it does not count special wires, so the guides ran
through full gcells. The base's guides for the crossing nets cut the first
pass's violations by 28%. The third run's report after iteration 1 held
6,728 shorts, 6,493 end-of-line keep-out and 1,295 spacing violations,
about half of them between two rerouted nets and none between two held
nets. The nets were rerouted into the loop's own area, where the base
route leaves few free tracks, and at about 19 minutes an iteration the
route was stopped. The stage therefore has no routed ECO database yet,
and fill, extraction, views and GDS of the ECO slice were not run.

5. Equivalence and frozen layout
================================

For the logic checks, the spliced database before route was given fill
and placed as ``build/sched_slice_eco/6_final.odb`` by hand. The netlist for
equivalence is the patched RTL synthesized whole by ``flow/synth.tcl``
(6,236 flops). The run was::

    signoff run signoff/sched_slice_eco.toml -D base=build/base_pass1 \
      --only lock,design,equiv,frozen -j 2 --out build/signoff/slice_eco_logic

Both splices passed. On the first it reported::

    PASS  design       14 of 14 items passed, 50 s
    PASS  frozen       6 of 6 items passed, 73 s
            note: clock_tree: frozen.except allows 5 changes
    PASS  equiv        6 of 6 items passed, 203 s
            note: compared only with scan_enable = 0, test_mode = 0

Equivalence proved 6,251 registers' next states, clocks and resets, 120
outputs and 378 macro inputs, and ``points.txt`` was empty. The frozen
check kept the ports, pins, pin order, outline and clock tree, with the
five new flops as the only clock-tree change. ``flow/eco_cell_count.py``
read its figures and passed. Its bad case (``make eco-cell-count-bad``, a
frozen check of 420 cells) failed as it must.

The following table gives the frozen check's figures. Nets rerouted are
the touched nets whose wires the stage cleared, since neither database was
routed.

============================  ============  ===================
Frozen figure                 First splice  Sized and buffered
============================  ============  ===================
cells_added                   239           254
cells_moved                   0             0
cells_removed                 0             0
cells_resized                 0             0
nets_rerouted                 828           1,036
equiv (6,251 registers)       pass, 203 s   pass, 199 s
============================  ============  ===================

6. Loop timing
==============

The grant-loop slack was read by ``scripts/check_loop_slack.tcl`` at SS on
placement estimates, for the base and the spliced database alike, because
the ECO slice is not routed. The routed base reads -130.5 ps on extracted
parasitics (run record "Flow 07").

==========================================  ===========
Database                                    Loop (ps)
==========================================  ===========
base, routed, extracted                     -130.5
base, placement estimates                   -59.1
first splice, placement estimates           -440.2
sized and buffered, placement estimates     -290.6
==========================================  ===========

The worst path runs from the picker's pick-valid into the override's
``override_any`` term, which the standalone mapping built four gates deep
and which fans out to all sixteen select gates, and then through the
winner's base buffer tree. In the RTL the term lies in parallel with the
round robin's own ``blocked`` term. The mapping of the cut logic knows
nothing of the pick-valid bits' late arrival (about 515 ps), so the ECO
costs about 230 ps of loop slack as spliced.

7. Current base
===============

The slice of commit 517f458 was still in detailed route when this record
was written, so its global-route database (``5_2_global_route.odb``, the
same netlist as its final database) stood in for the base. In that netlist
no net keeps the name ``pick_valid``, because the pickers have been mapped
with the loop since commit 9d7abf0. The stage now finds each pick-valid net
by its function in a simulation of the whole block, with the pointer flops
held to masks as the flops hold them: with the pointer at core c, the
winner that the grant register loads is core c's pick-valid bit. It found
one net a core (``_021173_`` for core 0, and so on)::

    Pick-valid nets by function: _021173_ _020397_ _020347_ _021088_ ...
    Error: the winner roots are not one net a core: {}

The stage then stops, because the round robin has no closed cut there.
Each winner's root gate also reads part of its picker's request and level
logic (core 0's root ``_021197_`` is an OA21 of two such nets and a copy of
the pick-valid bit), so no gate between the pick-valid nets and the roots
holds the whole round robin. A trial copy of the stage, not committed, took
the roots from the same whole-block simulation (one a core) and spliced
there with no further analysis. It added 247 cells, and the frozen check
passed, but equivalence failed::

    FAIL  equiv        5 of 6 items passed, 42 s
            fail registers: 456 of 5725 registers' next states differ from the synthesised netlist

The 456 registers are the pickers' pointers, queue flags and stage-1 queue
and core, the cross-core pointer and the grant fields. The pickers' own
next state reads the winner through gates that bypass the roots, as the
split winners of section 2 did on the pass-1 netlist, but through deeper
logic than one pair of pins. The stage therefore runs on the pass-1 slice
only. For the current netlist its bypass analysis must follow the pointer
cone from the flops, and its proof must cut at the flops.

8. Not run and open
===================

* A clean detailed route of the touched nets (section 4), and so fill,
  extraction, views, GDS and every timing figure on extracted parasitics.
* The ECO top's stream and timing on the ECO slice's views.
* Shift-mode hold on the five new scan links, the scan shift simulation
  and the chain-length check on the ECO slice.
* The stage on the current base (section 7), and on that base's final
  database.
* The sizing is a rule of thumb (strongest SLVT size, buffers above eight
  loads), not a timing repair, and the loop misses by 231.5 ps more than
  the base on estimates.
