=====================================================
ECO 01: refused-core override, function runs
=====================================================

1. Change
=========

The ECO revision changes the cross-core pick of each slice. The slice
records the first core that it refused after the winner, as a 4-bit id and
a valid bit, and that core wins the next pick when it has a pick then (the
specification, section 12.1). The base RTL in ``rtl/`` is unchanged. The
change is ``eco/01_refused_core.patch``, which touches ``slice_crosspick``
alone and which ``make eco-rtl`` applies to a copy in ``build/eco/rtl``.
The reference model takes it as a switch (``eco=True``).

The case that calls for it is the second part of the starve run. Cores 1, 4,
8, 11 and 14 hold four pulls each and share groups 0 to 3 of slices 2 and 3.
Their fresh requests follow the steering rotation and settle into a pattern
of four cycles, in which every slice that core 8 requests is granted to a
core that lies between the slice's pointer and core 8 (the specification,
section 12.2). The bench keeps its twelve runs, which the sign-off command
allows at most, so the case is a part of ``+test=starve`` with its own
window and figures and not a run of its own.

2. Runs
=======

Both revisions were run on the whole bench at both levels, with two threads:

* ``signoff run signoff/sched_top.toml --only lock,design,bench -j 2`` and
  the same for ``sched_slice``, on commit 21570fb;
* ``signoff run signoff/sched_top_eco.toml --only lock,design,bench -j 2``
  and the same for ``sched_slice_eco``, on commit 21570fb;
* ``signoff run signoff/sched_top_eco.toml --only
  lock,design,bench,mutants,coverage -j 2`` and ``signoff run
  signoff/sched_slice_eco.toml --only lock,design,bench,mutants -j 2``, on
  commits 21570fb and 9cdc2d5. On 9cdc2d5 the top's run passed coverage and
  then ended during the mutant proofs with no verdict and no report, on a
  machine at a load of 17. The cause was not traced. ``--only
  lock,design,bench,mutants`` was run again on the same commit and passed;
* ``python3 -m pytest -q model/test_model.py``, 83 tests, which run every
  workload with the switch off and on.

The starve run printed, on the base revision::

    trace starve: 900 deliveries matched over 1030 cycles
    FIGURE starve_single_pull_latency_max_cycles 7
    FIGURE starve_refused_descriptors 0
    FIGURE starve_refused_wait_max_cycles 200

and on the ECO revision::

    trace starve: 900 deliveries matched over 1030 cycles
    FIGURE starve_single_pull_latency_max_cycles 8
    FIGURE starve_refused_descriptors 43
    FIGURE starve_refused_wait_max_cycles 15

On the base revision core 8 is never served in the 200 cycles of the window
while it holds four pulls, and the four other cores receive 100 descriptors
each. On the ECO revision core 8 receives 43 descriptors and never waits
more than 15 cycles. The bench holds the ECO revision to these 15 cycles
and to 8 cycles of latency for the one-pull core 5. The ECO revision's
trace equals the model's with the switch on in all eight trace runs,
sustained included, and differs from the base revision's in six of them.

3. Results
==========

The following table gives the top's figures of the two revisions. Both
slices gave the same bench figures as their tops.

=========================================  ============  ============
Figure                                     Base          ECO
=========================================  ============  ============
sustained_grants_per_kcycle                2000          2000
backlog_grants_per_kcycle                  4000          4000
backlog_one_array_grants_per_kcycle        4000          4000
pull_latency_max_cycles                    6             6
starve_single_pull_latency_max_cycles      7             8
starve_refused_descriptors                 0             43
starve_refused_wait_max_cycles             200           15
bench, 12 runs                             pass, 93 s    pass, 92 s
mutants at the top (all, control)          not run       27 of 30, 19 of 20
mutants at the slice (all, control)        not run       28 of 30, 20 of 20
coverage at the top (lines, branches)      not run       99.6%, 99.6%
=========================================  ============  ============

The ECO top reported, on commit 21570fb::

    PASS  coverage     3 of 3 items passed, 248 s
    PASS  mutants      2 of 2 items passed, 1262 s

and on commit 9cdc2d5, in the two runs::

    PASS  coverage     3 of 3 items passed, 357 s
    PASS  mutants      2 of 2 items passed, 1363 s
    90 % (at least 85), 27 of 30 caught (1 others proved equivalent)
    95 % (at least 70), 19 of 20 caught (0 others proved equivalent)

The figures were the same on both commits, whose simulated behaviour is
the same.

The survivors are those of the base revision listed in the verification
plan, section 9: at the top the two write-queue mutants, the valid bit of
queue 31 and the register file's read enable, and at the slice the write
enable of linked-list array 0 and core 14's insert hit. The only line not
covered is the saturation of the dropped-event count. Neither draw fell in
the added logic, so four faults were made by hand in it (the verification
plan, section 10). The bench caught three. The fourth, a valid bit without
its reset, cannot be seen at the ports, because the record is written in
every cycle and is clear after any reset of two cycles or more.

The lock check was not compared in the worktree, which has no lock folder
beside it. On a scratch copy of the project with the locked limits beside
it, ``signoff lock`` and ``--only lock,design`` of both ECO configurations
passed.

4. Cell count
=============

The cross-core pick was synthesized alone with the flow's mapping at SS
(the kit's libraries, the flow's three ABC rounds at 1,000 ps), once per
revision. Yosys first took the record's id for a state machine and recoded
it one-hot, which gave 117 flops in place of 105. The patch now marks the
id ``fsm_encoding = "none"`` (commit 9cdc2d5). The following table gives
the counts.

====================================================  =======  =====
Synthesis                                             Cells    Flops
====================================================  =======  =====
base cross-core pick                                  1,334    100
ECO cross-core pick, id recoded one-hot               1,588    117
ECO cross-core pick                                   2,038    105
added logic alone, winner and pointer mask as ports   231      5
====================================================  =======  =====

Resynthesis grows the module by 704 cells, mostly AO32, AO221 and AO22
cells, because the mapping copies the new winner term into the 48-bit queue
select and the handle select. The added logic alone maps to 231 cells, so
the layout change must be made at the winner nets of the frozen netlist
and not by resynthesis of the slice, to stay within 400 cells added or
moved.

5. Not checked
==============

* The layout part is not done: the ECO script on the base database, the
  [frozen] table, the layout targets, equivalence of the ECO database to the
  patched RTL, gate-level simulation and timing. The ECO configurations say
  where these join. The cell counts above come from synthesis only.
* ``runs/signoff.csv`` does not yet hold the two new starve figures, which
  need a run with ``--record``.
* The bound of 15 cycles holds for this case only. The override helps a core
  only when it requests the same slice in the cycle after its refusal and
  has a pick there, so a core refused on a queue's last event, or one that
  moves to another slice after each refusal, can still wait without bound.
