// A matching tile holds a row of SAD elements and a running-minimum unit. The
// broadcast enters through boundary registers and a register tree, one copy
// per group of eight elements, and each group shares its clock gates. The
// window chains pass straight from tile to tile, and the SADs shift towards
// element 0 after each pass while the next pass fills.
module des_tile #(
    parameter int ELEMENTS = 30
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,
    input  logic        scan_en,
    input  logic [3:0]  scan_in,
    output logic [3:0]  scan_out,
    input  logic [1:0]  tile_index,

    input  logic [15:0] bcast_pixel,
    input  logic        bcast_shift,
    input  logic        bcast_ref_load,
    input  logic        bcast_ref_enable,
    input  logic        bcast_abs_enable,
    input  logic        bcast_sad_enable,
    input  logic        bcast_sad_first,
    input  logic        bcast_sad_shift,
    input  logic [7:0]  bcast_limit,
    input  logic        bcast_read_start,
    input  logic [1:0]  bcast_read_pass,
    input  logic [3:0]  bcast_read_edges,

    input  logic [15:0] chain_in_ref,
    input  logic [15:0] chain_in_nxt,
    input  logic [15:0] chain_in_tail,
    output logic [15:0] chain_out_ref,
    output logic [15:0] chain_out_nxt,
    output logic [15:0] chain_out_tail,

    output logic        min_valid,
    output logic        min_found,
    output logic [23:0] min_sad,
    output logic [3:0]  min_distance,
    output logic [3:0]  min_row,
    output logic [3:0]  min_column
);

    localparam int GROUP = 8;
    localparam int GROUPS = (ELEMENTS + GROUP - 1) / GROUP;

    function automatic logic tail_column(input logic [1:0] tile, input int element);
        return ((ELEMENTS * int'(tile) + element) % 15) == 14;
    endfunction

    function automatic logic [7:0] first_element(input logic [1:0] tile, input int group);
        return 8'(ELEMENTS * int'(tile) + GROUP * group);
    endfunction

    // Local reset
    // The copy is bypassed in test mode so that shifting never clears the chains.
    logic reset_copy;
    logic tile_rst_n;

    always_ff @(posedge clk) begin
        reset_copy <= rst_n;
    end

    reset_bypass u_reset_bypass (
        .functional_reset_n(reset_copy),
        .pin_reset_n       (rst_n),
        .test_mode         (test_mode),
        .reset_n           (tile_rst_n)
    );

    assign scan_out = 4'd0;

    // Boundary registers
    logic [1:0]  index_in;
    logic [15:0] pixel_in;
    logic        shift_in;
    logic        ref_load_in;
    logic        ref_enable_in;
    logic        abs_enable_in;
    logic        sad_enable_in;
    logic        sad_first_in;
    logic        sad_shift_in;
    logic [7:0]  limit_in;
    logic        read_start_in;
    logic [1:0]  read_pass_in;
    logic [3:0]  read_edges_in;

    always_ff @(posedge clk or negedge tile_rst_n) begin
        if (!tile_rst_n) begin
            index_in <= '0;
            shift_in <= 1'b0;
            ref_load_in <= 1'b0;
            ref_enable_in <= 1'b0;
            abs_enable_in <= 1'b0;
            sad_enable_in <= 1'b0;
            sad_first_in <= 1'b0;
            sad_shift_in <= 1'b0;
            limit_in <= '0;
            read_start_in <= 1'b0;
            read_pass_in <= '0;
            read_edges_in <= '0;
        end else begin
            index_in <= tile_index;
            shift_in <= bcast_shift;
            ref_load_in <= bcast_ref_load;
            ref_enable_in <= bcast_ref_enable;
            abs_enable_in <= bcast_abs_enable;
            sad_enable_in <= bcast_sad_enable;
            sad_first_in <= bcast_sad_first;
            sad_shift_in <= bcast_sad_shift;
            limit_in <= bcast_limit;
            read_start_in <= bcast_read_start;
            read_pass_in <= bcast_read_pass;
            read_edges_in <= bcast_read_edges;
        end
    end

    always_ff @(posedge clk) begin
        pixel_in <= bcast_pixel;
    end

    // Element chains, with the east edge at index ELEMENTS
    logic [15:0] ref_chain [ELEMENTS + 1];
    logic [15:0] nxt_chain [ELEMENTS + 1];
    logic [15:0] tail_chain [ELEMENTS + 1];
    logic [23:0] sad_chain [ELEMENTS + 1];

    assign ref_chain[ELEMENTS] = chain_in_ref;
    assign nxt_chain[ELEMENTS] = chain_in_nxt;
    assign tail_chain[ELEMENTS] = chain_in_tail;
    assign sad_chain[ELEMENTS] = 24'd0;

    assign chain_out_ref = ref_chain[0];
    assign chain_out_nxt = nxt_chain[0];
    assign chain_out_tail = tail_chain[0];

    // Element groups
    for (genvar g = 0; g < GROUPS; g++) begin : g_group
        localparam int FIRST = GROUP * g;
        localparam int LAST = (FIRST + GROUP < ELEMENTS ? FIRST + GROUP : ELEMENTS) - 1;

        logic [15:0] pixel;
        logic        shift;
        logic        ref_load;
        logic        ref_enable;
        logic        abs_enable;
        logic        sad_enable;
        logic        sad_first;
        logic        sad_shift;
        logic        active;
        logic        chain_gate;
        logic        ref_gate;
        logic        abs_gate;
        logic        sad_gate;
        logic        chain_clock;
        logic        ref_clock;
        logic        abs_clock;
        logic        sad_clock;

        // Group copy of the broadcast
        always_ff @(posedge clk or negedge tile_rst_n) begin
            if (!tile_rst_n) begin
                shift <= 1'b0;
                ref_load <= 1'b0;
                ref_enable <= 1'b0;
                abs_enable <= 1'b0;
                sad_enable <= 1'b0;
                sad_first <= 1'b0;
                sad_shift <= 1'b0;
                active <= 1'b0;
            end else begin
                shift <= shift_in;
                ref_load <= ref_load_in;
                ref_enable <= ref_enable_in;
                abs_enable <= abs_enable_in;
                sad_enable <= sad_enable_in;
                sad_first <= sad_first_in;
                sad_shift <= sad_shift_in;
                active <= first_element(index_in, g) < limit_in;
            end
        end

        always_ff @(posedge clk) begin
            pixel <= pixel_in;
        end

        // Gate enables
        // Readout shifts every group, so a pass's SADs still reach element 0
        // after the next pass has changed which groups are live.
        always_ff @(posedge clk or negedge tile_rst_n) begin
            if (!tile_rst_n) begin
                chain_gate <= 1'b0;
                ref_gate <= 1'b0;
                abs_gate <= 1'b0;
                sad_gate <= 1'b0;
            end else begin
                chain_gate <= shift;
                ref_gate <= ref_enable && active;
                abs_gate <= abs_enable && active;
                sad_gate <= (sad_enable && active) || sad_shift;
            end
        end

        clock_gate u_chain_gate (
            .clk      (clk),
            .enable   (chain_gate),
            .test_mode(test_mode),
            .gated_clk(chain_clock)
        );

        clock_gate u_ref_gate (
            .clk      (clk),
            .enable   (ref_gate),
            .test_mode(test_mode),
            .gated_clk(ref_clock)
        );

        clock_gate u_abs_gate (
            .clk      (clk),
            .enable   (abs_gate),
            .test_mode(test_mode),
            .gated_clk(abs_clock)
        );

        clock_gate u_sad_gate (
            .clk      (clk),
            .enable   (sad_gate),
            .test_mode(test_mode),
            .gated_clk(sad_clock)
        );

        for (genvar e = FIRST; e <= LAST; e++) begin : g_element
            sad_element u_element (
                .clk           (clk),
                .chain_clock   (chain_clock),
                .ref_clock     (ref_clock),
                .abs_clock     (abs_clock),
                .sad_clock     (sad_clock),
                .tail_column   (tail_column(index_in, e)),
                .ref_load_next (ref_load),
                .sad_first_next(sad_first),
                .sad_shift_next(sad_shift),
                .pixel         (pixel),
                .ref_in        (ref_chain[e + 1]),
                .nxt_in        (nxt_chain[e + 1]),
                .tail_in       (tail_chain[e + 1]),
                .sad_in        (sad_chain[e + 1]),
                .ref_out       (ref_chain[e]),
                .nxt_out       (nxt_chain[e]),
                .tail_out      (tail_chain[e]),
                .sad_out       (sad_chain[e])
            );
        end
    end

    // Running minimum
    tile_minimum #(
        .ELEMENTS(ELEMENTS)
    ) u_minimum (
        .clk         (clk),
        .rst_n       (tile_rst_n),
        .test_mode   (test_mode),
        .tile_index  (index_in),
        .start       (read_start_in),
        .pass        (read_pass_in),
        .edges       (read_edges_in),
        .sad_in      (sad_chain[0]),
        .min_valid   (min_valid),
        .min_found   (min_found),
        .min_sad     (min_sad),
        .min_distance(min_distance),
        .min_row     (min_row),
        .min_column  (min_column)
    );

endmodule
