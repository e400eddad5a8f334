Litija-PLM design plan
======================

Litija-PLM keeps the parity of lines striped over the eight 32-bit DDR5-6400
subchannels of one four-channel memory controller. A stripe is one 64-byte
line in each subchannel. Seven of the lines hold data and the eighth holds
their XOR, and the subchannel that holds the parity (the stripe's parity home)
rotates from stripe to stripe. When a subchannel is marked failed, its lines
are rebuilt from the other seven. The processor carries three of these blocks,
one per controller.

Every line write from the fabric turns into a read of the old line, a masked
write of the new one, and an XOR of the difference (the delta) into the
stripe's parity. We do not rewrite the parity line for every delta. Open
stripes keep a partial parity in a cache at the top, and the parity line in
DRAM is updated once, when the cache evicts the stripe.

What is seen at the ports and registers, the link protocol between the levels
and the outcome wherever requests meet are specified in *Litija-PLM
interface*, which holds where it and this plan differ. This plan covers the
structure, the floorplan, the clocks and the budgets. Figures that a run has
measured name that run, and its record is in the project's run list.

Levels
------

The block has two levels. The channel partition ``plm_channel`` is hardened
once and placed eight times as ``u_channel0`` to ``u_channel7``. The
instances are written out one by one and take no parameter overrides. The
top ``litija_plm`` holds the fabric ports, the configuration decoder, the
sequencer with its lock table, the two crossbars, the four parity banks and a
link stage for each partition, and it owns all 12 SRAMs. Each level has its
own sign-off configuration.

Operations
----------

The address split (parity home, bank, cache index and tag) is given in the
Addresses section of the interface specification. We use its example, stripe
0x00209, whose parity home is subchannel 1 and whose partial parity lives in
bank 1.

Line write
~~~~~~~~~~

Say the fabric writes line 4 of stripe 0x00209.

1. The fabric port takes the two beats into a queue of four requests. The
   sequencer looks the stripe up in its 32-entry lock table and sets the busy
   bit of line 4 in one core cycle.
2. The new line and its mask go down to ``u_channel4`` on its down-link and
   land in a data entry of its hold buffer.
3. The partition reads the old line from its controller as soon as the first
   flit is in. The read's tag is the entry number, and the response beats
   leave the response FIFO into that entry as they arrive, so the FIFO never
   waits on the link.
4. Once the old line is in, the partition queues the new bytes for the
   controller and keeps the masked delta in the entry until the hub grants
   it the up-link. The DRAM write waits for the old line, so that DRAM never
   holds a new line whose old one is unknown.
5. The delta goes up through the hub to bank 1, which XORs it into the
   stripe's partial parity, allocating the cache line on a miss.
6. The busy bit clears when the partition has reported the write finished
   and the bank has written the delta (see Completions in the interface
   specification).

The controller only has to keep request order per address. Reads of
different lines may come back in any order, which the tags sort out.

Evictions and merges
~~~~~~~~~~~~~~~~~~~~

A miss on a valid cache line evicts it. The bank moves the victim's partial
into one of its two eviction slots, opens one of its eight eviction records
for the stripe, and sends the partial down to the stripe's parity home as a
merge. The slot is free again once the merge's four flits have gone down,
while the record stays until the parity home reads its old parity line, XORs
the partial into it, writes it back and reports the merge done. Every
partition keeps one hold-buffer entry for merges and may also use a free data
entry. Two merges of one stripe are ordered inside the partition. Evictions
take no lock-table entry, so a full lock table can never block the eviction
buffer. A flush evicts every valid line.

The valid bits of the cache are flops reset with the core domain. A core reset
therefore drops the partial parity of open stripes, and software flushes
before a planned core reset.

Rebuild reads
~~~~~~~~~~~~~

With subchannel ``f`` failed, a rebuild read of a line of ``f`` reserves the
whole stripe when it is taken. It starts once no other operation holds a line
of the stripe and no eviction record holds the stripe, and it then takes the
rebuild credits of all eight partitions in one cycle, so that two rebuilds can
never each hold a credit that the other needs. The seven surviving partitions
read their lines into their rebuild entries and send them up as
contributions. The stripe's bank passes them through to partition ``f`` and
adds to one of them (the parity home's) its cached partial of the stripe and
any partial of the stripe still in its eviction slots. Partition ``f``
XOR-accumulates the seven contributions in its own rebuild entry and sends
the rebuilt line up to the read-response buffer.

A victim of the stripe stays in its eviction slot from the rebuild's start
until its last contribution has passed the bank, so that no merge changes the
parity line under them, and contributions are granted whatever the eviction
slots hold. Pinning the victim until the lock is released instead can
deadlock two gathering writes on stripes of one cache line. The rebuild entry
exists so that a contribution never waits for a data entry. Without it, six
data entries whose deltas wait for eviction room, a victim pinned by the
rebuild and the rebuild itself can wait on each other for ever. For the same
reason a partition may change its up-link request before it is granted, so
that a contribution can pass a delta that waits for eviction room.

A write to a line of ``f``, the redo of a write whose old line came back bad,
and a recompute gather seven contributions in the same way and follow the
same rules (see Gathering operations in the interface specification). A write
to a line of ``f`` rebuilds its old line, sends the delta up and writes
nothing to ``f``. A write to a stripe whose parity home is ``f`` writes the
data and sends no delta.

A partition's rebuild entry is lent to a write when the partition has no data
credit left, no gathering operation waits to start and the rebuild credit is
free. This gives the address-order workload a seventh entry for writes at
each partition (see Throughput).

Error paths
~~~~~~~~~~~

Controllers mark bytes that they could not correct. The block handles them as
follows (the counters and the exact outcomes are in the interface
specification).

* When a write's old line comes back with bad bytes and no subchannel is
  failed, no delta is sent. The sequencer widens the write's lock to the
  whole stripe, the old line is rebuilt from the other seven, the delta is
  sent, and the whole line is written back. The bad bytes in DRAM are
  repaired on the way.
* Two writes of one stripe can both find bad old bytes. The redo of one does
  not wait for the other, so it gathers the other's bad line, ends spoilt,
  and the second redo then runs the same way. Both are counted, and neither
  waits for ever.
* A write in a borrowed rebuild entry is never redone. It is finished as
  with another subchannel failed (below), because two redos in borrowed
  entries of two partitions would each hold the rebuild entry that the other
  needs.
* When a merge finds bad bytes in the old parity and no subchannel is failed,
  the partial is dropped and the partition asks the top to recompute the
  stripe's parity (a ``FIX``). The recompute runs as a sequencer operation
  under a whole-stripe lock, from the seven data lines and the partials still
  held. It cannot run inside the merge, because evictions hold no lock and a
  newer write's delta would then be counted twice. The recompute queue has a
  place for each eviction record and each hold-buffer entry that can hold a
  write, and line writes wait at the port while it holds a stripe, so
  ``FIX`` never waits.
* With another subchannel failed there is nothing to rebuild from. A write
  and a merge write only their good bytes and leave the bad ones marked in
  DRAM, so a later rebuild that needs them reports an error rather than wrong
  data, and the write's delta leaves them out.
* A channel reset loses what was in that partition's FIFOs but keeps its
  hold buffer. Once the channel side is released, the partition issues again
  every read that had not fully returned and every write that the controller
  was not seen to take. A write counts as finished only when its controller
  has taken the last beat, so nothing is lost, and DRAM and parity stay in
  step even with another subchannel failed, where a recompute could not
  repair the stripe.

Units
-----

======================================  =========  ===========================================
unit                                    level      function
======================================  =========  ===========================================
``plm_fabric_port``                     top        fabric port registers, request queue,
                                                   read-response buffer and its arbitration
``plm_config_decoder``                  top        configuration packets, registers, error
                                                   counters
``plm_sequencer``, ``plm_lock_table``   top        stripe locks (32 entries, 8 busy bits and a
                                                   whole-stripe flag each), operation issue,
                                                   completions, recompute queue
``plm_xbar_up``                         top        link hub: up-link requests and grants, hub
                                                   registers, routing to the banks
``plm_xbar_down``                       top        down-link scheduling with booked cycles,
                                                   one output register per partition
``plm_parity_bank`` (4)                 top        tag check, read-modify-write XOR, two
                                                   eviction slots, eight eviction records
``plm_link_stage`` (8)                  top        repeater registers on both links of one
                                                   partition, its last core reset register
``plm_channel_ctrl``                    partition  operation sequencing, read tags, credits,
                                                   completions
``plm_hold_buffer``                     partition  ``LINE_DEPTH`` data entries, one merge entry
                                                   and one rebuild entry
``plm_delta``, ``plm_rebuild_acc``      partition  masked old XOR new, XOR accumulate of
                                                   contributions
``plm_async_fifo`` (2)                  partition  Gray-pointer FIFOs to and from the
                                                   controller
``plm_sram_*`` and the other wrappers   both       SRAMs, clock gate and synchronizers behind
                                                   ``plm_clock_gate``, ``plm_sync_2ff`` and
                                                   ``plm_reset_sync``
======================================  =========  ===========================================

``LINE_DEPTH`` is the sizing parameter (``PLM_LINE_DEPTH``), accepted from 2
to 6 and set to 6 (see Throughput). The request FIFO holds 8 beats of a
command, 256 bits of data and the mask. The response FIFO holds 16 beats,
which is both beats of a read for every hold-buffer entry, and a partition
issues a read only with both beats reserved, because the controller response
has no ready.

Each bank has two 256x128 data macros and one 128x64 tag macro. A line is four
128-bit flits, and flit ``k`` goes to data macro ``k[0]``, so a bank that
takes one flit a cycle reads and writes each macro on alternate cycles.

Links and fixed latencies
-------------------------

Each partition has its own down-link and up-link to the top, with 128-bit
flits, four to a line. We picked 128 bits for two reasons. The wires of eight
links fit the top's tracks (see Floorplan), and one flit is exactly one data
macro access. Every link input is registered at the receiving edge before use
and every link output comes straight from a register.

The end partitions' links did not fit one cycle. At the top's first placement
the path from ``u_channel0``'s pins to the hub took 778 ps in repeaters and
wire, against about 555 ps planned, and the end links missed by 200 to 300 ps
(run ``litija_plm-place-1``). Every link signal of every partition, in both
directions, therefore passes one repeater register at the top's side (the
link stage). The stage is the same for all eight partitions, so every fixed
latency holds for any of them. The flow places the stages of ``u_channel2``
to ``u_channel5`` over their partition and those of the four outer ones
midway to the middle of the strip.

A partition asks for the up-link for a whole line, and the hub grants it only
when everything behind it is ready for the line: eviction room in the bank
for a delta, the target partition's four down-link cycles booked for a
contribution, and a read-response buffer line for a rebuilt line. A granted
flit therefore never waits, and the banks need no input buffer. The grant
rules and their cycle timing are in the Up-link section of the interface
specification.

The parity update runs over six register edges, E0, the link stage and E1 to
E4, listed in the same section. A delta's flit is written into its bank 5
cycles after it leaves the partition, against the limit of 6.

The bank reads the data macro at E3 and writes ``(old AND hit) XOR delta`` at
E4, a one-cycle loop through the macro. The tag macro is read and written only
on a line's first flit and the other three flits use that result, because the
tag macro has a single port. The bank pipeline model found that with four
flits a line, a flush walk that starts only on an empty pipeline, and the
stages E2 to E4, no read of either macro meets a write of the same entry (see
Protocol model findings). The same-line bypass, which forwards tag and data
still in the pipeline to a following access of the same index, is therefore
needed only if the read-modify-write loop has to be split over more stages.

The lock lookup-and-set takes one core cycle from the port's head registers.
The entry compare (27 bits over 32 entries), the busy test, the free-entry
pick and the update all sit in that cycle, and the next request sees the
result. The lock-table flops and the SRAM clock pins are where we expect
scheduled clock offsets, each listed in the offset record.

Throughput
----------

The fabric port takes one beat a cycle and a line write has two beats, so one
line every two cycles is the ceiling and the target. The workload run streams
full-line writes in address order, seven lines a stripe, over more than 512
stripes (the cache holds 4 banks of 128 lines, one stripe per line), so that
every new stripe evicts one. It reports ``write_lines_per_cycle``, which must
be at least 0.5.

A line write needs a read beat and two write beats toward its controller and
two response beats back, about 5 core cycles of the busier direction at 800
MHz. At 0.5 lines a cycle each of the eight controllers gets a line every 16
core cycles, so the controllers are not the limit.

The hold buffer is. With the testbench controller's read latency of 40 ns (54
core cycles) plus the crossings, links and bank pipeline, a line holds its
data entry for about 90 cycles in the top's block smoke test (see *Litija-PLM
top micro-architecture*). By Little's law 0.5 lines a cycle then needs about
45 lines in flight, nearly all 48 data entries. The workload also comes in
bursts, seven lines of a stripe to one partition every 14 cycles or so, and
with six data credits the seventh line waited for the first entry's credit.
Three changes answer this: the rebuild entry is lent to a write while no
gather waits, the old-line read goes out from the write's first flit, and a
data credit goes back four cycles before its entry is free when the write's
DRAM write was taken before its delta grant.

