plm_channel-synth-1: first full synthesis of the partition
==========================================================

The partition was synthesized from its full RTL (``rtl/plm_channel.f``, as of
the commit "Qualify ch_req_write and ch_req_last with valid") at SS, with LVT and RVT cells, registers kept by name and
polarity, and the func constraints (``make synth-plm_channel``). The line depth was then swept from 2 to
6 on copies of the RTL with ``PLM_LINE_DEPTH`` changed (``make
depths-plm_channel``).

Cell counts
-----------

=====  ======  =========  ===========  ========================
depth  cells   registers  area (um2)   against 35,000
=====  ======  =========  ===========  ========================
2      27,869  12,065     5,441        -20%
3      31,527  13,300     6,131        -10%
4      35,149  14,537     6,811        +0.4%
5      39,143  15,776     7,514        +12%
6      43,176  17,017     8,253        +23%
=====  ======  =========  ===========  ========================

The synthesis that the layout uses (depth 6, from ``rtl/`` itself) gives the
same netlist as the sweep's depth 6. The commit before, which differs in two
gates on the ch_req outputs, gave 43,458 cells and 8,053 um2, so a small change
of the text moves the count by about 1% and the area by about 2.5%.

Depth 6 is the planned one. Depth 4 comes nearest the estimate, but the design
review table (R4) expects it to fall short of 0.5 lines a cycle, so the choice
waits for the workload run at each depth. Each depth step costs about 1,240
registers, one data entry of the hold buffer with its accumulator and error
bits. At depth 6 the registers are:

=============================================  =========
group                                          registers
=============================================  =========
response FIFO slots (16 of 292 bits)           4,672
hold buffer accumulators (8 of 512 bits)       4,096
hold buffer data entries                       3,456
request FIFO slots (8 of 320 bits)             2,560
link and port registers                        815
control, delta, error bits and pointers        1,418
=============================================  =========

The plan counted 12,500 flops. The response FIFO alone is 4,672, and both FIFOs
together hold more bits than the hold buffer's data entries, which the estimate
did not carry over into the count.

Size of the outline
-------------------

Synthesis gives 8,253 um2. The scan swap adds 0.073 um2 for each of the 17,015
plain flops, about 1,240 um2, so the netlist with scan holds about 9,490 um2, and
about 10,630 um2 after the 12% growth to routing. At 68% that needs a core of
about 15,640 um2. The outline keeps the width of one partition slot in the strip
(141.048 um) and grows to 112.86 um tall (418 rows), against 141 by 78 um in the
plan.

Timing at synthesis
-------------------

The first pass gave -675 ps, all on paths from the request FIFO's slots through
the read multiplexer to the ch_req ports, which cross from core_clk to ch_clk.
The slots' paths into the reading domain got their bound of one core_clk period,
and the Gray pointers and the reset handshake theirs.

The second pass gave -215 ps at core_sync_rst_n, which reaches the synchronous
resets of the whole core side without a register at the partition's edge. With
the link budget of 560 ps outside, 155 ps were left for a reset tree of some
9,000 loads. The reset now has its own budget: the top keeps 150 ps (its last
reset pipeline register for each partition sits at that partition's north edge)
and the partition the rest. What remains (-119 ps) sits on unbuffered wide nets,
whose buffers synthesis leaves to layout. Placement met timing
(plm_channel-place-1).

Not checked
-----------

The throughput at each depth is the testbench's to measure; this run gives only
the size.
