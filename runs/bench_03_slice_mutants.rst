=====================================================
Bench 03: mutants of the slice
=====================================================

1. Runs
=======

The slice's mutant check draws 30 mutants from the slice's RTL, and 20 more
in its control logic, and runs the twelve runs of the top's testbench with
each mutant in all four slices. A whole sign-off run of the slice failed it.
``signoff run signoff/sched_slice.toml --only mutants -j 4`` on commit
0ffa8f7 gave the same draw and the same result::

    FAIL  mutants      1 of 2 items passed, 407 s
            fail all: 66.667 % (at least 85), 20 of 30 caught (0 others proved equivalent)

The RTL was not changed, so every run below drew the same mutants. The
answers are a check in the core reset run, a longer concentrated run and a
third phase of the newround and stream runs, whose expected traces the
reference model wrote (``make test-cases``). The bench keeps its twelve runs
and every earlier check.

2. Survivors and the tests that answered them
=============================================

Ten mutants of the draw over all modules and two of the control draw
survived. The following table gives each, the reason it survived and the run
that now catches it. A queue of a slice is numbered 4 * local group +
priority.

======  ==================================  ====================================  ====================================
Mutant  Fault                               Why it survived                       Caught now by
======  ==================================  ====================================  ====================================
8       write enable of linked-list array   equivalent (section 3)                not caught
        0 stuck at 1
11      bit 14 of the write data of         no run with grants set a weight       ``newround``: group 6 of slice 3
        register file 1 (cores 8 to 15)     above 12, so the bit was never        has weight 2^14 + 2, and core 11
        stuck at 0, which is bit 14 of      written as 1                          or 15 loses its credit after two
        counter lane 0                                                            grants
14      address bit 8 of slot 2 of the      only slice 1 of the concentrated      ``concentrated``, which now runs
        link buffer stuck at 0              run held three posted links with a    until that backlog is delivered,
                                            handle above 255, and its events      out of queue order under the fault
                                            were still queued at the run's end
16      core 14's pick is not seen as the   see section 4                         not caught
        queue being inserted into
17      core 6 picks queue 22 (group 5,     no core took a round at priority 2    ``newround``: core 6 picks group 5
        priority 2) as if it had credit     among groups of unequal weight        of slice 0 (weight 2) again after
                                                                                  its credit has ended
18      the need after the next shift of    queue 28 never met an insert and a    ``stream``: queue A is queue 28 of
        queue 28 (group 7, priority 0)      grant at three events, and even       slice 1; where its window has room,
        ignores a full window               then the extra refill read is         the stale link is appended and a
                                            dropped while the window is full      handle that holds no event is
                                                                                  delivered
19      core 8 ignores the second           no core drained one queue alone at    ``newround``: core 8 alone drains
        in-flight stage of queue 23         priority 3                            group 5 at priority 3 of slice 2,
        (group 5, priority 3)                                                     and is granted it two cycles after
                                                                                  its last grant
21      the outcome with a grant of queue   the queue is ready one cycle late     ``newround``: group 7 at priority 2
        30 (group 7, priority 2) appends    only when its second-last event is    is the last queue of slices 1 to 3,
        refill data to slot 0 with the      granted while the last handle is      drained by three or four cores
        refill bit inverted                 fetched and another core waits
25      core 12 leaves queue 6 (group 1,    core 12 never waited on a single      ``newround``: group 1 at priority 2
        priority 2) out of its credited     credited queue at priority 2          is the last queue of slice 0, and
        set                                                                       core 12 starts a round where it
                                                                                  must wait
29      bit 8 of core 10's round-robin      core 10's pointer at priority 2       ``newround``: core 10 drains every
        mask at priority 2 stuck at 1       never stood past group 8 while        group of slice 2 at priority 2 in
                                            group 8 and a later group waited      long rounds
103     the clock gate of core 14's mask    a mask write lands a cycle late;      ``core_reset``: a mask of slices 1
        opens in cycles without an access,  the slice holds its access fields     and 3 written as their last access
        on the fields of the last one       through a core reset, so a mask       before each reset must read all
                                            write left as the last access lands   ones after it, every core once
                                            again after it, and no run read a
                                            mask after a reset
106     a refill answered from the link     the read delays one link write;       ``stream``: the cores of the third
        buffer still reads its array        in the stream run this delays one     phase wait on queue B, so the
                                            acceptance and every later event by   shifted events move a delivery
                                            a cycle, but moved no delivery
======  ==================================  ====================================  ====================================

