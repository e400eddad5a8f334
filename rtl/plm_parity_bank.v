`include "plm_defines.vh"

// One parity-cache bank. Flits go through the E2 to E4 pipeline, where a
// delta is XORed into the cached partial, a contribution picks up the stripe's
// partial on its way to its target, or a flush walk empties the line. A delta
// that misses on a valid line moves the victim into one of two eviction slots
// until its MERGE flits have gone down, and into one of eight records, which
// hold its stripe until the parity home reports the merge done.

module plm_parity_bank #(
    parameter BANK = 0
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    // flits from the hub
    input  wire         in_valid,
    input  wire [1:0]   in_kind,
    input  wire [1:0]   in_flit,
    input  wire [127:0] in_data,
    input  wire [4:0]   in_lock,
    input  wire [26:0]  in_stripe,
    input  wire [1:0]   in_flags,
    input  wire [2:0]   in_src,
    input  wire [2:0]   in_target,

    // eviction room for delta grants
    input  wire         delta_grant,
    output reg          room,

    // contribution flits toward their target, zero while not valid
    output reg  [7:0]   pass_target,
    output reg  [1:0]   pass_flit,
    output reg  [127:0] pass_data,
    output reg  [4:0]   pass_lock,
    output reg  [26:0]  pass_stripe,
    output reg  [1:0]   pass_flags,
    output reg  [2:0]   pass_src,

    // last flit of a contribution passed
    output reg          contrib_done,
    output reg  [4:0]   contrib_done_lock,

    // merges toward the parity home
    output wire         merge_req,
    output wire [2:0]   merge_part,
    output wire [26:0]  merge_stripe,
    output wire [2:0]   merge_rec,
    output wire [1:0]   merge_flit,
    output wire [127:0] merge_data,
    input  wire         merge_start,
    input  wire         mdone_low_valid,
    input  wire [2:0]   mdone_low_rec,
    input  wire         mdone_high_valid,
    input  wire [2:0]   mdone_high_rec,

    // victims of a failed parity home are dropped
    input  wire         failed_valid,
    input  wire [2:0]   failed_sub,

    // stripes whose victims must stay
    input  wire [1:0]   pin_valid,
    input  wire [53:0]  pin_stripe,

    // record lookup for rebuilds and recomputes
    input  wire [26:0]  query_stripe,
    output reg          query_hit,

    // flush
    input  wire         flush_start,
    input  wire         walk_hold,
    output reg          walk_quiet,
    output wire         flush_busy,
    output wire         records_empty
);

    // Assertions wait for the first reset, because a random start state is
    // not a state of the design. The register drives nothing else.
    reg assertions_armed;
    initial assertions_armed = 1'b0;
    always @(posedge clk) begin
        if (!rst_n)
            assertions_armed <= 1'b1;
    end

    localparam KIND_DELTA   = 2'd0;
    localparam KIND_CONTRIB = 2'd1;
    localparam KIND_WALK    = 2'd2;

    localparam SLOT_FREE = 2'd0;
    localparam SLOT_FILL = 2'd1;
    localparam SLOT_FULL = 2'd2;
    localparam SLOT_SEND = 2'd3;

    integer i;

    // cache valid bits
    reg [127:0] line_valid;

    // eviction slots and records
    reg [1:0]   slot_state [0:1];
    reg [26:0]  slot_stripe [0:1];
    reg [2:0]   slot_rec [0:1];
    wire [511:0] slot_data [0:1];
    reg [1:0]   slot_pinned;
    reg [7:0]   rec_valid;
    reg [26:0]  rec_stripe [0:7];
    reg [1:0]   reserved;
    reg         free_slot;
    reg         free_slot_any;
    reg [1:0]   free_slot_count;
    reg [2:0]   free_rec;
    reg         free_rec_any;
    reg [3:0]   free_rec_count;

    // flush walk
    reg         walking;
    reg [6:0]   walk_index;
    reg         walk_line;
    reg [1:0]   walk_flit;

    wire walk_start;
    wire walk_skip = !walk_line && !line_valid[walk_index];

    // stage input: the walk takes the pipeline only in a flush, and starts
    // no line while a recompute waits or holds its lock
    wire        walk_inject = walking & (walk_line | walk_start);
    wire        stage_valid = walk_inject | in_valid;
    wire [1:0]  stage_kind = walk_inject ? KIND_WALK : in_kind;
    wire [1:0]  stage_flit = walk_inject ? walk_flit : in_flit;
    wire [26:0] stage_stripe = walk_inject ? {18'd0, walk_index, BANK[1:0]} : in_stripe;
    wire        stage_partial = in_flags[`UPF_ADD_PARTIAL];
    wire        stage_reads = stage_kind != KIND_CONTRIB || stage_partial;

    // E2 register
    reg         s2_valid;
    reg [1:0]   s2_kind;
    reg [1:0]   s2_flit;
    reg [127:0] s2_data;
    reg [4:0]   s2_lock;
    reg [26:0]  s2_stripe;
    reg [1:0]   s2_flags;
    reg [2:0]   s2_src;
    reg [2:0]   s2_target;

    always @(posedge clk) begin
        if (!rst_n) begin
            s2_valid <= 1'b0;
        end else begin
            s2_valid <= stage_valid;
        end
    end

    always @(posedge clk) begin
        s2_kind <= stage_kind;
        s2_flit <= stage_flit;
        s2_data <= in_data;
        s2_lock <= in_lock;
        s2_stripe <= stage_stripe;
        s2_flags <= walk_inject ? 2'b00 : in_flags;
        s2_src <= in_src;
        s2_target <= in_target;
    end

    wire [6:0] s2_index = s2_stripe[8:2];
    wire       s2_reads = s2_kind != KIND_CONTRIB || s2_flags[`UPF_ADD_PARTIAL];

    // E3 register
    reg         s3_valid;
    reg [1:0]   s3_kind;
    reg [1:0]   s3_flit;
    reg [127:0] s3_data;
    reg [4:0]   s3_lock;
    reg [26:0]  s3_stripe;
    reg [1:0]   s3_flags;
    reg [2:0]   s3_src;
    reg [2:0]   s3_target;
    reg         s3_hit;
    reg         s3_old_valid;
    reg [17:0]  s3_old_tag;
    reg [1:0]   s3_slot_match;

    // Only the low 18 bits of a tag word are used.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [63:0] tag_read;
    /* verilator lint_on UNUSEDSIGNAL */

    always @(posedge clk) begin
        if (!rst_n) begin
            s3_valid <= 1'b0;
        end else begin
            s3_valid <= s2_valid;
        end
    end

    always @(posedge clk) begin
        s3_kind <= s2_kind;
        s3_flit <= s2_flit;
        s3_data <= s2_data;
        s3_lock <= s2_lock;
        s3_stripe <= s2_stripe;
        s3_flags <= s2_flags;
        s3_src <= s2_src;
        s3_target <= s2_target;
    end

    // line results, taken on the first flit and kept for the other three
    wire hit_now = line_valid[s2_index] && tag_read[17:0] == s2_stripe[26:9];

    always @(posedge clk) begin
        if (s2_valid && s2_flit == 2'd0) begin
            s3_hit <= hit_now;
            s3_old_valid <= line_valid[s2_index];
            s3_old_tag <= tag_read[17:0];
            for (i = 0; i < 2; i = i + 1) begin
                s3_slot_match[i] <= (slot_state[i] == SLOT_FILL || slot_state[i] == SLOT_FULL) && slot_stripe[i] == s2_stripe;
            end
        end
    end

    wire [6:0] s3_index = s3_stripe[8:2];
    wire       s3_first = s3_valid && s3_flit == 2'd0;
    wire       s3_last = s3_valid && s3_flit == 2'd3;
    wire       s3_delta = s3_valid && s3_kind == KIND_DELTA;
    wire       s3_walk = s3_valid && s3_kind == KIND_WALK;
    wire       s3_contrib = s3_valid && s3_kind == KIND_CONTRIB;
    wire       s3_partial = s3_flags[`UPF_ADD_PARTIAL];
    wire       s3_new_victim = s3_first && s3_old_valid && ((s3_delta && !s3_hit) || s3_walk);

    // tag macro: read at E2 on a first flit, written at E4 on a miss
    wire tag_write = s3_first && s3_delta && !s3_hit;
    wire tag_read_enable = stage_valid && stage_flit == 2'd0 && stage_reads;

    plm_sram_128x64 u_tag (
        .clk        (clk),
        .enable     (tag_write | tag_read_enable),
        .write      (tag_write),
        .address    (tag_write ? s3_index : stage_stripe[8:2]),
        .write_data ({46'd0, s3_stripe[26:9]}),
        .read_data  (tag_read)
    );

    // Data macros: flit k sits in macro k[0] at {index, k[1]}, so a macro is
    // written with the flit it read the cycle before and its write data needs
    // no flit select. The hit and the flit select are kept in a copy for every
    // 32 bits of each macro and of the shared read path, so that no register
    // drives more than a few dozen pins in this loop.
    wire [127:0] data_read [0:1];
    reg  [3:0]   flit_select;
    reg  [3:0]   partial_hit;

    always @(posedge clk) begin
        flit_select <= {4{s2_flit[0]}};
        if (s2_valid && s2_flit == 2'd0) begin
            partial_hit <= {4{hit_now}};
        end
    end

    reg [127:0] old_flit;

    always @(*) begin
        for (i = 0; i < 4; i = i + 1) begin
            old_flit[i*32 +: 32] = flit_select[i] ? data_read[1][i*32 +: 32] : data_read[0][i*32 +: 32];
        end
    end

    genvar m;
    generate
        for (m = 0; m < 2; m = m + 1) begin : g_data
            reg         write_here;
            reg [3:0]   write_hit;
            reg [127:0] new_flit;
            integer     k;

            wire read_here = s2_valid && s2_reads && s2_flit[0] == m;

            always @(posedge clk) begin
                if (!rst_n) begin
                    write_here <= 1'b0;
                end else begin
                    write_here <= s2_valid && s2_kind == KIND_DELTA && s2_flit[0] == m;
                end
            end

            always @(posedge clk) begin
                if (s2_valid && s2_flit == 2'd0) begin
                    write_hit <= {4{hit_now}};
                end
            end

            always @(*) begin
                for (k = 0; k < 4; k = k + 1) begin
                    new_flit[k*32 +: 32] = (data_read[m][k*32 +: 32] & {32{write_hit[k]}}) ^ s3_data[k*32 +: 32];
                end
            end

            plm_sram_256x128 u_data (
                .clk        (clk),
                .enable     (read_here | write_here),
                .write      (write_here),
                .address    (write_here ? {s3_index, s3_flit[1]} : {s2_index, s2_flit[1]}),
                .write_data (new_flit),
                .read_data  (data_read[m])
            );

            always @(posedge clk) begin
                if (rst_n && assertions_armed) begin
                    assert (!(read_here && write_here));
                end
            end
        end
    endgenerate

    // Lines reach a bank at least four cycles apart, so a line's tag and data
    // writes at E4 come before the next line reads the same index at E2 and
    // E3. That order is the same-line bypass, and these checks hold it: no
    // macro is ever read and written in one cycle.
    always @(posedge clk) begin
        if (rst_n && assertions_armed) begin
            assert (!(tag_write && tag_read_enable));
            assert (!(s2_valid && s2_flit == 2'd0 && s3_valid && s3_flit == 2'd0));
        end
    end

    assign walk_start = !walk_line && line_valid[walk_index] && free_slot_any && free_rec_any && reserved == 2'd0
                        && !walk_hold;

    // Quiet once a held walk has no line left in the stage input, E2 or E3,
    // so a recompute's flits cannot meet it and its victim is in a record.
    always @(posedge clk) begin
        if (!rst_n) begin
            walk_quiet <= 1'b1;
        end else begin
            walk_quiet <= (!walking || walk_hold) && !walk_inject
                          && !(s2_valid && s2_kind == KIND_WALK) && !(s3_valid && s3_kind == KIND_WALK);
        end
    end

    always @(posedge clk) begin
        if (rst_n && assertions_armed) begin
            assert (!(walk_inject && in_valid));
        end
    end

    // valid bits
    always @(posedge clk) begin
        if (!rst_n) begin
            line_valid <= 128'd0;
        end else if (s3_first && s3_delta) begin
            line_valid[s3_index] <= 1'b1;
        end else if (s3_first && s3_walk) begin
            line_valid[s3_index] <= 1'b0;
        end
    end

    // free slot and record picks
    always @(*) begin
        free_slot = 1'b0;
        free_slot_any = 1'b0;
        free_slot_count = 2'd0;
        for (i = 1; i >= 0; i = i - 1) begin
            if (slot_state[i] == SLOT_FREE) begin
                free_slot = i[0];
                free_slot_any = 1'b1;
                free_slot_count = free_slot_count + 2'd1;
            end
        end
        free_rec = 3'd0;
        free_rec_any = 1'b0;
        free_rec_count = 4'd0;
        for (i = 7; i >= 0; i = i - 1) begin
            if (!rec_valid[i]) begin
                free_rec = i[2:0];
                free_rec_any = 1'b1;
                free_rec_count = free_rec_count + 4'd1;
            end
        end
    end

    // victim being written into its slot
    reg victim_active;
    reg victim_slot;

    always @(posedge clk) begin
        if (!rst_n) begin
            victim_active <= 1'b0;
        end else if (s3_new_victim) begin
            victim_active <= 1'b1;
            victim_slot <= free_slot;
        end else if (s3_last) begin
            victim_active <= 1'b0;
        end
    end

    wire       victim_write = s3_new_victim || (victim_active && s3_valid && !s3_first);
    wire       victim_index = s3_new_victim ? free_slot : victim_slot;

    // Reservations: a slot and a record for each granted delta until its
    // first flit reaches E4. The grant comes a cycle after the hub's decision,
    // and the hub grants nothing else into this bank for three cycles, so room
    // counts it from here on.
    wire reserve_release = s3_first && s3_delta;

    always @(posedge clk) begin
        if (!rst_n) begin
            reserved <= 2'd0;
        end else if (delta_grant && !reserve_release) begin
            reserved <= reserved + 2'd1;
        end else if (!delta_grant && reserve_release) begin
            reserved <= reserved - 2'd1;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            room <= 1'b0;
        end else begin
            room <= {1'b0, free_slot_count} > {1'b0, reserved} + {2'd0, delta_grant}
                    && free_rec_count > {2'd0, reserved} + {3'd0, delta_grant};
        end
    end

    // merge of an unpinned full slot. Once a subchannel is marked failed, a
    // victim whose parity home it is has no parity line left to merge into,
    // so its slot is freed without a merge.
    reg       sending;
    reg       send_slot;
    reg [1:0] send_flit;
    reg [1:0] ready_slot;
    reg [1:0] drop_slot;

    always @(*) begin
        for (i = 0; i < 2; i = i + 1) begin
            ready_slot[i] = slot_state[i] == SLOT_FULL && !slot_pinned[i];
            drop_slot[i] = ready_slot[i] && failed_valid && slot_stripe[i][2:0] == failed_sub;
            ready_slot[i] = ready_slot[i] && !drop_slot[i];
        end
    end

    // The slot offered for a merge is registered, off the path to the
    // down-links, and leaves out a slot whose merge starts in this cycle. A
    // pin reaches the offer a cycle later than the slot, which the pin's own
    // margin covers: a slot opened after its gather's record check is full no
    // earlier than the cycle after the bank sees the pin.
    reg offer_valid;
    reg candidate;

    wire      current_slot = sending ? send_slot : candidate;
    wire [1:0] current_flit = sending ? send_flit : 2'd0;
    wire [26:0] current_stripe = slot_stripe[current_slot];
    wire [1:0] offer_next = ready_slot & ~(merge_start ? 2'b01 << candidate : 2'b00);

    always @(posedge clk) begin
        if (!rst_n) begin
            offer_valid <= 1'b0;
            candidate <= 1'b0;
        end else begin
            offer_valid <= !merge_start && !(sending && send_flit != 2'd3) && offer_next != 2'b00;
            candidate <= !offer_next[0];
        end
    end

    assign merge_req = !sending && offer_valid;
    assign merge_part = current_stripe[2:0];
    assign merge_stripe = current_stripe;
    assign merge_rec = slot_rec[current_slot];
    assign merge_flit = current_flit;
    assign merge_data = current_slot ? slot_data[1][127:0] : slot_data[0][127:0];

    always @(posedge clk) begin
        if (!rst_n) begin
            sending <= 1'b0;
            send_flit <= 2'd0;
        end else if (merge_start) begin
            sending <= 1'b1;
            send_slot <= candidate;
            send_flit <= 2'd1;
        end else if (sending) begin
            sending <= send_flit != 2'd3;
            send_flit <= send_flit + 2'd1;
        end
    end

    // A slot is free again once its MERGE flits have gone down, or at once
    // when its victim is dropped.
    always @(posedge clk) begin
        for (i = 0; i < 2; i = i + 1) begin
            if (!rst_n) begin
                slot_state[i] <= SLOT_FREE;
            end else if (victim_write && victim_index == i[0] && s3_last) begin
                slot_state[i] <= SLOT_FULL;
            end else if (s3_new_victim && free_slot == i[0]) begin
                slot_state[i] <= SLOT_FILL;
            end else if (merge_start && candidate == i[0]) begin
                slot_state[i] <= SLOT_SEND;
            end else if ((sending && send_slot == i[0] && send_flit == 2'd3) || drop_slot[i]) begin
                slot_state[i] <= SLOT_FREE;
            end
        end
    end

    wire [26:0] victim_stripe = {s3_old_tag, s3_index, BANK[1:0]};

    always @(posedge clk) begin
        if (s3_new_victim) begin
            slot_stripe[free_slot] <= victim_stripe;
            slot_rec[free_slot] <= free_rec;
            rec_stripe[free_rec] <= victim_stripe;
        end
    end

    // a record is freed by its merge done, or with its dropped victim
    always @(posedge clk) begin
        for (i = 0; i < 8; i = i + 1) begin
            if (!rst_n) begin
                rec_valid[i] <= 1'b0;
            end else if (s3_new_victim && free_rec == i[2:0]) begin
                rec_valid[i] <= 1'b1;
            end else if ((mdone_low_valid && mdone_low_rec == i[2:0]) || (mdone_high_valid && mdone_high_rec == i[2:0])
                         || (drop_slot[0] && slot_rec[0] == i[2:0]) || (drop_slot[1] && slot_rec[1] == i[2:0])) begin
                rec_valid[i] <= 1'b0;
            end
        end
    end

    // Slots are rotated a flit at a time, so the flit in use is always at the
    // bottom: a victim enters from the top, and a merge or a contribution that
    // picks up the partial reads the bottom and turns the slot once round.
    genvar v;
    generate
        for (v = 0; v < 2; v = v + 1) begin : g_slot
            localparam INDEX = v;
            wire        fill = victim_write && victim_index == INDEX;
            wire        turn = (sending && send_slot == INDEX) || (merge_start && candidate == INDEX)
                               || (s3_contrib && s3_partial && s3_slot_match[v]);
            wire        slot_clk;
            reg [511:0] data;

            plm_clock_gate u_gate (
                .clk         (clk),
                .enable      (fill || turn),
                .test_enable (scan_en),
                .gated_clk   (slot_clk)
            );

            always @(posedge slot_clk) begin
                data <= {fill ? old_flit : data[127:0], data[511:128]};
            end

            assign slot_data[v] = data;
        end
    endgenerate

    // A pin set by the sequencer is seen here one cycle late. That is safe,
    // because the sequencer checks the records in the same cycle, and a slot
    // opened after that check is full three cycles later at the earliest.
    always @(posedge clk) begin
        for (i = 0; i < 2; i = i + 1) begin
            slot_pinned[i] <= (pin_valid[0] && pin_stripe[26:0] == slot_stripe[i])
                              || (pin_valid[1] && pin_stripe[53:27] == slot_stripe[i]);
        end
    end

    // record lookup for the sequencer's issue stage, answered a cycle later
    reg query_match;

    always @(*) begin
        query_match = 1'b0;
        for (i = 0; i < 8; i = i + 1) begin
            if (rec_valid[i] && rec_stripe[i] == query_stripe) begin
                query_match = 1'b1;
            end
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            query_hit <= 1'b0;
        end else begin
            query_hit <= query_match;
        end
    end

    assign records_empty = rec_valid == 8'd0;

    // contribution pass-through
    reg [127:0] partial_flit;

    always @(*) begin
        for (i = 0; i < 4; i = i + 1) begin
            partial_flit[i*32 +: 32] = (old_flit[i*32 +: 32] & {32{partial_hit[i]}})
                                       ^ (slot_data[0][i*32 +: 32] & {32{s3_slot_match[0]}})
                                       ^ (slot_data[1][i*32 +: 32] & {32{s3_slot_match[1]}});
        end
    end

    wire [127:0] pass_value = s3_partial ? s3_data ^ partial_flit : s3_data;

    // The pass registers of the four banks are ORed on their way down, so
    // they hold zero while not valid, and the target is one-hot, so that it
    // selects its down-link without a compare.
    always @(posedge clk) begin
        if (!rst_n) begin
            pass_target <= 8'd0;
        end else begin
            pass_target <= s3_contrib ? 8'd1 << s3_target : 8'd0;
        end
    end

    always @(posedge clk) begin
        pass_flit <= s3_flit & {2{s3_contrib}};
        pass_data <= pass_value & {128{s3_contrib}};
        pass_lock <= s3_lock & {5{s3_contrib}};
        pass_stripe <= s3_stripe & {27{s3_contrib}};
        pass_flags <= s3_flags & {2{s3_contrib}};
        pass_src <= s3_src & {3{s3_contrib}};
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            contrib_done <= 1'b0;
        end else begin
            contrib_done <= s3_last && s3_contrib;
        end
    end

    always @(posedge clk) begin
        contrib_done_lock <= s3_lock;
    end

    // flush walk: one line at a time, each with a slot free

    always @(posedge clk) begin
        if (!rst_n) begin
            walking <= 1'b0;
            walk_index <= 7'd0;
            walk_line <= 1'b0;
            walk_flit <= 2'd0;
        end else if (flush_start) begin
            walking <= 1'b1;
            walk_index <= 7'd0;
            walk_line <= 1'b0;
            walk_flit <= 2'd0;
        end else if (walking) begin
            if (walk_start) begin
                walk_line <= 1'b1;
                walk_flit <= 2'd1;
            end else if (walk_line) begin
                walk_flit <= walk_flit + 2'd1;
                walk_line <= walk_flit != 2'd3;
            end
            if (walk_skip || (walk_line && walk_flit == 2'd3)) begin
                walk_index <= walk_index + 7'd1;
                walking <= walk_index != 7'd127;
            end
        end
    end

    assign flush_busy = walking;

endmodule
