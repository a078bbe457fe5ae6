-- BIST ownership exchange between the engine, the scheduler and one bank
--
-- Every rule firing is one clk cycle. Each register holds the message it
-- carries to the next stage, and a stage that receives a message its state
-- does not expect raises an error. Fields of idle registers are left
-- undefined, so a stage that reads one also fails.

const
  PORTS: 2;
  DEPTH: 2;

  -- rule switches, all true in the checked model
  R5_FIX: true;        -- test_req holds direct issue too, grant only when nothing issues
  GRANT_GAP: true;     -- grant also waits for a lane register with no issue bit
  RELEASE_GAP: true;   -- new requests stay held until test_gnt has fallen

  -- wait bounds, derived in the model results (Bounds)
  GRANT_BOUND: 5;
  AGE_BOUND: 7;

type
  port_t: 0..PORTS-1;
  slot_t: 0..DEPTH-1;
  count_t: 0..DEPTH;
  pending_t: 0..7;
  value_t: 0..2;          -- 2 is the BIST pattern in the macro, unknown in the reference

  request_t: record
    write: boolean;
    data: 0..1;
    marked: boolean;
  end;

  held_t: record
    valid: boolean;
    request: request_t;
  end;

  lane_t: record
    valid: boolean;
    issue: boolean;
    request: request_t;
  end;

  stage_t: record
    lane: array [port_t] of lane_t;
    bist_own: boolean;
  end;

  queue_t: record
    count: count_t;
    entry: array [slot_t] of request_t;
  end;

  shadow_t: record
    count: count_t;
    write: array [slot_t] of boolean;
  end;

  operation_t: enum { OP_NONE, OP_WRITE, OP_READ };
  engine_t: enum { E_IDLE, E_REQUEST, E_RUN, E_DRAIN, E_RELEASE };

var
  -- port units
  head: array [port_t] of held_t;
  pending: array [port_t] of pending_t;

  -- scheduler
  shadow: array [port_t] of shadow_t;
  pointer: port_t;
  test_gnt: boolean;
  lane_reg: stage_t;
  req_seen_q: boolean;

  -- engine
  engine: engine_t;
  test_req: boolean;
  op_reg: operation_t;
  in_flight: 0..3;
  grant_wait: 0..GRANT_BOUND;

  -- bank
  bank_in: stage_t;
  tbus: operation_t;
  queue: array [port_t] of queue_t;
  macro_out: operation_t;
  macro_value: value_t;
  capture: operation_t;
  capture_value: value_t;
  fail_rec: boolean;
  fail_capture: boolean;
  memory: value_t;

  -- checkers
  reference: value_t;
  prev_active: boolean;
  prev_own: boolean;
  last_owner: boolean;
  tracked: boolean;
  track_port: port_t;
  track_older: pending_t;
  track_age: 0..AGE_BOUND;


procedure clear_lane(var lane: lane_t);
begin
  lane.valid := false;
  lane.issue := false;
  undefine lane.request;
end;

procedure clear_stage(var stage: stage_t);
begin
  for p: port_t do
    clear_lane(stage.lane[p]);
  end;
  stage.bist_own := false;
end;

-- order check on the tracked request: no younger request of its port answers first
procedure answer(p: port_t; request: request_t);
begin
  if pending[p] = 0 then
    error "response on a port with no request outstanding";
  end;
  pending[p] := pending[p] - 1;

  if request.marked then
    assert tracked & track_port = p & track_older = 0 "tracked request answered out of order";
    tracked := false;
    undefine track_port;
    undefine track_older;
    undefine track_age;
  elsif tracked & track_port = p then
    assert track_older > 0 "younger request answered before the tracked one";
    track_older := track_older - 1;
  end;
end;


startstate
begin
  for p: port_t do
    head[p].valid := false;
    undefine head[p].request;
    pending[p] := 0;
    shadow[p].count := 0;
    undefine shadow[p].write;
    queue[p].count := 0;
    undefine queue[p].entry;
  end;
  pointer := 0;
  test_gnt := false;
  clear_stage(lane_reg);
  req_seen_q := false;

  engine := E_IDLE;
  test_req := false;
  op_reg := OP_NONE;
  in_flight := 0;
  undefine grant_wait;

  clear_stage(bank_in);
  tbus := OP_NONE;
  macro_out := OP_NONE;
  undefine macro_value;
  capture := OP_NONE;
  undefine capture_value;
  fail_rec := false;
  fail_capture := false;
  memory := 0;

  reference := 2;
  prev_active := false;
  prev_own := false;
  undefine last_owner;
  tracked := false;
  undefine track_port;
  undefine track_older;
  undefine track_age;
end;


-- arrive: 0 none, 1 read, 2 write of 0, 3 write of 1
-- mark: the port whose new request becomes the tracked one, PORTS for none
ruleset arrive0: 0..3; arrive1: 0..3; start: boolean; mark: 0..PORTS do
rule "cycle"
  (arrive0 != 0 -> !head[0].valid) &
  (arrive1 != 0 -> !head[1].valid) &
  (start -> engine = E_IDLE) &
  (mark < PORTS -> (!tracked & (mark = 0 -> arrive0 != 0) & (mark = 1 -> arrive1 != 0)))
