-- Pseudo-channel command pick

const
  BANK_COUNT: 4;
  ROW_COUNT: 2;
  COLUMN_COUNT: 1;
  QUEUE_DEPTH: 3;
  AGE_LIMIT: 2;
  WAIT_BOUND: 13;
  REFRESH_BOUND: 6;
  REFRESH_COUNT: 1;

  -- Timers shrunk to one and two cycles
  T_RCD: 2;
  T_RP: 2;
  T_RAS: 2;
  T_RTP: 2;
  T_WR: 2;
  T_RRD_S: 2;
  T_RRD_L: 2;
  T_CCD_S: 1;
  T_CCD_L: 2;
  T_WTR_S: 2;
  T_WTR_L: 2;
  T_RTW: 2;
  T_RFC: 2;

  -- Saturate command ages at one cycle, because no timer is longer than two
  AGE_MAX: 1;

type
  bank_t: 0..BANK_COUNT-1;
  group_t: 0..1;
  row_t: scalarset(ROW_COUNT);
  column_t: scalarset(COLUMN_COUNT);
  index_t: 0..QUEUE_DEPTH-1;
  age_t: 0..AGE_MAX;
  wait_t: 0..WAIT_BOUND+1;

  row_op_t: enum { Act, Pre, Prea, Ref };
  bank_phase_t: enum { Unknown, Closed, Open };

  -- queue entry with its registered bits
  entry_t: record
    valid: boolean;
    write: boolean;
    bank: bank_t;
    row: row_t;
    column: column_t;
    hit: boolean;
    closed: boolean;
    ready: boolean;
  end;

  row_command_t: record
    valid: boolean;
    op: row_op_t;
    bank: bank_t;
    row: row_t;
  end;

  column_command_t: record
    valid: boolean;
    write: boolean;
    bank: bank_t;
    row: row_t;
  end;

  -- bank registers, also read by the timing checker
  bank_state_t: record
    phase: bank_phase_t;
    row: row_t;
    since_act: age_t;
    since_pre: age_t;
    since_rd: age_t;
    since_wr: age_t;
    since_ref: age_t;
  end;

var
  queue: array [index_t] of entry_t;
  bank: array [bank_t] of bank_state_t;
  recovering: boolean;

  row_out: row_command_t;
  column_out: column_command_t;

  refresh_pending: boolean;
  refresh_bank: bank_t;
  refresh_next: bank_t;
  refreshes_left: 0..REFRESH_COUNT;
  refresh_closed: boolean;
  refresh_ready: boolean;
  refresh_wait: 0..REFRESH_BOUND+1;

  oldest_wait: wait_t;

function group_of(b: bank_t): group_t;
begin
  return b % 2;
end;

function distance(age: age_t): 1..AGE_MAX+1;
begin
  return age + 1;
end;

-- Decide from the bank registers whether a command is timer-legal at the
-- cycle after next, which is when a bit registered now is used
function timer_ready(b: bank_t; write: boolean; column: boolean): boolean;
begin
  alias x: bank[b] do
    if x.phase = Unknown then
      return false;
    end;
    if x.since_ref + 2 < T_RFC then
      return false;
    end;
    if column then
      if x.since_act + 2 < T_RCD then
        return false;
      end;
      for c: bank_t do
        alias y: bank[c] do
          if group_of(c) = group_of(b) then
            if y.since_rd + 2 < T_CCD_L | y.since_wr + 2 < T_CCD_L then return false; end;
            if !write & y.since_wr + 2 < T_WTR_L then return false; end;
          else
            if y.since_rd + 2 < T_CCD_S | y.since_wr + 2 < T_CCD_S then return false; end;
            if !write & y.since_wr + 2 < T_WTR_S then return false; end;
          end;
          if write & y.since_rd + 2 < T_RTW then return false; end;
        end;
      end;
      return true;
    elsif x.phase = Closed then
      if x.since_pre + 2 < T_RP then
        return false;
      end;
      for c: bank_t do
        if c != b & group_of(c) = group_of(b) & bank[c].since_act + 2 < T_RRD_L then return false; end;
        if group_of(c) != group_of(b) & bank[c].since_act + 2 < T_RRD_S then return false; end;
      end;
      return true;
    else
      return x.since_act + 2 >= T_RAS
           & x.since_rd + 2 >= T_RTP
           & x.since_wr + 2 >= T_WR;
    end;
  end;
