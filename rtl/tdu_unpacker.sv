// ============================================================================
// tdu_unpacker.sv  Bit pointer and residual extraction
// ============================================================================

module tdu_unpacker
  import tdu_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // Block and field register clocks, gated by their load conditions
  input  logic                  block_clk,
  input  logic                  field_clk,
  output logic                  block_load,
  output logic                  field_load,

  // Block input
  input  logic                  in_valid,
  output logic                  in_ready,
  input  logic [BLOCK_BITS-1:0] in_data,

  // Fields of one subblock
  output logic                  field_valid,
  output logic [1:0]            field_quadrant,
  output logic [1:0]            field_transform,
  output logic [3:0][7:0]       field_base,
  output logic [3:0][1:0]       field_exponent,
  output logic [15:0][2:0]      field_residual
);

  localparam int HEADER_BITS   = 42;
  localparam int POINTER_BITS  = 8;
  localparam int SUBBLOCK_BITS = 39;
  localparam int PADDED_BITS   = 2**POINTER_BITS + SUBBLOCK_BITS;

  // ==========================================================================
  // Block register
  // ==========================================================================

  logic [BLOCK_BITS-1:0]  block;
  logic [PADDED_BITS-1:0] padded;
  logic                   busy;
  logic [1:0]             quadrant;
  logic                   last;
  logic                   block_free;
  logic                   accept;

  assign last       = quadrant == 2'd3;
  assign block_free = !busy || last;
  assign in_ready   = rst_n && block_free;
  assign accept     = in_valid && in_ready;
  assign block_load = accept;

  always_ff @(posedge block_clk) begin
    block <= in_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy     <= 1'b0;
      quadrant <= 2'd0;
    end else if (accept) begin
      busy     <= 1'b1;
      quadrant <= 2'd0;
    end else if (busy) begin
      busy     <= !last;
      quadrant <= quadrant + 2'd1;
    end
  end

  // Bits past the end of the block read as zero
  assign padded = PADDED_BITS'(block);

  // ==========================================================================
  // Code table
  // ==========================================================================

  logic [7:0][5:0]      table_length;
  logic [7:0][3:0][1:0] table_width;

  for (genvar k = 0; k < 8; k++) begin : g_table
    tdu_code_length u_table (
      .code          (3'(k)),
      .length_select (),
      .length        (table_length[k]),
      .width         (table_width[k])
    );
  end

  // ==========================================================================
  // Bit-pointer loop
  // ==========================================================================

  logic [POINTER_BITS-1:0] pointer;
  logic [2:0]              code;
  logic [7:0]              length_select;
  logic [5:0]              loop_length;
  logic [POINTER_BITS-1:0] next_pointer;

  // The sums are kept nets, so that synthesis does not merge code 7's sum
  // with code 6's and stepping B0 changes only its constant.
  (* keep *) logic [7:0][POINTER_BITS-1:0] length_sum;

  assign code = padded[{1'b0, pointer} +: 3];

  tdu_code_length u_loop_length (
    .code          (code),
    .length_select (length_select),
    .length        (loop_length),
    .width         ()
  );

  // Sums are formed from the pointer alone, in parallel with the code select
  for (genvar k = 0; k < 8; k++) begin : g_sum
    assign length_sum[k] = pointer + POINTER_BITS'(table_length[k]);
  end

  always_comb begin
    next_pointer = '0;
    for (int k = 0; k < 8; k++) begin
      if (length_select[k])
        next_pointer = next_pointer | length_sum[k];
    end
  end

  // The shifter gets its own copy of the pointer, loaded from the same select,
  // so that its fanout stays off the loop. The copy is kept, because it equals
  // the pointer and would otherwise be merged with it.
  (* keep *) logic [POINTER_BITS-1:0] shift_pointer;

  always_ff @(posedge clk) begin
    if (!rst_n || accept) begin
      pointer       <= POINTER_BITS'(HEADER_BITS);
      shift_pointer <= POINTER_BITS'(HEADER_BITS);
    end else if (busy) begin
      pointer       <= next_pointer;
      shift_pointer <= next_pointer;
    end
  end

  // ==========================================================================
  // Subblock window
  // ==========================================================================

  logic [SUBBLOCK_BITS-1:0] window;
  logic [SUBBLOCK_BITS-1:0] subblock;

  assign window = padded[{1'b0, shift_pointer} +: SUBBLOCK_BITS];

  always_ff @(posedge clk) begin
    if (!rst_n)
      field_valid <= 1'b0;
    else
      field_valid <= busy;
  end

  assign field_load = busy;

  always_ff @(posedge field_clk) begin
    subblock        <= window;
    field_quadrant  <= quadrant;
    field_transform <= block[1:0];
    field_base      <= block[33:2];
    field_exponent  <= block[41:34];
  end

  // ==========================================================================
  // Field select
  // ==========================================================================

  // Three bits at the place of each of the sixteen residuals, texel by texel
  // and channel 0 first. Bits past a narrower residual are dropped later.
  function automatic logic [15:0][2:0] fields_at(logic [SUBBLOCK_BITS-1:0] bits, logic [3:0][1:0] width);
    logic [15:0][2:0] field;
    int               offset;
    offset = 3;
    for (int texel = 0; texel < 4; texel++) begin
      for (int channel = 0; channel < 4; channel++) begin
        field[4*texel+channel] = 3'(bits >> offset);
        offset = offset + int'(width[channel]);
      end
    end
    return field;
  endfunction

  logic [15:0][2:0] code_fields [8];
  logic [2:0]       place_code;

  for (genvar k = 0; k < 7; k++) begin : g_fields
    assign code_fields[k] = fields_at(subblock, table_width[k]);
  end

  // Entry 7 is never selected, and repeats code 6 so that no read is undefined
  assign code_fields[7] = fields_at(subblock, table_width[6]);

  // Code 7 has no field places of its own. It reads those of code 6, and its
  // widths decide how much of each field is kept.
  assign place_code = subblock[2:1] == 2'b11 ? 3'd6 : subblock[2:0];

  // The field and width nets are kept so that synthesis builds the width
  // select apart from the field select and the width decode.
  (* keep *) logic [15:0][2:0] field;
  (* keep *) logic [3:0][1:0]  width;

  assign field = code_fields[place_code];

  tdu_code_length u_field_length (
    .code          (subblock[2:0]),
    .length_select (),
    .length        (),
    .width         (width)
  );

  // ==========================================================================
  // Residual width select
  // ==========================================================================

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      case (width[i%4])
        2'd0:    field_residual[i] = 3'd0;
        2'd1:    field_residual[i] = {3{field[i][0]}};
        2'd2:    field_residual[i] = {field[i][1], field[i][1:0]};
        default: field_residual[i] = field[i];
      endcase
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

`ifndef SYNTHESIS
  // Checks start once a reset has acted, since from a random start the
  // state ahead of the first reset is arbitrary
  bit reset_seen = 1'b0;

  always @(posedge clk) if (rst_n === 1'b0) reset_seen <= 1'b1;

  // The pointer advances by the length that the code table gives, and the
  // shifter's copy follows it.
  pointer_advance : assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) busy && !accept |=> pointer == $past(pointer) + POINTER_BITS'($past(loop_length)));
  pointer_copy    : assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) shift_pointer == pointer);
`endif

endmodule
