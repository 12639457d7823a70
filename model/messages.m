const
  CIDS: 3;
  SIGS: 2;
  WAYS: 2;
  CAPSULES: 4;
  EPOCHS: 4;
  WINDOW: 2;
  REPEATS: 1;
  CAP_DEPTH: 2;
  CPL_DEPTH: 2;
  RSP_DEPTH: 2;

  -- 0: the protocol as specified, with each completion's response held until its done write
  -- 1: the response may leave before the done write lands
  -- 2: a repeated completion may be checked after its tag was sent again
  -- 3: the done write does not wait for the posting and the record write
  -- 4: a done hit is replayed whatever its signature
  VARIANT: 0;

type
  Cid: scalarset(CIDS);
  Sig: scalarset(SIGS);
  Way: 0..WAYS-1;
  Capsule: 1..CAPSULES;
  CapsuleOrNone: 0..CAPSULES;
  Epoch: 0..EPOCHS-1;
  Count: 0..2;

  Entry: record
    valid: boolean;
    done: boolean;
    cid: Cid;
    sig: Sig;
    stamp: Epoch;
    owner: Capsule;
  end;

  CapsuleMessage: record
    cid: Cid;
    sig: Sig;
    number: Capsule;
  end;

  CompletionMessage: record
    tag: Way;
    data: Capsule;
    repeat: boolean;
  end;

  PostingRequest: record
    tag: Way;
    cid: Cid;
    data: Capsule;
  end;

  ReplayRequest: record
    cid: Cid;
    data: Capsule;
    number: Capsule;
  end;

  ResponseKind: enum { COMPLETION, REPLAY };

  Response: record
    kind: ResponseKind;
    cid: Cid;
    data: Capsule;
    number: Capsule;
    tag: Way;
    released: boolean;
  end;

var
  table: array [Way] of Entry;
  record_data: array [Way] of CapsuleOrNone;
  record_write: array [Way] of CapsuleOrNone;
  pending: array [Way] of boolean;
  posted: array [Way] of boolean;
  epoch: Epoch;

  capsule_queue: array [0..CAP_DEPTH-1] of CapsuleMessage;
  capsule_count: 0..CAP_DEPTH;
  completion_queue: array [0..CPL_DEPTH-1] of CompletionMessage;
  completion_count: 0..CPL_DEPTH;
  posting_queue: array [0..WAYS-1] of PostingRequest;
  posting_count: 0..WAYS;
  replay_queue: array [0..CAPSULES-1] of ReplayRequest;
  replay_count: 0..CAPSULES;
  response_queue: array [0..RSP_DEPTH-1] of Response;
  response_count: 0..RSP_DEPTH;

  backend_held: array [Way] of CapsuleOrNone;
  repeats_sent: 0..REPEATS;

  sent: CapsuleOrNone;
  outstanding: array [Cid] of boolean;
  last_sig: array [Cid] of Sig;
  used: array [Cid] of array [Sig] of boolean;
  last_replay: CapsuleOrNone;

  capsule_cid: array [Capsule] of Cid;
  capsule_sig: array [Capsule] of Sig;
  capsule_tag: array [Capsule] of Way;
  executed: array [Capsule] of boolean;
  completions_sent: array [Capsule] of Count;
  checked: array [Capsule] of boolean;
  responses: array [Capsule] of Count;
  answered_owner: array [Capsule] of CapsuleOrNone;
  latest: array [Cid] of CapsuleOrNone;
  superseded: array [Cid] of array [Sig] of boolean;

function age(w: Way): Epoch;
begin
  return (epoch + EPOCHS - table[w].stamp) % EPOCHS;
end;

function expired(w: Way): boolean;
begin
  return table[w].valid & table[w].done & age(w) >= WINDOW;
end;

function holds(w: Way; c: Cid): boolean;
begin
  return table[w].valid & table[w].cid = c;
end;

function set_full(c: Cid): boolean;
begin
  return forall w: Way do table[w].valid & !table[w].done & table[w].cid != c end;
end;

function victim(): Way;
var best: Way;
var found: boolean;
begin
  for w: Way do
    if !table[w].valid then
      return w;
    end;
  end;
  found := false;
  for w: Way do
    if table[w].done then
      if !found then
        best := w;
        found := true;
      elsif age(w) > age(best) then
        best := w;
      end;
    end;
  end;
  assert found "victim chosen in a full set";
  return best;
