Litija-PLM design review
========================

The plan was reviewed by reading, before any design work, against the
requirements: concrete cases worked step by step through ordinary operation,
limits, errors and mode changes, and its budgets recomputed. A second reading
of the plan brought six further cases. Every case below held against the plan
as it then stood. The fix is now in the plan or in the interface
specification, and the last column names the run that shows it. A name marked
planned is a run that does not exist yet.

First review
------------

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
     - bench run ``workload`` (``write_lines_per_cycle``); run
       ``plm_channel-synth-1`` (cells at each depth); planned: workload run at
       depths 4 and 5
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
     - bench run ``core_reset``; planned: four-state simulation after
       reset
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
     - planned: global route overflow and congestion map of the top's first
       placement
   * - R12
     - 6,700 um2 of cells in 135 by 73 um is 68% before the clock tree, repair
       and hold buffers add 8 to 24%.
     - minor
     - The partition is sized for its routed area. At its first synthesis
       that is 141 by 113 um, and the die 1,225 by 239 um.
     - run ``plm_channel-synth-1``; floorplan check of placed utilization
       (``check-floorplan-plm_channel``); planned: routed utilization in the
       partition's first routed run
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

Second review
-------------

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
     - The partial is dropped and the partition sends a ``FIX``. The top
       recomputes under a whole-stripe lock, from the data lines and the
       partials still held.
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
     - message model; bench run ``channel_reset``
   * - C6
     - A core reset with reads outstanding, then a new read reusing tag 0
       while the controller answers out of order. The stale-response count
       drops the new data and takes an old line.
     - serious
     - After a core reset the channel side takes and issues nothing until
       every read forwarded before the reset has returned and been dropped.
     - message model; bench run ``core_reset``

Two bench runs fail at present and stand in the testbench's pending list.
In ``errors`` a flush with bad old parity in two stripes of one bank never
finishes, and in ``channel_reset`` writes that wait at the reset channel's
controller are lost rather than issued again. Until they pass, R10 and C2 to
C5 are not shown fixed, and R8 only for the core reset.

Also checked and found sound by the first review: the 4-cycle parity update,
the macro loop, the lock lookup-and-set, a 515 um link, the 1% and 2% IR
split, the clock and port limits, address-order throughput with 6 data
entries, and the 16-beat response FIFO.
