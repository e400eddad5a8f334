plm_channel-depths-1: the workload at line depths 4, 5 and 6
============================================================

``make bench-depths`` as committed with this record, on top of commit
201b882 (RTL of commit 9d54d13): the top's
bench in Verilator, seed 1, on copies of the RTL with ``PLM_LINE_DEPTH`` set
to 4, 5 and 6, runs ``workload`` and ``random`` at each. It answers the
part of review finding R4 that had no run: the rate at the depths below 6.

=====  ===========================  ==================================
depth  ``write_lines_per_cycle``    ``random_write_lines_per_cycle``
=====  ===========================  ==================================
4      0.311 (run fails its floor)  0.211
5      0.365 (run fails its floor)  0.228
6      0.478                        0.240
=====  ===========================  ==================================

The workload run fails below 0.45 lines a cycle, so it fails at depths 4
and 5; the target fails too, which here shows the two rates, not a fault.
The random runs pass at every depth, with correct parity at their end.

No depth from 2 to 6 reaches the specification's 0.5: the rate falls with
the depth, and depth 6, the largest that the specification allows, gives
0.478. Depth 6 stays, as the one nearest the target; depth 4 would come
nearest 35,000 cells (35,149 in ``plm_channel-synth-1``) at 0.311 lines a
cycle.
