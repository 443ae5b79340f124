module dre_ring_marks (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [63:0] enable,
  input  logic [7:0]  interval,

  input  logic        full_drop,
  input  logic [5:0]  full_drop_ring,
  input  logic        tail_missing,
  input  logic [5:0]  tail_missing_ring,
  input  logic        moved,
  input  logic        seen,
  input  logic        seen_held,
  input  logic        missing,
  input  logic        stayed,
  input  logic [5:0]  last_ring,
  input  logic        pick,
  input  logic [5:0]  pick_ring,
  input  logic        sequence_owe,
  input  logic [5:0]  sequence_owe_ring,
  input  logic        server_owe,
  input  logic [5:0]  server_owe_ring,
  input  logic        ring_clear,
  input  logic [5:0]  ring_clear_ring,

  output logic [63:0] read_mark,
  output logic [63:0] reread_due
);

  logic [63:0] reread_mark;
  logic [63:0] read_owed;
  logic [11:0] timer;
  logic        tick;
  logic [7:0]  interval_effective;

  // re-read interval
  assign tick = timer == 12'd0;
  assign interval_effective = interval == 8'd0 ? 8'd1 : interval;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      timer <= '0;
    end else if (tick) begin
      timer <= {interval_effective - 8'd1, 4'hF};
    end else begin
      timer <= timer - 12'd1;
    end
  end

  // per-ring state
  for (genvar r = 0; r < 64; r++) begin : g_ring
    logic last_hit;
    logic moved_hit;
    logic picked;
    logic consume;
    logic clear;
    logic dropped;
    logic set_read;

    assign last_hit = last_ring == 6'(r);
    assign moved_hit = moved && last_hit;
    assign picked = pick && pick_ring == 6'(r);
    assign clear = ring_clear && ring_clear_ring == 6'(r);

    // a head line left where it was, after its READ was skipped for a queued copy
    assign consume = stayed && last_hit && read_owed[r];

    // a dropped line asks for the head only while a READ is owed, since otherwise the
    // READ of the head move is still on its way and a second one returns a duplicate
    assign dropped = (tail_missing && tail_missing_ring == 6'(r)) || (missing && last_hit);
    assign set_read = (full_drop && full_drop_ring == 6'(r) && enable[r]) || (dropped && read_owed[r]) || consume;

    always_ff @(posedge clk) begin
      if (!rst_n || clear) begin
        read_mark[r] <= 1'b0;
        reread_mark[r] <= 1'b0;
        reread_due[r] <= 1'b0;
        read_owed[r] <= 1'b0;
      end else begin
        if (set_read) begin
          read_mark[r] <= 1'b1;
        end else if (picked || moved_hit) begin
          read_mark[r] <= 1'b0;
        end

        if (moved_hit) begin
          reread_mark[r] <= 1'b0;
        end else if (seen && last_hit) begin
          reread_mark[r] <= !seen_held;
        end

        if (moved_hit || picked) begin
          reread_due[r] <= 1'b0;
        end else if (tick && reread_mark[r]) begin
          reread_due[r] <= 1'b1;
        end

        if (consume || moved_hit) begin
          read_owed[r] <= 1'b0;
        end else if ((sequence_owe && sequence_owe_ring == 6'(r)) || (server_owe && server_owe_ring == 6'(r))) begin
          read_owed[r] <= 1'b1;
        end
      end
    end
  end

endmodule
