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
structure, the floorplan, the clocks and the budgets.

Levels
------

The block has two levels. The channel partition ``plm_channel`` is hardened
once and placed eight times as ``u_channel0`` to ``u_channel7``. The
instances are written out one by one and take no parameter overrides. The
top ``litija_plm`` holds the fabric ports, the configuration decoder, the
sequencer with its lock table, the two crossbars and the four parity banks,
and it owns all 12 SRAMs. Each level has its own sign-off configuration.

Operations
----------

The address split (parity home, bank, cache index and tag) is given in the
Addresses section of the interface specification. We use its example, stripe
0x00209, whose parity home is subchannel 1 and whose partial parity lives in
bank 1.

Line write
~~~~~~~~~~

Say the fabric writes line 4 of stripe 0x00209.

1. The fabric port takes the two beats and passes the request to the
   sequencer, which looks the stripe up in its 32-entry lock table and sets
   the busy bit of line 4 in one core cycle.
2. The new line and its mask go down to ``u_channel4`` on its down-link and
   land in a data entry of its hold buffer.
3. The partition reads the old line from its controller. The read's tag is
   the entry number, and the response beats leave the response FIFO into
   that entry as they arrive, so the FIFO never waits on the link.
4. The partition queues the new bytes for the controller and keeps the
   masked delta in the entry until the hub grants it the up-link.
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
into its eviction buffer, opens an eviction record for the stripe, and sends
the partial down to the stripe's parity home as a merge. The parity home reads
its old parity line, XORs the partial into it and writes it back, then reports
the merge done so that the bank frees the record. Every partition keeps one
hold-buffer entry for merges and may also use a free data entry. Two merges of
one stripe are ordered inside the partition. Evictions take no lock-table
entry, so a full lock table can never block the eviction buffer. A flush
evicts every valid line.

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
any partial of the stripe still in its eviction buffer. Partition ``f``
XOR-accumulates the seven contributions in its own rebuild entry and sends
the rebuilt line up to the read-response buffer.

A victim of the stripe stays in its eviction buffer while the rebuild's
contributions are on their way, so that no merge changes the parity line
under them (the exact span is in Gathering operations of the interface
specification), and contributions are granted whatever the eviction buffer
holds. The rebuild entry exists so that a contribution never waits for a data
entry. Without it, six data entries whose deltas wait for eviction room, a
victim pinned by the rebuild and the rebuild itself can wait on each other for
ever. For the same reason a partition may change its up-link request before
it is granted, so that a contribution can pass a delta that waits for
eviction room.

A write to a line of ``f``, the redo of a write whose old line came back bad,
and a recompute gather seven contributions in the same way and follow the
same rules (see Gathering operations in the interface specification). A write
to a line of ``f`` rebuilds its old line, sends the delta up and writes
nothing to ``f``. A write to a stripe whose parity home is ``f`` writes the
data and sends no delta.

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
* When a merge finds bad bytes in the old parity and no subchannel is failed,
  the partial is dropped and the partition asks the top to recompute the
  stripe's parity (a ``FIX``). The recompute runs as a sequencer operation
  under a whole-stripe lock, from the seven data lines and the partials still
  held. It cannot run inside the merge, because evictions hold no lock and a
  newer write's delta would then be counted twice.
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
``plm_fabric_port``                     top        fabric port registers, request decode,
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
``plm_parity_bank`` (4)                 top        tag check, read-modify-write XOR, same-line
                                                   bypass, eviction buffer and records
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

``LINE_DEPTH`` is the sizing parameter (``PLM_LINE_DEPTH``), planned 6 and
accepted from 2 to 6. The request FIFO holds 8 beats of a command, 256 bits of
data and the mask. The response FIFO holds 16 beats, which is both beats of a
read for every hold-buffer entry, and a partition issues a read only with both
beats reserved, because the controller response has no ready.

