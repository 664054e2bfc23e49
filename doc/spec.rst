=====================================================
Tropicbird-SCHED weighted-group event scheduler
=====================================================

.. contents::
   :local:
   :depth: 1

1. Design
=========

The scheduler holds up to 2,048 events of 128 bits for a 16-core DPU. The
packet pipeline enqueues events into queues by group and priority, and each
core pulls work from the groups that its affinity mask allows. Priority 0 is
the highest. Service among the groups of one priority is deficit round robin,
so each group receives grants in proportion to its weight.

The block is built in ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C). The top level
``sched_top`` holds the enqueue path, the descriptor store, steering, the
return path and the APB register file. It places the hardened partition
``sched_slice`` four times (``u_slice0`` to ``u_slice3``). Each slice owns G
groups of four priorities, 512 event handles and the grant loop for its
queues.

The throughput figures of section 10 hold for traffic spread over the four
slices. Steering sends every core to the slice with the best priority, so
with the best priority held in one slice only, grants fall to one per cycle.

2. Parameters and derived widths
================================

The slice parameter ``GROUPS_PER_SLICE`` (G) lies between 12 and 24. Every
width below follows from it. The value built is G = 12, chosen after the
first synthesis as the one that brings the slice nearest its planned size
(see the run records).

The following table lists the derived quantities.

==========================  ==========================  ==================
Quantity                    Rule                        G = 12
==========================  ==========================  ==================
Groups in the block         4G                          48
Group field width GB        clog2(4G)                   6
Local group width GW        clog2(G)                    4
Queues per slice            4G                          48
Counters per word k         ceil(G/4)                   3
Counter width CW            min(16, floor(64/k))        16
Weight range                1 to 2^CW - 1               1 to 65535
Words per (core, priority)  ceil(G/k)                   4
==========================  ==========================  ==================

The counter width is 16 bits for G up to 16, 12 bits for G up to 20 and
10 bits for G up to 24. Words per (core, priority) is 4 for every G in range,
so each register file holds exactly 128 words.

Group g of the block lives in slice g / G as local group g mod G. A queue is
named by its group and priority. Its global number, used in traces, is
4 * g + priority.

3. Units
========

3.1 Slice
---------

The slice contains the units in the following table.

===================  ============================================================
Unit                 Contents
===================  ============================================================
Queue state          per queue: count (0 to 512), tail handle, a head window of
                     three handles with valid bits, a refill flag; the
                     linked-list controller
Free set             one flip-flop per handle (512), a registered candidate
                     handle per bank
Credit               credit-sign bit S and refill bit F per core and queue;
                     deficit read-modify-write on the two register files
Pickers (16)         per core: eligibility, priority pick, group pick
Cross-core pick      one grant per cycle, round robin over cores with a pick
Configuration        per-core masks (G bits), group weights (CW bits)
Summary              per core, the best eligible priority, registered
===================  ============================================================

3.2 Top
-------

The top contains the units in the following table.

===================  ============================================================
Unit                 Contents
===================  ============================================================
Enqueue              a two-entry input buffer of event pairs, dispatch by
                     group, one eight-entry write queue per slice
Descriptor store     eight 256x128 banks; slice s owns banks 2s and 2s+1
Steering             per core: accepted and outstanding pull counts, the
                     request to one slice per cycle, tie-break pointer
Return               bank read from the slice's grant register, one return
                     register per slice, 4:1 select per port, port register
APB                  bridge in the ``apb_clk`` domain, four-phase handshake to
                     the register file in the ``clk`` domain
Resets               two-flop synchronizers and a distribution register
===================  ============================================================

4. Grant loop
=============

4.1 Eligibility and the pick
----------------------------

The loop runs in one cycle. All of its inputs are flip-flops: queue counts,
the queue ready flags, S, masks, the in-flight grant stages, the round-robin
pointers, the cross-core pointer and the slice's request inputs.

A queue q of local group g and priority p is *eligible* for core c when its
count is not zero and bit g of c's mask is set. A queue is *ready* when its
head window can supply a handle this cycle (section 5.2). A pair (c, q) is
*in flight* when q was granted to c in one of the two previous cycles.

Core c takes part in a cycle when it has an *effective request*: ``req_valid``
is set and not (``req_repeat`` set and the slice granted c in the previous
cycle). For such a core the picker works as follows.

1. The priority p is the highest with an eligible queue. With none, there is
   no pick.
