==========================
Loop 07: queue flag copies
==========================

1. Cause
========

The slice of run record "Flow 14: the slice from an empty build folder,
final from the swap stage" (commit 1b201bb, eight threads) reads +21.6 ps
of grant-loop slack at placement and -49.8 ps with extracted parasitics,
against at least +40 ps. Each of the 48 ready flags and 48 nonzero flags was
one register that all 16 pickers read, about 32 pins across the slice, so
placement built a tree of buffers on every flag at the start of the loop.
The worst placed loop path of that database reached its first logic gate
after 203 ps, as the following table gives.

====================================================  ============  ==========
Cell                                                  Type          Delay (ps)
====================================================  ============  ==========
``g_core[0].u_picker.queue_nonzero[2]_reg`` (QN)      SDFHx4        51.9
``place26903``                                        BUFx6f        23.1
``place26902``                                        BUFx12f       27.9
``place26901``                                        BUFx12f       68.8
``rebuffer28106``                                     BUFx12f       31.6
====================================================  ============  ==========

About 20 gates followed into ``queue_nonzero[17]_reg/D`` at 917.9 ps,
against 939.6 ps required. The routed worst path is of the same class, with
three placement buffers (166 ps with the clock-to-output) behind
``queue_nonzero[14]_reg``.

2. Changes
==========

The pins along the north edge place the pickers in core order from west to
east (cores 0 to 3 near x = 20 um, 12 to 15 near x = 125 um on the placed
database of commit 4f1ee71), so each flag is copied four times and each copy
serves four adjacent cores. The copies must stay apart in synthesis, since
Yosys merges registers that share their next value.

Commit 4f1ee71 gave each copy its own grant select, a kept module, which
keeps the copies apart. The synthesized netlist holds 192 nonzero and 192
ready flops, named after a picker input of their copy (copy 3 as
``g_core[12].u_picker.queue_nonzero``). Placed, the loop read +22.5 ps,
and its worst path started at copy 3 of queue 2's nonzero flag, placed at
x = 11 um beside its select and the queue's own logic, while its readers
were at x = 120 to 143 um. Four buffers again stood before the first gate::

     2    3.5   24.6   53.7   53.7 v g_core[12].u_picker.queue_nonzero[2]_reg/QN (SDFHx4_ASAP7_75t_L)
     1   28.1   17.2   24.6   78.3 v place28395/Y (BUFx12f_ASAP7_75t_SL)
     6    6.6   19.8   87.9  166.2 v rebuffer30487/Y (BUFx12f_ASAP7_75t_SL)
     1    1.6   11.0   25.1  191.3 v rebuffer30607/Y (BUFx3_ASAP7_75t_L)
     2    1.4    7.9   16.0  207.3 v place28393/Y (BUFx6f_ASAP7_75t_SL)
     1    0.7   19.2   45.1  252.5 v _063917_/Y (OA33x2_ASAP7_75t_L)

The select ties a copy to the queue logic by three nets (the grant, and the
flag with and without it) and to its readers by one, so the placer kept
each copy by its queue. The copies lay 34 um from the mean x of their first
logic loads in x on average, and up to 117 um.

Commit a9ed364 therefore returns to one grant select per flag, and its
output loads the four copies. A copy is a register of its own module
(``slice_flag_register``), kept through mapping (``keep_modules``), and has
no other net. The reset now acts on the flag's two outcomes ahead of the
select, so the select drives the copies' D pins directly and the AND gate of
the synchronous reset leaves the end of the loop. Placed, the copies lay
20 um from their loads in x on average, and up to 66 um. The flops are named
``u_queues.g_copy[k].u_queue_nonzero.flags[q]_reg`` (and ``u_queue_ready``),
which the loop check's patterns ``*queue_nonzero*`` and ``*queue_ready*``
match.

3. Function
===========

``make test-model test-cases test-slice-params`` passed after each commit.
``signoff run signoff/sched_slice.toml --only lock,design,bench,mutants -j
4`` passed on each (out folders ``build/signoff/loop7_function`` and
``loop7_function_2``): design 14 of 14, bench 15 of 15, with the sustained
run matching the reference model's grant trace cycle for cycle and the
figures unchanged (2,000 enqueues and grants per kcycle sustained, 4,000
backlog grants per kcycle, pull latency 6 cycles). The mutant results are
given in the following table.

