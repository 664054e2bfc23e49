=====================================================
Tropicbird-SCHED integration notes
=====================================================

.. contents::
   :local:
   :depth: 1

1. Design
=========

``sched_top`` is a hard block that the chip places whole. It holds the
enqueue path, the descriptor store of eight ``fakeram_256x128`` banks,
steering, the return path, the APB register file and four instances of the
hardened partition ``sched_slice`` (``u_slice0`` to ``u_slice3``). Each
slice holds two ``fakeram7_256x32`` and two ``fakeregfile_128x64`` macros.
What is seen at the ports and registers is given in the interface
description, and the constraints in Tropicbird-SCHED timing constraints.

The block runs on two clocks and two resets in two modes (``func`` and
``shift``). It routes on M1 to M7, and its supply pins are its M7 straps.
It is delivered as the files of section 8, which ``make handoff`` builds
from the repository. A team that reuses the slice alone takes the slice's
files from the same delivery, on the terms of section 8.3.

Every figure below names the configuration, report or run that gives it.
The routed databases of both levels are of the frozen RTL (commit
dfd2b43, run record "Flow 06: routing over the slices, repair after the
tree"). The RTL changes after the freeze (the specification, section 11)
change the outlines, the chain lengths and the reset's register count, so
for those figures the rule is given with the file that produces the
figure, and no number of the older database is quoted.

2. Clocks
=========

Both clocks enter on the east edge. Their periods and reach are listed in
the following table, from the constraints of each mode.

===========  ===========  ==========  ==========  ====================================  ==================================
Clock        Port         Func (ns)   Shift (ns)  Reaches                               Relation to ``clk``
===========  ===========  ==========  ==========  ====================================  ==================================
``clk``      ``clk``      1.0         10.0        every register of the top and the     none
                                                  slices, and all 24 macros
``apb_clk``  ``apb_clk``  10.0        10.0        the APB bridge only                   asynchronous in ``func``, timed on
                                                  (``top_apb_bridge``)                  the same edges as ``clk`` in shift
===========  ===========  ==========  ==========  ====================================  ==================================

Every clock carries 30 ps of setup and 10 ps of hold uncertainty in both
modes. Cells and nets are derated by 5%, and the memories by 10%
(section 9). No clock groups are set. The two clocks meet only at the APB
handshake, which is bounded to one ``clk`` period with no hold check, and at
the lockup latches of chain 7, where the scan links pass from one clock to
the other (section 7). The shift constraints time both clocks on the same
edges, so the tester must drive them in phase.

The chip's clock tree drives ``clk`` of ``sched_top``. The port budgets of
section 4 count from the mean arrival of ``clk`` at the top's own
registers, so the chip must balance the ``clk`` pin against that mean
insertion delay. The top's Liberty, written as the slice's is, gives it as
the pin's ``max_clock_tree_path`` and ``min_clock_tree_path``. Inside the
top, each slice stays on the tree builder's macro tree, which allows for
the insertion delay in the slice's Liberty. The clock pins of each
memory get a leaf buffer of their own, fed from the net that feeds the
nearest register leaf, so that the memory's clock arrives with those
registers (``flow/cts.tcl``).

The insertion delay and skew of each level are reported at SS and FF by
``scripts/check_clock_tree.tcl`` (``make check-clock-tree``) on the final
databases. The sign-off command's clock check also holds every register
on a port path to within 50 ps of the mean at every corner.

3. Resets and their order
=========================

3.1 Resets
----------

Both resets are asserted asynchronously at the pin and act synchronously,
because the kit's scan flip-flops have no asynchronous reset. Each clock
must therefore run while its reset is asserted. The resets are listed in
the following table.

=============  ===========  ==============================  ===============================  =========================
Reset          Clock        Synchronizer                    Clears                           Shortest pulse
=============  ===========  ==============================  ===============================  =========================
``rst_n``      ``clk``      two ``clk`` flip-flops, then    every event, queue, credit,      two ``clk`` periods
                            two distribution levels         pointer and register, and
                                                            drops the readys
``apb_rst_n``  ``apb_clk``  two ``apb_clk`` flip-flops      the APB bridge only              not stated, and two
                                                                                             ``apb_clk`` periods at
                                                                                             power-on (section 3.2)
=============  ===========  ==============================  ===============================  =========================

The effect of each reset alone, and of an APB access that meets either, is
given in the specification, sections 8.2 and 8.3.

3.2 Order at power-on
---------------------

Both clocks must run, and ``apb_rst_n`` must have been asserted for at
least two ``apb_clk`` cycles before ``rst_n`` is first released
(the specification, section 8.3). Until the APB reset has acted, the
bridge's request level is unknown, and a core side that leaves reset first
can take it for an access. The four-state run fails in this way when the
core reset is released after 20 ``clk`` cycles (the verification plan,
section 8.4). Once the APB reset has acted, the two resets may be released
in either order, and either may later be asserted alone at any time.

3.3 Distribution of the core reset
----------------------------------

``rst_n`` passes through a synchronizer and two levels of distribution
registers, so that every state register leaves reset on the same edge and
no path runs from a slice's ``rst_n`` pin to its state. The levels are
listed in the following table.

=====  ==========================================================  ==============
Edge   Registers taking the new level                              Level
=====  ==========================================================  ==============
0      synchronizer, first stage, outside the scan chains          top
1      synchronizer, second stage                                  top
2      first level: one register beside each slice, which drives   top
       the slice's ``rst_n``, and one for the port flags of the
       west edge and of each strip
3      second level: one register for each unit and each core's    slices and top
       picker in every slice, one for each of the top's own units
       and strips, behind the port flags' register of its side,
       and the port ready and grant valid registers
4      state registers                                             slices and top
=====  ==========================================================  ==============

Edge 0 is the first ``clk`` edge at which the synchronizer samples the new
level. The port sequence that follows, with the first cycle after a reset,
is given in the specification, section 8.2. The slices' own registers are
counted in it, so the readys change one cycle later than they would with
the first level driving the state.

A context other than ``sched_top`` must drive the slice's ``rst_n`` from a
``clk`` register within its 220 ps budget, and present no input before the
second edge at which the slice samples ``rst_n`` high (the interface
description, section 4).

4. Port budgets
===============

4.1 Where they are measured
---------------------------

Every port delay counts from the mean arrival of its clock at the level's
own registers. Clock gates and the clock pins of macros, the slices'
among them, are left out of the mean. Before the clock tree the mean is the
ideal clock edge. After it, the delay is referred to the clock pin of the
register nearest the mean at every corner, so the budget follows the
built tree.

The delivered constraint files get this from the sign-off command's
helper. Their first command is ``source /opt/signoff/sdc.tcl``, and once
clocks, case analysis and loads are set they take
``set outside [at_mean_arrival clk]``, which returns ``-clock clk`` before
the tree and ``-clock clk -reference_pin PIN`` after it. The flow sets
``clock_tree_built`` and reads the constraints again after the tree,
before repair, at the final stage and when it writes the views
(``read_tree_constraints`` in ``flow/common.tcl``). A team without the
sign-off command must supply that helper at that path, or replace
``{*}$outside`` with ``-clock`` and a reference pin of its own. The
as-built file ``6_final.sdc`` holds the functional
mode as read after the tree at SS, with the reference pin written out, so
it reads without the helper. It holds no shift mode and suits only the
database that wrote it.

4.2 Top
-------

Every input is driven by ``BUFx4_ASAP7_75t_R``, every output drives
10 fF, and every minimum delay is 0. The functional budgets are listed in
the following table, from ``constraints/sched_top.func.sdc`` and the
top's locked limits. The chip's share is the input or output delay. The
top keeps the period less the 30 ps setup uncertainty and the chip's
share.

==============  ====================================================  ===========  ==========  ===========  =========
Interface       Ports                                                 Clock        Chip's      Chip's       Top keeps
                                                                                   input (ps)  output (ps)  (ps)
==============  ====================================================  ===========  ==========  ===========  =========
Enqueue         ``enqN_valid``, ``enqN_descriptor``, ``enqN_group``,  ``clk``      550         550          420
                ``enqN_priority`` in, ``enqN_ready`` out
Pull and grant  ``pullNN_valid`` in, ``pullNN_ready``,                ``clk``      450         450          520
                ``grantNN_valid``, ``grantNN_descriptor`` out
Test            ``test_mode``, ``scan_enable``, ``scan_in`` in,       ``clk``      500         500          470
                ``scan_out`` out
APB             ``apb_psel``, ``apb_penable``, ``apb_pwrite``,        ``apb_clk``  5000        5000         4970
                ``apb_paddr``, ``apb_pwdata`` in, ``apb_prdata``,
                ``apb_pready``, ``apb_pslverr`` out
==============  ====================================================  ===========  ==========  ===========  =========

In the shift mode every port has 5000 ps, input and output, against its
own clock. The reset pins have an input delay like the other ports, and
in place of a hold check a maximum delay that bounds the path to their
synchronizer. The bound is the input delay and one period of the
synchronizing clock, as listed in the following table.

=============  ===========  =====  ===========  ===========  =========
Input          Clock        Input  Bound, func  Bound,       Top keeps
                            (ps)   (ps)         shift (ps)   (ps)
=============  ===========  =====  ===========  ===========  =========
``rst_n``      ``clk``      500    1500         15000        1000
``apb_rst_n``  ``apb_clk``  5000   15000        15000        10000
=============  ===========  =====  ===========  ===========  =========

4.3 Slice
---------

The slice's budgets are derived from the top's registers and wires in
Tropicbird-SCHED timing constraints, section 4, and kept in
``constraints/sched_slice.func.sdc`` and the slice's sign-off
configuration. They count from the mean arrival at the slice's own
registers, in the same way. Requests keep the shortest input budget
(140 ps), because they enter the grant loop. Every output has an output
delay of 790 ps, which the top uses, and every output but ``alloc_valid``
leaves a register. A context other than ``sched_top`` must meet these
budgets, or the slice must be built again against budgets of its own.

5. Static IR drop
=================

The limit of 3% per rail is shared out between the levels, because a
cell in a slice sees the top's drop to the slice's supply pins and the
slice's own drop added. The analysis of each level feeds its supply nets
at its own supply pins, so the 3% starts at the M7 straps of
``sched_top``, and the chip's drop up to those straps is outside it. The
shares and the power
taken for the analysis are listed in the following table, from the locked
limits of each level.

=========  =====  =======================  =====================================================
Level      Share  Fed at                   Power in the analysis
=========  =====  =======================  =====================================================
slice      1%     its M6 straps            its cells at the testbench's workload, as ``u_slice0``,
                                           1.5 mW per ``fakeram7_256x32``, 2 mW per
                                           ``fakeregfile_128x64``
top        2%     its M7 straps            its cells at the same workload, 3 mW per
                                           ``fakeram_256x128``, each slice at the power of the
                                           slice's own sign-off run
=========  =====  =======================  =====================================================

The top's M7 straps cross the slices and join their M6 straps, which are
the slices' supply pins (``flow/config/sched_top.tcl``). The sign-off
command's IR check of each level gives the drop (``ir_drop_pct``).

6. Pins
=======

6.1 Top
-------

The top's pins are placed by ``flow/sched_top_floorplan.py``, on the
layer's track pitch. Within a group the ports follow the order listed, each
bus from bit 0, and a gap of four pin spacings separates two groups. The
west and east edges spread their groups evenly between points 3 um from the
corners. On the north and south edges the ports of four cores form a field
at each end of the slice cluster, centred in a span of 100 um
(``port_group_width``) that starts at the cluster's west edge or ends at its
east edge. A field's 524 pins stand three M5 pitches apart and take about
77 um. The fields sit at the ends because each return register feeds the
port selects of all sixteen cores, so a return net then crosses the die
once (the specification, section 9.2). The edges are listed in the
following table.

======  =====  ============  ===================================================================
Edge    Layer  Order         Groups
======  =====  ============  ===================================================================
north   M5     west to east  cores 00 to 03 at the cluster's west end and 04 to 07 at its east
                             end, each ``pullNN_valid``, ``pullNN_ready``, ``grantNN_valid``,
                             ``grantNN_descriptor``
south   M5     west to east  cores 08 to 11 at the cluster's west end and 12 to 15 at its east
                             end, as on the north edge
west    M4     north to      ``enq0_valid``, ``enq0_ready``, ``enq0_group``, ``enq0_priority``,
               south         ``enq0_descriptor``, then the same of port 1
east    M4     north to      ``apb_clk``, ``apb_rst_n``, ``apb_psel``, ``apb_penable``,
               south         ``apb_pwrite``, ``apb_paddr``, ``apb_pwdata``, ``apb_prdata``,
                             ``apb_pready`` and ``apb_pslverr``, then ``clk`` and ``rst_n``,
                             then ``test_mode``, ``scan_enable``, ``scan_in`` and
                             ``scan_out``
======  =====  ============  ===================================================================

The position, layer and direction of every signal pin are written from the
final database to ``pin_order.txt`` by ``scripts/pin_order.tcl``, which
lists the north and south edges from west to east and the east and west
edges from south to north.

The die is the slice cluster with an end block on the west and east sides
and a strip on the north and south sides: twice the slice's width, a
9.6 um channel, two end blocks of 71.5 um and two margins of 2.16 um wide,
and twice the slice's height, a 9.6 um channel, two strips of 38.88 um and
two margins tall, with the core rounded to whole rows. The strips are as
tall as the long horizontal nets along them need on M4 and M6, and the end
blocks as wide as the die's 1.5:1 then allows (the specification,
section 9.3). The die therefore follows the slice's outline, and the size
of the built die is the ``SIZE`` of ``sched_top.lef`` and the ``DIEAREA``
of ``6_final.def``.

