`include "plm_defines.vh"

// Line storage of the hold buffer. Data entries and the rebuild entry keep a
// write's new line and byte mask, and every entry keeps an accumulator (old
// line, partial parity or the XOR of contributions) and the uncorrectable bytes
// of its last read. Two read ports select by one-hot entry: a half line for the
// controller and a quarter line for the up-link.

module plm_hold_buffer #(
    parameter LINE_DEPTH = `PLM_LINE_DEPTH
) (
    input  wire                         clk,
    input  wire                         scan_en,

    // writes
    input  wire [127:0]                 flit_data,
    input  wire [15:0]                  flit_mask,
    input  wire [255:0]                 beat_data,
    input  wire [31:0]                  beat_mask,
    input  wire                         acc_from_flit,
    input  wire [(LINE_DEPTH+1)*4-1:0]  new_write,
    input  wire [(LINE_DEPTH+2)*4-1:0]  acc_write,
    input  wire [(LINE_DEPTH+2)*4-1:0]  acc_keep,
    input  wire [(LINE_DEPTH+2)*2-1:0]  bad_write,

    // controller beat
    input  wire [LINE_DEPTH+1:0]        req_entry,
    input  wire                         req_half,
    input  wire                         req_from_new,
    input  wire                         req_by_mask,
    input  wire                         req_all_bytes,
    input  wire                         req_good_bytes,
    output wire [255:0]                 req_data,
    output wire [31:0]                  req_mask,

    // up-link flit
    input  wire [LINE_DEPTH+1:0]        up_entry,
    input  wire [3:0]                   up_quarter,
    output reg  [127:0]                 up_new,
    output reg  [127:0]                 up_old,
    output reg  [15:0]                  up_mask,
    output reg  [15:0]                  up_bad
);

localparam ENTRIES       = LINE_DEPTH + 2;
localparam WRITE_ENTRIES = LINE_DEPTH + 1;

// accumulator input
// A flit is repeated over the four quarters and a beat over both halves, so
// each quarter's gate alone decides where it lands.
wire [511:0] acc_in = acc_from_flit ? {4{flit_data}} : {2{beat_data}};

// storage
// The new-line stores are numbered as the data entries, and the last one
// belongs to the rebuild entry, which a write may borrow.
wire [511:0] new_line [0:WRITE_ENTRIES-1];
wire [63:0]  new_mask [0:WRITE_ENTRIES-1];
wire [511:0] old_line [0:ENTRIES-1];
wire [63:0]  bad_mask [0:ENTRIES-1];

genvar e;
genvar q;
generate
    for (e = 0; e < WRITE_ENTRIES; e = e + 1) begin : write_entry
        for (q = 0; q < 4; q = q + 1) begin : quarter
            wire        quarter_clk;
            reg [127:0] line_q;
            reg [15:0]  mask_q;

            plm_clock_gate u_gate (
                .clk         (clk),
                .enable      (new_write[e*4 + q]),
                .test_enable (scan_en),
                .gated_clk   (quarter_clk)
            );

            always @(posedge quarter_clk) begin
                line_q <= flit_data;
                mask_q <= flit_mask;
            end

            assign new_line[e][q*128 +: 128] = line_q;
            assign new_mask[e][q*16 +: 16]   = mask_q;
        end
    end

    for (e = 0; e < ENTRIES; e = e + 1) begin : acc_entry
        plm_rebuild_acc u_acc (
            .clk           (clk),
            .scan_en       (scan_en),
            .write_quarter (acc_write[e*4 +: 4]),
            .keep_quarter  (acc_keep[e*4 +: 4]),
            .in_line       (acc_in),
            .line          (old_line[e])
        );
    end

    for (e = 0; e < ENTRIES; e = e + 1) begin : bad_entry
        for (q = 0; q < 2; q = q + 1) begin : half
            wire       half_clk;
            reg [31:0] bad_q;

            plm_clock_gate u_gate (
                .clk         (clk),
                .enable      (bad_write[e*2 + q]),
                .test_enable (scan_en),
                .gated_clk   (half_clk)
            );

            always @(posedge half_clk)
                bad_q <= beat_mask;

            assign bad_mask[e][q*32 +: 32] = bad_q;
        end
    end
endgenerate

// one-hot selects of the new-line stores
wire [WRITE_ENTRIES-1:0] req_write_entry = {req_entry[ENTRIES-1], req_entry[LINE_DEPTH-1:0]};
wire [WRITE_ENTRIES-1:0] up_write_entry  = {up_entry[ENTRIES-1], up_entry[LINE_DEPTH-1:0]};

