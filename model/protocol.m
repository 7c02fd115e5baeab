-- Kinabalu-L2C miss protocol

const
  CORES: 2;
  LINES: 3;
  WAYS: 2;
  ENTRIES: 2;
  MAINT_COMMANDS: 0;
  START_LOCKED: true;
  MEMORY_ERRORS: true;
  BYPASS_LIMIT: 2;

  -- Each switch selects a rule beyond the plan. Set one to false to
  -- reproduce the counterexample that led to it.
  MARK_FOLLOWS_TAG: true;
  ALLOCATE_IN_AGE_ORDER: true;
  SET_WALK_HOLDS_SET: true;

  -- The plan parks every lookup that matches a writeback entry, hits too.
  HITS_PARK_ON_WRITEBACK: true;

type
  core_t: scalarset(CORES);
  line_t: scalarset(LINES);
  way_t: scalarset(WAYS);
  entry_t: scalarset(ENTRIES);
  rank_t: 0..CORES+1;
  bypass_t: 0..BYPASS_LIMIT;
  budget_t: 0..MAINT_COMMANDS;

  op_t: enum { READ, WRITE };
  command_t: enum { CLEAN, INVALIDATE, CLEAN_INVALIDATE, PRELOAD_LOCK };
  phase_t: enum { IDLE, LOOKUP, PARKED };
  stage_t: enum { STAGE_IDLE, STAGE_ADDRESS, STAGE_SET_WAIT, STAGE_DRAIN };
  fill_state_t: enum { FILL_FREE, FILL_ISSUE, FILL_OUT, FILL_HELD };
  wb_state_t: enum { WB_FREE, WB_ISSUE, WB_OUT };

  tag_t: record
    valid: boolean;
    line: line_t;
    dirty: boolean;
    lock: boolean;
    current: boolean;
  end;

  fill_t: record
    state: fill_state_t;
    line: line_t;
    uncached: boolean;
    target: way_t;
    by_walker: boolean;
    owner: core_t;
    current: boolean;
  end;

  wb_t: record
    state: wb_state_t;
    line: line_t;
    current: boolean;
    maint: boolean;
  end;

  agent_t: record
    phase: phase_t;
    op: op_t;
    line: line_t;
    on_fill: boolean;
    entry: entry_t;
    rank: rank_t;
    bypassed: bypass_t;
  end;

  maint_t: record
    stage: stage_t;
    command: command_t;
    range: array [line_t] of boolean;
    bypassed: bypass_t;
  end;

  ar_t: record
    valid: boolean;
    line: line_t;
  end;

  r_t: record
    valid: boolean;
    current: boolean;
    failed: boolean;
  end;

  aw_t: record
    valid: boolean;
    line: line_t;
    current: boolean;
  end;

  b_t: record
    valid: boolean;
    failed: boolean;
  end;

var
  tags: array [way_t] of tag_t;
  fetcher: array [way_t] of core_t;
  fill: array [entry_t] of fill_t;
  wb: array [entry_t] of wb_t;
  core: array [core_t] of agent_t;
  walker: agent_t;
  maint: maint_t;
  budget: budget_t;
  ar: array [entry_t] of ar_t;
  r: array [entry_t] of r_t;
  aw: array [entry_t] of aw_t;
  b: array [entry_t] of b_t;
  memory: array [line_t] of boolean;
  lost: array [line_t] of boolean;

-- Tag and entry functions

procedure clear_tag(w: way_t);
begin
  tags[w].valid := false;
  undefine tags[w].line;
  undefine tags[w].dirty;
  undefine tags[w].lock;
  undefine tags[w].current;
  if MARK_FOLLOWS_TAG then
    undefine fetcher[w];
  end;
end;

procedure free_fill(e: entry_t);
begin
  fill[e].state := FILL_FREE;
  undefine fill[e].line;
  undefine fill[e].uncached;
  undefine fill[e].target;
  undefine fill[e].by_walker;
  undefine fill[e].owner;
  undefine fill[e].current;
end;

procedure free_wb(e: entry_t);
begin
  wb[e].state := WB_FREE;
  undefine wb[e].line;
  undefine wb[e].current;
  undefine wb[e].maint;
end;