The bench run ``workload`` gives 0.478 to 0.494 lines a cycle at
``LINE_DEPTH`` 6 over seeds 1 to 4 across the latest revisions of the
partition, and 0.478 to 0.482 on the present one, whose DRAM write waits for
the old line again. That is below the target of 0.5, and the miss stays
open. The rate also rests on the testbench's 40 ns read latency, and at this
occupancy a slower controller lowers it in proportion to the latency.

The lock table is far from full in this run. A stripe holds its entry from its
first line's admission until its last line's completion, about 85 cycles, and
a new stripe starts every 14 cycles, so about 6 of the 32 entries are busy.

``LINE_DEPTH`` was to be the depth, among those from 2 to 6 whose workload
still reaches 0.5, whose partition cell count comes nearest 35,000. Depth 4
comes nearest (35,149 cells in run ``plm_channel-synth-1``), but depth 6 is
already below 0.5, and the requirements expect the rate to fall roughly in
proportion below 6. Only depth 6 comes near the target, so we keep it at 43,176 cells,
23% over the estimate. The workload gives these rates at the accepted depths (``make
bench-depths``, run ``plm_channel-depths-2``), so no depth reaches 0.5.

=====  ======================
depth  lines a cycle
=====  ======================
2      0.195
3      0.256
4      0.311
5      0.365
6      0.478
=====  ======================

