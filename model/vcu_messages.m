-- BOLIDE-VCU message protocol

const
  ENTRIES: 2;
  SOCKETS: 3;

  -- allocations answer sockets already in the mask
  ALLOC_CHECK: true;

  -- software clears a socket only once its link has drained
  CLEAR_AFTER_DRAIN: true;

type
  Entry: 0..ENTRIES-1;
  Socket: scalarset(SOCKETS);
  Generation: 0..1;
  SocketSet: array [Socket] of boolean;

  -- Failing: the failure message is still crossing the link
  SocketState: enum { Alive, Failing, Failed };

  -- a socket has the snoop, or its response is crossing the link
  LinkState: enum { Idle, Snooped, Replying };

  LinkSlot: record
    state: LinkState;
    generation: Generation;
  end;

  Answer: record
    busy: boolean;
    generation: Generation;
  end;

var
  socket: array [Socket] of SocketState;
  link: array [Entry] of array [Socket] of LinkSlot;

  -- block state
  live: array [Entry] of array [Socket] of boolean;
  record_generation: array [Entry] of Generation;
  walk_left: 0..ENTRIES;
  walk_pointer: Entry;

  -- answers on their way to the home pipeline
  answer: array [Entry] of array [Socket] of Answer;

  -- home pipeline view
  hp_busy: array [Entry] of boolean;
  hp_generation: array [Entry] of Generation;
  hp_pending: array [Entry] of array [Socket] of boolean;

procedure send_answer(e: Entry; s: Socket; g: Generation);
begin
  assert !answer[e][s].busy "second answer for one snoop and socket";
  answer[e][s].busy := true;
  answer[e][s].generation := g;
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
      answer[e][s].busy := false;
      undefine answer[e][s].generation;
      hp_pending[e][s] := false;
    end;
    record_generation[e] := 0;
    hp_busy[e] := false;
    hp_generation[e] := 0;
  end;
  walk_left := 0;
  walk_pointer := 0;
end;

-- home pipeline allocates a snoop
procedure allocate(e: Entry; set: SocketSet);
var g: Generation;
begin
  g := 1 - hp_generation[e];
  hp_busy[e] := true;
  hp_generation[e] := g;
  hp_pending[e] := set;

  for s: Socket do
    assert !live[e][s] "allocation into an entry with live bits";
  end;
  record_generation[e] := g;
  for s: Socket do
    if set[s] then
      if socket[s] = Failed & ALLOC_CHECK then
        send_answer(e, s, g);
      else
        live[e][s] := true;
      end;
      if socket[s] = Alive then
        assert link[e][s].state = Idle "snoop to a socket that still owes a response";
        link[e][s].state := Snooped;
        link[e][s].generation := g;
      end;
    end;
  end;
end;

-- name the pending sockets by symmetric choices
ruleset e: Entry; a: Socket; b: Socket do
  rule "allocate"
    !hp_busy[e]
  ==>
  var set: SocketSet;
  begin
    for s: Socket do
      set[s] := s = a | s = b;
    end;
    allocate(e, set);
  end;
end;

ruleset e: Entry do
  rule "allocate to every socket"
    !hp_busy[e]
  ==>
  var set: SocketSet;
  begin
    for s: Socket do
      set[s] := true;
    end;
    allocate(e, set);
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

-- failure message reaches the block
ruleset s: Socket do
  rule "failure message"
    socket[s] = Failing
  ==>
  begin
    socket[s] := Failed;
    walk_left := ENTRIES;
  end;
end;

-- software clears a failed socket
ruleset s: Socket do
  rule "mask clear"
    socket[s] = Failed & walk_left = 0
    & (!CLEAR_AFTER_DRAIN | forall e: Entry do link[e][s].state = Idle end)
  ==>
  begin
    socket[s] := Alive;
  end;
end;

-- snoop response reaches the block
ruleset e: Entry; s: Socket do
  rule "link response"
    link[e][s].state = Replying
  ==>
  var g: Generation;
  begin
    g := link[e][s].generation;
    link[e][s].state := Idle;
    undefine link[e][s].generation;
    if live[e][s] then
      live[e][s] := false;
      send_answer(e, s, g);
    else
      assert socket[s] = Failed "dropped response from a socket outside the mask";
    end;
  end;
end;

-- walk examines one record
rule "walk step"
  walk_left > 0
==>
var e: Entry;
begin
  e := walk_pointer;
  for s: Socket do
    if live[e][s] & socket[s] = Failed then
      live[e][s] := false;
      send_answer(e, s, record_generation[e]);
    end;
  end;
  walk_pointer := (walk_pointer + 1) % ENTRIES;
  walk_left := walk_left - 1;
end;

-- home pipeline takes an answer
ruleset e: Entry; s: Socket do
  rule "home pipeline answer"
    answer[e][s].busy
  ==>
  begin
    assert hp_busy[e] "answer for an entry with no snoop";
    assert answer[e][s].generation = hp_generation[e] "answer completes a later snoop of the entry";
    assert hp_pending[e][s] "answer for a socket that was not pending";
    hp_pending[e][s] := false;
    answer[e][s].busy := false;
    undefine answer[e][s].generation;
    if forall t: Socket do !hp_pending[e][t] end then
      hp_busy[e] := false;
    end;
  end;
end;

invariant "live bit belongs to a pending snoop"
  forall e: Entry do forall s: Socket do
    live[e][s] -> (hp_busy[e] & hp_pending[e][s])
  end end;

invariant "walk leaves no live bit of a failed socket"
  walk_left = 0 ->
    forall e: Entry do forall s: Socket do
      !(live[e][s] & socket[s] = Failed)
    end end;

liveness "every snoop is answered"
  forall e: Entry do !hp_busy[e] end;
