-- Merge links and two chained nodes, cycle by cycle

const
  -- planted fault, 0 for none (see run.sh)
  FAULT: 0;

  -- time: each source stamps its records a fixed pipeline depth before it
  -- offers them, and source 0 can also hold back a record that it has stamped
  LATENCY_0: 0;
  LATENCY_1: 1;
  LATENCY_2: 2;
  LAG_0: LATENCY_0 + 1;
  LAG_1: LATENCY_1 + 1;
  LAG_2: LATENCY_2 + 1;
  LAG_CHAIN: (LAG_0 > LAG_1 ? LAG_0 : LAG_1) + 3;
  PROMISE: (LAG_CHAIN > LAG_2 ? LAG_CHAIN : LAG_2) + 1;
  OLD: PROMISE + 1;
  AGE_TOP: OLD + 20;

  -- sizes
  QUEUE: 1;
  SKID: 2;
  POPULATION_MAX: 3;
  WAIT_MAX: 5;
  HOLD_MAX: 2;
  WARM: 6;

  -- startup modes
  NORMAL: 0;
  ALL_FULL: 1;
  CHAIN_FULL: 2;
  LANE_FULL: 3;

  -- links: the first node's inputs, the chain, the second node's lane input
  LINK_0: 0;
  LINK_1: 1;
  LINK_CHAIN: 2;
  LINK_2: 3;

type
  age_t: 0..AGE_TOP;
  source_t: 0..2;
  link_t: 0..3;
  mode_t: 0..3;
  ages_t: array [age_t] of age_t;
  sources_ages_t: array [source_t] of age_t;

  -- a stamp is held as its age, the count less the stamp
  record_t: record
    age: age_t;
    source: source_t;
    parity: boolean;
  end;

var
  mode: mode_t;
  warm: 0..WARM;
  waiting: 0..WAIT_MAX;
  holding: 0..HOLD_MAX;

  -- sources: queue, and the stamp of a record that source 0 holds back
  queue: array [source_t] of array [0..QUEUE-1] of record_t;
  queued: array [source_t] of 0..QUEUE;
  pending: boolean;
  event: age_t;

  -- senders: a source's output register, or the first node's on the chain
  send_valid: array [link_t] of boolean;
  send_data: array [link_t] of record_t;
  send_idle: array [link_t] of boolean;

  -- receivers: skid buffer, ready flop, idle flop, horizon register
  skid: array [link_t] of array [0..SKID-1] of record_t;
  held: array [link_t] of 0..SKID;
  ready: array [link_t] of boolean;
  late_ready: array [link_t] of boolean;
  view_idle: array [link_t] of boolean;
  horizon: array [link_t] of age_t;
  retired: boolean;

  -- the first node's least candidate and bound registers, and the live flop
  -- at the chain input
  stage_age: age_t;
  stage_live: boolean;
  bound_age: age_t;
  bound_live: boolean;
  chain_live: boolean;
  stale_age: age_t;

  -- the second node's output register
  out_valid: boolean;
  out_data: record_t;

  -- checker
  next_parity: array [source_t] of boolean;
  expect_parity: array [source_t] of boolean;
  have_last: boolean;
  last_age: age_t;
  last_source: source_t;
  have_promise: boolean;
  promise: age_t;

function source_link(s: source_t): link_t;
begin
  return s = 2 ? LINK_2 : s;
end;

function latency(s: source_t): age_t;
begin
  if s = 0 then
    return LATENCY_0;
  elsif s = 1 then
    return LATENCY_1;
  end;
  return LATENCY_2;
end;

function lag(l: link_t): age_t;
begin
  if l = LINK_0 then
    return LAG_0;
  elsif l = LINK_1 then
    return LAG_1;
  elsif l = LINK_CHAIN then
    return LAG_CHAIN;
  end;
  return FAULT = 3 ? LAG_2 - 1 : LAG_2;
end;

-- the chain input takes its horizon from the first node's bound
function chained(l: link_t): boolean;
begin
  return l = LINK_CHAIN & FAULT != 14;
end;

