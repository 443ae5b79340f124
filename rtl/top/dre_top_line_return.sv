module dre_top_line_return (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic [3:0]        bank_lin_valid,
  input  logic [3:0][5:0]   bank_lin_ring,
  input  logic [3:0][41:0]  bank_lin_line,
  input  logic [3:0]        bank_lin_held,
  input  logic [3:0][511:0] bank_lin_data,
  output logic [3:0]        lin_ack,
  output logic              ring_lin_valid,
  output logic [5:0]        ring_lin_ring,
  output logic [41:0]       ring_lin_line,
  output logic              ring_lin_held,
  output logic [511:0]      ring_lin_data
);

  logic [3:0]   ack_delayed;
  logic [3:0]   offered;
  logic [1:0]   last_bank;
  logic [1:0]   chosen_bank;
  logic [3:0]   grant;
  logic         half_valid;
  logic         east_taken;
  logic [5:0]   west_ring;
  logic [41:0]  west_line;
  logic         west_held;
  logic [511:0] west_data;
  logic [5:0]   east_ring;
  logic [41:0]  east_line;
  logic         east_held;
  logic [511:0] east_data;
  logic         return_clk;

  // a bank still shows the line it was given an ack for at the two edges after
  assign offered = bank_lin_valid & ~lin_ack & ~ack_delayed;

  // round-robin choice
  always_comb begin
    grant = '0;
    chosen_bank = last_bank;
    for (int step = 4; step >= 1; step--) begin
      if (offered[2'(last_bank + 2'(step))]) begin
        chosen_bank = 2'(last_bank + 2'(step));
      end
    end
    grant[chosen_bank] = offered[chosen_bank];
  end

  // ack and ignore window
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lin_ack <= '0;
      ack_delayed <= '0;
      last_bank <= '0;
      half_valid <= 1'b0;
      ring_lin_valid <= 1'b0;
    end else begin
      lin_ack <= grant;
      ack_delayed <= lin_ack;
      if (|grant) begin
        last_bank <= chosen_bank;
      end
      half_valid <= |grant;
      ring_lin_valid <= half_valid;
    end
  end

  // half registers
  // Each half selects only between its own two banks, so the west and east line
  // buses stay on their own side of u_ring and meet only at the return register.
  dre_top_line_half u_west (
    .clk           (clk),
    .scan_en       (scan_en),
    .load          (grant[0] || grant[1]),
    .upper         (grant[1]),
    .bank_lin_ring (bank_lin_ring[1:0]),
    .bank_lin_line (bank_lin_line[1:0]),
    .bank_lin_held (bank_lin_held[1:0]),
    .bank_lin_data (bank_lin_data[1:0]),
    .half_ring     (west_ring),
    .half_line     (west_line),
    .half_held     (west_held),
    .half_data     (west_data)
  );

  dre_top_line_half u_east (
    .clk           (clk),
    .scan_en       (scan_en),
    .load          (grant[2] || grant[3]),
    .upper         (grant[3]),
    .bank_lin_ring (bank_lin_ring[3:2]),
    .bank_lin_line (bank_lin_line[3:2]),
    .bank_lin_held (bank_lin_held[3:2]),
    .bank_lin_data (bank_lin_data[3:2]),
    .half_ring     (east_ring),
    .half_line     (east_line),
    .half_held     (east_held),
    .half_data     (east_data)
  );

  always_ff @(posedge clk) begin
    east_taken <= grant[2] || grant[3];
  end

  // return register next to u_ring
  dre_clock_gate u_return_gate (
    .clk         (clk),
    .enable      (half_valid),
    .scan_enable (scan_en),
    .gated_clk   (return_clk)
  );

  always_ff @(posedge return_clk) begin
    if (east_taken) begin
      ring_lin_ring <= east_ring;
      ring_lin_line <= east_line;
      ring_lin_held <= east_held;
      ring_lin_data <= east_data;
    end else begin
      ring_lin_ring <= west_ring;
      ring_lin_line <= west_line;
      ring_lin_held <= west_held;
      ring_lin_data <= west_data;
    end
  end

endmodule
