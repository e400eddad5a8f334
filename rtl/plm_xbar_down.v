`include "plm_defines.vh"

// Down-link scheduling, with an output register per partition that drives
// dn_* over the long wire. Contribution flits arrive in cycles that the hub
// booked at their grant and always take the register. Merges, commands and
// write lines start only in free cycles and toward a partition with dn_ready.

module plm_xbar_down (
    input  wire          clk,
    input  wire          rst_n,

    // down-links of the eight partitions
    input  wire [7:0]    dn_ready,
    output reg  [7:0]    dn_valid,
    output reg  [23:0]   dn_kind,
    output reg  [15:0]   dn_flit,
    output reg  [1023:0] dn_data,
    output reg  [127:0]  dn_mask,
    output reg  [39:0]   dn_lock,
    output reg  [215:0]  dn_stripe,
    output reg  [31:0]   dn_flags,
    output reg  [23:0]   dn_aux,

    // credits
    input  wire [7:0]    credit_data,
    input  wire [7:0]    credit_merge,
    input  wire [7:0]    credit_rebuild,
    input  wire [7:0]    take_data_credit,
    input  wire [7:0]    take_rebuild_credit,
    output wire [7:0]    data_credit_ok,
    output wire [7:0]    rebuild_credit_ok,
    output wire [7:0]    partition_ready,
    output wire          command_pending,

    // commands of whole-stripe operations
    input  wire [7:0]    command_load,
    input  wire [7:0]    command_rebuild,
    input  wire [4:0]    command_lock,
    input  wire [26:0]   command_stripe,
    input  wire [2:0]    command_target,
    input  wire [2:0]    command_partial,
    input  wire          command_recompute,

    // bookings for contributions
    input  wire [7:0]    book,

    // contributions from the banks, zero while not valid
    input  wire [31:0]   pass_target,
    input  wire [7:0]    pass_flit,
    input  wire [511:0]  pass_data,
    input  wire [19:0]   pass_lock,
    input  wire [107:0]  pass_stripe,
    input  wire [7:0]    pass_flags,
    input  wire [11:0]   pass_src,

    // merges from the banks
    input  wire [3:0]    merge_req,
    input  wire [11:0]   merge_part,
    input  wire [107:0]  merge_stripe,
    input  wire [11:0]   merge_rec,
    input  wire [7:0]    merge_flit,
    input  wire [511:0]  merge_data,
    output reg  [3:0]    merge_start,

    // write lines from the fabric port
    input  wire [3:0]    pool_ready,
    input  wire [11:0]   pool_part,
    input  wire [19:0]   pool_lock,
    input  wire [107:0]  pool_stripe,
    input  wire [15:0]   pool_flags,
    input  wire [3:0]    pool_lend,
    input  wire [7:0]    pool_flit,
    input  wire [511:0]  pool_data,
    input  wire [63:0]   pool_mask,
    output reg  [3:0]    pool_start
);

    // Assertions wait for the first reset, because a random start state is
    // not a state of the design. The register drives nothing else.
    reg assertions_armed;
    initial assertions_armed = 1'b0;
    always @(posedge clk) begin
        if (!rst_n)
            assertions_armed <= 1'b1;
    end

    integer p;
    integer b;
    integer e;

    localparam [2:0] DATA_CREDITS = `PLM_LINE_DEPTH;

    reg [7:0] ready;

    always @(posedge clk) begin
        if (!rst_n) begin
            ready <= 8'd0;
        end else begin
            ready <= dn_ready;
        end
    end

    assign partition_ready = ready;

    // per-partition state
    reg [10:0] calendar [0:7];
    reg [1:0]  left [0:7];
    reg        from_merge [0:7];
    reg [1:0]  from_pool [0:7];
    reg [2:0]  data_credits [0:7];
    reg [7:0]  merge_credits;
    reg [7:0]  rebuild_credits;
    reg [7:0]  command_valid;
    reg [7:0]  command_is_rebuild;
    reg [4:0]  command_lock_q;
    reg [26:0] command_stripe_q;
    reg [2:0]  command_target_q;
    reg [2:0]  command_partial_q;
    reg        command_recompute_q;

    // start decisions
    reg [7:0] start_merge;
    reg [7:0] merge_on_data;
    reg [7:0] start_command;
    reg [7:0] start_pool;
    reg [1:0] start_entry [0:7];
    reg [7:0] idle;
    reg [1:0] home_bank;
    reg [3:0] candidates;

    always @(*) begin
        merge_start = 4'd0;
        pool_start = 4'd0;
        for (p = 0; p < 8; p = p + 1) begin
            home_bank = p[1:0];
            idle[p] = left[p] == 2'd0;
            start_merge[p] = ready[p] && idle[p] && calendar[p][3:0] == 4'd0
                             && merge_req[home_bank] && merge_part[home_bank*3 +: 3] == p[2:0]
                             && (merge_credits[p] || data_credits[p] > {2'd0, take_data_credit[p]} + 3'd1);
            merge_on_data[p] = !merge_credits[p];
            start_command[p] = ready[p] && idle[p] && !calendar[p][0] && command_valid[p] && !start_merge[p];
            for (e = 0; e < 4; e = e + 1) begin
                candidates[e] = pool_ready[e] && pool_part[e*3 +: 3] == p[2:0];
            end
            start_entry[p] = 2'd0;
            for (e = 3; e >= 0; e = e - 1) begin
                if (candidates[e]) begin
                    start_entry[p] = e[1:0];
                end
            end
            start_pool[p] = ready[p] && idle[p] && calendar[p][3:0] == 4'd0 && candidates != 4'd0
                            && !start_merge[p] && !start_command[p];
            if (start_merge[p]) begin
                merge_start[home_bank] = 1'b1;
            end
            if (start_pool[p]) begin
                pool_start[start_entry[p]] = 1'b1;
            end
        end
    end

    // line progress, calendars, commands and credits
    always @(posedge clk) begin
        for (p = 0; p < 8; p = p + 1) begin
            if (!rst_n) begin
                calendar[p] <= 11'd0;
                left[p] <= 2'd0;
                data_credits[p] <= DATA_CREDITS;
                merge_credits[p] <= 1'b1;
                rebuild_credits[p] <= 1'b1;
                command_valid[p] <= 1'b0;
            end else begin
                calendar[p] <= {1'b0, calendar[p][10:1]} | (book[p] ? 11'b111_1000_0000 : 11'd0);
                if (start_merge[p] || start_pool[p]) begin
                    left[p] <= 2'd3;
                end else if (left[p] != 2'd0) begin
                    left[p] <= left[p] - 2'd1;
                end
                data_credits[p] <= data_credits[p] + {2'd0, credit_data[p]} - {2'd0, take_data_credit[p]}
                                   - {2'd0, start_merge[p] && merge_on_data[p]};
                merge_credits[p] <= (merge_credits[p] || credit_merge[p]) && !(start_merge[p] && !merge_on_data[p]);
                rebuild_credits[p] <= (rebuild_credits[p] || credit_rebuild[p]) && !command_load[p] && !take_rebuild_credit[p];
                if (command_load[p]) begin
                    command_valid[p] <= 1'b1;
                end else if (start_command[p]) begin
                    command_valid[p] <= 1'b0;
                end
            end
        end
    end

    always @(posedge clk) begin
        for (p = 0; p < 8; p = p + 1) begin
            if (start_merge[p] || start_pool[p]) begin
                from_merge[p] <= start_merge[p];
                from_pool[p] <= start_entry[p];
            end
            if (command_load[p]) begin
                command_is_rebuild[p] <= command_rebuild[p];
            end
        end
    end

    // fields shared by the commands of one operation
    always @(posedge clk) begin
        if (command_load != 8'd0) begin
            command_lock_q <= command_lock;
            command_stripe_q <= command_stripe;
            command_target_q <= command_target;
            command_partial_q <= command_partial;
            command_recompute_q <= command_recompute;
        end
    end

    assign command_pending = command_valid != 8'd0;

    // a credit is never taken twice or when it is not there
    always @(posedge clk) begin
        if (rst_n && assertions_armed) begin
            assert ((take_rebuild_credit & command_load) == 8'd0);
            assert ((take_rebuild_credit & ~rebuild_credits) == 8'd0);
            for (p = 0; p < 8; p = p + 1) begin
                assert (!take_data_credit[p] || data_credits[p] != 3'd0);
            end
        end
    end

    // The sequencer takes a lookup's credit a cycle after the lookup, so the
    // credits it may still use leave out a take that is on its way.
    genvar g;
    generate
        for (g = 0; g < 8; g = g + 1) begin : g_credit
            assign data_credit_ok[g] = data_credits[g] > {2'd0, take_data_credit[g]};
            assign rebuild_credit_ok[g] = rebuild_credits[g] && !take_rebuild_credit[g];
        end
    endgenerate

    // The hub grants one contribution line at a time, so at most one bank
    // passes a flit in any cycle and their registers can simply be ORed.
    reg [7:0]   pass_bus_target;
    reg [1:0]   pass_bus_flit;
    reg [127:0] pass_bus_data;
    reg [4:0]   pass_bus_lock;
    reg [26:0]  pass_bus_stripe;
    reg [1:0]   pass_bus_flags;
    reg [2:0]   pass_bus_src;

    always @(*) begin
        pass_bus_target = 8'd0;
        pass_bus_flit = 2'd0;
        pass_bus_data = 128'd0;
        pass_bus_lock = 5'd0;
        pass_bus_stripe = 27'd0;
        pass_bus_flags = 2'd0;
        pass_bus_src = 3'd0;
        for (b = 0; b < 4; b = b + 1) begin
            pass_bus_target = pass_bus_target | pass_target[b*8 +: 8];
            pass_bus_flit = pass_bus_flit | pass_flit[b*2 +: 2];
            pass_bus_data = pass_bus_data | pass_data[b*128 +: 128];
            pass_bus_lock = pass_bus_lock | pass_lock[b*5 +: 5];
            pass_bus_stripe = pass_bus_stripe | pass_stripe[b*27 +: 27];
            pass_bus_flags = pass_bus_flags | pass_flags[b*2 +: 2];
            pass_bus_src = pass_bus_src | pass_src[b*3 +: 3];
        end
    end

    // output registers
    reg [7:0] pass_here;
    reg [7:0] merge_here;
    reg [7:0] pool_here;
    reg [1:0] entry [0:7];

    always @(*) begin
        for (p = 0; p < 8; p = p + 1) begin
            pass_here[p] = pass_bus_target[p];
            merge_here[p] = start_merge[p] || (!idle[p] && from_merge[p]);
            entry[p] = start_pool[p] ? start_entry[p] : from_pool[p];
            pool_here[p] = start_pool[p] || (!idle[p] && !from_merge[p]);
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            dn_valid <= 8'd0;
        end else begin
            dn_valid <= pass_here | merge_here | pool_here | start_command;
        end
    end

    always @(posedge clk) begin
        for (p = 0; p < 8; p = p + 1) begin
            if (pass_here[p]) begin
                dn_kind[p*3 +: 3] <= `DN_CONTRIB;
                dn_flit[p*2 +: 2] <= pass_bus_flit;
                dn_data[p*128 +: 128] <= pass_bus_data;
                dn_mask[p*16 +: 16] <= 16'd0;
                dn_lock[p*5 +: 5] <= pass_bus_lock;
                dn_stripe[p*27 +: 27] <= pass_bus_stripe;
                dn_flags[p*4 +: 4] <= {2'd0, pass_bus_flags};
                dn_aux[p*3 +: 3] <= pass_bus_src;
            end else if (merge_here[p]) begin
                dn_kind[p*3 +: 3] <= `DN_MERGE;
                dn_flit[p*2 +: 2] <= merge_flit[p[1:0]*2 +: 2];
                dn_data[p*128 +: 128] <= merge_data[p[1:0]*128 +: 128];
                dn_mask[p*16 +: 16] <= 16'd0;
                dn_lock[p*5 +: 5] <= 5'd0;
                dn_stripe[p*27 +: 27] <= merge_stripe[p[1:0]*27 +: 27];
                dn_aux[p*3 +: 3] <= merge_rec[p[1:0]*3 +: 3];
                if (start_merge[p]) begin
                    dn_flags[p*4 +: 4] <= {3'd0, merge_on_data[p]};
                end
            end else if (start_command[p]) begin
                dn_kind[p*3 +: 3] <= command_is_rebuild[p] ? `DN_REBUILD : `DN_READ_CONTRIB;
                dn_flit[p*2 +: 2] <= 2'd0;
                dn_data[p*128 +: 128] <= 128'd0;
                dn_mask[p*16 +: 16] <= 16'd0;
                dn_lock[p*5 +: 5] <= command_lock_q;
                dn_stripe[p*27 +: 27] <= command_stripe_q;
                dn_flags[p*4 +: 4] <= 4'd0;
                if (command_is_rebuild[p]) begin
                    dn_flags[p*4 + `DNF_RECOMPUTE] <= command_recompute_q;
                end else begin
                    dn_flags[p*4 + `DNF_ADD_PARTIAL] <= command_partial_q == p[2:0];
                end
                dn_aux[p*3 +: 3] <= command_is_rebuild[p] ? 3'd0 : command_target_q;
            end else begin
                dn_kind[p*3 +: 3] <= `DN_WRITE;
                dn_flit[p*2 +: 2] <= pool_flit[entry[p]*2 +: 2];
                dn_data[p*128 +: 128] <= pool_data[entry[p]*128 +: 128];
                dn_mask[p*16 +: 16] <= pool_mask[entry[p]*16 +: 16];
                dn_lock[p*5 +: 5] <= pool_lock[entry[p]*5 +: 5];
                dn_stripe[p*27 +: 27] <= pool_stripe[entry[p]*27 +: 27];
                dn_flags[p*4 +: 4] <= pool_flags[entry[p]*4 +: 4];
                dn_aux[p*3 +: 3] <= {2'd0, pool_lend[entry[p]]};
            end
        end
    end

endmodule
