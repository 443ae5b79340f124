module dre_ring_extract (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         front_valid,
  input  logic         front_stale,
  input  logic [5:0]   front_ring,
  input  logic [41:0]  front_line,
  input  logic [41:0]  front_line_next,
  input  logic         front_held,
  input  logic [511:0] front_data,
  input  logic [41:0]  front_address,
  input  logic [11:0]  front_index,
  input  logic [1:0]   front_slot,
  input  logic         front_phase,
  input  logic [41:0]  front_base,
  input  logic [11:0]  front_last,
  input  logic         front_is_head,
  input  logic         other_head_copy,
  input  logic [63:0]  enable,

  input  logic         staging_full,
  input  logic         config_hold,
  input  logic         event_full,

  output logic         pop,
  output logic         advance,
  output logic         update,
  output logic         updated,
  output logic [41:0]  updated_address,
  output logic [11:0]  updated_index,
  output logic [1:0]   updated_slot,
  output logic         updated_phase,
  output logic         moved,
  output logic [41:0]  moved_release,
  output logic [11:0]  moved_last,
  output logic         seen,
  output logic         seen_held,
  output logic         missing,
  output logic         stayed,
  output logic [5:0]   last_ring,

  output logic         descriptor_valid,
  output logic [127:0] descriptor_data,
  output logic [5:0]   descriptor_ring
);

  logic         ring_enabled;
  logic [127:0] slot_data;
  logic         next_phase_bit;
  logic         current_new;
  logic         next_new;
  logic         last_slot;
  logic         take;
  logic         descriptor_blocked;
  logic         go;
  logic         move;
  logic [11:0]  index_step;
  logic         wraps;
  logic [41:0]  next_address;
  logic [11:0]  next_index;
  logic [1:0]   next_slot;
  logic         next_phase;

  // slot decision
  assign ring_enabled = enable[front_ring] && !front_stale;
  assign slot_data = front_data[{front_slot, 7'd0} +: 128];
  assign next_phase_bit = front_data[{front_slot + 2'd1, 7'd127}];
  assign current_new = slot_data[127] == front_phase;
  assign next_new = next_phase_bit == front_phase;
  assign last_slot = front_slot == 2'd3;

  assign take = ring_enabled && front_is_head && current_new;
  assign advance = take && last_slot;

  // stalls
  assign descriptor_blocked = descriptor_valid && staging_full;
  assign go = front_valid && !descriptor_blocked && !config_hold && !(advance && event_full);

  // the line leaves the queue with its last new slot, so a partial line costs no extra cycle
  assign update = go && take;
  assign move = go && advance;
  assign pop = go && !(take && !last_slot && next_new);

  // next head
  dre_ring_increment #(
    .WIDTH (12)
  ) u_index_step (
    .value  (front_index),
    .result (index_step)
  );

  assign wraps = front_index == front_last;

  always_comb begin
    if (last_slot) begin
      next_address = wraps ? front_base : front_line_next;
      next_index = wraps ? 12'd0 : index_step;
      next_slot = 2'd0;
      next_phase = front_phase ^ wraps;
    end else begin
      next_address = front_address;
      next_index = front_index;
      next_slot = front_slot + 2'd1;
      next_phase = front_phase;
    end
  end

  // descriptor register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      descriptor_valid <= 1'b0;
    end else if (!descriptor_blocked) begin
      descriptor_valid <= update;
    end
  end

  always_ff @(posedge clk) begin
    if (!descriptor_blocked) begin
      descriptor_data <= slot_data;
      descriptor_ring <= front_ring;
    end
  end

  // the context table and the queue entries take the update from this register a cycle later
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      updated <= 1'b0;
      moved <= 1'b0;
      seen <= 1'b0;
      missing <= 1'b0;
      stayed <= 1'b0;
    end else begin
      updated <= update;
      moved <= move;
      seen <= go && ring_enabled && front_is_head && !advance;
      missing <= go && ring_enabled && !front_is_head && !other_head_copy;
      stayed <= pop && ring_enabled && front_is_head && !advance;
    end
  end

  always_ff @(posedge clk) begin
    last_ring <= front_ring;
    seen_held <= front_held;
    updated_address <= next_address;
    updated_index <= next_index;
    updated_slot <= next_slot;
    updated_phase <= next_phase;
    moved_release <= front_line;
    moved_last <= front_last;
  end

endmodule