function partner(l: link_t): link_t;
begin
  if l = LINK_0 then
    return LINK_1;
  elsif l = LINK_1 then
    return LINK_0;
  elsif l = LINK_CHAIN then
    return LINK_2;
  end;
  return LINK_CHAIN;
end;

-- input 0 of its node, first in the tie order
function leading(l: link_t): boolean;
begin
  return l = LINK_0 | l = LINK_CHAIN;
end;

function live(l: link_t): boolean;
begin
  if l = LINK_0 then
    return !retired;
  elsif chained(l) then
    return chain_live;
  end;
  return true;
end;

-- a ahead of b, equal stamps go to the first input
function before(a: age_t; b: age_t; first: boolean): boolean;
begin
  return a > b | (a = b & first);
end;

function eligible(l: link_t): boolean;
var other: link_t;
begin
  other := partner(l);
  if held[l] = 0 then
    return false;
  end;
  if held[other] > 0 then
    return before(skid[l][0].age, skid[other][0].age, leading(l));
  end;
  if FAULT = 7 & !view_idle[other] then
    return false;
  end;
  if !live(other) then
    return false;
  end;
  return before(skid[l][0].age, horizon[other], leading(l));
end;

-- ready as the sender sees it
function sender_ready(l: link_t): boolean;
begin
  return FAULT = 2 ? late_ready[l] : ready[l];
end;

-- Least candidate of the first node: each input's head, or the horizon of
-- an empty input. Live while every empty input's horizon is live.
procedure first_bound(var least: age_t; var alive: boolean);
var found: boolean;
    candidate: age_t;
    use: boolean;
begin
  found := false;
  alive := true;
  least := 0;
  for l := LINK_0 to LINK_1 do
    use := true;
    undefine candidate;
    if held[l] > 0 then
      candidate := skid[l][0].age;
    elsif !live(l) then
      alive := false;
      use := false;
    else
      candidate := horizon[l];
    end;
    if use then
      if !found | candidate > least then
        least := candidate;
      end;
      found := true;
    end;
  end;
  if FAULT = 12 then
    alive := true;
  end;
end;

function population(): 0..15;
var n: 0..15;
begin
  n := pending ? 1 : 0;
  for s: source_t do
    n := n + queued[s];
  end;
  for l: link_t do
    n := n + held[l] + (send_valid[l] ? 1 : 0);
  end;
  return n + (out_valid ? 1 : 0);
end;

-- a ahead of b in the merged stream
function ahead(a: age_t; a_source: source_t; b: age_t; b_source: source_t): boolean;
begin
  return a > b | (a = b & a_source < b_source);
end;

procedure consider(r: record_t; var found: boolean; var first: record_t);
begin
  if !found | ahead(r.age, r.source, first.age, first.source) then
    first := r;
  end;
  found := true;
end;

-- The first record in the model is due when every other source whose input
-- is empty shows a horizon there that lets it pass. The horizons stand for
-- every record that has not reached its node, so no bound can do better.
-- Also tells whether the due record is a head at the second node.
procedure due(var is_due: boolean; var at_second: boolean);
var found: boolean;
    first: record_t;
    l: link_t;
begin
  is_due := false;
  at_second := false;
  found := false;
  undefine first;
  for s: source_t do
    for i := 0 to QUEUE - 1 do
      if i < queued[s] then consider(queue[s][i], found, first); end;
    end;
  end;
  for k: link_t do
    if send_valid[k] then consider(send_data[k], found, first); end;
    for i := 0 to SKID - 1 do
      if i < held[k] then consider(skid[k][i], found, first); end;
    end;
  end;
  if out_valid then
    consider(out_data, found, first);
  end;
  if !found then
    return;
  end;
  for s: source_t do
    if held[source_link(s)] = 0 & s != first.source then
      l := source_link(s);
      if !live(l) then
        return;
      end;
      if !before(first.age, horizon[l], first.source < s) then
        return;
      end;
    end;
  end;
  is_due := true;
  for k := LINK_CHAIN to LINK_2 do
    if held[k] > 0 then
      if skid[k][0].age = first.age & skid[k][0].source = first.source then
        at_second := true;
      end;
    end;
  end;
end;

-- stored ages against x: 1 if one equals x, plus 2 if one is above x
function age_test(x: age_t): 0..3;
var equal: boolean;
    above: boolean;
