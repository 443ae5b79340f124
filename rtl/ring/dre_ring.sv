module dre_ring (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  // scan chains are stitched after synthesis
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [4:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [4:0]   scan_out,
  input  logic         lin_valid,
  input  logic [5:0]   lin_ring,
  input  logic [41:0]  lin_line,
  input  logic         lin_held,
  input  logic [511:0] lin_data,
  output logic         ftq_valid,
  output logic [1:0]   ftq_kind,
  output logic [5:0]   ftq_ring,
  output logic [41:0]  ftq_line,
  input  logic [3:0]   ftq_credit,
  output logic         dsc_valid,
  output logic [127:0] dsc_data,
  output logic [5:0]   dsc_ring,
  input  logic         dsc_credit,
  input  logic         cfg_valid,
  input  logic         cfg_write,
  // accesses are word aligned
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [9:0]   cfg_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_done,
  output logic         cfg_error,
  output logic [31:0]  cfg_rdata,
  input  logic [1:0]   cfg_window,
  input  logic [7:0]   cfg_interval
);

  // port registers
  logic         rst_n_q;
  logic         line_valid_q;
  logic [5:0]   line_ring_q;
  logic [41:0]  line_address_q;
  logic         line_held_q;
  logic [511:0] line_data_q;
  logic [3:0]   fetch_credit_q;
  logic         descriptor_credit_q;
  logic         config_valid_q;
  logic         config_write_q;
  logic [9:2]   config_address_q;
  logic [31:0]  config_data_q;
  logic [1:0]   window_q;
  logic [7:0]   interval_q;

  // context table
  logic         line_read;
  logic         config_read;
  logic         config_grant;
  logic         server_read;
  logic         server_grant;
  logic [5:0]   server_ring;
  logic [41:0]  read_address;
  logic [11:0]  read_index;
  logic [1:0]   read_slot;
  logic         read_phase;
  logic [41:0]  read_base;
  logic [11:0]  read_last;

  // line queue
  logic         queue_full;
  logic         drop_valid;
  logic [5:0]   drop_ring;
  logic [41:0]  drop_line;
  logic         drop_updated;
  logic         drop_head;
  logic         full_drop;
  logic         tail_missing;
  logic [5:0]   tail_missing_ring;
  logic         front_valid;
  logic         front_stale;
  logic [5:0]   front_ring;
  logic [41:0]  front_line;
  logic [41:0]  front_line_next;
  logic         front_held;
  logic [511:0] front_data;
  logic [41:0]  front_address;
  logic [11:0]  front_index;
  logic [1:0]   front_slot;
  logic         front_phase;
  logic [41:0]  front_base;
  logic [11:0]  front_last;
  logic         front_is_head;
  logic         other_head_copy;

  // extraction
  logic         pop;
  logic         advance;
  logic         update;
  logic         updated;
  logic [41:0]  updated_address;
  logic [11:0]  updated_index;
  logic [1:0]   updated_slot;
  logic         updated_phase;
  logic         moved;
  logic [41:0]  moved_release;
  logic [11:0]  moved_last;
  logic         seen;
  logic         seen_held;
  logic         missing;
  logic         stayed;
  logic [5:0]   last_ring;
  logic         descriptor_valid;
  logic [127:0] descriptor_data;
  logic [5:0]   descriptor_ring;
  logic         staging_full;

  // fetch engine and marks
  logic [63:0]  read_mark;
  logic [63:0]  reread_due;
  logic         event_full;
  logic         pick;
  logic [5:0]   pick_ring;
  logic [5:0]   sequence_query_ring;
  logic [41:0]  sequence_query_line;
  logic         sequence_query_copy;
  logic [41:0]  server_query_line;
  logic         server_query_copy;
  logic         sequence_owe;
  logic         server_owe;

  // register access
  logic [63:0]  enable;
  logic [5:0]   access_ring;
  logic         restart;
  logic [41:0]  restart_address;
  logic         base_write;
  logic [41:0]  base_write_base;
  logic [11:0]  base_write_last;
  logic [2:0]   base_write_fields;
  logic         config_event;
  logic         config_event_enable;
  logic [41:0]  config_event_address;
  logic         config_hold;
  logic         ring_clear;
  logic [5:0]   ring_clear_ring;

  assign scan_out = '0;

  // port registers
  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      line_valid_q <= 1'b0;
      fetch_credit_q <= '0;
      descriptor_credit_q <= 1'b0;
      config_valid_q <= 1'b0;
    end else begin
      line_valid_q <= lin_valid;
      fetch_credit_q <= ftq_credit;
      descriptor_credit_q <= dsc_credit;
      config_valid_q <= cfg_valid;
    end
  end

  always_ff @(posedge clk) begin
    line_ring_q <= lin_ring;
    line_address_q <= lin_line;
    line_held_q <= lin_held;
    line_data_q <= lin_data;
    config_write_q <= cfg_write;
    config_address_q <= cfg_addr[9:2];
    config_data_q <= cfg_wdata;
    window_q <= cfg_window;
    interval_q <= cfg_interval;
  end

  // context table
  assign line_read = line_valid_q;

  // A line dropped on a full queue asks for a READ only if it was its ring's head. The
  // head is taken from the context read of the drop, or assumed when an update of the
  // ring was on its way to the macro.
  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      drop_valid <= 1'b0;
    end else begin
      drop_valid <= line_valid_q && queue_full;
    end
  end

  always_ff @(posedge clk) begin
    drop_ring <= line_ring_q;
    drop_line <= line_address_q;
    drop_updated <= updated && last_ring == line_ring_q;
  end

  assign drop_head = drop_updated || (updated && last_ring == drop_ring) || drop_line == read_address;
  assign full_drop = drop_valid && drop_head;

  dre_ring_context u_context (
    .clk               (clk),
    .line_read         (line_read),
    .line_ring         (line_ring_q),
    .config_read       (config_read),
    .config_ring       (access_ring),
    .config_grant      (config_grant),
    .server_read       (server_read),
    .server_ring       (server_ring),
    .server_grant      (server_grant),
    .read_address      (read_address),
    .read_index        (read_index),
    .read_slot         (read_slot),
    .read_phase        (read_phase),
    .read_base         (read_base),
    .read_last         (read_last),
    .updated           (updated),
    .updated_ring      (last_ring),
    .updated_address   (updated_address),
    .updated_index     (updated_index),
    .updated_slot      (updated_slot),
    .updated_phase     (updated_phase),
    .restart           (restart),
    .restart_address   (restart_address),
    .base_write        (base_write),
    .base_write_base   (base_write_base),
    .base_write_last   (base_write_last),
    .base_write_fields (base_write_fields)
  );

  // line queue
  dre_ring_line_queue u_line_queue (
    .clk                 (clk),
    .rst_n               (rst_n_q),
    .scan_en             (scan_en),
    .in_valid            (line_valid_q),
    .in_ring             (line_ring_q),
    .in_line             (line_address_q),
    .in_held             (line_held_q),
    .in_data             (line_data_q),
    .enable              (enable),
    .full                (queue_full),
    .tail_missing        (tail_missing),
    .tail_missing_ring   (tail_missing_ring),
    .read_address        (read_address),
    .read_index          (read_index),
    .read_slot           (read_slot),
    .read_phase          (read_phase),
    .read_base           (read_base),
    .read_last           (read_last),
    .updated             (updated),
    .updated_ring        (last_ring),
    .updated_address     (updated_address),
    .updated_index       (updated_index),
    .updated_slot        (updated_slot),
    .updated_phase       (updated_phase),
    .moved               (moved),
    .update              (update),
    .front_advance       (advance),
    .pop                 (pop),
    .discard             (ring_clear),
    .discard_ring        (ring_clear_ring),
    .sequence_query_ring (sequence_query_ring),
    .sequence_query_line (sequence_query_line),
    .sequence_query_copy (sequence_query_copy),
    .server_query_ring   (server_ring),
    .server_query_line   (server_query_line),
    .server_query_copy   (server_query_copy),
    .front_valid         (front_valid),
    .front_stale         (front_stale),
    .front_ring          (front_ring),
    .front_line          (front_line),
    .front_line_next     (front_line_next),
    .front_held          (front_held),
    .front_data          (front_data),
    .front_address       (front_address),
    .front_index         (front_index),
    .front_slot          (front_slot),
    .front_phase         (front_phase),
    .front_base          (front_base),
    .front_last          (front_last),
    .front_is_head       (front_is_head),
    .other_head_copy     (other_head_copy)
  );

  // extraction
  dre_ring_extract u_extract (
    .clk              (clk),
    .rst_n            (rst_n_q),
    .front_valid      (front_valid),
    .front_stale      (front_stale),
    .front_ring       (front_ring),
    .front_line       (front_line),
    .front_line_next  (front_line_next),
    .front_held       (front_held),
    .front_data       (front_data),
    .front_address    (front_address),
    .front_index      (front_index),
    .front_slot       (front_slot),
    .front_phase      (front_phase),
    .front_base       (front_base),
    .front_last       (front_last),
    .front_is_head    (front_is_head),
    .other_head_copy  (other_head_copy),
    .enable           (enable),
    .staging_full     (staging_full),
    .config_hold      (config_hold),
    .event_full       (event_full),
    .pop              (pop),
    .advance          (advance),
    .update           (update),
    .updated          (updated),
    .updated_address  (updated_address),
    .updated_index    (updated_index),
    .updated_slot     (updated_slot),
    .updated_phase    (updated_phase),
    .moved            (moved),
    .moved_release    (moved_release),
    .moved_last       (moved_last),
    .seen             (seen),
    .seen_held        (seen_held),
    .missing          (missing),
    .stayed           (stayed),
    .last_ring        (last_ring),
    .descriptor_valid (descriptor_valid),
    .descriptor_data  (descriptor_data),
    .descriptor_ring  (descriptor_ring)
  );

  // staging queue and descriptor port
  dre_ring_staging u_staging (
    .clk              (clk),
    .rst_n            (rst_n_q),
    .descriptor_valid (descriptor_valid),
    .descriptor_data  (descriptor_data),
    .descriptor_ring  (descriptor_ring),
    .staging_full     (staging_full),
    .credit_return    (descriptor_credit_q),
    .dsc_valid        (dsc_valid),
    .dsc_data         (dsc_data),
    .dsc_ring         (dsc_ring)
  );

  // ring marks
  dre_ring_marks u_marks (
    .clk               (clk),
    .rst_n             (rst_n_q),
    .enable            (enable),
    .interval          (interval_q),
    .full_drop         (full_drop),
    .full_drop_ring    (drop_ring),
    .tail_missing      (tail_missing),
    .tail_missing_ring (tail_missing_ring),
    .moved             (moved),
    .seen              (seen),
    .seen_held         (seen_held),
    .missing           (missing),
    .stayed            (stayed),
    .last_ring         (last_ring),
    .pick              (pick),
    .pick_ring         (pick_ring),
    .sequence_owe      (sequence_owe),
    .sequence_owe_ring (sequence_query_ring),
    .server_owe        (server_owe),
    .server_owe_ring   (server_ring),
    .ring_clear        (ring_clear),
    .ring_clear_ring   (ring_clear_ring),
    .read_mark         (read_mark),
    .reread_due        (reread_due)
  );

  // fetch engine
  dre_ring_fetch u_fetch (
    .clk                  (clk),
    .rst_n                (rst_n_q),
    .window               (window_q),
    .enable               (enable),
    .read_mark            (read_mark),
    .reread_due           (reread_due),
    .moved                (moved),
    .stayed               (stayed),
    .last_ring            (last_ring),
    .moved_release        (moved_release),
    .moved_head           (updated_address),
    .moved_index          (updated_index),
    .moved_last           (moved_last),
    .config_event         (config_event),
    .config_event_enable  (config_event_enable),
    .config_event_ring    (access_ring),
    .config_event_address (config_event_address),
    .event_full           (event_full),
    .pick                 (pick),
    .pick_ring            (pick_ring),
    .sequence_query_ring  (sequence_query_ring),
    .sequence_query_line  (sequence_query_line),
    .sequence_query_copy  (sequence_query_copy),
    .server_query_line    (server_query_line),
    .server_query_copy    (server_query_copy),
    .sequence_owe         (sequence_owe),
    .server_owe           (server_owe),
    .server_read          (server_read),
    .server_ring          (server_ring),
    .server_grant         (server_grant),
    .read_address         (read_address),
    .credit_return        (fetch_credit_q),
    .ftq_valid            (ftq_valid),
    .ftq_kind             (ftq_kind),
    .ftq_ring             (ftq_ring),
    .ftq_line             (ftq_line)
  );

  // register access
  dre_ring_config u_config (
    .clk               (clk),
    .rst_n             (rst_n_q),
    .request           (config_valid_q),
    .request_write     (config_write_q),
    .request_address   (config_address_q),
    .request_data      (config_data_q),
    .cfg_done          (cfg_done),
    .cfg_error         (cfg_error),
    .cfg_rdata         (cfg_rdata),
    .enable            (enable),
    .access_ring       (access_ring),
    .read_request      (config_read),
    .read_grant        (config_grant),
    .read_address      (read_address),
    .read_index        (read_index),
    .read_slot         (read_slot),
    .read_phase        (read_phase),
    .read_base         (read_base),
    .read_last         (read_last),
    .restart           (restart),
    .restart_address   (restart_address),
    .base_write        (base_write),
    .base_write_base   (base_write_base),
    .base_write_last   (base_write_last),
    .base_write_fields (base_write_fields),
    .event_push        (config_event),
    .event_enable      (config_event_enable),
    .event_address     (config_event_address),
    .event_full        (event_full),
    .updated           (updated),
    .updated_ring      (last_ring),
    .hold              (config_hold),
    .ring_clear        (ring_clear),
    .ring_clear_ring   (ring_clear_ring)
  );

endmodule
