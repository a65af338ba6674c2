// ============================================================================
// tdu_fill_buf.sv  Fill buffer ahead of the block decoder
// ============================================================================

module tdu_fill_buf
  import tdu_pkg::*;
#(
  parameter int DEPTH = FILL_CREDITS
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // Fill from the slice input register
  input  logic                  fill_valid,
  input  logic                  fill_error,
  input  logic [BLOCK_BITS-1:0] fill_data,

  // Conditions for taking the oldest fill
  input  logic                  owner_valid,
  input  logic                  decode_room,
  input  logic                  failure_room,
  input  logic                  slot_free,
  output logic                  slot_request,

  // Block decoder input
  output logic                  decode_valid,
  input  logic                  decode_ready,
  output logic [BLOCK_BITS-1:0] decode_data,

  // Fill taken
  output logic                  decode_take,
  output logic                  failure_take,
  output logic                  entry_free,

  output logic                  busy
);

  localparam int INDEX_BITS = $clog2(DEPTH);

  typedef logic [INDEX_BITS-1:0] index_t;

  // ==========================================================================
  // Block FIFO
  // ==========================================================================

  logic [BLOCK_BITS-1:0] entry_data  [DEPTH];
  logic [DEPTH-1:0]      entry_error;
  index_t                head;
  index_t                tail;
  logic [INDEX_BITS:0]   count;
  logic                  head_valid;
  logic                  head_error;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic gated_clk;

    tdu_clock_gate u_gate (
      .clk         (clk),
      .enable      (fill_valid && tail == index_t'(i)),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    logic [BLOCK_BITS-1:0] stored_data;
    logic                  stored_error;

    always_ff @(posedge gated_clk) begin
      stored_data  <= fill_data;
      stored_error <= fill_error;
    end

    assign entry_data[i]  = stored_data;
    assign entry_error[i] = stored_error;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head  <= '0;
      tail  <= '0;
      count <= '0;
    end else begin
      head  <= head + index_t'(entry_free);
      tail  <= tail + index_t'(fill_valid);
      count <= count + (INDEX_BITS+1)'(fill_valid) - (INDEX_BITS+1)'(entry_free);
    end
  end

  assign head_valid = count != 0;
  assign head_error = entry_error[head];

  // ==========================================================================
  // Take
  // ==========================================================================

  // A fill is taken in arrival order, by the decoder or, when it failed, at
  // once without decoding. Either way it holds a response slot for the
  // answer of its primary.
  assign slot_request = head_valid && owner_valid && (head_error ? failure_room : decode_room);
  assign decode_valid = slot_request && !head_error && slot_free;
  assign decode_data  = entry_data[head];
  assign decode_take  = decode_valid && decode_ready;
  assign failure_take = slot_request && head_error && slot_free;
  assign entry_free   = decode_take || failure_take;

  assign busy = fill_valid || head_valid;

  // ==========================================================================
  // Assertions
  // ==========================================================================

`ifndef SYNTHESIS
  // Checks start once a reset has acted, since from a random start the
  // state ahead of the first reset is arbitrary
  bit reset_seen = 1'b0;

  always @(posedge clk) if (rst_n === 1'b0) reset_seen <= 1'b1;

  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) fill_valid |-> count < (INDEX_BITS+1)'(DEPTH))
    else $error("fill buffer overflow");

  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) head_valid |-> owner_valid)
    else $error("fill without a send-order entry");
`endif

endmodule
