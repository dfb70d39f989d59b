// Scan shift through every chain of a stitched des_top netlist and its tiles
`timescale 1ns/1ps

module top_scan_shift;

    localparam realtime PERIOD = 20ns;

    logic        clk = 1'b0;
    logic        reset_n;
    logic [23:0] scan_in;
    logic [23:0] scan_out;
    logic        s_axis_tready;
    logic [63:0] m_axis_tdata;
    logic        m_axis_tvalid;
    logic        m_axis_tlast;
    logic [1:0]  m_axis_tdest;
    logic        m_axis_tuser;
    logic        s_axil_awready;
    logic        s_axil_wready;
    logic [1:0]  s_axil_bresp;
    logic        s_axil_bvalid;
    logic        s_axil_arready;
    logic [31:0] s_axil_rdata;
    logic [1:0]  s_axil_rresp;
    logic        s_axil_rvalid;

    // Both clocks run at the shift rate, in phase
    always #(PERIOD / 2) clk = ~clk;

    des_top dut (
        .clk           (clk),
        .rst_n         (reset_n),
        .s_axil_aclk   (clk),
        .s_axil_aresetn(reset_n),
        .s_axis_tdata  (64'd0),
        .s_axis_tvalid (1'b0),
        .s_axis_tready (s_axis_tready),
        .s_axis_tlast  (1'b0),
        .s_axis_tdest  (2'd0),
        .s_axis_tuser  (1'b0),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tvalid (m_axis_tvalid),
        .m_axis_tready (1'b1),
        .m_axis_tlast  (m_axis_tlast),
        .m_axis_tdest  (m_axis_tdest),
        .m_axis_tuser  (m_axis_tuser),
        .s_axil_awaddr (12'd0),
        .s_axil_awvalid(1'b0),
        .s_axil_awready(s_axil_awready),
        .s_axil_wdata  (32'd0),
        .s_axil_wstrb  (4'd0),
        .s_axil_wvalid (1'b0),
        .s_axil_wready (s_axil_wready),
        .s_axil_bresp  (s_axil_bresp),
        .s_axil_bvalid (s_axil_bvalid),
        .s_axil_bready (1'b1),
        .s_axil_araddr (12'd0),
        .s_axil_arvalid(1'b0),
        .s_axil_arready(s_axil_arready),
        .s_axil_rdata  (s_axil_rdata),
        .s_axil_rresp  (s_axil_rresp),
        .s_axil_rvalid (s_axil_rvalid),
        .s_axil_rready (1'b1),
        .scan_en       (1'b1),
        .test_mode     (1'b1),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    scan_shift_check check (
        .clk     (clk),
        .reset_n (reset_n),
        .scan_in (scan_in),
        .scan_out(scan_out)
    );

    initial begin
        if (check.CHAINS != $bits(scan_out)) begin
            $fatal(1, "scan-shift: the netlist has %0d chains, des_top has %0d scan outputs",
                check.CHAINS, $bits(scan_out));
        end
    end

endmodule
