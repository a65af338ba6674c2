// ============================================================================
// tdu_predict.sv  Subblock predictor and texel values
// ============================================================================

module tdu_predict
  import tdu_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // Steps of one subblock
  input  logic                 step_valid,
  input  logic [1:0]           step_quadrant,
  input  logic [1:0]           step_transform,
  input  logic [3:0][7:0]      base,
  input  logic [15:0][7:0]     step,

  // Texel values before the color transform, texel k in value[k]
  output logic                 value_valid,
  output logic [1:0]           value_quadrant,
  output logic [1:0]           value_transform,
  output logic [3:0][3:0][7:0] value
);

  // ==========================================================================
  // Predictor
  // ==========================================================================

  // The subblocks of a block arrive in consecutive cycles, so the previous
  // one is still in the value register and V(1,0) and V(1,2) are read from
  // it. V(0,1) and V(2,1) are held in registers of their own.
  logic [3:0][7:0] texel_0_1;
  logic [3:0][7:0] texel_2_1;
  logic [3:0][8:0] pair_sum;
  logic [3:0][7:0] predictor;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      pair_sum[c] = {1'b0, value[1][c]} + {1'b0, texel_2_1[c]};
      case (step_quadrant)
        2'd0:    predictor[c] = base[c];
        2'd1:    predictor[c] = value[1][c];
        2'd2:    predictor[c] = texel_0_1[c];
        default: predictor[c] = pair_sum[c][8:1];
      endcase
    end
  end

  // ==========================================================================
  // Texel values
  // ==========================================================================

  logic [3:0][3:0][7:0] next_value;
  logic                 value_clk;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      for (int c = 0; c < 4; c++)
        next_value[k][c] = predictor[c] + step[4*k+c];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      value_valid <= 1'b0;
    else
      value_valid <= step_valid;
  end

  tdu_clock_gate u_value_gate (
    .clk         (clk),
    .enable      (step_valid),
    .test_enable (scan_en),
    .gated_clk   (value_clk)
  );

  always_ff @(posedge value_clk) begin
    value_quadrant  <= step_quadrant;
    value_transform <= step_transform;
    value           <= next_value;
  end

  // Texel 2 of subblocks 0 and 1
  logic texel_0_1_clk;
  logic texel_2_1_clk;

  tdu_clock_gate u_texel_0_1_gate (
    .clk         (clk),
    .enable      (step_valid && step_quadrant == 2'd0),
    .test_enable (scan_en),
    .gated_clk   (texel_0_1_clk)
  );

  tdu_clock_gate u_texel_2_1_gate (
    .clk         (clk),
    .enable      (step_valid && step_quadrant == 2'd1),
    .test_enable (scan_en),
    .gated_clk   (texel_2_1_clk)
  );

  always_ff @(posedge texel_0_1_clk) begin
    texel_0_1 <= next_value[2];
  end

  always_ff @(posedge texel_2_1_clk) begin
    texel_2_1 <= next_value[2];
  end

endmodule