A second run writes random stripes and reports
``random_write_lines_per_cycle`` with the cause of its limit. Here every write
evicts, so a line takes a data entry at its own partition and a merge entry at
the victim's parity home for about 70 cycles each. The eight partitions have
56 entries for writes and merges, and 64 when every rebuild entry is lent,
which bounds the run near 0.4 to 0.46 lines a cycle (56 or 64 entries over
140 cycles). With one record for each
eviction slot, both slots of a bank stayed taken for a whole merge at the
controller, and the top's unit run ``random`` reached 0.09 lines a cycle.
With eight records a bank it reaches about 0.19. The random run stays below
0.5 and must end with correct parity, and its rate is a known limit of the
sizes that the requirements fix.

Clocks, resets and modes
------------------------

==========================  ======================================  =========  ===============================
clock                       source                                  period     notes
==========================  ======================================  =========  ===============================
``core_clk``                port ``core_clk``, mid north edge       740.7 ps   one tree over both levels
``chN_clk``, ``ch_clk``     port at partition N's south edge        1,250 ps   asynchronous to ``core_clk``
                                                                               and to each other, named
                                                                               ``ch_clk`` in the partition
``scan_clk``                the same clock ports, mode ``shift``    10 ns      applied by the chip's clock
                                                                               controller
==========================  ======================================  =========  ===============================

