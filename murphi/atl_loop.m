-- ============================================================
-- atl_loop.m
-- Lane loop of one lane, edge by edge
-- ============================================================

-- ------------------------------------------------------------
-- Sizes and switches
-- ------------------------------------------------------------

const
  RECORDS           : 4;
  QUEUE             : 4;
  LINES             : 2;

  -- Visits from an emission to its link. With 2 the link is written at
  -- t+5, before the retire flag reaches the list manager, and the record
  -- is linked as if kept.
  LINK_LAG          : 3;

  -- A visit starts only if a credit is left after the emission of the
  -- same loop cycle. False counts the credit register alone.
  CREDIT_SAME_CYCLE : true;

  -- Once one list is exhausted, H and C come from the same list. True
  -- reads C.next after H is emitted, false reads H.next as first written.
  SINGLE_LIST_NEXT  : true;

type
  Rec     : 0..RECORDS-1;
  Count   : 0..RECORDS;
  Depth   : 0..QUEUE;
  Line    : 1..LINES;
  State   : enum { Walk, Drain, Idle, Done };
  Owner   : enum { Free, Active, Bucket1, Bucket2 };

  Word    : record
              next     : Rec;
              end_flag : boolean;
            end;

  Entry   : record
              valid    : boolean;
              index    : Rec;
              next     : Rec;
              end_flag : boolean;
            end;

  Slot    : record
              valid    : boolean;
              index    : Rec;
            end;

  Span    : record
              marker   : boolean;
              index    : Rec;
              line     : Line;
            end;

-- ------------------------------------------------------------
-- State
-- ------------------------------------------------------------

var
  -- word-0 memory and free map
  word0          : array[Rec] of Word;
  free           : array[Rec] of boolean;

  -- bucket memory, one word a line
  buckets        : array[Line] of Slot;

  state          : State;
  line           : Line;
  odd            : boolean;

  -- list heads
  active         : Slot;
  bucket         : Slot;
  bucket_started : boolean;
  single         : boolean;

  -- visits
  address        : Slot;
  final          : boolean;
  w0_q           : Entry;
  final_q        : boolean;
  held           : Entry;

  -- emitted records, t+2 to t+6
  emit_q         : Slot;
  read_q         : Slot;
  pins_q         : Slot;
  s1_q           : Slot;
  s2_q           : Slot;
  past_last      : boolean;
  last_kept      : Slot;

  -- span queue
  credits        : Depth;
  queue          : array[0..QUEUE-1] of Span;
  queue_count    : Depth;

  -- checker state
  owner          : array[Rec] of Owner;
  member         : array[Rec] of boolean;
  emitted        : array[Rec] of boolean;
  last_emitted   : Slot;
  kept           : array[Rec] of Rec;
  kept_count     : Count;
  visits         : 0..RECORDS+2;

-- ------------------------------------------------------------
-- Helpers
-- ------------------------------------------------------------

procedure clear_slot(var slot : Slot);
begin
  slot.valid := false;
  undefine slot.index;
end;

procedure clear_entry(var entry : Entry);
begin
  entry.valid := false;
  undefine entry.index;
  undefine entry.next;
  undefine entry.end_flag;
end;

-- Word 0 as the macro returns it. The next field of a record with its
-- end bit set is left undefined, so any use of it is an error.
procedure read_word0(index : Rec; var entry : Entry);
begin
  assert !free[index] "word-0 read of a freed record";
  assert member[index] "word-0 read outside the line's lists";
  entry.valid := true;
  entry.index := index;
  entry.end_flag := word0[index].end_flag;
  if entry.end_flag then
    undefine entry.next;
  else
    entry.next := word0[index].next;
  end;
end;

procedure read_from(index : Rec);
begin
  address.valid := true;
  address.index := index;
end;

function in_flight() : Count;
var
  count : Count;
begin
  count := 0;
  if emit_q.valid then count := count + 1; end;
  if read_q.valid then count := count + 1; end;
  if pins_q.valid then count := count + 1; end;
  if s1_q.valid then count := count + 1; end;
  if s2_q.valid then count := count + 1; end;
  return count;
end;

