-- BOLIDE-VCU tracker walk pipeline

const
  LANES: 2;
  DEPTH: 1;
  SOCKETS: 2;
  QUEUE_SLOTS: 2;
  ENTRIES: LANES * DEPTH;

  -- a response wins its bit over the walk in the same cycle
  RACE_PRIORITY: true;

  -- an allocation replaces its entry's in-flight record
  REPLACE_IN_FLIGHT: true;

  -- a mask change restarts the walk count
  WALK_RESTART: true;

  -- a tracker read needs a reserved response slot
  SLOT_RESERVATION: true;

type
  Lane: 0..LANES-1;
  Index: 0..DEPTH-1;
  Entry: 0..ENTRIES-1;
  Socket: scalarset(SOCKETS);
  Generation: 0..1;
  SocketSet: array [Socket] of boolean;
  Slot: 0..QUEUE_SLOTS-1;
  Count: 0..QUEUE_SLOTS;

  -- Failing: the failure message is still crossing the link
  -- Reported: the failure message is in the intake register
  SocketState: enum { Alive, Failing, Reported, Failed };
  LinkState: enum { Idle, Snooped, Replying };
  IntakeKind: enum { NoMessage, Response, Failure };

  LinkSlot: record
    state: LinkState;
    generation: Generation;
  end;

  Intake: record
    kind: IntakeKind;
    entry: Entry;
    socket: Socket;
    generation: Generation;
  end;

  -- G holds an index, R+1 a record, R+2 a record and orphan bits
  -- R holds a record only when an allocation has replaced it
  Stage: record
    valid: boolean;
    index: Index;
    generation: Generation;
    orphan: SocketSet;
  end;

  LaneState: record
    pointer: Index;
    left: 0..DEPTH;
    g: Stage;
    r: Stage;
    r1: Stage;
    r2: Stage;
  end;

  Answer: record
    entry: Entry;
    generation: Generation;
    sockets: SocketSet;
  end;

var
  socket: array [Socket] of SocketState;
  link: array [Entry] of array [Socket] of LinkSlot;

  -- block state
  intake: Intake;
  live: array [Entry] of SocketSet;
  bank: array [Entry] of Generation;
  bank_write: record
    valid: boolean;
    entry: Entry;
    generation: Generation;
  end;
  lane: array [Lane] of LaneState;
  queue: array [Slot] of Answer;
  queue_count: Count;

  -- home pipeline view
  hp_busy: array [Entry] of boolean;
  hp_generation: array [Entry] of Generation;
  hp_pending: array [Entry] of SocketSet;

function entry_of(l: Lane; i: Index): Entry;
begin
  return l * DEPTH + i;
end;

function lane_of(e: Entry): Lane;
begin
  return e / DEPTH;
end;

function any_socket(set: SocketSet): boolean;
begin
  return exists s: Socket do set[s] end;
end;

function one_socket(s: Socket): SocketSet;
var set: SocketSet;
begin
  for t: Socket do
    set[t] := t = s;
  end;
  return set;
end;

procedure clear_stage(var stage: Stage);
begin
  undefine stage;
  stage.valid := false;
end;

function walk_reads_in_flight(): 0..4 * LANES;
var n: 0..4 * LANES;
begin
  n := 0;
  for l: Lane do
    if lane[l].g.valid then n := n + 1; end;
    if lane[l].r.valid then n := n + 1; end;
    if lane[l].r1.valid then n := n + 1; end;
    if lane[l].r2.valid then n := n + 1; end;
  end;
  return n;
end;

-- slots held by the queue and by every write that may still come
function slots_used(): 0..QUEUE_SLOTS + 4 * LANES + 1;
var n: 0..QUEUE_SLOTS + 4 * LANES + 1;
begin
  n := queue_count;
  if SLOT_RESERVATION then
    n := n + walk_reads_in_flight();
  end;
  if intake.kind = Response then
    n := n + 1;
  end;
  return n;
end;

function walk_idle(): boolean;
begin
  return forall l: Lane do
    lane[l].left = 0 & !lane[l].g.valid & !lane[l].r.valid
    & !lane[l].r1.valid & !lane[l].r2.valid
  end & intake.kind != Failure;
end;

procedure push(e: Entry; g: Generation; set: SocketSet);
begin
  assert queue_count < QUEUE_SLOTS "response queue overflow";
  queue[queue_count].entry := e;
  queue[queue_count].generation := g;
  queue[queue_count].sockets := set;
  queue_count := queue_count + 1;
end;

