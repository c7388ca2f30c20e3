-- ============================================================================
-- wcb_bank_pipeline.m
-- Bank lookup and merge pipeline, cycle by cycle
-- ============================================================================

-- ============================================================================
-- Sizes
-- ============================================================================

-- Three lines share the single set of two ways, so a third line parks.
const
  LINE_COUNT      : 3;
  WAY_COUNT       : 2;
  REQUEST_LIMIT   : 5;
  TOKEN_COUNT     : 1;
  FILL_ENTRIES    : 2;
  RQ_DEPTH        : 2;
  UP_QUEUE_DEPTH  : 4;

-- ============================================================================
-- Types
-- ============================================================================

type
  line_id       : 1..LINE_COUNT;
  way_id        : 0..WAY_COUNT-1;
  way_or_none   : 0..WAY_COUNT;
  token_id      : 0..TOKEN_COUNT-1;
  entry_id      : 0..FILL_ENTRIES-1;
  entry_or_none : 0..FILL_ENTRIES;
  serial        : 0..REQUEST_LIMIT;
  group_id      : 0..1;
  rq_count      : 0..RQ_DEPTH;
  rq_index      : 0..RQ_DEPTH-1;
  up_count      : 0..UP_QUEUE_DEPTH;
  up_index      : 0..UP_QUEUE_DEPTH-1;

  group_mask    : array [group_id] of boolean;
  group_data    : array [group_id] of serial;

  arrival       : enum { NOTHING, STORE, LOAD };
  stage_kind    : enum { MERGE_STORE, MERGE_FILL };
  up_operation  : enum { LINE_WRITE, FILL_READ, RELEASE };

  request : record
    kind    : arrival;
    line    : line_id;
    mask    : group_mask;
    number  : serial;
    token   : token_id;
  end;

  -- one merge pipeline stage
  stage : record
    busy    : boolean;
    kind    : stage_kind;
    way     : way_id;
    line    : line_id;
    fresh   : boolean;
    mask    : group_mask;
    data    : group_data;
    number  : serial;
    entry   : entry_id;
    base_valid  : group_mask;
    base_data   : group_data;
    base_newest : serial;
  end;

  -- tags and tracker of one way
  way_track : record
    busy    : boolean;
    line    : line_id;
    full    : boolean;
    filling : boolean;
    entry   : entry_id;
    closed  : boolean;
  end;

  -- nibble-valid mask and data arrays of one way
  way_array : record
    valid   : group_mask;
    data    : group_data;
    newest  : serial;
  end;

  fill_entry : record
    busy    : boolean;
    way     : way_id;
    line    : line_id;
  end;

  up_message : record
    op      : up_operation;
    line    : line_id;
    data    : group_data;
    newest  : serial;
    entry   : entry_id;
    token   : token_id;
  end;

  token_state : record
    busy    : boolean;
    line    : line_id;
    number  : serial;
    held    : boolean;
  end;

  fill_response : record
    busy    : boolean;
    line    : line_id;
    data    : group_data;
  end;

  write_record : record
    line    : line_id;
    mask    : group_mask;
  end;

  tracker_state : record
    ways     : array [way_id] of way_track;
    oldest   : way_id;
    entries  : array [entry_id] of fill_entry;
  end;

-- ============================================================================
-- State
-- ============================================================================

var
  issued      : serial;
  history     : array [1..REQUEST_LIMIT] of write_record;

  queue       : array [rq_index] of request;
  queued      : rq_count;
  parked      : boolean;
  park        : request;
  fill_in     : entry_or_none;
  fill_line   : line_id;
  fill_data   : group_data;
  tag_busy    : boolean;

  tracker     : tracker_state;
  arrays      : array [way_id] of way_array;
  tokens      : array [token_id] of token_state;
  read_stage  : stage;
  merge_stage : stage;
  write_stage : stage;

  up_queue    : array [up_index] of up_message;
  up_queued   : up_count;

  memory      : array [line_id] of group_data;
  fills       : array [entry_id] of fill_response;
  rest        : boolean;

