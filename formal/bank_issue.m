-- ---------------------------------------------------------------------------
-- bank_issue.m : per-SRAM event issue over two bank ports
-- ---------------------------------------------------------------------------

-- ===========================================================================
-- Constants
-- ===========================================================================

const
  SRAMS          : 2;    -- SRAM 0 is swept in the first level, SRAM 1 next
  WORDS          : 1;    -- words of each SRAM, all read by the lane
  ENTRIES        : 2;    -- write-back buffer entries of each port
  EVENT_FREE     : 2;    -- free entries a port needs to be asked for an event
  STORE          : 2;    -- event queue words shared by the lists

  RESULT         : 5;    -- cycles from a read to its result at the port
  CONSUME        : 2;    -- cycles from a backward read to its consume
  ABSORB         : 2;    -- owner reads this close to a backward read take its count
  COUNT_MAX      : 3;
  RETURN_MAX     : 2;    -- most of a count that one response returns
  BIP_AMOUNT     : 2;

  -- traffic of the whole run, at any cycles
  EVENTS         : 3;
  BACKWARD       : 1;
  GAP            : 2;    -- cycles from the end of a sweep to the next start

  -- waiting bounds
  STALL_MAX      : 2;    -- idle open cycles of a port while its event waits
  WAIT_FRAMES    : 2;    -- sweep starts while the oldest event of an SRAM waits

  -- 0 design as specified
  -- 1 one list for both SRAMs, so events issue in arrival order
  -- 2 a list frees its queue word when it reads it, a cycle early
  -- 3 a consume merges only results that waited before its cycle
  FAULT          : 0;

-- ===========================================================================
-- Types
-- ===========================================================================

type
  sram_t    : 0..SRAMS - 1;
  word_t    : 0..WORDS - 1;
  choice_t  : 0..SRAMS * WORDS;       -- SRAMS * WORDS means none
  list_t    : 0..SRAMS;               -- SRAMS means none
  slot_t    : 0..STORE - 1;
  link_t    : 0..STORE;               -- STORE means none
  entry_i   : 0..ENTRIES - 1;
  count_t   : 0..COUNT_MAX;
  return_t  : 0..RETURN_MAX;
  ahead_t   : 0..EVENTS - 1;
  pending_t : 0..EVENTS;
  balance_t : -4..COUNT_MAX + 4;
  kind_t    : enum { KIND_NONE, KIND_CLEAR, KIND_RAISE, KIND_BIP };

  -- The parts of a state word that the model follows: one defect bit that
  -- events set or clear, one BEI count, and one bit of the lane's action.
  data_t    : record
                defect : boolean;
                count  : count_t;
                action : boolean;
              end;

  -- ahead counts the older events of the same word still outstanding
  event_t   : record
                sram  : sram_t;
                word  : word_t;
                kind  : kind_t;
                ahead : ahead_t;
              end;

  slot_rec  : record
                used  : boolean;
                event : event_t;
                next  : link_t;
              end;

  head_rec  : record
                full  : boolean;
                event : event_t;
              end;

  -- A buffer entry is taken by the read that starts a read-modify-write and
  -- holds its word. value is the result computed from the copy read.
  entry_rec : record
                used   : boolean;
                late   : boolean;    -- event read after its level began
                lane   : boolean;
                word   : word_t;
                age    : 0..RESULT;
                ready  : boolean;
                frozen : boolean;
                value  : data_t;
                ahead  : ahead_t;
              end;

  consume_rec : record
                  pending  : boolean;
                  age      : 0..CONSUME;
                  word     : word_t;
                  returned : return_t;
                  value    : data_t;
                end;

  grant_t   : enum { GRANT_NONE, GRANT_INIT, GRANT_BACKWARD, GRANT_CONSUME,
                     GRANT_SWEEP, GRANT_WRITEBACK, GRANT_EVENT };

-- ===========================================================================
-- State
-- ===========================================================================

