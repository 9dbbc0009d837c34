const
  PIPES: 2;
  CONTEXTS: 2;
  FARS: 2;
  CELLS: 2;
  STAGES: 2;
  PIPE_DEPTH: 2;
  PACKETS: 3;
  HANDOVERS: 2;
  MAX_VERSION: 2;

type
  pipe_id: scalarset(PIPES);
  context_id: scalarset(CONTEXTS);
  far_id: scalarset(FARS);
  version: 0..MAX_VERSION;
  sequence: 0..PACKETS - 1;
  pipe_fill: 0..PIPE_DEPTH;
  queue_count: 0..CELLS + PIPES + 1;

  token: record
    barrier: boolean;
    far: far_id;
    version: version;
    sequence: sequence;           -- packets only
  end;

  match_register: record
    valid: boolean;
    vector: array[context_id] of boolean;
  end;

  context_state: enum { IDLE, BUILDING, WAITING, DUE, RELEASING, GUARD };

  context: record
    state: context_state;
    far: far_id;
    new_version: version;
    mask: array[pipe_id] of boolean;
    count: queue_count;
    expired: boolean;             -- timer reached zero in this cycle
  end;

  park_entry: record
    pipe: pipe_id;
    context: context_id;
    packet: token;
  end;

  held_packet: record
    pipe: pipe_id;
    packet: token;
  end;

  head_action: enum { NO_HEAD, FORWARD, PARK, WAIT, CONSUME, STRAY };

  hold_mode: enum { HOLD_IDLE, HOLD_PARKING, HOLD_RELEASING };

  session: record
    created: boolean;
    seen_waiting: boolean;
    marker_sent: boolean;
    timed_out: boolean;
  end;

var
  -- INGRESS: positions 0 and 1 are slot 0 and slot 1
  pipe: array[pipe_id] of array[0..PIPE_DEPTH - 1] of token;
  fill: array[pipe_id] of pipe_fill;

  -- EGRESS HEAD
  match: array[pipe_id] of array[0..1] of match_register;
  table: array[context_id] of context;
  park_queue: array[0..PIPES - 1] of park_entry;
  park_fill: 0..PIPES;
  timeout_queue: array[0..CONTEXTS - 1] of context_id;
  timeout_fill: 0..CONTEXTS;
  completion_order: array[0..CONTEXTS - 1] of context_id;
  completion_fill: 0..CONTEXTS;
  next_pipe: pipe_id;             -- round-robin, for two pipes
  next_release: context_id;       -- round-robin, for two contexts

  -- HOLD QUEUE MANAGER
  mode: hold_mode;
  release_context: context_id;
  held: array[context_id] of array[0..CELLS - 1] of held_packet;
  held_fill: array[context_id] of 0..CELLS;

  -- MARKER BUILDER
  reading: context_id;
  staged: array[0..STAGES - 1] of context_id;
  staged_fill: 0..STAGES;

  -- CONTROL PLANE AND LOOKUP STAGE
  lookup_version: array[far_id] of version;
  barrier_pending: array[pipe_id] of array[far_id] of boolean;
  handovers: 0..HANDOVERS;
  build_context: context_id;

  -- CHECKER
  sessions: array[far_id] of array[version] of session;
  injected: array[pipe_id] of 0..PACKETS;
  delivered: array[pipe_id] of 0..PACKETS;
  dropped: array[pipe_id] of 0..PACKETS;
  arrived: array[context_id] of array[pipe_id] of boolean;   -- barrier seen at the grant stage

-- CONTEXT TABLE

function live(s: context_state): boolean;
begin
  return s = WAITING | s = DUE | s = RELEASING;
end;

function parks_of(c: context_id): 0..PIPES;
var
  n: 0..PIPES;
begin
  n := 0;
  for i: 0..PIPES - 1 do
    if i < park_fill then
      if park_queue[i].context = c then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function park_queued(p: pipe_id): boolean;
begin
  return exists i: 0..PIPES - 1 do i < park_fill & park_queue[i].pipe = p endexists;
end;

function releasing(c: context_id): boolean;
begin
  return mode = HOLD_RELEASING & release_context = c;
end;

function total_held(): 0..CELLS * CONTEXTS;
var
  n: 0..CELLS * CONTEXTS;
begin
  n := 0;
  for c: context_id do
    n := n + held_fill[c];
  end;
  return n;
