// ============================================================================
// tdu_req_lane.sv  Request lane skid buffer and slice select
// ============================================================================

module tdu_req_lane
  import tdu_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    accept_enable,

  // Lane port
  input  logic                    req_valid,
  output logic                    req_ready,
  input  logic [REQ_TAG_BITS-1:0] req_tag,
  input  desc_t                   req_desc,
  input  coord_t                  req_block_x,
  input  coord_t                  req_block_y,
  input  logic [TEXEL_BITS-1:0]   req_texel_x,
  input  logic [TEXEL_BITS-1:0]   req_texel_y,
  output logic                    accepted,

  // Head toward the distributor
  output logic                    head_valid,
  output logic [SLICE_BITS-1:0]   head_slice,
  output logic [REQ_TAG_BITS-1:0] head_tag,
  output desc_t                   head_desc,
  output coord_t                  head_block_x,
  output coord_t                  head_block_y,
  output logic [TEXEL_BITS-1:0]   head_texel_x,
  output logic [TEXEL_BITS-1:0]   head_texel_y,
  input  logic                    head_take
);

  localparam int ENTRY_BITS = SLICE_BITS + REQ_TAG_BITS + DESC_BITS + 2 * COORD_BITS + 2 * TEXEL_BITS;

  logic                  push;
  logic                  pop;
  logic                  skid_valid;
  logic [ENTRY_BITS-1:0] incoming;
  logic [ENTRY_BITS-1:0] head_entry;
  logic [ENTRY_BITS-1:0] skid_entry;
  logic [1:0]            count;
  logic [1:0]            count_next;

  assign push = req_valid && req_ready;
  assign pop  = head_valid && head_take;

  assign incoming = {slice_of(req_desc, req_block_x, req_block_y),
                     req_tag,
                     req_desc,
                     req_block_x,
                     req_block_y,
                     req_texel_x,
                     req_texel_y};

  // Occupancy and ready
  always_comb begin
    count_next = count;
    if (push && !pop) begin
      count_next = count + 2'd1;
    end else if (pop && !push) begin
      count_next = count - 2'd1;
    end
  end

  // Ready promises one free entry in the next cycle, so it never looks at
  // req_valid of the same cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count     <= 2'd0;
      req_ready <= 1'b0;
      accepted  <= 1'b0;
    end else begin
      count     <= count_next;
      req_ready <= accept_enable && (count_next != 2'd2);
      accepted  <= push;
    end
  end

  // Head and skid entries
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      head_valid <= (count_next != 2'd0);
      skid_valid <= (count_next == 2'd2);
    end
  end

  always_ff @(posedge clk) begin
    if (skid_valid && pop) begin
      head_entry <= skid_entry;
    end else if (push && (!head_valid || pop)) begin
      head_entry <= incoming;
    end
  end

  // The skid entry is written on every push behind a valid head. When the
  // head is taken in the same cycle the copy is simply not marked valid,
  // which keeps the arbitration result off this enable.
  always_ff @(posedge clk) begin
    if (push && head_valid) begin
      skid_entry <= incoming;
    end
  end

  assign {head_slice,
          head_tag,
          head_desc,
          head_block_x,
          head_block_y,
          head_texel_x,
          head_texel_y} = head_entry;

endmodule
