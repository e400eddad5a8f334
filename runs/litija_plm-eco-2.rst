litija_plm-eco-2: hold margin at the top's outputs on core_clk
===============================================================

A new checkout on a new machine rebuilt both levels from an empty build
folder (``make -j 4 handoff``, then ``make -j 3 handoff-litija_plm``). The
top's flow up to detailed routing gave the figures of litija_plm-route-3
again (setup at SS -202.5 ps through the partition's view, 0 router
violations), and the ECO's first round read the same own worst ends as in
litija_plm-eco-1 (setup at SS -146.3 ps, hold at FF -8.8 ps). The top's
flow from its floorplan to detailed routing took about 10 minutes, each ECO
about 10 and the hand-off about 5.

Change
------

Flat timing of the hand-off of litija_plm-eco-1 missed hold at FF at 50
``fab_rd_data`` outputs by 14.6 ps. Their budgets, and those of the other
outputs on ``core_clk``, count from the mean of the top's own registers in
the ECO and from the mean of both levels' registers in flat timing. The ECO
now repairs hold at those outputs against a minimum output delay 40 ps
lower (a larger hold time outside) and puts the constraints' value back
before any figure is read, and it stops if the margin did not replace the
constraints' delay. It stopped so once, on a margin of the wrong sign (the
first try raised the minimum delay, which eases hold), and was corrected.

A first run with the fabric outputs alone (commit 8feeb41) left flat timing
at FF 4.4 ps short at ``scan_out[9]``, an output of chain 9 with the same
budget, and 1.5 ps short of setup at SS at ``u_fabric_port.queue_write[1]``.
The core chains' outputs then joined the margin (commit ae0c8c5), and this
record gives that run.

Rounds
------

=====  ==================  ==================  ===========  ==============
round  own setup at SS     own hold at FF      cells moved  nets rerouted
=====  ==================  ==================  ===========  ==============
1      -146.3 ps           -8.8 ps             1,278        2,750 and 431
2      -26.8 ps            -0.2 ps             541          2,016 and 10
3      -6.1 ps             +0.1 ps             1,023        2,810 and 4
after  +11.2 ps            +0.1 ps             n/a          n/a
=====  ==================  ==================  ===========  ==============

The outputs on ``core_clk`` held with 21.2 ps before the first round and
40.9 ps after it, in the stage. The detailed router left no violation.

Results
-------

=========================================  ==================  ==================
figure                                     litija_plm-eco-1    this run
=========================================  ==================  ==================
stage, own setup WNS at SS                 +10.4 ps            +11.2 ps
stage, own hold WNS at FF / SS             +0.2 / +5.6 ps      +0.1 / +5.4 ps
flat func at SS, setup WNS                 -2.2 ps             +2.2 ps
flat func at SS, hold WNS                  +5.6 ps             +5.4 ps
flat func at FF, hold WNS                  -14.6 ps            +0.1 ps
flat shift at SS, hold WNS / TNS           -129.9 ps, -32.8 ns -130.0 ps, -32.8 ns
flat shift at FF, hold WNS / TNS           -119.8 ps, -47.4 ns -119.8 ps, -47.5 ns
``core_clk`` insertion, skew, flat, SS     571.4, 78.3 ps      571.5, 78.3 ps
top cells, hold buffers                    113,350, 3,976      113,703, 4,309
hold buffer share of the top's cell area   1.94%               2.10%
SLVT share of cells                        11.60%              11.58%
detailed route violations                  0                   0
=========================================  ==================  ==================

Flat timing is ``make flat-timing`` on this hand-off (run
litija_plm-flat-4). In func it passes all of its 41 items at SS and 40 at FF.
In shift it misses hold at the channel outputs only (``scan_out`` 12 to 27 at
-130.0 ps and the ``chN_req`` outputs at -127.9 ps, at SS), as before.

Not checked
-----------

Timing at TT was not read here; the sign-off command reads it. The kit's
technology LEF has no antenna rules, so the rerouted nets were not checked
for antennas.
