const
  DEPTH: 2;
  WRITE_DEPTH: 2;
  BANKS: 1;
  WRITE_HIGH: 2;
  WRITE_LOW: 0;
  WAIT_LIMIT: 6;
  ALLOW_DFS: true;
  ALLOW_REFRESH: true;
  ALLOW_URGENT: true;
  CHECK_WAITS: false;
  CHECK_PROGRESS: true;
  QUIET_LIMIT: 16;
  DEBT_URGENT: 6;
  DEBT_CRITICAL: 7;
  DEBT_LIMIT: 8;
  DEBT_FULL: 15;
  SPACED_INTERVALS: false;
  SPACED_LEVEL: DEBT_CRITICAL;
  CRITICAL_LIMIT: 16;
  CHECK_DEBT: false;
  CHECK_OVERRUN: false;

  -- timing set, in slots
  TREFIPB: 438;
  TPBR2PBR: 81;
  TRAS: 38;
  TRP: 19;
  TWR: 44;
  TRTP: 9;
  TRRD: 5;
  TFAW: 18;
  TCSPD: 7;
  TXP: 7;

  -- slots of an interval in which the set's timers can hold a critical refresh, the timer
  -- terms of the specification's bound
  ROW_TIMER: (TRAS > TWR ? TRAS : TWR);
  COLUMN_TIMER: (TRTP > TCSPD + TXP + 1 ? TRTP : TCSPD + TXP + 1);
  LAST_COMMAND: (ROW_TIMER > COLUMN_TIMER ? ROW_TIMER : COLUMN_TIMER);
  PAIR_TIMERS: (TPBR2PBR > LAST_COMMAND + TRP + 2 ? TPBR2PBR : LAST_COMMAND + TRP + 2);
  ACTIVATE_WINDOW: (TRRD > TFAW - 3 * TRRD ? TRRD : TFAW - 3 * TRRD);
  TIMER_HOLD: PAIR_TIMERS + ACTIVATE_WINDOW;

  -- once the debt reaches SPACED_LEVEL, the next interval ends no sooner than INTERVAL edges
  -- in which the pair's timers allow commands, the measure of the refresh wait
  INTERVAL: (TREFIPB > TIMER_HOLD ? TREFIPB - TIMER_HOLD : 0);
  STREAM: false;
  STREAM_ROWS: false;
  STREAM_AHEAD: 2;

  -- each switch turns off one rule of the specification, to reproduce its counterexample
  LATE_QUALIFY: true;
  PICK_TO_NEW_ENTRY: true;
  URGENT_MARKS_ROW: true;
  HELD_MARKS_ROW: true;
  REFRESH_BLOCKS_PAIR: true;
  OVERDUE_PRE_BLOCKS_CAS: true;
  URGENT_ABOVE_ACT: true;
  CAS_GAP: true;
  EXACT_DEBT: true;
  CRITICAL_HOLDS: true;

  -- a miss counts toward pre_age only once its bank's open row has taken a CAS since its ACT-1
  AGE_AFTER_CAS: true;

  -- a rank to enter self-refresh pays its debt off first, at the priority of urgent refresh, and
  -- issues SRE only while it owes at most ENTRY_LIMIT
  ENTRY_PAYMENT: true;
  ENTRY_PAID: 0;
  ENTRY_LIMIT: 3;
  CHECK_ENTRY: true;

  -- the precharge age limit may also run out in a quiet run, which stands for a small pre_age
  QUIET_OVERDUE: false;

  -- release 1.2: the activate deadline, and ordinary refresh only with the ingress and queues empty
  ACTIVATE_DEADLINE: false;
  REFRESH_WHEN_EMPTY: false;
  OUTSIDE_FRESH: false;
  OUTSIDE_LIMIT: 3;

  -- every ready fresh entry holds urgent refresh and rank commands, past its window too
  RANK_FIRST: true;

  -- an ordinary refresh armed on the closed pair blocks its ACT-1 once the ingress is empty
  ARMED_REFRESH: false;

type
  Queue: 0..1;
  Slot: 0..DEPTH-1;
  EntryIndex: 0..2*DEPTH-1;
  Bank: 0..BANKS-1;
  Row: 0..1;
  WaitCount: 0..WAIT_LIMIT;
  CriticalCount: 0..CRITICAL_LIMIT;
  Expiry: 0..BANKS;
  Count: 0..DEPTH;
  QuietCount: 0..QUIET_LIMIT;
  Debt: 0..DEBT_FULL;
  IntervalCount: 0..INTERVAL;
  AheadCount: 0..STREAM_AHEAD;
  StreamOffer: 0..(STREAM ? 1 : 0);
  RowOffer: 0..(STREAM_ROWS ? (OUTSIDE_FRESH ? 3 : 2) : 0);

  Entry: record
    valid: boolean;
    bank: Bank;
    row: Row;
    row_hit: boolean;
    urgent: boolean;
    held: boolean;
    awaited: boolean;
    dep_valid: boolean;
    dep_slot: Slot;
    stream_ahead: AheadCount;
    fresh: boolean;
    behind: boolean;
  end;

  Request: record
    valid: boolean;
    write: boolean;
    bank: Bank;
    row: Row;
    urgent: boolean;
  end;

  Command: enum { NOP, ACT1, ACT2, CAS, PRE, PREAB, REF, SRE, SRX };

  -- outside marks a stream command to a bank outside the due pair, which has no entry
  Pick: record
    command: Command;
    outside: boolean;
    queue: Queue;
    slot: Slot;
    bank: Bank;
    row: Row;
  end;

  BankState: enum { IDLE, ACTIVATING, OPEN, REFRESHING };

  BankRecord: record
    state: BankState;
    row: Row;
  end;

  DfsState: enum { RUN, DRAIN, PARKED, RESUME };

  Event: enum { NO_EVENT, REFRESH_INTERVAL, PRE_OVERDUE, WRITE_AGE, DFS_REQUEST, DFS_DONE };

  RowCommand: enum { NO_ROW_COMMAND, OUTSIDE_ACT, OUTSIDE_PRE };

  -- an entry written to an idle bank, in the deadline's first, second, last or held register
  Tracked: record
    valid: boolean;
    outside: boolean;
    queue: Queue;
    slot: Slot;
  end;

  TrackIndex: 0..3;
  ArrivalAge: 0..4;

  -- fresh requests of the stream outside the pair whose ACT-1 is not yet picked
  OutsideCount: 0..((OUTSIDE_FRESH & RANK_FIRST) ? OUTSIDE_LIMIT : 0);

