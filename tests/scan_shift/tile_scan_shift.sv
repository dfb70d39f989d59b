// Scan shift through every chain of a stitched des_tile netlist
`timescale 1ns/1ps

module tile_scan_shift;

    localparam realtime PERIOD = 20ns;

    logic        clk = 1'b0;
    logic        rst_n;
    logic [3:0]  scan_in;
    logic [3:0]  scan_out;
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

    des_tile dut (
        .clk             (clk),
        .rst_n           (rst_n),
        .test_mode       (1'b1),
        .scan_en         (1'b1),
        .scan_in         (scan_in),
        .scan_out        (scan_out),
        .tile_index      (2'd0),
        .bcast_pixel     (16'd0),
        .bcast_shift     (1'b0),
        .bcast_ref_load  (1'b0),
        .bcast_ref_enable(1'b0),
        .bcast_abs_enable(1'b0),
        .bcast_sad_enable(1'b0),
        .bcast_sad_first (1'b0),
        .bcast_sad_shift (1'b0),
        .bcast_limit     (8'd0),
        .bcast_read_start(1'b0),
        .bcast_read_pass (2'd0),
        .bcast_read_edges(4'd0),
        .chain_in_ref    (16'd0),
        .chain_in_nxt    (16'd0),
        .chain_in_tail   (16'd0),
        .chain_out_ref   (chain_out_ref),
        .chain_out_nxt   (chain_out_nxt),
        .chain_out_tail  (chain_out_tail),
        .min_valid       (min_valid),
        .min_found       (min_found),
        .min_sad         (min_sad),
        .min_distance    (min_distance),
        .min_row         (min_row),
        .min_column      (min_column)
    );

    scan_shift_check check (
        .clk     (clk),
        .reset_n (rst_n),
        .scan_in (scan_in),
        .scan_out(scan_out)
    );

    initial begin
        if (check.CHAINS != $bits(scan_out)) begin
            $fatal(1, "scan-shift: the netlist has %0d chains, des_tile has %0d scan outputs",
                check.CHAINS, $bits(scan_out));
        end
    end

endmodule
