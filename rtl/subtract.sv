// Forms the residual H - w * L of each pixel step and adapts the region's
// weight with a delayed LMS loop, one step a cycle and two steps a pair beat.
// A step's correction reaches the weight six steps later, and six drain steps
// follow every packet. A visit of four blocks loads its region's entry from a
// holding register that is read ahead, and writes it back at the visit's end
// or when the engine stops in the middle of it. While weight_hold is 1 the
// weight takes no correction, and each packet keeps the weight it loaded.
module subtract (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,

    input  logic        enable,
    input  logic        restart,
    input  logic        weight_hold,
    input  logic [3:0]  width_regions,
    input  logic [3:0]  height_regions,
    output logic        idle,
    output logic        order_error,

    input  logic        pair_valid,
    output logic        pair_ready,
    input  logic [63:0] pair_data,
    input  logic        pair_last,
    input  logic        pair_sof,
    input  logic        pair_pad,

    output logic        res_valid,
    input  logic        res_ready,
    output logic [63:0] res_data,
    output logic        res_last,
    output logic        res_sof,

    input  logic        tbl_req,
    input  logic        tbl_write,
    input  logic [7:0]  tbl_addr,
    input  logic [31:0] tbl_wdata,
    input  logic [3:0]  tbl_wstrb,
    output logic        tbl_ack,
    output logic [31:0] tbl_rdata,

    output logic        region_table_select,
    output logic        region_table_write,
    output logic [7:0]  region_table_address,
    output logic [31:0] region_table_write_data,
    output logic [31:0] region_table_write_mask,
    input  logic [31:0] region_table_read_data
);

    localparam logic [2:0]  DRAIN_LAST = 3'd5;
    localparam logic [31:0] WRITEBACK_MASK = 32'hFFF0_FFFF;

    typedef enum logic [1:0] {
        PHASE_WAIT,
        PHASE_STEPS,
        PHASE_DRAIN,
        PHASE_WRITEBACK
    } phase_t;

    phase_t      phase;
    logic [7:0]  step_count;
    logic [2:0]  drain_count;
    logic        advance;
    logic        step_issue;
    logic        packet_start;
    logic        drain_done;
    logic        reload;
    logic        stop_writeback;

    logic [63:0] beat_data0;
    logic [63:0] beat_data1;
    logic        beat_sof0;
    logic        beat_sof1;
    logic        beat_pad0;
    logic        beat_pad1;
    logic        beat_write_index;
    logic        beat_read_index;
    logic [1:0]  beat_count;
    logic        beat_push;
    logic        beat_pop;
    logic        head_valid;
    logic [63:0] head_data;
    logic        head_sof;
    logic        head_pad;
    logic        unused_last;
    logic [31:0] step_word;
    logic [15:0] step_high;
    logic [15:0] step_low;

    logic [5:0]  block_column;
    logic [5:0]  block_row;
    logic        counter_zero;
    logic        row_end;
    logic        frame_end;
    logic        visit_last;
    logic        visit_first_of_frame;
    logic [3:0]  next_region_column;
    logic [5:0]  next_block_row;
    logic [7:0]  current_entry;
    logic [7:0]  next_entry;
    logic [7:0]  target_entry;

    logic        load_needed;
    logic [7:0]  visit_entry;
    logic [3:0]  visit_step;
    logic [11:0] energy;
    logic [15:0] weight;

    logic [31:0] read_capture;
    logic [31:0] holding;
    logic [7:0]  holding_entry;
    logic        holding_valid;
    logic        holding_match;
    logic        holding_ready;
    logic [7:0]  read_entry;
    logic [2:0]  read_flight;
    logic [2:0]  table_flight;
    logic        read_busy;
    logic        table_busy;
    logic        table_issue;
    logic        writeback_issue;
    logic        read_issue;
    logic        quiet;

    logic        stage0_valid;
    logic [15:0] stage0_high;
    logic [15:0] stage0_low;

    logic        stage1_valid;
    logic [15:0] stage1_high;
    logic [15:0] stage1_low;
    logic [23:0] stage1_product_low;
    logic [23:0] stage1_product_high;

    logic        stage2_valid;
    logic [15:0] stage2_high;
    logic [15:0] stage2_low;
    logic [15:0] stage2_prediction;
    logic [31:0] prediction_sum;
    logic        prediction_tie;
    logic [17:0] prediction_rounded;
    logic [15:0] prediction;

    logic        stage3_valid;
    logic [15:0] stage3_low;
    logic [15:0] stage3_residual;
    logic [16:0] difference;
    logic [15:0] residual;

    logic        stage4_valid;
    logic signed [23:0] stage4_product_low;
    logic signed [23:0] stage4_product_high;
    logic signed [23:0] product_low;
    logic signed [23:0] product_high;

    logic signed [31:0] correction_sum;
    logic        correction_tie;
    logic [21:0] correction_rounded;
    logic [15:0] correction_clamped;
    logic [15:0] correction_shifted;
    logic [15:0] correction;

    logic [15:0] magnitude;
    logic [12:0] energy_sum;
    logic [11:0] energy_next;

    logic [1:0]  lane_count;
    logic [5:0]  res_beat_count;
    logic [15:0] lane0;
    logic [15:0] lane1;
    logic [15:0] lane2;
    logic        output_blocked;

    // Pair beat buffer

    assign pair_ready = beat_count != 2'd2;
    assign beat_push = pair_valid && pair_ready;
    assign head_valid = beat_count != 2'd0;
    assign head_data = beat_read_index ? beat_data1 : beat_data0;
    assign head_sof = beat_read_index ? beat_sof1 : beat_sof0;
    assign head_pad = beat_read_index ? beat_pad1 : beat_pad0;
    assign beat_pop = advance && step_issue && step_count[0];

    logic beat_data0_clock;
    logic beat_data1_clock;

    clock_gate u_beat_data0_gate (
        .clk      (clk),
        .enable   (beat_push && !beat_write_index),
        .test_mode(test_mode),
        .gated_clk(beat_data0_clock)
    );

    clock_gate u_beat_data1_gate (
        .clk      (clk),
        .enable   (beat_push && beat_write_index),
        .test_mode(test_mode),
        .gated_clk(beat_data1_clock)
    );

    always_ff @(posedge beat_data0_clock) begin
        beat_data0 <= pair_data;
        beat_sof0 <= pair_sof;
        beat_pad0 <= pair_pad;
    end

    always_ff @(posedge beat_data1_clock) begin
        beat_data1 <= pair_data;
        beat_sof1 <= pair_sof;
        beat_pad1 <= pair_pad;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            beat_write_index <= 1'b0;
            beat_read_index <= 1'b0;
            beat_count <= 2'd0;
        end else begin
            if (beat_push) begin
                beat_write_index <= !beat_write_index;
            end
            if (beat_pop) begin
                beat_read_index <= !beat_read_index;
            end
            beat_count <= beat_count + {1'b0, beat_push} - {1'b0, beat_pop};
        end
    end

    // The packet length is counted here, so pair_last is not needed.
    assign unused_last = pair_last;

    // Padded steps enter as H = L = 0, which gives a zero residual, correction
    // and energy term without further gating.
    assign step_word = step_count[0] ? head_data[63:32] : head_data[31:0];
    assign step_high = head_pad ? 16'd0 : step_word[15:0];
    assign step_low = head_pad ? 16'd0 : step_word[31:16];

    // Step issue and stalls

    assign holding_match = holding_valid && holding_entry == target_entry;
    assign output_blocked = stage3_valid && lane_count == 2'd3 && res_valid;
    assign step_issue = (phase == PHASE_STEPS && head_valid) || (phase == PHASE_WAIT && head_valid && (!load_needed || holding_ready));
    assign advance = !output_blocked && (step_issue || phase == PHASE_DRAIN);
    assign packet_start = advance && phase == PHASE_WAIT;
    assign reload = packet_start && load_needed;
    assign drain_done = advance && phase == PHASE_DRAIN && drain_count == DRAIN_LAST;
    assign stop_writeback = phase == PHASE_WAIT && !enable && !head_valid && !pair_valid && !load_needed;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase <= PHASE_WAIT;
            step_count <= 8'd0;
            drain_count <= 3'd0;
        end else begin
            if (advance && step_issue) begin
                step_count <= step_count + 8'd1;
            end
            if (advance && phase == PHASE_DRAIN) begin
                drain_count <= drain_count + 3'd1;
            end
            case (phase)
                PHASE_WAIT: begin
                    if (packet_start) begin
                        phase <= PHASE_STEPS;
                    end else if (stop_writeback) begin
                        phase <= PHASE_WRITEBACK;
                    end
                end
                PHASE_STEPS: begin
                    if (advance && step_count == 8'd255) begin
                        phase <= PHASE_DRAIN;
                    end
                end
                PHASE_DRAIN: begin
                    if (drain_done) begin
                        drain_count <= 3'd0;
                        phase <= visit_last ? PHASE_WRITEBACK : PHASE_WAIT;
                    end
                end
                default: begin
                    if (writeback_issue) begin
                        phase <= PHASE_WAIT;
                    end
                end
            endcase
        end
    end

    // Pair counter and region entries

    assign counter_zero = block_column == 6'd0 && block_row == 6'd0;
    assign row_end = block_column[5:2] == width_regions;
    assign frame_end = block_row == {height_regions, 2'b11};
    assign visit_last = block_column[1:0] == 2'd3;
    assign visit_first_of_frame = block_column[1:0] == 2'd0 && block_row[1:0] == 2'd0;
    assign next_region_column = row_end ? 4'd0 : block_column[5:2] + 4'd1;
    assign next_block_row = row_end ? (frame_end ? 6'd0 : block_row + 6'd1) : block_row;
    assign current_entry = {block_row[5:2], block_column[5:2]};
    assign next_entry = {next_block_row[5:2], next_region_column};
    assign target_entry = load_needed ? current_entry : next_entry;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            block_column <= 6'd0;
            block_row <= 6'd0;
        end else if (restart) begin
            block_column <= 6'd0;
            block_row <= 6'd0;
        end else if (drain_done) begin
            if (block_column == {width_regions, 2'b11}) begin
                block_column <= 6'd0;
                block_row <= frame_end ? 6'd0 : block_row + 6'd1;
            end else begin
                block_column <= block_column + 6'd1;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            order_error <= 1'b0;
        end else begin
            order_error <= packet_start && head_sof != counter_zero;
        end
    end

    // Visit state

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            load_needed <= 1'b1;
        end else if (restart || writeback_issue) begin
            load_needed <= 1'b1;
        end else if (reload) begin
            load_needed <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (reload) begin
            visit_entry <= current_entry;
            visit_step <= holding[19:16];
        end
    end

    // Region table port

    assign read_busy = |read_flight;
    assign table_busy = |table_flight;
    assign table_issue = tbl_req && !table_busy && !read_busy;
    assign writeback_issue = phase == PHASE_WRITEBACK && !read_busy && !table_busy && !tbl_req;
    assign read_issue = !idle && !holding_match && !read_busy && !table_busy && !tbl_req && phase != PHASE_WRITEBACK;
    assign tbl_ack = table_flight[2];
    assign tbl_rdata = read_capture;

    // The select and write flops clear synchronously, so a reset never cuts
    // a table access short inside the macro's setup window.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            region_table_select <= 1'b0;
            region_table_write <= 1'b0;
        end else begin
            region_table_select <= table_issue || writeback_issue || read_issue;
            region_table_write <= (table_issue && tbl_write) || writeback_issue;
        end
    end

    always_ff @(posedge clk) begin
        if (table_issue) begin
            region_table_address <= tbl_addr;
        end else if (writeback_issue) begin
            region_table_address <= visit_entry;
        end else if (read_issue) begin
            region_table_address <= target_entry;
        end
    end

    // Write word, clocked only on a write
    logic region_table_data_clock;

    clock_gate u_region_table_data_gate (
        .clk      (clk),
        .enable   (table_issue || writeback_issue),
        .test_mode(test_mode),
        .gated_clk(region_table_data_clock)
    );

    always_ff @(posedge region_table_data_clock) begin
        if (table_issue) begin
            region_table_write_data <= tbl_wdata;
            region_table_write_mask <= {{8{tbl_wstrb[3]}}, {8{tbl_wstrb[2]}}, {8{tbl_wstrb[1]}}, {8{tbl_wstrb[0]}}};
        end else begin
            region_table_write_data <= {energy, 4'd0, weight};
            region_table_write_mask <= WRITEBACK_MASK;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_flight <= 3'd0;
            table_flight <= 3'd0;
        end else begin
            read_flight <= {read_flight[1:0], read_issue};
            table_flight <= {table_flight[1:0], table_issue};
        end
    end

    always_ff @(posedge clk) begin
        read_capture <= region_table_read_data;
    end

    // Holding register

    // A write-back to the entry in the holding register is copied into it,
    // because a read-ahead of the same region (a frame one region wide)
    // returned the entry before the visit changed it.
    always_ff @(posedge clk) begin
        if (read_issue) begin
            read_entry <= target_entry;
        end
        if (read_flight[2]) begin
            holding <= read_capture;
            holding_entry <= read_entry;
        end else if (writeback_issue && holding_entry == visit_entry) begin
            holding[15:0] <= weight;
            holding[31:20] <= energy;
        end
    end

    // The entry compare is registered to keep it out of the loop's reload
    // select. It reads 0 in the cycle after any change of the holding register
    // or of the target, so a stale match is never used.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            holding_ready <= 1'b0;
        end else begin
            holding_ready <= holding_match && !(read_flight[2] || writeback_issue || drain_done || restart || idle);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            holding_valid <= 1'b0;
        end else if (idle || restart) begin
            holding_valid <= 1'b0;
        end else if (read_flight[2]) begin
            holding_valid <= 1'b1;
        end
    end

    // Idle

    assign quiet = phase == PHASE_WAIT && load_needed && !head_valid && !pair_valid && !read_busy && !res_valid;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            idle <= 1'b1;
        end else begin
            idle <= !enable && quiet;
        end
    end

    // Stage valid bits

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage0_valid <= 1'b0;
            stage1_valid <= 1'b0;
            stage2_valid <= 1'b0;
            stage3_valid <= 1'b0;
            stage4_valid <= 1'b0;
        end else if (advance) begin
            stage0_valid <= step_issue;
            stage1_valid <= stage0_valid;
            stage2_valid <= stage1_valid;
            stage3_valid <= stage2_valid;
            stage4_valid <= stage3_valid;
        end
    end

    // Operand delays
    // H and L, where they only travel beside the products, take a gated
    // clock. The multiplier registers, the prediction and the correction
    // stay on the register tree next to the weight loop.
    logic operand_clock;

    clock_gate u_operand_gate (
        .clk      (clk),
        .enable   (advance),
        .test_mode(test_mode),
        .gated_clk(operand_clock)
    );

    always_ff @(posedge operand_clock) begin
        stage0_high <= step_high;
        stage1_high <= stage0_high;
        stage1_low <= stage0_low;
        stage2_high <= stage1_high;
        stage2_low <= stage1_low;
    end

    // Stage 0, beside the weight it uses

    always_ff @(posedge clk) begin
        if (advance) begin
            stage0_low <= step_low;
        end
    end

    // Stage 1, w * L in two halves, with the rounding half of 2^14

    always_ff @(posedge clk) begin
        if (advance) begin
            stage1_product_low <= weight * stage0_low[7:0] + 24'd8192;
            stage1_product_high <= weight * stage0_low[15:8];
        end
    end

    // Stage 2, prediction p

    assign prediction_sum = {8'd0, stage1_product_low} + {stage1_product_high, 8'd0};
    assign prediction_tie = prediction_sum[13:0] == 14'd0;
    assign prediction_rounded = {prediction_sum[31:15], prediction_sum[14] && !prediction_tie};
    assign prediction = |prediction_rounded[17:16] ? 16'hFFFF : prediction_rounded[15:0];

    always_ff @(posedge clk) begin
        if (advance) begin
            stage2_prediction <= prediction;
        end
    end

    // Stage 3, residual r

    assign difference = {1'b0, stage2_high} - {1'b0, stage2_prediction};

    always_comb begin
        case (difference[16:15])
            2'b01: residual = 16'h7FFF;
            2'b10: residual = 16'h8000;
            default: residual = difference[15:0];
        endcase
    end

    always_ff @(posedge clk) begin
        if (advance) begin
            stage3_low <= stage2_low;
            stage3_residual <= residual;
        end
    end

    // Stage 4, r * L in two halves, with the rounding half of 2^10

    assign product_low = $signed(stage3_residual) * $signed({1'b0, stage3_low[7:0]}) + 24'sd512;
    assign product_high = $signed(stage3_residual) * $signed({1'b0, stage3_low[15:8]});

    always_ff @(posedge clk) begin
        if (advance) begin
            stage4_product_low <= product_low;
            stage4_product_high <= product_high;
        end
    end

    // Stage 5, correction g

    assign correction_sum = $signed({stage4_product_high, 8'd0}) + $signed({{8{stage4_product_low[23]}}, stage4_product_low});
    assign correction_tie = correction_sum[9:0] == 10'd0;
    assign correction_rounded = {correction_sum[31:11], correction_sum[10] && !correction_tie};

    always_comb begin
        if (correction_rounded[21:15] == 7'h00 || correction_rounded[21:15] == 7'h7F) begin
            correction_clamped = correction_rounded[15:0];
        end else if (correction_rounded[21]) begin
            correction_clamped = 16'h8000;
        end else begin
            correction_clamped = 16'h7FFF;
        end
    end

    assign correction_shifted = $signed(correction_clamped) >>> visit_step;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            correction <= 16'd0;
        end else if (advance) begin
            correction <= stage4_valid ? correction_shifted : 16'd0;
        end
    end

    // Weight loop

    subtract_weight_loop u_weight_loop (
        .clk           (clk),
        .rst_n         (rst_n),
        .advance       (advance),
        .hold          (weight_hold),
        .reload        (reload),
        .reload_weight (holding[15:0]),
        .correction    (correction),
        .weight        (weight)
    );

    // Region energy

    assign magnitude = stage3_residual[15] ? 16'd0 - stage3_residual : stage3_residual;
    assign energy_sum = {1'b0, energy} + {5'd0, magnitude[15:8]};
    assign energy_next = energy_sum[12] ? 12'hFFF : energy_sum[11:0];

    always_ff @(posedge clk) begin
        if (reload) begin
            energy <= visit_first_of_frame ? 12'd0 : holding[31:20];
        end else if (advance && stage3_valid) begin
            energy <= energy_next;
        end
    end

    // Residual beats
    // Each lane register and the beat register take a clock only in their
    // own lane slot.
    logic lane0_clock;
    logic lane1_clock;
    logic lane2_clock;
    logic res_data_clock;

    clock_gate u_lane0_gate (
        .clk      (clk),
        .enable   (advance && stage3_valid && lane_count == 2'd0),
        .test_mode(test_mode),
        .gated_clk(lane0_clock)
    );

    clock_gate u_lane1_gate (
        .clk      (clk),
        .enable   (advance && stage3_valid && lane_count == 2'd1),
        .test_mode(test_mode),
        .gated_clk(lane1_clock)
    );

    clock_gate u_lane2_gate (
        .clk      (clk),
        .enable   (advance && stage3_valid && lane_count == 2'd2),
        .test_mode(test_mode),
        .gated_clk(lane2_clock)
    );

    clock_gate u_res_data_gate (
        .clk      (clk),
        .enable   (advance && stage3_valid && lane_count == 2'd3),
        .test_mode(test_mode),
        .gated_clk(res_data_clock)
    );

    always_ff @(posedge lane0_clock) begin
        lane0 <= stage3_residual;
    end

    always_ff @(posedge lane1_clock) begin
        lane1 <= stage3_residual;
    end

    always_ff @(posedge lane2_clock) begin
        lane2 <= stage3_residual;
    end

    always_ff @(posedge res_data_clock) begin
        res_data <= {stage3_residual, lane2, lane1, lane0};
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lane_count <= 2'd0;
            res_beat_count <= 6'd0;
            res_valid <= 1'b0;
            res_last <= 1'b0;
            res_sof <= 1'b0;
        end else begin
            if (res_valid && res_ready) begin
                res_valid <= 1'b0;
            end
            if (advance && stage3_valid) begin
                lane_count <= lane_count + 2'd1;
                if (lane_count == 2'd3) begin
                    res_beat_count <= res_beat_count + 6'd1;
                    res_valid <= 1'b1;
                    res_last <= res_beat_count == 6'd63;
                    res_sof <= counter_zero;
                end
            end
        end
    end

endmodule