const
  READS: 0;
  WRITES: 1;

var
  staged: Request;
  queue: array [Queue] of array [Slot] of Entry;
  older: array [EntryIndex] of array [EntryIndex] of boolean;
  pick: Pick;
  late: Pick;
  quiet: boolean;
  quiet_steps: QuietCount;
  bank: array [Bank] of BankRecord;
  timer_done: array [Bank] of boolean;
  watermark_drain: boolean;
  draining: boolean;
  debt: Debt;
  owed: Debt;
  interval_held: boolean;
  overrun: boolean;
  critical: boolean;
  cas_hold: boolean;
  interval_edges: IntervalCount;
  pre_overdue: array [Bank] of boolean;
  served: array [Bank] of boolean;
  dfs: DfsState;
  entry_paid: boolean;
  urgent_wait: WaitCount;
  critical_wait: CriticalCount;
  overdue_wait: array [Bank] of WaitCount;
  tracked: array [TrackIndex] of Tracked;
  staged_outside: boolean;
  since_arrival: ArrivalAge;
  outside_fresh: OutsideCount;

  -- the deadline's holds for the pick being made, derived in each edge and undefined between
  activate_first: boolean;
  rank_first: boolean;
  deadline_cas_hold: boolean;
  first_queue: Queue;

function index(q: Queue; s: Slot): EntryIndex;
begin
  return q * DEPTH + s;
end;

function other(q: Queue): Queue;
begin
  if q = READS then
    return WRITES;
  end;
  return READS;
end;

-- the write queue may be shorter than the read queue

function slot_exists(q: Queue; s: Slot): boolean;
begin
  return q = READS | s < WRITE_DEPTH;
end;

procedure clear_entry(q: Queue; s: Slot);
var
  i: EntryIndex;
begin
  undefine queue[q][s];
  queue[q][s].valid := false;
  for i: EntryIndex do
    older[index(q, s)][i] := false;
    older[i][index(q, s)] := false;
  end;
end;

procedure clear_request(var r: Request);
begin
  undefine r;
  r.valid := false;
end;

procedure clear_pick(var p: Pick);
begin
  undefine p;
  p.command := NOP;
  p.outside := false;
end;

function refresh_due(): boolean;
begin
  return debt > 0;
end;

function refresh_urgent(): boolean;
begin
  return debt >= DEBT_URGENT;
end;

-- the entry is paid for at ENTRY_PAID owed and stays so up to ENTRY_LIMIT

function entry_ready(): boolean;
begin
  if !ENTRY_PAYMENT then
    return true;
  end;
  if entry_paid then
    return debt <= ENTRY_LIMIT;
  end;
  return debt <= ENTRY_PAID;
end;

function refresh_pressing(): boolean;
begin
  return refresh_urgent() | (dfs = DRAIN & refresh_due() & !entry_ready());
end;

-- bank state as the DFI will see it once the registered pick is out

function effective_state(b: Bank): BankState;
begin
  if LATE_QUALIFY & !pick.outside then
    if pick.command = ACT1 then
      if pick.bank = b then
        return ACTIVATING;
      end;
    elsif pick.command = ACT2 then
      if pick.bank = b then
        return OPEN;
      end;
    elsif pick.command = PRE then
      if pick.bank = b then
        return IDLE;
      end;
    elsif pick.command = PREAB then
      return IDLE;
    elsif pick.command = REF then
      return REFRESHING;
    end;
  end;
  return bank[b].state;
end;

function picked(q: Queue; s: Slot): boolean;
begin
  if pick.command = CAS & !pick.outside then
    if pick.queue = q & pick.slot = s then
      return true;
    end;
  end;
  return false;
end;

function better(q: Queue; s: Slot; bq: Queue; bs: Slot): boolean;
begin
  if queue[q][s].urgent & !queue[bq][bs].urgent then
    return true;
  end;
  if !queue[q][s].urgent & queue[bq][bs].urgent then
    return false;
  end;
  return older[index(q, s)][index(bq, bs)];
end;

function all_empty(): boolean;
begin
  if staged.valid then
    return false;
  end;
  for q: Queue do
    for s: Slot do
      if queue[q][s].valid then
        return false;
      end;
    end;
  end;
  return true;
end;

-- candidates

-- during a drain only writes and held reads may take a CAS, an ACT-1 or a PRE

function drain_eligible(q: Queue; s: Slot): boolean;
begin
  return !(q = READS & draining & !queue[q][s].held);
end;

function cas_ready(q: Queue; s: Slot; timer_ready: array [Bank] of boolean): boolean;
var
  b: Bank;
begin
  if !queue[q][s].valid then
    return false;
  end;
  b := queue[q][s].bank;
  if (CAS_GAP & pick.command = CAS) | dfs != RUN | (CRITICAL_HOLDS & cas_hold) | deadline_cas_hold then
    return false;
  end;
  if LATE_QUALIFY & picked(q, s) then
    return false;
  end;
  if queue[q][s].dep_valid | !queue[q][s].row_hit then
    return false;
  end;
  if effective_state(b) != OPEN | !timer_ready[b] then
    return false;
  end;
  if REFRESH_BLOCKS_PAIR & refresh_urgent() then
    return false;
  end;
  if OVERDUE_PRE_BLOCKS_CAS & pre_overdue[b] then
    return false;
  end;
  return drain_eligible(q, s);
end;

-- The ingress keeps the arming off from the pick two edges after a request reaches the request
-- register to the pick four edges after, so it never blocks the picks 3 to 5 of that request.
-- An ordinary REFpb is offered only with no entry on the pair, so an entry that the arming
-- blocks waits for the urgent level
function refresh_armed(timer_ready: array [Bank] of boolean): boolean;
begin
  if !ARMED_REFRESH | !refresh_due() | (since_arrival >= 1 & since_arrival <= 3) then
    return false;
  end;
  for b: Bank do
    if effective_state(b) != IDLE | !timer_ready[b] then
      return false;
    end;
  end;
  return true;
end;

function act_ready(q: Queue; s: Slot; timer_ready: array [Bank] of boolean): boolean;
var
  b: Bank;
