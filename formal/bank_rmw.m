-- ---------------------------------------------------------------------------
-- bank_rmw.m : bank port read-modify-write pipeline, cycle by cycle
-- ---------------------------------------------------------------------------

-- ===========================================================================
-- Constants
-- ===========================================================================

const
  WORDS             : 5;    -- bank words, all read by the lane in one level
  BUFFER_SIZE       : 4;    -- write-back buffer entries
  EVENT_FREE        : 2;    -- free entries an event read needs
  LOOKAHEAD         : 8;    -- lane words that events and indirect writes avoid
  QUEUE_DEPTH       : 2;

  -- traffic in one frame, from one sweep start to the next
  EVENTS_FRAME      : 1;
  BACKWARD_FRAME    : 1;
  INDIRECT_FRAME    : 1;
  PAUSES_SWEEP      : 1;    -- lane cycles lost to its other bank or cmd ready
  GAP               : 8;    -- cycles from the end of a sweep to the next start

  -- waiting bounds
  LANE_LOST_MAX     : 4;    -- cycles a sweep, besides backward reads
  EVENT_WAIT_MAX    : 16;   -- cycles at the head of the queue
  INDIRECT_FRAMES   : 2;    -- sweep starts while an indirect write waits

  -- 0 design as specified
  -- 1 lane reads are not entered in the in-flight table
  -- 2 write-backs outrank sweep reads
  -- 3 no lookahead window
  -- 4 buffer space counts only the entries, not the reads in flight
  -- 5 lane waits only on words held by an event
  FAULT             : 0;

-- ===========================================================================
-- Types
-- ===========================================================================

type
  word_t   : 0..WORDS - 1;
  next_t   : 0..WORDS;
  missed_t : 0..2;
  ahead_t  : 0..3;
  owed_t   : 0..3;
  holder_t : enum { HOLD_NONE, HOLD_LANE, HOLD_EVENT };

  -- A read in the pipeline. missed counts the writes that reached its word
  -- after the read, and ahead the older events of the same word.
  stage_t  : record
               valid  : boolean;
               word   : word_t;
               missed : missed_t;
               ahead  : ahead_t;
             end;

  entry_t  : record
               word   : word_t;
               source : holder_t;
               missed : missed_t;
               ahead  : ahead_t;
             end;

  event_t  : record
               word  : word_t;
               ahead : ahead_t;
             end;

-- ===========================================================================
-- State
-- ===========================================================================

var
  -- init engine
  init_word     : next_t;

  -- in-flight table
  holder        : array [word_t] of holder_t;

  -- lane
  running       : boolean;
  next_word     : next_t;
  lane_read     : stage_t;
  lane_compare  : stage_t;
  pauses        : 0..PAUSES_SWEEP;
  idle          : 0..GAP;

  -- event scheduler
  queue         : array [0..QUEUE_DEPTH - 1] of event_t;
  queue_count   : 0..QUEUE_DEPTH;
  event_read    : stage_t;
  event_update  : stage_t;

  -- write-back buffer
  buffer        : array [0..BUFFER_SIZE - 1] of entry_t;
  buffer_count  : 0..BUFFER_SIZE;

  -- indirect writer
  indirect_pending : boolean;
  indirect_word    : word_t;

  -- frame budgets
  events_seen   : 0..EVENTS_FRAME;
  backward_seen : 0..BACKWARD_FRAME;
  indirect_seen : 0..INDIRECT_FRAME;

  -- ghosts
  owed          : array [word_t] of owed_t;
  held_in_level : array [word_t] of boolean;
  lane_lost     : 0..LANE_LOST_MAX;
  event_wait    : 0..EVENT_WAIT_MAX;
  indirect_wait : 0..INDIRECT_FRAMES;

-- ===========================================================================
-- Functions
-- ===========================================================================

procedure clear_stage(var s : stage_t);
begin
  s.valid := false;
  undefine s.word;
  undefine s.missed;
  undefine s.ahead;
end;

function held(w : word_t) : boolean;
begin
  return holder[w] != HOLD_NONE;
end;

function in_window(w : word_t) : boolean;
begin
  if FAULT = 3 | !running then
    return false;
  endif;
  return w >= next_word & w < next_word + LOOKAHEAD;
end;

function reads_in_flight() : 0..4;
var n : 0..4;
begin
  n := 0;
  if lane_read.valid    then n := n + 1; endif;
  if lane_compare.valid then n := n + 1; endif;
  if event_read.valid   then n := n + 1; endif;
  if event_update.valid then n := n + 1; endif;
  return n;
end;

-- Each read in flight may still produce a write-back, so it keeps a buffer
-- entry reserved until it either enters the buffer or finds no change.
function free_entries() : -4..BUFFER_SIZE;
begin
  if FAULT = 4 then
    return BUFFER_SIZE - buffer_count;
  endif;
  return BUFFER_SIZE - buffer_count - reads_in_flight();
