==============================================================
Top 04: write stage between the write queues and the banks
==============================================================

1. Cause
========

The final placement of run record "Top 03: placement regions for steering and write queues" missed by
-217.7 ps. Its placed database was timed again with
``report_checks`` for each endpoint below 0 ps (functional mode, SS,
placement parasitics), and the 667 endpoints were sorted by start and end.
The write path held the worst class and four smaller ones:

===========================================================  =========  ==========
Start and end                                                Endpoints  Worst (ps)
===========================================================  =========  ==========
write-queue heads into banks 2, 3, 6 and 7                   295        -217.7
write-queue counts into the insert registers                 6          -108.7
write-queue counts into the pointers and dispatch's copy     7          -53.4
slices' grant handles into inserts, pointers and takes       8          -43.0
===========================================================  =========  ==========

The 1,024 entry registers of write queue 3 were placed in the west end
block (mean x 37.5 um), beside dispatch, and so were those of write
queue 1. Two of queue 3's three head pointer bits were placed at x = 426
um, beside banks 6 and 7 (x = 375 and 411 um). The worst path runs from
such a head bit across the die to the entry select and back across it to
bank 6::

    Startpoint: u_enqueue.g_write_queue[3].u_write_queue.head[1]_reg
    Endpoint: u_store.u_bank6.u_macro
         2    8.8   35.4   48.7   48.7 v u_enqueue.g_write_queue[3].u_write_queue.head[1]_reg/QN (SDFHx4_ASAP7_75t_SL)
         ...
         1    1.4   18.8   24.6  631.1 v _60387_/Y (OA21x2_ASAP7_75t_SL)
         ...
                    18.5    3.4 1137.7 v u_store.u_bank6.u_macro/wd_in[92] (fakeram_256x128)
                                -217.7   slack (VIOLATED)

The enqueue path is not in the grant loop, so it can take a register
stage. A placement region for the east write queues had made global
placement diverge in run record "Top 03: placement regions for steering and write queues" (T6, T7), and was
not tried again.

2. Change
=========

Commit 7e4b8bf (``rtl/top_write_queue.sv``, ``rtl/top_enqueue.sv``): each
write queue moves its head entry into a write stage of one event in a cycle
in which the stage is empty or is written. The stage binds the offered
handle of a bank that is not read in that cycle and is written in the same
cycle, so the bank rule holds at the write, and the take and the insert
keep their timing at the slice. An event is written in e+3 and inserted in
e+4, one cycle later than before; the specification, section 6.2, gives
the cycles and works three cases through them.

The reference model has the same stage, and every case file was written
again by ``model/gen_cases.py``. The bench counts the wait after visibility
from six cycles after acceptance, the stream run's fill has one more event
for the stage, and the latency run's third-phase pulls come a cycle later,
so that they meet the events as before (the model's requests of core 15
in that phase are those of the old model, one cycle later).

Two further changes were placed and then reverted:

- Commit fb6f63a gave each 16-bit part of the stage a head pointer copy of
  its own. The heads' class into the stage was gone, but the move into the
  stage, which follows the cycle's bank choice, missed at 14 of the 27
  copies (-91.8 ps). Reverted in commit cf29812.
- Commit 3cc2934 gave the stage two slots, so that the move follows the
  stage's count at the start of the cycle and uses registers alone. Global
  placement put all 256 slot registers of queues 1 and 3 in the east end
  block and spread the entries and copies toward the cluster: the copies
  reached the slots at -96.1 ps (28 endpoints), and the counts reached the
  copies at -78.8 ps (22 endpoints). Reverted in commit 1df6bd3.

3. Results
==========

Each commit was synthesized and placed with the committed flow, from
synthesis, at three threads, against the views of the routed slice of
run record "Flow 06: routing over the slices, repair after the tree". The top_03 row was placed at four
threads from the synthesized netlist of commit 54e8079, with the same flow
and views. Slacks are at SS with placement parasitics in the functional
mode, from ``build/sched_top/reports/place_timing.txt``; the loop columns
are the first paths of its two sections.

=====================  ========  ========  ========  ==========  ===========  ===========  ======  =====
Run                    Loop,     Loop,     Worst     TNS         Cells after  Cells after  Area    SLVT
                       requests  grants    slack     (ps)        synthesis    placement    (um2)   (%)
                       (ps)      (ps)      (ps)
