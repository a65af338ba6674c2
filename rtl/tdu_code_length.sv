// ============================================================================
// tdu_code_length.sv  Length and residual widths of an allocation code
// ============================================================================

module tdu_code_length
  import tdu_pkg::*;
(
  input  logic [2:0]      code,
  output logic [7:0]      length_select,
  output logic [5:0]      length,
  output logic [3:0][1:0] width
);

  // ==========================================================================
  // Next-pointer sum select
  // ==========================================================================

  // Every code has its own precomputed sum, code 7 included, so that a change
  // of one code's length moves only that sum and its select term.
  always_comb begin
    length_select       = '0;
    length_select[code] = 1'b1;
  end

  // ==========================================================================
  // Length and widths (c3, c2, c1, c0)
  // ==========================================================================

  always_comb begin
    case (code)
      3'd0: begin
        length = 6'd7;
        width  = {2'd0, 2'd0, 2'd0, 2'd1};
      end
      3'd1: begin
        length = 6'd15;
        width  = {2'd0, 2'd1, 2'd1, 2'd1};
      end
      3'd2: begin
        length = 6'd19;
        width  = {2'd0, 2'd1, 2'd1, 2'd2};
      end
      3'd3: begin
        length = 6'd23;
        width  = {2'd1, 2'd1, 2'd1, 2'd2};
      end
      3'd4: begin
        length = 6'd27;
        width  = {2'd0, 2'd2, 2'd2, 2'd2};
      end
      3'd5: begin
        length = 6'd31;
        width  = {2'd0, 2'd2, 2'd2, 2'd3};
      end
      3'd6: begin
        length = 6'd39;
        width  = {2'd2, 2'd2, 2'd2, 2'd3};
      end
      default: begin
        // Reserved code, decoded as code 6
        length = 6'd39;
        width  = {2'd2, 2'd2, 2'd2, 2'd3};
      end
    endcase
  end

endmodule
