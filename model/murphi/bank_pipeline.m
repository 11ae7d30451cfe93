-- One bank pipeline, clock edge by clock edge, with its lock table, kept words, fill and
-- walker storage, and the lookup matrix port. Flows 0 and 1 share bucket 0, flow 2 is in
-- bucket 1, and fills go to bucket 0. Epochs are kept as lags behind the current epoch,
-- as in the message model. A read captures the word at its grant and a write changes the
-- memory at its grant, which gives the same order as the SRAM input registers because
-- the bank grants one access per cycle. The arbiter and the matrix port choose freely
-- among their eligible requests, which covers the credits and the round robin. The
-- walker matrix is a fixed delay of two cycles plus one per entry that it re-evaluates.
-- To keep the state space small, port 1 looks up flow 0 only and holds one lookup at a
-- time.

const
  PORTS: 2;
  BUCKETS: 2;
  WAYS: 2;
  FLOWS: 3;
  SLOTS: 2;                        -- reorder slots per port, also the queue depth
  KEPT: 1;                         -- kept words, fewer than the buckets (4 in the design)
  LAGS: 4;                         -- lag 3 stands for three or more

type
  port_t: 0..PORTS-1;
  bucket_t: 0..BUCKETS-1;
  way_t: 0..WAYS-1;
  flow_t: 0..FLOWS-1;
  slot_t: 0..SLOTS-1;
  kept_t: 0..KEPT-1;
  lag_t: 0..LAGS-1;
  delay_t: 0..WAYS+2;

  entry_t: record
    valid: boolean;
    flow: flow_t;
    epoch_lag: lag_t;
    verdict_lag: lag_t;
  end;
  word_t: array [way_t] of entry_t;

  slot_state_t: enum { SLOT_FREE, SLOT_QUEUED, SLOT_WAIT, SLOT_DONE };
  slot_r: record
    state: slot_state_t;
    flow: flow_t;
  end;
  rob_r: record
    slots: array [slot_t] of slot_r;
    head: slot_t;
    count: 0..SLOTS;
  end;

  -- reads in flight: granted (SRAM input registers) and sampled (compare next)
  access_kind_t: enum { ACCESS_NONE, ACCESS_LOOKUP, ACCESS_FILL, ACCESS_WALKER };
  access_r: record
    kind: access_kind_t;
    kept: kept_t;
  end;

  kept_state_t: enum { KEPT_FREE, KEPT_READ, KEPT_REQUEST, KEPT_MATRIX, KEPT_RECORD, KEPT_WRITE };
  kept_r: record
    state: kept_state_t;
    port: port_t;
    slot: slot_t;
    flow: flow_t;
    bucket: bucket_t;
    way: way_t;
    word: word_t;
    entry: entry_t;
  end;

  fill_state_t: enum { FILL_NONE, FILL_MATRIX, FILL_SLOT, FILL_READ, FILL_WRITE };
  fill_r: record
    state: fill_state_t;
    flow: flow_t;
    way: way_t;
    word: word_t;
    entry: entry_t;
  end;

  walker_state_t: enum { WALKER_IDLE, WALKER_NEXT, WALKER_READ, WALKER_MATRIX, WALKER_WRITE, WALKER_END };

  matrix_kind_t: enum { MATRIX_NONE, MATRIX_REFRESH, MATRIX_FILL };
  matrix_r: record
    kind: matrix_kind_t;
    kept: kept_t;
  end;

var
  -- LOOKUP PORTS
  rob: array [port_t] of rob_r;

  -- BANK
  memory: array [bucket_t] of word_t;
  lock: array [bucket_t] of boolean;
  granted: access_r;
  sampled: access_r;
  kept: array [kept_t] of kept_r;
  fill: fill_r;
  fill_waiting: boolean;           -- accepted fill waiting for its matrix read
  fill_waiting_flow: flow_t;

  -- LOOKUP MATRIX PORT
  matrix_granted: matrix_r;
  matrix_sampled: matrix_r;

  -- WALKER AND EPOCH
  walker_state: walker_state_t;
  walker_bucket: bucket_t;
  walker_delay: delay_t;
  walker_word: word_t;
  walker_new: word_t;
  advance_pending: boolean;

  refreshed: array [flow_t] of boolean;
  draining: boolean;

-- FUNCTIONS

function bucket_of(flow: flow_t): bucket_t;
begin
  if flow = 2 then return 1; else return 0; endif;
end;

