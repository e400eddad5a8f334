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

Decision
--------

The link band is now 80 um tall (config.tcl), which makes the die 1,383.696
by 272.16 um (376,598 um2, a strip of 5.08 to 1), and global routing in the
flow holds back a quarter of each layer's tracks (``grt_layer_adjustment``),
so that its guides are ones that the detailed router can build. The band of
64 um still overflowed 3,841 tracks and was not taken. The project's own
floorplan check now holds the top to 49% utilization (44% placed, with its
12% of growth), in place of 58% for the old outline.

Not tried
---------

Links on M6 over the partitions, the plan's other remedy for an overflowing
cut, were not tried, as the taller band alone cleared the global routes.
