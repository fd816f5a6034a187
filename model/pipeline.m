-- Bank pipeline model

const
  SETS: 2;
  WAYS: 2;
  WORDS: 2;
  TAGS: 3;
  SET1_LINES: 1;
  ENTRIES: 2;
  QUEUE: 2;
  INPUT: 1;
  MAXOPS: 3;
  UPSETS: 0;
  ATOMICS: true;
  SECOND_WORD: false;

  -- Keep the must flag when a word of the same set replaces the buffered one.
  STICKY_MUST: true;

  -- Count the replays of a filled line against the replay queue room.
  RESERVE_ALL_REPLAYS: false;

  -- Replay every queued operation of a filled line, not only those queued for it.
  REPLAY_BY_LINE: true;

  -- An operation that misses again during its own line's replay (its set lost the
  -- line to a parity error) waits for the replay to end instead of rejoining it.
  LATE_REPLAY_WAITS: true;

  -- Leave the tag cycle free while a must word waits behind a data stage operation of another set.
  MUST_DRAIN_HOLD: true;

type
  set_t: 0..SETS-1;
  way_t: 0..WAYS-1;
  word_t: 0..WORDS-1;
  tag_t: 0..TAGS-1;
  line_t: 0..SETS*TAGS-1;
  entry_t: 0..ENTRIES-1;
  rank_t: 0..MAXOPS-1;
  input_t: 0..INPUT-1;
  queue_t: 0..QUEUE-1;

  kind_t: enum { LOAD, STORE, ATOMIC };

  -- A stale bit per word: the copy differs from the latest value.
  row_t: array [word_t] of boolean;

  op_t: record
    kind: kind_t;
    line: line_t;
    word: word_t;
    rank: rank_t;
    replay: boolean;
  end;

  cause_t: enum { FOR_LINE, FOR_SET, FOR_ENTRY };

  slot_t: record
    valid: boolean;
    op: op_t;
    cause: cause_t;
    entry: entry_t;
    late: boolean;
  end;

  stage_t: record
    valid: boolean;
    fill: boolean;
    entry: entry_t;
    op: op_t;
    way: way_t;
    row: row_t;
    chain_prev: boolean;
    chain_next: boolean;
    lost: boolean;
  end;

  way_info_t: record
    valid: boolean;
    dirty: boolean;
    tag: tag_t;
  end;

  tag_word_t: record
    ways: array [way_t] of way_info_t;
    lru: way_t;
  end;

  entry_state_t: enum { FREE, READOUT, WAITING, FILLED, REPLAYING };

  entry_rec_t: record
    state: entry_state_t;
    line: line_t;
    way: way_t;
    victim_valid: boolean;
    victim: line_t;
    has_primary: boolean;
    primary: op_t;
  end;

  -- Requests used: every kind to word 0 of each line, and to word 1 of line 0
  request_t: 0..3 * (SETS * TAGS - TAGS + SET1_LINES + 1);

  step_t: enum { DRAIN, PRIMARY, QUEUED };
  source_t: enum { NO_SOURCE, FILL_WRITE, PRIMARY_OP, QUEUE_OP, INPUT_OP };

var
  tag_ram: array [set_t] of tag_word_t;
  buffer: record
    valid: boolean;
    must: boolean;
    set: set_t;
    word: tag_word_t;
  end;
  data_ram: array [set_t] of array [way_t] of row_t;
  row_held: array [set_t] of array [way_t] of boolean;
  row_line: array [set_t] of array [way_t] of line_t;
  memory: array [line_t] of row_t;

  input: array [input_t] of record
    valid: boolean;
    op: op_t;
  end;
  data_stage: stage_t;
  row_stage: stage_t;
  execute_stage: stage_t;
  hold: record
    valid: boolean;
    line: line_t;
    row: row_t;
  end;
  queue: array [queue_t] of slot_t;
  entries: array [entry_t] of entry_rec_t;
  refill: record
    valid: boolean;
    entry: entry_t;
    row: row_t;
  end;
  phase_active: boolean;
  phase_entry: entry_t;
  phase_step: step_t;

  sweep: 0..SETS;
  upsets: 0..UPSETS;
  inflight: 0..MAXOPS;

-- Address functions

function SetOf(l: line_t): set_t;
begin
  return l / TAGS;
end;

