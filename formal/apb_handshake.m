-- ---------------------------------------------------------------------------
-- apb_handshake.m : indirect-access handshake between APB and core
-- ---------------------------------------------------------------------------

-- ===========================================================================
-- Constants
-- ===========================================================================

const
  ACCESSES    : 3;    -- access identities in circulation
  APB_RESETS  : 3;
  CORE_RESETS : 3;

  -- 0 design as specified
  -- 1 core leaves reset armed and serves a request seen during init
  -- 2 APB side keeps waiting when core_ready falls
  -- 3 APB side's synchronized core-busy resets to idle
  -- 4 APB side raises a request without checking core_ready
  -- 5 core may see a request level later than one APB cycle
  FAULT       : 0;

-- ===========================================================================
-- Types
-- ===========================================================================

type
  access_t     : 0..ACCESSES;           -- 0 holds no access
  apply_t      : 0..2;
  apb_phase_t  : enum { APB_IN_RESET, APB_RUN };
  apb_state_t  : enum { APB_IDLE, APB_WAIT, APB_RELEASE };
  core_phase_t : enum { CORE_IN_RESET, CORE_INIT, CORE_RUN };
  core_state_t : enum { CORE_IGNORE, CORE_IDLE, CORE_BUSY, CORE_ACK };

-- ===========================================================================
-- State
-- ===========================================================================

var
  -- APB domain
  apb_phase      : apb_phase_t;
  apb_state      : apb_state_t;
  apb_req        : boolean;
  apb_hold       : access_t;            -- IND_CMD and IND_WDATA
  apb_ack_sync   : boolean;
  apb_busy_sync  : boolean;
  apb_ready_sync : boolean;

  -- core domain
  core_phase     : core_phase_t;
  core_state     : core_state_t;
  core_req_sync  : boolean;
  core_sampled   : boolean;
  core_captured  : access_t;
  core_result    : access_t;            -- result holding register, no reset

  -- ghosts
  applied        : array [access_t] of apply_t;
  raised_unready : boolean;
  req_unseen     : boolean;             -- request changed, core not sampled
  ready_fell     : boolean;             -- core_ready fell, APB not sampled
  apb_resets     : 0..APB_RESETS;
  core_resets    : 0..CORE_RESETS;

-- ===========================================================================
-- Core outputs
-- ===========================================================================

function core_ack() : boolean;
begin
  return core_state = CORE_ACK;
end;

function core_busy() : boolean;
begin
  return core_state = CORE_BUSY | core_state = CORE_ACK;
end;

function core_ready() : boolean;
begin
  return core_phase = CORE_RUN;
end;

-- The core samples the request within four core cycles (4.56 ns), inside one
-- APB cycle, so the APB side never changes the request or its holding
-- registers again before the core has seen the last change.
function apb_may_change() : boolean;
begin
  return !req_unseen | core_phase = CORE_IN_RESET | FAULT = 5;
end;

function in_use(a : access_t) : boolean;
begin
  if a = apb_hold | a = core_result then
    return true;
  endif;
  if core_busy() then
    return a = core_captured;
  endif;
  return false;
end;

-- ===========================================================================
-- Start
-- ===========================================================================

startstate "both domains after power-up"
begin
  apb_phase      := APB_RUN;
  apb_state      := APB_IDLE;
  apb_req        := false;
  apb_hold       := 0;
  apb_ack_sync   := false;
  apb_busy_sync  := false;
  apb_ready_sync := true;

  core_phase     := CORE_RUN;
  core_state     := CORE_IDLE;
  core_req_sync  := false;
  core_sampled   := true;
  undefine core_captured;
  core_result    := 0;

  for a : access_t do
    applied[a] := 0;
  end;
  undefine raised_unready;
  req_unseen     := false;
  ready_fell     := false;
  apb_resets     := 0;
  core_resets    := 0;
end;

-- ===========================================================================
-- APB side
-- ===========================================================================

-- IND_CMD write
rule "APB raises a request"
  apb_phase = APB_RUN & apb_state = APB_IDLE & apb_may_change()
  & !apb_ack_sync & !apb_busy_sync & (apb_ready_sync | FAULT = 4)
==>
var fresh : access_t;
begin
  fresh := 0;
  for a : access_t do
    if a != 0 & fresh = 0 & !in_use(a) then
      fresh := a;
    endif;
  end;
  assert fresh != 0 "no free access identity";

  apb_hold       := fresh;
  applied[fresh] := 0;
  apb_req        := true;
  req_unseen     := true;
  apb_state      := APB_WAIT;
  raised_unready := !core_ready();
  cover "request raised during core reset or init" raised_unready;
end;

rule "APB samples the acknowledge"
  apb_phase = APB_RUN & apb_ack_sync != core_ack()
  & (apb_state != APB_WAIT | apb_may_change())
==>
begin
  apb_ack_sync := core_ack();

  switch apb_state
  case APB_WAIT:
    assert apb_ack_sync "acknowledge fell while the APB side waits";
    assert core_result = apb_hold "acknowledge answers another access";
    assert applied[apb_hold] = 1 "acknowledged access not applied exactly once";
    assert !raised_unready "request raised during core reset or init ended OK";
    cover "access acknowledged" true;
    apb_req    := false;
    req_unseen := true;
    apb_state  := APB_RELEASE;
    undefine raised_unready;
  case APB_RELEASE:
    assert !apb_ack_sync "acknowledge rose after the request fell";
    apb_state := APB_IDLE;
  case APB_IDLE:
    cover "acknowledge left over from before an APB reset" apb_ack_sync;
  endswitch;
