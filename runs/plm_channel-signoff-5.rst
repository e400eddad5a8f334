plm_channel-signoff-5: the partition signed off on a new machine
================================================================

A new checkout on a new machine started from an empty build folder. The
partition was rebuilt at commit 951f7c5 (its RTL unchanged since 9d54d13,
its flow unchanged since be0e658) with ``make -j 4 handoff``, and the whole
sign-off ran on it with ``signoff run signoff/plm_channel.toml -j 6 --out
build/signoff/plm_channel-signoff-5`` and the command's version 1.6d. It took
52 minutes, beside the top's flow, and ended in SIGNOFF PASS. The routed
layout came out as before: the abstract and the slow timing view have the
same sha256 as those of plm_channel-signoff-4 (a353393... and 3f85cab...),
and every figure below equals that run's. The top's sign-off reads this run
for its check of the levels, on the same GDS.

Verdicts as printed (the slowest checks)::

    PASS  lvs          7 of 7 items passed, 390 s
    PASS  slack        36 of 36 items passed, 885 s
    PASS  bench        15 of 15 items passed, 1004 s
    PASS  clocks       13 of 13 items passed, 2420 s
    PASS  drc          3 of 3 items passed, 2889 s
    PASS  ir           2 of 2 items passed, 2948 s
    PASS  mutants      2 of 2 items passed, 3142 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS plm_channel: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

==========================  ==============
figure                      this run
==========================  ==============
setup slack, worst          +4.2 ps
hold slack, worst           +2.0 ps
clock skew                  59.7 ps
core_clk insertion at SS    205 ps (mean)
ch_clk insertion at SS      228 ps (mean)
lines and branches          100%, 100%
mutants caught              90% (control 75%)
utilization                 70.5%
IR drop                     0.44% (3.07 mV)
power (workload, TT)        8.35 mW
DRC, router violations      0, 0
==========================  ==============

The skew of 59.7 ps still leaves 0.3 ps to the limit of 60 ps, and hold
2.0 ps at FF.