The modes are ``func`` and ``shift``. In ``shift``, ``scan_en`` is 1 and every
clock port carries ``scan_clk``. The block has no clock mux of its own. There
are no paths between partitions and none between different ``ch_clk``
domains.

Crossings between ``core_clk`` and ``ch_clk`` are Gray-coded FIFO pointers
through two-flop synchronizers (``plm_sync_2ff``). Each pointer path is bounded
with ``set_max_delay -ignore_clock_latency`` to one ``core_clk`` period, so
that the bits of one pointer value reach the synchronizer within the same
cycle, and cut for hold, because the synchronizer takes any arrival time.

ASAP7 has no scan flop with an asynchronous reset, so every functional flop
uses a synchronous reset. Only the reset synchronizers (``plm_reset_sync``)
hold asynchronous-reset flops, and they stay out of the scan chains. The raw
``core_rst_n`` is synchronized once at the top and passes two pipeline
registers. The second is kept once for the top and once for each partition,
in its link stage, and reaches the partition as ``core_sync_rst_n``, so the
whole core domain leaves reset in the same cycle. Each partition synchronizes
its own ``ch_rst_n``. What a reset of each domain does alone is specified in
the Resets section of the interface specification.

Each scan chain stays inside one functional clock domain. The chains are
numbered as the shared constants give them (``PLM_CH_SCAN`` and
``PLM_TOP_SCAN``).

