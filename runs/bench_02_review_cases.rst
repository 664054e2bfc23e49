=====================================================
Bench 02: cases of the second review
=====================================================

1. Cases
========

A second review of the plan gave three failing cases (findings S1 to S3 of
the design review). Each was built as a second phase of an existing trace
run, so the bench keeps its twelve runs, and the reference model wrote the
expected traces. The phases were first run on the RTL of commit 5aed166,
which holds the free list of the plan.

* S1, in ``+test=latency``: cores 4 and 5 pull once each in the same cycle
  for the only event, in slice 0, and core 4 wins. An event for slice 1
  follows 15 cycles later. Core 5 presented a fresh request to slice 0,
  repeated it twice while slice 0's summary still showed the event, then
  presented nothing, and requested slice 1 in the cycle after the summaries
  showed the new event. Its descriptor came 5 cycles after the summaries
  showed the event. The
  specification, section 6.3, already repeats only to a slice that still
  shows the best priority, so nothing was changed.
* S2, in ``+test=stream``: slice 0 fills to 512 events with eight more in its
  write queue, an event for slice 0 blocks the input buffer, and two events
  of one queue of slice 1 follow on port 0 and then port 1. The port 1 event
  was accepted only after the blocked entry had gone, and the two were
  delivered in acceptance order. The bench checks the order of every queue
  on every delivery, and both events belong to one queue. Nothing was
  changed.
* S3, in ``+test=backlog``: every slice is filled from reset with 512 events
  over its groups in turn, so event k takes handle k, and the groups whose
  handles all have bit 1 clear are put at priority 0. Every core then pulls.
  All refill reads and every handle released fall in linked-list array 0.

The bench printed, on commit 5aed166::

    FIGURE backlog_one_array_grants_per_kcycle 3200
    FIGURE backlog_grants_per_kcycle 3925
    BENCH FAIL backlog: cycle 6884 (trace cycle 3343), one-array drain gives 3200 grants per kcycle, below 3990

The trace still matched the model for all 4,096 deliveries, so the miss is
in the design and not in the RTL. In slice 0 a critical push of the free
stack took array 0 in 54 of the 200 cycles of the window, and each one
blocked that cycle's refill read. The second phase, a backlog built after
the first drain, also fell to 3925, because the free stack had mixed the
handle order.

2. Fix
======

The free list became a set of 512 flip-flops per slice, one per handle,
with a registered candidate per bank (the specification, section 5.3). A
bank whose candidate was taken, or which has none, takes the lowest-index
free handle of the bank at the start of the cycle. A release sets its bit
at the end of the cycle. The linked-list arrays now carry only refill reads
and posted link writes, and a refill read is never blocked. The model, the
RTL (``slice_freelist``, ``slice_lists``, ``slice_queues``, ``sched_slice``)
and the specification changed together, and the cases were written again
by the generator. The register file and the grant loop are unchanged.

The same commit series also holds the grant ports and readys unjudged until
the first core reset has acted, for the gate simulation from random starts
(section 4).

3. Results
==========

The figures before the fix are from commit 5aed166 and those after from
commit ab43c01, both from ``tb/run.sh`` and ``signoff run
signoff/sched_top.toml --only lock,design,bench -j 4``. The slice's cells
and area are from ``make slice-synth`` at G = 12.

=======================================  ==========  ==========  ========
Figure                                   Before      After       Target
=======================================  ==========  ==========  ========
backlog_one_array_grants_per_kcycle      3200        4000        >= 3990
backlog_grants_per_kcycle                3925        4000        >= 3980
latency_wait_after_visible_max_cycles    5           5           <= 8
stream_enqueue_stall_max_cycles          281         491         >= 200
pull_latency_max_cycles                  6           6           <= 8
sustained_grants_per_kcycle              2000        2000        >= 1990
concentrated_grants_per_kcycle           911         913         record
slice cells after synthesis              56,093      59,936      record
slice scan flip-flops                    5,801       6,187       record
slice area after synthesis (um2)         8,192.5     8,639.5     record
=======================================  ==========  ==========  ========

Every trace run matched the model cycle for cycle after the fix, at the top
and at the slice (``signoff run signoff/sched_slice.toml --only
lock,design,bench -j 4``). ``make test-model test-cases`` and
``make test-slice-params`` passed.

The stall grew because the fill now runs at one event per cycle, and the
drain then reads bank 0 of the descriptor store in every cycle while every
free handle is in bank 0. The write queue waits for a bank that is not read
(the specification, section 6.2), and with it the shared input buffer. This
is the bank rule and not the free set, and it ends when the priority-0
events of the bank are gone. It is listed here as a weakness and is not
changed.

4. Gate simulation
==================

The bench judged the grant ports from the first cycle. Before the first
reset has reached the port registers, two synchronizer flops and a
register later, those registers hold their power-up values, so a random
start showed a descriptor in cycle 1. The bench now judges no port until the
first reset has acted, four cycles after ``rst_n`` first falls. The RTL was
not changed.

``signoff run signoff/sched_slice.toml --only bench,gatesim -j 4`` on the
synthesized slice of commit ab43c01 then passed every run::

    synth/test=sustained pass passes from seed1, seed2, seed3, ones
    synth/test=backlog pass passes from seed1, seed2, seed3, ones
    synth/test=registers pass passes from seed1, seed2, seed3, ones

All twelve runs passed from the four starts. The old bench was not run
again on a netlist. The same run at the top stopped at its build, because
the top's netlist needs the slice's Liberty views, which come from the
slice's placed database, and that was not built.

5. Mutants
==========

``signoff run signoff/sched_top.toml --only mutants -j 4`` on commit ab43c01
caught 28 of 30 (93%) and 17 of 20 in control logic (85%), in 931 s.
Four survivors are those of Bench 01, section 3. The new one is
``u_apb_bridge.start`` inverted as the load condition of
``request_wdata``. The register then loads one ``apb_clk`` cycle after the
start instead of in it, which changes the value only if ``apb_pwdata``
changes inside a transfer, and APB holds it stable until ``apb_pready``.

6. Not checked
==============

The slice outline was derived from the area of the earlier netlist. With
the free set the slice's cell area is 5.5% larger, so on the present
outline the starting utilization would be 58.5% against 56%. The
outline has not been derived again, and the slice has not been placed with
the free set.
