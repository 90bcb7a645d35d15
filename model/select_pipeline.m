const
  ENTRIES: 3;
  BANKS: 2;
  ROWS: 2;
  BURSTS: 2;

  -- least spacing, in cycles, between two commands to one bank
  T_RCD: 2;                 -- ACT to column
  T_RAS: 3;                 -- ACT to PRE
  T_RP: 2;                  -- PRE to ACT
  T_CCD: 2;                 -- column to column
  T_RTP: 2;                 -- column to PRE
  T_MAX: 3;

  -- Switches of the design's rules. Every one is true in the design.
  PRED_SKIP_DONE: true;     -- the predecessor search skips entries whose last burst was granted
  PRED_SKIP_GRANT: true;    -- and the entry whose last burst is granted in this cycle
  BYPASS_HEAD_ONLY: true;   -- only an entry without a predecessor bypasses into a candidate
  FREE_AFTER_READ: true;    -- an entry is freed one cycle after its last payload read, not at its grant

type
  entry_t: scalarset(ENTRIES);
  bank_t: 0..BANKS-1;
  row_t: scalarset(ROWS);
  rank_t: 0..ENTRIES-1;
  left_t: 0..BURSTS;
  burst_t: 1..BURSTS;
  since_t: 0..T_MAX;

  pointer_r: record
    some: boolean;
    at: entry_t;
  end;

  entry_r: record
    valid: boolean;
    bank: bank_t;
    row: row_t;
    write: boolean;
    left: left_t;           -- bursts not yet granted, 0 once the last is granted
    pred: pointer_r;        -- youngest older entry of the same row
    hit: boolean;
    rank: rank_t;           -- queue order, 0 oldest
  end;

  candidate_r: record
    hit: pointer_r;
    miss: pointer_r;
  end;

  command_t: enum { NOP, ACT, PRE, COL };

  tracker_r: record
    open: boolean;
    row: row_t;
    last: command_t;        -- last command to the bank, NOP if none yet
    since: since_t;         -- cycles since that command, saturating
  end;

  grant_r: record
    valid: boolean;
    at: entry_t;
    last: boolean;
  end;

  event_t: enum { NONE, OPENED, CLOSED };

  broadcast_r: record
    event: event_t;
    bank: bank_t;
    row: row_t;
  end;

  incoming_r: record
    valid: boolean;
    bank: bank_t;
    row: row_t;
    write: boolean;
    bursts: burst_t;
  end;

var
  entry: array [entry_t] of entry_r;
  candidate: array [bank_t] of candidate_r;   -- picked one cycle ahead
  tracker: array [bank_t] of tracker_r;       -- equals the DRAM's bank state
  grant: grant_r;                             -- column granted, payload read next edge
  payload: grant_r;                           -- payload read, entry freed next edge if last
  broadcast: broadcast_r;                     -- row-hit update, applied one cycle late
  incoming: incoming_r;                       -- arbiter winner, written at the next edge

-- HELPERS

function valid_count(): 0..ENTRIES;
var n: 0..ENTRIES;
begin
  n := 0;
  for e: entry_t do
    if entry[e].valid then n := n + 1; endif;
  endfor;
  return n;
end;

function names(p: pointer_r; e: entry_t): boolean;
begin
  return p.some & p.at = e;
end;

function column_ready(b: bank_t): boolean;
begin
  return tracker[b].open
         & ((tracker[b].last = ACT & tracker[b].since >= T_RCD)
            | (tracker[b].last = COL & tracker[b].since >= T_CCD));
end;

function activate_ready(b: bank_t): boolean;
begin
  return !tracker[b].open
         & (tracker[b].last = NOP | (tracker[b].last = PRE & tracker[b].since >= T_RP));
end;

function precharge_ready(b: bank_t): boolean;
begin
  return tracker[b].open
         & ((tracker[b].last = ACT & tracker[b].since >= T_RAS)
            | (tracker[b].last = COL & tracker[b].since >= T_RTP));
end;

-- the grant that the select can make from candidate register c of bank b
function legal(b: bank_t; c: command_t): boolean;
begin
  switch c
  case COL:
    return candidate[b].hit.some & column_ready(b);
  case ACT:
    return candidate[b].miss.some & activate_ready(b);
  case PRE:
    -- a miss waits while its bank has a hit candidate
    return candidate[b].miss.some & !candidate[b].hit.some & precharge_ready(b);
  else
    return false;
  endswitch;
end;

