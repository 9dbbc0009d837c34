const
  PIPES: 2;
  CONTEXTS: 2;
  CELLS: 3;
  FARS: 2;
  PIPE_DEPTH: 2;
  PACKETS_PER_PIPE: 2;
  HANDOVERS: 2;
  MAX_VERSION: 2;
  MAX_PACKET_CELLS: 2;

type
  pipe_id: scalarset(PIPES);
  context_id: scalarset(CONTEXTS);
  far_id: scalarset(FARS);
  cell_id: 0..CELLS - 1;
  version: 0..MAX_VERSION;
  sequence: 0..PACKETS_PER_PIPE - 1;
  pipe_fill: 0..PIPE_DEPTH;
  queue_count: 0..CELLS + 1;

  token: record
    barrier: boolean;
    far: far_id;
    version: version;
    sequence: sequence;           -- packets only
  end;

  context_state: enum { IDLE, BUILDING, WAITING, DUE, RELEASING, GUARD };

  context: record
    state: context_state;
    far: far_id;
    new_version: version;
    mask: array[pipe_id] of boolean;
    count: queue_count;
  end;

  cell_data: record
    packet: token;
    pipe: pipe_id;
    index: 0..MAX_PACKET_CELLS - 1;
    last: boolean;
  end;

  park_entry: record
    pipe: pipe_id;
    context: context_id;
    packet: token;
  end;

  message: enum { BUILD_DONE, MARKER_STAGED, PARK_DONE, PARK_DROPPED, RELEASE_DONE };

  session: record
    created: boolean;
    seen_waiting: boolean;
    marker_sent: boolean;
    timed_out: boolean;
  end;

var
  -- PIPES
  pipe: array[pipe_id] of array[0..PIPE_DEPTH - 1] of token;
  fill: array[pipe_id] of pipe_fill;

  -- EGRESS HEAD
  table: array[context_id] of context;
  park_queue: array[0..PIPES - 1] of park_entry;   -- parks decided, oldest first, one a pipe
  park_fill: 0..PIPES;

  -- HOLD QUEUE MANAGER
  free: array[cell_id] of boolean;
  link: array[cell_id] of cell_id;
  data: array[cell_id] of cell_data;
  queue_head: array[context_id] of cell_id;
  queue_tail: array[context_id] of cell_id;

  -- MARKER BUILDER
  build_pending: boolean;
  build_context: context_id;
  marker_queue: array[0..CONTEXTS - 1] of context_id;
  marker_fill: 0..CONTEXTS;

  -- CONTROL PLANE AND LOOKUP STAGE
  lookup_version: array[far_id] of version;
  barrier_pending: array[pipe_id] of array[far_id] of boolean;
  handovers: 0..HANDOVERS;

  -- CHECKER
  sessions: array[far_id] of array[version] of session;
  injected: array[pipe_id] of 0..PACKETS_PER_PIPE;
  delivered: array[pipe_id] of 0..PACKETS_PER_PIPE;
  dropped: array[pipe_id] of 0..PACKETS_PER_PIPE;

-- HOLD CHAINS

function queue_holds(c: context_id; x: cell_id): boolean;
var
  at: cell_id;
begin
  if isundefined(queue_head[c]) then
    return false;
  end;
  at := queue_head[c];
  for i: 1..CELLS do
    if at = x then
      return true;
    end;
    if at = queue_tail[c] then
      return false;
    end;
    at := link[at];
  end;
  return false;
end;

function owners(x: cell_id): 0..CONTEXTS + 1;
var
  n: 0..CONTEXTS + 1;
begin
  n := 0;
  if free[x] then
    n := n + 1;
  end;
  for c: context_id do
    if queue_holds(c, x) then
      n := n + 1;
    end;
  end;
  return n;
end;

function linked_packets(c: context_id): queue_count;
var
  packets: queue_count;
begin
  packets := 0;
  for x: cell_id do
    if queue_holds(c, x) then
      if data[x].last then
        packets := packets + 1;
      end;
    end;
  end;
  return packets;
end;

function held_packets(p: pipe_id): 0..CELLS;
var
  packets: 0..CELLS;
begin
  packets := 0;
  for x: cell_id do
    if !free[x] then
      if data[x].last & data[x].pipe = p then
        packets := packets + 1;
      end;
    end;
  end;
  return packets;
end;

function free_cells(): 0..CELLS;
var
  n: 0..CELLS;
begin
  n := 0;
  for x: cell_id do
    if free[x] then
      n := n + 1;
    end;
  end;
  return n;
end;

-- CONTEXT TABLE

