Litija-PLM integration notes
============================

Litija-PLM is placed once for each four-channel DDR5 controller, three times
in the processor. It is a strip of 1,383.696 by 272.16 um (5.08 to 1) between
the controller to its south and the fabric home agents to its north. Inside
it, eight copies of the hardened channel partition ``plm_channel`` sit in a
row along the south edge, one in front of each subchannel's controller port,
and the top's logic and parity banks fill the northern part. The design
itself is described in the design plan, and what is seen at the ports in
*Litija-PLM interface*.

Hand-off
--------

The partition is routed, and its flow writes its views into its final
folder (``make handoff-plm_channel``). The top is placed and has its first
clock tree, but it is not routed, so none of its views exists yet.

===================================  ============  =========================  ====================
view                                 level         corners or modes           status
===================================  ============  =========================  ====================
abstract (LEF)                       partition                                built
timing model (Liberty)               partition     SS, TT and FF              built
GDS                                  partition                                built
netlist                              partition                                built
parasitics (SPEF)                    partition     SS, TT and FF              built
constraints (SDC)                    partition     ``func`` and ``shift``     built
GDS, with the partitions merged      top                                      not yet
netlist                              top                                      not yet
parasitics (SPEF)                    top           SS and FF                  not yet
constraints (SDC)                    top           ``func`` and ``shift``     written, not yet
                                                                              handed off
clock offset record                  both                                     no offsets yet
===================================  ============  =========================  ====================

Each timing model is written in a run of its own for its corner, from
the routed layout with its extracted wires and propagated clocks, and from
the ``func`` constraints without their driving cells, so that the level above
gives each input its real driver. The kit has one set of extraction rules, so
the three parasitics files hold the same wires. The top is already placed
with the partition's routed abstract and timing models.

Placement and pins
------------------

The block's long edges face its neighbours, and no signal pin sits on the
short edges.

==============  ========================================================
edge            pins
==============  ========================================================
south           ``chN_`` ports, ``chN_clk``, ``chN_rst_n`` and scan chains
                12 + 2N and 13 + 2N, each group in front of partition N
                (``u_channel0`` at the west end)
north, middle   ``fab_`` ports, ``core_clk``, ``core_rst_n``
north           ``scan_en`` and scan chains 0 to 11
==============  ========================================================

Partition N spans x = 6.48 + 172.8 N to x = 167.616 + 172.8 N. Each
controller should sit directly south of its partition so that its port wires
stay short, because the 440 ps channel port budget assumes it. The fabric's
port registers should sit near mid north for the same reason. The block
routes up to M7, and the chip may route over it from M8 up.

Clocks and resets
-----------------

=================  ======================  ==============================================
port               frequency               at the boundary
=================  ======================  ==============================================
``core_clk``       1.35 GHz                from the fabric's tree, mid north edge.
                                           Insertion inside the block is at most 640 ps
                                           and is reported in the timing model, so that
                                           the chip's tree can balance against it.
``chN_clk``        800 MHz                 from controller N, which times its port to
                                           this clock at the boundary. Asynchronous to
                                           ``core_clk`` and to the other channels.
                                           Insertion inside the block is at most 380 ps.
``core_rst_n``     asynchronous, low       synchronized inside the block
``chN_rst_n``      asynchronous, low       synchronized inside partition N
=================  ======================  ==============================================

Port delays are budgeted against the mean clock arrival at the block: 300 ps
of the cycle for the fabric ports and 440 ps for the controller ports, in mode
``func``. Each reset can be asserted alone, and the block then keeps the ports
behind it from taking transfers (see the Resets section of the interface
specification). A failed subchannel's controller may be held in reset, or its
clock stopped. Rebuild reads and writes to its lines need no controller and
go on.

Scan
----

The modes are ``func`` (``scan_en`` low) and ``shift`` (``scan_en`` high).
In ``shift`` the chip's clock controller drives ``scan_clk`` at 100 MHz on
every clock port, and the block has no clock mux of its own. There are 28
chains (``scan_in`` and ``scan_out`` 27 to 0), each inside one clock domain.
Chains 0 to 11 are clocked by ``core_clk``, and chains 12 + 2N and 13 + 2N by
``chN_clk``. Chains 0 to 5 pass through all eight partitions and are the
longest, about 16,000 flops each, so one load takes about 160 us.
Reset synchronizer flops are not in any chain.

Power
-----

The supply is VDD and VSS, reached through the top's M7 straps. Static IR
drop inside the block is held to 3% per rail, of which 1% is spent in the
partitions and 2% in the top. The chip's own drop down to the block's straps
comes on top of that. The twelve macros are counted at 38 mW together, and
the logic's power will be given from the workload run's activity once the
block is routed.

What the chip must guarantee
----------------------------

* Controller N is reset by the same ``chN_rst_n`` as partition N's channel
  side, and once its reset has ended it sends no response for any request
  that it took before the reset. After a channel reset the partition issues
  its lost reads again with the same tags, so it cannot tell a late answer
  from a new one.
* Each controller keeps the order of requests to one address. It may return
  reads of different addresses in any order, but returns the two beats of a
  read in order and never interleaves the beats of two reads.
* A controller answers only the reads that the block issued, with their tag.
  Its responses are never stalled, and the block reserves room for both
  beats before it issues a read.
* The sustained rate of one line write per two cycles is measured by the
  testbench against a controller model with a 40 ns read latency. That
  latency belongs to the testbench and is not a property of the block. A
  slower controller lowers the rate in proportion (see the design plan,
  section Throughput).
* Software flushes the block before a planned core reset, because the partial
  parity of open stripes is held in flops that the core reset clears.
* The fabric may hold ``fab_rd_ready`` low for any time. Rebuilds then stall,
  and writes go on.

Open items
----------

* The top is not routed, so the block's GDS, netlist, parasitics and timing
  are still to come. Its cell count is over the specification's ceiling
  (design plan, section Cells).
* The partition has one listed sign-off miss, setup at SS into the clock
  gate of its down-link registers (-56 ps), whose enable comes straight from
  the ``dn_valid`` port.
* The partition's timing model asks about 140 ps of hold at its ``ch_rsp``
  inputs against ``chN_clk`` at the block's port, which the controller's
  budget does not give. The partition has to meet hold there against the
  clock at its own pin.
* At the top's placement the ``chN_req`` outputs miss their budget by
  79.5 ps, inside the partition.
* Timed flat on the routed top (run ``litija_plm-route-3``), the
  ``core_clk`` insertion at the latest register of either level is 571.5 ps
  at SS, against 640 ps, and 396.6 ps at FF.
* No clock offsets exist yet, and the offset record is empty.
* IR drop and power have not been measured.
* The sustained workload gives 0.478 to 0.494 lines a cycle, below the
  target of 0.5 (design plan, section Throughput).
