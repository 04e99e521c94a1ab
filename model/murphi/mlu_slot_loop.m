-- CONFIGURATION

const
  LANDING_DEPTH : 2;               -- D, landing entries and slots per tile
  QUEUE_DEPTH : LANDING_DEPTH;     -- ingress queue entries and router credits
  TILE_COUNT : 2;
  EAST_DEPTH : 1;                  -- east receive port entries
  ROUTER_CYCLES : 4;               -- ingress_credit load to flit capture
  RESET_CYCLES : 2;                -- width of the synchronized core reset

  -- Directed stream to tile 0 at every credit, no stall and no reset.
  STREAM : false;
  STREAM_FLITS : 2500;
  RATE_CHECK : false;              -- a waiting head with a member short of slots is an error
  WINDOW : 1000;
  DRAIN_LIMIT : 12;                -- edges allowed for a drain once traffic stops

  FAULT_ONE_BIT_CREDIT : false;    -- initial grant and advances share one pulse flop
  FAULT_SPINE_EARLY_RELEASE : false;
  FAULT_SLOT_TIMER : false;        -- slot assumed back a fixed time after dispatch
  SLOT_TIMER_CYCLES : 3;
  FAULT_SLOT_ENABLE : false;       -- slot counter enabled by head advance only

  MEMBER_CODES : 4;                -- 2 ** TILE_COUNT
  GHOST_DEPTH : QUEUE_DEPTH + LANDING_DEPTH + 2;
  EAST_GHOST_DEPTH : QUEUE_DEPTH + EAST_DEPTH + 2;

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
  landing_count_t : 0..LANDING_DEPTH;
  slot_count_t : 0..LANDING_DEPTH;
  ghost_count_t : 0..GHOST_DEPTH;
  east_ghost_count_t : 0..EAST_GHOST_DEPTH;

-- STATE

var
  -- reset chain
  reset_left : 0..RESET_CYCLES;    -- synchronized core reset, counts down
  tile_reset : boolean;            -- registered copy sent to every tile

  -- cluster router
  router_credits : 0..QUEUE_DEPTH;
  router_pipe : array [1..ROUTER_CYCLES - 2] of boolean;
  stream_left : 0..STREAM_FLITS;

  -- spine
  ingress_valid : boolean;         -- E0
  ingress : flit_t;
  queue : array [0..QUEUE_DEPTH - 1] of flit_t;
  queue_count : queue_count_t;
  owed : 0..QUEUE_DEPTH;
  ingress_credit : boolean;
  slot : array [tile_t] of slot_count_t;
  free_seen : array [tile_t] of boolean;            -- E5 capture of land_free
  slot_timer : array [tile_t] of array [1..SLOT_TIMER_CYCLES - 1] of boolean;
  dispatch : array [tile_t] of word_t;              -- E2 to E3
  egress : word_t;
  egress_credits : 0..EAST_DEPTH;

  -- tiles
  landing : array [tile_t] of array [0..LANDING_DEPTH - 1] of boolean;
  landing_count : array [tile_t] of landing_count_t;
  land_free : array [tile_t] of boolean;            -- launched at E4

  -- east router receive port
  east_buffer : array [0..EAST_DEPTH - 1] of boolean;
  east_count : 0..EAST_DEPTH;
  east_owed : 0..EAST_DEPTH;
  east_credit : boolean;

  -- checker: flits still owed to each tile and to the east, oldest first
  expect : array [tile_t] of array [0..GHOST_DEPTH - 1] of boolean;
  expect_count : array [tile_t] of ghost_count_t;
  expect_east : array [0..EAST_GHOST_DEPTH - 1] of boolean;
  expect_east_count : east_ghost_count_t;

  -- traffic stopped, stall released and east draining, for the deadlock check
  draining : boolean;
  drain_cycles : 0..DRAIN_LIMIT;

  -- rate counters, stream runs only
  edge_count : 0..2 * WINDOW;
  delivered_first : 0..WINDOW;
  delivered_steady : 0..WINDOW;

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

function spine_reset() : boolean;
begin
  if FAULT_SPINE_EARLY_RELEASE then
    return reset_left > 0;
  end;
  return reset_left > 0 | tile_reset;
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

function head_allowed() : boolean;
begin
  return queue_count > 0
       & (forall t : tile_t do queue[0].members[t] -> slot[t] > 0 end)
       & (queue[0].replica -> egress_credits > 0);
