// ============================================================================
// tdu_tb.sv  Self-checking testbench of tdu_top
// ============================================================================

`timescale 1ns / 1ps

module tdu_tb;

  import tdu_model_pkg::*;
  import tdu_tb_pkg::*;

  // ==========================================================================
  // Ports of the design
  // ==========================================================================

  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         cfg_rst_n = 1'b1;
  logic         cfg_clk_en = 1'b0;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [35:0]  scan_in = '0;
  logic [35:0]  scan_out;

  logic [3:0]   req_valid = '0;
  logic [3:0]   req_ready;
  logic [31:0]  req_tag = '0;
  logic [11:0]  req_desc = '0;
  logic [43:0]  req_block_x = '0;
  logic [43:0]  req_block_y = '0;
  logic [7:0]   req_texel_x = '0;
  logic [7:0]   req_texel_y = '0;

  logic [3:0]   tex_valid;
  logic [31:0]  tex_tag;
  logic [511:0] tex_data;
  logic [3:0]   tex_error;

  logic         m_axi_arvalid;
  logic         m_axi_arready;
  logic [39:0]  m_axi_araddr;
  logic [2:0]   m_axi_arid;
  logic [7:0]   m_axi_arlen;
  logic [2:0]   m_axi_arsize;
  logic [1:0]   m_axi_arburst;
  logic [3:0]   m_axi_arcache;
  logic [2:0]   m_axi_arprot;
  logic         m_axi_rvalid;
  logic         m_axi_rready;
  logic [127:0] m_axi_rdata;
  logic [2:0]   m_axi_rid;
  logic [1:0]   m_axi_rresp;
  logic         m_axi_rlast;

  logic         s_axil_awvalid;
  logic         s_axil_awready;
  logic [11:0]  s_axil_awaddr;
  logic [2:0]   s_axil_awprot;
  logic         s_axil_wvalid;
  logic         s_axil_wready;
  logic [31:0]  s_axil_wdata;
  logic [3:0]   s_axil_wstrb;
  logic         s_axil_bvalid;
  logic         s_axil_bready;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_arvalid;
  logic         s_axil_arready;
  logic [11:0]  s_axil_araddr;
  logic [2:0]   s_axil_arprot;
  logic         s_axil_rvalid;
  logic         s_axil_rready;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;

  tdu_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .cfg_rst_n      (cfg_rst_n),
    .cfg_clk_en     (cfg_clk_en),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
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
    .m_axi_arlen    (m_axi_arlen),
    .m_axi_arsize   (m_axi_arsize),
    .m_axi_arburst  (m_axi_arburst),
    .m_axi_arcache  (m_axi_arcache),
    .m_axi_arprot   (m_axi_arprot),
    .m_axi_rvalid   (m_axi_rvalid),
    .m_axi_rready   (m_axi_rready),
    .m_axi_rdata    (m_axi_rdata),
    .m_axi_rid      (m_axi_rid),
    .m_axi_rresp    (m_axi_rresp),
    .m_axi_rlast    (m_axi_rlast),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awprot  (s_axil_awprot),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arprot  (s_axil_arprot),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp)
  );

  tdu_tb_memory u_memory (
    .clk           (clk),
    .rst_n         (rst_n),
    .m_axi_arvalid (m_axi_arvalid),
    .m_axi_arready (m_axi_arready),
    .m_axi_araddr  (m_axi_araddr),
    .m_axi_arid    (m_axi_arid),
    .m_axi_arlen   (m_axi_arlen),
    .m_axi_arsize  (m_axi_arsize),
    .m_axi_arburst (m_axi_arburst),
    .m_axi_arcache (m_axi_arcache),
    .m_axi_arprot  (m_axi_arprot),
    .m_axi_rvalid  (m_axi_rvalid),
    .m_axi_rready  (m_axi_rready),
    .m_axi_rdata   (m_axi_rdata),
    .m_axi_rid     (m_axi_rid),
    .m_axi_rresp   (m_axi_rresp),
    .m_axi_rlast   (m_axi_rlast)
  );

  tdu_tb_lite u_lite (
    .clk            (clk),
    .cfg_clk_en     (cfg_clk_en),
    .cfg_rst_n      (cfg_rst_n),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awprot  (s_axil_awprot),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arprot  (s_axil_arprot),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp)
  );

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [11:0] CTRL       = 12'h000;
  localparam logic [11:0] STATUS     = 12'h004;
  localparam logic [11:0] ERROR_INFO = 12'h008;
  localparam logic [11:0] ID         = 12'h00c;
  localparam logic [31:0] ID_VALUE   = 32'h7d00_0000 | 32'(tdu_pkg::NUM_SLICES);

  localparam logic [1:0]  OKAY   = 2'b00;
  localparam logic [1:0]  SLVERR = 2'b10;
  localparam logic [1:0]  DECERR = 2'b11;

  function automatic logic [11:0] desc_register(int d, int offset);
    return 12'(12'h100 + 16 * d + offset);
  endfunction

  // ==========================================================================
  // Clock, configuration clock enable and cycle count
  // ==========================================================================

  realtime period = 0.938;
  string   test_name = "workload";
  longint  watchdog_cycles = 40000;
  bit      clk_en_hold_low = 1'b0;
  bit      clk_en_skip = 1'b0;
  bit      clk_en_last = 1'b0;
  bit      judging = 1'b0;

  initial begin
    if ($value$plusargs("period_ns=%f", period))
      $display("BENCH clock period %0.3f ns", period);
    void'($value$plusargs("test=%s", test_name));
    skew = period / 4.0;
    forever begin
      #(period / 2.0);
      clk = ~clk;
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // cfg_clk_en is high on every second cycle unless a test holds it low or shifts its phase
  always @(posedge clk) begin
    automatic bit next_enable;
    if (cfg_clk_en && clk_en_last)
      fail("cfg_clk_en high in two cycles in a row");
    clk_en_last = cfg_clk_en;
    next_enable = !cfg_clk_en && !clk_en_hold_low && !clk_en_skip;
    clk_en_skip = 1'b0;
    #(skew);
    cfg_clk_en = next_enable;
  end

  // ==========================================================================
  // Request lanes
  // ==========================================================================

  int          lane_queue [4][$];
  int          lane_current [4] = '{-1, -1, -1, -1};
  int          lane_idle [4] = '{0, 0, 0, 0};
  logic [7:0]  lane_next_tag [4] = '{8'd0, 8'd0, 8'd0, 8'd0};
  bit          lanes_offer = 1'b0;

  function automatic bit tag_free(int lane, logic [7:0] tag);
    return !outstanding.exists(lane * 256 + int'(tag));
  endfunction

  function automatic int send(int lane, logic [2:0] desc, logic [10:0] bx, logic [10:0] by,
                              logic [1:0] tx, logic [1:0] ty, expect_t expectation = EXPECT_AUTO, int gap = 0);
    int id;
    id = new_request(lane, desc, bx, by, tx, ty, expectation, gap);
    lane_queue[lane].push_back(id);
    return id;
  endfunction

  function automatic int send_block(int lane, logic [24:0] block, logic [1:0] tx, logic [1:0] ty,
                                    expect_t expectation = EXPECT_AUTO, int gap = 0);
    return send(lane, block[24:22], block[21:11], block[10:0], tx, ty, expectation, gap);
  endfunction

  always @(posedge clk) begin
    automatic logic [3:0]  next_valid = req_valid;
    automatic logic [31:0] next_tag = req_tag;
    automatic logic [11:0] next_desc = req_desc;
    automatic logic [43:0] next_x = req_block_x;
    automatic logic [43:0] next_y = req_block_y;
    automatic logic [7:0]  next_texel_x = req_texel_x;
    automatic logic [7:0]  next_texel_y = req_texel_y;
    automatic int          id;
    automatic logic [7:0]  tag;

    for (int lane = 0; lane < 4; lane++) begin

      // Acceptance
      if (req_valid[lane] && req_ready[lane] && judging) begin
        if (lane_current[lane] >= 0)
          accept(lane_current[lane], req_tag[8*lane +: 8]);
        else
          fail($sformatf("lane %0d accepted an offered request while in reset", lane));
        lane_current[lane] = -1;
        lane_idle[lane]    = 0;
        next_valid[lane]   = 1'b0;
      end

      // Next request after its gap, with a tag that is free on this lane
      if (lane_current[lane] < 0 && lane_queue[lane].size() != 0) begin
        id = lane_queue[lane][0];
        if (lane_idle[lane] >= requests[id].gap) begin
          tag = lane_next_tag[lane];
          for (int i = 0; i < 256 && !tag_free(lane, tag); i++)
            tag = tag + 8'd1;
          lane_next_tag[lane] = tag + 8'd1;
          void'(lane_queue[lane].pop_front());
          requests[id].tag             = tag;
          lane_current[lane]           = id;
          next_valid[lane]             = 1'b1;
          next_tag[8*lane +: 8]        = tag;
          next_desc[3*lane +: 3]       = requests[id].desc;
          next_x[11*lane +: 11]        = requests[id].bx;
          next_y[11*lane +: 11]        = requests[id].by;
          next_texel_x[2*lane +: 2]    = requests[id].tx;
          next_texel_y[2*lane +: 2]    = requests[id].ty;
        end else begin
          lane_idle[lane]++;
        end
      end else if (lane_current[lane] < 0) begin
        lane_idle[lane]++;
      end

      // Idle lanes carry noise, or an offer that reset must refuse
      if (lane_current[lane] < 0) begin
        next_valid[lane]            = lanes_offer;
        next_tag[8*lane +: 8]       = 8'($urandom);
        next_desc[3*lane +: 3]      = 3'($urandom);
        next_x[11*lane +: 11]       = 11'($urandom);
        next_y[11*lane +: 11]       = 11'($urandom);
        next_texel_x[2*lane +: 2]   = 2'($urandom);
        next_texel_y[2*lane +: 2]   = 2'($urandom);
      end
    end

    #(skew);
    req_valid   = next_valid;
    req_tag     = next_tag;
    req_desc    = next_desc;
    req_block_x = next_x;
    req_block_y = next_y;
    req_texel_x = next_texel_x;
    req_texel_y = next_texel_y;
  end

  function automatic bit lanes_empty();
    for (int lane = 0; lane < 4; lane++)
      if (lane_queue[lane].size() != 0 || lane_current[lane] >= 0)
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic void lanes_flush();
    for (int lane = 0; lane < 4; lane++) begin
      lane_queue[lane].delete();
      lane_current[lane] = -1;
    end
  endfunction

  // ==========================================================================
  // Texel lanes
  // ==========================================================================

  int     responses_in_window = 0;
  bit     window_open = 1'b0;
  bit     invalidation_armed = 1'b0;
  int     invalidations_checked = 0;

  always @(posedge clk) begin
    if (judging) begin
      for (int lane = 0; lane < 4; lane++) begin
        if ($isunknown(tex_valid[lane]))
          fail($sformatf("tex_valid[%0d] unknown", lane));
        else if (tex_valid[lane]) begin
          answer(lane, tex_tag[8*lane +: 8], tex_error[lane], tex_data[128*lane +: 128]);
          if (window_open)
            responses_in_window++;
        end
      end

      // End of an invalidation: req_ready rises only once every request accepted before it is answered.
      // Requests accepted at this edge are excluded, since the lane driver may have run first.
      if (invalidation_armed && rst_n && req_ready != '0) begin
        if (unanswered_before(cycle) != 0)
          fail($sformatf("req_ready %b rose at the end of an invalidation with %0d requests unanswered",
                         req_ready, unanswered_before(cycle)));
        invalidation_armed = 1'b0;
        invalidations_checked++;
        invalidation_end();
      end
    end
  end

  // Port trace between +trace_from and +trace_to, for failure analysis
  longint trace_from = -1;
  longint trace_to = -1;

  initial begin
    void'($value$plusargs("trace_from=%d", trace_from));
    void'($value$plusargs("trace_to=%d", trace_to));
  end

  always @(posedge clk) begin
    if (cycle >= trace_from && cycle <= trace_to)
      $display("TRACE %0d rst_n %b cfg_rst_n %b en %b req_valid %b req_ready %b tex_valid %b tex_error %b arvalid %b arready %b rvalid %b rready %b",
               cycle, rst_n, cfg_rst_n, cfg_clk_en, req_valid, req_ready, tex_valid, tex_error, m_axi_arvalid,
               m_axi_arready, m_axi_rvalid, m_axi_rready);
  end

  // ==========================================================================
  // Reset rules
  // ==========================================================================

  int rready_release_count = 0;
  bit rready_seen = 1'b0;

  function automatic void check_core_outputs_idle(string when);
    if (req_ready !== '0)
      fail($sformatf("req_ready %b %s", req_ready, when));
    if (tex_valid !== '0)
      fail($sformatf("tex_valid %b %s", tex_valid, when));
    if (m_axi_arvalid !== 1'b0)
      fail($sformatf("m_axi_arvalid high %s", when));
    if (m_axi_rready !== 1'b0)
      fail($sformatf("m_axi_rready high %s", when));
  endfunction

  function automatic void check_lite_outputs_idle(string when);
    if (s_axil_awready !== 1'b0 || s_axil_wready !== 1'b0 || s_axil_bvalid !== 1'b0 ||
        s_axil_arready !== 1'b0 || s_axil_rvalid !== 1'b0)
      fail($sformatf("AXI4-Lite handshake outputs %b%b%b%b%b %s", s_axil_awready, s_axil_wready,
                     s_axil_bvalid, s_axil_arready, s_axil_rvalid, when));
  endfunction

  // No handshake output may be high from the moment a reset is asserted
  always @(posedge clk) begin
    if (judging) begin
      if (!rst_n)
        check_core_outputs_idle("while rst_n is low");
      if (!cfg_rst_n)
        check_lite_outputs_idle("while cfg_rst_n is low");

      // RREADY rises soon after rst_n and then stays high
      if (rst_n) begin
        if (m_axi_rready)
          rready_seen = 1'b1;
        else if (rready_seen)
          fail("m_axi_rready fell outside reset");
        else begin
          rready_release_count++;
          if (rready_release_count == 16)
            fail("m_axi_rready still low 16 cycles after rst_n was released");
        end
      end else begin
        rready_seen          = 1'b0;
        rready_release_count = 0;
      end
    end
  end

  // Edges from a release to the first req_ready, counting the first edge after the release as 1
  localparam int CORE_RELEASE_EDGES       = 74;
  localparam int BOTH_RELEASE_EDGES [2]   = '{155, 154};

  logic   rst_n_sampled     = 1'b1;
  logic   cfg_rst_n_sampled = 1'b1;
  int     release_edges     = -1;
  int     release_expected  = 0;
  string  release_case      = "";

  always @(posedge clk) begin
    if (judging) begin

      // A release alone is timed only while no invalidation is requested, and both only in one cycle
      if (rst_n && !rst_n_sampled) begin
        release_edges = 0;
        if (cfg_rst_n && !cfg_rst_n_sampled) begin
          release_expected = BOTH_RELEASE_EDGES[cfg_clk_en];
          release_case     = $sformatf("rst_n and cfg_rst_n released together, cfg_clk_en %b", cfg_clk_en);
        end else if (cfg_rst_n && !invalidation_busy) begin
          release_expected = CORE_RELEASE_EDGES;
          release_case     = "rst_n released alone";
        end else begin
          release_edges = -1;
        end
      end
      if (!rst_n || !cfg_rst_n || (invalidation_busy && release_expected == CORE_RELEASE_EDGES))
        release_edges = -1;

      if (release_edges >= 0) begin
        release_edges++;
        if (req_ready != '0 || release_edges == release_expected) begin
          if (req_ready != 4'hf || release_edges != release_expected)
            fail($sformatf("req_ready %b at edge %0d after %s, expected 1111 first at edge %0d", req_ready,
                           release_edges, release_case, release_expected));
          release_edges = -1;
        end
      end
    end
    rst_n_sampled     = rst_n;
    cfg_rst_n_sampled = cfg_rst_n;
  end

  always @(negedge rst_n) begin
    if (judging) begin
      drop_outstanding();
      lanes_flush();
      #(0.001);
      check_core_outputs_idle("just after rst_n fell");
    end
  end

  // The core domain sees cfg_rst_n within 4 cycles, so the end-of-invalidation check starts after 6
  always @(negedge cfg_rst_n) begin
    if (judging) begin
      descriptor_disable_all();
      invalidation_start();
      #(0.001);
      check_lite_outputs_idle("just after cfg_rst_n fell");
      repeat (6)
        @(posedge clk);
      if (invalidation_busy)
        invalidation_armed = 1'b1;
    end
  end

  // ==========================================================================
  // Watchdog
  // ==========================================================================

  initial begin
    wait (judging);
    while (cycle < watchdog_cycles)
      @(posedge clk);
    fail($sformatf("watchdog: run %s still going after %0d cycles", test_name, watchdog_cycles));
    report_and_finish();
  end

  // ==========================================================================
  // Sequencing helpers
  // ==========================================================================

  // Loops from here on carry unroll_disable. Verilator unrolls short loops around the inlined
  // sequencing tasks, which made the build take over ten minutes.

  task automatic cycles(int count);
    repeat (count)
      @(posedge clk);
  endtask

  // Waits until every queued request has been accepted and answered
  // Waits until every queued request has been accepted and answered, and fails when nothing moves for idle_limit cycles
  task automatic drain(int idle_limit = 3000);
    longint last_progress;
    int     last_accepted;
    int     last_answered;
    last_progress = cycle;
    last_accepted = accepted_count;
    last_answered = answered_count;
    while (!(lanes_empty() && outstanding.size() == 0)) begin
      @(posedge clk);
      if (accepted_count != last_accepted || answered_count != last_answered) begin
        last_progress = cycle;
        last_accepted = accepted_count;
        last_answered = answered_count;
      end
      if (cycle - last_progress > idle_limit) begin
        fail($sformatf("%0d requests unanswered and %0d queued, nothing accepted or answered for %0d cycles",
                       outstanding.size(), lane_queue[0].size() + lane_queue[1].size() +
                       lane_queue[2].size() + lane_queue[3].size(), idle_limit));
        foreach (outstanding[key]) begin
          fail($sformatf("unanswered %s", describe(outstanding[key])));
          break;
        end
        report_and_finish();
      end
    end
    @(posedge clk);
  endtask

  task automatic wait_answered(int id, int timeout = 5000);
    longint start;
    start = cycle;
    while (!requests[id].answered && !requests[id].dropped) begin
      @(posedge clk);
      if (cycle - start > timeout) begin
        fail($sformatf("%s not answered in %0d cycles", describe(id), timeout));
        return;
      end
    end
  endtask

  task automatic wait_accepted(int id, int timeout = 5000);
    longint start;
    start = cycle;
    while (!requests[id].accepted && !requests[id].dropped) begin
      @(posedge clk);
      if (cycle - start > timeout) begin
        fail($sformatf("%s not accepted in %0d cycles", describe(id), timeout));
        return;
      end
    end
  endtask

  task automatic wait_ready(int timeout = 2000);
    longint start;
    start = cycle;
    while (req_ready != 4'hf) begin
      @(posedge clk);
      if (cycle - start > timeout) begin
        fail($sformatf("req_ready %b after %0d cycles", req_ready, timeout));
        return;
      end
    end
  endtask

  task automatic wait_read(logic [39:0] address, longint since, int timeout = 500);
    longint start;
    start = cycle;
    while (reads_of(address, since) == 0) begin
      @(posedge clk);
      if (cycle - start > timeout) begin
        fail($sformatf("no read of %h in %0d cycles", address, timeout));
        return;
      end
    end
  endtask

  function automatic logic [39:0] address_of(logic [24:0] block);
    return block_address(block[24:22], block[21:11], block[10:0]);
  endfunction

  // Reads of the listed addresses since a cycle, in the order they went out, must match the list
  function automatic void check_read_order(logic [39:0] expected [$], longint since);
    logic [39:0] seen [$];
    string       text;
    bit          listed;
    foreach (read_log[i]) begin
      listed = 1'b0;
      foreach (expected[k])
        if (read_log[i].address == expected[k])
          listed = 1'b1;
      if (listed && read_log[i].cycle >= since)
        seen.push_back(read_log[i].address);
    end
    listed = seen.size() == expected.size();
    foreach (seen[i])
      if (listed && seen[i] != expected[i])
        listed = 1'b0;
    if (!listed) begin
      text = "";
      foreach (seen[i])
        text = {text, $sformatf(" %h", seen[i])};
      fail($sformatf("reads went out as%s, expected %0d reads starting with %h", text, expected.size(),
                     expected[0]));
    end
  endfunction

  // ==========================================================================
  // Register access
  // ==========================================================================

  task automatic lite_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe = 4'hf,
                            logic [1:0] expected = 2'b00);
    logic [31:0] unused;
    logic [1:0]  response;
    bit          done;
    u_lite.access(1'b1, address, data, strobe, unused, response, done);
    if (!done)
      fail($sformatf("write of %08h to %03h ended by reset", data, address));
    else if (response !== expected)
      fail($sformatf("write of %08h to %03h answered %0d, expected %0d", data, address, response, expected));
  endtask

  task automatic lite_read(logic [11:0] address, output logic [31:0] data, input logic [1:0] expected = 2'b00);
    logic [1:0] response;
    bit         done;
    u_lite.access(1'b0, address, '0, '0, data, response, done);
    if (!done)
      fail($sformatf("read of %03h ended by reset", address));
    else if (response !== expected)
      fail($sformatf("read of %03h answered %0d, expected %0d", address, response, expected));
  endtask

  task automatic lite_expect(logic [11:0] address, logic [31:0] expected, logic [31:0] mask = 32'hffff_ffff);
    logic [31:0] data;
    lite_read(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("register %03h reads %08h, expected %08h under mask %08h", address, data, expected, mask));
  endtask

  task automatic stage_descriptor(int d, logic [35:0] base, logic [11:0] pitch);
    lite_write(desc_register(d, 0), base[31:0]);
    lite_write(desc_register(d, 4), {28'd0, base[35:32]});
    lite_write(desc_register(d, 8), {20'd0, pitch});
    stage_base[d]  = base;
    stage_pitch[d] = pitch;
  endtask

  task automatic enable_descriptor(int d, bit enable);
    if (!enable)
      descriptor_enable(d, 1'b0);
    lite_write(desc_register(d, 12), {31'd0, enable});
    if (enable)
      descriptor_enable(d, 1'b1);
  endtask

  task automatic setup_descriptor(int d, logic [35:0] base, logic [11:0] pitch);
    stage_descriptor(d, base, pitch);
    enable_descriptor(d, 1'b1);
  endtask

  // Polls CTRL until the invalidation has finished
  task automatic wait_invalidation(int timeout = 4000);
    logic [31:0] data;
    longint      start;
    start = cycle;
    do begin
      lite_read(CTRL, data);
      if (cycle - start > timeout) begin
        fail($sformatf("CTRL.INVALIDATE still 1 after %0d cycles", timeout));
        return;
      end
    end while (data[0]);
    lite_expect(STATUS, 32'h0, 32'h100);
    invalidation_end();
  endtask

  // Writes CTRL.INVALIDATE and arms the end check once CTRL reads 1
  task automatic start_invalidation();
    logic [31:0] data;
    invalidation_start();
    lite_write(CTRL, 32'h1);
    lite_read(CTRL, data);
    if (data[0])
      invalidation_armed = 1'b1;
    else
      fail("CTRL.INVALIDATE reads 0 right after it was written");
  endtask

  task automatic invalidate();
    start_invalidation();
    wait_invalidation();
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  localparam int CORE_RESET_CYCLES = 6;
  localparam int LITE_RESET_CYCLES = 10;

  // Asserted at the given fraction of a cycle after a clock edge
  task automatic core_reset(int length = CORE_RESET_CYCLES, real phase = 0.5);
    @(posedge clk);
    #(period * phase);
    rst_n = 1'b0;
    #(period * length);
    rst_n = 1'b1;
  endtask

  task automatic config_reset(int length = LITE_RESET_CYCLES, real phase = 0.5);
    @(posedge clk);
    #(period * phase);
    cfg_rst_n = 1'b0;
    #(period * length);
    cfg_rst_n = 1'b1;
  endtask

  task automatic both_resets(int length = LITE_RESET_CYCLES, real phase = 0.5);
    @(posedge clk);
    #(period * phase);
    rst_n     = 1'b0;
    cfg_rst_n = 1'b0;
    #(period * length);
    rst_n     = 1'b1;
    cfg_rst_n = 1'b1;
  endtask

  // Power-on: both resets from an unknown state, then the descriptors
  task automatic power_on();
    descriptor_reset();
    #(period / 8.0);
    rst_n     = 1'b0;
    cfg_rst_n = 1'b0;
    judging   = 1'b1;
    invalidation_start();
    #(period * 12);
    rst_n     = 1'b1;
    cfg_rst_n = 1'b1;
    wait_ready();
    wait_invalidation();
  endtask

  // ==========================================================================
  // Block sets
  // ==========================================================================

  logic [24:0] block_set [$];

  // Tag bits bx[4:3] and by[3] follow from the slice and line, so tag_high supplies the others
  function automatic logic [24:0] block_in(int slice, int line, logic [2:0] desc, logic [15:0] tag_high);
    logic [24:0] block;
    logic [10:0] bx;
    logic [10:0] by;
    logic [2:0]  slice_bits;
    logic [5:0]  line_bits;
    slice_bits = 3'(slice);
    line_bits  = 6'(line);
    block = model_block(slice_bits, line_bits, {desc, tag_high});
    bx    = block[21:11];
    by    = block[10:0];
    bx[3] = line_bits[0] ^ bx[0];
    by[3] = line_bits[1] ^ by[0];
    bx[4] = slice_bits[2] ^ bx[1] ^ by[1] ^ by[4] ^ desc[2];
    return {desc, bx, by};
  endfunction

  // Spreads a number over the tag bits that block_in leaves free
  function automatic logic [15:0] free_tag(int number);
    return {6'(number >> 7), 2'b00, 7'(number), 1'b0};
  endfunction

  // One block on each of the first lines of every slice, spread over descriptors 0 to 3
  function automatic void make_hit_set(int lines_per_slice);
    block_set.delete();
    /*verilator unroll_disable*/
    for (int slice = 0; slice < 8; slice++) begin
      /*verilator unroll_disable*/
      for (int line = 0; line < lines_per_slice; line++)
        block_set.push_back(block_in(slice, line, 3'($urandom_range(3)), 16'($urandom)));
    end
  endfunction

  function automatic int slice_of_block(logic [24:0] block);
    return int'(model_slice(block[24:22], block[21:11], block[10:0]));
  endfunction

  // Misses every block of the set once, each from a lane chosen by its slice
  task automatic warm_set();
    foreach (block_set[i])
      void'(send_block(slice_of_block(block_set[i]) % 4, block_set[i], 2'($urandom), 2'($urandom)));
    drain();
  endtask

  task automatic standard_descriptors();
    /*verilator unroll_disable*/
    for (int d = 0; d < 8; d++)
      setup_descriptor(d, {4'(d), 32'($urandom)} & 36'hf_ffff_ff00, 12'(256 + 64 * d));
  endtask

  // ==========================================================================
  // Figures
  // ==========================================================================

  real hit_rate = 0.0;

  // Four lanes streaming hits, each lane into its own slices
  task automatic hit_stream(int requests_per_lane, bit pinned, int window);
    longint      stream_start;
    int          reads_before;
    int          by_slice [8][$];
    int          slice;
    int          choice;

    foreach (block_set[i])
      by_slice[slice_of_block(block_set[i])].push_back(i);
    reads_before = u_memory.reads_total;

    /*verilator unroll_disable*/
    for (int lane = 0; lane < 4; lane++) begin
      /*verilator unroll_disable*/
      for (int n = 0; n < requests_per_lane; n++) begin
        slice  = pinned ? lane : lane + 4 * (n % 2);
        choice = by_slice[slice][$urandom_range(by_slice[slice].size() - 1)];
        void'(send_block(lane, block_set[choice], 2'($urandom), 2'($urandom), EXPECT_DATA));
      end
    end

    stream_start = cycle;
    cycles(100);
    responses_in_window = 0;
    window_open = 1'b1;
    cycles(window);
    window_open = 1'b0;
    hit_rate = real'(responses_in_window) / real'(window);
    drain();
    if (u_memory.reads_total != reads_before)
      fail($sformatf("%0d reads during a stream of hits", u_memory.reads_total - reads_before));
    $display("BENCH %0d responses in a window of %0d cycles from cycle %0d", responses_in_window, window,
             stream_start + 100);
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  task automatic run_workload();
    standard_descriptors();
    make_hit_set(16);
    warm_set();
    hit_stream(2300, 1'b0, 2000);
    $display("FIGURE hit_quads_per_cycle %0.4f", hit_rate);
  endtask

  task automatic run_pinned();
    standard_descriptors();
    make_hit_set(16);
    warm_set();
    hit_stream(2300, 1'b1, 2000);
    $display("FIGURE hit_quads_per_cycle %0.4f", hit_rate);
    if (hit_rate < 3.95)
      fail($sformatf("four lanes pinned to four slices give %0.4f quads a cycle, below 3.95", hit_rate));
  endtask

  task automatic run_latency();
    int id;
    int latency;
    int largest;
    int miss_smallest;
    standard_descriptors();
    make_hit_set(4);

    // Misses, one at a time
    miss_smallest = 1 << 30;
    foreach (block_set[i]) begin
      id = send_block($urandom_range(3), block_set[i], 2'($urandom), 2'($urandom), EXPECT_DATA);
      wait_answered(id);
      latency = int'(requests[id].answer_cycle - requests[id].accept_cycle);
      if (latency < miss_smallest)
        miss_smallest = latency;
    end

    // Hits, one at a time, on every lane and slice
    largest = 0;
    /*verilator unroll_disable*/
    for (int n = 0; n < 96; n++) begin
      id = send_block(n % 4, block_set[$urandom_range(block_set.size() - 1)], 2'($urandom), 2'($urandom),
                      EXPECT_DATA, 2);
      wait_answered(id);
      latency = int'(requests[id].answer_cycle - requests[id].accept_cycle);
      if (latency > largest)
        largest = latency;
      if (latency != 7)
        fail($sformatf("%s: uncontended hit answered after %0d cycles, not 7", describe(id), latency));
    end
    $display("BENCH smallest miss latency %0d cycles with memory latency %0d", miss_smallest, u_memory.latency_min);
    $display("FIGURE hit_latency_cycles %0d", largest);
    if (largest > 10)
      fail($sformatf("hit latency %0d cycles, over the limit of 10", largest));
  endtask

  task automatic run_fill_stream();
    int    ids [$];
    int    skip;
    real   per_block;
    int    beats_before;
    real   stream_rate;
    setup_descriptor(0, 36'h0_1234_5000, 12'd512);
    u_memory.latency_min = 24;
    u_memory.latency_max = 24;

    // One slice, one request a block, every block new
    /*verilator unroll_disable*/
    for (int n = 0; n < 192; n++)
      ids.push_back(send_block(0, block_in(3, n % 64, 3'd0, free_tag(n)), 2'($urandom), 2'($urandom),
                               EXPECT_DATA));
    drain();

    skip = 32;
    per_block = real'(requests[ids[ids.size() - 1]].answer_cycle - requests[ids[skip]].answer_cycle) /
                real'(ids.size() - 1 - skip);
    $display("FIGURE decode_cycles_per_block %0.3f", per_block);
    if (per_block > 4.0)
      fail($sformatf("fill stream into one slice takes %0.3f cycles a block, over 4.0", per_block));

    // Misses into all eight slices at a long memory latency: the fill credits must cover the round trip
    u_memory.latency_min = 100;
    u_memory.latency_max = 100;
    /*verilator unroll_disable*/
    for (int lane = 0; lane < 4; lane++) begin
      /*verilator unroll_disable*/
      for (int n = 0; n < 160; n++)
        void'(send_block(lane, block_in(lane + 4 * (n % 2), n % 64, 3'd0, free_tag(1000 + n)), 2'($urandom),
                         2'($urandom), EXPECT_DATA));
    end
    cycles(150);
    beats_before = u_memory.beats_total;
    cycles(300);
    stream_rate = real'(u_memory.beats_total - beats_before) / 300.0;
    drain();
    $display("BENCH misses into eight slices at memory latency %0d: %0.3f blocks a cycle", u_memory.latency_min,
             stream_rate);
    if (stream_rate < 0.95)
      fail($sformatf("misses into eight slices fill %0.3f blocks a cycle, below one a cycle", stream_rate));

    fill_under_full_hits();
  endtask

  // Waits for the data beat of a read of the address issued after a cycle, and returns its cycle
  task automatic wait_beat(logic [39:0] address, longint since, output longint beat);
    longint start;
    start = cycle;
    while (!u_memory.last_beat.exists(address) || u_memory.last_beat[address] < since) begin
      @(posedge clk);
      if (cycle - start > 500) begin
        fail($sformatf("no data beat for %h in 500 cycles", address));
        break;
      end
    end
    beat = u_memory.last_beat.exists(address) ? u_memory.last_beat[address] : cycle;
  endtask

  // A fill while three lanes read the slice's banks in every cycle, in every slice. Its words wait
  // in the bank write queue until their age takes a cycle from the hits. Before each one, a fill
  // with a single hit timed into its decode leaves a different number of words in the queue, so
  // that each queue entry in turn is the one left waiting.
  localparam int FILL_HIT_CYCLES = 24;

  task automatic fill_under_full_hits();
    logic [24:0] hits [$];
    logic [24:0] block;
    longint      since;
    longint      beat;
    int          miss;
    int          probe;
    int          latency;
    int          worst;

    sequence_name = "fill_under_full_hits";
    setup_descriptor(1, 36'h0_4321_0000, 12'd1024);
    u_memory.latency_min = 10;
    u_memory.latency_max = 10;
    worst = 0;
    /*verilator unroll_disable*/
    for (int slice = 0; slice < 8; slice++) begin
      hits.delete();
      /*verilator unroll_disable*/
      for (int line = 0; line < 16; line++) begin
        hits.push_back(block_in(slice, line, 3'd1, free_tag(3000 + 16 * slice + line)));
        void'(send_block(line % 4, hits[line], 2'($urandom), 2'($urandom), EXPECT_DATA));
      end
      drain();

      /*verilator unroll_disable*/
      for (int step = 0; step < 8; step++) begin
        block = block_in(slice, 16 + 2 * step, 3'd1, free_tag(3200 + 16 * slice + step));
        since = cycle;
        void'(send_block(0, block, 2'($urandom), 2'($urandom), EXPECT_DATA));
        wait_beat(address_of(block), since, beat);
        cycles(2 + step % 4);
        void'(send_block(1, hits[$urandom_range(15)], 2'($urandom), 2'($urandom), EXPECT_DATA));
        drain();

        block = block_in(slice, 17 + 2 * step, 3'd1, free_tag(3400 + 16 * slice + step));
        /*verilator unroll_disable*/
        for (int lane = 1; lane < 4; lane++) begin
          /*verilator unroll_disable*/
          for (int n = 0; n < 50; n++)
            void'(send_block(lane, hits[$urandom_range(15)], 2'($urandom), 2'($urandom), EXPECT_DATA));
        end
        cycles(10);
        since = cycle;
        miss  = send_block(0, block, 2'($urandom), 2'($urandom), EXPECT_DATA);
        wait_beat(address_of(block), since, beat);
        cycles(FILL_HIT_CYCLES - 2);
        probe = send_block(0, block, 2'($urandom), 2'($urandom), EXPECT_DATA);
        wait_answered(probe);
        latency = int'(requests[probe].answer_cycle - requests[probe].accept_cycle);
        if (lane_queue[1].size() == 0)
          fail($sformatf("slice %0d step %0d: the hit stream ended before the request for the filled block", slice,
                         step));
        else if (requests[probe].accept_cycle - beat < FILL_HIT_CYCLES)
          fail($sformatf("slice %0d step %0d: request accepted %0d cycles after the data beat, before %0d", slice,
                         step, requests[probe].accept_cycle - beat, FILL_HIT_CYCLES));
        else if (latency > 10)
          fail($sformatf("%s accepted %0d cycles after its block's data beat under a full hit stream took %0d cycles",
                         describe(probe), requests[probe].accept_cycle - beat, latency));
        if (latency > worst)
          worst = latency;
        drain();
      end
    end
    $display("BENCH %s: a request for the filled block answered after at most %0d cycles", sequence_name, worst);
    sequence_name = "";
  endtask

  task automatic run_random();
    logic [2:0]  desc;
    logic [10:0] bx;
    logic [10:0] by;
    standard_descriptors();

    // Descriptors 4 and 5 share texture 0's base, at equal coordinates
    setup_descriptor(4, desc_base[0], desc_pitch[0]);
    setup_descriptor(5, desc_base[0], desc_pitch[0]);

    u_memory.latency_min     = 2;
    u_memory.latency_max     = 90;
    u_memory.reorder         = 1'b1;
    u_memory.arready_percent = 70;

    /*verilator unroll_disable*/
    for (int lane = 0; lane < 4; lane++) begin
      /*verilator unroll_disable*/
      for (int n = 0; n < 900; n++) begin

        // Half the requests fall in a small footprint that stays cached, half in one that conflicts
        desc = 3'($urandom_range(5));
        if ($urandom_range(1) == 0) begin
          bx = 11'($urandom_range(7));
          by = 11'($urandom_range(7));
          desc[2] = 1'b0;
        end else begin
          bx = 11'($urandom_range(23));
          by = 11'($urandom_range(23));
        end
        void'(send(lane, desc, bx, by, 2'($urandom), 2'($urandom), EXPECT_AUTO, $urandom_range(3) == 0 ? 2 : 0));
      end
    end
    drain();
    $display("BENCH %0d requests, %0d reads, at most %0d reads outstanding", accepted_count, u_memory.reads_total,
             u_memory.max_outstanding);
  endtask

  // ==========================================================================
  // Run: errors
  // ==========================================================================

  task automatic run_errors();
    logic [24:0] block_a;
    logic [24:0] block_p;
    logic [24:0] block_q;
    logic [24:0] block_b;
    logic [39:0] address_a;
    logic [39:0] address_p;
    int          a1, a3, a5, p, b;
    logic [31:0] data;

    standard_descriptors();
    u_memory.latency_min = 40;
    u_memory.latency_max = 40;

    // Blocks of slice 2: P on line 5, A and B share line 9, Q on line 12
    block_p   = block_in(2, 5, 3'd1, free_tag(1));
    block_a   = block_in(2, 9, 3'd1, free_tag(2));
    block_b   = block_in(2, 9, 3'd1, free_tag(3));
    block_q   = block_in(2, 12, 3'd1, free_tag(4));
    address_a = block_address(block_a[24:22], block_a[21:11], block_a[10:0]);
    address_p = block_address(block_p[24:22], block_p[21:11], block_p[10:0]);

    // SLVERR for A with a secondary behind another primary
    u_memory.plan_responses(address_a, SLVERR, DECERR, 2);
    p  = send_block(0, block_p, 2'd0, 2'd0, EXPECT_DATA);
    a1 = send_block(0, block_a, 2'd1, 2'd0, EXPECT_ERROR, 1);
    wait_accepted(a1);
    cycles(4);
    void'(send_block(1, block_a, 2'd2, 2'd1, EXPECT_ERROR));
    drain();
    lite_expect(STATUS, 32'h1, 32'h1);
    lite_expect(ERROR_INFO, {27'd0, 3'd2, SLVERR});

    // STATUS.AXI_ERROR clears on a write of 1
    lite_write(STATUS, 32'h1);
    lite_expect(STATUS, 32'h0, 32'h3);

    // A fetches again and gets DECERR, again with a secondary behind another primary
    void'(send_block(2, block_q, 2'd3, 2'd3, EXPECT_DATA));
    a3 = send_block(2, block_a, 2'd0, 2'd2, EXPECT_ERROR, 1);
    wait_accepted(a3);
    cycles(4);
    void'(send_block(3, block_a, 2'd3, 2'd1, EXPECT_ERROR));
    drain();
    if (reads_of(address_a, 0) != 2)
      fail($sformatf("block A read %0d times, expected 2", reads_of(address_a, 0)));
    lite_expect(STATUS, 32'h1, 32'h1);
    lite_expect(ERROR_INFO, {27'd0, 3'd2, DECERR});

    // A third fetch succeeds, with a conflict on its line parked behind it
    a5 = send_block(0, block_a, 2'd1, 2'd1, EXPECT_DATA);
    wait_accepted(a5);
    cycles(4);
    b  = send_block(1, block_b, 2'd2, 2'd2, EXPECT_DATA);
    drain();
    if (requests[b].answer_cycle < requests[a5].answer_cycle)
      fail("a request parked on a line was answered before the miss that locked the line");

    // Conflicts parked on a line whose fill fails are fetched afterwards
    block_p   = block_in(2, 5, 3'd1, free_tag(5));
    address_p = block_address(block_p[24:22], block_p[21:11], block_p[10:0]);
    u_memory.plan_responses(address_p, DECERR, OKAY, 1);
    p = send_block(0, block_p, 2'd0, 2'd0, EXPECT_ERROR);
    wait_accepted(p);
    void'(send_block(0, block_in(2, 5, 3'd2, free_tag(6)), 2'd0, 2'd0, EXPECT_DATA));
    cycles(3);
    void'(send_block(1, block_in(2, 5, 3'd3, free_tag(7)), 2'd0, 2'd0, EXPECT_DATA));
    drain();

    // Random errors under four-lane traffic
    lite_write(STATUS, 32'h3);
    u_memory.latency_min   = 2;
    u_memory.latency_max   = 60;
    u_memory.reorder       = 1'b1;
    u_memory.error_percent = 15;
    /*verilator unroll_disable*/
    for (int lane = 0; lane < 4; lane++) begin
      /*verilator unroll_disable*/
      for (int n = 0; n < 300; n++)
        void'(send(lane, 3'($urandom_range(3)), 11'($urandom_range(15)), 11'($urandom_range(15)),
                   2'($urandom), 2'($urandom), EXPECT_AUTO, $urandom_range(1)));
    end
    drain();
    u_memory.error_percent = 0;
    if (error_answers == 0)
      fail("no tex_error answers under random errors");
    lite_read(STATUS, data);
    if (!data[0])
      fail("STATUS.AXI_ERROR not set after random errors");
    $display("BENCH %0d error answers of %0d", error_answers, answered_count);
  endtask

  // ==========================================================================
  // Run: codes
  // ==========================================================================

  function automatic logic [127:0] coded_block(logic [2:0] codes [4], logic [1:0] transform);
    logic [127:0] block;
    int           position;
    block = {$urandom, $urandom, $urandom, $urandom};
    block[1:0] = transform;
    position = 42;
    /*verilator unroll_disable*/
    for (int q = 0; q < 4; q++) begin
      if (position + 3 <= 128)
        block[position +: 3] = codes[q];
      else if (position < 128)
        /*verilator unroll_disable*/
        for (int i = 0; position + i < 128; i++)
          block[position + i] = codes[q][i];
      position += int'(model_code_length(codes[q], b0_stepping));
    end
    return block;
  endfunction

  task automatic run_codes();
    logic [2:0]  codes [4];
    logic [24:0] block;
    logic [39:0] address;
    int          count;
    setup_descriptor(0, 36'h0_00c0_0000, 12'd64);
    u_memory.latency_min = 4;
    u_memory.latency_max = 30;

    // Every code in every subblock position, under every transform, and random sequences past bit 127
    count = 0;
    /*verilator unroll_disable*/
    for (int code = 0; code < 8; code++) begin
      /*verilator unroll_disable*/
      for (int transform = 0; transform < 4; transform++) begin
        /*verilator unroll_disable*/
        for (int variant = 0; variant < 3; variant++) begin
          /*verilator unroll_disable*/
          for (int q = 0; q < 4; q++)
            codes[q] = variant == 0 ? 3'(code) : 3'($urandom_range(7));
          if (variant == 2)
            codes[0] = 3'(code);
          block   = {3'd0, 11'(count % 32), 11'(count / 32)};
          address = block_address(3'd0, block[21:11], block[10:0]);
          set_block(address, coded_block(codes, 2'(transform)));
          count++;
        end
      end
    end

    // Long codes first, so that the last subblocks start past bit 127
    /*verilator unroll_disable*/
    for (int n = 0; n < 32; n++) begin
      codes[0] = 3'($urandom_range(7, 6));
      codes[1] = 3'($urandom_range(7, 6));
      codes[2] = 3'($urandom_range(7));
      codes[3] = 3'($urandom_range(7));
      block   = {3'd0, 11'(count % 32), 11'(count / 32)};
      address = block_address(3'd0, block[21:11], block[10:0]);
      set_block(address, coded_block(codes, 2'($urandom)));
      count++;
    end

    // All sixteen texels of every block, and the wrapping origins
    /*verilator unroll_disable*/
    for (int n = 0; n < count; n++) begin
      block = {3'd0, 11'(n % 32), 11'(n / 32)};
      /*verilator unroll_disable*/
      for (int k = 0; k < 6; k++)
        void'(send_block(n % 4, block, k < 4 ? 2'(2 * (k % 2)) : 2'd3, k < 4 ? 2'(2 * (k / 2)) : 2'(k - 2),
                         EXPECT_DATA));
    end
    drain();
  endtask

  // ==========================================================================
  // Run: code7_flat
  // ==========================================================================

  // In stepping B0 code 7 is three bits long and every residual reads as zero
  task automatic run_code7_flat();
    logic [2:0]   codes [4];
    logic [24:0]  block;
    logic [39:0]  address;
    logic [127:0] content;
    logic [511:0] texels;
    logic [31:0]  flat_texel;
    logic [2:0]   code;
    int           position;
    int           flat_count;
    int           lane;

    if (!b0_stepping)
      fail("run code7_flat needs +stepping=b0");

    // A pitch of 2048 blocks keeps every block of a descriptor at its own address
    /*verilator unroll_disable*/
    for (int d = 0; d < 4; d++)
      setup_descriptor(d, {4'(d + 4), 32'($urandom)} & 36'hf_ffff_ff00, 12'd2048);
    u_memory.latency_min = 4;
    u_memory.latency_max = 40;
    u_memory.reorder     = 1'b1;

    // Twelve blocks in each slice: flat under every transform, code 7 in each
    // position among other codes, after long codes, and random mixes
    block_set.delete();
    /*verilator unroll_disable*/
    for (int k = 0; k < 12; k++) begin
      /*verilator unroll_disable*/
      for (int slice = 0; slice < 8; slice++) begin
        /*verilator unroll_disable*/
        for (int q = 0; q < 4; q++) begin
          if (k < 4)
            codes[q] = 3'd7;
          else if (k < 8)
            codes[q] = q == k - 4 ? 3'd7 : 3'($urandom_range(6));
          else if (k == 8)
            codes[q] = q < 2 ? 3'd6 : 3'd7;
          else if (k == 9)
            codes[q] = q == 0 || q == 3 ? 3'd7 : 3'd6;
          else
            codes[q] = $urandom_range(1) == 0 ? 3'd7 : 3'($urandom_range(6));
        end
        block   = block_in(slice, k, 3'(k % 4), free_tag(16 * slice + k));
        address = address_of(block);
        content = coded_block(codes, k < 4 ? 2'(k) : 2'($urandom));
        set_block(address, content);
        block_set.push_back(block);

        // A block of flat subblocks decodes to its base color everywhere
        if (k < 4) begin
          texels     = decoded_block(address);
          flat_texel = model_color(content[1:0], content[33:2]);
          /*verilator unroll_disable*/
          for (int i = 0; i < 16; i++)
            if (texels[32*i +: 32] !== flat_texel)
              fail($sformatf("model: texel %0d of a flat block is %h, not the base color %h", i,
                             texels[32*i +: 32], flat_texel));
        end
      end
    end

    // Flat subblocks that start inside the block
    flat_count = 0;
    foreach (block_set[i]) begin
      content  = memory_block(address_of(block_set[i]));
      position = 42;
      /*verilator unroll_disable*/
      for (int q = 0; q < 4; q++) begin
        code = 3'(model_field(content, position, 3));
        if (code == 3'd7)
          flat_count++;
        position += int'(model_code_length(code, 1'b1));
      end
    end

    // Misses: all sixteen texels of every block, and a wrapping origin
    foreach (block_set[i]) begin
      lane = (slice_of_block(block_set[i]) + i / 8) % 4;
      /*verilator unroll_disable*/
      for (int k = 0; k < 5; k++)
        void'(send_block(lane, block_set[i], k < 4 ? 2'(2 * (k % 2)) : 2'd3, k < 4 ? 2'(2 * (k / 2)) : 2'd3,
                         EXPECT_DATA));
    end
    drain();

    // Hits from every lane
    /*verilator unroll_disable*/
    for (int n = 0; n < 2 * block_set.size(); n++)
      void'(send_block(n % 4, block_set[n / 2], 2'($urandom), 2'($urandom), EXPECT_DATA));
    drain();
    $display("BENCH %0d blocks in eight slices with %0d flat subblocks, %0d requests", block_set.size(),
             flat_count, accepted_count);
  endtask

  // ==========================================================================
  // Protocol model counterexamples
  // ==========================================================================

  // Secondary on a valid locked line: B parked while A fills, A2 after A's tag word is valid
  task automatic valid_locked_secondary();
    logic [24:0] block_a;
    logic [24:0] block_b;
    logic [39:0] address_a;
    longint      since;
    longint      fill_cycle;
    int          b;
    int          point;
    int          offset;
    int          first_offset;
    int          last_offset;

    sequence_name = "valid_locked_secondary";
    u_memory.latency_min = 2;
    u_memory.latency_max = 2;
    point        = 0;
    first_offset = 1 << 30;
    last_offset  = -(1 << 30);

    /*verilator unroll_disable*/
    for (int b_delay = 0; b_delay <= 8; b_delay++) begin
      /*verilator unroll_disable*/
      for (int a2_delay = 1; a2_delay <= 3; a2_delay++) begin
        block_a   = block_in(0, 0, 3'd0, free_tag(200 + 2 * point));
        block_b   = block_in(0, 0, 3'd0, free_tag(201 + 2 * point));
        address_a = address_of(block_a);
        u_memory.hold(address_a);
        since = cycle;
        void'(send_block(0, block_a, 2'd0, 2'd0, EXPECT_DATA));
        wait_read(address_a, since);
        cycles(2);

        // A beat released at a falling edge is taken two edges later, and so is a request queued there
        @(negedge clk);
        /*verilator unroll_disable*/
        for (int step = 0; step <= b_delay + a2_delay; step++) begin
          if (step == 0)
            u_memory.release_hold(address_a);
          if (step == b_delay)
            b = send_block(1, block_b, 2'd1, 2'd1, EXPECT_DATA);
          if (step == b_delay + a2_delay)
            void'(send_block(1, block_a, 2'd2, 2'd2, EXPECT_DATA));
          @(negedge clk);
        end
        fill_cycle = u_memory.last_beat[address_a];
        drain();

        offset = int'(requests[b].accept_cycle - fill_cycle);
        if (offset < first_offset)
          first_offset = offset;
        if (offset > last_offset)
          last_offset = offset;
        point++;
      end
    end
    $display("BENCH %s: %0d points, B accepted %0d to %0d cycles after A's fill beat", sequence_name, point,
             first_offset, last_offset);
    sequence_name = "";
  endtask

  // Lookup in the cycle of a primary decision: B and A2 back to back on a line valid for A
  task automatic lookup_at_primary_decision();
    logic [24:0] block_a;
    logic [24:0] block_b;
    logic [39:0] address_a;
    longint      since;
    int          a2, b;

    sequence_name = "lookup_at_primary_decision";
    u_memory.latency_min = 4;
    u_memory.latency_max = 4;
    block_a   = {3'd0, 11'd0, 11'd0};
    address_a = address_of(block_a);
    void'(send_block(0, block_a, 2'd0, 2'd0, EXPECT_DATA));
    drain();

    /*verilator unroll_disable*/
    for (int gap = 0; gap < 4; gap++) begin
      block_b = gap == 0 ? {3'd0, 11'd32, 11'd0} : block_in(0, 0, 3'd0, free_tag(300 + gap));
      since = cycle;
      b  = send_block(0, block_b, 2'd1, 2'd1, EXPECT_DATA);
      a2 = send_block(0, block_a, 2'd2, 2'd2, EXPECT_DATA, gap);
      drain();
      if (requests[a2].accept_cycle - requests[b].accept_cycle != gap + 1)
        fail($sformatf("A2 accepted %0d cycles after B, not %0d", requests[a2].accept_cycle - requests[b].accept_cycle,
                       gap + 1));
      check_read_order('{address_of(block_b), address_a}, since);
    end
    sequence_name = "";
  endtask

  // Re-lookup of the filling block: A1 primary, A2 secondary, B parked, A3 parked behind B
  task automatic relookup_filling_block();
    logic [24:0] block_a;
    logic [24:0] block_b;
    logic [39:0] address_a;
    longint      since;
    int          a3;

    sequence_name = "relookup_filling_block";
    u_memory.latency_min = 4;
    u_memory.latency_max = 4;
    block_a   = block_in(0, 0, 3'd0, free_tag(400));
    block_b   = block_in(0, 0, 3'd0, free_tag(401));
    address_a = address_of(block_a);
    u_memory.hold(address_a);
    since = cycle;
    void'(send_block(0, block_a, 2'd0, 2'd0, EXPECT_DATA));
    void'(send_block(0, block_a, 2'd1, 2'd2, EXPECT_DATA));
    void'(send_block(0, block_b, 2'd2, 2'd1, EXPECT_DATA));
    a3 = send_block(0, block_a, 2'd3, 2'd3, EXPECT_DATA);
    wait_accepted(a3);
    cycles(30);
    u_memory.release_hold(address_a);
    drain();
    check_read_order('{address_a, address_of(block_b), address_a}, since);
    sequence_name = "";
  endtask

  // Fills matched by send order when a disabled answer or a read comes back after a primary issued from the head
  task automatic fill_order_disabled();
    logic [24:0] block_a;
    logic [24:0] block_b;
    logic [24:0] block_c;
    logic [24:0] block_p;
    logic [39:0] address_p;
    logic [39:0] address_c;
    logic [39:0] address_a;
    longint      since;
    int          c;

    sequence_name = "fill_order_disabled";
    u_memory.latency_min = 4;
    u_memory.latency_max = 4;
    enable_descriptor(1, 1'b0);

    // As found: A and C on disabled descriptor 1, B on A's line
    block_a = {3'd1, 11'd0, 11'd0};
    block_b = {3'd0, 11'd13, 11'd0};
    block_c = {3'd1, 11'd0, 11'd4};
    void'(send_block(0, block_a, 2'd0, 2'd0, EXPECT_ERROR));
    void'(send_block(0, block_b, 2'd1, 2'd1, EXPECT_DATA));
    void'(send_block(0, block_c, 2'd2, 2'd2, EXPECT_ERROR));
    drain();

    // C's answer held behind P's read, so that it arrives after B is issued from the head
    block_b   = block_in(1, 8, 3'd0, free_tag(500));
    block_p   = block_in(1, 12, 3'd0, free_tag(501));
    address_p = address_of(block_p);
    u_memory.hold(address_p);
    void'(send_block(0, block_a, 2'd0, 2'd0, EXPECT_ERROR));
    void'(send_block(0, block_b, 2'd1, 2'd1, EXPECT_DATA));
    void'(send_block(0, block_p, 2'd2, 2'd2, EXPECT_DATA));
    c = send_block(0, block_c, 2'd3, 2'd3, EXPECT_ERROR);
    wait_accepted(c);
    cycles(40);
    if (requests[c].answered)
      fail("C's disabled answer came before the earlier read of its slice returned");
    u_memory.release_hold(address_p);
    drain();

    // With data: A's and C's reads held, C released once B's read is out
    block_a   = block_in(1, 8, 3'd0, free_tag(502));
    block_b   = block_in(1, 8, 3'd0, free_tag(503));
    block_c   = block_in(1, 40, 3'd0, free_tag(504));
    address_a = address_of(block_a);
    address_c = address_of(block_c);
    u_memory.hold(address_a);
    u_memory.hold(address_c);
    since = cycle;
    void'(send_block(0, block_a, 2'd0, 2'd1, EXPECT_DATA));
    void'(send_block(0, block_b, 2'd1, 2'd0, EXPECT_DATA));
    c = send_block(0, block_c, 2'd2, 2'd3, EXPECT_DATA);
    wait_accepted(c);
    cycles(20);
    u_memory.release_hold(address_a);
    wait_read(address_of(block_b), since, 200);
    cycles(10);
    u_memory.release_hold(address_c);
    drain();
    check_read_order('{address_a, address_c, address_of(block_b)}, since);

    enable_descriptor(1, 1'b1);
    sequence_name = "";
  endtask

  // A miss answered on a lane that streams hits from the three slices numbered below its own, cyclically,
  // for every lane and slice
  task automatic response_fairness();
    logic [24:0] block;
    int          id;
    int          alone;
    int          latency;
    int          worst;
    int          choice;
    int          reads_before;

    sequence_name = "response_fairness";
    u_memory.latency_min = 10;
    u_memory.latency_max = 10;
    make_hit_set(2);
    warm_set();

    block = block_in(0, 43, 3'd2, free_tag(799));
    id    = send_block(0, block, 2'd0, 2'd0, EXPECT_DATA);
    drain();
    alone = int'(requests[id].answer_cycle - requests[id].accept_cycle);

    // Round-robin per lane bounds the wait behind the hits to a few cycles
    worst = 0;
    /*verilator unroll_disable*/
    for (int slice = 0; slice < 8; slice++) begin
      /*verilator unroll_disable*/
      for (int lane = 0; lane < 4; lane++) begin
        block = block_in(slice, 44 + lane, 3'd2, free_tag(800 + 4 * slice + lane));
        id    = send_block(lane, block, 2'd1, 2'd1, EXPECT_DATA);
        reads_before = read_log.size();
        /*verilator unroll_disable*/
        for (int n = 0; n < 60; n++) begin
          do
            choice = $urandom_range(block_set.size() - 1);
          while (slice_of_block(block_set[choice]) != (slice + 5 + n % 3) % 8);
          void'(send_block(lane, block_set[choice], 2'($urandom), 2'($urandom), EXPECT_DATA));
        end
        drain();
        if (read_log.size() - reads_before != 1)
          fail($sformatf("%0d reads for one miss among hits", read_log.size() - reads_before));
        latency = int'(requests[id].answer_cycle - requests[id].accept_cycle);
        if (latency > worst)
          worst = latency;
        if (latency > alone + 16)
          fail($sformatf("%s answered after %0d cycles behind hits of other slices, %0d alone", describe(id), latency,
                         alone));
      end
    end
    $display("BENCH %s: miss answered after %0d cycles alone, at most %0d behind hits", sequence_name, alone, worst);
    sequence_name = "";
  endtask

  // Back-to-back fills into one slice while three lanes stream hits into it, in every slice.
  // Every new block is then read whole, so that a word lost or misplaced in the bank write queue is seen.
  task automatic fill_stream_under_hits();
    logic [24:0] fresh [$];
    int          reads_before;

    sequence_name = "fill_stream_under_hits";
    u_memory.latency_min = 4;
    u_memory.latency_max = 4;
    /*verilator unroll_disable*/
    for (int slice = 0; slice < 8; slice++) begin
      make_hit_set(0);
      /*verilator unroll_disable*/
      for (int line = 0; line < 8; line++)
        block_set.push_back(block_in(slice, line, 3'($urandom_range(3)), 16'($urandom)));
      warm_set();
      fresh.delete();
      /*verilator unroll_disable*/
      for (int n = 0; n < 16; n++)
        fresh.push_back(block_in(slice, 16 + n, 3'd1, free_tag(900 + n)));

      reads_before = read_log.size();
      /*verilator unroll_disable*/
      for (int lane = 1; lane < 4; lane++) begin
        /*verilator unroll_disable*/
        for (int n = 0; n < 100; n++)
          void'(send_block(lane, block_set[$urandom_range(7)], 2'($urandom), 2'($urandom), EXPECT_DATA));
      end
      cycles(10);
      foreach (fresh[i])
        void'(send_block(0, fresh[i], 2'($urandom), 2'($urandom), EXPECT_DATA));
      drain();

      foreach (fresh[i]) begin
        /*verilator unroll_disable*/
        for (int k = 0; k < 4; k++)
          void'(send_block(k, fresh[i], 2'(2 * (k % 2)), 2'(2 * (k / 2)), EXPECT_DATA));
      end
      drain();
      if (read_log.size() - reads_before != fresh.size())
        fail($sformatf("slice %0d made %0d reads for %0d new blocks among cached ones", slice,
                       read_log.size() - reads_before, fresh.size()));
    end
    sequence_name = "";
  endtask

  // ==========================================================================
  // Run: conflict
  // ==========================================================================

  task automatic run_conflict();
    logic [24:0] block_a, block_b, block_c, block_p, block_q, block_r, block_other;
    logic [39:0] address_a, address_p;
    int          a1, a2, b, c, p, q, r1, r3, miss;
    int          ids [$];
    int          reads_before;
    int          bound;
    longint      since;

    standard_descriptors();
    lookup_at_primary_decision();
    valid_locked_secondary();
    relookup_filling_block();
    fill_order_disabled();
    u_memory.latency_min = 30;
    u_memory.latency_max = 30;

    // (1) A and B share a line: A1 primary, B parked, A2 before A's fill, which must fetch A again
    sequence_name = "relookup_secondary";
    block_a   = block_in(1, 20, 3'd0, free_tag(11));
    block_b   = block_in(1, 20, 3'd0, free_tag(12));
    address_a = block_address(block_a[24:22], block_a[21:11], block_a[10:0]);
    u_memory.hold(address_a);
    since = cycle;
    a1 = send_block(0, block_a, 2'd0, 2'd0, EXPECT_DATA);
    wait_accepted(a1);
    cycles(3);
    b  = send_block(1, block_b, 2'd1, 2'd1, EXPECT_DATA);
    wait_accepted(b);
    cycles(3);
    a2 = send_block(2, block_a, 2'd2, 2'd2, EXPECT_DATA);
    wait_accepted(a2);
    cycles(40);
    u_memory.release_hold(address_a);
    drain();
    check_read_order('{address_a, address_of(block_b), address_a}, since);
    $display("BENCH case 1: A1 at %0d, B at %0d, A2 at %0d", requests[a1].answer_cycle, requests[b].answer_cycle,
             requests[a2].answer_cycle);
    sequence_name = "";

    // (2) P in flight in slice 0, Q misses on a disabled descriptor
    block_p   = block_in(0, 3, 3'd0, free_tag(13));
    block_q   = block_in(0, 7, 3'd6, free_tag(14));
    address_p = block_address(block_p[24:22], block_p[21:11], block_p[10:0]);
    enable_descriptor(6, 1'b0);
    u_memory.hold(address_p);
    p = send_block(0, block_p, 2'd1, 2'd0, EXPECT_DATA);
    wait_accepted(p);
    cycles(3);
    q = send_block(1, block_q, 2'd0, 2'd1, EXPECT_ERROR);
    wait_accepted(q);
    cycles(40);
    if (requests[q].answered)
      fail("the disabled miss was answered before the earlier read of its slice returned");
    u_memory.release_hold(address_p);
    drain();
    enable_descriptor(6, 1'b1);
    q = send_block(1, block_q, 2'd0, 2'd1, EXPECT_DATA);
    drain();
    q = send_block(1, block_q, 2'd3, 2'd3, EXPECT_DATA);
    drain();

    // (2) A, B parked, C: reads go out A, C, B
    block_a   = block_in(5, 30, 3'd2, free_tag(15));
    block_b   = block_in(5, 30, 3'd2, free_tag(16));
    block_c   = block_in(5, 31, 3'd2, free_tag(17));
    address_a = block_address(block_a[24:22], block_a[21:11], block_a[10:0]);
    u_memory.hold(address_a);
    reads_before = read_log.size();
    a1 = send_block(0, block_a, 2'd0, 2'd0, EXPECT_DATA);
    b  = send_block(0, block_b, 2'd1, 2'd0, EXPECT_DATA);
    c  = send_block(0, block_c, 2'd2, 2'd0, EXPECT_DATA);
    wait_accepted(c);
    cycles(40);
    u_memory.release_hold(address_a);
    drain();
    if (read_log.size() - reads_before != 3)
      fail($sformatf("case 2: %0d reads for A, B and C", read_log.size() - reads_before));
    else if (read_log[reads_before].address != requests[a1].address ||
             read_log[reads_before + 1].address != requests[c].address ||
             read_log[reads_before + 2].address != requests[b].address)
      fail("case 2: reads did not go out in the order A, C, B");

    // (6) R1 (line i, tag T), R2 (line i, tag T'), R3 (line j, tag T) with line j holding another block
    block_other = block_in(4, 2, 3'd3, free_tag(18));
    void'(send_block(0, block_other, 2'd0, 2'd0, EXPECT_DATA));
    drain();
    block_a   = block_in(4, 10, 3'd3, free_tag(19));
    block_b   = block_in(4, 10, 3'd3, free_tag(20));
    block_c   = block_in(4, 2, 3'd3, free_tag(19));
    if (model_tag(block_a[24:22], block_a[21:11], block_a[10:0]) != model_tag(block_c[24:22], block_c[21:11], block_c[10:0]))
      fail("case 6: R1 and R3 do not share a tag");
    address_a = block_address(block_a[24:22], block_a[21:11], block_a[10:0]);
    u_memory.hold(address_a);
    r1 = send_block(0, block_a, 2'd0, 2'd0, EXPECT_DATA);
    void'(send_block(0, block_b, 2'd1, 2'd1, EXPECT_DATA));
    r3 = send_block(0, block_c, 2'd2, 2'd2, EXPECT_DATA);
    wait_accepted(r3);
    cycles(60);
    u_memory.release_hold(address_a);
    drain();
    if (reads_of(requests[r3].address, requests[r1].accept_cycle) != 1)
      fail("case 6: the request on the line holding another block was not fetched");

    // (7) A miss and secondaries under a full four-lane hit stream into the same slice, in every slice.
    // The missed block is then read whole, so that a fill word lost behind a hit is seen.
    bound = u_memory.latency_max + 80;
    /*verilator unroll_disable*/
    for (int slice = 0; slice < 8; slice++) begin
      make_hit_set(0);
      /*verilator unroll_disable*/
      for (int line = 0; line < 16; line++)
        block_set.push_back(block_in(slice, line, 3'($urandom_range(3)), 16'($urandom)));
      warm_set();
      block_r = block_in(slice, 40, 3'd1, free_tag(21 + slice));
      reads_before = read_log.size();
      /*verilator unroll_disable*/
      for (int lane = 0; lane < 4; lane++) begin
        /*verilator unroll_disable*/
        for (int n = 0; n < 100; n++)
          void'(send_block(lane, block_set[$urandom_range(15)], 2'($urandom), 2'($urandom), EXPECT_DATA));
      end
      cycles(20);
      ids.delete();
      miss = new_request(0, block_r[24:22], block_r[21:11], block_r[10:0], 2'd0, 2'd0, EXPECT_DATA, 0);
      lane_queue[0].push_front(miss);
      /*verilator unroll_disable*/
      for (int lane = 1; lane < 4; lane++) begin
        ids.push_back(new_request(lane, block_r[24:22], block_r[21:11], block_r[10:0], 2'(lane), 2'(lane), EXPECT_DATA, 0));
        lane_queue[lane].push_front(ids[$]);
      end
      ids.push_back(miss);
      drain();
      foreach (ids[i]) begin
        if (requests[ids[i]].answer_cycle - requests[ids[i]].accept_cycle > bound)
          fail($sformatf("case 7: %s answered after %0d cycles under a hit stream, bound %0d", describe(ids[i]),
                         requests[ids[i]].answer_cycle - requests[ids[i]].accept_cycle, bound));
      end
      $display("BENCH case 7: slice %0d, miss answered after %0d cycles", slice,
               requests[miss].answer_cycle - requests[miss].accept_cycle);
      /*verilator unroll_disable*/
      for (int k = 0; k < 4; k++)
        void'(send_block(k, block_r, 2'(2 * (k % 2)), 2'(2 * (k / 2)), EXPECT_DATA));
      drain();
      if (read_log.size() - reads_before != 1)
        fail($sformatf("case 7: slice %0d made %0d reads for one new block among cached ones", slice,
                       read_log.size() - reads_before));
    end

    response_fairness();
    fill_stream_under_hits();

    // (8) Two and four descriptors at equal coordinates all hit after warm-up
    /*verilator unroll_disable*/
    for (int descriptors = 2; descriptors <= 4; descriptors += 2) begin
      ids.delete();
      /*verilator unroll_disable*/
      for (int bx = 0; bx < 4; bx++) begin
        /*verilator unroll_disable*/
        for (int by = 0; by < 4; by++) begin
          /*verilator unroll_disable*/
          for (int d = 0; d < descriptors; d++)
            ids.push_back(send(d % 4, 3'(d), 11'(64 * descriptors + bx), 11'(by), 2'($urandom), 2'($urandom),
                               EXPECT_DATA));
        end
      end
      drain();
      reads_before = read_log.size();
      foreach (ids[i]) begin
        r1 = send(i % 4, requests[ids[i]].desc, requests[ids[i]].bx, requests[ids[i]].by, 2'($urandom), 2'($urandom),
                  EXPECT_DATA, 2);
        wait_answered(r1);
        if (requests[r1].answer_cycle - requests[r1].accept_cycle != 7)
          fail($sformatf("case 8: %s took %0d cycles, not a hit", describe(r1),
                         requests[r1].answer_cycle - requests[r1].accept_cycle));
      end
      if (read_log.size() != reads_before)
        fail($sformatf("case 8: %0d descriptors at equal coordinates missed after warm-up", descriptors));
    end
  endtask

  // ==========================================================================
  // Invalidation sequences
  // ==========================================================================

  // Invalidation with a miss not yet fetched, and an enable written while it runs
  task automatic invalidation_unfetched_miss();
    logic [24:0]  block_a;
    logic [24:0]  block_r;
    logic [39:0]  address_a;
    longint       since;
    longint       start;
    int           a, r;

    sequence_name = "invalidation_unfetched_miss";
    u_memory.latency_min = 10;
    u_memory.latency_max = 10;
    enable_descriptor(6, 1'b0);
    block_a   = block_in(3, 17, 3'd0, free_tag(600));
    block_r   = block_in(3, 18, 3'd6, free_tag(601));
    address_a = address_of(block_a);

    // A's read is offered and refused. R, disabled, waits behind it in the same slice.
    u_memory.arready_percent = 0;
    since = cycle;
    a = send_block(0, block_a, 2'd1, 2'd2, EXPECT_DATA);
    r = send_block(1, block_r, 2'd0, 2'd0, EXPECT_ERROR);
    wait_accepted(r);
    start = cycle;
    while (!m_axi_arvalid && cycle - start < 100)
      @(posedge clk);
    if (!m_axi_arvalid)
      fail("A's read was never offered");

    // Invalidate, then enable descriptor 6 with new fields while the invalidation waits
    start_invalidation();
    stage_descriptor(6, 36'h0_6600_0000, 12'd200);
    enable_descriptor(6, 1'b1);
    lite_expect(desc_register(6, 12), 32'h1);
    cycles(60);
    if (requests[a].answered)
      fail("A was answered while its read was refused");
    lite_expect(CTRL, 32'h1);
    lite_expect(STATUS, 32'h100, 32'h100);

    u_memory.arready_percent = 100;
    wait_invalidation();
    wait_ready();
    if (reads_of(address_a, since) != 1)
      fail($sformatf("A read %0d times during the invalidation", reads_of(address_a, since)));

    // The tags were cleared: A's new contents are read, and R's block is fetched under the new fields
    set_block(address_a, {$urandom, $urandom, $urandom, $urandom});
    void'(send_block(0, block_a, 2'd1, 2'd2, EXPECT_DATA));
    void'(send_block(1, block_r, 2'd3, 2'd1, EXPECT_DATA));
    drain();
    if (reads_of(address_a, since) != 2)
      fail("A was not read again after the invalidation");
    sequence_name = "";
  endtask

  // Invalidation with requests in every stage and reads held: the tags are cleared after the last fill
  task automatic invalidation_drain();
    logic [24:0]  held [4];
    logic [24:0]  parked [2];
    logic [24:0]  block;
    logic [2:0]   desc;
    logic [10:0]  bx;
    logic [10:0]  by;
    bit           on_held_line;
    int           primary [4];
    int           accepted_before;
    longint       since;

    sequence_name = "invalidation_drain";
    u_memory.latency_min = 20;
    u_memory.latency_max = 60;
    u_memory.reorder     = 1'b1;

    // Four held reads in four slices, two of them with a conflict parked on their line
    since = cycle;
    /*verilator unroll_disable*/
    for (int i = 0; i < 4; i++) begin
      held[i] = block_in(2 * i + 1, 50 + i, 3'd2, free_tag(700 + i));
      u_memory.hold(address_of(held[i]));
      primary[i] = send_block(i, held[i], 2'd0, 2'd0, EXPECT_DATA);
    end
    /*verilator unroll_disable*/
    for (int i = 0; i < 4; i++)
      void'(send_block((i + 1) % 4, held[i], 2'd2, 2'd2, EXPECT_DATA));
    /*verilator unroll_disable*/
    for (int i = 0; i < 2; i++) begin
      parked[i] = block_in(2 * i + 1, 50 + i, 3'd2, free_tag(710 + i));
      void'(send_block((i + 2) % 4, parked[i], 2'd1, 2'd1, EXPECT_DATA));
    end

    // Hits and misses away from the held lines, so that nothing else replaces them
    /*verilator unroll_disable*/
    for (int lane = 0; lane < 4; lane++) begin
      /*verilator unroll_disable*/
      for (int n = 0; n < 120; n++) begin
        desc = 3'($urandom_range(3));
        bx   = 11'($urandom_range(31));
        by   = 11'($urandom_range(31));
        on_held_line = 1'b0;
        foreach (held[i])
          if (model_slice(desc, bx, by) == model_slice(held[i][24:22], held[i][21:11], held[i][10:0]) &&
              model_line(desc, bx, by) == model_line(held[i][24:22], held[i][21:11], held[i][10:0]))
            on_held_line = 1'b1;
        if (!on_held_line)
          void'(send(lane, desc, bx, by, 2'($urandom), 2'($urandom), EXPECT_DATA, $urandom_range(3) == 0 ? 1 : 0));
      end
    end
    foreach (held[i])
      wait_read(address_of(held[i]), since);
    cycles(30);

    // Nothing is answered from a held line or accepted while the invalidation waits
    start_invalidation();
    accepted_before = accepted_count;
    lite_expect(STATUS, 32'h100, 32'h100);
    cycles(100);
    lite_expect(CTRL, 32'h1);
    if (accepted_count != accepted_before)
      fail($sformatf("%0d requests accepted while CTRL.INVALIDATE read 1", accepted_count - accepted_before));
    foreach (primary[i])
      if (requests[primary[i]].answered)
        fail($sformatf("%s answered while its read was held", describe(primary[i])));
    foreach (held[i])
      u_memory.release_hold(address_of(held[i]));
    wait_invalidation();
    drain();

    // New contents of every held and parked block must be read, not taken from a line filled during the invalidation
    since = cycle;
    /*verilator unroll_disable*/
    for (int i = 0; i < 6; i++) begin
      block = i < 4 ? held[i] : parked[i - 4];
      set_block(address_of(block), {$urandom, $urandom, $urandom, $urandom});
      void'(send_block(i % 4, block, 2'd1, 2'd3, EXPECT_DATA));
    end
    drain();
    /*verilator unroll_disable*/
    for (int i = 0; i < 6; i++) begin
      block = i < 4 ? held[i] : parked[i - 4];
      if (reads_of(address_of(block), since) != 1)
        fail($sformatf("block %h read %0d times after the invalidation and a change of its contents, not once",
                       block, reads_of(address_of(block), since)));
    end
    sequence_name = "";
  endtask

  // ==========================================================================
  // Run: config
  // ==========================================================================

  task automatic run_config();
    logic [11:0] unmapped [6] = '{12'h010, 12'h0fc, 12'h180, 12'h1fc, 12'h800, 12'hffc};
    int          accepted_before;
    logic [31:0] data;
    logic [24:0] block;
    logic [35:0] base_x;
    logic [35:0] base_y;
    int          ids [$];
    int          id;
    int          reads_before;

    // Register map
    lite_expect(ID, ID_VALUE);
    lite_expect(CTRL, 32'h0);
    lite_expect(STATUS, 32'h0);
    lite_expect(ERROR_INFO, 32'h0, 32'hffff_ffe0);
    /*verilator unroll_disable*/
    for (int d = 0; d < 8; d++) begin
      lite_write(desc_register(d, 0), 32'hffff_ffff);
      lite_write(desc_register(d, 4), 32'hffff_ffff);
      lite_write(desc_register(d, 8), 32'hffff_ffff);
      lite_expect(desc_register(d, 0), 32'hffff_ffff);
      lite_expect(desc_register(d, 4), 32'h0000_000f);
      lite_expect(desc_register(d, 8), 32'h0000_0fff);
      lite_expect(desc_register(d, 12), 32'h0000_0000);
    end
    lite_write(desc_register(3, 8), 32'h0000_0abc);
    lite_write(desc_register(3, 8), 32'h0000_0d00, 4'b0010);
    lite_expect(desc_register(3, 8), 32'h0000_0dbc);
    lite_write(desc_register(3, 0), 32'h1234_5678, 4'b0101);
    lite_expect(desc_register(3, 0), 32'hff34_ff78);
    foreach (unmapped[i]) begin
      lite_write(unmapped[i], 32'hffff_ffff, 4'hf, SLVERR);
      lite_read(unmapped[i], data, SLVERR);
    end
    lite_expect(CTRL, 32'h0);
    lite_expect(STATUS, 32'h0);
    lite_expect(desc_register(0, 12), 32'h0);

    // Write data offered two lite cycles ahead of its address
    u_lite.address_lag = 2;
    lite_write(desc_register(5, 8), 32'h0000_0321);
    lite_write(desc_register(5, 0), 32'h8765_4321);
    u_lite.address_lag = 0;
    lite_expect(desc_register(5, 8), 32'h0000_0321);
    lite_expect(desc_register(5, 0), 32'h8765_4321);

    // Descriptors and data
    standard_descriptors();
    u_memory.latency_min = 10;
    u_memory.latency_max = 50;
    u_memory.reorder     = 1'b1;

    // Staging writes while enabled change nothing
    block = {3'd2, 11'd5, 11'd9};
    base_x = desc_base[2];
    stage_descriptor(2, 36'h7_0000_0000, 12'd99);
    id = send_block(0, block, 2'd1, 2'd1, EXPECT_DATA);
    drain();
    if (requests[id].address != model_address(base_x, desc_pitch[2], 11'd5, 11'd9))
      fail("a staging write changed an enabled descriptor");

    // Disable during use: hits still answer, misses answer tex_error
    ids.delete();
    /*verilator unroll_disable*/
    for (int n = 0; n < 8; n++)
      ids.push_back(send(n % 4, 3'd1, 11'(n), 11'(2 * n), 2'($urandom), 2'($urandom), EXPECT_DATA));
    drain();
    enable_descriptor(1, 1'b0);
    /*verilator unroll_disable*/
    for (int n = 0; n < 8; n++)
      void'(send(n % 4, 3'd1, 11'(n), 11'(2 * n), 2'($urandom), 2'($urandom), EXPECT_DATA));
    /*verilator unroll_disable*/
    for (int n = 0; n < 8; n++)
      void'(send(n % 4, 3'd1, 11'(n + 100), 11'(2 * n), 2'($urandom), 2'($urandom), EXPECT_ERROR));
    drain();
    lite_expect(STATUS, 32'h2, 32'h2);
    lite_write(STATUS, 32'h2);
    lite_expect(STATUS, 32'h0, 32'h3);

    // Rewrite in the specified order: disable, drain, stage, invalidate, enable
    base_y = 36'h3_3000_0000;
    stage_descriptor(1, base_y, 12'd300);
    invalidate();
    enable_descriptor(1, 1'b1);
    /*verilator unroll_disable*/
    for (int n = 0; n < 8; n++)
      void'(send(n % 4, 3'd1, 11'(n), 11'(2 * n), 2'($urandom), 2'($urandom), EXPECT_DATA));
    drain();

    // Invalidation with misses outstanding and requests in every stage
    sequence_name = "invalidation_under_traffic";
    u_memory.latency_min = 30;
    u_memory.latency_max = 90;
    /*verilator unroll_disable*/
    for (int lane = 0; lane < 4; lane++) begin
      /*verilator unroll_disable*/
      for (int n = 0; n < 200; n++)
        void'(send(lane, 3'($urandom_range(3)), 11'($urandom_range(31)), 11'($urandom_range(31)), 2'($urandom),
                   2'($urandom), EXPECT_AUTO));
    end
    cycles(150);
    invalidation_start();
    fork
      lite_write(CTRL, 32'h1);
    join_none
    cycles(6);
    lite_expect(CTRL, 32'h1);
    invalidation_armed = 1'b1;
    lite_expect(STATUS, 32'h100, 32'h100);
    accepted_before = accepted_count;
    lite_expect(CTRL, 32'h1);
    if (accepted_count != accepted_before)
      fail($sformatf("%0d requests accepted while CTRL.INVALIDATE read 1", accepted_count - accepted_before));
    wait_invalidation();
    drain();
    sequence_name = "";

    // The cache is empty afterwards: a block cached before is read again
    block = {3'd0, 11'd40, 11'd40};
    void'(send_block(0, block, 2'd0, 2'd0, EXPECT_DATA));
    drain();
    invalidate();
    reads_before = read_log.size();
    void'(send_block(0, block, 2'd2, 2'd2, EXPECT_DATA));
    drain();
    if (read_log.size() == reads_before)
      fail("a block cached before an invalidation was not read again");

    invalidation_unfetched_miss();
    invalidation_drain();
    u_memory.latency_min = 30;
    u_memory.latency_max = 90;

    // (3) cfg_rst_n alone after texture X was cached, then texture Y on descriptor 0
    /*verilator unroll_disable*/
    for (int variant = 0; variant < 2; variant++) begin
      base_x = 36'h0_4400_0000 + 36'(variant) * 36'h100_0000;
      base_y = 36'h0_8800_0000 + 36'(variant) * 36'h100_0000;
      enable_descriptor(0, 1'b0);
      stage_descriptor(0, base_x, 12'd128);
      invalidate();
      enable_descriptor(0, 1'b1);
      /*verilator unroll_disable*/
      for (int n = 0; n < 16; n++)
        void'(send(n % 4, 3'd0, 11'(n % 4), 11'(n / 4), 2'd0, 2'd0, EXPECT_DATA));
      drain();
      config_reset();
      if (variant == 0)
        wait_invalidation();
      stage_descriptor(0, base_y, 12'd128);
      enable_descriptor(0, 1'b1);
      if (variant == 1)
        wait_invalidation();
      /*verilator unroll_disable*/
      for (int n = 0; n < 16; n++)
        void'(send(n % 4, 3'd0, 11'(n % 4), 11'(n / 4), 2'd1, 2'd1, EXPECT_DATA));
      drain();
      /*verilator unroll_disable*/
      for (int d = 1; d < 8; d++)
        setup_descriptor(d, desc_base[d], desc_pitch[d]);
    end

    // cfg_rst_n alone with misses waiting for fill credits
    u_memory.latency_min = 120;
    u_memory.latency_max = 120;
    /*verilator unroll_disable*/
    for (int lane = 0; lane < 4; lane++) begin
      /*verilator unroll_disable*/
      for (int n = 0; n < 40; n++)
        void'(send(lane, 3'd0, 11'(8 * n + 2 * lane), 11'(64 + lane), 2'($urandom), 2'($urandom), EXPECT_AUTO));
    end
    cycles(60);
    config_reset();
    drain();
    wait_invalidation();
    /*verilator unroll_disable*/
    for (int d = 0; d < 8; d++)
      setup_descriptor(d, desc_base[d] + 36'h10_0000, desc_pitch[d]);
    u_memory.latency_min = 10;
    u_memory.latency_max = 40;
    /*verilator unroll_disable*/
    for (int n = 0; n < 40; n++)
      void'(send(n % 4, 3'd0, 11'(8 * n), 11'(64), 2'($urandom), 2'($urandom), EXPECT_DATA));
    drain();

    // rst_n released before cfg_rst_n, with requests waiting
    /*verilator unroll_disable*/
    for (int lane = 0; lane < 4; lane++) begin
      /*verilator unroll_disable*/
      for (int n = 0; n < 20; n++)
        void'(send(lane, 3'($urandom_range(7)), 11'($urandom_range(63)), 11'($urandom_range(63)), 2'($urandom),
                   2'($urandom), EXPECT_AUTO));
    end
    cycles(40);
    fork
      begin
        core_reset(CORE_RESET_CYCLES + 3);
        @(posedge clk);
        /*verilator unroll_disable*/
        for (int lane = 0; lane < 4; lane++) begin
          /*verilator unroll_disable*/
          for (int n = 0; n < 10; n++)
            void'(send(lane, 3'($urandom_range(7)), 11'($urandom_range(63)), 11'($urandom_range(63)), 2'($urandom),
                       2'($urandom), EXPECT_ERROR));
        end
      end
      config_reset(150);
    join
    drain();
    wait_invalidation();
    /*verilator unroll_disable*/
    for (int d = 0; d < 8; d++)
      setup_descriptor(d, desc_base[d] + 36'h20_0000, desc_pitch[d]);
    /*verilator unroll_disable*/
    for (int n = 0; n < 40; n++)
      void'(send(n % 4, 3'($urandom_range(7)), 11'($urandom_range(63)), 11'($urandom_range(63)), 2'($urandom),
                 2'($urandom), EXPECT_DATA));
    drain();
  endtask

  // ==========================================================================
  // Run: resets
  // ==========================================================================

  // Random traffic that leaves misses outstanding
  task automatic start_traffic(int per_lane);
    /*verilator unroll_disable*/
    for (int lane = 0; lane < 4; lane++) begin
      /*verilator unroll_disable*/
      for (int n = 0; n < per_lane; n++)
        void'(send(lane, 3'($urandom_range(3)), 11'($urandom_range(31)), 11'($urandom_range(31)), 2'($urandom),
                   2'($urandom), EXPECT_AUTO, $urandom_range(2)));
    end
  endtask

  // A short burst that must be answered with texels
  task automatic check_traffic();
    /*verilator unroll_disable*/
    for (int n = 0; n < 16; n++)
      void'(send(n % 4, 3'($urandom_range(3)), 11'($urandom_range(31)), 11'($urandom_range(31)), 2'($urandom),
                 2'($urandom), EXPECT_DATA));
    drain();
  endtask

  task automatic restore_descriptors();
    /*verilator unroll_disable*/
    for (int d = 0; d < 4; d++)
      setup_descriptor(d, desc_base[d], desc_pitch[d]);
  endtask

  // An access in the first cycle after rst_n ends
  task automatic first_request_after_core_reset(int length, real phase);
    int id;
    @(posedge clk);
    #(period * phase);
    rst_n = 1'b0;
    lanes_offer = 1'b1;
    #(period * length);
    rst_n = 1'b1;
    lanes_offer = 1'b0;
    @(posedge clk);
    id = send(0, 3'd0, 11'd3, 11'd3, 2'd1, 2'd2, EXPECT_DATA);
    wait_answered(id, 2000);
  endtask

  task automatic first_access_after_config_reset(int length, real phase);
    @(posedge clk);
    #(period * phase);
    cfg_rst_n = 1'b0;
    u_lite.offer_all();
    #(period * length);
    cfg_rst_n = 1'b1;
    #(skew);
    u_lite.idle();
    lite_expect(ID, ID_VALUE);
    wait_invalidation();
    restore_descriptors();
  endtask

  task automatic run_resets();
    logic [31:0] data;
    logic [1:0]  response;
    bit          done;
    int          reads_before;

    standard_descriptors();
    u_memory.latency_min = 10;
    u_memory.latency_max = 80;
    u_memory.reorder     = 1'b1;

    // rst_n alone in mid-traffic: every accepted request dropped, descriptors kept, cache empty
    void'(send(0, 3'd1, 11'd9, 11'd9, 2'd0, 2'd0, EXPECT_DATA));
    drain();
    start_traffic(60);
    cycles(120);
    core_reset();
    wait_ready();
    reads_before = read_log.size();
    void'(send(0, 3'd1, 11'd9, 11'd9, 2'd1, 2'd1, EXPECT_DATA));
    drain();
    if (read_log.size() == reads_before)
      fail("a block cached before rst_n was not read again");
    check_traffic();

    // rst_n at its minimum length in each phase of cfg_clk_en, with an access in the first cycle after it
    /*verilator unroll_disable*/
    for (int phase = 0; phase < 4; phase++) begin
      start_traffic(20);
      cycles(40 + phase);
      first_request_after_core_reset(CORE_RESET_CYCLES, 0.3 + 0.1 * phase);
      check_traffic();
    end

    // A response that arrives after the release with no read outstanding is dropped
    start_traffic(10);
    cycles(30);
    core_reset();
    u_memory.stale_id      = 3'd5;
    u_memory.stale_request = 1'b1;
    wait_ready();
    cycles(10);
    if (u_memory.stale_beats != 1)
      fail("the stale read response was not taken");
    check_traffic();

    // cfg_rst_n alone in mid-traffic, at its minimum length in each phase, with an access right after it
    /*verilator unroll_disable*/
    for (int phase = 0; phase < 2; phase++) begin
      start_traffic(30);
      cycles(50 + phase);
      first_access_after_config_reset(LITE_RESET_CYCLES, 0.25 + 0.5 * phase);
      drain();
      check_traffic();
    end

    // Both together at the longer minimum length, in each phase of cfg_clk_en
    /*verilator unroll_disable*/
    for (int phase = 0; phase < 2; phase++) begin
      start_traffic(30);
      cycles(50 + phase);
      both_resets();
      lanes_flush();
      wait_ready();
      wait_invalidation();
      restore_descriptors();
      check_traffic();
    end

    // Each reset in each core cycle of an AXI4-Lite write and read
    /*verilator unroll_disable*/
    for (int offset = 0; offset < 8; offset++) begin
      /*verilator unroll_disable*/
      for (int kind = 0; kind < 2; kind++) begin
        fork
          begin
            u_lite.access(1'b1, desc_register(2, 8), 32'h0000_0123, 4'hf, data, response, done);
          end
          begin
            cycles(offset);
            if (kind == 0)
              core_reset();
            else
              config_reset();
          end
        join
        if (kind == 0) begin
          if (!done || response != OKAY)
            fail($sformatf("AXI4-Lite write under rst_n at offset %0d did not finish", offset));
          wait_ready();
        end else begin
          wait_invalidation();
          restore_descriptors();
        end
        fork
          begin
            u_lite.access(1'b0, ID, '0, '0, data, response, done);
          end
          begin
            cycles(offset);
            if (kind == 0)
              core_reset();
            else
              config_reset();
          end
        join
        if (kind == 0) begin
          if (!done || data != ID_VALUE)
            fail($sformatf("AXI4-Lite read under rst_n at offset %0d read %08h", offset, data));
          wait_ready();
        end else begin
          wait_invalidation();
          restore_descriptors();
        end
      end
    end
    check_traffic();

    // cfg_clk_en held low: resets still act on both ports
    start_traffic(20);
    cycles(30);
    clk_en_hold_low = 1'b1;
    cycles(3);
    fork
      core_reset();
      begin
        cycles(1);
        #(period * 0.4);
        cfg_rst_n = 1'b0;
        u_lite.offer_all();
      end
    join
    cycles(20);
    clk_en_hold_low = 1'b0;
    cycles(2 * LITE_RESET_CYCLES);
    u_lite.idle();
    cfg_rst_n = 1'b1;
    wait_ready();
    wait_invalidation();
    restore_descriptors();
    check_traffic();

    // The phase of cfg_clk_en shifts by a cycle under a reset
    fork
      config_reset();
      begin
        cycles(3);
        clk_en_skip = 1'b1;
      end
    join
    wait_invalidation();
    restore_descriptors();
    check_traffic();

    config_reset_clock_stopped();
  endtask

  // cfg_rst_n alone with lite_clk stopped: the core domain must still start the invalidation
  task automatic config_reset_clock_stopped();
    logic [24:0] block;
    int          offered;

    sequence_name = "config_reset_clock_stopped";
    block = {3'd1, 11'd21, 11'd6};
    void'(send_block(0, block, 2'd0, 2'd0, EXPECT_DATA));
    drain();
    clk_en_hold_low = 1'b1;
    cycles(3);
    @(posedge clk);
    #(period * 0.4);
    cfg_rst_n = 1'b0;

    // Seen within 4 cycles, and req_ready lowered by cycle 8 until the tag clear could have ended
    cycles(8);
    offered = 0;
    /*verilator unroll_disable*/
    for (int n = 8; n < 48; n++) begin
      if (req_ready != '0)
        offered++;
      @(posedge clk);
    end
    if (offered != 0)
      fail($sformatf("req_ready high in %0d of the cycles 8 to 47 after cfg_rst_n fell with lite_clk stopped", offered));
    clk_en_hold_low = 1'b0;
    cycles(2 * LITE_RESET_CYCLES);
    cfg_rst_n = 1'b1;
    wait_ready();
    wait_invalidation();
    restore_descriptors();

    set_block(address_of(block), {$urandom, $urandom, $urandom, $urandom});
    void'(send_block(0, block, 2'd2, 2'd2, EXPECT_DATA));
    drain();
    sequence_name = "";
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  task automatic finish_run();
    drain();
    report_and_finish();
  endtask

  task automatic report_and_finish();
    $display("BENCH run %s: %0d cycles, %0d accepted, %0d answered, %0d with tex_error, %0d reads, %0d register transfers",
             test_name, cycle, accepted_count, answered_count, error_answers, u_memory.reads_total, u_lite.transfers);
    $display("BENCH %0d invalidation ends checked against the requests accepted before them", invalidations_checked);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", error_count);
    $finish;
  endtask

  initial begin
    int    seed;
    string stepping;
    if ($value$plusargs("seed=%d", seed)) begin
      memory_seed = mix(64'(seed));
      void'($urandom(seed));
    end
    if ($value$plusargs("stepping=%s", stepping)) begin
      if (stepping.tolower() == "b0")
        b0_stepping = 1'b1;
      else if (stepping.tolower() != "a0")
        fail($sformatf("unknown stepping %s", stepping));
    end
`ifdef STEPPING_B0
    b0_stepping = 1'b1;
`endif
    #(0.01);
    power_on();
    case (test_name)
      "workload":    run_workload();
      "pinned":      run_pinned();
      "latency":     run_latency();
      "fill_stream": run_fill_stream();
      "random":      run_random();
      "errors":      run_errors();
      "codes":       run_codes();
      "conflict":    run_conflict();
      "config":      run_config();
      "resets":      run_resets();
      "code7_flat":  run_code7_flat();
      default:       fail($sformatf("unknown run %s", test_name));
    endcase
    finish_run();
  end

endmodule
