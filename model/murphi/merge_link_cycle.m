-- Merge link and node, cycle by cycle

const
  -- planted fault, 0 for none (see run.sh)
  FAULT: 0;

  -- time: the first input carries records that are already old, the
  -- second stamps its records a fixed pipeline depth before it sends them
  LATENCY_FIRST: 0;
  LATENCY_SECOND: 3;
  LAG_FIRST: LATENCY_FIRST + 1;
  LAG_SECOND: LATENCY_SECOND + 1;
  OLD: LAG_SECOND + 2;
  AGE_TOP: OLD + 12;

  -- sizes
  QUEUE: 1;
  SKID: 2;
  WAIT_MAX: 5;
  WARM: 8;

  -- startup modes
  NORMAL: 0;
  BOTH_FULL: 1;
  FIRST_ONLY: 2;
  SECOND_ONLY: 3;

type
  age_t: 0..AGE_TOP;
  input_t: 0..1;
  mode_t: 0..3;

  -- a stamp is held as its age, the count less the stamp
  record_t: record
    age: age_t;
    source: input_t;
    parity: boolean;
  end;

var
  mode: mode_t;
  warm: 0..WARM;
  waiting: 0..WAIT_MAX;

  -- source queue and sender output register
  queue: array [input_t] of array [0..QUEUE-1] of record_t;
  queued: array [input_t] of 0..QUEUE;
  out_valid: array [input_t] of boolean;
  out_data: array [input_t] of record_t;
  out_idle: array [input_t] of boolean;

  -- receiver: skid buffer, ready flop, idle flop, horizon register
  skid: array [input_t] of array [0..SKID-1] of record_t;
  held: array [input_t] of 0..SKID;
  ready: array [input_t] of boolean;
  late_ready: array [input_t] of boolean;
  view_idle: array [input_t] of boolean;
  horizon: array [input_t] of age_t;

  -- node output register
  node_valid: boolean;
  node_data: record_t;
  node_idle: boolean;

  -- checker
  next_parity: array [input_t] of boolean;
  expect_parity: array [input_t] of boolean;
  have_last: boolean;
  last_age: age_t;
  last_source: input_t;
  have_promise: boolean;
  promise: age_t;

function lag(k: input_t): age_t;
begin
  if k = 0 then
    return LAG_FIRST;
  end;
  return FAULT = 3 ? LAG_SECOND - 1 : LAG_SECOND;
end;

-- a ahead of b, equal stamps go to the first input
function before(a: age_t; b: age_t; first: boolean): boolean;
begin
  return a > b | (a = b & first);
end;

function eligible(k: input_t): boolean;
var other: input_t;
begin
  other := 1 - k;
  if held[k] = 0 then
    return false;
  end;
  if held[other] > 0 then
    return before(skid[k][0].age, skid[other][0].age, k = 0);
  end;
  if FAULT = 7 & !view_idle[other] then
    return false;
  end;
  return before(skid[k][0].age, horizon[other], k = 0);
end;

-- ready as the sender sees it
function sender_ready(k: input_t): boolean;
begin
  return FAULT = 2 ? late_ready[k] : ready[k];
end;

function records_held(): boolean;
begin
  for k: input_t do
    if queued[k] > 0 | out_valid[k] | held[k] > 0 then return true; end;
  end;
  return node_valid;
end;

-- stored ages against x: 1 if one equals x, plus 2 if one is above x
function age_test(x: age_t): 0..3;
var equal: boolean;
    above: boolean;
begin
  equal := false;
  above := false;
  for k: input_t do
    for i := 0 to QUEUE - 1 do
      if i < queued[k] then
        equal := equal | queue[k][i].age = x;
        above := above | queue[k][i].age > x;
      end;
    end;
    if out_valid[k] then
      equal := equal | out_data[k].age = x;
      above := above | out_data[k].age > x;
    end;
    for i := 0 to SKID - 1 do
      if i < held[k] then
        equal := equal | skid[k][i].age = x;
        above := above | skid[k][i].age > x;
      end;
    end;
  end;
  if node_valid then
    equal := equal | node_data.age = x;
    above := above | node_data.age > x;
  end;
  return (equal ? 1 : 0) + (above ? 2 : 0);
end;