6.2 Slice
---------

The slice's pins sit on two edges of its master, and its four macros at
the master's south-east corner (``flow/sched_slice_floorplan.py``). The
edges are listed in the following table.

======  =====  ============  ===================================================================
Edge    Layer  Order         Groups
======  =====  ============  ===================================================================
north   M5     west to east  ``grant_valid``, ``grant_core``, ``grant_group`` and
                             ``grant_priority``, then cores 0 to 7 (each ``req_valid``,
                             ``req_repeat``, ``summary_valid`` and its two
                             ``summary_priority`` bits), then ``clk`` and ``rst_n``, then
                             cores 8 to 15, then the ``cfg_*`` ports, then
                             ``test_mode``, ``scan_enable``, ``scan_in`` and ``scan_out``
west    M4     north to      ``grant_handle``, then ``alloc_handle``, ``alloc_take`` and
               south         ``alloc_valid`` of bank 0 and of bank 1, then the
                             ``insert_*`` ports, then the ``release_*`` ports
======  =====  ============  ===================================================================

The exact order is in the slice's ``pin_order.txt``. The supply pins are
the slice's M6 straps. The core is sized at 56% utilization of the
synthesized cell and macro area, with a height of 0.70 times its width,
and the outline adds a margin of 2.16 um on each side
(``flow/config/sched_slice.tcl``). The size of the built outline is the
``SIZE`` of ``sched_slice.lef``.

