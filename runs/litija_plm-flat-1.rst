litija_plm-flat-1
=================

The first flat timing of the whole block (``make flat-timing``), on the
partition's hand-off netlist with its extracted wires and the top as it stood
after global route. The top has no routed database yet, so its netlist was the
global-route stage's and its wires were the router's estimates from the same
database, written as SPEF and read for both corners. The script that wrote them is not
kept, because the check fails on estimated wires in any case. Every figure that
involves the top is therefore an estimate. The partition's figures rest on its
extracted wires.

What was run
------------

Four sessions, one mode and corner each (func and shift, SS and FF), with the
eight copies of the partition kept as instances and its SPEF read into each.
The partition's crossing exceptions were read inside every copy, and the clock
figures and the offset record were taken in the functional sessions. The run
took about three minutes on four threads.

Results
-------

=====================================  ===========  ===========  ======
figure                                 SS           FF           limit
=====================================  ===========  ===========  ======
setup WNS, func (ps)                   -195.5       +64.7        0
setup TNS, func (ps)                   -110,583     0            0
hold WNS, func (ps)                    -32.6        -24.4        0
hold WNS, shift (ps)                   -32.7        -45.9        0
setup WNS across the link pins (ps)    -54.2        +221.3       0
hold WNS across the link pins (ps)     -10.3        -17.2        0
setup WNS at ch_req pins (ps)          +15.3        +146.7       0
hold WNS at ch_req pins, shift (ps)    -30.8        -38.8        0
slack at ch_rsp pins, setup / hold     +481.6/76.3  +607.7/22.1  0
core_clk insertion, both levels (ps)   481.3        313.6        640
core_clk skew, both levels (ps)        145.8        97.9         120
core_clk skew in each copy (ps)        35.3         27.4         60
ch_clk insertion (ps)                  274.2        187.9        380
ch_clk skew in each copy (ps)          38.1         30.1         60
drivers without parasitics             2,159        2,159        0
=====================================  ===========  ===========  ======

Every copy gives the same clock figures, since the copies share one layout and
one SPEF. The offset record lists no group, and none was checked.

Cause and what follows
----------------------

The drivers without parasitics are the top's clock buffers (about 1,900) and
the top's clock ports. The router's estimate prices clock nets by their layer
and writes none of them, so the top's part of every core_clk arrival is
missing its wire delay. The insertion of 481 ps is low for that reason, and
the skew over both levels would grow too. The check fails on these drivers,
as it must, until the top's final SPEF exists.

Two misses cross the partition's edge and show in neither level alone:

- Setup at SS from the partition's up-link flit registers to the top's link
  registers (``u_channel7/u_delta.flit_q[111]`` to
  ``g_link[7].u_link.up_data[111]``, -54.2 ps).
- Hold from the top's last reset pipeline register to the partition's reset
  logic (``g_link[5].u_link.partition_rst_n`` to
  ``u_channel5/u_ctrl.reserve[3]``, -10.3 ps at SS and -17.2 ps at FF). The
  launching register is clocked at 301.4 ps and the capturing one at
  444.9 ps, behind the partition's own tree, while the partition's SDC gives
  core_sync_rst_n a minimum input delay of 0 against its own mean clock
  arrival. The top's clock wires are missing from these estimates, so the
  launch will come somewhat later on the routed top.

In shift mode the partitions' ch_req outputs miss hold at the top's ports by
up to 38.8 ps (``u_channel7/burst_addr[17]`` to ``ch7_req_addr[17]``). Flat,
the port delays count from the mean arrival of every register, the
partitions' included. This miss has not been diagnosed further.

Not checked
-----------

The top's SDC bounds each chN_rst_n at the partition's pin, which is not an
endpoint when the partition is read flat, so those wires are not timed here.
The routed top, its extracted wires and every figure that depends on them wait
for the top's final stage.
