module dre_top_generation (
  input  logic       clk,
  input  logic       clk_reset_n,
  input  logic       top_rst_n,
  input  logic       both_reset_n,
  output logic [2:0] generation
);

  // no reset of its own: it must survive rst_n alone
  always_ff @(posedge clk) begin
    if (!top_rst_n && !both_reset_n) begin
      generation <= '0;
    end else if (!clk_reset_n && top_rst_n) begin
      generation <= generation + 3'd1;
    end
  end

endmodule
