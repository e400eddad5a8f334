`include "plm_defines.vh"

// Sequencer. Fabric requests and recomputes take their lock in the lookup
// stage, and line writes then go down with their data. Operations that
// rebuild a line from seven others reserve their stripe there, wait in the
// lock table until the stripe's other lines and eviction records are gone and
// their partitions have credits, and then issue all their commands at once.

module plm_sequencer (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    // request at the head of the fabric port
    input  wire         head_valid,
    input  wire [1:0]   head_op,
    input  wire [29:0]  head_addr,
    input  wire [7:0]   head_tag,
    input  wire [29:0]  head_next_addr,
    input  wire [1:0]   head_pool,
    input  wire [3:0]   head_opcode,
    input  wire         head_home,
    output wire         head_pop,
    output wire         block_release,

    // write data in the fabric port's pool
    output reg          pool_grant,
    output reg  [1:0]   pool_grant_index,
    output reg  [4:0]   pool_grant_lock,
    output reg  [3:0]   pool_grant_flags,
    output reg          pool_grant_lend,

    // port responses
    input  wire         port_response_free,
    output wire         port_response,
    output wire         port_response_status,
    output wire [7:0]   port_response_tag,

    // recompute requests from the hub
    input  wire         fix_push,
    input  wire [26:0]  fix_stripe,
    output wire         recompute_waiting,

    // credits and partition state
    input  wire         command_pending,
    input  wire [7:0]   data_credit_ok,
    input  wire [7:0]   rebuild_credit_ok,
    input  wire [7:0]   partition_ready,
    output reg  [7:0]   take_data_credit,
    output reg  [7:0]   take_rebuild_credit,

    // commands to the partitions
    output wire [7:0]   command_load,
    output wire [7:0]   command_rebuild,
    output wire [4:0]   command_lock,
    output wire [26:0]  command_stripe,
    output wire [2:0]   command_target,
    output wire [2:0]   command_partial,
    output wire         command_recompute,

    // completions and bank events
    input  wire [7:0]   cmp_valid,
    input  wire [39:0]  cmp_lock,
    input  wire [15:0]  cmp_code,
    input  wire [7:0]   cmp_error,
    input  wire [3:0]   contrib_valid,
    input  wire [19:0]  contrib_lock,

    // banks
    output wire [26:0]  query_stripe,
    input  wire         query_hit,
    output wire [1:0]   pin_valid,
    output wire [53:0]  pin_stripe,
    input  wire         records_empty,
    input  wire         walk_busy,
    input  wire [3:0]   walk_quiet,
    output reg          walk_hold,
    output wire         flush_start,

    // configuration
    input  wire         failed_valid,
    input  wire [2:0]   failed_sub,
    output wire         set_failed,
    output wire         set_irq,
    output wire         clear_errors,
    output reg          flush_running,
    output reg  [5:0]   locks_in_use,

    // error events
    output wire [7:0]   old_line_event,
    output wire [7:0]   channel_event,
    output wire [7:0]   rebuild_event,
    output wire         parity_home_event,
    output wire         request_event,

    // response tags by lock
    input  wire [4:0]   tag_lock,
    output wire [7:0]   tag_value
);

    // Assertions wait for the first reset, because a random start state is
    // not a state of the design. The register drives nothing else.
    reg assertions_armed;
    initial assertions_armed = 1'b0;
    always @(posedge clk) begin
        if (!rst_n)
            assertions_armed <= 1'b1;
    end

    localparam OP_REBUILD_READ = 2'd0;
    localparam OP_FAILED_WRITE = 2'd1;
    localparam OP_RECOMPUTE    = 2'd2;
    localparam OP_REDO         = 2'd3;

    localparam CFG_NOP          = 4'd0;
    localparam CFG_SET_FAILED   = 4'd1;
    localparam CFG_FLUSH        = 4'd2;
    localparam CFG_STATUS       = 4'd3;
    localparam CFG_CLEAR_ERRORS = 4'd4;
    localparam CFG_SET_IRQ      = 4'd5;

    // one place for every eviction record and every hold-buffer entry that
    // can hold a write
    localparam FIX_DEPTH = 4 * 8 + 8 * (`PLM_LINE_DEPTH + 1);

    integer i;

    // Recompute queue. A FIX is always taken, and one for a stripe that is
    // already queued is merged with it. Every FIX comes from the merge of an
    // eviction record, and every record from a write's delta or the flush
    // walk. Writes are not looked up while a FIX waits, and the walk pauses,
    // so the records and writes present when the queue was last empty bound
    // what it can ever hold. The incoming FIX is registered first, because
    // the compare with every entry is long.
    reg         fix_in_valid;
    reg  [26:0] fix_in_stripe;

    always @(posedge clk) begin
        if (!rst_n) begin
            fix_in_valid <= 1'b0;
        end else begin
            fix_in_valid <= fix_push;
        end
    end

    always @(posedge clk) begin
        fix_in_stripe <= fix_stripe;
    end

    wire [26:0] fix_entry [0:FIX_DEPTH-1];
    reg  [FIX_DEPTH-1:0] fix_used;
    reg  [6:0]  fix_head;
    reg  [6:0]  fix_tail;
    reg         fix_match;
    wire        fix_pop;
    reg         fix_pop_q;

    always @(*) begin
        fix_match = 1'b0;
        for (i = 0; i < FIX_DEPTH; i = i + 1) begin
            if (fix_used[i] && !(fix_pop_q && fix_head == i[6:0]) && fix_entry[i] == fix_in_stripe) begin
                fix_match = 1'b1;
            end
        end
    end

    wire fix_new = fix_in_valid && !fix_match;

    always @(posedge clk) begin
        if (!rst_n) begin
            fix_used <= {FIX_DEPTH{1'b0}};
            fix_head <= 7'd0;
            fix_tail <= 7'd0;
        end else begin
            if (fix_new) begin
                fix_used[fix_tail] <= 1'b1;
                fix_tail <= fix_tail == FIX_DEPTH - 1 ? 7'd0 : fix_tail + 7'd1;
            end
            if (fix_pop_q) begin
                fix_used[fix_head] <= 1'b0;
                fix_head <= fix_head == FIX_DEPTH - 1 ? 7'd0 : fix_head + 7'd1;
            end
        end
    end

    always @(posedge clk) begin
        if (rst_n && assertions_armed) begin
            assert (!(fix_new && fix_used[fix_tail]));
        end
    end

    genvar g;
    generate
        for (g = 0; g < FIX_DEPTH; g = g + 1) begin : g_fix
            localparam [6:0] INDEX = g;
            wire       entry_clk;
            reg [26:0] entry_stripe;

            plm_clock_gate u_gate (
                .clk         (clk),
                .enable      (fix_new && fix_tail == INDEX),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                entry_stripe <= fix_in_stripe;
            end

            assign fix_entry[g] = entry_stripe;
        end
    endgenerate

    // head of the queue
    // The head never passes the last entry, but a read there must still be
    // defined, so that the netlist can be proved against the RTL with no
    // freedom at undefined values.
    wire        head_used = fix_head < FIX_DEPTH ? fix_used[fix_head] : 1'b0;

    // The head entry is read into a register, because the read of 88 places
    // does not fit in the cycle of the lookup operand. The copy is good a
    // cycle after the head was used and not popped, since the head moves
    // only after a pop and a used place is never written.
    reg  [26:0] head_stripe;
    reg         head_ready;

    always @(posedge clk) begin
        head_stripe <= fix_head < FIX_DEPTH ? fix_entry[fix_head] : 27'd0;
    end

    // A recompute's lookup pops the queue a cycle later, off the lookup's
    // path, and the next recompute waits two cycles more for it.
    wire        fix_valid = head_ready && head_used && !fix_pop_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            fix_pop_q <= 1'b0;
            head_ready <= 1'b0;
        end else begin
            fix_pop_q <= fix_pop;
            head_ready <= head_used && !fix_pop_q;
        end
    end

    assign recompute_waiting = fix_used != {FIX_DEPTH{1'b0}} || fix_in_valid;

    // Writes wait while a FIX is queued. A FIX still on its way from the hub
    // holds its eviction record until it is in fix_in, so the bound counts it.
    reg fix_waiting;

    always @(posedge clk) begin
        if (!rst_n) begin
            fix_waiting <= 1'b0;
        end else begin
            fix_waiting <= recompute_waiting;
        end
    end

    // port request decode
    wire [26:0] port_stripe = head_addr[29:3];
    wire [2:0]  port_sub = head_addr[2:0];
    wire [2:0]  port_home = head_addr[5:3];
    wire        is_write = head_op == 2'd0 && !head_home;
    wire        is_home_write = head_op == 2'd0 && head_home;
    wire        is_rebuild = head_op == 2'd1;
    wire        is_config = head_op == 2'd2;
    wire        is_reserved = head_op == 2'd3;
    wire        sub_failed = failed_valid && port_sub == failed_sub;
    wire        home_failed = failed_valid && port_home == failed_sub;
    wire        rebuild_ok = sub_failed && port_sub != port_home;
    wire        needs_lock = is_write || (is_rebuild && rebuild_ok);

    reg [3:0] write_flags;

    always @(*) begin
        write_flags = 4'd0;
        if (sub_failed) begin
            write_flags[`DNF_OLD_REBUILD] = 1'b1;
            write_flags[`DNF_SEND_DELTA] = 1'b1;
        end else if (home_failed) begin
            write_flags[`DNF_WRITE_DRAM] = 1'b1;
        end else begin
            write_flags[`DNF_WRITE_DRAM] = 1'b1;
            write_flags[`DNF_SEND_DELTA] = 1'b1;
        end
    end

    // drain for configuration that changes the block
    wire [31:0] lock_in_use;
    wire        drained = lock_in_use == 32'd0 && records_empty && !walk_busy && !recompute_waiting;

    // lookup source alternates between the port and the recompute queue
    reg  use_fix;
    wire use_fix_next = fix_valid && !use_fix;

    always @(posedge clk) begin
        if (!rst_n) begin
            use_fix <= 1'b0;
        end else begin
            use_fix <= use_fix_next;
        end
    end

    // The stripe and line of the next lookup are loaded a cycle ahead, from
    // the port's next head or the recompute queue's head, in one copy for
    // every eight lock entries. A recompute takes the lookup at most every
    // other cycle, so the queue's head does not move between the load and
    // the lookup.
    reg [107:0] look_stripe_copy;
    reg [31:0]  look_bit_copy;
    reg [2:0]   look_line;

    wire [2:0] line_next = use_fix_next ? head_stripe[2:0] : head_next_addr[2:0];

    always @(posedge clk) begin
        look_line <= line_next;
        for (i = 0; i < 4; i = i + 1) begin
            look_stripe_copy[i*27 +: 27] <= use_fix_next ? head_stripe : head_next_addr[29:3];
            look_bit_copy[i*8 +: 8] <= 8'd1 << line_next;
        end
    end

    // A recompute's contributions would meet a flush walk in the banks. The
    // walk starts no line while a recompute waits or any lock is held, and a
    // recompute looks up only once every bank has no walk line in its stages,
    // so its record check also sees the last victim of the walk.
    wire port_lookup = !use_fix && head_valid && needs_lock;
    wire fix_lookup = use_fix && fix_valid && walk_quiet == 4'hf;

    always @(posedge clk) begin
        if (!rst_n) begin
            walk_hold <= 1'b0;
        end else begin
            walk_hold <= recompute_waiting || lock_in_use != 32'd0;
        end
    end

    // A write whose partition has no data credit left borrows the rebuild
    // entry, as long as no gathering operation waits to start.
    wire        gather_waiting;
    wire        lend_ok = !gather_waiting && !fix_valid;
    wire        port_data_ok = data_credit_ok[port_sub];
    wire        port_lend = !port_data_ok && lend_ok && rebuild_credit_ok[port_sub];

    wire        look_valid = port_lookup || fix_lookup;
    wire [26:0] look_stripe = look_stripe_copy[26:0];
    wire        look_whole = use_fix || sub_failed;
    wire [1:0]  look_kind = use_fix ? OP_RECOMPUTE : (is_write ? OP_FAILED_WRITE : OP_REBUILD_READ);
    wire        look_allowed = use_fix || !is_write
                               || (partition_ready[port_sub] && (port_data_ok || port_lend) && !fix_waiting);
    wire        look_done;
    wire [4:0]  look_lock;

    // staged and issue registers
    reg         staged_valid;
    reg [4:0]   staged_lock;
    reg [26:0]  staged_stripe;
    reg [1:0]   staged_kind;
    reg [2:0]   staged_target;
    reg         issue_valid;
    reg [4:0]   issue_lock;
    reg [26:0]  issue_stripe;
    reg [1:0]   issue_kind;
    reg [2:0]   issue_target;
    reg [4:0]   pick_from;
    wire        pick_valid;
    wire [4:0]  pick_lock;
    wire [26:0] pick_stripe;
    wire [1:0]  pick_kind;
    wire [2:0]  pick_target;
    wire        issue_ready;
    wire        issue_commit;
    wire [31:0] lock_released;
    wire [7:0]  rebuild_error;
    wire [7:0]  write_error;

    plm_lock_table u_lock_table (
        .clk               (clk),
        .rst_n             (rst_n),
        .scan_en           (scan_en),
        .look_valid        (look_valid),
        .look_allowed      (look_allowed),
        .look_stripes      (look_stripe_copy),
        .look_line         (look_line),
        .look_bits         (look_bit_copy),
        .look_whole        (look_whole),
        .look_kind         (look_kind),
        .look_tag          (head_tag),
        .look_done         (look_done),
        .look_lock         (look_lock),
        .waiting           (gather_waiting),
        .cmp_valid         (cmp_valid),
        .cmp_lock          (cmp_lock),
        .cmp_code          (cmp_code),
        .cmp_error         (cmp_error),
        .cmp_rebuild_error (rebuild_error),
        .cmp_write_error   (write_error),
        .pick_from         (pick_from),
        .pick_valid        (pick_valid),
        .pick_lock         (pick_lock),
        .pick_stripe       (pick_stripe),
        .pick_kind         (pick_kind),
        .pick_target       (pick_target),
        .issue_commit      (issue_commit),
        .issue_redo        (issue_kind == OP_REDO),
        .issue_lock        (issue_lock),
        .issue_target      (issue_target),
        .check_lock        (staged_lock),
        .issue_ready       (issue_ready),
        .released          (lock_released),
        .in_use            (lock_in_use),
        .tag_lock          (tag_lock),
        .tag_value         (tag_value)
    );

    always @(posedge clk) begin
        if (rst_n && assertions_armed && look_valid) begin
            assert (look_stripe == (use_fix ? head_stripe : port_stripe));
            assert (!fix_valid || fix_head >= FIX_DEPTH || head_stripe == fix_entry[fix_head]);
            assert (look_line == (use_fix ? head_stripe[2:0] : port_sub));
        end
    end

    // port requests without a lock
    wire port_turn = !use_fix && head_valid;
    wire error_response = port_turn && is_rebuild && !rebuild_ok && port_response_free;
    wire status_response = port_turn && is_config && head_opcode == CFG_STATUS && port_response_free;
    wire config_now = port_turn && is_config && (head_opcode == CFG_NOP || head_opcode == CFG_CLEAR_ERRORS
                      || head_opcode == CFG_SET_IRQ || head_opcode > CFG_SET_IRQ);
    wire failed_now = port_turn && is_config && head_opcode == CFG_SET_FAILED && drained;
    wire flush_now = port_turn && is_config && head_opcode == CFG_FLUSH && drained && !flush_running;
    wire flush_end = port_turn && is_config && head_opcode == CFG_FLUSH && flush_running && drained;
    wire drop_now = port_turn && (is_home_write || is_reserved);

    assign head_pop = (port_lookup && look_done) || error_response || status_response || config_now
                      || failed_now || flush_end || drop_now;
    assign block_release = failed_now || flush_end;
    assign fix_pop = fix_lookup && look_done;

    // A write's pool line and credit are granted a cycle after its lookup,
    // off the lookup's path. The credits still free leave out that take.
    wire write_done = port_lookup && look_done && is_write;

    always @(posedge clk) begin
        if (!rst_n) begin
            pool_grant <= 1'b0;
            take_data_credit <= 8'd0;
            take_rebuild_credit <= 8'd0;
        end else begin
            pool_grant <= write_done;
            take_data_credit <= write_done && !port_lend ? 8'd1 << port_sub : 8'd0;
            take_rebuild_credit <= write_done && port_lend ? 8'd1 << port_sub : 8'd0;
        end
    end

    always @(posedge clk) begin
        pool_grant_index <= head_pool;
        pool_grant_lock <= look_lock;
        pool_grant_flags <= write_flags;
        pool_grant_lend <= port_lend;
    end

    assign port_response = error_response || status_response;
    assign port_response_status = is_config;
    assign port_response_tag = head_tag;

    assign set_failed = failed_now;
    assign set_irq = config_now && head_opcode == CFG_SET_IRQ;
    assign clear_errors = config_now && head_opcode == CFG_CLEAR_ERRORS;
    assign flush_start = flush_now;
    assign parity_home_event = drop_now && is_home_write;
    assign request_event = (drop_now && is_reserved) || (config_now && head_opcode > CFG_SET_IRQ);

    always @(posedge clk) begin
        if (!rst_n) begin
            flush_running <= 1'b0;
        end else if (flush_now) begin
            flush_running <= 1'b1;
        end else if (flush_end) begin
            flush_running <= 1'b0;
        end
    end

    // Issue of gathering operations, two cycles after the pick: the staged
    // operation's stripe goes to the banks' record lookup and its ready bit is
    // registered, and both answers meet it in the issue register.
    always @(posedge clk) begin
        if (!rst_n) begin
            staged_valid <= 1'b0;
            issue_valid <= 1'b0;
            pick_from <= 5'd0;
        end else begin
            staged_valid <= pick_valid;
            issue_valid <= staged_valid;
            pick_from <= pick_lock + 5'd1;
        end
    end

    always @(posedge clk) begin
        staged_lock <= pick_lock;
        staged_stripe <= pick_stripe;
        staged_kind <= pick_kind;
        staged_target <= pick_target;
        issue_lock <= staged_lock;
        issue_stripe <= staged_stripe;
        issue_kind <= staged_kind;
        issue_target <= staged_target;
    end

    wire [2:0] issue_home = issue_stripe[2:0];
    wire       issue_rebuild = issue_kind == OP_REBUILD_READ || issue_kind == OP_RECOMPUTE;
    wire [7:0] target_bit = 8'd1 << issue_target;
    wire [7:0] issue_need = ~target_bit | (issue_rebuild ? target_bit : 8'd0);

    // Pins keep a stripe's victims in their slots from the start of its
    // gather until the last of its seven contributions has passed the bank.
    reg        pin_used [0:1];
    reg [26:0] pin_stripe_q [0:1];
    reg [4:0]  pin_lock [0:1];
    reg [2:0]  pin_passed [0:1];

    wire pin_free = !pin_used[0] || !pin_used[1];
    wire pin_slot = pin_used[0];

    // The banks check their records for the staged stripe and answer in the
    // issue cycle, from records a cycle old. A victim opened since then is
    // caught by the pin, which the bank sees two cycles after the issue, while
    // its slot fills for four. The commands of one operation share their
    // fields at the down-links, so an operation issues only when every
    // earlier command has gone.
    assign issue_commit = issue_valid && issue_ready && !query_hit && pin_free && !command_pending
                          && (rebuild_credit_ok & issue_need) == issue_need
                          && (partition_ready & issue_need) == issue_need;

    reg [1:0] pin_pass;
    reg [1:0] pin_release;

    always @(*) begin
        for (i = 0; i < 2; i = i + 1) begin
            pin_pass[i] = (contrib_valid[0] && contrib_lock[4:0] == pin_lock[i])
                          || (contrib_valid[1] && contrib_lock[9:5] == pin_lock[i])
                          || (contrib_valid[2] && contrib_lock[14:10] == pin_lock[i])
                          || (contrib_valid[3] && contrib_lock[19:15] == pin_lock[i]);
            pin_release[i] = lock_released[pin_lock[i]] || (pin_pass[i] && pin_passed[i] == 3'd6);
        end
    end

    always @(posedge clk) begin
        for (i = 0; i < 2; i = i + 1) begin
            if (!rst_n) begin
                pin_used[i] <= 1'b0;
            end else if (issue_commit && pin_slot == i[0]) begin
                pin_used[i] <= 1'b1;
            end else if (pin_release[i]) begin
                pin_used[i] <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        for (i = 0; i < 2; i = i + 1) begin
            if (issue_commit && pin_slot == i[0]) begin
                pin_stripe_q[i] <= issue_stripe;
                pin_lock[i] <= issue_lock;
                pin_passed[i] <= 3'd0;
            end else if (pin_pass[i]) begin
                pin_passed[i] <= pin_passed[i] + 3'd1;
            end
        end
    end

    assign pin_valid = {pin_used[1], pin_used[0]};
    assign pin_stripe = {pin_stripe_q[1], pin_stripe_q[0]};
    assign query_stripe = staged_stripe;

    // commands: the partial goes with the parity home's contribution, or for a
    // recompute with the lowest contributing subchannel's
    assign command_load = issue_commit ? issue_need : 8'd0;
    assign command_rebuild = issue_rebuild ? target_bit : 8'd0;
    assign command_lock = issue_lock;
    assign command_stripe = issue_stripe;
    assign command_target = issue_target;
    assign command_partial = issue_kind == OP_RECOMPUTE ? {2'd0, issue_home == 3'd0} : issue_home;
    assign command_recompute = issue_kind == OP_RECOMPUTE;

    // error events
    reg [7:0] old_line;

    always @(*) begin
        for (i = 0; i < 8; i = i + 1) begin
            old_line[i] = cmp_valid[i] && (cmp_code[i*2 +: 2] == `CMP_OLD_BAD || cmp_code[i*2 +: 2] == `CMP_BAD_DONE);
        end
    end

    assign old_line_event = old_line;
    assign channel_event = write_error;
    assign rebuild_event = rebuild_error;

    // entries in use, counted a cycle late for the status word
    reg [5:0] in_use_count;

    always @(*) begin
        in_use_count = 6'd0;
        for (i = 0; i < 32; i = i + 1) begin
            in_use_count = in_use_count + {5'd0, lock_in_use[i]};
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            locks_in_use <= 6'd0;
        end else begin
            locks_in_use <= in_use_count;
        end
    end

endmodule
