const
  WAYS: 1;
  BUFFERS: 2;
  FETCH_DEPTH: 4;
  RING_LINES: 2;
  -- shortened from 3 and 4 edges to keep the state space small
  INSTALL_EDGES: 1;
  RING_READ_EDGES: 2;

type
  line_t: 0..RING_LINES-1;
  way_t: 0..WAYS-1;
  buffer_t: 0..BUFFERS-1;
  fetch_index_t: 0..FETCH_DEPTH-1;
  count_t: 0..2*RING_LINES-1;

  kind_t: enum { READ, FETCH, RELEASE, REREAD };
  operation_t: enum { NONE, SNOOP, RING_REQUEST, REFETCH, COMMIT };
  buffer_state_t: enum { FREE, REQUESTED, OUTSTANDING, FILLED, COMMITTED, OTHER_RING };

  way_entry_t: record
    valid: boolean;
    head: boolean;
    pending: boolean;
    line: line_t;
    data: boolean;
  end;

  fill_buffer_t: record
    state: buffer_state_t;
    line: line_t;
    has_way: boolean;
    way: way_t;
    head_request: boolean;
    snooped: boolean;
    forward: boolean;
    installed: boolean;
    data: boolean;
  end;

  operation_register_t: record
    operation: operation_t;
    line: line_t;
    kind: kind_t;
    way: way_t;
    buffer: buffer_t;
  end;

  line_register_t: record
    full: boolean;
    line: line_t;
    held: boolean;
    data: boolean;
  end;

  fetch_entry_t: record
    full: boolean;
    kind: kind_t;
    line: line_t;
  end;

  link_read_t: record
    busy: boolean;
    data: boolean;
  end;

var
  tags: array [way_t] of way_entry_t;
  buffers: array [buffer_t] of fill_buffer_t;
  snoop_input: operation_register_t;
  port: operation_register_t;
  slot: operation_register_t;
  fill_input: record full: boolean; buffer: buffer_t; data: boolean; end;
  line_out: line_register_t;
  ring_read: record registered: boolean; active: boolean; way: way_t; line: line_t; edges: 0..RING_READ_EDGES; end;
  install: record active: boolean; buffer: buffer_t; edges: 0..INSTALL_EDGES; end;
  fetch_queue: array [fetch_index_t] of fetch_entry_t;
  ring_request_busy: boolean;
  refetch_turn: boolean;
  waiting: fetch_entry_t;
  waiting_long: boolean;
  waiting_in_slot: boolean;
  fetch_held: boolean;
  buffer_turn: boolean;
  long_wait_refetches: 0..1;

  memory: array [line_t] of boolean;
  snoop_waiting: array [line_t] of boolean;
  reads: array [buffer_t] of link_read_t;
  head: line_t;
  expected_phase: boolean;
  want_read: boolean;
  reread: boolean;
  want_release: array [line_t] of boolean;
  want_fetch: array [line_t] of boolean;
  written: count_t;
  delivered: count_t;

function outstanding(): count_t;
begin
  return (written + 2*RING_LINES - delivered) % (2*RING_LINES);
end;

function lap_phase(count: count_t): boolean;
begin
  return count < RING_LINES;
end;

procedure clear_operation(var register: operation_register_t);
begin
  register.operation := NONE;
  undefine register.line;
  undefine register.kind;
  undefine register.way;
  undefine register.buffer;
end;

procedure clear_line_register(var register: line_register_t);
begin
  register.full := false;
  undefine register.line;
  undefine register.held;
  undefine register.data;
end;

procedure clear_buffer(b: buffer_t);
begin
  buffers[b].state := FREE;
  undefine buffers[b].line;
  undefine buffers[b].has_way;
  undefine buffers[b].way;
  undefine buffers[b].head_request;
  undefine buffers[b].snooped;
  undefine buffers[b].forward;
  undefine buffers[b].installed;
  undefine buffers[b].data;
end;

procedure clear_fetch(i: fetch_index_t);
begin
  fetch_queue[i].full := false;
  undefine fetch_queue[i].kind;
  undefine fetch_queue[i].line;
end;

