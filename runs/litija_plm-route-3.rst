litija_plm-route-3: the top routed clean, with its own trunk for core_clk
=========================================================================

The top was taken from synthesis through detailed routing, the ECO and the
hand-off with ``make handoff-litija_plm`` at commit 579b094 (RTL of commit
9d54d13, the partition's views of plm_channel-signoff-4). Against
litija_plm-route-1 it has the 80 um link band with a quarter of each layer
held back in global routing (litija_plm-place-5), its edge pins moved off the
grid's straps (litija_plm-route-2), the functional constraints finding each
clock's reference once, and the clock tree of litija_plm-cts-3: the builder
clocks the top's own registers alone, and the partitions' ``core_clk`` pins
hang on a balanced trunk of placed buffers along the link band.

The partition was rebuilt on the way from the same committed files, and its
hand-off came out the same: its final stage was not redone, since the routed
DEF that it reads was unchanged, and its GDS, LEF and Liberty have the
checksums of plm_channel-signoff-4.

Results by stage
----------------

Setup and hold at SS unless named, in ps. The hold figure of the flow is the
partitions' ``chN_rsp`` inputs and the setup figure the ``chN_req`` outputs,
both through the partition's timing view (see the open items).

==================================  ==================  ==============
figure                              litija_plm-route-1  this run
==================================  ==================  ==============
global route, setup WNS             -211.3              -202.5
detailed route, violations left     6,486               0
ECO, extracted, setup WNS (SS)      -205.2              -201.7
hand-off, setup WNS at TT           -70.3               -67.7
hand-off, setup WNS at FF           +2.9                +4.9
hand-off, hold WNS at SS / FF       -138.4 / -123.1     -138.5 / -123.1
cells of the top's own              125,755             113,238
top's own cell area                 18,929.5 um2        17,303.2 um2
hold buffers, share of cell area    3.62%               1.89%
SLVT share of the top's cells       24.00%              10.82%
==================================  ==================  ==============

The router ended with no violation::

    [INFO DRT-0199]   Number of violations = 0.

Flat timing of both levels
--------------------------

``make flat-timing`` on the hand-off of both levels (commit 33c785e for the
shift sessions, whose constraints changed after the run; the functional ones
are the same):

========================================  ==================  ==============
figure                                    litija_plm-flat-2   this run
========================================  ==================  ==============
func, setup WNS at SS                     -148.6              -146.8
func, hold WNS at SS                      -23.3               -0.1
func, hold WNS at FF                      -15.9               -15.5
func, setup / hold at chN_req, SS         +15.5 / n/a         +16.3 / +90.8
func, hold at the link pins, FF           +3.3                -1.5
core_clk insertion over both levels, SS   727.7               571.5
core_clk skew over both levels, SS        100.6               78.1
core_clk skew within a partition, SS      35.3                35.3
ch_clk insertion, SS                      275.8               276.0
shift, hold WNS at SS / FF                -264.0 / -191.4     -130.3 / -119.9
========================================  ==================  ==============

The top's own worst setup ends are now the bank tag SRAMs' ``addr_in`` and
``ce_in`` (-146.8 to -66 ps), the lock table's ``pick`` and ``issue_ready``
(-109.0, -88.0), the sequencer's ``staged_target``, ``pin_used`` and
``look_stripe_copy`` (-84 to -64) and the fabric port's ``fab_wr_ready``
(-69.4). The fabric port's input paths, which missed by up to 180 ps when
their registers were clocked 90 ps before the mean, left the list. Hold in
shift misses at the ``chN_req`` outputs, whose registers sit on the channel
trees (about 230 ps) while the budgets count from the mean of all scan_clk
registers.

The project's own checks on this layout (floorplan of both levels, flow gate
of both levels, equivalence of both levels, cell shares of both levels, gate
simulation, scan shift and X checks, and the bad cases of each) passed, with
the top's gate passing on the listed slack misses.

Reading the functional constraints
----------------------------------

The constraints now find each clock's reference register once, before any
port delay is set. Read in plain OpenROAD, one thread, on the routed top of
litija_plm-route-1 with its extracted wires at SS, the old constraints took
2,669 s and the new ones 131 s, and both give the same 1,246 reference pins
(all ``u_xbar_up.e1_data[100]$_DFF_P_/CLK`` in the layout tool, which finds
no register on the channel clocks at this level). The whole top flow from
synthesis to detailed routing then took about ten minutes.

Not checked
-----------

Coupling capacitance: the ECO and hand-off still extract for timing alone,
although the routes no longer have shorts.
