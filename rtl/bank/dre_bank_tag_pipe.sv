module dre_bank_tag_pipe #(
  parameter int FILL_BUFFERS = 6
) (
  input  logic                           clk,
  input  logic                           reset,

  input  logic                           snoop_valid,
  input  logic [41:0]                    snoop_line,
  input  logic [7:0]                     snoop_id,

  input  logic                           fetch_valid,
  input  logic [1:0]                     fetch_kind,
  input  logic [5:0]                     fetch_ring,
  input  logic [41:0]                    fetch_line,
  output logic                           fetch_pop,

  input  logic                           refetch_valid,
  input  logic [4:0]                     refetch_set,
  input  logic [1:0]                     refetch_way,
  output logic                           refetch_issued,
  output logic [1:0]                     refetch_issued_way,
  input  logic [1:0]                     bank,

  output logic [41:0]                    lookup_line,
  output logic [4:0]                     lookup_set,
  input  logic [FILL_BUFFERS-1:0]        buffer_match,
  input  logic [3:0]                     buffer_reserved,
  input  logic                           buffer_free_found,
  input  logic                           buffer_commit_found,
  input  logic [2:0]                     buffer_commit_candidate,
  input  logic [FILL_BUFFERS-1:0][34:0]  buffer_tag,
  input  logic [FILL_BUFFERS-1:0][5:0]   buffer_ring,
  input  logic [FILL_BUFFERS-1:0][2:0]   buffer_parity,
  input  logic [FILL_BUFFERS-1:0][4:0]   buffer_set,
  input  logic [FILL_BUFFERS-1:0][1:0]   buffer_way,
  input  logic [FILL_BUFFERS-1:0]        buffer_head,
  input  logic [FILL_BUFFERS-1:0]        buffer_snooped,
  input  logic [FILL_BUFFERS-1:0]        buffer_forward,
  output logic [FILL_BUFFERS-1:0]        buffer_mark_snooped,
  output logic [FILL_BUFFERS-1:0]        buffer_head_on,
  output logic [FILL_BUFFERS-1:0]        buffer_head_off,
  output logic [FILL_BUFFERS-1:0]        buffer_forward_on,
  output logic                           allocate,
  output logic [41:0]                    allocate_line,
  output logic [5:0]                     allocate_ring,
  output logic [2:0]                     allocate_parity,
  output logic [1:0]                     allocate_reason,
  output logic                           allocate_head,
  output logic                           allocate_has_way,
  output logic [1:0]                     allocate_way,
  output logic                           commit,
  output logic [2:0]                     commit_buffer,

  input  logic [3:0]                     way_valid,
  input  logic [3:0]                     way_head,
  input  logic [3:0]                     way_pending,
  output logic [3:0]                     valid_on,
  output logic [3:0]                     valid_off,
  output logic [3:0]                     pending_on,
  output logic [3:0]                     pending_off,
  output logic [3:0]                     head_on,
  output logic [3:0]                     head_off,

  input  logic                           read_busy,
  input  logic                           read_ending,
  input  logic [4:0]                     read_set,
  input  logic [1:0]                     read_way,
  output logic                           read_load,
  output logic [1:0]                     read_load_way,
  output logic [5:0]                     read_load_ring,

  output logic                           rsp_valid,
  output logic [7:0]                     rsp_id,
  output logic                           rsp_hit,
  output logic                           rsp_pending
);

  localparam logic [1:0] OP_SNOOP = 2'd0;
  localparam logic [1:0] OP_RING = 2'd1;
  localparam logic [1:0] OP_REFETCH = 2'd2;
  localparam logic [1:0] OP_COMMIT = 2'd3;

  localparam logic [1:0] KIND_READ = 2'd0;
  localparam logic [1:0] KIND_FETCH = 2'd1;
  localparam logic [1:0] KIND_RELEASE = 2'd2;
  localparam logic [1:0] KIND_REREAD = 2'd3;

  localparam logic [1:0] REASON_REFETCH = 2'd0;
  localparam logic [1:0] REASON_READ = 2'd1;
  localparam logic [1:0] REASON_FETCH = 2'd2;
  localparam logic [1:0] REASON_REREAD = 2'd3;

  localparam logic [1:0] STATE_SHARED = 2'b01;

  function automatic logic [4:0] set_of(input logic [11:2] line_low);
    set_of = line_low[6:2] ^ line_low[11:7];
  endfunction

  function automatic logic [2:0] parity_of(input logic [34:0] tag);
    parity_of = {^tag[34:24], ^tag[23:12], ^tag[11:0]};
  endfunction

  logic                      slot_valid;
  logic [1:0]                slot_op;
  logic [4:0]                slot_set;
  logic [1:0]                slot_way;
  logic [3:0]                slot_ways;
  logic                      slot_write;
  logic [45:0]               slot_entry;
  logic [41:0]               slot_line;
  logic [2:0]                slot_parity;
  logic [5:0]                slot_ring;
  logic [1:0]                slot_kind;
  logic [2:0]                slot_buffer;
  logic                      slot_waiting;

  logic                      lookup_valid;
  logic [1:0]                lookup_op;
  logic [1:0]                lookup_way;
  logic [2:0]                lookup_parity;
  logic [5:0]                lookup_ring;
  logic [1:0]                lookup_kind;
  logic [7:0]                lookup_id;
  logic [2:0]                lookup_buffer;
  logic                      lookup_waiting;

  logic                      waiting_valid;
  logic [1:0]                waiting_kind;
  logic [5:0]                waiting_ring;
  logic [41:0]               waiting_line;
  logic [2:0]                waiting_parity;
  logic                      fetch_held;
  logic                      refetch_turn;
  logic [5:0]                waiting_age;
  logic                      waiting_long;

  logic                      response_valid;
  logic [7:0]                response_id;
  logic                      response_hit;
  logic                      response_pending;

  logic                      snoop_acting;
  logic                      slot_fire;
  logic                      slot_open;
  logic                      ring_busy;
  logic                      read_held;
  logic                      refetch_busy;
  logic                      commit_busy;
  logic                      refetch_cooldown;
  logic                      slot_forward;
  logic                      commit_frees;
  logic                      prefer_refetch;
  logic                      refetch_passed;
  logic                      read_ahead;
  logic                      commit_ready;
  logic                      refetch_ready;
  logic                      ring_ready;
  logic                      load_commit;
  logic                      load_refetch;
  logic                      load_ring;
  logic                      waiting_ready;
  logic                      load_waiting;
  logic                      refetch_allowed;
  logic                      park;
  logic                      unpark;
  logic                      fetch_hold;
  logic                      applied;
  logic [34:0]               commit_tag;
  logic [FILL_BUFFERS-1:0]   lookup_select;
  logic                      lookup_snooped;
  logic                      lookup_forward;
  logic                      lookup_head;

  logic [4:0]                tag_address;
  logic [3:0]                tag_enable;
  logic [3:0]                tag_write;
  logic [3:0][45:0]          tag_read;

  logic [3:0]                tag_match;
  logic [3:0]                parity_fail;
  logic [3:0]                corrupt;
  logic [3:0]                hit_valid;
  logic [3:0]                hit_pending;
  logic [1:0]                hit_way;
  logic [3:0]                ring_match;
  logic [3:0]                hit_other_ring;
  logic [1:0]                other_ring_way;
  logic                      rehome;
  logic                      found_nowhere;
  logic                      needs_buffer;
  logic                      waiting_line_hit;
  logic [3:0]                lookup_way_mask;
  logic                      buffer_hit;
  logic                      is_read;
  logic [45:0]               entry;
  logic                      entry_intact;
  logic [3:0]                read_excluded;
  logic                      victim_take;
  logic                      victim_found;
  logic [1:0]                victim_way;
  logic                      victim_evict;

  // a snoop always takes the tag port, and a slot operation waits for a cycle without one
  assign slot_fire = slot_valid && !snoop_valid;
  assign tag_address = snoop_valid ? set_of(snoop_line[11:2]) : slot_set;
  assign tag_enable = {4{snoop_valid}} | ({4{slot_valid}} & slot_ways);
  assign tag_write = {4{slot_fire && slot_write}} & slot_ways;

  for (genvar way = 0; way < 4; way++) begin : g_way
    dre_sram_tag u_tag (
      .clk          (clk),
      .chip_enable  (tag_enable[way]),
      .write_enable (tag_write[way]),
      .address      (tag_address),
      .write_data   (slot_entry),
      .read_data    (tag_read[way])
    );
  end

  // slot loading
  assign ring_busy = (slot_valid && (slot_op == OP_RING)) || (lookup_valid && (lookup_op == OP_RING));
  assign refetch_busy = (slot_valid && (slot_op == OP_REFETCH)) || (lookup_valid && (lookup_op == OP_REFETCH)) || refetch_cooldown;
  assign commit_busy = (slot_valid && (slot_op == OP_COMMIT)) || (lookup_valid && (lookup_op == OP_COMMIT));

  assign commit_ready = buffer_commit_found && !commit_busy;
  // A commit of a buffer with no line left to forward frees that buffer at the edge it
  // is applied. A refetch is loaded behind it, so that its allocation finds the buffer
  // free one edge after the release. If the buffer is taken first, the refetch retries.
  assign commit_frees = (slot_valid && (slot_op == OP_COMMIT) && !slot_forward) || (lookup_valid && (lookup_op == OP_COMMIT) && !lookup_forward);
  assign refetch_ready = refetch_valid && (buffer_free_found || commit_frees) && !refetch_busy;
  // A request that has waited 63 cycles for a buffer gets the next one before any
  // refetch, and from then on refetches and waiting requests take buffers in turn.
  // Refetches are not held back sooner, because pending lines would pile up while
  // ring fetches wait in a filling bank.
  assign waiting_long = waiting_valid && (&waiting_age);
  assign refetch_allowed = refetch_ready && !(waiting_long && !refetch_turn);
  // A READ is loaded while a ring read is in its last two edges, because the ring read has
  // retired by the time the READ is looked up.
  assign read_held = read_busy && !read_ending;
  assign waiting_ready = waiting_valid && !ring_busy && buffer_free_found && !((waiting_kind == KIND_READ || waiting_kind == KIND_REREAD) && read_held);

  // requests that need no buffer pass the one that waits for a buffer
  assign ring_ready = waiting_ready || (fetch_valid && !ring_busy && !fetch_held && !((fetch_kind == KIND_READ || fetch_kind == KIND_REREAD) && read_held));

  // A READ at the head of the queue may go ahead of a ready refetch, because its ring is
  // stalled until the line comes. Only one ring request passes a ready refetch before the
  // next refetch is loaded, so a refetch still waits for at most one ring request.
  assign read_ahead = fetch_valid && !waiting_ready && (fetch_kind == KIND_READ || fetch_kind == KIND_REREAD) && ring_ready && !refetch_passed;

  assign slot_open = !slot_valid || slot_fire;
  assign load_commit = slot_open && commit_ready;
  assign load_refetch = slot_open && !commit_ready && refetch_allowed && (prefer_refetch || !ring_ready) && !read_ahead;
  assign load_waiting = slot_open && !commit_ready && !load_refetch && waiting_ready;
  assign load_ring = slot_open && !commit_ready && !load_refetch && ring_ready;

  assign commit_tag = buffer_tag[buffer_commit_candidate];

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_valid <= 1'b0;
      prefer_refetch <= 1'b0;
      refetch_passed <= 1'b0;
      waiting_valid <= 1'b0;
      fetch_held <= 1'b0;
      refetch_turn <= 1'b0;
      waiting_age <= 6'd0;
    end else begin
      if (load_commit || load_refetch || load_ring) begin
        slot_valid <= 1'b1;
      end else if (slot_fire) begin
        slot_valid <= 1'b0;
      end

      if (load_refetch) begin
        prefer_refetch <= 1'b0;
      end else if (load_ring) begin
        prefer_refetch <= 1'b1;
      end

      if (load_refetch) begin
        refetch_passed <= 1'b0;
      end else if (load_ring && refetch_allowed) begin
        refetch_passed <= 1'b1;
      end

      if (park) begin
        waiting_valid <= 1'b1;
      end else if (unpark) begin
        waiting_valid <= 1'b0;
      end

      if (!waiting_valid) begin
        waiting_age <= 6'd0;
      end else if (!(&waiting_age)) begin
        waiting_age <= waiting_age + 6'd1;
      end

      // the queue head waits only while the request beside it waits
      if (fetch_hold) begin
        fetch_held <= 1'b1;
      end else if (unpark) begin
        fetch_held <= 1'b0;
      end

      if (allocate && (lookup_op == OP_REFETCH)) begin
        refetch_turn <= 1'b0;
      end else if (allocate && lookup_waiting) begin
        refetch_turn <= 1'b1;
      end
    end
  end

  // an empty waiting register follows the lookup stage, so only waiting_valid waits for the park decision
  always_ff @(posedge clk) begin
    if (!waiting_valid) begin
      waiting_kind <= lookup_kind;
      waiting_ring <= lookup_ring;
      waiting_line <= lookup_line;
      waiting_parity <= lookup_parity;
    end
  end

  always_ff @(posedge clk) begin
    if (load_commit) begin
      slot_op <= OP_COMMIT;
      slot_set <= buffer_set[buffer_commit_candidate];
      slot_way <= buffer_way[buffer_commit_candidate];
      slot_ways <= 4'b0001 << buffer_way[buffer_commit_candidate];
      slot_write <= 1'b1;
      slot_entry <= {buffer_parity[buffer_commit_candidate], buffer_ring[buffer_commit_candidate], STATE_SHARED, commit_tag};
      slot_buffer <= buffer_commit_candidate;
    end else if (load_refetch) begin
      slot_op <= OP_REFETCH;
      slot_set <= refetch_set;
      slot_way <= refetch_way;
      slot_ways <= 4'b0001 << refetch_way;
      slot_write <= 1'b0;
    end else if (load_waiting) begin
      slot_op <= OP_RING;
      slot_set <= set_of(waiting_line[11:2]);
      slot_ways <= 4'b1111;
      slot_write <= 1'b0;
      slot_line <= waiting_line;
      slot_parity <= waiting_parity;
      slot_ring <= waiting_ring;
      slot_kind <= waiting_kind;
      slot_waiting <= 1'b1;
    end else if (load_ring) begin
      slot_op <= OP_RING;
      slot_set <= set_of(fetch_line[11:2]);
      slot_ways <= 4'b1111;
      slot_write <= 1'b0;
      slot_line <= fetch_line;
      slot_parity <= parity_of(fetch_line[41:7]);
      slot_ring <= fetch_ring;
      slot_kind <= fetch_kind;
      slot_waiting <= 1'b0;
    end
  end

  // lookup stage, one edge after the macro address
  always_ff @(posedge clk) begin
    if (reset) begin
      lookup_valid <= 1'b0;
      refetch_cooldown <= 1'b0;
    end else begin
      lookup_valid <= snoop_valid || slot_fire;
      refetch_cooldown <= lookup_valid && (lookup_op == OP_REFETCH);
    end
  end

  always_ff @(posedge clk) begin
    if (snoop_valid) begin
      lookup_op <= OP_SNOOP;
      lookup_set <= set_of(snoop_line[11:2]);
      lookup_line <= snoop_line;
      lookup_parity <= parity_of(snoop_line[41:7]);
      lookup_id <= snoop_id;
    end else if (slot_fire) begin
      lookup_op <= slot_op;
      lookup_set <= slot_set;
      lookup_way <= slot_way;
      lookup_line <= slot_line;
      lookup_parity <= slot_parity;
      lookup_ring <= slot_ring;
      lookup_kind <= slot_kind;
      lookup_buffer <= slot_buffer;
      lookup_waiting <= slot_waiting;
    end
  end

  // four-way compare within the macro read cycle, where an entry that fails parity never matches and its line is dropped
  for (genvar way = 0; way < 4; way++) begin : g_compare
    assign tag_match[way] = (tag_read[way][34:0] == lookup_line[41:7]) && (tag_read[way][36:35] == STATE_SHARED) && (tag_read[way][45:43] == lookup_parity);
    assign parity_fail[way] = (tag_read[way][45:43] != parity_of(tag_read[way][34:0]));
    assign ring_match[way] = (tag_read[way][42:37] == lookup_ring);
  end

  assign corrupt = parity_fail & way_valid;
  assign hit_valid = tag_match & way_valid;
  assign hit_pending = tag_match & way_pending;
  assign buffer_hit = |buffer_match;
  assign is_read = (lookup_kind == KIND_READ) || (lookup_kind == KIND_REREAD);
  assign lookup_way_mask = 4'b0001 << lookup_way;
  assign refetch_issued_way = lookup_way;
  assign read_load_ring = lookup_ring;
  assign lookup_select = FILL_BUFFERS'(1) << lookup_buffer;
  assign lookup_snooped = |(buffer_snooped & lookup_select);
  assign lookup_forward = |(buffer_forward & lookup_select);
  assign slot_forward = |(buffer_forward & (FILL_BUFFERS'(1) << slot_buffer));
  assign lookup_head = |(buffer_head & lookup_select);

  always_comb begin
    hit_way = 2'd0;
    for (int way = 3; way >= 0; way--) begin
      if (hit_valid[way]) begin
        hit_way = 2'(way);
      end
    end
  end

  // A READ or REREAD of a line held or pending for another ring reads the line again
  // into its own way, so that every later copy of it carries the ring that asked for it.
  assign hit_other_ring = (hit_valid | hit_pending) & ~ring_match;

  always_comb begin
    other_ring_way = 2'd0;
    for (int way = 3; way >= 0; way--) begin
      if (hit_other_ring[way]) begin
        other_ring_way = 2'(way);
      end
    end
  end

  assign rehome = is_read && !buffer_hit && (|hit_other_ring);
  assign found_nowhere = !buffer_hit && !(|hit_valid) && !(|hit_pending);
  assign needs_buffer = rehome || (found_nowhere && (lookup_kind != KIND_RELEASE));
  assign waiting_line_hit = waiting_valid && (lookup_line == waiting_line);

  // refetch rebuilds the line from its tag entry
  assign entry = tag_read[lookup_way];
  assign entry_intact = (entry[36:35] == STATE_SHARED) && (entry[45:43] == parity_of(entry[34:0]));

  // victim choice for a ring allocation
  assign read_excluded = (read_busy && (read_set == lookup_set)) ? (4'b0001 << read_way) : 4'b0000;

  dre_bank_victim u_victim (
    .clk         (clk),
    .reset       (reset),
    .way_valid   (way_valid),
    .way_head    (way_head),
    .way_pending (way_pending),
    .way_blocked (buffer_reserved | read_excluded),
    .take        (victim_take),
    .found       (victim_found),
    .way         (victim_way),
    .evict       (victim_evict)
  );

  // actions, applied one edge after the macro read
  always_comb begin
    valid_on = 4'b0000;
    valid_off = 4'b0000;
    pending_on = 4'b0000;
    pending_off = 4'b0000;
    head_on = 4'b0000;
    head_off = 4'b0000;
    buffer_mark_snooped = '0;
    buffer_head_on = '0;
    buffer_head_off = '0;
    buffer_forward_on = '0;
    allocate = 1'b0;
    allocate_line = lookup_line;
    allocate_ring = lookup_ring;
    allocate_parity = lookup_parity;
    allocate_reason = REASON_READ;
    allocate_head = is_read;
    allocate_has_way = victim_found;
    allocate_way = victim_way;
    victim_take = 1'b0;
    commit = 1'b0;
    commit_buffer = lookup_buffer;
    read_load = 1'b0;
    read_load_way = hit_way;
    applied = 1'b0;
    park = 1'b0;
    fetch_hold = 1'b0;
    refetch_issued = 1'b0;

    if (lookup_valid) begin
      case (lookup_op)
        OP_SNOOP: begin
          valid_off = hit_valid | corrupt;
          head_off = corrupt;
          pending_on = hit_valid;
          if (!(|hit_valid)) begin
            buffer_mark_snooped = buffer_match;
          end
        end

        OP_RING: begin
          valid_off = corrupt;
          head_off = corrupt;
          if (!lookup_waiting && waiting_line_hit) begin
            fetch_hold = 1'b1;
          end else if (buffer_hit) begin
            applied = 1'b1;
            if (is_read) begin
              buffer_head_on = buffer_match;
              buffer_forward_on = buffer_match;
            end
            if (lookup_kind == KIND_RELEASE) begin
              buffer_head_off = buffer_match;
            end
          end else if (needs_buffer && !lookup_waiting && waiting_valid) begin
            fetch_hold = 1'b1;
          end else if (needs_buffer && !buffer_free_found) begin
            park = !lookup_waiting;
          end else if (rehome) begin
            applied = 1'b1;
            allocate = 1'b1;
            if (lookup_kind == KIND_REREAD) begin
              allocate_reason = REASON_REREAD;
            end
            allocate_has_way = 1'b1;
            allocate_way = other_ring_way;
            valid_off = corrupt | (4'b0001 << other_ring_way);
            pending_off = 4'b0001 << other_ring_way;
            head_off = corrupt | (4'b0001 << other_ring_way);
          end else if (|hit_valid) begin
            if (is_read) begin
              if (!read_busy) begin
                applied = 1'b1;
                head_on = hit_valid;
                read_load = 1'b1;
              end
            end else begin
              applied = 1'b1;
              if (lookup_kind == KIND_RELEASE) begin
                head_off = corrupt | hit_valid;
              end
            end
          end else if (|hit_pending) begin
            applied = 1'b1;
            if (is_read) begin
              head_on = hit_pending;
            end
            if (lookup_kind == KIND_RELEASE) begin
              head_off = corrupt | hit_pending;
            end
          end else if (lookup_kind == KIND_RELEASE) begin
            applied = 1'b1;
          end else begin
            applied = 1'b1;
            allocate = 1'b1;
            if (lookup_kind == KIND_FETCH) begin
              allocate_reason = REASON_FETCH;
            end else if (lookup_kind == KIND_REREAD) begin
              allocate_reason = REASON_REREAD;
            end
            if (victim_found) begin
              victim_take = 1'b1;
              head_off = corrupt | (4'b0001 << victim_way);
              if (victim_evict) begin
                valid_off = corrupt | (4'b0001 << victim_way);
              end
            end
          end
        end

        OP_REFETCH: begin
          if (way_pending[lookup_way]) begin
            if (!entry_intact) begin
              pending_off = lookup_way_mask;
              refetch_issued = 1'b1;
            end else if (buffer_free_found) begin
              pending_off = lookup_way_mask;
              refetch_issued = 1'b1;
              allocate = 1'b1;
              allocate_line = {entry[34:0], lookup_set ^ entry[4:0], bank};
              allocate_ring = entry[42:37];
              allocate_parity = entry[45:43];
              allocate_reason = REASON_REFETCH;
              allocate_head = way_head[lookup_way];
              allocate_has_way = 1'b1;
              allocate_way = lookup_way;
            end
          end else begin
            refetch_issued = 1'b1;
          end
        end

        OP_COMMIT: begin
          // a snooped buffer may only leave after its data went out, so the refetch follows the old copy
          if (!(lookup_snooped && lookup_forward)) begin
            commit = 1'b1;
            if (lookup_snooped) begin
              pending_on = lookup_way_mask;
            end else begin
              valid_on = lookup_way_mask;
            end
            if (lookup_head) begin
              head_on = lookup_way_mask;
            end else begin
              head_off = lookup_way_mask;
            end
          end
        end

        default: begin
        end
      endcase
    end
  end

  // a request leaves the queue when it is applied or set aside to wait for a buffer
  assign fetch_pop = (applied && !lookup_waiting) || park;
  assign unpark = applied && lookup_waiting;

  // snoop response, three edges after the input register
  assign snoop_acting = lookup_valid && (lookup_op == OP_SNOOP);

  always_ff @(posedge clk) begin
    if (reset) begin
      response_valid <= 1'b0;
      response_hit <= 1'b0;
      response_pending <= 1'b0;
      rsp_valid <= 1'b0;
      rsp_hit <= 1'b0;
      rsp_pending <= 1'b0;
    end else begin
      response_valid <= snoop_acting;
      response_hit <= snoop_acting && (|hit_valid);
      response_pending <= snoop_acting && !(|hit_valid) && buffer_hit;
      rsp_valid <= response_valid;
      rsp_hit <= response_hit;
      rsp_pending <= response_pending;
    end
  end

  always_ff @(posedge clk) begin
    response_id <= lookup_id;
    rsp_id <= response_id;
  end

endmodule
