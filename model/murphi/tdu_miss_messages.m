-- ============================================================================
-- tdu_miss_messages.m  Miss protocol of one slice, message level
-- ============================================================================

const
  LINES                  : 2;
  TAGS                   : 2;
  REQUESTS               : 5;
  QUEUE_DEPTH            : 4;
  FILL_CREDITS           : 2;
  BANK_WRITE_BLOCKS      : 2;
  INVALIDATIONS          : 1;

  -- ordering rules that the model can switch off
  SECONDARY_NEEDS_NO_RELOOKUP : true;
  FILLS_IN_SEND_ORDER         : true;
  FETCH_DURING_INVALIDATION   : true;

type
  line_t          : 0..LINES-1;
  tag_t           : 0..TAGS-1;
  request_t       : 1..REQUESTS;
  generation_t    : 0..INVALIDATIONS;
  queue_index_t   : 0..QUEUE_DEPTH-1;
  queue_count_t   : 0..QUEUE_DEPTH;
  credit_t        : 0..FILL_CREDITS;
  write_count_t   : 0..BANK_WRITE_BLOCKS;

  tag_state_t     : enum { TAG_IDLE, TAG_PENDING, TAG_VALID };
  tag_word_t      : record
                      state : tag_state_t;
                      tag   : tag_t;
                    end;

  -- block identity and memory generation, carried for checking only
  block_t         : record
                      line       : line_t;
                      tag        : tag_t;
                      generation : generation_t;
                    end;

  kind_t          : enum { PRIMARY, SECONDARY, RELOOKUP };
  entry_state_t   : enum { WAITING, READY, FAILED, ANSWERED, DONE };
  miss_t          : record
                      line : line_t;
                      tag  : tag_t;
                    end;

  -- failed_by names the error fill that failed the entry, for checking only
  entry_t         : record
                      kind      : kind_t;
                      state     : entry_state_t;
                      request   : request_t;
                      line      : line_t;
                      tag       : tag_t;
                      failed_by : block_t;
                    end;

  lookup_t        : enum { HIT, PRIMARY_MISS, SECONDARY_MISS, SECONDARY_READY, PARK };

  -- one answer on the fetch generator's list, in the slice's send order
  fetch_t         : record
                      block    : block_t;
                      disabled : boolean;
                      returned : boolean;
                      failed   : boolean;
                    end;

  fill_t          : record
                      block  : block_t;
                      failed : boolean;
                    end;

  bank_write_t    : record
                      line  : line_t;
                      block : block_t;
                    end;

  request_state_t : enum { NOT_SENT, OUTSTANDING, ANSWERED_OK };
  control_state_t : enum { RUNNING, STOPPING };

var
  -- request lane and slice input
  next_request      : 1..REQUESTS+1;
  lane_valid        : boolean;
  lane_request      : request_t;
  lane_line         : line_t;
  lane_tag          : tag_t;

  -- slice state
  tag_word          : array [line_t] of tag_word_t;
  banks             : array [line_t] of block_t;
  queue             : array [queue_index_t] of entry_t;
  queue_count       : queue_count_t;
  send_order        : array [queue_index_t] of request_t;
  send_count        : queue_count_t;
  fill_buffer       : array [0..FILL_CREDITS-1] of fill_t;
  fill_count        : credit_t;
  bank_writes       : array [0..BANK_WRITE_BLOCKS-1] of bank_write_t;
  bank_write_count  : write_count_t;

  -- miss link, fetch generator and memory
  misses            : array [queue_index_t] of miss_t;
  miss_count        : queue_count_t;
  fetches           : array [0..FILL_CREDITS-1] of fetch_t;
  fetch_count       : credit_t;
  credits           : credit_t;
  disabled_tag      : array [tag_t] of boolean;
  memory_generation : generation_t;

  -- invalidation control
  control           : control_state_t;
  invalidations     : 0..INVALIDATIONS;

  -- checking state
  request_state     : array [request_t] of request_state_t;
  request_block     : array [request_t] of block_t;

-- ============================================================================
-- Checks on every answer
-- ============================================================================

