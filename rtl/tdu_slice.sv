// ============================================================================
// tdu_slice.sv  Cache slice: tags, misses, fills, decoder and banks
// ============================================================================

module tdu_slice
  import tdu_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic [3:0]              scan_in,
  output logic [3:0]              scan_out,

  // Requests
  input  logic                    req_valid,
  input  logic [LANE_BITS-1:0]    req_lane,
  input  logic [REQ_TAG_BITS-1:0] req_tag,
  input  logic [DESC_BITS-1:0]    req_desc,
  input  logic [COORD_BITS-1:0]   req_block_x,
  input  logic [COORD_BITS-1:0]   req_block_y,
  input  logic [TEXEL_BITS-1:0]   req_texel_x,
  input  logic [TEXEL_BITS-1:0]   req_texel_y,
  output logic                    req_credit,

  // Misses
  output logic                    miss_valid,
  output logic [DESC_BITS-1:0]    miss_desc,
  output logic [COORD_BITS-1:0]   miss_block_x,
  output logic [COORD_BITS-1:0]   miss_block_y,
  input  logic                    miss_credit,

  // Fills
  input  logic                    fill_valid,
  input  logic                    fill_error,
  input  logic [BLOCK_BITS-1:0]   fill_data,
  output logic                    fill_credit,

  // Responses
  output logic                    resp_valid,
  output logic [LANE_BITS-1:0]    resp_lane,
  output logic [REQ_TAG_BITS-1:0] resp_tag,
  output logic                    resp_error,
  output logic [QUAD_BITS-1:0]    resp_data,
  input  logic                    resp_credit,

  // Control
  input  logic                    inval_start,
  output logic                    idle
);

  // Two buffered responses cover the two cycles from slot reservation at
  // the tag SRAM to the output register, so that four link credits keep
  // one response a cycle.
  localparam int OUTPUT_DEPTH = 2;
  localparam int SLOTS        = RESP_CREDITS + OUTPUT_DEPTH;
  localparam int SLOT_BITS    = $clog2(SLOTS + 2);

  // Chains are stitched after placement
  assign scan_out = '0;

  // ==========================================================================
  // Input registers
  // ==========================================================================

  logic                    request_valid;
  logic [LANE_BITS-1:0]    request_lane;
  logic [REQ_TAG_BITS-1:0] request_tag;
  desc_t                   request_desc;
  coord_t                  request_block_x;
  coord_t                  request_block_y;
  logic [TEXEL_BITS-1:0]   request_texel_x;
  logic [TEXEL_BITS-1:0]   request_texel_y;
  logic                    miss_credit_in;
  logic                    fill_valid_in;
  logic                    fill_error_in;
  logic [BLOCK_BITS-1:0]   fill_data_in;
  logic                    resp_credit_in;
  logic                    inval_start_in;
  logic                    request_clk;
  logic                    fill_clk;

  // Reset port register
  // The reset enters through a register of its own like every other port, so
  // its fanout tree inside the slice gets a whole cycle. It asserts with the
  // port, so that the slice is held from the first edge of a reset.
  logic reset_n;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_n <= 1'b0;
    end else begin
      reset_n <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      request_valid  <= 1'b0;
      miss_credit_in <= 1'b0;
      fill_valid_in  <= 1'b0;
      resp_credit_in <= 1'b0;
      inval_start_in <= 1'b0;
    end else begin
      request_valid  <= req_valid;
      miss_credit_in <= miss_credit;
      fill_valid_in  <= fill_valid;
      resp_credit_in <= resp_credit;
      inval_start_in <= inval_start;
    end
  end

  // Request and fill fields load only with their valid
  tdu_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (req_valid),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_lane    <= req_lane;
    request_tag     <= req_tag;
    request_desc    <= req_desc;
    request_block_x <= req_block_x;
    request_block_y <= req_block_y;
    request_texel_x <= req_texel_x;
    request_texel_y <= req_texel_y;
  end

  tdu_clock_gate u_fill_gate (
    .clk         (clk),
    .enable      (fill_valid),
    .test_enable (scan_en),
    .gated_clk   (fill_clk)
  );

  always_ff @(posedge fill_clk) begin
    fill_error_in <= fill_error;
    fill_data_in  <= fill_data;
  end

  // ==========================================================================
  // Units
  // ==========================================================================

  logic                    request_taken;
  logic                    slot_reserve;
  logic                    slot_release;
  logic                    slot_request;
  logic                    issue_slot_free;
  logic                    fill_slot_free;
  logic                    write_hold;
  logic                    answer_hold;
  logic                    access_valid;
  logic                    access_read;
  line_t                   access_line;
  logic [TEXEL_BITS-1:0]   access_texel_x;
  logic [TEXEL_BITS-1:0]   access_texel_y;
  logic [LANE_BITS-1:0]    access_lane;
  logic [REQ_TAG_BITS-1:0] access_tag;
  logic                    owner_valid;
  line_t                   owner_line;
  tag_t                    owner_tag;
  logic [TEXEL_BITS-1:0]   owner_texel_x;
  logic [TEXEL_BITS-1:0]   owner_texel_y;
  logic [LANE_BITS-1:0]    owner_lane;
  logic [REQ_TAG_BITS-1:0] owner_request_tag;
  logic                    failure_ready;
  logic                    done_valid;
  line_t                   done_line;
  tag_t                    done_tag;
  logic                    done_ready;
  logic                    miss_pending;
  desc_t                   miss_pending_desc;
  coord_t                  miss_pending_block_x;
  coord_t                  miss_pending_block_y;
  logic                    miss_send;
  logic                    tag_busy;

  logic                    decode_room;
  logic                    failure_room;
  logic                    decode_valid;
  logic                    decode_ready;
  logic [BLOCK_BITS-1:0]   decode_data;
  logic                    decode_take;
  logic                    failure_take;
  logic                    fill_free;
  logic                    fill_busy;

  logic                    decoded_valid;
  logic [1:0]              decoded_quadrant;
  logic                    decoded_last;
  logic [QUAD_BITS-1:0]    decoded_texels;

  logic                    response_valid;
  logic [LANE_BITS-1:0]    response_lane;
  logic [REQ_TAG_BITS-1:0] response_tag;
  logic                    response_error;
  logic [QUAD_BITS-1:0]    response_data;
  logic                    answer_valid;
  logic [LANE_BITS-1:0]    answer_lane;
  logic [REQ_TAG_BITS-1:0] answer_tag;
  logic                    answer_error;
  logic [QUAD_BITS-1:0]    answer_data;
  logic                    answer_taken;
  logic                    bank_busy;

  tdu_tag_miss u_tag_miss (
    .clk               (clk),
    .rst_n             (reset_n),
    .scan_en           (scan_en),
    .request_valid     (request_valid),
    .request_lane      (request_lane),
    .request_tag       (request_tag),
    .request_desc      (request_desc),
    .request_block_x   (request_block_x),
    .request_block_y   (request_block_y),
    .request_texel_x   (request_texel_x),
    .request_texel_y   (request_texel_y),
    .request_taken     (request_taken),
    .clear_start       (inval_start_in),
    .slot_free         (issue_slot_free),
    .slot_reserve      (slot_reserve),
    .slot_release      (slot_release),
    .write_hold        (write_hold),
    .answer_hold       (answer_hold),
    .access_valid      (access_valid),
    .access_read       (access_read),
    .access_line       (access_line),
    .access_texel_x    (access_texel_x),
    .access_texel_y    (access_texel_y),
    .access_lane       (access_lane),
    .access_tag        (access_tag),
    .owner_valid       (owner_valid),
    .owner_line        (owner_line),
    .owner_tag         (owner_tag),
    .owner_texel_x     (owner_texel_x),
    .owner_texel_y     (owner_texel_y),
    .owner_lane        (owner_lane),
    .owner_request_tag (owner_request_tag),
    .owner_taken       (fill_free),
    .owner_failed      (failure_take),
    .failure_ready     (failure_ready),
    .done_valid        (done_valid),
    .done_line         (done_line),
    .done_tag          (done_tag),
    .done_ready        (done_ready),
    .miss_valid        (miss_pending),
    .miss_desc         (miss_pending_desc),
    .miss_block_x      (miss_pending_block_x),
    .miss_block_y      (miss_pending_block_y),
    .miss_taken        (miss_send),
    .busy              (tag_busy)
  );

  tdu_fill_buf u_fill_buf (
    .clk          (clk),
    .rst_n        (reset_n),
    .scan_en      (scan_en),
    .fill_valid   (fill_valid_in),
    .fill_error   (fill_error_in),
    .fill_data    (fill_data_in),
    .owner_valid  (owner_valid),
    .decode_room  (decode_room),
    .failure_room (failure_room && failure_ready),
    .slot_free    (fill_slot_free),
    .slot_request (slot_request),
    .decode_valid (decode_valid),
    .decode_ready (decode_ready),
    .decode_data  (decode_data),
    .decode_take  (decode_take),
    .failure_take (failure_take),
    .entry_free   (fill_free),
    .busy         (fill_busy)
  );

  tdu_block_decoder u_decoder (
    .clk          (clk),
    .rst_n        (reset_n),
    .scan_en      (scan_en),
    .in_valid     (decode_valid),
    .in_ready     (decode_ready),
    .in_data      (decode_data),
    .out_valid    (decoded_valid),
    .out_quadrant (decoded_quadrant),
    .out_last     (decoded_last),
    .out_texels   (decoded_texels)
  );

  tdu_texel_banks u_banks (
    .clk               (clk),
    .rst_n             (reset_n),
    .scan_en           (scan_en),
    .access_valid      (access_valid),
    .access_read       (access_read),
    .access_line       (access_line),
    .access_texel_x    (access_texel_x),
    .access_texel_y    (access_texel_y),
    .access_lane       (access_lane),
    .access_tag        (access_tag),
    .response_valid    (response_valid),
    .response_lane     (response_lane),
    .response_tag      (response_tag),
    .response_error    (response_error),
    .response_data     (response_data),
    .decode_take       (decode_take),
    .failure_take      (failure_take),
    .owner_line        (owner_line),
    .owner_tag         (owner_tag),
    .owner_texel_x     (owner_texel_x),
    .owner_texel_y     (owner_texel_y),
    .owner_lane        (owner_lane),
    .owner_request_tag (owner_request_tag),
    .decode_room       (decode_room),
    .failure_room      (failure_room),
    .decoded_valid     (decoded_valid),
    .decoded_quadrant  (decoded_quadrant),
    .decoded_last      (decoded_last),
    .decoded_texels    (decoded_texels),
    .answer_valid      (answer_valid),
    .answer_lane       (answer_lane),
    .answer_tag        (answer_tag),
    .answer_error      (answer_error),
    .answer_data       (answer_data),
    .answer_taken      (answer_taken),
    .write_hold        (write_hold),
    .answer_hold       (answer_hold),
    .done_valid        (done_valid),
    .done_line         (done_line),
    .done_tag          (done_tag),
    .done_ready        (done_ready),
    .busy              (bank_busy)
  );

  // ==========================================================================
  // Response slots
  // ==========================================================================

  // A slot is held from the reservation of a lookup, replay or fill answer
  // until the crossbar returns the response's credit. A lookup that misses
  // gives its slot back. Fill answers are served first.
  logic [SLOT_BITS-1:0] slot_count;
  logic [SLOT_BITS-1:0] slot_available;
  logic                 fill_reserve;

  assign slot_available  = slot_count + SLOT_BITS'(resp_credit_in);
  assign fill_slot_free  = slot_available != 0;
  assign issue_slot_free = slot_available > SLOT_BITS'(slot_request);
  assign fill_reserve    = decode_take || failure_take;

  always_ff @(posedge clk) begin
    if (!reset_n)
      slot_count <= SLOT_BITS'(SLOTS);
    else
      slot_count <= slot_available + SLOT_BITS'(slot_release) - SLOT_BITS'(slot_reserve) - SLOT_BITS'(fill_reserve);
  end

  // ==========================================================================
  // Output stage
  // ==========================================================================

  typedef struct packed {
    logic [LANE_BITS-1:0]    lane;
    logic [REQ_TAG_BITS-1:0] tag;
    logic                    error;
    logic [QUAD_BITS-1:0]    data;
  } response_t;

  response_t            incoming;
  logic                 incoming_valid;
  response_t            held [OUTPUT_DEPTH];
  logic                 held_head;
  logic                 held_tail;
  logic [1:0]           held_count;
  logic                 held_push;
  logic                 held_pop;
  logic [2:0]           link_count;
  logic                 link_free;
  logic                 send;
  logic                 resp_clk;

  // Bank stage responses were scheduled two cycles ahead. Answers fill the
  // cycles that the tag pipeline leaves free for them.
  assign incoming_valid = response_valid || answer_valid;
  assign answer_taken   = answer_valid && !response_valid;

  always_comb begin
    if (response_valid) begin
      incoming.lane  = response_lane;
      incoming.tag   = response_tag;
      incoming.error = response_error;
      incoming.data  = response_data;
    end else begin
      incoming.lane  = answer_lane;
      incoming.tag   = answer_tag;
      incoming.error = answer_error;
      incoming.data  = answer_data;
    end
  end

  assign link_free = link_count != 0 || resp_credit_in;
  assign send      = link_free && (held_count != 0 || incoming_valid);
  assign held_pop  = send && held_count != 0;
  assign held_push = incoming_valid && !(held_count == 0 && link_free);

  for (genvar i = 0; i < OUTPUT_DEPTH; i++) begin : g_held
    logic      gated_clk;
    response_t stored;

    tdu_clock_gate u_held_gate (
      .clk         (clk),
      .enable      (held_push && held_tail == 1'(i)),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      stored <= incoming;
    end

    assign held[i] = stored;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      held_head  <= 1'b0;
      held_tail  <= 1'b0;
      held_count <= '0;
      link_count <= 3'(RESP_CREDITS);
    end else begin
      held_head  <= held_head ^ held_pop;
      held_tail  <= held_tail ^ held_push;
      held_count <= held_count + 2'(held_push) - 2'(held_pop);
      link_count <= link_count + 3'(resp_credit_in) - 3'(send);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n)
      resp_valid <= 1'b0;
    else
      resp_valid <= send;
  end

  tdu_clock_gate u_resp_gate (
    .clk         (clk),
    .enable      (send),
    .test_enable (scan_en),
    .gated_clk   (resp_clk)
  );

  always_ff @(posedge resp_clk) begin
    if (held_count != 0) begin
      resp_lane  <= held[held_head].lane;
      resp_tag   <= held[held_head].tag;
      resp_error <= held[held_head].error;
      resp_data  <= held[held_head].data;
    end else begin
      resp_lane  <= incoming.lane;
      resp_tag   <= incoming.tag;
      resp_error <= incoming.error;
      resp_data  <= incoming.data;
    end
  end

  // ==========================================================================
  // Miss port
  // ==========================================================================

  logic [1:0] miss_count;
  logic       miss_clk;

  assign miss_send = miss_pending && (miss_count != 0 || miss_credit_in);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      miss_valid <= 1'b0;
      miss_count <= 2'(MISS_CREDITS);
    end else begin
      miss_valid <= miss_send;
      miss_count <= miss_count + 2'(miss_credit_in) - 2'(miss_send);
    end
  end

  tdu_clock_gate u_miss_gate (
    .clk         (clk),
    .enable      (miss_send),
    .test_enable (scan_en),
    .gated_clk   (miss_clk)
  );

  always_ff @(posedge miss_clk) begin
    miss_desc    <= miss_pending_desc;
    miss_block_x <= miss_pending_block_x;
    miss_block_y <= miss_pending_block_y;
  end

  // ==========================================================================
  // Credits and idle
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      req_credit  <= 1'b0;
      fill_credit <= 1'b0;
      idle        <= 1'b0;
    end else begin
      req_credit  <= request_taken;
      fill_credit <= fill_free;
      idle        <= !(inval_start || inval_start_in || tag_busy || fill_busy || bank_busy ||
                       held_count != 0 || resp_valid || miss_valid);
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

`ifndef SYNTHESIS
  // Checks start once a reset has acted, since from a random start the
  // state ahead of the first reset is arbitrary
  bit reset_seen = 1'b0;

  always @(posedge clk) if (reset_n === 1'b0) reset_seen <= 1'b1;

  int requests_held;
  int responses_out;
  int misses_out;
  int fills_owed;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      requests_held <= 0;
      responses_out <= 0;
      misses_out    <= 0;
      fills_owed    <= 0;
    end else begin
      requests_held <= requests_held + int'(req_valid) - int'(req_credit);
      responses_out <= responses_out + int'(resp_valid) - int'(resp_credit);
      misses_out    <= misses_out + int'(miss_valid) - int'(miss_credit);
      fills_owed    <= fills_owed + int'(miss_valid) - int'(fill_valid);
    end
  end

  // Link credits at the ports
  assert property (@(posedge clk) disable iff (!reset_seen || reset_n !== 1'b1) responses_out <= RESP_CREDITS)
    else $error("response sent without a credit");

  assert property (@(posedge clk) disable iff (!reset_seen || reset_n !== 1'b1) misses_out <= MISS_CREDITS)
    else $error("miss sent without a credit");

  assert property (@(posedge clk) disable iff (!reset_seen || reset_n !== 1'b1) requests_held <= REQ_CREDITS)
    else $error("request sent without a credit");

  assert property (@(posedge clk) disable iff (!reset_seen || reset_n !== 1'b1) responses_out >= 0 && misses_out >= 0 && requests_held >= 0)
    else $error("credit returned for no transfer");

  assert property (@(posedge clk) disable iff (!reset_seen || reset_n !== 1'b1) fill_valid |-> fills_owed > 0)
    else $error("fill without a send-order entry");

  // The top starts an invalidation only while the slice is idle
  assert property (@(posedge clk) disable iff (!reset_seen || reset_n !== 1'b1) inval_start |-> idle)
    else $error("invalidation while the slice is busy");

  // Slot and buffer accounting
  assert property (@(posedge clk) disable iff (!reset_seen || reset_n !== 1'b1) slot_count <= SLOT_BITS'(SLOTS))
    else $error("response slot count out of range");

  assert property (@(posedge clk) disable iff (!reset_seen || reset_n !== 1'b1)
                   int'(slot_reserve) + int'(fill_reserve) <= int'(slot_available))
    else $error("response slot reserved without one free");

  assert property (@(posedge clk) disable iff (!reset_seen || reset_n !== 1'b1) held_push |-> held_count < 2'(OUTPUT_DEPTH) || held_pop)
    else $error("output buffer overflow");
`endif

endmodule
