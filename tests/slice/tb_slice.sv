// ============================================================================
// tb_slice.sv  Slice testbench with memory model and scoreboard
// ============================================================================

`timescale 1ns/1ps

module tb_slice;

  import tdu_pkg::*;
  import tdu_model_pkg::*;

  // ==========================================================================
  // Clock, reset and ports
  // ==========================================================================

  logic                    clk = 1'b0;
  logic                    rst_n = 1'b0;
  logic                    scan_en = 1'b0;
  logic [3:0]              scan_in = '0;
  logic [3:0]              scan_out;
  logic                    req_valid = 1'b0;
  logic [LANE_BITS-1:0]    req_lane = '0;
  logic [REQ_TAG_BITS-1:0] req_tag = '0;
  logic [DESC_BITS-1:0]    req_desc = '0;
  logic [COORD_BITS-1:0]   req_block_x = '0;
  logic [COORD_BITS-1:0]   req_block_y = '0;
  logic [TEXEL_BITS-1:0]   req_texel_x = '0;
  logic [TEXEL_BITS-1:0]   req_texel_y = '0;
  logic                    req_credit;
  logic                    miss_valid;
  logic [DESC_BITS-1:0]    miss_desc;
  logic [COORD_BITS-1:0]   miss_block_x;
  logic [COORD_BITS-1:0]   miss_block_y;
  logic                    miss_credit = 1'b0;
  logic                    fill_valid = 1'b0;
  logic                    fill_error = 1'b0;
  logic [BLOCK_BITS-1:0]   fill_data = '0;
  logic                    fill_credit;
  logic                    resp_valid;
  logic [LANE_BITS-1:0]    resp_lane;
  logic [REQ_TAG_BITS-1:0] resp_tag;
  logic                    resp_error;
  logic [QUAD_BITS-1:0]    resp_data;
  logic                    resp_credit = 1'b0;
  logic                    inval_start = 1'b0;
  logic                    idle;

  always #0.469 clk = ~clk;

  tdu_slice dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .req_valid    (req_valid),
    .req_lane     (req_lane),
    .req_tag      (req_tag),
    .req_desc     (req_desc),
    .req_block_x  (req_block_x),
    .req_block_y  (req_block_y),
    .req_texel_x  (req_texel_x),
    .req_texel_y  (req_texel_y),
    .req_credit   (req_credit),
    .miss_valid   (miss_valid),
    .miss_desc    (miss_desc),
    .miss_block_x (miss_block_x),
    .miss_block_y (miss_block_y),
    .miss_credit  (miss_credit),
    .fill_valid   (fill_valid),
    .fill_error   (fill_error),
    .fill_data    (fill_data),
    .fill_credit  (fill_credit),
    .resp_valid   (resp_valid),
    .resp_lane    (resp_lane),
    .resp_tag     (resp_tag),
    .resp_error   (resp_error),
    .resp_data    (resp_data),
    .resp_credit  (resp_credit),
    .inval_start  (inval_start),
    .idle         (idle)
  );

  // ==========================================================================
  // Settings
  // ==========================================================================

  string       test_name = "random";
  int unsigned seed = 1;
  int          memory_latency = 40;
  int          memory_jitter = 0;
  int          fetch_stall_percent = 0;
  int          credit_delay_max = 0;
  int          request_gap_percent = 0;
  int          error_percent = 0;
  int          failures = 0;
  longint      cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  function automatic void fail(string text);
    failures++;
    $error("tb_slice %s: %s", test_name, text);
  endfunction

  // ==========================================================================
  // Memory model
  // ==========================================================================

  // Block identity is {desc, bx, by}, 25 bits
  function automatic int unsigned block_id(logic [2:0] desc, logic [10:0] bx, logic [10:0] by);
    return {7'd0, desc, bx, by};
  endfunction

  function automatic logic [127:0] block_content(int unsigned id);
    logic [127:0] content;
    logic [31:0]  state;
    state = id * 32'h9E37_79B9 ^ seed * 32'h85EB_CA6B;
    for (int w = 0; w < 4; w++) begin
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      state = state + 32'h6A09_E667 * (w + 1);
      content[32*w +: 32] = state;
    end
    return content;
  endfunction

  function automatic logic [127:0] expected_quad(int unsigned id, logic [1:0] tx, logic [1:0] ty);
    logic [31:0] texel [16];
    decode_block(block_content(id), 1'b0, texel);
    return model_quad(texel, tx, ty);
  endfunction

  int error_budget  [int unsigned];
  int fetch_count   [int unsigned];
  int decode_takes = 0;

  always @(posedge clk) begin
    if (rst_n && dut.decode_take)
      decode_takes++;
  end

  // ==========================================================================
  // Request driver
  // ==========================================================================

  typedef struct {
    int unsigned id;
    logic [1:0]  tx;
    logic [1:0]  ty;
    int          lane;
  } request_t;

  typedef struct {
    int unsigned id;
    logic [1:0]  tx;
    logic [1:0]  ty;
    longint      sent;
    bit          error_allowed;
    int          serial;
  } outstanding_t;

  request_t      send_queue [$];
  outstanding_t  outstanding [int];
  int            request_credits = REQ_CREDITS;
  logic          request_credit_seen = 1'b0;
  int            next_tag [4] = '{0, 0, 0, 0};
  int            serial = 0;
  int            sent_count = 0;
  int            answered_count = 0;
  int            error_count = 0;
  longint        latency_max = 0;
  longint        latency_sum = 0;
  longint        last_response = 0;
  int unsigned   watch_block = '1;
  int            watch_line_from = 64;
  longint        watch_latency = 0;
  int            last_serial_answered = -1;

  function automatic int key_of(int lane, int tag);
    return lane * 256 + tag;
  endfunction

  function automatic void queue_request(int unsigned id, logic [1:0] tx, logic [1:0] ty, int lane = -1);
    request_t request;
    request.id   = id;
    request.tx   = tx;
    request.ty   = ty;
    request.lane = lane < 0 ? $urandom_range(3) : lane;
    send_queue.push_back(request);
  endfunction

  // The credit input is registered, as in the distributor, so the credit
  // loop is four cycles long.
  always @(posedge clk) begin
    if (!rst_n) begin
      req_valid           <= 1'b0;
      request_credits     = REQ_CREDITS;
      request_credit_seen <= 1'b0;
    end else begin
      request_credits     = request_credits + int'(request_credit_seen);
      request_credit_seen <= req_credit;
      req_valid           <= 1'b0;
      if (send_queue.size() != 0 && request_credits > 0 && $urandom_range(99) >= request_gap_percent) begin
        request_t     request;
        outstanding_t entry;
        int           tag;
        int           tries;
        request = send_queue[0];
        tag     = next_tag[request.lane];
        tries   = 0;
        while (outstanding.exists(key_of(request.lane, tag)) && tries < 256) begin
          tag = (tag + 1) % 256;
          tries++;
        end
        if (tries < 256) begin
          void'(send_queue.pop_front());
          next_tag[request.lane] = (tag + 1) % 256;
          request_credits--;
          req_valid   <= 1'b1;
          req_lane    <= 2'(request.lane);
          req_tag     <= 8'(tag);
          req_desc    <= request.id[24:22];
          req_block_x <= request.id[21:11];
          req_block_y <= request.id[10:0];
          req_texel_x <= request.tx;
          req_texel_y <= request.ty;
          entry.id            = request.id;
          entry.tx            = request.tx;
          entry.ty            = request.ty;
          entry.sent          = cycle + 1;
          entry.error_allowed = 1'b0;
          entry.serial        = serial++;
          outstanding[key_of(request.lane, tag)] = entry;
          sent_count++;
        end
      end
    end
  end

  // ==========================================================================
  // Response checker and credit return
  // ==========================================================================

  int credit_due [$];

  always @(posedge clk) begin
    if (!rst_n) begin
      resp_credit <= 1'b0;
      credit_due.delete();
    end else begin
      if (resp_valid) begin
        int           key;
        outstanding_t entry;
        key = key_of(resp_lane, resp_tag);
        credit_due.push_back(int'(cycle) + 2 + (credit_delay_max > 0 ? $urandom_range(credit_delay_max) : 0));
        if (!outstanding.exists(key)) begin
          fail($sformatf("response for lane %0d tag %0d with no request", resp_lane, resp_tag));
        end else begin
          entry = outstanding[key];
          outstanding.delete(key);
          answered_count++;
          last_response = cycle;
          if (cycle - entry.sent > latency_max)
            latency_max = cycle - entry.sent;
          latency_sum += cycle - entry.sent;
          if ((entry.id == watch_block || line_of_block(entry.id) >= watch_line_from) &&
              cycle - entry.sent > watch_latency)
            watch_latency = cycle - entry.sent;
          if (resp_error) begin
            error_count++;
            if (!entry.error_allowed)
              fail($sformatf("error response for block %07h with no failed fill", entry.id));
            if (resp_data !== '0)
              fail("error response with data");
          end else begin
            logic [127:0] expected;
            expected = expected_quad(entry.id, entry.tx, entry.ty);
            if (resp_data !== expected)
              fail($sformatf("block %07h quad (%0d,%0d): expected %h, seen %h",
                             entry.id, entry.tx, entry.ty, expected, resp_data));
          end
        end
      end

      // One credit a cycle, in order
      resp_credit <= 1'b0;
      if (credit_due.size() != 0 && credit_due[0] <= int'(cycle) + 1) begin
        void'(credit_due.pop_front());
        resp_credit <= 1'b1;
      end
    end
  end

  // Control outputs are never unknown out of reset, nor is a valid payload
  always @(posedge clk) begin
    if (rst_n) begin
      if ($isunknown({req_credit, miss_valid, fill_credit, resp_valid, idle, scan_out}))
        fail("control output unknown");
      if (resp_valid && $isunknown({resp_lane, resp_tag, resp_error}))
        fail("response fields unknown");
      if (miss_valid && $isunknown({miss_desc, miss_block_x, miss_block_y}))
        fail("miss fields unknown");
    end
  end

  // Idle stays low while an accepted request is unanswered
  always @(posedge clk) begin
    if (rst_n && idle) begin
      foreach (outstanding[key]) begin
        if (outstanding[key].sent + 2 <= cycle)
          fail($sformatf("idle with lane %0d tag %0d unanswered", key / 256, key % 256));
      end
    end
  end

  // ==========================================================================
  // Fetch and memory model
  // ==========================================================================

  typedef struct {
    int unsigned id;
    longint      ready;
    bit          error;
  } read_t;

  int unsigned miss_buffer [$];
  read_t       reads [$];
  int unsigned failed_blocks [$];
  int          fill_credits = FILL_CREDITS;
  int          fetches = 0;
  longint      last_ready = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      miss_credit  <= 1'b0;
      fill_valid   <= 1'b0;
      fill_credits = FILL_CREDITS;
      miss_buffer.delete();
      reads.delete();
      failed_blocks.delete();
    end else begin
      if (miss_valid) begin
        miss_buffer.push_back(block_id(miss_desc, miss_block_x, miss_block_y));
        if (miss_buffer.size() > MISS_CREDITS)
          fail("miss buffer overflow");
      end
      if (fill_credit)
        fill_credits++;

      // Take a miss when a fill entry is free, and return its credit
      miss_credit <= 1'b0;
      if (miss_buffer.size() != 0 && fill_credits > 0 && $urandom_range(99) >= fetch_stall_percent) begin
        read_t read;
        read.id    = miss_buffer.pop_front();
        read.ready = cycle + memory_latency + (memory_jitter > 0 ? $urandom_range(memory_jitter) : 0);
        if (read.ready < last_ready)
          read.ready = last_ready;
        last_ready = read.ready;
        read.error = 1'b0;
        if (error_budget.exists(read.id) && error_budget[read.id] > 0) begin
          error_budget[read.id]--;
          read.error = 1'b1;
        end else if (error_percent > 0 && $urandom_range(99) < error_percent) begin
          read.error = 1'b1;
        end
        fetch_count[read.id] = fetch_count.exists(read.id) ? fetch_count[read.id] + 1 : 1;
        fetches++;
        reads.push_back(read);
        fill_credits--;
        miss_credit <= 1'b1;
      end

      // Return reads in order, one a cycle
      fill_valid <= 1'b0;
      if (reads.size() != 0 && reads[0].ready <= cycle) begin
        read_t read;
        read = reads.pop_front();
        fill_valid <= 1'b1;
        fill_error <= read.error;
        fill_data  <= read.error ? $urandom() : block_content(read.id);
        if (read.error)
          failed_blocks.push_back(read.id);
      end
    end
  end

  // A request may be answered with an error only if it was accepted before
  // the failed fill wrote its tag word idle. The primary is answered as soon
  // as the slice takes the fill, so the requests of the block are marked at
  // the take and again at the tag write.
  int unsigned failing_blocks [$];

  function automatic void allow_error(int unsigned id);
    foreach (outstanding[key]) begin
      if (outstanding[key].id == id)
        outstanding[key].error_allowed = 1'b1;
    end
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      failing_blocks.delete();
    end else begin
      if (dut.u_tag_miss.failure_fire) begin
        if (failing_blocks.size() == 0)
          fail("failure event with no failed fill");
        else
          allow_error(failing_blocks.pop_front());
      end
      if (dut.failure_take) begin
        if (failed_blocks.size() == 0) begin
          fail("failed fill taken with none returned");
        end else begin
          failing_blocks.push_back(failed_blocks[0]);
          allow_error(failed_blocks.pop_front());
        end
      end
    end
  end

  // ==========================================================================
  // Common tasks
  // ==========================================================================

  task automatic reset_slice(int length = 5);
    rst_n <= 1'b0;
    repeat (length) @(posedge clk);
    rst_n <= 1'b1;
    send_queue.delete();
    outstanding.delete();
    credit_due.delete();
  endtask

  task automatic wait_idle(int limit = 20000);
    int waited;
    waited = 0;
    @(posedge clk);
    while (!(idle && send_queue.size() == 0 && outstanding.size() == 0) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit)
      fail($sformatf("not idle after %0d cycles: %0d queued, %0d outstanding", limit, send_queue.size(),
                     outstanding.size()));
  endtask

  // Block with a given line, high coordinate bits and descriptor
  function automatic int unsigned block_on_line(int line, int high, int descriptor = 0);
    logic [10:0] bx;
    logic [10:0] by;
    logic [2:0]  desc;
    desc      = 3'(descriptor);
    bx[10:3]  = 8'(high);
    by[10:3]  = 8'(high >> 8);
    bx[1]     = line[2];
    bx[2]     = line[3] ^ desc[0];
    by[1]     = line[4] ^ desc[1];
    by[2]     = line[5] ^ desc[2];
    bx[0]     = line[0] ^ bx[3];
    by[0]     = line[1] ^ by[3];
    return block_id(desc, bx, by);
  endfunction

  function automatic int line_of_block(int unsigned id);
    return model_line(id[24:22], id[21:11], id[10:0]);
  endfunction

  // ==========================================================================
  // Tests
  // ==========================================================================

  // Sustained hits, one request a cycle, after the lines are filled
  task automatic test_hit_stream();
    longint first;
    longint window;
    int     answered;
    for (int line = 0; line < 64; line++)
      queue_request(block_on_line(line, 5), 2'd0, 2'd0);
    wait_idle();
    latency_max = 0;
    for (int i = 0; i < 3000; i++)
      queue_request(block_on_line($urandom_range(63), 5), 2'($urandom()), 2'($urandom()));
    repeat (500) @(posedge clk);
    first    = cycle;
    answered = answered_count;
    repeat (2000) @(posedge clk);
    window = cycle - first;
    $display("FIGURE slice_hit_quads_per_cycle %0.3f", real'(answered_count - answered) / real'(window));
    wait_idle();
    $display("FIGURE slice_hit_latency_cycles %0d", latency_max);
    if (answered_count - answered < window)
      fail("hit stream below one response a cycle");
    if (latency_max != 4)
      fail($sformatf("hit latency %0d port cycles, 4 expected", latency_max));
  endtask

  // One miss request a block, fills one a cycle, no hits
  task automatic test_fill_stream();
    longint first;
    longint last;
    int     takes;
    int     start_takes;
    memory_latency = 20;
    for (int i = 0; i < 320; i++)
      queue_request(block_on_line(i % 64, 16 + i / 64), 2'($urandom()), 2'($urandom()));
    repeat (200) @(posedge clk);
    first       = cycle;
    start_takes = decode_takes;
    repeat (800) @(posedge clk);
    last  = cycle;
    takes = decode_takes - start_takes;
    $display("FIGURE decode_cycles_per_block %0.2f", real'(last - first) / real'(takes));
    if (real'(last - first) / real'(takes) > 4.0)
      fail("fill stream slower than four cycles a block");
    wait_idle();
  endtask

  // A miss, then one hit a cycle to other lines: the miss must complete
  task automatic test_miss_under_hits(int requests_on_block);
    for (int line = 1; line < 64; line++)
      queue_request(block_on_line(line, 7), 2'd0, 2'd0);
    wait_idle();
    watch_block   = block_on_line(0, 9 + requests_on_block);
    watch_latency = 0;
    for (int i = 0; i < requests_on_block; i++)
      queue_request(watch_block, 2'($urandom()), 2'($urandom()));
    for (int i = 0; i < 1500; i++)
      queue_request(block_on_line(1 + $urandom_range(62), 7), 2'($urandom()), 2'($urandom()));
    wait_idle();
    $display("FIGURE miss_under_hits_cycles_%0d %0d", requests_on_block, watch_latency);
    if (watch_latency > memory_latency + 100)
      fail($sformatf("miss under hits took %0d cycles", watch_latency));
    watch_block = '1;
  endtask

  // Fills of four requests a block under a hit stream to other lines
  task automatic test_fills_under_hits();
    longint first;
    int     answered;
    for (int line = 0; line < 32; line++)
      queue_request(block_on_line(line, 7), 2'd0, 2'd0);
    wait_idle();
    watch_line_from = 32;
    watch_latency   = 0;
    first           = cycle;
    answered        = answered_count;
    for (int round = 0; round < 200; round++) begin
      for (int i = 0; i < 4; i++)
        queue_request(block_on_line(32 + round % 32, 100 + round / 32), 2'($urandom()), 2'($urandom()));
      for (int i = 0; i < 12; i++)
        queue_request(block_on_line($urandom_range(31), 7), 2'($urandom()), 2'($urandom()));
    end
    wait_idle();

    // Back-to-back fills while hits arrive one a cycle
    for (int round = 0; round < 4; round++) begin
      for (int line = 32; line < 64; line++)
        queue_request(block_on_line(line, 200 + round), 2'($urandom()), 2'($urandom()));
      for (int i = 0; i < 600; i++)
        queue_request(block_on_line($urandom_range(31), 7), 2'($urandom()), 2'($urandom()));
    end
    wait_idle();
    $display("FIGURE fills_under_hits_worst_cycles %0d", watch_latency);
    $display("FIGURE fills_under_hits_quads_per_cycle %0.3f", real'(answered_count - answered) / real'(cycle - first));
    if (watch_latency > memory_latency + 400)
      fail($sformatf("miss under hits took %0d cycles", watch_latency));
    watch_line_from = 64;
  endtask

  // Tag write bypass: R1(i,T), R2(i,T'), R3(j,T) with line j holding another block
  task automatic test_bypass();
    int unsigned block_i;
    int unsigned block_i_other;
    int unsigned block_j;
    int unsigned block_j_other;
    for (int round = 0; round < 32; round++) begin
      block_i       = block_on_line(round % 64, 100 + round);
      block_i_other = block_on_line(round % 64, 300 + round);
      block_j       = block_on_line((round + 1) % 64, 100 + round);
      block_j_other = block_on_line((round + 1) % 64, 500 + round);
      queue_request(block_j_other, 2'd1, 2'd1, 0);
      wait_idle();
      queue_request(block_i, 2'd0, 2'd0, 1);
      queue_request(block_i_other, 2'd1, 2'd0, 2);
      queue_request(block_j, 2'd2, 2'd3, 3);
      queue_request(block_j_other, 2'd3, 2'd3, 0);
      queue_request(block_i, 2'd3, 2'd2, 1);
      wait_idle();
    end
  endtask

  // Failed fills: a secondary and a parked request behind a failed primary,
  // a second failure, then the block is fetched again
  task automatic test_errors();
    int unsigned block_b;
    int unsigned block_c;
    block_b = block_on_line(12, 40);
    block_c = block_on_line(12, 41);
    error_budget[block_b] = 2;
    for (int round = 0; round < 3; round++) begin
      queue_request(block_b, 2'(round), 2'd0, 0);
      queue_request(block_b, 2'd1, 2'(round), 1);
      queue_request(block_c, 2'd2, 2'd2, 2);
      wait_idle();
      if (error_count != 2 * (round < 2 ? round + 1 : 2))
        fail($sformatf("%0d error responses after round %0d", error_count, round));
    end
    if (fetch_count[block_b] != 3)
      fail($sformatf("block fetched %0d times, 3 expected", fetch_count[block_b]));
    if (fetch_count[block_c] != 3)
      fail($sformatf("conflicting block fetched %0d times, 3 expected", fetch_count[block_c]));
  endtask

  // Invalidation: idle falls at once, rises after the clear, then all miss
  task automatic test_invalidate();
    int fetches_before;
    for (int line = 0; line < 64; line++)
      queue_request(block_on_line(line, 3), 2'd0, 2'd0);
    wait_idle();
    fetches_before = fetches;
    @(posedge clk);
    inval_start <= 1'b1;
    @(posedge clk);
    inval_start <= 1'b0;
    @(negedge clk);
    if (idle)
      fail("idle high in the cycle after inval_start");
    repeat (64) @(negedge clk);
    if (idle)
      fail("idle high before 64 tag words were cleared");
    wait_idle();
    for (int line = 0; line < 64; line++)
      queue_request(block_on_line(line, 3), 2'd1, 2'd1);
    wait_idle();
    if (fetches - fetches_before != 64)
      fail($sformatf("%0d fetches after invalidation, 64 expected", fetches - fetches_before));
  endtask

  // Core reset in mid-traffic drops every request; the cache is empty after
  task automatic test_reset();
    int fetches_before;
    memory_jitter = 10;
    for (int i = 0; i < 400; i++)
      queue_request(block_on_line($urandom_range(63), $urandom_range(3)), 2'($urandom()), 2'($urandom()));
    repeat (150 + $urandom_range(100)) @(posedge clk);
    reset_slice(5);
    @(posedge clk);
    if (idle)
      fail("idle high after reset");
    // A request in the first cycle after reset waits for the tag clear
    queue_request(block_on_line(5, 3), 2'd2, 2'd1);
    wait_idle();
    fetches_before = fetches;
    for (int line = 0; line < 64; line++)
      queue_request(block_on_line(line, 0), 2'd0, 2'd0);
    wait_idle();
    if (fetches - fetches_before != 64)
      fail($sformatf("%0d fetches after reset, 64 expected", fetches - fetches_before));
  endtask

  // Random traffic on a small footprint: conflicts, secondaries, re-lookups
  task automatic test_random(int count, int lines, int tags, int descriptors = 1);
    for (int i = 0; i < count; i++) begin
      queue_request(block_on_line($urandom_range(lines - 1), $urandom_range(tags - 1), $urandom_range(descriptors - 1)),
                    2'($urandom()), 2'($urandom()));
      if ($urandom_range(999) == 0) begin
        wait_idle(1000000);
        inval_start <= 1'b1;
        @(posedge clk);
        inval_start <= 1'b0;
      end
    end
    wait_idle(1000000);
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    reset_slice(5);
    wait_idle();

    case (test_name)
      "hit_stream": test_hit_stream();
      "hit_backpressure": begin
        credit_delay_max = 10;
        test_random(3000, 64, 1);
      end
      "fill_stream": test_fill_stream();
      "miss_under_hits": begin
        test_miss_under_hits(1);
        test_miss_under_hits(4);
      end
      "bypass": test_bypass();
      "fills_under_hits": test_fills_under_hits();
      "errors": test_errors();
      "invalidate": test_invalidate();
      "reset": test_reset();
      "random": begin
        test_random(3000, 64, 2, 8);
      end
      "conflict": begin
        test_random(3000, 4, 4);
      end
      "stress": begin
        memory_jitter       = 30;
        fetch_stall_percent = 30;
        credit_delay_max    = 6;
        request_gap_percent = 20;
        error_percent       = 5;
        test_random(4000, 8, 3, 2);
      end
      default: fail("unknown test");
    endcase

    if (outstanding.size() != 0)
      fail($sformatf("%0d requests never answered", outstanding.size()));
    $display("tb_slice %s seed %0d: %0d requests, %0d answered, %0d errors, %0d fetches", test_name, seed,
             sent_count, answered_count, error_count, fetches);
    if (failures == 0)
      $display("tb_slice %s: PASS", test_name);
    else
      $fatal(1, "tb_slice %s: FAIL (%0d)", test_name, failures);
    $finish;
  end

  initial begin
    #5000000;
    $fatal(1, "tb_slice %s: time-out", test_name);
  end

endmodule
