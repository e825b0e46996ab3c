-- ----------------------------------------------------------------------------
-- steer_pipeline.m  Steering-table pipeline, cycle by cycle
-- ----------------------------------------------------------------------------

-- ============================================================================
-- Sizes
-- ============================================================================

-- Stages by cycles since the registered issue choice: I 0, A 1, B 2, C 3,
-- D 4, S 5, O 6, P 7, W 8, store 9. The history words H2 to H5 stand at 10
-- to 13, with H1 being the store cycle's word.
const
  READ_STAGE    : 1;
  COMPARE_STAGE : 3;
  SELECT_STAGE  : 5;
  DECIDE_STAGE  : 6;
  APPLY_STAGE   : 7;
  WRITE_STAGE   : 8;
  STORE_STAGE   : 9;
  LAST_STAGE    : 13;

  PACKETS      : 3;
  FRESH_SENDS  : 3;
  STALE_SENDS  : 0;
  NEXT_SENDS   : 0;
  OTHER_SENDS  : 0;
  SWEEPS       : 0;
  SLOTS        : 2;
  SLOT_QUEUE   : 4;
  HOLD_DEPTH   : 2;
  WALK_DEPTH   : 2;
  TIMER_WRITES : 5;

-- ============================================================================
-- Types
-- ============================================================================

type
  -- generation 0 is the message before, 1 the message, 2 the next one
  generation    : 0 .. 2;
  packet_index  : 0 .. PACKETS - 1;
  packet_total  : 0 .. PACKETS;
  slot_id       : 0 .. SLOTS - 1;
  slot_total    : 0 .. SLOTS;
  queue_position : 0 .. SLOT_QUEUE - 1;
  queue_fill    : 0 .. SLOT_QUEUE;
  fresh_total   : 0 .. FRESH_SENDS;
  stale_total   : 0 .. STALE_SENDS;
  next_total    : 0 .. NEXT_SENDS;
  other_total   : 0 .. OTHER_SENDS;
  sweep_total   : 0 .. SWEEPS;
  hold_position : 0 .. HOLD_DEPTH - 1;
  hold_fill     : 0 .. HOLD_DEPTH;
  walk_position : 0 .. WALK_DEPTH - 1;
  walk_fill     : 0 .. WALK_DEPTH;
  write_total   : 0 .. 2;
  stage_number  : 0 .. LAST_STAGE;
  serial_number : 0 .. TIMER_WRITES;
  outcome_code  : 0 .. 22;

  -- forwarding select of stage S: the word at stage WRITE_STAGE + k
  select_index  : 0 .. LAST_STAGE - WRITE_STAGE;

  -- buffer 0 is the posted receive, buffer 1 the overflow slot
  buffer_id     : 0 .. 1;

  entry_state  : enum { FREE, OPEN_UNMATCHED, MATCHING, OPEN_MATCHED, DONE, TIMED_OUT };
  buffer_state : enum { AVAILABLE, OWNED, AT_HOST };
  slot_state   : enum { SLOT_FREE, SLOT_HELD, SLOT_WRITING, SLOT_WRITTEN, SLOT_LOST, SLOT_OTHER };
  walk_kind    : enum { REPLAY, RELEASE };
  operation    : enum { PACKET, REPLAYED, RESULT, PARK_DONE, EXPIRY, OTHER, OTHER_PARK };
  match_kind   : enum { MATCHED, UNEXPECTED, DROPPED };

  entry_record : record
    state       : entry_state;
    gen         : generation;
    expired     : boolean;
    target      : buffer_id;
    received    : packet_total;
    bitmap      : array [packet_index] of boolean;
    chain_valid : boolean;
    chain_head  : slot_id;
    parks       : slot_total;
  end;

  -- Operations of other IDs only pass through, and a park of another ID
  -- takes a slot like any park
  operation_record : record
    valid  : boolean;
    kind   : operation;
    gen    : generation;
    index  : packet_index;
    result : match_kind;
    slot   : slot_id;
    ok     : boolean;
    cancel : boolean;
    serial : serial_number;
  end;

  -- The entry as stage O sees it, composed from the summary of the base
  -- word and the effects of the two operations ahead
  view_record : record
    state    : entry_state;
    fresh    : boolean;
    equal    : boolean;
    marked   : boolean;
    parks    : slot_total;
    received : packet_total;
    expired  : boolean;
  end;

  -- Everything an operation leaves for the write stage besides the entry
  output_record : record
    acknowledge     : boolean;
    message_done    : boolean;
    write           : boolean;
    completion      : boolean;
    has_target      : boolean;
    complete        : boolean;
    target          : buffer_id;
    match_request   : boolean;
    hold            : boolean;
    park            : boolean;
    park_slot       : slot_id;
    park_next_valid : boolean;
    park_next       : slot_id;
    walk            : boolean;
    walk_kind       : walk_kind;
    walk_head       : slot_id;
    timer_write     : boolean;
    timer_active    : boolean;
    timer_serial    : serial_number;
  end;

  -- Fields by stage: select from C to S, entry as read data from B to S,
  -- base word in O and P, written word from W on; decision and the flags
  -- registered with it from P
  stage_record : record
    op          : operation_record;
    poisoned    : boolean;
    forwarded   : boolean;
    select      : select_index;
    follow_near : boolean;
    follow_far  : boolean;
    entry       : entry_record;
    decision    : outcome_code;
    state_prior : entry_state;
    parks_zero  : boolean;
    parks_one   : boolean;
    last        : boolean;
    output      : output_record;
  end;

  slot_record : record
    state      : slot_state;
    next_valid : boolean;
    next       : slot_id;
    index      : packet_index;
  end;

  walk_record : record
    kind : walk_kind;
    head : slot_id;
  end;

  timer_record : record
    active : boolean;
    serial : serial_number;
  end;

-- ============================================================================
-- State
-- ============================================================================

