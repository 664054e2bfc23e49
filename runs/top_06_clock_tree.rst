=============================================
Top 06: the top's clock tree and hold repair
=============================================

1. Run
======

Every attempt ran the tree stage (``flow/cts.tcl``) alone on the placed top
of the RTL of commit 614f9ee (the placement of run record "Top 03: placement
regions for steering and write queues"), against the views of the routed
slice of run record "Flow 06: routing over the slices, repair after the
tree", at four threads::

    LEVEL=sched_top THREADS=4 SDC_FILE=constraints/sched_top.func.sdc \
      openroad -no_init -no_splash -exit -threads 4 -log ... flow/cts.tcl

Attempts 1 to 4 ran the same commands up to the tree from a scratch copy of
the stage, and attempts 5 to 9 ran the committed stage up to the scan
relinking, without repair. Runs A, B, C and D are whole stage runs. Each
database was then read by ``scripts/check_clock_tree.tcl`` at SS, TT and
FF, one corner a session, with placement parasitics. The check counts 2,716
``clk`` port registers, where the sign-off run of the routed top counted
2,715.

2. Cause
========

The stock tree, on this placement, clocked the top's registers from 692.2
to 859.6 ps at SS, and its port registers lay up to 71.0 ps from their mean
at SS, 60.1 at TT and 54.0 at FF. The tree builder put the 54 clock gates
and the 4 slices on one macro tree over the whole die, and the ungated
registers on a second tree behind it::

    [INFO CTS-0011]  Clock net "clk" for macros has 58 sinks.
    [INFO CTS-0011]  Clock net "clk_regs" for registers has 1094 sinks.
    [INFO CTS-0101]  Average sink wire length 591.20 um
    [INFO CTS-0036]  inserted 86 delay buffers

Three things spread the arrivals:

- Both trees are H-trees centred on their sinks' bounding box, which is the
  middle of the slice cluster. The clock pin is on the east edge, and in
  the tree of attempt 1 below, which differs only in its gates and macro
  clusters, the root buffer was reached 162 ps after the pin through two
  repair buffers. The registers lie in a ring around the cluster, and the
  leaves farthest from the H-tree's ends were reached through wires of 70
  to 100 um.
- In the same tree the tool's latency balance put eight BUFx24 (190 ps)
  ahead of the whole register tree to match the macro tree and the slices'
  insertion delay. It balances each tree's mean only, and the register tree
  alone still spread over 123 ps.
- The macro tree's clusters of 4 sinks spanned up to 306 um, and a slice's
  clock pin saw a slew of 271.3 ps at TT.

Clock slew reached 83.8 ps at TT on the enqueue slots' leaves, which spread
along the west edge. The hold repair was off.

3. Attempts
===========

Each attempt's change and its reason are listed below. The figures follow
in the table after the list.

1. Gates at the centroid of their registers, macro clusters of 8 within
   60 um. The gates were 44.8 um from their registers on average, and the
   write-queue entry gates 54 to 73 um. The registers still spread over
   123.1 ps, and the slew rose to 105.1 ps.
2. As 1, and the ungated registers split into taps of about 60. Each tap
   then had its own local tree, most of them 5 to 15 ps wide, but the tree
   builder's balance left the taps' and gates' means between 640.0 and
   746.8 ps.
3. The project's own balance in place of the tool's
   (``-no_insertion_delay``): slice feeds of BUFx12 every 60 um, and delay
   cells ahead of each tap, gate and feed. The port registers came within
   30 ps of their mean, but the slew was 98.6 ps.
4. As 3, with at most 16 registers on a leaf within 30 um, and taps of
   about 40. The slew fell to 70.5 ps, on the enqueue slots and on a
   register in the channel between the slices.
5. As 4 in the stage, with a root buffer at the clock pin. The k-means
   seeds took a single register as a group; groups under a quarter of the
   size now join their neighbours.
6. Registers more than 50 um from their leaf buffer get a buffer beside it,
   and a second pass pads early leaves. It took 2,493 delay cells. The
   legalization after the tree moved the stacked cells, and the SS skew
   stayed at 41.0 ps.
7. Legalization in every balance pass. The cells moved the tree's buffers
   at each pass, the target rose from 738.0 to 1,144.6 ps, and 15,735 cells
   went in. This was abandoned.
8. The tree legalized once, before the balance. The registers' shared
   delay goes in once ahead of the tree builder's part, and stray registers
   get their buffer halfway to the leaf. Leaf padding was dropped. This was
   run as A (commit 19aaefa).
9. Slice feeds of BUFx24 every 80 um. The first delay cell ahead of a root
   took 40 to 50 ps at SS, twice a step, because it also takes the slow
   edge of the wire that reached the root, and branches overshot. It now
   counts as two steps. A last pass pads single leaves that are two steps
   or more early. This was run as B (commit f526b20).

Setup repair in run B swapped hold buffers to a faster flavour and left
hold at -3.8 ps at FF. Run C (commit 1062375) repairs hold once more after
setup. Run D raised the scan relinking's penalty for a link between leaves
from 20 to 40 um, to cut the hold buffers on scan links. It left 2,795 such
links against 2,798, and the first hold pass inserted 7,744 buffers against
7,743, so the run was stopped during setup repair and the penalty stays at
20 um.

The figures of every attempt are given in the following table. The skew is
the port registers' largest distance from their mean, and slew is the
largest at a register. Delay cells are those of the balance (the tool's
delay buffers in the stock tree and attempts 1 and 2). The hold columns are
before repair, and after it where the stage ran whole.

==========  ====================  ====================  =========  ======  ==========  =========
Attempt     Registers, SS (ps)    Skew SS / TT / FF     Slew TT    Delay   Hold        Hold
                                  (ps)                  (ps)       cells   before      after
==========  ====================  ====================  =========  ======  ==========  =========
stock       692.2 to 859.6        71.0 / 60.1 / 54.0    83.8       86      -244.6      no repair
1           663.9 to 787.0        65.9 / 62.2 / 60.1    105.1      83      -           -
2           640.0 to 746.8 means  -                     -          140     -           -
3           753.5 to 811.2        29.6 / 30.9 / 31.9    98.6       631     -           -
4           -                     - / 31.3 / -          70.5       778     -           -
5           714.8 to 809.6        43.5 / 31.9 / 32.1    70.5       670     -230.4      -
6           -                     41.0 / 22.4 / 25.9    68.6       2,493   -275.9      -
7           -                     85.6 / 52.7 / 34.7    37.1       15,735  -603.3      -
8, run A    726.2 to 803.6        29.5 / 31.3 / 32.5    37.2       523     -227.7      +1.8
9, run B    682.2 to 757.5        34.8 / 30.5 / 32.9    37.2       392     -187.3      -3.8
run C       682.4 to 757.8        36.0 / 30.4 / 32.8    37.2       392     -187.3      +8.5
==========  ====================  ====================  =========  ======  ==========  =========

The "Registers" entry of attempt 2 is the range of the taps' and gates'
means. The figures of runs A, B and C were read from the databases after
repair.

4. Fix
======

The committed tree is described in the specification, section 8.1: a root
buffer at the pin, register taps, gates at their registers, a feed of its
own for each slice, and delay cells that bring every branch within a step
of the latest, a slice counting with its view's insertion delay. The steps
live in ``flow/clock_tree_tools.tcl`` and are called from ``flow/cts.tcl``
only where the level's settings name them, so the slice's stage runs as
before. Its tree part was run once on the slice's placed database of run
record "Flow 06: routing over the slices, repair after the tree" and took
the same steps as before. The whole slice stage was not run again.

Run C's tool lines::

    Clock gates moved to their registers: 54, 44.8 um on average
    Register taps on clkroot_clk_net: 25 for 1094 registers, 10 to 120 each, within 98.8 um of the tap
    u_slice0: feed of 7 buffers over 500.0 um, 0 over blocks
    Stray clock sinks on clk given a buffer of their own: 11
    Common delay on clk: 1 cells for 24.2 ps
    Balance by branch on clk: 387 buffers added
    Balance by leaf on clk: 4 buffers added
    [INFO RSZ-0046] Found 3498 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 7743 hold buffers.
    [INFO RSZ-0046] Found 163 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 185 hold buffers.
    5_1_cts: setup WNS -214.8 ps, TNS -62366.3 ps; hold WNS 8.5 ps, TNS 0.0 ps

5. Results
==========

The stock stage and run C are compared in the following table. Setup and
hold are the worst over SS and FF, with placement parasitics.

=================================  ==============  ==============
Figure                             Stock stage     Run C
=================================  ==============  ==============
registers, SS                      692.2 to 859.6  682.4 to 757.8
port-register skew, SS             71.0 ps         36.0 ps
port-register skew, TT             60.1 ps         30.4 ps
port-register skew, FF             54.0 ps         32.8 ps
clock slew at a register, TT       83.8 ps         37.2 ps
slice registers, SS                737.0 to 792.6  704.1 to 730.0
hold repair                        off             on
hold buffers                       0               7,928
setup WNS after repair             -291.3 ps       -214.8 ps
setup TNS after repair             -48,828.5 ps    -62,366.3 ps
hold WNS after repair              -244.6 ps       +8.5 ps
design area                        88,093 um2      88,725 um2
stage time, 4 threads              4 min 19 s      7 min 35 s
=================================  ==============  ==============

The hold buffers of run C are sorted by the pin that their chain drives in
the following table.

=================================================  =======
Chain ends at                                      Buffers
=================================================  =======
scan inputs                                        4,263
data inputs of registers                           1,837
logic ahead of registers                           1,649
bank inputs                                        176
slice inputs                                       3
=================================================  =======

More than half stand on scan links. After the relinking, 2,798 links
still join flops of two leaves, and a link between two gated branches
carries up to a step of skew on top of the hold margin of 10 ps. The
enqueue slots' data inputs need the most at the ports: their registers
close the input paths with no logic between port and flop, and the port's
input delay counts from the mean arrival at its early edge, against the
register's late edge.

6. Open
=======

- The figures rest on placement parasitics. The routed tree has not been
  extracted or signed off, and sign-off's own port-skew and slew figures
  were not read for this tree.
- The balance reads SS alone. TT and FF follow within the limits here, but
  nothing holds them there.
- A few leaves stay late, because only early leaves are padded: the latest
  ungated register is 45 ps above the target at SS, and the banks reach
  770.6 ps.
- The insertion delay is now about 714 ps at SS. The farthest slice's feed
  (500 um) sets the target, and every other branch is padded to it, which
  costs OCV margin on paths between branches.
- 7,928 hold buffers, of which 4,263 are on scan links. A larger penalty
  for links between leaves changed nothing (run D), and the hold margin of
  10 ps was not varied.
- Setup TNS after repair is worse than the stock stage's (-62,366.3 against
  -48,828.5 ps), while the worst slack is better. Which paths account for
  this was not traced.
- The placed database is of an older floorplan. The tree was not built on
  the floorplan and RTL that are changing in parallel.