var
  -- SRAMs and bank ports
  sram          : array [sram_t] of array [word_t] of data_t;
  entry         : array [sram_t] of array [entry_i] of entry_rec;
  consume       : array [sram_t] of consume_rec;
  init_word     : 0..WORDS;

  -- lane
  running       : boolean;
  level         : sram_t;
  next_word     : 0..WORDS;
  idle          : 0..GAP;

  -- event queue, one list per SRAM
  store         : array [slot_t] of slot_rec;
  first         : array [sram_t] of link_t;
  last          : array [sram_t] of link_t;
  head          : array [sram_t] of head_rec;
  fetch_valid   : boolean;
  fetch_list    : sram_t;
  fetch_slot    : slot_t;
  fetch_turn    : sram_t;

  -- scheduler request register
  request       : list_t;
  request_turn  : sram_t;

  -- traffic so far
  events_seen   : 0..EVENTS;
  backward_seen : 0..BACKWARD;

  -- ghosts
  pending       : array [sram_t] of array [word_t] of pending_t;
  balance       : array [sram_t] of array [word_t] of balance_t;
  defect_set    : array [sram_t] of array [word_t] of boolean;
  action_set    : array [sram_t] of array [word_t] of boolean;
  stall         : array [sram_t] of 0..STALL_MAX;
  waited        : array [sram_t] of 0..WAIT_FRAMES;

-- ===========================================================================
-- Functions
-- ===========================================================================

-- The list that takes events for an SRAM
function list_of(s : sram_t) : sram_t;
begin
  if FAULT = 1 then
    return 0;
  endif;
  return s;
end;

procedure clear_entry(var e : entry_rec);
begin
  e.used   := false;
  e.ready  := false;
  e.frozen := false;
  undefine e.lane;
  undefine e.word;
  undefine e.age;
  undefine e.value;
  undefine e.ahead;
  undefine e.late;
end;

procedure clear_consume(var c : consume_rec);
begin
  c.pending := false;
  undefine c.age;
  undefine c.word;
  undefine c.returned;
  undefine c.value;
end;

function held(s : sram_t; w : word_t) : boolean;
begin
  for i : entry_i do
    if entry[s][i].used & entry[s][i].word = w then
      return true;
    endif;
  end;
  return false;
end;

function held_by_event(s : sram_t; w : word_t) : boolean;
begin
  for i : entry_i do
    if entry[s][i].used & entry[s][i].word = w & !entry[s][i].lane then
      return true;
    endif;
  end;
  return false;
end;

function held_in_level(s : sram_t; w : word_t) : boolean;
begin
  for i : entry_i do
    if entry[s][i].used & entry[s][i].word = w & !entry[s][i].lane
       & entry[s][i].late then
      return true;
    endif;
  end;
  return false;
end;

function free_entries(s : sram_t) : 0..ENTRIES;
var n : 0..ENTRIES;
begin
  n := 0;
  for i : entry_i do
    if !entry[s][i].used then n := n + 1; endif;
  end;
  return n;
end;

function lowest_free_entry(s : sram_t) : entry_i;
begin
  for i : entry_i do
    if !entry[s][i].used then return i; endif;
  end;
  error "no free buffer entry";
end;

function writeback_waiting(s : sram_t) : boolean;
begin
  for i : entry_i do
    if entry[s][i].used & entry[s][i].ready & !entry[s][i].frozen then
      return true;
    endif;
  end;
  return false;
end;

-- A port is open to the scheduler when no write-back waits and two entries
-- are free.
function port_open(s : sram_t) : boolean;
begin
  return !writeback_waiting(s) & free_entries(s) >= EVENT_FREE;
end;

function in_window(s : sram_t; w : word_t) : boolean;
begin
  return running & level = s & next_word <= w;
end;

-- result of an entry whose read is RESULT cycles old
function arriving(e : entry_rec) : boolean;
begin
  return e.used & !e.ready & e.age = RESULT;
end;

function lane_arriving() : boolean;
begin
  for s : sram_t do
    for i : entry_i do
      if arriving(entry[s][i]) & entry[s][i].lane then
        return true;
      endif;
    end;
  end;
  return false;
end;

function lane_in_flight() : boolean;
begin
  for i : entry_i do
    if entry[level][i].used & entry[level][i].lane & !entry[level][i].ready then
      return true;
    endif;
  end;
  return false;
end;

function lowest_free_slot() : link_t;
begin
  for p : slot_t do
    if !store[p].used then return p; endif;
  end;
  return STORE;
end;

-- Word of the oldest event for SRAM s not yet granted, or WORDS when none.
-- Its list may hold events for the other SRAM ahead of it.
function waiting_word(s : sram_t) : 0..WORDS;
var l : sram_t;
    p : link_t;
