// ============================================================================
// tb_scan_top.sv  Scan shift of the stitched top netlist
// ============================================================================

`timescale 1ns/1ps

module tb_scan_top;

  localparam real PERIOD = 10.0;
  localparam int  CHAINS = 36;

  // --------------------------------------------------------------------------
  // Mode shift
  // --------------------------------------------------------------------------
  // The lite clock enable is held low, so the lite registers shift only when
  // scan_en opens their clock gate.
  logic clk        = 1'b0;
  logic scan_en    = 1'b1;
  logic test_mode  = 1'b1;
  logic cfg_clk_en = 1'b0;

  always #(PERIOD / 2) clk = ~clk;

  // Functional inputs stay unknown, because a shift must not depend on them
  logic         rst_n          = 1'bx;
  logic         cfg_rst_n      = 1'bx;
  logic [3:0]   req_valid      = 'x;
  logic [31:0]  req_tag        = 'x;
  logic [11:0]  req_desc       = 'x;
  logic [43:0]  req_block_x    = 'x;
  logic [43:0]  req_block_y    = 'x;
  logic [7:0]   req_texel_x    = 'x;
  logic [7:0]   req_texel_y    = 'x;
  logic         m_axi_arready  = 1'bx;
  logic         m_axi_rvalid   = 1'bx;
  logic [127:0] m_axi_rdata    = 'x;
  logic [2:0]   m_axi_rid      = 'x;
  logic [1:0]   m_axi_rresp    = 'x;
  logic         m_axi_rlast    = 1'bx;
  logic         s_axil_awvalid = 1'bx;
  logic [11:0]  s_axil_awaddr  = 'x;
  logic [2:0]   s_axil_awprot  = 'x;
  logic         s_axil_wvalid  = 1'bx;
  logic [31:0]  s_axil_wdata   = 'x;
  logic [3:0]   s_axil_wstrb   = 'x;
  logic         s_axil_bready  = 1'bx;
  logic         s_axil_arvalid = 1'bx;
  logic [11:0]  s_axil_araddr  = 'x;
  logic [2:0]   s_axil_arprot  = 'x;
  logic         s_axil_rready  = 1'bx;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  tdu_top u_dut (
    .clk            (clk),
    .cfg_clk_en     (cfg_clk_en),
    .rst_n          (rst_n),
    .cfg_rst_n      (cfg_rst_n),
    .req_valid      (req_valid),
    .req_ready      (),
    .req_tag        (req_tag),
    .req_desc       (req_desc),
    .req_block_x    (req_block_x),
    .req_block_y    (req_block_y),
    .req_texel_x    (req_texel_x),
    .req_texel_y    (req_texel_y),
    .tex_valid      (),
    .tex_tag        (),
    .tex_data       (),
    .tex_error      (),
    .m_axi_arvalid  (),
    .m_axi_arready  (m_axi_arready),
    .m_axi_araddr   (),
    .m_axi_arid     (),
    .m_axi_arlen    (),
    .m_axi_arsize   (),
    .m_axi_arburst  (),
    .m_axi_arcache  (),
    .m_axi_arprot   (),
    .m_axi_rvalid   (m_axi_rvalid),
    .m_axi_rready   (),
    .m_axi_rdata    (m_axi_rdata),
    .m_axi_rid      (m_axi_rid),
    .m_axi_rresp    (m_axi_rresp),
    .m_axi_rlast    (m_axi_rlast),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awprot  (s_axil_awprot),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_bvalid  (),
    .s_axil_bready  (s_axil_bready),
    .s_axil_bresp   (),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arprot  (s_axil_arprot),
    .s_axil_rvalid  (),
    .s_axil_rready  (s_axil_rready),
    .s_axil_rdata   (),
    .s_axil_rresp   (),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  scan_shifter #(.CHAINS(CHAINS)) u_shifter (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // The flow's multicycle on scan_en holds only at scan pace
  scan_enable_pace u_scan_enable_pace (
    .clk     (clk),
    .scan_en (scan_en)
  );

endmodule
