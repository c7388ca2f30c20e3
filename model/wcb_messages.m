-- ============================================================================
-- wcb_messages.m
-- Messages between spine, banks and controller
-- ============================================================================

-- ============================================================================
-- Sizes
-- ============================================================================

-- Bank 0 is the outer bank and bank 1 the inner bank of one side. Lines 1 and
-- 2 share the single set of bank 0, line 3 belongs to bank 1.
const
  BANK_COUNT        : 2;
  OUTER             : 0;
  INNER             : 1;
  LINE_COUNT        : 3;
  WAY_COUNT         : 2;
  REQUEST_LIMIT     : 4;
  TOKEN_COUNT       : 1;
  FILL_ENTRIES      : 1;
  RQ_DEPTH          : 1;
  UP_CREDITS        : 2;
  UP_QUEUE_DEPTH    : 1;
  SIDE_QUEUE_DEPTH  : 4;

-- ============================================================================
-- Types
-- ============================================================================

type
  bank_id       : 0..BANK_COUNT-1;
  line_id       : 1..LINE_COUNT;
  way_id        : 0..WAY_COUNT-1;
  token_id      : 0..TOKEN_COUNT-1;
  entry_id      : 0..FILL_ENTRIES-1;
  serial        : 0..REQUEST_LIMIT;
  group_id      : 0..1;
  rq_count      : 0..RQ_DEPTH;
  rq_index      : 0..RQ_DEPTH-1;
  up_count      : 0..UP_QUEUE_DEPTH;
  up_index      : 0..UP_QUEUE_DEPTH-1;
  relay_count   : 0..UP_CREDITS;
  relay_index   : 0..UP_CREDITS-1;
  side_count    : 0..SIDE_QUEUE_DEPTH;
  side_index    : 0..SIDE_QUEUE_DEPTH-1;

  -- one version per half line stands for the nibbles of that half
  group_mask    : array [group_id] of boolean;
  group_data    : array [group_id] of serial;

  operation     : enum { STORE, LOAD, ATOMIC, FLUSH };
  up_operation  : enum { LINE_WRITE, FILL_READ, RELEASE };

  request : record
    op      : operation;
    line    : line_id;
    mask    : group_mask;
    number  : serial;
    token   : token_id;
  end;

  up_message : record
    origin  : bank_id;
    op      : up_operation;
    line    : line_id;
    data    : group_data;
    newest  : serial;
    entry   : entry_id;
    token   : token_id;
  end;

  way_state : record
    busy    : boolean;
    line    : line_id;
    valid   : group_mask;
    data    : group_data;
    newest  : serial;
    filling : boolean;
    entry   : entry_id;
  end;

  fill_entry : record
    busy    : boolean;
    line    : line_id;
    way     : way_id;
  end;

  bank_state : record
    queue       : array [rq_index] of request;
    queued      : rq_count;
    parked      : boolean;
    park        : request;
    ways        : array [way_id] of way_state;
    oldest      : way_id;
    entries     : array [entry_id] of fill_entry;
    held        : array [token_id] of boolean;
    held_line   : array [token_id] of line_id;
    up_queue    : array [up_index] of up_message;
    up_queued   : up_count;
    up_credit   : relay_count;
  end;

  hold_entry : record
    busy    : boolean;
    op      : operation;
    line    : line_id;
    number  : serial;
    sent    : boolean;
  end;

  fill_response : record
    busy    : boolean;
    line    : line_id;
    data    : group_data;
  end;

  write_record : record
    writes  : boolean;
    line    : line_id;
    mask    : group_mask;
  end;

-- ============================================================================
-- State
-- ============================================================================

var
  issued        : serial;
  history       : array [1..REQUEST_LIMIT] of write_record;

  steer         : array [bank_id] of request;
  steer_full    : array [bank_id] of boolean;
  rq_credit     : array [bank_id] of rq_count;
  hold          : array [token_id] of hold_entry;

  banks         : array [bank_id] of bank_state;
  relay         : array [relay_index] of up_message;
  relayed       : relay_count;
  side_queue    : array [side_index] of up_message;
  side_queued   : side_count;

  memory        : array [line_id] of group_data;
  fills         : array [bank_id] of array [entry_id] of fill_response;

-- ============================================================================
-- Reference data
-- ============================================================================

function line_bank(line : line_id) : bank_id;
begin
  if line = 3 then
    return INNER;
  end;
  return OUTER;
end;

-- Data a line must hold once every write up to and including number is in it.
function expected(line : line_id; number : serial) : group_data;
var result : group_data;
begin
  for g : group_id do
    result[g] := 0;
  end;
  for k := 1 to REQUEST_LIMIT do
    if k <= number & history[k].writes then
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