The top places the slices in a 2 x 2 cluster, so that each slice's pin
edges face out and its macros face the cluster's centre. The orientations
are listed in the following table.

============  ==========  ===========  ==============================
Instance      Place       Orientation  Pin edges face
============  ==========  ===========  ==============================
``u_slice0``  north-west  R0           north and west
``u_slice1``  north-east  MY           north and east
``u_slice2``  south-west  MX           south and west
``u_slice3``  south-east  R180         south and east
============  ==========  ===========  ==============================

Slice s owns banks 2s and 2s+1, which stand in the end block on its side.

7. Scan chains
==============

7.1 Shift
---------

Every flip-flop is a scan flip-flop (``SDFHx1``, whose only output is
inverting), except the first stage of each of the top's four
synchronizers, which keeps its scan input tied low. In shift,
``test_mode`` is high, which opens the test enable of every clock gate,
``scan_enable`` is high, and both clocks run at 100 MHz. One load takes as
many shift cycles as the longest chain holds flip-flops. The lockup
latches add no cycle.

7.2 Chains
----------

Each level has eight chains. The chains of the top are listed in the
following table.

=========  ===============  =====================================================  ================
Chain      From             Through                                                To
=========  ===============  =====================================================  ================
0 to 6     ``scan_in[k]``   chain k of ``u_slice0``, ``u_slice1``, ``u_slice2``    ``scan_out[k]``
                            and ``u_slice3``, then segment k of the top's own
                            ``clk`` flip-flops
