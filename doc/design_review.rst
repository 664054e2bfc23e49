=====================================================
Tropicbird-SCHED design review
=====================================================

1. Scope
========

The architecture plan was reviewed against the requirements before any
design work. Each finding below is a failing case worked through the plan,
with the fix taken into the specification and the test or run that covers
it. Runs named ``+test=...`` are runs of the top-level testbench; the other
checks are named by their make target or script.

2. Findings
===========

The findings and their coverage are listed in the following table.

====  ========  ============================================  ===========================================  ============================================
No.   Severity  Failing case                                  Fix                                          Covered by
====  ========  ============================================  ===========================================  ============================================
R1    high      Queue A's last event is granted in cycle      A new round of (core, priority) cancels the  ``+test=newround`` (the sequence, compared
                10, a new round starts in cycle 11, and the   S and F write-backs of that pair's grants    with the model's trace); the model's own
                write-back of A in cycle 12 leaves A with     still in flight (specification 4.3)          weight-share test over many rounds
                W - 1 credits or none
R2    high      A register between steering and the grant     No register on the request or on             descriptors never exceed accepted pulls,
                loop lets the top request again before it     ``grant_`` back to steering; the outcome is  asserted in every run
                sees a grant, so one pull draws two           known one cycle later (specification 6.3)
                descriptors
R3    high      A one-pull core requests every other cycle    A repeat bit on the request; the slice       ``+test=starve`` on the base revision;
                and the round robin passes it each time       drops a repeat from a core that it granted   the latency bound on the changed cross-core
                                                              in the previous cycle (specification 4.1,    pick is for the functional change
                                                              6.3)
R4    high      A backlog whose handles share one parity      The linked-list array is chosen by handle    ``+test=backlog``, figures
                puts refill reads and free-list pushes in     bit 1, and the free list is a set of         ``backlog_grants_per_kcycle`` and
                one array, halving the drain rate             flip-flops, so the arrays carry only refill  ``backlog_one_array_grants_per_kcycle``
                                                              reads and link writes (specification 5.2
                                                              to 5.4, finding S3)
R5    high      Per-bank write queues let a later event of    One write queue per slice in acceptance      ``+test=stream``; acceptance order per queue
                one queue be inserted before an earlier one   order; inserts follow write order            is asserted in every run
                                                              (specification 6.1, 6.2)
R6    high      The deficit layout fits only G = 16           k = ceil(G/4) counters of one (core,         ``tests/slice_params`` at G = 12, 16 and 24
                                                              priority) per word, min(16, floor(64/k))
                                                              bits each (specification 2, 4.3)
R7    high      An APB write overlapping a core reset is      The request synchronizer is not cleared by   ``+test=core_reset`` (pulses of 2, 5 and 40
                performed after it with no error              the core reset; a stale request ends with    cycles at each phase of a write, with
                                                              ``apb_pslverr`` (specification 8.3)          read-back)
R8    medium    Slices 1 and 2 sat across the cluster from    Banks 0, 1, 4 and 5 in the west block,       the floorplan check (banks on each slice's
                their banks                                   2, 3, 6 and 7 in the east block              side); global-route overflow of the strips
                                                              (specification 9.2)
R9    medium    A return register on some slice paths only    Equal return latency on every                at most one descriptor per port per cycle
                lets two descriptors meet at one port         slice-to-port path (specification 6.4)       and one per accepted pull, asserted in
                                                                                                           every run
R10   medium    With the best priority in one slice, every    Kept as the required steering rule; the      ``+test=concentrated`` records the cap
                core steers there and grants fall to one      throughput figures are stated for traffic
                per cycle                                     spread over the four slices
                                                              (specification 1, 10)
====  ========  ============================================  ===========================================  ============================================

Groups at or above 4G were left to the specification, which drops and counts
them (``DROPPED``, covered by ``+test=registers``).

3. Second review
================

A second review of the plan worked three more cases through it. The first
two fail on the plan but not on the specification, whose rules already
differ from the plan there. Each case was built as a phase of an existing
run and run on the design as it stood. The third failed and changed the free
list. The cases are listed in the following table.

====  ========  ============================================  ===========================================  ============================================
No.   Severity  Failing case                                  Fix                                          Covered by
====  ========  ============================================  ===========================================  ============================================
S1    high      Cores 4 and 5 hold one pull each and meet on  Already in the specification: a repeat       ``+test=latency``, second phase, figure
                the only event, in slice 0; core 4 wins.      goes only to a slice whose summary still     ``latency_wait_after_visible_max_cycles``
                Core 5 keeps repeating to the emptied slice   shows the best priority, otherwise nothing   (5 cycles, limit 8), and the cycle-exact
                and never takes a later event in slice 1      is presented and a fresh request follows     trace
                                                              (specification 6.3)
