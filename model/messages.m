-- =============================================================================
-- messages.m    Message model of line migration and host redirects
-- =============================================================================

-- =============================================================================
-- Sizes
-- =============================================================================

const
  PAGES          : 3;
  LINES          : 2;
  WAYS           : 2;
  CONTEXTS       : 2;
  BLOCKS         : 2;
  MAX_VERSION    : 2;
  PORT_DEPTH     : 2;
  TIER_DEPTH     : 2;
  WAIT_DEPTH     : 2;
  HOST_BUDGET    : 3;
  ERROR_BUDGET   : 1;
  THRESHOLD      : 1;

  -- The RTL evicts a way with present lines first below four unreserved
  -- blocks. With two blocks that would always hold, so the limit is one.
  LOW_BLOCKS     : 1;

-- =============================================================================
-- Types
-- =============================================================================

type
  page_t     : 0..PAGES-1;
  line_t     : 0..LINES-1;
  slot_t     : 0..LINES-1;
  way_t      : 0..WAYS-1;
  context_t  : 0..CONTEXTS-1;
  block_t    : 0..BLOCKS-1;
  version_t  : 0..MAX_VERSION;
  budget_t   : 0..HOST_BUDGET;
  errors_t   : 0..ERROR_BUDGET;
  port_n_t   : 0..PORT_DEPTH;
  tier_n_t   : 0..TIER_DEPTH;
  wait_n_t   : 0..WAIT_DEPTH;
  line_mask_t : array[line_t] of boolean;

  tier_t     : enum { NEAR, FAR };
  source_t   : enum { PORT, AXI };
  kind_t     : enum { FREE, PROMOTION, EVICTION };
  phase_t    : enum { OPENED, MOVING, DRAINING, RETURNING };
  step_t     : enum { WAITING, READING, HOLDING, WRITING, MOVED, ERRORED };

  -- one line's content, tagged with the line it belongs to
  copy_t : record
    page    : page_t;
    line    : line_t;
    version : version_t;
  end;

  way_entry_t : record
    valid    : boolean;
    page     : page_t;
    accessed : line_mask_t;
    presence : line_mask_t;
    pointer  : block_t;
    dirty    : array[slot_t] of boolean;
  end;

  -- host request after its lookup
  request_t : record
    write   : boolean;
    version : version_t;
    page    : page_t;
    line    : line_t;
    tier    : tier_t;
    block   : block_t;
    slot    : slot_t;
  end;

  -- request taken by a tier controller, from its request port or from AXI
  access_t : record
    source  : source_t;
    write   : boolean;
    data    : copy_t;
    page    : page_t;
    line    : line_t;
    block   : block_t;
    slot    : slot_t;
    context : context_t;
  end;

  response_t : record
    write   : boolean;
    failed  : boolean;
    context : context_t;
    line    : line_t;
    data    : copy_t;
  end;

  context_entry_t : record
    kind      : kind_t;
    phase     : phase_t;
    page      : page_t;
    way       : way_t;
    block     : block_t;
    lines     : line_mask_t;
    slot      : array[line_t] of slot_t;
    in_flight : line_mask_t;
    errored   : line_mask_t;
    step      : array[line_t] of step_t;
    buffer    : array[line_t] of copy_t;
  end;

  wait_entry_t : record
    request : request_t;
    ready   : boolean;
    failed  : boolean;
    context : context_t;
  end;

  port_t : record
    count : port_n_t;
    entry : array[0..PORT_DEPTH-1] of request_t;
  end;

  tier_queue_t : record
    count : tier_n_t;
    entry : array[0..TIER_DEPTH-1] of access_t;
  end;

-- =============================================================================
-- State
-- =============================================================================

var
  directory  : array[way_t] of way_entry_t;
  context    : array[context_t] of context_entry_t;
  block_free : array[block_t] of boolean;
  reserved   : 0..BLOCKS;

  wait_count : wait_n_t;
  wait       : array[0..WAIT_DEPTH-1] of wait_entry_t;

  output     : array[tier_t] of port_t;
  accepted   : array[tier_t] of tier_queue_t;

  near_data  : array[block_t] of array[slot_t] of copy_t;
  far_data   : array[page_t] of array[line_t] of version_t;

  -- newest accepted write and newest write performed, per line
  latest     : array[page_t] of array[line_t] of version_t;
  served     : array[page_t] of array[line_t] of version_t;

  host_budget  : budget_t;
  error_budget : errors_t;
  error_logged : boolean;

