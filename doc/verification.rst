=====================================================
Tropicbird-SCHED verification
=====================================================

1. Testbench
============

The top-level testbench ``sched_tb`` is self-checking and is written from the
specification and the interface description. It instantiates ``sched_top`` as
``dut`` with its default parameters and sees only its ports, except for the
answer check of section 3, which ``tb/run.sh`` compiles in. The slices are
tested where they stand (``dut.u_slice0`` to ``dut.u_slice3``). Each run is
selected by ``+test=NAME`` and takes the ``clk`` period from ``+period_ns``
(1.0 ns by default). ``apb_clk`` runs at 10 ns with a phase offset of 3.37 ns,
so its edges never meet those of ``clk``.

The group count is a bench parameter of the same default as the design
(G = 12). The design takes G from its sizes package (``rtl/sched_sizes.sv``),
because the hardened slice is placed with no parameter override. For G = 16
and 24, ``tb/run.sh`` builds the design with a copy of that package set to
G and the bench with the define ``GROUP_COUNT`` set to G, and runs the
scoreboard runs there (section 7). The sign-off bench runs at G = 12 alone.
Every run reads ``PARAMS`` over APB after the initial reset and fails if it
differs.

Cycle n starts with rising edge n of ``clk``. Inputs for cycle n change one
tenth of a period after that edge, and outputs are sampled at the same point.
Every ready and valid output of the block comes from a register, so the
values sampled there are those of cycle n. A transfer happens in a cycle in
which valid and ready are both high.

2. Reset sequence
=================

Every run starts the same way. ``rst_n`` is released, and in the first cycle
in which the readys are high both enqueue ports offer an event and every core
pulls. Both events must be delivered within 32 cycles. ``apb_rst_n`` is then
released, and ``ID`` and ``PARAMS`` are read with the setup phase in the first
``apb_clk`` cycle after the release.

The trace runs then pulse ``rst_n`` for 5 cycles, because the first access
has moved pointers and the allocator away from their reset state. A run with
no configuration writes starts cycle 0 in the first cycle after this reset,
so its stimulus is also an access in that cycle. A run with configuration
writes applies them, waits 16 idle cycles and starts cycle 0.

