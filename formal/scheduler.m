-- Scheduler with its shadow queues against the bank queues, cycle by cycle
--
-- Every rule firing is one clk cycle. The scheduler decides from its shadow,
-- and the banks apply the same decisions two registers later (lane register,
-- bank input register). Fields of empty entries are left undefined.

const
  PORTS: 3;
  BANKS: 2;
  DEPTH: 2;

  -- rule switches, both true in the checked model
  FIRST_RULE: true;     -- pointer moves just past the first port granted, else past the last
  OLDEST_FIRST: true;   -- a port's candidate is its oldest unissued request

  -- cycles a request waits for issue, derived in the model results (Bounds)
  AGE_BOUND: 10;

type
  port_t: 0..PORTS-1;
  bank_t: 0..BANKS-1;
  slot_t: 0..DEPTH-1;
  count_t: 0..DEPTH;
  lane_port_t: 0..PORTS;              -- PORTS: lane not used
  order_count_t: 0..BANKS*DEPTH;
  order_slot_t: 0..BANKS*DEPTH-1;

  head_t: record
    valid: boolean;
    bank: bank_t;
    write: boolean;
    marked: boolean;
  end;

  shadow_t: record
    count: count_t;
    write: array [slot_t] of boolean;
    marked: array [slot_t] of boolean;
  end;

  order_t: record
    count: order_count_t;
    bank: array [order_slot_t] of bank_t;
  end;

  lane_t: record
    valid: boolean;
    issue: boolean;
    write: boolean;
  end;

  stage_t: record
    lane: array [port_t] of lane_t;
    rw_port: lane_port_t;
    r_port: lane_port_t;
  end;

  queue_t: record
    count: count_t;
    write: array [slot_t] of boolean;
  end;

var
  -- port units
  head: array [port_t] of head_t;

  -- scheduler
  order: array [port_t] of order_t;
  shadow: array [bank_t] of array [port_t] of shadow_t;
  pointer: array [bank_t] of port_t;
  lane_reg: array [bank_t] of stage_t;

  -- banks
  bank_in: array [bank_t] of stage_t;
  queue: array [bank_t] of array [port_t] of queue_t;

  -- tracked request
  tracked: boolean;
  track_port: port_t;
  track_older: order_count_t;
  track_age: 0..AGE_BOUND;


procedure clear_stage(var stage: stage_t);
begin
  for p: port_t do
    stage.lane[p].valid := false;
    stage.lane[p].issue := false;
    undefine stage.lane[p].write;
  end;
  stage.rw_port := PORTS;
  stage.r_port := PORTS;
end;

-- port rule: a write on RW, a lone read on R, of two reads the lower port on R
procedure assign_lanes(var stage: stage_t; granted: array [port_t] of boolean;
                       write: array [port_t] of boolean);
begin
  stage.rw_port := PORTS;
  stage.r_port := PORTS;
  for p: port_t do
    if granted[p] then
      if write[p] then
        stage.rw_port := p;
      end;
    end;
  end;
  for p: port_t do
    if granted[p] then
      if !write[p] then
        if stage.r_port = PORTS then
          stage.r_port := p;
        else
          stage.rw_port := p;
        end;
      end;
    end;
  end;
end;

-- bank queue after the two stages still on their way to it
function queue_ahead(q: queue_t; first: lane_t; second: lane_t): queue_t;
var
  result: queue_t;
  lane: lane_t;
begin
  result := q;
  for stage: 0..1 do
    if stage = 0 then
      lane := first;
    else
      lane := second;
    end;
    if lane.issue & result.count > 0 then
      for s: slot_t do
        if s < result.count - 1 then
          result.write[s] := result.write[s + 1];
        end;
      end;
      result.count := result.count - 1;
      undefine result.write[result.count];
      if lane.valid then
        result.write[result.count] := lane.write;
        result.count := result.count + 1;
      end;
    elsif lane.valid & !lane.issue then
      if result.count = DEPTH then
        return result;
      end;
      result.write[result.count] := lane.write;
      result.count := result.count + 1;
    end;
  end;
  return result;
end;

function entries_in_order(p: port_t; bb: bank_t): order_count_t;
var
  count: order_count_t;
begin
  count := 0;
  for s: order_slot_t do
    if s < order[p].count then
      if order[p].bank[s] = bb then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

function shadow_matches(bb: bank_t; p: port_t): boolean;
var
  ahead: queue_t;
begin
  ahead := queue_ahead(queue[bb][p], bank_in[bb].lane[p], lane_reg[bb].lane[p]);
  if ahead.count != shadow[bb][p].count then
    return false;
  end;
  for s: slot_t do
    if s < ahead.count then
      if ahead.write[s] != shadow[bb][p].write[s] then
        return false;
      end;
    end;
  end;
  return true;
end;