procedure start_wb(e: entry_t; l: line_t; current: boolean; maint_owned: boolean);
begin
  wb[e].state := WB_ISSUE;
  wb[e].line := l;
  wb[e].current := current;
  wb[e].maint := maint_owned;
end;

function tag_hit(l: line_t): boolean;
begin
  return exists w: way_t do tags[w].valid & tags[w].line = l end;
end;

function fill_match(l: line_t): boolean;
begin
  return exists e: entry_t do fill[e].state != FILL_FREE & fill[e].line = l end;
end;

function wb_match(l: line_t): boolean;
begin
  return exists e: entry_t do wb[e].state != WB_FREE & wb[e].line = l end;
end;

function entry_match(l: line_t): boolean;
begin
  return fill_match(l) | wb_match(l);
end;

function wb_free(): boolean;
begin
  return exists e: entry_t do wb[e].state = WB_FREE end;
end;

function fill_free(): boolean;
begin
  return exists e: entry_t do fill[e].state = FILL_FREE end;
end;

function fill_target(w: way_t): boolean;
begin
  return exists e: entry_t do
    fill[e].state != FILL_FREE & !fill[e].uncached & fill[e].target = w
  end;
end;

-- Victim choice skips locked ways, ways with a fill in flight and ways
-- whose fetching request has not yet taken its banks.
function eligible(w: way_t): boolean;
begin
  return !(tags[w].valid & tags[w].lock) & !fill_target(w) & isundefined(fetcher[w]);
end;

function victim_ready(w: way_t): boolean;
begin
  return eligible(w) & (!tags[w].valid | !tags[w].dirty | wb_free());
end;

function all_locked(): boolean;
begin
  return forall w: way_t do tags[w].valid & tags[w].lock end;
end;

function entries_in_flight(): boolean;
begin
  return exists e: entry_t do fill[e].state != FILL_FREE | wb[e].state != WB_FREE end;
end;

function is_miss(st: agent_t): boolean;
begin
  return st.phase = LOOKUP & !entry_match(st.line) & !tag_hit(st.line);
end;

-- Allocation queue

function waiters(): rank_t;
var count: rank_t;
begin
  count := 0;
  for c: core_t do
    if core[c].rank != 0 then
      count := count + 1;
    end;
  end;
  if walker.rank != 0 then
    count := count + 1;
  end;
  return count;
end;

function may_allocate(st: agent_t): boolean;
begin
  if SET_WALK_HOLDS_SET & maint.stage = STAGE_SET_WAIT then
    return false;
  end;
  if ALLOCATE_IN_AGE_ORDER then
    return st.rank = 1 | waiters() = 0;
  end;
  return true;
end;

function can_allocate(st: agent_t): boolean;
begin
  return may_allocate(st) & fill_free() & exists w: way_t do victim_ready(w) end;
end;

procedure leave_queue(var st: agent_t);
begin
  if st.rank != 0 then
    for c: core_t do
      if core[c].rank > st.rank then
        core[c].rank := core[c].rank - 1;
      end;
    end;
    if walker.rank > st.rank then
      walker.rank := walker.rank - 1;
    end;
    st.rank := 0;
    st.bypassed := 0;
  end;
end;

procedure count_bypass(var other: agent_t; rank: rank_t);
begin
  if other.rank != 0 & (rank = 0 | rank > other.rank) then
    if other.bypassed = BYPASS_LIMIT then
      error "a lookup waiting to allocate was bypassed again";
    end;
    other.bypassed := other.bypassed + 1;
  end;
end;

-- Count an allocation against every older waiter and a waiting set walk.
procedure note_allocation(rank: rank_t);
begin
  for c: core_t do
    count_bypass(core[c], rank);
  end;
  count_bypass(walker, rank);
  -- A walk that could have read the set was not held back, so only an
  -- entry that overlaps the ones already in flight counts.
  if maint.stage = STAGE_SET_WAIT then
    if !entries_in_flight() then
      maint.bypassed := 0;
    elsif maint.bypassed = BYPASS_LIMIT then
      error "a set walk waiting for entries saw new entries again";
    else
      maint.bypassed := maint.bypassed + 1;
    end;
  end;
end;

-- Lookup state changes

procedure clear_agent(var st: agent_t);
begin
  leave_queue(st);
  st.phase := IDLE;
  undefine st.op;
  undefine st.line;
  undefine st.on_fill;
  undefine st.entry;
