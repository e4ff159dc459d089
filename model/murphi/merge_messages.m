-- Record merge, message model

const
  -- planted fault, 0 for none (see run.sh)
  FAULT: 0;

  -- time
  M: 2;
  P_AUX: 1;
  P_LANE_MAX: 1;
  LAG_AUX: P_AUX;
  LAG_LANE: P_LANE_MAX;
  LAG_CHAIN: LAG_AUX > LAG_LANE ? LAG_AUX : LAG_LANE;
  OLD: LAG_CHAIN + 1;
  AGE_TOP: OLD + 12;

  -- sizes
  LANE_FIFO: 2;
  RESUME_FREE: 2;
  LANE_FIFO_A: 1;
  RESUME_FREE_A: 1;
  AUX_FIFO: 2;
  SKID: 1;
  CHAN: 4;
  DROP_MAX: 1;
  BALANCE_MAX: 15;
  POPULATION_MAX: 4;
  WAIT_MAX: 3;

  -- sources in tie order
  AUX: 0;
  LANE_A: 1;
  LANE_B: 2;

  -- links
  LINK_AUX: 0;
  LINK_A: 1;
  LINK_CHAIN: 2;
  LINK_B: 3;

type
  count_t: 0..M-1;
  age_t: 0..AGE_TOP;
  source_t: 0..2;
  link_t: 0..3;
  lane_t: LANE_A..LANE_B;
  drops_t: 0..DROP_MAX;

  -- a stamp is held as its age, the count less the stamp
  record_t: record
    age: age_t;
    source: source_t;
    loss: boolean;
    drops: drops_t;
  end;

  kind_t: enum { m_record, m_idle, m_busy };

  message_t: record
    kind: kind_t;
    data: record_t;
  end;

  channel_t: record
    queue: array [0..CHAN-1] of message_t;
    count: 0..CHAN;
    sent_idle: boolean;
    skid: array [0..SKID-1] of record_t;
    held: 0..SKID;
    view_idle: boolean;
    kept: age_t;
  end;

  lane_state_t: record
    fifo: array [0..LANE_FIFO-1] of record_t;
    used: 0..LANE_FIFO;
    dropping: boolean;
    drops: drops_t;
    first: age_t;
  end;

  aux_state_t: record
    fifo: array [0..AUX_FIFO-1] of record_t;
    used: 0..AUX_FIFO;
    drops: drops_t;
    pending: boolean;
    event: age_t;
  end;

var
  count: count_t;
  since: 0..LAG_CHAIN;
  busy: boolean;
  offer_due: boolean;
  waiting: 0..WAIT_MAX;

  link: array [link_t] of channel_t;
  lane: array [lane_t] of lane_state_t;
  aux: aux_state_t;

  -- bound of the first node in its two registers, and the chain horizon of
  -- the second
  stage_age: age_t;
  stage_live: boolean;
  bound_age: age_t;
  bound_live: boolean;
  chain_age: age_t;
  chain_live: boolean;

  -- checker
  balance: array [source_t] of 0..BALANCE_MAX;
  have_last: boolean;
  last_age: age_t;
  last_source: source_t;

-- age of count less a latency, clamped at zero only until warm
function lagged(latency: 0..LAG_CHAIN): age_t;
begin
  return since < latency ? since : latency;
end;

function horizon(latency: 0..LAG_CHAIN): age_t;
begin
  if FAULT = 4 then
    return count < latency ? count : latency;
  end;
  return lagged(latency);
end;

-- horizon kept when the input leaves idle
function shown(latency: 0..LAG_CHAIN): age_t;
var h: age_t;
begin
  h := horizon(latency);
  if FAULT = 7 & h > 0 then
    return h - 1;
  end;
  return h;
end;

-- horizon renewed by a delivered record
function renewed(age: age_t): age_t;
begin
  if FAULT = 10 & age > 0 then
    return age - 1;
  end;
  return age;
end;

-- a ahead of b, equal stamps go to the first input
function before(a: age_t; b: age_t; first: boolean): boolean;
begin
  return a > b | (a = b & first);
end;

function link_lag(k: link_t): 0..LAG_CHAIN;
begin
  if k = LINK_AUX then
    return LAG_AUX;
  elsif k = LINK_CHAIN then
    return LAG_CHAIN;
  end;
  return LAG_LANE;
end;

-- the chain input takes its horizon from the first node's bound
function chained(k: link_t): boolean;
begin
  return k = LINK_CHAIN & FAULT != 11;
