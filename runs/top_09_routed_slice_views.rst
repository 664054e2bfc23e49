===========================================
Top 09: the top on the routed slice's views
===========================================

1. Run A: the floorplan of "Top 07" on the routed slice
=======================================================

``make top-final top-gds`` ran at commit e2b16ea, eight threads, on the
views and abstract of the slice of run record "Flow 10: slice pass with
the router's patches kept, route to pass 30". Run records "Top 07" and
"Top 08" had placed and routed the same floorplan on approximate slice
views. The stages gave the following lines::

   placement repair, final: WNS -140.081 ps, TNS -514.7 ps, worst u_slice0/scan_in[1]
   5_1_cts_before_repair: setup WNS -562.4 ps, TNS -109600.9 ps; hold WNS -144.5 ps, TNS -77049.1 ps
   5_1_cts: setup WNS -331.0 ps, TNS -44684.5 ps; hold WNS 10.0 ps, TNS 0.0 ps
   [INFO GRT-0101] Running extra iterations to remove overflow.
   M6             1252173        275404           21.99%             2 /  0 / 2454
   Total         10557445       3008233           28.49%             6 /  2 / 2550
   [ERROR GRT-0116] Global routing finished with congestion.

The tree's hold repair inserted 10,933 hold buffers. The global route
overflowed by 2,550 after its 30 extra passes, and the stage stopped, as
it must.

Diagnosis. The congestion report names 220 nets in 2,404 gcells, in two
areas: x 200 to 250 um, y 75 to 210 um, around the meeting of the middle
and vertical channels, and x 350 to 380 um, y 100 to 175 um. Each gcell
there lies over a slice, where the abstract leaves no horizontal track
("capacity:0 usage:1"). Of the first 25 nets, 19 join repeaters in the
middle channel (y 147.4 to 157.1 um) to each other or to repeaters beside
it, for example ``net37016`` from ``place26399`` at (249, 154) um to
``wire37038`` at (229, 149) um. The middle channel kept its rows under a
soft blockage, so that repair could buffer a crossing net halfway, and on
these views placement and repair put chains of repeaters along it. Their
nets run along the channel, whose 9.6 um hold too few horizontal tracks,
and the router spilled them over the slices.

2. Run B: no rows in the middle channel
=======================================

The middle channel loses its rows, as the vertical channel already had
(``flow/sched_top_floorplan.py``). The repeaters then stand in the strips
and the end blocks, and a crossing net runs over the slices on M7.
Legalization of run B first stopped on two repeaters that placement
repair had dropped over the cluster's centre::

   [INFO DPL-0034] Detailed placement failed on the following 2 instances:
   [INFO DPL-0035]  place26810
   [INFO DPL-0035]  place27039
   [ERROR DPL-0036] Detailed placement failed.

The move off the slices puts such a buffer at the nearest slice edge, in a
channel, and from the cluster's centre the nearest row is now about 110 um
away in a strip, beyond the legalizer's 60 um. The bound is 120 um
(``place_displacement``, ``flow/config/sched_top.tcl``). With it the stages
gave the following lines::

   placement repair, final: WNS -199.963 ps, TNS -48779.4 ps, worst req_repeat\[49\]_reg/D
   5_1_cts_before_repair: setup WNS -635.3 ps, TNS -200494.0 ps; hold WNS -143.2 ps, TNS -116305.2 ps
   5_1_cts: setup WNS -543.1 ps, TNS -168403.4 ps; hold WNS 3.8 ps, TNS 0.0 ps
   M6             1252173        330438           26.39%             0 /  0 /  0
   Total         10570432       2865238           27.11%             0 /  0 /  0
   5_2_global_route_before_repair: setup WNS -729.6 ps, TNS -343255.1 ps; hold WNS -128.9 ps, TNS -13483.4 ps

The global route ends without overflow, against 2,550 in run A, and M6
carries 330,438 units against 275,404, since the repeaters' nets now run
in the strips. The timing is worse than run A's at every stage: -200.0 ps
against -140.1 ps placed, -543.1 ps against -331.0 ps after the tree. The
tree's hold repair inserted 13,005 buffers, against 10,933.

Repair at global route and the route after it gave::

   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 5 hold buffers.
   5_2_global_route_incremental: setup WNS -886.7 ps, TNS -376293.4 ps; hold WNS -107.5 ps, TNS -3958.5 ps
   Total         10570433       2939424           27.81%             0 /  0 /  0
   5_2_global_route: setup WNS -962.2 ps, TNS -378333.8 ps; hold WNS -170.7 ps, TNS -8493.6 ps

The second global route also ends without overflow. Hold at global route
is -170.7 ps: the tree balanced on the placement's wire model does not hold
on the global route, as in run record "Top 08".

3. Not done
===========

The top was not routed in detail, so no extracted timing, DRC, LVS or IR
figure of it exists on the current RTL. Its setup (-962.2 ps at global
route) and hold (-170.7 ps) are far from closure; the worst paths of run B
were not read path by path for this record. The channel change is judged
here at global route only.
