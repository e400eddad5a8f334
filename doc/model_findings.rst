Protocol model findings
=======================

The stripe locking and ordering protocol was model-checked before the
sequencer and bank RTL, with a message model and a cycle model of the parity
bank (see Protocol models). Each decision below was needed to make a model
pass. With the decision turned off, the model gives the counterexample
described, and ``make model-variants`` checks that it still does. Every
counterexample is also a bench test.

The scenarios use the models' small sizes. Subchannels 0, 1 and 2 hold
stripes 0 and 1, whose parity homes are subchannels 0 and 1, and both
stripes share one cache line of one bank. ``(s, l)`` is line ``l`` of stripe
``s``. The eviction buffer holds one victim.

Decisions and their counterexamples
-----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 50 30 14

   * - id
     - counterexample without the decision
     - decision
     - status
   * - M1
     - Subchannel 2 failed, stripe 0's partial cached. (1) A write to
       (1, 0) takes partition 0's data entry. (2) A rebuild read of (0, 2)
       locks stripe 0. (3) The write's delta evicts stripe 0's partial,
       which stays pinned, so the eviction buffer is full. (4) A second
       write to (1, 0) takes the data entry, and its delta waits for room.
       \(5) The rebuild's read of parity line (0, 0) finds no entry. Deadlock
       (C1).
     - Contribution reads use a hold-buffer entry kept for them.
     - in the interface
   * - M2
     - No subchannel failed, (0, 2) has an uncorrectable byte. A write to
       (0, 2) gets the marked old line, is redone from the gathered old
       line and sends its delta, but writes nothing. DRAM keeps the old
       good byte and the parity has the new one (C2).
     - The redo writes the whole line, old bytes merged with the new.
     - in the interface
   * - M3
     - No subchannel failed, parity line (0, 0) has an uncorrectable byte and
       stripe 0's partial is cached. (1) A write to (0, 1) adds its delta to
       the partial. (2) A write to (1, 0) evicts it. (3) The merge finds the
       bad byte and at once rebuilds the parity from the data lines, before
       the controller has taken the new (0, 1). The parity misses that
       write (C3 shows the same race counting a delta twice).
     - The partial is dropped and the recompute runs under a whole-stripe
       lock, adding the partials still held.
     - in the interface
   * - M4
     - Subchannel 2 failed, (0, 1) has an uncorrectable byte 1. A full write
       to (0, 1) writes both bytes and sends a delta of byte 0 only. Byte 1
       now reads as good in DRAM while the parity lacks its change, so a
       rebuild of (0, 2) returns a wrong byte 1 with no error (C4).
     - Bad bytes of the old line are not written and stay marked, and the
       delta leaves them out.
     - in the interface
   * - M5
     - Subchannel 2 failed. Partition 1 is reset while it merges stripe 1.
       The merge ends with an error and asks for a recompute, which reads
       the stale line (1, 2) from the failed subchannel, so the parity of
       stripe 1 is wrong without an error (C5).
     - After a channel reset the partition issues again every read and
       write that the controller had not finished. Entries and busy bits
       are kept until the controller takes the last beat.
     - in the interface
   * - M6
     - \(1) Partition 2 forwards the old-line read of a write to (0, 2).
       \(2) The core domain alone is reset, and one read is counted to drop.
       \(3) A write to (1, 2) reads with the same tag. (4) The controller
       returns the new read first and the count drops it. (5) The stale
       read is taken as the old line of (1, 2) (C6).
     - The channel side issues nothing after a core reset until every read
       forwarded before it has returned and been dropped.
     - in the interface
   * - M7
     - Subchannel 2 failed, stripe 1's partial cached. (1) A write to
       (0, 1) is taken. (2) A write to the failed line (1, 2) reserves
       stripe 1 and gathers its old line. (3) The delta of (0, 1) evicts
       stripe 1's partial, which is pinned while stripe 1 is locked.
       \(4) The delta of (1, 2) waits for eviction room, and the lock waits
       for that delta. Deadlock.
     - A victim stays pinned only until the operation's last contribution
       has passed its bank, not until the lock is released.
     - open, see below
   * - M8
     - Subchannel 0 failed. A write to the failed line (1, 0) sends its
       data down to partition 0, and a contribution for it passes the bank
       while that line is still on partition 0's down-link (R7).
     - The hub books the target's four down-link cycles before it grants a
       contribution.
     - in the interface
   * - M9
     - Parity line (0, 0) has a bad byte. A merge of stripe 0 drops its
       partial and a recompute of stripe 0 starts. Its contributions pass,
       a later victim of stripe 0 leaves the eviction buffer, and its merge
       reaches partition 0 while the recomputed line is still there. Its
       read of the parity line can go ahead of the recompute's write, and
       its write would then undo the recompute.
     - A merge reads the old parity only when no merge or recompute of the
       same stripe is left in the partition.
     - in the interface
   * - M10
     - Latent bytes in parity line (0, 0) and in (1, 2), stripe 0's partial
       cached. (1) A flush evicts stripe 0, the merge finds the bad byte, and
       a recompute of stripe 0 gathers in partition 0's rebuild entry.
       \(2) A write to (1, 2) gets a marked old line, and its redo gathers in
       partition 2's rebuild entry. (3) The recompute waits for partition
       2's entry to read (0, 2), and the redo for partition 0's entry to read
       (1, 0). Deadlock.
     - A gathering operation takes every entry it needs at once (the
       interface), or gathers in a register of its own (the model).
     - in the interface
   * - M11
     - Bank pipeline. A delta that evicts stripe 0 has its first flit at the
       tag compare (E3) when the hub grants a delta of stripe 1. The
       eviction slot is still shown free, so the second victim finds the
       eviction buffer full.
     - A delta grant reserves an eviction slot until the cycle after its
       first flit's tag compare, when the victim's slot is valid.
     - add to the interface

