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
(see the run records). The top and its four slices take G from one package
(``sched_sizes``), because the hardened slice is placed without a parameter
override, so the two levels cannot be built at different values.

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
Reset                a registered copy of ``rst_n`` per unit and per picker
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
Resets               two-flop synchronizers and distribution registers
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

Each slice has a write queue of eight entries, followed by a write stage
that holds one event (section 6.2). The head entry of the input buffer is
dispatched when each of its events has room in the write queue of its slice,
counted at the start of the cycle with two events for one slice needing two
places. The write stage is not counted. An event whose group is 4G or above
is dropped at dispatch and counted in the ``DROPPED`` register. At G = 12 the
group field reaches 63, so groups 48 to 63 are dropped. When 4G is a power of
two (G = 16), every value of the field is a valid group and nothing is
dropped. Dispatch keeps acceptance order within each write queue, and port 0
goes first within a cycle.

6.2 Descriptor write and insert
-------------------------------

The oldest entry of slice s's write queue moves into the slice's write stage
in a cycle in which the stage is empty or is written. In each cycle the event
in the stage binds the offered handle of a bank that is not being read in
that cycle. When both banks qualify, it takes the bank that it did not write
last (bank 0 after reset). The descriptor is written from the stage in that
cycle, and the insert reaches the slice from a register in the next cycle,
when the descriptor is in its bank. The event becomes eligible two cycles
after its write. An event that finds no bank free stays in the stage, and
the entries behind it wait.

The stage is a register between the entry select and the banks. The entries
of write queues 0 and 2 are placed beside dispatch in the west end block
(run record "Top 03: placement regions for steering and write queues").
Write queues 1 and 3 and their write stages are held in the placement
region of the strip of their slice's row, which spans the cluster's width
(section 9.2), while the banks of slices 1 and 3 are in the east end block.
The select and the crossing to those banks therefore do not fit in one
cycle together. The bank is chosen in the cycle in which the write reaches
it, so the bank rule holds at the write, and the take of an offer and the
insert keep their timing at the slice.

The following table gives the cycles of an event accepted in cycle e that
never waits. Each step from the write on can come later.

=====  ==========================================================
Cycle  Step
=====  ==========================================================
e      accepted into the input buffer
e+1    dispatched into the write queue
e+2    moved into the write stage
e+3    handle bound and descriptor written
e+4    insert at the slice
e+5    first cycle in which the event can be granted
e+6    first cycle in which the summaries show the event
=====  ==========================================================

The stage adds one cycle from acceptance to each step from the write on.
The pull latency of section 6.4 does not change, because the read path is
not touched, and a pull that waits for its event is answered at the same
distance from the cycle in which the summaries first show the event.

The following cases show the rule at work.

* A read and a staged write at one bank. Slice s's grant register holds a handle
  with bit 0 set in cycle t, so bank 2s+1 is read in t. The event in the
  stage takes bank 2s's offer and is written to bank 2s in t. When bank 2s
  offers no handle in t (section 5.3), nothing is written in t and the event
  stays in the stage. No write goes to a bank that was chosen before the
  cycle of the write.
* Back-to-back events of one slice. Events A (port 0) and B (port 1) of
  slice s are accepted in cycle e and enter the write queue in e+1. A moves
  into the stage in e+2 and is written in e+3, when B moves into the stage.
  B is written in e+4 and inserted in e+5, one cycle behind A. When A waits
  in the stage, B waits in the queue, so writes, takes and inserts follow
  acceptance order at one per cycle.
* A core reset in mid-traffic. The reset clears the stage's valid bit with
  the queue pointers and the insert register (section 8.2), and the event in
  the stage is lost with every other. A take in cycle 3 of the table in
  section 8.2 (``rst_n`` falling) is ignored, because the slice's state is
  cleared at edge 4, when the take is sampled, and a bank written in that
  cycle holds nothing that is read later. An event accepted
  in the first cycle after the reset (cycle r) enters the stage in r+2, is
  written in r+3 to handle 0, the offer of bank 2s after reset, and is
  inserted in r+4.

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
  is a two-bit rotation count as it stands in this cycle. r is cleared by
  reset and advances at the end of every cycle in which any core presents a
  request, so cores with equal choices spread over the slices.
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

A read of ``DROPPED`` returns the count as it stands in the cycle in which
the register file decodes the read. A drop at dispatch in cycle d is in the
count from cycle d+2, because the drops reach the counter in the east block
through a register beside dispatch.

8. Clocks, resets and test
==========================

8.1 Clocks
----------

``clk`` (1.0 ns) reaches every register of the block, the slices and all 24
macros. ``apb_clk`` (10 ns, asynchronous) reaches only the APB bridge, whose
84 registers have a tree of their own from the ``apb_clk`` pin.

The top's ``clk`` tree starts at one root buffer beside the clock pin, which
drives three kinds of branch:

