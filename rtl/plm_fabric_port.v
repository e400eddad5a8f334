`include "plm_defines.vh"

// Fabric ports. Every beat is taken into the ingress register, a line write's
// two beats are gathered in a pool line until it has gone down to its
// partition, and each request's first beat queues for the lookup, with the
// head of the queue held in registers of its own. Responses wait in lines of
// their own and leave in the order they became complete.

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
    output reg          head_valid,
    output reg  [1:0]   head_op,
    output reg  [29:0]  head_addr,
    output wire [29:0]  head_next_addr,
    output reg  [7:0]   head_tag,
    output reg  [1:0]   head_pool,
    output reg  [3:0]   head_opcode,
    output reg  [4:0]   head_value,
    output reg          head_home,
    input  wire         head_pop,
    input  wire         block_release,

    // write lines
    input  wire         pool_grant,
    input  wire [1:0]   pool_grant_index,
    input  wire [4:0]   pool_grant_lock,
    input  wire [3:0]   pool_grant_flags,
    input  wire         pool_grant_lend,
    output wire [3:0]   pool_ready,
    output wire [11:0]  pool_part,
    output wire [19:0]  pool_lock,
    output wire [107:0] pool_stripe,
    output wire [15:0]  pool_flags,
    output wire [3:0]   pool_lend,
    output wire [7:0]   pool_flit,
    output wire [511:0] pool_data,
    output wire [63:0]  pool_mask,
    input  wire [3:0]   pool_start,

    // rebuilt lines from the hub
    output reg          line_free,
    output reg          line_free_index,
    input  wire         line_reserve,
    input  wire         line_reserve_index,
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

    // Assertions wait for the first reset, because a random start state is
    // not a state of the design. The register drives nothing else.
    reg assertions_armed;
    initial assertions_armed = 1'b0;
    always @(posedge clk) begin
        if (!rst_n)
            assertions_armed <= 1'b1;
    end

    integer i;

    // ingress register
    reg         in_valid;
    reg         in_second;
    reg         in_real;
    reg [29:0]  in_addr;
    reg [255:0] in_data;
    reg [31:0]  in_mask;
    reg         expect_second;
    reg         second_real;
    reg         block;

    wire taking = fab_wr_valid && fab_wr_ready;
    wire taking_first = taking && !expect_second;
    wire port_parity_home = fab_wr_addr[2:0] == fab_wr_addr[5:3];
    wire taking_line = taking_first && fab_wr_op == 2'd0;
    wire taking_real_line = taking_line && !port_parity_home;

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

    // The ingress register takes the port in every cycle and in_valid says
    // whether it holds a beat, which keeps fab_wr_valid off its 320 enables.
    always @(posedge clk) begin
        in_second <= expect_second;
        in_real <= expect_second ? second_real : taking_real_line;
        in_addr <= fab_wr_addr;
        in_data <= fab_wr_data;
        in_mask <= fab_wr_mask;
    end

    wire in_first = in_valid && !in_second;
    wire in_line = in_first && in_real;

    // Header queue. Every request's first beat is written into the queue, and
    // the head is copied into the head registers, which are the sequencer's
    // lookup operand. When the head leaves, the copy is loaded from the entry
    // behind it, or straight from the port if the queue holds no other, so a
    // request can be looked up in the cycle after it arrived and headers
    // queued behind a stall go to the lookup back to back. Requests that are
    // dropped, a parity-home write or operation code 3, queue like the others
    // and are counted as they leave the head, in order with STATUS and
    // CLEAR_ERRORS.
    localparam QUEUE_DEPTH = 4;

    reg [1:0]  queue_op [0:QUEUE_DEPTH-1];
    reg [29:0] queue_addr [0:QUEUE_DEPTH-1];
    reg [7:0]  queue_tag [0:QUEUE_DEPTH-1];
    reg [1:0]  queue_pool [0:QUEUE_DEPTH-1];
    reg [3:0]  queue_opcode [0:QUEUE_DEPTH-1];
    reg [4:0]  queue_value [0:QUEUE_DEPTH-1];
    reg        queue_home [0:QUEUE_DEPTH-1];
    reg [1:0]  queue_read;
    reg [1:0]  queue_write;
    reg [2:0]  queue_count;
    wire [1:0] alloc_index;

    wire [1:0] behind = queue_read + 2'd1;

    // The head's source depends on registers alone, and only its load waits
    // for the lookup. An empty head takes the port in every cycle, whether a
    // beat is taken or not, and head_valid leaves what is no request unused.
    wire       behind_queued = queue_count >= 3'd2;
    wire [2:0] count_up = queue_count + 3'd1;
    wire [2:0] count_down = queue_count - 3'd1;
    wire [4:0] port_value = {fab_wr_data[8], fab_wr_data[6:4], fab_wr_data[16]};

    always @(posedge clk) begin
        if (!rst_n) begin
            queue_read <= 2'd0;
            queue_write <= 2'd0;
            queue_count <= 3'd0;
            head_valid <= 1'b0;
        end else begin
            if (head_pop) begin
                queue_count <= taking_first ? queue_count : count_down;
            end else begin
                queue_count <= taking_first ? count_up : queue_count;
            end
            head_valid <= taking_first || queue_count >= 3'd2 || (queue_count == 3'd1 && !head_pop);
            if (taking_first) begin
                queue_write <= queue_write + 2'd1;
            end
            if (head_pop) begin
                queue_read <= behind;
            end
        end
    end

    // The free entry at the write pointer takes the port in every cycle, so
    // that only the pointer waits for a request.
    always @(posedge clk) begin
        if (queue_count != QUEUE_DEPTH) begin
            queue_op[queue_write] <= fab_wr_op;
            queue_addr[queue_write] <= fab_wr_addr;
            queue_tag[queue_write] <= fab_wr_tag;
            queue_pool[queue_write] <= alloc_index;
            queue_opcode[queue_write] <= fab_wr_data[3:0];
            queue_value[queue_write] <= port_value;
            queue_home[queue_write] <= port_parity_home;
        end
    end

    // Both candidates for the next head are formed before head_pop arrives,
    // so the pop, which ends the lookup's compare, drives only the last mux.
    wire        hold_load = queue_count == 3'd0;
    wire [29:0] pop_addr = behind_queued ? queue_addr[behind] : fab_wr_addr;
    wire [29:0] hold_addr = hold_load ? fab_wr_addr : head_addr;

    assign head_next_addr = head_pop ? pop_addr : hold_addr;

    wire [1:0] load_op = behind_queued ? queue_op[behind] : fab_wr_op;
    wire [7:0] load_tag = behind_queued ? queue_tag[behind] : fab_wr_tag;
    wire [1:0] load_pool = behind_queued ? queue_pool[behind] : alloc_index;
    wire [3:0] load_opcode = behind_queued ? queue_opcode[behind] : fab_wr_data[3:0];
    wire [4:0] load_value = behind_queued ? queue_value[behind] : port_value;
    wire       load_home = behind_queued ? queue_home[behind] : port_parity_home;

    always @(posedge clk) begin
        head_addr <= head_next_addr;
        if (head_pop) begin
            head_op <= load_op;
            head_tag <= load_tag;
            head_pool <= load_pool;
            head_opcode <= load_opcode;
            head_value <= load_value;
            head_home <= load_home;
        end else if (hold_load) begin
            head_op <= fab_wr_op;
            head_tag <= fab_wr_tag;
            head_pool <= alloc_index;
            head_opcode <= fab_wr_data[3:0];
            head_value <= port_value;
            head_home <= port_parity_home;
        end
    end

    // write line pool
    reg [3:0]   entry_used;
    reg [3:0]   entry_full;
    reg [3:0]   entry_granted;
    reg [3:0]   entry_sending;
    reg [1:0]   entry_flit [0:3];
    reg [4:0]   entry_lock [0:3];
    reg [3:0]   entry_flags [0:3];
    reg [3:0]   entry_lend;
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

    // An entry's state is cleared as its last flit leaves, so a take only
    // sets entry_used and the parity-home compare drives no other bit.
    always @(posedge clk) begin
        for (i = 0; i < 4; i = i + 1) begin
            if (!rst_n) begin
                entry_used[i] <= 1'b0;
                entry_full[i] <= 1'b0;
                entry_granted[i] <= 1'b0;
                entry_sending[i] <= 1'b0;
                entry_flit[i] <= 2'd0;
            end else begin
                if (taking_real_line && alloc_index == i[1:0]) begin
                    entry_used[i] <= 1'b1;
                end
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
                        entry_full[i] <= 1'b0;
                        entry_granted[i] <= 1'b0;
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
                entry_lend[i] <= pool_grant_lend;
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
            assign pool_lend[e] = entry_lend[e];
            assign pool_flit[e*2 +: 2] = flit;
            assign pool_data[e*128 +: 128] = flit[0] ? half_data[255:128] : half_data[127:0];
            assign pool_mask[e*16 +: 16] = flit[0] ? half_mask[31:16] : half_mask[15:0];
        end
    endgenerate

    // write-port ready: room in the header queue after this cycle, and a pool
    // line for a line write's first beat
    wire blocking_packet = taking_first && fab_wr_op == 2'd2 && (fab_wr_data[3:0] == 4'd1 || fab_wr_data[3:0] == 4'd2);
    wire block_next = block ? !block_release : blocking_packet;
    wire second_next = taking ? taking_line : expect_second;

    // The pool's room is read before the take. A line write's first beat is
    // always followed by its second, for which ready is high anyway, so ready
    // equals the one from the exact count, as the assertion below checks.
    wire pool_room = free_count != 3'd0;
    wire room_pop = !taking_first || queue_count != QUEUE_DEPTH;
    wire room_hold = taking_first ? queue_count < 3'd3 : queue_count != QUEUE_DEPTH;

    // The pop ends the lookup, so it only picks between two finished values.
    wire ready_pop = !block_next && (second_next || (room_pop && pool_room));
    wire ready_hold = !block_next && (second_next || (room_hold && pool_room));

    always @(posedge clk) begin
        if (!rst_n) begin
            block <= 1'b0;
            fab_wr_ready <= 1'b0;
        end else begin
            block <= block_next;
            fab_wr_ready <= head_pop ? ready_pop : ready_hold;
        end
    end

    wire [2:0] queue_next = queue_count + {2'd0, taking_first} - {2'd0, head_pop};
    wire       exact_ready = !block_next && (second_next || (queue_next < QUEUE_DEPTH && free_count > {2'd0, taking_real_line}));

    always @(posedge clk) begin
        if (rst_n && assertions_armed) begin
            assert ((head_pop ? ready_pop : ready_hold) == exact_ready);
        end
    end

    // response lines
    reg [1:0]   line_state [0:1];
    wire [511:0] line_data [0:1];
    reg [7:0]   line_tag [0:1];
    reg [1:0]   line_error;

    localparam LINE_FREE     = 2'd0;
    localparam LINE_RESERVED = 2'd1;
    localparam LINE_FULL     = 2'd2;

    // The free line is read from registers. It shows a reserved line as free
    // for two cycles after the grant, which is safe because the hub grants no
    // other rebuilt line in the three cycles after one.
    always @(posedge clk) begin
        if (!rst_n) begin
            line_free <= 1'b0;
            line_free_index <= 1'b0;
        end else begin
            line_free <= line_state[0] == LINE_FREE || line_state[1] == LINE_FREE;
            line_free_index <= line_state[0] != LINE_FREE;
        end
    end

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

    // Both next orders, with and without the pop, are formed first, because
    // the pop comes from fab_rd_ready late in the cycle.
    wire [1:0] count_kept = order_count + {1'b0, line_complete} + {1'b0, port_response};
    wire [1:0] count_popped = count_kept - 2'd1;
    wire [1:0] line_at = order_count;
    wire [1:0] port_at = order_count + {1'b0, line_complete};
    reg  [1:0] order_kept [0:2];
    reg  [1:0] order_popped [0:2];

    always @(*) begin
        for (i = 0; i < 3; i = i + 1) begin
            order_kept[i] = order[i];
            order_popped[i] = i < 2 ? order[i + 1] : order[2];
            if (line_complete && line_at == i[1:0]) begin
                order_kept[i] = {1'b0, line_write_index};
            end
            if (line_complete && line_at == i[1:0] + 2'd1) begin
                order_popped[i] = {1'b0, line_write_index};
            end
            if (port_response && port_at == i[1:0]) begin
                order_kept[i] = 2'd2;
            end
            if (port_response && port_at == i[1:0] + 2'd1) begin
                order_popped[i] = 2'd2;
            end
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            order_count <= 2'd0;
        end else begin
            order_count <= order_pop ? count_popped : count_kept;
        end
    end

    always @(posedge clk) begin
        for (i = 0; i < 3; i = i + 1) begin
            order[i] <= order_pop ? order_popped[i] : order_kept[i];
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

    // The data half is loaded through a clock gate, so that fab_rd_ready,
    // which arrives late in the cycle, drives one gate instead of 256 enables.
    wire out_clk;

    plm_clock_gate u_out_gate (
        .clk         (clk),
        .enable      (load),
        .test_enable (scan_en),
        .gated_clk   (out_clk)
    );

    always @(posedge out_clk) begin
        if (head_port) begin
            fab_rd_data <= port_status ? {192'd0, port_word} : 256'd0;
        end else begin
            fab_rd_data <= head_error ? 256'd0 : head_half;
        end
    end

    // line and port response state
    always @(posedge clk) begin
        for (i = 0; i < 2; i = i + 1) begin
            if (!rst_n) begin
                line_state[i] <= LINE_FREE;
            end else if (line_reserve && line_reserve_index == i[0]) begin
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
