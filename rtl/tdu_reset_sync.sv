// ============================================================================
// tdu_reset_sync.sv  Reset synchronizer, asynchronous assertion
// ============================================================================

module tdu_reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  input  logic test_mode,
  output logic reset_out_n
);

  logic first_n;
  logic second_n;

  // Asynchronous assertion, synchronous release
  always_ff @(posedge clk or negedge reset_in_n) begin
    if (!reset_in_n) begin
      first_n  <= 1'b0;
      second_n <= 1'b0;
    end else begin
      first_n  <= 1'b1;
      second_n <= first_n;
    end
  end

  // Test mode bypass
  assign reset_out_n = test_mode ? reset_in_n : second_n;

endmodule
