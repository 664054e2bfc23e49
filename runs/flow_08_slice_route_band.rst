=======================================================
Flow 08: slice pass of the pick fields, route not done
=======================================================

1. Run
======

This pass takes the slice of commit 517f458 through ``make slice-final`` at
eight threads from an empty build folder. It is the first pass by make
with the grant pick fields (commits c100158 to 6910153) and holds two flow
changes whose causes were read from the routed slice of run record
"Flow 07: slice full pass by make, scan links and hold".

- The placement's wire model under-read the route. On that routed slice,
  with the placement estimate and with the extracted parasitics on the same
  cells, the 20,000 first nets carried 15,420 and 17,723 fF of wire
  (1.149 times), and worst slack read -71.6 and -130.5 ps. On the 50
  endpoints found in both reports the data path was 73.8 ps longer
  extracted, while the clock arrivals moved less (launch -40.6 ps, capture
  -17.1 ps). The slice now scales the kit's signal wire capacitance by 1.15
  in placement, the tree and global route (``wire_cap_scale``).
- Placement repair stopped at zero slack in run record "Loop 05", so the
  loop's 40 ps was never sought. It now works to a margin of 20 ps
  (``place_setup_margin_ps``).

2. Results
==========

Synthesis, floorplan, grid, placement, tree and global route ran from
04:00 to 04:20. The figures are given in the following table against the
pass of run record "Flow 07".

============================  =================  ==================
Figure (SS unless named)      Flow 07 (90a346e)  This pass (517f458)
============================  =================  ==================
cells after synthesis         53,964             55,383
die (um)                      148.39 x 105.30    149.85 x 106.38
placed setup WNS / TNS (ps)   -26.8 / -300.9     -28.9 / -54.2
placed grant loop (ps)        -15.7              +19.0
SLVT share, placed            10.1%              14.6%
hold buffers at the tree      212                242
tree stage WNS / TNS (ps)     -63.3 / -2,155.6   -32.6 / -238.7
global route WNS / TNS (ps)   -96.6 / -15,183    -53.8 / -3,732.6
global-route overflow         0                  0
detailed-route violations     0 after pass 13    7,594 after pass 7
============================  =================  ==================

The placed figures of this pass rest on the scaled wire model, so they are
the more pessimistic of the two. The two placed misses are the
``alloc_valid`` outputs (-28.9 and -25.3 ps from ``post_held_reg``); every
internal path met with 12 ps or more.

The worst path at global route runs from a picker's stage-2 queue register
into ``grant_handle[2]_reg`` (-53.8 ps). Six of its cells are of the low
threshold, which the tree stage's setup repair had left because its
placement parasitics showed slack there:

.. code-block:: text

     2    2.0   18.3   39.5  637.4 v _057515_/Y (OA22x2_ASAP7_75t_L)
     1    2.1   40.5   15.4  652.8 ^ _057516_/Y (OAI21x1_ASAP7_75t_L)
     2    1.3   51.5   18.5  671.3 v _057517_/Y (AOI22x1_ASAP7_75t_L)
     2    1.5   21.3   59.7  731.0 v _057676_/Y (OA211x2_ASAP7_75t_L)
     2    2.0   26.4   45.6  803.4 v _057701_/Y (AO32x1_ASAP7_75t_L)
     2    1.6   28.2   22.0  825.4 ^ _057702_/Y (NAND2x1_ASAP7_75t_L)
                             -53.8   slack (VIOLATED)

3. Detailed route
=================

The detailed route did not converge. The router's own counts by pass were:

====  ==========  ===========
Pass  Violations  Time (min)
====  ==========  ===========
0     67,652      13.0
1     34,965      15.7
2     33,965      14.1
3     15,660      14.2
4     11,982      7.9
5     9,809       7.4
6     8,665       5.7
7     7,594       6.6
====  ==========  ===========

The pass of run record "Flow 07" had 85 violations left at pass 5. The
markers of pass 5 were binned by 15 um squares. They lay in a band across
the middle of the slice, from x 30 to 120 um and y 45 to 75 um (2,351 in
the worst square), and most were M2 end-of-line keep-outs (4,492) and
shorts (2,632). The band holds the pick fields' select trees (AO22, OR4
and AO221 cells) and 1,304 of the placement's repair buffers. Its pin
density was about 5% above that of the Flow 07 slice at the same place,
and global route had used 61% of M2 over the whole slice, without
overflow, at an adjustment of 0.15, so the global route gave no warning. The run was
stopped in pass 8.

4. Fixes tried
==============

Commit b9e7eb4 made the slice's global placement routability-driven, with
the route's own layer adjustments, and put the adjustments back at 0.25
(they were lowered to 0.15 when 2,988 hold buffers had taken the slice to
70%). Legalization in the second repair round then found no site within
30 um for three credit registers (DPL-0036). With a 60 um limit (commit
f5fddf9) the placement finished, but far worse:

.. code-block:: text

   worst slack max -150.2
   tns max -24599.2
   Grant loop ... -102.5   slack (VIOLATED)

