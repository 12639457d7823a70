const
  CIDS: 3;
  SIGS: 2;
  WAYS: 2;
  CAPSULES: 3;
  SLOTS: 4;
  LOOKUP_DEPTH: 4;
  REPLAY_DEPTH: 8;
  REPLAY_ROOM: 6;
  CPL_DEPTH: 2;
  EPOCHS: 2;
  WINDOW: 1;
  REPEATS: 1;
  OTHER_READS: 0;

  -- 0: the pipeline as specified, with queued done writes compared by the lookup and cancelled
  --    by an allocation of their entry
  -- 1: the staging tail slot advances in the cycle after the decision instead of at the write
  -- 2: the sweeper write is never cancelled
  -- 3: the entry is written done right after the check, the record as its response leaves
  -- 4: writes presented in the cycle after the lookup read are not merged
  -- 5: the lookup does not compare queued done writes
  -- 6: a repeated completion may be checked after its tag was sent again
  -- 7: an allocation does not cancel the queued done write of its entry
  -- 8: the lookup compares a queued done write whose entry is being allocated
  VARIANT: 0;

type
  Cid: scalarset(CIDS);
  Sig: scalarset(SIGS);
  Way: 0..WAYS-1;
  Capsule: 1..CAPSULES;
  CapsuleOrNone: 0..CAPSULES;
  Slot: 0..SLOTS-1;
  SlotCount: 0..SLOTS;
  Epoch: 0..EPOCHS-1;
  Wait: 0..3;

  Command: record
    valid: boolean;
    number: Capsule;
    cid: Cid;
    sig: Sig;
    digest_error: boolean;
  end;

  Entry: record
    valid: boolean;
    done: boolean;
    cid: Cid;
    sig: Sig;
    stamp: Epoch;
    owner: Capsule;
  end;

  Outcome: enum { NEW, REPLAY, DROP, DISCARD, FULL };

  Decision: record
    valid: boolean;
    command: Command;
    outcome: Outcome;
    way: Way;
  end;

  Flag: enum { UNDECIDED, SEND, SKIP };

  StagingSlot: record
    used: boolean;
    number: Capsule;
    flag: Flag;
    tag: Way;
  end;

  Sent: record
    valid: boolean;
    number: Capsule;
    tag: Way;
  end;

  CompletionMessage: record
    valid: boolean;
    tag: Way;
    data: Capsule;
    repeat: boolean;
  end;

  Check: record
    valid: boolean;
    message: CompletionMessage;
    word: Entry;
  end;

  PostingRequest: record
    tag: Way;
    cid: Cid;
    data: Capsule;
  end;

  ReplayRecord: record
    valid: boolean;
    number: Capsule;
    cid: Cid;
    data: CapsuleOrNone;
  end;

  ResponseKind: enum { COMPLETED, REPLAYED };

  Response: record
    valid: boolean;
    kind: ResponseKind;
    cid: Cid;
    data: CapsuleOrNone;
    number: Capsule;
    tag: Way;
  end;

  LaneState: enum { READ, WRITE };

  Lane: record
    state: LaneState;
    wait: Wait;
    changed: boolean;
    visited: boolean;
  end;

  Grant: enum { NONE, LOOKUP_READ, ALLOCATION, SWEEP_READ, SWEEP_WRITE, CPL_READ, DONE_WRITE, OTHER };

