module dre_top_read_data (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rst_pin_n,
  input  logic         scan_en,
  input  logic         data_accepted,
  input  logic         lnk_rd_dat_valid,
  output logic         lnk_rd_dat_ready,
  input  logic [511:0] lnk_rd_dat_data,
  input  logic [7:0]   lnk_rd_dat_tag,
  output logic [3:0]   fil_valid,
  output logic [2:0]   fil_buffer,
  output logic [511:0] fil_data,
  output logic         data_returned,
  output logic [7:0]   data_returned_tag
);

  logic         data_valid_pin;
  logic [511:0] data_line;
  logic [7:0]   data_tag;
  logic         data_ready_seen;
  logic         crossbar_clk;

  // port register
  always_ff @(posedge clk) begin
    data_valid_pin <= lnk_rd_dat_valid;
    data_line <= lnk_rd_dat_data;
    data_tag <= lnk_rd_dat_tag;
    data_ready_seen <= lnk_rd_dat_ready;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !rst_pin_n) begin
      lnk_rd_dat_ready <= 1'b0;
    end else begin
      lnk_rd_dat_ready <= 1'b1;
    end
  end

  // transfer seen, checked against the tags at the link
  assign data_returned = data_valid_pin && data_ready_seen;
  assign data_returned_tag = data_tag;

  // crossbar register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fil_valid <= '0;
    end else begin
      for (int bank = 0; bank < 4; bank++) begin
        fil_valid[bank] <= data_accepted && data_tag[4:3] == 2'(bank);
      end
    end
  end

  dre_clock_gate u_crossbar_gate (
    .clk         (clk),
    .enable      (data_accepted),
    .scan_enable (scan_en),
    .gated_clk   (crossbar_clk)
  );

  always_ff @(posedge crossbar_clk) begin
    fil_buffer <= data_tag[2:0];
    fil_data <= data_line;
  end

endmodule
