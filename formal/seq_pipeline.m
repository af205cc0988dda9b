-- ----------------------------------------------------------------------------
-- seq_pipeline.m   Sequencer pipeline model, one rule per clock edge
-- ----------------------------------------------------------------------------

-- ============================================================================
-- Sizes and types
-- ============================================================================

const
  DOMAINS        : 3;
  REQUEST_STAGES : 1;
  STOP_EDGES     : 3;

  -- RELEASE outlasts the request pipe, both controller registers and the
  -- acknowledge pin register, so a late acknowledge reaches its pin in time.
  RELEASE_HOLD   : REQUEST_STAGES + 2;

  -- matrices run on all three domains, bit 3i+j set when i depends on j
  DEP_CHAIN      : 34;
  DEP_CYCLE      : 98;
  DEP_CYCLE_TAIL : 168;
  DEP_FAN_IN     : 36;
  DEP_FAN_OUT    : 192;

type
  domain_t       : 0..DOMAINS-1;
  pair_t         : enum { DRAIN_PAIR, STOP_PAIR };
  global_t       : enum { IDLE, FREEZE, FROZEN, RELEASE };
  domain_state_t : enum { RUN, DRAIN, DRAINED, STOP, STOPPED };
  stage_t        : 1..REQUEST_STAGES;
  age_t          : 0..7;
  hold_t         : 0..RELEASE_HOLD;
  phase_t        : 0..DOMAINS;

  link_t : record
    pipe     : array [stage_t] of boolean;   -- last stage is the request pin
    sampled  : boolean;                      -- controller request register
    answer   : boolean;                      -- controller acknowledge register
    pin      : boolean;                      -- acknowledge pin register
    stuck    : boolean;
    low_seen : boolean;
    forced   : boolean;
    next     : boolean;                      -- answer chosen for the next edge
  end;

-- ============================================================================
-- State
-- ============================================================================

var
  phase    : phase_t;
  state    : global_t;
  hold     : hold_t;
  enable   : array [domain_t] of boolean;
  depends  : array [domain_t] of array [domain_t] of boolean;
  closure  : array [domain_t] of array [domain_t] of boolean;
  domain   : array [domain_t] of domain_state_t;
  released : array [domain_t] of array [pair_t] of boolean;
  link     : array [domain_t] of array [pair_t] of link_t;
  expire   : array [domain_t] of boolean;
  age      : array [domain_t] of age_t;

-- ============================================================================
-- Table conditions
-- ============================================================================

function drained(j : domain_t) : boolean;
begin
  return domain[j] = DRAINED | domain[j] = STOP | domain[j] = STOPPED;
end;

function request_pin(j : domain_t; p : pair_t) : boolean;
begin
  return link[j][p].pipe[REQUEST_STAGES];
end;

function accepted(j : domain_t; p : pair_t) : boolean;
begin
  if p = DRAIN_PAIR then
    return drained(j) & !link[j][p].forced;
  end;
  return domain[j] = STOPPED & !link[j][p].forced;
end;

function drain_clear(j : domain_t) : boolean;
begin
  return released[j][DRAIN_PAIR]
       | forall i : domain_t do depends[i][j] -> drained(i) end;
end;

function stop_clear(j : domain_t) : boolean;
begin
  return released[j][STOP_PAIR]
       | forall i : domain_t do depends[i][j] -> domain[i] = STOPPED end;
end;

function can_drain(j : domain_t) : boolean;
begin
  return enable[j] & domain[j] = RUN & drain_clear(j);
end;

function can_stop(j : domain_t) : boolean;
begin
  return enable[j] & domain[j] = DRAINED & stop_clear(j);
end;

function awaiting() : boolean;
begin
  return exists j : domain_t do domain[j] = DRAIN | domain[j] = STOP end;
end;

function stuck_waves() : boolean;
begin
  return !awaiting()
       & !(exists j : domain_t do can_drain(j) | can_stop(j) end)
       & (exists j : domain_t do enable[j] & (domain[j] = RUN | domain[j] = DRAINED) end);
end;

function cycle_choice(wave : pair_t) : 0..DOMAINS;
var
  member : array [domain_t] of boolean;
  reach  : array [domain_t] of array [domain_t] of boolean;
begin
  for j : domain_t do
    member[j] := enable[j] & (wave = DRAIN_PAIR ? domain[j] = RUN : domain[j] = DRAINED);
  end;
  for i : domain_t do
    for j : domain_t do
      reach[i][j] := member[i] & member[j] & depends[i][j];
    end;
  end;
  for k : domain_t do
    for i : domain_t do
      for j : domain_t do
        reach[i][j] := reach[i][j] | (reach[i][k] & reach[k][j]);
      end;
    end;
  end;
  for j : domain_t do
    if member[j] & forall i : domain_t do reach[i][j] -> reach[j][i] end then
      return j;
    end;
  end;
  return DOMAINS;
