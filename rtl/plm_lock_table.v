`include "plm_defines.vh"

// Stripe lock table of 32 entries, each one stripe with a busy bit per line
// and the reservation of the whole stripe by an operation that rebuilds from
// seven lines. A lookup compares, tests, picks a free entry and sets the bit
// in one cycle, so the next lookup sees it, and completions clear the bits.

module plm_lock_table (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    // lookup and set
    input  wire         look_valid,
    input  wire         look_allowed,
    input  wire [107:0] look_stripes,
    input  wire [2:0]   look_line,
    input  wire [31:0]  look_bits,
    input  wire         look_whole,
    input  wire [1:0]   look_kind,
    input  wire [7:0]   look_tag,
    output wire         look_done,
    output wire [4:0]   look_lock,
    output reg          waiting,

    // partition completions
    input  wire [7:0]   cmp_valid,
    input  wire [39:0]  cmp_lock,
    input  wire [15:0]  cmp_code,
    input  wire [7:0]   cmp_error,
    output wire [7:0]   cmp_rebuild_error,
    output wire [7:0]   cmp_write_error,

    // whole-stripe operations waiting to issue
    input  wire [4:0]   pick_from,
    output wire         pick_valid,
    output wire [4:0]   pick_lock,
    output wire [26:0]  pick_stripe,
    output wire [1:0]   pick_kind,
    output wire [2:0]   pick_target,
    input  wire         issue_commit,
    input  wire         issue_redo,
    input  wire [4:0]   issue_lock,
    input  wire [2:0]   issue_target,
    input  wire [4:0]   check_lock,
    output reg          issue_ready,

    // state
    output wire [31:0]  released,
    output wire [31:0]  in_use,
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

    localparam OP_REDO = 2'd3;

    integer i;
    integer d;

    // An entry holds line writes, at most one gathering operation (rebuild
    // read, write to the failed line or recompute) that has reserved the
    // whole stripe, and the redos of writes whose old line was bad.
    wire [26:0] stripe [0:31];
    reg [7:0]  busy [0:31];
    reg [31:0] whole;
    reg [31:0] gather_pend;
    reg [31:0] gather_active;
    reg [1:0]  gather_kind [0:31];
    reg [2:0]  gather_target [0:31];
    wire [7:0] tag [0:31];
    reg [7:0]  redo_pend [0:31];
    reg [31:0] redo_active;
    reg [2:0]  redo_line [0:31];

    // entries in use
    reg [31:0] valid;

    always @(*) begin
        for (i = 0; i < 32; i = i + 1) begin
            valid[i] = busy[i] != 8'd0;
        end
    end

    assign in_use = valid;

    // The operand's stripe and one-hot line come in one copy for every eight
    // entries.
    wire [26:0] look_stripe = look_stripes[26:0];

    // lookup: compare, busy test and free pick in parallel
    reg [31:0] hit;
    reg        conflict;
    reg [4:0]  free_index;
    reg        free_any;
    reg [4:0]  hit_index;

    always @(*) begin
        conflict = 1'b0;
        hit_index = 5'd0;
        for (i = 0; i < 32; i = i + 1) begin
            hit[i] = valid[i] && stripe[i] == look_stripes[(i / 8)*27 +: 27];
            hit_index = hit_index | ({5{hit[i]}} & i[4:0]);
            if (hit[i] && (look_whole ? gather_pend[i] || gather_active[i]
                                      : whole[i] || (busy[i] & look_bits[(i / 8)*8 +: 8]) != 8'd0)) begin
                conflict = 1'b1;
            end
        end
        free_index = 5'd0;
        free_any = 1'b0;
        for (i = 31; i >= 0; i = i - 1) begin
            if (!valid[i]) begin
                free_index = i[4:0];
                free_any = 1'b1;
            end
        end
    end

    wire hit_any = hit != 32'd0;

    assign look_done = look_valid && look_allowed && (hit_any ? !conflict : free_any);
    assign look_lock = hit_any ? hit_index : free_index;

    wire allocate = look_done && !hit_any;

    // completions, one bit per entry and line
    reg [7:0] cmp_finish [0:31];
    reg [7:0] cmp_bad [0:31];

    always @(*) begin
        for (i = 0; i < 32; i = i + 1) begin
            for (d = 0; d < 8; d = d + 1) begin
                cmp_finish[i][d] = cmp_valid[d] && cmp_lock[d*5 +: 5] == i[4:0];
                cmp_bad[i][d] = cmp_finish[i][d] && cmp_code[d*2 +: 2] == `CMP_OLD_BAD;
                cmp_finish[i][d] = cmp_finish[i][d] && cmp_code[d*2 +: 2] != `CMP_OLD_BAD;
            end
        end
    end

    // Each entry's state without a lookup is formed first, and the lookup,
    // which settles last in the cycle, only picks between finished values.
    // An entry that is taken was free and one that is looked up is valid.
    reg [31:0] taken;
    reg [31:0] looked;
    reg [31:0] cmp_free;
    reg [7:0]  busy_kept [0:31];
    reg [31:0] whole_kept;
    reg [31:0] gather_pend_kept;
    reg [31:0] gather_active_kept;
    reg [7:0]  redo_pend_kept [0:31];
    reg [31:0] redo_active_kept;

    // cmp_free leaves out the lookup, which never sets a bit in an entry that
    // holds the whole stripe, so whole-stripe operations see their end early.
    always @(*) begin
        for (i = 0; i < 32; i = i + 1) begin
            taken[i] = allocate && free_index == i[4:0];
            looked[i] = look_done && hit[i];
            cmp_free[i] = valid[i] && (busy[i] & ~cmp_finish[i]) == 8'd0;
            busy_kept[i] = busy[i] & ~cmp_finish[i];
            whole_kept[i] = whole[i] || cmp_bad[i] != 8'd0;
            gather_pend_kept[i] = gather_pend[i];
            gather_active_kept[i] = gather_active[i];
            redo_pend_kept[i] = redo_pend[i] | cmp_bad[i];
            redo_active_kept[i] = redo_active[i];
            if (issue_commit && !issue_redo && issue_lock == i[4:0]) begin
                gather_pend_kept[i] = 1'b0;
                gather_active_kept[i] = 1'b1;
            end else if ((cmp_finish[i] & (8'd1 << gather_target[i])) != 8'd0) begin
                gather_active_kept[i] = 1'b0;
            end
            if (issue_commit && issue_redo && issue_lock == i[4:0]) begin
                redo_pend_kept[i] = redo_pend_kept[i] & ~(8'd1 << issue_target);
                redo_active_kept[i] = 1'b1;
            end else if ((cmp_finish[i] & (8'd1 << redo_line[i])) != 8'd0) begin
                redo_active_kept[i] = 1'b0;
            end
        end
    end

    assign released = cmp_free & whole;

    // entry state
    always @(posedge clk) begin
        for (i = 0; i < 32; i = i + 1) begin
            if (!rst_n) begin
                busy[i] <= 8'd0;
                whole[i] <= 1'b0;
                gather_pend[i] <= 1'b0;
                gather_active[i] <= 1'b0;
                redo_pend[i] <= 8'd0;
                redo_active[i] <= 1'b0;
            end else if (taken[i]) begin
                busy[i] <= look_bits[(i / 8)*8 +: 8];
                whole[i] <= look_whole;
                gather_pend[i] <= look_whole;
                gather_active[i] <= 1'b0;
                redo_pend[i] <= 8'd0;
                redo_active[i] <= 1'b0;
            end else if (looked[i]) begin
                busy[i] <= busy_kept[i] | look_bits[(i / 8)*8 +: 8];
                whole[i] <= whole_kept[i] || look_whole;
                gather_pend[i] <= gather_pend_kept[i] || look_whole;
                gather_active[i] <= gather_active_kept[i];
                redo_pend[i] <= redo_pend_kept[i];
                redo_active[i] <= redo_active_kept[i];
            end else if (cmp_free[i]) begin
                busy[i] <= 8'd0;
                whole[i] <= 1'b0;
                gather_pend[i] <= 1'b0;
                gather_active[i] <= 1'b0;
                redo_pend[i] <= 8'd0;
                redo_active[i] <= 1'b0;
            end else begin
                busy[i] <= busy_kept[i];
                whole[i] <= whole_kept[i];
                gather_pend[i] <= gather_pend_kept[i];
                gather_active[i] <= gather_active_kept[i];
                redo_pend[i] <= redo_pend_kept[i];
                redo_active[i] <= redo_active_kept[i];
            end
        end
    end

    // stripe and tag are written when an entry is taken, the tag also when a
    // gathering operation joins an entry
    genvar g;
    generate
        for (g = 0; g < 32; g = g + 1) begin : g_entry
            wire       stripe_clk;
            wire       tag_clk;
            reg [26:0] entry_stripe;
            reg [7:0]  entry_tag;

            plm_clock_gate u_stripe_gate (
                .clk         (clk),
                .enable      (taken[g]),
                .test_enable (scan_en),
                .gated_clk   (stripe_clk)
            );

            plm_clock_gate u_tag_gate (
                .clk         (clk),
                .enable      (taken[g] || (looked[g] && look_whole)),
                .test_enable (scan_en),
                .gated_clk   (tag_clk)
            );

            always @(posedge stripe_clk) begin
                entry_stripe <= look_stripe;
            end

            always @(posedge tag_clk) begin
                entry_tag <= look_tag;
            end

            assign stripe[g] = entry_stripe;
            assign tag[g] = entry_tag;
        end
    endgenerate

    always @(posedge clk) begin
        for (i = 0; i < 32; i = i + 1) begin
            if (taken[i] || (looked[i] && look_whole)) begin
                gather_kind[i] <= look_kind;
                gather_target[i] <= look_line;
            end
            if (issue_commit && issue_redo && issue_lock == i[4:0]) begin
                redo_line[i] <= issue_target;
            end
        end
    end

    // Operations ready to issue. A redo goes first, once every other line has
    // finished or waits for its own redo, apart from a waiting gather's target.
    // Waiting for another OLD_BAD write would deadlock two of them in one
    // stripe. A gather goes when no other line of the stripe is busy and no
    // redo waits.
    reg [31:0] redo_ready;
    reg [31:0] gather_ready;
    reg [31:0] ready;
    reg [2:0]  redo_first [0:31];
    reg [7:0]  gather_bit [0:31];

    always @(*) begin
        for (i = 0; i < 32; i = i + 1) begin
            gather_bit[i] = 8'd1 << gather_target[i];
            redo_ready[i] = valid[i] && redo_pend[i] != 8'd0 && !redo_active[i] && !gather_active[i]
                            && (busy[i] & ~redo_pend[i] & ~(gather_pend[i] ? gather_bit[i] : 8'd0)) == 8'd0;
            gather_ready[i] = valid[i] && gather_pend[i] && !redo_active[i] && redo_pend[i] == 8'd0
                              && (busy[i] & ~gather_bit[i]) == 8'd0;
            ready[i] = redo_ready[i] || gather_ready[i];
            redo_first[i] = 3'd0;
            for (d = 7; d >= 0; d = d - 1) begin
                if (redo_pend[i][d]) begin
                    redo_first[i] = d[2:0];
                end
            end
        end
    end

    // Round-robin pick, starting at pick_from, over the ready bits of the
    // cycle before. The sequencer checks the picked entry again when it
    // issues, so a pick that has gone stale is simply dropped.
    reg  [31:0] ready_q;
    reg         pick_any;
    reg  [4:0]  pick;

    wire [31:0] from_mask = ~((32'd1 << pick_from) - 32'd1);
    wire [31:0] ready_upper = ready_q & from_mask;
    wire [31:0] ready_first = ready_upper != 32'd0 ? ready_upper : ready_q;
    reg  [4:0]  first_index;

    always @(*) begin
        first_index = 5'd0;
        for (i = 31; i >= 0; i = i - 1) begin
            if (ready_first[i]) begin
                first_index = i[4:0];
            end
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            ready_q <= 32'd0;
            pick_any <= 1'b0;
            pick <= 5'd0;
        end else begin
            ready_q <= ready;
            pick_any <= ready_q != 32'd0;
            pick <= first_index;
        end
    end

    assign pick_valid = pick_any;
    assign pick_lock = pick;
    assign pick_stripe = stripe[pick];
    assign pick_kind = redo_ready[pick] ? OP_REDO : gather_kind[pick];
    assign pick_target = redo_ready[pick] ? redo_first[pick] : gather_target[pick];

    // The staged entry's ready bit is registered for the issue stage, leaving
    // out an entry that issues in this cycle. Nothing else turns a ready bit
    // off before its own issue, which the assertion below holds.
    always @(posedge clk) begin
        if (!rst_n) begin
            issue_ready <= 1'b0;
        end else begin
            issue_ready <= ready[check_lock] && !(issue_commit && issue_lock == check_lock);
        end
    end

    always @(posedge clk) begin
        if (rst_n && assertions_armed && issue_commit) begin
            assert (ready[issue_lock]);
            assert ((issue_redo && redo_ready[issue_lock]) || (!issue_redo && gather_ready[issue_lock]));
        end
    end

    // Some gathering operation waits to start, or may have since the cycle
    // before. Writes borrow no rebuild entry while this is set.
    reg pending_any;

    always @(*) begin
        pending_any = gather_pend != 32'd0;
        for (i = 0; i < 32; i = i + 1) begin
            if (redo_pend[i] != 8'd0 || cmp_bad[i] != 8'd0) begin
                pending_any = 1'b1;
            end
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            waiting <= 1'b0;
        end else begin
            waiting <= pending_any || (look_done && look_whole);
        end
    end

    // completion errors by the kind of operation: an error of a gather's
    // target or of a redo is a rebuild error, any other a write error
    reg [7:0] rebuild_error;
    reg [7:0] write_error;

    always @(*) begin
        for (d = 0; d < 8; d = d + 1) begin
            rebuild_error[d] = 1'b0;
            for (i = 0; i < 32; i = i + 1) begin
                if ((cmp_finish[i][d] || cmp_bad[i][d])
                    && ((gather_active[i] && gather_target[i] == d[2:0]) || (redo_active[i] && redo_line[i] == d[2:0]))) begin
                    rebuild_error[d] = 1'b1;
                end
            end
            rebuild_error[d] = rebuild_error[d] && cmp_error[d];
            write_error[d] = cmp_valid[d] && cmp_error[d] && !rebuild_error[d];
        end
    end

    assign cmp_rebuild_error = rebuild_error;
    assign cmp_write_error = write_error;
    assign tag_value = tag[tag_lock];

endmodule
