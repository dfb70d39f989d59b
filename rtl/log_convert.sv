// Converts raw counts to log2 in Q4.12 through the log table, one pixel a cycle.
// Each count is normalised by its leading one in two steps, the next eight bits
// address the table and the five below them interpolate. A pixel is issued only
// when the output FIFO has room for it, so nothing behind the issue ever stalls
// and a low log_ready only holds the issue.
module log_convert (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,

    input  logic        restart,
    input  logic [3:0]  height_regions,
    output logic        idle,
    output logic        order_error,

    input  logic        raw_valid,
    output logic        raw_ready,
    input  logic [63:0] raw_data,
    input  logic        raw_last,
    input  logic        raw_sof,
    input  logic        raw_pad,

    output logic        log_valid,
    input  logic        log_ready,
    output logic [63:0] log_data,
    output logic        log_last,
    output logic        log_sof,

    input  logic        tbl_req,
    input  logic        tbl_write,
    input  logic [7:0]  tbl_addr,
    input  logic [31:0] tbl_wdata,
    input  logic [3:0]  tbl_wstrb,
    output logic        tbl_ack,
    output logic [31:0] tbl_rdata,

    output logic        log_table_select,
    output logic        log_table_write,
    output logic [7:0]  log_table_address,
    output logic [31:0] log_table_write_data,
    output logic [31:0] log_table_write_mask,
    input  logic [31:0] log_table_read_data
);

    localparam int FIFO_DEPTH = 4;

    logic        accept;
    logic        issue;
    logic        table_start;
    logic        table_busy;
    logic        pop;

    logic        beat_full;
    logic [63:0] beat_data;
    logic        beat_last;
    logic        beat_first_line;
    logic [1:0]  issue_lane;

    logic [9:0]  line;
    logic        line_start;
    logic        line_zero;
    logic        line_wrap;

    logic [4:0]  in_flight;
    logic        has_room;

    // Input beat and line counter

    assign has_room = !in_flight[4];
    assign issue = beat_full && has_room && !table_busy && !tbl_req;
    assign raw_ready = !beat_full || (issue && issue_lane == 2'd3);
    assign accept = raw_valid && raw_ready;
    assign line_zero = line == 10'd0;
    assign line_wrap = line == {height_regions, 6'b111111};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            beat_full <= 1'b0;
            issue_lane <= 2'd0;
        end else begin
            if (accept) begin
                beat_full <= 1'b1;
            end else if (issue && issue_lane == 2'd3) begin
                beat_full <= 1'b0;
            end
            if (issue) begin
                issue_lane <= issue_lane + 2'd1;
            end
        end
    end

    logic beat_clock;

    clock_gate u_beat_gate (
        .clk      (clk),
        .enable   (accept),
        .test_mode(test_mode),
        .gated_clk(beat_clock)
    );

    always_ff @(posedge beat_clock) begin
        beat_data <= raw_pad ? 64'd0 : raw_data;
        beat_last <= raw_last;
        beat_first_line <= line_zero;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            line <= 10'd0;
            line_start <= 1'b1;
            order_error <= 1'b0;
        end else begin
            order_error <= accept && line_start && (raw_sof != line_zero);
            if (restart) begin
                line <= 10'd0;
                line_start <= 1'b1;
            end else if (accept) begin
                line_start <= raw_last;
                if (raw_last) begin
                    line <= line_wrap ? 10'd0 : line + 10'd1;
                end
            end
        end
    end

    // Coarse normalisation by 8 and 4

    logic [13:0] pixel;
    logic        shift_eight;
    logic [13:0] after_eight;
    logic        shift_four;
    logic [13:0] after_four;

    assign pixel = beat_data[16 * issue_lane +: 14];
    assign shift_eight = pixel[13:6] == 8'd0;
    assign after_eight = shift_eight ? {pixel[5:0], 8'd0} : pixel;
    assign shift_four = after_eight[13:10] == 4'd0;
    assign after_four = shift_four ? {after_eight[9:0], 4'd0} : after_eight;

    logic        coarse_valid;
    logic [13:0] coarse_value;
    logic [1:0]  coarse_shift;
    logic        coarse_last;
    logic        coarse_first_line;
    logic        coarse_clock;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            coarse_valid <= 1'b0;
        end else begin
            coarse_valid <= issue;
        end
    end

    clock_gate u_coarse_gate (
        .clk      (clk),
        .enable   (issue),
        .test_mode(test_mode),
        .gated_clk(coarse_clock)
    );

    always_ff @(posedge coarse_clock) begin
        coarse_value <= after_four;
        coarse_shift <= {shift_eight, shift_four};
        coarse_last <= beat_last && issue_lane == 2'd3;
        coarse_first_line <= beat_first_line;
    end

    // Fine normalisation by 2 and 1

    logic        shift_two;
    logic [13:0] after_two;
    logic        shift_one;
    logic [13:0] normalised;
    logic [3:0]  exponent;

    assign shift_two = coarse_value[13:12] == 2'd0;
    assign after_two = shift_two ? {coarse_value[11:0], 2'd0} : coarse_value;
    assign shift_one = !after_two[13];
    assign normalised = shift_one ? {after_two[12:0], 1'b0} : after_two;
    assign exponent = 4'd13 - {coarse_shift, shift_two, shift_one};

    // Table access. The select and write flops clear synchronously, like every
    // SRAM control flop, so a reset never changes them between clock edges.
    // The address and write registers stay on the free-running clock, because
    // gated registers are clocked ahead of the rest and would eat into the
    // table's input hold margin.

    logic        address_valid;
    logic [3:0]  address_exponent;
    logic [4:0]  address_fraction;
    logic        address_zero;
    logic        address_last;
    logic        address_first_line;
    logic        address_table;

    assign table_start = tbl_req && !table_busy && !coarse_valid;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            log_table_select <= 1'b0;
            log_table_write <= 1'b0;
        end else begin
            log_table_select <= table_start || coarse_valid;
            log_table_write <= table_start && tbl_write;
        end
    end

    always_ff @(posedge clk) begin
        if (table_start) begin
            log_table_address <= tbl_addr;
            log_table_write_data <= tbl_wdata;
            log_table_write_mask <= {{8{tbl_wstrb[3]}}, {8{tbl_wstrb[2]}}, {8{tbl_wstrb[1]}}, {8{tbl_wstrb[0]}}};
        end else if (coarse_valid) begin
            log_table_address <= normalised[12:5];
        end
    end

    always_ff @(posedge clk) begin
        if (coarse_valid) begin
            address_exponent <= exponent;
            address_fraction <= normalised[4:0];
            address_zero <= !normalised[13];
            address_last <= coarse_last;
            address_first_line <= coarse_first_line;
        end
    end

    // Table read in progress

    logic        read_valid;
    logic [3:0]  read_exponent;
    logic [4:0]  read_fraction;
    logic        read_zero;
    logic        read_last;
    logic        read_first_line;
    logic        read_table;

    always_ff @(posedge clk) begin
        if (address_valid) begin
            read_exponent <= address_exponent;
            read_fraction <= address_fraction;
            read_zero <= address_zero;
            read_last <= address_last;
            read_first_line <= address_first_line;
        end
    end

    // Table word capture, without an enable so that no gate stands between
    // the read data pin and its register

    logic        word_valid;
    logic [31:0] word;
    logic [3:0]  word_exponent;
    logic [4:0]  word_fraction;
    logic        word_zero;
    logic        word_last;
    logic        word_first_line;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            address_valid <= 1'b0;
            address_table <= 1'b0;
            read_valid <= 1'b0;
            read_table <= 1'b0;
            word_valid <= 1'b0;
            tbl_ack <= 1'b0;
            table_busy <= 1'b0;
        end else begin
            address_valid <= coarse_valid;
            address_table <= table_start;
            read_valid <= address_valid;
            read_table <= address_table;
            word_valid <= read_valid;
            tbl_ack <= read_table;
            if (table_start) begin
                table_busy <= 1'b1;
            end else if (tbl_ack) begin
                table_busy <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        word <= log_table_read_data;
        if (read_valid) begin
            word_exponent <= read_exponent;
            word_fraction <= read_fraction;
            word_zero <= read_zero;
            word_last <= read_last;
            word_first_line <= read_first_line;
        end
    end

    assign tbl_rdata = word;

    // Interpolation product

    logic        product_valid;
    logic [20:0] product;
    logic [15:0] product_base;
    logic [3:0]  product_exponent;
    logic        product_zero;
    logic        product_last;
    logic        product_first_line;
    logic        product_clock;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            product_valid <= 1'b0;
        end else begin
            product_valid <= word_valid;
        end
    end

    clock_gate u_product_gate (
        .clk      (clk),
        .enable   (word_valid),
        .test_mode(test_mode),
        .gated_clk(product_clock)
    );

    always_ff @(posedge product_clock) begin
        product <= word[31:16] * word_fraction;
        product_base <= word[15:0];
        product_exponent <= word_exponent;
        product_zero <= word_zero;
        product_last <= word_last;
        product_first_line <= word_first_line;
    end

    // Sum and saturation

    logic [20:0] rounded;
    logic [17:0] sum;
    logic [15:0] log_value;

    assign rounded = product + 21'd16;
    assign sum = {2'd0, product_exponent, 12'd0} + {2'd0, product_base} + {2'd0, rounded[20:5]};
    assign log_value = product_zero ? 16'd0 : (sum[17:16] != 2'd0 ? 16'hffff : sum[15:0]);

    // Output FIFO, filled one lane at a time

    logic [FIFO_DEPTH-1:0][63:0] fifo_data;
    logic [FIFO_DEPTH-1:0]       fifo_last;
    logic [FIFO_DEPTH-1:0]       fifo_sof;
    logic [1:0]                  fill_lane;
    logic [1:0]                  write_pointer;
    logic [1:0]                  read_pointer;
    logic [2:0]                  fifo_count;
    logic                        push;

    assign push = product_valid && fill_lane == 2'd3;
    assign pop = log_valid && log_ready;

    // The first three lanes wait in a register, and the fourth completes the
    // word, so each FIFO entry is written whole.
    logic [47:0] lanes_held;

    for (genvar lane = 0; lane < 3; lane++) begin : g_held_lane
        logic lanes_held_clock;

        clock_gate u_lanes_held_gate (
            .clk      (clk),
            .enable   (product_valid && fill_lane == 2'(lane)),
            .test_mode(test_mode),
            .gated_clk(lanes_held_clock)
        );

        always_ff @(posedge lanes_held_clock) begin
            lanes_held[16 * lane +: 16] <= log_value;
        end
    end

    for (genvar entry = 0; entry < FIFO_DEPTH; entry++) begin : g_fifo_entry
        logic fifo_clock;

        clock_gate u_fifo_gate (
            .clk      (clk),
            .enable   (push && write_pointer == 2'(entry)),
            .test_mode(test_mode),
            .gated_clk(fifo_clock)
        );

        always_ff @(posedge fifo_clock) begin
            fifo_data[entry] <= {log_value, lanes_held};
            fifo_last[entry] <= product_last;
            fifo_sof[entry] <= product_first_line;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fill_lane <= 2'd0;
            write_pointer <= 2'd0;
            read_pointer <= 2'd0;
            fifo_count <= 3'd0;
            in_flight <= 5'd0;
        end else begin
            if (product_valid) begin
                fill_lane <= fill_lane + 2'd1;
            end
            if (push) begin
                write_pointer <= write_pointer + 2'd1;
            end
            if (pop) begin
                read_pointer <= read_pointer + 2'd1;
            end
            fifo_count <= fifo_count + {2'd0, push} - {2'd0, pop};
            in_flight <= in_flight + {4'd0, issue} - {2'd0, pop, 2'd0};
        end
    end

    assign log_valid = fifo_count != 3'd0;
    assign log_data = fifo_data[read_pointer];
    assign log_last = fifo_last[read_pointer];
    assign log_sof = fifo_sof[read_pointer];

    assign idle = !beat_full && in_flight == 5'd0 && !table_busy;

endmodule
