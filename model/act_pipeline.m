-- Activate loop and exposure update pipeline of one channel, one rule firing per DFI cycle

-- Timing is in DRAM clocks (nCK), four to a DFI cycle. The values are small
-- but keep the relations the design relies on: tRRD of at least 4 and not a
-- multiple of 4, tRC = tRAS + tRP, and a tFAW that binds with two banks.
-- With tRP below 4 and tRC below 12 together, two ACTs of one bank meet in
-- the update pipeline and a count is lost (tRAS 5, tRP 3, tRC 8 shows it).
const
  BANKS: 2;
  VICTIMS: 2;
  ROWS: 4;
  PHASES: 4;
  TRRD: 5;
  TRAS: 7;
  TRP: 5;
  TRC: 12;
  TFAW: 26;
  EXPOSURE_MAX: 2;
  STARVE_MAX: 8;

type
  bank_t: 0..BANKS-1;
  victim_t: 0..VICTIMS-1;
  row_t: 0..ROWS-1;
  phase_t: 0..PHASES-1;
  slot_t: 0..PHASES;
  reach_t: 0..TFAW+PHASES;
  count_t: 0..EXPOSURE_MAX;
  stage_t: 1..3;

  bank_state: record
    open: boolean;
    act_age: 0..TRC;
    pre_age: 0..TRP;
    pre_now: slot_t;
    starve: 0..STARVE_MAX;
  end;

  update: record
    valid: boolean;
    bank: bank_t;
    row: row_t;
    copy: boolean;
    victim: victim_t;
    expected: count_t;
    table_read: array[victim_t] of count_t;
    result: array[victim_t] of count_t;
    copied: count_t;
  end;

var
  bank: array[bank_t] of bank_state;
  column_now: boolean;
  last_act_age: 0..TRRD;
  window: array[0..3] of 0..TFAW;
  last_pick: bank_t;
  exposure: array[victim_t] of count_t;
  reference: array[victim_t] of count_t;
  stage: array[stage_t] of update;

-- Both victims are in bank 0, at physical rows 1 and 2, so rows 0 to 3 reach
-- each of them at distance 0, 1 and 2. Bank 1 has none: its ACTs compete for
-- phases and pass through the pipeline without touching the table.
function victim_row(v: victim_t): row_t;
begin
  return 1 + v;
end;

function distance(a: row_t; b: row_t): 0..ROWS;
begin
  if a >= b then
    return a - b;
  else
    return b - a;
  end;
end;

function is_victim(r: row_t): boolean;
begin
  return exists v: victim_t do victim_row(v) = r endexists;
end;

function victim_of(r: row_t): victim_t;
begin
  for v: victim_t do
    if victim_row(v) = r then
      return v;
    end;
  end;
  error "not a victim row";
end;

function counted(value: count_t; v: victim_t; r: row_t): count_t;
var d: 0..ROWS;
begin
  d := distance(victim_row(v), r);
  if d = 0 then
    return 0;
  elsif d <= 2 then
    if value = EXPOSURE_MAX then
      return EXPOSURE_MAX;
    else
      return value + 1;
    end;
  else
    return value;
  end;
end;

function later(a: reach_t; b: reach_t): reach_t;
begin
  if a > b then
    return a;
  else
    return b;
  end;
end;

function gap(need: 0..TFAW; age: 0..TFAW): reach_t;
begin
  if age >= need then
    return 0;
  else
    return need - age;
  end;
end;

-- taken phases of this cycle: column command and the PREs decided last cycle
function taken(p: phase_t): boolean;
begin
  if column_now & p = 0 then
    return true;
  end;
  return exists b: bank_t do bank[b].pre_now = p endexists;
end;

-- earliest phase of this cycle at which bank b's own timers allow an ACT
function bank_ready(b: bank_t): reach_t;
var e: reach_t;
begin
  if bank[b].pre_now != PHASES then
    e := bank[b].pre_now + TRP;
  else
    e := gap(TRP, bank[b].pre_age);
  end;
  return later(e, gap(TRC, bank[b].act_age));
end;

function wants_act(b: bank_t): boolean;
begin
  return !bank[b].open | bank[b].pre_now != PHASES;
