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
``plm_fabric_port``       ingress register, request queue (3), write pool
                          (4 lines), response lines (2), port response (1)
``plm_sequencer``         lookup stage, recompute queue (4), issue stage,
                          pins (2), drain and flush control
``plm_lock_table``        32 entries of stripe, busy bits and the state of a
                          whole-stripe operation
``plm_xbar_up``           E1 registers, grants, crossbar into the banks,
                          completion delay
``plm_xbar_down``         per-partition output registers, calendars, credits,
                          commands
``plm_parity_bank`` (4)   E2 to E4 pipeline, valid bits, eviction slots (2)
                          and records (8)
``plm_config_decoder``    configuration registers, error counters, status
========================  ===================================================

Fabric port
-----------

Every beat is taken into the ingress register. The first beat of a request
enters a three-deep request queue, whose head is the sequencer's lookup
operand. The two beats of a line write are also written into one of four pool
lines, half by half, and the line waits there until its lock is set and it has
gone down to its partition. ``fab_wr_ready`` comes from a register, so it can
only count room that nothing in the current cycle can take away. It is high
when the queue and the pool keep room for the beat now at the pins and the one
after it, and always for the second beat of a line. A request that waits at
the head therefore stops the port after at most two more requests. After a
``SET_FAILED`` or ``FLUSH`` packet the port takes nothing until it has
finished.

Rebuilt lines land in one of two response lines, booked when the hub grants
them. Error responses to rebuild reads and status beats use a single port
response. Responses leave in the order they became complete, through an
output register that ``fab_rd_ready`` holds.

Lock table and sequencer
------------------------

The lookup register is either the head of the request queue or the head of
the recompute queue, taking turns when both wait. In one cycle the lock table
compares the stripe with all 32 entries, tests the line's busy bit and the
entry's whole-stripe flag, picks the lowest free entry and sets the bit. The
next lookup sees the result. A line write needs a data credit of its
partition and its ``dn_ready``, and on success its pool line goes down as
``WRITE``.

Rebuild reads, writes to a failed line and recomputes hold the whole stripe.
They take an entry only when the stripe has none, so they wait behind the
writes of the stripe in port order. A recompute that waits also holds back
port requests of its stripe, so it cannot starve. The entry records the
operation's kind, its target and, for a rebuild read, the fabric tag.

A write whose completion is ``OLD_BAD`` sets the whole-stripe flag of its
entry and waits for its redo. Redos of one entry go one at a time, once every
other busy line of the entry is itself waiting for a redo.

The issue stage picks a waiting operation in round-robin order and checks it
one cycle later. It issues when the stripe has no eviction record in its bank,
every partition it needs has a rebuild credit and ``dn_ready``, a pin is free
and no earlier command is still waiting at a down-link. It then takes the
credits and loads the commands of all partitions at once.

=====================  ==================  ================  ================
operation              ``READ_CONTRIB``    ``ADD_PARTIAL``   ``REBUILD``
=====================  ==================  ================  ================
rebuild read of f      seven others        parity home       f
write to failed f      seven others        parity home       (data went
                                                             down as
                                                             ``WRITE``)
redo of line d         seven others        parity home       none
recompute              seven data lines    home + 1, XOR 1   home, with
                                                             ``RECOMPUTE``
=====================  ==================  ================  ================

Completions pass six registers in the hub before they reach the lock table.
A partition sends ``DONE_DELTA`` no earlier than the cycle in which flit 0 of
its delta is on the up-link. The delta's last flit is written into its bank
at the seventh clock edge after that cycle, which is the edge at which such a
completion clears the busy bit at the earliest, so a busy bit never clears
before the bank holds the delta. We chose this over tracking each line's delta write in the table,
which cost some 3,000 cells.

Pins
~~~~

An issued operation pins its stripe in one of two pin registers. A victim of a
pinned stripe stays in its eviction slot and is not merged. The pin is
released when the ``ADD_PARTIAL`` contribution has passed the bank, because
the partial is not needed after that and a write's own delta may need the
slot. A recompute keeps its pin until its parity line is written, since a
merge before that would be overwritten. The bank sees a new pin one cycle
late. That is safe, because the issue stage checks the records in the same
cycle, and a slot opened after the check is full three cycles later at the
earliest.

Link hub and booking
--------------------

Each partition's up-link arrives over its long wire into the E1 register.
Requests are registered too, and a granted partition sits out three
decisions, because its request stays stale until two cycles after it saw the
grant. With a grant decided in cycle t, ``up_gnt`` is high at the partition
in t+1, flit 0 is in E1 in t+4 and at the bank's E2 in t+5.

=============  ==============================================================
request        granted when
=============  ==============================================================
``DELTA``      the bank's input is free and the bank has an eviction slot and
               a record left after its reservations
``CONTRIB``    the bank's input is free and no other contribution was granted
               in the last three cycles
``REBUILT``    a response line is free and no other rebuilt line was granted
               in the last three cycles
``FIX``        the recompute queue has room after its reservations
=============  ==============================================================

Contributions go one line at a time. All seven of an operation go to one
target, whose down-link takes a line every four cycles anyway, and this keeps
every booking clear of the others and lets the four banks' pass registers be
ORed. A contribution granted in t passes its bank's pass register in t+7 to
t+10 and is in the target's output register in t+8 to t+11. The grant books
those four loads in the target's calendar. A line of the down-link scheduler
starts only when none of its four cycles is booked, and a command only when
its one cycle is free.