function later(lag: lag_t): lag_t;
begin
  if lag = LAGS - 1 then return lag; else return lag + 1; endif;
end;

function current_entry(flow: flow_t): entry_t;
var entry: entry_t;
begin
  entry.valid := true;
  entry.flow := flow;
  entry.epoch_lag := 0;
  entry.verdict_lag := 0;
  return entry;
end;

procedure age_entry(var entry: entry_t);
begin
  if entry.valid then
    entry.epoch_lag := later(entry.epoch_lag);
    entry.verdict_lag := later(entry.verdict_lag);
  endif;
end;

procedure age_word(var word: word_t);
begin
  for w: way_t do age_entry(word[w]); endfor;
end;

procedure clear_entry(var entry: entry_t);
begin
  entry.valid := false;
  undefine entry.flow;
  undefine entry.epoch_lag;
  undefine entry.verdict_lag;
end;

procedure count_refresh(flow: flow_t);
begin
  assert !refreshed[flow] "flow refreshed twice in one epoch";
  refreshed[flow] := true;
end;

function holds(word: word_t; flow: flow_t): boolean;
begin
  return exists w: way_t do word[w].valid & word[w].flow = flow endexists;
end;

function find_way(word: word_t; flow: flow_t): way_t;
begin
  for w: way_t do
    if word[w].valid & word[w].flow = flow then return w; endif;
  endfor;
  error "flow not held";
end;

function kept_in_use(): 0..KEPT;
var count: 0..KEPT;
begin
  count := 0;
  for k: kept_t do
    if kept[k].state != KEPT_FREE then count := count + 1; endif;
  endfor;
  return count;
end;

function free_kept(): kept_t;
begin
  for k: kept_t do
    if kept[k].state = KEPT_FREE then return k; endif;
  endfor;
  error "no free kept word";
end;

function oldest_queued(p: port_t): slot_t;
var s: slot_t;
begin
  for i := 0 to SLOTS - 1 do
    s := (rob[p].head + i) % SLOTS;
    if i < rob[p].count & rob[p].slots[s].state = SLOT_QUEUED then return s; endif;
  endfor;
  error "no queued lookup";
end;

function has_queued(p: port_t): boolean;
begin
  return exists s: slot_t do rob[p].slots[s].state = SLOT_QUEUED endexists;
end;

function old_fill_in_flight(): boolean;
begin
  return !isundefined(fill.entry.valid) & fill.entry.epoch_lag != 0;
end;

function holders(b: bucket_t): 0..KEPT+2;
var count: 0..KEPT+2;
begin
  count := 0;
  for k: kept_t do
    if kept[k].state != KEPT_FREE & kept[k].bucket = b then count := count + 1; endif;
  endfor;
  if (fill.state = FILL_READ | fill.state = FILL_WRITE) & bucket_of(fill.flow) = b then
    count := count + 1;
  endif;
  if (walker_state = WALKER_READ | walker_state = WALKER_MATRIX | walker_state = WALKER_WRITE)
     & walker_bucket = b then
    count := count + 1;
  endif;
  return count;
end;

-- ELIGIBILITY FROM THE STATE BEFORE THE EDGE

function refresh_write(): boolean;
begin
  return exists k: kept_t do kept[k].state = KEPT_WRITE endexists;
end;

function write_pending(): boolean;
begin
  return refresh_write() | fill.state = FILL_WRITE | walker_state = WALKER_WRITE;
end;

-- read classes: 0 and 1 the lookup queues of ports 0 and 1, 2 the fill, 3 the walker
function read_eligible(class: 0..3): boolean;
begin
  if write_pending() then return false; endif;
  switch class
  case 0, 1:
    return has_queued(class)
           & !lock[bucket_of(rob[class].slots[oldest_queued(class)].flow)]
           & kept_in_use() < KEPT;
  case 2:
    return fill.state = FILL_SLOT & !lock[bucket_of(fill.flow)];
  case 3:
    return walker_state = WALKER_NEXT & !lock[walker_bucket];
  endswitch;
end;

function any_read_eligible(): boolean;
begin
  return exists class: 0..3 do read_eligible(class) endexists;
end;

-- matrix classes: a kept word with a stale request, or KEPT for the fill
function matrix_eligible(class: 0..KEPT): boolean;
begin
  if class < KEPT then
    return kept[class].state = KEPT_REQUEST;
  endif;
  return fill_waiting & fill.state = FILL_NONE;
end;