begin
  equal := false;
  above := false;
  for s: source_t do
    for i := 0 to QUEUE - 1 do
      if i < queued[s] then
        equal := equal | queue[s][i].age = x;
        above := above | queue[s][i].age > x;
      end;
    end;
  end;
  if pending then
    equal := equal | event = x;
    above := above | event > x;
  end;
  for l: link_t do
    if send_valid[l] then
      equal := equal | send_data[l].age = x;
      above := above | send_data[l].age > x;
    end;
    for i := 0 to SKID - 1 do
      if i < held[l] then
        equal := equal | skid[l][i].age = x;
        above := above | skid[l][i].age > x;
      end;
    end;
  end;
  if out_valid then
    equal := equal | out_data.age = x;
    above := above | out_data.age > x;
  end;
  return (equal ? 1 : 0) + (above ? 2 : 0);
end;

-- age after one more cycle, or renumbered by a table
procedure step(var age: age_t; grow: boolean; var table: ages_t);
begin
  if grow then
    age := age + 1;
  else
    age := table[age];
  end;
end;

-- add one to every age, or renumber them
procedure shift_ages(grow: boolean; var table: ages_t);
begin
  for s: source_t do
    for i := 0 to QUEUE - 1 do
      if i < queued[s] then step(queue[s][i].age, grow, table); end;
    end;
  end;
  if pending then
    step(event, grow, table);
  end;
  for l: link_t do
    if send_valid[l] then step(send_data[l].age, grow, table); end;
    for i := 0 to SKID - 1 do
      if i < held[l] then step(skid[l][i].age, grow, table); end;
    end;
    if !isundefined(horizon[l]) then
      step(horizon[l], grow, table);
    end;
  end;
  if out_valid then
    step(out_data.age, grow, table);
  end;
  if !isundefined(stage_age) then
    step(stage_age, grow, table);
  end;
  step(bound_age, grow, table);
  if FAULT = 16 then
    step(stale_age, grow, table);
  end;
  if have_last then
    step(last_age, grow, table);
  end;
  if have_promise then
    step(promise, grow, table);
  end;
end;

-- Mark the ages in use with 1, then number those from OLD on densely
procedure renumber(var used: ages_t);
var n: age_t;
begin
  for a: age_t do used[a] := 0; end;
  for s: source_t do
    for i := 0 to QUEUE - 1 do
      if i < queued[s] then used[queue[s][i].age] := 1; end;
    end;
  end;
  if pending then
    used[event] := 1;
  end;
  for l: link_t do
    if send_valid[l] then used[send_data[l].age] := 1; end;
    for i := 0 to SKID - 1 do
      if i < held[l] then used[skid[l][i].age] := 1; end;
    end;
    if !isundefined(horizon[l]) then
      used[horizon[l]] := 1;
    end;
  end;
  if out_valid then
    used[out_data.age] := 1;
  end;
  if !isundefined(stage_age) then
    used[stage_age] := 1;
  end;
  used[bound_age] := 1;
  if FAULT = 16 then
    used[stale_age] := 1;
  end;
  if have_last then
    used[last_age] := 1;
  end;
  if have_promise then
    used[promise] := 1;
  end;
  n := OLD;
  for a: age_t do
    if a < OLD then
      used[a] := a;
    elsif used[a] = 1 then
      used[a] := n;
      n := n + 1;
    end;
  end;
end;

-- Age of the oldest record of each source that is stored or can still be
-- made. A record in the second node's output register counts, because the
-- full rate runs stamp new records from it.
procedure keep_oldest(var oldest: sources_ages_t; var r: record_t);
begin
  if r.age > oldest[r.source] then
    oldest[r.source] := r.age;
  end;
end;

procedure source_oldest(var oldest: sources_ages_t);
begin
  for s: source_t do
    oldest[s] := latency(s);
    for i := 0 to QUEUE - 1 do
      if i < queued[s] then keep_oldest(oldest, queue[s][i]); end;
    end;
  end;
  if pending then
    if event > oldest[0] then oldest[0] := event; end;
  end;
  for l: link_t do
    if send_valid[l] then keep_oldest(oldest, send_data[l]); end;
    for i := 0 to SKID - 1 do
      if i < held[l] then keep_oldest(oldest, skid[l][i]); end;
    end;
  end;
  if out_valid then
    keep_oldest(oldest, out_data);
  end;
