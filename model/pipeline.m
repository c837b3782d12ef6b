-- =============================================================================
-- pipeline.m    Cycle model of the lookup pipeline and commits
-- =============================================================================

-- =============================================================================
-- Sizes
-- =============================================================================

const
  PAGES        : 3;
  LINES        : 2;
  WAYS         : 2;
  CONTEXTS     : 2;
  WAIT_DEPTH   : 2;
  QUEUE_DEPTH  : 3;
  HOST_BUDGET  : 3;
  ABORT_BUDGET : 1;
  THRESHOLD    : 1;

  -- The RTL waits 16 cycles before it withholds an accept slot. Two cycles
  -- keep the counters small and exercise the same rule.
  STARVE       : 2;
  WAIT_LIMIT   : 7;

-- =============================================================================
-- Types
-- =============================================================================

type
  page_t    : 0..PAGES-1;
  line_t    : 0..LINES-1;
  slot_t    : 0..LINES-1;
  way_t     : 0..WAYS-1;
  context_t : 0..CONTEXTS-1;
  block_t   : 0..CONTEXTS-1;
  count_t   : 0..QUEUE_DEPTH;
  seq_t     : 0..HOST_BUDGET;
  age_t     : 0..WAIT_LIMIT;
  line_mask_t : array[line_t] of boolean;

  tier_t    : enum { NEAR, FAR };
  op_kind_t : enum { EMPTY, HOST, COMMIT };
  ctx_kind_t : enum { FREE, PROMOTION, EVICTION };
  ctx_step_t : enum { OPENED, MARKED, READING, DONE, RETURNING };

  tag_entry_t : record
    valid    : boolean;
    page     : page_t;
    accessed : line_mask_t;
  end;

  loc_entry_t : record
    presence : line_mask_t;
    pointer  : block_t;
    dirty    : array[slot_t] of boolean;
  end;

  redirect_t : record
    tier  : tier_t;
    block : block_t;
    slot  : slot_t;
  end;

  op_t : record
    kind      : op_kind_t;
    page      : page_t;
    line      : line_t;
    write     : boolean;
    seq       : seq_t;
    context   : context_t;
    way       : way_t;
    hit       : boolean;
    tag       : array[way_t] of tag_entry_t;
    loc       : array[way_t] of loc_entry_t;
    in_flight : boolean;
    behind    : boolean;
    released  : boolean;
    blocker   : context_t;
    redirect  : redirect_t;
    write_tag : boolean;
    write_loc : boolean;
    new_tag   : tag_entry_t;
    new_loc   : loc_entry_t;
    open_kind : ctx_kind_t;
    victim    : tag_entry_t;
    victim_loc : loc_entry_t;
  end;

  pending_t : record
    valid : boolean;
    way   : way_t;
    entry : loc_entry_t;
    age   : age_t;
  end;

  context_entry_t : record
    kind      : ctx_kind_t;
    step      : ctx_step_t;
    page      : page_t;
    way       : way_t;
    lines     : line_mask_t;
    in_flight : line_mask_t;
    slot      : array[line_t] of slot_t;
    block     : block_t;
    age       : age_t;
  end;

  wait_entry_t : record
    page     : page_t;
    line     : line_t;
    write    : boolean;
    seq      : seq_t;
    ready    : boolean;
    blocker  : context_t;
    redirect : redirect_t;
  end;

-- =============================================================================
-- State
-- =============================================================================

var
  phase       : 0..1;
  tag_ram     : array[way_t] of tag_entry_t;
  loc_ram     : array[way_t] of loc_entry_t;
  pending     : pending_t;
  stage       : array[1..4] of op_t;
  context     : array[context_t] of context_entry_t;
  wait_count  : 0..WAIT_DEPTH;
  wait        : array[0..WAIT_DEPTH-1] of wait_entry_t;
  queued      : array[tier_t] of array[page_t] of array[line_t] of count_t;
  withhold    : boolean;

  host_budget  : seq_t;
  abort_budget : 0..ABORT_BUDGET;

  -- reference state: where each line lives, whether near holds a write not
  -- yet in far, and how many requests per line were accepted and sent
  home        : array[page_t] of array[line_t] of redirect_t;
  near_newer  : array[page_t] of array[line_t] of boolean;
  accepted    : array[page_t] of array[line_t] of seq_t;
  sent        : array[page_t] of array[line_t] of seq_t;