end;

-- a horizon register that holds a kept value
function has_kept(k: link_t): boolean;
begin
  return !chained(k) & !link[k].view_idle;
end;

-- clear kept horizons while the lagged count is held at zero
procedure clear_kept();
begin
  for k: link_t do
    if has_kept(k) then
      if FAULT = 8 then
        if count < link_lag(k) then link[k].kept := count; end;
      elsif since < link_lag(k) then
        link[k].kept := since;
      end;
    end;
  end;
  if since < LAG_CHAIN then
    chain_age := since;
  end;
end;

function lane_link(l: lane_t): link_t;
begin
  return l = LANE_A ? LINK_A : LINK_B;
end;

function capacity(l: lane_t): 1..LANE_FIFO;
begin
  return l = LANE_A ? LANE_FIFO_A : LANE_FIFO;
end;

function loss_due(l: lane_t): boolean;
begin
  return lane[l].dropping
       & capacity(l) - lane[l].used >= (l = LANE_A ? RESUME_FREE_A : RESUME_FREE);
end;

function first_node_idle(): boolean;
begin
  return link[LINK_AUX].held = 0 & link[LINK_AUX].view_idle
       & link[LINK_A].held = 0 & link[LINK_A].view_idle;
end;

function last_node_idle(): boolean;
begin
  return link[LINK_CHAIN].held = 0 & link[LINK_CHAIN].view_idle
       & link[LINK_B].held = 0 & link[LINK_B].view_idle;
end;

function sender_idle(k: link_t): boolean;
begin
  if k = LINK_AUX then
    return aux.used = 0 & !aux.pending;
  elsif k = LINK_CHAIN then
    return first_node_idle();
  end;
  return lane[k = LINK_A ? LANE_A : LANE_B].used = 0
       & !lane[k = LINK_A ? LANE_A : LANE_B].dropping;
end;

function in_flight(k: link_t): 0..CHAN;
var n: 0..CHAN;
begin
  n := 0;
  for i := 0 to CHAN - 1 do
    if i < link[k].count then
      if link[k].queue[i].kind = m_record then n := n + 1; end;
    end;
  end;
  return n;
end;

-- ready: the skid buffer has room for one more record
function can_send(k: link_t): boolean;
begin
  return link[k].held + in_flight(k) < SKID & link[k].count <= CHAN - 2;
end;

-- horizon of an empty input: the count less the lag while it is idle, the
-- kept value while it is not, and the first node's bound at the chain input
function bound(k: link_t): age_t;
begin
  if chained(k) then
    return chain_age;
  end;
  if link[k].view_idle | FAULT = 2 then
    return horizon(link_lag(k));
  end;
  return link[k].kept;
end;

function live(k: link_t): boolean;
begin
  return !chained(k) | chain_live;
end;

function eligible(k: link_t; other: link_t; first: boolean): boolean;
begin
  if link[k].held = 0 then
    return false;
  end;
  if link[other].held > 0 then
    return before(link[k].skid[0].age, link[other].skid[0].age, first);
  end;
  if FAULT = 9 & !link[other].view_idle then
    return false;
  end;
  if !live(other) then
    return false;
  end;
  return before(link[k].skid[0].age, bound(other), first);
end;

-- Least stamp of the first node: each input's head, or its horizon while it
-- is empty. It is taken between cycles, when no record is on its way to the
-- chain skid buffer.
function first_bound(): age_t;
var found: boolean;
    candidate: age_t;
    use: boolean;
    least: age_t;
begin
  found := false;
  least := 0;
  for k := LINK_AUX to LINK_A do
    use := true;
    undefine candidate;
    if link[k].held > 0 & FAULT != 12 & FAULT != 13 then
      candidate := link[k].skid[0].age;
    elsif link[k].held > 0 & FAULT = 12 then
      use := false;
    elsif FAULT = 3 & !link[k].view_idle then
      use := false;
    else
      candidate := bound(k);
    end;
    if use then
      if !found | candidate > least then
        least := candidate;
      end;
      found := true;
    end;
  end;
  return least;
end;

-- eligibility of a link's head at its own node
function released(k: link_t): boolean;
begin
  if k = LINK_AUX then
    return eligible(LINK_AUX, LINK_A, true);
  elsif k = LINK_A then
    return eligible(LINK_A, LINK_AUX, false);
  elsif k = LINK_CHAIN then
    return eligible(LINK_CHAIN, LINK_B, FAULT != 1);
  end;
  return eligible(LINK_B, LINK_CHAIN, FAULT = 1);