M7 in the interface
-------------------

The interface's gathering rules keep a victim of the stripe in its eviction
buffer from the operation's start until its lock is released. A write to the
failed line and the redo of a write both hold their lock until their own delta
is in the bank, and a delta is granted only with eviction room. With two
eviction slots per bank the deadlock needs two such writes on stripes of one
cache line. For example, stripe V's partial is cached and a gathering write
of V starts. A write of stripe Y evicts V, which is pinned. A gathering write
of Y starts after Y's delta is written, and a write of stripe Z evicts Y,
which is pinned too. Both gathering writes now wait for a slot that neither
will free. (The model shows the one-slot form, and was not run at two slots.)

The pin is needed only while contributions are still to pass the bank,
because the one carrying ``ADD_PARTIAL`` must find the victim in the buffer,
and the parity line must not change before its own contribution is read. A
recompute also writes the parity line at its end, and the merge order of M9
keeps a released victim's merge behind that write. We recommend that rule 4
of the gathering operations reads: a victim of the stripe stays in its
eviction buffer from the operation's start until the last of its
contributions has passed the bank.

Other decisions
---------------

These were needed to write the models and are in the interface, or should be:

* Exactly one contribution of a gathering operation carries ``ADD_PARTIAL``
  (the model puts it on the lowest contributing subchannel).
* A write's busy bit clears only after the bank has written its delta, so an
  operation that locks the stripe next sees the delta in the cache.
* A delta grant reserves both an eviction slot and an eviction record.
* Writes to a stripe wait while a recompute of it is queued.
* With lines of four flits and the stages E2 to E4, no read of the tag or
  data macros meets a write of the same entry, even when a flush walk starts
  right behind the last line, once its last flit has left E2. The same-line
  bypass of the plan is not needed unless the read-modify-write loop is split
  over more stages.

Bench tests
-----------

Each counterexample becomes a directed run of the testbench: M1 to M6 as the
runs for cases C1 to C6, M7 as two writes to a failed line on stripes of one
cache line with victims pinned in both eviction slots, M8 as the run for R7,
M9 as a merge arriving during a recompute of its stripe, M10 as a redo and a
recompute in flight together, M11 as deltas granted back to back while each
evicts, and a flush right after a line that misses.