-- home pipeline takes the head response
procedure pop();
var e: Entry;
begin
  e := queue[0].entry;
  assert hp_busy[e] "response for an entry with no snoop";
  assert queue[0].generation = hp_generation[e] "response carries another snoop's record";
  for s: Socket do
    if queue[0].sockets[s] then
      assert hp_pending[e][s] "response for a socket that was not pending";
      hp_pending[e][s] := false;
    end;
  end;
  if !any_socket(hp_pending[e]) then
    hp_busy[e] := false;
  end;
  for i: Slot do
    if i + 1 < queue_count then
      queue[i] := queue[i + 1];
    end;
  end;
  queue_count := queue_count - 1;
  undefine queue[queue_count];
end;

-- one clock edge of the block
procedure clock(link_kind: IntakeKind; link_entry: Entry; link_socket: Socket;
                allocating: boolean; alloc_entry: Entry; alloc_set: SocketSet;
                hp_ready: boolean);
var
  mask: SocketSet;
  forward: boolean;
  forward_entry: Entry;
  forward_socket: Socket;
  forward_generation: Generation;
  failed: boolean;
  failed_socket: Socket;
  next: array [Lane] of LaneState;
  e: Entry;
  g: Generation;
  removed: SocketSet;
  room: 0..QUEUE_SLOTS + 4 * LANES + 2;
begin
  for s: Socket do
    mask[s] := socket[s] = Failed;
  end;

  -- the home pipeline takes the head response
  if hp_ready & queue_count > 0 then
    pop();
  end;

  -- write the bank one edge after the allocation
  if bank_write.valid then
    bank[bank_write.entry] := bank_write.generation;
  end;
  undefine bank_write;
  bank_write.valid := false;

  -- decide grants from the registered state
  room := slots_used();
  if allocating then
    room := room + 1;
  end;
  if link_kind = Response then
    room := room + 1;
  end;

  -- act on the message registered at L
  forward := false;
  failed := false;
  if intake.kind = Response then
    e := intake.entry;
    if live[e][intake.socket] then
      forward := true;
      forward_entry := e;
      forward_socket := intake.socket;
      forward_generation := intake.generation;
    else
      assert mask[intake.socket] "dropped response from a socket outside the mask";
    end;
  elsif intake.kind = Failure then
    failed := true;
    failed_socket := intake.socket;
  end;

  -- advance the walk pipelines
  for l: Lane do
    next[l] := lane[l];

    -- R+2 writes its synthesized response
    if lane[l].r2.valid & any_socket(lane[l].r2.orphan) then
      push(entry_of(l, lane[l].r2.index), lane[l].r2.generation, lane[l].r2.orphan);
    end;

    -- R+1 compares live bits with the mask and the response in the race window
    next[l].r2 := lane[l].r1;
    if lane[l].r1.valid then
      e := entry_of(l, lane[l].r1.index);
      for s: Socket do
        next[l].r2.orphan[s] := live[e][s] & mask[s];
      end;
      if RACE_PRIORITY & forward then
        if forward_entry = e then
          next[l].r2.orphan[forward_socket] := false;
        end;
      end;
    end;

    -- R loads the read register from the bank
    next[l].r1 := lane[l].r;
    if lane[l].r.valid then
      if isundefined(lane[l].r.generation) then
        next[l].r1.generation := bank[entry_of(l, lane[l].r.index)];
      end;
    end;

    next[l].r := lane[l].g;
    clear_stage(next[l].g);
  end;

  -- clear the bits claimed this cycle
  for l: Lane do
    if next[l].r2.valid then
      e := entry_of(l, next[l].r2.index);
      for s: Socket do
        if next[l].r2.orphan[s] then
          live[e][s] := false;
        end;
      end;
    end;
  end;
  if forward then
    live[forward_entry][forward_socket] := false;
    push(forward_entry, forward_generation, one_socket(forward_socket));
  end;

  -- write an allocation with the mask of this cycle
  if allocating then
    e := alloc_entry;
    for s: Socket do
      assert !live[e][s] "allocation into an entry with live bits";
    end;
    g := 1 - hp_generation[e];
    hp_busy[e] := true;
    hp_generation[e] := g;
    hp_pending[e] := alloc_set;
    bank_write.valid := true;
    bank_write.entry := e;
    bank_write.generation := g;
    for s: Socket do
      removed[s] := alloc_set[s] & mask[s];
      live[e][s] := alloc_set[s] & !mask[s];
      if alloc_set[s] & socket[s] = Alive then
        assert link[e][s].state = Idle "snoop to a socket that still owes a response";
        link[e][s].state := Snooped;
        link[e][s].generation := g;
      end;
    end;
    if any_socket(removed) then
      push(e, g, removed);
    end;

    -- replace the record of the entry in flight
    if REPLACE_IN_FLIGHT then
      for l: Lane do
        if l = lane_of(e) then
          if next[l].r.valid then
            if entry_of(l, next[l].r.index) = e then
              next[l].r.generation := g;
            end;
          end;
          if next[l].r1.valid then
            if entry_of(l, next[l].r1.index) = e then
              next[l].r1.generation := g;
            end;
          end;
          if next[l].r2.valid then
            if entry_of(l, next[l].r2.index) = e then
              assert !any_socket(next[l].r2.orphan) "allocation replaces a record with orphan bits";
              next[l].r2.generation := g;
            end;
          end;
        end;
      end;
    end;
  end;

  -- grant walk reads, one per lane, after the allocation's bank write
  for l: Lane do
    if lane[l].left > 0 & room < QUEUE_SLOTS then
      if !(allocating & lane_of(alloc_entry) = l) then
        next[l].g.valid := true;
        next[l].g.index := lane[l].pointer;
        next[l].pointer := (lane[l].pointer + 1) % DEPTH;
        next[l].left := lane[l].left - 1;
        room := room + 1;
      end;
    end;
  end;

  -- update the mask and restart the walk count
  if failed then
    socket[failed_socket] := Failed;
    for l: Lane do
      if WALK_RESTART | (next[l].left = 0 & walk_reads_in_flight() = 0) then
        next[l].left := DEPTH;
      end;
    end;
  end;

  for l: Lane do
    lane[l] := next[l];
  end;

  -- load the next link message at L
  undefine intake;
  intake.kind := link_kind;
  if link_kind = Response then
    intake.entry := link_entry;
    intake.socket := link_socket;
    intake.generation := link[link_entry][link_socket].generation;
    link[link_entry][link_socket].state := Idle;
    undefine link[link_entry][link_socket].generation;
  elsif link_kind = Failure then
    intake.socket := link_socket;
    socket[link_socket] := Reported;
  end;
