const
  REQUESTERS: 3;
  VERTICES: 4;
  TARGETS: 3;
  WORDS: 2;
  LANES: 2;
  MASKS: 8;
  BUDGET: 4;
  VARIANTS: 6;
  SEQ_MAX: 5;

  -- 0 design, 1 no forwarding, 2 no write stall
  FAULT: 0;

type
  requester_t: 0..REQUESTERS-1;
  vertex_t: 0..VERTICES-1;
  target_t: 0..TARGETS-1;
  word_t: 0..WORDS-1;
  lane_t: 0..LANES-1;
  rank_t: 0..1;
  seq_t: 0..SEQ_MAX;
  budget_t: 0..BUDGET;
  mask_t: 0..MASKS-1;
  variant_t: 0..VARIANTS-1;
  stage_t: 1..2;

  op_t: enum { READ, COMPRESS, LINK, MERGE };

  -- rank is one bit wide here and wraps on increment
  record_t: record
    parent: vertex_t;
    rank: rank_t;
    parity: boolean;
    contact: boolean;
  end;

  word_data_t: array [lane_t] of record_t;

  operation_t: record
    valid: boolean;
    op: op_t;
    v: target_t;
    p: vertex_t;
    rank: rank_t;
    parity: boolean;
    contact: boolean;
    inc: boolean;
    requester: requester_t;
    seq: seq_t;
    expect: record_t;
    expect_ok: boolean;
  end;

  read_stage_t: record
    operation: operation_t;
    data: word_data_t;
  end;

  write_buffer_t: record
    valid: boolean;
    word: word_t;
    data: word_data_t;
  end;

  response_t: record
    valid: boolean;
    requester: requester_t;
    seq: seq_t;
  end;

  request_t: record
    valid: boolean;
    seq: seq_t;
  end;

var
  sram: array [word_t] of word_data_t;
  reference: array [vertex_t] of record_t;
  request: array [requester_t] of request_t;
  outstanding: array [requester_t] of seq_t;
  pointer: requester_t;
  raised: budget_t;
  station: operation_t;
  reading: read_stage_t;
  buffer: write_buffer_t;
  response: array [stage_t] of response_t;

function word_of(v: vertex_t): word_t;
begin
  return v / LANES;
end;

function lane_of(v: vertex_t): lane_t;
begin
  return v % LANES;
end;

function other_lane(v: vertex_t): lane_t;
begin
  return (lane_of(v) + 1) % LANES;
end;

function writes(op: op_t): boolean;
begin
  return op != READ;
end;

-- the atomic operation on one record

function succeeds(operation: operation_t; before: record_t): boolean;
begin
  switch operation.op
  case READ, COMPRESS:
    return true;
  case LINK:
    return before.parent = operation.v & before.rank = operation.rank;
  case MERGE:
    return before.parent = operation.v;
  end;
end;

function apply(operation: operation_t; before: record_t): record_t;
var result: record_t;
begin
  result := before;
  switch operation.op
  case READ:
  case COMPRESS:
    if before.parent != operation.v then
      result.parent := operation.p;
    end;
  case LINK:
    if succeeds(operation, before) then
      result.parent := operation.p;
    end;
  case MERGE:
    if succeeds(operation, before) then
      result.parity := before.parity != operation.parity;
      result.contact := before.contact | operation.contact;
      result.rank := (before.rank + (operation.inc ? 1 : 0)) % 2;
    end;
  end;
  return result;
end;

-- operand choice

function next_vertex(v: target_t): vertex_t;
begin
  return (v + 1) % TARGETS;
end;

function chosen(v: target_t; variant: variant_t): operation_t;
var operation: operation_t;
begin
  undefine operation;
  operation.valid := true;
  operation.v := v;
  switch variant
  case 0:
    operation.op := READ;
  case 1:
    operation.op := COMPRESS;
    operation.p := next_vertex(v);
  case 2, 3:
    operation.op := LINK;
    operation.p := next_vertex(v);
    operation.rank := variant - 2;
  case 4:
    operation.op := MERGE;
    operation.parity := true;
    operation.contact := false;
    operation.inc := false;
  case 5:
    operation.op := MERGE;
    operation.parity := false;
    operation.contact := true;
    operation.inc := true;
  end;
  return operation;
end;

function view(v: vertex_t): record_t;
begin
  if buffer.valid & buffer.word = word_of(v) then
    return buffer.data[lane_of(v)];
  end;
  return sram[word_of(v)][lane_of(v)];
end;

function will_grant(): boolean;
begin
  if reading.operation.valid & writes(reading.operation.op) & FAULT != 2 then
    return false;
  end;
  return exists r: requester_t do request[r].valid end;
end;

function winner(): requester_t;
var r: requester_t;
begin
  r := pointer;
  while !request[r].valid do
    r := (r + 1) % REQUESTERS;
  end;
  return r;
end;

function raises(mask: mask_t; r: requester_t): boolean;
var rest: mask_t;
begin
  rest := mask;
  for q: requester_t do
    if q < r then
      rest := rest / 2;
    end;
  end;
  return rest % 2 = 1;
end;

function may_raise(mask: mask_t): boolean;
var count: budget_t;
begin
  count := raised;
  for r: requester_t do
    if raises(mask, r) then
      if request[r].valid & !(will_grant() & winner() = r) then
        return false;
      end;
      if count = BUDGET then
        return false;
      end;
      count := count + 1;
    end;
  end;
  return true;
end;