function TagOf(l: line_t): tag_t;
begin
  return l % TAGS;
end;

function LineOf(s: set_t; t: tag_t): line_t;
begin
  return s * TAGS + t;
end;

function Request(n: request_t): op_t;
var o: op_t;
    target: 0..SETS * TAGS - TAGS + SET1_LINES;
begin
  o.kind := (n - 1) % 3 = 0 ? LOAD : ((n - 1) % 3 = 1 ? STORE : ATOMIC);
  target := (n - 1) / 3;
  if target = SETS * TAGS - TAGS + SET1_LINES then
    o.line := 0;
    o.word := 1;
  else
    o.line := target;
    o.word := 0;
  endif;
  o.rank := inflight;
  o.replay := false;
  return o;
end;

function Allowed(n: request_t): boolean;
begin
  return (ATOMICS | (n - 1) % 3 != 2) & (SECOND_WORD | n <= 3 * (SETS * TAGS - TAGS + SET1_LINES));
end;

function Effective(s: set_t): tag_word_t;
begin
  if buffer.valid & buffer.set = s then
    return buffer.word;
  endif;
  return tag_ram[s];
end;

function Holds(s: set_t; x: way_t; l: line_t): boolean;
var word: tag_word_t;
begin
  word := Effective(s);
  return word.ways[x].valid & word.ways[x].tag = TagOf(l) & SetOf(l) = s;
end;

function CleanWay(s: set_t; x: way_t): boolean;
var word: tag_word_t;
begin
  word := Effective(s);
  return word.ways[x].valid & !word.ways[x].dirty;
end;

function SameWays(a: tag_word_t; b: tag_word_t): boolean;
begin
  for x: way_t do
    if a.ways[x].valid != b.ways[x].valid | a.ways[x].dirty != b.ways[x].dirty then
      return false;
    endif;
    if a.ways[x].valid & a.ways[x].tag != b.ways[x].tag then
      return false;
    endif;
  endfor;
  return true;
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

-- A new request could wait: its set has a miss or a queued operation, or no entry is free
function MayWait(o: op_t): boolean;
var free_found: boolean;
begin
  free_found := false;
  for k: entry_t do
    if Active(k) then
      if SetOf(entries[k].line) = SetOf(o.line) then
        return true;
      endif;
    else
      free_found := true;
    endif;
  endfor;
  for i: queue_t do
    if queue[i].valid then
      if SetOf(queue[i].op.line) = SetOf(o.line) then
        return true;
      endif;
    endif;
  endfor;
  return !free_found;
end;

function InputCount(): 0..INPUT;
var n: 0..INPUT;
begin
  n := 0;
  for i: input_t do
    if input[i].valid then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

-- Stale bit bookkeeping

-- A new latest value of word w of line l makes every other copy of the word stale
procedure Supersede(l: line_t; w: word_t);
begin
  memory[l][w] := true;
  for s: set_t do
    for x: way_t do
      if row_held[s][x] then
        if row_line[s][x] = l then
          data_ram[s][x][w] := true;
        endif;
      endif;
    endfor;
  endfor;
  if data_stage.valid & !data_stage.fill then
    if data_stage.op.line = l then
      data_stage.row[w] := true;
    endif;
  endif;
  if row_stage.valid & !row_stage.fill then
    if row_stage.op.line = l then
      row_stage.row[w] := true;
    endif;
  endif;
  if execute_stage.valid & !execute_stage.fill then
    if execute_stage.op.line = l then
      execute_stage.row[w] := true;
    endif;
  endif;
  if hold.valid then
    if hold.line = l then
      hold.row[w] := true;
    endif;
  endif;
  if refill.valid then
    if entries[refill.entry].line = l then
      refill.row[w] := true;
    endif;
  endif;
end;

-- Accept the memory copy of a line as the latest value, after a specified loss
procedure Resync(l: line_t);
begin
  for w: word_t do
    if memory[l][w] then
      Supersede(l, w);
      memory[l][w] := false;
    endif;
  endfor;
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
  for i: input_t do
    if input[i].valid then
      Lower(input[i].op, o.rank);
    endif;
  endfor;
  if data_stage.valid & !data_stage.fill then
    Lower(data_stage.op, o.rank);
  endif;
  if row_stage.valid & !row_stage.fill then
    Lower(row_stage.op, o.rank);
  endif;
  if execute_stage.valid & !execute_stage.fill then
    Lower(execute_stage.op, o.rank);
  endif;
  for i: queue_t do
    if queue[i].valid then
      Lower(queue[i].op, o.rank);
    endif;
  endfor;
  for k: entry_t do
    if Active(k) then
      if entries[k].has_primary then
        Lower(entries[k].primary, o.rank);
      endif;
    endif;
  endfor;
  inflight := inflight - 1;
