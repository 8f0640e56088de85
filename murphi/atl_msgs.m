-- ============================================================
-- atl_msgs.m
-- List protocol between intake, line control and lane
-- ============================================================

-- ------------------------------------------------------------
-- Sizes and switches
-- ------------------------------------------------------------

const
  RECORDS        : 3;
  LINES          : 2;
  TRIANGLES      : 4;
  LINE_STROBES   : 4;
  FRAME_STROBES  : 2;
  DEPTH          : 2;

  -- Intake keeps the bucket memories from its bucket read to its bucket
  -- write. False releases them after the read.
  APPEND_ATOMIC  : true;

  -- A flush clears the bucket words of the lines not started.
  FLUSH_CLEARS   : true;

  -- A flush lasts until a triangle accepted before its strobe has been
  -- appended. False ends it at the bucket clear.
  FLUSH_HOLDS    : true;

type
  Rec       : 0..RECORDS-1;
  Line      : 0..LINES-1;
  Lines     : 0..LINES;
  Bit       : 0..1;
  Fill      : 0..DEPTH;
  Owner     : enum { Free, Reserved, Bucketed, Active };
  Control   : enum { Idle, Running, Aborting, Flushing };
  Intake    : enum { Empty, Waiting, Writing };
  Lane      : enum { Ready, Walking };
  Command   : enum { Go, Abort };
  Access    : enum { RecWrite, LinkWrite };

  Slot      : record
                valid    : boolean;
                index    : Rec;
              end;

  Word      : record
                next     : Rec;
                end_flag : boolean;
              end;

  Bucket    : record
                valid    : boolean;
                head     : Rec;
                tail     : Rec;
              end;

  Triangle  : record
                index    : Rec;
                top      : Line;
                frame    : Bit;
                tail     : Slot;
              end;

  Order     : record
                kind     : Command;
                head     : Slot;
              end;

  Write     : record
                kind     : Access;
                index    : Rec;
                next     : Rec;
              end;

-- ------------------------------------------------------------
-- State
-- ------------------------------------------------------------

var
  -- free map with frame bits
  free          : array[Rec] of boolean;
  frame_bit     : array[Rec] of Bit;
  prefetch      : Slot;
  releases      : array[Rec] of boolean;

  -- word 0 of the lane's records
  word0         : array[Rec] of Word;

  -- bucket memories
  buckets       : array[Line] of Bucket;
  grant         : boolean;

  -- line control
  control       : Control;
  frame         : Bit;
  framed        : boolean;
  next_line     : Lines;
  held_start    : boolean;

  -- intake
  intake        : Intake;
  triangle      : Triangle;

  -- lane
  lane          : Lane;
  active        : Slot;
  cursor_active : Slot;
  cursor_bucket : Slot;
  first_kept    : Slot;
  last_kept     : Slot;
  spans         : 0..RECORDS;
  marker        : boolean;

  -- line control to lane, intake to lane
  orders        : array[0..DEPTH-1] of Order;
  order_count   : Fill;
  writes        : array[0..DEPTH-1] of Write;
  write_count   : Fill;

  -- strobes and triangles still to come
  line_strobes  : 0..LINE_STROBES;
  frame_strobes : 0..FRAME_STROBES;
  triangles     : 0..TRIANGLES;

  -- checker state
  owner         : array[Rec] of Owner;
  owner_line    : array[Rec] of Line;
  orphans       : boolean;

-- ------------------------------------------------------------
-- Lists
-- ------------------------------------------------------------

-- Follow next pointers from head until the end bit, or until stop when
-- one is given. A list longer than the lane is a cycle.
function reach(head : Slot; stop : Slot; r : Rec) : boolean;
var
  index : Rec;
  found : boolean;
  done  : boolean;
