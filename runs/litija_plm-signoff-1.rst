litija_plm-signoff-1: the top's first whole sign-off, not finished
==================================================================

The whole sign-off was started on the top's hand-off of litija_plm-route-1
(commit 7a744cb) with ``signoff run signoff/litija_plm.toml -j 8 --out
build/signoff/litija_plm-signoff-1``, beside the partition's passing run
plm_channel-signoff-4 on the same partition GDS. The top's GDS holds the eight
partitions' own layout and leaves the kit's SRAMs as black boxes.

The run had not ended when this record was written, two hours and ten minutes
after it started. The functional timing sessions at SS and TT had run for over
50 minutes each, one thread apiece, and the one at FF had not started. The
shift sessions had ended in about six minutes each. So the checks that follow
timing (slack, clocks, electrical, sdc, constrained, exceptions, corners,
parasitics, ir, lvs, routing, levels, goals and record) have given no
verdict, and the run gives no verdict for the top.

Verdicts printed so far::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 45 s
    PASS  design       14 of 14 items passed, 48 s
    PASS  structure    6 of 6 items passed, 62 s
    N/A   antenna      the kit has no antenna rules
    PASS  bench        22 of 22 items passed, 114 s
    PASS  coverage     3 of 3 items passed, 269 s
    PASS  equiv        6 of 6 items passed, 286 s
    PASS  gatesim      22 of 22 items passed, 517 s
    PASS  grid         7 of 7 items passed, 596 s
    PASS  placement    4 of 4 items passed, 624 s
    PASS  rtl          7 of 7 items passed, 773 s
    PASS  mutants      2 of 2 items passed, 855 s
    FAIL  drc          3 of 10 items passed, 4172 s
    PASS  crossings    5 of 5 items passed, 8479 s
    PASS  power        11 of 11 items passed, 8773 s

The equivalence of the top's netlist with its RTL rests on random simulation
for 5 of its 80,303 compare points (``u_sequencer.locks_in_use``), as the
command notes. The mutant draw catches 26 of 30.

DRC
---

The deck ran on 668 of the die's 3,336 windows::

    fail rule/M4.S.2: 482 of 'Min. horizontal spacing between M4 : 40nm' at (833.89, 143.05) ...
    fail rule/M6.S.2: 294 of 'Min. horizontal spacing between M6 : 40nm' at (832.82, 143.70) ...
    fail rule/V5.S.1-2-3: 94 of 'Min. spacing between V5 : 33nm' at (621.30, 139.22) ...
    fail rule/V6.S.1-2-3: 63 of 'Min. spacing between V6 : 45nm' at (619.73, 130.29) ...
    fail rule/M5.S.2: 38 of 'Min. vertical spacing between M5 : 40nm' at (619.07, 137.91) ...
    fail rule/V4.S.1-2-3: 13 of 'Min. spacing between V4 : 33nm' at (847.98, 137.65) ...
    fail rule/M2.S.6: 1 of 'Min. corner-to-corner spacing between two M2 : 20nm' at (857.37, 144.08)

The markers lie in the hub and the link band, where the router left its
violations. The command also names the grid's M6 to M7 via arrays for V6: the
top's grid sets no cut pitch for them, which the partition's grid does not
need, since it ends at M5.

Timing sessions that had written their reports
-----------------------------------------------

The sessions in mode ``func`` at SS and TT had written their reports, though
not yet their verdicts, and give these figures (``timing/func/SS/setup.rpt``
and ``hold.rpt``):

==========================================  ==============  ==============
figure                                      SS              TT
==========================================  ==============  ==============
setup, worst (``ch6_req_mask`` outputs)     -205.5 ps       -70.6 ps
setup, worst of the top's own registers     -175.7 ps       n/a
hold, worst (``chN_rsp`` inputs)            -138.3 ps       n/a
hold, worst of the top's own registers      -10.8 ps        n/a
pins over the slew limit of 320 ps          2 (523 ps)      n/a
==========================================  ==============  ==============

The port figures are those that the open items list as the command's timing of
the partition's view, and the top's own worst ends are the fabric port's
``queue_write`` and ``entry_used`` registers, as in the flow.

Not checked
-----------

Sign-off timing, clocks, IR drop, LVS and the routing trace of the top
have no result from this run. Timing of the top stands on the flow's own
sessions on the extracted wires (litija_plm-route-1) and on flat timing of
both levels (litija_plm-flat-2), and the summed IR drop of both levels could
not be formed.
