Litija-PLM channel partition micro-architecture
===============================================

The channel partition ``plm_channel`` has a core side on ``core_clk`` and a
channel side on ``ch_clk``, joined by two Gray-pointer FIFOs. The core side
holds the hold buffer, whose entries each run one operation from the
down-link, and the arbiters that share the controller, the up-link and the
completion port between the entries. The channel side is small: the
controller port, a register on the response inputs and the bookkeeping that
a core reset needs. What the ports do is specified in *Litija-PLM interface*.
This note says how the RTL does it.

======================  ====================================================
module                  contents
======================  ====================================================
``plm_channel``         link input registers, both FIFOs, response stage,
                        channel side
``plm_channel_ctrl``    entry state, allocation, controller requests,
                        up-link requests and header, completions, credits
``plm_hold_buffer``     new lines and byte masks, uncorrectable-byte masks,
                        the two read ports
``plm_rebuild_acc``     one entry's 512-bit line accumulator
``plm_delta``           up-link data register, ``(old XOR new) AND mask``
``plm_async_fifo``      Gray-pointer FIFO with its reset handshake
``plm_sync_2ff``        two-flop synchronizer
``plm_reset_sync``      reset synchronizer of ``ch_rst_n``
``plm_clock_gate``      wrapper of the kit's integrated clock gate
======================  ====================================================

Hold buffer
-----------

There are ``LINE_DEPTH`` data entries, then the merge entry, then the rebuild
entry, and the entry number is the read's ``ch_req_tag``. Each entry has an
accumulator line and keeps the uncorrectable bytes of its last read. The data
entries and the rebuild entry also keep a write's new line and byte mask,
because the top may lend the rebuild entry to a write. The merge entry is
never lent, since a write in it could wait for eviction room that only its
own merge frees. The accumulator is loaded or XORed a quarter line at a time, so
it holds the old line of a write, the partial parity and then the merged line
of a merge, or the XOR of the contributions for a rebuild. We never compute
the delta into the entry. It is formed per flit on its way to the up-link
register, which keeps 512 XOR gates per entry out of the design.

Wide registers are written through clock gates (``plm_clock_gate``), one for
each quarter of a line, half of a mask or FIFO slot. Their test enable is
``scan_en``. The data registers have no reset, because a valid bit in the
control always says whether they are meaningful. The down-link edge registers
are the exception to the gating (see Pipeline).

============================  ===================================  ==========
down-link kind                entry                                credit
============================  ===================================  ==========
``WRITE``                     lowest free data entry               data
``WRITE`` with ``dn_aux[0]``  rebuild entry                        rebuild
``MERGE``                     merge entry, or a data entry with    merge or
                              ``DATA_ENTRY``                       data
``READ_CONTRIB``              rebuild entry                        rebuild
``REBUILD``                   rebuild entry                        rebuild
``CONTRIB``                   the entry gathering for ``dn_lock``  none
============================  ===================================  ==========

A ``CONTRIB`` flit that no gathering entry matches is dropped. Bit 0 of
``dn_flags`` on a ``CONTRIB`` flit is the contribution's ``ERROR`` flag as it
left its partition.

Entry phases
~~~~~~~~~~~~

Every entry runs a small state machine. The phase says what the entry waits
for, and a few pending bits say what it still has to do once it has all its
data.

========  ==========================================================
phase     the entry waits for
========  ==========================================================
fill      the rest of its four down-link flits
read      a slot in the request FIFO (and, for a merge, older merges
          and recomputes of its stripe to retire)
old       both response beats of its read
gather    seven contributions under its lock
act       its up-link grant, its controller write to be taken, its
          ``FIX`` to be sent, then the retire arbiter
========  ==========================================================

For example, a normal write (``SEND_DELTA`` and ``WRITE_DRAM``) issues the
read of its old line while it is still in fill, because the stripe is in the
header of the first flit, and moves to old when the last flit is in. With the
old line in, the entry moves to act, asks for the up-link with a ``DELTA``
line and queues its two write beats, and these go on independently. It
retires once the delta has been granted and the controller has taken its
last write beat, and only then does ``up_cmp_valid`` pulse with
``DONE_DELTA`` and ``up_credit_data`` return its entry.

The DRAM write always waits for the old line. Written earlier, it could leave
DRAM with the new line while the old one is unknown, for example after a
channel reset, and a second such line in the stripe could then never be
rebuilt.

========================================  ==================================
case                                      path
========================================  ==================================
normal write                              fill, old, act; read from the
                                          first flit
write to a failed line (``OLD_REBUILD``)  fill, gather, act
write with no delta (parity home failed)  fill, act
old line bad, no subchannel failed        fill, old, gather, act;
                                          ``OLD_BAD`` on entering gather,
                                          the whole line written at the end