begin
  if !head.valid then
    return false;
  end;
  index := head.index;
  found := false;
  done := false;
  for step : 0..RECORDS do
    if !done then
      assert step < RECORDS "list longer than the lane";
      assert !free[index] "list reaches a freed record";
      if index = r then
        found := true;
      end;
      if stop.valid & index = stop.index then
        done := true;
      elsif word0[index].end_flag then
        assert !stop.valid "list ends before its last record";
        done := true;
      else
        index := word0[index].next;
      end;
    end;
  end;
  return found;
end;

function bucket_slot(line : Line) : Slot;
var
  slot : Slot;
begin
  slot.valid := buckets[line].valid;
  if slot.valid then
    slot.index := buckets[line].head;
  else
    undefine slot.index;
  end;
  return slot;
end;

function none() : Slot;
var
  slot : Slot;
begin
  slot.valid := false;
  undefine slot.index;
  return slot;
end;

function in_bucket(line : Line; r : Rec) : boolean;
begin
  return reach(bucket_slot(line), none(), r);
end;

-- Records the lane holds: its lists, a line_go on its way and the
-- retire frees on their way to the free map.
function in_lane(r : Rec) : boolean;
var
  found : boolean;
begin
  found := releases[r];
  if lane = Walking then
    found := found | reach(cursor_active, none(), r) | reach(cursor_bucket, none(), r)
                   | reach(first_kept, last_kept, r);
  end;
  if lane = Ready | order_count > 0 then
    found := found | reach(active, none(), r);
  end;
  for k : 0..DEPTH-1 do
    if k < order_count & orders[k].kind = Go then
      found := found | reach(orders[k].head, none(), r);
    end;
  end;
  return found;
end;

-- ------------------------------------------------------------
-- Levels
-- ------------------------------------------------------------

function busy() : boolean;
begin
  return lane = Walking | exists r : Rec do releases[r] end;
end;

function line_started(line : Line) : boolean;
begin
  return line < next_line;
end;

function current_triangle() : boolean;
begin
  return intake != Empty & triangle.frame = frame;
end;

function tri_ready() : boolean;
begin
  return intake = Empty & (control = Idle | control = Running) & prefetch.valid;
end;

-- An append needs the lane idle and no line in progress. A triangle of
-- the current frame goes ahead of a held line start, because only a
-- frame flush leaves one waiting and it must be drawn from line 0.
function append_allowed() : boolean;
begin
  if grant | lane != Ready | busy() | order_count > 0 then
    return false;
  end;
  if triangle.frame = frame then
    return control = Idle | control = Flushing;
  end;
  return control = Idle & !held_start & line_started(triangle.top);
end;

function start_allowed() : boolean;
begin
  return control = Idle & framed & next_line < LINES & !grant
       & lane = Ready & !busy() & order_count = 0 & !current_triangle();
end;

-- ------------------------------------------------------------
-- Line control actions
-- ------------------------------------------------------------

procedure send(kind : Command; head : Slot);
begin
  assert order_count < DEPTH "line control to lane overflow";
  orders[order_count].kind := kind;
  orders[order_count].head := head;
  order_count := order_count + 1;
end;

-- Bucket read and clear, line_go.
procedure start_line();
var
  line : Line;
  head : Slot;
begin
  line := next_line;
  if current_triangle() then
    assert triangle.top > line "waiting triangle misses its line";
  end;

  head := bucket_slot(line);
  buckets[line].valid := false;
  undefine buckets[line].head;
  undefine buckets[line].tail;

  for r : Rec do
    if owner[r] = Bucketed & owner_line[r] = line then
      assert frame_bit[r] = frame "bucket holds a record of another frame";
      owner[r] := Active;
      undefine owner_line[r];
    end;
  end;

  send(Go, head);
  next_line := next_line + 1;
  control := Running;
end;