begin
  if !queue[q][s].valid then
    return false;
  end;
  b := queue[q][s].bank;
  if queue[q][s].row_hit | dfs != RUN | pick.command = ACT1 then
    return false;
  end;
  if effective_state(b) != IDLE | !timer_ready[b] then
    return false;
  end;
  if (REFRESH_BLOCKS_PAIR & refresh_urgent()) | queue[q][s].behind | refresh_armed(timer_ready) then
    return false;
  end;
  return drain_eligible(q, s) | queue[q][s].fresh;
end;

-- the bank and rank of a fresh entry allow its ACT-1 in the next pick, and no urgent or armed
-- refresh blocks its pair
function fresh_act_ok(q: Queue; s: Slot; timer_ready: array [Bank] of boolean): boolean;
var
  b: Bank;
begin
  if !queue[q][s].valid | !queue[q][s].fresh | queue[q][s].row_hit then
    return false;
  end;
  b := queue[q][s].bank;
  if effective_state(b) != IDLE | !timer_ready[b] | dfs != RUN | refresh_armed(timer_ready) then
    return false;
  end;
  return !(REFRESH_BLOCKS_PAIR & refresh_urgent());
end;

-- readiness of a tracked entry for its ACT-1, as registered beside the queue flags, without the
-- ACT-1 in the pick register that only the class decision reads

function deadline_due(k: TrackIndex; timer_ready: array [Bank] of boolean; row_command: RowCommand): boolean;
var
  q: Queue;
  s: Slot;
  b: Bank;
begin
  if !tracked[k].valid then
    return false;
  end;
  -- a request of the stream to an idle bank outside the pair, ready when the stream offers
  -- its ACT-1
  if tracked[k].outside then
    return row_command = OUTSIDE_ACT & dfs = RUN & !(pick.outside & pick.command = ACT1);
  end;
  q := tracked[k].queue;
  s := tracked[k].slot;
  if !queue[q][s].valid then
    return false;
  end;
  b := queue[q][s].bank;
  if !pick.outside & pick.command = ACT1 & pick.bank = b then
    return false;
  end;
  return fresh_act_ok(q, s, timer_ready);
end;

-- the registered mark of a fresh entry whose ACT-1 is ready, one pick after its first register.
-- A stream request outside the pair is ready when the stream offers its ACT-1
function marked_ready(timer_ready: array [Bank] of boolean; row_command: RowCommand): boolean;
var
  newest_outside: 0..1;
begin
  for q: Queue do
    for s: Slot do
      if fresh_act_ok(q, s, timer_ready) then
        if !(tracked[0].valid & !tracked[0].outside & tracked[0].queue = q & tracked[0].slot = s) then
          return true;
        end;
      end;
    end;
  end;
  newest_outside := (tracked[0].valid & tracked[0].outside) ? 1 : 0;
  return outside_fresh > newest_outside & row_command = OUTSIDE_ACT & dfs = RUN;
end;

-- the first, second and last registers hold refresh and rank commands, ready or not
function window(): boolean;
begin
  if !ACTIVATE_DEADLINE | critical then
    return false;
  end;
  return tracked[0].valid | tracked[1].valid | tracked[2].valid;
end;

-- of these, only a request outside the pair holds the pair's urgent refresh, which blocks the
-- pair's own entries anyway
function window_urgent(): boolean;
begin
  if !ACTIVATE_DEADLINE | critical then
    return false;
  end;
  for k: TrackIndex do
    if k <= 2 & tracked[k].valid & tracked[k].outside then
      return true;
    end;
  end;
  return false;
end;

function queue_has_act(q: Queue; timer_ready: array [Bank] of boolean): boolean;
begin
  for s: Slot do
    if act_ready(q, s, timer_ready) then
      return true;
    end;
  end;
  return false;
end;

-- a miss waits for its PRE only while it could take its CAS, so a read held back by a drain
-- neither asks for a precharge nor counts toward the precharge age limit

function bank_has_miss(b: Bank): boolean;
begin
  for q: Queue do
    for s: Slot do
      if queue[q][s].valid then
        if queue[q][s].bank = b & !queue[q][s].row_hit & drain_eligible(q, s) then
          return true;
        end;
      end;
    end;
  end;
  return false;
end;

-- a hit holds its row open only while it could issue, so a read held back by a drain does not
-- keep a waiting miss from its precharge

function bank_has_eligible_hit(b: Bank): boolean;
begin
  for q: Queue do
    for s: Slot do
      if queue[q][s].valid then
        if queue[q][s].bank = b & queue[q][s].row_hit then
          if drain_eligible(q, s) then
            return true;
          end;
        end;
      end;
    end;
  end;
  return false;
end;

function pre_ready(b: Bank; timer_ready: array [Bank] of boolean): boolean;
begin
  if dfs != RUN | effective_state(b) != OPEN | !timer_ready[b] then
    return false;
  end;
  if refresh_urgent() then
    return true;
  end;
  if !bank_has_miss(b) then
    return false;
  end;
  return !bank_has_eligible_hit(b) | pre_overdue[b];
end;

-- the stream goes ahead of an entry while older stream requests remain, and outside a drain
-- it is a read, which goes before every write

function stream_first(q: Queue; s: Slot): boolean;
begin
  if queue[q][s].urgent then
    return false;
  end;
  if q = WRITES & !draining then
    return true;
  end;
  return queue[q][s].stream_ahead > 0;
end;

-- CAS, reads before writes outside a drain

procedure choose_cas(var next: Pick; var found: boolean; timer_ready: array [Bank] of boolean; stream_cas: boolean);
var
  best_queue: Queue;
  best_slot: Slot;
  any_read: boolean;
  stream_ready: boolean;
begin
  found := false;
  any_read := false;
  for s: Slot do
    if cas_ready(READS, s, timer_ready) then
      any_read := true;
    end;
  end;
  for q: Queue do
    for s: Slot do
      if cas_ready(q, s, timer_ready) & (q = READS | draining | !any_read) then
        if !found then
          found := true;
          best_queue := q;
          best_slot := s;
        elsif better(q, s, best_queue, best_slot) then
          best_queue := q;
          best_slot := s;
        end;
      end;
    end;
  end;

  stream_ready := STREAM & stream_cas & dfs = RUN & !(CAS_GAP & pick.command = CAS) & !(CRITICAL_HOLDS & cas_hold)
                  & !deadline_cas_hold;
  if stream_ready then
    if !found then
      found := true;
      next.command := CAS;
      next.outside := true;
      return;
    end;
    if stream_first(best_queue, best_slot) then
      next.command := CAS;
      next.outside := true;
      return;
    end;
  end;

  if found then
    next.command := CAS;
    next.queue := best_queue;
    next.slot := best_slot;
    next.bank := queue[best_queue][best_slot].bank;
    next.row := queue[best_queue][best_slot].row;
  end;
