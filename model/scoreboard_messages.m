-- Reorder scoreboard messages

const
  DEPTH : 4;
  QUEUE_DEPTH : 2;
  RESET_BUDGET : 2;
  STALE : DEPTH;

  ALLOCATE_AT_HANDSHAKE : false;
  STRAY_BEFORE_ISSUE : false;
  ACCEPT_AFTER_ISSUE : false;
  LATE_RETURN_AFTER_RESET : false;
  HANDSHAKE_NEEDS_FULL_QUEUE : false;
  RELEASE_ANY_RETURNED : false;
  WRITE_AT_HEAD : false;

type
  Slot : 0..DEPTH-1;
  Tag : 0..DEPTH;
  Count : 0..DEPTH;
  Line : 0..DEPTH;
  QueueIndex : 0..QUEUE_DEPTH-1;
  QueueCount : 0..QUEUE_DEPTH;

  Phase : enum { RUNNING, DROPPING };
  SlotState : enum { FREE, REQUESTED, ISSUED, RETURNED };
  Outcome : enum { ACCEPTED, DROPPED, UNKNOWN_TAG, DUPLICATE_TAG };
  Stage : enum { NONE, QUEUED, SENT, DELIVERED };

  Request : record
    tag : Slot;
    line : Line;
  end;

var
  -- unit
  phase : Phase;
  slot_state : array [Slot] of SlotState;
  row : array [Slot] of Line;
  allocation : Slot;
  release : Slot;
  outstanding : Count;
  queue : array [QueueIndex] of Request;
  queued : QueueCount;

  -- level-one cache
  memory : array [Slot] of Line;

  -- observer
  owner : array [Slot] of Line;
  stage : array [Slot] of Stage;
  granted : Slot;
  released : Slot;
  resets_left : 0..RESET_BUDGET;

-- Take a return into the unit
procedure receive(tag : Tag; line : Line; var outcome : Outcome);
begin
  if phase = DROPPING then
    outcome := DROPPED;
  elsif tag = DEPTH then
    outcome := UNKNOWN_TAG;
  else
    switch slot_state[tag]
    case FREE:
      outcome := UNKNOWN_TAG;
    case REQUESTED:
      if ACCEPT_AFTER_ISSUE then
        outcome := UNKNOWN_TAG;
      else
        outcome := ACCEPTED;
      end;
    case ISSUED:
      outcome := ACCEPTED;
    case RETURNED:
      outcome := DUPLICATE_TAG;
    end;
  end;

  if outcome = ACCEPTED then
    if WRITE_AT_HEAD then
      row[release] := line;
    else
      row[tag] := line;
    end;
    slot_state[tag] := RETURNED;
  end;
end;

-- Mark a tag as taken by the unit
procedure allocate(tag : Slot);
begin
  assert slot_state[tag] = FREE "allocated slot is free";
  slot_state[tag] := REQUESTED;
  allocation := (allocation + 1) % DEPTH;
  outstanding := outstanding + 1;
end;

-- Clear the unit and the observer
-- The reorder store keeps its words through a reset, but the model undefines them because they
-- belong to no later request.
procedure clear_unit();
begin
  phase := DROPPING;
  for s : Slot do
    slot_state[s] := FREE;
    undefine row[s];
    undefine owner[s];
    stage[s] := NONE;
  end;
  allocation := 0;
  release := 0;
  outstanding := 0;
  undefine queue;
  queued := 0;
  granted := 0;
  released := 0;
end;

startstate "out of reset"
begin
  clear_unit();
  phase := RUNNING;
  undefine memory;
  resets_left := RESET_BUDGET;
end;

-- Grant a request
rule "grant"
  phase = RUNNING & queued < QUEUE_DEPTH & outstanding < DEPTH
==>
var
  tag : Slot;
begin
  tag := allocation;
  assert stage[tag] = NONE "tag owned by one outstanding request";
  owner[tag] := granted;
  stage[tag] := QUEUED;
  queue[queued].tag := tag;
  queue[queued].line := granted;
  queued := queued + 1;
  granted := (granted + 1) % DEPTH;

  if !ALLOCATE_AT_HANDSHAKE then
    allocate(tag);
  end;
end;