end;

rule "APB samples core-busy"
  apb_phase = APB_RUN & apb_busy_sync != core_busy()
==>
begin
  apb_busy_sync := core_busy();
end;

-- Reset and init hold core_ready low for at least 256 core cycles, so the
-- APB side sees every low, however late.
rule "APB samples core_ready"
  apb_phase = APB_RUN & (ready_fell | apb_ready_sync != core_ready())
  & (apb_state != APB_WAIT | apb_may_change())
==>
begin
  if ready_fell then
    apb_ready_sync := false;
    ready_fell     := false;
  else
    apb_ready_sync := core_ready();
  endif;

  if apb_state = APB_WAIT & !apb_ready_sync & FAULT != 2 then
    cover "NOT_READY after the core accepted the access"
      core_resets > 0 & apb_hold = core_result;
    apb_req    := false;
    req_unseen := true;
    apb_state  := APB_IDLE;
    undefine raised_unready;
  endif;
end;

-- ===========================================================================
-- APB reset
-- ===========================================================================

rule "APB reset"
  apb_phase = APB_RUN & apb_resets < APB_RESETS & apb_may_change()
==>
begin
  cover "APB reset while the core works on an access" core_busy();
  apb_resets     := apb_resets + 1;
  apb_phase      := APB_IN_RESET;
  apb_state      := APB_IDLE;
  apb_req        := false;
  apb_hold       := 0;
  req_unseen     := apb_req != core_req_sync;
  apb_ack_sync   := false;
  apb_busy_sync  := FAULT != 3;
  apb_ready_sync := false;
  ready_fell     := false;
  undefine raised_unready;
end;

rule "APB reset ends"
  apb_phase = APB_IN_RESET
==>
begin
  apb_phase := APB_RUN;
end;

-- ===========================================================================
-- Core side
-- ===========================================================================

rule "core samples the request"
  core_phase != CORE_IN_RESET & (core_req_sync != apb_req | !core_sampled)
==>
var
  rose : boolean;
  fell : boolean;
begin
  rose          := apb_req & !core_req_sync;
  fell          := !apb_req & core_req_sync;
  core_req_sync := apb_req;
  core_sampled  := true;
  req_unseen    := false;

  switch core_state
  case CORE_IGNORE:
    if !core_req_sync then
      core_state := CORE_IDLE;
    endif;
  case CORE_IDLE:
    assert !fell "request fell while the core is idle";
    if rose & (core_phase = CORE_RUN | FAULT = 1) then
      -- capture operation, address and data
      assert apb_state = APB_WAIT & apb_hold != 0 "core captured no live access";
      core_captured := apb_hold;
      core_state    := CORE_BUSY;
    elsif rose then
      -- a request raised during init is never served
      core_state := CORE_IGNORE;
    endif;
  case CORE_BUSY:
    assert !rose "request raised while the core is busy";
  case CORE_ACK:
    assert !rose "request rose while the core acknowledges";
    core_state := CORE_IDLE;
    undefine core_captured;
  endswitch;
end;

-- The bank grant may take any number of cycles.
rule "core completes the access"
  core_phase = CORE_RUN & core_state = CORE_BUSY
==>
begin
  applied[core_captured] := applied[core_captured] + 1;
  assert applied[core_captured] = 1 "access applied twice";
  core_result := core_captured;

  if core_req_sync then
    core_state := CORE_ACK;
  else
    cover "access completed after its request was withdrawn" true;
    core_state := CORE_IDLE;
    undefine core_captured;
  endif;
end;

-- ===========================================================================
-- Core reset and init
-- ===========================================================================

rule "core reset"
  core_resets < CORE_RESETS
==>
begin
  cover "core reset while the APB side waits" apb_state = APB_WAIT;
  core_resets   := core_resets + 1;
  core_phase    := CORE_IN_RESET;
  core_req_sync := false;
  core_sampled  := false;
  req_unseen    := false;
  ready_fell    := true;
  undefine core_captured;

  if FAULT = 1 then
    core_state := CORE_IDLE;
  else
    core_state := CORE_IGNORE;
  endif;
end;

rule "core reset ends"
  core_phase = CORE_IN_RESET
==>
begin
  core_phase := CORE_INIT;
end;

-- Init lasts 256 core cycles (about 58 APB cycles), so by its end the core
-- has sampled the request and the APB side has seen core_ready low.
rule "init done"
  core_phase = CORE_INIT & core_sampled & !ready_fell
==>
begin
  core_phase := CORE_RUN;
end;

-- ===========================================================================
-- Properties
-- ===========================================================================

invariant "busy core has not applied its access yet"
  core_state = CORE_BUSY -> applied[core_captured] = 0;

invariant "acknowledging core applied its access once"
  core_state = CORE_ACK -> applied[core_captured] = 1;

invariant "acknowledge only for a request still high"
  core_state = CORE_ACK -> core_req_sync;

liveness "APB access ends"
  apb_state = APB_IDLE;

liveness "captured access completes"
  core_state != CORE_BUSY;
