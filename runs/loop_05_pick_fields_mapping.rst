============================================================
Loop 05: per-core pick fields, picker mapping and refill bit
============================================================

1. Cause
========

The slice of commit 614f9ee placed at -50.8 ps with six rounds of repair,
against the target of -50 ps, and the grant loop at -24.2 ps, against the
+40 ps that the specification, section 9.4, keeps for the change to the
cross-core pick (run record "Loop 04: held link post, offers and timing
repair rounds"). Nine grant handle registers missed. On that database the
flag of the worst path reached the pickers at 177 ps, the pick-valid bit
came at 446 ps and the winner at 575 ps, and the granted queue's one-hot
bit was formed at 804 ps. The 48-way select of the head handles behind it
took the rest::

    Startpoint: queue_nonzero[15]_reg
    Endpoint: grant_handle[3]_reg (rising edge-triggered flip-flop clocked by clk)
         3    7.7   43.6   55.1  803.9 v _52359_/Y (OR3x2_ASAP7_75t_SL)
         1    0.7   11.7   24.2 1003.1 v _65322_/Y (OA21x2_ASAP7_75t_SL)
                                 -50.8   slack (VIOLATED)

The loop path shared that path up to the one-hot bit and then crossed the
slice to the flag registers (967.3 ps, -24.2 ps). Its cross-core select was
placed near the north edge, about 70 um from the farthest picker.

2. Changes
==========

Commit c100158 (``rtl/slice_pick_fields.sv``, ``rtl/slice_crosspick.sv``).
Each core's pick selects its head handle and queue number in a module kept
through mapping, while the cross-core pick runs, and the winner selects
among the 16 prepared values. The terms are those of the old select,
regrouped, so every grant field still follows the winner alone, and an
override of the winner, as the functional change of the cross-core pick
makes, needs no other change.

Commit d48d211 (``rtl/slice_picker.sv``, ``rtl/slice_round_robin.sv``). The
64 round-robin pointers of the pickers are stored as group numbers and
decoded to masks from the flops, which removes 512 flops. It was made for
area: with c100158 alone the slice synthesized to 8,766 um2 and its die grew
to 16,853 um2, over the goal of 16,700 um2.

Commit 9d7abf0 (``flow/config/sched_slice.tcl``). The pickers are no longer
kept as modules through mapping. A kept picker is mapped as if it had the
whole period, and on the placed database of 614f9ee the loop spent 270 ps
between a flag at a picker and its pick-valid bit.

Commit 6910153 (``rtl/slice_credit.sv``). The credit write-back took F of
its pair from the 768 refill bits in stage 2. That select now runs in stage
1 and is registered, with a new round of the pair in stage 1 ORed in, so F
is the value at the start of stage 2 as before.

3. Results
==========

Each run was placed from synthesis on a private copy of the checkout, with
the stage scripts run directly at four threads and the six repair rounds of
the committed flow. The run of E holds the RTL and settings of 6910153.
Slacks are at SS with placement parasitics, from
``build/sched_slice/reports/place_timing.txt``, and the loop slack is the
first path of its section. Placed cells are standard cells other than taps
and ties. The die follows from the synthesized area at 56% utilization.
The following table gives the figures of each run.

=================================  ==========  ==========  ==========  ===========  ==========  ==========  ======  =====
Run                                Loop slack  Worst       TNS         Cells after  Cells       Synthesis   Die     SLVT
                                   (ps)        slack (ps)  (ps)        synthesis    placed      (um2)       (um2)   (%)
=================================  ==========  ==========  ==========  ===========  ==========  ==========  ======  =====
614f9ee, before                    -24.2       -50.8       -745        54,991       68,099      8,134       15,648  11.2
A: c100158, pickers kept           +2.3        +0.2        0           60,054       73,308      8,766       16,853  16.3
B: flags stored for both outcomes  -41.9       -56.9       -41,031     56,063       69,209      8,260       15,889  9.1
C: 614f9ee, pickers in context     -           -12.7       -844        53,764       -           8,087       15,569  9.2
D: 9d7abf0                         -18.0       -29.9       -4,658      56,121       68,396      8,308       15,976  10.4
E: 6910153, after                  +0.7        +0.6        0           57,311       68,735      8,434       16,213  8.1
=================================  ==========  ==========  ==========  ===========  ==========  ==========  ======  =====

Read from these rows:

- The per-core fields (A) took the handle select off the tail of the pick:
  every endpoint met at placement, but the die broke its goal.
- B kept only the per-core queue number of A and stored the ready and
  nonzero flags for both outcomes of the grant, with a copy of the grant
  register selecting at the start of the next cycle, so that the loop
  ended at a register. Behind that select the flags reached the pickers at
  310 ps against 177 ps, the picker pointers' update became the loop's
  worst path, and 701 credit-bit endpoints missed. B is not kept. Its loop
  slack includes the grant registers, which B made part of the loop.
- With the pickers mapped in context (C), the RTL of 614f9ee placed at
  -12.7 ps. Its placement stage stopped before the loop report, because the
  flag flops had taken a picker input's name (``g_core[0].u_picker.
  queue_nonzero``), so it gives no loop slack and no database. 9d7abf0
  matches the loop report to the new names.
