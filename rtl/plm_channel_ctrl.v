`include "plm_defines.vh"

// Core-side control of the channel partition. Each hold-buffer entry carries
// one operation from the down-link (write, merge, contribution read or rebuild)
// through its controller read or its contributions, its up-link line and its
// controller write, and then retires with a completion and a credit. Shared
// arbiters pick one controller request, one up-link line and one retiring
// entry per cycle.

module plm_channel_ctrl #(
    parameter LINE_DEPTH = `PLM_LINE_DEPTH
) (
    input  wire                         clk,
    input  wire                         rst,

    // configuration
    input  wire [2:0]                   channel_id,
    input  wire                         failed_valid,
    input  wire [2:0]                   failed_sub,

    // down-link header
    input  wire                         dn_valid,
    input  wire [2:0]                   dn_kind,
    input  wire [1:0]                   dn_flit,
    input  wire [4:0]                   dn_lock,
    input  wire [26:0]                  dn_stripe,
    input  wire [3:0]                   dn_flags,
    input  wire [2:0]                   dn_aux,
    output reg                          dn_ready,

    // hold buffer writes
    output wire [(LINE_DEPTH+1)*4-1:0]  new_write,
    output wire [(LINE_DEPTH+2)*4-1:0]  acc_write,
    output wire [(LINE_DEPTH+2)*4-1:0]  acc_keep,
    output wire                         acc_from_flit,
    output wire [(LINE_DEPTH+2)*2-1:0]  bad_write,

    // response FIFO, read side
    input  wire                         rsp_fifo_active,
    input  wire                         rsp_fifo_valid,
    input  wire [2:0]                   rsp_fifo_tag,
    input  wire                         rsp_fifo_last,
    input  wire [31:0]                  rsp_fifo_mask,
    output wire                         rsp_pop,

    // request FIFO, write side
    input  wire                         req_fifo_active,
    input  wire [3:0]                   req_fifo_wptr,
    input  wire [3:0]                   req_fifo_rptr,
    output wire                         req_push,
    output wire                         req_write,
    output wire [2:0]                   req_tag,
    output wire [26:0]                  req_addr,
    output wire                         req_last,

    // hold buffer, controller beat
    output wire [LINE_DEPTH+1:0]        req_entry,
    output wire                         req_half,
    output wire                         req_from_new,
    output wire                         req_by_mask,
    output wire                         req_all_bytes,
    output wire                         req_good_bytes,

    // up-link request and grant
    output wire                         up_req,
    output reg  [1:0]                   up_req_kind,
    output reg  [1:0]                   up_req_bank,
    input  wire                         up_gnt,
    input  wire [1:0]                   up_gnt_kind,
    input  wire [1:0]                   up_gnt_bank,

    // up-link flit header and the flit data select
    output reg                          up_valid,
    output reg  [1:0]                   up_kind,
    output reg  [1:0]                   up_flit,
    output reg  [4:0]                   up_lock,
    output reg  [26:0]                  up_stripe,
    output reg  [1:0]                   up_flags,
    output reg  [2:0]                   up_target,
    output wire [LINE_DEPTH+1:0]        up_entry,
    output wire [3:0]                   up_quarter,
    output wire                         up_load,
    output wire                         up_delta,
    output wire                         up_use_bad,

    // completions and credits
    output reg                          up_cmp_valid,
    output reg  [4:0]                   up_cmp_lock,
    output reg  [1:0]                   up_cmp_code,
    output reg                          up_cmp_error,
    output reg                          up_mdone_valid,
    output reg  [2:0]                   up_mdone_rec,
    output reg                          up_mdone_error,
    output reg                          up_credit_data,
    output reg                          up_credit_merge,
    output reg                          up_credit_rebuild
);

// Assertions wait for the first reset, because a random start state is
// not a state of the design. The register drives nothing else.
reg assertions_armed;
initial assertions_armed = 1'b0;
always @(posedge clk) begin
    if (rst)
        assertions_armed <= 1'b1;
end

localparam ENTRIES       = LINE_DEPTH + 2;
localparam MERGE_ENTRY   = LINE_DEPTH;
localparam REBUILD_ENTRY = LINE_DEPTH + 1;

// operations
localparam OP_WRITE   = 2'd0;
localparam OP_MERGE   = 2'd1;
localparam OP_CONTRIB = 2'd2;
localparam OP_REBUILD = 2'd3;

// phases
localparam PH_FILL   = 3'd0;
localparam PH_READ   = 3'd1;
localparam PH_OLD    = 3'd2;
localparam PH_GATHER = 3'd3;
localparam PH_ACT    = 3'd4;

