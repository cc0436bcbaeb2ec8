-- partition pipeline, one rule firing per clock cycle

-- The file holds two local bins and three batches, so that a batch is
-- appended or a buffer filled again. make model also runs three bins and two
-- batches, for walks of three bins behind the start of replay, and three
-- slices with the primitive counts of the append condition, so that a batch
-- of two triangles is appended.

-- Every slice holds one index, so a record address is a slice number and
-- each mask slice is one bit. That bit is set by the slice's first write
-- and hidden by its flag otherwise, so only the flags are kept.

const
  BINS: 2;
  DEPTH: 2;
  SLICES: 2;
  FIFO_DEPTH: 2;
  QUEUE_DEPTH: 3;
  OUT_DEPTH: 2;
  BATCHES: 3;
  LIST_DEPTH: 2 * SLICES;

  -- true builds the remaining-bins register from the walk's bins after this
  -- cycle's write; kept to reproduce the second counterexample
  WALK_AFTER_WRITE: false;

  -- true issues a mask read without waiting for the writer to pass its bin;
  -- kept to reproduce the third counterexample
  SKIP_WALK_STALL: false;

  -- true pops a stored triangle in a cycle that picks from its buffer; kept
  -- to reproduce the fourth counterexample
  SKIP_RECORD_BUSY: false;

  -- true leaves the primitive counts of the append condition to a free
  -- choice, false takes them from the count registers
  APPEND_FREE: true;

  -- append limits, scaled from 3 and 8 so that the batch ahead in a buffer
  -- of three slices can hold more than NEWER_LIMIT primitives
  NEWER_LIMIT: 1;
  OLDER_LIMIT: 2;

  -- true appends while the other buffer holds OLDER_LIMIT primitives or
  -- more, instead of more than the walk bound of the input FIFO; kept to
  -- reproduce the fifth counterexample
  APPEND_BY_COUNT: false;

type
  bin_t: 0..BINS-1;
  index_t: 0..DEPTH-1;
  count_t: 0..DEPTH;
  buf_t: 0..1;
  slice_t: 0..SLICES-1;
  top_t: 0..SLICES;
  held_t: 0..SLICES;
  seq_t: 0..BATCHES;
  batch_t: 0..BATCHES-1;
  slot_t: 0..FIFO_DEPTH-1;
  level_t: 0..FIFO_DEPTH;
  qslot_t: 0..QUEUE_DEPTH-1;
  qlevel_t: 0..QUEUE_DEPTH;
  oslot_t: 0..OUT_DEPTH-1;
  olevel_t: 0..OUT_DEPTH;
  list_slot_t: 0..LIST_DEPTH-1;
  list_level_t: 0..LIST_DEPTH;
  bin_set_t: 0..(1 << BINS) - 1;
  hold_t: 0..BINS;
  primitives_t: 0..SLICES * BINS;
  bound_t: 0..(FIFO_DEPTH + 1) * BINS;
  wait_t: 0..NEWER_LIMIT + 2;

  input_t: enum { NONE, TRIANGLE, COMMAND };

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

  -- batch fields of the replay stages are for the checks only
  entry_t: record
    tag: buf_t;
    base: slice_t;
    last: slice_t;
    bin: bin_t;
    last_bin: boolean;
    has_data: boolean;
    data: array[slice_t] of boolean;
    batch: batch_t;
  end;

  working_t: record
    tag: buf_t;
    bin: bin_t;
    last_bin: boolean;
    first: boolean;
    bits: array[slice_t] of boolean;
    batch: batch_t;
  end;

  pick_t: record
    tag: buf_t;
    address: slice_t;
    bin: bin_t;
    first: boolean;
    last_in_bin: boolean;
    last_of_batch: boolean;
    batch: batch_t;
  end;

  primitive_t: record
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
  record_write: boolean;
  record_write_batch: seq_t;

  -- primitives written and not yet picked
  primitives: array[buf_t] of primitives_t;

  -- buffers, and closed batches in close order from the oldest held
  held: array[buf_t] of held_t;
  top: array[buf_t] of top_t;
  newer: buf_t;
  list: array[list_slot_t] of closed_t;
  list_level: list_level_t;
  selected: list_level_t;
  flag: array[buf_t] of array[bin_t] of array[slice_t] of boolean;
  record_batch: array[buf_t] of array[slice_t] of seq_t;

  -- for the checks only
  owner: array[buf_t] of array[slice_t] of seq_t;
  read_issued: array[buf_t] of array[bin_t] of array[slice_t] of boolean;
  fill_few: boolean;
  waits: wait_t;

  -- replay
  select_valid: boolean;
  select_buf: buf_t;
  select_base: slice_t;
  select_last: slice_t;
  select_batch: batch_t;
  remaining: array[bin_t] of boolean;
  queue: array[qslot_t] of entry_t;
  queue_level: qlevel_t;
  working_valid: boolean;
  working: working_t;
  index_valid: boolean;
  index_reg: pick_t;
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

