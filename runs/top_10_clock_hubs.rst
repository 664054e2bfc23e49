=====================================================
Top 10: clock hubs on the routed slice's views
=====================================================

1. Paths of "Top 09", run B
===========================

Run B of run record "Top 09: the top on the routed slice's views" ended
global route at -962.2 ps and hold -170.7 ps. Its worst path, from the
stage's report, runs from ``u_slice2`` to ``req_repeat[24]_reg``. The
slice's clock pin is reached at 1,253.4 ps and the capturing register at
862.5 ps, so the slice launches 390.9 ps late, and the data take 1,098 ps
from the slice's pin: 419.0 ps inside the slice to ``grant_valid``, 20
repeaters with one 198.8 ps wire over a slice, and ten gates.

The tree was read on the tree stage's database, with placement estimates
at SS, by probe sessions that are not part of the flow:

- The tree builder's tree of the root net (80 loads: 22 register taps and
  58 clock gates) spans the die. Its inner buffers stand where
  legalization put them, in the strips on either side of the cluster,
  since the channels have no rows: from the root buffer at (434, 66) um
  the path to one tap goes to (406, 90), (328, 38), (229, 264), (266, 38)
  and (383, 152). The six buffers from the root buffer's output take
  630 ps.
- The branch balance therefore starts from a latest branch of 1,116.8 ps
  and adds 761 delay cells.
- One bank joined its leaf above the delay cells: ``u_bank6`` is clocked
  at 820.4 ps, the registers at 1,007.6 to 1,089.1 ps.

2. Changes
==========

- Clock hubs (``insert_clock_hubs``, ``flow/clock_tree_tools.tcl``): the
  root net's loads, the taps and the clock gates, are split by place among
  12 hubs (``clock_hub_count``). Each hub is fed from a hub root at the
  clock pin by a repeater chain, as the slices are (``clock_feed``,
  BUFx24 every 80 um). The tree builder builds only on the nets that drive
  registers and clock gates (``-clk_nets``), so no net of its trees spans
  the die.
- The banks are hung on the register tree after the branch balance, so
  each bank's clock passes its leaf's delay cells.

Each run executed the tree stage's script and then the global route's
script with the environment of their make rules (``LEVEL=sched_top``,
``SDC_FILE``, eight threads). The runs were started by hand and did not
use make, because the changed tree scripts also make make rebuild the
slice. Each run started from a copy of the build folder of run B and read
run B's placed database. Run C is the hubs alone, that is, commit 130f24f
with the banks still hung before the balance. Run D is commit 130f24f. Run
D's tree stage ran again at commit a657174, which moves shared lines into
one procedure, and its lines were equal to those of run D.

The figures are given in the following table. Arrivals are late clock
arrivals at SS on the tree stage's placement estimates, read by a probe.
Slacks are the stages' own lines.

======================================  ==================  ==================  ==================
Item                                    Run B (bcccac7)     Run C (hubs)        Run D (130f24f)
======================================  ==================  ==================  ==================
Latest branch before balance            1,116.8 ps          832.3 ps            827.7 ps
Delay cells added by the balance        761                 878                 844
Register clock arrivals                 1,007.6-1,089.1 ps  730.7-921.8 ps      725.1-894.4 ps
Bank clock arrivals                     820.4, 1,046-1,073  520.0, 776-852 ps   774-833 ps
Tree stage, before repair               -635.3 ps           -467.6 ps           -439.6 ps
Tree stage, hold before repair          -143.2 ps           -117.0 ps           -106.8 ps
Hold buffers of the tree stage          13,005 + 381        11,403 + 382        10,986 + 369
Tree stage, after repair                -543.1 ps           -456.3 ps           -427.4 ps
Tree stage, hold after repair           +3.8 ps             +8.8 ps             +5.4 ps
Global route before repair              -729.6 ps           -551.0 ps           -446.3 ps
Global route, hold before repair        -128.9 ps           -154.6 ps           -97.9 ps
Global route, final                     -962.2 ps           -553.0 ps           -684.5 ps
Global route, final hold                -170.7 ps           -50.2 ps            -63.9 ps
Overflow                                0                   0                   0
======================================  ==================  ==================  ==================

