-- Bank pipeline, cycle level (revision 2)

const
  HOSTS: 3;
  LINES: 2;          -- both lines sit in one lock-table row
  WAIT: 2;
  BASE: 2;
  LIMIT: 1;          -- hand-off limit
  COUNT_TOP: 2;      -- stands for the saturated count of 127
  FORWARD_ROW: true; -- forward the whole lock row, not only the written entry
  FORWARD_OWNER: true; -- the refusal's owner compare takes the forwarded entry, not the table's read
  WITH_ADD: false;   -- FetchAdd releases, left out to stay under five minutes

type
  Host: scalarset(HOSTS);
  Line: scalarset(LINES);
  Entry: 0 .. WAIT - 1;
  Choice: 0 .. WAIT;  -- WAIT means none
  Half: 0 .. BASE - 1;
  Count: 0 .. COUNT_TOP;
  Status: 0 .. 3;

  -- the lock word is the low half of the line word
  OpName: enum { ACQUIRE, SWAP0_LOW, ADD_LOW };

  Word: record low: Half; high: Half; end;

  LockEntry: record
    held: boolean;
    owner: Host;
    count: Count;
  end;

  Stage: record
    valid: boolean;
    op: OpName;
    host: Host;
    line: Line;
    match: array [Entry] of boolean;
    data: Word;
    data_poison: boolean;
    row: array [Line] of LockEntry;
    row_poison: boolean;
  end;

  Done: record
    valid: boolean;
    line: Line;
    data_written: boolean;
    data: Word;
    lock_written: boolean;
    row: array [Line] of LockEntry;
  end;

  Waiter: record
    valid: boolean;
    host: Host;
    line: Line;
    age: Entry;
    tracked: Half;
  end;

  Queue: record size: 0 .. WAIT; host: array [Entry] of Host; end;

var
  b1: Stage;
  b2: Stage;
  b3: Stage;
  b4: Done;
  b5: Done;

  data_ram: array [Line] of Word;
  lock_ram: array [Line] of LockEntry;
  buffer: array [Entry] of Waiter;

  -- sequential reference
  ref_data: array [Line] of Word;
  ref_lock: array [Line] of LockEntry;
  ref_queue: array [Line] of Queue;

procedure clear_stage(var s: Stage);
begin
  undefine s;
  s.valid := false;
end;

procedure clear_done(var d: Done);
begin
  undefine d;
  d.valid := false;
end;

function live_count(): 0 .. WAIT;
var n: 0 .. WAIT;
begin
  n := 0;
  for e: Entry do if buffer[e].valid then n := n + 1; endif; end;
  return n;
end;

-- reference: remove a waiter
procedure ref_remove(l: Line; h: Host);
var k: 0 .. WAIT;
begin
  k := 0;
  while k < ref_queue[l].size & ref_queue[l].host[k] != h do k := k + 1; end;
  assert k < ref_queue[l].size "waiter missing from the reference queue";
  for j: Entry do
    if j >= k & j + 1 < ref_queue[l].size then ref_queue[l].host[j] := ref_queue[l].host[j + 1]; endif;
  end;
  undefine ref_queue[l].host[ref_queue[l].size - 1];
  ref_queue[l].size := ref_queue[l].size - 1;
end;

function ref_waiting(): 0 .. WAIT;
var n: 0 .. WAIT;
begin
  n := 0;
  for l: Line do n := n + ref_queue[l].size; end;
  return n;
end;

-- reference: execute one operation, return its status
procedure ref_execute(o: OpName; h: Host; l: Line; var status: Status; var value: Half;
                      var parked: boolean; var handed: boolean; var winner: Host);
