`include "plm_defines.vh"

// Link hub at the centre of the strip. Every up-link arrives over its long
// wire into the E1 register, and a request is granted only when its whole line
// can pass without waiting. Granted flits then find their bank by stripe, and
// FIX flits go to the recompute queue, which always has room.

module plm_xbar_up (
    input  wire          clk,
    input  wire          rst_n,

    // up-links of the eight partitions
    input  wire [7:0]    up_req,
    input  wire [15:0]   up_req_kind,
    input  wire [15:0]   up_req_bank,
    output reg  [7:0]    up_gnt,
    output reg  [15:0]   up_gnt_kind,
    output reg  [15:0]   up_gnt_bank,
    input  wire [7:0]    up_valid,
    input  wire [15:0]   up_kind,
    input  wire [15:0]   up_flit,
    input  wire [1023:0] up_data,
    input  wire [39:0]   up_lock,
    input  wire [215:0]  up_stripe,
    input  wire [15:0]   up_flags,
    input  wire [23:0]   up_target,
    input  wire [7:0]    up_cmp_valid,
    input  wire [39:0]   up_cmp_lock,
    input  wire [15:0]   up_cmp_code,
    input  wire [7:0]    up_cmp_error,
    input  wire [7:0]    up_mdone_valid,
    input  wire [23:0]   up_mdone_rec,
    input  wire [7:0]    up_mdone_error,
    input  wire [7:0]    up_credit_data,
    input  wire [7:0]    up_credit_merge,
    input  wire [7:0]    up_credit_rebuild,

    // the same, registered
    output reg  [7:0]    cmp_valid,
    output reg  [39:0]   cmp_lock,
    output reg  [15:0]   cmp_code,
    output reg  [7:0]    cmp_error,
    output reg  [7:0]    mdone_valid,
    output reg  [23:0]   mdone_rec,
    output reg  [7:0]    mdone_error,
    output reg  [7:0]    credit_data,
    output reg  [7:0]    credit_merge,
    output reg  [7:0]    credit_rebuild,

    // bank inputs
    output wire [3:0]    bank_valid,
    output wire [7:0]    bank_kind,
    output wire [7:0]    bank_flit,
    output wire [511:0]  bank_data,
    output wire [19:0]   bank_lock,
    output wire [107:0]  bank_stripe,
    output wire [7:0]    bank_flags,
    output wire [11:0]   bank_src,
    output wire [11:0]   bank_target,
    input  wire [3:0]    bank_room,
    output wire [3:0]    delta_grant,

    // down-link booking of contributions
    output wire [7:0]    book,
    input  wire [7:0]    contrib_set,
    input  wire [2:0]    contrib_target_value,

    // rebuilt lines
    input  wire          line_free,
    input  wire          line_free_index,
    output wire          line_reserve,
    output wire          line_reserve_index,
    output wire          line_write,
    output wire          line_write_index,
    output wire [1:0]    line_write_flit,
    output wire [127:0]  line_write_data,
    output wire          line_write_error,
    output wire [4:0]    line_write_lock,

    // recompute requests
    output wire          fix_push,
    output wire [26:0]   fix_stripe
);

    // Assertions wait for the first reset, because a random start state is
    // not a state of the design. The register drives nothing else.
    reg assertions_armed;
    initial assertions_armed = 1'b0;
    always @(posedge clk) begin
        if (!rst_n)
            assertions_armed <= 1'b1;
    end

    integer q;
    integer b;
    integer s_index;

    // lowest set bit
    function [7:0] lowest;
        input [7:0] request;
        begin
            lowest = request & (~request + 8'd1);
        end
    endfunction

    // round-robin pick: the lowest request above the last grant, else the lowest
    function [7:0] round_robin;
        input [7:0] request;
        input [7:0] above;
        begin
            round_robin = (request & above) != 8'd0 ? lowest(request & above) : lowest(request);
        end
    endfunction

    // requests bits above a one-hot grant
    function [7:0] above_grant;
        input [7:0] one_hot;
        begin
            above_grant = ~((one_hot << 1) - 8'd1);
        end
    endfunction

    // Requests are registered as they arrive, already decoded by kind and
    // bank, so the grant starts from plain request vectors.
    reg [15:0] req_kind;
    reg [15:0] req_bank;
    reg [7:0]  req_delta [0:3];
    reg [7:0]  req_contrib [0:3];
    reg [7:0]  req_rebuilt;
    reg [7:0]  req_fix;

    always @(posedge clk) begin
        for (b = 0; b < 4; b = b + 1) begin
            for (q = 0; q < 8; q = q + 1) begin
                if (!rst_n) begin
                    req_delta[b][q] <= 1'b0;
                    req_contrib[b][q] <= 1'b0;
                end else begin
                    req_delta[b][q] <= up_req[q] && up_req_kind[q*2 +: 2] == `UP_DELTA && up_req_bank[q*2 +: 2] == b[1:0];
                    req_contrib[b][q] <= up_req[q] && up_req_kind[q*2 +: 2] == `UP_CONTRIB && up_req_bank[q*2 +: 2] == b[1:0];
                end
            end
        end
        for (q = 0; q < 8; q = q + 1) begin
            if (!rst_n) begin
                req_rebuilt[q] <= 1'b0;
                req_fix[q] <= 1'b0;
            end else begin
                req_rebuilt[q] <= up_req[q] && up_req_kind[q*2 +: 2] == `UP_REBUILT;
                req_fix[q] <= up_req[q] && up_req_kind[q*2 +: 2] == `UP_FIX;
            end
        end
    end

    always @(posedge clk) begin
        req_kind <= up_req_kind;
        req_bank <= up_req_bank;
    end

    // E1 register
    reg [7:0]    e1_valid;
    reg [15:0]   e1_kind;
    reg [15:0]   e1_flit;
    reg [1023:0] e1_data;
    reg [39:0]   e1_lock;
    reg [215:0]  e1_stripe;
    reg [15:0]   e1_flags;
    reg [23:0]   e1_target;

    always @(posedge clk) begin
        if (!rst_n) begin
            e1_valid <= 8'd0;
        end else begin
            e1_valid <= up_valid;
        end
    end

    always @(posedge clk) begin
        e1_kind <= up_kind;
        e1_flit <= up_flit;
        e1_data <= up_data;
        e1_lock <= up_lock;
        e1_stripe <= up_stripe;
        e1_flags <= up_flags;
        e1_target <= up_target;
    end

    // merges and credits
    always @(posedge clk) begin
        if (!rst_n) begin
            mdone_valid <= 8'd0;
            credit_data <= 8'd0;
            credit_merge <= 8'd0;
            credit_rebuild <= 8'd0;
        end else begin
            mdone_valid <= up_mdone_valid;
            credit_data <= up_credit_data;
            credit_merge <= up_credit_merge;
            credit_rebuild <= up_credit_rebuild;
        end
    end

    always @(posedge clk) begin
        mdone_rec <= up_mdone_rec;
        mdone_error <= up_mdone_error;
    end

    // Completions pass six registers here, after the link stage. A partition
    // sends DONE_DELTA no earlier than the cycle in which flit 0 of its delta
    // is on the up-link, and the delta's last flit is written into its bank at
    // the eighth edge after that cycle, the earliest edge at which the
    // completion can clear the busy bit.
    reg [7:0]  cmp_valid_pipe [0:4];
    reg [39:0] cmp_lock_pipe [0:4];
    reg [15:0] cmp_code_pipe [0:4];
    reg [7:0]  cmp_error_pipe [0:4];

    always @(posedge clk) begin
        if (!rst_n) begin
            for (s_index = 0; s_index < 5; s_index = s_index + 1) begin
                cmp_valid_pipe[s_index] <= 8'd0;
            end
            cmp_valid <= 8'd0;
        end else begin
            cmp_valid_pipe[0] <= up_cmp_valid;
            for (s_index = 1; s_index < 5; s_index = s_index + 1) begin
                cmp_valid_pipe[s_index] <= cmp_valid_pipe[s_index - 1];
            end
            cmp_valid <= cmp_valid_pipe[4];
        end
    end

    always @(posedge clk) begin
        cmp_lock_pipe[0] <= up_cmp_lock;
        cmp_code_pipe[0] <= up_cmp_code;
        cmp_error_pipe[0] <= up_cmp_error;
        for (s_index = 1; s_index < 5; s_index = s_index + 1) begin
            cmp_lock_pipe[s_index] <= cmp_lock_pipe[s_index - 1];
            cmp_code_pipe[s_index] <= cmp_code_pipe[s_index - 1];
            cmp_error_pipe[s_index] <= cmp_error_pipe[s_index - 1];
        end
        cmp_lock <= cmp_lock_pipe[4];
        cmp_code <= cmp_code_pipe[4];
        cmp_error <= cmp_error_pipe[4];
    end

    // target of each partition's outstanding contribution, one-hot
    reg [7:0] contrib_target [0:7];

    always @(posedge clk) begin
        for (q = 0; q < 8; q = q + 1) begin
            if (contrib_set[q]) begin
                contrib_target[q] <= 8'd1 << contrib_target_value;
            end
        end
    end

    // A partition's request may still show the granted line until three cycles
    // after the grant reached it, and that request reaches us two cycles later
    // through the link stage and our register, so a granted partition sits
    // out six decisions.
    reg [2:0] lockout [0:7];
    reg [7:0] idle;
    reg [1:0] bank_hold [0:3];
    reg [3:0] bank_free;
    reg [1:0] rebuilt_hold;
    reg [1:0] contrib_hold;
    reg [7:0] delta_above [0:3];
    reg [7:0] contrib_above;
    reg [7:0] rebuilt_above;
    reg [7:0] fix_above;

    // Deltas to a bank give way to any contribution that could be granted into
    // it this cycle, which keeps the two picks side by side.
    reg [7:0] contrib_request;
    reg [3:0] delta_ok;
    reg [7:0] delta_request [0:3];
    reg [7:0] delta_grant_bank [0:3];
    reg [7:0] delta_grant_all;

    wire contrib_open = contrib_hold == 2'd0;

    always @(*) begin
        contrib_request = 8'd0;
        delta_grant_all = 8'd0;
        for (b = 0; b < 4; b = b + 1) begin
            contrib_request = contrib_request | (req_contrib[b] & idle & {8{bank_free[b] && contrib_open}});
        end
        for (b = 0; b < 4; b = b + 1) begin
            delta_ok[b] = bank_free[b] && bank_room[b] && !(contrib_open && (req_contrib[b] & idle) != 8'd0);
            delta_request[b] = req_delta[b] & idle & {8{delta_ok[b]}};
            delta_grant_bank[b] = round_robin(delta_request[b], delta_above[b]);
            delta_grant_all = delta_grant_all | delta_grant_bank[b];
        end
    end

    // One contribution line at a time: an operation's seven all go to one
    // target, whose down-link takes a line every four cycles anyway, and it
    // leaves every booking clear of the others.
    wire [7:0] contrib_grant = round_robin(contrib_request, contrib_above);
    wire       contrib_any = contrib_grant != 8'd0;
    wire [7:0] rebuilt_grant = round_robin(req_rebuilt & idle & {8{rebuilt_hold == 2'd0 && line_free}}, rebuilt_above);
    wire [7:0] fix_grant = round_robin(req_fix & idle, fix_above);
    wire [7:0] grant = delta_grant_all | contrib_grant | rebuilt_grant | fix_grant;

    reg [3:0] contrib_bank;
    reg [7:0] book_next;

    always @(*) begin
        book_next = 8'd0;
        for (q = 0; q < 8; q = q + 1) begin
            book_next = book_next | (contrib_target[q] & {8{contrib_grant[q]}});
        end
        for (b = 0; b < 4; b = b + 1) begin
            contrib_bank[b] = (contrib_grant & req_contrib[b]) != 8'd0;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            up_gnt <= 8'd0;
        end else begin
            up_gnt <= grant;
        end
    end

    // The grant names the kind and bank of the request it was given for. They
    // are copied from the request registers in every cycle, without the grant
    // in front, because a partition reads them only with up_gnt.
    always @(posedge clk) begin
        up_gnt_kind <= req_kind;
        up_gnt_bank <= req_bank;
    end

    // route of each partition's granted line
    reg [1:0] route_kind [0:7];
    reg [1:0] route_bank [0:7];

    always @(posedge clk) begin
        for (q = 0; q < 8; q = q + 1) begin
            if (grant[q]) begin
                route_kind[q] <= req_kind[q*2 +: 2];
                route_bank[q] <= req_bank[q*2 +: 2];
            end
        end
    end

    always @(posedge clk) begin
        for (q = 0; q < 8; q = q + 1) begin
            if (!rst_n) begin
                lockout[q] <= 3'd0;
                idle[q] <= 1'b1;
            end else if (grant[q]) begin
                lockout[q] <= 3'd6;
                idle[q] <= 1'b0;
            end else begin
                if (lockout[q] != 3'd0) begin
                    lockout[q] <= lockout[q] - 3'd1;
                end
                idle[q] <= lockout[q] <= 3'd1;
            end
        end
        for (b = 0; b < 4; b = b + 1) begin
            if (!rst_n) begin
                bank_hold[b] <= 2'd0;
                bank_free[b] <= 1'b1;
                delta_above[b] <= 8'hff;
            end else begin
                if (delta_grant_bank[b] != 8'd0 || contrib_bank[b]) begin
                    bank_hold[b] <= 2'd3;
                    bank_free[b] <= 1'b0;
                end else begin
                    if (bank_hold[b] != 2'd0) begin
                        bank_hold[b] <= bank_hold[b] - 2'd1;
                    end
                    bank_free[b] <= bank_hold[b] <= 2'd1;
                end
                if (delta_grant_bank[b] != 8'd0) begin
                    delta_above[b] <= above_grant(delta_grant_bank[b]);
                end
            end
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            rebuilt_hold <= 2'd0;
            contrib_hold <= 2'd0;
            contrib_above <= 8'hff;
            rebuilt_above <= 8'hff;
            fix_above <= 8'hff;
        end else begin
            if (rebuilt_grant != 8'd0) begin
                rebuilt_hold <= 2'd3;
                rebuilt_above <= above_grant(rebuilt_grant);
            end else if (rebuilt_hold != 2'd0) begin
                rebuilt_hold <= rebuilt_hold - 2'd1;
            end
            if (contrib_any) begin
                contrib_hold <= 2'd3;
                contrib_above <= above_grant(contrib_grant);
            end else if (contrib_hold != 2'd0) begin
                contrib_hold <= contrib_hold - 2'd1;
            end
            if (fix_grant != 8'd0) begin
                fix_above <= above_grant(fix_grant);
            end
        end
    end

    // Delta grants, bookings and response line reservations leave here a
    // cycle after the grant. Each is followed by at least three cycles in
    // which its bank, target or response line cannot be granted again, so the
    // late view that the bank, the calendar and the port get of it is safe.
    reg [3:0] delta_grant_q;
    reg [7:0] book_q;
    reg       line_reserve_q;
    reg       line_reserve_index_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            delta_grant_q <= 4'd0;
            book_q <= 8'd0;
            line_reserve_q <= 1'b0;
        end else begin
            for (b = 0; b < 4; b = b + 1) begin
                delta_grant_q[b] <= delta_grant_bank[b] != 8'd0;
            end
            book_q <= book_next;
            line_reserve_q <= rebuilt_grant != 8'd0;
        end
    end

    always @(posedge clk) begin
        line_reserve_index_q <= line_free_index;
    end

    assign delta_grant = delta_grant_q;
    assign book = book_q;
    assign line_reserve = line_reserve_q;
    assign line_reserve_index = line_reserve_index_q;

    // Line selects at E1. A line granted in cycle t is in E1 from t+6 to t+9,
    // and its partition's lockout reads 2 in t+5, so the selects are loaded
    // from the route then and held for four cycles. The wide muxes below see
    // only these registers, one copy per bank, and e1_valid only gates the
    // bank's valid bit.
    reg [7:0] bank_select [0:3];
    reg [7:0] rebuilt_select;
    reg [1:0] arrival_left [0:7];

    always @(posedge clk) begin
        for (q = 0; q < 8; q = q + 1) begin
            if (!rst_n) begin
                arrival_left[q] <= 2'd0;
                rebuilt_select[q] <= 1'b0;
                for (b = 0; b < 4; b = b + 1) begin
                    bank_select[b][q] <= 1'b0;
                end
            end else if (lockout[q] == 3'd2) begin
                arrival_left[q] <= 2'd3;
                rebuilt_select[q] <= route_kind[q] == `UP_REBUILT;
                for (b = 0; b < 4; b = b + 1) begin
                    bank_select[b][q] <= (route_kind[q] == `UP_DELTA || route_kind[q] == `UP_CONTRIB)
                                         && route_bank[q] == b[1:0];
                end
            end else if (arrival_left[q] != 2'd0) begin
                arrival_left[q] <= arrival_left[q] - 2'd1;
            end else begin
                rebuilt_select[q] <= 1'b0;
                for (b = 0; b < 4; b = b + 1) begin
                    bank_select[b][q] <= 1'b0;
                end
            end
        end
    end

    // A partition sends exactly the line it was granted, at a fixed distance.
    always @(posedge clk) begin
        if (rst_n && assertions_armed) begin
            for (q = 0; q < 8; q = q + 1) begin
                if (e1_valid[q]) begin
                    assert (rebuilt_select[q] == (e1_kind[q*2 +: 2] == `UP_REBUILT));
                    for (b = 0; b < 4; b = b + 1) begin
                        assert (bank_select[b][q] == ((e1_kind[q*2 +: 2] == `UP_DELTA || e1_kind[q*2 +: 2] == `UP_CONTRIB)
                                                      && e1_stripe[q*27 +: 2] == b[1:0]));
                    end
                end
            end
        end
    end

    // crossbar into the banks
    reg [3:0]   bank_valid_r;
    reg [7:0]   bank_kind_r;
    reg [7:0]   bank_flit_r;
    reg [511:0] bank_data_r;
    reg [19:0]  bank_lock_r;
    reg [107:0] bank_stripe_r;
    reg [7:0]   bank_flags_r;
    reg [11:0]  bank_src_r;
    reg [11:0]  bank_target_r;

    always @(*) begin
        bank_kind_r = 8'd0;
        bank_flit_r = 8'd0;
        bank_data_r = 512'd0;
        bank_lock_r = 20'd0;
        bank_stripe_r = 108'd0;
        bank_flags_r = 8'd0;
        bank_src_r = 12'd0;
        bank_target_r = 12'd0;
        for (b = 0; b < 4; b = b + 1) begin
            for (q = 0; q < 8; q = q + 1) begin
                if (bank_select[b][q]) begin
                    bank_kind_r[b*2 +: 2] = bank_kind_r[b*2 +: 2] | e1_kind[q*2 +: 2];
                    bank_flit_r[b*2 +: 2] = bank_flit_r[b*2 +: 2] | e1_flit[q*2 +: 2];
                    bank_data_r[b*128 +: 128] = bank_data_r[b*128 +: 128] | e1_data[q*128 +: 128];
                    bank_lock_r[b*5 +: 5] = bank_lock_r[b*5 +: 5] | e1_lock[q*5 +: 5];
                    bank_stripe_r[b*27 +: 27] = bank_stripe_r[b*27 +: 27] | e1_stripe[q*27 +: 27];
                    bank_flags_r[b*2 +: 2] = bank_flags_r[b*2 +: 2] | e1_flags[q*2 +: 2];
                    bank_src_r[b*3 +: 3] = bank_src_r[b*3 +: 3] | q[2:0];
                    bank_target_r[b*3 +: 3] = bank_target_r[b*3 +: 3] | e1_target[q*3 +: 3];
                end
            end
            bank_valid_r[b] = (bank_select[b] & e1_valid) != 8'd0;
        end
    end

    assign bank_valid = bank_valid_r;
    assign bank_kind = bank_kind_r;
    assign bank_flit = bank_flit_r;
    assign bank_data = bank_data_r;
    assign bank_lock = bank_lock_r;
    assign bank_stripe = bank_stripe_r;
    assign bank_flags = bank_flags_r;
    assign bank_src = bank_src_r;
    assign bank_target = bank_target_r;

    // Rebuilt lines go into the response line booked at their grant. A
    // partition is granted again only after its line has arrived, so the line
    // booked for it is still in place when flit 0 comes.
    reg rebuilt_index [0:7];
    reg rebuilt_line_now;

    always @(posedge clk) begin
        for (q = 0; q < 8; q = q + 1) begin
            if (rebuilt_grant[q]) begin
                rebuilt_index[q] <= line_free_index;
            end
        end
    end

    reg         rebuilt_valid;
    reg [1:0]   rebuilt_flit;
    reg [127:0] rebuilt_data;
    reg         rebuilt_error;
    reg [4:0]   rebuilt_lock;
    reg         rebuilt_first_line;
    reg         fix_valid;
    reg [26:0]  fix_value;

    always @(*) begin
        rebuilt_valid = 1'b0;
        rebuilt_flit = 2'd0;
        rebuilt_data = 128'd0;
        rebuilt_error = 1'b0;
        rebuilt_lock = 5'd0;
        rebuilt_first_line = 1'b0;
        fix_valid = 1'b0;
        fix_value = 27'd0;
        for (q = 0; q < 8; q = q + 1) begin
            if (e1_valid[q] && rebuilt_select[q]) begin
                rebuilt_valid = 1'b1;
            end
            if (rebuilt_select[q]) begin
                rebuilt_flit = rebuilt_flit | e1_flit[q*2 +: 2];
                rebuilt_data = rebuilt_data | e1_data[q*128 +: 128];
                rebuilt_error = rebuilt_error | e1_flags[q*2 + `UPF_ERROR];
                rebuilt_lock = rebuilt_lock | e1_lock[q*5 +: 5];
                rebuilt_first_line = rebuilt_first_line | rebuilt_index[q];
            end
            if (e1_valid[q] && e1_kind[q*2 +: 2] == `UP_FIX) begin
                fix_valid = 1'b1;
                fix_value = fix_value | e1_stripe[q*27 +: 27];
            end
        end
    end

    wire rebuilt_line = rebuilt_flit == 2'd0 ? rebuilt_first_line : rebuilt_line_now;

    always @(posedge clk) begin
        if (rebuilt_valid && rebuilt_flit == 2'd0) begin
            rebuilt_line_now <= rebuilt_first_line;
        end
    end

    // one register between the hub and the response lines
    reg         line_write_q;
    reg         line_write_index_q;
    reg [1:0]   line_write_flit_q;
    reg [127:0] line_write_data_q;
    reg         line_write_error_q;
    reg [4:0]   line_write_lock_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            line_write_q <= 1'b0;
        end else begin
            line_write_q <= rebuilt_valid;
        end
    end

    always @(posedge clk) begin
        line_write_index_q <= rebuilt_line;
        line_write_flit_q <= rebuilt_flit;
        line_write_data_q <= rebuilt_data;
        line_write_error_q <= rebuilt_error;
        line_write_lock_q <= rebuilt_lock;
    end

    assign line_write = line_write_q;
    assign line_write_index = line_write_index_q;
    assign line_write_flit = line_write_flit_q;
    assign line_write_data = line_write_data_q;
    assign line_write_error = line_write_error_q;
    assign line_write_lock = line_write_lock_q;

    assign fix_push = fix_valid;
    assign fix_stripe = fix_value;

endmodule
