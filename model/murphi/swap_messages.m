-- batch swap between the top and the partitions, one message a step

-- Partition 0 is modelled in full. Partition 1 stands for the other seven
-- and only holds words in its input FIFO for any number of steps, so that it
-- stalls the top through its credits at any time.

-- Every slice holds one index, so a record address is a slice number and
-- each mask slice is one bit. That bit is set by the slice's first write
-- and hidden by its flag otherwise, so only the flags are kept.

const
  BINS: 2;
  DEPTH: 2;
  SLICES: 2;
  FIFO_DEPTH: 2;
  BATCHES: 3;
  LIST_DEPTH: 2 * SLICES;

  -- true takes a close when its word enters the input FIFO instead of at
  -- the FIFO head; kept to reproduce the first counterexample
  CLOSE_AT_ENTRY: false;

type
  bin_t: 0..BINS-1;
  index_t: 0..DEPTH-1;
  fill_count_t: 0..DEPTH;
  buf_t: 0..1;
  slice_t: 0..SLICES-1;
  top_t: 0..SLICES;
  held_t: 0..SLICES;
  seq_t: 0..BATCHES;
  batch_t: 0..BATCHES-1;
  slot_t: 0..FIFO_DEPTH-1;
  level_t: 0..FIFO_DEPTH;
  list_slot_t: 0..LIST_DEPTH-1;
  list_level_t: 0..LIST_DEPTH;
  bin_set_t: 0..(1 << BINS) - 1;

  word_t: record
    triangle: boolean;
    close_before: boolean;
    close_after: boolean;
    index: index_t;
    bins: array[bin_t] of boolean;
    batch: seq_t;
  end;

  closed_t: record
    buffer: buf_t;
    base: slice_t;
    last: slice_t;
    seq: batch_t;
  end;

  partition_t: record
    fifo: array[slot_t] of word_t;
    level: level_t;
    before_taken: boolean;
    entry_closed: boolean;

    -- open batch
    open_seq: seq_t;
    fill_valid: boolean;
    fill: buf_t;
    fill_base: slice_t;
    fill_last: slice_t;
    fill_seq: batch_t;

    -- writer
    walking: boolean;
    walk_buf: buf_t;
    walk_base: slice_t;
    walk_address: slice_t;
    walk_bins: array[bin_t] of boolean;

    -- buffers
    held: array[buf_t] of held_t;
    top: array[buf_t] of top_t;
    newer: buf_t;
    flag: array[buf_t] of array[bin_t] of array[slice_t] of boolean;
    record_batch: array[buf_t] of array[slice_t] of seq_t;
    owner: array[buf_t] of array[slice_t] of seq_t;

    -- closed batches in close order, the one in replay first
    list: array[list_slot_t] of closed_t;
    list_level: list_level_t;

    -- read side
    replaying: boolean;
    remaining: array[bin_t] of boolean;
  end;

var
  top_seq: seq_t;
  top_count: fill_count_t;
  credit: level_t;
  part: partition_t;
  other_credit: level_t;
  expected: array[batch_t] of array[bin_t] of array[index_t] of boolean;

-- helpers

function bin_in_set(set: bin_set_t; l: bin_t): boolean;
begin
  return ((set >> l) & 1) = 1;
end;

function drained(): boolean;
begin
  return top_seq = BATCHES & other_credit = FIFO_DEPTH
    & part.level = 0 & !part.walking & !part.replaying & part.list_level = 0
    & forall b: buf_t do part.held[b] = 0 end;
end;

function before(s1: batch_t; l1: bin_t; i1: index_t; s2: batch_t; l2: bin_t; i2: index_t): boolean;
begin
  return s1 < s2 | (s1 = s2 & (l1 < l2 | (l1 = l2 & i1 < i2)));
end;

function free_found(): boolean;
begin
  return exists b: buf_t do part.held[b] = 0 end;
end;

function batches_in(b: buf_t): list_level_t;
var
  n: list_level_t;
begin
  n := (part.fill_valid & part.fill = b & !part.entry_closed ? 1 : 0);
  for k: list_slot_t do
    if k < part.list_level & part.list[k].buffer = b then
      n := n + 1;
    end;
  end;
  return n;
end;

function in_range(s: slice_t; base: slice_t; last: slice_t): boolean;
begin
  return base <= s & s <= last;
end;

-- Appending needs no open batch, room in the newer buffer, a close behind
-- the head, and every stored triangle in the FIFO within the buffer from
-- the newer buffer's top. The count thresholds are a free choice of the
-- rule that pops the word.
function append_fits(): boolean;
var
  complete: boolean;
  base: top_t;