begin
  l := list_of(s);
  if head[l].full & head[l].event.sram = s then
    return head[l].event.word;
  endif;
  if fetch_valid & fetch_list = l & store[fetch_slot].event.sram = s then
    return store[fetch_slot].event.word;
  endif;
  p := first[l];
  while p != STORE do
    if store[p].event.sram = s then
      return store[p].event.word;
    endif;
    p := store[p].next;
  end;
  return WORDS;
end;

-- events of a word in the queue, the head registers and the buffers
function events_held(s : sram_t; w : word_t) : 0..2 * EVENTS;
var n : 0..2 * EVENTS;
    p : link_t;
begin
  n := 0;
  for l : sram_t do
    p := first[l];
    while p != STORE do
      if store[p].event.sram = s & store[p].event.word = w then n := n + 1; endif;
      p := store[p].next;
    end;
    if head[l].full & head[l].event.sram = s & head[l].event.word = w then
      n := n + 1;
    endif;
  end;
  if fetch_valid then
    if store[fetch_slot].event.sram = s & store[fetch_slot].event.word = w then
      n := n + 1;
    endif;
  endif;
  for i : entry_i do
    if entry[s][i].used & !entry[s][i].lane & entry[s][i].word = w then
      n := n + 1;
    endif;
  end;
  return n;
end;

-- An event of the word was applied, so the younger ones move up.
procedure event_landed(s : sram_t; w : word_t);
var p : link_t;
begin
  pending[s][w] := pending[s][w] - 1;
  for l : sram_t do
    p := first[l];
    while p != STORE do
      if store[p].event.sram = s & store[p].event.word = w & store[p].event.ahead > 0 then
        store[p].event.ahead := store[p].event.ahead - 1;
      endif;
      p := store[p].next;
    end;
    if head[l].full & head[l].event.sram = s & head[l].event.word = w
       & head[l].event.ahead > 0 then
      head[l].event.ahead := head[l].event.ahead - 1;
    endif;
  end;
  if fetch_valid then
    if store[fetch_slot].event.sram = s & store[fetch_slot].event.word = w
       & store[fetch_slot].event.ahead > 0 then
      store[fetch_slot].event.ahead := store[fetch_slot].event.ahead - 1;
    endif;
  endif;
  for i : entry_i do
    if entry[s][i].used & !entry[s][i].lane & entry[s][i].word = w
       & entry[s][i].ahead > 0 then
      entry[s][i].ahead := entry[s][i].ahead - 1;
    endif;
  end;
end;

-- A write of the entry's result reached the SRAM, or a consume wrote it.
procedure apply_entry(s : sram_t; i : entry_i; value : data_t);
var w : word_t;
begin
  w := entry[s][i].word;
  sram[s][w] := value;
  if !entry[s][i].lane then
    assert entry[s][i].ahead = 0 "events of one word applied out of order";
    event_landed(s, w);
  endif;
  clear_entry(entry[s][i]);
end;

function less(count : count_t; returned : return_t) : count_t;
begin
  assert count >= returned "a count removed that the word does not hold";
  return count - returned;
end;

function settled(s : sram_t; w : word_t) : boolean;
begin
  return pending[s][w] = 0 & !held(s, w)
         & !(consume[s].pending & consume[s].word = w);
end;

-- Events that hold a word when its level begins were read before it.
procedure level_begins(s : sram_t);
begin
  for i : entry_i do
    if entry[s][i].used & !entry[s][i].lane then
      entry[s][i].late := false;
    endif;
  end;
end;

function sweep_due() : boolean;
begin
  return !running & init_word = WORDS & idle = GAP;
end;

-- ===========================================================================
-- Start
-- ===========================================================================

startstate "core reset ends"
begin
  init_word := 0;
  for s : sram_t do
    for w : word_t do
      sram[s][w].defect    := false;
      sram[s][w].count     := 0;
      sram[s][w].action    := false;
      pending[s][w]        := 0;
      balance[s][w]        := 0;
      defect_set[s][w]     := false;
      action_set[s][w]     := false;
    end;
    for i : entry_i do
      clear_entry(entry[s][i]);
    end;
    clear_consume(consume[s]);
    first[s]     := STORE;
    last[s]      := STORE;
    head[s].full := false;
    undefine head[s].event;
    undefine stall[s];
    undefine waited[s];
  end;

  running := false;
  undefine level;
  undefine next_word;
  idle    := GAP;

  for p : slot_t do
    store[p].used := false;
    undefine store[p].event;
    undefine store[p].next;
  end;
  fetch_valid  := false;
  undefine fetch_list;
  undefine fetch_slot;
  fetch_turn   := 0;
  request      := SRAMS;
  request_turn := 0;

  events_seen   := 0;
  backward_seen := 0;
