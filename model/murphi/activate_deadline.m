const
  DEADLINE_HOLDS: true;
  FRESH: 1;
  DEADLINE: 6;
  LEFT_CAP: 8;
  TRRD: 5;
  ALLOW_WRITES: true;
  ALLOW_URGENT: true;
  ALLOW_OWN_PAIR: true;
  ALLOW_TIMERS: true;
  ALLOW_CRITICAL: true;
  ALLOW_DFS: true;
  ALLOW_OTHER_ACT: true;
  ALLOW_RANK_COMMANDS: true;
  ALLOW_MRW: true;
  ALLOW_OWN_RANK_COMMANDS: true;

  -- readiness that no listed hold explains, each a finding when it delays an ACT-1
  ALLOW_OWN_MRW: false;
  ALLOW_ARMED_REFRESH: false;
  ALLOW_LATE_PDE: false;

  -- the table's bound for an ACT-1 of another entry, or that entry taken as a hold with no bound
  OTHER_ACT_BOUND: false;

  -- picks that the table allows after the first one in which a rule of the DRAM lets the ACT-1 go
  RULE_SLOTS: 2;

  -- late misses that release 1.2 leaves, taken as holds so that the rest is checked
  EXEMPT_LATE_COMMAND: true;

  -- every ready fresh entry holds rank commands of its rank and urgent refresh of both ranks,
  -- and stays in the model until its ACT-1. False drops an entry once it is released from the
  -- check, as the deadline registers alone allow
  RANK_FIRST: true;

  -- a waiting rank command (1) or urgent REFpb (2) of rank WAIT_RANK, and the open picks that the
  -- deadline's holds may take from it
  WAIT_CHECK: 0;
  WAIT_RANK: 0;
  WAIT_LIMIT: 12;
  WAIT_ARRIVALS: true;

type
  Rank: 0..1;
  Queue: 0..1;
  FreshIndex: 0..FRESH-1;
  Edge: 0..5;
  Left: 0..LEFT_CAP;
  RrdWait: 0..(TRRD > 2 ? TRRD - 2 : 0);
  WaitCount: 0..WAIT_LIMIT;

  -- what the registered pick holds, as far as the picker's late qualification and the
  -- deadline's tracking read it
  Command: enum { NOP, ACT1, ACT2, CAS, RANK_COMMAND, ENTRY_COMMAND, MRW1, MRW2, URGENT_PRE, URGENT_REF,
                  REF };

  Pick: record
    command: Command;
    rank: Rank;
    fresh: boolean;
    entry: FreshIndex;
    counted: boolean;
  end;

  Reason: enum { READY, TIMER, OWN_PAIR, OWN_MRW, ARMED, POWER_DOWN };

  Fresh: record
    valid: boolean;
    edge: Edge;
    rank: Rank;
    write: boolean;
    urgent: boolean;
    ready: boolean;
    timer: boolean;
    reason: Reason;
    exempt: boolean;
    held: boolean;
    left: Left;
  end;

  -- proposals of the environment, one class winner for the slot
  Choice: enum { C_NONE, C_RANK, C_ENTRY, C_MRW, C_CAS, C_URGENT_PRE, C_URGENT_REF, C_OTHER_ACT, C_FRESH_ACT,
                 C_REF };

  EntryEvent: enum { E_NONE, E_TIMER_END, E_TIMER_START, E_OWN_PAIR, E_OWN_PAIR_END, E_ARMED, E_ARMED_END };

  Misc: enum { M_NONE, M_CRITICAL_SET, M_CRITICAL_CLEAR, M_DFS, M_MRW_SET, M_MRW_CLEAR, M_WAIT };

  Phase: 0..2;

var
  fresh: array [FreshIndex] of Fresh;
  pick: Pick;
  forced: boolean;
  act2_late: boolean;
  rrd_wait: array [Rank] of RrdWait;
  mrw_wait: array [Rank] of boolean;
  power_down: array [Rank] of boolean;
  critical: boolean;
  phase: Phase;
  event_index: FreshIndex;
  waiting: boolean;
  wait_picks: WaitCount;

  -- inputs of the next edge, chosen one group per phase
  arriving: boolean;
  arrive_rank: Rank;
  arrive_write: boolean;
  arrive_urgent: boolean;
  event: array [FreshIndex] of EntryEvent;
  misc: Misc;

