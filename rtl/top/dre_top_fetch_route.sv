module dre_top_fetch_route (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        ring_ftq_valid,
  input  logic [1:0]  ring_ftq_kind,
  input  logic [5:0]  ring_ftq_ring,
  input  logic [41:0] ring_ftq_line,
  output logic [3:0]  ring_ftq_credit,
  output logic [3:0]  bank_ftq_valid,
  output logic [1:0]  bank_ftq_kind,
  output logic [5:0]  bank_ftq_ring,
  output logic [41:0] bank_ftq_line,
  input  logic [3:0]  bank_ftq_credit
);

  logic request_clk;

  // requests to the bank of their line
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_ftq_valid <= '0;
    end else begin
      for (int bank = 0; bank < 4; bank++) begin
        bank_ftq_valid[bank] <= ring_ftq_valid && ring_ftq_line[1:0] == 2'(bank);
      end
    end
  end

  dre_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (ring_ftq_valid),
    .scan_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    bank_ftq_kind <= ring_ftq_kind;
    bank_ftq_ring <= ring_ftq_ring;
    bank_ftq_line <= ring_ftq_line;
  end

  // credits back to the ring partition
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_ftq_credit <= '0;
    end else begin
      ring_ftq_credit <= bank_ftq_credit;
    end
  end

endmodule