end;

function drained() : boolean;
begin
  return reset_left = 0 & !tile_reset
       & !ingress_valid & queue_count = 0 & owed = 0 & !ingress_credit
       & (forall i : 1..ROUTER_CYCLES - 2 do !router_pipe[i] end)
       & (forall t : tile_t do
            dispatch[t] = Empty & landing_count[t] = 0 & !land_free[t] & !free_seen[t]
          end)
       & egress = Empty & east_count = 0 & east_owed = 0 & !east_credit;
end;

function home() : boolean;
begin
  return drained() & router_credits = QUEUE_DEPTH & egress_credits = EAST_DEPTH
       & (forall t : tile_t do slot[t] = LANDING_DEPTH end);
end;

-- Drop the newest checker entries, for flits discarded in the spine.
procedure drop_newest(t : tile_t; amount : ghost_count_t);
begin
  for i : 0..GHOST_DEPTH - 1 do
    if i >= expect_count[t] - amount & i < expect_count[t] then
      undefine expect[t][i];
    end;
  end;
  expect_count[t] := expect_count[t] - amount;
end;

procedure check_delivery(t : tile_t; marked : boolean);
begin
  assert expect_count[t] > 0 "data: tile reads a flit that is not addressed to it";
  assert expect[t][0] = marked "order: tile reads flits out of ingress order";
  for i : 0..GHOST_DEPTH - 1 do
    if i + 1 < expect_count[t] then
      expect[t][i] := expect[t][i + 1];
    else
      undefine expect[t][i];
    end;
  end;
  expect_count[t] := expect_count[t] - 1;
end;

-- RESET VALUES

procedure reset_spine();
begin
  ingress_valid := false;
  undefine ingress;
  undefine queue;
  queue_count := 0;
  owed := QUEUE_DEPTH;
  ingress_credit := false;
  for t : tile_t do
    slot[t] := LANDING_DEPTH;
    free_seen[t] := false;
    dispatch[t] := Empty;
    if FAULT_SLOT_TIMER then
      for i : 1..SLOT_TIMER_CYCLES - 1 do
        slot_timer[t][i] := false;
      end;
    end;
  end;
  egress := Empty;
  egress_credits := 0;
end;

procedure reset_tile(t : tile_t);
begin
  undefine landing[t];
  landing_count[t] := 0;
  land_free[t] := false;
  undefine expect[t];
  expect_count[t] := 0;
end;

procedure reset_links();
begin
  router_credits := 0;
  for i : 1..ROUTER_CYCLES - 2 do
    router_pipe[i] := false;
  end;
  undefine east_buffer;
  east_count := 0;
  east_owed := EAST_DEPTH;
  east_credit := false;
  undefine expect_east;
  expect_east_count := 0;
end;

startstate "after reset"
begin
  reset_left := 0;
  tile_reset := false;
  undefine slot_timer;
  reset_spine();
  for t : tile_t do
    reset_tile(t);
  end;
  reset_links();
  draining := false;
  undefine drain_cycles;
  if STREAM then
    stream_left := STREAM_FLITS;
    edge_count := 0;
    delivered_first := 0;
    delivered_steady := 0;
  else
    undefine stream_left;
    undefine edge_count;
    undefine delivered_first;
    undefine delivered_steady;
  end;
end;

-- CLOCK EDGE

-- The E4 read of a tile is held by its registered bank-busy stall. The hold is
-- a free input here, so every stall pattern that bank-busy can cause is covered.
ruleset send : boolean; members : member_code_t; replica : boolean; marked : boolean;
        hold : member_code_t; east_drain : boolean; raw_reset : boolean do
rule "edge"
  (send -> router_credits > 0 & !spine_reset())
  & (!send -> members = 0 & !replica & !marked)
  & (marked -> !mark_present() & (members != 0 | replica))
  & (forall t : tile_t do member_bit(hold, t) -> landing_count[t] > 0 & !tile_reset end)
  & (east_drain -> east_count > 0)
  & (raw_reset -> reset_left = 0)
  & (draining -> !send & hold = 0 & east_drain = (east_count > 0) & !raw_reset)
  & (STREAM -> send = (stream_left > 0 & router_credits > 0 & !spine_reset())
               & (send -> members = 1) & !replica & !marked & hold = 0
               & !east_drain & !raw_reset)