var
  -- tables as stored
  table        : entry_record;
  timer        : timer_record;

  -- pipeline by stage, the history words in stages 9 to 13
  stage        : array [stage_number] of stage_record;

  -- sequential reference, advanced in issue order at stage P, and its
  -- count of timer writes
  reference    : entry_record;
  serial       : serial_number;

  -- free slots held by steer in order, and the registered take
  slots_held   : queue_fill;
  slot_store   : array [queue_position] of slot_id;
  slot_take    : boolean;

  -- expiry between the sweep read and its issue
  expiry_valid : boolean;
  expiry       : operation_record;

  -- environment
  fresh_left   : fresh_total;
  stale_left   : stale_total;
  next_left    : next_total;
  other_left   : other_total;
  sweeps_left  : sweep_total;
  match_pending : boolean;
  done_sent    : boolean;
  buffers      : array [buffer_id] of buffer_state;
  slots        : array [slot_id] of slot_record;
  writing      : array [slot_id] of slot_id;
  writing_count : slot_total;
  hold         : array [hold_position] of record index : packet_index; gen : generation; ready : boolean; end;
  hold_count   : hold_fill;
  walks        : array [walk_position] of walk_record;
  walk_count   : walk_fill;
  walker_busy  : boolean;
  walker_slot  : slot_id;
  replay_valid : boolean;
  replay_index : packet_index;
  replay_slot  : slot_id;

  -- checker state, not hardware
  acked        : array [packet_index] of boolean;
  writes       : array [packet_index] of write_total;
  completions  : 0 .. 1;
  lost         : array [packet_index] of boolean;

-- ============================================================================
-- Entry helpers
-- ============================================================================

function is_open(state : entry_state) : boolean;
begin
  return state = OPEN_UNMATCHED | state = MATCHING | state = OPEN_MATCHED;
end;

function is_closed(state : entry_state) : boolean;
begin
  return state = DONE | state = TIMED_OUT;
end;

function ours(op : operation_record) : boolean;
begin
  return op.valid & op.kind != OTHER & op.kind != OTHER_PARK;
end;

function has_index(op : operation_record) : boolean;
begin
  return op.kind = PACKET | op.kind = REPLAYED;
end;

-- Compares the fields that the state defines.
function same_entry(a : entry_record; b : entry_record) : boolean;
begin
  if a.state != b.state then
    return false;
  endif;
  if a.state = FREE then
    return true;
  endif;
  if a.gen != b.gen | a.parks != b.parks | a.chain_valid != b.chain_valid then
    return false;
  endif;
  if a.chain_valid then
    if a.chain_head != b.chain_head then
      return false;
    endif;
  endif;
  if !is_open(a.state) then
    return true;
  endif;
  if a.expired != b.expired | a.received != b.received then
    return false;
  endif;
  if a.state = OPEN_MATCHED then
    if a.target != b.target then
      return false;
    endif;
  endif;
  for i : packet_index do
    if a.bitmap[i] != b.bitmap[i] then
      return false;
    endif;
  endfor;
  return true;
end;

procedure clear_output(var out : output_record);
begin
  out.acknowledge := false;
  out.message_done := false;
  out.write := false;
  out.completion := false;
  undefine out.has_target;
  undefine out.complete;
  undefine out.target;
  out.match_request := false;
  out.hold := false;
  out.park := false;
  undefine out.park_slot;
  undefine out.park_next_valid;
  undefine out.park_next;
  out.walk := false;
  undefine out.walk_kind;
  undefine out.walk_head;
  out.timer_write := false;
  undefine out.timer_active;
  undefine out.timer_serial;
end;

-- ============================================================================
-- Stage O: summary, effects of the operations ahead, outcome
-- ============================================================================

-- Summary of the base word for the operation
function view_of(e : entry_record; op : operation_record) : view_record;
var v : view_record;
begin
  v.state := e.state;
  v.fresh := e.state = FREE | op.gen > e.gen;
  v.equal := e.state != FREE & op.gen = e.gen;
  v.marked := false;
  v.received := 0;
  v.expired := false;
  if is_open(e.state) then
    if has_index(op) then
      v.marked := e.bitmap[op.index];
    endif;
    v.received := e.received;
    v.expired := e.expired;
  endif;
  v.parks := (e.state = FREE ? 0 : e.parks);
  return v;
end;

function opens(code : outcome_code) : boolean;
begin
  return code = 0 | code = 3;
end;

function wrote(code : outcome_code) : boolean;
begin
  return code = 6 | code = 12 | code = 13;
end;

-- Next state from the registered outcome, the state before and the last
-- flag, as stage P forms it for the operation behind
function state_after(code : outcome_code; prior : entry_state; last : boolean) : entry_state;
begin
  switch code
  case 0, 1:          return MATCHING;
  case 3, 14:         return OPEN_UNMATCHED;
  case 6, 12, 13:     return (last ? DONE : OPEN_MATCHED);
  case 15, 18:        return TIMED_OUT;
  else                return prior;
  endswitch;
end;

-- Composes the effects of an operation ahead on the same ID, decided with
-- the given code, onto the view.
procedure compose(var v : view_record; op : operation_record; ahead : stage_record);
var after : entry_state;
begin
  after := state_after(ahead.decision, ahead.state_prior, ahead.last);
  if opens(ahead.decision) then
    v.fresh := op.gen > ahead.op.gen;
    v.equal := op.gen = ahead.op.gen;
    v.marked := has_index(op) & op.index = ahead.op.index;
    v.parks := (ahead.decision = 3 ? 1 : 0);
    v.received := 0;
    v.expired := false;
  else
    switch ahead.decision
    case 4:
      v.parks := v.parks + 1;
      v.marked := v.marked | (has_index(op) & op.index = ahead.op.index);
    case 1, 6:
      v.marked := v.marked | (has_index(op) & op.index = ahead.op.index);
    case 14:
      v.marked := v.marked & !(has_index(op) & op.index = 0);
    case 16, 17:
      v.parks := v.parks - 1;
    case 19:
      v.expired := true;
    endswitch;
    if wrote(ahead.decision) & v.received < PACKETS then
      v.received := v.received + 1;
    endif;
  endif;
  v.state := after;
end;

