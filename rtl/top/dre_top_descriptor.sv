module dre_top_descriptor (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rst_pin_n,
  input  logic         ring_dsc_valid,
  input  logic [127:0] ring_dsc_data,
  input  logic [5:0]   ring_dsc_ring,
  output logic         ring_dsc_credit,
  output logic         dsc_valid,
  output logic [127:0] dsc_data,
  output logic [5:0]   dsc_ring,
  input  logic         dsc_credit
);

  // descriptor port register
  always_ff @(posedge clk) begin
    if (!rst_n || !rst_pin_n) begin
      dsc_valid <= 1'b0;
    end else begin
      dsc_valid <= ring_dsc_valid;
    end
    dsc_data <= ring_dsc_data;
    dsc_ring <= ring_dsc_ring;
  end

  // credit port register
  always_ff @(posedge clk) begin
    ring_dsc_credit <= dsc_credit;
  end

endmodule