end;

-- CHECKER

function older(t: token; u: token): boolean;
begin
  return !u.barrier & u.far = t.far & u.sequence < t.sequence;
end;

-- A packet leaves while an older packet of its pipe and FAR is still inside: that one would leave after it.
function older_in_flight(p: pipe_id; t: token): boolean;
begin
  for i: 0..PIPE_DEPTH - 1 do
    if i < fill[p] then
      if older(t, pipe[p][i]) then
        return true;
      end;
    end;
  end;
  for i: 0..PIPES - 1 do
    if i < park_fill then
      if park_queue[i].pipe = p & older(t, park_queue[i].packet) then
        return true;
      end;
    end;
  end;
  for c: context_id do
    for i: 0..CELLS - 1 do
      if i < held_fill[c] then
        if held[c][i].pipe = p & older(t, held[c][i].packet) then
          return true;
        end;
      end;
    end;
  end;
  return false;
end;

procedure deliver_packet(p: pipe_id; t: token);
begin
  for w: version do
    if w > t.version & sessions[t.far][w].marker_sent & !sessions[t.far][w].timed_out then
      error "old-version packet after its end marker";
    end;
    if w > 0 & w <= t.version & !sessions[t.far][w].marker_sent then
      error "new-version packet before its end marker";
    end;
  end;
  if older_in_flight(p, t) then
    error "packets of one FAR overtook on one pipe";
  end;
  delivered[p] := delivered[p] + 1;
end;

procedure deliver_marker(c: context_id);
begin
  if sessions[table[c].far][table[c].new_version].marker_sent then
    error "second end marker of one handover";
  end;
  sessions[table[c].far][table[c].new_version].marker_sent := true;
end;

function pipe_packets(p: pipe_id): pipe_fill;
var
  n: pipe_fill;
begin
  n := 0;
  for i: 0..PIPE_DEPTH - 1 do
    if i < fill[p] then
      if !pipe[p][i].barrier then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function held_from(p: pipe_id): 0..CELLS * CONTEXTS;
var
  n: 0..CELLS * CONTEXTS;
begin
  n := 0;
  for c: context_id do
    for i: 0..CELLS - 1 do
      if i < held_fill[c] then
        if held[c][i].pipe = p then
          n := n + 1;
        end;
      end;
    end;
  end;
  return n;
end;

function total_injected(): 0..PACKETS;
var
  n: 0..PACKETS;
begin
  n := 0;
  for p: pipe_id do
    n := n + injected[p];
  end;
  return n;
end;

function parks_from(p: pipe_id): 0..1;
begin
  return park_queued(p) ? 1 : 0;
end;

-- START

startstate
begin
  undefine pipe;
  undefine match;
  for p: pipe_id do
    fill[p] := 0;
    for s: 0..1 do
      match[p][s].valid := false;
    end;
    injected[p] := 0;
    delivered[p] := 0;
    dropped[p] := 0;
    for f: far_id do
      barrier_pending[p][f] := false;
    end;
  end;

  undefine table;
  for c: context_id do
    table[c].state := IDLE;
    table[c].count := 0;
    table[c].expired := false;
    held_fill[c] := 0;
    for p: pipe_id do
      arrived[c][p] := false;
    end;
  end;
  undefine held;
  undefine park_queue;
  park_fill := 0;
  undefine timeout_queue;
  timeout_fill := 0;
  undefine completion_order;
  completion_fill := 0;
  undefine next_pipe;
  undefine next_release;

  mode := HOLD_IDLE;
  undefine release_context;

  undefine reading;
  undefine staged;
  staged_fill := 0;

  for f: far_id do
    lookup_version[f] := 0;
    for v: version do
      sessions[f][v].created := false;
      sessions[f][v].seen_waiting := false;
      sessions[f][v].marker_sent := false;
      sessions[f][v].timed_out := false;
    end;
  end;
  handovers := 0;
  undefine build_context;
end;

-- CLOCK CYCLE