begin
  if part.fill_valid | part.top[part.newer] = SLICES then
    return false;
  end;
  base := part.top[part.newer];
  complete := part.fifo[0].close_after;
  for k: slot_t do
    if k > 0 & k < part.level then
      if part.fifo[k].close_before | part.fifo[k].close_after then
        complete := true;
      end;
    end;
  end;
  for k: slot_t do
    if k < part.level & part.fifo[k].triangle then
      if base + part.fifo[k].index >= SLICES then
        return false;
      end;
    end;
  end;
  return complete;
end;

-- A released slice reads back as no batch, the worst case of stale or
-- power-up contents, so that a released slice has one state.
procedure scrub(b: buf_t; s: slice_t);
begin
  for l: bin_t do
    part.flag[b][l][s] := false;
  end;
  part.record_batch[b][s] := BATCHES;
  part.owner[b][s] := BATCHES;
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
  undefine part.fill_base;
  undefine part.fill_last;
  undefine part.fill_seq;

  part.walking := false;
  undefine part.walk_buf;
  undefine part.walk_base;
  undefine part.walk_address;
  undefine part.walk_bins;

  for b: buf_t do
    part.held[b] := 0;
    part.top[b] := 0;
    for s: slice_t do
      scrub(b, s);
    end;
  end;
  part.newer := 0;
  undefine part.list;
  part.list_level := 0;

  part.replaying := false;
  undefine part.remaining;

  for s: batch_t do
    for l: bin_t do
      for i: index_t do
        expected[s][l][i] := false;
      end;
    end;
  end;
end;

-- the open batch joins the list of closed batches
procedure list_open_batch();
var
  entry: closed_t;
begin
  if part.list_level = LIST_DEPTH then
    error "closed batch list overflow";
  end;
  entry.buffer := part.fill;
  entry.base := part.fill_base;
  entry.last := part.fill_last;
  entry.seq := part.fill_seq;
  part.list[part.list_level] := entry;
  part.list_level := part.list_level + 1;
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

  if CLOSE_AT_ENTRY & (w.close_before | w.close_after) & part.fill_valid
     & !part.entry_closed then
    list_open_batch();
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
      list_open_batch();
    end;
    part.top[part.fill] := part.fill_last + 1;
    part.fill_valid := false;
    undefine part.fill;
    undefine part.fill_base;
    undefine part.fill_last;
    undefine part.fill_seq;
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
  a: slice_t;
  l: bin_t;
  found: boolean;
begin
  b := part.walk_buf;
  a := part.walk_address;
  found := false;
  for k: bin_t do
    if !found & part.walk_bins[k] then
      l := k;
      found := true;
    end;
  end;
  assert found "walk without a bin";

  if part.owner[b][a] = BATCHES then
    error "mask write to a released slice";
  end;
  if part.replaying & part.list[0].buffer = b & part.list[0].base = part.walk_base
     & !part.remaining[l] then
    error "mask write to a bin that replay has already read";
  end;

  part.flag[b][l][a] := true;
  part.walk_bins[l] := false;

  if forall k: bin_t do !part.walk_bins[k] end then
    part.walking := false;
    undefine part.walk_buf;
    undefine part.walk_base;
    undefine part.walk_address;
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

-- writer: triangle and close-after, popped together. A new batch takes a
-- free buffer, or is appended to the newer one when append is chosen.
ruleset append: boolean do
  rule "pop word"
    part.level > 0 & (!part.walking | !part.fifo[0].triangle)
    & (!part.fifo[0].close_before | part.before_taken)
    & (append
       -> part.fifo[0].triangle & !part.fill_valid & !free_found() & append_fits())
    & (!append
       -> !part.fifo[0].triangle | part.fill_valid | free_found())
  ==>
  var
    w: word_t;
    b: buf_t;
    a: 0..SLICES + DEPTH;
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
        if append then
          b := part.newer;
          part.fill_base := part.top[b];
          cover "a batch appended behind another" true;
        else
          found := false;
          for k: buf_t do
            if !found & part.held[k] = 0 then
              b := k;
              found := true;
            end;
          end;
          part.fill_base := 0;
        end;
        part.fill_valid := true;
        part.fill := b;
        part.fill_seq := part.open_seq;
        part.held[b] := part.held[b] + 1;
        part.top[b] := SLICES;
        part.newer := b;
      end;

      b := part.fill;
      a := part.fill_base + w.index;
      if a >= SLICES then
        error "record address beyond the buffer";
      end;
      if part.owner[b][a] != BATCHES & part.owner[b][a] != w.batch then
        error "record write to a slice of another batch";
      end;
      part.owner[b][a] := w.batch;
      part.record_batch[b][a] := w.batch;
      part.fill_last := a;

      part.walking := true;
      part.walk_buf := b;
      part.walk_base := part.fill_base;
      part.walk_address := a;
      part.walk_bins := w.bins;
    end;

    if w.close_after then
      close_open_batch();
    end;
    pop();
  end;