-- =============================================================================
-- Directory helpers
-- =============================================================================

function slot_of(mask : line_mask_t; line : line_t) : slot_t;
var rank : 0..LINES;
begin
  rank := 0;
  for l : line_t do
    if l < line & mask[l] then
      rank := rank + 1;
    endif;
  endfor;
  return rank;
end;

function any_line(mask : line_mask_t) : boolean;
begin
  return exists l : line_t do mask[l] endexists;
end;

function line_count(mask : line_mask_t) : 0..LINES;
var n : 0..LINES;
begin
  n := 0;
  for l : line_t do
    if mask[l] then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function page_has_context(page : page_t) : boolean;
begin
  return exists c : context_t do
    context[c].kind != FREE & context[c].page = page
  endexists;
end;

function way_has_context(w : way_t) : boolean;
begin
  return directory[w].valid & page_has_context(directory[w].page);
end;

function way_present(w : way_t) : boolean;
begin
  return directory[w].valid & any_line(directory[w].presence);
end;

function free_context_exists() : boolean;
begin
  return exists c : context_t do context[c].kind = FREE endexists;
end;

function unreserved_blocks() : 0..BLOCKS;
var n : 0..BLOCKS;
begin
  n := 0;
  for b : block_t do
    if block_free[b] then
      n := n + 1;
    endif;
  endfor;
  return n - reserved;
end;

-- =============================================================================
-- Victim choice
-- =============================================================================

function victim_allowed(w : way_t) : boolean;
begin
  -- invalid way
  if exists v : way_t do !directory[v].valid endexists then
    return !directory[w].valid;
  endif;

  -- near tier short of blocks
  if unreserved_blocks() < LOW_BLOCKS & free_context_exists() &
     exists v : way_t do way_present(v) & !way_has_context(v) endexists then
    return way_present(w) & !way_has_context(w);
  endif;

  -- way without present lines
  if exists v : way_t do !way_present(v) & !way_has_context(v) endexists then
    return !way_present(w) & !way_has_context(w);
  endif;

  -- any way, if its eviction can open
  return free_context_exists() & !way_has_context(w);
end;

function victim_exists() : boolean;
begin
  return exists w : way_t do victim_allowed(w) endexists;
end;

-- =============================================================================
-- Page hazard
-- =============================================================================

function page_busy(page : page_t) : boolean;
begin
  return (exists t : tier_t do
            exists i : 0..PORT_DEPTH-1 do
              i < output[t].count & output[t].entry[i].page = page
            endexists
          endexists)
       | (exists i : 0..WAIT_DEPTH-1 do
            i < wait_count & wait[i].ready & !wait[i].failed &
            wait[i].request.page = page
          endexists);
end;

-- =============================================================================
-- Queue procedures
-- =============================================================================

procedure push_output(r : request_t);
begin
  assert output[r.tier].count < PORT_DEPTH "output port overflow";
  output[r.tier].entry[output[r.tier].count] := r;
  output[r.tier].count := output[r.tier].count + 1;
end;

procedure pop_output(t : tier_t);
begin
  for i : 0..PORT_DEPTH-1 do
    if i + 1 < output[t].count then
      output[t].entry[i] := output[t].entry[i + 1];
    endif;
  endfor;
  output[t].count := output[t].count - 1;
  undefine output[t].entry[output[t].count];
end;

procedure push_access(t : tier_t; a : access_t);
begin
  assert accepted[t].count < TIER_DEPTH "tier queue overflow";
  accepted[t].entry[accepted[t].count] := a;
  accepted[t].count := accepted[t].count + 1;
end;

procedure remove_access(t : tier_t; index : 0..TIER_DEPTH-1);
begin
  for i : 0..TIER_DEPTH-2 do
    if i >= index & i + 1 < accepted[t].count then
      accepted[t].entry[i] := accepted[t].entry[i + 1];
    endif;
  endfor;
  accepted[t].count := accepted[t].count - 1;
  undefine accepted[t].entry[accepted[t].count];
