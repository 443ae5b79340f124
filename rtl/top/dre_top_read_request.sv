module dre_top_read_request (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             rst_pin_n,
  input  logic             scan_en,
  input  logic [2:0]       generation,
  input  logic [3:0][5:0]  tag_busy,
  input  logic [3:0]       rdq_valid,
  input  logic [3:0][41:0] rdq_line,
  input  logic [3:0][2:0]  rdq_buffer,
  input  logic [3:0][1:0]  rdq_reason,
  output logic [3:0]       rdq_credit,
  input  logic [3:0]       rsp_valid,
  input  logic [3:0]       response_sent,
  output logic             lnk_rd_req_valid,
  input  logic             lnk_rd_req_ready,
  output logic [51:0]      lnk_rd_req_data,
  output logic             request_sent,
  output logic [7:0]       request_sent_tag
);

  logic [3:0][3:0][46:0] queue_entry;
  logic [3:0][1:0]       write_pointer;
  logic [3:0][1:0]       read_pointer;
  logic [3:0][2:0]       queue_count;
  logic [3:0]            queue_filled;
  logic [3:0][3:0]       responses_ahead;
  logic [3:0][3:0][3:0]  entry_wait;
  logic [3:0][3:0]       head_wait;
  logic [3:0]            queue_ready;
  logic [3:0][46:0]      queue_head;
  logic [1:0]            last_bank;
  logic [1:0]            chosen_bank;
  logic [3:0]            grant;
  logic [46:0]           chosen_entry;
  logic [3:0]            taken;
  logic                  load_valid;
  logic [51:0]           load_request;
  logic                  ready_seen;
  logic                  skid_loaded;
  logic                  skid_full;
  logic                  send;
  logic [51:0]           skid_request;
  logic                  port_open;
  logic                  port_clk;
  logic                  valid_seen;

  // responses of each bank that entered the merge and were not yet seen to leave
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      responses_ahead <= '0;
    end else begin
      for (int bank = 0; bank < 4; bank++) begin
        responses_ahead[bank] <= responses_ahead[bank] + 4'(rsp_valid[bank]) - 4'(response_sent[bank]);
      end
    end
  end

  // per-bank queues
  // A request may leave only after every response that its bank sent before it has
  // left on lnk_snp_rsp. Otherwise a refetch could reach the link ahead of the
  // response to the snoop that caused it, and get data older than the write.
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    for (genvar slot = 0; slot < 4; slot++) begin : g_slot
      logic        entry_clk;
      logic [46:0] entry;
      logic [3:0]  wait_count;

      dre_clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (rdq_valid[bank] && write_pointer[bank] == 2'(slot)),
        .scan_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry <= {rdq_reason[bank], rdq_buffer[bank], rdq_line[bank]};
      end

      always_ff @(posedge clk) begin
        if (rdq_valid[bank] && write_pointer[bank] == 2'(slot)) begin
          wait_count <= responses_ahead[bank] - 4'(response_sent[bank]);
        end else if (response_sent[bank] && wait_count != 4'd0) begin
          wait_count <= wait_count - 4'd1;
        end
      end

      assign queue_entry[bank][slot] = entry;
      assign entry_wait[bank][slot] = wait_count;
    end

    assign queue_filled[bank] = queue_count[bank] != 3'd0;
    assign head_wait[bank] = entry_wait[bank][read_pointer[bank]];
    assign queue_ready[bank] = queue_filled[bank] && !(|(tag_busy[bank] & (6'd1 << queue_head[bank][44:42])))
                               && (head_wait[bank] == 4'd0 || (head_wait[bank] == 4'd1 && response_sent[bank]));
    assign queue_head[bank] = queue_entry[bank][read_pointer[bank]];
  end

  // round-robin choice
  always_comb begin
    grant = '0;
    chosen_bank = last_bank;
    for (int step = 4; step >= 1; step--) begin
      if (queue_ready[2'(last_bank + 2'(step))]) begin
        chosen_bank = 2'(last_bank + 2'(step));
      end
    end
    grant[chosen_bank] = queue_ready[chosen_bank];
  end

  assign chosen_entry = queue_head[chosen_bank];

  assign load_valid = |queue_ready;
  assign load_request = {chosen_entry[46:45], generation, chosen_bank, chosen_entry[44:42], chosen_entry[41:0]};

  // ready port register
  always_ff @(posedge clk) begin
    ready_seen <= lnk_rd_req_ready;
  end

  // skid register
  // A request leaves its queue without waiting for the ready pin. The skid
  // register keeps the one that arrives while the port register is held, and
  // learns from the registered ready one edge later whether the port register
  // moved on, so the ready pin reaches only its own flop and the port register.
  assign skid_full = skid_loaded && !ready_seen;
  assign send = load_valid && !skid_full;
  assign taken = send ? grant : 4'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_loaded <= 1'b0;
    end else begin
      skid_loaded <= lnk_rd_req_valid && (skid_full || load_valid);
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      skid_request <= load_request;
    end
  end

  // queue pointers and credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      queue_count <= '0;
      last_bank <= '0;
      rdq_credit <= '0;
    end else begin
      for (int bank = 0; bank < 4; bank++) begin
        if (rdq_valid[bank]) begin
          write_pointer[bank] <= write_pointer[bank] + 2'd1;
        end
        read_pointer[bank] <= read_pointer[bank] + 2'(taken[bank]);
        queue_count[bank] <= queue_count[bank] + 3'(rdq_valid[bank]) - 3'(taken[bank]);
      end
      rdq_credit <= taken;
      if (send) begin
        last_bank <= chosen_bank;
      end
    end
  end

  // request port register
  // The ready pin reaches only its own flop, the valid flop and the enable of the
  // data gate, so the data bits load without a hold select on the pin's path.
  assign port_open = lnk_rd_req_ready || !lnk_rd_req_valid;

  always_ff @(posedge clk) begin
    if (!rst_n || !rst_pin_n) begin
      lnk_rd_req_valid <= 1'b0;
    end else if (port_open) begin
      lnk_rd_req_valid <= skid_full || load_valid;
    end
  end

  dre_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (port_open),
    .scan_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    lnk_rd_req_data <= skid_full ? skid_request : load_request;
  end

  // transfer seen one edge later, for the table of tags at the link
  always_ff @(posedge clk) begin
    valid_seen <= lnk_rd_req_valid;
    request_sent_tag <= lnk_rd_req_data[49:42];
  end

  assign request_sent = valid_seen && ready_seen;

endmodule