S2    high      Slice 0 is full and port 0's event P for it   Already in the specification: one input      ``+test=stream``, second phase: slice 0 at
                waits; X for a queue of slice 1 waits behind  buffer shared by both ports, dispatched in   512 events, enqueue held for 491 cycles,
                P, and Y for the same queue on port 1 passes  order (specification 6.1)                    per-queue order checked on every delivery
                X through a separate empty buffer
S3    high      Events rotate over four groups, so some       The free list is a set of 512 flip-flops     ``+test=backlog``, first phase, figure
                queues hold only array-0 handles; draining    per slice with a registered candidate per    ``backlog_one_array_grants_per_kcycle``
                them puts every refill read and every push    bank; the linked-list arrays carry only      (3200 before the change, 4000 after)
                in array 0, and grants fall below four per    refill reads and link writes
                cycle                                         (specification 5.3, 5.4)
====  ========  ============================================  ===========================================  ============================================

The filed figure for S3 was three grants in four cycles per slice. The
model and the RTL gave 3200 grants per kcycle over the four slices in the
200-cycle window. A critical push took array 0 in 54 of those cycles in
slice 0, as filed, and the head windows, full when the drain starts, carried
the difference.

4. Review of the changes after freeze
=====================================

The reset distribution (commit 21dee31), the chain order through the
slices (commits a8f6d3e, 9106ae5 and ecca770), the credit write-back
(commit 474b497) and the write stage (commit 7e4b8bf) were reviewed apart
from their design, from the
requirements, the specification and the changes alone. The cases worked were
a release of exactly one cycle, reset pulses of one and two cycles in
traffic, an enqueue, pull or APB access in the first cycle after the reset,
a core reset with a grant in flight, hold between slices on the chains,
the lockup latches in shift and in the functional mode, and the credit
change with no grant and with a write-back. A probe of ``+test=core_reset``
with a one-cycle release and a two-cycle pulse added passed, with no
transfer accepted while the core reset acted and the 23 reset copies of
two slices equal to the top's core reset in every cycle. The findings are
listed in the following table.