- Register taps. The ungated registers are split by location into groups of
  about 40, and each group is driven by a tap buffer at its centroid.
- Clock gates. Each gate is placed at the centroid of the registers that it
  clocks, so the write-queue entry gates stand beside their entries in the
  west end block and the port gates beside their output registers in the
  strips.
- Slice feeds. Each slice's clock pin is driven by a repeater chain of its
  own from the root, with a repeater about every 80 um along the end block
  and the strip outside the slice's pin edge.

The taps and gates are split by place among 12 hubs, and each hub is fed
from the root by a repeater chain with a repeater about every 80 um. A
chain, to a hub or to a slice, takes of the two L paths and the paths along
the nearest full row below or above both ends the one that puts the fewest
repeaters where no row stands, and of equals the shortest, so that no
repeater is moved far by legalization.

Every tap and gate drives a local tree with at most 16 registers on a leaf
within 30 um. A register farther than 50 um from its leaf buffer gets a
buffer of its own, and each bank hangs on the nearest ungated leaf through a
buffer of its own. The rules follow the registers and pins, not fixed
places, so the tree is rebuilt unchanged in kind when the floorplan moves.

The branches are balanced after the tree is built. Delay cells go ahead of
each tap, gate and feed until the mean arrival of its registers at SS is
within one step (20 ps) of the latest branch, or two steps for a branch
that needs no cell, and single leaves two steps or more early get cells of
their own. A slice counts at its
clock pin plus the insertion delay that its timing view gives (the pin's
``max_clock_tree_path``), so that the slice's own registers are clocked with
the top's. The top's registers on paths to and from the slices' pins are
therefore balanced against the slices' internal latency. The delay that
every register branch needs goes in once, ahead of the register part of the
tree.

At every corner the registers on the top's port paths must lie within 50 ps
of their mean clock arrival, and the clock slew at a register must be at
most 60 ps at TT.

The arrival at each sink group is given in the following table, in ps, as
the range and the mean of the late rising arrival. The figures are from the
tree stage of commit 1062375 on the placed top of the RTL of commit 614f9ee,
with placement parasitics and the views of the routed slice of run record
"Flow 06: routing over the slices, repair after the tree"
(``scripts/check_clock_tree.tcl``, one corner a session). A slice's
registers are its clock pin plus its view's insertion delay (284 ps at SS).

=========================  =====  =====================  =====================  =====================
Sink group                 Count  SS                     TT                     FF
=========================  =====  =====================  =====================  =====================
ungated registers          1,094  696.0 to 757.8, 712.6  538.2 to 582.5, 556.1  442.7 to 495.8, 465.2
port output registers      2,048  696.4 to 721.7, 708.9  544.9 to 574.8, 554.8  455.5 to 490.3, 466.3
return registers           512    706.4 to 735.1, 719.0  544.7 to 565.6, 553.1  450.0 to 467.8, 457.4
write-queue entries        4,288  697.9 to 750.0, 719.8  538.6 to 579.5, 556.3  446.9 to 481.6, 462.2
enqueue slots              548    682.4 to 730.4, 705.7  522.7 to 568.0, 545.3  431.1 to 474.5, 453.2
clock gate inputs          54     504.0 to 613.4, 561.3  394.9 to 477.6, 443.1  331.6 to 407.5, 374.4
slice clock pins           4      419.8 to 445.7, 429.7  324.5 to 343.3, 332.8  261.3 to 296.0, 276.1
slice registers            4      704.1 to 730.0, 714.0  547.9 to 566.7, 556.2  449.8 to 484.4, 464.6
bank clock pins            8      717.2 to 770.6, 736.6  556.5 to 591.9, 567.7  458.4 to 488.0, 469.3
``apb_clk`` registers      84     185.4 to 198.2, 190.1  137.8 to 149.6, 142.2  112.0 to 123.6, 116.4
=========================  =====  =====================  =====================  =====================

The port registers and the clock slew of the same run are given in the
following table.

==================================  ===========  ===========  ===========
Figure                              SS           TT           FF
==================================  ===========  ===========  ===========
``clk`` port registers              2,716        2,716        2,716
their largest distance from mean    36.0 ps      30.4 ps      32.8 ps
``apb_clk`` port registers, same    8.2 ps       7.4 ps       7.2 ps
largest clock slew at a register    41.2 ps      37.2 ps      37.3 ps
==================================  ===========  ===========  ===========

Besides the tree builder's local trees, the ``clk`` tree of that run holds
1 root buffer, 25 tap buffers, 18 feed repeaters, 11 buffers for stray
registers, 391 delay cells and 8 bank buffers. The figures rest on
placement parasitics. The routed and extracted tree has not been measured.

8.2 Core reset
--------------

