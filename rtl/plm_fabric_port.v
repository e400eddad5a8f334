`include "plm_defines.vh"

// Fabric ports. Every beat is taken into the ingress register, a line write's
// two beats are gathered in a pool line until it has gone down to its
// partition, and each request's first beat queues for the lookup. Responses
// wait in lines of their own and leave in the order they became complete.

module plm_fabric_port (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    // write port
    input  wire         fab_wr_valid,
    output reg          fab_wr_ready,
    input  wire [1:0]   fab_wr_op,
    input  wire [29:0]  fab_wr_addr,
    input  wire [255:0] fab_wr_data,
    input  wire [31:0]  fab_wr_mask,
    input  wire [7:0]   fab_wr_tag,

    // read-response port
    output reg          fab_rd_valid,
    input  wire         fab_rd_ready,
    output reg  [255:0] fab_rd_data,
    output reg  [7:0]   fab_rd_tag,
    output reg          fab_rd_last,
    output reg          fab_rd_error,

    // requests to the sequencer
    output wire         head_valid,
    output wire [1:0]   head_op,
    output wire [29:0]  head_addr,
    output wire [7:0]   head_tag,
    output wire [1:0]   head_pool,
    output wire [3:0]   head_opcode,
    output wire [4:0]   head_value,
    input  wire         head_pop,
    input  wire         block_release,
    output reg          parity_home_event,
    output reg          request_event,

    // write lines
    input  wire         pool_grant,
    input  wire [1:0]   pool_grant_index,
    input  wire [4:0]   pool_grant_lock,
    input  wire [3:0]   pool_grant_flags,
    output wire [3:0]   pool_ready,
    output wire [11:0]  pool_part,
    output wire [19:0]  pool_lock,
    output wire [107:0] pool_stripe,
    output wire [15:0]  pool_flags,
    output wire [7:0]   pool_flit,
    output wire [511:0] pool_data,
    output wire [63:0]  pool_mask,
    input  wire [3:0]   pool_start,

    // rebuilt lines from the hub
    output wire         line_free,
    output wire         line_free_index,
    input  wire         line_reserve,
    input  wire         line_write,
    input  wire         line_write_index,
    input  wire [1:0]   line_write_flit,
    input  wire [127:0] line_write_data,
    input  wire         line_write_error,
    input  wire [7:0]   line_write_tag,

    // responses made by the sequencer
    output wire         port_response_free,
    input  wire         port_response,
    input  wire         port_response_status,
    input  wire [7:0]   port_response_tag,
    input  wire [63:0]  status
);

    integer i;

    // Requests wait for their lookup in an ingress buffer of two beats, kept
    // as two header slots and a count of the beats they hold. A line's data
    // goes from the ingress register into its pool line whatever its header
    // does, so the buffer's beats are only counted, not stored twice.
    reg         in_valid;
    reg         in_second;
    reg         in_real;
    reg [1:0]   in_op;
    reg [29:0]  in_addr;
    reg [255:0] in_data;
    reg [31:0]  in_mask;
    reg         expect_second;
    reg         second_real;
    reg         block;

    wire taking = fab_wr_valid && fab_wr_ready;
    wire taking_first = taking && !expect_second;
    wire taking_second = taking && expect_second;
    wire port_parity_home = fab_wr_addr[2:0] == fab_wr_addr[5:3];
    wire taking_line = taking_first && fab_wr_op == 2'd0;
    wire taking_real_line = taking_line && !port_parity_home;
    wire taking_request = taking_first && (taking_real_line || fab_wr_op == 2'd1 || fab_wr_op == 2'd2);

    always @(posedge clk) begin
        if (!rst_n) begin
            in_valid <= 1'b0;
            expect_second <= 1'b0;
            second_real <= 1'b0;
        end else begin
            in_valid <= taking;
            if (taking) begin
                expect_second <= taking_line;
                second_real <= taking_real_line;
            end
        end
    end

    // The ingress register stays on the free clock, because its load follows
    // fab_wr_valid in the same cycle. Behind a clock gate such a load races a
    // testbench that drives the port on the clock edge.
    always @(posedge clk) begin
        if (taking) begin
            in_second <= expect_second;
            in_real <= expect_second ? second_real : taking_real_line;
            in_op <= fab_wr_op;
            in_addr <= fab_wr_addr;
            in_data <= fab_wr_data;
            in_mask <= fab_wr_mask;
        end
    end

    wire in_first = in_valid && !in_second;
    wire in_line = in_first && in_real;

    always @(posedge clk) begin
        if (!rst_n) begin
            parity_home_event <= 1'b0;
            request_event <= 1'b0;
        end else begin
            parity_home_event <= in_first && in_op == 2'd0 && !in_real;
            request_event <= in_first && in_op == 2'd3;
        end
    end

    // header slots
    reg [1:0]  slot_valid;
    reg [1:0]  slot_second;
    reg [1:0]  slot_op [0:1];
    reg [29:0] slot_addr [0:1];
    reg [7:0]  slot_tag [0:1];
    reg [1:0]  slot_pool [0:1];
    reg [3:0]  slot_opcode [0:1];
    reg [4:0]  slot_value [0:1];
    reg        read_slot;
    reg        write_slot;
    reg        line_slot;
    wire [1:0] alloc_index;

    wire second_counts = taking_second && second_real && slot_valid[line_slot]
                         && !(head_pop && read_slot == line_slot);

    always @(posedge clk) begin
        if (!rst_n) begin
            slot_valid <= 2'b00;
            slot_second <= 2'b00;
            read_slot <= 1'b0;
            write_slot <= 1'b0;
        end else begin
            if (head_pop) begin
                slot_valid[read_slot] <= 1'b0;
                slot_second[read_slot] <= 1'b0;
                read_slot <= !read_slot;
            end
            if (taking_request) begin
                slot_valid[write_slot] <= 1'b1;
                slot_second[write_slot] <= 1'b0;
                write_slot <= !write_slot;
            end
            if (second_counts) begin
                slot_second[line_slot] <= 1'b1;
            end
        end
    end

    always @(posedge clk) begin
        if (taking_request) begin
            slot_op[write_slot] <= fab_wr_op;
            slot_addr[write_slot] <= fab_wr_addr;
            slot_tag[write_slot] <= fab_wr_tag;
            slot_pool[write_slot] <= alloc_index;
            slot_opcode[write_slot] <= fab_wr_data[3:0];
            slot_value[write_slot] <= {fab_wr_data[8], fab_wr_data[6:4], fab_wr_data[16]};
        end
        if (taking_real_line) begin
            line_slot <= write_slot;
        end
    end

    assign head_valid = slot_valid[read_slot];
    assign head_op = slot_op[read_slot];
    assign head_addr = slot_addr[read_slot];
    assign head_tag = slot_tag[read_slot];
    assign head_pool = slot_pool[read_slot];
    assign head_opcode = slot_opcode[read_slot];
    assign head_value = slot_value[read_slot];

    // write line pool
    reg [3:0]   entry_used;
    reg [3:0]   entry_full;
    reg [3:0]   entry_granted;
    reg [3:0]   entry_sending;
    reg [1:0]   entry_flit [0:3];
    reg [4:0]   entry_lock [0:3];
    reg [3:0]   entry_flags [0:3];
    reg [1:0]   fill_index;
    reg [1:0]   lowest_free;
    reg [2:0]   free_count;

    always @(*) begin
        lowest_free = 2'd0;
        free_count = 3'd0;
        for (i = 3; i >= 0; i = i - 1) begin
            if (!entry_used[i]) begin
                lowest_free = i[1:0];
                free_count = free_count + 3'd1;
            end
        end
    end

    assign alloc_index = lowest_free;

    always @(posedge clk) begin
        if (taking_real_line) begin
            fill_index <= alloc_index;
        end
    end

    wire in_fill = in_valid && in_second && in_real;

    always @(posedge clk) begin
        for (i = 0; i < 4; i = i + 1) begin
            if (!rst_n) begin
                entry_used[i] <= 1'b0;
                entry_full[i] <= 1'b0;
                entry_granted[i] <= 1'b0;
                entry_sending[i] <= 1'b0;
                entry_flit[i] <= 2'd0;
            end else if (taking_real_line && alloc_index == i[1:0]) begin
                entry_used[i] <= 1'b1;
                entry_full[i] <= 1'b0;
                entry_granted[i] <= 1'b0;
                entry_sending[i] <= 1'b0;
                entry_flit[i] <= 2'd0;
            end else begin
                if (in_fill && fill_index == i[1:0]) begin
                    entry_full[i] <= 1'b1;
                end
                if (pool_grant && pool_grant_index == i[1:0]) begin
                    entry_granted[i] <= 1'b1;
                end
                if (pool_start[i]) begin
                    entry_sending[i] <= 1'b1;
                    entry_flit[i] <= 2'd1;
                end else if (entry_sending[i]) begin
                    entry_flit[i] <= entry_flit[i] + 2'd1;
                    if (entry_flit[i] == 2'd3) begin
                        entry_used[i] <= 1'b0;
                        entry_sending[i] <= 1'b0;
                    end
                end
            end
        end
    end

    always @(posedge clk) begin
        for (i = 0; i < 4; i = i + 1) begin
            if (pool_grant && pool_grant_index == i[1:0]) begin
                entry_lock[i] <= pool_grant_lock;
                entry_flags[i] <= pool_grant_flags;
            end
        end
    end

    // Each entry holds its line in two halves, written by the two beats.
    genvar e;
    generate
        for (e = 0; e < 4; e = e + 1) begin : g_pool
            localparam [1:0] INDEX = e;
            wire        low_clk;
            wire        high_clk;
            reg [2:0]   part;
            reg [26:0]  stripe;
            reg [255:0] low_data;
            reg [31:0]  low_mask;
            reg [255:0] high_data;
            reg [31:0]  high_mask;

            plm_clock_gate u_low_gate (
                .clk         (clk),
                .enable      (in_line && fill_index == INDEX),
                .test_enable (scan_en),
                .gated_clk   (low_clk)
            );

            plm_clock_gate u_high_gate (
                .clk         (clk),
                .enable      (in_fill && fill_index == INDEX),
                .test_enable (scan_en),
                .gated_clk   (high_clk)
            );

            always @(posedge low_clk) begin
                part <= in_addr[2:0];
                stripe <= in_addr[29:3];
                low_data <= in_data;
                low_mask <= in_mask;
            end

            always @(posedge high_clk) begin
                high_data <= in_data;
                high_mask <= in_mask;
            end

            wire [1:0]   flit = entry_sending[e] ? entry_flit[e] : 2'd0;
            wire [255:0] half_data = flit[1] ? high_data : low_data;
            wire [31:0]  half_mask = flit[1] ? high_mask : low_mask;

            assign pool_ready[e] = entry_used[e] && entry_full[e] && entry_granted[e] && !entry_sending[e];
            assign pool_part[e*3 +: 3] = part;
            assign pool_lock[e*5 +: 5] = entry_lock[e];
            assign pool_stripe[e*27 +: 27] = stripe;
            assign pool_flags[e*4 +: 4] = entry_flags[e];
            assign pool_flit[e*2 +: 2] = flit;
            assign pool_data[e*128 +: 128] = flit[0] ? half_data[255:128] : half_data[127:0];
            assign pool_mask[e*16 +: 16] = flit[0] ? half_mask[31:16] : half_mask[15:0];
        end
    endgenerate

    // write-port ready: room in the ingress buffer after this cycle, and a pool
    // line for a line write's first beat
    wire [1:0] beats = {1'b0, slot_valid[0]} + {1'b0, slot_valid[1]}
                       + {1'b0, slot_second[0]} + {1'b0, slot_second[1]};
    wire [1:0] beats_leaving = head_pop ? {1'b0, slot_valid[read_slot]} + {1'b0, slot_second[read_slot]} : 2'd0;
    wire [2:0] beats_next = {1'b0, beats} - {1'b0, beats_leaving} + {2'd0, taking_request} + {2'd0, second_counts};
    wire       blocking_packet = taking_first && fab_wr_op == 2'd2 && (fab_wr_data[3:0] == 4'd1 || fab_wr_data[3:0] == 4'd2);
    wire       block_next = block ? !block_release : blocking_packet;
    wire       second_next = taking ? taking_line : expect_second;
    wire       pool_room = free_count > {2'd0, taking_real_line};

    always @(posedge clk) begin
        if (!rst_n) begin
            block <= 1'b0;
            fab_wr_ready <= 1'b0;
        end else begin
            block <= block_next;
            fab_wr_ready <= !block_next && beats_next < 3'd2 && (second_next || pool_room);
        end
    end

    // response lines
    reg [1:0]   line_state [0:1];
    wire [511:0] line_data [0:1];
    reg [7:0]   line_tag [0:1];
    reg [1:0]   line_error;
    reg         free_line;
    reg         free_line_any;

    localparam LINE_FREE     = 2'd0;
    localparam LINE_RESERVED = 2'd1;
    localparam LINE_FULL     = 2'd2;

    always @(*) begin
        free_line = 1'b0;
        free_line_any = 1'b0;
        for (i = 1; i >= 0; i = i - 1) begin
            if (line_state[i] == LINE_FREE) begin
                free_line = i[0];
                free_line_any = 1'b1;
            end
        end
    end

    assign line_free = free_line_any;
    assign line_free_index = free_line;

    wire line_complete = line_write && line_write_flit == 2'd3;

    // port response line
    reg        port_valid;
    reg        port_status;
    reg [7:0]  port_tag;
    reg [63:0] port_word;

    assign port_response_free = !port_valid;

    // order of completion, the port response as id 2
    reg [1:0] order [0:2];
    reg [1:0] order_count;
    wire      order_pop;
    wire [1:0] order_base = order_pop ? order_count - 2'd1 : order_count;

    always @(posedge clk) begin
        if (!rst_n) begin
            order_count <= 2'd0;
        end else begin
            order_count <= order_count + {1'b0, line_complete} + {1'b0, port_response} - {1'b0, order_pop};
        end
    end

    always @(posedge clk) begin
        if (order_pop) begin
            order[0] <= order[1];
            order[1] <= order[2];
        end
        if (line_complete) begin
            order[order_base] <= {1'b0, line_write_index};
        end
        if (port_response) begin
            order[order_base + {1'b0, line_complete}] <= 2'd2;
        end
    end

    // output register
    reg        out_beat;
    wire [1:0] head_id = order[0];
    wire       head_port = head_id[1];
    wire       head_any = order_count != 2'd0;
    wire       head_single = head_port && port_status;
    wire       advance = !fab_rd_valid || fab_rd_ready;
    wire       load = advance && head_any;
    wire       last_beat = head_single || out_beat;

    assign order_pop = load && last_beat;

    wire [511:0] head_line = line_data[head_id[0]];
    wire         head_error = head_port ? !port_status : line_error[head_id[0]];
    wire [255:0] head_half = out_beat ? head_line[511:256] : head_line[255:0];

    always @(posedge clk) begin
        if (!rst_n) begin
            fab_rd_valid <= 1'b0;
            out_beat <= 1'b0;
        end else if (advance) begin
            fab_rd_valid <= head_any;
            if (load) begin
                out_beat <= !last_beat;
            end
        end
    end

    // The output register stays on the free clock too, since its load
    // follows fab_rd_ready in the same cycle.
    always @(posedge clk) begin
        if (!rst_n) begin
            fab_rd_tag <= 8'd0;
            fab_rd_last <= 1'b0;
            fab_rd_error <= 1'b0;
        end else if (load) begin
            fab_rd_tag <= head_port ? port_tag : line_tag[head_id[0]];
            fab_rd_last <= last_beat;
            fab_rd_error <= head_error;
        end
    end

    always @(posedge clk) begin
        if (load) begin
            if (head_port) begin
                fab_rd_data <= port_status ? {192'd0, port_word} : 256'd0;
            end else begin
                fab_rd_data <= head_error ? 256'd0 : head_half;
            end
        end
    end

    // line and port response state
    always @(posedge clk) begin
        for (i = 0; i < 2; i = i + 1) begin
            if (!rst_n) begin
                line_state[i] <= LINE_FREE;
            end else if (line_reserve && free_line == i[0]) begin
                line_state[i] <= LINE_RESERVED;
            end else if (line_complete && line_write_index == i[0]) begin
                line_state[i] <= LINE_FULL;
            end else if (order_pop && !head_port && head_id[0] == i[0]) begin
                line_state[i] <= LINE_FREE;
            end
        end
    end

    genvar l;
    genvar k;
    generate
        for (l = 0; l < 2; l = l + 1) begin : g_line
            for (k = 0; k < 4; k = k + 1) begin : g_flit
                localparam       LINE = l;
                localparam [1:0] FLIT = k;
                wire        flit_clk;
                reg [127:0] flit_data;

                plm_clock_gate u_gate (
                    .clk         (clk),
                    .enable      (line_write && line_write_index == LINE && line_write_flit == FLIT),
                    .test_enable (scan_en),
                    .gated_clk   (flit_clk)
                );

                always @(posedge flit_clk) begin
                    flit_data <= line_write_data;
                end

                assign line_data[l][k*128 +: 128] = flit_data;
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (line_write) begin
            if (line_write_flit == 2'd0) begin
                line_tag[line_write_index] <= line_write_tag;
                line_error[line_write_index] <= line_write_error;
            end else if (line_write_error) begin
                line_error[line_write_index] <= 1'b1;
            end
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            port_valid <= 1'b0;
        end else if (port_response) begin
            port_valid <= 1'b1;
        end else if (order_pop && head_port) begin
            port_valid <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (port_response) begin
            port_status <= port_response_status;
            port_tag <= port_response_tag;
            port_word <= status;
        end
    end

endmodule
