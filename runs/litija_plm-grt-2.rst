litija_plm-grt-2: repair and clock settings tried on the placement of place-3
=============================================================================

Before the new RTL arrived, we took the placed top of litija_plm-place-3 through
the clock tree and global route again with three changes to the flow, to see
what each buys on the same netlist. The partition's views were those of its
routed layout of the same outline.

Cause and fix
-------------

The layout tool buffers nets into and over hardened blocks against switching
neighbours even when the flow does not aim at sign-off's crosstalk figures.
That was the 36,186 nets "into or over blocks that need sharper edges" of
litija_plm-grt-1. No limit of the specification asks for it, so the top's
layout hook in tools/ now turns those cures off for every stage. Slew and
capacitance are still repaired to the Liberty limits, as the SDC sets none of
its own.

The clock tree was about 100 ps slower on its global routes than on the
placement's estimate on M5. The long clock nets, those that drive no register
or SRAM, are now held to M6 and M7 and the clock is estimated on M6. The tree
is then evened out on the global routes, within the builder's skew bound of
80 ps, before any data path is repaired.

Hold repair used to spend its whole budget on the partitions' ``ch_rsp``
inputs, which come straight from the top's ports and whose hold the partition
has to meet. Hold repair now passes over those pins and repairs only misses
(no margin at ends that meet). This part came in after the run below, so its
hold figures still include those buffers.

Results
-------

======================================================  ==============  ==============
figure (SS unless marked)                               litija_plm-     this run
                                                        grt-1
======================================================  ==============  ==============
buffers added by the slew and load repair on routes     58,233          1,534
nets that this repair changed                           46,653          1,519
setup WNS on global routes before repair                -949.4 ps       -633.7 ps
partitions' ``core_clk`` pins, late, on routes          up to 564 ps    450 to 527 ps
latest top register's clock on routes                   963 ps          1,000 ps
setup WNS, TNS after repair                             -635.8 ps,      -843.1 ps,
                                                        -932 ns         -515 ns
setup WNS at FF after repair                            -105.7 ps       -219.5 ps
hold WNS after repair                                   -131.0 ps       -123.0 ps
top's own cell area                                     22,373 um2      18,974 um2
global-route overflow after repair                      4 edges         5 edges
======================================================  ==============  ==============

The cures are gone: the repair on the routes now touches 1,519 nets, where it
touched 46,653, and the top's cell area fell by 3,400 um2. The thick trunk cut
the partitions' clock arrival on the routes by some 40 ps, but it still lands
60 to 90 ps later than the estimate. Setup got worse, and the clock is why.

A gated branch of the recompute queue came out late on the routes. The gate
``u_sequencer.g_fix[42].u_gate`` stands beside the hub, where the routes are
at 145 to 164% of the tracks, and the short net from the gate to its four
leaf buffers was held to M6 and M7 with the trunk. The router reported a slew
of 845 ps there::

    [WARNING CTS-0915] 1 clock net(s) may not reach the rails within a pulse ...
    The worst is at _026845_: slews of 845 and 823 ps, a pulse of 359 ps.

Its registers are then clocked at about 1,000 ps against 480 ps at the gates
that they feed, and the worst setup path (-843 ps) and most of the 471 ps of
skew come from that branch. Evening the tree out took the skew from 451 to
400 ps and then stopped, over its bound. The flow now keeps nets shorter than
80 um off the trunk's layers.

Not checked
-----------

No detailed routing. The buffering change was judged by the repair's own
counts and the clock change by global-route estimates only. The shorter
trunk list and the narrower hold repair were not run on this placement. They
go into the next run on the new RTL.
