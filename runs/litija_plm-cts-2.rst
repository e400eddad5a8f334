litija_plm-cts-2: the core_clk tree on the placement of place-4
===============================================================

The placed top of litija_plm-place-4 got its clock tree and a repair at SS and
FF, as in litija_plm-cts-1, with three changes. Clock nets are estimated on
M6. After the tree is built, every clock net that drives no register or SRAM
and spans 80 um or more (518 nets in the trial on place-3) is held to M6 and
M7 for the routers. Hold repair now mends only the ends that miss, and passes
over the partitions' ``ch_rsp`` and ``ch_req_ready`` pins, which take the
top's channel ports straight and whose hold the partition has to meet.

Clock tree
----------

Arrivals are at SS on placement estimates, the mean of the early and late
arrival at each clock pin.

==================================================  ==============  ==============
figure                                              litija_plm-     this run
                                                    cts-1
==================================================  ==============  ==============
top registers and clock gates, all                  554 to 640 ps   427 to 594 ps
the same, 90% of them                               561 to 576 ps   566 to 582 ps
partitions' ``core_clk`` pins, latest (late)        437 ps          446 ps
SRAM clock pins                                     593 to 640 ps   595 to 619 ps
largest clock slew at a register                    36 ps           36 ps
==================================================  ==============  ==============

Insertion is still the tightest clock figure. The latest arrival at a
partition's pin is 446 ps, and the partition's own tree adds 155 to 225 ps,
so its registers see up to about 670 ps against the limit of 640 ps. The
builder's skew bound of 80 ps held within the top, apart from the clock gates,
which it clocks up to 167 ps ahead of their last register (CTS-0927).

Timing after repair
-------------------

==========================================  ==============  ==============
figure                                      litija_plm-     this run
                                            cts-1
==========================================  ==============  ==============
setup WNS at SS, ``core_clk``               -123.3 ps       -67.9 ps
setup WNS at SS, ``chN_req`` outputs        -79.5 ps        -110.6 ps
setup TNS at SS                             -228.3 ns       -193.3 ns
setup WNS at FF                             +73.6 ps        +65.8 ps
hold WNS at SS, the top's own paths         -24.4 ps        +0.02 ps
hold WNS at SS, partitions' channel inputs  -111.5 ps       -138.4 ps
hold WNS at FF, channel inputs              -89.0 ps        -104.0 ps
hold buffers, share of the top's cells      8,123, 3.89%    3,462, 1.72%
top's own cell area                         17,888 um2      17,090 um2
==========================================  ==============  ==============

The ``locks_in_use`` count of litija_plm-place-4 closed in the repair, which
rebuilt its adder tree. The worst ``core_clk`` path is now a lookup copy in
the sequencer, which loses 99 ps to the tree (launch at 616 ps, capture at
517 ps)::

    u_sequencer.look_stripe_copy[3][3]$_DFF_P_/CLK   616.2 (clock)
    ...
    u_sequencer.look_stripe_copy[3][1]$_DFF_P_/D     1321.7
    slack (VIOLATED)                                 -67.9

The partitions' channel inputs now ask 138 ps of hold against ``chN_clk``,
more than the 111 ps of the earlier view, and the top has no register on that
path to pay for it. The partition has to meet that hold at its own pins.

Not checked
-----------

Placement parasitics only. Skew and insertion rest on the partition's routed
SS view and were not timed flat through its netlist. The SRAMs have a
typical-only view.
