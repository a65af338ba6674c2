// ============================================================================
// tdu_tb_pkg.sv  Testbench state, scoreboard and memory contents
// ============================================================================

`timescale 1ns / 1ps

package tdu_tb_pkg;

  import tdu_model_pkg::*;

  localparam longint NEVER = 64'h7fff_ffff_ffff_ffff;

  // ==========================================================================
  // Types
  // ==========================================================================

  typedef enum int {
    EXPECT_AUTO,
    EXPECT_DATA,
    EXPECT_ERROR
  } expect_t;

  typedef struct {
    int           id;
    int           lane;
    int           gap;
    logic [7:0]   tag;
    logic [2:0]   desc;
    logic [10:0]  bx;
    logic [10:0]  by;
    logic [1:0]   tx;
    logic [1:0]   ty;
    expect_t      expectation;
    longint       accept_cycle;
    logic [39:0]  address;
    logic [2:0]   slice;
    logic [127:0] quad;
    bit           accepted;
    bit           answered;
    bit           dropped;
    bit           error_seen;
    longint       answer_cycle;
  } request_t;

  typedef struct {
    longint first;
    longint last;
  } window_t;

  typedef struct {
    longint      cycle;
    logic [39:0] address;
    logic [2:0]  id;
  } read_t;

  // ==========================================================================
  // Run state
  // ==========================================================================

  longint       cycle = 0;
  realtime      skew = 0.2;
  int           error_count = 0;
  string        sequence_name = "";
  bit           b0_stepping = 1'b0;

  request_t     requests [int];
  int           next_id = 0;
  int           outstanding [int];
  int           answered_count = 0;
  int           accepted_count = 0;
  int           error_answers = 0;

  // Descriptors in force at the fetch generator, and the staging registers
  logic [35:0]  desc_base [8];
  logic [11:0]  desc_pitch [8];
  bit           desc_enabled [8];
  logic [35:0]  stage_base [8];
  logic [11:0]  stage_pitch [8];
  window_t      disabled_windows [8][$];

  // Invalidation in progress, and enables written meanwhile
  bit           invalidation_busy = 1'b0;
  bit           enable_deferred [8];
  logic [35:0]  deferred_base [8];
  logic [11:0]  deferred_pitch [8];

  // Memory
  longint       memory_seed = 64'h5eed_0f_b10c_0001;
  logic [127:0] memory_override [logic [39:0]];
  logic [511:0] decoded_cache [logic [39:0]];
  read_t        read_log [$];
  read_t        error_log [$];

  // ==========================================================================
  // Reporting
  // ==========================================================================

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 40 && sequence_name != "")
      $display("FAIL %0t ns cycle %0d: %s: %s", $realtime, cycle, sequence_name, message);
    else if (error_count <= 40)
      $display("FAIL %0t ns cycle %0d: %s", $realtime, cycle, message);
    if (error_count == 40)
      $display("FAIL further failures are counted, not printed");
  endfunction

  // ==========================================================================
  // Memory contents
  // ==========================================================================

  function automatic logic [63:0] mix(logic [63:0] value);
    logic [63:0] z;
    z = value + 64'h9e37_79b9_7f4a_7c15;
    z = (z ^ (z >> 30)) * 64'hbf58_476d_1ce4_e5b9;
    z = (z ^ (z >> 27)) * 64'h94d0_49bb_1331_11eb;
    return z ^ (z >> 31);
  endfunction

  function automatic logic [127:0] memory_block(logic [39:0] address);
    if (memory_override.exists(address))
      return memory_override[address];
    return {mix({24'd0, address} ^ memory_seed), mix({24'd0, address} ^ ~memory_seed)};
  endfunction

  function automatic void set_block(logic [39:0] address, logic [127:0] block);
    memory_override[address] = block;
    if (decoded_cache.exists(address))
      decoded_cache.delete(address);
  endfunction

  function automatic logic [511:0] decoded_block(logic [39:0] address);
    logic [31:0]  texel [16];
    logic [511:0] packed_texels;
    if (decoded_cache.exists(address))
      return decoded_cache[address];
    decode_block(memory_block(address), b0_stepping, texel);
    for (int i = 0; i < 16; i++)
      packed_texels[32*i +: 32] = texel[i];
    decoded_cache[address] = packed_texels;
    return packed_texels;
  endfunction

  function automatic logic [127:0] expected_quad(logic [39:0] address, logic [1:0] tx, logic [1:0] ty);
    logic [511:0] packed_texels;
    logic [31:0]  texel [16];
    packed_texels = decoded_block(address);
    for (int i = 0; i < 16; i++)
      texel[i] = packed_texels[32*i +: 32];
    return model_quad(texel, tx, ty);
  endfunction

  function automatic logic [39:0] block_address(logic [2:0] desc, logic [10:0] bx, logic [10:0] by);
    return model_address(desc_base[desc], desc_pitch[desc], bx, by);
  endfunction

  // ==========================================================================
  // Descriptor history
  // ==========================================================================

  function automatic void descriptor_reset();
    for (int d = 0; d < 8; d++) begin
      desc_base[d]       = '0;
      desc_pitch[d]      = '0;
      desc_enabled[d]    = 1'b0;
      enable_deferred[d] = 1'b0;
      stage_base[d]      = '0;
      stage_pitch[d]     = '0;
      disabled_windows[d].delete();
      disabled_windows[d].push_back('{first: 0, last: NEVER});
    end
  endfunction

  // An enable written during an invalidation takes effect when it ends, with the fields staged at the write
  function automatic void descriptor_enable(int d, bit enable);
    if (enable && !desc_enabled[d] && invalidation_busy) begin
      if (!enable_deferred[d]) begin
        deferred_base[d]  = stage_base[d];
        deferred_pitch[d] = stage_pitch[d];
      end
      enable_deferred[d] = 1'b1;
      return;
    end
    if (enable && !desc_enabled[d]) begin
      desc_base[d]  = stage_base[d];
      desc_pitch[d] = stage_pitch[d];
      disabled_windows[d][disabled_windows[d].size() - 1].last = cycle;
    end
    if (!enable && desc_enabled[d])
      disabled_windows[d].push_back('{first: cycle, last: NEVER});
    if (!enable)
      enable_deferred[d] = 1'b0;
    desc_enabled[d] = enable;
  endfunction

  function automatic void descriptor_disable_all();
    for (int d = 0; d < 8; d++)
      descriptor_enable(d, 1'b0);
  endfunction

  function automatic void invalidation_start();
    invalidation_busy = 1'b1;
  endfunction

  function automatic void invalidation_end();
    if (!invalidation_busy)
      return;
    invalidation_busy = 1'b0;
    for (int d = 0; d < 8; d++) begin
      if (enable_deferred[d]) begin
        enable_deferred[d] = 1'b0;
        desc_enabled[d]    = 1'b1;
        desc_base[d]       = deferred_base[d];
        desc_pitch[d]      = deferred_pitch[d];
        disabled_windows[d][disabled_windows[d].size() - 1].last = cycle;
      end
    end
  endfunction

  function automatic bit overlaps(window_t window, longint first, longint last);
    return window.first <= last && window.last >= first;
  endfunction

  // An error answer is allowed when the descriptor was off, or a failed read of the block was seen.
  // An invalidation alone never allows one.
  function automatic bit error_allowed(request_t request);
    for (int i = 0; i < disabled_windows[request.desc].size(); i++)
      if (overlaps(disabled_windows[request.desc][i], request.accept_cycle, request.answer_cycle))
        return 1'b1;
    foreach (error_log[i])
      if (error_log[i].address == request.address && error_log[i].id == request.slice &&
          error_log[i].cycle <= request.answer_cycle && request.accept_cycle <= error_log[i].cycle + 128)
        return 1'b1;
    return 1'b0;
  endfunction

  // A read may name a descriptor that was turned off at most 16 cycles before the read was first offered
  function automatic bit fetch_allowed(int d, longint offered);
    if (desc_enabled[d])
      return 1'b1;
    return disabled_windows[d][disabled_windows[d].size() - 1].first + 16 >= offered;
  endfunction

  // ==========================================================================
  // Scoreboard
  // ==========================================================================

  function automatic int new_request(int lane, logic [2:0] desc, logic [10:0] bx, logic [10:0] by,
                                     logic [1:0] tx, logic [1:0] ty, expect_t expectation, int gap);
    request_t request;
    request.id           = next_id;
    request.lane         = lane;
    request.gap          = gap;
    request.tag          = '0;
    request.desc         = desc;
    request.bx           = bx;
    request.by           = by;
    request.tx           = tx;
    request.ty           = ty;
    request.expectation  = expectation;
    request.accept_cycle = NEVER;
    request.address      = '0;
    request.slice        = model_slice(desc, bx, by);
    request.quad         = '0;
    request.accepted     = 1'b0;
    request.answered     = 1'b0;
    request.dropped      = 1'b0;
    request.error_seen   = 1'b0;
    request.answer_cycle = NEVER;
    requests[next_id]    = request;
    next_id++;
    return request.id;
  endfunction

  function automatic void accept(int id, logic [7:0] tag);
    int key;
    key = requests[id].lane * 256 + int'(tag);
    if (outstanding.exists(key))
      fail($sformatf("lane %0d tag %02h accepted twice", requests[id].lane, tag));
    requests[id].tag          = tag;
    requests[id].accepted     = 1'b1;
    requests[id].accept_cycle = cycle;
    requests[id].address      = block_address(requests[id].desc, requests[id].bx, requests[id].by);
    requests[id].quad         = expected_quad(requests[id].address, requests[id].tx, requests[id].ty);
    outstanding[key]          = id;
    accepted_count++;
  endfunction

  function automatic string describe(int id);
    return $sformatf("request %0d (lane %0d tag %02h desc %0d block (%0d, %0d) quad (%0d, %0d) slice %0d accepted at cycle %0d)",
                     id, requests[id].lane, requests[id].tag, requests[id].desc, requests[id].bx, requests[id].by,
                     requests[id].tx, requests[id].ty, requests[id].slice, requests[id].accept_cycle);
  endfunction

  function automatic void answer(int lane, logic [7:0] tag, bit error, logic [127:0] data);
    int key;
    int id;
    key = lane * 256 + int'(tag);
    if (!outstanding.exists(key)) begin
      fail($sformatf("lane %0d answered tag %02h, which has no outstanding request", lane, tag));
      return;
    end
    id = outstanding[key];
    outstanding.delete(key);
    requests[id].answered     = 1'b1;
    requests[id].answer_cycle = cycle;
    requests[id].error_seen   = error;
    answered_count++;
    if (error) begin
      error_answers++;
      if (data != '0)
        fail($sformatf("%s: tex_error with data %h", describe(id), data));
      if (requests[id].expectation == EXPECT_DATA)
        fail($sformatf("%s: tex_error where texels were expected", describe(id)));
      else if (requests[id].expectation == EXPECT_AUTO && !error_allowed(requests[id]))
        fail($sformatf("%s: tex_error with no failed read and no disabled descriptor", describe(id)));
    end else begin
      if (requests[id].expectation == EXPECT_ERROR)
        fail($sformatf("%s: texels where tex_error was expected", describe(id)));
      else if (data !== requests[id].quad)
        fail($sformatf("%s: expected %h, seen %h", describe(id), requests[id].quad, data));
    end
  endfunction

  // rst_n discards every accepted request
  function automatic void drop_outstanding();
    foreach (outstanding[key])
      requests[outstanding[key]].dropped = 1'b1;
    outstanding.delete();
  endfunction

  // A read must serve an outstanding request of its block and slice
  function automatic void check_read(logic [39:0] address, logic [2:0] id, longint offered);
    bit found;
    found = 1'b0;
    foreach (outstanding[key]) begin
      automatic int request_id = outstanding[key];
      if (requests[request_id].address == address && requests[request_id].slice == id &&
          fetch_allowed(requests[request_id].desc, offered))
        found = 1'b1;
    end
    if (!found)
      fail($sformatf("read of %h with ARID %0d serves no outstanding request of an enabled descriptor", address, id));
    read_log.push_back('{cycle: cycle, address: address, id: id});
  endfunction

  function automatic int unanswered_before(longint accepted_by);
    int count;
    count = 0;
    foreach (outstanding[key])
      if (requests[outstanding[key]].accept_cycle < accepted_by)
        count++;
    return count;
  endfunction

  function automatic int reads_of(logic [39:0] address, longint since);
    int count;
    count = 0;
    foreach (read_log[i])
      if (read_log[i].address == address && read_log[i].cycle >= since)
        count++;
    return count;
  endfunction

endpackage
