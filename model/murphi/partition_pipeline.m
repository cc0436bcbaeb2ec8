-- partition pipeline, one rule firing per clock cycle

-- The file holds two local bins and three batches, so that a buffer is
-- filled again. make model also runs three bins and two batches, for walks
-- of three bins behind the start of replay.

const
  BINS: 2;
  DEPTH: 2;
  FIFO_DEPTH: 2;
  QUEUE_DEPTH: 3;
  OUT_DEPTH: 2;
  BATCHES: 3;

  -- true builds the remaining-bins register from the walk's bins after this
  -- cycle's write; kept to reproduce the second counterexample
  WALK_AFTER_WRITE: false;

  -- true issues a mask read without waiting for the writer to pass its bin;
  -- kept to reproduce the third counterexample
  SKIP_WALK_STALL: false;

type
  bin_t: 0..BINS-1;
  index_t: 0..DEPTH-1;
  count_t: 0..DEPTH;
  buf_t: 0..1;
  seq_t: 0..BATCHES;
  batch_t: 0..BATCHES-1;
  slot_t: 0..FIFO_DEPTH-1;
  level_t: 0..FIFO_DEPTH;
  qslot_t: 0..QUEUE_DEPTH-1;
  qlevel_t: 0..QUEUE_DEPTH;
  oslot_t: 0..OUT_DEPTH-1;
  olevel_t: 0..OUT_DEPTH;
  bin_set_t: 0..(1 << BINS) - 1;
  hold_t: 0..BINS;

  buf_state_t: enum { FREE, FILL, CLOSED, READ };
  input_t: enum { NONE, TRIANGLE, COMMAND };

  word_t: record
    triangle: boolean;
    close_before: boolean;
    close_after: boolean;
    index: index_t;
    bins: array[bin_t] of boolean;
    batch: seq_t;
  end;

  entry_t: record
    tag: buf_t;
    bin: bin_t;
    last_bin: boolean;
    has_data: boolean;
    flag: boolean;
    data: array[index_t] of boolean;
  end;

  working_t: record
    tag: buf_t;
    bin: bin_t;
    last_bin: boolean;
    first: boolean;
    bits: array[index_t] of boolean;
  end;

  primitive_t: record
    tag: buf_t;
    batch: batch_t;
    bin: bin_t;
    index: index_t;
    first: boolean;
    last_in_bin: boolean;
    last_of_batch: boolean;
    record_batch: seq_t;
  end;

var
  -- top
  top_seq: seq_t;
  top_count: count_t;
  credit: level_t;
  credit_return: boolean;
  hold: hold_t;

  -- input register and FIFO
  in_valid: boolean;
  in_word: word_t;
  fifo: array[slot_t] of word_t;
  level: level_t;
  before_taken: boolean;

  -- writer
  open_seq: seq_t;
  fill_valid: boolean;
  fill: buf_t;
  walking: boolean;
  walk_buf: buf_t;
  walk_index: index_t;
  walk_bins: array[bin_t] of boolean;
  record_write: boolean;
  record_write_batch: seq_t;

  -- buffers
  state: array[buf_t] of buf_state_t;
  seq: array[buf_t] of seq_t;
  mask: array[buf_t] of array[bin_t] of array[index_t] of boolean;
  flag: array[buf_t] of array[bin_t] of boolean;
  record_batch: array[buf_t] of array[index_t] of seq_t;
  read_issued: array[buf_t] of array[bin_t] of boolean;

  -- replay
  select_valid: boolean;
  select_buf: buf_t;
  remaining: array[bin_t] of boolean;
  queue: array[qslot_t] of entry_t;
  queue_level: qlevel_t;
  working_valid: boolean;
  working: working_t;
  index_valid: boolean;
  index_reg: primitive_t;
  record_valid: boolean;
  record_reg: primitive_t;
  out_fifo: array[oslot_t] of primitive_t;
  out_level: olevel_t;
  link_valid: boolean;
  link: primitive_t;

  -- scoreboard
  expected: array[batch_t] of array[bin_t] of array[index_t] of boolean;
  last_sent_valid: boolean;
  last_sent_batch: batch_t;
  last_sent_bin: bin_t;

