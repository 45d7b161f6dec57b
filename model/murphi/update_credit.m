-- Shared lane credits, crossbar input pools and bank credits, one rule per clock cycle

const
  LANE_COUNT: 2;
  PART_COUNT: 2;
  BANK_COUNT: 1;
  LANE_CREDITS: 3;
  POOL_SIZE: LANE_CREDITS - 1;
  QUEUE_DEPTH: 1;

  -- update choices at a hold register: a bubble, then every partition and
  -- bank, then the watched update to each bank of partition 0
  PLAIN_CHOICES: PART_COUNT * BANK_COUNT;
  ARRIVAL_CHOICES: PLAIN_CHOICES + BANK_COUNT;

  -- one bit per bank of every partition
  ISSUE_SETS: 1 << (PART_COUNT * BANK_COUNT);

  -- Lane 1 sends only to partition 0, where it collides with lane 0. The drain
  -- run sets LANE1_CHOICES to 0, so lane 1 stays idle, and DRAIN_CHECK to 1.
  LANE1_CHOICES: BANK_COUNT;
  DRAIN_CHECK: 0;

  -- Cycles from the lanes stopping until every register is empty and every
  -- credit is home, when each bank issues as soon as it holds an update. The
  -- sending lanes hold up to LANE_CREDITS + 1 updates each for one bank (the
  -- credits and the hold register), and its queue one more. The bank's credit
  -- goes round in 7 cycles, so the last update is granted 7 * HELD_UPDATES - 2
  -- cycles after the stop and its credit is home 6 cycles later. It reaches its
  -- queue 2 cycles after the grant.
  HELD_UPDATES: (LANE1_CHOICES = 0 ? 1 : LANE_COUNT) * (LANE_CREDITS + 1);
  DRAIN_BOUND: 7 * HELD_UPDATES + 4;
  WATCHED_BOUND: 7 * HELD_UPDATES;

type
  lane_t: 0..LANE_COUNT - 1;
  part_t: 0..PART_COUNT - 1;
  bank_t: 0..BANK_COUNT - 1;
  pool_slot_t: 0..POOL_SIZE - 1;
  lane_count_t: 0..LANE_CREDITS;
  bank_count_t: 0..QUEUE_DEPTH;
  arrival_t: 0..ARRIVAL_CHOICES;
  issue_set_t: 0..ISSUE_SETS - 1;
  cycle_t: 0..DRAIN_BOUND + 1;

  update_t: record
    part: part_t;
    bank: bank_t;
    watched: boolean;
  end;

  -- register with a valid flag, its update undefined while empty
  slot_t: record
    valid: boolean;
    update: update_t;
  end;

  -- a bank may issue any queued update, so only the count and the watched
  -- update matter
  queue_t: record
    count: bank_count_t;
    watched: boolean;
  end;

  watched_t: enum { NOWHERE, TRAVELLING, QUEUED };

  chip_t: record
    -- lane pipe: hold register, credit counter, output register
    hold: array[lane_t] of slot_t;
    credit_count: array[lane_t] of lane_count_t;
    credit_nonzero: array[lane_t] of boolean;
    credit_returned: array[lane_t] of array[part_t] of boolean;
    lane_out: array[lane_t] of slot_t;

    -- crossbar inputs
    head: array[lane_t] of array[part_t] of slot_t;
    pool: array[lane_t] of array[pool_slot_t] of slot_t;
    turn: array[lane_t] of part_t;

    -- crossbar outputs
    priority: array[part_t] of lane_t;
    xbar_out: array[part_t] of slot_t;
    lane_credit: array[part_t] of array[lane_t] of boolean;
    credit_return: array[part_t] of array[bank_t] of boolean;
    bank_credits: array[part_t] of array[bank_t] of bank_count_t;

    -- partition grid side: input register, bank 1 register, queues, credits
    grid_in: array[part_t] of slot_t;
    far: array[part_t] of slot_t;
    queue: array[part_t] of array[bank_t] of queue_t;
    upd_credit: array[part_t] of array[bank_t] of boolean;
    grid_credit: array[part_t] of array[bank_t] of boolean;

    -- ghosts
    watched: watched_t;
    starved: array[lane_t] of array[part_t] of 0..PART_COUNT;
  end;