var
  -- host and parser
  host_beats: 0..2;
  host_valid: boolean;
  host_offer: Command;
  cap_ready: boolean;
  parsed: Command;
  staged: Command;

  -- lookup
  lookup_queue: array [0..LOOKUP_DEPTH-1] of Command;
  lookup_count: 0..LOOKUP_DEPTH;
  since_read: 1..3;
  read_stage: Command;
  read_data: array [Way] of Entry;
  compare_stage: Command;
  compare_data: array [Way] of Entry;
  compare_age: array [Way] of Epoch;
  decision: Decision;
  late_allocation: Decision;
  record_read: ReplayRecord;

  table: array [Way] of Entry;
  record_data: array [Way] of CapsuleOrNone;

  -- staging buffer
  slots: array [Slot] of StagingSlot;
  write_pointer: Slot;
  decide_pointer: Slot;
  read_pointer: Slot;
  staging_read: Sent;
  output_stage: array [0..1] of Sent;
  output_count: 0..2;

  -- completion path
  backend_held: array [Way] of CapsuleOrNone;
  backend_offer: CompletionMessage;
  last_completed: array [Way] of CapsuleOrNone;
  repeats_sent: 0..REPEATS;
  completion_queue: array [0..CPL_DEPTH-1] of CompletionMessage;
  completion_count: 0..CPL_DEPTH;
  check: Check;
  pending: array [Way] of boolean;
  pending_word: array [Way] of Entry;
  done_head: Way;
  record_write: array [Way] of CapsuleOrNone;
  posted: array [Way] of boolean;
  posting_queue: array [0..WAYS-1] of PostingRequest;
  posting_count: 0..WAYS;
  other_reads: 0..OTHER_READS;

  -- posting unit and response path
  replay_buffer: array [0..CAPSULES-1] of ReplayRecord;
  replay_count: 0..CAPSULES;
  response_path: array [0..2] of Response;

  -- sweeper and epoch
  lanes: array [Way] of Lane;
  epoch: Epoch;

  -- checks
  sent: CapsuleOrNone;
  capsule_cid: array [Capsule] of Cid;
  capsule_sig: array [Capsule] of Sig;
  decided_tag: array [Capsule] of Way;
  executed: array [Capsule] of boolean;
  responded: array [Capsule] of boolean;
  after_response: array [Capsule] of array [Capsule] of boolean;
  latest: array [Cid] of CapsuleOrNone;
  superseded: array [Cid] of array [Sig] of boolean;
  used: array [Cid] of array [Sig] of boolean;
  last_command_out: CapsuleOrNone;
  last_replay: CapsuleOrNone;

function age(e: Entry): Epoch;
begin
  return (epoch + EPOCHS - e.stamp) % EPOCHS;
end;

function expired(e: Entry): boolean;
begin
  return e.valid & e.done & age(e) >= WINDOW;
end;

function next_slot(s: Slot): Slot;
begin
  return (s + 1) % SLOTS;
end;

function free_slots(): SlotCount;
var count: SlotCount;
begin
  count := 0;
  for s: Slot do
    if !slots[s].used then
      count := count + 1;
    end;
  end;
  return count;
end;

function quiescent(): boolean;
begin
  return host_beats = 0 & !host_valid & !parsed.valid & !staged.valid
       & lookup_count = 0 & !read_stage.valid & !compare_stage.valid
       & !decision.valid & !late_allocation.valid & !record_read.valid
       & free_slots() = SLOTS & !staging_read.valid & output_count = 0
       & !backend_offer.valid & completion_count = 0 & !check.valid & posting_count = 0
       & replay_count = 0
       & forall w: Way do backend_held[w] = 0 & !pending[w] end
       & forall i: 0..2 do !response_path[i].valid end;
end;

procedure clear_command(var c: Command);
begin
  undefine c;
  c.valid := false;
end;

procedure clear_entry(var e: Entry);
begin
  undefine e;
  e.valid := false;
end;

procedure merge(var data: array [Way] of Entry; w: Way; e: Entry);
begin
  if VARIANT != 4 then
    data[w] := e;
  end;
end;

-- the compare of the 1 GHz grade: each way's age is taken in the cycle of the read data with the
-- epoch of the next cycle, in which the decision uses it
function decide(c: Command; data: array [Way] of Entry; ages: array [Way] of Epoch): Decision;
var d: Decision;
var found: boolean;
begin
  d.valid := true;
  d.command := c;
  undefine d.way;

  if c.digest_error then
    d.outcome := DISCARD;
    return d;
  end;

  for w: Way do
    if data[w].valid & data[w].cid = c.cid then
      d.way := w;
      if !data[w].done then
        d.outcome := DROP;
      elsif data[w].sig = c.sig & ages[w] < WINDOW then
        d.outcome := REPLAY;
      else
        d.outcome := NEW;
      end;
      return d;
    end;
  end;

  for w: Way do
    if !data[w].valid then
      d.way := w;
      d.outcome := NEW;
      return d;
    end;
  end;

  found := false;
  for w: Way do
    if data[w].done then
      if !found then
        d.way := w;
        found := true;
      elsif ages[w] > ages[d.way] then
        d.way := w;
      end;
    end;
  end;
  if found then
    d.outcome := NEW;
  else
    d.outcome := FULL;
    undefine d.way;
  end;
  return d;