-- ------------------------------------------------------------
-- Line start
-- ------------------------------------------------------------

procedure start_line();
begin
  clear_entry(held);
  clear_entry(w0_q);
  final_q := false;
  final := false;
  clear_slot(last_kept);
  clear_slot(last_emitted);
  undefine single;

  -- read and clear the line's bucket word
  bucket := buckets[line];
  clear_slot(buckets[line]);

  -- checker: this line's lists
  for r : Rec do
    if (line = 1 & owner[r] = Bucket1) | (line = 2 & owner[r] = Bucket2) then
      owner[r] := Active;
    end;
    member[r] := owner[r] = Active;
    emitted[r] := false;
  end;
  undefine kept;
  kept_count := 0;
  visits := 0;

  -- first read
  clear_slot(address);
  if active.valid then
    read_from(active.index);
    bucket_started := false;
  elsif bucket.valid then
    read_from(bucket.index);
    bucket_started := true;
  else
    bucket_started := true;
  end;

  -- the next line's list is built from empty
  clear_slot(active);

  if address.valid then
    state := Walk;
  else
    state := Drain;
  end;
end;

procedure line_go(go : boolean);
begin
  if go & state = Idle & line < LINES then
    line := line + 1;
    start_line();
  end;
end;

-- ------------------------------------------------------------
-- Loop cycle
-- ------------------------------------------------------------

procedure emit_record(index : Rec; var emit : Slot);
begin
  emit.valid := true;
  emit.index := index;
end;

-- Candidate C in w0_q against held H. The next read goes to address,
-- or a final visit is asked for when both lists are exhausted.
procedure loop_cycle(var emit : Slot);
begin
  if !held.valid then
    held := w0_q;
    if !bucket_started & bucket.valid then
      read_from(bucket.index);
      bucket_started := true;
      single := false;
    else
      single := true;
      if !w0_q.end_flag then
        read_from(w0_q.next);
      else
        final := true;
      end;
    end;

  elsif single & SINGLE_LIST_NEXT then
    emit_record(held.index, emit);
    held := w0_q;
    if !w0_q.end_flag then
      read_from(w0_q.next);
    else
      final := true;
    end;

  elsif w0_q.index < held.index then
    emit_record(w0_q.index, emit);
    if !w0_q.end_flag then
      read_from(w0_q.next);
    elsif !held.end_flag then
      read_from(held.next);
      single := true;
    else
      final := true;
    end;

  else
    emit_record(held.index, emit);
    if !held.end_flag then
      read_from(held.next);
    elsif !w0_q.end_flag then
      read_from(w0_q.next);
      single := true;
    else
      final := true;
    end;
    held := w0_q;
  end;
end;

-- ------------------------------------------------------------
-- Write slot and queue
-- ------------------------------------------------------------

procedure push(marker : boolean; index : Rec);
begin
  assert queue_count < QUEUE "span queue overflow";
  queue[queue_count].marker := marker;
  if marker then
    undefine queue[queue_count].index;
  else
    queue[queue_count].index := index;
  end;
  queue[queue_count].line := line;
  queue_count := queue_count + 1;
end;

procedure take(pop : boolean; var popped : boolean);
begin
  popped := false;
  if pop & queue_count > 0 then
    popped := true;
    for k : 0..QUEUE-2 do
      if k + 1 < queue_count then
        queue[k] := queue[k + 1];
      end;
    end;
    queue_count := queue_count - 1;
    undefine queue[queue_count];
  end;
end;

-- Link a kept record behind the last kept one, or make it the head.
procedure link(index : Rec);
begin
  assert !free[index] "link names a freed record";
  if last_kept.valid then
    assert !free[last_kept.index] "link lands in a freed record";
    word0[last_kept.index].next := index;
    word0[last_kept.index].end_flag := false;
  else
    active.valid := true;
    active.index := index;
  end;
  last_kept.valid := true;
  last_kept.index := index;
  kept[kept_count] := index;
  kept_count := kept_count + 1;
end;

procedure retire(index : Rec);
begin
  free[index] := true;
  owner[index] := Free;
  undefine word0[index];
end;

-- The next line's active list must be exactly the kept records in
-- emitted order, ended by the end bit.
procedure check_list();
var
  index : Rec;
  size  : Count;
