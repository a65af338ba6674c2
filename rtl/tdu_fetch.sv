// ============================================================================
// tdu_fetch.sv  Fetch generator, AXI4 reads and fill steering
// ============================================================================

module tdu_fetch
  import tdu_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   scan_en,
  input  logic                                   fetch_disable,

  // Descriptors
  input  logic [NUM_DESC-1:0]                    desc_enable,
  input  logic [NUM_DESC-1:0][BASE_BITS-1:0]     desc_base,
  input  logic [NUM_DESC-1:0][PITCH_BITS-1:0]    desc_pitch,

  // Slice miss ports
  input  logic [NUM_SLICES-1:0]                  miss_valid,
  input  logic [NUM_SLICES-1:0][DESC_BITS-1:0]   miss_desc,
  input  logic [NUM_SLICES-1:0][COORD_BITS-1:0]  miss_block_x,
  input  logic [NUM_SLICES-1:0][COORD_BITS-1:0]  miss_block_y,
  output logic [NUM_SLICES-1:0]                  miss_credit,

  // Slice fill ports, one data bus for every slice
  output logic [NUM_SLICES-1:0]                  fill_valid,
  output logic [NUM_SLICES-1:0]                  fill_error,
  output logic [BLOCK_BITS-1:0]                  fill_data,
  input  logic [NUM_SLICES-1:0]                  fill_credit,

  // AXI4 read address
  output logic                                   ar_valid,
  input  logic                                   ar_ready,
  output logic [ADDR_BITS-1:0]                   ar_addr,
  output logic [SLICE_BITS-1:0]                  ar_id,

  // AXI4 read data
  input  logic                                   r_valid,
  output logic                                   r_ready,
  input  logic [BLOCK_BITS-1:0]                  r_data,
  input  logic [SLICE_BITS-1:0]                  r_id,
  input  logic [1:0]                             r_resp,

  // Status events
  output logic                                   axi_error_event,
  output logic [1:0]                             axi_error_resp,
  output logic [SLICE_BITS-1:0]                  axi_error_id,
  output logic                                   disabled_miss_event
);

  localparam int MISS_BITS     = DESC_BITS + 2 * COORD_BITS;
  localparam int CREDIT_BITS   = $clog2(FILL_CREDITS + 1);
  localparam int AR_DEPTH      = 6;
  localparam int AR_SKID_DEPTH = AR_DEPTH - 1;

  // Round-robin pick over slices
  function automatic logic [NUM_SLICES-1:0] round_robin(logic [NUM_SLICES-1:0] request,
                                                        logic [NUM_SLICES-1:0] above);
    logic [NUM_SLICES-1:0] masked;
    logic [NUM_SLICES-1:0] pick;
    masked = request & above;
    if (masked != '0) begin
      pick = masked & (~masked + 1'b1);
    end else begin
      pick = request & (~request + 1'b1);
    end
    return pick;
  endfunction

  logic [NUM_SLICES-1:0]                  head_valid;
  logic [NUM_SLICES-1:0][DESC_BITS-1:0]   head_desc;
  logic [NUM_SLICES-1:0][COORD_BITS-1:0]  head_block_x;
  logic [NUM_SLICES-1:0][COORD_BITS-1:0]  head_block_y;
  logic [NUM_SLICES-1:0]                  head_enabled;
  logic [NUM_SLICES-1:0]                  has_credit;
  logic [NUM_SLICES-1:0]                  reads_pending;
  logic [NUM_SLICES-1:0]                  eligible;
  logic [NUM_SLICES-1:0]                  pick;
  logic [NUM_SLICES-1:0]                  above;
  logic [NUM_SLICES-1:0]                  issue_read;
  logic [NUM_SLICES-1:0]                  issue_error;
  logic [NUM_SLICES-1:0]                  returned;
  logic                                   pipe_space;
  logic                                   forward;

  // ==========================================================================
  // Miss buffers
  // ==========================================================================

  // The head entry is a register of its own, so arbitration starts from
  // flops. Each entry's descriptor enable is registered beside it, so a miss
  // sees an enable change one cycle late, which only moves the moment at
  // which it reaches the fetch generator.
  for (genvar s = 0; s < NUM_SLICES; s++) begin : g_miss
    logic [MISS_BITS-1:0]   incoming;
    logic [MISS_BITS-1:0]   head;
    logic [MISS_BITS-1:0]   second;
    logic                   second_valid;
    logic                   head_from_second;
    logic                   head_from_input;
    logic                   second_from_input;
    logic                   head_clk;
    logic                   second_clk;
    logic [CREDIT_BITS-1:0] credits;
    logic                   credit_return;
    logic [CREDIT_BITS-1:0] outstanding;
    logic                   pop;
    logic                   held_valid;
    logic                   head_enable;
    logic                   second_enable;
    logic                   incoming_enable;

    assign incoming          = {miss_desc[s], miss_block_x[s], miss_block_y[s]};
    assign pop               = pick[s];
    assign head_from_second  = pop && second_valid;
    assign head_from_input   = miss_valid[s] && (!head_valid[s] || (pop && !second_valid));
    assign second_from_input = miss_valid[s] && head_valid[s] && !(pop && !second_valid);

    tdu_clock_gate u_head_gate (
      .clk         (clk),
      .enable      (head_from_second || head_from_input),
      .test_enable (scan_en),
      .gated_clk   (head_clk)
    );

    always_ff @(posedge head_clk) begin
      head <= head_from_second ? second : incoming;
    end

    tdu_clock_gate u_second_gate (
      .clk         (clk),
      .enable      (second_from_input),
      .test_enable (scan_en),
      .gated_clk   (second_clk)
    );

    always_ff @(posedge second_clk) begin
      second <= incoming;
    end

    assign {head_desc[s], head_block_x[s], head_block_y[s]} = head;

    assign head_valid[s]   = held_valid;
    assign incoming_enable = desc_enable[miss_desc[s]];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        held_valid     <= 1'b0;
        second_valid   <= 1'b0;
        head_enable    <= 1'b0;
        second_enable  <= 1'b0;
        miss_credit[s] <= 1'b0;
      end else begin
        held_valid     <= head_from_second || head_from_input || (held_valid && !pop);
        second_valid   <= second_from_input || (second_valid && !pop);
        miss_credit[s] <= pop;
        if (head_from_second) begin
          head_enable <= second_enable;
        end else if (head_from_input) begin
          head_enable <= incoming_enable;
        end else begin
          head_enable <= desc_enable[head_desc[s]];
        end
        if (second_from_input) begin
          second_enable <= incoming_enable;
        end else begin
          second_enable <= desc_enable[second[MISS_BITS-1 -: DESC_BITS]];
        end
      end
    end

    // Fill credits and reads in flight. A read counts from its issue until
    // its data has been sent on to the slice.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credits       <= CREDIT_BITS'(FILL_CREDITS);
        credit_return <= 1'b0;
        outstanding   <= '0;
      end else begin
        credit_return <= fill_credit[s];
        case ({pop, credit_return})
          2'b10:   credits <= credits - 1'b1;
          2'b01:   credits <= credits + 1'b1;
          default: credits <= credits;
        endcase
        case ({issue_read[s], returned[s]})
          2'b10:   outstanding <= outstanding + 1'b1;
          2'b01:   outstanding <= outstanding - 1'b1;
          default: outstanding <= outstanding;
        endcase
      end
    end

    assign head_enabled[s]  = head_enable && !fetch_disable;
    assign has_credit[s]    = (credits != '0);
    assign reads_pending[s] = (outstanding != '0);

    // A disabled miss is answered only after every earlier read of its
    // slice has returned, so the slice sees its fills in miss order.
    assign eligible[s] = head_valid[s] && has_credit[s] &&
                         (head_enabled[s] ? pipe_space : !reads_pending[s]);

    no_overflow : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(miss_valid[s] && second_valid && !pop));
    credit_bound : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) credits <= CREDIT_BITS'(FILL_CREDITS));
  end

  // ==========================================================================
  // Miss arbitration
  // ==========================================================================

  assign pick        = round_robin(eligible, above);
  assign issue_read  = pick & head_enabled;
  assign issue_error = pick & ~head_enabled;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      above <= '0;
    end else if (pick != '0) begin
      above <= ~(pick | (pick - 1'b1));
    end
  end

  // ==========================================================================
  // Address pipeline
  // ==========================================================================

  logic                     select_valid;
  logic [SLICE_BITS-1:0]    select_slice;
  logic [DESC_BITS-1:0]     select_desc;
  logic [COORD_BITS-1:0]    select_block_x;
  logic [COORD_BITS-1:0]    select_block_y;

  assign select_valid = (issue_read != '0);

  always_comb begin
    select_slice   = '0;
    select_desc    = '0;
    select_block_x = '0;
    select_block_y = '0;
    for (int s = 0; s < NUM_SLICES; s++) begin
      select_slice   |= issue_read[s] ? SLICE_BITS'(s) : '0;
      select_desc    |= issue_read[s] ? head_desc[s] : '0;
      select_block_x |= issue_read[s] ? head_block_x[s] : '0;
      select_block_y |= issue_read[s] ? head_block_y[s] : '0;
    end
  end

  // Stage 1: the chosen miss
  logic                     miss_stage_valid;
  logic [SLICE_BITS-1:0]    miss_stage_slice;
  logic [DESC_BITS-1:0]     miss_stage_desc;
  logic [COORD_BITS-1:0]    miss_stage_block_x;
  logic [COORD_BITS-1:0]    miss_stage_block_y;
  logic                     miss_stage_clk;

  tdu_clock_gate u_miss_stage_gate (
    .clk         (clk),
    .enable      (select_valid),
    .test_enable (scan_en),
    .gated_clk   (miss_stage_clk)
  );

  always_ff @(posedge miss_stage_clk) begin
    miss_stage_slice   <= select_slice;
    miss_stage_desc    <= select_desc;
    miss_stage_block_x <= select_block_x;
    miss_stage_block_y <= select_block_y;
  end

  // Stage 2: descriptor fields
  logic                     field_valid;
  logic [SLICE_BITS-1:0]    field_slice;
  logic [BASE_BITS-1:0]     field_base;
  logic [PITCH_BITS-1:0]    field_pitch;
  logic [COORD_BITS-1:0]    field_block_x;
  logic [COORD_BITS-1:0]    field_block_y;
  logic                     field_clk;

  tdu_clock_gate u_field_gate (
    .clk         (clk),
    .enable      (miss_stage_valid),
    .test_enable (scan_en),
    .gated_clk   (field_clk)
  );

  always_ff @(posedge field_clk) begin
    field_slice   <= miss_stage_slice;
    field_base    <= desc_base[miss_stage_desc];
    field_pitch   <= desc_pitch[miss_stage_desc];
    field_block_x <= miss_stage_block_x;
    field_block_y <= miss_stage_block_y;
  end

  // Stage 3: partial row offsets and base sum. The row offset is split at
  // bit 6 of the block row, so neither multiplier fills a cycle of its own.
  localparam int ROW_SPLIT = 6;
  localparam int LOW_BITS  = ROW_SPLIT + PITCH_BITS;
  localparam int HIGH_BITS = COORD_BITS - ROW_SPLIT + PITCH_BITS;

  logic                     part_valid;
  logic [SLICE_BITS-1:0]    part_slice;
  logic [LOW_BITS-1:0]      part_low;
  logic [HIGH_BITS-1:0]     part_high;
  logic [BASE_BITS-1:0]     part_base;
  logic                     part_clk;

  tdu_clock_gate u_part_gate (
    .clk         (clk),
    .enable      (field_valid),
    .test_enable (scan_en),
    .gated_clk   (part_clk)
  );

  always_ff @(posedge part_clk) begin
    part_slice <= field_slice;
    part_low   <= field_block_y[ROW_SPLIT-1:0] * field_pitch;
    part_high  <= field_block_y[COORD_BITS-1:ROW_SPLIT] * field_pitch;
    part_base  <= field_base + BASE_BITS'(field_block_x);
  end

  // Stage 4: block index
  logic                     index_valid;
  logic [SLICE_BITS-1:0]    index_slice;
  logic [BASE_BITS-1:0]     index_value;
  logic                     index_clk;

  tdu_clock_gate u_index_gate (
    .clk         (clk),
    .enable      (part_valid),
    .test_enable (scan_en),
    .gated_clk   (index_clk)
  );

  always_ff @(posedge index_clk) begin
    index_slice <= part_slice;
    index_value <= part_base + BASE_BITS'(part_low) + (BASE_BITS'(part_high) << ROW_SPLIT);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      miss_stage_valid <= 1'b0;
      field_valid      <= 1'b0;
      part_valid       <= 1'b0;
      index_valid      <= 1'b0;
    end else begin
      miss_stage_valid <= select_valid;
      field_valid      <= miss_stage_valid;
      part_valid       <= field_valid;
      index_valid      <= part_valid;
    end
  end

  // ==========================================================================
  // AR queue
  // ==========================================================================

  // The stages ahead of the queue never stall. A miss is selected only while
  // the stages and the queue together hold fewer than AR_DEPTH reads, so the
  // queue takes everything in flight. The block index is written into the
  // free skid entry whether or not it is needed there, which keeps ar_ready
  // off the entry enables. ar_ready reaches the output register only through
  // its clock gate enable. A read is in flight for five cycles from its
  // selection to its handshake, so AR_DEPTH of six keeps one read a cycle.
  localparam int FLIGHT_BITS = $clog2(AR_DEPTH + 1);
  localparam int SKID_BITS   = $clog2(AR_SKID_DEPTH);

  typedef logic [SLICE_BITS+BASE_BITS-1:0] ar_entry_t;

  logic [FLIGHT_BITS-1:0]   in_flight;
  logic                     ar_handshake;
  logic                     ar_free;
  logic                     ar_load;
  logic                     ar_clk;
  ar_entry_t                index_entry;
  ar_entry_t                skid_entry [AR_SKID_DEPTH];
  ar_entry_t                skid_head;
  ar_entry_t                next_entry;
  logic                     skid_filled;
  logic [SKID_BITS:0]       skid_count;
  logic [SKID_BITS-1:0]     skid_write;
  logic [SKID_BITS-1:0]     skid_read;
  logic                     skid_push;
  logic                     skid_pop;
  logic [BASE_BITS-1:0]     ar_index;

  assign ar_handshake = ar_valid && ar_ready;
  assign ar_free      = !ar_valid || ar_ready;
  assign pipe_space   = (in_flight != FLIGHT_BITS'(AR_DEPTH));
  assign index_entry  = {index_slice, index_value};
  assign skid_filled  = (skid_count != '0);
  assign skid_pop     = ar_free && skid_filled;
  assign skid_push    = index_valid && !(ar_free && !skid_filled);
  assign next_entry   = skid_filled ? skid_head : index_entry;
  assign ar_load      = ar_free && (skid_filled || index_valid);

  for (genvar i = 0; i < AR_SKID_DEPTH; i++) begin : g_skid
    logic      skid_clk;
    ar_entry_t stored;

    tdu_clock_gate u_skid_gate (
      .clk         (clk),
      .enable      (index_valid && (skid_write == SKID_BITS'(i))),
      .test_enable (scan_en),
      .gated_clk   (skid_clk)
    );

    always_ff @(posedge skid_clk) begin
      stored <= index_entry;
    end

    assign skid_entry[i] = stored;
  end

  always_comb begin
    skid_head = skid_entry[0];
    for (int i = 1; i < AR_SKID_DEPTH; i++) begin
      if (skid_read == SKID_BITS'(i)) begin
        skid_head = skid_entry[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_flight  <= '0;
      ar_valid   <= 1'b0;
      skid_count <= '0;
      skid_write <= '0;
      skid_read  <= '0;
    end else begin
      if (ar_free) begin
        ar_valid <= skid_filled || index_valid;
      end
      case ({select_valid, ar_handshake})
        2'b10:   in_flight <= in_flight + 1'b1;
        2'b01:   in_flight <= in_flight - 1'b1;
        default: in_flight <= in_flight;
      endcase
      case ({skid_push, skid_pop})
        2'b10:   skid_count <= skid_count + 1'b1;
        2'b01:   skid_count <= skid_count - 1'b1;
        default: skid_count <= skid_count;
      endcase
      if (skid_push) begin
        skid_write <= (skid_write == SKID_BITS'(AR_SKID_DEPTH - 1)) ? '0 : skid_write + 1'b1;
      end
      if (skid_pop) begin
        skid_read <= (skid_read == SKID_BITS'(AR_SKID_DEPTH - 1)) ? '0 : skid_read + 1'b1;
      end
    end
  end

  tdu_clock_gate u_ar_gate (
    .clk         (clk),
    .enable      (ar_load),
    .test_enable (scan_en),
    .gated_clk   (ar_clk)
  );

  always_ff @(posedge ar_clk) begin
    {ar_id, ar_index} <= next_entry;
  end

  assign ar_addr = {ar_index, 4'd0};

  queue_bound : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(index_valid && !skid_pop && (skid_count == (SKID_BITS+1)'(AR_SKID_DEPTH))));

  // ==========================================================================
  // Read data
  // ==========================================================================

  logic                     beat_valid;
  logic [BLOCK_BITS-1:0]    beat_data;
  logic [SLICE_BITS-1:0]    beat_id;
  logic [1:0]               beat_resp;
  logic                     beat_clk;
  logic                     beat_error;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r_ready    <= 1'b0;
      beat_valid <= 1'b0;
    end else begin
      r_ready    <= 1'b1;
      beat_valid <= r_valid && r_ready;
    end
  end

  tdu_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (r_valid && r_ready),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data <= r_data;
    beat_id   <= r_id;
    beat_resp <= r_resp;
  end

  // A beat for a slice with no read in flight is left over from before a
  // core reset and is dropped.
  assign forward    = beat_valid && reads_pending[beat_id];
  assign beat_error = beat_resp[1];

  always_comb begin
    for (int s = 0; s < NUM_SLICES; s++) begin
      returned[s] = forward && (beat_id == SLICE_BITS'(s));
    end
  end

  // ==========================================================================
  // Fill steering
  // ==========================================================================

  // One data register drives every slice's fill port, and fill_valid names
  // the slice. A shared bus crosses the die between the slice columns once.
  logic fill_clk;

  tdu_clock_gate u_fill_gate (
    .clk         (clk),
    .enable      (forward),
    .test_enable (scan_en),
    .gated_clk   (fill_clk)
  );

  always_ff @(posedge fill_clk) begin
    fill_data <= beat_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_valid          <= '0;
      fill_error          <= '0;
      axi_error_event     <= 1'b0;
      disabled_miss_event <= 1'b0;
    end else begin
      fill_valid          <= returned | issue_error;
      fill_error          <= (returned & {NUM_SLICES{beat_error}}) | issue_error;
      axi_error_event     <= forward && beat_error;
      disabled_miss_event <= (issue_error != '0);
    end
  end

  always_ff @(posedge clk) begin
    if (forward && beat_error) begin
      axi_error_resp <= beat_resp;
      axi_error_id   <= beat_id;
    end
  end

endmodule