-- The outcome table of the specification for the operations modelled
function decide(v : view_record; op : operation_record; slot_available : boolean) : outcome_code;
var blocked : boolean;
begin
  switch op.kind
  case PACKET:
    if v.fresh then
      blocked := is_open(v.state) | (v.state = TIMED_OUT & v.parks != 0);
      if blocked then
        return 10;
      elsif op.index = 0 then
        return 0;
      else
        return (slot_available ? 3 : 5);
      endif;
    endif;
    if !v.equal then
      return 8;
    endif;
    switch v.state
    case OPEN_UNMATCHED:
      if op.index = 0 then
        return 1;
      elsif v.marked then
        return 7;
      else
        return (slot_available ? 4 : 5);
      endif;
    case MATCHING:
      return 2;
    case OPEN_MATCHED:
      return ((op.index = 0 | v.marked) ? 7 : 6);
    else
      return 9;
    endswitch;

  case REPLAYED:
    if v.state = FREE then
      return 22;
    elsif !v.equal | v.state = TIMED_OUT then
      return 11;
    elsif v.state = OPEN_MATCHED then
      return 6;
    endif;
    return 22;

  case RESULT:
    if v.state = MATCHING & v.equal then
      if v.expired then
        return 15;
      endif;
      switch op.result
      case MATCHED:    return 12;
      case UNEXPECTED: return 13;
      case DROPPED:    return 14;
      endswitch;
    endif;
    return 22;

  case PARK_DONE:
    if (is_open(v.state) | v.state = TIMED_OUT) & v.equal & v.parks != 0 then
      return (op.ok ? 16 : 17);
    endif;
    return 22;

  case EXPIRY:
    if op.cancel then
      return 22;
    elsif v.state = OPEN_UNMATCHED | v.state = OPEN_MATCHED then
      return 18;
    elsif v.state = MATCHING & !v.expired then
      return 19;
    endif;
    return 22;

  case OTHER_PARK:
    return (slot_available ? 4 : 5);

  else
    return 22;
  endswitch;
end;

-- Cells of the outcome table that the protocol cannot reach
procedure check_reachable(code : outcome_code; op : operation_record; e : entry_record);
begin
  if code = 10 then
    if is_open(e.state) then
      error "newer generation finds the entry open";
    endif;
    error "newer generation before the message-done";
  endif;
  if code = 22 then
    switch op.kind
    case REPLAYED:  error "replayed packet finds an unexpected state";
    case RESULT:    error "match result finds an unexpected state";
    case PARK_DONE: error "park done finds an unexpected state";
    endswitch;
  endif;
end;

-- ============================================================================
-- Stage P: the entry update of each outcome
-- ============================================================================

procedure request_walk(var e : entry_record; var out : output_record; kind : walk_kind);
begin
  out.walk := true;
  out.walk_kind := kind;
  out.walk_head := e.chain_head;
  e.chain_valid := false;
  undefine e.chain_head;
end;

procedure timer_write(var out : output_record; active : boolean);
begin
  assert serial < TIMER_WRITES "more timer writes than the model counts";
  serial := serial + 1;
  out.timer_write := true;
  out.timer_active := active;
  out.timer_serial := serial;
end;

-- Release of a valid chain and the message done, unless the last park
-- done is still to come
procedure close_entry(var e : entry_record; var out : output_record; state : entry_state;
                      parks_zero : boolean);
begin
  if state = DONE then
    assert parks_zero & !e.chain_valid "message done with its chain held";
  endif;
  e.state := state;
  undefine e.expired;
  undefine e.target;
  undefine e.received;
  undefine e.bitmap;
  if parks_zero then
    if e.chain_valid then
      request_walk(e, out, RELEASE);
    endif;
    out.message_done := true;
  endif;
end;

procedure complete_entry(var e : entry_record; var out : output_record;
                         has_target : boolean; complete : boolean);
begin
  out.completion := true;
  out.has_target := has_target;
  out.complete := complete;
  if has_target then
    out.target := e.target;
  endif;
end;

procedure write_packet(var e : entry_record; var out : output_record; last : boolean; parks_zero : boolean);
begin
  out.write := true;
  out.target := e.target;
  e.received := e.received + 1;
  if last then
    complete_entry(e, out, true, true);
    close_entry(e, out, DONE, parks_zero);
    timer_write(out, false);
  endif;
end;

procedure open_entry(var e : entry_record; var out : output_record; op : operation_record);
begin
  assert e.parks = 0 | e.state = FREE "entry reopened with parks in flight";
  assert !e.chain_valid | e.state = FREE "entry reopened with its chain held";
  e.state := OPEN_UNMATCHED;
  e.gen := op.gen;
  e.expired := false;
  undefine e.target;
  e.received := 0;
  e.chain_valid := false;
  undefine e.chain_head;
  e.parks := 0;
  for i : packet_index do
    e.bitmap[i] := false;
  endfor;
  timer_write(out, true);
end;

procedure park_packet(var e : entry_record; var out : output_record; op : operation_record; slot : slot_id);
begin
  out.park := true;
  out.park_slot := slot;
  out.park_next_valid := e.chain_valid;
  if e.chain_valid then
    out.park_next := e.chain_head;
  endif;
  e.chain_head := slot;
  e.chain_valid := true;
  e.parks := e.parks + 1;
  e.bitmap[op.index] := true;
  out.acknowledge := true;
end;

procedure apply(var e : entry_record; var out : output_record; op : operation_record;
                code : outcome_code; slot : slot_id; parks_zero : boolean; parks_one : boolean;
                last : boolean);
begin
  clear_output(out);
  switch code
  case 0:
    open_entry(e, out, op);
    e.state := MATCHING;
    e.bitmap[0] := true;
    out.match_request := true;
  case 1:
    e.state := MATCHING;
    e.bitmap[0] := true;
    out.match_request := true;
  case 2:
    out.hold := true;
  case 3:
    open_entry(e, out, op);
    park_packet(e, out, op, slot);
  case 4:
    park_packet(e, out, op, slot);
  case 6:
    if op.kind = PACKET then
      out.acknowledge := true;
    endif;
    e.bitmap[op.index] := true;
    write_packet(e, out, last, parks_zero);
  case 7, 8:
    out.acknowledge := true;
  case 9:
    out.acknowledge := true;
    out.message_done := parks_zero;
  case 12, 13:
    e.state := OPEN_MATCHED;
    e.target := (code = 12 ? 0 : 1);
    e.received := 0;
    out.acknowledge := true;
    write_packet(e, out, last, parks_zero);
    if e.state = OPEN_MATCHED & e.chain_valid & parks_zero then
      request_walk(e, out, REPLAY);
    endif;
  case 14:
    e.state := OPEN_UNMATCHED;
    e.bitmap[0] := false;
  case 15:
    if op.result = DROPPED then
      complete_entry(e, out, false, false);
    else
      e.target := (op.result = MATCHED ? 0 : 1);
      out.acknowledge := true;
      complete_entry(e, out, true, false);
    endif;
    close_entry(e, out, TIMED_OUT, parks_zero);
  case 16, 17:
    e.parks := e.parks - 1;
    if parks_one then
      if e.state = OPEN_MATCHED & e.chain_valid then
        request_walk(e, out, REPLAY);
      elsif e.state = TIMED_OUT then
        if e.chain_valid then
          request_walk(e, out, RELEASE);
        endif;
        out.message_done := true;
      endif;
    endif;
  case 18:
    complete_entry(e, out, e.state = OPEN_MATCHED, false);
    close_entry(e, out, TIMED_OUT, parks_zero);
    timer_write(out, false);
  case 19:
    e.expired := true;
    timer_write(out, false);
  endswitch;