``rst_n`` may be asserted at any time. Two flip-flops synchronize it, and
two levels of distribution registers carry it to the state. The first
level, in the top, has one register beside each slice, which drives the
slice's ``rst_n``, and one for the port flags of each side of the die that
has them (the enqueue ports, and the pull and grant ports of each strip).
In the second level each slice registers its ``rst_n`` once for each unit
and once for each core's picker. The top registers the port flags' register
of a side once for each of its own units on that side, and once for each
strip that a unit spans. Every state register of the top and the slices
therefore leaves reset on the same edge, and no path runs from a slice's
``rst_n`` pin to its state. The port ready and grant valid registers take
the first level, so they fall one edge before the reset reaches the state,
and the readys rise on the last edge at which it acts. The shortest pulse
is two ``clk`` periods, and a shorter pulse may be missed.

The top's distribution registers are listed in the following table. Each
is placed beside the logic that it resets, and synthesis keeps every copy
as a register of its own. Strip 0 is the north strip and strip 1 the south
strip.

==========================  ======  ==========================  ==============================================
Register                    Level   Input                       Resets
==========================  ======  ==========================  ==============================================
``slice_reset_n[s]``        first   synchronizer                ``rst_n`` of slice s
``west_port_reset_n``       first   synchronizer                the enqueue ready
``strip_port_reset_n[k]``   first   synchronizer                pull ready and grant valid of the ports of
                                                                strip k (cores 00 to 07, or 08 to 15)
``enqueue_reset_n``         second  ``west_port_reset_n``       input buffer pointers, enqueue ready, the
                                                                write-queue counts beside dispatch and the
                                                                drop register
``queue_reset_n[s]``        second  ``west_port_reset_n`` for   write queue s with its write stage and insert
                                    s = 0 and 2, else           register
                                    ``strip_port_reset_n``
                                    of the slice's row
``steering_reset_n[k]``     second  ``strip_port_reset_n[k]``   steering copy of strip k (rotation count, pull
                                                                and pending counts, request registers), and
                                                                the outstanding count and pull ready of the
                                                                strip's ports
``return_reset_n[k]``       second  ``strip_port_reset_n[k]``   read and release registers of the slices of
                                                                row k, the destination flops and grant valid
                                                                of the strip's ports
``register_reset_n``        second  ``strip_port_reset_n[0]``   the register file
==========================  ======  ==========================  ==============================================

A core reset clears every event, queue, credit, pointer and register, and
drops ``enqN_ready`` and ``pullNN_ready``, which stay low while the reset
acts. Grant ports are quiet. Undelivered events are lost. The SRAM contents
are not cleared and are not needed. Every handle of every slice is free
after the reset, including one that a write stage bound in cycle 3 of the
falling sequence, whose take the slice ignores (section 6.2).

The following table gives the sequence at the ports. Edge 0 is the first
rising edge of ``clk`` at which the synchronizer's first flip-flop samples
the new level of ``rst_n``, and cycle n follows edge n.

====  ================================  ==================================  ==================================
Edge  Registers taking the new level    ``rst_n`` falls                     ``rst_n`` rises
====  ================================  ==================================  ==================================
0     synchronizer, first stage         no change at the ports              no change at the ports
1     synchronizer, second stage        no change at the ports              no change at the ports
2     first level                       slices' ``rst_n`` low               slices' ``rst_n`` high
3     second level, port ready and      readys low and grant ports quiet,   state cleared for the last time,
      grant valid registers             and a transfer of cycle 2 is        and readys high, so cycle 3 is the
                                        accepted and then lost              first cycle after the reset
4     state registers                   state cleared, slice outputs at     a transfer of cycle 3 is accepted
                                        their reset values                  normally
====  ================================  ==================================  ==================================

The slices' own registers add one cycle to both sequences. Without them the
readys would change at edge 2 and the state at edge 3, so the readys now
fall one cycle later after ``rst_n`` falls and rise one cycle later after it
rises. The shortest pulse is unchanged. After ``rst_n`` rises, a slice
ignores its inputs at edge 3, the first edge at which it samples its
``rst_n`` high, and its outputs keep their reset values through cycle 3. In
cycles 2 and 3 every top register behind a slice input is at its reset
value, so the top presents no request, insert, take, release or register
access to a slice before cycle 4.

8.3 APB and its reset
---------------------

The bridge holds an access in ``apb_clk`` registers and raises a request
level. The ``clk`` side synchronizes it in two flops, performs the access,
and raises an acknowledge level with the read data and error flag, which the
bridge synchronizes and completes with ``apb_pready`` for one cycle. The
answer does not change from the rise of the acknowledge until the bridge's
completion. The bridge then drops its request and waits for the acknowledge
to fall before it raises the next.

The ``clk``-side request synchronizer is not cleared by the core reset, and
the register file keeps its acknowledge and answer through the reset until
the synchronized request falls. An access acknowledged before the core reset
reaches the register file therefore completes with its own answer. A read
returns its data, and a write was performed and is then cleared by the
reset. The core reset also sets a flag that clears when the synchronized
request falls, and while it is set a request that has not been acknowledged
is answered with ``apb_pslverr`` and is not performed. An access whose
request is still raised when the reset ends and that was not acknowledged
before the reset reached the register file, as is every access whose request
reaches the ``clk`` side while the reset acts, therefore ends with an error
and has no effect. An access whose request is raised only after the reset
has ended is performed normally, even when its APB setup phase overlapped
the reset.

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

