// Shifts random bits through every chain and finds each chain's length in what comes out
`timescale 1ns/1ps

module scan_shift #(
    parameter int CHAINS = 8
) (
    output logic              scan_clk,
    output logic [CHAINS-1:0] scan_in,
    input  logic [CHAINS-1:0] scan_out
);

    `include "chains.svh"

    // scan_clk at 100 MHz
    initial begin
        scan_clk = 1'b0;
        forever #5 scan_clk = ~scan_clk;
    end

    // Every chain is compared over at least this many cycles once it is full.
    localparam int COMPARED = 256 + LONGEST_CHAIN / 8;
    localparam int CYCLES = LONGEST_CHAIN + COMPARED;

    logic shifted [CHAINS][CYCLES];
    logic seen [CHAINS][CYCLES];

    // whether a chain's output repeats its input at this lag and polarity over the whole run
    function automatic int repeats(int chain, int lag, bit invert);
        for (int t = lag; t < CYCLES; t++) begin
            if (seen[chain][t] !== (shifted[chain][t - lag] ^ invert)) begin
                return 0;
            end
        end
        return 1;
    endfunction

    function automatic string symptom(int chain);
        int unknown = 0;
        int ones = 0;
        for (int t = CYCLES - COMPARED; t < CYCLES; t++) begin
            if ($isunknown(seen[chain][t])) begin
                unknown++;
            end else if (seen[chain][t]) begin
                ones++;
            end
        end
        if (unknown > 0) begin
            return $sformatf("output unknown in %0d of the last %0d cycles", unknown, COMPARED);
        end
        if (ones == 0 || ones == COMPARED) begin
            return $sformatf("output stuck at %0d", ones ? 1 : 0);
        end
        return "output never repeats its input";
    endfunction

    int failures = 0;
    longint shifted_flops = 0;

    initial begin
        if (TRACED_CHAINS != CHAINS) begin
            $error("FAIL chain count: %0d traced, %0d on the ports", TRACED_CHAINS, CHAINS);
            failures++;
        end

        // shift
        // A bit driven before edge t leaves a chain of n flops n cycles later.
        scan_in = '0;
        for (int t = 0; t < CYCLES; t++) begin
            @(negedge scan_clk);
            for (int chain = 0; chain < CHAINS; chain++) begin
                seen[chain][t] = scan_out[chain];
                shifted[chain][t] = 1'($urandom);
                scan_in[chain] = shifted[chain][t];
            end
        end

        // lengths
        for (int chain = 0; chain < CHAINS; chain++) begin
            automatic int expected = TRACED_LENGTH[chain];
            automatic bit invert = TRACED_INVERT[chain];
            automatic int lag = -1;
            bit found_invert;
            if (expected >= 0 && repeats(chain, expected, invert)) begin
                lag = expected;
                found_invert = invert;
            end else begin
                for (int candidate = 0; candidate <= CYCLES - 64 && lag < 0; candidate++) begin
                    for (int polarity = 0; polarity < 2 && lag < 0; polarity++) begin
                        if (repeats(chain, candidate, 1'(polarity))) begin
                            lag = candidate;
                            found_invert = 1'(polarity);
                        end
                    end
                end
            end

            if (lag >= 0) begin
                shifted_flops += lag;
            end
            if (lag < 0) begin
                $error("FAIL chain %0d: %s over %0d shift cycles", chain, symptom(chain), CYCLES);
                failures++;
            end else if (expected < 0) begin
                $error("FAIL chain %0d: shifts through %0d flops, but its path could not be traced", chain, lag);
                failures++;
            end else if (lag != expected || found_invert != invert) begin
                $error("FAIL chain %0d: shifts through %0d flops%s, traced %0d%s", chain,
                       lag, found_invert ? " inverted" : "", expected, invert ? " inverted" : "");
                failures++;
            end else begin
                $display("chain %0d: shifts through %0d flops%s, pass", chain, lag, invert ? ", inverted" : "");
            end
        end

        if (shifted_flops != SCAN_FLOPS) begin
            $error("FAIL flop count: %0d flops shifted, %0d scan flops in the netlist", shifted_flops, SCAN_FLOPS);
            failures++;
        end
        $display("%0d chains, %0d flops shifted in %0d cycles", CHAINS, shifted_flops, CYCLES);
        $display("%s", failures ? "SCAN FAIL" : "SCAN PASS");
        $finish;
    end

endmodule
