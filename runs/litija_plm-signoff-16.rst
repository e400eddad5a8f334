litija_plm-signoff-16: the top's whole sign-off after the three mends
=====================================================================

``signoff run signoff/litija_plm.toml -j 13 --record --out
build/signoff/litija_plm-signoff-16``, command version 1.6d, started at
10:24 UTC on the hand-off of ``litija_plm-route-4`` (RTL of commit 9e07294,
flow and open items of commit e4aad07) with the partition of
``plm_channel-route-4``, whose GDS is the file that
``plm_channel-signoff-10`` judged. CI ran beside it at a lower priority
from 10:37 to 11:53. A clean checkout's build in CI wrote the same DEF and
netlists of both levels, byte for byte, and the same SPEF but for its date
line.

Every row of the open-items list names one item, and none stood for an item
that had passed in the run before.

Slack
-----

Slack ended at 7,648 s, **open**: 33 of 42 items pass and each of the nine
failing items stands under its own row. Every one of them is at the
partition's edge, and the top's own registers pass at every corner in both
modes:

::

   fail output_setup/func/SS: -0.20865 ns, u_channel6/ch_req_addr[14] to ch6_req_addr[14]; 2560 of 2865 endpoints miss
   fail hold/func/SS: -0.14119 ns, ch0_rsp_data[156] to u_channel0/ch_rsp_data[156]; 2352 of 55275 endpoints miss
   fail output_setup/func/TT: -0.077754 ns, u_channel0/ch_req_data[125] to ch0_req_data[125]
   fail hold/func/TT: -0.12628 ns, ch0_rsp_data[156] to u_channel0/ch_rsp_data[156]
   fail output_setup/func/FF: -0.00879 ns, u_channel0/ch_req_data[125] to ch0_req_data[125]; 80 of 2865 endpoints miss
   fail hold/func/FF: -0.1193 ns, ch0_rsp_data[156] to u_channel0/ch_rsp_data[156]
   fail output_hold/shift/SS: -0.099902 ns, u_channel5/scan_out[6] to scan_out[22]
   fail output_hold/shift/TT: -0.10889 ns, u_channel5/scan_out[6] to scan_out[22]
   fail output_hold/shift/FF: -0.11537 ns, u_channel2/scan_out[6] to scan_out[16]

The func items are those that the flow gate read on the same extraction
(-208.6 ps, -141.2 ps, -8.8 ps and -119.3 ps), and flat timing of both levels
passes their paths (run ``litija_plm-flat-10``). ``output_setup/func/FF``
is new with this layout: the partition's FF view gives ``ch_req_data[125]``
a later arc than before. The shift items are the design's miss at the
channel outputs, which flat timing shows too.

Other checks
------------

The run ended after 15,596 s (about 4 h 20 min)::

    SIGNOFF OPEN litija_plm (not signed off): 23 passed; open: slack, clocks,
    sdc, constrained, exceptions, goals; not applicable: frozen, antenna,
    rebuilt, faults, record

The 23 checks that pass: lock, size, design, structure, bench (23 of 23),
equivalence, coverage, crossings, placement, gate simulation (24 of 24),
mutants (27 of 30 and 16 of 20, every survivor listed in the testbench's
notes), RTL match, grid, DRC (3 of 3 on 779 of 3,892 windows), power
(214.2 mW), macros, parasitics, electrical limits, corners, IR drop (1.43% on
VDD, 1.44% on VSS), LVS (7 of 7), routing (5 of 5) and levels, which found
the partition's passing run on the same GDS. The timing audit was stopped at
90 minutes in both modes, as in every run of the top, and its four checks
stand under their tool rows, tried again with this version of the command.
Goals stand under the throughput row (0.478 lines a cycle). With this run's
IR report and the partition's, the drop of both levels added is 1.79% on VDD
and 1.74% on VSS against 3% (``make shares-ir``). The command wrote its
figures to ``runs/signoff.csv`` with ``--record``: 84,558 synthesized cells,
18,226 um2 of cells, 214.2 mW and 2.37 m of wire.