var
  chip: chip_t;

function arrival_update(choice: arrival_t): update_t;
var
  update: update_t;
begin
  if choice <= PLAIN_CHOICES then
    update.part := (choice - 1) / BANK_COUNT;
    update.bank := (choice - 1) % BANK_COUNT;
    update.watched := false;
  else
    update.part := 0;
    update.bank := choice - PLAIN_CHOICES - 1;
    update.watched := true;
  end;
  return update;
end;

function available(var s: chip_t; lane: lane_t): boolean;
begin
  if s.credit_nonzero[lane] then
    return true;
  end;
  for part: part_t do
    if s.credit_returned[lane][part] then
      return true;
    end;
  end;
  return false;
end;

-- Lanes and partitions are alike, so the watched update is taken, without loss,
-- from lane 0 to partition 0. A stalled lane keeps its hold register.
function arrival_allowed(var s: chip_t; lane: lane_t; choice: arrival_t): boolean;
begin
  if choice = 0 then
    return true;
  end;
  if s.hold[lane].valid & !available(s, lane) then
    return false;
  end;
  if choice > PLAIN_CHOICES then
    return lane = 0 & s.watched = NOWHERE;
  end;
  return true;
end;

function issue_bit(issues: issue_set_t; part: part_t; bank: bank_t): boolean;
begin
  return (issues >> (part * BANK_COUNT + bank)) % 2 = 1;
end;

function plain_queued(entries: queue_t): bank_count_t;
begin
  return entries.count - (entries.watched ? 1 : 0);
end;

-- plain issues by bit, and the watched update's bank, BANK_COUNT for none
function issues_allowed(var s: chip_t; issues: issue_set_t; watched_bank: 0..BANK_COUNT): boolean;
begin
  for part: part_t do
    for bank: bank_t do
      if issue_bit(issues, part, bank) & plain_queued(s.queue[part][bank]) = 0 then
        return false;
      end;
      if part != 0 & issue_bit(issues, part, bank) != (s.queue[part][bank].count > 0) then
        return false;
      end;
    end;
  end;
  if watched_bank < BANK_COUNT then
    if !s.queue[0][watched_bank].watched | issue_bit(issues, 0, watched_bank) then
      return false;
    end;
  end;
  return true;
end;

function requesting(var s: chip_t; lane: lane_t; part: part_t): boolean;
begin
  if !s.head[lane][part].valid then
    return false;
  end;
  return s.bank_credits[part][s.head[lane][part].update.bank] > 0;
end;

function watched_copies(): 0..LANE_COUNT * (3 + PART_COUNT + POOL_SIZE) + PART_COUNT * (3 + BANK_COUNT);
var
  found: 0..LANE_COUNT * (3 + PART_COUNT + POOL_SIZE) + PART_COUNT * (3 + BANK_COUNT);
begin
  found := 0;
  for lane: lane_t do
    if chip.hold[lane].valid then
      if chip.hold[lane].update.watched then found := found + 1; end;
    end;
    if chip.lane_out[lane].valid then
      if chip.lane_out[lane].update.watched then found := found + 1; end;
    end;
    for part: part_t do
      if chip.head[lane][part].valid then
        if chip.head[lane][part].update.watched then found := found + 1; end;
      end;
    end;
    for slot: pool_slot_t do
      if chip.pool[lane][slot].valid then
        if chip.pool[lane][slot].update.watched then found := found + 1; end;
      end;
    end;
  end;
  for part: part_t do
    if chip.xbar_out[part].valid then
      if chip.xbar_out[part].update.watched then found := found + 1; end;
    end;
    if chip.grid_in[part].valid then
      if chip.grid_in[part].update.watched then found := found + 1; end;
    end;
    if chip.far[part].valid then
      if chip.far[part].update.watched then found := found + 1; end;
    end;
  end;
  return found;
end;

