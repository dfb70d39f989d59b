// Four-state reset check of des_tile, on the RTL or a netlist
`timescale 1ns/1ps

module tile_reset_xcheck;

    localparam realtime PERIOD = 7.142ns;
    localparam int RESET_CYCLES = 8;
    localparam int CHECK_CYCLES = 64;

    logic        clk = 1'b0;
    logic        rst_n;
    logic        test_mode;
    logic        scan_en;
    logic [3:0]  scan_in;
    logic [3:0]  scan_out;
    logic [1:0]  tile_index;
    logic [15:0] bcast_pixel;
    logic        bcast_shift;
    logic        bcast_ref_load;
    logic        bcast_ref_enable;
    logic        bcast_abs_enable;
    logic        bcast_sad_enable;
    logic        bcast_sad_first;
    logic        bcast_sad_shift;
    logic [7:0]  bcast_limit;
    logic        bcast_read_start;
    logic [1:0]  bcast_read_pass;
    logic [3:0]  bcast_read_edges;
    logic [15:0] chain_in_ref;
    logic [15:0] chain_in_nxt;
    logic [15:0] chain_in_tail;
    logic [15:0] chain_out_ref;
    logic [15:0] chain_out_nxt;
    logic [15:0] chain_out_tail;
    logic        min_valid;
    logic        min_found;
    logic [23:0] min_sad;
    logic [3:0]  min_distance;
    logic [3:0]  min_row;
    logic [3:0]  min_column;

    always #(PERIOD / 2) clk = ~clk;

    des_tile dut (.*);

    // Outputs that must be known after reset
    // Data is judged only while its valid is 1. The chain outputs carry
    // window pixels, which no reset clears and only the top's feed control
    // qualifies, and scan_out is judged by the scan shift simulation.
    int samples;
    int unknown_samples [string];
    realtime first_unknown [string];

    function automatic void judge(string name, logic [63:0] value, logic valid = 1'b1);
        if (valid === 1'b1 && $isunknown(value)) begin
            if (!unknown_samples.exists(name)) begin
                unknown_samples[name] = 0;
                first_unknown[name] = $realtime;
            end
            unknown_samples[name]++;
        end
    endfunction

    function automatic void judge_outputs();
        judge("min_valid", min_valid);
        judge("min_found", min_found);
        judge("min_sad", min_sad, min_valid);
        judge("min_distance", min_distance, min_valid);
        judge("min_row", min_row, min_valid);
        judge("min_column", min_column, min_valid);
        samples++;
    endfunction

    initial begin
        // Idle inputs, reset asserted over an unknown state
        rst_n = 1'b0;
        test_mode = 1'b0;
        scan_en = 1'b0;
        scan_in = '0;
        tile_index = '0;
        bcast_pixel = '0;
        bcast_shift = 1'b0;
        bcast_ref_load = 1'b0;
        bcast_ref_enable = 1'b0;
        bcast_abs_enable = 1'b0;
        bcast_sad_enable = 1'b0;
        bcast_sad_first = 1'b0;
        bcast_sad_shift = 1'b0;
        bcast_limit = '0;
        bcast_read_start = 1'b0;
        bcast_read_pass = '0;
        bcast_read_edges = '0;
        chain_in_ref = '0;
        chain_in_nxt = '0;
        chain_in_tail = '0;

        // Minimum reset, released between clock edges
        repeat (RESET_CYCLES) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;

        repeat (CHECK_CYCLES) begin
            @(negedge clk);
            judge_outputs();
        end

        foreach (unknown_samples[name]) begin
            $display("unknown: %s from %0.1f ns, in %0d of %0d samples", name, first_unknown[name],
                unknown_samples[name], samples);
        end
        if (unknown_samples.num() != 0) begin
            $error("reset-xcheck: FAIL, %0d des_tile outputs unknown after reset", unknown_samples.num());
        end else begin
            $display("reset-xcheck: PASS, des_tile outputs known over %0d cycles after reset", samples);
        end
        $finish;
    end

endmodule
