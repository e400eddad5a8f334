`include "plm_defines.vh"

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

endmodule
