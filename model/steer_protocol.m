-- ----------------------------------------------------------------------------
-- steer_protocol.m  Steering protocol for one message ID
-- ----------------------------------------------------------------------------

-- ============================================================================
-- Sizes
-- ============================================================================

const
  GENERATIONS : 2;
  PACKETS     : 3;
  SENDS       : 3;
  PORT_DEPTH  : 1;
  PORT_LOSSES : 1;
  SRAM_LOSSES : 1;
  SLOTS       : 2;
  HOLD_DEPTH  : 1;
  HOST_DEPTH  : 2;
  WALK_DEPTH  : 2;

-- ============================================================================
-- Types
-- ============================================================================

type
  generation        : 0 .. GENERATIONS - 1;
  sender_generation : 0 .. GENERATIONS;
  packet_index      : 0 .. PACKETS - 1;
  packet_total      : 0 .. PACKETS;
  send_total        : 0 .. SENDS;
  port_id           : scalarset(2);
  port_fill         : 0 .. PORT_DEPTH;
  loss_total        : 0 .. PORT_LOSSES;
  sram_loss_total   : 0 .. SRAM_LOSSES;
  slot_id           : 0 .. SLOTS - 1;
  slot_total        : 0 .. SLOTS;
  hold_fill         : 0 .. HOLD_DEPTH;
  host_position     : 0 .. HOST_DEPTH - 1;
  host_fill         : 0 .. HOST_DEPTH;
  walk_position     : 0 .. WALK_DEPTH - 1;
  walk_fill         : 0 .. WALK_DEPTH;
  write_total       : 0 .. 2;

  -- buffer 0 is the posted receive, buffer 1 the overflow slot
  buffer_id         : 0 .. 1;

  entry_state  : enum { FREE, OPEN_UNMATCHED, MATCHING, OPEN_MATCHED, DONE, TIMED_OUT };
  buffer_state : enum { AT_HOST, AVAILABLE, OWNED };
  slot_state   : enum { SLOT_HELD, SLOT_WRITING, SLOT_WRITTEN, SLOT_LOST };
  walk_kind    : enum { REPLAY, RELEASE };
  host_kind    : enum { HOST_WRITE, HOST_COMPLETION };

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

  slot_record : record
    state      : slot_state;
    next_valid : boolean;
    next       : slot_id;
    gen        : generation;
    index      : packet_index;
  end;

  walk_record : record
    kind : walk_kind;
    head : slot_id;
  end;

  host_record : record
    kind         : host_kind;
    gen          : generation;
    index        : packet_index;
    target_valid : boolean;
    target       : buffer_id;
    complete     : boolean;
    written      : packet_total;
  end;

-- ============================================================================
-- State
-- ============================================================================

var
  -- sender and fabric ports
  sender_gen   : sender_generation;
  acked        : array [packet_index] of boolean;
  sends_left   : send_total;
  port_up      : array [port_id] of boolean;
  port_losses  : loss_total;
  port_packets : array [port_id] of array [generation] of array [packet_index] of port_fill;

  -- steer, with its acknowledgment and message-done queues by port
  entry        : entry_record;
  hold         : array [generation] of array [packet_index] of hold_fill;
  header_port  : port_id;
  ack_out      : array [port_id] of array [generation] of array [packet_index] of boolean;
  done_out     : array [port_id] of array [generation] of boolean;

  -- port and acknowledgment of the operation being taken, undefined
  -- between steps
  op_port      : port_id;
  op_both      : boolean;
  op_ack       : boolean;
  op_ack_gen   : generation;
  op_ack_index : packet_index;

  -- host receive buffers
  buffers      : array [buffer_id] of buffer_state;
  buffer_owner : array [buffer_id] of generation;

  -- park, with its writes in admission order
  slots        : array [slot_id] of slot_record;
  writing      : array [slot_id] of slot_id;
  writing_count : slot_total;
  walks        : array [walk_position] of walk_record;
  walk_count   : walk_fill;
  walker_busy  : boolean;
  walker_slot  : slot_id;
  sram_losses  : sram_loss_total;
  replay_valid : boolean;
  replay_gen   : generation;
  replay_index : packet_index;

  -- host queue, head first
  host_queue   : array [host_position] of host_record;
  host_count   : host_fill;
  host_started : boolean;

  -- checker state of the open message, not hardware
  writes       : array [packet_index] of write_total;
  lost         : array [packet_index] of boolean;