-- a buffer is visible to lookups from allocation until it commits, or until it
-- is released when it has no way
function visible(b: buffer_t): boolean;
begin
  return buffers[b].state = REQUESTED | buffers[b].state = OUTSTANDING
    | buffers[b].state = FILLED;
end;

function buffer_of(line: line_t): 0..BUFFERS;
begin
  for b: buffer_t do
    if visible(b) & buffers[b].line = line then
      return b;
    end;
  end;
  return BUFFERS;
end;

function way_of(line: line_t): 0..WAYS;
begin
  for w: way_t do
    if (tags[w].valid | tags[w].pending) & tags[w].line = line then
      return w;
    end;
  end;
  return WAYS;
end;

-- a committed buffer that still forwards its line no longer reserves the way
function reserved(w: way_t): boolean;
begin
  return exists b: buffer_t do
    visible(b) & buffers[b].has_way & buffers[b].way = w
  end;
end;

function free_buffer(): 0..BUFFERS;
begin
  for b: buffer_t do
    if buffers[b].state = FREE then
      return b;
    end;
  end;
  return BUFFERS;
end;

function snoop_in_flight(line: line_t): boolean;
begin
  return snoop_waiting[line]
    | (snoop_input.operation = SNOOP & snoop_input.line = line)
    | (port.operation = SNOOP & port.line = line);
end;

function victim_ok(w: way_t; first_pass: boolean): boolean;
begin
  if tags[w].pending | reserved(w) then
    return false;
  end;
  if first_pass then
    return !tags[w].valid;
  end;
  return tags[w].valid & !tags[w].head
    & !((ring_read.registered | ring_read.active) & ring_read.way = w);
end;

procedure allocate(b: buffer_t; line: line_t; head_request: boolean);
var chosen: 0..WAYS;
begin
  chosen := WAYS;
  for w: way_t do
    if chosen = WAYS & victim_ok(w, true) then
      chosen := w;
    end;
  end;
  if chosen = WAYS then
    for w: way_t do
      if chosen = WAYS & victim_ok(w, false) then
        chosen := w;
      end;
    end;
  end;

  buffers[b].state := REQUESTED;
  buffers[b].line := line;
  buffers[b].head_request := head_request;
  buffers[b].snooped := false;
  buffers[b].forward := head_request;
  buffers[b].installed := false;
  if chosen = WAYS then
    buffers[b].has_way := false;
  else
    buffers[b].has_way := true;
    buffers[b].way := chosen;
    tags[chosen].valid := false;
    tags[chosen].head := false;
    undefine tags[chosen].line;
    undefine tags[chosen].data;
  end;
end;

procedure pop_fetch();
begin
  for i: fetch_index_t do
    if i < FETCH_DEPTH-1 then
      fetch_queue[i] := fetch_queue[i+1];
    end;
  end;
  clear_fetch(FETCH_DEPTH-1);
end;

procedure clear_waiting();
begin
  waiting.full := false;
  waiting_long := false;
  long_wait_refetches := 0;
  undefine waiting.kind;
  undefine waiting.line;
end;

-- a request that finds no buffer waits beside the queue, and the queue head waits
-- only while that request waits and the head needs a buffer or has its line
procedure apply_ring_request(kind: kind_t; line: line_t; from_waiting: boolean);
var b: 0..BUFFERS;
var w: 0..WAYS;
var needs_buffer: boolean;
begin
  b := buffer_of(line);
  w := way_of(line);
  needs_buffer := b = BUFFERS & w = WAYS & kind != RELEASE;
  if !from_waiting & waiting.full then
    if needs_buffer | waiting.line = line then
      fetch_held := true;
      return;
    end;
  end;
  if needs_buffer & free_buffer() = BUFFERS then
    if !from_waiting then
      waiting.full := true;
      waiting.kind := kind;
      waiting.line := line;
      pop_fetch();
    end;
    return;
  end;
  if b != BUFFERS then
    if kind = READ | kind = REREAD then
      buffers[b].head_request := true;
      if !buffers[b].snooped then
        buffers[b].forward := true;
      end;
    elsif kind = RELEASE then
      buffers[b].head_request := false;
    end;
  elsif w != WAYS & tags[w].valid then
    if kind = READ | kind = REREAD then
      tags[w].head := true;
      ring_read.registered := true;
      ring_read.way := w;
      ring_read.line := line;
    elsif kind = RELEASE then
      tags[w].head := false;
    end;
  elsif w != WAYS then
    if kind = READ | kind = REREAD then
      tags[w].head := true;
    elsif kind = RELEASE then
      tags[w].head := false;
    end;
  elsif kind != RELEASE then
    b := free_buffer();
    allocate(b, line, kind != FETCH);
    if from_waiting then
      buffer_turn := true;
    end;
  end;
  if from_waiting then
    clear_waiting();
    fetch_held := false;
  else
    pop_fetch();
  end;
