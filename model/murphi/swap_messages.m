-- batch swap between the top and the partitions, one message a step

-- Partition 0 is modelled in full. Partition 1 stands for the other seven
-- and only holds words in its input FIFO for any number of steps, so that it
-- stalls the top through its credits at any time.

const
  BINS: 2;
  DEPTH: 2;
  FIFO_DEPTH: 2;
  BATCHES: 3;

  -- true takes a close when its word enters the input FIFO instead of at
  -- the FIFO head; kept to reproduce the first counterexample
  CLOSE_AT_ENTRY: false;

type
  bin_t: 0..BINS-1;
  index_t: 0..DEPTH-1;
  fill_count_t: 0..DEPTH;
  buf_t: 0..1;
  seq_t: 0..BATCHES;
  batch_t: 0..BATCHES-1;
  slot_t: 0..FIFO_DEPTH-1;
  level_t: 0..FIFO_DEPTH;
  bin_set_t: 0..(1 << BINS) - 1;

  buf_state_t: enum { FREE, FILL, CLOSED, DRAIN };

  word_t: record
    triangle: boolean;
    close_before: boolean;
    close_after: boolean;
    index: index_t;
    bins: array[bin_t] of boolean;
    batch: seq_t;
  end;

  partition_t: record
    fifo: array[slot_t] of word_t;
    level: level_t;
    before_taken: boolean;
    entry_closed: boolean;

    -- write side
    open_seq: seq_t;
    fill_valid: boolean;
    fill: buf_t;
    walking: boolean;
    walk_buf: buf_t;
    walk_index: index_t;
    walk_bins: array[bin_t] of boolean;

    -- buffers
    state: array[buf_t] of buf_state_t;
    seq: array[buf_t] of seq_t;
    mask: array[buf_t] of array[bin_t] of array[index_t] of boolean;
    flag: array[buf_t] of array[bin_t] of boolean;
    record_batch: array[buf_t] of array[index_t] of seq_t;

    -- read side
    replaying: boolean;
    replay_buf: buf_t;
    remaining: array[bin_t] of boolean;
  end;

var
  top_seq: seq_t;
  top_count: fill_count_t;
  credit: level_t;
  part: partition_t;
  other_credit: level_t;
  other_seq: seq_t;
  expected: array[batch_t] of array[bin_t] of array[index_t] of boolean;

-- helpers

function bin_in_set(set: bin_set_t; l: bin_t): boolean;
begin
  return ((set >> l) & 1) = 1;
end;

function drained(): boolean;
begin
  return top_seq = BATCHES & other_credit = FIFO_DEPTH
    & part.level = 0 & !part.walking & !part.replaying
    & forall b: buf_t do part.state[b] = FREE end;
end;

function before(s1: batch_t; l1: bin_t; i1: index_t; s2: batch_t; l2: bin_t; i2: index_t): boolean;
begin
  return s1 < s2 | (s1 = s2 & (l1 < l2 | (l1 = l2 & i1 < i2)));
end;

-- Masks and records are never cleared in the arrays. A free buffer holds
-- all ones in every mask and a record of no batch, the worst case of stale
-- or power-up contents, so that the state space holds one free buffer.
procedure scrub(b: buf_t);
begin
  for l: bin_t do
    part.flag[b][l] := false;
    for i: index_t do
      part.mask[b][l][i] := true;
    end;
  end;
  for i: index_t do
    part.record_batch[b][i] := BATCHES;
  end;
end;

procedure reset_all();
begin
  top_seq := 0;
  top_count := 0;
  credit := FIFO_DEPTH;
  other_credit := FIFO_DEPTH;

  undefine part.fifo;
  part.level := 0;
  part.before_taken := false;
  part.entry_closed := false;
  part.open_seq := 0;
  part.fill_valid := false;
  undefine part.fill;
  part.walking := false;
  undefine part.walk_buf;
  undefine part.walk_index;
  undefine part.walk_bins;
  for b: buf_t do
    part.state[b] := FREE;
    undefine part.seq[b];
    scrub(b);
  end;
  part.replaying := false;
  undefine part.replay_buf;
  undefine part.remaining;

  for s: batch_t do
    for l: bin_t do
      for i: index_t do
        expected[s][l][i] := false;
      end;
    end;
  end;
end;

-- a word reaches partition 0 over the spine
procedure deliver(w: word_t);
begin
  if part.level = FIFO_DEPTH then
    error "word arrives at a full input FIFO";
  end;
  part.fifo[part.level] := w;
  part.level := part.level + 1;
  credit := credit - 1;

  if CLOSE_AT_ENTRY & (w.close_before | w.close_after) & part.fill_valid then
    part.state[part.fill] := CLOSED;
    part.entry_closed := true;
  end;
end;