end;

function on_word(s : stage_t; w : word_t) : boolean;
begin
  return s.valid & s.word = w;
end;

function rmw_in_flight(w : word_t) : 0..BUFFER_SIZE + 4;
var n : 0..BUFFER_SIZE + 4;
begin
  n := 0;
  if on_word(lane_read, w)    then n := n + 1; endif;
  if on_word(lane_compare, w) then n := n + 1; endif;
  if on_word(event_read, w)   then n := n + 1; endif;
  if on_word(event_update, w) then n := n + 1; endif;
  for i : 0..BUFFER_SIZE - 1 do
    if i < buffer_count & buffer[i].word = w then n := n + 1; endif;
  end;
  return n;
end;

-- updates counted in owed[] and still on their way to the SRAM
function pending_updates(w : word_t) : 0..BUFFER_SIZE + 2;
var n : 0..BUFFER_SIZE + 2;
begin
  n := 0;
  if on_word(event_read, w)   then n := n + 1; endif;
  if on_word(event_update, w) then n := n + 1; endif;
  for i : 0..BUFFER_SIZE - 1 do
    if i < buffer_count & buffer[i].word = w then n := n + 1; endif;
  end;
  return n;
end;

function events_outstanding(w : word_t) : ahead_t;
var n : 0..QUEUE_DEPTH + BUFFER_SIZE + 2;
begin
  n := 0;
  for i : 0..QUEUE_DEPTH - 1 do
    if i < queue_count & queue[i].word = w then n := n + 1; endif;
  end;
  if on_word(event_read, w)   then n := n + 1; endif;
  if on_word(event_update, w) then n := n + 1; endif;
  for i : 0..BUFFER_SIZE - 1 do
    if i < buffer_count & buffer[i].word = w & buffer[i].source = HOLD_EVENT then
      n := n + 1;
    endif;
  end;
  assert n <= 3 "more events of one word than the model tracks";
  return n;
end;

-- A write reached the SRAM, so every other copy of the word is now stale.
procedure mark_stale(w : word_t);
begin
  if on_word(lane_read, w) & lane_read.missed < 2 then
    lane_read.missed := lane_read.missed + 1;
  endif;
  if on_word(lane_compare, w) & lane_compare.missed < 2 then
    lane_compare.missed := lane_compare.missed + 1;
  endif;
  if on_word(event_read, w) & event_read.missed < 2 then
    event_read.missed := event_read.missed + 1;
  endif;
  if on_word(event_update, w) & event_update.missed < 2 then
    event_update.missed := event_update.missed + 1;
  endif;
  for i : 0..BUFFER_SIZE - 1 do
    if i < buffer_count & buffer[i].word = w & buffer[i].missed < 2 then
      buffer[i].missed := buffer[i].missed + 1;
    endif;
  end;
end;

-- An event of the word landed, so the younger ones move up.
procedure event_landed(w : word_t);
begin
  for i : 0..QUEUE_DEPTH - 1 do
    if i < queue_count & queue[i].word = w & queue[i].ahead > 0 then
      queue[i].ahead := queue[i].ahead - 1;
    endif;
  end;
  if on_word(event_read, w) & event_read.ahead > 0 then
    event_read.ahead := event_read.ahead - 1;
  endif;
  if on_word(event_update, w) & event_update.ahead > 0 then
    event_update.ahead := event_update.ahead - 1;
  endif;
  for i : 0..BUFFER_SIZE - 1 do
    if i < buffer_count & buffer[i].word = w & buffer[i].source = HOLD_EVENT
       & buffer[i].ahead > 0 then
      buffer[i].ahead := buffer[i].ahead - 1;
    endif;
  end;
end;

procedure push_entry(s : stage_t; source : holder_t);
begin
  assert buffer_count < BUFFER_SIZE "write-back buffer overflow";
  buffer[buffer_count].word   := s.word;
  buffer[buffer_count].source := source;
  buffer[buffer_count].missed := s.missed;
  if source = HOLD_EVENT then
    buffer[buffer_count].ahead := s.ahead;
  else
    undefine buffer[buffer_count].ahead;
  endif;
  buffer_count := buffer_count + 1;
end;

function sweep_due() : boolean;
begin
  return !running & init_word = WORDS & idle = GAP;
end;

function may_pause() : boolean;
begin
  if sweep_due() then
    return PAUSES_SWEEP > 0;
  endif;
  return running & next_word < WORDS & pauses < PAUSES_SWEEP;
end;

-- ===========================================================================
-- Start
-- ===========================================================================

