// ============================================================================
// tdu_block_decoder.sv  Block decoder, one subblock a cycle
// ============================================================================

module tdu_block_decoder
  import tdu_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // Block input
  input  logic                  in_valid,
  output logic                  in_ready,
  input  logic [BLOCK_BITS-1:0] in_data,

  // Decoded subblock
  output logic                  out_valid,
  output logic [1:0]            out_quadrant,
  output logic                  out_last,
  output logic [QUAD_BITS-1:0]  out_texels
);

  // ==========================================================================
  // Unpack
  // ==========================================================================

  logic                  field_valid;
  logic [1:0]            field_quadrant;
  logic [1:0]            field_transform;
  logic [3:0][7:0]       field_base;
  logic [3:0][1:0]       field_exponent;
  logic [15:0][2:0]      field_residual;
  logic                  block_load;
  logic                  field_load;
  logic                  block_clk;
  logic                  field_clk;

  // The unpacker's gates are placed here because the stepping B0 cell count
  // synthesizes the unpacker alone, without the gate wrapper.
  tdu_clock_gate u_block_gate (
    .clk         (clk),
    .enable      (block_load),
    .test_enable (scan_en),
    .gated_clk   (block_clk)
  );

  tdu_clock_gate u_field_gate (
    .clk         (clk),
    .enable      (field_load),
    .test_enable (scan_en),
    .gated_clk   (field_clk)
  );

  tdu_unpacker u_unpacker (
    .clk             (clk),
    .rst_n           (rst_n),
    .block_clk       (block_clk),
    .field_clk       (field_clk),
    .block_load      (block_load),
    .field_load      (field_load),
    .in_valid        (in_valid),
    .in_ready        (in_ready),
    .in_data         (in_data),
    .field_valid     (field_valid),
    .field_quadrant  (field_quadrant),
    .field_transform (field_transform),
    .field_base      (field_base),
    .field_exponent  (field_exponent),
    .field_residual  (field_residual)
  );

  // ==========================================================================
  // Dequantize and predict
  // ==========================================================================

  logic [15:0][7:0]      step;
  logic                  value_valid;
  logic [1:0]            value_quadrant;
  logic [3:0][3:0][7:0]  value;
  logic [1:0]            value_transform;

  tdu_dequant u_dequant (
    .residual (field_residual),
    .exponent (field_exponent),
    .step     (step)
  );

  tdu_predict u_predict (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .step_valid      (field_valid),
    .step_quadrant   (field_quadrant),
    .step_transform  (field_transform),
    .base            (field_base),
    .step            (step),
    .value_valid     (value_valid),
    .value_quadrant  (value_quadrant),
    .value_transform (value_transform),
    .value           (value)
  );

  // ==========================================================================
  // Color transform
  // ==========================================================================

  logic [QUAD_BITS-1:0] texels;

  for (genvar k = 0; k < 4; k++) begin : g_texel
    tdu_color_xform u_color_xform (
      .transform (value_transform),
      .value     (value[k]),
      .texel     (texels[32*k +: 32])
    );
  end

  // ==========================================================================
  // Output register
  // ==========================================================================

  logic output_load;
  logic output_clk;

  // The register loads with each subblock, once more to clear after the last
  // one, and in reset
  assign output_load = !rst_n || value_valid || out_valid;

  tdu_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_load),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  // Outputs are zero while out_valid is low
  always_ff @(posedge output_clk) begin
    if (!rst_n || !value_valid) begin
      out_valid    <= 1'b0;
      out_quadrant <= 2'd0;
      out_last     <= 1'b0;
      out_texels   <= '0;
    end else begin
      out_valid    <= 1'b1;
      out_quadrant <= value_quadrant;
      out_last     <= value_quadrant == 2'd3;
      out_texels   <= texels;
    end
  end

endmodule