procedure clear_fresh(i: FreshIndex);
begin
  undefine fresh[i];
  fresh[i].valid := false;
end;

procedure clear_pick(var p: Pick);
begin
  undefine p;
  p.command := NOP;
end;

function rank_command(p: Pick): boolean;
begin
  return p.command = RANK_COMMAND | p.command = ENTRY_COMMAND | p.command = MRW1 | p.command = MRW2;
end;

function refresh_command(p: Pick): boolean;
begin
  return p.command = URGENT_REF | p.command = REF;
end;

-- the pick keeps an ACT-1 of its rank out of the next slot
function disqualified(r: Rank): boolean;
begin
  return (rank_command(pick) | refresh_command(pick)) & pick.rank = r;
end;

function activated(i: FreshIndex): boolean;
begin
  return pick.command = ACT1 & pick.fresh & pick.entry = i;
end;

function open_slot(): boolean;
begin
  return !forced & !act2_late & pick.command != ACT1;
end;

-- an entry of the deadline's first, second, last or held register, due for this pick
function tracked(i: FreshIndex): boolean;
begin
  return fresh[i].valid & fresh[i].edge >= 2 & (fresh[i].edge <= 4 | fresh[i].held);
end;

-- the ranks of the first, second and last registers, ready or not
function window(r: Rank): boolean;
begin
  if !DEADLINE_HOLDS | critical then
    return false;
  end;
  for i: FreshIndex do
    if fresh[i].valid & fresh[i].rank = r & fresh[i].edge >= 2 & fresh[i].edge <= 4 then
      return true;
    end;
  end;
  return false;
end;

-- the ranks of the first, second and last registers whose entry is outside the pair that the
-- rank's refresh is due for. An entry that the refresh of its own pair blocks, urgent or armed,
-- holds no urgent refresh, since that refresh could only be to its own pair
function window_urgent(r: Rank): boolean;
begin
  if !DEADLINE_HOLDS | critical then
    return false;
  end;
  for i: FreshIndex do
    if fresh[i].valid & fresh[i].rank = r & fresh[i].edge >= 2 & fresh[i].edge <= 4
       & fresh[i].reason != OWN_PAIR & fresh[i].reason != ARMED then
      return true;
    end;
  end;
  return false;
end;

function due(i: FreshIndex): boolean;
begin
  return tracked(i) & fresh[i].ready & !activated(i) & !disqualified(fresh[i].rank);
end;

function any_due(): boolean;
begin
  for i: FreshIndex do
    if due(i) then
      return true;
    end;
  end;
  return false;
end;

-- the registered mark of a rank with a fresh entry whose ACT-1 is ready, from the pick after its
-- first register on
function rank_first(r: Rank): boolean;
begin
  if !DEADLINE_HOLDS | !RANK_FIRST | critical | pick.command = ACT1 | disqualified(r) then
    return false;
  end;
  for i: FreshIndex do
    if fresh[i].valid & fresh[i].rank = r & fresh[i].edge >= 3 & fresh[i].ready then
      return true;
    end;
  end;
  return false;
end;

-- the entry in the second register with an ACT-1 in the pick, or in the last one without
function cas_held(): boolean;
begin
  if !DEADLINE_HOLDS | critical then
    return false;
  end;
  for i: FreshIndex do
    if due(i) then
      if fresh[i].edge = 3 & pick.command = ACT1 then
        return true;
      end;
      if fresh[i].edge = 4 & pick.command != ACT1 then
        return true;
      end;
    end;
  end;
  return false;
end;

function activate_first(): boolean;
begin
  return DEADLINE_HOLDS & any_due() & pick.command != ACT1 & !critical;
end;

-- the queue of the oldest tracked entry gives the ACT-1, whether that entry is due or not
function first_queue_write(): boolean;
var
  best: FreshIndex;
  found: boolean;