-- Hand the oldest request to the cache
rule "request handshake"
  queued > 0 & (!HANDSHAKE_NEEDS_FULL_QUEUE | queued = QUEUE_DEPTH)
==>
var
  head : Request;
begin
  head := queue[0];
  assert isundefined(memory[head.tag]) "cache holds one line per tag";
  memory[head.tag] := head.line;
  stage[head.tag] := SENT;

  if ALLOCATE_AT_HANDSHAKE then
    allocate(head.tag);
  end;
  if ACCEPT_AFTER_ISSUE then
    slot_state[head.tag] := ISSUED;
  end;

  for i : QueueIndex do
    if i < QUEUE_DEPTH - 1 then
      queue[i] := queue[i + 1];
    end;
  end;
  undefine queue[QUEUE_DEPTH - 1];
  queued := queued - 1;
end;

-- Return a line in any order
ruleset tag : Slot do
  rule "return"
    !isundefined(memory[tag])
  ==>
  var
    line : Line;
    outcome : Outcome;
    expected : Outcome;
  begin
    line := memory[tag];
    undefine memory[tag];
    if phase = DROPPING then
      expected := DROPPED;
    else
      expected := ACCEPTED;
    end;

    receive(tag, line, outcome);
    assert outcome = expected "return handled as specified";
    if outcome = ACCEPTED then
      stage[tag] := DELIVERED;
    end;
  end;
end;

-- Send a return the unit does not expect
ruleset tag : Tag do
  rule "stray return"
    tag = DEPTH
    | (isundefined(memory[tag])
       & (stage[tag] = NONE | stage[tag] = DELIVERED
          | (STRAY_BEFORE_ISSUE & stage[tag] = QUEUED)))
  ==>
  var
    outcome : Outcome;
    expected : Outcome;
  begin
    if phase = DROPPING then
      expected := DROPPED;
    elsif tag = DEPTH then
      expected := UNKNOWN_TAG;
    elsif stage[tag] = DELIVERED then
      expected := DUPLICATE_TAG;
    else
      expected := UNKNOWN_TAG;
    end;

    receive(tag, STALE, outcome);
    assert outcome = expected "stray return dropped and recorded as specified";
  end;
end;

-- Release the oldest line
ruleset slot : Slot do
  rule "release"
    phase = RUNNING & outstanding > 0 & slot_state[slot] = RETURNED
    & (slot = release | RELEASE_ANY_RETURNED)
  ==>
  begin
    assert !isundefined(row[slot]) & !isundefined(owner[slot])
           & row[slot] = owner[slot] "release returns the line of its owner";
    assert owner[slot] = released "release in request order";

    slot_state[slot] := FREE;
    undefine row[slot];
    undefine owner[slot];
    stage[slot] := NONE;
    release := (release + 1) % DEPTH;
    outstanding := outstanding - 1;
    released := (released + 1) % DEPTH;
  end;
end;

-- Assert the main reset
rule "main reset"
  resets_left > 0
==>
begin
  clear_unit();
  for t : Slot do
    if !isundefined(memory[t]) then
      memory[t] := STALE;
    end;
  end;
  resets_left := resets_left - 1;
end;

-- Close the drop window
rule "drop window ends"
  phase = DROPPING
==>
begin
  phase := RUNNING;
end;

-- The cache returns every line requested before a reset within the drop window.
assume "no line from before a reset after the window"
  !LATE_RETURN_AFTER_RESET & phase = RUNNING
  -> forall t : Slot do isundefined(memory[t]) | memory[t] != STALE end;

invariant "outstanding count matches the slot table"
  outstanding = (DEPTH + allocation - release) % DEPTH
  | (outstanding = DEPTH & allocation = release);

liveness "scoreboard drains"
  resets_left = 0 & phase = RUNNING & outstanding = 0 & queued = 0;

liveness "scoreboard fills"
  resets_left = 0 & outstanding = DEPTH;

cover "lines returned out of order"
  exists s : Slot do slot_state[s] = RETURNED & s != release end
  & slot_state[release] != RETURNED;

cover "line from before a reset in the window"
  phase = DROPPING
  & exists t : Slot do !isundefined(memory[t]) & memory[t] = STALE end;

cover "full with requests queued"
  outstanding = DEPTH & queued = QUEUE_DEPTH;