-- ============================================================================
-- Helpers
-- ============================================================================

function port_total(p : port_id) : port_fill;
var total : 0 .. GENERATIONS * PACKETS * PORT_DEPTH;
begin
  total := 0;
  for g : generation do
    for i : packet_index do
      total := total + port_packets[p][g][i];
    endfor;
  endfor;
  return total;
end;

function hold_total() : hold_fill;
var total : 0 .. GENERATIONS * PACKETS * HOLD_DEPTH;
begin
  total := 0;
  for g : generation do
    for i : packet_index do
      total := total + hold[g][i];
    endfor;
  endfor;
  return total;
end;

function host_room(need : host_fill) : boolean;
begin
  return host_count + need <= HOST_DEPTH;
end;

function walk_room() : boolean;
begin
  return walk_count < WALK_DEPTH;
end;

function is_open() : boolean;
begin
  return entry.state = OPEN_UNMATCHED | entry.state = MATCHING | entry.state = OPEN_MATCHED;
end;

function is_closed() : boolean;
begin
  return entry.state = DONE | entry.state = TIMED_OUT;
end;

-- Generations compare modulo 32 in hardware; two need no wrap.
function newer(g : generation) : boolean;
begin
  return entry.state = FREE | g > entry.gen;
end;

function write_host_need() : host_fill;
begin
  if entry.received + 1 = PACKETS then
    return 2;
  endif;
  return 1;
end;

-- ============================================================================
-- Messages to the sender
-- ============================================================================

-- Acknowledgments and message dones wait in steer's queues for the port
-- of the operation. A message done of an expiry, a replayed packet or a
-- last park done goes to both ports. An operation pushes its
-- acknowledgment beside its message done, at the end of its step.
procedure acknowledge(g : generation; i : packet_index);
begin
  op_ack := true;
  op_ack_gen := g;
  op_ack_index := i;
end;

procedure message_done(g : generation);
begin
  if op_both then
    for p : port_id do
      done_out[p][g] := true;
    endfor;
  else
    done_out[op_port][g] := true;
  endif;
end;

procedure sender_done(g : generation);
begin
  if sender_gen = g then
    sender_gen := g + 1;
    for i : packet_index do
      acked[i] := false;
    endfor;
    if sender_gen < GENERATIONS then
      sends_left := SENDS;
    else
      sends_left := 0;
    endif;
  endif;
end;

function message_waits(p : port_id) : boolean;
begin
  return exists g : generation do
           done_out[p][g] | exists i : packet_index do ack_out[p][g][i] endexists
         endexists;
end;

-- While a message done waits, only its sending and a port going down are
-- taken. Steer sends one message per core cycle, far sooner than any other
-- agent acts, and the acknowledgments pushed with the message done still
-- wait behind it.
function done_waits() : boolean;
begin
  return exists p : port_id do exists g : generation do done_out[p][g] endexists endexists;
end;

-- ============================================================================
-- Host queue pushes
-- ============================================================================

procedure push_write(i : packet_index);
begin
  assert entry.state = OPEN_MATCHED "write queued for a message not open";
  assert writes[i] = 0 "packet written twice";
  assert host_count < HOST_DEPTH "host queue overflow";
  writes[i] := writes[i] + 1;
  host_queue[host_count].kind := HOST_WRITE;
  host_queue[host_count].gen := entry.gen;
  host_queue[host_count].index := i;
  host_queue[host_count].target_valid := true;
  host_queue[host_count].target := entry.target;
  undefine host_queue[host_count].complete;
  undefine host_queue[host_count].written;
  host_count := host_count + 1;
end;

procedure push_completion(has_target : boolean; complete : boolean);
var total : packet_total;
begin
  assert is_open() "completion of a message not open";
  assert host_count < HOST_DEPTH "host queue overflow";
  total := 0;
  for i : packet_index do
    total := total + writes[i];
  endfor;
  if has_target then
    assert total = entry.received "completion count differs from the writes";
  else
    assert total = 0 "unmatched completion after a write";
  endif;
  assert complete = (total = PACKETS) "completion marked complete with a packet missing";

  host_queue[host_count].kind := HOST_COMPLETION;
  host_queue[host_count].gen := entry.gen;
  undefine host_queue[host_count].index;
  host_queue[host_count].target_valid := has_target;
  if has_target then
    host_queue[host_count].target := entry.target;
  else
    undefine host_queue[host_count].target;
  endif;
  host_queue[host_count].complete := complete;
  host_queue[host_count].written := total;
  host_count := host_count + 1;
