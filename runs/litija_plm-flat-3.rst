litija_plm-flat-3
=================

Flat timing of both levels in mode ``shift`` (``make flat-timing``, shift
sessions at SS and FF), on copies of the same hand-off views as
litija_plm-flat-2: the partition's final netlist and SPEF and the top's first
routed layout (litija_plm-route-1). It looks at why every channel output
missed hold by up to 264 ps in shift, and changes how those outputs are
constrained.

Cause
-----

In shift, ``scan_clk`` drives all nine clock ports, and the shift
constraints counted every port from one reference, the register nearest
the mean arrival of all ``scan_clk`` registers. Flat, those registers fall in
two groups with nothing between them:

===========================================  ========  =====  =====
registers                                    count     SS     FF
===========================================  ========  =====  =====
each partition's ``ch_clk`` tree             5,056     231    156
each partition's ``core_clk`` tree           12,685    625    404
the top's own (``core_clk``)                 24,010    656    421
mean of all, the ports' reference            165,938   534    346
===========================================  ========  =====  =====

(mean arrival in ps, halfway between early and late). ``core_clk`` crosses
about 420 ps of the top's tree before it enters a partition, while
``chN_clk`` enters its partition straight from the south edge, so the mean
lies in the gap between the groups. The register that the reference picked
is a request FIFO slot in ``u_channel0``, clocked at 627.0 ps (late) at SS.
Every output launched on a channel tree therefore had to hold until then:

::

   u_channel2/ch_rsp_data_q[25]$_DFF_P_/CLK   203.1
   scan_out[16] (out)                          371.1   data arrival
   u_channel0/u_req_fifo.slot_write[5].value[243]$_DFF_P_/CLK  627.0
   clock uncertainty                             8.0
   slack (VIOLATED)                           -264.0

Real or not
-----------

A tester that drives ``scan_clk`` into every clock port at once sees the
channel outputs change 371 ps (SS) after its edge, and samples them before
its next one, so it sees no miss. A controller balanced to its own
``chN_clk`` tree samples them when the edge reaches that tree. We timed that
case with each port counted from the register nearest the mean of those
behind its own clock port (in a session of our own, not kept): every channel
port then meets hold, each output by more than 50 ps at both corners. The
misses come from counting every port from one mean.

No single reference serves both groups. At SS the channel outputs need one
no later than about 363 ps, and the top's fabric and core scan inputs, whose
registers are clocked at about 700 ps, need one no earlier than about 650 ps.

Fix
---

The channel outputs (``chN_req_*`` and ``scan_out`` 12 to 27, 2,584 ports)
now count from the edge at the clock ports in shift (pin timing, with
``against = "pin"`` in the top's sign-off configuration). Their hold then
asks that they do not change before the edge reaches the block, and their
setup is stricter by as much (about 550 ps at SS). All other ports still
count from the mean, and no port lost its delay or its hold check. The
functional mode is unchanged.

Because pin timing leaves out the partition's own tree, the flat check now
also counts the hold of each copy's channel outputs from the mean late
arrival of that copy's ``ch_clk`` registers
(``shift_tree_hold/u_channelN``). Its bad case is ``tests/cases/xlevel_shift``,
in ``make test-flat-timing``.

Results
-------

=================================  =========  =========  ========  ========
figure, shift (ps)                 before SS  before FF  after SS  after FF
=================================  =========  =========  ========  ========
hold WNS                           -264.0     -191.4     -64.1     -43.0
hold TNS                           -233,843   -200,494   -5,086    -12,514
hold WNS at ch_req pins            -261.8     -184.3     +365.3    +217.8
hold from the channel tree         n/a        n/a        +113.2    +42.4
setup WNS                          +181.3     +465.3     +181.3    +465.3
setup WNS at ch_req pins           +6,040.5   +6,456.9   +5,977.6  +6,353.7
=================================  =========  =========  ========  ========

The functional session at SS gives the figures of litija_plm-flat-2 again.

What still misses
-----------------

The worst endpoints are now the top's own, at SS:

::

   fab_wr_op[0] -> u_fabric_port.head_op[0]$_DFFE_PP_/D            -64.1
   scan_in[8] -> u_xbar_up.line_write_data_q[119]$_DFF_P_/SI        -38.5
   u_sequencer.u_lock_table.g_entry[12].entry_stripe[15]$_DFF_P_
     -> u_sequencer.look_stripe_copy[14]$_DFF_P_/SI                 -9.5

At FF the same kinds give -43.0, -31.5 and -12.1 ps. The first two are
inputs that count from the mean of all registers (534 ps at SS),
about 120 ps before the top's registers. The timer checks hold at the D pins
although ``scan_en`` is 1 there and the Liberty check applies only while SE
is 0 (OpenSTA reports it on a single scan flop just the same). The third is
hold between registers of one chain in the top, which needs delay in the
top.

The top alone
-------------

The top's sign-off reads the partition as its timing view and counts the
ports from the top's own registers (655.6 ps at SS, 421.2 ps at FF). A
session of our own on the same layout, read that way, gives:

=================================  =========  =========  ========  ========
worst hold, shift (ps)             before SS  before FF  after SS  after FF
=================================  =========  =========  ========  ========
``chN_req`` outputs                -331.8     -230.1     +365.0    +217.7
``scan_out`` 12 to 27              -333.8     -237.2     +363.0    +210.6
fabric inputs                      +0.5       -3.3       +0.5      -3.3
``scan_in`` 0 to 11                +26.1      +8.2       +26.1     +8.2
=================================  =========  =========  ========  ========

So the fabric inputs miss by 3.3 ps at FF there as well.

Not checked
-----------

The typical corner was not run. The top's sign-off has not yet timed shift
with the new port entry, so its judgement of pin timing on these ports is
still to come. The partition's shift constraints are unchanged: alone, its
two trees are clocked at about 205 and 228 ps, so one mean serves there.

Reverted
--------

The pin timing of the channel outputs in shift was reverted at commit 556b3cb:
the sign-off's lock check fails on an entry of the project's own sign-off
configuration that sets a port's ``against``, which moves the locked budgets
(first attempt of litija_plm-signoff-3). The check ``shift_tree_hold``, which
assumed that timing, was dropped with it, so the figures above describe
constraints that are no longer committed. The channel outputs' hold in shift
is open again (litija_plm-route-3 gives the figures on the new top).
