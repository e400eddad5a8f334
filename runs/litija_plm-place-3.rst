litija_plm-place-3: the revised top placed on the 6 to 1 outline
================================================================

The top's RTL of commit 73d2966 (repeater registers on every partition link,
a last reset register for each partition, the grant's kind and bank on two new
partition inputs) was synthesized with the partition as a black box and placed
with the partition's abstract and timing views from its routed layout of
161.136 by 103.68 um, by ``make synth-litija_plm route-check-litija_plm`` with
``LITIJA_PLM_LIST`` pointed at an export of the commit's ``rtl`` folder and
``LITIJA_PLM_VIEWS`` at the partition's routed views. The floorplan is that of
litija_plm-place-2 with the fabric column at 136 um.

Outline
-------

The partition's routed outline gives a step of 172.8 um between partition
origins (channels of 11.664 um), a die 7 x 172.8 + 161.136 + 2 x 6.48 =
1,383.696 um wide and 4.32 + 103.68 + 38 + 84 = 230.0 um tall, rounded up to
230.04 um for whole rows. That is a strip of 6.02 to 1.

Link registers
--------------

The placement script finds each partition's link registers from its pins: the
registers that take its up-link outputs, those that drive its down-link
inputs, and the one behind its ``core_sync_rst_n``. It found 185 up and 194
down registers for each partition, all 379 of them a repeater stage (their bits
pass straight to the hub's registers), and one reset register each. During
global placement a region holds each partition's repeaters in the lowest 10 um
of the link band, over the partition for ``u_channel2`` to ``u_channel5`` and
midway to the middle of the strip for the four outer ones, and each reset
register within 2 um of its partition's reset pin. The regions are taken off
before legalization, because the legalizer treats them as fences and could
not fit the repair's buffers around the registers (the first try stopped with
DPL-0036).

Results
-------

==========================================  =====================================
figure                                      value
==========================================  =====================================
cells after synthesis, the top's own        80,839, of them 23,872 registers
cells placed, taps left out                 114,180
WNS, core_clk, after placement              -237.2 ps (target no worse than -37)
TNS                                         -346.9 ns
WNS after global route (layer estimates)    -365.7 ps
global-route overflow                       0
early sign-off on the placed DEF            PARTIAL: placement, exceptions,
                                            constrained and sdc pass
floorplan and scan targets                  59 of 59 pass
==========================================  =====================================

Long paths
----------

The 300 worst endpoints of ``core_clk`` at placement:

==========================================================  =========  ========
endpoints                                                   count      worst
==========================================================  =========  ========
tag macros' ``addr_in`` and ``ce_in``                       29         -237.2
bank input register ``s2_data``                             139        -235.5
``u_xbar_up.up_gnt_bank``, ``up_gnt_kind``                  9          -215.7
``u_xbar_up.line_write_data_q``, ``line_write_index_q``     37         -197.9
``u_sequencer.look_line_copy``, ``look_stripe_copy``        64         -196.0
lock table ``pick``, ``whole``, ``gather_active``           3          -185.4
fabric port ``head_*``                                      16         -182.0
==========================================================  =========  ========

The worst path starts at a hub register, ``u_xbar_up.e1_valid[4]``, whose
valid bit takes part in the crossbar select of all four banks. It reaches the
far banks through 380 ps of buffers and fan-out before the select logic and
the bank's input mux, and ends at bank 1's tag macro or bank 3's ``s2_data``
after about 900 ps::

    u_xbar_up.e1_valid[4]$_DFF_P_/QN (SDFHx1)        133.5    133.5
    rebuffer13128/Y (BUFx12f)                          91.3    224.8
    _088590_/Y (INVx4)                                128.9    353.7
    ...
    _128245_/Y (AO22x2)                                74.0    894.8
    g_bank[1].u_bank.u_tag.u_macro/addr_in[4]           8.1    902.9
    slack (VIOLATED)                                         -237.2

This needs a change in the RTL: the select of each bank should be decoded and
registered at E1 from the grant, which already names the bank, so that the E1
to E2 cycle holds only the bank's own mux. The grant outputs, the line-write
registers of the up crossbar, the sequencer's lookup copies and the fabric
port's head registers come next, each 160 to 215 ps long.

The end links now close but for their first hop at placement estimates:

===============  ==================  ==================
partition        worst up-link (ps)  worst down-link
===============  ==================  ==================
``u_channel0``   -128.6              +34.4
``u_channel1``   +59.7               +84.4
``u_channel2``   +202.5              +292.6
``u_channel7``   -140.7              -5.1
===============  ==================  ==================

The miss is the wire from ``u_channel0``'s up-link pins to its repeaters about
300 um away, repaired with BUFx3 and BUFx5 cells every 35 um at the
platform's average wire resistance. On M6 that wire has about a third of the
resistance, so global route and extraction will tell whether it holds.

The ``chN_req`` outputs miss their bound by 79.5 ps in every partition. The
partition's own arc from ``core_clk`` to ``ch_req_data`` is 348.9 ps, against
the 300.7 ps that one ``core_clk`` period less the 440 ps outside delay leaves.
That path lies inside the partition.

Link cuts at global route
-------------------------

===========================  =======  ======  =====  =====  =========  ======  ========
cut                          x (um)   wires   M4     M6     M6 below   use     use with
                                                            the top               M6 below
===========================  =======  ======  =====  =====  =========  ======  ========
channel between 0 and 1      173.4    400     2,543  1,906  1,620      9.0%    6.6%
channel between 1 and 2      346.2    794     2,543  1,906  1,620      17.8%   13.1%
channel between 2 and 3      519.0    1,898   793    1,906  1,620      70.3%   43.9%
middle of the strip          691.8    4,344   2,543  1,906  1,620      97.6%   71.6%
channel between 4 and 5      864.6    1,964   793    1,906  1,620      72.8%   45.5%
channel between 5 and 6      1,037.4  790     2,543  1,906  1,620      17.8%   13.0%
channel between 6 and 7      1,210.2  404     2,543  1,906  1,620      9.1%    6.7%
west end of the bank row     443.5    991     793    1,906  1,620      36.7%   22.9%
east end of the bank row     940.2    1,040   793    1,906  1,620      38.5%   24.1%
beside the hub, west         623.3    3,038   793    1,906  1,620      112.6%  70.3%
beside the hub, east         760.3    3,281   793    1,906  1,620      121.6%  76.0%
===========================  =======  ======  =====  =====  =========  ======  ========

The revised RTL brought 900 more wires into the middle of the strip than the
netlist of litija_plm-place-2, mostly the hub's wider grant and completion
registers and the repeaters' second hop. The middle and both cuts beside the
hub are over the plan's 70% of the top region's tracks, and come to 70 to 76%
only with M6 over the partitions. The placed picture is
``doc/images/litija_plm_placed.png`` and the congestion map
``doc/images/litija_plm_congestion.png``.

Not checked
-----------

No detailed routing. The figures rest on the partition's routed views and on
the SRAMs' typical-only Liberty with a 10% derate. The synthesis count is above
the specification's ceiling of 74,000 cells for the top.
