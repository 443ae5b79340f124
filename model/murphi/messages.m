const
  LINES: 2;
  SLOTS: 2;
  RING_SLOTS: 4;
  BUFFERS: 1;
  WINDOW: 1;

type
  line_t: 0..LINES-1;
  slot_t: 0..SLOTS-1;
  buffer_t: 0..BUFFERS-1;
  generation_t: 0..1;
  epoch_t: 0..1;
  count_t: 0..2*RING_SLOTS-1;

  -- a line copy keeps the phase bit of each slot and the software epoch that
  -- wrote it, which is all the content that the checks need
  line_data_t: record
    phase: array [slot_t] of boolean;
    epoch: epoch_t;
  end;

  buffer_state_t: enum { FREE, ISSUED, FILLED };
  software_t: enum { RUNNING, STOPPED, READY };

  cache_line_t: record
    valid: boolean;
    head: boolean;
    pending: boolean;
    data: line_data_t;
  end;

  fill_buffer_t: record
    state: buffer_state_t;
    line: line_t;
    refetch: boolean;
    head: boolean;
    snooped: boolean;
    data: line_data_t;
  end;

  line_entry_t: record
    full: boolean;
    line: line_t;
    held: boolean;
    data: line_data_t;
  end;

  head_t: record
    line: line_t;
    slot: slot_t;
    phase: boolean;
  end;

  ring_t: record
    enabled: boolean;
    head: head_t;
    want_read: boolean;
    reread: boolean;
    want_fetch: array [line_t] of boolean;
  end;

var
  memory: array [line_t] of line_data_t;
  snoop: array [line_t] of boolean;
  outstanding_read: array [generation_t] of array [buffer_t] of boolean;
  generation: generation_t;
  in_reset: boolean;
  resets_left: 0..1;

  cache: array [line_t] of cache_line_t;
  buffers: array [buffer_t] of fill_buffer_t;
  line_queue: line_entry_t;
  ring: ring_t;

  software: software_t;
  epoch: epoch_t;
  written: count_t;
  delivered: count_t;

function outstanding(): count_t;
begin
  return (written + 2*RING_SLOTS - delivered) % (2*RING_SLOTS);
end;

function lap_phase(count: count_t): boolean;
begin
  return count < RING_SLOTS;
end;

function line_busy(line: line_t): boolean;
begin
  if cache[line].pending then
    return true;
  end;
  for b: buffer_t do
    if buffers[b].state != FREE & buffers[b].line = line then
      return true;
    end;
  end;
  return false;
end;

function free_buffer_exists(): boolean;
begin
  return exists b: buffer_t do buffers[b].state = FREE end;
end;

procedure clear_line_entry(var entry: line_entry_t);
begin
  entry.full := false;
  undefine entry.line;
  undefine entry.held;
  undefine entry.data;
end;

procedure clear_buffer(var buffer: fill_buffer_t);
begin
  buffer.state := FREE;
  undefine buffer.line;
  undefine buffer.refetch;
  undefine buffer.head;
  undefine buffer.snooped;
  undefine buffer.data;
end;

procedure clear_engine();
begin
  for l: line_t do
    cache[l].valid := false;
    cache[l].head := false;
    cache[l].pending := false;
    undefine cache[l].data;
  end;
  for b: buffer_t do
    clear_buffer(buffers[b]);
  end;
  clear_line_entry(line_queue);
  ring.enabled := false;
  undefine ring.head;
  ring.want_read := false;
  ring.reread := false;
  for l: line_t do
    ring.want_fetch[l] := false;
  end;
end;

-- the request reaches the link in this step, and the snapshot taken here is
-- the oldest content that the host may return
procedure allocate(line: line_t; refetch: boolean; head: boolean);
var found: boolean;
begin
  found := false;
  for b: buffer_t do
    if !found & buffers[b].state = FREE then
      assert !outstanding_read[generation][b] "read tag reused while outstanding";
      outstanding_read[generation][b] := true;
      buffers[b].state := ISSUED;
      buffers[b].line := line;
      buffers[b].refetch := refetch;
      buffers[b].head := head;
      buffers[b].snooped := false;
      buffers[b].data := memory[line];
      found := true;
    end;
  end;
  assert found "no free fill buffer";