end;

startstate "reset"
begin
  for s: Socket do
    socket[s] := Alive;
  end;
  for e: Entry do
    for s: Socket do
      link[e][s].state := Idle;
      undefine link[e][s].generation;
      live[e][s] := false;
      hp_pending[e][s] := false;
    end;
    bank[e] := 0;
    hp_busy[e] := false;
    hp_generation[e] := 0;
  end;
  undefine intake;
  intake.kind := NoMessage;
  for l: Lane do
    lane[l].pointer := 0;
    lane[l].left := 0;
    clear_stage(lane[l].g);
    clear_stage(lane[l].r);
    clear_stage(lane[l].r1);
    clear_stage(lane[l].r2);
  end;
  undefine queue;
  queue_count := 0;
  undefine bank_write;
  bank_write.valid := false;
end;

-- one cycle, with every choice of link message, allocation and ready
ruleset link_kind: IntakeKind; link_entry: Entry; link_socket: Socket;
        hp_ready: boolean do
  rule "cycle without allocation"
    (link_kind = NoMessage
     | (link_kind = Response & link[link_entry][link_socket].state = Replying
        & slots_used() < QUEUE_SLOTS)
     | (link_kind = Failure & socket[link_socket] = Failing))
  ==>
  var none: SocketSet;
  begin
    undefine none;
    clock(link_kind, link_entry, link_socket, false, 0, none, hp_ready);
  end;
end;

ruleset link_kind: IntakeKind; link_entry: Entry; link_socket: Socket;
        hp_ready: boolean; alloc_entry: Entry; a: Socket; b: Socket do
  rule "cycle with allocation"
    !hp_busy[alloc_entry]
    & (link_kind = NoMessage
       | (link_kind = Response & link[link_entry][link_socket].state = Replying
          & slots_used() + 1 < QUEUE_SLOTS)
       | (link_kind = Failure & socket[link_socket] = Failing))
    & (link_kind = Response | slots_used() < QUEUE_SLOTS)
  ==>
  var set: SocketSet;
  begin
    for s: Socket do
      set[s] := s = a | s = b;
    end;
    clock(link_kind, link_entry, link_socket, true, alloc_entry, set, hp_ready);
  end;
end;

-- socket answers its snoop
ruleset e: Entry; s: Socket do
  rule "socket replies"
    socket[s] = Alive & link[e][s].state = Snooped
  ==>
  begin
    link[e][s].state := Replying;
  end;
end;

-- socket fails
ruleset s: Socket do
  rule "socket fails"
    socket[s] = Alive
  ==>
  begin
    socket[s] := Failing;
    for e: Entry do
      if link[e][s].state = Snooped then
        link[e][s].state := Idle;
        undefine link[e][s].generation;
      end;
    end;
  end;
end;

invariant "live bit belongs to a pending snoop"
  forall e: Entry do forall s: Socket do
    live[e][s] -> (hp_busy[e] & hp_pending[e][s])
  end end;

invariant "walk leaves no live bit of a failed socket"
  walk_idle() ->
    forall e: Entry do forall s: Socket do
      !(live[e][s] & socket[s] = Failed)
    end end;

liveness "every snoop is answered"
  forall e: Entry do !hp_busy[e] end;