-- Free the old frame, clear the buckets of the lines not started, start
-- the new frame.
procedure flush();
begin
  assert lane = Ready & !busy() "flush while the lane is busy";
  for r : Rec do
    if !free[r] & frame_bit[r] = frame then
      assert owner[r] != Reserved "flush frees a reserved record";
      if owner[r] = Bucketed then
        assert !line_started(owner_line[r]) "flush frees a record of the next frame";
      end;
      free[r] := true;
      owner[r] := Free;
      undefine owner_line[r];
      undefine frame_bit[r];
      undefine word0[r];
    end;
  end;
  active.valid := false;
  undefine active.index;
  orphans := false;

  if FLUSH_CLEARS then
    for line : Line do
      if !line_started(line) then
        buckets[line].valid := false;
        undefine buckets[line].head;
        undefine buckets[line].tail;
      end;
    end;
  end;

  frame := 1 - frame;
  framed := true;
  next_line := 0;

  -- A frame_start before that append would free the triangle's
  -- reserved record, so it is dropped until the append ends.
  if FLUSH_HOLDS & current_triangle() then
    control := Flushing;
  else
    control := Idle;
  end;
end;

-- ------------------------------------------------------------
-- Start state: after a core reset
-- ------------------------------------------------------------

startstate "reset"
begin
  for r : Rec do
    free[r] := true;
    releases[r] := false;
    owner[r] := Free;
  end;
  undefine frame_bit;
  undefine owner_line;
  undefine word0;
  prefetch.valid := false;
  undefine prefetch.index;

  undefine buckets;
  for line : Line do
    buckets[line].valid := false;
  end;
  grant := false;

  control := Idle;
  frame := 0;
  framed := false;
  next_line := LINES;
  held_start := false;

  intake := Empty;
  undefine triangle;

  lane := Ready;
  active := none();
  cursor_active := none();
  cursor_bucket := none();
  first_kept := none();
  last_kept := none();
  spans := 0;
  marker := false;

  undefine orders;
  order_count := 0;
  undefine writes;
  write_count := 0;

  line_strobes := 0;
  frame_strobes := 0;
  triangles := 0;
  orphans := false;
end;

-- ------------------------------------------------------------
-- Strobes
-- ------------------------------------------------------------

rule "line_start"
  line_strobes < LINE_STROBES
==>
begin
  line_strobes := line_strobes + 1;
  if control = Aborting | control = Flushing then
    held_start := true;
  elsif !framed | next_line = LINES then
    -- ignored
  elsif !held_start & start_allowed() then
    start_line();
  else
    -- held, or dropped when one is already held
    held_start := true;
  end;
end;

rule "frame_start"
  frame_strobes < FRAME_STROBES
==>
begin
  frame_strobes := frame_strobes + 1;
  if control = Aborting | control = Flushing then
    -- dropped
  else
    held_start := false;
    if control = Running then
      send(Abort, none());
    end;
    control := Aborting;
  end;
end;

-- ------------------------------------------------------------
-- Line control
-- ------------------------------------------------------------

rule "held line start"
  held_start & start_allowed()
==>
begin
  held_start := false;
  start_line();
end;

rule "flush"
  control = Aborting & !grant & order_count = 0 & lane = Ready & !busy()
==>
begin
  flush();
end;

-- ------------------------------------------------------------
-- Intake
-- ------------------------------------------------------------

ruleset top : Line do
rule "accept"
  triangles < TRIANGLES & tri_ready()
==>
var
  index : Rec;
begin
  triangles := triangles + 1;
  index := prefetch.index;
  assert free[index] & owner[index] = Free "reserved record not free";
  free[index] := false;
  frame_bit[index] := 1 - frame;
  owner[index] := Reserved;
  prefetch.valid := false;
  undefine prefetch.index;

  intake := Waiting;
  triangle.index := index;
  triangle.top := top;
  triangle.frame := 1 - frame;
  undefine triangle.tail;
end;
end;

-- Bucket read, record write and link write.
rule "append"
  intake = Waiting & append_allowed()
