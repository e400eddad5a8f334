plm_channel-place-1: the partition placed at full size
======================================================

The netlist of plm_channel-synth-1 (depth 6, 43,176 cells) was placed on the 141.048 by
112.86 um outline (``make place-plm_channel``): channel pins on the south edge
and link pins on the north edge on M5, ``core_clk`` at mid north and ``ch_clk``
at mid south, M1 and M2 rails with M5 straps, taps every 25 um, 17,015 scan flops
swapped in after the floorplan and stitched into eight chains after a first
global placement, a buffer at every port, then timing-driven placement, design
repair, setup repair and legalization. Clocks are ideal, at SS with 5% OCV and
the specification's uncertainty, and the 98 clock gates of the RTL are in place.

Results
-------

==================================  ========================================
figure                              value
==================================  ========================================
WNS, core_clk                       +16.8 ps (``u_ctrl.reserve[3]``)
WNS, core_clk, link outputs         +18.0 ps (``up_data[4]``)
WNS, ch_clk                         +80 ps (``ch_req_addr[2]``)
TNS                                 0
hold, ideal clocks                  +11.7 ps
slew, capacitance, fan-out          no violation
cells (taps left out)               48,256, of them 17,017 flops and 3,467 buffers
SLVT cells                          0
cell area                           10,020 um2
utilization                         64.0% placed, 71.7% after 12% growth
==================================  ========================================

The worst path runs from the request FIFO's synchronized read pointer through
the Gray-to-binary decode, the fill count and the response-space reservation
into ``u_ctrl.reserve``, 20 levels in one cycle::

    u_req_fifo.u_wr_rptr_sync.second_stage[1]/QN (SDFHx2)   75.4    75.4
    _44787_/Y (XNOR2x1)                                     34.5   109.9
    _44788_/Y (XNOR2x1)                                     33.6   143.4
    ...                                                            ...
    _45036_/Y (AND2x2)                                      41.5   519.2
    ...                                                            ...
    _67276_/Y (OA21x2)                                      30.7   670.6
    u_ctrl.reserve[3]/D, setup 28.2, uncertainty 25.0              687.5
    slack (MET)                                                     16.8

It meets with ideal clocks, but the clock tree's skew can take those 17 ps, so
it is the first candidate for a register stage in the RTL. The link outputs have
155.7 ps of the cycle inside the partition and use 137 ps of it (clock to
output, an inverter and the port buffer).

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

The port buffers first left ``scan_en`` out, because the tool passes over ports
under case analysis, and its tree then hung straight on the port. The case is
now lifted while the buffers go in, so each of the 1,024 signal ports other than
the two clocks has a buffer.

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