7          ``scan_in[7]``   chain 7 of the four slices, a lockup latch on          ``scan_out[7]``
                            ``clk``, the ``apb_clk`` flip-flops, a lockup latch
                            on ``apb_clk``, then segment 7 of the top's own
                            ``clk`` flip-flops
=========  ===============  =====================================================  ================

The route through the slices is wired in the top's RTL (the specification,
section 8.4). The top's segments are stitched at placement between
``u_slice3`` and the ports, so every scan output leaves a top register and
only the ``scan_out`` ports are rewired. Inside the slice, chain k runs
from ``scan_in[k]`` to ``scan_out[k]`` and is stitched by the slice's own
placement. Flip-flops are taken in bands of ten rows, west to east and
back. After the clock tree each run of flip-flops is relinked leaf by
leaf, but it keeps its first and last flip-flop, so the lengths stay as
stitched.

7.3 Lengths
-----------

The lengths follow from the flip-flop counts by the rule in the following
table, where N is the slice's flip-flop count and M the count of the top's
own flip-flops other than the four first stages, ``apb_clk`` flip-flops
included.

================  ==========================  ==============================
Chain             Chains 0 to 6               Chain 7
================  ==========================  ==============================
slice, chain k    ceil(N / 8)                 N - 7 ceil(N / 8)
top segment k     ceil(M / 8)                 M - 7 ceil(M / 8)
top, chain k      4 x slice chain k           4 x slice chain 7
                  + top segment k             + top segment 7