begin
  found := false;
  for i: FreshIndex do
    if tracked(i) then
      if !found | fresh[i].edge > fresh[best].edge then
        found := true;
        best := i;
      end;
    end;
  end;
  return fresh[best].write;
end;

-- a fresh entry that the ACT-1 class can take in this slot
function act_candidate(i: FreshIndex): boolean;
begin
  return fresh[i].valid & fresh[i].edge >= 2 & fresh[i].ready & open_slot() & !disqualified(fresh[i].rank);
end;

function queue_has_fresh(write: boolean): boolean;
begin
  for i: FreshIndex do
    if act_candidate(i) & fresh[i].write = write then
      return true;
    end;
  end;
  return false;
end;

-- within a queue urgent entries go first, then the oldest
function fresh_wins(i: FreshIndex): boolean;
begin
  for j: FreshIndex do
    if j != i & act_candidate(j) & fresh[j].write = fresh[i].write then
      if fresh[j].urgent & !fresh[i].urgent then
        return false;
      end;
      if fresh[j].urgent = fresh[i].urgent & fresh[j].edge > fresh[i].edge then
        return false;
      end;
    end;
  end;
  return true;
end;

function rank_has_fresh(r: Rank): boolean;
begin
  for i: FreshIndex do
    if fresh[i].valid & fresh[i].rank = r then
      return true;
    end;
  end;
  return false;
end;

-- a rank with a fresh entry that arrived at this edge, with no older one
function rank_has_only_new_fresh(r: Rank): boolean;
begin
  for i: FreshIndex do
    if fresh[i].valid & fresh[i].rank = r then
      return false;
    end;
  end;
  return arriving & arrive_rank = r;
end;

-- the class decision of the picker, with the environment naming the winner of the slot: each
-- choice stands for the registered valid and enable inputs that make it win

function choice_legal(choice: Choice; r: Rank; q: Queue; i: FreshIndex; cas: boolean): boolean;
var
  hold_commands: boolean;
  hold_cas: boolean;
  any_fresh: boolean;
  act_queue_write: boolean;
begin
  hold_commands := activate_first();
  hold_cas := cas_held();

  -- second halves come first, and only a ready CAS goes ahead of an ACT-2
  if forced | act2_late then
    return choice = C_NONE & !cas;
  end;
  if pick.command = ACT1 then
    if cas then
      return choice = C_CAS & !critical & !hold_cas;
    end;
    return choice = C_NONE;
  end;
  if cas then
    return false;
  end;

  any_fresh := false;
  for j: FreshIndex do
    if act_candidate(j) then
      any_fresh := true;
    end;
  end;

  switch choice
  case C_NONE:
    return !any_fresh & r = 0 & q = 0 & i = 0;
  case C_REF:
    return !any_fresh & rrd_wait[r] = 0 & !disqualified(r) & !window(r) & q = 0 & i = 0;
  case C_RANK, C_ENTRY, C_MRW:
    if !ALLOW_RANK_COMMANDS | hold_commands | window(r) | rank_first(r) | q != 0 | i != 0 then
      return false;
    end;
    if !ALLOW_OWN_RANK_COMMANDS & rank_has_fresh(r) then
      return false;
    end;
    if (pick.command = CAS | pick.command = URGENT_PRE | refresh_command(pick) | rank_command(pick))
       & pick.rank = r then
      return false;
    end;
    if choice = C_ENTRY then
      -- PDE and SRE wait behind a CAS of either rank, and none goes to a rank with work
      if pick.command = CAS then
        return false;
      end;
      return !rank_has_fresh(r) & (!arriving | arrive_rank != r | (ALLOW_LATE_PDE & rank_has_only_new_fresh(r)));
    end;
    if choice = C_MRW then
      return ALLOW_MRW & (!rank_has_fresh(r) | mrw_wait[r]);
    end;
    return true;
  case C_CAS:
    if hold_cas | critical | pick.command = CAS | q != 0 | i != 0 then
      return false;
    end;
    return !(rank_command(pick) & pick.rank = r);
  case C_URGENT_PRE, C_URGENT_REF:
    if !ALLOW_URGENT | hold_commands | window_urgent(r) | rank_first(0) | rank_first(1) | q != 0 | i != 0 then
      return false;
    end;
    if (refresh_command(pick) | rank_command(pick)) & pick.rank = r then
      return false;
    end;
    return choice = C_URGENT_PRE | rrd_wait[r] = 0;
  case C_OTHER_ACT, C_FRESH_ACT:
    if !open_slot() then
      return false;
    end;
    -- the queue of the ACT-1: the tracked entry's while the holds act, either one otherwise
    if choice = C_OTHER_ACT then
      if !ALLOW_OTHER_ACT | i != 0 | disqualified(r) | rrd_wait[r] != 0 then
        return false;
      end;
      act_queue_write := q = 1;
    else
      if r != 0 | q != 0 | !act_candidate(i) | !fresh_wins(i) then
        return false;
      end;
      act_queue_write := fresh[i].write;
    end;
    if !ALLOW_WRITES & act_queue_write then
      return false;
    end;
    if hold_commands then
      if act_queue_write != first_queue_write() & queue_has_fresh(first_queue_write()) then
        return false;
      end;
    end;
    return true;
  end;
  return false;
