-- Lock rules, message level (revision 2)

const
  HOSTS: 3;
  LINES: 1;
  TAGS: 2;
  WAIT: 2;
  BASE: 3;           -- values of a 32-bit half are 0 .. BASE-1
  COUNT_TOP: 3;      -- stands for the saturated count of 127

type
  Host: scalarset(HOSTS);
  Line: scalarset(LINES);
  Tag: 0 .. TAGS - 1;
  Entry: 0 .. WAIT - 1;
  Half: 0 .. BASE - 1;
  Value: 0 .. BASE * BASE - 1;
  Count: 0 .. COUNT_TOP;
  Status: 0 .. 3;

  Shape: enum { LOW32, HIGH32, WORD64 };
  Kind: enum { FETCHADD, SWAP, CAS };

  -- operation alphabet
  OpName: enum {
    ACQUIRE_LOW, ACQUIRE_HIGH, ACQUIRE_WORD,
    SWAP0_LOW, SWAP0_WORD, CAS_RELEASE_LOW, CAS_RELEASE_WORD,
    ADD_LOW, ADD_WORD, SWAP2_LOW, SWAP0_HIGH
  };

  Word: record low: Half; high: Half; end;

  Response: record
    valid: boolean;
    status: Status;
  end;

  Waiter: record
    valid: boolean;
    host: Host;
    tag: Tag;
    line: Line;
    swap: Value;
    age: Entry;
    tracked: Value;
  end;

  LockEntry: record
    held: boolean;
    owner: Host;
    count: Count;
    shape: Shape;
  end;

var
  parking: boolean;
  limit: 0 .. 2;

  waiting: array [Host] of array [Tag] of boolean;
  response: array [Host] of array [Tag] of Response;

  memory: array [Line] of Word;
  lock: array [Line] of LockEntry;
  buffer: array [Entry] of Waiter;

  -- ghost state
  told: array [Line] of record valid: boolean; host: Host; end;
  queue: array [Line] of record size: 0 .. WAIT; host: array [Entry] of Host; end;

-- operation decode
function kind_of(o: OpName): Kind;
begin
  switch o
  case ACQUIRE_LOW, ACQUIRE_HIGH, ACQUIRE_WORD, CAS_RELEASE_LOW, CAS_RELEASE_WORD: return CAS;
  case ADD_LOW, ADD_WORD: return FETCHADD;
  else return SWAP;
  endswitch;
end;

function shape_of(o: OpName): Shape;
begin
  switch o
  case ACQUIRE_LOW, SWAP0_LOW, CAS_RELEASE_LOW, ADD_LOW, SWAP2_LOW: return LOW32;
  case ACQUIRE_HIGH, SWAP0_HIGH: return HIGH32;
  else return WORD64;
  endswitch;
end;

-- CAS compare value, or the FetchAdd and Swap operand
function operand_of(o: OpName): Value;
begin
  switch o
  case CAS_RELEASE_LOW: return 1;
  case CAS_RELEASE_WORD: return 1;
  case ADD_LOW, ADD_WORD: return 1;
  case SWAP2_LOW: return 2;
  else return 0;
  endswitch;
end;

function swap_of(o: OpName): Value;
begin
  switch o
  case ACQUIRE_LOW, ACQUIRE_HIGH: return 1;
  case ACQUIRE_WORD: return BASE;   -- high half 1, low half 0
  else return 0;
  endswitch;
end;

function is_acquire(o: OpName): boolean;
begin
  return kind_of(o) = CAS & operand_of(o) = 0 & swap_of(o) != 0;
end;

-- word access by shape
function read_shape(w: Word; s: Shape): Value;
begin
  switch s
  case LOW32: return w.low;
  case HIGH32: return w.high;
  else return w.high * BASE + w.low;
  endswitch;
end;

function write_shape(w: Word; s: Shape; v: Value): Word;
var r: Word;
begin
  r := w;
  switch s
  case LOW32: r.low := v % BASE;
  case HIGH32: r.high := v % BASE;
  else r.low := v % BASE; r.high := v / BASE;
  endswitch;
  return r;
end;

function size_of(s: Shape): Value;
begin
  if s = WORD64 then return BASE * BASE - 1; else return BASE - 1; endif;
end;

function overlaps(a: Shape; b: Shape): boolean;
begin
  return a = b | a = WORD64 | b = WORD64;
end;

