// Up-link flit register: masked old-XOR-new for a delta, else the accumulated line

module plm_delta (
    input  wire         clk,
    input  wire         scan_en,
    input  wire         load,
    input  wire         delta,
    input  wire         use_bad,
    input  wire [127:0] new_data,
    input  wire [127:0] old_data,
    input  wire [15:0]  byte_mask,
    input  wire [15:0]  bad_mask,
    output wire [127:0] flit
);

wire [15:0]  delta_bytes = byte_mask & ~(bad_mask & {16{use_bad}});
wire [127:0] delta_bits;

genvar b;
generate
    for (b = 0; b < 16; b = b + 1) begin : byte_lane
        assign delta_bits[b*8 +: 8] = {8{delta_bytes[b]}};
    end
endgenerate

wire [127:0] flit_next = delta ? ((old_data ^ new_data) & delta_bits) : old_data;

wire flit_clk;

plm_clock_gate u_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (flit_clk)
);

reg [127:0] flit_q;

always @(posedge flit_clk)
    flit_q <= flit_next;

assign flit = flit_q;

endmodule
