// ============================================================================
// tdu_req_dist.sv  Request distributor, round-robin per slice
// ============================================================================

module tdu_req_dist
  import tdu_pkg::*;
(
  input  logic                                       clk,
  input  logic                                       rst_n,

  // Lane heads
  input  logic [NUM_LANES-1:0]                       head_valid,
  input  logic [NUM_LANES-1:0][SLICE_BITS-1:0]       head_slice,
  input  logic [NUM_LANES-1:0][REQ_TAG_BITS-1:0]     head_tag,
  input  logic [NUM_LANES-1:0][DESC_BITS-1:0]        head_desc,
  input  logic [NUM_LANES-1:0][COORD_BITS-1:0]       head_block_x,
  input  logic [NUM_LANES-1:0][COORD_BITS-1:0]       head_block_y,
  input  logic [NUM_LANES-1:0][TEXEL_BITS-1:0]       head_texel_x,
  input  logic [NUM_LANES-1:0][TEXEL_BITS-1:0]       head_texel_y,
  output logic [NUM_LANES-1:0]                       head_take,

  // Slice request ports
  output logic [NUM_SLICES-1:0]                      slice_req_valid,
  output logic [NUM_SLICES-1:0][LANE_BITS-1:0]       slice_req_lane,
  output logic [NUM_SLICES-1:0][REQ_TAG_BITS-1:0]    slice_req_tag,
  output logic [NUM_SLICES-1:0][DESC_BITS-1:0]       slice_req_desc,
  output logic [NUM_SLICES-1:0][COORD_BITS-1:0]      slice_req_block_x,
  output logic [NUM_SLICES-1:0][COORD_BITS-1:0]      slice_req_block_y,
  output logic [NUM_SLICES-1:0][TEXEL_BITS-1:0]      slice_req_texel_x,
  output logic [NUM_SLICES-1:0][TEXEL_BITS-1:0]      slice_req_texel_y,
  input  logic [NUM_SLICES-1:0]                      slice_req_credit
);

  localparam int CREDIT_BITS = $clog2(REQ_CREDITS + 1);

  // Round-robin pick: the lowest request above the last grant, else the lowest
  function automatic logic [NUM_LANES-1:0] round_robin(logic [NUM_LANES-1:0] request,
                                                       logic [NUM_LANES-1:0] above);
    logic [NUM_LANES-1:0] masked;
    logic [NUM_LANES-1:0] pick;
    masked = request & above;
    if (masked != '0) begin
      pick = masked & (~masked + 1'b1);
    end else begin
      pick = request & (~request + 1'b1);
    end
    return pick;
  endfunction

  logic [NUM_SLICES-1:0][NUM_LANES-1:0] grant;

  // ==========================================================================
  // Per-slice arbitration and credits
  // ==========================================================================

  for (genvar s = 0; s < NUM_SLICES; s++) begin : g_slice
    logic [CREDIT_BITS-1:0] credits;
    logic                   credit_return;
    logic [NUM_LANES-1:0]   request;
    logic [NUM_LANES-1:0]   above;
    logic [LANE_BITS-1:0]   lane;

    always_comb begin
      for (int l = 0; l < NUM_LANES; l++) begin
        request[l] = head_valid[l] && (head_slice[l] == SLICE_BITS'(s)) && (credits != '0);
      end
    end

    assign grant[s] = round_robin(request, above);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credits       <= CREDIT_BITS'(REQ_CREDITS);
        credit_return <= 1'b0;
        above         <= '0;
      end else begin
        credit_return <= slice_req_credit[s];
        credits       <= credits - CREDIT_BITS'(grant[s] != '0) + CREDIT_BITS'(credit_return);
        if (grant[s] != '0) begin
          above <= ~(grant[s] | (grant[s] - 1'b1));
        end
      end
    end

    // Crossbar mux
    always_comb begin
      lane                 = '0;
      slice_req_tag[s]     = '0;
      slice_req_desc[s]    = '0;
      slice_req_block_x[s] = '0;
      slice_req_block_y[s] = '0;
      slice_req_texel_x[s] = '0;
      slice_req_texel_y[s] = '0;
      for (int l = 0; l < NUM_LANES; l++) begin
        lane                 |= grant[s][l] ? LANE_BITS'(l) : '0;
        slice_req_tag[s]     |= grant[s][l] ? head_tag[l] : '0;
        slice_req_desc[s]    |= grant[s][l] ? head_desc[l] : '0;
        slice_req_block_x[s] |= grant[s][l] ? head_block_x[l] : '0;
        slice_req_block_y[s] |= grant[s][l] ? head_block_y[l] : '0;
        slice_req_texel_x[s] |= grant[s][l] ? head_texel_x[l] : '0;
        slice_req_texel_y[s] |= grant[s][l] ? head_texel_y[l] : '0;
      end
    end

    assign slice_req_valid[s] = (grant[s] != '0);
    assign slice_req_lane[s]  = lane;

    credit_bound : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) credits <= CREDIT_BITS'(REQ_CREDITS));
  end

  // A lane's head targets exactly one slice, so at most one grant reaches it
  always_comb begin
    head_take = '0;
    for (int s = 0; s < NUM_SLICES; s++) begin
      head_take |= grant[s];
    end
  end

endmodule