var new: Word; parked_already: boolean;
begin
  parked := false;
  handed := false;
  status := 0;
  value := ref_data[l].low;
  new := ref_data[l];
  switch o
  case ACQUIRE:
    if ref_data[l].low = 0 then
      new.low := 1;
      if !ref_lock[l].held then
        ref_lock[l].held := true;
        ref_lock[l].owner := h;
        ref_lock[l].count := 0;
      endif;
    elsif ref_lock[l].held then
      parked_already := exists k: Entry do k < ref_queue[l].size & ref_queue[l].host[k] = h endexists;
      if ref_lock[l].owner != h & !parked_already & ref_waiting() < WAIT
         & (LIMIT = 0 | ref_lock[l].count < LIMIT) then
        parked := true;
        ref_queue[l].host[ref_queue[l].size] := h;
        ref_queue[l].size := ref_queue[l].size + 1;
      elsif ref_lock[l].owner != h then
        status := 2;
      endif;
      -- revision 2: the owner's own acquire fails as an ordinary CAS with status 0
    endif;
  case SWAP0_LOW: new.low := 0;
  case ADD_LOW: new.low := (ref_data[l].low + 1) % BASE;
  endswitch;

  -- release and hand-off
  if ref_lock[l].held & new.low = 0 then
    if ref_queue[l].size = 0 then
      ref_lock[l].held := false;
      ref_lock[l].count := 0;
      undefine ref_lock[l].owner;
    else
      handed := true;
      winner := ref_queue[l].host[0];
      ref_remove(l, winner);
      new.low := 1;
      ref_lock[l].owner := winner;
      if ref_lock[l].count < COUNT_TOP then ref_lock[l].count := ref_lock[l].count + 1; endif;
    endif;
  endif;
  ref_data[l] := new;
end;

-- one bank cycle
procedure cycle(enter: boolean; o: OpName; h: Host; l: Line; timeout: Choice);
var
  z: Stage; word: Word; entry: LockEntry; new: Word; row: array [Line] of LockEntry;
  status: Status; value: Half; parked: boolean; handed: boolean; winner: Host;
  ref_status: Status; ref_value: Half; ref_parked: boolean; ref_handed: boolean; ref_winner: Host;
  live: array [Entry] of boolean; oldest: Choice; slot: Choice; freed: array [Entry] of boolean;
  parked_entry: Choice; data_written: boolean; lock_written: boolean; answers: 0 .. 3;
  timed: Choice; parked_already: boolean; result: Done; next: Stage; is_owner: boolean;
