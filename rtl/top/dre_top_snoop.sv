module dre_top_snoop (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            rst_pin_n,
  input  logic            scan_en,
  input  logic            lnk_snp_req_valid,
  output logic            lnk_snp_req_ready,
  input  logic [49:0]     lnk_snp_req_data,
  output logic            lnk_snp_rsp_valid,
  input  logic            lnk_snp_rsp_ready,
  output logic [9:0]      lnk_snp_rsp_data,
  output logic [3:0]      snp_valid,
  output logic [41:0]     snp_line,
  output logic [7:0]      snp_id,
  input  logic [3:0]      rsp_valid,
  input  logic [3:0][7:0] rsp_id,
  input  logic [3:0]      rsp_hit,
  input  logic [3:0]      rsp_pending,
  output logic [3:0]      response_sent
);

  localparam int QUEUE_DEPTH = 9;

  logic        request_valid_pin;
  logic [49:0] request_data;
  logic        request_ready_seen;
  logic        request_valid;
  logic        distribution_clk;
  logic [11:0] selected_response;
  logic        merged_valid;
  logic [11:0] merged_response;
  logic [11:0] response_queue [QUEUE_DEPTH];
  logic [3:0]  write_pointer;
  logic [3:0]  read_pointer;
  logic [3:0]  queue_count;
  logic        queue_empty;
  logic [3:0]  tail_next;
  logic [3:0]  head_next;
  logic [3:0]  hold_write_pointer;
  logic [3:0]  hold_count;
  logic [3:0]  load_write_pointer;
  logic [3:0]  load_read_pointer;
  logic [3:0]  load_count;
  logic        load_valid;
  logic [11:0] load_response;
  logic        ready_seen;
  logic        valid_seen;
  logic [1:0]  bank_seen;
  logic        skid_loaded;
  logic        skid_full;
  logic        send;
  logic [11:0] skid_response;
  logic        port_open;
  logic        port_clk;
  logic [1:0]  port_bank;
  logic [3:0]  outstanding;
  logic [4:0]  committed;

  // port register
  always_ff @(posedge clk) begin
    request_valid_pin <= lnk_snp_req_valid;
    request_data <= lnk_snp_req_data;
    request_ready_seen <= lnk_snp_req_ready;
  end

  assign request_valid = request_valid_pin & request_ready_seen;

  // bank decode and distribution
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snp_valid <= '0;
    end else begin
      for (int bank = 0; bank < 4; bank++) begin
        snp_valid[bank] <= request_valid && request_data[1:0] == 2'(bank);
      end
    end
  end

  dre_clock_gate u_distribution_gate (
    .clk         (clk),
    .enable      (request_valid),
    .scan_enable (scan_en),
    .gated_clk   (distribution_clk)
  );

  always_ff @(posedge distribution_clk) begin
    snp_line <= request_data[41:0];
    snp_id <= request_data[49:42];
  end

  // response merge, with the bank kept beside each response
  always_comb begin
    selected_response = '0;
    for (int bank = 0; bank < 4; bank++) begin
      if (rsp_valid[bank]) begin
        selected_response = selected_response | {2'(bank), rsp_pending[bank], rsp_hit[bank], rsp_id[bank]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merged_valid <= 1'b0;
    end else begin
      merged_valid <= |rsp_valid;
    end
    merged_response <= selected_response;
  end

  // response queue
  // A response is written at the tail even when it goes straight to the port
  // register, and the tail moves only when it stays.
  assign queue_empty = queue_count == 4'd0;
  assign tail_next = write_pointer == 4'(QUEUE_DEPTH - 1) ? 4'd0 : write_pointer + 4'd1;
  assign head_next = read_pointer == 4'(QUEUE_DEPTH - 1) ? 4'd0 : read_pointer + 4'd1;

  always_ff @(posedge clk) begin
    if (merged_valid) begin
      response_queue[write_pointer] <= merged_response;
    end
  end

  assign hold_write_pointer = merged_valid ? tail_next : write_pointer;
  assign hold_count = queue_count + 4'(merged_valid);

  assign load_write_pointer = queue_empty ? write_pointer : hold_write_pointer;
  assign load_read_pointer = queue_empty ? read_pointer : head_next;
  assign load_count = queue_empty ? queue_count : hold_count - 4'd1;
  assign load_valid = !queue_empty || merged_valid;
  assign load_response = queue_empty ? merged_response : response_queue[read_pointer];

  // ready port register
  always_ff @(posedge clk) begin
    ready_seen <= lnk_snp_rsp_ready;
    valid_seen <= lnk_snp_rsp_valid;
    bank_seen <= port_bank;
  end

  // skid register
  // A response leaves the queue without waiting for the ready pin. The skid
  // register keeps the one that arrives while the port register is held, and
  // learns from the registered ready one edge later whether the port register
  // moved on, so the ready pin reaches only its own flop and the port register.
  assign skid_full = skid_loaded && !ready_seen;
  assign send = load_valid && !skid_full;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_loaded <= 1'b0;
    end else begin
      skid_loaded <= lnk_snp_rsp_valid && (skid_full || load_valid);
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      skid_response <= load_response;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      queue_count <= '0;
    end else if (send) begin
      write_pointer <= load_write_pointer;
      read_pointer <= load_read_pointer;
      queue_count <= load_count;
    end else begin
      write_pointer <= hold_write_pointer;
      queue_count <= hold_count;
    end
  end

  // response port register
  // The ready pin reaches only its own flop, the valid flop and the enable of the
  // data gate, so the data bits load without a hold select on the pin's path.
  assign port_open = lnk_snp_rsp_ready || !lnk_snp_rsp_valid;

  always_ff @(posedge clk) begin
    if (!rst_n || !rst_pin_n) begin
      lnk_snp_rsp_valid <= 1'b0;
    end else if (port_open) begin
      lnk_snp_rsp_valid <= skid_full || load_valid;
    end
  end

  dre_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (port_open),
    .scan_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    {port_bank, lnk_snp_rsp_data} <= skid_full ? skid_response : load_response;
  end

  // responses seen to leave, by bank
  for (genvar bank = 0; bank < 4; bank++) begin : g_sent
    assign response_sent[bank] = valid_seen && ready_seen && bank_seen == 2'(bank);
  end

  // request ready
  // outstanding counts snoops up to the previous edge whose responses were not
  // seen to leave, and a response that left at the last edge is still counted
  // because its ready is known only through the port register. Ready may rise
  // only if that count, the snoop in the port register, a snoop taken under the
  // present ready and one more still fit in the queue, the skid register and
  // the port register.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= '0;
    end else begin
      outstanding <= outstanding + 4'(request_valid) - 4'(valid_seen && ready_seen);
    end
  end

  assign committed = 5'(outstanding) + 5'(request_valid) + 5'(lnk_snp_req_ready);

  always_ff @(posedge clk) begin
    if (!rst_n || !rst_pin_n) begin
      lnk_snp_req_ready <= 1'b0;
    end else begin
      lnk_snp_req_ready <= committed <= 5'(QUEUE_DEPTH + 1);
    end
  end

endmodule