-- add one to every stored age, or close the gap above x
procedure shift_ages(grow: boolean; x: age_t);
begin
  for k: input_t do
    for i := 0 to QUEUE - 1 do
      if i < queued[k] then
        if grow then
          queue[k][i].age := queue[k][i].age + 1;
        elsif queue[k][i].age > x then
          queue[k][i].age := queue[k][i].age - 1;
        end;
      end;
    end;
    if out_valid[k] then
      if grow then
        out_data[k].age := out_data[k].age + 1;
      elsif out_data[k].age > x then
        out_data[k].age := out_data[k].age - 1;
      end;
    end;
    for i := 0 to SKID - 1 do
      if i < held[k] then
        if grow then
          skid[k][i].age := skid[k][i].age + 1;
        elsif skid[k][i].age > x then
          skid[k][i].age := skid[k][i].age - 1;
        end;
      end;
    end;
  end;
  if node_valid then
    if grow then
      node_data.age := node_data.age + 1;
    elsif node_data.age > x then
      node_data.age := node_data.age - 1;
    end;
  end;
  if have_last then
    if grow then
      last_age := last_age + 1;
    elsif last_age > x then
      last_age := last_age - 1;
    end;
  end;
  if have_promise then
    if grow then
      promise := promise + 1;
    elsif promise > x then
      promise := promise - 1;
    end;
  end;
  for k: input_t do
    if grow then
      horizon[k] := horizon[k] + 1;
    elsif horizon[k] > x then
      horizon[k] := horizon[k] - 1;
    end;
  end;
end;

-- horizon registers against x: 1 if one equals x, plus 2 if one is above x
function horizon_test(x: age_t): 0..3;
var equal: boolean;
    above: boolean;
begin
  equal := false;
  above := false;
  for k: input_t do
    equal := equal | horizon[k] = x;
    above := above | horizon[k] > x;
  end;
  return (equal ? 1 : 0) + (above ? 2 : 0);
end;

-- Age of the oldest record of input k that is stored or can still be made.
-- A record in the node's output register counts, because the full rate runs
-- stamp new records from it.
function input_oldest(k: input_t): age_t;
var y: age_t;
begin
  y := k = 0 ? LATENCY_FIRST : LATENCY_SECOND;
  for i := 0 to QUEUE - 1 do
    if i < queued[k] then
      if queue[k][i].age > y then y := queue[k][i].age; end;
    end;
  end;
  if out_valid[k] then
    if out_data[k].age > y then y := out_data[k].age; end;
  end;
  for i := 0 to SKID - 1 do
    if i < held[k] then
      if skid[k][i].age > y then y := skid[k][i].age; end;
    end;
  end;
  if node_valid then
    if node_data.source = k & node_data.age > y then y := node_data.age; end;
  end;
  return y;
end;

-- Renumber the ages past every horizon and bound densely, because there
-- only their order matters, and drop the checker's stamps once no stored
-- record can fail against them. A horizon register is compared only with
-- the other input's heads, so once it is older than every record of that
-- input, stored or still to be made, it is moved above every stored record.
procedure compress();
var x: age_t;
    test: 0..3;
    horizons: 0..3;
    top: age_t;
begin
  top := OLD;
  while age_test(top) >= 2 do
    top := top + 1;
  end;
  for k: input_t do
    if horizon[k] > input_oldest(1 - k) then horizon[k] := top + 1; end;
  end;

  x := OLD;
  test := age_test(x);
  horizons := horizon_test(x);
  while test >= 2 | horizons >= 2 | have_last & last_age > x | have_promise & promise > x do
    if test % 2 = 0 & horizons % 2 = 0
       & !(have_last & last_age = x) & !(have_promise & promise = x) then
      shift_ages(false, x);
    else
      x := x + 1;
    end;
    test := age_test(x);
    horizons := horizon_test(x);
  end;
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
    error "record lost, repeated or reordered on its link";
  end;
  expect_parity[r.source] := !expect_parity[r.source];
end;

procedure reset(m: mode_t);
begin
  mode := m;
  if m = NORMAL then undefine warm; else warm := 0; end;
  waiting := 0;
  undefine queue;
  undefine out_data;
  undefine skid;
  undefine late_ready;
  for k: input_t do
    queued[k] := 0;
    out_valid[k] := false;
    out_idle[k] := true;
    held[k] := 0;
    ready[k] := true;
    if FAULT = 2 then
      late_ready[k] := true;
    end;
    view_idle[k] := true;
    horizon[k] := lag(k);
    next_parity[k] := false;
    expect_parity[k] := false;
  end;
  node_valid := false;
  undefine node_data;
  node_idle := true;
  have_last := false;
  undefine last_age;
  undefine last_source;
  have_promise := true;
  promise := LAG_SECOND + 1;
