`include "plm_defines.vh"

// Litija-PLM top: fabric port, sequencer, link hub, parity banks and the eight channel partitions

module litija_plm (
    input  wire         core_clk,
    input  wire         core_rst_n,

    // fabric write port
    input  wire         fab_wr_valid,
    output wire         fab_wr_ready,
    input  wire [1:0]   fab_wr_op,
    input  wire [29:0]  fab_wr_addr,
    input  wire [255:0] fab_wr_data,
    input  wire [31:0]  fab_wr_mask,
    input  wire [7:0]   fab_wr_tag,

    // fabric read-response port
    output wire         fab_rd_valid,
    input  wire         fab_rd_ready,
    output wire [255:0] fab_rd_data,
    output wire [7:0]   fab_rd_tag,
    output wire         fab_rd_last,
    output wire         fab_rd_error,
    output wire         fab_error_irq,

    // channel 0
    input  wire         ch0_clk,
    input  wire         ch0_rst_n,
    output wire         ch0_req_valid,
    input  wire         ch0_req_ready,
    output wire         ch0_req_write,
    output wire [2:0]   ch0_req_tag,
    output wire [26:0]  ch0_req_addr,
    output wire [255:0] ch0_req_data,
    output wire [31:0]  ch0_req_mask,
    output wire         ch0_req_last,
    input  wire         ch0_rsp_valid,
    input  wire [2:0]   ch0_rsp_tag,
    input  wire [255:0] ch0_rsp_data,
    input  wire [31:0]  ch0_rsp_mask,
    input  wire         ch0_rsp_last,

    // channel 1
    input  wire         ch1_clk,
    input  wire         ch1_rst_n,
    output wire         ch1_req_valid,
    input  wire         ch1_req_ready,
    output wire         ch1_req_write,
    output wire [2:0]   ch1_req_tag,
    output wire [26:0]  ch1_req_addr,
    output wire [255:0] ch1_req_data,
    output wire [31:0]  ch1_req_mask,
    output wire         ch1_req_last,
    input  wire         ch1_rsp_valid,
    input  wire [2:0]   ch1_rsp_tag,
    input  wire [255:0] ch1_rsp_data,
    input  wire [31:0]  ch1_rsp_mask,
    input  wire         ch1_rsp_last,

    // channel 2
    input  wire         ch2_clk,
    input  wire         ch2_rst_n,
    output wire         ch2_req_valid,
    input  wire         ch2_req_ready,
    output wire         ch2_req_write,
    output wire [2:0]   ch2_req_tag,
    output wire [26:0]  ch2_req_addr,
    output wire [255:0] ch2_req_data,
    output wire [31:0]  ch2_req_mask,
    output wire         ch2_req_last,
    input  wire         ch2_rsp_valid,
    input  wire [2:0]   ch2_rsp_tag,
    input  wire [255:0] ch2_rsp_data,
    input  wire [31:0]  ch2_rsp_mask,
    input  wire         ch2_rsp_last,

    // channel 3
    input  wire         ch3_clk,
    input  wire         ch3_rst_n,
    output wire         ch3_req_valid,
    input  wire         ch3_req_ready,
    output wire         ch3_req_write,
    output wire [2:0]   ch3_req_tag,
    output wire [26:0]  ch3_req_addr,
    output wire [255:0] ch3_req_data,
    output wire [31:0]  ch3_req_mask,
    output wire         ch3_req_last,
    input  wire         ch3_rsp_valid,
    input  wire [2:0]   ch3_rsp_tag,
    input  wire [255:0] ch3_rsp_data,
    input  wire [31:0]  ch3_rsp_mask,
    input  wire         ch3_rsp_last,

    // channel 4
    input  wire         ch4_clk,
    input  wire         ch4_rst_n,
    output wire         ch4_req_valid,
    input  wire         ch4_req_ready,
    output wire         ch4_req_write,
    output wire [2:0]   ch4_req_tag,
    output wire [26:0]  ch4_req_addr,
    output wire [255:0] ch4_req_data,
    output wire [31:0]  ch4_req_mask,
    output wire         ch4_req_last,
    input  wire         ch4_rsp_valid,
    input  wire [2:0]   ch4_rsp_tag,
    input  wire [255:0] ch4_rsp_data,
    input  wire [31:0]  ch4_rsp_mask,
    input  wire         ch4_rsp_last,

    // channel 5
    input  wire         ch5_clk,
    input  wire         ch5_rst_n,
    output wire         ch5_req_valid,
    input  wire         ch5_req_ready,
    output wire         ch5_req_write,
    output wire [2:0]   ch5_req_tag,
    output wire [26:0]  ch5_req_addr,
    output wire [255:0] ch5_req_data,
    output wire [31:0]  ch5_req_mask,
    output wire         ch5_req_last,
    input  wire         ch5_rsp_valid,
    input  wire [2:0]   ch5_rsp_tag,
    input  wire [255:0] ch5_rsp_data,
    input  wire [31:0]  ch5_rsp_mask,
    input  wire         ch5_rsp_last,

    // channel 6
    input  wire         ch6_clk,
    input  wire         ch6_rst_n,
    output wire         ch6_req_valid,
    input  wire         ch6_req_ready,
    output wire         ch6_req_write,
    output wire [2:0]   ch6_req_tag,
    output wire [26:0]  ch6_req_addr,
    output wire [255:0] ch6_req_data,
    output wire [31:0]  ch6_req_mask,
    output wire         ch6_req_last,
    input  wire         ch6_rsp_valid,
    input  wire [2:0]   ch6_rsp_tag,
    input  wire [255:0] ch6_rsp_data,
    input  wire [31:0]  ch6_rsp_mask,
    input  wire         ch6_rsp_last,

    // channel 7
    input  wire         ch7_clk,
    input  wire         ch7_rst_n,
    output wire         ch7_req_valid,
    input  wire         ch7_req_ready,
    output wire         ch7_req_write,
    output wire [2:0]   ch7_req_tag,
    output wire [26:0]  ch7_req_addr,
    output wire [255:0] ch7_req_data,
    output wire [31:0]  ch7_req_mask,
    output wire         ch7_req_last,
    input  wire         ch7_rsp_valid,
    input  wire [2:0]   ch7_rsp_tag,
    input  wire [255:0] ch7_rsp_data,
    input  wire [31:0]  ch7_rsp_mask,
    input  wire         ch7_rsp_last,

    // scan
    input  wire                      scan_en,
    input  wire [`PLM_TOP_SCAN-1:0]  scan_in,
    output wire [`PLM_TOP_SCAN-1:0]  scan_out
);

    // Core reset, synchronized once and piped twice so that every partition
    // and the top leave reset in the same cycle. Each partition takes the
    // second stage from a register of its own in its link stage.
    wire       core_rst_released_n;
    reg        core_rst_stage_n;
    reg        core_sync_rst_n;
    wire [7:0] partition_rst_n;

    plm_reset_sync u_core_reset (
        .clk       (core_clk),
        .rst_in_n  (core_rst_n),
        .rst_out_n (core_rst_released_n)
    );

    always @(posedge core_clk) begin
        core_rst_stage_n <= core_rst_released_n;
        core_sync_rst_n <= core_rst_stage_n;
    end

    // configuration
    wire       failed_valid;
    wire [2:0] failed_sub;

    // down-links
    wire [7:0]    dn_ready;
    wire [7:0]    dn_valid;
    wire [23:0]   dn_kind;
    wire [15:0]   dn_flit;
    wire [1023:0] dn_data;
    wire [127:0]  dn_mask;
    wire [39:0]   dn_lock;
    wire [215:0]  dn_stripe;
    wire [31:0]   dn_flags;
    wire [23:0]   dn_aux;

    // up-links
    wire [7:0]    up_credit_data;
    wire [7:0]    up_credit_merge;
    wire [7:0]    up_credit_rebuild;
    wire [7:0]    up_req;
    wire [15:0]   up_req_kind;
    wire [15:0]   up_req_bank;
    wire [7:0]    up_gnt;
    wire [15:0]   up_gnt_kind;
    wire [15:0]   up_gnt_bank;
    wire [7:0]    up_valid;
    wire [15:0]   up_kind;
    wire [15:0]   up_flit;
    wire [1023:0] up_data;
    wire [39:0]   up_lock;
    wire [215:0]  up_stripe;
    wire [15:0]   up_flags;
    wire [23:0]   up_target;
    wire [7:0]    up_cmp_valid;
    wire [39:0]   up_cmp_lock;
    wire [15:0]   up_cmp_code;
    wire [7:0]    up_cmp_error;
    wire [7:0]    up_mdone_valid;
    wire [23:0]   up_mdone_rec;
    wire [7:0]    up_mdone_error;

    // link stages at the partitions' edges
    wire [7:0]    edge_dn_valid;
    wire [23:0]   edge_dn_kind;
    wire [15:0]   edge_dn_flit;
    wire [1023:0] edge_dn_data;
    wire [127:0]  edge_dn_mask;
    wire [39:0]   edge_dn_lock;
    wire [215:0]  edge_dn_stripe;
    wire [31:0]   edge_dn_flags;
    wire [23:0]   edge_dn_aux;
    wire [7:0]    edge_dn_ready;
    wire [7:0]    edge_up_credit_data;
    wire [7:0]    edge_up_credit_merge;
    wire [7:0]    edge_up_credit_rebuild;
    wire [7:0]    edge_up_req;
    wire [15:0]   edge_up_req_kind;
    wire [15:0]   edge_up_req_bank;
    wire [7:0]    edge_up_gnt;
    wire [15:0]   edge_up_gnt_kind;
    wire [15:0]   edge_up_gnt_bank;
    wire [7:0]    edge_up_valid;
    wire [15:0]   edge_up_kind;
    wire [15:0]   edge_up_flit;
    wire [1023:0] edge_up_data;
    wire [39:0]   edge_up_lock;
    wire [215:0]  edge_up_stripe;
    wire [15:0]   edge_up_flags;
    wire [23:0]   edge_up_target;
    wire [7:0]    edge_up_cmp_valid;
    wire [39:0]   edge_up_cmp_lock;
    wire [15:0]   edge_up_cmp_code;
    wire [7:0]    edge_up_cmp_error;
    wire [7:0]    edge_up_mdone_valid;
    wire [23:0]   edge_up_mdone_rec;
    wire [7:0]    edge_up_mdone_error;
    wire [7:0]    edge_failed_valid;
    wire [23:0]   edge_failed_sub;

    genvar p;
    generate
        for (p = 0; p < 8; p = p + 1) begin : g_link
            plm_link_stage u_link (
                .clk                  (core_clk),
                .rst_n                (core_sync_rst_n),
                .scan_en              (scan_en),
                .reset_stage_n        (core_rst_stage_n),
                .partition_rst_n      (partition_rst_n[p]),
                .dn_valid_in          (dn_valid[p]),
                .dn_kind_in           (dn_kind[p*3 +: 3]),
                .dn_flit_in           (dn_flit[p*2 +: 2]),
                .dn_data_in           (dn_data[p*128 +: 128]),
                .dn_mask_in           (dn_mask[p*16 +: 16]),
                .dn_lock_in           (dn_lock[p*5 +: 5]),
                .dn_stripe_in         (dn_stripe[p*27 +: 27]),
                .dn_flags_in          (dn_flags[p*4 +: 4]),
                .dn_aux_in            (dn_aux[p*3 +: 3]),
                .up_gnt_in            (up_gnt[p]),
                .up_gnt_kind_in       (up_gnt_kind[p*2 +: 2]),
                .up_gnt_bank_in       (up_gnt_bank[p*2 +: 2]),
                .failed_valid_in      (failed_valid),
                .failed_sub_in        (failed_sub),
                .dn_valid             (edge_dn_valid[p]),
                .dn_kind              (edge_dn_kind[p*3 +: 3]),
                .dn_flit              (edge_dn_flit[p*2 +: 2]),
                .dn_data              (edge_dn_data[p*128 +: 128]),
                .dn_mask              (edge_dn_mask[p*16 +: 16]),
                .dn_lock              (edge_dn_lock[p*5 +: 5]),
                .dn_stripe            (edge_dn_stripe[p*27 +: 27]),
                .dn_flags             (edge_dn_flags[p*4 +: 4]),
                .dn_aux               (edge_dn_aux[p*3 +: 3]),
                .up_gnt               (edge_up_gnt[p]),
                .up_gnt_kind          (edge_up_gnt_kind[p*2 +: 2]),
                .up_gnt_bank          (edge_up_gnt_bank[p*2 +: 2]),
                .failed_valid         (edge_failed_valid[p]),
                .failed_sub           (edge_failed_sub[p*3 +: 3]),
                .dn_ready_in          (edge_dn_ready[p]),
                .up_credit_data_in    (edge_up_credit_data[p]),
                .up_credit_merge_in   (edge_up_credit_merge[p]),
                .up_credit_rebuild_in (edge_up_credit_rebuild[p]),
                .up_req_in            (edge_up_req[p]),
                .up_req_kind_in       (edge_up_req_kind[p*2 +: 2]),
                .up_req_bank_in       (edge_up_req_bank[p*2 +: 2]),
                .up_valid_in          (edge_up_valid[p]),
                .up_kind_in           (edge_up_kind[p*2 +: 2]),
                .up_flit_in           (edge_up_flit[p*2 +: 2]),
                .up_data_in           (edge_up_data[p*128 +: 128]),
                .up_lock_in           (edge_up_lock[p*5 +: 5]),
                .up_stripe_in         (edge_up_stripe[p*27 +: 27]),
                .up_flags_in          (edge_up_flags[p*2 +: 2]),
                .up_target_in         (edge_up_target[p*3 +: 3]),
                .up_cmp_valid_in      (edge_up_cmp_valid[p]),
                .up_cmp_lock_in       (edge_up_cmp_lock[p*5 +: 5]),
                .up_cmp_code_in       (edge_up_cmp_code[p*2 +: 2]),
                .up_cmp_error_in      (edge_up_cmp_error[p]),
                .up_mdone_valid_in    (edge_up_mdone_valid[p]),
                .up_mdone_rec_in      (edge_up_mdone_rec[p*3 +: 3]),
                .up_mdone_error_in    (edge_up_mdone_error[p]),
                .dn_ready             (dn_ready[p]),
                .up_credit_data       (up_credit_data[p]),
                .up_credit_merge      (up_credit_merge[p]),
                .up_credit_rebuild    (up_credit_rebuild[p]),
                .up_req               (up_req[p]),
                .up_req_kind          (up_req_kind[p*2 +: 2]),
                .up_req_bank          (up_req_bank[p*2 +: 2]),
                .up_valid             (up_valid[p]),
                .up_kind              (up_kind[p*2 +: 2]),
                .up_flit              (up_flit[p*2 +: 2]),
                .up_data              (up_data[p*128 +: 128]),
                .up_lock              (up_lock[p*5 +: 5]),
                .up_stripe            (up_stripe[p*27 +: 27]),
                .up_flags             (up_flags[p*2 +: 2]),
                .up_target            (up_target[p*3 +: 3]),
                .up_cmp_valid         (up_cmp_valid[p]),
                .up_cmp_lock          (up_cmp_lock[p*5 +: 5]),
                .up_cmp_code          (up_cmp_code[p*2 +: 2]),
                .up_cmp_error         (up_cmp_error[p]),
                .up_mdone_valid       (up_mdone_valid[p]),
                .up_mdone_rec         (up_mdone_rec[p*3 +: 3]),
                .up_mdone_error       (up_mdone_error[p])
            );
        end
    endgenerate

    // scan: core chains 0 to 5 run through the partitions in order. Chains 6
    // to 11 are the top's own and are stitched after placement.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [5:0] top_scan_in = scan_in[11:6];
    /* verilator lint_on UNUSEDSIGNAL */
    wire [5:0] core_chain [0:8];

    assign core_chain[0] = scan_in[5:0];
    assign scan_out[5:0] = core_chain[8];
    assign scan_out[11:6] = 6'd0;

    // partition 0
    wire [`PLM_CH_SCAN-1:0] channel0_scan_out;

    plm_channel u_channel0 (
        .core_clk          (core_clk),
        .core_sync_rst_n   (partition_rst_n[0]),
        .cfg_channel_id    (3'd0),
        .cfg_failed_valid  (edge_failed_valid[0]),
        .cfg_failed_sub    (edge_failed_sub[2:0]),
        .dn_valid          (edge_dn_valid[0]),
        .dn_kind           (edge_dn_kind[2:0]),
        .dn_flit           (edge_dn_flit[1:0]),
        .dn_data           (edge_dn_data[127:0]),
        .dn_mask           (edge_dn_mask[15:0]),
        .dn_lock           (edge_dn_lock[4:0]),
        .dn_stripe         (edge_dn_stripe[26:0]),
        .dn_flags          (edge_dn_flags[3:0]),
        .dn_aux            (edge_dn_aux[2:0]),
        .dn_ready          (edge_dn_ready[0]),
        .up_credit_data    (edge_up_credit_data[0]),
        .up_credit_merge   (edge_up_credit_merge[0]),
        .up_credit_rebuild (edge_up_credit_rebuild[0]),
        .up_req            (edge_up_req[0]),
        .up_req_kind       (edge_up_req_kind[1:0]),
        .up_req_bank       (edge_up_req_bank[1:0]),
        .up_gnt            (edge_up_gnt[0]),
        .up_gnt_kind       (edge_up_gnt_kind[1:0]),
        .up_gnt_bank       (edge_up_gnt_bank[1:0]),
        .up_valid          (edge_up_valid[0]),
        .up_kind           (edge_up_kind[1:0]),
        .up_flit           (edge_up_flit[1:0]),
        .up_data           (edge_up_data[127:0]),
        .up_lock           (edge_up_lock[4:0]),
        .up_stripe         (edge_up_stripe[26:0]),
        .up_flags          (edge_up_flags[1:0]),
        .up_target         (edge_up_target[2:0]),
        .up_cmp_valid      (edge_up_cmp_valid[0]),
        .up_cmp_lock       (edge_up_cmp_lock[4:0]),
        .up_cmp_code       (edge_up_cmp_code[1:0]),
        .up_cmp_error      (edge_up_cmp_error[0]),
        .up_mdone_valid    (edge_up_mdone_valid[0]),
        .up_mdone_rec      (edge_up_mdone_rec[2:0]),
        .up_mdone_error    (edge_up_mdone_error[0]),
        .ch_clk            (ch0_clk),
        .ch_rst_n          (ch0_rst_n),
        .ch_req_valid      (ch0_req_valid),
        .ch_req_ready      (ch0_req_ready),
        .ch_req_write      (ch0_req_write),
        .ch_req_tag        (ch0_req_tag),
        .ch_req_addr       (ch0_req_addr),
        .ch_req_data       (ch0_req_data),
        .ch_req_mask       (ch0_req_mask),
        .ch_req_last       (ch0_req_last),
        .ch_rsp_valid      (ch0_rsp_valid),
        .ch_rsp_tag        (ch0_rsp_tag),
        .ch_rsp_data       (ch0_rsp_data),
        .ch_rsp_mask       (ch0_rsp_mask),
        .ch_rsp_last       (ch0_rsp_last),
        .scan_en           (scan_en),
        .scan_in           ({scan_in[13:12], core_chain[0]}),
        .scan_out          (channel0_scan_out)
    );

    assign core_chain[1] = channel0_scan_out[5:0];
    assign scan_out[13:12] = channel0_scan_out[7:6];

    // partition 1
    wire [`PLM_CH_SCAN-1:0] channel1_scan_out;

    plm_channel u_channel1 (
        .core_clk          (core_clk),
        .core_sync_rst_n   (partition_rst_n[1]),
        .cfg_channel_id    (3'd1),
        .cfg_failed_valid  (edge_failed_valid[1]),
        .cfg_failed_sub    (edge_failed_sub[5:3]),
        .dn_valid          (edge_dn_valid[1]),
        .dn_kind           (edge_dn_kind[5:3]),
        .dn_flit           (edge_dn_flit[3:2]),
        .dn_data           (edge_dn_data[255:128]),
        .dn_mask           (edge_dn_mask[31:16]),
        .dn_lock           (edge_dn_lock[9:5]),
        .dn_stripe         (edge_dn_stripe[53:27]),
        .dn_flags          (edge_dn_flags[7:4]),
        .dn_aux            (edge_dn_aux[5:3]),
        .dn_ready          (edge_dn_ready[1]),
        .up_credit_data    (edge_up_credit_data[1]),
        .up_credit_merge   (edge_up_credit_merge[1]),
        .up_credit_rebuild (edge_up_credit_rebuild[1]),
        .up_req            (edge_up_req[1]),
        .up_req_kind       (edge_up_req_kind[3:2]),
        .up_req_bank       (edge_up_req_bank[3:2]),
        .up_gnt            (edge_up_gnt[1]),
        .up_gnt_kind       (edge_up_gnt_kind[3:2]),
        .up_gnt_bank       (edge_up_gnt_bank[3:2]),
        .up_valid          (edge_up_valid[1]),
        .up_kind           (edge_up_kind[3:2]),
        .up_flit           (edge_up_flit[3:2]),
        .up_data           (edge_up_data[255:128]),
        .up_lock           (edge_up_lock[9:5]),
        .up_stripe         (edge_up_stripe[53:27]),
        .up_flags          (edge_up_flags[3:2]),
        .up_target         (edge_up_target[5:3]),
        .up_cmp_valid      (edge_up_cmp_valid[1]),
        .up_cmp_lock       (edge_up_cmp_lock[9:5]),
        .up_cmp_code       (edge_up_cmp_code[3:2]),
        .up_cmp_error      (edge_up_cmp_error[1]),
        .up_mdone_valid    (edge_up_mdone_valid[1]),
        .up_mdone_rec      (edge_up_mdone_rec[5:3]),
        .up_mdone_error    (edge_up_mdone_error[1]),
        .ch_clk            (ch1_clk),
        .ch_rst_n          (ch1_rst_n),
        .ch_req_valid      (ch1_req_valid),
        .ch_req_ready      (ch1_req_ready),
        .ch_req_write      (ch1_req_write),
        .ch_req_tag        (ch1_req_tag),
        .ch_req_addr       (ch1_req_addr),
        .ch_req_data       (ch1_req_data),
        .ch_req_mask       (ch1_req_mask),
        .ch_req_last       (ch1_req_last),
        .ch_rsp_valid      (ch1_rsp_valid),
        .ch_rsp_tag        (ch1_rsp_tag),
        .ch_rsp_data       (ch1_rsp_data),
        .ch_rsp_mask       (ch1_rsp_mask),
        .ch_rsp_last       (ch1_rsp_last),
        .scan_en           (scan_en),
        .scan_in           ({scan_in[15:14], core_chain[1]}),
        .scan_out          (channel1_scan_out)
    );

    assign core_chain[2] = channel1_scan_out[5:0];
    assign scan_out[15:14] = channel1_scan_out[7:6];

    // partition 2
    wire [`PLM_CH_SCAN-1:0] channel2_scan_out;

    plm_channel u_channel2 (
        .core_clk          (core_clk),
        .core_sync_rst_n   (partition_rst_n[2]),
        .cfg_channel_id    (3'd2),
        .cfg_failed_valid  (edge_failed_valid[2]),
        .cfg_failed_sub    (edge_failed_sub[8:6]),
        .dn_valid          (edge_dn_valid[2]),
        .dn_kind           (edge_dn_kind[8:6]),
        .dn_flit           (edge_dn_flit[5:4]),
        .dn_data           (edge_dn_data[383:256]),
        .dn_mask           (edge_dn_mask[47:32]),
        .dn_lock           (edge_dn_lock[14:10]),
        .dn_stripe         (edge_dn_stripe[80:54]),
        .dn_flags          (edge_dn_flags[11:8]),
        .dn_aux            (edge_dn_aux[8:6]),
        .dn_ready          (edge_dn_ready[2]),
        .up_credit_data    (edge_up_credit_data[2]),
        .up_credit_merge   (edge_up_credit_merge[2]),
        .up_credit_rebuild (edge_up_credit_rebuild[2]),
        .up_req            (edge_up_req[2]),
        .up_req_kind       (edge_up_req_kind[5:4]),
        .up_req_bank       (edge_up_req_bank[5:4]),
        .up_gnt            (edge_up_gnt[2]),
        .up_gnt_kind       (edge_up_gnt_kind[5:4]),
        .up_gnt_bank       (edge_up_gnt_bank[5:4]),
        .up_valid          (edge_up_valid[2]),
        .up_kind           (edge_up_kind[5:4]),
        .up_flit           (edge_up_flit[5:4]),
        .up_data           (edge_up_data[383:256]),
        .up_lock           (edge_up_lock[14:10]),
        .up_stripe         (edge_up_stripe[80:54]),
        .up_flags          (edge_up_flags[5:4]),
        .up_target         (edge_up_target[8:6]),
        .up_cmp_valid      (edge_up_cmp_valid[2]),
        .up_cmp_lock       (edge_up_cmp_lock[14:10]),
        .up_cmp_code       (edge_up_cmp_code[5:4]),
        .up_cmp_error      (edge_up_cmp_error[2]),
        .up_mdone_valid    (edge_up_mdone_valid[2]),
        .up_mdone_rec      (edge_up_mdone_rec[8:6]),
        .up_mdone_error    (edge_up_mdone_error[2]),
        .ch_clk            (ch2_clk),
        .ch_rst_n          (ch2_rst_n),
        .ch_req_valid      (ch2_req_valid),
        .ch_req_ready      (ch2_req_ready),
        .ch_req_write      (ch2_req_write),
        .ch_req_tag        (ch2_req_tag),
        .ch_req_addr       (ch2_req_addr),
        .ch_req_data       (ch2_req_data),
        .ch_req_mask       (ch2_req_mask),
        .ch_req_last       (ch2_req_last),
        .ch_rsp_valid      (ch2_rsp_valid),
        .ch_rsp_tag        (ch2_rsp_tag),
        .ch_rsp_data       (ch2_rsp_data),
        .ch_rsp_mask       (ch2_rsp_mask),
        .ch_rsp_last       (ch2_rsp_last),
        .scan_en           (scan_en),
        .scan_in           ({scan_in[17:16], core_chain[2]}),
        .scan_out          (channel2_scan_out)
    );

    assign core_chain[3] = channel2_scan_out[5:0];
    assign scan_out[17:16] = channel2_scan_out[7:6];

    // partition 3
    wire [`PLM_CH_SCAN-1:0] channel3_scan_out;

    plm_channel u_channel3 (
        .core_clk          (core_clk),
        .core_sync_rst_n   (partition_rst_n[3]),
        .cfg_channel_id    (3'd3),
        .cfg_failed_valid  (edge_failed_valid[3]),
        .cfg_failed_sub    (edge_failed_sub[11:9]),
        .dn_valid          (edge_dn_valid[3]),
        .dn_kind           (edge_dn_kind[11:9]),
        .dn_flit           (edge_dn_flit[7:6]),
        .dn_data           (edge_dn_data[511:384]),
        .dn_mask           (edge_dn_mask[63:48]),
        .dn_lock           (edge_dn_lock[19:15]),
        .dn_stripe         (edge_dn_stripe[107:81]),
        .dn_flags          (edge_dn_flags[15:12]),
        .dn_aux            (edge_dn_aux[11:9]),
        .dn_ready          (edge_dn_ready[3]),
        .up_credit_data    (edge_up_credit_data[3]),
        .up_credit_merge   (edge_up_credit_merge[3]),
        .up_credit_rebuild (edge_up_credit_rebuild[3]),
        .up_req            (edge_up_req[3]),
        .up_req_kind       (edge_up_req_kind[7:6]),
        .up_req_bank       (edge_up_req_bank[7:6]),
        .up_gnt            (edge_up_gnt[3]),
        .up_gnt_kind       (edge_up_gnt_kind[7:6]),
        .up_gnt_bank       (edge_up_gnt_bank[7:6]),
        .up_valid          (edge_up_valid[3]),
        .up_kind           (edge_up_kind[7:6]),
        .up_flit           (edge_up_flit[7:6]),
        .up_data           (edge_up_data[511:384]),
        .up_lock           (edge_up_lock[19:15]),
        .up_stripe         (edge_up_stripe[107:81]),
        .up_flags          (edge_up_flags[7:6]),
        .up_target         (edge_up_target[11:9]),
        .up_cmp_valid      (edge_up_cmp_valid[3]),
        .up_cmp_lock       (edge_up_cmp_lock[19:15]),
        .up_cmp_code       (edge_up_cmp_code[7:6]),
        .up_cmp_error      (edge_up_cmp_error[3]),
        .up_mdone_valid    (edge_up_mdone_valid[3]),
        .up_mdone_rec      (edge_up_mdone_rec[11:9]),
        .up_mdone_error    (edge_up_mdone_error[3]),
        .ch_clk            (ch3_clk),
        .ch_rst_n          (ch3_rst_n),
        .ch_req_valid      (ch3_req_valid),
        .ch_req_ready      (ch3_req_ready),
        .ch_req_write      (ch3_req_write),
        .ch_req_tag        (ch3_req_tag),
        .ch_req_addr       (ch3_req_addr),
        .ch_req_data       (ch3_req_data),
        .ch_req_mask       (ch3_req_mask),
        .ch_req_last       (ch3_req_last),
        .ch_rsp_valid      (ch3_rsp_valid),
        .ch_rsp_tag        (ch3_rsp_tag),
        .ch_rsp_data       (ch3_rsp_data),
        .ch_rsp_mask       (ch3_rsp_mask),
        .ch_rsp_last       (ch3_rsp_last),
        .scan_en           (scan_en),
        .scan_in           ({scan_in[19:18], core_chain[3]}),
        .scan_out          (channel3_scan_out)
    );

    assign core_chain[4] = channel3_scan_out[5:0];
    assign scan_out[19:18] = channel3_scan_out[7:6];

    // partition 4
    wire [`PLM_CH_SCAN-1:0] channel4_scan_out;

    plm_channel u_channel4 (
        .core_clk          (core_clk),
        .core_sync_rst_n   (partition_rst_n[4]),
        .cfg_channel_id    (3'd4),
        .cfg_failed_valid  (edge_failed_valid[4]),
        .cfg_failed_sub    (edge_failed_sub[14:12]),
        .dn_valid          (edge_dn_valid[4]),
        .dn_kind           (edge_dn_kind[14:12]),
        .dn_flit           (edge_dn_flit[9:8]),
        .dn_data           (edge_dn_data[639:512]),
        .dn_mask           (edge_dn_mask[79:64]),
        .dn_lock           (edge_dn_lock[24:20]),
        .dn_stripe         (edge_dn_stripe[134:108]),
        .dn_flags          (edge_dn_flags[19:16]),
        .dn_aux            (edge_dn_aux[14:12]),
        .dn_ready          (edge_dn_ready[4]),
        .up_credit_data    (edge_up_credit_data[4]),
        .up_credit_merge   (edge_up_credit_merge[4]),
        .up_credit_rebuild (edge_up_credit_rebuild[4]),
        .up_req            (edge_up_req[4]),
        .up_req_kind       (edge_up_req_kind[9:8]),
        .up_req_bank       (edge_up_req_bank[9:8]),
        .up_gnt            (edge_up_gnt[4]),
        .up_gnt_kind       (edge_up_gnt_kind[9:8]),
        .up_gnt_bank       (edge_up_gnt_bank[9:8]),
        .up_valid          (edge_up_valid[4]),
        .up_kind           (edge_up_kind[9:8]),
        .up_flit           (edge_up_flit[9:8]),
        .up_data           (edge_up_data[639:512]),
        .up_lock           (edge_up_lock[24:20]),
        .up_stripe         (edge_up_stripe[134:108]),
        .up_flags          (edge_up_flags[9:8]),
        .up_target         (edge_up_target[14:12]),
        .up_cmp_valid      (edge_up_cmp_valid[4]),
        .up_cmp_lock       (edge_up_cmp_lock[24:20]),
        .up_cmp_code       (edge_up_cmp_code[9:8]),
        .up_cmp_error      (edge_up_cmp_error[4]),
        .up_mdone_valid    (edge_up_mdone_valid[4]),
        .up_mdone_rec      (edge_up_mdone_rec[14:12]),
        .up_mdone_error    (edge_up_mdone_error[4]),
        .ch_clk            (ch4_clk),
        .ch_rst_n          (ch4_rst_n),
        .ch_req_valid      (ch4_req_valid),
        .ch_req_ready      (ch4_req_ready),
        .ch_req_write      (ch4_req_write),
        .ch_req_tag        (ch4_req_tag),
        .ch_req_addr       (ch4_req_addr),
        .ch_req_data       (ch4_req_data),
        .ch_req_mask       (ch4_req_mask),
        .ch_req_last       (ch4_req_last),
        .ch_rsp_valid      (ch4_rsp_valid),
        .ch_rsp_tag        (ch4_rsp_tag),
        .ch_rsp_data       (ch4_rsp_data),
        .ch_rsp_mask       (ch4_rsp_mask),
        .ch_rsp_last       (ch4_rsp_last),
        .scan_en           (scan_en),
        .scan_in           ({scan_in[21:20], core_chain[4]}),
        .scan_out          (channel4_scan_out)
    );

    assign core_chain[5] = channel4_scan_out[5:0];
    assign scan_out[21:20] = channel4_scan_out[7:6];

    // partition 5
    wire [`PLM_CH_SCAN-1:0] channel5_scan_out;

    plm_channel u_channel5 (
        .core_clk          (core_clk),
        .core_sync_rst_n   (partition_rst_n[5]),
        .cfg_channel_id    (3'd5),
        .cfg_failed_valid  (edge_failed_valid[5]),
        .cfg_failed_sub    (edge_failed_sub[17:15]),
        .dn_valid          (edge_dn_valid[5]),
        .dn_kind           (edge_dn_kind[17:15]),
        .dn_flit           (edge_dn_flit[11:10]),
        .dn_data           (edge_dn_data[767:640]),
        .dn_mask           (edge_dn_mask[95:80]),
        .dn_lock           (edge_dn_lock[29:25]),
        .dn_stripe         (edge_dn_stripe[161:135]),
        .dn_flags          (edge_dn_flags[23:20]),
        .dn_aux            (edge_dn_aux[17:15]),
        .dn_ready          (edge_dn_ready[5]),
        .up_credit_data    (edge_up_credit_data[5]),
        .up_credit_merge   (edge_up_credit_merge[5]),
        .up_credit_rebuild (edge_up_credit_rebuild[5]),
        .up_req            (edge_up_req[5]),
        .up_req_kind       (edge_up_req_kind[11:10]),
        .up_req_bank       (edge_up_req_bank[11:10]),
        .up_gnt            (edge_up_gnt[5]),
        .up_gnt_kind       (edge_up_gnt_kind[11:10]),
        .up_gnt_bank       (edge_up_gnt_bank[11:10]),
        .up_valid          (edge_up_valid[5]),
        .up_kind           (edge_up_kind[11:10]),
        .up_flit           (edge_up_flit[11:10]),
        .up_data           (edge_up_data[767:640]),
        .up_lock           (edge_up_lock[29:25]),
        .up_stripe         (edge_up_stripe[161:135]),
        .up_flags          (edge_up_flags[11:10]),
        .up_target         (edge_up_target[17:15]),
        .up_cmp_valid      (edge_up_cmp_valid[5]),
        .up_cmp_lock       (edge_up_cmp_lock[29:25]),
        .up_cmp_code       (edge_up_cmp_code[11:10]),
        .up_cmp_error      (edge_up_cmp_error[5]),
        .up_mdone_valid    (edge_up_mdone_valid[5]),
        .up_mdone_rec      (edge_up_mdone_rec[17:15]),
        .up_mdone_error    (edge_up_mdone_error[5]),
        .ch_clk            (ch5_clk),
        .ch_rst_n          (ch5_rst_n),
        .ch_req_valid      (ch5_req_valid),
        .ch_req_ready      (ch5_req_ready),
        .ch_req_write      (ch5_req_write),
        .ch_req_tag        (ch5_req_tag),
        .ch_req_addr       (ch5_req_addr),
        .ch_req_data       (ch5_req_data),
        .ch_req_mask       (ch5_req_mask),
        .ch_req_last       (ch5_req_last),
        .ch_rsp_valid      (ch5_rsp_valid),
        .ch_rsp_tag        (ch5_rsp_tag),
        .ch_rsp_data       (ch5_rsp_data),
        .ch_rsp_mask       (ch5_rsp_mask),
        .ch_rsp_last       (ch5_rsp_last),
        .scan_en           (scan_en),
        .scan_in           ({scan_in[23:22], core_chain[5]}),
        .scan_out          (channel5_scan_out)
    );

    assign core_chain[6] = channel5_scan_out[5:0];
    assign scan_out[23:22] = channel5_scan_out[7:6];

    // partition 6
    wire [`PLM_CH_SCAN-1:0] channel6_scan_out;

    plm_channel u_channel6 (
        .core_clk          (core_clk),
        .core_sync_rst_n   (partition_rst_n[6]),
        .cfg_channel_id    (3'd6),
        .cfg_failed_valid  (edge_failed_valid[6]),
        .cfg_failed_sub    (edge_failed_sub[20:18]),
        .dn_valid          (edge_dn_valid[6]),
        .dn_kind           (edge_dn_kind[20:18]),
        .dn_flit           (edge_dn_flit[13:12]),
        .dn_data           (edge_dn_data[895:768]),
        .dn_mask           (edge_dn_mask[111:96]),
        .dn_lock           (edge_dn_lock[34:30]),
        .dn_stripe         (edge_dn_stripe[188:162]),
        .dn_flags          (edge_dn_flags[27:24]),
        .dn_aux            (edge_dn_aux[20:18]),
        .dn_ready          (edge_dn_ready[6]),
        .up_credit_data    (edge_up_credit_data[6]),
        .up_credit_merge   (edge_up_credit_merge[6]),
        .up_credit_rebuild (edge_up_credit_rebuild[6]),
        .up_req            (edge_up_req[6]),
        .up_req_kind       (edge_up_req_kind[13:12]),
        .up_req_bank       (edge_up_req_bank[13:12]),
        .up_gnt            (edge_up_gnt[6]),
        .up_gnt_kind       (edge_up_gnt_kind[13:12]),
        .up_gnt_bank       (edge_up_gnt_bank[13:12]),
        .up_valid          (edge_up_valid[6]),
        .up_kind           (edge_up_kind[13:12]),
        .up_flit           (edge_up_flit[13:12]),
        .up_data           (edge_up_data[895:768]),
        .up_lock           (edge_up_lock[34:30]),
        .up_stripe         (edge_up_stripe[188:162]),
        .up_flags          (edge_up_flags[13:12]),
        .up_target         (edge_up_target[20:18]),
        .up_cmp_valid      (edge_up_cmp_valid[6]),
        .up_cmp_lock       (edge_up_cmp_lock[34:30]),
        .up_cmp_code       (edge_up_cmp_code[13:12]),
        .up_cmp_error      (edge_up_cmp_error[6]),
        .up_mdone_valid    (edge_up_mdone_valid[6]),
        .up_mdone_rec      (edge_up_mdone_rec[20:18]),
        .up_mdone_error    (edge_up_mdone_error[6]),
        .ch_clk            (ch6_clk),
        .ch_rst_n          (ch6_rst_n),
        .ch_req_valid      (ch6_req_valid),
        .ch_req_ready      (ch6_req_ready),
        .ch_req_write      (ch6_req_write),
        .ch_req_tag        (ch6_req_tag),
        .ch_req_addr       (ch6_req_addr),
        .ch_req_data       (ch6_req_data),
        .ch_req_mask       (ch6_req_mask),
        .ch_req_last       (ch6_req_last),
        .ch_rsp_valid      (ch6_rsp_valid),
        .ch_rsp_tag        (ch6_rsp_tag),
        .ch_rsp_data       (ch6_rsp_data),
        .ch_rsp_mask       (ch6_rsp_mask),
        .ch_rsp_last       (ch6_rsp_last),
        .scan_en           (scan_en),
        .scan_in           ({scan_in[25:24], core_chain[6]}),
        .scan_out          (channel6_scan_out)
    );

    assign core_chain[7] = channel6_scan_out[5:0];
    assign scan_out[25:24] = channel6_scan_out[7:6];

    // partition 7
    wire [`PLM_CH_SCAN-1:0] channel7_scan_out;

    plm_channel u_channel7 (
        .core_clk          (core_clk),
        .core_sync_rst_n   (partition_rst_n[7]),
        .cfg_channel_id    (3'd7),
        .cfg_failed_valid  (edge_failed_valid[7]),
        .cfg_failed_sub    (edge_failed_sub[23:21]),
        .dn_valid          (edge_dn_valid[7]),
        .dn_kind           (edge_dn_kind[23:21]),
        .dn_flit           (edge_dn_flit[15:14]),
        .dn_data           (edge_dn_data[1023:896]),
        .dn_mask           (edge_dn_mask[127:112]),
        .dn_lock           (edge_dn_lock[39:35]),
        .dn_stripe         (edge_dn_stripe[215:189]),
        .dn_flags          (edge_dn_flags[31:28]),
        .dn_aux            (edge_dn_aux[23:21]),
        .dn_ready          (edge_dn_ready[7]),
        .up_credit_data    (edge_up_credit_data[7]),
        .up_credit_merge   (edge_up_credit_merge[7]),
        .up_credit_rebuild (edge_up_credit_rebuild[7]),
        .up_req            (edge_up_req[7]),
        .up_req_kind       (edge_up_req_kind[15:14]),
        .up_req_bank       (edge_up_req_bank[15:14]),
        .up_gnt            (edge_up_gnt[7]),
        .up_gnt_kind       (edge_up_gnt_kind[15:14]),
        .up_gnt_bank       (edge_up_gnt_bank[15:14]),
        .up_valid          (edge_up_valid[7]),
        .up_kind           (edge_up_kind[15:14]),
        .up_flit           (edge_up_flit[15:14]),
        .up_data           (edge_up_data[1023:896]),
        .up_lock           (edge_up_lock[39:35]),
        .up_stripe         (edge_up_stripe[215:189]),
        .up_flags          (edge_up_flags[15:14]),
        .up_target         (edge_up_target[23:21]),
        .up_cmp_valid      (edge_up_cmp_valid[7]),
        .up_cmp_lock       (edge_up_cmp_lock[39:35]),
        .up_cmp_code       (edge_up_cmp_code[15:14]),
        .up_cmp_error      (edge_up_cmp_error[7]),
        .up_mdone_valid    (edge_up_mdone_valid[7]),
        .up_mdone_rec      (edge_up_mdone_rec[23:21]),
        .up_mdone_error    (edge_up_mdone_error[7]),
        .ch_clk            (ch7_clk),
        .ch_rst_n          (ch7_rst_n),
        .ch_req_valid      (ch7_req_valid),
        .ch_req_ready      (ch7_req_ready),
        .ch_req_write      (ch7_req_write),
        .ch_req_tag        (ch7_req_tag),
        .ch_req_addr       (ch7_req_addr),
        .ch_req_data       (ch7_req_data),
        .ch_req_mask       (ch7_req_mask),
        .ch_req_last       (ch7_req_last),
        .ch_rsp_valid      (ch7_rsp_valid),
        .ch_rsp_tag        (ch7_rsp_tag),
        .ch_rsp_data       (ch7_rsp_data),
        .ch_rsp_mask       (ch7_rsp_mask),
        .ch_rsp_last       (ch7_rsp_last),
        .scan_en           (scan_en),
        .scan_in           ({scan_in[27:26], core_chain[7]}),
        .scan_out          (channel7_scan_out)
    );

    assign core_chain[8] = channel7_scan_out[5:0];
    assign scan_out[27:26] = channel7_scan_out[7:6];

    // fabric port
    wire         head_valid;
    wire [1:0]   head_op;
    wire [29:0]  head_addr;
    wire [29:0]  head_next_addr;
    wire [7:0]   head_tag;
    wire [1:0]   head_pool;
    wire [3:0]   head_opcode;
    wire [4:0]   head_value;
    wire         head_home;
    wire         head_pop;
    wire         block_release;
    wire         pool_grant;
    wire [1:0]   pool_grant_index;
    wire [4:0]   pool_grant_lock;
    wire [3:0]   pool_grant_flags;
    wire         pool_grant_lend;
    wire [3:0]   pool_ready;
    wire [11:0]  pool_part;
    wire [19:0]  pool_lock;
    wire [107:0] pool_stripe;
    wire [15:0]  pool_flags;
    wire [3:0]   pool_lend;
    wire [7:0]   pool_flit;
    wire [511:0] pool_data;
    wire [63:0]  pool_mask;
    wire [3:0]   pool_start;
    wire         line_free;
    wire         line_free_index;
    wire         line_reserve;
    wire         line_reserve_index;
    wire         line_write;
    wire         line_write_index;
    wire [1:0]   line_write_flit;
    wire [127:0] line_write_data;
    wire         line_write_error;
    wire [4:0]   line_write_lock;
    wire [7:0]   line_write_tag;
    wire         port_response_free;
    wire         port_response;
    wire         port_response_status;
    wire [7:0]   port_response_tag;
    wire [63:0]  status;

    plm_fabric_port u_fabric_port (
        .clk                  (core_clk),
        .rst_n                (core_sync_rst_n),
        .scan_en              (scan_en),
        .fab_wr_valid         (fab_wr_valid),
        .fab_wr_ready         (fab_wr_ready),
        .fab_wr_op            (fab_wr_op),
        .fab_wr_addr          (fab_wr_addr),
        .fab_wr_data          (fab_wr_data),
        .fab_wr_mask          (fab_wr_mask),
        .fab_wr_tag           (fab_wr_tag),
        .fab_rd_valid         (fab_rd_valid),
        .fab_rd_ready         (fab_rd_ready),
        .fab_rd_data          (fab_rd_data),
        .fab_rd_tag           (fab_rd_tag),
        .fab_rd_last          (fab_rd_last),
        .fab_rd_error         (fab_rd_error),
        .head_valid           (head_valid),
        .head_op              (head_op),
        .head_addr            (head_addr),
        .head_next_addr       (head_next_addr),
        .head_tag             (head_tag),
        .head_pool            (head_pool),
        .head_opcode          (head_opcode),
        .head_value           (head_value),
        .head_home            (head_home),
        .head_pop             (head_pop),
        .block_release        (block_release),
        .pool_grant           (pool_grant),
        .pool_grant_index     (pool_grant_index),
        .pool_grant_lock      (pool_grant_lock),
        .pool_grant_flags     (pool_grant_flags),
        .pool_grant_lend      (pool_grant_lend),
        .pool_ready           (pool_ready),
        .pool_part            (pool_part),
        .pool_lock            (pool_lock),
        .pool_stripe          (pool_stripe),
        .pool_flags           (pool_flags),
        .pool_lend            (pool_lend),
        .pool_flit            (pool_flit),
        .pool_data            (pool_data),
        .pool_mask            (pool_mask),
        .pool_start           (pool_start),
        .line_free            (line_free),
        .line_free_index      (line_free_index),
        .line_reserve         (line_reserve),
        .line_reserve_index   (line_reserve_index),
        .line_write           (line_write),
        .line_write_index     (line_write_index),
        .line_write_flit      (line_write_flit),
        .line_write_data      (line_write_data),
        .line_write_error     (line_write_error),
        .line_write_tag       (line_write_tag),
        .port_response_free   (port_response_free),
        .port_response        (port_response),
        .port_response_status (port_response_status),
        .port_response_tag    (port_response_tag),
        .status               (status)
    );

    // link hub
    wire [7:0]   cmp_valid;
    wire [39:0]  cmp_lock;
    wire [15:0]  cmp_code;
    wire [7:0]   cmp_error;
    wire [7:0]   mdone_valid;
    wire [23:0]  mdone_rec;
    wire [7:0]   mdone_error;
    wire [7:0]   credit_data;
    wire [7:0]   credit_merge;
    wire [7:0]   credit_rebuild;
    wire [3:0]   bank_valid;
    wire [7:0]   bank_kind;
    wire [7:0]   bank_flit;
    wire [511:0] bank_data;
    wire [19:0]  bank_lock;
    wire [107:0] bank_stripe;
    wire [7:0]   bank_flags;
    wire [11:0]  bank_src;
    wire [11:0]  bank_target;
    wire [3:0]   bank_room;
    wire [3:0]   delta_grant;
    wire [7:0]   book;
    wire         fix_push;
    wire [26:0]  fix_stripe;
    wire [7:0]   command_load;
    wire [7:0]   command_rebuild;
    wire [4:0]   command_lock;
    wire [26:0]  command_stripe;
    wire [2:0]   command_target;
    wire [2:0]   command_partial;
    wire         command_recompute;

    plm_xbar_up u_xbar_up (
        .clk                  (core_clk),
        .rst_n                (core_sync_rst_n),
        .up_req               (up_req),
        .up_req_kind          (up_req_kind),
        .up_req_bank          (up_req_bank),
        .up_gnt               (up_gnt),
        .up_gnt_kind          (up_gnt_kind),
        .up_gnt_bank          (up_gnt_bank),
        .up_valid             (up_valid),
        .up_kind              (up_kind),
        .up_flit              (up_flit),
        .up_data              (up_data),
        .up_lock              (up_lock),
        .up_stripe            (up_stripe),
        .up_flags             (up_flags),
        .up_target            (up_target),
        .up_cmp_valid         (up_cmp_valid),
        .up_cmp_lock          (up_cmp_lock),
        .up_cmp_code          (up_cmp_code),
        .up_cmp_error         (up_cmp_error),
        .up_mdone_valid       (up_mdone_valid),
        .up_mdone_rec         (up_mdone_rec),
        .up_mdone_error       (up_mdone_error),
        .up_credit_data       (up_credit_data),
        .up_credit_merge      (up_credit_merge),
        .up_credit_rebuild    (up_credit_rebuild),
        .cmp_valid            (cmp_valid),
        .cmp_lock             (cmp_lock),
        .cmp_code             (cmp_code),
        .cmp_error            (cmp_error),
        .mdone_valid          (mdone_valid),
        .mdone_rec            (mdone_rec),
        .mdone_error          (mdone_error),
        .credit_data          (credit_data),
        .credit_merge         (credit_merge),
        .credit_rebuild       (credit_rebuild),
        .bank_valid           (bank_valid),
        .bank_kind            (bank_kind),
        .bank_flit            (bank_flit),
        .bank_data            (bank_data),
        .bank_lock            (bank_lock),
        .bank_stripe          (bank_stripe),
        .bank_flags           (bank_flags),
        .bank_src             (bank_src),
        .bank_target          (bank_target),
        .bank_room            (bank_room),
        .delta_grant          (delta_grant),
        .book                 (book),
        .contrib_set          (command_load & ~command_rebuild),
        .contrib_target_value (command_target),
        .line_free            (line_free),
        .line_free_index      (line_free_index),
        .line_reserve         (line_reserve),
        .line_reserve_index   (line_reserve_index),
        .line_write           (line_write),
        .line_write_index     (line_write_index),
        .line_write_flit      (line_write_flit),
        .line_write_data      (line_write_data),
        .line_write_error     (line_write_error),
        .line_write_lock      (line_write_lock),
        .fix_push             (fix_push),
        .fix_stripe           (fix_stripe)
    );

    // parity banks
    wire [31:0]  pass_target;
    wire [7:0]   pass_flit;
    wire [511:0] pass_data;
    wire [19:0]  pass_lock;
    wire [107:0] pass_stripe;
    wire [7:0]   pass_flags;
    wire [11:0]  pass_src;
    wire [3:0]   contrib_done;
    wire [19:0]  contrib_done_lock;
    wire [3:0]   merge_req;
    wire [11:0]  merge_part;
    wire [107:0] merge_stripe;
    wire [11:0]  merge_rec;
    wire [7:0]   merge_flit;
    wire [511:0] merge_data;
    wire [3:0]   merge_start;
    wire [1:0]   pin_valid;
    wire [53:0]  pin_stripe;
    wire [26:0]  query_stripe;
    wire [3:0]   query_hit;
    wire         flush_start;
    wire [3:0]   walk_busy;
    wire [3:0]   walk_quiet;
    wire         walk_hold;
    wire [3:0]   records_empty;

    genvar b;
    generate
        for (b = 0; b < 4; b = b + 1) begin : g_bank
            plm_parity_bank #(
                .BANK (b)
            ) u_bank (
                .clk               (core_clk),
                .rst_n             (core_sync_rst_n),
                .scan_en           (scan_en),
                .in_valid          (bank_valid[b]),
                .in_kind           (bank_kind[b*2 +: 2]),
                .in_flit           (bank_flit[b*2 +: 2]),
                .in_data           (bank_data[b*128 +: 128]),
                .in_lock           (bank_lock[b*5 +: 5]),
                .in_stripe         (bank_stripe[b*27 +: 27]),
                .in_flags          (bank_flags[b*2 +: 2]),
                .in_src            (bank_src[b*3 +: 3]),
                .in_target         (bank_target[b*3 +: 3]),
                .delta_grant       (delta_grant[b]),
                .room              (bank_room[b]),
                .pass_target       (pass_target[b*8 +: 8]),
                .pass_flit         (pass_flit[b*2 +: 2]),
                .pass_data         (pass_data[b*128 +: 128]),
                .pass_lock         (pass_lock[b*5 +: 5]),
                .pass_stripe       (pass_stripe[b*27 +: 27]),
                .pass_flags        (pass_flags[b*2 +: 2]),
                .pass_src          (pass_src[b*3 +: 3]),
                .contrib_done      (contrib_done[b]),
                .contrib_done_lock (contrib_done_lock[b*5 +: 5]),
                .merge_req         (merge_req[b]),
                .merge_part        (merge_part[b*3 +: 3]),
                .merge_stripe      (merge_stripe[b*27 +: 27]),
                .merge_rec         (merge_rec[b*3 +: 3]),
                .merge_flit        (merge_flit[b*2 +: 2]),
                .merge_data        (merge_data[b*128 +: 128]),
                .merge_start       (merge_start[b]),
                .mdone_low_valid   (mdone_valid[b]),
                .mdone_low_rec     (mdone_rec[b*3 +: 3]),
                .mdone_high_valid  (mdone_valid[b + 4]),
                .mdone_high_rec    (mdone_rec[(b + 4)*3 +: 3]),
                .failed_valid      (failed_valid),
                .failed_sub        (failed_sub),
                .pin_valid         (pin_valid),
                .pin_stripe        (pin_stripe),
                .query_stripe      (query_stripe),
                .query_hit         (query_hit[b]),
                .flush_start       (flush_start),
                .walk_hold         (walk_hold),
                .walk_quiet        (walk_quiet[b]),
                .flush_busy        (walk_busy[b]),
                .records_empty     (records_empty[b])
            );
        end
    endgenerate

    // down-link scheduling
    wire [7:0] take_data_credit;
    wire [7:0] take_rebuild_credit;
    wire [7:0] data_credit_ok;
    wire [7:0] rebuild_credit_ok;
    wire [7:0] partition_ready;
    wire       command_pending;

    plm_xbar_down u_xbar_down (
        .clk               (core_clk),
        .rst_n             (core_sync_rst_n),
        .dn_ready          (dn_ready),
        .dn_valid          (dn_valid),
        .dn_kind           (dn_kind),
        .dn_flit           (dn_flit),
        .dn_data           (dn_data),
        .dn_mask           (dn_mask),
        .dn_lock           (dn_lock),
        .dn_stripe         (dn_stripe),
        .dn_flags          (dn_flags),
        .dn_aux            (dn_aux),
        .credit_data       (credit_data),
        .credit_merge      (credit_merge),
        .credit_rebuild    (credit_rebuild),
        .take_data_credit  (take_data_credit),
        .take_rebuild_credit (take_rebuild_credit),
        .data_credit_ok    (data_credit_ok),
        .rebuild_credit_ok (rebuild_credit_ok),
        .partition_ready   (partition_ready),
        .command_pending   (command_pending),
        .command_load      (command_load),
        .command_rebuild   (command_rebuild),
        .command_lock      (command_lock),
        .command_stripe    (command_stripe),
        .command_target    (command_target),
        .command_partial   (command_partial),
        .command_recompute (command_recompute),
        .book              (book),
        .pass_target       (pass_target),
        .pass_flit         (pass_flit),
        .pass_data         (pass_data),
        .pass_lock         (pass_lock),
        .pass_stripe       (pass_stripe),
        .pass_flags        (pass_flags),
        .pass_src          (pass_src),
        .merge_req         (merge_req),
        .merge_part        (merge_part),
        .merge_stripe      (merge_stripe),
        .merge_rec         (merge_rec),
        .merge_flit        (merge_flit),
        .merge_data        (merge_data),
        .merge_start       (merge_start),
        .pool_ready        (pool_ready),
        .pool_part         (pool_part),
        .pool_lock         (pool_lock),
        .pool_stripe       (pool_stripe),
        .pool_flags        (pool_flags),
        .pool_lend         (pool_lend),
        .pool_flit         (pool_flit),
        .pool_data         (pool_data),
        .pool_mask         (pool_mask),
        .pool_start        (pool_start)
    );

    // sequencer
    wire       set_failed;
    wire       set_irq;
    wire       clear_errors;
    wire       flush_running;
    wire [5:0] locks_in_use;
    wire [7:0] old_line_event;
    wire [7:0] channel_event;
    wire [7:0] rebuild_event;
    wire       recompute_waiting;
    wire       parity_home_event;
    wire       request_event;

    plm_sequencer u_sequencer (
        .clk                  (core_clk),
        .rst_n                (core_sync_rst_n),
        .scan_en              (scan_en),
        .head_valid           (head_valid),
        .head_op              (head_op),
        .head_addr            (head_addr),
        .head_next_addr       (head_next_addr),
        .head_tag             (head_tag),
        .head_pool            (head_pool),
        .head_opcode          (head_opcode),
        .head_home            (head_home),
        .head_pop             (head_pop),
        .block_release        (block_release),
        .pool_grant           (pool_grant),
        .pool_grant_index     (pool_grant_index),
        .pool_grant_lock      (pool_grant_lock),
        .pool_grant_flags     (pool_grant_flags),
        .pool_grant_lend      (pool_grant_lend),
        .port_response_free   (port_response_free),
        .port_response        (port_response),
        .port_response_status (port_response_status),
        .port_response_tag    (port_response_tag),
        .fix_push             (fix_push),
        .fix_stripe           (fix_stripe),
        .recompute_waiting    (recompute_waiting),
        .command_pending      (command_pending),
        .data_credit_ok       (data_credit_ok),
        .rebuild_credit_ok    (rebuild_credit_ok),
        .partition_ready      (partition_ready),
        .take_data_credit     (take_data_credit),
        .take_rebuild_credit  (take_rebuild_credit),
        .command_load         (command_load),
        .command_rebuild      (command_rebuild),
        .command_lock         (command_lock),
        .command_stripe       (command_stripe),
        .command_target       (command_target),
        .command_partial      (command_partial),
        .command_recompute    (command_recompute),
        .cmp_valid            (cmp_valid),
        .cmp_lock             (cmp_lock),
        .cmp_code             (cmp_code),
        .cmp_error            (cmp_error),
        .contrib_valid        (contrib_done),
        .contrib_lock         (contrib_done_lock),
        .query_stripe         (query_stripe),
        .query_hit            (query_hit != 4'd0),
        .pin_valid            (pin_valid),
        .pin_stripe           (pin_stripe),
        .records_empty        (records_empty == 4'hf),
        .walk_busy            (walk_busy != 4'd0),
        .walk_quiet           (walk_quiet),
        .walk_hold            (walk_hold),
        .flush_start          (flush_start),
        .failed_valid         (failed_valid),
        .failed_sub           (failed_sub),
        .set_failed           (set_failed),
        .set_irq              (set_irq),
        .clear_errors         (clear_errors),
        .flush_running        (flush_running),
        .locks_in_use         (locks_in_use),
        .old_line_event       (old_line_event),
        .channel_event        (channel_event),
        .rebuild_event        (rebuild_event),
        .parity_home_event    (parity_home_event),
        .request_event        (request_event),
        .tag_lock             (line_write_lock),
        .tag_value            (line_write_tag)
    );

    // configuration and status
    plm_config_decoder u_config_decoder (
        .clk               (core_clk),
        .rst_n             (core_sync_rst_n),
        .set_failed        (set_failed),
        .set_irq           (set_irq),
        .clear_errors      (clear_errors),
        .value             (head_value),
        .parity_home_event (parity_home_event),
        .old_line_event    (old_line_event),
        .merge_event       (mdone_valid & mdone_error),
        .channel_event     (channel_event),
        .rebuild_event     (rebuild_event),
        .request_event     (request_event),
        .flush_running     (flush_running),
        .recompute_waiting (recompute_waiting),
        .locks_in_use      (locks_in_use),
        .failed_valid      (failed_valid),
        .failed_sub        (failed_sub),
        .status            (status),
        .error_irq         (fab_error_irq)
    );

endmodule
