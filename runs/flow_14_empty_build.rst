=====================================================
Flow 14: the slice from an empty build folder, final from the swap stage
=====================================================

1. Run
======

The machine's build folders were empty at the start of this run, so the
slice was built by make from synthesis on, with 8 threads
(``make THREADS=8 slice-final``), on the RTL and settings of run record
"Flow 13: placement spread by routing demand". The stage scripts that the
slice reads are those of commit 1b201bb; ``make -n THREADS=8 slice-final``
at that commit finds no stage to run on this build. The sign-off command
then ran on it (``signoff run signoff/sched_slice.toml -j 6``), and
``make check-loop-slack`` read its final database.

Two changes to make came out of this run:

- From an empty folder, ``make slice-final`` stopped at once: the route
  repair's stage named the detailed route's rule check
  (``reports/5_3_route_drc.rpt``) as an input, and no rule made it. Every
  earlier build had the report from a stage that ran before that input was
  added. The report now follows the detailed route's database (commit
  cf72160).
- The final stage reads the threshold swaps' database
  (``ROUTED_sched_slice := 5_4_timing_eco``, commit 0641d87). The route
  repair's route of every net had not ended within a machine session on
  either route it was run on (run records "Flow 12: route repair with
  every net routed again" and "Flow 13"), so a build that waits for it
  cannot be finished and signed off. It stays as ``make
  slice-route-repair``.

2. Stages
=========

Every stage up to the threshold swaps gave the figures of "Flow 13" to the
tenth of a picosecond, and the detailed route the same count after each
pass, so the build repeats at 8 threads:

============================================  ======================
Stage (SS unless named)                       Figure
============================================  ======================
Synthesis to the end of placement             19:15 to 19:45 (30 min)
Placement                                     -22.2 ps, TNS -34.2 ps
Tree stage (7 min)                            -21.6 ps, hold +6.0 ps
Global route, before its repair               -13.3 ps, TNS -620.0 ps
Global route, after the incremental route     -26.8 ps, TNS -1,700.1 ps
Global route, after routing all nets again    -74.0 ps, TNS -19,044.0 ps
Detailed route                                0 violations after pass 16, 1 h 17 min, peak 21.7 GB
Threshold swaps on the extracted route        -59.7 ps, hold -0.6 ps, 2,868 swaps, SLVT 18.1%
Final stage, streaming and views              about 8 min
============================================  ======================

The detailed route's counts after each pass were::

   0 42880  1 18386  2 19050  3 3394  4 1458  5 883  6 625  7 507  8 370
   9 170  10 101  11 56  12 29  13 9  14 4  15 4  16 0

3. Sign-off
===========

The sign-off run ended SIGNOFF FAIL with 24 checks passed. The following
table gives its figures against those of run record "Flow 10: slice pass
with the router's patches kept, route to pass 30", the slice's last signed
figures.

============================================  ==================  ==================
Figure                                        Flow 10             This run
============================================  ==================  ==================
Setup, func, SS                               -85.1 ps            -62.5 ps
Endpoints missing setup, func, SS             123                 176
Output setup (alloc_valid), func, SS          -31.0 ps            -3.4 ps
Setup, func, TT and FF                        -                   +38.7 ps, +57.5 ps
Hold, FF                                      -2.0 ps             -0.6 ps
Slew pins over the limit, SS / TT / FF        117 / 18 / 16       76 / 5 / 11
Worst slew, SS                                369.9 ps            394.7 ps
Grant-loop slack, SS (check-loop-slack)       -58.3 ps            -49.8 ps
Routed wire length                            607,236 um          613,326 um
Router violations                             13                  0
LVS                                           2 shorts to VDD     passes
DRC (judged rules)                            passes              passes
IR drop                                       0.94%               0.94%
Power                                         40.6 mW             40.2 mW
Clock skew, port skew, clock slew             -                   40.5 ps, 30.4 ps, 18.4 ps
============================================  ==================  ==================

Checks that pass: lock, placement, size, structure, grid, design,
crossings, equiv, parasitics, corners, bench, coverage, rtl, macros,
exceptions, constrained, clocks, sdc, power, ir, gatesim, drc, mutants and
goals. Open: slack (setup -62.5 ps at SS, output setup -3.4 ps, hold
-0.6 ps at FF) and electrical (slew). Failed: routing and lvs, only because
the pending rows for the router's violations and the two LVS shorts of
"Flow 10" matched nothing (both rows are removed), and record, because
``runs/signoff.csv`` held the setup slack of "Flow 10" (its slice rows are
now this run's figures).

The worst setup path runs from ``insert_valid`` through the insert decode
and the link post into ``post_held_reg``; the worst output is
``alloc_valid[0]`` from the same register. The only hold miss is one scan
input, ``core_mask[56]_reg`` to ``credit[211]_reg/SI`` at FF. The grant
loop's worst path runs from ``g_core[0].u_picker.queue_nonzero[14]_reg``
to ``g_core[0].u_picker.queue_nonzero[2]_reg`` through three buffers that
placement repair put on the register's output. The layout picture
``runs/slice_route.png`` is made from this run's final database
(``make runs/slice_route.png``).

4. The global route's second route
==================================

The global-route stage routes the whole design again after its repair,
because on an earlier slice the incremental route had detoured the nets
around the repaired ones (-426.1 ps after repair). On this placement the
incremental route read -26.8 ps and TNS -1,700.1 ps, and the second route
-74.0 ps and TNS -19,044.0 ps, both without overflow. The second route
gave M6 less demand (157,486 against 168,554 in the stage's first route) and M2 to
M4 more, with 10,485 um more wire than the first route of the stage. Its
worst path is the insert path into ``post_held_reg`` (-74.0 ps), which is
not among the worst after the incremental route, whose worst path ends in a
picker stage register. This explains the 16 ps by which "Flow 13" read
worse than "Flow 10" at global route, which that record left untraced.

A build that keeps the incremental route ran from this build's tree stage
in a folder of its own, by make with 8 threads, through the detailed route
and the threshold swaps. Its only change was a setting,
``route_again_after_repair 0``, that skips the stage's second
``global_route`` call; the change is not merged.
It ran beside the first build's detailed route only in its global-route
stage. The following table compares the two.

============================================  ==================  ==================
Figure (SS)                                   Route again         Incremental route
============================================  ==================  ==================
Global route, end of the stage                -74.0 ps            -26.8 ps
Global route, TNS                             -19,044.0 ps        -1,700.1 ps
Detailed route, violations after pass 5       883                 1,263
Detailed route, after pass 9                  170                 302
Detailed route, after pass 13                 9                   24
Detailed route, at its end                    0 (pass 16)         1 (passes 16 to 30)
Detailed route, elapsed time                  1 h 17 min          1 h 36 min
Extracted, before the swaps                   -106.8 ps           -87.1 ps
Extracted, before the swaps, TNS              -55,089.6 ps        -42,040.8 ps
After the swaps                               -59.7 ps            -52.4 ps
After the swaps, hold                         -0.6 ps             +0.9 ps
After the swaps, TNS                          -3,344.6 ps         -2,347.0 ps
============================================  ==================  ==================

The incremental route's guides keep 7.3 ps of the 47 ps that it held at
global route, and the route ends with one M3 spacing violation between net
``_051199_`` and the supply's via pad at (89.1, 58.6) um, which no pass
from 16 to 30 removed. That is the via-pad class of "Flow 10" in the same
crowded area. So the flow keeps the second route, and the setting was not
merged: the gain is smaller than what the slice misses by, and the build
would leave a route violation. This build was not finished or signed off.

5. Route repair on one global route
===================================

``make THREADS=8 slice-route-repair`` then ran on this build, with the
guides of one global route of the whole repaired design
(``routed_repair_guides fresh``, commit 1b201bb). It ran after the build of
section 4 had finished its detailed route, beside the top's stages. The
repair session read::

   5_5_route_repair_before: setup WNS -59.7 ps, TNS -3344.6 ps; hold WNS -0.6 ps, TNS -0.6 ps
   Cells added 89, resized 672, removed 0; nets with new guides 2198
   Every net on the guides of one global route of the repaired design; 28842 of 71082 nets have the guides of the detailed route
   5_5_route_repair: setup WNS -4.7 ps, TNS -8.3 ps; hold WNS -20.5 ps, TNS -104.7 ps
   5_5_route_repair: 3 slew, 0 capacitance and 0 fanout violations

The repairs are those of "Flow 13" (the same cells added and resized). Its
closing line differs from the -25.4 ps and hold +6.0 ps of "Flow 13"
because the global route of the whole design, run after the repairs,
leaves the session's parasitics on the global route rather than on the
extraction for unchanged nets; this was read from the figures and not
traced in the tool. The global router gave 59% of the nets guides that
differ from their first route's. The detailed route's violations after
each pass, against the first route and the route of "Flow 13" on kept
guides, were:

======  ===========  ===================  ==================
Pass    First route  Kept guides          One global route
======  ===========  ===================  ==================
0       42,880       51,571               42,774
1       18,386       24,296               17,669
2       19,050       24,534               18,249
3       3,394        7,486                2,854
4       1,458        4,361                1,110
5       883          2,922                712
6       625          2,404                446
7       507          2,060                247
======  ===========  ===================  ==================

From its first pass on, the route after the repairs reads fewer violations
than the first route of the same placement, and from pass 3 on less than
half of what the route on kept guides read; after pass 7 it has 247
against 507 and 2,060. This points to the mix of two global routes'
guides, and not to the repairs themselves, as the cause of the slow routes
of "Flow 12" and "Flow 13". The route was in pass 8 when this record was
written.

6. Route repair: final stage and sign-off
=========================================

The route after the repairs ended after pass 30 with one violation, in
1 h 17 min (peak 21.9 GB). Its counts after each pass were::

   0 42774  1 17669  2 18249  3 2854  4 1110  5 712  6 446  7 247  8 230
   9 183  10 112  11 74  12 37  13 14  14 8  15 8  16 to 30 1

The violation left is an M3 spacing between ``net15759`` and a VSS via pad
at (40.3, 58.3) um, the via-pad class of section 4. The final stage, views
and sign-off then ran on a copy of this build, at commit 1b201bb, with
``make THREADS=8 ROUTED_sched_slice=5_5_route_repair slice-final`` and
``signoff run signoff/sched_slice.toml -j 6``. The following table compares
the two sign-off runs.

============================================  ==================  ==================
Figure                                        Swaps (section 3)   Route repair
============================================  ==================  ==================
Setup, func, SS                               -62.5 ps            -102.3 ps
Endpoints missing setup, func, SS             176                 238
Output setup (alloc_valid), func, SS          -3.4 ps             -6.0 ps
Setup, func, TT and FF                        +38.7 ps, +57.5 ps  +30.6 ps, +48.6 ps
Hold, worst corner                            -0.6 ps (FF)        +3.5 ps (FF)
Grant-loop slack, SS (check_loop_slack.tcl)   -49.8 ps            -56.3 ps
Slew pins over the limit, SS / TT / FF        76 / 5 / 11         11 / 6 / 4
Worst slew, SS                                394.7 ps            391.7 ps
Router violations                             0                   1
Routed wire length                            613,326 um          616,593 um
Cell area                                     8,668.8 um2         8,694.8 um2
Power, IR drop                                40.2 mW, 0.94%      40.3 mW, 0.94%
Clock skew, port skew, clock slew             40.5, 30.4, 18.4 ps  43.0, 27.2, 23.5 ps
============================================  ==================  ==================

DRC, LVS (but for the stale pending row of section 3), equivalence,
gate simulation, clocks and IR pass on both. The route repair mends the
slew pins and hold, but the new route of every net gives new worst paths,
and setup loses 40 ps. The loop check, run on the final database
and its written constraints as ``make check-loop-slack`` runs it, reads
-56.3 ps, from ``queue_nonzero[32]_reg`` to ``queue_nonzero[33]_reg``. The
worst path is again the insert path into
``post_held_reg`` (from ``insert_priority[1]``, -102.4 ps in the final
stage's report), where a net of the insert decode now crosses the slice on
a buffer with a 91 ps wire (``place14119`` to ``_094221_``). The next
nine paths in the final stage's report, all into the pickers' queue flags,
read -52.4 to -59.4 ps, against -40.1 to -56.5 ps after the swaps. The repair had sized these paths on the first route's parasitics,
which its own route then replaced. So the final stage keeps reading the
swap stage's database (``ROUTED_sched_slice := 5_4_timing_eco``).

7. Not done
===========

- The threshold swaps were not run again on the route repair's route,
  which might take back part of the 40 ps.
- The ECO revision's layout was not run on this base.
- The figures rest on typical-only views of the memory macros, so their
  timing and power are estimates.