function queued_copies(): 0..PART_COUNT * BANK_COUNT;
var
  found: 0..PART_COUNT * BANK_COUNT;
begin
  found := 0;
  for part: part_t do
    for bank: bank_t do
      if chip.queue[part][bank].watched then found := found + 1; end;
    end;
  end;
  return found;
end;

-- credits of one lane in the counter, in flight or held by an update
function lane_credits_held(lane: lane_t): 0..4 * LANE_CREDITS;
var
  found: 0..4 * LANE_CREDITS;
begin
  found := chip.credit_count[lane];
  if chip.lane_out[lane].valid then found := found + 1; end;
  for part: part_t do
    if chip.credit_returned[lane][part] then found := found + 1; end;
    if chip.head[lane][part].valid then found := found + 1; end;
    if chip.lane_credit[part][lane] then found := found + 1; end;
  end;
  for slot: pool_slot_t do
    if chip.pool[lane][slot].valid then found := found + 1; end;
  end;
  return found;
end;

function bank_credits_held(part: part_t; bank: bank_t): 0..4 * QUEUE_DEPTH;
var
  found: 0..4 * QUEUE_DEPTH;
begin
  found := chip.bank_credits[part][bank] + chip.queue[part][bank].count;
  if chip.xbar_out[part].valid then
    if chip.xbar_out[part].update.bank = bank then found := found + 1; end;
  end;
  if chip.grid_in[part].valid then
    if chip.grid_in[part].update.bank = bank then found := found + 1; end;
  end;
  if bank = 1 & chip.far[part].valid then found := found + 1; end;
  if chip.upd_credit[part][bank] then found := found + 1; end;
  if chip.grid_credit[part][bank] then found := found + 1; end;
  if chip.credit_return[part][bank] then found := found + 1; end;
  return found;
end;

procedure empty(var register: slot_t);
begin
  undefine register;
  register.valid := false;
end;

procedure load(var register: slot_t; update: update_t);
begin
  register.valid := true;
  register.update := update;
end;

-- One clock edge. Registers are written from the partition back to the lanes,
-- so that each one still reads its neighbours' values from before the edge.
-- Cover points count only on the search's own steps.
procedure clock(var s: chip_t; first: arrival_t; second: arrival_t; issues: issue_set_t;
                watched_bank: 0..BANK_COUNT; observed: boolean);
var
  arrival: array[lane_t] of arrival_t;
  send: array[lane_t] of boolean;
  advance: array[lane_t] of boolean;

  read: array[lane_t] of array[part_t] of boolean;
  granted: array[part_t] of boolean;
  granted_lane: array[part_t] of lane_t;
  granted_bank: array[part_t] of bank_t;
  candidate_lane: lane_t;

  issue: boolean;
  arriving: boolean;
  returned: 0..PART_COUNT;
  next_count: 0..LANE_CREDITS + PART_COUNT;
  next_bank_credits: 0..QUEUE_DEPTH + 1;

  write: boolean;
  incoming: update_t;
  free: array[part_t] of boolean;
  take: array[part_t] of boolean;
  to_pool: boolean;
  spare_found: boolean;
  spare: pool_slot_t;
  waiting: array[part_t] of boolean;
  first_entry: array[part_t] of pool_slot_t;
  chosen: boolean;
  refill_part: part_t;
  candidate_part: part_t;
  refill_done: boolean;
  empty_waiting: boolean;