=====================  ========  ========  ========  ==========  ===========  ===========  ======  =====
top_03, final          15.3      -154.3    -217.7    -59,756     41,199       62,945       87,232  13.5
7e4b8bf                -0.3      -63.2     -103.6    -6,817      42,862       64,404       87,538  13.2
fb6f63a, reverted      3.1       -137.8    -139.5    -13,360     43,297       65,612       87,550  10.4
3cc2934, reverted      -66.4     -163.9    -163.9    -36,380     44,924       66,340       87,846  4.4
=====================  ========  ========  ========  ==========  ===========  ===========  ======  =====

The endpoints below 0 ps of the top_03 row and of commit 7e4b8bf fall into
the following classes, read as in section 1.

=====================================================  ===================  ===================
Start and end                                          top_03, final        7e4b8bf
=====================================================  ===================  ===================
write-queue heads into banks 2, 3, 6 and 7             295, -217.7 ps       none
write-queue heads into the write stage                 (no stage)           10, -103.6 ps
slices' summaries into requests and steering           18, -174.7 ps        20, -68.3 ps
slices' grants into requests and steering              245, -150.5 ps       151, -78.2 ps
reset registers into the strips and slices             29, -133.1 ps        10, -100.1 ps
write-queue counts into the insert registers           6, -108.7 ps         none
pull ports into steering                               4, -100.2 ps         2, -26.5 ps
scan ports and chain ends                              11, -83.4 ps         2, -94.6 ps
return descriptors into grant port registers           34, -81.2 ps         39, -63.6 ps
insert registers into the slices                       9, -79.4 ps          none
write-queue counts into the pointers and the copy      7, -53.4 ps          none
slices' grant handles into inserts, pointers, takes    8, -43.0 ps          none
other                                                  1, -29.6 ps          2, -7.9 ps
all                                                    667                  236
=====================================================  ===================  ===================

Read from these rows:

- The stage took the write path from -217.7 ps over 295 endpoints to
  -103.6 ps over 10, and the top's worst slack from -217.7 to -103.6 ps.
  The counts no longer reach the insert registers, because the write now
  follows the stage's valid bit, which was placed beside the east slices
  (x = 345 and 402 um for queues 3 and 1).
- The 10 endpoints left run from write queue 3's head pointer, in the west
  end block, through 390 ps of buffers that wander over the block to the
  entry select, and then across the die to stage registers that were
  placed on the banks' side of the die (the stage registers carry the name
  ``bank_write_data`` after synthesis). Of queue 3's 128 stage registers,
  95 were placed east of x = 280 um::

      Startpoint: u_enqueue.g_write_queue[3].u_write_queue.head[2]_reg
      Endpoint: bank_write_data[463]_reg
          11   20.1   65.7   65.3   65.3 ^ u_enqueue.g_write_queue[3].u_write_queue.head[2]_reg/QN (SDFHx4_ASAP7_75t_SL)
          ...
           1    0.8   12.3   22.7  518.7 v _63362_/Y (OA21x2_ASAP7_75t_L)
          ...
                     19.4    2.1 1049.4 v bank_write_data[463]_reg/D (SDFHx1_ASAP7_75t_L)
                                 -103.6   slack (VIOLATED)

- The steering classes, which the stage does not touch, moved by up to
  100 ps between the four placements (loop grants -63.2 to -163.9 ps). The
  worst slack of fb6f63a and 3cc2934 is a steering path, so their rows do
  not compare the write path alone; the classes above do.
- Global placement of all four rows ended with the placer's divergence
  warning and its return to the snapshot of least wirelength (GPL-0998,
  GPL-0999, overflow 0.17 to 0.20), and went on to the placement stage.

The bench on RTL (``signoff run --only lock,design,bench``) passed all 16
items at the top and all 15 at the slice on commit 7e4b8bf, with the
figures of the specification, section 10: pull latency 6 cycles (6
before), wait after visibility 5 cycles (5 before, counted from the
summaries), sustained 2000 and 2000, backlog 4000 and 4000, stream stall
483 cycles (491 before). The top's mutants (``--only
lock,design,bench,mutants``, ``-j 3``) on commit cf29812, whose RTL is that
of 7e4b8bf, caught 27 of 30 and 19 of 20 control mutants, as on commit
614f9ee, with the same four survivors.

4. Open points
==============

- The top misses -50 ps by 54 ps at placement. The write path's 10
  endpoints need the stage registers of queues 1 and 3 to stay beside
  their entries, or a faster entry select; a placement region for them in
  the west end block was not tried.
- The stage's load follows the cycle's bank choice, from the slices' grant
  and offer registers in the east end block, into the head pointer, the
  count copies and the stage's clock gate in the west end block. It met
  timing in this placement; with nine pointer copies it did not
  (fb6f63a).
- The placements were not taken past the placement stage, and the routed
  slice's views are those of the frozen RTL.
