// Register file on the core clock. It takes one access at a time from
// axil_slave when link_request differs from its own copy, executes it
// (forwarding table words to log_convert or subtract), and answers by
// setting link_acknowledge equal to the request. An access that was taken
// always runs to its end. When the register port was reset meanwhile, the
// request copy has been cleared, so the late answer equals the cleared
// request and is not seen as an acknowledge.
module reg_file #(
    parameter int UNITS = 8
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             link_rst_n,
    input  logic             axil_rst_n,
    input  logic             test_mode,

    input  logic             link_request,
    input  logic             link_write,
    input  logic [9:0]       link_address,
    input  logic [31:0]      link_wdata,
    input  logic [3:0]       link_wstrb,
    output logic             link_acknowledge,
    output logic             link_error,
    output logic [31:0]      link_rdata,

    output logic             enable,
    output logic             restart,
    output logic             vector_raw,
    output logic             weight_hold,
    output logic             vector_zero,
    output logic [3:0]       width_regions,
    output logic [3:0]       height_regions,
    input  logic [UNITS-1:0] unit_idle,
    input  logic             length_error,
    input  logic [2:0]       order_error,

    output logic             tbl_write,
    output logic [7:0]       tbl_addr,
    output logic [31:0]      tbl_wdata,
    output logic [3:0]       tbl_wstrb,
    output logic             log_tbl_req,
    input  logic             log_tbl_ack,
    input  logic [31:0]      log_tbl_rdata,
    output logic             region_tbl_req,
    input  logic             region_tbl_ack,
    input  logic [31:0]      region_tbl_rdata
);

    localparam logic [31:0] ID_VALUE = 32'h4445_5301;

    typedef enum logic [1:0] {
        WAITING,
        EXECUTE,
        TABLE
    } state_t;

    // Resets of the link
    // link_rst_n is the core reset's synchronised level, which the register
    // port reads as well; rst_n follows it two edges later. This end takes no
    // new access from the edge after the level falls, as the register port
    // stops answering. The register-port reset is a held level: the live
    // level is used as well as its copy, so this end clears no later than the
    // register end does.
    logic axil_reset_copy;
    logic link_clear;

    always_ff @(posedge clk) begin
        axil_reset_copy <= axil_rst_n;
    end

    assign link_clear = !rst_n || !link_rst_n || !axil_rst_n || !axil_reset_copy;

    // Access capture
    state_t      state;
    logic        request_seen;
    logic        command_write;
    logic [9:0]  command_address;
    logic [31:0] command_wdata;
    logic [3:0]  command_wstrb;
    logic        capture;
    logic        finish;
    logic        finish_error;
    logic [31:0] finish_rdata;

    assign capture = !link_clear && state == WAITING && link_request != request_seen;

    always_ff @(posedge clk) begin
        if (link_clear) begin
            request_seen <= 1'b0;
        end else if (capture) begin
            request_seen <= link_request;
        end
    end

    // The gate opens on the core reset as well as on a capture, so that the
    // group still clears and no old command runs again after the reset.
    logic command_clock;

    clock_gate u_command_gate (
        .clk      (clk),
        .enable   (capture || !rst_n),
        .test_mode(test_mode),
        .gated_clk(command_clock)
    );

    always_ff @(posedge command_clock) begin
        if (!rst_n) begin
            command_write <= 1'b0;
            command_address <= '0;
            command_wdata <= '0;
            command_wstrb <= '0;
        end else begin
            command_write <= link_write;
            command_address <= link_address;
            command_wdata <= link_wdata;
            command_wstrb <= link_wstrb;
        end
    end

    // Address decode
    logic is_register;
    logic is_log_table;
    logic is_region_table;
    logic is_ctrl;
    logic is_status;
    logic is_frame;
    logic is_id;
    logic is_table;
    logic mapped;
    logic idle_status;
    logic refused;
    logic write_ok;

    assign is_register = command_address[9:8] == 2'd0;
    assign is_log_table = command_address[9:8] == 2'd1;
    assign is_region_table = command_address[9:8] == 2'd2;
    assign is_ctrl = is_register && command_address[7:0] == 8'd0;
    assign is_status = is_register && command_address[7:0] == 8'd1;
    assign is_frame = is_register && command_address[7:0] == 8'd2;
    assign is_id = is_register && command_address[7:0] == 8'd3;
    assign is_table = is_log_table || is_region_table;
    assign mapped = is_ctrl || is_status || is_frame || is_id || is_table;

    assign refused = !mapped
                  || (!idle_status && (is_table || is_frame))
                  || (!idle_status && is_ctrl && command_write && command_wstrb[0] && command_wdata[1]);

    assign write_ok = state == EXECUTE && command_write && !refused;

    // Register read data
    logic [31:0] register_rdata;
    logic        length_error_sticky;
    logic        order_error_sticky;

    always_comb begin
        register_rdata = '0;
        if (is_ctrl) begin
            register_rdata[0] = enable;
            register_rdata[2] = vector_raw;
            register_rdata[3] = weight_hold;
            register_rdata[4] = vector_zero;
        end
        if (is_status) begin
            register_rdata[0] = idle_status;
            register_rdata[1] = length_error_sticky;
            register_rdata[2] = order_error_sticky;
        end
        if (is_frame) begin
            register_rdata[3:0] = width_regions;
            register_rdata[19:16] = height_regions;
        end
        if (is_id) begin
            register_rdata = ID_VALUE;
        end
    end

    // Sequencing
    logic table_ack;

    assign table_ack = (log_tbl_req && log_tbl_ack) || (region_tbl_req && region_tbl_ack);

    always_comb begin
        finish = 1'b0;
        finish_error = 1'b0;
        finish_rdata = '0;
        if (state == EXECUTE && (refused || !is_table)) begin
            finish = 1'b1;
            finish_error = refused;
            finish_rdata = (refused || command_write) ? 32'd0 : register_rdata;
        end
        if (state == TABLE && table_ack) begin
            finish = 1'b1;
            if (!command_write) begin
                finish_rdata = log_tbl_req ? log_tbl_rdata : region_tbl_rdata;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= WAITING;
        end else begin
            case (state)
                WAITING: begin
                    if (capture) begin
                        state <= EXECUTE;
                    end
                end
                EXECUTE: begin
                    state <= finish ? WAITING : TABLE;
                end
                TABLE: begin
                    if (finish) begin
                        state <= WAITING;
                    end
                end
                default: begin
                    state <= WAITING;
                end
            endcase
        end
    end

    // Answer
    // A table write is answered on the edge after its request rises, which
    // is the edge on which the idle unit commits the macro write. A core
    // reset that comes later still lets that write finish, so the answer
    // and the table agree. The answer flops clear one cycle after the core
    // reset, so that axil_slave reads the last answer before they clear.
    logic table_first;
    logic answer;
    logic core_reset_copy;
    logic answer_clear;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            table_first <= 1'b0;
        end else begin
            table_first <= state == EXECUTE && !finish;
        end
    end

    assign answer = command_write && table_first ? 1'b1 : finish && !(command_write && state == TABLE);

    always_ff @(posedge clk) begin
        core_reset_copy <= rst_n;
    end

    assign answer_clear = !core_reset_copy || !axil_rst_n || !axil_reset_copy;

    // Answer gate, open on the clear too
    logic answer_clock;

    clock_gate u_answer_gate (
        .clk      (clk),
        .enable   (answer || answer_clear),
        .test_mode(test_mode),
        .gated_clk(answer_clock)
    );

    always_ff @(posedge answer_clock) begin
        if (answer_clear) begin
            link_acknowledge <= 1'b0;
            link_error <= 1'b0;
            link_rdata <= '0;
        end else begin
            link_acknowledge <= request_seen;
            link_error <= finish_error;
            link_rdata <= finish_rdata;
        end
    end

    // Table ports
    assign tbl_write = command_write;
    assign tbl_addr = command_address[7:0];
    assign tbl_wdata = command_wdata;
    assign tbl_wstrb = command_wstrb;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            log_tbl_req <= 1'b0;
            region_tbl_req <= 1'b0;
        end else begin
            if (state == EXECUTE && !refused && is_log_table) begin
                log_tbl_req <= 1'b1;
            end else if (log_tbl_ack) begin
                log_tbl_req <= 1'b0;
            end
            if (state == EXECUTE && !refused && is_region_table) begin
                region_tbl_req <= 1'b1;
            end else if (region_tbl_ack) begin
                region_tbl_req <= 1'b0;
            end
        end
    end

    // Control registers
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            enable <= 1'b0;
            vector_raw <= 1'b0;
            weight_hold <= 1'b0;
            vector_zero <= 1'b0;
            restart <= 1'b0;
            width_regions <= '0;
            height_regions <= '0;
        end else begin
            restart <= write_ok && is_ctrl && command_wstrb[0] && command_wdata[1];
            if (write_ok && is_ctrl && command_wstrb[0]) begin
                enable <= command_wdata[0];
            end

            // The vector modes and the weight hold change only while idle,
            // so that no row or packet is handled half in one mode and the
            // choice never depends on timing.
            if (write_ok && is_ctrl && command_wstrb[0] && idle_status) begin
                vector_raw <= command_wdata[2];
                weight_hold <= command_wdata[3];
                vector_zero <= command_wdata[4];
            end
            if (write_ok && is_frame && command_wstrb[0]) begin
                width_regions <= command_wdata[3:0];
            end
            if (write_ok && is_frame && command_wstrb[2]) begin
                height_regions <= command_wdata[19:16];
            end
        end
    end

    // Status
    // An error pulse in the cycle of a clearing write wins, so no error is
    // lost between the read and the clear.
    logic clear_length;
    logic clear_order;

    assign clear_length = restart || (write_ok && is_status && command_wstrb[0] && command_wdata[1]);
    assign clear_order = restart || (write_ok && is_status && command_wstrb[0] && command_wdata[2]);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            idle_status <= 1'b1;
            length_error_sticky <= 1'b0;
            order_error_sticky <= 1'b0;
        end else begin
            idle_status <= !enable && &unit_idle;
            length_error_sticky <= length_error || (length_error_sticky && !clear_length);
            order_error_sticky <= |order_error || (order_error_sticky && !clear_order);
        end
    end

endmodule
