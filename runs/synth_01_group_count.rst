=====================================================
Synthesis 01: cell count and the choice of G
=====================================================

1. Purpose
==========

The slice is planned at about 27,000 cells, and ``GROUPS_PER_SLICE`` (G) may
be set between 12 and 24 to bring it nearest that size. The first complete
slice RTL was synthesized at several values of G before the value was fixed.

2. Runs
=======

Two kinds of synthesis were run. The size estimate used Yosys alone
(``read_slang``, generic ``synth -flatten``, then an area mapping to the
ASAP7 RVT library at TT, macros as black boxes). The flow's own synthesis
(``make slice-synth``: SS libraries, delay mapping, scan flip-flops) was run
at G = 16 on the first RTL and at G = 12 on the RTL of commit 1b6b674.

The results are listed in the following table.

=====  ===============  ==============  ====================  ====================
G      Generic cells    Flip-flops      Area-mapped cells     Flow synthesis cells
=====  ===============  ==============  ====================  ====================
12     46,507           5,662           34,949                48,191
16     61,379           7,416           46,354                62,747
20     75,766           9,109           not run               not run
24     89,431           10,808          not run               not run
=====  ===============  ==============  ====================  ====================

The flow's report for G = 16 gave a cell area of 9,283 um2, of which 2,703
um2 is in the 7,417 scan flip-flops, and 9,386 inverters, most of them on the
QN outputs of the scan flip-flops.

3. Decision
===========

G = 12 is the value nearest the planned size, so it is the value built. Even
there the slice is about 1.3 times the plan by area mapping and 1.8 times by
the flow's delay mapping. The flip-flops alone are 5,662 at G = 12: the
credit-sign and refill bits (1,536), the head windows (1,440) and the queue
counts and tails (912) are fixed by the architecture. The remaining excess
is combinational logic of the queue next state and the 16 pickers, which the
grant-loop restructuring later widened (see the loop records).

The synthesized netlist stays within the sign-off size bar, which allows 1.5
times the specification's ceiling of 54,000 cells.

4. Not run
==========

G = 20 and 24 were not mapped to the library, because the generic counts
already exclude them. The size at G = 12 after placement is in the loop
records.
