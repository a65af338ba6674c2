// ============================================================================
// scan_enable_pace.sv  Clock pace around every scan_en change
// ============================================================================

`timescale 1ps/1ps

module scan_enable_pace #(
  parameter int CYCLES         = 8,
  parameter int PERIOD_PS      = 938,
  parameter int INPUT_DELAY_PS = 375
) (
  input logic clk,
  input logic scan_en
);

  // The flow times scan_en with a multicycle of CYCLES core periods from an
  // input delay of INPUT_DELAY_PS, so that much must separate a change from
  // the next rising edge. Shift mode gives 10000 - 2500 = 7500 ps.
  localparam longint MIN_GAP_PS = longint'(CYCLES) * longint'(PERIOD_PS) - longint'(INPUT_DELAY_PS);

  logic        last_value;
  bit          value_seen;
  bit          clock_started;
  bit          pending;
  longint      changed_at;
  longint      shortest = -1;
  int unsigned changes;
  int unsigned violations;

  // --------------------------------------------------------------------------
  // Changes
  // --------------------------------------------------------------------------
  // The first known value is the start state, not a change. A value set at
  // time 0 raises an event in some simulators and none in others, so the
  // first rising edge takes it as well. An edge at the same time as a change
  // launches it, so the gap counts to the next edge.
  always @(scan_en) begin
    if ($isunknown(scan_en)) begin
      if (clock_started)
        $error("FAIL scan_en pace: scan_en is %b at %0d ps while the clock runs", scan_en, $time);
    end else begin
      if (value_seen && scan_en !== last_value) begin
        changes++;
        pending    = 1'b1;
        changed_at = $time;
      end
      last_value = scan_en;
      value_seen = 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Next rising edge
  // --------------------------------------------------------------------------
  always @(posedge clk) begin
    clock_started = 1'b1;
    if (!value_seen && !$isunknown(scan_en)) begin
      last_value = scan_en;
      value_seen = 1'b1;
    end
    if (pending && $time > changed_at) begin
      longint gap;
      gap     = $time - changed_at;
      pending = 1'b0;
      if (shortest < 0 || gap < shortest)
        shortest = gap;
      if (gap < MIN_GAP_PS) begin
        violations++;
        $error("FAIL scan_en pace: rising clk edge %0d ps after the scan_en change at %0d ps, limit %0d ps",
               gap, changed_at, MIN_GAP_PS);
      end
    end
  end

  final begin
    if (changes == 0)
      $display("scan_en pace: no change of scan_en, limit %0d ps", MIN_GAP_PS);
    else if (shortest < 0)
      $display("scan_en pace: %0d changes and no rising clk edge after them, limit %0d ps", changes, MIN_GAP_PS);
    else
      $display("scan_en pace: %0d changes, shortest gap to the next rising clk edge %0d ps, limit %0d ps, %0d violations",
               changes, shortest, MIN_GAP_PS, violations);
  end

endmodule
