-- Kinabalu-L2C lookup pipeline

const
  LANES: 2;
  LINES: 3;
  WAYS: 2;
  ENTRIES: 2;
  SLOTS: 2;
  REQUESTS: 3;
  WRITES: 3;
  WAIT_LIMIT: 4;
  YIELD_LIMIT: 3;
  START_LOCKED: false;
  PROVE_PROGRESS: false;

  -- With START_RESIDENT every way starts with a clean, unlocked line and
  -- LINES must equal WAYS, so every request hits. Only then is the wait of
  -- the oldest request of each port counted, against WAIT_BOUND, and a lane
  -- loses bank arbitration at most BANK_WAIT cycles in a row.
  START_RESIDENT: false;
  WAIT_BOUND: 42;
  BANK_WAIT: 2;

  -- With BANK_LOSSES false no lane ever loses bank arbitration.
  BANK_LOSSES: true;

  -- Mechanisms of the plan. Set one to false to see what it prevents.
  PENDING_REGISTERS: true;
  WAKE_COMPARE: true;
  OLDER_DECISION_STANDS: true;

  -- A lane whose TA request is a write leaves port 0 to a waiting tag write.
  WRITES_YIELD_PORT0: true;

  -- Rules beyond the plan. Set one to false to reproduce its counterexample.
  FORWARD_INTO_TA: true;
  SQUASH_ON_REPLAY: true;
  AGE_ORDERED_DECISIONS: true;
  ALLOCATIONS_SEEN_IN_HB: true;
  REPLAY_MARKER: true;

type
  lane_t: 0..LANES-1;
  slot_t: 0..SLOTS-1;
  line_t: scalarset(LINES);
  way_t: scalarset(WAYS);
  entry_t: scalarset(ENTRIES);
  lose_t: 0..LANES;
  reply_t: enum { FILL_DATA, WRITEBACK_DONE };
  replies_t: array [entry_t] of boolean;
  rank_t: 0..LANES*SLOTS-1;
  count_t: 0..LANES*SLOTS;
  write_index_t: 0..WRITES-1;
  write_count_t: 0..WRITES;
  wait_t: 0..WAIT_LIMIT;
  yield_t: 0..YIELD_LIMIT;
  waited_t: 0..WAIT_BOUND+1;
  held_t: 0..BANK_WAIT;

  op_t: enum { READ, WRITE };
  place_t: enum { QUEUED, IN_PIPE, PARKED };
  match_t: enum { NO_MATCH, FILL_MATCH, WB_MATCH };
  fill_state_t: enum { FILL_FREE, FILL_OUT, FILL_TAG, FILL_HELD };
  source_t: enum { DECISION, FILL_WRITE };
  rewind_t: enum { STEADY, REPLAYED, RETURNING };
  outcome_t: enum { EMPTY, HOLD, REPLAY, PARK, HIT, DIRTY_SET, ALLOCATE,
                    UNCACHED_READ, UNCACHED_WRITE, TAKE_DATA };

  tag_t: record
    valid: boolean;
    line: line_t;
    dirty: boolean;
    lock: boolean;
  end;

  view_t: array [way_t] of tag_t;

  request_t: record
    valid: boolean;
    op: op_t;
    line: line_t;
    rank: rank_t;
    place: place_t;
    park_fill: boolean;
    park_entry: entry_t;
  end;

  stage_t: record
    valid: boolean;
    slot: slot_t;
    view: view_t;
    match: match_t;
    entry: entry_t;
    kept: boolean;
    stale: boolean;
  end;

  lane_state_t: record
    request: array [slot_t] of request_t;
    ta: stage_t;
    tr: stage_t;
    hb: stage_t;
    rewind: rewind_t;
    entered: boolean;
    waited: waited_t;
    held: held_t;
  end;

  write_t: record
    valid: boolean;
    way: way_t;
    tag: tag_t;
    source: source_t;
    entry: entry_t;
    late: boolean;
    against: lane_t;
  end;

  fill_t: record
    state: fill_state_t;
    line: line_t;
    uncached: boolean;
    target: way_t;
    owner: lane_t;
    slot: slot_t;
    recent: boolean;
  end;

  wb_t: record
    busy: boolean;
    line: line_t;
    recent: boolean;
  end;

var
  tags: view_t;
  lane: array [lane_t] of lane_state_t;
  writes: array [write_index_t] of write_t;
  write_wait: wait_t;
  fill: array [entry_t] of fill_t;
  wb: array [entry_t] of wb_t;
  fetcher: array [way_t] of lane_t;
  unsaved: array [way_t] of boolean;
  plru: way_t;
  parity: lane_t;
  outstanding: count_t;
  oldest_yields: yield_t;

-- Tags as written once every queued tag write has landed
function settled(): view_t;
var view: view_t;
begin
  view := tags;
  for i: write_index_t do
    if writes[i].valid then
      view[writes[i].way] := writes[i].tag;
    end;
  end;
  return view;
end;

function write_count(): write_count_t;
var count: write_count_t;
begin
  count := 0;
  for i: write_index_t do
    if writes[i].valid then
      count := count + 1;
    end;
  end;
  return count;
end;