-- =============================================================================
-- Helpers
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

function free_context_exists() : boolean;
begin
  return exists c : context_t do context[c].kind = FREE endexists;
end;

function first_free_context() : context_t;
var c : context_t;
begin
  c := 0;
  while context[c].kind != FREE do
    c := c + 1;
  endwhile;
  return c;
end;

function host_ops_in_pipeline() : 0..4;
var n : 0..4;
begin
  n := 0;
  for s : 1..4 do
    if stage[s].kind = HOST then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function queue_total(t : tier_t) : 0..PAGES*LINES*QUEUE_DEPTH;
var n : 0..PAGES*LINES*QUEUE_DEPTH;
begin
  n := 0;
  for p : page_t do
    for l : line_t do
      n := n + queued[t][p][l];
    endfor;
  endfor;
  return n;
end;

-- Page hazard check: requests to the page in S0 to S4, in the output queues,
-- or parked with a final redirect.
function page_busy(page : page_t) : boolean;
begin
  return (exists s : 1..4 do stage[s].kind = HOST & stage[s].page = page endexists)
       | (exists t : tier_t do exists l : line_t do queued[t][page][l] > 0 endexists endexists)
       | (exists i : 0..WAIT_DEPTH-1 do
            i < wait_count & wait[i].ready & wait[i].page = page
          endexists);
end;

-- A far request to a line that the tier controller may not have taken yet
function far_request_outstanding(page : page_t; lines : line_mask_t) : boolean;
begin
  return exists l : line_t do
    lines[l] &
    (queued[FAR][page][l] > 0 |
     (exists s : 3..4 do
        stage[s].kind = HOST & stage[s].page = page & stage[s].line = l & !stage[s].in_flight
      endexists) |
     (exists i : 0..WAIT_DEPTH-1 do
        i < wait_count & wait[i].ready & wait[i].page = page & wait[i].line = l &
        wait[i].redirect.tier = FAR
      endexists))
  endexists;
end;

-- =============================================================================
-- Forwarding
-- =============================================================================

procedure forward_from(var op : op_t; source : op_t);
begin
  if source.kind = EMPTY | op.kind = EMPTY then
    return;
  endif;
  if source.write_tag then
    op.tag[source.way] := source.new_tag;
  endif;
  if source.write_loc & (op.kind = HOST | op.way = source.way) then
    op.loc[source.way] := source.new_loc;
  endif;
end;

procedure forward_pending(var op : op_t; pending : pending_t);
begin
  if op.kind != EMPTY & pending.valid & (op.kind = HOST | op.way = pending.way) then
    op.loc[pending.way] := pending.entry;
  endif;
end;

-- =============================================================================
-- Release events
-- =============================================================================

-- A release reaches parked requests in the wait buffer and every request
-- that has passed its CAM probe but not yet entered the buffer.
procedure release(c : context_t; line : line_t; all_lines : boolean; tier : tier_t);
var r : redirect_t;
begin
  for i : 0..WAIT_DEPTH-1 do
    if i < wait_count & !wait[i].ready & wait[i].blocker = c &
       (all_lines | wait[i].line = line) then
      wait[i].ready := true;
      wait[i].redirect.tier := tier;
      if tier = NEAR then
        wait[i].redirect.block := context[c].block;
        wait[i].redirect.slot := context[c].slot[wait[i].line];
      else
        undefine wait[i].redirect.block;
        undefine wait[i].redirect.slot;
      endif;
      if wait[i].write & tier = NEAR then
        near_newer[wait[i].page][wait[i].line] := true;
      endif;
    endif;
  endfor;
  for s : 3..4 do
    if stage[s].kind = HOST & stage[s].in_flight & !stage[s].released &
       stage[s].blocker = c & (all_lines | stage[s].line = line) then
      stage[s].released := true;
      stage[s].redirect.tier := tier;
      if tier = NEAR then
        stage[s].redirect.block := context[c].block;
        stage[s].redirect.slot := context[c].slot[stage[s].line];
      else
        undefine stage[s].redirect.block;
        undefine stage[s].redirect.slot;
      endif;
    endif;
  endfor;
