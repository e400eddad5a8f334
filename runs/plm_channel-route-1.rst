plm_channel-route-1: the partition routed to M5, with its hand-off views
=========================================================================

The partition was taken from synthesis to a routed and filled layout with
``make handoff-plm_channel gate-plm_channel``, on the RTL of the commit "Take
the partition's abstract, timing views and layout for the top's sign-off from
its routed hand-off" (45,394 cells, 17,741 registers, 8,569 um2 at synthesis).
The stages are placement, clock trees with setup repair, global route with
setup and hold repair, detailed route with a hold repair on the extracted
wires, fill, and one session a corner for the views. Repair loads SS and FF
together. Every slack below that is not marked as the flow's own comes from
the flow gate, which times the extracted layout one corner a session, as
sign-off does.

Outline
-------

The die is 161.136 by 103.68 um. In the strip the die is 8 w + 7 x 12 + 2 x
6.48 wide and 4.32 + h + 122 tall, so 6 to 1 needs w = 6 h + 82.6. The cells
and taps of the routed netlist took 11,198 um2 on a first outline, which at
68% asks for a core of 16,468 um2. Both give w = 161 and h = 103 um, rounded
to 0.432 um in width and 2.16 um in height. The block is then 1,386.0 by
230.0 um (6.03 to 1).

Results
-------

==================================  =========  ========  =========  ======  =====  ======  =========================
stage                               setup SS   TNS SS    hold FF    util    hold   SLVT    other
==================================  =========  ========  =========  ======  =====  ======  =========================
placement, ideal clocks (flow)      -39.9      -47.1     n/a        63%     0      0
clock trees (flow)                  -55.6      -55.6     -27.4      66.0%   0.03%  11.3%   hold not repaired yet
global route (flow)                 -64.4      -1,104    +0.9       68.3%   3.39%  10.4%   overflow 0
detailed route (flow, extracted)    -59.2      -374.8    +3.6       69.0%   4.49%  10.5%   router DRC 0
flow gate, func                     -56.0      listed    +4.6                              hold SS +18.0
flow gate, shift                    +226.0               +4.5                              hold SS +18.0
==================================  =========  ========  =========  ======  =====  ======  =========================

Slacks are in ps, "util" counts cells and taps over the core, and "hold" is
the hold buffers' share of cell area. The layout holds 59,622 cells, 11,276
um2 of them, besides taps and fill.

==========  ======  =======  ==================  =======  ==================  ==============
clock       sinks   buffers  latency, builder    skew     latency, SS         skew, SS / FF
==========  ======  =======  ==================  =======  ==================  ==============
core_clk    12,685  1,403    212.1 to 231.7 ps   19.6 ps  119.9 to 175.4 ps   55.5 / 33.5 ps
ch_clk      5,056   539      210.3 to 222.1 ps   11.8 ps  122.4 to 170.6 ps   48.2 / 30.0 ps
==========  ======  =======  ==================  =======  ==================  ==============

The builder's figures take the SDC's BUFx4 driver on the clock port. The views'
sessions leave the drivers out and time the extracted wires, with the 5%
derates, so their spread holds the derates and the clock gates, whose pins
the tree reaches early. The skew among the registers alone is the builder's.
The clock gates' pins are the earliest sinks, about 110 ps ahead of the
registers.

The one miss is setup at SS into the clock gate of the down-link registers
(flow gate, func at SS)::

    Startpoint: dn_valid (input port clocked by core_clk)
    Endpoint: u_dn_gate.u_cell
              (rising clock gating-check end-point clocked by core_clk)
     236.4  236.4   clock network delay (propagated)
     560.0  796.4 ^ input external delay
      12.6  809.0 ^ dn_valid (in)
      21.9  830.9 ^ input492/Y (BUFx6f_ASAP7_75t_SL)
       2.7  833.6 ^ u_dn_gate.u_cell/ENA (ICGx8DC_ASAP7_75t_SL)
     740.7  740.7   clock core_clk (rise edge)
     127.4  868.1   clock network delay (propagated)
     -25.0  843.1   clock uncertainty
     -65.5  777.6   library setup time
             -56.0   slack (VIOLATED)

The gate takes ``dn_valid`` straight from its port as its enable. Its setup of
65 ps is judged at its own clock pin, which the tree reaches 109 ps before the
register at the mean arrival, and the 560 ps link budget leaves 155.7 ps
inside the partition. No layout change gives the gate 56 ps more. The RTL has to register the valid
before the gate, or the link budget has to change. It stands in signoff/pending.

Cause and fix on the way
------------------------

