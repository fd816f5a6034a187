-- Bank and AXI manager messages

const
  SETS: 2;
  TAGS: 2;
  BEATS: 2;
  ENTRIES: 2;
  QUEUE: 2;
  MAXOPS: 2;

  -- The subordinate takes W data only while no R beat of it waits for the manager.
  W_WAITS_FOR_R: true;

  -- AR of a miss waits for the B of a write-back of the same line.
  AR_WAITS_FOR_B: true;

  -- AR waits until the victim is read into the victim buffer.
  AR_WAITS_FOR_READOUT: true;

type
  set_t: 0..SETS-1;
  tag_t: 0..TAGS-1;
  line_t: 0..SETS*TAGS-1;
  beat_t: 0..BEATS-1;
  entry_t: 0..ENTRIES-1;
  rank_t: 0..MAXOPS-1;
  queue_t: 0..QUEUE-1;

  kind_t: enum { LOAD, STORE };

  -- A stale bit per beat: the copy is older than the latest value.
  line_data_t: array [beat_t] of boolean;

  op_t: record
    kind: kind_t;
    line: line_t;
    beat: beat_t;
    rank: rank_t;
  end;

  entry_state_t: enum { FREE, MISS, REPLAY };

  entry_rec_t: record
    state: entry_state_t;
    line: line_t;
    victim_valid: boolean;
    victim: line_t;
    write_back: boolean;
    read_out: boolean;
    ar_sent: boolean;
    beats: 0..BEATS;
    primary_done: boolean;
    primary: op_t;
  end;

var
  -- Bank: one way per set, so every miss evicts
  tag_valid: array [set_t] of boolean;
  tag_dirty: array [set_t] of boolean;
  tag_line: array [set_t] of line_t;
  data: array [set_t] of line_data_t;
  data_line: array [set_t] of array [beat_t] of line_t;

  queue: array [queue_t] of record
    valid: boolean;
    op: op_t;
    late: boolean;
  end;
  entries: array [entry_t] of entry_rec_t;
  replaying: boolean;
  replay_entry: entry_t;

  -- Write-backs without B, by AXI ID
  write_backs: array [entry_t] of record
    valid: boolean;
    line: line_t;
  end;

  -- Victim buffer and its AW and W
  victim_buffer: record
    state: enum { EMPTY, FULL, AW_DONE };
    entry: entry_t;
    line: line_t;
    data: line_data_t;
    sent: 0..BEATS;
  end;

  -- Refill buffer, a full line of beat slots
  refill: array [beat_t] of record
    valid: boolean;
    entry: entry_t;
    beat: beat_t;
    data: boolean;
  end;

  -- AXI manager R register
  r_register: record
    valid: boolean;
    id: entry_t;
    line: line_t;
    beat: beat_t;
    data: boolean;
  end;

  -- Subordinate
  memory: array [line_t] of line_data_t;
  reads: array [entry_t] of record
    valid: boolean;
    line: line_t;
    sent: 0..BEATS;
  end;
  write_open: record
    valid: boolean;
    id: entry_t;
    line: line_t;
    data: line_data_t;
    received: 0..BEATS;
  end;
  b_pending: record
    valid: boolean;
    id: entry_t;
  end;

  inflight: 0..MAXOPS;

-- Address functions

function SetOf(l: line_t): set_t;
begin
  return l / TAGS;
end;

function Active(k: entry_t): boolean;
begin
  return entries[k].state != FREE;
end;

function QueueCount(): 0..QUEUE;
var n: 0..QUEUE;
begin
  n := 0;
  for i: queue_t do
    if queue[i].valid then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

-- A request to the line could wait: its set has a miss or a queued operation, or no entry is free
function MayWait(l: line_t): boolean;
var free_found: boolean;
begin
  free_found := false;
  for k: entry_t do
    if Active(k) then
      if SetOf(entries[k].line) = SetOf(l) then
        return true;
      endif;
    else
      free_found := true;
    endif;
  endfor;
  for i: queue_t do
    if queue[i].valid then
      if SetOf(queue[i].op.line) = SetOf(l) then
        return true;
      endif;
    endif;
  endfor;
  return !free_found;
end;

function Cached(l: line_t): boolean;
begin
  return tag_valid[SetOf(l)] & tag_line[SetOf(l)] = l;
end;

-- Latest values