end;

-- Load the registered bits of one entry
procedure register_bits(var e: entry_t);
begin
  alias x: bank[e.bank] do
    e.hit := x.phase = Open & x.row = e.row;
    e.closed := x.phase = Closed;
    e.ready := timer_ready(e.bank, e.write, e.hit);
  end;
end;

-- Mask what the commands now on the slots change
function row_masked(b: bank_t): boolean;
begin
  return (row_out.valid & (row_out.op = Prea | row_out.op = Ref))
       | (row_out.valid & (row_out.op = Act | row_out.op = Pre) & row_out.bank = b)
       | (column_out.valid & group_of(column_out.bank) = group_of(b));
end;

function entry_masked(e: entry_t): boolean;
begin
  return row_masked(e.bank)
       | (column_out.valid & e.hit & e.write != column_out.write)
       | (row_out.valid & row_out.op = Act & !e.hit & e.closed);
end;

function same_address_older(i: index_t): boolean;
begin
  return exists j: index_t do
    j < i & queue[j].valid
    & queue[j].bank = queue[i].bank
    & queue[j].row = queue[i].row
    & queue[j].column = queue[i].column
  end;
end;

function eligible(i: index_t): boolean;
begin
  return queue[i].valid
       & !entry_masked(queue[i])
       & !same_address_older(i)
       & (oldest_wait < AGE_LIMIT | i = 0)
       & !(refresh_pending & queue[i].bank = refresh_bank);
end;

-- Check one row command against the timing rules
procedure check_row(c: row_command_t);
begin
  switch c.op
  case Act:
    assert bank[c.bank].phase = Closed "ACT to a bank that is not closed";
    assert distance(bank[c.bank].since_pre) >= T_RP "tRP";
    assert distance(bank[c.bank].since_ref) >= T_RFC "tRFC";
    for b: bank_t do
      if b != c.bank then
        if group_of(b) = group_of(c.bank) then
          assert distance(bank[b].since_act) >= T_RRD_L "tRRD_L";
        else
          assert distance(bank[b].since_act) >= T_RRD_S "tRRD_S";
        end;
      end;
    end;
  case Pre:
    assert bank[c.bank].phase = Open "PRE to a bank that is not open";
    assert distance(bank[c.bank].since_act) >= T_RAS "tRAS";
    assert distance(bank[c.bank].since_rd) >= T_RTP "tRTP";
    assert distance(bank[c.bank].since_wr) >= T_WR "tWR";
    assert distance(bank[c.bank].since_ref) >= T_RFC "tRFC";
  case Prea:
    for b: bank_t do
      if bank[b].phase = Open then
        assert distance(bank[b].since_act) >= T_RAS "tRAS before PREA";
      end;
      assert distance(bank[b].since_rd) >= T_RTP "tRTP before PREA";
      assert distance(bank[b].since_wr) >= T_WR "tWR before PREA";
      assert distance(bank[b].since_ref) >= T_RFC "tRFC before PREA";
    end;
  case Ref:
    assert bank[c.bank].phase = Closed "REF to a bank that is not closed";
    assert distance(bank[c.bank].since_pre) >= T_RP "tRP before REF";
    assert distance(bank[c.bank].since_ref) >= T_RFC "tRFC";
  end;
end;

