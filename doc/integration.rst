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

Both levels are routed to GDS at full size, and each level's flow writes its
views into its final folder (``make handoff-plm_channel`` and ``make
handoff-litija_plm``). The top's GDS holds the partitions' own layout. The
partition is signed off (run ``plm_channel-signoff-12``, setup +6.3 ps at SS
and hold +1.2 ps at FF), and the top is not (see Open items). Neither level
has an intentional clock offset, so the offset record lists none, and flat
timing of both levels reads that record at SS.

===================================  ============  =========================  ====================
view                                 level         corners or modes           status
===================================  ============  =========================  ====================
abstract (LEF)                       partition                                built
timing model (Liberty)               partition     SS, TT and FF              built
GDS                                  partition                                built
netlist                              partition                                built
parasitics (SPEF)                    partition     SS, TT and FF              built
constraints (SDC)                    partition     ``func`` and ``shift``     built
abstract (LEF)                       top                                      built
timing model (Liberty)               top           SS, TT and FF              built
GDS, with the partitions merged      top                                      built
netlist                              top                                      built
parasitics (SPEF)                    top           one file for every corner  built
constraints (SDC)                    top           ``func`` and ``shift``     built
clock offset record                  both                                     no offsets
===================================  ============  =========================  ====================

Each timing model is written in a session of its own for its corner, from
the routed layout with its extracted wires and propagated clocks, and from
the ``func`` constraints without their driving cells, so that the level above
gives each input its real driver. The kit has one set of extraction rules, so
the partition's three parasitics files hold the same wires, and the top hands
off a single file. The top's file and its timing models come from the
extraction that its sign-off, its hold ECO and flat timing use (OpenROAD's
extractor with the kit's via resistances and coupling capacitance). The top
is placed and routed with the partition's routed abstract and timing models.

The top's timing model gives ``core_clk`` an insertion of about 554 ps at SS,
452 ps at TT and 399 ps at FF, and each ``chN_clk`` about 226, 179 and 155 ps
(its clock tree arcs at a sharp input edge). The model leaves out the
exceptions that name their end points, so the ``chN_req`` outputs carry
``core_clk`` arcs beside their ``chN_clk`` ones. The handed-off constraints
bound those paths to one ``core_clk`` period without a hold check.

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
``chN_clk``        800 MHz                 from controller N. Asynchronous to
                                           ``core_clk`` and to the other channels.
                                           Insertion inside the block is at most 380 ps.
``core_rst_n``     asynchronous, low       synchronized inside the block
``chN_rst_n``      asynchronous, low       synchronized inside partition N
=================  ======================  ==============================================

Port delays are budgeted in mode ``func``. The fabric ports get 300 ps of the
cycle outside the block, counted from the mean arrival of ``core_clk`` at the
block's registers. The controller ports get 440 ps, and controller N times
its port against ``chN_clk`` as it reaches partition N's channel registers.
That is later than the edge at the block's pin by the insertion that the
handed-off timing model gives for each corner: about 226 ps at SS, 179 ps at
TT and 155 ps at FF (its ``chN_clk`` clock tree arcs at a sharp edge; the
model's tables add the rest for a slower edge). For example, at SS a
response beat must stay on the ``chN_rsp`` pins until about 226 ps after the
edge at the ``chN_clk`` pin.

Each reset can be asserted alone, and the block then keeps the ports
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
comes on top of that. The twelve macros are counted at 38 mW together.

The routed partition drops 0.36% (run ``plm_channel-signoff-12``), and the
sign-off's power check, on the final netlist with its parasitics and a
simulated workload, reports 8.35 mW for it. The top drops 1.43% on VDD and 1.44% on VSS (run
``litija_plm-signoff-17``), so both levels added drop 1.79% on VDD and 1.74%
on VSS against 3%, and its power check reports 214.2 mW, each partition
counted with its own run's.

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
* The fabric may hold ``fab_rd_ready`` low for any time, and nothing is lost.
  Rebuilds then stall, and writes go on until a status read or a rebuild read
  answered with an error finds the port's single response full. That request
  then waits at the head of the fabric port's queue, and every request behind
  it waits too. For example, with ``fab_rd_ready`` low, four ``STATUS``
  packets followed by ten line writes to free lines: the port takes six
  requests and stops, and no write reaches its controller until
  ``fab_rd_ready`` rises.

Open items
----------

* The top's sign-off has not passed. Its whole run on the layout of commit 9e07294
  (``litija_plm-signoff-17``) gives SIGNOFF OPEN, with slack open at the
  partitions' edges alone. The top's slack items
  at the partitions' edges stand open under tool rows, because the sign-off
  command times the top with the partition's timing model and counts the
  controller port budgets from the block's pins, not from the partitions'
  channel registers. It and the flow gate on the same extraction see the
  ``chN_req`` outputs 208.7 ps late at SS and the ``chN_rsp`` and
  ``chN_req_ready`` inputs at the partitions' pins 141.2 ps short of hold.
  Against the controller port contract above, flat timing of both levels
  gives the same paths +21.6 ps of setup and +60.6 ps of hold at SS (run
  ``litija_plm-flat-11``).
* The sign-off command's timing audit is stopped after 90 minutes on the top,
  so its four checks that read it (sdc, constrained, exceptions and clocks)
  stay open under a tool row.
* In mode ``shift``, flat timing misses hold at the channel outputs by
  157.3 ps at SS and 148.0 ps at FF, by 3.5 ps at FF behind the fabric
  inputs and by 2.9 ps at FF behind ``scan_in[0]``. In func at SS it misses setup from ``fab_wr_tag[7]`` into the
  fabric port by 0.8 ps.
* The sustained workload gives 0.478 lines a cycle, below the target of 0.5
  (design plan, section Throughput), so the sign-off's goals stay open.
* The top's cell count is over the specification's ceiling (design plan,
  section Cells).