2. The *candidates* are the eligible queues of priority p that have S set,
   are ready, and are not in flight for c. If there are candidates, the pick
   is the first candidate at or after c's round-robin pointer for p, in
   increasing local group order with wrap-around.
3. If there are no candidates but some eligible queue of priority p has S
   set, c waits: no pick and no new round.
4. Otherwise a new round of (c, p) starts in this cycle. Every queue of
   priority p gets S and F set for c at the end of the cycle, and the pick is
   taken, in the same cycle, from the eligible queues of priority p that are
   ready and not in flight for c, again the first at or after the pointer.
   A new round starts whether or not this yields a pick, and whether or not
   c wins the cross-core pick.

The cross-core pick grants the first core at or after the cross-core pointer
that has a pick. The pick is one select stage at the end of the loop, so that
an override can join it. Each core's head handle and queue number are
selected from its own pick in the same cycle, beside the cross-core pick, and
the winner selects among the 16 prepared values. Every grant field therefore
follows the winner, and an override of the winner needs no other change.

4.2 State update
----------------

At the end of a cycle with a grant of queue q to core c at priority p and
local group g:

* the grant register takes c, the handle at the head of q's window, g and p;
* q's count falls by one and its window shifts (section 5.2);
* c's round-robin pointer for p becomes g + 1 modulo G;
* the cross-core pointer becomes c + 1 modulo 16;
* the grant enters the credit pipeline (section 4.3).

Without a grant, the pointers keep their values and the grant register's
valid bit is cleared.

4.3 Deficit counters
--------------------

The deficit counter D of (c, q) lives in the register files. Cores 0 to 7 use
the first register file and cores 8 to 15 the second. The word address is
{c[2:0], p[1:0], g / k} and the lane is g mod k, CW bits wide at bit
CW * (g mod k).

A grant in cycle t is stage 1 in cycle t+1, when the word is read, and stage
2 in cycle t+2, when the counter is written back through the lane's bits of
``wmask_in``. The write-back computes

* D' = (F ? W(g) : D) - 1, written to the lane, with F as it stands at the
  start of cycle t+2 and D from the stage 1 read;