-- helpers

function bin_in_set(set: bin_set_t; l: bin_t): boolean;
begin
  return ((set >> l) & 1) = 1;
end;

function set_size(set: bin_set_t): hold_t;
var
  n: hold_t;
begin
  n := 0;
  for l: bin_t do
    if bin_in_set(set, l) then
      n := n + 1;
    end;
  end;
  return n;
end;

function before(s1: batch_t; l1: bin_t; i1: index_t; s2: batch_t; l2: bin_t; i2: index_t): boolean;
begin
  return s1 < s2 | (s1 = s2 & (l1 < l2 | (l1 = l2 & i1 < i2)));
end;

function drained(): boolean;
begin
  return top_seq = BATCHES & !in_valid & level = 0 & !walking & !record_write
    & !select_valid & queue_level = 0 & !working_valid & !index_valid
    & !record_valid & out_level = 0 & !link_valid & !credit_return
    & forall b: buf_t do state[b] = FREE end;
end;

-- Masks and records are never cleared in the arrays. A free buffer holds
-- all ones in every mask and a record of no batch, the worst case of stale
-- or power-up contents, so that the state space holds one free buffer.
procedure scrub(b: buf_t);
begin
  for l: bin_t do
    flag[b][l] := false;
    read_issued[b][l] := false;
    for i: index_t do
      mask[b][l][i] := true;
    end;
  end;
  for i: index_t do
    record_batch[b][i] := BATCHES;
  end;
end;

procedure reset_all();
begin
  top_seq := 0;
  top_count := 0;
  credit := FIFO_DEPTH;
  credit_return := false;
  hold := 0;

  in_valid := false;
  undefine in_word;
  undefine fifo;
  level := 0;
  before_taken := false;

  open_seq := 0;
  fill_valid := false;
  undefine fill;
  walking := false;
  undefine walk_buf;
  undefine walk_index;
  undefine walk_bins;
  record_write := false;
  undefine record_write_batch;

  for b: buf_t do
    state[b] := FREE;
    undefine seq[b];
    scrub(b);
  end;

  select_valid := false;
  undefine select_buf;
  undefine remaining;
  undefine queue;
  queue_level := 0;
  working_valid := false;
  undefine working;
  index_valid := false;
  undefine index_reg;
  record_valid := false;
  undefine record_reg;
  undefine out_fifo;
  out_level := 0;
  link_valid := false;
  undefine link;

  for s: batch_t do
    for l: bin_t do
      for i: index_t do
        expected[s][l][i] := false;
      end;
    end;
  end;
  last_sent_valid := false;
  undefine last_sent_batch;
  undefine last_sent_bin;
end;

procedure close_open_batch();
begin
  if fill_valid then
    state[fill] := CLOSED;
    fill_valid := false;
    undefine fill;
  end;
  open_seq := open_seq + 1;
end;

-- scoreboard at the raster link
procedure check_link(w: primitive_t);
var
  more_in_bin: boolean;
  more_in_batch: boolean;
begin
  if w.record_batch != w.batch then
    error "record of another batch sent";
  end;
  if !expected[w.batch][w.bin][w.index] then
    error "primitive sent twice or never written";
  end;
  for s: batch_t do
    for l: bin_t do
      for i: index_t do
        if expected[s][l][i] & before(s, l, i, w.batch, w.bin, w.index) then
          error "primitive lost or sent out of order";
        end;
      end;
    end;
  end;
  expected[w.batch][w.bin][w.index] := false;

  if w.first != !(last_sent_valid & last_sent_batch = w.batch & last_sent_bin = w.bin) then
    error "first in bin wrong";
  end;
  more_in_bin := false;
  more_in_batch := false;
  for l: bin_t do
    for i: index_t do
      if expected[w.batch][l][i] then
        more_in_batch := true;
        if l = w.bin then
          more_in_bin := true;
        end;
      end;
    end;
  end;
  if w.last_in_bin = more_in_bin then
    error "last in bin wrong";
  end;
  if w.last_of_batch = more_in_batch then
    error "last of batch wrong";
  end;
  last_sent_valid := true;
  last_sent_batch := w.batch;
  last_sent_bin := w.bin;