end;

procedure apply_snoop(line: line_t);
var b: 0..BUFFERS;
var w: 0..WAYS;
begin
  w := way_of(line);
  b := buffer_of(line);
  if w != WAYS & tags[w].valid then
    tags[w].valid := false;
    tags[w].pending := true;
  elsif b != BUFFERS then
    buffers[b].snooped := true;
    buffers[b].forward := false;
  end;
end;

procedure apply_refetch(w: way_t);
var b: 0..BUFFERS;
begin
  b := free_buffer();
  if b = BUFFERS | !tags[w].pending then
    return;
  end;
  buffers[b].state := REQUESTED;
  buffers[b].line := tags[w].line;
  buffers[b].has_way := true;
  buffers[b].way := w;
  buffers[b].head_request := tags[w].head;
  buffers[b].snooped := false;
  buffers[b].forward := tags[w].head;
  buffers[b].installed := false;
  tags[w].pending := false;
  tags[w].head := false;
  if waiting.full & waiting_long then
    assert long_wait_refetches = 0 "a request that waited long lost two fill buffers to refetches";
    long_wait_refetches := 1;
  end;
  buffer_turn := false;
end;

procedure apply_commit(b: buffer_t);
var w: way_t;
begin
  w := buffers[b].way;
  tags[w].line := buffers[b].line;
  tags[w].head := buffers[b].head_request;
  if buffers[b].snooped then
    tags[w].pending := true;
  else
    tags[w].valid := true;
  end;
  if buffers[b].forward then
    buffers[b].state := COMMITTED;
  else
    clear_buffer(b);
  end;
end;

function commit_ready(b: buffer_t): boolean;
begin
  return buffers[b].state = FILLED & buffers[b].has_way
    & (buffers[b].installed | (buffers[b].snooped & !buffers[b].forward))
    & !(port.operation = COMMIT & port.buffer = b);
end;

function refetch_candidate(): 0..WAYS;
begin
  for w: way_t do
    if tags[w].pending & !reserved(w) then
      return w;
    end;
  end;
  return WAYS;
end;

function waiting_ready(): boolean;
begin
  return waiting.full & !ring_request_busy & free_buffer() != BUFFERS
    & !((waiting.kind = READ | waiting.kind = REREAD)
        & (ring_read.registered | ring_read.active));
end;

function ring_request_ready(): boolean;
begin
  return waiting_ready()
    | (fetch_queue[0].full & !ring_request_busy & !fetch_held
       & !((fetch_queue[0].kind = READ | fetch_queue[0].kind = REREAD)
           & (ring_read.registered | ring_read.active)));
end;

-- a commit that frees its buffer lets a refetch load behind it
function refetch_wanted(): boolean;
begin
  return refetch_candidate() != WAYS
    & (free_buffer() != BUFFERS
       | (port.operation = COMMIT & !buffers[port.buffer].forward))
    & slot.operation != REFETCH & port.operation != REFETCH;
end;

-- a request that has waited long takes the next buffer, then refetches and waiting
-- requests alternate
function refetch_held_back(): boolean;
begin
  return waiting.full & waiting_long & !buffer_turn;
end;

function refetch_ready(): boolean;
begin
  return refetch_wanted() & !refetch_held_back();
end;

