=========================================================
Top 08: tree and global route on the derived floorplan
=========================================================

1. Run
======

The placed top of run C of run record "Top 07: floorplan derived from
routing demand" was taken through the committed tree and global-route
stages (``flow/cts.tcl`` and ``flow/global_route.tcl`` at commit a5a8570 with
the route settings of b9e7eb4, six threads). The stages were run by hand on
a copy of that placement, not by make: the slice views were the abstract of
commit 517f458 and the timing views of RTL 90a346e, as in Top 07, so the
timing figures are approximate. The top's RTL is that of a5a8570, before
the reset copies of commit 22e5ed1.

2. Results
==========

The tree stage took 4 minutes and the global-route stage 41 minutes, most
of it in hold repair on global-route parasitics.

.. code-block:: text

   u_slice0: feed of 7 buffers over 512.3 um, 0 over blocks
   Balance by branch on clk: 571 buffers added
   5_1_cts_before_repair: setup WNS -465.4 ps, TNS -162225.2 ps; hold WNS -110.2 ps, TNS -72651.2 ps
   [INFO RSZ-0032] Inserted 9755 hold buffers.
   5_1_cts: setup WNS -363.2 ps, TNS -77241.9 ps; hold WNS 10.0 ps, TNS 0.0 ps

With the stage's ten extra passes, global route ended with 73 overflow (65
on M6, in the north strip near x 340 um), and the stage stopped on it as it
now must. With 30 passes (commit ab80edc) it ended without overflow:

.. code-block:: text

   Total         10729449       2716170           25.32%             0 /  0 /  0
   5_2_global_route_before_repair: setup WNS -450.4 ps, TNS -123655.3 ps; hold WNS -147.5 ps, TNS -27624.0 ps
   [INFO RSZ-0046] Found 923 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   5_2_global_route: setup WNS -537.3 ps, TNS -146772.3 ps; hold WNS -102.1 ps, TNS -4078.4 ps

The tree, balanced on the placement's clock wire model, does not hold on
the global route. The worst hold path runs from ``pull00_valid`` into the
north steering copy's ``pull_accepted`` register, whose clock arrives at
691.9 ps at FF against 466.7 ps for the mean arrival that the port budget
counts from. The worst setup path starts at a configuration register whose
clock arrives at 962.7 ps at SS, against about 714 ps of insertion at the
tree stage of run record "Top 06: the top's own clock tree". Hold repair
inserted one buffer, since every other fix would have cost setup.

==================================  ==============  ==============
Figure                              tree stage      global route
==================================  ==============  ==============
setup WNS / TNS at SS (ps)          -363.2 / -77k   -537.3 / -147k
hold WNS at FF (ps)                 +10.0           -102.1
hold buffers                        9,755           +1
overflow                            -               0 (30 passes)
==================================  ==============  ==============

3. Open
=======

- The top's tree must be built to the routed clock wires: either the clock
  wire model of the tree stage is set from the global route of the clock
  nets, or the branches are balanced again on global-route parasitics. Not
  tried.
- No detailed route, extraction or sign-off was run on this floorplan, and
  the stages ran on approximate slice views and without make.