Every flip-flop is a scan flip-flop, and each level has eight chains. Chain
k of the top runs from ``scan_in[k]`` through chain k of ``u_slice0``,
``u_slice1``, ``u_slice2`` and ``u_slice3`` in that order, and then through a
segment of the top's own flip-flops to ``scan_out[k]``, so that every scan
output leaves from a top register. The order through the slices is wired in
the top's RTL, which drives ``scan_out`` from ``u_slice3``. Placement
stitches the top's segments between ``u_slice3`` and the ports, so every
slice scan input keeps its RTL driver and only the ``scan_out`` ports are
rewired, which the equivalence checks allow for. The slice's RTL ties its
``scan_out`` low, and the slice's flow stitches its chains from ``scan_in``
to ``scan_out``.

The ``apb_clk`` flip-flops form part of the top segment of chain 7, with a
lockup latch on ``clk`` ahead of them and one on ``apb_clk`` after them. The
first stage of each of the top's four synchronizers stays out of the chains,
with its scan input held low, because it must feed its second stage alone.
``test_mode`` drives the test enable of every clock gate.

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

The die is a rectangle of 456.62 x 304.56 um (1.50:1). The slices form a
2 x 2 cluster with channels of 9.6 um: ``u_slice0`` north-west (R0),
``u_slice1`` north-east (MY), ``u_slice2`` south-west (MX) and ``u_slice3``
south-east (R180). The top routes over the slices on M7 only. M7 is
vertical, so every horizontal top net runs in a strip, a channel or an end
block.

Each end block holds the four banks of the slices on its side in two
columns, the even banks at the core's edge and the odd banks beside the
slices, with the pins of both columns facing the logic channel between
them. The banks of a north slice align with the cluster's north edge and
those of a south slice with its south edge. The west block holds the
enqueue input buffer and dispatch, and the east block the APB, reset and
test inputs. The return registers are placed beside their banks.

The north and south strips run across the cluster. A placement region over
each strip holds its steering copy, the request registers of its two
slices, the pull, return and grant registers of its eight ports, and the
write queue and write stage of the east slice of its row (slice 1 in the
north strip, slice 3 in the south strip). The north strip's region also
holds the register file and the APB bridge. Logic that drives registers of
both strips joins neither region, and the regions guide global placement
only. Each strip's ports stand in two groups of four, each centred in 100 um at
an end of the cluster, with cores 00 to 03 and 08 to 11 in the west groups.

The middle channel keeps its rows under a soft blockage. Global placement
leaves it empty, and repair may put the repeaters of nets that cross the
cluster there. The vertical channel has no rows beside the slices, so its
tracks are left to the nets that pass through it.

9.3 Main sizes
--------------

The slice outline follows from its synthesized netlist, and the top's sizes
from the nets that must run in each part of the die, because no horizontal
top net can cross a slice. The derivation is given in the following table.
The slice figures are of commit 517f458 at its floorplan stage.

==========================  ===============================================  ===================
Size                        Derivation                                       Value
==========================  ===============================================  ===================
Slice cell and macro area   synthesis at G = 12, macros 1,238 um2            8,296 um2
Slice core                  8,296 / 0.56, height over width 0.70             145.53 x 102.06 um
Slice outline               core with a 2.16 um margin on each side          149.85 x 106.38 um
Channels                    at most 10 um, drawn so that track snapping      9.6 um
                            keeps them below it
Strips                      nets along a strip at the die's centre, on the   38.88 um tall
                            tracks of M4 and M6 (tables below)
Top core height             2 x 106.38 + 9.6 + 2 x 38.88, whole rows         300.24 um
End blocks                  the width that 1.5:1 leaves, on the site grid    71.5 um wide
Top die                     core and a 2.16 um margin on each side           456.62 x 304.56 um
Top aspect ratio            about 1.5:1                                      1.50
==========================  ===============================================  ===================

The slice is about twice its planned cell count, and the strips are sized
for their nets, so the die is larger than the plan's 365 x 243 um.

The strips' long nets are given M4 and M6. M2 carries the rails, which take
one of its seven tracks in each row, and the connections of the strips' own
cells, so it is left out of the count. The horizontal tracks per um of strip
height are given in the following table, after the power grid and after
the 0.25 adjustment that the global router keeps free on every layer.

=====  =========  =============  ==============  ==============
Layer  Pitch      Tracks per um  After the grid  After the
       (um)                                      adjustment
=====  =========  =============  ==============  ==============
M2     0.036      25.9           22.2            not counted
M4     0.048      20.8           20.8            15.6
M6     0.064      15.6           13.4            10.1
=====  =========  =============  ==============  ==============