=================  ==========  ============  ========================================
scan ports         level       domain        flops
=================  ==========  ============  ========================================
``[5:0]``          partition   ``core_clk``  the partition's core flops
``[7:6]``          partition   ``ch_clk``    the partition's channel flops
``[5:0]``          top         ``core_clk``  chains 0 to 5 of the eight partitions in
                                             series, ``u_channel0`` first
``[11:6]``         top         ``core_clk``  the top's own flops
``[12+2N]``        top         ``chN_clk``   chain 6 of partition N
``[13+2N]``        top         ``chN_clk``   chain 7 of partition N
=================  ==========  ============  ========================================

The partition's first placement (run ``plm_channel-place-1``) stitched about
1,994 flops into each of its chains 0 to 5 and 2,527 into each of chains 6 and
7. Chains 0 to 5 of the top therefore hold about 16,000 flops each and set the
shift time. The top's own chains held 3,095 or 3,096 flops each at its first
placement (run ``litija_plm-place-1``).

Floorplan
---------

The block is a long strip between two neighbours. The channel controllers lie
along the south long edge, and the fabric home agents along the north edge.
The outline is derived under Partition area, and the figures below are those
of the top's placement on it (run ``litija_plm-place-3``).

=====================  ===========================================  ============================
region                 outline (um)                                 contents
=====================  ===========================================  ============================
die                    1,383.696 by 272.16                          
partitions             161.136 by 103.68 each, from y = 4.32 to     ``u_channel0`` to
                       108.0, west edges at x = 6.48 + 172.8 N      ``u_channel7``, west to east
channels               11.664 wide between partitions               repeaters only
top region             y = 108.0 to 272.16                          top logic, banks, links
bank row               84 tall under the north edge                 four banks and the fabric
                                                                    column
fabric column          136 wide, between banks 1 and 2              fabric port, decoder,
                                                                    sequencer, ``core_clk`` entry
link band              80 tall under the bank row                   hub, link stages,
                                                                    ``core_clk`` trunk
=====================  ===========================================  ============================

The partitions sit in a row 4.32 um above the south edge, each with its
channel pins on its south edge facing its controller and its link pins on its
north edge. Partition origins step by a multiple of 0.432 um so that their
pins fall on the top's tracks, which leaves channels of 11.664 um. A bank has
its two data macros upright, ``MY`` on the west and ``R0`` on the east, so
that both pin edges face the bank logic between them, and its tag macro at
the north end of that logic. The hub sits in the link band at the centre of
the strip, under the fabric column.

The fabric column was first 64 um wide. Widening it to 136 um moves banks 1
and 2 outward by 36 um each, so that the fabric port, the sequencer and the
hub fit between them with less spill into the link band, and it brought both
cuts beside the hub down by 13 to 23 points (run ``litija_plm-place-2``).
Holding the hub's registers under the inner banks, or in the fabric column's
part of the band, filled the cuts further, so the placer places them.

Pins
~~~~

Partition pins are on M5. A partition has about 620 pins on its south edge
(both controller bundles, ``ch_clk``, ``ch_rst_n`` and two chains) and about
410 on its north edge (the links, configuration, reset, ``scan_en``, six
chains and ``core_clk``). At a spacing of 0.096 um a 161 um edge has room for
about 1,680, so the edges are 37% and 24% full. The top's fabric ports and
``core_clk`` add up to about 600 pins at mid north, which take about 60 um of
edge on one layer, so they spread over the fabric column and the inner parts
of banks 1 and 2.

Link wires and tracks
~~~~~~~~~~~~~~~~~~~~~

