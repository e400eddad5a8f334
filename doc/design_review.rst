Litija-PLM design review
========================

The plan was reviewed by reading, before any design work, against the
requirements: concrete cases worked step by step through ordinary operation,
limits, errors and mode changes, and its budgets recomputed. A second reading
of the plan brought six further cases (C1 to C6). The plan and the interface
specification were then read again in the same way, which brought cases S1 to
S15, and the protocol models found more as the specification changed. Every
case below held against the documents as they then stood. The fix is now in
the plan or in the interface specification, and the last column names the
test or run that shows it.

Bench runs are the testbench's runs (``+test=NAME``), unit runs are those of
``make unit-channel`` and ``make unit-top``, model variants are those of
``make model-variants``, and flow runs have their records in the run list.
Where no test covers a case yet, the column says so.

First review of the plan
------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 32 18

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - Subchannel 3 failed, stripes V and V + 512 on one line of bank 0. A
       write to V + 512 evicts V's partial just after a rebuild of (V, 3)
       locked V. The contributions pass bank 0 without that partial and the
       rebuilt line is wrong with no error. With the eviction buffer full,
       the contributions are never granted.
     - serious
     - Evictions are tracked by the bank's eviction records, not by locks. A
       rebuild waits until no record holds its stripe, adds the cached and
       the evicted partial, pins a later victim of its stripe until it has
       passed, and is granted whatever the eviction buffer holds.
     - message model; bench run ``collisions``
   * - R2
     - A flush during streaming writes. A merge's old parity sits behind a
       write's old line in the in-order response FIFO, and that write's delta
       waits for eviction room that only the merge can free.
     - serious
     - Every read is tagged with its hold-buffer entry and leaves the
       response FIFO into that entry on arrival. Deltas wait in their
       entries.
     - message model; bench run ``flush``
   * - R3
     - A warm cache and 33 writes to bank 0's stripes. The 32 lock entries
       hold writes whose deltas wait for bank 0, whose victims wait for a
       lock entry.
     - serious
     - Evictions take no lock entry (R1's records).
     - message model; bench runs ``lock_full`` and ``random``
   * - R4
     - The merge entry counted inside a ``LINE_DEPTH`` of 6 leaves 5 data
       entries and 0.49 lines a cycle. A depth chosen only for cell count (4
       or 5) gives 0.34 to 0.46.
     - serious
     - The merge entry is kept beyond ``LINE_DEPTH``, merges may also use free
       data entries, and the depth is the one nearest 35,000 cells among those
       that reach 0.5.
     - bench run ``workload`` (``write_lines_per_cycle``, 0.478 to 0.494 at
       depth 6, below 0.5); run ``plm_channel-synth-1`` (cells at each depth);
       run ``plm_channel-depths-1`` (0.311 and 0.365 at depths 4 and 5)
   * - R5
     - The rate had no address pattern and the planned run was too short to
       evict. Random stripes evict on every write and the hold buffers bound
       the rate near 0.4.
     - serious
     - The sustained workload is defined as address order over more than 512
       stripes. A second run on random stripes reports its rate and limit and
       must end with correct parity. Its rate below 0.5 stays listed as a
       limit of the fixed sizes.
     - bench runs ``workload`` and ``random``
   * - R6
     - Partition 2 reads 0x105 and then 0x106, and the controller returns
       0x106 first. Both deltas use the wrong old line.
     - serious
     - Request and response carry a tag naming the hold-buffer entry. The
       controller keeps order per address only.
     - every bench run (the controller model reorders reads of different
       addresses)
   * - R7
     - Subchannel 3 failed, rebuilds on banks 0 and 1 granted in the same
       cycle. Both banks send flits to partition 3's down-link, which takes
       one a cycle, and the banks have no output buffer.
     - serious
     - The hub books the target's four down-link cycles, or a read-response
       line, before it grants anything that a bank passes through.
     - message model; bench run ``degraded``
   * - R8
     - A core reset alone with pointers 5 and 2 in the request FIFO. The
       channel side replays 11 requests and the response FIFO hands stale
       beats to new writes.
     - serious
     - A reset of either domain resets both sides of each FIFO, each side
       waits for the other's release, a started burst finishes with its mask
       cleared, and a count kept by the channel reset drops stale responses.
     - bench runs ``core_reset`` and ``channel_reset``
   * - R9
     - Valid bits in the tag macro start at all ones in gate simulation and
       at random in silicon. The first write evicts a garbage partial.
     - serious
     - The valid bits are flops reset with the core domain, and a core reset
       drops open partials.
     - bench run ``core_reset``; the top's unit runs in the four-state
       simulator (``make unit-top-sim``); a check that no control output is
       unknown after reset: none yet
   * - R10
     - Byte 5 of an old line comes back as 0xFF marked uncorrectable, and the
       delta is built from it. The parity is wrong and unmarked.
     - serious
     - A bad old line sends no delta and the write is redone from a rebuilt
       old line. A merge with bad old parity asks for a recompute (see C3).
       Both are counted.
     - bench run ``errors``
   * - R11
     - A 23 um band under the bank row gives 838 tracks for 1,380 link wires
       a side.
     - serious
     - Outside the bank row the links use the top region's full height.
       Under it the band is 30 um and M6 over the macros is added, and the
       plan gives the wires and tracks at every cut.
     - runs ``litija_plm-place-1`` to ``litija_plm-place-3`` (no overflow at
       global route, congestion map). The cuts beside the hub are still over
       70% (see S12).
   * - R12
     - 6,700 um2 of cells in 135 by 73 um is 68% before the clock tree, repair
       and hold buffers add 8 to 24%.
     - minor
     - The partition is sized for its routed area at 68%. It is routed at
       161.136 by 103.68 um, and the die is 1,383.7 by 272.16 um.
     - runs ``plm_channel-synth-1`` and ``litija_plm-place-3``; floorplan
       check of placed utilization (``check-floorplan-plm_channel``); a run
       record of the routed utilization: none yet
   * - R13
     - The single-port tag macro read at E2 and written at E4 for every flit
       collides with itself.
     - minor
     - The tag is read and written on a line's first flit only.
     - bank pipeline model
   * - R14
     - The cell ceilings in the limits are twice the estimates.
     - minor
     - No change. The counts are estimates and synthesis settings alone move
       them by half. The ceiling catches a runaway netlist, and each count
       stands against its estimate in the README.
     - runs ``plm_channel-synth-1`` and ``litija_plm-synth-1``

Second review of the plan
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 32 18

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - C1
     - Subchannel 1 failed. Partition 3's data entries hold deltas waiting for
       bank 0, a rebuild of stripe 8 pins stripe 8's victim in bank 0's full
       eviction buffer, and the rebuild needs an entry in partition 3. Each
       waits for the next and the block hangs.
     - serious
     - Each partition has a rebuild entry of its own, with its own credits,
       for contributions and recomputes. The tag and the response FIFO
       already allow eight lines. A partition may also change its up-link
       request before the grant, so that a contribution is not held behind a
       delta that waits for eviction room.
     - message model; bench run ``lock_full``
   * - C2
     - An old line with an uncorrectable byte 5 and no subchannel failed. The
       write redone as a write to a failed line updates the parity and never
       writes the new byte 40 to DRAM.
     - serious
     - After the rebuild the whole line (rebuilt old bytes with the new ones
       under the mask) is written to its subchannel.
     - message model; bench run ``errors``
   * - C3
     - A merge with bad old parity recomputes from the data lines, which
       already hold a newer write whose delta is in the cache. That delta is
       counted twice and the parity is wrong with good ECC.
     - serious
     - The merge writes only its good bytes, so the bad ones stay marked,
       and the partition sends a ``FIX``. The top recomputes under a
       whole-stripe lock, from the data lines and the partials still held
       (see M19 for why the good bytes are merged first).
     - message model; bench run ``errors``
   * - C4
     - Subchannel 5 failed and its line is stale in DRAM. A recompute or a
       redo reads it as good data and overwrites the only copy of its newest
       bytes.
     - serious
     - With a subchannel failed there is no recompute or redo. Merges and
       writes write their good bytes only and leave the bad ones marked in
       DRAM, so a later rebuild that needs them ends with an error, and the
       write's delta leaves them out.
     - bench run ``errors``
   * - C5
     - A write counted as issued once queued, then its channel is reset
       while the controller holds ready low. The write is lost without an
       error and DRAM no longer matches the parity.
     - serious
     - A write finishes only when its controller has taken the last beat. A
       channel reset keeps the partition's operations, and the partition
       issues their controller requests again once the channel side is
       released. Such writes are counted. A recompute would not do, because
       it cannot repair a stripe with another subchannel failed.
     - message model; bench run ``channel_reset``; the partition's unit
       test; unit run ``chreset``
   * - C6
     - A core reset with reads outstanding, then a new read reusing tag 0
       while the controller answers out of order. The stale-response count
       drops the new data and takes an old line.
     - serious
     - After a core reset the channel side takes and issues nothing until
       every read forwarded before the reset has returned and been dropped.
     - message model; bench run ``core_reset``


Review of the specification
---------------------------

The examples use stripe 0x00209 (parity home 1, bank 1, index 0x02) and
stripe 0x00409, which shares its cache line.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 32 18

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - S1
     - A gathering entry is cut by a channel reset, or spoilt by a
       contribution with ``ERROR``, and completes before its seven
       contributions have arrived. Its lock entry is reused, and a later
       operation with the same lock number takes the stale contributions.
     - serious
     - The target finishes only after all seven contributions have arrived,
       whatever their ``ERROR`` flags and whatever happened to the channel.
     - the partition's unit test (every gather, one with an ``ERROR``
       contribution, gathers across channel resets); bench run ``errors``
   * - S2
     - After ``OLD_BAD`` the redo's contributions are read while other
       writes of the stripe are still in flight. The rebuilt old line holds
       their new data but the parity lacks their deltas, so the redo's delta
       is wrong.
     - serious
     - The redo reserves the whole stripe when ``OLD_BAD`` arrives and starts
       only when no other operation holds a line of the stripe.
     - bench run ``errors`` (six redone writes in flight on every
       subchannel)
   * - S3
     - Subchannel 5 failed and 0x00209's partial evicted, its merge at
       partition 1. A write to (0x00209, 5) reads partition 1's parity line
       ahead of the merge's write, and the merge's done frees the partial
       before the contribution passes bank 1. The rebuilt old line misses
       the partial, and the parity gains it silently. A recompute racing a
       merge is wrong in the same way.
     - serious
     - Every gathering operation, not only the rebuild read, starts only
       when no eviction record holds its stripe, and pins victims only from
       its start.
     - bench runs ``collisions`` (writes to the failed line and rebuilds
       racing an eviction of their stripe) and ``errors`` (a stripe written
       again while its bad merge runs); unit run ``race``
   * - S4
     - A rebuild read that waits for an eviction record holds nothing, so a
       later write of its line overtakes it against port order. If it locks
       the stripe first instead, a second victim of the stripe is pinned,
       never clears, and the rebuild waits for ever.
     - serious
     - A gathering operation reserves its stripe when it is taken, so later
       requests of the stripe wait behind it. Victims evicted while it waits
       are merged as usual, and victims are pinned only from its start.
     - bench runs ``collisions`` and ``lock_full``; unit run ``race``
       (rebuilds before and after the eviction, victims held in their slots)
   * - S5
     - Two cut writes on stripes with homes 1 and 2 both queue ``FIX``.
       Each recompute takes its own home's rebuild credit and then waits for
       the other's, and both lock entries are held for ever.
     - serious
     - A gathering operation starts only in a cycle in which it can take
       every credit it needs, and takes them all at once.
     - model variant ``ALL_CREDITS_AT_ONCE``; bench run ``errors``
       (recomputes of six stripes with different homes)
   * - S6
     - A write to (0x00209, 4) is cut by a ch4 reset after its delta went up.
       The ``FIX`` meant to repair it reads a stale line of the failed
       subchannel in degraded mode, and writes nothing when a contribution
       is spoilt. One reset and one bad byte end in silent corruption.
     - serious
     - No recompute for a channel reset. The partition keeps its entries
       through the reset and issues the lost reads and writes again when the
       channel side is released. A write counts as finished only when the
       controller has taken its last beat.
     - model variant ``REPLAY_AFTER_CHANNEL_RESET``; the partition's unit
       test (no ``FIX`` after any reset); bench run ``channel_reset``; unit
       run ``chreset``
   * - S7
     - ``FIX`` had no grant rule and the recompute queue no depth. A reset of
       every channel at once can send 56 ``FIX`` within 28 cycles. Granting
       ``FIX`` only with room instead forms a cycle through the queue head,
       a busy line, a full eviction buffer and the merge waiting to send
       ``FIX``.
     - serious
     - ``FIX`` is always granted. The queue has a place for each eviction
       record and each hold-buffer entry that can hold a write
       (``32 + 8 x (LINE_DEPTH + 1)``, 88), no line write is looked up and
       no walk line starts while it holds a stripe, and a ``FIX`` for a
       queued stripe is merged with it.
     - bench runs ``errors``, ``fix_queue`` and ``fix_queue_random``; unit
       run ``errors``
   * - S8
     - A cut write queues ``FIX``, software flushes, the flush finds the lock
       table and records empty, and the planned core reset then clears the
       queue. The parity stays wrong with no error anywhere.
     - serious
     - ``FLUSH`` and ``SET_FAILED`` also wait for an empty recompute queue,
       and the status beat shows it in bit 12. A merge that still has to send
       ``FIX`` holds its eviction record until the grant, so the flush waits
       for it too.
     - every bench run (each checkpoint flushes and reads the status until
       the lock table and the queue are empty); bench run ``errors``
   * - S9
     - Subchannel 2 failed. A full write of (0x00209, 4) over old bytes 8 to
       11 marked bad writes all 64 bytes and leaves 8 to 11 out of the delta.
       Line 4 then reads clean, and a rebuild of (0x00209, 2) returns wrong
       bytes with no error.
     - serious
     - As in a degraded merge, the bad bytes are left out of the DRAM write
       as well as the delta, so they stay marked and a later rebuild that
       needs them reports the loss.
     - model variant ``KEEP_BAD_BYTES``; the partition's unit test (degraded
       write); bench run ``errors``
   * - S10
     - Subchannel 5 failed and held in reset. Partition 5's ``dn_ready``
       stays low, so rebuild reads and writes of its lines hang, its
       victims fill bank 1's eviction buffer, and the port stops.
     - serious
     - ``dn_ready`` follows the partition's core side only. Gathers that
       need no controller go on while the channel is in reset, and victims
       whose parity home is the failed subchannel are dropped.
     - the partition's unit test (a rebuild and a write to a failed line
       with the channel held in reset); bench run ``degraded`` (stripes whose
       home is the failed subchannel); the failed channel held in reset at
       the top: none yet
   * - S11
     - ``fab_wr_ready`` depended on ``fab_wr_addr`` in the same cycle
       (busy line, lock table, hold buffer). With 300 ps outside on each
       side, that path has 115.7 ps for a 27-bit compare over 32 entries.
     - serious
     - Ready depends on registered state only. The port keeps taken
       requests in a queue of four and takes a beat whenever the queue has
       room, and a request that must wait waits at the queue's head.
     - every bench run (the driver follows ready); unit run ``corereset``
       (``fab_wr_ready`` after a core reset)
   * - S12
     - The plan counted only link wires at the cut beside the hub. Deltas,
       contributions and merges between the hub and banks 0 and 1 cross the
       same cut, which puts it at 86 to 93% of its tracks against 70%.
     - minor
     - The link stages and the fabric column widened to 136 um. At
       placement the cuts beside the hub came down by 13 to 23 points, but
       they stay at 112.6% and 121.6% of the top region's tracks, and 70.3%
       and 76.0% with M6 over the partitions. The 80 um link band with a
       quarter of each layer held back in global routing then routed with
       no overflow and no router violation. The share of each cut was not
       measured again on the routed top.
     - runs ``litija_plm-place-2`` and ``litija_plm-place-3`` (cuts at
       placement), ``litija_plm-grt-4`` (no overflow), ``litija_plm-route-3``
       (no router violation), ``litija_plm-signoff-8`` (routing check)
   * - S13
     - The end links of 535 um need about 577 ps of the top's 560, and the
       uncommon clock path costs another 55 ps of OCV, so they miss by about
       70 ps before any skew.
     - minor
     - A link stage on every link of every partition. The parity update
       takes 5 of its 6 cycles, and the interface gives the grant and booking
       timing with the stage. At placement the end links still missed on
       their first hop (``u_channel0`` -128.6 ps, ``u_channel7`` -140.7 ps).
       On the routed levels every functional path meets setup in flat timing
       (+2.2 ps at SS), the links included.
     - runs ``litija_plm-place-3`` (placement), ``litija_plm-flat-5`` (flat
       timing of the routed levels)
   * - S14
     - All seven deltas of a stripe meet in one bank, which takes a line
       every 4 cycles, and one eviction slot a bank would bound the
       address-order run near 0.35 lines a cycle. Neither document gave the
       slot count that the ``DELTA`` grant depends on.
     - minor
     - Two eviction slots and eight eviction records a bank, with a
       ``DELTA`` grant reserving one of each. The workload rate is still
       below 0.5.
     - bench runs ``workload`` and ``random``; unit run ``random`` (more
       records than slots in use)
   * - S15
     - The plan kept the die 1,225 um wide and grew it to 239 um, a strip of
       5.1 to 1 against the requirement's 6 to 1.
     - serious
     - The die followed the routed partition at 6 to 1 (1,383.7 by 230.0
       um). The link band then grew from 38 to 80 um for routing, so the die
       is 1,383.7 by 272.16 um, 5.08 to 1, and the strip's shape is open.
     - runs ``litija_plm-place-3`` and ``litija_plm-place-5``