end;

-- a line that finds the line queue full is dropped, and the ring reads its head again
procedure forward(line: line_t; held: boolean; data: line_data_t);
begin
  if !line_queue.full then
    line_queue.full := true;
    line_queue.line := line;
    line_queue.held := held;
    line_queue.data := data;
  elsif ring.enabled then
    ring.want_read := true;
  end;
end;

procedure deliver(line: line_t; slot: slot_t; data: line_data_t);
begin
  assert outstanding() > 0 "descriptor delivered that was never written";
  assert line * SLOTS + slot = delivered % RING_SLOTS "descriptor out of ring order";
  assert data.phase[slot] = lap_phase(delivered) & data.epoch = epoch
    "descriptor content differs from the producer write";
  delivered := (delivered + 1) % (2*RING_SLOTS);
end;

procedure advance_head();
var old: line_t;
begin
  if ring.head.slot = SLOTS-1 then
    old := ring.head.line;
    ring.head.slot := 0;
    ring.head.line := (old + 1) % LINES;
    if ring.head.line = 0 then
      ring.head.phase := !ring.head.phase;
    end;
    cache[old].head := false;
    ring.want_read := true;
    ring.want_fetch[(ring.head.line + WINDOW) % LINES] := true;
    ring.reread := false;
  else
    ring.head.slot := ring.head.slot + 1;
  end;
end;

ruleset budget: 0..1 do
  startstate "power on"
  begin
    for l: line_t do
      for s: slot_t do
        memory[l].phase[s] := false;
      end;
      memory[l].epoch := 0;
      snoop[l] := false;
    end;
    for g: generation_t do
      for b: buffer_t do
        outstanding_read[g][b] := false;
      end;
    end;
    generation := 0;
    in_reset := false;
    resets_left := budget;
    clear_engine();
    software := READY;
    epoch := 0;
    written := 0;
    delivered := 0;
  end;
end;

-- host software

rule "ring enable"
  software = READY & !in_reset
==>
begin
  ring.enabled := true;
  ring.head.line := 0;
  ring.head.slot := 0;
  ring.head.phase := true;
  ring.want_read := true;
  ring.want_fetch[WINDOW % LINES] := true;
  software := RUNNING;
end;

rule "producer write"
  software = RUNNING & outstanding() < RING_SLOTS
==>
var line: line_t;
begin
  line := (written % RING_SLOTS) / SLOTS;
  memory[line].phase[written % SLOTS] := lap_phase(written);
  snoop[line] := true;
  written := (written + 1) % (2*RING_SLOTS);
end;

rule "rst_n asserted"
  resets_left > 0 & software = RUNNING
==>
begin
  resets_left := resets_left - 1;
  in_reset := true;
  generation := (generation + 1) % 2;
  clear_engine();
  software := STOPPED;
end;

rule "rst_n released"
  in_reset
==>
begin
  in_reset := false;
end;

-- software clears the ring memory before it enables the ring again
rule "ring memory cleared"
  software = STOPPED
==>
begin
  epoch := 1;
  for l: line_t do
    for s: slot_t do
      memory[l].phase[s] := false;
    end;
    memory[l].epoch := epoch;
    snoop[l] := true;
  end;
  written := 0;
  delivered := 0;
  software := READY;
end;

-- link

ruleset l: line_t do
  rule "snoop accepted"
    snoop[l] & !in_reset
  ==>
  begin
    snoop[l] := false;
    if cache[l].valid then
      cache[l].valid := false;
      cache[l].pending := true;
      undefine cache[l].data;
    end;
    for b: buffer_t do
      if buffers[b].state != FREE & buffers[b].line = l then
        buffers[b].snooped := true;
      end;
    end;
  end;
end;

