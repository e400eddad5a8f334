Protocol model findings
=======================

The stripe locking and ordering protocol was model-checked before the
sequencer and bank RTL, with a message model and a cycle model of the parity
bank (see Protocol models), and checked again after the interface lent the
rebuild entry to writes, issued a write's DRAM write behind its old-line
read, kept the eviction records apart from the slots and let a partition
change its up-link request. They were checked a third time once a write's
DRAM write waited for its old line again, a redo passed another ``OLD_BAD``
write of its stripe and a write in a lent rebuild entry was no longer redone.
Each decision below was needed to make a model pass. With the decision turned
off, the model gives the counterexample described, and
``make model-variants`` checks that it still does. Every counterexample is
also a bench test.

The scenarios use the models' small sizes. Subchannels 0, 1 and 2 hold
stripes 0 and 1, whose parity homes are subchannels 0 and 1, and both
stripes share one cache line of one bank. ``(s, l)`` is line ``l`` of stripe
``s``. The eviction buffer holds one victim, and there are two records.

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
     - in the interface, not shown now (see below)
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
       stripe 1, starts and gathers its old line. (3) The delta of (0, 1)
       evicts stripe 1's partial, which is pinned while stripe 1 is locked.
       \(4) The delta of (1, 2) waits for eviction room, and the lock waits
       for that delta. Deadlock.
     - A victim stays pinned only until the operation's last contribution
       has passed its bank, not until the lock is released.
     - in the interface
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
     - Latent bytes in both parity lines. Both merges fail and queue
       recomputes. The recompute of stripe 0 takes partition 0's rebuild
       entry and waits for partition 1's, which the recompute of stripe 1
       has taken while it waits for partition 0's. Deadlock. The variant
       needs two events and two requests.
     - A gathering operation takes every credit it needs in one cycle.
     - in the interface
   * - M11
     - Bank pipeline. A delta that evicts stripe 0 has its first flit at the
       tag compare (E3) when the hub grants a delta of stripe 1. The
       eviction slot is still shown free, so the second victim finds the
       eviction buffer full.
     - A delta grant reserves an eviction slot and a record until the cycle
       after its first flit's tag compare.
     - in the interface
   * - M12
     - None found. See Lending the rebuild entry.
     - Lending stops while a gathering operation waits to start.
     - in the interface, a progress rule
   * - M13
     - No subchannel failed, stripe 0's partial cached. (1) A write to
       (0, 1) reaches partition 1, which issues the old-line read and the
       DRAM write behind it. (2) The controller takes both. (3) Channel 1
       is reset before the read returns, and its response is lost. (4) The
       read is issued again and returns the new line, so the delta would
       be zero and the parity would miss the write.
     - A channel reset after the early write was taken and before the old
       line came back sends the write down the ``OLD_BAD`` path.
     - superseded, the write now waits for its old line (see Early DRAM
       write)
   * - M14
     - Subchannel 2 failed, stripe 0's partial cached. (1) A write to
       (1, 0) is taken. (2) A rebuild read of (0, 2) reserves stripe 0 and
       starts. (3) The delta of (1, 0) evicts stripe 0's partial, which
       the rebuild pins, and the write finishes. (4) A second write to
       (1, 0) is taken, and partition 0 requests the up-link for its delta,
       which waits for eviction room. (5) Partition 0's contribution (the
       parity line) is read but stays behind that request. Deadlock.
     - A partition may change its up-link request before the grant, and
       the grant names kind and bank.
     - in the interface
   * - M15
     - No subchannel failed, stripe 0's partial cached. Three writes on
       alternate stripes each evict the other stripe. Two victims have left
       their slot and their merges are still at the controller, so the
       third victim finds a slot but no record.
     - A delta grant reserves a record as well as a slot.
     - in the interface
   * - M16
     - No subchannel failed, (0, 1) and (0, 2) have uncorrectable bytes.
       \(1) Writes to (0, 1) and (0, 2) are taken. (2) Both old lines come
       back marked. (3) (0, 1) answers ``OLD_BAD`` and reserves stripe 0.
       \(4) (0, 2) answers ``OLD_BAD`` too and waits for the reservation.
       \(5) The redo of (0, 1) waits for line (0, 2) to be released.
       Deadlock. (It was first found with an early write and a channel
       reset making the second ``OLD_BAD``.)
     - A redo does not wait for another write of its stripe that has
       reported ``OLD_BAD``. It gathers that write's marked line and ends
       spoilt, and the other redo then does the same.
     - in the interface
   * - M17
     - Writes in the lent rebuild entries of two partitions both get
       ``OLD_BAD``. Each redo holds its lent entry and waits for the other
       partition's rebuild credit. Deadlock. This is reasoning, because at
       model size only partition 2 can fill its data entry and borrow.
     - A write in a lent rebuild entry whose old line is bad finishes as
       ``BAD_DONE`` and is never redone.
     - in the interface, not shown
   * - M18
     - No subchannel failed, stripe 0's partial cached, (0, 2) and parity
       line (0, 0) have uncorrectable bytes. (1) A write to (0, 2) is
       taken. (2) A write to (1, 0) evicts stripe 0's partial, whose merge
       finds the bad parity byte and queues a recompute. (3) The recompute
       reserves stripe 0 and waits for line (0, 2). (4) The old line of
       (0, 2) comes back marked and the write answers ``OLD_BAD``, but its
       redo cannot reserve the stripe. Deadlock.
     - A redo goes ahead of a gather that has reserved the stripe but not
       started. The model ends the recompute's reservation and queues it
       again, and it reserves once no redo of the stripe waits
       (``REDO_PASSES_RESERVED``).
     - in the interface
   * - M19
     - No subchannel failed, stripe 0's partial cached, (0, 1) and parity
       line (0, 0) have uncorrectable bytes. (1) A flush evicts the
       partial. (2) Its merge finds the bad parity byte, drops the partial
       and queues a recompute. (3) The recompute starts, and the
       contribution of (0, 1) carries ``ERROR``. (4) The recompute ends
       spoilt and writes nothing. The good bytes of the parity line now
       miss the dropped partial, and no byte marks them.
     - A merge whose old parity has bad bytes writes the good ones, as
       with a failed subchannel, and with no subchannel failed it also
       queues the recompute. The merge finishes once the controller has
       taken that write (``MERGE_GOOD_BYTES_FIRST``).
     - in the interface