begin
  arrival[0] := first;
  arrival[1] := second;

  -- lane stall
  for lane: lane_t do
    send[lane] := s.hold[lane].valid & available(s, lane);
    advance[lane] := !s.hold[lane].valid | available(s, lane);
    cover "a lane stalls for a credit" observed & !advance[lane];
    cover "a lane sends on a credit returned in this cycle" observed & send[lane] & !s.credit_nonzero[lane];
  end;

  -- output grants, round robin from priority
  for part: part_t do
    granted[part] := false;
    granted_lane[part] := 0;
    granted_bank[part] := 0;
    for lane: lane_t do
      read[lane][part] := false;
    end;
    for step: 0..LANE_COUNT - 1 do
      candidate_lane := (s.priority[part] + step) % LANE_COUNT;
      if !granted[part] & requesting(s, candidate_lane, part) then
        granted[part] := true;
        granted_lane[part] := candidate_lane;
        granted_bank[part] := s.head[candidate_lane][part].update.bank;
        read[candidate_lane][part] := true;
      end;
    end;
    if observed then
      for lane: lane_t do
        if s.head[lane][part].valid & !read[lane][part] then
          if s.bank_credits[part][s.head[lane][part].update.bank] = 0 then
            cover "a head waits for its bank credit" true;
          end;
        end;
      end;
    end;
  end;

  -- bank credit counters and partition credit registers
  for part: part_t do
    for bank: bank_t do
      next_bank_credits := s.bank_credits[part][bank] + (s.credit_return[part][bank] ? 1 : 0);
      if granted[part] & granted_bank[part] = bank then
        next_bank_credits := next_bank_credits - 1;
      end;
      assert next_bank_credits <= QUEUE_DEPTH "bank credit arrives at a full counter";
      s.bank_credits[part][bank] := next_bank_credits;
      s.credit_return[part][bank] := s.grid_credit[part][bank];
      s.grid_credit[part][bank] := s.upd_credit[part][bank];
    end;
  end;

  -- bank queues
  for part: part_t do
    for bank: bank_t do
      issue := issue_bit(issues, part, bank);
      if part = 0 & watched_bank = bank then
        issue := true;
        s.queue[part][bank].watched := false;
        s.watched := NOWHERE;
      end;
      s.upd_credit[part][bank] := issue;

      if bank = 0 then
        arriving := s.grid_in[part].valid;
        if arriving then
          arriving := s.grid_in[part].update.bank = 0;
        end;
      else
        arriving := s.far[part].valid;
      end;
      if arriving then
        assert s.queue[part][bank].count < QUEUE_DEPTH "update reaches a full bank queue";
        s.queue[part][bank].count := s.queue[part][bank].count + 1;
        if bank = 0 then
          assert s.grid_in[part].update.part = part "update reaches the wrong partition";
          if s.grid_in[part].update.watched then
            s.queue[part][bank].watched := true;
            s.watched := QUEUED;
          end;
        else
          assert s.far[part].update.part = part & s.far[part].update.bank = bank "update reaches the wrong bank";
          if s.far[part].update.watched then
            s.queue[part][bank].watched := true;
            s.watched := QUEUED;
          end;
        end;
      end;
      if issue then
        s.queue[part][bank].count := s.queue[part][bank].count - 1;
      end;
      cover "a bank queue is full" observed & s.queue[part][bank].count = QUEUE_DEPTH;
    end;
  end;

  -- partition input registers and crossbar output registers
  for part: part_t do
    empty(s.far[part]);
    if BANK_COUNT > 1 & s.grid_in[part].valid then
      if s.grid_in[part].update.bank != 0 then
        s.far[part] := s.grid_in[part];
      end;
    end;
    s.grid_in[part] := s.xbar_out[part];
    if granted[part] then
      assert s.head[granted_lane[part]][part].update.part = part "head holds an update for another partition";
      s.xbar_out[part] := s.head[granted_lane[part]][part];
      s.priority[part] := (granted_lane[part] + 1) % LANE_COUNT;
    else
      empty(s.xbar_out[part]);
    end;
  end;

  -- lane credit counters and the top's credit registers
  for lane: lane_t do
    returned := 0;
    for part: part_t do
      if s.credit_returned[lane][part] then
        returned := returned + 1;
      end;
      s.credit_returned[lane][part] := s.lane_credit[part][lane];
      s.lane_credit[part][lane] := read[lane][part];
    end;
    next_count := s.credit_count[lane] + returned - (send[lane] ? 1 : 0);
    assert next_count <= LANE_CREDITS "lane credit arrives at a full counter";
    s.credit_count[lane] := next_count;
    s.credit_nonzero[lane] := next_count != 0;
  end;

  -- crossbar inputs
  for lane: lane_t do
    write := s.lane_out[lane].valid;
    if write then
      incoming := s.lane_out[lane].update;
    else
      undefine incoming;
    end;
    for part: part_t do
      free[part] := !s.head[lane][part].valid | read[lane][part];
      take[part] := false;
      if write then
        take[part] := incoming.part = part & free[part];
      end;
    end;
    to_pool := false;
    if write then
      to_pool := !free[incoming.part];
    end;

    -- lowest free pool entry
    spare_found := false;
    spare := 0;
    for slot: pool_slot_t do
      if !spare_found & !s.pool[lane][slot].valid then
        spare_found := true;
        spare := slot;
      end;
    end;
    if to_pool then
      assert spare_found "update reaches a full pool";
    end;

    -- lowest pool entry of each destination
    for part: part_t do
      waiting[part] := false;
      first_entry[part] := 0;
      for slot: pool_slot_t do
        if !waiting[part] & s.pool[lane][slot].valid then
          if s.pool[lane][slot].update.part = part then
            waiting[part] := true;
            first_entry[part] := slot;
          end;
        end;
      end;
      cover "an update overtakes an older pool entry of its destination" observed & take[part] & waiting[part];
    end;

    -- refill, round robin from turn
    empty_waiting := false;
    for part: part_t do
      if !s.head[lane][part].valid & waiting[part] then empty_waiting := true; end;
    end;
    chosen := false;
    refill_part := 0;
    for step: 0..PART_COUNT - 1 do
      candidate_part := (s.turn[lane] + step) % PART_COUNT;
      if !chosen & waiting[candidate_part] & (!empty_waiting | !s.head[lane][candidate_part].valid) then
        chosen := true;
        refill_part := candidate_part;
      end;
    end;
    refill_done := chosen & free[refill_part] & !take[refill_part];
    cover "a refill is cancelled by the incoming update" observed & chosen & take[refill_part];

    -- empty heads left waiting for their pool entries
    for part: part_t do
      if !s.head[lane][part].valid & waiting[part] & !take[part] & !(refill_done & refill_part = part) then
        if s.starved[lane][part] < PART_COUNT then
          s.starved[lane][part] := s.starved[lane][part] + 1;
        end;
      else
        s.starved[lane][part] := 0;
      end;
    end;

    for part: part_t do
      if take[part] then
        load(s.head[lane][part], incoming);
      elsif refill_done & refill_part = part then
        s.head[lane][part] := s.pool[lane][first_entry[part]];
      elsif read[lane][part] then
        empty(s.head[lane][part]);
      end;
    end;
    if refill_done then
      empty(s.pool[lane][first_entry[refill_part]]);
    end;
    if chosen then
      if refill_done then
        s.turn[lane] := refill_part;
      else
        s.turn[lane] := (refill_part + 1) % PART_COUNT;
      end;
    end;
    if to_pool then
      load(s.pool[lane][spare], incoming);
    end;
    cover "a pool is full" observed & forall slot: pool_slot_t do s.pool[lane][slot].valid endforall;
  end;

  -- lane output and hold registers
  for lane: lane_t do
    if send[lane] then
      s.lane_out[lane] := s.hold[lane];
    else
      empty(s.lane_out[lane]);
    end;
    if advance[lane] then
      if arrival[lane] = 0 then
        empty(s.hold[lane]);
      else
        load(s.hold[lane], arrival_update(arrival[lane]));
        if s.hold[lane].update.watched then
          s.watched := TRAVELLING;
        end;
      end;
    end;
  end;
