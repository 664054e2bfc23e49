=====================================================
Tropicbird-SCHED design review
=====================================================

1. Scope
========

The architecture plan was reviewed against the requirements before any
design work. Each finding below is a failing case worked through the plan,
with the fix taken into the specification and the test or run that covers
it. Runs named ``+test=...`` are runs of the top-level testbench; the other
checks are named by their make target or script.

2. Findings
===========

The findings and their coverage are listed in the following table.

====  ========  ============================================  ===========================================  ============================================
No.   Severity  Failing case                                  Fix                                          Covered by
====  ========  ============================================  ===========================================  ============================================
R1    high      Queue A's last event is granted in cycle      A new round of (core, priority) cancels the  ``+test=newround`` (the sequence, compared
                10, a new round starts in cycle 11, and the   S and F write-backs of that pair's grants    with the model's trace); the model's own
                write-back of A in cycle 12 leaves A with     still in flight (specification 4.3)          weight-share test over many rounds
                W - 1 credits or none
R2    high      A register between steering and the grant     No register on the request or on             descriptors never exceed accepted pulls,
                loop lets the top request again before it     ``grant_`` back to steering; the outcome is  asserted in every run
                sees a grant, so one pull draws two           known one cycle later (specification 6.3)
                descriptors
R3    high      A one-pull core requests every other cycle    A repeat bit on the request; the slice       ``+test=starve`` on the base revision;
                and the round robin passes it each time       drops a repeat from a core that it granted   the latency bound on the changed cross-core
                                                              in the previous cycle (specification 4.1,    pick is for the functional change
                                                              6.3)
R4    high      A backlog whose handles share one parity      The linked-list array is chosen by handle    ``+test=backlog``, figure
                puts refill reads and free-list pushes in     bit 1, which the allocator alternates; free  ``backlog_grants_per_kcycle``
                one array, halving the drain rate             handles are packed three to a word into the
                                                              idle array (specification 5.2 to 5.4)
R5    high      Per-bank write queues let a later event of    One write queue per slice in acceptance      ``+test=stream``; acceptance order per queue
                one queue be inserted before an earlier one   order; inserts follow write order            is asserted in every run
                                                              (specification 6.1, 6.2)
R6    high      The deficit layout fits only G = 16           k = ceil(G/4) counters of one (core,         ``tests/slice_params`` at G = 12, 16 and 24
                                                              priority) per word, min(16, floor(64/k))
                                                              bits each (specification 2, 4.3)
R7    high      An APB write overlapping a core reset is      The request synchronizer is not cleared by   ``+test=core_reset`` (pulses of 3, 5 and 40
                performed after it with no error              the core reset; a stale request ends with    cycles at each phase of a write, with
                                                              ``apb_pslverr`` (specification 8.3)          read-back)
R8    medium    Slices 1 and 2 sat across the cluster from    Banks 0, 1, 4 and 5 in the west block,       the floorplan check (banks on each slice's
                their banks                                   2, 3, 6 and 7 in the east block              side); global-route overflow of the strips
                                                              (specification 9.2)
R9    medium    A return register on some slice paths only    Equal return latency on every                at most one descriptor per port per cycle
                lets two descriptors meet at one port         slice-to-port path (specification 6.4)       and one per accepted pull, asserted in
                                                                                                           every run
R10   medium    With the best priority in one slice, every    Kept as the required steering rule; the      ``+test=concentrated`` records the cap
                core steers there and grants fall to one      throughput figures are stated for traffic
                per cycle                                     spread over the four slices
                                                              (specification 1, 10)
====  ========  ============================================  ===========================================  ============================================

Groups at or above 4G were left to the specification, which drops and counts
them (``DROPPED``, covered by ``+test=registers``).

3. Status
=========

Every testbench run named above passes, and each trace run matches the
reference model cycle for cycle (``signoff run --only bench`` at the top).
The floorplan check passes on the placed top (``runs/flow_01_first_placement.rst``).
Two coverings have not been run yet: the global-route overflow of the strips
for R8, because nothing is routed, and the latency bound of R3 on the
revision with the changed cross-core pick, which does not exist yet.
