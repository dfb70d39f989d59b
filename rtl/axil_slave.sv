// AXI4-Lite slave on the register clock. It collects one access at a time,
// hands it to reg_file in the core domain by toggling link_request, and
// answers when link_acknowledge equals link_request again. The link flops
// clear synchronously while either domain is in reset, so both ends of the
// toggle pair restart from 0 together and no access is seen twice or
// invented. core_rst_n is the core reset's synchronised level, which falls
// two core edges before the core's logic enters reset, so the ready signals
// are low before it does. A transfer that is still open when the level falls
// is answered with SLVERR, unless its answer came on that edge.
module axil_slave (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        core_rst_n,
    input  logic        test_mode,

    input  logic [11:0] s_axil_awaddr,
    input  logic        s_axil_awvalid,
    output logic        s_axil_awready,
    input  logic [31:0] s_axil_wdata,
    input  logic [3:0]  s_axil_wstrb,
    input  logic        s_axil_wvalid,
    output logic        s_axil_wready,
    output logic [1:0]  s_axil_bresp,
    output logic        s_axil_bvalid,
    input  logic        s_axil_bready,
    input  logic [11:0] s_axil_araddr,
    input  logic        s_axil_arvalid,
    output logic        s_axil_arready,
    output logic [31:0] s_axil_rdata,
    output logic [1:0]  s_axil_rresp,
    output logic        s_axil_rvalid,
    input  logic        s_axil_rready,

    output logic        link_request,
    output logic        link_write,
    output logic [9:0]  link_address,
    output logic [31:0] link_wdata,
    output logic [3:0]  link_wstrb,
    input  logic        link_acknowledge,
    input  logic        link_error,
    input  logic [31:0] link_rdata
);

    localparam logic [1:0] OKAY = 2'b00;
    localparam logic [1:0] SLVERR = 2'b10;

    typedef enum logic [1:0] {
        COLLECT,
        WAIT,
        RESPOND
    } state_t;

    // Core reset as a held level
    // The live level is used as well as its copy because the core clears
    // its end of the link on the core edge after the level falls, which can
    // come before this domain's copy has changed.
    logic core_reset_copy;
    logic core_running;

    always_ff @(posedge clk) begin
        core_reset_copy <= core_rst_n;
    end

    assign core_running = core_rst_n && core_reset_copy;

    logic link_clear;
    logic link_up;

    assign link_clear = !rst_n || !core_running;

    // One more edge after both resets end, so that the ready signals rise
    // no earlier than the fourth edge after the reset pin rises.
    always_ff @(posedge clk) begin
        link_up <= !link_clear;
    end

    // Address and data capture
    state_t      state;
    logic        write_address_full;
    logic        write_data_full;
    logic        read_address_full;
    logic        abandon;
    logic [9:0]  write_address;
    logic [31:0] write_data;
    logic [3:0]  write_strobe;
    logic [9:0]  read_address;

    logic        write_address_taken;
    logic        write_data_taken;
    logic        read_address_taken;
    logic        write_address_full_next;
    logic        write_data_full_next;
    logic        read_address_full_next;
    logic        issue_write;
    logic        issue_read;
    logic        answered;
    logic        response_taken;
    state_t      state_next;

    assign write_address_taken = s_axil_awvalid && s_axil_awready;
    assign write_data_taken = s_axil_wvalid && s_axil_wready;
    assign read_address_taken = s_axil_arvalid && s_axil_arready;

    assign issue_write = state == COLLECT && write_address_full && write_data_full;
    assign issue_read = state == COLLECT && read_address_full && !write_address_full && !write_data_full;
    logic acknowledged;

    assign acknowledged = link_acknowledge == link_request;
    assign answered = state == WAIT && (acknowledged || !core_running);
    assign response_taken = (s_axil_bvalid && s_axil_bready) || (s_axil_rvalid && s_axil_rready);

    assign write_address_full_next = (write_address_full && !issue_write) || write_address_taken;
    assign write_data_full_next = (write_data_full && !issue_write) || write_data_taken;
    assign read_address_full_next = (read_address_full && !issue_read) || read_address_taken;

    always_comb begin
        state_next = state;
        case (state)
            COLLECT: begin
                if (issue_write || issue_read) begin
                    state_next = abandon || link_clear ? RESPOND : WAIT;
                end
            end
            WAIT: begin
                if (answered) begin
                    state_next = RESPOND;
                end
            end
            RESPOND: begin
                if (response_taken) begin
                    state_next = COLLECT;
                end
            end
            default: begin
                state_next = COLLECT;
            end
        endcase
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= COLLECT;
            write_address_full <= 1'b0;
            write_data_full <= 1'b0;
            read_address_full <= 1'b0;
        end else begin
            state <= state_next;
            write_address_full <= write_address_full_next;
            write_data_full <= write_data_full_next;
            read_address_full <= read_address_full_next;
        end
    end

    always_ff @(posedge clk) begin
        if (write_address_taken) begin
            write_address <= s_axil_awaddr[11:2];
        end
        if (write_data_taken) begin
            write_data <= s_axil_wdata;
            write_strobe <= s_axil_wstrb;
        end
        if (read_address_taken) begin
            read_address <= s_axil_araddr[11:2];
        end
    end

    // A transfer that is open while the core is in reset never reaches it.
    logic transfer_open;

    assign transfer_open = write_address_full || write_data_full || read_address_full || state == WAIT;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            abandon <= 1'b0;
        end else if (state_next == RESPOND && !write_address_full_next && !write_data_full_next && !read_address_full_next) begin
            abandon <= 1'b0;
        end else if (!core_running && transfer_open) begin
            abandon <= 1'b1;
        end
    end

    // Ready signals
    // A read that came alone keeps AW and W out until it is answered, and a
    // write part keeps AR out. When AR and a write part came in one cycle,
    // the write goes first and the read waits.
    logic collecting_next;

    assign collecting_next = state_next == COLLECT && link_up && !link_clear;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s_axil_awready <= 1'b0;
            s_axil_wready <= 1'b0;
            s_axil_arready <= 1'b0;
        end else begin
            s_axil_awready <= collecting_next && !write_address_full_next && (write_data_full_next || !read_address_full_next);
            s_axil_wready <= collecting_next && !write_data_full_next && (write_address_full_next || !read_address_full_next);
            s_axil_arready <= collecting_next && !read_address_full_next && !write_address_full_next && !write_data_full_next;
        end
    end

    // Link to the core domain
    // The clear is part of the gate's enable, because a gate that stayed
    // shut through a core reset would leave the last request standing and
    // replay it afterwards.
    logic link_clock;

    clock_gate u_link_gate (
        .clk      (clk),
        .enable   (((issue_write || issue_read) && !abandon) || link_clear),
        .test_mode(test_mode),
        .gated_clk(link_clock)
    );

    always_ff @(posedge link_clock) begin
        if (link_clear) begin
            link_request <= 1'b0;
            link_write <= 1'b0;
            link_address <= '0;
            link_wdata <= '0;
            link_wstrb <= '0;
        end else begin
            link_request <= !link_request;
            link_write <= issue_write;
            link_address <= issue_write ? write_address : read_address;
            link_wdata <= write_data;
            link_wstrb <= write_strobe;
        end
    end

    // Responses
    logic response_write;
    logic response_error;

    // An answer that arrived wins over a core reset seen on the same edge,
    // because the access was then done.
    assign response_error = acknowledged ? link_error : 1'b1;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            response_write <= 1'b0;
        end else if (issue_write || issue_read) begin
            response_write <= issue_write;
        end
    end

    logic abandoned;

    assign abandoned = (issue_write || issue_read) && (abandon || link_clear);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s_axil_bvalid <= 1'b0;
            s_axil_rvalid <= 1'b0;
        end else begin
            if (abandoned) begin
                s_axil_bvalid <= issue_write;
                s_axil_rvalid <= issue_read;
            end else if (answered) begin
                s_axil_bvalid <= response_write;
                s_axil_rvalid <= !response_write;
            end else begin
                if (s_axil_bready) begin
                    s_axil_bvalid <= 1'b0;
                end
                if (s_axil_rready) begin
                    s_axil_rvalid <= 1'b0;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            s_axil_bresp <= OKAY;
            s_axil_rresp <= OKAY;
            s_axil_rdata <= '0;
        end else if (abandoned) begin
            s_axil_bresp <= SLVERR;
            s_axil_rresp <= SLVERR;
            s_axil_rdata <= '0;
        end else if (answered) begin
            s_axil_bresp <= response_error ? SLVERR : OKAY;
            s_axil_rresp <= response_error ? SLVERR : OKAY;
            s_axil_rdata <= response_error ? 32'd0 : link_rdata;
        end
    end

endmodule