end;

procedure clear_entry(w: Way);
begin
  undefine table[w];
  table[w].valid := false;
end;

procedure push_response(r: Response);
begin
  assert response_count < RSP_DEPTH "response path overflow";
  response_queue[response_count] := r;
  response_count := response_count + 1;
end;

procedure pop_capsule();
begin
  for i := 0 to CAP_DEPTH - 2 do
    capsule_queue[i] := capsule_queue[i + 1];
  end;
  undefine capsule_queue[CAP_DEPTH - 1];
  capsule_count := capsule_count - 1;
end;

procedure pop_completion();
begin
  for i := 0 to CPL_DEPTH - 2 do
    completion_queue[i] := completion_queue[i + 1];
  end;
  undefine completion_queue[CPL_DEPTH - 1];
  completion_count := completion_count - 1;
end;

procedure pop_posting();
begin
  for i := 0 to WAYS - 2 do
    posting_queue[i] := posting_queue[i + 1];
  end;
  undefine posting_queue[WAYS - 1];
  posting_count := posting_count - 1;
end;

procedure pop_replay();
begin
  for i := 0 to CAPSULES - 2 do
    replay_queue[i] := replay_queue[i + 1];
  end;
  undefine replay_queue[CAPSULES - 1];
  replay_count := replay_count - 1;
end;

procedure pop_response();
begin
  for i := 0 to RSP_DEPTH - 2 do
    response_queue[i] := response_queue[i + 1];
  end;
  undefine response_queue[RSP_DEPTH - 1];
  response_count := response_count - 1;
end;

procedure send_capsule(c: Cid; s: Sig);
var n: Capsule;
begin
  n := sent + 1;
  sent := n;
  capsule_cid[n] := c;
  capsule_sig[n] := s;
  capsule_queue[capsule_count].cid := c;
  capsule_queue[capsule_count].sig := s;
  capsule_queue[capsule_count].number := n;
  capsule_count := capsule_count + 1;
  used[c][s] := true;
  answered_owner[n] := 0;
  if latest[c] != 0 then
    if responses[latest[c]] != 0 then
      answered_owner[n] := latest[c];
    end;
  end;
end;

procedure allocate(w: Way; m: CapsuleMessage);
begin
  if backend_held[w] != 0 then
    error "tag sent again while the backend holds it";
  end;
  assert !pending[w] & !posted[w] & record_write[w] = 0 "allocation over a completion in progress";

  table[w].valid := true;
  table[w].done := false;
  table[w].cid := m.cid;
  table[w].sig := m.sig;
  undefine table[w].stamp;
  table[w].owner := m.number;

  executed[m.number] := true;
  capsule_tag[m.number] := w;
  latest[m.cid] := m.number;
  for s: Sig do
    superseded[m.cid][s] := s != m.sig & used[m.cid][s];
  end;

  backend_held[w] := m.number;
end;

procedure replay(w: Way; m: CapsuleMessage);
var d: CapsuleOrNone;
begin
  d := record_data[w];
  if d = 0 then
    error "replay of an entry without a record";
  end;
  assert record_write[w] = 0 "replay while the record write is outstanding";
  assert !superseded[m.cid][m.sig] "superseded command replayed";
  assert capsule_cid[d] = m.cid & capsule_sig[d] = m.sig "replay returns another command's completion";
  assert d = latest[m.cid] "replay returns an older execution";
  cover "replay" true;

  replay_queue[replay_count].cid := m.cid;
  replay_queue[replay_count].data := d;
  replay_queue[replay_count].number := m.number;
  replay_count := replay_count + 1;
end;

function quiescent(): boolean;
begin
  return capsule_count = 0 & completion_count = 0 & posting_count = 0
       & replay_count = 0 & response_count = 0
       & forall w: Way do backend_held[w] = 0 & !pending[w] & !posted[w] & record_write[w] = 0 end;
end;

