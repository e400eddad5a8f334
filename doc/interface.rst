Litija-PLM interface
====================

Litija-PLM keeps the parity of lines striped over the eight 32-bit subchannels
of one four-channel DDR5 controller. The fabric writes lines and asks for
rebuilt lines on two valid/ready ports at the north edge. Each subchannel has
its own controller port at the south edge, served by its own channel
partition. This document gives what is seen at those ports and at the
configuration registers, and the link between the partitions and the top,
which is the partition's own port list. All sizes here are for the planned
``LINE_DEPTH`` of 6.

Addresses
---------

A line is 64 bytes. A fabric address ``addr[29:0]`` is
``{stripe[26:0], subchannel[2:0]}``. For stripe ``s``:

========================  ==================  ==================================
item                      value               example, stripe 0x00209
========================  ==================  ==================================
parity home               ``s[2:0]``          subchannel 1
parity bank               ``s[1:0]``          bank 1
cache index in the bank   ``s[8:2]``          0x02
cache tag                 ``s[26:9]``         0x00001
========================  ==================  ==================================

The seven lines of a stripe whose subchannel is not the parity home hold data.
The parity line holds their XOR. The controller of subchannel ``c`` sees the
stripe number as its line address (``chN_req_addr``).

The block keeps one invariant for every stripe, at every moment when no
operation of that stripe is in flight:

    parity line in DRAM XOR partial parity held in the block (cache line and
    eviction buffer) = XOR of the seven data lines in DRAM.

Fabric write port
-----------------

=================  =====  ====================================================
port               dir    meaning
=================  =====  ====================================================
``fab_wr_valid``   in     a beat is offered
``fab_wr_ready``   out    the beat is taken in a cycle with both high
``fab_wr_op``      in     0 line write, 1 rebuild read, 2 configuration,
                          3 reserved
``fab_wr_addr``    in     line address
``fab_wr_data``    in     one half line (beat 0: bytes 0 to 31, beat 1: bytes
                          32 to 63), or a configuration packet
``fab_wr_mask``    in     byte enables of the half line (bit ``i`` for byte
                          ``i`` of the beat)
``fab_wr_tag``     in     request tag, returned with the response
=================  =====  ====================================================

Byte ``i`` of a beat is data bits ``[8i+7:8i]``, on this port and on every
other port below.

A line write takes two beats. ``op``, ``addr`` and ``tag`` are taken from the
first beat and ignored on the second. ``fab_wr_valid`` may be low between the
two beats of a line write. The port takes one beat a cycle, so one line write
every two cycles is the sustained rate. A rebuild read and a configuration
packet take one beat each, and their mask is ignored. A request with
operation code 3 is one beat. It is taken and queued like any other, and
dropped and counted in ``ERR_REQUEST`` when it leaves the queue.

``fab_wr_ready`` depends on registered state only, because the port's input
and output budgets leave no time for a path from ``fab_wr_addr`` to it. The
port keeps taken requests in a queue of four, and ready is high whenever the
queue has room for a request. It is low while the core domain is in reset and in the
cycle after it leaves reset, so a request offered in the first cycle after
reset is taken in the second.

The lock table looks up one request a cycle, so a queue that filled during a
short stall drains faster than the port fills it, and the port loses no
cycle. A request at the head of the queue waits there while:

* its line is busy (an earlier write of the same line, or an operation that
  holds or has reserved the whole stripe, has not finished),
* the lock table has no free entry and the stripe has none,
* the partition of the line has no free hold-buffer entry for a write,
* a flush is running or a configuration packet waits for the block to drain,
* a status or error response finds the port's response full,
* it is a line write and the recompute queue is not empty (see Completions).

Requests leave the queue in the order they were taken.

A line write to a parity home (``addr[2:0] == addr[5:3]``) is taken on both
beats and queued like any other request. It is dropped and counted in
``ERR_PARITY_HOME`` when it leaves the queue, and it gives no response.

Line write
~~~~~~~~~~

