==============================================================
Loop 08: insert post rules by lookup, with the flag copies
==============================================================

1. Change
=========

The slice's worst extracted path in run record "Flow 14: the slice from an
empty build folder, final from the swap stage" runs from the insert ports
into ``post_held_reg`` (-62.5 ps at SS). The insert's group and priority
were decoded to one line a queue, and the link post was an AND-OR of the
48 lines with each queue's post rules. The decode's lines also drive every
queue's next state, so the path passed a buffered net of 52.9 fF and an
OR2x2 with a 197.9 ps slew before its first rule gate.

Commit c85ef71 prepares each queue's two post rules and its tail from
flops, and the insert's group and priority select one row of them, so the
decode and its fanout leave the path. Rows past the last queue read 0, as
the decode gives for a group out of range. A Yosys induction proof of the
old and new ``slice_queues`` (``equiv_make``, ``equiv_simple -seq 2``,
``equiv_induct -seq 2``, ``equiv_status -assert``) proved 9,377 of 9,377
points, and the same proof failed on a copy whose ungranted rule read a
count of 2. ``signoff run signoff/sched_slice.toml --only
lock,design,bench,mutants -j 2`` passed (bench 15 of 15, mutants 28 of 30
and 20 of 20 control, with the two survivors of run record "Bench 03").

Branch ``loop-08`` merges this commit with the flag copies of run record
"Loop 07: queue flag copies" (a9ed364), and the same sign-off subset passed
on the merge (0e71bdf).

2. Run
======

The merge was built by make from an empty folder at 8 threads
(``make THREADS=8 slice-final``), beside the ECO route of run record "ECO
04: the ECO slice routed on one global route". The loop check
(``scripts/check_loop_slack.tcl``, with the constraints of the flow) read
the placed and tree-stage databases of this build and the tree stage of
"Flow 14". The following table compares the two builds at SS.

======================================  ===================  ===================
Figure                                  Flow 14 (1b201bb)    Merge (0e71bdf)
======================================  ===================  ===================
Placement, WNS and TNS                  -22.2 ps, -34.2 ps   -40.3 ps, -116.8 ps
Placement, design area                  9,954 um2            10,262 um2
Grant loop, placed                      +21.6 ps             +22.5 ps
Tree stage before repair                -76.0 ps             -189.1 ps
Tree stage after repair, hold           -21.6 ps, +6.0 ps    -58.6 ps, +2.3 ps
Grant loop, tree stage                  +22.9 ps             -8.7 ps
Global route before repair              -13.3 ps             -30.8 ps
Global route, design area               9,976 um2            10,545 um2
======================================  ===================  ===================

The worst loop path of the merge at the tree stage starts at a credit flop
(``credit[632]_reg``, whose inverter's output slews 112.9 ps) and ends at
``u_queues.g_copy[3].u_queue_ready.flags[40]_reg``. Its last 70.8 ps are
two buffers that carry one grant select's output to the four copies of
the flag, placed apart, so the copies move the fanout from the start of
the loop to its end. The tree stage's worst paths before repair are
configuration inputs into the weight clock gates (``cfg_addr[3]`` through
a BUFx2 input buffer with 30 loads and a 244.1 ps slew, -189.1 ps) and
configuration reads, which neither change touches, and the placed worst
paths run from ``post_held_reg`` to the offer outputs (``alloc_valid[1]``
-40.3 ps), as in "Loop 07". No insert port starts any of the 25 paths in
the placement stage's timing report.

The insert change alone (c85ef71) was then built the same way in a folder
of its own, as the following table gives.

======================================  ===================  ===================
Figure                                  Flow 14 (1b201bb)    Insert rows (c85ef71)
======================================  ===================  ===================
Placement, WNS and TNS                  -22.2 ps, -34.2 ps   -54.6 ps, -113.3 ps
Placement, design area                  9,954 um2            9,884 um2
Tree stage before repair                -76.0 ps             -167.3 ps
Tree stage after repair, hold           -21.6 ps, +6.0 ps    -66.3 ps, +6.0 ps
Grant loop, tree stage                  +22.9 ps             +15.7 ps
Global route before repair              -13.3 ps             -36.5 ps
Global route, incremental route         -26.8 ps             -137.6 ps
Global route, end of the stage          -74.0 ps             -191.8 ps
======================================  ===================  ===================

Its placed worst paths also run from ``post_held_reg`` to the offer outputs
(-54.6 ps). The register, whose next state the change builds anew, was
placed at (86.1, 66.7) um against (78.2, 37.8) um in the reference, further
from the offer pins on the west edge (x = 0). The tree stage's worst paths
before repair come from ``cfg_addr[1]``, a class that appears in both new
builds and not in the reference. At the end of the global-route stage the worst
paths run from ``u_credit.stage2_group[1]_reg`` into the credit registers
(-191.8 ps), which the change does not touch either.

The merged build was stopped in the global-route stage's electrical repair,
which had not finished its first pass after 45 minutes, against a few
minutes on "Flow 14". The merge reads worse than the reference at every
stage it reached, and the loop is 31.6 ps worse at the tree stage, so
neither branch is merged.

3. Not done
===========

Neither build was routed in detail or extracted, so the effect on the
routed insert path (-62.5 ps on "Flow 14") is not known. Placement noise was not measured, so part of each difference may come
from the placer and not from the change. Why the electrical repair at global route ran so
long on this build was not traced.
