// Sends each vector row as the 3x3 component-wise median of the stored vectors,
// with the frame's edge rows and columns replicated. A row is read a word at a
// time from the three banks that hold rows r-1, r and r+1, and each column of
// three is sorted once. A beat's medians then come from the sorted columns beside
// it, as the median of the largest low, the middle median and the smallest high.
// Components travel in 4 bits, which holds every vector the matcher gives (-7 to
// 7), and a raw row puts the centre vector in all nine places. With vector_zero
// set every row leaves with (0, 0) in each lane.
module vector_smooth (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         test_mode,

    input  logic         restart,
    input  logic         vector_raw,
    input  logic         vector_zero,
    input  logic [3:0]   width_regions,
    output logic         idle,

    input  logic         row_complete,
    input  logic         row_complete_last,
    output logic         row_released,
    output logic [3:0]   smooth_read_select,
    output logic [31:0]  smooth_read_address,
    input  logic [255:0] smooth_read_data,

    output logic         row_valid,
    input  logic         row_ready,
    output logic [63:0]  row_data,
    output logic         row_last,
    output logic         row_sof
);

    localparam int FIFO_DEPTH = 4;

    function automatic logic [3:0] smaller(input logic [3:0] a, input logic [3:0] b);
        return $signed(a) < $signed(b) ? a : b;
    endfunction

    function automatic logic [3:0] larger(input logic [3:0] a, input logic [3:0] b);
        return $signed(a) < $signed(b) ? b : a;
    endfunction

    function automatic logic [3:0] middle(input logic [3:0] a, input logic [3:0] b, input logic [3:0] c);
        return larger(smaller(a, b), smaller(larger(a, b), c));
    endfunction

    // Sorted column of three, lowest in bits 3:0
    function automatic logic [11:0] sort_three(input logic [3:0] a, input logic [3:0] b, input logic [3:0] c);
        logic [3:0] low_pair;
        logic [3:0] high_pair;
        logic [3:0] upper;
        low_pair = smaller(a, b);
        high_pair = larger(a, b);
        upper = larger(low_pair, c);
        return {larger(upper, high_pair), smaller(upper, high_pair), smaller(low_pair, c)};
    endfunction

    // Row bookkeeping

    logic [1:0] rows_done;
    logic [3:0] frame_last_flags;
    logic [1:0] done_bank;
    logic [5:0] frame_row;
    logic       row_due;
    logic       bottom_now;

    logic       active;
    logic [4:0] step;
    logic [4:0] steps;
    logic       top;
    logic       bottom;
    logic       raw_mode;
    logic       step_issue;
    logic       step_has_beat;
    logic       step_end;

    logic [2:0] beats_out;
    logic       has_room;
    logic       pop;

    assign bottom_now = frame_last_flags[frame_row[1:0]];
    assign row_due = rows_done[1] || (rows_done != 2'd0 && bottom_now);
    assign steps = {1'b0, width_regions} + 5'd1;
    assign has_room = !beats_out[2];
    assign step_has_beat = step != 5'd0;
    assign step_issue = active && (!step_has_beat || has_room);
    assign step_end = step_issue && step == steps;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rows_done <= 2'd0;
            frame_last_flags <= 4'd0;
            done_bank <= 2'd0;
            frame_row <= 6'd0;
            active <= 1'b0;
            step <= 5'd0;
            top <= 1'b0;
            bottom <= 1'b0;
            raw_mode <= 1'b0;
            row_released <= 1'b0;
        end else begin
            row_released <= step_end;
            if (restart) begin
                rows_done <= 2'd0;
                frame_last_flags <= 4'd0;
                done_bank <= 2'd0;
                frame_row <= 6'd0;
                active <= 1'b0;
            end else begin
                rows_done <= rows_done + {1'b0, row_complete} - {1'b0, step_end};
                if (row_complete) begin
                    for (int bank = 0; bank < 4; bank++) begin
                        if (done_bank == 2'(bank)) begin
                            frame_last_flags[bank] <= row_complete_last;
                        end
                    end
                    done_bank <= row_complete_last ? 2'd0 : done_bank + 2'd1;
                end
                if (!active && row_due) begin
                    active <= 1'b1;
                    step <= 5'd0;
                    top <= frame_row == 6'd0;
                    bottom <= bottom_now;
                    raw_mode <= vector_raw;
                end else if (step_end) begin
                    active <= 1'b0;
                    frame_row <= bottom ? 6'd0 : frame_row + 6'd1;
                end else if (step_issue) begin
                    step <= step + 5'd1;
                end
            end
        end
    end

    // Bank reads

    logic [5:0] row_above;
    logic [5:0] row_below;
    logic       reading;

    assign row_above = frame_row - 6'd1;
    assign row_below = frame_row + 6'd1;
    assign reading = step_issue && step != steps;

    // Each bank is decoded with a constant index, because a part select at a
    // variable position reads differently in some simulators of the netlist.
    always_comb begin
        for (int bank = 0; bank < 4; bank++) begin
            smooth_read_select[bank] = 1'b0;
            smooth_read_address[8 * bank +: 8] = 8'd0;
            if (row_above[1:0] == 2'(bank)) begin
                smooth_read_select[bank] = reading && !top && !raw_mode;
                smooth_read_address[8 * bank +: 8] = {row_above[5:2], step[3:0]};
            end
            if (row_below[1:0] == 2'(bank)) begin
                smooth_read_select[bank] = reading && !bottom && !raw_mode;
                smooth_read_address[8 * bank +: 8] = {row_below[5:2], step[3:0]};
            end
            if (frame_row[1:0] == 2'(bank)) begin
                smooth_read_select[bank] = reading;
                smooth_read_address[8 * bank +: 8] = {frame_row[5:2], step[3:0]};
            end
        end
    end

    // Step tokens, delayed to meet the read data

    localparam int TOKEN_DELAY = 3;

    logic       token_valid [TOKEN_DELAY];
    logic       token_word [TOKEN_DELAY];
    logic       token_beat [TOKEN_DELAY];
    logic       token_first [TOKEN_DELAY];
    logic       token_last [TOKEN_DELAY];
    logic       token_top [TOKEN_DELAY];
    logic       token_bottom [TOKEN_DELAY];
    logic       token_raw [TOKEN_DELAY];
    logic [1:0] token_bank [TOKEN_DELAY];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int i = 0; i < TOKEN_DELAY; i++) begin
                token_valid[i] <= 1'b0;
            end
        end else begin
            token_valid[0] <= step_issue;
            for (int i = 1; i < TOKEN_DELAY; i++) begin
                token_valid[i] <= token_valid[i - 1];
            end
        end
    end

    always_ff @(posedge clk) begin
        token_word[0] <= step != steps;
        token_beat[0] <= step_has_beat;
        token_first[0] <= step == 5'd1;
        token_last[0] <= step == steps;
        token_top[0] <= top;
        token_bottom[0] <= bottom;
        token_raw[0] <= raw_mode;
        token_bank[0] <= frame_row[1:0];
        for (int i = 1; i < TOKEN_DELAY; i++) begin
            token_word[i] <= token_word[i - 1];
            token_beat[i] <= token_beat[i - 1];
            token_first[i] <= token_first[i - 1];
            token_last[i] <= token_last[i - 1];
            token_top[i] <= token_top[i - 1];
            token_bottom[i] <= token_bottom[i - 1];
            token_raw[i] <= token_raw[i - 1];
            token_bank[i] <= token_bank[i - 1];
        end
    end

    // Row selection and column sort

    logic [63:0] bank_word [4];
    logic [63:0] word_above;
    logic [63:0] word_centre;
    logic [63:0] word_below;
    logic [1:0]  bank_centre;
    logic        centre_only;

    assign bank_word[0] = smooth_read_data[63:0];
    assign bank_word[1] = smooth_read_data[127:64];
    assign bank_word[2] = smooth_read_data[191:128];
    assign bank_word[3] = smooth_read_data[255:192];
    assign bank_centre = token_bank[TOKEN_DELAY - 1];
    assign word_centre = bank_word[bank_centre];
    assign centre_only = token_raw[TOKEN_DELAY - 1];
    assign word_above = token_top[TOKEN_DELAY - 1] || centre_only ? word_centre : bank_word[bank_centre - 2'd1];
    assign word_below = token_bottom[TOKEN_DELAY - 1] || centre_only ? word_centre : bank_word[bank_centre + 2'd1];

    // Sorted columns by component and lane
    logic [11:0] column_sorted [2][4];

    always_comb begin
        for (int k = 0; k < 4; k++) begin
            for (int c = 0; c < 2; c++) begin
                column_sorted[c][k] = sort_three(word_above[16 * k + 8 * c +: 4], word_centre[16 * k + 8 * c +: 4], word_below[16 * k + 8 * c +: 4]);
            end
        end
    end

    logic        sorted_valid;
    logic        sorted_word;
    logic        sorted_beat;
    logic        sorted_first;
    logic        sorted_last;
    logic        sorted_sof;
    logic        sorted_raw;
    logic [11:0] sorted [2][4];
    logic        sorted_clock;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sorted_valid <= 1'b0;
        end else begin
            sorted_valid <= token_valid[TOKEN_DELAY - 1];
        end
    end

    always_ff @(posedge clk) begin
        sorted_word <= token_word[TOKEN_DELAY - 1];
        sorted_beat <= token_beat[TOKEN_DELAY - 1];
        sorted_first <= token_first[TOKEN_DELAY - 1];
        sorted_last <= token_last[TOKEN_DELAY - 1];
        sorted_sof <= token_top[TOKEN_DELAY - 1];
        sorted_raw <= token_raw[TOKEN_DELAY - 1];
    end

    clock_gate u_sorted_gate (
        .clk      (clk),
        .enable   (token_valid[TOKEN_DELAY - 1] && token_word[TOKEN_DELAY - 1]),
        .test_mode(test_mode),
        .gated_clk(sorted_clock)
    );

    always_ff @(posedge sorted_clock) begin
        sorted <= column_sorted;
    end

    // Column window and partial medians

    logic [11:0] current [2][4];
    logic [11:0] previous [2];
    logic [11:0] left_column;
    logic [11:0] right_column;
    logic [11:0] columns [3];
    logic [3:0]  partial_next [2][4][3];
    logic        current_clock;

    clock_gate u_current_gate (
        .clk      (clk),
        .enable   (sorted_valid && sorted_word),
        .test_mode(test_mode),
        .gated_clk(current_clock)
    );

    always_ff @(posedge current_clock) begin
        current <= sorted;
        previous[0] <= current[0][3];
        previous[1] <= current[1][3];
    end

    always_comb begin
        for (int c = 0; c < 2; c++) begin
            for (int k = 0; k < 4; k++) begin
                if (sorted_raw) begin
                    left_column = current[c][k];
                    right_column = current[c][k];
                end else begin
                    left_column = k == 0 ? (sorted_first ? current[c][0] : previous[c]) : current[c][k == 0 ? 0 : k - 1];
                    right_column = k == 3 ? (sorted_last ? current[c][3] : sorted[c][0]) : current[c][k == 3 ? 3 : k + 1];
                end
                columns[0] = left_column;
                columns[1] = current[c][k];
                columns[2] = right_column;
                partial_next[c][k][0] = larger(larger(columns[0][3:0], columns[1][3:0]), columns[2][3:0]);
                partial_next[c][k][1] = middle(columns[0][7:4], columns[1][7:4], columns[2][7:4]);
                partial_next[c][k][2] = smaller(smaller(columns[0][11:8], columns[1][11:8]), columns[2][11:8]);
            end
        end
    end

    logic        partial_valid;
    logic        partial_last;
    logic        partial_sof;
    logic [3:0]  partial [2][4][3];
    logic        partial_clock;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            partial_valid <= 1'b0;
        end else begin
            partial_valid <= sorted_valid && sorted_beat;
        end
    end

    clock_gate u_partial_gate (
        .clk      (clk),
        .enable   (sorted_valid && sorted_beat),
        .test_mode(test_mode),
        .gated_clk(partial_clock)
    );

    always_ff @(posedge partial_clock) begin
        partial <= partial_next;
        partial_last <= sorted_last;
        partial_sof <= sorted_sof;
    end

    // Final median

    logic [31:0] smoothed;

    always_comb begin
        for (int k = 0; k < 4; k++) begin
            for (int c = 0; c < 2; c++) begin
                smoothed[8 * k + 4 * c +: 4] = middle(partial[c][k][0], partial[c][k][1], partial[c][k][2]);
            end
        end
    end

    // Output FIFO

    logic [FIFO_DEPTH-1:0][31:0] fifo_data;
    logic [31:0]                 fifo_head;
    logic [FIFO_DEPTH-1:0]       fifo_last;
    logic [FIFO_DEPTH-1:0]       fifo_sof;
    logic [1:0]                  write_pointer;
    logic [1:0]                  read_pointer;
    logic [2:0]                  fifo_count;

    assign pop = row_valid && row_ready;

    for (genvar entry = 0; entry < FIFO_DEPTH; entry++) begin : g_fifo_entry
        logic fifo_clock;

        clock_gate u_fifo_gate (
            .clk      (clk),
            .enable   (partial_valid && write_pointer == 2'(entry)),
            .test_mode(test_mode),
            .gated_clk(fifo_clock)
        );

        always_ff @(posedge fifo_clock) begin
            fifo_data[entry] <= smoothed;
            fifo_last[entry] <= partial_last;
            fifo_sof[entry] <= partial_sof;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= 2'd0;
            read_pointer <= 2'd0;
            fifo_count <= 3'd0;
            beats_out <= 3'd0;
        end else begin
            if (partial_valid) begin
                write_pointer <= write_pointer + 2'd1;
            end
            if (pop) begin
                read_pointer <= read_pointer + 2'd1;
            end
            fifo_count <= fifo_count + {2'd0, partial_valid} - {2'd0, pop};
            beats_out <= beats_out + {2'd0, step_issue && step_has_beat} - {2'd0, pop};
        end
    end

    assign row_valid = fifo_count != 3'd0;

    // vector_zero changes only while the engine is idle and the FIFO is
    // empty, so a row is never sent half zeroed. Synthesis folds this gate
    // into the FIFO's four read selects.
    assign fifo_head = vector_zero ? 32'd0 : fifo_data[read_pointer];

    always_comb begin
        for (int i = 0; i < 8; i++) begin
            row_data[8 * i +: 8] = {{4{fifo_head[4 * i + 3]}}, fifo_head[4 * i +: 4]};
        end
    end
    assign row_last = fifo_last[read_pointer];
    assign row_sof = fifo_sof[read_pointer];

    assign idle = !active && !row_due && beats_out == 3'd0;

endmodule