end;

startstate
begin
  host_beats := 0;
  host_valid := false;
  clear_command(host_offer);
  cap_ready := true;
  clear_command(parsed);
  clear_command(staged);

  undefine lookup_queue;
  lookup_count := 0;
  since_read := 3;
  clear_command(read_stage);
  undefine read_data;
  clear_command(compare_stage);
  undefine compare_data;
  undefine compare_age;
  undefine decision;
  decision.valid := false;
  undefine late_allocation;
  late_allocation.valid := false;
  undefine record_read;
  record_read.valid := false;

  for w: Way do
    clear_entry(table[w]);
    record_data[w] := 0;
    backend_held[w] := 0;
    last_completed[w] := 0;
    pending[w] := false;
    undefine pending_word[w];
    record_write[w] := 0;
    posted[w] := false;
    lanes[w].state := READ;
    lanes[w].wait := 0;
    lanes[w].changed := false;
    lanes[w].visited := false;
  end;

  for s: Slot do
    undefine slots[s];
    slots[s].used := false;
  end;
  write_pointer := 0;
  decide_pointer := 0;
  read_pointer := 0;
  undefine staging_read;
  staging_read.valid := false;
  undefine output_stage;
  output_count := 0;

  undefine backend_offer;
  backend_offer.valid := false;
  repeats_sent := 0;
  undefine completion_queue;
  completion_count := 0;
  undefine check;
  check.valid := false;
  undefine done_head;
  undefine posting_queue;
  posting_count := 0;
  other_reads := 0;

  undefine replay_buffer;
  replay_count := 0;
  for i: 0..2 do
    undefine response_path[i];
    response_path[i].valid := false;
  end;
  epoch := 0;

  sent := 0;
  undefine capsule_cid;
  undefine capsule_sig;
  undefine decided_tag;
  for n: Capsule do
    executed[n] := false;
    responded[n] := false;
    for x: Capsule do
      after_response[n][x] := false;
    end;
  end;
  for c: Cid do
    latest[c] := 0;
    for s: Sig do
      superseded[c][s] := false;
      used[c][s] := false;
    end;
  end;
  last_command_out := 0;
  last_replay := 0;
end;

procedure clock(host_starts: boolean; response_ready: boolean; command_ready: boolean;
                backend_action: 0..2*WAYS; advance: boolean; other: boolean);
var
  grant: array [Way] of Grant;
  lookup_reads: boolean;
  reread: boolean;
  allocation: Decision;
  done_wanted: array [Way] of boolean;
  record_busy: array [Way] of boolean;
  lane_aged: array [Way] of boolean;
  c: Command;
  r: Response;
  m: CompletionMessage;
  t: Way;
  good: boolean;
  response_moves: array [0..2] of boolean;
  posting: Response;
  staging_writes: boolean;
  new_parsed: Command;
  new_read_stage: Command;
  new_read_data: array [Way] of Entry;
  new_compare_data: array [Way] of Entry;
  new_compare_age: array [Way] of Epoch;
  next_epoch: Epoch;
  new_decision: Decision;
  new_late_allocation: Decision;
  new_record_read: ReplayRecord;
  new_table: array [Way] of Entry;
  new_check: Check;
  new_staging_read: Sent;
  new_cap_ready: boolean;
  queued: array [Way] of boolean;
  queued_stamp: array [Way] of Epoch;
