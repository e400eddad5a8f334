// Line accumulator of one hold-buffer entry, loaded or XORed a quarter at a time

module plm_rebuild_acc (
    input  wire         clk,
    input  wire         scan_en,
    input  wire [3:0]   write_quarter,
    input  wire [3:0]   keep_quarter,
    input  wire [511:0] in_line,
    output wire [511:0] line
);

genvar q;
generate
    for (q = 0; q < 4; q = q + 1) begin : quarter
        wire        quarter_clk;
        reg [127:0] acc;

        plm_clock_gate u_gate (
            .clk         (clk),
            .enable      (write_quarter[q]),
            .test_enable (scan_en),
            .gated_clk   (quarter_clk)
        );

        always @(posedge quarter_clk)
            acc <= (acc & {128{keep_quarter[q]}}) ^ in_line[q*128 +: 128];

        assign line[q*128 +: 128] = acc;
    end
endgenerate

endmodule