function matching(c: context_id; f: far_id): boolean;
begin
  return (table[c].state = WAITING | table[c].state = DUE | table[c].state = RELEASING)
         & table[c].far = f;
end;

function matched(f: far_id): boolean;
begin
  return exists c: context_id do matching(c, f) endexists;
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

procedure close_if_empty(c: context_id);
begin
  if table[c].state = RELEASING & table[c].count = 0 then
    table[c].state := GUARD;
  end;
end;

procedure make_due(c: context_id; timed_out: boolean);
begin
  table[c].state := DUE;
  marker_queue[marker_fill] := c;
  marker_fill := marker_fill + 1;
  if timed_out then
    sessions[table[c].far][table[c].new_version].timed_out := true;
  end;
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
  for x: cell_id do
    if !free[x] then
      if data[x].pipe = p & older(t, data[x].packet) then
        return true;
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
    cover "an old-version packet leaves after the end marker of a timed-out handover"
      w > t.version & sessions[t.far][w].marker_sent & sessions[t.far][w].timed_out;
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

-- EGRESS HEAD MESSAGES

-- Every pulse into the egress head goes through here, so that a pulse the context's state does not expect stops
-- the check.
procedure egress_receives(m: message; c: context_id);
begin
  switch m
  case BUILD_DONE:
    if table[c].state != BUILDING then
      error "build done for a context that is not building";
    end;
    table[c].state := WAITING;
    sessions[table[c].far][table[c].new_version].seen_waiting := true;

  case MARKER_STAGED:
    if table[c].state != DUE then
      error "end marker staged for a context that is not due";
    end;
    deliver_marker(c);
    table[c].state := RELEASING;
    close_if_empty(c);

  case PARK_DONE, PARK_DROPPED:
    if park_fill = 0 then
      error "park ended with no park decided";
    end;
    if park_queue[0].context != c | !matching(c, park_queue[0].packet.far) | table[c].count = 0 then
      error "park ended for a context that is not parking";
    end;
    if table[c].state = RELEASING & park_queue[0].packet.version != table[c].new_version then
      error "park ended with a packet of another version";
    end;
    if m = PARK_DROPPED then
      table[c].count := table[c].count - 1;
      dropped[park_queue[0].pipe] := dropped[park_queue[0].pipe] + 1;
      close_if_empty(c);
    end;
    for i: 0..PIPES - 2 do
      if i + 1 < park_fill then
        park_queue[i] := park_queue[i + 1];
      end;
    end;
    undefine park_queue[park_fill - 1];
    park_fill := park_fill - 1;

  case RELEASE_DONE:
    if table[c].state != RELEASING | table[c].count = 0 then
      error "release done for a context that is not releasing";
    end;
    table[c].count := table[c].count - 1;
    close_if_empty(c);
  end;
end;

-- PIPES

procedure pop_pipe(p: pipe_id);
begin
  for i: 0..PIPE_DEPTH - 2 do
    if i + 1 < fill[p] then
      pipe[p][i] := pipe[p][i + 1];
    end;
  end;
  undefine pipe[p][fill[p] - 1];
  fill[p] := fill[p] - 1;
end;

procedure push_pipe(p: pipe_id; t: token);
begin
  pipe[p][fill[p]] := t;
  fill[p] := fill[p] + 1;
end;

function pipe_packets(p: pipe_id): pipe_fill;
var
  packets: pipe_fill;
begin
  packets := 0;
  for i: 0..PIPE_DEPTH - 1 do
    if i < fill[p] then
      if !pipe[p][i].barrier then
        packets := packets + 1;
      end;
    end;
  end;
  return packets;
end;

-- START

startstate
begin
  undefine pipe;
  for p: pipe_id do
    fill[p] := 0;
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
    undefine queue_head[c];
    undefine queue_tail[c];
  end;
  undefine park_queue;
  park_fill := 0;

  for x: cell_id do
    free[x] := true;
    undefine link[x];
    undefine data[x];
  end;

  build_pending := false;
  undefine build_context;
  undefine marker_queue;
  marker_fill := 0;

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
end;

-- LOOKUP STAGE

-- After a version switch a pipe whose barrier is still to come carries old-version packets only. This stands for
-- the different delays of the pipes between the lookup stage and the egress head.
ruleset p: pipe_id; f: far_id do
  rule "lookup sends a packet"
    fill[p] < PIPE_DEPTH & injected[p] < PACKETS_PER_PIPE
  ==>
  var
    t: token;
  begin
    t.barrier := false;
    t.far := f;
    if barrier_pending[p][f] then
      t.version := lookup_version[f] - 1;
    else
      t.version := lookup_version[f];
    end;
    t.sequence := injected[p];
    push_pipe(p, t);
    injected[p] := injected[p] + 1;
  end;

  rule "lookup sends a barrier"
    fill[p] < PIPE_DEPTH & barrier_pending[p][f]
  ==>
  var
    t: token;
  begin
    undefine t;
    t.barrier := true;
    t.far := f;
    t.version := lookup_version[f];
    push_pipe(p, t);
    barrier_pending[p][f] := false;
  end;