end;

-- ============================================================================
-- Steering-table operations
-- ============================================================================

procedure request_walk(kind : walk_kind);
begin
  assert walk_count < WALK_DEPTH "walk queue overflow";
  walks[walk_count].kind := kind;
  walks[walk_count].head := entry.chain_head;
  walk_count := walk_count + 1;
  entry.chain_valid := false;
  undefine entry.chain_head;
end;

-- Release of a valid chain and the message-done wait for the last park
-- done (outcomes 15, 16 and 18).
procedure finish_entry();
begin
  assert entry.parks = 0 "message finished with a park in flight";
  if entry.chain_valid then
    request_walk(RELEASE);
  endif;
  message_done(entry.gen);
end;

procedure close_entry(state : entry_state);
begin
  assert host_queue[host_count - 1].kind = HOST_COMPLETION
       & host_queue[host_count - 1].gen = entry.gen "message closed without its completion";
  if state = DONE then
    assert entry.parks = 0 & !entry.chain_valid "message done with a chain held";
  endif;
  entry.state := state;
  undefine entry.expired;
  undefine entry.target;
  undefine entry.received;
  undefine entry.bitmap;
  undefine writes;
  undefine lost;
  if entry.parks = 0 then
    finish_entry();
  endif;
end;

procedure open_entry(g : generation);
begin
  assert entry.parks = 0 & !entry.chain_valid "entry reopened with its chain held";
  entry.state := OPEN_UNMATCHED;
  entry.gen := g;
  entry.expired := false;
  undefine entry.target;
  entry.received := 0;
  for i : packet_index do
    entry.bitmap[i] := false;
    writes[i] := 0;
    lost[i] := false;
  endfor;
end;

-- Unmatched expiry completes on the context marked incomplete and unmatched.
procedure expire_unmatched();
begin
  op_both := true;
  push_completion(false, false);
  close_entry(TIMED_OUT);
end;

procedure expire_matched();
begin
  op_both := true;
  push_completion(true, false);
  close_entry(TIMED_OUT);
end;

procedure write_packet(i : packet_index);
begin
  push_write(i);
  entry.received := entry.received + 1;
  if entry.received = PACKETS then
    push_completion(true, true);
    close_entry(DONE);
  endif;
end;

procedure park_packet(i : packet_index);
var s : slot_id; found : boolean;
begin
  found := false;
  for candidate : slot_id do
    if !found & slots[candidate].state = SLOT_HELD then
      s := candidate;
      found := true;
    endif;
  endfor;

  -- Park full: dropped unacknowledged with the bit clear, so that the
  -- retransmission is accepted.
  if !found then
    return;
  endif;

  -- Chain linked on chip at admission, the write queued in order
  slots[s].state := SLOT_WRITING;
  writing[writing_count] := s;
  writing_count := writing_count + 1;
  slots[s].gen := entry.gen;
  slots[s].index := i;
  slots[s].next_valid := entry.chain_valid;
  if entry.chain_valid then
    slots[s].next := entry.chain_head;
  else
    undefine slots[s].next;
  endif;
  entry.chain_head := s;
  entry.chain_valid := true;
  entry.parks := entry.parks + 1;
  entry.bitmap[i] := true;
  acknowledge(entry.gen, i);
end;

procedure fabric_packet(g : generation; i : packet_index);
begin
  -- Never used or newer generation
  if newer(g) then
    if is_open() then
      error "newer generation finds the entry open";
    endif;
    if entry.parks != 0 then
      error "newer generation before the message-done";
    endif;
    open_entry(g);
  endif;

  -- Older generation, a stale straggler
  if g != entry.gen then
    acknowledge(g, i);
    return;
  endif;

  switch entry.state
  case OPEN_UNMATCHED:
    if entry.bitmap[i] then
      acknowledge(g, i);
    elsif i = 0 then
      entry.state := MATCHING;
      entry.bitmap[0] := true;
      header_port := op_port;
    else
      park_packet(i);
    endif;

  case MATCHING:
    assert hold_total() < HOLD_DEPTH "hold queue overflow";
    hold[g][i] := hold[g][i] + 1;

  case OPEN_MATCHED:
    if entry.bitmap[i] then
      acknowledge(g, i);
    else
      entry.bitmap[i] := true;
      acknowledge(g, i);
      write_packet(i);
    endif;

  case DONE, TIMED_OUT:
    acknowledge(g, i);
    if entry.parks = 0 then
      message_done(g);
    endif;

  else
    error "packet finds an unexpected state";
  endswitch;
