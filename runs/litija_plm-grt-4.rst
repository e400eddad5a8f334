litija_plm-grt-4: SLVT clock tree on the newest RTL, to global route
=====================================================================

The top's RTL of commit 3582704 (the lock table's next state formed without
the lookup, and three more fabric port changes) was synthesized and taken
from the floorplan to global route with ``make grt-litija_plm``. Against
litija_plm-grt-3 the flow has two changes. The clock tree is built from SLVT
buffers and the repairs may use SLVT cells, as the partition's flow does.
After the first repair on the global routes, setup is repaired once more on
the rerouted nets. We stopped at global route again: setup at SS misses by
605 ps, so detailed routing was not started.

Results by stage
----------------

==========================================  ==============  ==============
figure                                      litija_plm-     this run
                                            grt-3
==========================================  ==============  ==============
cells after synthesis, the top's own        81,098          81,356
placed WNS at SS, ``core_clk``              -248.9 ps       -129.8 ps
placed TNS at SS                            -202.0 ns       -174.1 ns
placed WNS at FF, setup and hold            +67.4, +4.3 ps  +69.1, +2.1 ps
after the tree, WNS at SS, ``core_clk``     -67.9 ps        -56.6 ps
after the tree, WNS at FF                   +65.8 ps        +69.3 ps
after the tree, hold buffers                3,462, 1.72%    3,209, 1.58%
global route, WNS at SS before repair       -295.2 ps       -555.6 ps
global route, WNS at SS, ``core_clk``       -131.9 ps       -604.8 ps
global route, WNS at FF                     +64.9 ps        -266.3 ps
global route, the top's own hold at SS      -4.0 ps         -26.6 ps
global route, hold buffers                  5,977, 2.78%    5,280, 2.48%
global route, SLVT share of cells           0%              20.7%
global route, top's own cell area           18,214 um2      17,847 um2
global-route overflow after repair          0 edges         0 edges
==========================================  ==============  ==============

The ``chN_req`` outputs miss by 104 ps at every stage through the partition's
own arc. The partitions' channel inputs miss hold by 135 ps at SS and 103 ps at
FF, which the partition has to meet at its pins.

Clock tree
----------

Arrivals are at SS, the mean of the early and late arrival at each pin.

==================================================  ==============  ==============
figure                                              LVT tree,       SLVT tree,
                                                    litija_plm-     this run
                                                    cts-2
==================================================  ==============  ==============
top registers and clock gates, all                  427 to 594 ps   401 to 561 ps
the same, 90% of them                               566 to 582 ps   520 to 531 ps
partitions' ``core_clk`` pins, latest (late)        446 ps          396 ps
SRAM clock pins                                     595 to 619 ps   549 to 581 ps
partitions' pins on the global routes (late)        504 to 537 ps   443 to 494 ps
top registers and gates on the routes, 90%          635 to 668 ps   582 to 614 ps
==================================================  ==============  ==============

The SLVT tree gives the partitions' clock 50 ps earlier on placement
estimates, which puts their registers at about 550 to 620 ps, inside the
insertion limit of 640 ps. On the global routes the pins come 50 to 100 ps
later again, and the partition's registers reach about 650 to 720 ps.

What went wrong on the routes
-----------------------------

The recompute queue's gated branches beside the hub decide the result. The
gate ``u_sequencer.g_fix[28].u_gate`` stands at (625, 219) um, west of the
hub, where the routes use up to 147% of the tracks. Its output net spans 45 um
to four leaf buffers, and the router gave it a slew of 429 ps::

    [WARNING CTS-0915] 1 clock net(s) may not reach the rails within a pulse ...
    The worst is at _026957_: slews of 429 and 419 ps, a pulse of 343 ps.

Its registers are clocked at 785 ps, and the paths of the recompute queue's
FIX compare, which end at the other gates' enables and at the sequencer's
lookup copies, then miss by 440 to 605 ps. Evening the tree out took the
tool's skew estimate from 262 to 206 ps and no further. Of the 19 worst
endpoints, 11 are ``g_fix[N].u_gate`` enables and 8 are ``look_stripe_copy``
bits.

Two tries did not help. A bound on the wire length of every clock net, which
should have the router take the clock first, left the global routes exactly
as they were (-555.6 ps before repair), and ended at -676.2 ps after repair.
It was taken out of the flow. The second setup repair on the routes took the
worst end of the previous RTL's run from -623.7 to -449.4 ps, so it stays,
but on this RTL the result is still -604.8 ps.

A third try let the clock use M2 and M3 as well, on the same tree. The gate's
net then routed without the slew warning, and setup before repair came to
-451.2 ps, but after repair the lookup copies still missed by 561 ps and a
scan input of the lock table missed hold by 355 ps. The clock keeps to M4 and
up.

The same branches were late in litija_plm-grt-1 and litija_plm-grt-2, so the
cause is the placement of the recompute queue's 56 gates and their registers
around the crowded west side of the hub, more than the tree's cells. The
gates' enables also start each cycle some 150 ps behind their registers,
which makes these paths the first to fail whenever the branch comes late.

Not checked
-----------

No detailed routing, extraction, GDS or sign-off timing. Insertion and skew across the levels rest on the
partition's routed SS view and were not timed flat. The SRAMs have a
typical-only view.
