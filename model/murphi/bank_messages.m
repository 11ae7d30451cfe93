-- Messages between the lookup ports, fill unit, walker, lookup matrix port and one bank.
-- Flows 0 and 1 share bucket 0, flow 2 is alone in bucket 1. Epochs are kept as lags
-- behind the current epoch, and an entry carries beside its epoch lag the lag of the
-- policy that its verdict came from, so a stale or lost write shows as a mismatch. Every
-- advance changes the policy, and a matrix commit and the advance that follows it are
-- one step here. Results are written straight into the reorder buffer, because that path
-- has no handshake. Fills go to bucket 0 only, to keep the state space small.

const
  PORTS: 2;
  BUCKETS: 2;
  WAYS: 2;
  FLOWS: 3;
  SLOTS: 2;                        -- reorder slots per port
  KEPT: 2;                         -- kept-word registers in the bank
  LAGS: 4;                         -- lag 3 stands for three or more

type
  port_t: 0..PORTS-1;
  bucket_t: 0..BUCKETS-1;
  way_t: 0..WAYS-1;
  flow_t: 0..FLOWS-1;
  slot_t: 0..SLOTS-1;
  kept_t: 0..KEPT-1;
  lag_t: 0..LAGS-1;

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

  kind_t: enum { REFRESH_REQUEST, REFRESH_WRITE, FILL_REQUEST, WALKER_WRITE, WALKER_RELEASE };
  message_t: record
    kind: kind_t;
    port: port_t;
    slot: slot_t;
    bucket: bucket_t;
    flow: flow_t;
    entry: entry_t;
    word: word_t;
  end;
  channel_t: record
    full: boolean;
    message: message_t;
  end;

  lock_t: enum { UNLOCKED, LOCK_LOOKUP, LOCK_FILL, LOCK_WALKER };
  kept_r: record
    busy: boolean;
    word: word_t;
    bucket: bucket_t;
    way: way_t;
  end;
  storage_r: record
    busy: boolean;
    word: word_t;
    bucket: bucket_t;
    way: way_t;
    entry: entry_t;
  end;

  walker_state_t: enum { WALKER_IDLE, WALKER_NEXT, WALKER_END };

var
  -- LOOKUP PORTS
  rob: array [port_t] of rob_r;

  -- BANK
  memory: array [bucket_t] of word_t;
  lock: array [bucket_t] of lock_t;
  kept: array [kept_t] of kept_r;
  fill_storage: storage_r;
  walker_storage: storage_r;
  to_bank_refresh: array [kept_t] of channel_t;
  to_bank_fill: channel_t;
  to_bank_walker: channel_t;

  -- LOOKUP MATRIX PORT
  to_matrix_refresh: array [kept_t] of channel_t;

  -- WALKER AND EPOCH
  advance_pending: boolean;
  walker_state: walker_state_t;
  walker_bucket: bucket_t;

  -- refreshes of each flow in the current epoch
  refreshed: array [flow_t] of boolean;

  -- no new lookup, fill or advance while draining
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

procedure send(var channel: channel_t; message: message_t);
begin
  assert !channel.full "message sent into a full channel";
  channel.full := true;
  channel.message := message;
end;

procedure consume(var channel: channel_t);
begin
  channel.full := false;
  undefine channel.message;
end;

-- The verdict of a result is checked where it is produced, so the slot keeps no data.
procedure post_result(p: port_t; s: slot_t);
begin
  if rob[p].slots[s].state != SLOT_WAIT then
    error "result for a slot that waits for none";
  endif;
  rob[p].slots[s].state := SLOT_DONE;
end;

procedure count_refresh(flow: flow_t);
begin
  assert !refreshed[flow] "flow refreshed twice in one epoch";
  refreshed[flow] := true;
end;