end;

-- ============================================================================
-- Operation guards
-- ============================================================================

-- Steer takes an operation only when every queue it pushes into has room,
-- so an operation never stalls inside the pipeline.

function fabric_can_run(g : generation; i : packet_index) : boolean;
begin
  if entry.state = MATCHING & entry.gen = g then
    return hold_total() < HOLD_DEPTH;
  endif;
  if entry.state = OPEN_MATCHED & entry.gen = g & !entry.bitmap[i] then
    return host_room(write_host_need());
  endif;
  return true;
end;

function replay_can_run() : boolean;
begin
  if entry.state = OPEN_MATCHED & entry.gen = replay_gen then
    return host_room(write_host_need());
  endif;
  return true;
end;

function result_can_run(dropped : boolean) : boolean;
begin
  if entry.expired then
    return host_room(1) & (!entry.chain_valid | entry.parks != 0 | walk_room());
  endif;
  if dropped then
    return true;
  endif;
  return host_room(write_host_need())
       & (!entry.chain_valid | entry.parks != 0 | walk_room());
end;

function park_done_can_run() : boolean;
begin
  if (entry.state = OPEN_MATCHED | entry.state = TIMED_OUT)
     & entry.parks = 1 & entry.chain_valid then
    return walk_room();
  endif;
  return true;
end;

function expiry_can_run() : boolean;
begin
  if entry.state = MATCHING then
    return true;
  endif;
  return host_room(1) & (!entry.chain_valid | entry.parks != 0 | walk_room());
end;

-- ============================================================================
-- Start state
-- ============================================================================

startstate "reset"
begin
  sender_gen := 0;
  for i : packet_index do
    acked[i] := false;
  endfor;
  sends_left := SENDS;
  port_losses := 0;
  for p : port_id do
    port_up[p] := true;
    for g : generation do
      for i : packet_index do
        port_packets[p][g][i] := 0;
      endfor;
    endfor;
  endfor;

  entry.state := FREE;
  undefine entry.gen;
  undefine entry.expired;
  undefine entry.target;
  undefine entry.received;
  undefine entry.bitmap;
  entry.chain_valid := false;
  undefine entry.chain_head;
  entry.parks := 0;
  undefine header_port;
  undefine op_port;
  undefine op_both;
  for g : generation do
    for i : packet_index do
      hold[g][i] := 0;
    endfor;
  endfor;
  for p : port_id do
    for g : generation do
      done_out[p][g] := false;
      for i : packet_index do
        ack_out[p][g][i] := false;
      endfor;
    endfor;
  endfor;

  -- The host posts its receive and fills the overflow ring when it likes.
  buffers[0] := AT_HOST;
  buffers[1] := AT_HOST;
  undefine buffer_owner;

  for s : slot_id do
    slots[s].state := SLOT_HELD;
    undefine slots[s].next_valid;
    undefine slots[s].next;
    undefine slots[s].gen;
    undefine slots[s].index;
  endfor;
  undefine writing;
  writing_count := 0;
  undefine walks;
  walk_count := 0;
  walker_busy := false;
  undefine walker_slot;
  sram_losses := 0;
  replay_valid := false;
  undefine replay_gen;
  undefine replay_index;

  undefine host_queue;
  host_count := 0;
  host_started := false;

  undefine writes;
  undefine lost;
end;

-- ============================================================================
-- Sender and fabric ports
-- ============================================================================

