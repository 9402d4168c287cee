const
  IDS: 2;
  DEPTH: 2;
  CHANNEL_DEPTH: 2;
  CREDITS: 2;
  COMPLETION_DEPTH: 1;
  FABRIC_RESETS: 2;

  -- each switch turns off one rule of the specification, to reproduce its counterexample
  ROW_DEPENDENCY: true;
  CREDIT_CHECK: true;
  COMPLETION_CHECK: true;
  EPOCH_HOLD: true;
  PORT_HOLD: true;

type
  Id: 0..IDS-1;
  Row: 0..1;
  Column: 0..1;
  Queue: 0..1;
  Slot: 0..DEPTH-1;
  EntryIndex: 0..2*DEPTH-1;
  Generation: 0..FABRIC_RESETS;

  -- data is followed at row 0, column 0 only, since the rules treat every address alike. 3 stands
  -- for data that nobody can expect, after a reset of the front end or a stale write.
  Value: 0..3;

  Request: record
    id: Id;
    write: boolean;
    row: Row;
    column: Column;
    value: Value;
    generation: Generation;
  end;

  Entry: record
    valid: boolean;
    request: Request;
    epoch: boolean;
    dep_valid: boolean;
    dep_slot: Slot;
  end;

  CommandKind: enum { ACT, PRE, REF, CAS };

  Command: record
    kind: CommandKind;
    row: Row;
    request: Request;
    epoch: boolean;
  end;

  Completion: record
    id: Id;
    write: boolean;
    value: Value;
    generation: Generation;
  end;

  Outstanding: record
    valid: boolean;
    write: boolean;
    expected: Value;
  end;

  BankState: record
    open: boolean;
    row: Row;
  end;

const
  READS: 0;
  WRITES: 1;
  UNKNOWN: 3;

var
  -- front end
  generation: Generation;
  outstanding: array [Id] of Outstanding;
  shadow: Value;
  resets_left: 0..FABRIC_RESETS;

  -- ingress FIFO
  ingress: array [0..CHANNEL_DEPTH-1] of Request;
  ingress_count: 0..CHANNEL_DEPTH;

  -- scheduler
  epoch: boolean;
  queue: array [Queue] of array [Slot] of Entry;
  older: array [EntryIndex] of array [EntryIndex] of boolean;
  scheduled_bank: BankState;
  refresh_pending: boolean;
  credits: 0..CREDITS;
  completion_room: 0..COMPLETION_DEPTH;

  -- DFI
  dfi: array [0..CHANNEL_DEPTH-1] of Command;
  dfi_count: 0..CHANNEL_DEPTH;

  -- DRAM bank
  dram_bank: BankState;
  memory: Value;

  -- data path
  descriptor_count: 0..CREDITS;

  -- completion FIFO
  completions: array [0..COMPLETION_DEPTH-1] of Completion;
  completion_count: 0..COMPLETION_DEPTH;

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

procedure clear_entry(q: Queue; s: Slot);
begin
  undefine queue[q][s];
  queue[q][s].valid := false;
  for i: EntryIndex do
    older[index(q, s)][i] := false;
    older[i][index(q, s)] := false;
  end;
end;

function old_epoch_pending(): boolean;
begin
  for q: Queue do
    for s: Slot do
      if queue[q][s].valid then
        if queue[q][s].epoch != epoch then
          return true;
        end;
      end;
    end;
  end;
  for i: 0..CHANNEL_DEPTH-1 do
    if i < dfi_count then
      if dfi[i].kind = CAS then
        if dfi[i].epoch != epoch then
          return true;
        end;
      end;
    end;
  end;
  return false;
end;

function free_slot(q: Queue; var slot: Slot): boolean;
begin
  for s: Slot do
    if !queue[q][s].valid then
      slot := s;
      return true;
    end;
  end;
  return false;
end;

function same_row(q: Queue; s: Slot; row: Row): boolean;
begin
  if queue[q][s].valid then
    return queue[q][s].request.row = row;
  end;
  return false;
end;

-- an entry may take its CAS once its row is open, the entry it depends on has issued, and no
-- older entry of its queue is on the same row

function cas_ready(q: Queue; s: Slot): boolean;
begin
  if !queue[q][s].valid then
    return false;
  end;
  if !scheduled_bank.open then
    return false;
  end;
  if scheduled_bank.row != queue[q][s].request.row | queue[q][s].dep_valid then
    return false;
  end;
  for t: Slot do
    if t != s & same_row(q, t, queue[q][s].request.row) then
      if older[index(q, t)][index(q, s)] then
        return false;
      end;
    end;
  end;
  if CREDIT_CHECK & credits = 0 then
    return false;
  end;
  if COMPLETION_CHECK & completion_room = 0 then
    return false;
  end;
  return dfi_count < CHANNEL_DEPTH;
