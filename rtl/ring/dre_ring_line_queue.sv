module dre_ring_line_queue (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         in_valid,
  input  logic [5:0]   in_ring,
  input  logic [41:0]  in_line,
  input  logic         in_held,
  input  logic [511:0] in_data,
  input  logic [63:0]  enable,
  output logic         full,
  output logic         tail_missing,
  output logic [5:0]   tail_missing_ring,

  input  logic [41:0]  read_address,
  input  logic [11:0]  read_index,
  input  logic [1:0]   read_slot,
  input  logic         read_phase,
  input  logic [41:0]  read_base,
  input  logic [11:0]  read_last,

  input  logic         updated,
  input  logic [5:0]   updated_ring,
  input  logic [41:0]  updated_address,
  input  logic [11:0]  updated_index,
  input  logic [1:0]   updated_slot,
  input  logic         updated_phase,

  input  logic         moved,
  input  logic         update,
  input  logic         front_advance,
  input  logic         pop,
  input  logic         discard,
  input  logic [5:0]   discard_ring,

  input  logic [5:0]   sequence_query_ring,
  input  logic [41:0]  sequence_query_line,
  output logic         sequence_query_copy,
  input  logic [5:0]   server_query_ring,
  input  logic [41:0]  server_query_line,
  output logic         server_query_copy,

  output logic         front_valid,
  output logic         front_stale,
  output logic [5:0]   front_ring,
  output logic [41:0]  front_line,
  output logic [41:0]  front_line_next,
  output logic         front_held,
  output logic [511:0] front_data,
  output logic [41:0]  front_address,
  output logic [11:0]  front_index,
  output logic [1:0]   front_slot,
  output logic         front_phase,
  output logic [41:0]  front_base,
  output logic [11:0]  front_last,
  output logic         front_is_head,
  output logic         other_head_copy
);

  localparam int ENTRIES = 4;

  logic               push;
  logic [1:0]         push_target;
  logic [1:0]         tail_pointer;
  logic               retract;
  logic               replace_found;
  logic [1:0]         replace_pointer;
  logic               replace;
  logic               crowded;
  logic               overwrite;
  logic [ENTRIES-1:0] reserved;
  logic [2:0]         count_kept;
  logic               mark_doomed;
  logic [5:0]         fresh_ring;
  logic [41:0]        fresh_line;
  logic [41:0]        fresh_head;
  logic               fresh_base;
  logic               fresh_other;
  logic               fresh_doomed;
  logic [1:0]         front_pointer;
  logic [1:0]         front_pointer_next;
  logic [1:0]         popped_staying;
  logic [1:0]         popped_moving;
  logic               grow;
  logic [2:0]         count_staying;
  logic [2:0]         count_moving;
  logic [2:0]         count_kept_grown;
  logic               same_staying;
  logic               same_moving;
  logic               same_staying_entering;
  logic               same_moving_entering;
  logic               target_is_front;
  logic               target_is_next;
  logic [1:0]         skipped_staying;
  logic [1:0]         skipped_moving;
  logic               popped_front_same_ring;
  logic [1:0]         back_pointer;
  logic [2:0]         count;
  logic [2:0]         count_next;
  logic               count_full;
  logic               fresh;
  logic [1:0]         fresh_entry;
  logic               front_fresh;
  logic               front_use_read;
  logic               front_use_update;
  logic [20:0]        in_low_next;
  logic [20:0]        in_high_next;
  logic               in_low_ones;

  logic [ENTRIES-1:0] valid;
  logic [ENTRIES-1:0] doomed;
  logic [ENTRIES-1:0] live;
  logic [ENTRIES-1:0] skip;
  logic [ENTRIES-1:0] skip_staying;
  logic [ENTRIES-1:0] skip_moving;
  logic [ENTRIES-1:0] droppable;
  logic [ENTRIES-1:0] duplicate;
  logic [ENTRIES-1:0] stale;
  logic [ENTRIES-1:0] head_known;
  logic [ENTRIES-1:0] entry_write;
  logic [ENTRIES-1:0] entry_fresh;
  logic [ENTRIES-1:0] update_hit;
  logic [ENTRIES-1:0] head_load;
  logic [ENTRIES-1:0] entry_clock;
  logic [ENTRIES-1:0] head_clock;
  logic [ENTRIES-1:0] base_clock;
  logic [ENTRIES-1:0] is_head;
  logic [ENTRIES-1:0] other;
  logic [ENTRIES-1:0] head_copy;
  logic [ENTRIES-1:0] passed;
  logic [ENTRIES-1:0] at_last;
  logic [ENTRIES-1:0] sequence_copy;
  logic [ENTRIES-1:0] server_copy;

  logic [511:0]       data [ENTRIES];
  logic [5:0]         ring [ENTRIES];
  logic [41:0]        line [ENTRIES];
  logic [41:0]        line_next [ENTRIES];
  logic [ENTRIES-1:0] held;
  logic [41:0]        address [ENTRIES];
  logic [11:0]        index [ENTRIES];
  logic [1:0]         slot [ENTRIES];
  logic [ENTRIES-1:0] phase;
  logic [41:0]        base [ENTRIES];
  logic [11:0]        last [ENTRIES];

  // a doomed line still at the tail gives its slot back, a line entering now takes it
  assign tail_pointer = back_pointer - 2'd1;
  assign retract = count != 3'd0 && doomed[tail_pointer] && tail_pointer != front_pointer;
  assign count_kept = count - 3'(retract);

  // In a full queue a doomed line behind the front gives its slot to the entering line,
  // which then stands ahead of older lines. That is safe because every line is checked
  // against its ring's head at extraction, whatever its place. The slot nearest the back
  // is taken, so that the entering line is checked before it reaches the front.
  always_comb begin
    replace_found = 1'b0;
    replace_pointer = '0;
    for (int step = 1; step < ENTRIES; step++) begin
      if (valid[front_pointer + 2'(step)] && doomed[front_pointer + 2'(step)]) begin
        replace_found = 1'b1;
        replace_pointer = front_pointer + 2'(step);
      end
    end
  end

  // Without a doomed line, the line that entered last may still be doomed in this cycle,
  // and then gives its slot at the tail. Only the push waits for that late decision.
  assign crowded = count_full && !retract;
  assign replace = crowded && replace_found;
  assign overwrite = crowded && !replace_found && fresh && fresh_entry == tail_pointer && mark_doomed;
  assign full = crowded && !replace_found && !overwrite;
  assign push = in_valid && !full;
  assign push_target = retract ? tail_pointer : replace ? replace_pointer : crowded ? tail_pointer : back_pointer;
  assign reserved = {ENTRIES{in_valid && crowded}} & (ENTRIES'(1) << push_target);

  // next line address, in two halves so that neither carry chain fills the cycle
  dre_ring_increment #(
    .WIDTH (21)
  ) u_low_step (
    .value  (in_line[20:0]),
    .result (in_low_next)
  );

  dre_ring_increment #(
    .WIDTH (21)
  ) u_high_step (
    .value  (in_line[41:21]),
    .result (in_high_next)
  );

  assign in_low_ones = &in_line[20:0];

  for (genvar k = 0; k < ENTRIES; k++) begin : g_entry
    logic [511:0] entry_data;
    logic [5:0]   entry_ring;
    logic [41:0]  entry_line;
    logic [20:0]  entry_low_next;
    logic [20:0]  entry_high_next;
    logic         entry_low_ones;
    logic         entry_held;
    logic [41:0]  head_address;
    logic [11:0]  head_index;
    logic [1:0]   head_slot;
    logic         head_phase;
    logic [41:0]  entry_base;
    logic [11:0]  entry_last;

    assign entry_fresh[k] = fresh && fresh_entry == 2'(k);

    // an update of the ring also reaches the line that enters at the same edge
    assign entry_write[k] = push && push_target == 2'(k);
    assign update_hit[k] = updated && (entry_write[k] ? in_ring == updated_ring : valid[k] && ring[k] == updated_ring);
    assign head_load[k] = update_hit[k] || (entry_fresh[k] && !head_known[k]);

    // line
    dre_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_write[k]),
      .scan_enable (scan_en),
      .gated_clk   (entry_clock[k])
    );

    always_ff @(posedge entry_clock[k]) begin
      entry_data <= in_data;
      entry_ring <= in_ring;
      entry_line <= in_line;
      entry_low_next <= in_low_next;
      entry_high_next <= in_high_next;
      entry_low_ones <= in_low_ones;
      entry_held <= in_held;
    end

    assign data[k] = entry_data;
    assign ring[k] = entry_ring;
    assign line[k] = entry_line;
    assign line_next[k] = {entry_low_ones ? entry_high_next : entry_line[41:21], entry_low_next};
    assign held[k] = entry_held;

    // ring head
    dre_clock_gate u_head_gate (
      .clk         (clk),
      .enable      (head_load[k]),
      .scan_enable (scan_en),
      .gated_clk   (head_clock[k])
    );

    always_ff @(posedge head_clock[k]) begin
      if (update_hit[k]) begin
        head_address <= updated_address;
        head_index <= updated_index;
        head_slot <= updated_slot;
        head_phase <= updated_phase;
      end else begin
        head_address <= read_address;
        head_index <= read_index;
        head_slot <= read_slot;
        head_phase <= read_phase;
      end
    end

    assign address[k] = head_address;
    assign index[k] = head_index;
    assign slot[k] = head_slot;
    assign phase[k] = head_phase;

    // base and last line index
    dre_clock_gate u_base_gate (
      .clk         (clk),
      .enable      (entry_fresh[k]),
      .scan_enable (scan_en),
      .gated_clk   (base_clock[k])
    );

    always_ff @(posedge base_clock[k]) begin
      entry_base <= read_base;
      entry_last <= read_last;
    end

    assign base[k] = entry_base;
    assign last[k] = entry_last;

    // queued copies
    assign is_head[k] = head_known[k] && line[k] == head_address;
    assign live[k] = valid[k] && !doomed[k] && !stale[k];
    assign other[k] = live[k] && front_pointer != 2'(k) && ring[k] == front_ring;
    assign head_copy[k] = other[k] && is_head[k];
    assign sequence_copy[k] = live[k] && ring[k] == sequence_query_ring && line[k] == sequence_query_line;
    assign server_copy[k] = live[k] && ring[k] == server_query_ring && line[k] == server_query_line;

    assign at_last[k] = is_head[k] && index[k] == last[k];

    // a copy of the line that the head has just left, whose entry still holds the old head
    assign passed[k] = moved && valid[k] && front_pointer != 2'(k) && ring[k] == updated_ring && is_head[k];

    // entry state
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid[k] <= 1'b0;
        doomed[k] <= 1'b0;
        stale[k] <= 1'b0;
        head_known[k] <= 1'b0;
      end else if (entry_write[k]) begin
        valid[k] <= 1'b1;
        doomed[k] <= 1'b0;
        stale[k] <= discard && in_ring == discard_ring;
        head_known[k] <= update_hit[k];
      end else begin
        if ((pop && (front_pointer == 2'(k) || skip[k])) || (retract && tail_pointer == 2'(k))) begin
          valid[k] <= 1'b0;
        end
        if ((mark_doomed && fresh_entry == 2'(k)) || passed[k]) begin
          doomed[k] <= 1'b1;
        end
        if (discard && ring[k] == discard_ring) begin
          stale[k] <= 1'b1;
        end
        if (head_load[k]) begin
          head_known[k] <= 1'b1;
        end
      end
    end
  end

  // A line that is not its ring's head can become the head only by the extraction of the
  // line before it, so without that line queued ahead of it, it is marked for dropping now.
  // Before the base line, only a queued last line that is already the head is seen, since
  // the wrap is not compared line by line.
  assign fresh_ring = ring[fresh_entry];
  assign fresh_line = line[fresh_entry];
  assign fresh_head = updated && updated_ring == fresh_ring ? updated_address : head_known[fresh_entry] ? address[fresh_entry] : read_address;
  assign fresh_base = fresh_line == read_base;

  always_comb begin
    fresh_other = 1'b0;
    for (int k = 0; k < ENTRIES; k++) begin
      if (fresh_entry != 2'(k) && live[k] && ring[k] == fresh_ring && (fresh_base ? at_last[k] : line_next[k] == fresh_line)) begin
        fresh_other = 1'b1;
      end
    end
  end

  assign fresh_doomed = !enable[fresh_ring] || stale[fresh_entry] || (fresh_line != fresh_head && !fresh_other);
  assign mark_doomed = fresh && valid[fresh_entry] && front_pointer != fresh_entry && fresh_doomed;

  // Doomed entries right behind the front leave with it, unless a line may enter there now.
  // When the front moves its ring's head, copies of the line it leaves go as well. Both
  // chains are ready before the late head move selects one.
  for (genvar k = 0; k < ENTRIES; k++) begin : g_drop
    assign droppable[k] = (doomed[k] || passed[k]) && !reserved[k];
    assign duplicate[k] = valid[k] && ring[k] == front_ring && is_head[k] && !reserved[k];
  end

  always_comb begin
    skip_staying = '0;
    skipped_staying = '0;
    skip_moving = '0;
    skipped_moving = '0;
    for (int step = 1; step < ENTRIES; step++) begin
      if (3'(step) < count_kept && droppable[front_pointer + 2'(step)] && skipped_staying == 2'(step - 1)) begin
        skip_staying[front_pointer + 2'(step)] = 1'b1;
        skipped_staying = 2'(step);
      end
      if (3'(step) < count_kept && (droppable[front_pointer + 2'(step)] || duplicate[front_pointer + 2'(step)]) && skipped_moving == 2'(step - 1)) begin
        skip_moving[front_pointer + 2'(step)] = 1'b1;
        skipped_moving = 2'(step);
      end
    end
  end

  assign skip = front_advance ? skip_moving : skip_staying;

  // pointers
  // Everything that follows a pop is prepared for both chains and for no pop, and the
  // late pop, head move and push only select among the results.
  assign grow = in_valid && !crowded;
  assign popped_staying = front_pointer + 2'd1 + skipped_staying;
  assign popped_moving = front_pointer + 2'd1 + skipped_moving;
  assign count_staying = count_kept + 3'(grow) - 3'd1 - 3'(skipped_staying);
  assign count_moving = count_kept + 3'(grow) - 3'd1 - 3'(skipped_moving);
  assign count_kept_grown = count_kept + 3'(grow);

  always_comb begin
    if (!pop) begin
      front_pointer_next = front_pointer;
      count_next = count_kept_grown;
    end else if (front_advance) begin
      front_pointer_next = popped_moving;
      count_next = count_moving;
    end else begin
      front_pointer_next = popped_staying;
      count_next = count_staying;
    end
  end

  // ring of the entry that becomes the front on a pop, which may be entering now
  assign same_staying = ring[popped_staying] == front_ring;
  assign same_moving = ring[popped_moving] == front_ring;
  assign same_staying_entering = push_target == popped_staying ? in_ring == front_ring : same_staying;
  assign same_moving_entering = push_target == popped_moving ? in_ring == front_ring : same_moving;

  always_comb begin
    if (front_advance) begin
      popped_front_same_ring = push ? same_moving_entering : same_moving;
    end else begin
      popped_front_same_ring = push ? same_staying_entering : same_staying;
    end
  end

  // the entering line is the next front
  assign target_is_front = push_target == front_pointer;
  assign target_is_next = !pop ? target_is_front : front_advance ? push_target == popped_moving : push_target == popped_staying;

  // the front selects come straight from flip-flops, ahead of the macro output they steer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      front_pointer <= '0;
      back_pointer <= '0;
      count <= '0;
      count_full <= 1'b0;
      fresh <= 1'b0;
      fresh_entry <= '0;
      front_fresh <= 1'b0;
      front_use_read <= 1'b0;
      front_use_update <= 1'b0;
      tail_missing <= 1'b0;
    end else begin
      front_pointer <= front_pointer_next;
      back_pointer <= crowded ? back_pointer : push_target + 2'(grow);
      count <= count_next;
      count_full <= count_next == 3'(ENTRIES);
      fresh <= push;
      fresh_entry <= push_target;
      front_fresh <= push && target_is_next;
      front_use_read <= push && target_is_next && !(updated && in_ring == updated_ring);
      tail_missing <= mark_doomed && enable[fresh_ring] && !stale[fresh_entry];
      front_use_update <= update && (!pop || popped_front_same_ring);
    end
  end

  always_ff @(posedge clk) begin
    tail_missing_ring <= fresh_ring;
  end

  // front entry
  assign front_valid = valid[front_pointer];
  assign front_stale = stale[front_pointer] || doomed[front_pointer];
  assign front_ring = ring[front_pointer];
  assign front_line = line[front_pointer];
  assign front_line_next = line_next[front_pointer];
  assign front_held = held[front_pointer];
  assign front_data = data[front_pointer];

  // a pending update of the front's ring is newer than both the entry and the macro output
  always_comb begin
    if (front_use_update) begin
      front_address = updated_address;
      front_index = updated_index;
      front_slot = updated_slot;
      front_phase = updated_phase;
    end else if (front_use_read) begin
      front_address = read_address;
      front_index = read_index;
      front_slot = read_slot;
      front_phase = read_phase;
    end else begin
      front_address = address[front_pointer];
      front_index = index[front_pointer];
      front_slot = slot[front_pointer];
      front_phase = phase[front_pointer];
    end
  end

  assign front_base = front_fresh ? read_base : base[front_pointer];
  assign front_last = front_fresh ? read_last : last[front_pointer];
  assign front_is_head = front_line == front_address;

  assign other_head_copy = |head_copy;

  // a copy in an entry or in the input register, asked for just before a READ leaves
  assign sequence_query_copy = |sequence_copy || (in_valid && in_ring == sequence_query_ring && in_line == sequence_query_line);
  assign server_query_copy = |server_copy || (in_valid && in_ring == server_query_ring && in_line == server_query_line);

endmodule
