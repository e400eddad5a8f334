Litija-PLM top micro-architecture
=================================

The top takes line writes, rebuild reads and configuration packets from the
fabric, locks their stripes, sends the work down to the eight partitions and
keeps the partial parity of open stripes in four banks. This note explains how
the RTL does that, for a colleague who knows *Litija-PLM interface* and
*Litija-PLM design plan*. All timing is in core cycles.

========================  ===================================================
unit                      what it holds
========================  ===================================================
``plm_fabric_port``       ingress register, header queue (4) and its head
                          registers, write pool (4 lines), response lines
                          (2), port response
``plm_sequencer``         lookup stage, recompute queue (88), issue stage,
                          pins (2), drain and flush control
``plm_lock_table``        32 entries of stripe, busy bits and the state of a
                          whole-stripe operation
``plm_xbar_up``           E1 registers, grants, crossbar into the banks,
                          completion delay
``plm_xbar_down``         per-partition output registers, calendars, credits,
                          commands
``plm_parity_bank`` (4)   E2 to E4 pipeline, valid bits, two eviction slots,
                          eight eviction records
``plm_link_stage`` (8)    repeater registers on both links of a partition,
                          and its last core reset register
``plm_config_decoder``    configuration registers, error counters, status
========================  ===================================================

Fabric port
-----------

Every beat is taken into the ingress register, and the first beat of a
request also into a header queue of four entries. The two beats of a line
write go into one of four pool lines, half by half, and the line waits there
until its lock is set and it has gone down to its partition.

The head of the queue is copied into head registers, which are the
sequencer's lookup operand, so the lookup starts from flops. When the head
leaves, the copy is loaded from the entry behind it, or straight from the
port when the queue holds nothing else. A request is therefore looked up in
the cycle after its first beat was taken, and requests that queued behind a
stall are looked up in consecutive cycles until the queue has caught up. For
example, when the first line of a burst waits three cycles for a data credit,
the two lines behind it fill the queue, all three are looked up in the three
cycles after the credit returns, and the port has not stopped.
Both candidates for the next head, the entry behind it and the current one,
are formed before the lookup's result arrives, so the pop drives only the
last mux into the head registers and the next lookup operand.

``fab_wr_ready`` comes from a register. It is high when the queue will have a
free entry after the current cycle and, for the first beat of a line, a pool
line is free. A parity-home write and a request with operation code 3 queue like every
other request, and the sequencer drops and counts them when they reach the
head, in order with ``STATUS`` and ``CLEAR_ERRORS``. The parity-home compare
is made as the first beat is taken and kept in the queue entry, so the lookup
reads it from a flop (``head_home``). The pool's room is read before the take,
which is safe because a line's first beat is always followed by its second,
for which ready is high anyway. An assertion compares ready with the one from
the exact count. An empty head is loaded from the port in every
cycle, so ``fab_wr_valid`` drives no head register. After a ``SET_FAILED``
or ``FLUSH`` packet the port takes nothing until it has finished.

Rebuilt lines land in one of two response lines, booked when the hub grants
them. The free line is offered to the hub from registers, and the hub's
reservation arrives a cycle after its grant. Both lags are covered by the
three cycles in which the hub grants no other rebuilt line. Error responses
to rebuild reads and status beats use a single port response. Responses
leave in the order they became complete, through an output register that
``fab_rd_ready`` holds.

Lock table and sequencer
------------------------

The lookup operand is either the port's head registers or the head of the
recompute queue, taking turns when both wait. In one cycle the lock table
compares the stripe with all 32 entries, tests the line's busy bit and the
entry's whole-stripe flag, picks the lowest free entry and sets the bit. The
next lookup sees the result. The state that every entry would take without a
lookup is formed first, so the lookup's result only selects the last mux
into the entry registers. Everything else that follows a lookup happens a
cycle later: the pool line is granted its lock and flags, and the credit is
taken. The credits that a lookup may still use leave out a take that is on
its way, so two lookups for one partition in consecutive cycles cannot both
take its last credit.

