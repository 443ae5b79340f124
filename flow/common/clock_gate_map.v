module dre_clock_gate_cell (
  input  clk,
  input  enable,
  input  scan_enable,
  output gated_clk
);

  ICGx2_ASAP7_75t_L cell (
    .CLK(clk),
    .ENA(enable),
    .SE(scan_enable),
    .GCLK(gated_clk)
  );

endmodule