end;

-- ===========================================================================
-- One clock cycle
-- ===========================================================================

ruleset backward : choice_t;
        arrival  : choice_t;
        kind     : kind_t;
        change   : boolean
do
rule "cycle"
  (backward = SRAMS * WORDS
   | (backward_seen < BACKWARD & init_word = WORDS
      & !consume[backward / WORDS].pending))
  & (arrival = SRAMS * WORDS
     | (events_seen < EVENTS & lowest_free_slot() != STORE))
  & ((arrival < SRAMS * WORDS) = (kind != KIND_NONE))
  & (!change | lane_arriving())
==>
var
  initializing : boolean;
  open         : array [sram_t] of boolean;
  granted      : array [sram_t] of grant_t;
  event_grant  : list_t;
  lane_wants   : boolean;
  lane_port    : sram_t;
  chosen       : list_t;
  candidate    : array [sram_t] of boolean;
  moved        : list_t;
  freed        : link_t;
  oldest       : 0..WORDS;
  head_before  : array [sram_t] of boolean;
  stalled      : array [sram_t] of boolean;
  blocked      : array [sram_t] of boolean;
  head_event   : event_t;
  c            : consume_rec;
  merged       : data_t;
  value        : data_t;
  copy         : data_t;
  returned     : return_t;
  sum          : 0..COUNT_MAX + BIP_AMOUNT;
  bs           : sram_t;
  bw           : word_t;
  s            : sram_t;
  w            : word_t;
  i            : entry_i;
  p            : link_t;
  found        : boolean;
  sweep_started : boolean;
