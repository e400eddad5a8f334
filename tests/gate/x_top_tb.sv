// Reset of the top netlist and its partitions from an unknown start, with every control output watched
`timescale 1ns/1ps

`define CHANNEL_PORTS(n) \
    .ch``n``_clk       (ch_clk[n]), \
    .ch``n``_rst_n     (ch_rst_n[n]), \
    .ch``n``_req_valid (ch_req_valid[n]), \
    .ch``n``_req_ready (1'b1), \
    .ch``n``_req_write (), \
    .ch``n``_req_tag   (), \
    .ch``n``_req_addr  (), \
    .ch``n``_req_data  (), \
    .ch``n``_req_mask  (), \
    .ch``n``_req_last  (), \
    .ch``n``_rsp_valid (1'b0), \
    .ch``n``_rsp_tag   (3'd0), \
    .ch``n``_rsp_data  (256'd0), \
    .ch``n``_rsp_mask  (32'd0), \
    .ch``n``_rsp_last  (1'b0)

module x_top_tb;

    // core_clk at 1.35 GHz, each ch_clk at 800 MHz with a phase of its own
    logic       core_clk = 1'b0;
    logic [7:0] ch_clk = '0;
    always #0.370 core_clk = ~core_clk;
    for (genvar n = 0; n < 8; n++) begin : g_ch_clk
        initial begin
            #(0.083 * n + 0.05);
            forever #0.625 ch_clk[n] = ~ch_clk[n];
        end
    end

    logic       core_rst_n = 1'b0;
    logic [7:0] ch_rst_n = '0;

    // control outputs
    // Valids, readies and the error interrupt, as the interface specification
    // gives them. Every other output is data that its valid qualifies, or a
    // scan output, and may be unknown.
    localparam int CONTROLS = 11;
    localparam string NAMES [CONTROLS] = '{
        "fab_wr_ready", "fab_rd_valid", "fab_error_irq",
        "ch0_req_valid", "ch1_req_valid", "ch2_req_valid", "ch3_req_valid",
        "ch4_req_valid", "ch5_req_valid", "ch6_req_valid", "ch7_req_valid"
    };
    wire [CONTROLS-1:0] controls;
    wire [7:0]          ch_req_valid;
    assign controls[CONTROLS-1:3] = ch_req_valid;

    litija_plm dut (
        .core_clk      (core_clk),
        .core_rst_n    (core_rst_n),
        .fab_wr_valid  (1'b0),
        .fab_wr_ready  (controls[0]),
        .fab_wr_op     (2'd0),
        .fab_wr_addr   (30'd0),
        .fab_wr_data   (256'd0),
        .fab_wr_mask   (32'd0),
        .fab_wr_tag    (8'd0),
        .fab_rd_valid  (controls[1]),
        .fab_rd_ready  (1'b1),
        .fab_rd_data   (),
        .fab_rd_tag    (),
        .fab_rd_last   (),
        .fab_rd_error  (),
        .fab_error_irq (controls[2]),
        `CHANNEL_PORTS(0),
        `CHANNEL_PORTS(1),
        `CHANNEL_PORTS(2),
        `CHANNEL_PORTS(3),
        `CHANNEL_PORTS(4),
        `CHANNEL_PORTS(5),
        `CHANNEL_PORTS(6),
        `CHANNEL_PORTS(7),
        .scan_en       (1'b0),
        .scan_in       (28'd0),
        .scan_out      ()
    );

    // watch
    // The core domain is in reset from the third core_clk edge after
    // core_rst_n falls, and each channel side after its partition's two-flop
    // synchronizer, so each output is watched from the fifth edge of its
    // clock in reset.
    logic       core_armed = 1'b0;
    logic [7:0] ch_armed = '0;

    x_watch #(.WIDTH(CONTROLS), .NAMES(NAMES)) watch (
        .clk     (core_clk),
        .armed   ({ch_armed, {3{core_armed}}}),
        .outputs (controls)
    );

    // Channel resets end one after another, each at a falling edge, away
    // from the edges that sample them.
    for (genvar n = 0; n < 8; n++) begin : g_ch_reset
        initial begin
            repeat (5) @(posedge ch_clk[n]);
            ch_armed[n] = 1'b1;
            repeat (10 + n) @(posedge ch_clk[n]);
            @(negedge ch_clk[n]);
            ch_rst_n[n] = 1'b1;
        end
    end

    initial begin
        repeat (5) @(posedge core_clk);
        core_armed = 1'b1;
        repeat (20) @(posedge core_clk);
        @(negedge core_clk);
        core_rst_n = 1'b1;
        repeat (300) @(posedge core_clk);
        watch.finish_run();
    end

endmodule
