module dre_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_enable,
  output logic gated_clk
);

  logic enable_latched;

  // latch is open while clk is low, so the enable is stable through the high phase
  always_latch begin
    if (!clk) begin
      enable_latched = enable | scan_enable;
    end
  end

  assign gated_clk = clk & enable_latched;

endmodule