end;

procedure enqueue(k: link_t; kind: kind_t; data: record_t);
begin
  assert link[k].count < CHAN "channel bound of the model";
  link[k].queue[link[k].count].kind := kind;
  if kind = m_record then
    link[k].queue[link[k].count].data := data;
  end;
  link[k].count := link[k].count + 1;
end;

-- send a change of the sender's idle flag
procedure announce(k: link_t);
var idle: boolean;
    none: record_t;
begin
  idle := sender_idle(k);
  if idle != link[k].sent_idle then
    undefine none;
    enqueue(k, idle ? m_idle : m_busy, none);
    link[k].sent_idle := idle;
  end;
end;

procedure count_in(s: source_t);
begin
  assert balance[s] < BALANCE_MAX "balance bound of the model";
  balance[s] := balance[s] + 1;
end;

procedure make_record(var r: record_t; s: source_t; age: age_t);
begin
  r.age := age;
  r.source := s;
  r.loss := false;
  undefine r.drops;
end;

procedure make_loss(var r: record_t; s: source_t; age: age_t; drops: drops_t);
begin
  r.age := age;
  r.source := s;
  r.loss := true;
  r.drops := drops;
end;

-- lane record with the overflow rule
procedure lane_record(l: lane_t; latency: 0..P_LANE_MAX);
var r: record_t;
begin
  make_record(r, l, lagged(latency));
  if lane[l].dropping then
    if lane[l].drops < DROP_MAX then
      lane[l].drops := lane[l].drops + 1;
      count_in(l);
    end;
  elsif lane[l].used = capacity(l) then
    lane[l].dropping := true;
    lane[l].drops := 1;
    lane[l].first := r.age;
    count_in(l);
  else
    lane[l].fifo[lane[l].used] := r;
    lane[l].used := lane[l].used + 1;
    count_in(l);
  end;
  if FAULT != 6 then
    announce(lane_link(l));
  end;
end;

-- AUX record, dropped while a start is busy or the FIFO is full
procedure aux_record(age: age_t);
var r: record_t;
    loss: record_t;
begin
  make_record(r, AUX, age);
  if busy | aux.used = AUX_FIFO | (aux.drops > 0 & aux.used > AUX_FIFO - 2) then
    if aux.drops < DROP_MAX then
      aux.drops := aux.drops + 1;
      count_in(AUX);
    end;
  else
    if aux.drops > 0 then
      make_loss(loss, AUX, r.age, aux.drops);
      aux.fifo[aux.used] := loss;
      aux.used := aux.used + 1;
      aux.drops := 0;
    end;
    aux.fifo[aux.used] := r;
    aux.used := aux.used + 1;
    count_in(AUX);
  end;
  announce(LINK_AUX);
end;

