plm_channel-signoff-2: second whole sign-off of the routed partition
====================================================================

The whole sign-off ran with ``--record`` on the layout of plm_channel-route-2
(``signoff run signoff/plm_channel.toml -j 8 --record``), on the RTL of commit
9d54d13, which loads the down-link edge registers every cycle and arms the
RTL's assertions at the first reset. It took 50 minutes and ended in SIGNOFF
FAIL, but only on three rows of the open-items list under which nothing
failed any more (setup, gate simulation and the missing record). Those rows
are removed, and runs/signoff.csv now holds the partition's figures.

===========  ========  ==================================================================
check        verdict   what it found
===========  ========  ==================================================================
slack        PASS      setup +4.2 ps, hold +2.0 ps over every mode and corner, 72,212
                       endpoints (the one failed item is the stale row)
gatesim      PASS      every run on the synthesized and final netlists, from three random
                       starts and from all ones (the failed item is the stale row)
mutants      PASS      both draws
record       written   16 figures in runs/signoff.csv
others       PASS      lock, placement, size, structure, grid, design, crossings, equiv,
                       lvs, rtl, bench, routing, parasitics, electrical, corners, coverage,
                       drc, exceptions, constrained, clocks, sdc, power (8.35 mW), ir
===========  ========  ==================================================================

======================  =======================  =======================
figure                  plm_channel-signoff-1    plm_channel-signoff-2
======================  =======================  =======================
setup slack, worst      -54.4 ps                 +4.2 ps
hold slack, worst       +2.4 ps                  +2.0 ps
synthesized cells       45,394                   44,857
cell area               11,276 um2               11,521 um2
power, workload         8.19 mW                  8.35 mW
verdict                 FAIL (4 checks)          FAIL (3 stale open items)
======================  =======================  =======================

Sign-off still notes three false paths inside one clock in the shift
constraints that rest on the project's own argument (a scan flop never loads
its data pin while ``scan_en`` is 1), with no testbench assertion yet. A run
with the stale rows gone has not been made; it is expected to give SIGNOFF
PASS on this layout.