The grid's M6 straps, a VDD and a VSS strap of 0.288 um every 5.4 um, cover
12 of every 84 M6 tracks. M4 carries no strap. A strip therefore offers
25.7 tracks per um of height for its long nets.

The nets that run along the north strip past the die's centre are counted
in the following table, from the synthesized netlist of the top and the
slice's pins. The south strip carries the same classes, with slice 3's
write path in place of slice 1's, and no APB or register file.

=========================  ======================================================  ======
Class                      Nets                                                    Count
=========================  ======================================================  ======
Return data                4 return registers of 128 bits, each net to the         256
                           selects of all sixteen ports. With the ports in groups
                           at the ends, a net crosses the die once, in the strip
                           of its slice's row
Return selects             each slice's read valid and read core (5 bits), to      10
                           the selects of all sixteen ports, half in each strip
Slice 1's write path       write stage to banks 2 and 3 (128 data, 8 address, 2    176
                           writes), and the handle and insert nets between the
                           stage and slice 1's outer edge (38)
Configuration              register file to the far pair of slices (2 x 72) and    223
                           the APB inputs and outputs of the east edge (79)
Requests                   each core's request to the slice across the centre,     32
                           valid and repeat
Summaries                  each core's valid and level from the two slices         96
                           across the centre (16 cores x 2 slices x 3 bits)
Grants                     each slice's valid and core, to every steering copy     20
Other                      resets, pulls between the copies, scan links            40
Total                                                                              853
=========================  ======================================================  ======

The 853 nets need 33.2 um of strip at 25.7 tracks per um. The router may
run a return net along either strip, and one slice's 128 return nets moved
from one strip to the other need 5.0 um more. The strips are 38.88 um, 18
steps of 2.16 um (the step on which the slices sit on rows and M4 tracks),
with 999 tracks of M4 and M6. In the global route of the placed top of run
record "Top 07: floorplan derived from routing demand" (run C), 1,026 nets
cross the die's centre in the north strip and 855 in the south strip. The
count includes the strips' own short nets, and the router put about half of
them on M2, so M4 and M6 carry 564 and 416 of them, against 999 tracks.

The end blocks are as wide as the die's aspect ratio allows. Their content
needs 55 um: two bank columns of 16.72 um, four halos of 2.16 um and a
logic channel of about 13 um for the banks' pins and drivers. Every return
net has loads in both port groups of its side, so 512 nets run from strip to
strip on each side, over the slices' outer parts on M7 or in the end block
on M3, M5 and M7. At about 45 vertical tracks per um of end block after the
grid and the adjustment, they need about 11 um, so routing does not set the
end blocks' width.

The middle channel's 9.6 um give 247 tracks of M4 and M6. It carries no
long net by plan, only the jogs and repeaters of the nets that cross the
cluster on M7.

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

