// Block and window intake, and the pass sequencer that feeds the tiles.
// Blocks and windows pair into units in two ping-pong buffer slots, and each
// finished unit joins a job queue. The sequencer runs each job as passes of a
// chain fill, a REF load and 256 accumulation cycles, reading the window for
// the NXT and TAIL chains and the block for the pixel broadcast.
module match_feed #(
    parameter int ELEMENTS = 30
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,
    input  logic        restart,
    input  logic [3:0]  width_regions,
    input  logic [3:0]  height_regions,

    input  logic        blk_valid,
    output logic        blk_ready,
    input  logic [63:0] blk_data,
    input  logic        blk_last,
    input  logic        blk_sof,
    input  logic        blk_bad,

    input  logic        win_valid,
    output logic        win_ready,
    input  logic [63:0] win_data,
    input  logic        win_last,
    input  logic        win_sof,
    input  logic        win_bad,

    output logic        block0_select,
    output logic        block0_write,
    output logic [5:0]  block0_address,
    output logic [63:0] block0_write_data,
    output logic [63:0] block0_write_mask,
    input  logic [63:0] block0_read_data,
    output logic        block1_select,
    output logic        block1_write,
    output logic [5:0]  block1_address,
    output logic [63:0] block1_write_data,
    output logic [63:0] block1_write_mask,
    input  logic [63:0] block1_read_data,
    output logic        window0_select,
    output logic        window0_write,
    output logic [7:0]  window0_address,
    output logic [63:0] window0_write_data,
    output logic [63:0] window0_write_mask,
    input  logic [63:0] window0_read_data,
    output logic        window1_select,
    output logic        window1_write,
    output logic [7:0]  window1_address,
    output logic [63:0] window1_write_data,
    output logic [63:0] window1_write_mask,
    input  logic [63:0] window1_read_data,

    output logic [15:0] bcast_pixel,
    output logic        bcast_shift,
    output logic        bcast_ref_load,
    output logic        bcast_ref_enable,
    output logic        bcast_abs_enable,
    output logic        bcast_sad_enable,
    output logic        bcast_sad_first,
    output logic        bcast_sad_shift,
    output logic [7:0]  bcast_limit,
    output logic        bcast_read_start,
    output logic [1:0]  bcast_read_pass,
    output logic [3:0]  bcast_read_edges,
    output logic [15:0] chain_nxt,
    output logic [15:0] chain_tail,

    output logic        cmd_valid,
    output logic        cmd_null,
    output logic        cmd_first,
    output logic        cmd_last,
    output logic [11:0] cmd_block,
    output logic        cmd_row_last,
    output logic        cmd_frame_last,
    input  logic        vector_sent,

    output logic        idle,
    output logic        order_error
);

    localparam int CHAIN = 4 * ELEMENTS;
    localparam int ROWS = CHAIN / 15;
    localparam int PASSES = (15 + ROWS - 1) / ROWS;
    localparam int JOBS = 4;
    localparam int CREDITS = 4;

    function automatic logic [7:0] pass_limit(input logic [1:0] pass_number);
        int remaining_candidates;
        remaining_candidates = 225 - 15 * ROWS * int'(pass_number);
        return 8'(remaining_candidates < 15 * ROWS ? remaining_candidates : 15 * ROWS);
    endfunction

    function automatic logic [7:0] pass_base(input logic [1:0] pass_number);
        return 8'(8 * ROWS * int'(pass_number));
    endfunction

    function automatic logic [15:0] lane(input logic [63:0] word, input logic [1:0] index);
        return word[16 * index +: 16];
    endfunction

    // Frame geometry
    logic [5:0] last_column;
    logic [5:0] last_row;

    assign last_column = {width_regions, 2'b11};
    assign last_row = {height_regions, 2'b11};

    // Intake state
    logic        block_active;
    logic        window_active;
    logic        window_drop;
    logic [6:0]  block_count;
    logic [7:0]  window_count;
    logic        receive_slot;
    logic        waiting;
    logic        waiting_bad;
    logic [11:0] unit_index;
    logic [3:0]  unit_edges;
    logic        unit_row_last;
    logic        unit_frame_last;
    logic [11:0] next_index;
    logic [5:0]  next_column;
    logic [5:0]  next_row;
    logic [1:0]  slot_busy;

    // Queued jobs
    logic        job_null [JOBS];
    logic        job_slot_entry [JOBS];
    logic [11:0] job_index_entry [JOBS];
    logic [3:0]  job_edges_entry [JOBS];
    logic        job_row_last_entry [JOBS];
    logic        job_frame_last_entry [JOBS];
    logic [1:0]  queue_write;
    logic [1:0]  queue_read;
    logic [2:0]  queue_count;
    logic        queue_room;
    logic        queue_push;
    logic        queue_pop;
    logic        push_null;

    // Sequencer state
    typedef enum logic [1:0] {
        SEQ_IDLE,
        SEQ_FILL,
        SEQ_LOAD,
        SEQ_PIXEL
    } sequence_state_t;

    sequence_state_t state;
    logic [1:0]  pass;
    logic [6:0]  fill_count;
    logic [7:0]  pixel_count;
    logic [3:0]  stream_column;
    logic [7:0]  row_base;
    logic        job_slot;
    logic [11:0] job_index;
    logic [3:0]  job_edges;
    logic        job_row_last;
    logic        job_frame_last;
    logic [2:0]  outstanding;
    logic        job_start;
    logic        release_slot;

    // Intake handshakes
    logic slot_free;
    logic free_slot;
    logic block_accept;
    logic window_accept;
    logic block_first;
    logic window_first;
    logic block_end;
    logic window_end;
    logic beat_slot;
    logic window_dropped;
    logic block_bad_now;
    logic window_bad_now;
    logic last_in_row;
    logic last_in_frame;

    assign queue_room = queue_count < 3'(JOBS);
    assign slot_free = slot_busy != 2'b11;
    assign free_slot = slot_busy[0];

    // The splitter holds one beat per channel, so the first beats of a block
    // and a window can wait together. The one that came first goes first,
    // because pairing depends on packet order. The splitter loads one channel
    // a cycle, so a waiting window beat is ahead of every block beat that
    // loads after it: once the block channel was empty beside it, or its
    // block beat was taken, it stays ahead until it is taken itself.
    logic window_ahead;
    logic window_first_waiting;

    assign window_first_waiting = win_valid && (!blk_valid || window_ahead);

    assign blk_ready = !restart
                    && !window_active
                    && !window_first_waiting
                    && (block_active || ((waiting || slot_free) && queue_room));
    assign win_ready = !restart
                    && !block_active
                    && queue_room
                    && (window_active || window_first_waiting);

    assign block_accept = blk_valid && blk_ready;
    assign window_accept = win_valid && win_ready;
    assign block_first = block_accept && !block_active;
    assign window_first = window_accept && !window_active;
    assign block_end = block_accept && blk_last;
    assign window_end = window_accept && win_last;

    assign beat_slot = (block_first && !waiting) ? free_slot : receive_slot;
    assign window_dropped = window_first ? !waiting : window_drop;
    assign block_bad_now = blk_bad || block_count != 7'd63;
    assign window_bad_now = win_bad || window_count != 8'd239;

    assign last_in_row = next_column >= last_column;
    assign last_in_frame = last_in_row && next_row >= last_row;

    // A superseded block and a finished window each close one unit
    assign queue_push = (block_first && waiting) || (window_end && !window_dropped);
    assign push_null = (block_first && waiting) || waiting_bad || window_bad_now;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            block_active <= 1'b0;
            window_active <= 1'b0;
            window_drop <= 1'b0;
            block_count <= '0;
            window_count <= '0;
            receive_slot <= 1'b0;
            waiting <= 1'b0;
            waiting_bad <= 1'b0;
            unit_index <= '0;
            unit_edges <= '0;
            unit_row_last <= 1'b0;
            unit_frame_last <= 1'b0;
            next_index <= '0;
            next_column <= '0;
            next_row <= '0;
            slot_busy <= '0;
            order_error <= 1'b0;
            window_ahead <= 1'b0;
        end else if (restart) begin
            block_active <= 1'b0;
            window_active <= 1'b0;
            window_drop <= 1'b0;
            block_count <= '0;
            window_count <= '0;
            waiting <= 1'b0;
            waiting_bad <= 1'b0;
            next_index <= '0;
            next_column <= '0;
            next_row <= '0;
            slot_busy <= '0;
            order_error <= 1'b0;
            window_ahead <= 1'b0;
        end else begin
            window_ahead <= win_valid && !window_accept && (window_ahead || !blk_valid || block_accept);
            order_error <= (block_first && (waiting || blk_sof != (next_index == 12'd0)))
                         || (window_first && !waiting);

            // Current block
            if (block_accept) begin
                block_active <= !blk_last;
                block_count <= blk_last ? 7'd0 : (block_count == 7'd64 ? block_count : block_count + 7'd1);
            end

            if (block_first) begin
                receive_slot <= beat_slot;
                unit_index <= next_index;
                unit_edges <= {next_row >= last_row, next_row == 6'd0, last_in_row, next_column == 6'd0};
                unit_row_last <= last_in_row;
                unit_frame_last <= last_in_frame;
                if (last_in_frame) begin
                    next_index <= '0;
                    next_column <= '0;
                    next_row <= '0;
                end else if (last_in_row) begin
                    next_index <= next_index + 12'd1;
                    next_column <= '0;
                    next_row <= next_row + 6'd1;
                end else begin
                    next_index <= next_index + 12'd1;
                    next_column <= next_column + 6'd1;
                end
                waiting <= 1'b0;
            end

            if (block_end) begin
                waiting <= 1'b1;
                waiting_bad <= block_bad_now;
            end

            // Search window
            if (window_accept) begin
                window_active <= !win_last;
                window_drop <= window_dropped;
                window_count <= win_last ? 8'd0 : (window_count == 8'd240 ? window_count : window_count + 8'd1);
            end

            if (window_end && !window_dropped) begin
                waiting <= 1'b0;
            end

            // Buffer slots
            for (int s = 0; s < 2; s++) begin
                if (block_first && !waiting && free_slot == 1'(s)) begin
                    slot_busy[s] <= 1'b1;
                end else if (window_end && !window_dropped && push_null && receive_slot == 1'(s)) begin
                    slot_busy[s] <= 1'b0;
                end else if (release_slot && job_slot == 1'(s)) begin
                    slot_busy[s] <= 1'b0;
                end
            end
        end
    end

    // Job queue
    always_ff @(posedge clk) begin
        if (queue_push) begin
            job_null[queue_write] <= push_null;
            job_slot_entry[queue_write] <= receive_slot;
            job_index_entry[queue_write] <= unit_index;
            job_edges_entry[queue_write] <= unit_edges;
            job_row_last_entry[queue_write] <= unit_row_last;
            job_frame_last_entry[queue_write] <= unit_frame_last;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_write <= '0;
            queue_read <= '0;
            queue_count <= '0;
        end else if (restart) begin
            queue_write <= '0;
            queue_read <= '0;
            queue_count <= '0;
        end else begin
            if (queue_push) begin
                queue_write <= queue_write + 2'd1;
            end
            if (queue_pop) begin
                queue_read <= queue_read + 2'd1;
            end
            queue_count <= queue_count + 3'(queue_push) - 3'(queue_pop);
        end
    end

    // Pass sequencer
    logic shift_event;
    logic group_event;
    logic load_event;
    logic pixel_event;
    logic first_pixel;
    logic last_pixel;
    logic block_read_event;
    logic [7:0] x_address;
    logic [7:0] y_address;

    assign queue_pop = state == SEQ_IDLE && queue_count != 3'd0 && outstanding < 3'(CREDITS);
    assign job_start = queue_pop;

    assign shift_event = state == SEQ_FILL || (state == SEQ_PIXEL && pixel_count[3:0] != 4'd15);
    assign group_event = shift_event && stream_column[1:0] == 2'd0;
    assign load_event = state == SEQ_LOAD || (state == SEQ_PIXEL && pixel_count[3:0] == 4'd15);
    assign pixel_event = state == SEQ_PIXEL;
    assign first_pixel = pixel_event && pixel_count == 8'd0;
    assign last_pixel = pixel_event && pixel_count == 8'd255;
    assign block_read_event = pixel_event && pixel_count[1:0] == 2'd0;
    assign release_slot = last_pixel && 32'(pass) == PASSES - 1;

    // The x stream carries columns 0 to 14 of each window row. The y stream
    // lags it by 14 pixels, so it takes columns 16 to 29 of the row before in
    // the same lanes, and column 15 from the x word.
    assign x_address = row_base + {6'd0, stream_column[3:2]};
    assign y_address = row_base - 8'd4 + {6'd0, stream_column[3:2]};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= SEQ_IDLE;
            pass <= '0;
            fill_count <= '0;
            pixel_count <= '0;
            stream_column <= '0;
            row_base <= '0;
            outstanding <= '0;
            cmd_valid <= 1'b0;
            cmd_null <= 1'b0;
            cmd_first <= 1'b0;
            cmd_last <= 1'b0;
        end else if (restart) begin
            state <= SEQ_IDLE;
            outstanding <= '0;
            cmd_valid <= 1'b0;
        end else begin
            outstanding <= outstanding + 3'(job_start) - 3'(vector_sent);
            cmd_valid <= 1'b0;

            if (shift_event) begin
                if (stream_column == 4'd14) begin
                    stream_column <= '0;
                    row_base <= row_base + 8'd8;
                end else begin
                    stream_column <= stream_column + 4'd1;
                end
            end

            case (state)
                SEQ_IDLE: begin
                    if (job_start) begin
                        if (job_null[queue_read]) begin
                            cmd_valid <= 1'b1;
                            cmd_null <= 1'b1;
                            cmd_first <= 1'b1;
                            cmd_last <= 1'b1;
                        end else begin
                            state <= SEQ_FILL;
                            pass <= '0;
                            fill_count <= '0;
                            stream_column <= '0;
                            row_base <= pass_base(2'd0);
                        end
                    end
                end
                SEQ_FILL: begin
                    fill_count <= fill_count + 7'd1;
                    if (32'(fill_count) == CHAIN - 1) begin
                        state <= SEQ_LOAD;
                    end
                end
                SEQ_LOAD: begin
                    state <= SEQ_PIXEL;
                    pixel_count <= '0;
                end
                SEQ_PIXEL: begin
                    pixel_count <= pixel_count + 8'd1;
                    if (last_pixel) begin
                        cmd_valid <= 1'b1;
                        cmd_null <= 1'b0;
                        cmd_first <= pass == 2'd0;
                        cmd_last <= 32'(pass) == PASSES - 1;
                        if (32'(pass) == PASSES - 1) begin
                            state <= SEQ_IDLE;
                        end else begin
                            state <= SEQ_FILL;
                            pass <= pass + 2'd1;
                            fill_count <= '0;
                            stream_column <= '0;
                            row_base <= pass_base(pass + 2'd1);
                        end
                    end
                end
                default: begin
                    state <= SEQ_IDLE;
                end
            endcase
        end
    end

    // Job descriptor, and the unit carried by each merge command
    always_ff @(posedge clk) begin
        if (job_start) begin
            job_slot <= job_slot_entry[queue_read];
            job_index <= job_index_entry[queue_read];
            job_edges <= job_edges_entry[queue_read];
            job_row_last <= job_row_last_entry[queue_read];
            job_frame_last <= job_frame_last_entry[queue_read];
            cmd_block <= job_index_entry[queue_read];
            cmd_row_last <= job_row_last_entry[queue_read];
            cmd_frame_last <= job_frame_last_entry[queue_read];
        end
        if (last_pixel) begin
            cmd_block <= job_index;
            cmd_row_last <= job_row_last;
            cmd_frame_last <= job_frame_last;
        end
    end

    // Memory ports
    // The select and write flops clear synchronously, so a reset never
    // changes them inside the macros' setup window.
    logic window_write_request;
    logic block_write_request;
    logic window_read_request;
    logic y_pending;
    logic [7:0] y_held;
    logic [7:0] window_read_address;
    logic [63:0] block_data_held;
    logic [63:0] window_data_held;
    logic block0_read_done;
    logic block1_read_done;
    logic window0_read_done;
    logic window1_read_done;

    assign block_write_request = block_accept && block_count < 7'd64;
    assign window_write_request = window_accept && !window_dropped && window_count < 8'd240;
    assign window_read_request = group_event || y_pending;
    assign window_read_address = group_event ? x_address : y_held;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            y_pending <= 1'b0;
        end else begin
            y_pending <= group_event && !restart;
        end
    end

    always_ff @(posedge clk) begin
        y_held <= y_address;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            block0_select <= 1'b0;
            block0_write <= 1'b0;
            block1_select <= 1'b0;
            block1_write <= 1'b0;
            window0_select <= 1'b0;
            window0_write <= 1'b0;
            window1_select <= 1'b0;
            window1_write <= 1'b0;
            block0_read_done <= 1'b0;
            block1_read_done <= 1'b0;
            window0_read_done <= 1'b0;
            window1_read_done <= 1'b0;
        end else begin
            block0_select <= (block_write_request && !beat_slot) || (block_read_event && !job_slot);
            block0_write <= block_write_request && !beat_slot;
            block1_select <= (block_write_request && beat_slot) || (block_read_event && job_slot);
            block1_write <= block_write_request && beat_slot;
            window0_select <= (window_write_request && !receive_slot) || (window_read_request && !job_slot);
            window0_write <= window_write_request && !receive_slot;
            window1_select <= (window_write_request && receive_slot) || (window_read_request && job_slot);
            window1_write <= window_write_request && receive_slot;
            block0_read_done <= block0_select && !block0_write;
            block1_read_done <= block1_select && !block1_write;
            window0_read_done <= window0_select && !window0_write;
            window1_read_done <= window1_select && !window1_write;
        end
    end

    always_ff @(posedge clk) begin
        block0_address <= (block_write_request && !beat_slot) ? block_count[5:0] : pixel_count[7:2];
        block1_address <= (block_write_request && beat_slot) ? block_count[5:0] : pixel_count[7:2];
        window0_address <= (window_write_request && !receive_slot) ? window_count : window_read_address;
        window1_address <= (window_write_request && receive_slot) ? window_count : window_read_address;
    end

    // Write data, clocked only on a write
    logic block_data_held_clock;
    logic window_data_held_clock;

    clock_gate u_block_data_held_gate (
        .clk      (clk),
        .enable   (block_write_request),
        .test_mode(test_mode),
        .gated_clk(block_data_held_clock)
    );

    clock_gate u_window_data_held_gate (
        .clk      (clk),
        .enable   (window_write_request),
        .test_mode(test_mode),
        .gated_clk(window_data_held_clock)
    );

    always_ff @(posedge block_data_held_clock) begin
        block_data_held <= blk_data;
    end

    always_ff @(posedge window_data_held_clock) begin
        window_data_held <= win_data;
    end

    assign block0_write_data = block_data_held;
    assign block1_write_data = block_data_held;
    assign window0_write_data = window_data_held;
    assign window1_write_data = window_data_held;
    assign block0_write_mask = '1;
    assign block1_write_mask = '1;
    assign window0_write_mask = '1;
    assign window1_write_mask = '1;

    // Read data capture, clocked only after a read
    logic block0_capture_clock;
    logic block1_capture_clock;
    logic window0_capture_clock;
    logic window1_capture_clock;
    logic [63:0] block0_capture;
    logic [63:0] block1_capture;
    logic [63:0] window0_capture;
    logic [63:0] window1_capture;

    clock_gate u_block0_capture_gate (
        .clk      (clk),
        .enable   (block0_read_done),
        .test_mode(test_mode),
        .gated_clk(block0_capture_clock)
    );

    clock_gate u_block1_capture_gate (
        .clk      (clk),
        .enable   (block1_read_done),
        .test_mode(test_mode),
        .gated_clk(block1_capture_clock)
    );

    clock_gate u_window0_capture_gate (
        .clk      (clk),
        .enable   (window0_read_done),
        .test_mode(test_mode),
        .gated_clk(window0_capture_clock)
    );

    clock_gate u_window1_capture_gate (
        .clk      (clk),
        .enable   (window1_read_done),
        .test_mode(test_mode),
        .gated_clk(window1_capture_clock)
    );

    always_ff @(posedge block0_capture_clock) begin
        block0_capture <= block0_read_data;
    end

    always_ff @(posedge block1_capture_clock) begin
        block1_capture <= block1_read_data;
    end

    always_ff @(posedge window0_capture_clock) begin
        window0_capture <= window0_read_data;
    end

    always_ff @(posedge window1_capture_clock) begin
        window1_capture <= window1_read_data;
    end

    // Event delay lines
    // The chain words are read four cycles ahead of their shift, and the
    // pixel broadcast five. Controls are sent so that they reach the
    // elements, three registers into a tile, in the same cycle as the data.
    logic [4:1] group_delay;
    logic [4:1] slot_delay;
    logic [5:1] shift_delay;
    logic [1:0] lane_delay [5:1];
    logic [5:1] tail_from_x_delay;
    logic [3:1] block_read_delay;
    logic [4:1] pixel_delay;
    logic [1:0] pixel_lane_delay [4:1];
    logic [3:1] load_delay;
    logic [3:1] ref_enable_delay;
    logic [3:1] abs_enable_delay;
    logic [4:1] sad_enable_delay;
    logic [4:1] sad_first_delay;
    logic [5:1] last_pixel_delay;
    logic       chain_shift;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            group_delay <= '0;
            shift_delay <= '0;
            block_read_delay <= '0;
            pixel_delay <= '0;
            load_delay <= '0;
            ref_enable_delay <= '0;
            abs_enable_delay <= '0;
            sad_enable_delay <= '0;
            sad_first_delay <= '0;
            last_pixel_delay <= '0;
            chain_shift <= 1'b0;
        end else if (restart) begin
            group_delay <= '0;
            shift_delay <= '0;
            block_read_delay <= '0;
            pixel_delay <= '0;
            load_delay <= '0;
            ref_enable_delay <= '0;
            abs_enable_delay <= '0;
            sad_enable_delay <= '0;
            sad_first_delay <= '0;
            last_pixel_delay <= '0;
            chain_shift <= 1'b0;
        end else begin
            group_delay <= {group_delay[3:1], group_event};
            shift_delay <= {shift_delay[4:1], shift_event};
            block_read_delay <= {block_read_delay[2:1], block_read_event};
            pixel_delay <= {pixel_delay[3:1], pixel_event};
            load_delay <= {load_delay[2:1], load_event};
            ref_enable_delay <= {ref_enable_delay[2:1], load_event || pixel_event};
            abs_enable_delay <= {abs_enable_delay[2:1], pixel_event};
            sad_enable_delay <= {sad_enable_delay[3:1], pixel_event};
            sad_first_delay <= {sad_first_delay[3:1], first_pixel};
            last_pixel_delay <= {last_pixel_delay[4:1], last_pixel};
            chain_shift <= shift_delay[5];
        end
    end

    always_ff @(posedge clk) begin
        slot_delay <= {slot_delay[3:1], job_slot};
        tail_from_x_delay <= {tail_from_x_delay[4:1], stream_column == 4'd14};
        lane_delay[1] <= stream_column[1:0];
        pixel_lane_delay[1] <= pixel_count[1:0];
        for (int d = 2; d <= 5; d++) begin
            lane_delay[d] <= lane_delay[d - 1];
        end
        for (int d = 2; d <= 4; d++) begin
            pixel_lane_delay[d] <= pixel_lane_delay[d - 1];
        end
    end

    // Chain feed words
    logic [63:0] next_x;
    logic [63:0] current_x;
    logic [63:0] current_y;
    logic [15:0] feed_nxt;
    logic [15:0] feed_tail;
    logic        next_x_clock;
    logic        current_word_clock;
    logic        feed_clock;

    clock_gate u_next_x_gate (
        .clk      (clk),
        .enable   (group_delay[3]),
        .test_mode(test_mode),
        .gated_clk(next_x_clock)
    );

    clock_gate u_current_word_gate (
        .clk      (clk),
        .enable   (group_delay[4]),
        .test_mode(test_mode),
        .gated_clk(current_word_clock)
    );

    clock_gate u_feed_gate (
        .clk      (clk),
        .enable   (shift_delay[5]),
        .test_mode(test_mode),
        .gated_clk(feed_clock)
    );

    always_ff @(posedge next_x_clock) begin
        next_x <= slot_delay[3] ? window1_capture : window0_capture;
    end

    always_ff @(posedge current_word_clock) begin
        current_x <= next_x;
        current_y <= slot_delay[4] ? window1_capture : window0_capture;
    end

    always_ff @(posedge feed_clock) begin
        feed_nxt <= lane(current_x, lane_delay[5]);
        feed_tail <= tail_from_x_delay[5] ? lane(current_x, 2'd3) : lane(current_y, lane_delay[5]);
    end

    // The chain words and the pixel broadcast stay on the register tree,
    // because their clock arrival counts in the tile's input budgets.
    always_ff @(posedge clk) begin
        if (chain_shift) begin
            chain_nxt <= feed_nxt;
            chain_tail <= feed_tail;
        end
    end

    // Pixel broadcast
    logic [63:0] block_word;
    logic        block_word_clock;

    clock_gate u_block_word_gate (
        .clk      (clk),
        .enable   (block_read_delay[3]),
        .test_mode(test_mode),
        .gated_clk(block_word_clock)
    );

    always_ff @(posedge block_word_clock) begin
        block_word <= slot_delay[3] ? block1_capture : block0_capture;
    end

    always_ff @(posedge clk) begin
        if (pixel_delay[4]) begin
            bcast_pixel <= lane(block_word, pixel_lane_delay[4]);
        end
    end

    // Tile controls
    logic [5:0] readout_remaining;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bcast_shift <= 1'b0;
            bcast_ref_load <= 1'b0;
            bcast_ref_enable <= 1'b0;
            bcast_abs_enable <= 1'b0;
            bcast_sad_enable <= 1'b0;
            bcast_sad_first <= 1'b0;
            bcast_sad_shift <= 1'b0;
            bcast_read_start <= 1'b0;
            bcast_read_pass <= '0;
            bcast_read_edges <= '0;
            bcast_limit <= '0;
            readout_remaining <= '0;
        end else if (restart) begin
            bcast_shift <= 1'b0;
            bcast_ref_load <= 1'b0;
            bcast_ref_enable <= 1'b0;
            bcast_abs_enable <= 1'b0;
            bcast_sad_enable <= 1'b0;
            bcast_sad_first <= 1'b0;
            bcast_sad_shift <= 1'b0;
            bcast_read_start <= 1'b0;
            readout_remaining <= '0;
        end else begin
            bcast_shift <= shift_delay[3];
            bcast_ref_load <= load_delay[3];
            bcast_ref_enable <= ref_enable_delay[3];
            bcast_abs_enable <= abs_enable_delay[3];
            bcast_sad_enable <= sad_enable_delay[4];
            bcast_sad_first <= sad_first_delay[4];
            bcast_read_start <= last_pixel_delay[5];
            bcast_sad_shift <= last_pixel_delay[5] || readout_remaining > 6'd1;
            if (last_pixel_delay[5]) begin
                readout_remaining <= 6'(ELEMENTS);
            end else if (readout_remaining != 6'd0) begin
                readout_remaining <= readout_remaining - 6'd1;
            end
            if (last_pixel) begin
                bcast_read_pass <= pass;
                bcast_read_edges <= job_edges;
            end
            if (state == SEQ_LOAD) begin
                bcast_limit <= pass_limit(pass);
            end
        end
    end

    // Idle
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            idle <= 1'b1;
        end else begin
            idle <= state == SEQ_IDLE
                 && queue_count == 3'd0
                 && outstanding == 3'd0
                 && !block_active
                 && !window_active;
        end
    end

endmodule
