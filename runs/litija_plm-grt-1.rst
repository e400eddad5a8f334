litija_plm-grt-1: global route after the first tree
===================================================

The clock tree of litija_plm-cts-1 was routed globally by
``flow/litija_plm/grt.tcl`` and repaired on the routes' parasitics at SS and
FF, with the routes of changed nets redone. The run finished, but it made the
layout worse, and it decided two things: the tree must be judged on global
routes before any repair, and the repair of the routed design needs a
different setting at the top.

What the routes showed
----------------------

The first global route overflowed on 1,258 gcell edges and needed 50 extra
passes to come down to 4 (3 on M4, 1 on M6). Before any repair, timing on the
routes' parasitics was far from that on the placement's estimates:

==========================================  ==============  ==============
figure (SS)                                 placement       global route
                                            estimate        before repair
==========================================  ==============  ==============
setup WNS                                   -123.3 ps       -949.4 ps
hold WNS                                    -111.5 ps       -234.5 ps
top registers' clock, median (mean of       567 ps          665 ps
early and late)
top registers' clock, 95th percentile       576 ps          744 ps
top registers' clock, latest                640 ps          963 ps
partitions' ``core_clk`` pins, latest       437 ps          564 ps
(late)
==========================================  ==============  ==============

The tree came out about 100 ps slower on its routes than placement estimated,
and its gated branches much more. The worst setup path runs into the clock
gates of the recompute queue (``u_sequencer.g_fix[N].u_gate``), whose 56
entries the placer spread out, and the worst hold path into a register behind
one of them, clocked 370 ps after its launching register::

    u_sequencer.g_fix[20].entry_stripe[11]/CLK      605.7 (clock)
    u_sequencer.g_fix[11].entry_stripe[11]/CLK      975.2 (clock)
    slack (VIOLATED)                                -234.5

With the partitions' own tree (155 to 225 ps) on top of their pins, the
insertion at the partitions' registers reaches about 760 ps, against the
limit of 640 ps.

What the repair did
-------------------

``repair_design`` on the routes inserted 58,233 buffers in 46,653 nets and
resized 32,969 cells. The router counted 36,186 nets into or over the
partitions that it wanted to switch faster, which no limit of the
specification asks for. Setup repair then took WNS from -923 to -338 ps, and
the hold repair that followed reached its cap.

==========================================  ==============  ==============
figure                                      after the tree  after global
                                                            route
==========================================  ==============  ==============
setup WNS, TNS at SS                        -123.3, -228 ns -635.8, -932 ns
setup WNS at FF                             +73.6           -105.7
hold WNS at SS, FF                          -111.5, -89.0   -131.0, -138.9
hold buffers, share of the top's cells      8,123, 3.89%    18,820, 6.82%
top's own cell area                         17,888 um2      22,373 um2
global-route overflow                       n/a             4 edges
==========================================  ==============  ==============

Next
----

* Judge the tree on global routes before repair, and build its trunk on M6
  and M7, so that the insertion at the partitions' registers comes under
  640 ps and the gated branches keep to the rest of the tree.
* Turn off the router's buffering of nets over the partitions for slew that
  no limit asks for. It needs a setting of the layout tool's own, which
  belongs with the tool's hooks.
* Close the long paths of litija_plm-place-3 in the RTL first: the repair
  here spent most of its buffers on them.

Not checked
-----------

No detailed routing, extraction or sign-off timing. The hold share stands
just under the 7% limit, and setup is far from the target, so the layout was
not carried further.
