// ============================================================================
// tdu_ctrl.sv  Invalidation sequencer and request gating
// ============================================================================

module tdu_ctrl
  import tdu_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // Request and response counts
  input  logic [NUM_LANES-1:0]  lane_accepted,
  input  logic [NUM_LANES-1:0]  lane_answered,
  output logic                  accept_enable,

  // Slices
  input  logic [NUM_SLICES-1:0] slice_idle,
  output logic                  inval_start,

  // Invalidation handshake with the register file
  input  logic                  inval_request,
  input  logic                  config_in_reset,
  output logic                  inval_done,
  output logic                  fetch_disable
);

  // Enough for every entry of the lanes, slices and crossbar together
  localparam int COUNT_BITS  = 10;
  localparam int SETTLE_BITS = 3;

  typedef enum logic [2:0] {
    BOOT,
    RUN,
    DRAIN,
    CLEAR,
    DONE
  } state_t;

  state_t                 state;
  state_t                 state_next;
  logic [NUM_LANES-1:0]   lane_empty;
  logic                   all_answered;
  logic [NUM_SLICES-1:0]  idle_seen;
  logic                   all_idle;
  logic                   request;
  logic [SETTLE_BITS-1:0] settle;
  logic                   settled;

  // ==========================================================================
  // Outstanding requests
  // ==========================================================================

  // Each lane counts its own requests from registered copies of the accept
  // and answer pulses, which come from the west and east strips, and the
  // sequencer sees only a registered empty flag for each lane. The settle
  // count covers the two cycles that this adds.
  for (genvar l = 0; l < NUM_LANES; l++) begin : g_lane
    logic                  accepted_seen;
    logic                  answered_seen;
    logic [COUNT_BITS-1:0] outstanding;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        accepted_seen <= 1'b0;
        answered_seen <= 1'b0;
        outstanding   <= '0;
        lane_empty[l] <= 1'b1;
      end else begin
        accepted_seen <= lane_accepted[l];
        answered_seen <= lane_answered[l];
        lane_empty[l] <= (outstanding == '0);
        case ({accepted_seen, answered_seen})
          2'b10:   outstanding <= outstanding + 1'b1;
          2'b01:   outstanding <= outstanding - 1'b1;
          default: outstanding <= outstanding;
        endcase
      end
    end

    count_bound : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(outstanding == '0 && answered_seen && !accepted_seen));
  end

  assign all_answered = &lane_empty;

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  // A configuration reset seen by the core counts as a request, because the
  // register file may be held in reset with its clock stopped.
  assign request  = inval_request || config_in_reset;
  assign all_idle = &idle_seen;

  // Settle covers the lag of the lane ready, the accepted count and the
  // registered idle flags behind a change of state.
  assign settled = (settle == '1);

  always_comb begin
    state_next = state;
    case (state)
      BOOT: begin
        if (all_idle) begin
          state_next = RUN;
        end
      end
      RUN: begin
        if (request) begin
          state_next = DRAIN;
        end
      end
      DRAIN: begin
        if (settled && all_idle && all_answered) begin
          state_next = CLEAR;
        end
      end
      CLEAR: begin
        if (settled && all_idle) begin
          state_next = DONE;
        end
      end
      DONE: begin
        if (!request) begin
          state_next = RUN;
        end
      end
      default: begin
        state_next = BOOT;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state         <= BOOT;
      settle        <= '0;
      idle_seen     <= '0;
      inval_start   <= 1'b0;
      accept_enable <= 1'b0;
      fetch_disable <= 1'b1;
      inval_done    <= 1'b0;
    end else begin
      state         <= state_next;
      idle_seen     <= slice_idle;
      inval_start   <= (state == DRAIN) && (state_next == CLEAR);
      accept_enable <= (state_next == RUN) && !request;
      fetch_disable <= config_in_reset;
      inval_done    <= (state_next == DONE);
      if (state_next != state) begin
        settle <= '0;
      end else if (!settled) begin
        settle <= settle + 1'b1;
      end
    end
  end

endmodule