end;

function larger(a: age_t; b: age_t): age_t;
begin
  return a > b ? a : b;
end;

-- Renumber the ages from OLD on densely, because there only their order
-- matters, and drop the checker's stamps once no stored record can fail
-- against them. A horizon that is older than every record that it can still
-- be compared with, stored or still to be made, is moved above every stored
-- record. The first node's horizons are compared with the other sources
-- through the bound, and both bound registers and the chain horizon with
-- source 2 alone.
procedure compress();
var top: age_t;
    oldest: sources_ages_t;
    used: ages_t;
begin
  source_oldest(oldest);
  top := larger(OLD, larger(oldest[0], larger(oldest[1], oldest[2])));
  if !retired then
    if horizon[LINK_0] > larger(oldest[1], oldest[2]) then horizon[LINK_0] := top + 1; end;
  end;
  if horizon[LINK_1] > larger(oldest[0], oldest[2]) then horizon[LINK_1] := top + 1; end;
  if !isundefined(horizon[LINK_CHAIN]) then
    if horizon[LINK_CHAIN] > oldest[2] then horizon[LINK_CHAIN] := top + 1; end;
  end;
  if !isundefined(stage_age) then
    if stage_age > oldest[2] then stage_age := top + 1; end;
  end;
  if bound_age > oldest[2] then bound_age := top + 1; end;
  if FAULT = 16 then
    if stale_age > oldest[2] then stale_age := top + 1; end;
  end;
  if horizon[LINK_2] > larger(oldest[0], oldest[1]) then horizon[LINK_2] := top + 1; end;

  renumber(used);
  shift_ages(false, used);
  if have_last then
    if age_test(last_age) = 0 then
      have_last := false;
      undefine last_age;
      undefine last_source;
    end;
  end;
  if have_promise then
    if age_test(promise) < 2 then
      have_promise := false;
      undefine promise;
    end;
  end;
end;

procedure check(r: record_t);
begin
  if have_last then
    if r.age > last_age then
      error "records out of timestamp order";
    end;
    if r.age = last_age & r.source < last_source then
      error "equal stamps out of tie order";
    end;
  end;
  have_last := true;
  last_age := r.age;
  last_source := r.source;

  if r.parity != expect_parity[r.source] then
    error "record lost, repeated or reordered on its way";
  end;
  expect_parity[r.source] := !expect_parity[r.source];
end;

-- Start from a long idle spell: every horizon at its idle value, and the
-- bound and chain horizon live at the value that the idle inputs give.
procedure reset(m: mode_t);
begin
  mode := m;
  if m = NORMAL then undefine warm; else warm := 0; end;
  waiting := 0;
  holding := 0;
  undefine queue;
  pending := false;
  undefine event;
  undefine send_data;
  undefine skid;
  undefine late_ready;
  for s: source_t do
    queued[s] := 0;
    next_parity[s] := false;
    expect_parity[s] := false;
  end;
  for l: link_t do
    send_valid[l] := false;
    send_idle[l] := true;
    held[l] := 0;
    ready[l] := true;
    if FAULT = 2 then
      late_ready[l] := true;
    end;
    view_idle[l] := true;
    horizon[l] := lag(l);
  end;
  retired := false;
  stage_age := LAG_CHAIN - 2;
  stage_live := true;
  bound_age := LAG_CHAIN - 1;
  bound_live := true;
  chain_live := true;
  if FAULT = 16 then
    stale_age := LAG_CHAIN - 1;
  else
    undefine stale_age;
  end;
  if FAULT != 14 then
    horizon[LINK_CHAIN] := LAG_CHAIN;
  end;
  out_valid := false;
  undefine out_data;
  have_last := false;
  undefine last_age;
  undefine last_source;
  have_promise := true;
  promise := PROMISE;
end;

ruleset m: mode_t do
  startstate "reset"
  begin
    reset(m);
  end;
end;