Each bank has two 256x128 data macros and one 128x64 tag macro. A line is four
128-bit flits, and flit ``k`` goes to data macro ``k[0]``, so a bank that
takes one flit a cycle reads and writes each macro on alternate cycles.

Links and fixed latencies
-------------------------

Each partition has its own down-link and up-link to the top, with 128-bit
flits, four to a line. We picked 128 bits for two reasons. The wires of eight
links fit the top's tracks (see Floorplan), and one flit is exactly one data
macro access. Every link input is registered at the receiving edge before use
and every link output comes straight from a register, so the long wire between
a partition and the hub has the whole cycle to itself.

A partition asks for the up-link for a whole line, and the hub grants it only
when everything behind it is ready for the line: eviction room in the bank
for a delta, the target partition's four down-link cycles booked for a
contribution, and a read-response buffer line for a rebuilt line. A granted
flit therefore never waits, and the banks need no input buffer. The grant
rules and their cycle timing are in the Up-link section of the interface
specification.

The parity update runs over five register edges, E0 to E4, listed in the same
section. A delta's last flit reaches its bank write 4 cycles after it leaves
the partition, against the limit of 6. We keep the two spare cycles for a
repeater register on the longest links in case placement needs one.

The bank reads the data macro at E3 and writes ``(old AND hit) XOR delta`` at
E4, a one-cycle loop through the macro. The tag macro is read and written only
on a line's first flit and the other three flits use that result, because the
tag macro has a single port. The bank pipeline model found that with four
flits a line, a flush walk that starts only on an empty pipeline, and the
stages E2 to E4, no read of either macro meets a write of the same entry (see
Protocol model findings). The same-line bypass, which forwards tag and data
still in the pipeline to a following access of the same index, is therefore
needed only if the read-modify-write loop has to be split over more stages.

The lock lookup-and-set takes one core cycle from the fabric ingress register.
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
core cycles) plus about 16 cycles of crossings, link and bank pipeline, we
expected a line to hold its data entry for about 70 cycles. By Little's law
0.5 lines a cycle then needs about 35 lines in flight, 4.4 per partition on
average. Merges come once per seven writes and fit in the merge entries. A
``LINE_DEPTH`` of 6 gives 48 data entries and covers this. With 5 the design
review estimated 0.49.

The top's block smoke test measured about 90 cycles per entry and 0.43 lines
a cycle at ``LINE_DEPTH`` 6 (see *Litija-PLM top micro-architecture*). At 90
cycles, 0.5 lines a cycle needs 45 lines in flight, nearly all 48 data
entries, so the target depends on bringing the entry's lifetime down toward
70 cycles. The workload run decides. The rate also rests on the testbench's
40 ns read latency, and at this occupancy a slower controller lowers it in
proportion to the latency.

The lock table is far from full in this run. A stripe holds its entry from its
first line's admission until its last line's completion, about 85 cycles, and
a new stripe starts every 14 cycles, so about 6 of the 32 entries are busy.

``LINE_DEPTH`` is chosen at the first synthesis. Among the depths from 2 to 6
whose workload run still reaches 0.5, we take the one whose partition cell
count comes nearest 35,000. A depth below that range is allowed only if
synthesis exceeds what sign-off can take at one level.

A second run writes random stripes and reports
``random_write_lines_per_cycle`` with the cause of its limit. Here every write
evicts, so a line takes a data entry at its own partition and a merge entry at
the victim's parity home for about 70 cycles each. The eight partitions have
56 entries for writes and merges (the rebuild entries serve neither), which
bounds the run near 56 / 140 = 0.4 lines a cycle. The 32 lock entries, each
held about 70 cycles, bound it near 0.46. The random run is expected to stay
below 0.5 and must end with correct parity. Its rate is a known limit of the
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
``core_rst_n`` is synchronized once at the top and reaches each partition
through two pipeline registers as ``core_sync_rst_n``, so the whole core domain
leaves reset in the same cycle. Each partition synchronizes its own
``ch_rst_n``. What a reset of each domain does alone is specified in the
Resets section of the interface specification.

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
7. Chains 0 to 5 of the top therefore hold about 16,000 flops each, some six
times the length of the others, and set the shift time.