function pending_view(v: vertex_t): record_t;
var result: record_t;
begin
  result := view(v);
  if reading.operation.valid & reading.operation.v = v then
    result := apply(reading.operation, result);
  end;
  if station.valid & station.v = v then
    result := apply(station, result);
  end;
  return result;
end;

-- sequence numbers count from the next response due to the requester, so
-- that absolute counts do not multiply the states
procedure renumber(r: requester_t);
begin
  if request[r].valid then
    request[r].seq := request[r].seq - 1;
  end;
  if station.valid & station.requester = r then
    station.seq := station.seq - 1;
  end;
  if reading.operation.valid & reading.operation.requester = r then
    reading.operation.seq := reading.operation.seq - 1;
  end;
  for s: stage_t do
    if response[s].valid & response[s].requester = r then
      response[s].seq := response[s].seq - 1;
    end;
  end;
  outstanding[r] := outstanding[r] - 1;
end;

function memory_matches(): boolean;
var expected: record_t;
begin
  for v: vertex_t do
    expected := pending_view(v);
    if expected != reference[v] then
      return false;
    end;
  end;
  return true;
end;

startstate
begin
  for w: word_t do
    for l: lane_t do
      sram[w][l].parent := w * LANES + l;
      sram[w][l].rank := 0;
      sram[w][l].parity := false;
      sram[w][l].contact := false;
    end;
  end;
  sram[0][1].parity := true;
  sram[1][1].contact := true;
  for v: vertex_t do
    reference[v] := sram[word_of(v)][lane_of(v)];
  end;
  for r: requester_t do
    request[r].valid := false;
    undefine request[r].seq;
    outstanding[r] := 0;
  end;
  pointer := 0;
  raised := 0;
  undefine station;
  station.valid := false;
  undefine reading;
  reading.operation.valid := false;
  undefine buffer;
  buffer.valid := false;
  for s: stage_t do
    undefine response[s];
    response[s].valid := false;
  end;
end;

-- one rule is one clock cycle, and a request holds only its place in line
-- until its operation is drawn at the grant
ruleset mask: mask_t; v: target_t; variant: variant_t do
  rule "clock"
    (v = 0 & variant = 0 | will_grant()) &
    may_raise(mask)
  ==>
  var granted: operation_t;
  var next_reading: read_stage_t;
  var next_buffer: write_buffer_t;
  var data: word_data_t;
  var found: record_t;
  var ok: boolean;
  var grant: boolean;
  var granted_requester: requester_t;
  var r: requester_t;
  var operation: operation_t;
  begin
    grant := will_grant();
    if grant then
      granted_requester := winner();
    end;

    -- response station to requester
    if response[2].valid then
      r := response[2].requester;
      assert "responses in issue order" response[2].seq = 0;
      undefine response[2];
      response[2].valid := false;
      renumber(r);
    end;
    response[2] := response[1];
    undefine response[1];
    response[1].valid := false;

    -- bank read register and write buffer load
    undefine next_buffer;
    next_buffer.valid := false;
    operation := reading.operation;
    if operation.valid then
      data := reading.data;
      if FAULT != 1 & buffer.valid & buffer.word = word_of(operation.v) then
        data := buffer.data;
        if data[lane_of(operation.v)] != reading.data[lane_of(operation.v)] then
          cover "forwarding replaces the lane" true;
        end;
        if data[other_lane(operation.v)] != reading.data[other_lane(operation.v)] then
          cover "forwarding replaces the other lane" true;
        end;
      end;
      found := data[lane_of(operation.v)];
      ok := succeeds(operation, found);
      assert "result equals the atomic reference"
        found = operation.expect & ok = operation.expect_ok;
      if writes(operation.op) then
        data[lane_of(operation.v)] := apply(operation, found);
        next_buffer.valid := true;
        next_buffer.word := word_of(operation.v);
        next_buffer.data := data;
      end;
      response[1].valid := true;
      response[1].requester := operation.requester;
      response[1].seq := operation.seq;
    end;

    -- sram port
    if station.valid & buffer.valid then
      error "sram read and write at one edge";
    end;
    if buffer.valid then
      sram[buffer.word] := buffer.data;
    end;
    undefine next_reading;
    next_reading.operation.valid := false;
    if station.valid then
      next_reading.operation := station;
      next_reading.data := sram[word_of(station.v)];
    end;

    -- crossbar grant
    if !grant & exists q: requester_t do request[q].valid end then
      cover "grant held for a pending write" true;
    end;
    undefine granted;
    granted.valid := false;
    if grant then
      granted := chosen(v, variant);
      granted.requester := granted_requester;
      granted.seq := request[granted_requester].seq;
      granted.expect := reference[v];
      granted.expect_ok := succeeds(granted, reference[v]);
      reference[v] := apply(granted, reference[v]);
      undefine request[granted_requester];
      request[granted_requester].valid := false;
      pointer := (granted_requester + 1) % REQUESTERS;
    end;

    -- requests raised for the next cycle
    for q: requester_t do
      if raises(mask, q) then
        request[q].valid := true;
        request[q].seq := outstanding[q];
        outstanding[q] := outstanding[q] + 1;
        raised := raised + 1;
      end;
    end;

    station := granted;
    reading := next_reading;
    buffer := next_buffer;
  end;
end;

invariant "no write lost"
  memory_matches();

cover "three responses in flight to one requester"
  exists r: requester_t do outstanding[r] >= 3 end;

liveness "requests are granted"
  forall r: requester_t do !request[r].valid end;
