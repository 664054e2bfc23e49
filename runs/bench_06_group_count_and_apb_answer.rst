==================================================================================
Bench 06: slices at the top's group count, and the APB answer through a core reset
==================================================================================

1. Slices at the top's group count
==================================

``sched_top`` had a parameter ``GROUPS_PER_SLICE`` and instantiated
``u_slice0`` to ``u_slice3`` without an override, so each slice took its
default G = 12 while ``top_enqueue`` and ``top_registers`` took the top's G.
With the top built at G = 24 the insert's 5-bit local group was cut to the
slice's 4 bits, and events of local groups 12 to 15 went to queues that the
slice does not have. ``MASK`` read 0x00000FFF after reset, and ``WEIGHT`` of
local groups 12 to 23 read 0.

Passing the parameter to the four instances (commit c7542f1) mended the
function but failed the slice's sign-off. The slice is a hardened block, which
the sign-off command requires to be instantiated with no parameter override.
Its configuration tests the slice through the top, so its design check and
mutant bench read the top as bench code::

    FAIL  design       13 of 14 items passed, 12 s
            fail bench/parameters: 4 overrides of the design's parameters: rtl/sched_top.sv:398 sched_slice #, ...
    ERROR mutants      0 of 1 items passed, 76 s
            error run: the bench does not build: %Error-PINNOTFOUND: rtl/sched_top.sv:399:6: Parameter not found: 'GROUPS_PER_SLICE'

The group count now stands in one package, ``sched_sizes``
(``rtl/sched_sizes.sv``). The top takes G from it as a localparam, and the
slice's parameter takes its default from it, so the slices are placed with
no override and cannot differ from the top (commit e60e6fc). The other
instances in ``rtl/`` already passed their parameters, the ECO patch adds no
instance, the design files hold no parameter, and ``tests/slice_params``
passes G to the slice it instantiates.

The top and the slice were synthesized with ``flow/synth.tcl`` at G = 12 on
the RTL before the change and with this change alone. Both netlists
(``1_synth.v``) are byte-identical to those before, with 42,934 cells at the
top and 8,270.3 um2 in the slice. No equivalence run was needed.

2. The APB answer through a core reset
======================================

``top_registers`` cleared ``acknowledge`` with the core reset whatever the
synchronized request. After the reset the bridge's request was still
raised, so the register file started the stale access again and loaded
``acknowledge_error`` = 1 and ``acknowledge_rdata`` = 0, while the bridge,
which completes on ``request & acknowledge_sync``, could capture the answer.
The top's constraints bound that crossing with ``set_max_delay 1000`` and no
hold check, on the ground that the answer does not change while the
acknowledge is raised.

The register file now keeps ``acknowledge`` through a core reset until the
synchronized request falls (commit f656fdd). While it is high no access
starts, so the answer holds, and an access acknowledged before the reset
completes with its own answer. A request not yet answered is still refused
as stale. At power-on the acknowledge clears during the reset once the
request is low. The comments of ``constraints/sched_top.func.sdc`` and
``constraints/sched_top.shift.sdc`` on the answer stay true and were not
changed.

This change alters the synthesized top: 42,861 cells and 17,443.4 um2
against 42,934 and 17,446.8 um2, so the top needs a new layout run.

3. Tests
========

``tb/run.sh`` builds the bench at G = 12 for every run, and at G = 16 and 24
for ``core_reset``, ``apb_reset``, ``config`` and ``registers``. The
``registers`` run reads every ``MASK`` and ``WEIGHT`` at reset, delivers an
event of every group to a pull of one core accepted in the same cycle within
e+11, writes every register with all ones and reads it back, and writes
every weight with bits CW-1:0 clear, which must end with ``apb_pslverr``.
The ``core_reset`` run sweeps a two-cycle reset from 0 to 48 ``clk`` cycles
after the setup phase of a read of ``ID``, a weight read and a weight
write. The ``tb/run.sh`` builds also check that the register file's answer
holds from its acknowledge until the bridge drops its request (verification
plan, sections 3 and 5.2).

The "before" runs used the bench of commit 3a59455, less the ``apb_reset``
run's write cut in the setup phase (section 4), on the RTL of commit
c2cb223, where the top's G was a parameter and the bench built the top at
G = 16 and 24 through it. "Without the answer check" is the same bench built
as the sign-off command builds it. "Delivery first" is a scratch copy of the
bench without the reset read-back, which was not committed. The results are
listed in the following table.

==========================  ===  ================================================================  ======
Run                         G    Before the mends                                                  After
==========================  ===  ================================================================  ======
``core_reset``              12   fails: "answer of the register file changed from 53434844         pass
                                 (error 0) to 00000000 (error 1) before the bridge completed"