-- add one to every stored age, or close the gap above x
procedure shift_ages(grow: boolean; x: age_t);
begin
  for l: lane_t do
    for i := 0 to LANE_FIFO - 1 do
      if i < lane[l].used then
        if grow then
          lane[l].fifo[i].age := lane[l].fifo[i].age + 1;
        elsif lane[l].fifo[i].age > x then
          lane[l].fifo[i].age := lane[l].fifo[i].age - 1;
        end;
      end;
    end;
    if lane[l].dropping then
      if grow then
        lane[l].first := lane[l].first + 1;
      elsif lane[l].first > x then
        lane[l].first := lane[l].first - 1;
      end;
    end;
  end;
  for i := 0 to AUX_FIFO - 1 do
    if i < aux.used then
      if grow then
        aux.fifo[i].age := aux.fifo[i].age + 1;
      elsif aux.fifo[i].age > x then
        aux.fifo[i].age := aux.fifo[i].age - 1;
      end;
    end;
  end;
  if aux.pending then
    if grow then
      aux.event := aux.event + 1;
    elsif aux.event > x then
      aux.event := aux.event - 1;
    end;
  end;
  if grow then
    stage_age := stage_age + 1;
    bound_age := bound_age + 1;
    chain_age := chain_age + 1;
  else
    if stage_age > x then stage_age := stage_age - 1; end;
    if bound_age > x then bound_age := bound_age - 1; end;
    if chain_age > x then chain_age := chain_age - 1; end;
  end;
  for k: link_t do
    for i := 0 to CHAN - 1 do
      if i < link[k].count then
        if link[k].queue[i].kind = m_record then
          if grow then
            link[k].queue[i].data.age := link[k].queue[i].data.age + 1;
          elsif link[k].queue[i].data.age > x then
            link[k].queue[i].data.age := link[k].queue[i].data.age - 1;
          end;
        end;
      end;
    end;
    for i := 0 to SKID - 1 do
      if i < link[k].held then
        if grow then
          link[k].skid[i].age := link[k].skid[i].age + 1;
        elsif link[k].skid[i].age > x then
          link[k].skid[i].age := link[k].skid[i].age - 1;
        end;
      end;
    end;
    if has_kept(k) then
      if grow then
        link[k].kept := link[k].kept + 1;
      elsif link[k].kept > x then
        link[k].kept := link[k].kept - 1;
      end;
    end;
  end;
  if have_last then
    if grow then
      last_age := last_age + 1;
    elsif last_age > x then
      last_age := last_age - 1;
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
  for l: lane_t do
    for i := 0 to LANE_FIFO - 1 do
      if i < lane[l].used then
        equal := equal | lane[l].fifo[i].age = x;
        above := above | lane[l].fifo[i].age > x;
      end;
    end;
    if lane[l].dropping then
      equal := equal | lane[l].first = x;
      above := above | lane[l].first > x;
    end;
  end;
  for i := 0 to AUX_FIFO - 1 do
    if i < aux.used then
      equal := equal | aux.fifo[i].age = x;
      above := above | aux.fifo[i].age > x;
    end;
  end;
  if aux.pending then
    equal := equal | aux.event = x;
    above := above | aux.event > x;
  end;
  for k: link_t do
    for i := 0 to CHAN - 1 do
      if i < link[k].count then
        if link[k].queue[i].kind = m_record then
          equal := equal | link[k].queue[i].data.age = x;
          above := above | link[k].queue[i].data.age > x;
        end;
      end;
    end;
    for i := 0 to SKID - 1 do
      if i < link[k].held then
        equal := equal | link[k].skid[i].age = x;
        above := above | link[k].skid[i].age > x;
      end;
    end;
  end;
  return (equal ? 1 : 0) + (above ? 2 : 0);
end;

-- horizons against x: 1 if one equals x, plus 2 if one is above x
function kept_test(x: age_t): 0..3;
var equal: boolean;
    above: boolean;
begin
  equal := false;
  above := false;
  for k: link_t do
    if has_kept(k) then
      equal := equal | link[k].kept = x;
      above := above | link[k].kept > x;
    end;
  end;
  equal := equal | stage_age = x | bound_age = x | chain_age = x;
  above := above | stage_age > x | bound_age > x | chain_age > x;
  return (equal ? 1 : 0) + (above ? 2 : 0);
end;

-- age of the oldest record in a link, a lane or the AUX FIFO, or x if older
function link_oldest(k: link_t; x: age_t): age_t;
var y: age_t;
begin
  y := x;
  for i := 0 to CHAN - 1 do
    if i < link[k].count then
      if link[k].queue[i].kind = m_record then
        if link[k].queue[i].data.age > y then y := link[k].queue[i].data.age; end;
      end;
    end;
  end;
  for i := 0 to SKID - 1 do
    if i < link[k].held then
      if link[k].skid[i].age > y then y := link[k].skid[i].age; end;
    end;
  end;
  return y;
end;

function lane_oldest(l: lane_t; x: age_t): age_t;
var y: age_t;
begin
  y := link_oldest(lane_link(l), x);
  for i := 0 to LANE_FIFO - 1 do
    if i < lane[l].used then
      if lane[l].fifo[i].age > y then y := lane[l].fifo[i].age; end;
    end;
  end;
  if lane[l].dropping then
    if lane[l].first > y then y := lane[l].first; end;
  end;
  return y;
end;

function aux_oldest(x: age_t): age_t;
var y: age_t;
begin
  y := link_oldest(LINK_AUX, x);
  for i := 0 to AUX_FIFO - 1 do
    if i < aux.used then
      if aux.fifo[i].age > y then y := aux.fifo[i].age; end;
    end;
  end;
  if aux.pending then
    if aux.event > y then y := aux.event; end;
  end;
  return y;
end;

-- Oldest record that can still meet the kept horizon of link k, at its node
-- or through the first node's bound
function rival_oldest(k: link_t): age_t;
begin
  if k = LINK_AUX then
    return lane_oldest(LANE_B, lane_oldest(LANE_A, OLD));
  elsif k = LINK_A then
    return lane_oldest(LANE_B, aux_oldest(OLD));
  elsif k = LINK_CHAIN then
    return lane_oldest(LANE_B, OLD);
  end;
  return link_oldest(LINK_CHAIN, aux_oldest(lane_oldest(LANE_A, OLD)));