-- Check one column command against the timing rules
procedure check_column(c: column_command_t);
begin
  assert bank[c.bank].phase = Open & bank[c.bank].row = c.row "column command to a closed bank or wrong row";
  assert distance(bank[c.bank].since_act) >= T_RCD "tRCD";
  assert distance(bank[c.bank].since_ref) >= T_RFC "tRFC";
  for b: bank_t do
    alias x: bank[b] do
      if group_of(b) = group_of(c.bank) then
        assert distance(x.since_rd) >= T_CCD_L & distance(x.since_wr) >= T_CCD_L "tCCD_L";
        if !c.write then
          assert distance(x.since_wr) >= T_WTR_L "tWTR_L";
        end;
      else
        assert distance(x.since_rd) >= T_CCD_S & distance(x.since_wr) >= T_CCD_S "tCCD_S";
        if !c.write then
          assert distance(x.since_wr) >= T_WTR_S "tWTR_S";
        end;
      end;
      if c.write then
        assert distance(x.since_rd) >= T_RTW "tRTW";
      end;
    end;
  end;
end;

-- Age every bank timer by one cycle
procedure age_banks();
begin
  for b: bank_t do
    alias x: bank[b] do
      if x.since_act < AGE_MAX then x.since_act := x.since_act + 1; end;
      if x.since_pre < AGE_MAX then x.since_pre := x.since_pre + 1; end;
      if x.since_rd < AGE_MAX then x.since_rd := x.since_rd + 1; end;
      if x.since_wr < AGE_MAX then x.since_wr := x.since_wr + 1; end;
      if x.since_ref < AGE_MAX then x.since_ref := x.since_ref + 1; end;
    end;
  end;
end;

-- Advance one pclk cycle
procedure step(arrive: boolean; arrival: entry_t; raise: boolean);
var
  waiting: boolean;
  was_empty: boolean;
  new_refresh: boolean;
  row_next: row_command_t;
  column_next: column_command_t;
  column_index: 0..QUEUE_DEPTH;
  row_index: 0..QUEUE_DEPTH;
  oldest_leaves: boolean;
begin
  undefine row_next;
  undefine column_next;
  row_next.valid := false;
  column_next.valid := false;
  column_index := QUEUE_DEPTH;
  row_index := QUEUE_DEPTH;
  waiting := arrive & !queue[QUEUE_DEPTH-1].valid;
  was_empty := !queue[0].valid;
  new_refresh := raise & !refresh_pending & refreshes_left > 0;

  -- Pick the column slot: oldest ready hit
  if !recovering then
    for i: index_t do
      if column_index = QUEUE_DEPTH & eligible(i) & queue[i].hit & queue[i].ready then
        column_index := i;
      end;
    end;
  end;
  if column_index < QUEUE_DEPTH then
    column_next.valid := true;
    column_next.write := queue[column_index].write;
    column_next.bank := queue[column_index].bank;
    column_next.row := queue[column_index].row;
  end;

  -- Pick the row slot: PREA, then refresh, then oldest ready miss
  if recovering then
    row_next.valid := true;
    row_next.op := Prea;
  elsif refresh_pending then
    if !row_masked(refresh_bank) & refresh_ready then
      row_next.valid := true;
      row_next.op := (refresh_closed ? Ref : Pre);
      row_next.bank := refresh_bank;
    end;
  end;
  if !recovering & !row_next.valid then
    for i: index_t do
      if row_index = QUEUE_DEPTH & eligible(i) & !queue[i].hit & queue[i].ready
         & !(column_next.valid & column_next.bank = queue[i].bank) then
        row_index := i;
      end;
    end;
    if row_index < QUEUE_DEPTH then
      row_next.valid := true;
      row_next.op := (queue[row_index].closed ? Act : Pre);
      row_next.bank := queue[row_index].bank;
      if row_next.op = Act then
        row_next.row := queue[row_index].row;
      end;
    end;
  end;

  -- Check the picked commands
  if row_next.valid & column_next.valid & row_next.op != Prea then
    assert row_next.bank != column_next.bank "row and column slot on one bank";
  end;
  if row_next.valid then
    check_row(row_next);
  end;
  if column_next.valid then
    check_column(column_next);
    assert !same_address_older(column_index) "same bank, row and column issued out of age order";
  end;

  -- Register the bits from the bank registers before this edge
  for i: index_t do
    if queue[i].valid then
      register_bits(queue[i]);
    end;
  end;
  if new_refresh then
    refresh_bank := refresh_next;
    refresh_next := (refresh_next + 1) % BANK_COUNT;
    refreshes_left := refreshes_left - 1;
  end;
  if refresh_pending | new_refresh then
    refresh_closed := bank[refresh_bank].phase = Closed;
    refresh_ready := timer_ready(refresh_bank, false, false);
  end;

  -- Retire the issued entry and take the arrival
  oldest_leaves := column_index = 0;
  if column_index < QUEUE_DEPTH then
    for i: index_t do
      if i >= column_index & i < QUEUE_DEPTH-1 then
        queue[i] := queue[i+1];
      end;
    end;
    undefine queue[QUEUE_DEPTH-1];
    queue[QUEUE_DEPTH-1].valid := false;
  end;
  for i: index_t do
    if waiting & !queue[i].valid then
      queue[i] := arrival;
      register_bits(queue[i]);
      waiting := false;
    end;
  end;

  -- Update the bank registers
  age_banks();
  if row_next.valid then
    switch row_next.op
    case Act:
      bank[row_next.bank].phase := Open;
      bank[row_next.bank].row := row_next.row;
      bank[row_next.bank].since_act := 0;
    case Pre:
      bank[row_next.bank].phase := Closed;
      undefine bank[row_next.bank].row;
      bank[row_next.bank].since_pre := 0;
    case Prea:
      for b: bank_t do
        bank[b].phase := Closed;
        undefine bank[b].row;
        bank[b].since_pre := 0;
      end;
      recovering := false;
    case Ref:
      bank[row_next.bank].since_ref := 0;
      refresh_pending := false;
      undefine refresh_bank;
      undefine refresh_closed;
      undefine refresh_ready;
      refresh_wait := 0;
    end;
  end;
  if column_next.valid then
    if column_next.write then
      bank[column_next.bank].since_wr := 0;
    else
      bank[column_next.bank].since_rd := 0;
    end;
  end;
  row_out := row_next;
  column_out := column_next;

  -- Count the oldest entry's wait
  if !queue[0].valid | oldest_leaves | was_empty then
    oldest_wait := 0;
  else
    oldest_wait := oldest_wait + 1;
  end;
  assert oldest_wait <= WAIT_BOUND "oldest entry waits past the bound";

  -- Count the refresh wait and raise the next refresh
  if refresh_pending then
    refresh_wait := refresh_wait + 1;
    assert refresh_wait <= REFRESH_BOUND "refresh waits past the bound";
  elsif new_refresh then
    refresh_pending := true;
    refresh_wait := 0;
  end;