end;

procedure make_pick(choice: Choice; r: Rank; i: FreshIndex; cas: boolean; var next: Pick);
begin
  clear_pick(next);
  next.counted := false;
  if forced then
    next.command := MRW2;
    next.rank := pick.rank;
    undefine next.counted;
    return;
  end;
  if act2_late | (pick.command = ACT1 & !cas) then
    next.command := ACT2;
    undefine next.counted;
    return;
  end;
  switch choice
  case C_NONE:
    return;
  case C_RANK:
    next.command := RANK_COMMAND;
  case C_ENTRY:
    next.command := ENTRY_COMMAND;
  case C_MRW:
    next.command := MRW1;
  case C_CAS:
    next.command := CAS;
  case C_URGENT_PRE:
    next.command := URGENT_PRE;
  case C_URGENT_REF:
    next.command := URGENT_REF;
  case C_OTHER_ACT:
    next.command := ACT1;
    next.fresh := false;
  case C_FRESH_ACT:
    next.command := ACT1;
    next.fresh := true;
    next.entry := i;
  case C_REF:
    next.command := REF;
  end;
  if choice = C_FRESH_ACT then
    next.rank := fresh[i].rank;
  else
    next.rank := r;
  end;
  if next.command != ACT1 then
    undefine next.counted;
  end;
end;

-- a waiting command takes the first slot that its class wins. No other rank command is offered
-- meanwhile, and no other urgent command of its rank
function wait_legal(choice: Choice; r: Rank; q: Queue; i: FreshIndex; cas: boolean): boolean;
begin
  if WAIT_CHECK = 0 | !waiting then
    return true;
  end;
  if WAIT_CHECK = 1 then
    if (choice = C_RANK | choice = C_ENTRY | choice = C_MRW) & !(choice = C_RANK & r = WAIT_RANK) then
      return false;
    end;
    if choice_legal(C_RANK, WAIT_RANK, 0, 0, false) then
      return choice = C_RANK & r = WAIT_RANK;
    end;
    return true;
  end;
  if (choice = C_URGENT_PRE | choice = C_URGENT_REF) & r = WAIT_RANK & choice != C_URGENT_REF then
    return false;
  end;
  if choice_legal(C_URGENT_REF, WAIT_RANK, 0, 0, false) then
    return choice = C_CAS | choice = C_RANK | choice = C_ENTRY | choice = C_MRW
           | (choice = C_URGENT_REF & r = WAIT_RANK);
  end;
  return true;
end;

startstate
begin
  for i: FreshIndex do
    clear_fresh(i);
  end;
  clear_pick(pick);
  forced := false;
  act2_late := false;
  for r: Rank do
    rrd_wait[r] := 0;
    mrw_wait[r] := false;
    power_down[r] := false;
  end;
  critical := false;
  phase := 0;
  event_index := 0;
  waiting := false;
  wait_picks := 0;
  arriving := false;
  undefine arrive_rank;
  undefine arrive_write;
  undefine arrive_urgent;
  for i: FreshIndex do
    event[i] := E_NONE;
  end;
  misc := M_NONE;
