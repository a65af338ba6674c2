// ============================================================================
// tdu_color_xform.sv  Inverse color transform of one texel
// ============================================================================

module tdu_color_xform
  import tdu_pkg::*;
(
  input  logic [1:0]      transform,
  input  logic [3:0][7:0] value,
  output logic [31:0]     texel
);

  localparam logic [1:0] TRANSFORM_NONE     = 2'd0;
  localparam logic [1:0] TRANSFORM_SUBTRACT = 2'd1;
  localparam logic [1:0] TRANSFORM_YCOCG    = 2'd2;

  logic [7:0] red;
  logic [7:0] green;
  logic [7:0] blue;
  logic [7:0] alpha;

  // YCoCg-R terms, arithmetic halves of c2 and c1
  logic [7:0] t;
  logic [7:0] ycocg_blue;

  assign t          = value[0] - {value[2][7], value[2][7:1]};
  assign ycocg_blue = t - {value[1][7], value[1][7:1]};

  always_comb begin
    alpha = value[3];
    case (transform)
      TRANSFORM_NONE: begin
        red   = value[0];
        green = value[1];
        blue  = value[2];
      end
      TRANSFORM_SUBTRACT: begin
        red   = value[1] + value[0];
        green = value[0];
        blue  = value[2] + value[0];
      end
      TRANSFORM_YCOCG: begin
        red   = ycocg_blue + value[1];
        green = value[2] + t;
        blue  = ycocg_blue;
      end
      // Luminance
      default: begin
        red   = value[0];
        green = value[0];
        blue  = value[0];
      end
    endcase
  end

  assign texel = {alpha, blue, green, red};

endmodule