-- ============================================================================
-- Reference data
-- ============================================================================

function expected(line : line_id; number : serial) : group_data;
var result : group_data;
begin
  for g : group_id do
    result[g] := 0;
  end;
  for k := 1 to REQUEST_LIMIT do
    if k <= number & !isundefined(history[k].line) then
      if history[k].line = line then
        for g : group_id do
          if history[k].mask[g] then
            result[g] := k;
          end;
        end;
      end;
    end;
  end;
  return result;
end;

function is_full(mask : group_mask) : boolean;
begin
  return mask[0] & mask[1];
end;

-- ============================================================================
-- Up queue
-- ============================================================================

procedure push_up(message : up_message);
begin
  assert up_queued < UP_QUEUE_DEPTH "up queue overflow";
  up_queue[up_queued] := message;
  up_queued := up_queued + 1;
end;

procedure send_release(t : token_id);
var message : up_message;
begin
  undefine message;
  message.op := RELEASE;
  message.line := tokens[t].line;
  message.token := t;
  push_up(message);
  tokens[t].held := false;
end;

-- The controller takes one message per cycle and completes requests to one
-- line in order, so a read takes the memory data at its arrival.
procedure controller_take();
var message : up_message;
begin
  message := up_queue[0];
  for i : up_index do
    if i > 0 then
      up_queue[i-1] := up_queue[i];
    end;
  end;
  undefine up_queue[UP_QUEUE_DEPTH-1];
  up_queued := up_queued - 1;

  switch message.op
  case LINE_WRITE:
    if message.data != expected(message.line, message.newest) then
      error "line write misses an older store or has stale data";
    end;
    memory[message.line] := message.data;

  case FILL_READ:
    if fills[message.entry].busy then
      error "second fill read on one fill entry";
    end;
    fills[message.entry].busy := true;
    fills[message.entry].line := message.line;
    fills[message.entry].data := memory[message.line];

  case RELEASE:
    if !tokens[message.token].busy | tokens[message.token].held then
      error "release of a token that is not waiting";
    end;
    if memory[message.line] != expected(message.line, tokens[message.token].number - 1) then
      error "load sees younger or misses older data";
    end;
    undefine tokens[message.token];
    tokens[message.token].busy := false;
  endswitch;
end;

-- ============================================================================
-- Lookup helpers
-- ============================================================================

function find_way(before : tracker_state; line : line_id) : way_or_none;
begin
  for w : way_id do
    if before.ways[w].busy then
      if before.ways[w].line = line then
        return w;
      end;
    end;
  end;
  return WAY_COUNT;
end;

function free_way(before : tracker_state) : way_or_none;
begin
  for w : way_id do
    if !before.ways[w].busy then
      return w;
    end;
  end;
  return WAY_COUNT;
end;

function free_entry(before : tracker_state) : entry_or_none;
begin
  for e : entry_id do
    if !before.entries[e].busy then
      return e;
    end;
  end;
  return FILL_ENTRIES;
end;

function token_on(line : line_id) : boolean;
begin
  for t : token_id do
    if tokens[t].busy & tokens[t].held then
      if tokens[t].line = line then
        return true;
      end;
    end;
  end;
  return false;
end;

function store_blocked(before : tracker_state; r : request) : boolean;
var w : way_or_none;
begin
  if token_on(r.line) then
    return true;
  end;
  w := find_way(before, r.line);
  if w < WAY_COUNT then
    return before.ways[w].closed;
  end;
  return free_way(before) = WAY_COUNT;
end;

function same_line_parked(r : request) : boolean;
begin
  if parked then
    return park.line = r.line;
  end;
  return false;
end;

-- ============================================================================
-- Clock
-- ============================================================================