The grant ports are not judged until the first core reset has acted, four
cycles after ``rst_n`` first falls, because the port registers hold their
power-up values until then. The rules of the specification, section 8.2, are
checked after every core reset. The readys must be low from the fourth cycle
after ``rst_n`` falls (cycle 3 of the specification's sequence) through the
third cycle after it rises, and must then rise together within 10 cycles.
The grant ports must be quiet from the fourth cycle until the readys rise.
Events and pulls held when the reset acts are lost, and a later delivery of
such an event fails the run.

3. Checks on every run
======================

The following checks run in every cycle of every run.

===============================================  ==============================================  =========
Check                                            Failure reported                                Finding
===============================================  ==============================================  =========
descriptor fields follow the numbering formula   descriptor that no port sent
the event was accepted and not yet delivered     event never enqueued, delivered twice, lost in
                                                 a reset, or dropped for its group
descriptors to a core never exceed its pulls     more descriptors than accepted pulls            R2, R9
one descriptor per port per cycle                (one valid and one bus per port)                R9
per-queue order is acceptance order              out of acceptance order                         R5
the core's mask allowed the group                group that the mask did not allow at any point
                                                 between the pull and the delivery
``enq0_ready`` equals ``enq1_ready``             readys differ
``pullNN_ready`` low at four unanswered pulls    pull accepted with five outstanding, or ready
                                                 low below four
watchdog                                         run stalled or ran past its length
answer of the register file held from the rise   answer changed before the bridge completed
of its acknowledge until the bridge completes
===============================================  ==============================================  =========

Acceptance order puts port 0 first within a cycle.

The answer check reads ``acknowledge``, ``acknowledge_error`` and
``acknowledge_rdata`` of ``u_registers`` and the request of ``u_apb_bridge``
one tenth of a ``clk`` period after every edge. It holds the answer from the
first sample with the acknowledge high and the request raised, and fails if
the answer differs in any later sample before the request falls, which the
bridge does on the edge that captures the answer. Only the RTL builds of
``tb/run.sh`` compile it (define ``ANSWER_HOLD_CHECK``), because the sign-off
bench may not reach inside the design. Each run prints the number of answers
held.

A mask write takes effect in the ``clk`` domain at some point of its APB
transfer, so the mask check allows both the old and the new bit until the
transfer completes.

4. Runs
=======

The runs are listed in the following table. The trace runs read their
stimulus and expected deliveries from ``tests/cases``, which the reference
model writes. They compare the cycle, core, port and event of every delivery
exactly, require that nothing else is delivered, and check that each event's
group lies in the slice and queue that the trace names.

================  ===============================================================  =========  ==========================================
Run               What it checks                                                   Finding    Figures
================  ===============================================================  =========  ==========================================
``sustained``     trace; both ports offer an event in every cycle, groups spread   R4         ``sustained_enqueues_per_kcycle``,
                  over the four slices, every core pulling                                    ``sustained_grants_per_kcycle``
``backlog``       trace; first every slice filled to 512 events from reset and     R4, S3     ``backlog_one_array_grants_per_kcycle``
                  drained, the queues at the best priority holding handles of                 (at least 3990),
                  linked-list array 0 only; then a backlog at one priority in                 ``backlog_grants_per_kcycle``
                  every slice, built while the same slices were granting                      (at least 3980)
``latency``       trace; one pull at a time with no contention; then two           S1         ``pull_latency_max_cycles``,
                  one-pull cores meet on the only event of slice 0, and the loser             ``latency_wait_after_visible_max_cycles``
                  must take a later event of slice 1; then core 15 alone repeats              (at most 8)
                  to one slice while a second shows the same priority, for every
                  ordered pair of slices at priorities 1 and 3, and ends on a tie
                  of all four slices
``concentrated``  trace; the best priority held in one slice, one grant per cycle  R10        ``concentrated_grants_per_kcycle``
                  and then the backlog that slice 1 built meanwhile delivered
``stream``        trace; one queue's numbered stream while its slice drains one    R5, S2     ``stream_enqueue_stall_max_cycles``
                  bank, with the order check; then slice 0 filled to 512 events               (at least 200)
                  and nine in its write queue and stage, an event for it
                  blocking the input buffer, and two events of one queue of
                  slice 1 on different ports behind it; then a queue of slice 1
                  held near three events by inserts in every cycle, beside a
                  second queue on which eight cores wait
``starve``        trace; one-pull core beside two four-pull cores on one slice;    R3         ``starve_single_pull_latency_max_cycles``,
                  then five four-pull cores whose masks allow the same groups                 ``starve_refused_descriptors``,
                  of slices 2 and 3, among which the base revision never grants               ``starve_refused_wait_max_cycles``
                  core 8 (the specification, section 12.2)                                    (bounds on the ECO revision only)
``newround``      trace; a new round while a deficit write-back is in flight;      R1
                  then a deficit drill of cores 2 to 15 at priorities 2 and 3,
                  with weights of one bit from 2 to 15 plus two
``mixed``         trace; random masks, weights and priorities, with idle gaps
                  in both streams
``core_reset``    ``rst_n`` pulses of 2, 5 and 40 cycles in the setup phase, the   R7, S6,
                  access phase and the completion cycle of an APB weight write,
                  in random traffic; read-back, a register written before the
                  reset reads its reset value, a mask of slices 1 and 3 written
                  as their last access before each reset reads all ones after
                  it (every core once), an enqueue and a pull in the first
                  cycle after each reset with a delivery following; then a
                  release of one cycle between two pulses of 5 cycles; then   S11
                  with no traffic an event on each port and a pull on every
                  core in each cycle from -1 to 3 of a reset's sequence, so
                  that the events of cycle 0 are in the write stages of
                  slices 0 and 1 and bind a handle in cycle 3; every port must
                  accept in cycles -1 to 2 and refuse in cycle 3, and no event
                  may be delivered; then each slice in turn filled with no
                  pulls, where the enqueue ports must stop at exactly 523
                  events (512 handles, the stage, eight queue entries and two
                  input-buffer entries), and drained; then a reset of two
                  cycles swept from 0 to 48 cycles after the setup phase of
                  a read of ``ID``, a weight read and a weight write, one
                  offset at a time, with the accepted outcomes of section 5.2
                  and a read of ``ID`` after each
``apb_reset``     ``apb_rst_n`` alone in random traffic, once with the bus idle,
                  once cutting a write in its access phase, and once in its
                  setup phase with the bus then moved to another weight,
                  which must keep its value; traffic undisturbed, registers
                  kept, an access in the first ``apb_clk`` cycle after each
                  reset, every event delivered at the end
``config``        mask and weight writes in random traffic, every event
                  delivered once the masks are restored
``registers``     every ``MASK`` and ``WEIGHT`` read at its reset value; an                   ``every_group_latency_max_cycles``
                  event in every group with a pull of one core in the same                    (at most 11)
                  cycle and nothing else eligible, each delivered by e+11;
                  ``ID``, ``PARAMS``, ``DROPPED``; every ``MASK`` and
                  ``WEIGHT`` written with all ones and read back, then every
                  weight written with bits CW-1:0 clear, which must end with
                  ``apb_pslverr`` and keep the weight; every register written
                  with a pattern and read back, read-only writes, unmapped
                  addresses (including the first weight past group 4G-1) and
                  weight 0 ending with ``apb_pslverr``, ``apb_paddr`` bits 1:0
                  ignored, back-to-back transfers
================  ===============================================================  =========  ==========================================

Throughput figures count events accepted, or descriptors delivered, in the
measurement window, per thousand cycles. The backlog run has a second window
for its first phase. The bench fails a run whose figure misses the bound
given in the table. The latency figures count from the
cycle in which a pull is accepted to the cycle of its descriptor, with each
core's pulls answered in order. The starve run's single-pull figure is the
largest latency of a core that never holds more than one pull. Its refused
figures count, in the run's second window, the descriptors to core 8 and
the longest run of cycles in which core 8 holds an accepted pull and
receives no descriptor. The wait after visibility counts,
for a pull accepted before its event, from six cycles after the event's
acceptance, when the summaries first show it (the specification, section
6.2), to the delivery. The stall figure is the longest run of cycles with
``enq0_ready`` low. The figure of every group counts from the cycle in which
the event and its pull were accepted, the bound of the interface
description, section 2.3, for a pull that waits with no other eligible
event.

5. Accesses cut by a core reset
===============================

5.1 Weight write with resets of 2, 5 and 40 cycles
--------------------------------------------------

The interface description gives the outcome by whether the access was
acknowledged before the reset reached the register file and whether the
bridge's request is still raised when the reset ends. The bench cannot see
either, so it accepts the outcomes in the following table.

=====================  ===========  ============================================
Reset starts in        Pulse        Accepted outcome
=====================  ===========  ============================================
setup phase            2, 5         ``apb_pslverr`` and the reset value, or no
                                    error and the written value
setup phase            40           ``apb_pslverr`` and the reset value
access phase           2, 5, 40     the reset value, with or without error
completion cycle       2, 5, 40     no error and the reset value
=====================  ===========  ============================================

A register written before the reset must read its reset value after it.

5.2 Two-cycle reset swept across an access
------------------------------------------

The reset is requested a number of ``clk`` cycles after the access's setup
phase is driven, from 0 to 48, and reaches the register file about six
cycles later. The request reaches the register file at about cycle 22 and
is acknowledged by cycle 27, and the bridge completes at about cycle 50. Up
to offset 11 the reset is over before the request arrives, and from offset
23 every access has been acknowledged before the reset. The accepted
outcomes are listed in the following table. A weight of 5 to 11 is written
before each weight read, and each weight write writes 20 plus the offset.

=========  ==========================  ==========================================================
Offset     Access                      Accepted outcome
=========  ==========================  ==========================================================
0 to 11    every kind                  performed after the reset: ``ID``, the weight's reset
                                       value 1, or for a write no error and the written value
12 to 22   read                        one of the outcomes of the other rows, or ``apb_pslverr``
                                       with zero
12 to 22   write                       one of the outcomes of the other rows, or ``apb_pslverr``
                                       with the weight at 1
23 to 48   read                        no error and the value before the reset (``ID``, or the
                                       weight written before the access)
23 to 48   write                       no error, and the weight reads 1 after the reset
=========  ==========================  ==========================================================

The ``apb_clk`` edges fall 0.37 ns after those of ``clk``. Each run prints
the number of accesses of each kind that were answered before the reset,
performed after it or refused. With the answer check, an offset at which the
reset meets an acknowledged access whose request is still raised fails the
run if the register file answers it again.

6. Slice parameter check
========================

``tests/slice_params`` elaborates and simulates ``sched_slice`` alone at
G = 12, 16 and 24. It reads the counter width through the weight registers
on the ``cfg_`` port, which must hold min(16, floor(64 / ceil(G/4))) bits,
and checks the counter layout by behaviour: every core pulls from a backlog
in every group at one priority at a time, with a different weight in each
group, and each core's grants per group must stay within one round of the
weights. It also runs an insert, request and grant smoke at each G. It is not
a sign-off bench and may override the parameter.

7. Running
==========

``tb/run.sh`` builds the bench with Verilator into ``build/tb`` and runs
every run, or those named on its command line. With no run named it then
builds the bench at G = 16 and 24 into ``build/tb/g16`` and ``build/tb/g24``
and runs ``core_reset``, ``apb_reset``, ``config`` and ``registers`` there.
The trace runs stay at G = 12, where the reference model wrote their cases.
``GROUPS_PER_SLICE=G tb/run.sh`` builds at G alone, with the package's
copy in ``build/tb/gG``. ``make test-group-counts`` runs ``core_reset``
at G = 12 with the answer check and the builds at G = 16 and 24 as part of
``make test``. ``tb/run.sh`` gives Verilator the kit's
RAM models with the write corrected, the project's ``fakeregfile_128x64``
model and a behavioural model of the clock-gate cell, all made at run time
under ``build/tb``.

8. The project's own checks
===========================

Short scripts check the targets that the sign-off command does not measure.
``make own-checks`` runs them on the final databases of both levels
(``6_final.odb``, ``6_final.v``, ``6_final.sdc`` and the SPEF of each
corner), and every one of them fails when a file, a tool or a section of its
input is missing. Each has a bad input in ``tests/cases`` and a make target
that passes only when the check rejects it. ``make checks-bad`` runs them
all, and ``test-flow`` runs those that take seconds on the stitched slice
database of CI. The checks are listed in the following table.

=================  ============================  ============================  ======================  ==============================
Check              Script                        Reads                         Limit                   Bad input
=================  ============================  ============================  ======================  ==============================
Vt mix             ``check_vt_mix.py``           database of each level        SLVT at most 28% of     every R and L cell swapped to
                                                                               the standard cells      SL (``vt_mix_bad.py``), in CI
Start utilization  ``check_floorplan.py``        slice floorplan database      56% within 2 points     an eighth of the cells removed
                                                                                                       (``floorplan_bad_databases.py``),
                                                                                                       in CI
Top aspect         ``check_floorplan.py``        top database                  1.5 within 0.1          die 60 um taller
Channels           ``check_floorplan.py``        top database                  at most 10 um           east slices moved 6 um east
Synchronizer       ``check_floorplan.py``        top stitched database         each first stage feeds  a first stage's output also
first stages                                                                   one pin and no chain    drives another first stage's
                                                                                                       scan input
Grant-loop slack   ``check_loop_slack.tcl``      database, SDC and SS SPEF;    at least 40 ps          loop pattern that matches no
                                                 loop patterns of the level                            register (``loop_bad_pattern.tcl``)
Clock tree         ``check_clock_tree.tcl``      database, SDC and SPEF, SS    a built tree; figures   placed slice, which has no tree
                                                 and FF                        are reported
Flat timing        ``flat_timing.tcl``           both netlists, both levels'   no negative setup or    slice netlist under another
                                                 SPEF, kit and macro Liberty,  hold slack              module name; the top's SPEF
                                                 both modes of the top                                 given for the slices
Scan shift         ``scan_shift.sh``             netlist of each level, chain  every chain shifts      one scan input tied low
                                                 lengths of the stitched       exactly its length      (``scan_tie_bad.sh``)
                                                 databases
Four-state run     ``four_state.sh``             elaborated RTL of the top,    no control output       top with an unreset
                                                 and the final netlists        unknown after reset     ``grant00_valid`` flop, in CI
Guard layer        global-route stage            route guides of the level     no guide on the guard   an M8 guide added to the
                   (``check_guard_layer``)                                     layer (M8 at the top)   routed slice's clock net
                                                                                                       (``guard_layer_bad.tcl``)
Lockup crossings   ``check_lockup_crossing.py``  top database, kit Liberty     each latch feeds only   the ``SE`` pin of the flop
                                                                               scan inputs unused      after ``scan_lockup_clk`` tied
                                                                               with ``scan_enable``    high (``lockup_crossing_bad.py``)
                                                                               at 0
Core reset run     ``sched_tb.sv``               RTL of the top with a patch   the run fails           readys that fall a cycle late
                   (``+test=core_reset``)                                                              (``core_reset_ready_bad.patch``),
                                                                                                       a handle missing after reset
                                                                                                       (``core_reset_handle_bad.patch``)
=================  ============================  ============================  ======================  ==============================

8.1 How the checks measure
--------------------------

The Vt mix counts standard cells by the flavour suffix of their master name.
Taps, fill and decap cells are left out, and a cell without a suffix fails
the check.

The grant-loop slack is the worst setup slack at SS from the loop's state
registers back to them (``loop_paths`` in the level's settings). At the top
the loop runs from the request registers into the slices and from the slices
into steering. Without a SPEF the script uses placement estimates and says
so.

The clock tree measure reports the insertion delay and skew of register
clock pins, macro clock pins and port registers at each corner. Port
registers take a data input or drive an output through buffers and
inverters only. Insertion delay runs from the earliest early arrival to the
latest late arrival. Skew is taken among late arrivals, so that it holds no
derate. The check fails as having no tree when a clock port reaches its
sinks without a buffer or inverter, or when one clock net drives more than
200 pins. The specification sets no limit on these figures.

The flat timing reads the top's netlist and the slice netlist, so that the
four instances are the slice's gates, and reads each level's SPEF with the
slices' copy under ``u_slice0`` to ``u_slice3``. It runs one mode and one
corner per session and reports setup and hold WNS and TNS and the worst paths
through a slice's pins. It fails when more than 1% of the cells drive a net
that the SPEF files leave without parasitics, which is what a wrong slice
path gives. The slices' memories get the slice's macro derate, because the
top's constraints name only the banks. Clocks are propagated on the final
netlists and ideal on the placed ones.

The scan shift runs in Icarus with the kit's cell models, copied under
``build/checks`` for the L and SL flavours, with their timing sections
removed and 20 ps on flop and latch outputs so that clock-tree buffers do not
race the data. The chain lengths and inversions are traced from the stitched
database (``scan_chain_lengths.py``), and the top's chains add those of the
slices. With ``test_mode`` and ``scan_enable`` high, a random 64-bit burst
followed by zeros is shifted into every ``scan_in``. Every bit that leaves
``scan_out`` from exactly the chain length onwards must equal the bit shifted
in that many cycles before, inverted where the chain holds an odd number of
inversions. An unknown bit fails.

The four-state run holds both resets for 100 ``clk`` cycles (ten
``apb_clk`` cycles) and releases the APB reset about two ``apb_clk`` cycles
after the core reset. It then idles for 50 cycles, makes 8 enqueues, 8 pulls
and 3 APB transfers, and runs to cycle 500. From the first cycle after both
resets, every ready, valid, ``apb_pready`` and ``apb_pslverr`` output must be
0 or 1 in every cycle, and every transfer must complete. Icarus cannot read
one construct of the RTL, so Yosys elaborates the top into one module with
its processes and no optimization (``elaborate_rtl.tcl``).

8.2 Results on the placed databases
-----------------------------------

The final databases are not built yet, so ``make own-checks`` has not run.
The following table gives each check's figure on the databases placed from
commit 73f7121, with placement estimates or no parasitics and ideal clocks.

================  =============================================  ===========================================  ========
Check             Run on                                         Figure                                       Time
================  =============================================  ===========================================  ========
Vt mix            ``4_place.odb`` of each level                  slice L 41.4%, R 33.6%, SL 25.0%;            2 s
                                                                 top L 40.6%, R 45.6%, SL 13.8%; pass
Grant-loop slack  slice ``4_place.odb``, placement estimates     -230.2 ps; miss                              23 s
Grant-loop slack  top ``4_place.odb``, placement estimates       -291.2 ps into the slices, -308.6 ps from    22 s
                                                                 the slices into steering; miss
Clock tree        slice ``4_place.odb`` after a trial clock      SS: registers 349.8 to 524.5 ps, skew        28 s
                  tree, not a flow stage                         125.3 ps; FF: 207.8 to 314.4 ps, skew
                                                                 77.9 ps
Flat timing       netlists of both ``4_place.odb``, no SPEF      func SS setup -104.6 ps (TNS -51,177.5),     58 to
                                                                 hold -8.9 ps; func FF setup 337.9 ps, hold   64 s a
                                                                 -11.5 ps; shift SS setup 810.5 ps, hold      session
                                                                 -7.8 ps; shift FF setup 910.6 ps, hold
                                                                 -11.2 ps; miss
Flat timing       netlists and placement parasitics of both      func SS setup -528.3 ps (TNS                 101 to
                  ``4_place.odb`` as SPEF                        -1,573,046.5), hold -7.6 ps; func FF setup   119 s a
                                                                 -290.8 ps, hold -10.9 ps; shift SS setup     session
                                                                 750.2 ps, hold 26.7 ps; shift FF setup
                                                                 882.8 ps, hold 0.7 ps; miss
Scan shift        netlists of both ``4_2_scan_chains.odb``       slice 7 chains of 726 flops and one of 719,  22 s,
                                                                 top 7 of 3,966 and one of 4,015, every bit   5.5 min
                                                                 right; pass
Four-state run    elaborated RTL                                 0 unknown in 500 cycles; pass                47 s
Four-state run    synthesized netlists of both levels            0 unknown in 500 cycles; pass                73 s
================  =============================================  ===========================================  ========

The clock tree figures come from a trial tree built on a copy of the placed
slice outside the flow. They equal the insertion delay that OpenSTA's
``report_clock_latency`` gives for the same session (232.9 to 524.5 ps over
all sinks at SS). A trial tree of the top, built the same way without the
flow's clock settings, gave insertion delays up to 28.0 ns and is not quoted.

The loop slack and the flat setup slack are misses of the placed design.
With placement parasitics the worst path crossing a slice boundary is
-507.7 ps at SS, from the top's insert register into a slice's queue state,
and -83.7 ps at FF, from a slice's summary into the top's request register.
The hold misses come from ideal clocks before a clock tree and hold repair.
Without a SPEF the flat run sees pin loads only, so its setup figures are
optimistic. The placement SPEF leaves 343 drivers bare (clock-gate outputs,
macro outputs and clock ports). Extracted SPEF, propagated clocks in the
flat run, the clock tree of a flow stage and the final netlists are not
tested yet.

8.3 Results on the frozen RTL
-----------------------------

The checks were run on the final databases, netlists and extracted
parasitics of both levels (run record "Flow 06: routing over the slices, repair after the tree"), with
the commands of ``make own-checks`` started directly. The following table
gives the figures.

================  =============================================  ===========================================
Check             Run on                                         Figure
================  =============================================  ===========================================
Vt mix            ``6_final.odb`` of each level                  SLVT 23.4% slice, 10.7% top; pass
Floorplan, scan   ``6_final.odb`` of each level                  slice utilization 0.559, top aspect 1.48,
                                                                 channels 9.60 and 9.62 um, banks beside
                                                                 their slices, 8 chains at each level; pass
Grant-loop slack  ``6_final.odb`` and SS SPEF of each level      slice -241.7 ps, top -849.5 ps; miss
Clock tree        ``6_final.odb`` and SPEF of each level         slice 239.9 to 343.0 ps at SS, skew 63.2
                                                                 ps; top 129.6 to 1,395.2 ps at SS, skew
                                                                 1,246.4 ps
Flat timing       ``6_final.v`` and SPEF of both levels,         func SS setup -1,631.3 ps, hold -1,317.7
                  propagated clocks                              ps; func FF setup -1,087.7 ps, hold
                                                                 -1,025.8 ps; shift SS setup 766.0 ps, hold
                                                                 -1,317.7 ps; shift FF setup 891.2 ps, hold
                                                                 -1,025.8 ps; miss (333 to 419 s a session)
Scan shift        ``6_final.v`` of both levels                   slice 7 chains of 774 flops and one of 769,
                                                                 top 7 of 4,158 and one of 4,215, every bit
                                                                 right; pass (15 s slice, 321 s top)
Four-state run    ``6_final.v`` of both levels                   0 unknown in 501 cycles; pass (75 s)
================  =============================================  ===========================================

Flat timing reads hold 787.7 ps worse at SS than the top alone (-530.0 ps
in the top's final stage, against the slices' views). Its worst hold path
was not traced in this pass. The top's tree, which spreads its sinks over
1.2 ns, is the first thing to mend.

8.4 Reset order at power-on
---------------------------

The four-state run fails when the core reset is released after 20 ``clk``
cycles (``PLUSARGS=+reset_cycles=20 bash scripts/four_state.sh short
build/checks/sched_top_rtl.v``). The APB reset has then passed only two
``apb_clk`` edges, so the bridge's request register is still unknown when the
core reset ends. The unknown request reaches the slices' configuration bus,
opens the clock gates of the mask and weight registers, and turns every mask
unknown. In silicon the bridge's request may then rise from its power-on
state after the core reset has ended, and the access would be performed. The run
passes when the core reset lasts 40 cycles or more. The specification now
requires the APB reset to have acted before the core reset is first released
(section 8.3).

8.5 Scan chains in the order of the RTL
---------------------------------------

From commit a8f6d3e the top's RTL wires chain k from ``scan_in[k]`` through
the four slices to ``scan_out[k]``, and the stitching stage of commit
9106ae5 splices the top's own segment in between ``u_slice3`` and the port.
The top was synthesized, placed globally and stitched from that RTL, against
the views of the routed slice of the frozen RTL, and the checks below were
run on the stitched database (``4_2_scan_chains.odb``). The sign-off command
ran through a configuration that differs from the committed one only in its
database, which is not committed. The routed top has not been rebuilt, so
its equivalence rows stay open. Global placement diverged and kept its
snapshot of iteration 284, at 19.0% overflow. The same flow on the RTL
before a8f6d3e diverged alike (iteration 283, 19.3%), so the chain order is
not the cause. The following table gives the figures.

================  =============================================  ===========================================
Check             Run on                                         Figure
================  =============================================  ===========================================
Chain lengths     stitched top, and the routed slice's           7 chains of 4,168 flops and one of 4,141,
                  ``6_final.odb`` for the slices' chains         each through ``u_slice0`` to ``u_slice3``;
                                                                 top segments 7 of 1,072 and one of 1,065
Floorplan, scan   stitched top                                   4 first stages feed one pin alone, 8 chains
                                                                 hold all 8,569 other flops once; pass
Scan shift        routed slice's ``6_final.v`` and the           every bit right in all 8 chains; pass
                  stitched top's netlist                         (385 s)
equiv, rtl        stitched top, sign-off command                 8,573 registers and 1,568 of 1,568 slice
                                                                 inputs proved against the synthesized
                                                                 netlist, 8,566 and 1,568 against the RTL;
                                                                 pass (32 s and 65 s)
structure,        stitched top, sign-off command                 both lockup latches listed, 8 of 8
crossings                                                        crossing items; pass
Early run         stitched top, ``signoff run --early``          sdc, constrained and exceptions in both
                                                                 modes; pass
================  =============================================  ===========================================

Chain 7 is 27 flops shorter than the others, because chain 7 of each slice
holds 769 flops against 774 and the stitching stage shares out the top's
own flops without the slices' lengths. The longest chain could be 4,165
flops at best.

The shift constraints needed no change. The links between slices are
``clk`` paths through the slice's timing views, and in the stitched
database, with ideal clocks and placement estimates, they keep at least
278.5 ps of hold slack and 9.4 ns of setup slack in shift at SS. Their hold
slack rests on the four slices' clock pins arriving together. Functional
mode times the same links at 1 ns, where those between slices keep 431.5 ps
of setup slack. The link from ``u_slice3`` to the first flop of a top
segment, and from the segment's last flop to ``scan_out``, spans 200 to
870 um and misses by up to 312.2 ps and 646.1 ps, and the link from
``scan_in[0]`` into ``u_slice0`` by 5.8 ps. These figures are from before
the repair of the placement stage, which was not run here.

9. Mutants
==========

The sign-off command's mutant check runs the twelve runs of the testbench on
mutants of the RTL. At the top it draws from the whole RTL and puts each
mutant in one instance. The slice is drawn from its own RTL and tested
where it stands, with each mutant in all four slices. CI runs the check at
both levels (``make test-function``), which took 904 s at the top and 293 s
at the slice with ``-j 4`` on commit 54e8079.

The following table gives the latest figures, from ``signoff run --only
lock,design,bench,mutants`` at both levels on commit e60e6fc (at the top
also with ``coverage``, ``-j 4``), as the run record "Bench 06: slices at the
top's group count, and the APB answer through a core reset" gives them. The
top's control draw took a mutant that the earlier draws did not, the
bridge's held write data loaded outside its start (control mutant 109). It
survived the bench before commit 3a59455 and is caught by the ``apb_reset``
run's write cut in its setup phase.

=====  ===========  ===============
Level  All (of 30)  Control (of 20)
=====  ===========  ===============
top    27 (90%)     19 (95%)
slice  28 (93%)     20 (100%)
=====  ===========  ===============

Each survivor is answered with a better test or stays listed with its
reason. The following table gives the survivors of those runs.

=====  ====================================================  ==============================================
Level  Mutant                                                Reason
=====  ====================================================  ==============================================
slice  write enable of linked-list array 0 stuck at 1        equivalent with the kit's read-before-write
                                                             model (Bench 03, section 3)
slice  core 14's pick not seen as the inserted queue         an extra link write that shows only when the
                                                             link buffer holds three writes, which a queue
                                                             held at three events never causes (Bench 03,
                                                             section 4)
top    bit 1 of the shifted or appended valid bits of        needs a refill into slot 1 of one queue of one
       queue 31 of slice 0 stuck at 1                        slice (Bench 01)
top    read enable of slice 3's second register file         reads that no output uses; the prover did not
       stuck at 1                                            decide it
top    bit 4 of write queue 3's insert handle inverted       no test at the ports can see it: the fields
       while it holds (mutant 1)                             change only while ``insert_valid`` is low,
                                                             when no slice reads them. The bench may not
                                                             reach inside the design (the sign-off
                                                             command's bench rule), and an assertion of
                                                             the hold in ``top_write_queue`` did not
                                                             catch either mutant: the mutants are
                                                             simulated on Yosys's netlist, which keeps no
                                                             assertion
top    write queue 0's insert fields loaded in every cycle   as above
       (control mutant 92)
=====  ====================================================  ==============================================

10. ECO revision
================

The ECO revision runs the same twelve runs on the patched copy of the RTL
that ``make eco-rtl`` writes (the specification, section 12.3). Its design
files, ``designs/sched_top_eco.json`` and ``designs/sched_slice_eco.json``,
list that copy and add ``+revision=eco`` to every run. With it the bench
reads each trace run's expected deliveries from ``R_eco_trace.memh``, which
the reference model writes with its refused-core switch on, and holds the
starve run to the bounds of the specification, section 12.2. Every other
check is the same on both revisions. ``make eco-function`` runs the bench,
the mutants and, at the top, coverage on the configurations
``sched_top_eco`` and ``sched_slice_eco``.

The traces of the two revisions differ in the sustained, concentrated,
stream, starve, newround and mixed runs, and are equal in the backlog and
latency runs. The ECO RTL against the base traces fails the sustained run at
trace cycle 61, and the base RTL against the ECO traces fails at the same
delivery, so each revision's trace tells it from the other.

The following table gives the bench figures of both revisions, from
``signoff run --only lock,design,bench`` on commit 21570fb (the run record
"ECO 01: refused-core override, function runs"). The slice runs of each
revision gave the same figures.

=========================================  ========  ========  ============
Figure                                     Base      ECO       Target
=========================================  ========  ========  ============
sustained_enqueues_per_kcycle              2000      2000      >= 1990
sustained_grants_per_kcycle                2000      2000      >= 1990
backlog_one_array_grants_per_kcycle        4000      4000      >= 3990
backlog_grants_per_kcycle                  4000      4000      >= 3980
pull_latency_max_cycles                    6         6         <= 8
latency_wait_after_visible_max_cycles      5         5         <= 8
concentrated_grants_per_kcycle             913       913       none
stream_enqueue_stall_max_cycles            491       488       >= 200
starve_single_pull_latency_max_cycles      7         8         <= 8 (ECO)
starve_refused_descriptors                 0         43        none
starve_refused_wait_max_cycles             200       15        <= 15 (ECO)
=========================================  ========  ========  ============

The mutant draw of neither level fell in the added logic, so four faults of
it were made by hand in scratch copies of the patched RTL and run on the
sustained, starve, core_reset and mixed runs. The following table gives the
outcome.

========================================  ========================================
Fault                                     Outcome
========================================  ========================================
record taken from core 0 up, not after    sustained, starve and mixed fail
the winner
override without the recorded core's      sustained, starve and mixed fail,
pick                                      core_reset hangs
valid bit never cleared                   sustained and mixed fail
valid bit not reset                       every run passes
========================================  ========================================

The last fault cannot be seen at the ports. The record is written in every
cycle, and from the first edge of a core reset on no core has a pick, so the
valid bit is clear after any reset that acts for two cycles or more, with or
without its own reset.