* S(c, q) = (D' > 0) and F(c, q) = 0, written at the end of cycle t+2.

(c, q) is in flight in cycles t+1 and t+2, so S is exact at every pick
without the register files in the loop. A new round of (c, p) in cycle t
cancels the S and F updates of the grants of that pair in stages 1 and 2 in
that cycle. Their counter writes still happen, and the F that the round sets
overrides the value written. A stage 2 update and a new round of the same
pair in one cycle therefore leave S and F set.

Two counters of one word are never read and written in the same cycle,
because (c, q) in stage 2 is excluded from the pick that would read it. A
read and a write of the same word in one cycle touch different lanes, so no
forwarding is needed. The register files are not cleared at reset: every pair
starts with S clear, so its first grant starts a new round and takes W.

5. Queues and memories
======================

5.1 Handles and the descriptor store
------------------------------------

A slice owns handles 0 to 511. Handle bit 0 selects the bank (2s + h[0]) and
h[8:1] is the address in it. A descriptor is written to its bank before its
handle is linked into a queue, so a read never meets a pending write to the
same handle. Reads take priority over writes at a bank, and the bank rule of
section 6.2 keeps them apart.

5.2 Head window and linked list
-------------------------------

Each queue keeps its first min(count, 3) handles in a head window of three
slots. The valid slots form a prefix of v slots. The need of a queue is
min(count, 3) - v. Handles beyond the window are reached through the
next-pointer array: the next pointer of handle h is in linked-list array
h[1] at address {h[8:2], h[0]}.

An *insert* of handle n into queue q, in a cycle where q also loses g
events to a grant (g is 0 or 1), places n in window slot count - g when that
is below 3 and every handle ahead of n is already in the window (v equals
count at the start of the cycle). Otherwise it posts a link write
next(tail) = n, because a refill of an earlier handle is still owed and the
chain must pass through the array. The tail becomes n and the count rises by
one.

A grant delivers slot 0, and the window shifts down by one. A refill read
fetches the next pointer of the last valid slot. Its data returns in the
next cycle and is appended as the first invalid slot, after that cycle's
shift. A queue has at most one refill read in flight.

A queue is ready when v >= 2, or when v = 1 and either its need is zero or
its refill read is in flight. This keeps a handle from being granted before
its own next pointer has been fetched, so a released handle never has a
pending link or refill, and its array word is free for the next use of the
handle.

The ready flag is a flip-flop computed from the next state.

5.3 Free set
------------

The free set holds one flip-flop per handle, set while the handle is free
and not a candidate. Each bank b keeps one registered candidate, a handle
with bit 0 equal to b that has left the free set. Reset sets every bit except
those of handles 0 and 1, which are the first candidates.

At the end of each cycle, a bank whose candidate was taken in that cycle, or
which has no candidate, takes the lowest-index handle of the bank that is in
the free set at the start of the cycle, and clears its bit. With no such
handle the bank has no candidate. A candidate that is not taken is kept.

The offer of bank b is its candidate. It is registered from the next state
and is withheld while the posted link buffer will hold three or more writes
at the start of the cycle. Whether the last post counts is known late, so
the offer is registered for both outcomes and the held post (section 5.4)
selects between the two registers. A withheld candidate is kept. A take by the top
in a cycle uses that cycle's offer.

Handles come back on ``release_`` after their descriptor has been read. A
released handle's bit is set at the end of the cycle, so the search of that
cycle does not see it.

The requirements place the free list in the two 256x32 SRAMs. It is held in
flip-flops instead, because a free list in the linked-list arrays competes
with the refill reads, and a drain whose handles all lie in one array then
falls to three grants in four cycles (finding S3 of the design review). The
linked-list arrays hold next pointers only.

5.4 Linked-list array schedule
------------------------------

Each linked-list array is single-ported. The slice schedules its accesses at
the start of each cycle, from the state at that time, in this order.

1. A refill read for the lowest-numbered queue (4 * local group + priority)
   whose need is above zero, whose window is not empty and which has no read
   in flight. If a posted link write holds its address, the data comes from
   that entry, which is removed, and no array is used. Otherwise it uses
   array h[1] of the address handle h. Either way the data is appended in
   the next cycle.
2. A link write of the oldest posted entry, when its array is free.

Posted link writes wait in a four-entry buffer. The offer rule above bounds
it, because each take leads to at most one posted write two cycles later.
A post is held for one cycle in a register of its own and then joins the
buffer behind its entries. The held post counts as the buffer's youngest
entry in the refill match, the oldest write and the offer rule, so the
schedule above and the offers are those of a post written into the buffer
directly.

In a backlog drain each grant costs one refill read, and a refill read is
never blocked, so the arrays sustain one grant per cycle in each slice
whichever arrays the queues' handles lie in.

5.5 Memory accesses per cycle
-----------------------------

The following table gives the worst case of each memory in one cycle.

=======================  =====  ======================================================
Memory                   Count  Accesses per cycle
=======================  =====  ======================================================
``fakeram_256x128``      8      one read (grant return) or one write (enqueue)
``fakeram7_256x32``      2      one read (refill) or one write (link), bits 8:0 used
``fakeregfile_128x64``   2      one read (stage 1) and one write (stage 2, one lane)
=======================  =====  ======================================================

6. Top level
============

6.1 Enqueue
-----------

Both enqueue ports share one registered ready. An accepted transfer on either
port, or both, forms one entry of a two-entry input buffer, with port 0's
event ahead of port 1's. Ready is high in a cycle when the buffer will hold at
most one entry at its start.

The head entry is dispatched when each of its events has room in the write
queue of its slice, counted at the start of the cycle with two events for
one slice needing two places. An event whose group is 4G or above is dropped
at dispatch and counted in the ``DROPPED`` register. At G = 12 the group
field reaches 63, so groups 48 to 63 are dropped. When 4G is a power of two
(G = 16), every value of the field is a valid group and nothing is
dropped. Dispatch keeps
acceptance order within each write queue, and port 0 goes first within a
cycle.

6.2 Descriptor write and insert
-------------------------------

In each cycle the head of slice s's write queue binds the offered handle of a
bank that is not being read in that cycle. When both banks qualify, it takes
the bank that it did not write last (bank 0 after reset). The descriptor is
written in that cycle and the insert reaches the slice from a register in the
next cycle, so the event becomes eligible two cycles after its write.

An event accepted in cycle e is dispatched in cycle e+1, written in e+2 at
the earliest and inserted in e+3. It can be granted from cycle e+4, and the
summaries show it from cycle e+5.

6.3 Steering and requests
-------------------------

Per core c the top keeps the number of accepted pulls not yet granted (P) and
the number not yet answered by a descriptor (O). P rises with each accepted
pull and falls in the cycle in which a slice's ``grant_`` names c. O rises
with each accepted pull and falls in each cycle in which ``grantNN_valid`` is
high. ``pullNN_ready`` is registered, and is high in a cycle when O after the
previous cycle's changes is below four.

At the end of each cycle the top decides core c's request for the next
cycle. Let P' be P at the start of the cycle, less one if ``grant_`` names c
in this cycle, and less one more if c presented a request in this cycle. A
pull accepted in a cycle is therefore first counted in the next cycle's
decision.

* If P' is at least one and some slice's summary shows an eligible priority
  for c, c presents a fresh request to the slice with the best priority. A
  tie goes to the first such slice at or after slice (c + r) mod 4, where r
  is a two-bit rotation count. r is cleared by reset and advances in every
  cycle in which any core presents a request, so cores with equal choices
  spread over the slices.
* Otherwise, if P' is zero and c presented a request in this cycle to slice
  s, and s's summary shows the best priority for c, the request is repeated
  to s with the repeat bit set. A repeat needs P' of zero because after a
  dropped repeat P' is -1, and a further repeat would be granted as a new
  pull.
* Otherwise c presents nothing.

A request's outcome is on ``grant_`` in the next cycle. There is no register
between steering and the grant loop nor on ``grant_`` back to steering. A
fresh request therefore never counts a pull twice, and a one-pull core still
requests in every cycle.

6.4 Return
----------

The latency from a slice's grant to the grant port is the same on every path,
so a core receives at most one descriptor per cycle.

==========  ======================================================
Cycle       Step
==========  ======================================================
0           pull accepted
1           steering on the one-cycle-old summaries, request registered
2           grant loop in the slice, grant registered
3           bank read, address from the slice's grant register
4           SRAM data into the slice's return register, handle into the release register
5           4:1 select by slice, port register
6           ``grantNN_valid`` and ``grantNN_descriptor``
==========  ======================================================

The slice receives the release in cycle 5. The pull latency without
contention is therefore 6 cycles, against a limit of 8.

7. Registers
============

The register file is in the ``clk`` domain and is reached from APB through
the bridge of section 8.3. Its map is in the interface description. Masks
reset to all ones and weights to 1, so a core can take work from every group
as soon as the core reset ends.

8. Clocks, resets and test
==========================

8.1 Clocks
----------

``clk`` (1.0 ns) reaches every register of the block, the slices and all 24
macros. ``apb_clk`` (10 ns, asynchronous) reaches only the APB bridge.

8.2 Core reset
--------------

``rst_n`` may be asserted at any time. Two flip-flops synchronize it, and a
distribution register per unit (one in the top for each slice, one for the
top's own logic) carries it, so every state register leaves reset on the
same edge. The port ready and grant valid registers take the synchronizer's
output directly, one edge earlier, so that no transfer is accepted in the
cycle in which the distribution registers assert the reset. The shortest
pulse is two ``clk`` periods; a shorter pulse may be missed.

A core reset clears every event, queue, credit, pointer and register, and
drops ``enqN_ready`` and ``pullNN_ready``, which stay low while the reset
acts. Grant ports are quiet. Undelivered events are lost. The SRAM contents
are not cleared and are not needed.

The first cycle after the reset is the first in which ``enqN_ready`` and
``pullNN_ready`` are high. A transfer in that cycle is accepted normally.

8.3 APB and its reset
---------------------

The bridge holds an access in ``apb_clk`` registers and raises a request
level. The ``clk`` side synchronizes it in two flops, performs the access,
and raises an acknowledge level with the read data and error flag, which the
bridge synchronizes and completes with ``apb_pready`` for one cycle. The
bridge then drops its request and waits for the acknowledge to fall before it
raises the next.

The ``clk``-side request synchronizer is not cleared by the core reset. A
flag set by the core reset marks any request still raised as stale: it is
answered with ``apb_pslverr`` and is not performed, and the flag clears when
the request falls. An access whose request reaches the ``clk`` side while
the core reset acts, or is still raised when the reset ends, therefore ends
with an error and has no effect. An access acknowledged before the reset was
performed and is then cleared by the reset. An access whose request is
raised only after the reset has ended is performed normally, even when its
APB setup phase overlapped the reset.

At power-on the bridge's registers are unknown until ``apb_rst_n`` has acted,
and a core that leaves reset first can take an unknown request level for an
access. ``apb_rst_n`` must therefore have been asserted for at least two
``apb_clk`` cycles before ``rst_n`` is first released. The four-state run of
the verification plan holds both resets for 100 cycles, and the same run with
the core reset released after 20 cycles, before the bridge's reset has acted,
shows unknown masks.

``apb_rst_n`` alone clears only the bridge. The register file keeps its
values. Two ``apb_clk`` flip-flops synchronize it, and while it acts
``apb_pready`` and ``apb_pslverr`` are low and no transfer completes. A
transfer cut by an APB reset may or may not have been performed. The bridge
starts a transfer in its access phase as well as in its setup phase, so a
transfer whose setup phase falls in the first ``apb_clk`` cycle after the
pin is released, while the synchronized reset still acts, is taken once the
reset ends.

8.4 Scan and clock gating
-------------------------

Every flip-flop is a scan flip-flop. The slice has eight chains, and each of
the top's eight chains runs through one chain of each slice and then a top
segment, so that every scan output leaves from a top register. The first
stage of each of the top's four synchronizers stays out of the chains, with
its scan input held low, because it must feed its second stage alone. The
scan ports stand in the RTL of both levels with their outputs tied low, and
the flow stitches the chains. ``test_mode`` drives the test enable of every
clock gate.

Clock gates (``ICGx1`` behind a wrapper) gate the port output registers, the
return registers, the write-queue and input-buffer entries and the
configuration registers. Head windows are not gated because their shift
comes from the grant loop in the same cycle.

9. Floorplan and budgets
========================

9.1 Slice
---------

The slice outline is a rectangle sized at 56% utilization at the start
(cells and macros over the core). Its four macros sit at its inner corner
with their pins facing the logic. Slice pins sit on its two outer edges, so
every slice meets the top on the same master edges after mirroring. The
slice routes on M1 to M6, with M1 and M2 rails, M5 and M6 straps and supply
pins on M6.

9.2 Top
-------

The die is a rectangle of about 1.5:1. The slices form a 2 x 2 cluster with
channels of at most 10 um: ``u_slice0`` north-west (R0), ``u_slice1``
north-east (MY), ``u_slice2`` south-west (MX) and ``u_slice3`` south-east
(R180). The west block holds the enqueue path and banks 0, 1, 4 and 5, the
east block the APB, resets, test ports and banks 2, 3, 6 and 7, so each
slice's banks are in the end block on its side. The north and south strips
hold the pull registers, steering, return selects and grant port registers.
The top routes over the slices on M7 only.

9.3 Main sizes
--------------

The outlines are derived from the synthesized netlists of the frozen RTL
(commit dfd2b43, ``runs/flow_05_full_pass.rst``). The floorplan stage
derives the slice core from the synthesized area, so a change of the RTL
or of its mapping moves them: with the changes of section 11 (commit
614f9ee) and the mapping rounds of ``runs/loop_03_mapping_link_buffer.rst``
the slice synthesizes to 8,159 um2 of cells and macros, and its core
shrinks to 144.29 x 100.98 um at the next full pass
(``runs/loop_04_held_post_repair_rounds.rst``). The derivation is given in
the following table.

==========================  ===============================================  ===================
Size                        Derivation                                       Value
==========================  ===============================================  ===================
Slice cell and macro area   synthesis at G = 12, macros 1,238 um2            8,665 um2
Slice core                  8,665 / 0.56, height over width 0.70             148.72 x 104.22 um
Slice outline               core with a 2.16 um margin on each side          153.04 x 108.54 um
Channels                    at most 10 um, drawn so that track snapping      9.6 um
                            keeps them below it
End blocks                  two bank columns of 16.72 um, a logic channel    55.0 um wide
                            between them, halos
Strips                      pull registers, steering, return selects and     30.0 um tall
                            grant port registers of eight cores
Top die                     2 x 153.04 + 9.6 + 2 x 55.0 + margins wide,      430.00 x 291.06 um
                            2 x 108.54 + 9.6 + 2 x 30.0 + margins tall
Top aspect ratio            about 1.5:1                                      1.48
==========================  ===============================================  ===================

The slice is about 2.2 times its planned cell count, so the die is larger
than the plan's 365 x 243 um.

9.4 Timing budgets
------------------

The grant loop must fit in 1,000 ps less 30 ps of setup uncertainty, with
5% derate on cells and nets and 10% on the macros, which have typical views
only. At least 40 ps of loop slack is kept at base closure for the
functional change of the cross-core pick.

Port budgets count from the mean clock arrival: 550 ps on the enqueue ports,
450 ps on the pull and grant ports, and 50% of the APB period on the APB
ports. The slice's port budgets follow from the top's registers and wires
and are kept in the slice's constraints (Tropicbird-SCHED timing constraints,
section 4). The loop's own budget is the period less the uncertainty, the
capture flip-flop's setup and the 40 ps kept for the change, about 900 ps of
clock-to-output and logic at SS with the derate.

9.5 Static IR drop
------------------

The limit of 3% per rail is shared as 1% in the slice and 2% at the top,
because the drops of the two levels add. SRAM power for the analysis is 3 mW
per 256x128, 1.5 mW per 256x32 and 2 mW per 128x64.

10. Throughput and workloads
============================

The testbench measures the figures in the following table.

=====================================  ============================================  =======
Figure                                 Workload                                      Target
=====================================  ============================================  =======
sustained_enqueues_per_kcycle          both ports offer an event in every cycle,     >= 1990
                                       groups drawn uniformly over the four
                                       slices at one priority, every core pulling
sustained_grants_per_kcycle            the same run, descriptors delivered           >= 1990
backlog_grants_per_kcycle              every slice holds a backlog at one priority,  >= 3980
                                       built while the same slices were granting,
                                       weight 4 on every group; every core pulling
backlog_one_array_grants_per_kcycle    every slice full (512 events) from reset,     >= 3990
                                       the queues at the best priority holding
                                       handles of linked-list array 0 only; every
                                       core pulling
pull_latency_max_cycles                one pull at a time, no contention             <= 8
latency_wait_after_visible_max_cycles  a pull accepted before its event, from the    <= 8
                                       cycle in which the summaries show the event
                                       to its descriptor
=====================================  ============================================  =======

With priorities drawn at random, the best priority often sits in one slice,
and the sustained grant rate falls toward one per cycle (finding R10 of the
design review). With weight 1 on every group, each grant ends a group's
credit, so a core more often waits for a credited queue whose head is still
being refilled. With the free set of section 5.3 the reference model gives
4000 grants per kcycle in both windows of the backlog run, with weight 1 as
well as with weight 4.

11. RTL freeze
==============

The RTL was frozen at commit dfd2b43, after the free set of section 5.3.
Every line of ``rtl/`` after it needs a reason from a report, a review
finding or a failing test, stated in its commit. Coverage of the RTL by the
testbench runs is part of CI from the freeze on.

The RTL changed eight times after the freeze, each for placed timing or
the die area, with the reason from the placed report in its commit. None
changes a port of either level or the grant trace, and the bench passes
after each. Commit d48d211 stores the pickers' pointers as group numbers in
place of masks, and commit 6910153 adds one register to the credit
pipeline. The changes are listed in the following table.

==========  ====================================  =================================================
Commit      Change                                Reason
==========  ====================================  =================================================
406450b     posted link buffer compacted by a     the slice's worst placed paths ran through the
            shift per slot (``slice_lists``)      buffer's write select into its compaction
e32764d     each strip's steering copy forms its  part of the south copy was placed in the north
            own grant and best-slice tests        strip; the top's worst path crossed the cluster
            (``top_steering_view``)               four times
6c37481     the next ready and nonzero flags      the mapping folded the grant's select into the
            selected by the grant in a module     count test behind it
            kept through mapping
            (``slice_grant_select``)
99757f7     the link post held a cycle before it  the insert's queue select ran into the buffer's
            joins the buffer (``slice_lists``);   slot and entry selects (-118.4 ps); the weight
            the weight read as an AND-OR          read mapped to a chain of nine selects
            (``slice_config``)
614f9ee     the offer registers both outcomes of  the post reached the offer registers through the
            the link post, and the held post      backlog flag (-131.5 ps)
            selects (``slice_freelist``)
c100158     each core's head handle and queue     the 48-way select of the head handles behind the
            number selected from its own pick,    granted queue's one-hot bit held the worst paths
            beside the cross-core pick            (-50.8 ps)
            (``slice_pick_fields``,
            ``slice_crosspick``)
d48d211     the pickers' round-robin pointers     with c100158 the die grew to 16,853 um2, over the
            stored as group numbers and decoded   goal of 16,700 um2
            from the flops (``slice_picker``,
            ``slice_round_robin``)
6910153     F of the pair in the credit           the refill select of stage 2 held the worst paths
            write-back registered in stage 1      into the credit bits (-29.9 ps)
            (``slice_credit``)
==========  ====================================  =================================================