end;

function row_wanted(row: Row): boolean;
begin
  for q: Queue do
    for s: Slot do
      if same_row(q, s, row) then
        return true;
      end;
    end;
  end;
  return false;
end;

procedure send(c: Command);
begin
  dfi[dfi_count] := c;
  dfi_count := dfi_count + 1;
end;

startstate
begin
  generation := 0;
  for i: Id do
    undefine outstanding[i];
    outstanding[i].valid := false;
  end;
  shadow := 0;
  memory := 0;
  resets_left := FABRIC_RESETS;
  undefine ingress;
  ingress_count := 0;
  epoch := false;
  for q: Queue do
    for s: Slot do
      clear_entry(q, s);
    end;
  end;
  undefine scheduled_bank;
  scheduled_bank.open := false;
  refresh_pending := false;
  credits := CREDITS;
  completion_room := COMPLETION_DEPTH;
  undefine dfi;
  dfi_count := 0;
  undefine dram_bank;
  dram_bank.open := false;
  descriptor_count := 0;
  undefine completions;
  completion_count := 0;
end;

-- front end

ruleset id: Id; write: boolean; row: Row; column: Column do
  rule "request"
    !outstanding[id].valid & ingress_count < CHANNEL_DEPTH & (!PORT_HOLD | !old_epoch_pending())
  ==>
  var
    r: Request;
  begin
    r.id := id;
    r.write := write;
    r.row := row;
    r.column := column;
    r.generation := generation;
    outstanding[id].valid := true;
    outstanding[id].write := write;
    undefine r.value;
    undefine outstanding[id].expected;
    if row = 0 & column = 0 then
      if write then
        if shadow = UNKNOWN then
          r.value := 0;
        else
          r.value := (shadow + 1) % 3;
        end;
        shadow := r.value;
      else
        outstanding[id].expected := shadow;
      end;
    end;
    ingress[ingress_count] := r;
    ingress_count := ingress_count + 1;
  end;
end;

rule "completion"
  completion_count > 0
==>
var
  c: Completion;
begin
  c := completions[0];
  assert c.generation = generation "completion of a request from before the fabric reset";
  assert outstanding[c.id].valid "completion without a request";
  assert outstanding[c.id].write = c.write "completion of the wrong direction";
  if !c.write & !isundefined(outstanding[c.id].expected) then
    if outstanding[c.id].expected != UNKNOWN then
      assert c.value = outstanding[c.id].expected "read does not return the last write";
    end;
  end;
  undefine outstanding[c.id];
  outstanding[c.id].valid := false;
  for i: 0..COMPLETION_DEPTH-1 do
    if i < COMPLETION_DEPTH-1 then
      completions[i] := completions[i + 1];
    end;
  end;
  undefine completions[COMPLETION_DEPTH-1];
  completion_count := completion_count - 1;
  completion_room := completion_room + 1;
end;

-- fabric reset: both FIFOs are emptied, queued requests stay and issue as stale

rule "fabric reset"
  resets_left > 0
==>
begin
  if !EPOCH_HOLD | !old_epoch_pending() then
    epoch := !epoch;
  end;
  generation := generation + 1;
  resets_left := resets_left - 1;
  for i: Id do
    undefine outstanding[i];
    outstanding[i].valid := false;
  end;
  shadow := UNKNOWN;
  undefine ingress;
  ingress_count := 0;
  completion_room := completion_room + completion_count;
  undefine completions;
  completion_count := 0;
end;

-- scheduler

function room_for_head(): boolean;
var
  n: Slot;
begin
  if ingress[0].write then
    return free_slot(WRITES, n);
  end;
  return free_slot(READS, n);
end;

rule "accept"
  ingress_count > 0 & room_for_head()
==>
var
  r: Request;
  q: Queue;
  n: Slot;
  dep_found: boolean;
  dep: Slot;
  youngest: boolean;
