=====================================================
Top 14: the top on the changed register file, and clock feeds along the rows
=====================================================

1. Run
======

The top was built again on the RTL in which the register file keeps the
APB acknowledge and answer through a core reset, and the top and its
slices take the group count from one package (run record "Bench 06:
slices at the top's group count, and the APB answer through a core
reset"). The slice was that of run record "Flow 15: the slice rebuilt from
an empty build folder on a new machine", with its final views. Synthesis
(42,861 cells), floorplan and grid had run by make at 388fe39 in the
session of "Flow 15"; global placement, chains, placement, the tree stage
and the global route ran by ``make THREADS=8 top-final`` at commit 60bd9c6,
beside the ECO slice's route (run record "ECO 05"), 8 threads each.

2. Placement
============

============================================  ==================  ==================
Figure (SS, placement parasitics)             Top 12              This run
============================================  ==================  ==================
Placement, worst setup                        -53.3 ps            -27.7 ps
Placement, TNS                                -1,272.2 ps         -27.7 ps
Grant loop, request registers into slices     +5.7 ps             +36.8 ps
Design area after placement                   82,742 um2          82,728 um2
Global placement, elapsed                     31 min              54 min
============================================  ==================  ==================

Placement meets the specification's placed-slack target for the top
(-50 ps). Global placement ran longer beside the ECO route. Placement
repair kept 291, 341, 21 and 9 buffers in its rounds, beside 338 input and
2,124 output buffers at the ports.

3. The tree stage and the global route by make
==============================================

The tree stage's log reads::

   Clock hubs on clkroot_clk_net: 12 for 114 loads, 62 feed repeaters, longest feed 604.8 um
   Balance pass 0 on clk: 118 branch roots, latest 836.6 ps, 115 a step or more earlier
   Balance by branch on clk: 1336 buffers added
   5_1_cts_before_repair: setup WNS -409.2 ps, TNS -27823.3 ps; hold WNS -117.8 ps, TNS -99286.9 ps
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 1021 hold buffers.
   5_1_cts: setup WNS -167.5 ps, TNS -12165.6 ps; hold WNS -60.6 ps, TNS -445.6 ps

and the global route's::

   5_2_global_route_before_repair: setup WNS -215.6 ps, TNS -28067.1 ps; hold WNS -51.3 ps, TNS -534.4 ps
   5_2_global_route: setup WNS -214.8 ps, TNS -29087.8 ps; hold WNS -20.6 ps, TNS -78.1 ps

The global route ended without overflow on any layer (1,525,863 um of
wire). Its repair inserted 794 slew buffers, resized 2,971 cells for
setup and inserted 183 hold buffers. The worst setup path after it runs
from the input ``enq1_valid`` to the enable of the clock gate copy
``u_enqueue.g_slot[0].u_gate.u_icg_split3`` (-214.8 ps).

Against "Top 12" the tree stage's hold repair stopped after 1,021 buffers
(9,435 there) and left -60.6 ps. A probe session on the tree stage's
database (placement parasitics, both corners, not part of the flow) gave
the worst hold path, from ``enq1_valid`` to
``u_enqueue.g_slot[1].pair_valid[1]_reg`` (-111.8 ps at SS, -200.8 ps at
FF). The input's delay counts from the reference register's clock, 850.2 ps
at SS, and the register is clocked at 1,028.3 ps, through hub 11. The
clock path to hub 11 reads::

   clkfeed_hub_11_2/Y  297.3 ps     (404.5, 189.5) um
   clkfeed_hub_11_3/Y  492.2 ps     (270.6, 265.7) um
   clkfeed_hub_11_4/Y  558.1 ps     (193.4, 265.9) um
   clkfeed_hub_11_5/Y  765.0 ps     ( 50.4, 189.5) um
   clkhub_11/Y         822.2 ps     ( 44.1, 177.4) um

against 509.6 ps at ``clkhub_10``, whose feed of 472 um runs along the
north strip. Hub 11 stands in the west end block and the root in the east
end block. Its feed was drawn along the L of the two that put fewer
repeaters over blocks, here the one that runs west at the hub's height
(about y = 180 um), over the slices and the middle channel, where no row
stands. Legalization then
moved the repeaters up to 100 um to the nearest rows, in the strips and
the end blocks, and two of the feed's segments took 195.0 and 206.9 ps.

4. Clock feeds along the rows
=============================

A clock feed now takes, among the two L paths and the paths that run along
the nearest full row below or above both ends, the one with the fewest
repeaters off the rows, and of equals the shortest (commit 5c9de01). A
point within 5 um of a row counts as on it, since the root stands at the
die's edge.

A probe session ran the tree stage's first part (root buffer, gates, taps,
hubs and their legalization) on the placed database of section 2, with the
old and the new feed procedure, and reported each hub's input arrival at SS
on placement parasitics, before the tree builder:

=========================  ==================  ==================
Figure                     Old feeds           New feeds
=========================  ==================  ==================
Hub feed repeaters         62                  65
Off the rows               not counted         3
Hub 11 input               587.4 ps            498.2 ps
Latest hub input           587.4 ps (hub 11)   540.7 ps (hub 1)
=========================  ==================  ==================