end;

-- urgent refresh, and the payment before SRE: REFpb, or PRE of an open bank of the pair

procedure choose_urgent(var next: Pick; timer_ready: array [Bank] of boolean; all_idle: boolean; all_ready: boolean);
begin
  if refresh_pressing() & (dfs = RUN | dfs = DRAIN) & !activate_first & !rank_first & !window_urgent() then
    if all_idle & all_ready then
      next.command := REF;
      return;
    end;
    if REFRESH_BLOCKS_PAIR then
      for b: Bank do
        if next.command = NOP & effective_state(b) = OPEN & timer_ready[b] then
          next.command := PRE;
          next.bank := b;
        end;
      end;
    end;
  end;
end;

-- picker: ACT-2, rank tracker, CAS, urgent refresh, ACT-1, PRE, refresh

procedure choose(var next: Pick; timer_ready: array [Bank] of boolean; stream_cas: boolean; row_command: RowCommand);
var
  found: boolean;
  best_queue: Queue;
  best_slot: Slot;
  all_idle: boolean;
  any_open: boolean;
  any_activating: boolean;
  all_ready: boolean;
begin
  clear_pick(next);

  -- ACT-2, or a ready CAS first and the ACT-2 in the slot after it
  if pick.command = ACT1 then
    choose_cas(next, found, timer_ready, stream_cas);
    if found then
      return;
    end;
    next.command := ACT2;
    next.outside := pick.outside;
    if !pick.outside then
      next.bank := pick.bank;
      next.row := pick.row;
    end;
    return;
  end;

  all_idle := true;
  any_open := false;
  any_activating := false;
  all_ready := true;
  for b: Bank do
    if !timer_ready[b] then
      all_ready := false;
    end;
    if effective_state(b) != IDLE then
      all_idle := false;
    end;
    if effective_state(b) = OPEN then
      any_open := true;
    end;
    if effective_state(b) = ACTIVATING then
      any_activating := true;
    end;
  end;

  -- frequency change
  if dfs = DRAIN & !any_activating & !activate_first & !rank_first & !window() then
    if any_open & all_ready then
      next.command := PREAB;
      return;
    end;
    if all_idle & all_ready & entry_ready() then
      next.command := SRE;
      return;
    end;
  end;
  if dfs = RESUME & pick.command != SRX & !activate_first & !rank_first & !window() then
    next.command := SRX;
    return;
  end;

  choose_cas(next, found, timer_ready, stream_cas);
  if found then
    return;
  end;

  if URGENT_ABOVE_ACT then
    choose_urgent(next, timer_ready, all_idle, all_ready);
    if next.command != NOP then
      return;
    end;
  end;

  -- ACT-1. An offered stream ACT-1 is older than every entry of the pair
  if row_command = OUTSIDE_ACT & dfs = RUN then
    next.command := ACT1;
    next.outside := true;
    return;
  end;
  for q: Queue do
    for s: Slot do
      if act_ready(q, s, timer_ready) & (!activate_first | q = first_queue | !queue_has_act(first_queue, timer_ready)) then
        if !found then
          found := true;
          best_queue := q;
          best_slot := s;
        elsif better(q, s, best_queue, best_slot) then
          best_queue := q;
          best_slot := s;
        end;
      end;
    end;
  end;
  if found then
    next.command := ACT1;
    next.bank := queue[best_queue][best_slot].bank;
    next.row := queue[best_queue][best_slot].row;
    return;
  end;

  -- PRE for the oldest waiting miss, then for a refresh
  if row_command = OUTSIDE_PRE & dfs = RUN then
    next.command := PRE;
    next.outside := true;
    return;
  end;
  for q: Queue do
    for s: Slot do
      if queue[q][s].valid then
        if !queue[q][s].row_hit & drain_eligible(q, s) & pre_ready(queue[q][s].bank, timer_ready) then
          if !found then
            found := true;
            best_queue := q;
            best_slot := s;
          elsif better(q, s, best_queue, best_slot) then
            best_queue := q;
            best_slot := s;
          end;
        end;
      end;
    end;
  end;
  if found then
    next.command := PRE;
    next.bank := queue[best_queue][best_slot].bank;
    return;
  end;
  for b: Bank do
    if next.command = NOP & refresh_urgent() & pre_ready(b, timer_ready) then
      next.command := PRE;
      next.bank := b;
    end;
  end;
  if next.command != NOP then
    return;
  end;

  if !URGENT_ABOVE_ACT then
    choose_urgent(next, timer_ready, all_idle, all_ready);
    if next.command != NOP then
      return;
    end;
  end;

  -- ordinary refresh
  if refresh_due() & dfs = RUN & all_idle & all_ready & !window()
     & (!REFRESH_WHEN_EMPTY | (since_arrival >= 3 & all_empty())) then
    next.command := REF;
  end;
end;

-- registered pick reaches the DFI and updates the tables

procedure set_row_hits(b: Bank; open: boolean; r: Row);
begin
  for q: Queue do
    for s: Slot do
      if queue[q][s].valid then
        if queue[q][s].bank = b then
          queue[q][s].row_hit := open & queue[q][s].row = r;
        end;
      end;
    end;
  end;
end;

procedure apply_pick();
var
  q: Queue;
  s: Slot;
  b: Bank;