A line write needs its partition's ``dn_ready`` and a data credit, and on
success its pool line goes down as ``WRITE``. When the partition has no data
credit left, no gathering operation waits to start and the recompute queue is
empty, the write takes the partition's rebuild credit instead and goes down
with ``dn_aux[0]`` set, so that it borrows the rebuild entry. The lock table
registers whether a gather or a redo waits, or was taken or reported in the
cycle before, and lending stops on that flag. It is a cycle late only in the
safe direction.

Rebuild reads, writes to a failed line and recomputes gather seven
contributions. Such an operation reserves its stripe at its lookup, in a new
entry or in one that holds line writes, and every later request of the stripe
then waits behind it. The entry records the gather's kind, its target and,
for a rebuild read, the fabric tag. It issues once the other lines of the
stripe have finished.

A write whose completion is ``OLD_BAD`` sets the whole-stripe flag of its
entry and waits for its redo. Redos go one at a time, ahead of a gather that
waits on the same entry, once every other line has finished or is itself
waiting for a redo. A redo that waited for the other bad write too would
hang both. With two bad old lines in one stripe, each redo gathers the other
line, which is still flagged, so both end spoilt.

The recompute queue has a place for each eviction record and each
hold-buffer entry that can hold a write (32 + 56 = 88 at ``LINE_DEPTH`` 6), and
a ``FIX`` for a stripe that is already queued is merged with it. While the
queue holds a stripe, line writes wait at the port and the walk starts no
line, so everything that can still send ``FIX`` was already a record or a
write in a hold-buffer entry when the queue was last empty. For example, if
the queue empties with 20 records and 40 writes in flight, at most 60 ``FIX``
can follow before it is empty again. The queue therefore never fills, and the
hub grants ``FIX`` at once. Writes wait only after a merge has found bad
parity bytes, so normal traffic is not slowed. A recompute
reserves its stripe when it reaches the head. Its lookups alternate with the
port's, because the head stripe is read into a register a cycle ahead.

The issue stage picks a waiting operation in round-robin order and checks it
one cycle later. It issues when the stripe has no eviction record in its bank,
every partition it needs has a rebuild credit and ``dn_ready``, a pin is free
and no earlier command is still waiting at a down-link. It then takes the
credits and loads the commands of all partitions at once. The banks look up
their records for the picked stripe and answer in the issue cycle, and the
picked entry's ready bit is registered too, leaving out an entry that issues
in the pick cycle. An assertion in the lock table checks that an issued
operation is still ready by the current state.

=====================  ==================  ================  ================
operation              ``READ_CONTRIB``    ``ADD_PARTIAL``   ``REBUILD``
=====================  ==================  ================  ================
rebuild read of f      seven others        parity home       f
write to failed f      seven others        parity home       none, the line
                                                             went down as
                                                             ``WRITE``
redo of line d         seven others        parity home       none
recompute              seven data lines    lowest of them    home, with
                                                             ``RECOMPUTE``
=====================  ==================  ================  ================

Completions pass the link stage and six registers in the hub before they
reach the lock table. A partition sends ``DONE_DELTA`` no earlier than the
cycle in which flit 0 of its delta is on the up-link. The delta's last flit
is written into its bank at the eighth clock edge after that cycle, which is
the edge at which such a completion clears the busy bit at the earliest, so a
busy bit never clears before the bank holds the delta. We chose this over
tracking each line's delta write in the table, which cost some 3,000 cells.

Pins
~~~~

An issued operation pins its stripe in one of two pin registers. A victim of a
pinned stripe stays in its eviction slot and is not merged, so the
``ADD_PARTIAL`` contribution finds it there and the parity line does not
change before it is read. The pin counts the operation's contributions as
they pass the bank and is released after the seventh. The issue stage sees
the records as they were a cycle before the issue, and the bank sees a new
pin two cycles after it. That is safe, because a victim missed by the check
opened its slot in the cycle before the issue at the earliest, and a slot
can be merged only once it is full, four cycles after it opened.

