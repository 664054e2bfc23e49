=====================================================
Tropicbird-SCHED interface
=====================================================

1. Top-level ports
==================

Every ready and valid output comes from a flip-flop. NN is the core number,
00 to 15, and N is the enqueue port, 0 or 1. GB is clog2(4G), 6 at G = 12.
The ports of ``sched_top`` are listed in the following table.

================================  =====  =========  ====  ==========================================
Port                              Dir    Width      Edge  Description
================================  =====  =========  ====  ==========================================
``clk``                           in     1          east  core clock, 1.0 GHz
``rst_n``                         in     1          east  core reset, active low
``enqN_valid``                    in     1          west  event offered
``enqN_ready``                    out    1          west  event accepted when valid and ready
``enqN_descriptor``               in     128        west  event payload, returned unchanged
``enqN_group``                    in     GB         west  group, 0 to 4G-1
``enqN_priority``                 in     2          west  priority, 0 highest
``pullNN_valid``                  in     1          n/s   request for one event
``pullNN_ready``                  out    1          n/s   pull accepted when valid and ready
``grantNN_valid``                 out    1          n/s   descriptor delivered
``grantNN_descriptor``            out    128        n/s   descriptor
``apb_clk``                       in     1          east  APB clock, 100 MHz, asynchronous
``apb_rst_n``                     in     1          east  APB reset, active low
``apb_psel``                      in     1          east  APB select
``apb_penable``                   in     1          east  APB enable
``apb_pwrite``                    in     1          east  APB write
``apb_paddr``                     in     12         east  byte address
``apb_pwdata``                    in     32         east  write data
``apb_prdata``                    out    32         east  read data
``apb_pready``                    out    1          east  transfer complete
``apb_pslverr``                   out    1          east  transfer error
``test_mode``                     in     1          east  test mode, clock gate test enable
``scan_enable``                   in     1          east  scan shift enable
``scan_in``                       in     8          east  scan chain inputs
``scan_out``                      out    8          east  scan chain outputs
================================  =====  =========  ====  ==========================================

Pull and grant ports of cores 00 to 07 are on the north edge, those of cores
08 to 15 on the south edge.

2. Port behaviour
=================

2.1 Enqueue
-----------

An event is transferred in a cycle in which ``enqN_valid`` and ``enqN_ready``
are both high. ``enqN_valid`` may fall before the transfer, and nothing is
then transferred. ``enq0_ready`` and ``enq1_ready`` always have the same
value. Events of one queue are delivered in the order in which they were
accepted, and an event of port 0 is ahead of an event of port 1 accepted in
the same cycle. An event with a group of 4G or above is dropped and counted in
``DROPPED``. The block holds at most 512 events in each slice; a full slice
holds back its write queue, and ready then falls.

2.2 Pull and grant
------------------

A pull is accepted in a cycle in which ``pullNN_valid`` and ``pullNN_ready``
are both high. ``pullNN_valid`` may fall before the pull is accepted, and no
pull is then accepted. A core may hold four accepted pulls that have not been
answered, and ``pullNN_ready`` is low while it does. Every accepted pull is
answered by exactly one descriptor on ``grantNN_*``, in grant order, with no
backpressure. A pull stays pending until an event from a group allowed by the
core's mask is granted to it. No bound is given on this wait while other cores
contend for the same groups, and in either revision a core can be refused for
as long as they do (specification, section 12.2). ``grantNN_valid`` is high
for one cycle for each descriptor, and ``grantNN_descriptor`` holds its value
until the next, except that it may change while the core reset acts.

2.3 Where requests meet
-----------------------

The following table gives the outcome where requests meet on one queue,
slice, bank or register. Cycle e is the cycle in which an event is accepted,
and cycle p the one in which a pull is accepted.

==============================================  ==================================================
Case                                            Outcome
==============================================  ==================================================
Two enqueues to one queue in one cycle          Both are accepted, and port 0's event is granted
                                                first.
Two events of one input-buffer entry for one    Neither event is dispatched. The entry is
slice, with one free place in its write queue   dispatched whole in the first cycle that starts
                                                with two free places, and the entries behind it
                                                wait.
Enqueue and a pending pull of a core whose      The event can be granted from e+5, so its
mask allows the event's group                   descriptor reaches a grant port in e+9 at the
                                                earliest. A pull that waits with no other
                                                eligible event is answered in cycle e+11 or p+6,
                                                whichever is later, without contention.
Pulls of several cores steered to one slice in  The slice grants one of them (section 5.2). The
one cycle                                       pulls of the others stay pending and are
                                                requested again in the next cycle while a
                                                summary shows an eligible priority for them.