function set_size_of(w: word_t): hold_t;
var
  n: hold_t;
begin
  n := 0;
  for l: bin_t do
    if w.bins[l] then
      n := n + 1;
    end;
  end;
  return n;
end;

function before(s1: batch_t; l1: bin_t; i1: index_t; s2: batch_t; l2: bin_t; i2: index_t): boolean;
begin
  return s1 < s2 | (s1 = s2 & (l1 < l2 | (l1 = l2 & i1 < i2)));
end;

function in_range(s: slice_t; base: slice_t; last: slice_t): boolean;
begin
  return base <= s & s <= last;
end;

function drained(): boolean;
begin
  return top_seq = BATCHES & !in_valid & level = 0 & !walking & !record_write
    & !select_valid & queue_level = 0 & !working_valid & !index_valid
    & !record_valid & out_level = 0 & !link_valid & !credit_return
    & list_level = 0 & forall b: buf_t do held[b] = 0 end;
end;

-- With APPEND_FREE the primitive counts of the append condition are a free
-- choice, offered only in cycles in which the registered part of the
-- condition holds.
function append_open(): boolean;
begin
  return !fill_valid & held[0] != 0 & held[1] != 0 & top[newer] < SLICES;
end;

-- A stored triangle walks one cycle a local bin, and a word that stores
-- nothing leaves the head in one cycle. The model takes the bins covered as
-- the triangle's bound, the least that rows times column groups can give.
-- The word in the input register is left out, as in the RTL, because it is
-- the last word of the batch or comes after it.
function walk_bound(): bound_t;
var
  n: bound_t;
begin
  n := 0;
  for k: slot_t do
    if k < level then
      n := n + (fifo[k].triangle ? set_size_of(fifo[k]) : 1);
    end;
  end;
  return n;
end;

function batches_in(b: buf_t): list_level_t;
var
  n: list_level_t;
begin
  n := (fill_valid & fill = b ? 1 : 0);
  for k: list_slot_t do
    if k < list_level & list[k].buffer = b then
      n := n + 1;
    end;
  end;
  return n;
end;

-- A released slice reads back as no batch, the worst case of stale or
-- power-up contents, so that a released slice has one state.
procedure scrub(b: buf_t; s: slice_t);
begin
  for l: bin_t do
    flag[b][l][s] := false;
    read_issued[b][l][s] := false;
  end;
  record_batch[b][s] := BATCHES;
  owner[b][s] := BATCHES;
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
  undefine fill_base;
  undefine fill_last;
  undefine fill_seq;

  walking := false;
  undefine walk_buf;
  undefine walk_base;
  undefine walk_address;
  undefine walk_bins;
  record_write := false;
  undefine record_write_batch;
  for b: buf_t do
    primitives[b] := 0;
  end;

  for b: buf_t do
    held[b] := 0;
    top[b] := 0;
    for s: slice_t do
      scrub(b, s);
    end;
  end;
  newer := 0;
  undefine fill_few;
  waits := 0;
  undefine list;
  list_level := 0;
  selected := 0;

  select_valid := false;
  undefine select_buf;
  undefine select_base;
  undefine select_last;
  undefine select_batch;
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

-- the open batch joins the list of closed batches
procedure close_open_batch();
var
  entry: closed_t;
