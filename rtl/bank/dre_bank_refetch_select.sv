module dre_bank_refetch_select (
  input  logic         clk,
  input  logic         reset,
  input  logic [127:0] pending,
  input  logic         issued,
  input  logic [4:0]   issued_set,
  input  logic [1:0]   issued_way,
  output logic         candidate_valid,
  output logic [4:0]   candidate_set,
  output logic [1:0]   candidate_way
);

  logic [4:0]   pointer_set;
  logic [1:0]   pointer_way;
  logic [3:0]   way_from;
  logic [127:0] ahead;
  logic         ahead_found;
  logic [127:0] choice;
  logic [31:0]  set_choice;
  logic [31:0][1:0] set_first_way;
  logic [4:0]   set_next;

  // round robin over set and way pairs, starting at the pair after the last one issued
  assign way_from = 4'b1111 << pointer_way;

  always_comb begin
    for (int set = 0; set < 32; set++) begin
      for (int way = 0; way < 4; way++) begin
        ahead[4 * set + way] = pending[4 * set + way]
          && ((5'(set) > pointer_set) || ((5'(set) == pointer_set) && way_from[way]));
      end
    end
  end

  assign ahead_found = |ahead;
  assign choice = ahead_found ? ahead : pending;

  // lowest way of every set, in parallel with the set choice
  always_comb begin
    for (int set = 0; set < 32; set++) begin
      set_choice[set] = |choice[4 * set +: 4];
      set_first_way[set] = 2'd0;
      for (int way = 3; way >= 0; way--) begin
        if (choice[4 * set + way]) begin
          set_first_way[set] = 2'(way);
        end
      end
    end
  end

  always_comb begin
    set_next = 5'd0;
    for (int set = 31; set >= 0; set--) begin
      if (set_choice[set]) begin
        set_next = 5'(set);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pointer_set <= 5'd0;
      pointer_way <= 2'd0;
      candidate_valid <= 1'b0;
    end else begin
      if (issued) begin
        {pointer_set, pointer_way} <= {issued_set, issued_way} + 7'd1;
      end
      candidate_valid <= |pending;
    end
  end

  always_ff @(posedge clk) begin
    candidate_set <= set_next;
    candidate_way <= set_first_way[set_next];
  end

endmodule