-- Every copy of a word ages with the memory, so that the lost-write checks still compare.
procedure start_epoch();
begin
  for b: bucket_t do age_word(memory[b]); endfor;
  for k: kept_t do
    if kept[k].busy then age_word(kept[k].word); endif;
    if to_bank_refresh[k].full then age_entry(to_bank_refresh[k].message.entry); endif;
  endfor;
  if fill_storage.busy then
    age_word(fill_storage.word);
    age_entry(fill_storage.entry);
  endif;
  if walker_storage.busy then age_word(walker_storage.word); endif;
  if to_bank_fill.full then age_entry(to_bank_fill.message.entry); endif;
  if to_bank_walker.full & to_bank_walker.message.kind = WALKER_WRITE then
    age_word(to_bank_walker.message.word);
  endif;
  for flow: flow_t do refreshed[flow] := false; endfor;
  walker_state := WALKER_NEXT;
  walker_bucket := 0;
end;

function holds(b: bucket_t; flow: flow_t): boolean;
begin
  return exists w: way_t do memory[b][w].valid & memory[b][w].flow = flow endexists;
end;

function find_way(b: bucket_t; flow: flow_t): way_t;
begin
  for w: way_t do
    if memory[b][w].valid & memory[b][w].flow = flow then
      return w;
    endif;
  endfor;
  error "flow not held";
end;

function old_fill_in_flight(): boolean;
begin
  return (to_bank_fill.full & to_bank_fill.message.entry.epoch_lag != 0)
         | (fill_storage.busy & fill_storage.entry.epoch_lag != 0);
end;

-- RESET

startstate "reset"
begin
  for p: port_t do
    for s: slot_t do
      rob[p].slots[s].state := SLOT_FREE;
    endfor;
    rob[p].head := 0;
    rob[p].count := 0;
  endfor;
  for b: bucket_t do
    for w: way_t do clear_entry(memory[b][w]); endfor;
    lock[b] := UNLOCKED;
  endfor;
  for k: kept_t do
    kept[k].busy := false;
    consume(to_bank_refresh[k]);
    consume(to_matrix_refresh[k]);
  endfor;
  fill_storage.busy := false;
  walker_storage.busy := false;
  consume(to_bank_fill);
  consume(to_bank_walker);
  advance_pending := false;
  walker_state := WALKER_IDLE;
  for flow: flow_t do refreshed[flow] := false; endfor;
  draining := false;
end;

-- LOOKUP PORTS

ruleset p: port_t; flow: flow_t do
  rule "port accepts a lookup"
    !draining & rob[p].count < SLOTS
  ==>
  var tail: slot_t;
  begin
    tail := (rob[p].head + rob[p].count) % SLOTS;
    rob[p].slots[tail].state := SLOT_QUEUED;
    rob[p].slots[tail].flow := flow;
    rob[p].count := rob[p].count + 1;
  end;
endruleset;

-- The reorder buffer returns only its head, so results leave in acceptance order.
ruleset p: port_t do
  rule "port returns its oldest result"
    rob[p].count > 0 & rob[p].slots[rob[p].head].state = SLOT_DONE
  ==>
  begin
    rob[p].slots[rob[p].head].state := SLOT_FREE;
    rob[p].head := (rob[p].head + 1) % SLOTS;
    rob[p].count := rob[p].count - 1;
  end;
endruleset;

-- BANK

function oldest_queued(p: port_t): slot_t;
var s: slot_t;
begin
  for i := 0 to SLOTS - 1 do
    s := (rob[p].head + i) % SLOTS;
    if i < rob[p].count & rob[p].slots[s].state = SLOT_QUEUED then
      return s;
    endif;
  endfor;
  error "no queued lookup";
end;

function has_queued(p: port_t): boolean;
begin
  return exists s: slot_t do rob[p].slots[s].state = SLOT_QUEUED endexists;
end;