Two cores for one queue's last event            The cross-core pick grants one. The other core is
                                                not granted from that queue, and its pull stays
                                                pending.
One core with the same best priority in         A fresh request decided at the end of cycle t
several slices                                  goes to the first of those slices at or after
                                                slice (c + r) mod 4, for core c, with the
                                                rotation count r as it stands in cycle t. r is 0
                                                after reset and advances by one at the end of
                                                every cycle in which any core presents a
                                                request. A repeated request stays on its slice.
Pull accepted and a descriptor delivered to     The count of unanswered pulls is unchanged.
one core in one cycle                           ``pullNN_ready`` is high in the next cycle when
                                                fewer than four pulls are unanswered, so a core
                                                that holds four and receives a descriptor in
                                                cycle t can have a pull accepted in t+1.
Pull accepted and a mask write in one cycle     The mask applies to picks from the cycle after
                                                its write in the ``clk`` domain. The order
                                                against a pull in flight is free.
Weight write against a credit write-back in     The weight is taken only at the credit
flight                                          write-back of the group's first grant to a core
                                                in each round, two cycles before that grant's
                                                descriptor reaches the port. A write-back before
                                                the write's setup phase takes the old weight, and
                                                one after its ``apb_pready`` the new weight. In
                                                between, the order is free. A core that already
                                                holds credit for the group keeps it until the
                                                credit runs out.
APB read of ``DROPPED`` and a drop during the   The count is read in one ``clk`` cycle between
transfer                                        the setup phase and ``apb_pready``. It includes
                                                every drop made before the setup phase and no
                                                drop of an event accepted after ``apb_pready``.
                                                Whether a drop made during the transfer is
                                                counted is free.
APB access and a core reset                     An access acknowledged before the reset reaches
                                                the register file completes with its own answer.
                                                A read returns its data, and a write was
                                                performed and is then cleared by the reset. An
                                                access not acknowledged by then whose request is
                                                still raised when the reset ends gets
                                                ``apb_pslverr`` and has no effect. An access
                                                whose request is raised only after the reset has
                                                ended is performed normally.
APB access and an APB reset                     The transfer is abandoned, and a write may or
                                                may not have been performed.
Descriptor write and read of one bank           The read goes first, and the write takes the
                                                other bank or waits.
==============================================  ==================================================

2.4 Core reset
--------------

``rst_n`` is asynchronous and active low. No port accepts a transfer while
the logic behind it is in reset. The readys fall one ``clk`` edge before the
reset clears the state, so a transfer in the last cycle in which they are
high is accepted and then lost with every other undelivered event and pull.
While the reset acts, ``enqN_ready``, ``pullNN_ready`` and every
``grantNN_valid`` are low. After ``rst_n`` rises, the readys rise together
on the last edge at which the reset acts. The first cycle in which they are
high is the first cycle after the reset, and a transfer in that cycle is
accepted normally. The edges from the pin to each of these steps are listed
in the specification, section 8.2. ``apb_rst_n`` alone changes none of these
ports.

3. Registers
============

Registers are 32 bits wide, at word-aligned byte addresses; ``apb_paddr``
bits 1:0 are ignored. An access to an unmapped address, a write to a
read-only register or a weight write whose bits CW-1:0 are zero ends with
``apb_pslverr`` and has no effect, and a read then returns zero. The
registers are listed in the following table.

============  =====================  ====  ============  ==========================================
Address       Name                   Type  Reset         Description
============  =====================  ====  ============  ==========================================
0x000         ``ID``                 RO    0x53434844    block identifier
0x004         ``PARAMS``             RO    see text      bits 7:0 G, bits 15:8 CW
0x008         ``DROPPED``            RO    0             enqueues dropped for a bad group, saturating
                                                         at 0xFFFF (bits 15:0)
0x100+4i      ``MASK[c][s]``         RW    all ones      i = 4c + s; bit j allows core c group sG+j
0x200+4g      ``WEIGHT[g]``          RW    1             weight of group g, bits CW-1:0, 1 or more
============  =====================  ====  ============  ==========================================

MASK has G bits and WEIGHT has CW bits; the others read as zero. ``PARAMS``
reads 0x0000100C at G = 12.

4. Slice ports
==============

The ports of ``sched_slice`` are listed in the following table. Every output
comes from a flip-flop, except ``alloc_valid``, which selects between two
flip-flops by a third (specification, section 5.3). All inputs are in the
``clk`` domain.

