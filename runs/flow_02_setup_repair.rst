=====================================================
Flow 02: setup repair in the slice's placement stage
=====================================================

1. Cause
========

The placement stage ran ``repair_design`` and legalization only. The loop
records showed, in private runs, that ``repair_timing -setup`` after
placement gains about 300 ps on the slice, mostly by Vt swaps, so the stage
now runs it, followed by a second legalization.

2. Run
======

``make slice-place check-floorplan-global check-floorplan-bad
check-floorplan`` on 4 threads, on commit e52eb0f (G = 12, the grant loop of
run record "Loop 02: queue state without the current grant") with the supply connection after
global placement that commit 01b35d1 adds. The whole slice flow took 23.4 minutes, most of it in the
setup repair. The tool's last lines of the repair::

    [WARNING RSZ-0062] Unable to repair all setup violations.
    Worst slack -284.1 ps, TNS -243202.0 ps

3. Results
==========

The figures before and after are listed in the following table. Both rows
are placed slices at SS with placement parasitics.

================================  ============  ===========  ============  ==========  ============
Placement                         Worst (ps)    Loop (ps)    TNS (ps)      Area (um2)  SLVT share
================================  ============  ===========  ============  ==========  ============
loop 02 state, no setup repair    -641.5        -526.3       -573,820      9,883       25.8% (synthesis)
the same, with setup repair       -284.1        -230.2       -243,202      9,946       24.5%
================================  ============  ===========  ============  ==========  ============

The worst path now runs from the grant register's queue vector through the
48-way select of the grant handle::

    Startpoint: grant_queue_select[22]_reg
    Endpoint: grant_handle[5]_reg (rising edge-triggered flip-flop clocked by clk)
                                -284.1   slack (VIOLATED)

The floorplan check passes on the legal placement (0 targets missed) and on
the global placement that CI checks, where cells against the macro
keep-outs are only noted, because legalization clears them (124 cells lay
inside the halos before it). The bad input is still rejected.

.. image:: slice_place.png

4. Open
=======

The slice still misses the target of -50 ps by 234 ps and the loop has no
margin for the change to the cross-core pick. The top has not been placed
again with views of this slice. The SLVT share after repair is counted over
every standard cell, tap cells included.