old line bad, another subchannel failed   fill, old, act; the delta and the
or the write in the lent rebuild entry    DRAM write leave out the bad
                                          bytes, ``BAD_DONE``
merge                                     fill, read, old, act; ``FIX``
                                          instead of the write if the old
                                          parity is bad and no subchannel
                                          has failed
contribution read                         read, old, act
rebuild or recompute                      gather, act
========================================  ==================================

A gathering entry counts contribution lines, not good ones, and leaves
gather only with the seventh, whatever the ``ERROR`` flags said and whatever
happened to the channel in between. A write whose contributions carry
``ERROR`` sends no delta and writes nothing. A recompute with such a
contribution writes nothing. Both complete with ``up_cmp_error``. A rebuilt
line is sent with ``ERROR`` in that case.

A write in the lent rebuild entry is never redone, because two redos in lent
entries of two partitions would each hold the rebuild entry that the other
needs for its contribution. It is finished as a degraded write instead.

In a degraded write (old line with uncorrectable bytes, another subchannel
failed or the lent entry) we clear the mask bits of the bad bytes in both beats of the DRAM
write, as a degraded merge does, so those bytes keep their marking in DRAM.
For example, a write of bytes 0 to 7 over an old line whose byte 4 came back
bad writes bytes 0 to 3 and 5 to 7, and its delta covers the same bytes.

Merges of one stripe are ordered by a wait vector taken when the merge is
allocated. It holds every busy merge of the same stripe and every busy
recompute of it, and the merge issues its read only once all of them have
retired.

Pipeline
--------

Every link input is registered at the partition's edge (``dn_*``,
``up_gnt*`` and ``cfg_*``), and the control works from those registers. Every link output
leaves from a register. The edge registers load every cycle, with no clock
gate and no enable, and only the control's use of ``dn_valid`` decides
whether a flit counts. A gate enabled by ``dn_valid`` would have to meet
setup at its own clock pin, which the tree reaches about 110 ps before the
registers, and the link budget leaves no room for that. The main timing
steps on the core side are these.

=============================  ============================================
step                           cycle
=============================  ============================================
down-link flit at the pin      c
flit in the edge register      c+1, written into its entry at the end of it
response beat popped           p, into the response stage register
response beat in its entry     p+1, unless a merge or contribution flit
                               uses the accumulator input then, in which
                               case the beat waits in the stage
