litija_plm-signoff-4: the top's whole sign-off on its clean layout
==================================================================

The whole sign-off was run on the top's hand-off of litija_plm-eco-1, rebuilt
with ``make handoff-litija_plm`` at commit b3ebf48 (RTL of commit 9d54d13,
the partition's views of plm_channel-signoff-4, whose layout is unchanged),
with ``signoff run signoff/litija_plm.toml -j 12 --out
build/signoff/litija_plm-signoff-4`` and the command's version 1.6d. A first
attempt on the layout before the ECO (litija_plm-signoff-3) was stopped: its
lock check failed on pin timing in the project's own configuration, which was
then reverted, and its second start was stopped when the ECO changed the
layout. The run of litija_plm-signoff-2 on the old layout of
litija_plm-route-1 was stopped too, after its functional session at SS had
reproduced the partition-view misses of the tool row.

Verdicts
--------

Verdicts printed when this record was written (the timing audits had run
for over an hour)::

    PASS  lock, size, structure, design, bench, equiv, crossings, coverage,
          gatesim, grid, mutants, rtl, placement, macros, power, ir,
          parasitics, electrical, corners
    N/A   antenna (the kit has no antenna rules), rebuilt, frozen
    FAIL  drc          3 of 4 items passed, 2881 s
            fail pending/*: nothing fails under the pending row litija_plm:drc: remove the row
    OPEN  slack        33 of 42 items passed, 5620 s

The checks sdc, constrained, exceptions, clocks, lvs, routing, levels, goals
and record had given no verdict, so the run has no overall verdict. LVS and
routing were started on their own on the same layout (``--only lvs,routing
--out build/signoff/litija_plm-signoff-5``): LVS passed (7 of 7 items, 693 s),
and routing had not ended. The IR check's worst static drop is 1.43% on VDD
and 1.44% on VSS (limit 2%).

The one DRC failure is the open-items row that the layout no longer needs:
the deck found nothing on the 779 windows that it ran, and the command asks
for the row to go. It went at commit 1d1b507, during the run;
DRC itself was not run again.

Slack
-----

The top's own ``core_clk`` and channel paths pass setup and hold at every
corner in both modes. Every miss lies at a partition's edge, timed through
the partition's Liberty view against port budgets counted from the top's own
registers, and stands under the tool row of the open items:

==================================  ===========  ==============================
item                                worst        where
==================================  ===========  ==============================
output_setup/func/SS                -201.8 ps    ``chN_req`` outputs, 2,560 of
                                                 2,865
output_setup/func/TT                -67.8 ps     ``chN_req`` outputs
hold/func/SS, TT, FF                -138.5 ps    ``chN_rsp`` inputs at the
                                                 partitions' pins
output_hold/shift/SS, TT, FF        -109.3 ps    ``scan_out`` 12 to 27 and
                                                 ``chN_req_addr``/``tag``
hold/shift/FF                       -15.0 ps     link pins, ``g_link[4]`` into
                                                 ``u_channel4/dn_data``
==================================  ===========  ==============================

Flat timing of both levels on the same layouts (``make flat-timing``) gives
the functional paths across the partitions' edges +16.3 ps of setup and
+90.8 ps of hold at SS, and the link pins +1.4 ps of hold at FF in shift; the
channel outputs miss hold in shift flat as well (-129.9 ps at SS), which the
open items list under ``flat-timing``.