end;

-- Software switches the lookup stage only after it has read WAITING, and only once the barriers of its previous
-- switch are on their way.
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
  end;
end;

-- CONTROL

ruleset c: context_id; f: far_id do
  rule "create"
    table[c].state = IDLE & !matched(f) & !build_pending & handovers < HANDOVERS
    & lookup_version[f] < MAX_VERSION & !sessions[f][lookup_version[f] + 1].created
  ==>
  begin
    table[c].state := BUILDING;
    table[c].far := f;
    table[c].new_version := lookup_version[f] + 1;
    for p: pipe_id do
      table[c].mask[p] := false;
    end;
    table[c].count := 0;
    sessions[f][lookup_version[f] + 1].created := true;
    handovers := handovers + 1;
    build_pending := true;
    build_context := c;
  end;
end;

-- MARKER BUILDER

rule "build done"
  build_pending
==>
begin
  egress_receives(BUILD_DONE, build_context);
  build_pending := false;
  undefine build_context;
end;

-- The builder reads the two template rows and stages the marker, and the egress grants it at the next packet
-- boundary. Both are one step here because nothing the egress head decides depends on the cycles between them.
rule "marker staged and sent"
  marker_fill > 0
==>
begin
  egress_receives(MARKER_STAGED, marker_queue[0]);
  for i: 0..CONTEXTS - 2 do
    if i + 1 < marker_fill then
      marker_queue[i] := marker_queue[i + 1];
    end;
  end;
  undefine marker_queue[marker_fill - 1];
  marker_fill := marker_fill - 1;
end;

-- TIMERS

ruleset c: context_id do
  rule "timeout"
    table[c].state = WAITING
  ==>
  begin
    make_due(c, true);
  end;

  rule "guard expires"
    table[c].state = GUARD
  ==>
  begin
    undefine table[c];
    table[c].state := IDLE;
    table[c].count := 0;
  end;
end;

-- EGRESS HEAD

ruleset p: pipe_id do
  rule "forward unmatched packet"
    fill[p] > 0 & !pipe[p][0].barrier & !matched(pipe[p][0].far) & !park_queued(p)
  ==>
  begin
    deliver_packet(p, pipe[p][0]);
    pop_pipe(p);
  end;

  rule "drop stray barrier"
    fill[p] > 0 & pipe[p][0].barrier
    & !exists c: context_id do
        matching(c, pipe[p][0].far) & table[c].state = WAITING & table[c].new_version = pipe[p][0].version
      endexists
  ==>
  begin
    cover "a late barrier is dropped while the next handover of its FAR waits"
      exists c: context_id do
        matching(c, pipe[p][0].far) & table[c].state = WAITING & pipe[p][0].version < table[c].new_version
      endexists;
    pop_pipe(p);
  end;
end;

ruleset p: pipe_id; c: context_id do
  rule "forward matched packet"
    fill[p] > 0 & !pipe[p][0].barrier & matching(c, pipe[p][0].far)
    & pipe[p][0].version != table[c].new_version & !park_queued(p)
  ==>
  begin
    deliver_packet(p, pipe[p][0]);
    pop_pipe(p);
  end;

  -- A new-version head of a RELEASING context has no rule: it waits until the context closes.
  rule "park"
    fill[p] > 0 & !pipe[p][0].barrier & matching(c, pipe[p][0].far)
    & pipe[p][0].version = table[c].new_version
    & (table[c].state = WAITING | table[c].state = DUE) & !park_queued(p)
  ==>
  begin
    table[c].count := table[c].count + 1;
    park_queue[park_fill].pipe := p;
    park_queue[park_fill].context := c;
    park_queue[park_fill].packet := pipe[p][0];
    park_fill := park_fill + 1;
    pop_pipe(p);
  end;

  rule "consume barrier"
    fill[p] > 0 & pipe[p][0].barrier & matching(c, pipe[p][0].far)
    & table[c].state = WAITING & pipe[p][0].version = table[c].new_version
  ==>
  begin
    if table[c].mask[p] then
      error "second barrier of one pipe for one handover";
    end;
    table[c].mask[p] := true;
    if forall q: pipe_id do table[c].mask[q] endforall then
      make_due(c, false);
    end;
    pop_pipe(p);
  end;
