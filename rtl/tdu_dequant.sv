// ============================================================================
// tdu_dequant.sv  Residual to step, scaled by channel exponent
// ============================================================================

module tdu_dequant
  import tdu_pkg::*;
(
  input  logic [15:0][2:0] residual,
  input  logic [3:0][1:0]  exponent,
  output logic [15:0][7:0] step
);

  // Residual i belongs to channel i mod 4
  always_comb begin
    for (int i = 0; i < 16; i++)
      step[i] = {{5{residual[i][2]}}, residual[i]} << exponent[i%4];
  end

endmodule