Floorplan
---------

The block is a long strip between two neighbours (the outline is derived
under Partition area). The channel controllers lie along the south long edge,
and the fabric home agents along the north edge.

=====================  ===========================================  ============================
region                 planned outline (um)                         contents
=====================  ===========================================  ============================
die                    1,225 by 239                                 
partitions             141 by 113 each, from y = 4 to 117, west     ``u_channel0`` to
                       edges at x = 6.5 + 153 N                     ``u_channel7``, west to east
channels               12 wide between partitions                   repeaters only
top region             y = 117 to 239                               top logic, banks, links
bank row               84 tall under the north edge, about 360      four banks and the fabric
                       wide and centred (estimate)                  column
fabric column          between banks 1 and 2, centred at x = 612    fabric port, decoder,
                                                                    sequencer, ``core_clk`` entry
link band              30 tall under the bank row                   hub, link registers,
                                                                    ``core_clk`` trunk
=====================  ===========================================  ============================

The partitions sit in a row 4 um above the south edge, each with its channel
pins on its south edge facing its controller and its link pins on its north
edge. A bank has its two data macros upright, ``MY`` on the west and ``R0``
on the east, so that both pin edges face the bank logic between them, and its
tag macro beside them. The hub sits in the link band at the centre of the
strip, under the fabric column.

Pins
~~~~

Partition pins are on M5. A partition has about 620 pins on its south edge (both
controller bundles, ``ch_clk``, ``ch_rst_n`` and two chains) and about 405 on
its north edge (the links, configuration, reset, ``scan_en``, six chains and
``core_clk``). At a spacing of 0.096 um a 141 um edge has room for about
1,460, so the edges are 42% and 28% full. The top's fabric ports and
``core_clk`` add up to about 600 pins at mid north, which take about 60 um of
edge on one layer, so they spread over the fabric column and the inner parts
of banks 1 and 2.

Link wires and tracks
~~~~~~~~~~~~~~~~~~~~~

The port list of ``plm_channel`` gives 193 link wires from a partition to the
top (up-link flits, requests, completions, credits and ``dn_ready``) and 190
from the top to it (down-link flits and ``up_gnt``), 383 in all. Four
partitions lie on each side of the hub, so 1,532 link wires cross the cut
beside it. The grant's kind and bank, which the interface specification has
added and the port list does not carry yet, add 4 wires a partition and bring
the cut beside the hub to 1,548 (64%). Configuration, reset and scan wires add about 20 at any cut.

The links run horizontally on M4 and M6 (20.8 and 15.6 tracks per um, 36.5 in
all). Outside the bank row they can use the top region's whole height of 122
um, about 4,450 tracks less the power straps. Under it they have the 30 um
link band on both layers and M6 over the macros, whose obstructions stop at
M4. The channel between ``u_channel2`` and ``u_channel3`` already lies under
the bank row.

=========================================  ============  ===============  ======
cut (west side, the east mirrors it)       link wires    tracks           used
=========================================  ============  ===============  ======
channel between ``u_channel0`` and 1       383           about 4,450      9%
channel between ``u_channel1`` and 2       766           about 4,450      17%
channel between ``u_channel2`` and 3       1,149         2,406            48%
beside the hub                             1,532         2,406            64%
=========================================  ============  ===============  ======

Under the bank row the 2,406 tracks are 1,094 in the band and 1,312 on M6 over
the macros. Every cut must stay under 70%, which beside the hub needs at least
2,211 tracks. M6 power straps over the bank row may therefore take at most
about 15% of its M6 tracks, so the denser mesh over the banks is built on M7.
If a cut still overflows, the links move to M6 over the partitions (about
1,760 tracks) with repeaters in the channels.