ruleset g: generation_t do
  ruleset b: buffer_t do
    ruleset fresh: boolean do
      rule "read data transferred"
        outstanding_read[g][b] & !in_reset
        & (fresh | g = generation)
      ==>
      begin
        outstanding_read[g][b] := false;
        if g = generation then
          assert buffers[b].state = ISSUED "read data for a fill buffer that expects none";
          if fresh then
            buffers[b].data := memory[buffers[b].line];
          end;
          buffers[b].state := FILLED;
        end;
      end;
    end;
  end;
end;

-- bank

ruleset b: buffer_t do
  ruleset victim: boolean do
    rule "fill completes"
      buffers[b].state = FILLED & !in_reset
      & (victim | !buffers[b].refetch)
    ==>
    var line: line_t;
    begin
      line := buffers[b].line;
      assert !cache[line].valid & !cache[line].pending "second copy of a line";
      if victim & buffers[b].head then
        cache[line].head := true;
      end;
      if buffers[b].snooped then
        if victim then
          cache[line].pending := true;
        end;
        forward(line, false, buffers[b].data);
      elsif victim then
        cache[line].valid := true;
        cache[line].data := buffers[b].data;
        forward(line, true, buffers[b].data);
      else
        forward(line, false, buffers[b].data);
      end;
      clear_buffer(buffers[b]);
    end;
  end;
end;

ruleset l: line_t do
  rule "refetch issued"
    cache[l].pending & free_buffer_exists() & !in_reset
  ==>
  begin
    cache[l].pending := false;
    allocate(l, true, false);
  end;

  -- another ring takes the way
  rule "eviction"
    cache[l].valid & !cache[l].head & !in_reset
  ==>
  begin
    cache[l].valid := false;
    undefine cache[l].data;
  end;
end;

-- fetch requests

function older_request(line: line_t): boolean;
begin
  return ring.want_fetch[line];
end;

function read_can_proceed(line: line_t): boolean;
begin
  return cache[line].valid | line_busy(line) | free_buffer_exists();
end;

-- a READ that finds its line in a fill buffer or pending marks it as a head line
procedure serve_read(line: line_t);
begin
  if cache[line].valid then
    cache[line].head := true;
    forward(line, true, cache[line].data);
  elsif cache[line].pending then
    cache[line].head := true;
  elsif line_busy(line) then
    for b: buffer_t do
      if buffers[b].state != FREE & buffers[b].line = line then
        buffers[b].head := true;
      end;
    end;
  else
    allocate(line, false, true);
  end;
end;

-- requests for one line are served in the order sent, others in any order
rule "READ served"
  ring.want_read & !older_request(ring.head.line) & !in_reset
  & read_can_proceed(ring.head.line)
==>
begin
  ring.want_read := false;
  serve_read(ring.head.line);
end;

rule "REREAD served"
  ring.reread & !ring.want_read & !older_request(ring.head.line) & !in_reset
  & read_can_proceed(ring.head.line)
==>
begin
  serve_read(ring.head.line);
end;

ruleset l: line_t do
  rule "FETCH served"
    ring.want_fetch[l] & !in_reset
    & (cache[l].valid | line_busy(l) | free_buffer_exists())
  ==>
  begin
    ring.want_fetch[l] := false;
    if !cache[l].valid & !line_busy(l) then
      allocate(l, false, false);
    end;
  end;
end;

-- ring partition

rule "line extracted"
  line_queue.full & !in_reset
==>
var entry: line_entry_t;
begin
  entry := line_queue;
  clear_line_entry(line_queue);

  if ring.enabled then
    if entry.line != ring.head.line then
      ring.want_read := true;
    else
      while ring.head.line = entry.line
            & entry.data.phase[ring.head.slot] = ring.head.phase do
        deliver(entry.line, ring.head.slot, entry.data);
        advance_head();
      end;
      if ring.head.line = entry.line then
        ring.reread := !entry.held;
      end;
    end;
  end;
end;

-- properties

invariant "ownership"
  forall l: line_t do
    cache[l].valid -> (cache[l].data = memory[l] | snoop[l])
  end;

liveness "every written descriptor is delivered"
  outstanding() = 0;
