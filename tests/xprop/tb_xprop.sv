// ============================================================================
// tb_xprop.sv  Four-state reset run of tdu_top from an unknown start
// ============================================================================

`timescale 1ps/1ps

module tb_xprop;
  import tdu_pkg::*;

  localparam int PERIOD        = 938;
  localparam int DRIVE_DELAY   = 100;
  localparam int SAMPLE_DELAY  = 300;
  localparam int CORE_RESET    = 6;
  localparam int LITE_RESET    = 10;
  localparam int OFFSET_CYCLES = 12;
  localparam int READY_LIMIT   = 400;
  localparam int RUN_LIMIT     = 600;
  localparam int LANES         = NUM_LANES;

  // ==========================================================================
  // Ports
  // ==========================================================================

  // The mode pins are constants of mode func. Every other input starts
  // unknown, and payloads stay unknown whenever their valid is low.
  logic clk        = 1'b0;
  logic test_mode  = 1'b0;
  logic scan_en    = 1'b0;
  logic cfg_clk_en = 1'bx;
  logic rst_n      = 1'bx;
  logic cfg_rst_n  = 1'bx;

  always #(PERIOD / 2) clk = ~clk;

  logic [LANES-1:0]     req_valid      = 'x;
  logic [LANES-1:0]     req_ready;
  logic [LANES*8-1:0]   req_tag        = 'x;
  logic [LANES*3-1:0]   req_desc       = 'x;
  logic [LANES*11-1:0]  req_block_x    = 'x;
  logic [LANES*11-1:0]  req_block_y    = 'x;
  logic [LANES*2-1:0]   req_texel_x    = 'x;
  logic [LANES*2-1:0]   req_texel_y    = 'x;
  logic [LANES-1:0]     tex_valid;
  logic [LANES*8-1:0]   tex_tag;
  logic [LANES*128-1:0] tex_data;
  logic [LANES-1:0]     tex_error;

  logic                 m_axi_arvalid;
  logic                 m_axi_arready  = 1'bx;
  logic [39:0]          m_axi_araddr;
  logic [2:0]           m_axi_arid;
  logic                 m_axi_rvalid   = 1'bx;
  logic                 m_axi_rready;
  logic [127:0]         m_axi_rdata    = 'x;
  logic [2:0]           m_axi_rid      = 'x;
  logic [1:0]           m_axi_rresp    = 'x;
  logic                 m_axi_rlast    = 1'bx;

  logic                 s_axil_awvalid = 1'bx;
  logic                 s_axil_awready;
  logic [11:0]          s_axil_awaddr  = 'x;
  logic                 s_axil_wvalid  = 1'bx;
  logic                 s_axil_wready;
  logic [31:0]          s_axil_wdata   = 'x;
  logic [3:0]           s_axil_wstrb   = 'x;
  logic                 s_axil_bvalid;
  logic                 s_axil_bready  = 1'bx;
  logic                 s_axil_arvalid = 1'bx;
  logic                 s_axil_arready;
  logic [11:0]          s_axil_araddr  = 'x;
  logic                 s_axil_rvalid;
  logic                 s_axil_rready  = 1'bx;
  logic [31:0]          s_axil_rdata;

  logic [4*NUM_SLICES+3:0] scan_in = 'x;

  tdu_top u_dut (
    .clk            (clk),
    .cfg_clk_en     (cfg_clk_en),
    .rst_n          (rst_n),
    .cfg_rst_n      (cfg_rst_n),
    .req_valid      (req_valid),
    .req_ready      (req_ready),
    .req_tag        (req_tag),
    .req_desc       (req_desc),
    .req_block_x    (req_block_x),
    .req_block_y    (req_block_y),
    .req_texel_x    (req_texel_x),
    .req_texel_y    (req_texel_y),
    .tex_valid      (tex_valid),
    .tex_tag        (tex_tag),
    .tex_data       (tex_data),
    .tex_error      (tex_error),
    .m_axi_arvalid  (m_axi_arvalid),
    .m_axi_arready  (m_axi_arready),
    .m_axi_araddr   (m_axi_araddr),
    .m_axi_arid     (m_axi_arid),
    .m_axi_arlen    (),
    .m_axi_arsize   (),
    .m_axi_arburst  (),
    .m_axi_arcache  (),
    .m_axi_arprot   (),
    .m_axi_rvalid   (m_axi_rvalid),
    .m_axi_rready   (m_axi_rready),
    .m_axi_rdata    (m_axi_rdata),
    .m_axi_rid      (m_axi_rid),
    .m_axi_rresp    (m_axi_rresp),
    .m_axi_rlast    (m_axi_rlast),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awprot  (3'd0),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_bresp   (),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arprot  (3'd0),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       ()
  );

  // ==========================================================================
  // Control outputs
  // ==========================================================================

  wire [11:0] core_handshakes = {req_ready, tex_valid, m_axi_arvalid, m_axi_rready};
  wire [4:0]  lite_handshakes = {s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready,
                                 s_axil_rvalid};

  localparam int OUTPUTS = 10;

  string       output_name[OUTPUTS] = '{"req_ready", "tex_valid", "tex_error", "m_axi_arvalid",
                                        "m_axi_rready", "s_axil_awready", "s_axil_wready",
                                        "s_axil_bvalid", "s_axil_arready", "s_axil_rvalid"};
  bit          output_lite[OUTPUTS] = '{0, 0, 0, 0, 0, 1, 1, 1, 1, 1};
  int unsigned unknown_count[OUTPUTS];
  int unsigned first_unknown[OUTPUTS];
  int unsigned last_unknown[OUTPUTS];

  int unsigned cycle = 0;
  int unsigned failures = 0;
  int unsigned samples = 0;
  int unsigned core_asserted_at = 0;
  int unsigned lite_asserted_at = 0;
  bit          core_released = 1'b0;
  bit          lite_released = 1'b0;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic fail(string message);
    failures++;
    if (failures <= 20)
      $display("cycle %0d: %s", cycle, message);
  endtask

  function automatic logic [3:0] output_value(int index);
    case (index)
      0: return req_ready;
      1: return tex_valid;
      2: return tex_error;
      3: return {3'b000, m_axi_arvalid};
      4: return {3'b000, m_axi_rready};
      5: return {3'b000, s_axil_awready};
      6: return {3'b000, s_axil_wready};
      7: return {3'b000, s_axil_bvalid};
      8: return {3'b000, s_axil_arready};
      default: return {3'b000, s_axil_rvalid};
    endcase
  endfunction

  // While a raw reset is low its domain's handshakes must be 0. After its
  // release every control output of the domain must be known.
  task automatic check_outputs(string where);
    samples++;
    if (rst_n === 1'b0 && core_handshakes !== '0)
      fail($sformatf("%s: core handshakes %b in reset", where, core_handshakes));
    if (cfg_rst_n === 1'b0 && lite_handshakes !== '0)
      fail($sformatf("%s: lite handshakes %b in reset", where, lite_handshakes));
    for (int i = 0; i < OUTPUTS; i++) begin
      if (!(output_lite[i] ? lite_released : core_released) || !$isunknown(output_value(i)))
        continue;
      if (unknown_count[i] == 0)
        first_unknown[i] = cycle;
      last_unknown[i] = cycle;
      unknown_count[i]++;
      fail($sformatf("%s: %s is %b", where, output_name[i], output_value(i)));
    end
  endtask

  always @(posedge clk) begin
    #(SAMPLE_DELAY);
    check_outputs("after rising edge");
  end

  always @(negedge clk) begin
    check_outputs("after falling edge");
  end

  // ==========================================================================
  // Resets
  // ==========================================================================

  // The system drops its valids and starts the lite clock enable when it
  // enters reset. Each reset is asserted at its own random time and held for
  // exactly its minimum length.
  int unsigned core_offset;
  int unsigned lite_offset;

  initial begin
    $assertoff(0, tb_xprop.u_dut);
    core_offset = $urandom_range(OFFSET_CYCLES * PERIOD - 1);
    lite_offset = $urandom_range(OFFSET_CYCLES * PERIOD - 1);
    repeat (3) @(posedge clk);
    #(DRIVE_DELAY);
    req_valid      = '0;
    m_axi_arready  = 1'b0;
    m_axi_rvalid   = 1'b0;
    s_axil_awvalid = 1'b0;
    s_axil_wvalid  = 1'b0;
    s_axil_bready  = 1'b0;
    s_axil_arvalid = 1'b0;
    s_axil_rready  = 1'b0;
    cfg_clk_en     = 1'b0;
    fork
      begin
        #(core_offset);
        rst_n = 1'b0;
        core_asserted_at = cycle;
        #1 check_outputs("core reset assertion");
        #(CORE_RESET * PERIOD - 1);
        rst_n = 1'b1;
        core_released = 1'b1;
      end
      begin
        #(lite_offset);
        cfg_rst_n = 1'b0;
        lite_asserted_at = cycle;
        #1 check_outputs("lite reset assertion");
        #(LITE_RESET * PERIOD - 1);
        cfg_rst_n = 1'b1;
        lite_released = 1'b1;
      end
    join
  end

  always @(posedge clk) begin
    if (cfg_clk_en !== 1'bx)
      cfg_clk_en <= #(DRIVE_DELAY) !cfg_clk_en;
  end

  // ==========================================================================
  // AXI4 read slave
  // ==========================================================================

  logic [2:0]  read_ids[$];
  int unsigned read_due[$];
  int unsigned reads = 0;

  always @(posedge clk) begin
    if (rst_n === 1'b1) begin
      if (m_axi_arvalid === 1'b1 && m_axi_arready === 1'b1) begin
        read_ids.push_back(m_axi_arid);
        read_due.push_back(cycle + 4);
        reads++;
      end
      if (m_axi_rvalid === 1'b1 && m_axi_rready === 1'b1) begin
        void'(read_ids.pop_front());
        void'(read_due.pop_front());
      end
    end
  end

  always @(posedge clk) begin
    #(DRIVE_DELAY);
    if (rst_n === 1'b1) begin
      m_axi_arready = 1'b1;
      if (read_ids.size() > 0 && read_due[0] <= cycle) begin
        m_axi_rvalid = 1'b1;
        m_axi_rid    = read_ids[0];
        m_axi_rdata  = {4{32'h1357_9bdf}} ^ {125'd0, read_ids[0]};
        m_axi_rresp  = 2'b00;
        m_axi_rlast  = 1'b1;
      end else begin
        m_axi_rvalid = 1'b0;
        m_axi_rid    = 'x;
        m_axi_rdata  = 'x;
        m_axi_rresp  = 'x;
        m_axi_rlast  = 1'bx;
      end
    end
  end

  // ==========================================================================
  // AXI4-Lite master
  // ==========================================================================

  // A lite edge is a core edge that ends a cycle with cfg_clk_en high
  task automatic lite_edge();
    @(posedge clk iff cfg_clk_en === 1'b1);
  endtask

  task automatic lite_write(logic [11:0] address, logic [31:0] data);
    int unsigned waited = 0;
    bit          address_taken = 1'b0;
    bit          data_taken = 1'b0;
    #(DRIVE_DELAY);
    s_axil_awvalid = 1'b1;
    s_axil_awaddr  = address;
    s_axil_wvalid  = 1'b1;
    s_axil_wdata   = data;
    s_axil_wstrb   = 4'hf;
    s_axil_bready  = 1'b1;
    while (!(address_taken && data_taken) && waited < 20) begin
      lite_edge();
      address_taken |= s_axil_awvalid && s_axil_awready === 1'b1;
      data_taken    |= s_axil_wvalid && s_axil_wready === 1'b1;
      #(DRIVE_DELAY);
      if (address_taken) begin
        s_axil_awvalid = 1'b0;
        s_axil_awaddr  = 'x;
      end
      if (data_taken) begin
        s_axil_wvalid = 1'b0;
        s_axil_wdata  = 'x;
        s_axil_wstrb  = 'x;
      end
      waited++;
    end
    waited = 0;
    while (waited < 20) begin
      lite_edge();
      if (s_axil_bvalid === 1'b1)
        break;
      waited++;
    end
    #(DRIVE_DELAY);
    s_axil_bready = 1'b0;
    if (waited >= 20)
      fail($sformatf("lite write to %h was not answered", address));
  endtask

  task automatic lite_read(logic [11:0] address, output logic [31:0] data);
    int unsigned waited = 0;
    #(DRIVE_DELAY);
    s_axil_arvalid = 1'b1;
    s_axil_araddr  = address;
    s_axil_rready  = 1'b1;
    while (waited < 20) begin
      lite_edge();
      if (s_axil_arready === 1'b1)
        break;
      waited++;
    end
    #(DRIVE_DELAY);
    s_axil_arvalid = 1'b0;
    s_axil_araddr  = 'x;
    waited = 0;
    while (waited < 20) begin
      lite_edge();
      if (s_axil_rvalid === 1'b1)
        break;
      waited++;
    end
    data = s_axil_rdata;
    #(DRIVE_DELAY);
    s_axil_rready = 1'b0;
    if (waited >= 20)
      fail($sformatf("lite read of %h was not answered", address));
  endtask

  // ==========================================================================
  // Request lanes
  // ==========================================================================

  int unsigned responses = 0;
  int unsigned error_responses = 0;

  always @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (tex_valid[l] === 1'b1) begin
        responses++;
        if (tex_error[l] === 1'b1)
          error_responses++;
      end
    end
  end

  // One request on every lane at once, each held until its lane takes it
  task automatic send_requests(logic [10:0] row);
    logic [LANES-1:0] taken = '0;
    int unsigned      waited = 0;
    @(posedge clk);
    #(DRIVE_DELAY);
    for (int l = 0; l < LANES; l++) begin
      req_valid[l]            = 1'b1;
      req_tag[8*l +: 8]       = 8'(l);
      req_desc[3*l +: 3]      = 3'd0;
      req_block_x[11*l +: 11] = 11'(l);
      req_block_y[11*l +: 11] = row;
      req_texel_x[2*l +: 2]   = 2'(l);
      req_texel_y[2*l +: 2]   = 2'd1;
    end
    while (taken != '1 && waited < 100) begin
      @(posedge clk);
      for (int l = 0; l < LANES; l++) begin
        if (req_valid[l] && req_ready[l] === 1'b1)
          taken[l] = 1'b1;
      end
      #(DRIVE_DELAY);
      for (int l = 0; l < LANES; l++) begin
        if (taken[l]) begin
          req_valid[l]            = 1'b0;
          req_tag[8*l +: 8]       = 'x;
          req_desc[3*l +: 3]      = 'x;
          req_block_x[11*l +: 11] = 'x;
          req_block_y[11*l +: 11] = 'x;
          req_texel_x[2*l +: 2]   = 'x;
          req_texel_y[2*l +: 2]   = 'x;
        end
      end
      waited++;
    end
    if (taken != '1)
      fail($sformatf("requests not taken, lanes %b", taken));
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    int unsigned ready_cycle;
    int unsigned waited;
    logic [31:0] identity;

    wait (core_released && lite_released);
    $asserton(0, tb_xprop.u_dut);
    $display("xprop: rst_n low from cycle %0d for %0d cycles, cfg_rst_n from cycle %0d for %0d cycles",
             core_asserted_at, CORE_RESET, lite_asserted_at, LITE_RESET);

    // Ready after the tag clear and the invalidation
    waited = 0;
    while (req_ready !== '1 && waited < READY_LIMIT) begin
      @(posedge clk);
      waited++;
    end
    ready_cycle = waited;
    if (req_ready !== '1)
      fail($sformatf("req_ready is %b %0d cycles after release", req_ready, READY_LIMIT));
    else
      $display("xprop: req_ready rose %0d cycles after both resets ended", ready_cycle);

    // Descriptor 0 and the identity register
    lite_edge();
    lite_write(12'h100, 32'h0000_1000);
    lite_write(12'h104, 32'h0000_0000);
    lite_write(12'h108, 32'h0000_0040);
    lite_write(12'h10c, 32'h0000_0001);
    lite_read(12'h00c, identity);
    if (identity !== {24'h7d0000, 8'(NUM_SLICES)})
      fail($sformatf("ID reads %h", identity));

    // Four misses, then the same four as hits
    send_requests(11'd3);
    waited = 0;
    while (responses < LANES && waited < RUN_LIMIT) begin
      @(posedge clk);
      waited++;
    end
    send_requests(11'd3);
    waited = 0;
    while (responses < 2 * LANES && waited < RUN_LIMIT) begin
      @(posedge clk);
      waited++;
    end
    if (responses != 2 * LANES || error_responses != 0)
      fail($sformatf("%0d responses with %0d errors, expected %0d without error", responses,
                     error_responses, 2 * LANES));
    repeat (20) @(posedge clk);

    for (int i = 0; i < OUTPUTS; i++) begin
      if (unknown_count[i] != 0)
        $display("xprop: %s unknown in %0d samples, cycles %0d to %0d", output_name[i], unknown_count[i],
                 first_unknown[i], last_unknown[i]);
    end
    $display("xprop: %0d samples, %0d reads, %0d responses, %0d findings", samples, reads, responses,
             failures);
    if (failures != 0)
      $error("FAIL xprop: %0d findings", failures);
    else
      $display("PASS xprop");
    $finish;
  end

  initial begin
    #(200 * 1000 * PERIOD);
    $error("FAIL xprop: time limit");
    $finish;
  end

endmodule
