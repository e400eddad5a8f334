litija_plm-flat-2
=================

Flat timing of the whole block (``make flat-timing``) on both levels' hand-off
netlists and extracted wires: the partition's hand-off views and the
top's first routed layout (litija_plm-route-1), with its router violations. Every
driver with a load has parasitics in all four sessions, so these are the first
flat figures that rest on extracted wires throughout.

Results
-------

=====================================  ===========  ===========  ======
figure                                 SS           FF           limit
=====================================  ===========  ===========  ======
setup WNS, func (ps)                   -148.6       +96.5        0
setup TNS, func (ps)                   -78,138      0            0
hold WNS, func (ps)                    -23.3        -15.9        0
hold WNS, shift (ps)                   -264.0       -191.4       0
setup / hold WNS at the link pins      +54.4/+17.4  +279.3/+3.3  0
setup / hold WNS at ch_req pins        +15.5/+90.8  +147.1/+32  0
hold WNS at ch_req pins, shift (ps)    -261.8       -184.3       0
slack at ch_rsp pins, setup / hold     +481.4/+75   +607.4/+21   0
core_clk insertion, both levels (ps)   727.7        468.2        640
core_clk skew, both levels (ps)        100.6        66.1         120
core_clk skew in each copy (ps)        35.3         27.4         60
ch_clk insertion (ps)                  275.8        189.6        380
ch_clk skew in each copy (ps)          38.1         30.1         60
=====================================  ===========  ===========  ======

The offset record lists no group. No endpoint inside a partition misses in the
functional mode, and the link paths that missed on the estimated top in
litija_plm-flat-1 (-54.2 ps setup, -17.2 ps hold) now pass with +54.4 ps and
+3.3 ps.

Misses
------

The functional misses are the top's own: setup at SS into
``u_fabric_port.queue_write`` (-148.6 ps) and hold into
``u_fabric_port.head_op[0]`` (-23.3 ps). The insertion of 727.7 ps at SS is
the one listed for the top's global routes, now on extracted wires.

In shift mode the partitions' channel outputs miss hold at the top's ports
(``u_channel6/burst_addr[17]`` to ``ch6_req_addr[17]``, -261.8 ps), and so do
the chains of the channel clocks at scan_out (-264.0 ps). The shift SDC counts
every port from the mean arrival of all scan_clk registers, and its reference
pin is a core_clk register clocked at 627.0 ps, while the launching register
sits on the ch6_clk tree at 212.5 ps. The budget of these ports would have to
count from their own tree to be met.

Not checked
-----------

The top's SDC bounds each chN_rst_n at the partition's pin, which is not an
endpoint when the partition is read flat, so those wires are not timed here.