begin
  -- a stream CAS leaves one older stream request fewer ahead of every entry
  if pick.outside then
    if pick.command = CAS then
      for oq: Queue do
        for os: Slot do
          if queue[oq][os].valid then
            if queue[oq][os].stream_ahead > 0 then
              queue[oq][os].stream_ahead := queue[oq][os].stream_ahead - 1;
            end;
          end;
        end;
      end;
    end;
    return;
  end;

  if pick.command = ACT1 then
    b := pick.bank;
    assert bank[b].state = IDLE "ACT-1 to a bank that is not idle";
    bank[b].state := ACTIVATING;
    bank[b].row := pick.row;
    served[b] := false;
    set_row_hits(b, true, pick.row);
    for oq: Queue do
      for os: Slot do
        if queue[oq][os].valid then
          if queue[oq][os].bank = b then
            queue[oq][os].fresh := false;
            queue[oq][os].behind := false;
          end;
        end;
      end;
    end;
  elsif pick.command = ACT2 then
    b := pick.bank;
    assert bank[b].state = ACTIVATING "ACT-2 without its ACT-1";
    bank[b].state := OPEN;
  elsif pick.command = CAS then
    q := pick.queue;
    s := pick.slot;
    assert queue[q][s].valid "CAS of a free entry";
    b := queue[q][s].bank;
    assert bank[b].state = OPEN "CAS to a bank that is not open";
    assert bank[b].row = queue[q][s].row "CAS to a bank open on another row";
    assert !queue[q][s].dep_valid "CAS before the entry it depends on";
    served[b] := AGE_AFTER_CAS;
    for oq: Queue do
      for os: Slot do
        if queue[oq][os].valid & !(oq = q & os = s) then
          if queue[oq][os].bank = b & queue[oq][os].row = queue[q][s].row then
            assert !older[index(oq, os)][index(q, s)] "CAS passes an older request on its row";
          end;
        end;
      end;
    end;
    for os: Slot do
      if queue[other(q)][os].valid then
        if queue[other(q)][os].dep_valid then
          if queue[other(q)][os].dep_slot = s then
            queue[other(q)][os].dep_valid := false;
            undefine queue[other(q)][os].dep_slot;
          end;
        end;
      end;
    end;
    clear_entry(q, s);
  elsif pick.command = PRE then
    b := pick.bank;
    assert bank[b].state = OPEN "PRE to a bank that is not open";
    bank[b].state := IDLE;
    undefine bank[b].row;
    served[b] := false;
    pre_overdue[b] := false;
    overdue_wait[b] := 0;
    set_row_hits(b, false, 0);
  elsif pick.command = PREAB then
    for ob: Bank do
      assert bank[ob].state = IDLE | bank[ob].state = OPEN "PREAB during an activate or refresh";
      bank[ob].state := IDLE;
      undefine bank[ob].row;
      served[ob] := false;
      pre_overdue[ob] := false;
      overdue_wait[ob] := 0;
      set_row_hits(ob, false, 0);
    end;
  elsif pick.command = REF then
    for ob: Bank do
      assert bank[ob].state = IDLE "REFpb to a pair with a bank not precharged";
      bank[ob].state := REFRESHING;
    end;
    urgent_wait := 0;
    critical_wait := 0;
  elsif pick.command = SRE then
    for ob: Bank do
      assert bank[ob].state = IDLE "SRE with a bank not precharged";
    end;
    assert !CHECK_ENTRY | owed <= ENTRY_LIMIT + 1 "self-refresh entered owing more than 4";
    dfs := PARKED;
    urgent_wait := 0;
    critical_wait := 0;
    -- no interval ends in self-refresh, and the next one is counted from SRX
    if SPACED_INTERVALS & debt >= SPACED_LEVEL then
      interval_edges := 0;
    end;
  elsif pick.command = SRX then
    dfs := RUN;
  end;
end;

function cas_to_bank(b: Bank): boolean;
begin
  if pick.command = CAS & !pick.outside then
    return queue[pick.queue][pick.slot].bank = b;
  end;
  return false;
end;

function pick_reaches(b: Bank): boolean;
begin
  if pick.outside then
    return false;
  end;
  if pick.command = ACT1 | pick.command = ACT2 | pick.command = PRE then
    return pick.bank = b;
  end;
  if pick.command = CAS then
    return cas_to_bank(b);
  end;
  return pick.command != NOP;
end;

-- a command starts new timing on every bank that it reaches

procedure restart_timers();
begin
  if pick.outside then
    return;
  end;
  if pick.command = ACT1 | pick.command = ACT2 | pick.command = PRE then
    timer_done[pick.bank] := false;
  elsif pick.command = CAS then
    timer_done[queue[pick.queue][pick.slot].bank] := false;
  elsif pick.command != NOP then
    for ob: Bank do
      timer_done[ob] := false;
    end;
  end;
end;

-- idle: no entry of either queue waits for the bank

function bank_has_waiting_miss(b: Bank): boolean;
begin
  for q: Queue do
    for s: Slot do
      if queue[q][s].valid then
        if queue[q][s].bank = b & !queue[q][s].row_hit then
          return true;
        end;
      end;
    end;
  end;
  return false;
end;

procedure clear_tracked(k: TrackIndex);
begin
  undefine tracked[k];
  tracked[k].valid := false;
end;

-- request register written into its queue at edge 2

procedure write_entry(saved_bank: array [Bank] of BankRecord; saved_pick: Pick; saved_valid: array [Queue] of array [Slot] of boolean);
var
  q: Queue;
  n: Slot;
  found: boolean;
  hit: boolean;
  dep_found: boolean;
  dep: Slot;
  youngest: boolean;
  lookup: BankRecord;
  idle: boolean;
  behind: boolean;
