litija_plm-synth-1: first synthesis of the top
==============================================

The top was synthesized from the RTL of commit 278c3dd (``rtl/litija_plm.f``,
taken from the commit, not the work tree) at SS with LVT and RVT cells,
registers kept by name and polarity, and the func constraints (``make
synth-litija_plm`` with ``LITIJA_PLM_LIST`` and ``LITIJA_PLM_INCLUDE`` pointed at
an export of the commit's ``rtl`` folder). The partition is read as a stub with its ports alone,
marked as a black box, so the count below is the top's own.

Cell count
----------

==========================================  ==========================  =================
figure                                      value                       against estimate
==========================================  ==========================  =================
cells, the top's own                        78,971                      37,000, +113%
registers                                   18,577
inverters                                   18,911
two-way hold multiplexers (AO32)            14,419
other logic                                 about 27,000
cell area, SRAMs left out                   10,960 um2
macros                                      12 SRAMs and 8 partitions
==========================================  ==========================  =================

The count is above the specification's ceiling of 74,000 cells, though within
the 1.5 times of it that the size check lets a synthesized netlist hold. The
top is more than twice its estimate, so the planned size in the documents is
off and needs correcting, or the RTL smaller.

Two things account for most of the gap. Every flop of ASAP7 without scan has
only an inverted output, and registers are kept in their polarity, so nearly
every register brings an inverter. The top has no clock gates, so each
register with an enable holds its value through a multiplexer, and 14,419 of
them do. Gating the wide enabled registers (fabric port entries and lines,
bank eviction slots, link registers) with the clock-gate wrapper would remove
most of the multiplexers.

Registers by unit
~~~~~~~~~~~~~~~~~

=====================================  =========
unit                                   registers
=====================================  =========
four parity banks                      8,028
fabric port                            4,372
sequencer with lock table              2,116
down crossbar                          2,024
up crossbar and hub                    1,979
configuration decoder                  54
reset synchronizer and pipeline        4
=====================================  =========

In the fabric port, the entries' data (2,048) and the read-response lines
(1,024) are the largest groups. In the crossbars, the hub registers of the
link data take 1,024 in each direction.

Timing at synthesis
-------------------

Synthesis estimated -735 ps, so it relaxed the whole clock to the reach of
the worst path (synthesis note FLOW-042), which also costs area elsewhere.
Every one of the 20 worst endpoints lies in the lock table, on the
lookup-and-set path from ``u_sequencer.use_fix`` through the busy bits into
``redo_pend``, ``op_target``, ``op_kind`` and ``busy``. Placement
(litija_plm-place-1) names the other long paths.

Open
----

The RTL of the top was still being written when this ran. The count and the
paths above belong to commit 278c3dd and will move.