function [ENTRIES-1:0] lowest;
    input [ENTRIES-1:0] request;
    begin
        lowest = request & (~request + 1'b1);
    end
endfunction

// Round robin: the lowest request above the last pick, else the lowest.
function [ENTRIES-1:0] rotate_pick;
    input [ENTRIES-1:0] request;
    input [ENTRIES-1:0] last;
    reg   [ENTRIES-1:0] upper;
    begin
        upper = request & ~((last << 1) - 1'b1);
        rotate_pick = (|upper) ? lowest(upper) : lowest(request);
    end
endfunction

function [2:0] entry_index;
    input [ENTRIES-1:0] onehot;
    integer k;
    begin
        entry_index = 3'd0;
        for (k = 0; k < ENTRIES; k = k + 1)
            if (onehot[k])
                entry_index = entry_index | k[2:0];
    end
endfunction

// entry state, flattened
wire [LINE_DEPTH-1:0] data_busy;
wire [ENTRIES-1:0]    entry_busy;
wire [ENTRIES*2-1:0]  entry_op;
wire [ENTRIES*4-1:0]  entry_flags;
wire [ENTRIES*5-1:0]  entry_lock;
wire [ENTRIES*27-1:0] entry_stripe;
wire [ENTRIES*3-1:0]  entry_aux;
wire [ENTRIES-1:0]    send_pend;
wire [ENTRIES-1:0]    fix_pend;
wire [ENTRIES-1:0]    oldbad_pend;
wire [ENTRIES-1:0]    again;
wire [ENTRIES-1:0]    err;
wire [ENTRIES-1:0]    bad_any;
wire [ENTRIES-1:0]    degraded;
wire [ENTRIES-1:0]    full_line;
wire [ENTRIES-1:0]    delta_sent;
wire [ENTRIES-1:0]    credit_early;
wire [ENTRIES-1:0]    credit_back;
wire [4*ENTRIES-1:0]  entry_bank;

wire other_failed = failed_valid & (failed_sub != channel_id);

// Both FIFOs are cleared whenever either side is reset, so while either is
// inactive nothing is issued and every request not yet seen complete is owed again.
wire ch_down      = ~req_fifo_active | ~rsp_fifo_active;

// down-link decode
wire dn_write        = dn_valid & (dn_kind == `DN_WRITE);
wire dn_merge        = dn_valid & (dn_kind == `DN_MERGE);
wire dn_contrib_read = dn_valid & (dn_kind == `DN_READ_CONTRIB);
wire dn_rebuild      = dn_valid & (dn_kind == `DN_REBUILD);
wire dn_contrib      = dn_valid & (dn_kind == `DN_CONTRIB);
wire dn_first        = (dn_flit == 2'd0);
wire dn_last         = (dn_flit == 2'd3);
wire [3:0] dn_quarter = 4'b0001 << dn_flit;

// allocation
reg  [LINE_DEPTH-1:0] free_data;
reg  [ENTRIES-1:0]    fill_entry;
wire [ENTRIES-1:0]    data_target    = {2'b00, free_data};
wire [ENTRIES-1:0]    merge_onehot   = {{(ENTRIES-1){1'b0}}, 1'b1} << MERGE_ENTRY;
wire [ENTRIES-1:0]    rebuild_onehot = {{(ENTRIES-1){1'b0}}, 1'b1} << REBUILD_ENTRY;

// A write with dn_aux[0] set borrows the rebuild entry and its credit.
wire [ENTRIES-1:0] alloc_target =
    dn_write                        ? (dn_aux[0] ? rebuild_onehot : data_target) :
    dn_merge                        ? (dn_flags[`DNF_DATA_ENTRY] ? data_target : merge_onehot) :
    (dn_contrib_read | dn_rebuild)  ? rebuild_onehot :
                                      {ENTRIES{1'b0}};
wire [ENTRIES-1:0] alloc       = dn_first ? alloc_target : {ENTRIES{1'b0}};
wire [ENTRIES-1:0] flit_target = dn_first ? alloc_target : fill_entry;
wire [LINE_DEPTH-1:0] free_now = ~data_busy & ~alloc[LINE_DEPTH-1:0];

always @(posedge clk) begin
    if (rst)
        fill_entry <= {ENTRIES{1'b0}};
    else if (dn_first && (dn_write || dn_merge))
        fill_entry <= alloc_target;

    free_data <= free_now & (~free_now + 1'b1);
end

// The top sends a line only on a credit, so its entry must be free.
always @(posedge clk) begin
    if (!rst && assertions_armed && dn_valid && dn_first && !dn_contrib)
        assert ((|alloc_target) && !(|(alloc_target & entry_busy)));
end

// entries gathering contributions for this flit's lock
wire [ENTRIES-1:0] gather_match;
// older merges and recomputes of this flit's stripe
wire [ENTRIES-1:0] same_stripe;

// response stage
reg        rsp_valid;
reg  [2:0] rsp_tag;
reg        rsp_last;
reg        rsp_bad;
wire       flit_uses_acc = dn_merge | dn_contrib;
wire       rsp_consume   = rsp_valid & ~flit_uses_acc;
wire [3:0] rsp_quarters  = rsp_last ? 4'b1100 : 4'b0011;

assign rsp_pop       = rsp_fifo_valid & (~rsp_valid | rsp_consume);
assign acc_from_flit = flit_uses_acc;

always @(posedge clk) begin
    if (rst || !rsp_fifo_active)
        rsp_valid <= 1'b0;
    else if (rsp_pop)
        rsp_valid <= 1'b1;
    else if (rsp_consume)
        rsp_valid <= 1'b0;

    if (rsp_pop) begin
        rsp_tag  <= rsp_fifo_tag;
        rsp_last <= rsp_fifo_last;
        rsp_bad  <= |rsp_fifo_mask;
    end
end

// controller request issue
// A read takes one slot and reserves both of its response beats. A write takes
// two slots, pushed in consecutive cycles.
reg                iss_valid;
reg  [ENTRIES-1:0] iss_entry;
reg                iss_write;
reg                iss_beat;
reg  [ENTRIES-1:0] iss_last;
reg  [4:0]         reserve;

wire [3:0] req_used   = req_fifo_wptr - req_fifo_rptr;
wire [3:0] req_free   = 4'd8 - req_used;
wire       room_read  = req_free >= (4'd1 + {3'd0, iss_valid});
wire       room_write = req_free >= (4'd2 + {3'd0, iss_valid});
wire       reserve_ok = reserve >= 5'd2;
wire       iss_second = iss_valid & iss_write & ~iss_beat;

wire [ENTRIES-1:0] read_cand;
wire [ENTRIES-1:0] write_cand;
wire [ENTRIES-1:0] issue_cand = (read_cand  & {ENTRIES{room_read & reserve_ok}})
                              | (write_cand & {ENTRIES{room_write}});
wire [ENTRIES-1:0] issue_pick = (~ch_down & ~iss_second) ? rotate_pick(issue_cand, iss_last)
                                                         : {ENTRIES{1'b0}};
wire               pick_read  = |(issue_pick & read_cand);
wire               pick_write = |(issue_pick & write_cand);

always @(posedge clk) begin
    if (rst || ch_down) begin
        iss_valid <= 1'b0;
        iss_beat  <= 1'b0;
    end else if (iss_second) begin
        iss_beat <= 1'b1;
    end else begin
        iss_valid <= |issue_pick;
        iss_write <= pick_write;
        iss_beat  <= 1'b0;
        iss_entry <= issue_pick;
    end

    if (rst)
        iss_last <= {ENTRIES{1'b0}};
    else if (|issue_pick)
        iss_last <= issue_pick;

    if (rst || !rsp_fifo_active)
        reserve <= 5'd16;
    else
        reserve <= reserve - {3'd0, pick_read, 1'b0} + {4'd0, rsp_pop};
end

// up-link request and transmit
// The request shows a different waiting line each cycle, round robin within
// the first class that has one, so a delta that waits for eviction room holds
// back no delta for another bank. Contributions come first, then FIX, then
// rebuilt lines, then deltas. A FIX frees an eviction record, so it must
// never sit behind a delta that waits for room or a rebuilt line that waits
// for the read-response port. The grant names a kind and bank, and we send a
// line of that kind and bank.
reg                up_shown;
reg                tx_active;
reg  [ENTRIES-1:0] tx_entry;
reg  [1:0]         tx_kind;
reg  [1:0]         tx_next;
reg  [ENTRIES-1:0] up_last;

wire [ENTRIES-1:0] send_cand;
wire [ENTRIES-1:0] contrib_cand;
wire [ENTRIES-1:0] rebuilt_cand;
wire [ENTRIES-1:0] fix_cand = fix_pend & ~send_pend;
wire [ENTRIES-1:0] delta_cand = send_cand & ~contrib_cand & ~rebuilt_cand;
wire [ENTRIES-1:0] class_cand = (|contrib_cand) ? contrib_cand :
                                (|fix_cand)     ? fix_cand :
                                (|rebuilt_cand) ? rebuilt_cand :
                                                  delta_cand;
wire [ENTRIES-1:0] up_pick = rotate_pick(class_cand, up_last);
wire               grant   = up_gnt;

reg [1:0]  pick_kind;
reg [1:0]  pick_bank;
integer i;

always @* begin
    pick_kind   = `UP_FIX;
    pick_bank   = 2'd0;
    for (i = 0; i < ENTRIES; i = i + 1) begin
        if (up_pick[i]) begin
            pick_bank   = entry_stripe[i*27 +: 2];
            if (!send_pend[i])
                pick_kind = `UP_FIX;
            else if (entry_op[i*2 +: 2] == OP_WRITE)
                pick_kind = `UP_DELTA;
            else if (entry_op[i*2 +: 2] == OP_CONTRIB)
                pick_kind = `UP_CONTRIB;
            else
                pick_kind = `UP_REBUILT;
        end
    end
end

always @(posedge clk) begin
    if (rst) begin
        up_shown    <= 1'b0;
        up_req_kind <= 2'd0;
        up_req_bank <= 2'd0;
        up_last     <= {ENTRIES{1'b0}};
    end else begin
        up_shown <= |class_cand;
        if (|up_pick) begin
            up_req_kind <= pick_kind;
            up_req_bank <= pick_bank;
            up_last     <= up_pick;
        end
    end
end

assign up_req = up_shown;

// lines that a grant may name, by bank
// They are picked a cycle ahead to keep the pick off the flit path. Grants
// come at least four cycles apart and a line leaves only by its grant, so the
// pick still holds the line that the top saw.
reg [ENTRIES-1:0] delta_ready [0:3];
reg [ENTRIES-1:0] fix_ready [0:3];
reg [ENTRIES-1:0] grant_pick;
integer b;

always @(posedge clk) begin
    for (b = 0; b < 4; b = b + 1) begin
        delta_ready[b] <= lowest(delta_cand & entry_bank[b*ENTRIES +: ENTRIES]);
        fix_ready[b]   <= lowest(fix_cand & entry_bank[b*ENTRIES +: ENTRIES]);
    end
end

always @* begin
    case (up_gnt_kind)
        `UP_DELTA: grant_pick = delta_ready[up_gnt_bank];
        `UP_FIX:   grant_pick = fix_ready[up_gnt_bank];
        default:   grant_pick = rebuild_onehot;
    endcase
end

always @(posedge clk) begin
    if (!rst && assertions_armed && grant)
        assert (|(grant_pick & (send_pend | fix_pend)));
end

always @(posedge clk) begin
    if (rst) begin
        tx_active <= 1'b0;
    end else if (grant) begin
        tx_active <= (up_gnt_kind != `UP_FIX);
        tx_entry  <= grant_pick;
        tx_kind   <= up_gnt_kind;
        tx_next   <= 2'd1;
    end else if (tx_active) begin
        tx_next <= tx_next + 2'd1;
        if (tx_next == 2'd3)
            tx_active <= 1'b0;
    end
end

// flit select for the up-link data register
wire [ENTRIES-1:0] load_entry = grant ? grant_pick : tx_entry;
wire [1:0]         load_kind  = grant ? up_gnt_kind : tx_kind;

assign up_entry   = load_entry;
assign up_quarter = grant ? 4'b0001 : (4'b0001 << tx_next);
assign up_load    = grant | tx_active;
assign up_delta   = (load_kind == `UP_DELTA);
assign up_use_bad = |(load_entry & degraded);

// flit header
reg [4:0]  grant_lock;
reg [26:0] grant_stripe;
reg [2:0]  grant_aux;
reg        grant_error;
reg        grant_add_partial;

always @* begin
    grant_lock        = 5'd0;
    grant_stripe      = 27'd0;
    grant_aux         = 3'd0;
    grant_error       = 1'b0;
    grant_add_partial = 1'b0;
    for (i = 0; i < ENTRIES; i = i + 1) begin
        if (grant_pick[i]) begin
            grant_lock        = entry_lock[i*5 +: 5];
            grant_stripe      = entry_stripe[i*27 +: 27];
            grant_aux         = entry_aux[i*3 +: 3];
            grant_error       = err[i];
            grant_add_partial = entry_flags[i*4 + `DNF_ADD_PARTIAL];
        end
    end
end

always @(posedge clk) begin
    if (rst) begin
        up_valid  <= 1'b0;
        up_kind   <= 2'd0;
        up_flit   <= 2'd0;
        up_lock   <= 5'd0;
        up_stripe <= 27'd0;
        up_flags  <= 2'd0;
        up_target <= 3'd0;
    end else if (grant) begin
        up_valid  <= 1'b1;
        up_kind   <= up_gnt_kind;
        up_flit   <= 2'd0;
        up_lock   <= grant_lock;
        up_stripe <= grant_stripe;
        up_flags[`UPF_ERROR]       <= grant_error & ((up_gnt_kind == `UP_CONTRIB) | (up_gnt_kind == `UP_REBUILT));
        up_flags[`UPF_ADD_PARTIAL] <= grant_add_partial & (up_gnt_kind == `UP_CONTRIB);
        up_target <= (up_gnt_kind == `UP_CONTRIB) ? grant_aux : 3'd0;
    end else begin
        up_valid <= tx_active;
        up_flit  <= tx_next;
    end
end

// controller beat of the issuing entry
reg [1:0]  iss_op;
reg [26:0] iss_stripe;
reg        iss_full_line;
reg        iss_degraded;

always @* begin
    iss_op        = OP_WRITE;
    iss_stripe    = 27'd0;
    iss_full_line = 1'b0;
    iss_degraded  = 1'b0;
    for (i = 0; i < ENTRIES; i = i + 1) begin
        if (iss_entry[i]) begin
            iss_op        = entry_op[i*2 +: 2];
            iss_stripe    = entry_stripe[i*27 +: 27];
            iss_full_line = full_line[i];
            iss_degraded  = degraded[i];
        end
    end
end

assign req_push       = iss_valid;
assign req_write      = iss_write;
assign req_tag        = entry_index(iss_entry);
assign req_addr       = iss_stripe;
assign req_last       = ~iss_write | iss_beat;
assign req_entry      = iss_write ? iss_entry : {ENTRIES{1'b0}};
assign req_half       = iss_beat;
assign req_from_new   = iss_write & (iss_op == OP_WRITE);
assign req_by_mask    = iss_full_line;
assign req_all_bytes  = iss_write & ((iss_op == OP_REBUILD) | (iss_op == OP_MERGE) | iss_full_line);
assign req_good_bytes = iss_write & iss_degraded;

// early data credit
// A write whose DRAM write has been taken when its delta is granted retires
// four cycles later, so its credit can go back before it is free. The top's
// quickest use of a data credit is a MERGE on a data entry (repeater, hub
// register, credit counter, down-link output register, repeater), whose first
// flit is at our pin five cycles after the pulse. The pulse can therefore come
// the cycle after the grant, CREDIT_LEAD = 4 cycles before the entry is free,
// which is the most this scheme gives. Without the repeaters it must be 3.
localparam CREDIT_LEAD = 4;

wire early_credit = |credit_early;
wire credit_due;

generate
    if (CREDIT_LEAD == 4) begin : credit_at_grant
        assign credit_due = early_credit;
    end else begin : credit_after_grant
        reg credit_wait_q;

        always @(posedge clk)
            credit_wait_q <= ~rst & early_credit;

        assign credit_due = credit_wait_q;
    end
endgenerate

// retire and completions
// An entry whose credit went back early retires first, so it is free in time.
// No other data entry retires while an early credit is sent, because each
// credit output pulses once a cycle.
wire [ENTRIES-1:0] retire_ready;
wire [ENTRIES-1:0] data_entries = {2'b00, {LINE_DEPTH{1'b1}}};
wire [ENTRIES-1:0] early_ready  = retire_ready & credit_back;
wire [ENTRIES-1:0] retire_open  = retire_ready & ~(data_entries & {ENTRIES{credit_due}});
wire [ENTRIES-1:0] notify_pick  = (|early_ready) ? lowest(early_ready) : lowest(retire_open | oldbad_pend);
wire [ENTRIES-1:0] retire       = notify_pick & retire_ready;
wire               notify_old   = |(notify_pick & oldbad_pend);

reg [1:0] notify_op;
reg [4:0] notify_lock;
reg [2:0] notify_aux;
reg       notify_error;
reg       notify_delta;
reg       notify_degraded;
reg       notify_bad;

always @* begin
    notify_op       = OP_WRITE;
    notify_lock     = 5'd0;
    notify_aux      = 3'd0;
    notify_error    = 1'b0;
    notify_delta    = 1'b0;
    notify_degraded = 1'b0;
    notify_bad      = 1'b0;
    for (i = 0; i < ENTRIES; i = i + 1) begin
        if (notify_pick[i]) begin
            notify_op       = entry_op[i*2 +: 2];
            notify_lock     = entry_lock[i*5 +: 5];
            notify_aux      = entry_aux[i*3 +: 3];
            notify_error    = err[i] | (again[i] & (entry_op[i*2 +: 2] == OP_WRITE));
            notify_delta    = delta_sent[i];
            notify_degraded = degraded[i];
            notify_bad      = bad_any[i];
        end
    end
end

always @(posedge clk) begin
    if (rst) begin
        up_cmp_valid      <= 1'b0;
        up_cmp_lock       <= 5'd0;
        up_cmp_code       <= 2'd0;
        up_cmp_error      <= 1'b0;
        up_mdone_valid    <= 1'b0;
        up_mdone_rec      <= 3'd0;
        up_mdone_error    <= 1'b0;
        up_credit_data    <= 1'b0;
        up_credit_merge   <= 1'b0;
        up_credit_rebuild <= 1'b0;
        dn_ready          <= 1'b0;
    end else begin
        up_cmp_valid   <= notify_old | ((|retire) & ((notify_op == OP_WRITE) | (notify_op == OP_REBUILD)));
        up_cmp_lock    <= notify_lock;
        up_cmp_error   <= ~notify_old & notify_error;
        if (notify_old)
            up_cmp_code <= `CMP_OLD_BAD;
        else if (notify_op == OP_WRITE && notify_delta)
            up_cmp_code <= notify_degraded ? `CMP_BAD_DONE : `CMP_DONE_DELTA;
        else
            up_cmp_code <= `CMP_DONE;

        up_mdone_valid <= (|retire) & (notify_op == OP_MERGE);
        up_mdone_rec   <= notify_aux;
        up_mdone_error <= notify_bad;

        up_credit_data    <= credit_due | (|(retire[LINE_DEPTH-1:0] & ~credit_back[LINE_DEPTH-1:0]));
        up_credit_merge   <= retire[MERGE_ENTRY];
        up_credit_rebuild <= retire[REBUILD_ENTRY];

        dn_ready <= 1'b1;
    end
end

// entries
genvar e;
generate
    for (e = 0; e < ENTRIES; e = e + 1) begin : entry
        reg         busy_q;
        reg  [1:0]  op_q;
        reg  [2:0]  phase_q;
        reg  [3:0]  flags_q;
        reg  [4:0]  lock_q;
        reg  [26:0] stripe_q;
        reg  [2:0]  aux_q;
        reg  [2:0]  contribs_q;
        reg  [3:0]  loaded_q;
        reg  [3:0]  mark_q;
        reg  [ENTRIES-1:0] order_q;
        reg         send_q;
        reg         fix_q;
        reg         low_q;
        reg         write_q;
        reg         issued_q;
        reg         wait_q;
        reg         again_q;
        reg         oldbad_q;
        reg         err_q;
        reg         bad_q;
        reg         degraded_q;
        reg         full_q;
        reg         delta_q;
        reg         read_sent_q;
        reg         credit_q;

        wire fill_done   = (phase_q == PH_FILL) & flit_target[e] & dn_last & (dn_write | dn_merge);
        // A replayed read returns its first beat again, which must not be
        // written twice because a merge XORs it into the partial parity.
        wire repeat_low  = low_q & ~rsp_last;
        wire beat_in     = rsp_consume & (rsp_tag == e) & busy_q & (phase_q == PH_OLD) & ~repeat_low;
        wire old_done    = beat_in & rsp_last;
        wire old_bad     = bad_q | rsp_bad;
        wire contrib_in  = dn_contrib & gather_match[e];
        wire gather_done = contrib_in & dn_last & (contribs_q == 3'd6);
        wire gather_err  = err_q | dn_flags[`UPF_ERROR];
        wire granted     = grant & grant_pick[e];
        wire pushed_last = iss_valid & iss_write & iss_beat & iss_entry[e];
        wire taken       = wait_q & req_fifo_active & ((req_fifo_rptr - mark_q) < 4'd8);
        wire [3:0] quarters_written = acc_write[e*4 +: 4];

        // A write reads its old line from the first flit on, because the
        // stripe is in the header. A write in the lent rebuild entry is never
        // redone, since two such redos in two partitions would each hold the
        // entry that the other needs, so its bad bytes are left out instead.
        wire early_read  = (op_q == OP_WRITE) & flags_q[`DNF_SEND_DELTA] & ~flags_q[`DNF_OLD_REBUILD];
        wire read_out    = read_sent_q | issue_pick[e];
        wire keep_bad    = other_failed | ((e == REBUILD_ENTRY) & (op_q == OP_WRITE));

        assign entry_busy[e]             = busy_q;
        assign entry_op[e*2 +: 2]        = op_q;
        assign entry_flags[e*4 +: 4]     = flags_q;
        assign entry_lock[e*5 +: 5]      = lock_q;
        assign entry_stripe[e*27 +: 27]  = stripe_q;
        assign entry_aux[e*3 +: 3]       = aux_q;
        assign send_pend[e]   = send_q;
        assign fix_pend[e]    = fix_q;
        assign oldbad_pend[e] = oldbad_q;
        assign again[e]       = again_q;
        assign err[e]         = err_q;
        assign bad_any[e]     = bad_q;
        assign degraded[e]    = degraded_q;
        assign full_line[e]   = full_q;
        assign delta_sent[e]  = delta_q;
        assign credit_back[e] = credit_q;
        assign entry_bank[e]             = (stripe_q[1:0] == 2'd0);
        assign entry_bank[ENTRIES + e]   = (stripe_q[1:0] == 2'd1);
        assign entry_bank[2*ENTRIES + e] = (stripe_q[1:0] == 2'd2);
        assign entry_bank[3*ENTRIES + e] = (stripe_q[1:0] == 2'd3);
        assign credit_early[e] = (e < LINE_DEPTH) & granted & (up_gnt_kind == `UP_DELTA) & ~write_q;

        assign gather_match[e] = busy_q & (phase_q == PH_GATHER) & (lock_q == dn_lock);
        assign same_stripe[e]  = busy_q & ~retire[e] & (stripe_q == dn_stripe)
                               & ((op_q == OP_MERGE) | ((op_q == OP_REBUILD) & flags_q[`DNF_RECOMPUTE]));

        assign read_cand[e]  = busy_q & ~|order_q
                             & ((phase_q == PH_READ) | ((phase_q == PH_FILL) & early_read & ~read_sent_q));
        assign write_cand[e] = write_q & ~issued_q;
        assign send_cand[e]  = send_q;
        assign contrib_cand[e] = send_cand[e] & (op_q == OP_CONTRIB);
        assign rebuilt_cand[e] = send_cand[e] & (op_q == OP_REBUILD);

        assign retire_ready[e] = busy_q & (phase_q == PH_ACT) & ~send_q & ~fix_q & ~write_q
                               & ~(tx_active & tx_entry[e]);

        if (e < LINE_DEPTH) begin : data_only
            assign data_busy[e]        = busy_q;
            assign new_write[e*4 +: 4] = (dn_write & flit_target[e]) ? dn_quarter : 4'b0000;
        end

        if (e == REBUILD_ENTRY) begin : lent_only
            assign new_write[LINE_DEPTH*4 +: 4] = (dn_write & flit_target[e]) ? dn_quarter : 4'b0000;
        end

        assign bad_write[e*2 +: 2] = beat_in ? {rsp_last, ~rsp_last} : 2'b00;

        assign acc_write[e*4 +: 4] = ((((dn_merge & flit_target[e]) | contrib_in) ? dn_quarter : 4'b0000)
                                   | (beat_in ? rsp_quarters : 4'b0000));
        assign acc_keep[e*4 +: 4]  = alloc[e] ? 4'b0000 : loaded_q;

        always @(posedge clk) begin
            if (rst) begin
                busy_q     <= 1'b0;
                send_q     <= 1'b0;
                fix_q      <= 1'b0;
                write_q    <= 1'b0;
                issued_q   <= 1'b0;
                wait_q     <= 1'b0;
                oldbad_q   <= 1'b0;
                degraded_q <= 1'b0;
                full_q     <= 1'b0;
                credit_q   <= 1'b0;
                order_q    <= {ENTRIES{1'b0}};
            end else if (alloc[e]) begin
                busy_q     <= 1'b1;
                op_q       <= dn_write        ? OP_WRITE :
                              dn_merge        ? OP_MERGE :
                              dn_contrib_read ? OP_CONTRIB :
                                                OP_REBUILD;
                phase_q    <= (dn_write | dn_merge) ? PH_FILL :
                              dn_contrib_read       ? PH_READ :
                                                      PH_GATHER;
                flags_q    <= dn_flags;
                lock_q     <= dn_lock;
                stripe_q   <= dn_stripe;
                aux_q      <= dn_aux;
                contribs_q <= 3'd0;
                loaded_q   <= quarters_written;
                order_q    <= dn_merge ? same_stripe : {ENTRIES{1'b0}};
                send_q     <= 1'b0;
                fix_q      <= 1'b0;
                low_q      <= 1'b0;
                write_q    <= 1'b0;
                issued_q   <= 1'b0;
                wait_q     <= 1'b0;
                again_q    <= 1'b0;
                oldbad_q   <= 1'b0;
                err_q      <= 1'b0;
                bad_q      <= 1'b0;
                degraded_q <= 1'b0;
                full_q     <= dn_write & dn_flags[`DNF_FULL_LINE];
                delta_q    <= 1'b0;
                read_sent_q <= 1'b0;
                credit_q    <= 1'b0;
            end else if (busy_q) begin
                loaded_q <= loaded_q | quarters_written;
                order_q  <= order_q & ~retire;

                // fill
                if (fill_done) begin
                    if (op_q == OP_MERGE)
                        phase_q <= PH_READ;
                    else if (flags_q[`DNF_OLD_REBUILD])
                        phase_q <= PH_GATHER;
                    else if (flags_q[`DNF_SEND_DELTA])
                        phase_q <= read_out ? PH_OLD : PH_READ;
                    else begin
                        phase_q <= PH_ACT;
                        write_q <= flags_q[`DNF_WRITE_DRAM];
                    end
                end

                // read issued
                if (issue_pick[e] && phase_q == PH_READ)
                    phase_q <= PH_OLD;
                if (issue_pick[e] && phase_q == PH_FILL)
                    read_sent_q <= 1'b1;

                // old line back
                if (beat_in)
                    bad_q <= old_bad;
                if (beat_in && !rsp_last)
                    low_q <= 1'b1;
                if (old_done) begin
                    if (old_bad && !keep_bad && op_q == OP_WRITE) begin
                        // redone under the same lock from seven contributions
                        phase_q    <= PH_GATHER;
                        oldbad_q   <= 1'b1;
                        full_q     <= 1'b1;
                        loaded_q   <= 4'b0000;
                        contribs_q <= 3'd0;
                    end else begin
                        phase_q    <= PH_ACT;
                        degraded_q <= old_bad & (keep_bad | (op_q == OP_MERGE));
                        case (op_q)
                            OP_WRITE: begin
                                send_q  <= 1'b1;
                                write_q <= flags_q[`DNF_WRITE_DRAM];
                            end
                            OP_MERGE: begin
                                // A bad parity byte stays marked, and the
                                // recompute repairs it. The good bytes are
                                // merged first, because a spoilt recompute
                                // writes nothing.
                                write_q <= 1'b1;
                                fix_q   <= old_bad & ~other_failed;
                            end
                            default: begin
                                send_q <= 1'b1;
                                err_q  <= old_bad;
                            end
                        endcase
                    end
                end

                // contributions
                if (contrib_in) begin
                    err_q <= gather_err;
                    if (dn_last)
                        contribs_q <= contribs_q + 3'd1;
                end
                if (gather_done) begin
                    phase_q <= PH_ACT;
                    if (op_q == OP_REBUILD && !flags_q[`DNF_RECOMPUTE]) begin
                        send_q <= 1'b1;
                    end else if (op_q == OP_REBUILD) begin
                        write_q <= ~gather_err;
                    end else begin
                        send_q  <= ~gather_err & flags_q[`DNF_SEND_DELTA];
                        write_q <= ~gather_err & flags_q[`DNF_WRITE_DRAM];
                    end
                end
                if (notify_pick[e] && oldbad_q)
                    oldbad_q <= 1'b0;

                // controller write, owed until the read pointer passes its last beat
                if (issue_pick[e] && write_cand[e])
                    issued_q <= 1'b1;
                if (pushed_last) begin
                    wait_q <= 1'b1;
                    mark_q <= req_fifo_wptr + 4'd1;
                end

                // up-link grant
                if (credit_early[e])
                    credit_q <= 1'b1;
                if (granted && up_gnt_kind == `UP_FIX) begin
                    fix_q <= 1'b0;
                end else if (granted) begin
                    send_q  <= 1'b0;
                    delta_q <= 1'b1;
                end

                // channel reset: replay the read or the write
                // A write taken just before the reset may not have shown in the
                // read pointer yet, and is then written twice, which is harmless.
                if (ch_down) begin
                    if ((phase_q == PH_OLD && !old_done) || (fill_done && read_sent_q))
                        phase_q <= PH_READ;
                    read_sent_q <= 1'b0;
                    issued_q    <= 1'b0;
                    wait_q      <= 1'b0;
                    if (issued_q && write_q && !taken)
                        again_q <= 1'b1;
                end
                if (taken) begin
                    write_q <= 1'b0;
                    wait_q  <= 1'b0;
                end

                if (retire[e])
                    busy_q <= 1'b0;
            end
        end

        // An early read cannot be answered before the last flit of its line.
        always @(posedge clk) begin
            if (!rst && assertions_armed)
                assert (!(rsp_consume && rsp_tag == e && busy_q && phase_q == PH_FILL));
        end
    end
endgenerate

endmodule