begin
  -- n records take n reads and one final visit
  size := 0;
  for r : Rec do
    if member[r] then size := size + 1; end;
  end;
  if size = 0 then
    assert visits = 0 "visits on an empty line";
  else
    assert visits = size + 1 "visits other than n + 1";
  end;

  for r : Rec do
    assert member[r] = emitted[r] "list member not emitted";
    if owner[r] = Active then
      assert exists k : Rec do k < kept_count & kept[k] = r end
        "active record missing from the next list";
    end;
  end;
  if kept_count = 0 then
    assert !active.valid "active head set with nothing kept";
  else
    assert active.valid & active.index = kept[0] "wrong active head";
    index := active.index;
    for k : Rec do
      if k < kept_count then
        assert index = kept[k] "next list out of emitted order";
        if k + 1 < kept_count then
          assert !word0[index].end_flag "next list ends early";
          index := word0[index].next;
        else
          assert word0[index].end_flag "next list not ended";
        end;
      end;
    end;
  end;
end;

procedure finish_line();
begin
  check_list();
  undefine member;
  undefine emitted;
  undefine kept;
  undefine kept_count;
  undefine visits;
  clear_slot(last_kept);
  clear_slot(last_emitted);
  clear_slot(bucket);
  undefine bucket_started;
  undefine single;
  clear_slot(address);
  final := false;
  if line = LINES then
    state := Done;
  else
    state := Idle;
  end;
end;

-- ------------------------------------------------------------
-- Start state
-- ------------------------------------------------------------

-- Every record is free, active or in one of the two buckets, in every
-- combination. Sequence numbers equal indices, which loses nothing
-- while no index is reused within the two lines.
ruleset code : 0..(1 << (2 * RECORDS)) - 1 do
startstate "lists"
var
  -- One wider than code needs: rumur 2025.02.02 hangs on a local
  -- ranging over exactly 0..255.
  rest   : 0..(1 << (2 * RECORDS));
  tail   : array[Owner] of Slot;
begin
  rest := code;
  for r : Rec do
    switch rest % 4
      case 0: owner[r] := Free;
      case 1: owner[r] := Active;
      case 2: owner[r] := Bucket1;
      else    owner[r] := Bucket2;
    end;
    rest := rest / 4;
  end;

  -- link each list in index order, which is its sequence order
  undefine word0;
  for o : Owner do
    clear_slot(tail[o]);
  end;
  for r : Rec do
    free[r] := owner[r] = Free;
    if owner[r] != Free then
      if tail[owner[r]].valid then
        word0[tail[owner[r]].index].next := r;
        word0[tail[owner[r]].index].end_flag := false;
      end;
      word0[r].end_flag := true;
      tail[owner[r]].valid := true;
      tail[owner[r]].index := r;
    end;
  end;

  -- heads
  clear_slot(active);
  clear_slot(buckets[1]);
  clear_slot(buckets[2]);
  for r : Rec do
    if owner[r] = Active & !active.valid then
      active.valid := true;
      active.index := r;
    end;
    if owner[r] = Bucket1 & !buckets[1].valid then
      buckets[1].valid := true;
      buckets[1].index := r;
    end;
    if owner[r] = Bucket2 & !buckets[2].valid then
      buckets[2].valid := true;
      buckets[2].index := r;
    end;
  end;

  -- pipeline and queue empty
  clear_slot(emit_q);
  clear_slot(read_q);
  clear_slot(pins_q);
  clear_slot(s1_q);
  clear_slot(s2_q);
  undefine past_last;
  credits := 0;
  queue_count := 0;
  undefine queue;

  -- line 1 was started at the last edge
  odd := false;
  line := 1;
  start_line();
end;
end;

-- ------------------------------------------------------------
-- Clock edges
-- ------------------------------------------------------------

ruleset pop : boolean; retire_choice : boolean; go : boolean do

-- Even edge: word-0 read, loop cycle end, S2 registered.
rule "even edge"
  !odd
==>
var
  popped : boolean;
  emit   : Slot;
  in_use : 0..QUEUE+1;
