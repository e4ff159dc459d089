-- Lane trace FIFO, cycle by cycle

const
  -- planted fault, 0 for none (see run.sh)
  FAULT: 0;

  -- sizes, the SRAM part scaled from 512 entries and 64 free
  ENTRIES: 4;
  RESUME_FREE: 2;
  QUEUE: 3;
  K: 8;
  DROP_MAX: 3;
  WAIT_MAX: 1;

  -- cycles after a record's entry in which the output register may be empty
  LATENCY: 3;

type
  pointer_t: 0..2 * ENTRIES - 1;
  fill_t: 0..ENTRIES;
  bank_t: 0..1;
  address_t: 0..ENTRIES / 2 - 1;
  seq_t: 0..K-1;
  drops_t: 1..DROP_MAX;
  behind_t: 0..ENTRIES + 2 + QUEUE;

  -- seq numbers the records pushed. A loss record carries the number of the
  -- first record it stands for, whose stamp it also takes.
  record_t: record
    loss: boolean;
    seq: seq_t;
    drops: drops_t;
  end;

var
  sram: array [bank_t] of array [address_t] of record_t;
  write_pointer: pointer_t;
  read_pointer: pointer_t;
  in_flight: 0..2;
  flight: array [0..1] of record_t;
  queue: array [0..QUEUE-1] of record_t;
  queued: 0..QUEUE;
  out_valid: boolean;
  out_data: record_t;
  out_idle: boolean;

  dropping: boolean;
  drops: drops_t;
  first: seq_t;
  last_dropped: seq_t;

  -- checker
  next_seq: seq_t;
  expect: seq_t;
  resync: boolean;
  seen_loss: boolean;
  since_loss: 0..RESUME_FREE;
  waiting: 0..WAIT_MAX;

  -- entries of the last LATENCY cycles still held behind the output
  -- register, the last cycle first
  recent: array [0..LATENCY-1] of boolean;

function fill(): fill_t;
begin
  return (write_pointer + 2 * ENTRIES - read_pointer) % (2 * ENTRIES);
end;

function bank(p: pointer_t): bank_t;
begin
  return p % 2;
end;

function address(p: pointer_t): address_t;
begin
  return (p % ENTRIES) / 2;
end;

function resume_free(): fill_t;
begin
  return FAULT = 1 ? 1 : RESUME_FREE;
end;

function behind(): behind_t;
begin
  return fill() + in_flight + queued;
end;

function young(): behind_t;
var count: behind_t;
begin
  count := 0;
  for i := 0 to LATENCY - 1 do
    if recent[i] then count := count + 1; end;
  end;
  return count;
end;

function records_held(): boolean;
begin
  return behind() > 0 | out_valid | dropping;
end;

procedure check(r: record_t);
begin
  if r.loss then
    if !resync & r.seq != expect then
      error "loss record not stamped with the first dropped record";
    end;
    if seen_loss & since_loss < RESUME_FREE - 1 then
      error "loss records with no record between them";
    end;
    seen_loss := true;
    since_loss := 0;
    if r.drops = DROP_MAX then
      resync := true;
    else
      expect := (expect + r.drops) % K;
    end;
  else
    if resync then
      resync := false;
    elsif r.seq != expect then
      error "record lost, repeated or out of order";
    end;
    expect := (r.seq + 1) % K;
    if seen_loss & since_loss < RESUME_FREE then
      since_loss := since_loss + 1;
    end;
  end;
end;

procedure append(r: record_t);
begin
  if queued = QUEUE then
    error "output queue overflow";
  end;
  queue[queued] := r;
  queued := queued + 1;
end;

procedure take_entry(p: pointer_t; var r: record_t);
begin
  if isundefined(sram[bank(p)][address(p)].loss) then
    error "read of an entry not written";
  end;
  r := sram[bank(p)][address(p)];
  undefine sram[bank(p)][address(p)];
end;