end;

-- ============================================================================
-- Four-edge bound
-- ============================================================================

-- Domain j is ready for its stop request once its pin registers and table
-- show its own drain and the stop of every dependent. The age counts edges
-- from then until the stop request is at its pin.
function pin_drained(j : domain_t) : boolean;
begin
  return drained(j)
       | (domain[j] = DRAIN & link[j][DRAIN_PAIR].low_seen & link[j][DRAIN_PAIR].pin);
end;

function pin_stopped(j : domain_t) : boolean;
begin
  return domain[j] = STOPPED
       | (domain[j] = STOP & link[j][STOP_PAIR].low_seen & link[j][STOP_PAIR].pin);
end;

function stop_pending(j : domain_t) : boolean;
begin
  if state != FREEZE | !enable[j] then
    return false;
  end;
  if domain[j] = STOP then
    return !request_pin(j, STOP_PAIR);
  end;
  return (domain[j] = DRAIN | domain[j] = DRAINED)
       & pin_drained(j)
       & (released[j][STOP_PAIR] | forall i : domain_t do depends[i][j] -> pin_stopped(i) end);
end;

-- ============================================================================
-- Clock controllers
-- ============================================================================

-- A good controller raises its acknowledge only while its request register is
-- high and drops it at the first edge after it sees the request low. A stuck
-- acknowledge has reached its pin before it can fall. Acknowledges stick only
-- in the cases with domain 2 disabled, to keep the state space small.
function legal(j : domain_t; p : pair_t; value : boolean) : boolean;
begin
  if !enable[j] then
    return !value;
  end;
  if link[j][p].stuck then
    return value | link[j][p].pin;
  end;
  if link[j][p].answer then
    return value = link[j][p].sampled;
  end;
  if link[j][p].sampled then
    return true;
  end;
  return !value
       | (state = IDLE & !enable[DOMAINS - 1]
          & forall i : domain_t do forall q : pair_t do !link[i][q].stuck end end);
end;

function sticks(j : domain_t; p : pair_t; value : boolean) : boolean;
begin
  return value & !link[j][p].stuck & !link[j][p].answer & !link[j][p].sampled;
end;

-- ============================================================================
-- Start
-- ============================================================================

-- Every matrix of domains 0 and 1 is run, and all three domains are run on
-- the named matrices.
ruleset mask : 1..7; matrix : 0..511 do
  startstate "configure"
  begin
    assume "selected case"
      mask = 1 | mask = 3
      | (mask = 7 & (matrix = DEP_CHAIN | matrix = DEP_CYCLE | matrix = DEP_CYCLE_TAIL
                     | matrix = DEP_FAN_IN | matrix = DEP_FAN_OUT));
    for i : domain_t do
      enable[i] := ((mask >> i) & 1) = 1;
    end;
    for i : domain_t do
      for j : domain_t do
        depends[i][j] := ((matrix >> (3 * i + j)) & 1) = 1;
        assume "canonical matrix" depends[i][j] -> (enable[i] & enable[j]);
        closure[i][j] := depends[i][j];
      end;
    end;
    for k : domain_t do
      for i : domain_t do
        for j : domain_t do
          closure[i][j] := closure[i][j] | (closure[i][k] & closure[k][j]);
        end;
      end;
    end;
    phase := 0;
    state := IDLE;
    undefine hold;
    for j : domain_t do
      undefine domain[j];
      undefine released[j];
      undefine expire[j];
      undefine age[j];
      for p : pair_t do
        for s : stage_t do
          link[j][p].pipe[s] := false;
        end;
        link[j][p].sampled := false;
        link[j][p].answer := false;
        link[j][p].pin := false;
        link[j][p].stuck := false;
        undefine link[j][p].low_seen;
        undefine link[j][p].forced;
        undefine link[j][p].next;
      end;
    end;
  end;
end;

-- ============================================================================
-- Inputs of one cycle
-- ============================================================================

-- The inputs of a cycle are chosen one domain at a time before the edge.
ruleset j : domain_t; drain_next : boolean; stop_next : boolean; expire_now : boolean do
  rule "domain inputs"
    phase = j
    & legal(j, DRAIN_PAIR, drain_next)
    & legal(j, STOP_PAIR, stop_next)
    & !(sticks(j, DRAIN_PAIR, drain_next) & sticks(j, STOP_PAIR, stop_next))
    & (expire_now -> (state = FREEZE & (domain[j] = DRAIN | domain[j] = STOP)))
  ==>
  begin
    link[j][DRAIN_PAIR].next := drain_next;
    link[j][STOP_PAIR].next := stop_next;
    expire[j] := expire_now;
    phase := j + 1;
  end;
