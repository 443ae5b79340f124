module dre_ring_context (
  input  logic        clk,

  input  logic        line_read,
  input  logic [5:0]  line_ring,
  input  logic        config_read,
  input  logic [5:0]  config_ring,
  output logic        config_grant,
  input  logic        server_read,
  input  logic [5:0]  server_ring,
  output logic        server_grant,

  output logic [41:0] read_address,
  output logic [11:0] read_index,
  output logic [1:0]  read_slot,
  output logic        read_phase,
  output logic [41:0] read_base,
  output logic [11:0] read_last,

  input  logic        updated,
  input  logic [5:0]  updated_ring,
  input  logic [41:0] updated_address,
  input  logic [11:0] updated_index,
  input  logic [1:0]  updated_slot,
  input  logic        updated_phase,

  input  logic        restart,
  input  logic [41:0] restart_address,
  input  logic        base_write,
  input  logic [41:0] base_write_base,
  input  logic [11:0] base_write_last,
  input  logic [2:0]  base_write_fields
);

  localparam logic [63:0] HEAD_MASK = {7'd0, 57'h1FF_FFFF_FFFF_FFFF};

  logic        read_enable;
  logic [5:0]  read_ring;
  logic        head_write;
  logic [5:0]  head_ring;
  logic [63:0] head_data;
  logic [63:0] base_data;
  logic [63:0] base_mask;

  // reserved bits of both words are never written
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] head_word;
  logic [63:0] base_word;
  /* verilator lint_on UNUSEDSIGNAL */

  // read port, lines first
  assign config_grant = config_read && !line_read;
  assign server_grant = server_read && !line_read && !config_read;
  assign read_enable = line_read || config_read || server_read;

  always_comb begin
    if (line_read) begin
      read_ring = line_ring;
    end else if (config_read) begin
      read_ring = config_ring;
    end else begin
      read_ring = server_ring;
    end
  end

  assign read_address = head_word[41:0];
  assign read_index = head_word[53:42];
  assign read_slot = head_word[55:54];
  assign read_phase = head_word[56];
  assign read_base = base_word[41:0];
  assign read_last = base_word[53:42];

  // head word
  assign head_write = updated || restart;
  assign head_ring = restart ? config_ring : updated_ring;

  always_comb begin
    head_data = '0;
    if (restart) begin
      head_data[41:0] = restart_address;
      head_data[56] = 1'b1;
    end else begin
      head_data[41:0] = updated_address;
      head_data[53:42] = updated_index;
      head_data[55:54] = updated_slot;
      head_data[56] = updated_phase;
    end
  end

  // base word, SIZE minus one
  assign base_data = {10'd0, base_write_last, base_write_base};
  assign base_mask = {10'd0, {12{base_write_fields[2]}}, {16{base_write_fields[1]}}, {26{base_write_fields[0]}}};

  dre_sram_context u_head (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  (read_ring),
    .read_data     (head_word),
    .write_enable  (head_write),
    .write_address (head_ring),
    .write_data    (head_data),
    .write_mask    (HEAD_MASK)
  );

  dre_sram_context u_base (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  (read_ring),
    .read_data     (base_word),
    .write_enable  (base_write),
    .write_address (config_ring),
    .write_data    (base_data),
    .write_mask    (base_mask)
  );

endmodule