The scan enable was under case analysis during placement, so its 17,000-load
buffer tree was built untimed: an 18-level chain, 1.9 ns from the port to the
last SE pin. The layout stages now free the enable, with a delay against each
clock it reaches, no path between the clocks and setup over two cycles. The
tree came out at eight levels, and the shift paths (QN to the next SI) got
their hold checks in the flow. Some 3,600 of the first 3,800 hold buffers
went on those paths.

The first trees were built of LVT buffers, 240 to 265 ps deep. With 5%
derates on both sides, every path lost about a tenth of that to the gap
between its launching and capturing clock. The SLVT tree is about 45 ps
shorter, and TNS at the tree fell from -3,691 to -216 ps. SLVT stays at about
10% of the cells.

The link inputs have 155.7 ps inside the partition, while at FF the same
ports need some 35 ps of hold padding. Two things cost them most. Their
registers sat near their loads, 57 um from the pins, and the hold padding
fitted on placement wires came out 15 to 20 ps over at FF, which costs about
twice as much setup at SS. The port registers are now kept in 4.32 um bands
along their edges (188 at the north edge, 292 at the south), the input
buffers start as BUFx4f, and hold is repaired on the global routes, with a second
pass on the extracted wires at a 2 ps margin. The worst link input went from
-30 to +1 ps on the earlier RTL, and is at -1.5 ps at sign-off on this one.

In shift the request FIFO's slots were bounded to ch_req ports whose output
delay is 4,000 ps, which left -3,524 ps. The shift constraints now bound the
slots only into registers, and the ports keep their own budget there.

The lent rebuild entry took the routed cells from 67.8% to 71.0% of the first
outline (158.112 by 101.52 um), and the outline grew to the present one.

============================================  ===================  =====================
figure                                        first route          this run
============================================  ===================  =====================
RTL, cells at synthesis                       43,176               45,394
outline (um)                                  158.112 by 101.52    161.136 by 103.68
setup SS, clock gate / worst register (ps)    -98.6 / -30.2        -56.0 / -1.5
hold FF, func / shift (ps)                    -4.8 / -4.8          +4.6 / +4.5
routed utilization                            67.8%                69.0%
hold buffers (area)                           2.64%                4.49%
============================================  ===================  =====================

On the RTL without the down-link clock gate
--------------------------------------------

While the sign-off ran, the commit "Load the partition's down-link edge
registers every cycle, without the clock gate that dn_valid enabled" landed
(44,857 cells), and the same flow was run on it. The gate's miss is gone, but
the layout got worse elsewhere, and we stopped there:

============================================  ===================  =====================
figure (flow gate, one corner a session)      this run             without the gate
============================================  ===================  =====================
setup SS, func (ps)                           -56.0 (clock gate)   -45.3 (u_delta.flit_q)
hold FF, func / shift (ps)                    +4.6 / +4.5          -5.6 / -5.6
routed utilization                            69.0%                70.3%
hold buffers (area)                           4.49%                6.03%
============================================  ===================  =====================

On the free-running clock the link input registers arrive about 24 ps after
the mean at FF, so they ask some 40 ps of hold padding, which their 155.7 ps
of setup at SS cannot pay for, and the repair spent its count of hold buffers
before the shift paths into ``u_rsp_fifo.slot_write[12]`` were done. The
setup misses moved to the up-link flit registers, which the flow's last repair
(SS and FF in one session) read at -3.5 ps and the one-corner gate at -45.3 ps.
Both misses stand in signoff/pending with these figures. Neither was run through
sign-off.

Stage times
-----------

On this machine, shared by other jobs at a load of about 15, the partition
took 9 minutes from synthesis to the flow gate: synthesis 0.5, floorplan and
placement 1, clock trees 1.5, global route 1, detailed route with its hold
pass 2, the three view sessions 3 and the GDS 0.3. The flow gate takes 5 s a
mode and corner, and the equivalence check half a minute.

Checks
------

The flow gate passes in both modes at SS and FF with the miss listed, and fails
on its bad case (``make test-flow-gate``) on the seven expected items. The
equivalence of the hand-off netlist with the RTL (``make eq-plm_channel``, scan
held off) passes in 31 s. The same job on a copy of the netlist with one AND2
turned into an OR2 ends NOT-EQUIVALENT, as it should. Antenna checks find
nothing, because the kit's technology LEF has no antenna rules.

Not checked
-----------

The flow's figures rest on its own extraction. The FF libraries' XOR, XNOR
and half-adder arcs are grouped unlike SS, so FF timing in the repair
sessions is approximate for those cells, and only the one-corner sessions
count. IR drop, power, DRC and LVS come from the sign-off run
(plm_channel-signoff-1).
