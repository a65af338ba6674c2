// ============================================================================
// tb_top_smoke.sv  Top-level smoke test of tdu_top
// ============================================================================

`timescale 1ps/1ps

module tb_top_smoke;
  import tdu_pkg::*;
  import tdu_model_pkg::*;

  localparam int PERIOD = 938;
  localparam int LANES  = NUM_LANES;

  // ==========================================================================
  // Clock, resets and ports
  // ==========================================================================

  logic clk = 1'b0;
  logic cfg_clk_en = 1'b0;
  logic rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;

  always #(PERIOD / 2) clk = ~clk;

  logic [LANES-1:0]      req_valid = '0;
  logic [LANES-1:0]      req_ready;
  logic [LANES*8-1:0]    req_tag = '0;
  logic [LANES*3-1:0]    req_desc = '0;
  logic [LANES*11-1:0]   req_block_x = '0;
  logic [LANES*11-1:0]   req_block_y = '0;
  logic [LANES*2-1:0]    req_texel_x = '0;
  logic [LANES*2-1:0]    req_texel_y = '0;
  logic [LANES-1:0]      tex_valid;
  logic [LANES*8-1:0]    tex_tag;
  logic [LANES*128-1:0]  tex_data;
  logic [LANES-1:0]      tex_error;

  logic                  m_axi_arvalid;
  logic                  m_axi_arready = 1'b0;
  logic [39:0]           m_axi_araddr;
  logic [2:0]            m_axi_arid;
  logic [7:0]            m_axi_arlen;
  logic [2:0]            m_axi_arsize;
  logic [1:0]            m_axi_arburst;
  logic [3:0]            m_axi_arcache;
  logic [2:0]            m_axi_arprot;
  logic                  m_axi_rvalid = 1'b0;
  logic                  m_axi_rready;
  logic [127:0]          m_axi_rdata = '0;
  logic [2:0]            m_axi_rid = '0;
  logic [1:0]            m_axi_rresp = '0;
  logic                  m_axi_rlast = 1'b1;

  logic                  s_axil_awvalid = 1'b0;
  logic                  s_axil_awready;
  logic [11:0]           s_axil_awaddr = '0;
  logic                  s_axil_wvalid = 1'b0;
  logic                  s_axil_wready;
  logic [31:0]           s_axil_wdata = '0;
  logic [3:0]            s_axil_wstrb = '0;
  logic                  s_axil_bvalid;
  logic                  s_axil_bready = 1'b0;
  logic [1:0]            s_axil_bresp;
  logic                  s_axil_arvalid = 1'b0;
  logic                  s_axil_arready;
  logic [11:0]           s_axil_araddr = '0;
  logic                  s_axil_rvalid;
  logic                  s_axil_rready = 1'b0;
  logic [31:0]           s_axil_rdata;
  logic [1:0]            s_axil_rresp;

  logic                  test_mode = 1'b0;
  logic                  scan_en = 1'b0;
  logic [35:0]           scan_in = '0;
  logic [35:0]           scan_out;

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
    .s_axil_awprot  (3'd0),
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
    .s_axil_arprot  (3'd0),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Common state
  // ==========================================================================

  int unsigned cycle = 0;
  int unsigned failures = 0;
  bit          lite_running = 1'b1;

  // cfg_clk_en is high on every second cycle while the lite clock runs
  always @(posedge clk) begin
    cycle <= cycle + 1;
    cfg_clk_en <= lite_running && !cfg_clk_en;
  end

  task automatic fail(string message);
    failures++;
    $error("cycle %0d: %s", cycle, message);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // ==========================================================================
  // Memory
  // ==========================================================================

  logic [31:0] memory_salt = 32'h1234_5678;
  bit          error_block [logic [39:0]];

  function automatic logic [31:0] mix(logic [31:0] value);
    logic [31:0] x;
    x = value;
    x = x ^ (x >> 16);
    x = x * 32'h7feb_352d;
    x = x ^ (x >> 15);
    x = x * 32'h846c_a68b;
    x = x ^ (x >> 16);
    return x;
  endfunction

  function automatic logic [127:0] memory_block(logic [39:0] address);
    logic [127:0] block;
    for (int w = 0; w < 4; w++) begin
      block[32*w +: 32] = mix(address[35:4] ^ memory_salt ^ (32'(w) * 32'h9e37_79b9) ^ {28'd0, address[39:36]});
    end
    return block;
  endfunction

  // ==========================================================================
  // Descriptors as programmed
  // ==========================================================================

  logic [35:0] tb_base   [8];
  logic [11:0] tb_pitch  [8];
  bit          tb_enable [8];

  // ==========================================================================
  // AXI4 read slave
  // ==========================================================================

  typedef struct {
    logic [39:0] address;
    int unsigned ready_cycle;
  } read_t;

  read_t       pending_reads [8][$];
  int unsigned read_count = 0;
  int unsigned read_latency = 20;
  int unsigned arready_percent = 100;
  int unsigned rvalid_percent = 100;

  always @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < 8; i++) begin
        pending_reads[i].delete();
      end
      m_axi_rvalid  <= 1'b0;
      m_axi_arready <= 1'b0;
    end else begin
      // Address channel
      if (m_axi_arvalid && m_axi_arready) begin
        read_t read;
        if (m_axi_arlen != 8'd0 || m_axi_arsize != 3'd4 || m_axi_arburst != 2'd1 ||
            m_axi_arcache != 4'd2 || m_axi_arprot != 3'd0) begin
          fail($sformatf("AR attributes %0d %0d %0d %0d %0d", m_axi_arlen, m_axi_arsize,
                         m_axi_arburst, m_axi_arcache, m_axi_arprot));
        end
        if (m_axi_araddr[3:0] != 4'd0) begin
          fail($sformatf("unaligned ARADDR %h", m_axi_araddr));
        end
        read.address     = m_axi_araddr;
        read.ready_cycle = cycle + read_latency + ($urandom % 8);
        pending_reads[m_axi_arid].push_back(read);
        read_count++;
      end
      m_axi_arready <= (($urandom % 100) < arready_percent);

      // Data channel, one beat a cycle, IDs interleaved at random
      if (m_axi_rvalid && m_axi_rready) begin
        void'(pending_reads[m_axi_rid].pop_front());
        m_axi_rvalid <= 1'b0;
      end
      if (!(m_axi_rvalid && !m_axi_rready)) begin
        int start;
        bit found;
        found = 1'b0;
        start = $urandom % 8;
        for (int k = 0; k < 8; k++) begin
          int id;
          id = (start + k) % 8;
          if (!found && pending_reads[id].size() > 0 && pending_reads[id][0].ready_cycle <= cycle) begin
            if (($urandom % 100) < rvalid_percent) begin
              logic [39:0] address;
              found        = 1'b1;
              address      = pending_reads[id][0].address;
              m_axi_rvalid <= 1'b1;
              m_axi_rid    <= 3'(id);
              m_axi_rdata  <= memory_block(address);
              m_axi_rresp  <= error_block.exists(address) ? 2'b10 : 2'b00;
            end
          end
        end
      end
    end
  end

  // ==========================================================================
  // Request lanes and scoreboard
  // ==========================================================================

  typedef enum int { EXPECT_DATA, EXPECT_ERROR, EXPECT_EITHER } expect_t;

  typedef struct {
    logic [7:0]   tag;
    logic [2:0]   desc;
    logic [10:0]  block_x;
    logic [10:0]  block_y;
    logic [1:0]   texel_x;
    logic [1:0]   texel_y;
    expect_t      outcome;
  } request_t;

  typedef struct {
    request_t     request;
    logic [127:0] quad;
    int unsigned  accepted_cycle;
  } record_t;

  request_t    lane_queue [LANES][$];
  record_t     in_flight [LANES][int];
  logic [7:0]  next_tag [LANES];
  int unsigned accepted_total = 0;
  int unsigned answered_total = 0;
  int unsigned error_total = 0;
  int unsigned valid_percent = 100;
  int unsigned latency_max = 0;
  int unsigned latency_last = 0;
  int unsigned answered_per_lane [LANES];

  function automatic logic [127:0] expected_quad(request_t request);
    logic [31:0]  texel [16];
    logic [39:0]  address;
    address = model_address(tb_base[request.desc], tb_pitch[request.desc], request.block_x, request.block_y);
    decode_block(memory_block(address), 1'b0, texel);
    return model_quad(texel, request.texel_x, request.texel_y);
  endfunction

  task automatic send(int lane, logic [2:0] desc, logic [10:0] block_x, logic [10:0] block_y,
                      logic [1:0] texel_x, logic [1:0] texel_y, expect_t outcome);
    request_t request;
    request.tag     = next_tag[lane];
    request.desc    = desc;
    request.block_x = block_x;
    request.block_y = block_y;
    request.texel_x = texel_x;
    request.texel_y = texel_y;
    request.outcome = outcome;
    next_tag[lane]++;
    lane_queue[lane].push_back(request);
  endtask

  always @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      // Acceptance
      if (req_valid[l] && req_ready[l]) begin
        record_t record;
        record.request        = lane_queue[l].pop_front();
        record.quad           = expected_quad(record.request);
        record.accepted_cycle = cycle;
        if (in_flight[l].exists(int'(record.request.tag))) begin
          fail($sformatf("lane %0d tag %0d reused while outstanding", l, record.request.tag));
        end
        in_flight[l][int'(record.request.tag)] = record;
        accepted_total++;
      end

      // Presentation: the payload is held until accepted
      if (!rst_n) begin
        req_valid[l] <= 1'b0;
      end else if (!(req_valid[l] && !req_ready[l])) begin
        if (lane_queue[l].size() > 0 && rst_n && (($urandom % 100) < valid_percent)) begin
          request_t head;
          head = lane_queue[l][0];
          req_valid[l]           <= 1'b1;
          req_tag[8*l +: 8]      <= head.tag;
          req_desc[3*l +: 3]     <= head.desc;
          req_block_x[11*l +: 11] <= head.block_x;
          req_block_y[11*l +: 11] <= head.block_y;
          req_texel_x[2*l +: 2]  <= head.texel_x;
          req_texel_y[2*l +: 2]  <= head.texel_y;
        end else begin
          req_valid[l] <= 1'b0;
        end
      end

      // Responses
      if (tex_valid[l]) begin
        int tag;
        tag = int'(tex_tag[8*l +: 8]);
        if (!in_flight[l].exists(tag)) begin
          fail($sformatf("lane %0d: response with unknown tag %0d", l, tag));
        end else begin
          record_t record;
          record = in_flight[l][tag];
          in_flight[l].delete(tag);
          answered_total++;
          answered_per_lane[l]++;
          latency_last = cycle - record.accepted_cycle;
          if (latency_last > latency_max) begin
            latency_max = latency_last;
          end
          if (tex_error[l]) begin
            error_total++;
            if (record.request.outcome == EXPECT_DATA) begin
              fail($sformatf("lane %0d tag %0d: unexpected tex_error (desc %0d block %0d,%0d)",
                             l, tag, record.request.desc, record.request.block_x, record.request.block_y));
            end
            if (tex_data[128*l +: 128] != '0) begin
              fail($sformatf("lane %0d tag %0d: error response with nonzero data", l, tag));
            end
          end else begin
            if (record.request.outcome == EXPECT_ERROR) begin
              fail($sformatf("lane %0d tag %0d: data where tex_error was expected", l, tag));
            end else if (tex_data[128*l +: 128] !== record.quad) begin
              fail($sformatf("lane %0d tag %0d: data %h, expected %h (desc %0d block %0d,%0d texel %0d,%0d)",
                             l, tag, tex_data[128*l +: 128], record.quad, record.request.desc,
                             record.request.block_x, record.request.block_y,
                             record.request.texel_x, record.request.texel_y));
            end
          end
        end
      end
    end
  end

  function automatic int outstanding();
    int total;
    total = 0;
    for (int l = 0; l < LANES; l++) begin
      total += lane_queue[l].size() + in_flight[l].size();
    end
    return total;
  endfunction

  task automatic drain(int limit);
    int waited;
    waited = 0;
    while (outstanding() != 0 && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (outstanding() != 0) begin
      fail($sformatf("%0d requests still outstanding after %0d cycles", outstanding(), limit));
    end
  endtask

  task automatic drop_all();
    for (int l = 0; l < LANES; l++) begin
      lane_queue[l].delete();
      in_flight[l].delete();
    end
  endtask

  // ==========================================================================
  // AXI4-Lite master
  // ==========================================================================

  // The master runs as a clocked process on lite_clk edges, so it samples
  // the slave's outputs exactly as a register would. Tasks queue an access
  // and wait for its result.
  typedef struct {
    bit          write;
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0]  strobe;
  } lite_access_t;

  typedef enum int { LITE_IDLE, LITE_REQUEST, LITE_RESPONSE } lite_state_t;

  lite_access_t lite_accesses [$];
  lite_state_t  lite_state = LITE_IDLE;
  int unsigned  lite_finished = 0;
  logic [31:0]  lite_data;
  logic [1:0]   lite_response;

  always @(posedge clk) begin
    if (cfg_clk_en) begin
      case (lite_state)
        LITE_IDLE: begin
          if (lite_accesses.size() > 0) begin
            lite_access_t access;
            access = lite_accesses[0];
            if (access.write) begin
              s_axil_awvalid <= 1'b1;
              s_axil_awaddr  <= access.address;
              s_axil_wvalid  <= 1'b1;
              s_axil_wdata   <= access.data;
              s_axil_wstrb   <= access.strobe;
            end else begin
              s_axil_arvalid <= 1'b1;
              s_axil_araddr  <= access.address;
            end
            lite_state = LITE_REQUEST;
          end
        end
        LITE_REQUEST: begin
          if (lite_accesses[0].write && s_axil_awready && s_axil_wready) begin
            s_axil_awvalid <= 1'b0;
            s_axil_wvalid  <= 1'b0;
            s_axil_bready  <= 1'b1;
            lite_state = LITE_RESPONSE;
          end else if (!lite_accesses[0].write && s_axil_arready) begin
            s_axil_arvalid <= 1'b0;
            s_axil_rready  <= 1'b1;
            lite_state = LITE_RESPONSE;
          end
        end
        default: begin
          if (lite_accesses[0].write && s_axil_bvalid) begin
            lite_response = s_axil_bresp;
            s_axil_bready <= 1'b0;
            void'(lite_accesses.pop_front());
            lite_finished++;
            lite_state = LITE_IDLE;
          end else if (!lite_accesses[0].write && s_axil_rvalid) begin
            lite_data     = s_axil_rdata;
            lite_response = s_axil_rresp;
            s_axil_rready <= 1'b0;
            void'(lite_accesses.pop_front());
            lite_finished++;
            lite_state = LITE_IDLE;
          end
        end
      endcase
    end
  end

  task automatic lite_access(bit write, logic [11:0] address, logic [31:0] data, logic [3:0] strobe,
                             output logic [31:0] read_data, output logic [1:0] response);
    lite_access_t access;
    int unsigned  target;
    int           waited;
    access.write   = write;
    access.address = address;
    access.data    = data;
    access.strobe  = strobe;
    target = lite_finished + lite_accesses.size() + 1;
    lite_accesses.push_back(access);
    waited = 0;
    while (lite_finished < target && waited < 4000) begin
      @(posedge clk);
      waited++;
    end
    if (lite_finished < target) begin
      fail($sformatf("AXI4-Lite %s of %h timed out (state %0d, queued %0d, ready %b%b%b valid %b%b)",
                     write ? "write" : "read", address, lite_state, lite_accesses.size(),
                     s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid));
      read_data = '0;
      response  = 2'b11;
    end else begin
      read_data = lite_data;
      response  = lite_response;
    end
  endtask

  task automatic lite_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe,
                            output logic [1:0] response);
    logic [31:0] unused;
    lite_access(1'b1, address, data, strobe, unused, response);
  endtask

  task automatic lite_read(logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    lite_access(1'b0, address, '0, '0, data, response);
  endtask

  task automatic write_ok(logic [11:0] address, logic [31:0] data);
    logic [1:0] response;
    lite_write(address, data, 4'hf, response);
    if (response != 2'b00) begin
      fail($sformatf("write to %h answered %0d", address, response));
    end
  endtask

  task automatic expect_read(logic [11:0] address, logic [31:0] mask, logic [31:0] value, string what);
    logic [31:0] data;
    logic [1:0]  response;
    lite_read(address, data, response);
    if (response != 2'b00 || (data & mask) !== value) begin
      fail($sformatf("%s: read %h gave %h (resp %0d), expected %h under mask %h",
                     what, address, data, response, value, mask));
    end
  endtask

  task automatic program_descriptor(int desc, logic [35:0] base, logic [11:0] pitch);
    write_ok(12'h100 + 12'(16 * desc), base[31:0]);
    write_ok(12'h104 + 12'(16 * desc), {28'd0, base[35:32]});
    write_ok(12'h108 + 12'(16 * desc), {20'd0, pitch});
    write_ok(12'h10C + 12'(16 * desc), 32'd1);
    tb_base[desc]   = base;
    tb_pitch[desc]  = pitch;
    tb_enable[desc] = 1'b1;
  endtask

  task automatic wait_invalidated(int limit);
    logic [31:0] data;
    logic [1:0]  response;
    int          polls;
    polls = 0;
    do begin
      lite_read(12'h000, data, response);
      polls++;
    end while (data[0] && polls < limit);
    if (data[0]) begin
      fail("CTRL.INVALIDATE did not clear");
    end
  endtask

  task automatic wait_ready(int limit);
    int waited;
    waited = 0;
    while (req_ready != '1 && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (req_ready != '1) begin
      fail($sformatf("req_ready not high after %0d cycles", limit));
    end
  endtask

  // ==========================================================================
  // Handshake checks
  // ==========================================================================

  bit outputs_known = 1'b0;

  // No handshake output may be high while its reset is asserted, and none
  // may be unknown once the block has come out of its first reset
  always @(negedge clk) begin
    if (outputs_known && $isunknown({req_ready, tex_valid, m_axi_arvalid, m_axi_rready, s_axil_awready,
                                     s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid})) begin
      fail("handshake output unknown");
    end
    if (!rst_n && (req_ready != '0 || tex_valid != '0 || m_axi_arvalid || m_axi_rready)) begin
      fail("core handshake output high during rst_n");
    end
    if (!cfg_rst_n && (s_axil_awready || s_axil_wready || s_axil_bvalid || s_axil_arready || s_axil_rvalid)) begin
      fail("AXI4-Lite handshake output high during cfg_rst_n");
    end
  end

  // ==========================================================================
  // Traffic patterns
  // ==========================================================================

  task automatic random_traffic(int per_lane, int desc_count, int window, expect_t outcome);
    for (int i = 0; i < per_lane; i++) begin
      for (int l = 0; l < LANES; l++) begin
        send(l, 3'($urandom % desc_count), 11'($urandom % window), 11'($urandom % window),
             2'($urandom), 2'($urandom), outcome);
      end
    end
  endtask

  // Block of descriptor 0 in the given slice, near the origin
  function automatic void block_in_slice(int slice, int index, output logic [10:0] block_x,
                                         output logic [10:0] block_y);
    int found;
    found = 0;
    for (int y = 0; y < 64; y++) begin
      for (int x = 0; x < 64; x++) begin
        if (slice_of(3'd0, 11'(x), 11'(y)) == 3'(slice)) begin
          if (found == index) begin
            block_x = 11'(x);
            block_y = 11'(y);
            return;
          end
          found++;
        end
      end
    end
  endfunction

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    logic [10:0] block_x;
    logic [10:0] block_y;
    int unsigned window_start;
    int unsigned answered_start;
    real         rate;
    int unsigned reads_before;

    for (int l = 0; l < LANES; l++) begin
      next_tag[l] = 8'd0;
      answered_per_lane[l] = 0;
    end
    for (int d = 0; d < 8; d++) begin
      tb_enable[d] = 1'b0;
    end

    // Reset and boot
    wait_cycles(12);
    rst_n     <= 1'b1;
    cfg_rst_n <= 1'b1;
    wait_ready(400);
    outputs_known = 1'b1;
    $display("boot: req_ready high at cycle %0d", cycle);
    expect_read(12'h00C, 32'hffff_ffff, 32'h7D00_0000 | 32'(NUM_SLICES), "ID");
    expect_read(12'h000, 32'h1, 32'h0, "CTRL after boot");
    expect_read(12'h004, 32'h103, 32'h0, "STATUS after boot");
    begin
      logic [31:0] data;
      logic [1:0]  response;
      lite_read(12'h200, data, response);
      if (response != 2'b10) begin
        fail("unmapped read did not answer SLVERR");
      end
      lite_write(12'h010, 32'hffff_ffff, 4'hf, response);
      if (response != 2'b10) begin
        fail("unmapped write did not answer SLVERR");
      end
    end

    // Descriptors
    program_descriptor(0, 36'h0_0010_0000, 12'd64);
    program_descriptor(1, 36'h8_0000_0000, 12'd2048);
    program_descriptor(2, 36'hf_ffff_ff00, 12'd4095);
    program_descriptor(3, 36'h0_1234_5670, 12'd100);
    expect_read(12'h100, 32'hffff_ffff, 32'h0010_0000, "DESC0 BASE_LO");
    expect_read(12'h128, 32'hffff_ffff, 32'd4095, "DESC2 PITCH");
    expect_read(12'h11C, 32'hffff_ffff, 32'd1, "DESC1 CTRL");

    // Phase 1: random traffic with misses and hits
    read_latency    = 20;
    arready_percent = 70;
    rvalid_percent  = 80;
    valid_percent   = 70;
    random_traffic(600, 4, 12, EXPECT_DATA);
    drain(40000);
    $display("random: %0d answered, %0d reads, at cycle %0d", answered_total, read_count, cycle);

    // Phase 2: uncontended hit latency
    arready_percent = 100;
    rvalid_percent  = 100;
    valid_percent   = 100;
    send(0, 3'd0, 11'd1, 11'd1, 2'd0, 2'd0, EXPECT_DATA);
    drain(1000);
    wait_cycles(20);
    send(0, 3'd0, 11'd1, 11'd1, 2'd1, 2'd3, EXPECT_DATA);
    drain(1000);
    $display("FIGURE top_hit_latency_edges %0d", latency_last);
    if (latency_last != 7) begin
      fail($sformatf("hit latency %0d edges, expected 7", latency_last));
    end

    // Phase 3: four lanes pinned to four slices, all hits
    for (int l = 0; l < LANES; l++) begin
      for (int b = 0; b < 4; b++) begin
        block_in_slice(2 * l + (l % 2), b, block_x, block_y);
        send(l, 3'd0, block_x, block_y, 2'd0, 2'd0, EXPECT_DATA);
      end
    end
    drain(2000);
    for (int i = 0; i < 3000; i++) begin
      for (int l = 0; l < LANES; l++) begin
        block_in_slice(2 * l + (l % 2), i % 4, block_x, block_y);
        send(l, 3'd0, block_x, block_y, 2'($urandom), 2'($urandom), EXPECT_DATA);
      end
    end
    wait_cycles(300);
    window_start   = cycle;
    answered_start = answered_total;
    wait_cycles(2000);
    rate = real'(answered_total - answered_start) / real'(cycle - window_start);
    $display("FIGURE top_hit_quads_per_cycle %0.3f", rate);
    if (rate < 3.95) begin
      fail($sformatf("hit rate %0.3f quads a cycle, below 3.95", rate));
    end
    drain(5000);

    // Phase 4: disabled descriptor
    write_ok(12'h13C, 32'd0);
    tb_enable[3] = 1'b0;
    for (int l = 0; l < LANES; l++) begin
      send(l, 3'd3, 11'(100 + l), 11'd200, 2'd0, 2'd0, EXPECT_ERROR);
    end
    drain(2000);
    expect_read(12'h004, 32'h3, 32'h2, "STATUS.DISABLED_MISS");
    write_ok(12'h004, 32'h2);
    expect_read(12'h004, 32'h3, 32'h0, "STATUS after clear");

    // Phase 5: AXI4 error, then the same block fetched again
    error_block[model_address(tb_base[1], tb_pitch[1], 11'd300, 11'd301)] = 1'b1;
    send(0, 3'd1, 11'd300, 11'd301, 2'd0, 2'd0, EXPECT_ERROR);
    send(1, 3'd1, 11'd300, 11'd301, 2'd2, 2'd2, EXPECT_ERROR);
    drain(2000);
    expect_read(12'h004, 32'h3, 32'h1, "STATUS.AXI_ERROR");
    expect_read(12'h008, 32'h1f, {27'd0, slice_of(3'd1, 11'd300, 11'd301), 2'b10}, "ERROR_INFO");
    write_ok(12'h004, 32'h1);
    error_block.delete();
    send(2, 3'd1, 11'd300, 11'd301, 2'd1, 2'd1, EXPECT_DATA);
    drain(2000);

    // Phase 6: invalidation under traffic, then new memory contents. Misses
    // that meet the invalidation are answered with tex_error.
    random_traffic(100, 3, 8, EXPECT_EITHER);
    wait_cycles(50);
    write_ok(12'h000, 32'd1);
    expect_read(12'h004, 32'h100, 32'h100, "STATUS.BUSY");
    wait_invalidated(200);
    drain(20000);
    memory_salt = 32'hcafe_f00d;
    write_ok(12'h000, 32'd1);
    wait_invalidated(200);
    random_traffic(100, 3, 8, EXPECT_DATA);
    drain(20000);
    $display("invalidation: %0d answered at cycle %0d", answered_total, cycle);

    // Phase 7: core reset in mid-traffic
    random_traffic(200, 3, 16, EXPECT_DATA);
    wait_cycles(100);
    #(PERIOD / 3);
    rst_n = 1'b0;
    #1;
    if (req_ready != '0 || tex_valid != '0 || m_axi_arvalid || m_axi_rready) begin
      fail("core handshake outputs not low at once after rst_n");
    end
    drop_all();
    wait_cycles(5);
    rst_n <= 1'b1;
    reads_before = read_count;
    wait_ready(400);
    $display("core reset: req_ready back at cycle %0d", cycle);
    random_traffic(50, 3, 8, EXPECT_DATA);
    drain(20000);
    if (read_count == reads_before) begin
      fail("no reads after core reset, cache not empty");
    end

    // Phase 8: configuration reset in mid-traffic
    random_traffic(200, 3, 20, EXPECT_EITHER);
    wait_cycles(100);
    #(PERIOD / 3);
    cfg_rst_n = 1'b0;
    #1;
    if (s_axil_awready || s_axil_wready || s_axil_bvalid || s_axil_arready || s_axil_rvalid) begin
      fail("AXI4-Lite handshake outputs not low at once after cfg_rst_n");
    end
    wait_cycles(10);
    cfg_rst_n <= 1'b1;
    for (int d = 0; d < 8; d++) begin
      tb_enable[d] = 1'b0;
    end
    drain(40000);
    wait_invalidated(400);
    expect_read(12'h10C, 32'h1, 32'h0, "DESC0 CTRL after cfg_rst_n");
    expect_read(12'h100, 32'hffff_ffff, 32'h0010_0000, "DESC0 BASE_LO kept");
    send(0, 3'd0, 11'd5, 11'd5, 2'd0, 2'd0, EXPECT_ERROR);
    drain(2000);
    write_ok(12'h10C, 32'd1);
    tb_enable[0] = 1'b1;
    send(0, 3'd0, 11'd5, 11'd5, 2'd0, 2'd0, EXPECT_DATA);
    drain(2000);

    // Phase 9: both resets together
    rst_n     <= 1'b0;
    cfg_rst_n <= 1'b0;
    wait_cycles(10);
    rst_n     <= 1'b1;
    cfg_rst_n <= 1'b1;
    wait_ready(400);
    expect_read(12'h000, 32'h1, 32'h0, "CTRL after both resets");
    write_ok(12'h10C, 32'd1);
    send(3, 3'd0, 11'd7, 11'd9, 2'd3, 2'd3, EXPECT_DATA);
    drain(2000);

    // Phase 10: resets at their minimum lengths, with an access at once
    random_traffic(20, 1, 8, EXPECT_DATA);
    wait_cycles(30);
    rst_n <= 1'b0;
    wait_cycles(5);
    rst_n <= 1'b1;
    drop_all();
    send(1, 3'd0, 11'd2, 11'd3, 2'd1, 2'd0, EXPECT_DATA);
    wait_ready(400);
    drain(2000);
    @(posedge clk);
    while (!cfg_clk_en) begin
      @(posedge clk);
    end
    cfg_rst_n <= 1'b0;
    wait_cycles(10);
    cfg_rst_n <= 1'b1;
    write_ok(12'h10C, 32'd1);
    wait_invalidated(400);
    expect_read(12'h10C, 32'h1, 32'h1, "DESC0 CTRL written at once after cfg_rst_n");
    send(2, 3'd0, 11'd2, 11'd3, 2'd3, 2'd2, EXPECT_DATA);
    drain(2000);

    // Phase 11: configuration reset with the lite clock stopped
    lite_running = 1'b0;
    wait_cycles(4);
    cfg_rst_n <= 1'b0;
    wait_cycles(12);
    cfg_rst_n <= 1'b1;
    wait_cycles(40);
    if (req_ready != '0) begin
      fail("req_ready high while the configuration domain has not left reset");
    end
    lite_running = 1'b1;
    wait_invalidated(400);
    wait_ready(400);
    write_ok(12'h10C, 32'd1);
    send(0, 3'd0, 11'd2, 11'd3, 2'd0, 2'd0, EXPECT_DATA);
    drain(2000);

    $display("smoke: %0d accepted, %0d answered, %0d errors, %0d reads, max latency %0d",
             accepted_total, answered_total, error_total, read_count, latency_max);
    if (failures == 0 && answered_total > 0) begin
      $display("PASS tb_top_smoke");
    end else begin
      $error("FAIL tb_top_smoke: %0d failures", failures);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(64'd400_000_000);
    $error("FAIL tb_top_smoke: timeout at cycle %0d", cycle);
    $finish;
  end

endmodule
