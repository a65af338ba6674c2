// ============================================================================
// tdu_model_selftest.sv  Fold properties and decode examples of the model
// ============================================================================

module tdu_model_selftest;

  import tdu_model_pkg::*;

  int errors = 0;

  // Only the first failures are printed
  function automatic void report(string message);
    if (errors < 20)
      $display("MODEL FAIL %s", message);
    errors++;
  endfunction

  // ==========================================================================
  // Checks
  // ==========================================================================

  task automatic expect_texels(string name, logic [127:0] block, bit b0, logic [31:0] expected [16]);
    logic [31:0] texel [16];
    decode_block(block, b0, texel);
    for (int i = 0; i < 16; i++) begin
      if (texel[i] !== expected[i]) begin
        report($sformatf("%s texel %0d: expected %08h, seen %08h", name, i, expected[i], texel[i]));
      end
    end
  endtask

  task automatic expect_word(string name, logic [127:0] seen, logic [127:0] expected);
    if (seen !== expected) begin
      report($sformatf("%s: expected %h, seen %h", name, expected, seen));
    end
  endtask

  initial begin
    logic [31:0] expected [16];
    logic [31:0] numbered [16];
    logic [2:0]  slices [4];
    bit          seen [512];
    int          fold_checks;

    // ========================================================================
    // Fold properties
    // ========================================================================

    // Neighbouring 2x2 groups, aligned or not, use four slices
    fold_checks = 0;
    for (int d = 0; d < 8; d++) begin
      for (int bx = 0; bx < 255; bx++) begin
        for (int by = 0; by < 255; by++) begin
          slices[0] = model_slice(3'(d), 11'(bx),     11'(by));
          slices[1] = model_slice(3'(d), 11'(bx + 1), 11'(by));
          slices[2] = model_slice(3'(d), 11'(bx),     11'(by + 1));
          slices[3] = model_slice(3'(d), 11'(bx + 1), 11'(by + 1));
          for (int i = 0; i < 4; i++) begin
            for (int j = i + 1; j < 4; j++) begin
              if (slices[i] == slices[j]) begin
                report($sformatf("2x2 group at d %0d (%0d, %0d) shares slice %0d", d, bx, by, slices[i]));
              end
            end
          end
          fold_checks++;
        end
      end
    end

    // Slice and line one-to-one over aligned 16x16-block squares
    for (int d = 0; d < 8; d++) begin
      for (int square_x = 0; square_x < 2048; square_x += 16) begin
        for (int square_y = 0; square_y < 256; square_y += 16) begin
          for (int i = 0; i < 512; i++)
            seen[i] = 1'b0;
          for (int x = 0; x < 16; x++) begin
            for (int y = 0; y < 16; y++) begin
              automatic logic [8:0] place = {model_slice(3'(d), 11'(square_x + x), 11'(square_y + y)),
                                             model_line(3'(d), 11'(square_x + x), 11'(square_y + y))};
              if (seen[place]) begin
                report($sformatf("square (%0d, %0d) of d %0d maps two blocks to slice %0d line %0d",
                                 square_x, square_y, d, place[8:6], place[5:0]));
              end
              seen[place] = 1'b1;
              fold_checks++;
            end
          end
        end
      end
    end

    // Descriptors at equal coordinates never share a line
    for (int bx = 0; bx < 256; bx++) begin
      for (int by = 0; by < 256; by++) begin
        for (int d = 0; d < 8; d++) begin
          for (int e = d + 1; e < 8; e++) begin
            if (model_line(3'(d), 11'(bx), 11'(by)) == model_line(3'(e), 11'(bx), 11'(by))) begin
              report($sformatf("descriptors %0d and %0d share a line at (%0d, %0d)", d, e, bx, by));
            end
            fold_checks++;
          end
        end
      end
    end

    // Slice, line and tag name one block, over every coordinate
    for (int d = 0; d < 8; d++) begin
      for (int bx = 0; bx < 2048; bx++) begin
        for (int by = 0; by < 2048; by++) begin
          if (model_block(model_slice(3'(d), 11'(bx), 11'(by)),
                          model_line(3'(d), 11'(bx), 11'(by)),
                          model_tag(3'(d), 11'(bx), 11'(by))) != {3'(d), 11'(bx), 11'(by)}) begin
            report($sformatf("slice, line and tag of d %0d (%0d, %0d) do not name it", d, bx, by));
          end
        end
      end
    end

    // ========================================================================
    // Decode examples
    // ========================================================================

    // Zero block
    for (int i = 0; i < 16; i++)
      expected[i] = 32'h0000_0000;
    expect_texels("zero block", 128'h0, 1'b0, expected);

    // Base only, code 0 with zero residuals
    for (int i = 0; i < 16; i++)
      expected[i] = 32'h4030_2010;
    expect_texels("base only", 128'h1_00c0_8040, 1'b0, expected);

    // E0 = 1, residual -1 at texels (0,0) and (0,1), predictors of every subblock
    expected = '{32'h4030_200e, 32'h4030_2010, 32'h4030_2010, 32'h4030_2010,
                 32'h4030_200e, 32'h4030_2010, 32'h4030_2010, 32'h4030_2010,
                 32'h4030_200e, 32'h4030_200e, 32'h4030_200f, 32'h4030_200f,
                 32'h4030_200e, 32'h4030_200e, 32'h4030_200f, 32'h4030_200f};
    expect_texels("residuals and predictors", 128'ha005_00c0_8040, 1'b0, expected);

    // Code 7 in A0 reads 39 bits, in B0 it is flat and 3 bits long
    for (int i = 0; i < 16; i++)
      expected[i] = 32'h0403_0201;
    expected[0] = 32'h0403_0302;
    expect_texels("code 7 in A0", 128'h1_3c00_100c_0804, 1'b0, expected);
    for (int i = 0; i < 16; i++)
      expected[i] = 32'h0403_0201;
    expected[2] = 32'h0403_0200;
    expect_texels("code 7 in B0", 128'h1_3c00_100c_0804, 1'b1, expected);

    // Subblock 2 runs past bit 127, subblock 3 starts at bit 159
    for (int i = 0; i < 16; i++)
      expected[i] = 32'h0000_0000;
    expected[8] = 32'h0000_ffff;
    expect_texels("past bit 127", 128'hfe00_0000_000c_0000_0000_1800_0000_0000, 1'b0, expected);

    // Color transforms
    expect_word("transform 1", 128'(model_color(2'd1, 32'h4030_2010)), 128'h4040_1030);
    expect_word("transform 2", 128'(model_color(2'd2, 32'h4030_2010)), 128'h40e8_2808);
    expect_word("transform 2 negative", 128'(model_color(2'd2, 32'h01f0_8000)), 128'h0148_f8c8);
    expect_word("transform 3", 128'(model_color(2'd3, 32'h4030_2010)), 128'h4010_1010);

    // ========================================================================
    // Address and quad examples
    // ========================================================================

    expect_word("address", 128'(model_address(36'h0_0000_1000, 12'h100, 11'd5, 11'd3)), 128'h1_3050);
    expect_word("address wraps", 128'(model_address(36'hf_ffff_fff0, 12'hfff, 11'h7ff, 11'h7ff)), 128'h07_feff00);
    expect_word("slice", 128'(model_slice(3'd5, 11'h013, 11'h002)), 128'd1);
    expect_word("line", 128'(model_line(3'd5, 11'h00b, 11'h006)), 128'h1c);
    expect_word("tag", 128'(model_tag(3'd6, 11'h7f8, 11'h00f)), 128'h6ff01);

    for (int i = 0; i < 16; i++)
      numbered[i] = 32'(i);
    expect_word("quad at (1,2)", model_quad(numbered, 2'd1, 2'd2), {32'd14, 32'd13, 32'd10, 32'd9});
    expect_word("quad at (3,3)", model_quad(numbered, 2'd3, 2'd3), {32'd0, 32'd3, 32'd12, 32'd15});

    // ========================================================================
    // Verdict
    // ========================================================================

    $display("MODEL %0d fold checks, %0d errors", fold_checks, errors);
    if (errors == 0)
      $display("MODEL PASS");
    else
      $error("MODEL FAIL");
    $finish;
  end

endmodule