Link stages
-----------

Every signal between a partition and the top passes one repeater register at
the top side, in both directions, in ``plm_link_stage`` (``g_link[N].u_link``
for partition N). That covers the down-link and ``dn_ready``, the up-link
flits, requests and grants, credits, completions, merge reports and the
failed-subchannel configuration. A link stage also holds the partition's
last core reset register, so that the flow can place each one at its
partition's north edge. The stages are the same for all eight partitions, so
every fixed latency below holds for any of them.

The wide fields of a flit are clocked only with their valid bit. The
partition registers its link inputs again at its edge, so a flit from the
top's output register reaches the partition's logic three edges later.

======================================  ====================  ==============
path                                    edges, before         edges, now
======================================  ====================  ==============
hub grant decision to ``up_gnt`` pin    1                     2
partition request to grant decision     1                     2
flit leaving a partition to bank write  4                     5 (limit 6)
``DONE_DELTA`` to busy bit clear        7                     8
credit pulse to the top's counter       2                     3
down-link output register to pin        0                     1
======================================  ====================  ==============

Link hub and booking
--------------------

Each partition's up-link arrives through its link stage into the E1
register. Requests are registered too, already decoded by kind and bank, and
the hub names the kind and bank of the request it granted on ``up_gnt_kind``
and ``up_gnt_bank``, so a partition may change its request at any time before
a grant. With a grant decided in cycle t, ``up_gnt`` is high at the
partition in t+2, flit 0 leaves it in t+4, is in E1 in t+6 and in the bank's
E2 register in t+7. The partition's request may still show the granted line
until t+4, which the hub sees in t+6, so a granted partition sits out six
decisions and is granted again from t+7 at the earliest.

=============  ==============================================================
request        granted when
=============  ==============================================================
``DELTA``      the bank's input is free, the bank has an eviction slot and
               a record left after its reservations, and no contribution
               request waits for the bank
``CONTRIB``    the bank's input is free and no other contribution was granted
               in the last three cycles
``REBUILT``    a response line is free and no other rebuilt line was granted
               in the last three cycles
``FIX``        always, one a cycle
=============  ==============================================================

A delta gives way to any contribution request for its bank that could be
granted in the same cycle, not only to the one that is. That keeps the two
round-robin picks side by side instead of one after the other, and costs
nothing while no gather runs.

The grant's effects leave the hub a cycle after the decision: the delta
grant that reserves room in its bank, the booking in the target's calendar
and the response line reservation. Each is followed by three cycles in which
its bank, target or line cannot be granted again, which covers the lag.

Contributions go one line at a time. All seven of an operation go to one
target, whose down-link takes a line every four cycles anyway, and this keeps
every booking clear of the others and lets the four banks' pass registers be
ORed. A contribution granted in t passes its bank's pass register in t+9 to
t+12 and is in the target's output register in t+10 to t+13. Those four loads
are booked in the target's calendar. A line of the down-link scheduler starts
only when none of its four cycles is booked, and a command only when its one
cycle is free.

The crossbar behind E1 does not decode the flits' own kind and stripe. We
keep the kind and bank of every grant for its partition, and when the
partition's lockout reads 2, in t+5, we load them into one select register
per bank and one for the response lines. The select holds for the four
cycles in which the line is in E1, so each bank's mux is driven from its own
flops, and ``e1_valid`` only gates the bank's valid bit. An assertion in the
hub checks that every flit in E1 matches the select it meets. For the same
reason ``up_gnt_kind`` and ``up_gnt_bank`` are copies of the request
registers in every cycle, and the partition reads them only with
``up_gnt``.

Rebuilt lines pass one more register on their way from E1 to the response
lines. The line booked at the grant is kept for each partition, because a
partition is granted again only after its line has arrived.

Down-links and credits
----------------------

