// ============================================================================
// tdu_top.sv  Balistes-TDU top level
// ============================================================================

module tdu_top
  import tdu_pkg::*;
(
  // Clocks and resets
  input  logic                                clk,
  input  logic                                cfg_clk_en,
  input  logic                                rst_n,
  input  logic                                cfg_rst_n,

  // Request lanes
  input  logic [NUM_LANES-1:0]                req_valid,
  output logic [NUM_LANES-1:0]                req_ready,
  input  logic [NUM_LANES*REQ_TAG_BITS-1:0]   req_tag,
  input  logic [NUM_LANES*DESC_BITS-1:0]      req_desc,
  input  logic [NUM_LANES*COORD_BITS-1:0]     req_block_x,
  input  logic [NUM_LANES*COORD_BITS-1:0]     req_block_y,
  input  logic [NUM_LANES*TEXEL_BITS-1:0]     req_texel_x,
  input  logic [NUM_LANES*TEXEL_BITS-1:0]     req_texel_y,

  // Texel lanes
  output logic [NUM_LANES-1:0]                tex_valid,
  output logic [NUM_LANES*REQ_TAG_BITS-1:0]   tex_tag,
  output logic [NUM_LANES*QUAD_BITS-1:0]      tex_data,
  output logic [NUM_LANES-1:0]                tex_error,

  // AXI4 read master
  output logic                                m_axi_arvalid,
  input  logic                                m_axi_arready,
  output logic [ADDR_BITS-1:0]                m_axi_araddr,
  output logic [SLICE_BITS-1:0]               m_axi_arid,
  output logic [7:0]                          m_axi_arlen,
  output logic [2:0]                          m_axi_arsize,
  output logic [1:0]                          m_axi_arburst,
  output logic [3:0]                          m_axi_arcache,
  output logic [2:0]                          m_axi_arprot,
  input  logic                                m_axi_rvalid,
  output logic                                m_axi_rready,
  input  logic [BLOCK_BITS-1:0]               m_axi_rdata,
  input  logic [SLICE_BITS-1:0]               m_axi_rid,
  input  logic [1:0]                          m_axi_rresp,
  input  logic                                m_axi_rlast,

  // AXI4-Lite slave
  input  logic                                s_axil_awvalid,
  output logic                                s_axil_awready,
  input  logic [11:0]                         s_axil_awaddr,
  input  logic [2:0]                          s_axil_awprot,
  input  logic                                s_axil_wvalid,
  output logic                                s_axil_wready,
  input  logic [31:0]                         s_axil_wdata,
  input  logic [3:0]                          s_axil_wstrb,
  output logic                                s_axil_bvalid,
  input  logic                                s_axil_bready,
  output logic [1:0]                          s_axil_bresp,
  input  logic                                s_axil_arvalid,
  output logic                                s_axil_arready,
  input  logic [11:0]                         s_axil_araddr,
  input  logic [2:0]                          s_axil_arprot,
  output logic                                s_axil_rvalid,
  input  logic                                s_axil_rready,
  output logic [31:0]                         s_axil_rdata,
  output logic [1:0]                          s_axil_rresp,

  // Scan and test
  input  logic                                test_mode,
  input  logic                                scan_en,
  input  logic [4*NUM_SLICES+3:0]             scan_in,
  output logic [4*NUM_SLICES+3:0]             scan_out
);

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic                    lite_clk;
  logic                    request_port_enable;
  logic                    memory_port_enable;
  logic                    texel_port_enable;
  logic                    core_rst_n;
  logic [NUM_SLICES/2-1:0] row_rst_n;
  logic                    lite_port_enable;
  logic                    lite_rst_n;
  logic                    config_in_reset;

  tdu_clk_rst u_clk_rst (
    .clk                 (clk),
    .cfg_clk_en          (cfg_clk_en),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .rst_n               (rst_n),
    .cfg_rst_n           (cfg_rst_n),
    .lite_clk            (lite_clk),
    .request_port_enable (request_port_enable),
    .memory_port_enable  (memory_port_enable),
    .texel_port_enable   (texel_port_enable),
    .core_rst_n          (core_rst_n),
    .row_rst_n           (row_rst_n),
    .lite_port_enable    (lite_port_enable),
    .lite_rst_n          (lite_rst_n),
    .config_in_reset     (config_in_reset)
  );

  // ==========================================================================
  // Request lanes
  // ==========================================================================

  logic                                    accept_enable;
  logic [NUM_LANES-1:0]                    lane_ready;
  logic [NUM_LANES-1:0]                    lane_accepted;
  logic [NUM_LANES-1:0]                    head_valid;
  logic [NUM_LANES-1:0][SLICE_BITS-1:0]    head_slice;
  logic [NUM_LANES-1:0][REQ_TAG_BITS-1:0]  head_tag;
  logic [NUM_LANES-1:0][DESC_BITS-1:0]     head_desc;
  logic [NUM_LANES-1:0][COORD_BITS-1:0]    head_block_x;
  logic [NUM_LANES-1:0][COORD_BITS-1:0]    head_block_y;
  logic [NUM_LANES-1:0][TEXEL_BITS-1:0]    head_texel_x;
  logic [NUM_LANES-1:0][TEXEL_BITS-1:0]    head_texel_y;
  logic [NUM_LANES-1:0]                    head_take;

  for (genvar l = 0; l < NUM_LANES; l++) begin : g_lane
    tdu_req_lane u_lane (
      .clk           (clk),
      .rst_n         (core_rst_n),
      .accept_enable (accept_enable),
      .req_valid     (req_valid[l]),
      .req_ready     (lane_ready[l]),
      .req_tag       (req_tag[REQ_TAG_BITS*l +: REQ_TAG_BITS]),
      .req_desc      (req_desc[DESC_BITS*l +: DESC_BITS]),
      .req_block_x   (req_block_x[COORD_BITS*l +: COORD_BITS]),
      .req_block_y   (req_block_y[COORD_BITS*l +: COORD_BITS]),
      .req_texel_x   (req_texel_x[TEXEL_BITS*l +: TEXEL_BITS]),
      .req_texel_y   (req_texel_y[TEXEL_BITS*l +: TEXEL_BITS]),
      .accepted      (lane_accepted[l]),
      .head_valid    (head_valid[l]),
      .head_slice    (head_slice[l]),
      .head_tag      (head_tag[l]),
      .head_desc     (head_desc[l]),
      .head_block_x  (head_block_x[l]),
      .head_block_y  (head_block_y[l]),
      .head_texel_x  (head_texel_x[l]),
      .head_texel_y  (head_texel_y[l]),
      .head_take     (head_take[l])
    );
  end

  // Handshake outputs fall as soon as the reset is asserted
  assign req_ready = lane_ready & {NUM_LANES{request_port_enable}};

  // ==========================================================================
  // Request distributor
  // ==========================================================================

  logic [NUM_SLICES-1:0]                   slice_req_valid;
  logic [NUM_SLICES-1:0][LANE_BITS-1:0]    slice_req_lane;
  logic [NUM_SLICES-1:0][REQ_TAG_BITS-1:0] slice_req_tag;
  logic [NUM_SLICES-1:0][DESC_BITS-1:0]    slice_req_desc;
  logic [NUM_SLICES-1:0][COORD_BITS-1:0]   slice_req_block_x;
  logic [NUM_SLICES-1:0][COORD_BITS-1:0]   slice_req_block_y;
  logic [NUM_SLICES-1:0][TEXEL_BITS-1:0]   slice_req_texel_x;
  logic [NUM_SLICES-1:0][TEXEL_BITS-1:0]   slice_req_texel_y;
  logic [NUM_SLICES-1:0]                   slice_req_credit;

  tdu_req_dist u_req_dist (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .head_valid        (head_valid),
    .head_slice        (head_slice),
    .head_tag          (head_tag),
    .head_desc         (head_desc),
    .head_block_x      (head_block_x),
    .head_block_y      (head_block_y),
    .head_texel_x      (head_texel_x),
    .head_texel_y      (head_texel_y),
    .head_take         (head_take),
    .slice_req_valid   (slice_req_valid),
    .slice_req_lane    (slice_req_lane),
    .slice_req_tag     (slice_req_tag),
    .slice_req_desc    (slice_req_desc),
    .slice_req_block_x (slice_req_block_x),
    .slice_req_block_y (slice_req_block_y),
    .slice_req_texel_x (slice_req_texel_x),
    .slice_req_texel_y (slice_req_texel_y),
    .slice_req_credit  (slice_req_credit)
  );

  // ==========================================================================
  // Register file
  // ==========================================================================

  logic                                 cfg_aw_ready;
  logic                                 cfg_w_ready;
  logic                                 cfg_b_valid;
  logic                                 cfg_ar_ready;
  logic                                 cfg_r_valid;
  logic [NUM_DESC-1:0]                  desc_enable;
  logic [NUM_DESC-1:0][BASE_BITS-1:0]   desc_base;
  logic [NUM_DESC-1:0][PITCH_BITS-1:0]  desc_pitch;
  logic                                 inval_request;
  logic                                 inval_done;
  logic                                 axi_error_event;
  logic [1:0]                           axi_error_resp;
  logic [SLICE_BITS-1:0]                axi_error_id;
  logic                                 disabled_miss_event;

  tdu_cfg_regs u_cfg_regs (
    .lite_clk            (lite_clk),
    .lite_rst_n          (lite_rst_n),
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .lite_clk_enable     (cfg_clk_en),
    .scan_en             (scan_en),
    .aw_valid            (s_axil_awvalid),
    .aw_ready            (cfg_aw_ready),
    .aw_addr             (s_axil_awaddr),
    .w_valid             (s_axil_wvalid),
    .w_ready             (cfg_w_ready),
    .w_data              (s_axil_wdata),
    .w_strb              (s_axil_wstrb),
    .b_valid             (cfg_b_valid),
    .b_ready             (s_axil_bready),
    .b_resp              (s_axil_bresp),
    .ar_valid            (s_axil_arvalid),
    .ar_ready            (cfg_ar_ready),
    .ar_addr             (s_axil_araddr),
    .r_valid             (cfg_r_valid),
    .r_ready             (s_axil_rready),
    .r_data              (s_axil_rdata),
    .r_resp              (s_axil_rresp),
    .desc_enable         (desc_enable),
    .desc_base           (desc_base),
    .desc_pitch          (desc_pitch),
    .inval_request       (inval_request),
    .inval_done          (inval_done),
    .axi_error_event     (axi_error_event),
    .axi_error_resp      (axi_error_resp),
    .axi_error_id        (axi_error_id),
    .disabled_miss_event (disabled_miss_event)
  );

  assign s_axil_awready = cfg_aw_ready & lite_port_enable;
  assign s_axil_wready  = cfg_w_ready & lite_port_enable;
  assign s_axil_bvalid  = cfg_b_valid & lite_port_enable;
  assign s_axil_arready = cfg_ar_ready & lite_port_enable;
  assign s_axil_rvalid  = cfg_r_valid & lite_port_enable;

  // ==========================================================================
  // Fetch generator
  // ==========================================================================

  logic                                    fetch_disable;
  logic [NUM_SLICES-1:0]                   miss_valid;
  logic [NUM_SLICES-1:0][DESC_BITS-1:0]    miss_desc;
  logic [NUM_SLICES-1:0][COORD_BITS-1:0]   miss_block_x;
  logic [NUM_SLICES-1:0][COORD_BITS-1:0]   miss_block_y;
  logic [NUM_SLICES-1:0]                   miss_credit;
  logic [NUM_SLICES-1:0]                   fill_valid;
  logic [NUM_SLICES-1:0]                   fill_error;
  logic [BLOCK_BITS-1:0]                   fill_data;
  logic [NUM_SLICES-1:0]                   fill_credit;
  logic                                    fetch_ar_valid;
  logic                                    fetch_r_ready;

  tdu_fetch u_fetch (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .fetch_disable       (fetch_disable),
    .desc_enable         (desc_enable),
    .desc_base           (desc_base),
    .desc_pitch          (desc_pitch),
    .miss_valid          (miss_valid),
    .miss_desc           (miss_desc),
    .miss_block_x        (miss_block_x),
    .miss_block_y        (miss_block_y),
    .miss_credit         (miss_credit),
    .fill_valid          (fill_valid),
    .fill_error          (fill_error),
    .fill_data           (fill_data),
    .fill_credit         (fill_credit),
    .ar_valid            (fetch_ar_valid),
    .ar_ready            (m_axi_arready),
    .ar_addr             (m_axi_araddr),
    .ar_id               (m_axi_arid),
    .r_valid             (m_axi_rvalid),
    .r_ready             (fetch_r_ready),
    .r_data              (m_axi_rdata),
    .r_id                (m_axi_rid),
    .r_resp              (m_axi_rresp),
    .axi_error_event     (axi_error_event),
    .axi_error_resp      (axi_error_resp),
    .axi_error_id        (axi_error_id),
    .disabled_miss_event (disabled_miss_event)
  );

  assign m_axi_arvalid = fetch_ar_valid & memory_port_enable;
  assign m_axi_rready  = fetch_r_ready & memory_port_enable;
  assign m_axi_arlen   = 8'd0;
  assign m_axi_arsize  = 3'd4;
  assign m_axi_arburst = 2'd1;
  assign m_axi_arcache = 4'd2;
  assign m_axi_arprot  = 3'd0;

  // ==========================================================================
  // Response crossbar
  // ==========================================================================

  logic [NUM_SLICES-1:0]                   resp_valid;
  logic [NUM_SLICES-1:0][LANE_BITS-1:0]    resp_lane;
  logic [NUM_SLICES-1:0][REQ_TAG_BITS-1:0] resp_tag;
  logic [NUM_SLICES-1:0]                   resp_error;
  logic [NUM_SLICES-1:0][QUAD_BITS-1:0]    resp_data;
  logic [NUM_SLICES-1:0]                   resp_credit;
  logic [NUM_LANES-1:0]                    lane_answered;

  tdu_resp_xbar u_resp_xbar (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .resp_valid  (resp_valid),
    .resp_lane   (resp_lane),
    .resp_tag    (resp_tag),
    .resp_error  (resp_error),
    .resp_data   (resp_data),
    .resp_credit (resp_credit),
    .tex_valid   (lane_answered),
    .tex_tag     (tex_tag),
    .tex_data    (tex_data),
    .tex_error   (tex_error)
  );

  assign tex_valid = lane_answered & {NUM_LANES{texel_port_enable}};

  // ==========================================================================
  // Control
  // ==========================================================================

  logic                  inval_start;
  logic [NUM_SLICES-1:0] slice_idle;

  tdu_ctrl u_ctrl (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .lane_accepted   (lane_accepted),
    .lane_answered   (lane_answered),
    .accept_enable   (accept_enable),
    .slice_idle      (slice_idle),
    .inval_start     (inval_start),
    .inval_request   (inval_request),
    .config_in_reset (config_in_reset),
    .inval_done      (inval_done),
    .fetch_disable   (fetch_disable)
  );

  // ==========================================================================
  // Slices
  // ==========================================================================

  // Scan chains are stitched in the layout, so scan_out stays open here
  logic [NUM_SLICES-1:0][3:0] slice_scan_out;

  assign scan_out = '0;

  tdu_slice u_slice_0 (
    .clk          (clk),
    .rst_n        (row_rst_n[0]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[3:0]),
    .scan_out     (slice_scan_out[0]),
    .req_valid    (slice_req_valid[0]),
    .req_lane     (slice_req_lane[0]),
    .req_tag      (slice_req_tag[0]),
    .req_desc     (slice_req_desc[0]),
    .req_block_x  (slice_req_block_x[0]),
    .req_block_y  (slice_req_block_y[0]),
    .req_texel_x  (slice_req_texel_x[0]),
    .req_texel_y  (slice_req_texel_y[0]),
    .req_credit   (slice_req_credit[0]),
    .miss_valid   (miss_valid[0]),
    .miss_desc    (miss_desc[0]),
    .miss_block_x (miss_block_x[0]),
    .miss_block_y (miss_block_y[0]),
    .miss_credit  (miss_credit[0]),
    .fill_valid   (fill_valid[0]),
    .fill_error   (fill_error[0]),
    .fill_data    (fill_data),
    .fill_credit  (fill_credit[0]),
    .resp_valid   (resp_valid[0]),
    .resp_lane    (resp_lane[0]),
    .resp_tag     (resp_tag[0]),
    .resp_error   (resp_error[0]),
    .resp_data    (resp_data[0]),
    .resp_credit  (resp_credit[0]),
    .inval_start  (inval_start),
    .idle         (slice_idle[0])
  );

  tdu_slice u_slice_1 (
    .clk          (clk),
    .rst_n        (row_rst_n[0]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[7:4]),
    .scan_out     (slice_scan_out[1]),
    .req_valid    (slice_req_valid[1]),
    .req_lane     (slice_req_lane[1]),
    .req_tag      (slice_req_tag[1]),
    .req_desc     (slice_req_desc[1]),
    .req_block_x  (slice_req_block_x[1]),
    .req_block_y  (slice_req_block_y[1]),
    .req_texel_x  (slice_req_texel_x[1]),
    .req_texel_y  (slice_req_texel_y[1]),
    .req_credit   (slice_req_credit[1]),
    .miss_valid   (miss_valid[1]),
    .miss_desc    (miss_desc[1]),
    .miss_block_x (miss_block_x[1]),
    .miss_block_y (miss_block_y[1]),
    .miss_credit  (miss_credit[1]),
    .fill_valid   (fill_valid[1]),
    .fill_error   (fill_error[1]),
    .fill_data    (fill_data),
    .fill_credit  (fill_credit[1]),
    .resp_valid   (resp_valid[1]),
    .resp_lane    (resp_lane[1]),
    .resp_tag     (resp_tag[1]),
    .resp_error   (resp_error[1]),
    .resp_data    (resp_data[1]),
    .resp_credit  (resp_credit[1]),
    .inval_start  (inval_start),
    .idle         (slice_idle[1])
  );

  tdu_slice u_slice_2 (
    .clk          (clk),
    .rst_n        (row_rst_n[1]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[11:8]),
    .scan_out     (slice_scan_out[2]),
    .req_valid    (slice_req_valid[2]),
    .req_lane     (slice_req_lane[2]),
    .req_tag      (slice_req_tag[2]),
    .req_desc     (slice_req_desc[2]),
    .req_block_x  (slice_req_block_x[2]),
    .req_block_y  (slice_req_block_y[2]),
    .req_texel_x  (slice_req_texel_x[2]),
    .req_texel_y  (slice_req_texel_y[2]),
    .req_credit   (slice_req_credit[2]),
    .miss_valid   (miss_valid[2]),
    .miss_desc    (miss_desc[2]),
    .miss_block_x (miss_block_x[2]),
    .miss_block_y (miss_block_y[2]),
    .miss_credit  (miss_credit[2]),
    .fill_valid   (fill_valid[2]),
    .fill_error   (fill_error[2]),
    .fill_data    (fill_data),
    .fill_credit  (fill_credit[2]),
    .resp_valid   (resp_valid[2]),
    .resp_lane    (resp_lane[2]),
    .resp_tag     (resp_tag[2]),
    .resp_error   (resp_error[2]),
    .resp_data    (resp_data[2]),
    .resp_credit  (resp_credit[2]),
    .inval_start  (inval_start),
    .idle         (slice_idle[2])
  );

  tdu_slice u_slice_3 (
    .clk          (clk),
    .rst_n        (row_rst_n[1]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[15:12]),
    .scan_out     (slice_scan_out[3]),
    .req_valid    (slice_req_valid[3]),
    .req_lane     (slice_req_lane[3]),
    .req_tag      (slice_req_tag[3]),
    .req_desc     (slice_req_desc[3]),
    .req_block_x  (slice_req_block_x[3]),
    .req_block_y  (slice_req_block_y[3]),
    .req_texel_x  (slice_req_texel_x[3]),
    .req_texel_y  (slice_req_texel_y[3]),
    .req_credit   (slice_req_credit[3]),
    .miss_valid   (miss_valid[3]),
    .miss_desc    (miss_desc[3]),
    .miss_block_x (miss_block_x[3]),
    .miss_block_y (miss_block_y[3]),
    .miss_credit  (miss_credit[3]),
    .fill_valid   (fill_valid[3]),
    .fill_error   (fill_error[3]),
    .fill_data    (fill_data),
    .fill_credit  (fill_credit[3]),
    .resp_valid   (resp_valid[3]),
    .resp_lane    (resp_lane[3]),
    .resp_tag     (resp_tag[3]),
    .resp_error   (resp_error[3]),
    .resp_data    (resp_data[3]),
    .resp_credit  (resp_credit[3]),
    .inval_start  (inval_start),
    .idle         (slice_idle[3])
  );

  tdu_slice u_slice_4 (
    .clk          (clk),
    .rst_n        (row_rst_n[2]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[19:16]),
    .scan_out     (slice_scan_out[4]),
    .req_valid    (slice_req_valid[4]),
    .req_lane     (slice_req_lane[4]),
    .req_tag      (slice_req_tag[4]),
    .req_desc     (slice_req_desc[4]),
    .req_block_x  (slice_req_block_x[4]),
    .req_block_y  (slice_req_block_y[4]),
    .req_texel_x  (slice_req_texel_x[4]),
    .req_texel_y  (slice_req_texel_y[4]),
    .req_credit   (slice_req_credit[4]),
    .miss_valid   (miss_valid[4]),
    .miss_desc    (miss_desc[4]),
    .miss_block_x (miss_block_x[4]),
    .miss_block_y (miss_block_y[4]),
    .miss_credit  (miss_credit[4]),
    .fill_valid   (fill_valid[4]),
    .fill_error   (fill_error[4]),
    .fill_data    (fill_data),
    .fill_credit  (fill_credit[4]),
    .resp_valid   (resp_valid[4]),
    .resp_lane    (resp_lane[4]),
    .resp_tag     (resp_tag[4]),
    .resp_error   (resp_error[4]),
    .resp_data    (resp_data[4]),
    .resp_credit  (resp_credit[4]),
    .inval_start  (inval_start),
    .idle         (slice_idle[4])
  );

  tdu_slice u_slice_5 (
    .clk          (clk),
    .rst_n        (row_rst_n[2]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[23:20]),
    .scan_out     (slice_scan_out[5]),
    .req_valid    (slice_req_valid[5]),
    .req_lane     (slice_req_lane[5]),
    .req_tag      (slice_req_tag[5]),
    .req_desc     (slice_req_desc[5]),
    .req_block_x  (slice_req_block_x[5]),
    .req_block_y  (slice_req_block_y[5]),
    .req_texel_x  (slice_req_texel_x[5]),
    .req_texel_y  (slice_req_texel_y[5]),
    .req_credit   (slice_req_credit[5]),
    .miss_valid   (miss_valid[5]),
    .miss_desc    (miss_desc[5]),
    .miss_block_x (miss_block_x[5]),
    .miss_block_y (miss_block_y[5]),
    .miss_credit  (miss_credit[5]),
    .fill_valid   (fill_valid[5]),
    .fill_error   (fill_error[5]),
    .fill_data    (fill_data),
    .fill_credit  (fill_credit[5]),
    .resp_valid   (resp_valid[5]),
    .resp_lane    (resp_lane[5]),
    .resp_tag     (resp_tag[5]),
    .resp_error   (resp_error[5]),
    .resp_data    (resp_data[5]),
    .resp_credit  (resp_credit[5]),
    .inval_start  (inval_start),
    .idle         (slice_idle[5])
  );

  tdu_slice u_slice_6 (
    .clk          (clk),
    .rst_n        (row_rst_n[3]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[27:24]),
    .scan_out     (slice_scan_out[6]),
    .req_valid    (slice_req_valid[6]),
    .req_lane     (slice_req_lane[6]),
    .req_tag      (slice_req_tag[6]),
    .req_desc     (slice_req_desc[6]),
    .req_block_x  (slice_req_block_x[6]),
    .req_block_y  (slice_req_block_y[6]),
    .req_texel_x  (slice_req_texel_x[6]),
    .req_texel_y  (slice_req_texel_y[6]),
    .req_credit   (slice_req_credit[6]),
    .miss_valid   (miss_valid[6]),
    .miss_desc    (miss_desc[6]),
    .miss_block_x (miss_block_x[6]),
    .miss_block_y (miss_block_y[6]),
    .miss_credit  (miss_credit[6]),
    .fill_valid   (fill_valid[6]),
    .fill_error   (fill_error[6]),
    .fill_data    (fill_data),
    .fill_credit  (fill_credit[6]),
    .resp_valid   (resp_valid[6]),
    .resp_lane    (resp_lane[6]),
    .resp_tag     (resp_tag[6]),
    .resp_error   (resp_error[6]),
    .resp_data    (resp_data[6]),
    .resp_credit  (resp_credit[6]),
    .inval_start  (inval_start),
    .idle         (slice_idle[6])
  );

  tdu_slice u_slice_7 (
    .clk          (clk),
    .rst_n        (row_rst_n[3]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[31:28]),
    .scan_out     (slice_scan_out[7]),
    .req_valid    (slice_req_valid[7]),
    .req_lane     (slice_req_lane[7]),
    .req_tag      (slice_req_tag[7]),
    .req_desc     (slice_req_desc[7]),
    .req_block_x  (slice_req_block_x[7]),
    .req_block_y  (slice_req_block_y[7]),
    .req_texel_x  (slice_req_texel_x[7]),
    .req_texel_y  (slice_req_texel_y[7]),
    .req_credit   (slice_req_credit[7]),
    .miss_valid   (miss_valid[7]),
    .miss_desc    (miss_desc[7]),
    .miss_block_x (miss_block_x[7]),
    .miss_block_y (miss_block_y[7]),
    .miss_credit  (miss_credit[7]),
    .fill_valid   (fill_valid[7]),
    .fill_error   (fill_error[7]),
    .fill_data    (fill_data),
    .fill_credit  (fill_credit[7]),
    .resp_valid   (resp_valid[7]),
    .resp_lane    (resp_lane[7]),
    .resp_tag     (resp_tag[7]),
    .resp_error   (resp_error[7]),
    .resp_data    (resp_data[7]),
    .resp_credit  (resp_credit[7]),
    .inval_start  (inval_start),
    .idle         (slice_idle[7])
  );

endmodule