Lending the rebuild entry
-------------------------

With lending allowed while a gather waits, the model finds no deadlock and no
wrong data. A gather that waits has pinned nothing yet, because victims are
pinned only from the start. A write in a lent entry therefore waits only for
merges and its controller, and gives the entry back. What the rule prevents
is starvation. Every time a lent entry comes back, another write can take it
before the gather has all its credits in the same cycle, and a stream of
writes to other stripes can keep that going. The model bounds the number of
requests, so it cannot show an unbounded wait, and the variant passes with
exactly the main run's state count (see Runs). At model size
a loan made while a gather waits leads to no state that a loan made just
before the gather was reserved could not. ``make model-variants`` lists it
among the variants that must pass. The rule should also be checked by a bench
assertion that bounds how long a reserved gather waits.

The model reaches a gather waiting for an entry that is lent and the delta of
a lent entry waiting behind a pinned victim, so both halves of the argument
in the interface are exercised.

Early DRAM write
----------------

For a while the interface let a write issue its DRAM write right behind its
old-line read. A channel reset between the two could then leave the new line
in DRAM before the old one was known, which needed the ``OLD_BAD`` path after
a reset (M13) and, together with a latent byte, gave two ``OLD_BAD`` writes in
one stripe (M16). The interface now holds the DRAM write until the old line
is back. A channel reset then only replays the read, so the M13 path and its
variant are gone, and the model no longer has an early write at all.

The same rule supersedes what the early write had changed in older findings.
M2 is reachable again with full byte masks, because the redo is now the only
write of the line, and its variant is back in ``make model-variants``. The
weakness found by reasoning, where a redo spoilt by a contribution with
``ERROR`` left early-written bytes in DRAM that the parity did not cover, no
longer arises, because a spoilt redo has written nothing.

M1 stays out of reach. A gather takes all its credits in one cycle and pins
only after that, so contribution reads in data entries would slow gathers
behind writes but not hang them. We keep the decision, and its variant is
left out of ``make model-variants`` until the model has partial masks.

Two old lines of one stripe
---------------------------

Two bad lines in one stripe cannot both be rebuilt from one parity line, so
the best the block can do is to finish both writes with an error and count
them. With the rule of M16 the redo of the first write passes the second,
gathers its marked line and ends spoilt. The second write then reserves the
stripe and its redo is spoilt the same way. The main run has one event and
cannot reach this, so ``make model-variants`` runs the model with two events
and two requests, where the second latent byte may sit in another data line
of the same stripe or in the other stripe's parity line. That run passes and
reaches a redo starting beside the other ``OLD_BAD`` write. With the rule
turned off it deadlocks as in M16.

A recompute that has reserved the stripe and waits for a write that then
gets ``OLD_BAD`` deadlocked in the same way (M18), which the run with the
second latent byte in the stripe's own parity line found. The interface lets
the redo go ahead of a reserved gather that has not started, and the model
now does the same. With the rule turned off that run deadlocks as M18, and
with it on the deadlock is gone and the new cover (a redo going ahead of a
reserved recompute) is reached.

The same run then failed the invariant that parity and partials match the
data lines (M19). A merge that found a bad parity byte dropped its partial
and queued a recompute, and when a second bad line spoilt the recompute it
wrote nothing, so the partial's change was lost from the parity's good bytes.
The committed model before the M18 rule reaches the same trace once its
deadlock check is off, so the fault was the interface's and not the new
rule's.

