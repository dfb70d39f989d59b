// Merge of the four tiles' minima over a unit's passes. Commands from the
// feeder arrive in unit order, one per pass or one for a discarded unit, and
// each pass waits for all four tile results. Tiles and passes are taken in
// rising c, so a later result must be strictly better to replace the held one.
module min_merge (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             test_mode,
    input  logic             restart,

    input  logic             cmd_valid,
    input  logic             cmd_null,
    input  logic             cmd_first,
    input  logic             cmd_last,
    input  logic [11:0]      cmd_block,
    input  logic             cmd_row_last,
    input  logic             cmd_frame_last,

    input  logic [3:0]       min_valid,
    input  logic [3:0]       min_found,
    input  logic [3:0][23:0] min_sad,
    input  logic [3:0][3:0]  min_distance,
    input  logic [3:0][3:0]  min_row,
    input  logic [3:0][3:0]  min_column,

    output logic             vec_valid,
    input  logic             vec_ready,
    output logic [11:0]      vec_block,
    output logic             vec_row_last,
    output logic             vec_frame_last,
    output logic [15:0]      vec_data,

    output logic             vector_sent,
    output logic             idle
);

    localparam int DEPTH = 4;

    // Command queue
    logic        command_null [DEPTH];
    logic        command_first [DEPTH];
    logic        command_last [DEPTH];
    logic [11:0] command_block [DEPTH];
    logic        command_row_last [DEPTH];
    logic        command_frame_last [DEPTH];
    logic [1:0]  command_write;
    logic [1:0]  command_read;
    logic [2:0]  command_count;
    logic        command_pop;

    always_ff @(posedge clk) begin
        if (cmd_valid) begin
            command_null[command_write] <= cmd_null;
            command_first[command_write] <= cmd_first;
            command_last[command_write] <= cmd_last;
            command_block[command_write] <= cmd_block;
            command_row_last[command_write] <= cmd_row_last;
            command_frame_last[command_write] <= cmd_frame_last;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            command_write <= '0;
            command_read <= '0;
            command_count <= '0;
        end else if (restart) begin
            command_write <= '0;
            command_read <= '0;
            command_count <= '0;
        end else begin
            if (cmd_valid) begin
                command_write <= command_write + 2'd1;
            end
            if (command_pop) begin
                command_read <= command_read + 2'd1;
            end
            command_count <= command_count + 3'(cmd_valid) - 3'(command_pop);
        end
    end

    // Tile results, held until the merge takes them
    logic [3:0]       held;
    logic [3:0]       held_found;
    logic [3:0][23:0] held_sad;
    logic [3:0][3:0]  held_distance;
    logic [3:0][3:0]  held_row;
    logic [3:0][3:0]  held_column;
    logic             taken;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            held <= '0;
        end else if (restart) begin
            held <= '0;
        end else begin
            for (int t = 0; t < 4; t++) begin
                if (min_valid[t]) begin
                    held[t] <= 1'b1;
                end else if (taken) begin
                    held[t] <= 1'b0;
                end
            end
        end
    end

    for (genvar t = 0; t < 4; t++) begin : g_held_tile
        logic held_clock;

        clock_gate u_held_gate (
            .clk      (clk),
            .enable   (min_valid[t]),
            .test_mode(test_mode),
            .gated_clk(held_clock)
        );

        always_ff @(posedge held_clock) begin
            held_found[t] <= min_found[t];
            held_sad[t] <= min_sad[t];
            held_distance[t] <= min_distance[t];
            held_row[t] <= min_row[t];
            held_column[t] <= min_column[t];
        end
    end

    // Vector queue
    logic [DEPTH-1:0][11:0] vector_block;
    logic [DEPTH-1:0]       vector_row_last;
    logic [DEPTH-1:0]       vector_frame_last;
    logic [DEPTH-1:0][15:0] vector_data;
    logic [1:0]             vector_write;
    logic [1:0]             vector_read;
    logic [2:0]             vector_count;
    logic                   vector_push;
    logic [15:0]            vector_push_data;

    // Merge sequence
    typedef enum logic [1:0] {
        MERGE_WAIT,
        MERGE_COMPARE,
        MERGE_EMIT
    } merge_state_t;

    merge_state_t state;
    logic [1:0]   tile;
    logic         head_ready;
    logic         better;
    logic         best_found;
    logic [23:0]  best_sad;
    logic [3:0]   best_distance;
    logic [3:0]   best_row;
    logic [3:0]   best_column;
    logic         unit_last;
    logic [11:0]  unit_block;
    logic         unit_row_last;
    logic         unit_frame_last;

    assign head_ready = command_count != 3'd0
                     && (command_null[command_read] || held == 4'b1111)
                     && vector_count < 3'(DEPTH);

    assign better = held_found[tile]
                 && (!best_found
                     || held_sad[tile] < best_sad
                     || (held_sad[tile] == best_sad && held_distance[tile] < best_distance));

    assign command_pop = state == MERGE_WAIT && head_ready;
    assign taken = state == MERGE_COMPARE && tile == 2'd3;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= MERGE_WAIT;
            tile <= '0;
            best_found <= 1'b0;
        end else if (restart) begin
            state <= MERGE_WAIT;
            tile <= '0;
            best_found <= 1'b0;
        end else begin
            case (state)
                MERGE_WAIT: begin
                    tile <= '0;
                    if (head_ready) begin
                        if (command_null[command_read]) begin
                            best_found <= 1'b0;
                            state <= MERGE_EMIT;
                        end else begin
                            if (command_first[command_read]) begin
                                best_found <= 1'b0;
                            end
                            state <= MERGE_COMPARE;
                        end
                    end
                end
                MERGE_COMPARE: begin
                    tile <= tile + 2'd1;
                    if (better) begin
                        best_found <= 1'b1;
                    end
                    if (tile == 2'd3) begin
                        state <= unit_last ? MERGE_EMIT : MERGE_WAIT;
                    end
                end
                MERGE_EMIT: begin
                    state <= MERGE_WAIT;
                end
                default: begin
                    state <= MERGE_WAIT;
                end
            endcase
        end
    end

    always_ff @(posedge clk) begin
        if (command_pop) begin
            unit_last <= command_last[command_read];
            unit_block <= command_block[command_read];
            unit_row_last <= command_row_last[command_read];
            unit_frame_last <= command_frame_last[command_read];
        end
        // The best group keeps its load multiplexer. Its enable is the SAD
        // comparison, which settles too late for a gate clocked ahead of it.
        if (state == MERGE_COMPARE && better) begin
            best_sad <= held_sad[tile];
            best_distance <= held_distance[tile];
            best_row <= held_row[tile];
            best_column <= held_column[tile];
        end
    end

    // Candidate row and column are dy + 7 and dx + 7
    assign vector_push = state == MERGE_EMIT;
    assign vector_push_data = best_found
                            ? {8'(best_row) - 8'd7, 8'(best_column) - 8'd7}
                            : 16'd0;

    for (genvar entry = 0; entry < DEPTH; entry++) begin : g_vector_entry
        logic vector_clock;

        clock_gate u_vector_gate (
            .clk      (clk),
            .enable   (vector_push && vector_write == 2'(entry)),
            .test_mode(test_mode),
            .gated_clk(vector_clock)
        );

        always_ff @(posedge vector_clock) begin
            vector_block[entry] <= unit_block;
            vector_row_last[entry] <= unit_row_last;
            vector_frame_last[entry] <= unit_frame_last;
            vector_data[entry] <= vector_push_data;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            vector_write <= '0;
            vector_read <= '0;
            vector_count <= '0;
        end else if (restart) begin
            vector_write <= '0;
            vector_read <= '0;
            vector_count <= '0;
        end else begin
            if (vector_push) begin
                vector_write <= vector_write + 2'd1;
            end
            if (vector_sent) begin
                vector_read <= vector_read + 2'd1;
            end
            vector_count <= vector_count + 3'(vector_push) - 3'(vector_sent);
        end
    end

    assign vec_valid = vector_count != 3'd0;
    assign vec_block = vector_block[vector_read];
    assign vec_row_last = vector_row_last[vector_read];
    assign vec_frame_last = vector_frame_last[vector_read];
    assign vec_data = vector_data[vector_read];
    assign vector_sent = vec_valid && vec_ready;

    assign idle = command_count == 3'd0 && vector_count == 3'd0 && state == MERGE_WAIT;

endmodule