procedure Supersede(l: line_t; b: beat_t);
begin
  memory[l][b] := true;
  for s: set_t do
    if !isundefined(data_line[s][b]) then
      if data_line[s][b] = l then
        data[s][b] := true;
      endif;
    endif;
  endfor;
  if victim_buffer.state != EMPTY then
    if victim_buffer.line = l then
      victim_buffer.data[b] := true;
    endif;
  endif;
  if write_open.valid then
    if write_open.line = l then
      write_open.data[b] := true;
    endif;
  endif;
  for i: beat_t do
    if refill[i].valid then
      if entries[refill[i].entry].line = l & refill[i].beat = b then
        refill[i].data := true;
      endif;
    endif;
  endfor;
  if r_register.valid then
    if r_register.line = l & r_register.beat = b then
      r_register.data := true;
    endif;
  endif;
end;

-- Operation ranks

procedure Lower(var o: op_t; r: rank_t);
begin
  if o.rank > r then
    o.rank := o.rank - 1;
  endif;
end;

procedure Complete(o: op_t);
begin
  for i: queue_t do
    if queue[i].valid then
      Lower(queue[i].op, o.rank);
    endif;
  endfor;
  for k: entry_t do
    if Active(k) & !entries[k].primary_done then
      Lower(entries[k].primary, o.rank);
    endif;
  endfor;
  inflight := inflight - 1;
end;

function Older(o: op_t; p: op_t): boolean;
begin
  return p.line = o.line & p.beat = o.beat & p.rank < o.rank;
end;

procedure CheckOrder(o: op_t);
begin
  for i: queue_t do
    if queue[i].valid then
      assert !Older(o, queue[i].op) "operation overtakes an older one to its word (replay queue)";
    endif;
  endfor;
  for k: entry_t do
    if Active(k) & !entries[k].primary_done then
      assert !Older(o, entries[k].primary) "operation overtakes an older one to its word (miss entry)";
    endif;
  endfor;
end;

-- Hit: load checks its data, store makes a new latest value
procedure Perform(o: op_t);
var s: set_t;
begin
  s := SetOf(o.line);
  CheckOrder(o);
  assert data_line[s][o.beat] = o.line "operation touches a row that holds another line";
  if o.kind = LOAD then
    assert !data[s][o.beat] "load returns a stale value";
  else
    Supersede(o.line, o.beat);
    data[s][o.beat] := false;
    tag_dirty[s] := true;
  endif;
  Complete(o);
end;

procedure Enqueue(o: op_t);
var placed: boolean;
begin
  placed := false;
  for i: queue_t do
    if !placed & !queue[i].valid then
      queue[i].valid := true;
      queue[i].op := o;
      queue[i].late := replaying;
      placed := true;
    endif;
  endfor;
  assert placed "replay queue overflow drops an admitted operation";
end;

procedure Dequeue(n: queue_t);
begin
  for i: queue_t do
    if i >= n & i < QUEUE - 1 then
      queue[i] := queue[i + 1];
    endif;
  endfor;
  undefine queue[QUEUE - 1];
  queue[QUEUE - 1].valid := false;
end;

-- Lookup of an admitted or replayed operation
procedure Lookup(o: op_t; replay: boolean);
var s: set_t;
    locked: boolean;
    free_found: boolean;
    free_entry: entry_t;
begin
  s := SetOf(o.line);
  locked := false;
  for k: entry_t do
    if Active(k) then
      if entries[k].line = o.line & !(replay & replaying & replay_entry = k) then
        locked := true;
      endif;
      if entries[k].victim_valid then
        if entries[k].victim = o.line then
          locked := true;
        endif;
      endif;
    endif;
  endfor;
  if !replay then
    for i: queue_t do
      if queue[i].valid then
        if queue[i].op.line = o.line then
          locked := true;
        endif;
      endif;
    endfor;
  endif;

  if !locked & Cached(o.line) then
    Perform(o);
  elsif !locked then
    -- Miss: one per set, and only with a free entry
    free_found := false;
    undefine free_entry;
    for k: entry_t do
      if Active(k) & SetOf(entries[k].line) = s then
        locked := true;
      elsif !Active(k) & !free_found then
        free_found := true;
        free_entry := k;
      endif;
    endfor;
    if locked | !free_found then
      Enqueue(o);
    else
      entries[free_entry].line := o.line;
      entries[free_entry].victim_valid := tag_valid[s];
      entries[free_entry].write_back := tag_valid[s] & tag_dirty[s];
      entries[free_entry].read_out := false;
      entries[free_entry].ar_sent := false;
      entries[free_entry].beats := 0;
      entries[free_entry].primary_done := false;
      entries[free_entry].primary := o;
      if tag_valid[s] then
        entries[free_entry].victim := tag_line[s];
      else
        undefine entries[free_entry].victim;
      endif;
      entries[free_entry].state := MISS;
    endif;
  else
    Enqueue(o);
  endif;
end;

