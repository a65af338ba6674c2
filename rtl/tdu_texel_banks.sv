// ============================================================================
// tdu_texel_banks.sv  Texel banks, write queue and primary capture
// ============================================================================

module tdu_texel_banks
  import tdu_pkg::*;
#(
  parameter int WRITE_DEPTH  = 8,
  parameter int WRITE_WAIT   = 8,
  parameter int DECODE_DEPTH = 4
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // Bank access from the tag pipeline
  input  logic                    access_valid,
  input  logic                    access_read,
  input  line_t                   access_line,
  input  logic [TEXEL_BITS-1:0]   access_texel_x,
  input  logic [TEXEL_BITS-1:0]   access_texel_y,
  input  logic [LANE_BITS-1:0]    access_lane,
  input  logic [REQ_TAG_BITS-1:0] access_tag,

  // Bank stage response
  output logic                    response_valid,
  output logic [LANE_BITS-1:0]    response_lane,
  output logic [REQ_TAG_BITS-1:0] response_tag,
  output logic                    response_error,
  output logic [QUAD_BITS-1:0]    response_data,

  // Fill taken, with the owner of the fill
  input  logic                    decode_take,
  input  logic                    failure_take,
  input  line_t                   owner_line,
  input  tag_t                    owner_tag,
  input  logic [TEXEL_BITS-1:0]   owner_texel_x,
  input  logic [TEXEL_BITS-1:0]   owner_texel_y,
  input  logic [LANE_BITS-1:0]    owner_lane,
  input  logic [REQ_TAG_BITS-1:0] owner_request_tag,
  output logic                    decode_room,
  output logic                    failure_room,

  // Decoder output
  input  logic                    decoded_valid,
  input  logic [1:0]              decoded_quadrant,
  input  logic                    decoded_last,
  input  logic [QUAD_BITS-1:0]    decoded_texels,

  // Answers of primaries
  output logic                    answer_valid,
  output logic [LANE_BITS-1:0]    answer_lane,
  output logic [REQ_TAG_BITS-1:0] answer_tag,
  output logic                    answer_error,
  output logic [QUAD_BITS-1:0]    answer_data,
  input  logic                    answer_taken,

  // Holds on the tag pipeline
  output logic                    write_hold,
  output logic                    answer_hold,

  // Fill completion
  output logic                    done_valid,
  output line_t                   done_line,
  output tag_t                    done_tag,
  input  logic                    done_ready,

  output logic                    busy
);

  localparam int WRITE_BITS   = $clog2(WRITE_DEPTH);
  localparam int DECODE_BITS  = $clog2(DECODE_DEPTH);
  localparam int AGE_BITS     = $clog2(WRITE_WAIT) + 1;
  localparam int DONE_DEPTH   = WRITE_DEPTH / 4;
  localparam int DONE_BITS    = $clog2(DONE_DEPTH);
  localparam int PENDING_BITS = $clog2(4 * DECODE_DEPTH + 1);

  typedef logic [WRITE_BITS-1:0] write_index_t;

  typedef struct packed {
    line_t                   line;
    tag_t                    tag;
    logic [TEXEL_BITS-1:0]   texel_x;
    logic [TEXEL_BITS-1:0]   texel_y;
    logic [LANE_BITS-1:0]    lane;
    logic [REQ_TAG_BITS-1:0] request_tag;
  } owner_t;

  // ==========================================================================
  // Write queue
  // ==========================================================================

  // The four banks are read together by every quad, so their write queues
  // always advance in step and share one set of pointers.
  logic [WRITE_DEPTH-1:0]  write_valid;
  line_t                   write_line     [WRITE_DEPTH];
  logic [1:0]              write_quadrant [WRITE_DEPTH];
  logic [WRITE_DEPTH-1:0]  write_last;
  logic [AGE_BITS-1:0]     write_age      [WRITE_DEPTH];
  logic [QUAD_BITS-1:0]    write_data     [WRITE_DEPTH];
  write_index_t            write_head;
  write_index_t            write_next;
  write_index_t            write_tail;
  logic [WRITE_BITS:0]     write_count;
  logic                    write_direct;
  logic                    write_push;
  logic                    write_pop;
  logic                    write_go;
  logic                    write_full;
  logic                    steal;
  logic                    steal_held;
  owner_t                  track_head;

  // Word to write: the queue head, or the decoder output while the queue
  // is empty. The direct write keeps a fill stream from holding a queue
  // entry, so that the next block finds room as the decoder takes it.
  logic                    candidate_valid;
  line_t                   candidate_line;
  logic [1:0]              candidate_quadrant;
  logic                    candidate_last;
  logic [QUAD_BITS-1:0]    candidate_data;

  assign write_direct       = write_count == 0;
  assign candidate_valid    = write_direct ? decoded_valid : 1'b1;
  assign candidate_line     = write_direct ? track_head.line : write_line[write_head];
  assign candidate_quadrant = write_direct ? decoded_quadrant : write_quadrant[write_head];
  assign candidate_last     = write_direct ? decoded_last : write_last[write_head];
  assign candidate_data     = write_direct ? decoded_texels : write_data[write_head];

  // A bank write goes in any cycle without a read. The last word of a fill
  // also waits for the completion register.
  assign write_go   = candidate_valid && !access_read && (!candidate_last || done_ready);
  assign write_push = decoded_valid && !(write_direct && write_go);
  assign write_pop  = write_go && !write_direct;
  assign write_next = write_head + 1'b1;
  assign write_full = write_count == (WRITE_BITS+1)'(WRITE_DEPTH);

  for (genvar i = 0; i < WRITE_DEPTH; i++) begin : g_write
    logic load_here;
    logic push_here;
    logic pop_here;
    logic gated_clk;

    // Every decoded word is loaded at the tail, and the tail advances only
    // when the word could not be written at once.
    assign load_here = decoded_valid && write_tail == write_index_t'(i);
    assign push_here = write_push && write_tail == write_index_t'(i);
    assign pop_here  = write_pop && write_head == write_index_t'(i);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_valid[i] <= 1'b0;
        write_age[i]   <= '0;
      end else if (push_here) begin
        write_valid[i] <= 1'b1;
        write_age[i]   <= AGE_BITS'(1);
      end else if (pop_here) begin
        write_valid[i] <= 1'b0;
      end else if (write_valid[i] && write_age[i] != '1) begin
        write_age[i] <= write_age[i] + 1'b1;
      end
    end

    tdu_clock_gate u_data_gate (
      .clk         (clk),
      .enable      (load_here),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    line_t                stored_line;
    logic [1:0]           stored_quadrant;
    logic                 stored_last;
    logic [QUAD_BITS-1:0] stored;

    always_ff @(posedge gated_clk) begin
      stored_line     <= track_head.line;
      stored_quadrant <= decoded_quadrant;
      stored_last     <= decoded_last;
      stored          <= decoded_texels;
    end

    assign write_line[i]     = stored_line;
    assign write_quadrant[i] = stored_quadrant;
    assign write_last[i]     = stored_last;
    assign write_data[i]     = stored;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_head  <= '0;
      write_tail  <= '0;
      write_count <= '0;
    end else begin
      write_head  <= write_head + write_index_t'(write_pop);
      write_tail  <= write_tail + write_index_t'(write_push);
      write_count <= write_count + (WRITE_BITS+1)'(write_push) - (WRITE_BITS+1)'(write_pop);
    end
  end

  // A write that would pass its wait limit, or a full queue, takes the next
  // bank cycle from the request pipeline. While a taken cycle is in use the
  // entry behind the head is the one that must be looked at.
  logic head_ready;
  logic head_aged;
  logic next_aged;

  assign head_ready = write_valid[write_head] && (!write_last[write_head] || done_ready);
  assign head_aged  = write_valid[write_head] && write_age[write_head] >= AGE_BITS'(WRITE_WAIT - 1);
  assign next_aged  = write_valid[write_next] && write_age[write_next] >= AGE_BITS'(WRITE_WAIT - 1);
  assign steal      = (steal_held && head_ready ? next_aged : head_aged) || write_full;
  assign write_hold = steal;

  always_ff @(posedge clk) begin
    if (!rst_n)
      steal_held <= 1'b0;
    else
      steal_held <= steal;
  end

  // ==========================================================================
  // Banks
  // ==========================================================================

  logic [3:0][31:0] bank_read_data;

  for (genvar k = 0; k < 4; k++) begin : g_bank
    logic       x_high;
    logic       y_high;
    logic [7:0] read_address;
    logic [7:0] write_address;

    // Texel of the quad with the parity of this bank
    assign x_high        = access_texel_x[1] ^ (access_texel_x[0] & ~k[0]);
    assign y_high        = access_texel_y[1] ^ (access_texel_y[0] & ~k[1]);
    assign read_address  = {access_line, y_high, x_high};
    assign write_address = {candidate_line, candidate_quadrant};

    tdu_sram_256x32 u_sram (
      .clk         (clk),
      .test_enable (scan_en),
      .enable      (access_read || write_go),
      .write       (!access_read),
      .address     (access_read ? read_address : write_address),
      .write_data  (candidate_data[32*k +: 32]),
      .read_data   (bank_read_data[k])
    );
  end

  // ==========================================================================
  // Bank stage
  // ==========================================================================

  logic       stage_read;
  logic [1:0] stage_parity;

  always_ff @(posedge clk) begin
    if (!rst_n)
      response_valid <= 1'b0;
    else
      response_valid <= access_valid;
  end

  always_ff @(posedge clk) begin
    stage_read    <= access_read;
    stage_parity  <= {access_texel_y[0], access_texel_x[0]};
    response_lane <= access_lane;
    response_tag  <= access_tag;
  end

  assign response_error = !stage_read;

  // Quad texel j sits in bank j xor the parity of the quad origin
  for (genvar j = 0; j < 4; j++) begin : g_reorder
    assign response_data[32*j +: 32] = stage_read ? bank_read_data[2'(j) ^ stage_parity] : '0;
  end

  // ==========================================================================
  // Decode tracking
  // ==========================================================================

  owner_t                  track [DECODE_DEPTH];
  logic [DECODE_BITS-1:0]  track_head_index;
  logic [DECODE_BITS-1:0]  track_tail_index;
  logic [DECODE_BITS:0]    track_count;
  logic [PENDING_BITS-1:0] pending_subblocks;
  logic                    track_pop;

  assign track_head = track[track_head_index];
  assign track_pop  = decoded_valid && decoded_last;

  for (genvar i = 0; i < DECODE_DEPTH; i++) begin : g_track
    logic   gated_clk;
    owner_t stored;

    tdu_clock_gate u_track_gate (
      .clk         (clk),
      .enable      (decode_take && track_tail_index == DECODE_BITS'(i)),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      stored.line        <= owner_line;
      stored.tag         <= owner_tag;
      stored.texel_x     <= owner_texel_x;
      stored.texel_y     <= owner_texel_y;
      stored.lane        <= owner_lane;
      stored.request_tag <= owner_request_tag;
    end

    assign track[i] = stored;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      track_head_index  <= '0;
      track_tail_index  <= '0;
      track_count       <= '0;
      pending_subblocks <= '0;
    end else begin
      track_head_index  <= track_head_index + DECODE_BITS'(track_pop);
      track_tail_index  <= track_tail_index + DECODE_BITS'(decode_take);
      track_count       <= track_count + (DECODE_BITS+1)'(decode_take) - (DECODE_BITS+1)'(track_pop);
      pending_subblocks <= pending_subblocks + (decode_take ? PENDING_BITS'(4) : '0) - PENDING_BITS'(decoded_valid);
    end
  end

  // Room for all four subblocks of every block in the decoder, and this one
  logic [PENDING_BITS-1:0] reserved;

  assign reserved    = PENDING_BITS'(write_count) + pending_subblocks + PENDING_BITS'(4);
  assign decode_room = reserved <= PENDING_BITS'(WRITE_DEPTH) && track_count < (DECODE_BITS+1)'(DECODE_DEPTH);

  // ==========================================================================
  // Completion
  // ==========================================================================

  tag_t                 done_tags [DONE_DEPTH];
  logic [DONE_BITS-1:0] done_head;
  logic [DONE_BITS-1:0] done_tail;
  logic                 done_push;
  logic                 done_pop;

  assign done_push = track_pop && write_push;
  assign done_pop  = done_valid && !write_direct;

  // A completion is pushed only when the last word of its fill can't be
  // written at once, which is known too late in the cycle for a gate enable.
  // The gates open on every last subblock instead.
  for (genvar i = 0; i < DONE_DEPTH; i++) begin : g_done
    logic gated_clk;
    tag_t stored;

    tdu_clock_gate u_done_gate (
      .clk         (clk),
      .enable      (track_pop && done_tail == DONE_BITS'(i)),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (done_push)
        stored <= track_head.tag;
    end

    assign done_tags[i] = stored;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_head <= '0;
      done_tail <= '0;
    end else begin
      done_head <= done_head + DONE_BITS'(done_pop);
      done_tail <= done_tail + DONE_BITS'(done_push);
    end
  end

  assign done_valid = write_go && candidate_last;
  assign done_line  = candidate_line;
  assign done_tag   = write_direct ? track_head.tag : done_tags[done_head];

  // ==========================================================================
  // Primary capture
  // ==========================================================================

  logic [3:0][31:0]        capture;
  logic [3:0][31:0]        captured;
  logic                    capture_valid;
  logic [QUAD_BITS-1:0]    capture_data;
  logic [LANE_BITS-1:0]    capture_lane;
  logic [REQ_TAG_BITS-1:0] capture_tag;
  logic                    capture_clk;
  logic                    answer_clk;

  for (genvar j = 0; j < 4; j++) begin : g_capture
    logic [1:0] x;
    logic [1:0] y;

    assign x = track_head.texel_x + 2'(j % 2);
    assign y = track_head.texel_y + 2'(j / 2);

    assign captured[j] = decoded_valid && decoded_quadrant == {y[1], x[1]} ?
                         decoded_texels[32*{y[0], x[0]} +: 32] : capture[j];
  end

  tdu_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (decoded_valid),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture <= captured;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      capture_valid <= 1'b0;
    else if (track_pop)
      capture_valid <= 1'b1;
    else if (answer_taken)
      capture_valid <= 1'b0;
  end

  tdu_clock_gate u_answer_gate (
    .clk         (clk),
    .enable      (track_pop),
    .test_enable (scan_en),
    .gated_clk   (answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    capture_data <= captured;
    capture_lane <= track_head.lane;
    capture_tag  <= track_head.request_tag;
  end

  // ==========================================================================
  // Failed fills
  // ==========================================================================

  logic                    failure_valid;
  logic [LANE_BITS-1:0]    failure_lane;
  logic [REQ_TAG_BITS-1:0] failure_tag;
  logic                    failure_clk;

  always_ff @(posedge clk) begin
    if (!rst_n)
      failure_valid <= 1'b0;
    else if (failure_take)
      failure_valid <= 1'b1;
    else if (answer_taken && !capture_valid)
      failure_valid <= 1'b0;
  end

  tdu_clock_gate u_failure_gate (
    .clk         (clk),
    .enable      (failure_take),
    .test_enable (scan_en),
    .gated_clk   (failure_clk)
  );

  always_ff @(posedge failure_clk) begin
    failure_lane <= owner_lane;
    failure_tag  <= owner_request_tag;
  end

  assign failure_room = !failure_valid;

  // ==========================================================================
  // Answers
  // ==========================================================================

  assign answer_valid = capture_valid || failure_valid;
  assign answer_lane  = capture_valid ? capture_lane : failure_lane;
  assign answer_tag   = capture_valid ? capture_tag : failure_tag;
  assign answer_error = !capture_valid;
  assign answer_data  = capture_valid ? capture_data : '0;
  assign answer_hold  = answer_valid;

  assign busy = response_valid || write_count != 0 || track_count != 0 || pending_subblocks != 0 || answer_valid;

  // ==========================================================================
  // Assertions
  // ==========================================================================

`ifndef SYNTHESIS
  // Checks start once a reset has acted, since from a random start the
  // state ahead of the first reset is arbitrary
  bit reset_seen = 1'b0;

  always @(posedge clk) if (rst_n === 1'b0) reset_seen <= 1'b1;

  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) write_push |-> !write_full)
    else $error("bank write queue overflow");

  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) decoded_valid |-> track_count != 0)
    else $error("decoded subblock without an owner");

  // The decoder has no stall, so a captured answer must have left before the
  // next block's last subblock
  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) track_pop |-> !capture_valid || answer_taken)
    else $error("captured answer overwritten");

  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) failure_take |-> !failure_valid)
    else $error("failure answer overwritten");

  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) decode_take |-> decode_room)
    else $error("decoder offered a block without room");

  // A taken bank cycle is free of reads
  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) steal_held |-> !access_read)
    else $error("read in a bank cycle taken for a write");

  // Every bank write leaves within its wait limit
  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
                   write_valid[write_head] |-> write_age[write_head] <= AGE_BITS'(WRITE_WAIT))
    else $error("bank write waited past its limit");

  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) done_valid |-> done_ready)
    else $error("fill completion lost");

  int done_count;

  always_ff @(posedge clk) begin
    if (!rst_n)
      done_count <= 0;
    else
      done_count <= done_count + int'(done_push) - int'(done_pop);
  end

  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) done_push |-> done_count < DONE_DEPTH || done_pop)
    else $error("completion tag overflow");
`endif

endmodule