The slice's tree stage, which has no hubs or feeds, ran again by hand with
the new procedure (8 threads) and wrote a database byte-identical to that
of "Flow 15" (``cmp``).

The top's tree stage and global route then ran by hand with the new
procedure on the same placed database (``flow/cts.tcl`` and
``flow/global_route.tcl`` with the environment that make gives them, 8
threads), in a folder of their own, since make would first run the slice's
tree stage again:

============================================  ==================  ==================
Tree stage (SS)                               By make, old feeds  By hand, new feeds
============================================  ==================  ==================
Latest branch before the balance              836.6 ps            791.3 ps
Delay cells of the balance                    1,336               1,030
Setup before repair                           -409.2 ps           -403.7 ps
Hold before repair                            -117.8 ps           -88.6 ps
Negative hold before repair                   -99,286.9 ps        -76,959.2 ps
Hold buffers                                  1,021 + 5           9,747 + 338
Setup after repair                            -167.5 ps           -139.5 ps
Hold after repair                             -60.6 ps            +10.0 ps
Design area after the stage                   84,300 um2          84,208 um2
============================================  ==================  ==================

At commit 5c9de01 ``make THREADS=8 top-cts`` then ran the slice's tree
stage again, which again wrote a byte-identical database, so that no later
slice stage ran, and the top's tree stage, whose database is byte-identical
to that of the run by hand (``cmp``). Make has stamped the top up to its
tree stage, and its global route, which is not yet stamped, starts from
the same database as the run by hand below.

The global route on that tree read::

   5_2_global_route_before_repair: setup WNS -137.7 ps, TNS -15857.9 ps; hold WNS -8.7 ps, TNS -15.5 ps
   5_2_global_route: setup WNS -169.6 ps, TNS -10809.2 ps; hold WNS 4.6 ps, TNS 0.0 ps

without overflow on any layer (1,523,965 um of wire). Its repair inserted
810 slew buffers in 643 nets, resized 2,961 cells for setup and inserted
100 hold buffers; the design area after the stage is 84,558 um2.

=============================================  ==================  ==================  ==================
Global route (SS)                              Top 13 (by hand)    By make, old feeds  By hand, new feeds
=============================================  ==================  ==================  ==================
Setup before repair                            -126.2 ps           -215.6 ps           -137.7 ps
Setup after repair                             -174.1 ps           -214.8 ps           -169.6 ps
TNS after repair                               -18,272.4 ps        -29,087.8 ps        -10,809.2 ps
Hold after repair                              +4.7 ps             -20.6 ps            +4.6 ps
=============================================  ==================  ==================  ==================

"Top 13" was the earlier RTL on the slice of "Flow 14". The worst path now
runs from ``u_slice3/summary_valid[1]``, 485.6 ps after the slice's clock
pin in its view, through two placement buffers into ``_70045_``
(AOI221x1, 7 loads), whose output slews 272.2 ps and takes 359.5 ps, and
on through six gates and a buffer into ``req_repeat[17]_reg`` (-169.6 ps). The slice is
clocked 114.9 ps before that register. The stage's setup step only sizes
cells and swaps pins, and AOI221x1 is the largest size of that cell in the
library, so only buffering or cloning of its loads, or a change of the
logic, can shorten this stage.

The same stage then ran by hand on the same tree with buffering and
cloning in its setup step (``route_setup_args`` set to ``-sequence
"sizeup,swap,buffer,clone" -max_passes 10 -skip_last_gasp``). The step
inserted 97 buffers, cloned one gate and resized 2,863 cells, and the stage
read::

   5_2_global_route: setup WNS -135.2 ps, TNS -13898.6 ps; hold WNS 5.0 ps, TNS 0.0 ps

without overflow, design area 84,570 um2. The worst path now runs from
``u_slice3`` to the steering register
``u_steering.g_core[12].g_side[0].presented[3]_reg`` (-135.2 ps), and the
next into ``req_valid[12]_reg`` (-134.0 ps). The top's settings now give
the stage the two moves (``route_setup_args``); make has not run the stage
with them.

.. image:: top_14_cts.png

The top after its tree stage by make at 5c9de01, drawn from
``build/sched_top/5_1_cts.odb`` by ``scripts/layout_picture.tcl``
(``ODB=build/sched_top/5_1_cts.odb PNG=runs/top_14_cts.png WIDTH=480``):
the four slices, the banks in the end blocks, and the cells of the strips,
end blocks and channel rows.

5. Not done
===========

- The detailed route by make on the tree of section 3 was stopped in its
  first pass, since that tree is replaced; the top has no detailed route,
  extraction, final database or sign-off on the current RTL.
- The global route of section 4 ran by hand; make has built the top only
  up to its tree stage at 5c9de01.
- Why the tree stage's first hold repair stopped after 1,021 buffers by
  make was not traced; the probe's worst hold paths lay behind hub 11.
- The slice feeds still end with one repeater 2 um outside each slice's
  edge, where no row stands; its legalized place was not read.
- The probes were sessions outside the flow and are not committed.
