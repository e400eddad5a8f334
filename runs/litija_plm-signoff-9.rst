litija_plm-signoff-9: how long the top's timing audit takes
===========================================================

The top's whole sign-off was run again on the layout of litija_plm-eco-2
(build folder of commit 28fdb44, rebuilt unchanged) at commit 201b882, with
``signoff run signoff/litija_plm.toml -j 14 --out
build/signoff/litija_plm-signoff-9`` and the command's version 1.6d. Its
only change from litija_plm-signoff-7 was patience 8 in the top's
configuration. A first start at patience 3 was stopped after 12 minutes, once
it was seen that the audit of signoff-7 had been at 178 of its 180 minutes
when that session ended, so it would have timed out in any case.

Every check that ended gave the verdict and figures of litija_plm-signoff-7,
in 6,215 s up to slack and corners::

    PASS  size         2 of 2 items passed, 52 s
    PASS  design       14 of 14 items passed, 53 s
    PASS  structure    6 of 6 items passed, 60 s
    PASS  bench        22 of 22 items passed, 124 s
    PASS  equiv        6 of 6 items passed, 282 s
    PASS  crossings    5 of 5 items passed, 287 s
    PASS  coverage     3 of 3 items passed, 322 s
    PASS  gatesim      22 of 22 items passed, 520 s
    PASS  grid         7 of 7 items passed, 531 s
    PASS  placement    4 of 4 items passed, 723 s
    PASS  mutants      2 of 2 items passed, 763 s
    PASS  rtl          7 of 7 items passed, 925 s
    PASS  drc          3 of 3 items passed, 2932 s
    PASS  power        11 of 11 items passed, 3715 s
    PASS  macros       15 of 15 items passed, 5573 s
    PASS  ir           2 of 2 items passed, 6052 s
    PASS  parasitics   3 of 3 items passed, 6208 s
    PASS  electrical   13 of 13 items passed, 6208 s
    OPEN  slack        33 of 42 items passed, 6215 s
    PASS  corners      11 of 11 items passed, 6215 s

The slack items are those of signoff-7 to the tenth of a picosecond
(output_setup/func/SS -201.8 ps, hold/func/SS -138.5 ps and the rest), all
under the tool row.

The audit
---------

The checks sdc, constrained, exceptions and clocks read one audit session a
mode at SS. It searches from each of the top's 5,583 ports alone, first with
the path exceptions held back and then with them, in openroad on one thread.
Both sessions started at 20:08 UTC and had written their constraints by
20:13. We counted the ports that each had finished:

=======  ========================  ========================  ===========
mode     ports done at 20:34       ports done at 20:50       first pass
=======  ========================  ========================  ===========
func     549                       1,059                     of 5,583
shift    968                       1,167                     of 5,583
=======  ========================  ========================  ===========

That is about 2 s a search on average, though the pace varied widely
between our counts (func did 34 ports in the last 7 minutes, shift none).
Two passes of 5,583 searches take at least six hours a mode. The run reaches the audit after about 1 h 45 min,
so the whole run needs about eight hours, which no working session leaves.
The run was stopped at 20:50 UTC with no verdict on these checks, nor on
lvs, routing, levels, goals and record, which had not started.

Decision
--------

The audit's checks stay open under a tool row, with the command's early run
on the placed top (sdc 28 of 28, constrained 19 of 19, exceptions 3 of 3
items, in CI), the flow gate on the routed top and flat timing in their
place. The top's configuration now has patience 1.5, which stops the audit
after 90 minutes and leaves the longest other tool run (a 45-minute timing
session) twice its time, so the whole run ends with a verdict. That run is
litija_plm-signoff-10.