end;

procedure push_wait(w : wait_entry_t);
begin
  assert wait_count < WAIT_DEPTH "wait buffer overflow";
  wait[wait_count] := w;
  wait_count := wait_count + 1;
end;

procedure remove_wait(index : 0..WAIT_DEPTH-1);
begin
  for i : 0..WAIT_DEPTH-2 do
    if i >= index & i + 1 < wait_count then
      wait[i] := wait[i + 1];
    endif;
  endfor;
  wait_count := wait_count - 1;
  undefine wait[wait_count];
end;

-- =============================================================================
-- Release events
-- =============================================================================

procedure release_near(c : context_t);
begin
  for i : 0..WAIT_DEPTH-1 do
    if i < wait_count & !wait[i].ready & wait[i].context = c &
       context[c].in_flight[wait[i].request.line] then
      wait[i].ready := true;
      wait[i].request.tier := NEAR;
      wait[i].request.block := context[c].block;
      wait[i].request.slot := context[c].slot[wait[i].request.line];
      undefine wait[i].context;
    endif;
  endfor;
end;

procedure release_far(c : context_t; line : line_t; all_lines : boolean);
begin
  for i : 0..WAIT_DEPTH-1 do
    if i < wait_count & !wait[i].ready & wait[i].context = c &
       (all_lines | wait[i].request.line = line) then
      wait[i].ready := true;
      wait[i].request.tier := FAR;
      undefine wait[i].request.block;
      undefine wait[i].request.slot;
      undefine wait[i].context;
    endif;
  endfor;
end;

-- An error answer withdraws the parked writes of that line. Every younger
-- write to the line is parked behind them, so the newest accepted version
-- falls back to just below the oldest withdrawn one.
procedure release_error(c : context_t; line : line_t);
var page : page_t;
var oldest : version_t;
var withdrawn : boolean;
begin
  page := context[c].page;
  oldest := MAX_VERSION;
  withdrawn := false;
  for i : 0..WAIT_DEPTH-1 do
    if i < wait_count & !wait[i].ready & wait[i].context = c &
       wait[i].request.line = line then
      wait[i].ready := true;
      wait[i].failed := true;
      undefine wait[i].context;
      if wait[i].request.write then
        withdrawn := true;
        if wait[i].request.version <= oldest then
          oldest := wait[i].request.version;
        endif;
      endif;
    endif;
  endfor;
  if withdrawn then
    latest[page][line] := oldest - 1;
  endif;
end;

procedure fold_dirty(c : context_t);
var w : way_t;
begin
  w := context[c].way;
  for i : 0..WAIT_DEPTH-1 do
    if i < wait_count & !wait[i].ready & wait[i].context = c &
       wait[i].request.write & context[c].in_flight[wait[i].request.line] then
      directory[w].dirty[context[c].slot[wait[i].request.line]] := true;
    endif;
  endfor;
end;

procedure free_context(c : context_t);
begin
  undefine context[c];
  context[c].kind := FREE;
end;

-- =============================================================================
-- Initial states
-- =============================================================================

