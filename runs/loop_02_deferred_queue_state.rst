==============================================
Loop 02: queue state without the current grant
==============================================

1. Cause
========

After the parallel picks (Loop 01), the grant vector was the widest net of
the loop. Each bit selected the next count, valid bits and the three window
handles of its queue, besides the ready and nonzero flags and the grant
register, so about 57 pins hung on it and placement built two buffer stages
behind each bit::

     7   13.3   89.1   54.2 1144.3 ^ place18704/Y (BUFx2_ASAP7_75t_L)
    43   35.1  152.8  102.8 1247.1 ^ place18703/Y (BUFx3_ASAP7_75t_L)
                                -488.1   slack (VIOLATED)

The link post of an insert also waited on the grant vector, through a
48-way reduction that picked out the inserted queue.

2. Change
=========

The count, valid bits and handles of each queue are now stored as they
stand without the grant of the cycle that writes them. In the next cycle
a view applies that grant from the grant register's queue vector, which
already exists for the credit pipeline: the count is one less and the
window is shifted. Only the ready and nonzero flags, which the pickers
read, still select between both outcomes in the cycle of the grant. The
one case in which the two differ in storage is an insert into a full,
complete window of the queue being granted: the new handle then belongs in
slot 2 after the shift. A flag per queue records that case, and the view
takes the handle from the queue's tail, which the insert has just written.

The view put a subtraction and a select in front of the refill pick. The
refill need is therefore registered for both views of the next cycle, and
the grant register picks one, so the refill pick starts from flops again.

Each picker also reports whether its pick is the queue being inserted, so
the cross-core pick forms the inserted queue's grant with one AND-OR over
the winners, beside the grant vector and not behind it.

3. Results
==========

Every row used ``make slice-synth slice-place`` on a private checkout of
commit ff386ac (G = 12), which holds the RTL of Loop 01 (first row), with
the slice flow that commit 8aa0644 added; at the time of these runs it
differed from that commit only in the order of the loop report. Each later
row adds the step named in it to the one above. Slacks are at the
slow corner with placement parasitics, from
``build/sched_slice/reports/place_timing.txt``. The placed cell count
excludes tap cells.

======================  ==========  ==========  ============  ===========  ===========  ==========
RTL                     Loop slack  Worst       TNS           Cells after  Cells after  Area
                        (ps)        slack (ps)  (ps)          synthesis    placement    (um2)
======================  ==========  ==========  ============  ===========  ===========  ==========
Loop 01                 -488.1      -628.8      -1,190,027    57,229       74,093       9,749
deferred queue state    -453.2      -678.9      -571,597      54,708       72,366       9,602
registered refill need  -559.0      -704.5      -615,812      54,673       72,154       9,591
early insert grant      -526.3      -641.5      -573,820      56,093       74,976       9,883
======================  ==========  ==========  ============  ===========  ===========  ==========

The grant vector now drives a few pins, and one buffer stage remains::

     2    6.5   77.6   47.5  976.1 v _60835_/Y (NOR2x1_ASAP7_75t_R)
     6   17.2   87.9   68.3 1044.4 v place18068/Y (BUFx2_ASAP7_75t_L)
     1   15.4  242.7  130.9 1342.4 ^ _72505_/Y (AND3x1_ASAP7_75t_R)
                                -453.2   slack (VIOLATED)

TNS halved because the count and handle registers left the loop. The
second and third rows differ only outside the loop, yet the loop slack
moved by 106 ps: between runs of this state, the mapping and the placement
buffers alone move the loop by about 100 ps, so single differences smaller
than that are not judged here. The last gate before the flag registers
drives a long wire (15 fF at 243 ps slew above), because each flag sits
beside its sixteen readers; nothing in this flow sizes it up.

With all three steps the slice's worst paths, read from the same placed
database by ``report_checks`` per endpoint class, are these:

========================================  ==========
Endpoints                                 Slack (ps)
========================================  ==========
grant loop (``queue_nonzero[23]_reg``)    -526.3
posted link buffer, from the refill need  -641.5
grant handle                              -636.2
handle offers                             -616.8
refill pending flags                      -315.0
credit write-back                         -151.0
========================================  ==========

Between the grant vector and a flag register the loop now runs through a
chain of seven buffers and inverters (about 200 ps), which placement laid
along the wire from the cross-core pick to the flag, placed beside its
readers::

     1    4.9   55.1   37.6 1194.2 ^ _072977_/Y (OR4x1_ASAP7_75t_SL)
     1    0.7    9.3   22.0 1395.5 v place20257/Y (BUFx2_ASAP7_75t_L)
                                -526.3   slack (VIOLATED)

The SLVT share after synthesis rose to 25.8%, against the limit of 28%.

Timing repair sizes up the weak gates that drive the long wires, which the
flow's own steps leave alone. The placed databases of the first and last
rows were therefore also repaired in a private session, with
``repair_timing -setup -skip_pin_swap`` after the flow's own steps (this is
not part of the flow; the first run also allowed gate cloning and 200
passes, the second skipped cloning and stopped at 50 passes). The following
table gives the results:

==================  ==========  ==========  ==========  ==========
RTL                 Loop slack  Worst       TNS         Area
                    (ps)        slack (ps)  (ps)        (um2)
==================  ==========  ==========  ==========  ==========
Loop 01             -316.2      -348.6      -719,781    9,776
early insert grant  -235.8      -325.5      -250,245    9,987
==================  ==========  ==========  ==========  ==========

The second repair reported these lines, and left the SLVT cells at 18,822
of 75,496 (24.9%)::

    [INFO RSZ-0045] Inserted 555 buffers, 30 to split loads.
    [INFO RSZ-0051] Resized 6106 instances: 1415 up, 0 up match, 0 down, 4691 VT
    [WARNING RSZ-0062] Unable to repair all setup violations.

4. Trace comparison
===================

``bash tb/run.sh`` passed every run at each step, and each compared run
matched the reference model's grant trace cycle for cycle: sustained 6,000
deliveries over 3,300 cycles, backlog 2,048 over 1,604, concentrated 899
over 1,000, stream 400 over 640, starve 300 over 360, newround 237 over
1,140 and latency 32 over 464. With the last step the testbench of commit
2d05d42 also passed its mixed run, 4,170 deliveries over 4,200 cycles. A
private build of the same testbench with Verilator's ``--assert`` passed
too, so the slice's own assertions held, and the newround and mixed runs
took the insert-into-full-window case 11 times and once.

5. Open points
==============

The loop was not timed after clock tree synthesis or routing, and hold was
not checked. The run-to-run spread above makes a margin of 40 ps unprovable
from one unrepaired placement, so the loop should be judged after timing
repair. Even repaired, the loop misses by 236 ps: the flag registers sit
beside their sixteen readers, so the path crosses the slice twice, once
from the flags to the pickers and once from the cross-core pick back to the
flags, and each crossing costs about 200 ps of buffers in this placement.