startstate
begin
  for s: set_t do
    tag_valid[s] := false;
    tag_dirty[s] := false;
    undefine tag_line[s];
    for b: beat_t do
      data[s][b] := true;
      undefine data_line[s][b];
    endfor;
  endfor;
  for i: queue_t do
    undefine queue[i];
    queue[i].valid := false;
  endfor;
  for k: entry_t do
    undefine entries[k];
    entries[k].state := FREE;
    undefine write_backs[k];
    write_backs[k].valid := false;
    undefine reads[k];
    reads[k].valid := false;
  endfor;
  replaying := false;
  undefine replay_entry;
  undefine victim_buffer;
  victim_buffer.state := EMPTY;
  for b: beat_t do
    undefine refill[b];
    refill[b].valid := false;
  endfor;
  undefine r_register;
  r_register.valid := false;
  for l: line_t do
    for b: beat_t do
      memory[l][b] := false;
    endfor;
  endfor;
  undefine write_open;
  write_open.valid := false;
  undefine b_pending;
  b_pending.valid := false;
  inflight := 0;
end;

-- Core request admitted at the bank
ruleset kind: kind_t; l: line_t; b: beat_t do
rule "request"
  inflight < MAXOPS & !replaying & (QueueCount() < QUEUE | !MayWait(l)) &
  !(exists k: entry_t do entries[k].state = REPLAY endexists)
==>
var o: op_t;
begin
  o.kind := kind;
  o.line := l;
  o.beat := b;
  o.rank := inflight;
  inflight := inflight + 1;
  Lookup(o, false);
end;
end;

-- Victim read into the victim buffer
ruleset k: entry_t do
rule "victim read-out"
  entries[k].state = MISS & entries[k].write_back & !entries[k].read_out &
  victim_buffer.state = EMPTY & !write_backs[k].valid
==>
var s: set_t;
begin
  s := SetOf(entries[k].line);
  for b: beat_t do
    assert data_line[s][b] = entries[k].victim "victim row holds another line";
    assert !data[s][b] "write-back carries a stale value";
  endfor;
  victim_buffer.state := FULL;
  victim_buffer.entry := k;
  victim_buffer.line := entries[k].victim;
  victim_buffer.data := data[s];
  victim_buffer.sent := 0;
  entries[k].read_out := true;
  write_backs[k].valid := true;
  write_backs[k].line := entries[k].victim;
end;
end;

-- AW accepted by the manager and the subordinate
rule "aw"
  victim_buffer.state = FULL & !write_open.valid
==>
begin
  write_open.valid := true;
  write_open.id := victim_buffer.entry;
  write_open.line := victim_buffer.line;
  write_open.received := 0;
  undefine write_open.data;
  victim_buffer.state := AW_DONE;
end;

-- W beat, in AW order
rule "w"
  victim_buffer.state = AW_DONE &
  (!W_WAITS_FOR_R | (!r_register.valid & !exists k: entry_t do reads[k].valid endexists))
==>
var b: beat_t;
begin
  assert write_open.valid "W beat without an open AW";
  assert write_open.id = victim_buffer.entry "W beat of another write";
  b := victim_buffer.sent;
  assert write_open.received = b "W beat out of order";
  write_open.data[b] := victim_buffer.data[b];
  write_open.received := write_open.received + 1;
  if victim_buffer.sent = BEATS - 1 then
    undefine victim_buffer;
    victim_buffer.state := EMPTY;
  else
    victim_buffer.sent := victim_buffer.sent + 1;
  endif;
end;

-- Subordinate commits the write and answers B
rule "write commit"
  write_open.valid & write_open.received = BEATS & !b_pending.valid
==>
begin
  memory[write_open.line] := write_open.data;
  b_pending.valid := true;
  b_pending.id := write_open.id;
  undefine write_open;
  write_open.valid := false;
end;

-- B to the bank
rule "b"
  b_pending.valid
==>
begin
  assert write_backs[b_pending.id].valid "B for an ID without a write-back";
  undefine write_backs[b_pending.id];
  write_backs[b_pending.id].valid := false;
  undefine b_pending;
  b_pending.valid := false;
end;

-- AR issued
ruleset k: entry_t do
rule "ar"
  entries[k].state = MISS & !entries[k].ar_sent & !reads[k].valid &
  (!AR_WAITS_FOR_READOUT | !entries[k].write_back | entries[k].read_out) &
  (!AR_WAITS_FOR_B |
   !exists j: entry_t do write_backs[j].valid & write_backs[j].line = entries[k].line endexists)
==>
begin
  reads[k].valid := true;
  reads[k].line := entries[k].line;
  reads[k].sent := 0;
  entries[k].ar_sent := true;
end;
end;

-- Subordinate sends an R beat of any open read
ruleset k: entry_t do
rule "r beat"
  reads[k].valid & !r_register.valid
