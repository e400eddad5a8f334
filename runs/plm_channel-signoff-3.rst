plm_channel-signoff-3: the partition signed off
===============================================

The partition was rebuilt from an empty build folder at commit d5370b7 (its
RTL unchanged since 9d54d13) with ``make handoff-plm_channel``, and the whole
sign-off ran on it (``signoff run signoff/plm_channel.toml -j 6``), now with no
stale rows in the open-items list. It took 25 minutes and ended in SIGNOFF
PASS. Every figure equals that of plm_channel-signoff-2, and the record check
matched all 18 figures in runs/signoff.csv, so the flow rebuilds the same
layout from committed files.

Verdicts as printed::

    PASS  slack        36 of 36 items passed, 482 s
    PASS  clocks       13 of 13 items passed, 1172 s
    PASS  drc          3 of 3 items passed, 1244 s
    PASS  lvs          7 of 7 items passed, 209 s
    PASS  ir           2 of 2 items passed, 1456 s
    PASS  mutants      2 of 2 items passed, 1475 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS plm_channel: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

==========================  ==============
figure                      this run
==========================  ==============
setup slack, worst          +4.2 ps
hold slack, worst           +2.0 ps
timed endpoints             72,212
cell area                   11,521 um2
power (sign-off default)    8.35 mW
workload, lines a cycle     0.478
==========================  ==============

Not applicable, as the command says: antenna (the kit has no rules), macros,
frozen, rebuilt, levels, goals and faults. The goal on the workload is the
top's, where it stays open.