begin
  if staged.write then
    q := WRITES;
  else
    q := READS;
  end;

  found := false;
  for s: Slot do
    if !found & !saved_valid[q][s] & slot_exists(q, s) then
      found := true;
      n := s;
    end;
  end;
  assert found "request register written into a full queue";

  -- open-row lookup
  if PICK_TO_NEW_ENTRY then
    lookup := bank[staged.bank];
  else
    lookup := saved_bank[staged.bank];
  end;
  hit := false;
  if lookup.state = ACTIVATING | lookup.state = OPEN then
    hit := lookup.row = staged.row;
  end;

  -- youngest older entry of the other queue on the same row
  dep_found := false;
  for s: Slot do
    if queue[other(q)][s].valid then
      if queue[other(q)][s].bank = staged.bank & queue[other(q)][s].row = staged.row then
        youngest := true;
        for t: Slot do
          if t != s & queue[other(q)][t].valid then
            if queue[other(q)][t].bank = staged.bank & queue[other(q)][t].row = staged.row then
              if older[index(other(q), s)][index(other(q), t)] then
                youngest := false;
              end;
            end;
          end;
        end;
        if youngest then
          dep_found := true;
          dep := s;
        end;
      end;
    end;
  end;

  -- without the registered pick the search still sees the entry that left at this edge
  if !PICK_TO_NEW_ENTRY & !dep_found & saved_pick.command = CAS then
    if saved_pick.queue = other(q) & saved_pick.bank = staged.bank & saved_pick.row = staged.row then
      dep_found := true;
      dep := saved_pick.slot;
    end;
  end;

  idle := ACTIVATE_DEADLINE & (lookup.state = IDLE | lookup.state = REFRESHING) & !bank_has_waiting_miss(staged.bank);

  -- a request to the bank of a fresh entry takes no ACT-1 until that bank opens
  behind := false;
  for oq: Queue do
    for s: Slot do
      if queue[oq][s].valid then
        if queue[oq][s].bank = staged.bank & queue[oq][s].fresh then
          behind := true;
        end;
      end;
    end;
  end;

  undefine queue[q][n];
  queue[q][n].valid := true;
  queue[q][n].bank := staged.bank;
  queue[q][n].row := staged.row;
  queue[q][n].row_hit := hit;
  queue[q][n].urgent := staged.urgent;
  queue[q][n].held := false;
  queue[q][n].awaited := STREAM & quiet & q = WRITES;
  queue[q][n].dep_valid := dep_found;
  queue[q][n].fresh := idle;
  queue[q][n].behind := behind;
  if idle then
    tracked[0].valid := true;
    tracked[0].outside := false;
    tracked[0].queue := q;
    tracked[0].slot := n;
  end;
  if dep_found then
    queue[q][n].dep_slot := dep;
  end;
  if STREAM then
    queue[q][n].stream_ahead := STREAM_AHEAD;
  else
    queue[q][n].stream_ahead := 0;
  end;

  for oq: Queue do
    for s: Slot do
      if queue[oq][s].valid & !(oq = q & s = n) then
        older[index(oq, s)][index(q, n)] := true;
        older[index(q, n)][index(oq, s)] := false;
      end;
    end;
  end;

  -- urgency reaches the older entries of the row in the same queue
  if staged.urgent & URGENT_MARKS_ROW then
    for s: Slot do
      if queue[q][s].valid & s != n then
        if queue[q][s].bank = staged.bank & queue[q][s].row = staged.row then
          queue[q][s].urgent := true;
        end;
      end;
    end;
  end;

  if dep_found then
    if queue[other(q)][dep].valid then
      if q = WRITES then
        queue[READS][dep].held := true;
        if HELD_MARKS_ROW then
          for s: Slot do
            if queue[READS][s].valid then
              if queue[READS][s].bank = staged.bank & queue[READS][s].row = staged.row then
                queue[READS][s].held := true;
              end;
            end;
          end;
        end;
      else
        queue[WRITES][dep].awaited := true;
      end;
    end;
  end;
end;

function write_count(): Count;
var
  count: Count;
begin
  count := 0;
  for s: Slot do
    if queue[WRITES][s].valid then
      count := count + 1;
    end;
  end;
  return count;
end;

function free_after_pipeline(q: Queue): boolean;
var
  free: Count;
  in_flight: 0..1;
begin
  free := 0;
  for s: Slot do
    if !queue[q][s].valid & slot_exists(q, s) then
      free := free + 1;
    end;
  end;
  in_flight := 0;
  if staged.valid then
    in_flight := 1;
  end;
  return free >= in_flight + 1;
end;

-- refresh debt, with an interval end and a REFpb reaching the DFI in the same edge

procedure count_debt(interval_end: boolean; free: boolean);
var
  refresh: boolean;
  ending: boolean;
  taken: boolean;
begin
  refresh := pick.command = REF;
  ending := interval_end | interval_held;
  if EXACT_DEBT then
    -- a full count holds the interval at its end until the next REFpb
    taken := ending & (debt < DEBT_FULL | refresh);
    interval_held := ending & !taken;
    if taken & !refresh then
      debt := debt + 1;
    elsif refresh & !taken & debt > 0 then
      debt := debt - 1;
    end;
  else
    taken := ending;
    if ending & debt != DEBT_LIMIT then
      debt := debt + 1;
    end;
    if refresh & debt > 0 then
      debt := debt - 1;
    end;
  end;

  -- owed REFpb counted apart from the debt
  if refresh then
    assert owed > 0 | taken "REFpb with no refresh owed";
  end;
  if taken & !refresh then
    owed := owed + 1;
  elsif refresh & !taken then
    owed := owed - 1;
  end;
  assert debt = owed "an owed REFpb is lost";

  -- the interval is counted in the same edges as the refresh waits
  if !SPACED_INTERVALS | debt < SPACED_LEVEL then
    undefine interval_edges;
  elsif taken then
    interval_edges := 0;
  elsif free & interval_edges < INTERVAL then
    interval_edges := interval_edges + 1;
  end;
end;

startstate
begin
  clear_request(staged);
  for q: Queue do
    for s: Slot do
      clear_entry(q, s);
    end;
  end;
  clear_pick(pick);
  clear_pick(late);
  quiet := false;
  undefine quiet_steps;
  for b: Bank do
    undefine bank[b];
    bank[b].state := IDLE;
    timer_done[b] := true;
    served[b] := false;
    pre_overdue[b] := false;
    overdue_wait[b] := 0;
  end;
  watermark_drain := false;
  draining := false;
  debt := 0;
  owed := 0;
  interval_held := false;
  overrun := false;
  critical := false;
  cas_hold := false;
  undefine interval_edges;
  dfs := RUN;
  entry_paid := false;
  urgent_wait := 0;
  critical_wait := 0;
  for k: TrackIndex do
    clear_tracked(k);
  end;
  staged_outside := false;
  since_arrival := 4;
  outside_fresh := 0;
  undefine activate_first;
  undefine rank_first;
  undefine deadline_cas_hold;
  undefine first_queue;
end;

-- events

function oldest_write_not_awaited(var slot: Slot): boolean;
var
  found: boolean;
begin
  found := false;
  for s: Slot do
    if queue[WRITES][s].valid then
      if !queue[WRITES][s].awaited then
        if !found then
          found := true;
          slot := s;
        elsif older[index(WRITES, s)][index(WRITES, slot)] then
          slot := s;
        end;
      end;
    end;
  end;
  return found;
end;

function event_possible(event: Event; event_bank: Bank): boolean;
var
  slot: Slot;