end;

-- HOLD QUEUE MANAGER

-- A park and a release each hold the hold port from their start to their last word, and the egress starts one only
-- when the port is idle. Nothing that can happen meanwhile depends on the cells between, so each is one step here.
-- The packet length is chosen at the park because nothing but the hold buffer sees it.
ruleset length: 1..MAX_PACKET_CELLS do
  rule "park"
    park_fill > 0
  ==>
  var
    cells: array[0..MAX_PACKET_CELLS - 1] of cell_id;
    written: 0..MAX_PACKET_CELLS;
    c: context_id;
  begin
    written := 0;
    for i: 0..MAX_PACKET_CELLS - 1 do
      if i < length & written = i then
        for x: cell_id do
          if free[x] & written = i then
            free[x] := false;
            data[x].packet := park_queue[0].packet;
            data[x].pipe := park_queue[0].pipe;
            data[x].index := i;
            data[x].last := i + 1 = length;
            if i > 0 then
              link[cells[i - 1]] := x;
            end;
            cells[i] := x;
            written := written + 1;
          end;
        end;
      end;
    end;

    if written < length then
      cover "a partly written packet is dropped" written > 0;
      for i: 0..MAX_PACKET_CELLS - 1 do
        if i < written then
          free[cells[i]] := true;
          undefine link[cells[i]];
          undefine data[cells[i]];
        end;
      end;
      egress_receives(PARK_DROPPED, park_queue[0].context);
    else
      c := park_queue[0].context;
      if isundefined(queue_head[c]) then
        queue_head[c] := cells[0];
      else
        link[queue_tail[c]] := cells[0];
      end;
      queue_tail[c] := cells[length - 1];
      cover "a park ends after its end marker left" table[c].state = RELEASING;
      egress_receives(PARK_DONE, c);
    end;
  end;
end;

ruleset c: context_id do
  rule "release"
    table[c].state = RELEASING & table[c].count > parks_of(c)
  ==>
  var
    x: cell_id;
    index: 0..MAX_PACKET_CELLS;
    last: boolean;
  begin
    if isundefined(queue_head[c]) then
      error "release started on an empty queue";
    end;
    index := 0;
    last := false;
    for i: 0..MAX_PACKET_CELLS - 1 do
      if !last then
        x := queue_head[c];
        if data[x].index != index then
          error "released cells out of order";
        end;
        last := data[x].last;
        if last then
          deliver_packet(data[x].pipe, data[x].packet);
        end;
        if x = queue_tail[c] then
          undefine queue_head[c];
          undefine queue_tail[c];
        else
          queue_head[c] := link[x];
        end;
        free[x] := true;
        undefine link[x];
        undefine data[x];
        index := index + 1;
      end;
    end;
    if !last then
      error "released packet has no last cell";
    end;
    egress_receives(RELEASE_DONE, c);
  end;
end;

-- OWNERSHIP

invariant "every cell is free or in exactly one queue"
  forall x: cell_id do owners(x) = 1 endforall;

invariant "queue count is the packets linked plus the park decided"
  forall c: context_id do
    table[c].count = linked_packets(c) + parks_of(c)
  endforall;

invariant "a context stops matching only when empty"
  forall c: context_id do
    (table[c].state = IDLE | table[c].state = BUILDING | table[c].state = GUARD)
    -> (table[c].count = 0 & isundefined(queue_head[c]))
  endforall;

-- DATA

-- Every packet the lookup stage sent is in its pipe, in the park queue, in the hold buffer, dropped and counted, or
-- delivered. A duplicate breaks the sum as a loss does.
invariant "no packet lost"
  forall p: pipe_id do
    injected[p] = delivered[p] + dropped[p] + pipe_packets(p) + (park_queued(p) ? 1 : 0) + held_packets(p)
  endforall;

-- COVERAGE

cover "a new-version head waits while its context releases"
  exists p: pipe_id do exists c: context_id do
    fill[p] > 0 & !pipe[p][0].barrier & table[c].state = RELEASING & matching(c, pipe[p][0].far)
    & pipe[p][0].version = table[c].new_version
  endexists endexists;

cover "two contexts release at once"
  forall c: context_id do table[c].state = RELEASING & !isundefined(queue_head[c]) endforall;

cover "a FAR is handed over twice"
  exists f: far_id do sessions[f][2].created endexists;

-- DEADLOCK

liveness "pipes drain"
  forall p: pipe_id do fill[p] = 0 endforall
  & park_fill = 0 & marker_fill = 0 & !build_pending
  & forall c: context_id do table[c].state = IDLE | table[c].state = GUARD endforall
  & free_cells() = CELLS;