controller request picked      i, round robin over the entries
request beat pushed            i+1 (a write's second beat at i+2)
up-link grant at the pin       g
grant in the edge register     g+1, flit 0 selected and formed
flit 0 on ``up_data``          g+2, flits 1 to 3 in the next three cycles
granted line out of request    g+3
=============================  ============================================

A read is issued only with room for one beat in the request FIFO and both
response beats reserved in a counter that starts at 16, loses two for each
read issued and gains one for each beat popped. A write needs room for both
its beats, which are pushed in consecutive cycles.

The up-link request shows one waiting line at a time. Contributions come
first, then ``FIX``, then rebuilt lines and last deltas, and within that class
the request moves on to the next waiting line every cycle. A ``FIX`` frees its
merge's eviction record when it is granted, so it must never wait behind a
delta that waits for room or a rebuilt line that waits for the read-response
port. A contribution waits only for its turn at the hub, and a delta for a
full bank does not hold back one for another bank. The grant
names a kind and a bank (``up_gnt_kind``, ``up_gnt_bank``), and we send the
lowest entry with a line of that kind and bank. That pick is made a cycle
ahead for each bank from registered state, so it stays off the flit path. It
still holds the granted line, because a line leaves only with its own grant
and grants come at least four cycles apart. The granted entry drops out of
the request that is computed in g+2 and shown in g+3.

For example, entry 2 holds a delta for bank 1, whose eviction slots are full,
and the rebuild entry then reads a contribution. From the cycle the
contribution is ready the request shows it alone, because contributions come
first. The top grants it with ``CONTRIB`` and bank 1, and entry 2 keeps its
delta until bank 1 has room.

The retire arbiter takes the
lowest ready entry, one a cycle, so each credit output pulses once for each
freed entry.

Early data credits
~~~~~~~~~~~~~~~~~~

A data credit may go back before its entry is free. We do this only for a
write whose DRAM write has already been taken when its delta is granted,
because such an entry then retires at a fixed time. Its flits 1 to 3 leave in
the three cycles after the grant, and in the next cycle the retire arbiter
takes it ahead of every other entry. Since the DRAM write waits for the old
line and needs a few cycles to be seen taken, this holds mainly for a delta
that has waited for its grant, for example for eviction room.

=====  ===================================================================
cycle  event
=====  ===================================================================
G      grant in the edge register, flit 0 formed
G+1    ``up_credit_data`` pulse
G+4    retire
G+5    entry free, ``up_cmp_valid``
=====  ===================================================================

The pulse must not come sooner than the quickest use that the top makes of
it. That is a ``MERGE`` on a data entry, not a ``WRITE``. The pulse passes the
repeater register, the hub register and the credit counter, the merge starts,
and after the down-link output register and the repeater its first flit is
at our pin five cycles after the pulse (G+6). The free-entry pick then sees
the entry free, with a cycle to spare. A ``WRITE`` takes a cycle longer,
through the lookup and the write pool. The lead of four cycles is
``CREDIT_LEAD`` in ``plm_channel_ctrl``, and it is the most this scheme gives,
because the grant is not known before G. Without the top's repeater
registers the lead would have to be three.

No other data entry retires in the cycle the early pulse is sent, so
``up_credit_data`` still pulses once for each entry. A write whose DRAM write
is still on its way at the grant, a lent write, a merge and every other
operation return their credit when they retire.

Crossings
---------

The request FIFO has 8 slots of 320 bits (write, tag, address, last, mask and
data) and the response FIFO 16 slots of 292 bits (tag, last, mask and data).
Both use Gray pointers through ``plm_sync_2ff``. The controller's
``ch_req_*`` outputs come from the request FIFO's read multiplexer, and the
read pointer moves only when the controller takes a beat. The core side
therefore knows that a write has reached the controller when the synchronized
read pointer reaches the slot after the write's last beat, and only then does
the write count as done.

Each FIFO runs its own reset handshake. A side that is reset raises a request
that crosses through a synchronizer, and the other side answers by holding
itself and clearing its pointers while it sees the request. The requesting
side clears its own pointers when it sees that answer come back, and keeps
its request up for seven more of its cycles, so that its cleared pointer
reaches the other side before the request falls. Each side holds its valid
and ready low from its own reset until the other side's answer, or request,
has fallen again. A one-cycle reset is therefore always seen on the far side.

The channel side forwards a request only while the response FIFO's write
side is out of its handshake as well. The two FIFOs leave their handshakes a
cycle or two apart, and without this a read forwarded in between could have
its answer refused.

The only other crossing is ``ch_rst_n`` itself, which enters the channel side
through ``plm_reset_sync``. ``core_sync_rst_n`` arrives synchronous to
``core_clk`` and is used directly.

Resets
------

=====================  ======================================================
reset                  effect in the partition
=====================  ======================================================
core                   Clears the entries, arbiters, credits and output
                       register on the core side and starts both FIFOs'
                       handshakes. ``dn_ready`` rises in the cycle after the
                       reset ends, and new operations wait in their entries
                       until the FIFOs are released. The channel side drops
                       the answers of all reads that it forwarded before the
                       reset and forwards nothing until they have all come
                       back. A write burst that had started toward the
                       controller is closed with a last beat of its own tag
                       and address and an empty mask.
channel                Clears the channel side and starts both FIFOs'
                       handshakes, so every request and response in them is
                       lost. The core side keeps its entries and replays
                       what was lost once both FIFOs are released.
                       ``dn_ready`` stays high.
=====================  ======================================================

The channel side counts the reads that the controller has taken and the last
response beats that have come back. Only the channel reset clears this
count. After a core reset the count tells when the last old answer has been
dropped, because tags of reads issued after the reset could name the same
entries.

Replay after a channel reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The core side sees a channel reset as either FIFO leaving its active state.
From that cycle until both are active again it issues nothing, and each
entry works out what it still owes the controller:

* An entry in old (read issued, second beat not yet in) goes back to read
  and issues its read again. If the first beat had already been written, the
  entry remembers it and drops that beat when the replayed read returns it.
  Writing it twice would be wrong for a merge, whose accumulator XORs the
  old parity into the partial.
* An entry that owes a DRAM write keeps it owed until the synchronized read
  pointer has passed the write's last beat. Every write beat pushed but not
  seen taken is pushed again, both beats and in order.

* A write whose read went out during fill issues it again, in fill or
  afterwards. Its DRAM write cannot have gone yet, because it waits for the
  old line, so the replayed read still returns the old line.

Nothing else changes. Deltas, contributions, rebuilt lines and ``FIX`` go on
as usual, and a gather goes on collecting its contributions. A channel reset
therefore never sends ``FIX`` and never ends an operation early. Writing the
same bytes twice is safe because nothing else can write that address in
between. A write's line is still locked, and a later merge of the same parity
line waits in this partition until the earlier one has retired, while a
recompute waits at the top for the merge's eviction record.

A write whose DRAM write was issued again completes with ``up_cmp_error`` set
(``ERR_CHANNEL`` at the top). A merge or recompute whose write was issued
again completes as usual, because *Litija-PLM interface* (Resets) counts only
writes. A write that only had its read of the old line issued again gets no
error, because DRAM did not see it twice.

Note that a write whose last beat the controller took just before the reset
may not have shown in the read pointer before the FIFO was cleared. It is then
written twice, which is harmless, and it is reported with ``up_cmp_error``.

For example, a write to stripe 0x800 has sent its delta and pushed both
beats, and the controller is holding ``ch_req_ready`` low when ``ch_rst_n``
is asserted. Once the channel comes back, the entry pushes the same two
beats again, the controller writes the line once, and the completion is
``DONE_DELTA`` with ``up_cmp_error`` set. The bank already has the delta, so
DRAM and parity agree again when the controller takes the write.

Responses from before a channel reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A replayed read carries the same tag as the read that was lost, so no tag
check can tell an old answer from a new one. We rely on the controller
instead. We assume that it is reset by the same ``chN_rst_n`` and forgets
every request it took before the reset, so it sends no response beat for
them once its reset has ended. Inside the partition no old beat can get
through. The response input register is reset, the
FIFO's write side refuses pushes until its handshake is done, and the core
side clears its response stage while the response FIFO is inactive. No read
is forwarded before both FIFOs are released.

A controller could still finish a response that it had begun before its
reset, for example the second beat of a read. Beats that arrive while the
channel side has no read outstanding are therefore dropped and not counted,
so such a beat reaches no entry and the count of reads cannot wrap below
zero, which would stall the channel side after the next core reset. A stray
beat that arrives after a replayed read has been forwarded would be taken for
its answer. The assumption above rules that case out, and nothing in the
partition could detect it.

Scan
----

``scan_out`` is tied low in the RTL. The chains are stitched after placement,
and ``scan_en`` reaches the RTL only as the test enable of the clock gates.

Tests
-----

``make unit-channel`` lints the partition and runs two unit tests in
Verilator: the FIFO across unrelated clocks with random stalls and resets of
either side, and the partition against a controller model that answers reads
out of order. They use a behavioural model of the clock gate cell of their
own. The block's testbench covers the partition where it stands.

Between operations the partition test drives random values on every
``dn_*`` field while ``dn_valid`` is low, so a use of an edge register that
the valid bit does not qualify corrupts a line and fails the run.

The partition test drives these channel reset cases. Each checks the
controller model's memory against the line expected without a reset, and
checks that no ``FIX`` is sent.

==================================  ==========================================
case                                what is checked
==================================  ==========================================
reset in mid-traffic, controller    every write's data lands under its mask,
stalled after the first read        merged parity is right, one delta a
                                    write, ``dn_ready`` high throughout, at
                                    least one write reports ``up_cmp_error``,
                                    no write is redone
reset after a write's read was      the read is issued again, the delta is
taken, old line still out           right, the line is written once, no
                                    ``up_cmp_error``
reset 1 to 4 channel cycles after   merged parity is right, so a first beat
a merge read's first beat           that arrived twice was written once
contribution read, recompute and    the contribution is sent again, the
parity write across resets          recompute finishes after its seventh
                                    contribution and writes its line
channel held in reset               a rebuild and a write to a failed line
                                    finish without the controller
stray last beat after a reset       the next core reset does not stall
==================================  ==========================================

Every gather in the test also checks that nothing finishes before its
seventh contribution, including one with an ``ERROR`` contribution. The
degraded write checks that the bad byte is left unwritten and still marked.

The controller model counts write beats that arrive while the read of the
same entry is still unanswered. There must be none, for normal, degraded and
``FULL_LINE`` writes alike.

The top model in the partition test grants a request of the previous cycle
and names its kind and bank. A contribution must pass a delta with no room,
and a delta for a bank with room must pass one for a full bank. Every line
must have the kind and bank that its grant named, and an assertion in
``plm_channel_ctrl`` fails when a grant names no waiting line.

A stream of writes with merges on data entries among them takes each data
credit as early as the top could, while the banks' eviction room comes and
goes so that some deltas are granted after their DRAM write was taken. The test delays each credit pulse by the
top's path (plus argument ``link_stages`` for repeater registers), so a
credit that comes back too soon trips the allocation assertion. The stream
also checks that some credits did come back before their completions. In
another run the controller model holds every write at its port, so a delta
is granted while its DRAM write waits, and no credit may come back until the
write is taken.

A write on the lent rebuild entry runs three times: beside six busy data
entries, degraded, and with a bad old line and no subchannel failed, which
it must finish with ``BAD_DONE``. The test checks that its read
carried the rebuild entry's tag, that its delta and DRAM write are right, and
that the rebuild credit came back. An assertion in ``plm_channel_ctrl`` fails
whenever a line's first flit finds its entry busy, which is what a credit
returned too early would cause.
