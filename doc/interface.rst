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

An event is transferred in a cycle in which ``enqN_valid`` and
``enqN_ready`` are both high. ``enq0_ready`` and ``enq1_ready`` always have
the same value. Events of one queue are delivered in the order in which they
were accepted, and an event of port 0 is ahead of an event of port 1 accepted
in the same cycle. An event with a group of 4G or above is dropped and
counted in ``DROPPED``. The block holds at most 512 events in each slice; a
full slice holds back its write queue, and ready then falls.

2.2 Pull and grant
------------------

A pull is accepted in a cycle in which ``pullNN_valid`` and ``pullNN_ready``
are both high. A core may hold four accepted pulls that have not been
answered, and ``pullNN_ready`` is low while it does. Every accepted pull is
answered by exactly one descriptor on ``grantNN_*``, in grant order, with no
backpressure. A pull stays pending until an event from a group allowed by
the core's mask is granted to it. ``grantNN_valid`` is high for one cycle for
each descriptor, and ``grantNN_descriptor`` holds its value until the next.

2.3 Where requests meet
-----------------------

The following table gives the outcome where two requests meet on one queue,
bank or register.

==============================================  ================================================
Case                                            Outcome
==============================================  ================================================
Two enqueues to one queue in one cycle          both accepted; port 0's event is granted first
Two cores for one queue's last event            the cross-core pick grants one; the other core
                                                is not granted from that queue and its pull
                                                stays pending
Pull accepted and a mask write in one cycle     the mask applies to picks from the cycle after
                                                its write in the ``clk`` domain; the order
                                                against a pull in flight is free
Weight write while a group has credit           the new weight is taken at the group's next
                                                round for each core
APB access and a core reset                     an access whose request is still raised when
                                                the reset ends gets ``apb_pslverr`` and has no
                                                effect; a write acknowledged before the reset
                                                is cleared by it
APB access and an APB reset                     the transfer is abandoned; a write may or may
                                                not have been performed
Descriptor write and read of one bank           the read goes first; the write takes the other
                                                bank or waits
==============================================  ================================================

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
read-only register or a weight write of zero ends with ``apb_pslverr`` and
has no effect; a read then returns zero. The registers are listed in the
following table.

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

The slice registers ``rst_n`` before it reaches the state, so a new level
acts from the second rising edge at which it is sampled. The state is
cleared from the second edge at which ``rst_n`` is sampled low. After it
rises, the inputs are ignored at the first edge at which it is sampled high
and taken from the second, and the outputs keep their reset values until
that second edge. The top presents no input to a slice before then.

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