procedure issue_store(before : tracker_state; r : request; var next : stage);
var w : way_or_none;
begin
  undefine next;
  next.busy := true;
  next.kind := MERGE_STORE;
  next.line := r.line;
  next.mask := r.mask;
  next.number := r.number;
  w := find_way(before, r.line);
  if w < WAY_COUNT then
    next.fresh := false;
  else
    w := free_way(before);
    next.fresh := true;
    tracker.ways[w].busy := true;
    tracker.ways[w].line := r.line;
    tracker.ways[w].full := false;
    tracker.ways[w].filling := false;
    tracker.ways[w].closed := false;
    tag_busy := true;
  end;
  next.way := w;
  if tracker.oldest = w then
    tracker.oldest := (w + 1) % WAY_COUNT;
  end;
end;

procedure clock(kind : arrival; line : line_id; low : boolean; high : boolean;
                fill : entry_or_none);
var before : tracker_state;
var next : stage;
var written : boolean;
var w : way_or_none;
var e : entry_or_none;
var r : request;
var message : up_message;
var waiting_tag : boolean;
var stored : array [way_id] of way_array;
begin
  stored := arrays;
  waiting_tag := tag_busy;
  tag_busy := false;
  undefine next;
  next.busy := false;

  -- controller
  if up_queued > 0 then
    controller_take();
  end;

  -- write stage
  if write_stage.busy then
    w := write_stage.way;
    if !tracker.ways[w].busy then
      error "merge written to a free way";
    end;
    if tracker.ways[w].line != write_stage.line then
      error "merge written to a way of another line";
    end;
    arrays[w].valid := write_stage.base_valid;
    arrays[w].data := write_stage.base_data;
    arrays[w].newest := write_stage.base_newest;
    if write_stage.kind = MERGE_FILL then
      tracker.ways[w].filling := false;
      undefine tracker.ways[w].entry;
      undefine tracker.entries[write_stage.entry];
      tracker.entries[write_stage.entry].busy := false;
    end;
    tracker.ways[w].full := is_full(write_stage.base_valid);

    -- A full line is sent by its last merge in the pipeline. A younger merge
    -- would otherwise be written into a way that is already free.
    written := tracker.ways[w].full & !tracker.ways[w].filling;
    if (merge_stage.busy & merge_stage.way = w) | (read_stage.busy & read_stage.way = w) then
      written := false;
    end;
    if written then
      undefine message;
      message.op := LINE_WRITE;
      message.line := write_stage.line;
      message.data := write_stage.base_data;
      message.newest := write_stage.base_newest;
      push_up(message);
      for t : token_id do
        if tokens[t].busy & tokens[t].held then
          if tokens[t].line = write_stage.line then
            send_release(t);
          end;
        end;
      end;
      undefine tracker.ways[w];
      tracker.ways[w].busy := false;
      undefine arrays[w];
    end;
  end;

  -- Lookup and eviction see the way freed by this cycle's line write. A load
  -- held against that line would otherwise never be released.
  before := tracker;

  -- merge stage, with the bypass from the write stage
  if merge_stage.busy then
    if !merge_stage.fresh & write_stage.busy & write_stage.way = merge_stage.way then
      merge_stage.base_valid := write_stage.base_valid;
      merge_stage.base_data := write_stage.base_data;
      merge_stage.base_newest := write_stage.base_newest;
    end;
    if merge_stage.fresh then
      for g : group_id do
        merge_stage.base_valid[g] := false;
      end;
      undefine merge_stage.base_data;
    end;
    if merge_stage.kind = MERGE_STORE then
      merge_stage.base_newest := merge_stage.number;
    end;
    for g : group_id do
      if merge_stage.kind = MERGE_STORE then
        if merge_stage.mask[g] then
          merge_stage.base_valid[g] := true;
          merge_stage.base_data[g] := merge_stage.number;
        end;
      else
        if !merge_stage.base_valid[g] then
          merge_stage.base_valid[g] := true;
          merge_stage.base_data[g] := merge_stage.data[g];
        end;
      end;
    end;
  end;

  -- Read stage. The array read returns the data from before this cycle's
  -- write, so a write to the same way is taken from the write stage.
  if read_stage.busy then
    if write_stage.busy & write_stage.way = read_stage.way then
      read_stage.base_valid := write_stage.base_valid;
      read_stage.base_data := write_stage.base_data;
      read_stage.base_newest := write_stage.base_newest;
    elsif !read_stage.fresh then
      read_stage.base_valid := stored[read_stage.way].valid;
      read_stage.base_data := stored[read_stage.way].data;
      read_stage.base_newest := stored[read_stage.way].newest;
    end;
  end;

  -- lookup order: fill, parked store, queue
  if fill_in < FILL_ENTRIES then
    e := fill_in;
    if !before.entries[e].busy then
      error "fill for a free fill entry";
    end;
    w := before.entries[e].way;
    if !before.ways[w].busy then
      error "fill for a free way";
    end;
    if before.ways[w].line != fill_line | before.entries[e].line != fill_line then
      error "fill for another line";
    end;
    next.busy := true;
    next.kind := MERGE_FILL;
    next.way := w;
    next.line := fill_line;
    next.fresh := false;
    next.data := fill_data;
    next.entry := e;
    tracker.ways[w].closed := true;

  elsif parked & !waiting_tag & !store_blocked(before, park) then
    issue_store(before, park, next);
    undefine park;
    parked := false;

  elsif queued > 0 & !waiting_tag & !same_line_parked(queue[0]) then
    r := queue[0];
    if r.kind = STORE then
      if !store_blocked(before, r) then
        issue_store(before, r, next);
        r.kind := NOTHING;
      elsif !parked then
        park := r;
        parked := true;
        r.kind := NOTHING;
      end;
    else
      tokens[r.token].held := true;
      if find_way(before, r.line) = WAY_COUNT then
        send_release(r.token);
      end;
      r.kind := NOTHING;
    end;
    if r.kind = NOTHING then
      for i : rq_index do
        if i > 0 then
          queue[i-1] := queue[i];
        end;
      end;
      undefine queue[RQ_DEPTH-1];
      queued := queued - 1;
    end;
  end;

  -- A closed partial line starts its fill read. Otherwise a full set
  -- without a fill outstanding starts the fill of its oldest partial line.
  e := free_entry(before);
  if e < FILL_ENTRIES then
    w := WAY_COUNT;
    for v : way_id do
      if before.ways[v].busy then
        if !before.ways[v].filling & !before.ways[v].full & token_on(before.ways[v].line) then
          w := v;
        end;
      end;
    end;
    if w = WAY_COUNT & free_way(before) = WAY_COUNT then
      w := before.oldest;
      for v : way_id do
        if before.ways[v].filling then
          w := WAY_COUNT;
        end;
      end;
      if w < WAY_COUNT then
        if before.ways[w].full then
          w := (w + 1) % WAY_COUNT;
          if before.ways[w].full then
            w := WAY_COUNT;
          end;
        end;
      end;
    end;
    if w < WAY_COUNT then
      tracker.ways[w].filling := true;
      tracker.ways[w].entry := e;
      tracker.entries[e].busy := true;
      tracker.entries[e].way := w;
      tracker.entries[e].line := before.ways[w].line;
      undefine message;
      message.op := FILL_READ;
      message.line := before.ways[w].line;
      message.entry := e;
      push_up(message);
    end;
  end;

  -- advance
  write_stage := merge_stage;
  merge_stage := read_stage;
  read_stage := next;

  -- inputs for the next cycle
  fill_in := fill;
  undefine fill_line;
  undefine fill_data;
  if fill < FILL_ENTRIES then
    fill_line := fills[fill].line;
    fill_data := fills[fill].data;
    undefine fills[fill];
    fills[fill].busy := false;
  end;

  if kind != NOTHING then
    issued := issued + 1;
    undefine r;
    r.kind := kind;
    r.line := line;
    r.number := issued;
    if kind = STORE then
      r.mask[0] := low;
      r.mask[1] := high;
      history[issued].line := line;
      history[issued].mask := r.mask;
    else
      r.token := 0;
      tokens[0].busy := true;
      tokens[0].held := false;
      tokens[0].line := line;
      tokens[0].number := issued;
    end;
    queue[queued] := r;
    queued := queued + 1;
  end;