end;

-- =============================================================================
-- Stage S3
-- =============================================================================

procedure victim_choice(var op : op_t; var found : boolean; var way : way_t);
var present : array[way_t] of boolean;
var owned : array[way_t] of boolean;
begin
  for w : way_t do
    present[w] := op.tag[w].valid & any_line(op.loc[w].presence);
    owned[w] := op.tag[w].valid & page_has_context(op.tag[w].page);
  endfor;
  found := true;

  -- invalid way
  for w : way_t do
    if !op.tag[w].valid then
      way := w;
      return;
    endif;
  endfor;

  -- way without present lines
  for w : way_t do
    if !present[w] & !owned[w] then
      way := w;
      return;
    endif;
  endfor;

  -- any way, if its eviction can open
  if free_context_exists() then
    for w : way_t do
      if !owned[w] then
        way := w;
        return;
      endif;
    endfor;
  endif;
  found := false;
end;

procedure host_s3(var op : op_t);
var w : way_t;
var found : boolean;
var slot : slot_t;
var blocked : boolean;
begin
  if !op.released then
    op.redirect.tier := FAR;
  endif;
  op.open_kind := FREE;

  -- A request released between its CAM probe and this stage is not in the
  -- commit's fold, so it sets its own dirty bit from the forwarded entry.
  blocked := op.in_flight & !op.released;

  if op.hit then
    w := op.way;
    op.new_tag := op.tag[w];
    op.new_loc := op.loc[w];
    op.new_tag.accessed[op.line] := true;
    if op.new_loc.presence[op.line] then
      slot := slot_of(op.new_loc.presence, op.line);
      if op.write & !blocked then
        op.new_loc.dirty[slot] := true;
      endif;
      if !op.in_flight & !op.released then
        op.redirect.tier := NEAR;
        op.redirect.block := op.new_loc.pointer;
        op.redirect.slot := slot;
      endif;
    endif;

    -- promotion trigger
    if line_count(op.new_tag.accessed) >= THRESHOLD &
       !any_line(op.new_loc.presence) &
       !page_has_context(op.page) &
       free_context_exists() then
      op.open_kind := PROMOTION;
    endif;
  else
    victim_choice(op, found, w);
    if found then
      op.way := w;
      op.victim := op.tag[w];
      op.victim_loc := op.loc[w];
      op.new_tag.valid := true;
      op.new_tag.page := op.page;
      for l : line_t do
        op.new_tag.accessed[l] := l = op.line;
        op.new_loc.presence[l] := false;
      endfor;
      undefine op.new_loc.pointer;
      for s : slot_t do
        op.new_loc.dirty[s] := false;
      endfor;
      if op.victim.valid & any_line(op.victim_loc.presence) then
        op.open_kind := EVICTION;
      endif;
    endif;
  endif;

  if op.hit | found then
    op.write_tag := op.new_tag != op.tag[op.way];
    op.write_loc := op.new_loc != op.loc[op.way];
  else
    op.write_tag := false;
    op.write_loc := false;
  endif;
end;

procedure commit_s3(var op : op_t);
var c : context_t;
begin
  c := op.context;
  op.new_loc := op.loc[op.way];
  for l : line_t do
    if context[c].lines[l] then
      op.new_loc.presence[l] := true;
    endif;
  endfor;
  op.new_loc.pointer := context[c].block;
  op.write_tag := false;
  op.write_loc := true;
end;

-- =============================================================================
-- Stage S4 load
-- =============================================================================