end;

-- Renumber the ages above every live horizon densely, because there only
-- their order matters, and forget the last delivered stamp once every stored
-- record is younger. A kept horizon is compared only with the heads of the
-- other input of its node and, through the bound, with lane B, and every
-- record still to be made is younger than OLD, so a kept horizon older than
-- all of those records is moved above every stored record. So are both bound
-- and the chain horizon once they are older than every lane B record.
procedure compress();
var x: age_t;
    test: 0..3;
    horizons: 0..3;
    top: age_t;
    rival: age_t;
begin
  top := OLD;
  while age_test(top) >= 2 do
    top := top + 1;
  end;
  for k: link_t do
    if has_kept(k) then
      if link[k].kept > rival_oldest(k) then link[k].kept := top + 1; end;
    end;
  end;
  rival := lane_oldest(LANE_B, OLD);
  if stage_age > rival then stage_age := top + 1; end;
  if bound_age > rival then bound_age := top + 1; end;
  if chain_age > rival then chain_age := top + 1; end;

  x := OLD;
  test := age_test(x);
  horizons := kept_test(x);
  while test >= 2 | horizons >= 2 | have_last & last_age > x do
    if test % 2 = 0 & horizons % 2 = 0 & !(have_last & last_age = x) then
      shift_ages(false, x);
    else
      x := x + 1;
    end;
    test := age_test(x);
    horizons := kept_test(x);
  end;
  if have_last then
    if age_test(last_age) = 0 then
      have_last := false;
      undefine last_age;
      undefine last_source;
    end;
  end;
end;

function quiet(): boolean;
begin
  for k: link_t do
    if link[k].count > 0 then return false; end;
  end;
  for l: lane_t do
    if loss_due(l) then return false; end;
    if lane[l].used > 0 & can_send(lane_link(l)) then return false; end;
  end;
  if aux.used > 0 & can_send(LINK_AUX) then return false; end;
  if can_send(LINK_CHAIN) then
    if eligible(LINK_AUX, LINK_A, true) | eligible(LINK_A, LINK_AUX, false) then return false; end;
  end;
  return true;
end;

function sources_idle(): boolean;
begin
  return sender_idle(LINK_AUX) & sender_idle(LINK_A) & sender_idle(LINK_B);
end;

function drained(): boolean;
begin
  for k: link_t do
    if link[k].count > 0 | link[k].held > 0 then return false; end;
  end;
  for l: lane_t do
    if lane[l].used > 0 | lane[l].dropping then return false; end;
  end;
  return aux.used = 0;
end;

-- every record taken in is delivered, held, or counted in a drop counter,
-- checked between cycles when no message is in flight
function balanced(): boolean;
var n: array [source_t] of 0..BALANCE_MAX;
begin
  for s: source_t do n[s] := 0; end;
  for l: lane_t do
    for i := 0 to LANE_FIFO - 1 do
      if i < lane[l].used then
        n[l] := n[l] + (lane[l].fifo[i].loss ? lane[l].fifo[i].drops : 1);
      end;
    end;
    if lane[l].dropping then n[l] := n[l] + lane[l].drops; end;
  end;
  for i := 0 to AUX_FIFO - 1 do
    if i < aux.used then
      n[AUX] := n[AUX] + (aux.fifo[i].loss ? aux.fifo[i].drops : 1);
    end;
  end;
  n[AUX] := n[AUX] + aux.drops;
  for k: link_t do
    for i := 0 to SKID - 1 do
      if i < link[k].held then
        n[link[k].skid[i].source] := n[link[k].skid[i].source]
                                   + (link[k].skid[i].loss ? link[k].skid[i].drops : 1);
      end;
    end;
  end;
  for s: source_t do
    if n[s] != balance[s] then return false; end;
  end;
  return true;
end;

-- records held anywhere in the model, and a pending AUX byte
function population(): 0..BALANCE_MAX;
var n: 0..BALANCE_MAX;
begin
  n := aux.used + (aux.pending ? 1 : 0);
  for l: lane_t do n := n + lane[l].used; end;
  for k: link_t do n := n + link[k].held + in_flight(k); end;
  return n;
end;

-- a ahead of b in the merged stream
function ahead(a: age_t; a_source: source_t; b: age_t; b_source: source_t): boolean;
begin
  return a > b | (a = b & a_source < b_source);