function any_matrix_eligible(): boolean;
begin
  return exists class: 0..KEPT do matrix_eligible(class) endexists;
end;

function idle(): boolean;
begin
  return walker_state = WALKER_IDLE & !fill_waiting & fill.state = FILL_NONE
         & forall p: port_t do rob[p].count = 0 endforall;
end;

-- EPOCH STEP

procedure start_epoch();
begin
  for b: bucket_t do age_word(memory[b]); endfor;
  for k: kept_t do
    if kept[k].state != KEPT_FREE then
      age_word(kept[k].word);
      if !isundefined(kept[k].entry.valid) then age_entry(kept[k].entry); endif;
    endif;
  endfor;
  if !isundefined(fill.entry.valid) then age_entry(fill.entry); endif;
  if fill.state = FILL_READ | fill.state = FILL_WRITE then age_word(fill.word); endif;
  for flow: flow_t do refreshed[flow] := false; endfor;
  walker_state := WALKER_NEXT;
  walker_bucket := 0;
end;

-- RESET

startstate "reset"
begin
  for p: port_t do
    for s: slot_t do rob[p].slots[s].state := SLOT_FREE; endfor;
    rob[p].head := 0;
    rob[p].count := 0;
  endfor;
  for b: bucket_t do
    for w: way_t do clear_entry(memory[b][w]); endfor;
    lock[b] := false;
  endfor;
  granted.kind := ACCESS_NONE;
  sampled.kind := ACCESS_NONE;
  for k: kept_t do kept[k].state := KEPT_FREE; endfor;
  fill.state := FILL_NONE;
  fill_waiting := false;
  matrix_granted.kind := MATRIX_NONE;
  matrix_sampled.kind := MATRIX_NONE;
  walker_state := WALKER_IDLE;
  advance_pending := false;
  for flow: flow_t do refreshed[flow] := false; endfor;
  draining := false;
end;

-- CLOCK EDGE

