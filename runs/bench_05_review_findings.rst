=======================================================
Bench 05: lockup crossings and the staged take at reset
=======================================================

1. Lockup crossings in the functional mode
==========================================

Finding S4 of the design review's section 4 named the crossing from
``scan_lockup_clk`` into the first ``apb_clk`` flop of chain 7. No routed top
has that latch yet, so the crossing was timed on the top that was placed
globally and stitched from the RTL of commit a8f6d3e (verification plan,
section 8.5), with placement parasitics at SS. The clocks are ideal there,
so the late mean arrivals of the specification, section 8.1, were set as
clock latencies (712.6 ps on ``clk``, 190.1 ps on ``apb_clk``). The figures
are estimates. The script was run with ``openroad`` from a scratch folder
and is not committed. The first path before the change::

    Startpoint: scan_lockup_clk (negative level-sensitive latch clocked by clk)
    Endpoint: apb_prdata[23]_reg (rising edge-triggered flip-flop clocked by apb_clk)
           9500.0 9500.0   clock clk (fall edge)
            712.6 10212.6   clock network delay (ideal)
         ...
              10000.0 10000.0   clock apb_clk (rise edge)
            190.1 10190.1   clock network delay (ideal)
                  -126.2   slack (VIOLATED)

The way back, from ``scan_lockup_apb_clk`` into
``grant04_descriptor[67]_reg/SI``, missed hold by 322.8 ps, because
``apb_clk`` falls on a rising edge of ``clk``. Both scan inputs are unused
with ``scan_enable`` at 0. The functional-mode constraints now bound both
crossings to 1,000 ps with ``-ignore_clock_latency`` and remove their hold
checks (commit b8f8b6f), and ``scripts/check_lockup_crossing.py`` checks
that nothing but those scan inputs depends on the latches. The results are
listed in the following table.

=================================================  =====  ==============  ==============
Path                                               Mode   Before (ps)     After (ps)
=================================================  =====  ==============  ==============
``scan_lockup_clk`` to ``apb_prdata[23]_reg/SI``   func   setup -126.2    bound +926.3
``scan_lockup_apb_clk`` to a ``clk`` flop's SI     func   hold -322.8     bound +688.6
``scan_lockup_clk`` to ``apb_prdata[23]_reg/SI``   shift  setup +4,378.2  setup +4,378.2
``scan_lockup_apb_clk`` to a ``clk`` flop's SI     shift  no path         no path
=================================================  =====  ==============  ==============

``signoff run --early`` passed sdc, constrained and exceptions on the
synthesized top, which has no latch, and on the stitched top. The lockup
check passed on the stitched top (two latches) and on the routed top of run
record "Flow 06: routing over the slices, repair after the tree" (one
latch), and its bad case failed as it must.

In the shift mode the timer finds no path through
``grant04_descriptor[67]_reg``, a port output register behind a clock gate,
and ``check_setup`` lists 9,444 unconstrained endpoints on the stitched top.
With the case analysis of ``test_mode`` removed, the register's output path
is timed (+4,847.4 ps). This was not traced further and stays open.

2. Latch allow list
===================

The structure check was run (``--only lock,design,structure -j 3``) through
copies of the top's configuration that differ only in the database. With
the allow entry narrowed to ``scan_lockup_clk`` and ``scan_lockup_apb_clk``
the results are listed in the following table.

===============================================  ===========  =======================================================
Database                                         Allow list   Result
===============================================  ===========  =======================================================
stitched top                                     both names   pass, 2 latches listed
stitched top with ``scan_lockup_spare`` added    both names   fail, "1 latches not listed ... scan_lockup_spare"
stitched top with ``scan_lockup_spare`` added    pattern      pass, 3 latches listed
routed top of Flow 06                            both names   fail, "names that match no finding: scan_lockup_clk"
===============================================  ===========  =======================================================

The added latch was spliced in by a scratch script between
``scan_lockup_clk`` and the first ``apb_clk`` flop. The script is not
committed, because it would test the sign-off command's own check. The
routed top keeps failing structure until it is routed again from the
current stitching.

3. Staged take at a core reset
==============================

``+test=core_reset`` gained a phase in which the events of cycle 0 of a
reset's sequence sit in the write stages of slices 0 and 1 in cycle 3. A
scratch copy of the bench that printed the write queues' signals confirmed
the case in the RTL: in cycle 3 ``stage_valid`` was 1, ``alloc_take`` was
01 and the free set's reset was low, and no insert followed. Each slice
then filled at 523 events on base and ECO, as sections 6.1, 6.2 and 8.2 of
the specification give. No behaviour beyond the specification was seen.

The bad cases were run on the previous bench and the new one. The results
are listed in the following table.

===================================================  ====================  ====================================
Bad RTL                                              Previous bench        Core reset run now
===================================================  ====================  ====================================
``enq_ready`` falls one cycle late                   12 of 12 runs pass    fails, ready high in cycle 3
free set leaves reset without handle 2               4 trace runs fail     fails, slice 0 filled at 522 events
write stage's valid bit not reset                    ``core_reset`` fails  fails, a lost event delivered
===================================================  ====================  ====================================

The first two are kept as ``tests/cases/core_reset_*_bad.patch`` (``make
check-core-reset-bad``). A free set that honours a take during the reset
(the reset value less the chosen handle) passed both benches. It is cleared
again by the following reset edges of any pulse of two cycles or more, so it
is not a fault that a test can show.

The top bench with the new phase passed 16 of 16 items on both revisions
(``signoff run signoff/sched_top.toml --only lock,design,bench -j 3`` and
``make test-eco``), and the slice's bench 15 of 15. The top's mutants
(``--only lock,design,bench,mutants -j 3``, 810 s) were caught as before,
27 of 30 and 19 of 20 in control logic, with the same four survivors as the
verification plan, section 9, lists.
