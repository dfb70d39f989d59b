// Pongola-DES dual-energy subtraction engine, top level. Plain netlist of
// the port units, the matching tiles, the feeders, the subtraction pipeline
// and the ten memory wrappers.
module des_top (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        s_axil_aclk,
    input  logic        s_axil_aresetn,

    input  logic [63:0] s_axis_tdata,
    input  logic        s_axis_tvalid,
    output logic        s_axis_tready,
    input  logic        s_axis_tlast,
    input  logic [1:0]  s_axis_tdest,
    input  logic        s_axis_tuser,

    output logic [63:0] m_axis_tdata,
    output logic        m_axis_tvalid,
    input  logic        m_axis_tready,
    output logic        m_axis_tlast,
    output logic [1:0]  m_axis_tdest,
    output logic        m_axis_tuser,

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

    input  logic        scan_en,
    input  logic        test_mode,
    input  logic [23:0] scan_in,
    output logic [23:0] scan_out
);

    // Resets
    // The register port reads the core reset's synchronised level, and the
    // core's logic enters and leaves reset two core edges after that level,
    // so the register port's ready signals are low before the core is in
    // reset. The core's end of the register link clears on the level too.
    logic core_level_n;
    logic core_rst_n;
    logic axil_rst_n;

    reset_sync #(
        .HOLD_STAGES(2)
    ) u_core_reset (
        .clk        (clk),
        .reset_n_in (rst_n),
        .test_mode  (test_mode),
        .level_n_out(core_level_n),
        .reset_n_out(core_rst_n)
    );

    reset_sync u_axil_reset (
        .clk        (s_axil_aclk),
        .reset_n_in (s_axil_aresetn),
        .test_mode  (test_mode),
        .level_n_out(),
        .reset_n_out(axil_rst_n)
    );

    // Register port
    logic        link_request;
    logic        link_write;
    logic [9:0]  link_address;
    logic [31:0] link_wdata;
    logic [3:0]  link_wstrb;
    logic        link_acknowledge;
    logic        link_error;
    logic [31:0] link_rdata;

    axil_slave u_axil_slave (
        .clk             (s_axil_aclk),
        .rst_n           (axil_rst_n),
        .core_rst_n      (core_level_n),
        .test_mode       (test_mode),
        .s_axil_awaddr   (s_axil_awaddr),
        .s_axil_awvalid  (s_axil_awvalid),
        .s_axil_awready  (s_axil_awready),
        .s_axil_wdata    (s_axil_wdata),
        .s_axil_wstrb    (s_axil_wstrb),
        .s_axil_wvalid   (s_axil_wvalid),
        .s_axil_wready   (s_axil_wready),
        .s_axil_bresp    (s_axil_bresp),
        .s_axil_bvalid   (s_axil_bvalid),
        .s_axil_bready   (s_axil_bready),
        .s_axil_araddr   (s_axil_araddr),
        .s_axil_arvalid  (s_axil_arvalid),
        .s_axil_arready  (s_axil_arready),
        .s_axil_rdata    (s_axil_rdata),
        .s_axil_rresp    (s_axil_rresp),
        .s_axil_rvalid   (s_axil_rvalid),
        .s_axil_rready   (s_axil_rready),
        .link_request    (link_request),
        .link_write      (link_write),
        .link_address    (link_address),
        .link_wdata      (link_wdata),
        .link_wstrb      (link_wstrb),
        .link_acknowledge(link_acknowledge),
        .link_error      (link_error),
        .link_rdata      (link_rdata)
    );

    // Control and status
    logic        enable;
    logic        restart;
    logic        vector_raw;
    logic        weight_hold;
    logic        vector_zero;
    logic [3:0]  width_regions;
    logic [3:0]  height_regions;
    logic        length_error;
    logic        log_order_error;
    logic        match_order_error;
    logic        subtract_order_error;
    logic        stream_in_idle;
    logic        stream_out_idle;
    logic        log_idle;
    logic        match_idle;
    logic        merge_idle;
    logic        store_idle;
    logic        smooth_idle;
    logic        subtract_idle;

    logic        tbl_write;
    logic [7:0]  tbl_addr;
    logic [31:0] tbl_wdata;
    logic [3:0]  tbl_wstrb;
    logic        log_tbl_req;
    logic        log_tbl_ack;
    logic [31:0] log_tbl_rdata;
    logic        region_tbl_req;
    logic        region_tbl_ack;
    logic [31:0] region_tbl_rdata;

    reg_file u_reg_file (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .link_rst_n      (core_level_n),
        .axil_rst_n      (axil_rst_n),
        .test_mode       (test_mode),
        .link_request    (link_request),
        .link_write      (link_write),
        .link_address    (link_address),
        .link_wdata      (link_wdata),
        .link_wstrb      (link_wstrb),
        .link_acknowledge(link_acknowledge),
        .link_error      (link_error),
        .link_rdata      (link_rdata),
        .enable          (enable),
        .restart         (restart),
        .vector_raw      (vector_raw),
        .weight_hold     (weight_hold),
        .vector_zero     (vector_zero),
        .width_regions   (width_regions),
        .height_regions  (height_regions),
        .unit_idle       ({stream_in_idle, stream_out_idle, log_idle, match_idle,
                           merge_idle, store_idle, smooth_idle, subtract_idle}),
        .length_error    (length_error),
        .order_error     ({log_order_error, match_order_error, subtract_order_error}),
        .tbl_write       (tbl_write),
        .tbl_addr        (tbl_addr),
        .tbl_wdata       (tbl_wdata),
        .tbl_wstrb       (tbl_wstrb),
        .log_tbl_req     (log_tbl_req),
        .log_tbl_ack     (log_tbl_ack),
        .log_tbl_rdata   (log_tbl_rdata),
        .region_tbl_req  (region_tbl_req),
        .region_tbl_ack  (region_tbl_ack),
        .region_tbl_rdata(region_tbl_rdata)
    );
    // Input stream
    logic        raw_valid;
    logic        raw_ready;
    logic [63:0] raw_data;
    logic        raw_last;
    logic        raw_sof;
    logic        raw_pad;
    logic        blk_valid;
    logic        blk_ready;
    logic [63:0] blk_data;
    logic        blk_last;
    logic        blk_sof;
    logic        blk_bad;
    logic        win_valid;
    logic        win_ready;
    logic [63:0] win_data;
    logic        win_last;
    logic        win_sof;
    logic        win_bad;
    logic        pair_valid;
    logic        pair_ready;
    logic [63:0] pair_data;
    logic        pair_last;
    logic        pair_sof;
    logic        pair_pad;

    stream_in u_stream_in (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .test_mode    (test_mode),
        .enable       (enable),
        .width_regions(width_regions),
        .idle         (stream_in_idle),
        .length_error (length_error),
        .s_axis_tdata (s_axis_tdata),
        .s_axis_tvalid(s_axis_tvalid),
        .s_axis_tready(s_axis_tready),
        .s_axis_tlast (s_axis_tlast),
        .s_axis_tdest (s_axis_tdest),
        .s_axis_tuser (s_axis_tuser),
        .raw_valid    (raw_valid),
        .raw_ready    (raw_ready),
        .raw_data     (raw_data),
        .raw_last     (raw_last),
        .raw_sof      (raw_sof),
        .raw_pad      (raw_pad),
        .blk_valid    (blk_valid),
        .blk_ready    (blk_ready),
        .blk_data     (blk_data),
        .blk_last     (blk_last),
        .blk_sof      (blk_sof),
        .blk_bad      (blk_bad),
        .win_valid    (win_valid),
        .win_ready    (win_ready),
        .win_data     (win_data),
        .win_last     (win_last),
        .win_sof      (win_sof),
        .win_bad      (win_bad),
        .pair_valid   (pair_valid),
        .pair_ready   (pair_ready),
        .pair_data    (pair_data),
        .pair_last    (pair_last),
        .pair_sof     (pair_sof),
        .pair_pad     (pair_pad)
    );

    // Output stream
    logic        log_valid;
    logic        log_ready;
    logic [63:0] log_data;
    logic        log_last;
    logic        log_sof;
    logic        res_valid;
    logic        res_ready;
    logic [63:0] res_data;
    logic        res_last;
    logic        res_sof;
    logic        row_valid;
    logic        row_ready;
    logic [63:0] row_data;
    logic        row_last;
    logic        row_sof;

    stream_out u_stream_out (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .idle         (stream_out_idle),
        .log_valid    (log_valid),
        .log_ready    (log_ready),
        .log_data     (log_data),
        .log_last     (log_last),
        .log_sof      (log_sof),
        .res_valid    (res_valid),
        .res_ready    (res_ready),
        .res_data     (res_data),
        .res_last     (res_last),
        .res_sof      (res_sof),
        .row_valid    (row_valid),
        .row_ready    (row_ready),
        .row_data     (row_data),
        .row_last     (row_last),
        .row_sof      (row_sof),
        .m_axis_tdata (m_axis_tdata),
        .m_axis_tvalid(m_axis_tvalid),
        .m_axis_tready(m_axis_tready),
        .m_axis_tlast (m_axis_tlast),
        .m_axis_tdest (m_axis_tdest),
        .m_axis_tuser (m_axis_tuser)
    );

    // Log conversion
    logic        log_table_select;
    logic        log_table_write;
    logic [7:0]  log_table_address;
    logic [31:0] log_table_write_data;
    logic [31:0] log_table_write_mask;
    logic [31:0] log_table_read_data;

    log_convert u_log_convert (
        .clk                 (clk),
        .rst_n               (core_rst_n),
        .test_mode           (test_mode),
        .restart             (restart),
        .height_regions      (height_regions),
        .idle                (log_idle),
        .order_error         (log_order_error),
        .raw_valid           (raw_valid),
        .raw_ready           (raw_ready),
        .raw_data            (raw_data),
        .raw_last            (raw_last),
        .raw_sof             (raw_sof),
        .raw_pad             (raw_pad),
        .log_valid           (log_valid),
        .log_ready           (log_ready),
        .log_data            (log_data),
        .log_last            (log_last),
        .log_sof             (log_sof),
        .tbl_req             (log_tbl_req),
        .tbl_write           (tbl_write),
        .tbl_addr            (tbl_addr),
        .tbl_wdata           (tbl_wdata),
        .tbl_wstrb           (tbl_wstrb),
        .tbl_ack             (log_tbl_ack),
        .tbl_rdata           (log_tbl_rdata),
        .log_table_select    (log_table_select),
        .log_table_write     (log_table_write),
        .log_table_address   (log_table_address),
        .log_table_write_data(log_table_write_data),
        .log_table_write_mask(log_table_write_mask),
        .log_table_read_data (log_table_read_data)
    );

    // Block matching feed
    logic        block0_select;
    logic        block0_write;
    logic [5:0]  block0_address;
    logic [63:0] block0_write_data;
    logic [63:0] block0_write_mask;
    logic [63:0] block0_read_data;
    logic        block1_select;
    logic        block1_write;
    logic [5:0]  block1_address;
    logic [63:0] block1_write_data;
    logic [63:0] block1_write_mask;
    logic [63:0] block1_read_data;
    logic        window0_select;
    logic        window0_write;
    logic [7:0]  window0_address;
    logic [63:0] window0_write_data;
    logic [63:0] window0_write_mask;
    logic [63:0] window0_read_data;
    logic        window1_select;
    logic        window1_write;
    logic [7:0]  window1_address;
    logic [63:0] window1_write_data;
    logic [63:0] window1_write_mask;
    logic [63:0] window1_read_data;
    logic [15:0] bcast_pixel;
    logic        bcast_shift;
    logic        bcast_ref_load;
    logic        bcast_ref_enable;
    logic        bcast_abs_enable;
    logic        bcast_sad_enable;
    logic        bcast_sad_first;
    logic        bcast_sad_shift;
    logic [7:0]  bcast_limit;
    logic        bcast_read_start;
    logic [1:0]  bcast_read_pass;
    logic [3:0]  bcast_read_edges;
    logic [15:0] feed_nxt;
    logic [15:0] feed_tail;
    logic        cmd_valid;
    logic        cmd_null;
    logic        cmd_first;
    logic        cmd_last;
    logic [11:0] cmd_block;
    logic        cmd_row_last;
    logic        cmd_frame_last;
    logic        vector_sent;

    match_feed u_match_feed (
        .clk               (clk),
        .rst_n             (core_rst_n),
        .test_mode         (test_mode),
        .restart           (restart),
        .width_regions     (width_regions),
        .height_regions    (height_regions),
        .blk_valid         (blk_valid),
        .blk_ready         (blk_ready),
        .blk_data          (blk_data),
        .blk_last          (blk_last),
        .blk_sof           (blk_sof),
        .blk_bad           (blk_bad),
        .win_valid         (win_valid),
        .win_ready         (win_ready),
        .win_data          (win_data),
        .win_last          (win_last),
        .win_sof           (win_sof),
        .win_bad           (win_bad),
        .block0_select     (block0_select),
        .block0_write      (block0_write),
        .block0_address    (block0_address),
        .block0_write_data (block0_write_data),
        .block0_write_mask (block0_write_mask),
        .block0_read_data  (block0_read_data),
        .block1_select     (block1_select),
        .block1_write      (block1_write),
        .block1_address    (block1_address),
        .block1_write_data (block1_write_data),
        .block1_write_mask (block1_write_mask),
        .block1_read_data  (block1_read_data),
        .window0_select    (window0_select),
        .window0_write     (window0_write),
        .window0_address   (window0_address),
        .window0_write_data(window0_write_data),
        .window0_write_mask(window0_write_mask),
        .window0_read_data (window0_read_data),
        .window1_select    (window1_select),
        .window1_write     (window1_write),
        .window1_address   (window1_address),
        .window1_write_data(window1_write_data),
        .window1_write_mask(window1_write_mask),
        .window1_read_data (window1_read_data),
        .bcast_pixel       (bcast_pixel),
        .bcast_shift       (bcast_shift),
        .bcast_ref_load    (bcast_ref_load),
        .bcast_ref_enable  (bcast_ref_enable),
        .bcast_abs_enable  (bcast_abs_enable),
        .bcast_sad_enable  (bcast_sad_enable),
        .bcast_sad_first   (bcast_sad_first),
        .bcast_sad_shift   (bcast_sad_shift),
        .bcast_limit       (bcast_limit),
        .bcast_read_start  (bcast_read_start),
        .bcast_read_pass   (bcast_read_pass),
        .bcast_read_edges  (bcast_read_edges),
        .chain_nxt         (feed_nxt),
        .chain_tail        (feed_tail),
        .cmd_valid         (cmd_valid),
        .cmd_null          (cmd_null),
        .cmd_first         (cmd_first),
        .cmd_last          (cmd_last),
        .cmd_block         (cmd_block),
        .cmd_row_last      (cmd_row_last),
        .cmd_frame_last    (cmd_frame_last),
        .vector_sent       (vector_sent),
        .idle              (match_idle),
        .order_error       (match_order_error)
    );

    // Matching tiles
    // The chain runs from u_tile3, fed at its top, down to u_tile0. The
    // feed has no REF output because the top element takes its next REF
    // from TAIL, so u_tile3's REF input is tied to 0.
    logic [15:0]      chain_ref [5];
    logic [15:0]      chain_nxt [5];
    logic [15:0]      chain_tail [5];
    logic [3:0]       min_valid;
    logic [3:0]       min_found;
    logic [3:0][23:0] min_sad;
    logic [3:0][3:0]  min_distance;
    logic [3:0][3:0]  min_row;
    logic [3:0][3:0]  min_column;

    assign chain_ref[4] = 16'd0;
    assign chain_nxt[4] = feed_nxt;
    assign chain_tail[4] = feed_tail;
    assign scan_out[23:16] = 8'd0;

    des_tile u_tile0 (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .test_mode       (test_mode),
        .scan_en         (scan_en),
        .scan_in         (scan_in[3:0]),
        .scan_out        (scan_out[3:0]),
        .tile_index      (2'd0),
        .bcast_pixel     (bcast_pixel),
        .bcast_shift     (bcast_shift),
        .bcast_ref_load  (bcast_ref_load),
        .bcast_ref_enable(bcast_ref_enable),
        .bcast_abs_enable(bcast_abs_enable),
        .bcast_sad_enable(bcast_sad_enable),
        .bcast_sad_first (bcast_sad_first),
        .bcast_sad_shift (bcast_sad_shift),
        .bcast_limit     (bcast_limit),
        .bcast_read_start(bcast_read_start),
        .bcast_read_pass (bcast_read_pass),
        .bcast_read_edges(bcast_read_edges),
        .chain_in_ref    (chain_ref[1]),
        .chain_in_nxt    (chain_nxt[1]),
        .chain_in_tail   (chain_tail[1]),
        .chain_out_ref   (chain_ref[0]),
        .chain_out_nxt   (chain_nxt[0]),
        .chain_out_tail  (chain_tail[0]),
        .min_valid       (min_valid[0]),
        .min_found       (min_found[0]),
        .min_sad         (min_sad[0]),
        .min_distance    (min_distance[0]),
        .min_row         (min_row[0]),
        .min_column      (min_column[0])
    );

    des_tile u_tile1 (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .test_mode       (test_mode),
        .scan_en         (scan_en),
        .scan_in         (scan_in[7:4]),
        .scan_out        (scan_out[7:4]),
        .tile_index      (2'd1),
        .bcast_pixel     (bcast_pixel),
        .bcast_shift     (bcast_shift),
        .bcast_ref_load  (bcast_ref_load),
        .bcast_ref_enable(bcast_ref_enable),
        .bcast_abs_enable(bcast_abs_enable),
        .bcast_sad_enable(bcast_sad_enable),
        .bcast_sad_first (bcast_sad_first),
        .bcast_sad_shift (bcast_sad_shift),
        .bcast_limit     (bcast_limit),
        .bcast_read_start(bcast_read_start),
        .bcast_read_pass (bcast_read_pass),
        .bcast_read_edges(bcast_read_edges),
        .chain_in_ref    (chain_ref[2]),
        .chain_in_nxt    (chain_nxt[2]),
        .chain_in_tail   (chain_tail[2]),
        .chain_out_ref   (chain_ref[1]),
        .chain_out_nxt   (chain_nxt[1]),
        .chain_out_tail  (chain_tail[1]),
        .min_valid       (min_valid[1]),
        .min_found       (min_found[1]),
        .min_sad         (min_sad[1]),
        .min_distance    (min_distance[1]),
        .min_row         (min_row[1]),
        .min_column      (min_column[1])
    );

    des_tile u_tile2 (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .test_mode       (test_mode),
        .scan_en         (scan_en),
        .scan_in         (scan_in[11:8]),
        .scan_out        (scan_out[11:8]),
        .tile_index      (2'd2),
        .bcast_pixel     (bcast_pixel),
        .bcast_shift     (bcast_shift),
        .bcast_ref_load  (bcast_ref_load),
        .bcast_ref_enable(bcast_ref_enable),
        .bcast_abs_enable(bcast_abs_enable),
        .bcast_sad_enable(bcast_sad_enable),
        .bcast_sad_first (bcast_sad_first),
        .bcast_sad_shift (bcast_sad_shift),
        .bcast_limit     (bcast_limit),
        .bcast_read_start(bcast_read_start),
        .bcast_read_pass (bcast_read_pass),
        .bcast_read_edges(bcast_read_edges),
        .chain_in_ref    (chain_ref[3]),
        .chain_in_nxt    (chain_nxt[3]),
        .chain_in_tail   (chain_tail[3]),
        .chain_out_ref   (chain_ref[2]),
        .chain_out_nxt   (chain_nxt[2]),
        .chain_out_tail  (chain_tail[2]),
        .min_valid       (min_valid[2]),
        .min_found       (min_found[2]),
        .min_sad         (min_sad[2]),
        .min_distance    (min_distance[2]),
        .min_row         (min_row[2]),
        .min_column      (min_column[2])
    );

    des_tile u_tile3 (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .test_mode       (test_mode),
        .scan_en         (scan_en),
        .scan_in         (scan_in[15:12]),
        .scan_out        (scan_out[15:12]),
        .tile_index      (2'd3),
        .bcast_pixel     (bcast_pixel),
        .bcast_shift     (bcast_shift),
        .bcast_ref_load  (bcast_ref_load),
        .bcast_ref_enable(bcast_ref_enable),
        .bcast_abs_enable(bcast_abs_enable),
        .bcast_sad_enable(bcast_sad_enable),
        .bcast_sad_first (bcast_sad_first),
        .bcast_sad_shift (bcast_sad_shift),
        .bcast_limit     (bcast_limit),
        .bcast_read_start(bcast_read_start),
        .bcast_read_pass (bcast_read_pass),
        .bcast_read_edges(bcast_read_edges),
        .chain_in_ref    (chain_ref[4]),
        .chain_in_nxt    (chain_nxt[4]),
        .chain_in_tail   (chain_tail[4]),
        .chain_out_ref   (chain_ref[3]),
        .chain_out_nxt   (chain_nxt[3]),
        .chain_out_tail  (chain_tail[3]),
        .min_valid       (min_valid[3]),
        .min_found       (min_found[3]),
        .min_sad         (min_sad[3]),
        .min_distance    (min_distance[3]),
        .min_row         (min_row[3]),
        .min_column      (min_column[3])
    );

    // Minimum merge and vectors
    logic        vec_valid;
    logic        vec_ready;
    logic [11:0] vec_block;
    logic        vec_row_last;
    logic        vec_frame_last;
    logic [15:0] vec_data;

    min_merge u_min_merge (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .test_mode     (test_mode),
        .restart       (restart),
        .cmd_valid     (cmd_valid),
        .cmd_null      (cmd_null),
        .cmd_first     (cmd_first),
        .cmd_last      (cmd_last),
        .cmd_block     (cmd_block),
        .cmd_row_last  (cmd_row_last),
        .cmd_frame_last(cmd_frame_last),
        .min_valid     (min_valid),
        .min_found     (min_found),
        .min_sad       (min_sad),
        .min_distance  (min_distance),
        .min_row       (min_row),
        .min_column    (min_column),
        .vec_valid     (vec_valid),
        .vec_ready     (vec_ready),
        .vec_block     (vec_block),
        .vec_row_last  (vec_row_last),
        .vec_frame_last(vec_frame_last),
        .vec_data      (vec_data),
        .vector_sent   (vector_sent),
        .idle          (merge_idle)
    );

    logic        vector0_select;
    logic        vector0_write;
    logic [7:0]  vector0_address;
    logic [63:0] vector0_write_data;
    logic [63:0] vector0_write_mask;
    logic [63:0] vector0_read_data;
    logic        vector1_select;
    logic        vector1_write;
    logic [7:0]  vector1_address;
    logic [63:0] vector1_write_data;
    logic [63:0] vector1_write_mask;
    logic [63:0] vector1_read_data;
    logic        vector2_select;
    logic        vector2_write;
    logic [7:0]  vector2_address;
    logic [63:0] vector2_write_data;
    logic [63:0] vector2_write_mask;
    logic [63:0] vector2_read_data;
    logic        vector3_select;
    logic        vector3_write;
    logic [7:0]  vector3_address;
    logic [63:0] vector3_write_data;
    logic [63:0] vector3_write_mask;
    logic [63:0] vector3_read_data;
    logic         row_complete;
    logic         row_complete_last;
    logic         row_released;
    logic [3:0]   smooth_read_select;
    logic [31:0]  smooth_read_address;
    logic [255:0] smooth_read_data;

    vector_store u_vector_store (
        .clk                (clk),
        .rst_n              (core_rst_n),
        .restart            (restart),
        .idle               (store_idle),
        .vec_valid          (vec_valid),
        .vec_ready          (vec_ready),
        .vec_data           (vec_data),
        .vec_row_last       (vec_row_last),
        .vec_frame_last     (vec_frame_last),
        .row_complete       (row_complete),
        .row_complete_last  (row_complete_last),
        .row_released       (row_released),
        .smooth_read_select (smooth_read_select),
        .smooth_read_address(smooth_read_address),
        .smooth_read_data   (smooth_read_data),
        .vector0_select     (vector0_select),
        .vector0_write      (vector0_write),
        .vector0_address    (vector0_address),
        .vector0_write_data (vector0_write_data),
        .vector0_write_mask (vector0_write_mask),
        .vector0_read_data  (vector0_read_data),
        .vector1_select     (vector1_select),
        .vector1_write      (vector1_write),
        .vector1_address    (vector1_address),
        .vector1_write_data (vector1_write_data),
        .vector1_write_mask (vector1_write_mask),
        .vector1_read_data  (vector1_read_data),
        .vector2_select     (vector2_select),
        .vector2_write      (vector2_write),
        .vector2_address    (vector2_address),
        .vector2_write_data (vector2_write_data),
        .vector2_write_mask (vector2_write_mask),
        .vector2_read_data  (vector2_read_data),
        .vector3_select     (vector3_select),
        .vector3_write      (vector3_write),
        .vector3_address    (vector3_address),
        .vector3_write_data (vector3_write_data),
        .vector3_write_mask (vector3_write_mask),
        .vector3_read_data  (vector3_read_data)
    );

    vector_smooth u_vector_smooth (
        .clk                (clk),
        .rst_n              (core_rst_n),
        .test_mode          (test_mode),
        .restart            (restart),
        .vector_raw         (vector_raw),
        .vector_zero        (vector_zero),
        .width_regions      (width_regions),
        .idle               (smooth_idle),
        .row_complete       (row_complete),
        .row_complete_last  (row_complete_last),
        .row_released       (row_released),
        .smooth_read_select (smooth_read_select),
        .smooth_read_address(smooth_read_address),
        .smooth_read_data   (smooth_read_data),
        .row_valid          (row_valid),
        .row_ready          (row_ready),
        .row_data           (row_data),
        .row_last           (row_last),
        .row_sof            (row_sof)
    );

    // Subtraction and the weight loop
    logic        region_table_select;
    logic        region_table_write;
    logic [7:0]  region_table_address;
    logic [31:0] region_table_write_data;
    logic [31:0] region_table_write_mask;
    logic [31:0] region_table_read_data;

    subtract u_subtract (
        .clk                    (clk),
        .rst_n                  (core_rst_n),
        .test_mode              (test_mode),
        .enable                 (enable),
        .restart                (restart),
        .weight_hold            (weight_hold),
        .width_regions          (width_regions),
        .height_regions         (height_regions),
        .idle                   (subtract_idle),
        .order_error            (subtract_order_error),
        .pair_valid             (pair_valid),
        .pair_ready             (pair_ready),
        .pair_data              (pair_data),
        .pair_last              (pair_last),
        .pair_sof               (pair_sof),
        .pair_pad               (pair_pad),
        .res_valid              (res_valid),
        .res_ready              (res_ready),
        .res_data               (res_data),
        .res_last               (res_last),
        .res_sof                (res_sof),
        .tbl_req                (region_tbl_req),
        .tbl_write              (tbl_write),
        .tbl_addr               (tbl_addr),
        .tbl_wdata              (tbl_wdata),
        .tbl_wstrb              (tbl_wstrb),
        .tbl_ack                (region_tbl_ack),
        .tbl_rdata              (region_tbl_rdata),
        .region_table_select    (region_table_select),
        .region_table_write     (region_table_write),
        .region_table_address   (region_table_address),
        .region_table_write_data(region_table_write_data),
        .region_table_write_mask(region_table_write_mask),
        .region_table_read_data (region_table_read_data)
    );

    // Memories
    sram_256x32 u_log_table (
        .clk       (clk),
        .select    (log_table_select),
        .write     (log_table_write),
        .address   (log_table_address),
        .write_data(log_table_write_data),
        .write_mask(log_table_write_mask),
        .read_data (log_table_read_data)
    );

    sram_256x32 u_region_table (
        .clk       (clk),
        .select    (region_table_select),
        .write     (region_table_write),
        .address   (region_table_address),
        .write_data(region_table_write_data),
        .write_mask(region_table_write_mask),
        .read_data (region_table_read_data)
    );

    sram_64x64 u_block0 (
        .clk       (clk),
        .select    (block0_select),
        .write     (block0_write),
        .address   (block0_address),
        .write_data(block0_write_data),
        .write_mask(block0_write_mask),
        .read_data (block0_read_data)
    );

    sram_64x64 u_block1 (
        .clk       (clk),
        .select    (block1_select),
        .write     (block1_write),
        .address   (block1_address),
        .write_data(block1_write_data),
        .write_mask(block1_write_mask),
        .read_data (block1_read_data)
    );

    sram_256x64 u_window0 (
        .clk       (clk),
        .select    (window0_select),
        .write     (window0_write),
        .address   (window0_address),
        .write_data(window0_write_data),
        .write_mask(window0_write_mask),
        .read_data (window0_read_data)
    );

    sram_256x64 u_window1 (
        .clk       (clk),
        .select    (window1_select),
        .write     (window1_write),
        .address   (window1_address),
        .write_data(window1_write_data),
        .write_mask(window1_write_mask),
        .read_data (window1_read_data)
    );

    sram_256x64 u_vector0 (
        .clk       (clk),
        .select    (vector0_select),
        .write     (vector0_write),
        .address   (vector0_address),
        .write_data(vector0_write_data),
        .write_mask(vector0_write_mask),
        .read_data (vector0_read_data)
    );

    sram_256x64 u_vector1 (
        .clk       (clk),
        .select    (vector1_select),
        .write     (vector1_write),
        .address   (vector1_address),
        .write_data(vector1_write_data),
        .write_mask(vector1_write_mask),
        .read_data (vector1_read_data)
    );

    sram_256x64 u_vector2 (
        .clk       (clk),
        .select    (vector2_select),
        .write     (vector2_write),
        .address   (vector2_address),
        .write_data(vector2_write_data),
        .write_mask(vector2_write_mask),
        .read_data (vector2_read_data)
    );

    sram_256x64 u_vector3 (
        .clk       (clk),
        .select    (vector3_select),
        .write     (vector3_write),
        .address   (vector3_address),
        .write_data(vector3_write_data),
        .write_mask(vector3_write_mask),
        .read_data (vector3_read_data)
    );

endmodule
