// ============================================================================
// tdu_resp_xbar.sv  Response crossbar from slices to texel lanes
// ============================================================================

module tdu_resp_xbar
  import tdu_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic                                    scan_en,

  // Slice response ports
  input  logic [NUM_SLICES-1:0]                   resp_valid,
  input  logic [NUM_SLICES-1:0][LANE_BITS-1:0]    resp_lane,
  input  logic [NUM_SLICES-1:0][REQ_TAG_BITS-1:0] resp_tag,
  input  logic [NUM_SLICES-1:0]                   resp_error,
  input  logic [NUM_SLICES-1:0][QUAD_BITS-1:0]    resp_data,
  output logic [NUM_SLICES-1:0]                   resp_credit,

  // Texel lanes
  output logic [NUM_LANES-1:0]                    tex_valid,
  output logic [NUM_LANES-1:0][REQ_TAG_BITS-1:0]  tex_tag,
  output logic [NUM_LANES-1:0][QUAD_BITS-1:0]     tex_data,
  output logic [NUM_LANES-1:0]                    tex_error
);

  localparam int ENTRY_BITS  = LANE_BITS + REQ_TAG_BITS + 1 + QUAD_BITS;
  localparam int QUEUE_DEPTH = RESP_CREDITS - 1;

  typedef logic [ENTRY_BITS-1:0] entry_t;

  // Round-robin pick over slices
  function automatic logic [NUM_SLICES-1:0] round_robin(logic [NUM_SLICES-1:0] request,
                                                        logic [NUM_SLICES-1:0] above);
    logic [NUM_SLICES-1:0] masked;
    logic [NUM_SLICES-1:0] pick;
    masked = request & above;
    if (masked != '0) begin
      pick = masked & (~masked + 1'b1);
    end else begin
      pick = request & (~request + 1'b1);
    end
    return pick;
  endfunction

  logic [NUM_SLICES-1:0]                head_valid;
  logic [NUM_SLICES-1:0][LANE_BITS-1:0] head_lane;
  entry_t [NUM_SLICES-1:0]              head_entry;
  logic [NUM_SLICES-1:0]                head_granted;
  logic [NUM_LANES-1:0][NUM_SLICES-1:0] grant;

  // ==========================================================================
  // Input buffers, one per slice
  // ==========================================================================

  // The head register holds the oldest response and feeds the lane
  // arbiters straight from flops. A response that arrives while the head is
  // free and the queue is empty goes into the head at once. Otherwise it
  // waits in a small queue behind the head.
  for (genvar s = 0; s < NUM_SLICES; s++) begin : g_input
    entry_t                 arrive_entry;
    logic                   head_free;
    logic                   head_load;
    logic                   head_from_queue;
    logic                   head_clk;
    entry_t                 queue_entry [QUEUE_DEPTH];
    entry_t                 queue_head;
    logic [1:0]             queue_count;
    logic [1:0]             write_index;
    logic [1:0]             read_index;
    logic                   queue_push;
    logic                   queue_pop;
    logic                   held_valid;
    entry_t                 held_entry;

    assign arrive_entry    = {resp_lane[s], resp_tag[s], resp_error[s], resp_data[s]};
    assign head_free       = !head_valid[s] || head_granted[s];
    assign head_from_queue = (queue_count != 2'd0);
    assign head_load       = head_free && (head_from_queue || resp_valid[s]);
    assign queue_pop       = head_free && head_from_queue;
    assign queue_push      = resp_valid[s] && !(head_free && !head_from_queue);

    always_comb begin
      queue_head = queue_entry[0];
      for (int i = 1; i < QUEUE_DEPTH; i++) begin
        if (read_index == 2'(i)) begin
          queue_head = queue_entry[i];
        end
      end
    end

    tdu_clock_gate u_head_gate (
      .clk         (clk),
      .enable      (head_load),
      .test_enable (scan_en),
      .gated_clk   (head_clk)
    );

    always_ff @(posedge head_clk) begin
      held_entry <= head_from_queue ? queue_head : arrive_entry;
    end

    assign head_valid[s] = held_valid;
    assign head_entry[s] = held_entry;
    assign head_lane[s]  = held_entry[ENTRY_BITS-1 -: LANE_BITS];

    for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_entry
      logic   entry_clk;
      entry_t stored;

      tdu_clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (queue_push && (write_index == 2'(i))),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        stored <= arrive_entry;
      end

      assign queue_entry[i] = stored;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        held_valid     <= 1'b0;
        queue_count    <= 2'd0;
        write_index    <= 2'd0;
        read_index     <= 2'd0;
        resp_credit[s] <= 1'b0;
      end else begin
        held_valid     <= head_load || !head_free;
        resp_credit[s] <= head_granted[s];
        case ({queue_push, queue_pop})
          2'b10:   queue_count <= queue_count + 2'd1;
          2'b01:   queue_count <= queue_count - 2'd1;
          default: queue_count <= queue_count;
        endcase
        if (queue_push) begin
          write_index <= (write_index == 2'(QUEUE_DEPTH - 1)) ? 2'd0 : write_index + 2'd1;
        end
        if (queue_pop) begin
          read_index <= (read_index == 2'(QUEUE_DEPTH - 1)) ? 2'd0 : read_index + 2'd1;
        end
      end
    end

    // The slice holds a credit for every entry, so the queue never overflows
    no_overrun : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
                                  !(queue_push && !queue_pop && (queue_count == 2'(QUEUE_DEPTH))));
  end

  // ==========================================================================
  // Per-lane arbitration and output registers
  // ==========================================================================

  for (genvar l = 0; l < NUM_LANES; l++) begin : g_lane
    logic [NUM_SLICES-1:0]   request;
    logic [NUM_SLICES-1:0]   above;
    entry_t                  chosen;
    logic                    send;
    logic                    out_clk;
    logic [REQ_TAG_BITS-1:0] chosen_tag;
    logic                    chosen_error;
    logic [QUAD_BITS-1:0]    chosen_data;
    logic [REQ_TAG_BITS-1:0] out_tag;
    logic                    out_error;
    logic [QUAD_BITS-1:0]    out_data;

    always_comb begin
      for (int s = 0; s < NUM_SLICES; s++) begin
        request[s] = head_valid[s] && (head_lane[s] == LANE_BITS'(l));
      end
    end

    assign grant[l] = round_robin(request, above);
    assign send     = (grant[l] != '0);

    always_comb begin
      chosen = '0;
      for (int s = 0; s < NUM_SLICES; s++) begin
        chosen |= grant[l][s] ? head_entry[s] : '0;
      end
    end

    assign {chosen_tag, chosen_error, chosen_data} = chosen[ENTRY_BITS-LANE_BITS-1:0];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        tex_valid[l] <= 1'b0;
        out_error    <= 1'b0;
        above        <= '0;
      end else begin
        tex_valid[l] <= send;
        if (send) begin
          out_error <= chosen_error;
          above     <= ~(grant[l] | (grant[l] - 1'b1));
        end
      end
    end

    tdu_clock_gate u_out_gate (
      .clk         (clk),
      .enable      (send),
      .test_enable (scan_en),
      .gated_clk   (out_clk)
    );

    // An error response carries zero data whatever the slice sent
    always_ff @(posedge out_clk) begin
      out_tag   <= chosen_tag;
      out_data  <= chosen_error ? '0 : chosen_data;
    end

    assign tex_tag[l]   = out_tag;
    assign tex_error[l] = out_error;
    assign tex_data[l]  = out_data;
  end

  always_comb begin
    head_granted = '0;
    for (int l = 0; l < NUM_LANES; l++) begin
      head_granted |= grant[l];
    end
  end

endmodule