end;

-- ============================================================================
-- Stage W: outputs
-- ============================================================================

procedure apply_output(op : operation_record; out : output_record);
var total : packet_total; index : packet_index;
begin
  if op.kind = RESULT then
    index := 0;
  elsif has_index(op) then
    index := op.index;
  else
    undefine index;
  endif;

  if out.acknowledge & op.gen = 1 then
    acked[index] := true;
  endif;

  if out.message_done & op.gen = 1 then
    done_sent := true;
  endif;

  if out.write then
    assert buffers[out.target] = OWNED "write to a buffer the message does not own";
    assert completions = 0 "write after the completion";
    assert writes[index] = 0 "packet written twice";
    writes[index] := writes[index] + 1;
  endif;

  if out.completion then
    assert completions = 0 "second completion of one message";
    total := 0;
    for i : packet_index do
      total := total + writes[i];
    endfor;
    assert out.complete = (total = PACKETS) "completion marked complete with a packet missing";
    completions := completions + 1;
    if out.has_target then
      assert buffers[out.target] = OWNED "completion to a buffer the message does not own";
      buffers[out.target] := AT_HOST;
    endif;
  endif;

  -- The next message's match is not followed further
  if out.match_request & op.gen = 1 then
    assert !match_pending "second match request";
    match_pending := true;
  endif;

  if out.hold then
    assert hold_count < HOLD_DEPTH "hold queue overflow";
    hold[hold_count].index := index;
    hold[hold_count].gen := op.gen;
    hold[hold_count].ready := false;
    hold_count := hold_count + 1;
  endif;

  -- Held packets are released by the result written
  if op.kind = RESULT then
    for h : hold_position do
      if h < hold_count then
        hold[h].ready := true;
      endif;
    endfor;
  endif;

  if out.walk then
    assert walk_count < WALK_DEPTH "walk queue overflow";
    walks[walk_count].kind := out.walk_kind;
    walks[walk_count].head := out.walk_head;
    walk_count := walk_count + 1;
  endif;
end;

-- A park takes the head of the slot queue in the write stage.
procedure take_park_slot(op : operation_record; out : output_record);
var s : slot_id;
begin
  assert slots_held > 0 "park with no slot held";
  s := slot_store[0];
  assert s = out.park_slot "park links a slot other than the one it takes";
  assert slots[s].state = SLOT_HELD "park into a slot not held";
  for q : queue_position do
    if q + 1 < slots_held then
      slot_store[q] := slot_store[q + 1];
    endif;
  endfor;
  slots_held := slots_held - 1;
  undefine slot_store[slots_held];
  if op.kind = OTHER_PARK then
    slots[s].state := SLOT_OTHER;
  else
    slots[s].state := SLOT_WRITING;
    slots[s].index := op.index;
    slots[s].next_valid := out.park_next_valid;
    if out.park_next_valid then
      slots[s].next := out.park_next;
    endif;
    writing[writing_count] := s;
    writing_count := writing_count + 1;
  endif;
end;

-- ============================================================================
-- Clock
-- ============================================================================

procedure clear_stage(var st : stage_record);
begin
  st.op.valid := false;
  undefine st.op.kind;
  undefine st.op.gen;
  undefine st.op.index;
  undefine st.op.result;
  undefine st.op.slot;
  undefine st.op.ok;
  undefine st.op.cancel;
  undefine st.op.serial;
  undefine st.poisoned;
  undefine st.forwarded;
  undefine st.select;
  undefine st.follow_near;
  undefine st.follow_far;
  undefine st.entry;
  undefine st.decision;
  undefine st.state_prior;
  undefine st.parks_zero;
  undefine st.parks_one;
  undefine st.last;
  undefine st.output;
end;

-- Whether an operation in flight writes the timer of the ID from stage W
function timer_written(n : stage_number) : boolean;
begin
  return ours(stage[n].op) & stage[n].output.timer_write;
end;

-- Whether an operation parks, from stage P's decision or stage W's action
function parks_at(n : stage_number) : boolean;
begin
  if !stage[n].op.valid then
    return false;
  endif;
  return stage[n].decision = 3 | stage[n].decision = 4;
end;

-- One core cycle. Stage P runs first, so that the reference holds the
-- operation just ahead when stage O compares with it.
procedure clock(issued : operation_record; sweep : boolean);
var moved : array [stage_number] of stage_record; issue : operation_record;
    v : view_record; ref_view : view_record; code : outcome_code; ref_code : outcome_code;
    word : entry_record; slot : slot_id; available : boolean; w_timer : boolean;
    s : slot_id; found : boolean; taken : boolean;
