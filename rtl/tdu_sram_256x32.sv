// ============================================================================
// tdu_sram_256x32.sv  Texel bank SRAM wrapper
// ============================================================================

module tdu_sram_256x32 (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data
);

  // The macro draws power on both clock edges whether or not it is enabled,
  // so its clock runs only in cycles of a read or a write.
  logic gated_clk;

  tdu_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  fakeram7_256x32 u_macro (
    .clk     (gated_clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
