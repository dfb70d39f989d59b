// Input stream splitter. Beats land in a two-entry buffer straight from the
// port, and a router hands each packet to its channel by tdest. Raw lines
// and pairs always leave with their nominal length, padded with zero beats
// or cut short, and blocks and windows leave as received up to the nominal
// count with X_bad on their last beat when the length was wrong.
module stream_in (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,

    input  logic        enable,
    input  logic [3:0]  width_regions,
    output logic        idle,
    output logic        length_error,

    input  logic [63:0] s_axis_tdata,
    input  logic        s_axis_tvalid,
    output logic        s_axis_tready,
    input  logic        s_axis_tlast,
    input  logic [1:0]  s_axis_tdest,
    input  logic        s_axis_tuser,

    output logic        raw_valid,
    input  logic        raw_ready,
    output logic [63:0] raw_data,
    output logic        raw_last,
    output logic        raw_sof,
    output logic        raw_pad,

    output logic        blk_valid,
    input  logic        blk_ready,
    output logic [63:0] blk_data,
    output logic        blk_last,
    output logic        blk_sof,
    output logic        blk_bad,

    output logic        win_valid,
    input  logic        win_ready,
    output logic [63:0] win_data,
    output logic        win_last,
    output logic        win_sof,
    output logic        win_bad,

    output logic        pair_valid,
    input  logic        pair_ready,
    output logic [63:0] pair_data,
    output logic        pair_last,
    output logic        pair_sof,
    output logic        pair_pad
);

    localparam logic [1:0] KIND_RAW = 2'd0;
    localparam logic [1:0] KIND_BLK = 2'd1;
    localparam logic [1:0] KIND_WIN = 2'd2;
    localparam logic [1:0] KIND_PAIR = 2'd3;

    // Port buffer
    // Port signals go straight into the two entries, and tready is a flop
    // computed from the next fill level, so one beat a cycle flows with no
    // path from a port to another port. The entries are port registers, so
    // they stay on the free-running clock with the other port registers.
    logic [63:0] entry_data [2];
    logic        entry_last [2];
    logic [1:0]  entry_dest [2];
    logic        entry_user [2];
    logic        write_pointer;
    logic        read_pointer;
    logic [1:0]  fill;
    logic        push;
    logic        pop;
    logic [1:0]  fill_next;

    assign push = s_axis_tvalid && s_axis_tready;
    assign fill_next = fill + {1'b0, push} - {1'b0, pop};

    always_ff @(posedge clk) begin
        if (push) begin
            entry_data[write_pointer] <= s_axis_tdata;
            entry_last[write_pointer] <= s_axis_tlast;
            entry_dest[write_pointer] <= s_axis_tdest;
            entry_user[write_pointer] <= s_axis_tuser;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= 1'b0;
            read_pointer <= 1'b0;
            fill <= 2'd0;
        end else begin
            if (push) begin
                write_pointer <= !write_pointer;
            end
            if (pop) begin
                read_pointer <= !read_pointer;
            end
            fill <= fill_next;
        end
    end

    // Packet tracking at the port
    // A new packet is taken only while enabled. The beat being accepted
    // decides whether the port is inside a packet, so tready drops in time
    // to keep the next packet out.
    logic port_in_packet;
    logic port_in_packet_next;

    assign port_in_packet_next = push ? !s_axis_tlast : port_in_packet;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            port_in_packet <= 1'b0;
            s_axis_tready <= 1'b0;
        end else begin
            port_in_packet <= port_in_packet_next;
            s_axis_tready <= fill_next <= 2'd1 && (enable || port_in_packet_next);
        end
    end

    // Head of the buffer
    logic        head_valid;
    logic [63:0] head_data;
    logic        head_last;
    logic [1:0]  head_dest;
    logic        head_user;

    assign head_valid = fill != 2'd0;
    assign head_data = entry_data[read_pointer];
    assign head_last = entry_last[read_pointer];
    assign head_dest = entry_dest[read_pointer];
    assign head_user = entry_user[read_pointer];

    // Router state
    typedef enum logic [1:0] {
        START,
        FORWARD,
        PAD,
        DROP
    } phase_t;

    phase_t     phase;
    logic [1:0] kind;
    logic       sof;
    logic [8:0] count;

    logic [1:0] current_kind;
    logic       current_sof;
    logic       streamed;
    logic [8:0] nominal;
    logic       at_nominal;

    assign current_kind = phase == START ? head_dest : kind;
    assign current_sof = phase == START ? head_user : sof;
    assign streamed = current_kind == KIND_RAW || current_kind == KIND_PAIR;

    always_comb begin
        case (current_kind)
            KIND_RAW: nominal = {1'b0, width_regions, 4'd0} + 9'd16;
            KIND_BLK: nominal = 9'd64;
            KIND_WIN: nominal = 9'd240;
            default: nominal = 9'd128;
        endcase
    end

    assign at_nominal = count + 9'd1 == nominal;

    // Channel registers
    logic [3:0] channel_valid;
    logic [3:0] channel_ready;
    logic [3:0] channel_open;
    logic       target_open;

    assign channel_valid = {pair_valid, win_valid, blk_valid, raw_valid};
    assign channel_ready = {pair_ready, win_ready, blk_ready, raw_ready};
    assign channel_open = ~channel_valid | channel_ready;
    assign target_open = channel_open[current_kind];

    // Beat decision
    logic       forwarding;
    logic       padding;
    logic       dropping;
    logic       emit;
    logic       emit_last;
    logic       emit_flag;
    logic [63:0] emit_data;
    logic       short_packet;
    logic       long_packet;

    assign forwarding = (phase == START || phase == FORWARD) && head_valid && target_open;
    assign padding = phase == PAD && target_open;
    assign dropping = phase == DROP && head_valid;
    assign emit = forwarding || padding;
    assign pop = forwarding || dropping;

    assign short_packet = forwarding && head_last && !at_nominal;
    assign long_packet = forwarding && at_nominal && !head_last;

    always_comb begin
        emit_data = head_data;
        emit_last = at_nominal;
        emit_flag = 1'b0;
        if (padding) begin
            emit_data = '0;
            emit_flag = 1'b1;
        end else if (!streamed) begin
            emit_last = at_nominal || head_last;
            emit_flag = at_nominal != head_last;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase <= START;
            kind <= KIND_RAW;
            sof <= 1'b0;
            count <= '0;
            length_error <= 1'b0;
        end else begin
            length_error <= short_packet || long_packet;
            if (emit) begin
                count <= count + 9'd1;
            end
            if (phase == START && forwarding) begin
                kind <= head_dest;
                sof <= head_user;
            end
            if (emit && at_nominal) begin
                count <= '0;
            end
            if (forwarding) begin
                if (long_packet) begin
                    phase <= DROP;
                end else if (short_packet && streamed) begin
                    phase <= PAD;
                end else if (at_nominal || head_last) begin
                    phase <= START;
                    count <= '0;
                end else begin
                    phase <= FORWARD;
                end
            end
            if (padding && at_nominal) begin
                phase <= START;
            end
            if (dropping && head_last) begin
                phase <= START;
            end
        end
    end

    // Channel outputs
    logic [3:0] load;

    assign load = emit ? (4'd1 << current_kind) : 4'd0;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            raw_valid <= 1'b0;
            blk_valid <= 1'b0;
            win_valid <= 1'b0;
            pair_valid <= 1'b0;
        end else begin
            if (load[0]) begin
                raw_valid <= 1'b1;
            end else if (raw_ready) begin
                raw_valid <= 1'b0;
            end
            if (load[1]) begin
                blk_valid <= 1'b1;
            end else if (blk_ready) begin
                blk_valid <= 1'b0;
            end
            if (load[2]) begin
                win_valid <= 1'b1;
            end else if (win_ready) begin
                win_valid <= 1'b0;
            end
            if (load[3]) begin
                pair_valid <= 1'b1;
            end else if (pair_ready) begin
                pair_valid <= 1'b0;
            end
        end
    end

    // Channel beats
    logic raw_clock;
    logic blk_clock;
    logic win_clock;
    logic pair_clock;

    clock_gate u_raw_gate (
        .clk      (clk),
        .enable   (load[0]),
        .test_mode(test_mode),
        .gated_clk(raw_clock)
    );

    clock_gate u_blk_gate (
        .clk      (clk),
        .enable   (load[1]),
        .test_mode(test_mode),
        .gated_clk(blk_clock)
    );

    clock_gate u_win_gate (
        .clk      (clk),
        .enable   (load[2]),
        .test_mode(test_mode),
        .gated_clk(win_clock)
    );

    clock_gate u_pair_gate (
        .clk      (clk),
        .enable   (load[3]),
        .test_mode(test_mode),
        .gated_clk(pair_clock)
    );

    always_ff @(posedge raw_clock) begin
        raw_data <= emit_data;
        raw_last <= emit_last;
        raw_sof <= current_sof;
        raw_pad <= emit_flag;
    end

    always_ff @(posedge blk_clock) begin
        blk_data <= emit_data;
        blk_last <= emit_last;
        blk_sof <= current_sof;
        blk_bad <= emit_flag;
    end

    always_ff @(posedge win_clock) begin
        win_data <= emit_data;
        win_last <= emit_last;
        win_sof <= current_sof;
        win_bad <= emit_flag;
    end

    always_ff @(posedge pair_clock) begin
        pair_data <= emit_data;
        pair_last <= emit_last;
        pair_sof <= current_sof;
        pair_pad <= emit_flag;
    end

    assign idle = !port_in_packet && fill == 2'd0 && phase == START && channel_valid == 4'd0;

endmodule