-- read: the read class granted, 4 for none. matrix: the matrix class granted, KEPT + 1 for none.
ruleset read: 0..4; matrix: 0..KEPT+1 do
  rule "clock edge"
    (read = 4 ? !any_read_eligible() : read_eligible(read))
    & (matrix = KEPT + 1 ? !any_matrix_eligible() : matrix_eligible(matrix))
  ==>
  var
    next_granted: access_r;
    k: kept_t;
    p: port_t;
    s: slot_t;
    b: bucket_t;
    word: word_t;
    changed: boolean;
    sweep_done: boolean;
    refresh_grant: boolean;
    fill_grant: boolean;
    walker_grant: boolean;
  begin
    -- Write-backs are decided from the state before the edge, like the reads in the guard.
    refresh_grant := refresh_write();
    fill_grant := fill.state = FILL_WRITE;
    walker_grant := walker_state = WALKER_WRITE;

    -- RETIRE
    for q: port_t do
      if rob[q].count > 0 & rob[q].slots[rob[q].head].state = SLOT_DONE then
        rob[q].slots[rob[q].head].state := SLOT_FREE;
        rob[q].head := (rob[q].head + 1) % SLOTS;
        rob[q].count := rob[q].count - 1;
      endif;
    endfor;

    -- WALKER MATRIX
    if walker_state = WALKER_MATRIX then
      if walker_delay = 0 then
        walker_state := WALKER_WRITE;
        undefine walker_delay;
      else
        walker_delay := walker_delay - 1;
      endif;
    endif;

    -- COMPARE
    switch sampled.kind
    case ACCESS_LOOKUP:
      k := sampled.kept;
      alias entry: kept[k] do
        if !holds(entry.word, entry.flow) then
          rob[entry.port].slots[entry.slot].state := SLOT_DONE;
          lock[entry.bucket] := false;
          entry.state := KEPT_FREE;
        else
          entry.way := find_way(entry.word, entry.flow);
          if entry.word[entry.way].epoch_lag = 0 then
            assert entry.word[entry.way].verdict_lag = 0 "current hit with an old verdict";
            rob[entry.port].slots[entry.slot].state := SLOT_DONE;
            lock[entry.bucket] := false;
            entry.state := KEPT_FREE;
          else
            entry.state := KEPT_REQUEST;
          endif;
        endif;
        if entry.state = KEPT_FREE then
          undefine entry.port;
          undefine entry.slot;
          undefine entry.flow;
          undefine entry.bucket;
          undefine entry.way;
          undefine entry.word;
          undefine entry.entry;
        endif;
      endalias;
    case ACCESS_FILL:
      b := bucket_of(fill.flow);
      if holds(fill.word, fill.flow) then
        fill.way := find_way(fill.word, fill.flow);
      elsif !fill.word[0].valid then
        fill.way := 0;
      elsif !fill.word[1].valid then
        fill.way := 1;
      else
        error "no way for a fill";
      endif;
      fill.state := FILL_WRITE;
    case ACCESS_WALKER:
      word := walker_word;
      changed := false;
      walker_delay := 2;
      for w: way_t do
        if word[w].valid & word[w].epoch_lag != 0 then
          count_refresh(word[w].flow);
          word[w] := current_entry(word[w].flow);
          changed := true;
          walker_delay := walker_delay + 1;
        endif;
      endfor;
      if changed then
        walker_new := word;
        walker_state := WALKER_MATRIX;
      else
        lock[walker_bucket] := false;
        undefine walker_word;
        undefine walker_delay;
        walker_state := WALKER_END;
      endif;
    else
    endswitch;
    sampled := granted;

    -- VERDICT SELECT AND MATRIX SAMPLE
    for j: kept_t do
      if kept[j].state = KEPT_RECORD then kept[j].state := KEPT_WRITE; endif;
    endfor;
    switch matrix_sampled.kind
    case MATRIX_REFRESH:
      k := matrix_sampled.kept;
      rob[kept[k].port].slots[kept[k].slot].state := SLOT_DONE;
      kept[k].state := KEPT_RECORD;
    case MATRIX_FILL:
      fill.state := FILL_SLOT;
    else
    endswitch;
    matrix_sampled := matrix_granted;
    switch matrix_sampled.kind
    case MATRIX_REFRESH:
      count_refresh(kept[matrix_sampled.kept].flow);
      kept[matrix_sampled.kept].entry := current_entry(kept[matrix_sampled.kept].flow);
    case MATRIX_FILL:
      fill.entry := current_entry(fill.flow);
    else
    endswitch;

    -- MATRIX GRANT
    undefine matrix_granted;
    matrix_granted.kind := MATRIX_NONE;
    if matrix < KEPT then
      kept[matrix].state := KEPT_MATRIX;
      matrix_granted.kind := MATRIX_REFRESH;
      matrix_granted.kept := matrix;
    elsif matrix = KEPT then
      fill.state := FILL_MATRIX;
      fill.flow := fill_waiting_flow;
      fill_waiting := false;
      undefine fill_waiting_flow;
      matrix_granted.kind := MATRIX_FILL;
    endif;

    -- BANK GRANT
    -- Write-backs go first and never wait. The lock is released at the write grant,
    -- because a read granted at the next edge reaches the macro after the write.
    undefine next_granted;
    next_granted.kind := ACCESS_NONE;
    if refresh_grant then
      for j: kept_t do
        if kept[j].state = KEPT_WRITE then k := j; endif;
      endfor;
      alias entry: kept[k] do
        assert memory[entry.bucket] = entry.word "refresh overwrites a newer word";
        memory[entry.bucket][entry.way] := entry.entry;
        lock[entry.bucket] := false;
        entry.state := KEPT_FREE;
        undefine entry.port;
        undefine entry.slot;
        undefine entry.flow;
        undefine entry.bucket;
        undefine entry.way;
        undefine entry.word;
        undefine entry.entry;
      endalias;
    elsif fill_grant then
      b := bucket_of(fill.flow);
      assert memory[b] = fill.word "fill overwrites a newer word";
      memory[b][fill.way] := fill.entry;
      refreshed[fill.flow] := false;
      lock[b] := false;
      fill.state := FILL_NONE;
      undefine fill.flow;
      undefine fill.way;
      undefine fill.word;
      undefine fill.entry;
    elsif walker_grant then
      assert memory[walker_bucket] = walker_word "walker overwrites a newer word";
      memory[walker_bucket] := walker_new;
      lock[walker_bucket] := false;
      undefine walker_word;
      undefine walker_new;
      walker_state := WALKER_END;
    elsif read = 0 | read = 1 then
      p := read;
      s := oldest_queued(p);
      k := free_kept();
      rob[p].slots[s].state := SLOT_WAIT;
      kept[k].state := KEPT_READ;
      kept[k].port := p;
      kept[k].slot := s;
      kept[k].flow := rob[p].slots[s].flow;
      kept[k].bucket := bucket_of(rob[p].slots[s].flow);
      kept[k].word := memory[kept[k].bucket];
      undefine rob[p].slots[s].flow;
      lock[kept[k].bucket] := true;
      next_granted.kind := ACCESS_LOOKUP;
      next_granted.kept := k;
    elsif read = 2 then
      b := bucket_of(fill.flow);
      fill.state := FILL_READ;
      fill.word := memory[b];
      lock[b] := true;
      next_granted.kind := ACCESS_FILL;
    elsif read = 3 then
      walker_state := WALKER_READ;
      walker_word := memory[walker_bucket];
      lock[walker_bucket] := true;
      next_granted.kind := ACCESS_WALKER;
    endif;
    granted := next_granted;

    -- SWEEP
    sweep_done := false;
    if walker_state = WALKER_END then
      if walker_bucket = BUCKETS - 1 then
        sweep_done := true;
      else
        walker_bucket := walker_bucket + 1;
        walker_state := WALKER_NEXT;
      endif;
    endif;

    -- EPOCH
    -- A fill reaches its bank within 128 cycles of its matrix read, while a sweep takes at
    -- least 512 bank cycles, so no sweep ends while an older fill is in flight.
    if sweep_done & !old_fill_in_flight() then
      undefine walker_bucket;
      if advance_pending then
        advance_pending := false;
        start_epoch();
      else
        walker_state := WALKER_IDLE;
      endif;
    endif;
  end;
