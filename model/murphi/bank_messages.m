const
  VERTICES: 4;
  ENGINES: 3;
  JOBS: 2;
  SCENARIOS: 4;
  RANK_MAX: 4;

  -- 0 design, 1 link without rank check, 2 merge of read values
  FAULT: 0;

type
  vertex_t: 0..VERTICES-1;
  engine_t: 0..ENGINES-1;
  job_index_t: 0..JOBS-1;
  job_count_t: 0..JOBS;
  scenario_t: 0..SCENARIOS-1;
  rank_t: 0..RANK_MAX;

  op_t: enum { READ, COMPRESS, LINK, MERGE };
  kind_t: enum { UNITE, BOUNDARY };
  step_t: enum { FIND_A, FIND_B, FIND_TARGET };
  phase_t: enum { READ_WAIT, COMPRESSING, COMPRESS_WAIT, LINK_WAIT, MERGE_WAIT, DONE };

  record_t: record
    parent: vertex_t;
    rank: rank_t;
    parity: boolean;
    contact: boolean;
  end;

  job_t: record
    kind: kind_t;
    a: vertex_t;
    b: vertex_t;
  end;

  request_t: record
    valid: boolean;
    op: op_t;
    v: vertex_t;
    p: vertex_t;
    rank: rank_t;
    parity: boolean;
    contact: boolean;
    inc: boolean;
  end;

  response_t: record
    valid: boolean;
    op: op_t;
    ok: boolean;
    parent: vertex_t;
    rank: rank_t;
    parity: boolean;
    contact: boolean;
  end;

  engine_state_t: record
    phase: phase_t;
    job: job_count_t;
    kind: kind_t;
    step: step_t;

    current: vertex_t;
    visited: array [vertex_t] of boolean;
    root: vertex_t;
    root_rank: rank_t;
    root_parity: boolean;
    root_contact: boolean;

    root_a: vertex_t;
    rank_a: rank_t;
    parity_a: boolean;
    contact_a: boolean;

    child: vertex_t;
    child_parity: boolean;
    child_contact: boolean;
    target: vertex_t;

    carrying: boolean;
    carry_parity: boolean;
    carry_contact: boolean;
    carry_inc: boolean;
  end;

var
  scenario: scenario_t;
  node: array [vertex_t] of record_t;
  defect: array [vertex_t] of boolean;
  source: array [vertex_t] of boolean;
  jobs: array [engine_t] of array [job_index_t] of job_t;
  job_count: array [engine_t] of job_count_t;
  engine: array [engine_t] of engine_state_t;
  request: array [engine_t] of request_t;
  response: array [engine_t] of response_t;

-- forest queries

function root_of(v: vertex_t): vertex_t;
var ancestor: vertex_t;
begin
  ancestor := v;
  for step: vertex_t do
    ancestor := node[ancestor].parent;
  end;
  return ancestor;
end;

function is_root(v: vertex_t): boolean;
begin
  return node[v].parent = v;
end;

function acyclic(): boolean;
begin
  return forall v: vertex_t do is_root(root_of(v)) end;
end;

function below(first: vertex_t; first_rank: rank_t; second: vertex_t; second_rank: rank_t): boolean;
begin
  return first_rank < second_rank | (first_rank = second_rank & first < second);
end;

-- carried values

-- parity and contact that a link took from its child root count as carried
-- from the swap until the engine's merge lands
function link_carry(e: engine_t): boolean;
begin
  if response[e].valid & response[e].op = LINK then
    return response[e].ok;
  end;
  if engine[e].phase = DONE then
    return false;
  end;
  if engine[e].kind != UNITE | !engine[e].carrying then
    return false;
  end;
  return !(response[e].valid & response[e].op = MERGE & response[e].ok);
end;

function carried_parity(e: engine_t): boolean;
begin
  if !link_carry(e) then
    return false;
  end;
  if response[e].valid & response[e].op = LINK then
    return response[e].parity;
  end;
  return engine[e].carry_parity;
end;

function carried_contact(e: engine_t): boolean;
begin
  if !link_carry(e) then
    return false;
  end;
  if response[e].valid & response[e].op = LINK then
    return response[e].contact;
  end;
  return engine[e].carry_contact;
end;

function parity_total(): boolean;
var total: boolean;
begin
  total := false;
  for v: vertex_t do
    if is_root(v) then
      total := total != node[v].parity;
    end;
  end;
  for e: engine_t do
    total := total != carried_parity(e);
  end;
  return total;
end;

function defect_total(): boolean;
var total: boolean;
begin
  total := false;
  for v: vertex_t do
    total := total != defect[v];
  end;
  return total;
end;

function contact_total(): boolean;
begin
  return (exists v: vertex_t do is_root(v) & node[v].contact end) |
    (exists e: engine_t do carried_contact(e) end);
