litija_plm-place-1: the top placed at full size
===============================================

The netlist of litija_plm-synth-1 (RTL of commit 278c3dd) was placed with the
partition's abstract and SS timing view from its own placed layout
(plm_channel-place-1), by ``make place-litija_plm route-check-litija_plm``.
The die is 1,224.558 by 239.22 um. The eight partitions stand in a row 4.32 um
above the south edge with 11.88 um channels, the banks under the north edge,
each with its data macros MY and R0 around a 56 um logic column and the tag
macro at the column's north end. The 18,575 flops were swapped for scan flops
after the floorplan and stitched into the top's six chains (3,095 or 3,096
flops each) after a first placement, every port got a buffer, then came
timing-driven placement, design repair, setup repair and legalization.
Clocks are ideal, at SS with 5% OCV (10% on the SRAMs) and the specification's
uncertainty. The top's RTL has no clock gates.

Results
-------

==========================================  =====================================
figure                                      value
==========================================  =====================================
WNS, core_clk, after placement              -457.7 ps (target no worse than -37)
TNS                                         -1,416.9 ns
WNS after global route (layer estimates)    -498.1 ps
cells placed, taps left out                 113,004, of them 34,135 buffers
global-route overflow                       0
die above what detailed routing can fill    6.8%, at most 124% near (473, 230)
early sign-off on the placed DEF            PARTIAL: lock, placement, sdc,
                                            constrained and exceptions pass
floorplan and scan targets                  59 of 59 pass
==========================================  =====================================

The targets file was first seen to fail on this layout (utilization against a
figure taken from the 78 um partition of the first plan, and orientation on a
stand-in's macro names), then corrected to the present outline.

Long paths
----------

Worst endpoints grouped by the units at both ends (``build/litija_plm``,
placement parasitics):

======================================================  ==========  ========
path                                                    endpoints   worst
======================================================  ==========  ========
lock table ``redo_pend``, ``busy`` to ``issue_stripe``  2,109       -457.7
``u_xbar_up.cmp_lock`` to the decoder's error counters  32          -410.8
``u_xbar_up.req_bank`` to the banks' ``room``            528         -402.9
``u_xbar_up.req_bank`` to ``up_gnt``                    48          -398.5
bank ``s3_flit`` to the data macros' ``wd_in`` (E3-E4)  3,279       -396.4
fabric port ``line_state`` to itself                    1,688       -379.5
lock table ``busy`` to the fabric port's ``port_word``  200         -366.8
``core_sync_rst_n`` to the partitions                   8           -355.5
``u_xbar_up.e1_lock`` to the fabric port's lines        1,041       -353.9
``u_sequencer.use_fix`` to the down crossbar's credits  376         -350.5
up-links from ``u_channel0`` to the hub                 117         -293.2
down-links from the hub to ``u_channel0``               115         -238.9
======================================================  ==========  ========

Most of these are logic depth in the RTL and need a change there. The lock
table's select of the next operation is 35 levels deep. The up crossbar's
grant, its bank reservation and its completion paths each reach across units
in one cycle. In the bank, the E3-E4 loop spends 97 ps in the flop, 560 ps in
a chain of buffers and two-way multiplexers that select the flit and the hit
(``s3_flit`` drives 128 multiplexers and both macros' 256 write-data pins),
and 308 ps on the wire into ``wd_in``::

    g_bank[0].u_bank.s3_flit[0]/QN (SDFHx1)          97.4     97.4
    ...                                               ...
    rebuffer22454/Y (BUFx16f)                         36.4    753.9
    g_bank[0]...u_data.u_macro/wd_in[58]             308.2   1062.1
    library setup time                               -50.0
    slack (VIOLATED)                                         -396.4

``core_sync_rst_n`` is one register for all eight partitions, while the
partition's constraints give the top 150 ps and expect a last reset register
at each partition's north edge. The RTL needs one such register for each
partition.

The end links miss by 200 to 300 ps. From ``u_channel0``'s pins to the hub the
path takes 167 ps in the partition's view and 778 ps in repeaters and wire,
against about 555 ps in the plan. Placement estimates wires at the platform's
average resistance, not M6 and M7, so part of this may go with layer-aware
buffering, but the plan's spare cycles for a repeater register on the longest
links are now needed.

Link cuts at global route
-------------------------

Wires are the signal nets whose route guides cross the cut, all of them, not
only the links. Tracks are the free M4 and M6 tracks in the top's region above
the partitions.

=================================  =======  ======  =====  =====  ======
cut                                x (um)   wires   M4     M6     use
=================================  =======  ======  =====  =====  ======
channel between u_channel0 and 1   153.5    396     2,543  1,907  8.9%
channel between u_channel1 and 2   306.4    782     2,543  1,907  17.6%
channel between u_channel2 and 3   459.3    2,382   2,543  1,907  53.5%
middle of the strip                612.3    3,426   2,543  1,907  77.0%
channel between u_channel4 and 5   765.2    2,048   2,543  1,907  46.0%
channel between u_channel5 and 6   918.1    781     2,543  1,907  17.6%
channel between u_channel6 and 7   1,071.0  396     2,543  1,907  8.9%
west end of the bank row           399.9    1,061   792    1,907  39.3%
east end of the bank row           824.6    980     792    1,907  36.3%
beside the hub, west               580.3    2,802   792    1,907  103.8%
beside the hub, east               644.3    2,895   792    1,907  107.3%
=================================  =======  ======  =====  =====  ======

The cuts along the partitions and at the ends of the bank row stay under the
plan's 70%. Beside the hub, where M4 is blocked by the macros of banks 1 and 2,
the wires of the banks, crossbars, sequencer and fabric port come on top of
the links and exceed the tracks, and the middle of the strip reaches 77%.
Global routing still ends without overflow by using M2, M5 and M7, so this is
a warning for detailed routing rather than a failure. A wider fabric column, or
banks 1 and 2 set apart from it by the link band's width, would add tracks
there.

The congestion map (``doc/images/litija_plm_congestion.png``) shows for each
10 um bin the larger of the horizontal and vertical shares of nets whose
guides pass its centre line on M4 to M7, over the free tracks there (blue under
50%, green to yellow up to 70%, red from 100%). The router widens its guides,
so the map reads higher than the router's own figures. It shows the link band
and the bank row full, and the partitions' south edges crowded by the
controller pins.

Not checked
-----------

No clock tree, hold, routing or extraction yet. The figures rest on the
partition's placed views, not routed ones, and on the SRAMs' typical-only
Liberty with a 10% derate. The top's RTL was still changing: its uncommitted
edits after 278c3dd were not used.
