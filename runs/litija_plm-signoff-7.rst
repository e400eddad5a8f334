litija_plm-signoff-7: the top's whole sign-off, rebuilt from an empty build folder
==================================================================================

A new checkout on a new machine (15 cores, 47 GB) started from an empty build
folder. Both levels were rebuilt at commit 28fdb44 (RTL of commit 9d54d13,
the top's flow of commit ae0c8c5) with ``make -j 4 handoff`` in 23 minutes.
The top's stages gave the figures of litija_plm-eco-2 again, to the tenth of
a picosecond: own setup at SS +11.2 ps, own hold +0.1 ps at FF and +5.4 ps at
SS, 113,683 cells, 13,168 of them SLVT, and no router violation. The layout
picture drawn from it is byte for byte the one drawn from litija_plm-eco-2.
The partition was signed off first (plm_channel-signoff-6, SIGNOFF PASS), and
the whole sign-off then ran on the top with ``signoff run
signoff/litija_plm.toml -j 14 --out build/signoff/litija_plm-signoff-7`` and
the command's version 1.6d, started at 12:53 UTC.

Verdicts
--------

As printed, in the order the checks ended::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 40 s
    PASS  structure    6 of 6 items passed, 53 s
    PASS  design       14 of 14 items passed, 54 s
    N/A   antenna      the kit has no antenna rules
    PASS  bench        22 of 22 items passed, 95 s
    PASS  equiv        6 of 6 items passed, 226 s
    PASS  crossings    5 of 5 items passed, 242 s
    PASS  coverage     3 of 3 items passed, 258 s
    PASS  placement    4 of 4 items passed, 264 s
    PASS  gatesim      22 of 22 items passed, 368 s
    PASS  mutants      2 of 2 items passed, 615 s
    PASS  rtl          7 of 7 items passed, 715 s
    PASS  grid         7 of 7 items passed, 925 s
    PASS  drc          3 of 3 items passed, 2563 s
    PASS  power        11 of 11 items passed, 3531 s
    PASS  macros       15 of 15 items passed, 3965 s
    PASS  ir           2 of 2 items passed, 4836 s
    PASS  parasitics   3 of 3 items passed, 5743 s
    PASS  electrical   13 of 13 items passed, 5743 s
    OPEN  slack        33 of 42 items passed, 5747 s
    PASS  corners      11 of 11 items passed, 5747 s

The timing audits (sdc, constrained, exceptions) of func and shift at SS
had run for over an hour and a half when this record was written, and they,
clocks, lvs, routing, levels, goals, faults and record had given no verdict,
so the run has no overall verdict yet. LVS and routing were started on
their own on the same layout at 16:22 UTC (``signoff run signoff/litija_plm.toml
-j 4 --only lvs,routing --out build/signoff/litija_plm-signoff-8``): LVS
passed (7 of 7 items, 879 s), and so did routing (5 of 5 items, 2,516 s).

Slack
-----

The top's own ``core_clk`` and channel paths pass setup and hold at every
corner in both modes. Every miss lies at a partition's edge, timed through
the partition's Liberty view against port budgets counted from the top's own
registers, and stands under the tool row of the open items:

==================================  ===========  ==============================
item                                worst        where
==================================  ===========  ==============================
output_setup/func/SS                -201.8 ps    ``chN_req`` outputs, 2,560 of
                                                 2,865 endpoints
output_setup/func/TT                -67.8 ps     ``chN_req`` outputs
hold/func/SS, TT, FF                -138.5,      ``chN_rsp`` inputs at the
                                    -128.0,      partitions' pins
                                    -123.2 ps
output_hold/shift/SS, TT, FF        -104.3,      ``scan_out`` 12 to 27 and
                                    -106.4,      ``chN_req_addr``/``tag``
                                    -108.7 ps
hold/shift/FF                       -15.1 ps     link pins, ``g_link[4]`` into
                                                 ``u_channel4/dn_data``
==================================  ===========  ==============================

Flat timing of both levels on the same hand-off (``make flat-timing``, run
litija_plm-flat-5) gives the same figures as litija_plm-flat-4: every
functional item passes (setup +2.2 ps at SS, with +16.3 ps at the
``chN_req`` outputs; hold +5.4 ps at SS and +0.1 ps at FF, with +90.8 ps at
SS at the ``chN_req`` outputs and +75.2 ps at the ``chN_rsp`` inputs), the
link pins hold with +1.3 ps at FF, and in shift the channel outputs miss
hold by 130.0 ps at SS and 119.8 ps at FF (TNS -32.8 and -47.5 ns), which
the open items list under ``flat-timing``. ``core_clk`` insertion is 571.5 ps
at SS, its skew across the levels 78.3 ps, and the partitions' skew in place
35.3 ps.

Other figures
-------------

==========================================  =================================
figure                                      this run
==========================================  =================================
static IR drop, VDD and VSS                 1.43% (9.98 mV), 1.44% (10.1 mV),
                                            limit 2%
DRC                                         0 markers on 779 of 3,892 windows
                                            (348,094 in 16 rules that stock
                                            blocks break too, not judged)
mutants                                     2 of 2 items, the survivors in
                                            ``tb/README.rst``
bench, gate simulation                      22 of 22, 22 of 22
==========================================  =================================

The project's own checks ran on the same layouts at commit 28fdb44 (``make
-k`` of the list that ``make signoff`` runs, apart from shares-ir, which
reads this run's report): all passed but flat-timing, which fails on the
listed shift miss. They gave a utilization of 70.15% in the partition, hold
buffers at 5.95% of the partition's cell area and 2.10% of the top's, SLVT
at 8.53% and 11.58% of cells, every chain of both levels shifted at gate
level (8 chains of 17,739 flops and 28 chains of 165,908 flops), no unknown
control output after reset, and equivalence of each level's last netlist
with its RTL (the top's with an unknown in the RTL taken as any value, as
the open items say).