procedure push_fetch(kind: kind_t; line: line_t);
var done: boolean;
begin
  done := false;
  for i: fetch_index_t do
    if !done & !fetch_queue[i].full then
      fetch_queue[i].full := true;
      fetch_queue[i].kind := kind;
      fetch_queue[i].line := line;
      done := true;
    end;
  end;
  assert done "fetch request sent without a credit";
end;

procedure take_line(var register: line_register_t; line: line_t; held: boolean; data: boolean);
begin
  register.full := true;
  register.line := line;
  register.held := held;
  register.data := data;
end;

procedure deliver(line: line_t; data: boolean);
begin
  assert outstanding() > 0 "descriptor delivered that was never written";
  assert line = delivered % RING_LINES "descriptor out of ring order";
  assert data = lap_phase(delivered) "descriptor content differs from the producer write";
  delivered := (delivered + 1) % (2*RING_LINES);
end;

-- a line of another ring, in another set, may hold the last fill buffer from reset
ruleset other_ring: boolean do
startstate "reset"
begin
  for w: way_t do
    tags[w].valid := false;
    tags[w].head := false;
    tags[w].pending := false;
    undefine tags[w].line;
    undefine tags[w].data;
  end;
  for b: buffer_t do
    clear_buffer(b);
    reads[b].busy := false;
    undefine reads[b].data;
  end;
  if other_ring then
    buffers[BUFFERS-1].state := OTHER_RING;
  end;
  clear_operation(snoop_input);
  clear_operation(port);
  clear_operation(slot);
  fill_input.full := false;
  undefine fill_input.buffer;
  undefine fill_input.data;
  clear_line_register(line_out);
  ring_read.registered := false;
  ring_read.active := false;
  undefine ring_read.way;
  undefine ring_read.line;
  undefine ring_read.edges;
  install.active := false;
  undefine install.buffer;
  undefine install.edges;
  for i: fetch_index_t do
    clear_fetch(i);
  end;
  ring_request_busy := false;
  refetch_turn := false;
  clear_waiting();
  waiting_in_slot := false;
  fetch_held := false;
  buffer_turn := false;

  for l: line_t do
    memory[l] := false;
    snoop_waiting[l] := false;
  end;
  head := 0;
  expected_phase := true;
  want_read := false;
  reread := false;
  for l: line_t do
    want_release[l] := false;
    want_fetch[l] := false;
  end;
  push_fetch(READ, 0);
  push_fetch(FETCH, 1);
  written := 0;
  delivered := 0;
end;
end;

-- ring partition at the bank boundary

procedure extract(entry: line_register_t);
var old: line_t;
begin
  if entry.line != head then
    want_read := true;
  elsif entry.data = expected_phase then
    deliver(head, entry.data);
    old := head;
    head := (head + 1) % RING_LINES;
    if head = 0 then
      expected_phase := !expected_phase;
    end;
    want_release[old] := true;
    want_read := true;
    want_fetch[(head + 1) % RING_LINES] := true;
    reread := false;
  else
    reread := !entry.held;
  end;
end;

-- one request per edge, RELEASE before READ before FETCH. The re-read interval
-- is longer than a request's round trip, so a REREAD goes only to an idle bank.
procedure ring_send();
begin
  if fetch_queue[FETCH_DEPTH-1].full then
    return;
  end;
  for l: line_t do
    if want_release[l] then
      want_release[l] := false;
      push_fetch(RELEASE, l);
      return;
    end;
  end;
  if want_read then
    want_read := false;
    push_fetch(READ, head);
    return;
  end;
  for l: line_t do
    if want_fetch[l] then
      want_fetch[l] := false;
      push_fetch(FETCH, l);
      return;
    end;
  end;
  if reread & !fetch_queue[0].full & !ring_request_busy
     & !ring_read.registered & !ring_read.active & !line_out.full then
    push_fetch(REREAD, head);
  end;
end;