==>
var
  req_seen: boolean;
  gnt_seen: boolean;
  own: boolean;
  active: boolean;
  accesses: 0..PORTS;
  writes: 0..PORTS;
  write_data: 0..1;
  access: array [port_t] of held_t;
  hold_new: boolean;
  hold_direct: boolean;
  queued: array [port_t] of boolean;
  occupancy: array [port_t] of count_t;
  candidate: array [port_t] of boolean;
  candidate_write: array [port_t] of boolean;
  granted: array [port_t] of boolean;
  granted_count: 0..PORTS;
  write_granted: boolean;
  first_granted: 0..PORTS;
  issuing: boolean;
  lane_idle: boolean;
  empty: boolean;
  next_lane: stage_t;
  q: port_t;
  arrive: 0..3;
  value: value_t;
begin
  -- requests registered at the port units
  for p: port_t do
    arrive := (p = 0) ? arrive0 : arrive1;
    if arrive != 0 then
      head[p].valid := true;
      head[p].request.write := arrive >= 2;
      if arrive >= 2 then
        head[p].request.data := arrive - 2;
      end;
      head[p].request.marked := mark = p;
      if mark = p then
        tracked := true;
        track_port := p;
        track_older := pending[p];
        track_age := 0;
      end;
      pending[p] := pending[p] + 1;
    end;
  end;

  req_seen := test_req;
  gnt_seen := test_gnt;

  -- engine counts operations out of the fail capture
  if fail_capture then
    if in_flight = 0 then
      error "fail capture entry with no BIST operation in flight";
    end;
    in_flight := in_flight - 1;
  end;
  fail_capture := fail_rec;

  -- compare stage
  fail_rec := false;
  if capture != OP_NONE then
    if capture = OP_READ then
      assert capture_value = 2 "BIST read does not return the BIST pattern";
    end;
    fail_rec := true;
  end;

  -- read capture register
  capture := macro_out;
  if macro_out = OP_READ then
    capture_value := macro_value;
  else
    undefine capture_value;
  end;
  macro_out := OP_NONE;
  undefine macro_value;

  -- bank queues and functional accesses
  own := bank_in.bist_own;
  accesses := 0;
  writes := 0;
  for p: port_t do
    access[p].valid := false;
    undefine access[p].request;
    if bank_in.lane[p].issue then
      access[p].valid := true;
      accesses := accesses + 1;
      if queue[p].count > 0 then
        access[p].request := queue[p].entry[0];
        for s: slot_t do
          if s < queue[p].count - 1 then
            queue[p].entry[s] := queue[p].entry[s + 1];
          end;
        end;
        queue[p].count := queue[p].count - 1;
        undefine queue[p].entry[queue[p].count];
        if bank_in.lane[p].valid then
          queue[p].entry[queue[p].count] := bank_in.lane[p].request;
          queue[p].count := queue[p].count + 1;
        end;
      elsif bank_in.lane[p].valid then
        access[p].request := bank_in.lane[p].request;
      else
        error "issue bit with nothing to issue";
      end;
      if access[p].request.write then
        writes := writes + 1;
      end;
    elsif bank_in.lane[p].valid then
      if queue[p].count = DEPTH then
        error "push to a full bank queue";
      end;
      queue[p].entry[queue[p].count] := bank_in.lane[p].request;
      queue[p].count := queue[p].count + 1;
    end;
  end;
  assert accesses <= 2 & writes <= 1 "more than two accesses or one write in a cycle";

  -- macro drive leg, selected by bist_own_q
  if own then
    if accesses > 0 then
      error "functional access to a bank owned by BIST";
    end;
    active := tbus != OP_NONE;
    if tbus = OP_WRITE then
      memory := 2;
      reference := 2;
    elsif tbus = OP_READ then
      macro_value := memory;
    end;
    macro_out := tbus;
  else
    if tbus != OP_NONE then
      error "test operation to a bank not owned by BIST";
    end;
    active := accesses > 0;
    undefine write_data;
    for p: port_t do
      if access[p].valid & access[p].request.write then
        write_data := access[p].request.data;
      end;
    end;
    for p: port_t do
      if access[p].valid then
        if !access[p].request.write then
          -- a write in the same cycle is forwarded, so the read returns the new data
          if isundefined(write_data) then
            value := memory;
            if reference != 2 then
              assert value = reference "functional read does not return the last write";
            end;
          else
            value := write_data;
          end;
        end;
        answer(p, access[p].request);
      end;
    end;
    if !isundefined(write_data) then
      memory := write_data;
      reference := write_data;
    end;
  end;

  -- idle macro cycle on each side of an ownership change
  if own != prev_own then
    assert !prev_active "macro selected in the cycle before bist_own_q changed";
    assert !active "macro selected in the cycle bist_own_q changed";
  end;
  if active then
    if !isundefined(last_owner) then
      if last_owner != own then
        assert !prev_active "no idle macro cycle between functional and BIST use";
      end;
    end;
    last_owner := own;
  end;
  prev_active := active;
  prev_own := own;

  -- bank input registers
  bank_in := lane_reg;
  tbus := op_reg;

  -- scheduler: unexpected test_req edges
  if req_seen & !req_seen_q & gnt_seen then
    error "test_req raised before test_gnt fell";
  end;
  if !req_seen & req_seen_q & !gnt_seen then
    error "test_req dropped before test_gnt";
  end;
  cover "R5: a write could issue directly in the first test_req cycle"
    req_seen & !req_seen_q & !gnt_seen & shadow[0].count = 0 & shadow[1].count = 0 &
    exists p: port_t do head[p].valid & head[p].request.write end;
  req_seen_q := req_seen;

  hold_new := req_seen | (RELEASE_GAP & gnt_seen);
  hold_direct := R5_FIX ? hold_new : gnt_seen;

  -- candidates
  for p: port_t do
    occupancy[p] := shadow[p].count;
    queued[p] := occupancy[p] > 0;
    candidate[p] := false;
    undefine candidate_write[p];
    if queued[p] then
      candidate[p] := true;
      candidate_write[p] := shadow[p].write[0];
    elsif head[p].valid & !hold_direct then
      candidate[p] := true;
      candidate_write[p] := head[p].request.write;
    end;
  end;

  -- round-robin grant
  granted_count := 0;
  write_granted := false;
  first_granted := PORTS;
  for i: port_t do
    q := (pointer + i) % PORTS;
    granted[q] := false;
    if candidate[q] & granted_count < 2 & !(candidate_write[q] & write_granted) then
      granted[q] := true;
      granted_count := granted_count + 1;
      if candidate_write[q] then
        write_granted := true;
      end;
      if first_granted = PORTS then
        first_granted := q;
      end;
    end;
  end;
  if first_granted != PORTS then
    pointer := (first_granted + 1) % PORTS;
  end;
  issuing := granted_count > 0;

  -- lanes, pops and pushes
  lane_idle := true;
  empty := true;
  for p: port_t do
    if lane_reg.lane[p].issue then
      lane_idle := false;
    end;
    if shadow[p].count > 0 then
      empty := false;
    end;
  end;
  clear_stage(next_lane);
  for p: port_t do
    if granted[p] then
      next_lane.lane[p].issue := true;
      if queued[p] then
        for s: slot_t do
          if s < shadow[p].count - 1 then
            shadow[p].write[s] := shadow[p].write[s + 1];
          end;
        end;
        shadow[p].count := shadow[p].count - 1;
        undefine shadow[p].write[shadow[p].count];
      else
        next_lane.lane[p].valid := true;
        next_lane.lane[p].request := head[p].request;
        head[p].valid := false;
        undefine head[p].request;
      end;
    end;
    -- fullness is taken at the start of the cycle, before this cycle's pop
    if head[p].valid & !hold_new & occupancy[p] < DEPTH then
      next_lane.lane[p].valid := true;
      next_lane.lane[p].request := head[p].request;
      shadow[p].write[shadow[p].count] := head[p].request.write;
      shadow[p].count := shadow[p].count + 1;
      head[p].valid := false;
      undefine head[p].request;
    end;
  end;

  -- grant and release
  if req_seen & !gnt_seen then
    if empty & (!R5_FIX | !issuing) & (!GRANT_GAP | lane_idle) then
      test_gnt := true;
    end;
  elsif !req_seen & gnt_seen then
    test_gnt := false;
  end;
  next_lane.bist_own := test_gnt;
  lane_reg := next_lane;

  -- the tracked request ages only while the bank is free of BIST
  if tracked & !req_seen & !gnt_seen then
    assert track_age < AGE_BOUND "tracked request waits longer than the bound";
    track_age := track_age + 1;
  end;

  -- engine
  switch engine
  case E_IDLE:
    if gnt_seen then
      error "test_gnt while the engine is idle";
    end;
    op_reg := OP_NONE;
    if start then
      test_req := true;
      grant_wait := 0;
      engine := E_REQUEST;
    end;
  case E_REQUEST:
    if gnt_seen then
      op_reg := OP_WRITE;
      in_flight := in_flight + 1;
      undefine grant_wait;
      engine := E_RUN;
    else
      assert grant_wait < GRANT_BOUND "test_gnt later than the bound";
      grant_wait := grant_wait + 1;
    end;
  case E_RUN:
    if !gnt_seen then
      error "test_gnt fell during the run";
    end;
    op_reg := OP_READ;
    in_flight := in_flight + 1;
    engine := E_DRAIN;
  case E_DRAIN:
    if !gnt_seen then
      error "test_gnt fell before the last compare";
    end;
    op_reg := OP_NONE;
    if in_flight = 0 then
      test_req := false;
      engine := E_RELEASE;
    end;
  case E_RELEASE:
    op_reg := OP_NONE;
    if !gnt_seen then
      engine := E_IDLE;
    end;
  end;

end;
end;


invariant "bist_own in the lane register follows test_gnt"
  lane_reg.bist_own = test_gnt;

