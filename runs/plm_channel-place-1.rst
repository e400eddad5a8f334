plm_channel-place-1: the partition placed at full size
======================================================

The netlist of plm_channel-synth-1 (depth 6) was placed on the 141.048 by
112.86 um outline (``make place-plm_channel``): channel pins on the south edge
and link pins on the north edge on M5, ``core_clk`` at mid north and ``ch_clk``
at mid south, M1 and M2 rails with M5 straps, taps every 25 um, 17,015 scan flops
swapped in after the floorplan and stitched into eight chains after a first
global placement, a buffer at every port, then timing-driven placement, design
repair, setup repair and legalization. Clocks are ideal, at SS with 5% OCV and
the specification's uncertainty, and the 98 clock gates of the RTL are in place.

Results
-------

=================================  ====================================
figure                             value
=================================  ====================================
WNS, core_clk                      +23.2 ps (output ``up_data[19]``)
WNS, core_clk, register to register  +44.3 ps (``u_ctrl.rsp_bad``)
WNS, ch_clk                        +80.2 ps (output ``ch_req_addr[2]``)
TNS                                0
hold, ideal clocks                 +11.9 ps
slew, capacitance, fan-out         no violation
cells (taps left out)              49,114, of them 17,017 flops and 3,907 buffers
SLVT cells                         0
cell area                          9,919 um2
utilization                        63.4% placed, 71.0% after 12% growth
=================================  ====================================

The worst paths are the link outputs, which have 155.7 ps of the cycle inside
the partition::

    u_delta.flit_q[19]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)    59.3    59.3
    _43693_/Y (INVx1_ASAP7_75t_L)                         14.7    74.0
    output882/Y (BUFx3_ASAP7_75t_L)                       40.0   114.1
    up_data[19] (out)                                     18.4   132.5
    output external delay                                -560.0   155.7
    slack (MET)                                                   23.2

Inside the partition the worst path runs through the control's up-link request
logic (``u_ctrl.entry[7].cut_q`` to ``u_ctrl.up_req_bank[0]``, 17 levels),
with 44 ps to spare before the clock tree.

Scan chains
-----------

=======  ========  =====
chains   clock     flops
=======  ========  =====
0 to 5   core_clk  1,993 or 1,994 each
6 and 7  ch_clk    2,527 each
=======  ========  =====

The two reset synchronizer flops of ``ch_rst_n`` stay without scan. The floorplan
check (``make check-floorplan-plm_channel``) passes all 23 items: utilization,
core margin, pin sides and layer, clock entries, routing layers, scan enable,
swap, each chain's clock domain, continuity and end, coverage and balance. The
same check fails on its bad case (``make test-check-floorplan``), as it should,
on utilization, pin side, pin layer, a branched chain and uncovered flops.

Sign-off's early run on the placed DEF (``make early-plm_channel``) ends in
SIGNOFF PARTIAL with lock, placement, exceptions, constrained and sdc passed, in
both modes. Its crossings check, run alone on the same DEF, passes the six
crossings that ``signoff/plm_channel.toml`` lists.

Cause and fix on the way
------------------------

The first placement put the last flop of chain 6 on a response FIFO slot, and
the slots' crossing bound (then written ``-from`` the slots alone) caught the
scan path to ``scan_out[6]`` as well, with its hold check cut. The slots' bound
now ends on the data pins of registers and on the ch_req ports only, and the
synchronizers' bounds end on their data pins, so every scan path keeps its hold
check in both modes.

Views
-----

The abstract (``build/plm_channel/views/plm_channel.lef``) and the timing views
at SS, TT and FF (``plm_channel_ss.lib``, ``_tt.lib``, ``_ff.lib``) were written
from this placement, each corner in a run of its own, from the func constraints
without their ``set_driving_cell`` lines. They rest on estimated wires and ideal
clocks, so the top's figures from them are estimates until the partition is
routed.

The picture ``doc/images/plm_channel_placed.png`` is drawn from the placed DEF
by ``make picture-plm_channel`` (``flow/common/picture.tcl``).

Not checked
-----------

Clock trees, routing and parasitics are not built yet, so the clock insertion,
skew and hold after the tree are unknown. The sign-off's early run covers
constraints and taps only.
