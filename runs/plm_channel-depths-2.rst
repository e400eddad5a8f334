plm_channel-depths-2: the workload at every accepted line depth
===============================================================

``make bench-depths`` as committed with this record, on the RTL of commit cdd7fa6 (the
RTL of commit ea5b1b2, with the three mends of the FIX order, the recompute
queue and the error counters): the top's bench in Verilator, seed 1, on
copies of the RTL with ``PLM_LINE_DEPTH`` set to each depth, runs
``workload`` and ``random`` at each. Run ``plm_channel-depths-1`` covered
depths 4 to 6 only.

=====  ===========================  ==================================
depth  ``write_lines_per_cycle``    ``random_write_lines_per_cycle``
=====  ===========================  ==================================
2      0.195 (run fails its floor)  0.100
3      0.256 (run fails its floor)  0.141
4      0.311 (run fails its floor)  0.211
5      0.365 (run fails its floor)  0.228
6      0.478                        0.240
=====  ===========================  ==================================

The workload run fails below 0.45 lines a cycle, so it fails at depths 2 to
5, which here shows the rates, not a fault. The random runs pass at every
depth, with correct parity at their end. Depths 4 to 6 give the figures of
``plm_channel-depths-1``, so the mends changed no rate. No depth reaches the
specification's 0.5, and depth 6 stays.