procedure answer_data(request : request_t; data : block_t);
begin
  if request_state[request] != OUTSTANDING then
    error "data answer for a request that is not outstanding";
  end;
  assert data = request_block[request] "answer returns another block";
  request_state[request] := ANSWERED_OK;
  undefine request_block[request];
end;

procedure answer_error(request : request_t; failed : block_t);
begin
  if request_state[request] != OUTSTANDING then
    error "error answer for a request that is not outstanding";
  end;
  assert failed = request_block[request] "error answer from another block's fill";
  request_state[request] := ANSWERED_OK;
  undefine request_block[request];
end;

-- ============================================================================
-- Queue helpers
-- ============================================================================

function line_locked(line : line_t) : boolean;
begin
  return exists i : queue_index_t do
    i < queue_count & queue[i].line = line
  end;
end;

function relookup_queued(line : line_t) : boolean;
begin
  return exists i : queue_index_t do
    i < queue_count & queue[i].line = line & queue[i].kind = RELOOKUP
  end;
end;

function queue_position(request : request_t) : queue_count_t;
var position : queue_count_t;
begin
  position := QUEUE_DEPTH;
  for i : queue_index_t do
    if i < queue_count & queue[i].request = request then
      position := i;
    end;
  end;
  return position;
end;

procedure enqueue(kind : kind_t; state : entry_state_t; request : request_t;
                  line : line_t; tag : tag_t);
begin
  assert queue_count < QUEUE_DEPTH "miss queue overflow";
  queue[queue_count].kind    := kind;
  queue[queue_count].state   := state;
  queue[queue_count].request := request;
  queue[queue_count].line    := line;
  queue[queue_count].tag     := tag;
  undefine queue[queue_count].failed_by;
  queue_count := queue_count + 1;
end;

procedure pop_head();
begin
  for i : queue_index_t do
    if i + 1 < queue_count then
      queue[i] := queue[i + 1];
    end;
  end;
  queue_count := queue_count - 1;
  undefine queue[queue_count];
end;

-- a primary goes into the send order and out on the miss link together
procedure send_miss(request : request_t; line : line_t; tag : tag_t);
begin
  send_order[send_count] := request;
  send_count := send_count + 1;
  misses[miss_count].line := line;
  misses[miss_count].tag  := tag;
  miss_count := miss_count + 1;
end;

-- ============================================================================
-- Lookup decision
-- ============================================================================

function lookup(line : line_t; tag : tag_t) : lookup_t;
var word : tag_word_t;
var locked : boolean;
var secondary_allowed : boolean;
begin
  word := tag_word[line];
  locked := line_locked(line);
  secondary_allowed := !SECONDARY_NEEDS_NO_RELOOKUP | !relookup_queued(line);

  if word.state = TAG_VALID & word.tag = tag & !locked then
    return HIT;
  end;
  if !locked & (word.state = TAG_IDLE | (word.state = TAG_VALID & word.tag != tag)) then
    return PRIMARY_MISS;
  end;
  if word.state = TAG_PENDING & word.tag = tag & secondary_allowed then
    return SECONDARY_MISS;
  end;
  if word.state = TAG_VALID & word.tag = tag & secondary_allowed then
    return SECONDARY_READY;
  end;
  return PARK;
end;

-- ============================================================================
-- Fill completion marks
-- ============================================================================

-- entries wait on a fill by line alone, and re-lookup entries never do
procedure mark_completed(line : line_t; tag : tag_t);
begin
  for i : queue_index_t do
    if i < queue_count & queue[i].line = line then
      if queue[i].kind = SECONDARY & queue[i].state = WAITING then
        assert queue[i].tag = tag "entry of another tag waits on a fill";
        queue[i].state := READY;
      elsif queue[i].kind = PRIMARY & queue[i].state = ANSWERED then
        assert queue[i].tag = tag "entry of another tag waits on a fill";
        queue[i].state := DONE;
      end;
    end;
  end;
end;

