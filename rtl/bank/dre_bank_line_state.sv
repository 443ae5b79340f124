module dre_bank_line_state (
  input  logic         clk,
  input  logic         reset,

  input  logic [4:0]   action_set,
  input  logic [3:0]   valid_on,
  input  logic [3:0]   valid_off,
  input  logic [3:0]   pending_on,
  input  logic [3:0]   pending_off,
  input  logic [3:0]   head_on,
  input  logic [3:0]   head_off,
  output logic [3:0]   way_valid,
  output logic [3:0]   way_head,
  output logic [3:0]   way_pending,

  input  logic         invalidate,
  input  logic [4:0]   invalidate_set,
  input  logic [1:0]   invalidate_way,

  output logic [127:0] pending
);

  logic [127:0] valid;
  logic [127:0] head;
  logic [127:0] valid_rise;
  logic [127:0] valid_fall;
  logic [127:0] pending_rise;
  logic [127:0] pending_fall;
  logic [127:0] head_rise;
  logic [127:0] head_fall;

  assign way_valid = valid[{action_set, 2'b00} +: 4];
  assign way_head = head[{action_set, 2'b00} +: 4];
  assign way_pending = pending[{action_set, 2'b00} +: 4];

  always_comb begin
    valid_rise = '0;
    valid_fall = '0;
    pending_rise = '0;
    pending_fall = '0;
    head_rise = '0;
    head_fall = '0;

    for (int way = 0; way < 4; way++) begin
      valid_rise[{action_set, 2'(way)}] = valid_on[way];
      valid_fall[{action_set, 2'(way)}] = valid_off[way];
      pending_rise[{action_set, 2'(way)}] = pending_on[way];
      pending_fall[{action_set, 2'(way)}] = pending_off[way];
      head_rise[{action_set, 2'(way)}] = head_on[way];
      head_fall[{action_set, 2'(way)}] = head_off[way];
    end

    // after uncorrectable data the line is dropped and refetched, unless a snoop got there first
    for (int index = 0; index < 128; index++) begin
      if (invalidate && ({invalidate_set, invalidate_way} == 7'(index)) && valid[index]) begin
        valid_fall[index] = 1'b1;
        pending_rise[index] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      valid <= '0;
      head <= '0;
      pending <= '0;
    end else begin
      valid <= (valid & ~valid_fall) | valid_rise;
      head <= (head & ~head_fall) | head_rise;
      pending <= (pending & ~pending_fall) | pending_rise;
    end
  end

endmodule
