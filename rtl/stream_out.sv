// Output stream merger. A round-robin arbiter grants one producer a whole
// packet at a time, and its beats pass through an output register with a
// skid register behind it, so every m_axis signal comes from a flop and a
// stall at the port holds back the producers only.
module stream_out (
    input  logic        clk,
    input  logic        rst_n,

    output logic        idle,

    input  logic        log_valid,
    output logic        log_ready,
    input  logic [63:0] log_data,
    input  logic        log_last,
    input  logic        log_sof,

    input  logic        res_valid,
    output logic        res_ready,
    input  logic [63:0] res_data,
    input  logic        res_last,
    input  logic        res_sof,

    input  logic        row_valid,
    output logic        row_ready,
    input  logic [63:0] row_data,
    input  logic        row_last,
    input  logic        row_sof,

    output logic [63:0] m_axis_tdata,
    output logic        m_axis_tvalid,
    input  logic        m_axis_tready,
    output logic        m_axis_tlast,
    output logic [1:0]  m_axis_tdest,
    output logic        m_axis_tuser
);

    // Arbitration
    logic       granted;
    logic [1:0] grant;
    logic [2:0] request;
    logic [1:0] choice;
    logic       choice_valid;

    assign request = {row_valid, res_valid, log_valid};

    // Start the search after the producer granted last.
    always_comb begin
        choice = grant;
        choice_valid = 1'b1;
        case (grant)
            2'd0: begin
                if (request[1]) begin
                    choice = 2'd1;
                end else if (request[2]) begin
                    choice = 2'd2;
                end else if (request[0]) begin
                    choice = 2'd0;
                end else begin
                    choice_valid = 1'b0;
                end
            end
            2'd1: begin
                if (request[2]) begin
                    choice = 2'd2;
                end else if (request[0]) begin
                    choice = 2'd0;
                end else if (request[1]) begin
                    choice = 2'd1;
                end else begin
                    choice_valid = 1'b0;
                end
            end
            default: begin
                if (request[0]) begin
                    choice = 2'd0;
                end else if (request[1]) begin
                    choice = 2'd1;
                end else if (request[2]) begin
                    choice = 2'd2;
                end else begin
                    choice_valid = 1'b0;
                end
            end
        endcase
    end

    // Selected producer
    logic        skid_valid;
    logic        beat_valid;
    logic [63:0] beat_data;
    logic        beat_last;
    logic        beat_sof;
    logic        take;

    always_comb begin
        case (grant)
            2'd0: begin
                beat_valid = log_valid;
                beat_data = log_data;
                beat_last = log_last;
                beat_sof = log_sof;
            end
            2'd1: begin
                beat_valid = res_valid;
                beat_data = res_data;
                beat_last = res_last;
                beat_sof = res_sof;
            end
            default: begin
                beat_valid = row_valid;
                beat_data = row_data;
                beat_last = row_last;
                beat_sof = row_sof;
            end
        endcase
    end

    assign log_ready = granted && grant == 2'd0 && !skid_valid;
    assign res_ready = granted && grant == 2'd1 && !skid_valid;
    assign row_ready = granted && grant == 2'd2 && !skid_valid;
    assign take = granted && beat_valid && !skid_valid;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            granted <= 1'b0;
            grant <= 2'd2;
        end else if (!granted) begin
            if (choice_valid) begin
                granted <= 1'b1;
                grant <= choice;
            end
        end else if (take && beat_last) begin
            granted <= 1'b0;
        end
    end

    // Output and skid registers
    // The skid register loads on m_axis_tready, so it is a port register
    // and stays on the free-running clock like the m_axis registers.
    logic [63:0] skid_data;
    logic        skid_last;
    logic [1:0]  skid_dest;
    logic        skid_user;
    logic        output_open;

    assign output_open = !m_axis_tvalid || m_axis_tready;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            m_axis_tvalid <= 1'b0;
            skid_valid <= 1'b0;
        end else begin
            if (output_open) begin
                m_axis_tvalid <= skid_valid || take;
                skid_valid <= 1'b0;
            end else if (take) begin
                skid_valid <= 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (output_open) begin
            if (skid_valid) begin
                m_axis_tdata <= skid_data;
                m_axis_tlast <= skid_last;
                m_axis_tdest <= skid_dest;
                m_axis_tuser <= skid_user;
            end else begin
                m_axis_tdata <= beat_data;
                m_axis_tlast <= beat_last;
                m_axis_tdest <= grant;
                m_axis_tuser <= beat_sof;
            end
        end
        if (!output_open && take) begin
            skid_data <= beat_data;
            skid_last <= beat_last;
            skid_dest <= grant;
            skid_user <= beat_sof;
        end
    end

    assign idle = !granted && !m_axis_tvalid && !skid_valid;

endmodule
