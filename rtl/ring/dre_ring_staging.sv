module dre_ring_staging (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         descriptor_valid,
  input  logic [127:0] descriptor_data,
  input  logic [5:0]   descriptor_ring,
  output logic         staging_full,

  input  logic         credit_return,
  output logic         dsc_valid,
  output logic [127:0] dsc_data,
  output logic [5:0]   dsc_ring
);

  localparam logic [4:0] CREDITS = 5'd16;

  logic [4:0]   credits;
  logic         credit_available;
  logic         send;
  logic         take_hold;
  logic         take_read;
  logic         to_hold;
  logic         to_memory;
  logic         read_issue;

  logic         hold_valid;
  logic [127:0] hold_data;
  logic [5:0]   hold_ring;

  logic         read_valid;
  logic [127:0] read_data;
  logic [5:0]   read_ring;

  logic [7:0]   stored;
  logic         stored_empty;
  logic [6:0]   write_pointer;
  logic [6:0]   read_pointer;
  logic [5:0]   ring_file [128];

  // oldest first: hold register, macro output word, unread rows
  // a row written now reaches the output two edges later at best, so the hold register carries the stream meanwhile
  assign stored_empty = stored == 8'd0;
  assign staging_full = stored[7];
  assign credit_available = credits != 5'd0 || credit_return;
  assign send = credit_available && (hold_valid || read_valid || (descriptor_valid && stored_empty));
  assign take_hold = send && hold_valid;
  assign take_read = send && !hold_valid && read_valid;
  assign to_hold = descriptor_valid && stored_empty && !(send && !hold_valid && !read_valid) && (!hold_valid || take_hold) && (!read_valid || take_read);
  assign to_memory = descriptor_valid && !staging_full && !(send && !hold_valid && !read_valid) && !to_hold;

  // the macro holds its output between reads, so a word waits there until it is sent
  assign read_issue = !stored_empty && (!read_valid || take_read);

  // staging macros
  dre_sram_staging u_low (
    .clk           (clk),
    .read_enable   (read_issue),
    .read_address  (read_pointer),
    .read_data     (read_data[63:0]),
    .write_enable  (to_memory),
    .write_address (write_pointer),
    .write_data    (descriptor_data[63:0]),
    .write_mask    ('1)
  );

  dre_sram_staging u_high (
    .clk           (clk),
    .read_enable   (read_issue),
    .read_address  (read_pointer),
    .read_data     (read_data[127:64]),
    .write_enable  (to_memory),
    .write_address (write_pointer),
    .write_data    (descriptor_data[127:64]),
    .write_mask    ('1)
  );

  // ring numbers beside the macros
  always_ff @(posedge clk) begin
    if (to_memory) begin
      ring_file[write_pointer] <= descriptor_ring;
    end
    if (read_issue) begin
      read_ring <= ring_file[read_pointer];
    end
  end

  // queue state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stored <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
      read_valid <= 1'b0;
      hold_valid <= 1'b0;
      credits <= CREDITS;
    end else begin
      stored <= stored + 8'(to_memory) - 8'(read_issue);
      write_pointer <= write_pointer + 7'(to_memory);
      read_pointer <= read_pointer + 7'(read_issue);
      read_valid <= read_issue || (read_valid && !take_read);
      hold_valid <= to_hold || (hold_valid && !take_hold);
      credits <= credits + 5'(credit_return) - 5'(send);
    end
  end

  always_ff @(posedge clk) begin
    if (to_hold) begin
      hold_data <= descriptor_data;
      hold_ring <= descriptor_ring;
    end
  end

  // output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dsc_valid <= 1'b0;
    end else begin
      dsc_valid <= send;
    end
  end

  always_ff @(posedge clk) begin
    if (take_hold) begin
      dsc_data <= hold_data;
      dsc_ring <= hold_ring;
    end else if (take_read) begin
      dsc_data <= read_data;
      dsc_ring <= read_ring;
    end else if (send) begin
      dsc_data <= descriptor_data;
      dsc_ring <= descriptor_ring;
    end
  end

endmodule
