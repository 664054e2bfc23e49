=====================================================
Top 01: the top's own paths at placement
=====================================================

1. Cause
========

The first placement of the top at G = 12 (commit 8aa0644) reported a worst
slack of -1,308.6 ps and a TNS of -846,308 ps at the slow corner. Most of the
worst paths run through the slice views, which carry the slice's own failing
paths. The top's own paths were therefore timed again with every slice view
held to its port budgets: each output leaves the slice 180 ps after the
clock, and each input must arrive by its input delay in the slice's
constraints (140 ps for the requests, 220 ps for inserts, releases and reset,
400 ps for the register bus, 450 ps for ``alloc_take``). OpenSTA did this on
the placed database with ``set_assigned_delay`` on the views' clock-to-output
arcs and ``set_assigned_check`` on their setup arcs, with placement
parasitics, the 5% derate and 30 ps of setup uncertainty.

Held to the budgets, the top's own paths missed by up to 1,325 ps, with a
TNS of -827,958 ps over 5,904 endpoints. Four structures caused it:

* The return select compared each slice's returned core number at every
  port, so one flop per slice drove 2,048 select gates over both strips
  (-344 ps into ``grant00_descriptor``).
* The register read took ``cfg_rdata[target_slice]`` straight into
  ``acknowledge_rdata`` in the east block, across the die from the western
  slices (-892 ps).
* Steering took each core's grant and pending count through an adder and
  two compares before the request logic, and the placer kept the whole of it
  in the north strip, so the south slices' requests left from the wrong side
  of the cluster (-671 ps into ``req_repeat``).
