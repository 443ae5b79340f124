module dre_bank #(
  parameter int FILL_BUFFERS = 6,
  parameter int FILL_STORES = 3
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  // scan chains are stitched after synthesis
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [5:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [5:0]   scan_out,
  input  logic         snp_valid,
  input  logic [41:0]  snp_line,
  input  logic [7:0]   snp_id,
  output logic         rsp_valid,
  output logic [7:0]   rsp_id,
  output logic         rsp_hit,
  output logic         rsp_pending,
  output logic         rdq_valid,
  output logic [41:0]  rdq_line,
  output logic [2:0]   rdq_buffer,
  output logic [1:0]   rdq_reason,
  input  logic         rdq_credit,
  input  logic         fil_valid,
  input  logic [2:0]   fil_buffer,
  input  logic [511:0] fil_data,
  output logic         lin_valid,
  output logic [5:0]   lin_ring,
  output logic [41:0]  lin_line,
  output logic         lin_held,
  output logic [511:0] lin_data,
  input  logic         lin_ack,
  input  logic         ftq_valid,
  input  logic [1:0]   ftq_kind,
  input  logic [5:0]   ftq_ring,
  input  logic [41:0]  ftq_line,
  output logic         ftq_credit,
  input  logic         cfg_inject_valid,
  input  logic [1:0]   cfg_inject_mode,
  output logic         cfg_ecc_corrected,
  output logic         cfg_ecc_uncorrectable
);

  logic                            rst_n_q;
  logic                            reset;
  logic                            snp_valid_q;
  logic [41:0]                     snp_line_q;
  logic [7:0]                      snp_id_q;
  logic                            rdq_credit_q;
  logic                            fil_valid_q;
  logic [2:0]                      fil_buffer_q;
  logic [511:0]                    fil_data_q;
  logic                            lin_ack_q;
  logic                            ftq_valid_q;
  logic [1:0]                      ftq_kind_q;
  logic [5:0]                      ftq_ring_q;
  logic [41:0]                     ftq_line_q;
  logic                            cfg_inject_valid_q;
  logic [1:0]                      cfg_inject_mode_q;
  logic [1:0]                      bank;

  logic                            fetch_valid;
  logic [1:0]                      fetch_kind;
  logic [5:0]                      fetch_ring;
  logic [41:0]                     fetch_line;
  logic                            fetch_pop;

  logic                            refetch_valid;
  logic [4:0]                      refetch_set;
  logic [1:0]                      refetch_way;
  logic                            refetch_issued;
  logic [1:0]                      refetch_issued_way;

  logic [41:0]                     lookup_line;
  logic [4:0]                      lookup_set;
  logic [3:0]                      way_valid;
  logic [3:0]                      way_head;
  logic [3:0]                      way_pending;
  logic [3:0]                      valid_on;
  logic [3:0]                      valid_off;
  logic [3:0]                      pending_on;
  logic [3:0]                      pending_off;
  logic [3:0]                      head_on;
  logic [3:0]                      head_off;
  logic [127:0]                    pending;

  logic                            allocate;
  logic [41:0]                     allocate_line;
  logic [5:0]                      allocate_ring;
  logic [2:0]                      allocate_parity;
  logic [1:0]                      allocate_reason;
  logic                            allocate_head;
  logic                            allocate_has_way;
  logic [1:0]                      allocate_way;
  logic                            free_found;
  logic [FILL_BUFFERS-1:0]         buffer_match;
  logic [3:0]                      buffer_reserved;
  logic [FILL_BUFFERS-1:0]         buffer_mark_snooped;
  logic [FILL_BUFFERS-1:0]         buffer_head_on;
  logic [FILL_BUFFERS-1:0]         buffer_head_off;
  logic [FILL_BUFFERS-1:0]         buffer_forward_on;
  logic                            commit;
  logic [2:0]                      commit_buffer;
  logic                            sent;
  logic                            written;
  logic [2:0]                      written_buffer;
  logic                            forwarded;
  logic [2:0]                      forwarded_buffer;
  logic                            fill_forward;
  logic                            request_found;
  logic [2:0]                      request_buffer;
  logic                            install_found;
  logic [2:0]                      install_buffer;
  logic                            commit_found;
  logic [2:0]                      commit_candidate;
  logic                            forward_found;
  logic [2:0]                      forward_buffer;
  logic [FILL_BUFFERS-1:0][41:0]   buffer_line;
  logic [FILL_BUFFERS-1:0][34:0]   buffer_tag;
  logic [FILL_BUFFERS-1:0][4:0]    buffer_set;
  logic [FILL_BUFFERS-1:0][5:0]    buffer_ring;
  logic [FILL_BUFFERS-1:0][2:0]    buffer_parity;
  logic [FILL_BUFFERS-1:0][1:0]    buffer_reason;
  logic [FILL_BUFFERS-1:0][1:0]    buffer_way;
  logic [FILL_BUFFERS-1:0]         buffer_has_way;
  logic [FILL_BUFFERS-1:0]         buffer_head;
  logic [FILL_BUFFERS-1:0]         buffer_snooped;
  logic [FILL_BUFFERS-1:0]         buffer_forward;
  logic [FILL_BUFFERS-1:0][1:0]    buffer_store;
  logic [FILL_STORES-1:0][511:0]   store_data;

  logic                            read_load;
  logic [1:0]                      read_load_way;
  logic [5:0]                      read_load_ring;
  logic                            read_busy;
  logic                            read_ending;
  logic [4:0]                      read_set;
  logic [1:0]                      read_way;
  logic [41:0]                     read_line;
  logic [5:0]                      read_ring;
  logic                            read_request;
  logic                            read_grant;
  logic [255:0]                    read_data;
  logic                            read_low_ready;
  logic                            read_high_ready;
  logic                            read_deliver;
  logic                            invalidate;
  logic [4:0]                      invalidate_set;
  logic [1:0]                      invalidate_way;

  // scan chains are stitched after synthesis, so scan_in has no reader here
  assign scan_out = 6'd0;

  // input registers
  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  assign reset = !rst_n_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      snp_valid_q <= 1'b0;
      rdq_credit_q <= 1'b0;
      fil_valid_q <= 1'b0;
      lin_ack_q <= 1'b0;
      ftq_valid_q <= 1'b0;
      cfg_inject_valid_q <= 1'b0;
    end else begin
      snp_valid_q <= snp_valid;
      rdq_credit_q <= rdq_credit;
      fil_valid_q <= fil_valid;
      lin_ack_q <= lin_ack;
      ftq_valid_q <= ftq_valid;
      cfg_inject_valid_q <= cfg_inject_valid;
    end
  end

  always_ff @(posedge clk) begin
    snp_line_q <= snp_line;
    snp_id_q <= snp_id;
    fil_buffer_q <= fil_buffer;
    fil_data_q <= fil_data;
    ftq_kind_q <= ftq_kind;
    ftq_ring_q <= ftq_ring;
    ftq_line_q <= ftq_line;
    cfg_inject_mode_q <= cfg_inject_mode;
  end

  // the bank number is only seen in traffic, and every installed line was first asked for by a fetch request
  always_ff @(posedge clk) begin
    if (reset) begin
      bank <= 2'd0;
    end else if (ftq_valid_q) begin
      bank <= ftq_line_q[1:0];
    end
  end

  dre_bank_fetch_queue u_fetch_queue (
    .clk        (clk),
    .reset      (reset),
    .push       (ftq_valid_q),
    .push_kind  (ftq_kind_q),
    .push_ring  (ftq_ring_q),
    .push_line  (ftq_line_q),
    .pop        (fetch_pop),
    .head_valid (fetch_valid),
    .head_kind  (fetch_kind),
    .head_ring  (fetch_ring),
    .head_line  (fetch_line),
    .credit     (ftq_credit)
  );

  dre_bank_refetch_select u_refetch_select (
    .clk             (clk),
    .reset           (reset),
    .pending         (pending),
    .issued          (refetch_issued),
    .issued_set      (lookup_set),
    .issued_way      (refetch_issued_way),
    .candidate_valid (refetch_valid),
    .candidate_set   (refetch_set),
    .candidate_way   (refetch_way)
  );

  dre_bank_tag_pipe #(
    .FILL_BUFFERS (FILL_BUFFERS)
  ) u_tag_pipe (
    .clk                     (clk),
    .reset                   (reset),
    .snoop_valid             (snp_valid_q),
    .snoop_line              (snp_line_q),
    .snoop_id                (snp_id_q),
    .fetch_valid             (fetch_valid),
    .fetch_kind              (fetch_kind),
    .fetch_ring              (fetch_ring),
    .fetch_line              (fetch_line),
    .fetch_pop               (fetch_pop),
    .refetch_valid           (refetch_valid),
    .refetch_set             (refetch_set),
    .refetch_way             (refetch_way),
    .refetch_issued          (refetch_issued),
    .refetch_issued_way      (refetch_issued_way),
    .bank                    (bank),
    .lookup_line             (lookup_line),
    .lookup_set              (lookup_set),
    .buffer_match            (buffer_match),
    .buffer_reserved         (buffer_reserved),
    .buffer_free_found       (free_found),
    .buffer_commit_found     (commit_found),
    .buffer_commit_candidate (commit_candidate),
    .buffer_tag              (buffer_tag),
    .buffer_ring             (buffer_ring),
    .buffer_parity           (buffer_parity),
    .buffer_set              (buffer_set),
    .buffer_way              (buffer_way),
    .buffer_head             (buffer_head),
    .buffer_snooped          (buffer_snooped),
    .buffer_forward          (buffer_forward),
    .buffer_mark_snooped     (buffer_mark_snooped),
    .buffer_head_on          (buffer_head_on),
    .buffer_head_off         (buffer_head_off),
    .buffer_forward_on       (buffer_forward_on),
    .allocate                (allocate),
    .allocate_line           (allocate_line),
    .allocate_ring           (allocate_ring),
    .allocate_parity         (allocate_parity),
    .allocate_reason         (allocate_reason),
    .allocate_head           (allocate_head),
    .allocate_has_way        (allocate_has_way),
    .allocate_way            (allocate_way),
    .commit                  (commit),
    .commit_buffer           (commit_buffer),
    .way_valid               (way_valid),
    .way_head                (way_head),
    .way_pending             (way_pending),
    .valid_on                (valid_on),
    .valid_off               (valid_off),
    .pending_on              (pending_on),
    .pending_off             (pending_off),
    .head_on                 (head_on),
    .head_off                (head_off),
    .read_busy               (read_busy),
    .read_ending             (read_ending),
    .read_set                (read_set),
    .read_way                (read_way),
    .read_load               (read_load),
    .read_load_way           (read_load_way),
    .read_load_ring          (read_load_ring),
    .rsp_valid               (rsp_valid),
    .rsp_id                  (rsp_id),
    .rsp_hit                 (rsp_hit),
    .rsp_pending             (rsp_pending)
  );

  dre_bank_line_state u_line_state (
    .clk            (clk),
    .reset          (reset),
    .action_set     (lookup_set),
    .valid_on       (valid_on),
    .valid_off      (valid_off),
    .pending_on     (pending_on),
    .pending_off    (pending_off),
    .head_on        (head_on),
    .head_off       (head_off),
    .way_valid      (way_valid),
    .way_head       (way_head),
    .way_pending    (way_pending),
    .invalidate     (invalidate),
    .invalidate_set (invalidate_set),
    .invalidate_way (invalidate_way),
    .pending        (pending)
  );

  dre_bank_fill_buffers #(
    .FILL_BUFFERS (FILL_BUFFERS),
    .FILL_STORES  (FILL_STORES)
  ) u_fill_buffers (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .allocate         (allocate),
    .allocate_line    (allocate_line),
    .allocate_set     (lookup_set),
    .allocate_ring    (allocate_ring),
    .allocate_parity  (allocate_parity),
    .allocate_reason  (allocate_reason),
    .allocate_head    (allocate_head),
    .allocate_has_way (allocate_has_way),
    .allocate_way     (allocate_way),
    .free_found       (free_found),
    .lookup_line      (lookup_line),
    .lookup_set       (lookup_set),
    .match            (buffer_match),
    .reserved         (buffer_reserved),
    .mark_snooped     (buffer_mark_snooped),
    .head_on          (buffer_head_on),
    .head_off         (buffer_head_off),
    .forward_on       (buffer_forward_on),
    .head_ring        (allocate_ring),
    .commit           (commit),
    .commit_buffer    (commit_buffer),
    .sent             (sent),
    .sent_buffer      (request_buffer),
    .written          (written),
    .written_buffer   (written_buffer),
    .forwarded        (forwarded),
    .forwarded_buffer (forwarded_buffer),
    .fill_valid       (fil_valid_q),
    .fill_buffer      (fil_buffer_q),
    .fill_data        (fil_data_q),
    .fill_forward     (fill_forward),
    .read_waiting     (read_request),
    .request_found    (request_found),
    .request_buffer   (request_buffer),
    .install_found    (install_found),
    .install_buffer   (install_buffer),
    .commit_found     (commit_found),
    .commit_candidate (commit_candidate),
    .forward_found    (forward_found),
    .forward_buffer   (forward_buffer),
    .buffer_line      (buffer_line),
    .buffer_set       (buffer_set),
    .buffer_ring      (buffer_ring),
    .buffer_parity    (buffer_parity),
    .buffer_reason    (buffer_reason),
    .buffer_way       (buffer_way),
    .buffer_has_way   (buffer_has_way),
    .buffer_head      (buffer_head),
    .buffer_snooped   (buffer_snooped),
    .buffer_forward   (buffer_forward),
    .buffer_store     (buffer_store),
    .store_data       (store_data)
  );

  for (genvar index = 0; index < FILL_BUFFERS; index++) begin : g_buffer_tag
    assign buffer_tag[index] = buffer_line[index][41:7];
  end

  dre_bank_read_request u_read_request (
    .clk            (clk),
    .reset          (reset),
    .request_found  (request_found),
    .request_buffer (request_buffer),
    .request_line   (buffer_line[request_buffer]),
    .request_reason (buffer_reason[request_buffer]),
    .sent           (sent),
    .credit_return  (rdq_credit_q),
    .rdq_valid      (rdq_valid),
    .rdq_line       (rdq_line),
    .rdq_buffer     (rdq_buffer),
    .rdq_reason     (rdq_reason)
  );

  dre_bank_data_array #(
    .FILL_BUFFERS (FILL_BUFFERS),
    .FILL_STORES  (FILL_STORES)
  ) u_data_array (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .install_found     (install_found),
    .install_buffer    (install_buffer),
    .buffer_store      (buffer_store),
    .store_data        (store_data),
    .buffer_set        (buffer_set),
    .buffer_way        (buffer_way),
    .written           (written),
    .written_buffer    (written_buffer),
    .read_load         (read_load),
    .read_load_set     (lookup_set),
    .read_load_way     (read_load_way),
    .read_load_line    (lookup_line),
    .read_load_ring    (read_load_ring),
    .read_busy         (read_busy),
    .read_ending       (read_ending),
    .read_set          (read_set),
    .read_way          (read_way),
    .read_line         (read_line),
    .read_ring         (read_ring),
    .read_request      (read_request),
    .read_grant        (read_grant),
    .read_data         (read_data),
    .read_low_ready    (read_low_ready),
    .read_high_ready   (read_high_ready),
    .read_deliver      (read_deliver),
    .inject_valid      (cfg_inject_valid_q),
    .inject_mode       (cfg_inject_mode_q),
    .ecc_corrected     (cfg_ecc_corrected),
    .ecc_uncorrectable (cfg_ecc_uncorrectable),
    .invalidate        (invalidate),
    .invalidate_set    (invalidate_set),
    .invalidate_way    (invalidate_way)
  );

  dre_bank_line_out #(
    .FILL_BUFFERS (FILL_BUFFERS),
    .FILL_STORES  (FILL_STORES)
  ) u_line_out (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .ack              (lin_ack_q),
    .fill_forward     (fill_forward),
    .fill_buffer      (fil_buffer_q),
    .fill_data        (fil_data_q),
    .forward_found    (forward_found),
    .forward_buffer   (forward_buffer),
    .buffer_store     (buffer_store),
    .store_data       (store_data),
    .buffer_line      (buffer_line),
    .buffer_ring      (buffer_ring),
    .buffer_has_way   (buffer_has_way),
    .forwarded        (forwarded),
    .forwarded_buffer (forwarded_buffer),
    .read_request     (read_request),
    .read_grant       (read_grant),
    .read_line        (read_line),
    .read_ring        (read_ring),
    .read_data        (read_data),
    .read_low_ready   (read_low_ready),
    .read_high_ready  (read_high_ready),
    .read_deliver     (read_deliver),
    .lin_valid        (lin_valid),
    .lin_ring         (lin_ring),
    .lin_line         (lin_line),
    .lin_held         (lin_held),
    .lin_data         (lin_data)
  );

endmodule