The write is ordered with every other request of its line by the lock table.
Its partition issues the read of the old line as soon as the first flit has
arrived. The write of the new bytes waits for the old line, so that DRAM
never holds the new line while the old one is unknown. (An earlier write
could leave two lines of one stripe unknown after a channel reset, which no
parity can rebuild.)
Its partition reads the old line, writes the new bytes under the mask, and
sends ``(old XOR new) AND mask`` to the stripe's parity bank, which adds it to
the stripe's partial parity. The write has no response on the fabric. A write
with mask zero reads its old line and writes with mask zero.

================================  ============================================
condition                         what happens
================================  ============================================
normal                            read old, write new under mask, delta to the
                                  bank
line's subchannel failed          old line rebuilt from the other seven, delta
                                  to the bank, nothing written to the failed
                                  subchannel
parity home failed                new bytes written, no delta. The old line
                                  is not read, so its bad bytes are not
                                  counted.
old line has uncorrectable        no delta. The write is redone as a write to a
bytes, no subchannel failed       failed line, then the whole line (rebuilt old
                                  bytes with the new bytes under the mask) is
                                  written. ``ERR_OLD_LINE`` counts it.
old line has uncorrectable        new bytes written under the mask, except
bytes, another subchannel failed  the bad ones, which stay marked in DRAM. The
                                  delta leaves them out. ``ERR_OLD_LINE``
                                  counts it, and a later rebuild that needs
                                  those bytes ends with an error.
================================  ============================================

Rebuild read
~~~~~~~~~~~~

A rebuild read of line ``(s, f)`` returns the line rebuilt from the other
seven lines of the stripe and the block's partial parity. The response is two
beats on the read-response port with the request's tag.

Gathering operations
~~~~~~~~~~~~~~~~~~~~

A rebuild read, a write to the failed line, the redo of a write after
``OLD_BAD`` and a recompute all gather seven contributions, and they share
one set of rules.

1. The operation reserves its whole stripe in the lock table when it is
   taken (the redo of a write when ``OLD_BAD`` arrives, a recompute when it
   reaches the head of the recompute queue), so every later request of the
   stripe waits behind it and it cannot be starved.
2. It starts only when no other operation holds a line of the stripe and no
   eviction record holds the stripe. Victims evicted while it waits are merged
   as usual. A redo does not wait for another write of the stripe that has
   reported ``OLD_BAD`` itself. That write has written nothing and sent no
   delta, so the redo gathers its old line, finds the bad bytes and ends
   spoilt, and then the other redo runs the same way. Both are counted, and
   two bad lines in one stripe never deadlock. A redo also goes ahead of a
   gather that has reserved the stripe but not started (a recompute waiting
   for that very write, for example), which then waits for the redo.
3. It starts by taking, in one cycle, every credit it needs: the rebuild
   credit of each of the seven contributing partitions, and the target's
   rebuild credit (rebuild read, recompute) or data credit (write to the
   failed line, already held by the redo). Otherwise two gathers could each
   hold a credit that the other waits for.
4. Exactly one of its contributions carries ``ADD_PARTIAL`` (the parity
   home's, or for a recompute the lowest contributing subchannel's). From the
   operation's start until the last of its contributions has passed the bank,
   a victim of the stripe stays in its eviction buffer, so that the
   ``ADD_PARTIAL`` contribution finds it there and the parity line does not
   change before it is read. Holding the victim until the lock is released
   instead can deadlock two gathering writes on stripes of one cache line. A
   recompute's own parity write is kept ahead of a released victim's merge by
   the merge order in the parity home (see Completions).
5. Its target finishes only after all seven contributions have arrived, even
   when one carries ``ERROR``, so a lock entry is never reused while
   contributions for it are on their way.

The response has ``fab_rd_error`` high on both beats and zero data when no
subchannel is marked failed, when ``f`` is not the failed subchannel, when
``(s, f)`` is a parity home, or when a contributing line had uncorrectable
bytes. Only the last case is counted (``ERR_REBUILD``).

Read-response port
------------------