The deficit drill is the third phase of ``newround``. Cores 2 to 15, three
or four to a slice, drain every group of their slice at priority 2. The
groups of slices 1 to 3 have weights of one bit from 4 to 15 plus two, and
the free groups of slice 0 bits 2 and 3, so that a counter bit lost in a
register file ends a credit after two grants. One priority-2 queue per
slice is deeper than the others, so the rounds end on one queue drained by
several cores, and one core per slice drains group 5 at priority 3 alone.
The third phase of ``stream`` feeds queue A of slice 1 in every cycle after
80 events, so that it stays near three events and its inserts meet its
grants, and queue B in about every other cycle. Eight cores drain both.

For mutant 106, the model with the fault copied into it accepted an event
of the stream run at cycle 168 instead of 167, and every later event one
cycle late. The first delivery it moved was at cycle 2310, where the bench
failed.

3. Mutant 8 is equivalent
=========================

The mutant writes linked-list array 0 in every cycle in which it is enabled.
Link writes are unchanged. A refill read of array 0 now also writes the
oldest posted link's data at the refill address. The kit's model returns the
old word when a read and a write meet, so the refill data is unchanged.

The word written is the next pointer of the refill handle h, which has just
been read, and it is not read again before it is written. A queue reads the
next pointer of its last valid slot only, the returned handle becomes the
new last slot, and at most one read is in flight per queue, so h's pointer
is read once while h is in its queue. After h is granted and released, its
pointer is read again only after h has been inserted again and a later
insert has linked a successor to it, and that link either writes the word
or answers the read from the link buffer. A core reset clears the queues and
not the arrays, so the same holds after it. No output can change.

The check cuts the macro out of its proof, so it could not show this. The
argument rests on the read-before-write behaviour of the kit's model.

4. Mutant 16 is not reached
===========================

The mutant makes the slice post a link write for an insert into a queue of
three events that core 14 is granted in the same cycle, although the insert
goes into the window. The write goes to the word of the old tail, which is
never read again, so the fault can show only through the offer rule, when it
makes the link buffer hold three writes. In that state the slice posts
nothing, because the queue's inserts meet its grants, so the arrays are
free and the extra write leaves the buffer in the next cycle. The buffer
fills only when a deep queue posts in every cycle while refills take the
arrays, and the slice then has no insert or grant to spare for a queue held
at three events.

In the model, core 14 is granted 33 such inserts in the third phase of the
stream run, with the link buffer empty each time. 96 random variants of that
phase, run in the model with the fault copied into it, moved no acceptance
and no delivery. The mutant stays a survivor.

5. Results
==========

The slice runs were ``signoff run signoff/sched_slice.toml --only mutants
-j 4`` and the top runs ``signoff run signoff/sched_top.toml --only
lock,design,bench,mutants,coverage -j 4``, each with its own ``--out``
folder. The following table gives the figures before and after.

=====  =======  ===========  ===============  =======  =======
Level  Commit   All (of 30)  Control (of 20)  Time     Verdict
=====  =======  ===========  ===============  =======  =======
slice  0ffa8f7  20 (67%)     18 (90%)         407 s    fail
slice  0cc68d9  28 (93%)     20 (100%)        158 s    pass
top    0ffa8f7  28 (93%)     17 (85%)         818 s    pass
top    0cc68d9  28 (93%)     18 (90%)         773 s    pass
=====  =======  ===========  ===============  =======  =======

The slice run after the change reported::

    PASS  mutants      2 of 2 items passed, 158 s
            note: survivor 8 (all): rtl/sram_256x32.sv:14: u_lists.g_array[0].u_array.write_enable stuck at 1 at pin we_in of u_lists.g_array[0].u_array.u_ram
            note: survivor 16 (all): rtl/slice_picker.sv:110: g_core[14].u_picker.insert_hit stuck at 0

The top drew the same mutants in both runs. Mutant 98 of its control draw,
the tail update of queue 42 of slice 3 (Bench 01, section 3), is now caught
by ``newround``. Its other survivors are listed in the verification plan,
section 9. Both runs passed every bench run, with 99.6% of lines and
99.5% of branches covered. The twelve runs took 6.5 s of simulation
together, against 3.9 s before (figure ``rtl_simulation_s``), within the
40 s allowed.

CI now runs the slice's mutant check as well. On this machine
``signoff run signoff/sched_slice.toml --only lock,design,bench,mutants -j
4`` took 202 s, against 78 s for ``--only lock,design,bench``.

6. Not checked
==============

Mutant 16 is not caught, and mutant 8 is equivalent only with the kit's
read-before-write model. The new phases were aimed at the drawn mutants, so
they reach the in-flight exclusion and the credited set of the cores and
queues named above, and the same paths of other cores and queues only where
the drill happens to take them. Cores 0 and 1 take no part in the drill.

The gate simulation of the synthesized slice and the slice's whole sign-off
run were not repeated with the new phases, so the pending list's statement
that the synthesized slice passes every run rests on the bench of Bench 02.
