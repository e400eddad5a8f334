litija_plm-grt-3: global route of the third timing round
=========================================================

The tree of litija_plm-cts-2 was routed globally, evened out on its routes
within the builder's skew bound, and repaired at SS and FF on the routes'
parasitics with the routes of changed nets redone. We stopped here and did
not start detailed routing, because setup at SS still misses by 132 ps, well
beyond the 50 ps that detailed routing would need to start from.

Results
-------

==========================================  ==============  ==============
figure                                      litija_plm-     this run
                                            grt-1
==========================================  ==============  ==============
setup WNS at SS before repair               -949.4 ps       -295.2 ps
buffers added by the slew and load repair   58,233          1,366
setup WNS at SS, ``core_clk``               -635.8 ps       -131.9 ps
setup WNS at SS, ``chN_req`` outputs        n/a             -112.0 ps
setup TNS at SS                             -932.3 ns       -230.7 ns
setup WNS at FF                             -105.7 ps       +64.9 ps
hold WNS at SS, the top's own paths         n/a             -4.0 ps
hold WNS at SS, partitions' channel inputs  -131.0 ps       -138.8 ps
hold WNS at FF, channel inputs              -138.9 ps       -103.9 ps
hold buffers, share of the top's cells      18,820, 6.82%   5,977, 2.78%
top's own cell area                         22,373 um2      18,214 um2
global-route overflow after repair          4 edges         0 edges
==========================================  ==============  ==============

The layout tool's estimate of the tree's skew on the routes fell from 178 to
133 ps in two rounds of evening out, and then stopped, over its bound of 80
ps. Of the top's own hold, two scan inputs in the lock table miss by 4.0 and
2.8 ps. The rest of the hold misses are the partitions' channel inputs,
which the repair passes over (litija_plm-cts-2).

Clock on the routes
-------------------

Arrivals are at SS after repair, the mean of the early and late arrival.

==================================================  ==============  ==============
figure                                              placement       global route
                                                    estimate
==================================================  ==============  ==============
top registers and clock gates, all                  427 to 594 ps   489 to 733 ps
the same, 90% of them                               566 to 582 ps   635 to 668 ps
partitions' ``core_clk`` pins, latest (late)        446 ps          537 ps
SRAM clock pins                                     595 to 619 ps   678 to 729 ps
==================================================  ==============  ==============

The trunk on M6 and M7 took some 40 ps off the partitions' pins on routes
(litija_plm-grt-2), but the tree still lands about 70 to 90 ps later than
the estimate. With 155 to 225 ps inside the partition, its registers see up
to about 760 ps, against the insertion limit of 640 ps. The route guides
show that the upper levels of the tree still run a good part of their length
on M4 and M5, so the layer rule is not kept throughout.

Worst paths at SS
-----------------

================================================================  =========  ========
endpoints, among the 19 worst of ``core_clk``                     count      worst
================================================================  =========  ========
recompute queue's clock gates, ``g_fix[N].u_gate`` enable         6          -131.9
sequencer lookup copies ``look_stripe_copy``, ``look_bit_copy``   10         -124.0
bank 0 ``pass_data``                                              1          -121.9
down crossbar ``dn_data``                                         2          -115.0
================================================================  =========  ========

The ``chN_req`` outputs miss by 112.0 ps in every partition, through the
partition's own arc from ``core_clk``.

The worst path ends at a clock gate's enable. The gate takes its clock at
533 ps, about 155 ps before the register that launches the enable::

    u_sequencer.fix_in_stripe[7]$_DFF_P_/CLK               687.2 (clock)
    u_sequencer.g_fix[1].u_gate.u_cell/ENA                1339.6
    u_sequencer.g_fix[1].u_gate.u_cell/CLK                 532.6 (clock, next edge)
    library setup time                                     -91.3
    slack (VIOLATED)                                      -131.9

A gate that sits at the root of its branch is always clocked that much
earlier than the registers it feeds, so this enable has to come from a
register without logic behind it, or its gate has to move to the leaves.
Both are changes in the RTL.

Not checked
-----------

No detailed routing, extraction, GDS or sign-off timing. The figures rest on
global-route estimates, the partition's routed views and the SRAMs'
typical-only Liberty. Insertion across levels was not timed flat through the
partition's netlist.