begin
  for n : stage_number do
    moved[n] := stage[n];
  endfor;
  w_timer := timer_written(WRITE_STAGE);
  issue := issued;
  if issue.valid & issue.kind = EXPIRY & w_timer then
    issue.cancel := true;
  endif;

  -- Stage P: word from the write stage when the operation just ahead has
  -- the same ID, else the base word registered in stage O
  if stage[APPLY_STAGE].op.valid then
    undefine slot;
    if parks_at(APPLY_STAGE) then
      if parks_at(WRITE_STAGE) then
        slot := slot_store[1];
      else
        slot := slot_store[0];
      endif;
    endif;
    if ours(stage[APPLY_STAGE].op) then
      if stage[APPLY_STAGE].follow_near then
        word := stage[WRITE_STAGE].entry;
      else
        word := stage[APPLY_STAGE].entry;
      endif;
      assert same_entry(word, reference) "stage P sees a word that differs from sequential execution";
      assert word.state = stage[APPLY_STAGE].state_prior "stage P's word and stage O's state differ";
      assert stage[APPLY_STAGE].parks_zero = (word.state = FREE | (word.state != FREE & word.parks = 0))
        "stage O's parks flag differs from the word";
      assert stage[APPLY_STAGE].parks_one = (word.state != FREE & word.parks = 1)
        "stage O's last-park flag differs from the word";
      if wrote(stage[APPLY_STAGE].decision) then
        assert stage[APPLY_STAGE].last
             = ((stage[APPLY_STAGE].decision = 6 ? word.received : 0) + 1 = PACKETS)
          "stage O's last-packet flag differs from the word";
      endif;
      apply(word, moved[APPLY_STAGE].output, stage[APPLY_STAGE].op, stage[APPLY_STAGE].decision, slot,
            stage[APPLY_STAGE].parks_zero, stage[APPLY_STAGE].parks_one, stage[APPLY_STAGE].last);
      assert word.state = state_after(stage[APPLY_STAGE].decision, stage[APPLY_STAGE].state_prior,
                                      stage[APPLY_STAGE].last)
        "next state of stage P differs from the entry update";
      reference := word;
      moved[APPLY_STAGE].entry := word;
    else
      clear_output(moved[APPLY_STAGE].output);
      if stage[APPLY_STAGE].decision = 4 then
        moved[APPLY_STAGE].output.park := true;
        moved[APPLY_STAGE].output.park_slot := slot;
        moved[APPLY_STAGE].output.park_next_valid := false;
      endif;
      undefine moved[APPLY_STAGE].entry;
    endif;
  endif;

  -- Stage O: outcome from the summary and the effects of the operations
  -- one and two ahead. Every park ahead that has not taken its slot yet
  -- holds one back.
  if stage[DECIDE_STAGE].op.valid then
    available := slots_held > (parks_at(APPLY_STAGE) ? 1 : 0) + (parks_at(WRITE_STAGE) ? 1 : 0);
    if ours(stage[DECIDE_STAGE].op) then
      v := view_of(stage[DECIDE_STAGE].entry, stage[DECIDE_STAGE].op);
      if stage[DECIDE_STAGE].follow_far then
        compose(v, stage[DECIDE_STAGE].op, stage[WRITE_STAGE]);
        if w_timer then
          moved[DECIDE_STAGE].op.cancel := true;
        endif;
      endif;
      if stage[DECIDE_STAGE].follow_near then
        compose(v, stage[DECIDE_STAGE].op, stage[APPLY_STAGE]);
        if moved[APPLY_STAGE].output.timer_write then
          moved[DECIDE_STAGE].op.cancel := true;
        endif;
      endif;
      code := decide(v, moved[DECIDE_STAGE].op, available);

      -- Sequential execution, with the operation just ahead applied
      ref_view := view_of(reference, moved[DECIDE_STAGE].op);
      ref_code := decide(ref_view, moved[DECIDE_STAGE].op, available);
      check_reachable(ref_code, moved[DECIDE_STAGE].op, reference);
      assert code = ref_code "stage O decides an outcome that differs from sequential execution";
      if code = 18 | code = 19 then
        assert moved[DECIDE_STAGE].op.serial = serial "expiry of a timer written after its sweep read";
      endif;
      moved[DECIDE_STAGE].state_prior := v.state;
      moved[DECIDE_STAGE].parks_zero := v.parks = 0;
      moved[DECIDE_STAGE].parks_one := v.parks = 1;
      moved[DECIDE_STAGE].last := (code = 6 ? v.received : 0) + 1 = PACKETS;
    elsif stage[DECIDE_STAGE].op.kind = OTHER_PARK then
      code := (available ? 4 : 5);
    else
      code := 22;
    endif;
    moved[DECIDE_STAGE].decision := code;

    -- The base word moves on, replaced by the write stage's word when
    -- the operation two ahead has the same ID
    if ours(stage[DECIDE_STAGE].op) & stage[DECIDE_STAGE].follow_far then
      moved[DECIDE_STAGE].entry := stage[WRITE_STAGE].entry;
    endif;
  endif;

  -- Stage S: newest of the words three to eight ahead, else the read
  if ours(stage[SELECT_STAGE].op) then
    if stage[SELECT_STAGE].forwarded then
      assert ours(stage[WRITE_STAGE + stage[SELECT_STAGE].select].op) "forwarded word of another ID";
      moved[SELECT_STAGE].entry := stage[WRITE_STAGE + stage[SELECT_STAGE].select].entry;
    else
      assert !stage[SELECT_STAGE].poisoned "read of a word stored at the same edge is used";
    endif;
    moved[SELECT_STAGE].follow_near := ours(stage[DECIDE_STAGE].op);
    moved[SELECT_STAGE].follow_far := ours(stage[APPLY_STAGE].op);
  endif;

  -- Stage C: compare against the operations that will stand at W to H5
  -- when this one reaches S, registered through D
  if ours(stage[COMPARE_STAGE].op) then
    found := false;
    for k : select_index do
      if !found & ours(stage[DECIDE_STAGE + k].op) then
        moved[COMPARE_STAGE].forwarded := true;
        moved[COMPARE_STAGE].select := k;
        found := true;
      endif;
    endfor;
    if !found then
      moved[COMPARE_STAGE].forwarded := false;
    endif;
  endif;

  -- Stage A: the block RAM latches the address at the end of A. A word
  -- stored at the same edge reads undefined.
  if ours(stage[READ_STAGE].op) then
    moved[READ_STAGE].entry := table;
    moved[READ_STAGE].poisoned := ours(stage[STORE_STAGE].op)
                                 & !(stage[STORE_STAGE].op.kind = EXPIRY & stage[STORE_STAGE].op.cancel);
  endif;

  -- Expiry cancel by a timer write of the write stage, from the sweep
  -- read to stage S
  if w_timer then
    if expiry_valid then
      expiry.cancel := true;
    endif;
    for n : stage_number do
      if n <= SELECT_STAGE then
        if ours(stage[n].op) then
          if stage[n].op.kind = EXPIRY then
            moved[n].op.cancel := true;
          endif;
        endif;
      endif;
    endfor;
  endif;

  -- Stage W: outputs and the park's slot
  if stage[WRITE_STAGE].op.valid then
    if ours(stage[WRITE_STAGE].op) then
      apply_output(stage[WRITE_STAGE].op, stage[WRITE_STAGE].output);
    endif;
    if stage[WRITE_STAGE].output.park then
      take_park_slot(stage[WRITE_STAGE].op, stage[WRITE_STAGE].output);
    endif;
  endif;

  -- Sweep read at the end of this cycle, dropped when a timer write of
  -- the ID is given in this cycle or stored at this edge
  cover "sweep read of a word stored at the same edge" SWEEPS = 0
    | (sweep & timer_written(STORE_STAGE) & timer.active);
  if sweep then
    if !(w_timer | timer_written(STORE_STAGE)) then
      assert !timer_written(STORE_STAGE) "sweep uses a timer word stored at the same edge";
    endif;
    if !(w_timer | timer_written(STORE_STAGE)) & timer.active then
      expiry_valid := true;
      expiry.valid := true;
      expiry.kind := EXPIRY;
      expiry.gen := 1;
      undefine expiry.index;
      undefine expiry.result;
      undefine expiry.slot;
      undefine expiry.ok;
      expiry.cancel := false;
      expiry.serial := timer.serial;
    endif;
  endif;

  -- Store cycle: table and timer RAM written at its end. An inspection
  -- or a cancelled expiry writes nothing back.
  if ours(stage[STORE_STAGE].op) then
    if !(stage[STORE_STAGE].op.kind = EXPIRY & stage[STORE_STAGE].op.cancel) then
      table := stage[STORE_STAGE].entry;
    endif;
    if stage[STORE_STAGE].output.timer_write then
      timer.active := stage[STORE_STAGE].output.timer_active;
      timer.serial := stage[STORE_STAGE].output.timer_serial;
    endif;
  endif;

  -- Free slot taken into the queue by the registered take
  taken := false;
  if slot_take then
    for t : slot_id do
      if !taken & slots[t].state = SLOT_FREE then
        slots[t].state := SLOT_HELD;
        slot_store[slots_held] := t;
        slots_held := slots_held + 1;
        taken := true;
      endif;
    endfor;
  endif;
  slot_take := slots_held != SLOT_QUEUE;

  -- Advance
  for n : stage_number do
    if n > 0 then
      stage[n] := moved[n - 1];
    endif;
  endfor;
  clear_stage(stage[0]);
  if issue.valid then
    stage[0].op := issue;
  endif;

  -- Fields that no later stage uses
  for n : stage_number do
    if stage[n].op.valid then
      if n > SELECT_STAGE then
        undefine stage[n].poisoned;
        undefine stage[n].forwarded;
        undefine stage[n].select;
      endif;
      if n > APPLY_STAGE then
        undefine stage[n].follow_near;
        undefine stage[n].follow_far;
        undefine stage[n].parks_zero;
        undefine stage[n].parks_one;
      endif;
      if n > WRITE_STAGE then
        undefine stage[n].output.acknowledge;
        undefine stage[n].output.message_done;
        undefine stage[n].output.write;
        undefine stage[n].output.completion;
        undefine stage[n].output.has_target;
        undefine stage[n].output.complete;
        undefine stage[n].output.target;
        undefine stage[n].output.match_request;
        undefine stage[n].output.hold;
        undefine stage[n].output.park;
        undefine stage[n].output.park_slot;
        undefine stage[n].output.park_next_valid;
        undefine stage[n].output.park_next;
        undefine stage[n].output.walk;
        undefine stage[n].output.walk_kind;
        undefine stage[n].output.walk_head;
        undefine stage[n].decision;
        undefine stage[n].state_prior;
        undefine stage[n].last;
      endif;
      if n > STORE_STAGE then
        undefine stage[n].output;
        if ours(stage[n].op) then
          stage[n].op.kind := PACKET;
        endif;
        undefine stage[n].op.gen;
        undefine stage[n].op.index;
        undefine stage[n].op.result;
        undefine stage[n].op.slot;
        undefine stage[n].op.ok;
        undefine stage[n].op.cancel;
        undefine stage[n].op.serial;
      endif;
    endif;
  endfor;
  if !ours(stage[LAST_STAGE].op) then
    clear_stage(stage[LAST_STAGE]);
  endif;