procedure send(page : page_t; line : line_t; write : boolean; seq : seq_t; r : redirect_t);
var c : context_t;
var promoting : boolean;
var read_issued : boolean;
begin
  assert seq = sent[page][line] "order: request to a line sent out of order";
  sent[page][line] := sent[page][line] + 1;

  promoting := false;
  read_issued := false;
  for x : context_t do
    if context[x].kind = PROMOTION & context[x].page = page & context[x].in_flight[line] then
      promoting := true;
      read_issued := context[x].step = READING | context[x].step = DONE;
    endif;
  endfor;

  if write then
    assert r.tier = home[page][line].tier "lost write: redirect to the tier that does not own the line";
    if r.tier = NEAR then
      assert r.block = home[page][line].block & r.slot = home[page][line].slot
        "lost write: near redirect to a stale slot";
    endif;
  endif;
  assert !(promoting & read_issued) "lost write: request sent after the promotion read the line";
  assert queue_total(r.tier) < QUEUE_DEPTH "output queue overflow";
  queued[r.tier][page][line] := queued[r.tier][page][line] + 1;
end;

procedure park(op : op_t);
var e : wait_entry_t;
begin
  assert wait_count < WAIT_DEPTH "deadlock: wait buffer full without reservation";
  e.page := op.page;
  e.line := op.line;
  e.write := op.write;
  e.seq := op.seq;
  e.ready := !op.in_flight | op.released;
  if op.in_flight & !op.released then
    e.blocker := op.blocker;
  else
    e.redirect := op.redirect;
  endif;
  wait[wait_count] := e;
  wait_count := wait_count + 1;
end;

procedure open_context(op : op_t);
var c : context_t;
begin
  c := first_free_context();
  context[c].kind := op.open_kind;
  context[c].way := op.way;
  context[c].age := 0;
  if op.open_kind = PROMOTION then
    context[c].step := OPENED;
    context[c].page := op.page;
    context[c].block := c;
    for l : line_t do
      context[c].lines[l] := op.new_tag.accessed[l];
      context[c].in_flight[l] := false;
      if op.new_tag.accessed[l] then
        context[c].slot[l] := slot_of(op.new_tag.accessed, l);
      endif;
    endfor;
  else
    context[c].step := MARKED;
    context[c].page := op.victim.page;
    context[c].block := op.victim_loc.pointer;
    for l : line_t do
      context[c].lines[l] := false;
      if op.victim_loc.presence[l] then
        context[c].slot[l] := slot_of(op.victim_loc.presence, l);
        context[c].lines[l] := op.victim_loc.dirty[context[c].slot[l]];
        assert context[c].lines[l] | !near_newer[op.victim.page][l]
          "lost dirty bit: eviction leaves a written line behind";
        if !context[c].lines[l] then
          home[op.victim.page][l].tier := FAR;
          undefine home[op.victim.page][l].block;
          undefine home[op.victim.page][l].slot;
        endif;
      endif;
      context[c].in_flight[l] := context[c].lines[l];
    endfor;
    if !any_line(context[c].lines) then
      context[c].step := DONE;
    endif;
  endif;
end;

procedure host_s4(var op : op_t);
begin
  if op.open_kind != FREE then
    open_context(op);
  endif;

  if op.in_flight & !op.released | op.behind then
    park(op);
  else
    if op.write & op.redirect.tier = NEAR then
      near_newer[op.page][op.line] := true;
    endif;
    send(op.page, op.line, op.write, op.seq, op.redirect);
  endif;
end;

-- Block commit at its S4 load: parked writes on the block set their dirty
-- bits, the CAM clears the lines and parked requests take near addresses.
procedure commit_s4(var op : op_t);
var c : context_t;
begin
  c := op.context;
  for i : 0..WAIT_DEPTH-1 do
    if i < wait_count & !wait[i].ready & wait[i].blocker = c & wait[i].write &
       context[c].in_flight[wait[i].line] then
      op.new_loc.dirty[context[c].slot[wait[i].line]] := true;
    endif;
  endfor;
  for l : line_t do
    if context[c].lines[l] then
      home[context[c].page][l].tier := NEAR;
      home[context[c].page][l].block := context[c].block;
      home[context[c].page][l].slot := context[c].slot[l];
    endif;
  endfor;
  release(c, 0, true, NEAR);
  undefine context[c];
  context[c].kind := FREE;
