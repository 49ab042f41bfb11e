-- DDR3 command protocol between one channel and its device, two banks, one rule firing per DRAM clock

-- Timing is in DRAM clocks (nCK). The values are small, and tRRD and tFAW
-- still bind. RL is the read round trip from RD to the beat at the compare.
const
  BANKS: 2;
  COLUMNS: 2;
  TAGS: 2;
  TRCD: 2;
  TRP: 2;
  TRAS: 3;
  TRC: 5;
  TRRD: 4;
  TFAW: 18;
  TRTP: 2;
  TWR_PRE: 5;
  TRFC: 4;
  RL: 10;
  RETURNS: 3;
  PHASE_STARTS: 2;
  REFRESHES: 2;
  CLOSES: 1;
  REWINDS: 2;
  IDLE_MAX: 12;
  REF_WAIT_MAX: 20;

type
  bank_t: 0..BANKS-1;
  column_t: 0..COLUMNS-1;
  count_t: 0..COLUMNS;
  row_t: 0..1;
  tag_t: 0..TAGS-1;
  return_t: 0..RETURNS-1;
  kind_t: enum {IDLE, WRITE, HAMMER, READ};
  command_t: enum {NOP, ACT, PRE, RD, WR, REF};

  command: record
    kind: command_t;
    bank: bank_t;
    row: row_t;
    column: column_t;
  end;

  -- read beat on its way back from the device
  beat: record
    valid: boolean;
    bank: bank_t;
    row: row_t;
    column: column_t;
    age: 0..RL;
  end;

  tag: record
    valid: boolean;
    bank: bank_t;
    column: column_t;
    discard: boolean;
  end;

  -- what the device knows of one bank
  dram_bank: record
    open: boolean;
    row: row_t;
    since_act: 0..TRC;
    since_pre: 0..TRP;
    since_read: 0..TRTP;
    since_write: 0..TWR_PRE;
  end;

  -- one bank scheduler: its list entry's rows still to open, and its row
  scheduler: record
    openings: 0..2;
    row: row_t;
    open: boolean;
    issued: count_t;
    compared: count_t;
    closing: boolean;
  end;

var
  -- device
  dram: array[bank_t] of dram_bank;
  since_any_act: 0..TRRD;
  window: array[0..3] of 0..TFAW;
  since_ref: 0..TRFC;
  phase: 0..3;
  returning: array[return_t] of beat;

  -- channel
  kind: kind_t;
  refresh_in_hammer: boolean;
  sched: array[bank_t] of scheduler;
  tags: array[tag_t] of tag;
  refresh_due: boolean;
  last_act_bank: bank_t;

  -- surroundings and watchdogs
  starts_left: 0..PHASE_STARTS;
  refreshes_left: 0..REFRESHES;
  closes_left: 0..CLOSES;
  rewinds_left: 0..REWINDS;
  idle: 0..IDLE_MAX;
  ref_wait: 0..REF_WAIT_MAX;

function refresh_allowed(): boolean;
begin
  return kind != HAMMER | refresh_in_hammer;
end;

function refresh_blocks(): boolean;
begin
  return refresh_due & refresh_allowed();
end;

function beats_in_flight(b: bank_t): boolean;
begin
  return exists t: tag_t do tags[t].valid & tags[t].bank = b endexists;
end;

function tag_room(): boolean;
begin
  return !tags[TAGS - 1].valid;
end;

function stopping(b: bank_t): boolean;
begin
  return sched[b].closing | refresh_blocks();
end;

-- the scheduler's row is finished and may be closed once timing allows
function row_finished(b: bank_t): boolean;
begin
  switch kind
  case HAMMER:
    return true;
  case WRITE:
    return sched[b].issued = COLUMNS | stopping(b);
  case READ:
    return (sched[b].compared = COLUMNS | stopping(b)) & !beats_in_flight(b);
  else
    return true;
  end;
end;