function decision_pending(): boolean;
begin
  return exists i: write_index_t do
    writes[i].valid & writes[i].source = DECISION
  end;
end;

procedure enqueue(w: way_t; tag: tag_t; source: source_t);
var count: write_count_t;
begin
  count := write_count();
  if count = WRITES then
    error "tag write queue full";
  end;
  writes[count].valid := true;
  writes[count].way := w;
  writes[count].tag := tag;
  writes[count].source := source;
  writes[count].late := false;
end;

-- Mark a decision of lane k that is younger than the oldest request of the
-- other lane, taken after that request entered TA.
procedure mark_late(k: lane_t; rank: rank_t);
var last: write_index_t;
begin
  last := write_count() - 1;
  for s: slot_t do
    if lane[1 - k].request[s].valid & lane[1 - k].request[s].rank < rank &
       lane[1 - k].entered then
      if !exists t: slot_t do
           lane[1 - k].request[t].valid &
           lane[1 - k].request[t].rank < lane[1 - k].request[s].rank
         end then
        writes[last].late := true;
        writes[last].against := 1 - k;
      end;
    end;
  end;
end;

function oldest_of_lane(k: lane_t; rank: rank_t): boolean;
begin
  return !exists s: slot_t do
    lane[k].request[s].valid & lane[k].request[s].rank < rank
  end;
end;

procedure clear_stage(var stage: stage_t);
begin
  stage.valid := false;
  undefine stage.slot;
  undefine stage.view;
  undefine stage.match;
  undefine stage.entry;
  undefine stage.kept;
  undefine stage.stale;
end;

procedure clear_request(var request: request_t);
begin
  request.valid := false;
  undefine request.op;
  undefine request.line;
  undefine request.rank;
  undefine request.place;
  undefine request.park_fill;
  undefine request.park_entry;
end;


function view_hit(view: view_t; l: line_t): boolean;
begin
  return exists w: way_t do view[w].valid & view[w].line = l end;
end;

function fill_target(w: way_t): boolean;
begin
  return exists e: entry_t do
    fill[e].state != FILL_FREE & !fill[e].uncached & fill[e].target = w
  end;
end;

function fill_free(): boolean;
begin
  return exists e: entry_t do fill[e].state = FILL_FREE end;
end;

function wb_free(): boolean;
begin
  return exists e: entry_t do !wb[e].busy end;
end;

function all_locked(view: view_t): boolean;
begin
  return forall w: way_t do view[w].valid & view[w].lock end;
end;

-- An entry allocated in the previous cycle, which the TR compare missed
function recent_match(l: line_t): boolean;
begin
  return exists e: entry_t do
    (fill[e].state != FILL_FREE & fill[e].recent & fill[e].line = l) |
    (wb[e].busy & wb[e].recent & wb[e].line = l)
  end;
end;

procedure free_fill(e: entry_t);
begin
  fill[e].state := FILL_FREE;
  undefine fill[e].line;
  undefine fill[e].uncached;
  undefine fill[e].target;
  undefine fill[e].owner;
  undefine fill[e].slot;
  undefine fill[e].recent;
end;

procedure wake(on_fill: boolean; e: entry_t);
begin
  for k: lane_t do
    for s: slot_t do
      if lane[k].request[s].valid & lane[k].request[s].place = PARKED then
        if lane[k].request[s].park_fill = on_fill & lane[k].request[s].park_entry = e then
          lane[k].request[s].place := QUEUED;
          undefine lane[k].request[s].park_fill;
          undefine lane[k].request[s].park_entry;
        end;
      end;
    end;
  end;
end;

function hb_line(k: lane_t): line_t;
begin
  return lane[k].request[lane[k].hb.slot].line;
end;

function hb_op(k: lane_t): op_t;
begin
  return lane[k].request[lane[k].hb.slot].op;
end;

function hb_hits(k: lane_t): boolean;
begin
  return lane[k].hb.valid & lane[k].hb.match = NO_MATCH &
         view_hit(lane[k].hb.view, hb_line(k));
end;

-- The other lane hits way w in HB this cycle and keeps its banks.
function other_hits(k: lane_t; w: way_t; loses: boolean): boolean;
begin
  return hb_hits(k) & !loses & !(PENDING_REGISTERS & decision_pending()) &
         lane[k].hb.view[w].valid & lane[k].hb.view[w].line = hb_line(k);
end;

-- The victim is never the way that an older request of the other lane hits.
function eligible(k: lane_t; w: way_t; other_loses: boolean): boolean;
var view: view_t;
    other_older: boolean;
begin
  view := lane[k].hb.view;
  other_older := false;
  if lane[1 - k].hb.valid then
    other_older := lane[1 - k].request[lane[1 - k].hb.slot].rank <
                   lane[k].request[lane[k].hb.slot].rank;
  end;
  return !(view[w].valid & view[w].lock) & !fill_target(w) &
         isundefined(fetcher[w]) & !(other_older & other_hits(1 - k, w, other_loses));
end;

-- Rank of the request at the port queue output, or LANES*SLOTS for none
function next_rank(k: lane_t): count_t;
var rank: count_t;
begin
  rank := LANES * SLOTS;
  for s: slot_t do
    if lane[k].request[s].valid & lane[k].request[s].place = QUEUED &
       lane[k].request[s].rank < rank then
      rank := lane[k].request[s].rank;
    end;
  end;
  return rank;