==>
begin
  if triangle.frame = frame then
    assert !line_started(triangle.top) "triangle appended to a started line";
  end;
  grant := true;
  triangle.tail.valid := buckets[triangle.top].valid;
  if triangle.tail.valid then
    triangle.tail.index := buckets[triangle.top].tail;
  end;

  writes[0].kind := RecWrite;
  writes[0].index := triangle.index;
  undefine writes[0].next;
  write_count := 1;
  if triangle.tail.valid then
    writes[1].kind := LinkWrite;
    writes[1].index := triangle.tail.index;
    writes[1].next := triangle.index;
    write_count := 2;
  end;

  if !APPEND_ATOMIC then
    grant := false;
  end;
  intake := Writing;
end;

-- Bucket write after the lane has taken both writes.
rule "append end"
  intake = Writing & write_count = 0
==>
var
  line : Line;
begin
  line := triangle.top;
  if triangle.tail.valid then
    buckets[line].tail := triangle.index;
  else
    buckets[line].valid := true;
    buckets[line].head := triangle.index;
    buckets[line].tail := triangle.index;
  end;
  owner[triangle.index] := Bucketed;
  owner_line[triangle.index] := line;
  grant := false;
  intake := Empty;
  undefine triangle;
  if control = Flushing then
    control := Idle;
  end;
end;

-- ------------------------------------------------------------
-- Free map
-- ------------------------------------------------------------

rule "prefetch"
  !prefetch.valid & exists r : Rec do free[r] end
==>
var
  found : boolean;
begin
  found := false;
  for r : Rec do
    if !found & free[r] then
      prefetch.valid := true;
      prefetch.index := r;
      found := true;
    end;
  end;
end;

ruleset r : Rec do
rule "free return"
  releases[r]
==>
begin
  assert !free[r] & owner[r] = Active "retired record already free";
  releases[r] := false;
  free[r] := true;
  owner[r] := Free;
  undefine frame_bit[r];
  undefine word0[r];
end;
end;

-- ------------------------------------------------------------
-- Lane
-- ------------------------------------------------------------

rule "lane takes a write"
  write_count > 0
==>
var
  write : Write;
begin
  write := writes[0];
  if write_count > 1 then
    writes[0] := writes[1];
  end;
  write_count := write_count - 1;
  undefine writes[write_count];

  if lane != Ready | busy() then
    error "record write while the lane is busy";
  end;
  if write.kind = RecWrite then
    assert owner[write.index] = Reserved "record write to a record not reserved";
    word0[write.index].end_flag := true;
    undefine word0[write.index].next;
  else
    assert !free[write.index] "link lands in a freed record";
    assert owner[write.index] = Bucketed "link from a record not bucketed";
    assert word0[write.index].end_flag "link from a record that is not a tail";
    word0[write.index].next := write.next;
    word0[write.index].end_flag := false;
  end;
end;

rule "lane takes an order"
  order_count > 0
==>
var
  order : Order;
begin
  order := orders[0];
  if order_count > 1 then
    orders[0] := orders[1];
  end;
  order_count := order_count - 1;
  undefine orders[order_count];

  switch order.kind
  case Go:
    if lane != Ready | busy() then
      error "line_go while the lane is busy";
    end;
    assert spans = 0 & !marker "line_go before the last line was taken";
    cursor_active := active;
    cursor_bucket := order.head;
    active := none();
    first_kept := none();
    last_kept := none();
    lane := Walking;

  case Abort:
    -- The line can have ended in the lane with its marker still queued,
    -- so an abort is taken in either state.
    if lane = Walking then
      orphans := true;
    end;
    cursor_active := none();
    cursor_bucket := none();
    first_kept := none();
    last_kept := none();
    spans := 0;
    marker := false;
    lane := Ready;
  end;
end;

-- One record of the walk. Its span is queued, then it is unlinked and
-- freed, or linked behind the last kept record.
ruleset retire : boolean do
rule "visit"
  lane = Walking & (cursor_active.valid | cursor_bucket.valid)
==>
var
  index : Rec;