-- Way 0 starts with page 0 either unpromoted or with both lines in block 0
-- and line 1 dirty or clean. Way 1 is invalid, holds page 1 with one
-- accessed line, or holds page 1 with that line clean in block 1. Short host
-- sequences then reach evictions, promotions and block reuse.
ruleset promoted : boolean; line_one_dirty : boolean; second : 0..2 do
startstate "directory"
var slot : slot_t;
var present_mask : 0..3;
var dirty_mask : 0..3;
begin
  present_mask := promoted ? 3 : 0;
  dirty_mask := line_one_dirty ? 2 : 0;
  undefine directory;
  undefine context;
  undefine wait;
  undefine output;
  undefine accepted;
  undefine near_data;

  for c : context_t do
    context[c].kind := FREE;
  endfor;
  for t : tier_t do
    output[t].count := 0;
    accepted[t].count := 0;
  endfor;
  wait_count := 0;
  reserved := 0;
  host_budget := HOST_BUDGET;
  error_budget := ERROR_BUDGET;
  error_logged := false;
  for p : page_t do
    for l : line_t do
      far_data[p][l] := 0;
      latest[p][l] := 0;
      served[p][l] := 0;
    endfor;
  endfor;

  -- way 0
  directory[0].valid := true;
  directory[0].page := 0;
  for l : line_t do
    directory[0].accessed[l] := true;
    directory[0].presence[l] := (present_mask / (l + 1)) % 2 = 1;
  endfor;
  for s : slot_t do
    directory[0].dirty[s] := false;
  endfor;
  block_free[0] := present_mask = 0;
  block_free[1] := true;
  if present_mask != 0 then
    directory[0].pointer := 0;
    for l : line_t do
      if directory[0].presence[l] then
        slot := slot_of(directory[0].presence, l);
        near_data[0][slot].page := 0;
        near_data[0][slot].line := l;
        near_data[0][slot].version := 0;
        if (dirty_mask / (l + 1)) % 2 = 1 then
          directory[0].dirty[slot] := true;
          near_data[0][slot].version := 1;
          latest[0][l] := 1;
          served[0][l] := 1;
        endif;
      endif;
    endfor;
  endif;

  -- way 1
  directory[1].valid := second != 0;
  if second != 0 then
    directory[1].page := 1;
    directory[1].accessed[0] := true;
    directory[1].accessed[1] := false;
    directory[1].presence[0] := second = 2;
    directory[1].presence[1] := false;
    directory[1].dirty[0] := false;
    directory[1].dirty[1] := false;
  endif;
  if second = 2 then
    directory[1].pointer := 1;
    block_free[1] := false;
    near_data[1][0].page := 1;
    near_data[1][0].line := 0;
    near_data[1][0].version := 0;
  endif;
end;
end;

-- =============================================================================
-- Host lookup
-- =============================================================================

-- The lookup is one step here. The pipeline model covers its timing.
ruleset page : page_t; line : line_t; write : boolean; victim : way_t do
rule "host request"
  host_budget > 0 &
  wait_count < WAIT_DEPTH &
  output[NEAR].count < PORT_DEPTH &
  output[FAR].count < PORT_DEPTH &
  (!write | latest[page][line] < MAX_VERSION) &
  ((exists w : way_t do directory[w].valid & directory[w].page = page endexists) ->
     victim = 0) &
  ((!exists w : way_t do directory[w].valid & directory[w].page = page endexists &
    victim_exists()) -> victim_allowed(victim)) &
  ((!exists w : way_t do directory[w].valid & directory[w].page = page endexists &
    !victim_exists()) -> victim = 0)