end;

ruleset m: mode_t do
  startstate "reset"
  begin
    reset(m);
  end;
end;

-- Stamp a new record at the source's pipeline depth, except in the full
-- rate runs, where the source drains a backlog and stamps follow on from
-- the last one without gaps.
function offered_age(k: input_t): age_t;
var youngest: age_t;
    found: boolean;
    depth: age_t;
begin
  depth := k = 0 ? LATENCY_FIRST : LATENCY_SECOND;
  if mode = NORMAL then
    return depth;
  end;
  found := false;
  youngest := AGE_TOP;
  for i := 0 to QUEUE - 1 do
    if i < queued[k] then
      found := true;
      if queue[k][i].age < youngest then youngest := queue[k][i].age; end;
    end;
  end;
  if out_valid[k] then
    found := true;
    if out_data[k].age < youngest then youngest := out_data[k].age; end;
  end;
  for i := 0 to SKID - 1 do
    if i < held[k] then
      found := true;
      if skid[k][i].age < youngest then youngest := skid[k][i].age; end;
    end;
  end;
  if node_valid then
    if node_data.source = k then
      found := true;
      if node_data.age < youngest then youngest := node_data.age; end;
    end;
  end;
  if !found | youngest <= depth + 1 then
    return depth;
  end;
  return youngest - 1;
end;

-- Stamp of the latest record that the sender still holds, which a record
-- of the first input may repeat, as a chain input does.
function repeated_age(): age_t;
begin
  if queued[0] > 0 then
    return queue[0][queued[0] - 1].age;
  end;
  return out_data[0].age;
end;

function offer_allowed(k: input_t; offer: 0..2; sink_ready: boolean): boolean;
var room: boolean;
begin
  room := queued[k] < QUEUE | (queued[k] > 0 & (sender_ready(k) | !out_valid[k]));
  if offer = 2 then
    return k = 0 & mode = NORMAL & room & (queued[0] > 0 | out_valid[0]);
  end;
  if mode = NORMAL then
    return offer = 0 | room;
  end;
  if !sink_ready then
    return false;
  end;
  if (mode = FIRST_ONLY & k = 1) | (mode = SECOND_ONLY & k = 0) then
    return offer = 0;
  end;
  return (offer = 0) != room;
end;