-- ============================================================================
-- Bank helpers
-- ============================================================================

function find_way(b : bank_id; line : line_id) : 0..WAY_COUNT;
begin
  for w : way_id do
    if banks[b].ways[w].busy then
      if banks[b].ways[w].line = line then
        return w;
      end;
    end;
  end;
  return WAY_COUNT;
end;

function free_way(b : bank_id) : 0..WAY_COUNT;
begin
  for w : way_id do
    if !banks[b].ways[w].busy then
      return w;
    end;
  end;
  return WAY_COUNT;
end;

function free_entry(b : bank_id) : 0..FILL_ENTRIES;
begin
  for e : entry_id do
    if !banks[b].entries[e].busy then
      return e;
    end;
  end;
  return FILL_ENTRIES;
end;

function line_closed(b : bank_id; line : line_id) : boolean;
begin
  for t : token_id do
    if banks[b].held[t] then
      if banks[b].held_line[t] = line then
        return true;
      end;
    end;
  end;
  return false;
end;

function is_full(mask : group_mask) : boolean;
begin
  return mask[0] & mask[1];
end;

function set_has_fill(b : bank_id) : boolean;
begin
  for w : way_id do
    if banks[b].ways[w].busy then
      if banks[b].ways[w].filling then
        return true;
      end;
    end;
  end;
  return false;
end;

procedure touch(b : bank_id; w : way_id);
begin
  if banks[b].oldest = w then
    banks[b].oldest := (w + 1) % WAY_COUNT;
  end;
end;

procedure push_up(b : bank_id; message : up_message);
begin
  assert banks[b].up_queued < UP_QUEUE_DEPTH "bank up queue overflow";
  banks[b].up_queue[banks[b].up_queued] := message;
  banks[b].up_queued := banks[b].up_queued + 1;
end;

function up_room(b : bank_id) : boolean;
begin
  return banks[b].up_queued < UP_QUEUE_DEPTH;
end;

procedure pop_up(b : bank_id);
begin
  for i : up_index do
    if i > 0 then
      banks[b].up_queue[i-1] := banks[b].up_queue[i];
    end;
  end;
  undefine banks[b].up_queue[UP_QUEUE_DEPTH-1];
  banks[b].up_queued := banks[b].up_queued - 1;
end;

procedure pop_request(b : bank_id);
begin
  for i : rq_index do
    if i > 0 then
      banks[b].queue[i-1] := banks[b].queue[i];
    end;
  end;
  undefine banks[b].queue[RQ_DEPTH-1];
  banks[b].queued := banks[b].queued - 1;
  rq_credit[b] := rq_credit[b] + 1;
end;

procedure merge_store(b : bank_id; w : way_id; r : request);
begin
  for g : group_id do
    if r.mask[g] then
      banks[b].ways[w].valid[g] := true;
      banks[b].ways[w].data[g] := r.number;
    end;
  end;
  banks[b].ways[w].newest := r.number;
  touch(b, w);
end;

procedure allocate(b : bank_id; w : way_id; r : request);
begin
  banks[b].ways[w].busy := true;
  banks[b].ways[w].line := r.line;
  banks[b].ways[w].filling := false;
  banks[b].ways[w].newest := r.number;
  for g : group_id do
    banks[b].ways[w].valid[g] := r.mask[g];
    if r.mask[g] then
      banks[b].ways[w].data[g] := r.number;
    else
      undefine banks[b].ways[w].data[g];
    end;
  end;
  touch(b, w);
end;

-- ============================================================================
-- Store lookup
-- ============================================================================

-- A store to a closed line, or to a set without a free way, is not taken.
function store_can_go(b : bank_id; r : request) : boolean;
begin
  if line_closed(b, r.line) then
    return false;
  end;
  return find_way(b, r.line) < WAY_COUNT | free_way(b) < WAY_COUNT;
end;

procedure take_store(b : bank_id; r : request);
var w : 0..WAY_COUNT;
begin
  w := find_way(b, r.line);
  if w < WAY_COUNT then
    merge_store(b, w, r);
  else
    allocate(b, free_way(b), r);
  end;
end;

-- A request to the line of the parked store waits behind it, so that it can
-- neither overtake the store nor be released without it.
function blocked_by_park(b : bank_id; r : request) : boolean;
begin
  if banks[b].parked then
    return banks[b].park.line = r.line;
  end;
  return false;
end;

-- ============================================================================
-- Start state
-- ============================================================================

