=====================================================
Tropicbird-SCHED timing constraints
=====================================================

.. contents::
   :local:
   :depth: 1

1. Clocks
=========

The block is timed on two clocks. ``clk`` reaches every register of the
top, the slices and all 24 macros, and ``apb_clk`` reaches only the APB
bridge. The two are asynchronous. The following table gives their periods in
each mode.

===========  ===========  ============  ==========  ===================
Clock        Port         Mission (ns)  Shift (ns)  Reaches
===========  ===========  ============  ==========  ===================
``clk``      ``clk``      1.0           10.0        top, slices, macros
``apb_clk``  ``apb_clk``  10.0          10.0        APB bridge only
===========  ===========  ============  ==========  ===================

Every clock carries 30 ps of setup and 10 ps of hold uncertainty in both
modes. Cells and nets are derated by 5% early and late. The three memory
macros (``fakeram_256x128``, ``fakeram7_256x32`` and ``fakeregfile_128x64``)
have a typical view only, so their cell delays are derated by 10%. The
constraint files are in ps and fF, the units of the kit's Liberty.

2. Modes
========

Each level has one constraint file for each mode, as listed in the following
table.

=========  ===========================  ======================================
Mode       Files                        Case analysis
=========  ===========================  ======================================
``func``   ``constraints/*.func.sdc``   ``scan_enable`` = 0, ``test_mode`` = 0
``shift``  ``constraints/*.shift.sdc``  ``scan_enable`` = 1, ``test_mode`` = 1
=========  ===========================  ======================================

The scan input of a flip-flop is timed whatever the value of
``scan_enable``, so the mission-mode file also times the chains at 1 GHz,
except the two crossings of the lockup latches (section 6.1).
The flow places and repairs with the mission-mode file.

3. Top port budgets
===================

Port delays count from the mean arrival of the clock at the level's own
registers, which ``at_mean_arrival`` of the sign-off tool gives once clocks,
case analysis and loads are set. Before the clock tree is built it gives the
ideal clock. Every input is driven by ``BUFx4_ASAP7_75t_R``, every output
drives 10 fF, and every minimum delay is 0. The mission-mode budgets are
listed in the following table.

===================  ====================================  ===========  ==========  ===========
Interface            Ports                                 Clock        Input (ps)  Output (ps)
===================  ====================================  ===========  ==========  ===========
Enqueue              ``enqN_*``                            ``clk``      550         550
Pull and grant       ``pullNN_*``, ``grantNN_*``           ``clk``      450         450
Core reset and test  ``rst_n``, ``test_mode``, ``scan_*``  ``clk``      500         500
APB                  ``apb_*``                             ``apb_clk``  5000        5000
===================  ====================================  ===========  ==========  ===========

In the shift mode every port has 5000 ps, input and output, against its own
clock.

4. Slice port budgets
=====================

4.1 Derivation
--------------

The slice meets the top on its two outer edges. Every slice output leaves a
register, and every input except ``alloc_take`` leaves a top register placed
beside the slice or in the end block next to it. The budgets are built from
these figures at SS with the 5% derate:

* about 100 ps from a register's clock to its output net, which is 70 ps
  from ``CLK`` to ``QN`` of ``SDFHx1`` and 30 ps for the inverter after it;
* about 1 ps per um of repeated wire, with ``BUFx4`` repeaters every 100 um;
* 970 ps of usable cycle, the period less the setup uncertainty.

The slice keeps 180 ps from its clock to each output pin, which is the
register's 100 ps and 80 ps for a buffer and up to 50 um of wire. The top uses the other
790 ps, so every output has an output delay of 790 ps. An input budget is the
top register's 100 ps and the wire to the slice pin.

4.2 Budgets
-----------

The mission-mode budgets of the slice are listed in the following table.
They are kept in the slice's sign-off configuration.

=============================================================  =========================================  ==================  ==========  ===========
Ports                                                          Source or use in the top                   Derivation (ps)     Input (ps)  Output (ps)
=============================================================  =========================================  ==================  ==========  ===========
``req_valid``, ``req_repeat``                                  steering registers beside the slice        100 + 40 (25 um)    140
``insert_*``, ``release_*``, ``rst_n``                         registers in the end block                 100 + 120 (120 um)  220
``cfg_valid``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``      register file in the east block            100 + 300 (300 um)  400
``alloc_take``                                                 write-queue binding, in the offer's cycle  180 + 270           450
``grant_*``, ``summary_*``, ``alloc_valid``, ``alloc_handle``  bank address, binding, steering            970 - 180                       790
``cfg_rdata``                                                  register file read data                    970 - 180                       790
``scan_in``, ``scan_enable``, ``test_mode``, ``scan_out``      chain segments and test pins               half the period     500         500
=============================================================  =========================================  ==================  ==========  ===========

The requests enter the grant loop, so their budget is held to a register and
a short wire, and leaves 830 ps for the path from ``req_valid`` through the
cross-core pick to the state registers. The handle offer and its take form
one cycle through both levels. It takes 180 ps in the slice to
``alloc_valid``, 270 ps in the top (50 ps of wire out, 170 ps of binding logic
and 50 ps of wire back), and 520 ps from ``alloc_take`` to the slice's
registers.
``grant_handle`` addresses a descriptor bank directly and needs about 140 ps
of the top's 790 ps, including the bank's 55 ps address setup.

Drivers and loads are those of the top. In the shift mode every slice port
has 5000 ps, input and output.

5. Crossings and asynchronous inputs
====================================

Both resets are asynchronous pins, each synchronized by two flip-flops of its
own clock. The APB bridge and the register file exchange a four-phase
handshake. The request and the acknowledge each pass a two-flop
synchronizer, and the access fields and the answer are held while the level
that qualifies them is raised. These paths are bounded with
``set_max_delay -ignore_clock_latency`` and have no hold check. No clock
groups are set, so any other path between ``clk`` and ``apb_clk`` stays timed
as a synchronous path. The bounds are listed in the following table.

====================================================================  ============================================  ============  ==========  ============
From                                                                  To                                            Mission (ps)  Shift (ps)  Scheme
====================================================================  ============================================  ============  ==========  ============
``rst_n``                                                             core reset synchronizer                       1500          15000       reset
``apb_rst_n``                                                         APB reset synchronizer                        15000         15000       reset
``request_reg``                                                       request synchronizer                          1000          1000        synchroniser
``request_write_reg``, ``request_word*_reg``, ``request_wdata*_reg``  command registers                             1000          1000        qualified
``acknowledge_reg``                                                   acknowledge synchronizer                      1000          1000        synchroniser
``acknowledge_error_reg``, ``acknowledge_rdata*_reg``                 ``apb_pslverr`` and ``apb_prdata`` registers  1000          1000        qualified
``scan_lockup_clk``                                                   ``apb_clk``, one scan input                   1000          timed       scan lockup
``scan_lockup_apb_clk``                                               ``clk``, one scan input                       1000          timed       scan lockup
====================================================================  ============================================  ============  ==========  ============

A reset bound is the pin's budget and one period of the synchronizing clock,
because the budget is part of the arrival. A handshake bound of one ``clk``
period keeps the skew between a held field and its qualifying level well
inside the two destination periods that the synchronizer takes. In the shift
mode the handshake carries no data and keeps its mission-mode bound. The
lockup latches are described in section 6.1.

The constraints name the registers as the netlist does. Synthesis names each
flip-flop after the register bit that it holds, with the suffix ``_reg``
(``request_word[3]_reg``).

6. Exceptions
=============

The following table lists every exception and its reason. No multicycle
path is set.

==================================================  =====  =========================================================
Exception                                           Modes  Reason
==================================================  =====  =========================================================
case analysis on ``scan_enable`` and ``test_mode``  both   mission use holds them low, scan shift holds them high
maximum delay from ``rst_n`` and ``apb_rst_n``      both   asynchronous pins into two-flop synchronizers
no hold check from ``rst_n`` and ``apb_rst_n``      both   the pins may change at any time
maximum delay across the APB handshake              both   level handshake with synchronized request and acknowledge
no hold check across the APB handshake              both   fields held while their synchronized level is raised
maximum delay from the lockup latches               func   each latch feeds one scan input on the other clock, unused
                                                           with ``scan_enable`` at 0 (section 6.1)
no hold check from the lockup latches               func   the same scan inputs (section 6.1)
==================================================  =====  =========================================================

6.1 Scan lockup latches
-----------------------

Chain 7 of the top passes from ``clk`` flops to the ``apb_clk`` flops
through ``scan_lockup_clk`` and back to ``clk`` flops through
``scan_lockup_apb_clk``. Each latch is open while its clock is low and
drives the scan input of the first flop after it, which is on the other
clock. In the shift mode both clocks have a period of 10 ns and one phase,
so each latch gives its crossing half a period, and the shift constraints
leave both crossings timed. In the functional mode ``clk`` falls 0.5 ns
before a rising edge of ``apb_clk``, and ``apb_clk`` falls on a rising edge
of ``clk``. With the tree arrivals of the specification, section 8.1, the
first crossing misses setup and the second misses hold, although the scan
inputs are not used in that mode.

The functional mode therefore bounds both crossings to one ``clk`` period
with ``-ignore_clock_latency`` and removes their hold checks, as for the
handshake. The exception rests on three facts, which
``scripts/check_lockup_crossing.py`` checks on the stitched database of the
top (``make check-lockup-crossing`` on the final top, in ``own-checks``):

* Every load of each latch's output, through buffers, is the ``SI`` pin of
  a flop clocked from the other clock's port.
* The flop's Liberty ``next_state``, with ``SE`` at 0, is the same for both
  values of ``SI``. For ``SDFHx*`` it is ``(!D * !SE) + (!D * !SI) + (SE *
  !SI)``, which reduces to ``!D``.
* The flop's ``SE`` pin is driven by the port ``scan_enable``, through
  buffers only, and the functional mode holds that port at 0.

The bad case is the stitched top with the ``SE`` pin of the flop after
``scan_lockup_clk`` tied high (``make check-lockup-crossing-bad``), which
the check rejects. The constraints take each latch with ``get_cells
-quiet``, because the latches exist only after stitching, so the exceptions
are absent from synthesis and global placement.

The crossings were timed on the top that was placed globally and stitched
from the RTL of commit a8f6d3e (verification plan, section 8.5), with
placement parasitics at SS. The tree arrivals of the specification, section
8.1 (712.6 ps for ``clk`` registers and 190.1 ps for ``apb_clk`` registers,
late mean), were set as clock latencies, so the figures are estimates. The
results are listed in the following table.

=================================================  =========  ================  ================
Path                                               Mode       Before (ps)       After (ps)
=================================================  =========  ================  ================
``scan_lockup_clk`` to ``apb_prdata[23]_reg/SI``   func       setup -126.2      bound +926.3
``scan_lockup_apb_clk`` to a ``clk`` flop's SI     func       hold -322.8       bound +688.6
``scan_lockup_clk`` to ``apb_prdata[23]_reg/SI``   shift      setup +4,378.2    setup +4,378.2
``scan_lockup_apb_clk`` to a ``clk`` flop's SI     shift      no path timed     no path timed
=================================================  =========  ================  ================

The flop after ``scan_lockup_apb_clk`` in that database is a port output
register behind a clock gate (``grant04_descriptor[67]_reg``). In the shift
mode, with ``test_mode`` held at 1, the timer finds no path from or to that
register, and ``check_setup`` lists 9,444 unconstrained endpoints. With the
case analysis of ``test_mode`` removed, the register's output path is timed
(+4,847.4 ps). The cause was not traced further, so the second crossing is
not timed in the shift mode.
