// ============================================================================
// tdu_block_decoder_tb.sv  Unit testbench of the block decoder
// ============================================================================

module tdu_block_decoder_tb;

  import tdu_pkg::*;
  import tdu_model_pkg::*;

  // Edges from the accepting edge to the one that raises out_valid
  localparam int LATENCY = 3;

  // ==========================================================================
  // Decoder
  // ==========================================================================

  logic                  clk     = 1'b0;
  logic                  rst_n   = 1'b0;
  logic                  scan_en = 1'b0;
  logic                  in_valid;
  logic                  in_ready;
  logic [BLOCK_BITS-1:0] in_data;
  logic                  out_valid;
  logic [1:0]            out_quadrant;
  logic                  out_last;
  logic [QUAD_BITS-1:0]  out_texels;

  tdu_block_decoder u_decoder (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .in_valid     (in_valid),
    .in_ready     (in_ready),
    .in_data      (in_data),
    .out_valid    (out_valid),
    .out_quadrant (out_quadrant),
    .out_last     (out_last),
    .out_texels   (out_texels)
  );

  always #5 clk = ~clk;

  // ==========================================================================
  // Settings
  // ==========================================================================

  bit          b0;
  string       trace_write;
  string       trace_check;
  int          trace_file;
  int unsigned seed;
  int          random_blocks;
  int          errors;

  // ==========================================================================
  // Random numbers
  // ==========================================================================

  // xorshift64*, so that every simulator draws the same stimulus. Draws are
  // made one statement at a time, because the order in which operands of one
  // expression are evaluated is not defined.
  logic [63:0] random_state;

  function automatic logic [63:0] random64();
    logic [127:0] product;
    random_state = random_state ^ (random_state >> 12);
    random_state = random_state ^ (random_state << 25);
    random_state = random_state ^ (random_state >> 27);
    product      = 128'(random_state) * 128'(64'h2545_F491_4F6C_DD1D);
    return product[63:0];
  endfunction

  function automatic logic [127:0] random128();
    logic [63:0] low;
    low = random64();
    return {random64(), low};
  endfunction

  function automatic int random_below(int limit);
    return int'(random64() % 64'(limit));
  endfunction

  // ==========================================================================
  // Block building
  // ==========================================================================

  // Random block whose subblocks take the given codes; residual bits random
  function automatic logic [127:0] block_with_codes(logic [2:0] codes [4]);
    logic [255:0] bits;
    int           position;
    bits[127:0]   = random128();
    bits[255:128] = random128();
    position = 42;
    for (int q = 0; q < 4; q++) begin
      bits[position +: 3] = codes[q];
      position            = position + int'(model_code_length(codes[q], b0));
    end
    return bits[127:0];
  endfunction

  function automatic logic [127:0] block_with_code(logic [2:0] code);
    logic [2:0] codes [4];
    for (int q = 0; q < 4; q++)
      codes[q] = code;
    return block_with_codes(codes);
  endfunction

  // ==========================================================================
  // Coverage of the stimulus
  // ==========================================================================

  int code_seen [8];
  int transform_seen [4];
  int exponent_seen [4];
  int past_end_seen;
  int back_to_back_seen;
  int gap_seen;
  int reset_in_flight_seen;
  int accept_after_reset_seen;

  function automatic void note_block(logic [127:0] block);
    logic [2:0] code;
    int         position;
    transform_seen[block[1:0]]++;
    for (int c = 0; c < 4; c++)
      exponent_seen[block[34+2*c +: 2]]++;
    position = 42;
    for (int q = 0; q < 4; q++) begin
      code = model_field(block, position, 3);
      code_seen[code]++;
      position = position + int'(model_code_length(code, b0));
    end
    if (position > 128)
      past_end_seen++;
  endfunction

  // ==========================================================================
  // Scoreboard
  // ==========================================================================

  typedef struct {
    longint       due;
    logic [1:0]   quadrant;
    logic [127:0] texels;
  } expected_t;

  expected_t expected [$];
  longint    cycle;
  longint    busy_through;
  longint    last_accept;
  longint    reset_cycle;
  int        subblocks_checked;

  function automatic void expect_block(logic [127:0] block, longint accept_cycle);
    logic [31:0] texel [16];
    expected_t   entry;
    int          x;
    int          y;
    decode_block(block, b0, texel);
    for (int q = 0; q < 4; q++) begin
      entry.due      = accept_cycle + 1 + LATENCY + q;
      entry.quadrant = 2'(q);
      for (int k = 0; k < 4; k++) begin
        x = 2 * (q % 2) + k % 2;
        y = 2 * (q / 2) + k / 2;
        entry.texels[32*k +: 32] = texel[4*y + x];
      end
      expected.push_back(entry);
    end
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("DECODER FAIL cycle %0d: %s", cycle, message);
    if (errors >= 10)
      $fatal(1, "DECODER FAIL: too many errors");
  endfunction

  // Outputs of one cycle, sampled after the inputs have settled
  function automatic void check_cycle();
    expected_t entry;

    if (rst_n !== 1'b1 && in_ready !== 1'b0)
      fail("in_ready is high in reset");
    if (rst_n === 1'b1 && in_ready !== (cycle > busy_through))
      fail($sformatf("in_ready is %b, expected %b", in_ready, cycle > busy_through));

    if (expected.size() > 0 && expected[0].due == cycle) begin
      entry = expected.pop_front();
      if (out_valid !== 1'b1)
        fail($sformatf("subblock %0d missing", entry.quadrant));
      else if (out_quadrant !== entry.quadrant || out_last !== (entry.quadrant == 2'd3))
        fail($sformatf("quadrant %0d last %b, expected quadrant %0d", out_quadrant, out_last, entry.quadrant));
      else if (out_texels !== entry.texels)
        fail($sformatf("quadrant %0d texels %h, expected %h", entry.quadrant, out_texels, entry.texels));
      subblocks_checked++;
    end else if (out_valid !== 1'b0 || out_quadrant !== 2'd0 || out_last !== 1'b0 || out_texels !== '0) begin
      fail($sformatf("output while none is due: valid %b quadrant %h last %b texels %h", out_valid, out_quadrant, out_last, out_texels));
    end

    // A reset drops every subblock that is not yet out
    if (rst_n === 1'b0) begin
      while (expected.size() > 0 && expected[$].due > cycle)
        void'(expected.pop_back());
      busy_through = cycle;
      reset_cycle  = cycle;
    end

    if (in_valid === 1'b1 && in_ready === 1'b1) begin
      note_block(in_data);
      expect_block(in_data, cycle);
      if (cycle == last_accept + 4)
        back_to_back_seen++;
      if (cycle == reset_cycle + 1)
        accept_after_reset_seen++;
      busy_through = cycle + 3;
      last_accept  = cycle;
    end
  endfunction

  // ==========================================================================
  // Trace
  // ==========================================================================

  function automatic string trace_line();
    return $sformatf("%0d %h %h %h %h %h %h %h %h", cycle, rst_n, in_valid, in_ready, in_data, out_valid, out_quadrant, out_last, out_texels);
  endfunction

  function automatic void trace_cycle();
    string line;
    string frozen;
    int    status;
    if (trace_write != "")
      $fdisplay(trace_file, "%s", trace_line());
    if (trace_check != "") begin
      frozen = "";
      while (frozen == "" || frozen.substr(0, 0) == "#") begin
        status = $fgets(frozen, trace_file);
        if (status == 0)
          $fatal(1, "TRACE FAIL: the frozen trace ends before cycle %0d", cycle);
      end
      line = trace_line();
      if (frozen.substr(frozen.len() - 1, frozen.len() - 1) == "\n")
        frozen = frozen.substr(0, frozen.len() - 2);
      if (frozen != line)
        $fatal(1, "TRACE FAIL: first difference at cycle %0d\n  frozen: %s\n  seen:   %s", cycle, frozen, line);
    end
  endfunction

  function automatic void trace_end();
    string frozen;
    if (trace_check != "") begin
      while ($fgets(frozen, trace_file) != 0) begin
        if (frozen.len() > 1 && frozen.substr(0, 0) != "#")
          $fatal(1, "TRACE FAIL: the frozen trace goes on after cycle %0d", cycle - 1);
      end
    end
    if (trace_file != 0)
      $fclose(trace_file);
  endfunction

  // ==========================================================================
  // Driver
  // ==========================================================================

  logic                  accepted;
  logic                  next_rst_n;
  logic                  next_valid;
  logic [BLOCK_BITS-1:0] next_data;

  // One cycle: the inputs take their next values just after the rising edge,
  // and everything is sampled just before the following one.
  task automatic step();
    @(posedge clk);
    #1;
    rst_n    = next_rst_n;
    in_valid = next_valid;
    in_data  = next_data;
    @(negedge clk);
    #4;
    if (cycle >= 0) begin
      check_cycle();
      trace_cycle();
    end
    accepted = in_valid === 1'b1 && in_ready === 1'b1;
    cycle++;
  endtask

  task automatic idle(int cycles);
    repeat (cycles) begin
      next_valid = 1'b0;
      next_data  = random128();
      step();
    end
  endtask

  task automatic offer(logic [127:0] block);
    next_valid = 1'b1;
    next_data  = block;
    step();
    while (!accepted)
      step();
  endtask

  task automatic offer_after_gap(logic [127:0] block, int percent_gap);
    while (random_below(100) < percent_gap) begin
      gap_seen++;
      idle(1 + random_below(3));
    end
    offer(block);
  endtask

  task automatic reset_for(int cycles);
    next_rst_n = 1'b0;
    repeat (cycles) begin
      next_valid = random64() % 2 == 1;
      next_data  = random128();
      step();
    end
    next_rst_n = 1'b1;
  endtask

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  task automatic directed_blocks();
    logic [2:0]   codes [4];
    logic [127:0] block;

    offer('0);
    offer('1);

    // Every allocation code in every quadrant
    for (int code = 0; code < 8; code++)
      offer(block_with_code(3'(code)));

    // Every color transform, with each code
    for (int transform = 0; transform < 4; transform++) begin
      for (int code = 0; code < 8; code++) begin
        block       = block_with_code(3'(code));
        block[1:0]  = 2'(transform);
        offer(block);
      end
    end

    // Every exponent in every channel
    for (int exponent = 0; exponent < 4; exponent++) begin
      block          = block_with_code(3'd6);
      block[41:34]   = {4{2'(exponent)}};
      offer(block);
    end

    // Codes that run past bit 127, and codes that straddle it
    codes = '{3'd6, 3'd6, 3'd6, 3'd6};
    offer(block_with_codes(codes));
    codes = '{3'd6, 3'd4, 3'd2, 3'd6};
    offer(block_with_codes(codes));
    codes = '{3'd6, 3'd6, 3'd0, 3'd1};
    offer(block_with_codes(codes));
    codes = '{3'd7, 3'd7, 3'd7, 3'd7};
    offer(block_with_codes(codes));
    codes = '{3'd7, 3'd0, 3'd7, 3'd5};
    offer(block_with_codes(codes));

    // Extreme residuals: all ones under the longest codes, then all zeros
    block          = '1;
    block[44:42]   = 3'd6;
    offer(block);
    block          = '0;
    block[44:42]   = 3'd7;
    offer(block);
  endtask

  task automatic random_block_stream(int blocks, int percent_gap);
    logic [2:0] codes [4];
    for (int i = 0; i < blocks; i++) begin
      if (random_below(4) == 0) begin
        for (int q = 0; q < 4; q++)
          codes[q] = 3'(random_below(8));
        offer_after_gap(block_with_codes(codes), percent_gap);
      end else begin
        offer_after_gap(random128(), percent_gap);
      end
    end
  endtask

  task automatic resets_in_traffic();
    // Reset while a block is in flight, then a block in the first cycle after
    offer(random128());
    offer(random128());
    idle(random_below(3));
    reset_for(1);
    reset_in_flight_seen++;
    offer(random128());
    offer(random128());
    idle(1);
    reset_for(2);
    reset_in_flight_seen++;
    offer(random128());
    random_block_stream(3, 0);
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    b0 = $test$plusargs("b0");
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("trace_write=%s", trace_write))
      trace_write = "";
    if (!$value$plusargs("trace_check=%s", trace_check))
      trace_check = "";
    if (!$value$plusargs("blocks=%d", random_blocks))
      random_blocks = 400;

    // The frozen trace has its own fixed stimulus
    if (trace_write != "" || trace_check != "") begin
      seed          = 1;
      random_blocks = 700;
    end
    random_state = {32'h9E37_79B9, seed} ^ 64'h0123_4567_89AB_CDEF;

    trace_file = 0;
    if (trace_write != "") begin
      trace_file = $fopen(trace_write, "w");
      if (trace_file == 0)
        $fatal(1, "TRACE FAIL: cannot write %s", trace_write);
      $fdisplay(trace_file, "# Frozen port trace of tdu_block_decoder, one line a cycle");
      $fdisplay(trace_file, "# Generated by: make decoder-trace (tests/decoder/decoder.mk), do not edit");
      $fdisplay(trace_file, "# cycle rst_n in_valid in_ready in_data out_valid out_quadrant out_last out_texels");
    end
    if (trace_check != "") begin
      trace_file = $fopen(trace_check, "r");
      if (trace_file == 0)
        $fatal(1, "TRACE FAIL: cannot read %s", trace_check);
    end

    errors       = 0;
    cycle        = -2;
    busy_through = 0;
    last_accept  = -100;
    reset_cycle  = -100;
    next_rst_n   = 1'b0;
    next_valid   = 1'b0;
    next_data    = '0;

    // Sampling starts once the reset has reached every output register
    step();
    step();
    reset_for(3);
    idle(2);

    directed_blocks();
    idle(5);
    random_block_stream(random_blocks / 3, 0);
    random_block_stream(random_blocks / 3, 40);
    resets_in_traffic();
    random_block_stream(random_blocks / 3, 10);
    idle(LATENCY + 6);

    trace_end();

    if (expected.size() != 0)
      fail($sformatf("%0d subblocks never came out", expected.size()));
    for (int code = 0; code < 8; code++) begin
      if (code_seen[code] == 0)
        fail($sformatf("stimulus never used code %0d", code));
    end
    for (int value = 0; value < 4; value++) begin
      if (transform_seen[value] == 0 || exponent_seen[value] == 0)
        fail($sformatf("stimulus never used transform or exponent %0d", value));
    end
    if (past_end_seen == 0 || back_to_back_seen == 0 || gap_seen == 0)
      fail("stimulus missed blocks past bit 127, back-to-back blocks or gaps");
    if (reset_in_flight_seen == 0 || accept_after_reset_seen == 0)
      fail("stimulus missed a reset in flight or an accept right after it");

    $display("decoder: stepping %s, seed %0d, %0d cycles, %0d subblocks checked, %0d back-to-back, %0d blocks past bit 127",
             b0 ? "B0" : "A0", seed, cycle, subblocks_checked, back_to_back_seen, past_end_seen);
    if (errors != 0)
      $fatal(1, "DECODER FAIL: %0d errors", errors);
    $display("DECODER PASS");
    $finish;
  end

endmodule
