litija_plm-signoff-10: the top's first whole sign-off with a verdict
====================================================================

The top's whole sign-off on the layout of litija_plm-eco-2 (build folder of
commit 28fdb44, rebuilt unchanged), run at commit fb169a3 with ``signoff run
signoff/litija_plm.toml -j 14 --record --out
build/signoff/litija_plm-signoff-10`` and the command's version 1.6d,
started at 20:45 UTC and ended after 14,516 s. Patience 1.5 stops the timing
audit after 90 minutes (see litija_plm-signoff-9). The bench it ran is that
of commit fb169a3, before case M18 joined the ``errors`` run.

The verdict::

    SIGNOFF OPEN litija_plm (not signed off): 23 passed; open: slack, clocks,
    sdc, constrained, exceptions, goals; not applicable: frozen, antenna,
    rebuilt, faults, record

Every check that passed gave the figures of litija_plm-signoff-7 again. The
checks that ended after slack::

    OPEN  sdc          0 of 1 items passed, 12619 s
    OPEN  exceptions   0 of 1 items passed, 12619 s
    OPEN  clocks       0 of 1 items passed, 12619 s
    OPEN  constrained  0 of 1 items passed, 12619 s
    PASS  lvs          7 of 7 items passed, 12863 s
    PASS  routing      5 of 5 items passed, 14516 s
    PASS  levels       1 of 1 items passed, 0 s
    OPEN  goals        0 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       12 figures were written to runs/signoff.csv, not compared

The audit's four checks end with ``openroad had not finished after 90
minutes`` and stand open under their tool rows. Slack is open under its tool
row, and goals under the throughput row (0.478 lines a cycle against 0.5).
Levels passes on the partition's run plm_channel-signoff-6. The figures went
to ``runs/signoff.csv``, which the command wrote with ``--record``:
setup slack -201.8 ps, hold slack -138.5 ps, 17,354.2 um2 of cell area,
81,336 synthesized cells, 211.6 mW and 2.34 m of wire.

With this run's report the project's IR check of both levels added (``make
shares-ir``) ran for the first time: 0.410% + 1.425% = 1.84% on VDD and
0.439% + 1.442% = 1.88% on VSS, against 3%, so it passes and its open item
was taken off the list.