startstate
begin
  for p: port_t do
    head[p].valid := false;
    undefine head[p].bank;
    undefine head[p].write;
    undefine head[p].marked;
    order[p].count := 0;
    undefine order[p].bank;
  end;
  for b: bank_t do
    for p: port_t do
      shadow[b][p].count := 0;
      undefine shadow[b][p].write;
      undefine shadow[b][p].marked;
      queue[b][p].count := 0;
      undefine queue[b][p].write;
    end;
    pointer[b] := 0;
    clear_stage(lane_reg[b]);
    clear_stage(bank_in[b]);
  end;
  tracked := false;
  undefine track_port;
  undefine track_older;
  undefine track_age;
end;


-- Traffic: port 0 writes bank 0, port 2 reads bank 0, port 1 reads and writes
-- bank 0 and reads bank 1. This is the writer starvation case and the R4
-- pattern, and it is the most the run time allows.
-- arrive1: 0 none, 1 read bank 0, 2 write bank 0, 3 read bank 1
-- mark: the port whose new request becomes the tracked one, PORTS for none
ruleset arrive0: 0..1; arrive1: 0..3; arrive2: 0..1; mark: 0..PORTS do
rule "cycle"
  (arrive0 != 0 -> !head[0].valid) &
  (arrive1 != 0 -> !head[1].valid) &
  (arrive2 != 0 -> !head[2].valid) &
  (mark < PORTS -> (!tracked &
                    (mark = 0 -> arrive0 != 0) &
                    (mark = 1 -> arrive1 != 0) &
                    (mark = 2 -> arrive2 != 0)))
==>
var
  arrive: 0..3;
  accesses: 0..PORTS;
  writes: 0..PORTS;
  access_granted: array [port_t] of boolean;
  access_write: array [port_t] of boolean;
  bank_lanes: stage_t;
  occupancy: array [bank_t] of array [port_t] of count_t;
  has_candidate: array [port_t] of boolean;
  queued: array [port_t] of boolean;
  candidate_bank: array [port_t] of bank_t;
  candidate_write: array [port_t] of boolean;
  candidate_marked: array [port_t] of boolean;
  granted: array [port_t] of boolean;
  bank_granted: array [port_t] of boolean;
  granted_count: 0..PORTS;
  write_granted: boolean;
  first_granted: lane_port_t;
  last_granted: lane_port_t;
  next_lanes: array [bank_t] of stage_t;
  q: port_t;
  b: bank_t;