end;

-- The other lane holds an older request in TA, TR or HB, or has just
-- replayed one that is not yet back in TA.
function older_in_flight(k: lane_t): boolean;
var rank: rank_t;
    other: lane_t;
begin
  rank := lane[k].request[lane[k].hb.slot].rank;
  other := 1 - k;
  return (lane[other].ta.valid & lane[other].request[lane[other].ta.slot].rank < rank) |
         (lane[other].tr.valid & lane[other].request[lane[other].tr.slot].rank < rank) |
         (lane[other].hb.valid & lane[other].request[lane[other].hb.slot].rank < rank) |
         (REPLAY_MARKER & lane[other].rewind != STEADY & next_rank(other) < rank);
end;

-- Pseudo-LRU names the victim when it is eligible, else the other way.
function victim_for(k: lane_t; other_loses: boolean): way_t;
var victim: way_t;
begin
  victim := plru;
  if !eligible(k, plru, other_loses) then
    for w: way_t do
      if w != plru then
        victim := w;
      end;
    end;
  end;
  return victim;
end;

function other_way(w: way_t): way_t;
var other: way_t;
begin
  for v: way_t do
    if v != w then
      other := v;
    end;
  end;
  return other;
end;

-- Start states

procedure initialise();
begin
  for w: way_t do
    tags[w].valid := false;
    undefine tags[w].line;
    undefine tags[w].dirty;
    undefine tags[w].lock;
    undefine fetcher[w];
    unsaved[w] := false;
  end;
  for k: lane_t do
    for s: slot_t do
      clear_request(lane[k].request[s]);
    end;
    clear_stage(lane[k].ta);
    clear_stage(lane[k].tr);
    clear_stage(lane[k].hb);
    lane[k].rewind := STEADY;
    lane[k].entered := false;
    lane[k].waited := 0;
    lane[k].held := 0;
  end;
  for i: write_index_t do
    writes[i].valid := false;
    undefine writes[i].way;
    undefine writes[i].tag;
    undefine writes[i].source;
    undefine writes[i].entry;
    undefine writes[i].late;
    undefine writes[i].against;
  end;
  write_wait := 0;
  for e: entry_t do
    free_fill(e);
    wb[e].busy := false;
    undefine wb[e].line;
    undefine wb[e].recent;
  end;
  for w: way_t do
    plru := w;
  end;
  parity := 0;
  outstanding := 0;
  oldest_yields := 0;
end;

-- With START_LOCKED both ways hold locked lines, so the third line takes
-- the uncached path.
ruleset first: line_t; second: line_t do
  startstate "start"
  var other: line_t;
      placed: boolean;
      resident: array [line_t] of boolean;
  begin
    initialise();
    if START_RESIDENT & LINES != WAYS then
      error "START_RESIDENT needs as many lines as ways";
    end;
    if START_RESIDENT then
      undefine plru;
      for w: way_t do
        tags[w].valid := true;
        tags[w].dirty := false;
        tags[w].lock := false;
      end;
      for l: line_t do
        resident[l] := false;
      end;
      for w: way_t do
        for l: line_t do
          if isundefined(tags[w].line) & !resident[l] then
            tags[w].line := l;
            resident[l] := true;
          end;
        end;
      end;
    end;
    if START_LOCKED then
      other := second;
      for l: line_t do
        if l != first then
          other := l;
        end;
      end;
      if second != first then
        other := second;
      end;
      placed := false;
      for w: way_t do
        tags[w].valid := true;
        tags[w].dirty := false;
        tags[w].lock := true;
        if !placed then
          tags[w].line := first;
          placed := true;
        else
          tags[w].line := other;
        end;
      end;
    end;
  end;
end;

-- The request in HB of lane k is answered and leaves the lane.
procedure answer(k: lane_t; slot: slot_t);
begin
  for w: way_t do
    if !isundefined(fetcher[w]) then
      if fetcher[w] = k then
        undefine fetcher[w];
      end;
    end;
  end;
  for j: lane_t do
    for s: slot_t do
      if lane[j].request[s].valid & lane[j].request[s].rank > lane[k].request[slot].rank then
        lane[j].request[s].rank := lane[j].request[s].rank - 1;
      end;
    end;
  end;
  clear_request(lane[k].request[slot]);
  outstanding := outstanding - 1;
end;

-- Keep each lane's requests in the lowest slots in age order. The slot
-- numbers carry no meaning, and packing them merges states that differ only
-- by where a request was placed.
procedure pack(k: lane_t);
begin
  for s: slot_t do
    if s < SLOTS - 1 then
      if !lane[k].request[s].valid & lane[k].request[s + 1].valid then
        lane[k].request[s] := lane[k].request[s + 1];
        clear_request(lane[k].request[s + 1]);
        if lane[k].ta.valid & lane[k].ta.slot = s + 1 then
          lane[k].ta.slot := s;
        end;
        if lane[k].tr.valid & lane[k].tr.slot = s + 1 then
          lane[k].tr.slot := s;
        end;
        if lane[k].hb.valid & lane[k].hb.slot = s + 1 then
          lane[k].hb.slot := s;
        end;
        for e: entry_t do
          if fill[e].state != FILL_FREE & fill[e].uncached then
            if fill[e].owner = k & fill[e].slot = s + 1 then
              fill[e].slot := s;
            end;
          end;
        end;
      end;
    end;
  end;