end;

-- phase at which bank b would issue its ACT this cycle, PHASES if none
function act_phase(b: bank_t): slot_t;
var e: reach_t;
begin
  if !wants_act(b) then
    return PHASES;
  end;
  e := later(bank_ready(b), later(gap(TRRD, last_act_age), gap(TFAW, window[3])));
  for p: phase_t do
    if p >= e & !taken(p) then
      return p;
    end;
  end;
  return PHASES;
end;

-- earliest phase wins, round robin from the bank after the last pick among ties
function pick(): 0..BANKS;
var best: 0..BANKS; best_phase: slot_t; b: bank_t; p: slot_t;
begin
  best := BANKS;
  best_phase := PHASES;
  for i: 1..BANKS do
    b := (last_pick + i) % BANKS;
    p := act_phase(b);
    if p < best_phase then
      best := b;
      best_phase := p;
    end;
  end;
  return best;
end;

function any_open(): boolean;
begin
  return exists b: bank_t do bank[b].open & bank[b].pre_now = PHASES endexists;
end;

procedure clear_update(var u: update);
begin
  undefine u;
  u.valid := false;
end;

startstate
begin
  for b: bank_t do
    bank[b].open := false;
    bank[b].act_age := TRC;
    bank[b].pre_age := TRP;
    bank[b].pre_now := PHASES;
    bank[b].starve := 0;
  end;
  for v: victim_t do
    exposure[v] := 0;
    reference[v] := 0;
  end;
  column_now := false;
  last_act_age := TRRD;
  for i: 0..3 do
    window[i] := TFAW;
  end;
  last_pick := BANKS - 1;
  for s: stage_t do
    clear_update(stage[s]);
  end;
end;

-- One DFI cycle. The parameters are the surroundings: the row of this
-- cycle's ACT, whether it is the first read-phase ACT of a victim (which
-- copies the exposure into a read context), whether a column command takes
-- phase 0 next cycle, and which open banks keep their row for another cycle.
ruleset row: row_t; copy: boolean; column_next: boolean; hold: 0..3 do
rule "cycle"
  (copy -> is_victim(row))
  & ((row = 0 & !copy) | pick() = 0)
  & (column_next -> any_open())
  & (forall b: bank_t do
       (((hold >> b) & 1) = 1) -> (bank[b].open & bank[b].pre_now = PHASES)
     endforall)
==>
var
  winner: 0..BANKS;
  phase: slot_t;
  pre_next: array[bank_t] of slot_t;
  used_next: array[phase_t] of boolean;
  earliest: reach_t;
  next_stage: array[stage_t] of update;