================  ==========================  ==============================

The stitching stage prints each chain's count in
``build/LEVEL/logs/4_2_scan_chains.log``.
``scripts/scan_chain_lengths.py`` traces every chain of the stitched
databases and writes its length, its inversion and the slices that it
passes to ``build/checks/sched_slice_chains.json`` and
``build/checks/sched_top_chains.json`` (``make
build/checks/sched_top_chains.json``). A chain inverts when it holds an
odd number of inversions. ``make check-scan-shift`` shifts every chain of
the final netlists with those lengths and inversions (the verification
plan, section 8). The chain descriptions are not part of the hand-off.

Neither level's RTL has a scan path, because the slice's RTL ties its
``scan_out`` low. Scan is tested on the netlists only, and the equivalence
checks hold ``scan_enable`` and ``test_mode`` low for the rewired
``scan_out`` ports.

8. Views and hand-off
=====================

8.1 Files
---------

``make handoff`` copies the files of both levels into
``build/handoff/sched_slice`` and ``build/handoff/sched_top``, with the
constraint files of each level in ``constraints/`` and a
``SHA256SUMS`` list of every file. It stops when the slice's views come
from an earlier stage than the routed slice (``VIEW_STAGE``). The files of
each level are listed in the following table (``mk/backend.mk``).

================================  ====================================================  ============================
File                              Contents                                              Written by
================================  ====================================================  ============================
``6_final.gds``                   layout, with the kit's memories as empty cells        ``flow/stream_gds.tcl``
                                  because they have none, and at the top with the
                                  slice's layout in place
``LEVEL.lef``                     abstract: pins, supply straps, obstructions           ``flow/write_views.tcl``,
                                                                                        SS session
``LEVEL_SS.lib``, ``_TT``,        timing model at each corner                           ``flow/write_views.tcl``,
``_FF``                                                                                 one corner a session
``6_final.v``                     netlist without fill and taps                         ``flow/final.tcl``
``6_final_pg.v``                  netlist with supply connections                       ``flow/final.tcl``
``6_final.def``                   placed and routed design                              ``flow/final.tcl``
``6_final_SS.spef``, ``_TT``,     extracted parasitics, equal at the three corners      ``flow/final.tcl``
``_FF``                           because the kit has one set of rules
``6_final.sdc``                   functional mode as read after the tree (section 4.1)  ``flow/final.tcl``
``constraints/LEVEL.func.sdc``,   constraints by mode, which source the sign-off        committed
``constraints/LEVEL.shift.sdc``   command's helper
``pin_order.txt``                 signal pins by edge and position                      ``scripts/pin_order.tcl``
================================  ====================================================  ============================

