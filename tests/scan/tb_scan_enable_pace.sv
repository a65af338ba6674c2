// ============================================================================
// tb_scan_enable_pace.sv  Scan enable changes at a given clock pace
// ============================================================================

`timescale 1ps/1ps

module tb_scan_enable_pace;

  localparam int CHANGES = 6;

  int unsigned period_ps = 10000;
  int unsigned delay_ps  = 2500;

  logic clk     = 1'b0;
  logic scan_en = 1'b1;

  // --------------------------------------------------------------------------
  // Clock
  // --------------------------------------------------------------------------
  initial begin
    void'($value$plusargs("period_ps=%d", period_ps));
    void'($value$plusargs("delay_ps=%d", delay_ps));
    $display("clock period %0d ps, scan_en changes %0d ps after a rising edge", period_ps, delay_ps);
    forever begin
      #(period_ps / 2) clk = 1'b1;
      #(period_ps - period_ps / 2) clk = 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Shift, capture and shift again
  // --------------------------------------------------------------------------
  initial begin
    repeat (2) @(posedge clk);
    for (int change = 0; change < CHANGES; change++) begin
      @(posedge clk);
      #(delay_ps) scan_en = ~scan_en;
      repeat (2) @(posedge clk);
    end
    repeat (2) @(posedge clk);
    $finish;
  end

  scan_enable_pace u_pace (
    .clk     (clk),
    .scan_en (scan_en)
  );

endmodule
