=====================================================
Make 01: stages rerun by the content of their inputs
=====================================================

1. Cause
========

In run record "Flow 05: first full pass on the frozen RTL" the stages from
the clock tree on were started by hand, because make judged every stage by
file dates. An edit of a settings file dated every stage, and make would
have started both levels again from synthesis. ``make signoff`` and
``make handoff`` had not been run as targets. In run record "Flow 06:
routing over the slices, repair after the tree" (section 5) the top's macro
check failed because the top had been routed against an abstract written
before the routed slice.

2. Change
=========

Every stage of the Makefile and of ``mk/backend.mk``, and every input that
``mk/checks.mk`` writes from a database, now has a signature
``build/LEVEL/stamps/STAGE.sig``. It is written by
``scripts/stage_stamp.py`` at every make run, also under ``make -n``, and
holds the entries of the following table.

===========  ==================================================================
Entry        Contents
===========  ==================================================================
``file``     SHA-256 of each stage script, Python module, ``flow/common.tcl``,
             constraint file, RTL file and upstream database; for the top from
             its floorplan on, the slice's LEF and Liberty, and for its stream
             the slice's GDS; files that a script sources by full path (the
             sign-off command's ``sdc.tcl``)
``setting``  the value of every variable and procedure of
             ``flow/config/platform.tcl`` and the level's settings file that the
             stage's scripts name, lists in canonical form
``tool``     the version of OpenROAD, Yosys or KLayout
``value``    ``THREADS`` for OpenROAD stages, ``VIEW_STAGE`` for the views
===========  ==================================================================

The stage depends on its signature alone. When its recipe ends, the
signature is copied to ``STAGE.built``. The stage runs when the new
signature differs from that record, or an output is missing, and the helper
then prints the entries that changed. The helper dates the signature with
the oldest output when the stage is current, and after the newest output
when it must run, so the one date comparison that make makes always carries
the content decision. A signature that is only rewritten when it changes
would still rerun its stage whenever it is dated after the outputs (a copied
build folder, or a touch in any order). Under ``make -n`` an input whose own
stage is to run marks the stage as to run too, so the dry run lists the
whole chain.

A setting counts only for a stage whose scripts name it, so a floorplan
setting no longer reruns synthesis, and a comment or a realigned table in a
settings file reruns nothing. The top's stages from the floorplan on list
the slice's views as inputs, so the top is built on the current slice's
abstract and Liberty, and ``make VIEW_STAGE=4_place`` writes those views
from the placed slice to start the top before the slice is routed.

The hand-off and sign-off targets were made coherent in these ways:

* ``make handoff`` is a stamped stage that copies the delivery whole and
  writes ``build/handoff/SHA256SUMS``. It now carries the top's own LEF and
  Liberty at SS, TT and FF and each level's pin order.
* ``make signoff`` depends on the final reports of both modes as well as the
  GDS of both levels, and runs every one of the project's own checks with
  ``-k``.
* ``make -n signoff`` started both sign-off runs, because their shell line
  also named ``$(MAKE)``, and make -n runs every line that does. This was
  found when such a dry run in this worktree ran the slice's and the top's
  sign-off for 17 minutes at 6 jobs on a build without final databases. The
  sub-make now has a line of its own.
* Both targets stop when ``VIEW_STAGE`` names an earlier slice stage.

3. Demonstration
================

``tests/make_stamps/run.sh`` (``make test-stamps-full``) ran at commit
38a0f1b with ``THREADS=2`` on the slice from synthesis to its scan chains.
Each step runs ``make build/sched_slice/4_2_scan_chains.odb``, and a stage
counts as run when its database was written again. The steps and their
results are given in the following table.

==============  ========================================================  ===============================  ======  =======
Step            Change before make                                        Stages that ran                  Result  Time
==============  ========================================================  ===============================  ======  =======
build           ``build/sched_slice`` removed                             all five                         PASS    7.6 min
touch           every file under ``build/`` touched, then every other     none                             PASS    1 s
                file of the worktree
comment         a comment and a realigned ``core_utilization`` line in    none                             PASS    1 s
                ``flow/config/sched_slice.tcl``
script          a comment appended to ``flow/floorplan.tcl``              floorplan                        PASS    11 s
script_back     the comment removed                                       floorplan                        PASS    11 s
setting         ``core_utilization`` 0.56 to 0.55                         floorplan, grid, global place,   PASS    4.9 min
                                                                          scan chains