end;

procedure load_working(e: entry_t);
begin
  working_valid := true;
  working.tag := e.tag;
  working.bin := e.bin;
  working.last_bin := e.last_bin;
  working.first := true;
  for i: index_t do
    working.bits[i] := e.data[i] & e.flag;
  end;
  if forall i: index_t do !working.bits[i] end then
    error "working mask loaded with an empty bin";
  end;
end;

procedure pop_queue();
begin
  for k: qslot_t do
    if k < QUEUE_DEPTH - 1 then
      queue[k] := queue[k + 1];
    end;
  end;
  undefine queue[QUEUE_DEPTH - 1];
  queue_level := queue_level - 1;
end;

procedure pop_fifo();
begin
  for k: slot_t do
    if k < FIFO_DEPTH - 1 then
      fifo[k] := fifo[k + 1];
    end;
  end;
  undefine fifo[FIFO_DEPTH - 1];
  level := level - 1;
end;

procedure pop_out();
begin
  for k: oslot_t do
    if k < OUT_DEPTH - 1 then
      out_fifo[k] := out_fifo[k + 1];
    end;
  end;
  undefine out_fifo[OUT_DEPTH - 1];
  out_level := out_level - 1;
end;

-- One clock cycle. Every decision is taken from the registers before the
-- edge, then the registers are updated from the link back to the top.
procedure cycle(source: input_t; own_set: bin_set_t; new_state: boolean; flush: boolean; ready: boolean);
var
  -- decisions
  send_link: boolean;
  load_link: boolean;
  pick: boolean;
  pick_index: index_t;
  found: boolean;
  last_in_bin: boolean;
  load_from_queue: boolean;
  select_load: boolean;
  select_buf_now: buf_t;
  candidate: array[bin_t] of boolean;
  have_candidate: boolean;
  select_bin: bin_t;
  issue: boolean;
  passed: boolean;
  more: boolean;
  write_now: boolean;
  walk_ending: boolean;
  write_buf: buf_t;
  write_bin: bin_t;
  write_index: index_t;
  head_valid: boolean;
  head_bypass: boolean;
  head: word_t;
  free_found: boolean;
  free_buf: buf_t;
  take_word: boolean;
  take_before: boolean;
  old_walk_bins: array[bin_t] of boolean;
  next_primitive: primitive_t;
  entry: entry_t;
  -- top
  stored: boolean;
  close_before: boolean;
  close_after: boolean;
  closes: boolean;
  batch: seq_t;
  count: count_t;
  index: index_t;
  word: word_t;
  send_word: boolean;
  returned: boolean;
  old_state: array[buf_t] of buf_state_t;
  record_read: boolean;
  record_read_buf: buf_t;
