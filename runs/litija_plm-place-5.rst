litija_plm-place-5: a taller link band for the routing of the hub
=================================================================

The first routed top (litija_plm-route-1) stopped with 6,486 detailed-routing
violations in the hub and the link band, although its global routing had
reported no overflow. Its global routing held back none of the tracks, while
the kit's own flow holds back a quarter of each layer for vias and end-of-line
rules. This run measured the same placements with a quarter held back, then
placed the top on two taller floorplans, at commit 8eb0882 (RTL of commit
9d54d13, the partition's views of plm_channel-signoff-4) with only the link
band's height changed.

Each placement was routed globally with ``set_global_routing_layer_adjustment
M2-M7 0.25`` and ``-allow_congestion``, and the overflow of the router's final
congestion report is given in tracks summed over gcell edges. The figures come
from scratch folders of this run, not from the committed flow's stages.

======================================  ===========  ===========  ===========
figure                                  band 38 um   band 64 um   band 80 um
======================================  ===========  ===========  ===========
die height                              230.04 um    256.23 um    272.16 um
core utilization after placement        52%          46%          44%
WNS after placement (estimated)         -219.3 ps    -198.5 ps    -198.6 ps
TNS after placement                     -595.7 ns    -412.0 ns    -463.4 ns
overflow, M2                            2,570        1,058        47
overflow, M4                            3,720        1,744        225
overflow, M6                            22,801       1,029        21
overflow, all layers                    30,894       3,841        293
======================================  ===========  ===========  ===========

With the 38 um band, the overflow lay in two columns, x = 600 to 650 um and
x = 750 to 900 um, from the partitions' north edge (y = 100 um) to the north
edge of the die: the walls of SRAMs beside the hub block M4, so every wire
between the hub and the west or east half crosses there on M6 or under the
SRAMs in the band. The same placement after its clock tree overflowed 41,508
tracks. The wings outside the bank row stayed empty at every height.

Two more placements kept the plan's height closer by widening instead: the
bank logic columns from 56 to 80 um and the fabric column from 136 to 200 um,
which the empty wings of the top region leave room for.

======================================  ==================  ==================
figure                                  band 38 um, wider   band 56 um, wider
======================================  ==================  ==================
die height                              230.04 um           248.04 um
WNS after placement (estimated)         -198.6 ps           -199.4 ps
overflow, M2                            1,299               186
overflow, M4                            1,756               470
overflow, M6                            12,760              1,893
overflow, all layers                    16,524              2,553
======================================  ==================  ==================

Widening halves the overflow at the plan's height, but the walls of SRAMs
beside the hub stay, and only the band's height adds M4 tracks across them.

Decision
--------

The link band is now 80 um tall (config.tcl), which makes the die 1,383.696
by 272.16 um (376,598 um2, a strip of 5.08 to 1), and global routing in the
flow holds back a quarter of each layer's tracks (``grt_layer_adjustment``),
so that its guides are ones that the detailed router can build. The band of
64 um still overflowed 3,841 tracks and was not taken. The strip is now 5.08
to 1, short of the requirement's 6 to 1. The project's own
floorplan check now holds the top to 49% utilization (44% placed, with its
12% of growth), in place of 58% for the old outline.

Not tried
---------

Links on M6 over the partitions, the plan's other remedy for an overflowing
cut, were not tried, as the taller band alone cleared the global routes.
