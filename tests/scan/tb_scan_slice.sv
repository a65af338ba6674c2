// ============================================================================
// tb_scan_slice.sv  Scan shift of the stitched slice netlist
// ============================================================================

`timescale 1ns/1ps

module tb_scan_slice;

  localparam real PERIOD = 10.0;

  // --------------------------------------------------------------------------
  // Mode shift
  // --------------------------------------------------------------------------
  logic clk     = 1'b0;
  logic scan_en = 1'b1;

  always #(PERIOD / 2) clk = ~clk;

  // Functional inputs stay unknown, because a shift must not depend on them
  logic         rst_n       = 1'bx;
  logic         req_valid   = 1'bx;
  logic [1:0]   req_lane    = 'x;
  logic [7:0]   req_tag     = 'x;
  logic [2:0]   req_desc    = 'x;
  logic [10:0]  req_block_x = 'x;
  logic [10:0]  req_block_y = 'x;
  logic [1:0]   req_texel_x = 'x;
  logic [1:0]   req_texel_y = 'x;
  logic         miss_credit = 1'bx;
  logic         fill_valid  = 1'bx;
  logic         fill_error  = 1'bx;
  logic [127:0] fill_data   = 'x;
  logic         resp_credit = 1'bx;
  logic         inval_start = 1'bx;
  logic [3:0]   scan_in;
  logic [3:0]   scan_out;

  tdu_slice u_dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .req_valid    (req_valid),
    .req_lane     (req_lane),
    .req_tag      (req_tag),
    .req_desc     (req_desc),
    .req_block_x  (req_block_x),
    .req_block_y  (req_block_y),
    .req_texel_x  (req_texel_x),
    .req_texel_y  (req_texel_y),
    .req_credit   (),
    .miss_valid   (),
    .miss_desc    (),
    .miss_block_x (),
    .miss_block_y (),
    .miss_credit  (miss_credit),
    .fill_valid   (fill_valid),
    .fill_error   (fill_error),
    .fill_data    (fill_data),
    .fill_credit  (),
    .resp_valid   (),
    .resp_lane    (),
    .resp_tag     (),
    .resp_error   (),
    .resp_data    (),
    .resp_credit  (resp_credit),
    .inval_start  (inval_start),
    .idle         ()
  );

  scan_shifter #(.CHAINS(4)) u_shifter (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