end;

-- ============================================================================
-- Start state
-- ============================================================================

startstate "reset"
begin
  issued := 0;
  undefine history;
  undefine queue;
  queued := 0;
  parked := false;
  undefine park;
  fill_in := FILL_ENTRIES;
  undefine fill_line;
  undefine fill_data;
  tag_busy := false;

  undefine tracker;
  tracker.oldest := 0;
  for w : way_id do
    tracker.ways[w].busy := false;
  end;
  for e : entry_id do
    tracker.entries[e].busy := false;
  end;
  undefine arrays;
  undefine tokens;
  for t : token_id do
    tokens[t].busy := false;
  end;

  undefine read_stage;
  read_stage.busy := false;
  undefine merge_stage;
  merge_stage.busy := false;
  undefine write_stage;
  write_stage.busy := false;

  undefine up_queue;
  up_queued := 0;
  for l : line_id do
    for g : group_id do
      memory[l][g] := 0;
    end;
  end;
  undefine fills;
  for e : entry_id do
    fills[e].busy := false;
  end;
  rest := false;
end;

-- ============================================================================
-- Cycles
-- ============================================================================

ruleset f : entry_or_none do
  rule "cycle without request"
    f = FILL_ENTRIES | fills[f].busy
  ==>
  begin
    clock(NOTHING, 1, false, false, f);
  end;