restore         ``core_utilization`` back to 0.56                         floorplan, grid, global place,   PASS    4.9 min
                                                                          scan chains
database        the power grid database of the setting step put in place  global place, scan chains        PASS    4.8 min
database_back   the power grid database of the build step put back        global place, scan chains        PASS    5.6 min
==============  ========================================================  ===============================  ======  =======

The whole run took 28 minutes. The floorplan wrote a database identical to
the previous one in the script steps, so the grid did not run. The
helper's lines of the setting step::

    Stamp build/sched_slice/stamps/2_floorplan.sig differs: setting core_utilization changed from "0.56" to "0.55"
    Stamp build/sched_slice/stamps/3_pdn.sig differs: file build/sched_slice/2_floorplan.odb changed
    Stamp build/sched_slice/stamps/4_1_global_place.sig differs: file build/sched_slice/3_pdn.odb changed
    Stamp build/sched_slice/stamps/4_2_scan_chains.sig differs: file build/sched_slice/4_1_global_place.odb changed
    PASS setting: ran 2_floorplan.odb 3_pdn.odb 4_1_global_place.odb 4_2_scan_chains.odb

and of the database step, in which only the grid database had changed::

    Stamp build/sched_slice/stamps/4_1_global_place.sig differs: file build/sched_slice/3_pdn.odb changed
    Stamp build/sched_slice/stamps/4_2_scan_chains.sig differs: file build/sched_slice/4_1_global_place.odb changed
    PASS database: ran 4_1_global_place.odb 4_2_scan_chains.odb

The following table gives the global placer's figures of the two
floorplans, from the make logs of these steps.

=====================  =====================  ==========================
Starting utilization   Core (um)              Placed cell area (GPL-1014)
=====================  =====================  ==========================
0.56                   144.288 x 100.980      10,498.12 um2
0.55 (scratch)         145.584 x 102.060      10,466.28 um2
=====================  =====================  ==========================

Synthesis gave 54,991 cells. After the script, deleting ``3_pdn.odb`` reran
the grid alone (``output build/sched_slice/3_pdn.odb is missing``), and it
wrote a database identical to that of the build step. Under ``make -n`` a
changed ``place_density`` listed global placement and, through its
database, the scan chains.

4. Bad input
============

``tests/cases/make_stamps_date_rule.sed`` makes the power grid stage of a
scratch copy depend on ``2_floorplan.odb`` and ``flow/pdn.tcl`` by date as
well. ``make test-stamps-bad`` copies the tracked files and
``build/sched_slice`` into ``build/stamps_bad``, applies it, and runs the
script's dates step there, which dates every output 2001, every signature
2002 and leaves every source newer, then asks ``make -q``. It failed, as it
must::

    FAIL dates: stages to run: build/sched_slice/3_pdn.odb
    stamps_bad: the bad input was rejected, as it must be

The touch step in the same copy reran the grid, with no helper line, since
no content had changed::

    LEVEL=sched_slice openroad -no_init -no_splash -exit -threads 2 -log build/sched_slice/logs/3_pdn.log flow/pdn.tcl
    FAIL touch: ran 3_pdn.odb, expected nothing

On the real build the dates step passed on the slice's chain and on the
top's synthesis (``PASS dates: nothing to run``).

5. CI
=====

CI runs ``test-stamps`` (the dates step on the slice's scan chains and the
top's synthesis, after the flow targets that build them) and
``test-stamps-bad``. Each took a few seconds here. ``test-stamps-full`` takes
about half an hour and is not run by CI.

6. Not run and open
===================

* ``make signoff`` and ``make handoff`` were not run, because routing takes
  over an hour. Their graphs were read with ``make -n`` only, from an empty
  build of both levels. The top's own views, which the hand-off now needs,
  have never been written.
* A recipe of the Makefile is not part of any signature. After a change to
  a stage's command line, the stage's ``.built`` record must be removed.
* A setting that a script reads under a name built at run time is not seen.
  Every setting is named in full at present.
* The kit's files and the tools are recorded by path and version, not by
  content.
* A database edited in place does not rerun the stage that wrote it. The
  stages after it do rerun.
* A build made before this change has no records, so the first make after it
  runs every stage again.
* The rows of ``runs/index.rst`` before this record did not all come from
  make targets (run record "Flow 05: first full pass on the frozen RTL",
  section 1).