startstate "reset"
begin
  issued := 0;
  undefine history;
  for k := 1 to REQUEST_LIMIT do
    history[k].writes := false;
  end;

  undefine steer;
  for b : bank_id do
    steer_full[b] := false;
    rq_credit[b] := RQ_DEPTH;
  end;
  undefine hold;
  for t : token_id do
    hold[t].busy := false;
  end;

  undefine banks;
  for b : bank_id do
    banks[b].queued := 0;
    banks[b].parked := false;
    banks[b].oldest := 0;
    banks[b].up_queued := 0;
    banks[b].up_credit := UP_CREDITS;
    for w : way_id do
      banks[b].ways[w].busy := false;
    end;
    for e : entry_id do
      banks[b].entries[e].busy := false;
    end;
    for t : token_id do
      banks[b].held[t] := false;
    end;
  end;

  undefine relay;
  relayed := 0;
  undefine side_queue;
  side_queued := 0;

  for l : line_id do
    for g : group_id do
      memory[l][g] := 0;
    end;
  end;
  undefine fills;
  for b : bank_id do
    for e : entry_id do
      fills[b][e].busy := false;
    end;
  end;
end;

-- ============================================================================
-- L2 port and steer
-- ============================================================================

ruleset l : line_id; low : boolean; high : boolean do
  rule "l2 store"
    issued < REQUEST_LIMIT & (low | high) & !steer_full[line_bank(l)]
  ==>
  var b : bank_id;
  begin
    b := line_bank(l);
    issued := issued + 1;
    history[issued].writes := true;
    history[issued].line := l;
    history[issued].mask[0] := low;
    history[issued].mask[1] := high;
    steer[b].op := STORE;
    steer[b].line := l;
    steer[b].mask[0] := low;
    steer[b].mask[1] := high;
    steer[b].number := issued;
    undefine steer[b].token;
    steer_full[b] := true;
  end;
end;

-- Atomics write the low half at the controller, so later fills of the line
-- must return the atomic's result.
ruleset l : line_id; op : operation; t : token_id do
  rule "l2 load, atomic or flush"
    issued < REQUEST_LIMIT & op != STORE & !hold[t].busy & !steer_full[line_bank(l)]
  ==>
  var b : bank_id;
  begin
    b := line_bank(l);
    issued := issued + 1;
    if op = ATOMIC then
      history[issued].writes := true;
      history[issued].line := l;
      history[issued].mask[0] := true;
      history[issued].mask[1] := false;
    end;
    hold[t].busy := true;
    hold[t].op := op;
    hold[t].line := l;
    hold[t].number := issued;
    hold[t].sent := false;
    steer[b].op := op;
    steer[b].line := l;
    undefine steer[b].mask;
    steer[b].number := issued;
    steer[b].token := t;
    steer_full[b] := true;
  end;
end;

ruleset b : bank_id do
  rule "steer to bank"
    steer_full[b] & rq_credit[b] > 0
  ==>
  begin
    assert banks[b].queued < RQ_DEPTH "request without queue entry";
    rq_credit[b] := rq_credit[b] - 1;
    banks[b].queue[banks[b].queued] := steer[b];
    banks[b].queued := banks[b].queued + 1;
    undefine steer[b];
    steer_full[b] := false;
  end;
end;

-- ============================================================================
-- Bank request handling
-- ============================================================================

ruleset b : bank_id do
  rule "bank store"
    banks[b].queued > 0 & banks[b].queue[0].op = STORE
    & !blocked_by_park(b, banks[b].queue[0])
    & (store_can_go(b, banks[b].queue[0]) | !banks[b].parked)
  ==>
  var r : request;
  begin
    r := banks[b].queue[0];
    if store_can_go(b, r) then
      take_store(b, r);
    else
      banks[b].park := r;
      banks[b].parked := true;
    end;
    pop_request(b);
  end;

  rule "bank parked store"
    banks[b].parked & store_can_go(b, banks[b].park)
  ==>
  begin
    take_store(b, banks[b].park);
    undefine banks[b].park;
    banks[b].parked := false;
  end;

  -- The token is held against its line. It is released once no way holds
  -- the line, which is at once when the line has no pending store.
  rule "bank load, atomic or flush"
    banks[b].queued > 0 & banks[b].queue[0].op != STORE
    & !blocked_by_park(b, banks[b].queue[0])
  ==>
  var r : request;
  begin
    r := banks[b].queue[0];
    assert !banks[b].held[r.token] "token already held";
    banks[b].held[r.token] := true;
    banks[b].held_line[r.token] := r.line;
    pop_request(b);
  end;
