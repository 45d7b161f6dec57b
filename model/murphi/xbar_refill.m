-- Pool refill of one crossbar input, one rule per clock cycle

const
  PART_COUNT: 4;

  -- 7 credits are the fewest with which an empty head waits PART_COUNT - 2
  -- cycles for its pool entry, since the pool must also hold updates for the
  -- heads ahead of it in the turn. The RTL has 24.
  LANE_CREDITS: 7;
  POOL_SIZE: LANE_CREDITS - 1;

type
  part_t: 0..PART_COUNT - 1;
  pool_slot_t: 0..POOL_SIZE - 1;

  -- a bubble, then one choice per destination
  arrival_t: 0..PART_COUNT;
  read_set_t: 0..(1 << PART_COUNT) - 1;

  entry_t: record
    valid: boolean;
    part: part_t;
  end;

var
  head_valid: array[part_t] of boolean;
  pool: array[pool_slot_t] of entry_t;
  turn: part_t;

  -- ghost: cycles each head has stayed free while the pool held its update
  starved: array[part_t] of 0..PART_COUNT;

  -- ghost: the head refilled in the cycle before, PART_COUNT for none
  refilled_before: 0..PART_COUNT;

function read_bit(reads: read_set_t; part: part_t): boolean;
begin
  return (reads >> part) % 2 = 1;
end;

function held(): 0..PART_COUNT + POOL_SIZE;
var
  found: 0..PART_COUNT + POOL_SIZE;
begin
  found := 0;
  for part: part_t do
    if head_valid[part] then found := found + 1; end;
  end;
  for slot: pool_slot_t do
    if pool[slot].valid then found := found + 1; end;
  end;
  return found;
end;

-- An output reads only an occupied head. The lane's credits come home some
-- cycles after a read, so an update arrives only while fewer than LANE_CREDITS
-- updates are held before the edge.
function allowed(arrival: arrival_t; reads: read_set_t): boolean;
begin
  for part: part_t do
    if read_bit(reads, part) & !head_valid[part] then
      return false;
    end;
  end;
  return arrival = 0 | held() < LANE_CREDITS;
end;

procedure clock(arrival: arrival_t; reads: read_set_t);
var
  write: boolean;
  write_part: part_t;
  free: array[part_t] of boolean;
  take: array[part_t] of boolean;
  to_pool: boolean;
  spare_found: boolean;
  spare: pool_slot_t;
  waiting: array[part_t] of boolean;
  first: array[part_t] of pool_slot_t;
  empty_waiting: boolean;
  others_waiting: boolean;
  chosen: boolean;
  refill_part: part_t;
  candidate: part_t;
  refill_done: boolean;
begin
  -- incoming update
  write := arrival != 0;
  write_part := write ? arrival - 1 : 0;
  for part: part_t do
    free[part] := !head_valid[part] | read_bit(reads, part);
    take[part] := write & write_part = part & free[part];
  end;
  to_pool := write & !free[write_part];

  -- lowest free pool entry
  spare_found := false;
  spare := 0;
  for slot: pool_slot_t do
    if !spare_found & !pool[slot].valid then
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
    first[part] := 0;
    for slot: pool_slot_t do
      if !waiting[part] & pool[slot].valid then
        if pool[slot].part = part then
          waiting[part] := true;
          first[part] := slot;
        end;
      end;
    end;
  end;

  -- refill choice from the registers, empty heads first, each group from turn
  empty_waiting := false;
  for part: part_t do
    if !head_valid[part] & waiting[part] then empty_waiting := true; end;
  end;
  chosen := false;
  refill_part := 0;
  for step: 0..PART_COUNT - 1 do
    candidate := (turn + step) % PART_COUNT;
    if !chosen & waiting[candidate] & (!empty_waiting | !head_valid[candidate]) then
      chosen := true;
      refill_part := candidate;
    end;
  end;

  -- the grant and the incoming update decide whether it happens
  refill_done := chosen & free[refill_part] & !take[refill_part];
  cover "a refill is dropped for the incoming update" chosen & take[refill_part];
  cover "a chosen occupied head is not read" chosen & !free[refill_part];
  cover "an occupied head is refilled as it is read" refill_done & head_valid[refill_part];
  cover "a head is refilled in two cycles in a row" refill_done & refilled_before = refill_part;

  -- A read head whose destination alone has pool entries is refilled in the
  -- same cycle, so a backlog for one partition leaves at one update a cycle.
  for part: part_t do
    others_waiting := false;
    for other: part_t do
      if other != part & waiting[other] then others_waiting := true; end;
    end;
    if head_valid[part] & read_bit(reads, part) & waiting[part] & !others_waiting & !take[part] then
      assert refill_done & refill_part = part "a read head misses its refill";
    end;
  end;

  -- A head refilled in the cycle before keeps the turn while no empty head
  -- waits, so its output can take a pooled update every cycle.
  if refilled_before != PART_COUNT & !empty_waiting then
    if read_bit(reads, refilled_before) & waiting[refilled_before] & !take[refilled_before] then
      assert refill_done & refill_part = refilled_before "a head that is read in a row loses its refill";
    end;
  end;

  -- empty heads left waiting for their pool entries
  for part: part_t do
    if !head_valid[part] & waiting[part] & !take[part] & !(refill_done & refill_part = part) then
      if starved[part] < PART_COUNT then
        starved[part] := starved[part] + 1;
      end;
    else
      starved[part] := 0;
    end;
    cover "an empty head waits a cycle for its pool entry" starved[part] > 0;
    cover "an empty head waits PART_COUNT - 2 cycles" starved[part] = PART_COUNT - 2;
  end;

  -- heads, pool and turn
  for part: part_t do
    head_valid[part] := take[part] | (refill_done & refill_part = part) |
                        (head_valid[part] & !read_bit(reads, part));
  end;
  if refill_done then
    undefine pool[first[refill_part]].part;
    pool[first[refill_part]].valid := false;
  end;
  if chosen then
    if refill_done then
      turn := refill_part;
    else
      turn := (refill_part + 1) % PART_COUNT;
    end;
  end;
  refilled_before := refill_done ? refill_part : PART_COUNT;
  if to_pool then
    pool[spare].valid := true;
    pool[spare].part := write_part;
  end;
  cover "the pool is full" forall slot: pool_slot_t do pool[slot].valid endforall;
end;

startstate "reset"
begin
  for part: part_t do
    head_valid[part] := false;
    starved[part] := 0;
  end;
  for slot: pool_slot_t do
    undefine pool[slot].part;
    pool[slot].valid := false;
  end;
  turn := 0;
  refilled_before := PART_COUNT;
end;

ruleset arrival: arrival_t; reads: read_set_t do
  rule "clock"
    allowed(arrival, reads)
  ==>
  begin
    clock(arrival, reads);
  end;
end;

-- A head starts to wait after a cycle in which it was read and not refilled,
-- so the choice then fell on another destination, which is occupied in the
-- next cycle, and at most PART_COUNT - 2 heads are ahead of the waiting one in
-- the turn. While it waits, each cycle loads the first empty head ahead of it
-- and the turn stays on that head or passes it.
invariant "an empty head waits at most PART_COUNT - 2 cycles for its pool entry"
  forall part: part_t do starved[part] <= PART_COUNT - 2 endforall;

invariant "the pool and the heads hold no more than the credits"
  held() <= LANE_CREDITS;