begin
  -- requests registered at the port units
  for p: port_t do
    arrive := (p = 0) ? arrive0 : ((p = 1) ? arrive1 : arrive2);
    if arrive != 0 then
      head[p].valid := true;
      head[p].bank := (p = 1 & arrive = 3) ? 1 : 0;
      head[p].write := (p = 0) | (p = 1 & arrive = 2);
      head[p].marked := mark = p;
      if mark = p then
        tracked := true;
        track_port := p;
        track_older := order[p].count;
        track_age := 0;
      end;
    end;
  end;

  -- banks apply the lanes from their input register
  for bb: bank_t do
    accesses := 0;
    writes := 0;
    for p: port_t do
      access_granted[p] := false;
      undefine access_write[p];
      if bank_in[bb].lane[p].issue then
        access_granted[p] := true;
        accesses := accesses + 1;
        if queue[bb][p].count > 0 then
          access_write[p] := queue[bb][p].write[0];
          for s: slot_t do
            if s < queue[bb][p].count - 1 then
              queue[bb][p].write[s] := queue[bb][p].write[s + 1];
            end;
          end;
          queue[bb][p].count := queue[bb][p].count - 1;
          undefine queue[bb][p].write[queue[bb][p].count];
          if bank_in[bb].lane[p].valid then
            queue[bb][p].write[queue[bb][p].count] := bank_in[bb].lane[p].write;
            queue[bb][p].count := queue[bb][p].count + 1;
          end;
        elsif bank_in[bb].lane[p].valid then
          access_write[p] := bank_in[bb].lane[p].write;
        else
          error "issue bit with nothing to issue";
        end;
        if access_write[p] then
          writes := writes + 1;
        end;
      elsif bank_in[bb].lane[p].valid then
        if queue[bb][p].count = DEPTH then
          error "push to a full bank queue";
        end;
        queue[bb][p].write[queue[bb][p].count] := bank_in[bb].lane[p].write;
        queue[bb][p].count := queue[bb][p].count + 1;
      end;
    end;
    assert accesses <= 2 "more than two accesses at a bank in a cycle";
    assert writes <= 1 "more than one write at a bank in a cycle";

    -- the crossbar routes responses by its own tags, so both must agree
    clear_stage(bank_lanes);
    assign_lanes(bank_lanes, access_granted, access_write);
    assert bank_lanes.rw_port = bank_in[bb].rw_port & bank_lanes.r_port = bank_in[bb].r_port
      "bank and crossbar disagree on the macro port of a response";
  end;

  bank_in := lane_reg;

  -- candidates
  for bb: bank_t do
    for p: port_t do
      occupancy[bb][p] := shadow[bb][p].count;
    end;
  end;
  for p: port_t do
    has_candidate[p] := false;
    queued[p] := false;
    undefine candidate_bank[p];
    undefine candidate_write[p];
    undefine candidate_marked[p];
    if head[p].valid & (OLDEST_FIRST -> order[p].count = 0) &
       shadow[head[p].bank][p].count = 0 then
      has_candidate[p] := true;
      candidate_bank[p] := head[p].bank;
      candidate_write[p] := head[p].write;
      candidate_marked[p] := head[p].marked;
    elsif order[p].count > 0 then
      b := order[p].bank[0];
      assert shadow[b][p].count > 0 "order list points at an empty shadow queue";
      has_candidate[p] := true;
      queued[p] := true;
      candidate_bank[p] := b;
      candidate_write[p] := shadow[b][p].write[0];
      candidate_marked[p] := shadow[b][p].marked[0];
    end;
  end;

  -- round-robin grant per bank
  for p: port_t do
    granted[p] := false;
  end;
  for bb: bank_t do
    granted_count := 0;
    write_granted := false;
    first_granted := PORTS;
    last_granted := PORTS;
    for p: port_t do
      bank_granted[p] := false;
    end;
    for i: port_t do
      q := (pointer[bb] + i) % PORTS;
      if has_candidate[q] then
        if candidate_bank[q] = bb & granted_count < 2 & !(candidate_write[q] & write_granted) then
          granted[q] := true;
          bank_granted[q] := true;
          granted_count := granted_count + 1;
          if candidate_write[q] then
            write_granted := true;
          end;
          if first_granted = PORTS then
            first_granted := q;
          end;
          last_granted := q;
        end;
      end;
    end;
    if first_granted != PORTS then
      if FIRST_RULE then
        pointer[bb] := (first_granted + 1) % PORTS;
      else
        pointer[bb] := (last_granted + 1) % PORTS;
      end;
    end;

    clear_stage(next_lanes[bb]);
    assign_lanes(next_lanes[bb], bank_granted, candidate_write);
  end;

  -- issue, with the order check on the tracked request
  for p: port_t do
    if granted[p] then
      b := candidate_bank[p];
      next_lanes[b].lane[p].issue := true;
      if candidate_marked[p] then
        assert tracked & track_port = p & track_older = 0 "tracked request issued out of order";
        tracked := false;
        undefine track_port;
        undefine track_older;
        undefine track_age;
      elsif tracked & track_port = p then
        assert track_older > 0 "younger request issued before the tracked one";
        track_older := track_older - 1;
      end;

      if queued[p] then
        for s: slot_t do
          if s < shadow[b][p].count - 1 then
            shadow[b][p].write[s] := shadow[b][p].write[s + 1];
            shadow[b][p].marked[s] := shadow[b][p].marked[s + 1];
          end;
        end;
        shadow[b][p].count := shadow[b][p].count - 1;
        undefine shadow[b][p].write[shadow[b][p].count];
        undefine shadow[b][p].marked[shadow[b][p].count];
        for s: order_slot_t do
          if s < order[p].count - 1 then
            order[p].bank[s] := order[p].bank[s + 1];
          end;
        end;
        order[p].count := order[p].count - 1;
        undefine order[p].bank[order[p].count];
      else
        next_lanes[b].lane[p].valid := true;
        next_lanes[b].lane[p].write := head[p].write;
        head[p].valid := false;
        undefine head[p].bank;
        undefine head[p].write;
        undefine head[p].marked;
      end;
    end;
  end;

  -- push what did not issue; fullness is taken at the start of the cycle
  for p: port_t do
    if head[p].valid then
      b := head[p].bank;
      if occupancy[b][p] < DEPTH then
        next_lanes[b].lane[p].valid := true;
        next_lanes[b].lane[p].write := head[p].write;
        shadow[b][p].write[shadow[b][p].count] := head[p].write;
        shadow[b][p].marked[shadow[b][p].count] := head[p].marked;
        shadow[b][p].count := shadow[b][p].count + 1;
        order[p].bank[order[p].count] := b;
        order[p].count := order[p].count + 1;
        head[p].valid := false;
        undefine head[p].bank;
        undefine head[p].write;
        undefine head[p].marked;
      end;
    end;
  end;

  lane_reg := next_lanes;

  -- bounded wait
  if tracked then
    assert track_age < AGE_BOUND "tracked request waits longer than the bound";
    track_age := track_age + 1;
  end;
end;
end;


invariant "shadow equals the bank queue after the lane stages"
  forall bb: bank_t do forall p: port_t do
    shadow_matches(bb, p)
  end end;

invariant "order list matches the shadow occupancy"
  forall p: port_t do forall bb: bank_t do
    shadow[bb][p].count = entries_in_order(p, bb)
  end end;
