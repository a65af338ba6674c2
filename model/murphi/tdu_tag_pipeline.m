-- ============================================================================
-- tdu_tag_pipeline.m  Slice tag pipeline, cycle by cycle
-- ============================================================================

const
  LINES             : 2;
  TAGS              : 2;
  REQUESTS          : 6;
  QUEUE_DEPTH       : 4;
  FILL_CREDITS      : 2;
  PARTS             : 4;
  WRITE_DEPTH       : 8;
  WAIT_LIMIT        : 3;

  -- ordering rules that the model can switch off
  SECONDARY_NEEDS_NO_RELOOKUP : true;
  TAG_WRITE_BYPASS            : true;

type
  line_t        : 0..LINES-1;
  tag_t         : 0..TAGS-1;
  request_t     : 1..REQUESTS;
  part_t        : 0..PARTS-1;
  queue_index_t : 0..QUEUE_DEPTH-1;
  queue_count_t : 0..QUEUE_DEPTH;
  write_index_t : 0..WRITE_DEPTH-1;

  tag_state_t   : enum { TAG_IDLE, TAG_PENDING, TAG_VALID };
  tag_word_t    : record
                    state : tag_state_t;
                    tag   : tag_t;
                  end;

  -- block identity, carried for checking only
  block_t       : record
                    line : line_t;
                    tag  : tag_t;
                  end;

  kind_t        : enum { PRIMARY, SECONDARY, RELOOKUP };
  entry_state_t : enum { WAITING, READING, READY, FAILED, ANSWERED, DONE };
  entry_t       : record
                    kind      : kind_t;
                    state     : entry_state_t;
                    request   : request_t;
                    line      : line_t;
                    tag       : tag_t;
                    failed_by : block_t;
                  end;

  source_t      : enum { NEW_REQUEST, HEAD_RELOOKUP };
  lookup_t      : record
                    source  : source_t;
                    request : request_t;
                    line    : line_t;
                    tag     : tag_t;
                    word    : tag_word_t;
                  end;
  outcome_t     : enum { NO_LOOKUP, HIT, PRIMARY_MISS, SECONDARY_MISS,
                         SECONDARY_READY, PARK };

  request_in_t  : record
                    request : request_t;
                    line    : line_t;
                    tag     : tag_t;
                  end;

  tag_write_t   : record
                    line : line_t;
                    tag  : tag_t;
                  end;

  bank_write_t  : record
                    line  : line_t;
                    tag   : tag_t;
                    part  : part_t;
                    block : block_t;
                  end;

  fetch_stage_t : enum { OFFERED, IN_FLIGHT, ARRIVED };
  fetch_t       : record
                    block  : block_t;
                    stage  : fetch_stage_t;
                    failed : boolean;
                  end;

  decoder_t     : record
                    request : request_t;
                    line    : line_t;
                    tag     : tag_t;
                    block   : block_t;
                    part    : part_t;
                  end;

  request_state_t : enum { NOT_SENT, OUTSTANDING, ANSWERED_OK };

var
  -- slice input
  next_request      : 1..REQUESTS+1;
  input_valid       : boolean;
  input             : request_in_t;

  -- tag pipeline
  stage2_valid      : boolean;
  stage2            : lookup_t;
  tag_sram          : array [line_t] of tag_word_t;
  pending_valid     : boolean;
  pending_write     : tag_write_t;
  completion_valid  : boolean;
  completion        : tag_write_t;

  -- miss queue and send order
  queue             : array [queue_index_t] of entry_t;
  queue_count       : queue_count_t;
  send_order        : array [queue_index_t] of request_t;
  send_count        : queue_count_t;

  -- fetch generator, memory and fill buffer, in send order
  fetches           : array [queue_index_t] of fetch_t;
  fetch_count       : queue_count_t;

  -- decoder, bank write queue and banks
  decoder_busy      : boolean;
  decoder           : decoder_t;
  writes            : array [write_index_t] of bank_write_t;
  write_count       : 0..WRITE_DEPTH;
  write_age         : 0..WAIT_LIMIT;
  banks             : array [line_t] of array [part_t] of block_t;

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

-- every quad of the block reads one word of every part
procedure answer_bank_read(request : request_t; line : line_t);
begin
  if request_state[request] != OUTSTANDING then
    error "bank read for a request that is not outstanding";
  end;
  for p : part_t do
    if isundefined(banks[line][p].tag) then
      error "bank read of a word that was never written";
    end;
    assert banks[line][p] = request_block[request] "bank read returns another block";
  end;
  answer_data(request, banks[line][0]);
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
-- Miss queue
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

