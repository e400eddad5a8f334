// Block smoke test of the top: writes, evictions, flush, rebuilds, status
`timescale 1ns/1ps

`define CHANNEL(n) \
    logic         ch``n``_req_valid; \
    logic         ch``n``_req_ready; \
    logic         ch``n``_req_write; \
    logic [2:0]   ch``n``_req_tag; \
    logic [26:0]  ch``n``_req_addr; \
    logic [255:0] ch``n``_req_data; \
    logic [31:0]  ch``n``_req_mask; \
    logic         ch``n``_req_last; \
    logic         ch``n``_rsp_valid; \
    logic [2:0]   ch``n``_rsp_tag; \
    logic [255:0] ch``n``_rsp_data; \
    logic [31:0]  ch``n``_rsp_mask; \
    logic         ch``n``_rsp_last; \
    ctrl_model #(.LATENCY(30 + n), .SEED(n + 1)) u_ctrl``n`` ( \
        .clk (ch_clk[n]), .rst_n (ch_rst_n[n]), \
        .req_valid (ch``n``_req_valid), .req_ready (ch``n``_req_ready), .req_write (ch``n``_req_write), \
        .req_tag (ch``n``_req_tag), .req_addr (ch``n``_req_addr), .req_data (ch``n``_req_data), \
        .req_mask (ch``n``_req_mask), .req_last (ch``n``_req_last), \
        .rsp_valid (ch``n``_rsp_valid), .rsp_tag (ch``n``_rsp_tag), .rsp_data (ch``n``_rsp_data), \
        .rsp_mask (ch``n``_rsp_mask), .rsp_last (ch``n``_rsp_last));

`define GRANT_CHECK(n) \
    grant_check u_grant``n`` ( \
        .clk (core_clk), .rst_n (dut.u_channel``n``.core_sync_rst_n), .gnt (dut.u_channel``n``.up_gnt), .gnt_kind (dut.u_channel``n``.up_gnt_kind), \
        .gnt_bank (dut.u_channel``n``.up_gnt_bank), .up_valid (dut.u_channel``n``.up_valid), \
        .up_kind (dut.u_channel``n``.up_kind), .up_flit (dut.u_channel``n``.up_flit), \
        .up_bank (dut.u_channel``n``.up_stripe[1:0]));

`define PORTS(n) \
    .ch``n``_clk (ch_clk[n]), .ch``n``_rst_n (ch_rst_n[n]), \
    .ch``n``_req_valid (ch``n``_req_valid), .ch``n``_req_ready (ch``n``_req_ready), \
    .ch``n``_req_write (ch``n``_req_write), .ch``n``_req_tag (ch``n``_req_tag), \
    .ch``n``_req_addr (ch``n``_req_addr), .ch``n``_req_data (ch``n``_req_data), \
    .ch``n``_req_mask (ch``n``_req_mask), .ch``n``_req_last (ch``n``_req_last), \
    .ch``n``_rsp_valid (ch``n``_rsp_valid), .ch``n``_rsp_tag (ch``n``_rsp_tag), \
    .ch``n``_rsp_data (ch``n``_rsp_data), .ch``n``_rsp_mask (ch``n``_rsp_mask), \
    .ch``n``_rsp_last (ch``n``_rsp_last)