end;

function Older(o: op_t; p: op_t): boolean;
begin
  return p.line = o.line & p.word = o.word & p.rank < o.rank;
end;

-- Same-address order: no older operation to the word is still waiting
procedure CheckOrder(o: op_t);
begin
  for i: input_t do
    if input[i].valid then
      assert !Older(o, input[i].op) "operation overtakes an older one to its word (input)";
    endif;
  endfor;
  if data_stage.valid & !data_stage.fill then
    assert !Older(o, data_stage.op) "operation overtakes an older one to its word (data stage)";
  endif;
  if row_stage.valid & !row_stage.fill then
    assert !Older(o, row_stage.op) "operation overtakes an older one to its word (row stage)";
  endif;
  if execute_stage.valid & !execute_stage.fill then
    assert !Older(o, execute_stage.op) "operation overtakes an older one to its word (execute stage)";
  endif;
  for i: queue_t do
    if queue[i].valid then
      assert !Older(o, queue[i].op) "operation overtakes an older one to its word (replay queue)";
    endif;
  endfor;
  for k: entry_t do
    if Active(k) then
      if entries[k].has_primary then
        assert !Older(o, entries[k].primary) "operation overtakes an older one to its word (miss entry)";
      endif;
    endif;
  endfor;
end;

-- Replay queue

procedure Enqueue(o: op_t; c: cause_t; k: entry_t);
var placed: boolean;
begin
  placed := false;
  for i: queue_t do
    if !placed & !queue[i].valid then
      queue[i].valid := true;
      queue[i].op := o;
      queue[i].op.replay := false;
      queue[i].cause := c;
      queue[i].entry := k;
      queue[i].late := phase_active;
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

procedure ClearStage(var st: stage_t);
begin
  undefine st;
  st.valid := false;
end;

startstate
begin
  -- Tag macro powers up with arbitrary contents
  for s: set_t do
    for x: way_t do
      tag_ram[s].ways[x].valid := true;
      tag_ram[s].ways[x].dirty := true;
      tag_ram[s].ways[x].tag := 0;
      row_held[s][x] := false;
      undefine row_line[s][x];
      for w: word_t do
        data_ram[s][x][w] := true;
      endfor;
    endfor;
    tag_ram[s].lru := 0;
  endfor;
  for l: line_t do
    for w: word_t do
      memory[l][w] := false;
    endfor;
  endfor;

  undefine buffer;
  buffer.valid := false;
  for i: input_t do
    undefine input[i];
    input[i].valid := false;
  endfor;
  ClearStage(data_stage);
  ClearStage(row_stage);
  ClearStage(execute_stage);
  undefine hold;
  hold.valid := false;
  for i: queue_t do
    undefine queue[i];
    queue[i].valid := false;
  endfor;
  for k: entry_t do
    undefine entries[k];
    entries[k].state := FREE;
  endfor;
  undefine refill;
  refill.valid := false;
  phase_active := false;
  undefine phase_entry;
  undefine phase_step;
  sweep := 0;
  upsets := UPSETS;
  inflight := 0;
end;

-- One clock cycle of the bank with the inputs of that cycle
ruleset request: request_t; fill: 0..ENTRIES; upset: boolean do
rule "cycle"
  (request > 0 -> (sweep = SETS & inflight < MAXOPS & Allowed(request))) &
  (fill < ENTRIES -> (entries[fill].state = WAITING & !refill.valid)) &
  (upset -> (upsets > 0 & data_stage.valid & !data_stage.fill &
             !(buffer.valid & buffer.set = SetOf(data_stage.op.line))))
