// Behaviour of the kit's clock-gate cell for the unit tests: the enable is
// taken while the clock is low and gates the next high phase

module ICGx1_ASAP7_75t_R (
    input  logic CLK,
    input  logic ENA,
    input  logic SE,
    output logic GCLK
);

    logic enable_low;

    always @(negedge CLK) begin
        enable_low <= ENA | SE;
    end

    assign GCLK = CLK & enable_low;

endmodule
