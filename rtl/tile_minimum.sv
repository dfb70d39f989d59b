// Running minimum of one tile. After each pass the SADs arrive one a cycle,
// element 0 first, and the unit keeps the least by (SAD, |dx| + |dy|, c).
// Candidates come in rising c, so a later candidate must be strictly better
// to replace the one held. Idle and masked candidates are skipped.
module tile_minimum #(
    parameter int ELEMENTS = 30
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,
    input  logic [1:0]  tile_index,
    input  logic        start,
    input  logic [1:0]  pass,
    input  logic [3:0]  edges,
    input  logic [23:0] sad_in,
    output logic        min_valid,
    output logic        min_found,
    output logic [23:0] min_sad,
    output logic [3:0]  min_distance,
    output logic [3:0]  min_row,
    output logic [3:0]  min_column
);

    localparam int CHAIN = 4 * ELEMENTS;
    localparam int ROWS = CHAIN / 15;

    function automatic logic [3:0] first_column(input logic [1:0] tile);
        return 4'((ELEMENTS * int'(tile)) % 15);
    endfunction

    function automatic logic [3:0] first_row(input logic [1:0] tile);
        return 4'((ELEMENTS * int'(tile)) / 15);
    endfunction

    function automatic logic [5:0] pass_row(input logic [1:0] pass_number);
        return 6'(ROWS * int'(pass_number));
    endfunction

    function automatic logic [3:0] offset(input logic [5:0] value);
        return value >= 6'd7 ? 4'(value - 6'd7) : 4'(6'd7 - value);
    endfunction

    logic        start_delayed;
    logic [1:0]  pass_held;
    logic [3:0]  edges_held;
    logic [5:0]  remaining;
    logic [3:0]  pass_row_index;
    logic [5:0]  row;
    logic [3:0]  column;
    logic        live;
    logic        allowed;
    logic        candidate_live;
    logic        candidate_last;
    logic        candidate_ok;
    logic [23:0] candidate_sad;
    logic [3:0]  candidate_distance;
    logic [3:0]  candidate_row;
    logic [3:0]  candidate_column;
    logic        better;
    logic        best_load;
    logic        best_clock;
    logic        best_found;
    logic [23:0] best_sad;
    logic [3:0]  best_distance;
    logic [3:0]  best_row;
    logic [3:0]  best_column;
    logic        done;
    logic        result_clock;

    // Pass information
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            start_delayed <= 1'b0;
            pass_held <= '0;
            edges_held <= '0;
        end else begin
            start_delayed <= start;
            if (start) begin
                pass_held <= pass;
                edges_held <= edges;
            end
        end
    end

    // Candidate counters
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            remaining <= '0;
            pass_row_index <= '0;
            row <= '0;
            column <= '0;
        end else if (start_delayed) begin
            remaining <= 6'(ELEMENTS);
            pass_row_index <= first_row(tile_index);
            row <= pass_row(pass_held) + 6'(first_row(tile_index));
            column <= first_column(tile_index);
        end else if (remaining != 6'd0) begin
            remaining <= remaining - 6'd1;
            if (column == 4'd14) begin
                column <= 4'd0;
                pass_row_index <= pass_row_index + 4'd1;
                row <= row + 6'd1;
            end else begin
                column <= column + 4'd1;
            end
        end
    end

    // Live and inside the frame, edges being left, right, top and bottom from bit 0
    assign live = (32'(pass_row_index) < ROWS) && (row < 6'd15);
    assign allowed = !(edges_held[0] && column < 4'd7)
                   && !(edges_held[1] && column > 4'd7)
                   && !(edges_held[2] && row < 6'd7)
                   && !(edges_held[3] && row > 6'd7);

    // Sample the SAD of element 0
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            candidate_live <= 1'b0;
            candidate_last <= 1'b0;
            candidate_ok <= 1'b0;
        end else begin
            candidate_live <= remaining != 6'd0;
            candidate_last <= remaining == 6'd1;
            candidate_ok <= live && allowed;
        end
    end

    always_ff @(posedge clk) begin
        candidate_sad <= sad_in;
        candidate_distance <= offset(row) + offset({2'd0, column});
        candidate_row <= row[3:0];
        candidate_column <= column;
    end

    // Compare with the least so far
    assign better = candidate_ok
                  && (!best_found
                      || candidate_sad < best_sad
                      || (candidate_sad == best_sad && candidate_distance < best_distance));

    assign best_load = candidate_live && better;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            best_found <= 1'b0;
            done <= 1'b0;
        end else begin
            done <= candidate_live && candidate_last;
            if (start_delayed) begin
                best_found <= 1'b0;
            end else if (best_load) begin
                best_found <= 1'b1;
            end
        end
    end

    // Least so far
    clock_gate u_best_gate (
        .clk      (clk),
        .enable   (best_load),
        .test_mode(test_mode),
        .gated_clk(best_clock)
    );

    always_ff @(posedge best_clock) begin
        best_sad <= candidate_sad;
        best_distance <= candidate_distance;
        best_row <= candidate_row;
        best_column <= candidate_column;
    end

    // Result registers
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            min_valid <= 1'b0;
        end else begin
            min_valid <= done;
        end
    end

    clock_gate u_result_gate (
        .clk      (clk),
        .enable   (done),
        .test_mode(test_mode),
        .gated_clk(result_clock)
    );

    always_ff @(posedge result_clock or negedge rst_n) begin
        if (!rst_n) begin
            min_found <= 1'b0;
            min_sad <= '0;
            min_distance <= '0;
            min_row <= '0;
            min_column <= '0;
        end else begin
            min_found <= best_found;
            min_sad <= best_sad;
            min_distance <= best_distance;
            min_row <= best_row;
            min_column <= best_column;
        end
    end

endmodule
