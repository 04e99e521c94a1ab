-- CONFIGURATION

const
  LANDING_DEPTH : 2;               -- D, landing entries and slots per tile
  QUEUE_DEPTH : LANDING_DEPTH;     -- ingress queue entries and router credits
  TILE_COUNT : 2;
  EAST_DEPTH : 1;                  -- east receive port entries

  FAULT_ONE_BIT_CREDIT : false;    -- advances share one pending-pulse flop
  FAULT_STALE_LAND_FREE : false;   -- land_free in flight survives a core reset
  FAULT_EAST_KEEPS_STATE : false;  -- core reset leaves the east receive port alone
  FAULT_EAST_RESET_ALONE : false;  -- east receive port can be reset without the core
  FAULT_ROUTER_KEEPS_CREDITS : false;
  FAULT_BANK_KEEPS_WORD : false;   -- bank register held by bank-busy misses the reset
  FAULT_HEAD_BYPASS : false;       -- a flit may pass a blocked head
  FAULT_SLOT_ON_ADVANCE : false;   -- land_free counted only with a head advance

  MEMBER_CODES : 4;                -- 2 ** TILE_COUNT
  GHOST_DEPTH : QUEUE_DEPTH + LANDING_DEPTH + 1;
  EAST_GHOST_DEPTH : QUEUE_DEPTH + 3 * EAST_DEPTH;

-- TYPES

type
  tile_t : 0..TILE_COUNT - 1;
  member_code_t : 0..MEMBER_CODES - 1;
  word_t : enum { Empty, Plain, Marked };

  flit_t : record
    members : array [tile_t] of boolean;
    replica : boolean;
    marked : boolean;
  end;

  queue_count_t : 0..QUEUE_DEPTH;
  ghost_count_t : 0..GHOST_DEPTH;
  east_ghost_count_t : 0..EAST_GHOST_DEPTH;
  east_count_t : 0..2 * EAST_DEPTH;

-- STATE

var
  -- cluster router and ingress_credit wire
  router_credits : 0..QUEUE_DEPTH;
  credit_wire : 0..2 * QUEUE_DEPTH;

  -- spine
  queue : array [0..QUEUE_DEPTH - 1] of flit_t;
  queue_count : queue_count_t;
  owed : 0..2 * QUEUE_DEPTH;
  pulse_pending : boolean;                          -- one-bit variant only
  slot : array [tile_t] of 0..LANDING_DEPTH;
  free_wire : array [tile_t] of 0..LANDING_DEPTH;   -- land_free pulses not yet counted
  egress_credits : 0..EAST_DEPTH;
  egress_wire : array [0..2 * EAST_DEPTH - 1] of boolean;
  egress_count : east_count_t;

  -- tiles
  landing : array [tile_t] of array [0..LANDING_DEPTH - 1] of boolean;
  landing_count : array [tile_t] of 0..LANDING_DEPTH;
  bank : array [tile_t] of word_t;                  -- bank output register
  busy : array [tile_t] of boolean;                 -- bank_busy

  -- east router receive port and egress_credit wire
  east_buffer : array [0..EAST_DEPTH - 1] of boolean;
  east_count : 0..EAST_DEPTH;
  east_owed : 0..EAST_DEPTH;
  east_credit_wire : east_count_t;

  -- checker
  expect : array [tile_t] of array [0..GHOST_DEPTH - 1] of boolean;
  expect_count : array [tile_t] of ghost_count_t;
  expect_east : array [0..EAST_GHOST_DEPTH - 1] of boolean;
  expect_east_count : east_ghost_count_t;
  draining : boolean;                               -- traffic stopped, bank-busy low

-- FUNCTIONS

function member_bit(code : member_code_t; t : tile_t) : boolean;
var value : member_code_t;
begin
  value := code;
  for i : tile_t do
    if i < t then
      value := value / 2;
    end;
  end;
  return value % 2 = 1;
end;

function word(marked : boolean) : word_t;
begin
  return marked ? Marked : Plain;
end;

function mark_present() : boolean;
begin
  return (exists t : tile_t do
            exists i : 0..GHOST_DEPTH - 1 do
              i < expect_count[t] & expect[t][i]
            end
          end)
       | (exists i : 0..EAST_GHOST_DEPTH - 1 do
            i < expect_east_count & expect_east[i]
          end);
end;

function allowed(position : queue_count_t) : boolean;
begin
  return position < queue_count
       & (forall t : tile_t do queue[position].members[t] -> slot[t] > 0 end)
       & (queue[position].replica -> egress_credits > 0);
end;

function drained() : boolean;
begin
  return queue_count = 0 & owed = 0 & !pulse_pending & credit_wire = 0
       & (forall t : tile_t do
            landing_count[t] = 0 & bank[t] = Empty & free_wire[t] = 0
          end)
       & egress_count = 0 & east_count = 0 & east_owed = 0 & east_credit_wire = 0;
end;

function home() : boolean;
begin
  return drained() & router_credits = QUEUE_DEPTH & egress_credits = EAST_DEPTH
       & (forall t : tile_t do slot[t] = LANDING_DEPTH end);
