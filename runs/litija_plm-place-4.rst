litija_plm-place-4: the third timing round of the top's RTL placed
===================================================================

The top's RTL of commit 07586d4 was synthesized with the partition as a black
box and placed on the floorplan of litija_plm-place-3, with the partition's
abstract and timing views from its routed layout of the same outline
(161.136 by 103.68 um). The RTL now registers each bank's crossbar selects
from the grant's route, copies the grant's kind and bank from the request
registers, and forms both candidates of the fabric port's next head before
the pop. The layout tool's crosstalk cures were off from this run on
(litija_plm-grt-2).

Results
-------

==========================================  ==================  ==================
figure                                      litija_plm-place-3  this run
==========================================  ==================  ==================
cells after synthesis, the top's own        80,839              81,098
registers                                   23,872              23,998
WNS at synthesis                            -419 ps             -234.7 ps
cells placed, taps left out                 114,180             108,351
WNS, core_clk, after placement              -237.2 ps           -248.9 ps
next worst endpoint group                   -235.5 ps           -136.5 ps
TNS                                         -346.9 ns           -202.0 ns
``chN_req`` outputs (partition's arc)       -79.5 ps            -109.4 ps
setup WNS at FF                             n/a                 +67.4 ps
hold WNS at FF, ideal clocks                n/a                 +4.3 ps
top's own cell area                         n/a                 16,512 um2
==========================================  ==================  ==================

The hub's selects and the fabric port's head left the list of long paths.
Five endpoints now stand far behind the rest:

==========================================================  =========  ========
endpoints                                                   count      worst
==========================================================  =========  ========
``u_sequencer.locks_in_use``                                5          -248.9
bank 3 ``write_hit``, ``partial_hit``                       10         -136.5
lock table ``pick``                                         1          -131.8
fabric port ``head_value``, ``fab_wr_ready``                2          -128.1
tag macros' ``addr_in`` and ``ce_in``                       2          -117.8
==========================================================  =========  ========

The worst is a count of busy lock entries. It starts at a busy bit of the
lock table and runs through a tree of six FAx1 full adders, whose weak outputs
switch with slews near 200 ps::

    u_sequencer.u_lock_table.busy[12][4]$_DFF_P_/QN (SDFHx1)     85.8    85.8
    _118727_/CON (FAx1_ASAP7_75t_R)                             108.8   302.9
    _125977_/SN (FAx1_ASAP7_75t_R)                              208.2   511.1
    ...
    u_sequencer.locks_in_use[4]$_DFF_P_/D                               921.6
    slack (VIOLATED)                                                   -248.9

The count should be kept up to date from the entries that are set and freed
in each cycle, or taken a cycle later, which is a change in the RTL. The
repair after the clock tree did close it (litija_plm-cts-2), by rebuilding
the adder tree from faster cells, so it costs area there rather than time.

The ``chN_req`` outputs miss by 109 ps, 30 ps more than before, because the
partition's newest view gives 379 ps from ``core_clk`` to ``ch_req_mask``.
That path lies inside the partition.

Global route of the placement ends with no overflow. The registered selects
took about 700 wires out of the middle of the strip (3,633 against 4,344),
which now uses 81.7% of the top region's tracks, or 59.9% with M6 over the
partitions. The cuts beside the hub stay at 112.0% and 109.4%, or 70.0% and
68.4% with M6 over the partitions, so they are still the first place that
detailed routing would struggle.

Not checked
-----------

Hold is not timed at this stage, the clocks being ideal. The figures rest on
the SRAMs' typical-only Liberty with a 10% derate. The synthesis count is
still above the specification's ceiling of 74,000 cells for the top.