procedure send_miss(request : request_t; line : line_t; tag : tag_t);
begin
  send_order[send_count] := request;
  send_count := send_count + 1;
  fetches[fetch_count].block.line := line;
  fetches[fetch_count].block.tag  := tag;
  fetches[fetch_count].stage      := OFFERED;
  undefine fetches[fetch_count].failed;
  fetch_count := fetch_count + 1;
end;

procedure pop_fill();
begin
  for i : queue_index_t do
    if i + 1 < send_count then
      send_order[i] := send_order[i + 1];
    end;
    if i + 1 < fetch_count then
      fetches[i] := fetches[i + 1];
    end;
  end;
  send_count := send_count - 1;
  undefine send_order[send_count];
  fetch_count := fetch_count - 1;
  undefine fetches[fetch_count];
end;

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

function lookup_outcome(line : line_t; tag : tag_t; word : tag_word_t) : outcome_t;
var locked : boolean;
var secondary_allowed : boolean;
begin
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

function same_word(a : tag_word_t; b : tag_word_t) : boolean;
begin
  return a.state = b.state & (a.state = TAG_IDLE | a.tag = b.tag);
end;

-- ============================================================================
-- Start state
-- ============================================================================

startstate "reset"
begin
  next_request := 1;
  input_valid := false;
  undefine input;

  stage2_valid := false;
  undefine stage2;
  for l : line_t do
    tag_sram[l].state := TAG_IDLE;
    undefine tag_sram[l].tag;
    undefine banks[l];
  end;
  pending_valid := false;
  undefine pending_write;
  completion_valid := false;
  undefine completion;

  undefine queue;
  queue_count := 0;
  undefine send_order;
  send_count := 0;
  undefine fetches;
  fetch_count := 0;

  decoder_busy := false;
  undefine decoder;
  undefine writes;
  write_count := 0;
  undefine write_age;

  for r : request_t do
    request_state[r] := NOT_SENT;
    undefine request_block[r];
  end;
end;

-- ============================================================================
-- Environment: request distributor, fetch generator and memory
-- ============================================================================

ruleset line : line_t; tag : tag_t do
  rule "request"
    next_request <= REQUESTS & !input_valid
  ==>
  begin
    input_valid   := true;
    input.request := next_request;
    input.line    := line;
    input.tag     := tag;
    request_state[next_request]      := OUTSTANDING;
    request_block[next_request].line := line;
    request_block[next_request].tag  := tag;
    next_request := next_request + 1;
  end;
end;

function credits_in_use() : queue_count_t;
var count : queue_count_t;
begin
  count := 0;
  for i : queue_index_t do
    if i < fetch_count & fetches[i].stage != OFFERED then
      count := count + 1;
    end;
  end;
  return count;
end;

rule "fetch"
  credits_in_use() < FILL_CREDITS
  & exists i : queue_index_t do i < fetch_count & fetches[i].stage = OFFERED end
==>
var done : boolean;
begin
  done := false;
  for i : queue_index_t do
    if !done & i < fetch_count & fetches[i].stage = OFFERED then
      fetches[i].stage := IN_FLIGHT;
      done := true;
    end;
  end;
end;

-- one ID returns in order, and a disabled-descriptor answer is an error fill
ruleset error_response : boolean do
  rule "memory response"
    exists i : queue_index_t do i < fetch_count & fetches[i].stage = IN_FLIGHT end
  ==>
  var done : boolean;
  begin
    done := false;
    for i : queue_index_t do
      if !done & i < fetch_count & fetches[i].stage = IN_FLIGHT then
        fetches[i].stage  := ARRIVED;
        fetches[i].failed := error_response;
        done := true;
      end;
    end;
  end;
end;

-- ============================================================================
-- Clock edge
-- ============================================================================