function pre_ready(b: bank_t): boolean;
begin
  return sched[b].open & row_finished(b)
    & dram[b].since_act >= TRAS
    & dram[b].since_read >= TRTP
    & dram[b].since_write >= TWR_PRE;
end;

function column_ready(b: bank_t): boolean;
begin
  if (kind != WRITE & kind != READ) | !sched[b].open | stopping(b) | phase != 0 then
    return false;
  end;
  if dram[b].since_act < TRCD | sched[b].issued = COLUMNS then
    return false;
  end;
  switch kind
  case WRITE:
    return true;
  case READ:
    return tag_room();
  else
    return false;
  end;
end;

function act_ready(b: bank_t): boolean;
begin
  if kind = IDLE | sched[b].open | sched[b].openings = 0 | refresh_blocks() then
    return false;
  end;
  return dram[b].since_act >= TRC & dram[b].since_pre >= TRP
    & since_any_act >= TRRD & window[3] >= TFAW & since_ref >= TRFC;
end;

function ref_ready(): boolean;
begin
  return refresh_blocks() & phase = 0 & since_ref >= TRFC
    & forall b: bank_t do !sched[b].open & dram[b].since_pre >= TRP endforall;
end;

-- The channel's choice for this clock: REF, then PRE and column commands,
-- which are decided ahead and keep their slot, then an ACT in the slot left.
function choose(): command;
var c: command; b: bank_t;
begin
  undefine c;
  c.kind := NOP;
  if ref_ready() then
    c.kind := REF;
    return c;
  end;
  for i: bank_t do
    if c.kind = NOP & pre_ready(i) then
      c.kind := PRE;
      c.bank := i;
    end;
  end;
  for i: bank_t do
    if c.kind = NOP & column_ready(i) then
      if kind = READ then
        c.kind := RD;
      else
        c.kind := WR;
      end;
      c.bank := i;
      c.column := sched[i].issued;
    end;
  end;
  for i: 1..BANKS do
    b := (last_act_bank + i) % BANKS;
    if c.kind = NOP & act_ready(b) then
      c.kind := ACT;
      c.bank := b;
      c.row := sched[b].row;
    end;
  end;
  return c;
end;

procedure age_by_one();
begin
  for b: bank_t do
    if dram[b].since_act < TRC then dram[b].since_act := dram[b].since_act + 1; end;
    if dram[b].since_pre < TRP then dram[b].since_pre := dram[b].since_pre + 1; end;
    if dram[b].since_read < TRTP then dram[b].since_read := dram[b].since_read + 1; end;
    if dram[b].since_write < TWR_PRE then dram[b].since_write := dram[b].since_write + 1; end;
  end;
  if since_any_act < TRRD then since_any_act := since_any_act + 1; end;
  for i: 0..3 do
    if window[i] < TFAW then window[i] := window[i] + 1; end;
  end;
  if since_ref < TRFC then since_ref := since_ref + 1; end;
  phase := (phase + 1) % 4;
end;