end;

procedure consider(age: age_t; source: source_t;
                   var found: boolean; var first: age_t; var first_source: source_t);
begin
  if !found | ahead(age, source, first, first_source) then
    first := age;
    first_source := source;
  end;
  found := true;
end;

-- link of a source to its node
function source_link(s: source_t): link_t;
begin
  if s = AUX then
    return LINK_AUX;
  end;
  return lane_link(s);
end;

-- The first record in the model is due when every other source whose input
-- is empty shows a horizon there that lets it pass. The horizons stand for
-- every record that has not reached its node, so no bound can do better.
function due(): boolean;
var found: boolean;
    first: age_t;
    first_source: source_t;
    k: link_t;
begin
  found := false;
  undefine first;
  undefine first_source;
  for l: lane_t do
    for i := 0 to LANE_FIFO - 1 do
      if i < lane[l].used then consider(lane[l].fifo[i].age, l, found, first, first_source); end;
    end;
  end;
  for i := 0 to AUX_FIFO - 1 do
    if i < aux.used then consider(aux.fifo[i].age, AUX, found, first, first_source); end;
  end;
  for j: link_t do
    for i := 0 to CHAN - 1 do
      if i < link[j].count then
        if link[j].queue[i].kind = m_record then
          consider(link[j].queue[i].data.age, link[j].queue[i].data.source, found, first, first_source);
        end;
      end;
    end;
    for i := 0 to SKID - 1 do
      if i < link[j].held then
        consider(link[j].skid[i].age, link[j].skid[i].source, found, first, first_source);
      end;
    end;
  end;
  if !found then
    return false;
  end;
  for s: source_t do
    if link[source_link(s)].held = 0 & s != first_source then
      k := source_link(s);
      if !before(first, bound(k), first_source < s) then
        return false;
      end;
    end;
  end;
  return true;
end;

startstate "reset"
begin
  count := 0;
  since := 0;
  busy := false;
  offer_due := false;
  waiting := 0;
  undefine link;
  for k: link_t do
    link[k].count := 0;
    link[k].sent_idle := true;
    link[k].held := 0;
    link[k].view_idle := true;
  end;
  undefine lane;
  for l: lane_t do
    lane[l].used := 0;
    lane[l].dropping := false;
  end;
  undefine aux;
  aux.used := 0;
  aux.drops := 0;
  aux.pending := false;
  stage_age := 0;
  stage_live := false;
  bound_age := 0;
  bound_live := false;
  chain_age := 0;
  chain_live := false;
  for s: source_t do balance[s] := 0; end;
  have_last := false;
  undefine last_age;
  undefine last_source;
end;

-- next cycle, once everything that must happen in this one has
rule "cycle"
  !offer_due & quiet()
==>
var was_released: array [link_t] of boolean;
begin
  if !balanced() then
    error "record lost or repeated";
  end;

  -- count cycles in which the first record is due and the last node has
  -- none to release
  if !due() | eligible(LINK_CHAIN, LINK_B, FAULT != 1) | eligible(LINK_B, LINK_CHAIN, FAULT = 1) then
    waiting := 0;
  elsif waiting = WAIT_MAX then
    error "stream stuck with records waiting";
  else
    waiting := waiting + 1;
  end;
  for k: link_t do
    was_released[k] := released(k);
  end;

  -- Register the first node's least candidate, and pass both registers on.
  -- The first node's output register is empty between cycles here, so the
  -- bound takes the least. No horizon retires in this model, so the bound is
  -- live once out of reset.
  chain_age := bound_age;
  chain_live := bound_live;
  bound_age := stage_age;
  bound_live := stage_live;
  stage_age := first_bound();
  stage_live := true;

  count := (count + 1) % M;
  if since < LAG_CHAIN then since := since + 1; end;
  shift_ages(true, 0);
  clear_kept();
  compress();

  for k: link_t do
    if was_released[k] & !released(k) then
      error "eligible head held back again";
    end;
  end;
  offer_due := true;
end;