end;

startstate
begin
  for i: index_t do
    undefine queue[i];
    queue[i].valid := false;
  end;
  for b: bank_t do
    bank[b].phase := Unknown;
    undefine bank[b].row;
    bank[b].since_act := AGE_MAX;
    bank[b].since_pre := AGE_MAX;
    bank[b].since_rd := AGE_MAX;
    bank[b].since_wr := AGE_MAX;
    bank[b].since_ref := AGE_MAX;
  end;
  recovering := true;
  undefine row_out;
  row_out.valid := false;
  undefine column_out;
  column_out.valid := false;
  refresh_pending := false;
  undefine refresh_bank;
  undefine refresh_closed;
  undefine refresh_ready;
  refresh_next := 0;
  refreshes_left := REFRESH_COUNT;
  refresh_wait := 0;
  oldest_wait := 0;
end;

-- Cycle with or without a new entry and a refresh request
ruleset raise: boolean do
  rule "cycle"
    !raise | (refreshes_left > 0 & !refresh_pending)
  ==>
  var none: entry_t;
  begin
    undefine none;
    step(false, none, raise);
  end;

  ruleset write: boolean; b: bank_t; row: row_t; column: column_t do
    rule "cycle with arrival"
      (!raise | (refreshes_left > 0 & !refresh_pending)) & !queue[QUEUE_DEPTH-1].valid
    ==>
    var arrival: entry_t;
    begin
      undefine arrival;
      arrival.valid := true;
      arrival.write := write;
      arrival.bank := b;
      arrival.row := row;
      arrival.column := column;
      step(true, arrival, raise);
    end;
  end;
end;
