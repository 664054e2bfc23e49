=========================================================
Loop 04: held link post, offers and timing repair rounds
=========================================================

1. Cause
========

The slice of commit 54e8079 placed at -118.4 ps against the target of
-50 ps, with the grant loop at -102.5 ps
(run record "Loop 03: slice placed slack, mapping and link buffer"). Its endpoints that missed by
more than 50 ps were sorted by start and end (``report_checks`` for each
endpoint on the placed database) into these classes:

==============================================================  =========  ==========
Start and end                                                   Endpoints  Worst (ps)
==============================================================  =========  ==========
insert group and priority ports into the link buffer entries    76         -118.4
ready and nonzero flags into the grant handle, group, priority  14         -112.7
``rst_n`` into queue state                                      274        -109.2
grant loop (flags and pointers)                                 232        -102.5
credit write-back stage into the credit bits and files          846        -100.0
configuration address into the read data register               16         -99.5
==============================================================  =========  ==========

The classes were read from ``report_checks`` for each endpoint below -50 ps;
smaller classes of one to 34 endpoints are not listed. Three of them had a
cause that the paths show directly:

- The insert's queue select (a 48-way select of the inserted queue's tail)
  ended at about 880 ps, and the post then went through the link buffer's
  slot select and the entry's input select.
- The configuration read of the weights was a chain of nine selects, one
  per group: the read loop assigned the read value under an address test
  per group, which maps as a priority chain.
- The reset input reached the queue state through eleven buffers in a
  row (``load_slew1297`` to ``load_slew1284``, 750 ps). Global placement's
  timing-driven repair builds that chain, and the placement stage keeps it.

Combinational cells on the worst paths were mostly of the L flavour. Every
combinational L and R cell of the placed database swapped to SL took the
worst slack from -118.4 to -107.7 ps and the negative slack from -107,774
to -67,179 ps: the flavour is not what holds the worst slack.

2. Changes
==========

Commit 99757f7 (``rtl/slice_lists.sv``, ``rtl/slice_config.sv``):

- A post is held for one cycle in a register of its own, and joins the
  link buffer's first free slot in the next. Every test of the buffer reads
  it with the held post in that slot, so refill bypass, link writes and the
  backlog flag are those of the old buffer. The specification, section 5.4,
  says so.
- The weight read is an AND-OR of one-hot address matches.

Commit 614f9ee (``rtl/slice_lists.sv``, ``rtl/slice_freelist.sv``): the
placement of 99757f7 moved the worst path to the offer registers, through
the post into the backlog flag (section 3). The buffer now gives the
backlog without the post and with it, the free list registers the offer
for both, and the held post selects between them in the next cycle.

Both were compared with the old modules in private random simulations of
400,000 cycles each, with resets, refill bypasses, full buffers, takes and
releases, without a difference in any output, link write or refill data;
a variant of each with one select reversed failed at once. The bench
passes after each, with unchanged figures, and so does the parameter check
at G = 12, 16 and 24.