The interface now has such a merge write its good bytes all the same, with
the bad ones left marked, and queue the recompute as well. The merge ends
like any other, once the controller has taken its write. A recompute starts
only when no record holds its stripe, so the merge's write always reaches
the controller first, as the interface states. With the rule the run passes and reaches a
recompute spoilt while the parity line keeps its bad byte, and with the rule
turned off it fails the parity invariant as M19.

A write in a lent rebuild entry with a bad old line is finished as
``BAD_DONE`` (M17). The main run reaches it with no subchannel failed, and the
write keeps its bad byte marked while the rest of the stripe stays
consistent. Its counterexample needs lent entries in two partitions, which
the model cannot build, so the decision is not in ``make model-variants``.

Other decisions
---------------

These were needed to write the models and are in the interface, or should be:

* Exactly one contribution of a gathering operation carries ``ADD_PARTIAL``
  (the model puts it on the lowest contributing subchannel).
* A write's busy bit clears only after the bank has written its delta, so an
  operation that locks the stripe next sees the delta in the cache.
* Writes to a stripe wait while a recompute of it is queued.
* A write to the failed line never borrows the rebuild entry, because it is
  itself a gather that waits.
* With lines of four flits and the stages E2 to E4, no read of the tag or
  data macros meets a write of the same entry, even when a flush walk starts
  right behind the last line, once its last flit has left E2. The same-line
  bypass of the plan is not needed unless the read-modify-write loop is split
  over more stages.

Runs
----

The runs below use 4 threads. ``make model`` ran at a load average of 4 to
7 on 15 cores. The other rows are from the last ``make model-variants`` run,
which ran at low priority while the load average rose from 4 to 14.

.. list-table::
   :header-rows: 1
   :widths: 50 16 10 24

   * - run
     - states
     - time
     - result
   * - message model, ``make model``
     - 9,775,340
     - 149 s
     - no error, all covers hit
   * - bank pipeline model, ``make model``
     - 2,999,310
     - 27 s
     - no error, all covers hit
   * - message model, two events and two requests
     - 1,771,419
     - 27 s
     - no error, all covers hit
   * - the same with M16 turned off
     - 178,140
     - 2 s
     - deadlock (M16)
   * - the same with ``SECOND_PLACES`` 3
     - 2,068,053
     - 32 s
     - no error, all covers hit
   * - the same with M18 turned off
     - 1,126,477
     - 16 s
     - deadlock (M18)
   * - the same with M19 turned off
     - 1,249,256
     - 17 s
     - parity invariant fails (M19)
   * - message model with M12 turned off
     - 9,775,340
     - 165 s
     - no error

The message model had 8,954,264 states with the early write. Holding the
DRAM write until the old line is back adds a step to every write, and the
first run after the change reached 10,204,540 states in 283 s. A second run
of the same model timed out at about 9.8 million states. We then recorded the
cut-off write of case C5 with a cover inside the channel reset instead of a
flag in the state, which removed about 730,000 states and gave the run in the
table. The margin to the five-minute limit is still thin, and a busier
machine or fewer threads can make the run fail by time-out (on 2 threads it
needed 318 s). The same holds for the slowest
variants, which take 2 to 3 minutes before they find their counterexample
(M9 needed 9,009,973 states and 141 s). The M19 rule keeps the merge of a
bad parity line in its entry until its write is taken, which added 303,542
states to the main run (9,471,798 with the rule turned off, checked again on
the same machine).

In the last ``make model-variants`` run, which took about 18 minutes, every
decision in the list gave its counterexample, M19's included, and the runs
that must pass passed.

Bench tests
-----------

Each counterexample becomes a directed run of the testbench: M1 to M6 as the
runs for cases C1 to C6, M7 as two writes to a failed line on stripes of one
cache line with victims pinned in both eviction slots, M8 as the run for R7,
M9 as a merge arriving during a recompute of its stripe, M10 as a redo and a
recompute in flight together, M11 as deltas granted back to back while each
evicts, and a flush right after a line that misses. M14 is a rebuild whose
contribution sits behind a waiting delta, M15 three evictions with both
merges held at the controller, M16 two writes of one stripe whose old lines
both have a latent byte, and M17 a write in a lent entry whose old line has a
latent byte. M13 now becomes a channel reset between a write's old-line read
and its return, which must show no DRAM write before the old line. M18 is a
phase of the ``errors`` run. A merge of a stripe whose parity line has a
latent byte queues a recompute, which reserves the stripe while a write to
another of its lines, also with a latent byte, waits for its old line. The
controller model holds that old line back until the recompute has left its
queue, so the write reports ``OLD_BAD`` behind the reservation. The redo must
then go ahead of the recompute, both must end spoilt and write nothing, the
counters must read exactly 1 for ``ERR_OLD_LINE``, 1 for ``ERR_MERGE`` and 2
for ``ERR_REBUILD``, and later writes to the stripe must go through. The same
phase holds the block to the decision on M19. Each merge must write the
parity line under a mask that leaves out exactly the latent byte, and the
good bytes must match the data lines although every recompute of the stripe
ends spoilt.