- D combines A, the binary pointers and the mapping in context. Its worst
  class was the credit write-back (199 endpoints), with the refill select
  of stage 2 from 202 to 537 ps on the path.
- E registers that select and meets every endpoint at placement, at
  16,213 um2 of die.

Synthesis alone was run for further combinations. Two equivalent forms of
one picker expression, or keeping the pickers or not, moved the slice's
synthesized area by about 150 um2, so single differences of that size are
not judged. With the per-core fields, the binary pointers gave 8,766 to
8,658 um2 with the pickers kept and 8,681 to 8,308 um2 with the pickers in
context. E synthesized 126 um2 larger than D.

The worst path of D, the one that E removed::

    Startpoint: u_credit.file_write_address[5]_reg
    Endpoint: credit[663]_reg (rising edge-triggered flip-flop clocked by clk)
        18   16.7   39.5   37.5  202.4 ^ place22383/Y (BUFx6f_ASAP7_75t_L)
         1    1.4   21.4   35.9  512.5 v _067561_/Y (OR4x1_ASAP7_75t_SL)
        55   45.0   52.1  127.2  902.2 v place12839/Y (BUFx12f_ASAP7_75t_SL)
                                 -29.7   slack (VIOLATED)

The report of E begins::

    Slow corner, placement parasitics
    worst slack max 0.6
    tns max 0.0
    Design area 9626 um^2 64% utilization.

Its loop path runs from a nonzero flag into a ready flag. The flag reaches
the pickers at 225 ps and the granted queue's one-hot bit is formed at
829.5 ps::

    Startpoint: g_core[0].u_picker.queue_nonzero[44]_reg
    Endpoint: g_core[0].u_picker.queue_ready[22]_reg
         1    1.6   24.2   39.4  829.5 v _068070_/Y (OR4x1_ASAP7_75t_SL)
                                   0.7   slack (MET)

The project's loop check, ``scripts/check_loop_slack.tcl``, on the placed
database of E with placement estimates reported::

    FAIL  grant-loop slack 0.7 ps, target at least 40 ps

The placement density of E, from ``scripts/layout_picture.tcl``:

.. image:: loop_05_place.png

4. Trace comparison
===================

After each RTL commit ``bash tb/run.sh`` passed every run, and its
sustained run matched the reference model's grant trace cycle for cycle,
with the figures unchanged (2,000 enqueues and grants per kcycle, 4,000
backlog grants per kcycle, pull latency 6 cycles). On 6910153 the slice
and top benches (``signoff run ... --only lock,design,bench``, whose
``+test=sustained`` run makes the same comparison) passed, as did the model
tests, the parameter check at G = 12, 16 and 24 and the slice mutants
(``--only lock,design,bench,mutants``, 385 s), with the two survivors of run
record "Bench 03: mutants of the slice" and no new one.

Each change was also compared with the slice of 71ee9c2 in a private
random simulation that drove both with the same pulls, offers, inserts,
releases, register writes and short resets, and compared every output in
every cycle. On 6910153 it ran 300,000 cycles with 193,326 grants at
G = 12 and 100,000 cycles each at G = 16 and 24, with the slice's
assertions on and no difference. A copy whose per-core handle select took
the next group's queue, and one whose pointer masks started one group late,
differed within 10,200 cycles. These runs are not part of the bench or CI.

5. Open points
==============

- The loop is at +0.7 ps at placement, not at the +40 ps of the
  specification, section 9.4. The placement stage's timing repair stops
  once a path meets, so the loop's placed slack stays near zero unless the
  loop has its margin before repair or the repair is given it. Neither is
  done here.
- The RTL of this record has not been taken through the clock tree and
  routing, so the loop slack with extracted parasitics is unknown. It was
  -241.7 ps on the frozen RTL (run record "Flow 06: routing over the
  slices, repair after the tree").
- The offer output ``alloc_valid`` is at +0.6 ps, the worst endpoint of E,
  through the held post's select after its registers.
- The flag and grant registers now carry names of picker inputs
  (``g_core[0].u_picker.queue_nonzero``, ``g_core[0].u_picker.stage1_queue``),
  which a script that finds them by name must follow.
- The refill bit of a cancelled write-back only sets the counter value
  written, which no later update reads, so a fault in its round term
  cannot show at the ports.