// controller beat
reg [255:0] beat_new;
reg [255:0] beat_old;
reg [31:0]  beat_byte_mask;
reg [31:0]  beat_bad;
integer i;

always @* begin
    beat_new       = 256'd0;
    beat_old       = 256'd0;
    beat_byte_mask = 32'd0;
    beat_bad       = 32'd0;
    for (i = 0; i < WRITE_ENTRIES; i = i + 1) begin
        beat_new       = beat_new | ({256{req_write_entry[i] & ~req_half}} & new_line[i][255:0])
                                  | ({256{req_write_entry[i] &  req_half}} & new_line[i][511:256]);
        beat_byte_mask = beat_byte_mask | ({32{req_write_entry[i] & ~req_half}} & new_mask[i][31:0])
                                        | ({32{req_write_entry[i] &  req_half}} & new_mask[i][63:32]);
    end
    for (i = 0; i < ENTRIES; i = i + 1)
        beat_old = beat_old | ({256{req_entry[i] & ~req_half}} & old_line[i][255:0])
                            | ({256{req_entry[i] &  req_half}} & old_line[i][511:256]);
    for (i = 0; i < ENTRIES; i = i + 1)
        beat_bad = beat_bad | ({32{req_entry[i] & ~req_half}} & bad_mask[i][31:0])
                            | ({32{req_entry[i] &  req_half}} & bad_mask[i][63:32]);
end

// A full-line write takes the new bytes under the mask and the rebuilt old
// bytes elsewhere.
wire [31:0]  take_new = {32{req_from_new}} & (beat_byte_mask | {32{~req_by_mask}});
wire [255:0] take_new_bits;

genvar b;
generate
    for (b = 0; b < 32; b = b + 1) begin : beat_byte
        assign take_new_bits[b*8 +: 8] = {8{take_new[b]}};
    end
endgenerate

// Bytes that came back uncorrectable are left out of a degraded write or
// merge, so they stay marked in DRAM.
assign req_data = (beat_new & take_new_bits) | (beat_old & ~take_new_bits);
assign req_mask = (req_all_bytes ? 32'hffff_ffff : beat_byte_mask)
                & ~(beat_bad & {32{req_good_bytes}});

// up-link flit
always @* begin
    up_new  = 128'd0;
    up_old  = 128'd0;
    up_mask = 16'd0;
    up_bad  = 16'd0;
    for (i = 0; i < ENTRIES; i = i + 1) begin
        up_old = up_old | ({128{up_entry[i] & up_quarter[0]}} & old_line[i][127:0])
                        | ({128{up_entry[i] & up_quarter[1]}} & old_line[i][255:128])
                        | ({128{up_entry[i] & up_quarter[2]}} & old_line[i][383:256])
                        | ({128{up_entry[i] & up_quarter[3]}} & old_line[i][511:384]);
    end
    for (i = 0; i < WRITE_ENTRIES; i = i + 1) begin
        up_new  = up_new  | ({128{up_write_entry[i] & up_quarter[0]}} & new_line[i][127:0])
                          | ({128{up_write_entry[i] & up_quarter[1]}} & new_line[i][255:128])
                          | ({128{up_write_entry[i] & up_quarter[2]}} & new_line[i][383:256])
                          | ({128{up_write_entry[i] & up_quarter[3]}} & new_line[i][511:384]);
        up_mask = up_mask | ({16{up_write_entry[i] & up_quarter[0]}} & new_mask[i][15:0])
                          | ({16{up_write_entry[i] & up_quarter[1]}} & new_mask[i][31:16])
                          | ({16{up_write_entry[i] & up_quarter[2]}} & new_mask[i][47:32])
                          | ({16{up_write_entry[i] & up_quarter[3]}} & new_mask[i][63:48]);
    end
    for (i = 0; i < ENTRIES; i = i + 1) begin
        up_bad = up_bad | ({16{up_entry[i] & up_quarter[0]}} & bad_mask[i][15:0])
                        | ({16{up_entry[i] & up_quarter[1]}} & bad_mask[i][31:16])
                        | ({16{up_entry[i] & up_quarter[2]}} & bad_mask[i][47:32])
                        | ({16{up_entry[i] & up_quarter[3]}} & bad_mask[i][63:48]);
    end
end

endmodule
