-- ---------------------------------------------------------------------------
-- bank_bei.m : BEI counts through the bank port pipeline, cycle by cycle
-- ---------------------------------------------------------------------------

-- ===========================================================================
-- Constants
-- ===========================================================================

const
  WORDS          : 2;    -- state words of one bank, both read by the lane
  SLOTS          : 2;    -- write-back slots
  COUNT_MAX      : 2;    -- a BEI count saturates here
  QUEUE_DEPTH    : 1;
  LOOKAHEAD      : 8;    -- lane words that events and indirect writes avoid
  SPACING        : 4;    -- cycles between backward requests for one word

  -- traffic in one frame, from one sweep start to the next
  EVENTS         : 1;
  BACKWARD       : 2;
  INDIRECT       : 1;
  GAP            : 2;    -- cycles from the end of a sweep to the next start

  -- 0 design as specified
  -- 1 a consume of a word whose result waits in a slot is not merged into it
  -- 2 reads that meet a backward read in the pipeline do not absorb its consume
  -- 3 slots that a backward read finds are not frozen until its consume
  -- 4 a consume whose cycle a backward read takes is dropped
  FAULT          : 0;

-- ===========================================================================
-- Types
-- ===========================================================================

type
  word_t    : 0..WORDS - 1;
  choice_t  : 0..WORDS;          -- WORDS means none
  slot_t    : 0..SLOTS - 1;
  count_t   : 0..COUNT_MAX;
  amount_t  : 0..2;              -- 0 defect update, else a BIP-8 count
  balance_t : -6..COUNT_MAX + 6;
  kind_t    : enum { READ_LANE, READ_EVENT, READ_BACKWARD };

  -- The part of a state word that the model follows: the BEI count of one
  -- level, and one bit that defect updates and lane changes toggle.
  data_t   : record
               count : count_t;
               field : boolean;
             end;

  -- A read in flight. Stage k holds the read granted k + 1 cycles ago: its
  -- data is decoded in stage 2, the owner computes in stage 3, and the
  -- result reaches the port in stage 4.
  read_t   : record
               valid    : boolean;
               kind     : kind_t;
               word     : word_t;
               data     : data_t;
               slot     : slot_t;     -- owners
               consumed : boolean;    -- owners
               amount   : amount_t;   -- events
               link     : boolean;    -- backward reads
               link_to  : slot_t;     -- backward reads
             end;

  slot_rec : record
               held   : boolean;
               ready  : boolean;
               frozen : boolean;
               word   : word_t;
               code   : data_t;
             end;

  event_t  : record
               word   : word_t;
               amount : amount_t;
             end;

  -- a consume whose write a backward read pushed one cycle on
  deferred_t : record
                 pending : boolean;
                 needed  : boolean;
                 late    : boolean;
                 word    : word_t;
                 link    : boolean;
                 link_to : slot_t;
                 data    : data_t;
               end;

-- ===========================================================================
-- State
-- ===========================================================================

var
  sram          : array [word_t] of data_t;
  slot          : array [slot_t] of slot_rec;
  pipe          : array [0..4] of read_t;
  deferred      : deferred_t;

  -- lane
  running       : boolean;
  next_word     : 0..WORDS;
  idle          : 0..GAP;

  -- event scheduler and indirect writer
  queue         : array [0..QUEUE_DEPTH - 1] of event_t;
  queue_count   : 0..QUEUE_DEPTH;
  indirect_pending : boolean;
  indirect_word    : word_t;

  -- traffic left in the frame and request spacing
  events_left   : 0..EVENTS;
  backward_left : 0..BACKWARD;
  indirect_left : 0..INDIRECT;
  backward_last : boolean;
  since         : array [word_t] of 1..SPACING;

  -- ghosts: counts added less dropped less returned, and the last value
  -- that an update gave the other field
  balance       : array [word_t] of balance_t;
  field_set     : array [word_t] of boolean;

-- ===========================================================================
-- Functions
-- ===========================================================================

procedure clear_read(var r : read_t);
begin
  r.valid := false;
  undefine r.kind;
  undefine r.word;
  undefine r.data;
  undefine r.slot;
  undefine r.consumed;
  undefine r.amount;
  undefine r.link;
  undefine r.link_to;