end;

function pipeline_busy() : boolean;
begin
  return exists n : stage_number do stage[n].op.valid endexists;
end;

-- ============================================================================
-- Start state
-- ============================================================================

-- The entry holds a timed-out generation 0; generation 1 is the message.
startstate "reset"
begin
  table.state := TIMED_OUT;
  table.gen := 0;
  undefine table.expired;
  undefine table.target;
  undefine table.received;
  undefine table.bitmap;
  table.chain_valid := false;
  undefine table.chain_head;
  table.parks := 0;
  timer.active := false;
  timer.serial := 0;
  reference := table;
  serial := 0;

  for n : stage_number do
    clear_stage(stage[n]);
  endfor;

  slots_held := 0;
  undefine slot_store;
  slot_take := true;
  expiry_valid := false;
  undefine expiry;

  fresh_left := FRESH_SENDS;
  stale_left := STALE_SENDS;
  next_left := NEXT_SENDS;
  other_left := OTHER_SENDS;
  sweeps_left := SWEEPS;
  match_pending := false;
  done_sent := false;
  buffers[0] := AVAILABLE;
  buffers[1] := AVAILABLE;
  for s : slot_id do
    slots[s].state := SLOT_FREE;
    undefine slots[s].next_valid;
    undefine slots[s].next;
    undefine slots[s].index;
  endfor;
  undefine writing;
  writing_count := 0;
  undefine hold;
  hold_count := 0;
  undefine walks;
  walk_count := 0;
  walker_busy := false;
  undefine walker_slot;
  replay_valid := false;
  undefine replay_index;
  undefine replay_slot;

  for i : packet_index do
    acked[i] := false;
    writes[i] := 0;
    lost[i] := false;
  endfor;
  completions := 0;
end;

-- ============================================================================
-- Issue: one operation or a bubble per cycle, and the sweep read
-- ============================================================================

-- Credits: an operation is issued only when every queue it may push into
-- has a place for it and for each operation in flight that may.
function in_flight(packets : boolean) : 0 .. WRITE_STAGE + 1;
var total : 0 .. WRITE_STAGE + 1;
begin
  total := 0;
  for n : stage_number do
    if n <= WRITE_STAGE & ours(stage[n].op) then
      if (stage[n].op.kind = PACKET) = packets then
        if packets | stage[n].op.kind != REPLAYED then
          total := total + 1;
        endif;
      endif;
    endif;
  endfor;
  return total;
end;

function hold_credit() : boolean;
begin
  return hold_count + in_flight(true) < HOLD_DEPTH;