startstate "core reset ends"
begin
  init_word := 0;
  for w : word_t do
    holder[w]        := HOLD_NONE;
    owed[w]          := 0;
    held_in_level[w] := false;
  end;

  -- the first sweep starts in the cycle after init ends
  running := false;
  undefine next_word;
  clear_stage(lane_read);
  clear_stage(lane_compare);
  undefine pauses;
  if GAP > WORDS then
    idle := GAP - WORDS;
  else
    idle := 0;
  endif;

  undefine queue;
  queue_count := 0;
  clear_stage(event_read);
  clear_stage(event_update);

  undefine buffer;
  buffer_count := 0;

  indirect_pending := false;
  undefine indirect_word;

  events_seen   := 0;
  backward_seen := 0;
  indirect_seen := 0;

  undefine lane_lost;
  undefine event_wait;
  undefine indirect_wait;
end;

-- ===========================================================================
-- One clock cycle
-- ===========================================================================

ruleset backward : boolean;
        arrival  : 0..WORDS;
        indirect : 0..WORDS;
        pause    : boolean;
        change   : boolean
do
rule "cycle"
  (!backward | backward_seen < BACKWARD_FRAME)
  & (arrival = WORDS | (queue_count < QUEUE_DEPTH & events_seen < EVENTS_FRAME))
  & (indirect = WORDS | (!indirect_pending & indirect_seen < INDIRECT_FRAME))
  & (!pause | may_pause())
  & (!change | lane_compare.valid)
==>
var
  start        : boolean;
  initializing : boolean;
  lane_wants   : boolean;
  lane_ready   : boolean;
  event_ready  : boolean;
  write_ready  : boolean;
  ind_ready    : boolean;
  granted      : enum { GRANT_NONE, GRANT_INIT, GRANT_BACKWARD, GRANT_SWEEP,
                        GRANT_WRITEBACK, GRANT_EVENT, GRANT_INDIRECT };
  head         : event_t;
  oldest       : entry_t;
  new_lane     : stage_t;
  new_event    : stage_t;
  w            : word_t;