-- Offer in the cycle: none, an AUX record, a lane record with latency 0 or
-- 1, or the line event of an AUX byte. A pending byte keeps the AUX source
-- busy, and the next AUX offer writes its record with the event's stamp.
ruleset offer: 0..6 do
  rule "offer"
    offer_due & (offer = 0 | population() < POPULATION_MAX) & !(offer = 6 & aux.pending)
  ==>
  begin
    offer_due := false;
    if offer = 1 then
      if aux.pending then
        aux.pending := false;
        aux_record(aux.event);
        undefine aux.event;
      else
        aux_record(lagged(P_AUX));
      end;
    elsif offer = 6 then
      aux.pending := true;
      aux.event := lagged(P_AUX);
      announce(LINK_AUX);
    elsif offer >= 2 & !busy then
      lane_record(offer <= 3 ? LANE_A : LANE_B, (offer - 2) % 2);
    end;
  end;
end;

-- timestamp start
rule "start request"
  !offer_due & !busy
==>
begin
  busy := true;
end;

rule "start clear"
  !offer_due & busy & quiet() & (FAULT = 5 ? sources_idle() : last_node_idle())
==>
begin
  if !drained() then
    error "record in flight when the count clears";
  end;
  count := 0;
  since := 0;
  stage_age := 0;
  bound_age := 0;
  clear_kept();
  busy := false;
  have_last := false;
  undefine last_age;
  undefine last_source;
  offer_due := true;
end;

-- lane output and loss record
ruleset l: lane_t do
  rule "lane loss record"
    !offer_due & loss_due(l)
  ==>
  var r: record_t;
  begin
    make_loss(r, l, lane[l].first, lane[l].drops);
    lane[l].fifo[lane[l].used] := r;
    lane[l].used := lane[l].used + 1;
    lane[l].dropping := false;
    undefine lane[l].drops;
    undefine lane[l].first;
  end;

  rule "lane send"
    !offer_due & lane[l].used > 0 & can_send(lane_link(l))
  ==>
  begin
    enqueue(lane_link(l), m_record, lane[l].fifo[0]);
    for i := 0 to LANE_FIFO - 1 do
      if i + 1 < LANE_FIFO then lane[l].fifo[i] := lane[l].fifo[i + 1]; end;
    end;
    undefine lane[l].fifo[LANE_FIFO - 1];
    lane[l].used := lane[l].used - 1;
    announce(lane_link(l));
  end;
end;

rule "aux send"
  !offer_due & aux.used > 0 & can_send(LINK_AUX)
==>
begin
  enqueue(LINK_AUX, m_record, aux.fifo[0]);
  for i := 0 to AUX_FIFO - 1 do
    if i + 1 < AUX_FIFO then aux.fifo[i] := aux.fifo[i + 1]; end;
  end;
  undefine aux.fifo[AUX_FIFO - 1];
  aux.used := aux.used - 1;
  announce(LINK_AUX);
end;

-- arrival at the receiving node
ruleset k: link_t do
  rule "deliver"
    !offer_due & link[k].count > 0
    & (k = LINK_CHAIN | k = LINK_B | link[LINK_CHAIN].count < CHAN)
  ==>
  var message: message_t;
      partner: link_t;
      was_released: boolean;
  begin
    if k = LINK_AUX then partner := LINK_A;
    elsif k = LINK_A then partner := LINK_AUX;
    elsif k = LINK_CHAIN then partner := LINK_B;
    else partner := LINK_CHAIN;
    end;
    was_released := released(partner);

    message := link[k].queue[0];
    for i := 0 to CHAN - 1 do
      if i + 1 < CHAN then link[k].queue[i] := link[k].queue[i + 1]; end;
    end;
    undefine link[k].queue[CHAN - 1];
    link[k].count := link[k].count - 1;

    if message.kind = m_record then
      if link[k].view_idle then
        error "record on an input shown idle";
      end;
      if link[k].held = SKID then
        error "record into a full skid buffer";
      end;
      if live(k) & message.data.age > bound(k) then
        error "record earlier than the horizon of its input";
      end;
      link[k].skid[link[k].held] := message.data;
      link[k].held := link[k].held + 1;
      if !chained(k) then
        cover "kept horizon renewed to a later stamp" message.data.age < link[k].kept;
        link[k].kept := renewed(message.data.age);
      end;
    elsif message.kind = m_idle then
      if link[k].view_idle then
        error "idle on an input already idle";
      end;
      link[k].view_idle := true;
      undefine link[k].kept;
    else
      if !link[k].view_idle then
        error "busy on an input already busy";
      end;
      link[k].view_idle := false;
      if !chained(k) then
        link[k].kept := shown(link_lag(k));
      end;
    end;
    if was_released & !released(partner) then
      error "eligible head held back again";
    end;

    if k = LINK_AUX | k = LINK_A then
      announce(LINK_CHAIN);
    end;
  end;
end;