==>
begin
  r_register.valid := true;
  r_register.id := k;
  r_register.line := reads[k].line;
  r_register.beat := reads[k].sent;
  r_register.data := memory[reads[k].line][reads[k].sent];
  if reads[k].sent = BEATS - 1 then
    undefine reads[k];
    reads[k].valid := false;
  else
    reads[k].sent := reads[k].sent + 1;
  endif;
end;
end;

-- Manager passes the beat when the refill buffer has room
ruleset i: beat_t do
rule "r to bank"
  r_register.valid & !refill[i].valid &
  !exists j: beat_t do j < i & !refill[j].valid endexists
==>
var k: entry_t;
begin
  k := r_register.id;
  assert entries[k].state = MISS & entries[k].ar_sent "R beat for an entry that expects none";
  assert r_register.beat = entries[k].beats "R beat out of order";
  refill[i].valid := true;
  refill[i].entry := k;
  refill[i].beat := r_register.beat;
  refill[i].data := r_register.data;
  entries[k].beats := entries[k].beats + 1;
  undefine r_register;
  r_register.valid := false;
end;
end;

-- Refill beat written into the victim's rows, once the victim is read out
ruleset i: beat_t do
rule "refill write"
  refill[i].valid &
  (!entries[refill[i].entry].write_back | entries[refill[i].entry].read_out)
==>
var k: entry_t;
    s: set_t;
    b: beat_t;
begin
  k := refill[i].entry;
  s := SetOf(entries[k].line);
  b := refill[i].beat;
  assert !refill[i].data "refill carries a stale value";
  data[s][b] := refill[i].data;
  data_line[s][b] := entries[k].line;
  undefine refill[i];
  refill[i].valid := false;

  -- Tag write and replay start once the whole line is in
  if b = BEATS - 1 then
    assert entries[k].beats = BEATS "refill completes before its beats";
    tag_valid[s] := true;
    tag_dirty[s] := false;
    tag_line[s] := entries[k].line;
    entries[k].state := REPLAY;
  endif;
end;
end;

-- Replay of a filled line: primary, then the queued operations of the line
ruleset k: entry_t do
rule "replay"
  entries[k].state = REPLAY & (!replaying | replay_entry = k) &
  !exists i: beat_t do refill[i].valid endexists
==>
var o: op_t;
    found: boolean;
    index: queue_t;
begin
  replaying := true;
  replay_entry := k;
  if !entries[k].primary_done then
    o := entries[k].primary;
    entries[k].primary_done := true;
    undefine entries[k].primary;
    Lookup(o, true);
  else
    found := false;
    undefine index;
    for i: queue_t do
      if !found & queue[i].valid then
        if queue[i].op.line = entries[k].line & !queue[i].late then
          found := true;
          index := i;
        endif;
      endif;
    endfor;
    if found then
      o := queue[index].op;
      Dequeue(index);
      Lookup(o, true);
    else
      replaying := false;
      undefine replay_entry;
      for i: queue_t do
        if queue[i].valid then
          queue[i].late := false;
        endif;
      endfor;
      undefine entries[k];
      entries[k].state := FREE;
    endif;
  endif;
end;
end;

-- Replay of an operation whose cause has cleared
ruleset i: queue_t do
rule "replay queued"
  queue[i].valid & !replaying &
  !(exists k: entry_t do entries[k].state = REPLAY endexists) &
  !(exists j: queue_t do j < i & queue[j].valid & queue[j].op.line = queue[i].op.line endexists) &
  !(exists k: entry_t do Active(k) &
      (entries[k].line = queue[i].op.line |
       (entries[k].victim_valid & entries[k].victim = queue[i].op.line)) endexists) &
  (Cached(queue[i].op.line) |
   (!(exists k: entry_t do Active(k) & SetOf(entries[k].line) = SetOf(queue[i].op.line) endexists) &
    exists k: entry_t do !Active(k) endexists))
==>
var o: op_t;
begin
  o := queue[i].op;
  Dequeue(i);
  Lookup(o, true);
end;
end;

-- At most one miss per set
invariant "one miss per set"
  forall s: set_t do
    forall j: entry_t do forall k: entry_t do
      (j != k & Active(j) & Active(k)) -> SetOf(entries[j].line) != s | SetOf(entries[k].line) != s
    endforall endforall
  endforall;

-- A line outside the cache and outside the write path is up to date in memory
invariant "uncached line is up to date in memory"
  forall l: line_t do
    Cached(l) |
    (victim_buffer.state != EMPTY & victim_buffer.line = l) |
    (write_open.valid & write_open.line = l) |
    (exists k: entry_t do write_backs[k].valid & write_backs[k].line = l endexists) |
    forall b: beat_t do !memory[l][b] endforall
  endforall;