begin
  if event = REFRESH_INTERVAL then
    if !ALLOW_REFRESH | !(dfs = RUN | dfs = DRAIN) | interval_held then
      return false;
    end;
    if !SPACED_INTERVALS | debt < SPACED_LEVEL then
      return true;
    end;
    return interval_edges = INTERVAL;
  elsif event = PRE_OVERDUE then
    return !pre_overdue[event_bank] & bank[event_bank].state = OPEN & bank_has_miss(event_bank)
           & (served[event_bank] | !AGE_AFTER_CAS);
  elsif event = WRITE_AGE then
    return oldest_write_not_awaited(slot);
  elsif event = DFS_REQUEST then
    return ALLOW_DFS & dfs = RUN;
  elsif event = DFS_DONE then
    return dfs = PARKED;
  end;
  return true;
end;

-- events that arise between edges are taken at the next edge

procedure take_event(event: Event; event_bank: Bank);
var
  slot: Slot;
begin
  if event = PRE_OVERDUE then
    pre_overdue[event_bank] := true;
  elsif event = WRITE_AGE then
    if oldest_write_not_awaited(slot) then
      queue[WRITES][slot].awaited := true;
    end;
  elsif event = DFS_REQUEST then
    dfs := DRAIN;
  elsif event = DFS_DONE then
    dfs := RESUME;
  end;
end;

-- one mclk edge, with the arriving request, the bank timers, an event and the stream as
-- inputs. In a quiet run no request arrives, no event but the end of a frequency change occurs,
-- the timers are always ready and the stream offers a CAS in every edge, so every waiting
-- request must issue within a bounded number of edges. Software may write the overrun clear in
-- any edge, but the write is offered only where the flag is set or can be set, because
-- elsewhere it changes nothing and would double the rules fired.

