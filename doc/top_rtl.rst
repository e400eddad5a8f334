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
``plm_fabric_port``       ingress register, ingress buffer (2 beats), write
                          pool (4 lines), response lines (2), port response
``plm_sequencer``         lookup stage, recompute queue (56), issue stage,
                          pins (2), drain and flush control
``plm_lock_table``        32 entries of stripe, busy bits and the state of a
                          whole-stripe operation
``plm_xbar_up``           E1 registers, grants, crossbar into the banks,
                          completion delay
``plm_xbar_down``         per-partition output registers, calendars, credits,
                          commands
``plm_parity_bank`` (4)   E2 to E4 pipeline, valid bits, two eviction slots
                          with their records
``plm_config_decoder``    configuration registers, error counters, status
========================  ===================================================

Fabric port
-----------

Every beat is taken into the ingress register, and the first beat of a
request also into one of two header slots, which form the ingress buffer of
*Litija-PLM interface*. The head slot is the sequencer's lookup operand. The
two beats of a line write go into one of four pool lines, half by half, and
the line waits there until its lock is set and it has gone down to its
partition. ``fab_wr_ready`` comes from a register. It is high when the buffer
will hold fewer than two beats after the current cycle, counting the head
that leaves in it, and, for the first beat of a line, when a pool line is
free. After a ``SET_FAILED`` or ``FLUSH`` packet the port takes nothing until
it has finished.

Rebuilt lines land in one of two response lines, booked when the hub grants
them. Error responses to rebuild reads and status beats use a single port
response. Responses leave in the order they became complete, through an
output register that ``fab_rd_ready`` holds.

Lock table and sequencer
------------------------

The lookup operand is either the head of the ingress buffer or the head of
the recompute queue, taking turns when both wait. In one cycle the lock table
compares the stripe with all 32 entries, tests the line's busy bit and the
entry's whole-stripe flag, picks the lowest free entry and sets the bit. The
next lookup sees the result. A line write needs a data credit of its
partition and its ``dn_ready``, and on success its pool line goes down as
``WRITE``.

Rebuild reads, writes to a failed line and recomputes gather seven
contributions. Such an operation reserves its stripe at its lookup, in a new
entry or in one that holds line writes, and every later request of the stripe
then waits behind it. The entry records the gather's kind, its target and,
for a rebuild read, the fabric tag. It issues once the other lines of the
stripe have finished.

A write whose completion is ``OLD_BAD`` sets the whole-stripe flag of its
entry and waits for its redo. Redos go one at a time, ahead of a gather that
waits on the same entry, once every other line is itself waiting for a redo.

The recompute queue has one entry for each hold-buffer entry that can send
``FIX`` (56 at ``LINE_DEPTH`` 6), and a ``FIX`` for a stripe that is already
queued is merged with it, so the hub grants ``FIX`` at once. A recompute
reserves its stripe when it reaches the head. Its lookups alternate with the
port's, because the head stripe is read into a register a cycle ahead.

The issue stage picks a waiting operation in round-robin order and checks it
one cycle later. It issues when the stripe has no eviction record in its bank,
every partition it needs has a rebuild credit and ``dn_ready``, a pin is free
and no earlier command is still waiting at a down-link. It then takes the
credits and loads the commands of all partitions at once.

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

Completions pass six registers in the hub before they reach the lock table.
A partition sends ``DONE_DELTA`` no earlier than the cycle in which flit 0 of
its delta is on the up-link. The delta's last flit is written into its bank
at the seventh clock edge after that cycle, which is the edge at which such a
completion clears the busy bit at the earliest, so a busy bit never clears
before the bank holds the delta. We chose this over tracking each line's
delta write in the table, which cost some 3,000 cells.

Pins
~~~~

An issued operation pins its stripe in one of two pin registers. A victim of a
pinned stripe stays in its eviction slot and is not merged, so the
``ADD_PARTIAL`` contribution finds it there and the parity line does not
change before it is read. The pin counts the operation's contributions as
they pass the bank and is released after the seventh. The bank sees a new pin
one cycle late. That is safe, because the issue stage checks the records in
the same cycle, and a slot opened after the check is full three cycles later
at the earliest.

Link hub and booking
--------------------

Each partition's up-link arrives over its long wire into the E1 register.
Requests are registered too, and the hub names the kind and bank of the
request it granted on ``up_gnt_kind`` and ``up_gnt_bank``, so a partition may
change its request at any time before a grant. A granted partition sits out
four decisions, because its request may still show the granted line until
three cycles after the grant reached it. With a grant decided in cycle t, ``up_gnt`` is high at the partition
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
``FIX``        always, one a cycle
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

Each bank has two eviction slots, each with its record. A delta that misses
on a valid line takes a slot, reserved at its grant. The victim's four flits
enter the slot from the top, so flit 0 is at the bottom when the slot is
full, and a merge or a contribution reads the bottom flit and turns the slot
once round. A full, unpinned slot is sent down to its parity home as
``MERGE`` with {bank, slot} as ``dn_aux``, and stays taken until
``up_mdone_valid`` returns it. A gather waits until no slot of its bank holds
its stripe. Once a subchannel is marked failed, a victim whose parity home it
is has no parity line left and is dropped instead of merged.

Flush
-----

``FLUSH`` waits until the lock table, the slots and the recompute queue are
empty. Each bank then walks its 128 indexes, one cycle for an invalid line. A
valid line goes through the pipeline as a walk line, which reads the tag and
the four flits into a slot and clears the valid bit, and only starts with a
slot free. Recomputes wait while the banks walk. The packet is done when every
walk has ended and the lock table, the slots and the recompute queue are
empty again.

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
``+chreset``     a reset of channel 2 during writes: writes replayed and
                 counted, and parity equal to the XOR of the data lines in
                 DRAM
``+corereset``   a core reset during writes, ``fab_wr_ready`` low for three
                 cycles after it, then writes to new stripes
``+backpressure``  five rebuild reads while ``fab_rd_ready`` is low
``+random``      1,500 line writes to random stripes, each of which evicts,
                 flush and check
===============  ===========================================================

Known limits
------------

* After synthesis without scan the top has about 68,000 cells, against the
  37,000 of the estimate. Some 19,000 are flip-flops, and most of the rest are
  the inverters behind them, because the kit's flip-flops have only a QN
  output. The recompute queue alone holds 1,500 of the flip-flops.
* In the block smoke test a hold-buffer entry lives about 90 cycles with a
  40 ns controller, and address-order writes reach 0.40 lines a cycle with
  ``LINE_DEPTH`` 6. The partition's entry lifetime sets most of this figure.
  The seven deltas of a stripe queue at one bank, one line every four cycles,
  which adds about 12 cycles to the lifetime on average.
* Random-stripe writes reach 0.09 lines a cycle. Every write evicts, and each
  bank's two slots stay taken for a whole merge, some 90 cycles. With eight
  records a bank, freed slots and records apart, the same run reached 0.19.
* The data credit of a write to the failed line is taken at its lookup, not
  when its gather starts.
