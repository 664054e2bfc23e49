=====================================================
Flow 01: first placement of the slice and the top
=====================================================

1. Runs
=======

Both levels were built from an empty ``build/`` with ``make slice-place
check-floorplan check-floorplan-bad top-place check-floorplan-top`` on 4
threads, on the RTL of commit ff386ac (G = 12, after the first grant-loop
restructuring). The slice took 6.4 minutes and the whole sequence 17.7
minutes. Two clean runs of an earlier RTL gave identical slack, so the flow
repeats exactly at a fixed thread count.

The placement stage runs ``repair_design`` and detailed placement only; it
does not run ``repair_timing``. Slacks are at SS with placement parasitics,
5% derate, 10% on the memory macros and 30 ps of setup uncertainty. The
macros have typical views only, so every figure that crosses a macro is an
estimate.

2. Slice
========

The slice results are listed in the following table.

=====================================  =========================================
Item                                   Result
=====================================  =========================================
Cells after synthesis                  57,229 (8,226 um2, 1,238 um2 of macros)
Scan flip-flops                        5,657, in 8 chains of 701 to 708
Vt mix after synthesis                 LVT 25.2%, RVT 54.9%, SLVT 19.9%
Core and die                           145.10 x 101.79 um, 149.42 x 106.11 um
Starting utilization                   0.559 (target 0.56)
Power grid                             ``check_power_grid`` passes, VDD and VSS
Placed area, utilization               9,749 um2, 66%
Worst setup slack                      -628.8 ps
Total negative slack                   -1,190,027 ps
Grant-loop slack                       -488.1 ps
Floorplan check                        0 targets missed; the bad input is rejected
=====================================  =========================================

The worst path of the slice runs from ``queue_nonzero`` through the grant
vector into the grant handle register, a 48-way AND-OR
(run record "Loop 01: parallel group picks and a decoded core order" has the path).

.. image:: slice_place.png

The picture shows the slice's placement density, with the four macros at the
south-east corner (``make runs/slice_place.png``).

3. Top
======

The top results are listed in the following table.

=====================================  =========================================
Item                                   Result
=====================================  =========================================
Cells after synthesis                  35,720, with 8 banks and 4 slice views
Scan flip-flops of the top             8,096, in 8 top segments
Die                                    422.77 x 286.20 um, aspect 1.48
Channels between slices                9.64 and 9.58 um
Slice orientations                     R0, MY, MX, R180 as planned
Banks                                  each slice's banks in the end block on
                                       its side (finding R8)
Placed area, utilization               81,547 um2, 69%
Worst setup slack                      -1,308.6 ps
Total negative slack                   -846,308 ps
=====================================  =========================================

The worst paths of the top run through the slice views, whose arcs carry the
slice's own failing paths (request registers into the slices at -900.9 ps).
Of the top's own paths, the slice grants into the steering counts miss by
about 100 ps, and a path from ``u_registers.target_slice`` to
``acknowledge_rdata`` by 892 ps::

    Startpoint: u_registers.target_slice[0]_reg
    Endpoint: acknowledge_rdata[22]_reg

.. image:: top_place.png

The picture shows the top's placement density: the slices and banks as
macros, the top's logic in the west block and the north strip, and a nearly
empty south strip (``make runs/top_place.png``).

4. What followed
================

The slice's grant loop is restructured in the loop records. The top's own
paths are worked on in the top records. The channel was set to 9.6 um
because ``place_macro`` snapped a 10.0 um setting to 10.03 um.

5. Not checked
==============

Nothing was routed, so there is no overflow, DRC or hold figure. The
failure of the stage on an illegal macro and on an unconnected supply was
not forced with a bad input; the failures on an unmatched constraint and an
unconstrained endpoint were.
