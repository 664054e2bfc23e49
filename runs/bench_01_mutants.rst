=====================================================
Bench 01: mutants and the mixed run
=====================================================

1. Runs
=======

Each run was ``signoff run signoff/sched_top.toml --only mutants -j 4`` (the
last two with ``-j 6``), with its own ``--out`` folder. The draw comes from
the text of each expression, so run 1, on the RTL before the first
grant-loop restructuring, drew other mutants than the later runs.

=====  ===================================  ===========  ========  =======
Run    Commit of RTL and bench              All (of 30)  Control   Verdict
=====  ===================================  ===========  ========  =======
1      865a2c0, eleven runs                 24 (80%)     passed    fail
2      ff386ac, first mixed run             22 (73%)     14 (70%)  fail
3      abb129b, deep mixed run              25 (83%)     18 (90%)  fail
4      2d05d42, three-round mixed run       26 (87%)     18 (90%)  pass
5      74fce48, loop 02 RTL                 26 (87%)     18 (90%)  pass
6      8168483, top RTL of top record 01    26 (87%)     18 (90%)  pass
=====  ===================================  ===========  ========  =======

Runs 2 to 4 drew from the same RTL (the grant loop of commit ff386ac), so
they differ only in the bench. Runs 5 and 6 drew again after the RTL
changes of the loop and top records, with the bench of run 4.

2. Survivors and the tests that answered them
=============================================

The first runs left survivors in places that only deep queues reach: the
queue tails of queues at priorities 2 and 3, the refill pick between several
queues, the round-robin pointers of cores with several candidates, and the
posted link buffer. The sustained and backlog runs keep most queues
shallow, and the backlog is at one priority. The mixed run was therefore
rebuilt twice:

* run 3 built about 500 events over every group and priority at a low pull
  rate, drained under traffic, and drained with every core pulling;
* run 4 repeats that in three rounds, with every core, with four cores, and
  mostly at priority 3.

Every event of the mixed run is delivered, and all 4,170 deliveries match
the reference model cycle for cycle.

3. Survivors left in run 4
==========================

Six mutants survived run 4. The following table gives each with the reason
no short test reaches it.

=========================================================  ==========================================================
Mutant                                                     Reason
=========================================================  ==========================================================
``u_slice3...u_regfile`` read enable stuck at 1            reads that no output uses; the prover did not decide it
``u_slice0.u_queues.g_queue[31].valid`` bit 1 stuck at 1   needs a refill into slot 1 of one queue of one slice
``u_slice3.g_core[7]...u_all.prefix[18]`` stuck at 0       one prefix bit of one core's round robin at priority 1
``u_slice3.u_freelist.top_handle[8]`` stuck at 1           needs a pop of a free-stack word whose top has bit 8 low
``u_slice1.u_lists.post_write[3]`` inverted                needs four posted link writes at once in slice 1
``u_slice3...insert_queue[42]`` stuck at 0                 needs a link write behind queue 42 of slice 3
=========================================================  ==========================================================

4. Not checked
==============

The draw moves when the RTL changes, so each restructuring of the grant loop
needs another run. The mutant runs took 11 to 21 minutes on this machine, run 6 13 minutes
with ``-j 4``.