=================  =====  ====================================================
port               dir    meaning
=================  =====  ====================================================
``fab_rd_valid``   out    a beat is offered
``fab_rd_ready``   in     the beat is taken in a cycle with both high
``fab_rd_data``    out    half line (beat 0 bytes 0 to 31) or status word
``fab_rd_tag``     out    tag of the request
``fab_rd_last``    out    last beat of the response
``fab_rd_error``   out    the response carries no valid data
``fab_error_irq``  out    level, high while any error counter is not zero and
                          ``IRQ_ENABLE`` is set
=================  =====  ====================================================

A rebuild response has two beats and a status response one. The beats of one
response are never interleaved with another's. Responses leave in the order
their data is complete, which is free between requests. The port may hold
``fab_rd_ready`` low for any time. The block then stalls rebuilds at their
grant, never inside the pipeline.

Configuration packets
---------------------

A configuration beat carries a packet in ``fab_wr_data``.

================  ====================  ======================================
opcode [3:0]      name                  effect
================  ====================  ======================================
0                 ``NOP``               none
1                 ``SET_FAILED``        ``FAILED_VALID`` gets ``data[8]`` and
                                        ``FAILED_SUB`` gets ``data[6:4]``
2                 ``FLUSH``             every valid cache line is evicted and
                                        merged into DRAM
3                 ``STATUS``            one status beat returns with the tag
4                 ``CLEAR_ERRORS``      every error counter is set to zero
5                 ``SET_IRQ``           ``IRQ_ENABLE`` gets ``data[16]``
6 to 15           reserved              counted in ``ERR_REQUEST``
================  ====================  ======================================

Bits that an opcode does not use are ignored.

``SET_FAILED`` and ``FLUSH`` wait until the lock table is empty, every
eviction record is clear and the recompute queue is empty, and the port takes
no further request until they have finished. Once a subchannel is marked
failed, a victim whose parity home is that subchannel is dropped when it
leaves the cache, because its parity line can no longer be written.
Returning a failed subchannel to service is not built. Once ``FAILED_VALID``
is cleared, by the packet or by a core reset, the lines of that subchannel
written while it was failed and the parity lines of stripes whose home it is
are stale. A flush has finished when every bank has walked all its lines, every
record is clear and the lock table and the recompute queue are empty. A bank
starts no line of its walk while a recompute waits or holds its lock, so the
recomputes that the walk's merges ask for run during the flush. Other packets take effect when they leave the head of
the port's queue, in order with the requests around them, and
``fab_error_irq`` follows a cycle later.

Registers
~~~~~~~~~

Every register is reset by the core reset.

====================  =====  ============================================
register              bits   meaning
====================  =====  ============================================
``FAILED_VALID``      1      a subchannel is marked failed
``FAILED_SUB``        3      which one
``IRQ_ENABLE``        1      drives ``fab_error_irq``, reset value 1
``ERR_PARITY_HOME``   8      data writes to a parity home
``ERR_OLD_LINE``      8      writes whose old line had uncorrectable bytes
``ERR_MERGE``         8      merges whose old parity had uncorrectable bytes
``ERR_CHANNEL``       8      writes issued again after a channel reset
``ERR_REBUILD``       8      gathers spoilt by an uncorrectable contribution
``ERR_REQUEST``       8      reserved operation codes and opcodes
====================  =====  ============================================

Counters stop at 255. An error of an operation still in flight when a
``STATUS`` or ``CLEAR_ERRORS`` leaves the queue may be counted before or after
it.

The status beat holds, from bit 0: ``FAILED_SUB`` [2:0], ``FAILED_VALID``
[3], ``IRQ_ENABLE`` [4], flush running [5], lock entries in use [11:6],
recompute queue not empty [12],
``ERR_PARITY_HOME`` [23:16], ``ERR_OLD_LINE`` [31:24], ``ERR_MERGE`` [39:32],
``ERR_CHANNEL`` [47:40], ``ERR_REBUILD`` [55:48], ``ERR_REQUEST`` [63:56].
Other bits are zero. A recompute leaves the recompute queue when it reserves
its stripe.

Controller ports
----------------