==>
var
  o: op_t;
  s: set_t;
  word: tag_word_t;
  new_word: tag_word_t;
  word_valid: boolean;
  word_must: boolean;
  word_set: set_t;
  proceed: boolean;
  hit: boolean;
  hit_way: way_t;
  cause_found: boolean;
  cause: cause_t;
  cause_entry: entry_t;
  victim_way: way_t;
  free_found: boolean;
  free_entry: entry_t;
  row: row_t;
  data_read: boolean;
  data_write: boolean;
  tag_read: boolean;
  issue_stage: stage_t;
  source: source_t;
  source_index: queue_t;
  c: op_t;
  follower: boolean;
  held: boolean;
  others: 0..QUEUE;
  ahead: 0..1;
  n: 0..INPUT;
  executed: boolean;
begin
  word_valid := false;
  undefine word_must;
  undefine word_set;
  undefine new_word;
  proceed := false;
  data_read := false;
  data_write := false;
  executed := execute_stage.valid;

  -- Execute stage: merge or atomic, row write, response
  if execute_stage.valid then
    o := execute_stage.op;
    if !execute_stage.lost then
      CheckOrder(o);
    endif;
    if execute_stage.chain_prev then
      assert hold.valid "chained atomic finds no hold register";
      assert hold.line = o.line "hold register holds another line";
      row := hold.row;
    else
      row := execute_stage.row;
    endif;
    if o.kind = ATOMIC & !execute_stage.lost then
      assert !row[o.word] "atomic works on a stale value";
    endif;
    if !execute_stage.lost then
      Supersede(o.line, o.word);
    endif;
    row[o.word] := false;
    if execute_stage.chain_next then
      hold.valid := true;
      hold.line := o.line;
      hold.row := row;
    else
      undefine hold;
      hold.valid := false;
      data_ram[SetOf(o.line)][execute_stage.way] := row;
      data_write := true;
    endif;
    Complete(execute_stage.op);
  endif;

  -- Row stage: loads select their word
  if row_stage.valid then
    if row_stage.op.kind = LOAD then
      CheckOrder(row_stage.op);
      assert !row_stage.row[row_stage.op.word] "load returns a stale value";
      Complete(row_stage.op);
      ClearStage(row_stage);
    endif;
  endif;

  -- Data stage: tag word, compare, data read
  if data_stage.valid then
    if data_stage.fill then
      s := SetOf(entries[data_stage.entry].line);
      word := Effective(s);
      new_word := word;
      new_word.ways[entries[data_stage.entry].way].valid := true;
      new_word.ways[entries[data_stage.entry].way].dirty := false;
      new_word.ways[entries[data_stage.entry].way].tag := TagOf(entries[data_stage.entry].line);
      new_word.lru := 1 - entries[data_stage.entry].way;
      word_valid := true;
      word_must := true;
      word_set := s;
    else
      o := data_stage.op;
      s := SetOf(o.line);
      word := Effective(s);
      if !data_stage.chain_prev then
        data_read := true;
      endif;
      if upset then
        -- Parity error: invalidate the set, drop its dirty lines, answer with an error
        upsets := upsets - 1;
        for x: way_t do
          if word.ways[x].valid & word.ways[x].dirty then
            cause_found := false;
            for k: entry_t do
              if Active(k) then
                if entries[k].victim_valid then
                  if entries[k].victim = LineOf(s, word.ways[x].tag) then
                    cause_found := true;
                  endif;
                endif;
              endif;
            endfor;
            if !cause_found then
              if row_stage.valid then
                if row_stage.op.line = LineOf(s, word.ways[x].tag) then
                  row_stage.lost := true;
                endif;
              endif;
              Resync(LineOf(s, word.ways[x].tag));
            endif;
          endif;
        endfor;
        new_word := word;
        for x: way_t do
          new_word.ways[x].valid := false;
          new_word.ways[x].dirty := false;
          undefine new_word.ways[x].tag;
        endfor;
        word_valid := true;
        word_must := true;
        word_set := s;
        Complete(data_stage.op);
      else
        -- Locks of miss entries and the join rule
        cause_found := false;
        undefine cause;
        undefine cause_entry;
        for k: entry_t do
          if Active(k) & !cause_found then
            if entries[k].line = o.line then
              if !(o.replay & phase_active & phase_entry = k) then
                cause_found := true;
                cause := FOR_LINE;
                cause_entry := k;
              endif;
            elsif entries[k].victim_valid then
              if entries[k].victim = o.line then
                cause_found := true;
                cause := FOR_SET;
                cause_entry := k;
              endif;
            endif;
          endif;
        endfor;
        if !cause_found & !o.replay then
          for i: queue_t do
            if queue[i].valid & !cause_found then
              if queue[i].op.line = o.line then
                cause_found := true;
                cause := queue[i].cause;
                cause_entry := queue[i].entry;
              endif;
            endif;
          endfor;
        endif;

        -- Hit or miss
        hit := false;
        undefine hit_way;
        for x: way_t do
          if word.ways[x].valid then
            if word.ways[x].tag = TagOf(o.line) then
              hit := true;
              hit_way := x;
            endif;
          endif;
        endfor;

        if !cause_found & !hit then
          free_found := false;
          undefine free_entry;
          for k: entry_t do
            if Active(k) then
              if !cause_found & SetOf(entries[k].line) = s then
                cause_found := true;
                cause := FOR_SET;
                cause_entry := k;
              endif;
            elsif !free_found then
              free_found := true;
              free_entry := k;
            endif;
          endfor;
          if !cause_found & !free_found then
            cause_found := true;
            cause := FOR_ENTRY;
            cause_entry := 0;
          endif;
          if !cause_found then
            -- Allocate a miss entry and choose the victim
            if !word.ways[0].valid then
              victim_way := 0;
            elsif !word.ways[1].valid then
              victim_way := 1;
            else
              victim_way := word.lru;
            endif;
            entries[free_entry].line := o.line;
            entries[free_entry].way := victim_way;
            entries[free_entry].victim_valid := word.ways[victim_way].valid;
            entries[free_entry].has_primary := true;
            entries[free_entry].primary := o;
            entries[free_entry].primary.replay := false;
            if word.ways[victim_way].valid then
              entries[free_entry].victim := LineOf(s, word.ways[victim_way].tag);
              assert row_held[s][victim_way] "victim row holds no line";
              assert row_line[s][victim_way] = entries[free_entry].victim "victim row holds another line";
              if word.ways[victim_way].dirty then
                entries[free_entry].state := READOUT;
              else
                for v: word_t do
                  assert !memory[entries[free_entry].victim][v] "clean victim differs from memory";
                  assert !data_ram[s][victim_way][v] "clean victim holds a stale value";
                endfor;
                entries[free_entry].state := WAITING;
              endif;
            else
              undefine entries[free_entry].victim;
              entries[free_entry].state := WAITING;
            endif;
          endif;
        endif;

        if cause_found then
          Enqueue(o, cause, cause_entry);
        elsif hit then
          proceed := true;
          data_stage.way := hit_way;
          new_word := word;
          new_word.lru := 1 - hit_way;
          word_must := false;
          if o.kind != LOAD & !word.ways[hit_way].dirty then
            new_word.ways[hit_way].dirty := true;
            word_must := true;
          endif;
          word_valid := true;
          word_set := s;
          if !data_stage.chain_prev then
            assert row_held[s][hit_way] "hit row holds no line";
            assert row_line[s][hit_way] = o.line "hit row holds another line";
            data_stage.row := data_ram[s][hit_way];
          endif;
        endif;
      endif;
    endif;
  endif;

  -- Data macro conflict
  assert !(data_read & data_write) "data macro read and write in one cycle";

  -- Tag stage: choose what issues a tag read
  source := NO_SOURCE;
  undefine source_index;
  undefine c;
  tag_read := false;
  follower := false;
  if sweep < SETS then
    source := NO_SOURCE;
  elsif (exists k: entry_t do entries[k].state = READOUT endexists) | refill.valid then
    source := NO_SOURCE;
  elsif phase_active then
    if phase_step = DRAIN then
      if !data_stage.valid & !row_stage.valid & !executed then
        source := FILL_WRITE;
      endif;
    elsif phase_step = PRIMARY then
      source := PRIMARY_OP;
      c := entries[phase_entry].primary;
    else
      -- Take every queued operation of the line, whatever it was queued for. A cause
      -- recorded at queueing goes stale when another replay opens a miss on this line.
      for i: queue_t do
        if source = NO_SOURCE & queue[i].valid then
          if (REPLAY_BY_LINE & queue[i].op.line = entries[phase_entry].line |
              !REPLAY_BY_LINE & queue[i].cause = FOR_LINE & queue[i].entry = phase_entry) &
             !(LATE_REPLAY_WAITS & queue[i].late) then
            source := QUEUE_OP;
            source_index := i;
            c := queue[i].op;
          endif;
        endif;
      endfor;
      if source = NO_SOURCE then
        -- Last replay of the line has entered: free the entry
        undefine entries[phase_entry];
        entries[phase_entry].state := FREE;
        phase_active := false;
        undefine phase_entry;
        undefine phase_step;
      endif;
    endif;
  endif;
  if source = NO_SOURCE & sweep = SETS & !phase_active & !refill.valid &
     !(exists k: entry_t do entries[k].state = READOUT | entries[k].state = FILLED endexists) then
    for i: queue_t do
      if source = NO_SOURCE & queue[i].valid then
        if (queue[i].cause = FOR_SET & !Active(queue[i].entry)) |
           (queue[i].cause = FOR_ENTRY & exists k: entry_t do !Active(k) endexists) then
          source := QUEUE_OP;
          source_index := i;
          c := queue[i].op;
        endif;
      endif;
    endfor;
    if source = NO_SOURCE & input[0].valid then
      source := INPUT_OP;
      c := input[0].op;
    endif;
  endif;

  -- Input hold rules
  held := false;
  if source = PRIMARY_OP | source = QUEUE_OP | source = INPUT_OP then
    -- Hold a new request that could wait while the queue is full. A replay takes
    -- back the entry that it leaves, and the primary and the replays of the filled
    -- line always hit, so counting them deadlocks a full queue.
    if source = INPUT_OP then
      if QueueCount() = QUEUE & MayWait(c) then
        held := true;
      endif;
    elsif RESERVE_ALL_REPLAYS then
      others := QueueCount();
      if source = QUEUE_OP then
        others := others - 1;
      endif;
      ahead := 0;
      if data_stage.valid & !data_stage.fill then
        ahead := 1;
      endif;
      if others + ahead + 1 > QUEUE then
        held := true;
      endif;
    endif;
    if proceed then
      if data_stage.op.kind = ATOMIC & c.kind = ATOMIC & data_stage.op.line = c.line & data_stage.op.word = c.word then
        follower := true;
      endif;
    endif;
    if !follower & row_stage.valid then
      if row_stage.op.kind != LOAD & !row_stage.chain_next then
        held := true;
      endif;
    endif;
    if !follower & proceed then
      if data_stage.op.kind != LOAD & data_stage.op.line = c.line then
        held := true;
      endif;
    endif;
  endif;
  if source != NO_SOURCE & MUST_DRAIN_HOLD & buffer.valid & data_stage.valid then
    if buffer.must then
      if data_stage.fill then
        if SetOf(entries[data_stage.entry].line) != buffer.set then
          held := true;
        endif;
      elsif SetOf(data_stage.op.line) != buffer.set then
        held := true;
      endif;
    endif;
  endif;
  if held then
    source := NO_SOURCE;
    follower := false;
  endif;

  -- Issue the tag read
  ClearStage(issue_stage);
  if source = FILL_WRITE then
    issue_stage.valid := true;
    issue_stage.fill := true;
    issue_stage.entry := phase_entry;
    phase_step := PRIMARY;
    tag_read := true;
  elsif source != NO_SOURCE then
    issue_stage.valid := true;
    issue_stage.fill := false;
    issue_stage.op := c;
    issue_stage.op.replay := (source != INPUT_OP);
    issue_stage.chain_prev := follower;
    issue_stage.chain_next := false;
    issue_stage.lost := false;
    for v: word_t do
      issue_stage.row[v] := false;
    endfor;
    tag_read := true;
    if source = PRIMARY_OP then
      entries[phase_entry].has_primary := false;
      undefine entries[phase_entry].primary;
      phase_step := QUEUED;
    elsif source = QUEUE_OP then
      Dequeue(source_index);
    else
      for i: input_t do
        if i < INPUT - 1 then
          input[i] := input[i + 1];
        endif;
      endfor;
      undefine input[INPUT - 1];
      input[INPUT - 1].valid := false;
    endif;
  endif;
  if follower then
    data_stage.chain_next := true;
  endif;

  -- Tag port: sweep, or drain the tag write buffer in a free cycle
  if sweep < SETS then
    for x: way_t do
      tag_ram[sweep].ways[x].valid := false;
      tag_ram[sweep].ways[x].dirty := false;
      tag_ram[sweep].ways[x].tag := 0;
    endfor;
    tag_ram[sweep].lru := 0;
    sweep := sweep + 1;
  elsif !tag_read & buffer.valid then
    tag_ram[buffer.set] := buffer.word;
    undefine buffer;
    buffer.valid := false;
  endif;

  -- Tag write buffer takes the data stage word
  if word_valid then
    if buffer.valid & buffer.set = word_set then
      buffer.word := new_word;
      if STICKY_MUST then
        buffer.must := buffer.must | word_must;
      else
        buffer.must := word_must;
      endif;
    elsif buffer.valid then
      if word_must then
        assert !buffer.must "must word meets a must word of another set";
        assert SameWays(buffer.word, tag_ram[buffer.set]) "buffered word that changes valid, dirty or tag is dropped";
        buffer.must := true;
        buffer.set := word_set;
        buffer.word := new_word;
      else
        assert SameWays(new_word, tag_ram[word_set]) "dropped word changes valid, dirty or tag";
      endif;
    else
      buffer.valid := true;
      buffer.must := word_must;
      buffer.set := word_set;
      buffer.word := new_word;
    endif;
  endif;

  -- Data macro: victim read-out, then refill write, in a free cycle
  if !data_read & !data_write then
    free_found := false;
    for k: entry_t do
      if !free_found & entries[k].state = READOUT then
        free_found := true;
        s := SetOf(entries[k].line);
        for v: word_t do
          assert !data_ram[s][entries[k].way][v] "write-back carries a stale value";
        endfor;
        memory[entries[k].victim] := data_ram[s][entries[k].way];
        entries[k].state := WAITING;
      endif;
    endfor;
    if !free_found & refill.valid then
      s := SetOf(entries[refill.entry].line);
      for v: word_t do
        assert !refill.row[v] "refill carries a stale value";
      endfor;
      data_ram[s][entries[refill.entry].way] := refill.row;
      row_held[s][entries[refill.entry].way] := true;
      row_line[s][entries[refill.entry].way] := entries[refill.entry].line;
      entries[refill.entry].state := FILLED;
      undefine refill;
      refill.valid := false;
    endif;
  endif;

  -- Advance the stages
  if executed then
    ClearStage(execute_stage);
  endif;
  if row_stage.valid then
    execute_stage := row_stage;
  endif;
  if proceed then
    row_stage := data_stage;
  else
    ClearStage(row_stage);
  endif;
  data_stage := issue_stage;

  -- Refill data arrives from the AXI side
  if fill < ENTRIES then
    refill.valid := true;
    refill.entry := fill;
    refill.row := memory[entries[fill].line];
  endif;

  -- Start the replay of a filled line
  if !phase_active then
    for k: entry_t do
      if !phase_active & entries[k].state = FILLED then
        entries[k].state := REPLAYING;
        phase_active := true;
        phase_entry := k;
        phase_step := DRAIN;
      endif;
    endfor;
  endif;

  -- New request at the input buffer, taken when the head has left or issues now
  if request > 0 & InputCount() < INPUT then
    n := InputCount();
    input[n].valid := true;
    input[n].op := Request(request);
    input[n].op.rank := inflight;
    input[n].op.replay := false;
    inflight := inflight + 1;
  endif;
end;
end;

-- Clean line agrees with memory
invariant "clean line holds the latest value"
  sweep = SETS ->
  forall s: set_t do forall x: way_t do
    (CleanWay(s, x) & row_held[s][x]) ->
    (!Holds(s, x, row_line[s][x]) |
     forall v: word_t do !memory[row_line[s][x]][v] & !data_ram[s][x][v] endforall)
  endforall endforall;

-- Line outside the cache is up to date in memory
invariant "uncached line is up to date in memory"
  sweep = SETS ->
  forall l: line_t do
    (exists x: way_t do Holds(SetOf(l), x, l) endexists |
     exists k: entry_t do entries[k].state = READOUT & entries[k].victim = l endexists |
     (execute_stage.valid & !execute_stage.fill & execute_stage.lost) |
     (row_stage.valid & !row_stage.fill & row_stage.lost)) |
    forall v: word_t do !memory[l][v] endforall
  endforall;