end;

function source_total(): boolean;
begin
  return exists v: vertex_t do source[v] end;
end;

function cluster_parity(r: vertex_t): boolean;
var total: boolean;
begin
  total := node[r].parity;
  for e: engine_t do
    if link_carry(e) then
      if root_of(engine[e].child) = r then
        total := total != carried_parity(e);
      end;
    end;
  end;
  return total;
end;

function cluster_defects(r: vertex_t): boolean;
var total: boolean;
begin
  total := false;
  for v: vertex_t do
    if root_of(v) = r then
      total := total != defect[v];
    end;
  end;
  return total;
end;

function cluster_contact(r: vertex_t): boolean;
var total: boolean;
begin
  total := node[r].contact;
  for e: engine_t do
    if link_carry(e) then
      if root_of(engine[e].child) = r then
        total := total | carried_contact(e);
      end;
    end;
  end;
  return total;
end;

function cluster_sources(r: vertex_t): boolean;
begin
  return exists v: vertex_t do source[v] & root_of(v) = r end;
end;

function all_done(): boolean;
begin
  return forall e: engine_t do
    engine[e].phase = DONE & !request[e].valid & !response[e].valid
  end;
end;

-- engine steps

procedure send(e: engine_t; op: op_t; v: vertex_t);
begin
  assert "one request per engine" !request[e].valid & !response[e].valid;
  undefine request[e];
  request[e].valid := true;
  request[e].op := op;
  request[e].v := v;
end;

procedure clear_job(e: engine_t);
var job: job_count_t;
begin
  job := engine[e].job;
  undefine engine[e];
  engine[e].job := job;
  for v: vertex_t do
    engine[e].visited[v] := false;
  end;
end;

procedure start_find(e: engine_t; v: vertex_t; step: step_t);
begin
  engine[e].step := step;
  engine[e].current := v;
  engine[e].phase := READ_WAIT;
  send(e, READ, v);
end;

procedure start_job(e: engine_t);
var job: job_t;
begin
  clear_job(e);
  if engine[e].job = job_count[e] then
    engine[e].phase := DONE;
    return;
  end;
  job := jobs[e][engine[e].job];
  engine[e].kind := job.kind;
  if job.kind = UNITE then
    engine[e].carrying := false;
    start_find(e, job.a, FIND_A);
  else
    engine[e].carrying := false;
    engine[e].carry_parity := false;
    engine[e].carry_contact := true;
    engine[e].carry_inc := false;
    start_find(e, job.a, FIND_TARGET);
  end;
end;

procedure finish_job(e: engine_t);
begin
  engine[e].job := engine[e].job + 1;
  start_job(e);
end;

procedure send_merge(e: engine_t; v: vertex_t);
begin
  engine[e].target := v;
  engine[e].phase := MERGE_WAIT;
  send(e, MERGE, v);
  request[e].parity := engine[e].carry_parity;
  request[e].contact := engine[e].carry_contact;
  request[e].inc := engine[e].carry_inc;
end;

procedure after_find(e: engine_t);
var root: vertex_t;
var root_rank: rank_t;
var child_rank: rank_t;
var job: job_t;
begin
  root := engine[e].root;
  root_rank := engine[e].root_rank;

  switch engine[e].step
  case FIND_A:
    engine[e].root_a := root;
    engine[e].rank_a := root_rank;
    engine[e].parity_a := engine[e].root_parity;
    engine[e].contact_a := engine[e].root_contact;
    undefine engine[e].root;
    undefine engine[e].root_rank;
    undefine engine[e].root_parity;
    undefine engine[e].root_contact;
    job := jobs[e][engine[e].job];
    start_find(e, job.b, FIND_B);

  case FIND_B:
    if root = engine[e].root_a then
      finish_job(e);
      return;
    end;
    engine[e].carry_inc := engine[e].rank_a = root_rank;
    if below(engine[e].root_a, engine[e].rank_a, root, root_rank) then
      engine[e].child := engine[e].root_a;
      engine[e].child_parity := engine[e].parity_a;
      engine[e].child_contact := engine[e].contact_a;
      child_rank := engine[e].rank_a;
      engine[e].target := root;
    else
      engine[e].child := root;
      engine[e].child_parity := engine[e].root_parity;
      engine[e].child_contact := engine[e].root_contact;
      child_rank := root_rank;
      engine[e].target := engine[e].root_a;
    end;
    undefine engine[e].root_a;
    undefine engine[e].rank_a;
    undefine engine[e].parity_a;
    undefine engine[e].contact_a;
    undefine engine[e].root;
    undefine engine[e].root_rank;
    undefine engine[e].root_parity;
    undefine engine[e].root_contact;
    engine[e].phase := LINK_WAIT;
    send(e, LINK, engine[e].child);
    request[e].rank := child_rank;
    request[e].p := engine[e].target;

  case FIND_TARGET:
    undefine engine[e].root;
    undefine engine[e].root_rank;
    undefine engine[e].root_parity;
    undefine engine[e].root_contact;
    send_merge(e, root);
  end;