-- Either port may be granted first, which covers oldest first. The read and the compare
-- are one step because a current hit or a miss writes nothing.
ruleset p: port_t; k: kept_t do
  rule "bank grants a lookup read"
    has_queued(p)
    & lock[bucket_of(rob[p].slots[oldest_queued(p)].flow)] = UNLOCKED
    & !kept[k].busy
    & (forall j: kept_t do j < k -> kept[j].busy endforall)
  ==>
  var s: slot_t; b: bucket_t; flow: flow_t; way: way_t; message: message_t;
  begin
    s := oldest_queued(p);
    flow := rob[p].slots[s].flow;
    b := bucket_of(flow);
    rob[p].slots[s].state := SLOT_WAIT;
    undefine rob[p].slots[s].flow;
    if !holds(b, flow) then
      post_result(p, s);
    else
      way := find_way(b, flow);
      if memory[b][way].epoch_lag = 0 then
        assert memory[b][way].verdict_lag = 0 "current hit with an old verdict";
        post_result(p, s);
      else
        lock[b] := LOCK_LOOKUP;
        kept[k].busy := true;
        kept[k].word := memory[b];
        kept[k].bucket := b;
        kept[k].way := way;
        undefine message;
        message.kind := REFRESH_REQUEST;
        message.port := p;
        message.slot := s;
        message.flow := flow;
        send(to_matrix_refresh[k], message);
      endif;
    endif;
  end;
endruleset;

-- Write-backs have no guard beyond their message, so they never wait.
ruleset k: kept_t do
  rule "bank writes a refresh"
    to_bank_refresh[k].full
  ==>
  begin
    alias message: to_bank_refresh[k].message; word: kept[k] do
      if message.kind != REFRESH_WRITE | !word.busy then
        error "unexpected message at the bank refresh input";
      endif;
      assert memory[word.bucket] = word.word "refresh overwrites a newer word";
      memory[word.bucket][word.way] := message.entry;
      lock[word.bucket] := UNLOCKED;
      word.busy := false;
      undefine word.word;
      undefine word.bucket;
      undefine word.way;
    endalias;
    consume(to_bank_refresh[k]);
  end;
endruleset;

rule "bank reads for a fill"
  to_bank_fill.full & !fill_storage.busy & lock[to_bank_fill.message.bucket] = UNLOCKED
==>
var b: bucket_t; way: way_t;
begin
  alias message: to_bank_fill.message do
    if message.kind != FILL_REQUEST then
      error "unexpected message at the bank fill input";
    endif;
    b := message.bucket;
    if holds(b, message.flow) then
      way := find_way(b, message.flow);
    elsif !memory[b][0].valid then
      way := 0;
    elsif !memory[b][1].valid then
      way := 1;
    else
      error "no way for a fill";
    endif;
    lock[b] := LOCK_FILL;
    fill_storage.busy := true;
    fill_storage.word := memory[b];
    fill_storage.bucket := b;
    fill_storage.way := way;
    fill_storage.entry := message.entry;
  endalias;
  consume(to_bank_fill);
end;

rule "bank writes a fill"
  fill_storage.busy
==>
begin
  assert memory[fill_storage.bucket] = fill_storage.word "fill overwrites a newer word";
  memory[fill_storage.bucket][fill_storage.way] := fill_storage.entry;
  lock[fill_storage.bucket] := UNLOCKED;
  refreshed[fill_storage.entry.flow] := false;
  fill_storage.busy := false;
  undefine fill_storage.word;
  undefine fill_storage.bucket;
  undefine fill_storage.way;
  undefine fill_storage.entry;
end;

-- The walker matrix is read as the bucket arrives, because the epoch cannot move
-- while a sweep runs.
rule "bank reads for the walker"
  walker_state = WALKER_NEXT & lock[walker_bucket] = UNLOCKED & !to_bank_walker.full