begin
  -- frame start
  start := sweep_due();
  if start then
    running   := true;
    next_word := 0;
    pauses    := 0;
    lane_lost := 0;
    undefine idle;
    events_seen   := 0;
    backward_seen := 0;
    indirect_seen := 0;
    if indirect_pending then
      assert indirect_wait < INDIRECT_FRAMES "indirect write waited too long";
      indirect_wait := indirect_wait + 1;
    endif;
    for v : word_t do
      held_in_level[v] := false;
    end;
  endif;
  if pause then
    pauses := pauses + 1;
  endif;

  -- requests
  initializing := init_word < WORDS;
  lane_wants   := running & next_word < WORDS & !pause;
  lane_ready   := lane_wants & free_entries() >= 1;

  -- Any holder stalls the lane, so that it never reads a word whose own
  -- write-back from the last sweep is still in the buffer.
  if lane_ready then
    if FAULT = 1 | FAULT = 5 then
      lane_ready := holder[next_word] != HOLD_EVENT;
    else
      lane_ready := !held(next_word);
    endif;
  endif;

  event_ready := false;
  if queue_count > 0 & !initializing then
    head        := queue[0];
    event_ready := !held(head.word) & !in_window(head.word)
                   & free_entries() >= EVENT_FREE;
  endif;
  write_ready := buffer_count > 0;
  ind_ready   := indirect_pending & !held(indirect_word)
                 & !in_window(indirect_word);

  -- grant, in priority order
  if initializing then
    granted := GRANT_INIT;
  elsif backward then
    granted := GRANT_BACKWARD;
  elsif FAULT = 2 & write_ready then
    granted := GRANT_WRITEBACK;
  elsif lane_ready then
    granted := GRANT_SWEEP;
  elsif write_ready then
    granted := GRANT_WRITEBACK;
  elsif event_ready then
    granted := GRANT_EVENT;
  elsif ind_ready then
    granted := GRANT_INDIRECT;
  else
    granted := GRANT_NONE;
  endif;

  -- rules seen to decide
  if lane_wants then
    cover "lane waits on a word held by an event" holder[next_word] = HOLD_EVENT;
    cover "lane waits on a full buffer" !held(next_word) & free_entries() < 1;
    cover "backward read takes a lane cycle" backward;
  endif;
  if queue_count > 0 & !initializing then
    cover "event waits on a held word" held(head.word);
    cover "event waits in the lane window" !held(head.word) & in_window(head.word);
    cover "event waits for two free entries"
      !held(head.word) & !in_window(head.word) & free_entries() < EVENT_FREE;
  endif;
  if indirect_pending then
    cover "indirect write waits on a held word" held(indirect_word);
    cover "indirect write waits in the lane window" in_window(indirect_word);
    cover "indirect write waits behind an event" granted = GRANT_EVENT;
  endif;
  cover "write-back waits behind a sweep read"
    write_ready & granted = GRANT_SWEEP;
  cover "three write-backs waiting" buffer_count = BUFFER_SIZE - 1;
  cover "lane finds no change" lane_compare.valid & !change;

  -- lane stalls
  if lane_wants & granted != GRANT_SWEEP then
    assert !(holder[next_word] = HOLD_EVENT & held_in_level[next_word])
      "lane waits for an event that started after the level began";
    if granted != GRANT_BACKWARD then
      assert lane_lost < LANE_LOST_MAX "lane lost too many cycles in one sweep";
      lane_lost := lane_lost + 1;
    endif;
  endif;

  -- lane compare stage
  if lane_compare.valid then
    w := lane_compare.word;
    if change then
      owed[w] := owed[w] + 1;
      push_entry(lane_compare, HOLD_LANE);
    elsif FAULT != 1 then
      holder[w] := HOLD_NONE;
    endif;
  endif;

  -- event update stage
  if event_update.valid then
    push_entry(event_update, HOLD_EVENT);
  endif;

  -- granted access
  clear_stage(new_lane);
  clear_stage(new_event);
  switch granted
  case GRANT_INIT:
    init_word := init_word + 1;

  case GRANT_BACKWARD:
    -- the word as stored, never blocked

  case GRANT_SWEEP:
    new_lane.valid  := true;
    new_lane.word   := next_word;
    new_lane.missed := 0;
    if FAULT != 1 then
      holder[next_word] := HOLD_LANE;
    endif;
    next_word := next_word + 1;

  case GRANT_WRITEBACK:
    oldest := buffer[0];
    w      := oldest.word;
    for i : 0..BUFFER_SIZE - 2 do
      buffer[i] := buffer[i + 1];
    end;
    undefine buffer[BUFFER_SIZE - 1];
    buffer_count := buffer_count - 1;

    assert oldest.missed = 0 "write-back of a stale copy";
    owed[w] := owed[w] - 1 + oldest.missed;
    mark_stale(w);
    if oldest.source = HOLD_EVENT then
      assert oldest.ahead = 0 "events of one word out of order";
      event_landed(w);
    endif;
    if holder[w] = oldest.source then
      holder[w]        := HOLD_NONE;
      held_in_level[w] := false;
    endif;

  case GRANT_EVENT:
    w := head.word;
    new_event.valid  := true;
    new_event.word   := w;
    new_event.missed := 0;
    new_event.ahead  := head.ahead;
    holder[w]        := HOLD_EVENT;
    held_in_level[w] := running;
    owed[w]          := owed[w] + 1;
    for i : 0..QUEUE_DEPTH - 2 do
      queue[i] := queue[i + 1];
    end;
    undefine queue[QUEUE_DEPTH - 1];
    queue_count := queue_count - 1;

  case GRANT_INDIRECT:
    w := indirect_word;
    mark_stale(w);
    indirect_pending := false;
    undefine indirect_word;

  case GRANT_NONE:
  endswitch;

  -- backward port
  if backward then
    assert initializing | granted = GRANT_BACKWARD "backward read blocked";
    backward_seen := backward_seen + 1;
  endif;

  -- pipeline registers
  lane_compare := lane_read;
  lane_read    := new_lane;
  event_update := event_read;
  event_read   := new_event;

  -- sweep end
  if running & next_word = WORDS & !lane_read.valid & !lane_compare.valid then
    running := false;
    idle    := 0;
    undefine next_word;
    undefine pauses;
    undefine lane_lost;
  elsif !running & idle < GAP then
    idle := idle + 1;
  endif;

  -- waiting times
  if queue_count = 0 then
    undefine event_wait;
  elsif granted = GRANT_EVENT then
    event_wait := 0;
  else
    assert event_wait < EVENT_WAIT_MAX "event waited too long";
    event_wait := event_wait + 1;
  endif;
  if granted = GRANT_INDIRECT then
    undefine indirect_wait;
  endif;

  -- arrivals
  if arrival < WORDS then
    queue[queue_count].word  := arrival;
    queue[queue_count].ahead := events_outstanding(arrival);
    cover "event arrives behind another of its word" queue[queue_count].ahead > 0;
    if queue_count = 0 then
      event_wait := 0;
    endif;
    queue_count := queue_count + 1;
    events_seen := events_seen + 1;
  endif;
  if indirect < WORDS then
    indirect_pending := true;
    indirect_word    := indirect;
    indirect_wait    := 0;
    indirect_seen    := indirect_seen + 1;
  endif;
end;
end;

-- ===========================================================================
-- Properties
-- ===========================================================================

invariant "at most one read-modify-write in flight per word"
  forall w : word_t do rmw_in_flight(w) <= 1 end;

invariant "no update lost or applied twice"
  forall w : word_t do owed[w] = pending_updates(w) end;
