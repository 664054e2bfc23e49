====================================================================
Loop 06: insert lookups and the offer copy, measured to global route
====================================================================

1. Cause
========

On the slice of run record "Flow 10: slice pass with the router's patches
kept, route to pass 30" the worst paths run from the insert ports into
``post_held_reg`` (-58.0 ps at global route, -85.1 ps extracted) and from
that register to ``alloc_valid`` (-31.0 ps extracted). The insert ports fed
one 48-way queue decode, whose lines went to each queue's state and to
about 13 gates in every one of the 16 pickers, from x 46 to 104 um. That
fanout made the long nets on the path (49 fF), and synthesis placed the
decode 9 to 13 levels deep. The offer output lost about 80 ps to wire
between the free list and the west-edge pins.

2. Change
=========

The change is commit cf18b49 on branch ``link-post``, not merged:

- a lookup of its own (``slice_insert_lookup``) selects the tail and the
  post rules, formed from flops, by the insert's group and priority, with
  ``~insert_granted`` in the last gate;
- each picker decodes the insert itself for its insert hit;
- the need, nonzero and ready flags are prepared with and without an insert
  (``slice_insert_select``), ahead of the grant select;
- a kept copy of the held post drives only the offer select, which is one
  gate (``offer_idle & (offer_posted | ~post_held)``), since a posted offer
  implies an idle one; both facts are asserted.

3. Function
===========

``make test-model test-cases test-slice-params`` passed. The slice's
``signoff run --only lock,design,bench,mutants`` and the top's ``--only
lock,design,bench`` passed, the top's figures unchanged. A Yosys
equivalence of the whole slice proved 66,741 of 66,741 points with the old
free list in both, and a random co-simulation of the old and new lists and
free list ran one million cycles without a mismatch. Four mutants survive,
two of them (queue 10's prepared ``need_shifted`` bit and queue 35's count
outcome) gaps of the bench.

4. Timing
=========

The pass ran by make at four threads, against the reference of run record
"Flow 10" at eight. The results are given in the following table.

=======================  ==================  ========================
Run                      Placed WNS / TNS    Global route WNS / TNS
=======================  ==================  ========================
Reference                -28.9 / -54.2       -58.0 / -5,025.9
Lookup, shared decode    +1.2 / 0.0          -193.0 / -17,615.8
Lookup, own decodes      -9.0 / -13.0        -77.2 / -16,696.4
=======================  ==================  ========================

No run overflowed. Placed, the insert port paths left the list of
violators and the worst path was ``post_held_reg`` to ``alloc_valid[1]``
(-9.0 ps). At global route the worst paths became configuration reads
(``cfg_rdata[7]`` -77.2 ps, ``cfg_addr`` into the weight clock-gate enables
-57.5 ps), which the change does not touch, and the ``held_valid`` paths
through ``insert_granted`` read -45.7 ps. A fresh global route of each
final placement in a new session gave -24.1 ps (TNS -809.1) for the
reference and -77.9 ps (TNS -822.1) for the change. The flow's figure
after repair and reroute therefore differs from a fresh route of the same
placement by tens of ps (-58.0 against -24.1 ps for the reference), and
the cause has not been traced.

5. Not done
===========

The change was not routed in detail or extracted, so its effect on the
extracted -85.1 and -31.0 ps is not known, and it was not merged. The ECO
stage was not run on its netlist, whose pickers changed.