-- The sender sends any packet of its generation, in any order and on either
-- port, SENDS times per generation, so first sends, retransmissions and
-- duplicates share one budget. The budget keeps every path finite, so a
-- state in which no rule is enabled is a deadlock.
ruleset p : port_id; i : packet_index do
  rule "sender sends a packet"
    sender_gen < GENERATIONS & sends_left > 0
    & port_up[p] & port_total(p) < PORT_DEPTH & !done_waits()
  ==>
  var g : generation;
  begin
    g := sender_gen;
    sends_left := sends_left - 1;
    port_packets[p][g][i] := port_packets[p][g][i] + 1;
  endrule;

  -- Retransmission timer of a packet not acknowledged, taken only when
  -- the message done would be repeated and none waits in steer, the one
  -- case in which it changes the outcome. A sender that holds every
  -- acknowledgment waits for the message done and sends nothing more.
  rule "sender retransmits a packet not acknowledged"
    sender_gen < GENERATIONS & is_closed() & entry.gen = sender_gen
    & entry.parks = 0 & !acked[i] & !done_waits() & port_up[p] & port_total(p) < PORT_DEPTH
  ==>
  var g : generation;
  begin
    g := sender_gen;
    port_packets[p][g][i] := port_packets[p][g][i] + 1;
  endrule;
endruleset;

-- Port loss drops the port's unread packets unacknowledged.
ruleset p : port_id do
  rule "port goes down"
    port_up[p] & port_losses < PORT_LOSSES
  ==>
  begin
    port_losses := port_losses + 1;
    port_up[p] := false;
    for g : generation do
      for i : packet_index do
        port_packets[p][g][i] := 0;
      endfor;
    endfor;
  endrule;

  -- A port retrains for far longer than steer's queues take to drain, so
  -- it rejoins only once no message towards it waits.
  rule "port rejoins"
    !port_up[p] & !message_waits(p) & !done_waits()
  ==>
  begin
    port_up[p] := true;
  endrule;
endruleset;

-- ============================================================================
-- Steer operations
-- ============================================================================

-- The port of the operation names the queue of its acknowledgment and
-- message done, and is forgotten after the step.
procedure start_step(p : port_id; both : boolean);
begin
  op_port := p;
  op_both := both;
  op_ack := false;
end;

-- An acknowledgment with no message done waiting leaves at once, so only
-- those held behind a message done are kept in the queue.
procedure end_step();
begin
  if op_ack then
    if done_waits() then
      ack_out[op_port][op_ack_gen][op_ack_index] := true;
    elsif port_up[op_port] & sender_gen = op_ack_gen then
      acked[op_ack_index] := true;
    endif;
  endif;
  undefine op_port;
  undefine op_both;
  undefine op_ack;
  undefine op_ack_gen;
  undefine op_ack_index;
  if entry.state != MATCHING then
    undefine header_port;
  endif;
end;

-- A message done leaves ahead of every waiting acknowledgment, on either
-- port. Messages towards a port that is down are discarded.
ruleset p : port_id; g : generation do
  rule "steer sends a message done"
    done_out[p][g]
  ==>
  begin
    done_out[p][g] := false;
    if port_up[p] then
      sender_done(g);
    endif;
  endrule;
endruleset;

ruleset p : port_id; g : generation; i : packet_index do
  rule "steer sends an acknowledgment"
    ack_out[p][g][i] & !done_waits()
  ==>
  begin
    ack_out[p][g][i] := false;
    if port_up[p] & sender_gen = g then
      acked[i] := true;
    endif;
  endrule;
endruleset;

ruleset p : port_id; g : generation; i : packet_index do
  rule "steer takes a fabric packet"
    port_packets[p][g][i] > 0 & fabric_can_run(g, i) & !done_waits()
  ==>
  begin
    port_packets[p][g][i] := port_packets[p][g][i] - 1;
    start_step(p, false);
    fabric_packet(g, i);
    end_step();
  endrule;

  -- A held packet keeps the port it came from, which is left free here
  rule "steer reissues a held packet"
    hold[g][i] > 0 & !(entry.state = MATCHING & entry.gen = g) & fabric_can_run(g, i)
    & !done_waits()
  ==>
  begin
    hold[g][i] := hold[g][i] - 1;
    start_step(p, false);
    fabric_packet(g, i);
    end_step();
  endrule;
endruleset;

-- A replayed packet is not tested against its duplicate bit, which was set
-- when it was parked. Its slot makes it unique, because a slot is written
-- once and walked once.
rule "steer takes a replayed packet"
  replay_valid & replay_can_run() & !done_waits()
==>
var g : generation; i : packet_index;
begin
  g := replay_gen;
  i := replay_index;
  replay_valid := false;
  undefine replay_gen;
  undefine replay_index;

  if entry.state = OPEN_MATCHED & entry.gen = g then
    assert entry.bitmap[i] "replayed packet was not marked when parked";
    op_both := true;
    op_ack := false;
    write_packet(i);
    end_step();
  elsif (entry.state = TIMED_OUT & entry.gen = g) | g < entry.gen then
    -- parked packet of a timed-out message, never written
  else
    error "replayed packet finds an unexpected state";
  endif;