Each partition has one controller port (``chN_`` at the top, ``ch_`` on the
partition), clocked by its own ``ch_clk`` at 800 MHz.

===================  =====  ==================================================
port                 dir    meaning
===================  =====  ==================================================
``ch_req_valid``     out    a request beat is offered
``ch_req_ready``     in     the beat is taken in a cycle with both high
``ch_req_write``     out    1 write, 0 read
``ch_req_tag``       out    hold-buffer entry of the operation
``ch_req_addr``      out    stripe number
``ch_req_data``      out    half line of a write
``ch_req_mask``      out    byte enables of a write
``ch_req_last``      out    last beat of the request
``ch_rsp_valid``     in     a response beat (the port has no ready)
``ch_rsp_tag``       in     tag of the read
``ch_rsp_data``      in     half line
``ch_rsp_mask``      in     bytes that the controller found uncorrectable
``ch_rsp_last``      in     last beat of the response
===================  =====  ==================================================

A read is one beat (``last`` high, data and mask zero). A write is two beats,
bytes 0 to 31 then 32 to 63, with the same tag and address, and
``ch_req_valid`` may be low between them. An offered request beat stays
unchanged until taken, except around a reset of either domain. A write burst
that a core reset cuts is closed with a second beat whose mask is zero. A
second beat that the controller has not taken within four ``ch_clk`` edges
after the core domain enters reset carries mask zero. Of the two response
beats, the one with ``ch_rsp_last`` low carries bytes 0 to 31, and
``ch_rsp_valid`` may be low between the two beats of a read. The controller
must keep the order of requests to one address, and may return reads of
different addresses in any order. A read returns two beats in order, and the
beats of two reads are never interleaved. A partition issues a read only when
both of its beats have room in its response FIFO, so responses never wait.

Link between the partitions and the top
---------------------------------------

Each partition has its own down-link from the top and up-link to it, with
128-bit flits, four to a line. Every link input is registered at the
partition's edge before any logic uses it, and every link output comes
straight from a register, so each long wire has a whole cycle at the top.

Down-link
~~~~~~~~~

The top sends flits with no back-pressure. The flits of one line arrive in
four consecutive cycles, flit 0 first, and the header fields (``dn_kind``,
``dn_lock``, ``dn_stripe``, ``dn_flags``, ``dn_aux``) are equal on all four.

================  ======  =====================================================
kind              flits   meaning and fields
================  ======  =====================================================
``WRITE``         4       new line (``dn_data``) and byte enables (``dn_mask``)
                          of a write. Flags: ``OLD_REBUILD`` (the old line is
                          rebuilt from seven contributions, not read),
                          ``WRITE_DRAM``, ``SEND_DELTA``, ``FULL_LINE``
                          (write all 64 bytes after the rebuild)
``READ_CONTRIB``  1       read the line of stripe ``dn_stripe`` and send it up
                          as a contribution to partition ``dn_aux``. Flag
                          ``ADD_PARTIAL``: the bank adds its partial parity
                          to this contribution
``REBUILD``       1       gather seven contributions for lock ``dn_lock``.
                          Flag ``RECOMPUTE`` clear: send the result up as a
                          rebuilt line. Set: write it as the parity line
``MERGE``         4       evicted partial parity of stripe ``dn_stripe`` from
                          eviction record ``dn_aux`` (0 to 7 in its bank). Flag
                          ``DATA_ENTRY``: it holds a data entry
``CONTRIB``       4       a contribution for lock ``dn_lock``, passed
                          through its bank
================  ======  =====================================================

``dn_ready`` is high when the partition's core side is out of reset. The top
starts no operation toward a partition whose ``dn_ready`` is low. A channel
reset does not lower it: operations that need the controller wait inside the
partition until its channel side is released (see Resets), and gathers that
need no controller go on, so a failed subchannel held in reset stops nothing.

Hold-buffer credits
~~~~~~~~~~~~~~~~~~~