end;

-- phase 1: timers and refresh of each entry's bank, pair and rank, one entry at a time

function event_legal(i: FreshIndex; ev: EntryEvent): boolean;
begin
  if !fresh[i].valid then
    return ev = E_NONE;
  end;
  switch ev
  case E_NONE:
    return true;
  case E_TIMER_END:
    return fresh[i].timer;
  case E_TIMER_START:
    -- a timer of the bank may be left from before the request, and tfaw restarts with an
    -- ACT-1 or REFpb of the rank
    return ALLOW_TIMERS & !fresh[i].timer & (fresh[i].edge = 1 | ((pick.command = ACT1 | refresh_command(pick))
                                                   & pick.rank = fresh[i].rank));
  case E_OWN_PAIR:
    return ALLOW_OWN_PAIR & !fresh[i].exempt;
  case E_OWN_PAIR_END:
    -- the REFpb of the entry's pair is done, once the entry is past the deadline's window
    return fresh[i].reason = OWN_PAIR & fresh[i].edge = 5;
  case E_ARMED:
    -- the request keeps the ingress busy, so the arming reaches the pick of edge 6 at the earliest
    return ALLOW_ARMED_REFRESH & fresh[i].edge >= 4 & fresh[i].reason != ARMED & fresh[i].reason != OWN_PAIR;
  case E_ARMED_END:
    return fresh[i].reason = ARMED;
  end;
  return false;
end;

ruleset ev: EntryEvent do
  rule "entry event"
    phase = 1 & event_legal(event_index, ev)
  ==>
  begin
    event[event_index] := ev;
    if event_index = FRESH - 1 then
      event_index := 0;
      phase := 2;
    else
      event_index := event_index + 1;
    end;
  end;
end;

-- phase 0: a request to an idle bank of a synced rank reaching the request register (edge
-- 1), a critical refresh, a frequency change and MRW requests. With one fresh entry its rank is
-- taken as rank 0, since the environment treats both ranks alike

ruleset arrive: boolean; r: Rank; write: boolean; urgent: boolean; m: Misc; mr: Rank do
  rule "inputs"
    phase = 0 &
    (arrive -> exists i: FreshIndex do !fresh[i].valid end & (ALLOW_WRITES | !write) &
               (WAIT_ARRIVALS | !waiting) &
               (FRESH > 1 | (r = 0 & !urgent))) &
    (!arrive -> r = 0 & !write & !urgent) &
    (m = M_NONE -> mr = 0) &
    (m = M_CRITICAL_SET -> ALLOW_CRITICAL & !critical & mr = 0) &
    (m = M_CRITICAL_CLEAR -> critical & mr = 0) &
    (m = M_DFS -> ALLOW_DFS & mr = 0) &
    (m = M_MRW_SET -> ALLOW_OWN_MRW & !mrw_wait[mr] & rank_has_fresh(mr)) &
    (m = M_MRW_CLEAR -> mrw_wait[mr]) &
    (m = M_WAIT -> WAIT_CHECK != 0 & !waiting & mr = 0)
  ==>
  begin
    arriving := arrive;
    if arrive then
      arrive_rank := r;
      arrive_write := write;
      arrive_urgent := urgent;
    end;
    misc := m;
    if m = M_MRW_SET then
      mrw_wait[mr] := true;
    elsif m = M_MRW_CLEAR then
      mrw_wait[mr] := false;
    elsif m = M_WAIT then
      waiting := true;
      wait_picks := 0;
    end;
    phase := 1;
  end;
end;

-- phase 3: one mclk edge