startstate
begin
  for w: Way do
    clear_entry(w);
    record_data[w] := 0;
    record_write[w] := 0;
    pending[w] := false;
    posted[w] := false;
    backend_held[w] := 0;
  end;
  epoch := 0;

  undefine capsule_queue;
  capsule_count := 0;
  undefine completion_queue;
  completion_count := 0;
  undefine posting_queue;
  posting_count := 0;
  undefine replay_queue;
  replay_count := 0;
  undefine response_queue;
  response_count := 0;
  repeats_sent := 0;

  sent := 0;
  last_replay := 0;
  for c: Cid do
    outstanding[c] := false;
    undefine last_sig[c];
    latest[c] := 0;
    for s: Sig do
      used[c][s] := false;
      superseded[c][s] := false;
    end;
  end;
  undefine capsule_cid;
  undefine capsule_sig;
  undefine capsule_tag;
  for n: Capsule do
    executed[n] := false;
    completions_sent[n] := 0;
    checked[n] := false;
    responses[n] := 0;
    answered_owner[n] := 0;
  end;
end;

-- host

ruleset c: Cid; s: Sig do
  rule "host sends a new command"
    sent < CAPSULES & capsule_count < CAP_DEPTH & !outstanding[c]
    & (isundefined(last_sig[c]) | last_sig[c] != s)
  ==>
  begin
    send_capsule(c, s);
    outstanding[c] := true;
    last_sig[c] := s;
  end;

  rule "host resends a command"
    sent < CAPSULES & capsule_count < CAP_DEPTH & used[c][s]
  ==>
  begin
    send_capsule(c, s);
  end;
end;

rule "host receives a response"
  response_count > 0 & response_queue[0].released
==>
var r: Response;
begin
  r := response_queue[0];
  pop_response();

  if capsule_cid[r.data] != r.cid then
    error "response carries another command's completion";
  end;

  if r.kind = COMPLETION then
    if responses[r.data] != 0 then
      error "second response for one execution";
    end;
    responses[r.data] := 1;
  else
    assert r.number > last_replay "replays out of capsule order";
    last_replay := r.number;
  end;

  if outstanding[r.cid] & last_sig[r.cid] = capsule_sig[r.data] then
    outstanding[r.cid] := false;
  end;
end;

-- lookup and decision

rule "lookup decides"
  capsule_count > 0 & !set_full(capsule_queue[0].cid)
==>
var m: CapsuleMessage;
var answered: CapsuleOrNone;
var hit: boolean;
var w: Way;
begin
  m := capsule_queue[0];
  pop_capsule();
  answered := answered_owner[m.number];
  answered_owner[m.number] := 0;

  hit := false;
  for i: Way do
    if holds(i, m.cid) then
      hit := true;
      w := i;
    end;
  end;

  if !hit then
    cover "new command evicts a done entry" forall i: Way do table[i].valid end;
    allocate(victim(), m);
  elsif !table[w].done then
    if answered = table[w].owner then
      error "entry still in flight after its response left";
    end;
    cover "duplicate dropped in flight" table[w].sig = m.sig;
    cover "superseded command dropped in flight" superseded[m.cid][m.sig];
  elsif (table[w].sig = m.sig | VARIANT = 4) & age(w) < WINDOW then
    replay(w, m);
  else
    cover "CID reused with another signature" table[w].sig != m.sig & !superseded[m.cid][m.sig];
    cover "superseded command executed again" superseded[m.cid][m.sig];
    cover "expired entry executed again" table[w].sig = m.sig;
    allocate(w, m);
  end;
end;

-- backend

ruleset w: Way do
  rule "backend completes"
    backend_held[w] != 0 & completion_count < CPL_DEPTH
  ==>
  var n: Capsule;
  begin
    n := backend_held[w];
    backend_held[w] := 0;
    completions_sent[n] := 1;
    completion_queue[completion_count].tag := w;
    completion_queue[completion_count].data := n;
    completion_queue[completion_count].repeat := false;
    completion_count := completion_count + 1;
  end;
end;

ruleset n: Capsule do
  rule "backend repeats a completion"
    VARIANT != 2 & completions_sent[n] = 1 & checked[n] & repeats_sent < REPEATS
    & !(table[capsule_tag[n]].valid & !table[capsule_tag[n]].done & !pending[capsule_tag[n]]
         & table[capsule_tag[n]].owner != n)
  ==>
  var w: Way;
  begin
    completions_sent[n] := 2;
    repeats_sent := repeats_sent + 1;
    w := capsule_tag[n];
    if table[w].valid & !table[w].done & !pending[w] then
      error "repeated completion taken as good";
    end;
    cover "repeated completion while the first is pending" pending[w];
    cover "repeated completion after the done write" table[w].valid & table[w].done;
    cover "repeated completion after the sweeper freed the entry" !table[w].valid;
  end;

  rule "backend repeats a completion late"
    VARIANT = 2 & completions_sent[n] = 1 & repeats_sent < REPEATS & completion_count < CPL_DEPTH
  ==>
  begin
    completions_sent[n] := 2;
    repeats_sent := repeats_sent + 1;
    completion_queue[completion_count].tag := capsule_tag[n];
    completion_queue[completion_count].data := n;
    completion_queue[completion_count].repeat := true;
    completion_count := completion_count + 1;
  end;
