// Four-state reset check of des_top, on the RTL or a netlist
`timescale 1ns/1ps

module top_reset_xcheck;

    localparam realtime PERIOD = 7.142ns;
    localparam int CORE_RESET_CYCLES = 8;
    localparam int CHECK_CYCLES = 64;

    logic        clk = 1'b0;
    logic        rst_n;
    logic        s_axil_aclk = 1'b0;
    logic        s_axil_aresetn;
    logic [63:0] s_axis_tdata;
    logic        s_axis_tvalid;
    logic        s_axis_tready;
    logic        s_axis_tlast;
    logic [1:0]  s_axis_tdest;
    logic        s_axis_tuser;
    logic [63:0] m_axis_tdata;
    logic        m_axis_tvalid;
    logic        m_axis_tready;
    logic        m_axis_tlast;
    logic [1:0]  m_axis_tdest;
    logic        m_axis_tuser;
    logic [11:0] s_axil_awaddr;
    logic        s_axil_awvalid;
    logic        s_axil_awready;
    logic [31:0] s_axil_wdata;
    logic [3:0]  s_axil_wstrb;
    logic        s_axil_wvalid;
    logic        s_axil_wready;
    logic [1:0]  s_axil_bresp;
    logic        s_axil_bvalid;
    logic        s_axil_bready;
    logic [11:0] s_axil_araddr;
    logic        s_axil_arvalid;
    logic        s_axil_arready;
    logic [31:0] s_axil_rdata;
    logic [1:0]  s_axil_rresp;
    logic        s_axil_rvalid;
    logic        s_axil_rready;
    logic        scan_en;
    logic        test_mode;
    logic [23:0] scan_in;
    logic [23:0] scan_out;

    // Clocks
    // The register clock rises with every second core clock edge.
    always begin
        #(PERIOD / 2);
        clk = 1'b1;
        s_axil_aclk = ~s_axil_aclk;
        #(PERIOD / 2);
        clk = 1'b0;
    end

    des_top dut (.*);

    // Outputs that must be known after reset
    // Data, responses and the stream's side signals are judged only while
    // their valid is 1. scan_out is judged by the scan shift simulation.
    int samples;
    int unknown_samples [string];
    realtime first_unknown [string];

    function automatic void judge(string name, logic [63:0] value, logic valid = 1'b1);
        if (valid === 1'b1 && $isunknown(value)) begin
            if (!unknown_samples.exists(name)) begin
                unknown_samples[name] = 0;
                first_unknown[name] = $realtime;
            end
            unknown_samples[name]++;
        end
    endfunction

    function automatic void judge_outputs();
        judge("s_axis_tready", s_axis_tready);
        judge("m_axis_tvalid", m_axis_tvalid);
        judge("m_axis_tlast", m_axis_tlast, m_axis_tvalid);
        judge("m_axis_tdest", m_axis_tdest, m_axis_tvalid);
        judge("m_axis_tuser", m_axis_tuser, m_axis_tvalid);
        judge("m_axis_tdata", m_axis_tdata, m_axis_tvalid);
        judge("s_axil_awready", s_axil_awready);
        judge("s_axil_wready", s_axil_wready);
        judge("s_axil_arready", s_axil_arready);
        judge("s_axil_bvalid", s_axil_bvalid);
        judge("s_axil_bresp", s_axil_bresp, s_axil_bvalid);
        judge("s_axil_rvalid", s_axil_rvalid);
        judge("s_axil_rresp", s_axil_rresp, s_axil_rvalid);
        judge("s_axil_rdata", s_axil_rdata, s_axil_rvalid);
        samples++;
    endfunction

    initial begin
        // Idle inputs, both resets asserted over an unknown state
        rst_n = 1'b0;
        s_axil_aresetn = 1'b0;
        s_axis_tdata = '0;
        s_axis_tvalid = 1'b0;
        s_axis_tlast = 1'b0;
        s_axis_tdest = '0;
        s_axis_tuser = 1'b0;
        m_axis_tready = 1'b0;
        s_axil_awaddr = '0;
        s_axil_awvalid = 1'b0;
        s_axil_wdata = '0;
        s_axil_wstrb = '0;
        s_axil_wvalid = 1'b0;
        s_axil_bready = 1'b0;
        s_axil_araddr = '0;
        s_axil_arvalid = 1'b0;
        s_axil_rready = 1'b0;
        scan_en = 1'b0;
        test_mode = 1'b0;
        scan_in = '0;

        // Minimum length of both resets, 8 core and 4 register clock
        // cycles, released together between clock edges
        repeat (CORE_RESET_CYCLES) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        s_axil_aresetn = 1'b1;

        repeat (CHECK_CYCLES) begin
            @(negedge clk);
            judge_outputs();
        end

        foreach (unknown_samples[name]) begin
            $display("unknown: %s from %0.1f ns, in %0d of %0d samples", name, first_unknown[name],
                unknown_samples[name], samples);
        end
        if (unknown_samples.num() != 0) begin
            $error("reset-xcheck: FAIL, %0d des_top outputs unknown after reset", unknown_samples.num());
        end else begin
            $display("reset-xcheck: PASS, des_top outputs known over %0d cycles after reset", samples);
        end
        $finish;
    end

endmodule