Each partition's output register is loaded, in this order, with a booked
contribution flit, the next flit of a line in progress, or the first flit of
a merge, a command or a write. Nothing new starts while ``dn_ready`` is low.
Merges to partition p come only from bank p[1:0]. A merge takes the merge
credit, or a data credit with ``DATA_ENTRY`` when at least two are left after
a lookup's take on its way, so that a lookup in the same cycle still finds
one. The credit counters start at ``LINE_DEPTH``, 1 and 1 and count the
pulses that the partitions return. A ``WRITE`` carries ``dn_aux[0]`` when it
borrows the rebuild entry.

Bank pipeline
-------------

With a grant decided in cycle t, the flits of a delta pass these edges, one
cycle apart. The last flit is written at the end of t+11.

=====  ===========================================================  ==========
edge   what happens                                                  flit 0
=====  ===========================================================  ==========
E2     flit into the bank register, tag read on flit 0               t+6 (end)
E3     hit and victim tag registered, data read of macro k[0]        t+7 (end)
E4     data write of ``(old AND hit) XOR delta``, tag write and      t+8 (end)
       valid bit on a miss, victim flit into its slot, or the
       contribution result into the pass register
=====  ===========================================================  ==========

Flit k of a line sits in data macro k[0] at address {index, k[1]}, so each
macro is read and written on alternate cycles. A macro is written with the
flit that it read a cycle earlier, so its write data is the AND and XOR of
its own read data, the hit and the delta, with no flit select in front of
``wd_in``. The hit and the flit select are registered in one copy for every
32 bits of each macro and of the read path into the slots and the pass
register, because a single register drove 128 multiplexers and 256 macro
pins in this loop. The hit, the victim's tag and the slot match are taken on
flit 0 and kept for the line. A contribution with ``ADD_PARTIAL`` reads the
data macro and XORs into its flits the cached partial (on a hit) and the
partial of any slot that holds its stripe. Other contributions pass without
touching the macros.

Lines reach a bank at least four cycles apart, so a line's tag and data
writes at E4 land before the next line reads the same index at E2 and E3.
The same-line bypass is therefore the order of the pipeline and needs no
forwarding path. Assertions in the bank check that no macro is read and
written in one cycle.

Eviction slots and records
--------------------------

Each bank has two eviction slots, which hold a victim's partial, and eight
records, which hold its stripe. A delta that misses on a valid line takes a
slot and a record, both reserved at its grant until its first flit's tag
compare. The victim's four flits enter the slot from the top, so flit 0 is at
the bottom when the slot is full, and a merge or a contribution reads the
bottom flit and turns the slot once round. A full, unpinned slot is sent
down to its parity home as ``MERGE`` with the record number as ``dn_aux``.
The slot is free again once its four flits have gone down, and the record
when ``up_mdone_valid`` returns its number. The bank of a record is that of
the parity home that returns it, so three bits name it. A gather waits until
no record of its bank holds its stripe. Once a subchannel is marked failed, a
victim whose parity home it is has no parity line left and is dropped, with
its record, instead of merged.

With one record for each slot, both slots of a bank stayed taken for a whole
merge at the controller, some 90 cycles, and writes to random stripes ran at
0.09 lines a cycle. Eight records let the slots turn over as fast as the
down-link takes the merges.

Flush
-----

``FLUSH`` waits until the lock table, the records and the recompute queue are
empty. Each bank then walks its 128 indexes, one cycle for an invalid line. A
valid line goes through the pipeline as a walk line, which reads the tag and
the four flits into a slot and clears the valid bit, and only starts with a
slot and a record free. The walk starts no line while a recompute waits or a
lock entry is in use (``walk_hold``). A recompute looks up only once every
bank reports no walk line in its stage input, E2 or E3 (``walk_quiet``), so
its contributions never meet a walk line and the bank's record check sees the
last walk victim. The recomputes that the walk's own merges ask for therefore
run during the flush. The packet is
done when every walk has ended and the lock table, the records and the
recompute queue are empty again.

Reset
-----