end;

procedure park(var st: agent_t; on_fill: boolean; e: entry_t);
begin
  leave_queue(st);
  st.phase := PARKED;
  st.on_fill := on_fill;
  st.entry := e;
end;

procedure replay(var st: agent_t);
begin
  st.phase := LOOKUP;
  undefine st.on_fill;
  undefine st.entry;
end;

function parked_on(st: agent_t; on_fill: boolean; e: entry_t): boolean;
begin
  return st.phase = PARKED & st.on_fill = on_fill & st.entry = e;
end;

procedure wake(on_fill: boolean; e: entry_t);
begin
  for c: core_t do
    if parked_on(core[c], on_fill, e) then
      replay(core[c]);
    end;
  end;
  if parked_on(walker, on_fill, e) then
    replay(walker);
  end;
end;

procedure respond(c: core_t; failed: boolean; current: boolean);
begin
  if core[c].phase = IDLE then
    error "response without a request";
  end;
  if !failed & core[c].op = READ & !current & !lost[core[c].line] then
    error "read returned stale data";
  end;
  clear_agent(core[c]);
end;

-- Make every copy of a line stale except the one written next.
procedure stale_copies(l: line_t);
begin
  lost[l] := false;
  memory[l] := false;
  for w: way_t do
    if tags[w].valid & tags[w].line = l then
      tags[w].current := false;
    end;
  end;
  for e: entry_t do
    if fill[e].state = FILL_HELD & fill[e].line = l then
      fill[e].current := false;
    end;
    if r[e].valid & fill[e].state = FILL_OUT & fill[e].line = l then
      r[e].current := false;
    end;
    if wb[e].state != WB_FREE & wb[e].line = l then
      wb[e].current := false;
    end;
    if aw[e].valid & aw[e].line = l then
      aw[e].current := false;
    end;
  end;
end;

-- The fetching request has taken its banks, so its mark is released.
procedure release_mark(c: core_t);
begin
  for w: way_t do
    if !isundefined(fetcher[w]) & fetcher[w] = c then
      undefine fetcher[w];
    end;
  end;
end;

procedure start_fill(var st: agent_t; w: way_t; e: entry_t; f: entry_t);
begin
  note_allocation(st.rank);
  if tags[w].valid & tags[w].dirty then
    start_wb(f, tags[w].line, tags[w].current, false);
  end;
  clear_tag(w);
  fill[e].state := FILL_ISSUE;
  fill[e].line := st.line;
  fill[e].uncached := false;
  fill[e].target := w;
  park(st, true, e);
end;

-- The walker finishes a line. After the last one the command drains.
procedure walker_done();
begin
  clear_agent(walker);
  if !(exists l: line_t do maint.range[l] end) then
    maint.stage := STAGE_DRAIN;
  end;
end;

-- Start states

procedure initialise();
begin
  for w: way_t do
    tags[w].valid := false;
    clear_tag(w);
    undefine fetcher[w];
  end;
  for e: entry_t do
    free_fill(e);
    free_wb(e);
    ar[e].valid := false;
    undefine ar[e].line;
    r[e].valid := false;
    undefine r[e].current;
    undefine r[e].failed;
    aw[e].valid := false;
    undefine aw[e].line;
    undefine aw[e].current;
    b[e].valid := false;
    undefine b[e].failed;
  end;
  for c: core_t do
    core[c].phase := IDLE;
    undefine core[c].op;
    undefine core[c].line;
    undefine core[c].on_fill;
    undefine core[c].entry;
    core[c].rank := 0;
    core[c].bypassed := 0;
  end;
  walker.phase := IDLE;
  undefine walker.op;
  undefine walker.line;
  undefine walker.on_fill;
  undefine walker.entry;
  walker.rank := 0;
  walker.bypassed := 0;
  maint.stage := STAGE_IDLE;
  undefine maint.command;
  for l: line_t do
    maint.range[l] := false;
  end;
  maint.bypassed := 0;
  budget := MAINT_COMMANDS;
  for l: line_t do
    memory[l] := true;
    lost[l] := false;
  end;
end;

procedure lock_line(w: way_t; l: line_t);
begin
  tags[w].valid := true;
  tags[w].line := l;
  tags[w].dirty := false;
  tags[w].lock := true;
  tags[w].current := true;