procedure deliver_other();
begin
  if other_credit = 0 then
    error "word arrives at a full input FIFO of another partition";
  end;
  other_credit := other_credit - 1;
end;

procedure close_open_batch();
begin
  if part.fill_valid then
    if !part.entry_closed then
      part.state[part.fill] := CLOSED;
    end;
    part.fill_valid := false;
    undefine part.fill;
  end;
  part.entry_closed := false;
  part.open_seq := part.open_seq + 1;
end;

procedure pop();
begin
  for k: slot_t do
    if k < FIFO_DEPTH - 1 then
      part.fifo[k] := part.fifo[k + 1];
    end;
  end;
  undefine part.fifo[FIFO_DEPTH - 1];
  part.level := part.level - 1;
  part.before_taken := false;
  credit := credit + 1;
end;

startstate "reset"
  reset_all();
end;

-- top: issue one triangle word

ruleset own_set: bin_set_t; other_covered: boolean; new_state: boolean; flush: boolean do
  rule "issue triangle"
    top_seq < BATCHES
  ==>
  var
    stored: boolean;
    close_before: boolean;
    close_after: boolean;
    closes: boolean;
    batch: seq_t;
    count: fill_count_t;
    index: index_t;
    w: word_t;
  begin
    stored := own_set != 0 | other_covered;
    close_before := new_state & top_count > 0;
    batch := top_seq;
    count := top_count;
    if close_before then
      batch := batch + 1;
      count := 0;
    end;

    -- a run ends after BATCHES closes
    if stored & batch < BATCHES then
      index := count;
      count := count + 1;
    end;
    close_after := (flush & count > 0) | count = DEPTH;
    closes := close_before | close_after;

    if ((stored & batch < BATCHES) | (!stored & closes))
       & (credit > 0 | !(closes | (stored & own_set != 0)))
       & (other_credit > 0 | !(closes | (stored & other_covered))) then
      if closes | (stored & own_set != 0) then
        undefine w;
        w.triangle := stored & own_set != 0;
        w.close_before := close_before;
        w.close_after := close_after;
        w.batch := batch;
        if w.triangle then
          w.index := index;
          for l: bin_t do
            w.bins[l] := bin_in_set(own_set, l);
            if w.bins[l] then
              expected[batch][l][index] := true;
            end;
          end;
        end;
        deliver(w);
      end;
      if closes | (stored & other_covered) then
        deliver_other();
      end;

      top_count := count;
      top_seq := batch;
      if close_after then
        top_seq := top_seq + 1;
        top_count := 0;
      end;
    end;
  end;
end;

-- top: register command closes the open batch

rule "flush command"
  top_seq < BATCHES & top_count > 0 & credit > 0 & other_credit > 0
==>
var
  w: word_t;
begin
  undefine w;
  w.triangle := false;
  w.close_before := false;
  w.close_after := true;
  w.batch := top_seq;
  deliver(w);
  deliver_other();
  top_seq := top_seq + 1;
  top_count := 0;
end;

-- other partitions: pop a word at any time
rule "other partition pops"
  other_credit < FIFO_DEPTH
==>
begin
  other_credit := other_credit + 1;
end;

-- writer: one mask write a step, ascending bins
rule "walk"
  part.walking
==>
var
  b: buf_t;
  l: bin_t;
  found: boolean;
begin
  b := part.walk_buf;
  found := false;
  for k: bin_t do
    if !found & part.walk_bins[k] then
      l := k;
      found := true;
    end;
  end;
  assert found "walk without a bin";

  if part.state[b] = FREE then
    error "mask write to a free buffer";
  end;
  if part.replaying & part.replay_buf = b & !part.remaining[l] then
    error "mask write to a bin that replay has already read";
  end;

  if part.flag[b][l] then
    part.mask[b][l][part.walk_index] := true;
  else
    for i: index_t do
      part.mask[b][l][i] := false;
    end;
    part.mask[b][l][part.walk_index] := true;
    part.flag[b][l] := true;
  end;
  part.walk_bins[l] := false;

  if forall k: bin_t do !part.walk_bins[k] end then
    part.walking := false;
    undefine part.walk_buf;
    undefine part.walk_index;
    undefine part.walk_bins;
  end;
end;

-- A word that stores nothing here is taken at the head even while the writer
-- walks, and a stored triangle only once the walk is over.

-- writer: close-before is taken at the head, ahead of its triangle
rule "take close before"
  part.level > 0 & (!part.walking | !part.fifo[0].triangle)
  & part.fifo[0].close_before & !part.before_taken
==>
begin
  if part.fifo[0].batch != part.open_seq + 1 then
    error "close before in the wrong batch";
  end;
  close_open_batch();
  part.before_taken := true;
end;

