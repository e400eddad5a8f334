// Reset synchronizer: asserts at once, releases on the second clock edge

module plm_reset_sync (
    input  wire clk,
    input  wire rst_in_n,
    output wire rst_out_n
);

reg first_stage;
reg second_stage;

always @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
        first_stage  <= 1'b0;
        second_stage <= 1'b0;
    end else begin
        first_stage  <= 1'b1;
        second_stage <= first_stage;
    end
end

assign rst_out_n = second_stage;

endmodule