end;

startstate "empty cache"
begin
  initialise();
end;

ruleset first: line_t; second: line_t do
  startstate "locked lines"
  var placed: 0..WAYS;
  begin
    initialise();
    if START_LOCKED then
      placed := 0;
      for w: way_t do
        if placed = 0 then
          lock_line(w, first);
        elsif placed = 1 & first != second then
          lock_line(w, second);
        end;
        placed := placed + 1;
      end;
    end;
  end;
end;

-- Core requests

ruleset c: core_t; o: op_t; l: line_t do
  rule "core request"
    core[c].phase = IDLE
  ==>
  begin
    core[c].phase := LOOKUP;
    core[c].op := o;
    core[c].line := l;
  end;
end;

ruleset c: core_t; e: entry_t do
  rule "core parks on fill entry"
    core[c].phase = LOOKUP & fill[e].state != FILL_FREE &
    fill[e].line = core[c].line &
    !(fill[e].state = FILL_HELD & !fill[e].by_walker & fill[e].owner = c)
  ==>
  begin
    park(core[c], true, e);
  end;

  rule "core parks on writeback entry"
    core[c].phase = LOOKUP & wb[e].state != WB_FREE & wb[e].line = core[c].line &
    (HITS_PARK_ON_WRITEBACK | !tag_hit(core[c].line))
  ==>
  begin
    park(core[c], false, e);
  end;

  rule "core takes uncached data"
    core[c].phase = LOOKUP & fill[e].state = FILL_HELD & !fill[e].by_walker &
    fill[e].owner = c & fill[e].line = core[c].line
  ==>
  begin
    respond(c, false, fill[e].current);
    free_fill(e);
    wake(true, e);
  end;
end;

ruleset c: core_t; w: way_t do
  rule "core hits"
    core[c].phase = LOOKUP & !fill_match(core[c].line) &
    (!HITS_PARK_ON_WRITEBACK | !wb_match(core[c].line)) &
    tags[w].valid & tags[w].line = core[c].line
  ==>
  begin
    if core[c].op = WRITE then
      stale_copies(core[c].line);
      tags[w].dirty := true;
      tags[w].current := true;
    end;
    release_mark(c);
    respond(c, false, tags[w].current);
  end;
end;

ruleset c: core_t do
  rule "core waits to allocate"
    is_miss(core[c]) & core[c].rank = 0 & !all_locked() & !can_allocate(core[c])
  ==>
  begin
    core[c].rank := waiters() + 1;
  end;
end;

ruleset c: core_t; w: way_t; e: entry_t; f: entry_t do
  rule "core miss allocates"
    is_miss(core[c]) & !all_locked() & may_allocate(core[c]) &
    victim_ready(w) & fill[e].state = FILL_FREE &
    (!tags[w].valid | !tags[w].dirty | wb[f].state = WB_FREE)
  ==>
  begin
    fill[e].by_walker := false;
    fill[e].owner := c;
    start_fill(core[c], w, e, f);
  end;
end;

-- Every cache way is locked, so the access bypasses the ways.
ruleset c: core_t; e: entry_t do
  rule "core uncached read"
    is_miss(core[c]) & core[c].op = READ & all_locked() &
    may_allocate(core[c]) & fill[e].state = FILL_FREE
  ==>
  begin
    note_allocation(core[c].rank);
    fill[e].state := FILL_ISSUE;
    fill[e].line := core[c].line;
    fill[e].uncached := true;
    fill[e].by_walker := false;
    fill[e].owner := c;
    park(core[c], true, e);
  end;

  rule "core uncached write"
    is_miss(core[c]) & core[c].op = WRITE & all_locked() &
    may_allocate(core[c]) & wb[e].state = WB_FREE
  ==>
  begin
    note_allocation(core[c].rank);
    stale_copies(core[c].line);
    start_wb(e, core[c].line, true, false);
    respond(c, false, true);
  end;
end;

-- Maintenance commands

ruleset command: command_t; one: line_t; whole: boolean; by_set: boolean do
  rule "maintenance command"
    maint.stage = STAGE_IDLE & budget > 0 & !(by_set & command = PRELOAD_LOCK)
  ==>
  begin
    budget := budget - 1;
    maint.command := command;
    for l: line_t do
      maint.range[l] := whole | l = one;
    end;
    if by_set then
      maint.stage := STAGE_SET_WAIT;
    else
      maint.stage := STAGE_ADDRESS;
    end;
  end;