module smoke_tb;

    logic       core_clk = 1'b0;
    logic       core_rst_n = 1'b0;
    logic [7:0] ch_clk = 8'd0;
    logic [7:0] ch_rst_n = 8'd0;

    always #0.37035 core_clk = !core_clk;

    for (genvar n = 0; n < 8; n++) begin : g_clock
        always #(0.625 + 0.003 * n) ch_clk[n] = !ch_clk[n];
    end

    logic         fab_wr_valid = 1'b0;
    logic         fab_wr_ready;
    logic [1:0]   fab_wr_op = '0;
    logic [29:0]  fab_wr_addr = '0;
    logic [255:0] fab_wr_data = '0;
    logic [31:0]  fab_wr_mask = '0;
    logic [7:0]   fab_wr_tag = '0;
    logic         fab_rd_valid;
    logic         fab_rd_ready = 1'b1;
    logic [255:0] fab_rd_data;
    logic [7:0]   fab_rd_tag;
    logic         fab_rd_last;
    logic         fab_rd_error;
    logic         fab_error_irq;
    logic         scan_en = 1'b0;
    logic [27:0]  scan_in = '0;
    logic [27:0]  scan_out;

    `CHANNEL(0)
    `CHANNEL(1)
    `CHANNEL(2)
    `CHANNEL(3)
    `CHANNEL(4)
    `CHANNEL(5)
    `CHANNEL(6)
    `CHANNEL(7)

    litija_plm dut (
        .core_clk (core_clk), .core_rst_n (core_rst_n),
        .fab_wr_valid (fab_wr_valid), .fab_wr_ready (fab_wr_ready), .fab_wr_op (fab_wr_op),
        .fab_wr_addr (fab_wr_addr), .fab_wr_data (fab_wr_data), .fab_wr_mask (fab_wr_mask),
        .fab_wr_tag (fab_wr_tag),
        .fab_rd_valid (fab_rd_valid), .fab_rd_ready (fab_rd_ready), .fab_rd_data (fab_rd_data),
        .fab_rd_tag (fab_rd_tag), .fab_rd_last (fab_rd_last), .fab_rd_error (fab_rd_error),
        .fab_error_irq (fab_error_irq),
        `PORTS(0), `PORTS(1), `PORTS(2), `PORTS(3), `PORTS(4), `PORTS(5), `PORTS(6), `PORTS(7),
        .scan_en (scan_en), .scan_in (scan_in), .scan_out (scan_out)
    );

    `GRANT_CHECK(0)
    `GRANT_CHECK(1)
    `GRANT_CHECK(2)
    `GRANT_CHECK(3)
    `GRANT_CHECK(4)
    `GRANT_CHECK(5)
    `GRANT_CHECK(6)
    `GRANT_CHECK(7)

    function automatic int grant_failures();
        return u_grant0.failures + u_grant1.failures + u_grant2.failures + u_grant3.failures
               + u_grant4.failures + u_grant5.failures + u_grant6.failures + u_grant7.failures;
    endfunction

    // expected contents of every line written
    logic [511:0] expected [int unsigned];
    int errors = 0;
    longint cycles = 0;

    always @(posedge core_clk) cycles <= cycles + 1;

    // Lends, back-to-back lookups and records in use, seen from inside. A
    // write may borrow the rebuild entry only while no gather waits.
    int lends = 0;
    int lookups = 0;
    int back_to_back = 0;
    int most_records = 0;
    int most_redos = 0;
    logic looked_before = 1'b0;

    always @(posedge core_clk) begin
        if (dut.core_sync_rst_n) begin
            if (dut.u_sequencer.look_done) begin
                lookups++;
                if (looked_before) back_to_back++;
            end
            looked_before <= dut.u_sequencer.look_done;
            if (dut.u_sequencer.write_done && dut.u_sequencer.port_lend) begin
                lends++;
                if (dut.u_sequencer.u_lock_table.gather_pend != 32'd0) begin
                    $display("smoke: a write borrowed a rebuild entry while a gather waited");
                    errors++;
                end
                for (int i = 0; i < 32; i++) begin
                    if (dut.u_sequencer.u_lock_table.redo_pend[i] != 8'd0) begin
                        $display("smoke: a write borrowed a rebuild entry while a redo waited");
                        errors++;
                    end
                end
            end
            for (int i = 0; i < 32; i++) begin
                if ($countones(dut.u_sequencer.u_lock_table.redo_pend[i]) > most_redos) begin
                    most_redos = $countones(dut.u_sequencer.u_lock_table.redo_pend[i]);
                end
            end
            if ($countones(dut.g_bank[0].u_bank.rec_valid) > most_records) most_records = $countones(dut.g_bank[0].u_bank.rec_valid);
            if ($countones(dut.g_bank[1].u_bank.rec_valid) > most_records) most_records = $countones(dut.g_bank[1].u_bank.rec_valid);
            if ($countones(dut.g_bank[2].u_bank.rec_valid) > most_records) most_records = $countones(dut.g_bank[2].u_bank.rec_valid);
            if ($countones(dut.g_bank[3].u_bank.rec_valid) > most_records) most_records = $countones(dut.g_bank[3].u_bank.rec_valid);
        end
    end

    initial begin
        #2000000;
        $display("smoke: watchdog at cycle %0d", cycles);
        $display("BENCH FAIL");
        $finish;
    end

    // responses
    typedef struct {
        logic [7:0]   tag;
        logic [511:0] line;
        logic         error;
        logic [63:0]  word;
    } response_t;

    response_t responses [$];
    logic [255:0] first_half;
    logic         in_second = 1'b0;

    always @(posedge core_clk) begin
        if (fab_rd_valid && fab_rd_ready) begin
            if (fab_rd_last) begin
                response_t r;
                r.tag = fab_rd_tag;
                r.line = {fab_rd_data, in_second ? first_half : 256'd0};
                r.word = fab_rd_data[63:0];
                r.error = fab_rd_error;
                responses.push_back(r);
                in_second <= 1'b0;
            end else begin
                first_half <= fab_rd_data;
                in_second <= 1'b1;
            end
        end
    end

    // Beats are driven and ready is read on the falling edge, clear of the
    // rising edge at which the block takes them.
    task automatic beat(input logic [1:0] op, input logic [29:0] addr, input logic [255:0] data,
                        input logic [31:0] mask, input logic [7:0] tag);
        if (core_clk) @(negedge core_clk);
        fab_wr_valid = 1'b1;
        fab_wr_op = op;
        fab_wr_addr = addr;
        fab_wr_data = data;
        fab_wr_mask = mask;
        fab_wr_tag = tag;
        while (!fab_wr_ready) @(negedge core_clk);
        @(negedge core_clk);
        fab_wr_valid = 1'b0;
    endtask

    task automatic set_read_ready(input logic value);
        if (core_clk) @(negedge core_clk);
        fab_rd_ready = value;
    endtask

    task automatic write_line(input logic [29:0] addr, input logic [511:0] data, input logic [63:0] mask);
        logic [511:0] line;
        line = expected.exists(addr) ? expected[addr] : '0;
        for (int i = 0; i < 64; i++) begin
            if (mask[i]) line[i*8 +: 8] = data[i*8 +: 8];
        end
        expected[addr] = line;
        beat(2'd0, addr, data[255:0], mask[31:0], 8'd0);
        beat(2'd0, addr, data[511:256], mask[63:32], 8'd0);
    endtask

    task automatic config_packet(input logic [3:0] opcode, input logic [255:0] data, input logic [7:0] tag);
        beat(2'd2, '0, data | {252'd0, opcode}, '0, tag);
    endtask

    task automatic wait_response(output response_t r);
        int guard = 0;
        while (responses.size() == 0) begin
            @(posedge core_clk);
            guard++;
            if (guard > 20000) begin
                $display("smoke: no response");
                $display("BENCH FAIL");
                $finish;
            end
        end
        r = responses.pop_front();
    endtask

    function automatic logic [511:0] dram(input int sub, input logic [26:0] stripe);
        case (sub)
            0: return u_ctrl0.peek(stripe);
            1: return u_ctrl1.peek(stripe);
            2: return u_ctrl2.peek(stripe);
            3: return u_ctrl3.peek(stripe);
            4: return u_ctrl4.peek(stripe);
            5: return u_ctrl5.peek(stripe);
            6: return u_ctrl6.peek(stripe);
            default: return u_ctrl7.peek(stripe);
        endcase
    endfunction

    // a data line of the stripe that is not the given one
    function automatic logic [2:0] other_line(input logic [26:0] stripe, input int avoid);
        for (int sub = 0; sub < 8; sub++) begin
            if (sub != stripe[2:0] && sub != avoid) return 3'(sub);
        end
        return 3'd0;
    endfunction

    function automatic void mark_bad(input int sub, input logic [26:0] stripe);
        case (sub)
            0: u_ctrl0.mark_bad(stripe, 32'h20);
            1: u_ctrl1.mark_bad(stripe, 32'h20);
            2: u_ctrl2.mark_bad(stripe, 32'h20);
            3: u_ctrl3.mark_bad(stripe, 32'h20);
            4: u_ctrl4.mark_bad(stripe, 32'h20);
            5: u_ctrl5.mark_bad(stripe, 32'h20);
            6: u_ctrl6.mark_bad(stripe, 32'h20);
            default: u_ctrl7.mark_bad(stripe, 32'h20);
        endcase
    endfunction

    function automatic void keep_bad(input int sub, input logic [26:0] stripe);
        case (sub)
            0: u_ctrl0.keep_bad(stripe, 32'h20);
            1: u_ctrl1.keep_bad(stripe, 32'h20);
            2: u_ctrl2.keep_bad(stripe, 32'h20);
            3: u_ctrl3.keep_bad(stripe, 32'h20);
            4: u_ctrl4.keep_bad(stripe, 32'h20);
            5: u_ctrl5.keep_bad(stripe, 32'h20);
            6: u_ctrl6.keep_bad(stripe, 32'h20);
            default: u_ctrl7.keep_bad(stripe, 32'h20);
        endcase
    endfunction

    function automatic logic [511:0] random_line();
        logic [511:0] line;
        for (int i = 0; i < 16; i++) line[i*32 +: 32] = $urandom;
        return line;
    endfunction

    // every data line as expected, and parity the XOR of the seven, skipping
    // the failed subchannel whose DRAM is stale
    task automatic check_stripes(input logic [26:0] stripes [$], input int failed);
        foreach (stripes[k]) begin
            logic [26:0]  s;
            logic [511:0] parity;
            s = stripes[k];
            parity = '0;
            for (int sub = 0; sub < 8; sub++) begin
                logic [29:0]  addr;
                logic [511:0] want;
                if (sub == s[2:0]) continue;
                addr = {s, sub[2:0]};
                want = expected.exists(addr) ? expected[addr] : '0;
                parity ^= want;
                if (sub != failed && dram(sub, s) !== want) begin
                    $display("smoke: stripe %h line %0d differs in DRAM: %h want %h", s, sub, dram(sub, s), want);
                    errors++;
                end
            end
            if (s[2:0] != failed && dram(s[2:0], s) !== parity) begin
                $display("smoke: stripe %h parity differs: %h want %h", s, dram(s[2:0], s), parity);
                errors++;
            end
        end
    endtask

    task automatic flush();
        response_t r;
        config_packet(4'd2, '0, 8'h00);
        config_packet(4'd3, '0, 8'h5a);
        wait_response(r);
        if (r.tag !== 8'h5a || r.word[5] !== 1'b0) begin
            $display("smoke: status after flush %h tag %h", r.word, r.tag);
            errors++;
        end
        repeat (400) @(posedge core_clk);
    endtask

    // parity equal to the XOR of the seven data lines as they are in DRAM
    task automatic check_consistent(input logic [26:0] stripes [$]);
        foreach (stripes[k]) begin
            logic [26:0]  s;
            logic [511:0] parity;
            s = stripes[k];
            parity = '0;
            for (int sub = 0; sub < 8; sub++) begin
                if (sub != s[2:0]) parity ^= dram(sub, s);
            end
            if (dram(s[2:0], s) !== parity) begin
                $display("smoke: stripe %h parity does not match its DRAM lines", s);
                errors++;
            end
        end
    endtask

    task automatic finish_run();
        errors += grant_failures();
        $display("smoke: %0d lookups, %0d right behind another, %0d lends, at most %0d records in one bank",
                 lookups, back_to_back, lends, most_records);
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("smoke: %0d errors", errors);
            $display("BENCH FAIL");
        end
        $finish;
    endtask

    logic [26:0] stripes [$];

    initial begin
        response_t r;
        longint start;
        int lines;

        repeat (10) @(posedge core_clk);
        core_rst_n <= 1'b1;
        ch_rst_n <= 8'hff;
        repeat (20) @(posedge core_clk);

        // an old line with a bad byte, and a merge whose old parity has one
        if ($test$plusargs("errors")) begin
            for (int k = 0; k < 8; k++) begin
                logic [26:0] s;
                s = 27'(k + 40);
                stripes.push_back(s);
                for (int sub = 0; sub < 8; sub++) begin
                    if (sub == s[2:0]) continue;
                    write_line({s, sub[2:0]}, random_line(), '1);
                end
            end
            flush();
            mark_bad(other_line(stripes[0], -1), stripes[0]);
            write_line({stripes[0], other_line(stripes[0], -1)}, random_line(), 64'h0000_00ff_0000_ff00);
            mark_bad(stripes[1][2:0], stripes[1]);
            write_line({stripes[1], other_line(stripes[1], -1)}, random_line(), 64'h0f00_0000_0000_0000);
            write_line({stripes[2], other_line(stripes[2], -1)}, random_line(), '1);
            flush();
            repeat (600) @(posedge core_clk);
            check_stripes(stripes, -1);
            config_packet(4'd3, '0, 8'h33);
            wait_response(r);
            if (r.word[31:24] !== 8'd1 || r.word[39:32] !== 8'd1 || r.word[11:6] !== 6'd0) begin
                $display("smoke: counters after errors %h", r.word);
                errors++;
            end
            finish_run();
        end

        // Two writes to one stripe whose old lines both stay bad, with no
        // subchannel failed. Each redo gathers the other's old line and ends
        // spoilt, neither write lands, and ERR_OLD_LINE and ERR_REBUILD count
        // two each.
        if ($test$plusargs("twobad")) begin
            logic [26:0]  s;
            logic [2:0]   first;
            logic [2:0]   second;
            logic [511:0] kept_first;
            logic [511:0] kept_second;
            int           waited;
            s = 27'd900;
            stripes.push_back(s);
            for (int sub = 0; sub < 8; sub++) begin
                if (sub == s[2:0]) continue;
                write_line({s, sub[2:0]}, random_line(), '1);
            end
            flush();

            first = other_line(s, -1);
            second = other_line(s, first);
            kept_first = expected[{s, first}];
            kept_second = expected[{s, second}];
            keep_bad(first, s);
            keep_bad(second, s);
            write_line({s, first}, random_line(), 64'h0000_00ff_0000_ff00);
            write_line({s, second}, random_line(), 64'h00ff_0000_0000_00ff);
            expected[{s, first}] = kept_first;
            expected[{s, second}] = kept_second;

            // The redos take some 300 cycles. A stripe still locked after
            // 20,000 is taken for a deadlock, which ends the run early.
            waited = 0;
            while (dut.u_sequencer.lock_in_use != 32'd0 && waited < 20000) begin
                @(posedge core_clk);
                waited++;
            end
            if (dut.u_sequencer.lock_in_use != 32'd0) begin
                $display("smoke: the two bad writes of stripe %h still hold their lock after %0d cycles", s, waited);
                errors++;
            end else begin
                $display("smoke: the two bad writes finished %0d cycles after the second was sent", waited);
                if (most_redos < 2) begin
                    $display("smoke: the two redos never waited together");
                    errors++;
                end
                flush();
                check_stripes(stripes, -1);
                config_packet(4'd3, '0, 8'h66);
                wait_response(r);
                if (r.word[31:24] !== 8'd2 || r.word[55:48] !== 8'd2 || r.word[11:6] !== 6'd0) begin
                    $display("smoke: counters after two bad writes %h", r.word);
                    errors++;
                end
            end
            finish_run();
        end

        // Writes that borrow rebuild entries among rebuild reads, with
        // subchannel 5 failed: bursts of line writes to partition 2 run its
        // data credits out, and every fourth request is a rebuild read.
        if ($test$plusargs("lend")) begin
            int reads;
            for (int k = 0; k < 8; k++) begin
                logic [26:0] s;
                s = 27'(k + 700);
                stripes.push_back(s);
                for (int sub = 0; sub < 8; sub++) begin
                    if (sub == s[2:0]) continue;
                    write_line({s, sub[2:0]}, random_line(), '1);
                end
            end
            config_packet(4'd1, 256'h150, 8'h00);
            reads = 0;
            for (int k = 0; k < 48; k++) begin
                logic [26:0] s;
                s = 27'(k + 800);
                if (s[2:0] == 3'd2) continue;
                stripes.push_back(s);
                write_line({s, 3'd2}, random_line(), '1);
                if (k % 4 == 3 && stripes[(k / 4) % 8][2:0] != 3'd5) begin
                    beat(2'd1, {stripes[(k / 4) % 8], 3'd5}, '0, '0, 8'((k / 4) % 8 + 1));
                    reads++;
                end
            end
            for (int k = 0; k < reads; k++) begin
                wait_response(r);
                if (r.error || r.tag == 0 || r.line !== expected[{stripes[r.tag - 1], 3'd5}]) begin
                    $display("smoke: rebuild with tag %h among lends: error %b", r.tag, r.error);
                    errors++;
                end
            end
            flush();
            check_stripes(stripes, 5);
            if (lends == 0) begin
                $display("smoke: no write borrowed a rebuild entry");
                errors++;
            end
            finish_run();
        end

        // channel 2 reset in the middle of writes
        if ($test$plusargs("chreset")) begin
            for (int k = 0; k < 40; k++) begin
                logic [26:0] s;
                s = 27'(k + 100);
                stripes.push_back(s);
                for (int sub = 0; sub < 8; sub++) begin
                    if (sub == s[2:0]) continue;
                    write_line({s, sub[2:0]}, random_line(), '1);
                end
                if (k == 12) begin
                    fork
                        begin
                            ch_rst_n[2] <= 1'b0;
                            repeat (100) @(posedge core_clk);
                            ch_rst_n[2] <= 1'b1;
                        end
                    join_none
                end
            end
            flush();
            repeat (2000) @(posedge core_clk);
            check_consistent(stripes);
            config_packet(4'd3, '0, 8'h44);
            wait_response(r);
            $display("smoke: status after channel reset %h", r.word);
            if (r.word[11:6] !== 6'd0) begin
                errors++;
            end
            finish_run();
        end

        // core reset in the middle of writes, then writes to other stripes
        if ($test$plusargs("corereset")) begin
            for (int k = 0; k < 20; k++) begin
                logic [26:0] s;
                s = 27'(k + 300);
                for (int sub = 0; sub < 8; sub++) begin
                    if (sub == s[2:0]) continue;
                    // between two line writes, with the partitions still busy
                    if (k == 10 && sub == 4) begin
                        core_rst_n <= 1'b0;
                        repeat (20) @(posedge core_clk);
                        core_rst_n <= 1'b1;
                        for (int wait_cycle = 1; wait_cycle <= 3; wait_cycle++) begin
                            @(posedge core_clk);
                            if (fab_wr_ready) begin
                                $display("smoke: ready %0d cycles after the core reset ends", wait_cycle);
                                errors++;
                            end
                        end
                    end
                    write_line({s, sub[2:0]}, random_line(), '1);
                end
            end
            for (int k = 0; k < 16; k++) begin
                logic [26:0] s;
                s = 27'(k + 400);
                stripes.push_back(s);
                for (int sub = 0; sub < 8; sub++) begin
                    if (sub == s[2:0]) continue;
                    write_line({s, sub[2:0]}, random_line(), '1);
                end
            end
            flush();
            check_stripes(stripes, -1);
            finish_run();
        end

        // a rebuild read racing the eviction of its stripe's partial
        if ($test$plusargs("race")) begin
            config_packet(4'd1, 256'h130, 8'h00);
            for (int k = 0; k < 12; k++) begin
                logic [26:0] s;
                logic [26:0] other;
                logic [29:0] addr;
                s = 27'(k * 4 + 600);
                other = s + 27'd512;
                if (s[2:0] == 3'd3) continue;
                stripes.push_back(s);
                stripes.push_back(other);
                for (int sub = 0; sub < 8; sub++) begin
                    if (sub == s[2:0] || sub == 3) continue;
                    write_line({s, sub[2:0]}, random_line(), '1);
                end
                // the eviction comes before the rebuild in the first six
                // stripes and after it in the others
                addr = {s, 3'd3};
                if (k < 6) begin
                    write_line({other, other_line(other, 3)}, random_line(), '1);
                    repeat (k * 8) @(posedge core_clk);
                    beat(2'd1, addr, '0, '0, 8'(k + 1));
                end else begin
                    beat(2'd1, addr, '0, '0, 8'(k + 1));
                    repeat ((k - 6) * 8) @(posedge core_clk);
                    write_line({other, other_line(other, 3)}, random_line(), '1);
                end
                wait_response(r);
                if (r.error || r.line !== (expected.exists(addr) ? expected[addr] : '0)) begin
                    $display("smoke: rebuild of stripe %h, case %0d: error %b", s, k, r.error);
                    errors++;
                end
            end
            flush();
            check_stripes(stripes, 3);
            finish_run();
        end

        // two rebuilds on different banks while the response port stalls
        if ($test$plusargs("backpressure")) begin
            for (int k = 0; k < 8; k++) begin
                logic [26:0] s;
                s = 27'(k + 200);
                stripes.push_back(s);
                for (int sub = 0; sub < 8; sub++) begin
                    if (sub == s[2:0]) continue;
                    write_line({s, sub[2:0]}, random_line(), '1);
                end
            end
            config_packet(4'd1, 256'h150, 8'h00);
            set_read_ready(1'b0);
            for (int k = 0; k < 6; k++) begin
                if (stripes[k][2:0] == 3'd5) continue;
                beat(2'd1, {stripes[k], 3'd5}, '0, '0, 8'(k + 1));
            end
            repeat (500) @(posedge core_clk);
            set_read_ready(1'b1);
            for (int k = 0; k < 6; k++) begin
                if (stripes[k][2:0] == 3'd5) continue;
                wait_response(r);
                if (r.error || r.tag == 0 || r.line !== expected[{stripes[r.tag - 1], 3'd5}]) begin
                    $display("smoke: rebuild with tag %h wrong: error %b got %h want %h", r.tag, r.error, r.line, expected[{stripes[r.tag - 1], 3'd5}]);
                    errors++;
                end
            end
            finish_run();
        end

        // writes to random stripes, each of which evicts
        if ($test$plusargs("random")) begin
            logic [26:0] touched [logic [26:0]];
            start = cycles;
            lines = 0;
            for (int k = 0; k < 1500; k++) begin
                logic [26:0] s;
                logic [2:0]  sub;
                s = 27'($urandom_range(0, 4095));
                sub = 3'(s[2:0] + 3'($urandom_range(1, 7)));
                touched[s] = s;
                write_line({s, sub}, random_line(), '1);
                lines++;
            end
            $display("smoke: random writes, %0d lines in %0d cycles, %0d lines per 1000 cycles", lines, cycles - start,
                     lines * 1000 / (cycles - start));
            foreach (touched[s]) stripes.push_back(s);
            flush();
            check_stripes(stripes, -1);
            if (most_records <= 2) begin
                $display("smoke: no bank held more records than slots");
                errors++;
            end
            // The evictions stall the port, and the queue that fills behind
            // a stall must drain at one lookup a cycle.
            if (back_to_back == 0) begin
                $display("smoke: the random writes saw no back-to-back lookup");
                errors++;
            end
            finish_run();
        end

        // streaming in address order over more than 512 stripes
        if ($test$plusargs("stream")) begin
            start = cycles;
            lines = 0;
            for (int k = 0; k < 600; k++) begin
                logic [26:0] s;
                s = 27'(k);
                for (int sub = 0; sub < 8; sub++) begin
                    if (sub == s[2:0]) continue;
                    write_line({s, sub[2:0]}, random_line(), '1);
                    lines++;
                end
                if (k == 99) begin
                    start = cycles;
                    lines = 0;
                end
            end
            $display("smoke: stream of %0d lines in %0d cycles, %0d lines per 1000 cycles", lines, cycles - start,
                     lines * 1000 / (cycles - start));
            for (int k = 0; k < 600; k++) stripes.push_back(27'(k));
            flush();
            check_stripes(stripes, -1);
            // Two-beat writes offer one request every two cycles, so a stream
            // that never stalls has no back-to-back lookup to show.
            if (lends == 0) begin
                $display("smoke: the stream saw no lend");
                errors++;
            end
            finish_run();
        end

        // writes to 24 stripes, then 24 that share their cache lines
        start = cycles;
        lines = 0;
        for (int group = 0; group < 2; group++) begin
            for (int k = 0; k < 24; k++) begin
                logic [26:0] s;
                s = 27'(k + group * 512 + 3);
                stripes.push_back(s);
                for (int sub = 0; sub < 8; sub++) begin
                    if (sub == s[2:0]) continue;
                    write_line({s, sub[2:0]}, random_line(), '1);
                    lines++;
                end
            end
        end
        $display("smoke: %0d lines in %0d cycles", lines, cycles - start);

        // partial masks on lines already written
        for (int k = 0; k < 8; k++) begin
            logic [26:0] s;
            s = stripes[k];
            write_line({s, 3'((s[2:0] + 1) % 8)}, random_line(), 64'h00ff_0000_f0f0_0001);
        end

        flush();
        check_stripes(stripes, -1);

        // status and counters
        config_packet(4'd3, '0, 8'h11);
        wait_response(r);
        if (r.word[63:16] !== '0 || r.word[3] !== 1'b0 || r.word[4] !== 1'b1) begin
            $display("smoke: status %h", r.word);
            errors++;
        end

        // subchannel 3 failed: rebuild reads, and writes to its lines
        config_packet(4'd1, 256'h130, 8'h00);
        for (int k = 0; k < 12; k++) begin
            logic [26:0] s;
            logic [29:0] addr;
            s = stripes[k];
            if (s[2:0] == 3'd3) continue;
            addr = {s, 3'd3};
            beat(2'd1, addr, '0, '0, 8'(k));
            wait_response(r);
            if (r.error || r.tag !== 8'(k) || r.line !== expected[addr]) begin
                $display("smoke: rebuild of stripe %h: error %b tag %h", s, r.error, r.tag);
                errors++;
            end
        end
        for (int k = 12; k < 20; k++) begin
            logic [26:0] s;
            s = stripes[k];
            if (s[2:0] == 3'd3) continue;
            write_line({s, 3'd3}, random_line(), '1);
            write_line({s, other_line(s, 3)}, random_line(), '1);
        end
        for (int k = 12; k < 20; k++) begin
            logic [26:0] s;
            logic [29:0] addr;
            s = stripes[k];
            if (s[2:0] == 3'd3) continue;
            addr = {s, 3'd3};
            beat(2'd1, addr, '0, '0, 8'(k));
            wait_response(r);
            if (r.error || r.line !== expected[addr]) begin
                $display("smoke: rebuild after write of stripe %h: error %b", s, r.error);
                errors++;
            end
        end

        // a rebuild read of a healthy line is answered with an error
        beat(2'd1, {stripes[0], other_line(stripes[0], 3)}, '0, '0, 8'h77);
        wait_response(r);
        if (!r.error || r.tag !== 8'h77) begin
            $display("smoke: rebuild of a healthy line gave no error");
            errors++;
        end

        flush();
        check_stripes(stripes, 3);

        // a parity-home write is counted and a reserved opcode too
        beat(2'd0, {stripes[0], stripes[0][2:0]}, '0, '1, 8'd0);
        beat(2'd0, {stripes[0], stripes[0][2:0]}, '0, '1, 8'd0);
        config_packet(4'd9, '0, 8'h00);
        config_packet(4'd3, '0, 8'h22);
        wait_response(r);
        if (r.word[23:16] !== 8'd1 || r.word[63:56] !== 8'd1 || !fab_error_irq) begin
            $display("smoke: counters %h irq %b", r.word, fab_error_irq);
            errors++;
        end

        // a status read right behind a reserved operation code counts it
        beat(2'd3, '0, '0, '0, 8'h00);
        config_packet(4'd3, '0, 8'h23);
        wait_response(r);
        if (r.word[63:56] !== 8'd2) begin
            $display("smoke: status right behind a reserved operation code %h", r.word);
            errors++;
        end

        finish_run();
    end

endmodule