A partition has ``LINE_DEPTH`` data entries, one merge entry and one rebuild
entry, eight in all, and the hold-buffer entry number is the read's
``ch_req_tag``. The top keeps one credit counter for each class and
partition, set at reset to 6, 1 and 1. It takes a credit when it sends
``WRITE`` (data), ``MERGE`` (merge, else data with the ``DATA_ENTRY`` flag),
``READ_CONTRIB`` and ``REBUILD`` (rebuild). A partition returns a credit with a
one-cycle pulse on ``up_credit_data``, ``up_credit_merge`` or
``up_credit_rebuild`` when it frees an entry of that class.

A write may borrow the rebuild entry. When a partition has no data credit
left, no gathering operation waits to start and the rebuild credit is free,
the top takes the rebuild credit for the write and sends its ``WRITE`` with
``dn_aux[0]`` set (``dn_aux`` is otherwise zero on a ``WRITE``). The partition
returns the rebuild credit when that write frees the entry. A write in a
borrowed entry whose old line has uncorrectable bytes is finished like a
write with another subchannel failed (``BAD_DONE``) and never redone, because
two redos in borrowed entries of two partitions would each hold the rebuild
entry that the other needs. The address-order
workload writes seven lines of a stripe into one partition every 14 cycles
or so and then pauses, and a seventh entry for writes is what lets the port
keep taking one line every two cycles through such a burst.

A credit may come back before its entry is free, as long as the entry is
free by the cycle in which the first flit of a ``WRITE`` sent on that credit
can reach the partition.

The merge and rebuild entries are what keeps the block free of deadlock. A
merge never waits for a data entry, so the eviction buffers always drain.
Its ``FIX`` is requested ahead of every line that can wait for room, so a
merge never waits for a delta either. A
contribution never waits for a data entry either, so a rebuild passes even
when every data entry holds a write whose delta waits for eviction room, and
the victim that the rebuild pins is freed once it has passed. A write in a
borrowed rebuild entry does not undo this. Lending stops as soon as a gather
waits, victims are pinned only by gathers that have started with all their
credits, and the borrowed entry's delta then waits only for slots that merges
free.

Up-link
~~~~~~~

A partition asks for the up-link for a whole line with ``up_req``,
``up_req_kind`` and ``up_req_bank`` (``stripe[1:0]`` of the line, for every
kind). It may change its request in any cycle before a grant, for example to
put a contribution or a ``FIX`` ahead of a delta that waits for eviction room. The top
answers with ``up_gnt`` and names what it grants on ``up_gnt_kind`` and
``up_gnt_bank``, taken from a request that it has seen. The partition then
sends a line of that kind and bank, which it still holds, because a line
that has been requested is never dropped.

With ``up_gnt`` high at the partition's pin in cycle ``g``, flit 0 is on the
``up_`` outputs in cycle ``g+2`` and flits 1 to 3 follow in the next three
cycles, with equal header fields. From cycle ``g+3`` the request shows only
lines not yet granted, and the top grants the same partition again no
earlier than ``g+4``, from a request presented in ``g+3`` or later. A granted
flit never waits, so the parity update latency is fixed.

Without the change of request, a partition whose delta waits for room in a
bank that holds a victim pinned by a rebuild could never send its
contribution to that rebuild, and the block would hang. In the same way, a
``FIX`` that waited behind such a delta would keep its merge's eviction
record, which is the room that the delta waits for.

==============  ======  ======================================================
kind            flits   meaning
==============  ======  ======================================================
``DELTA``       4       delta of a write for bank ``up_req_bank``. The top
                        grants it only when the bank has room for a victim
``CONTRIB``     4       contribution for partition ``up_target``, through
                        bank ``up_req_bank``. Flag ``ADD_PARTIAL`` as sent
                        down. Granted only with the target's four down-link
                        cycles booked, whatever the eviction buffer holds
``REBUILT``     4       rebuilt line for the read-response port. Granted only
                        with a free line of the read-response buffer booked
``FIX``         1       ask the top to recompute the parity of
                        ``up_stripe``. Always granted, and requested
                        ahead of rebuilt lines and deltas, because its
                        grant frees an eviction record
