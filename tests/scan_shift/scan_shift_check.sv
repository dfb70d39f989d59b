// Drives the scan inputs and holds every scan output to a shift model of its chain
module scan_shift_check (clk, reset_n, scan_in, scan_out);

    // Chain lengths, inverting links and reset flip-flops of the netlist
    `include "chains.svh"

    localparam int MARGIN = 16;
    localparam int REPORTED_MISMATCHES = 10;

    input  logic              clk;
    output logic              reset_n;
    output logic [CHAINS-1:0] scan_in;
    input  logic [CHAINS-1:0] scan_out;

    logic [LONGEST-1:0] model [CHAINS];
    int compared [CHAINS];
    int mismatches [CHAINS];
    int cycles;

    function automatic logic expected(int chain);
        return model[chain][CHAIN_LENGTH[chain] - 1] ^ CHAIN_INVERTED[chain][CHAIN_LENGTH[chain]];
    endfunction

    function automatic void clear_model();
        for (int chain = 0; chain < CHAINS; chain++) begin
            model[chain] &= ~CHAIN_CLEARED[chain];
        end
    endfunction

    function automatic void compare(string phase);
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (!$isunknown(expected(chain))) begin
                compared[chain]++;
                if (scan_out[chain] !== expected(chain)) begin
                    if (mismatches.sum() < REPORTED_MISMATCHES) begin
                        $display("mismatch: scan_out[%0d] is %b, expected %b, cycle %0d, shifting in %s",
                            chain, scan_out[chain], expected(chain), cycles, phase);
                    end
                    mismatches[chain]++;
                end
            end
        end
    endfunction

    // One shift: compare, drive the next bits and the reset, and shift the
    // model at the edge. The reset clears at once, as the flip-flops do.
    task automatic shift(string phase, logic [CHAINS-1:0] bits, logic reset_value = 1'b1);
        @(negedge clk);
        compare(phase);
        scan_in = bits;
        reset_n = reset_value;
        if (reset_value === 1'b0) begin
            clear_model();
        end
        @(posedge clk);
        for (int chain = 0; chain < CHAINS; chain++) begin
            model[chain] = (model[chain] << 1) ^ CHAIN_INVERTED[chain][LONGEST-1:0];
            model[chain][0] = scan_in[chain] ^ CHAIN_INVERTED[chain][0];
        end
        if (reset_n === 1'b0) begin
            clear_model();
        end
        cycles++;
    endtask

    function automatic logic [CHAINS-1:0] random_bits();
        logic [CHAINS-1:0] bits;
        for (int chain = 0; chain < CHAINS; chain++) begin
            bits[chain] = $urandom_range(1);
        end
        return bits;
    endfunction

    initial begin
        int short_chains;
        int shortest;

        for (int chain = 0; chain < CHAINS; chain++) begin
            model[chain] = 'x;
        end
        reset_n = 1'b1;
        scan_in = '0;

        // 0011 repeated, then random bits, with the resets held inactive
        for (int cycle = 0; cycle < LONGEST + MARGIN; cycle++) begin
            shift("0011", {CHAINS{cycle % 4 >= 2}});
        end
        for (int cycle = 0; cycle < LONGEST + MARGIN; cycle++) begin
            shift("random bits", random_bits());
        end

        // One reset pulse over one edge while shifting. In test mode the pin
        // reaches the flip-flops directly, so those with a reset clear at
        // once and every chain shifts again from the next edge.
        shift("random bits under reset", random_bits(), 1'b0);
        for (int cycle = 0; cycle < LONGEST + MARGIN; cycle++) begin
            shift("random bits after the reset", random_bits());
        end
        @(negedge clk);
        compare("random bits after the reset");

        // Every chain must have been compared once it was full
        shortest = LONGEST;
        for (int chain = 0; chain < CHAINS; chain++) begin
            shortest = CHAIN_LENGTH[chain] < shortest ? CHAIN_LENGTH[chain] : shortest;
            if (compared[chain] < cycles - CHAIN_LENGTH[chain]) begin
                $display("chain %0d: only %0d bits compared", chain, compared[chain]);
                short_chains++;
            end
            if (mismatches[chain] != 0) begin
                $display("chain %0d: %0d of %0d bits wrong", chain, mismatches[chain], compared[chain]);
            end
        end
        if (mismatches.sum() != 0 || short_chains != 0) begin
            $error("scan-shift: FAIL, %0d wrong bits over %0d chains", mismatches.sum(), CHAINS);
        end else begin
            $display("scan-shift: PASS, %0d chains of %0d to %0d flip-flops, %0d bits compared over %0d cycles",
                CHAINS, shortest, LONGEST, compared.sum(), cycles);
        end
        $finish;
    end

endmodule
