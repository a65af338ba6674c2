// ============================================================================
// tdu_tag_miss.sv  Tag pipeline, miss queue and miss port
// ============================================================================

module tdu_tag_miss
  import tdu_pkg::*;
#(
  parameter int QUEUE_DEPTH = 32
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // Request from the slice input register
  input  logic                    request_valid,
  input  logic [LANE_BITS-1:0]    request_lane,
  input  logic [REQ_TAG_BITS-1:0] request_tag,
  input  desc_t                   request_desc,
  input  coord_t                  request_block_x,
  input  coord_t                  request_block_y,
  input  logic [TEXEL_BITS-1:0]   request_texel_x,
  input  logic [TEXEL_BITS-1:0]   request_texel_y,
  output logic                    request_taken,

  // Tag clear
  input  logic                    clear_start,

  // Response slots
  input  logic                    slot_free,
  output logic                    slot_reserve,
  output logic                    slot_release,

  // Holds from the texel banks
  input  logic                    write_hold,
  input  logic                    answer_hold,

  // Bank access, one cycle after the decision
  output logic                    access_valid,
  output logic                    access_read,
  output line_t                   access_line,
  output logic [TEXEL_BITS-1:0]   access_texel_x,
  output logic [TEXEL_BITS-1:0]   access_texel_y,
  output logic [LANE_BITS-1:0]    access_lane,
  output logic [REQ_TAG_BITS-1:0] access_tag,

  // Oldest sent primary, owner of the next fill
  output logic                    owner_valid,
  output line_t                   owner_line,
  output tag_t                    owner_tag,
  output logic [TEXEL_BITS-1:0]   owner_texel_x,
  output logic [TEXEL_BITS-1:0]   owner_texel_y,
  output logic [LANE_BITS-1:0]    owner_lane,
  output logic [REQ_TAG_BITS-1:0] owner_request_tag,
  input  logic                    owner_taken,
  input  logic                    owner_failed,
  output logic                    failure_ready,

  // Fill completion
  input  logic                    done_valid,
  input  line_t                   done_line,
  input  tag_t                    done_tag,
  output logic                    done_ready,

  // Miss port
  output logic                    miss_valid,
  output desc_t                   miss_desc,
  output coord_t                  miss_block_x,
  output coord_t                  miss_block_y,
  input  logic                    miss_taken,

  output logic                    busy
);

  localparam int INDEX_BITS   = $clog2(QUEUE_DEPTH);
  localparam int BUFFER_DEPTH = REQ_CREDITS;
  localparam int BUFFER_BITS  = $clog2(BUFFER_DEPTH);
  localparam int LINES        = 2**LINE_BITS;

  typedef logic [INDEX_BITS-1:0] index_t;

  typedef enum logic [1:0] {
    KIND_PRIMARY,
    KIND_SECONDARY,
    KIND_RELOOKUP
  } kind_t;

  typedef enum logic [1:0] {
    STATE_WAITING,
    STATE_READY,
    STATE_ERROR
  } state_t;

  typedef struct packed {
    logic [LANE_BITS-1:0]    lane;
    logic [REQ_TAG_BITS-1:0] tag;
    desc_t                   desc;
    coord_t                  block_x;
    coord_t                  block_y;
    logic [TEXEL_BITS-1:0]   texel_x;
    logic [TEXEL_BITS-1:0]   texel_y;
  } request_t;

  typedef struct packed {
    tag_t                    tag;
    logic [TEXEL_BITS-1:0]   texel_x;
    logic [TEXEL_BITS-1:0]   texel_y;
    logic [LANE_BITS-1:0]    lane;
    logic [REQ_TAG_BITS-1:0] request_tag;
  } payload_t;

  // ==========================================================================
  // Input buffer
  // ==========================================================================

  request_t                 incoming;
  request_t                 buffer [BUFFER_DEPTH];
  logic [BUFFER_BITS-1:0]   buffer_head;
  logic [BUFFER_BITS-1:0]   buffer_tail;
  logic [BUFFER_BITS:0]     buffer_count;
  logic                     buffer_push;
  logic                     buffer_pop;
  logic                     candidate_valid;
  request_t                 candidate;
  line_t                    candidate_line;
  logic                     issue_lookup;

  assign incoming.lane    = request_lane;
  assign incoming.tag     = request_tag;
  assign incoming.desc    = request_desc;
  assign incoming.block_x = request_block_x;
  assign incoming.block_y = request_block_y;
  assign incoming.texel_x = request_texel_x;
  assign incoming.texel_y = request_texel_y;

  // Bypassed when empty
  assign candidate_valid = buffer_count != 0 || request_valid;
  assign candidate       = buffer_count != 0 ? buffer[buffer_head] : incoming;
  assign candidate_line  = line_of(candidate.desc, candidate.block_x, candidate.block_y);

  assign buffer_push = request_valid && !(buffer_count == 0 && issue_lookup);
  assign buffer_pop  = buffer_count != 0 && issue_lookup;

  for (genvar i = 0; i < BUFFER_DEPTH; i++) begin : g_buffer
    logic     gated_clk;
    request_t stored;

    tdu_clock_gate u_buffer_gate (
      .clk         (clk),
      .enable      (buffer_push && buffer_tail == BUFFER_BITS'(i)),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      stored <= incoming;
    end

    assign buffer[i] = stored;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_head  <= '0;
      buffer_tail  <= '0;
      buffer_count <= '0;
    end else begin
      buffer_head  <= buffer_head + BUFFER_BITS'(buffer_pop);
      buffer_tail  <= buffer_tail + BUFFER_BITS'(buffer_push);
      buffer_count <= buffer_count + (BUFFER_BITS+1)'(buffer_push) - (BUFFER_BITS+1)'(buffer_pop);
    end
  end

  assign request_taken = issue_lookup;

  // ==========================================================================
  // Miss queue storage
  // ==========================================================================

  logic   [QUEUE_DEPTH-1:0] entry_valid;
  line_t                    entry_line  [QUEUE_DEPTH];
  kind_t                    entry_kind  [QUEUE_DEPTH];
  state_t                   entry_state [QUEUE_DEPTH];
  payload_t                 entry_data  [QUEUE_DEPTH];
  index_t                   queue_head;
  index_t                   queue_tail;
  logic [INDEX_BITS:0]      queue_count;

  // ==========================================================================
  // Tag port
  // ==========================================================================

  logic                     clearing;
  line_t                    clear_index;
  logic                     pending_write;
  line_t                    pending_line;
  tag_t                     pending_tag;
  logic                     done_held;
  line_t                    done_held_line;
  tag_t                     done_held_tag;
  logic                     failure_held;
  line_t                    failure_held_line;

  logic                     tag_write;
  line_t                    tag_write_line;
  logic [TAG_WORD_BITS-1:0] tag_write_word;
  logic                     done_fire;
  logic                     failure_fire;
  logic                     event_fire;
  line_t                    event_line;
  logic                     probe_issue;
  logic                     tag_enable;
  line_t                    tag_address;
  logic [TAG_WORD_BITS-1:0] tag_read_word;

  // Write priority: clear, primary, fill done, fill failure
  assign done_fire    = done_held && !clearing && !pending_write;
  assign failure_fire = failure_held && !clearing && !pending_write && !done_held;
  assign event_fire   = done_fire || failure_fire;
  assign event_line   = done_fire ? done_held_line : failure_held_line;

  assign tag_write = clearing || pending_write || done_held || failure_held;

  always_comb begin
    if (clearing) begin
      tag_write_line = clear_index;
      tag_write_word = '0;
    end else if (pending_write) begin
      tag_write_line = pending_line;
      tag_write_word = {1'b0, 1'b1, pending_tag};
    end else if (done_held) begin
      tag_write_line = done_held_line;
      tag_write_word = {1'b1, 1'b0, done_held_tag};
    end else begin
      tag_write_line = failure_held_line;
      tag_write_word = '0;
    end
  end

  assign tag_enable  = tag_write || probe_issue || issue_lookup;
  assign tag_address = tag_write ? tag_write_line : probe_issue ? entry_line[queue_head] : candidate_line;

  tdu_sram_64x21 u_tag_sram (
    .clk         (clk),
    .test_enable (scan_en),
    .enable      (tag_enable),
    .write       (tag_write),
    .address     (tag_address),
    .write_data  (tag_write_word),
    .read_data   (tag_read_word)
  );

  // Clear after reset and on invalidation
  always_ff @(posedge clk) begin
    if (!rst_n || clear_start) begin
      clearing    <= 1'b1;
      clear_index <= '0;
    end else if (clearing) begin
      clearing    <= clear_index != line_t'(LINES - 1);
      clear_index <= clear_index + 1'b1;
    end
  end

  // ==========================================================================
  // Decision stage
  // ==========================================================================

  logic                     decide_valid;
  logic                     decide_probe;
  line_t                    decide_line;
  tag_t                     decide_tag;
  logic [TEXEL_BITS-1:0]    decide_texel_x;
  logic [TEXEL_BITS-1:0]    decide_texel_y;
  logic [LANE_BITS-1:0]     decide_lane;
  logic [REQ_TAG_BITS-1:0]  decide_request_tag;
  logic                     decide_load;
  logic                     decide_clk;

  assign decide_load = probe_issue || issue_lookup;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decide_valid <= 1'b0;
      decide_probe <= 1'b0;
    end else begin
      decide_valid <= decide_load;
      decide_probe <= probe_issue;
    end
  end

  tdu_clock_gate u_decide_gate (
    .clk         (clk),
    .enable      (decide_load),
    .test_enable (scan_en),
    .gated_clk   (decide_clk)
  );

  always_ff @(posedge decide_clk) begin
    if (probe_issue) begin
      decide_line <= entry_line[queue_head];
      decide_tag  <= entry_data[queue_head].tag;
    end else begin
      decide_line <= candidate_line;
      decide_tag  <= tag_of(candidate.desc, candidate.block_x, candidate.block_y);
    end
    decide_texel_x     <= candidate.texel_x;
    decide_texel_y     <= candidate.texel_y;
    decide_lane        <= candidate.lane;
    decide_request_tag <= candidate.tag;
  end

  // Tag word, with the write of this cycle bypassed
  logic [TAG_WORD_BITS-1:0] word;
  logic                     word_valid;
  logic                     word_pending;
  logic                     tag_equal;

  assign word         = tag_write && tag_write_line == decide_line ? tag_write_word : tag_read_word;
  assign word_valid   = word[TAG_VALID_BIT];
  assign word_pending = word[TAG_PEND_BIT];
  assign tag_equal    = word[TAG_BITS-1:0] == decide_tag;

  // Line compare against the queue
  logic [QUEUE_DEPTH-1:0] line_match;
  logic [QUEUE_DEPTH-1:0] relookup_match;
  logic                   locked;
  logic                   relookup_on_line;

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_match
    assign line_match[i]     = entry_valid[i] && entry_line[i] == decide_line;
    assign relookup_match[i] = line_match[i] && entry_kind[i] == KIND_RELOOKUP;
  end

  assign locked           = |line_match;
  assign relookup_on_line = |relookup_match;

  // Lookup outcome
  logic lookup;
  logic hit;
  logic new_primary;
  logic new_secondary;
  logic enqueue;

  assign lookup        = decide_valid && !decide_probe;
  assign hit           = lookup && word_valid && tag_equal && !locked;
  assign new_primary   = lookup && !locked && !word_pending && !(word_valid && tag_equal);
  assign new_secondary = lookup && locked && tag_equal && (word_pending || word_valid) && !relookup_on_line;
  assign enqueue       = lookup && !hit;

  // Probe outcome for a re-lookup entry at the head
  logic probe;
  logic probe_replay;
  logic probe_primary;

  assign probe         = decide_valid && decide_probe;
  assign probe_replay  = probe && word_valid && tag_equal;
  assign probe_primary = probe && !(word_valid && tag_equal);

  assign slot_release = lookup && !hit;

  // Pending write for a new primary, in the next cycle
  always_ff @(posedge clk) begin
    if (!rst_n)
      pending_write <= 1'b0;
    else
      pending_write <= new_primary || probe_primary;
  end

  // Line and tag of the pending write
  // Loaded in every decision cycle, since the tag compare that picks out a
  // new primary is too late in the cycle for a gate enable.
  logic pending_clk;

  tdu_clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (decide_valid),
    .test_enable (scan_en),
    .gated_clk   (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    pending_line <= decide_line;
    pending_tag  <= decide_tag;
  end

  // ==========================================================================
  // Miss queue
  // ==========================================================================

  logic     head_valid;
  kind_t    head_kind;
  state_t   head_state;
  payload_t head_data;
  logic     head_finished;
  logic     head_answer;
  logic     replay_issue;
  logic     queue_pop;

  assign head_valid = entry_valid[queue_head];
  assign head_kind  = entry_kind[queue_head];
  assign head_state = entry_state[queue_head];
  assign head_data  = entry_data[queue_head];

  // A primary leaves once its fill has completed or failed, so that its line
  // stays locked while the fill's words are still queued for the banks.
  assign head_finished = head_valid && head_kind == KIND_PRIMARY && head_state != STATE_WAITING;
  assign head_answer   = head_valid && head_kind == KIND_SECONDARY && head_state != STATE_WAITING;

  // Answers go ahead of replays, and replays ahead of lookups
  assign replay_issue = head_answer && slot_free && !answer_hold && (head_state == STATE_ERROR || !write_hold);
  assign probe_issue  = head_valid && head_kind == KIND_RELOOKUP && !(decide_valid && decide_probe) && !tag_write;
  assign queue_pop    = head_finished || replay_issue;

  assign issue_lookup = candidate_valid && !tag_write && !probe_issue && !replay_issue && !write_hold &&
                        !answer_hold && slot_free && queue_count + (INDEX_BITS+1)'(lookup) < (INDEX_BITS+1)'(QUEUE_DEPTH);

  assign slot_reserve = issue_lookup || replay_issue;

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_entry
    logic   event_match;
    logic   state_load;
    logic   state_clk;
    kind_t  stored_kind;
    state_t stored_state;

    assign event_match = entry_valid[i] && entry_line[i] == event_line && entry_kind[i] != KIND_RELOOKUP &&
                         entry_state[i] == STATE_WAITING;

    // Valid bit
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_valid[i] <= 1'b0;
      end else if (enqueue && queue_tail == index_t'(i)) begin
        entry_valid[i] <= 1'b1;
      end else if (queue_pop && queue_head == index_t'(i)) begin
        entry_valid[i] <= 1'b0;
      end
    end

    // Kind and state
    // The gate opens in every cycle that could change them, since whether one
    // does is known only after the tag compare, too late for a gate enable.
    assign state_load = (lookup && queue_tail == index_t'(i)) || (probe && queue_head == index_t'(i)) ||
                        (event_fire && entry_valid[i]);

    tdu_clock_gate u_state_gate (
      .clk         (clk),
      .enable      (state_load),
      .test_enable (scan_en),
      .gated_clk   (state_clk)
    );

    always_ff @(posedge state_clk) begin
      if (enqueue && queue_tail == index_t'(i)) begin
        if (new_primary) begin
          stored_kind  <= KIND_PRIMARY;
          stored_state <= STATE_WAITING;
        end else if (new_secondary) begin
          stored_kind  <= KIND_SECONDARY;
          stored_state <= word_valid ? STATE_READY : STATE_WAITING;
        end else begin
          stored_kind  <= KIND_RELOOKUP;
          stored_state <= STATE_WAITING;
        end
      end else if (probe_replay && queue_head == index_t'(i)) begin
        stored_kind  <= KIND_SECONDARY;
        stored_state <= STATE_READY;
      end else if (probe_primary && queue_head == index_t'(i)) begin
        stored_kind  <= KIND_PRIMARY;
        stored_state <= STATE_WAITING;
      end else if (event_fire && event_match) begin
        stored_state <= done_fire ? STATE_READY : STATE_ERROR;
      end
    end

    assign entry_kind[i]  = stored_kind;
    assign entry_state[i] = stored_state;

    // Line and payload
    // Written at the tail in every lookup, hit or not. The tail entry is free
    // while a lookup is in the decision stage, and only an enqueue makes it
    // valid.
    logic     payload_clk;
    line_t    stored_line;
    payload_t stored;

    tdu_clock_gate u_payload_gate (
      .clk         (clk),
      .enable      (lookup && queue_tail == index_t'(i)),
      .test_enable (scan_en),
      .gated_clk   (payload_clk)
    );

    always_ff @(posedge payload_clk) begin
      stored_line        <= decide_line;
      stored.tag         <= decide_tag;
      stored.texel_x     <= decide_texel_x;
      stored.texel_y     <= decide_texel_y;
      stored.lane        <= decide_lane;
      stored.request_tag <= decide_request_tag;
    end

    assign entry_line[i] = stored_line;
    assign entry_data[i] = stored;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_head  <= '0;
      queue_tail  <= '0;
      queue_count <= '0;
    end else begin
      queue_head  <= queue_head + index_t'(queue_pop);
      queue_tail  <= queue_tail + index_t'(enqueue);
      queue_count <= queue_count + (INDEX_BITS+1)'(enqueue) - (INDEX_BITS+1)'(queue_pop);
    end
  end

  // ==========================================================================
  // Replay port
  // ==========================================================================

  logic                    replay_valid;
  logic                    replay_read;
  line_t                   replay_line;
  logic [TEXEL_BITS-1:0]   replay_texel_x;
  logic [TEXEL_BITS-1:0]   replay_texel_y;
  logic [LANE_BITS-1:0]    replay_lane;
  logic [REQ_TAG_BITS-1:0] replay_tag;
  logic                    replay_clk;

  always_ff @(posedge clk) begin
    if (!rst_n)
      replay_valid <= 1'b0;
    else
      replay_valid <= replay_issue;
  end

  tdu_clock_gate u_replay_gate (
    .clk         (clk),
    .enable      (replay_issue),
    .test_enable (scan_en),
    .gated_clk   (replay_clk)
  );

  always_ff @(posedge replay_clk) begin
    replay_read    <= head_state == STATE_READY;
    replay_line    <= entry_line[queue_head];
    replay_texel_x <= head_data.texel_x;
    replay_texel_y <= head_data.texel_y;
    replay_lane    <= head_data.lane;
    replay_tag     <= head_data.request_tag;
  end

  // Replay or hit, never both: a replay holds back the lookup behind it
  assign access_valid   = replay_valid || hit;
  assign access_read    = replay_valid ? replay_read : hit;
  assign access_line    = replay_valid ? replay_line : decide_line;
  assign access_texel_x = replay_valid ? replay_texel_x : decide_texel_x;
  assign access_texel_y = replay_valid ? replay_texel_y : decide_texel_y;
  assign access_lane    = replay_valid ? replay_lane : decide_lane;
  assign access_tag     = replay_valid ? replay_tag : decide_request_tag;

  // ==========================================================================
  // Send order
  // ==========================================================================

  // Fills return in the order misses were sent. A primary issued from the
  // head goes out behind younger primaries, so the queue position cannot
  // name the owner of a fill.
  index_t              send_entry [QUEUE_DEPTH];
  logic [INDEX_BITS:0] send_write;
  logic [INDEX_BITS:0] send_next;
  logic [INDEX_BITS:0] send_fill;
  index_t              miss_entry;
  index_t              owner_entry;

  // Each entry's gate opens in every decision cycle at the write pointer,
  // because a new primary is known only after the tag compare
  for (genvar j = 0; j < QUEUE_DEPTH; j++) begin : g_send
    logic   gated_clk;
    logic   write_here;
    index_t stored;

    assign write_here = send_write[INDEX_BITS-1:0] == index_t'(j);

    tdu_clock_gate u_send_gate (
      .clk         (clk),
      .enable      (decide_valid && write_here),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (new_primary)
        stored <= queue_tail;
      else if (probe_primary)
        stored <= queue_head;
    end

    assign send_entry[j] = stored;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      send_write <= '0;
      send_next  <= '0;
      send_fill  <= '0;
    end else begin
      send_write <= send_write + (INDEX_BITS+1)'(new_primary || probe_primary);
      send_next  <= send_next + (INDEX_BITS+1)'(miss_taken);
      send_fill  <= send_fill + (INDEX_BITS+1)'(owner_taken);
    end
  end

  // ==========================================================================
  // Miss port
  // ==========================================================================

  tag_t  miss_tag;
  line_t miss_line;

  assign miss_entry = send_entry[send_next[INDEX_BITS-1:0]];
  assign miss_tag   = entry_data[miss_entry].tag;
  assign miss_line  = entry_line[miss_entry];
  assign miss_valid = send_next != send_write;

  // Block coordinates from line and tag, inverting the line fold
  assign miss_desc          = miss_tag[18:16];
  assign miss_block_x[10:3] = miss_tag[15:8];
  assign miss_block_y[10:3] = miss_tag[7:0];
  assign miss_block_x[2]    = miss_line[3] ^ miss_desc[0];
  assign miss_block_x[1]    = miss_line[2];
  assign miss_block_x[0]    = miss_line[0] ^ miss_tag[8];
  assign miss_block_y[2]    = miss_line[5] ^ miss_desc[2];
  assign miss_block_y[1]    = miss_line[4] ^ miss_desc[1];
  assign miss_block_y[0]    = miss_line[1] ^ miss_tag[0];

  // ==========================================================================
  // Fill owner and events
  // ==========================================================================

  assign owner_entry       = send_entry[send_fill[INDEX_BITS-1:0]];
  assign owner_valid       = send_fill != send_next;
  assign owner_line        = entry_line[owner_entry];
  assign owner_tag         = entry_data[owner_entry].tag;
  assign owner_texel_x     = entry_data[owner_entry].texel_x;
  assign owner_texel_y     = entry_data[owner_entry].texel_y;
  assign owner_lane        = entry_data[owner_entry].lane;
  assign owner_request_tag = entry_data[owner_entry].request_tag;

  assign done_ready    = !done_held;
  assign failure_ready = !failure_held;

  always_ff @(posedge clk) begin
    if (!rst_n)
      done_held <= 1'b0;
    else if (done_valid && done_ready)
      done_held <= 1'b1;
    else if (done_fire)
      done_held <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (done_valid && done_ready) begin
      done_held_line <= done_line;
      done_held_tag  <= done_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      failure_held <= 1'b0;
    else if (owner_taken && owner_failed)
      failure_held <= 1'b1;
    else if (failure_fire)
      failure_held <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (owner_taken && owner_failed)
      failure_held_line <= owner_line;
  end

  assign busy = request_valid || buffer_count != 0 || decide_valid || replay_valid || pending_write ||
                done_held || failure_held || queue_count != 0 || clearing;

  // ==========================================================================
  // Assertions
  // ==========================================================================

`ifndef SYNTHESIS
  // Checks start once a reset has acted, since from a random start the
  // state ahead of the first reset is arbitrary
  bit reset_seen = 1'b0;

  always @(posedge clk) if (rst_n === 1'b0) reset_seen <= 1'b1;

  logic [TAG_WORD_BITS-1:0] shadow_word [LINES];

  always_ff @(posedge clk) begin
    if (tag_enable && tag_write)
      shadow_word[tag_write_line] <= tag_write_word;
  end

  // The input buffer never overflows: the sender holds one credit an entry
  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) buffer_push |-> buffer_count < (BUFFER_BITS+1)'(BUFFER_DEPTH))
    else $error("input buffer overflow");

  // The queue never overflows: lookups wait while it cannot take one more miss
  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) enqueue |-> queue_count < (INDEX_BITS+1)'(QUEUE_DEPTH))
    else $error("miss queue overflow");

  // A fill is taken only for a sent primary
  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) owner_taken |-> owner_valid)
    else $error("fill without a send-order entry");

  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) miss_taken |-> miss_valid)
    else $error("miss sent with nothing to send");

  // Tag word state is one-hot or idle
  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) decide_valid |-> !(word_valid && word_pending))
    else $error("tag word both valid and pending");

  // A pending line is always locked by its primary
  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) lookup && word_pending |-> locked)
    else $error("pending line without a queue entry");

  // The head re-lookup never finds its line pending, because every older
  // primary of the line has completed before it leaves the queue
  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) probe |-> !word_pending)
    else $error("re-lookup found its line pending");

  // The owner of a fill is a waiting primary
  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
                   owner_taken |-> entry_valid[owner_entry] && entry_kind[owner_entry] == KIND_PRIMARY &&
                                   entry_state[owner_entry] == STATE_WAITING)
    else $error("fill owner is not a waiting primary");

  // Entries marked by a fill event wait for that fill's tag
  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_event_check
    assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
                     done_fire && g_entry[i].event_match |-> entry_data[i].tag == done_held_tag)
      else $error("fill completion marks an entry of another tag");
  end

  // Replays and lookups never meet in the bank stage
  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) replay_valid |-> !lookup)
    else $error("replay and lookup in one bank cycle");

  // No lookup during a tag write or clear
  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) tag_write |-> !issue_lookup && !probe_issue)
    else $error("tag read during a tag write");

  // A read that no write of its cycle bypasses returns the last word written
  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1 || clearing)
                   decide_valid && !(tag_write && tag_write_line == decide_line) |-> word == shadow_word[decide_line])
    else $error("tag word read differs from the last write");
`endif

endmodule