begin
  -- commands already placed in this cycle
  for b: bank_t do
    if bank[b].pre_now != PHASES then
      assert !(column_now & bank[b].pre_now = 0) "PRE and column command on one phase";
      for c: bank_t do
        if c != b then
          assert bank[c].pre_now != bank[b].pre_now "two PREs on one phase";
        end;
      end;
      assert bank[b].open "PRE to a closed bank";
      assert bank[b].act_age + bank[b].pre_now >= TRAS "tRAS";
    end;
  end;

  -- activate loop
  winner := pick();
  phase := PHASES;
  if winner != BANKS then
    phase := act_phase(winner);
    assert !(column_now & phase = 0) "ACT and column command on one phase";
    for b: bank_t do
      assert bank[b].pre_now != phase "ACT and PRE on one phase";
    end;
    if bank[winner].pre_now != PHASES then
      assert bank[winner].pre_now + TRP <= phase "tRP";
    else
      assert !bank[winner].open "ACT to an open bank";
      assert bank[winner].pre_age + phase >= TRP "tRP";
    end;
    assert bank[winner].act_age + phase >= TRC "tRC";
    assert last_act_age + phase >= TRRD "tRRD";
    assert window[3] + phase >= TFAW "tFAW";
  end;

  -- PREs for the next cycle, decided from this cycle's registered state
  for p: phase_t do
    used_next[p] := column_next & p = 0;
  end;
  for b: bank_t do
    pre_next[b] := PHASES;
    if bank[b].open & bank[b].pre_now = PHASES & ((hold >> b) & 1) = 0 then
      earliest := gap(TRAS, bank[b].act_age);
      if earliest >= PHASES then
        earliest := earliest - PHASES;
      else
        earliest := 0;
      end;
      for p: phase_t do
        if pre_next[b] = PHASES & p >= earliest & !used_next[p] then
          pre_next[b] := p;
          used_next[p] := true;
        end;
      end;
    end;
  end;

  -- exposure update pipeline: stage 1 reads the table, stage 2 counts and
  -- copies, stage 3 writes back. Nothing is bypassed.
  for s: stage_t do
    clear_update(next_stage[s]);
  end;
  if stage[2].valid then
    next_stage[3] := stage[2];
  end;
  if stage[2].valid & stage[2].bank = 0 then
    for v: victim_t do
      next_stage[3].result[v] := counted(stage[2].table_read[v], v, stage[2].row);
    end;
    if stage[2].copy then
      next_stage[3].copied := stage[2].table_read[stage[2].victim];
    end;
  end;
  if stage[1].valid then
    next_stage[2] := stage[1];
    if stage[1].bank = 0 then
      for v: victim_t do
        next_stage[2].table_read[v] := exposure[v];
      end;
    end;
  end;
  if winner != BANKS then
    next_stage[1].valid := true;
    next_stage[1].bank := winner;
    if winner = 0 then
      next_stage[1].row := row;
      next_stage[1].copy := copy;
      if copy then
        next_stage[1].victim := victim_of(row);
        next_stage[1].expected := reference[victim_of(row)];
      end;
      for v: victim_t do
        reference[v] := counted(reference[v], v, row);
      end;
    end;
  end;
  if stage[3].valid & stage[3].bank = 0 then
    for v: victim_t do
      exposure[v] := stage[3].result[v];
    end;
    if stage[3].copy then
      assert stage[3].copied = stage[3].expected "read context got a wrong exposure";
    end;
  end;
  stage := next_stage;
  for s: stage_t do
    for t: stage_t do
      if s < t & stage[s].valid & stage[t].valid then
        assert stage[s].bank != stage[t].bank "two ACTs of one bank in the update pipeline";
      end;
    end;
  end;

  -- bank state and ages at the start of the next cycle
  for b: bank_t do
    if bank[b].pre_now != PHASES then
      bank[b].open := false;
      if PHASES - bank[b].pre_now >= TRP then
        bank[b].pre_age := TRP;
      else
        bank[b].pre_age := PHASES - bank[b].pre_now;
      end;
    elsif bank[b].pre_age + PHASES >= TRP then
      bank[b].pre_age := TRP;
    else
      bank[b].pre_age := bank[b].pre_age + PHASES;
    end;
    if b = winner then
      bank[b].open := true;
      bank[b].act_age := PHASES - phase;
      bank[b].starve := 0;
    else
      if bank[b].act_age + PHASES >= TRC then
        bank[b].act_age := TRC;
      else
        bank[b].act_age := bank[b].act_age + PHASES;
      end;
      if !bank[b].open then
        assert bank[b].starve < STARVE_MAX "bank waits too long for its ACT";
        bank[b].starve := bank[b].starve + 1;
      end;
    end;
    bank[b].pre_now := pre_next[b];
  end;
  if winner != BANKS then
    last_act_age := PHASES - phase;
    for i: 1..3 do
      window[4 - i] := window[3 - i];
    end;
    window[0] := PHASES - phase;
    last_pick := winner;
  end;
  for i: 0..3 do
    if !(winner != BANKS & i = 0) then
      if window[i] + PHASES >= TFAW then
        window[i] := TFAW;
      else
        window[i] := window[i] + PHASES;
      end;
    end;
  end;
  if winner = BANKS then
    if last_act_age + PHASES >= TRRD then
      last_act_age := TRRD;
    else
      last_act_age := last_act_age + PHASES;
    end;
  end;
  column_now := column_next;
end;
end;

invariant "table matches the count of neighbor ACTs once its updates have landed"
  (!exists s: stage_t do stage[s].valid & stage[s].bank = 0 endexists)
  -> forall v: victim_t do exposure[v] = reference[v] endforall;
