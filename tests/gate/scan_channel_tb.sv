// Scan shift through the partition's chains
`timescale 1ns/1ps

module scan_channel_tb;

    wire       scan_clk;
    wire [7:0] scan_in;
    wire [7:0] scan_out;

    scan_shift #(.CHAINS(8)) shift (
        .scan_clk (scan_clk),
        .scan_in  (scan_in),
        .scan_out (scan_out)
    );

    // Functional inputs are left open. They float at Z, which the cell models
    // read as unknown, so any path from them into a chain shows up as X.
    plm_channel dut (
        .core_clk (scan_clk),
        .ch_clk   (scan_clk),
        .scan_en  (1'b1),
        .scan_in  (scan_in),
        .scan_out (scan_out)
    );

endmodule