-- Youngest stamp of source s anywhere in the model, or AGE_TOP if it has none
function youngest(s: source_t): age_t;
var y: age_t;
begin
  y := AGE_TOP;
  for i := 0 to QUEUE - 1 do
    if i < queued[s] then
      if queue[s][i].age < y then y := queue[s][i].age; end;
    end;
  end;
  for l: link_t do
    if send_valid[l] then
      if send_data[l].source = s & send_data[l].age < y then y := send_data[l].age; end;
    end;
    for i := 0 to SKID - 1 do
      if i < held[l] then
        if skid[l][i].source = s & skid[l][i].age < y then y := skid[l][i].age; end;
      end;
    end;
  end;
  if out_valid then
    if out_data.source = s & out_data.age < y then y := out_data.age; end;
  end;
  return y;
end;

-- Stamp a new record at the source's pipeline depth, except in the full
-- rate runs, where the source drains a backlog and stamps follow on from
-- the last one without gaps.
function offered_age(s: source_t): age_t;
var y: age_t;
begin
  y := youngest(s);
  if mode = NORMAL | y = AGE_TOP | y <= latency(s) + 1 then
    return latency(s);
  end;
  return y - 1;
end;

function active(s: source_t): boolean;
begin
  if mode = CHAIN_FULL then
    return s = 1;
  elsif mode = LANE_FULL then
    return s = 2;
  end;
  return true;
end;

-- Offers: 0 none, 1 a record (source 0 writes its held-back record if it
-- has one), 2 a record held back at source 0, which it stamps while it holds
-- no other, 3 a record of source 0 with the stamp of the latest one that its
-- sender still holds, as an AUX loss record and the record after it have.
-- In the full rate runs the sink is always ready and an active source
-- offers exactly when its queue has room. Otherwise no new record is offered
-- while the model holds POPULATION_MAX records.
function offer_allowed(s: source_t; offer: 0..3; sink_ready: boolean; crowded: boolean): boolean;
var room: boolean;
begin
  room := queued[s] < QUEUE
          | (queued[s] > 0 & (sender_ready(source_link(s)) | !send_valid[source_link(s)]));
  if offer = 2 then
    return s = 0 & mode = NORMAL & !pending & queued[0] = 0 & !send_valid[LINK_0]
           & held[LINK_0] = 0 & !crowded;
  end;
  if offer = 3 then
    return s = 0 & mode = NORMAL & room & (queued[0] > 0 | send_valid[LINK_0]) & !crowded;
  end;
  if mode = NORMAL then
    return offer = 0 | (room & (pending & s = 0 | !crowded));
  end;
  if !sink_ready then
    return false;
  end;
  if !active(s) then
    return offer = 0;
  end;
  return (offer = 0) != room;
end;

-- A horizon retires after 2^38 cycles without a load. The model keeps no
-- time, so the horizon of source 0 may retire in any cycle in which the
-- source holds back a record and its input is empty and does not load. It
-- then compares later than every stamp, as it does past the modulo range.
function can_retire(): boolean;
begin
  return mode = NORMAL & pending & !retired & held[LINK_0] = 0 & !view_idle[LINK_0]
         & !send_idle[LINK_0] & !(send_valid[LINK_0] & sender_ready(LINK_0));
end;

function cycle_allowed(offer_0: 0..3; offer_1: 0..1; offer_2: 0..1; sink_ready: boolean;
                       retire: 0..1): boolean;
var crowded: boolean;
begin
  if retire = 1 & !can_retire() then
    return false;
  end;
  crowded := population() >= POPULATION_MAX;
  return offer_allowed(0, offer_0, sink_ready, crowded)
         & offer_allowed(1, offer_1, sink_ready, crowded)
         & offer_allowed(2, offer_2, sink_ready, crowded);
end;

