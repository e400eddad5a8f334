plm_channel-signoff-1: first whole sign-off of the routed partition
===================================================================

The whole sign-off ran on the layout of plm_channel-route-1 (``signoff run
signoff/plm_channel.toml``). It ran in a clean export of the commit "Say in the
integration notes that each corner's timing model is written in a run of its
own", whose partition RTL is the one that the layout was built from. It took
70 minutes and ended in SIGNOFF FAIL: 22 checks passed, slack is open on its
listed miss, and bench, mutants, gatesim and record failed.

Checks
------

===========  ========  ==================================================================
check        verdict   what it found
===========  ========  ==================================================================
lock         PASS
design       PASS
placement    PASS      69.0% utilization, cells and taps over the core
size         PASS      45,394 cells at synthesis
structure    PASS
grid         PASS
crossings    PASS      the six listed crossings
equiv        PASS      scan_en held at 0, scan outputs not compared
rtl          PASS      the same
lvs          PASS      metal and vias traced to every pin
drc          PASS      0 violations on 38 of 187 windows, 16,219 stock markers
routing      PASS      0 router violations, 476,554 um of wire
electrical   PASS
parasitics   PASS
corners      PASS
clocks       PASS      skew 37.6 ps, port skew 18.3 ps, mean arrival 224 ps at SS
constrained  PASS
sdc          PASS
exceptions   PASS
coverage     PASS      99.6% of lines, 99.5% of branches
power        PASS      8.19 mW on the workload
ir           PASS      0.32% (2.26 mV), fed over the 30 M5 strap pins of each net
slack        OPEN      -54.4 ps setup at SS in func, listed
bench        FAIL      a pending row for a run that now passes, removed since
mutants      FAIL      76.7% caught against 85%
gatesim      FAIL      the top's assertion fires at 0 ns from random starts
record       ERROR     runs/signoff.csv has no row for the partition
===========  ========  ==================================================================

Timing
------

=========  =========  =========  =========  =========
mode       setup SS   setup FF   hold SS    hold FF
=========  =========  =========  =========  =========
func       -54.4      +34.9      +17.6      +3.7
shift      +231.1     +491.3     +14.9      +2.4
=========  =========  =========  =========  =========

Slacks are in ps. TT gives +4.2 ps of setup in func. The setup miss is the one
of plm_channel-route-1, a little smaller at sign-off's extraction, and 30
endpoints miss by 189 ps in all::

    fail setup/func/SS: -0.054395 ns (at least 0), dn_valid to u_dn_gate.u_cell/ENA;
        30 of 35583 endpoints miss, by 0.1893 ns in all

The other 29 are link input registers (``dn_data_q``, ``dn_mask_q``) at up to
-14.1 ps. The flow's own extraction read the same paths within a few ps of
zero, so sign-off's wires on these ports are about 15 ps slower than the
flow's, which is worth keeping in mind when the flow's figures are judged.

Misses
------

Each miss is listed in signoff/pending, the project's one list of open items.

``slack`` comes from the clock gate of the down-link registers, whose enable
is the ``dn_valid`` port itself. It needs the RTL change or the budget change
that plm_channel-route-1 describes.

``bench`` failed only on the pending row of the channel reset run. The export
still held that row, which the bench's owner has removed since because the run
passes.

``mutants`` caught 23 of 30 (5 more were proved equivalent), against 85%. The
control mutants passed. The survivors are in the control unit's entry logic
and in one clock gate's input, and need directed tests in the bench.

``gatesim`` fails every run of both netlists from the random starts and from
all ones, at 0 ns, on the top's assertion in ``plm_parity_bank.v`` (line 297,
no read and write of one data macro in a cycle). Its guard is the top's
reset, which starts at a random value, so the assertion fires before reset
has come through. The partition's netlists were not reached.

``record`` has no row for the partition in runs/signoff.csv. The row takes a
whole run with ``--record``, which this run was not.

Not checked
-----------

The DRC deck covered 38 of the 187 windows of the die. Glitch power is left
out, because the activity comes from a run without cell delays. The shift mode
was not searched for crossings.