``core_reset``, without     12   fails: "read of ID with a core reset 23 cycles after its setup    pass
the answer check                 phase: the access answered before the reset ended with pslverr
                                 1 and 00000000"
``registers``, ``config``,  12   pass                                                              pass
``apb_reset``
``registers``               16   fails: "event 0 of port 1, enqueued in the first cycle after      pass
                                 reset, was not delivered" (group 63, local group 15)
``core_reset``,             16   fail alike                                                        pass
``apb_reset``, ``config``
``registers``               24   fails: "register 100 reads 00000fff with pslverr 0, expected      pass
                                 00ffffff"
``registers``, delivery     24   fails: "event of group 12 (slice 0, local group 12) for core 12   -
first                            not delivered by e+11"
``core_reset``              24   fails: "register 104 reads 00000fff, expected 00ffffff"           pass
``apb_reset``               24   fails: "register 240 reads 00000000, expected 00000003"           pass
``config``                  24   fails: "core 8 received group 41, which its mask did not allow    pass
                                 since the pull"
==========================  ===  ================================================================  ======

After the mends the sweep prints these outcomes at every G::

    core reset across reads of ID: 45 answered, 4 refused
    core reset across weight reads: 28 answered before the reset, 14 performed after it, 7 refused
    core reset across weight writes: 28 answered before the reset, 14 performed after it, 7 refused
    answer hold: 515 answers held until the bridge completed

The whole bench (``tb/run.sh``, commit e60e6fc) passed 12 of 12 runs at
G = 12 and 4 of 4 at G = 16 and 24, in 12 min 9 s with its three builds. The
largest delivery latency of the every-group phase was 11 cycles at each G.

4. Sign-off and own checks
==========================

The sign-off command's function checks were run on commit e60e6fc with
``--only lock,design,bench,mutants,coverage -j 4`` at the top and ``--only
lock,design,bench,mutants -j 4`` at the slice. ``lock`` had nothing to
compare, because this checkout has no locked files beside it. The results
are listed in the following table.

=====  ===========================  ====================  ========================  ==========================
Level  Bench                        Mutants, all          Mutants, control          Coverage
=====  ===========================  ====================  ========================  ==========================
top    16 of 16 items, 404 s        27 of 30 (90%)        19 of 20 (95%)            lines 99.6% (562 of 564),
                                                                                    branches 99.5% (221 of 222)
slice  15 of 15 items, 257 s        28 of 30 (93%)        20 of 20 (100%)           not run
=====  ===========================  ====================  ========================  ==========================

The survivors are the four at the top and the two at the slice that the
verification plan, section 9, lists. The top's coverage misses only the
saturation of ``DROPPED`` (``rtl/top_registers.sv``, lines 236 and 237). A
first top run, before the ``apb_reset`` run gained its write cut in the
setup phase, left a new control survivor::

    note: survivor 109 (control): rtl/top_apb_bridge.sv:47: u_apb_bridge.start inverted as the
    condition of 'if (start) begin', in the logic of u_apb_bridge.request_wdata

With that mutant the bridge reloads its held write data in every cycle but
the start, which no compliant transfer shows, since the bus holds still
while the request is raised. An APB reset in a write's setup phase lets the
bridge raise its request after the master has moved the bus to another
weight (legal once ``apb_psel`` is low). On a scratch copy of the RTL with
the mutant the run failed with "weight 13 reads 7 after a cut write of 6
over 1", and the sign-off run above caught it in ``apb_reset``.

``make test-slice-params`` passed at G = 12, 16 and 24 (16-, 16- and 10-bit
weights). The RTL half of ``make check-four-state``
(``scripts/four_state.sh rtl`` on the elaborated top) passed with 0 unknown
values in 501 cycles. On the RTL of commit f656fdd the run with the core
reset held 40 cycles also passed, and the one with the core reset released
after 20 cycles, before the APB reset has acted, failed with 12,688 unknown
values, the same count as on the RTL of commit c2cb223, as the verification
plan, section 8.4, expects.

5. Not run
==========

Neither level was laid out again, so the routed databases and their
sign-off figures are still those of the RTL before this change, and the
top's new netlist has no timing yet. ``make check-four-state`` needs the
final netlists of both levels, which this worktree does not have, so only
its RTL half was run. The trace runs are not run at G = 16 and 24, because
their cases are written by the reference model at G = 12. The answer check
is not part of the sign-off bench, which may not reach inside the design.
The sweep's offsets assume the bench's clocks (``clk`` at 1.0 ns, ``apb_clk``
at 10 ns).