ruleset offer_0: 0..3; offer_1: 0..1; offer_2: 0..1; sink: 0..1; retire: 0..1 do
  rule "cycle"
    cycle_allowed(offer_0, offer_1, offer_2, sink = 1, retire)
  ==>
  var take_out: boolean;
      load_first: boolean;
      load_second: boolean;
      selected_first: boolean;
      selected_second: boolean;
      choice_first: link_t;
      choice_second: link_t;
      moved: array [link_t] of boolean;
      load: array [link_t] of boolean;
      load_horizon: array [link_t] of boolean;
      renew: array [link_t] of boolean;
      renew_age: array [link_t] of age_t;
      was_released: array [link_t] of boolean;
      first_idle: boolean;
      second_idle: boolean;
      out_idle: boolean;
      was_due: boolean;
      due_here: boolean;
      least: age_t;
      alive: boolean;
      old_stage: age_t;
      old_stage_live: boolean;
      old_bound: age_t;
      old_live: boolean;
      chain_sent: boolean;
      chain_sent_age: age_t;
      chain_record: record_t;
      offer: 0..3;
      repeat: age_t;
      r: record_t;
      used: ages_t;
  begin
    -- decide from the current flops
    if offer_0 = 3 then
      repeat := queued[0] > 0 ? queue[0][queued[0] - 1].age : send_data[LINK_0].age;
    else
      undefine repeat;
    end;
    for l: link_t do
      was_released[l] := eligible(l);
    end;
    due(was_due, due_here);
    first_bound(least, alive);
    chain_sent := send_valid[LINK_CHAIN];
    if chain_sent then
      chain_sent_age := send_data[LINK_CHAIN].age;
    elsif FAULT = 16 then
      chain_sent_age := stale_age;
    else
      undefine chain_sent_age;
    end;
    take_out := out_valid & sink = 1;
    load_second := !out_valid | sink = 1;
    load_first := !send_valid[LINK_CHAIN] | sender_ready(LINK_CHAIN);
    selected_first := false;
    selected_second := false;
    undefine choice_first;
    undefine choice_second;
    if load_first then
      if eligible(LINK_0) then
        selected_first := true;
        choice_first := LINK_0;
      elsif eligible(LINK_1) then
        selected_first := true;
        choice_first := LINK_1;
      end;
    end;
    if load_second then
      if eligible(LINK_CHAIN) then
        selected_second := true;
        choice_second := LINK_CHAIN;
      elsif eligible(LINK_2) then
        selected_second := true;
        choice_second := LINK_2;
      end;
    end;
    for l: link_t do
      moved[l] := send_valid[l] & sender_ready(l);
      load[l] := sender_ready(l) | !send_valid[l];
    end;
    first_idle := held[LINK_0] = 0 & view_idle[LINK_0] & held[LINK_1] = 0 & view_idle[LINK_1];
    second_idle := held[LINK_CHAIN] = 0 & view_idle[LINK_CHAIN] & held[LINK_2] = 0 & view_idle[LINK_2];

    -- sink
    if take_out then
      if have_promise then
        if out_data.age > promise then
          error "record older than the bound of the node's idle flag";
        end;
      end;
      check(out_data);
    end;
    -- progress while a record is due, paused while a horizon is retired
    if sink = 1 & !take_out & was_due & !retired & bound_live & chain_live then
      if waiting = WAIT_MAX then
        error "stream stuck with a record due";
      end;
      waiting := waiting + 1;
    else
      waiting := 0;
    end;
    if due_here & selected_second & held[LINK_CHAIN] = 0 then
      cover "due head of source 2 selected on the chain horizon" choice_second = LINK_2;
    end;
    if due_here & load_second & !selected_second & !retired & bound_live & chain_live then
      if holding = HOLD_MAX then
        error "due head held at the second node";
      end;
      holding := holding + 1;
    else
      holding := 0;
    end;
    if mode != NORMAL then
      if warm = WARM & !take_out then
        error "stream below one record per cycle";
      end;
      if warm < WARM then warm := warm + 1; end;
    end;

    -- second node's output register
    if load_second then
      if selected_second then
        out_data := skid[choice_second][0];
        out_valid := true;
      else
        out_valid := false;
        undefine out_data;
      end;
    end;
    if FAULT = 4 then
      out_idle := second_idle & !selected_second;
    else
      out_idle := second_idle & !selected_second & !out_valid;
    end;

    -- first node's selection, loaded into the chain sender below
    undefine chain_record;
    if selected_first then
      chain_record := skid[choice_first][0];
    end;

    -- pop the selected heads
    for l: link_t do
      if (selected_first & choice_first = l) | (selected_second & choice_second = l) then
        for i := 0 to SKID - 1 do
          if i + 1 < SKID then skid[l][i] := skid[l][i + 1]; end;
        end;
        undefine skid[l][SKID - 1];
        held[l] := held[l] - 1;
      end;
    end;

    -- receivers
    for l: link_t do
      load_horizon[l] := !chained(l) & (FAULT = 6 ? view_idle[l] : send_idle[l]);
      renew[l] := !chained(l) & moved[l];
      undefine renew_age[l];
      if moved[l] then
        if held[l] = SKID then
          error "record into a full skid buffer";
        end;
        if live(l) & send_data[l].age > horizon[l] then
          error "record earlier than the horizon of its input";
        end;
        skid[l][held[l]] := send_data[l];
        held[l] := held[l] + 1;
        renew_age[l] := send_data[l].age;
      end;
      if FAULT = 2 then
        late_ready[l] := ready[l];
      end;
      ready[l] := held[l] <= (FAULT = 1 ? 0 : 1);
      view_idle[l] := send_idle[l];
    end;

    -- first node's output register, the sender of the chain
    if load_first then
      if selected_first then
        send_data[LINK_CHAIN] := chain_record;
        send_valid[LINK_CHAIN] := true;
      else
        send_valid[LINK_CHAIN] := false;
        undefine send_data[LINK_CHAIN];
      end;
    end;
    if FAULT = 4 then
      send_idle[LINK_CHAIN] := first_idle & !selected_first;
    else
      send_idle[LINK_CHAIN] := first_idle & !selected_first & !send_valid[LINK_CHAIN];
    end;

    -- source senders and sources
    for s: source_t do
      if load[source_link(s)] then
        if queued[s] > 0 then
          send_data[source_link(s)] := queue[s][0];
          send_valid[source_link(s)] := true;
          for i := 0 to QUEUE - 1 do
            if i + 1 < QUEUE then queue[s][i] := queue[s][i + 1]; end;
          end;
          undefine queue[s][QUEUE - 1];
          queued[s] := queued[s] - 1;
        else
          send_valid[source_link(s)] := false;
          undefine send_data[source_link(s)];
        end;
      end;
      if s = 0 then
        offer := offer_0;
      elsif s = 1 then
        offer := offer_1;
      else
        offer := offer_2;
      end;
      if offer = 2 then
        pending := true;
        event := latency(0);
      elsif offer >= 1 then
        if offer = 3 then
          r.age := repeat;
        elsif s = 0 & pending then
          r.age := event;
          pending := false;
          undefine event;
        else
          r.age := offered_age(s);
        end;
        r.source := s;
        r.parity := next_parity[s];
        next_parity[s] := !next_parity[s];
        queue[s][queued[s]] := r;
        queued[s] := queued[s] + 1;
      end;
      if FAULT = 5 then
        send_idle[source_link(s)] := queued[s] = 0 & !(s = 0 & pending);
      else
        send_idle[source_link(s)] := !send_valid[source_link(s)] & queued[s] = 0 & !(s = 0 & pending);
      end;
    end;

    -- next cycle
    if isundefined(stage_age) then
      undefine old_stage;
    else
      old_stage := stage_age;
    end;
    undefine stage_age;
    old_stage_live := stage_live;
    old_bound := bound_age;
    old_live := bound_live;
    if FAULT = 16 & send_valid[LINK_CHAIN] then
      stale_age := send_data[LINK_CHAIN].age;
    end;
    for a: age_t do used[a] := a; end;
    shift_ages(true, used);

    -- Load the horizons. The idle load wins over a renewal. A renewed
    -- horizon is one cycle older by the next cycle, and the fault takes the
    -- stamp one later. The chain horizon takes the bound registered in the
    -- cycle before, and its live flag passes through a flop of its own.
    for l: link_t do
      if load_horizon[l] then
        horizon[l] := lag(l);
      elsif renew[l] then
        if live(l) then
          cover "horizon renewed to a later stamp" renew_age[l] + 1 < horizon[l];
        end;
        horizon[l] := FAULT = 8 ? renew_age[l] : renew_age[l] + 1;
      end;
    end;
    if load_horizon[LINK_0] | renew[LINK_0] then
      retired := false;
    elsif retire = 1 then
      retired := true;
      undefine horizon[LINK_0];
    end;
    if FAULT != 14 then
      horizon[LINK_CHAIN] := old_bound + 1;
      chain_live := FAULT = 13 ? old_stage_live : old_live;

      -- Drop the chain horizon while the chain skid buffer holds a head and
      -- no record is on its way, since it is reloaded before it can be read.
      if held[LINK_CHAIN] > 0 & !send_valid[LINK_CHAIN] then
        undefine horizon[LINK_CHAIN];
      end;
    end;

    -- Register the bound: the stamp in the chain sender while it holds a
    -- record, else the least candidate of the cycle before.
    if (chain_sent | FAULT = 16) & FAULT != 9 then
      bound_age := chain_sent_age + 1;
    elsif FAULT = 15 then
      bound_age := least + 1;
    else
      bound_age := old_stage + 1;
    end;
    bound_live := old_stage_live;
    stage_live := alive;

    -- The bound does not read the least candidate while the chain sender
    -- holds a record, so drop it then to keep the state count down.
    if send_valid[LINK_CHAIN] & FAULT != 9 then
      undefine stage_age;
    else
      stage_age := least + 1;
    end;

    if out_idle then
      have_promise := true;
      promise := PROMISE;
    end;
    compress();

    -- check that a waiting head stays eligible, unless a horizon retired
    for l: link_t do
      if was_released[l] & !((selected_first & choice_first = l) | (selected_second & choice_second = l))
         & !eligible(l) & !(l = LINK_1 & retired) & !(l = LINK_2 & !chain_live) then
        error "eligible head held back again";
      end;
    end;
  end;