end;

function first_visited(e: engine_t): vertex_t;
begin
  for v: vertex_t do
    if engine[e].visited[v] then
      return v;
    end;
  end;
  error "nothing left to compress";
end;

procedure next_compression(e: engine_t);
begin
  if exists v: vertex_t do engine[e].visited[v] end then
    engine[e].phase := COMPRESSING;
  else
    after_find(e);
  end;
end;

procedure take_read(e: engine_t; reply: response_t);
var current: vertex_t;
begin
  current := engine[e].current;
  if reply.parent = current then
    engine[e].root := current;
    engine[e].root_rank := reply.rank;
    engine[e].root_parity := reply.parity;
    engine[e].root_contact := reply.contact;
    undefine engine[e].current;
    next_compression(e);
  else
    engine[e].visited[current] := true;
    engine[e].current := reply.parent;
    send(e, READ, reply.parent);
  end;
end;

procedure take_link(e: engine_t; reply: response_t);
begin
  if !reply.ok then
    start_job(e);
    return;
  end;
  engine[e].carrying := true;
  if FAULT = 2 then
    engine[e].carry_parity := engine[e].child_parity;
    engine[e].carry_contact := engine[e].child_contact;
  else
    engine[e].carry_parity := reply.parity;
    engine[e].carry_contact := reply.contact;
  end;
  undefine engine[e].child_parity;
  undefine engine[e].child_contact;
  send_merge(e, engine[e].target);
end;

procedure take_merge(e: engine_t; reply: response_t);
begin
  if reply.ok then
    finish_job(e);
    return;
  end;
  engine[e].carry_inc := false;
  engine[e].visited[engine[e].target] := true;
  undefine engine[e].target;
  start_find(e, reply.parent, FIND_TARGET);
end;

-- start states

procedure set_job(e: engine_t; j: job_index_t; kind: kind_t; a: vertex_t; b: vertex_t);
begin
  jobs[e][j].kind := kind;
  jobs[e][j].a := a;
  if kind = UNITE then
    jobs[e][j].b := b;
  end;
  if j + 1 > job_count[e] then
    job_count[e] := j + 1;
  end;
end;

ruleset s: scenario_t do
  startstate "scenario"
  begin
    scenario := s;
    undefine jobs;
    for v: vertex_t do
      node[v].parent := v;
      node[v].rank := 0;
      defect[v] := false;
      source[v] := false;
    end;
    for e: engine_t do
      job_count[e] := 0;
    end;

    switch s
    case 0:
      defect[0] := true;
      defect[2] := true;
      set_job(0, 0, UNITE, 1, 2);
      set_job(0, 1, BOUNDARY, 0, 0);
      set_job(1, 0, UNITE, 0, 1);
      set_job(1, 1, UNITE, 2, 1);

    case 1:
      defect[0] := true;
      defect[1] := true;
      defect[3] := true;
      node[1].rank := 1;
      node[2].rank := 2;
      set_job(0, 0, UNITE, 1, 2);
      set_job(1, 0, UNITE, 0, 1);
      set_job(1, 1, UNITE, 3, 0);

    case 2:
      defect[1] := true;
      defect[3] := true;
      source[3] := true;
      set_job(0, 0, UNITE, 0, 1);
      set_job(1, 0, UNITE, 2, 0);
      set_job(2, 0, BOUNDARY, 1, 1);
      set_job(2, 1, UNITE, 3, 2);

    case 3:
      node[0].parent := 1;
      node[1].parent := 2;
      node[1].rank := 1;
      node[2].rank := 2;
      node[3].rank := 2;
      defect[0] := true;
      defect[3] := true;
      set_job(0, 0, UNITE, 0, 3);
      set_job(1, 0, UNITE, 3, 1);
      set_job(1, 1, UNITE, 0, 2);
      set_job(2, 0, BOUNDARY, 0, 0);
      set_job(2, 1, UNITE, 1, 3);
    end;

    for v: vertex_t do
      node[v].parity := is_root(v) & cluster_defects(v);
      node[v].contact := is_root(v) & cluster_sources(v);
    end;
    for e: engine_t do
      undefine request[e];
      request[e].valid := false;
      undefine response[e];
      response[e].valid := false;
      engine[e].job := 0;
      start_job(e);
    end;
  end;
end;

-- banks