The kit's memory views are not delivered and are read from
``$FLOW_HOME/platforms/asap7``. ``fakeregfile_128x64`` has no simulation
model in the kit, and the project's model with the macro's pins is
``macros/fakeregfile_128x64.v``.

8.2 How the top uses the slice's views
--------------------------------------

The slice's abstract and Liberty are written from the routed slice with
its extracted parasitics. From the floorplan on, every stage of the top
lists them as inputs and runs again when they change. They are used as
follows.

* Floorplan. The slice's size places the cluster, and its pins set the
  edges of section 6.2.
* Power grid. The top's M7 straps join the slices' M6 straps. The top's
  M5 and M6 straps stay outside the slices.
* Routing. The abstract covers the slice on every layer it occupies (M1 to
  M6), so only M7 crosses the cluster. The global route runs up to an M8
  guard layer of no capacity, because the router otherwise closes the
  highest layer over an obstruction of the layer below (run record
  "Flow 06: routing over the slices, repair after the tree", section 2).
* Clock tree. Each slice is a sink on the macro branch, balanced by the
  insertion delay in its Liberty.
* Timing. The top is timed with the slices' Liberty, which leaves out the
  paths inside the slices. ``scripts/flat_timing.tcl`` reads both
  netlists and both levels' parasitics to time the block across the
  hierarchy.
* Layout. The top's GDS takes the slice's GDS in place of its abstract.
* Sign-off. The top's run needs the slice's own run to pass on the same
  GDS and RTL.

8.3 Reusing the slice's views
-----------------------------

The slice's Liberty is written in the functional mode from a copy of
``constraints/sched_slice.func.sdc`` without its driving cells, because
the timing model would otherwise count the clock port's driver into every
arc. Each corner is written in a session of its own, because with several
corners loaded every model takes the slow corner's clock-to-output. The
model holds setup and hold checks at the inputs, clock-to-output arcs and
the clock's insertion delay, and no power (read in the views of the routed
slice of run record "Flow 06: routing over the slices, repair after the
tree").

``make VIEW_STAGE=4_place`` writes the views from the placed slice with
placement parasitics, so that the top can start early. Such views are
never handed off or signed off.

9. Figures that are estimates
=============================

The kit's three memories have a typical Liberty view only, which stands in
at every corner. The constraints therefore derate their cells by 10% early
and late, twice the 5% of other cells and nets: ``fakeram_256x128`` in the
top's files, ``fakeram7_256x32`` and ``fakeregfile_128x64`` in the
slice's. The figures in the following table rest on those views and are
estimates.

========================================  ==========================================================
Figure                                    Memory view it rests on
========================================  ==========================================================
setup and hold slack of every path to or  the path's memory timing, at SS and FF
from a memory, at either level
the slice's Liberty at SS and FF          arcs that pass through the linked-list arrays or the
                                          deficit register files
the return path of the top                the banks' address setup and clock-to-output
the deficit write-back in the slice       the register files' read
flat timing across the hierarchy          the slices' memories, with the slice's derate
power and static IR drop of each level    the memory power given per macro (section 5)
========================================  ==========================================================

The top's timing also rests on the slices' Liberty, and its routing on
the slices' abstract. The kit's memories have no layout, so DRC and LVS do
not see inside them.

10. Not run and open
====================

``make handoff`` has not been run, and the top's own abstract and Liberty,
which it delivers, have never been written (run record "Make 01: stages
rerun by the content of their inputs", section 6). The last routed
databases are those of the frozen RTL, and the top's among them misses its
targets. Its detailed route was stopped after one pass with router
violations, its clock tree spreads its sinks over more than 1 ns,
and its IR drop, setup, hold, DRC and LVS fail (run record "Flow 06:
routing over the slices, repair after the tree", section 5). Every open
item stands in the sign-off pending list with its figure and cause.
Nothing is signed off.

No capture mode with ``test_mode`` high is constrained, and the shortest
pulse of ``apb_rst_n`` after power-on is not stated in the specification.