The inflated cells overfilled the band, and every repair round's
legalization moved buffers by 51 to 69 um, so the repairs' own figures
(-46.0 ps) were lost again. That pass was stopped after the tree. Commit
090020a returned to timing-driven global placement at a target density of
0.60 (was 0.65). That had no effect: global placement raised both 0.60 and
0.65 to 0.75, the cells' share of the free area with their padding being
74% (GPL-0302), and timing-driven placement raised it to 0.86 to 0.88 for
the cells of critical nets (GPL-0110). The placement came out equal to that
of commit 517f458, so make took the tree stage over unchanged.

The global route of that placement with the adjustments at 0.25 (a run by
hand, four threads) ended without overflow at 53.9% of the resources, but
detoured the loop's nets: a picker's stage-1 register drove 54.8 fF of
wire, and the worst path read -315.0 ps before repair and -440.3 ps after,
against -54.8 ps at 0.15.

.. code-block:: text

     6   54.8   51.5   65.8  500.9 ^ place26263/Y (BUFx6f_ASAP7_75t_L)
     2    1.6  124.5  277.0  777.9 v _062860_/Y (NOR2x1_ASAP7_75t_L)
                            -315.0   slack (VIOLATED)

The cause is the pick fields' wiring, not the placement. Each core's
``slice_pick_fields`` selects its head handle from all 48 queue heads
(432 bits), so the heads reach 16 selects instead of one, and the global
route grew from 580,177 um (commit 90a346e, run record "Flow 07") to
714,420 um of wire for a similar cell count (55,383 against 53,964).

The same commits add a stage between the detailed route and fill that
swaps low- and regular-threshold cells on failing setup paths to the
super-low flavour of the same footprint, on the extracted route. On the
routed slice of run record "Flow 07" (where the worst path was super-low
already) it gave:

.. code-block:: text

   5_4_timing_eco_before: setup WNS -130.5 ps, TNS -32594.1 ps; hold WNS 2.3 ps, TNS 0.0 ps
   Pass 0: 2771 swaps, 59 taken back for hold; setup WNS -130.7 ps, hold WNS 1.5 ps, SLVT 14.5%
   Threshold swaps kept: 2927
   5_4_timing_eco: setup WNS -130.6 ps, TNS -13624.0 ps; hold WNS 2.3 ps, TNS 0.0 ps

Setup repair by sizing on the extracted route was tried first and printed
no pass in 15 minutes inside an incremental global route; without one it
crashed. A first version of the swap stage also swapped clock buffers on
the failing paths' clock branches and left hold at -0.0 ps; the tree's
cells are now left as built.

5. Route with more room, and with the adjustment alone
======================================================

Two measurements were run to separate the causes. Neither is the design:
the requirements fix the slice at 56% starting utilization.

- ``make slice-final`` at commit aa5b71e, with the core at 0.50 (die 158.33
  x 112.32 um, 17,783 um2, over the 16,700 um2 goal). The commit was
  withdrawn by 05ee7da, which puts the core back at 0.56.
- The tree-stage database of commit 517f458 (0.56) through global route at
  an adjustment of 0.25 and the detailed route, by hand at four and six
  threads.

Both detailed routes converged, in 14 passes at 0.50 (43,119 violations
after pass 0, 14,340 after pass 1) and at 0.56 with the adjustment at 0.25
(55,049 and 21,357, none after the last pass, 96 minutes), against 7,594
left after pass 7 at 0.15. At 0.56 the adjustment alone therefore routes
the slice, at the price of the detours of section 4 (-440.3 ps at global
route after repair); that route was not extracted.

The pass at 0.50 placed at -43.6 ps (grant loop +22.7 ps, the
``alloc_valid`` outputs worst), reached -43.0 ps after the tree and
-123.4 ps at global route with 0.25, again with detours on the loop's nets.
The threshold-swap stage then took the extracted route from -172.5 to
-120.6 ps:

.. code-block:: text

   5_4_timing_eco_before: setup WNS -172.5 ps, TNS -24691.2 ps; hold WNS -5.8 ps, TNS -8.2 ps
   Pass 0: 1254 swaps, 53 taken back for hold; setup WNS -139.0 ps, hold WNS -5.8 ps, SLVT 15.6%
   Threshold swaps kept: 2020
   5_4_timing_eco: setup WNS -120.6 ps, TNS -10406.6 ps; hold WNS -5.8 ps, TNS -8.2 ps

The hold miss of -5.8 ps at FF was there before the swaps, and the final
report reads -1.6 ps. No sign-off run was made on this database, because
its outline is outside the requirements.

6. Not run
==========

- The pass at 0.56 stopped in the detailed route, so the current RTL at the
  required outline has no extracted timing, views or sign-off run, and the
  top was not built on it. The next step is to cut the pick fields'
  wiring (for example a head-handle select per group of cores instead of
  per core) or to give global route a timing-driven layer assignment so
  that 0.25 does not detour the loop, judged at global route first.
- The tree's skew was not examined in this pass.