The port list of ``plm_channel`` gives 193 link wires from a partition to the
top (up-link flits, requests, completions, merge reports, credits and
``dn_ready``) and 194 from the top to it (down-link flits, ``up_gnt`` and the
grant's kind and bank), 387 in all. Four partitions lie on each side of the
hub, so 1,548 link wires cross the cut beside it. Configuration, reset and
scan wires add about 20 at any cut.

The links run horizontally on M4 and M6. Outside the bank row they can use
the top region's whole height. Under it they have the link band on both
layers and M6 over the macros, whose obstructions stop at M4. M6 over the
partitions is the fallback. Every cut must stay under 70% of its tracks.

At global route the cuts carry all signal nets whose route guides cross them,
not only the links (run ``litija_plm-place-3``). The first use counts the
top region's free M4 and M6 tracks, and the second adds the 1,620 M6 tracks
over the partitions below.

===========================  =======  ======  =========  ============
cut                          x (um)   wires   use        use with M6
                                                         below
===========================  =======  ======  =========  ============
channel between 0 and 1      173.4    400     9.0%       6.6%
channel between 1 and 2      346.2    794     17.8%      13.1%
channel between 2 and 3      519.0    1,898   70.3%      43.9%
beside the hub, west         623.3    3,038   112.6%     70.3%
middle of the strip          691.8    4,344   97.6%      71.6%
beside the hub, east         760.3    3,281   121.6%     76.0%
channel between 4 and 5      864.6    1,964   72.8%      45.5%
channel between 5 and 6      1,037.4  790     17.8%      13.0%
channel between 6 and 7      1,210.2  404     9.1%       6.7%
===========================  =======  ======  =========  ============

The cuts beside the hub hold about twice the link wires, because the banks,
crossbars, sequencer and fabric port add their own. Global routing ends
without overflow, but the middle and both cuts beside the hub are over 70%
even with M6 over the partitions, so the fallback is needed and is not yet
enough. Detailed routing of the top will show whether it holds.

The longest link runs from ``u_channel0``'s pins, centred at x = 87, to the
middle of the strip at x = 692, about 605 um, and its link stage splits it
into two hops of about 300 um.

Routing layers and power
~~~~~~~~~~~~~~~~~~~~~~~~

Partitions route up to M5 and the top up to M7. The partition's grid is M1
rails with M2 over them and M5 straps, which are also its supply pins. The top
adds M6 and M7 straps over the partitions and a denser mesh over the banks.

Static IR drop is limited to 3% per rail, shared as 1% inside a partition
(6.3 mV at 0.63 V) and 2% in the top (12.6 mV), because the partition's drop
adds to that of the top's grid that feeds it. The macros are counted at 4 mW
for each 256x128 and 1.5 mW for each 128x64, 38 mW for the twelve. The logic's
power is taken from the workload run's activity once the block is routed.

Clock distribution
~~~~~~~~~~~~~~~~~~

``core_clk`` enters at mid north and runs down the fabric column to the link
band, then east and west, tapping each partition's ``core_clk`` pin at its
north edge. The partition's tree is built first, and the top's tree is
balanced against the insertion that each partition's timing view reports
(155 to 225 ps at SS, by the clock's slew). The twelve SRAM clock pins are
taken off before the tree is built and each is then hung on a copy of its
nearest leaf buffer. Each ``ch_clk`` enters its partition straight from the
south edge.

At the top's first tree (run ``litija_plm-cts-1``), on placement estimates,
the top's registers get the clock at 554 to 640 ps and the partitions'
``core_clk`` pins at 367 to 410 ps. With the partitions' own trees, their
registers see 620 to 660 ps at the latest, against the limit of 640 ps, and
the skew across the levels is about 120 ps, at its limit. On global routes
the tree came out about 100 ps slower, and about 760 ps at the partitions'
registers (run ``litija_plm-grt-1``). Insertion is therefore the tightest
clock figure, as we expected, and the trunk has to move to M6 and M7 and come
down by more than 100 ps.

The tree now takes the partitions apart from the top's own registers (run
``litija_plm-cts-3``). The partitions' ``core_clk`` pins are taken off the net
before the tree is built and hang on a trunk of placed BUFx12f buffers, about
130 um apart, from the entry down the fabric column and along the middle of
the link band, branching midway between the pins that each branch serves, so
that every pin is reached over the same wire and the same eight buffers. The
builder then clocks the top's registers alone, bounded to 25 ps of skew, and
buffers ahead of its tree delay it until the middle of its arrivals meets the
middle of the partitions' registers. Timed flat on the routed top of run
``litija_plm-route-3``, insertion over both levels is 571.5 ps at SS and the
skew across the levels 78.1 ps.

Sizes and margins
-----------------

Partition area
~~~~~~~~~~~~~~

We size the partition for its routed cell area, not its synthesized one, at
68% utilization, and shape it so that the whole block comes out as a strip of
6 to 1. The first synthesis (run ``plm_channel-synth-1``, ``LINE_DEPTH`` 6)
replaced the plan's first estimates.

===========================================  ===============  =====================
item                                         first estimate   first synthesis
===========================================  ===============  =====================
cells                                        35,000           43,176
flops                                        12,500           17,017
cell area with scan flops                    6,700 um2        about 9,500 um2
growth through clock tree, repair and hold   12%              12% (estimate)
routed cell area                             7,500 um2        about 10,600 um2
core area at 68% utilization                 11,000 um2       about 15,600 um2
outline                                      141 by 78 um     141 by 113 um
===========================================  ===============  =====================

The first estimate left out most of the two FIFOs (7,232 flops together) and
the eighth hold-buffer entry. Each step of ``LINE_DEPTH`` costs about 1,240
flops, one data entry with its accumulator and error bits. The placed netlist
held 48,256 cells with its buffers, 17,017 of them flops, at 64.0%
utilization before the clock trees (run ``plm_channel-place-1``).

The first outline kept the strip 1,225 um wide and grew its height, which gave
a die of 1,225 by 239 um, a strip of 5.1 to 1 against the requirement's
6 to 1. We then let the width follow the height instead. Across the strip the
die is ``8 w + 7 c + 2 x 6.48`` wide and ``4.32 + h + 122`` tall, with
channels ``c`` of 11.664 um and a top region of 122 um (38 um of link band and
84 um of bank row), and the partition's core ``w x h`` is set by its routed
cell area at 68%. Setting the die's width to six times its height then fixes
``w`` and ``h``. The width is rounded to 0.432 um (sites of 0.054 um and M5
tracks of 0.048 um) and the height to 2.16 um (row pairs of 0.54 um).

The partition is routed at 161.136 by 103.68 um, sized for the netlist with
the lent rebuild entry, and the top is placed with its views (run
``litija_plm-place-3``). The die is then

* wide: 7 x 172.8 + 161.136 + 2 x 6.48 = 1,383.696 um,
* tall: 4.32 + 103.68 + 38 + 84 = 230.0 um, rounded up to 230.04 um for
  whole rows,

a strip of 6.02 to 1 and about 318,300 um2. This was the outline of the
first routed top (run ``litija_plm-route-1``), whose detailed routing stopped
with 6,486 violations beside the hub. The link band is now 80 um tall
(run ``litija_plm-place-5``), so the die is 4.32 + 103.68 + 80 + 84 = 272.0 um
tall, rounded up to 272.16 um, and 1,383.696 by 272.16 um in all: 376,598 um2
and a strip of 5.08 to 1, short of the requirement's 6 to 1. The band of 64 um
(5.4 to 1) and a band of 56 um with wider bank and fabric columns (5.6 to 1)
still overflowed global routing by 3,841 and 2,553 tracks, and a wider strip
would need either channels over 12 um or a new partition outline, whose row
would cost more area than the taller band. The wider strip moves the end
partitions' links out to about 605 um and lengthens the clock trunk, which
the link stage and the trunk's layers have to pay for. The routed partition
has no run record yet, so its cell count, routed utilization and timing are
not given here.

Cells
~~~~~

================  ==================  =================  =================  ======================
level             cells (estimate)    first synthesis    latest synthesis   ceiling in the limits
================  ==================  =================  =================  ======================
``plm_channel``   35,000              43,176             not recorded       70,000
``litija_plm``    37,000 of its own   78,971             80,839             74,000
whole block       317,000             
================  ==================  =================  =================  ======================

The ceilings are twice the estimates because synthesis settings alone move
the count by half. Each level's count stands against its estimate in the
README. The partition's first synthesis is run ``plm_channel-synth-1``, and
the top's are runs ``litija_plm-synth-1`` and ``litija_plm-place-3``.

The top is more than twice its estimate and about 9% over its ceiling. At its
first synthesis most of the gap was an inverter behind nearly every register,
because the kit's flops without scan have only an inverted output and
registers keep their polarity, and a hold multiplexer on every enabled
register (14,419 of them), because the top had no clock gates yet. Its
registers then grew from 18,577 to 23,872 with the link stages (about 3,300
flops), the recompute queue (about 1,500 at its first 56 entries, about 2,400 at
today's 88), the request queue and the
eviction records. The top's count stays the miss that it is, and no function
is cut to reach the estimate.

Timing budgets
~~~~~~~~~~~~~~

Setup is judged at SS (0.63 V, 100 C) with 5% OCV and hold at SS and FF. The
setup uncertainty is 25 ps on ``core_clk`` and 40 ps on ``ch_clk``, and the
hold uncertainty 8 ps. The SRAM views are typical only, so the macros take a
10% derate and every figure through them is an estimate. Port delays are
taken against the mean clock arrival.

.. list-table::
   :header-rows: 1
   :widths: 34 30 36

   * - path
     - budget
     - at the top's placement (``litija_plm-place-3``)
   * - fabric pin to register, register to pin
     - 415 ps (740.7 - 300 - 25)
     -
   * - block channel pin to register and back
     - 770 ps (1,250 - 440 - 40)
     -
   * - partition channel port delay
     - 440 ps, from the mean arrival of ``ch_clk`` at the channel registers
     - ``chN_req`` outputs miss by 79.5 ps, inside the partition
   * - link, inside the partition (clock to pin, or pin to edge register)
     - 155.7 ps out, 175.7 ps in
     -
   * - link, partition pin to link stage or back
     - 560 ps out, 540 ps in, the partition's link port delays
     - ``u_channel0`` up-link -128.6 ps, ``u_channel7`` up-link -140.7 ps
   * - link stage to hub and back
     - 715.7 ps, inside the top
     -
   * - macro loop, E3 read to E4 write
     - 375 to 525 ps of 715 (estimate)
     - not among the 300 worst endpoints
   * - lock lookup-and-set
     - about 620 ps of 715 (estimate)
     - lock table -185.4 ps, lookup copies -196.0 ps
   * - Gray pointer crossings
     - one ``core_clk`` period
     -

A link shares one cycle between the levels from the partition's edge
register to the link stage. After the 25 ps uncertainty 715.7 ps are left,
the top's side gets 560 ps and the partition 155.7 ps. The link stage then
has a whole cycle to the hub. Routed, the links kept 41.8 ps of setup at SS
across both levels (flat timing, run ``litija_plm-eco-3``), while the
partition's edge registers behind the down-link inputs could not meet hold
at FF in their 155.7 ps. The down-link inputs therefore count 540 ps outside
and leave the partition 175.7 ps. At placement the end links miss only on their
first hop, where about 300 um of wire from ``u_channel0``'s pins to its stage
was buffered at the platform's average wire resistance. On M6 that wire has
about a third of the resistance, so the routes decide.

The macro loop missed by 396.4 ps at the first placement (run
``litija_plm-place-1``), where one flit-select register drove 128
multiplexers and both macros' write data. The bank now writes each macro from
its own read data, with the hit and flit select copied for every 32 bits, and
the loop has left the worst paths. The worst paths now start at the hub
registers, whose valid bits take part in the crossbar select of all four
banks (-237.2 ps), and the lock table and the lookup operand follow. They are
logic and wire of 160 to 240 ps, which no clock offset within 100 ps closes,
so they need RTL changes first. A clock offset on the macros does not help
the macro loop, which starts and ends at the same clock pin.

Clock targets
~~~~~~~~~~~~~

=====================================  =========  ======================================
figure                                 limit      measured
=====================================  =========  ======================================
``core_clk`` insertion, both levels    640 ps     620 to 660 ps at the partitions'
                                                  registers on placement estimates
                                                  (``litija_plm-cts-1``), about 760 ps
                                                  on global routes (``litija_plm-grt-1``)
``ch_clk`` insertion                   380 ps     not recorded
skew inside a partition                60 ps      not recorded
``core_clk`` skew across the levels    120 ps     about 120 ps (``litija_plm-cts-1``)
each intentional offset                100 ps     none set, the offset record is empty
=====================================  =========  ======================================

Hold buffers and SLVT
~~~~~~~~~~~~~~~~~~~~~

Hold buffers must stay under 7% of cell area and SLVT cells at or under 25% of
cells, at each level. We planned about 2% hold buffers in the partition,
whose crossings are cut for hold, and about 5% in the top. At FF the smallest
delay cell (``HB1xp67``, 0.058 um2) gives about 15 ps, so a 50 ps offset on a
capture group costs about three of them on every input whose shortest path is
shorter. We therefore put an offset on the smallest pin group that closes its
path and size it to that path.

The top's first tree and repair used 3.89% of the top's own cell area for hold
buffers, with the repair's cap reached and hold still missed (run
``litija_plm-cts-1``). Almost all of those misses are the partitions'
``ch_rsp`` inputs, whose timing view asks 140 ps of hold against ``chN_clk``,
because the partition's channel registers sit behind its own ``ch_clk`` tree
while the top's channel ports count from the ideal clock at the port. The
partition has to meet hold at its channel inputs against the clock at its own
pin. After global route the share was 6.82% (run ``litija_plm-grt-1``), just
under the limit. The partition's shares of hold buffers and SLVT cells have
no run record yet.
