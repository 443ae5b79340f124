module dre_top_line_half (
  input  logic              clk,
  input  logic              scan_en,
  input  logic              load,
  input  logic              upper,
  input  logic [1:0][5:0]   bank_lin_ring,
  input  logic [1:0][41:0]  bank_lin_line,
  input  logic [1:0]        bank_lin_held,
  input  logic [1:0][511:0] bank_lin_data,
  output logic [5:0]        half_ring,
  output logic [41:0]       half_line,
  output logic              half_held,
  output logic [511:0]      half_data
);

  logic half_clk;

  dre_clock_gate u_half_gate (
    .clk         (clk),
    .enable      (load),
    .scan_enable (scan_en),
    .gated_clk   (half_clk)
  );

  always_ff @(posedge half_clk) begin
    half_ring <= bank_lin_ring[upper];
    half_line <= bank_lin_line[upper];
    half_held <= bank_lin_held[upper];
    half_data <= bank_lin_data[upper];
  end

endmodule