-- One cycle of the egress head and its neighbours. Decisions read the registers as they were at the start of the
-- cycle (the copies below), and every write is a register loaded at the end of it.
procedure clock(advance: boolean);
var
  start: array[context_id] of context;
  start_mode: hold_mode;
  start_park_fill: 0..PIPES;
  blocked: array[pipe_id] of boolean;
  owner: array[pipe_id] of context_id;
  action: array[pipe_id] of head_action;
  popped: array[pipe_id] of boolean;
  merged: array[context_id] of array[pipe_id] of boolean;
  complete: array[context_id] of boolean;
  chosen: context_id;
  chosen_by_barrier: boolean;
  granted: boolean;
  vector: array[pipe_id] of array[0..1] of array[context_id] of boolean;
  p: pipe_id;
  r: context_id;
  c: context_id;
begin
  start := table;
  start_mode := mode;
  start_park_fill := park_fill;

  -- GRANT STAGE: QUALIFY THE REGISTERED MATCH
  for q: pipe_id do
    undefine owner[q];
    action[q] := NO_HEAD;
    popped[q] := false;
    blocked[q] := park_queued(q);
    if fill[q] > 0 & match[q][0].valid then
      for d: context_id do
        if match[q][0].vector[d] & live(start[d].state) then
          if start[d].far != pipe[q][0].far then
            error "registered match names a context of another FAR";
          end;
          owner[q] := d;
        end;
        cover "registered match names a context that stopped matching"
          match[q][0].vector[d] & !live(start[d].state);
      end;

      -- software stamps the new version only after it has read WAITING, so such a head is never one of its session
      for d: context_id do
        if !match[q][0].vector[d] & live(start[d].state) & start[d].far = pipe[q][0].far then
          if pipe[q][0].version = start[d].new_version then
            error "head of a new handover classified before its context matched";
          end;
        end;
      end;
    end;
  end;

  -- CLASSIFY EACH HEAD
  for q: pipe_id do
    if fill[q] > 0 & match[q][0].valid then
      if pipe[q][0].barrier then
        action[q] := STRAY;
        if !isundefined(owner[q]) then
          if start[owner[q]].state = WAITING & pipe[q][0].version = start[owner[q]].new_version then
            action[q] := CONSUME;
          end;
        end;
      elsif isundefined(owner[q]) then
        action[q] := FORWARD;
      elsif pipe[q][0].version != start[owner[q]].new_version then
        action[q] := FORWARD;
      elsif start[owner[q]].state = RELEASING then
        action[q] := WAIT;
      else
        action[q] := PARK;
      end;
    end;
  end;

  -- BARRIERS: MERGE THE SAME CYCLE'S BITS
  for q: pipe_id do
    if action[q] = CONSUME then
      arrived[owner[q]][q] := true;
    end;
  end;

  for d: context_id do
    for q: pipe_id do
      merged[d][q] := false;
      if start[d].state = WAITING then
        merged[d][q] := start[d].mask[q];
      end;
      if action[q] = CONSUME then
        if owner[q] = d then
          merged[d][q] := true;
        end;
      end;
    end;
    complete[d] := start[d].state = WAITING & forall q: pipe_id do merged[d][q] endforall;
    cover "barriers of every pipe complete a context in one cycle"
      complete[d] & forall q: pipe_id do !start[d].mask[q] endforall;
  end;

  for q: pipe_id do
    cover "a late barrier is dropped while the next handover of its FAR waits"
      action[q] = STRAY & !isundefined(owner[q]) & start[owner[q]].state = WAITING
      & pipe[q][0].version < start[owner[q]].new_version;
    cover "a new-version head waits while its context releases" action[q] = WAIT;
  end;

  for q: pipe_id do
    if action[q] = STRAY then
      popped[q] := true;
    elsif action[q] = CONSUME & !complete[owner[q]] then
      table[owner[q]].mask[q] := true;
      popped[q] := true;
    end;
  end;

  -- completions wait at their heads in the order they were first seen
  for i: 0..CONTEXTS - 1 do
    if i < completion_fill then
      if !complete[completion_order[i]] then
        error "a waiting completion left its heads";
      end;
    end;
  end;
  for d: context_id do
    if complete[d] & !exists i: 0..CONTEXTS - 1 do i < completion_fill & completion_order[i] = d endexists then
      completion_order[completion_fill] := d;
      completion_fill := completion_fill + 1;
    end;
  end;

  -- MARKER REQUEST: THE OLDEST COMPLETION, THEN A TIMEOUT
  undefine chosen;
  chosen_by_barrier := false;
  if isundefined(reading) & staged_fill < STAGES then
    if completion_fill > 0 then
      chosen := completion_order[0];
      chosen_by_barrier := true;
      for i: 0..CONTEXTS - 2 do
        if i + 1 < completion_fill then
          completion_order[i] := completion_order[i + 1];
        end;
      end;
      undefine completion_order[completion_fill - 1];
      completion_fill := completion_fill - 1;
      for q: pipe_id do
        if action[q] = CONSUME & owner[q] = chosen then
          table[chosen].mask[q] := true;
          popped[q] := true;
        end;
      end;
      table[chosen].state := DUE;
    elsif timeout_fill > 0 then
      chosen := timeout_queue[0];
      for i: 0..CONTEXTS - 2 do
        if i + 1 < timeout_fill then
          timeout_queue[i] := timeout_queue[i + 1];
        end;
      end;
      undefine timeout_queue[timeout_fill - 1];
      timeout_fill := timeout_fill - 1;
    end;
  end;

  for d: context_id do
    cover "a completion waits for the template port" complete[d] & !(chosen_by_barrier & chosen = d);
  end;

  -- TIMEOUT
  -- A completion waiting at the heads stops the timer like a full mask. Without this a timeout-caused marker read
  -- that keeps the template port busy for one cycle lets the timer close a context whose barriers all arrived.
  for d: context_id do
    if start[d].expired & start[d].state = WAITING & !complete[d] then
      if forall q: pipe_id do arrived[d][q] endforall then
        error "timeout with every barrier at the egress head";
      end;
      cover "a context times out with a barrier at a head"
        exists q: pipe_id do merged[d][q] & !start[d].mask[q] endexists;
      table[d].state := DUE;
      sessions[table[d].far][table[d].new_version].timed_out := true;
      timeout_queue[timeout_fill] := d;
      timeout_fill := timeout_fill + 1;
    end;
    table[d].expired := false;
  end;

  -- PARK DECISION: COUNTED FROM THIS CYCLE
  for q: pipe_id do
    if action[q] = PARK & !park_queued(q) then
      table[owner[q]].count := table[owner[q]].count + 1;
      park_queue[park_fill].pipe := q;
      park_queue[park_fill].context := owner[q];
      park_queue[park_fill].packet := pipe[q][0];
      park_fill := park_fill + 1;
      popped[q] := true;
    end;
  end;

  -- HOLD UNIT: THE PARK OR RELEASE STARTED LAST CYCLE ENDS
  if start_mode = HOLD_PARKING then
    c := park_queue[0].context;
    if !live(start[c].state) | table[c].count = 0 then
      error "park ended for a context that is not parking";
    end;
    if total_held() < CELLS then
      held[c][held_fill[c]].pipe := park_queue[0].pipe;
      held[c][held_fill[c]].packet := park_queue[0].packet;
      held_fill[c] := held_fill[c] + 1;
    else
      cover "a park is dropped on a full hold buffer" true;
      table[c].count := table[c].count - 1;
      dropped[park_queue[0].pipe] := dropped[park_queue[0].pipe] + 1;
    end;
    for i: 0..PIPES - 2 do
      if i + 1 < park_fill then
        park_queue[i] := park_queue[i + 1];
      end;
    end;
    undefine park_queue[park_fill - 1];
    park_fill := park_fill - 1;
    mode := HOLD_IDLE;
  elsif start_mode = HOLD_RELEASING then
    if table[release_context].state != RELEASING | table[release_context].count = 0 then
      error "release ended for a context that is not releasing";
    end;
    table[release_context].count := table[release_context].count - 1;
    undefine release_context;
    mode := HOLD_IDLE;
  end;

  -- EGRESS GRANT: STAGED MARKER, THEN RELEASE, THEN PIPES
  granted := false;
  if advance & staged_fill > 0 then
    granted := true;
    c := staged[0];
    if start[c].state != DUE then
      error "end marker granted for a context that is not due";
    end;
    cover "a park is decided in the cycle its end marker is granted"
      exists q: pipe_id do action[q] = PARK & owner[q] = c endexists;
    cover "two markers are staged" staged_fill = STAGES;
    deliver_marker(c);
    table[c].state := RELEASING;
    for i: 0..STAGES - 2 do
      if i + 1 < staged_fill then
        staged[i] := staged[i + 1];
      end;
    end;
    undefine staged[staged_fill - 1];
    staged_fill := staged_fill - 1;
  end;

  -- a waiting park goes before the next release
  undefine r;
  for d: context_id do
    if start[d].state = RELEASING & held_fill[d] > 0 then
      if isundefined(r) then
        r := d;
      elsif !isundefined(next_release) then
        if d = next_release then
          r := d;
        end;
      end;
    end;
  end;
  if advance & !granted & start_mode = HOLD_IDLE & start_park_fill = 0 & !isundefined(r) then
    granted := true;
    deliver_packet(held[r][0].pipe, held[r][0].packet);
    for i: 0..CELLS - 1 do
      if i + 1 < held_fill[r] then
        held[r][i] := held[r][i + 1];
      end;
    end;
    undefine held[r][held_fill[r] - 1];
    held_fill[r] := held_fill[r] - 1;
    mode := HOLD_RELEASING;
    release_context := r;
    for d: context_id do
      if d != r then
        next_release := d;
      end;
    end;
  end;

  undefine p;
  for q: pipe_id do
    if action[q] = FORWARD & !blocked[q] then
      if isundefined(p) then
        p := q;
      elsif !isundefined(next_pipe) then
        if q = next_pipe then
          p := q;
        end;
      end;
    end;
  end;
  if advance & !granted & !isundefined(p) then
    granted := true;
    deliver_packet(p, pipe[p][0]);
    popped[p] := true;
    for q: pipe_id do
      if q != p then
        next_pipe := q;
      end;
    end;
  end;

  -- HOLD UNIT: START THE OLDEST PARK
  cover "a park waits behind a release" start_mode = HOLD_RELEASING & start_park_fill > 0;
  if start_mode = HOLD_IDLE & start_park_fill > 0 then
    mode := HOLD_PARKING;
  end;

  -- CONTEXT CLOSE
  for d: context_id do
    if start[d].state = RELEASING & start[d].count = 0 then
      cover "a context closes while a head of its FAR waits"
        exists q: pipe_id do action[q] = WAIT & owner[q] = d endexists;
      table[d].state := GUARD;
    end;
    if table[d].state != WAITING then
      for q: pipe_id do
        arrived[d][q] := false;
      end;
    end;
  end;

  -- MARKER BUILDER: SECOND ROW, THEN STAGE
  if !isundefined(reading) then
    staged[staged_fill] := reading;
    staged_fill := staged_fill + 1;
  end;
  if isundefined(chosen) then
    undefine reading;
  else
    reading := chosen;
  end;

  -- MATCH STAGE: SLOT 0 AND SLOT 1 AGAINST THE TABLE OF THIS CYCLE
  for q: pipe_id do
    for s: 0..1 do
      for d: context_id do
        vector[q][s][d] := false;
        if s < fill[q] then
          vector[q][s][d] := live(start[d].state) & start[d].far = pipe[q][s].far;
        end;
      end;
    end;
  end;

  -- SLOTS MOVE UP
  for q: pipe_id do
    if popped[q] then
      for i: 0..PIPE_DEPTH - 2 do
        if i + 1 < fill[q] then
          pipe[q][i] := pipe[q][i + 1];
        end;
      end;
      undefine pipe[q][fill[q] - 1];
      fill[q] := fill[q] - 1;
      match[q][0].valid := fill[q] > 0;
      match[q][0].vector := vector[q][1];
      match[q][1].valid := false;
    else
      match[q][0].valid := fill[q] > 0;
      match[q][0].vector := vector[q][0];
      match[q][1].valid := fill[q] > 1;
      match[q][1].vector := vector[q][1];
    end;
    for s: 0..1 do
      if !match[q][s].valid then
        undefine match[q][s].vector;
      end;
    end;
  end;