-- Age the entry flags by one cycle and forget the entries that have left.
-- Records leave in order, so the ones still held are the latest.
procedure age(entered: boolean);
var kept: behind_t;
begin
  for i := LATENCY - 1 to 1 by -1 do
    recent[i] := recent[i - 1];
  end;
  recent[0] := entered;
  kept := 0;
  for i := 0 to LATENCY - 1 do
    if recent[i] then
      if kept < behind() then
        kept := kept + 1;
      else
        recent[i] := false;
      end;
    end;
  end;
end;

-- Number the records from the next one the checker expects, or from the
-- next push while it waits to resynchronize, since only differences matter.
procedure renumber();
var base: seq_t;
begin
  base := resync ? next_seq : expect;
  for b: bank_t do
    for a: address_t do
      if !isundefined(sram[b][a].seq) then
        sram[b][a].seq := (sram[b][a].seq + K - base) % K;
      end;
    end;
  end;
  for i := 0 to 1 do
    if i < in_flight then flight[i].seq := (flight[i].seq + K - base) % K; end;
  end;
  for i := 0 to QUEUE - 1 do
    if i < queued then queue[i].seq := (queue[i].seq + K - base) % K; end;
  end;
  if out_valid then out_data.seq := (out_data.seq + K - base) % K; end;
  if dropping then
    first := (first + K - base) % K;
    if FAULT = 4 then last_dropped := (last_dropped + K - base) % K; end;
  end;
  next_seq := (next_seq + K - base) % K;
  expect := (expect + K - base) % K;
end;

-- Move both pointers back by whole SRAM rows while the read pointer allows,
-- because a state and its rotation behave alike.
procedure rotate();
var row: array [address_t] of record_t;
begin
  while read_pointer >= 2 do
    for b: bank_t do
      for a: address_t do
        row[a] := sram[b][(a + 1) % (ENTRIES / 2)];
      end;
      for a: address_t do
        sram[b][a] := row[a];
      end;
    end;
    read_pointer := read_pointer - 2;
    write_pointer := (write_pointer + 2 * ENTRIES - 2) % (2 * ENTRIES);
  end;
end;

startstate "reset"
begin
  undefine sram;
  write_pointer := 0;
  read_pointer := 0;
  in_flight := 0;
  undefine flight;
  undefine queue;
  queued := 0;
  out_valid := false;
  undefine out_data;
  out_idle := true;
  dropping := false;
  undefine drops;
  undefine first;
  undefine last_dropped;
  next_seq := 0;
  expect := 0;
  resync := false;
  seen_loss := false;
  undefine since_loss;
  waiting := 0;
  for i := 0 to LATENCY - 1 do
    recent[i] := false;
  end;
end;