=======  ===========  ===============  ======================================
Commit   All (of 30)  Control (of 20)  Survivors
=======  ===========  ===============  ======================================
4f1ee71  28           20               the two of run record "Bench 03"
a9ed364  28           20               the two of run record "Bench 03"
=======  ===========  ===============  ======================================

The survivors are linked-list array 0's write enable stuck at 1 and
``g_core[14].u_picker.insert_hit`` stuck at 0, both explained in run record
"Bench 03: mutants of the slice and the phases that answered them". On
a9ed364 a mutant of copy 0 (``u_queue_ready.flags[27]`` stuck at 0) was
caught by the mixed run. Both commits assert that every copy equals copy
0. The bench builds without Verilator's ``--assert``, so on a9ed364 a
private build of ``tb/run.sh``'s testbench with ``--assert`` ran all 12
runs, which passed. The top's ``signoff run signoff/sched_top.toml --only
lock,design,bench,coverage -j 4`` passed on a9ed364 (bench 16 of 16,
coverage 3 of 3).

4. Timing
=========

Both runs were ``make THREADS=7 slice-place`` from synthesis at the commit
named, the first in an empty build folder, read by ``scripts/check_loop_slack.tcl`` on
``4_place.odb`` at seven threads. Slacks are at SS with placement
parasitics. The reference row is the placed database of run record
"Flow 14" at eight threads. The following table gives the figures.

=================  ==========  =====  ======  ======  ===========  ==========  =====
Run                Loop slack  WNS    TNS     Area    Cells after  Synthesis   SLVT
                   (ps)        (ps)   (ps)    (um2)   synthesis    (um2)       (%)
=================  ==========  =====  ======  ======  ===========  ==========  =====
1b201bb, Flow 14   +21.6       -22.2  -34.2   9,954   55,383       8,270       -
4f1ee71            +22.5       -45.3  -75.8   10,065  57,736       8,584       11.1
a9ed364            +20.8       -33.8  -59.7   9,849   56,917       8,516       11.3
=================  ==========  =====  ======  ======  ===========  ==========  =====

The synthesis figures of the reference row are of a synthesis of commit
d2653ae, whose slice RTL and synthesis script are those of 1b201bb. The
worst paths of both runs run from ``post_held_reg`` to the offer outputs
(``alloc_valid[0]`` -45.3 and -33.8 ps, ``alloc_valid[1]`` -30.5 and
-25.9 ps), which the change does not touch. Every other endpoint meets.

The loop slack stays near +20 ps because the placement stage repairs setup
to 20 ps (``place_setup_margin_ps``) and stops there. Before that repair,
on ``4_1_global_place.odb``, the loop read -142.5 ps (4f1ee71) and
-156.7 ps (a9ed364). The gain of a9ed364 shows at the start of the path
and in less repair. The flag reaches its first gate at 131.7 ps against
203 ps, and the placed area exceeds the synthesized area by 1,333 um2
against 1,684 um2. The path's picker gates are still L cells, which the
repair left because the path had met its margin.

The worst loop path of a9ed364 runs from
``u_queues.g_copy[1].u_queue_nonzero.flags[2]_reg`` to
``u_queues.g_copy[1].u_queue_ready.flags[34]_reg``. Its delay is shared out
as in the following table, with the x position of each part.

===============================================  ============  ==========
Part                                             Arrival (ps)  x (um)
===============================================  ============  ==========
flag, clock to output (SDFHx1), two inverters    131.7         41
eligibility, priority pick, pick-valid bit       489.2         47 to 71
cross-core winner (OA211x2)                      548.7         70
winner to cores 0 to 3 (three buffers), AND      658.0         24
partial OR of cores 0 to 3, back to the centre   763.9         22 to 49
grant bit of queue 34 (OR4x2)                    817.7         70
grant select (AND2x4, AO21x2)                    894.6         84
buffer to the copies, D pin                      925.3         84
===============================================  ============  ==========

The data are required at 946.1 ps, so the slack is +20.8 ps. The winner
goes out to the pickers and comes back as the queue's grant bit, 269 ps
from the winner to the grant bit, and is now the largest part of the path.

5. Not done
===========

Neither commit was taken through the clock tree, routing or extraction, so
the loop slack with extracted parasitics, -49.8 ps on the reference, is
not known for this RTL. The reference was placed at eight threads and these
runs at seven, and no run repeated a placement. The top was not placed
with the new slice. The ECO patch still applies (``make eco-rtl``), but the
ECO stage was not run on the new netlist. No change to the grant bit's
round trip was tried.