end;

-- =============================================================================
-- Initial states
-- =============================================================================

-- Way 0 holds page 0 with both lines in block 0, line 1 dirty or clean.
-- Way 1 holds page 1 with line 0 accessed. Either no promotion runs, or one
-- of page 1 line 0 is past its read, or page 0 line 1 is past its read while
-- line 0 is already present. The last case stands for a later block of a
-- promotion, whose commit meets host writes to the same location entry.
ruleset line_one_dirty : boolean; promoting : 0..2 do
startstate "directory"
begin
  undefine tag_ram;
  undefine loc_ram;
  undefine pending;
  undefine stage;
  undefine context;
  undefine wait;
  undefine home;

  phase := 0;
  pending.valid := false;
  for s : 1..4 do
    stage[s].kind := EMPTY;
  endfor;
  for c : context_t do
    context[c].kind := FREE;
  endfor;
  wait_count := 0;
  withhold := false;
  host_budget := HOST_BUDGET;
  abort_budget := ABORT_BUDGET;
  for t : tier_t do
    for p : page_t do
      for l : line_t do
        queued[t][p][l] := 0;
      endfor;
    endfor;
  endfor;
  for p : page_t do
    for l : line_t do
      home[p][l].tier := FAR;
      near_newer[p][l] := false;
      accepted[p][l] := 0;
      sent[p][l] := 0;
    endfor;
  endfor;

  -- way 0
  tag_ram[0].valid := true;
  tag_ram[0].page := 0;
  for l : line_t do
    tag_ram[0].accessed[l] := true;
    loc_ram[0].presence[l] := true;
    home[0][l].tier := NEAR;
    home[0][l].block := 0;
    home[0][l].slot := l;
  endfor;
  loc_ram[0].pointer := 0;
  loc_ram[0].dirty[0] := false;
  loc_ram[0].dirty[1] := line_one_dirty;
  near_newer[0][1] := line_one_dirty;
  if promoting = 2 then
    loc_ram[0].presence[1] := false;
    loc_ram[0].dirty[1] := false;
    near_newer[0][1] := false;
    home[0][1].tier := FAR;
    undefine home[0][1].block;
    undefine home[0][1].slot;
    context[0].kind := PROMOTION;
    context[0].step := READING;
    context[0].page := 0;
    context[0].way := 0;
    context[0].block := 0;
    context[0].lines[0] := false;
    context[0].lines[1] := true;
    context[0].in_flight[0] := false;
    context[0].in_flight[1] := true;
    context[0].slot[1] := 1;
    context[0].age := 0;
  endif;

  -- way 1
  tag_ram[1].valid := true;
  tag_ram[1].page := 1;
  tag_ram[1].accessed[0] := true;
  tag_ram[1].accessed[1] := false;
  loc_ram[1].presence[0] := false;
  loc_ram[1].presence[1] := false;
  loc_ram[1].dirty[0] := false;
  loc_ram[1].dirty[1] := false;
  if promoting = 1 then
    context[1].kind := PROMOTION;
    context[1].step := READING;
    context[1].page := 1;
    context[1].way := 1;
    context[1].block := 1;
    context[1].lines[0] := true;
    context[1].lines[1] := false;
    context[1].in_flight[0] := true;
    context[1].in_flight[1] := false;
    context[1].slot[0] := 0;
    context[1].age := 0;
  endif;
end;
end;

-- =============================================================================
-- Clock edge
-- =============================================================================

function host_ready() : boolean;
begin
  return phase = 0 & !withhold &
         wait_count + host_ops_in_pipeline() < WAIT_DEPTH &
         forall x : tier_t do
           queue_total(x) + host_ops_in_pipeline() + 1 <= QUEUE_DEPTH
         endforall;