==>
var
  in_reset : boolean;
  advance : boolean;
  head : flit_t;
  total : 0..QUEUE_DEPTH + 1;
  east_total : 0..EAST_DEPTH + 1;
  arriving : boolean;
  decrement : boolean;
  returned : boolean;
  replica_out : boolean;
  read : boolean;
  drained_east : boolean;
  delivered : boolean;
  drop : ghost_count_t;
  old_dispatch : array [tile_t] of word_t;
  old_land_free : array [tile_t] of boolean;
  old_egress : word_t;
  old_ingress_credit : boolean;
  old_east_credit : boolean;
  old_ingress_valid : boolean;
  old_ingress : flit_t;
  old_pipe : array [1..ROUTER_CYCLES - 2] of boolean;
  old_timer : array [1..SLOT_TIMER_CYCLES - 1] of boolean;
begin
  in_reset := spine_reset();
  old_dispatch := dispatch;
  old_land_free := land_free;
  old_egress := egress;
  old_ingress_credit := ingress_credit;
  old_east_credit := east_credit;
  old_ingress_valid := ingress_valid;
  old_ingress := ingress;
  delivered := false;

  -- E2 head decision
  advance := !in_reset & head_allowed();
  if queue_count > 0 then
    head := queue[0];
  else
    undefine head;
  end;
  if RATE_CHECK & !in_reset & queue_count > 0 then
    assert (forall t : tile_t do queue[0].members[t] -> slot[t] > 0 end)
      "rate: head waits for a landing slot";
  end;

  -- tiles, E3 landing write and E4 read
  for t : tile_t do
    if tile_reset then
      assert old_dispatch[t] = Empty "ownership: land_valid while the tile is in reset";
      reset_tile(t);
    else
      read := landing_count[t] > 0 & !member_bit(hold, t);
      if read then
        check_delivery(t, landing[t][0]);
        delivered := delivered | t = 0;
        for i : 0..LANDING_DEPTH - 1 do
          if i + 1 < landing_count[t] then
            landing[t][i] := landing[t][i + 1];
          else
            undefine landing[t][i];
          end;
        end;
        landing_count[t] := landing_count[t] - 1;
      end;
      land_free[t] := read;

      if old_dispatch[t] != Empty then
        assert landing_count[t] + (read ? 1 : 0) < LANDING_DEPTH
          "ownership: landing entry written while occupied";
        landing[t][landing_count[t]] := old_dispatch[t] = Marked;
        landing_count[t] := landing_count[t] + 1;
      end;
    end;
  end;

  -- links, reset with the spine
  if in_reset then
    reset_links();
  else
    -- east receive port
    drained_east := east_drain & east_count > 0;
    if drained_east then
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
    end;
    if old_egress != Empty then
      assert east_count < EAST_DEPTH "ownership: replica arrives at a full east receive port";
      east_buffer[east_count] := old_egress = Marked;
      east_count := east_count + 1;
    end;
    east_total := east_owed + (drained_east ? 1 : 0);
    east_credit := east_total > 0;
    east_owed := east_total - (east_total > 0 ? 1 : 0);

    -- cluster router
    arriving := router_pipe[ROUTER_CYCLES - 2];
    assert router_credits - (send ? 1 : 0) + (arriving ? 1 : 0) <= QUEUE_DEPTH
      "ownership: router receives a credit beyond the queue depth";
    router_credits := router_credits - (send ? 1 : 0) + (arriving ? 1 : 0);
    old_pipe := router_pipe;
    for i : 1..ROUTER_CYCLES - 2 do
      router_pipe[i] := i = 1 ? old_ingress_credit : old_pipe[i - 1];
    end;
  end;

  -- spine
  if in_reset then
    -- flits in the ingress register and queue are discarded
    for t : tile_t do
      if !tile_reset then
        drop := (old_ingress_valid & old_ingress.members[t]) ? 1 : 0;
        for i : 0..QUEUE_DEPTH - 1 do
          if i < queue_count then
            if queue[i].members[t] then
              drop := drop + 1;
            end;
          end;
        end;
        drop_newest(t, drop);
      end;
    end;
    reset_spine();
  else
    -- owed-credit counter and ingress_credit flop
    if FAULT_ONE_BIT_CREDIT then
      ingress_credit := owed > 0 | advance;
      owed := owed - (owed > 0 ? 1 : 0);
    else
      total := owed + (advance ? 1 : 0);
      ingress_credit := total > 0;
      owed := total - (total > 0 ? 1 : 0);
    end;

    -- slot counters, land_free captured at E5 and counted at E6
    for t : tile_t do
      decrement := advance ? head.members[t] : false;
      if FAULT_SLOT_TIMER then
        returned := slot_timer[t][SLOT_TIMER_CYCLES - 1];
        old_timer := slot_timer[t];
        for i : 1..SLOT_TIMER_CYCLES - 1 do
          slot_timer[t][i] := i = 1 ? decrement : old_timer[i - 1];
        end;
      else
        returned := free_seen[t];
      end;
      assert slot[t] - (decrement ? 1 : 0) + (returned ? 1 : 0) <= LANDING_DEPTH
        "ownership: land_free returns a slot that is not outstanding";
      if advance | !FAULT_SLOT_ENABLE then
        slot[t] := slot[t] - (decrement ? 1 : 0) + (returned ? 1 : 0);
      end;
      free_seen[t] := old_land_free[t];
      dispatch[t] := decrement ? word(head.marked) : Empty;
    end;

    -- egress register and credit counter
    replica_out := advance ? head.replica : false;
    egress := replica_out ? word(head.marked) : Empty;
    assert egress_credits - (replica_out ? 1 : 0) + (old_east_credit ? 1 : 0) <= EAST_DEPTH
      "ownership: egress credit beyond the east port depth";
    egress_credits := egress_credits - (replica_out ? 1 : 0) + (old_east_credit ? 1 : 0);

    -- ingress queue, E1 write behind the E2 advance
    if advance then
      for i : 0..QUEUE_DEPTH - 1 do
        if i + 1 < queue_count then
          queue[i] := queue[i + 1];
        else
          undefine queue[i];
        end;
      end;
      queue_count := queue_count - 1;
    end;
    if old_ingress_valid then
      assert queue_count < QUEUE_DEPTH "ownership: flit arrives at a full ingress queue";
      queue[queue_count] := old_ingress;
      queue_count := queue_count + 1;
    end;

    -- E0 ingress register
    ingress_valid := send;
    if send then
      for t : tile_t do
        ingress.members[t] := member_bit(members, t);
        if ingress.members[t] then
          expect[t][expect_count[t]] := marked;
          expect_count[t] := expect_count[t] + 1;
        end;
      end;
      ingress.replica := replica;
      ingress.marked := marked;
      if replica then
        expect_east[expect_east_count] := marked;
        expect_east_count := expect_east_count + 1;
      end;
    else
      undefine ingress;
    end;
  end;

  -- reset chain
  tile_reset := reset_left > 0;
  if raw_reset then
    reset_left := RESET_CYCLES;
  elsif reset_left > 0 then
    reset_left := reset_left - 1;
  end;

  -- drain bound
  if draining & !home() then
    assert drain_cycles + 1 < DRAIN_LIMIT
      "deadlock: queue does not drain with every credit and slot home";
    drain_cycles := drain_cycles + 1;
  end;

  -- stream bookkeeping and rate figures
  if STREAM then
    if send then
      stream_left := stream_left - 1;
    end;
    if edge_count < 2 * WINDOW then
      edge_count := edge_count + 1;
      if delivered & edge_count <= WINDOW then
        delivered_first := delivered_first + 1;
      elsif delivered then
        delivered_steady := delivered_steady + 1;
      end;
      if edge_count = 2 * WINDOW then
        put "FIGURE flits_per_kcycle_from_reset ";
        put delivered_first + 0;
        put "\nFIGURE flits_per_kcycle_steady ";
        put delivered_steady + 0;
        put "\n";
      end;
    end;
  end;
end;
end;

-- DEADLOCK CHECK

rule "traffic stops"
  !STREAM & !draining
==>
begin
  draining := true;
  drain_cycles := 0;
end;

-- PROPERTIES

invariant "credit: router holds exactly the queue depth after a drain"
  drained() -> router_credits = QUEUE_DEPTH;

invariant "credit: egress counter holds exactly the east depth after a drain"
  drained() -> egress_credits = EAST_DEPTH;

invariant "data: flit lost"
  drained() -> (forall t : tile_t do expect_count[t] = 0 end) & expect_east_count = 0;
