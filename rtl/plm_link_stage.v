`include "plm_defines.vh"

// Repeater registers on one partition's links, both directions, and the
// partition's own last core reset register

module plm_link_stage (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    // core reset toward the partition
    input  wire         reset_stage_n,
    output reg          partition_rst_n,

    // toward the partition
    input  wire         dn_valid_in,
    input  wire [2:0]   dn_kind_in,
    input  wire [1:0]   dn_flit_in,
    input  wire [127:0] dn_data_in,
    input  wire [15:0]  dn_mask_in,
    input  wire [4:0]   dn_lock_in,
    input  wire [26:0]  dn_stripe_in,
    input  wire [3:0]   dn_flags_in,
    input  wire [2:0]   dn_aux_in,
    input  wire         up_gnt_in,
    input  wire [1:0]   up_gnt_kind_in,
    input  wire [1:0]   up_gnt_bank_in,
    input  wire         failed_valid_in,
    input  wire [2:0]   failed_sub_in,
    output reg          dn_valid,
    output reg  [2:0]   dn_kind,
    output reg  [1:0]   dn_flit,
    output reg  [127:0] dn_data,
    output reg  [15:0]  dn_mask,
    output reg  [4:0]   dn_lock,
    output reg  [26:0]  dn_stripe,
    output reg  [3:0]   dn_flags,
    output reg  [2:0]   dn_aux,
    output reg          up_gnt,
    output reg  [1:0]   up_gnt_kind,
    output reg  [1:0]   up_gnt_bank,
    output reg          failed_valid,
    output reg  [2:0]   failed_sub,

    // from the partition
    input  wire         dn_ready_in,
    input  wire         up_credit_data_in,
    input  wire         up_credit_merge_in,
    input  wire         up_credit_rebuild_in,
    input  wire         up_req_in,
    input  wire [1:0]   up_req_kind_in,
    input  wire [1:0]   up_req_bank_in,
    input  wire         up_valid_in,
    input  wire [1:0]   up_kind_in,
    input  wire [1:0]   up_flit_in,
    input  wire [127:0] up_data_in,
    input  wire [4:0]   up_lock_in,
    input  wire [26:0]  up_stripe_in,
    input  wire [1:0]   up_flags_in,
    input  wire [2:0]   up_target_in,
    input  wire         up_cmp_valid_in,
    input  wire [4:0]   up_cmp_lock_in,
    input  wire [1:0]   up_cmp_code_in,
    input  wire         up_cmp_error_in,
    input  wire         up_mdone_valid_in,
    input  wire [2:0]   up_mdone_rec_in,
    input  wire         up_mdone_error_in,
    output reg          dn_ready,
    output reg          up_credit_data,
    output reg          up_credit_merge,
    output reg          up_credit_rebuild,
    output reg          up_req,
    output reg  [1:0]   up_req_kind,
    output reg  [1:0]   up_req_bank,
    output reg          up_valid,
    output reg  [1:0]   up_kind,
    output reg  [1:0]   up_flit,
    output reg  [127:0] up_data,
    output reg  [4:0]   up_lock,
    output reg  [26:0]  up_stripe,
    output reg  [1:0]   up_flags,
    output reg  [2:0]   up_target,
    output reg          up_cmp_valid,
    output reg  [4:0]   up_cmp_lock,
    output reg  [1:0]   up_cmp_code,
    output reg          up_cmp_error,
    output reg          up_mdone_valid,
    output reg  [2:0]   up_mdone_rec,
    output reg          up_mdone_error
);

    always @(posedge clk) begin
        partition_rst_n <= reset_stage_n;
    end

    // pulses and valid bits
    always @(posedge clk) begin
        if (!rst_n) begin
            dn_valid <= 1'b0;
            up_gnt <= 1'b0;
            failed_valid <= 1'b0;
            dn_ready <= 1'b0;
            up_credit_data <= 1'b0;
            up_credit_merge <= 1'b0;
            up_credit_rebuild <= 1'b0;
            up_req <= 1'b0;
            up_valid <= 1'b0;
            up_cmp_valid <= 1'b0;
            up_mdone_valid <= 1'b0;
        end else begin
            dn_valid <= dn_valid_in;
            up_gnt <= up_gnt_in;
            failed_valid <= failed_valid_in;
            dn_ready <= dn_ready_in;
            up_credit_data <= up_credit_data_in;
            up_credit_merge <= up_credit_merge_in;
            up_credit_rebuild <= up_credit_rebuild_in;
            up_req <= up_req_in;
            up_valid <= up_valid_in;
            up_cmp_valid <= up_cmp_valid_in;
            up_mdone_valid <= up_mdone_valid_in;
        end
    end

    // narrow fields
    always @(posedge clk) begin
        up_gnt_kind <= up_gnt_kind_in;
        up_gnt_bank <= up_gnt_bank_in;
        failed_sub <= failed_sub_in;
        up_req_kind <= up_req_kind_in;
        up_req_bank <= up_req_bank_in;
        up_cmp_lock <= up_cmp_lock_in;
        up_cmp_code <= up_cmp_code_in;
        up_cmp_error <= up_cmp_error_in;
        up_mdone_rec <= up_mdone_rec_in;
        up_mdone_error <= up_mdone_error_in;
    end

    // Flits are taken only with their valid, so the wide fields hold still
    // between lines and the partition sees them only with dn_valid.
    wire down_clk;
    wire up_clk;

    plm_clock_gate u_down_gate (
        .clk         (clk),
        .enable      (dn_valid_in),
        .test_enable (scan_en),
        .gated_clk   (down_clk)
    );

    plm_clock_gate u_up_gate (
        .clk         (clk),
        .enable      (up_valid_in),
        .test_enable (scan_en),
        .gated_clk   (up_clk)
    );

    always @(posedge down_clk) begin
        dn_kind <= dn_kind_in;
        dn_flit <= dn_flit_in;
        dn_data <= dn_data_in;
        dn_mask <= dn_mask_in;
        dn_lock <= dn_lock_in;
        dn_stripe <= dn_stripe_in;
        dn_flags <= dn_flags_in;
        dn_aux <= dn_aux_in;
    end

    always @(posedge up_clk) begin
        up_kind <= up_kind_in;
        up_flit <= up_flit_in;
        up_data <= up_data_in;
        up_lock <= up_lock_in;
        up_stripe <= up_stripe_in;
        up_flags <= up_flags_in;
        up_target <= up_target_in;
    end

endmodule
