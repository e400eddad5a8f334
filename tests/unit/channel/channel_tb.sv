// Channel partition alone: directed operations against a controller model
// that answers out of order and a model of the top's link side

`timescale 1ps/1ps
`include "plm_defines.vh"

module channel_tb;

int core_period = 741;
int ch_period   = 1250;
int seed        = 1;

reg core_clk = 0;
reg ch_clk   = 0;
always #(core_period / 2) core_clk = ~core_clk;
initial begin
    #(ch_period / 5);
    forever #(ch_period / 2) ch_clk = ~ch_clk;
end

// ports
reg          core_sync_rst_n = 0;
reg  [2:0]   cfg_channel_id = 3'd2;
reg          cfg_failed_valid = 0;
reg  [2:0]   cfg_failed_sub = 0;
reg          dn_valid = 0;
reg  [2:0]   dn_kind = 0;
reg  [1:0]   dn_flit = 0;
reg  [127:0] dn_data = 0;
reg  [15:0]  dn_mask = 0;
reg  [4:0]   dn_lock = 0;
reg  [26:0]  dn_stripe = 0;
reg  [3:0]   dn_flags = 0;
reg  [2:0]   dn_aux = 0;
wire         dn_ready;
wire         up_credit_data;
wire         up_credit_merge;
wire         up_credit_rebuild;
wire         up_req;
wire [1:0]   up_req_kind;
wire [1:0]   up_req_bank;
reg          up_gnt = 0;
reg  [1:0]   up_gnt_kind = 0;
reg  [1:0]   up_gnt_bank = 0;
wire         up_valid;
wire [1:0]   up_kind;
wire [1:0]   up_flit;
wire [127:0] up_data;
wire [4:0]   up_lock;
wire [26:0]  up_stripe;
wire [1:0]   up_flags;
wire [2:0]   up_target;
wire         up_cmp_valid;
wire [4:0]   up_cmp_lock;
wire [1:0]   up_cmp_code;
wire         up_cmp_error;
wire         up_mdone_valid;
wire [2:0]   up_mdone_rec;
wire         up_mdone_error;
reg          ch_rst_n = 0;
wire         ch_req_valid;
reg          ch_req_ready = 0;
wire         ch_req_write;
wire [2:0]   ch_req_tag;
wire [26:0]  ch_req_addr;
wire [255:0] ch_req_data;
wire [31:0]  ch_req_mask;
wire         ch_req_last;
reg          ch_rsp_valid = 0;
reg  [2:0]   ch_rsp_tag = 0;
reg  [255:0] ch_rsp_data = 0;
reg  [31:0]  ch_rsp_mask = 0;
reg          ch_rsp_last = 0;
wire [`PLM_CH_SCAN-1:0] scan_out;

plm_channel dut (
    .core_clk (core_clk), .core_sync_rst_n (core_sync_rst_n),
    .cfg_channel_id (cfg_channel_id), .cfg_failed_valid (cfg_failed_valid), .cfg_failed_sub (cfg_failed_sub),
    .dn_valid (dn_valid), .dn_kind (dn_kind), .dn_flit (dn_flit), .dn_data (dn_data), .dn_mask (dn_mask),
    .dn_lock (dn_lock), .dn_stripe (dn_stripe), .dn_flags (dn_flags), .dn_aux (dn_aux), .dn_ready (dn_ready),
    .up_credit_data (up_credit_data), .up_credit_merge (up_credit_merge), .up_credit_rebuild (up_credit_rebuild),
    .up_req (up_req), .up_req_kind (up_req_kind), .up_req_bank (up_req_bank), .up_gnt (up_gnt),
    .up_gnt_kind (up_gnt_kind), .up_gnt_bank (up_gnt_bank),
    .up_valid (up_valid), .up_kind (up_kind), .up_flit (up_flit), .up_data (up_data), .up_lock (up_lock),
    .up_stripe (up_stripe), .up_flags (up_flags), .up_target (up_target),
    .up_cmp_valid (up_cmp_valid), .up_cmp_lock (up_cmp_lock), .up_cmp_code (up_cmp_code), .up_cmp_error (up_cmp_error),
    .up_mdone_valid (up_mdone_valid), .up_mdone_rec (up_mdone_rec), .up_mdone_error (up_mdone_error),
    .ch_clk (ch_clk), .ch_rst_n (ch_rst_n),
    .ch_req_valid (ch_req_valid), .ch_req_ready (ch_req_ready), .ch_req_write (ch_req_write), .ch_req_tag (ch_req_tag),
    .ch_req_addr (ch_req_addr), .ch_req_data (ch_req_data), .ch_req_mask (ch_req_mask), .ch_req_last (ch_req_last),
    .ch_rsp_valid (ch_rsp_valid), .ch_rsp_tag (ch_rsp_tag), .ch_rsp_data (ch_rsp_data), .ch_rsp_mask (ch_rsp_mask),
    .ch_rsp_last (ch_rsp_last),
    .scan_en (1'b0), .scan_in ({`PLM_CH_SCAN{1'b0}}), .scan_out (scan_out)
);

// results
int passed = 0;
int failed = 0;

task automatic check(input bit ok, input string what);
    if (ok)
        passed++;
    else begin
        failed++;
        $display("FAIL at %0t: %s", $time, what);
    end
endtask

function automatic bit [511:0] random_line();
    bit [511:0] line;
    for (int k = 0; k < 16; k++)
        line[k*32 +: 32] = $urandom;
    return line;
endfunction

function automatic bit [511:0] byte_bits(input bit [63:0] bytes);
    bit [511:0] bits;
    for (int k = 0; k < 64; k++)
        bits[k*8 +: 8] = {8{bytes[k]}};
    return bits;
endfunction

// controller model
// Writes land at acceptance, reads take their data then and answer 20 to 50
// channel cycles later, in any order across reads.
bit [511:0] memory [int];
bit [63:0]  memory_bad [int];
int         memory_writes [int];
int         ready_percent = 70;
bit         write_half = 0;
bit         stall_after_first_beat = 0;
// Hold every write at the head of the request port. Ready also drops for a
// cycle after each request taken, so that a write never slips through.
bit         hold_writes = 0;
bit [2:0]   burst_tag;
bit [26:0]  burst_addr;

typedef struct {
    bit [2:0]   tag;
    int         address;
    bit [511:0] line;
    bit [63:0]  bad;
    int         due;
} read_t;

read_t reads [$];
int    ch_cycle = 0;
int    reads_taken = 0;
int    reads_by_tag [8];
int    zero_mask_beats = 0;
int    early_write_beats = 0;
int    first_beats = 0;
bit    stray_beat = 0;

function automatic bit [511:0] read_memory(input int address);
    return memory.exists(address) ? memory[address] : 512'd0;
endfunction

always @(posedge ch_clk) begin
    ch_cycle++;
    if (!ch_rst_n) begin
        reads.delete();
        write_half = 0;
    end else if (ch_req_valid && ch_req_ready) begin
        if (ch_req_write) begin
            int address;
            bit [511:0] line;
            bit [63:0]  bad;
            address = ch_req_addr;
            line = read_memory(address);
            bad = memory_bad.exists(address) ? memory_bad[address] : 64'd0;
            for (int k = 0; k < 32; k++)
                if (ch_req_mask[k]) begin
                    line[(write_half*32 + k)*8 +: 8] = ch_req_data[k*8 +: 8];
                    bad[write_half*32 + k] = 1'b0;
                end
            memory[address] = line;
            memory_bad[address] = bad;
            memory_writes[address] = memory_writes.exists(address) ? memory_writes[address] + 1 : 1;
            foreach (reads[k])
                if (reads[k].address == address && reads[k].tag == ch_req_tag)
                    early_write_beats++;
            if (ch_req_mask == 0)
                zero_mask_beats++;
            check(ch_req_last == write_half, "write beats in order");
            if (write_half)
                check(ch_req_tag == burst_tag && ch_req_addr == burst_addr, "second beat of the same write");
            burst_tag = ch_req_tag;
            burst_addr = ch_req_addr;
            write_half = ~ch_req_last;
            if (write_half && stall_after_first_beat)
                ready_percent = 0;
        end else begin
            read_t r;
            check(ch_req_last && ch_req_data == 0 && ch_req_mask == 0, "read beat has last and no data");
            r.tag  = ch_req_tag;
            r.address = ch_req_addr;
            r.line = read_memory(ch_req_addr);
            r.bad  = memory_bad.exists(ch_req_addr) ? memory_bad[ch_req_addr] : 64'd0;
            r.due  = ch_cycle + 20 + $urandom % 30;
            reads.push_back(r);
            reads_taken++;
            reads_by_tag[ch_req_tag]++;
        end
    end
    ch_req_ready <= #20 ($urandom % 100) < ready_percent
                    && !(hold_writes && ch_req_valid && (ch_req_write || ch_req_ready));
end

// responses, two beats each, never interleaved
initial begin
    forever begin
        @(posedge ch_clk);
        #20;
        ch_rsp_valid <= 1'b0;
        // the end of a response begun before a reset, with no read outstanding
        if (ch_rst_n && stray_beat) begin
            stray_beat = 0;
            ch_rsp_valid <= 1'b1;
            ch_rsp_tag   <= 3'd0;
            ch_rsp_data  <= {8{32'hdead_beef}};
            ch_rsp_mask  <= 32'd0;
            ch_rsp_last  <= 1'b1;
        end else if (ch_rst_n && reads.size() != 0) begin
            int due [$];
            int pick;
            read_t r;
            due.delete();
            foreach (reads[k])
                if (reads[k].due <= ch_cycle)
                    due.push_back(k);
            if (due.size() != 0) begin
                pick = due[$urandom % due.size()];
                r = reads[pick];
                reads.delete(pick);
                for (int beat = 0; beat < 2; beat++) begin
                    ch_rsp_valid <= 1'b1;
                    ch_rsp_tag   <= r.tag;
                    ch_rsp_data  <= r.line[beat*256 +: 256];
                    ch_rsp_mask  <= r.bad[beat*32 +: 32];
                    ch_rsp_last  <= beat;
                    if (beat == 0) begin
                        first_beats++;
                        @(posedge ch_clk);
                        #20;
                    end
                end
            end
        end
    end
end

// top model: credits, grants and the up-link monitor
int credit_data = `PLM_LINE_DEPTH;
// A data credit reaches the top's counter some cycles after its pulse, and a
// MERGE on a data entry is sent on it sooner than a WRITE. The delays place a
// line's first flit at our pin 1 + delay cycles after the pulse, as the top
// does with link_stages repeater registers on each link direction.
int link_stages = 1;
int merge_delay;
int write_delay;
int data_pulses [$];
int early_credits = 0;
int credit_merge = 1;
int credit_rebuild = 1;
int core_cycle = 0;
int grant_percent = 50;

typedef struct {
    bit [1:0]   kind;
    bit [4:0]   lock;
    bit [26:0]  stripe;
    bit [1:0]   flags;
    bit [2:0]   target;
    bit [511:0] data;
} up_line_t;

typedef struct {
    bit [4:0] lock;
    bit [1:0] code;
    bit       error;
} completion_t;

typedef struct {
    bit [2:0] record;
    bit       error;
} merge_done_t;

up_line_t    up_lines [$];
completion_t completions [$];
merge_done_t merge_dones [$];

int       grant_sample = -100;
up_line_t line_in;
typedef struct {
    int       cycle;
    bit [1:0] kind;
    bit [1:0] bank;
} grant_t;

grant_t   grants [$];
// banks with room for a delta's victim
bit [3:0] delta_room = 4'hf;

always @(posedge core_clk) begin
    core_cycle++;
    if (!core_sync_rst_n) begin
        credit_data = `PLM_LINE_DEPTH;
        data_pulses.delete();
        credit_merge = 1;
        credit_rebuild = 1;
        grant_sample = -100;
        grants.delete();
        up_gnt <= #20 1'b0;
    end else begin
        credit_data    += up_credit_data;
        if (up_credit_data)
            data_pulses.push_back(core_cycle);
        while (data_pulses.size() != 0 && data_pulses[0] + write_delay < core_cycle)
            void'(data_pulses.pop_front());
        if (up_credit_data && !up_cmp_valid && !up_mdone_valid)
            early_credits++;
        credit_merge   += up_credit_merge;
        credit_rebuild += up_credit_rebuild;

        if (up_cmp_valid)
            completions.push_back('{up_cmp_lock, up_cmp_code, up_cmp_error});
        if (up_mdone_valid)
            merge_dones.push_back('{up_mdone_rec, up_mdone_error});

        // flit 0 two cycles after the grant at the pin, the rest back to back,
        // of the kind and bank that the grant named; a line may still be going
        // out when the next grant comes
        if (up_gnt) begin
            grant_sample = core_cycle;
            grants.push_back('{core_cycle, up_gnt_kind, up_gnt_bank});
        end
        if (grants.size() != 0 && core_cycle >= grants[0].cycle + 2) begin
            int flit;
            int flits;
            flit = core_cycle - grants[0].cycle - 2;
            flits = (grants[0].kind == `UP_FIX) ? 1 : 4;
            check(up_valid && up_flit == flit && up_kind == grants[0].kind, $sformatf("flit %0d of a granted line", flit));
            if (flit == 0) begin
                line_in.kind   = up_kind;
                line_in.lock   = up_lock;
                line_in.stripe = up_stripe;
                line_in.flags  = up_flags;
                line_in.target = up_target;
                check(up_stripe[1:0] == grants[0].bank, "bank of the grant");
            end else
                check(up_lock == line_in.lock && up_stripe == line_in.stripe, "header equal on every flit");
            line_in.data[flit*128 +: 128] = up_data;
            if (flit == flits - 1) begin
                up_lines.push_back(line_in);
                void'(grants.pop_front());
            end
        end else
            check(!up_valid, "no flit outside a granted line");

        // The next cycle's grant names this cycle's request, which must be at
        // least three cycles after the last grant. A request that still showed
        // a granted line would be granted twice, which the partition's
        // assertion catches.
        up_gnt      <= #20 up_req && !up_gnt && core_cycle >= grant_sample + 3
                       && (up_req_kind != `UP_DELTA || delta_room[up_req_bank])
                       && ($urandom % 100) < grant_percent;
        up_gnt_kind <= #20 up_req_kind;
        up_gnt_bank <= #20 up_req_bank;
    end
end

// data credits whose pulses have come far enough through the top
function automatic int data_credits_usable(input int delay);
    int young = 0;
    foreach (data_pulses[k])
        if (data_pulses[k] + delay > core_cycle)
            young++;
    return credit_data - young;
endfunction

// down-link driver
task automatic send(input bit [2:0] kind, input bit [4:0] lock, input bit [26:0] stripe,
                    input bit [3:0] flags, input bit [2:0] aux,
                    input bit [511:0] data, input bit [63:0] mask);
    int flits = (kind == `DN_WRITE || kind == `DN_MERGE || kind == `DN_CONTRIB) ? 4 : 1;
    int waited = 0;

    // the top takes a credit before it starts an operation
    forever begin
        @(posedge core_clk);
        #1;
        if (kind == `DN_CONTRIB)
            break;
        if (dn_ready && kind == `DN_WRITE && !aux[0] && data_credits_usable(write_delay) > 0) begin
            credit_data--;
            break;
        end
        if (dn_ready && kind == `DN_WRITE && aux[0] && credit_rebuild > 0) begin
            credit_rebuild--;
            break;
        end
        if (dn_ready && kind == `DN_MERGE && flags[`DNF_DATA_ENTRY] && data_credits_usable(merge_delay) > 0) begin
            credit_data--;
            break;
        end
        if (dn_ready && kind == `DN_MERGE && !flags[`DNF_DATA_ENTRY] && credit_merge > 0) begin
            credit_merge--;
            break;
        end
        if (dn_ready && (kind == `DN_READ_CONTRIB || kind == `DN_REBUILD) && credit_rebuild > 0) begin
            credit_rebuild--;
            break;
        end
        waited++;
        check(waited < 20000, "credit never came");
        if (waited >= 20000)
            break;
    end

    // inputs change a little after the clock edge, as from a register
    #19;
    for (int flit = 0; flit < flits; flit++) begin
        dn_valid  <= 1'b1;
        dn_kind   <= kind;
        dn_flit   <= flit;
        dn_data   <= data[flit*128 +: 128];
        dn_mask   <= mask[flit*16 +: 16];
        dn_lock   <= lock;
        dn_stripe <= stripe;
        dn_flags  <= flags;
        dn_aux    <= aux;
        if (flit != flits - 1) begin
            @(posedge core_clk);
            #20;
        end
    end
    @(posedge core_clk);
    dn_valid <= #20 1'b0;

    // The fields carry junk while dn_valid is low, because the partition's
    // edge registers take them every cycle and must not act on them.
    dn_kind   <= #20 3'($urandom);
    dn_flit   <= #20 2'($urandom);
    dn_data   <= #20 {$urandom, $urandom, $urandom, $urandom};
    dn_mask   <= #20 16'($urandom);
    dn_lock   <= #20 5'($urandom);
    dn_stripe <= #20 27'($urandom);
    dn_flags  <= #20 4'($urandom);
    dn_aux    <= #20 3'($urandom);
endtask

task automatic wait_line(output up_line_t line);
    int waited = 0;
    while (up_lines.size() == 0 && waited < 20000) begin
        @(posedge core_clk);
        waited++;
    end
    check(up_lines.size() != 0, "an up-link line came");
    if (up_lines.size() != 0)
        line = up_lines.pop_front();
endtask

task automatic wait_completion(output completion_t completion);
    int waited = 0;
    while (completions.size() == 0 && waited < 20000) begin
        @(posedge core_clk);
        waited++;
    end
    check(completions.size() != 0, "a completion came");
    if (completions.size() != 0)
        completion = completions.pop_front();
endtask

task automatic wait_merge_done(output merge_done_t done);
    int waited = 0;
    while (merge_dones.size() == 0 && waited < 20000) begin
        @(posedge core_clk);
        waited++;
    end
    check(merge_dones.size() != 0, "a merge finished");
    if (merge_dones.size() != 0)
        done = merge_dones.pop_front();
endtask

task automatic idle(input int cycles);
    repeat (cycles) @(posedge core_clk);
endtask

// seven contributions for one lock; returns their XOR
// Nothing may finish before the seventh has arrived, even after an ERROR.
task automatic contribute(input bit [4:0] lock, input bit [26:0] stripe, input int error_at,
                          output bit [511:0] sum);
    int lines_before = up_lines.size();
    int completions_before = completions.size();

    sum = 0;
    for (int k = 0; k < 7; k++) begin
        bit [511:0] line = random_line();
        sum ^= line;
        if (k == 6) begin
            idle(12);
            check(up_lines.size() == lines_before && completions.size() == completions_before,
                  $sformatf("lock %0d waits for its seventh contribution", lock));
        end
        send(`DN_CONTRIB, lock, stripe, (k == error_at) ? 4'b0001 : 4'b0000, 3'd0, line, 64'd0);
        idle($urandom % 3);
    end
endtask

// seven contributions whose XOR is the given line, with no timing checks
task automatic contribute_line(input bit [4:0] lock, input bit [26:0] stripe, input bit [511:0] target);
    bit [511:0] rest = target;

    for (int k = 0; k < 7; k++) begin
        bit [511:0] line = (k == 6) ? rest : random_line();
        rest ^= (k == 6) ? 512'd0 : line;
        send(`DN_CONTRIB, lock, stripe, 4'b0000, 3'd0, line, 64'd0);
    end
endtask

localparam [3:0] NORMAL_WRITE = (1 << `DNF_SEND_DELTA) | (1 << `DNF_WRITE_DRAM);

// normal writes, several in flight
task automatic test_writes(input int count);
    bit [511:0] old_line [int];
    bit [511:0] new_line [int];
    bit [63:0]  new_mask [int];
    bit [511:0] delta_seen [int];
    int done = 0;
    int deltas = 0;
    int early_before = early_write_beats;

    for (int k = 0; k < count; k++) begin
        int stripe = 27'h100 + k * 9;
        old_line[stripe] = random_line();
        memory[stripe] = old_line[stripe];
        memory_bad[stripe] = 0;
        new_line[stripe] = random_line();
        new_mask[stripe] = {$urandom, $urandom};
    end

    fork
        for (int k = 0; k < count; k++) begin
            int stripe = 27'h100 + k * 9;
            send(`DN_WRITE, k[4:0], stripe, NORMAL_WRITE, 3'd0, new_line[stripe], new_mask[stripe]);
        end
        while (deltas < count) begin
            up_line_t line;
            wait_line(line);
            deltas++;
            check(line.kind == `UP_DELTA, "a write sends a delta");
            check(line.data == ((old_line[line.stripe] ^ new_line[line.stripe]) & byte_bits(new_mask[line.stripe])),
                  $sformatf("delta of stripe %0h", line.stripe));
        end
        while (done < count) begin
            completion_t c;
            wait_completion(c);
            done++;
            check(c.code == `CMP_DONE_DELTA && !c.error, "a write completes with DONE_DELTA");
        end
    join

    idle(60);
    foreach (old_line[stripe])
        check(memory[stripe] == ((old_line[stripe] & ~byte_bits(new_mask[stripe])) | (new_line[stripe] & byte_bits(new_mask[stripe]))),
              $sformatf("line %0h written under its mask", stripe));
    check(credit_data == `PLM_LINE_DEPTH, "every data credit returned");
    check(early_write_beats == early_before, "no DRAM write reaches the controller before its old line is back");
endtask

// two merges of one parity line, one in the merge entry and one in a data entry
task automatic test_merges();
    bit [511:0] parity = random_line();
    bit [511:0] first = random_line();
    bit [511:0] second = random_line();
    merge_done_t d;
    int stripe = 27'h2a3;

    memory[stripe] = parity;
    memory_bad[stripe] = 0;
    memory_writes[stripe] = 0;
    send(`DN_MERGE, 5'd0, stripe, 4'd0, 3'd5, first, 64'd0);
    send(`DN_MERGE, 5'd0, stripe, 4'b0001, 3'd6, second, 64'd0);
    wait_merge_done(d);
    check(d.record == 3'd5 && !d.error, "first merge done first");
    wait_merge_done(d);
    check(d.record == 3'd6 && !d.error, "second merge done second");
    check(memory[stripe] == (parity ^ first ^ second), "both partials merged");
    check(memory_writes[stripe] == 4, "each merge wrote the line once");
    idle(10);
    check(credit_merge == 1 && credit_data == `PLM_LINE_DEPTH, "merge credits returned");
endtask

// contribution read and rebuild
task automatic test_rebuild();
    up_line_t line;
    completion_t c;
    bit [511:0] sum;
    int stripe = 27'h3c5;
    bit [511:0] mine = random_line();

    memory[stripe] = mine;
    memory_bad[stripe] = 0;
    send(`DN_READ_CONTRIB, 5'd9, stripe, 4'b0001, 3'd5, 512'd0, 64'd0);
    wait_line(line);
    check(line.kind == `UP_CONTRIB && line.lock == 9 && line.target == 5 && line.data == mine
          && line.flags == 2'b10, "contribution of a line with its partial flag");

    send(`DN_REBUILD, 5'd7, stripe, 4'd0, 3'd0, 512'd0, 64'd0);
    contribute(5'd7, stripe, -1, sum);
    wait_line(line);
    check(line.kind == `UP_REBUILT && line.lock == 7 && line.data == sum && line.flags == 2'b00, "rebuilt line");
    wait_completion(c);
    check(c.lock == 7 && c.code == `CMP_DONE && !c.error, "rebuild completes");

    send(`DN_REBUILD, 5'd8, stripe, 4'd0, 3'd0, 512'd0, 64'd0);
    contribute(5'd8, stripe, 3, sum);
    wait_line(line);
    check(line.kind == `UP_REBUILT && line.flags == 2'b01, "rebuilt line with an error");
    wait_completion(c);
    check(c.lock == 8 && c.error, "rebuild with an error completes with error");

    send(`DN_REBUILD, 5'd10, stripe + 8, 4'b0010, 3'd0, 512'd0, 64'd0);
    contribute(5'd10, stripe + 8, -1, sum);
    wait_completion(c);
    check(c.lock == 10 && !c.error, "recompute completes");
    check(memory[stripe + 8] == sum, "recompute wrote the parity line");
    idle(10);
    check(credit_rebuild == 1, "rebuild credit returned");
endtask

// write to a failed line: old line from contributions, nothing written
task automatic test_failed_line_write();
    up_line_t line;
    completion_t c;
    bit [511:0] sum;
    bit [511:0] data = random_line();
    bit [63:0]  mask = {$urandom, $urandom};
    int stripe = 27'h4d1;

    memory_writes[stripe] = 0;
    send(`DN_WRITE, 5'd12, stripe, (1 << `DNF_OLD_REBUILD) | (1 << `DNF_SEND_DELTA), 3'd0, data, mask);
    contribute(5'd12, stripe, -1, sum);
    wait_line(line);
    check(line.kind == `UP_DELTA && line.data == ((sum ^ data) & byte_bits(mask)), "delta from the rebuilt old line");
    wait_completion(c);
    check(c.lock == 12 && c.code == `CMP_DONE_DELTA && !c.error, "failed-line write completes");
    check(memory_writes[stripe] == 0, "nothing written to a failed line");
endtask

// old line with an uncorrectable byte, no subchannel failed
task automatic test_old_bad();
    up_line_t line;
    completion_t c;
    bit [511:0] sum;
    bit [511:0] data = random_line();
    bit [63:0]  mask = 64'h0000_0100_0000_0000;
    int stripe = 27'h5e2;

    memory[stripe] = random_line();
    memory_bad[stripe] = 64'h20;
    send(`DN_WRITE, 5'd13, stripe, NORMAL_WRITE, 3'd0, data, mask);
    wait_completion(c);
    check(c.lock == 13 && c.code == `CMP_OLD_BAD && !c.error, "old line bad: OLD_BAD");
    contribute(5'd13, stripe, -1, sum);
    wait_line(line);
    check(line.kind == `UP_DELTA && line.data == ((sum ^ data) & byte_bits(mask)), "delta from the rebuilt line");
    wait_completion(c);
    check(c.lock == 13 && c.code == `CMP_DONE_DELTA, "redone write completes");
    check(memory[stripe] == ((sum & ~byte_bits(mask)) | (data & byte_bits(mask))) && memory_bad[stripe] == 0,
          "whole line written after the rebuild");
endtask

// uncorrectable bytes with another subchannel failed
task automatic test_degraded();
    up_line_t line;
    completion_t c;
    merge_done_t d;
    bit [511:0] old_line = random_line();
    bit [511:0] data = random_line();
    bit [63:0]  mask = {$urandom, $urandom} | 64'h30;
    bit [63:0]  bad = 64'h10;
    int stripe = 27'h6f3;
    int early_before;

    cfg_failed_valid = 1;
    cfg_failed_sub = 3'd5;
    idle(4);
    memory[stripe] = old_line;
    memory_bad[stripe] = bad;
    early_before = early_write_beats;
    send(`DN_WRITE, 5'd14, stripe, NORMAL_WRITE, 3'd0, data, mask);
    wait_line(line);
    check(line.data == ((old_line ^ data) & byte_bits(mask & ~bad)), "delta leaves out the bad bytes");
    wait_completion(c);
    check(c.lock == 14 && c.code == `CMP_BAD_DONE, "BAD_DONE");
    check(memory[stripe] == ((old_line & ~byte_bits(mask & ~bad)) | (data & byte_bits(mask & ~bad))),
          "new bytes written but the bad one");
    check(memory_bad[stripe] == bad, "the bad byte stays marked");
    check(early_write_beats == early_before, "with another subchannel failed the write waits for the old line");

    memory[stripe + 8] = old_line;
    memory_bad[stripe + 8] = 64'h0f00;
    send(`DN_MERGE, 5'd0, stripe + 8, 4'd0, 3'd2, data, 64'd0);
    wait_merge_done(d);
    check(d.record == 2 && d.error, "degraded merge reports its bad bytes");
    check(memory[stripe + 8] == (((old_line ^ data) & ~byte_bits(64'h0f00)) | (old_line & byte_bits(64'h0f00))),
          "degraded merge writes only the good bytes");

    cfg_failed_valid = 0;
    idle(4);
    memory[stripe + 16] = old_line;
    memory_bad[stripe + 16] = 64'h1;
    memory_writes[stripe + 16] = 0;
    send(`DN_MERGE, 5'd0, stripe + 16, 4'd0, 3'd3, data, 64'd0);
    wait_line(line);
    check(line.kind == `UP_FIX && line.stripe == stripe + 16, "bad old parity asks for FIX");
    wait_merge_done(d);
    check(d.record == 3 && d.error, "merge with bad parity ends with error");
    check(memory_writes[stripe + 16] == 0, "partial dropped, nothing written");
endtask

// A write with dn_aux[0] borrows the rebuild entry and returns the rebuild
// credit: a normal write beside six busy data entries, a degraded one, and one
// whose old line is bad with no subchannel failed, which is never redone.
task automatic test_lent_write();
    bit [511:0] old_line [int];
    bit [511:0] new_line [int];
    bit [63:0]  new_mask [int];
    bit [511:0] sum;
    bit [63:0]  bad = 64'h0100_0000_0000_0010;
    int lent_stripe = 27'he07;
    int lent_reads = reads_by_tag[`PLM_LINE_DEPTH + 1];
    int deltas = 0;
    int done = 0;
    completion_t c;
    up_line_t line;

    for (int k = 0; k <= `PLM_LINE_DEPTH; k++) begin
        int stripe = 27'he00 + k;
        old_line[stripe] = random_line();
        memory[stripe] = old_line[stripe];
        memory_bad[stripe] = 0;
        new_line[stripe] = random_line();
        new_mask[stripe] = {$urandom, $urandom};
    end

    // every data entry busy, then the lent one
    fork
        begin
            for (int k = 0; k <= `PLM_LINE_DEPTH; k++) begin
                int stripe = 27'he00 + k;
                send(`DN_WRITE, 5'd16 + k[4:0], stripe, NORMAL_WRITE, (k == `PLM_LINE_DEPTH) ? 3'd1 : 3'd0,
                     new_line[stripe], new_mask[stripe]);
            end
        end
        begin
            while (deltas <= `PLM_LINE_DEPTH) begin
                up_line_t seen;
                wait_line(seen);
                deltas++;
                check(seen.kind == `UP_DELTA && seen.data == ((old_line[seen.stripe] ^ new_line[seen.stripe]) & byte_bits(new_mask[seen.stripe])),
                      $sformatf("delta of stripe %0h beside a lent entry", seen.stripe));
            end
        end
        begin
            while (done <= `PLM_LINE_DEPTH) begin
                completion_t finished;
                wait_completion(finished);
                done++;
                check(finished.code == `CMP_DONE_DELTA && !finished.error, "a write beside a lent entry completes");
            end
        end
    join
    idle(60);
    check(reads_by_tag[`PLM_LINE_DEPTH + 1] == lent_reads + 1, "the lent write read through the rebuild entry");
    foreach (old_line[stripe])
        check(memory[stripe] == ((old_line[stripe] & ~byte_bits(new_mask[stripe])) | (new_line[stripe] & byte_bits(new_mask[stripe]))),
              $sformatf("line %0h written under its mask beside a lent entry", stripe));
    check(credit_data == `PLM_LINE_DEPTH && credit_rebuild == 1, "a lent write returns the rebuild credit");

    // degraded: the bad bytes stay out of the delta and the DRAM write
    cfg_failed_valid = 1;
    cfg_failed_sub = 3'd5;
    idle(4);
    memory[lent_stripe + 8] = old_line[lent_stripe];
    memory_bad[lent_stripe + 8] = bad;
    send(`DN_WRITE, 5'd24, lent_stripe + 8, NORMAL_WRITE, 3'd1, new_line[lent_stripe], 64'hffff_ffff_ffff_ffff);
    wait_line(line);
    check(line.data == ((old_line[lent_stripe] ^ new_line[lent_stripe]) & byte_bits(~bad)), "lent degraded write leaves out the bad bytes");
    wait_completion(c);
    check(c.lock == 24 && c.code == `CMP_BAD_DONE, "lent degraded write completes with BAD_DONE");
    check(memory[lent_stripe + 8] == ((old_line[lent_stripe] & byte_bits(bad)) | (new_line[lent_stripe] & byte_bits(~bad)))
          && memory_bad[lent_stripe + 8] == bad, "lent degraded write keeps the bad bytes marked");
    cfg_failed_valid = 0;
    idle(4);

    // old line bad with no subchannel failed: finished as BAD_DONE, never redone
    memory[lent_stripe + 16] = old_line[lent_stripe];
    memory_bad[lent_stripe + 16] = bad;
    send(`DN_WRITE, 5'd25, lent_stripe + 16, NORMAL_WRITE, 3'd1, new_line[lent_stripe], new_mask[lent_stripe]);
    wait_line(line);
    check(line.kind == `UP_DELTA && line.data == ((old_line[lent_stripe] ^ new_line[lent_stripe]) & byte_bits(new_mask[lent_stripe] & ~bad)),
          "lent write with a bad old line leaves the bad bytes out of its delta");
    wait_completion(c);
    check(c.lock == 25 && c.code == `CMP_BAD_DONE && !c.error, "lent write with a bad old line completes with BAD_DONE");
    idle(20);
    check(memory[lent_stripe + 16] == ((old_line[lent_stripe] & ~byte_bits(new_mask[lent_stripe] & ~bad))
                                       | (new_line[lent_stripe] & byte_bits(new_mask[lent_stripe] & ~bad)))
          && memory_bad[lent_stripe + 16] == bad, "lent write with a bad old line keeps the bad bytes marked");
    check(credit_data == `PLM_LINE_DEPTH && credit_rebuild == 1, "credits back after the lent writes");
endtask

// A channel reset after a write's early read was taken and before its old
// line came back: the read is issued again, and the DRAM write, which waits for
// the old line, is issued once. A FULL_LINE write waits for its old line too.
task automatic test_read_reset();
    up_line_t line;
    completion_t c;
    bit ready_held;
    bit [511:0] old_line = random_line();
    bit [511:0] data = random_line();
    bit [63:0]  mask = {$urandom, $urandom};
    int stripe = 27'hd07;
    int taken_before = reads_taken;
    int early_before = early_write_beats;

    memory[stripe] = old_line;
    memory_bad[stripe] = 0;
    memory_writes[stripe] = 0;
    ready_percent = 100;
    send(`DN_WRITE, 5'd26, stripe, NORMAL_WRITE, 3'd0, data, mask);
    wait (reads_taken > taken_before);
    idle(4);
    check(reads.size() != 0 && memory_writes[stripe] == 0, "the old line is still out and nothing is written");
    pulse_channel_reset(ready_held);
    ready_percent = 70;
    wait_line(line);
    check(line.kind == `UP_DELTA && line.data == ((old_line ^ data) & byte_bits(mask)), "delta from the replayed read");
    wait_completion(c);
    check(c.lock == 26 && c.code == `CMP_DONE_DELTA && !c.error, "a write whose read was replayed completes without error");
    idle(40);
    check(memory[stripe] == ((old_line & ~byte_bits(mask)) | (data & byte_bits(mask))) && memory_writes[stripe] == 2,
          "the write lands once after its read was replayed");
    check(reads_taken >= taken_before + 2, "the read was issued again");

    memory[stripe + 8] = old_line;
    memory_bad[stripe + 8] = 0;
    early_before = early_write_beats;
    send(`DN_WRITE, 5'd27, stripe + 8, NORMAL_WRITE | (1 << `DNF_FULL_LINE), 3'd0, data, mask);
    wait_line(line);
    check(line.data == ((old_line ^ data) & byte_bits(mask)), "delta of a FULL_LINE write");
    wait_completion(c);
    check(c.lock == 27 && c.code == `CMP_DONE_DELTA && !c.error, "a FULL_LINE write completes");
    idle(40);
    check(memory[stripe + 8] == ((old_line & ~byte_bits(mask)) | (data & byte_bits(mask))), "a FULL_LINE write lands");
    check(early_write_beats == early_before, "a FULL_LINE write waits for its old line");
    check(credit_data == `PLM_LINE_DEPTH, "data credits back after the replayed read");
endtask

// A stream of writes with merges on data entries among them, each sent on a
// data credit as soon as the top could use it, while the banks' eviction room
// comes and goes. Credits come back before their entries are free, and the
// partition's assertion checks that every line still finds its entry free.
task automatic test_early_credit();
    bit [511:0] old_line [int];
    bit [511:0] new_line [int];
    bit [63:0]  new_mask [int];
    bit [511:0] parity [int];
    bit [511:0] partial [int];
    int writes = 4 * `PLM_LINE_DEPTH;
    int merges = 0;
    int deltas = 0;
    int done = 0;
    int merged = 0;
    int early_before = early_credits;

    for (int k = 0; k < writes; k++) begin
        int stripe = 27'hf00 + k;
        old_line[stripe] = random_line();
        memory[stripe] = old_line[stripe];
        memory_bad[stripe] = 0;
        new_line[stripe] = random_line();
        new_mask[stripe] = {$urandom, $urandom};
        if (k % 4 == 3) begin
            parity[stripe + 128] = random_line();
            partial[stripe + 128] = random_line();
            memory[stripe + 128] = parity[stripe + 128];
            memory_bad[stripe + 128] = 0;
            merges++;
        end
    end

    fork
        begin
            for (int k = 0; k < writes; k++) begin
                int stripe = 27'hf00 + k;
                send(`DN_WRITE, k[4:0], stripe, NORMAL_WRITE, 3'd0, new_line[stripe], new_mask[stripe]);
                if (k % 4 == 3)
                    send(`DN_MERGE, 5'd0, stripe + 128, 4'b0001, k[2:0], partial[stripe + 128], 64'd0);
            end
        end
        begin
            while (deltas < writes) begin
                up_line_t seen;
                wait_line(seen);
                deltas++;
                check(seen.kind == `UP_DELTA && seen.data == ((old_line[seen.stripe] ^ new_line[seen.stripe]) & byte_bits(new_mask[seen.stripe])),
                      $sformatf("delta of stripe %0h on early credits", seen.stripe));
            end
        end
        begin
            while (done < writes) begin
                completion_t finished;
                wait_completion(finished);
                done++;
                check(finished.code == `CMP_DONE_DELTA && !finished.error, "a write on early credits completes");
            end
        end
        begin
            while (merged < merges) begin
                merge_done_t record;
                wait_merge_done(record);
                merged++;
                check(!record.error, "a merge on a data entry ends without error");
            end
        end
        // Deltas that wait for eviction room let their DRAM writes be taken
        // before the grant, which is when a credit can go back early.
        begin
            while (deltas < writes) begin
                delta_room = 4'h0;
                idle(40);
                delta_room = 4'hf;
                idle(20);
            end
        end
    join
    idle(60);
    foreach (old_line[stripe])
        check(memory[stripe] == ((old_line[stripe] & ~byte_bits(new_mask[stripe])) | (new_line[stripe] & byte_bits(new_mask[stripe]))),
              $sformatf("line %0h written on early credits", stripe));
    foreach (parity[stripe])
        check(memory[stripe] == (parity[stripe] ^ partial[stripe]), $sformatf("parity %0h merged on a data entry", stripe));
    check(early_credits > early_before, "data credits come back before their entries are free");
    check(credit_data == `PLM_LINE_DEPTH, "every data credit back after the stream");
endtask

// A delta granted while its DRAM write is still held must not return its
// credit early, because the entry cannot retire until the write is taken.
task automatic test_credit_write_held();
    bit [511:0] old_line [int];
    bit [511:0] new_line [int];
    int count = `PLM_LINE_DEPTH + 1;
    int done = 0;
    up_line_t line;
    completion_t c;

    for (int k = 0; k < count; k++) begin
        int stripe = 27'h1c0 + k;
        old_line[stripe] = random_line();
        memory[stripe] = old_line[stripe];
        memory_bad[stripe] = 0;
        new_line[stripe] = random_line();
    end

    hold_writes = 1;
    fork
        for (int k = 0; k < count; k++) begin
            int stripe = 27'h1c0 + k;
            send(`DN_WRITE, k[4:0], stripe, NORMAL_WRITE, 3'd0, new_line[stripe], 64'hffff_ffff_ffff_ffff);
        end
        begin
            wait_line(line);
            check(line.kind == `UP_DELTA, "a delta goes while its DRAM write is held");
            idle(100);
            check(completions.size() == 0 && credit_data == 0, "no credit back while the DRAM write is held");
            hold_writes = 0;
        end
    join
    while (done < count) begin
        wait_completion(c);
        done++;
        check(c.code == `CMP_DONE_DELTA && !c.error, "a write held at the controller completes");
    end
    idle(60);
    foreach (old_line[stripe])
        check(memory[stripe] == new_line[stripe], $sformatf("line %0h written after the hold", stripe));
    up_lines.delete();
    check(credit_data == `PLM_LINE_DEPTH, "data credits back after the hold");
endtask

// The request changes before a grant: a contribution passes a delta that has
// no eviction room, and a delta for a bank with room passes one for a full bank.
task automatic test_request_change();
    up_line_t line;
    completion_t c;
    bit [511:0] old_line = random_line();
    bit [511:0] data = random_line();
    bit [511:0] mine = random_line();
    bit [63:0]  mask = {$urandom, $urandom};
    int stripe = 27'h1a5;

    memory[stripe] = old_line;
    memory_bad[stripe] = 0;
    memory[stripe + 8] = mine;
    memory_bad[stripe + 8] = 0;
    memory[stripe + 1] = old_line;
    memory_bad[stripe + 1] = 0;

    delta_room = 4'h0;
    send(`DN_WRITE, 5'd28, stripe, NORMAL_WRITE, 3'd0, data, mask);
    wait (up_req && up_req_kind == `UP_DELTA);
    send(`DN_READ_CONTRIB, 5'd29, stripe + 8, 4'b0000, 3'd4, 512'd0, 64'd0);
    wait_line(line);
    check(line.kind == `UP_CONTRIB && line.lock == 29 && line.data == mine, "a contribution passes a delta with no room");
    send(`DN_WRITE, 5'd30, stripe + 1, NORMAL_WRITE, 3'd0, data, mask);
    idle(100);
    check(up_lines.size() == 0, "no delta without room");
    delta_room = 4'b0100;
    wait_line(line);
    check(line.kind == `UP_DELTA && line.lock == 30, "a delta for a bank with room passes one for a full bank");
    delta_room = 4'hf;
    wait_line(line);
    check(line.kind == `UP_DELTA && line.lock == 28 && line.data == ((old_line ^ data) & byte_bits(mask)),
          "the waiting delta goes once its bank has room");
    repeat (2) begin
        wait_completion(c);
        check(c.code == `CMP_DONE_DELTA && !c.error, "writes that waited for room complete");
    end
    idle(40);
    check(!up_req, "no request once every line has gone");
    check(credit_data == `PLM_LINE_DEPTH && credit_rebuild == 1, "credits back after the changed requests");
endtask

// parity home failed: the new bytes are written and no delta is sent
task automatic test_write_only();
    completion_t c;
    bit [511:0] data = random_line();
    int stripe = 27'h7a4;

    memory[stripe] = 0;
    send(`DN_WRITE, 5'd15, stripe, 1 << `DNF_WRITE_DRAM, 3'd0, data, 64'hffff_ffff_ffff_ffff);
    wait_completion(c);
    check(c.lock == 15 && c.code == `CMP_DONE, "write without delta completes with DONE");
    check(memory[stripe] == data, "write without delta lands");
    check(up_lines.size() == 0, "no up-link line");
endtask

// channel reset of a few cycles, with dn_ready sampled throughout
task automatic pulse_channel_reset(output bit ready_held);
    ready_held = 1;
    @(posedge ch_clk) ch_rst_n <= #20 1'b0;
    repeat (3) begin
        @(posedge ch_clk);
        ready_held &= dn_ready;
    end
    ch_rst_n <= #20 1'b1;
endtask

// channel reset in mid-traffic: reads and writes are issued again, and DRAM and
// parity end as if there had been no reset
task automatic test_channel_reset();
    bit [511:0] old_line [int];
    bit [511:0] new_line [int];
    bit [63:0]  new_mask [int];
    bit [511:0] parity = random_line();
    bit [511:0] partial = random_line();
    int parity_stripe = 27'h8a7;
    int count = (`PLM_LINE_DEPTH < 4) ? `PLM_LINE_DEPTH : 4;
    int taken_before = reads_taken;
    int issued_again = 0;
    int finished = 0;
    int redone = 0;
    int deltas = 0;
    int fixes = 0;
    bit ready_held;
    completion_t c;
    merge_done_t d;
    up_line_t line;

    memory[parity_stripe] = parity;
    memory_bad[parity_stripe] = 0;
    for (int k = 0; k < count; k++) begin
        int stripe = 27'h800 + k;
        old_line[stripe] = random_line();
        memory[stripe] = old_line[stripe];
        memory_bad[stripe] = 0;
        new_line[stripe] = random_line();
        new_mask[stripe] = {$urandom, $urandom};
    end

    // The controller stops taking requests after the first read, so the reset
    // finds reads not yet taken and a write whose delta has gone.
    fork
        begin
            for (int k = 0; k < count; k++) begin
                int stripe = 27'h800 + k;
                send(`DN_WRITE, 5'd20 + k[4:0], stripe, NORMAL_WRITE, 3'd0, new_line[stripe], new_mask[stripe]);
            end
            send(`DN_MERGE, 5'd0, parity_stripe, 4'd0, 3'd4, partial, 64'd0);
        end
        begin
            wait (reads_taken > taken_before);
            ready_percent = 0;
            idle(200);
            pulse_channel_reset(ready_held);
            ready_percent = 70;
        end
    join
    check(ready_held, "dn_ready stays high through a channel reset");

    // A write whose early DRAM write had gone before its old line came back
    // is redone from seven contributions, which here rebuild the old line.
    while (finished < count) begin
        wait_completion(c);
        if (c.code == `CMP_OLD_BAD) begin
            int stripe = 27'h800 + c.lock - 20;
            redone++;
            check(!c.error && old_line.exists(stripe), "OLD_BAD of a write cut by a channel reset");
            contribute_line(c.lock, stripe, old_line[stripe]);
        end else begin
            finished++;
            issued_again += c.error;
            check(c.code == `CMP_DONE_DELTA, "a write across a channel reset completes with DONE_DELTA");
        end
    end
    wait_merge_done(d);
    check(d.record == 3'd4 && !d.error, "a merge across a channel reset ends without error");
    idle(40);
    while (up_lines.size() != 0) begin
        line = up_lines.pop_front();
        fixes += (line.kind == `UP_FIX);
        if (line.kind == `UP_DELTA) begin
            deltas++;
            check(line.data == ((old_line[line.stripe] ^ new_line[line.stripe]) & byte_bits(new_mask[line.stripe])),
                  $sformatf("delta of stripe %0h across a channel reset", line.stripe));
        end
    end
    check(deltas == count && fixes == 0, $sformatf("one delta a write and no FIX (%0d, %0d)", deltas, fixes));
    check(issued_again > 0, "the reset caught a write whose delta had gone");
    check(redone == 0, "a channel reset turns no write into a redo");
    foreach (old_line[stripe])
        check(memory[stripe] == ((old_line[stripe] & ~byte_bits(new_mask[stripe])) | (new_line[stripe] & byte_bits(new_mask[stripe]))),
              $sformatf("line %0h written under its mask across a channel reset", stripe));
    check(memory[parity_stripe] == (parity ^ partial), "merged parity written across a channel reset");
    check(credit_data == `PLM_LINE_DEPTH && credit_merge == 1, "credits returned after a channel reset");
    test_writes(3);
endtask

// channel reset between the two beats of a merge's read, at several offsets;
// the first beat must not be XORed into the partial a second time
task automatic test_reset_between_beats();
    bit ready_held;

    for (int delay = 1; delay <= 4; delay++) begin
        bit [511:0] parity = random_line();
        bit [511:0] partial = random_line();
        int stripe = 27'hb00 + delay * 8;
        int beats_before = first_beats;
        merge_done_t d;

        memory[stripe] = parity;
        memory_bad[stripe] = 0;
        send(`DN_MERGE, 5'd0, stripe, 4'd0, 3'd1, partial, 64'd0);
        wait (first_beats > beats_before);
        repeat (delay) @(posedge ch_clk);
        ch_rst_n <= #20 1'b0;
        repeat (3) @(posedge ch_clk);
        ch_rst_n <= #20 1'b1;
        wait_merge_done(d);
        check(d.record == 3'd1 && !d.error, "merge cut between its read beats ends without error");
        check(memory[stripe] == (parity ^ partial), $sformatf("merge cut %0d cycles after its first beat", delay));
    end
    idle(10);
    check(credit_merge == 1, "merge credit returned");
endtask

// gathers across a channel reset: contribution read issued again, recompute
// finishing after its seventh contribution, and gathers that need no
// controller going on while the channel is held in reset
task automatic test_gather_reset();
    up_line_t line;
    completion_t c;
    bit [511:0] sum;
    bit ready_held;
    int stripe = 27'hc05;
    bit [511:0] mine = random_line();
    bit [511:0] data = random_line();
    bit [63:0]  mask = {$urandom, $urandom};

    memory[stripe] = mine;
    memory_bad[stripe] = 0;
    ready_percent = 0;
    send(`DN_READ_CONTRIB, 5'd11, stripe, 4'b0000, 3'd6, 512'd0, 64'd0);
    idle(30);
    pulse_channel_reset(ready_held);
    ready_percent = 70;
    wait_line(line);
    check(line.kind == `UP_CONTRIB && line.lock == 11 && line.target == 6 && line.data == mine && line.flags == 2'b00,
          "contribution read issued again after a channel reset");

    // resets while the contributions arrive and while the parity write waits
    ready_percent = 0;
    memory_writes[stripe + 8] = 0;
    send(`DN_REBUILD, 5'd12, stripe + 8, 4'b0010, 3'd0, 512'd0, 64'd0);
    fork
        contribute(5'd12, stripe + 8, -1, sum);
        begin
            idle(6);
            pulse_channel_reset(ready_held);
        end
    join
    idle(30);
    pulse_channel_reset(ready_held);
    ready_percent = 70;
    wait_completion(c);
    check(c.lock == 12 && c.code == `CMP_DONE && !c.error, "recompute across channel resets completes without error");
    check(memory[stripe + 8] == sum, "recompute wrote its parity line after the reset");

    // channel held in reset
    @(posedge ch_clk) ch_rst_n <= #20 1'b0;
    send(`DN_REBUILD, 5'd13, stripe + 16, 4'b0000, 3'd0, 512'd0, 64'd0);
    contribute(5'd13, stripe + 16, -1, sum);
    wait_line(line);
    check(line.kind == `UP_REBUILT && line.lock == 13 && line.data == sum && line.flags == 2'b00,
          "rebuild goes on with the channel in reset");
    wait_completion(c);
    check(c.lock == 13 && c.code == `CMP_DONE && !c.error, "rebuild completes with the channel in reset");
    send(`DN_WRITE, 5'd14, stripe + 24, (1 << `DNF_OLD_REBUILD) | (1 << `DNF_SEND_DELTA), 3'd0, data, mask);
    contribute(5'd14, stripe + 24, -1, sum);
    wait_line(line);
    check(line.kind == `UP_DELTA && line.data == ((sum ^ data) & byte_bits(mask)),
          "failed-line write goes on with the channel in reset");
    wait_completion(c);
    check(c.lock == 14 && c.code == `CMP_DONE_DELTA && !c.error, "failed-line write completes with the channel in reset");
    check(dn_ready, "dn_ready high with the channel in reset");
    @(posedge ch_clk) ch_rst_n <= #20 1'b1;
    idle(10);
    check(credit_rebuild == 1 && credit_data == `PLM_LINE_DEPTH, "credits returned after the gathers");

    // A beat with no read outstanding, as a controller might send right after
    // its reset, must neither reach an entry nor upset the count of reads that
    // the next core reset waits for.
    idle(40);
    stray_beat = 1;
    wait (!stray_beat);
    idle(20);
    test_writes(3);
endtask

// core reset with reads in flight and a write burst cut between its beats
task automatic test_core_reset();
    int taken_before = reads_taken;
    for (int k = 0; k < 6; k++) begin
        int stripe = 27'h900 + k;
        memory[stripe] = random_line();
        memory_bad[stripe] = 0;
        send(`DN_WRITE, 5'd1 + k[4:0], stripe, NORMAL_WRITE, 3'd0, random_line(), 64'hff);
    end
    wait (reads_taken >= taken_before + 6);
    idle(2);
    @(posedge core_clk) core_sync_rst_n <= #20 1'b0;
    idle(2);
    @(posedge core_clk) core_sync_rst_n <= #20 1'b1;
    check(!dn_ready, "dn_ready low right after a core reset");
    wait (dn_ready);
    completions.delete();
    up_lines.delete();
    test_writes(6);
endtask

// core reset between the two beats of a write
task automatic test_burst_cut();
    int stripe = 27'ha00;
    bit [511:0] old_line = random_line();
    bit [511:0] data = random_line();
    int empty_before = zero_mask_beats;

    memory[stripe] = old_line;
    memory_bad[stripe] = 0;
    stall_after_first_beat = 1;
    send(`DN_WRITE, 5'd9, stripe, NORMAL_WRITE, 3'd0, data, 64'hffff_ffff_ffff_ffff);
    wait (ready_percent == 0);
    idle(4);
    @(posedge core_clk) core_sync_rst_n <= #20 1'b0;
    idle(1);
    @(posedge core_clk) core_sync_rst_n <= #20 1'b1;
    idle(20);
    stall_after_first_beat = 0;
    ready_percent = 70;
    wait (dn_ready);
    idle(10);
    check(zero_mask_beats == empty_before + 1, "cut write burst closed with an empty beat");
    check(memory[stripe] == {old_line[511:256], data[255:0]}, "only the first beat landed");
    completions.delete();
    up_lines.delete();
    test_writes(2);
endtask

initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("link_stages=%d", link_stages));
    merge_delay = 2 + 2 * link_stages;
    write_delay = 3 + 2 * link_stages;
    void'($urandom(seed));

    repeat (5) @(posedge ch_clk);
    ch_rst_n = 1;
    repeat (5) @(posedge core_clk);
    core_sync_rst_n <= #20 1;
    wait (dn_ready);

    test_writes(6);
    test_merges();
    test_rebuild();
    test_failed_line_write();
    test_old_bad();
    test_degraded();
    test_write_only();
    test_lent_write();
    test_early_credit();
    test_credit_write_held();
    test_request_change();
    test_channel_reset();
    test_read_reset();
    test_reset_between_beats();
    test_gather_reset();
    test_core_reset();
    test_burst_cut();

    $display("channel: %0d reads, %0d empty-mask beats", reads_taken, zero_mask_beats);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
        $error("channel test failed");
    $finish;
end

initial begin
    #200us;
    $error("watchdog: the channel test did not finish");
    $finish;
end

endmodule
