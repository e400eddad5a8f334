litija_plm-signoff-17: the top's whole sign-off with open items that name their ends
====================================================================================

``signoff run signoff/litija_plm.toml -j 13 --record --out
build/signoff/litija_plm-signoff-17``, command version 1.6d, started at
17:21 UTC on commit 26e3b7a, on the same hand-off as
``litija_plm-signoff-16`` (``litija_plm-route-4`` with
``plm_channel-route-4``; the layout was not rebuilt). The list of open items,
which the command reads, had changed: its rows of slack name every end of
their item (the ``chN_req_ready`` inputs beside ``chN_rsp``), and the flow
gate's and flat timing's rows of the project's own had new keys. The run
also tried every tool row again. CI ran beside it at a lower priority from
17:27 to 18:25 and wrote the same DEF files and netlists of both levels,
byte for byte.

Result
------

The run ended after 14,205 s (about 3 h 57 min)::

    SIGNOFF OPEN litija_plm (not signed off): 23 passed; open: slack, clocks,
    sdc, constrained, exceptions, goals; not applicable: frozen, antenna,
    rebuilt, faults, record

Every figure equals that of ``litija_plm-signoff-16``: slack 33 of 42 items,
with the same nine failing items under their rows (-208.65 ps at the
``chN_req`` outputs at SS, -141.19 ps at the partitions' channel inputs at
SS, -99.9 ps, -108.9 ps and -115.4 ps at the channel outputs in shift), the
timing audit stopped at 90 minutes in both modes (its four checks under
their tool rows, at 12,374 s), and goals under the throughput row (0.478).
Passing: lock, size, structure, design, bench (23 of 23), equivalence,
crossings, placement, coverage, gate simulation (24 of 24), mutants (27 of
30 and 16 of 20), RTL match, grid, DRC (3 of 3 on 779 of 3,892 windows),
power (214.25 mW), macros, IR drop (1.43% on VDD, 1.44% on VSS), parasitics,
electrical limits, corners, LVS (7 of 7), routing (5 of 5, 0 of 129,036 nets
open) and levels (the partition's ``plm_channel-signoff-10`` on the same
GDS). The command wrote the same twelve figures to ``runs/signoff.csv``.

The tool rows, tried again: the command still counts the controller port
budgets from the top's pin with the partition's Liberty view, so the func
items at the partitions' edge fail as before, and its audit still searches
port by port on one thread and was stopped at 90 minutes.

A weakness that the run shows: the sign-off's items take every output port
(``output_setup``, ``output_hold``) or every other end (``hold``) at a
corner, so its rows excuse new misses among those ends at that corner. The
flow gate and flat timing, which CI runs, judge the channel outputs, the
fabric outputs, the channel inputs, the fabric inputs and the scan inputs
each under an item of its own (run ``litija_plm-flat-11``).