endruleset;

-- INPUTS

-- Inputs arrive between edges and take effect at the next edge. More than one lookup of a
-- port may arrive between two edges, which only widens what is checked.
ruleset flow: flow_t do
  rule "port 0 accepts a lookup"
    !draining & rob[0].count < SLOTS
  ==>
  var s: slot_t;
  begin
    s := (rob[0].head + rob[0].count) % SLOTS;
    rob[0].slots[s].state := SLOT_QUEUED;
    rob[0].slots[s].flow := flow;
    rob[0].count := rob[0].count + 1;
  end;
endruleset;

rule "port 1 accepts a lookup of flow 0"
  !draining & rob[1].count = 0
==>
var s: slot_t;
begin
  s := rob[1].head;
  rob[1].slots[s].state := SLOT_QUEUED;
  rob[1].slots[s].flow := 0;
  rob[1].count := 1;
end;

ruleset flow: 0..1 do
  rule "fill port accepts a fill"
    !draining & !fill_waiting
  ==>
  begin
    fill_waiting := true;
    fill_waiting_flow := flow;
  end;
endruleset;

rule "ring advances the epoch"
  !draining & !advance_pending
==>
begin
  if walker_state = WALKER_IDLE then
    start_epoch();
  else
    advance_pending := true;
  endif;
end;

-- DEADLOCK

-- Once the inputs stop, every edge either makes progress or repeats the state, so a
-- drain that cannot reach the idle state is reported as a stuttering deadlock.
rule "inputs stop"
  !draining & !idle()
==>
begin
  draining := true;
end;

rule "drain completes"
  draining & idle()
==>
begin
  draining := false;
end;

-- PROPERTIES

invariant "every entry holds the verdict of its own epoch"
  forall b: bucket_t do forall w: way_t do
    memory[b][w].valid -> memory[b][w].verdict_lag = memory[b][w].epoch_lag
  endforall endforall;

invariant "an entry is at most two epochs old"
  forall b: bucket_t do forall w: way_t do
    memory[b][w].valid -> memory[b][w].epoch_lag <= 2
  endforall endforall;

invariant "a flow is held in one way at most"
  forall b: bucket_t do
    !(memory[b][0].valid & memory[b][1].valid & memory[b][0].flow = memory[b][1].flow)
  endforall;

invariant "a locked bucket has exactly one owner"
  forall b: bucket_t do
    holders(b) = (lock[b] ? 1 : 0)
  endforall;

invariant "a refresh write never waits"
  forall j: kept_t do forall k: kept_t do
    (j != k & kept[j].state = KEPT_WRITE) -> kept[k].state != KEPT_WRITE
  endforall endforall;

invariant "a kept word serves a waiting lookup"
  forall k: kept_t do
    (kept[k].state = KEPT_READ | kept[k].state = KEPT_REQUEST | kept[k].state = KEPT_MATRIX)
      -> rob[kept[k].port].slots[kept[k].slot].state = SLOT_WAIT
  endforall;