endrule;

-- The match engine's choice and steer's update of the entry are one step
-- here. Between them steer sees the entry MATCHING either way.
procedure apply_step(dropped : boolean; b : buffer_id);
begin
  if dropped then
    -- Overflow ring empty: header dropped unacknowledged
    entry.state := OPEN_UNMATCHED;
    entry.bitmap[0] := false;
    if entry.expired then
      expire_unmatched();
    endif;
    return;
  endif;

  buffers[b] := OWNED;
  buffer_owner[b] := entry.gen;
  entry.state := OPEN_MATCHED;
  entry.target := b;
  acknowledge(entry.gen, 0);

  if entry.expired then
    -- Expired during the match: the receive completes incomplete
    expire_matched();
  else
    write_packet(0);
    if entry.state = OPEN_MATCHED & entry.chain_valid & entry.parks = 0 then
      request_walk(REPLAY);
    endif;
  endif;
end;

procedure apply_result(dropped : boolean; b : buffer_id);
begin
  start_step(header_port, false);
  apply_step(dropped, b);
  end_step();
end;

rule "match engine matches the posted receive"
  entry.state = MATCHING & buffers[0] = AVAILABLE & result_can_run(false) & !done_waits()
==>
begin
  apply_result(false, 0);
endrule;

rule "match engine takes the overflow slot"
  entry.state = MATCHING & buffers[1] = AVAILABLE & result_can_run(false) & !done_waits()
==>
begin
  apply_result(false, 1);
endrule;

rule "match engine finds the overflow ring empty"
  entry.state = MATCHING & buffers[1] != AVAILABLE & result_can_run(true) & !done_waits()
==>
begin
  apply_result(true, 0);
endrule;

-- Park done, taken by steer from its buffer
procedure park_done(s : slot_id);
begin
  if !(is_open() | entry.state = TIMED_OUT) | entry.gen != slots[s].gen then
    error "park done finds an unexpected state";
  endif;
  entry.parks := entry.parks - 1;
  if entry.parks = 0 then
    if entry.state = OPEN_MATCHED & entry.chain_valid then
      request_walk(REPLAY);
    elsif entry.state = TIMED_OUT then
      finish_entry();
    endif;
  endif;
end;

-- Park finishes its writes in admission order, and steer takes each park
-- done in that order. The two-entry park-done buffer between them only
-- delays a park done that no other agent can see, so the SRAM write and
-- steer's update of the entry are one step. An SRAM-domain reset loses
-- the write in flight, whose written bit stays clear so that the walk
-- skips it.
ruleset ok : boolean do
  rule "park done"
    writing_count > 0 & park_done_can_run() & (ok | sram_losses < SRAM_LOSSES)
    & !done_waits()
  ==>
  var s : slot_id;
  begin
    s := writing[0];
    for w : slot_id do
      if w + 1 < writing_count then
        writing[w] := writing[w + 1];
      endif;
    endfor;
    writing_count := writing_count - 1;
    undefine writing[writing_count];
    if ok then
      slots[s].state := SLOT_WRITTEN;
    else
      sram_losses := sram_losses + 1;
      slots[s].state := SLOT_LOST;
      lost[slots[s].index] := true;
    endif;
    op_both := true;
    op_ack := false;
    park_done(s);
    end_step();
  endrule;
endruleset;

-- The timer may expire at any time once the message is open. Marking an
-- expired match stops the timer.
rule "timer expires"
  is_open() & !(entry.state = MATCHING & entry.expired) & expiry_can_run() & !done_waits()
==>
begin
  op_both := true;
  op_ack := false;
  switch entry.state
  case OPEN_UNMATCHED:
    expire_unmatched();
  case MATCHING:
    entry.expired := true;
  case OPEN_MATCHED:
    expire_matched();
  endswitch;
  end_step();
endrule;

-- ============================================================================
-- Park walks
-- ============================================================================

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
  if slots[s].state = SLOT_WRITING | slots[s].state = SLOT_HELD then
    error "walk reaches a slot whose park is not finished";
  endif;
  slots[s].state := SLOT_HELD;
  undefine slots[s].next_valid;
  undefine slots[s].next;
  undefine slots[s].gen;
  undefine slots[s].index;
