// Gray-pointer FIFO between two unrelated clocks. Pointers cross in Gray code
// through two-flop synchronizers, and the slots are flops written on the write
// clock behind one clock gate each. A reset of either side starts a handshake
// that clears both sides' pointers, and each side holds its valid and ready
// low until the other side's release has come back through its synchronizer.

module plm_async_fifo #(
    parameter WIDTH     = 8,
    parameter ADDR_BITS = 3
) (
    input  wire                 scan_en,

    input  wire                 wr_clk,
    input  wire                 wr_rst,
    input  wire                 wr_push,
    input  wire [WIDTH-1:0]     wr_data,
    output wire                 wr_ready,
    output wire                 wr_active,
    output wire                 wr_peer_reset,
    output wire [ADDR_BITS:0]   wr_wptr,
    output wire [ADDR_BITS:0]   wr_rptr,

    input  wire                 rd_clk,
    input  wire                 rd_rst,
    input  wire                 rd_pop,
    output wire [WIDTH-1:0]     rd_data,
    output wire                 rd_valid,
    output wire                 rd_active,
    output wire                 rd_peer_reset
);

localparam DEPTH = 1 << ADDR_BITS;

function [ADDR_BITS:0] gray_to_binary;
    input [ADDR_BITS:0] gray;
    integer i;
    begin
        gray_to_binary[ADDR_BITS] = gray[ADDR_BITS];
        for (i = ADDR_BITS - 1; i >= 0; i = i - 1)
            gray_to_binary[i] = gray_to_binary[i + 1] ^ gray[i];
    end
endfunction

// reset handshake
// A side that leaves its own reset keeps its request up until it has seen the
// other side's acknowledge for seven of its own cycles. It clears its pointers
// when the acknowledge first arrives, so the cleared pointer reaches the other
// side well before the request falls there.
reg        wr_request;
reg  [2:0] wr_settle;
wire       wr_seen_request;
wire       wr_seen_ack;

reg        rd_request;
reg  [2:0] rd_settle;
wire       rd_seen_request;
wire       rd_seen_ack;

plm_sync_2ff #(.WIDTH(2)) u_wr_handshake (
    .clk (wr_clk),
    .d   ({rd_request, rd_seen_request}),
    .q   ({wr_seen_request, wr_seen_ack})
);

plm_sync_2ff #(.WIDTH(2)) u_rd_handshake (
    .clk (rd_clk),
    .d   ({wr_request, wr_seen_request}),
    .q   ({rd_seen_request, rd_seen_ack})
);

always @(posedge wr_clk) begin
    if (wr_rst) begin
        wr_request <= 1'b1;
        wr_settle  <= 3'd0;
    end else if (wr_request && wr_seen_ack) begin
        wr_settle <= wr_settle + 3'd1;
        if (wr_settle == 3'd7)
            wr_request <= 1'b0;
    end
end

always @(posedge rd_clk) begin
    if (rd_rst) begin
        rd_request <= 1'b1;
        rd_settle  <= 3'd0;
    end else if (rd_request && rd_seen_ack) begin
        rd_settle <= rd_settle + 3'd1;
        if (rd_settle == 3'd7)
            rd_request <= 1'b0;
    end
end

wire wr_clear = (wr_request & wr_seen_ack) | wr_seen_request;
wire wr_hold  = wr_rst | wr_request | wr_seen_ack | wr_seen_request;
wire rd_clear = (rd_request & rd_seen_ack) | rd_seen_request;
wire rd_hold  = rd_rst | rd_request | rd_seen_ack | rd_seen_request;

// write side
reg  [ADDR_BITS:0] wr_binary;
reg  [ADDR_BITS:0] wr_gray;
wire [ADDR_BITS:0] wr_rptr_gray;
wire [ADDR_BITS:0] rd_gray_sync;
reg  [ADDR_BITS:0] rd_gray;

plm_sync_2ff #(.WIDTH(ADDR_BITS + 1)) u_wr_rptr_sync (
    .clk (wr_clk),
    .d   (rd_gray),
    .q   (wr_rptr_gray)
);

wire [ADDR_BITS:0] wr_rptr_binary = gray_to_binary(wr_rptr_gray);
wire [ADDR_BITS:0] wr_count       = wr_binary - wr_rptr_binary;
wire               wr_full        = wr_count[ADDR_BITS];
wire               wr_accept      = wr_push & ~wr_hold & ~wr_full;
wire [ADDR_BITS:0] wr_binary_next = wr_binary + 1'b1;

always @(posedge wr_clk) begin
    if (wr_clear) begin
        wr_binary <= {(ADDR_BITS + 1){1'b0}};
        wr_gray   <= {(ADDR_BITS + 1){1'b0}};
    end else if (wr_accept) begin
        wr_binary <= wr_binary_next;
        wr_gray   <= wr_binary_next ^ (wr_binary_next >> 1);
    end
end

// slots
wire [WIDTH-1:0] slot [0:DEPTH-1];

genvar s;
generate
    for (s = 0; s < DEPTH; s = s + 1) begin : slot_write
        wire            slot_clk;
        reg [WIDTH-1:0] value;

        plm_clock_gate u_gate (
            .clk         (wr_clk),
            .enable      (wr_accept & (wr_binary[ADDR_BITS-1:0] == s)),
            .test_enable (scan_en),
            .gated_clk   (slot_clk)
        );

        always @(posedge slot_clk)
            value <= wr_data;

        assign slot[s] = value;
    end
endgenerate

// read side
reg  [ADDR_BITS:0] rd_binary;
wire [ADDR_BITS:0] rd_binary_next = rd_binary + 1'b1;

plm_sync_2ff #(.WIDTH(ADDR_BITS + 1)) u_rd_wptr_sync (
    .clk (rd_clk),
    .d   (wr_gray),
    .q   (rd_gray_sync)
);

assign rd_valid = ~rd_hold & (rd_gray != rd_gray_sync);

always @(posedge rd_clk) begin
    if (rd_clear) begin
        rd_binary <= {(ADDR_BITS + 1){1'b0}};
        rd_gray   <= {(ADDR_BITS + 1){1'b0}};
    end else if (rd_pop && rd_valid) begin
        rd_binary <= rd_binary_next;
        rd_gray   <= rd_binary_next ^ (rd_binary_next >> 1);
    end
end

assign rd_data = slot[rd_binary[ADDR_BITS-1:0]];

// status
assign wr_ready      = ~wr_hold & ~wr_full;
assign wr_active     = ~wr_hold;
assign wr_peer_reset = wr_seen_request;
assign wr_wptr       = wr_binary;
assign wr_rptr       = wr_rptr_binary;
assign rd_active     = ~rd_hold;
assign rd_peer_reset = rd_seen_request;

endmodule
