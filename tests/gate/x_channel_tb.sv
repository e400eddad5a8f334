// Reset of the partition netlist from an unknown start, with every control output watched
`timescale 1ns/1ps

module x_channel_tb;

    // core_clk at 1.35 GHz, ch_clk at 800 MHz
    logic core_clk = 1'b0;
    logic ch_clk = 1'b0;
    always #0.370 core_clk = ~core_clk;
    initial begin
        #0.211;
        forever #0.625 ch_clk = ~ch_clk;
    end

    logic core_sync_rst_n = 1'b0;
    logic ch_rst_n = 1'b0;

    // control outputs
    // Valids, readies and credit pulses, as the interface specification gives
    // them. Every other output is data that its valid qualifies, or a scan
    // output, and may be unknown.
    localparam int CONTROLS = 9;
    localparam string NAMES [CONTROLS] = '{
        "dn_ready", "up_credit_data", "up_credit_merge", "up_credit_rebuild",
        "up_req", "up_valid", "up_cmp_valid", "up_mdone_valid", "ch_req_valid"
    };
    wire [CONTROLS-1:0] controls;

    plm_channel dut (
        .core_clk          (core_clk),
        .core_sync_rst_n   (core_sync_rst_n),
        .cfg_channel_id    (3'd0),
        .cfg_failed_valid  (1'b0),
        .cfg_failed_sub    (3'd0),
        .dn_valid          (1'b0),
        .dn_kind           (3'd0),
        .dn_flit           (2'd0),
        .dn_data           (128'd0),
        .dn_mask           (16'd0),
        .dn_lock           (5'd0),
        .dn_stripe         (27'd0),
        .dn_flags          (4'd0),
        .dn_aux            (3'd0),
        .dn_ready          (controls[0]),
        .up_credit_data    (controls[1]),
        .up_credit_merge   (controls[2]),
        .up_credit_rebuild (controls[3]),
        .up_req            (controls[4]),
        .up_req_kind       (),
        .up_req_bank       (),
        .up_gnt            (1'b0),
        .up_gnt_kind       (2'd0),
        .up_gnt_bank       (2'd0),
        .up_valid          (controls[5]),
        .up_kind           (),
        .up_flit           (),
        .up_data           (),
        .up_lock           (),
        .up_stripe         (),
        .up_flags          (),
        .up_target         (),
        .up_cmp_valid      (controls[6]),
        .up_cmp_lock       (),
        .up_cmp_code       (),
        .up_cmp_error      (),
        .up_mdone_valid    (controls[7]),
        .up_mdone_rec      (),
        .up_mdone_error    (),
        .ch_clk            (ch_clk),
        .ch_rst_n          (ch_rst_n),
        .ch_req_valid      (controls[8]),
        .ch_req_ready      (1'b1),
        .ch_req_write      (),
        .ch_req_tag        (),
        .ch_req_addr       (),
        .ch_req_data       (),
        .ch_req_mask       (),
        .ch_req_last       (),
        .ch_rsp_valid      (1'b0),
        .ch_rsp_tag        (3'd0),
        .ch_rsp_data       (256'd0),
        .ch_rsp_mask       (32'd0),
        .ch_rsp_last       (1'b0),
        .scan_en           (1'b0),
        .scan_in           (8'd0),
        .scan_out          ()
    );

    // watch
    // The core reset is synchronous at this level, and the channel reset
    // passes the partition's two-flop synchronizer, so each output is watched
    // from the fourth edge of its clock in reset.
    logic core_armed = 1'b0;
    logic ch_armed = 1'b0;

    x_watch #(.WIDTH(CONTROLS), .NAMES(NAMES)) watch (
        .clk     (core_clk),
        .armed   ({ch_armed, {CONTROLS - 1{core_armed}}}),
        .outputs (controls)
    );

    // Resets end at a falling edge, away from the edges that sample them.
    initial begin
        repeat (4) @(posedge ch_clk);
        ch_armed = 1'b1;
        repeat (12) @(posedge ch_clk);
        @(negedge ch_clk);
        ch_rst_n = 1'b1;
    end

    initial begin
        repeat (4) @(posedge core_clk);
        core_armed = 1'b1;
        repeat (16) @(posedge core_clk);
        @(negedge core_clk);
        core_sync_rst_n = 1'b1;
        repeat (300) @(posedge core_clk);
        watch.finish_run();
    end

endmodule