The longest link runs from ``u_channel0``'s pins, centred at x = 77, to the hub
at x = 612, about 535 um.

Routing layers and power
~~~~~~~~~~~~~~~~~~~~~~~~

Partitions route up to M5 and the top up to M7. The partition's grid is M1
rails with M2 over them and M5 straps, which are also its supply pins. The top
adds M6 and M7 straps over the partitions and a denser mesh over the banks.

Static IR drop is limited to 3% per rail, shared as 1% inside a partition
(6.3 mV at 0.63 V) and 2% in the top (12.6 mV), because the partition's drop
adds to that of the top's grid that feeds it. The macros are counted at 4 mW
for each 256x128 and 1.5 mW for each 128x64, 38 mW for the twelve. The logic's
power is taken from the workload run's activity after the first placement.

Clock distribution
~~~~~~~~~~~~~~~~~~

``core_clk`` enters at mid north, runs down the fabric column to the link band
and then east and west on M6 and M7 with a double-width rule, tapping each
partition's ``core_clk`` pin at its north edge. The path to an end partition
is about 660 um. The partition's tree is built first, and the top's trunk is
balanced against the insertion that each partition's timing view reports, so
the near taps are delayed to match the far ones. Insertion is the tightest
clock budget, at an estimated 520 to 620 ps against 640 ps, so the trunk is
built and measured at the top's first placement. Each ``ch_clk`` enters its
partition straight from the south edge.

Sizes and margins
-----------------

Every figure below marked planned or estimate is replaced by the measured one,
after the first synthesis for cells and area and after the first placement
for wires, clocks and timing.

Partition area
~~~~~~~~~~~~~~

We size the partition for its routed cell area, not its synthesized one. The
first synthesis (run ``plm_channel-synth-1``, ``LINE_DEPTH`` 6) replaced the
plan's first estimates.

===========================================  ===============  ===================
item                                         first estimate   first synthesis
===========================================  ===============  ===================
cells                                        35,000           43,176
flops                                        12,500           17,017
cell area with scan flops                    6,700 um2        about 9,500 um2
growth through clock tree, repair and hold   12%              12% (estimate)
routed cell area                             7,500 um2        about 10,600 um2
core area at 68% utilization                 11,000 um2       about 15,600 um2
outline                                      141 by 78 um     141 by 113 um
===========================================  ===============  ===================

The first estimate left out most of the two FIFOs (7,232 flops together) and
the eighth hold-buffer entry. Each step of ``LINE_DEPTH`` costs about 1,240
flops, one data entry with its accumulator and error bits.

The width comes from the strip. Eight partitions and seven 12 um channels with
6.5 um at each end give a die 1,225 um wide. The top region needs 122 um of
height (the 84 um macros, the 30 um band and margins), and the partitions and
the 4 um below them take the rest. At the first estimate that gave 1,225 by 204
um, 6.0 to 1. With the partition at 141 by 113 um the die is 1,225 by 239 um,
5.1 to 1 (planned until the first placement of the top).

We keep the width and let the height grow. A strip of 6 to 1 would need
partitions of about 156 by 98 um and a die of about 1,345 by 224 um, which
moves the end partitions' links out to about 590 um and lengthens the clock
trunk, and both are already the tightest budgets. Should ``LINE_DEPTH`` 4 reach
the throughput target, the partition would shrink to about 141 by 93 um and the
die to 1,225 by 219 um (5.6 to 1).

Cells
~~~~~

================  ==================  =================  ======================
level             cells (estimate)    first synthesis    ceiling in the limits
================  ==================  =================  ======================
``plm_channel``   35,000              43,176             70,000
``litija_plm``    37,000 of its own   78,971             74,000
whole block       317,000             
================  ==================  =================  ======================

The ceilings are twice the estimates because synthesis settings alone move
the count by half. Each level's count stands against its estimate in the
README.