end;

function misses(outcome: outcome_t): boolean;
begin
  return outcome = ALLOCATE | outcome = UNCACHED_READ | outcome = UNCACHED_WRITE;
end;

function write_hit(k: lane_t; outcome: outcome_t): boolean;
begin
  if outcome != HIT then
    return false;
  end;
  return hb_op(k) = WRITE;
end;

-- One clock cycle

procedure cycle(loser: lose_t; fill_back: replies_t; wb_back: replies_t);
  var
    writing: boolean;
    write: write_t;
    port0_holds: boolean;
    outcome: array [lane_t] of outcome_t;
    way: array [lane_t] of way_t;
    lose: array [lane_t] of boolean;
    before: view_t;
    after: view_t;
    older: lane_t;
    yielded: array [lane_t] of boolean;
    takes: array [lane_t] of boolean;
    entry: entry_t;
    fills_before: array [entry_t] of fill_t;
    wbs_before: array [entry_t] of wb_t;
    request: request_t;
    view: view_t;
    tag: tag_t;
    oldest: count_t;
    chosen: count_t;
    slot: slot_t;
    taken: boolean;
    free_entry: entry_t;
    found: boolean;
    in_ta: array [lane_t] of boolean;
    answered: boolean;
    shared: boolean;
  begin
    for k: lane_t do
      lose[k] := loser = k + 1;
      in_ta[k] := lane[k].ta.valid;
    end;
    before := tags;
    fills_before := fill;
    wbs_before := wb;

    -- Choose this cycle's tag write
    writing := false;
    port0_holds := false;
    undefine write;
    if writes[0].valid then
      if !lane[parity].ta.valid then
        writing := true;
      elsif write_wait = WAIT_LIMIT |
            (WRITES_YIELD_PORT0 & lane[parity].request[lane[parity].ta.slot].op = WRITE) then
        writing := true;
        port0_holds := true;
      end;
    end;
    if writing then
      write := writes[0];
    end;

    -- Find the requests that take their uncached data
    for k: lane_t do
      takes[k] := false;
      if lane[k].hb.valid then
        if lane[k].hb.match = FILL_MATCH then
          entry := lane[k].hb.entry;
          takes[k] := fill[entry].state = FILL_HELD & fill[entry].owner = k &
                      fill[entry].slot = lane[k].hb.slot;
        end;
      end;
    end;

    -- Decide in HB
    for k: lane_t do
      undefine way[k];
      yielded[k] := false;
      if !lane[k].hb.valid then
        outcome[k] := EMPTY;
      else
        request := lane[k].request[lane[k].hb.slot];
        view := lane[k].hb.view;
        if lane[k].hb.stale then
          outcome[k] := REPLAY;
          yielded[k] := true;
        elsif PENDING_REGISTERS & decision_pending() then
          outcome[k] := REPLAY;
          yielded[k] := true;
          if oldest_of_lane(k, request.rank) &
             !exists i: write_index_t do
               writes[i].valid & writes[i].source = DECISION &
               !(writes[i].late & writes[i].against = k)
             end then
            error "the oldest request is replayed by a younger decision";
          end;
        elsif takes[k] then
          outcome[k] := TAKE_DATA;
        elsif lane[k].hb.match = FILL_MATCH then
          entry := lane[k].hb.entry;
          if WAKE_COMPARE &
             (fill[entry].state = FILL_FREE |
              (writing & write.source = FILL_WRITE & write.entry = entry) |
              (takes[1 - k] & lane[1 - k].hb.entry = entry)) then
            outcome[k] := REPLAY;
          else
            outcome[k] := PARK;
          end;
        elsif lane[k].hb.match = WB_MATCH then
          if WAKE_COMPARE & (!wb[lane[k].hb.entry].busy | wb_back[lane[k].hb.entry]) then
            outcome[k] := REPLAY;
          else
            outcome[k] := PARK;
          end;
        elsif ALLOCATIONS_SEEN_IN_HB & recent_match(request.line) then
          outcome[k] := REPLAY;
        elsif view_hit(view, request.line) then
          for w: way_t do
            if view[w].valid & view[w].line = request.line then
              way[k] := w;
            end;
          end;
          if lose[k] then
            outcome[k] := HOLD;
          elsif request.op = WRITE & !view[way[k]].dirty then
            outcome[k] := DIRTY_SET;
          else
            outcome[k] := HIT;
          end;
        elsif all_locked(view) then
          if request.op = READ & fill_free() then
            outcome[k] := UNCACHED_READ;
          elsif request.op = WRITE & wb_free() then
            outcome[k] := UNCACHED_WRITE;
          else
            outcome[k] := REPLAY;
          end;
        elsif exists w: way_t do eligible(k, w, lose[1 - k]) end & fill_free() &
              (!view[victim_for(k, lose[1 - k])].valid |
               !view[victim_for(k, lose[1 - k])].dirty | wb_free()) then
          outcome[k] := ALLOCATE;
          way[k] := victim_for(k, lose[1 - k]);
        else
          outcome[k] := REPLAY;
        end;
      end;
    end;

    -- Let a younger request change the set only with no older one in flight. A write hit
    -- to a dirty line counts, because its bank write must not meet an older eviction.
    if AGE_ORDERED_DECISIONS then
      for k: lane_t do
        if (outcome[k] = DIRTY_SET | outcome[k] = ALLOCATE | write_hit(k, outcome[k])) &
           older_in_flight(k) then
          outcome[k] := REPLAY;
          yielded[k] := true;
          undefine way[k];
        end;
      end;
    end;

    -- Keep the older lane's decision or miss when both take one in a cycle
    if (outcome[0] = DIRTY_SET | misses(outcome[0]) | write_hit(0, outcome[0])) &
       (outcome[1] = DIRTY_SET | misses(outcome[1]) | write_hit(1, outcome[1])) then
      if lane[0].request[lane[0].hb.slot].rank < lane[1].request[lane[1].hb.slot].rank then
        older := 0;
      else
        older := 1;
      end;
      outcome[1 - older] := REPLAY;
      yielded[1 - older] := true;
      undefine way[1 - older];
      if !OLDER_DECISION_STANDS then
        outcome[older] := REPLAY;
        yielded[older] := true;
        undefine way[older];
      end;
    end;

    -- Check every committed decision against the tags as written
    if exists k: lane_t do
         outcome[k] = HIT | outcome[k] = DIRTY_SET | misses(outcome[k])
       end then
      after := settled();
    end;
    for k: lane_t do
      -- A read hit on the way that the other lane allocates in the same cycle reads the line
      -- before the fill writes the banks
      shared := false;
      if outcome[k] = HIT & outcome[1 - k] = ALLOCATE then
        shared := hb_op(k) = READ & way[1 - k] = way[k];
      end;
      if (outcome[k] = HIT | outcome[k] = DIRTY_SET) & !shared then
        if !(after[way[k]].valid & after[way[k]].line = hb_line(k)) then
          error "hit on a way that no longer holds the line";
        end;
      end;
      if misses(outcome[k]) then
        if view_hit(after, hb_line(k)) then
          error "line allocated while it is in a way";
        end;
        if exists e: entry_t do fill[e].state != FILL_FREE & fill[e].line = hb_line(k) end then
          error "second fill for one line";
        end;
        if exists e: entry_t do wb[e].busy & wb[e].line = hb_line(k) end then
          error "second writeback for one line";
        end;
      end;
      if outcome[k] = ALLOCATE then
        if after[way[k]].valid & after[way[k]].lock then
          error "locked way chosen as victim";
        end;
        if unsaved[way[k]] & !(lane[k].hb.view[way[k]].valid & lane[k].hb.view[way[k]].dirty) then
          error "dirty victim dropped, an acknowledged write is lost";
        end;
        if after[way[k]].valid & lane[k].hb.view[way[k]].valid &
           after[way[k]].line != lane[k].hb.view[way[k]].line then
          error "victim written back under another line";
        end;
      end;
    end;

    -- Respond in request order
    for k: lane_t do
      if outcome[k] = HIT | outcome[k] = DIRTY_SET | outcome[k] = UNCACHED_WRITE |
         outcome[k] = TAKE_DATA then
        for s: slot_t do
          if lane[k].request[s].valid &
             lane[k].request[s].rank < lane[k].request[lane[k].hb.slot].rank then
            error "response overtakes an older request of its port";
          end;
        end;
      end;
    end;

    -- Bound the replays of the oldest request that yield to other decisions
    for k: lane_t do
      if outcome[k] != EMPTY & outcome[k] != HOLD then
        if lane[k].request[lane[k].hb.slot].rank = 0 then
          if yielded[k] then
            if oldest_yields = YIELD_LIMIT then
              error "the oldest request keeps yielding to other decisions";
            end;
            oldest_yields := oldest_yields + 1;
          else
            oldest_yields := 0;
          end;
        end;
      end;
    end;

    -- Land the tag write and retire its fill entry
    if writing then
      tags[write.way] := write.tag;
      for i: write_index_t do
        if i < WRITES - 1 then
          writes[i] := writes[i + 1];
        end;
      end;
      writes[WRITES - 1].valid := false;
      undefine writes[WRITES - 1].way;
      undefine writes[WRITES - 1].tag;
      undefine writes[WRITES - 1].source;
      undefine writes[WRITES - 1].entry;
      undefine writes[WRITES - 1].late;
      undefine writes[WRITES - 1].against;
      write_wait := 0;
      if write.source = FILL_WRITE then
        fetcher[write.way] := fill[write.entry].owner;
        wake(true, write.entry);
        free_fill(write.entry);
        plru := other_way(write.way);
      end;
    elsif writes[0].valid & write_wait < WAIT_LIMIT then
      write_wait := write_wait + 1;
    end;

    -- Retire acknowledged writebacks
    for e: entry_t do
      if wb_back[e] then
        wake(false, e);
        wb[e].busy := false;
        undefine wb[e].line;
        undefine wb[e].recent;
      end;
    end;

    -- Queue the tag write of a returned fill, or hold uncached data
    for e: entry_t do
      if fill_back[e] & fill[e].uncached then
        fill[e].state := FILL_HELD;
        wake(true, e);
      elsif fill_back[e] then
        tag.valid := true;
        tag.line := fill[e].line;
        tag.dirty := false;
        tag.lock := false;
        enqueue(fill[e].target, tag, FILL_WRITE);
        writes[write_count() - 1].entry := e;
        fill[e].state := FILL_TAG;
      end;
    end;

    -- Carry out the HB decisions
    for e: entry_t do
      if fill[e].state != FILL_FREE then
        fill[e].recent := false;
      end;
      if wb[e].busy then
        wb[e].recent := false;
      end;
    end;
    for k: lane_t do
      if outcome[k] != EMPTY & outcome[k] != HOLD then
        slot := lane[k].hb.slot;
        switch outcome[k]
        case HIT, DIRTY_SET:
          if outcome[k] = DIRTY_SET then
            tag := lane[k].hb.view[way[k]];
            tag.dirty := true;
            enqueue(way[k], tag, DECISION);
            if START_RESIDENT then
              mark_late(k, lane[k].request[slot].rank);
            end;
          end;
          if !START_RESIDENT then
            if hb_op(k) = WRITE then
              unsaved[way[k]] := true;
            end;
            plru := other_way(way[k]);
          end;
          answer(k, slot);
        case ALLOCATE:
          found := false;
          for e: entry_t do
            if !found & fill[e].state = FILL_FREE then
              free_entry := e;
              found := true;
            end;
          end;
          if lane[k].hb.view[way[k]].valid & lane[k].hb.view[way[k]].dirty then
            found := false;
            for e: entry_t do
              if !found & !wb[e].busy then
                wb[e].busy := true;
                wb[e].line := lane[k].hb.view[way[k]].line;
                wb[e].recent := true;
                found := true;
              end;
            end;
          end;
          unsaved[way[k]] := false;
          fill[free_entry].state := FILL_OUT;
          fill[free_entry].line := hb_line(k);
          fill[free_entry].uncached := false;
          fill[free_entry].target := way[k];
          fill[free_entry].owner := k;
          fill[free_entry].recent := true;
          undefine tag;
          tag.valid := false;
          enqueue(way[k], tag, DECISION);
          lane[k].request[slot].place := PARKED;
          lane[k].request[slot].park_fill := true;
          lane[k].request[slot].park_entry := free_entry;
        case UNCACHED_READ:
          found := false;
          for e: entry_t do
            if !found & fill[e].state = FILL_FREE then
              free_entry := e;
              found := true;
            end;
          end;
          fill[free_entry].state := FILL_OUT;
          fill[free_entry].line := hb_line(k);
          fill[free_entry].uncached := true;
          fill[free_entry].owner := k;
          fill[free_entry].slot := slot;
          fill[free_entry].recent := true;
          lane[k].request[slot].place := PARKED;
          lane[k].request[slot].park_fill := true;
          lane[k].request[slot].park_entry := free_entry;
        case UNCACHED_WRITE:
          found := false;
          for e: entry_t do
            if !found & !wb[e].busy then
              wb[e].busy := true;
              wb[e].line := hb_line(k);
              wb[e].recent := true;
              found := true;
            end;
          end;
          answer(k, slot);
        case TAKE_DATA:
          entry := lane[k].hb.entry;
          answer(k, slot);
          wake(true, entry);
          free_fill(entry);
        case PARK:
          lane[k].request[slot].place := PARKED;
          lane[k].request[slot].park_fill := lane[k].hb.match = FILL_MATCH;
          lane[k].request[slot].park_entry := lane[k].hb.entry;
        case REPLAY:
          lane[k].request[slot].place := QUEUED;
        end;
      end;
    end;

    -- Advance each lane, squashing younger requests where needed
    for k: lane_t do
      if outcome[k] = HOLD then
        if writing then
          lane[k].hb.view[write.way] := write.tag;
        end;

        -- TR keeps its request, which a write in a later cycle of the wait makes stale. TA moves
        -- into an empty TR, or goes back to the queue.
        if lane[k].tr.valid then
          if writing then
            if lane[k].tr.kept then
              lane[k].tr.stale := true;
            else
              lane[k].tr.view[write.way] := write.tag;
            end;
          end;
          lane[k].tr.kept := true;
          if lane[k].ta.valid then
            lane[k].request[lane[k].ta.slot].place := QUEUED;
            clear_stage(lane[k].ta);
          end;
        elsif lane[k].ta.valid then
          if !(port0_holds & parity = k) then
            lane[k].tr := lane[k].ta;
            lane[k].tr.view := before;
            lane[k].tr.kept := false;
            lane[k].tr.stale := false;
            if writing & FORWARD_INTO_TA then
              lane[k].tr.view[write.way] := write.tag;
            end;
          else
            lane[k].request[lane[k].ta.slot].place := QUEUED;
          end;
          clear_stage(lane[k].ta);
        end;
      elsif outcome[k] = PARK | outcome[k] = ALLOCATE | outcome[k] = UNCACHED_READ |
            (outcome[k] = REPLAY & SQUASH_ON_REPLAY) then
        clear_stage(lane[k].hb);
        if lane[k].tr.valid then
          lane[k].request[lane[k].tr.slot].place := QUEUED;
          clear_stage(lane[k].tr);
        end;
        if lane[k].ta.valid then
          lane[k].request[lane[k].ta.slot].place := QUEUED;
          clear_stage(lane[k].ta);
        end;
      else
        -- TR moves to HB, with its compare against the entries of this cycle
        clear_stage(lane[k].hb);
        if lane[k].tr.valid then
          lane[k].hb := lane[k].tr;
          lane[k].hb.match := NO_MATCH;
          for e: entry_t do
            if fills_before[e].state != FILL_FREE & fills_before[e].line = hb_line(k) then
              lane[k].hb.match := FILL_MATCH;
              lane[k].hb.entry := e;
            end;
          end;
          if lane[k].hb.match = NO_MATCH then
            for e: entry_t do
              if wbs_before[e].busy & wbs_before[e].line = hb_line(k) then
                lane[k].hb.match := WB_MATCH;
                lane[k].hb.entry := e;
              end;
            end;
          end;
          if lane[k].hb.match != NO_MATCH then
            undefine lane[k].hb.view;
          elsif writing & lane[k].hb.kept then
            lane[k].hb.stale := true;
          elsif writing then
            lane[k].hb.view[write.way] := write.tag;
          end;
          undefine lane[k].hb.kept;
          clear_stage(lane[k].tr);
        end;

        -- TA moves to TR unless port 0 was taken by the tag write
        if lane[k].ta.valid & !(port0_holds & parity = k) then
          lane[k].tr := lane[k].ta;
          lane[k].tr.view := before;
          lane[k].tr.kept := false;
          lane[k].tr.stale := false;
          if writing & FORWARD_INTO_TA then
            lane[k].tr.view[write.way] := write.tag;
          end;
          clear_stage(lane[k].ta);
        end;
      end;
    end;

    -- Track each lane's replay marker
    if REPLAY_MARKER then
      for k: lane_t do
        if outcome[k] = REPLAY then
          lane[k].rewind := REPLAYED;
        elsif lane[k].rewind = REPLAYED then
          lane[k].rewind := RETURNING;
        elsif in_ta[k] then
          lane[k].rewind := STEADY;
        end;
      end;
    end;

    -- Issue the oldest queued request of each lane into TA
    for k: lane_t do
      if !lane[k].ta.valid & outcome[k] != REPLAY & outcome[k] != HOLD &
         !exists s: slot_t do lane[k].request[s].valid & lane[k].request[s].place = PARKED end then
        taken := false;
        oldest := LANES * SLOTS;
        for s: slot_t do
          if lane[k].request[s].valid & lane[k].request[s].place = QUEUED &
             lane[k].request[s].rank < oldest then
            oldest := lane[k].request[s].rank;
            chosen := s;
            taken := true;
          end;
        end;

        -- A write does not enter TA on port 0 while a tag write waits.
        if taken & WRITES_YIELD_PORT0 & k != parity & writes[0].valid then
          if lane[k].request[chosen].op = WRITE then
            taken := false;
          end;
        end;
        if taken then
          lane[k].request[chosen].place := IN_PIPE;
          lane[k].ta.valid := true;
          lane[k].ta.slot := chosen;
        end;
      end;
    end;

    -- Count the wait of the oldest request of each port
    if START_RESIDENT then
      for k: lane_t do
        if outcome[k] = HOLD then
          lane[k].held := lane[k].held + 1;
        else
          lane[k].held := 0;
        end;
        if outcome[k] = HIT | outcome[k] = DIRTY_SET then
          if exists s: slot_t do lane[k].request[s].valid end then
            lane[k].waited := 1;
          else
            lane[k].waited := 0;
          end;
        elsif (exists s: slot_t do lane[k].request[s].valid end) &
              lane[k].waited <= WAIT_BOUND then
          lane[k].waited := lane[k].waited + 1;
        end;
      end;
    end;

    -- Note whether the oldest request of each lane has entered TA
    if START_RESIDENT then
      for k: lane_t do
        answered := outcome[k] = HIT | outcome[k] = DIRTY_SET;
        oldest := LANES * SLOTS;
        for s: slot_t do
          if lane[k].request[s].valid & lane[k].request[s].rank < oldest then
            oldest := lane[k].request[s].rank;
            chosen := s;
          end;
        end;
        if oldest = LANES * SLOTS | answered then
          lane[k].entered := false;
        end;
        if oldest < LANES * SLOTS then
          if lane[k].request[chosen].place = IN_PIPE then
            lane[k].entered := true;
          end;
        end;

        -- Drop the marks that belonged to an answered request
        if !lane[k].entered | answered then
          for i: write_index_t do
            if writes[i].valid then
              if writes[i].late & writes[i].against = k then
                writes[i].late := false;
                undefine writes[i].against;
              end;
            end;
          end;
        end;
      end;
    end;

    for k: lane_t do
      pack(k);
    end;
    parity := 1 - parity;