procedure mark_failed(line : line_t; tag : tag_t; fill : block_t);
begin
  for i : queue_index_t do
    if i < queue_count & queue[i].line = line then
      if queue[i].kind = SECONDARY & queue[i].state = WAITING then
        assert queue[i].tag = tag "entry of another tag waits on a fill";
        queue[i].state     := FAILED;
        queue[i].failed_by := fill;
      end;
    end;
  end;
end;

function slice_idle() : boolean;
begin
  return !lane_valid & queue_count = 0 & send_count = 0 & fill_count = 0
         & bank_write_count = 0;
end;

-- ============================================================================
-- Start states
-- ============================================================================

ruleset disabled : boolean do
  startstate "reset"
  begin
    next_request := 1;
    lane_valid := false;
    undefine lane_request;
    undefine lane_line;
    undefine lane_tag;

    for l : line_t do
      tag_word[l].state := TAG_IDLE;
      undefine tag_word[l].tag;
      undefine banks[l];
    end;
    undefine queue;
    queue_count := 0;
    undefine send_order;
    send_count := 0;
    undefine fill_buffer;
    fill_count := 0;
    undefine bank_writes;
    bank_write_count := 0;

    undefine misses;
    miss_count := 0;
    undefine fetches;
    fetch_count := 0;
    credits := FILL_CREDITS;
    for t : tag_t do
      disabled_tag[t] := false;
    end;
    disabled_tag[TAGS-1] := disabled;
    memory_generation := 0;

    control := RUNNING;
    invalidations := 0;

    for r : request_t do
      request_state[r] := NOT_SENT;
      undefine request_block[r];
    end;
  end;
end;

-- ============================================================================
-- Request lane
-- ============================================================================

ruleset line : line_t; tag : tag_t do
  rule "request"
    next_request <= REQUESTS & !lane_valid & control = RUNNING
  ==>
  begin
    lane_valid   := true;
    lane_request := next_request;
    lane_line    := line;
    lane_tag     := tag;
    request_state[next_request] := OUTSTANDING;
    request_block[next_request].line       := line;
    request_block[next_request].tag        := tag;
    request_block[next_request].generation := memory_generation;
    next_request := next_request + 1;
  end;
end;

-- ============================================================================
-- Tag lookup
-- ============================================================================

rule "request lookup"
  lane_valid
  & (lookup(lane_line, lane_tag) = HIT | queue_count < QUEUE_DEPTH)
==>
begin
  cover "hit" lookup(lane_line, lane_tag) = HIT;
  cover "primary miss" lookup(lane_line, lane_tag) = PRIMARY_MISS;
  cover "secondary miss" lookup(lane_line, lane_tag) = SECONDARY_MISS;
  cover "secondary on a valid locked line" lookup(lane_line, lane_tag) = SECONDARY_READY;
  cover "parked" lookup(lane_line, lane_tag) = PARK;

  switch lookup(lane_line, lane_tag)
    case HIT:
      answer_data(lane_request, banks[lane_line]);
    case PRIMARY_MISS:
      tag_word[lane_line].state := TAG_PENDING;
      tag_word[lane_line].tag   := lane_tag;
      enqueue(PRIMARY, WAITING, lane_request, lane_line, lane_tag);
      send_miss(lane_request, lane_line, lane_tag);
    case SECONDARY_MISS:
      enqueue(SECONDARY, WAITING, lane_request, lane_line, lane_tag);
    case SECONDARY_READY:
      enqueue(SECONDARY, READY, lane_request, lane_line, lane_tag);
    case PARK:
      enqueue(RELOOKUP, WAITING, lane_request, lane_line, lane_tag);
  end;

  lane_valid := false;
  undefine lane_request;
  undefine lane_line;
  undefine lane_tag;
end;

-- ============================================================================
-- Fetch generator and memory
-- ============================================================================

rule "fetch"
  miss_count > 0 & credits > 0
  & (FETCH_DURING_INVALIDATION | control = RUNNING)