-- slot: a response slot can be reserved in this cycle
ruleset slot : boolean do
  rule "clock"
    true
  ==>
  var forced        : boolean;
  var head_valid    : boolean;
  var head          : entry_t;
  var in_l2         : boolean;
  var failed_fill   : boolean;
  var data_fill     : boolean;
  var replay        : boolean;
  var relookup_read : boolean;
  var new_lookup    : boolean;
  var written       : boolean;
  var write_word    : tag_word_t;
  var write_line    : line_t;
  var outcome       : outcome_t;
  var lookup        : lookup_t;
  var word          : tag_word_t;
  var granted       : boolean;
  var popped        : boolean;
  var position      : queue_count_t;
  var fill          : fetch_t;
  begin
    -- registered state at the start of the cycle
    forced     := write_count > 0
                  & (write_age >= WAIT_LIMIT | write_count = WRITE_DEPTH);
    head_valid := queue_count > 0;
    if head_valid then
      head := queue[0];
    else
      undefine head;
    end;
    in_l2  := stage2_valid & stage2.source = NEW_REQUEST;
    popped := false;

    -- response slots: answers of a fill, then the replay, then a lookup
    failed_fill := slot & fetch_count > 0 & fetches[0].stage = ARRIVED
                   & fetches[0].failed & !pending_valid & !completion_valid;
    data_fill   := slot & fetch_count > 0 & fetches[0].stage = ARRIVED
                   & !fetches[0].failed & !decoder_busy
                   & write_count + PARTS <= WRITE_DEPTH;
    replay      := slot & !failed_fill & !data_fill
                   & head_valid & head.state = READY;
    relookup_read := !pending_valid & !completion_valid & !failed_fill
                     & head_valid & head.kind = RELOOKUP & head.state = WAITING;
    new_lookup  := slot & !failed_fill & !data_fill & !relookup_read
                   & !pending_valid & !completion_valid
                   & input_valid & !forced & !(head_valid & head.state = READY)
                   & queue_count + (in_l2 ? 1 : 0) < QUEUE_DEPTH;

    -- tag port: pending write, completed fill, failed fill, then reads
    written := false;
    undefine write_word;
    undefine write_line;
    if pending_valid then
      written := true;
      write_line       := pending_write.line;
      write_word.state := TAG_PENDING;
      write_word.tag   := pending_write.tag;
      pending_valid := false;
      undefine pending_write;

    elsif completion_valid then
      written := true;
      write_line       := completion.line;
      write_word.state := TAG_VALID;
      write_word.tag   := completion.tag;
      mark_completed(completion.line, completion.tag);
      completion_valid := false;
      undefine completion;

    elsif failed_fill then
      fill := fetches[0];
      if send_count = 0 then
        error "fill with no miss outstanding";
      end;
      position := queue_position(send_order[0]);
      if position = QUEUE_DEPTH then
        error "fill matched to an entry that left the queue";
      end;
      if queue[position].kind != PRIMARY | queue[position].state != WAITING then
        error "fill matched to an entry that waits for no fill";
      end;
      alias entry : queue[position] do
        assert entry.line = fill.block.line & entry.tag = fill.block.tag
          "fill matched to an entry of another block";
        assert tag_sram[entry.line].state = TAG_PENDING
               & tag_sram[entry.line].tag = fill.block.tag
          "error fill on a line that is not pending for it";
        written := true;
        write_line       := entry.line;
        write_word.state := TAG_IDLE;
        answer_error(entry.request, fill.block);
        entry.state := DONE;
        mark_failed(entry.line, entry.tag, fill.block);
      end;
      pop_fill();
    end;

    if written then
      tag_sram[write_line] := write_word;
      if TAG_WRITE_BYPASS & stage2_valid then
        if stage2.line = write_line then
          cover "bypass into L2" !same_word(write_word, stage2.word);
          stage2.word := write_word;
        end;
      end;
    end;

    -- decoder
    if decoder_busy then
      writes[write_count].line  := decoder.line;
      writes[write_count].tag   := decoder.tag;
      writes[write_count].part  := decoder.part;
      writes[write_count].block := decoder.block;
      if write_count = 0 then
        write_age := 0;
      end;
      write_count := write_count + 1;

      if decoder.part = PARTS - 1 then
        -- the primary is answered from the captured quad
        position := queue_position(decoder.request);
        if position = QUEUE_DEPTH then
          error "captured quad for a primary that left the queue";
        end;
        answer_data(decoder.request, decoder.block);
        queue[position].state := ANSWERED;
        decoder_busy := false;
        undefine decoder;
      else
        decoder.part := decoder.part + 1;
      end;

    elsif data_fill then
      fill := fetches[0];
      if send_count = 0 then
        error "fill with no miss outstanding";
      end;
      position := queue_position(send_order[0]);
      if position = QUEUE_DEPTH then
        error "fill matched to an entry that left the queue";
      end;
      if queue[position].kind != PRIMARY | queue[position].state != WAITING then
        error "fill matched to an entry that waits for no fill";
      end;
      alias entry : queue[position] do
        assert entry.line = fill.block.line & entry.tag = fill.block.tag
          "fill matched to an entry of another block";
        decoder_busy    := true;
        decoder.request := entry.request;
        decoder.line    := entry.line;
        decoder.tag     := entry.tag;
        decoder.block   := fill.block;
        decoder.part    := 0;
      end;
      pop_fill();
    end;

    -- L2: tag compare and decision
    outcome := NO_LOOKUP;
    undefine lookup;
    if stage2_valid then
      lookup := stage2;
      stage2_valid := false;
      undefine stage2;
      word := lookup.word;

      if lookup.source = HEAD_RELOOKUP then
        if !head_valid | head.state != READING | head.request != lookup.request then
          error "re-lookup result with no reading head";
        end;
        if word.state = TAG_PENDING then
          error "re-lookup head found its line pending";
        end;
        if word.state = TAG_VALID & word.tag = lookup.tag then
          cover "re-lookup replays" true;
          queue[0].state := READY;
        else
          cover "primary issued from the head" true;
          pending_valid := true;
          pending_write.line := lookup.line;
          pending_write.tag  := lookup.tag;
          queue[0].kind  := PRIMARY;
          queue[0].state := WAITING;
          send_miss(lookup.request, lookup.line, lookup.tag);
        end;

      else
        outcome := lookup_outcome(lookup.line, lookup.tag, word);
        cover "hit" outcome = HIT;
        cover "primary miss" outcome = PRIMARY_MISS;
        cover "secondary miss" outcome = SECONDARY_MISS;
        cover "secondary on a valid locked line" outcome = SECONDARY_READY;
        cover "parked" outcome = PARK;
        switch outcome
          case HIT:
          case PRIMARY_MISS:
            pending_valid := true;
            pending_write.line := lookup.line;
            pending_write.tag  := lookup.tag;
            enqueue(PRIMARY, WAITING, lookup.request, lookup.line, lookup.tag);
            send_miss(lookup.request, lookup.line, lookup.tag);
          case SECONDARY_MISS:
            enqueue(SECONDARY, WAITING, lookup.request, lookup.line, lookup.tag);
          case SECONDARY_READY:
            enqueue(SECONDARY, READY, lookup.request, lookup.line, lookup.tag);
          case PARK:
            enqueue(RELOOKUP, WAITING, lookup.request, lookup.line, lookup.tag);
        end;
      end;
    end;

    -- bank port: hit, forced write, replay, then a waiting or direct write
    granted := false;
    if outcome = HIT then
      answer_bank_read(lookup.request, lookup.line);
    elsif forced then
      cover "bank write forced after waiting" write_count < WRITE_DEPTH;
      granted := true;
    elsif replay then
      cover "replay of a secondary" head.kind = SECONDARY;
      answer_bank_read(head.request, head.line);
      pop_head();
      popped := true;
    elsif write_count > 0 then
      granted := true;
    end;

    if granted then
      alias write : writes[0] do
        word := tag_sram[write.line];
        if pending_valid & pending_write.line = write.line then
          word.state := TAG_PENDING;
          word.tag   := pending_write.tag;
        end;
        assert word.state = TAG_PENDING & word.tag = write.block.tag
          "line written by a fill that the tag word does not name";
        banks[write.line][write.part] := write.block;
        if write.part = PARTS - 1 then
          assert !completion_valid "fill completion overrun";
          completion_valid := true;
          completion.line  := write.line;
          completion.tag   := write.tag;
        end;
      end;
      for i : write_index_t do
        if i + 1 < write_count then
          writes[i] := writes[i + 1];
        end;
      end;
      write_count := write_count - 1;
      undefine writes[write_count];
      if write_count > 0 then
        write_age := 0;
      else
        undefine write_age;
      end;
    elsif write_count > 0 then
      cover "bank write waits for a read" true;
      if write_age < WAIT_LIMIT then
        write_age := write_age + 1;
      end;
    end;

    -- queue head
    if head_valid & !popped then
      if head.state = DONE then
        pop_head();
      elsif head.state = FAILED then
        cover "secondary answered with an error" true;
        answer_error(head.request, head.failed_by);
        pop_head();
      end;
    end;

    -- L1: the head's re-lookup or a new lookup reads the tag SRAM
    cover "tag write holds a lookup" written & input_valid & slot;
    if relookup_read then
      queue[0].state := READING;
      stage2_valid   := true;
      stage2.source  := HEAD_RELOOKUP;
      stage2.request := head.request;
      stage2.line    := head.line;
      stage2.tag     := head.tag;
      stage2.word    := tag_sram[head.line];
    elsif new_lookup then
      stage2_valid   := true;
      stage2.source  := NEW_REQUEST;
      stage2.request := input.request;
      stage2.line    := input.line;
      stage2.tag     := input.tag;
      stage2.word    := tag_sram[input.line];
      input_valid := false;
      undefine input;
    end;
  end;
end;

-- ============================================================================
-- Properties
-- ============================================================================

function all_answered() : boolean;
begin
  return forall r : request_t do request_state[r] = ANSWERED_OK end;
end;

function slice_idle() : boolean;
begin
  return !input_valid & !stage2_valid & queue_count = 0 & send_count = 0
         & fetch_count = 0 & !decoder_busy & write_count = 0
         & !completion_valid & !pending_valid;
end;

invariant "no lost response"
  slice_idle() -> forall r : request_t do request_state[r] != OUTSTANDING end;

liveness "every request answered"
  all_answered() & slice_idle();