-- wait-buffer helpers
function oldest_on(l: Line): 0 .. WAIT;
var best: 0 .. WAIT;
begin
  best := WAIT;
  for e: Entry do
    if buffer[e].valid & buffer[e].line = l then
      if best = WAIT then best := e;
      elsif buffer[e].age < buffer[best].age then best := e;
      endif;
    endif;
  end;
  return best;
end;

function has_parked(h: Host; l: Line): boolean;
begin
  return exists e: Entry do buffer[e].valid & buffer[e].host = h & buffer[e].line = l endexists;
end;

function free_entry(): 0 .. WAIT;
begin
  for e: Entry do
    if !buffer[e].valid then return e; endif;
  end;
  return WAIT;
end;

function live_count(): 0 .. WAIT;
var n: 0 .. WAIT;
begin
  n := 0;
  for e: Entry do if buffer[e].valid then n := n + 1; endif; end;
  return n;
end;

procedure release_entry(e: Entry);
var l: Line; k: 0 .. WAIT;
begin
  l := buffer[e].line;
  -- drop the host from the ghost queue
  k := 0;
  while k < queue[l].size & queue[l].host[k] != buffer[e].host do k := k + 1; end;
  assert k < queue[l].size "released waiter not in the ghost queue";
  for j: Entry do
    if j >= k & j + 1 < queue[l].size then queue[l].host[j] := queue[l].host[j + 1]; endif;
  end;
  undefine queue[l].host[queue[l].size - 1];
  queue[l].size := queue[l].size - 1;

  for j: Entry do
    if buffer[j].valid & buffer[j].age > buffer[e].age then buffer[j].age := buffer[j].age - 1; endif;
  end;
  undefine buffer[e];
  buffer[e].valid := false;
end;

procedure respond(h: Host; t: Tag; s: Status; v: Value; o: OpName);
begin
  assert !response[h][t].valid "second response for one request";
  assert waiting[h][t] "response with no request";
  assert s <= 1 | is_acquire(o) "lock status for an operation that cannot park";
  assert s != 1 | v = 0 "hand-off with a nonzero value";
  assert s != 2 & s != 3 | v != 0 "failure status with value 0";
  response[h][t].valid := true;
  response[h][t].status := s;
end;

-- every write that overlaps a lock word is tracked by the line's waiters
procedure track(l: Line; s: Shape; v: Value);
var w: Word;
begin
  if !lock[l].held then return; endif;
  if !overlaps(s, lock[l].shape) then return; endif;
  for e: Entry do
    if buffer[e].valid & buffer[e].line = l then
      w := write_shape(memory[l], lock[l].shape, buffer[e].tracked);
      w := write_shape(w, s, v);
      buffer[e].tracked := read_shape(w, lock[l].shape);
    endif;
  end;
end;

-- configuration, fixed for a run
ruleset p: boolean; n: 0 .. 2 do
  startstate "configure"
  begin
    undefine waiting; undefine response;
    undefine memory; undefine lock; undefine buffer; undefine told; undefine queue;
    parking := p;
    limit := n;
    for h: Host do
      for t: Tag do
        waiting[h][t] := false;
        response[h][t].valid := false;
      end;
    end;
    for l: Line do
      memory[l].low := 0;
      memory[l].high := 0;
      lock[l].held := false;
      lock[l].count := 0;
      told[l].valid := false;
      queue[l].size := 0;
    end;
    for e: Entry do buffer[e].valid := false; end;
  end;
end;