==>
begin
  credits := credits - 1;
  cover "disabled answer held behind a read"
    disabled_tag[misses[0].tag] & fetch_count > 0 & !fetches[0].disabled;
  fetches[fetch_count].block.line       := misses[0].line;
  fetches[fetch_count].block.tag        := misses[0].tag;
  fetches[fetch_count].block.generation := memory_generation;
  fetches[fetch_count].disabled         := disabled_tag[misses[0].tag];
  fetches[fetch_count].returned         := disabled_tag[misses[0].tag];
  fetches[fetch_count].failed           := disabled_tag[misses[0].tag];
  fetch_count := fetch_count + 1;

  for i : queue_index_t do
    if i + 1 < miss_count then
      misses[i] := misses[i + 1];
    end;
  end;
  miss_count := miss_count - 1;
  undefine misses[miss_count];
end;

-- AXI4 returns the reads of one ID in order
ruleset error_response : boolean do
  rule "memory response"
    exists i : 0..FILL_CREDITS-1 do
      i < fetch_count & !fetches[i].disabled & !fetches[i].returned
    end
  ==>
  var first : 0..FILL_CREDITS;
  begin
    first := FILL_CREDITS;
    for i : 0..FILL_CREDITS-1 do
      if first = FILL_CREDITS & i < fetch_count
         & !fetches[i].disabled & !fetches[i].returned then
        first := i;
      end;
    end;
    fetches[first].returned := true;
    fetches[first].failed   := error_response;
  end;
end;

-- a disabled-descriptor answer leaves only behind every earlier read
rule "fill return"
  fetch_count > 0 & fetches[0].returned
==>
begin
  fill_buffer[fill_count].block  := fetches[0].block;
  fill_buffer[fill_count].failed := fetches[0].failed;
  fill_count := fill_count + 1;

  for i : 0..FILL_CREDITS-1 do
    if i + 1 < fetch_count then
      fetches[i] := fetches[i + 1];
    end;
  end;
  fetch_count := fetch_count - 1;
  undefine fetches[fetch_count];
end;

-- ============================================================================
-- Fill decode
-- ============================================================================

rule "fill decode"
  fill_count > 0
  & (fill_buffer[0].failed | bank_write_count < BANK_WRITE_BLOCKS)
==>
var position : queue_count_t;
var matched : request_t;
var fill : fill_t;
var found : boolean;
begin
  fill := fill_buffer[0];

  -- match the fill to an entry
  if send_count = 0 then
    error "fill with no miss outstanding";
  end;
  if FILLS_IN_SEND_ORDER then
    matched := send_order[0];
  else
    position := QUEUE_DEPTH;
    for i : queue_index_t do
      if position = QUEUE_DEPTH & i < queue_count
         & queue[i].kind = PRIMARY & queue[i].state = WAITING then
        position := i;
      end;
    end;
    if position = QUEUE_DEPTH then
      error "fill with no waiting primary";
    end;
    matched := queue[position].request;
  end;
  position := queue_position(matched);
  if position = QUEUE_DEPTH then
    error "fill matched to an entry that left the queue";
  end;
  if queue[position].kind != PRIMARY | queue[position].state != WAITING then
    error "fill matched to an entry that waits for no fill";
  end;

  alias entry : queue[position] do
    assert entry.line = fill.block.line & entry.tag = fill.block.tag
      "fill matched to an entry of another block";

    if fill.failed then
      assert tag_word[entry.line].state = TAG_PENDING
             & tag_word[entry.line].tag = fill.block.tag
        "error fill on a line that is not pending for it";
      answer_error(entry.request, fill.block);
      entry.state := DONE;
      mark_failed(entry.line, entry.tag, fill.block);
      tag_word[entry.line].state := TAG_IDLE;
      undefine tag_word[entry.line].tag;
    else
      answer_data(entry.request, fill.block);
      entry.state := ANSWERED;
      bank_writes[bank_write_count].line  := entry.line;
      bank_writes[bank_write_count].block := fill.block;
      bank_write_count := bank_write_count + 1;
    end;
  end;

  -- remove the matched entry from the send order
  found := false;
  for i : queue_index_t do
    if i < send_count & send_order[i] = matched then
      found := true;
    end;
    if found & i + 1 < send_count then
      send_order[i] := send_order[i + 1];
    end;
  end;
  send_count := send_count - 1;
  undefine send_order[send_count];

  for i : 0..FILL_CREDITS-1 do
    if i + 1 < fill_count then
      fill_buffer[i] := fill_buffer[i + 1];
    end;
  end;
  fill_count := fill_count - 1;
  undefine fill_buffer[fill_count];
  credits := credits + 1;
