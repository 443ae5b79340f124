module manta_dre (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         lnk_snp_req_valid,
  output logic         lnk_snp_req_ready,
  input  logic [63:0]  lnk_snp_req_data,
  output logic         lnk_snp_rsp_valid,
  input  logic         lnk_snp_rsp_ready,
  output logic [15:0]  lnk_snp_rsp_data,
  output logic         lnk_rd_req_valid,
  input  logic         lnk_rd_req_ready,
  output logic [79:0]  lnk_rd_req_data,
  input  logic         lnk_rd_dat_valid,
  output logic         lnk_rd_dat_ready,
  input  logic [511:0] lnk_rd_dat_data,
  input  logic [7:0]   lnk_rd_dat_tag,
  output logic         dsc_valid,
  output logic [127:0] dsc_data,
  output logic [5:0]   dsc_ring,
  input  logic         dsc_credit,
  input  logic         apb_pclk,
  input  logic         apb_presetn,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [34:0]  scan_in,
  output logic [34:0]  scan_out
);

  // resets and handshake holds
  logic       clk_reset_n;
  logic       top_rst_n;
  logic [3:0] bank_rst_n;
  logic       ring_rst_n;
  logic       both_reset_n;
  logic       clk_handshake_hold;
  logic       apb_handshake_hold;
  logic [2:0] generation;

  // tags at the link
  logic             request_sent;
  logic [7:0]       request_sent_tag;
  logic             data_returned;
  logic [7:0]       data_returned_tag;
  logic [3:0][5:0]  tag_busy;
  logic             data_accepted;

  // bank side
  logic [3:0]        snp_valid;
  logic [41:0]       snp_line;
  logic [7:0]        snp_id;
  logic [3:0]        rsp_valid;
  logic [3:0][7:0]   rsp_id;
  logic [3:0]        rsp_hit;
  logic [3:0]        rsp_pending;
  logic [3:0]        response_sent;
  logic [3:0]        rdq_valid;
  logic [3:0][41:0]  rdq_line;
  logic [3:0][2:0]   rdq_buffer;
  logic [3:0][1:0]   rdq_reason;
  logic [3:0]        rdq_credit;
  logic [3:0]        fil_valid;
  logic [2:0]        fil_buffer;
  logic [511:0]      fil_data;
  logic [3:0]        bank_lin_valid;
  logic [3:0][5:0]   bank_lin_ring;
  logic [3:0][41:0]  bank_lin_line;
  logic [3:0]        bank_lin_held;
  logic [3:0][511:0] bank_lin_data;
  logic [3:0]        lin_ack;
  logic [3:0]        bank_ftq_valid;
  logic [1:0]        bank_ftq_kind;
  logic [5:0]        bank_ftq_ring;
  logic [41:0]       bank_ftq_line;
  logic [3:0]        bank_ftq_credit;
  logic [3:0]        cfg_inject_valid;
  logic [1:0]        cfg_inject_mode;
  logic [3:0]        cfg_ecc_corrected;
  logic [3:0]        cfg_ecc_uncorrectable;

  // ring side
  logic         ring_lin_valid;
  logic [5:0]   ring_lin_ring;
  logic [41:0]  ring_lin_line;
  logic         ring_lin_held;
  logic [511:0] ring_lin_data;
  logic         ring_ftq_valid;
  logic [1:0]   ring_ftq_kind;
  logic [5:0]   ring_ftq_ring;
  logic [41:0]  ring_ftq_line;
  logic [3:0]   ring_ftq_credit;
  logic         ring_dsc_valid;
  logic [127:0] ring_dsc_data;
  logic [5:0]   ring_dsc_ring;
  logic         ring_dsc_credit;
  logic         cfg_valid;
  logic         cfg_write;
  logic [9:0]   cfg_addr;
  logic [31:0]  cfg_wdata;
  logic         cfg_done;
  logic         cfg_error;
  logic [31:0]  cfg_rdata;
  logic [1:0]   cfg_window;
  logic [7:0]   cfg_interval;

  // register crossing
  logic        request_toggle;
  logic [11:0] request_address;
  logic [31:0] request_wdata;
  logic        request_write;
  logic        acknowledge_toggle;
  logic [31:0] response_rdata;
  logic        response_error;

  // port fields
  logic [9:0]  snoop_response;
  logic [51:0] read_request;
  logic        unused_inputs;

  dre_top_reset u_reset (
    .clk                (clk),
    .apb_pclk           (apb_pclk),
    .rst_n              (rst_n),
    .apb_presetn        (apb_presetn),
    .test_mode          (test_mode),
    .clk_reset_n        (clk_reset_n),
    .top_rst_n          (top_rst_n),
    .bank_rst_n         (bank_rst_n),
    .ring_rst_n         (ring_rst_n),
    .both_reset_n       (both_reset_n),
    .clk_handshake_hold (clk_handshake_hold),
    .apb_handshake_hold (apb_handshake_hold)
  );

  // six buffer codes, the most fill buffers that a bank can have
  dre_top_generation #(
    .BUFFERS (6)
  ) u_generation (
    .clk           (clk),
    .clk_reset_n   (clk_reset_n),
    .top_rst_n     (top_rst_n),
    .both_reset_n  (both_reset_n),
    .request_sent  (request_sent),
    .request_tag   (request_sent_tag),
    .data_returned (data_returned),
    .data_tag      (data_returned_tag),
    .generation    (generation),
    .tag_busy      (tag_busy),
    .data_accepted (data_accepted)
  );

  // link ports
  // The raw rst_n pin clears the port valid and ready flops from the first edge after
  // it falls, and top_rst_n holds them until three edges after it rises, so they are
  // released synchronously. Transfers taken before the rest of the top is reset are lost.
  dre_top_snoop u_snoop (
    .clk               (clk),
    .rst_n             (top_rst_n),
    .rst_pin_n         (rst_n),
    .scan_en           (scan_en),
    .lnk_snp_req_valid (lnk_snp_req_valid),
    .lnk_snp_req_ready (lnk_snp_req_ready),
    .lnk_snp_req_data  (lnk_snp_req_data[49:0]),
    .lnk_snp_rsp_valid (lnk_snp_rsp_valid),
    .lnk_snp_rsp_ready (lnk_snp_rsp_ready),
    .lnk_snp_rsp_data  (snoop_response),
    .snp_valid         (snp_valid),
    .snp_line          (snp_line),
    .snp_id            (snp_id),
    .rsp_valid         (rsp_valid),
    .rsp_id            (rsp_id),
    .rsp_hit           (rsp_hit),
    .rsp_pending       (rsp_pending),
    .response_sent     (response_sent)
  );

  assign lnk_snp_rsp_data = {6'd0, snoop_response};

  dre_top_read_request u_read_request (
    .clk              (clk),
    .rst_n            (top_rst_n),
    .rst_pin_n        (rst_n),
    .scan_en          (scan_en),
    .generation       (generation),
    .tag_busy         (tag_busy),
    .rdq_valid        (rdq_valid),
    .rdq_line         (rdq_line),
    .rdq_buffer       (rdq_buffer),
    .rdq_reason       (rdq_reason),
    .rdq_credit       (rdq_credit),
    .rsp_valid        (rsp_valid),
    .response_sent    (response_sent),
    .lnk_rd_req_valid (lnk_rd_req_valid),
    .lnk_rd_req_ready (lnk_rd_req_ready),
    .lnk_rd_req_data  (read_request),
    .request_sent     (request_sent),
    .request_sent_tag (request_sent_tag)
  );

  assign lnk_rd_req_data = {28'd0, read_request};

  dre_top_read_data u_read_data (
    .clk               (clk),
    .rst_n             (top_rst_n),
    .rst_pin_n         (rst_n),
    .scan_en           (scan_en),
    .data_accepted     (data_accepted),
    .lnk_rd_dat_valid  (lnk_rd_dat_valid),
    .lnk_rd_dat_ready  (lnk_rd_dat_ready),
    .lnk_rd_dat_data   (lnk_rd_dat_data),
    .lnk_rd_dat_tag    (lnk_rd_dat_tag),
    .fil_valid         (fil_valid),
    .fil_buffer        (fil_buffer),
    .fil_data          (fil_data),
    .data_returned     (data_returned),
    .data_returned_tag (data_returned_tag)
  );

  // crossbars and routing between partitions
  dre_top_line_return u_line_return (
    .clk            (clk),
    .rst_n          (top_rst_n),
    .scan_en        (scan_en),
    .bank_lin_valid (bank_lin_valid),
    .bank_lin_ring  (bank_lin_ring),
    .bank_lin_line  (bank_lin_line),
    .bank_lin_held  (bank_lin_held),
    .bank_lin_data  (bank_lin_data),
    .lin_ack        (lin_ack),
    .ring_lin_valid (ring_lin_valid),
    .ring_lin_ring  (ring_lin_ring),
    .ring_lin_line  (ring_lin_line),
    .ring_lin_held  (ring_lin_held),
    .ring_lin_data  (ring_lin_data)
  );

  dre_top_fetch_route u_fetch_route (
    .clk             (clk),
    .rst_n           (top_rst_n),
    .scan_en         (scan_en),
    .ring_ftq_valid  (ring_ftq_valid),
    .ring_ftq_kind   (ring_ftq_kind),
    .ring_ftq_ring   (ring_ftq_ring),
    .ring_ftq_line   (ring_ftq_line),
    .ring_ftq_credit (ring_ftq_credit),
    .bank_ftq_valid  (bank_ftq_valid),
    .bank_ftq_kind   (bank_ftq_kind),
    .bank_ftq_ring   (bank_ftq_ring),
    .bank_ftq_line   (bank_ftq_line),
    .bank_ftq_credit (bank_ftq_credit)
  );

  dre_top_descriptor u_descriptor (
    .clk             (clk),
    .rst_n           (top_rst_n),
    .rst_pin_n       (rst_n),
    .ring_dsc_valid  (ring_dsc_valid),
    .ring_dsc_data   (ring_dsc_data),
    .ring_dsc_ring   (ring_dsc_ring),
    .ring_dsc_credit (ring_dsc_credit),
    .dsc_valid       (dsc_valid),
    .dsc_data        (dsc_data),
    .dsc_ring        (dsc_ring),
    .dsc_credit      (dsc_credit)
  );

  // registers
  dre_top_apb u_apb (
    .apb_pclk           (apb_pclk),
    .hold               (apb_handshake_hold),
    .rst_pin_n          (rst_n),
    .scan_en            (scan_en),
    .apb_psel           (apb_psel),
    .apb_penable        (apb_penable),
    .apb_pwrite         (apb_pwrite),
    .apb_paddr          (apb_paddr),
    .apb_pwdata         (apb_pwdata),
    .apb_prdata         (apb_prdata),
    .apb_pready         (apb_pready),
    .apb_pslverr        (apb_pslverr),
    .request_toggle     (request_toggle),
    .request_address    (request_address),
    .request_wdata      (request_wdata),
    .request_write      (request_write),
    .acknowledge_toggle (acknowledge_toggle),
    .response_rdata     (response_rdata),
    .response_error     (response_error)
  );

  dre_top_registers u_registers (
    .clk                   (clk),
    .rst_n                 (top_rst_n),
    .hold                  (clk_handshake_hold),
    .scan_en               (scan_en),
    .request_toggle        (request_toggle),
    .request_address       (request_address),
    .request_wdata         (request_wdata),
    .request_write         (request_write),
    .acknowledge_toggle    (acknowledge_toggle),
    .response_rdata        (response_rdata),
    .response_error        (response_error),
    .generation            (generation),
    .cfg_valid             (cfg_valid),
    .cfg_write             (cfg_write),
    .cfg_addr              (cfg_addr),
    .cfg_wdata             (cfg_wdata),
    .cfg_done              (cfg_done),
    .cfg_error             (cfg_error),
    .cfg_rdata             (cfg_rdata),
    .cfg_window            (cfg_window),
    .cfg_interval          (cfg_interval),
    .cfg_inject_valid      (cfg_inject_valid),
    .cfg_inject_mode       (cfg_inject_mode),
    .cfg_ecc_corrected     (cfg_ecc_corrected),
    .cfg_ecc_uncorrectable (cfg_ecc_uncorrectable)
  );

  // scan
  // The top's own chains (bits 5 to 0) are stitched after synthesis, so their
  // outputs are tied low here and their inputs are left open.
  assign scan_out[5:0] = '0;
  assign unused_inputs = ^{lnk_snp_req_data[63:50], scan_in[5:0]};

  // partitions
  dre_bank u_bank0 (
    .clk                   (clk),
    .rst_n                 (bank_rst_n[0]),
    .scan_en               (scan_en),
    .scan_in               (scan_in[11:6]),
    .scan_out              (scan_out[11:6]),
    .snp_valid             (snp_valid[0]),
    .snp_line              (snp_line),
    .snp_id                (snp_id),
    .rsp_valid             (rsp_valid[0]),
    .rsp_id                (rsp_id[0]),
    .rsp_hit               (rsp_hit[0]),
    .rsp_pending           (rsp_pending[0]),
    .rdq_valid             (rdq_valid[0]),
    .rdq_line              (rdq_line[0]),
    .rdq_buffer            (rdq_buffer[0]),
    .rdq_reason            (rdq_reason[0]),
    .rdq_credit            (rdq_credit[0]),
    .fil_valid             (fil_valid[0]),
    .fil_buffer            (fil_buffer),
    .fil_data              (fil_data),
    .lin_valid             (bank_lin_valid[0]),
    .lin_ring              (bank_lin_ring[0]),
    .lin_line              (bank_lin_line[0]),
    .lin_held              (bank_lin_held[0]),
    .lin_data              (bank_lin_data[0]),
    .lin_ack               (lin_ack[0]),
    .ftq_valid             (bank_ftq_valid[0]),
    .ftq_kind              (bank_ftq_kind),
    .ftq_ring              (bank_ftq_ring),
    .ftq_line              (bank_ftq_line),
    .ftq_credit            (bank_ftq_credit[0]),
    .cfg_inject_valid      (cfg_inject_valid[0]),
    .cfg_inject_mode       (cfg_inject_mode),
    .cfg_ecc_corrected     (cfg_ecc_corrected[0]),
    .cfg_ecc_uncorrectable (cfg_ecc_uncorrectable[0])
  );

  dre_bank u_bank1 (
    .clk                   (clk),
    .rst_n                 (bank_rst_n[1]),
    .scan_en               (scan_en),
    .scan_in               (scan_in[17:12]),
    .scan_out              (scan_out[17:12]),
    .snp_valid             (snp_valid[1]),
    .snp_line              (snp_line),
    .snp_id                (snp_id),
    .rsp_valid             (rsp_valid[1]),
    .rsp_id                (rsp_id[1]),
    .rsp_hit               (rsp_hit[1]),
    .rsp_pending           (rsp_pending[1]),
    .rdq_valid             (rdq_valid[1]),
    .rdq_line              (rdq_line[1]),
    .rdq_buffer            (rdq_buffer[1]),
    .rdq_reason            (rdq_reason[1]),
    .rdq_credit            (rdq_credit[1]),
    .fil_valid             (fil_valid[1]),
    .fil_buffer            (fil_buffer),
    .fil_data              (fil_data),
    .lin_valid             (bank_lin_valid[1]),
    .lin_ring              (bank_lin_ring[1]),
    .lin_line              (bank_lin_line[1]),
    .lin_held              (bank_lin_held[1]),
    .lin_data              (bank_lin_data[1]),
    .lin_ack               (lin_ack[1]),
    .ftq_valid             (bank_ftq_valid[1]),
    .ftq_kind              (bank_ftq_kind),
    .ftq_ring              (bank_ftq_ring),
    .ftq_line              (bank_ftq_line),
    .ftq_credit            (bank_ftq_credit[1]),
    .cfg_inject_valid      (cfg_inject_valid[1]),
    .cfg_inject_mode       (cfg_inject_mode),
    .cfg_ecc_corrected     (cfg_ecc_corrected[1]),
    .cfg_ecc_uncorrectable (cfg_ecc_uncorrectable[1])
  );

  dre_ring u_ring (
    .clk          (clk),
    .rst_n        (ring_rst_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in[22:18]),
    .scan_out     (scan_out[22:18]),
    .lin_valid    (ring_lin_valid),
    .lin_ring     (ring_lin_ring),
    .lin_line     (ring_lin_line),
    .lin_held     (ring_lin_held),
    .lin_data     (ring_lin_data),
    .ftq_valid    (ring_ftq_valid),
    .ftq_kind     (ring_ftq_kind),
    .ftq_ring     (ring_ftq_ring),
    .ftq_line     (ring_ftq_line),
    .ftq_credit   (ring_ftq_credit),
    .dsc_valid    (ring_dsc_valid),
    .dsc_data     (ring_dsc_data),
    .dsc_ring     (ring_dsc_ring),
    .dsc_credit   (ring_dsc_credit),
    .cfg_valid    (cfg_valid),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_done     (cfg_done),
    .cfg_error    (cfg_error),
    .cfg_rdata    (cfg_rdata),
    .cfg_window   (cfg_window),
    .cfg_interval (cfg_interval)
  );

  dre_bank u_bank2 (
    .clk                   (clk),
    .rst_n                 (bank_rst_n[2]),
    .scan_en               (scan_en),
    .scan_in               (scan_in[28:23]),
    .scan_out              (scan_out[28:23]),
    .snp_valid             (snp_valid[2]),
    .snp_line              (snp_line),
    .snp_id                (snp_id),
    .rsp_valid             (rsp_valid[2]),
    .rsp_id                (rsp_id[2]),
    .rsp_hit               (rsp_hit[2]),
    .rsp_pending           (rsp_pending[2]),
    .rdq_valid             (rdq_valid[2]),
    .rdq_line              (rdq_line[2]),
    .rdq_buffer            (rdq_buffer[2]),
    .rdq_reason            (rdq_reason[2]),
    .rdq_credit            (rdq_credit[2]),
    .fil_valid             (fil_valid[2]),
    .fil_buffer            (fil_buffer),
    .fil_data              (fil_data),
    .lin_valid             (bank_lin_valid[2]),
    .lin_ring              (bank_lin_ring[2]),
    .lin_line              (bank_lin_line[2]),
    .lin_held              (bank_lin_held[2]),
    .lin_data              (bank_lin_data[2]),
    .lin_ack               (lin_ack[2]),
    .ftq_valid             (bank_ftq_valid[2]),
    .ftq_kind              (bank_ftq_kind),
    .ftq_ring              (bank_ftq_ring),
    .ftq_line              (bank_ftq_line),
    .ftq_credit            (bank_ftq_credit[2]),
    .cfg_inject_valid      (cfg_inject_valid[2]),
    .cfg_inject_mode       (cfg_inject_mode),
    .cfg_ecc_corrected     (cfg_ecc_corrected[2]),
    .cfg_ecc_uncorrectable (cfg_ecc_uncorrectable[2])
  );

  dre_bank u_bank3 (
    .clk                   (clk),
    .rst_n                 (bank_rst_n[3]),
    .scan_en               (scan_en),
    .scan_in               (scan_in[34:29]),
    .scan_out              (scan_out[34:29]),
    .snp_valid             (snp_valid[3]),
    .snp_line              (snp_line),
    .snp_id                (snp_id),
    .rsp_valid             (rsp_valid[3]),
    .rsp_id                (rsp_id[3]),
    .rsp_hit               (rsp_hit[3]),
    .rsp_pending           (rsp_pending[3]),
    .rdq_valid             (rdq_valid[3]),
    .rdq_line              (rdq_line[3]),
    .rdq_buffer            (rdq_buffer[3]),
    .rdq_reason            (rdq_reason[3]),
    .rdq_credit            (rdq_credit[3]),
    .fil_valid             (fil_valid[3]),
    .fil_buffer            (fil_buffer),
    .fil_data              (fil_data),
    .lin_valid             (bank_lin_valid[3]),
    .lin_ring              (bank_lin_ring[3]),
    .lin_line              (bank_lin_line[3]),
    .lin_held              (bank_lin_held[3]),
    .lin_data              (bank_lin_data[3]),
    .lin_ack               (lin_ack[3]),
    .ftq_valid             (bank_ftq_valid[3]),
    .ftq_kind              (bank_ftq_kind),
    .ftq_ring              (bank_ftq_ring),
    .ftq_line              (bank_ftq_line),
    .ftq_credit            (bank_ftq_credit[3]),
    .cfg_inject_valid      (cfg_inject_valid[3]),
    .cfg_inject_mode       (cfg_inject_mode),
    .cfg_ecc_corrected     (cfg_ecc_corrected[3]),
    .cfg_ecc_uncorrectable (cfg_ecc_uncorrectable[3])
  );

endmodule