end;

procedure drop_oldest_east(amount : east_ghost_count_t);
begin
  for i : 0..EAST_GHOST_DEPTH - 1 do
    if i + amount < expect_east_count then
      expect_east[i] := expect_east[i + amount];
    else
      undefine expect_east[i];
    end;
  end;
  expect_east_count := expect_east_count - amount;
end;

procedure drop_newest_east(amount : east_ghost_count_t);
begin
  for i : 0..EAST_GHOST_DEPTH - 1 do
    if i >= expect_east_count - amount & i < expect_east_count then
      undefine expect_east[i];
    end;
  end;
  expect_east_count := expect_east_count - amount;
end;

-- RESET VALUES

procedure reset_east();
begin
  undefine east_buffer;
  east_count := 0;
  east_owed := EAST_DEPTH;
  east_credit_wire := 0;
end;

-- A core reset resets the spine, the tiles, the cluster router's credit count
-- and the east router's receive port together.
procedure core_reset();
var replicas_queued : east_ghost_count_t;
begin
  if !FAULT_ROUTER_KEEPS_CREDITS then
    router_credits := 0;
    credit_wire := 0;
  end;

  replicas_queued := 0;
  for i : 0..QUEUE_DEPTH - 1 do
    if i < queue_count then
      if queue[i].replica then
        replicas_queued := replicas_queued + 1;
      end;
    end;
  end;
  undefine queue;
  queue_count := 0;
  owed := QUEUE_DEPTH;
  pulse_pending := false;
  egress_credits := 0;

  for t : tile_t do
    slot[t] := LANDING_DEPTH;
    if !FAULT_STALE_LAND_FREE then
      free_wire[t] := 0;
    end;
    undefine landing[t];
    landing_count[t] := 0;
    if !(FAULT_BANK_KEEPS_WORD & busy[t]) then
      bank[t] := Empty;
    end;
    undefine expect[t];
    expect_count[t] := 0;
  end;

  if FAULT_EAST_KEEPS_STATE then
    -- replicas already on the wire or in the port still arrive
    drop_newest_east(replicas_queued);
  else
    undefine egress_wire;
    egress_count := 0;
    reset_east();
    undefine expect_east;
    expect_east_count := 0;
  end;
end;

startstate "power-up"
begin
  router_credits := 0;
  credit_wire := 0;
  undefine queue;
  queue_count := 0;
  for t : tile_t do
    busy[t] := false;
    bank[t] := Empty;
    free_wire[t] := 0;
  end;
  undefine egress_wire;
  egress_count := 0;
  undefine expect_east;
  expect_east_count := 0;
  reset_east();
  draining := false;
  core_reset();
end;

-- CLUSTER ROUTER

ruleset members : member_code_t; replica : boolean; marked : boolean do
rule "router sends a flit"
  !draining & router_credits > 0
  & (marked -> !mark_present() & (members != 0 | replica))
==>
begin
  router_credits := router_credits - 1;
  assert queue_count < QUEUE_DEPTH "ownership: flit arrives at a full ingress queue";
  for t : tile_t do
    queue[queue_count].members[t] := member_bit(members, t);
    if member_bit(members, t) then
      expect[t][expect_count[t]] := marked;
      expect_count[t] := expect_count[t] + 1;
    end;
  end;
  queue[queue_count].replica := replica;
  queue[queue_count].marked := marked;
  if replica then
    expect_east[expect_east_count] := marked;
    expect_east_count := expect_east_count + 1;
  end;
  queue_count := queue_count + 1;
end;
end;

rule "router counts ingress_credit"
  credit_wire > 0
==>
begin
  credit_wire := credit_wire - 1;
  assert router_credits < QUEUE_DEPTH "ownership: router receives a credit beyond the queue depth";
  router_credits := router_credits + 1;
end;

-- SPINE

rule "spine pulses ingress_credit"
  owed > 0 | (FAULT_ONE_BIT_CREDIT & pulse_pending)
==>
begin
  if FAULT_ONE_BIT_CREDIT & pulse_pending then
    pulse_pending := false;
  else
    owed := owed - 1;
  end;
  credit_wire := credit_wire + 1;
end;

procedure advance(position : queue_count_t);
var flit : flit_t;
begin
  flit := queue[position];
  for t : tile_t do
    if FAULT_SLOT_ON_ADVANCE then
      slot[t] := slot[t] + free_wire[t];
      free_wire[t] := 0;
    end;
    if flit.members[t] then
      slot[t] := slot[t] - 1;
      assert landing_count[t] < LANDING_DEPTH "ownership: landing entry written while occupied";
      landing[t][landing_count[t]] := flit.marked;
      landing_count[t] := landing_count[t] + 1;
    end;
  end;
  if flit.replica then
    egress_credits := egress_credits - 1;
    egress_wire[egress_count] := flit.marked;
    egress_count := egress_count + 1;
  end;

  -- credit returned for every flit, landed or consumed
  if FAULT_ONE_BIT_CREDIT then
    pulse_pending := true;
  else
    owed := owed + 1;
  end;

  for i : 0..QUEUE_DEPTH - 1 do
    if i >= position & i + 1 < queue_count then
      queue[i] := queue[i + 1];
    elsif i + 1 >= queue_count then
      undefine queue[i];
    end;
  end;
  queue_count := queue_count - 1;
