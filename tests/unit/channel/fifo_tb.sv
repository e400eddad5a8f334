// Gray-pointer FIFO across unrelated clocks, with random stalls and resets

`timescale 1ps/1ps

module fifo_tb;

localparam WIDTH = 24;

int wr_period = 741;
int rd_period = 1250;
int seed      = 1;
int cycles    = 40000;

reg wr_clk = 0;
reg rd_clk = 0;
reg wr_rst = 1;
reg rd_rst = 1;
reg wr_push = 0;
reg rd_pop = 0;
reg [WIDTH-1:0] wr_data = 0;

wire             wr_ready;
wire             wr_active;
wire             wr_peer_reset;
wire [3:0]       wr_wptr;
wire [3:0]       wr_rptr;
wire [WIDTH-1:0] rd_data;
wire             rd_valid;
wire             rd_active;
wire             rd_peer_reset;

plm_async_fifo #(.WIDTH(WIDTH), .ADDR_BITS(3)) dut (
    .scan_en       (1'b0),
    .wr_clk        (wr_clk),
    .wr_rst        (wr_rst),
    .wr_push       (wr_push),
    .wr_data       (wr_data),
    .wr_ready      (wr_ready),
    .wr_active     (wr_active),
    .wr_peer_reset (wr_peer_reset),
    .wr_wptr       (wr_wptr),
    .wr_rptr       (wr_rptr),
    .rd_clk        (rd_clk),
    .rd_rst        (rd_rst),
    .rd_pop        (rd_pop),
    .rd_data       (rd_data),
    .rd_valid      (rd_valid),
    .rd_active     (rd_active),
    .rd_peer_reset (rd_peer_reset)
);

always #(wr_period / 2) wr_clk = ~wr_clk;
initial begin
    #(rd_period / 3);
    forever #(rd_period / 2) rd_clk = ~rd_clk;
end

int passed = 0;
int failed = 0;

task automatic check(input bit ok, input string what);
    if (ok)
        passed++;
    else begin
        failed++;
        if (failed < 10)
            $display("FAIL at %0t: %s", $time, what);
    end
endtask

// The writer numbers its items {epoch, sequence} and starts a new epoch each
// time its side is held. The reader must see consecutive items of one epoch,
// and after its own hold only items of a later epoch.
int epoch = 0;
int sequence_number = 0;
int pushes = 0;
int pops = 0;
int resets = 0;
bit wr_was_active = 0;

always @(posedge wr_clk) begin
    if (wr_was_active && !wr_active) begin
        epoch = epoch + 1;
        sequence_number = 0;
    end
    wr_was_active = wr_active;

    if (wr_push && wr_ready) begin
        pushes++;
        sequence_number++;
    end
    wr_push <= ($urandom % 4) != 0;
end

// wr_data must name the item that a push in this cycle carries
always @* wr_data = {epoch[7:0], 16'(sequence_number)};

int last_epoch = -1;
int last_sequence = -1;
int min_epoch = 0;
bit rd_was_active = 0;

always @(posedge rd_clk) begin
    if (rd_was_active && !rd_active) begin
        min_epoch = wr_active ? epoch + 1 : epoch;
        last_epoch = -1;
    end
    rd_was_active = rd_active;

    check(!(rd_valid && !rd_active), "valid while the read side is held");

    if (rd_pop && rd_valid) begin
        pops++;
        if (last_epoch == int'(rd_data[23:16]))
            check(int'(rd_data[15:0]) == last_sequence + 1, $sformatf("sequence %0d after %0d", rd_data[15:0], last_sequence));
        else begin
            check(int'(rd_data[23:16]) >= min_epoch, $sformatf("stale epoch %0d, expected %0d", rd_data[23:16], min_epoch));
            check(rd_data[15:0] == 0, $sformatf("epoch %0d starts at %0d", rd_data[23:16], rd_data[15:0]));
        end
        last_epoch = rd_data[23:16];
        last_sequence = rd_data[15:0];
    end
    rd_pop <= ($urandom % 3) != 0;
end

// random resets of either side, sometimes one cycle long
initial begin
    void'($value$plusargs("wr_period=%d", wr_period));
    void'($value$plusargs("rd_period=%d", rd_period));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", cycles));
    void'($urandom(seed));

    repeat (4) @(posedge wr_clk);
    wr_rst = 0;
    repeat (3) @(posedge rd_clk);
    rd_rst = 0;

    repeat (cycles / 400) begin
        repeat (200 + $urandom % 400) @(posedge wr_clk);
        resets++;
        case ($urandom % 3)
            0: begin
                @(posedge wr_clk) wr_rst <= 1;
                repeat ($urandom % 4) @(posedge wr_clk);
                @(posedge wr_clk) wr_rst <= 0;
            end
            1: begin
                @(posedge rd_clk) rd_rst <= 1;
                repeat ($urandom % 4) @(posedge rd_clk);
                @(posedge rd_clk) rd_rst <= 0;
            end
            default: begin
                fork
                    begin
                        @(posedge wr_clk) wr_rst <= 1;
                        repeat ($urandom % 4) @(posedge wr_clk);
                        @(posedge wr_clk) wr_rst <= 0;
                    end
                    begin
                        @(posedge rd_clk) rd_rst <= 1;
                        repeat ($urandom % 4) @(posedge rd_clk);
                        @(posedge rd_clk) rd_rst <= 0;
                    end
                join
            end
        endcase
    end

    repeat (2000) @(posedge wr_clk);
    check(pops > cycles / 4, $sformatf("only %0d items passed", pops));
    check(rd_active && wr_active, "both sides released at the end");
    $display("fifo: %0d pushes, %0d pops, %0d resets", pushes, pops, resets);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
        $error("fifo test failed");
    $finish;
end

endmodule