end;

-- A request accepted at the end of the cycle waits in the port queue.
procedure arrive(k: lane_t; o: op_t; l: line_t);
var placed: boolean;
begin
  placed := false;
  for s: slot_t do
    if !placed & !lane[k].request[s].valid then
      lane[k].request[s].valid := true;
      lane[k].request[s].op := o;
      lane[k].request[s].line := l;
      lane[k].request[s].rank := outstanding;
      lane[k].request[s].place := QUEUED;
      placed := true;
    end;
  end;
  outstanding := outstanding + 1;
end;

function slot_free(k: lane_t): boolean;
begin
  return outstanding < REQUESTS &
         exists s: slot_t do !lane[k].request[s].valid end;
end;

function loser_ok(loser: lose_t): boolean;
begin
  if loser != 0 then
    if !BANK_LOSSES | !hb_hits(loser - 1) then
      return false;
    end;
    if START_RESIDENT & lane[loser - 1].held = BANK_WAIT then
      return false;
    end;
  end;
  return true;
end;

function reply_ok(reply: reply_t; e: entry_t): boolean;
begin
  if reply = FILL_DATA then
    return fill[e].state = FILL_OUT;
  else
    return wb[e].busy;
  end;
end;

-- Clock with or without a memory response, and up to two arrivals