end;

invariant "valid and idle never together at a sender"
  forall l: link_t do !(send_valid[l] & send_idle[l]) end;

-- cases the run must reach
cover "both skid buffers of the second node full"
  held[LINK_CHAIN] = SKID & held[LINK_2] = SKID;
cover "chain held back with the first node's output register loaded"
  held[LINK_CHAIN] = SKID & send_valid[LINK_CHAIN] & !ready[LINK_CHAIN];
cover "equal stamps at the heads of the first node"
  held[LINK_0] > 0 & held[LINK_1] > 0 & skid[LINK_0][0].age = skid[LINK_1][0].age;
cover "equal stamps at the heads of the second node"
  held[LINK_CHAIN] > 0 & held[LINK_2] > 0 & skid[LINK_CHAIN][0].age = skid[LINK_2][0].age;
cover "source 2 head equal to the chain horizon"
  held[LINK_CHAIN] = 0 & held[LINK_2] > 0 & chain_live & skid[LINK_2][0].age = horizon[LINK_CHAIN];
cover "source 2 released while the first node holds a record"
  held[LINK_CHAIN] = 0 & eligible(LINK_2)
  & (held[LINK_0] > 0 | held[LINK_1] > 0 | send_valid[LINK_CHAIN]);
cover "source 2 released while source 0 holds back a record"
  held[LINK_CHAIN] = 0 & eligible(LINK_2) & pending;
cover "source 2 held by the chain horizon while the first node holds a record"
  held[LINK_CHAIN] = 0 & held[LINK_2] > 0 & !eligible(LINK_2)
  & (held[LINK_0] > 0 | held[LINK_1] > 0 | send_valid[LINK_CHAIN]);
cover "equal stamps in the skid buffer of source 0"
  held[LINK_0] = SKID & skid[LINK_0][0].age = skid[LINK_0][1].age;
cover "source 1 released on the kept horizon of source 0"
  held[LINK_0] = 0 & !view_idle[LINK_0] & eligible(LINK_1);
cover "source 2 held by a retired horizon"
  retired & !chain_live & held[LINK_CHAIN] = 0 & held[LINK_2] > 0;
cover "record of a retired input reaches the first node"
  retired & send_valid[LINK_0] & ready[LINK_0];
cover "full rate reached"
  mode != NORMAL & warm = WARM;
