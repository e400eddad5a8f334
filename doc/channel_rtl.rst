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
accumulator line. Data entries also keep a write's new line and byte mask,
and every entry but the rebuild entry keeps the uncorrectable bytes of its
last read. The accumulator is loaded or XORed a quarter line at a time, so
it holds the old line of a write, the partial parity and then the merged line
of a merge, or the XOR of the contributions for a rebuild. We never compute
the delta into the entry. It is formed per flit on its way to the up-link
register, which keeps 512 XOR gates per entry out of the design.

Wide registers are written through clock gates (``plm_clock_gate``), one for
each quarter of a line, half of a mask or FIFO slot. Their test enable is
``scan_en``. The data registers have no reset, because a valid bit in the
control always says whether they are meaningful.

======================  ========================================  ==========
down-link kind          entry                                     credit
======================  ========================================  ==========
``WRITE``               lowest free data entry                    data
``MERGE``               merge entry, or a data entry with         merge or
                        ``DATA_ENTRY``                            data
``READ_CONTRIB``        rebuild entry                             rebuild
``REBUILD``             rebuild entry                             rebuild
``CONTRIB``             the entry gathering for ``dn_lock``       none
======================  ========================================  ==========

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

For example, a normal write (``SEND_DELTA`` and ``WRITE_DRAM``) goes fill,
read, old, act. In act it asks for the up-link with a ``DELTA`` line and
queues its two write beats, and these go on independently. It retires once
the delta has been granted and the controller has taken its last write beat,
and only then does ``up_cmp_valid`` pulse with ``DONE_DELTA`` and
``up_credit_data`` return its entry.

========================================  ==================================
case                                      path
========================================  ==================================
normal write                              fill, read, old, act
write to a failed line (``OLD_REBUILD``)  fill, gather, act
write with no delta (parity home failed)  fill, act
old line bad, no subchannel failed        fill, read, old, gather, act;
                                          ``OLD_BAD`` on entering gather,
                                          the whole line written at the end
old line bad, another subchannel failed   fill, read, old, act; the delta
                                          leaves out the bad bytes
merge                                     fill, read, old, act; ``FIX``
                                          instead of the write if the old
                                          parity is bad and no subchannel
                                          has failed
contribution read                         read, old, act
rebuild or recompute                      gather, act
========================================  ==================================

A write whose contributions carry ``ERROR`` sends no delta and writes
nothing. A recompute with such a contribution writes nothing. Both complete
with ``up_cmp_error``. A rebuilt line is sent with ``ERROR`` in that case.

Merges of one stripe are ordered by a wait vector taken when the merge is
allocated. It holds every busy merge of the same stripe and every busy
recompute of it, and the merge issues its read only once all of them have
retired.

Pipeline
--------

Every link input is registered at the partition's edge (``dn_*``, ``up_gnt``
and ``cfg_*``), and the control works from those registers. Every link output
leaves from a register. The main timing steps on the core side are these.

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
next up-link request           g+3 at the earliest
=============================  ============================================

A read is issued only with room for one beat in the request FIFO and both
response beats reserved in a counter that starts at 16, loses two for each
read issued and gains one for each beat popped. A write needs room for both
its beats, which are pushed in consecutive cycles.

The up-link arbiter takes rebuilt lines and contributions first, deltas next
and ``FIX`` last, round robin within a class. The retire arbiter takes the
lowest ready entry, one a cycle, so each credit output pulses once for each
freed entry.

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
                       handshakes. ``dn_ready`` stays low until both FIFOs
                       have been released. The channel side drops the
                       answers of all reads that it forwarded before the
                       reset and issues nothing until they have all come
                       back. A write burst that had started toward the
                       controller is closed with a last beat of its own tag
                       and address and an empty mask.
channel                Clears the channel side and starts both FIFOs'
                       handshakes. The core side keeps its entries, but every
                       operation that still needs the controller is cut.
                       ``dn_ready`` stays low until the FIFOs are released.
=====================  ======================================================

The channel side counts the reads that the controller has taken and the last
response beats that have come back. Only the channel reset clears this
count. After a core reset the count tells when the last old answer has been
dropped, because tags of reads issued after the reset could name the same
entries.

A cut operation stops asking for the controller and keeps taking the
down-link flits and contributions that are still on their way. Then it ends.

===============================  ============================================
operation cut                    how it ends
===============================  ============================================
write, delta not sent            completion with error, ``DONE``
write, delta sent                ``FIX`` for its stripe, then completion
                                 with error, ``DONE_DELTA``
merge                            ``FIX`` for its stripe, then
                                 ``up_mdone_error``
contribution read                contribution sent with ``ERROR``
recompute                        completion with error after its
                                 contributions, nothing written
===============================  ============================================

A write or rebuild that never needed the controller (a write to a failed
line, a rebuild that returns its line) is not cut. An up-link request that
was already raised is still sent when it is granted, because a request is
held until its grant. Note that a write whose last beat the controller took
just before the reset can be reported as cut, because that news had not yet
passed the synchronizer. It then sends a ``FIX`` that was not needed, which
costs a recompute and is safe.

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