end;

-- ============================================================================
-- Clock edge
-- ============================================================================

-- The event is the trigger in IDLE, the release in FREEZE and FROZEN, and the
-- release timeout in RELEASE.
ruleset event : boolean do
  rule "clock edge"
    phase = DOMAINS
    & (event & state = RELEASE
       -> (hold = RELEASE_HOLD
           & exists j : domain_t do exists p : pair_t do enable[j] & link[j][p].pin end end))
  ==>
  var
    new_state    : global_t;
    new_hold     : hold_t;
    new_domain   : array [domain_t] of domain_state_t;
    new_released : array [domain_t] of array [pair_t] of boolean;
    new_low_seen : array [domain_t] of array [pair_t] of boolean;
    new_forced   : array [domain_t] of array [pair_t] of boolean;
    request      : array [domain_t] of array [pair_t] of boolean;
    was_pending  : array [domain_t] of boolean;
    old_pin      : array [domain_t] of array [pair_t] of boolean;
    changed      : boolean;
    wave         : pair_t;
    choice       : 0..DOMAINS;
    pair         : pair_t;
  begin

    -- previous values for the checks
    for j : domain_t do
      was_pending[j] := stop_pending(j);
      for p : pair_t do
        old_pin[j][p] := link[j][p].pin;
      end;
    end;

    -- request levels that the table gives to the pipe
    for j : domain_t do
      request[j][DRAIN_PAIR] := (state = FREEZE | state = FROZEN) & enable[j] & domain[j] != RUN;
      request[j][STOP_PAIR] := (state = FREEZE | state = FROZEN) & enable[j]
                               & (domain[j] = STOP | domain[j] = STOPPED);
    end;

    -- decision stage
    new_state := state;
    if state = RELEASE then
      new_hold := hold;
    end;
    if state = FREEZE | state = FROZEN then
      new_domain := domain;
      new_released := released;
      for j : domain_t do
        for p : pair_t do
          new_forced[j][p] := link[j][p].forced;
          if !isundefined(link[j][p].low_seen) then
            new_low_seen[j][p] := link[j][p].low_seen;
          end;
        end;
      end;
    end;
    changed := false;

    if state = IDLE then
      if event then
        new_state := FREEZE;
        for j : domain_t do
          new_domain[j] := enable[j] ? RUN : STOPPED;
          for p : pair_t do
            new_released[j][p] := false;
            new_forced[j][p] := false;
          end;
        end;
      end;

    elsif (state = FREEZE | state = FROZEN) & event then
      new_state := RELEASE;
      new_hold := 0;

    elsif state = FREEZE then
      if stuck_waves() then
        wave := (exists j : domain_t do enable[j] & domain[j] = RUN end) ? DRAIN_PAIR : STOP_PAIR;
        choice := cycle_choice(wave);
        assert "cycle rule finds no domain" choice < DOMAINS;
        new_released[choice][wave] := true;
        changed := true;
        cover "cycle rule in stop wave" wave = STOP_PAIR;
      elsif forall j : domain_t do domain[j] = STOPPED end then
        new_state := FROZEN;
        changed := true;
      else
        for j : domain_t do
          if can_drain(j) then
            new_domain[j] := DRAIN;
            new_low_seen[j][DRAIN_PAIR] := false;
            changed := true;
          elsif can_stop(j) then
            new_domain[j] := STOP;
            new_low_seen[j][STOP_PAIR] := false;
            changed := true;
          elsif domain[j] = DRAIN | domain[j] = STOP then
            pair := domain[j] = DRAIN ? DRAIN_PAIR : STOP_PAIR;

            -- an acceptance wins over a timeout that expires in the same cycle
            if link[j][pair].low_seen & link[j][pair].pin then
              new_domain[j] := pair = DRAIN_PAIR ? DRAINED : STOPPED;
              undefine new_low_seen[j][pair];
              changed := true;
              cover "stop acknowledge accepted" pair = STOP_PAIR;
            elsif expire[j] then
              new_domain[j] := pair = DRAIN_PAIR ? DRAINED : STOPPED;
              new_forced[j][pair] := true;
              undefine new_low_seen[j][pair];
              changed := true;
            else
              new_low_seen[j][pair] := link[j][pair].low_seen
                                       | (request_pin(j, pair) & !link[j][pair].pin);
            end;
          end;
        end;
      end;
      assert "sequencer idles in a freeze" changed | awaiting();

    elsif state = RELEASE then
      if hold < RELEASE_HOLD then
        new_hold := hold + 1;
      elsif forall j : domain_t do forall p : pair_t do enable[j] -> !link[j][p].pin end end then
        new_state := IDLE;
      elsif event then
        cover "release timeout" true;
        new_state := IDLE;
      end;
    end;

    -- every register takes its new value together
    state := new_state;
    if state = RELEASE then
      hold := new_hold;
    else
      undefine hold;
    end;
    if state = FREEZE | state = FROZEN then
      domain := new_domain;
      released := new_released;
    else
      undefine domain;
      undefine released;
    end;
    for j : domain_t do
      for p : pair_t do
        alias handshake : link[j][p] do
          if state = FREEZE | state = FROZEN then
            handshake.forced := new_forced[j][p];
          else
            undefine handshake.forced;
          end;
          if (state = FREEZE | state = FROZEN) & !isundefined(new_low_seen[j][p]) then
            handshake.low_seen := new_low_seen[j][p];
          else
            undefine handshake.low_seen;
          end;
          handshake.pin := handshake.answer;
          if sticks(j, p, handshake.next) then
            handshake.stuck := true;
          elsif handshake.stuck & !handshake.next then
            handshake.stuck := false;
          end;
          handshake.answer := handshake.next;
          handshake.sampled := handshake.pipe[REQUEST_STAGES];
          for s : stage_t do
            if s < REQUEST_STAGES then
              handshake.pipe[REQUEST_STAGES - s + 1] := handshake.pipe[REQUEST_STAGES - s];
            end;
          end;
          handshake.pipe[1] := request[j][p];
          undefine handshake.next;
        end;
      end;
      undefine expire[j];
    end;
    phase := 0;

    -- handshake messages at the pins
    for j : domain_t do
      for p : pair_t do
        alias handshake : link[j][p] do
          if handshake.pin & !old_pin[j][p] & !handshake.stuck & enable[j] then
            assert "acknowledge rose with no request" state = RELEASE | request_pin(j, p);
          end;
          if !handshake.pin & old_pin[j][p] & (state = FREEZE | state = FROZEN) & enable[j] then
            assert "accepted acknowledge fell before release" !accepted(j, p);
          end;
        end;
      end;
    end;

    -- edge counts for the stop bound
    for j : domain_t do
      if stop_pending(j) then
        age[j] := was_pending[j] ? (age[j] < 7 ? age[j] + 1 : 7) : 0;
      else
        if was_pending[j] & state = FREEZE then
          cover "stop request on the last allowed edge" age[j] = STOP_EDGES - 1;
        end;
        undefine age[j];
      end;
    end;

  end;