end;

-- One rule is one clock edge. Its parameters are what the environment does
-- in that cycle: the host request offered, one migration event and one
-- output queue drain. Events: 0 none, 1 AXI done or line written back,
-- 2 promotion abort.
ruleset host : 0..PAGES*LINES*2; event : 0..2; event_context : context_t;
        event_line : line_t; drain : 0..PAGES*LINES*2 do
rule "clock"
  (host > 0 -> host_budget > 0 & host_ready()) &
  (event = 0 -> event_context = 0 & event_line = 0) &
  (event = 1 -> (context[event_context].kind = PROMOTION & context[event_context].step = READING & event_line = 0) |
                (context[event_context].kind = EVICTION & context[event_context].step = READING &
                 context[event_context].in_flight[event_line])) &
  (event = 2 -> abort_budget > 0 & event_line = 0 & context[event_context].kind = PROMOTION &
                (context[event_context].step = MARKED | context[event_context].step = READING)) &
  (drain > 0 -> queued[(drain - 1) / (PAGES * LINES) = 0 ? NEAR : FAR]
                      [((drain - 1) / LINES) % PAGES][(drain - 1) % LINES] > 0)
==>
var s4_old : op_t;
var pending_old : pending_t;
var advance : array[context_t] of boolean;
var was_free : array[context_t] of boolean;
var ready_before : array[0..WAIT_DEPTH-1] of boolean;
var entry : op_t;
var accept : boolean;
var start_commit : boolean;
var commit_context : context_t;
var conflict : boolean;
var write_pending : boolean;
var released_one : boolean;
var c : context_t;
var p : page_t;
var t : tier_t;
begin
  s4_old := stage[4];
  pending_old := pending;
  for i : 0..WAIT_DEPTH-1 do
    ready_before[i] := i < wait_count & wait[i].ready;
  endfor;
  accept := host > 0;
  if phase = 0 then
    withhold := false;
  endif;

  -- scheduler decisions on the state before the edge
  for x : context_t do
    advance[x] := context[x].kind != FREE &
                  (context[x].step = OPENED |
                   ((context[x].step = MARKED | context[x].step = DONE & context[x].kind = EVICTION) &
                    !page_busy(context[x].page)));
  endfor;

  -- S3 work of the op that loads S4 at this edge
  entry := stage[3];
  forward_from(entry, s4_old);
  if entry.kind = HOST then
    host_s3(entry);
  elsif entry.kind = COMMIT then
    commit_s3(entry);
  endif;

  -- commit op entry on odd slots
  start_commit := false;
  if phase = 1 & !pending.valid then
    for x : context_t do
      if !start_commit & context[x].kind = PROMOTION & context[x].step = DONE then
        -- the host op loading S4 now writes back at the commit's read edge
        conflict := entry.kind = HOST & entry.write_loc & entry.way = context[x].way;
        if !conflict then
          start_commit := true;
          commit_context := x;
        endif;
      endif;
    endfor;
  endif;

  -- -------------------------------------------------------------------------
  -- SRAM accesses at this edge
  -- -------------------------------------------------------------------------

  write_pending := pending.valid;
  if s4_old.kind != EMPTY & s4_old.write_tag then
    assert stage[1].kind = EMPTY | stage[1].kind = COMMIT "tag macro read and written at one edge";
    tag_ram[s4_old.way] := s4_old.new_tag;
  endif;
  if s4_old.kind != EMPTY & s4_old.write_loc then
    if pending.valid & pending.way = s4_old.way then
      pending.valid := false;
      write_pending := false;
      undefine pending.entry;
    endif;
    if stage[1].kind = HOST | (stage[1].kind = COMMIT & stage[1].way = s4_old.way) then
      assert s4_old.kind = COMMIT "host write-back meets a read of its macro";
      pending.valid := true;
      pending.way := s4_old.way;
      pending.entry := s4_old.new_loc;
      pending.age := 0;
      write_pending := false;
    else
      loc_ram[s4_old.way] := s4_old.new_loc;
    endif;
  endif;
  if write_pending then
    if stage[1].kind = EMPTY | (stage[1].kind = COMMIT & stage[1].way != pending.way) then
      loc_ram[pending.way] := pending.entry;
      pending.valid := false;
      undefine pending.entry;
    elsif pending.age < WAIT_LIMIT then
      pending.age := pending.age + 1;
    endif;
  endif;
  assert !pending.valid | pending.age < WAIT_LIMIT "starvation: pending write never written";

  -- -------------------------------------------------------------------------
  -- Stage S3 load (from S2, with forwarding, tag compare and CAM probe)
  -- -------------------------------------------------------------------------

  stage[3] := stage[2];
  forward_pending(stage[3], pending_old);
  forward_from(stage[3], s4_old);
  if stage[3].kind = HOST then
    stage[3].hit := false;
    for w : way_t do
      if stage[3].tag[w].valid & stage[3].tag[w].page = stage[3].page then
        stage[3].hit := true;
        stage[3].way := w;
      endif;
    endfor;
    stage[3].in_flight := false;
    stage[3].released := false;
    for x : context_t do
      if context[x].kind != FREE & context[x].page = stage[3].page &
         context[x].in_flight[stage[3].line] then
        stage[3].in_flight := true;
        stage[3].blocker := x;
      endif;
    endfor;
    stage[3].behind := exists i : 0..WAIT_DEPTH-1 do
      i < wait_count & wait[i].page = stage[3].page & wait[i].line = stage[3].line
    endexists;
  endif;

  -- -------------------------------------------------------------------------
  -- Stage S2 load (read data captured at this edge)
  -- -------------------------------------------------------------------------

  stage[2] := stage[1];
  if stage[2].kind != EMPTY then
    stage[2].tag := tag_ram;
    stage[2].loc := loc_ram;
  endif;

  -- -------------------------------------------------------------------------
  -- Stage S0 load
  -- -------------------------------------------------------------------------

  undefine stage[1];
  stage[1].kind := EMPTY;
  if accept then
    p := (host - 1) / (LINES * 2);
    stage[1].kind := HOST;
    stage[1].page := p;
    stage[1].line := ((host - 1) / 2) % LINES;
    stage[1].write := (host - 1) % 2 = 1;
    stage[1].seq := accepted[p][stage[1].line];
    accepted[p][stage[1].line] := accepted[p][stage[1].line] + 1;
    host_budget := host_budget - 1;
  elsif start_commit then
    stage[1].kind := COMMIT;
    stage[1].context := commit_context;
    stage[1].way := context[commit_context].way;
    context[commit_context].step := RETURNING;
  endif;

  -- -------------------------------------------------------------------------
  -- Effects at this edge, oldest first
  -- -------------------------------------------------------------------------

  stage[4] := entry;
  released_one := false;
  for x : context_t do
    was_free[x] := context[x].kind = FREE;
  endfor;
  if entry.kind = HOST then
    host_s4(stage[4]);
    released_one := !(entry.in_flight & !entry.released | entry.behind);
  elsif entry.kind = COMMIT then
    commit_s4(stage[4]);
  endif;

  -- migration events
  if event = 1 then
    c := event_context;
    if context[c].kind = PROMOTION & context[c].step = READING then
      context[c].step := DONE;
      context[c].age := 0;
    elsif context[c].kind = EVICTION & context[c].step = READING &
          context[c].in_flight[event_line] then
      home[context[c].page][event_line].tier := FAR;
      undefine home[context[c].page][event_line].block;
      undefine home[context[c].page][event_line].slot;
      near_newer[context[c].page][event_line] := false;
      context[c].in_flight[event_line] := false;
      release(c, event_line, false, FAR);
      if !any_line(context[c].in_flight) then
        context[c].step := DONE;
      endif;
    endif;
  elsif event = 2 then
    c := event_context;
    if context[c].kind = PROMOTION & (context[c].step = MARKED | context[c].step = READING) then
      abort_budget := abort_budget - 1;
      release(c, 0, true, FAR);
      undefine context[c];
      context[c].kind := FREE;
    endif;
  endif;

  -- scheduler steps that need no environment
  for x : context_t do
    if advance[x] & !was_free[x] & context[x].kind != FREE then
      if context[x].kind = PROMOTION & context[x].step = OPENED then
        context[x].step := MARKED;
        context[x].in_flight := context[x].lines;
      elsif context[x].step = MARKED then
        if context[x].kind = PROMOTION then
          assert !far_request_outstanding(context[x].page, context[x].in_flight)
            "lost write: promotion reads a line with a far request outstanding";
        endif;
        context[x].step := READING;
      elsif context[x].kind = EVICTION & context[x].step = DONE then
        undefine context[x];
        context[x].kind := FREE;
      endif;
    endif;
  endfor;

  -- wait buffer release in a cycle without a push, from the ready flags
  -- as registered before this edge
  if !released_one then
    for i : 0..WAIT_DEPTH-1 do
      if !released_one & ready_before[i] &
         !(exists j : 0..WAIT_DEPTH-1 do
             j < i & wait[j].page = wait[i].page & wait[j].line = wait[i].line
           endexists) &
         queue_total(wait[i].redirect.tier) < QUEUE_DEPTH then
        send(wait[i].page, wait[i].line, wait[i].write, wait[i].seq, wait[i].redirect);
        for k : 0..WAIT_DEPTH-2 do
          if k >= i & k + 1 < wait_count then
            wait[k] := wait[k + 1];
          endif;
        endfor;
        wait_count := wait_count - 1;
        undefine wait[wait_count];
        released_one := true;
      endif;
    endfor;
  endif;

  -- output queue drain
  if drain > 0 then
    t := (drain - 1) / (PAGES * LINES) = 0 ? NEAR : FAR;
    p := ((drain - 1) / LINES) % PAGES;
    queued[t][p][(drain - 1) % LINES] := queued[t][p][(drain - 1) % LINES] - 1;
  endif;

  -- anti-starvation
  for x : context_t do
    if context[x].kind = PROMOTION & context[x].step = DONE then
      if context[x].age < WAIT_LIMIT then
        context[x].age := context[x].age + 1;
      endif;
      if context[x].age >= STARVE then
        withhold := true;
      endif;
    endif;
  endfor;
  if pending.valid & pending.age >= STARVE then
    withhold := true;
  endif;

  phase := 1 - phase;
