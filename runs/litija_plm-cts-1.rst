litija_plm-cts-1: the first core_clk tree over both levels
=========================================================

The placed top of litija_plm-place-3 got its clock tree and a first repair by
``flow/litija_plm/cts.tcl``, with the SS and FF libraries and the partition's
SS and FF views loaded in one session. The twelve SRAM clock pins were taken
off the clock net before the tree was built. ``core_clk`` was then built from
its pin at mid north with LVT buffers, leaf clusters of at most 24 registers
within 40 um, and the builder's skew bounded to 80 ps so that it spends none on
the top's own paths. The partitions' ``core_clk`` pins count as sinks with the
insertion that their SS view gives (about 155 to 225 ps, by the clock's slew).
Each SRAM was then hung on the tree by a copy of the leaf buffer that stands
nearest its clock pin, fed from the same net. The constraints were read again
with the tree built, so that the port budgets count from its mean arrival,
and setup and hold were repaired at both corners with hold buffers capped at 6%
of the instances.

A first build that named only the root net left every branch behind a clock
gate without a tree (1,151 ps of skew and 3.6 ns of slew at the gated
registers). Building every clock net, as the script now does, cured that.

Clock tree
----------

Arrivals are at SS, the mean of the early and late arrival at each clock pin.

==================================================  ======================
figure                                              value
==================================================  ======================
clock buffers                                       1,880
top registers (23,884)                              554 to 640 ps, 90% from
                                                    561 to 576 ps
partitions' ``core_clk`` pins                       367 to 410 ps
partitions' registers, with the view's insertion    about 520 to 610 ps
SRAM clock pins                                     593 to 640 ps
largest clock slew at a register                    36 ps
==================================================  ======================

The skew across the levels, from the earliest partition register to the
latest top register, is about 120 ps, at the specification's limit. The
latest arrival at a partition's registers is 437 ps at the pin of
``u_channel1`` (late) plus 185 to 224 ps inside, 620 to 660 ps against the
limit of 640 ps. Insertion is therefore the tightest clock figure, as the plan
expected, and the trunk to the partitions needs to come down by some 30 ps.
The SRAMs' clocks arrive 27 to 73 ps after the median of the top's registers.
That is not an intentional offset. No offset was set, because the long paths
of litija_plm-place-3 are logic and wire of 160 to 240 ps, which no offset
within 100 ps closes.

Timing after repair
-------------------

==========================================  ====================================
figure                                      value
==========================================  ====================================
setup WNS, TNS at SS                        -123.3 ps, -228.3 ns
setup WNS at FF                             +73.6 ps
hold WNS, TNS at SS                         -111.5 ps, -227.8 ns
hold WNS at FF                              -89.0 ps
hold buffers                                8,123, 3.89% of the top's own
                                            17,888 um2 of cells (cap reached)
==========================================  ====================================

Of the 2,191 hold misses at SS, 2,180 are the partitions' ``ch_rsp`` input
pins. The partition's view asks for 140 ps of hold there against
``chN_clk``, because its channel registers sit behind its own ``ch_clk`` tree,
while the top's channel ports have no register of their own, so their budgets
count from the ideal ``chN_clk`` at the port::

    u_channel7/ch_rsp_data[229] (plm_channel)  140.42   29.01 -111.41 (VIOLATED)

About 1,260 hold buffers went into the south band and the channels on these
inputs without closing them. The partition has to meet hold at its channel
inputs against the clock at its own ``ch_clk`` pin, not against its registers'
mean arrival, or the top has to add about 110 ps on each of some 2,300 inputs.
The top's own hold misses are three, the worst -24.4 ps at
``u_fabric_port.in_data[31]``.

Not checked
-----------

The tree has placement parasitics only. Skew and insertion rest on the
partition's routed SS view and were not timed flat through the partition's
netlist. The SRAMs have a typical-only view.
