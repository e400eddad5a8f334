litija_plm-signoff-12: the top's whole sign-off after the hold ECO
==================================================================

The top's whole sign-off on the hand-off after litija_plm-hold-1 (build of
commit 74c62ef; the partition's hand-off unchanged since
plm_channel-route-3), with ``signoff run signoff/litija_plm.toml -j 14
--record --out build/signoff/litija_plm-signoff-12`` and the command's
version 1.6d, started at 11:55 UTC. CI ran beside it at a lower priority.

Slack
-----

Slack ended at 6,336 s. The 57 own ends that missed hold at FF in
litija_plm-signoff-11 pass: hold in shift at FF now gives no item, and func
at FF lists 2,352 missing ends, the same count as at SS, all at the
partition's edge. What fails is the partition's edge seen through its
Liberty view, under the tool row:

::

   fail output_setup/func/SS: -0.19556 ns, u_channel5/ch_req_addr[10] to ch5_req_addr[10]
   fail hold/func/SS: -0.14773 ns, ch7_rsp_data[17] to u_channel7/ch_rsp_data[17]
   fail hold/func/FF: -0.1218 ns, ch7_rsp_data[17] to u_channel7/ch_rsp_data[17]; 2352 of 53373 endpoints miss
   fail output_hold/shift/SS: -0.11408 ns, u_channel3/ch_req_addr[26] to ch3_req_addr[26]
   fail output_hold/shift/FF: -0.10414 ns, u_channel4/scan_out[6] to scan_out[20]
   fail pending/hold/shift/FF: nothing fails under the pending row
        litija_plm:slack:hold/shift/FF: remove the row

The last item is the open-items row of the fixed miss, which the run still
read. The row was removed after this item (commit 4c49360), and the slack
check was run again alone on the same layout as litija_plm-slack-13.

The rest of the run
-------------------

The run ended after about 14,250 s. The verdict::

    SIGNOFF FAIL litija_plm (not signed off): 23 passed; failed: slack; open:
    clocks, sdc, constrained, exceptions, goals; not applicable: frozen,
    antenna, rebuilt, faults, record

Slack fails only on the stale row's item above; every other failing item of
slack stands under the tool row. The other 23 checks passed as in
litija_plm-signoff-11: lock, size, structure, design, bench (22 of 22),
equivalence, crossings, coverage, placement, gate simulation (22 of 22),
mutants, RTL match, grid, DRC (0 markers on 779 windows), power, macros,
IR drop (1.43% on VDD, 1.44% on VSS), parasitics, electrical limits, corners,
LVS (7 of 7), routing (5 of 5, 0 of 127,915 signal nets open) and levels, on
the partition's run plm_channel-signoff-9. The timing audit's four checks
were cut at 90 minutes and stand open under their tool rows, and goals under
the throughput row (0.478 lines a cycle). The command wrote its figures to
``runs/signoff.csv`` with ``--record``: setup slack -195.6 ps, hold slack
-147.7 ps, 17,552 um2 of cells, 81,324 synthesized cells, 213.0 mW and
2.34 m of wire.

Slack alone after the row's removal
-----------------------------------

``signoff run signoff/litija_plm.toml --only slack -j 3 --out
build/signoff/litija_plm-slack-13`` on the same layout, with the row removed
(commit 4c49360), ends with slack **open**: every failing item stands under
the tool row, with the same figures (setup -195.6 ps, hold -147.7 ps), and
the verdict is SIGNOFF PARTIAL, as for any run of some checks. The whole run
was not repeated, so no whole run on this layout gives SIGNOFF OPEN.