end;

-- completion path

rule "completion checked"
  completion_count > 0
==>
var m: CompletionMessage;
begin
  m := completion_queue[0];
  pop_completion();
  checked[m.data] := true;

  if table[m.tag].valid & !table[m.tag].done & !pending[m.tag] then
    if table[m.tag].owner != m.data then
      error "completion taken for another command";
    end;
    assert record_write[m.tag] = 0 "record write overrun";
    record_write[m.tag] := m.data;
    pending[m.tag] := true;
    posting_queue[posting_count].tag := m.tag;
    posting_queue[posting_count].cid := table[m.tag].cid;
    posting_queue[posting_count].data := m.data;
    posting_count := posting_count + 1;
  elsif !m.repeat then
    error "first completion dropped as a stray";
  end;
end;

ruleset w: Way do
  rule "record write lands"
    record_write[w] != 0
  ==>
  begin
    record_data[w] := record_write[w];
    record_write[w] := 0;
  end;

  rule "done write"
    pending[w] & (VARIANT = 3 | posted[w] & record_write[w] = 0)
  ==>
  begin
    if !(table[w].valid & !table[w].done) then
      error "done write to an entry that is not in flight";
    end;
    table[w].done := true;
    table[w].stamp := epoch;
    pending[w] := false;
    posted[w] := false;
    for i := 0 to RSP_DEPTH - 1 do
      if i < response_count then
        if response_queue[i].kind = COMPLETION & response_queue[i].tag = w then
          response_queue[i].released := true;
        end;
      end;
    end;
  end;
end;

-- posting unit, replays first

rule "replay posted"
  replay_count > 0 & response_count < RSP_DEPTH
==>
var r: Response;
begin
  r.kind := REPLAY;
  r.cid := replay_queue[0].cid;
  r.data := replay_queue[0].data;
  r.number := replay_queue[0].number;
  undefine r.tag;
  r.released := true;
  pop_replay();
  push_response(r);
end;

rule "completion posted"
  replay_count = 0 & posting_count > 0 & response_count < RSP_DEPTH
==>
var r: Response;
begin
  r.kind := COMPLETION;
  r.cid := posting_queue[0].cid;
  r.data := posting_queue[0].data;
  undefine r.number;
  r.tag := posting_queue[0].tag;
  r.released := (VARIANT = 1) | !pending[r.tag];
  posted[r.tag] := pending[r.tag];
  pop_posting();
  push_response(r);
end;

-- sweeper and epoch

ruleset w: Way do
  rule "sweeper frees"
    expired(w)
  ==>
  begin
    cover "sweeper frees an entry" true;
    clear_entry(w);
  end;
end;

rule "epoch advances"
  forall w: Way do !expired(w) end
==>
begin
  epoch := (epoch + 1) % EPOCHS;
end;

-- properties

invariant "one entry per queue and CID"
  forall i: Way do forall j: Way do
    i = j | !table[i].valid | !table[j].valid | table[i].cid != table[j].cid
  end end;

invariant "an entry in flight is owned by its command"
  forall w: Way do
    !(table[w].valid & !table[w].done)
    | (executed[table[w].owner] & capsule_cid[table[w].owner] = table[w].cid
       & capsule_sig[table[w].owner] = table[w].sig & capsule_tag[table[w].owner] = w)
  end;

invariant "every executed command has exactly one response when idle"
  !quiescent() | forall n: Capsule do !executed[n] | responses[n] = 1 end;

cover "lookup waits for a full set"
  capsule_count > 0 & set_full(capsule_queue[0].cid);

cover "response waits for its done write"
  response_count > 0 & !response_queue[0].released;

liveness "the engine can always drain"
  quiescent();