end;

rule "park releases a chain"
  !walker_busy & walk_count > 0 & walks[0].kind = RELEASE & !done_waits()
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

-- The walker frees each slot once its packet is in the replay FIFO.
rule "park replays one slot"
  !replay_valid & (walker_busy | (walk_count > 0 & walks[0].kind = REPLAY)) & !done_waits()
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
    replay_gen := slots[s].gen;
    replay_index := slots[s].index;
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
-- Host
-- ============================================================================

rule "host posts a receive"
  buffers[0] = AT_HOST & !done_waits()
==>
begin
  buffers[0] := AVAILABLE;
endrule;

rule "host returns the overflow slot"
  buffers[1] = AT_HOST & !done_waits()
==>
begin
  buffers[1] := AVAILABLE;
endrule;

-- XOFF only keeps the next transaction from starting, and the host link may
-- wait any time before starting one, so XOFF needs no state of its own.
rule "host link starts a transaction"
  !host_started & host_count > 0 & !done_waits()
==>
begin
  host_started := true;
endrule;

-- A started transaction finishes whatever XOFF says.
rule "host link finishes a transaction"
  host_started & !done_waits()
==>
var b : buffer_id;
begin
  if host_queue[0].target_valid then
    b := host_queue[0].target;
    assert buffers[b] = OWNED & buffer_owner[b] = host_queue[0].gen
      "host transaction to a buffer its message does not own";
    if host_queue[0].kind = HOST_COMPLETION then
      buffers[b] := AT_HOST;
      undefine buffer_owner[b];
    endif;
  endif;

  for h : host_position do
    if h + 1 < host_count then
      host_queue[h] := host_queue[h + 1];
    endif;
  endfor;
  host_count := host_count - 1;
  undefine host_queue[host_count];
  host_started := false;
endrule;

-- ============================================================================
-- Properties
-- ============================================================================

function chain_holds(head : slot_id; s : slot_id) : boolean;
var cursor : slot_id;
begin
  cursor := head;
  for step : slot_id do
    if slots[cursor].state = SLOT_HELD then
      error "chain runs through a free slot";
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
  if entry.chain_valid then
    if chain_holds(entry.chain_head, s) then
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

function buffer_holders(b : buffer_id) : 0 .. HOST_DEPTH + 1;
var total : 0 .. HOST_DEPTH + 1;
begin
  total := 0;
  if entry.state = OPEN_MATCHED then
    if entry.target = b then
      total := total + 1;
    endif;
  endif;
  for h : host_position do
    if h < host_count then
      if host_queue[h].kind = HOST_COMPLETION & host_queue[h].target_valid then
        if host_queue[h].target = b then
          total := total + 1;
        endif;
      endif;
    endif;
  endfor;
  return total;
end;

function slot_holds_packet(g : generation; i : packet_index) : slot_total;
var total : slot_total;
begin
  total := 0;
  for s : slot_id do
    if slots[s].state != SLOT_HELD then
      if slots[s].gen = g & slots[s].index = i then
        total := total + 1;
      endif;
    endif;
  endfor;
  return total;
end;

function replay_holds_packet(g : generation; i : packet_index) : boolean;
begin
  if replay_valid then
    return replay_gen = g & replay_index = i;
  endif;
  return false;
end;

-- Parks admitted and not yet done
function parks_in_flight() : slot_total;
var total : slot_total;
begin
  total := 0;
  for s : slot_id do
    if slots[s].state = SLOT_WRITING then
      total := total + 1;
    endif;
  endfor;
  return total;
end;


-- A sender out of sends still resends a packet that is not acknowledged,
-- so it is finished only when it waits for no message done
function sender_finished() : boolean;
begin
  return sender_gen = GENERATIONS
       | (sends_left = 0 & exists i : packet_index do !acked[i] endexists);
end;

function quiescent() : boolean;
begin
  return sender_finished() & !is_open()
       & (forall p : port_id do port_total(p) = 0 & !message_waits(p) endforall) & hold_total() = 0
       & walk_count = 0 & !walker_busy & !replay_valid & host_count = 0
       & parks_in_flight() = 0;
end;

invariant "slot owned by exactly one chain"
  forall s : slot_id do
    slots[s].state = SLOT_HELD ? slot_holders(s) = 0 : slot_holders(s) = 1
  endforall;


