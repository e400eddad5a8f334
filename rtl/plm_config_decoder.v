`include "plm_defines.vh"

// Configuration and status registers, error counters and the error interrupt

module plm_config_decoder (
    input  wire        clk,
    input  wire        rst_n,

    // packet effects
    input  wire        set_failed,
    input  wire        set_irq,
    input  wire        clear_errors,
    input  wire [4:0]  value,

    // error events
    input  wire        parity_home_event,
    input  wire [7:0]  old_line_event,
    input  wire [7:0]  merge_event,
    input  wire [7:0]  channel_event,
    input  wire [7:0]  rebuild_event,
    input  wire        request_event,

    // state for the status word
    input  wire        flush_running,
    input  wire        recompute_waiting,
    input  wire [5:0]  locks_in_use,

    output reg         failed_valid,
    output reg  [2:0]  failed_sub,
    output wire [63:0] status,
    output reg         error_irq
);

    reg       irq_enable;
    reg [7:0] err_parity_home;
    reg [7:0] err_old_line;
    reg [7:0] err_merge;
    reg [7:0] err_channel;
    reg [7:0] err_rebuild;
    reg [7:0] err_request;

    // value bits: failed valid [4], failed subchannel [3:1], irq enable [0]
    always @(posedge clk) begin
        if (!rst_n) begin
            failed_valid <= 1'b0;
            failed_sub <= 3'd0;
            irq_enable <= 1'b1;
        end else begin
            if (set_failed) begin
                failed_valid <= value[4];
                failed_sub <= value[3:1];
            end
            if (set_irq) begin
                irq_enable <= value[0];
            end
        end
    end

    // saturating counters
    function [7:0] bump;
        input [7:0] count;
        input [3:0] events;
        reg   [8:0] sum;
        begin
            sum = {1'b0, count} + {5'd0, events};
            bump = sum[8] ? 8'd255 : sum[7:0];
        end
    endfunction

    function [3:0] ones;
        input [8:0] bits;
        integer k;
        begin
            ones = 4'd0;
            for (k = 0; k < 9; k = k + 1) begin
                ones = ones + {3'd0, bits[k]};
            end
        end
    endfunction

    // Completion events are registered once before they are counted. Events
    // of the port's requests come as the request leaves the head of the queue
    // and are counted at once, so a status beat right behind it sees them and
    // a CLEAR_ERRORS ahead of it does not clear them.
    reg [7:0] old_line_q;
    reg [7:0] merge_q;
    reg [7:0] channel_q;
    reg [7:0] rebuild_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            old_line_q <= 8'd0;
            merge_q <= 8'd0;
            channel_q <= 8'd0;
            rebuild_q <= 8'd0;
        end else begin
            old_line_q <= old_line_event;
            merge_q <= merge_event;
            channel_q <= channel_event;
            rebuild_q <= rebuild_event;
        end
    end

    always @(posedge clk) begin
        if (!rst_n || clear_errors) begin
            err_parity_home <= 8'd0;
            err_old_line <= 8'd0;
            err_merge <= 8'd0;
            err_channel <= 8'd0;
            err_rebuild <= 8'd0;
            err_request <= 8'd0;
        end else begin
            err_parity_home <= bump(err_parity_home, {3'd0, parity_home_event});
            err_old_line <= bump(err_old_line, ones({1'b0, old_line_q}));
            err_merge <= bump(err_merge, ones({1'b0, merge_q}));
            err_channel <= bump(err_channel, ones({1'b0, channel_q}));
            err_rebuild <= bump(err_rebuild, ones({1'b0, rebuild_q}));
            err_request <= bump(err_request, {3'd0, request_event});
        end
    end

    wire any_error = err_parity_home != 8'd0 || err_old_line != 8'd0 || err_merge != 8'd0
                     || err_channel != 8'd0 || err_rebuild != 8'd0 || err_request != 8'd0;

    always @(posedge clk) begin
        if (!rst_n) begin
            error_irq <= 1'b0;
        end else begin
            error_irq <= any_error && irq_enable;
        end
    end

    assign status = {err_request, err_rebuild, err_channel, err_merge, err_old_line, err_parity_home,
                     3'd0, recompute_waiting, locks_in_use, flush_running, irq_enable, failed_valid, failed_sub};

endmodule
