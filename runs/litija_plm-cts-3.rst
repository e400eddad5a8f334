litija_plm-cts-3: a trunk of its own for the partitions' core_clk
==================================================================

The ``core_clk`` insertion over both levels was 727.7 ps at SS on the routed
top (litija_plm-flat-2), against 640 ps. The tree builder took the eight
partition pins as sinks with the insertion of the partition's view (181 to
226 ps at SS) and reached them over its own buffered route at 332 to 383 ps,
the middle ones latest. It then balanced the top's own registers against that,
so they were clocked at 597 to 641 ps although they sit within 400 um of the
clock port. On global routes this became 732 ps at the SRAMs, and the grt
stage's repair of the tree took the top's registers to 861 ps.

We now build the tree for the top's registers alone, with the partitions'
``core_clk`` pins taken off the net as the SRAM pins already were. The
partitions get a trunk of placed buffers from the port at mid north, down the
fabric column and along the middle of the link band. It is a binary tree along
the band, each node midway between the outermost pins that it serves, so every
pin is reached over the same length of wire and through the same eight buffers.
Buffers then go in front of the top's tree (seven BUFx4 in this run) until
the middle of the top registers' arrivals meets the middle of the
partitions' registers, which keeps the skew across the levels smallest. The trunk and these buffers are
marked dont_touch. Everything is found by query (pins, die, band), so the
script follows the floorplan when the link band grows.

The run folder is ``build/clock/cts-3`` (``cts.log``, ``grt.log``,
``route.log``, ``xlevel/flat_func_SS.log``), from a copy of the placement of
litija_plm-route-1. The figures on global routes come from a measuring
session, not kept, that routes the saved database globally and reads the late
arrival at every clock pin. The partitions' registers are
counted as the pin's arrival plus the view's insertion.

Trunk
-----

Late arrival at the partitions' pins at SS. BUFx12f every 130 um was fastest.
Larger buffers load the wire before them more than they gain, inverters were
no faster, and wires of 0.16 um on M6 and M7 looked fast on placement
estimates but lost it on the global routes.

==========================================  ==============  ==============
trunk                                       placement       global routes
==========================================  ==============  ==============
BUFx12f every 130 um                        323 to 326 ps   352 to 372 ps
BUFx12f every 100 um                        346 to 349 ps   378 to 401 ps
BUFx16f every 130 um                        336 to 339 ps   366 to 388 ps
BUFx16f every 175 um                        336 to 338 ps   371 to 395 ps
BUFx16f, BUFx24 at the branch points        345 to 349 ps   381 to 396 ps
BUFx24 every 130 um                         370 to 374 ps   406 to 425 ps
BUFx8 every 130 um                          414 to 416 ps   464 to 496 ps
INVx13 every 100 um                         339 to 341 ps   not run
CKINVDCx20 every 130 um                     376 ps          not run
BUFx16f, 0.16 um wide wires                 258 to 259 ps   357 to 424 ps
==========================================  ==============  ==============

The builder's skew bound for the top's own tree was 80 ps. On global routes
the top's registers then spread over 105 ps (547 to 652 ps). At 40 ps they
spread over 79 ps, and at 25 ps over 64 ps, which the script now uses.

Results
-------

Arrivals are late ones at SS. "Global routes" is the clock tree stage's
database routed globally without repair, and "after grt" the database that
the grt stage saves, with its tree repair and data repair.

=========================================  ===================  ===================
figure                                     before               this run
=========================================  ===================  ===================
top registers and SRAMs, placement         597 to 641 ps        516 to 559 ps
partition pins, placement                  332 to 383 ps        323 to 326 ps
insertion over both levels, placement      641 ps               559 ps
skew over both levels, placement           128 ps               55 ps
insertion, global routes                   732 ps               607 ps
skew over both levels, global routes       166 ps               74 ps
top registers, global routes               648 to 732 ps        544 to 607 ps
insertion, after grt                       861 ps               605 ps
top registers, after grt                   792 to 861 ps        526 to 582 ps
fabric port input registers, after grt     813 to 835 ps        539 to 544 ps
mean of the top's registers, after grt     824 ps               546 ps
largest clock slew at a sink, after grt    55 ps                60 ps
=========================================  ===================  ===================

The fabric port's input registers (``queue_write``, ``entry_used``,
``head_valid``) now sit within 7 ps of the mean arrival that the port budgets
count from, where they were up to 90 ps before it on the routed top.