* The write queue of each eastern slice was placed next to the input buffer
  in the west block, because its count fed the dispatch decision there. The
  offer, take and bank read paths then crossed the die three times::

    Startpoint: u_slice3 (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_slice3 (rising edge-triggered flip-flop clocked by clk)
       615.6  203.9  609.3 v wire29662/A (BUFx16f_ASAP7_75t_R)
       531.9  175.1 1272.0 ^ wire29508/A (BUFx16f_ASAP7_75t_R)
                            -1325.0   slack (VIOLATED)

A further cause lies in the flow. ``repair_design`` places repeaters on
cluster-crossing nets over the slices, and ``place.tcl`` moves them to the
cluster's edge before legalization, so a long net keeps a repeater at each
end and an unbuffered span between (615 ps of slew above).

2. Change
=========

None of the changes moves a cycle of the specification.

* Return: a flop per slice and port, set from the read stage's core number,
  replaces the compare at the port, so each port's select has its own bit.
  The latency stays 6.
* Registers: the slice read data is taken beside each slice in every cycle,
  cleared unless that slice is being read, and ``acknowledge_rdata`` is the
  OR of the four one cycle later (state ``COLLECT``). A register read takes
  one ``clk`` cycle more. The access fields go to each slice from a copy of
  their own, loaded only for an access to that slice. ``DROPPED`` counts from
  a registered drop count.
* Steering: the state and requests of each core are built twice, one copy
  for the north slices and one for the south ones, with ``keep`` so that
  synthesis does not merge them. Both outcomes of the grant are compared
  from the registers, and the grant only selects.
* Dispatch: a copy of each write queue's count is kept beside dispatch, so
  room no longer waits on the far end block. The entry data select uses the
  event's offer, and the push only enables the entry's clock gate.

A reset register per top unit was also tried (run D). Its return-unit copy
landed away from the port registers (-631 ps), so it was taken out again.

3. Results
==========

Each run used ``make top-place`` on a private checkout of commit 8aa0644 with
the placed slice views of that commit, at the RTL state named in the first
column. Slacks are at the slow corner with placement parasitics. "Own" is
the top's own paths with the slice views held to their budgets; "flow" is
``place_timing.txt``. Cells exclude tap cells, and the area is that of the
standard cells.

=========================================  =========  ==========  ==========  ==========  ======  ========
RTL state                                  Own worst  Own TNS     Flow worst  Flow TNS    Cells   Area
                                           (ps)       (ps)        (ps)        (ps)                (um2)
=========================================  =========  ==========  ==========  ==========  ======  ========
A: 8aa0644                                 -1,325.0   -827,958    -1,308.6    -846,308    44,990  6,722
B: return, registers, steering             -1,496.3   -160,371    -1,475.1    -174,984    46,942  6,957
C: B and dispatch, access copies           -1,237.0   -137,084    -1,237.0    -163,860    48,448  7,192
D: C, read select, reset per unit          -924.0     -148,799    -924.0      -176,717    46,895  6,986
E: C and read select                       -847.0     -161,993    -850.4      -196,430    48,350  7,183
=========================================  =========  ==========  ==========  ==========  ======  ========

The worst own path of B was the offer-to-take loop of slice 3 (-1,496 ps),
which moved with the placement of its write queue. C removed it, and its
worst was the register read select (-1,237 ps, ``target_slice`` to
``slice_rdata``), which D and E took beside the slices.

E is the state kept in the repository. Its worst own path runs from
``grant_core`` of a far slice through steering into a request register
(-847 ps). From C to E the worst path moves between steering, dispatch and
the write queues, and the TNS varies by about 15% from run to run, because
the placer puts the write queues and the steering copies in a different end
block or strip each time.

Three flow measures were tried on these databases without changing the
flow's files. The following table gives their figures.

===============================================  ===============  =========  ==========  ==========
Measure                                          Applied to       Time       Own worst   Own TNS
                                                                             (ps)        (ps)
===============================================  ===============  =========  ==========  ==========
``repair_timing -setup``, then legalization      placed A         510 s      -1,077.6    -801,033
``repair_design`` again after legalization       placed D         23 s       -839.7      -137,514
write queues, dispatch counts and request        E, placed anew   seconds    -1,244.7    -1,217,405
registers seeded FIRM before global placement
===============================================  ===============  =========  ==========  ==========

``repair_timing -setup`` took 8.5 minutes at the top and gained 3% of TNS,
since the misses are set by distance. At the slice, on its placed database
of 8aa0644, it ran 24 minutes without finishing and had reached a worst of
-365.6 ps from -628.8 ps (its own estimate before legalization). A second
``repair_design`` after the blockage move costs seconds and mends part of
the unbuffered spans.

Seeding placed each write queue's registers in the logic channel of its
end block and each request register beside its slice pin. The insert,
offer, take and request-to-pin paths then met their budgets, but dispatch
failed over 2,446 endpoints, since both events' 128-bit buses now cross the
die to the eastern write queues with one repeater at each end of the
cluster. The worst of them, with its repeaters' locations in um::

    Startpoint: u_enqueue.buffer_head_reg
    Endpoint: u_enqueue.g_write_queue[3].u_write_queue.count[2]_reg
       436.5  wire33603/Y   (55, 141)
       726.6  wire33602/Y   (212, 31)
       959.0  place24219/Y  (365, 143)
                            -1660.8   slack (VIOLATED)

The same second ``repair_design`` on E took 24 s and moved the flow's worst
slack from -850.4 ps to -821.6 ps. The placement regions of the global placer
were tried as well. With the slices and banks fixed in the core it counted
their area in every region and stopped (``GPL-0301`` with the regions over
the end blocks and strips, ``GPL-0304`` with smaller ones).

4. Testbench
============

``bash tb/run.sh`` passed every run after each change, and the grant trace
matched the reference model cycle for cycle: sustained 6,000 deliveries over
3,300 cycles, backlog 2,048 over 1,604, concentrated 899 over 1,000, stream
400 over 640, starve 300 over 360, newround 237 over 1,140, mixed 1,715 over
1,800 and latency 32 over 464. The register run passed with the longer read.
With the slice RTL and testbench of the repository at ed8192e in place of
8aa0644's, every run passed as well, the mixed run with 4,170
deliveries matched over 4,200 cycles.

5. Open points
==============

The target of -50 ps is not met. What is left, in the order of its size:

* the dispatch loop and the write queue paths, which depend on where the
  placer puts each write queue (section 3);
* the grants and summaries from the far slices into steering and the
  request registers (-847 ps in E), which need each strip copy placed on
  its own side;
* insert registers far from their slice pins (-609 ps in E);
* ``port_reset_n`` from the east block into the port valid registers of
  both strips (-396 ps in E) and the register bus copies (-362 ps in E);
* scan paths at 1 GHz through the top's chain segments (``scan_in`` to the
  first top flop, -161 ps in E, and a slice's ``scan_out`` to the next
  slice's ``scan_in``, -190 ps), set by the chain order of the flow.

Paths whose slack is set by the slice views' internal arcs are not counted
above. In E they are the request pins (``req_valid`` -753.7 ps against the
view and -449.7 ps against the budget, ``req_repeat`` -381.4 ps against
-73.0 ps), the insert pins (-696.1 ps against -608.7 ps) and
``release_valid`` (-79.3 ps against the view, met against the budget).
Nothing was timed after clock tree synthesis, and hold was not checked.
The runs used the flow of 8aa0644, without the setup repair that the
placement stage has run since.
