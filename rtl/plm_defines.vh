// Litija-PLM shared constants

// hold buffer sizing (planned 6, accepted 2 to 6)
`define PLM_LINE_DEPTH 6

// scan chains per partition: [5:0] core_clk, [7:6] ch_clk
`define PLM_CH_SCAN 8
// scan chains at the top: [5:0] core through partitions, [11:6] top core, [27:12] partition ch_clk
`define PLM_TOP_SCAN 28

// down-link kinds
`define DN_WRITE        3'd0
`define DN_READ_CONTRIB 3'd1
`define DN_REBUILD      3'd2
`define DN_MERGE        3'd3
`define DN_CONTRIB      3'd4

// down-link flags of a write
`define DNF_OLD_REBUILD 0
`define DNF_WRITE_DRAM  1
`define DNF_SEND_DELTA  2
`define DNF_FULL_LINE   3
// down-link flags of a contribution read and a rebuild
`define DNF_ADD_PARTIAL 0
`define DNF_RECOMPUTE   1

// up-link kinds
`define UP_DELTA   2'd0
`define UP_CONTRIB 2'd1
`define UP_REBUILT 2'd2
`define UP_FIX     2'd3

// up-link flags
`define UPF_ERROR       0
`define UPF_ADD_PARTIAL 1

// down-link flag of a merge: it holds a data entry, not the merge entry
`define DNF_DATA_ENTRY  0

// completion codes
`define CMP_DONE_DELTA 2'd0
`define CMP_DONE       2'd1
`define CMP_OLD_BAD    2'd2
`define CMP_BAD_DONE   2'd3