Before its repair, run D's global route is the best of the three, at
-446.3 ps against -729.6 ps. The stage's repair (in run D, 149 slew
buffers and 22 hold buffers) and its second global route took run C to
-553.0 ps and run D to -684.5 ps. At that point the worst path of each run goes from a slice
to a request register: ``u_slice1`` to ``req_repeat[49]_reg`` in run C, and
``u_slice0`` to ``req_repeat[49]_reg`` in run D, where one repeater
(BUFx6f) drives a 50.8 fF net. Between the two global routes, run D's
worst path was a scan link from ``u_slice3/scan_out[5]`` whose 72.2 fF
wire over a slice takes 394.9 ps (-658.8 ps). The global route's repair
therefore does not keep the tree's gain. The clocks also drift from the
tree stage's estimates: the final report of run D pairs
``req_repeat[1]_reg``, clocked at 1,014.0 ps, with ``u_slice0/clk`` at
516.2 ps, 497.8 ps apart against the slice's insertion delay of 274.1 ps.
Neither the paths nor the repair were changed for this record.

3. What still misses, run D
===========================

A probe took the failing endpoints of run D's tree stage at SS, on the same
estimates, and grouped them by register name. The worst groups are given
in the following table.

=============================================================  =========  ==========
Start and endpoint group                                       Endpoints  Worst (ps)
=============================================================  =========  ==========
slice to ``req_repeat[*]_reg``                                 64         -427.4
register to ``u_return.g_slice[*].u_return_gate.u_icg``        2          -425.6
slice to ``u_steering...presented[*]_reg``                     64         -382.1
slice to ``req_valid[*]_reg``                                  64         -365.7
slice to ``u_steering...pending[*]_reg``                       96         -321.3
slice to ``u_enqueue.g_slot[*].pair_descriptor[*]_reg``        2          -313.6
register to ``u_slice0/scan_in[*]``                            8          -294.7
register to ``u_return.g_port[*].hit[*]_reg``                  14         -273.2
register to ``u_enqueue.g_slot[*].u_gate.u_icg``               2          -263.3
register to ``u_steering...pull_accepted_reg``                 16         -240.2
register to ``u_enqueue.g_write_queue[*]...u_gate.u_icg``      30         -232.5
register to ``grant[nn]_descriptor[*]_reg``                    223        -80 to -201
=============================================================  =========  ==========

- Steering. The summaries and grants of all four slices reach every
  core's request registers in one cycle. On run D's worst path the slice's
  clock pin is reached at 576.0 ps, the grant leaves the slice 433.5 ps
  later (274.1 ps of it the slice's insertion delay), and the data take
  1,083.0 ps after the pin, one wire over a slice taking 191.2 ps. With
  the slice's pin clocked exactly its insertion delay before the
  capturing register (717.1 ps), the path would still miss by 294.4 ps.
  The tree does not close these paths; the floorplan or the steering's
  pipeline must.
- Clock gates. A gate's clock pin is the root of its branch, so it is
  reached the depth of the gate and its tree before its registers, while
  its enable register sits on an ungated tap. For ``u_return.g_slice[2]``
  the enable register is clocked at 817.7 ps and the gate at 462.7 ps
  (early), and the enable takes 939.2 ps through 25 repeaters to the gate,
  which the tree stage had moved to the centre of its registers.

4. Not done
===========

The top was not routed in detail. The tree change was not run by make, and
its global route was run only on run B's placed database. The latency
figures come from probe sessions on placement estimates, not from
extraction. The slices' clock pins are still reached later than their
insertion delay before the registers (on run D's worst path, by 133 ps).
