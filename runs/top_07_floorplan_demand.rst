=====================================================
Top 07: floorplan derived from routing demand
=====================================================

1. Run
======

Every row below placed the top from its floorplan stage, with the stage
scripts started directly (floorplan, power grid, global placement, scan
chains, placement), against the abstract of the slice of commit 517f458
written from its power-grid database with ``write_abstract_lef
-bloat_occupied_layers`` (outline 149.85 x 106.38 um, pins as placed at
the slice's floorplan stage). The timing views are those of the routed
slice of RTL 90a346e, whose ports are the same, so the placed slacks at the
top are approximate. The top's netlist is the synthesis of commit 517f458
(42,902 cells). Run A placed at two threads, run B at four and run C at
three. The global routes ran at four threads, and the one of the flow_05
top at one.

Each placed database was then routed globally without a clock tree, with
the route stage's layer adjustments (0.25 on M2 to M7), the M8 guard layer
of no capacity and ten extra passes. No tree, detailed route or sign-off
run was made on these floorplans.

2. Cause
========

The slices block M1 to M6, so M7, which is vertical, is the only top layer
over a slice. Every horizontal top net runs in a strip, a channel or an end
block. The floorplan of run record "Flow 05: first full pass on the frozen
RTL" had strips of 30.0 um and end blocks of 55.0 um, chosen from the cells
that they hold. Its global route, after the tree, overflowed by 5,073 at the
mouth of the channel between ``u_slice0`` and ``u_slice1`` (run record
"Flow 06: routing over the slices, repair after the tree"). The same
global route run here on its placed database, without the tree, gives the
following::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1376861        596520           43.32%             6 /  0 / 779
    M3             1717085        669691           39.00%             1 /  7 / 57
    M4             1315222        502117           38.18%             6 /  0 / 940
    M5             1386925        332524           23.98%             1 /  4 / 44
    M6             1001060        234863           23.46%             6 /  0 / 1818
    M7             1500490        135199            9.01%             0 /  4 / 36
    Total          8297643       2470914           29.78%            20 / 15 / 3674

Nearly all of it lies where the vertical channel meets the north strip (x
200 to 250 um, y 220 to 290 um). Traced through their repeaters, the nets on
M6 there are return data (99 net segments, the largest class), the write data of
banks 2 and 3 and the register file's read data.

The demand was counted from the synthesized netlist and the slice's pins
(the specification, section 9.3). A return register feeds the selects of
all sixteen ports, so each of its 512 nets reaches both strips. With the
ports spread over the strips, every return net ran the length of both
strips and crossed the cluster between them, and the strips of 30.0 um
offered 771 tracks of M4 and M6 against about 1,100 nets along each. The
rest ran on M2, in the channels and through the repeaters that repair
placed in the middle channel.

The drop of 25.7% on VDD in the sign-off run of run record "Flow 06"
(180 mV at (128.79, 29.97) um) lies on the rail of the highest row of the
south strip, below ``u_slice2``. The rows stop 2.16 um from a macro, and the
core grid's M5 and M6 straps stopped at the same 2.16 um, so that rail met
no strap beside the slice and was fed along the rail from the nearest strap
crossing.

3. Changes
==========

- Strips of 38.88 um and end blocks of 71.5 um (``flow/config/sched_top.tcl``).
  The strips are sized by the nets that run along them past the die's
  centre against the tracks of M4 and M6 after the grid, and the end blocks
  by the 1.5:1 outline (the specification, section 9.3). The die grows from
  430.00 x 291.06 um to 456.62 x 304.56 um.
- Each strip's ports stand in two groups of four at the ends of the cluster
  (``port_group_width``, ``flow/sched_top_floorplan.py``). A return net then
  crosses the die once, in one strip, and runs north and south beside the
  end blocks.
- The strip regions span the cluster's width and also hold the write queue
  and write stage of the east slice of their row and, in the north strip,
  the register file and APB bridge. The vertical channel has no rows beside
  the slices, and only the middle channel keeps rows under a soft blockage.
- The core grid's straps stop 1.08 um from every macro
  (``pdn_macro_halo``), half the row halo, so the outermost row's rails get
  their vias (commit aafdea6).

4. Results
==========

Run A had groups of 80 um, run B of 120 um and run C of 100 um. Global
placement ended on a diverged region in every run and went back to its
snapshot at an overflow of 0.19::

    [WARNING GPL-0323] Divergence detected between consecutive iterations
    Divergence occured in 1 regions.
    [WARNING GPL-0998] Divergence detected, reverting to snapshot with min hpwl.
    [WARNING GPL-0999] Revert to iter:  332 overflow: 0.193 HPWL: 1067434988

Legalization took the cells off the slices, so the global route of the
globally placed database (26,243 overflow in run A, two thirds of it in
cells of no capacity over the slices) says nothing, and every floorplan was judged on its placed
database.

Run A overflowed by 65, 64 of it on M6, in the pin fields of the east
groups. The 524 pins of a group of 80 um are 0.144 um apart, and the output
buffers that the placement stage puts at the pins were spread sideways by
legalization. Their nets to the pins ran along the 2.16-um margin between
the core and the die's edge on M4 and M6 (264 of the 356 nets on M4 there).

Run B overflowed by 1,075, all of it where the middle and vertical channels
meet (x 200 to 240 um, y 140 to 160 um). The groups' inner ends came within
35 um of the centre, and the repeaters that repair put in the middle channel
for the nets crossing the cluster there (return data, the south slices'
read data and summaries, traced through the repeaters) rose from 360 net
segments in run A to 700.

Run C ends with no overflow. Its groups' spans of 100 um keep the pins at
three M5 pitches, as in run A, with each field's centre 10 um further from
the cluster's end, and its groups' inner ends lie 55 um from the centre.
Run A's overflow therefore does not follow from the pins' spacing alone. The
global route of its placed database reports the following::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1825438        698052           38.24%             0 /  0 /  0
    M4             1760999        602203           34.20%             0 /  0 /  0
    M6             1273229        279178           21.93%             0 /  0 /  0
    M7             1759771        155554            8.84%             0 /  0 /  0
    Total         10729632       2606043           24.29%             0 /  0 /  0

At the die's centre its route takes 1,026 nets along the north strip and 855
along the south strip, 564 and 416 of them on M4 and M6, against 999
tracks of those layers in each strip. Its slack is worse than that of runs A
and B: the worst path runs from ``core_reset_n_reg`` into the south copy's
``pull_accepted`` register of core 1 (-384.7 ps), whose pull port is on the
north edge.

The figures are given in the following table. Slacks are at SS with
placement parasitics, in the functional mode.

=================================  ==========  ========  ==========  ===========  ===========
Run                                Overflow    WNS (ps)  TNS (ps)    VDD drop     VSS drop
=================================  ==========  ========  ==========  ===========  ===========
flow_05 placed top, old floorplan  3,674       -418.6    -109,930    32.61%       1.65%
A, groups of 80 um                 65          -288.3    -24,603     -            -
B, groups of 120 um                1,075       -343.7    -19,600     1.41%        1.52%
C, groups of 100 um                0           -384.7    -52,827     -            -
=================================  ==========  ========  ==========  ===========  ===========

The drop is a placement-stage probe, not the sign-off figure: OpenROAD's
``analyze_power_grid`` on the placed database at TT (0.7 V), fed at the M7
pins, with 40.62 mW for each slice (its sign-off run), 3 mW for each bank
and the top's cells at the activity that gives them 52.2 mW (the sign-off
run's 238.7 mW less the slices and banks). The flow_05 row's probe puts its
worst point at (136.78, 29.97) um, on the rail that the sign-off run found.
In run B the worst points are where the analysis attaches each west slice's
current, 3.4 um from the nearest M7 strap pair, and no cell rail drops more
than 0.92%. The grid is the same in runs A, B and C.

The congestion of run C's global route is shown below, from a session that
ran the same global route and saved the heat map with ``save_image``
(reduced to 64 colours). The slices show as full because the router gives
them no capacity below M7.

.. image:: top_07_congestion.png

5. Not run
==========

- No clock tree, detailed route or sign-off run on the new floorplan; the
  overflow is of the global route without the tree.
- The drop figures are placement-stage probes with a uniform activity, not
  the sign-off check on a workload.
- The slice's timing views are of RTL 90a346e, so the top's slacks are
  approximate.
- The rows cut beside the slices in the vertical channel and the regions'
  members were not tried apart from the rest of the floorplan.
- Run C is accepted with no margin tested: run A, whose pins differed only
  by 10 um of position, overflowed by 65, and the global placement of every
  run ended on a diverged snapshot.
- Global placement diverged in every run (GPL-0323 or GPL-0324) once the
  strip regions had finished, and placed from the snapshot it went back to.
