module dre_bank_refetch_select (
  input  logic         clk,
  input  logic         reset,
  input  logic [127:0] pending,
  input  logic         issued,
  input  logic [4:0]   issued_set,
  output logic         candidate_valid,
  output logic [4:0]   candidate_set,
  output logic [1:0]   candidate_way
);

  logic [4:0]  pointer;
  logic [31:0] set_pending;
  logic [31:0] set_ahead;
  logic [31:0] set_choice;
  logic [4:0]  set_next;
  logic [3:0]  way_pending;
  logic [1:0]  way_next;

  always_comb begin
    for (int set = 0; set < 32; set++) begin
      set_pending[set] = |pending[4 * set +: 4];
    end
  end

  // round robin over sets, starting at the set after the last one issued
  assign set_ahead = set_pending & ({32{1'b1}} << pointer);
  assign set_choice = (|set_ahead) ? set_ahead : set_pending;

  always_comb begin
    set_next = 5'd0;
    for (int set = 31; set >= 0; set--) begin
      if (set_choice[set]) begin
        set_next = 5'(set);
      end
    end
  end

  // lowest way of that set
  assign way_pending = pending[{set_next, 2'b00} +: 4];

  always_comb begin
    way_next = 2'd0;
    for (int way = 3; way >= 0; way--) begin
      if (way_pending[way]) begin
        way_next = 2'(way);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pointer <= 5'd0;
      candidate_valid <= 1'b0;
    end else begin
      if (issued) begin
        pointer <= issued_set + 5'd1;
      end
      candidate_valid <= |set_pending;
    end
  end

  always_ff @(posedge clk) begin
    candidate_set <= set_next;
    candidate_way <= way_next;
  end

endmodule