begin
  -- sweep start
  sweep_started := sweep_due();
  if sweep_started then
    running   := true;
    level     := 0;
    next_word := 0;
    undefine idle;
    level_begins(0);
  endif;

  initializing := init_word < WORDS;
  lane_wants := running & next_word < WORDS;
  for t : sram_t do
    open[t]        := port_open(t);
    head_before[t] := head[t].full;
    oldest         := waiting_word(t);
    blocked[t]     := false;
    stalled[t]     := false;
    if oldest < WORDS then
      blocked[t] := held(t, oldest) | in_window(t, oldest);
      stalled[t] := !initializing & open[t] & !blocked[t];
    endif;
  end;
  cover "queue words all taken" lowest_free_slot() = STORE;
  if lane_wants then
    lane_port := level;
  else
    undefine lane_port;
  endif;
  if backward < SRAMS * WORDS then
    bs := backward / WORDS;
    bw := backward % WORDS;
  else
    undefine bs;
    undefine bw;
  endif;

  -- -------------------------------------------------------------------------
  -- Grants, one a port, in priority order
  -- -------------------------------------------------------------------------

  event_grant := SRAMS;
  for t : sram_t do
    granted[t] := GRANT_NONE;
    if initializing then
      granted[t] := GRANT_INIT;
    elsif backward < SRAMS * WORDS & bs = t then
      granted[t] := GRANT_BACKWARD;
    elsif consume[t].pending & consume[t].age = CONSUME then
      granted[t] := GRANT_CONSUME;
    elsif lane_wants & lane_port = t & !held(t, next_word) & free_entries(t) >= 1 then
      granted[t] := GRANT_SWEEP;
    elsif writeback_waiting(t) then
      granted[t] := GRANT_WRITEBACK;
    elsif request != SRAMS then
      if head[request].full then
        head_event := head[request].event;
        if head_event.sram = t & !held(t, head_event.word)
           & !in_window(t, head_event.word) then
          granted[t]  := GRANT_EVENT;
          event_grant := request;
        endif;
      endif;
    endif;
  end;

  -- rules seen to decide
  if request != SRAMS & !initializing then
    if head[request].full then
      head_event := head[request].event;
      s := head_event.sram;
      cover "event request refused for a held word" held(s, head_event.word);
      cover "event request refused in the lane window" in_window(s, head_event.word);
      cover "event request refused for a higher access"
        !held(s, head_event.word) & !in_window(s, head_event.word)
        & granted[s] != GRANT_EVENT;
    endif;
  endif;
  for t : sram_t do
    cover "event issues while an event of the other SRAM waits"
      granted[t] = GRANT_EVENT & blocked[(t + 1) % SRAMS];
    cover "event waits while its port is not open"
      head[list_of(t)].full & !open[t] & !initializing;
  end;
  if lane_wants then
    cover "lane waits on a word held by an event" held_by_event(lane_port, next_word);
    cover "lane waits for a consume" granted[lane_port] = GRANT_CONSUME;
  endif;

  -- lane stalls
  if lane_wants & granted[lane_port] != GRANT_SWEEP then
    assert !held_in_level(lane_port, next_word)
      "lane waits for an event that started after the level began";
  endif;

  -- -------------------------------------------------------------------------
  -- Consumes, and results that reach the ports
  -- -------------------------------------------------------------------------

  for t : sram_t do
    if granted[t] = GRANT_CONSUME then
      c := consume[t];
      found := false;
      for k : entry_i do
        if entry[t][k].used & entry[t][k].frozen & entry[t][k].word = c.word then
          found := true;
          i     := k;
        endif;
      end;
      if found then
        entry[t][i].frozen := false;
      endif;

      -- A result waiting in the entry, or reaching the port in this cycle,
      -- still holds the returned count, so the consume takes it out and
      -- writes the result in place of the write-back.
      if found & c.returned > 0
         & (entry[t][i].ready | (arriving(entry[t][i]) & FAULT != 3)) then
        merged := entry[t][i].value;
        if arriving(entry[t][i]) & entry[t][i].lane & change then
          merged.action := true;
          action_set[t][c.word] := true;
        endif;
        assert merged.count >= c.returned "merged count below the returned one";
        merged.count := merged.count - c.returned;
        cover "consume merged into a waiting result" entry[t][i].ready;
        cover "consume merged into a result reaching the port" !entry[t][i].ready;
        cover "consume merged into an event's result" !entry[t][i].lane;
        apply_entry(t, i, merged);
      elsif c.returned > 0 then
        value       := c.value;
        value.count := less(value.count, c.returned);
        sram[t][c.word] := value;
      endif;
      clear_consume(consume[t]);
    endif;

    for k : entry_i do
      if arriving(entry[t][k]) then
        if entry[t][k].lane then
          if change then
            entry[t][k].value.action := true;
            action_set[t][entry[t][k].word] := true;
            entry[t][k].ready := true;
            undefine entry[t][k].age;
          else
            -- no change found, so the word is free again
            clear_entry(entry[t][k]);
          endif;
        else
          entry[t][k].ready := true;
          undefine entry[t][k].age;
        endif;
      endif;
    end;
  end;

  -- -------------------------------------------------------------------------
  -- Granted accesses
  -- -------------------------------------------------------------------------

  for t : sram_t do
    switch granted[t]
    case GRANT_INIT:

    case GRANT_BACKWARD:
      copy := sram[t][bw];
      if copy.count > RETURN_MAX then
        returned := RETURN_MAX;
        cover "response leaves part of the count stored" true;
      else
        returned := copy.count;
      endif;
      balance[t][bw] := balance[t][bw] - returned;
      assert balance[t][bw] >= 0 "a count was returned twice";
      backward_seen := backward_seen + 1;

      -- Entries of the word are frozen until the consume. Reads of the two
      -- cycles before take the count out of their own results.
      for k : entry_i do
        if entry[t][k].used & entry[t][k].word = bw then
          entry[t][k].frozen := true;
          cover "backward read finds its word in an entry" true;
          if !entry[t][k].ready & entry[t][k].age <= ABSORB then
            entry[t][k].value.count := less(entry[t][k].value.count, returned);
            cover "event read before a backward read absorbs it"
              returned > 0 & !entry[t][k].lane;
            cover "lane read before a backward read absorbs it"
              returned > 0 & entry[t][k].lane;
          endif;
        endif;
      end;
      assert !consume[t].pending "consume of the port still pending";
      consume[t].pending  := true;
      consume[t].age      := 0;
      consume[t].word     := bw;
      consume[t].returned := returned;
      consume[t].value    := copy;

    case GRANT_CONSUME:

    case GRANT_SWEEP:
      i := lowest_free_entry(t);
      entry[t][i].used   := true;
      entry[t][i].lane   := true;
      undefine entry[t][i].late;
      entry[t][i].word   := next_word;
      entry[t][i].age    := 0;
      entry[t][i].ready  := false;
      entry[t][i].frozen := false;
      entry[t][i].value  := sram[t][next_word];
      if consume[t].pending & consume[t].word = next_word then
        entry[t][i].value.count := less(entry[t][i].value.count, consume[t].returned);
        cover "lane read after a backward read absorbs it" consume[t].returned > 0;
      endif;
      next_word := next_word + 1;

    case GRANT_WRITEBACK:
      found := false;
      for k : entry_i do
        if !found & entry[t][k].used & entry[t][k].ready & !entry[t][k].frozen then
          found := true;
          i     := k;
        endif;
      end;
      apply_entry(t, i, entry[t][i].value);

    case GRANT_EVENT:
      head_event := head[event_grant].event;
      w := head_event.word;
      assert free_entries(t) >= 1 "event read without a free entry";
      i := lowest_free_entry(t);
      copy  := sram[t][w];
      value := copy;
      switch head_event.kind
      case KIND_CLEAR:
        value.defect := false;
      case KIND_RAISE:
        value.defect := true;
      case KIND_BIP:
        sum := copy.count + BIP_AMOUNT;
        if sum > COUNT_MAX then
          value.count := COUNT_MAX;
          cover "event count saturates" true;
        else
          value.count := sum;
        endif;
        balance[t][w] := balance[t][w] + value.count - copy.count;
      else
        error "event of no kind";
      endswitch;
      if consume[t].pending & consume[t].word = w then
        value.count := less(value.count, consume[t].returned);
        cover "event read after a backward read absorbs it" consume[t].returned > 0;
      endif;
      entry[t][i].used   := true;
      entry[t][i].lane   := false;
      entry[t][i].word   := w;
      entry[t][i].age    := 0;
      entry[t][i].ready  := false;
      entry[t][i].frozen := false;
      entry[t][i].value  := value;
      entry[t][i].ahead  := head_event.ahead;
      entry[t][i].late   := running & level = t;
      head[event_grant].full := false;
      undefine head[event_grant].event;

    case GRANT_NONE:
    endswitch;
  end;

  if initializing then
    init_word := init_word + 1;
  endif;

  -- ages of reads and consumes in flight
  for t : sram_t do
    for k : entry_i do
      if entry[t][k].used & !entry[t][k].ready then
        entry[t][k].age := entry[t][k].age + 1;
      endif;
    end;
    if consume[t].pending then
      consume[t].age := consume[t].age + 1;
    endif;
  end;

  -- -------------------------------------------------------------------------
  -- Event queue
  -- -------------------------------------------------------------------------

  -- The event read from a list in the last cycle moves into its head
  -- register, and its word becomes free.
  moved := SRAMS;
  freed := STORE;
  if fetch_valid then
    moved := fetch_list;
    freed := fetch_slot;
    head[fetch_list].full  := true;
    head[fetch_list].event := store[fetch_slot].event;
    if FAULT != 2 | !store[fetch_slot].used then
      store[fetch_slot].used := false;
      undefine store[fetch_slot].event;
      undefine store[fetch_slot].next;
    endif;
    fetch_valid := false;
    undefine fetch_list;
    undefine fetch_slot;
  endif;

  -- One list with an empty head register reads its first word, in turn.
  chosen := SRAMS;
  for k : sram_t do
    s := (fetch_turn + k) % SRAMS;
    if chosen = SRAMS & !head_before[s] & moved != s & first[s] != STORE then
      chosen := s;
    endif;
  end;
  if chosen != SRAMS then
    fetch_valid := true;
    fetch_list  := chosen;
    fetch_slot  := first[chosen];
    first[chosen] := store[fetch_slot].next;
    if first[chosen] = STORE then
      last[chosen] := STORE;
    endif;
    if FAULT = 2 then
      store[fetch_slot].used := false;
    endif;
    fetch_turn := (chosen + 1) % SRAMS;
  endif;

  -- The scheduler asks for one head register's event in the next cycle,
  -- among those whose port was open in this one, in turn.
  for l : sram_t do
    candidate[l] := false;
    if head[l].full & event_grant != l then
      candidate[l] := open[head[l].event.sram];
    endif;
  end;
  cover "both lists ask in one cycle" forall l : sram_t do candidate[l] end;
  chosen := SRAMS;
  for k : sram_t do
    s := (request_turn + k) % SRAMS;
    if chosen = SRAMS & candidate[s] then
      chosen := s;
    endif;
  end;
  request := chosen;
  if chosen != SRAMS then
    request_turn := (chosen + 1) % SRAMS;
  endif;

  -- -------------------------------------------------------------------------
  -- Lane levels
  -- -------------------------------------------------------------------------

  if running & next_word = WORDS & !lane_in_flight() then
    if level = SRAMS - 1 then
      running := false;
      idle    := 0;
      undefine level;
      undefine next_word;
    else
      level     := level + 1;
      next_word := 0;
      level_begins(level);
    endif;
  elsif !running & idle < GAP then
    idle := idle + 1;
  endif;

  -- -------------------------------------------------------------------------
  -- Waits of the oldest event of each SRAM
  -- -------------------------------------------------------------------------

  -- A stall is a cycle in which the port is open and idle, the event's word
  -- is free and outside the window, and still no event of that SRAM issues.
  for t : sram_t do
    oldest := waiting_word(t);
    if oldest = WORDS then
      undefine stall[t];
      undefine waited[t];
    elsif granted[t] = GRANT_EVENT | isundefined(waited[t]) then
      stall[t]  := 0;
      waited[t] := 0;
    else
      if sweep_started then
        assert waited[t] < WAIT_FRAMES "event waited too long";
        waited[t] := waited[t] + 1;
      endif;
      if stalled[t] & granted[t] = GRANT_NONE then
        assert stall[t] < STALL_MAX "event for a free SRAM held back";
        stall[t] := stall[t] + 1;
      else
        stall[t] := 0;
      endif;
    endif;
  end;

  -- -------------------------------------------------------------------------
  -- Arrivals
  -- -------------------------------------------------------------------------

  if arrival < SRAMS * WORDS then
    s := arrival / WORDS;
    w := arrival % WORDS;
    p := lowest_free_slot();
    store[p].used        := true;
    store[p].event.sram  := s;
    store[p].event.word  := w;
    store[p].event.kind  := kind;
    store[p].event.ahead := pending[s][w];
    store[p].next        := STORE;
    cover "event arrives behind another of its word" pending[s][w] > 0;
    cover "event takes the queue word freed in its cycle" p = freed;
    if last[list_of(s)] = STORE then
      first[list_of(s)] := p;
    else
      store[last[list_of(s)]].next := p;
    endif;
    last[list_of(s)] := p;
    pending[s][w] := pending[s][w] + 1;
    events_seen   := events_seen + 1;
    switch kind
    case KIND_CLEAR:
      defect_set[s][w] := false;
    case KIND_RAISE:
      defect_set[s][w] := true;
    else
    endswitch;
  endif;