function any_legal(): boolean;
begin
  for b: bank_t do
    if legal(b, COL) | legal(b, ACT) | legal(b, PRE) then return true; endif;
  endfor;
  return false;
end;

-- oldest entry of bank b that heads its chain and has the wanted hit bit
function pick(b: bank_t; want_hit: boolean): pointer_r;
var p: pointer_r; best: rank_t;
begin
  p.some := false;
  undefine p.at;
  best := ENTRIES - 1;
  for e: entry_t do
    if entry[e].valid & entry[e].left > 0 & entry[e].bank = b & !entry[e].pred.some
       & entry[e].hit = want_hit & (!p.some | entry[e].rank < best) then
      p.some := true;
      p.at := e;
      best := entry[e].rank;
    endif;
  endfor;
  return p;
end;

function referenced(e: entry_t): boolean;
begin
  for f: entry_t do
    if entry[f].valid & names(entry[f].pred, e) then return true; endif;
  endfor;
  for b: bank_t do
    if names(candidate[b].hit, e) | names(candidate[b].miss, e) then return true; endif;
  endfor;
  return (grant.valid & grant.at = e) | (payload.valid & payload.at = e);
end;

procedure clear_pointer(var p: pointer_r);
begin
  p.some := false;
  undefine p.at;
end;

procedure free_entry(e: entry_t);
var freed: rank_t;
begin
  freed := entry[e].rank;
  undefine entry[e];
  entry[e].valid := false;
  for f: entry_t do
    if entry[f].valid & entry[f].rank > freed then entry[f].rank := entry[f].rank - 1; endif;
  endfor;
end;

-- EDGE

-- One clk edge. The grant c (NOP for none) to bank b comes from the candidate
-- registers, the candidates are picked again from the entries as they were
-- before the edge, and a waiting request is written into the free entry slot.
procedure edge(b: bank_t; c: command_t; slot: entry_t);
var
  next: array [bank_t] of candidate_r;
  target: entry_t;
  finished: boolean;              -- this grant is the last burst of target
  write_hit: boolean;
  write_pred: pointer_r;
  best: rank_t;
  old_broadcast: broadcast_r;
