module dre_bank_fill_buffers #(
  parameter int FILL_BUFFERS = 6,
  parameter int FILL_STORES = 3
) (
  input  logic                            clk,
  input  logic                            reset,
  input  logic                            scan_en,

  input  logic                            allocate,
  input  logic [41:0]                     allocate_line,
  input  logic [4:0]                      allocate_set,
  input  logic [5:0]                      allocate_ring,
  input  logic [2:0]                      allocate_parity,
  input  logic [1:0]                      allocate_reason,
  input  logic                            allocate_head,
  input  logic                            allocate_has_way,
  input  logic [1:0]                      allocate_way,
  output logic                            free_found,

  input  logic [41:0]                     lookup_line,
  input  logic [4:0]                      lookup_set,
  output logic [FILL_BUFFERS-1:0]         match,
  output logic [3:0]                      reserved,

  input  logic [FILL_BUFFERS-1:0]         mark_snooped,
  input  logic [FILL_BUFFERS-1:0]         head_on,
  input  logic [FILL_BUFFERS-1:0]         head_off,
  input  logic [FILL_BUFFERS-1:0]         forward_on,
  input  logic [5:0]                      head_ring,
  input  logic                            commit,
  input  logic [2:0]                      commit_buffer,
  input  logic                            sent,
  input  logic [2:0]                      sent_buffer,
  input  logic                            written,
  input  logic [2:0]                      written_buffer,
  input  logic                            forwarded,
  input  logic [2:0]                      forwarded_buffer,

  input  logic                            fill_valid,
  input  logic [2:0]                      fill_buffer,
  input  logic [511:0]                    fill_data,
  output logic                            fill_forward,
  input  logic                            read_waiting,

  output logic                            request_found,
  output logic [2:0]                      request_buffer,
  output logic                            install_found,
  output logic [2:0]                      install_buffer,
  output logic                            commit_found,
  output logic [2:0]                      commit_candidate,
  output logic                            forward_found,
  output logic [2:0]                      forward_buffer,

  output logic [FILL_BUFFERS-1:0][41:0]   buffer_line,
  output logic [FILL_BUFFERS-1:0][4:0]    buffer_set,
  output logic [FILL_BUFFERS-1:0][5:0]    buffer_ring,
  output logic [FILL_BUFFERS-1:0][2:0]    buffer_parity,
  output logic [FILL_BUFFERS-1:0][1:0]    buffer_reason,
  output logic [FILL_BUFFERS-1:0][1:0]    buffer_way,
  output logic [FILL_BUFFERS-1:0]         buffer_has_way,
  output logic [FILL_BUFFERS-1:0]         buffer_head,
  output logic [FILL_BUFFERS-1:0]         buffer_snooped,
  output logic [FILL_BUFFERS-1:0]         buffer_forward,
  output logic [FILL_BUFFERS-1:0][1:0]    buffer_store,
  output logic [FILL_STORES-1:0][511:0]   store_data
);

  logic [FILL_BUFFERS-1:0] busy;
  logic [FILL_BUFFERS-1:0] request_sent;
  logic [FILL_BUFFERS-1:0] filled;
  logic [FILL_BUFFERS-1:0] data_written;
  logic [FILL_BUFFERS-1:0] committed;
  logic [FILL_BUFFERS-1:0] visible;
  logic [FILL_BUFFERS-1:0] allocate_select;
  logic [FILL_BUFFERS-1:0] fill_select;
  logic [FILL_BUFFERS-1:0] forward_next;
  logic [FILL_BUFFERS-1:0] filled_next;
  logic [FILL_BUFFERS-1:0] committed_next;
  logic [FILL_BUFFERS-1:0] release_buffer;
  logic [FILL_BUFFERS-1:0] snooped_next;
  logic [FILL_BUFFERS-1:0] head_next;
  logic [FILL_BUFFERS-1:0] read_again;
  logic [FILL_BUFFERS-1:0] request_ready;
  logic [FILL_BUFFERS-1:0] install_ready;
  logic [FILL_BUFFERS-1:0] commit_ready;
  logic [FILL_BUFFERS-1:0] forward_ready;
  logic [2:0]              free_buffer;
  logic [FILL_BUFFERS-1:0] fill_target;
  logic                    fill_accept;
  logic                    fill_snooped;
  logic                    fill_keep;
  logic                    fill_retry;
  logic [FILL_BUFFERS-1:0] store_held;
  logic [FILL_BUFFERS-1:0] store_take;
  logic [FILL_BUFFERS-1:0] store_return;
  logic [FILL_STORES-1:0]  store_busy;
  logic [FILL_STORES-1:0]  store_load;
  logic [1:0]              free_store;
  logic                    store_found;

  // a buffer stops answering lookups once its line is in the tag array, and one without a way answers until it is released
  assign visible = busy & (~buffer_has_way | ~committed);

  always_comb begin
    reserved = 4'b0000;
    for (int index = 0; index < FILL_BUFFERS; index++) begin
      match[index] = visible[index] && (buffer_line[index] == lookup_line);
      if (busy[index] && buffer_has_way[index] && !committed[index] && (buffer_set[index] == lookup_set)) begin
        reserved[buffer_way[index]] = 1'b1;
      end
    end
  end

  // data for a buffer that is not waiting for it is dropped
  assign fill_target = FILL_BUFFERS'(1) << fill_buffer;
  assign fill_accept = fill_valid && (|(fill_target & busy & request_sent & ~filled));
  assign fill_snooped = |(fill_target & buffer_snooped);

  // Buffers outnumber the line stores, and a store is taken only by a fill whose data
  // is used. A fill that finds every store taken is dropped and its read is sent again.
  assign store_found = ~(&store_busy);
  assign fill_keep = fill_accept && (fill_snooped || store_found);
  assign fill_retry = fill_accept && !fill_snooped && !store_found;

  // A snooped buffer's copy may be older than the write, so it never goes to the ring
  // partition. A copy that no READ asked for gives the line output register to a waiting
  // ring read and stays in the cache, because the ring of that read is stalled on it.
  assign fill_forward = fill_accept && !fill_snooped && store_found
    && !(read_waiting && !(|(fill_target & buffer_forward)));

  // candidates
  assign request_ready = busy & ~request_sent;
  assign install_ready = busy & buffer_has_way & filled & ~buffer_snooped & ~data_written & ~committed;
  assign commit_ready = busy & buffer_has_way & filled & ~committed & ((buffer_snooped & ~buffer_forward) | (~buffer_snooped & data_written));
  assign forward_ready = busy & filled & buffer_forward;

  always_comb begin
    free_buffer = 3'd0;
    request_buffer = 3'd0;
    install_buffer = 3'd0;
    commit_candidate = 3'd0;
    forward_buffer = 3'd0;
    for (int index = FILL_BUFFERS - 1; index >= 0; index--) begin
      if (!busy[index]) begin
        free_buffer = 3'(index);
      end
      if (request_ready[index]) begin
        request_buffer = 3'(index);
      end
      if (install_ready[index]) begin
        install_buffer = 3'(index);
      end
      if (commit_ready[index]) begin
        commit_candidate = 3'(index);
      end
      if (forward_ready[index]) begin
        forward_buffer = 3'(index);
      end
    end
  end

  assign free_found = ~(&busy);

  always_comb begin
    free_store = 2'd0;
    for (int index = FILL_STORES - 1; index >= 0; index--) begin
      if (!store_busy[index]) begin
        free_store = 2'(index);
      end
    end
  end

  assign request_found = |request_ready;
  assign install_found = |install_ready;
  assign commit_found = |commit_ready;
  assign forward_found = |forward_ready;

  // next state of the release condition
  always_comb begin
    for (int index = 0; index < FILL_BUFFERS; index++) begin
      allocate_select[index] = allocate && (free_buffer == 3'(index));
      fill_select[index] = fill_keep && fill_target[index];
      snooped_next[index] = buffer_snooped[index] || mark_snooped[index];
      head_next[index] = (buffer_head[index] || head_on[index]) && !head_off[index];
      forward_next[index] = !snooped_next[index] && (forward_on[index] || (buffer_forward[index] && !(forwarded && (forwarded_buffer == 3'(index)))));
      filled_next[index] = filled[index] || fill_select[index];
      committed_next[index] = committed[index] || (commit && (commit_buffer == 3'(index)));
      // A snooped buffer without a way has no refetch to follow it, so while it has a
      // head request it reads its line again itself once the old data is in.
      read_again[index] = busy[index] && filled[index] && buffer_snooped[index] && !buffer_has_way[index] && buffer_head[index];
      release_buffer[index] = busy[index] && filled_next[index] && (!buffer_has_way[index] || committed_next[index]) && !forward_next[index]
        && !(snooped_next[index] && !buffer_has_way[index] && head_next[index]);
      store_return[index] = store_held[index] && (release_buffer[index] || read_again[index]);
      // a fill that releases its buffer at once, forwarded straight from the input register, keeps no store
      store_take[index] = fill_select[index] && !fill_snooped && !release_buffer[index];
    end
  end

  // line stores
  always_comb begin
    for (int store = 0; store < FILL_STORES; store++) begin
      store_load[store] = (|store_take) && (free_store == 2'(store));
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      store_busy <= '0;
    end else begin
      for (int store = 0; store < FILL_STORES; store++) begin
        if (store_load[store]) begin
          store_busy[store] <= 1'b1;
        end else begin
          for (int index = 0; index < FILL_BUFFERS; index++) begin
            if (store_return[index] && (buffer_store[index] == 2'(store))) begin
              store_busy[store] <= 1'b0;
            end
          end
        end
      end
    end
  end

  for (genvar store = 0; store < FILL_STORES; store++) begin : g_store
    logic         data_clock;
    logic [511:0] data;

    dre_clock_gate u_data_gate (
      .clk         (clk),
      .enable      (store_load[store]),
      .scan_enable (scan_en),
      .gated_clk   (data_clock)
    );

    always_ff @(posedge data_clock) begin
      data <= fill_data;
    end

    assign store_data[store] = data;
  end

  for (genvar index = 0; index < FILL_BUFFERS; index++) begin : g_buffer
    // a free buffer follows the allocation fields at every edge, so only busy waits for the allocate decision
    always_ff @(posedge clk) begin
      if (reset) begin
        busy[index] <= 1'b0;
      end else if (!busy[index]) begin
        busy[index] <= allocate_select[index];
        request_sent[index] <= 1'b0;
        filled[index] <= 1'b0;
        data_written[index] <= 1'b0;
        committed[index] <= 1'b0;
        buffer_forward[index] <= allocate_head;
        buffer_snooped[index] <= 1'b0;
        buffer_head[index] <= allocate_head;
        buffer_has_way[index] <= allocate_has_way;
        buffer_way[index] <= allocate_way;
        buffer_set[index] <= allocate_set;
        buffer_line[index] <= allocate_line;
        buffer_ring[index] <= allocate_ring;
        buffer_parity[index] <= allocate_parity;
        buffer_reason[index] <= allocate_reason;
      end else if (read_again[index]) begin
        request_sent[index] <= 1'b0;
        filled[index] <= 1'b0;
        // a snoop at this edge may reach the link after the new read, so it marks the copy again
        buffer_snooped[index] <= mark_snooped[index];
        buffer_forward[index] <= !mark_snooped[index];
        buffer_head[index] <= head_next[index];
        buffer_reason[index] <= 2'd0;
        if (head_on[index]) begin
          buffer_ring[index] <= head_ring;
        end
      end else begin
        if (release_buffer[index]) begin
          busy[index] <= 1'b0;
        end
        if (sent && (sent_buffer == 3'(index))) begin
          request_sent[index] <= 1'b1;
        end else if (fill_retry && fill_target[index]) begin
          request_sent[index] <= 1'b0;
        end
        if (written && (written_buffer == 3'(index))) begin
          data_written[index] <= 1'b1;
        end
        filled[index] <= filled_next[index];
        committed[index] <= committed_next[index];
        buffer_snooped[index] <= snooped_next[index];
        buffer_forward[index] <= forward_next[index];
        buffer_head[index] <= head_next[index];
        if (head_on[index]) begin
          buffer_ring[index] <= head_ring;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        store_held[index] <= 1'b0;
      end else if (store_return[index]) begin
        store_held[index] <= 1'b0;
      end else if (store_take[index]) begin
        store_held[index] <= 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (store_take[index]) begin
        buffer_store[index] <= free_store;
      end
    end
  end

endmodule
