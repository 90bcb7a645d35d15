const
  BANKS: 3;                 -- banks 0 and 1 form pair 0, bank 2 is pair 1
  ROWS: 2;
  ENTRIES: 2;
  REF_LIMIT: 2;             -- postponement limit
  REF_BOUND: 12;            -- cycles a refresh may wait at its limit

  T_RCD: 2;                 -- also stands for tRAS
  T_RP: 2;
  T_WR: 1;                  -- also stands for tRTP
  T_RFC: 2;
  T_CCD: 1;
  T_SYNC: 1;
  T_IDLE: 2;
  T_RECOVER: 2;             -- recovery wait after release, 511 cycles in the design

  -- Switches of the select rules. Every one is true in the design.
  AP_BROADCAST: true;       -- auto-precharge is broadcast as a PRE
  REF_BLOCK: true;          -- refresh at its limit blocks ACT and column to its pair

type
  bank_t: 0..BANKS-1;
  pair_t: 0..1;
  row_t: scalarset(ROWS);
  slot_t: 0..ENTRIES-1;
  count_t: 0..ENTRIES;
  timer_t: 0..3;

  state_t: enum { IDLE, OPENING, OPEN, CLOSING, REFRESHING };

  bank_r: record
    state: state_t;
    row: row_t;             -- OPENING and OPEN only
    timer: timer_t;         -- tRCD, recovery before PRE, tRP or tRFCpb
  end;

  entry_r: record
    bank: bank_t;
    row: row_t;
    precharge: boolean;
    hit: boolean;
    promoted: boolean;      -- urgent or aged
  end;

  incoming_r: record
    valid: boolean;
    bank: bank_t;
    row: row_t;
    precharge: boolean;
  end;

  wck_t: enum { STOPPED, SYNCING, RUNNING };
  event_t: enum { NONE, OPENED, CLOSED, CLOSED_ALL };

  broadcast_r: record
    event: event_t;
    bank: bank_t;
    row: row_t;
  end;

var
  bank: array [bank_t] of bank_r;         -- DRAM state, mirrored by the tracker
  queue: array [slot_t] of entry_r;       -- queue order, oldest at 0
  count: count_t;
  incoming: incoming_r;                   -- written into the queue at the next edge
  broadcast: broadcast_r;                 -- row-hit update, applied one cycle late
  wck: wck_t;
  wck_timer: timer_t;
  ccd: 0..T_CCD;
  act2: boolean;                          -- the cycle after ACT-1
  debt: 0..REF_LIMIT+1;
  ref_pair: pair_t;
  ref_wait: 0..REF_BOUND;
  recovering: boolean;
  recover_timer: 0..T_RECOVER;

-- HELPERS

function pair_of(b: bank_t): pair_t;
begin
  if b < 2 then return 0; else return 1; endif;
end;

function max(a: timer_t; b: timer_t): timer_t;
begin
  if a > b then return a; else return b; endif;
end;

function urgent_refresh(): boolean;
begin
  return debt >= REF_LIMIT;
end;

function pair_blocked(b: bank_t): boolean;
begin
  return REF_BLOCK & urgent_refresh() & pair_of(b) = ref_pair;
end;

function pair_has_request(p: pair_t): boolean;
begin
  for s: slot_t do
    if s < count & pair_of(queue[s].bank) = p then return true; endif;
  endfor;
  return incoming.valid & pair_of(incoming.bank) = p;
end;

function bank_has_hit(b: bank_t): boolean;
begin
  for s: slot_t do
    if s < count & queue[s].bank = b & queue[s].hit then return true; endif;
  endfor;
  return false;
end;

function other_hit(me: slot_t): boolean;
begin
  for s: slot_t do
    if s < count & s != me & queue[s].bank = queue[me].bank & queue[s].hit then
      return true;
    endif;
  endfor;
  return false;
end;

-- oldest entry of its bank and row
function chain_head(me: slot_t): boolean;
begin
  for s: slot_t do
    if s < me & queue[s].bank = queue[me].bank & queue[s].row = queue[me].row then
      return false;
    endif;
  endfor;
  return true;
end;

function bank_open_ready(b: bank_t): boolean;
begin
  return bank[b].state = OPEN & bank[b].timer = 0;
end;

-- READINESS, AS THE SELECT SEES IT

