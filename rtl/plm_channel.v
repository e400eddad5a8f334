`include "plm_defines.vh"

// Channel partition: the core side runs the hold buffer and the link ports on
// core_clk, the channel side meets the controller on ch_clk, and two Gray-pointer
// FIFOs join them. Link inputs are registered at the edge before any use, and
// link outputs leave from registers.

module plm_channel (
    input  wire         core_clk,
    input  wire         core_sync_rst_n,
    input  wire [2:0]   cfg_channel_id,
    input  wire         cfg_failed_valid,
    input  wire [2:0]   cfg_failed_sub,

    // down-link
    input  wire         dn_valid,
    input  wire [2:0]   dn_kind,
    input  wire [1:0]   dn_flit,
    input  wire [127:0] dn_data,
    input  wire [15:0]  dn_mask,
    input  wire [4:0]   dn_lock,
    input  wire [26:0]  dn_stripe,
    input  wire [3:0]   dn_flags,
    input  wire [2:0]   dn_aux,
    output wire         dn_ready,

    // credits
    output wire         up_credit_data,
    output wire         up_credit_merge,
    output wire         up_credit_rebuild,

    // up-link request and grant
    output wire         up_req,
    output wire [1:0]   up_req_kind,
    output wire [1:0]   up_req_bank,
    input  wire         up_gnt,
    input  wire [1:0]   up_gnt_kind,
    input  wire [1:0]   up_gnt_bank,

    // up-link flits
    output wire         up_valid,
    output wire [1:0]   up_kind,
    output wire [1:0]   up_flit,
    output wire [127:0] up_data,
    output wire [4:0]   up_lock,
    output wire [26:0]  up_stripe,
    output wire [1:0]   up_flags,
    output wire [2:0]   up_target,

    // completions
    output wire         up_cmp_valid,
    output wire [4:0]   up_cmp_lock,
    output wire [1:0]   up_cmp_code,
    output wire         up_cmp_error,
    output wire         up_mdone_valid,
    output wire [2:0]   up_mdone_rec,
    output wire         up_mdone_error,

    // controller
    input  wire         ch_clk,
    input  wire         ch_rst_n,
    output wire         ch_req_valid,
    input  wire         ch_req_ready,
    output wire         ch_req_write,
    output wire [2:0]   ch_req_tag,
    output wire [26:0]  ch_req_addr,
    output wire [255:0] ch_req_data,
    output wire [31:0]  ch_req_mask,
    output wire         ch_req_last,
    input  wire         ch_rsp_valid,
    input  wire [2:0]   ch_rsp_tag,
    input  wire [255:0] ch_rsp_data,
    input  wire [31:0]  ch_rsp_mask,
    input  wire         ch_rsp_last,

    // scan
    input  wire                     scan_en,
    input  wire [`PLM_CH_SCAN-1:0]  scan_in,
    output wire [`PLM_CH_SCAN-1:0]  scan_out
);


localparam REQ_WIDTH = 1 + 3 + 27 + 1 + 32 + 256;
localparam RSP_WIDTH = 3 + 1 + 32 + 256;

wire core_rst = ~core_sync_rst_n;

// channel reset
wire ch_rst_sync_n;

plm_reset_sync u_ch_reset (
    .clk       (ch_clk),
    .rst_in_n  (ch_rst_n),
    .rst_out_n (ch_rst_sync_n)
);

wire ch_rst = ~ch_rst_sync_n;

// link inputs
reg         dn_valid_q;
reg [2:0]   dn_kind_q;
reg [1:0]   dn_flit_q;
reg [127:0] dn_data_q;
reg [15:0]  dn_mask_q;
reg [4:0]   dn_lock_q;
reg [26:0]  dn_stripe_q;
reg [3:0]   dn_flags_q;
reg [2:0]   dn_aux_q;
reg         up_gnt_q;
reg [1:0]   up_gnt_kind_q;
reg [1:0]   up_gnt_bank_q;
reg [2:0]   channel_id_q;
reg         failed_valid_q;
reg [2:0]   failed_sub_q;

// The down-link registers load every cycle, with no gate and no enable. A
// gate enabled from dn_valid would take its setup at its own clock pin, ahead
// of the registers, and the link budget leaves no room for that.
always @(posedge core_clk) begin
    if (core_rst) begin
        dn_valid_q    <= 1'b0;
        up_gnt_q      <= 1'b0;
        up_gnt_kind_q <= 2'd0;
        up_gnt_bank_q <= 2'd0;
    end else begin
        dn_valid_q    <= dn_valid;
        up_gnt_q      <= up_gnt;
        up_gnt_kind_q <= up_gnt_kind;
        up_gnt_bank_q <= up_gnt_bank;
    end

    dn_kind_q   <= dn_kind;
    dn_flit_q   <= dn_flit;
    dn_data_q   <= dn_data;
    dn_mask_q   <= dn_mask;
    dn_lock_q   <= dn_lock;
    dn_stripe_q <= dn_stripe;
    dn_flags_q  <= dn_flags;
    dn_aux_q    <= dn_aux;

    channel_id_q   <= cfg_channel_id;
    failed_valid_q <= cfg_failed_valid;
    failed_sub_q   <= cfg_failed_sub;
end

// request FIFO, core to channel
wire                 req_push;
wire                 req_write;
wire [2:0]           req_tag;
wire [26:0]          req_addr;
wire                 req_last;
wire [255:0]         req_data;
wire [31:0]          req_mask;
wire                 req_wr_active;
wire [3:0]           req_wr_wptr;
wire [3:0]           req_wr_rptr;
wire                 req_rd_pop;
wire [REQ_WIDTH-1:0] req_rd_data;
wire                 req_rd_valid;
wire                 req_rd_active;
wire                 req_rd_peer_reset;

/* verilator lint_off PINCONNECTEMPTY */
plm_async_fifo #(
    .WIDTH     (REQ_WIDTH),
    .ADDR_BITS (3)
) u_req_fifo (
    .scan_en       (scan_en),
    .wr_clk        (core_clk),
    .wr_rst        (core_rst),
    .wr_push       (req_push),
    .wr_data       ({req_write, req_tag, req_addr, req_last, req_mask, req_data}),
    .wr_ready      (),
    .wr_active     (req_wr_active),
    .wr_peer_reset (),
    .wr_wptr       (req_wr_wptr),
    .wr_rptr       (req_wr_rptr),
    .rd_clk        (ch_clk),
    .rd_rst        (ch_rst),
    .rd_pop        (req_rd_pop),
    .rd_data       (req_rd_data),
    .rd_valid      (req_rd_valid),
    .rd_active     (req_rd_active),
    .rd_peer_reset (req_rd_peer_reset)
);

// response FIFO, channel to core
wire                 rsp_wr_push;
wire                 rsp_wr_active;
wire                 rsp_wr_peer_reset;
wire                 rsp_rd_pop;
wire [RSP_WIDTH-1:0] rsp_rd_data;
wire                 rsp_rd_valid;
wire                 rsp_rd_active;
reg                  ch_rsp_valid_q;
reg  [2:0]           ch_rsp_tag_q;
reg  [255:0]         ch_rsp_data_q;
reg  [31:0]          ch_rsp_mask_q;
reg                  ch_rsp_last_q;

plm_async_fifo #(
    .WIDTH     (RSP_WIDTH),
    .ADDR_BITS (4)
) u_rsp_fifo (
    .scan_en       (scan_en),
    .wr_clk        (ch_clk),
    .wr_rst        (ch_rst),
    .wr_push       (rsp_wr_push),
    .wr_data       ({ch_rsp_tag_q, ch_rsp_last_q, ch_rsp_mask_q, ch_rsp_data_q}),
    .wr_ready      (),
    .wr_active     (rsp_wr_active),
    .wr_peer_reset (rsp_wr_peer_reset),
    .wr_wptr       (),
    .wr_rptr       (),
    .rd_clk        (core_clk),
    .rd_rst        (core_rst),
    .rd_pop        (rsp_rd_pop),
    .rd_data       (rsp_rd_data),
    .rd_valid      (rsp_rd_valid),
    .rd_active     (rsp_rd_active),
    .rd_peer_reset ()
);
/* verilator lint_on PINCONNECTEMPTY */

// response beat stage
wire         rsp_beat_clk;
reg  [255:0] rsp_beat_data;
reg  [31:0]  rsp_beat_mask;

plm_clock_gate u_rsp_beat_gate (
    .clk         (core_clk),
    .enable      (rsp_rd_pop),
    .test_enable (scan_en),
    .gated_clk   (rsp_beat_clk)
);

always @(posedge rsp_beat_clk) begin
    rsp_beat_data <= rsp_rd_data[255:0];
    rsp_beat_mask <= rsp_rd_data[287:256];
end

// core-side control
localparam ENTRIES = `PLM_LINE_DEPTH + 2;

wire [(`PLM_LINE_DEPTH+1)*4-1:0] new_write;
wire [ENTRIES*4-1:0]             acc_write;
wire [ENTRIES*4-1:0]             acc_keep;
wire                             acc_from_flit;
wire [ENTRIES*2-1:0]             bad_write;
wire [ENTRIES-1:0]               req_entry;
wire                             req_half;
wire                             req_from_new;
wire                             req_by_mask;
wire                             req_all_bytes;
wire                             req_good_bytes;
wire [ENTRIES-1:0]               up_entry;
wire [3:0]                       up_quarter;
wire                             up_load;
wire                             up_delta;
wire                             up_use_bad;

plm_channel_ctrl u_ctrl (
    .clk               (core_clk),
    .rst               (core_rst),
    .channel_id        (channel_id_q),
    .failed_valid      (failed_valid_q),
    .failed_sub        (failed_sub_q),
    .dn_valid          (dn_valid_q),
    .dn_kind           (dn_kind_q),
    .dn_flit           (dn_flit_q),
    .dn_lock           (dn_lock_q),
    .dn_stripe         (dn_stripe_q),
    .dn_flags          (dn_flags_q),
    .dn_aux            (dn_aux_q),
    .dn_ready          (dn_ready),
    .new_write         (new_write),
    .acc_write         (acc_write),
    .acc_keep          (acc_keep),
    .acc_from_flit     (acc_from_flit),
    .bad_write         (bad_write),
    .rsp_fifo_active   (rsp_rd_active),
    .rsp_fifo_valid    (rsp_rd_valid),
    .rsp_fifo_tag      (rsp_rd_data[291:289]),
    .rsp_fifo_last     (rsp_rd_data[288]),
    .rsp_fifo_mask     (rsp_rd_data[287:256]),
    .rsp_pop           (rsp_rd_pop),
    .req_fifo_active   (req_wr_active),
    .req_fifo_wptr     (req_wr_wptr),
    .req_fifo_rptr     (req_wr_rptr),
    .req_push          (req_push),
    .req_write         (req_write),
    .req_tag           (req_tag),
    .req_addr          (req_addr),
    .req_last          (req_last),
    .req_entry         (req_entry),
    .req_half          (req_half),
    .req_from_new      (req_from_new),
    .req_by_mask       (req_by_mask),
    .req_all_bytes     (req_all_bytes),
    .req_good_bytes    (req_good_bytes),
    .up_req            (up_req),
    .up_req_kind       (up_req_kind),
    .up_req_bank       (up_req_bank),
    .up_gnt            (up_gnt_q),
    .up_gnt_kind       (up_gnt_kind_q),
    .up_gnt_bank       (up_gnt_bank_q),
    .up_valid          (up_valid),
    .up_kind           (up_kind),
    .up_flit           (up_flit),
    .up_lock           (up_lock),
    .up_stripe         (up_stripe),
    .up_flags          (up_flags),
    .up_target         (up_target),
    .up_entry          (up_entry),
    .up_quarter        (up_quarter),
    .up_load           (up_load),
    .up_delta          (up_delta),
    .up_use_bad        (up_use_bad),
    .up_cmp_valid      (up_cmp_valid),
    .up_cmp_lock       (up_cmp_lock),
    .up_cmp_code       (up_cmp_code),
    .up_cmp_error      (up_cmp_error),
    .up_mdone_valid    (up_mdone_valid),
    .up_mdone_rec      (up_mdone_rec),
    .up_mdone_error    (up_mdone_error),
    .up_credit_data    (up_credit_data),
    .up_credit_merge   (up_credit_merge),
    .up_credit_rebuild (up_credit_rebuild)
);

// hold buffer and the up-link data register
wire [127:0] flit_new;
wire [127:0] flit_old;
wire [15:0]  flit_mask;
wire [15:0]  flit_bad;

plm_hold_buffer u_hold (
    .clk            (core_clk),
    .scan_en        (scan_en),
    .flit_data      (dn_data_q),
    .flit_mask      (dn_mask_q),
    .beat_data      (rsp_beat_data),
    .beat_mask      (rsp_beat_mask),
    .acc_from_flit  (acc_from_flit),
    .new_write      (new_write),
    .acc_write      (acc_write),
    .acc_keep       (acc_keep),
    .bad_write      (bad_write),
    .req_entry      (req_entry),
    .req_half       (req_half),
    .req_from_new   (req_from_new),
    .req_by_mask    (req_by_mask),
    .req_all_bytes  (req_all_bytes),
    .req_good_bytes (req_good_bytes),
    .req_data       (req_data),
    .req_mask       (req_mask),
    .up_entry       (up_entry),
    .up_quarter     (up_quarter),
    .up_new         (flit_new),
    .up_old         (flit_old),
    .up_mask        (flit_mask),
    .up_bad         (flit_bad)
);

plm_delta u_delta (
    .clk       (core_clk),
    .scan_en   (scan_en),
    .load      (up_load),
    .delta     (up_delta),
    .use_bad   (up_use_bad),
    .new_data  (flit_new),
    .old_data  (flit_old),
    .byte_mask (flit_mask),
    .bad_mask  (flit_bad),
    .flit      (up_data)
);

// channel side: response input register
wire ch_rsp_clk;

plm_clock_gate u_ch_rsp_gate (
    .clk         (ch_clk),
    .enable      (ch_rsp_valid),
    .test_enable (scan_en),
    .gated_clk   (ch_rsp_clk)
);

always @(posedge ch_rsp_clk) begin
    ch_rsp_tag_q  <= ch_rsp_tag;
    ch_rsp_data_q <= ch_rsp_data;
    ch_rsp_mask_q <= ch_rsp_mask;
    ch_rsp_last_q <= ch_rsp_last;
end

// channel side: reads in flight across a core reset
// After a core reset the channel side issues nothing until every read that it
// forwarded before has been answered, and drops those answers, because their
// tags may already name new reads.
reg  [3:0] reads_out;
reg        drain;
wire       req_taken     = ch_req_valid & ch_req_ready;
wire       read_taken    = req_taken & ~ch_req_write;
wire       core_reset_seen = req_rd_peer_reset | rsp_wr_peer_reset;

// A beat that comes while no read is outstanding cannot belong to a read of
// ours, for example the end of a response that the controller had begun
// before its own reset. It is dropped and not counted, so the count never
// wraps below zero.
wire       rsp_expected  = (reads_out != 4'd0);
wire       read_answered = ch_rsp_valid_q & ch_rsp_last_q & rsp_expected;
wire [3:0] reads_next    = reads_out + {3'd0, read_taken} - {3'd0, read_answered};

always @(posedge ch_clk) begin
    if (ch_rst) begin
        ch_rsp_valid_q <= 1'b0;
        reads_out      <= 4'd0;
        drain          <= 1'b0;
    end else begin
        ch_rsp_valid_q <= ch_rsp_valid;
        reads_out      <= reads_next;
        drain          <= (drain | core_reset_seen) & (reads_next != 4'd0);
    end
end

assign rsp_wr_push = ch_rsp_valid_q & rsp_expected & ~drain;

// channel side: request port
// A write burst cut by a core reset is closed with a last beat of its own tag
// and address and an empty mask.
reg        burst_open;
reg        cutoff;
reg [2:0]  burst_tag;
reg [26:0] burst_addr;

wire         fifo_write = req_rd_data[319];
wire [2:0]   fifo_tag   = req_rd_data[318:316];
wire [26:0]  fifo_addr  = req_rd_data[315:289];
wire         fifo_last  = req_rd_data[288];
wire [31:0]  fifo_mask  = req_rd_data[287:256];

// A request is forwarded only while the response FIFO takes beats too, so
// that no answer is lost when the two FIFOs leave their handshakes apart.
wire forward = ~drain & rsp_wr_active;

// write and last are qualified with valid, so they are known from reset on
// although the slots are not reset
assign ch_req_valid = cutoff | (req_rd_valid & forward);
assign ch_req_write = cutoff | (fifo_write & req_rd_valid);
assign ch_req_tag   = cutoff ? burst_tag : fifo_tag;
assign ch_req_addr  = cutoff ? burst_addr : fifo_addr;
assign ch_req_data  = req_rd_data[255:0];
assign ch_req_mask  = cutoff ? 32'd0 : fifo_mask;
assign ch_req_last  = cutoff | (fifo_last & req_rd_valid);
assign req_rd_pop   = ~cutoff & forward & ch_req_ready;

always @(posedge ch_clk) begin
    if (ch_rst) begin
        burst_open <= 1'b0;
        cutoff     <= 1'b0;
    end else begin
        if (req_taken)
            burst_open <= ch_req_write & ~ch_req_last;
        if (cutoff && ch_req_ready)
            cutoff <= 1'b0;
        else if (burst_open && !req_rd_active)
            cutoff <= 1'b1;
    end

    if (req_taken) begin
        burst_tag  <= ch_req_tag;
        burst_addr <= ch_req_addr;
    end
end

// scan chains are stitched after placement
assign scan_out = {`PLM_CH_SCAN{1'b0}};

/* verilator lint_off UNUSEDSIGNAL */
wire [`PLM_CH_SCAN-1:0] scan_in_unused = scan_in;
/* verilator lint_on UNUSEDSIGNAL */

endmodule
