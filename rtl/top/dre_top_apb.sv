module dre_top_apb (
  input  logic        apb_pclk,
  input  logic        hold,
  input  logic        rst_pin_n,
  input  logic        scan_en,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        request_toggle,
  output logic [11:0] request_address,
  output logic [31:0] request_wdata,
  output logic        request_write,
  input  logic        acknowledge_toggle,
  input  logic [31:0] response_rdata,
  input  logic        response_error
);

  logic acknowledge_seen;
  logic waiting;
  logic start;
  logic complete;
  logic request_clk;
  logic rdata_clk;

  dre_sync u_acknowledge_sync (
    .clk      (apb_pclk),
    .reset    (hold),
    .async_in (acknowledge_toggle),
    .sync_out (acknowledge_seen)
  );

  assign start = !hold && !waiting && !apb_pready && apb_psel;
  assign complete = !hold && waiting && acknowledge_seen == request_toggle;

  // handshake and completion
  // While held, every access is answered at once with an error and the request
  // toggle stays 0, so that neither reset alone can repeat or invent an access.
  // The rst_n pin is sampled at completion without a synchronizer, because the
  // acknowledge can arrive before the synchronized reset holds this side, and the
  // reset would then undo an access that completed without an error.
  always_ff @(posedge apb_pclk) begin
    if (hold) begin
      request_toggle <= 1'b0;
      waiting <= 1'b0;
      apb_pready <= apb_psel && !(apb_pready && apb_penable);
      apb_pslverr <= 1'b1;
    end else begin
      if (start) begin
        request_toggle <= !request_toggle;
        waiting <= 1'b1;
      end else if (complete) begin
        waiting <= 1'b0;
      end
      apb_pready <= complete || (apb_pready && !(apb_psel && apb_penable));
      if (complete) begin
        apb_pslverr <= response_error || !rst_pin_n;
      end
    end
  end

  // request held for the clk side
  dre_clock_gate u_request_gate (
    .clk         (apb_pclk),
    .enable      (start),
    .scan_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_address <= apb_paddr;
    request_wdata <= apb_pwdata;
    request_write <= apb_pwrite;
  end

  // read data
  dre_clock_gate u_rdata_gate (
    .clk         (apb_pclk),
    .enable      (hold || complete),
    .scan_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (hold || !rst_pin_n) begin
      apb_prdata <= '0;
    end else begin
      apb_prdata <= response_rdata;
    end
  end

endmodule