end;

-- ============================================================================
-- Bank eviction
-- ============================================================================

ruleset b : bank_id; w : way_id do
  rule "bank line write"
    banks[b].ways[w].busy & !banks[b].ways[w].filling
    & is_full(banks[b].ways[w].valid) & up_room(b)
  ==>
  var message : up_message;
  begin
    undefine message;
    message.origin := b;
    message.op := LINE_WRITE;
    message.line := banks[b].ways[w].line;
    message.data := banks[b].ways[w].data;
    message.newest := banks[b].ways[w].newest;
    push_up(b, message);
    undefine banks[b].ways[w];
    banks[b].ways[w].busy := false;
  end;

  -- A closed partial line starts its own fill. Otherwise a set without a free
  -- way and without a fill outstanding starts the fill of its oldest partial
  -- line, so a parked store always finds a way in the end.
  rule "bank fill read"
    banks[b].ways[w].busy & !banks[b].ways[w].filling
    & !is_full(banks[b].ways[w].valid)
    & free_entry(b) < FILL_ENTRIES & up_room(b)
    & (line_closed(b, banks[b].ways[w].line)
       | (free_way(b) = WAY_COUNT & !set_has_fill(b)
          & (banks[b].oldest = w
             | is_full(banks[b].ways[banks[b].oldest].valid))))
  ==>
  var message : up_message;
  var e : entry_id;
  begin
    e := free_entry(b);
    banks[b].entries[e].busy := true;
    banks[b].entries[e].line := banks[b].ways[w].line;
    banks[b].entries[e].way := w;
    banks[b].ways[w].filling := true;
    banks[b].ways[w].entry := e;
    undefine message;
    message.origin := b;
    message.op := FILL_READ;
    message.line := banks[b].ways[w].line;
    message.entry := e;
    push_up(b, message);
  end;
end;

ruleset b : bank_id; t : token_id do
  rule "bank release"
    banks[b].held[t] & find_way(b, banks[b].held_line[t]) = WAY_COUNT & up_room(b)
  ==>
  var message : up_message;
  begin
    undefine message;
    message.origin := b;
    message.op := RELEASE;
    message.line := banks[b].held_line[t];
    message.token := t;
    push_up(b, message);
    banks[b].held[t] := false;
    undefine banks[b].held_line[t];
  end;
end;

-- ============================================================================
-- Fill return
-- ============================================================================

-- The fill is taken in any state of the bank. It merges only the nibbles that
-- no store has written.
ruleset b : bank_id; e : entry_id do
  rule "bank fill"
    fills[b][e].busy
  ==>
  var w : way_id;
  begin
    if !banks[b].entries[e].busy then
      error "fill for a free fill entry";
    end;
    if banks[b].entries[e].line != fills[b][e].line then
      error "fill for another line";
    end;
    w := banks[b].entries[e].way;
    if !banks[b].ways[w].busy then
      error "fill for a free way";
    end;
    if banks[b].ways[w].line != fills[b][e].line | !banks[b].ways[w].filling then
      error "fill entry points at another line";
    end;
    for g : group_id do
      if !banks[b].ways[w].valid[g] then
        banks[b].ways[w].data[g] := fills[b][e].data[g];
        banks[b].ways[w].valid[g] := true;
      end;
    end;
    banks[b].ways[w].filling := false;
    undefine banks[b].ways[w].entry;
    undefine banks[b].entries[e];
    banks[b].entries[e].busy := false;
    undefine fills[b][e];
    fills[b][e].busy := false;
  end;
end;

-- ============================================================================
-- Up path
-- ============================================================================

rule "outer bank to relay"
  banks[OUTER].up_queued > 0 & banks[OUTER].up_credit > 0
==>
begin
  assert relayed < UP_CREDITS "relay overflow";
  relay[relayed] := banks[OUTER].up_queue[0];
  relayed := relayed + 1;
  banks[OUTER].up_credit := banks[OUTER].up_credit - 1;
  pop_up(OUTER);
end;

rule "inner bank own message"
  banks[INNER].up_queued > 0 & banks[INNER].up_credit > 0
==>
begin
  assert side_queued < SIDE_QUEUE_DEPTH "side queue overflow";
  side_queue[side_queued] := banks[INNER].up_queue[0];
  side_queued := side_queued + 1;
  banks[INNER].up_credit := banks[INNER].up_credit - 1;
  pop_up(INNER);
end;

rule "inner bank relayed message"
  relayed > 0
