// Watches control outputs for unknown values and reports the first time of each
`timescale 1ns/1ps

module x_watch #(
    parameter int    WIDTH = 1,
    parameter string NAMES [WIDTH] = '{default: ""}
) (
    input logic             clk,
    input logic [WIDTH-1:0] armed,
    input logic [WIDTH-1:0] outputs
);

    // negative until seen unknown
    realtime first_unknown [WIDTH];

    initial begin
        for (int i = 0; i < WIDTH; i++) begin
            first_unknown[i] = -1.0;
        end
    end

    // Outputs of a slower clock are sampled on this one too. Without delays
    // they change only at their own edges, so every value is seen.
    always @(negedge clk) begin
        for (int i = 0; i < WIDTH; i++) begin
            if (armed[i] && $isunknown(outputs[i]) && first_unknown[i] < 0) begin
                first_unknown[i] = $realtime;
            end
        end
    end

    // failures, and the verdict as the last line
    task automatic finish_run();
        int unknown = 0;
        for (int i = 0; i < WIDTH; i++) begin
            if (first_unknown[i] >= 0) begin
                $error("FAIL x %s: unknown at %0.3f ns", NAMES[i], first_unknown[i]);
                unknown++;
            end
        end
        $display("%0d control outputs watched, %0d unknown", WIDTH, unknown);
        $display("%s", unknown ? "XCHECK FAIL" : "XCHECK PASS");
        $finish;
    endtask

endmodule