function column_ok(s: slot_t): boolean;
begin
  return !recovering & s < count & queue[s].hit & chain_head(s)
         & bank[queue[s].bank].state = OPEN & wck = RUNNING & ccd = 0 & !act2
         & !pair_blocked(queue[s].bank);
end;

function activate_ok(s: slot_t): boolean;
begin
  return !recovering & s < count & !queue[s].hit
         & bank[queue[s].bank].state = IDLE & !act2
         & !pair_blocked(queue[s].bank);
end;

-- a miss waits while its open row still has a queued hit
function miss_precharge_ok(s: slot_t): boolean;
var b: bank_t;
begin
  if recovering | s >= count then return false; endif;
  b := queue[s].bank;
  return !queue[s].hit & bank_open_ready(b) & !act2
         & (queue[s].promoted | !bank_has_hit(b) | pair_blocked(b));
end;

function refresh_precharge_ok(b: bank_t): boolean;
begin
  return !recovering & debt >= 1 & pair_of(b) = ref_pair & bank_open_ready(b) & !act2
         & (urgent_refresh() | !pair_has_request(ref_pair));
end;

function idle_precharge_ok(b: bank_t): boolean;
begin
  return !recovering & count = 0 & !incoming.valid & bank_open_ready(b) & !act2;
end;

function pair_closed(p: pair_t): boolean;
begin
  for b: bank_t do
    if pair_of(b) = p & bank[b].state != IDLE then return false; endif;
  endfor;
  return true;
end;

function refresh_ok(): boolean;
begin
  return !recovering & debt >= 1 & pair_closed(ref_pair) & !act2
         & (urgent_refresh() | !pair_has_request(ref_pair));
end;

function column_pending(): boolean;
begin
  for s: slot_t do
    if s < count & queue[s].hit & chain_head(s) & !pair_blocked(queue[s].bank) then
      return true;
    endif;
  endfor;
  return false;
end;

function sync_ok(): boolean;
begin
  return !recovering & wck = STOPPED & !act2 & column_pending();
end;

function preab_ok(): boolean;
begin
  return recovering & recover_timer = 0;
end;

-- the refresh at its limit heads the key
function refresh_first(): boolean;
begin
  if !urgent_refresh() then return false; endif;
  if refresh_ok() then return true; endif;
  for b: bank_t do
    if refresh_precharge_ok(b) then return true; endif;
  endfor;
  return false;
end;

function any_ready(): boolean;
begin
  if refresh_ok() | sync_ok() | preab_ok() then return true; endif;
  for s: slot_t do
    if column_ok(s) | activate_ok(s) | miss_precharge_ok(s) then return true; endif;
  endfor;
  for b: bank_t do
    if refresh_precharge_ok(b) | idle_precharge_ok(b) then return true; endif;
  endfor;
  return false;
end;

-- nothing left that a timer will change
function quiet(): boolean;
begin
  for b: bank_t do
    if bank[b].timer != 0 | bank[b].state = OPENING | bank[b].state = CLOSING
       | bank[b].state = REFRESHING then
      return false;
    endif;
  endfor;
  return ccd = 0 & !act2 & wck != SYNCING & !incoming.valid
         & broadcast.event = NONE & !recovering;
end;

-- CYCLE

procedure drop_entry(s: slot_t);
begin
  for t: slot_t do
    if t >= s & t + 1 < count then queue[t] := queue[t + 1]; endif;
  endfor;
  undefine queue[count - 1];
  count := count - 1;
end;

procedure tick();
begin
  for b: bank_t do
    if bank[b].timer > 0 then bank[b].timer := bank[b].timer - 1; endif;
    if bank[b].timer = 0 then
      switch bank[b].state
      case OPENING:
        bank[b].state := OPEN;
      case CLOSING, REFRESHING:
        bank[b].state := IDLE;
        undefine bank[b].row;
      endswitch;
    endif;
  endfor;

  if ccd > 0 then ccd := ccd - 1; endif;

  switch wck
  case SYNCING:
    wck_timer := wck_timer - 1;
    if wck_timer = 0 then wck := RUNNING; wck_timer := T_IDLE; endif;
  case RUNNING:
    wck_timer := wck_timer - 1;
    if wck_timer = 0 then wck := STOPPED; undefine wck_timer; endif;
  endswitch;

  if recovering & recover_timer > 0 then recover_timer := recover_timer - 1; endif;

  if urgent_refresh() then
    assert ref_wait < REF_BOUND "refresh at its limit starved";
    ref_wait := ref_wait + 1;
  else
    ref_wait := 0;
  endif;
