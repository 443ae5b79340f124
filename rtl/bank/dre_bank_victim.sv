module dre_bank_victim (
  input  logic       clk,
  input  logic       reset,
  input  logic [3:0] way_valid,
  input  logic [3:0] way_head,
  input  logic [3:0] way_pending,
  input  logic [3:0] way_blocked,
  input  logic       take,
  output logic       found,
  output logic [1:0] way,
  output logic       evict
);

  logic [1:0] pointer;
  logic [3:0] empty;
  logic [3:0] evictable;
  logic [1:0] empty_way;
  logic [1:0] evict_way;

  assign empty = ~way_valid & ~way_pending & ~way_blocked;
  assign evictable = way_valid & ~way_head & ~way_pending & ~way_blocked;

  // lowest empty way
  always_comb begin
    empty_way = 2'd0;
    for (int index = 3; index >= 0; index--) begin
      if (empty[index]) begin
        empty_way = 2'(index);
      end
    end
  end

  // first evictable way at or after the pointer
  always_comb begin
    evict_way = pointer;
    for (int offset = 3; offset >= 0; offset--) begin
      if (evictable[pointer + 2'(offset)]) begin
        evict_way = pointer + 2'(offset);
      end
    end
  end

  assign found = (|empty) | (|evictable);
  assign evict = ~(|empty);
  assign way = (|empty) ? empty_way : evict_way;

  always_ff @(posedge clk) begin
    if (reset) begin
      pointer <= 2'd0;
    end else if (take && evict) begin
      pointer <= way + 2'd1;
    end
  end

endmodule