The top's first synthesis (run ``litija_plm-synth-1``) is more than twice its
estimate and above its ceiling. Most of the gap is an inverter behind nearly
every register, which keeps its polarity on flops that have only an inverted
output, and a hold multiplexer on every enabled register, because the top had
no clock gates yet. Gating the wide registers is expected to remove most of
the multiplexers. Until the top's count settles, its 37,000 stays the
estimate and the miss stays open.

Timing budgets
~~~~~~~~~~~~~~

Setup is judged at SS (0.63 V, 100 C) with 5% OCV and hold at SS and FF. The
setup uncertainty is 25 ps on ``core_clk`` and 40 ps on ``ch_clk``, and the
hold uncertainty 8 ps. The SRAM views are typical only, so the macros take a
10% derate and every figure through them is an estimate. Port delays are
taken against the mean clock arrival.

==========================================  ==========================  =========
path                                        budget                      basis
==========================================  ==========================  =========
fabric pin to register, register to pin     415 ps (740.7 - 300 - 25)   derived
block channel pin to register and back      770 ps (1,250 - 440 - 40)   derived
partition channel port delay                445 ps, the block's 440     planned
                                            plus 5 ps for the top's
                                            4 um of wire
link, inside the partition (clock to pin,   155.7 ps                    planned
or pin to edge register)
link, top side (wire, repeaters and the     560 ps, the partition's     planned
far register's setup)                       link port delay
macro loop, E3 read to E4 write             375 to 525 ps of 715        estimate
lock lookup-and-set                         about 620 ps of 715         estimate,
                                                                        not yet met
Gray pointer crossings                      one ``core_clk`` period     planned
==========================================  ==========================  =========

A link shares one cycle between the levels. After the 25 ps uncertainty,
715.7 ps are left, and the top's side gets 560 ps because the design review
estimated about 555 ps for a 515 um link with its repeaters. The end links are
about 535 um, so they are the top's tightest paths and have no margin. They
close only if the hub and the end partitions get ``core_clk`` at about the
same time, because the links run both ways and an offset helps one direction
only. If placement shows otherwise, the end links get a repeater register, which takes
one of the two spare cycles of the parity update. The lock loop has about 95 ps left on the review's estimate, so an offset of
up to 100 ps on the lock-table flops can recover a late placement. The top's
first synthesis put all of its 20 worst endpoints on this path, far beyond
that (run ``litija_plm-synth-1``), so the lock table's logic must come down
before any offset can help.
A clock offset on the macros does not help the macro loop, which starts and
ends at the same clock pin.

Clock targets
~~~~~~~~~~~~~

=====================================  =========  ===================================
figure                                 limit      planned
=====================================  =========  ===================================
``core_clk`` insertion, both levels    640 ps     partition tree 180 ps and top trunk
                                                  up to the partition pin 440 ps
                                                  (estimate)
``ch_clk`` insertion                   380 ps     about 150 ps (estimate)
skew inside a partition                60 ps      
``core_clk`` skew across the levels    120 ps     
each intentional offset                100 ps     listed in the offset record
=====================================  =========  ===================================

Hold buffers and SLVT
~~~~~~~~~~~~~~~~~~~~~

Hold buffers must stay under 7% of cell area and SLVT cells at or under 25% of
cells, at each level. We plan about 2% hold buffers in the partition, whose
crossings are cut for hold, and about 5% in the top (estimates). The top's
share depends on its offsets. At FF the smallest delay cell (``HB1xp67``, 0.058
um2) gives about 15 ps, so a 50 ps offset on a capture group costs about three
of them on every input whose shortest path is shorter. On the 1,400 macro input
pins that is about 250 um2, a third of what the 7% allows on the top's
10,960 um2 of cells at its first synthesis. We therefore put an offset on the smallest pin group that
closes its path and size it to that path. We plan no SLVT in the partition and SLVT in the top only where the
lock loop, the end links or the macro loop need it, under 10% of cells
(planned).
