// ============================================================================
// tdu_model_pkg.sv  Reference model of block decode and addressing
// ============================================================================

package tdu_model_pkg;

  // ==========================================================================
  // Allocation codes
  // ==========================================================================

  // Residual widths {w3, w2, w1, w0}, two bits each
  function automatic logic [7:0] model_widths(logic [2:0] code, bit b0);
    logic [7:0] widths;
    case (code)
      3'd0:    widths = {2'd0, 2'd0, 2'd0, 2'd1};
      3'd1:    widths = {2'd0, 2'd1, 2'd1, 2'd1};
      3'd2:    widths = {2'd0, 2'd1, 2'd1, 2'd2};
      3'd3:    widths = {2'd1, 2'd1, 2'd1, 2'd2};
      3'd4:    widths = {2'd0, 2'd2, 2'd2, 2'd2};
      3'd5:    widths = {2'd0, 2'd2, 2'd2, 2'd3};
      3'd6:    widths = {2'd2, 2'd2, 2'd2, 2'd3};
      default: widths = b0 ? 8'd0 : {2'd2, 2'd2, 2'd2, 2'd3};
    endcase
    return widths;
  endfunction

  function automatic logic [7:0] model_code_length(logic [2:0] code, bit b0);
    logic [7:0] widths;
    logic [7:0] length;
    widths = model_widths(code, b0);
    length = 8'd3 + 8'd4 * (8'(widths[1:0]) + 8'(widths[3:2]) + 8'(widths[5:4]) + 8'(widths[7:6]));
    return length;
  endfunction

  // ==========================================================================
  // Field access
  // ==========================================================================

  // Bits past bit 127 read as zero
  function automatic logic [7:0] model_field(logic [127:0] block, int unsigned position, int unsigned width);
    logic [255:0] wide;
    logic [7:0]   mask;
    wide = {128'd0, block} >> position;
    mask = 8'((9'd1 << width) - 9'd1);
    return wide[7:0] & mask;
  endfunction

  // Two's complement residual of the given width, times 2^exponent, modulo 256
  function automatic logic [7:0] model_step(logic [7:0] field, int unsigned width, logic [1:0] exponent);
    logic [7:0] residual;
    residual = field;
    if (width != 0 && field[width-1])
      residual = field | ~8'((9'd1 << width) - 9'd1);
    if (width == 0)
      residual = 8'd0;
    return residual << exponent;
  endfunction

  // ==========================================================================
  // Color transform
  // ==========================================================================

  function automatic logic [31:0] model_color(logic [1:0] transform, logic [31:0] value);
    logic [7:0] c0, c1, c2, c3;
    logic [7:0] r, g, b, a;
    logic [7:0] t;
    c0 = value[7:0];
    c1 = value[15:8];
    c2 = value[23:16];
    c3 = value[31:24];
    case (transform)
      2'd0: begin
        r = c0;
        g = c1;
        b = c2;
        a = c3;
      end
      2'd1: begin
        g = c0;
        r = c1 + c0;
        b = c2 + c0;
        a = c3;
      end
      2'd2: begin
        t = c0 - {c2[7], c2[7:1]};
        g = c2 + t;
        b = t - {c1[7], c1[7:1]};
        r = b + c1;
        a = c3;
      end
      default: begin
        r = c0;
        g = c0;
        b = c0;
        a = c3;
      end
    endcase
    return {a, b, g, r};
  endfunction

  // ==========================================================================
  // Block decode
  // ==========================================================================

  // Texel index 4*y + x, RGBA8 with R in [7:0]; b0 selects the B0 meaning of code 7
  function automatic void decode_block(input logic [127:0] block, input bit b0, output logic [31:0] texel [16]);
    /*verilator no_inline_task*/
    logic [31:0]  value [16];
    logic [1:0]   transform;
    logic [7:0]   base [4];
    logic [1:0]   exponent [4];
    logic [7:0]   predictor [4];
    logic [7:0]   widths;
    logic [2:0]   code;
    logic [8:0]   sum;
    int unsigned  position;
    int unsigned  pointer;
    int unsigned  width;
    int unsigned  x;
    int unsigned  y;

    // Header
    transform = block[1:0];
    for (int c = 0; c < 4; c++) begin
      base[c]     = block[2 + 8*c +: 8];
      exponent[c] = block[34 + 2*c +: 2];
    end
    for (int i = 0; i < 16; i++)
      value[i] = 32'd0;

    // Subblocks in raster order of the quadrants
    position = 42;
    for (int q = 0; q < 4; q++) begin
      code    = 3'(model_field(block, position, 3));
      widths  = model_widths(code, b0);
      pointer = position + 3;

      for (int c = 0; c < 4; c++) begin
        case (q)
          0: predictor[c] = base[c];
          1: predictor[c] = value[1][8*c +: 8];
          2: predictor[c] = value[4][8*c +: 8];
          default: begin
            sum          = {1'b0, value[9][8*c +: 8]} + {1'b0, value[6][8*c +: 8]};
            predictor[c] = sum[8:1];
          end
        endcase
      end

      for (int t = 0; t < 4; t++) begin
        x = 2 * (q % 2) + (t % 2);
        y = 2 * (q / 2) + (t / 2);
        for (int c = 0; c < 4; c++) begin
          width = 32'(widths[2*c +: 2]);
          value[4*y + x][8*c +: 8] = predictor[c] + model_step(model_field(block, pointer, width), width, exponent[c]);
          pointer = pointer + width;
        end
      end

      position = position + 32'(model_code_length(code, b0));
    end

    // Inverse color transform
    for (int i = 0; i < 16; i++)
      texel[i] = model_color(transform, value[i]);
  endfunction

  // ==========================================================================
  // Addressing
  // ==========================================================================

  function automatic logic [2:0] model_slice(logic [2:0] desc, logic [10:0] bx, logic [10:0] by);
    logic [2:0] slice;
    slice[0] = bx[0] ^ by[1] ^ desc[0];
    slice[1] = by[0] ^ desc[1];
    slice[2] = bx[1] ^ by[1] ^ bx[4] ^ by[4] ^ desc[2];
    return slice;
  endfunction

  function automatic logic [5:0] model_line(logic [2:0] desc, logic [10:0] bx, logic [10:0] by);
    logic [5:0] line;
    line[0] = bx[0] ^ bx[3];
    line[1] = by[0] ^ by[3];
    line[2] = bx[1];
    line[3] = bx[2] ^ desc[0];
    line[4] = by[1] ^ desc[1];
    line[5] = by[2] ^ desc[2];
    return line;
  endfunction

  function automatic logic [18:0] model_tag(logic [2:0] desc, logic [10:0] bx, logic [10:0] by);
    return {desc, bx[10:3], by[10:3]};
  endfunction

  // Block {desc, bx, by} named by a slice, line and tag. slice[2] and line[1:0] follow from
  // the other fields, so they are not read.
  function automatic logic [24:0] model_block(logic [2:0] slice, logic [5:0] line, logic [18:0] tag);
    logic [2:0]  desc;
    logic [10:0] bx;
    logic [10:0] by;
    desc     = tag[18:16];
    bx[10:3] = tag[15:8];
    by[10:3] = tag[7:0];
    bx[1]    = line[2];
    bx[2]    = line[3] ^ desc[0];
    by[1]    = line[4] ^ desc[1];
    by[2]    = line[5] ^ desc[2];
    by[0]    = slice[1] ^ desc[1];
    bx[0]    = slice[0] ^ by[1] ^ desc[0];
    return {desc, bx, by};
  endfunction

  // Byte address of a block, modulo 2^40
  function automatic logic [39:0] model_address(logic [35:0] base, logic [11:0] pitch, logic [10:0] bx, logic [10:0] by);
    logic [39:0] index;
    index = 40'(base) + 40'(by) * 40'(pitch) + 40'(bx);
    return {index[35:0], 4'd0};
  endfunction

  // ==========================================================================
  // Quad
  // ==========================================================================

  // Texel k of the lane's field is (tx + k mod 2, ty + k div 2), modulo 4
  function automatic logic [127:0] model_quad(input logic [31:0] texel [16], input logic [1:0] tx, input logic [1:0] ty);
    logic [127:0] quad;
    logic [1:0]   x;
    logic [1:0]   y;
    for (int k = 0; k < 4; k++) begin
      x = tx + 2'(k % 2);
      y = ty + 2'(k / 2);
      quad[32*k +: 32] = texel[{y, x}];
    end
    return quad;
  endfunction

endpackage