-- checker at the sink
procedure check(r: record_t);
var weight: drops_t;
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

  weight := r.loss ? r.drops : 1;
  if r.loss & r.drops = 0 then
    error "loss record without drops";
  end;
  if balance[r.source] < weight then
    error "record delivered twice or loss record counts too many";
  end;
  balance[r.source] := balance[r.source] - weight;
end;

-- selection at both nodes
procedure take(k: link_t; var r: record_t);
begin
  r := link[k].skid[0];
  for i := 0 to SKID - 1 do
    if i + 1 < SKID then link[k].skid[i] := link[k].skid[i + 1]; end;
  end;
  undefine link[k].skid[SKID - 1];
  link[k].held := link[k].held - 1;
end;

ruleset i: 0..1 do
  rule "first node select"
    !offer_due
    & eligible(i = 0 ? LINK_AUX : LINK_A, i = 0 ? LINK_A : LINK_AUX, i = 0)
    & can_send(LINK_CHAIN)
  ==>
  var r: record_t;
  begin
    take(i = 0 ? LINK_AUX : LINK_A, r);
    enqueue(LINK_CHAIN, m_record, r);
    announce(LINK_CHAIN);
  end;

  -- the sink takes the record when it is ready, so this may wait
  rule "last node select"
    !offer_due
    & eligible(i = 0 ? LINK_CHAIN : LINK_B, i = 0 ? LINK_B : LINK_CHAIN,
               FAULT = 1 ? i = 1 : i = 0)
  ==>
  var r: record_t;
  begin
    take(i = 0 ? LINK_CHAIN : LINK_B, r);
    check(r);
    waiting := 0;
    compress();
  end;
end;

-- cases the run must reach
cover "loss record of lane B in the merge"
  link[LINK_B].held > 0 & link[LINK_B].skid[0].loss;
cover "loss record of lane A in the merge"
  link[LINK_A].held > 0 & link[LINK_A].skid[0].loss;
cover "AUX loss record in the merge"
  link[LINK_AUX].held > 0 & link[LINK_AUX].skid[0].loss;
cover "lane B drops with one entry free"
  lane[LANE_B].dropping & lane[LANE_B].used = LANE_FIFO - 1;
cover "drop count saturated"
  lane[LANE_B].dropping & lane[LANE_B].drops = DROP_MAX;
cover "AUX drops while a start is busy"
  busy & aux.drops > 0;
cover "lane B drops while a start is busy"
  busy & lane[LANE_B].dropping;
cover "start requested with records in the merge"
  busy & population() > 1;
cover "equal stamps at the last node"
  link[LINK_CHAIN].held > 0 & link[LINK_B].held > 0
  & link[LINK_CHAIN].skid[0].age = link[LINK_B].skid[0].age;
cover "lane B head equal to the chain horizon"
  link[LINK_CHAIN].held = 0 & chain_live & link[LINK_B].held > 0
  & link[LINK_B].skid[0].age = chain_age & since = LAG_CHAIN;
cover "lane B released on the bound of a busy, empty chain"
  link[LINK_CHAIN].held = 0 & !link[LINK_CHAIN].view_idle
  & eligible(LINK_B, LINK_CHAIN, false);
cover "lane B held by the bound of a busy, empty chain"
  link[LINK_CHAIN].held = 0 & !link[LINK_CHAIN].view_idle & link[LINK_B].held > 0
  & !eligible(LINK_B, LINK_CHAIN, false);
cover "lane B released while the first node holds a record"
  link[LINK_CHAIN].held = 0 & (link[LINK_AUX].held > 0 | link[LINK_A].held > 0)
  & eligible(LINK_B, LINK_CHAIN, false);
cover "lane B released while an AUX byte is pending"
  aux.pending & link[LINK_CHAIN].held = 0 & eligible(LINK_B, LINK_CHAIN, false);
cover "chain head equal to the kept horizon of a busy, empty lane B"
  link[LINK_B].held = 0 & !link[LINK_B].view_idle & link[LINK_CHAIN].held > 0
  & link[LINK_CHAIN].skid[0].age = link[LINK_B].kept;
cover "AUX released on the kept horizon of a busy, empty lane A"
  link[LINK_A].held = 0 & !link[LINK_A].view_idle
  & eligible(LINK_AUX, LINK_A, true);
cover "horizon clamped after a start with records held"
  since < LAG_CHAIN & population() > 0 & count = 0;
cover "count wraps with records held"
  count = 0 & since = LAG_CHAIN & population() > 2;

