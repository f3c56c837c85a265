-- Reorder scoreboard pipeline

const
  DEPTH : 4;
  STAGING_WORDS : 8;
  FETCH_SPACING : 8;
  STALE : DEPTH;

  RELEASE_AT_CAPTURE : false;
  EARLY_INDEX_RELEASE : false;
  RELEASE_PAST_HELD_INDEX : false;
  STRAY_AT_GRANT : false;

type
  Slot : 0..DEPTH-1;
  Tag : 0..DEPTH;
  Count : 0..DEPTH;
  Line : 0..DEPTH;
  Arrival : 0..2*DEPTH+1;

  Kind : enum { DATA, INDEX };
  SlotState : enum { FREE, REQUESTED, RETURNED };
  Request : enum { NO_REQUEST, DATA_REQUEST, INDEX_REQUEST };

var
  -- slot state table
  slot_state : array [Slot] of SlotState;
  slot_kind : array [Slot] of Kind;
  allocation : Slot;
  release : Slot;
  outstanding : Count;

  -- reorder store
  row : array [Slot] of Line;

  -- return register
  return_valid : boolean;
  return_tag : Tag;
  return_line : Line;

  -- release read and index staging
  index_read : boolean;
  staging_left : 0..STAGING_WORDS;

  -- arbiter and bus inputs
  fetch_wait : 0..FETCH_SPACING-1;
  gap : boolean;

  -- level-one cache
  memory : array [Slot] of Line;

  -- observer
  owner : array [Slot] of Line;
  granted : Slot;
  released : Slot;
  return_stray : boolean;
  return_duplicate : boolean;

startstate "out of reset"
begin
  for s : Slot do
    slot_state[s] := FREE;
  end;
  undefine slot_kind;
  allocation := 0;
  release := 0;
  outstanding := 0;
  undefine row;
  return_valid := false;
  undefine return_tag;
  undefine return_line;
  index_read := false;
  staging_left := 0;
  fetch_wait := 0;
  gap := false;
  undefine memory;
  undefine owner;
  granted := 0;
  released := 0;
  undefine return_stray;
  undefine return_duplicate;
end;

-- Hold an index line unless the staging register writes its last word by the edge that loads it.
function staging_ready() : boolean;
begin
  if EARLY_INDEX_RELEASE then
    return !index_read & staging_left <= 3;
  end;
  return !index_read & staging_left <= 2;
end;

function index_held() : boolean;
begin
  return outstanding > 0 & slot_state[release] = RETURNED
         & slot_kind[release] = INDEX & !staging_ready();
end;