Down-links and credits
----------------------

Each partition's output register is loaded, in this order, with a booked
contribution flit, the next flit of a line in progress, or the first flit of
a merge, a command or a write. Nothing new starts while ``dn_ready`` is low.
Merges to partition p come only from bank p[1:0]. A merge takes the merge
credit, or a data credit with ``DATA_ENTRY`` when at least two are left, so
that a lookup in the same cycle still finds one. The credit counters start
at ``LINE_DEPTH``, 1 and 1 and count the pulses that the partitions return.

Bank pipeline
-------------

=====  ===========================================================  ==========
edge   what happens                                                  cycle
=====  ===========================================================  ==========
E2     flit into the bank register, tag read on flit 0               t+4 (end)
E3     hit and victim tag registered, data read of macro k[0]        t+5 (end)
E4     data write of ``(old AND hit) XOR delta``, tag write and      t+6 (end)
       valid bit on a miss, victim flit into its slot, or the
       contribution result into the pass register
=====  ===========================================================  ==========

Flit k of a line sits in data macro k[0] at address {index, k[1]}, so each
macro is read and written on alternate cycles. The hit, the victim's tag and
the slot match are taken on flit 0 and kept for the line. A contribution with
``ADD_PARTIAL`` reads the data macro and XORs into its flits the cached
partial (on a hit) and the partial of any slot that holds its stripe. Other
contributions pass without touching the macros.

Lines reach a bank at least four cycles apart, so a line's tag and data
writes at E4 land before the next line reads the same index at E2 and E3.
The same-line bypass is therefore the order of the pipeline and needs no
forwarding path. Assertions in the bank check that no macro is read and
written in one cycle.

Eviction slots and records
--------------------------

A delta that misses on a valid line takes a slot and a record, both reserved
at its grant. The victim's four flits enter the slot from the top, so flit 0
is at the bottom when the slot is full, and a merge or a contribution reads
the bottom flit and turns the slot once round. A full, unpinned slot is sent
down to its parity home as ``MERGE`` with its record number as ``dn_aux``.
The slot is free after the fourth flit, and the record when ``up_mdone_valid``
returns its number. A rebuild or recompute waits until no record of its bank
holds its stripe.

Flush
-----

``FLUSH`` waits until the lock table is empty and every record is clear. Each
bank then walks its 128 indexes, one cycle for an invalid line. A valid line
goes through the pipeline as a walk line, which reads the tag and the four
flits into a slot and clears the valid bit, and only starts with a slot and a
record free. The packet is done when every walk has ended and every record is
clear.

Reset
-----

``core_rst_n`` is synchronized once and then passes two pipeline registers,
whose output resets both the partitions and the top. The valid bits, records,
slots, credits, lock entries, queues and counters have synchronous resets.
``fab_wr_ready`` is a register that reset clears, so it is low in the first
cycle after reset and rises in the second.

Unit tests
----------

``make unit-top`` builds the block smoke test in ``tests/unit/top`` with the
partition's RTL, a controller model per channel (reads answered after 30 to
37 of its cycles, write beats stalled one cycle in eight) and the clock gate
modelled by its function. Each run checks DRAM and the parity lines against
its own record of the writes, and ends with BENCH PASS or BENCH FAIL. The
runs below pass in Verilator with assertions on and in the four-state
simulator.

===============  ===========================================================
plusarg          what it does
===============  ===========================================================
(none)           336 line writes over 48 stripes that evict each other,
                 partial masks, two flushes, rebuild reads and writes with
                 subchannel 3 failed, a rebuild read of a healthy line, the
                 parity-home and reserved-opcode counters
``+stream``      4,200 line writes in address order over 600 stripes, the
                 rate over the last 3,500, flush and check
``+errors``      an old line and an old parity line with a bad byte: the redo
                 and the recompute, and their counters
``+race``        rebuild reads before and after the eviction of their
                 stripe's partial, with victims held in their slots
``+chreset``     a reset of channel 2 during writes: completions with
                 errors, a recompute, and parity equal to the XOR of the data
                 lines in DRAM
``+corereset``   a core reset during writes, ``fab_wr_ready`` low for three
                 cycles after it, then writes to new stripes
``+backpressure``  five rebuild reads while ``fab_rd_ready`` is low
``+random``      1,500 line writes to random stripes, each of which evicts,
                 flush and check
===============  ===========================================================

Known limits
------------

* After synthesis without scan the top has about 65,000 cells, against the
  37,000 of the estimate. Some 18,000 are flip-flops, and most of the rest are
  the inverters behind them, because the kit's flip-flops have only a QN
  output.
* In the block smoke test a hold-buffer entry lives about 90 cycles with a
  40 ns controller, and address-order writes reach 0.42 lines a cycle with
  ``LINE_DEPTH`` 6. The partition's entry lifetime sets this figure. The
  seven deltas of a stripe queue at one bank, one line every four cycles,
  which adds about 12 cycles to the lifetime on average.
* Random-stripe writes reach 0.19 lines a cycle. Every write evicts, and the
  merges then wait for the parity home's merge entry or two of its data
  credits, which holds their slots and stops deltas at the hub. The lock
  table is full in about a quarter of the cycles.
* A rebuild needs ``dn_ready`` of the failed partition too. If its controller
  keeps its reset asserted, rebuilds of that subchannel wait.
* With ``FAILED_VALID`` set, a ``FIX`` is dropped and counted in
  ``ERR_REBUILD``, because a recompute would read the failed line.
