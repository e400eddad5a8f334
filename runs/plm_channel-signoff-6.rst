plm_channel-signoff-6: the partition signed off again from an empty build folder
================================================================================

A new checkout on a new machine (15 cores, 47 GB) started from an empty
build folder. Both levels were rebuilt at commit 28fdb44 with ``make -j 4
handoff`` in 23 minutes, and the whole sign-off ran on the partition with
``signoff run signoff/plm_channel.toml -j 8 --out
build/signoff/plm_channel-signoff-6`` and the command's version 1.6d. It took
18 minutes and ended in SIGNOFF PASS. The routed layout came out as before:
the abstract and the slow timing view have the same sha256 as those of
plm_channel-signoff-4 and -5 (a353393... and 3f85cab...), and every figure
below equals theirs. The top's sign-off ``litija_plm-signoff-7`` reads this
run for its check of the levels.

Verdicts as printed (the slowest checks)::

    PASS  slack        36 of 36 items passed, 309 s
    PASS  bench        15 of 15 items passed, 826 s
    PASS  drc          3 of 3 items passed, 857 s
    PASS  clocks       13 of 13 items passed, 1026 s
    PASS  mutants      2 of 2 items passed, 1067 s
    PASS  ir           2 of 2 items passed, 1080 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS plm_channel: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

==========================  ==============
figure                      this run
==========================  ==============
setup slack, worst          +4.2 ps (func, SS)
hold slack, worst           +2.0 ps (func, FF)
clock skew                  59.7 ps
core_clk insertion at SS    205 ps (mean)
ch_clk insertion at SS      228 ps (mean)
lines and branches          100%, 100%
mutants caught              90% (control 75%)
utilization                 70.5%
IR drop                     0.44% (3.07 mV)
power (workload, TT)        8.35 mW
DRC, router violations      0, 0
cells (synthesis, placed)   44,857, 61,469
==========================  ==============

The skew of 59.7 ps leaves 0.3 ps to the limit of 60 ps, and hold 2.0 ps at
FF. The DRC deck ran on 38 of the die's 187 windows, as the command draws
them.
