// Controller model for the top's unit tests: a memory of lines per stripe

module ctrl_model #(
    parameter int LATENCY = 30,
    parameter int SEED = 1
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         req_valid,
    output logic         req_ready,
    input  logic         req_write,
    input  logic [2:0]   req_tag,
    input  logic [26:0]  req_addr,
    input  logic [255:0] req_data,
    input  logic [31:0]  req_mask,
    input  logic         req_last,
    output logic         rsp_valid,
    output logic [2:0]   rsp_tag,
    output logic [255:0] rsp_data,
    output logic [31:0]  rsp_mask,
    output logic         rsp_last
);

    logic [511:0] mem [int unsigned];
    logic [31:0]  bad [int unsigned];
    logic [31:0]  kept_bad [int unsigned];

    typedef struct {
        logic [2:0]   tag;
        logic [511:0] line;
        logic [31:0]  bad;
        longint       due;
    } read_t;

    read_t  pending [$];
    longint cycle;
    logic   second;
    logic   write_second;
    read_t  current;
    int     random_state;

    function automatic logic [511:0] peek(input logic [26:0] stripe);
        if (mem.exists(stripe)) begin
            return mem[stripe];
        end
        return '0;
    endfunction

    // the next read of this stripe reports these bytes of its first half bad
    function automatic void mark_bad(input logic [26:0] stripe, input logic [31:0] mask);
        bad[stripe] = mask;
    endfunction

    // every read of this stripe reports these bytes of its first half bad,
    // until the line is written
    function automatic void keep_bad(input logic [26:0] stripe, input logic [31:0] mask);
        kept_bad[stripe] = mask;
    endfunction

    // stalls now and then, and reads answered after a fixed latency
    always @(posedge clk) begin
        if (!rst_n) begin
            req_ready <= 1'b0;
            rsp_valid <= 1'b0;
            second <= 1'b0;
            write_second <= 1'b0;
            cycle <= 0;
            pending.delete();
            random_state <= SEED;
        end else begin
            cycle <= cycle + 1;
            random_state <= random_state * 1103515245 + 12345;
            req_ready <= random_state[20:18] != 3'd0;
            if (req_valid && req_ready) begin
                if (req_write) begin
                    logic [511:0] line;
                    line = peek(req_addr);
                    for (int i = 0; i < 32; i++) begin
                        if (req_mask[i]) begin
                            line[(write_second ? 256 : 0) + i*8 +: 8] = req_data[i*8 +: 8];
                        end
                    end
                    mem[req_addr] = line;
                    kept_bad.delete(req_addr);
                    write_second <= !req_last;
                end else begin
                    read_t entry;
                    entry.tag = req_tag;
                    entry.line = peek(req_addr);
                    entry.bad = '0;
                    if (bad.exists(req_addr)) begin
                        entry.bad = bad[req_addr];
                        bad.delete(req_addr);
                    end
                    if (kept_bad.exists(req_addr)) begin
                        entry.bad = entry.bad | kept_bad[req_addr];
                    end
                    entry.due = cycle + LATENCY;
                    pending.push_back(entry);
                end
            end
            rsp_valid <= 1'b0;
            if (second) begin
                rsp_valid <= 1'b1;
                rsp_tag <= current.tag;
                rsp_data <= current.line[511:256];
                rsp_mask <= '0;
                rsp_last <= 1'b1;
                second <= 1'b0;
            end else if (pending.size() > 0 && pending[0].due <= cycle) begin
                current = pending.pop_front();
                rsp_valid <= 1'b1;
                rsp_tag <= current.tag;
                rsp_data <= current.line[255:0];
                rsp_mask <= current.bad;
                rsp_last <= 1'b0;
                second <= 1'b1;
            end
        end
    end

endmodule
