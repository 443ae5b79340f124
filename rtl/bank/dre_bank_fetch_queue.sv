module dre_bank_fetch_queue #(
  parameter int ENTRIES = 6
) (
  input  logic        clk,
  input  logic        reset,

  input  logic        push,
  input  logic [1:0]  push_kind,
  input  logic [5:0]  push_ring,
  input  logic [41:0] push_line,

  input  logic        pop,
  output logic        head_valid,
  output logic [1:0]  head_kind,
  output logic [5:0]  head_ring,
  output logic [41:0] head_line,

  output logic        credit
);

  logic [ENTRIES-1:0][1:0]  entry_kind;
  logic [ENTRIES-1:0][5:0]  entry_ring;
  logic [ENTRIES-1:0][41:0] entry_line;
  logic [2:0]               read_pointer;
  logic [2:0]               write_pointer;
  logic [2:0]               read_next;
  logic [2:0]               write_next;
  logic [3:0]               count;
  logic                     accept;

  // the ring partition holds one credit per entry, so a push never finds the queue full
  assign accept = push && (count != 4'(ENTRIES));

  assign read_next = (read_pointer == 3'(ENTRIES - 1)) ? 3'd0 : read_pointer + 3'd1;
  assign write_next = (write_pointer == 3'(ENTRIES - 1)) ? 3'd0 : write_pointer + 3'd1;

  assign head_valid = (count != 4'd0);
  assign head_kind = entry_kind[read_pointer];
  assign head_ring = entry_ring[read_pointer];
  assign head_line = entry_line[read_pointer];

  always_ff @(posedge clk) begin
    if (reset) begin
      read_pointer <= '0;
      write_pointer <= '0;
      count <= '0;
      credit <= 1'b0;
    end else begin
      if (accept) begin
        write_pointer <= write_next;
      end

      if (pop) begin
        read_pointer <= read_next;
      end

      count <= count + 4'(accept) - 4'(pop);
      credit <= pop;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      entry_kind[write_pointer] <= push_kind;
      entry_ring[write_pointer] <= push_ring;
      entry_line[write_pointer] <= push_line;
    end
  end

endmodule