==>
var hit : boolean;
var way : way_t;
var in_flight : boolean;
var blocker : context_t;
var errored : boolean;
var behind : boolean;
var request : request_t;
var entry : wait_entry_t;
var old : way_entry_t;
var opened : context_t;
begin
  host_budget := host_budget - 1;

  -- CAM and wait buffer probe
  in_flight := false;
  errored := false;
  for c : context_t do
    if context[c].kind != FREE & context[c].page = page then
      if context[c].in_flight[line] then
        in_flight := true;
        blocker := c;
      endif;
      if context[c].kind = EVICTION & context[c].errored[line] then
        errored := true;
      endif;
    endif;
  endfor;
  behind := exists i : 0..WAIT_DEPTH-1 do
    i < wait_count & wait[i].request.page = page & wait[i].request.line = line
  endexists;

  request.write := write;
  request.page := page;
  request.line := line;
  request.tier := FAR;

  -- tag compare
  hit := false;
  for w : way_t do
    if directory[w].valid & directory[w].page = page then
      hit := true;
      way := w;
    endif;
  endfor;

  if hit then
    -- hit update
    directory[way].accessed[line] := true;
    if directory[way].presence[line] & !in_flight then
      request.tier := NEAR;
      request.block := directory[way].pointer;
      request.slot := slot_of(directory[way].presence, line);
      if write then
        directory[way].dirty[request.slot] := true;
      endif;
    endif;

    -- promotion trigger
    if line_count(directory[way].accessed) >= THRESHOLD &
       !any_line(directory[way].presence) &
       !page_has_context(page) &
       free_context_exists() &
       unreserved_blocks() >= 1 then
      opened := 0;
      while context[opened].kind != FREE do
        opened := opened + 1;
      endwhile;
      context[opened].kind := PROMOTION;
      context[opened].phase := OPENED;
      context[opened].page := page;
      context[opened].way := way;
      for l : line_t do
        context[opened].lines[l] := directory[way].accessed[l];
        context[opened].in_flight[l] := false;
        context[opened].errored[l] := false;
        context[opened].step[l] := MOVED;
        if directory[way].accessed[l] then
          context[opened].step[l] := WAITING;
          context[opened].slot[l] := slot_of(directory[way].accessed, l);
        endif;
      endfor;
      reserved := reserved + 1;
    endif;
  elsif victim_exists() then
    -- install
    old := directory[victim];
    directory[victim].valid := true;
    directory[victim].page := page;
    for l : line_t do
      directory[victim].accessed[l] := l = line;
      directory[victim].presence[l] := false;
    endfor;
    for s : slot_t do
      directory[victim].dirty[s] := false;
    endfor;
    undefine directory[victim].pointer;

    -- eviction open
    if old.valid & any_line(old.presence) then
      opened := 0;
      while context[opened].kind != FREE do
        opened := opened + 1;
      endwhile;
      context[opened].kind := EVICTION;
      context[opened].phase := MOVING;
      context[opened].page := old.page;
      context[opened].way := victim;
      context[opened].block := old.pointer;
      for l : line_t do
        context[opened].lines[l] := false;
        context[opened].errored[l] := false;
        context[opened].step[l] := MOVED;
        if old.presence[l] then
          context[opened].slot[l] := slot_of(old.presence, l);
          if old.dirty[context[opened].slot[l]] then
            context[opened].lines[l] := true;
            context[opened].step[l] := WAITING;
          endif;
        endif;
        context[opened].in_flight[l] := context[opened].lines[l];
      endfor;
      if !any_line(context[opened].lines) then
        context[opened].phase := RETURNING;
      endif;
    endif;
  endif;

  -- redirect, park or answer
  if errored then
    return;
  endif;
  if write then
    latest[page][line] := latest[page][line] + 1;
  endif;
  request.version := latest[page][line];
  if in_flight | behind then
    entry.request := request;
    entry.ready := !in_flight;
    entry.failed := false;
    if in_flight then
      entry.context := blocker;
      undefine entry.request.block;
      undefine entry.request.slot;
    endif;
    push_wait(entry);
  else
    push_output(request);
  endif;
end;
end;

-- =============================================================================
-- Wait buffer release
-- =============================================================================

ruleset index : 0..WAIT_DEPTH-1 do
rule "wait buffer release"
  index < wait_count & wait[index].ready &
  !(exists j : 0..WAIT_DEPTH-1 do
      j < index &
      wait[j].request.page = wait[index].request.page &
      wait[j].request.line = wait[index].request.line
    endexists) &
  (wait[index].failed | output[wait[index].request.tier].count < PORT_DEPTH)
==>
begin
  if !wait[index].failed then
    push_output(wait[index].request);
  endif;
  remove_wait(index);
end;
end;

-- =============================================================================
-- Request ports into the tier controllers
-- =============================================================================

ruleset t : tier_t do
rule "request port accept"
  output[t].count > 0 & accepted[t].count < TIER_DEPTH
==>
var a : access_t;
var r : request_t;
begin
  r := output[t].entry[0];
  a.source := PORT;
  a.write := r.write;
  a.page := r.page;
  a.line := r.line;
  a.data.page := r.page;
  a.data.line := r.line;
  a.data.version := r.version;
  if t = NEAR then
    a.block := r.block;
    a.slot := r.slot;
  endif;
  push_access(t, a);
  pop_output(t);
end;
end;

-- =============================================================================
-- Promotion
-- =============================================================================

ruleset c : context_t do
rule "promotion pops block and marks lines"
  context[c].kind = PROMOTION & context[c].phase = OPENED
==>
var b : block_t;
begin
  b := 0;
  while !block_free[b] do
    b := b + 1;
  endwhile;
  block_free[b] := false;
  reserved := reserved - 1;
  context[c].block := b;
  context[c].in_flight := context[c].lines;
  context[c].phase := MOVING;