end;

ruleset l: line_t do
  rule "walker takes a line"
    maint.stage = STAGE_ADDRESS & walker.phase = IDLE & maint.range[l]
  ==>
  begin
    maint.range[l] := false;
    walker.phase := LOOKUP;
    walker.line := l;
  end;
end;

ruleset e: entry_t do
  rule "walker parks on fill entry"
    walker.phase = LOOKUP & fill[e].state != FILL_FREE & fill[e].line = walker.line
  ==>
  begin
    park(walker, true, e);
  end;

  rule "walker parks on writeback entry"
    walker.phase = LOOKUP & wb[e].state != WB_FREE & wb[e].line = walker.line
  ==>
  begin
    park(walker, false, e);
  end;
end;

ruleset w: way_t; f: entry_t do
  rule "walker hits"
    walker.phase = LOOKUP & !entry_match(walker.line) &
    tags[w].valid & tags[w].line = walker.line &
    (!tags[w].dirty | maint.command = INVALIDATE | maint.command = PRELOAD_LOCK |
     wb[f].state = WB_FREE)
  ==>
  begin
    switch maint.command
    case CLEAN:
      if tags[w].dirty then
        start_wb(f, tags[w].line, tags[w].current, true);
        tags[w].dirty := false;
      end;
    case CLEAN_INVALIDATE:
      if tags[w].dirty then
        start_wb(f, tags[w].line, tags[w].current, true);
      end;
      clear_tag(w);
    case INVALIDATE:
      -- Discarded dirty data leaves memory's copy as the line's value.
      if tags[w].dirty then
        memory[walker.line] := true;
        lost[walker.line] := false;
      end;
      clear_tag(w);
    case PRELOAD_LOCK:
      tags[w].lock := true;
    end;
    walker_done();
  end;
end;

rule "walker misses"
  is_miss(walker) & (maint.command != PRELOAD_LOCK | all_locked())
==>
begin
  walker_done();
end;

rule "walker waits to allocate"
  is_miss(walker) & maint.command = PRELOAD_LOCK & walker.rank = 0 &
  !all_locked() & !can_allocate(walker)
==>
begin
  walker.rank := waiters() + 1;
end;

ruleset w: way_t; e: entry_t; f: entry_t do
  rule "walker miss allocates"
    is_miss(walker) & maint.command = PRELOAD_LOCK & !all_locked() &
    may_allocate(walker) & victim_ready(w) & fill[e].state = FILL_FREE &
    (!tags[w].valid | !tags[w].dirty | wb[f].state = WB_FREE)
  ==>
  begin
    fill[e].by_walker := true;
    start_fill(walker, w, e, f);
  end;
end;

-- A set walk reads the tags once every entry of the set has retired.
rule "set walk"
  maint.stage = STAGE_SET_WAIT & !entries_in_flight()
==>
begin
  for w: way_t do
    if tags[w].valid then
      if maint.range[tags[w].line] then
        if tags[w].dirty & maint.command != INVALIDATE then
          for f: entry_t do
            if wb[f].state = WB_FREE & tags[w].dirty then
              start_wb(f, tags[w].line, tags[w].current, true);
              tags[w].dirty := false;
            end;
          end;
          assert !tags[w].dirty "set walk without a writeback entry";
        end;
        if maint.command != CLEAN then
          if tags[w].dirty then
            memory[tags[w].line] := true;
            lost[tags[w].line] := false;
          end;
          clear_tag(w);
        end;
      end;
    end;
  end;
  for l: line_t do
    maint.range[l] := false;
  end;
  maint.bypassed := 0;
  maint.stage := STAGE_DRAIN;
end;

rule "maintenance done"
  maint.stage = STAGE_DRAIN &
  !(exists e: entry_t do wb[e].state != WB_FREE & wb[e].maint end)
==>
begin
  maint.stage := STAGE_IDLE;
  undefine maint.command;
end;

-- Memory master