==>
begin
  assert side_queued < SIDE_QUEUE_DEPTH "side queue overflow";
  side_queue[side_queued] := relay[0];
  side_queued := side_queued + 1;
  for i : relay_index do
    if i > 0 then
      relay[i-1] := relay[i];
    end;
  end;
  undefine relay[UP_CREDITS-1];
  relayed := relayed - 1;
end;

-- ============================================================================
-- Controller arbiter
-- ============================================================================

-- The head of the side queue is handled completely before the next message,
-- and a controller read takes its data in arrival order, as the controller
-- completes requests to one line in order.
rule "arbiter"
  side_queued > 0
==>
var message : up_message;
var want : group_data;
begin
  message := side_queue[0];
  for i : side_index do
    if i > 0 then
      side_queue[i-1] := side_queue[i];
    end;
  end;
  undefine side_queue[SIDE_QUEUE_DEPTH-1];
  side_queued := side_queued - 1;
  banks[message.origin].up_credit := banks[message.origin].up_credit + 1;

  switch message.op
  case LINE_WRITE:
    want := expected(message.line, message.newest);
    if message.data != want then
      error "line write misses an older store or has stale data";
    end;
    for g : group_id do
      if message.data[g] < memory[message.line][g] then
        error "line write older than memory";
      end;
    end;
    memory[message.line] := message.data;

  case FILL_READ:
    if fills[message.origin][message.entry].busy then
      error "second fill read on one fill entry";
    end;
    fills[message.origin][message.entry].busy := true;
    fills[message.origin][message.entry].line := message.line;
    fills[message.origin][message.entry].data := memory[message.line];

  case RELEASE:
    if !hold[message.token].busy | hold[message.token].sent then
      error "release of a free token";
    end;
    if hold[message.token].line != message.line then
      error "release for another line";
    end;
    want := expected(message.line, hold[message.token].number - 1);
    if memory[message.line] != want then
      error "load, atomic or flush sees younger or misses older data";
    end;
    if hold[message.token].op = ATOMIC then
      memory[message.line][0] := hold[message.token].number;
    end;
    if hold[message.token].op = FLUSH then
      undefine hold[message.token];
      hold[message.token].busy := false;
    else
      hold[message.token].sent := true;
    end;
  endswitch;
end;

ruleset t : token_id do
  rule "controller load or atomic response"
    hold[t].busy & hold[t].sent
  ==>
  begin
    undefine hold[t];
    hold[t].busy := false;
  end;
end;

-- ============================================================================
-- Quiet state
-- ============================================================================

function quiet() : boolean;
begin
  for b : bank_id do
    if steer_full[b] | banks[b].queued > 0 | banks[b].parked | banks[b].up_queued > 0 then
      return false;
    end;
    for e : entry_id do
      if banks[b].entries[e].busy | fills[b][e].busy then
        return false;
      end;
    end;
    for w : way_id do
      if banks[b].ways[w].busy then
        if is_full(banks[b].ways[w].valid) then
          return false;
        end;
      end;
    end;
  end;
  for t : token_id do
    if hold[t].busy then
      return false;
    end;
  end;
  return relayed = 0 & side_queued = 0;
end;

rule "idle"
  issued = REQUEST_LIMIT & quiet()
==>
begin
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "one way per line"
  forall b : bank_id do
    forall v : way_id do
      forall w : way_id do
        (v != w & banks[b].ways[v].busy & banks[b].ways[w].busy)
        -> banks[b].ways[v].line != banks[b].ways[w].line
      end
    end
  end;

invariant "line in its own bank"
  forall b : bank_id do
    forall w : way_id do
      banks[b].ways[w].busy -> line_bank(banks[b].ways[w].line) = b
    end
  end;

invariant "fill entry owned by one waiting line"
  forall b : bank_id do
    forall e : entry_id do
      banks[b].entries[e].busy ->
        (banks[b].ways[banks[b].entries[e].way].busy
         & banks[b].ways[banks[b].entries[e].way].line = banks[b].entries[e].line
         & banks[b].ways[banks[b].entries[e].way].filling
         & banks[b].ways[banks[b].entries[e].way].entry = e)
    end
  end;

invariant "waiting line owns its fill entry"
  forall b : bank_id do
    forall w : way_id do
      (banks[b].ways[w].busy & banks[b].ways[w].filling) ->
        (banks[b].entries[banks[b].ways[w].entry].busy
         & banks[b].entries[banks[b].ways[w].entry].way = w)
    end
  end;

invariant "credits conserved"
  forall b : bank_id do
    rq_credit[b] + banks[b].queued = RQ_DEPTH
  end;