end;

-- hit bit of the request written at this edge, from the table before the grant
function incoming_hit(): boolean;
begin
  return incoming.valid & !recovering
         & (bank[incoming.bank].state = OPENING | bank[incoming.bank].state = OPEN)
         & bank[incoming.bank].row = incoming.row;
end;

-- One edge. The grant was chosen from the registered state, and the previous
-- grant's row-hit update reaches every entry now.
procedure edge(e: event_t; b: bank_t; hit: boolean);
begin
  if broadcast.event != NONE then
    for s: slot_t do
      if s < count then
        if broadcast.event = CLOSED_ALL then
          queue[s].hit := false;
        elsif queue[s].bank = broadcast.bank then
          queue[s].hit := broadcast.event = OPENED & queue[s].row = broadcast.row;
        endif;
      endif;
    endfor;
  endif;

  undefine broadcast;
  broadcast.event := e;
  if e = CLOSED | e = OPENED then broadcast.bank := b; endif;

  if incoming.valid then
    queue[count].bank := incoming.bank;
    queue[count].row := incoming.row;
    queue[count].precharge := incoming.precharge;
    queue[count].hit := hit;
    queue[count].promoted := false;
    count := count + 1;
    undefine incoming;
    incoming.valid := false;
  endif;

  tick();
end;

-- COMMANDS

-- Each command rule, and the no-command rule, is one clk edge. The
-- environment rules below fire between edges.

ruleset s: slot_t do
  rule "column"
    column_ok(s) & !refresh_first()
  ==>
  var b: bank_t; r: row_t; auto: boolean; hit: boolean;
  begin
    hit := incoming_hit();
    b := queue[s].bank;
    r := queue[s].row;
    assert bank[b].state = OPEN "column to a bank that is not open";
    assert bank[b].row = r "column to the wrong row";
    assert wck = RUNNING "column while WCK is stopped";
    assert !(urgent_refresh() & pair_of(b) = ref_pair) "column to a pair whose refresh is at its limit";
    ccd := T_CCD;
    wck_timer := T_IDLE;
    auto := queue[s].precharge & !other_hit(s);
    drop_entry(s);
    if auto then
      bank[b].state := CLOSING;
      bank[b].timer := T_WR + T_RP;
      if AP_BROADCAST then edge(CLOSED, b, hit); else edge(NONE, b, hit); endif;
    else
      bank[b].timer := T_WR;
      edge(NONE, b, hit);
    endif;
  end;

  rule "activate"
    activate_ok(s) & !refresh_first()
  ==>
  var b: bank_t; r: row_t; hit: boolean;
  begin
    hit := incoming_hit();
    b := queue[s].bank;
    r := queue[s].row;
    assert bank[b].state = IDLE "ACT to a bank that is not idle";
    assert !(urgent_refresh() & pair_of(b) = ref_pair) "ACT to a pair whose refresh is at its limit";
    bank[b].state := OPENING;
    bank[b].row := r;
    bank[b].timer := T_RCD;
    act2 := true;
    edge(OPENED, b, hit);
    broadcast.row := r;
  end;

  rule "precharge for a miss"
    miss_precharge_ok(s) & !refresh_first()
  ==>
  var b: bank_t; hit: boolean;
  begin
    hit := incoming_hit();
    b := queue[s].bank;
    assert bank[b].state = OPEN & bank[b].timer = 0 "PRE to a bank that cannot close";
    bank[b].state := CLOSING;
    bank[b].timer := T_RP;
    edge(CLOSED, b, hit);
  end;
endruleset;

ruleset b: bank_t do
  rule "precharge for refresh"
    refresh_precharge_ok(b)
  ==>
  var hit: boolean;
  begin
    hit := incoming_hit();
    assert bank[b].state = OPEN & bank[b].timer = 0 "PRE to a bank that cannot close";
    bank[b].state := CLOSING;
    bank[b].timer := T_RP;
    edge(CLOSED, b, hit);
  end;

  rule "idle precharge"
    idle_precharge_ok(b) & !refresh_first()
  ==>
  var hit: boolean;
  begin
    hit := incoming_hit();
    assert bank[b].state = OPEN & bank[b].timer = 0 "PRE to a bank that cannot close";
    bank[b].state := CLOSING;
    bank[b].timer := T_RP;
    edge(CLOSED, b, hit);
  end;