-- one rising edge of clk, with the inputs of that edge as parameters; the age of a
-- waiting request (63 cycles in the RTL) may run out at any edge
ruleset snoop_line: 0..RING_LINES do
ruleset data_buffer: 0..BUFFERS do
ruleset aged: boolean do
  rule "clock"
    (snoop_line = RING_LINES | snoop_waiting[snoop_line])
    & (data_buffer = BUFFERS | reads[data_buffer].busy)
    & (!aged | (waiting.full & !waiting_long))
  ==>
  var next_line_out: line_register_t;
  var b: 0..BUFFERS;
  var w: 0..WAYS;
  var line_wanted: boolean;
  var line_taken: boolean;
  var marked: 0..BUFFERS;
  begin
    -- the top takes a waiting line, and the register is free from the next edge
    line_taken := line_out.full;
    if line_taken then
      extract(line_out);
      clear_line_register(line_out);
    end;
    next_line_out := line_out;

    -- ring read completes
    if ring_read.active then
      ring_read.edges := ring_read.edges - 1;
      if ring_read.edges = 0 then
        w := ring_read.way;
        assert tags[w].line = ring_read.line "ring read of a way that changed its line";
        assert !next_line_out.full "ring read without the line output register";
        take_line(next_line_out, ring_read.line, true, tags[w].data);
        ring_read.active := false;
        undefine ring_read.way;
        undefine ring_read.line;
        undefine ring_read.edges;
      end;
    end;

    -- install completes
    if install.active then
      install.edges := install.edges - 1;
      if install.edges = 0 then
        b := install.buffer;
        tags[buffers[b].way].data := buffers[b].data;
        buffers[b].installed := true;
        install.active := false;
        undefine install.buffer;
        undefine install.edges;
      end;
    end;

    -- read requests: the link takes the memory content of this edge
    for c: buffer_t do
      if buffers[c].state = REQUESTED then
        buffers[c].state := OUTSTANDING;
        assert !reads[c].busy "read tag reused while outstanding";
        reads[c].busy := true;
        reads[c].data := memory[buffers[c].line];
      end;
    end;

    -- tag port: apply the operation looked up at the last edge
    marked := BUFFERS;
    if port.operation = SNOOP then
      w := way_of(port.line);
      if !(w != WAYS & tags[w].valid) then
        marked := buffer_of(port.line);
      end;
    end;
    switch port.operation
    case SNOOP:
      apply_snoop(port.line);
    case RING_REQUEST:
      apply_ring_request(port.kind, port.line, waiting_in_slot);
      waiting_in_slot := false;
      ring_request_busy := false;
    case REFETCH:
      apply_refetch(port.way);
    case COMMIT:
      apply_commit(port.buffer);
    else
    endswitch;
    clear_operation(port);

    -- tag port: snoop first, else the slot
    if snoop_input.operation = SNOOP then
      port := snoop_input;
    elsif slot.operation != NONE then
      port := slot;
      clear_operation(slot);
    end;
    clear_operation(snoop_input);

    -- slot: commit, then refetch and ring request in turn
    if slot.operation = NONE then
      b := BUFFERS;
      for c: buffer_t do
        if b = BUFFERS & commit_ready(c) then
          b := c;
        end;
      end;
      if b != BUFFERS then
        slot.operation := COMMIT;
        slot.buffer := b;
      elsif refetch_ready() & (refetch_turn | !ring_request_ready()) then
        refetch_turn := false;
        slot.operation := REFETCH;
        slot.way := refetch_candidate();
      elsif waiting_ready() then
        refetch_turn := true;
        slot.operation := RING_REQUEST;
        slot.kind := waiting.kind;
        slot.line := waiting.line;
        waiting_in_slot := true;
        ring_request_busy := true;
      elsif ring_request_ready() then
        refetch_turn := true;
        slot.operation := RING_REQUEST;
        slot.kind := fetch_queue[0].kind;
        slot.line := fetch_queue[0].line;
        waiting_in_slot := false;
        ring_request_busy := true;
      end;
    end;

    -- fill input to the line output register or the buffer
    line_wanted := false;
    if fill_input.full then
      b := fill_input.buffer;
      buffers[b].state := FILLED;
      buffers[b].data := fill_input.data;
      if !line_taken & !next_line_out.full & !ring_read.active & !buffers[b].snooped then
        take_line(next_line_out, buffers[b].line, buffers[b].has_way, fill_input.data);
        buffers[b].forward := false;
      else
        line_wanted := true;
      end;
      fill_input.full := false;
      undefine fill_input.buffer;
      undefine fill_input.data;
    else
      for c: buffer_t do
        if !line_taken & !next_line_out.full & !ring_read.active
           & (buffers[c].state = FILLED | buffers[c].state = COMMITTED)
           & buffers[c].forward then
          take_line(next_line_out, buffers[c].line, buffers[c].has_way, buffers[c].data);
          buffers[c].forward := false;
        end;
      end;
      for c: buffer_t do
        if (buffers[c].state = FILLED | buffers[c].state = COMMITTED) & buffers[c].forward then
          line_wanted := true;
        end;
      end;
    end;

    -- buffers done with both forward and commit; a snooped buffer without a way
    -- that a ring still asks for reads its line again, marked again by a snoop of
    -- this edge
    for c: buffer_t do
      if buffers[c].state = COMMITTED & !buffers[c].forward then
        clear_buffer(c);
      elsif buffers[c].state = FILLED & !buffers[c].has_way & buffers[c].snooped
            & buffers[c].head_request then
        buffers[c].state := REQUESTED;
        buffers[c].snooped := (marked = c);
        buffers[c].forward := (marked != c);
        undefine buffers[c].data;
      elsif buffers[c].state = FILLED & !buffers[c].has_way & !buffers[c].forward then
        clear_buffer(c);
      end;
    end;

    -- data port: ring read first, when the line output register is free
    if !ring_read.active & !install.active then
      if ring_read.registered & !line_taken & !next_line_out.full & !line_wanted then
        ring_read.registered := false;
        ring_read.active := true;
        ring_read.edges := RING_READ_EDGES;
      else
        b := BUFFERS;
        for c: buffer_t do
          if b = BUFFERS & buffers[c].state = FILLED & buffers[c].has_way
             & !buffers[c].snooped & !buffers[c].installed then
            b := c;
          end;
        end;
        if b != BUFFERS then
          install.active := true;
          install.buffer := b;
          install.edges := INSTALL_EDGES;
        end;
      end;
    end;
    line_out := next_line_out;
    ring_send();

    -- inputs of this edge
    if snoop_line != RING_LINES then
      snoop_waiting[snoop_line] := false;
      snoop_input.operation := SNOOP;
      snoop_input.line := snoop_line;
    end;
    if data_buffer != BUFFERS then
      assert buffers[data_buffer].state = OUTSTANDING "read data for a buffer that expects none";
      fill_input.full := true;
      fill_input.buffer := data_buffer;
      fill_input.data := reads[data_buffer].data;
      reads[data_buffer].busy := false;
      undefine reads[data_buffer].data;
    end;
    if aged & waiting.full then
      waiting_long := true;
    end;
  end;