begin
  -- tag table port requests
  lookup_reads := since_read = 3 & (decision.valid & decision.outcome = FULL | lookup_count > 0);
  reread := decision.valid & decision.outcome = FULL;

  undefine allocation;
  allocation.valid := false;
  if late_allocation.valid then
    allocation := late_allocation;
  elsif decision.valid & decision.outcome = NEW & !lookup_reads then
    allocation := decision;
  end;

  for w: Way do
    done_wanted[w] := pending[w] & done_head = w & (VARIANT = 3 | posted[w] & record_write[w] = 0);
  end;

  -- queued done writes as the lookup sees them while the macros are read
  for w: Way do
    queued[w] := VARIANT != 5 & read_stage.valid & pending[w] & posted[w]
               & (VARIANT = 8 | !(allocation.valid & allocation.way = w));
    undefine queued_stamp[w];
    if queued[w] then
      queued_stamp[w] := pending_word[w].stamp;
      cover "lookup compares a queued done write" true;
    end;
  end;

  -- arbiter, one grant per macro
  for w: Way do
    grant[w] := NONE;
    if lookup_reads then
      grant[w] := LOOKUP_READ;
    elsif allocation.valid & allocation.way = w then
      grant[w] := ALLOCATION;
    elsif lanes[w].wait = 3 & lanes[w].state = READ then
      grant[w] := SWEEP_READ;
    elsif lanes[w].wait = 3 & lanes[w].state = WRITE & !lanes[w].changed then
      grant[w] := SWEEP_WRITE;
    elsif other & w = 0 then
      grant[w] := OTHER;
    elsif completion_count > 0 & completion_queue[0].tag = w then
      grant[w] := CPL_READ;
    elsif done_wanted[w] then
      grant[w] := DONE_WRITE;
    elsif lanes[w].state = READ then
      grant[w] := SWEEP_READ;
    elsif !lanes[w].changed then
      grant[w] := SWEEP_WRITE;
    end;
  end;

  -- macro reads at this edge
  clear_command(new_read_stage);
  undefine new_read_data;
  if lookup_reads then
    if reread then
      new_read_stage := decision.command;
    else
      new_read_stage := lookup_queue[0];
      for i := 0 to LOOKUP_DEPTH - 2 do
        lookup_queue[i] := lookup_queue[i + 1];
      end;
      undefine lookup_queue[LOOKUP_DEPTH - 1];
      lookup_count := lookup_count - 1;
    end;
    new_read_data := table;
  end;

  undefine new_check;
  new_check.valid := false;
  if completion_count > 0 then
    if grant[completion_queue[0].tag] = CPL_READ then
      new_check.valid := true;
      new_check.message := completion_queue[0];
      new_check.word := table[completion_queue[0].tag];
      for i := 0 to CPL_DEPTH - 2 do
        completion_queue[i] := completion_queue[i + 1];
      end;
      undefine completion_queue[CPL_DEPTH - 1];
      completion_count := completion_count - 1;
    end;
  end;

  for w: Way do
    record_busy[w] := false;
    lane_aged[w] := expired(table[w]);
  end;
  undefine new_record_read;
  new_record_read.valid := false;
  if decision.valid & decision.outcome = REPLAY then
    record_busy[decision.way] := true;
    new_record_read.valid := true;
    new_record_read.number := decision.command.number;
    new_record_read.cid := decision.command.cid;
    new_record_read.data := record_data[decision.way];
  end;

  -- host beat and parser
  clear_command(new_parsed);
  if host_starts then
    host_valid := true;
  end;
  if host_valid & cap_ready then
    host_valid := false;
    if host_beats = 2 then
      new_parsed := host_offer;
      clear_command(host_offer);
      host_beats := 0;
    else
      host_beats := host_beats + 1;
    end;
  end;

  if parsed.valid then
    assert lookup_count < LOOKUP_DEPTH "lookup queue overflow";
    lookup_queue[lookup_count] := parsed;
    lookup_count := lookup_count + 1;
  end;

  -- posting, replays first
  response_moves[2] := response_path[2].valid & response_ready;
  response_moves[1] := response_path[1].valid & (!response_path[2].valid | response_moves[2]);
  response_moves[0] := response_path[0].valid & (!response_path[1].valid | response_moves[1]);

  undefine posting;
  posting.valid := false;
  if !response_path[0].valid | response_moves[0] then
    if replay_count > 0 then
      posting.valid := true;
      posting.kind := REPLAYED;
      posting.cid := replay_buffer[0].cid;
      posting.data := replay_buffer[0].data;
      posting.number := replay_buffer[0].number;
      undefine posting.tag;
      for i := 0 to CAPSULES - 2 do
        replay_buffer[i] := replay_buffer[i + 1];
      end;
      undefine replay_buffer[CAPSULES - 1];
      replay_count := replay_count - 1;
    elsif posting_count > 0 then
      t := posting_queue[0].tag;
      posting.valid := true;
      posting.kind := COMPLETED;
      posting.cid := posting_queue[0].cid;
      posting.data := posting_queue[0].data;
      undefine posting.number;
      posting.tag := t;
      posted[t] := pending[t];
      if pending[t] then
        pending_word[t].done := true;
        pending_word[t].stamp := epoch;
      end;
      for i := 1 to WAYS - 1 do
        if i < posting_count then
          posting_queue[i - 1] := posting_queue[i];
        end;
      end;
      undefine posting_queue[posting_count - 1];
      posting_count := posting_count - 1;
    end;
  end;

  -- response out
  if response_moves[2] then
    r := response_path[2];
    if r.data = 0 then
      error "response without a completion";
    end;
    if capsule_cid[r.data] != r.cid then
      error "response carries another command's completion";
    end;
    if r.kind = COMPLETED then
      if VARIANT = 3 then
        record_data[r.tag] := r.data;
      end;
      if responded[r.data] then
        error "second response for one execution";
      end;
      responded[r.data] := true;
    else
      if r.number <= last_replay then
        error "replays out of capsule order";
      end;
      last_replay := r.number;
    end;
  end;

  -- a capsule whose last beat comes at or after the edge that accepts a response
  if new_parsed.valid then
    for x: Capsule do
      after_response[new_parsed.number][x] := responded[x];
    end;
  end;

  if response_moves[2] | !response_path[2].valid then
    if response_moves[1] then
      response_path[2] := response_path[1];
    else
      undefine response_path[2];
      response_path[2].valid := false;
    end;
  end;
  if response_moves[1] | !response_path[1].valid then
    if response_moves[0] then
      response_path[1] := response_path[0];
    else
      undefine response_path[1];
      response_path[1].valid := false;
    end;
  end;
  if response_moves[0] | !response_path[0].valid then
    response_path[0] := posting;
  end;

  -- writes presented this cycle
  new_table := table;
  for w: Way do
    switch grant[w]
    case ALLOCATION:
      if pending[w] & !posted[w] then
        error "allocation over an entry with a completion pending";
      end;
      new_table[w].valid := true;
      new_table[w].done := false;
      new_table[w].cid := allocation.command.cid;
      new_table[w].sig := allocation.command.sig;
      undefine new_table[w].stamp;
      new_table[w].owner := allocation.command.number;
    case DONE_WRITE:
      if !(table[w].valid & !table[w].done & table[w].owner = pending_word[w].owner) then
        error "done write to an entry that changed";
      end;
      new_table[w] := pending_word[w];
      if !posted[w] then
        new_table[w].done := true;
        new_table[w].stamp := epoch;
      end;
    case SWEEP_WRITE:
      if table[w].valid & !table[w].done then
        error "sweeper frees an entry in flight";
      end;
      clear_entry(new_table[w]);
    else
    end;
  end;

  -- registered entries take the writes of the cycle after the read
  new_compare_data := read_data;
  if read_stage.valid then
    for w: Way do
      if grant[w] = ALLOCATION | grant[w] = DONE_WRITE | grant[w] = SWEEP_WRITE then
        merge(new_compare_data, w, new_table[w]);
      end;
      if queued[w] then
        new_compare_data[w].done := true;
        new_compare_data[w].stamp := queued_stamp[w];
      end;
    end;
  else
    undefine new_compare_data;
  end;

  -- ages of the compare, with the epoch that the decision's cycle will have
  if advance then
    next_epoch := (epoch + 1) % EPOCHS;
  else
    next_epoch := epoch;
  end;
  undefine new_compare_age;
  if read_stage.valid then
    for w: Way do
      if !isundefined(new_compare_data[w].stamp) then
        new_compare_age[w] := (next_epoch + EPOCHS - new_compare_data[w].stamp) % EPOCHS;
      end;
    end;
  end;

  -- compare and decision
  undefine new_decision;
  new_decision.valid := false;
  if compare_stage.valid then
    new_decision := decide(compare_stage, compare_data, compare_age);
    c := compare_stage;
    switch new_decision.outcome
    case DROP:
      if after_response[c.number][compare_data[new_decision.way].owner] then
        error "entry still in flight after its response left";
      end;
      cover "duplicate dropped in flight" compare_data[new_decision.way].sig = c.sig;
      cover "duplicate dropped while its completion is posted" pending[new_decision.way];
    case REPLAY:
      if superseded[c.cid][c.sig] then
        error "superseded command replayed";
      end;
      cover "replay decided" true;
    case NEW:
      executed[c.number] := true;
      decided_tag[c.number] := new_decision.way;
      latest[c.cid] := c.number;
      for s: Sig do
        superseded[c.cid][s] := s != c.sig & used[c.cid][s];
      end;
      cover "allocation over a done entry" compare_data[new_decision.way].valid;
    case FULL:
      cover "lookup finds its set full" true;
    else
    end;
  end;

  undefine new_late_allocation;
  new_late_allocation.valid := false;
  if decision.valid & decision.outcome = NEW & lookup_reads then
    new_late_allocation := decision;
    cover "allocation write delayed by the next lookup read" true;
  end;

  -- replay record into the replay buffer
  if record_read.valid then
    if record_read.data = 0 then
      error "replay of an entry without a record";
    end;
    if capsule_cid[record_read.data] != record_read.cid
       | capsule_sig[record_read.data] != capsule_sig[record_read.number]
       | record_read.data != latest[record_read.cid] then
      error "replay returns another command's completion";
    end;
    assert replay_count < REPLAY_DEPTH "replay buffer overflow";
    replay_buffer[replay_count] := record_read;
    replay_count := replay_count + 1;
  end;

  -- staging write, reads, decision flags
  staging_writes := staged.valid;
  if staged.valid then
    cover "capsule staged in the cycle of the previous decision" decision.valid;
    if slots[write_pointer].used then
      error "staging slot overwritten";
    end;
    slots[write_pointer].used := true;
    slots[write_pointer].number := staged.number;
    slots[write_pointer].flag := UNDECIDED;
    undefine slots[write_pointer].tag;
    if VARIANT != 1 then
      write_pointer := next_slot(write_pointer);
    end;
  end;
  if VARIANT = 1 & decision.valid & decision.outcome != FULL then
    write_pointer := next_slot(write_pointer);
  end;

  undefine new_staging_read;
  new_staging_read.valid := false;
  if slots[read_pointer].used & slots[read_pointer].flag = SKIP then
    undefine slots[read_pointer];
    slots[read_pointer].used := false;
    read_pointer := next_slot(read_pointer);
  elsif slots[read_pointer].used & slots[read_pointer].flag = SEND & !staging_writes
        & output_count + (staging_read.valid ? 1 : 0) < 2 then
    new_staging_read.valid := true;
    new_staging_read.number := slots[read_pointer].number;
    new_staging_read.tag := slots[read_pointer].tag;
    undefine slots[read_pointer];
    slots[read_pointer].used := false;
    read_pointer := next_slot(read_pointer);
  end;

  if new_decision.valid & new_decision.outcome != FULL then
    if !slots[decide_pointer].used | slots[decide_pointer].number != new_decision.command.number then
      error "decision marks another capsule's slot";
    end;
    if new_decision.outcome = NEW then
      slots[decide_pointer].flag := SEND;
      slots[decide_pointer].tag := new_decision.way;
    else
      slots[decide_pointer].flag := SKIP;
    end;
    decide_pointer := next_slot(decide_pointer);
  end;

  -- command out
  if output_count > 0 & command_ready then
    t := output_stage[0].tag;
    if output_stage[0].number <= last_command_out then
      error "commands leave out of capsule order";
    end;
    if !executed[output_stage[0].number] | decided_tag[output_stage[0].number] != t then
      error "command leaves with another command's tag";
    end;
    if backend_held[t] != 0 then
      error "tag sent again while the backend holds it";
    end;
    backend_held[t] := output_stage[0].number;
    last_command_out := output_stage[0].number;
    output_stage[0] := output_stage[1];
    undefine output_stage[1];
    output_count := output_count - 1;
  end;
  if staging_read.valid then
    output_stage[output_count] := staging_read;
    output_count := output_count + 1;
  end;

  -- completion in and check
  if backend_offer.valid & completion_count < CPL_DEPTH then
    completion_queue[completion_count] := backend_offer;
    completion_count := completion_count + 1;
    undefine backend_offer;
    backend_offer.valid := false;
  end;

  if check.valid then
    m := check.message;
    t := m.tag;
    good := check.word.valid & !check.word.done & !pending[t];
    if good then
      if check.word.owner != m.data then
        error "completion taken for another command";
      end;
      if forall u: Way do !pending[u] end then
        done_head := t;
      end;
      pending[t] := true;
      pending_word[t] := check.word;
      posted[t] := false;
      if VARIANT != 3 then
        record_write[t] := m.data;
      end;
      posting_queue[posting_count].tag := t;
      posting_queue[posting_count].cid := check.word.cid;
      posting_queue[posting_count].data := m.data;
      posting_count := posting_count + 1;
    else
      if !m.repeat then
        error "first completion dropped as a stray";
      end;
    end;
  end;

  -- record writes after replay reads
  for w: Way do
    if record_write[w] != 0 & !record_busy[w] then
      record_data[w] := record_write[w];
      record_write[w] := 0;
    end;
  end;

  -- done write
  for w: Way do
    if grant[w] = DONE_WRITE then
      pending[w] := false;
      posted[w] := false;
      undefine pending_word[w];
    end;
    -- the allocation cancels a queued done write; the check still finds it pending in this cycle
    if grant[w] = ALLOCATION & pending[w] & VARIANT != 7 then
      pending[w] := false;
      posted[w] := false;
      undefine pending_word[w];
    end;
  end;

  -- done writes are granted in the order of their checks
  if forall u: Way do !pending[u] end then
    undefine done_head;
  elsif !pending[done_head] then
    for u: Way do
      if pending[u] then
        done_head := u;
      end;
    end;
  end;

  -- sweeper lanes
  for w: Way do
    if lanes[w].state = WRITE & VARIANT != 2 & (grant[w] = ALLOCATION | grant[w] = DONE_WRITE) then
      lanes[w].changed := true;
    end;
    switch grant[w]
    case SWEEP_READ:
      lanes[w].wait := 0;
      if lane_aged[w] then
        lanes[w].state := WRITE;
        lanes[w].changed := false;
      else
        lanes[w].visited := true;
      end;
    case SWEEP_WRITE:
      cover "sweeper frees an entry" true;
      lanes[w].state := READ;
      lanes[w].wait := 0;
      lanes[w].visited := true;
    else
      if lanes[w].state = WRITE & lanes[w].changed then
        cover "sweeper free cancelled" true;
        lanes[w].state := READ;
        lanes[w].wait := 0;
        lanes[w].changed := false;
        lanes[w].visited := true;
      elsif lanes[w].wait < 3 then
        lanes[w].wait := lanes[w].wait + 1;
      end;
    end;
  end;

  if advance then
    epoch := (epoch + 1) % EPOCHS;
    for w: Way do
      lanes[w].visited := false;
    end;
  end;

  -- backend
  if backend_action > 0 & backend_action <= WAYS then
    t := backend_action - 1;
    backend_offer.valid := true;
    backend_offer.tag := t;
    backend_offer.data := backend_held[t];
    backend_offer.repeat := false;
    last_completed[t] := backend_held[t];
    backend_held[t] := 0;
  elsif backend_action > WAYS then
    t := backend_action - WAYS - 1;
    backend_offer.valid := true;
    backend_offer.tag := t;
    backend_offer.data := last_completed[t];
    backend_offer.repeat := true;
    last_completed[t] := 0;
    repeats_sent := repeats_sent + 1;
  end;
  if grant[0] = OTHER then
    other_reads := other_reads + 1;
  end;

  -- room, registered
  new_cap_ready := free_slots() >= 3
                 & REPLAY_DEPTH - replay_count >= REPLAY_ROOM
                 & LOOKUP_DEPTH - lookup_count >= 3;

  -- register updates
  table := new_table;
  staged := parsed;
  parsed := new_parsed;
  compare_stage := read_stage;
  read_stage := new_read_stage;
  read_data := new_read_data;
  compare_data := new_compare_data;
  compare_age := new_compare_age;
  decision := new_decision;
  late_allocation := new_late_allocation;
  record_read := new_record_read;
  check := new_check;
  staging_read := new_staging_read;
  cap_ready := new_cap_ready;
  if lookup_reads then
    since_read := 1;
  elsif since_read < 3 then
    since_read := since_read + 1;
  end;