ruleset e: entry_t do
  -- A fill waits for the writeback of its own line to be acknowledged.
  rule "send AR"
    fill[e].state = FILL_ISSUE & !wb_match(fill[e].line) & !ar[e].valid
  ==>
  begin
    ar[e].valid := true;
    ar[e].line := fill[e].line;
    fill[e].state := FILL_OUT;
  end;

  rule "send AW and W"
    wb[e].state = WB_ISSUE & !aw[e].valid
  ==>
  begin
    aw[e].valid := true;
    aw[e].line := wb[e].line;
    aw[e].current := wb[e].current;
    wb[e].state := WB_OUT;
  end;

  rule "receive R"
    r[e].valid
  ==>
  var current: boolean;
      failed: boolean;
  begin
    if fill[e].state != FILL_OUT then
      error "R for a fill entry that expects none";
    end;
    current := r[e].current;
    failed := r[e].failed;
    r[e].valid := false;
    undefine r[e].current;
    undefine r[e].failed;

    if failed then
      for c: core_t do
        if parked_on(core[c], true, e) then
          respond(c, true, false);
        end;
      end;
      if parked_on(walker, true, e) then
        walker_done();
      end;
      free_fill(e);
    elsif fill[e].uncached then
      fill[e].state := FILL_HELD;
      fill[e].current := current;
      wake(true, e);
    else
      assert !tags[fill[e].target].valid "filled way taken during its fill";
      tags[fill[e].target].valid := true;
      tags[fill[e].target].line := fill[e].line;
      tags[fill[e].target].dirty := false;
      tags[fill[e].target].lock := fill[e].by_walker;
      tags[fill[e].target].current := current;
      if !fill[e].by_walker then
        fetcher[fill[e].target] := fill[e].owner;
      end;
      wake(true, e);
      free_fill(e);
    end;
  end;

  rule "receive B"
    b[e].valid
  ==>
  begin
    if wb[e].state != WB_OUT then
      error "B for a writeback entry that expects none";
    end;
    if b[e].failed then
      lost[wb[e].line] := true;
    end;
    b[e].valid := false;
    undefine b[e].failed;
    free_wb(e);
    wake(false, e);
  end;
end;

-- External memory

ruleset e: entry_t; failed: boolean do
  rule "memory answers AR"
    ar[e].valid & !r[e].valid & (MEMORY_ERRORS | !failed)
  ==>
  begin
    r[e].valid := true;
    r[e].current := memory[ar[e].line];
    r[e].failed := failed;
    ar[e].valid := false;
    undefine ar[e].line;
  end;

  rule "memory answers AW and W"
    aw[e].valid & !b[e].valid & (MEMORY_ERRORS | !failed)
  ==>
  begin
    if !failed then
      memory[aw[e].line] := aw[e].current;
    end;
    b[e].valid := true;
    b[e].failed := failed;
    aw[e].valid := false;
    undefine aw[e].line;
    undefine aw[e].current;
  end;
end;

-- Ownership

invariant "a line is in at most one way"
  forall w: way_t do forall v: way_t do
    w = v | !tags[w].valid | !tags[v].valid | tags[w].line != tags[v].line
  end end;

invariant "a line is never both in a way and in a fill entry"
  forall w: way_t do forall e: entry_t do
    !tags[w].valid | fill[e].state = FILL_FREE | fill[e].line != tags[w].line
  end end;

invariant "at most one fill entry per line"
  forall e: entry_t do forall f: entry_t do
    e = f | fill[e].state = FILL_FREE | fill[f].state = FILL_FREE |
    fill[e].line != fill[f].line
  end end;

invariant "at most one writeback entry per line"
  forall e: entry_t do forall f: entry_t do
    e = f | wb[e].state = WB_FREE | wb[f].state = WB_FREE | wb[e].line != wb[f].line
  end end;

-- Data

invariant "a valid way holds the line's value"
  forall w: way_t do
    !tags[w].valid | tags[w].current | lost[tags[w].line]
  end;

invariant "memory is current when no dirty copy exists"
  forall l: line_t do
    lost[l] | memory[l] | wb_match(l) |
    exists w: way_t do tags[w].valid & tags[w].line = l & tags[w].dirty end
  end;

-- Progress

ruleset c: core_t do
  liveness "every core request finishes" core[c].phase = IDLE;
end;

liveness "every maintenance command finishes" maint.stage = STAGE_IDLE;