end;

function walk_credit() : boolean;
begin
  return walk_count + in_flight(false) + (expiry_valid ? 1 : 0) < WALK_DEPTH;
end;

function sweep_allowed(sweep : boolean) : boolean;
begin
  return !sweep | (sweeps_left > 0 & !expiry_valid);
end;

procedure count_sweep(sweep : boolean);
begin
  if sweep then
    sweeps_left := sweeps_left - 1;
  endif;
end;

procedure packet_op(var op : operation_record; gen : generation; i : packet_index);
begin
  op.valid := true;
  op.kind := PACKET;
  op.gen := gen;
  op.index := i;
  undefine op.result;
  undefine op.slot;
  undefine op.ok;
  undefine op.cancel;
  undefine op.serial;
end;

procedure plain_op(var op : operation_record; kind : operation);
begin
  op.valid := true;
  op.kind := kind;
  op.gen := 1;
  undefine op.index;
  undefine op.result;
  undefine op.slot;
  undefine op.ok;
  undefine op.cancel;
  undefine op.serial;
end;

ruleset sweep : boolean do

  -- Idle cycles are taken only while something is in flight, so that
  -- operations arrive any number of cycles apart and the run ends.
  rule "bubble"
    (pipeline_busy() | expiry_valid) & sweep_allowed(sweep)
  ==>
  var none : operation_record;
  begin
    count_sweep(sweep);
    undefine none;
    none.valid := false;
    clock(none, sweep);
  endrule;

  -- Either port, first sends and duplicates alike
  ruleset i : packet_index do
    rule "fabric packet"
      fresh_left > 0 & hold_credit() & sweep_allowed(sweep)
    ==>
    var op : operation_record;
    begin
      count_sweep(sweep);
      fresh_left := fresh_left - 1;
      packet_op(op, 1, i);
      clock(op, sweep);
    endrule;

    rule "stale straggler"
      stale_left > 0 & hold_credit() & sweep_allowed(sweep)
    ==>
    var op : operation_record;
    begin
      count_sweep(sweep);
      stale_left := stale_left - 1;
      packet_op(op, 0, i);
      clock(op, sweep);
    endrule;
  endruleset;

  -- The header of the next message, sent once the message done has left
  rule "next message header"
    next_left > 0 & done_sent & hold_credit() & sweep_allowed(sweep)
  ==>
  var op : operation_record;
  begin
    count_sweep(sweep);
    next_left := next_left - 1;
    packet_op(op, 2, 0);
    clock(op, sweep);
  endrule;

  ruleset kind : operation do
    rule "operation of another ID"
      other_left > 0 & (kind = OTHER | kind = OTHER_PARK) & sweep_allowed(sweep)
    ==>
    var op : operation_record;
    begin
      count_sweep(sweep);
      other_left := other_left - 1;
      plain_op(op, kind);
      clock(op, sweep);
    endrule;
  endruleset;

  -- The hold queue reissues its head once the result has released it
  rule "held packet reissued"
    hold_count > 0 & hold[0].ready & sweep_allowed(sweep)
  ==>
  var op : operation_record;
  begin
    count_sweep(sweep);
    packet_op(op, hold[0].gen, hold[0].index);
    for k : hold_position do
      if k + 1 < hold_count then
        hold[k] := hold[k + 1];
      endif;
    endfor;
    hold_count := hold_count - 1;
    undefine hold[hold_count];
    clock(op, sweep);
  endrule;

  rule "replayed packet"
    replay_valid & sweep_allowed(sweep)
  ==>
  var op : operation_record;
  begin
    count_sweep(sweep);
    plain_op(op, REPLAYED);
    op.index := replay_index;
    op.slot := replay_slot;
    replay_valid := false;
    undefine replay_index;
    undefine replay_slot;
    clock(op, sweep);
  endrule;

  ruleset kind : match_kind do
    rule "match result"
      match_pending & walk_credit() & sweep_allowed(sweep)
      & (kind = MATCHED -> buffers[0] = AVAILABLE)
      & (kind = UNEXPECTED -> buffers[1] = AVAILABLE)
    ==>
    var op : operation_record;
    begin
      count_sweep(sweep);
      match_pending := false;
      if kind = MATCHED then
        buffers[0] := OWNED;
      elsif kind = UNEXPECTED then
        buffers[1] := OWNED;
      endif;
      plain_op(op, RESULT);
      op.result := kind;
      clock(op, sweep);
    endrule;
  endruleset;

  -- Park dones arrive in admission order, ok or lost
  ruleset ok : boolean do
    rule "park done"
      writing_count > 0 & walk_credit() & sweep_allowed(sweep)
    ==>
    var op : operation_record; s : slot_id;
    begin
      count_sweep(sweep);
      s := writing[0];
      if ok then
        slots[s].state := SLOT_WRITTEN;
      else
        slots[s].state := SLOT_LOST;
        lost[slots[s].index] := true;
      endif;
      for w : slot_id do
        if w + 1 < writing_count then
          writing[w] := writing[w + 1];
        endif;
      endfor;
      writing_count := writing_count - 1;
      undefine writing[writing_count];
      plain_op(op, PARK_DONE);
      op.slot := s;
      op.ok := ok;
      clock(op, sweep);
    endrule;
  endruleset;

  -- The expiry of the sweep read, issued any number of cycles later
  rule "timer expiry"
    expiry_valid & sweep_allowed(sweep)
  ==>
  var op : operation_record;
  begin
    count_sweep(sweep);
    op := expiry;
    expiry_valid := false;
    undefine expiry;
    clock(op, sweep);
  endrule;

endruleset;

-- ============================================================================
-- Park, outside the pipeline
-- ============================================================================

rule "park of another ID finishes"
  exists s : slot_id do slots[s].state = SLOT_OTHER endexists
==>
begin
  for s : slot_id do
    if slots[s].state = SLOT_OTHER then
      slots[s].state := SLOT_FREE;
    endif;
  endfor;
endrule;

procedure pop_walk();
begin
  for w : walk_position do
    if w + 1 < walk_count then
      walks[w] := walks[w + 1];
    endif;
  endfor;
  walk_count := walk_count - 1;
  undefine walks[walk_count];
end;

procedure free_slot(s : slot_id);
begin
  if !(slots[s].state = SLOT_WRITTEN | slots[s].state = SLOT_LOST) then
    error "walk reaches a slot whose park is not finished";
  endif;
  slots[s].state := SLOT_FREE;
  undefine slots[s].next_valid;
  undefine slots[s].next;
  undefine slots[s].index;