end;

function drained(var s: chip_t): boolean;
begin
  for lane: lane_t do
    if s.hold[lane].valid | s.lane_out[lane].valid | s.credit_count[lane] != LANE_CREDITS then
      return false;
    end;
    for part: part_t do
      if s.head[lane][part].valid | s.credit_returned[lane][part] | s.lane_credit[part][lane] then
        return false;
      end;
    end;
    for slot: pool_slot_t do
      if s.pool[lane][slot].valid then
        return false;
      end;
    end;
  end;
  for part: part_t do
    if s.xbar_out[part].valid | s.grid_in[part].valid | s.far[part].valid then
      return false;
    end;
    for bank: bank_t do
      if s.queue[part][bank].count != 0 | s.bank_credits[part][bank] != QUEUE_DEPTH |
         s.upd_credit[part][bank] | s.grid_credit[part][bank] | s.credit_return[part][bank] then
        return false;
      end;
    end;
  end;
  return true;
end;

-- The lanes stop in this state and offer only bubbles from the next cycle on,
-- and every bank issues as soon as it holds an update. Bank stalls are left to
-- the bank pipeline model, which checks that a bank drains.
function drains_in_time(): boolean;
var
  s: chip_t;
  cycles: cycle_t;
  issues: issue_set_t;
  watched_bank: 0..BANK_COUNT;