ruleset e: engine_t do
  rule "bank executes request"
    request[e].valid & !response[e].valid
  ==>
  var message: request_t;
  var v: vertex_t;
  var root: boolean;
  begin
    message := request[e];
    undefine request[e];
    request[e].valid := false;
    v := message.v;
    root := is_root(v);

    undefine response[e];
    response[e].valid := true;
    response[e].op := message.op;

    switch message.op
    case READ:
      response[e].parent := node[v].parent;
      if root then
        response[e].rank := node[v].rank;
        response[e].parity := node[v].parity;
        response[e].contact := node[v].contact;
      end;

    case COMPRESS:
      if !root then
        node[v].parent := message.p;
      end;

    case LINK:
      response[e].ok := root & (node[v].rank = message.rank | FAULT = 1);
      if response[e].ok then
        response[e].parity := node[v].parity;
        response[e].contact := node[v].contact;
        node[v].parent := message.p;
      end;

    case MERGE:
      response[e].ok := root;
      if root then
        node[v].parity := node[v].parity != message.parity;
        node[v].contact := node[v].contact | message.contact;
        if message.inc then
          node[v].rank := node[v].rank + 1;
        end;
        if engine[e].kind = BOUNDARY then
          -- the contact counts for its vertex once it lands
          source[jobs[e][engine[e].job].a] := true;
        end;
      else
        response[e].parent := node[v].parent;
      end;
    end;
  end;
end;

-- engines

ruleset e: engine_t do
  rule "engine takes response"
    response[e].valid
  ==>
  var reply: response_t;
  begin
    reply := response[e];
    undefine response[e];
    response[e].valid := false;

    switch engine[e].phase
    case READ_WAIT:
      if reply.op != READ then error "unexpected response" end;
      take_read(e, reply);

    case COMPRESS_WAIT:
      if reply.op != COMPRESS then error "unexpected response" end;
      next_compression(e);

    case LINK_WAIT:
      if reply.op != LINK then error "unexpected response" end;
      take_link(e, reply);

    case MERGE_WAIT:
      if reply.op != MERGE then error "unexpected response" end;
      take_merge(e, reply);

    else
      error "unexpected response";
    end;
  end;
end;

-- the visited vertices are compressed or skipped one at a time in index order
ruleset e: engine_t; compress: boolean do
  rule "engine compresses or skips"
    engine[e].phase = COMPRESSING
  ==>
  var v: vertex_t;
  begin
    v := first_visited(e);
    engine[e].visited[v] := false;
    if compress then
      engine[e].phase := COMPRESS_WAIT;
      send(e, COMPRESS, v);
      request[e].p := engine[e].root;
    else
      next_compression(e);
    end;
  end;
end;

rule "quiescent"
  all_done()
==>
begin
end;

-- properties

invariant "parent graph acyclic"
  acyclic();

-- the rank check is what keeps this order, so the rank fault turns it off
-- and lets the run go on to the cycle itself
invariant "rank order"
  FAULT = 1 | forall v: vertex_t do
    is_root(v) | below(v, node[v].rank, node[v].parent, node[node[v].parent].rank)
  end;

invariant "parity conserved"
  parity_total() = defect_total();

invariant "contact conserved"
  contact_total() = source_total();

invariant "cluster parity"
  !acyclic() | forall r: vertex_t do
    !is_root(r) | cluster_parity(r) = cluster_defects(r)
  end;

invariant "cluster contact"
  !acyclic() | forall r: vertex_t do
    !is_root(r) | cluster_contact(r) = cluster_sources(r)
  end;

invariant "finished unions hold"
  !acyclic() | forall e: engine_t do
    forall j: job_index_t do
      j >= engine[e].job | jobs[e][j].kind != UNITE |
        root_of(jobs[e][j].a) = root_of(jobs[e][j].b)
    end
  end;

invariant "quiescent state complete"
  !all_done() | (
    (forall e: engine_t do
      forall j: job_index_t do
        j >= job_count[e] | jobs[e][j].kind = UNITE |
          node[root_of(jobs[e][j].a)].contact
      end
    end) &
    (forall r: vertex_t do
      !is_root(r) | node[r].parity = cluster_defects(r)
    end)
  );

liveness "engines can finish"
  all_done();

cover "DR-3 interleaving"
  scenario = 1 & response[0].valid & response[0].op = LINK & response[0].ok &
    engine[0].child = 1 & engine[0].target = 2 &
    engine[0].child_parity & !response[0].parity;

cover "link swap sees a later merge"
  exists e: engine_t do
    response[e].valid & response[e].op = LINK & response[e].ok &
      (response[e].parity != engine[e].child_parity | response[e].contact != engine[e].child_contact)
  end;

cover "link fails"
  exists e: engine_t do
    response[e].valid & response[e].op = LINK & !response[e].ok
  end;

cover "merge retries"
  exists e: engine_t do
    response[e].valid & response[e].op = MERGE & !response[e].ok
  end;

cover "compression"
  exists e: engine_t do
    request[e].valid & request[e].op = COMPRESS
  end;