-- host request, executed at its grant
ruleset h: Host; t: Tag; o: OpName; l: Line do
  rule "request"
    !waiting[h][t]
  ==>
  var s: Shape; old: Value; new: Value; written: boolean;
      e: 0 .. WAIT; after: Word; exact: boolean; w: Host;
  begin
    assert !response[h][t].valid "tag reused while in flight";
    waiting[h][t] := true;
    s := shape_of(o);

    old := read_shape(memory[l], s);
    exact := lock[l].held & s = lock[l].shape;

    -- compute the new value
    written := true;
    switch kind_of(o)
    case FETCHADD: new := (old + operand_of(o)) % (size_of(s) + 1);
    case SWAP: new := operand_of(o);
    case CAS:
      if old = operand_of(o) then new := swap_of(o); else new := old; written := false; endif;
    endswitch;

    -- acquire on a free line
    if is_acquire(o) & written & !lock[l].held then
      lock[l].held := true;
      lock[l].owner := h;
      lock[l].shape := s;
      lock[l].count := 0;
      memory[l] := write_shape(memory[l], s, new);
      assert !told[l].valid "acquire won on a line another host was told it owns";
      told[l].valid := true;
      told[l].host := h;
      respond(h, t, 0, old, o);
      return;
    endif;

    -- failed acquire on the lock word
    if is_acquire(o) & !written & exact then
      e := free_entry();
      if lock[l].owner != h & !has_parked(h, l) & e != WAIT & parking
         & (limit = 0 | lock[l].count < limit) then
        buffer[e].valid := true;
        buffer[e].host := h;
        buffer[e].tag := t;
        buffer[e].line := l;
        buffer[e].swap := swap_of(o);
        buffer[e].age := live_count() - 1;
        buffer[e].tracked := old;
        queue[l].host[queue[l].size] := h;
        queue[l].size := queue[l].size + 1;
      elsif lock[l].owner != h then
        assert old != 0 "refused acquire on a lock word of 0";
        assert !(told[l].valid & told[l].host = h) "refusal for the host told it owns the line";
        respond(h, t, 2, old, o);
      else
        -- revision 2: the owner's own acquire fails as an ordinary CAS, not counted as a refusal
        assert old != 0 "owner's failed acquire on a lock word of 0";
        assert told[l].valid & told[l].host = h "ordinary failure for a host not told it owns the line";
        respond(h, t, 0, old, o);
      endif;
      return;
    endif;

    if !written then
      respond(h, t, 0, old, o);
      return;
    endif;

    -- every other write
    track(l, s, new);
    after := write_shape(memory[l], s, new);
    if lock[l].held & overlaps(s, lock[l].shape) & read_shape(after, lock[l].shape) = 0 then
      e := oldest_on(l);
      if e = WAIT then
        lock[l].held := false;
        lock[l].count := 0;
        undefine lock[l].owner;
        undefine lock[l].shape;
        told[l].valid := false;
        undefine told[l].host;
        memory[l] := after;
        respond(h, t, 0, old, o);
      else
        -- hand-off in place of the 0
        assert queue[l].size > 0 & queue[l].host[0] = buffer[e].host "hand-off out of age order";
        w := buffer[e].host;
        after := write_shape(after, lock[l].shape, buffer[e].swap);
        memory[l] := after;
        track(l, lock[l].shape, buffer[e].swap);
        lock[l].owner := w;
        if lock[l].count < COUNT_TOP then lock[l].count := lock[l].count + 1; endif;
        told[l].host := w;
        respond(h, t, 0, old, o);
        respond(w, buffer[e].tag, 1, 0, ACQUIRE_LOW);
        release_entry(e);
      endif;
    else
      memory[l] := after;
      respond(h, t, 0, old, o);
    endif;
  end;
end;

-- park time-out, a free event
ruleset e: Entry do
  rule "time-out"
    buffer[e].valid
  ==>
  var l: Line; v: Value;
  begin
    l := buffer[e].line;
    v := read_shape(memory[l], lock[l].shape);
    assert buffer[e].tracked = v "tracked lock value differs from the lock word";
    assert v != 0 "time-out with a lock word of 0";
    assert !(told[l].valid & told[l].host = buffer[e].host) "time-out for the owner";
    respond(buffer[e].host, buffer[e].tag, 3, v, ACQUIRE_LOW);
    release_entry(e);
  end;
end;

-- host takes a response
ruleset h: Host; t: Tag do
  rule "receive"
    response[h][t].valid
  ==>
  begin
    assert waiting[h][t] "response with no request";
    undefine response[h][t];
    response[h][t].valid := false;
    waiting[h][t] := false;
  end;
end;

-- ownership
invariant "held line has a nonzero lock word"
  forall l: Line do lock[l].held -> read_shape(memory[l], lock[l].shape) != 0 endforall;

invariant "owner is the host told it won"
  forall l: Line do lock[l].held = told[l].valid & (lock[l].held -> lock[l].owner = told[l].host) endforall;

invariant "waiters only on held lines and never the owner"
  forall e: Entry do buffer[e].valid ->
    (lock[buffer[e].line].held & lock[buffer[e].line].owner != buffer[e].host
     & buffer[e].tracked = read_shape(memory[buffer[e].line], lock[buffer[e].line].shape)) endforall;

invariant "one parked CAS per host and line"
  forall e: Entry do forall f: Entry do
    (e != f & buffer[e].valid & buffer[f].valid & buffer[e].line = buffer[f].line)
      -> (buffer[e].host != buffer[f].host & buffer[e].age != buffer[f].age) endforall endforall;