=========================================  ===================  ===================
stage figure                               before               this run
=========================================  ===================  ===================
clock tree, setup WNS / TNS at SS          -206.7 ps, -575 ns   -201.6 ps, -471 ns
clock tree, setup WNS at FF                +0.3 ps              +4.8 ps
clock tree, hold WNS at SS / FF            -137.5 / -122.8 ps   -137.5 / -122.8 ps
clock tree, hold buffers                   5,338, 2.60%         2,721, 1.33%
clock tree, SLVT share                     11.9%                16.4%
grt, setup WNS / TNS at SS                 -211.3 ps, -550 ns   -202.2 ps, -544 ns
grt, hold buffers                          8,040, 3.62%         4,537, 2.07%
grt, SLVT share                            26.5%                25.8%
=========================================  ===================  ===================

The hold misses are the partitions' ``chN_rsp`` inputs as before. The worst
setup end is a ``chN_req_mask`` output (-202 ps, the path delay group), and
the worst ``core_clk`` end after grt is now an SRAM address of bank 1
(-183.1 ps) followed by the lock table's clock gate enables (-172.2 ps).
In a run with the builder bounded to 40 ps, the grt stage's repair left one of
these enables at -373 ps with a 456 ps slew on its input, so these ends are
sensitive to how that repair goes.

Routed and flat
---------------

The same folder was then taken through detailed routing, the ECO and the SS
hand-off with the flow's own scripts, and timed flat with the partition's
routed netlist and wires (``flow/xlevel/flat.tcl``, func at SS). The router
stopped by itself with 833 violations left. Insertion and skew across both
levels now meet their limits::

    core_clk_insertion                            613.3    <=640.0  pass
    core_clk_skew                                 102.7    <=120.0  pass

========================================  ==================  ==================
figure, func at SS                        litija_plm-flat-2   this run
========================================  ==================  ==================
``core_clk`` insertion, both levels       727.7 ps            613.3 ps
``core_clk`` skew, both levels            100.6 ps            102.7 ps
``core_clk`` skew in each copy            35.3 ps             35.3 ps
setup WNS, TNS                            -148.6 ps, -78 ns   -180.1 ps, -114 ns
hold WNS                                  -23.3 ps            -7.0 ps
setup / hold at the link pins             +54.4 / +17.4 ps    +33.5 / +30.8 ps
setup / hold at the ``chN_req`` pins      +15.5 / +90.8 ps    +16.0 / +90.8 ps
top's setup WNS at hand-off, SS           -205.2 ps           -201.8 ps
========================================  ==================  ==================

The worst flat end is ``u_fabric_port.fab_wr_ready`` from the input
``fab_wr_valid``. Flat, the port's delay counts from the mean arrival of both
levels' registers (566.3 ps), and this register is clocked at 473.6 ps
(early), so the port budget still loses some 70 ps at this register::

    566.3  566.3   clock network delay (propagated)
    300.0  866.3 ^ input external delay
    ...
    473.6 1214.3   clock network delay (propagated)
   -180.1   slack (VIOLATED)

The next ends are the lock table's clock gate enables (-151.5 ps), whose gates
the builder clocks ahead of their registers. The hold miss is on two scan
inputs in the sequencer (-7.0 ps).

At FF (``xlevel/flat_func_FF.log``) insertion is 431.7 ps and skew 97.8 ps,
but hold is worse than on the earlier tree: -16.8 ps at the link pins, from
``g_link[4].u_link.dn_data[113]`` into ``u_channel4`` (+3.3 ps before), and
-42.9 ps at the ``fab_rd_data`` outputs, whose budget counts from the flat
mean (-15.9 ps before, in the fabric port). The top's own repair, which times
the partition through its view and the ports from the top's mean, saw neither.

=======================================  ==================  ==================
figure, func at FF                       litija_plm-flat-2   this run
=======================================  ==================  ==================
hold WNS                                 -15.9 ps            -42.9 ps
setup / hold at the link pins            +279.3 / +3.3 ps    +311.2 / -16.8 ps
``core_clk`` insertion, skew             468.2, 66.1 ps      431.7, 97.8 ps
=======================================  ==================  ==================

A trial in ``build/clock/cts-4`` gave the view's hold checks at the partitions'
``core_clk`` pins 25 ps of hold uncertainty in place of 8 ps during the
tree's hold repair. Flat, the link hold at FF came to -6.6 ps and the hold at
SS to +2.3 ps, but the link setup at SS fell from +33.5 to +9.8 ps, the
``fab_rd_data`` outputs stayed at -40.3 ps at FF, and that run's ECO stage
rerouted and reported -1,347 ps of setup on its estimate. It is not taken.

Not checked
-----------

Flat timing was run in func at SS and FF, not in shift mode, and the sign-off
command was not run on this layout. The largest clock slew at a
register (60.3 ps at ``u_xbar_up.contrib_target[7][2]`` on global routes)
was read at SS, and the limit applies at TT. The partition's view was read at
a clock slew of 20 ps.