begin
  if cursor_active.valid then
    index := cursor_active.index;
    if word0[index].end_flag then
      cursor_active := none();
    else
      cursor_active.index := word0[index].next;
    end;
  else
    index := cursor_bucket.index;
    if word0[index].end_flag then
      cursor_bucket := none();
    else
      cursor_bucket.index := word0[index].next;
    end;
  end;

  assert !free[index] & owner[index] = Active "walk reaches a record not active";
  assert frame_bit[index] = frame "walk reaches a record of another frame";
  spans := spans + 1;

  if retire then
    releases[index] := true;
  else
    if last_kept.valid then
      assert !free[last_kept.index] "link lands in a freed record";
      word0[last_kept.index].next := index;
      word0[last_kept.index].end_flag := false;
    else
      first_kept.valid := true;
      first_kept.index := index;
    end;
    last_kept.valid := true;
    last_kept.index := index;
  end;
end;
end;

rule "walk end"
  lane = Walking & !cursor_active.valid & !cursor_bucket.valid
==>
begin
  if last_kept.valid then
    word0[last_kept.index].end_flag := true;
    undefine word0[last_kept.index].next;
  end;
  active := first_kept;
  first_kept := none();
  last_kept := none();
  marker := true;
  lane := Ready;
end;

-- ------------------------------------------------------------
-- Merge
-- ------------------------------------------------------------

rule "span taken"
  spans > 0
==>
begin
  spans := spans - 1;
end;

rule "marker taken"
  spans = 0 & marker
==>
begin
  marker := false;
  switch control
  case Running:
    control := Idle;
  case Aborting:
    -- the abort on its way finds the lane idle
  else
    error "marker with no line in progress";
  end;
end;

-- ------------------------------------------------------------
-- End of run: every strobe used and nothing left to do but a triangle
-- waiting for a line that will not start
-- ------------------------------------------------------------

rule "quiescent"
  line_strobes = LINE_STROBES & frame_strobes = FRAME_STROBES
  & control = Idle & !held_start & !grant & lane = Ready & !busy()
  & order_count = 0 & write_count = 0 & spans = 0 & !marker
  & (prefetch.valid | !exists r : Rec do free[r] end)
  & (intake = Empty | (intake = Waiting & triangle.frame != frame & !line_started(triangle.top)))
==>
begin
end;

-- ------------------------------------------------------------
-- Properties
-- ------------------------------------------------------------

invariant "free map and owner agree"
  forall r : Rec do free[r] = (owner[r] = Free) end;

invariant "reserved exactly while intake holds the record"
  forall r : Rec do
    (owner[r] = Reserved) = (intake != Empty & triangle.index = r)
  end;

invariant "bucketed records are exactly the bucket lists"
  forall r : Rec do forall line : Line do
    (owner[r] = Bucketed & owner_line[r] = line) =
      (in_bucket(line, r) & !(intake = Writing & triangle.index = r))
  end end;

invariant "active records are exactly the lane's lists"
  forall r : Rec do
    orphans | (owner[r] = Active) = in_lane(r)
  end;

invariant "no record in two lists"
  forall r : Rec do
    !(in_lane(r) & exists line : Line do in_bucket(line, r) end) &
    !(in_bucket(0, r) & in_bucket(1, r))
  end;

invariant "active records belong to the current frame"
  forall r : Rec do owner[r] = Active -> frame_bit[r] = frame end;

invariant "every bucket is read in its record's frame"
  forall r : Rec do
    owner[r] = Bucketed ->
      (frame_bit[r] = frame) = !line_started(owner_line[r])
  end;

invariant "no waiting triangle misses its line"
  current_triangle() -> !line_started(triangle.top);

invariant "no write names a freed record"
  forall k : 0..DEPTH-1 do
    k < write_count -> !free[writes[k].index]
  end;

liveness "line control and lane come to rest"
  control = Idle & lane = Ready & order_count = 0 & write_count = 0;