endruleset;

rule "refresh"
  refresh_ok()
==>
var hit: boolean;
begin
  hit := incoming_hit();
  for b: bank_t do
    if pair_of(b) = ref_pair then
      assert bank[b].state = IDLE "REFpb to a pair that is not idle";
      bank[b].state := REFRESHING;
      bank[b].timer := T_RFC;
    endif;
  endfor;
  debt := debt - 1;
  ref_pair := 1 - ref_pair;
  ref_wait := 0;
  edge(NONE, 0, hit);
end;

rule "wck sync"
  sync_ok() & !refresh_first()
==>
var hit: boolean;
begin
  hit := incoming_hit();
  assert wck = STOPPED "CAS sync while WCK runs";
  wck := SYNCING;
  wck_timer := T_SYNC;
  edge(NONE, 0, hit);
end;

rule "precharge all"
  preab_ok()
==>
var hit: boolean;
begin
  hit := incoming_hit();
  for b: bank_t do
    assert bank[b].state != OPENING & bank[b].state != REFRESHING
           & !(bank[b].state = OPEN & bank[b].timer != 0) "PREab to a bank that cannot close";
    if bank[b].state != IDLE then
      bank[b].state := CLOSING;
      bank[b].timer := max(bank[b].timer, T_RP);
    endif;
  endfor;
  recovering := false;
  undefine recover_timer;
  edge(CLOSED_ALL, 0, hit);
end;

rule "no command"
  !any_ready()
==>
var hit: boolean;
begin
  hit := incoming_hit();
  assert !(count > 0 & quiet()) "queued requests and nothing can be granted";
  act2 := false;
  edge(NONE, 0, hit);
end;

-- ENVIRONMENT

ruleset b: bank_t; r: row_t; p: boolean do
  rule "request arrives"
    !incoming.valid & count < ENTRIES
  ==>
  begin
    incoming.valid := true;
    incoming.bank := b;
    incoming.row := r;
    incoming.precharge := p;
  end;
endruleset;

ruleset s: slot_t do
  rule "entry becomes urgent or aged"
    s < count & !queue[s].promoted
  ==>
  begin
    queue[s].promoted := true;
  end;
endruleset;

rule "refresh interval"
  debt <= REF_LIMIT
==>
begin
  debt := debt + 1;
end;

-- The DRAM keeps its state and the tracker forgets it. Two grants may still
-- be in the output stages, and the DRAM here has already taken them, which
-- only makes the state after a reset more open than the design's.
rule "core reset"
  true
==>
begin
  undefine queue;
  count := 0;
  undefine incoming;
  incoming.valid := false;
  undefine broadcast;
  broadcast.event := NONE;
  wck := STOPPED;
  undefine wck_timer;
  ccd := 0;
  act2 := false;
  debt := REF_LIMIT;
  ref_wait := 0;
  recovering := true;
  recover_timer := T_RECOVER;
end;

startstate "power on"
begin
  for b: bank_t do
    bank[b].state := IDLE;
    undefine bank[b].row;
    bank[b].timer := 0;
  endfor;
  undefine queue;
  count := 0;
  undefine incoming;
  incoming.valid := false;
  undefine broadcast;
  broadcast.event := NONE;
  wck := STOPPED;
  undefine wck_timer;
  ccd := 0;
  act2 := false;
  debt := 0;
  ref_pair := 0;
  ref_wait := 0;
  recovering := false;
  undefine recover_timer;
end;

-- PROPERTIES

invariant "debt within the postponement limit plus one"
  debt <= REF_LIMIT + 1;

invariant "a hit bit names the open row once its update has landed"
  forall s: slot_t do
    (s < count & queue[s].hit & !recovering
     & !(broadcast.event != NONE & (broadcast.event = CLOSED_ALL | broadcast.bank = queue[s].bank)))
    ->
    ((bank[queue[s].bank].state = OPENING | bank[queue[s].bank].state = OPEN)
     & bank[queue[s].bank].row = queue[s].row)
  endforall;

liveness "the queue can always drain"
  count = 0 & !incoming.valid;
