// ============================================================================
// tdu_clk_rst.sv  AXI4-Lite clock gate and reset distribution
// ============================================================================

module tdu_clk_rst
  import tdu_pkg::*;
(
  input  logic                      clk,
  input  logic                      cfg_clk_en,
  input  logic                      scan_en,
  input  logic                      test_mode,
  input  logic                      rst_n,
  input  logic                      cfg_rst_n,

  output logic                      lite_clk,

  // Core domain
  output logic                      request_port_enable,
  output logic                      memory_port_enable,
  output logic                      texel_port_enable,
  output logic                      core_rst_n,
  output logic [NUM_SLICES/2-1:0]   row_rst_n,

  // Lite domain
  output logic                      lite_port_enable,
  output logic                      lite_rst_n,
  output logic                      config_in_reset
);

  // ==========================================================================
  // AXI4-Lite clock
  // ==========================================================================

  tdu_clock_gate u_lite_gate (
    .clk         (clk),
    .enable      (cfg_clk_en),
    .test_enable (scan_en),
    .gated_clk   (lite_clk)
  );

  // ==========================================================================
  // Core reset
  // ==========================================================================

  logic core_sync_n;
  logic core_stage_n;

  tdu_reset_sync u_core_sync (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .test_mode   (test_mode),
    .reset_out_n (core_sync_n)
  );

  // Each slice row gets its own copy of the last stage to limit fanout. The
  // pipeline asserts with the reset port, like the synchronizer, so that no
  // stage holds a stale release while the port is low.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_stage_n <= 1'b0;
      core_rst_n   <= 1'b0;
      row_rst_n    <= '0;
    end else begin
      core_stage_n <= core_sync_n;
      core_rst_n   <= core_stage_n;
      row_rst_n    <= {(NUM_SLICES/2){core_stage_n}};
    end
  end

  // ==========================================================================
  // Core port gates
  // ==========================================================================

  // Each port group on the west and east edges has its own synchronizer and
  // its own copy of the last pipeline stage, so that the placer can put the
  // gate's registers near the port rather than in the north strip. A copy
  // synchronizer can leave reset one edge before or after u_core_sync, which
  // is still ahead of release_n, so every port opens on the edge that
  // releases core_rst_n.
  localparam int REQUEST = 0;
  localparam int MEMORY  = 1;
  localparam int TEXEL   = 2;
  localparam int GROUPS  = 3;

  logic [GROUPS-1:0] port_enable;

  for (genvar g = 0; g < GROUPS; g++) begin : g_port
    logic sync_n;
    logic release_n;

    tdu_reset_sync u_port_sync (
      .clk         (clk),
      .reset_in_n  (rst_n),
      .test_mode   (test_mode),
      .reset_out_n (sync_n)
    );

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        release_n <= 1'b0;
      end else begin
        release_n <= core_stage_n;
      end
    end

    // The ports open only once the pipeline has released too. Its stages
    // hold their old value while a clock is stopped, so the synchronizer
    // alone could open a port a few edges before the logic behind it leaves
    // reset.
    assign port_enable[g] = sync_n && release_n;
  end

  assign request_port_enable = port_enable[REQUEST];
  assign memory_port_enable  = port_enable[MEMORY];
  assign texel_port_enable   = port_enable[TEXEL];

  // ==========================================================================
  // Configuration reset
  // ==========================================================================

  logic lite_sync_n;
  logic lite_stage_n;
  logic config_alive;

  tdu_reset_sync u_lite_sync (
    .clk         (lite_clk),
    .reset_in_n  (cfg_rst_n),
    .test_mode   (test_mode),
    .reset_out_n (lite_sync_n)
  );

  always_ff @(posedge lite_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      lite_stage_n <= 1'b0;
      lite_rst_n   <= 1'b0;
    end else begin
      lite_stage_n <= lite_sync_n;
      lite_rst_n   <= lite_stage_n;
    end
  end

  assign lite_port_enable = lite_sync_n && lite_rst_n;

  // The configuration reset is asserted without any clock, so the core sees
  // it through its own synchronizer, even while lite_clk is stopped.
  tdu_sync u_config_sync (
    .clk      (clk),
    .data_in  (lite_port_enable),
    .data_out (config_alive)
  );

  assign config_in_reset = !config_alive;

endmodule