end;

rule "head advances"
  allowed(0)
==>
begin
  advance(0);
end;

rule "flit passes a blocked head"
  FAULT_HEAD_BYPASS & queue_count > 1 & !allowed(0) & allowed(1)
==>
begin
  advance(1);
end;

ruleset t : tile_t do
rule "spine counts land_free"
  !FAULT_SLOT_ON_ADVANCE & free_wire[t] > 0
==>
begin
  free_wire[t] := free_wire[t] - 1;
  assert slot[t] < LANDING_DEPTH "ownership: land_free returns a slot that is not outstanding";
  slot[t] := slot[t] + 1;
end;
end;

rule "spine counts egress_credit"
  east_credit_wire > 0
==>
begin
  east_credit_wire := east_credit_wire - 1;
  assert egress_credits < EAST_DEPTH "ownership: egress credit beyond the east port depth";
  egress_credits := egress_credits + 1;
end;

-- TILES

ruleset t : tile_t do
rule "tile reads a landing entry"
  landing_count[t] > 0 & bank[t] = Empty
==>
begin
  bank[t] := word(landing[t][0]);
  for i : 0..LANDING_DEPTH - 1 do
    if i + 1 < landing_count[t] then
      landing[t][i] := landing[t][i + 1];
    else
      undefine landing[t][i];
    end;
  end;
  landing_count[t] := landing_count[t] - 1;
  free_wire[t] := free_wire[t] + 1;
end;

rule "bank accepts the word"
  bank[t] != Empty & !busy[t]
==>
begin
  assert expect_count[t] > 0 "data: tile writes a flit that is not addressed to it";
  assert expect[t][0] = (bank[t] = Marked) "order: tile writes flits out of ingress order";
  for i : 0..GHOST_DEPTH - 1 do
    if i + 1 < expect_count[t] then
      expect[t][i] := expect[t][i + 1];
    else
      undefine expect[t][i];
    end;
  end;
  expect_count[t] := expect_count[t] - 1;
  bank[t] := Empty;
end;

rule "bank_busy rises"
  !draining & !busy[t] & bank[t] != Empty
==>
begin
  busy[t] := true;
end;

rule "bank_busy falls"
  busy[t]
==>
begin
  busy[t] := false;
end;
end;

-- EAST ROUTER

rule "replica reaches the east port"
  egress_count > 0
==>
begin
  assert east_count < EAST_DEPTH "ownership: replica arrives at a full east receive port";
  east_buffer[east_count] := egress_wire[0];
  east_count := east_count + 1;
  for i : 0..2 * EAST_DEPTH - 1 do
    if i + 1 < egress_count then
      egress_wire[i] := egress_wire[i + 1];
    else
      undefine egress_wire[i];
    end;
  end;
  egress_count := egress_count - 1;
end;

rule "east port forwards a replica"
  east_count > 0
==>
begin
  assert expect_east_count > 0 "data: east port receives a replica that was not sent";
  assert expect_east[0] = east_buffer[0] "order: east port receives replicas out of order";
  for i : 0..EAST_GHOST_DEPTH - 1 do
    if i + 1 < expect_east_count then
      expect_east[i] := expect_east[i + 1];
    else
      undefine expect_east[i];
    end;
  end;
  expect_east_count := expect_east_count - 1;
  for i : 0..EAST_DEPTH - 1 do
    if i + 1 < east_count then
      east_buffer[i] := east_buffer[i + 1];
    else
      undefine east_buffer[i];
    end;
  end;
  east_count := east_count - 1;
  east_owed := east_owed + 1;
end;

rule "east port pulses egress_credit"
  east_owed > 0
==>
begin
  east_owed := east_owed - 1;
  east_credit_wire := east_credit_wire + 1;
end;

-- RESETS

rule "core reset"
  !draining
==>
begin
  core_reset();
end;

rule "east port reset alone"
  FAULT_EAST_RESET_ALONE & !draining
==>
begin
  -- replicas held in the port are discarded with it
  drop_oldest_east(east_count);
  reset_east();
end;

-- DEADLOCK CHECK
-- Once traffic stops and bank-busy stays low every path ends, so a state with
-- no enabled rule that is not home is a deadlock (rumur --deadlock-detection stuck).

rule "traffic stops"
  !draining
==>
begin
  draining := true;
end;

rule "idle"
  draining & home()
==>
begin
end;

-- PROPERTIES

invariant "credit: router holds exactly the queue depth after a drain"
  drained() -> router_credits = QUEUE_DEPTH;

invariant "credit: egress counter holds exactly the east depth after a drain"
  drained() -> egress_credits = EAST_DEPTH;

invariant "data: flit lost"
  drained() -> (forall t : tile_t do expect_count[t] = 0 end) & expect_east_count = 0;