procedure respond(loser: lose_t; reply: reply_t; e: entry_t);
var fill_back: replies_t;
    wb_back: replies_t;
begin
  for f: entry_t do
    fill_back[f] := false;
    wb_back[f] := false;
  end;
  if reply = FILL_DATA then
    fill_back[e] := true;
  else
    wb_back[e] := true;
  end;
  cycle(loser, fill_back, wb_back);
end;

procedure quiet(loser: lose_t);
var none: replies_t;
begin
  for f: entry_t do
    none[f] := false;
  end;
  cycle(loser, none, none);
end;

ruleset loser: lose_t do
  rule "clock"
    loser_ok(loser)
  ==>
  begin
    quiet(loser);
  end;
end;

ruleset loser: lose_t; reply: reply_t; e: entry_t do
  rule "clock, memory responds"
    loser_ok(loser) & reply_ok(reply, e)
  ==>
  begin
    respond(loser, reply, e);
  end;
end;

ruleset k: lane_t; o: op_t; l: line_t; loser: lose_t do
  rule "clock, one request arrives"
    slot_free(k) & loser_ok(loser)
  ==>
  begin
    quiet(loser);
    arrive(k, o, l);
  end;
end;

ruleset k: lane_t; o: op_t; l: line_t; loser: lose_t; reply: reply_t; e: entry_t do
  rule "clock, memory responds, one request arrives"
    slot_free(k) & loser_ok(loser) & reply_ok(reply, e)
  ==>
  begin
    respond(loser, reply, e);
    arrive(k, o, l);
  end;
