// Scan shift through every chain of the top, partitions included
`timescale 1ns/1ps

module scan_top_tb;

    wire        scan_clk;
    wire [27:0] scan_in;
    wire [27:0] scan_out;

    scan_shift #(.CHAINS(28)) shift (
        .scan_clk (scan_clk),
        .scan_in  (scan_in),
        .scan_out (scan_out)
    );

    // scan_clk on every clock port, functional inputs open as in the partition's run
    litija_plm dut (
        .core_clk (scan_clk),
        .ch0_clk  (scan_clk),
        .ch1_clk  (scan_clk),
        .ch2_clk  (scan_clk),
        .ch3_clk  (scan_clk),
        .ch4_clk  (scan_clk),
        .ch5_clk  (scan_clk),
        .ch6_clk  (scan_clk),
        .ch7_clk  (scan_clk),
        .scan_en  (1'b1),
        .scan_in  (scan_in),
        .scan_out (scan_out)
    );

endmodule
