// ============================================================================
// tdu_cfg_regs.sv  AXI4-Lite register file and descriptors
// ============================================================================

module tdu_cfg_regs
  import tdu_pkg::*;
(
  input  logic                                 lite_clk,
  input  logic                                 lite_rst_n,
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 lite_clk_enable,
  input  logic                                 scan_en,

  // AXI4-Lite write
  input  logic                                 aw_valid,
  output logic                                 aw_ready,
  input  logic [11:0]                          aw_addr,
  input  logic                                 w_valid,
  output logic                                 w_ready,
  input  logic [31:0]                          w_data,
  input  logic [3:0]                           w_strb,
  output logic                                 b_valid,
  input  logic                                 b_ready,
  output logic [1:0]                           b_resp,

  // AXI4-Lite read
  input  logic                                 ar_valid,
  output logic                                 ar_ready,
  input  logic [11:0]                          ar_addr,
  output logic                                 r_valid,
  input  logic                                 r_ready,
  output logic [31:0]                          r_data,
  output logic [1:0]                           r_resp,

  // Descriptors in force
  output logic [NUM_DESC-1:0]                  desc_enable,
  output logic [NUM_DESC-1:0][BASE_BITS-1:0]   desc_base,
  output logic [NUM_DESC-1:0][PITCH_BITS-1:0]  desc_pitch,

  // Invalidation handshake
  output logic                                 inval_request,
  input  logic                                 inval_done,

  // Status events, core clock
  input  logic                                 axi_error_event,
  input  logic [1:0]                           axi_error_resp,
  input  logic [SLICE_BITS-1:0]                axi_error_id,
  input  logic                                 disabled_miss_event
);

  localparam logic [1:0]  RESP_OKAY   = 2'b00;
  localparam logic [1:0]  RESP_SLVERR = 2'b10;
  localparam logic [31:0] ID_VALUE    = 32'h7D00_0000 | 32'(NUM_SLICES);

  localparam int INFO_BITS = SLICE_BITS + 2;

  // ==========================================================================
  // Core-side event hold
  // ==========================================================================

  // Events are held in the core domain until a lite_clk edge has sampled
  // them. That edge falls exactly where the core clock sees lite_clk_enable
  // high, so an event is never lost or counted twice.
  logic                 axi_error_held;
  logic                 disabled_miss_held;
  logic [INFO_BITS-1:0] error_info_core;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_error_held     <= 1'b0;
      disabled_miss_held <= 1'b0;
    end else begin
      axi_error_held     <= axi_error_event || (axi_error_held && !lite_clk_enable);
      disabled_miss_held <= disabled_miss_event || (disabled_miss_held && !lite_clk_enable);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_info_core <= '0;
    end else if (axi_error_event) begin
      error_info_core <= {axi_error_id, axi_error_resp};
    end
  end

  // ==========================================================================
  // Address decode
  // ==========================================================================

  typedef struct packed {
    logic                 mapped;
    logic                 ctrl;
    logic                 status;
    logic                 error_info;
    logic                 id;
    logic                 descriptor;
    logic [DESC_BITS-1:0] desc;
    logic [1:0]           field;
  } decode_t;

  localparam logic [1:0] FIELD_BASE_LO = 2'd0;
  localparam logic [1:0] FIELD_BASE_HI = 2'd1;
  localparam logic [1:0] FIELD_PITCH   = 2'd2;
  localparam logic [1:0] FIELD_CTRL    = 2'd3;

  function automatic decode_t decode(logic [11:0] address);
    decode_t result;
    result            = '0;
    result.ctrl       = (address[11:2] == 10'h000);
    result.status     = (address[11:2] == 10'h001);
    result.error_info = (address[11:2] == 10'h002);
    result.id         = (address[11:2] == 10'h003);
    result.descriptor = (address[11:7] == 5'b00010);
    result.desc       = address[6:4];
    result.field      = address[3:2];
    result.mapped     = result.ctrl || result.status || result.error_info || result.id || result.descriptor;
    return result;
  endfunction

  // ==========================================================================
  // Write channel
  // ==========================================================================

  // Address and data are taken together: both readies rise for one cycle
  // after both valids have been seen, so neither depends on a valid of the
  // same cycle.
  logic    write_ready;
  logic    write_take;
  decode_t write_decode;

  assign aw_ready     = write_ready;
  assign w_ready      = write_ready;
  assign write_take   = write_ready && aw_valid && w_valid;
  assign write_decode = decode(aw_addr);

  always_ff @(posedge lite_clk) begin
    if (!lite_rst_n) begin
      write_ready <= 1'b0;
      b_valid     <= 1'b0;
      b_resp      <= RESP_OKAY;
    end else begin
      write_ready <= !write_ready && !b_valid && aw_valid && w_valid;
      if (write_take) begin
        b_valid <= 1'b1;
        b_resp  <= write_decode.mapped ? RESP_OKAY : RESP_SLVERR;
      end else if (b_ready) begin
        b_valid <= 1'b0;
      end
    end
  end

  logic write_ctrl;
  logic write_status;

  assign write_ctrl   = write_take && write_decode.ctrl && w_strb[0];
  assign write_status = write_take && write_decode.status && w_strb[0];

  // ==========================================================================
  // Control and status
  // ==========================================================================

  logic [NUM_DESC-1:0]  enable_written;
  logic                 status_axi_error;
  logic                 status_disabled_miss;
  logic [INFO_BITS-1:0] error_info;

  // A configuration reset always requests an invalidation. The request is
  // dropped only once the core reports it done.
  always_ff @(posedge lite_clk) begin
    if (!lite_rst_n) begin
      inval_request <= 1'b1;
    end else if (inval_request && inval_done) begin
      inval_request <= 1'b0;
    end else if (write_ctrl && w_data[0]) begin
      inval_request <= 1'b1;
    end
  end

  // New events win over a clear in the same cycle
  always_ff @(posedge lite_clk) begin
    if (!lite_rst_n) begin
      status_axi_error     <= 1'b0;
      status_disabled_miss <= 1'b0;
      error_info           <= '0;
    end else begin
      status_axi_error     <= axi_error_held || (status_axi_error && !(write_status && w_data[0]));
      status_disabled_miss <= disabled_miss_held || (status_disabled_miss && !(write_status && w_data[1]));
      if (axi_error_held) begin
        error_info <= error_info_core;
      end
    end
  end

  // ==========================================================================
  // Descriptors
  // ==========================================================================

  // Staging registers hold what software wrote. The fields in force are
  // copied from them by the write that turns ENABLE on, so a descriptor
  // never changes while enabled. Neither reset clears the fields.
  logic [NUM_DESC-1:0][BASE_BITS-1:0]  stage_base;
  logic [NUM_DESC-1:0][PITCH_BITS-1:0] stage_pitch;

  for (genvar d = 0; d < NUM_DESC; d++) begin : g_desc
    logic write_any;
    logic write_base_lo;
    logic write_base_hi;
    logic write_pitch;
    logic write_ctrl_field;
    logic turn_on;
    logic stage_clk;
    logic active_clk;

    assign write_any        = write_take && write_decode.descriptor && (write_decode.desc == DESC_BITS'(d));
    assign write_base_lo    = write_any && (write_decode.field == FIELD_BASE_LO);
    assign write_base_hi    = write_any && (write_decode.field == FIELD_BASE_HI);
    assign write_pitch      = write_any && (write_decode.field == FIELD_PITCH);
    assign write_ctrl_field = write_any && (write_decode.field == FIELD_CTRL) && w_strb[0];
    assign turn_on          = write_ctrl_field && w_data[0] && !enable_written[d];

    logic [BASE_BITS-1:0]  base_staged;
    logic [PITCH_BITS-1:0] pitch_staged;
    logic [BASE_BITS-1:0]  base_active;
    logic [PITCH_BITS-1:0] pitch_active;

    tdu_clock_gate u_stage_gate (
      .clk         (lite_clk),
      .enable      (write_base_lo || write_base_hi || write_pitch),
      .test_enable (scan_en),
      .gated_clk   (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      for (int b = 0; b < 4; b++) begin
        if (write_base_lo && w_strb[b]) begin
          base_staged[8*b +: 8] <= w_data[8*b +: 8];
        end
      end
      if (write_base_hi && w_strb[0]) begin
        base_staged[BASE_BITS-1:32] <= w_data[BASE_BITS-33:0];
      end
      if (write_pitch && w_strb[0]) begin
        pitch_staged[7:0] <= w_data[7:0];
      end
      if (write_pitch && w_strb[1]) begin
        pitch_staged[PITCH_BITS-1:8] <= w_data[PITCH_BITS-1:8];
      end
    end

    tdu_clock_gate u_active_gate (
      .clk         (lite_clk),
      .enable      (turn_on),
      .test_enable (scan_en),
      .gated_clk   (active_clk)
    );

    always_ff @(posedge active_clk) begin
      base_active  <= base_staged;
      pitch_active <= pitch_staged;
    end

    assign stage_base[d]  = base_staged;
    assign stage_pitch[d] = pitch_staged;
    assign desc_base[d]   = base_active;
    assign desc_pitch[d]  = pitch_active;

    always_ff @(posedge lite_clk) begin
      if (!lite_rst_n) begin
        enable_written[d] <= 1'b0;
      end else if (write_ctrl_field) begin
        enable_written[d] <= w_data[0];
      end
    end

    // An enable set while an invalidation is requested waits for its end, so
    // that no block fetched under the new fields meets a stale tag. Clearing
    // takes effect at once.
    always_ff @(posedge lite_clk) begin
      if (!lite_rst_n) begin
        desc_enable[d] <= 1'b0;
      end else if (inval_request) begin
        desc_enable[d] <= desc_enable[d] && enable_written[d];
      end else begin
        desc_enable[d] <= enable_written[d];
      end
    end
  end

  // ==========================================================================
  // Read channel
  // ==========================================================================

  logic        read_pending;
  logic [11:0] read_addr;
  decode_t     read_decode;
  logic [31:0] read_value;

  assign read_decode = decode(read_addr);

  always_comb begin
    read_value = '0;
    if (read_decode.ctrl) begin
      read_value[0] = inval_request;
    end
    if (read_decode.status) begin
      read_value[0] = status_axi_error;
      read_value[1] = status_disabled_miss;
      read_value[8] = inval_request;
    end
    if (read_decode.error_info) begin
      read_value[INFO_BITS-1:0] = error_info;
    end
    if (read_decode.id) begin
      read_value = ID_VALUE;
    end
    if (read_decode.descriptor) begin
      case (read_decode.field)
        FIELD_BASE_LO: read_value                  = stage_base[read_decode.desc][31:0];
        FIELD_BASE_HI: read_value[BASE_BITS-33:0]  = stage_base[read_decode.desc][BASE_BITS-1:32];
        FIELD_PITCH:   read_value[PITCH_BITS-1:0]  = stage_pitch[read_decode.desc];
        default:       read_value[0]               = enable_written[read_decode.desc];
      endcase
    end
  end

  always_ff @(posedge lite_clk) begin
    if (!lite_rst_n) begin
      ar_ready     <= 1'b0;
      read_pending <= 1'b0;
      r_valid      <= 1'b0;
    end else begin
      ar_ready     <= !ar_ready && !read_pending && !r_valid && ar_valid;
      read_pending <= ar_ready && ar_valid;
      if (read_pending) begin
        r_valid <= 1'b1;
      end else if (r_ready) begin
        r_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge lite_clk) begin
    if (ar_ready && ar_valid) begin
      read_addr <= ar_addr;
    end
  end

  always_ff @(posedge lite_clk) begin
    if (!lite_rst_n) begin
      r_data <= '0;
      r_resp <= RESP_OKAY;
    end else if (read_pending) begin
      r_data <= read_value;
      r_resp <= read_decode.mapped ? RESP_OKAY : RESP_SLVERR;
    end
  end

endmodule
