// ============================================================================
// tdu_sync.sv  Two-flop level synchronizer
// ============================================================================

module tdu_sync (
  input  logic clk,
  input  logic data_in,
  output logic data_out
);

  logic first;

  always_ff @(posedge clk) begin
    first    <= data_in;
    data_out <= first;
  end

endmodule