end;

-- replay: start the oldest closed batch
rule "start replay"
  !part.replaying & part.list_level > 0
==>
var
  e: closed_t;
begin
  e := part.list[0];
  part.replaying := true;
  for l: bin_t do
    part.remaining[l] := exists s: slice_t do
        in_range(s, e.base, e.last) & part.flag[e.buffer][l][s]
      end
      | (part.walking & part.walk_buf = e.buffer & part.walk_base = e.base
         & part.walk_bins[l]);
  end;
end;

-- replay: once the writer has passed the lowest remaining bin, read its
-- slices within the batch and send its primitives in index order
rule "replay bin"
  part.replaying
  & exists l: bin_t do part.remaining[l] end
==>
var
  e: closed_t;
  l: bin_t;
  i: index_t;
  found: boolean;
  passed: boolean;
  sent: boolean;
begin
  e := part.list[0];
  found := false;
  for k: bin_t do
    if !found & part.remaining[k] then
      l := k;
      found := true;
    end;
  end;
  passed := true;
  if part.walking & part.walk_buf = e.buffer & part.walk_base = e.base then
    for k: bin_t do
      if k <= l & part.walk_bins[k] then
        passed := false;
      end;
    end;
  end;

  if passed then
    sent := false;
    for s: slice_t do
      if in_range(s, e.base, e.last) & part.flag[e.buffer][l][s] then
        i := s - e.base;
        cover "an appended batch replayed" e.base > 0;
        if part.record_batch[e.buffer][s] != e.seq then
          error "record of another batch replayed";
        end;
        if !expected[e.seq][l][i] then
          error "primitive replayed twice or never sent";
        end;
        for s2: batch_t do
          for l2: bin_t do
            for i2: index_t do
              if expected[s2][l2][i2] & before(s2, l2, i2, e.seq, l, i) then
                error "primitive lost or replayed out of order";
              end;
            end;
          end;
        end;
        expected[e.seq][l][i] := false;
        sent := true;
      end;
    end;
    if !sent then
      error "replay reads a bin without a flag in its batch";
    end;
    part.remaining[l] := false;
  end;
end;

-- replay: after the last record read the batch is released and the flags of
-- its slices cleared
rule "release batch"
  part.replaying
  & forall l: bin_t do !part.remaining[l] end
  & !(part.walking & part.walk_buf = part.list[0].buffer
      & part.walk_base = part.list[0].base)
==>
var
  e: closed_t;
begin
  e := part.list[0];
  for b: buf_t do
    for s: slice_t do
      if part.owner[b][s] = e.seq
         & !(b = e.buffer & in_range(s, e.base, e.last)) then
        error "batch released with a slice outside its range";
      end;
    end;
  end;
  for s: slice_t do
    if in_range(s, e.base, e.last) then
      scrub(e.buffer, s);
    end;
  end;
  part.held[e.buffer] := part.held[e.buffer] - 1;
  if part.held[e.buffer] = 0 then
    part.top[e.buffer] := 0;
  end;

  for k: list_slot_t do
    if k < LIST_DEPTH - 1 then
      part.list[k] := part.list[k + 1];
    end;
  end;
  undefine part.list[LIST_DEPTH - 1];
  part.list_level := part.list_level - 1;
  part.replaying := false;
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

invariant "held counts match the open and closed batches"
  forall b: buf_t do part.held[b] = batches_in(b) end;

invariant "closed batches in sequence order"
  forall k: list_slot_t do
    k + 1 >= part.list_level | part.list[k].seq < part.list[k + 1].seq
  end;

invariant "batches of a buffer do not overlap"
  forall j: list_slot_t do
    forall k: list_slot_t do
      j >= k | k >= part.list_level | part.list[j].buffer != part.list[k].buffer
      | part.list[j].last < part.list[k].base
    end
    & (j >= part.list_level | !part.fill_valid | part.entry_closed
       | part.list[j].buffer != part.fill | part.list[j].last < part.fill_base)
  end;

invariant "close count never runs ahead of the top"
  part.open_seq <= top_seq;

liveness "every run drains"
  drained();
