======================================================
Loop 01: parallel group picks and a decoded core order
======================================================

1. Cause
========

The first placement of the slice at G = 12 missed the grant loop by 800 ps
and the whole slice by 1,091 ps. The loop path ran from ``queue_nonzero``
through the priority pick, a priority-selected choice vector, one round
robin per core and a second round robin across cores, with each result
waiting on the one before it::

    Startpoint: queue_nonzero[20]_reg
    Endpoint: queue_nonzero[25]_reg
        15   15.6   99.8   69.2 1105.0 ^ place15496/Y (BUFx2_ASAP7_75t_L)
                                -800.3   slack (VIOLATED)

The worst path of the slice was not in the loop itself. The link post of an
insert tested the grant of its queue inside a priority chain over all 48
queues, and the posted link buffer then compacted behind it: 16 NAND3 and
NOR3 stages in a row ended at ``u_lists.entry_address[35]_reg`` with
-1,091.2 ps.

2. Change
=========

Each picker now takes the round robin of every priority in parallel from
the flops. The choice vector of a priority is selected by its credit test
ahead of the round robin, and the priority pick only qualifies the four
results. The pick-valid bit is formed from OR reductions of the candidate
and new-round sets, so the cross-core pick starts without waiting for any
group pick.

The cross-core round robin decodes, from its pointer flops, which cores are
ahead of each core. Each winner bit is then its own pick-valid bit and a
single AND-OR over the others, and the winner stays one-hot, ending in one
select stage.

Both outcomes of a queue's handle window are formed before the grant, which
only selects. The link post is an OR over the inserted queue's tests, with
the grant of that queue applied last, and the posted link buffer compacts
first and takes the post as a final select. The round-robin pointers keep
their register names (``g_core*.u_picker.pointer_mask``), since the flow's
loop report finds them by name.

3. Results
==========

Both runs used ``make slice-synth slice-place`` on a private checkout of
commit 1b6b674 (G = 12). The first row is that commit's RTL and the second
row is the same checkout with this change. Slacks are at the slow corner with
placement parasitics, from ``build/sched_slice/reports/place_timing.txt``.
The placed cell count excludes tap cells.

==============  ==========  ==========  ============  ===========  ===========  ==========
RTL             Loop slack  Worst       TNS           Cells after  Cells after  Area
                (ps)        slack (ps)  (ps)          synthesis    placement    (um2)
==============  ==========  ==========  ============  ===========  ===========  ==========
1b6b674         -800.3      -1,091.2    -1,892,030    48,191       62,071       8,578
this change     -488.1      -628.8      -1,190,027    57,229       74,093       9,749
==============  ==========  ==========  ============  ===========  ===========  ==========

The new loop path is led by the pick-valid reduction and the cross-core
AND-OR, which synthesis built from AND5 gates, followed by the grant fan-out
to the queue's next state::

    Startpoint: queue_ready[16]_reg
    Endpoint: queue_nonzero[6]_reg
         2    2.7   52.5   78.6  767.6 ^ _055903_/Y (AND5x1_ASAP7_75t_R)
        43   35.1  152.8  102.8 1247.1 ^ place18703/Y (BUFx3_ASAP7_75t_L)
                                -488.1   slack (VIOLATED)

The worst path of the slice is now the grant handle, a 48-way AND-OR behind
the grant vector (``grant_handle[3]_reg``, -628.8 ps).

4. Trace comparison
===================

``bash tb/run.sh`` passed every run with this RTL, and each compared run
matched the reference model's grant trace cycle for cycle: sustained 6,000
deliveries over 3,300 cycles, backlog 2,048 over 1,604, concentrated 899
over 1,000, stream 400 over 640, starve 300 over 360, newround 237 over
1,140 and latency 32 over 464.

5. Open points
==============

The picker grew from 895 to 1,231 cells, which adds 9,000 cells to the
slice. The synthesis log shows why the new paths still use slow gates: ABC
estimates 10,010 ps for the flattened part of the slice, because the reset
input drives about 2,200 flop inputs without buffering in its delay model,
so every other path is mapped for area. The loop was not timed after clock
tree synthesis or routing.
