=====================================================
Flow 04: clock trees and first global route
=====================================================

1. Run
======

The back-end stages of commits 2d4918e and 18c2b8f were run on the placed
databases of run record "Flow 02: setup repair in the slice's placement stage" and
run record "Flow 03: the top with setup repair and new slice views", six threads for each level, side by side.
The stage scripts were started directly with the command lines of
``mk/backend.mk``, because every output of both levels had to be kept in
place while the settings files changed. Neither level reached detailed
routing in this run.

The placed slice's views give its ``clk`` pin the whole ideal clock net as a
load (2,709 fF). The first tree of the top drove that load with a
``BUFx12`` and clocked the slices 8.5 ns late. The top was therefore run
against interim views written from the slice after the tree alone (the same
tree as the slice's stage, before its timing repair). Their ``clk`` pin has
16.6 fF and the clock tree paths listed in the following table.

=======  ===================  ===================
Corner   Min tree path (ps)   Max tree path (ps)
=======  ===================  ===================
SS       215.1 to 232.0       299.2 to 325.3
FF       143.3 to 149.7       206.3 to 220.5
=======  ===================  ===================

2. Results
==========

The figures of each stage are listed in the following table. Setup slack is
the worst over SS and FF, hold slack the worst over both, with placement
parasitics and propagated clocks. Port budgets count from the built tree.

=====================================  ======  ========  ==========  ========  ========  ==========  =========
Stage                                  Level   WNS (ps)  TNS (ps)    Hold      Hold TNS  Area (um2)  Time
=====================================  ======  ========  ==========  ========  ========  ==========  =========
placement (flow 02)                    slice   -284.1    -243,202    -         -         9,946       -
tree, before repair                    slice   -315.4    -306,365    -36.2     -2,546    10,173      5 min
placement (flow 03)                    top     -528.3    -38,265     -         -         82,042      -
tree, before repair                    top     -560.8    -124,118    -527.9    -164,272  82,688      3 min
tree, after setup and hold repair      top     -530.9    -104,556    -264.4    -18,712   83,787      26 min
=====================================  ======  ========  ==========  ========  ========  ==========  =========

2.1 Slice tree
--------------

The tree builder puts the 29 clock gates on a tree of their own (it treats
them as macro sinks) and builds the register tree with 495 leaf buffers and
442 dummy loads. The six memory clock pins were taken off the tree before it
was built and hung on the nearest ungated leaf afterwards, 5.3 to 13.5 um
from the leaf's driver::

    u_credit.g_file\[0\].u_counters.u_regfile/wclk on clknet_leaf_342_clk_regs, 13.5 um from its driver
    u_lists.g_array\[0\].u_array.u_ram/clk on clknet_leaf_350_clk_regs, 5.9 um from its driver

Latency at SS runs from 127.8 ps (a configuration register behind a clock
gate) to 327.1 ps (a deficit array's ``rclk``), so 199.3 ps of skew.
Legalizing the tree's buffers raised the wire length by 5%.

Setup repair of every failing endpoint after the tree ran for over an hour
with both corners loaded and printed no progress line, so the run was
stopped. The stages after placement now repair setup on the worst 5% of the
failing endpoints (``repair_setup_args`` in the level's settings), because
placement has already repaired every endpoint.

2.2 Top tree
------------

The top's tree was measured on the tree alone (late arrivals at SS,
placement parasitics). The results are listed in the following table.

==================================  ==========  =====================  ===========
Sinks                               Count       Clock arrival (ps)     Mean (ps)
==================================  ==========  =====================  ===========
Slice ``clk`` pins                  4           633.9 to 663.1         -
Slice registers, with view paths    -           about 935 to 990       -
Banks, hung on register leaves      8           946.7 to 1,010.9       -
Top registers behind clock gates    7,396       864.0 to 1,026.6       969.5
Top registers without a gate        1,094       928.2 to 1,192.0       997.2
==================================  ==========  =====================  ===========

The builder put the slices and the top's 54 clock gates on one macro tree.
It then delayed the register tree by 13 ``BUFx24`` cells (340 ps) to meet the
slices' pin arrival plus their view's path, so the top's registers meet the
slices' own registers to within about 30 ps on average. The top's own
registers spread over 328 ps, because the register tree runs about 400 um
around the slice cluster, and the 5% derate on a latency of about 1 ns adds
close to 100 ps to every hold check between branches. Hold repair inserted
2,484 buffers and stopped on scan paths between branches::

    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 2484 hold buffers.
    Endpoint: u_return.g_slice[2].u_return_gate.enable_reg   (SI)
                            -264.4   slack (VIOLATED)

A trial with ``-balance_levels`` gave the same arrivals to the tenth of a ps.

2.3 Top global route
--------------------

The top's global route did not converge. After 30 of the 50 extra
iterations (about two minutes each) it was stopped, and a diagnosis run with
``-allow_congestion`` and five iterations gave the following report::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1334438        584098           43.77%             5 /  0 / 524
    M3             1681783        668563           39.75%             1 /  4 / 5945
    M4             1276463        519215           40.68%             5 /  0 / 583
    M5             1359474        391751           28.82%             1 /  3 / 1136
    M6              981437        270661           27.58%             7 /  0 / 355
    M7              982785        110364           11.23%             0 /  2 / 28
    Total          7616380       2544652           33.41%            19 /  9 / 8571

Usage is a third of the resource, and 83% of the overflow is vertical in
cells with no vertical capacity at all. They form columns the whole height of
the die at x of about 108, 160 to 163, 289 to 300 and 327 um, across the
slice cluster. The nets in them run between the north and south strips over
the slices, where M7 is the only vertical layer, for example a request of
``u_slice3`` driven from the north strip::

    net29736: u_slice3/req_valid[14] @294.5,32.2  place29738/Y (BUFx16f) @259.1,268.7

Why the router keeps such nets in columns of no capacity was not traced in
this run. The scan enable was also one net of 8,578 pins in this placement,
because repair skipped nets under case analysis.

3. Open
=======

* Neither level has a routed database, a GDS or a sign-off run; the final,
  stream, view and hand-off stages have not run on a routed database.
* The slice's tree stage has not been run to its end with the reduced setup
  repair.
* The top's tree spreads its own registers over 328 ps at a latency of
  about 1 ns, and hold is missed by 264.4 ps after repair.
* The top's global route overflows in zero-capacity vertical columns over
  the slice cluster.
* The top was run against interim slice views. It must be run again from
  the tree once the slice's routed views exist.
* ``scan_enable`` and ``test_mode`` are not buffered at either level.
