=====================================================
Bench 04: a mutant of the steering copies
=====================================================

1. Run
======

The top's mutant check on the RTL of commit 6c37481, with per-strip
steering views (``signoff run signoff/sched_top.toml --only
lock,design,bench,mutants -j 4``), passed its limits, with 27 of 30 mutants
caught in the draw over all modules and 19 of 20 in the control draw.
Mutant 14 of the draw over all modules survived in the steering view::

    survivor 14 (all): rtl/top_steering_view.sv:29: u_steering.g_core[15].g_side[0].u_view.summary_level[2] stuck at 0 in 'summary_level[other] < summary_level[slice]', in the logic of u_steering.g_core[15].g_side[1].u_view.best (Yosys's $lt, pin A, bit 0 of 2)

The RTL was not changed, so the run below drew the same mutants. The
answer is a third phase of the latency run, whose expected trace the
reference model wrote (``make test-cases``). The bench keeps its twelve runs
and every earlier check.

2. Why the mutant survived
==========================

Each strip holds its own copy of every core's steering. The north copy
drives the requests of slices 0 and 1, the south copy those of slices 2 and
3, and each copy keeps its own requests to all four slices, its pending
count and its tie rotation. Both copies read the same summary nets, so the
mutant names the north view's input although it sits in the south copy.
The check's mutated netlist shows the comparator as the south copy's test
of whether slice 1 is better than slice 0 for core 15, with bit 0 of slice
1's level read as 0. At equal odd levels in slices 0 and 1, the south copy
therefore drops slice 0 from its best slices.

That copy's requests to slices 0 and 1 drive no slice, so the fault shows
only through its own state. At a tie of slices 0 and 1 it steers a fresh
pull to slice 1 instead of 0, which changes no output. It shows when a
repeat meets a change of the summaries: a pull steered to slice 0, while
slice 0 alone shows the best level, is repeated there in the next cycle,
and if slice 1 then shows the same level the south copy finds its
presented slice no longer best and drops the repeat. With no other core
requesting, its rotation then stays where the north copy's advances, and
the next tie of slices in both strips steers the copies to different
slices. No run had core 15 alone in that state, so the copies never parted.

The fault was copied by hand into the comparator of a scratch copy of the
RTL, once in the south copy and once in the north copy, and the bench was
run on each. With the south copy's fault every run passed. With the north
copy's fault, where the dropped slice drives the output, ``backlog`` and
``mixed`` failed.

3. The new phase
================

In the third phase of the latency run, core 15 alone holds one pull at a
time. For each ordered pair of slices at priorities 1 and 3 (24 steps of 40
cycles), the first slice holds the only event when the pull is steered,
and the second shows an event at the same priority in the cycle of the
repeat. The second event is then taken by a pull of its own. The phase
ends on one event at priority 3 in each slice and four pulls, so the first
of them meets a tie of all four slices. Every event is accepted before the
pull that takes it, so the latency figures are unchanged. A check of the
reference model (``make test-model``) requires that all 24 repeats meet
their second slice.

The following table gives the bench with each hand-made fault before and
after the phase.

==================  =======================  ====================================
Fault               Before                   After
==================  =======================  ====================================
none                12 runs pass             12 runs pass
south copy, mutant  12 runs pass             ``latency`` fails: delivery of core
                                             15 missing at trace cycle 1714
north copy          ``backlog``, ``mixed``   ``latency`` also fails at trace
                    fail                     cycle 1714
==================  =======================  ====================================

The phase is not tied to this comparator. In a copy of the reference model
with two steering copies, a fault of either copy's level comparators for
core 15 was tried on every ordered pair of slices, with each bit of the
first input stuck at 0 or 1 (96 faults). The latency run now catches the
48 faults that read a level as better than it is, and before the phase it
caught none of them.

4. Results
==========

The following table gives the top's mutant figures before and after. Both
runs drew the same mutants.

=======  ===========  ===============  =====  =======
Commit   All (of 30)  Control (of 20)  Time   Verdict
=======  ===========  ===============  =====  =======
6c37481  27 (90%)     19 (95%)         904 s  pass
9b0d969  28 (93%)     19 (95%)         801 s  pass
=======  ===========  ===============  =====  =======

The run after the change reported::

    PASS  mutants      2 of 2 items passed, 801 s
    93.333 % (at least 85), 28 of 30 caught (2 others proved equivalent)
    95 % (at least 70), 19 of 20 caught (1 others proved equivalent)

Mutant 14 is caught by ``latency``. The survivors left are mutants 9 and
20 of the draw over all modules and 96 of the control draw, which are
listed in the verification plan, section 9. The bench check passed every
run, and the twelve runs took 10.0 s of simulation together (figure
``rtl_simulation_s``), against 8.9 s before, within the 40 s allowed.

5. Not checked
==============

The phase covers core 15 alone. The same comparators of the other cores
are reached only where the other runs happen to take them. The faults
that read a level as worse than it is need a better level to appear in the
cycle of the repeat, and the phase does not create that. The lock check
did not compare the limits, because the worktree of this run has no lock
folder beside it.