end;

ruleset o0: op_t; l0: line_t; o1: op_t; l1: line_t; loser: lose_t do
  rule "clock, two requests arrive"
    outstanding + 2 <= REQUESTS & slot_free(0) & slot_free(1) & loser_ok(loser)
  ==>
  begin
    quiet(loser);
    arrive(0, o0, l0);
    arrive(1, o1, l1);
  end;
end;

ruleset o0: op_t; l0: line_t; o1: op_t; l1: line_t; loser: lose_t; reply: reply_t; e: entry_t do
  rule "clock, memory responds, two requests arrive"
    outstanding + 2 <= REQUESTS & slot_free(0) & slot_free(1) & loser_ok(loser) &
    reply_ok(reply, e)
  ==>
  begin
    respond(loser, reply, e);
    arrive(0, o0, l0);
    arrive(1, o1, l1);
  end;
end;

-- Ownership

invariant "a line is in at most one way"
  forall w: way_t do forall v: way_t do
    w = v | !tags[w].valid | !tags[v].valid | tags[w].line != tags[v].line
  end end;

invariant "a line is never both in a way and in an outstanding fill"
  forall w: way_t do forall e: entry_t do
    !tags[w].valid | fill[e].state != FILL_OUT | fill[e].line != tags[w].line
  end end;

invariant "at most one fill entry per line"
  forall e: entry_t do forall f: entry_t do
    e = f | fill[e].state = FILL_FREE | fill[f].state = FILL_FREE |
    fill[e].line != fill[f].line
  end end;

invariant "at most one writeback entry per line"
  forall e: entry_t do forall f: entry_t do
    e = f | !wb[e].busy | !wb[f].busy | wb[e].line != wb[f].line
  end end;

invariant "no request is parked on a retired entry"
  forall k: lane_t do forall s: slot_t do
    !lane[k].request[s].valid | lane[k].request[s].place != PARKED |
    (lane[k].request[s].park_fill & fill[lane[k].request[s].park_entry].state != FILL_FREE) |
    (!lane[k].request[s].park_fill & wb[lane[k].request[s].park_entry].busy)
  end end;

-- Wait bound

invariant "the oldest request of a port is answered within the wait bound"
  forall k: lane_t do lane[k].waited <= WAIT_BOUND end;

-- Progress

ruleset k: lane_t do
  liveness "every request of a lane finishes"
    !PROVE_PROGRESS | forall s: slot_t do !lane[k].request[s].valid end;
end;