Flow (this record's commit): the placement stage runs timing repair and
electrical repair in two rounds (``place_repair_rounds``). A second round
of timing repair on the placed database of 99757f7 took the negative slack
from -63,926.5 to -9,344.0 ps and the worst slack from -131.5 to -125.0 ps.

3. Results
==========

Each row was placed on a private checkout from synthesis with the stage
scripts run directly at four threads. Slacks are at SS with placement
parasitics, from ``build/sched_slice/reports/place_timing.txt``; the loop
slack is the first path of its section. Placed cells are standard cells
other than taps and ties.

Rows marked "round on the placed database" ran one more timing repair and
legalization on the row above's placed database with a private script, and
give no loop slack. The rows of commit 614f9ee report the functional mode
(``scan_enable`` and ``test_mode`` held at 0); the slice's worst paths hold
no scan path either way.

==============================  ==========  ==========  ============  ===========  ===========  ==========  =====
Run                             Loop slack  Worst       TNS           Cells after  Cells after  Area        SLVT
                                (ps)        slack (ps)  (ps)          synthesis    placement    (um2)       (%)
==============================  ==========  ==========  ============  ===========  ===========  ==========  =====
54e8079, one round              -102.5      -118.4      -107,774      55,210       68,746       9,526       9.7
99757f7, one round              -80.0       -131.5      -63,927       55,293       68,755       9,529       7.7
round on the placed database    -           -125.0      -9,344        55,293       -            -           9.9
614f9ee, two rounds             -29.8       -64.7       -980          54,991       67,926       9,503       10.4
round on the placed database    -           -54.6       -896          54,991       -            -           -
614f9ee, four rounds            -26.2       -53.8       -774          54,991       68,063       9,523       11.1
614f9ee, six rounds             -24.2       -50.8       -745          54,991       68,099       9,527       11.2
==============================  ==========  ==========  ============  ===========  ===========  ==========  =====

Read from these rows:

- The held post took the link buffer out of the worst paths and gained
  22.5 ps of loop slack, but the worst path moved to the offer registers
  (-131.5 ps, two endpoints), through the post into the backlog flag.
  Commit 614f9ee took the post off that path.
- Each round of timing repair gains: the first call stops with endpoints
  left that a second call repairs. Six rounds are kept at the slice, for
  about 30 minutes of placement at four threads; the top keeps two.
- With four rounds the slice missed the target by 3.8 ps, at nine
  endpoints: the grant handle registers; the grant priority and group
  registers followed at -45.5 and -32.0 ps. With six rounds it misses by
  0.8 ps. The handle paths run from the
  ready and nonzero flags through the picks and the cross-core select into
  the 48-way select of the granted queue's head handle, which alone takes
  about 170 ps after the grant vector. Every other endpoint meets -50 ps
  with four and with six rounds; the offer output ``alloc_valid`` misses its
  output budget by 37.6 ps in both, since it now passes the select after
  its registers.
- The grant loop is at -24.2 ps, so the 40 ps kept for the change to the
  cross-core pick (specification, section 9.4) is not there yet.

The worst path of the four-round row ends in the grant handle's select:
the granted queue's one-hot bit is formed by 807.7 ps, and the 48-way
select of the head handles behind it takes the rest (from
``build/sched_slice/reports/place_timing.txt``)::

    Startpoint: queue_nonzero[15]_reg
    Endpoint: grant_handle[3]_reg (rising edge-triggered flip-flop clocked by clk)
         ...
         1    5.2   35.4   60.2  685.1 v _52351_/Y (AO222x2_ASAP7_75t_SL)
         1    5.4   41.7   66.1  751.2 v _52356_/Y (OR5x2_ASAP7_75t_SL)
         3    7.7   43.6   56.5  807.7 v _52359_/Y (OR3x2_ASAP7_75t_SL)
         1    1.0   11.4   29.8  837.6 v rebuffer25822/Y (BUFx3_ASAP7_75t_SL)
         1    0.9   13.8   24.8  862.4 v _65311_/Y (AO22x2_ASAP7_75t_SL)
         1    2.1   27.1   40.2  902.6 v _65315_/Y (OR4x1_ASAP7_75t_SL)
         1    1.3   21.3   39.6  942.2 v _65320_/Y (OR4x1_ASAP7_75t_SL)
         1    1.9   25.9   39.7  981.9 v _65321_/Y (OR4x1_ASAP7_75t_SL)
         1    0.7   11.7   24.2 1006.1 v _65322_/Y (OA21x2_ASAP7_75t_SL)
                    11.7    0.0 1006.2 v grant_handle[3]_reg/D (SDFHx1_ASAP7_75t_SL)

The placement density of the six-round row, the committed flow, from
``scripts/layout_picture.tcl``:

.. image:: loop_04_place.png

Tried and not kept:

- ``set_max_fanout 24`` before the placement stage's electrical repair:
  fanout buffers on top of the reset chain, worst slack -188.9 ps and
  negative slack -158,253 ps.
- ``repair_timing -repair_tns 100``: the same figures to the picosecond as
  without it.
- ``repair_design -buffer_gain``: deprecated in this OpenROAD (RSZ-0149),
  and the stage stopped with EST-0104.
- The granted queue's handle and number in a module of their own, kept
  through mapping, with six rounds from synthesis: the grant handle paths
  went from -53.8 to -35.3 ps, but the worst slack was -52.9 ps, at the
  offer output, with the credit write-back class at -49.7 ps over 755
  endpoints and a negative slack of -26,920 ps. The worst slack was worse
  than without the module, so it is not kept.

4. Open points
==============

- Placed setup slack: -50.8 ps against -50 ps, at the grant handle's
  select. A per-core handle select ahead of the cross-core select would
  shorten it, at about 16 times the select's cells; it was not tried.
- Loop slack: -24.2 ps at placement, against +40 ps kept for the change.
- The reset chain that global placement's repair builds is no longer on
  the worst paths, but it is still a chain.
- These figures are at placement. The RTL and flow of this record have not
  been taken through the clock tree and routing.