end;
end;

ruleset c : context_t; line : line_t do
rule "promotion issues far read"
  context[c].kind = PROMOTION & context[c].phase = MOVING &
  context[c].step[line] = WAITING &
  !page_busy(context[c].page) &
  accepted[FAR].count < TIER_DEPTH
==>
var a : access_t;
begin
  a.source := AXI;
  a.write := false;
  a.page := context[c].page;
  a.line := line;
  a.context := c;
  push_access(FAR, a);
  context[c].step[line] := READING;
end;
end;

ruleset c : context_t; line : line_t do
rule "promotion issues near write"
  context[c].kind = PROMOTION & context[c].step[line] = HOLDING &
  accepted[NEAR].count < TIER_DEPTH
==>
var a : access_t;
begin
  a.source := AXI;
  a.write := true;
  a.data := context[c].buffer[line];
  a.page := context[c].page;
  a.line := line;
  a.block := context[c].block;
  a.slot := context[c].slot[line];
  a.context := c;
  push_access(NEAR, a);
  context[c].step[line] := WRITING;
end;
end;

-- Block commit: the CAM clears, parked requests take near addresses and
-- parked writes set their dirty bits, all at one edge.
ruleset c : context_t do
rule "promotion commits block"
  context[c].kind = PROMOTION & context[c].phase = MOVING &
  forall l : line_t do context[c].step[l] = MOVED endforall
==>
var w : way_t;
begin
  w := context[c].way;
  assert directory[w].valid & directory[w].page = context[c].page "ownership: promoted way reused";
  for l : line_t do
    if context[c].lines[l] then
      directory[w].presence[l] := true;
    endif;
  endfor;
  directory[w].pointer := context[c].block;
  fold_dirty(c);
  release_near(c);
  free_context(c);
end;
end;

-- An aborted promotion sends its parked requests to far at once but keeps
-- its block and its AXI ID until every outstanding response has returned,
-- because a late response would otherwise reach a reused context.
procedure abort_promotion(c : context_t);
begin
  release_far(c, 0, true);
  for l : line_t do
    context[c].in_flight[l] := false;
    if context[c].step[l] = WAITING | context[c].step[l] = HOLDING then
      context[c].step[l] := MOVED;
    endif;
  endfor;
  context[c].phase := DRAINING;
end;

ruleset c : context_t do
rule "aborted promotion drains"
  context[c].kind = PROMOTION & context[c].phase = DRAINING &
  forall l : line_t do context[c].step[l] = MOVED endforall
==>
begin
  block_free[context[c].block] := true;
  free_context(c);
end;
end;

-- =============================================================================
-- Eviction
-- =============================================================================

ruleset c : context_t; line : line_t do
rule "eviction issues near read"
  context[c].kind = EVICTION & context[c].phase = MOVING &
  context[c].step[line] = WAITING &
  !page_busy(context[c].page) &
  accepted[NEAR].count < TIER_DEPTH
==>
var a : access_t;
begin
  a.source := AXI;
  a.write := false;
  a.page := context[c].page;
  a.line := line;
  a.block := context[c].block;
  a.slot := context[c].slot[line];
  a.context := c;
  push_access(NEAR, a);
  context[c].step[line] := READING;
end;
end;

ruleset c : context_t; line : line_t do
rule "eviction issues far write"
  context[c].kind = EVICTION & context[c].step[line] = HOLDING &
  accepted[FAR].count < TIER_DEPTH
==>
var a : access_t;
begin
  a.source := AXI;
  a.write := true;
  a.data := context[c].buffer[line];
  a.page := context[c].page;
  a.line := line;
  a.context := c;
  push_access(FAR, a);
  context[c].step[line] := WRITING;
end;
end;

ruleset c : context_t; line : line_t do
rule "software clears error, eviction retries"
  context[c].kind = EVICTION & context[c].step[line] = ERRORED & !error_logged
==>
begin
  context[c].step[line] := WAITING;
  context[c].errored[line] := false;
end;
end;