Findings of the protocol models
-------------------------------

M7 to M19 came from the protocol models after the specification was revised,
and carry their numbers in *Protocol model findings*. L1 came from reasoning
about the lent rebuild entry.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 32 18

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - M7
     - Two writes to the failed line on stripes of one cache line. The delta
       of one evicts the other stripe's partial, which stays pinned while
       that stripe is locked, and the pinned stripe's own delta then waits
       for eviction room. Deadlock.
     - serious
     - A victim stays pinned only until the operation's last contribution
       has passed its bank, not until the lock is released.
     - model variant ``PIN_UNTIL_PASSED``; bench run ``collisions``
   * - M11
     - In the bank pipeline a delta that evicts has its first flit at the
       tag compare when the hub grants another delta to the bank. The slot
       still looks free, and the second victim finds the buffer full.
     - serious
     - A ``DELTA`` grant reserves an eviction slot and a record until the
       cycle after its first flit's tag compare.
     - model variants ``HUB_COUNTS_E3`` (slot) and ``RESERVE_RECORD``
       (record); unit run
       ``random``; bench run ``random``
   * - M13, M16
     - With the DRAM write issued right behind the old-line read, a channel
       reset before the old line returned left that line unknown, and the
       write had to be redone. A second unknown line in the stripe (another
       reset or a latent byte) made two redos wait on each other, and two
       unknown lines can never be rebuilt from one parity line.
     - serious
     - The DRAM write waits for its old line again, so a channel reset never
       leaves a line unknown. A redo does not wait for another write of its
       stripe that has reported ``OLD_BAD`` itself. It gathers that bad
       line, ends spoilt, and the other redo runs next. Both are counted.
     - the partition's unit test (no DRAM write before its read is
       answered, a read cut by a channel reset issued again); two bad lines
       in one stripe: none yet, and the models still have the early write
   * - L1
     - Found by reasoning, because the model cannot reach it. Writes in the lent
       rebuild entries of two partitions both get ``OLD_BAD``. Each redo
       holds its lent entry while it waits for the other partition's
       rebuild credit. Deadlock.
     - serious
     - A write in a borrowed rebuild entry is never redone. It is finished
       as a degraded write (bad bytes left out of the delta and the DRAM
       write) and completes with ``BAD_DONE``.
     - the partition's unit test (a lent write with a bad old line); at the
       top: none yet
   * - M19
     - A merge finds a bad byte in its old parity line, drops its partial and
       queues a recompute. A second bad line in the stripe spoils the
       recompute, which writes nothing, so the parity's good bytes miss the
       partial with no byte marked. A later rebuild in the stripe returns
       wrong data without an error.
     - serious
     - Such a merge writes its good bytes before the recompute, as a merge
       with another subchannel failed does, and finishes only once the
       controller has taken that write. The recompute, when it is not
       spoilt, then also repairs the bad bytes.
     - model decision ``MERGE_GOOD_BYTES_FIRST`` (its variant and the widest
       run); bench run ``errors`` (the M18 phase and the repair after a bad
       merge)

Open items
----------

The bench run ``channel_reset`` once stood in the testbench's list of failing
runs, for error counts after the reset that no flagged byte caused. It has
passed since the replay of the partition's requests (the bench of the top's
sign-off, litija_plm-signoff-7, 22 of 22 runs), and the list no longer holds
it.

The cuts beside the hub (R11, S12) and the end links (S13) were over their
limits at placement. The routed top has no overflow and no router violation,
and its functional paths meet setup in flat timing; the cut shares were not
measured again after routing. The workload rate at ``LINE_DEPTH`` 6 is below
0.5 (R4, S14), the largest depth that the specification allows.

Also checked and found sound by the first review: the 4-cycle parity update
(now 5 with the link stage), the macro loop, the lock lookup-and-set, a 515 um
link, the 1% and 2% IR split, the clock and port limits, address-order
throughput with 6 data entries, and the 16-beat response FIFO. The review of
the specification also found sound the address split, the partition pin
counts, the link cuts as the plan counted them, the M6 strap share, the FIFO
and scan-chain sizes, the port budgets, the macro power, the alternate-macro
flits and the core reset's drain count.