-- writer: triangle and close-after, popped together
rule "pop word"
  part.level > 0 & (!part.walking | !part.fifo[0].triangle)
  & (!part.fifo[0].close_before | part.before_taken)
  & (!part.fifo[0].triangle | part.fill_valid
     | exists b: buf_t do part.state[b] = FREE end)
==>
var
  w: word_t;
  b: buf_t;
  found: boolean;
begin
  w := part.fifo[0];
  if w.batch != part.open_seq then
    error "word of another batch at the head";
  end;
  cover "a close word taken during a walk"
    part.walking & !w.triangle & w.close_after;

  if w.triangle then
    if !part.fill_valid then
      found := false;
      for k: buf_t do
        if !found & part.state[k] = FREE then
          b := k;
          found := true;
        end;
      end;
      part.fill_valid := true;
      part.fill := b;
      part.state[b] := FILL;
      part.seq[b] := part.open_seq;
    end;
    b := part.fill;
    if part.state[b] != FILL & !part.entry_closed then
      error "record write to a buffer that is not filling";
    end;
    part.record_batch[b][w.index] := w.batch;
    part.walking := true;
    part.walk_buf := b;
    part.walk_index := w.index;
    part.walk_bins := w.bins;
  end;

  if w.close_after then
    close_open_batch();
  end;
  pop();
end;

-- replay: start the oldest closed batch
rule "start replay"
  !part.replaying
  & exists b: buf_t do part.state[b] = CLOSED end
==>
var
  b: buf_t;
begin
  if part.state[0] = CLOSED & part.state[1] = CLOSED then
    if part.seq[0] < part.seq[1] then b := 0; else b := 1; end;
  elsif part.state[0] = CLOSED then
    b := 0;
  else
    b := 1;
  end;
  part.state[b] := DRAIN;
  part.replaying := true;
  part.replay_buf := b;
  for l: bin_t do
    part.remaining[l] := part.flag[b][l]
      | (part.walking & part.walk_buf = b & part.walk_bins[l]);
  end;
end;

-- replay: once the writer has passed the lowest remaining bin, read its
-- mask and send its primitives in index order
rule "replay bin"
  part.replaying
  & exists l: bin_t do part.remaining[l] end
==>
var
  b: buf_t;
  l: bin_t;
  s: batch_t;
  found: boolean;
  passed: boolean;
  sent: boolean;
begin
  b := part.replay_buf;
  found := false;
  for k: bin_t do
    if !found & part.remaining[k] then
      l := k;
      found := true;
    end;
  end;
  passed := true;
  if part.walking & part.walk_buf = b then
    for k: bin_t do
      if k <= l & part.walk_bins[k] then
        passed := false;
      end;
    end;
  end;

  if passed then
    if !part.flag[b][l] then
      error "replay reads a bin whose flag is clear";
    end;
    if part.seq[b] >= BATCHES then
      error "replay of a buffer without a batch";
    end;
    s := part.seq[b];
    sent := false;

    for i: index_t do
      if part.mask[b][l][i] then
        if part.record_batch[b][i] != s then
          error "record of another batch replayed";
        end;
        if !expected[s][l][i] then
          error "primitive replayed twice or never sent";
        end;
        for s2: batch_t do
          for l2: bin_t do
            for i2: index_t do
              if expected[s2][l2][i2] & before(s2, l2, i2, s, l, i) then
                error "primitive lost or replayed out of order";
              end;
            end;
          end;
        end;
        expected[s][l][i] := false;
        sent := true;
      end;
    end;
    if !sent then
      error "bin read with an empty mask";
    end;
    part.remaining[l] := false;
  end;
end;

-- replay: after the last record read the buffer is released and its flags cleared
rule "release buffer"
  part.replaying
  & forall l: bin_t do !part.remaining[l] end
  & !(part.walking & part.walk_buf = part.replay_buf)
==>
var
  b: buf_t;
begin
  b := part.replay_buf;
  part.state[b] := FREE;
  undefine part.seq[b];
  scrub(b);
  part.replaying := false;
  undefine part.replay_buf;
  undefine part.remaining;
end;

-- every run ends drained, then starts again
rule "restart"
  drained()
==>
begin
  for s: batch_t do
    for l: bin_t do
      for i: index_t do
        if expected[s][l][i] then
          error "primitive never replayed";
        end;
      end;
    end;
  end;
  reset_all();
end;

invariant "credits match the input FIFO"
  credit + part.level = FIFO_DEPTH;

invariant "at most one fill buffer"
  !(part.state[0] = FILL & part.state[1] = FILL);

invariant "at most one buffer in replay"
  !(part.state[0] = DRAIN & part.state[1] = DRAIN);

invariant "close count never runs ahead of the top"
  part.open_seq <= top_seq;

liveness "every run drains"
  drained();