begin
  r := ingress[0];
  if r.write then
    q := WRITES;
  else
    q := READS;
  end;
  if free_slot(q, n) then
    dep_found := false;
    if ROW_DEPENDENCY then
      for s: Slot do
        if same_row(other(q), s, r.row) then
          youngest := true;
          for t: Slot do
            if t != s & same_row(other(q), t, r.row) then
              if older[index(other(q), s)][index(other(q), t)] then
                youngest := false;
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
    queue[q][n].valid := true;
    queue[q][n].request := r;
    queue[q][n].epoch := epoch;
    queue[q][n].dep_valid := dep_found;
    if dep_found then
      queue[q][n].dep_slot := dep;
    end;
    for oq: Queue do
      for s: Slot do
        if queue[oq][s].valid & !(oq = q & s = n) then
          older[index(oq, s)][index(q, n)] := true;
        end;
      end;
    end;
    for i: 0..CHANNEL_DEPTH-1 do
      if i < CHANNEL_DEPTH-1 then
        ingress[i] := ingress[i + 1];
      end;
    end;
    undefine ingress[CHANNEL_DEPTH-1];
    ingress_count := ingress_count - 1;
  end;
end;

ruleset row: Row do
  rule "ACT"
    !scheduled_bank.open & !refresh_pending & row_wanted(row) & dfi_count < CHANNEL_DEPTH
  ==>
  var
    c: Command;
  begin
    undefine c;
    c.kind := ACT;
    c.row := row;
    send(c);
    scheduled_bank.open := true;
    scheduled_bank.row := row;
  end;
end;

rule "PRE"
  scheduled_bank.open & dfi_count < CHANNEL_DEPTH &
  (refresh_pending | row_wanted((scheduled_bank.row + 1) % 2))
==>
var
  c: Command;
begin
  undefine c;
  c.kind := PRE;
  send(c);
  undefine scheduled_bank;
  scheduled_bank.open := false;
end;

rule "refresh due"
  !refresh_pending
==>
begin
  refresh_pending := true;
end;

rule "REF"
  refresh_pending & !scheduled_bank.open & dfi_count < CHANNEL_DEPTH
==>
var
  c: Command;
begin
  undefine c;
  c.kind := REF;
  send(c);
  refresh_pending := false;
end;

ruleset q: Queue; s: Slot do
  rule "CAS"
    cas_ready(q, s)
  ==>
  var
    c: Command;
  begin
    undefine c;
    c.kind := CAS;
    c.row := queue[q][s].request.row;
    c.request := queue[q][s].request;
    c.epoch := queue[q][s].epoch;
    send(c);

    assert descriptor_count < CREDITS "descriptor with no room in the data path";
    descriptor_count := descriptor_count + 1;
    if credits > 0 then
      credits := credits - 1;
    end;
    if completion_room > 0 then
      completion_room := completion_room - 1;
    end;

    for t: Slot do
      if queue[other(q)][t].valid then
        if queue[other(q)][t].dep_valid then
          if queue[other(q)][t].dep_slot = s then
            queue[other(q)][t].dep_valid := false;
            undefine queue[other(q)][t].dep_slot;
          end;
        end;
      end;
    end;
    clear_entry(q, s);
  end;
end;

-- data path: a descriptor is used and its credit returns

rule "descriptor taken"
  descriptor_count > 0
==>
begin
  descriptor_count := descriptor_count - 1;
  if credits < CREDITS then
    credits := credits + 1;
  end;
end;

-- DRAM bank: a command that its state does not expect is an error

rule "DRAM command"
  dfi_count > 0
==>
var
  c: Command;
  done: Completion;
begin
  c := dfi[0];
  for i: 0..CHANNEL_DEPTH-1 do
    if i < CHANNEL_DEPTH-1 then
      dfi[i] := dfi[i + 1];
    end;
  end;
  undefine dfi[CHANNEL_DEPTH-1];
  dfi_count := dfi_count - 1;

  if c.kind = ACT then
    assert !dram_bank.open "ACT to an open bank";
    dram_bank.open := true;
    dram_bank.row := c.row;
  elsif c.kind = PRE then
    assert dram_bank.open "PRE to a precharged bank";
    undefine dram_bank;
    dram_bank.open := false;
  elsif c.kind = REF then
    assert !dram_bank.open "REFpb to an open bank";
  else
    assert dram_bank.open "CAS to a precharged bank";
    assert dram_bank.row = c.row "CAS to a bank open on another row";
    if c.request.write & c.row = 0 & c.request.column = 0 then
      if c.epoch = epoch then
        memory := c.request.value;
      else
        memory := UNKNOWN;
      end;
    end;
    if c.epoch = epoch then
      assert completion_count < COMPLETION_DEPTH "completion with no room in the completion FIFO";
      done.id := c.request.id;
      done.write := c.request.write;
      done.generation := c.request.generation;
      undefine done.value;
      if !c.request.write & c.row = 0 & c.request.column = 0 then
        done.value := memory;
      end;
      completions[completion_count] := done;
      completion_count := completion_count + 1;
    elsif completion_room < COMPLETION_DEPTH then
      completion_room := completion_room + 1;
    end;
  end;
end;