end;

rule "bank writes"
  bank_write_count > 0
==>
begin
  alias write : bank_writes[0] do
    assert tag_word[write.line].state = TAG_PENDING
           & tag_word[write.line].tag = write.block.tag
      "line written by a fill that the tag word does not name";
    banks[write.line] := write.block;
    tag_word[write.line].state := TAG_VALID;
    mark_completed(write.line, tag_word[write.line].tag);
  end;

  for i : 0..BANK_WRITE_BLOCKS-1 do
    if i + 1 < bank_write_count then
      bank_writes[i] := bank_writes[i + 1];
    end;
  end;
  bank_write_count := bank_write_count - 1;
  undefine bank_writes[bank_write_count];
end;

-- ============================================================================
-- Queue head
-- ============================================================================

rule "replay"
  queue_count > 0 & queue[0].state = READY
==>
begin
  if queue[0].kind = RELOOKUP then
    error "re-lookup entry marked ready";
  end;
  cover "replay of a secondary" true;
  answer_data(queue[0].request, banks[queue[0].line]);
  pop_head();
end;

rule "error answer"
  queue_count > 0 & queue[0].state = FAILED
==>
begin
  cover "secondary answered with an error" true;
  answer_error(queue[0].request, queue[0].failed_by);
  pop_head();
end;

-- a primary leaves only after its fill has completed or failed
rule "pop completed primary"
  queue_count > 0 & queue[0].state = DONE
==>
begin
  pop_head();
end;

rule "re-lookup"
  queue_count > 0 & queue[0].kind = RELOOKUP
==>
begin
  alias entry : queue[0] do
    if tag_word[entry.line].state = TAG_PENDING then
      error "re-lookup head found its line pending";
    end;
    if tag_word[entry.line].state = TAG_VALID & tag_word[entry.line].tag = entry.tag then
      cover "re-lookup replays" true;
      answer_data(entry.request, banks[entry.line]);
      pop_head();
    else
      cover "primary issued from the head" true;
      tag_word[entry.line].state := TAG_PENDING;
      tag_word[entry.line].tag   := entry.tag;
      entry.kind := PRIMARY;
      send_miss(entry.request, entry.line, entry.tag);
    end;
  end;
end;

-- ============================================================================
-- Invalidation
-- ============================================================================

rule "invalidation request"
  control = RUNNING & invalidations < INVALIDATIONS
==>
begin
  control := STOPPING;
end;

rule "invalidation"
  control = STOPPING
  & forall r : request_t do request_state[r] != OUTSTANDING end
  & slice_idle()
==>
begin
  if lane_valid | queue_count != 0 | send_count != 0 | fill_count != 0
     | bank_write_count != 0 | miss_count != 0 | fetch_count != 0 then
    error "tag clear while the slice is busy";
  end;
  cover "invalidation with a valid line"
    exists l : line_t do tag_word[l].state = TAG_VALID end;
  for l : line_t do
    tag_word[l].state := TAG_IDLE;
    undefine tag_word[l].tag;
    undefine banks[l];
  end;
  memory_generation := memory_generation + 1;
  invalidations := invalidations + 1;
  control := RUNNING;
end;

-- ============================================================================
-- End of run
-- ============================================================================

function all_answered() : boolean;
begin
  return forall r : request_t do request_state[r] = ANSWERED_OK end;
end;

rule "finished"
  all_answered() & slice_idle() & control = RUNNING
==>
begin
end;

invariant "no lost response"
  slice_idle() & miss_count = 0 & fetch_count = 0
  -> forall r : request_t do request_state[r] != OUTSTANDING end;

invariant "ownership of pending lines"
  forall l : line_t do
    tag_word[l].state = TAG_PENDING
    -> exists i : queue_index_t do
         i < queue_count & queue[i].line = l & queue[i].kind = PRIMARY
       end
  end;

liveness "every request answered"
  all_answered() & slice_idle();