invariant "buffer owned by exactly one message"
  forall b : buffer_id do
    buffers[b] = OWNED ? buffer_holders(b) = 1 : buffer_holders(b) = 0
  endforall;

invariant "parks in flight counted"
  entry.parks = parks_in_flight();

invariant "chain held only by an open or timed-out message"
  entry.chain_valid -> (is_open() | entry.state = TIMED_OUT);

invariant "acknowledged packet held or reported"
  sender_gen < GENERATIONS ->
    forall i : packet_index do
      acked[i] ->
        (entry.state != FREE & entry.gen = sender_gen
         & (is_closed() | entry.bitmap[i]))
    endforall;

invariant "marked packet written once, parked, replaying or lost"
  is_open() ->
    forall i : packet_index do
      (entry.bitmap[i] & !(i = 0 & entry.state = MATCHING)) ->
        (writes[i]
         + slot_holds_packet(entry.gen, i)
         + (replay_holds_packet(entry.gen, i) ? 1 : 0) = 1)
        | (lost[i] & writes[i] = 0 & !replay_holds_packet(entry.gen, i))
    endforall;

invariant "no leak at quiescence"
  quiescent() ->
    (forall s : slot_id do slots[s].state = SLOT_HELD endforall)
    & (forall b : buffer_id do buffers[b] != OWNED endforall);

-- ============================================================================
-- Scenarios that must be reached
-- ============================================================================

function completion_queued(with_target : boolean) : boolean;
begin
  for h : host_position do
    if h < host_count then
      if host_queue[h].kind = HOST_COMPLETION & !host_queue[h].complete
         & host_queue[h].target_valid = with_target then
        if !with_target | host_queue[h].written = 0 then
          return true;
        endif;
      endif;
    endif;
  endfor;
  return false;
end;

function port_holds(g : generation; data_only : boolean) : boolean;
begin
  return exists p : port_id do
           exists i : packet_index do
             port_packets[p][g][i] > 0 & (!data_only | i != 0)
           endexists
         endexists;
end;

cover "expiry marked during a match"
  entry.state = MATCHING & entry.expired;

cover "expired match completes its receive incomplete"
  completion_queued(true);

cover "unmatched expiry completes on the context"
  completion_queued(false);

cover "park full"
  entry.state = OPEN_UNMATCHED & port_holds(entry.gen, true)
  & forall s : slot_id do slots[s].state != SLOT_HELD endforall;

cover "message done ahead of a waiting acknowledgment"
  done_waits() & exists p : port_id do exists g : generation do
    exists i : packet_index do ack_out[p][g][i] endexists endexists endexists;

cover "timeout with a park in flight"
  entry.state = TIMED_OUT & entry.parks > 0;

cover "park lost in an SRAM reset"
  SRAM_LOSSES = 0 | exists s : slot_id do slots[s].state = SLOT_LOST endexists;

cover "match result with a park in flight"
  entry.state = OPEN_MATCHED & entry.parks > 0;

cover "replayed packet written"
  replay_valid & entry.state = OPEN_MATCHED;

cover "replayed packet of a timed-out message"
  replay_valid & entry.state = TIMED_OUT;

cover "straggler after timeout"
  entry.state = TIMED_OUT & port_holds(entry.gen, false);

cover "held packet after a dropped header"
  entry.state = OPEN_UNMATCHED & hold_total() > 0;

cover "overflow slot taken"
  buffers[1] = OWNED;

cover "transaction started with the host queue full"
  host_started & host_count = HOST_DEPTH;

cover "port down with a packet on the other port"
  PORT_LOSSES = 0 | exists p : port_id do
    !port_up[p] & exists q : port_id do port_total(q) > 0 endexists
  endexists;

cover "message done"
  entry.state = DONE;

-- Scenarios of the second generation, vacuous with one

cover "stale straggler meets the next generation"
  GENERATIONS = 1 | (is_open() & entry.gen = 1 & port_holds(0, false));

cover "next generation opens while a walk of the last is queued"
  GENERATIONS = 1 | (is_open() & entry.gen = 1 & (walk_count > 0 | walker_busy));

cover "next generation completes"
  GENERATIONS = 1 | (entry.state = DONE & entry.gen = 1);

-- Quiescence, with the sender finished or out of budget, is the one
-- terminal state that is not a deadlock.
rule "quiescent"
  quiescent()
==>
begin
endrule;