``core_rst_n`` is synchronized once and then passes two pipeline registers.
The second is kept once for the top and once for each partition, in its link
stage, so that the partitions and the top leave reset in the same cycle and
no single register drives all eight partitions. The valid bits, records,
slots, credits, lock entries, queues and counters have synchronous resets.
``fab_wr_ready`` is a register that reset clears, so it is low in the first
cycle after reset and rises in the second.

Unit tests
----------

``make unit-top`` builds the block smoke test in ``tests/unit/top`` with the
partition's RTL, a controller model per channel (reads answered after 30 to
37 of its cycles, write beats stalled one cycle in eight) and the clock gate
modelled by its function. The controller model can flag bytes of a line as
uncorrectable for its next read only, or for every read until the line is
written. Each run checks DRAM and the parity lines against its own record
of the writes, and ends with BENCH PASS or BENCH FAIL. In every run the test also checks at each partition's pins that the line sent
after a grant has the kind and bank that the grant named, and that no write
borrows a rebuild entry while a gather or a redo waits, and it counts
lookups, back-to-back lookups, lends and the records in use. Note that
back-to-back lookups come only from a queue that filled behind a stall,
because two-beat writes offer one request every two cycles. ``make
unit-top`` lints the top first and runs every run in Verilator with
assertions on, and ``make unit-top-sim`` runs them in the four-state
simulator.

=================  ===========================================================
plusarg            what it does
=================  ===========================================================
(none)             336 line writes over 48 stripes that evict each other,
                   partial masks, two flushes, rebuild reads and writes with
                   subchannel 3 failed, a rebuild read of a healthy line, the
                   parity-home and reserved-opcode counters, and a status read
                   right behind a reserved operation code
``+stream``        4,200 line writes in address order over 600 stripes, the
                   rate over the last 3,500, at least one lend, flush and check
``+errors``        an old line and an old parity line with a bad byte: the redo
                   and the recompute, and their counters
``+twobad``        two writes to one stripe whose old lines stay bad: both
                   redos finish within 20,000 cycles, spoilt, with DRAM and
                   parity unchanged and ``ERR_OLD_LINE`` and ``ERR_REBUILD``
                   at two each
``+race``          rebuild reads before and after the eviction of their
                   stripe's partial, with victims held in their slots
``+chreset``       a reset of channel 2 during writes: writes replayed and
                   counted, and parity equal to the XOR of the data lines in
                   DRAM
``+corereset``     a core reset during writes, ``fab_wr_ready`` low for three
                   cycles after it, then writes to new stripes
``+backpressure``  five rebuild reads while ``fab_rd_ready`` is low
``+random``        1,500 line writes to random stripes, each of which evicts,
                   flush and check, more records than slots in use in a bank
                   at some time, and at least one lookup right behind another
``+lend``          bursts of writes to partition 2 that borrow its rebuild
                   entry, among rebuild reads with subchannel 5 failed
=================  ===========================================================

Known limits
------------

* After synthesis without scan the top has about 84,600 cells, against the
  37,000 of the estimate and the specification's ceiling of 74,000. Some
  25,000 are flip-flops, and most of the rest are the inverters behind them,
  because the kit's flip-flops have only a QN output. The link stages hold
  about 3,300 of the flip-flops, the recompute queue about 2,400.
* In the block smoke test, address-order writes reach 0.49 lines a cycle
  with ``LINE_DEPTH`` 6 and writes to random stripes about 0.2. The partition's
  entry lifetime sets most of the first figure, and a port stall that lasts
  longer than the header queue can absorb is still lost for good.
* A granted partition waits seven cycles for its next grant, so one
  partition's up-link carries at most four lines in seven cycles.
* The checks of the timing are synthesis and a plain timing run of its
  netlist without wires. The link stages and the cut paths have not been
  placed yet.
* In that timing run the lookup loop still misses by up to about 50 ps: from
  the operand copies through the compare and the pop into the next operand,
  the head registers and the port's queue. The figure moves by some 30 ps
  from one synthesis run to the next, and the paths from the fabric ports
  pass or miss by less than 15 ps.
* The data credit of a write to the failed line is taken at its lookup, not
  when its gather starts.
