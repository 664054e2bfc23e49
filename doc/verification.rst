=====================================================
Tropicbird-SCHED verification
=====================================================

1. Testbench
============

The top-level testbench ``sched_tb`` is self-checking and is written from the
specification and the interface description. It instantiates ``sched_top`` as
``dut`` with its default parameters and sees only its ports. The slices are
tested where they stand (``dut.u_slice0`` to ``dut.u_slice3``). Each run is
selected by ``+test=NAME`` and takes the ``clk`` period from ``+period_ns``
(1.0 ns by default). ``apb_clk`` runs at 10 ns with a phase offset of 3.37 ns,
so its edges never meet those of ``clk``.

The group count is a bench parameter of the same default as the design
(G = 12). Every run reads ``PARAMS`` over APB after the initial reset and
fails if it differs.

Cycle n starts with rising edge n of ``clk``. Inputs for cycle n change one
tenth of a period after that edge, and outputs are sampled at the same point.
Every ready and valid output of the block comes from a register, so the
values sampled there are those of cycle n. A transfer happens in a cycle in
which valid and ready are both high.

2. Reset sequence
=================

Every run starts the same way. ``rst_n`` is released, and in the first cycle
in which the readys are high both enqueue ports offer an event and every core
pulls. Both events must be delivered within 32 cycles. ``apb_rst_n`` is then
released, and ``ID`` and ``PARAMS`` are read with the setup phase in the first
``apb_clk`` cycle after the release.

The trace runs then pulse ``rst_n`` for 5 cycles, because the first access
has moved pointers and the allocator away from their reset state. A run with
no configuration writes starts cycle 0 in the first cycle after this reset,
so its stimulus is also an access in that cycle. A run with configuration
writes applies them, waits 16 idle cycles and starts cycle 0.

The grant ports are not judged until the first core reset has acted, four
cycles after ``rst_n`` first falls, because the port registers hold their
power-up values until then. The rules of the specification, section 8.2, are
checked after every core reset. The readys must be low from the fourth cycle after ``rst_n`` falls
until the synchronizer has seen it rise, and must then rise together within
10 cycles. The grant ports must be quiet from the fourth cycle until the
readys rise. Events and pulls held when the reset acts are lost, and a later
delivery of such an event fails the run.

3. Checks on every run
======================

The following checks run in every cycle of every run.

===============================================  ==============================================  =========
Check                                            Failure reported                                Finding
===============================================  ==============================================  =========
descriptor fields follow the numbering formula   descriptor that no port sent
the event was accepted and not yet delivered     event never enqueued, delivered twice, lost in
                                                 a reset, or dropped for its group
descriptors to a core never exceed its pulls     more descriptors than accepted pulls            R2, R9
one descriptor per port per cycle                (one valid and one bus per port)                R9
per-queue order is acceptance order              out of acceptance order                         R5
the core's mask allowed the group                group that the mask did not allow at any point
                                                 between the pull and the delivery
``enq0_ready`` equals ``enq1_ready``             readys differ
``pullNN_ready`` low at four unanswered pulls    pull accepted with five outstanding, or ready
                                                 low below four
watchdog                                         run stalled or ran past its length
===============================================  ==============================================  =========

Acceptance order puts port 0 first within a cycle.

A mask write takes effect in the ``clk`` domain at some point of its APB
transfer, so the mask check allows both the old and the new bit until the
transfer completes.

4. Runs
=======

The runs are listed in the following table. The trace runs read their
stimulus and expected deliveries from ``tests/cases``, which the reference
model writes. They compare the cycle, core, port and event of every delivery
exactly, require that nothing else is delivered, and check that each event's
group lies in the slice and queue that the trace names.

================  ===============================================================  =========  ==========================================
Run               What it checks                                                   Finding    Figures
================  ===============================================================  =========  ==========================================
``sustained``     trace; both ports offer an event in every cycle, groups spread   R4         ``sustained_enqueues_per_kcycle``,
                  over the four slices, every core pulling                                    ``sustained_grants_per_kcycle``
``backlog``       trace; first every slice filled to 512 events from reset and     R4, S3     ``backlog_one_array_grants_per_kcycle``
                  drained, the queues at the best priority holding handles of                 (at least 3990),
                  linked-list array 0 only; then a backlog at one priority in                 ``backlog_grants_per_kcycle``
                  every slice, built while the same slices were granting                      (at least 3980)