end;

procedure clear_slot(var s : slot_rec);
begin
  s.held   := false;
  s.ready  := false;
  s.frozen := false;
  undefine s.word;
  undefine s.code;
end;

procedure clear_deferred();
begin
  deferred.pending := false;
  undefine deferred.needed;
  undefine deferred.late;
  undefine deferred.word;
  undefine deferred.link;
  undefine deferred.link_to;
  undefine deferred.data;
end;

function owner(r : read_t) : boolean;
begin
  return r.valid & (r.kind = READ_LANE | r.kind = READ_EVENT);
end;

function backward_read(r : read_t) : boolean;
begin
  return r.valid & r.kind = READ_BACKWARD;
end;

function held(w : word_t) : boolean;
begin
  for s : slot_t do
    if slot[s].held & slot[s].word = w then
      return true;
    endif;
  end;
  return false;
end;

function free_slots() : 0..SLOTS;
var n : 0..SLOTS;
begin
  n := 0;
  for s : slot_t do
    if !slot[s].held then n := n + 1; endif;
  end;
  return n;
end;

function lowest_free() : slot_t;
begin
  for s : slot_t do
    if !slot[s].held then return s; endif;
  end;
  error "no free slot";
end;

function in_window(w : word_t) : boolean;
begin
  return running & w >= next_word & w < next_word + LOOKAHEAD;
end;

function ready_any() : boolean;
begin
  for s : slot_t do
    if slot[s].ready & !slot[s].frozen then return true; endif;
  end;
  return false;
end;

function lowest_ready() : slot_t;
begin
  for s : slot_t do
    if slot[s].ready & !slot[s].frozen then return s; endif;
  end;
  error "no ready slot";
end;

-- An owner or a consume that still has to write the word
function busy(w : word_t) : boolean;
begin
  if held(w) then return true; endif;
  for k : 0..4 do
    if owner(pipe[k]) & pipe[k].word = w then return true; endif;
    if k <= 2 & backward_read(pipe[k]) & pipe[k].word = w then return true; endif;
  end;
  return deferred.pending & deferred.word = w;
end;

function consume_pending() : boolean;
begin
  for k : 0..2 do
    if backward_read(pipe[k]) then return true; endif;
  end;
  return deferred.pending;
end;

function same_word(a : read_t; b : read_t) : boolean;
begin
  return a.valid & b.valid & a.word = b.word;
end;

-- Count left after a consume of `returned`, never below zero
function less(count : count_t; returned : count_t) : count_t;
begin
  if count < returned then
    return 0;
  endif;
  return count - returned;
end;

function sweep_due() : boolean;
begin
  return !running & idle = GAP;
end;

function lane_arriving() : boolean;
begin
  return pipe[4].valid & pipe[4].kind = READ_LANE;
end;

-- ===========================================================================
-- Start
-- ===========================================================================

startstate "init ends"
begin
  for w : word_t do
    sram[w].count   := 0;
    sram[w].field   := false;
    since[w]        := SPACING;
    balance[w]      := 0;
    field_set[w]    := false;
  end;
  for s : slot_t do
    clear_slot(slot[s]);
  end;
  for k : 0..4 do
    clear_read(pipe[k]);
  end;
  clear_deferred();

  running     := false;
  undefine next_word;
  idle        := GAP;

  undefine queue;
  queue_count      := 0;
  indirect_pending := false;
  undefine indirect_word;

  events_left   := EVENTS;
  backward_left := BACKWARD;
  indirect_left := INDIRECT;
  backward_last := false;
end;

-- ===========================================================================
-- One clock cycle
-- ===========================================================================

ruleset backward : choice_t;
        arrival  : choice_t;
        amount   : amount_t;
        indirect : choice_t;
        change   : boolean
do
rule "cycle"
  (backward = WORDS | (backward_left > 0 & !backward_last & since[backward] = SPACING))
  & (arrival = WORDS | (queue_count < QUEUE_DEPTH & events_left > 0))
  & (arrival < WORDS | amount = 0)
  & (indirect = WORDS | (!indirect_pending & indirect_left > 0))
  & (!change | lane_arriving())
