=====================================================
Flow 15: the slice rebuilt from an empty build folder on a new machine
=====================================================

1. Run
======

The build folders of run record "Flow 14: the slice from an empty build
folder, final from the swap stage" were lost with the machine, so the slice
was built again by make from synthesis on, with 8 threads
(``make THREADS=8 slice-gds`` at commit c2cb223, then ``make THREADS=8
slice-final`` at commit 388fe39 for the reports and views). Between the two
commits the slice's RTL gained the group-count package (``rtl/sched_sizes.sv``,
run record "Bench 06: slices at the top's group count, and the APB answer
through a core reset"). Make ran the slice's synthesis again for it, the new
``1_synth.v`` was byte-identical to the one before (compared with ``cmp``),
and no later stage ran again. The sign-off command then ran on the result
(``signoff run signoff/sched_slice.toml -j 6``).

2. Stages
=========

Every stage gave the figures of "Flow 14" to the tenth of a picosecond, and
the detailed route the same count after each pass, so the build repeats at
8 threads on another machine. The following table gives the figures and the
elapsed times.

============================================  ==================================  ==============
Stage (SS unless named)                       Figure                              Elapsed
============================================  ==================================  ==============
Synthesis to the end of placement             -22.2 ps, TNS -34.2 ps              40 min
Tree stage                                    -21.6 ps, hold +6.0 ps              12 min
Global route, before its repair               -13.3 ps, TNS -620.0 ps             -
Global route, after the incremental route     -26.8 ps, TNS -1,700.1 ps           -
Global route, after routing all nets again    -74.0 ps, TNS -19,044.0 ps          20 min
Detailed route                                0 violations after pass 16          2 h 51 min
Threshold swaps on the extracted route        -59.7 ps, hold -0.6 ps, 2,868 swaps 6 min
Final stage                                   -62.5 ps, hold +8.1 ps (FF, flow)   3 min
============================================  ==================================  ==============

The detailed route's counts after each pass were::

   0 42880  1 18386  2 19050  3 3394  4 1458  5 883  6 625  7 507  8 370
   9 170  10 101  11 56  12 29  13 9  14 4  15 4  16 0

The detailed route took 2 h 51 min against 1 h 17 min in "Flow 14" (CPU
time 18 h 0 min, peak 21.8 GB). Its first three passes took 32, 33 and
about 40 minutes. For much of that time the testbench's builds and the
sign-off command's mutant runs shared the machine, so part of the
difference is load. How much is the machine itself was not measured.

3. Sign-off
===========

The sign-off run ended SIGNOFF FAIL with 26 checks passed, and its figures
equal those of "Flow 14" in every row of the following table.

============================================  ==================  ==================
Figure                                        Flow 14             This run
============================================  ==================  ==================
Setup, func, SS                               -62.5 ps            -62.5 ps
Endpoints missing setup, func, SS             176                 176
Output setup (alloc_valid), func, SS          -3.4 ps             -3.4 ps
Hold, FF                                      -0.6 ps             -0.6 ps
Slew pins over the limit, SS / TT / FF        76 / 5 / 11         76 / 5 / 11
Worst slew, SS                                394.7 ps            394.7 ps
Grant-loop slack, SS (check_loop_slack.tcl)   -49.8 ps            -49.8 ps
============================================  ==================  ==================

Checks that pass: lock, placement, size, grid, structure, design,
crossings, equiv, macros, lvs, parasitics, corners, rtl, bench, coverage,
exceptions, constrained, clocks, sdc, power, routing, drc, gatesim, ir,
mutants and goals. Open: slack and electrical, with the pending rows of
"Flow 14". Failed: record, because the testbench's new figure
``bench_every_group_latency_max_cycles`` (run record "Bench 06") was not yet
in ``runs/signoff.csv``::

   fail listed: 1 figures are not in runs/signoff.csv (--record writes them): bench_every_group_latency_max_cycles

The figures of the bench check were then written at both levels with
``signoff run CONFIG --only bench --record``. The whole run was not repeated
after that.

4. Not done
===========

- The top was not built on this slice within the run's time. Its build by
  make was started and had not finished its placement.
- The ECO slice was not rebuilt on this machine.
