litija_plm-signoff-14: the top's whole sign-off after the second hold ECO
=========================================================================

The top's whole sign-off on the hand-off after litija_plm-hold-2 (build of
commit 8eb7295; the partition's hand-off unchanged since
plm_channel-route-3), with ``signoff run signoff/litija_plm.toml -j 13
--record --out build/signoff/litija_plm-signoff-14`` and the command's
version 1.6d, started at 17:48 UTC. A first start of the same run on the
hand-off of commit 74c62ef was stopped after about 50 minutes, when flat
timing on the sign-off's extraction (litija_plm-flat-8) called for the
second hold ECO. CI ran beside it at a lower priority during the timing
audit.

The open-items list it read had no row for a fixed miss, and every tool row
was tried again on this layout with the same command version.

Slack
-----

Slack ended at 7,058 s, **open**: 34 of 42 items pass and every failing item
stands under the tool row. The figures are those of litija_plm-signoff-12 to
the tenth of a ps, since the second hold ECO changed only the top's outputs
on ``core_clk``, which pass here as before:

::

   fail output_setup/func/SS: -0.19556 ns, u_channel5/ch_req_addr[10] to ch5_req_addr[10]; 2560 of 2865 endpoints miss
   fail hold/func/SS: -0.14773 ns, ch7_rsp_data[17] to u_channel7/ch_rsp_data[17]; 2352 of 53373 endpoints miss
   fail output_setup/func/TT: -0.062143 ns, u_channel4/ch_req_addr[11] to ch4_req_addr[11]
   fail hold/func/TT: -0.13094 ns, ch7_rsp_data[17] to u_channel7/ch_rsp_data[17]
   fail hold/func/FF: -0.1218 ns, ch7_rsp_data[17] to u_channel7/ch_rsp_data[17]; 2352 of 53373 endpoints miss
   fail output_hold/shift/SS: -0.11409 ns, u_channel3/ch_req_addr[26] to ch3_req_addr[26]
   fail output_hold/shift/TT: -0.10457 ns, u_channel3/ch_req_addr[26] to ch3_req_addr[26]
   fail output_hold/shift/FF: -0.10415 ns, u_channel4/scan_out[6] to scan_out[20]

Every one of them is at the partition's edge: the ``chN_req`` outputs and
the channel chains' outputs count their budgets from the top's own registers
while their arcs in the partition's Liberty view hold the partition's clock
trees, and the ``chN_rsp`` inputs likewise. Flat timing of both levels on the
sign-off's extraction (litija_plm-flat-9) passes these paths in func
(``chN_req`` setup +22.9 ps, ``chN_rsp`` hold +60.9 ps at SS) and misses the
shift ones too, which the flat-timing row lists as the design's.

The timing audit
----------------

The audit was stopped at 90 minutes in both modes, as in every run of the
top (patience 1.5), and sdc, constrained, exceptions and clocks stand open
under their tool rows.

The rest of the run
-------------------

The run ended after about 14,850 s. The verdict::

    SIGNOFF FAIL litija_plm (not signed off): 22 passed; failed: levels; open:
    slack, clocks, sdc, constrained, exceptions, goals; not applicable: frozen,
    antenna, rebuilt, faults, record

The 22 checks passed: lock, size, structure, design, bench (22 of 22),
equivalence, crossings, coverage, placement, gate simulation (22 of 22),
mutants (26 of 30 and 16 of 20, the survivors listed in the testbench's
notes), RTL match, grid, DRC (3 of 3, on 779 of 3,892 windows), power,
macros, IR drop (1.43% on VDD, 1.44% on VSS), parasitics, electrical limits,
corners, LVS (7 of 7) and routing (5 of 5). Goals stand open under the
throughput row (0.478 lines a cycle). With the run's IR report and the
partition's, the drop of both levels added is 1.74% on VDD and on VSS against
3% (``make shares-ir``). The command wrote its figures to ``runs/signoff.csv``
with ``--record``: setup slack -195.6 ps, hold slack -147.7 ps, 17,573 um2 of
cells, 81,324 synthesized cells, 145.2 mW and 2.34 m of wire.

Levels failed: ``plm_channel: no run of its own has judged this GDS``. The
partition's layout is that of plm_channel-route-3, but its GDS file had been
written again in the build that this run read. The build was copied to a
second folder for the hold ECO, and the rule that merges the partition's GDS
follows file dates: the fresh checkout's ``gds.py`` was newer than the
copied GDS, so the merge ran again, and the merged file carries the date of
its writing, so its bytes differ from the file that plm_channel-signoff-9
judged. This is a weakness of the build, listed in the README: a stage should
be redone on its inputs' content, and the GDS merge should write the same
bytes for the same layout.

After the run, the judged file was put back (the same layout, byte for byte
the file of plm_channel-signoff-9), and ``signoff run
signoff/litija_plm.toml --only levels --out
build/signoff/litija_plm-levels-15`` passed levels (1 of 1, SIGNOFF PARTIAL
as any partial run). The whole run was not repeated, so no whole run on this
layout gives SIGNOFF OPEN.