begin
  if fill_valid then
    if list_level = LIST_DEPTH then
      error "closed batch list overflow";
    end;
    entry.buffer := fill;
    entry.base := fill_base;
    entry.last := fill_last;
    entry.seq := fill_seq;
    list[list_level] := entry;
    list_level := list_level + 1;
    top[fill] := fill_last + 1;
    fill_valid := false;
    undefine fill_few;
    undefine fill;
    undefine fill_base;
    undefine fill_last;
    undefine fill_seq;
  end;
  open_seq := open_seq + 1;
  waits := 0;
end;

-- the oldest held batch leaves the list, and the flags of its slices clear
procedure release_batch();
var
  e: closed_t;
begin
  e := list[0];
  if selected = 0 then
    error "batch released before the selector started it";
  end;
  if select_valid & select_batch = e.seq then
    error "batch released while reads are still to be issued";
  end;
  for k: qslot_t do
    if k < queue_level & queue[k].batch = e.seq then
      error "batch released with a read in the queue";
    end;
  end;
  if working_valid & working.batch = e.seq then
    error "batch released while its working mask is picked";
  end;
  if walking & walk_buf = e.buffer & walk_base = e.base then
    error "batch released while the writer walks it";
  end;
  for b: buf_t do
    for s: slice_t do
      if owner[b][s] = e.seq & !(b = e.buffer & in_range(s, e.base, e.last)) then
        error "batch released with a slice outside its range";
      end;
    end;
  end;

  for s: slice_t do
    if in_range(s, e.base, e.last) then
      scrub(e.buffer, s);
    end;
  end;
  held[e.buffer] := held[e.buffer] - 1;
  if held[e.buffer] = 0 then
    top[e.buffer] := 0;
  end;
  for k: list_slot_t do
    if k < LIST_DEPTH - 1 then
      list[k] := list[k + 1];
    end;
  end;
  undefine list[LIST_DEPTH - 1];
  list_level := list_level - 1;
  selected := selected - 1;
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
  if w.last_of_batch then
    last_sent_valid := false;
    undefine last_sent_batch;
    undefine last_sent_bin;
  else
    last_sent_valid := true;
    last_sent_batch := w.batch;
    last_sent_bin := w.bin;
  end;
end;

procedure load_working(e: entry_t);
begin
  working_valid := true;
  working.tag := e.tag;
  working.bin := e.bin;
  working.last_bin := e.last_bin;
  working.first := true;
  working.bits := e.data;
  working.batch := e.batch;
  if forall s: slice_t do !working.bits[s] end then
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
procedure cycle(source: input_t; own_set: bin_set_t; new_state: boolean; flush: boolean;
                ready: boolean; append_allowed: boolean);
var
  -- decisions
  send_link: boolean;
  load_link: boolean;
  pick: boolean;
  pick_buf: buf_t;
  pick_address: slice_t;
  found: boolean;
  last_in_bin: boolean;
  load_from_queue: boolean;
  select_load: boolean;
  active: closed_t;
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
  write_address: slice_t;
  head_valid: boolean;
  head_bypass: boolean;
  head: word_t;
  complete: boolean;
  fits: boolean;
  free_found: boolean;
  free_buf: buf_t;
  append: boolean;
  room: boolean;
  target_buf: buf_t;
  target_base: top_t;
  address: 0..SLICES + DEPTH;
  record_busy: boolean;
  take_word: boolean;
  take_before: boolean;
  closes_now: 0..2;
  next_pick: pick_t;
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
  old_fill_valid: boolean;
  old_held: array[buf_t] of held_t;
  old_top: array[buf_t] of top_t;
  old_newer: buf_t;
  old_primitives: array[buf_t] of primitives_t;
  few: boolean;
  counted: boolean;
  record_read: boolean;
  record_read_buf: buf_t;