ruleset offer_0: 0..2; offer_1: 0..1; sink: 0..1 do
  rule "cycle"
    offer_allowed(0, offer_0, sink = 1) & offer_allowed(1, offer_1, sink = 1)
  ==>
  var take_out: boolean;
      load_out: boolean;
      selected: boolean;
      choice: input_t;
      moved: array [input_t] of boolean;
      load: array [input_t] of boolean;
      load_horizon: array [input_t] of boolean;
      renew: array [input_t] of boolean;
      renew_age: array [input_t] of age_t;
      was_released: array [input_t] of boolean;
      inputs_idle: boolean;
      repeat: age_t;
      r: record_t;
  begin
    -- decide from the current flops
    if offer_0 = 2 then
      repeat := repeated_age();
    else
      undefine repeat;
    end;
    for k: input_t do
      was_released[k] := eligible(k);
    end;
    take_out := node_valid & sink = 1;
    load_out := !node_valid | sink = 1;
    selected := false;
    if load_out then
      if eligible(0) then
        selected := true;
        choice := 0;
      elsif eligible(1) then
        selected := true;
        choice := 1;
      end;
    end;
    inputs_idle := true;
    for k: input_t do
      moved[k] := out_valid[k] & sender_ready(k);
      load[k] := sender_ready(k) | !out_valid[k];
      inputs_idle := inputs_idle & held[k] = 0 & view_idle[k];
    end;

    -- sink
    if take_out then
      if have_promise then
        if node_data.age > promise then
          error "record older than the bound of the node's idle flag";
        end;
      end;
      check(node_data);
      waiting := 0;
    elsif sink = 1 & records_held() then
      if waiting = WAIT_MAX then
        error "stream stuck with the sink ready";
      end;
      waiting := waiting + 1;
    else
      waiting := 0;
    end;
    if mode != NORMAL then
      if warm = WARM & !take_out then
        error "stream below one record per cycle";
      end;
      if warm < WARM then warm := warm + 1; end;
    end;

    -- node output register
    if load_out then
      if selected then
        r := skid[choice][0];
        for i := 0 to SKID - 1 do
          if i + 1 < SKID then skid[choice][i] := skid[choice][i + 1]; end;
        end;
        undefine skid[choice][SKID - 1];
        held[choice] := held[choice] - 1;
        node_data := r;
        node_valid := true;
      else
        node_valid := false;
        undefine node_data;
      end;
    end;
    if FAULT = 4 then
      node_idle := inputs_idle & !selected;
    else
      node_idle := inputs_idle & !selected & !node_valid;
    end;

    -- receivers
    for k: input_t do
      load_horizon[k] := FAULT = 6 ? view_idle[k] : out_idle[k];
      renew[k] := moved[k];
      undefine renew_age[k];
      if moved[k] then
        if held[k] = SKID then
          error "record into a full skid buffer";
        end;
        if out_data[k].age > horizon[k] then
          error "record earlier than the horizon of its input";
        end;
        skid[k][held[k]] := out_data[k];
        held[k] := held[k] + 1;
        renew_age[k] := out_data[k].age;
      end;
      if FAULT = 2 then
        late_ready[k] := ready[k];
      end;
      ready[k] := held[k] <= (FAULT = 1 ? 0 : 1);
      view_idle[k] := out_idle[k];
    end;

    -- senders and sources
    for k: input_t do
      if load[k] then
        if queued[k] > 0 then
          out_data[k] := queue[k][0];
          out_valid[k] := true;
          for i := 0 to QUEUE - 1 do
            if i + 1 < QUEUE then queue[k][i] := queue[k][i + 1]; end;
          end;
          undefine queue[k][QUEUE - 1];
          queued[k] := queued[k] - 1;
        else
          out_valid[k] := false;
          undefine out_data[k];
        end;
      end;
      if (k = 0 ? offer_0 : offer_1) > 0 then
        if k = 0 & offer_0 = 2 then
          r.age := repeat;
        else
          r.age := offered_age(k);
        end;
        r.source := k;
        r.parity := next_parity[k];
        next_parity[k] := !next_parity[k];
        queue[k][queued[k]] := r;
        queued[k] := queued[k] + 1;
      end;
      if FAULT = 5 then
        out_idle[k] := queued[k] = 0;
      else
        out_idle[k] := !out_valid[k] & queued[k] = 0;
      end;
    end;

    -- next cycle
    shift_ages(true, 0);
    -- The idle load wins over a renewal. A renewed horizon is one cycle
    -- older by the next cycle, and the fault takes the stamp one later.
    for k: input_t do
      if load_horizon[k] then
        horizon[k] := lag(k);
      elsif renew[k] then
        cover "horizon renewed to a later stamp" renew_age[k] + 1 < horizon[k];
        horizon[k] := FAULT = 8 ? renew_age[k] : renew_age[k] + 1;
      end;
    end;
    if node_idle then
      have_promise := true;
      promise := LAG_SECOND + 1;
    end;
    compress();

    -- check that a waiting head stays eligible
    for k: input_t do
      if was_released[k] & !(selected & choice = k) & !eligible(k) then
        error "eligible head held back again";
      end;
    end;
  end;
end;

invariant "valid and idle never together at a sender"
  forall k: input_t do !(out_valid[k] & out_idle[k]) end;

-- cases the run must reach
cover "both skid buffers full"
  held[0] = SKID & held[1] = SKID;
cover "equal stamps at both heads"
  held[0] > 0 & held[1] > 0 & skid[0][0].age = skid[1][0].age;
cover "equal stamps in the first input's skid buffer"
  held[0] = SKID & skid[0][0].age = skid[0][1].age;
cover "first input head equal to the second input's horizon"
  held[1] = 0 & view_idle[1] & held[0] > 0 & skid[0][0].age = LAG_SECOND;
cover "first input head equal to the second input's kept horizon"
  held[1] = 0 & !view_idle[1] & held[0] > 0 & skid[0][0].age = horizon[1];
cover "first input released on the second input's kept horizon"
  held[1] = 0 & !view_idle[1] & eligible(0);
cover "second input released on the first input's kept horizon"
  held[0] = 0 & !view_idle[0] & eligible(1);
cover "second input held by the first input's kept horizon"
  held[0] = 0 & !view_idle[0] & held[1] > 0 & !eligible(1);
cover "full rate reached"
  mode != NORMAL & warm = WARM;
cover "sink stalled with both inputs backed up"
  node_valid & out_valid[0] & out_valid[1] & !ready[0] & !ready[1];