ruleset choice: Choice; r: Rank; q: Queue; i: FreshIndex; cas: boolean do
  rule "clock"
    phase = 2 & choice_legal(choice, r, q, i, cas) & wait_legal(choice, r, q, i, cas) & (FRESH > 1 | i = 0)
  ==>
  var
    next: Pick;
    defer: boolean;
    was_due: array [FreshIndex] of boolean;
    wait_held: boolean;
  begin
    -- the waiting command loses an open slot to the deadline's holds
    wait_held := false;
    if waiting & open_slot() then
      if WAIT_CHECK = 1 then
        wait_held := activate_first() | window(WAIT_RANK) | rank_first(WAIT_RANK);
      else
        wait_held := activate_first() | window_urgent(WAIT_RANK) | rank_first(0) | rank_first(1);
      end;
    end;

    defer := pick.command = ACT1 & cas;
    for j: FreshIndex do
      was_due[j] := due(j);
    end;
    make_pick(choice, r, i, cas, next);

    -- readiness for the next pick, registered with the queue flags from the bank and rank
    -- state as the registered pick leaves it
    for rr: Rank do
      if (pick.command = ACT1 | refresh_command(pick)) & pick.rank = rr then
        rrd_wait[rr] := (TRRD > 2 ? TRRD - 2 : 0);
      elsif rrd_wait[rr] > 0 then
        rrd_wait[rr] := rrd_wait[rr] - 1;
      end;
      if ALLOW_LATE_PDE & pick.command = ENTRY_COMMAND & pick.rank = rr & rank_has_fresh(rr) then
        power_down[rr] := true;
      elsif pick.command = RANK_COMMAND & pick.rank = rr & power_down[rr] then
        power_down[rr] := false;
      end;
    end;

    -- an ACT-1 of another entry after edge 2 adds two picks, three once a CAS goes ahead of
    -- its ACT-2
    if OTHER_ACT_BOUND & next.command = ACT1 then
      for j: FreshIndex do
        if fresh[j].valid & !(next.fresh & next.entry = j) & fresh[j].edge >= 2 & !fresh[j].exempt then
          if fresh[j].left + 3 > LEFT_CAP then
            fresh[j].exempt := true;
          else
            fresh[j].left := fresh[j].left + 2;
            next.counted := true;
          end;
        end;
      end;
    end;
    if OTHER_ACT_BOUND & defer & pick.counted then
      for j: FreshIndex do
        if fresh[j].valid & !fresh[j].exempt & fresh[j].edge >= 3 then
          fresh[j].left := fresh[j].left + 1;
        end;
      end;
    end;

    for j: FreshIndex do
      if fresh[j].valid then
        if event[j] = E_TIMER_END then
          fresh[j].timer := false;
        elsif event[j] = E_TIMER_START then
          fresh[j].timer := true;
        elsif event[j] = E_OWN_PAIR then
          fresh[j].exempt := true;
          fresh[j].reason := OWN_PAIR;
        elsif event[j] = E_OWN_PAIR_END then
          fresh[j].reason := READY;
        elsif event[j] = E_ARMED then
          fresh[j].reason := ARMED;
        elsif event[j] = E_ARMED_END then
          fresh[j].reason := READY;
        end;
        if misc = M_DFS | critical | misc = M_CRITICAL_SET then
          fresh[j].exempt := true;
        end;

        if next.command = ACT1 & next.fresh & next.entry = j then
          clear_fresh(j);
        else
          -- an ACT-1 of another entry whose ACT-2 takes the last pick allowed, directly or
          -- behind a CAS that no hold kept out. Past the last register no CAS is held, so a
          -- CAS may also follow the ACT-2
          if !OTHER_ACT_BOUND & fresh[j].edge >= 2 then
            if (next.command = ACT1 & (fresh[j].left <= 1 | (fresh[j].edge >= 3 & fresh[j].left <= 2)))
               | (defer & (fresh[j].left = 1 | (fresh[j].edge >= 3 & fresh[j].left = 2))) then
              fresh[j].exempt := true;
            end;
          end;

          -- a pick that no hold kept out, because the entry was not due, and that keeps the
          -- ACT-1 out of the next one: MRW-1, or a rank command or REFpb of its rank
          if EXEMPT_LATE_COMMAND & tracked(j) & !was_due[j] then
            if next.command = MRW1 | ((rank_command(next) | refresh_command(next)) & next.rank = fresh[j].rank) then
              fresh[j].exempt := true;
            end;
          end;

          -- left counts the picks after this one that may still take the ACT-1
          assert fresh[j].exempt | fresh[j].left > 0 "ACT-1 of an idle-bank request misses its deadline";
          if fresh[j].left > 0 then
            fresh[j].left := fresh[j].left - 1;
          end;

          -- readiness for the pick after this one
          if fresh[j].reason != OWN_PAIR & fresh[j].reason != ARMED then
            if power_down[fresh[j].rank] then
              fresh[j].reason := POWER_DOWN;
            elsif mrw_wait[fresh[j].rank] then
              fresh[j].reason := OWN_MRW;
            elsif fresh[j].timer | rrd_wait[fresh[j].rank] != 0 | misc = M_DFS then
              fresh[j].reason := TIMER;
            else
              fresh[j].reason := READY;
            end;
          end;
          fresh[j].ready := fresh[j].reason = READY & fresh[j].edge >= 1;

          -- a rule of the DRAM that holds that pick lets the ACT-1 go up to RULE_SLOTS picks
          -- after the first one that it allows
          if (fresh[j].timer | rrd_wait[fresh[j].rank] != 0) & fresh[j].left < 1 + RULE_SLOTS then
            fresh[j].left := 1 + RULE_SLOTS;
          end;

          -- past the last register the entry moves to the held one, if that is free
          if fresh[j].edge < 4 then
            fresh[j].edge := fresh[j].edge + 1;
          elsif fresh[j].edge = 4 then
            fresh[j].edge := 5;
            fresh[j].held := true;
            for k: FreshIndex do
              if k != j & fresh[k].valid & fresh[k].held then
                fresh[j].held := false;
                fresh[j].exempt := true;
              end;
            end;
          end;
          if fresh[j].exempt & fresh[j].edge > 4 then
            if RANK_FIRST then
              fresh[j].left := 0;
            else
              clear_fresh(j);
            end;
          end;
        end;
      end;
    end;

    if misc = M_CRITICAL_SET then
      critical := true;
    elsif misc = M_CRITICAL_CLEAR then
      critical := false;
    end;

    -- the request register is written into its queue at the next edge
    if arriving then
      for j: FreshIndex do
        if arriving & !fresh[j].valid then
          fresh[j].valid := true;
          fresh[j].edge := 1;
          fresh[j].rank := arrive_rank;
          fresh[j].write := arrive_write;
          fresh[j].urgent := arrive_urgent;
          fresh[j].ready := false;
          fresh[j].timer := false;
          fresh[j].reason := READY;
          fresh[j].exempt := misc = M_DFS | critical;
          fresh[j].held := false;
          fresh[j].left := DEADLINE - 3;
          arriving := false;
        end;
      end;
    end;

    -- the older entry is kept first, which halves the states with two
    if FRESH > 1 then
      if !fresh[0].valid & fresh[1].valid then
        fresh[0] := fresh[1];
        clear_fresh(1);
        if next.command = ACT1 & next.fresh then
          next.entry := FRESH - 1;
        end;
      end;
    end;

    for rr: Rank do
      if !rank_has_fresh(rr) then
        rrd_wait[rr] := 0;
        power_down[rr] := false;
      end;
    end;

    -- a waiting command counts the picks that the holds take from it
    if waiting then
      if (WAIT_CHECK = 1 & next.command = RANK_COMMAND & next.rank = WAIT_RANK)
         | (WAIT_CHECK = 2 & next.command = URGENT_REF & next.rank = WAIT_RANK) then
        waiting := false;
        wait_picks := 0;
      elsif wait_held & wait_picks < WAIT_LIMIT then
        wait_picks := wait_picks + 1;
      end;
    end;

    forced := next.command = MRW1;
    act2_late := defer;
    pick := next;

    arriving := false;
    undefine arrive_rank;
    undefine arrive_write;
    undefine arrive_urgent;
    for j: FreshIndex do
      event[j] := E_NONE;
    end;
    misc := M_NONE;
    phase := 0;
  end;
end;

invariant "a waiting command gets a slot within the limit"
  wait_picks < WAIT_LIMIT;
