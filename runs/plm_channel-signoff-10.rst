plm_channel-signoff-10: the partition with FIX ahead of deltas
==============================================================

``signoff run signoff/plm_channel.toml -j 8 --record --out
build/signoff/plm_channel-signoff-10``, command version 1.6d, on the hand-off
of ``plm_channel-route-4`` (RTL of commit ea5b1b2, descriptions of commit
cd1b8d5). A first start at commit cdd7fa6 failed its design check in 51 s:
the bench may hold at most twelve runs, and the descriptions listed
fourteen. The three new cases then became the one run ``fixes``, and the run
was started again.

::

   SIGNOFF PASS plm_channel: 26 passed; not applicable: frozen, macros, antenna,
   rebuilt, levels, goals, faults, record

==========================  =====================  =====================
figure                      plm_channel-signoff-9  plm_channel-signoff-10
==========================  =====================  =====================
setup slack (SS)            +2.0 ps                +6.3 ps
hold slack (FF, shift)      +2.1 ps                +1.2 ps
synthesized cells           44,975                 45,313
cell area                   11,329 um2             11,417 um2
clock skew                  32.9 ps                23.2 ps
``ch_clk`` arrival (SS)     223 ps                 215.5 ps
IR drop                     0.31%                  0.36%
power (workload)            8.48 mW                8.35 mW
bench                       22 of 22               16 of 16 (12 runs)
mutants, all and control    28 of 30, 15 of 20     28 of 30, 15 of 20
==========================  =====================  =====================

Every mutant that survived is one of those listed in the testbench's notes
(the inverted clock of a FIFO slot, ``again_q``, ``wait_q``, ``low_q`` and
``pushed_last`` after a channel reset, the FIFO's reset handshake count, and
the rebuild entry's stripe never loaded). DRC ran on 38 of the die's 187
windows, as the command draws them.