end;
end;

-- ===========================================================================
-- Properties
-- ===========================================================================

invariant "at most one read-modify-write in flight per word"
  forall s : sram_t do
    forall a : entry_i do
      forall b : entry_i do
        a = b | !entry[s][a].used | !entry[s][b].used
        | entry[s][a].word != entry[s][b].word
      end
    end
  end;

invariant "no event lost or applied twice"
  forall s : sram_t do
    forall w : word_t do events_held(s, w) = pending[s][w] end
  end;

invariant "a head register holds an event of its own list"
  forall l : sram_t do
    !head[l].full | list_of(head[l].event.sram) = l
  end;

invariant "an entry is frozen only while the consume of its word is pending"
  forall s : sram_t do
    forall i : entry_i do
      !entry[s][i].frozen
      | (consume[s].pending & entry[s][i].used & consume[s].word = entry[s][i].word)
    end
  end;

invariant "no count returned twice"
  forall s : sram_t do
    forall w : word_t do balance[s][w] >= 0 end
  end;

invariant "settled word holds every count not returned"
  forall s : sram_t do
    forall w : word_t do !settled(s, w) | sram[s][w].count = balance[s][w] end
  end;

invariant "settled word holds the defect of its last event"
  forall s : sram_t do
    forall w : word_t do !settled(s, w) | sram[s][w].defect = defect_set[s][w] end
  end;

invariant "settled word holds the last action of the lane"
  forall s : sram_t do
    forall w : word_t do !settled(s, w) | sram[s][w].action = action_set[s][w] end
  end;