end;

-- ============================================================================
-- Properties
-- ============================================================================

-- The request must be at its pin by the third edge after the edge that
-- samples the acknowledge, four cycles after the acknowledge was launched.
invariant "stop request later than the bound"
  forall j : domain_t do stop_pending(j) -> age[j] < STOP_EDGES end;

invariant "disabled domain gets a request"
  forall j : domain_t do
    !enable[j] -> forall p : pair_t do !request_pin(j, p) end
  end;

invariant "request high in idle"
  state = IDLE -> forall j : domain_t do forall p : pair_t do !request_pin(j, p) end end;

invariant "request high after release"
  (state = RELEASE & hold >= REQUEST_STAGES)
  -> forall j : domain_t do forall p : pair_t do !request_pin(j, p) end end;

invariant "stop request without drain request"
  forall j : domain_t do request_pin(j, STOP_PAIR) -> request_pin(j, DRAIN_PAIR) end;

invariant "drain before dependents drained"
  (state = FREEZE | state = FROZEN)
  -> forall j : domain_t do forall i : domain_t do
       (depends[i][j] & request_pin(j, DRAIN_PAIR))
       -> (drained(i) | (released[j][DRAIN_PAIR] & closure[j][i]))
     end end;

invariant "stop before dependents stopped"
  (state = FREEZE | state = FROZEN)
  -> forall j : domain_t do forall i : domain_t do
       (depends[i][j] & request_pin(j, STOP_PAIR))
       -> (domain[i] = STOPPED | (released[j][STOP_PAIR] & closure[j][i]))
     end end;

invariant "stop before dependents drained"
  (state = FREEZE | state = FROZEN)
  -> forall j : domain_t do forall i : domain_t do
       (depends[i][j] & request_pin(j, STOP_PAIR)) -> drained(i)
     end end;

invariant "accepted acknowledge is no answer"
  (state = FREEZE | state = FROZEN)
  -> forall j : domain_t do forall p : pair_t do
       (enable[j] & accepted(j, p))
       -> (!link[j][p].stuck & link[j][p].answer & link[j][p].sampled)
     end end;

invariant "frozen with a domain running"
  state = FROZEN -> forall j : domain_t do domain[j] = STOPPED end;