ruleset c : context_t do
rule "eviction returns block"
  context[c].kind = EVICTION & context[c].phase = MOVING &
  forall l : line_t do context[c].step[l] = MOVED endforall
==>
begin
  context[c].phase := RETURNING;
end;
end;

ruleset c : context_t do
rule "eviction frees context"
  context[c].kind = EVICTION & context[c].phase = RETURNING &
  !page_busy(context[c].page)
==>
begin
  block_free[context[c].block] := true;
  free_context(c);
end;
end;

rule "software clears error log"
  error_logged
==>
begin
  error_logged := false;
end;

-- =============================================================================
-- AXI responses
-- =============================================================================

procedure deliver(t : tier_t; r : response_t);
var c : context_t;
begin
  c := r.context;

  -- late response to an aborted promotion
  if context[c].kind = PROMOTION & context[c].phase = DRAINING &
     ((t = FAR & !r.write & context[c].step[r.line] = READING) |
      (t = NEAR & r.write & context[c].step[r.line] = WRITING)) then
    if r.failed then
      error_logged := true;
    endif;
    context[c].step[r.line] := MOVED;

  -- promotion read data from far
  elsif context[c].kind = PROMOTION & t = FAR & !r.write &
     context[c].step[r.line] = READING then
    if r.failed then
      error_logged := true;
      context[c].step[r.line] := MOVED;
      abort_promotion(c);
    else
      context[c].buffer[r.line] := r.data;
      context[c].step[r.line] := HOLDING;
    endif;

  -- promotion write response from near
  elsif context[c].kind = PROMOTION & t = NEAR & r.write &
        context[c].step[r.line] = WRITING then
    if r.failed then
      error_logged := true;
      context[c].step[r.line] := MOVED;
      abort_promotion(c);
    else
      context[c].step[r.line] := MOVED;
    endif;

  -- eviction read data from near
  elsif context[c].kind = EVICTION & t = NEAR & !r.write &
        context[c].step[r.line] = READING then
    -- A failed near read is treated like a failed far write, because the
    -- near copy is the only good one.
    if r.failed then
      error_logged := true;
      context[c].errored[r.line] := true;
      context[c].step[r.line] := ERRORED;
      release_error(c, r.line);
    else
      assert r.data.page = context[c].page & r.data.line = r.line
        "ownership: eviction read another line";
      context[c].buffer[r.line] := r.data;
      context[c].step[r.line] := HOLDING;
    endif;

  -- eviction write response from far
  elsif context[c].kind = EVICTION & t = FAR & r.write &
        context[c].step[r.line] = WRITING then
    if r.failed then
      error_logged := true;
      context[c].errored[r.line] := true;
      context[c].step[r.line] := ERRORED;
      release_error(c, r.line);
    else
      release_far(c, r.line, false);
      context[c].in_flight[r.line] := false;
      context[c].step[r.line] := MOVED;
    endif;

  else
    error "unexpected AXI response";
  endif;
end;

-- =============================================================================
-- Tier controllers
-- =============================================================================

function same_address(t : tier_t; a : access_t; b : access_t) : boolean;
begin
  if t = NEAR then
    return a.block = b.block & a.slot = b.slot;
  else
    return a.page = b.page & a.line = b.line;
  endif;
end;

-- A request may overtake an older one only to another line, and AXI requests
-- of one ID and direction stay in order.
function may_serve(t : tier_t; index : 0..TIER_DEPTH-1) : boolean;
begin
  return index < accepted[t].count &
    !(exists j : 0..TIER_DEPTH-1 do
        j < index &
        (same_address(t, accepted[t].entry[j], accepted[t].entry[index]) |
         (accepted[t].entry[j].source = AXI & accepted[t].entry[index].source = AXI &
          accepted[t].entry[j].context = accepted[t].entry[index].context &
          accepted[t].entry[j].write = accepted[t].entry[index].write))
      endexists);
end;

function stored(t : tier_t; a : access_t) : copy_t;
var c : copy_t;
begin
  if t = NEAR then
    return near_data[a.block][a.slot];
  endif;
  c.page := a.page;
  c.line := a.line;
  c.version := far_data[a.page][a.line];
  return c;
end;

