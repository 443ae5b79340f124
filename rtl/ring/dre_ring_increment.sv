module dre_ring_increment #(
  parameter int WIDTH = 42
) (
  input  logic [WIDTH-1:0] value,
  output logic [WIDTH-1:0] result
);

  logic [WIDTH-2:0] ones;

  // prefix tree of carries
  always_comb begin
    ones = value[WIDTH-2:0];
    for (int span = 1; span < WIDTH - 1; span = span * 2) begin
      ones = ones & ((ones << span) | (((WIDTH-1)'(1) << span) - (WIDTH-1)'(1)));
    end
  end

  assign result = value ^ {ones, 1'b1};

endmodule