================================  =====  =========  ==========================================
Port                              Dir    Width      Description
================================  =====  =========  ==========================================
``clk``                           in     1          core clock
``rst_n``                         in     1          synchronous reset, active low, from the top
``test_mode``                     in     1          clock gate test enable
``scan_enable``                   in     1          scan shift enable
``scan_in``                       in     8          scan chain inputs
``scan_out``                      out    8          scan chain outputs
``req_valid``                     in     16         request per core
``req_repeat``                    in     16         the request repeats last cycle's
``grant_valid``                   out    1          a grant this cycle
``grant_core``                    out    4          granted core
``grant_handle``                  out    9          handle of the granted event
``grant_group``                   out    GW         local group
``grant_priority``                out    2          priority
``summary_valid``                 out    16         core c has an eligible queue
``summary_priority``              out    32         best priority of core c at bits 2c+1:2c
``alloc_valid``                   out    2          an offered handle per bank
``alloc_handle``                  out    18         bank b's handle at bits 9b+8:9b
``alloc_take``                    in     2          the top takes bank b's offer this cycle
``insert_valid``                  in     1          link a written handle into a queue
``insert_handle``                 in     9          handle
``insert_group``                  in     GW         local group
``insert_priority``               in     2          priority
``release_valid``                 in     1          a handle whose descriptor has been read
``release_handle``                in     9          handle
``cfg_valid``                     in     1          register access
``cfg_write``                     in     1          write
``cfg_addr``                      in     6          bit 5 set: weight of local group bits 4:0;
                                                    clear: mask of core bits 3:0
``cfg_wdata``                     in     32         write data
``cfg_rdata``                     out    32         read data, in the cycle after the access
================================  =====  =========  ==========================================

5. Slice behaviour
==================

5.1 Requests and grants
-----------------------

A request (``req_valid``) in cycle t is answered on ``grant_`` in cycle
t+1. ``grant_core`` then names the core that won the pick of cycle t, and
``grant_valid`` is low when no core had a pick. A queue that receives an
insert in cycle t can be granted from cycle t+1. ``summary_`` in cycle t+1
is computed from the queue counts and masks at the start of cycle t. An
insert in cycle t is therefore in the summaries from t+2, and the last event
of a queue taken by the pick of cycle t is still in them in t+1.

5.2 Where requests meet
-----------------------

The following table gives the outcome where requests meet at the slice.

==============================================  ==================================================
Case                                            Outcome
==============================================  ==================================================
Several cores with a pick in one cycle          One core is granted, the first with a pick
                                                counting upward, modulo 16, from the core after
                                                the last one granted (from core 0 after reset).
                                                The others get no grant in that cycle. In the
                                                ECO revision the first core refused after the
                                                winner wins the next pick if it still has one
                                                (specification, section 12.1).
``req_repeat`` from the core that ``grant_``    The request is dropped. It makes no pick and
names in the same cycle                         starts no round. A repeat from any other core is
                                                taken as a plain request.
Insert and a grant of one queue in one cycle    Both take effect, and the count is unchanged. The
                                                grant takes the queue's head and never the
                                                inserted handle.
Link write and refill read of one linked-list   The refill read takes the array, and the link
array in one cycle                              write waits in the posted buffer. A refill whose
                                                address is in the buffer is answered from it
                                                without the array. Neither is seen at the ports,
                                                except that the offers are withheld while the
                                                buffer holds three or more writes
                                                (specification, section 5.3).
Release and an allocation of one handle         A handle released in cycle t joins the free set
                                                at the end of t, so the search of cycle t does
                                                not see it, and it can be offered from t+2. A
                                                handle is released only after it was taken, so
                                                its release never meets its own offer.
Take and the offer of one bank                  The take in cycle t uses the offer of cycle t.
                                                From t+1 the bank offers the lowest handle of
                                                the bank that was free at the start of t, or
                                                nothing when it has none or withholds it. A take
                                                while the bank's ``alloc_valid`` is low is
                                                ignored.
``cfg_`` write and a pick in one cycle          The pick uses the old value. A mask written in
                                                cycle t applies to the picks from t+1 and to
                                                ``summary_`` from t+2. A weight written in cycle
                                                t is taken by the credit write-backs from t+1.
==============================================  ==================================================

5.3 Reset
---------

The slice registers ``rst_n`` before it reaches the state, so a new level
acts from the second rising edge at which it is sampled. The state is
cleared from the second edge at which ``rst_n`` is sampled low. After it
rises, the inputs are ignored at the first edge at which it is sampled high
and taken from the second, and the outputs keep their reset values until
that second edge. The top presents no input to a slice before then.