begin
  s := chip;
  cycles := 0;
  while !drained(s) & cycles <= DRAIN_BOUND do
    issues := 0;
    watched_bank := BANK_COUNT;
    for part: part_t do
      for bank: bank_t do
        if plain_queued(s.queue[part][bank]) > 0 then
          issues := issues + (1 << (part * BANK_COUNT + bank));
        elsif s.queue[part][bank].watched then
          watched_bank := bank;
        end;
      end;
    end;
    clock(s, 0, 0, issues, watched_bank, false);
    cycles := cycles + 1;
    if s.watched = TRAVELLING then
      assert cycles < WATCHED_BOUND "the watched update reaches its bank queue in time";
    end;
  end;
  return cycles <= DRAIN_BOUND;
end;

startstate "reset"
begin
  for lane: lane_t do
    empty(chip.hold[lane]);
    chip.credit_count[lane] := LANE_CREDITS;
    chip.credit_nonzero[lane] := true;
    for part: part_t do
      chip.credit_returned[lane][part] := false;
      empty(chip.head[lane][part]);
      chip.starved[lane][part] := 0;
    end;
    empty(chip.lane_out[lane]);
    for slot: pool_slot_t do
      empty(chip.pool[lane][slot]);
    end;
    chip.turn[lane] := 0;
  end;
  for part: part_t do
    chip.priority[part] := 0;
    empty(chip.xbar_out[part]);
    for lane: lane_t do
      chip.lane_credit[part][lane] := false;
    end;
    empty(chip.grid_in[part]);
    empty(chip.far[part]);
    for bank: bank_t do
      chip.credit_return[part][bank] := false;
      chip.bank_credits[part][bank] := QUEUE_DEPTH;
      chip.queue[part][bank].count := 0;
      chip.queue[part][bank].watched := false;
      chip.upd_credit[part][bank] := false;
      chip.grid_credit[part][bank] := false;
    end;
  end;
  chip.watched := NOWHERE;
end;

-- Each lane's hold register may take any update whenever it advances, and each
-- bank may issue any queued update or none, which covers every stall of the
-- bank pipeline.
ruleset first: arrival_t; second: 0..LANE1_CHOICES; issues: issue_set_t; watched_bank: 0..BANK_COUNT do
  rule "clock"
    arrival_allowed(chip, 0, first) & arrival_allowed(chip, 1, second) &
    issues_allowed(chip, issues, watched_bank)
  ==>
  begin
    clock(chip, first, second, issues, watched_bank, true);
  end;
end;

-- results
invariant "lane credits conserved"
  forall lane: lane_t do lane_credits_held(lane) = LANE_CREDITS endforall;

invariant "bank credits conserved"
  forall part: part_t do
    forall bank: bank_t do bank_credits_held(part, bank) = QUEUE_DEPTH endforall
  endforall;

invariant "the watched update is held in exactly one place"
  watched_copies() = (chip.watched = TRAVELLING ? 1 : 0) &
  queued_copies() = (chip.watched = QUEUED ? 1 : 0);

invariant "an empty head gets its pool entry within one turn of the destinations"
  forall lane: lane_t do
    forall part: part_t do chip.starved[lane][part] < PART_COUNT endforall
  endforall;

invariant "everything drains within the bound once the lanes stop"
  DRAIN_CHECK = 0 | drains_in_time();