end;

-- one rule per clock cycle, over the choices of the host, the backend and the epoch counter

ruleset response_ready: boolean; command_ready: boolean; backend_action: 0..2*WAYS;
        advance: boolean; other: boolean do

  alias
    allowed: (!response_ready | response_path[2].valid)
           & (!command_ready | output_count > 0)
           & (backend_action = 0
              | !backend_offer.valid
                & (backend_action <= WAYS & backend_held[backend_action - 1] != 0
                   | backend_action > WAYS & VARIANT = 6 & repeats_sent < REPEATS
                     & last_completed[backend_action - WAYS - 1] != 0
                     & pending[backend_action - WAYS - 1]))
           & (!advance | forall w: Way do lanes[w].visited end)
           & (!other | other_reads < OTHER_READS)
  do

    rule "cycle, host idle or holding"
      allowed
    ==>
    begin
      clock(false, response_ready, command_ready, backend_action, advance, other);
    end;

    rule "cycle, host offers a beat"
      allowed & !host_valid & host_beats < 2 & (host_beats > 0 | sent < CAPSULES)
    ==>
    begin
      clock(true, response_ready, command_ready, backend_action, advance, other);
    end;

    ruleset cid: Cid; sig: Sig do
      rule "cycle, host offers a last beat"
        allowed & !host_valid & host_beats = 2
      ==>
      begin
        sent := sent + 1;
        host_offer.valid := true;
        host_offer.number := sent;
        host_offer.cid := cid;
        host_offer.sig := sig;
        host_offer.digest_error := false;
        capsule_cid[sent] := cid;
        capsule_sig[sent] := sig;
        used[cid][sig] := true;
        clock(true, response_ready, command_ready, backend_action, advance, other);
      end;
    end;

    rule "cycle, host offers a last beat with a digest error"
      allowed & !host_valid & host_beats = 2
    ==>
    begin
      sent := sent + 1;
      undefine host_offer;
      host_offer.valid := true;
      host_offer.number := sent;
      host_offer.digest_error := true;
      clock(true, response_ready, command_ready, backend_action, advance, other);
    end;
  end;
end;

invariant "one entry per queue and CID"
  forall i: Way do forall j: Way do
    i = j | !table[i].valid | !table[j].valid | table[i].cid != table[j].cid
  end end;

invariant "an entry in flight is owned by its command"
  forall w: Way do
    !(table[w].valid & !table[w].done)
    | (executed[table[w].owner] & capsule_cid[table[w].owner] = table[w].cid
       & capsule_sig[table[w].owner] = table[w].sig & decided_tag[table[w].owner] = w)
  end;

invariant "every executed command has exactly one response when idle"
  !quiescent() | forall n: Capsule do executed[n] = responded[n] end;

-- reads of other sets are bounded and add no cycle, so the run with them checks safety only
liveness "the pipeline can always drain"
  OTHER_READS > 0 | quiescent();