begin
  returned := credit_return;
  old_fill_valid := fill_valid;
  old_held := held;
  old_top := top;
  old_newer := newer;
  old_primitives := primitives;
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
    pick_buf := working.tag;
    found := false;
    for s: slice_t do
      if !found & working.bits[s] then
        pick_address := s;
        found := true;
      end;
    end;
    last_in_bin := true;
    for s: slice_t do
      if working.bits[s] & s != pick_address then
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
    write_address := walk_address;
    walk_ending := !exists l: bin_t do walk_bins[l] & l != write_bin end;
  end;

  -- bin selector: start the next closed batch or go on with the current one
  select_load := false;
  have_candidate := false;
  if select_valid then
    active.buffer := select_buf;
    active.base := select_base;
    active.last := select_last;
    active.seq := select_batch;
    candidate := remaining;
    have_candidate := true;
  elsif selected < list_level then
    active := list[selected];
    select_load := true;
    have_candidate := true;
    for l: bin_t do
      candidate[l] := exists s: slice_t do
          in_range(s, active.base, active.last) & flag[active.buffer][l][s]
        end;
      if walking & walk_buf = active.buffer & walk_base = active.base & walk_bins[l] then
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
      if walking & walk_buf = active.buffer & walk_base = active.base then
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
      if !WALK_AFTER_WRITE & walking & walk_buf = active.buffer & walk_base = active.base then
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

  -- A batch is complete when a close follows the head in the FIFO or the
  -- input register, and fits when every stored triangle there fits from the
  -- newer buffer's top.
  complete := false;
  fits := true;
  if head_valid & old_top[old_newer] < SLICES then
    complete := head.close_after;
    for k: slot_t do
      if k < level then
        if k > 0 & (fifo[k].close_before | fifo[k].close_after) then
          complete := true;
        end;
        if fifo[k].triangle & old_top[old_newer] + fifo[k].index >= SLICES then
          fits := false;
        end;
      end;
    end;
    if in_valid then
      if level > 0 & (in_word.close_before | in_word.close_after) then
        complete := true;
      end;
      if in_word.triangle & old_top[old_newer] + in_word.index >= SLICES then
        fits := false;
      end;
    end;
  end;

  -- primitive counts of the append condition
  few := old_primitives[old_newer] <= NEWER_LIMIT;
  if APPEND_FREE then
    counted := append_allowed;
  elsif APPEND_BY_COUNT then
    counted := few | old_primitives[1 - old_newer] >= OLDER_LIMIT;
  else
    counted := few | old_primitives[1 - old_newer] > walk_bound();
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

  -- Record read of the index register. The link word takes the sequence
  -- and first slice of the oldest batch held, and the last read of a batch
  -- releases it.
  if index_valid then
    if list_level = 0 | index_reg.batch != list[0].seq then
      error "record read of a batch that is not the oldest held";
    end;
    if owner[index_reg.tag][index_reg.address] != list[0].seq
       | index_reg.tag != list[0].buffer | index_reg.address < list[0].base then
      error "record read of a slice that its batch does not hold";
    end;
    cover "an appended batch replayed" list[0].base > 0;
    record_valid := true;
    record_reg.batch := list[0].seq;
    record_reg.bin := index_reg.bin;
    record_reg.index := index_reg.address - list[0].base;
    record_reg.first := index_reg.first;
    record_reg.last_in_bin := index_reg.last_in_bin;
    record_reg.last_of_batch := index_reg.last_of_batch;
    record_reg.record_batch := record_batch[index_reg.tag][index_reg.address];
    if index_reg.last_of_batch then
      release_batch();
    end;
  else
    record_valid := false;
    undefine record_reg;
  end;

  if pick then
    next_pick.tag := working.tag;
    next_pick.address := pick_address;
    next_pick.bin := working.bin;
    next_pick.first := working.first;
    next_pick.last_in_bin := last_in_bin;
    next_pick.last_of_batch := last_in_bin & working.last_bin;
    next_pick.batch := working.batch;
    index_valid := true;
    index_reg := next_pick;
    if primitives[pick_buf] = 0 then
      error "pick from a buffer that counts no primitive";
    end;
    primitives[pick_buf] := primitives[pick_buf] - 1;
    working.bits[pick_address] := false;
    working.first := false;
    if last_in_bin then
      working_valid := false;
      undefine working;
    end;
  else
    index_valid := false;
    undefine index_reg;
  end;

  -- queue: the macro reads the address issued at the previous edge, and the
  -- flags outside the batch's slices read as zero
  for k: qslot_t do
    if k < queue_level & !queue[k].has_data then
      if write_now & write_buf = queue[k].tag & write_bin = queue[k].bin
         & in_range(write_address, queue[k].base, queue[k].last) then
        error "mask read of a bin written at the same edge";
      end;
      queue[k].has_data := true;
      for s: slice_t do
        queue[k].data[s] := flag[queue[k].tag][queue[k].bin][s]
          & in_range(s, queue[k].base, queue[k].last);
      end;
      undefine queue[k].base;
      undefine queue[k].last;
    end;
  end;
  if load_from_queue then
    load_working(queue[0]);
    pop_queue();
  end;

  if issue then
    for s: slice_t do
      if in_range(s, active.base, active.last) then
        if read_issued[active.buffer][select_bin][s] then
          error "bin read twice";
        end;
        read_issued[active.buffer][select_bin][s] := true;
      end;
    end;
    undefine entry;
    entry.tag := active.buffer;
    entry.base := active.base;
    entry.last := active.last;
    entry.bin := select_bin;
    entry.batch := active.seq;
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
      selected := selected + 1;
    end;
    if exists l: bin_t do candidate[l] end then
      select_valid := true;
      select_buf := active.buffer;
      select_base := active.base;
      select_last := active.last;
      select_batch := active.seq;
      remaining := candidate;
    else
      select_valid := false;
      undefine select_buf;
      undefine select_base;
      undefine select_last;
      undefine select_batch;
      undefine remaining;
    end;
  end;

  -- writer: record write in the cycle after the pop
  if record_write then
    if record_read & record_read_buf = walk_buf then
      error "record macro read and written in one cycle";
    end;
    if owner[walk_buf][walk_address] != record_write_batch then
      error "record write to a slice of another batch";
    end;
    record_batch[walk_buf][walk_address] := record_write_batch;
    record_write := false;
    undefine record_write_batch;
  end;

  -- writer: slice flag with the mask write
  if write_now then
    if read_issued[write_buf][write_bin][write_address] then
      error "mask write to a bin that replay has already read";
    end;
    if owner[write_buf][write_address] = BATCHES then
      error "mask write to a released slice";
    end;
    flag[write_buf][write_bin][write_address] := true;
    primitives[write_buf] := primitives[write_buf] + 1;
    walk_bins[write_bin] := false;
    if forall l: bin_t do !walk_bins[l] end then
      walking := false;
      undefine walk_buf;
      undefine walk_base;
      undefine walk_address;
      undefine walk_bins;
    end;
  end;

  -- A stored triangle is popped in the last cycle of the walk before it and
  -- walked from the next cycle. A word that stores nothing here is popped
  -- even during a walk, so its closes can land in the middle of one.
  credit_return := false;
  closes_now := 0;
  if head_valid & (walk_ending | !head.triangle) then
    take_before := head.close_before & !before_taken;
    if head.batch != open_seq + (take_before ? 1 : 0) then
      error "word of another batch at the FIFO head";
    end;
    cover "a close word taken during the walk of its batch"
      walking & fill_valid & walk_buf = fill & walk_base = fill_base & !head.triangle
      & (take_before | head.close_after);
    if take_before then
      closes_now := closes_now + (fill_valid ? 1 : 0);
      close_open_batch();
      before_taken := true;
    end;

    -- A new batch takes a free buffer from slice 0, or is appended to the
    -- newer buffer. Free, append and top come from the registers.
    free_found := false;
    for b: buf_t do
      if !free_found & old_held[b] = 0 then
        free_buf := b;
        free_found := true;
      end;
    end;
    append := !free_found & !old_fill_valid & old_held[old_newer] != 0
      & old_top[old_newer] < SLICES & counted & complete & fits;
    room := fill_valid | free_found | append;
    if fill_valid then
      target_buf := fill;
      target_base := fill_base;
    elsif free_found then
      target_buf := free_buf;
      target_base := 0;
    else
      target_buf := old_newer;
      target_base := old_top[old_newer];
    end;

    -- A pick and a pop both reach the record macro in the next cycle, so a
    -- stored triangle waits while replay picks from its buffer.
    record_busy := pick & pick_buf = target_buf;
    cover "a triangle waits for a pick from its buffer" head.triangle & room & record_busy;
    if head.triangle & room & record_busy & !append & !(fill_valid & fill_base > 0) then
      error "a triangle waits for a pick outside an appended batch";
    end;
    take_word := !head.triangle | (room & (!record_busy | SKIP_RECORD_BUSY));

    -- Each hold costs one pick of a batch ahead in the buffer. Holds are
    -- allowed only after an append made for the newer buffer's count, for
    -- at most its NEWER_LIMIT primitives and the bin that the last walk
    -- selected at the append.
    if !APPEND_FREE & head.triangle & room & record_busy then
      if !(fill_valid ? fill_few : few) then
        error "writer held by the replay of a batch ahead in its buffer";
      end;
      waits := waits + 1;
      if waits > NEWER_LIMIT + 1 then
        error "writer held longer than the last primitives of its buffer";
      end;
    end;

    if take_word then
      if head.triangle then
        if !fill_valid then
          cover "a batch appended behind another" append;
          cover "a batch appended behind a short replay" append & few;
          cover "a batch appended behind a long replay" append & !few;
          if append & !APPEND_FREE then
            fill_few := few;
          end;
          fill_valid := true;
          fill := target_buf;
          fill_base := target_base;
          fill_seq := open_seq;
          held[target_buf] := held[target_buf] + 1;
          top[target_buf] := SLICES;
          newer := target_buf;
        end;
        address := fill_base + head.index;
        if address >= SLICES then
          error "record address beyond the buffer";
        end;
        if owner[fill][address] != BATCHES & owner[fill][address] != fill_seq then
          error "triangle taken into a slice of another batch";
        end;
        owner[fill][address] := fill_seq;
        fill_last := address;
        walking := true;
        walk_buf := fill;
        walk_base := fill_base;
        walk_address := address;
        walk_bins := head.bins;
        record_write := true;
        record_write_batch := head.batch;
      end;
      if head.close_after then
        closes_now := closes_now + (fill_valid ? 1 : 0);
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
  cover "two batches closed at one edge" closes_now = 2;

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