ruleset request : Request; arrival : Arrival; gap_in : boolean do
  rule "clock edge"
    (request != INDEX_REQUEST | fetch_wait = 0)
    & (arrival = 0
       | (arrival <= DEPTH & !isundefined(memory[arrival - 1]))
       | arrival = 2*DEPTH + 1
       | (arrival > DEPTH & arrival <= 2*DEPTH
          & isundefined(memory[arrival - DEPTH - 1])
          & !(!STRAY_AT_GRANT & request != NO_REQUEST & outstanding < DEPTH
              & allocation = arrival - DEPTH - 1)))
  ==>
  var
    write : boolean;
    grant : boolean;
    releasing : boolean;
    head : Slot;
    next_left : 0..STAGING_WORDS;
    duplicate : boolean;
  begin
    -- Check the captured return
    write := false;
    if return_valid then
      if return_tag < DEPTH & slot_state[return_tag] = REQUESTED then
        assert !return_stray "stray return dropped";
        write := true;
      else
        assert return_stray "returned line accepted";
      end;
    end;

    -- Pick the oldest line
    head := release;
    releasing := outstanding > 0 & slot_state[head] = RETURNED;
    if RELEASE_AT_CAPTURE & outstanding > 0 & return_valid & return_tag = head
       & slot_state[head] = REQUESTED then
      releasing := true;
    end;
    if RELEASE_PAST_HELD_INDEX & index_held() & outstanding > 1
       & slot_state[(release + 1) % DEPTH] = RETURNED
       & slot_kind[(release + 1) % DEPTH] = DATA then
      head := (release + 1) % DEPTH;
      releasing := true;
    end;
    if releasing & (gap | (slot_kind[head] = INDEX & !staging_ready())) then
      releasing := false;
    end;

    -- Read the reorder store before this edge's write lands
    if releasing then
      assert !isundefined(row[head]) & !isundefined(owner[head])
             & row[head] = owner[head] "release reads the line of its owner";
      assert owner[head] = released "release in request order";
    end;

    -- Drain and load the staging register
    next_left := staging_left;
    if staging_left > 0 then
      next_left := staging_left - 1;
    end;
    if index_read then
      assert staging_left <= 1 "staging register never overwritten";
      next_left := STAGING_WORDS;
    end;

    grant := request != NO_REQUEST & outstanding < DEPTH;
    duplicate := arrival > DEPTH & arrival <= 2*DEPTH
                 & !isundefined(owner[arrival - DEPTH - 1]);

    -- Write the return
    if write then
      row[return_tag] := return_line;
      slot_state[return_tag] := RETURNED;
    end;

    -- Free the released slot
    -- The row is undefined from here on, because its old line belongs to no later request.
    index_read := releasing & slot_kind[head] = INDEX;
    if releasing then
      slot_state[head] := FREE;
      undefine slot_kind[head];
      undefine row[head];
      undefine owner[head];
      release := (release + 1) % DEPTH;
      released := (released + 1) % DEPTH;
    end;
    staging_left := next_left;

    -- Capture the next return
    if arrival = 0 then
      return_valid := false;
      undefine return_tag;
      undefine return_line;
      undefine return_stray;
      undefine return_duplicate;
    elsif arrival <= DEPTH then
      return_valid := true;
      return_tag := arrival - 1;
      return_line := memory[arrival - 1];
      undefine memory[arrival - 1];
      return_stray := false;
      return_duplicate := false;
    else
      return_valid := true;
      return_tag := arrival - DEPTH - 1;
      undefine return_line;
      return_stray := true;
      return_duplicate := duplicate;
    end;

    -- Grant a request and allocate its slot
    if grant then
      assert slot_state[allocation] = FREE & isundefined(owner[allocation])
             "tag owned by one outstanding request";
      slot_state[allocation] := REQUESTED;
      if request = INDEX_REQUEST then
        slot_kind[allocation] := INDEX;
      else
        slot_kind[allocation] := DATA;
      end;
      owner[allocation] := granted;
      memory[allocation] := granted;
      allocation := (allocation + 1) % DEPTH;
      granted := (granted + 1) % DEPTH;
    end;

    if grant & !releasing then
      outstanding := outstanding + 1;
    elsif releasing & !grant then
      outstanding := outstanding - 1;
    end;

    -- Space the fetcher's grants
    if grant & request = INDEX_REQUEST then
      fetch_wait := FETCH_SPACING - 1;
    elsif fetch_wait > 0 then
      fetch_wait := fetch_wait - 1;
    end;

    gap := gap_in;
  end;
end;

liveness "scoreboard drains"
  outstanding = 0 & !return_valid & !index_read & staging_left = 0;

liveness "scoreboard fills"
  outstanding = DEPTH;

cover "oldest line returns last"
  outstanding = DEPTH & slot_state[release] = REQUESTED
  & forall s : Slot do s = release | slot_state[s] = RETURNED end;

cover "oldest line written while the next is captured"
  return_valid & !return_stray & outstanding > 1
  & slot_state[release] = RETURNED & return_tag = (release + 1) % DEPTH;

cover "index line held at the head"
  index_held() & !gap;

cover "index line held with a data line behind it"
  index_held() & !gap & outstanding > 1
  & slot_state[(release + 1) % DEPTH] = RETURNED
  & slot_kind[(release + 1) % DEPTH] = DATA;

cover "duplicate recorded as unknown tag"
  return_valid & return_duplicate & slot_state[return_tag] = FREE;