end;

ruleset l : line_id; low : boolean; high : boolean; f : entry_or_none do
  rule "cycle with store"
    issued < REQUEST_LIMIT & queued < RQ_DEPTH & (low | high)
    & (f = FILL_ENTRIES | fills[f].busy)
  ==>
  begin
    clock(STORE, l, low, high, f);
  end;
end;

ruleset l : line_id; f : entry_or_none do
  rule "cycle with load"
    issued < REQUEST_LIMIT & queued < RQ_DEPTH & !tokens[0].busy
    & (f = FILL_ENTRIES | fills[f].busy)
  ==>
  begin
    clock(LOAD, l, false, false, f);
  end;
end;

-- ============================================================================
-- Quiet state
-- ============================================================================

function quiet() : boolean;
begin
  if queued > 0 | parked | fill_in < FILL_ENTRIES | up_queued > 0 then
    return false;
  end;
  if read_stage.busy | merge_stage.busy | write_stage.busy then
    return false;
  end;
  for e : entry_id do
    if tracker.entries[e].busy | fills[e].busy then
      return false;
    end;
  end;
  for t : token_id do
    if tokens[t].busy then
      return false;
    end;
  end;
  return true;
end;

-- Flips a bit so that a finished run is not taken for a stutter deadlock.
rule "finished"
  issued = REQUEST_LIMIT & quiet()
==>
begin
  rest := !rest;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "one way per line"
  forall v : way_id do
    forall w : way_id do
      (v != w & tracker.ways[v].busy & tracker.ways[w].busy)
      -> tracker.ways[v].line != tracker.ways[w].line
    end
  end;

invariant "fill entry owned by one waiting line"
  forall e : entry_id do
    tracker.entries[e].busy ->
      (tracker.ways[tracker.entries[e].way].busy
       & tracker.ways[tracker.entries[e].way].filling
       & tracker.ways[tracker.entries[e].way].entry = e
       & tracker.ways[tracker.entries[e].way].line = tracker.entries[e].line)
  end;

invariant "waiting line owns its fill entry"
  forall w : way_id do
    (tracker.ways[w].busy & tracker.ways[w].filling) ->
      (tracker.entries[tracker.ways[w].entry].busy
       & tracker.entries[tracker.ways[w].entry].way = w)
  end;

invariant "held token has a line to wait for"
  forall t : token_id do
    (tokens[t].busy & tokens[t].held) ->
      exists w : way_id do
        tracker.ways[w].busy & tracker.ways[w].line = tokens[t].line
      end
  end;
