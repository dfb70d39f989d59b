// One search candidate, with its window pixel chains and SAD accumulator.
module sad_element (
    input  logic        clk,
    input  logic        chain_clock,
    input  logic        ref_clock,
    input  logic        abs_clock,
    input  logic        sad_clock,
    input  logic        tail_column,
    input  logic        ref_load_next,
    input  logic        sad_first_next,
    input  logic        sad_shift_next,
    input  logic [15:0] pixel,
    input  logic [15:0] ref_in,
    input  logic [15:0] nxt_in,
    input  logic [15:0] tail_in,
    input  logic [23:0] sad_in,
    output logic [15:0] ref_out,
    output logic [15:0] nxt_out,
    output logic [15:0] tail_out,
    output logic [23:0] sad_out
);

    logic        ref_load;
    logic        sad_first;
    logic        sad_shift;
    logic [15:0] ref_value;
    logic [15:0] nxt_value;
    logic [15:0] tail_value;
    logic [16:0] difference;
    logic [15:0] magnitude;
    logic        borrow;
    logic [23:0] sad_base;
    logic [23:0] sad_value;

    // Local copies of the group controls
    always_ff @(posedge clk) begin
        ref_load <= ref_load_next;
        sad_first <= sad_first_next;
        sad_shift <= sad_shift_next;
    end

    // Window chains
    always_ff @(posedge chain_clock) begin
        nxt_value <= nxt_in;
        tail_value <= tail_in;
    end

    always_ff @(posedge ref_clock) begin
        if (ref_load) begin
            ref_value <= nxt_value;
        end else if (tail_column) begin
            ref_value <= tail_value;
        end else begin
            ref_value <= ref_in;
        end
    end

    // Absolute difference
    // A negative difference is stored as its ones' complement with the borrow
    // kept beside it, and the accumulator adds the borrow as its carry in. This
    // saves an incrementer in every element.
    assign difference = {1'b0, pixel} - {1'b0, ref_value};

    always_ff @(posedge abs_clock) begin
        magnitude <= difference[15:0] ^ {16{difference[16]}};
        borrow <= difference[16];
    end

    // Accumulate, or shift towards the running minimum
    assign sad_base = sad_first ? 24'd0 : sad_value;

    always_ff @(posedge sad_clock) begin
        if (sad_shift) begin
            sad_value <= sad_in;
        end else begin
            sad_value <= sad_base + {8'd0, magnitude} + {23'd0, borrow};
        end
    end

    assign ref_out = ref_value;
    assign nxt_out = nxt_value;
    assign tail_out = tail_value;
    assign sad_out = sad_value;

endmodule