end;

rule "park releases a chain"
  !walker_busy & walk_count > 0 & walks[0].kind = RELEASE
==>
var s : slot_id; next : slot_id; more : boolean;
begin
  s := walks[0].head;
  pop_walk();
  more := true;
  while more do
    more := slots[s].next_valid;
    if more then
      next := slots[s].next;
    endif;
    free_slot(s);
    if more then
      s := next;
    endif;
  endwhile;
endrule;

rule "park replays one slot"
  !replay_valid & (walker_busy | (walk_count > 0 & walks[0].kind = REPLAY))
==>
var s : slot_id;
begin
  if walker_busy then
    s := walker_slot;
  else
    s := walks[0].head;
    pop_walk();
  endif;
  if slots[s].state = SLOT_WRITTEN then
    replay_valid := true;
    replay_index := slots[s].index;
    replay_slot := s;
  endif;
  walker_busy := slots[s].next_valid;
  if walker_busy then
    walker_slot := slots[s].next;
  else
    undefine walker_slot;
  endif;
  free_slot(s);
endrule;

-- ============================================================================
-- Properties
-- ============================================================================

function chain_holds(head : slot_id; s : slot_id) : boolean;
var cursor : slot_id;
begin
  cursor := head;
  for step : slot_id do
    if slots[cursor].state = SLOT_FREE | slots[cursor].state = SLOT_HELD
       | slots[cursor].state = SLOT_OTHER then
      error "chain runs through a slot not parked";
    endif;
    if cursor = s then
      return true;
    endif;
    if !slots[cursor].next_valid then
      return false;
    endif;
    cursor := slots[cursor].next;
  endfor;
  error "chain longer than the slot count";
  return false;
end;

function slot_holders(s : slot_id) : 0 .. WALK_DEPTH + 2;
var total : 0 .. WALK_DEPTH + 2;
begin
  total := 0;
  if table.state != FREE & table.chain_valid then
    if chain_holds(table.chain_head, s) then
      total := total + 1;
    endif;
  endif;
  for w : walk_position do
    if w < walk_count then
      if chain_holds(walks[w].head, s) then
        total := total + 1;
      endif;
    endif;
  endfor;
  if walker_busy then
    if chain_holds(walker_slot, s) then
      total := total + 1;
    endif;
  endif;
  return total;
end;

function work_pending() : boolean;
begin
  return pipeline_busy() | expiry_valid | match_pending | hold_count > 0 | walk_count > 0
       | walker_busy | replay_valid | writing_count > 0
       | exists s : slot_id do slots[s].state = SLOT_OTHER endexists;
end;

-- The table is checked only against a drained pipeline, and slots only
-- between operations that touch them.
invariant "table equals sequential execution when drained"
  !pipeline_busy() -> same_entry(table, reference);

invariant "slot owned by exactly one chain"
  !pipeline_busy() ->
    forall s : slot_id do
      (slots[s].state = SLOT_FREE | slots[s].state = SLOT_HELD | slots[s].state = SLOT_OTHER)
        ? slot_holders(s) = 0 : slot_holders(s) = 1
    endforall;

invariant "slot queue holds exactly the held slots"
  forall s : slot_id do
    (slots[s].state = SLOT_HELD) = exists q : queue_position do q < slots_held & slot_store[q] = s endexists
  endforall;

invariant "acknowledged packet held or reported"
  !pipeline_busy() ->
    forall i : packet_index do
      acked[i] -> (table.gen >= 1 & (table.gen = 2 | is_closed(table.state) | table.bitmap[i]))
    endforall;

invariant "closed message completed once"
  !pipeline_busy() & table.gen = 1 -> (is_closed(table.state) = (completions = 1));

invariant "no leak when drained and closed"
  !work_pending() & (is_closed(table.state) | table.gen = 2) ->
    (forall s : slot_id do slots[s].state = SLOT_FREE | slots[s].state = SLOT_HELD endforall)
    & (forall b : buffer_id do buffers[b] != OWNED endforall);

-- Scenarios that must be reached

cover "same ID one cycle apart through stage P"
  ours(stage[APPLY_STAGE].op) & stage[APPLY_STAGE].follow_near;

cover "same ID two cycles apart through stage O"
  ours(stage[DECIDE_STAGE].op) & stage[DECIDE_STAGE].follow_far & !stage[DECIDE_STAGE].follow_near;

cover "word forwarded from eight ahead"
  ours(stage[SELECT_STAGE].op) & stage[SELECT_STAGE].forwarded
  & stage[SELECT_STAGE].select = LAST_STAGE - WRITE_STAGE;

cover "read of a word stored at the same edge, forwarded"
  ours(stage[SELECT_STAGE].op) & stage[SELECT_STAGE].poisoned & stage[SELECT_STAGE].forwarded;

cover "replayed packet written"
  ours(stage[APPLY_STAGE].op) & stage[APPLY_STAGE].op.kind = REPLAYED & stage[APPLY_STAGE].decision = 6;

-- Scenarios of the operations that a check may leave out, vacuous without
-- them

cover "park full"
  OTHER_SENDS = 0 | (ours(stage[APPLY_STAGE].op) & stage[APPLY_STAGE].decision = 5);

cover "park with another ID's park one ahead"
  OTHER_SENDS = 0
  | (ours(stage[APPLY_STAGE].op) & stage[APPLY_STAGE].decision = 4 & stage[WRITE_STAGE].op.valid
     & stage[WRITE_STAGE].op.kind = OTHER_PARK & stage[WRITE_STAGE].decision = 4);

cover "expiry cancelled in the pipeline"
  SWEEPS = 0
  | (ours(stage[APPLY_STAGE].op) & stage[APPLY_STAGE].op.kind = EXPIRY & stage[APPLY_STAGE].op.cancel);

cover "expiry decided"
  SWEEPS = 0
  | (ours(stage[APPLY_STAGE].op) & (stage[APPLY_STAGE].decision = 18 | stage[APPLY_STAGE].decision = 19));

cover "next message opens"
  NEXT_SENDS = 0 | table.gen = 2;

-- A drained pipeline with nothing left to issue is the one terminal state
-- that is not a deadlock.
rule "drained"
  !work_pending()
==>
begin
endrule;
