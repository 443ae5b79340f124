module dre_ring_fetch (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  window,
  input  logic [63:0] enable,
  input  logic [63:0] read_mark,
  input  logic [63:0] reread_due,

  input  logic        moved,
  input  logic        stayed,
  input  logic [5:0]  last_ring,
  input  logic [41:0] moved_release,
  input  logic [41:0] moved_head,
  input  logic [11:0] moved_index,
  input  logic [11:0] moved_last,

  input  logic        config_event,
  input  logic        config_event_enable,
  input  logic [5:0]  config_event_ring,
  input  logic [41:0] config_event_address,
  output logic        event_full,

  output logic        pick,
  output logic [5:0]  pick_ring,
  output logic [5:0]  sequence_query_ring,
  output logic [41:0] sequence_query_line,
  input  logic        sequence_query_copy,
  output logic [41:0] server_query_line,
  input  logic        server_query_copy,
  output logic        sequence_owe,
  output logic        server_owe,
  output logic        server_read,
  output logic [5:0]  server_ring,
  input  logic        server_grant,
  input  logic [41:0] read_address,

  input  logic [3:0]  credit_return,
  output logic        ftq_valid,
  output logic [1:0]  ftq_kind,
  output logic [5:0]  ftq_ring,
  output logic [41:0] ftq_line
);

  localparam logic [1:0] KIND_READ = 2'd0;
  localparam logic [1:0] KIND_FETCH = 2'd1;
  localparam logic [1:0] KIND_RELEASE = 2'd2;
  localparam logic [1:0] KIND_REREAD = 2'd3;

  localparam int EVENTS = 4;

  localparam logic [1:0] EVENT_MOVE = 2'd0;
  localparam logic [1:0] EVENT_ENABLE = 2'd1;
  localparam logic [1:0] EVENT_DISABLE = 2'd2;

  typedef enum logic [2:0] {
    SERVER_IDLE,
    SERVER_READ,
    SERVER_DATA,
    SERVER_CHECK,
    SERVER_READY
  } server_state_t;

  // event queue
  logic [1:0]  event_kind [EVENTS];
  logic [5:0]  event_ring [EVENTS];
  logic [41:0] event_release [EVENTS];
  logic [41:0] event_head [EVENTS];
  logic [11:0] event_index [EVENTS];
  logic [11:0] event_last [EVENTS];
  logic [1:0]  event_write_pointer;
  logic [1:0]  event_read_pointer;
  logic [2:0]  event_count;
  logic        push;
  logic        load;
  logic        take;
  logic        bypass;
  logic [1:0]  next_kind;
  logic [5:0]  next_ring;
  logic [41:0] next_release;
  logic [41:0] next_head;
  logic [11:0] next_index;
  logic [11:0] next_last;

  // event being expanded into requests
  logic [1:0]  work_kind;
  logic [5:0]  work_ring;
  logic [41:0] work_release;
  logic [41:0] work_head;
  logic [12:0] work_offset;
  logic [41:0] work_fetch;
  logic        fetch_ready;
  logic        need_release;
  logic        need_read;
  logic [1:0]  fetch_left;
  logic        read_skip;
  logic        read_ready;
  logic        read_go;
  logic        release_go;
  logic        fetch_go;
  logic        copy_ready;
  logic        finished;
  logic        sequence_copy;
  logic        last_left;
  logic [12:0] window_end;
  logic        window_wraps;
  logic [12:0] load_offset;
  logic [41:0] fetch_step;
  logic [41:0] fetch_sum;

  logic [1:0]  sequence_kind;
  logic [41:0] sequence_line;
  logic        sequence_grant;

  // mark server
  server_state_t server_state;
  logic [63:0] pending;
  logic [63:0] above_last;
  logic [63:0] pending_above;
  logic [5:0]  last_pick;
  logic        server_start;
  logic [5:0]  pick_index;
  logic [1:0]  server_kind;
  logic [41:0] server_line;
  logic        server_cancel;
  logic        server_copy;
  logic        server_valid;
  logic        server_send;

  // bank credits
  logic [3:0]  credits [4];
  logic [3:0]  bank_ready;

  // a head move goes straight to the sequencer when it is free and no event waits
  assign bypass = moved && event_count == 3'd0 && finished;
  assign push = (moved && !bypass) || config_event;
  assign take = load && event_count != 3'd0;

  // a move still in the extraction outcome register counts as queued
  assign event_full = event_count == 3'(EVENTS) || (event_count == 3'(EVENTS - 1) && moved);

  always_ff @(posedge clk) begin
    if (push) begin
      if (moved) begin
        event_kind[event_write_pointer] <= EVENT_MOVE;
        event_ring[event_write_pointer] <= last_ring;
        event_release[event_write_pointer] <= moved_release;
        event_head[event_write_pointer] <= moved_head;
        event_index[event_write_pointer] <= moved_index;
        event_last[event_write_pointer] <= moved_last;
      end else begin
        event_kind[event_write_pointer] <= config_event_enable ? EVENT_ENABLE : EVENT_DISABLE;
        event_ring[event_write_pointer] <= config_event_ring;
        event_release[event_write_pointer] <= config_event_address;
        event_head[event_write_pointer] <= config_event_address;
        event_index[event_write_pointer] <= '0;
        event_last[event_write_pointer] <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_write_pointer <= '0;
      event_read_pointer <= '0;
      event_count <= '0;
    end else begin
      event_write_pointer <= event_write_pointer + 2'(push);
      event_read_pointer <= event_read_pointer + 2'(take);
      event_count <= event_count + 3'(push) - 3'(take);
    end
  end

  // oldest event, or the head move in the extraction outcome register
  always_comb begin
    if (event_count != 3'd0) begin
      next_kind = event_kind[event_read_pointer];
      next_ring = event_ring[event_read_pointer];
      next_release = event_release[event_read_pointer];
      next_head = event_head[event_read_pointer];
      next_index = event_index[event_read_pointer];
      next_last = event_last[event_read_pointer];
    end else begin
      next_kind = EVENT_MOVE;
      next_ring = last_ring;
      next_release = moved_release;
      next_head = moved_head;
      next_index = moved_index;
      next_last = moved_last;
    end
  end

  // last window line
  assign window_end = {1'b0, next_index} + 13'(window);
  assign window_wraps = window_end > {1'b0, next_last};

  always_comb begin
    if (next_kind == EVENT_ENABLE) begin
      load_offset = 13'd1;
    end else if (window_wraps) begin
      load_offset = 13'(window) - {1'b0, next_last} - 13'd1;
    end else begin
      load_offset = 13'(window);
    end
  end

  // sequencer: READ first, then RELEASE and FETCH, each once its bank has a credit
  // The READ of a move is dropped when a copy of the new head is queued by the time it
  // would leave. The copy check is made a cycle ahead, on the next event while the work
  // has no READ left, and a line of the ring that has just left the queue does not count.
  assign sequence_query_ring = need_read ? work_ring : next_ring;
  assign sequence_query_line = need_read ? work_head : next_head;
  assign last_left = (moved || stayed) && last_ring == work_ring;
  assign read_ready = need_read && copy_ready;
  assign read_skip = read_ready && work_kind == EVENT_MOVE && sequence_copy && !last_left;
  assign read_go = read_ready && !read_skip && bank_ready[work_head[1:0]];
  assign release_go = need_release && !read_go && bank_ready[work_release[1:0]];
  assign fetch_go = fetch_left != 2'd0 && fetch_ready && !read_go && !release_go && bank_ready[work_fetch[1:0]];
  assign sequence_grant = read_go || release_go || fetch_go;
  assign sequence_owe = read_skip;

  always_comb begin
    if (read_go) begin
      sequence_kind = KIND_READ;
      sequence_line = work_head;
    end else if (release_go) begin
      sequence_kind = KIND_RELEASE;
      sequence_line = work_release;
    end else begin
      sequence_kind = KIND_FETCH;
      sequence_line = work_fetch;
    end
  end

  assign finished = !(need_release && !release_go) && !(need_read && !read_go && !read_skip) && (fetch_left == 2'd0 || (fetch_left == 2'd1 && fetch_go));
  assign load = (event_count != 3'd0 || moved) && finished;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      need_release <= 1'b0;
      need_read <= 1'b0;
      fetch_left <= '0;
      copy_ready <= 1'b0;
    end else if (load) begin
      need_release <= next_kind != EVENT_ENABLE;
      need_read <= next_kind != EVENT_DISABLE;
      if (next_kind == EVENT_ENABLE) begin
        fetch_left <= window;
      end else if (next_kind == EVENT_MOVE) begin
        fetch_left <= 2'(window != 2'd0);
      end else begin
        fetch_left <= '0;
      end
      copy_ready <= !need_read;
    end else begin
      if (release_go) begin
        need_release <= 1'b0;
      end
      if (read_skip || read_go) begin
        need_read <= 1'b0;
      end
      if (fetch_go) begin
        fetch_left <= fetch_left - 2'd1;
      end
      copy_ready <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    sequence_copy <= sequence_query_copy;
    if (load) begin
      work_kind <= next_kind;
      work_ring <= next_ring;
      work_release <= next_release;
      work_head <= next_head;
      work_offset <= load_offset;
    end
  end

  // fetch address
  dre_ring_increment #(
    .WIDTH (42)
  ) u_fetch_step (
    .value  (work_fetch),
    .result (fetch_step)
  );

  assign fetch_sum = fetch_ready ? fetch_step : work_head + {{29{work_offset[12]}}, work_offset};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_ready <= 1'b0;
    end else if (load) begin
      fetch_ready <= 1'b0;
    end else begin
      fetch_ready <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!fetch_ready || fetch_go) begin
      work_fetch <= fetch_sum;
    end
  end

  // mark server, round robin
  // the marks are cleared a cycle after the choice, to keep the encoder off their update
  assign pending = (read_mark | reread_due) & enable;
  assign pending_above = pending & above_last;
  assign pick_index = pending_above != '0 ? lowest_set(pending_above) : lowest_set(pending);
  assign pick = server_start;
  assign pick_ring = server_ring;

  // A head move or a disable of the ring makes the head read here stale. A move in the
  // cycle of the choice has already cleared the marks, so it is seen in the next cycle
  // as a ring with nothing pending, which would otherwise send a REREAD of the new head.
  assign server_cancel = (moved && last_ring == server_ring) || !enable[server_ring] || (server_start && !pending[server_ring]);
  // a READ whose line is already queued is dropped and owed instead
  assign server_read = server_state == SERVER_READ && !server_cancel;
  assign server_query_line = server_line;
  assign server_owe = server_state == SERVER_READY && !server_cancel && server_kind == KIND_READ && server_copy && !(stayed && last_ring == server_ring);
  assign server_valid = server_state == SERVER_READY && !server_cancel && !server_owe;
  assign server_send = server_valid && bank_ready[server_line[1:0]] && !sequence_grant;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      server_state <= SERVER_IDLE;
      server_start <= 1'b0;
      last_pick <= '0;
      above_last <= '1;
    end else begin
      server_start <= server_state == SERVER_IDLE && pending != '0;
      above_last <= ~((64'd2 << last_pick) - 64'd1);
      case (server_state)
        SERVER_IDLE: begin
          if (pending != '0) begin
            server_state <= SERVER_READ;
            last_pick <= pick_index;
          end
        end
        SERVER_READ: begin
          if (server_cancel) begin
            server_state <= SERVER_IDLE;
          end else if (server_grant) begin
            server_state <= SERVER_DATA;
          end
        end
        SERVER_DATA: begin
          server_state <= server_cancel ? SERVER_IDLE : SERVER_CHECK;
        end
        SERVER_CHECK: begin
          server_state <= server_cancel ? SERVER_IDLE : SERVER_READY;
        end
        default: begin
          if (server_cancel || server_owe || server_send) begin
            server_state <= SERVER_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (server_state == SERVER_IDLE && pending != '0) begin
      server_ring <= pick_index;
    end
    if (server_start) begin
      server_kind <= read_mark[server_ring] ? KIND_READ : KIND_REREAD;
    end
    if (server_state == SERVER_DATA) begin
      server_line <= read_address;
    end
    server_copy <= server_query_copy;
  end

  // fetch request port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ftq_valid <= 1'b0;
    end else begin
      ftq_valid <= sequence_grant || server_send;
    end
  end

  always_ff @(posedge clk) begin
    if (sequence_grant) begin
      ftq_kind <= sequence_kind;
      ftq_ring <= work_ring;
      ftq_line <= sequence_line;
    end else if (server_send) begin
      ftq_kind <= server_kind;
      ftq_ring <= server_ring;
      ftq_line <= server_line;
    end
  end

  // bank credits
  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic sent;

    assign sent = (sequence_grant && sequence_line[1:0] == 2'(b)) || (server_send && server_line[1:0] == 2'(b));
    assign bank_ready[b] = credits[b] != 4'd0 || credit_return[b];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credits[b] <= 4'd6;
      end else begin
        credits[b] <= credits[b] + 4'(credit_return[b]) - 4'(sent);
      end
    end
  end

  // lowest set bit
  function automatic logic [5:0] lowest_set(input logic [63:0] bits);
    // the top bit of each half is implied when the rest are zero
    /* verilator lint_off UNUSEDSIGNAL */
    logic [31:0] half32;
    logic [15:0] half16;
    logic [7:0]  half8;
    logic [2:0]  half4;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [5:0]  position;
    position[5] = bits[31:0] == '0;
    half32 = position[5] ? bits[63:32] : bits[31:0];
    position[4] = half32[15:0] == '0;
    half16 = position[4] ? half32[31:16] : half32[15:0];
    position[3] = half16[7:0] == '0;
    half8 = position[3] ? half16[15:8] : half16[7:0];
    position[2] = half8[3:0] == '0;
    half4 = position[2] ? half8[6:4] : half8[2:0];
    position[1] = half4[1:0] == '0;
    position[0] = position[1] ? !half4[2] : !half4[0];
    return position;
  endfunction

endmodule
