plm_channel-signoff-12: the partition's whole sign-off after the open items changed
===================================================================================

``signoff run signoff/plm_channel.toml -j 8 --record --out
build/signoff/plm_channel-signoff-12``, command version 1.6d, started at
21:27 UTC on commit d1b0a8b, on the hand-off of ``plm_channel-route-4``
(the GDS that ``plm_channel-signoff-10`` judged, md5 0eead46d...; the layout
was not rebuilt). The list of open items, which the command reads, had
changed in rows of the top and of the project's own checks.

A first attempt, ``plm_channel-signoff-11``, started at 19:47 UTC beside the
top's run (``litija_plm-signoff-17``) in a memory group capped at 16 GB so
that it could not take memory from the top's run; the group's limit stopped
its main process after ten checks had passed (about 29 minutes). It judged
nothing in full and is not a result. This run started after the top's had
ended, with the whole machine.

Result
------

The run ended after about 25 minutes::

    SIGNOFF PASS plm_channel: 26 passed; not applicable: frozen, macros,
    antenna, rebuilt, levels, goals, faults, record

Every figure equals that of ``plm_channel-signoff-10``: setup +6.3 ps at SS,
hold +1.2 ps (at FF in shift; +2.1 ps at FF in func), 45,313 cells after
synthesis, 11,416.5 um2 of cells, utilization 69.86%, skew 23.2 ps,
``ch_clk`` insertion 215.5 ps at SS, IR drop 0.36% on VDD and 0.30% on VSS,
8.35 mW, mutants 28 of 30 and 15 of 20. With this run's IR report and that
of ``litija_plm-signoff-17``, the drop of both levels added is 1.79% on VDD
and 1.74% on VSS against 3% (``make shares-ir``).