==>
var
  start          : boolean;
  reserve        : boolean;
  lane_wants     : boolean;
  lane_ok        : boolean;
  arriving       : boolean;
  arriving_write : boolean;
  result         : data_t;
  r              : read_t;
  result_pending : boolean;
  drain_waiting  : boolean;
  room           : boolean;
  event_ok       : boolean;
  indirect_ok    : boolean;
  upper_busy     : boolean;
  drain          : boolean;
  bypass         : boolean;
  event_grant    : boolean;
  indirect_grant : boolean;
  match          : boolean;
  match_slot     : slot_t;
  consume        : read_t;
  late           : boolean;
  needed         : boolean;
  merged         : data_t;
  link_slot      : slot_t;
  granted_slot   : slot_t;
  new_read       : read_t;
  head           : event_t;
  sum            : 0..COUNT_MAX + 2;
  saturated      : count_t;
  w              : word_t;
  s              : slot_t;
begin
  -- sweep start
  start := sweep_due();
  if start then
    running       := true;
    next_word     := 0;
    events_left   := EVENTS;
    backward_left := BACKWARD;
    indirect_left := INDIRECT;
    undefine idle;
  endif;

  -- -------------------------------------------------------------------------
  -- Links between reads that meet in the pipeline
  -- -------------------------------------------------------------------------

  -- A backward read and an owner's read of one word in stages 0 and 1 or 0
  -- and 2 mark the owner: its copy still holds the counts that the backward
  -- read returns, so its result takes them out.
  if FAULT != 2 then
    if same_word(pipe[0], pipe[1]) then
      if backward_read(pipe[0]) & owner(pipe[1]) then
        pipe[1].consumed := true;
        cover "owner read one cycle before a backward read absorbs it" true;
      elsif owner(pipe[0]) & backward_read(pipe[1]) then
        pipe[0].consumed := true;
        cover "owner read one cycle after a backward read absorbs it" true;
      endif;
    endif;
    if same_word(pipe[0], pipe[2]) then
      if backward_read(pipe[0]) & owner(pipe[2]) then
        pipe[2].consumed := true;
        cover "owner read two cycles before a backward read absorbs it" true;
      elsif owner(pipe[0]) & backward_read(pipe[2]) then
        pipe[0].consumed := true;
        cover "owner read two cycles after a backward read absorbs it" true;
      endif;
    endif;
  endif;

  -- -------------------------------------------------------------------------
  -- Requests
  -- -------------------------------------------------------------------------

  -- The cycle after a backward read's data is decoded is kept for its
  -- consume, or the next one when another backward read takes it.
  reserve    := backward_read(pipe[2]) | deferred.pending;
  lane_wants := running & next_word < WORDS;
  lane_ok    := lane_wants & backward = WORDS & !reserve & free_slots() >= 1
                & !held(next_word);

  -- owner result of stage 4
  arriving       := owner(pipe[4]);
  arriving_write := false;
  undefine result;
  if arriving then
    r := pipe[4];
    result := r.data;
    if r.kind = READ_LANE then
      arriving_write := change;
      if r.consumed then
        result.count := 0;
      endif;
      if change then
        result.field := !r.data.field;
      endif;
    elsif r.amount = 0 then
      arriving_write := true;
      result.field   := !r.data.field;
      if r.consumed then
        result.count := 0;
      endif;
    else
      arriving_write := true;
      sum := r.data.count + r.amount;
      if sum > COUNT_MAX then
        saturated := COUNT_MAX;
      else
        saturated := sum;
      endif;
      if r.consumed then
        result.count := saturated - r.data.count;
      else
        result.count := saturated;
      endif;
    endif;
  endif;

  result_pending := arriving & arriving_write & !slot[pipe[4].slot].frozen;
  drain_waiting  := ready_any() | result_pending;
  room           := free_slots() = SLOTS | (free_slots() = SLOTS - 1 & arriving & !arriving_write);

  event_ok := false;
  if queue_count > 0 then
    head     := queue[0];
    event_ok := !drain_waiting & room & !held(head.word) & !in_window(head.word);
  endif;
  indirect_ok := indirect_pending & !drain_waiting & !event_ok & !held(indirect_word)
                 & !in_window(indirect_word) & !consume_pending();

  upper_busy     := backward < WORDS | reserve | lane_ok;
  drain          := !upper_busy & drain_waiting;
  bypass         := drain & !ready_any();
  event_grant    := !upper_busy & event_ok;
  indirect_grant := !upper_busy & indirect_ok;

  -- Slot that holds the word of a backward read, before this cycle's changes
  match := false;
  undefine match_slot;
  if backward < WORDS then
    for t : slot_t do
      if slot[t].held & slot[t].word = backward then
        match      := true;
        match_slot := t;
      endif;
    end;
  endif;

  -- rules seen to decide
  if lane_wants then
    cover "lane waits on a frozen slot" held(next_word) & exists t : slot_t do
      slot[t].frozen & slot[t].word = next_word end;
    cover "lane waits for a consume" reserve & backward = WORDS;
  endif;
  cover "result waits in a frozen slot" arriving & arriving_write & slot[pipe[4].slot].frozen;
  cover "indirect write waits for a consume" indirect_pending & consume_pending();

  -- The lane stalls only for a backward read, a consume or a held word. A
  -- wait for a held word is the wait at the start of a level, which the
  -- sweep budget counts apart.
  if lane_wants & !lane_ok then
    assert backward < WORDS | reserve | held(next_word) "lane stalls on a full buffer";
  endif;

  -- -------------------------------------------------------------------------
  -- Consume of the backward read in stage 2, or the one pushed on
  -- -------------------------------------------------------------------------

  -- The consume writes the word as read with the count removed, or merges
  -- into the result that waits in the slot which the read found. A slot
  -- whose result has not come yet belongs to an owner that absorbed the
  -- consume.
  if deferred.pending then
    assert backward = WORDS "two backward reads in a row took a consume cycle";
    if FAULT = 4 then
      -- the pushed consume is lost with its cycle
    elsif deferred.needed then
      sram[deferred.word] := deferred.data;
      cover "consume written one cycle late" true;
    endif;
    if deferred.link then
      link_slot := deferred.link_to;
      if deferred.late & deferred.needed & FAULT != 4 then
        clear_slot(slot[link_slot]);
      else
        slot[link_slot].frozen := false;
      endif;
    endif;
    assert !backward_read(pipe[2]) "two consumes in one cycle";
    clear_deferred();
  elsif backward_read(pipe[2]) then
    consume := pipe[2];
    needed  := consume.data.count != 0;
    late    := consume.link & slot[consume.link_to].ready & FAULT != 1;
    if late then
      merged       := slot[consume.link_to].code;
      assert merged.count >= consume.data.count "merged count below the returned one";
      merged.count := less(merged.count, consume.data.count);
      cover "consume merged into a waiting result" needed;
    else
      merged       := consume.data;
      merged.count := 0;
    endif;
    if backward < WORDS then
      deferred.pending := true;
      deferred.needed  := needed;
      deferred.late    := late;
      deferred.word    := consume.word;
      deferred.link    := consume.link;
      if consume.link then
        deferred.link_to := consume.link_to;
      endif;
      deferred.data    := merged;
    else
      if needed then
        sram[consume.word] := merged;
      endif;
      if consume.link then
        if late & needed then
          clear_slot(slot[consume.link_to]);
        else
          slot[consume.link_to].frozen := false;
        endif;
      endif;
    endif;
  endif;

  -- -------------------------------------------------------------------------
  -- Result of stage 4 and write-back slots
  -- -------------------------------------------------------------------------

  if arriving then
    s := pipe[4].slot;
    w := pipe[4].word;
    assert slot[s].held & slot[s].word = w "result for a slot not held";
    if arriving_write then
      field_set[w] := result.field;
      if pipe[4].kind = READ_EVENT & pipe[4].amount > 0 then
        balance[w] := balance[w] + pipe[4].amount - (sum - saturated);
      endif;
      slot[s].code := result;
      if bypass then
        sram[w] := result;
        clear_slot(slot[s]);
      else
        slot[s].ready := true;
      endif;
    else
      clear_slot(slot[s]);
    endif;
  endif;

  if drain & !bypass then
    s := lowest_ready();
    sram[slot[s].word] := slot[s].code;
    clear_slot(slot[s]);
  endif;

  -- -------------------------------------------------------------------------
  -- Reads granted in this cycle
  -- -------------------------------------------------------------------------

  clear_read(new_read);
  if backward < WORDS then
    new_read.valid := true;
    new_read.kind  := READ_BACKWARD;
    new_read.word  := backward;
    new_read.data  := sram[backward];
    new_read.link  := match;
    if match then
      new_read.link_to := match_slot;
      -- a slot released in this cycle is not frozen
      if slot[match_slot].held & FAULT != 3 then
        slot[match_slot].frozen := true;
      endif;
    endif;
    balance[backward] := balance[backward] - sram[backward].count;
    assert balance[backward] >= 0 "a count was returned twice";
    backward_left := backward_left - 1;
    cover "backward read finds its word in a slot" match;
  elsif lane_ok then
    granted_slot := lowest_free();
    new_read.valid    := true;
    new_read.kind     := READ_LANE;
    new_read.word     := next_word;
    new_read.data     := sram[next_word];
    new_read.slot     := granted_slot;
    new_read.consumed := false;
    slot[granted_slot].held  := true;
    slot[granted_slot].ready := false;
    slot[granted_slot].word  := next_word;
    next_word := next_word + 1;
  elsif event_grant then
    granted_slot := lowest_free();
    new_read.valid    := true;
    new_read.kind     := READ_EVENT;
    new_read.word     := head.word;
    new_read.data     := sram[head.word];
    new_read.slot     := granted_slot;
    new_read.consumed := false;
    new_read.amount   := head.amount;
    slot[granted_slot].held  := true;
    slot[granted_slot].ready := false;
    slot[granted_slot].word  := head.word;
    for i : 0..QUEUE_DEPTH - 1 do
      if i + 1 < queue_count then
        queue[i] := queue[i + 1];
      endif;
    end;
    undefine queue[queue_count - 1];
    queue_count := queue_count - 1;
  elsif indirect_grant then
    w := indirect_word;
    assert !busy(w) "indirect write while the word is in flight";
    sram[w].count  := 1;
    sram[w].field  := false;
    balance[w]     := 1;
    field_set[w]   := false;
    indirect_pending := false;
    undefine indirect_word;
  endif;

  -- pipeline, where a backward read leaves after its consume
  for k := 4 to 1 by -1 do
    pipe[k] := pipe[k - 1];
  end;
  pipe[0] := new_read;
  if backward_read(pipe[3]) then
    clear_read(pipe[3]);
  endif;

  -- sweep end
  if running & next_word = WORDS
     & !exists k : 0..4 do pipe[k].valid & pipe[k].kind = READ_LANE end then
    running := false;
    idle    := 0;
    undefine next_word;
  elsif !running & idle < GAP then
    idle := idle + 1;
  endif;

  -- request spacing
  backward_last := backward < WORDS;
  for v : word_t do
    if v = backward then
      since[v] := 1;
    elsif since[v] < SPACING then
      since[v] := since[v] + 1;
    endif;
  end;

  -- arrivals
  if arrival < WORDS then
    queue[queue_count].word   := arrival;
    queue[queue_count].amount := amount;
    queue_count := queue_count + 1;
    events_left := events_left - 1;
  endif;
  if indirect < WORDS then
    indirect_pending := true;
    indirect_word    := indirect;
    indirect_left    := indirect_left - 1;
  endif;
end;
end;

-- ===========================================================================
-- Properties
-- ===========================================================================

invariant "at most one read-modify-write in flight per word"
  forall a : slot_t do
    forall b : slot_t do
      a = b | !slot[a].held | !slot[b].held | slot[a].word != slot[b].word
    end
  end;

invariant "a slot is frozen only while the consume that froze it is pending"
  forall t : slot_t do
    !slot[t].frozen
    | exists k : 0..2 do
        backward_read(pipe[k]) & pipe[k].link & pipe[k].link_to = t
      end
    | (deferred.pending & deferred.link & deferred.link_to = t)
  end;

invariant "no count returned twice"
  forall w : word_t do balance[w] >= 0 end;

invariant "settled word holds every count not returned"
  forall w : word_t do busy(w) | sram[w].count = balance[w] end;

invariant "settled word holds the last update of the other field"
  forall w : word_t do busy(w) | sram[w].field = field_set[w] end;