The write stage's load (section 6.2) crosses the die inside the top, so it
has a budget of its own. For write queues 1 and 3 the offer and the grant
bank bit leave slices 1 and 3 at the east end block, where the write is
decided beside the stage, and the write drives the head pointer, the count
copy and the enable of the stage's clock gate beside the entries in the west
end block, about 375 um away (the end blocks' centres, section 9.3). The
gate's clock arrives about 150 ps ahead of the registers' mean (section
8.1), so the enable has the least time. The budget is derived in the
following table, at SS with the derate, from the slice's output budget and
the figures of Tropicbird-SCHED timing constraints, section 4.1.

====================================================  ==========  ==========
Step                                                  Time (ps)   Total (ps)
====================================================  ==========  ==========
offer and grant bank bit at the slice's pin           180         180
wire to the binding in the east end block             50          230
bank choice and write, two gates                      40          270
crossing to the west end block, 375 um                375         645
load of the stage (``pop``), one gate                 20          665
head pointer and count, adder and setup               90          755
cycle less the setup uncertainty                                  970
margin at the head pointer and count registers                    215
gate's clock ahead of the registers' mean             -150        820
setup of the gate's enable (``ICGx1`` at SS)          -65         755
margin at the gate's enable, after 665 ps                         90
====================================================  ==========  ==========

The path is measured from the ``alloc_valid``, ``grant_valid`` and
``grant_handle`` pins of ``u_slice1`` and ``u_slice3`` to the head pointer and count registers and to
the enable of ``u_stage_gate`` in write queues 1 and 3: in the placed top
with ``report_checks`` in the functional mode at SS, and at sign-off by the
slack check's setup and clock-gating items with extracted parasitics. A
placement that adds loads to the write, such as the pointer copies of run
record "Top 04: write stage between the write queues and the banks", spends
the 90 ps at the gate first.

9.5 Static IR drop
------------------

The limit of 3% per rail is shared as 1% in the slice and 2% at the top,
because the drops of the two levels add. SRAM power for the analysis is 3 mW
per 256x128, 1.5 mW per 256x32 and 2 mW per 128x64.

The top's grid is given in the following table. Widths and pitches are in
um, and each pitch is that of one net.

======  ========================  =====  =====  ==================================
Layer   Shape                     Width  Pitch  Extent
======  ========================  =====  =====  ==================================
M1, M2  rails                     0.018  0.54   every row
M5      straps                    0.120  5.4    outside the slices
M6      straps                    0.288  5.4    outside the slices
M7      straps, the supply pins   0.544  10.8   the whole die, over the slices too
======  ========================  =====  =====  ==================================

Over each slice the M7 straps meet its M6 supply straps through arrays of V6
cuts at a pitch of 0.078 um. Outside the slices they feed the M6 and M5
straps, and the M5 straps feed every rail through stacked vias. The rows
stop 2.16 um from each slice and bank, and the M5 and M6 straps stop
1.08 um from them, so that the rails of the outermost row have their vias
like those of any other row. With the straps stopped at 2.16 um, the rail of
the highest row of the south strip met no strap below ``u_slice2``, and the
sign-off run of the routed top dropped 25.7% on VDD there (run record "Flow
06: routing over the slices, repair after the tree").

At placement, OpenROAD's drop analysis of the grid at TT, fed at the M7
pins, with the top's cells at 52.2 mW, each slice at 40.62 mW and each bank
at 3 mW (239 mW in all), gives 1.41% on VDD and 1.52% on VSS, against 32.61%
and 1.65% on the earlier grid (run record "Top 07: floorplan derived from
routing demand"). This is a placement-stage estimate, not the sign-off
figure, which needs the routed top and its workload.

9.6 Planned size
----------------

The requirements estimated about 27,000 cells for each slice and 16,000 for
the top's own logic. Those estimates were low. The design is sized by its
function at G = 12, neither padded nor cut to meet them, and the planned
size is corrected to what synthesis gives, as listed in the following
table. The sign-off size check allows 1.5 times the ceiling of each level
(81,000 cells for the slice and 48,000 for the top).

=====================  ========  ====================================================  ========
Level                  Estimate  Synthesized                                           Ceiling
=====================  ========  ====================================================  ========
Slice                  27,000    54,991 (commit 614f9ee, run record "Loop 04: held     54,000
                                 link post, offers and timing repair rounds")
Top, own logic         16,000    41,199 with the eight banks (commit 54e8079, run      32,000
                                 record "Top 02: placement across the cluster,
                                 steering by strip")
=====================  ========  ====================================================  ========

The slice is about twice its estimate because its grant loop keeps a full
picker for each of the 16 cores and a flag and count for each of its 48
queues, all in flip-flops (6,187 registers in the routed slice of commit
dfd2b43). The top's own logic holds the enqueue buffer, eight write
queues, the steering copies of both strips and the return selects of 16
ports.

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

The RTL changed after the freeze as listed below, each time with the reason
from its report in the commit, and the bench passes after each. None changes
a port of either level. Commit 21dee31 adds a cycle to the core reset at
every port (section 8.2). The write stage of commit 7e4b8bf adds a cycle
from acceptance to the write and the insert (section 6.2), so the reference
model has the same stage and the trace cases were written again by its
generator. Commit d48d211 stores the pickers' pointers as group numbers in
place of masks, and commit 6910153 adds one register to the credit
pipeline, which the merge with 474b497 keeps with that commit's decrement
and test ahead of the refill select. The other changes leave every
register's function and the grant trace as they were. Head pointer copies
(commit fb6f63a) and a stage of two slots (commit 3cc2934) were placed
after the write stage and reverted, because both placed worse (run record
"Top 04: write stage between the write queues and the banks"). The changes
that stand are listed in the following table.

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
474b497     each core tests its own refill bits   at global route the credit bits missed by up to
            for the credit write-back, and the    114.2 ps, through a select of the stage-2 core's
            counter's decrement and test come     refill bits, the counter's decrement and test,
            ahead of the refill select            and one net to all 768 credit bits
            (``slice_credit``)
a8f6d3e     chain k wired from ``scan_in[k]``     the flow stitched the chains through the slices'
            through ``u_slice0`` to ``u_slice3``  scan inputs, which are not ports, so equiv and rtl
            into ``scan_out[k]`` (``sched_top``)  found 32 of 1,568 slice inputs unlike the RTL
21dee31     ``rst_n`` registered once per unit    the worst routed path of dfd2b43 (-315.8 ps at
            and per picker in the slice           SS) ran from ``rst_n`` through a chain of
            (``slice_reset``), and the top's own  placement buffers into a picker pointer
            logic a register later
            (``top_reset``)
7e4b8bf     the write queue's head entry moves    the east slices' write-queue heads reached banks
            into a write stage a cycle before     2, 3, 6 and 7 across the die (-217.7 ps, 295
            its write (``top_write_queue``,       endpoints), and the queue counts reached the
            ``top_enqueue``)                      insert registers (-108.7 ps)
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
22e5ed1     the top's own logic reset by a        the worst path of the placed top ran from
            register per unit and per strip, the  ``core_reset_n_reg`` into core 1's south-strip
            port flags by a register per side     ``pull_accepted`` (-384.7 ps at SS, placement
            (``top_reset``, ``top_steering``,     parasitics, run record "Top 07: floorplan derived
            ``top_return``, ``top_enqueue``)      from routing demand")
==========  ====================================  =================================================

12. ECO revision
================

12.1 Refused-core override
--------------------------

The ECO revision changes the cross-core pick of every slice and nothing else.
Each slice records the first core that it refused after the winner, and that
core wins the slice's next cross-core pick if it still has a pick. Both
revisions ship, and the base revision is the design of sections 1 to 11.

A core is *refused* in a cycle when it has a pick (section 4.1) and another
core wins the cross-core pick. The record is held in two registers of the
cross-core pick, which the following table lists.

=================  =====  ===============  ===============================================
Register           Bits   Reset            Contents
=================  =====  ===============  ===============================================
``refused_valid``  1      0                a core was refused in the previous cycle
``refused_core``   4      0                the first core refused after the winner
=================  =====  ===============  ===============================================

In a cycle in which core w wins, the record takes the first refused core met
counting from w + 1 upward, modulo 16, and its valid bit is set. When no core
is refused, because no core or only the winner has a pick, the valid bit is
cleared. The record is written in every cycle, whichever way the winner was
chosen.

The override fires in a cycle when ``refused_valid`` is set and the recorded
core has a pick in that cycle (section 4.1), which needs an effective
request from it. The recorded core then wins. In every other cycle the
winner is the first core at or after the cross-core pointer that has a pick,
as in the base revision. A recorded core that no longer requests the slice,
or that requests it but has no pick (its queues emptied or in flight, or a
summary one cycle old), is passed over, and the record moves on to the core
refused in that cycle. The recorded core was not granted in the previous
cycle, so a repeated request from it is never dropped.

The state update of section 4.2 is unchanged. The cross-core pointer moves
past the winner also when the override chose it. A slice still grants one
pull per cycle whenever any core has a pick, so the override changes which
core is served and never the number of grants. Ports, registers, latency and
the top are unchanged.

A core-domain reset clears ``refused_valid`` and sets ``refused_core`` to 0
on the same edge as the rest of the slice (section 8.2), so the first pick
after a reset is plain round robin from core 0. An APB-domain reset does not
reach the record.

12.2 Starvation case
--------------------

The base revision can refuse a core in every cycle in which it requests.
Cores 1, 4, 8, 11 and 14 hold four pulls each, and their masks allow groups
0 to 3 of slices 2 and 3 and no group elsewhere. Both slices hold a backlog
at priority 0. Every core then sees the same priority in both slices, so each
fresh request goes to the slice that the steering rotation picks (section
6.3), and the requests settle into a pattern of four cycles. Slice 2 grants
cores 1, 4, 11 and 14 in turn, and slice 3 grants cores 14, 1, 4 and 11.
Core 8 requests slice 2 in the cycles in which slice 2 grants cores 14, 1
and 4, and slice 3 in the cycle in which slice 3 grants core 4. In each of
these cycles the winner comes before core 8 counting from the slice's
pointer, so core 8 is never granted, although it requests in every cycle.

In the ECO revision core 8 wins a slice whenever it was the first core
refused after that slice's winner and requests the slice again in the next
cycle. In the starve run this first happens in the case's second cycle, when
slice 2 has refused core 8 after core 4, so the pattern above never forms.

The testbench's starve run holds this case in a window of 200 cycles after
the backlog is built. In that window the ECO revision must deliver to core 8
with no run of more than 15 cycles without a descriptor while it holds a
pull.

In the first part of the same run, the masks of cores 3, 5 and 7 allow every
group of slice 0 and no other group. The enqueue ports offer 300 events at
priority 0 from cycle 0, to groups 0 to 11 of slice 0 in turn, and every
weight is 1. Cores 3 and 7 present a pull in every cycle up to cycle 329, so
each holds four pulls. Core 5 pulls once in cycles 60, 100, 140, 180, 220 and
260, so it holds one pull at a time. The ECO revision must answer each pull
of core 5 in that run within 8 cycles. The bound is stated for that run
alone, because beside other four-pull cores a one-pull core can wait longer.

The following table gives the starve run's figures in both revisions, from
the reference model and from the testbench on the RTL of each revision
(run record "ECO 01: refused-core override, function runs").

========================================================  ========  ===
Figure                                                    Base      ECO
========================================================  ========  ===
descriptors to core 8 in the window                       0         43
longest wait of core 8 (cycles)                           200       15
longest latency of core 5 beside cores 3 and 7 (cycles)   7         8
========================================================  ========  ===

The override bounds a wait only where the refused core requests the same
slice in the next cycle with a pick. A core refused on a queue's last event,
or one that always moves to another slice after a refusal, gains nothing from
it, so no bound is given on a pull's wait under contention in either
revision. For example, let every weight be 1 and events at priority 0 be
offered two per cycle to groups 0 and 1 of slices 0 and 1 in turn. The masks
of cores 0, 4, 11, 12 and 13 allow those groups in both slices, that of core
5 in slice 0 and that of core 9 in slice 1, and every other mask is 0. Core
13 holds two pulls and the others four. Core 4's fresh requests follow the
steering rotation, and after each refusal it is either not the first core
refused after the winner or requests another slice in the next cycle. The
override then never picks it, and in either revision core 4 can be refused
each time it requests while the other cores are served.

12.3 Implementation
-------------------

The frozen RTL in ``rtl/`` is the base revision and is not edited. The ECO
revision is the patch in ``eco/``, which ``make eco-rtl`` applies to a copy
of ``rtl/`` in ``build/eco/rtl`` and which touches ``slice_crosspick`` alone.
The record's id is decoded from its flops, so the override adds one AND-OR
term to the last select stage of the loop. The next record is formed from the
pick-valid bits, the winner and the pointer's next mask, in parallel with the
grant register's select. The ECO adds five flops per slice, which join the
slice's existing clock leaves and scan chains in the layout. Synthesis would
recode the id one-hot as a state machine, so the id carries the attribute
``fsm_encoding = "none"``.

The added logic maps to 231 cells per slice, five of them flops, when it is
synthesized alone with the flow's mapping at SS. A synthesis of the whole
cross-core pick grows from 1,334 to 2,038 cells, because the mapping copies
the new winner term into the queue and handle selects for delay. The layout
change is therefore made at the winner nets of the frozen netlist, which the
limit of 400 cells per slice added or moved allows (run record "ECO 01:
refused-core override, function runs").

The layout change is a stage of its own on the routed base slice
(``make eco-slice-final``, with the base folder in ``ECO_BASE``). The stage
reads each core's pick-valid bit from the grant register in a simulation of
the whole slice, because with the cross-core pointer at core c the register
loads core c whenever core c has a pick. Where the pickers were mapped with
the loop, no net keeps the name ``pick_valid``. The pick-valid net is then
the net that carries the bit, or its complement, with the pointer at random.
A term of the winner that drops the cores ahead of it equals the bit only
with the pointer at its own core and is not taken. Six cores of the slice of
run record "Flow 14" carry the bit inverted only, and each of them feeds the
new logic through an inverter. The sixteen winner nets are the nets equal
to the round robin of these bits and the pointer flops. A SAT proof on
their logic back to the registers and ports shows each to be
``pick_valid & ~blocked`` of its core.
The refused-core logic is synthesized alone from the patched cross-core
pick with the flow's mapping. Its outputs drive the winner nets, and each
net's former driver feeds the override as the base winner. Where the mapping
split a winner over pins of one gate (``pick_valid`` and ``~blocked``, or
their complements into an OR), those pins are moved to the winner net or to
one inverter of it, and the proof covers each such split. When the override
fires, the new winner is the base round robin with its pointer at the
refused core. The slice simulated with its pointer flops so moved therefore
gives what every register, memory and port must see after the splice. Once
the new cells are connected, the spliced slice is simulated as it stands and
compared with it, and the record's flops with the next record that the
patch forms from the grant register's pick-valid bits. A net that the new
logic misreads therefore fails the stage, whichever step chose it.

The new cells are placed beside their loads and legalized with every other
cell locked, so no base cell moves. The five flops join the nearest existing
clock leaf, and one scan link between two flops of a chain is cut to take
them. Every signal wire of the base is removed before the splice. An
incremental global route gives guides to the nets whose pins changed, and
every other net takes back the guides of the base's detailed route. The
detailed route then routes every net again within its guides, in sessions
as in the route repair. The base flow's final stage then places fill,
extracts parasitics and writes the netlists and views. The top is not
placed or routed again.

So far the stage has run to the route of the touched nets only. On the
routed slice of the first pass by make that route did not come out clean,
and the spliced database before route was proved equivalent to the patched
RTL (run record "ECO 02: layout stage on the routed slice"). On the routed
slice of run record "Flow 10" every untouched net kept its wires, but the
first detailed pass left 26,204 violations, nearly all between a rerouted
net and a kept wire near the new cells, so the route was stopped (run record
"ECO 03: route of the touched nets in place"). Fill, extraction and the
later steps have not been run on it. The detailed route with every wire
removed has not been run yet.

The reference model takes the change as a switch (``eco=True``), and its
traces of the ECO revision are in ``tests/cases`` beside those of the base.
The ECO revision has its own sign-off configurations with the locked limits
of each level.