====  ========  ============================================  ===========================================  ============================================
No.   Severity  Failing case                                  Fix                                          Covered by
====  ========  ============================================  ===========================================  ============================================
S4    medium    Chain 7 passes from ``clk`` to ``apb_clk``    both lockup latches' crossings into the      ``make check-lockup-crossing`` (in
                through the ``clk`` lockup latch; in the      other clock are bounded to 1,000 ps with     ``own-checks``), which passes on the
                functional mode the latch opens on the        ``-ignore_clock_latency`` and have no hold   stitched top and the routed top of Flow 06,
                falling edge and the next ``apb_clk`` flop    check, in the functional mode only; each     with its bad case ``make
                captures 0.5 ns later, which the two trees'   feeds one scan input, which ``scan_enable``  check-lockup-crossing-bad``; -126.2 ps
                arrivals of the first pass do not leave       at 0 keeps out of the flop's next state      before and +926.3 ps on the bound after,
                                                              (Tropicbird-SCHED timing constraints,        estimated on the stitched top (run record
                                                              section 6.1); the shift mode is unchanged    "Bench 05: lockup crossings and the staged
                                                                                                           take at reset"); open: the routed top's
                                                                                                           functional slack, and the return crossing is
                                                                                                           not timed in the shift mode
S5    medium    The top's own segment of each chain is cut    open: start each segment at the own flop     not covered; the placed top's functional
                from one snake order over the whole top, so   nearest ``u_slice3.scan_out[k]`` and end it  timing after repair on the re-stitched top
                its links to ``u_slice3`` and to the          nearest port ``scan_out[k]``
                ``scan_out`` port run 200 to 870 um and
                miss the functional setup by up to 646 ps
                before repair
S6    low       ``+test=core_reset`` pulses the reset for     both added to the run: pulses of 2, 5 and    ``+test=core_reset``
                3, 5 and 40 cycles, never for the shortest    40 cycles, and a release of one cycle
                pulse of section 8.2 (two cycles) or with a   between two pulses of 5 cycles
                release of one cycle
S7    low       The structure check allows any latch named    the entry names ``scan_lockup_clk`` and      the sign-off structure check through copies
                ``scan_lockup_*``, so an extra lockup latch   ``scan_lockup_apb_clk``, the two latches     of the configuration (run record "Bench 05:
                would pass                                    that the stitching makes at the top          lockup crossings and the staged take at
                                                                                                           reset"): passes on the stitched top and
                                                                                                           fails with a third latch; open: it fails on
                                                                                                           the routed top of Flow 06, which has only
                                                                                                           ``scan_lockup_apb_clk``, until the top is
                                                                                                           routed again
S8    low       The credit change records the loop slack      the slack after the change is given in run   ``make check-loop-slack`` on that pass
                before it (-114.2 ps at global route) but     record "Flow 07: slice full pass by make,
                not after                                     scan links and hold"
S9    medium    The stage registers of write queues 1 and     open: place the stage registers of queues    not covered; the class "heads into the write
                3 are placed on the banks' side, so queue     1 and 3 beside their entries in the west     stage" of the top's placed report, which
                3's head pointer and entry select reach them  end block, so that only the stage-to-bank    misses by -103.6 ps on 10 endpoints at
                across the die (-103.6 ps, the top's worst    crossing spans the die                       commit 7e4b8bf (run record "Top 04")
                placed path)
S10   low       The stage's load is decided from the offer    none in the RTL; the load path has a line    not covered by a run yet; measured from the
                and the grant bank bit in the east block and  of its own in the timing budgets, 665 ps at  slices' offer and grant pins to the head
                drives the head pointer, the count copy and   the gate's enable against 755 ps, 90 ps of   pointer, count and gate enable of write
                the stage's clock-gate enable in the west     margin (specification 9.4)                   queues 1 and 3, in the placed top and in the
                block; with more loads it missed by 91.8 ps                                                sign-off slack check's setup and gating
                                                                                                           items (specification 9.4)
S11   low       The reset case of section 6.2 named "the      the cycle is named: a take in cycle 3 of     ``+test=core_reset``, staged phase: events
                first cycle of the reset" for the ignored     the section 8.2 table is ignored, and every  in the write stages of slices 0 and 1 in
                take                                          handle is free after the reset               cycle 3, ports that accept to cycle 2 and
                                                              (specification 8.2)                          refuse in cycle 3, no staged event
                                                                                                           delivered, and each slice full at exactly
                                                                                                           523 events; passes on base and ECO (``make
                                                                                                           test-eco``); bad cases ``make
                                                                                                           check-core-reset-bad``
====  ========  ============================================  ===========================================  ============================================

No functional fault was found in the reset distribution, the credit change
or the write stage. For the write stage, a read and a write of one bank,
back-to-back events of one slice, an empty free set with an event in the
stage, eight entries and a ninth event in the stage, a reset with an event
in the stage, a dropped group and the order across both ports were worked
through; two mutants of the stage (no bank exclusion, a load only when
empty) fail ``+test=sustained`` and ``+test=stream``. The core select into the credit unit is one-hot whenever a grant is
valid, because the cross-core pick's winner is one-hot (its pointer mask is
a thermometer rebuilt from a one-hot winner), except after a scan load with
no functional reset. No formal proof of the credit change was run.

5. Review of the top floorplan change
=====================================

The top floorplan change (commits aafdea6, 0f1072b, 0c4af72 and 399889d)
was reviewed apart from its design, from the requirements, the
specification and the change alone. The change sizes the strips (38.88 um)
and end blocks (71.5 um) from the nets that run in them, places each
strip's ports in two fields of four cores at the cluster's ends, holds
write queues 1 and 3 and their stages in the strip regions, cuts the rows
beside the slices from the vertical channel and stops the core grid's
straps 1.08 um from every macro.

The cases worked were the outline against the 1.5:1 aspect and the 10 um
channels, a recount of the nets along the north strip past the die's
centre and of the tracks that the grid leaves them, the pin sides and order
that the interface description and the integration notes promise, the
budgets of specification 9.4 for the moved write queues, the return and
pull ports, and the method of the drop probe. The figures are of run C of
run record "Top 07: floorplan derived from routing demand" (top RTL of
commit 517f458, slice views of RTL 90a346e), read for this review from its
placed database with OpenROAD: the shapes with OpenDB, and setup timing in
the functional mode at SS with placement parasitics and ideal clocks. The
placed reports of runs A and B were read, not timed again. The findings are
listed in the following table.

====  ========  ============================================  ===========================================  ============================================
No.   Severity  Failing case                                  Fix                                          Covered by
====  ========  ============================================  ===========================================  ============================================
F1    medium    Specification 9.3 counts M4 at 20.8 tracks    open: count the strips on the tracks that    not covered; no detailed route of this
                per um after the grid, because M4 carries no  the grid leaves whole (specification 9.3).   floorplan has been run
                strap. The stacked vias from each M5 strap    The global route does not see the pads (M4
                to every rail leave an M4 pad on each rail,   reduced by 25.6% for an adjustment of 25%),
                so 271 of the north strip's 812 M4 tracks     and the 564 nets that it puts on M4 and M6
                are cut within 40 um of the die's centre. At  at the north strip's centre fit in the 798
                13.9 M4 and 13.5 M6 tracks per um, 20.5       whole tracks left after the adjustment
                after the adjustment, the 853 nets need 41.6
                um, and 47.8 um with one slice's return nets
                moved, against 38.88 um
F2    medium    Write queues 1 and 3 left dispatch for the    open: a line in specification 9.4 for        not covered; measured for this review on the
                strips, and their entry gates stand at y 273  dispatch into the entries and entry gates    placed database of run C
                and 32 um. Before the tree, 14 entry          of queues 1 and 3, measured after the tree,
                registers of queue 1 miss by up to 62.3 ps    or those entries kept beside dispatch with
                and 109 of queue 3 by up to 102.7 ps (-4,257  only the stage in the strip's region
                ps together), and the entry gates' enables
                by 13.4 and 4.0 ps, where every entry
                register and gate of queue 0 passes (gate
                +64.2 ps). After the tree a gate's clock
                leads by about 150 ps (specification 8.1)
F3    medium    Run C was accepted with the worst grant loop  open: the record chose by overflow alone     not covered; the grant-loop sections of the
                of the three floorplans: -214.3 ps from the   and gives no loop slack. Each floorplan's    placed reports of runs A, B and C, read for
                slices into steering, against -143.0 ps in    loop slack belongs beside its overflow       this review
                run A and -142.8 ps in run B, and TNS of      (specification 9.4), and the copies' place
                -52,827 ps against -19,600 ps in run B. Its   along the strip needs a reason
                steering copies are placed in the east
                halves of the strips (x 213 to 378 um), so
                the grants of ``u_slice0`` and ``u_slice2``,
                which leave at the cluster's west end, cross
                the die to them (-221.4 and -193.3 ps)
F4    medium    The return step (specification 6.4, cycle 5)  open: a budget line for the return step in   not covered; measured for this review on the
                runs from a return register beside its banks  specification 9.4, and a place for the       placed database of run C
                to the port registers of all sixteen cores.   return registers between their banks and
                In run C 146 port registers miss, worst       both rows of ports
                -127.8 ps from ``u_slice2``'s return
                register to port 06 in the far field and
                -83.2 ps to port 00 in the other row. The
                fields shorten each return net, not its
                longest branch
F5    medium    Each pull input is registered in both         open: every pin arrangement has this path,   not covered; measured for this review on the
                steering copies, one of them in the far       not only the fields. The far copy needs its  placed database of run C
                strip, about 270 um from the pin. In run C    own line in the port budgets of
                ``pull13_valid`` misses its 450 ps budget by  specification 9.4
                109.3 ps into the north copy, and
                ``pull00_valid``, ``pull04_valid`` and
                ``pull08_valid`` pass by 1.8 to 13.8 ps
F6    low       Specification 9.4 budgets the stage's load    open: the wording and distance of the        the path measurement of specification 9.4,
                into the head pointer, count copy and stage   budget. The crossing is no longer than       run for this review on run C before the
                gate beside the entries in the west end       before, so the path still closes in          tree; not after a tree
                block, 375 um from the slice. For queues 1    principle, with less margin at queue 3's
                and 3 these now stand at the strip's west     gate
                end, about 360 um from the slices'
                ``alloc_valid`` pins. Before the tree the
                gate's enable has +211.5 ps (queue 1) and
                +184.3 ps (queue 3), about +60 and +34 ps
                once the gate's clock leads by 150 ps,
                against the table's 90 ps
F7    low       The drop of specification 9.5 (1.41% on VDD,  open: name the run and the attachment in     not covered; the sign-off IR check (limit
                1.52% on VSS) is of run B, not of the         specification 9.5, and run the probe on run  2%) on a routed top of this floorplan
                accepted run C, and both worst points are     C
                the nodes at which the analysis attaches the
                whole 40.62 mW of ``u_slice0`` and of
                ``u_slice2``. No cell rail drops more than
                0.92%. Section 9.5 names neither the run nor
                the attachment
F8    low       The rows beside the slices are cut from the   open: stop the M5 and M6 straps beside the   not covered; the global route of run C has
                vertical channel, whose tracks specification  slices where the rows stop, or state in      no overflow in the channel
                9.2 leaves to the nets that pass, but the     specification 9.2 that they stay
                grid still runs four M5 straps the channel's
                whole height and 78 M6 stubs of 7.43 um
                beside the slices, where no row is left to
                feed. The straps take 14 of the channel's
                200 M5 tracks
F9    low       Integration notes 6.1 still gave end blocks   integration notes 6.1 and specification 6.2  the floorplan check on the placed database
                of 55.0 um, strips of 30.0 um and the north   brought in line with the change; open:       of run C (every port on its edge, no target
                and south ports spread along the edges, and   specification 8.1 and the two rows of the    missed); the pin order within each field by
                specification 6.2 placed every write queue    pending list                                 this review's reading of that database only
                beside dispatch. Specification 8.1 still
                puts every entry gate in the west end block,
                and the pending list gives the top's drop as
                untraced and its placed slack as -103.6 ps
                (commit 7e4b8bf), against -384.7 ps in run C
====  ========  ============================================  ===========================================  ============================================

Several cases did not fail. The die is 456.62 x 304.56 um (1.499:1), the
channels are 9.59 and 9.62 um, and the floorplan check passes on the placed
database of run C with no target missed. Each field holds its cores in
order from west to east, each core's ports in the order listed, on M5 and
0.144 um apart, with 0.72 um between cores and the fields centred at 123.6
and 333.0 um. The edges, order and layer promised to an integrator
therefore hold, and only the positions move. The grid's M6 straps leave 525
of the north strip's 609 M6 tracks whole, as specification 9.3 counts. Its
count of 853 nets errs high for run C. The write path's address, write and
insert nets are formed beside slice 1's pins and need not cross the centre,
the APB nets need not cross while the register file lies east of it (run C
places its registers at x 184 to 381 um, 287 um on average), and only the
10 grant nets of the far slices must cross. Up to 137 of the 853 nets
therefore stay on one side, and at 20.5 tracks per um the other 716 need
34.9 um.

For write queues 1 and 3 the slice drives the handle binding (the stage's
valid and last-bank registers and the insert registers, placed beside the
slice's pins at x 359 to 382 um). The binding drives the load into the
head pointer, the count, the stage gate and dispatch's count copy at the
strip's west end and in the west end block, and the stage drives the banks
across the strip. The case of finding S9 passes in run C, because the
stage's data registers sit in the strip beside their entries (x 75 to
249 um). The head pointer reaches the stage with +581.1 ps (queue 1) and
+531.5 ps (queue 3), and the stage reaches the banks with +437.0 and
+477.1 ps.

The drop probe feeds the grid at the M7 pins at TT, as the sign-off check
does. It sets the top's cells to one activity (0.262) scaled to 52.2 mW,
has no clock tree, and scales the power by slowing the clocks, which leaves
leakage unscaled. The sign-off check will see the routed top with its tree
and repair cells, each instance at the workload's power, and each slice at
the power of its own run.

This review did not check hold, the shift mode, any figure after a clock
tree (the 150 ps by which a gate's clock leads is taken from specification
8.1, not measured), the detailed route around the M4 pads, the drop of
run C or with each slice's current spread over its straps, or the chip's
access to the pin fields.

6. Status
=========

Every testbench run named above passes, and each trace run matches the
reference model cycle for cycle (``signoff run --only bench`` at the top),
with the free set of finding S3 (run record Bench 02).
The floorplan check passes on the placed and the final top of the frozen
RTL (run record "Flow 06: routing over the slices, repair after the tree"). The top's route for R8 crosses
the slices on M7 once the global router is kept from closing M7 over them,
and leaves 5,073 overflow where the centre channel meets the north strip;
its detailed route was stopped with 28,096 violations, so R8's routing is
still open. The
latency bound of R3 on the revision with the changed cross-core pick has not
been run, because that revision does not exist yet.

Of the findings of section 4, S4 and S11 are covered by the check and the
run in their rows. Their figures are from the top placed globally and
stitched from the RTL of commit a8f6d3e and from the bench on RTL, because
no top with both lockup latches has been routed. For the same reason the
narrowed allow list of S7 passes structure only on that stitched top and
fails on the routed top of Flow 06. S10 has its budget, but no placed top of
the current RTL has been timed against it. S5 and S9 stay open.

Of the findings of section 5, F9 is fixed in the integration notes and the
specification, with its specification 8.1 and pending-list parts still
open, and the others are open. The global route of the placed top of run C
of run record "Top 07: floorplan derived from routing demand", without a
tree, has no overflow, but no tree, detailed route or sign-off has been run
on that floorplan, so R8's routing stays open. That placed top is of the
current top RTL. On it the case of S9 passes and the path of S10 has the
margins of F6, before the tree only.
