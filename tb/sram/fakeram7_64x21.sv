// ============================================================================
// fakeram7_64x21.sv  Behavioural model of the 64x21 SRAM macro
// ============================================================================

module fakeram7_64x21 (
  output logic [20:0] rd_out,
  input  logic [5:0]  addr_in,
  input  logic        we_in,
  input  logic [20:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [20:0] memory [64];

  // A write replaces the word and leaves rd_out as it was. An unknown
  // control while enabled spoils the whole array, as the macro could.
  always_ff @(posedge clk) begin
    if (ce_in === 1'bx || (ce_in === 1'b1 && (^we_in === 1'bx || ^addr_in === 1'bx))) begin
      for (int i = 0; i < 64; i++)
        memory[i] <= 'x;
      rd_out <= 'x;
    end else if (ce_in) begin
      if (we_in)
        memory[addr_in] <= wd_in;
      else
        rd_out <= memory[addr_in];
    end
  end

endmodule