==============  ======  ======================================================

``up_flags`` carries ``ERROR`` (the data is not valid, for a contribution or a
rebuilt line) and ``ADD_PARTIAL``.

``up_target`` is the ``dn_aux`` of the contribution read, and zero for the
other kinds. The data of a ``FIX`` flit is not defined. On the down-link, bit
0 of ``dn_flags`` on a ``CONTRIB`` flit is the ``ERROR`` flag that the
contribution left its partition with. A ``CONTRIB`` line that no entry is
gathering for is dropped.

A contribution with ``ERROR`` spoils the line it goes into. A rebuilt line is
then sent with ``ERROR``, a recompute writes nothing, and a write that
rebuilds its old line sends no delta and writes nothing. Each completes with
``up_cmp_error``. "Another subchannel is failed" means that ``FAILED_VALID``
is set and ``FAILED_SUB`` is not the partition's own ``cfg_channel_id``.

The parity update runs over these register edges. Each flit of a delta is
written into its bank five cycles after it leaves the partition, against the
limit of six. The link stage is a repeater register at the top's side of
every link signal, in both directions, because the end partitions' links are
too long for one cycle.

=====  =====================================================================
edge   register
=====  =====================================================================
E0     partition's up-link output register
L      link stage near the partition
E1     hub register at the centre of the strip
E2     bank input register, tag read on a line's first flit
E3     tag compare registered, data macro read
E4     data macro write of ``(old AND hit) XOR delta``, tag write on a miss
=====  =====================================================================

Completions
~~~~~~~~~~~

``up_cmp_valid`` pulses once for each operation that the partition finishes,
with its lock entry on ``up_cmp_lock``.

================  ==========================================================
``up_cmp_code``   meaning
================  ==========================================================
``DONE_DELTA``    finished, a delta line was sent
``DONE``          finished, no delta was sent
``OLD_BAD``       a write's old line had uncorrectable bytes and no subchannel
                  is failed. No delta was sent, and the entry now waits for
                  seven contributions under the same lock entry
``BAD_DONE``      finished, the old line had uncorrectable bytes and another
                  subchannel is failed, or the write was in a borrowed
                  rebuild entry. A delta of the good bytes was sent
================  ==========================================================

``up_cmp_error`` marks a write whose controller requests were issued again
after a channel reset, or a gather whose line was spoilt by a contribution
with ``ERROR``. A write is finished when its delta has been granted and the
controller has taken the last beat of its write (only the grant, with
``WRITE_DRAM`` clear). After ``OLD_BAD`` the entry gathers its seven
contributions, sends the delta and writes the whole line, whatever
``FULL_LINE`` said. The target of a rebuild is finished when the rebuilt line
has been granted, or when the controller has taken the parity line of a
recompute. Contributions send no completion.

The sequencer clears a write's busy bit when the completion has come and,
after ``DONE_DELTA``, the bank has written the delta's last flit.

Each bank has two eviction slots, which hold a victim's partial until its
``MERGE`` flits have gone down, and eight eviction records, which hold its
stripe until the merge is finished. A ``DELTA`` grant reserves a slot and a
record until the cycle after its first flit's tag compare, when the slot
holds the victim or is known to be free again. Keeping the records apart
from the slots lets a slot take the next victim while the merge before it is
still at the controller.

The recompute queue has ``32 + 8 x (LINE_DEPTH + 1)`` places (88 at
``LINE_DEPTH`` 6), one for each eviction record and each hold-buffer entry that
can hold a write, and a ``FIX`` for a stripe already in the queue is merged
with it. Every ``FIX`` comes from the merge of a record, and every record from
a write's delta or a line of the flush walk. No line write is looked up and no
walk line starts while the queue is not empty, so the queue never holds more
stripes than there were records and writes when it was last empty, and
``FIX`` never waits.