begin
  returned := credit_return;
  old_state := state;
  record_read := index_valid;
  if index_valid then
    record_read_buf := index_reg.tag;
  end;

  -- raster link: ready drives the load enable directly
  send_link := link_valid & ready;
  load_link := (!link_valid | ready) & out_level > 0;

  -- pick: the output FIFO's free count, counting the reads in flight, stalls it
  pick := working_valid
    & out_level + (index_valid ? 1 : 0) + (record_valid ? 1 : 0) < OUT_DEPTH;
  last_in_bin := false;
  if pick then
    found := false;
    for i: index_t do
      if !found & working.bits[i] then
        pick_index := i;
        found := true;
      end;
    end;
    last_in_bin := true;
    for i: index_t do
      if working.bits[i] & i != pick_index then
        last_in_bin := false;
      end;
    end;
  end;
  load_from_queue := (!working_valid | (pick & last_in_bin))
    & queue_level > 0 & queue[0].has_data;

  -- writer: bin selected this cycle, and whether it is the last of the walk
  write_now := walking;
  walk_ending := true;
  if walking then
    found := false;
    for l: bin_t do
      if !found & walk_bins[l] then
        write_bin := l;
        found := true;
      end;
    end;
    write_buf := walk_buf;
    write_index := walk_index;
    walk_ending := !exists l: bin_t do walk_bins[l] & l != write_bin end;
  end;

  -- bin selector: start the oldest closed batch or go on with the current one
  select_load := false;
  have_candidate := false;
  if select_valid then
    select_buf_now := select_buf;
    for l: bin_t do
      candidate[l] := remaining[l];
    end;
    have_candidate := true;
  elsif state[0] = CLOSED | state[1] = CLOSED then
    if state[0] = CLOSED & state[1] = CLOSED then
      if seq[0] < seq[1] then select_buf_now := 0; else select_buf_now := 1; end;
    elsif state[0] = CLOSED then
      select_buf_now := 0;
    else
      select_buf_now := 1;
    end;
    select_load := true;
    have_candidate := true;
    for l: bin_t do
      candidate[l] := flag[select_buf_now][l];
      if walking & walk_buf = select_buf_now & walk_bins[l] then
        if !(WALK_AFTER_WRITE & l = write_bin) then
          candidate[l] := true;
        end;
      end;
    end;
  end;

  issue := false;
  if have_candidate then
    found := false;
    for l: bin_t do
      if !found & candidate[l] then
        select_bin := l;
        found := true;
      end;
    end;
    if select_load & !found then
      error "closed batch without a bin";
    end;
    if found then
      -- the writer has passed a bin once it selected it in an earlier cycle
      passed := true;
      if walking & walk_buf = select_buf_now then
        for l: bin_t do
          if walk_bins[l] & l <= select_bin then
            passed := false;
          end;
        end;
      end;
      cover "a mask read waits for the writer" !passed;

      -- The comparator tests the selected bin alone, which is the same stall
      -- while every bin of the walk is a candidate. The stall should act
      -- only in the first cycle of a walk, after a close at its pop.
      if !WALK_AFTER_WRITE & walking & walk_buf = select_buf_now then
        if passed = walk_bins[select_bin] then
          error "walk stall differs from a test of the selected bin";
        end;
        if !passed & !record_write then
          error "walk stall after the first cycle of the walk";
        end;
      end;
      issue := (passed | SKIP_WALK_STALL) & queue_level < QUEUE_DEPTH;
    end;
  end;

  -- input FIFO head, with bypass of the input register when the FIFO is empty
  head_valid := level > 0 | in_valid;
  head_bypass := level = 0 & in_valid;
  if level > 0 then
    head := fifo[0];
  elsif in_valid then
    head := in_word;
  end;

  -- top: next word on the spine, a close-only word during a hold too
  send_word := false;
  if hold > 0 then
    hold := hold - 1;
  end;
  if source != NONE & top_seq < BATCHES then
    undefine word;
    if source = COMMAND then
      if top_count > 0 then
        word.triangle := false;
        word.close_before := false;
        word.close_after := true;
        word.batch := top_seq;
        send_word := credit > 0;
        if send_word then
          top_seq := top_seq + 1;
          top_count := 0;
        end;
      end;
    else
      -- own_set 0 stands for a triangle stored for other partitions only
      stored := true;
      close_before := new_state & top_count > 0;
      batch := top_seq;
      count := top_count;
      if close_before then
        batch := batch + 1;
        count := 0;
      end;
      if batch < BATCHES then
        index := count;
        count := count + 1;
        close_after := flush | count = DEPTH;
        closes := close_before | close_after;
        if closes | own_set != 0 then
          word.triangle := own_set != 0;
          word.close_before := close_before;
          word.close_after := close_after;
          word.batch := batch;
          if own_set != 0 then
            word.index := index;
            for l: bin_t do
              word.bins[l] := bin_in_set(own_set, l);
            end;
          end;
          send_word := credit > 0;
        end;
        if send_word | !(closes | own_set != 0) then
          if own_set != 0 then
            for l: bin_t do
              if bin_in_set(own_set, l) then
                expected[batch][l][index] := true;
              end;
            end;
          end;
          top_seq := batch;
          top_count := count;
          if close_after then
            top_seq := top_seq + 1;
            top_count := 0;
          end;
          if set_size(own_set) > 1 then
            hold := set_size(own_set) - 1;
          end;
        end;
      end;
    end;
  end;

  -- updates, link first

  if send_link then
    check_link(link);
  end;
  if load_link then
    link_valid := true;
    link := out_fifo[0];
    pop_out();
  elsif send_link then
    link_valid := false;
    undefine link;
  end;

  if record_valid then
    if out_level = OUT_DEPTH then
      error "output FIFO overflow";
    end;
    out_fifo[out_level] := record_reg;
    out_level := out_level + 1;
  end;

  -- record read of the index register, then release after the batch's last one
  if index_valid then
    if state[index_reg.tag] != READ then
      error "record read of a buffer that replay does not own";
    end;
    record_valid := true;
    record_reg := index_reg;
    record_reg.record_batch := record_batch[index_reg.tag][index_reg.index];
    if index_reg.last_of_batch then
      if select_valid & select_buf = index_reg.tag then
        error "buffer released while reads are still to be issued";
      end;
      for k: qslot_t do
        if k < queue_level & queue[k].tag = index_reg.tag then
          error "buffer released with a read in the queue";
        end;
      end;
      if working_valid & working.tag = index_reg.tag then
        error "buffer released while its working mask is picked";
      end;
      if walking & walk_buf = index_reg.tag then
        error "buffer released while the writer walks it";
      end;
      state[index_reg.tag] := FREE;
      undefine seq[index_reg.tag];
      scrub(index_reg.tag);
    end;
  else
    record_valid := false;
    undefine record_reg;
  end;

  if pick then
    next_primitive.tag := working.tag;
    next_primitive.batch := seq[working.tag];
    next_primitive.bin := working.bin;
    next_primitive.index := pick_index;
    next_primitive.first := working.first;
    next_primitive.last_in_bin := last_in_bin;
    next_primitive.last_of_batch := last_in_bin & working.last_bin;
    index_valid := true;
    index_reg := next_primitive;
    undefine index_reg.record_batch;
    working.bits[pick_index] := false;
    working.first := false;
    if last_in_bin then
      working_valid := false;
      undefine working;
    end;
  else
    index_valid := false;
    undefine index_reg;
  end;

  -- queue: the macro reads the address issued at the previous edge
  for k: qslot_t do
    if k < queue_level & !queue[k].has_data then
      if write_now & write_buf = queue[k].tag & write_bin = queue[k].bin then
        error "mask read of a bin written at the same edge";
      end;
      queue[k].has_data := true;
      queue[k].flag := flag[queue[k].tag][queue[k].bin];
      for i: index_t do
        queue[k].data[i] := mask[queue[k].tag][queue[k].bin][i];
      end;
    end;
  end;
  if load_from_queue then
    load_working(queue[0]);
    pop_queue();
  end;

  if issue then
    if read_issued[select_buf_now][select_bin] then
      error "bin read twice";
    end;
    read_issued[select_buf_now][select_bin] := true;
    undefine entry;
    entry.tag := select_buf_now;
    entry.bin := select_bin;
    more := false;
    for l: bin_t do
      if candidate[l] & l != select_bin then
        more := true;
      end;
    end;
    entry.last_bin := !more;
    entry.has_data := false;
    queue[queue_level] := entry;
    queue_level := queue_level + 1;
    candidate[select_bin] := false;
  end;
  if have_candidate then
    if select_load then
      state[select_buf_now] := READ;
    end;
    if exists l: bin_t do candidate[l] end then
      select_valid := true;
      select_buf := select_buf_now;
      remaining := candidate;
    else
      select_valid := false;
      undefine select_buf;
      undefine remaining;
    end;
  end;

  -- writer: record write in the cycle after the pop
  if record_write then
    if record_read & record_read_buf = walk_buf then
      error "record write and read of one macro in a cycle";
    end;
    record_batch[walk_buf][walk_index] := record_write_batch;
    record_write := false;
    undefine record_write_batch;
  end;

  -- writer: mask write with its slice flag, first write clears the slice
  if write_now then
    if read_issued[write_buf][write_bin] then
      error "mask write to a bin that replay has already read";
    end;
    if state[write_buf] = FREE then
      error "mask write to a free buffer";
    end;
    if flag[write_buf][write_bin] then
      mask[write_buf][write_bin][write_index] := true;
    else
      for i: index_t do
        mask[write_buf][write_bin][i] := false;
      end;
      mask[write_buf][write_bin][write_index] := true;
      flag[write_buf][write_bin] := true;
    end;
    walk_bins[write_bin] := false;
    if forall l: bin_t do !walk_bins[l] end then
      walking := false;
      undefine walk_buf;
      undefine walk_index;
      undefine walk_bins;
    end;
  end;

  -- A stored triangle is popped in the last cycle of the walk before it and
  -- walked from the next cycle. A word that stores nothing here is popped
  -- even during a walk, so its closes can land in the middle of one.
  credit_return := false;
  if head_valid & (walk_ending | !head.triangle) then
    take_before := head.close_before & !before_taken;
    if head.batch != open_seq + (take_before ? 1 : 0) then
      error "word of another batch at the FIFO head";
    end;
    cover "a close word taken during the walk of its batch"
      walking & fill_valid & walk_buf = fill & !head.triangle
      & (take_before | head.close_after);
    if take_before then
      close_open_batch();
      before_taken := true;
    end;

    free_found := false;
    for b: buf_t do
      if !free_found & old_state[b] = FREE then
        free_buf := b;
        free_found := true;
      end;
    end;
    take_word := !head.triangle | fill_valid | free_found;

    if take_word then
      if head.triangle then
        if !fill_valid then
          fill_valid := true;
          fill := free_buf;
          state[free_buf] := FILL;
          seq[free_buf] := open_seq;
        end;
        walking := true;
        walk_buf := fill;
        walk_index := head.index;
        walk_bins := head.bins;
        record_write := true;
        record_write_batch := head.batch;
      end;
      if head.close_after then
        close_open_batch();
      end;
      before_taken := false;
      credit_return := true;
      if head_bypass then
        in_valid := false;
        undefine in_word;
      else
        pop_fifo();
      end;
    end;
  end;

  -- input register into the FIFO
  if in_valid then
    if level = FIFO_DEPTH then
      error "word arrives at a full input FIFO";
    end;
    fifo[level] := in_word;
    level := level + 1;
    in_valid := false;
    undefine in_word;
  end;

  cover "both buffers closed at one edge"
    state[0] = CLOSED & state[1] = CLOSED
    & old_state[0] != CLOSED & old_state[1] != CLOSED;

  -- spine into the input register, credit back one cycle after the pop
  if returned then
    credit := credit + 1;
  end;
  if send_word then
    in_valid := true;
    in_word := word;
    credit := credit - 1;
  end;
end;

startstate "reset"
  reset_all();
end;

ruleset own_set: bin_set_t; new_state: boolean; flush: boolean; ready: boolean do
  rule "cycle with a triangle"
    top_seq < BATCHES & hold = 0
  ==>
  begin
    cycle(TRIANGLE, own_set, new_state, flush, ready);
  end;
end;

ruleset ready: boolean do
  rule "cycle with a flush command"
    top_seq < BATCHES & top_count > 0
  ==>
  begin
    cycle(COMMAND, 0, false, false, ready);
  end;

  rule "cycle without input"
    true
  ==>
  begin
    cycle(NONE, 0, false, false, ready);
  end;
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
          error "primitive never sent";
        end;
      end;
    end;
  end;
  reset_all();
end;

invariant "credits match the input FIFO"
  credit + level + (in_valid ? 1 : 0) + (credit_return ? 1 : 0) = FIFO_DEPTH;

invariant "at most one fill buffer"
  !(state[0] = FILL & state[1] = FILL);

invariant "batches stay within the run"
  open_seq <= top_seq;

liveness "every run drains"
  drained();