ruleset t : tier_t; index : 0..TIER_DEPTH-1 do
rule "tier serves port request"
  may_serve(t, index) & accepted[t].entry[index].source = PORT
==>
var a : access_t;
var c : copy_t;
begin
  a := accepted[t].entry[index];
  c := stored(t, a);
  assert !isundefined(c.page) "ownership: host request to an unwritten near location";
  assert c.page = a.page & c.line = a.line "ownership: near location holds another line";
  if a.write then
    assert c.version <= a.data.version - 1 "order: write overtaken by a younger write";
    assert c.version >= a.data.version - 1 "data: older write lost";
    if t = NEAR then
      near_data[a.block][a.slot] := a.data;
    else
      far_data[a.page][a.line] := a.data.version;
    endif;
    served[a.page][a.line] := a.data.version;
  else
    assert c.version <= a.data.version "order: read overtaken by a younger write";
    assert c.version >= a.data.version "data: read returns stale data";
  endif;
  remove_access(t, index);
end;
end;

ruleset t : tier_t; index : 0..TIER_DEPTH-1; fail : boolean do
rule "tier serves AXI request"
  may_serve(t, index) & accepted[t].entry[index].source = AXI &
  (fail -> error_budget > 0)
==>
var a : access_t;
var r : response_t;
begin
  a := accepted[t].entry[index];
  r.write := a.write;
  r.failed := fail;
  r.context := a.context;
  r.line := a.line;
  if fail then
    error_budget := error_budget - 1;
  elsif a.write then
    if t = NEAR then
      near_data[a.block][a.slot] := a.data;
    else
      assert a.data.page = a.page & a.data.line = a.line "ownership: merge writes another line";
      far_data[a.page][a.line] := a.data.version;
    endif;
  else
    r.data := stored(t, a);
  endif;
  remove_access(t, index);
  deliver(t, r);
end;
end;

-- =============================================================================
-- Quiescence
-- =============================================================================

function quiescent() : boolean;
begin
  return wait_count = 0 &
    (forall t : tier_t do
       output[t].count = 0 & accepted[t].count = 0
     endforall) &
    (forall c : context_t do context[c].kind = FREE endforall) &
    !error_logged;
end;

rule "idle"
  quiescent()
==>
begin
end;

-- =============================================================================
-- Properties
-- =============================================================================

-- Where the newest data of a line must be: near while an eviction holds it
-- or the directory has it present, else far.
function owner_current(page : page_t; line : line_t) : boolean;
var c : copy_t;
begin
  for x : context_t do
    if context[x].kind = EVICTION & context[x].page = page & context[x].in_flight[line] then
      c := near_data[context[x].block][context[x].slot[line]];
      return !isundefined(c.page) & c.page = page & c.line = line &
             c.version = served[page][line];
    endif;
    if context[x].kind = PROMOTION & context[x].page = page & context[x].in_flight[line] then
      return far_data[page][line] = served[page][line];
    endif;
  endfor;
  for w : way_t do
    if directory[w].valid & directory[w].page = page & directory[w].presence[line] then
      c := near_data[directory[w].pointer][slot_of(directory[w].presence, line)];
      return !isundefined(c.page) & c.page = page & c.line = line &
             c.version = served[page][line];
    endif;
  endfor;
  return far_data[page][line] = served[page][line];
end;

invariant "ownership"
  forall p : page_t do forall l : line_t do owner_current(p, l) endforall endforall;

-- A present line without its dirty bit must be current in far too.
invariant "no lost dirty bit"
  forall w : way_t do forall l : line_t do
    (directory[w].valid & directory[w].presence[l] &
     !directory[w].dirty[slot_of(directory[w].presence, l)] &
     !page_has_context(directory[w].page))
    -> far_data[directory[w].page][l] = served[directory[w].page][l]
  endforall endforall;

invariant "blocks accounted"
  forall b : block_t do
    block_free[b] !=
      ((exists w : way_t do
          directory[w].valid & any_line(directory[w].presence) & directory[w].pointer = b
        endexists) |
       (exists c : context_t do
          (context[c].kind = EVICTION |
           (context[c].kind = PROMOTION & context[c].phase != OPENED)) &
          context[c].block = b
        endexists))
  endforall;