-- device: every command is checked against the bank state it finds
procedure device(c: command);
begin
  switch c.kind
  case ACT:
    assert !dram[c.bank].open "ACT to an open bank";
    assert dram[c.bank].since_act >= TRC "tRC";
    assert dram[c.bank].since_pre >= TRP "tRP";
    assert since_any_act >= TRRD "tRRD";
    assert window[3] >= TFAW "tFAW";
    assert since_ref >= TRFC "tRFC";
    dram[c.bank].open := true;
    dram[c.bank].row := c.row;
    dram[c.bank].since_act := 0;
    since_any_act := 0;
    for i: 1..3 do
      window[4 - i] := window[3 - i];
    end;
    window[0] := 0;
  case PRE:
    assert dram[c.bank].open "PRE to a closed bank";
    assert dram[c.bank].since_act >= TRAS "tRAS";
    assert dram[c.bank].since_read >= TRTP "tRTP";
    assert dram[c.bank].since_write >= TWR_PRE "tWR";
    dram[c.bank].open := false;
    undefine dram[c.bank].row;
    dram[c.bank].since_pre := 0;
  case RD, WR:
    assert dram[c.bank].open "column command to a closed bank";
    assert phase = 0 "column command off phase 0";
    assert dram[c.bank].since_act >= TRCD "tRCD";
    if c.kind = RD then
      dram[c.bank].since_read := 0;
      for r: return_t do
        if !returning[r].valid & (r = 0 | returning[r - 1].valid) then
          returning[r].valid := true;
          returning[r].bank := c.bank;
          returning[r].row := dram[c.bank].row;
          returning[r].column := c.column;
          returning[r].age := 0;
          return;
        end;
      end;
      error "read return queue overflow";
    else
      dram[c.bank].since_write := 0;
    end;
  case REF:
    assert phase = 0 "REF off phase 0";
    assert forall b: bank_t do !dram[b].open endforall "REF with a bank open";
    assert forall b: bank_t do dram[b].since_pre >= TRP endforall "REF before tRP";
    assert since_ref >= TRFC "REF before tRFC";
    since_ref := 0;
  else
  end;
end;

-- channel: its own record of what it has sent
procedure channel(c: command);
var b: bank_t;
begin
  if c.kind = NOP then
    return;
  end;
  if c.kind = REF then
    refresh_due := false;
    return;
  end;
  b := c.bank;
  switch c.kind
  case ACT:
    sched[b].open := true;
    last_act_bank := b;
  case PRE:
    sched[b].open := false;
    sched[b].closing := false;
    if kind = HAMMER then
      sched[b].openings := sched[b].openings - 1;
    elsif kind = WRITE & sched[b].issued = COLUMNS then
      sched[b].openings := sched[b].openings - 1;
      sched[b].issued := 0;
      sched[b].row := 1;
    elsif kind = READ & sched[b].compared = COLUMNS then
      sched[b].openings := 0;
    elsif kind = READ then
      sched[b].issued := sched[b].compared;
    end;
    if sched[b].openings = 0 then
      undefine sched[b].row;
      undefine sched[b].issued;
      undefine sched[b].compared;
    end;
  case RD:
    for t: tag_t do
      if !tags[t].valid & (t = 0 | tags[t - 1].valid) then
        tags[t].valid := true;
        tags[t].bank := b;
        tags[t].column := c.column;
        tags[t].discard := false;
        sched[b].issued := sched[b].issued + 1;
        return;
      end;
    end;
    error "RD issued without tag room";
  case WR:
    sched[b].issued := sched[b].issued + 1;
  else
  end;
end;

-- a beat at the compare: in order, then accepted, discarded or rewound
procedure compare(rewind: boolean);
var head: beat; front: tag;
begin
  head := returning[0];
  for r: 0..RETURNS-2 do
    returning[r] := returning[r + 1];
  end;
  undefine returning[RETURNS - 1];
  returning[RETURNS - 1].valid := false;

  front := tags[0];
  for t: 0..TAGS-2 do
    tags[t] := tags[t + 1];
  end;
  undefine tags[TAGS - 1];
  tags[TAGS - 1].valid := false;

  assert front.valid "beat without a tag";
  assert front.bank = head.bank & front.column = head.column "beat out of order";
  assert head.row = 1 "beat from a row other than the victim";
  if front.discard then
    return;
  end;
  if rewind then
    rewinds_left := rewinds_left - 1;
    sched[head.bank].issued := head.column;
    for t: tag_t do
      if tags[t].valid & tags[t].bank = head.bank then
        tags[t].discard := true;
      end;
    end;
  else
    assert head.column = sched[head.bank].compared "beat compared twice or skipped";
    sched[head.bank].compared := sched[head.bank].compared + 1;
  end;
end;

function beat_arrives(): boolean;
begin
  return returning[0].valid & returning[0].age = RL - 1;
end;