begin
  -- REGISTERED VALUES USED AT THIS EDGE
  finished := false;
  if c = COL then
    target := candidate[b].hit.at;
    finished := entry[target].left = 1;
  elsif c = ACT | c = PRE then
    target := candidate[b].miss.at;
  endif;

  for k: bank_t do
    next[k].hit := pick(k, true);
    next[k].miss := pick(k, false);
  endfor;

  if incoming.valid then
    assert !entry[slot].valid "request written into a valid entry";
    assert !referenced(slot) "entry reused while referenced or in flight";
    write_hit := tracker[incoming.bank].open & tracker[incoming.bank].row = incoming.row;
    clear_pointer(write_pred);
    best := 0;
    for e: entry_t do
      if entry[e].valid & entry[e].bank = incoming.bank & entry[e].row = incoming.row
         & !(PRED_SKIP_DONE & entry[e].left = 0)
         & !(PRED_SKIP_GRANT & finished & e = target)
         & (!write_pred.some | entry[e].rank > best) then
        write_pred.some := true;
        write_pred.at := e;
        best := entry[e].rank;
      endif;
    endfor;
  endif;

  old_broadcast := broadcast;

  -- FREE ONE CYCLE AFTER THE LAST PAYLOAD READ
  if FREE_AFTER_READ & payload.valid & payload.last then
    free_entry(payload.at);
  endif;

  -- PAYLOAD READ FROM THE GRANT REGISTER
  if grant.valid then
    assert entry[grant.at].valid "payload read of a free entry";
    payload := grant;
  else
    undefine payload;
    payload.valid := false;
  endif;

  -- ROW-HIT UPDATE FROM THE PREVIOUS GRANT
  if old_broadcast.event != NONE then
    for e: entry_t do
      if entry[e].valid & entry[e].bank = old_broadcast.bank then
        entry[e].hit := old_broadcast.event = OPENED & entry[e].row = old_broadcast.row;
      endif;
    endfor;
  endif;
  undefine broadcast;
  broadcast.event := NONE;

  -- GRANT
  undefine grant;
  grant.valid := false;
  switch c
  case COL:
    assert entry[target].valid & entry[target].left > 0 "column for an entry with no burst left";
    assert tracker[b].open & tracker[b].row = entry[target].row "column to a row that is not open";
    for e: entry_t do
      if entry[e].valid & e != target & entry[e].bank = b & entry[e].row = entry[target].row
         & entry[e].rank < entry[target].rank & entry[e].left > 0 then
        assert !(entry[e].write & !entry[target].write) "read passes an older write to its row";
        assert !entry[target].write "write passes an older access to its row";
        assert false "same-row entries out of queue order";
      endif;
    endfor;
    entry[target].left := entry[target].left - 1;
    if finished then
      for e: entry_t do
        if entry[e].valid & names(entry[e].pred, target) then
          clear_pointer(entry[e].pred);
        endif;
      endfor;
    endif;
    grant.valid := true;
    grant.at := target;
    grant.last := finished;
    if !FREE_AFTER_READ & finished then free_entry(target); endif;
    tracker[b].last := COL;
    tracker[b].since := 0;
  case ACT:
    assert entry[target].valid & entry[target].left > 0 "ACT for an entry with no burst left";
    assert !tracker[b].open "ACT to an open bank";
    tracker[b].open := true;
    tracker[b].row := entry[target].row;
    tracker[b].last := ACT;
    tracker[b].since := 0;
    broadcast.event := OPENED;
    broadcast.bank := b;
    broadcast.row := entry[target].row;
  case PRE:
    assert entry[target].valid & entry[target].left > 0 "PRE for an entry with no burst left";
    assert tracker[b].open "PRE to a closed bank";
    tracker[b].open := false;
    undefine tracker[b].row;
    tracker[b].last := PRE;
    tracker[b].since := 0;
    broadcast.event := CLOSED;
    broadcast.bank := b;
  endswitch;

  -- REQUEST WRITTEN, WITH THE CANDIDATE BYPASS
  candidate := next;
  if incoming.valid then
    entry[slot].valid := true;
    entry[slot].bank := incoming.bank;
    entry[slot].row := incoming.row;
    entry[slot].write := incoming.write;
    entry[slot].left := incoming.bursts;
    entry[slot].pred := write_pred;
    entry[slot].hit := write_hit;
    entry[slot].rank := valid_count() - 1;
    if !(BYPASS_HEAD_ONLY & write_pred.some) then
      if write_hit then
        if !candidate[incoming.bank].hit.some then
          candidate[incoming.bank].hit.some := true;
          candidate[incoming.bank].hit.at := slot;
        endif;
      else
        if !candidate[incoming.bank].miss.some then
          candidate[incoming.bank].miss.some := true;
          candidate[incoming.bank].miss.at := slot;
        endif;
      endif;
    endif;
    undefine incoming;
    incoming.valid := false;
  endif;

  -- TIMERS
  for k: bank_t do
    if tracker[k].last != NOP & tracker[k].since < T_MAX then
      tracker[k].since := tracker[k].since + 1;
    endif;
  endfor;
end;

-- RULES

ruleset b: bank_t; c: command_t; slot: entry_t do
  rule "edge"
    (c = NOP | legal(b, c))
    & (incoming.valid -> !entry[slot].valid)
    & (c = NOP -> b = 0)
  ==>
  begin
    edge(b, c, slot);
  end;
endruleset;

ruleset b: bank_t; r: row_t; w: boolean; n: burst_t do
  rule "request arrives"
    !incoming.valid & valid_count() < ENTRIES
  ==>
  begin
    incoming.valid := true;
    incoming.bank := b;
    incoming.row := r;
    incoming.write := w;
    incoming.bursts := n;
  end;
endruleset;

startstate "reset"
begin
  for e: entry_t do
    undefine entry[e];
    entry[e].valid := false;
  endfor;
  for k: bank_t do
    clear_pointer(candidate[k].hit);
    clear_pointer(candidate[k].miss);
    tracker[k].open := false;
    undefine tracker[k].row;
    tracker[k].last := NOP;
    tracker[k].since := 0;
  endfor;
  undefine grant;
  grant.valid := false;
  undefine payload;
  payload.valid := false;
  undefine broadcast;
  broadcast.event := NONE;
  undefine incoming;
  incoming.valid := false;
end;

-- PROPERTIES

invariant "a waiting entry always has a chain head to follow"
  (!grant.valid & !payload.valid & !incoming.valid & broadcast.event = NONE)
  ->
  (forall e: entry_t do !(entry[e].valid & entry[e].left > 0) endforall
   | exists e: entry_t do entry[e].valid & entry[e].left > 0 & !entry[e].pred.some endexists);

liveness "the queue can always drain"
  forall e: entry_t do !entry[e].valid endforall & !incoming.valid;