begin
  for e: Entry do freed[e] := false; end;
  parked_entry := WAIT;
  handed := false;
  data_written := false;
  lock_written := false;
  answers := 0;
  clear_done(result);

  -- choose the time-out candidate
  -- Expiry and the time-out response are one free event here. An expired entry
  -- stays parked until its response, so a hand-off can still pick it.
  timed := WAIT;
  if timeout != WAIT then
    if buffer[timeout].valid then timed := timeout; endif;
  endif;

  z := b3;
  if z.valid then
    -- select the operand
    if b4.valid & b4.data_written & b4.line = z.line then word := b4.data;
    elsif b5.valid & b5.data_written & b5.line = z.line then word := b5.data;
    else
      assert !z.data_poison "unusable data read reached B3";
      word := z.data;
    endif;

    -- merge the lock row
    for r: Line do
      if b4.valid & b4.lock_written & (FORWARD_ROW | b4.line = r) then row[r] := b4.row[r];
      elsif b5.valid & b5.lock_written & (FORWARD_ROW | b5.line = r) then row[r] := b5.row[r];
      else
        if r = z.line then assert !z.row_poison "unusable lock read reached B3"; endif;
        if z.row_poison then undefine row[r]; else row[r] := z.row[r]; endif;
      endif;
    end;
    entry := row[z.line];

    -- mask the match vector with live entries
    for e: Entry do
      live[e] := z.match[e];
      if live[e] then assert buffer[e].valid & buffer[e].line = z.line "stale match vector entry"; endif;
    end;
    oldest := WAIT;
    for e: Entry do
      if live[e] then
        if oldest = WAIT then oldest := e;
        elsif buffer[e].age < buffer[oldest].age then oldest := e;
        endif;
      endif;
    end;

    -- execute
    status := 0;
    value := word.low;
    new := word;
    parked := false;
    switch z.op
    case ACQUIRE:
      if word.low = 0 then
        new.low := 1;
        data_written := true;
        if !entry.held then
          entry.held := true;
          entry.owner := z.host;
          entry.count := 0;
          lock_written := true;
        endif;
      elsif entry.held then
        -- a time-out in this cycle is ordered first, so its entry is free here
        parked_already := exists e: Entry do live[e] & buffer[e].host = z.host & e != timed endexists;
        slot := WAIT;
        for e: Entry do
          if slot = WAIT & (!buffer[e].valid | e = timed) then slot := e; endif;
        end;
        -- The refusal compares the host with the owner of the forwarded entry. Read from the table
        -- instead (FORWARD_OWNER false), the owner is stale one behind a lock write and unusable two
        -- behind. The shortest counterexample (one thread) is a host acquiring a free line in
        -- consecutive cycles: the second acquire reads the entry from before the first one's write
        -- and gets status 2 ("status differs from the reference"). On four threads the first found
        -- is a take one cycle behind an acquire of the row's other line, followed by the owner's
        -- acquire, whose read is at that acquire's write edge ("unusable lock read used for the
        -- owner"). A cleared entry holds owner 0, which stands for a host other than the three here.
        if FORWARD_OWNER then
          is_owner := entry.owner = z.host;
        else
          assert !z.row_poison "unusable lock read used for the owner";
          is_owner := false;
          if z.row[z.line].held then is_owner := z.row[z.line].owner = z.host; endif;
        endif;
        if entry.owner != z.host & !parked_already & slot != WAIT
           & (LIMIT = 0 | entry.count < LIMIT) then
          parked := true;
          parked_entry := slot;
          lock_written := true;
        elsif !is_owner then
          status := 2;
        endif;
        -- revision 2: the owner's own acquire fails as an ordinary CAS with status 0
      endif;
    case SWAP0_LOW: new.low := 0; data_written := true;
    case ADD_LOW: new.low := (word.low + 1) % BASE; data_written := true;
    endswitch;

    if entry.held & new.low = 0 then
      lock_written := true;
      if oldest = WAIT then
        entry.held := false;
        entry.count := 0;
        undefine entry.owner;
      else
        handed := true;
        winner := buffer[oldest].host;
        freed[oldest] := true;
        new.low := 1;
        entry.owner := winner;
        if entry.count < COUNT_TOP then entry.count := entry.count + 1; endif;
      endif;
    endif;

    if !parked then answers := answers + 1; endif;
    if handed then answers := answers + 1; endif;
  endif;

  -- complete at most one time-out, never beside a hand-off
  if handed then timed := WAIT; endif;
  if timed != WAIT then
    assert buffer[timed].tracked = ref_data[buffer[timed].line].low "time-out value differs from the reference";
    assert buffer[timed].tracked != 0 "time-out with a lock word of 0";
    ref_remove(buffer[timed].line, buffer[timed].host);
    freed[timed] := true;
    answers := answers + 1;
  endif;
  assert answers <= 2 "more than two responses in one cycle";

  -- compare with the reference
  if z.valid then
    ref_execute(z.op, z.host, z.line, ref_status, ref_value, ref_parked, ref_handed, ref_winner);
    assert ref_parked = parked "park decision differs from the reference";
    if !parked then
      assert ref_status = status "status differs from the reference";
      assert ref_value = value "original value differs from the reference";
    endif;
    assert ref_handed = handed "hand-off differs from the reference";
    if handed then assert ref_winner = winner "hand-off to the wrong waiter"; endif;
    assert new.low = ref_data[z.line].low & new.high = ref_data[z.line].high "data differs from the reference";
    assert entry.held = ref_lock[z.line].held "held bit differs from the reference";
    if entry.held then
      assert entry.owner = ref_lock[z.line].owner & entry.count = ref_lock[z.line].count
        "owner or count differs from the reference";
    endif;
  endif;

  -- wait-buffer updates
  for e: Entry do
    if data_written & buffer[e].valid & z.valid then
      if buffer[e].line = z.line then buffer[e].tracked := new.low; endif;
    endif;
  end;
  for e: Entry do
    if freed[e] then
      for k: Entry do
        if buffer[k].valid & buffer[k].age > buffer[e].age then buffer[k].age := buffer[k].age - 1; endif;
      end;
      undefine buffer[e];
      buffer[e].valid := false;
    endif;
  end;
  if parked_entry != WAIT then
    buffer[parked_entry].valid := true;
    buffer[parked_entry].host := z.host;
    buffer[parked_entry].line := z.line;
    buffer[parked_entry].age := live_count() - 1;
    buffer[parked_entry].tracked := word.low;
  endif;

  -- B3 result into B4
  if z.valid then
    row[z.line] := entry;
    result.valid := true;
    result.line := z.line;
    result.data_written := data_written;
    result.lock_written := lock_written;
    if data_written then result.data := new; endif;
    if lock_written then result.row := row; endif;
  endif;

  -- B1 search and B2 capture, with the edge's frees and parks applied
  clear_stage(next);
  if b1.valid then
    next := b1;
    for e: Entry do
      next.match[e] := buffer[e].valid & buffer[e].line = b1.line;
    end;
    -- a read of a row written at this edge is unusable
    if data_written & z.line = b1.line then
      next.data_poison := true;
      undefine next.data;
    else
      next.data_poison := false;
      next.data := data_ram[b1.line];
    endif;
    if lock_written then
      next.row_poison := true;
      undefine next.row;
    else
      next.row_poison := false;
      next.row := lock_ram;
    endif;
  endif;
  if b2.valid then
    for e: Entry do
      if freed[e] then b2.match[e] := false; endif;
      if parked_entry = e & z.line = b2.line then b2.match[e] := true; endif;
    end;
  endif;

  -- SRAM writes at the edge
  if z.valid then
    if data_written then data_ram[z.line] := new; endif;
    if lock_written then lock_ram[z.line] := entry; endif;
  endif;

  -- advance
  b5 := b4;
  b4 := result;
  b3 := b2;
  b2 := next;
  clear_stage(b1);
  if enter then
    b1.valid := true;
    b1.op := o;
    if o = ACQUIRE then b1.host := h; endif;
    b1.line := l;
  endif;