ruleset arrive: boolean; write: boolean; b: Bank; r: Row; urgent: boolean; expire: Expiry; event: Event; event_bank: Bank;
        stream_offer: StreamOffer; row_offer: RowOffer; overrun_clear: boolean do
  rule "clock"
    (arrive | (!write & b = 0 & r = 0 & !urgent)) &
    (ALLOW_URGENT | !urgent) &
    (!arrive | (free_after_pipeline(READS) & free_after_pipeline(WRITES))) &
    (event = PRE_OVERDUE | event_bank = 0) &
    event_possible(event, event_bank) &
    (!quiet | (!arrive & expire = BANKS &
               (event = DFS_DONE | (event = NO_EVENT & dfs != PARKED) | (QUIET_OVERDUE & event = PRE_OVERDUE)))) &
    (!quiet | (stream_offer = (STREAM ? 1 : 0) & row_offer = 0)) &
    (row_offer != 3 | !arrive) &
    (row_offer != 3 | !RANK_FIRST | outside_fresh + (staged_outside ? 1 : 0) < ((OUTSIDE_FRESH & RANK_FIRST) ? OUTSIDE_LIMIT : 0)) &
    (!overrun_clear | overrun | (debt >= DEBT_LIMIT & debt < DEBT_FULL))
  ==>
  var
    timer_ready: array [Bank] of boolean;
    next: Pick;
    saved_bank: array [Bank] of BankRecord;
    saved_pick: Pick;
    saved_valid: array [Queue] of array [Slot] of boolean;
    count: Count;
    any_awaited: boolean;
    issued: boolean;
    all_ready: boolean;
    stream_cas: boolean;
    row_command: RowCommand;
    was_overrun: boolean;
  begin
    stream_cas := stream_offer = 1;
    if row_offer = 1 then
      row_command := OUTSIDE_ACT;
    elsif row_offer = 2 then
      row_command := OUTSIDE_PRE;
    else
      row_command := NO_ROW_COMMAND;
    end;

    all_ready := true;
    for ob: Bank do
      timer_ready[ob] := quiet | timer_done[ob] | expire = ob;
      if LATE_QUALIFY & pick_reaches(ob) then
        timer_ready[ob] := false;
      end;
      if !timer_ready[ob] then
        all_ready := false;
      end;
    end;

    count_debt(event = REFRESH_INTERVAL, dfs != PARKED & all_ready);
    take_event(event, event_bank);

    if CHECK_WAITS then
      -- a critical refresh counts its own wait from the interval end that made it critical
      if debt >= DEBT_CRITICAL then
        urgent_wait := 0;
        if dfs != PARKED & all_ready then
          critical_wait := critical_wait + 1;
        end;
      elsif refresh_urgent() & dfs != PARKED & all_ready then
        urgent_wait := urgent_wait + 1;
      end;
      -- a CAS to the bank restarts its precharge timer, so it counts as a cycle lost. Stream
      -- ACT-1 and PRE have neither tRRD nor age here and could take every slot from the
      -- precharge, so its wait is checked without them
      if !STREAM_ROWS then
        for ob: Bank do
          if pre_overdue[ob] & dfs = RUN & (timer_ready[ob] | cas_to_bank(ob)) then
            overdue_wait[ob] := overdue_wait[ob] + 1;
          end;
        end;
      end;
    end;

    -- holds of the activate deadline, from the tracked entries and the registered pick
    activate_first := false;
    deadline_cas_hold := false;
    first_queue := READS;
    if ACTIVATE_DEADLINE & !critical then
      for k: TrackIndex do
        if deadline_due(k, timer_ready, row_command) then
          if pick.command != ACT1 then
            activate_first := true;
          end;
          if (k = 1 & pick.command = ACT1) | (k = 2 & pick.command != ACT1) then
            deadline_cas_hold := true;
          end;
        end;
      end;
      -- the oldest tracked entry, due or not, names the queue
      for k: TrackIndex do
        if tracked[k].valid then
          if tracked[k].outside then
            first_queue := (draining ? WRITES : READS);
          else
            first_queue := tracked[k].queue;
          end;
        end;
      end;
    end;

    -- any ready fresh entry holds urgent refresh and rank commands, except while the pick
    -- register holds an ACT-1, or a rank command or REFpb that keeps the rank's ACT-1 out
    rank_first := false;
    if ACTIVATE_DEADLINE & RANK_FIRST & !critical & pick.command != ACT1 then
      if pick.command != REF & pick.command != PREAB & pick.command != SRE & pick.command != SRX then
        rank_first := marked_ready(timer_ready, row_command);
      end;
    end;

    if late.command = ACT2 then
      next := late;
      clear_pick(late);
    else
      choose(next, timer_ready, stream_cas, row_command);
      if pick.command = ACT1 & next.command = CAS then
        late := pick;
        late.command := ACT2;
      end;
    end;
    entry_paid := ENTRY_PAYMENT & dfs = DRAIN & entry_ready();

    -- the deadline follows each tracked entry until the pick of edge 5 or its own ACT-1, and
    -- one entry past it in the held register until its ACT-1
    if tracked[3].valid & tracked[3].outside & pick.outside & pick.command = ACT1 then
      clear_tracked(3);
    elsif tracked[3].valid & !tracked[3].outside & !pick.outside & pick.command = ACT1 then
      if !queue[tracked[3].queue][tracked[3].slot].valid then
        clear_tracked(3);
      elsif queue[tracked[3].queue][tracked[3].slot].bank = pick.bank then
        clear_tracked(3);
      end;
    end;
    if !tracked[3].valid & tracked[2].valid then
      tracked[3] := tracked[2];
      if tracked[3].outside then
        if pick.outside & pick.command = ACT1 then
          clear_tracked(3);
        end;
      elsif !pick.outside & pick.command = ACT1 then
        if queue[tracked[3].queue][tracked[3].slot].valid then
          if queue[tracked[3].queue][tracked[3].slot].bank = pick.bank then
            clear_tracked(3);
          end;
        end;
      end;
    end;
    tracked[2] := tracked[1];
    if tracked[2].valid & tracked[2].outside & pick.outside & pick.command = ACT1 then
      clear_tracked(2);
    end;
    if tracked[2].valid & !tracked[2].outside & !pick.outside & pick.command = ACT1 then
      if queue[tracked[2].queue][tracked[2].slot].valid then
        if queue[tracked[2].queue][tracked[2].slot].bank = pick.bank then
          clear_tracked(2);
        end;
      end;
    end;
    tracked[1] := tracked[0];
    clear_tracked(0);
    if RANK_FIRST & OUTSIDE_FRESH & pick.outside & pick.command = ACT1 & outside_fresh > 0 then
      outside_fresh := outside_fresh - 1;
    end;
    if staged_outside then
      tracked[0].valid := true;
      tracked[0].outside := true;
      undefine tracked[0].queue;
      undefine tracked[0].slot;
      if RANK_FIRST then
        outside_fresh := outside_fresh + 1;
      end;
    end;
    staged_outside := row_offer = 3;
    if !(REFRESH_WHEN_EMPTY | ARMED_REFRESH) then
      since_arrival := 4;
    elsif arrive | row_offer = 3 then
      since_arrival := 0;
    elsif since_arrival < 4 then
      since_arrival := since_arrival + 1;
    end;
    undefine activate_first;
    undefine rank_first;
    undefine deadline_cas_hold;
    undefine first_queue;

    saved_bank := bank;
    saved_pick := pick;
    for q: Queue do
      for s: Slot do
        saved_valid[q][s] := queue[q][s].valid;
      end;
    end;

    for ob: Bank do
      timer_done[ob] := timer_ready[ob];
      if bank[ob].state = REFRESHING & timer_ready[ob] then
        bank[ob].state := IDLE;
        timer_done[ob] := false;
      end;
    end;
    issued := pick.command = CAS & !pick.outside;
    restart_timers();
    apply_pick();
    pick := next;

    -- the critical flag and the CAS enable are registers, so the holds act on the pick two
    -- edges after the interval end that makes the debt critical
    cas_hold := critical;
    critical := debt >= DEBT_CRITICAL & dfs = RUN;

    -- overrun flag, where a set in the same edge wins over the clear
    was_overrun := overrun;
    overrun := debt > DEBT_LIMIT | (overrun & !overrun_clear);
    assert owed <= DEBT_LIMIT | overrun "more than the limit owed and the overrun flag clear";
    assert !overrun | was_overrun | owed > DEBT_LIMIT "overrun flag set with no more than the limit owed";
    assert overrun | !was_overrun | overrun_clear "overrun flag cleared without a write";

    if staged.valid then
      write_entry(saved_bank, saved_pick, saved_valid);
    end;
    if arrive then
      staged.valid := true;
      staged.write := write;
      staged.bank := b;
      staged.row := r;
      staged.urgent := urgent;
    else
      clear_request(staged);
    end;

    -- drain state for the next cycle
    count := write_count();
    if count >= WRITE_HIGH then
      watermark_drain := true;
    elsif count <= WRITE_LOW then
      watermark_drain := false;
    end;
    any_awaited := false;
    for s: Slot do
      if queue[WRITES][s].valid then
        if queue[WRITES][s].awaited then
          any_awaited := true;
        end;
      end;
    end;
    draining := watermark_drain | any_awaited;
    for ob: Bank do
      if pre_overdue[ob] & !bank_has_miss(ob) then
        pre_overdue[ob] := false;
        overdue_wait[ob] := 0;
      end;
    end;

    if quiet then
      if all_empty() then
        quiet := false;
        undefine quiet_steps;
      elsif issued then
        quiet_steps := 0;
      else
        assert quiet_steps < QUIET_LIMIT "a request waits without end in a quiet run";
        quiet_steps := quiet_steps + 1;
      end;
    end;
  end;
end;

-- under a stream a write issues only in a drain, so a quiet run takes the write age limit as
-- passed for every write, also for one still in the request register

rule "quiet run"
  CHECK_PROGRESS & !quiet & !all_empty()
==>
begin
  quiet := true;
  quiet_steps := 0;
  if STREAM then
    for s: Slot do
      if queue[WRITES][s].valid then
        queue[WRITES][s].awaited := true;
      end;
    end;
  end;
end;

invariant "refresh debt past the critical level"
  !CHECK_DEBT | debt <= DEBT_CRITICAL;

invariant "refresh overrun flag set"
  !CHECK_OVERRUN | !overrun;

invariant "urgent refresh waits a bounded time"
  urgent_wait < WAIT_LIMIT;

invariant "critical refresh waits a bounded time"
  critical_wait < CRITICAL_LIMIT;

invariant "overdue precharge waits a bounded time"
  forall ob: Bank do overdue_wait[ob] < WAIT_LIMIT end;

function dependency_live(): boolean;
begin
  for q: Queue do
    for s: Slot do
      if queue[q][s].valid then
        if queue[q][s].dep_valid then
          if !queue[other(q)][queue[q][s].dep_slot].valid then
            return false;
          end;
        end;
      end;
    end;
  end;
  return true;
end;

invariant "dependency names a live entry of the other queue"
  dependency_live();