end;

-- ENVIRONMENT AND CLOCK

-- Each rule is one cycle. At most one of the events below is taken at the edge that starts it: an input from the
-- lookup stage, a control write or a timer.

-- After a version switch a pipe whose barrier is still to come carries old-version packets only. This stands for
-- the different delays of the pipes between the lookup stage and the egress head.
ruleset advance: boolean do
  rule "cycle"
    true
  ==>
  begin
    clock(advance);
  end;

  ruleset p: pipe_id; f: far_id do
    rule "lookup sends a packet"
      fill[p] < PIPE_DEPTH & total_injected() < PACKETS
    ==>
    begin
      pipe[p][fill[p]].barrier := false;
      pipe[p][fill[p]].far := f;
      if barrier_pending[p][f] then
        pipe[p][fill[p]].version := lookup_version[f] - 1;
      else
        pipe[p][fill[p]].version := lookup_version[f];
      end;
      pipe[p][fill[p]].sequence := injected[p];
      fill[p] := fill[p] + 1;
      injected[p] := injected[p] + 1;
      clock(advance);
    end;

    rule "lookup sends a barrier"
      fill[p] < PIPE_DEPTH & barrier_pending[p][f]
    ==>
    begin
      pipe[p][fill[p]].barrier := true;
      pipe[p][fill[p]].far := f;
      pipe[p][fill[p]].version := lookup_version[f];
      fill[p] := fill[p] + 1;
      barrier_pending[p][f] := false;
      clock(advance);
    end;
  end;

  -- software switches the lookup stage only after it has read WAITING
  ruleset f: far_id do
    rule "lookup switches the version"
      lookup_version[f] < MAX_VERSION
      & sessions[f][lookup_version[f] + 1].seen_waiting
      & forall p: pipe_id do !barrier_pending[p][f] endforall
    ==>
    begin
      lookup_version[f] := lookup_version[f] + 1;
      for p: pipe_id do
        barrier_pending[p][f] := true;
      end;
      clock(advance);
    end;
  end;

  ruleset c: context_id; f: far_id do
    rule "create"
      table[c].state = IDLE & isundefined(build_context) & handovers < HANDOVERS
      & !exists d: context_id do table[d].state != IDLE & table[d].state != GUARD & table[d].far = f endexists
      & lookup_version[f] < MAX_VERSION & !sessions[f][lookup_version[f] + 1].created
    ==>
    begin
      cover "a context is created while a head of its FAR is classified"
        exists q: pipe_id do fill[q] > 0 & match[q][0].valid & pipe[q][0].far = f endexists;
      table[c].state := BUILDING;
      table[c].far := f;
      table[c].new_version := lookup_version[f] + 1;
      for q: pipe_id do
        table[c].mask[q] := false;
      end;
      table[c].count := 0;
      table[c].expired := false;
      sessions[f][lookup_version[f] + 1].created := true;
      handovers := handovers + 1;
      build_context := c;
      clock(advance);
    end;
  end;

  -- marker reads have priority over the build's writes on the template port
  rule "build done"
    !isundefined(build_context) & isundefined(reading)
  ==>
  begin
    if table[build_context].state != BUILDING then
      error "build done for a context that is not building";
    end;
    table[build_context].state := WAITING;
    sessions[table[build_context].far][table[build_context].new_version].seen_waiting := true;
    undefine build_context;
    clock(advance);
  end;

  ruleset c: context_id do
    rule "timer expires"
      table[c].state = WAITING
    ==>
    begin
      table[c].expired := true;
      clock(advance);
    end;

    rule "guard expires"
      table[c].state = GUARD
    ==>
    begin
      undefine table[c];
      table[c].state := IDLE;
      table[c].count := 0;
      table[c].expired := false;
      clock(advance);
    end;
  end;