``up_mdone_valid`` pulses when a merge is finished, with its record on
``up_mdone_rec``, so the bank frees the record. ``up_mdone_error`` marks a
merge whose old parity had uncorrectable bytes, and ``ERR_MERGE`` counts
it. Such a merge writes only the good bytes, so the bad ones stay marked in
DRAM. With no subchannel failed, the partition also sends ``FIX`` for the
stripe, so the top recomputes its parity under a whole-stripe lock
(rebuilding the parity line from the seven data lines and the partials still
held), which repairs the bad bytes. The good bytes are merged all the same,
because a recompute that a second bad line spoils writes nothing, and the
parity line must then still cover the partial. The recompute starts only
once no eviction record holds the stripe, and the merge frees its record
only after the controller has taken its write, so that write always comes
first.

``up_mdone_valid`` comes once the merged parity has been taken by the
controller and, for a merge that sends ``FIX``, the ``FIX`` has been
granted. Merges of one
parity line are ordered by the partition, which reads the old parity of a
merge only when no older merge or recompute of the same stripe is left in its
hold buffer. Otherwise a merge could read the parity line before a recompute
writes it.

Resets
------

``core_rst_n`` and each ``chN_rst_n`` are asynchronous, asserted low. Each
domain has its own reset synchronizer. The core reset is synchronized once at
the top and reaches every partition through two pipeline registers, so the
whole core domain leaves reset in one cycle. The core domain is in reset from
the third ``core_clk`` edge after ``core_rst_n`` falls (the synchronizer's
output and the two pipeline registers), and ``fab_wr_ready`` and
``fab_rd_valid`` are low from then on. A beat taken in the two cycles before
is lost with the rest of the domain's state. The core domain leaves reset at
the fourth ``core_clk`` edge after ``core_rst_n`` rises. A channel reset
enters its partition's channel side through that partition's own
synchronizer, and ``ch_req_valid`` is low from the first ``ch_clk`` edge after
``chN_rst_n`` falls.

A core reset alone:

* resets the sequencer, lock table, banks' valid bits, eviction records,
  hold buffers, credits, registers and counters, so the partial parity of
  open stripes is lost (software flushes before a planned core reset),
* resets both sides of every FIFO between the core and channel domains,
* keeps the channel side from taking or issuing a new request until every
  read that it forwarded before the reset has returned and been dropped. A
  count that only the channel reset clears tracks them. A write burst
  already started toward the controller is finished with its mask cleared.

A reset of channel ``N`` alone:

* resets both sides of partition ``N``'s two FIFOs, so requests and responses
  in them are lost,
* keeps every operation in partition ``N``'s hold buffer. When the channel
  side is released, the partition issues again every read whose two beats
  had not both arrived and every write that the controller was not seen to
  take. A write of the same new bytes, or of the same merged parity, twice is
  harmless, and the line is still locked, so nothing else wrote it between.
  A write completes with ``up_cmp_error`` set when it had to be issued again,
  and ``ERR_CHANNEL`` counts it,
* leaves ``dn_ready`` high and the other partitions running. Operations that
  need partition ``N``'s controller wait for it.

Replaying, rather than ending the operations, keeps DRAM and the parity in
step, even with another subchannel failed, where a recompute could not
repair the stripe.

No port takes a transfer while the logic behind it is in reset. A request on
the fabric port or a controller response in the first cycle after its
domain's reset ends is handled like any other.

Where requests meet
-------------------

================================  ============================================
case                              outcome
================================  ============================================
two writes to one line            the second waits at the port until the
                                  first has finished, DRAM and parity see
                                  them in port order
writes to two lines of a stripe   run side by side, deltas meet in the bank
                                  in any order (XOR), the result is the same
write and rebuild of one stripe   port order, the later one waits
rebuild and an eviction of its    the rebuild waits for the record to clear,
stripe                            a victim evicted after the rebuild has
                                  locked the stripe stays in the eviction
                                  buffer until the rebuild has passed
two stripes on one cache line     the later delta evicts the earlier partial
                                  (merged into its parity home)
flush among writes                writes before the flush are in the cache
                                  or DRAM by its end, the port holds later
                                  ones until it has finished
responses of two rebuilds         order free, tags tell them apart
================================  ============================================