end;
end;

-- =============================================================================
-- Properties
-- =============================================================================

-- A request that still waits for a release must name a context that will
-- send one.
invariant "no request parked forever"
  (forall i : 0..WAIT_DEPTH-1 do
     (i < wait_count & !wait[i].ready) ->
       (context[wait[i].blocker].kind != FREE &
        context[wait[i].blocker].page = wait[i].page &
        context[wait[i].blocker].in_flight[wait[i].line])
   endforall) &
  (forall s : 3..4 do
     (stage[s].kind = HOST & stage[s].in_flight & !stage[s].released) ->
       (context[stage[s].blocker].kind != FREE &
        context[stage[s].blocker].page = stage[s].page &
        context[stage[s].blocker].in_flight[stage[s].line])
   endforall);

invariant "commit not starved"
  forall c : context_t do
    (context[c].kind = PROMOTION & context[c].step = DONE) -> context[c].age < WAIT_LIMIT
  endforall;

-- With the pipeline and the pending write empty, the macros alone must carry
-- every dirty bit that near data needs.
invariant "no lost dirty bit"
  ((forall s : 1..4 do stage[s].kind = EMPTY endforall) & !pending.valid) ->
  forall w : way_t do forall l : line_t do
    (tag_ram[w].valid & loc_ram[w].presence[l] & near_newer[tag_ram[w].page][l] &
     !page_has_context(tag_ram[w].page)) ->
      loc_ram[w].dirty[slot_of(loc_ram[w].presence, l)]
  endforall endforall;