==>
var message: message_t; word: word_t; changed: boolean;
begin
  if walker_storage.busy then error "walker read while its word is held"; endif;
  lock[walker_bucket] := LOCK_WALKER;
  walker_storage.busy := true;
  walker_storage.word := memory[walker_bucket];
  walker_storage.bucket := walker_bucket;

  word := memory[walker_bucket];
  changed := false;
  for w: way_t do
    if word[w].valid & word[w].epoch_lag != 0 then
      count_refresh(word[w].flow);
      word[w] := current_entry(word[w].flow);
      changed := true;
    endif;
  endfor;
  undefine message;
  message.bucket := walker_bucket;
  if changed then
    message.kind := WALKER_WRITE;
    message.word := word;
  else
    message.kind := WALKER_RELEASE;
  endif;
  send(to_bank_walker, message);

  if walker_bucket = BUCKETS - 1 then
    walker_state := WALKER_END;
    undefine walker_bucket;
  else
    walker_bucket := walker_bucket + 1;
  endif;
end;

rule "bank writes for the walker"
  to_bank_walker.full
==>
var b: bucket_t;
begin
  b := to_bank_walker.message.bucket;
  if !walker_storage.busy | walker_storage.bucket != b then
    error "walker write without its read";
  endif;
  switch to_bank_walker.message.kind
  case WALKER_WRITE:
    assert memory[b] = walker_storage.word "walker overwrites a newer word";
    memory[b] := to_bank_walker.message.word;
  case WALKER_RELEASE:
  else
    error "unexpected message at the bank walker input";
  endswitch;
  lock[b] := UNLOCKED;
  walker_storage.busy := false;
  undefine walker_storage.word;
  undefine walker_storage.bucket;
  consume(to_bank_walker);
end;

-- LOOKUP MATRIX PORT

-- Requests are served in any order, which covers every priority and credit scheme.
ruleset k: kept_t do
  rule "matrix serves a stale hit"
    to_matrix_refresh[k].full & !to_bank_refresh[k].full
  ==>
  var write: message_t;
  begin
    alias message: to_matrix_refresh[k].message do
      if message.kind != REFRESH_REQUEST then
        error "unexpected message at the matrix refresh input";
      endif;
      count_refresh(message.flow);
      post_result(message.port, message.slot);
      undefine write;
      write.kind := REFRESH_WRITE;
      write.entry := current_entry(message.flow);
      send(to_bank_refresh[k], write);
    endalias;
    consume(to_matrix_refresh[k]);
  end;
endruleset;

-- FILL UNIT

-- The fill is accepted and reads the matrix in one step, since nothing can be seen
-- between the two.
ruleset flow: flow_t do
  rule "fill unit reads the matrix"
    !draining & !to_bank_fill.full & bucket_of(flow) = 0
  ==>
  var message: message_t;
  begin
    undefine message;
    message.kind := FILL_REQUEST;
    message.flow := flow;
    message.bucket := bucket_of(flow);
    message.entry := current_entry(flow);
    send(to_bank_fill, message);
  end;
endruleset;

-- WALKER AND EPOCH

-- A fill reaches its bank within a few tens of cycles of its matrix read, while a sweep
-- takes at least 512 bank cycles, so no sweep ends while an older fill is in flight.
rule "sweep ends"
  walker_state = WALKER_END & !to_bank_walker.full & !old_fill_in_flight()
==>
begin
  if advance_pending then
    advance_pending := false;
    start_epoch();
  else
    walker_state := WALKER_IDLE;
  endif;
end;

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

-- Once the inputs stop, every step of the drain consumes work, so a drain that cannot
-- reach the idle state stops with no rule enabled, which the verifier reports as a deadlock.
function idle(): boolean;
begin
  return walker_state = WALKER_IDLE & !to_bank_fill.full & !fill_storage.busy
         & forall p: port_t do rob[p].count = 0 endforall;
end;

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
    ((lock[b] = LOCK_LOOKUP) = (exists k: kept_t do kept[k].busy & kept[k].bucket = b endexists))
    & ((lock[b] = LOCK_FILL) = (fill_storage.busy & fill_storage.bucket = b))
    & ((lock[b] = LOCK_WALKER) = (walker_storage.busy & walker_storage.bucket = b))
  endforall;