function phase_over(): boolean;
begin
  return forall b: bank_t do sched[b].openings = 0 & !sched[b].open endforall
    & !tags[0].valid;
end;

startstate
begin
  for b: bank_t do
    dram[b].open := false;
    undefine dram[b].row;
    dram[b].since_act := TRC;
    dram[b].since_pre := TRP;
    dram[b].since_read := TRTP;
    dram[b].since_write := TWR_PRE;
    sched[b].openings := 0;
    undefine sched[b].row;
    sched[b].open := false;
    undefine sched[b].issued;
    undefine sched[b].compared;
    sched[b].closing := false;
  end;
  since_any_act := TRRD;
  for i: 0..3 do
    window[i] := TFAW;
  end;
  since_ref := TRFC;
  phase := 0;
  for r: return_t do
    undefine returning[r];
    returning[r].valid := false;
  end;
  kind := IDLE;
  undefine refresh_in_hammer;
  for t: tag_t do
    undefine tags[t];
    tags[t].valid := false;
  end;
  refresh_due := false;
  last_act_bank := BANKS - 1;
  starts_left := PHASE_STARTS;
  refreshes_left := REFRESHES;
  closes_left := CLOSES;
  rewinds_left := REWINDS;
  idle := 0;
  ref_wait := 0;
end;

-- host starts a phase with one list entry in each bank of the mask
ruleset start_kind: kind_t; mask: 1..3; allow_refresh: boolean do
rule "start phase"
  kind = IDLE & starts_left > 0 & start_kind != IDLE
  & (start_kind != HAMMER -> !allow_refresh)
==>
begin
  starts_left := starts_left - 1;
  kind := start_kind;
  if kind = HAMMER then
    refresh_in_hammer := allow_refresh;
  end;
  for b: bank_t do
    if ((mask >> b) & 1) = 1 then
      switch kind
      case WRITE:
        sched[b].openings := 2;
        sched[b].row := 0;
        sched[b].issued := 0;
      case HAMMER:
        sched[b].openings := 2;
        sched[b].row := 0;
      case READ:
        sched[b].openings := 1;
        sched[b].row := 1;
        sched[b].issued := 0;
        sched[b].compared := 0;
      else
      end;
    end;
  end;
end;
end;

rule "refresh falls due"
  !refresh_due & refreshes_left > 0
==>
begin
  refreshes_left := refreshes_left - 1;
  refresh_due := true;
end;

-- open limit reached or flip log full
ruleset b: bank_t do
rule "close read row"
  kind = READ & sched[b].open & !sched[b].closing & closes_left > 0
==>
begin
  closes_left := closes_left - 1;
  sched[b].closing := true;
end;
end;

-- one DRAM clock; rewind: the arriving beat has differences and finds the
-- mismatch buffer full
ruleset rewind: boolean do
rule "clock"
  rewind -> (beat_arrives() & !tags[0].discard & rewinds_left > 0)
==>
var c: command; arriving: boolean;
begin
  arriving := beat_arrives();
  for r: return_t do
    if returning[r].valid then
      returning[r].age := returning[r].age + 1;
    end;
  end;
  if arriving then
    compare(rewind);
  end;

  c := choose();
  device(c);
  channel(c);
  age_by_one();

  if kind != IDLE & phase_over() then
    kind := IDLE;
    undefine refresh_in_hammer;
  end;

  -- progress: some command must follow within a bounded wait
  if c.kind != NOP | (kind = IDLE & !refresh_blocks()) then
    idle := 0;
  else
    assert idle < IDLE_MAX "no command while work is pending";
    idle := idle + 1;
  end;
  if refresh_blocks() then
    assert ref_wait < REF_WAIT_MAX "REF held off";
    ref_wait := ref_wait + 1;
  else
    ref_wait := 0;
  end;
end;
end;

invariant "channel and device agree on open banks"
  forall b: bank_t do sched[b].open = dram[b].open endforall;
