litija_plm-signoff-11: the top's whole sign-off on the M19 layout
=================================================================

The top's whole sign-off on the hand-off of litija_plm-eco-3 (both levels
rebuilt for the RTL of commits a127d6e and b8490e2, build of commit
ed53341), with ``signoff run signoff/litija_plm.toml -j 14 --record --out
build/signoff/litija_plm-signoff-11`` and the command's version 1.6d. A first
start at 05:06 UTC was ended by the machine's out-of-memory killer after
five minutes, when the partition's sign-off and a CI run ran beside it; the
run started again at 05:31 UTC, beside the partition's run alone, and CI ran
later at a lower priority and with a higher claim to be killed first.

Checks ended when this record was written
-----------------------------------------

Every check up to slack passed, as in litija_plm-signoff-10: lock, size,
design, structure, bench (22 of 22), equivalence, coverage, placement, gate
simulation (22 of 22), mutants, RTL match, DRC (0 markers on 779 windows),
grid, crossings, power, macros, parasitics, electrical limits and corners.
Slack ended at 6,261 s, open:

::

   fail output_setup/func/SS: -0.19556 ns, u_channel5/ch_req_addr[10] to ch5_req_addr[10]
   fail hold/func/SS: -0.14773 ns, ch7_rsp_data[17] to u_channel7/ch_rsp_data[17]
   fail output_hold/shift/FF: -0.10461 ns, u_channel4/scan_out[6] to scan_out[20]
   fail hold/shift/FF: -0.006673 ns, g_link[4].u_link.up_data[98]$_DFF_P_/QN
        to u_xbar_up.e1_data[610]$_DFF_P_/D; 57 of 53373 endpoints miss

All but the last item are the partition's edge seen through its Liberty
view, under the tool row, and flat timing of the same hand-off passes them
in func (litija_plm-flat-6). The last is new, and is the design's: hold in
shift at FF between the top's own up-link stages and the hub. The top's ECO
repairs hold in func only, where these paths pass, and the flat check's
list of its 50 worst ends in shift holds only channel outputs, so neither
showed it. It stands open in its own row; the fix is a hold repair of the
top in shift.

The rest of the run
-------------------

The run ended after 14,600 s. The verdict::

    SIGNOFF OPEN litija_plm (not signed off): 23 passed; open: slack, clocks,
    sdc, constrained, exceptions, goals; not applicable: frozen, antenna,
    rebuilt, faults, record

The timing audit's four checks were cut at 90 minutes again and stand open
under their tool rows. IR drop (1.43% on VDD, 1.44% on VSS), LVS (7 of 7),
routing (5 of 5) and levels, on the partition's run plm_channel-signoff-9,
passed. Goals is open under the throughput row (0.478 lines a cycle). The
command wrote its figures to ``runs/signoff.csv`` with ``--record``: setup
slack -195.6 ps, hold slack -147.7 ps, 17,525 um2 of cells, 81,324
synthesized cells, 213.0 mW and 2.34 m of wire.

With this run's report and the partition's, the IR drop of both levels added
(``make shares-ir``) is 1.74% on VDD and on VSS, against 3%.

Later finding
-------------

The cause given above for the last slack item was wrong. The same 57 ends
miss in func at FF too, hidden there under the partition's edge (2,409
missing ends at FF against 2,352 at SS), and the flow read them at +0.1 ps or
more in both modes. The gap lies in the extraction: the layout tool's
extractor reads the top's clock trunks lighter than the sign-off's, and hold
at FF differs by up to 23 ps. The hold ECO of litija_plm-hold-1 repairs on
the sign-off's extractor, and litija_plm-signoff-12 finds the 57 ends passing.