end;

startstate "reset"
begin
  clear_stage(b1);
  clear_stage(b2);
  clear_stage(b3);
  clear_done(b4);
  clear_done(b5);
  undefine buffer;
  undefine ref_queue;
  for l: Line do
    data_ram[l].low := 0;
    data_ram[l].high := 0;
    ref_data[l] := data_ram[l];
    undefine lock_ram[l];
    lock_ram[l].held := false;
    lock_ram[l].count := 0;
    ref_lock[l] := lock_ram[l];
    ref_queue[l].size := 0;
  end;
  for e: Entry do buffer[e].valid := false; end;
end;

ruleset h: Host; l: Line; t: Choice do
  rule "acquire"
    true
  ==>
  begin
    cycle(true, ACQUIRE, h, l, t);
  end;
end;

-- the host of a write plays no part in a decision
ruleset o: OpName; l: Line; t: Choice do
  rule "write"
    o != ACQUIRE & (WITH_ADD | o != ADD_LOW)
  ==>
  var h: Host;
  begin
    undefine h;
    cycle(true, o, h, l, t);
  end;
end;

ruleset t: Choice do
  rule "bubble"
    true
  ==>
  var h: Host; l: Line;
  begin
    undefine h;
    undefine l;
    cycle(false, ACQUIRE, h, l, t);
  end;
end;

invariant "wait buffer matches the reference queue"
  forall l: Line do
    ref_queue[l].size = (exists e: Entry do buffer[e].valid & buffer[e].line = l endexists
                         ? (forall e: Entry do buffer[e].valid & buffer[e].line = l endforall ? 2 : 1) : 0)
    & forall e: Entry do
        (buffer[e].valid & buffer[e].line = l)
          -> (exists k: Entry do k < ref_queue[l].size & ref_queue[l].host[k] = buffer[e].host endexists)
      endforall
  endforall;

invariant "waiters only behind a held lock word"
  forall e: Entry do buffer[e].valid ->
    (ref_lock[buffer[e].line].held & ref_lock[buffer[e].line].owner != buffer[e].host
     & buffer[e].tracked = ref_data[buffer[e].line].low & buffer[e].tracked != 0) endforall;