-- Choices that cannot change the cycle are fired once: ready without a word
-- on the link, and new_state on an empty batch.
ruleset own_set: bin_set_t; new_state: boolean; flush: boolean; ready: boolean;
        append_allowed: boolean do
  rule "cycle with a triangle"
    top_seq < BATCHES & hold = 0 & (!new_state | top_count > 0)
    & (ready | link_valid) & (!append_allowed | (APPEND_FREE & append_open()))
  ==>
  begin
    cycle(TRIANGLE, own_set, new_state, flush, ready, append_allowed);
  end;
end;

ruleset ready: boolean; append_allowed: boolean do
  rule "cycle with a flush command"
    top_seq < BATCHES & top_count > 0
    & (ready | link_valid) & (!append_allowed | (APPEND_FREE & append_open()))
  ==>
  begin
    cycle(COMMAND, 0, false, false, ready, append_allowed);
  end;

  rule "cycle without input"
    (ready | link_valid) & (!append_allowed | (APPEND_FREE & append_open()))
  ==>
  begin
    cycle(NONE, 0, false, false, ready, append_allowed);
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
  if exists b: buf_t do primitives[b] != 0 end then
    error "primitive count left at the end of a run";
  end;
  reset_all();
end;

invariant "credits match the input FIFO"
  credit + level + (in_valid ? 1 : 0) + (credit_return ? 1 : 0) = FIFO_DEPTH;

invariant "held counts match the open and closed batches"
  forall b: buf_t do held[b] = batches_in(b) end;

invariant "closed batches in sequence order"
  forall k: list_slot_t do
    k + 1 >= list_level | list[k].seq < list[k + 1].seq
  end;

invariant "batches of a buffer do not overlap"
  forall j: list_slot_t do
    forall k: list_slot_t do
      j >= k | k >= list_level | list[j].buffer != list[k].buffer
      | list[j].last < list[k].base
    end
    & (j >= list_level | !fill_valid | list[j].buffer != fill
       | list[j].last < fill_base)
  end;

invariant "batches stay within the run"
  open_seq <= top_seq;

liveness "every run drains"
  drained();