``latency``       trace; one pull at a time with no contention; then two           S1         ``pull_latency_max_cycles``,
                  one-pull cores meet on the only event of slice 0, and the loser             ``latency_wait_after_visible_max_cycles``
                  must take a later event of slice 1                                          (at most 8)
``concentrated``  trace; the best priority held in one slice, one grant per cycle  R10        ``concentrated_grants_per_kcycle``
``stream``        trace; one queue's numbered stream while its slice drains one    R5, S2     ``stream_enqueue_stall_max_cycles``
                  bank, with the order check; then slice 0 filled to 512 events               (at least 200)
                  and eight in its write queue, an event for it blocking the
                  input buffer, and two events of one queue of slice 1 on
                  different ports behind it
``starve``        trace; one-pull core beside two four-pull cores on one slice     R3         ``starve_single_pull_latency_max_cycles``
``newround``      trace; a new round while a deficit write-back is in flight       R1
``mixed``         trace; random masks, weights and priorities, with idle gaps
                  in both streams
``core_reset``    ``rst_n`` pulses of 3, 5 and 40 cycles in the setup phase, the   R7
                  access phase and the completion cycle of an APB weight write,
                  in random traffic; read-back, a register written before the
                  reset reads its reset value, an enqueue and a pull in the
                  first cycle after each reset with a delivery following
``apb_reset``     ``apb_rst_n`` alone in random traffic, once with the bus idle
                  and once cutting a write; traffic undisturbed, registers
                  kept, an access in the first ``apb_clk`` cycle after each
                  reset, every event delivered at the end
``config``        mask and weight writes in random traffic, every event
                  delivered once the masks are restored
``registers``     ``ID``, ``PARAMS``, ``DROPPED``, every ``MASK`` and ``WEIGHT``
                  written and read back, read-only writes, unmapped addresses
                  and weight 0 ending with ``apb_pslverr``, ``apb_paddr`` bits
                  1:0 ignored, back-to-back transfers
================  ===============================================================  =========  ==========================================

Throughput figures count events accepted, or descriptors delivered, in the
measurement window, per thousand cycles. The backlog run has a second window
for its first phase. The bench fails a run whose figure misses the bound
given in the table. The latency figures count from the
cycle in which a pull is accepted to the cycle of its descriptor, with each
core's pulls answered in order. The starve figure is the largest latency of a
core that never holds more than one pull. The wait after visibility counts,
for a pull accepted before its event, from five cycles after the event's
acceptance, when the summaries first show it (the specification, section
6.2), to the delivery. The stall figure is the longest run of cycles with
``enq0_ready`` low.

5. Outcome of a write cut by a core reset
=========================================

The interface description gives the outcome by whether the bridge's request
is still raised when the reset ends. The bench cannot see the request, so it
accepts the outcomes in the following table.

=====================  ===========  ============================================
Reset starts in        Pulse        Accepted outcome
=====================  ===========  ============================================
setup phase            3, 5         ``apb_pslverr`` and the reset value, or no
                                    error and the written value
setup phase            40           ``apb_pslverr`` and the reset value
access phase           3, 5, 40     the reset value, with or without error
completion cycle       3, 5, 40     no error and the reset value
=====================  ===========  ============================================

A register written before the reset must read its reset value after it.

6. Slice parameter check
========================

``tests/slice_params`` elaborates and simulates ``sched_slice`` alone at
G = 12, 16 and 24. It reads the counter width through the weight registers
on the ``cfg_`` port, which must hold min(16, floor(64 / ceil(G/4))) bits,
and checks the counter layout by behaviour: every core pulls from a backlog
in every group at one priority at a time, with a different weight in each
group, and each core's grants per group must stay within one round of the
weights. It also runs an insert, request and grant smoke at each G. It is not
a sign-off bench and may override the parameter.

7. Running
==========

``tb/run.sh`` builds the bench with Verilator into ``build/tb`` and runs
every run, or those named on its command line. It gives Verilator the kit's
RAM models with the write corrected, the project's ``fakeregfile_128x64``
model and a behavioural model of the clock-gate cell, all made at run time
under ``build/tb``.