end;

-- OWNERSHIP

invariant "queue count is the packets held, parking and releasing"
  forall c: context_id do
    table[c].count = held_fill[c] + parks_of(c) + (releasing(c) ? 1 : 0)
  endforall;

invariant "a context stops matching only with count zero"
  forall c: context_id do
    (table[c].state = IDLE | table[c].state = BUILDING | table[c].state = GUARD)
    -> (table[c].count = 0 & held_fill[c] = 0)
  endforall;

invariant "hold buffer within its cells"
  total_held() <= CELLS;

-- DATA

invariant "no packet lost"
  forall p: pipe_id do
    injected[p] = delivered[p] + dropped[p] + pipe_packets(p) + parks_from(p) + held_from(p)
  endforall;

invariant "a full mask never stays WAITING"
  forall c: context_id do
    table[c].state = WAITING -> exists p: pipe_id do !table[c].mask[p] endexists
  endforall;

-- DEADLOCK

liveness "pipes drain"
  forall p: pipe_id do fill[p] = 0 endforall
  & park_fill = 0 & mode = HOLD_IDLE & isundefined(reading) & staged_fill = 0 & timeout_fill = 0
  & completion_fill = 0 & isundefined(build_context)
  & forall c: context_id do table[c].state = IDLE | table[c].state = GUARD endforall;
