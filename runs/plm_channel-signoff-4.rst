plm_channel-signoff-4: the partition signed off again on a fresh checkout
========================================================================

A new checkout started from an empty build folder. The partition was rebuilt
at commit be0e658 (its RTL unchanged since 9d54d13) with ``make
handoff-plm_channel``, and the whole sign-off ran on it with ``signoff run
signoff/plm_channel.toml -j 6 --out build/signoff/plm_channel-signoff-4``. It
took 38 minutes, beside the top's flow, and ended in SIGNOFF PASS with every
figure of plm_channel-signoff-3. The top's sign-off reads this run for its
check of the levels, on the same GDS.

Verdicts as printed::

    PASS  lvs          7 of 7 items passed, 205 s
    PASS  bench        15 of 15 items passed, 1058 s
    PASS  slack        36 of 36 items passed, 1175 s
    PASS  drc          3 of 3 items passed, 1791 s
    PASS  ir           2 of 2 items passed, 1953 s
    PASS  mutants      2 of 2 items passed, 2117 s
    PASS  clocks       13 of 13 items passed, 2264 s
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
DRC, router violations      0, 0
==========================  ==============

The skew of 59.7 ps leaves 0.3 ps to the limit of 60 ps, and hold 2.0 ps at
FF, so the partition has no margin for the 4 to 6 ps that hold inside a block
can lose in flat timing.