ruleset push: 0..1; ready: 0..1 do
  rule "cycle"
    true
  ==>
  var take: boolean;
      load: boolean;
      pop: boolean;
      held: fill_t;
      episode: boolean;
      queue_held: 0..QUEUE + 2;
      room_read: boolean;
      room_pair: boolean;
      write: boolean;
      written: record_t;
      bypass: boolean;
      read: boolean;
      pair: boolean;
      r: record_t;
      arrived: 0..2;
      arrival: array [0..1] of record_t;
      head: record_t;
  begin
    -- output stage
    take := out_valid & ready = 1;
    load := ready = 1 | !out_valid;
    pop := load & queued > 0;
    if take then
      check(out_data);
      waiting := 0;
    elsif ready = 1 & records_held() then
      if waiting = WAIT_MAX then
        error "records held with the receiver ready";
      end;
      waiting := waiting + 1;
    else
      waiting := 0;
    end;

    -- read room after this cycle's pop
    held := fill();
    episode := dropping;
    queue_held := queued + in_flight - (pop ? 1 : 0);
    room_read := queue_held < QUEUE + (FAULT = 3 ? 1 : 0);
    room_pair := queue_held + 1 < QUEUE;

    -- push side with the overflow rule
    write := false;
    bypass := false;
    undefine written;
    if push = 1 then
      r.loss := false;
      r.seq := next_seq;
      undefine r.drops;
      next_seq := (next_seq + 1) % K;
    end;
    if dropping then
      if push = 1 then
        if drops < DROP_MAX then drops := drops + 1; end;
        if FAULT = 4 then last_dropped := r.seq; end;
      end;
      if ENTRIES - held >= resume_free() then
        if ENTRIES - held > resume_free() then
          error "loss record written past the resume level";
        end;

        -- write the loss record, and count a push of the same cycle in it
        written.loss := true;
        written.seq := FAULT = 4 ? last_dropped : first;
        written.drops := drops;
        write := true;
        dropping := false;
        undefine drops;
        undefine first;
        undefine last_dropped;
      end;
    elsif push = 1 then
      if held = ENTRIES & !(FAULT = 5 & room_read) then
        dropping := true;
        drops := 1;
        first := r.seq;
        if FAULT = 4 then last_dropped := r.seq; end;
      else
        written := r;
        write := true;
      end;
    end;

    -- bypass, counting the queue without the pop
    if write & held = 0 & in_flight = 0 & queued < QUEUE then
      bypass := true;
      write := false;
    end;

    -- read side, waiting for a write to the same bank
    read := held > 0 & room_read;
    if read & write & bank(read_pointer) = bank(write_pointer) then
      if FAULT = 2 then
        write := false;
      else
        read := false;
      end;
    end;

    -- both banks in a cycle without a write, outside a drop episode
    pair := read & room_pair & !write & held >= 2 & !episode;

    -- SRAM banks
    arrived := in_flight;
    arrival := flight;
    if write then
      if !isundefined(sram[bank(write_pointer)][address(write_pointer)].loss) then
        error "write over an entry not yet read";
      end;
      sram[bank(write_pointer)][address(write_pointer)] := written;
      write_pointer := (write_pointer + 1) % (2 * ENTRIES);
    end;
    undefine flight;
    in_flight := 0;
    if read then
      take_entry(read_pointer, flight[0]);
      read_pointer := (read_pointer + 1) % (2 * ENTRIES);
      in_flight := 1;
    end;
    if pair then
      take_entry(read_pointer, flight[1]);
      read_pointer := (read_pointer + 1) % (2 * ENTRIES);
      in_flight := 2;
    end;

    -- output queue and output register
    if load then
      if pop then
        head := queue[0];
        for i := 0 to QUEUE - 1 do
          if i + 1 < QUEUE then queue[i] := queue[i + 1]; end;
        end;
        undefine queue[QUEUE - 1];
        queued := queued - 1;
        out_data := head;
        out_valid := true;
      else
        out_valid := false;
        undefine out_data;
      end;
    end;
    for i := 0 to 1 do
      if i < arrived then append(arrival[i]); end;
    end;
    if bypass then
      append(written);
    end;
    out_idle := fill() = 0 & in_flight = 0 & queued = 0 & !dropping & !out_valid;
    age(write | bypass);
    renumber();
    rotate();
  end;
end;

invariant "idle only when empty"
  out_idle -> (fill() = 0 & in_flight = 0 & queued = 0 & !dropping & !out_valid);

-- The check needs no rec_ready term, because an empty output register
-- loads in any case. In a steady drain it means one record per cycle.
invariant "output register empty behind an old record"
  !out_valid -> behind() <= young();

-- cases the run must reach
cover "SRAM part full"
  fill() = ENTRIES;
cover "dropping with the resume level almost reached"
  dropping & ENTRIES - fill() = RESUME_FREE - 1;
cover "drop count saturated"
  dropping & drops = DROP_MAX;
cover "loss record in the output register"
  out_valid & out_data.loss;
cover "loss record in the SRAM part"
  exists b: bank_t do exists a: address_t do
    !isundefined(sram[b][a].loss) & sram[b][a].loss
  end end;
cover "read in flight with the queue nearly full"
  in_flight = 1 & queued = QUEUE - 1;
cover "pair read in flight"
  in_flight = 2;
cover "SRAM part empty with the queue full"
  fill() = 0 & queued = QUEUE;
cover "output register empty behind a young record"
  !out_valid & behind() > 0;