end; end; end;

-- producer

-- one snoop at a time, because snoops only meet each other in the snoop pipeline
rule "producer write"
  outstanding() < RING_LINES & !exists l: line_t do snoop_in_flight(l) end
==>
var line: line_t;
begin
  line := written % RING_LINES;
  memory[line] := lap_phase(written);
  snoop_waiting[line] := true;
  written := (written + 1) % (2*RING_LINES);
end;

-- another ring

rule "other ring's buffer released"
  buffers[BUFFERS-1].state = OTHER_RING
==>
begin
  clear_buffer(BUFFERS-1);
end;

-- properties

invariant "ownership"
  forall w: way_t do
    tags[w].valid
      -> (tags[w].data = memory[tags[w].line] | snoop_in_flight(tags[w].line))
  end;

invariant "one place per line"
  forall a: buffer_t do
    visible(a)
      -> (way_of(buffers[a].line) = WAYS
          & forall c: buffer_t do
              (c != a & visible(c)) -> buffers[c].line != buffers[a].line
            end)
  end;

liveness "every written descriptor is delivered"
  outstanding() = 0;

cover "a request waits for a fill buffer"
  waiting.full;

cover "a queue request is held behind the waiting one"
  fetch_held;

cover "a refetch is held back for a request that waited long"
  refetch_wanted() & refetch_held_back();
