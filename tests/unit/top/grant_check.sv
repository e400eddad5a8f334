// Up-link check at one partition's pins: the line sent is the one the grant named

module grant_check (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       gnt,
    input  logic [1:0] gnt_kind,
    input  logic [1:0] gnt_bank,
    input  logic       up_valid,
    input  logic [1:0] up_kind,
    input  logic [1:0] up_flit,
    input  logic [1:0] up_bank
);

    int failures = 0;
    int grants = 0;

    logic [1:0] granted;
    logic [1:0] kind [0:1];
    logic [1:0] bank [0:1];

    initial granted = 2'b00;

    // flit 0 is on the partition's outputs two cycles after the grant, unless
    // a core reset came between
    always @(posedge clk) begin
        granted <= rst_n ? {granted[0], gnt === 1'b1} : 2'b00;
        kind[0] <= gnt_kind;
        bank[0] <= gnt_bank;
        kind[1] <= kind[0];
        bank[1] <= bank[0];
        if (granted[1] && rst_n) begin
            grants++;
            if (up_valid !== 1'b1 || up_flit !== 2'd0 || up_kind !== kind[1] || up_bank !== bank[1]) begin
                $display("smoke: %m: grant named kind %0d bank %0d, sent valid %b kind %0d flit %0d bank %0d",
                         kind[1], bank[1], up_valid, up_kind, up_flit, up_bank);
                failures++;
            end
        end
    end

endmodule
