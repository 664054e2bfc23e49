=====================================================
ECO 05: the ECO slice by make on the slice of Flow 15, route stopped
=====================================================

1. Run
======

``make THREADS=8 eco-slice-final`` ran at commit 60bd9c6 on the final
database of run record "Flow 15: the slice rebuilt from an empty build
folder on a new machine" (``ECO_BASE`` left at ``build/sched_slice``),
beside the top's stages of run record "Top 14", 8 threads each. It is the
first step of ``make eco-signoff``, which ``make signoff`` now runs after
the base levels.

2. Splice
=========

The patched RTL, the refused-core synthesis and the splice ran as in run
record "ECO 04: the ECO slice routed on one global route", and the splice's
log repeats that run's lines::

   Cloned winner gates and their own buffers removed: clone28014 rebuffer28026
   Round robin: 8019 gates, 193 nets around the roots, 4 gates of split winners, 8 pins moved
   Winner cut proved by SAT over 8023 gates from 1232 registers and ports: every root and split is pick_valid & ~blocked
   ECO: 248 cells added, wires removed from 70984 nets, 289 nets touched, 28882 nets on the base's guides after the global route

3. Route
========

The detailed route's violations after each pass were::

   0 43278  1 18367  2 19147  3 3969  4 2143  5 1435  6 900  7 804  8 705
   9 499  10 269  11 234  12 234  13 177  14 169  15 169

the counts of "ECO 04" at every pass. The first three passes took 27, 34
and 30 minutes and the later ones 5 to 11 minutes each, with the processor
time about equal to the elapsed time, beside the top's stages by make and
by hand (run record "Top 14"). After 3 h 33 min, in pass 16,
the route was stopped: its remaining 14 passes would not have ended before
this work had to be committed, and a stop ends every run.

4. Not done
===========

The ECO slice has no route, final database, views or GDS on this machine,
so the ECO top (``make eco-top-final``) and both ECO configurations'
whole runs (``make eco-signoff``) did not run either. The figures of the
ECO slice in ``signoff/pending`` remain those of "ECO 04", whose splice
and route counts this run repeated as far as it went. The wrong winner
logic of "ECO 04" was not traced.