begin
  take(pop, popped);

  -- words 1 to 3 registered, S2 registered with the write-back
  if s1_q.valid then
    assert !free[s1_q.index] "write-back into a freed record";
    past_last := retire_choice;
  end;
  s2_q := s1_q;
  clear_slot(s1_q);
  pins_q := read_q;
  clear_slot(read_q);

  -- loop cycle
  clear_slot(emit);
  if final_q then
    emit_record(held.index, emit);
    clear_entry(held);
    final_q := false;
    state := Drain;
  elsif w0_q.valid then
    loop_cycle(emit);
    clear_entry(w0_q);
  end;

  -- order and coverage of the emission
  if emit.valid then
    assert member[emit.index] "emitted record not in the line's lists";
    assert !emitted[emit.index] "record emitted twice";
    if last_emitted.valid then
      assert emit.index > last_emitted.index "emitted out of sequence order";
    end;
    emitted[emit.index] := true;
    last_emitted := emit;
  end;
  emit_q := emit;

  -- credits
  in_use := credits;
  if emit.valid then in_use := in_use + 1; end;
  assert in_use <= QUEUE "emitted beyond the credits";

  -- next visit, if a credit is free
  if state = Walk & (address.valid | final) then
    if (CREDIT_SAME_CYCLE & in_use < QUEUE) | (!CREDIT_SAME_CYCLE & credits < QUEUE) then
      assert visits <= RECORDS "more visits than records and the final one";
      visits := visits + 1;
      if address.valid then
        read_word0(address.index, w0_q);
        clear_slot(address);
      else
        final_q := true;
        final := false;
      end;
    end;
  end;

  if popped then in_use := in_use - 1; end;
  credits := in_use;

  line_go(go);
  odd := true;
end;

-- Odd edge: word-0 write slot, t+7 actions, words 1 to 3 read.
rule "odd edge"
  odd
==>
var
  popped : boolean;
  wrote  : boolean;
begin
  take(pop, popped);
  if popped then credits := credits - 1; end;

  -- t+5: link two visits late, before the retire flag is known
  wrote := false;
  if LINK_LAG = 2 & pins_q.valid then
    link(pins_q.index);
    wrote := true;
  end;

  -- t+7: link, free, push
  if s2_q.valid then
    push(false, s2_q.index);
    if past_last then
      retire(s2_q.index);
    elsif LINK_LAG = 3 then
      link(s2_q.index);
      wrote := true;
    end;
    undefine past_last;
  end;
  clear_slot(s2_q);

  -- t+3 and t+5
  if emit_q.valid then
    assert !free[emit_q.index] "words 1 to 3 read of a freed record";
  end;
  read_q := emit_q;
  clear_slot(emit_q);
  s1_q := pins_q;
  clear_slot(pins_q);

  -- line end: end bit in the write slot after the last link, then the marker
  if state = Drain & in_flight() = 0 & !wrote & credits < QUEUE then
    if last_kept.valid then
      assert !free[last_kept.index] "end bit written into a freed record";
      word0[last_kept.index].end_flag := true;
      undefine word0[last_kept.index].next;
    end;
    push(true, 0);
    credits := credits + 1;
    finish_line();
  end;

  line_go(go);
  odd := false;
end;

end;

-- ------------------------------------------------------------
-- Properties
-- ------------------------------------------------------------

invariant "every record is free exactly when the free map says so"
  forall r : Rec do free[r] = (owner[r] = Free) end;

invariant "no pending access names a freed record"
  (w0_q.valid -> !free[w0_q.index]) &
  (held.valid -> !free[held.index]) &
  (address.valid -> !free[address.index]) &
  (emit_q.valid -> !free[emit_q.index]) &
  (read_q.valid -> !free[read_q.index]) &
  (pins_q.valid -> !free[pins_q.index]) &
  (s1_q.valid -> !free[s1_q.index]) &
  (s2_q.valid -> !free[s2_q.index]) &
  (last_kept.valid -> !free[last_kept.index]) &
  (active.valid -> !free[active.index]);

invariant "credits count every span and marker not yet popped"
  credits = in_flight() + queue_count;

liveness "both lines complete"
  state = Done & queue_count = 0;
