==========================================================================
ECO 06: pick-valid bits from the grant register, and the ECO slice by make
==========================================================================

1. Cause of the wrong winner logic
==================================

Run record "ECO 04: the ECO slice routed on one global route" left the
spliced slice wrong in some states: gate-level simulation granted wrong
cores, and equivalence with the patched RTL failed on 456 registers. A
comparison by random next states (a scratch script, not committed: the
spliced netlist against a generic synthesis of the patched RTL, registers
matched by name, 4,096 states a draw) showed 94 of 5,725 registers
differing, among them the grant register, the pickers' pointers and the
record's flops. On the base netlist against the base RTL it showed none.

The splice had wired the refused-core logic's pick-valid inputs to wrong
nets for cores 4, 5, 11, 12, 14 and 15. On the slice of run record "Flow
14" the pickers are mapped together with the loop, so no net keeps the
name ``pick_valid``, and those six cores carry the bit inverted only (for
example ``_020805_``, AO31x2, is ``~pick_valid[15]``). The search took
nets of true polarity only, and judged them only with the pointer at the
core itself, where a winner term that drops the core when some cores ahead
of it have a pick equals the bit. It took such terms (``_021175_``,
``_021140_``, ``_021090_``, ``_021073_``, ``_021102_``, ``_021184_``), so
the override did not fire when a core ahead of the refused core had a
pick. One reachable state shows it:

=========================  =========================================
Signal                     Value
=========================  =========================================
Cross-core pointer         cores 9 to 15 (core 8 won last)
Pick-valid                 cores 0, 1, 7, 8, 11, 12, 14, 15
Record                     core 15, valid
Patched RTL grants         core 15 (override)
Spliced netlist grants     core 11 (base winner), ``_021184_`` = 0
=========================  =========================================

The splice's own checks had passed because their expectation was formed
from the same nets, and the SAT proof of the winner cut holds with them,
since they still give the base winner. On the slice of run record "Flow
07" the pickers were mapped apart and the nets kept their names, which is
why that splice passed equivalence.

2. Fix
======

Commit 5aa2f2a reads each core's pick-valid bit from the grant register in
sixteen simulations, with the pointer at that core, and takes as the
pick-valid net the one that carries that bit, or its complement, with the
pointer at random. A bit that the base carries inverted only reaches the
new logic through an inverter of its own. After the splice, the slice is
simulated with its new cells in place, and every register, memory and port
input must read what the base gives with the pointer moved, and the
record's five flops the next record that the patch forms. The expected
values are taken before the clone merge, so the check covers the merge.
Commit 7a77a1d describes the method in the specification, section 12.3.
Commit 915ee50 places both kinds of inverter from one procedure; a splice
by hand with it wrote a database byte-identical to the splice by make of
section 3 (``cmp``).

On a scratch copy of the stage with the six inputs forced back onto the old
nets, the new check stops the splice::

   Error: 138 register, memory or port inputs of the spliced slice differ from the base with the pointer moved

The committed bad case (``make eco-winner-bad``) still stops at the winner
proof. A splice by hand with the fix, in a scratch folder on the slice of
"Flow 15", was compared in the same way (no register differs in 3 draws of
4,096 random states and 3 of 4,096 with reachable pointer masks), and the
sign-off command's equivalence check on it (``signoff run
signoff/sched_slice_eco.toml --only equiv``, with links to that splice and
to the patched RTL's synthesis) proved 5,725 of 5,725 registers' next
states, 120 outputs and 378 macro inputs.

3. Splice and route by make
===========================

The ECO slice's route by make of run record "ECO 05" was started again at
commit 3659cc0 on the old splice and stopped in its first pass once the
cause was found.
``make THREADS=8 eco-slice-final`` then ran at commit 7a77a1d on the final
database of "Flow 15", beside the top's detailed route (run record "Top
15"), 8 threads each. The splice's log reads::

   Pick-valid nets by function: _021173_ _020397_ _020347_ _021088_ ~_020709_ ~_020849_ _021142_ _021125_ _020913_ _021030_ _021163_ ~_020899_ ~_021071_ _021094_ ~_020619_ ~_020805_
   Cloned winner gates and their own buffers removed: clone28014 rebuffer28026
   Round robin: 8019 gates, 196 nets around the roots, 4 gates of split winners, 8 pins moved
   Winner cut proved by SAT over 8023 gates from 1232 registers and ports: every root and split is pick_valid & ~blocked
   Drive: gates in their strongest SLVT size, 8 buffers added
   Spliced slice simulated: 12009 register, memory and port inputs as the base with the pointer moved, and the record as the patch, in 4096 patterns
   ECO: 254 cells added, wires removed from 70984 nets, 295 nets touched, 28816 nets on the base's guides after the global route

The detailed route's violations after each pass were::

   0 43927  1 19217  2 19570  3 3895  4 2081  5 1415  6 1234  7 1152
   8 982  9 667  10 529  11 406  12 312  13 252  14 235  15 212

against 43,278 after pass 0 and 169 after pass 15 in "ECO 04". The first
three passes took 33 to 42 minutes beside the top's detailed route,
and later passes 6 to 8 minutes. After 3 h 39 min, in pass 16, the route
was stopped: its remaining 14 passes would not have ended, with the final
stage, views and sign-off, before this work had to be committed, and the
machine's cores were needed for the landing checks.

4. Not done
===========

- The mended splice has no route, final database, views or GDS, so the ECO
  top and both ECO configurations' whole runs (``make eco-signoff``) did
  not run, and ``make signoff`` as one command has not run. The ECO rows
  of ``signoff/pending`` keep the figures of "ECO 04", beside what this
  record found.
- The override's depth in the loop (306 ps over the loop's budget in "ECO
  04") is not reduced, and the six inverters add a stage on the pick-valid
  inputs of the override. Feeding the complement into the new logic would
  save that stage, but needs a change to ``flow/eco_delta.py``.
- The pick-valid search and the new check rest on the same 4,096 random
  patterns, so they are no proof; the sign-off equivalence is. Every splice
  simulation holds the slice out of reset, so the record flops' reset path
  is covered by equivalence alone.
- The comparison by random next states was a scratch script and is not
  committed, and the new check's bad input (the six old nets forced back)
  was a scratch copy of the stage, not a committed case.
