module dre_top_generation #(
  parameter int BUFFERS = 6
) (
  input  logic                       clk,
  input  logic                       clk_reset_n,
  input  logic                       top_rst_n,
  input  logic                       both_reset_n,
  input  logic                       request_sent,
  input  logic [7:0]                 request_tag,
  input  logic                       data_returned,
  input  logic [7:0]                 data_tag,
  output logic [2:0]                 generation,
  output logic [3:0][BUFFERS-1:0]    tag_busy,
  output logic                       data_accepted
);

  logic [7:0][3:0][BUFFERS-1:0] outstanding;
  logic [7:0]                   sent_generation;
  logic [3:0][BUFFERS-1:0]      sent_buffer;
  logic [7:0]                   returned_generation;
  logic [3:0][BUFFERS-1:0]      returned_buffer;
  logic [3:0][BUFFERS-1:0]      tag_current;

  // no reset of its own: it must survive rst_n alone
  always_ff @(posedge clk) begin
    if (!top_rst_n && !both_reset_n) begin
      generation <= '0;
    end else if (!clk_reset_n && top_rst_n) begin
      generation <= generation + 3'd1;
    end
  end

  // tag decode
  for (genvar tag_generation = 0; tag_generation < 8; tag_generation++) begin : g_generation
    assign sent_generation[tag_generation] = request_sent && request_tag[7:5] == 3'(tag_generation);
    assign returned_generation[tag_generation] = data_returned && data_tag[7:5] == 3'(tag_generation);
  end

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    for (genvar buffer = 0; buffer < BUFFERS; buffer++) begin : g_buffer
      assign sent_buffer[bank][buffer] = request_tag[4:0] == {2'(bank), 3'(buffer)};
      assign returned_buffer[bank][buffer] = data_tag[4:0] == {2'(bank), 3'(buffer)};
    end
  end

  // reads at the link, by tag
  // Kept through rst_n alone, because the link returns data for every read issued
  // before it. Only both resets together clear it, and the link then discards them.
  always_ff @(posedge clk) begin
    if (!top_rst_n && !both_reset_n) begin
      outstanding <= '0;
    end else begin
      for (int tag_generation = 0; tag_generation < 8; tag_generation++) begin
        outstanding[tag_generation] <= (outstanding[tag_generation] & ~(returned_generation[tag_generation] ? returned_buffer : '0))
                                       | (sent_generation[tag_generation] ? sent_buffer : '0);
      end
    end
  end

  // tags of the current generation still at the link
  // Registered, so it lags the table by one edge. That only delays a request, because
  // the generation changes only in reset, and a bit set later belongs to a read whose
  // fill buffer the bank does not request again before its data has returned.
  always_ff @(posedge clk) begin
    tag_busy <= outstanding[generation];
  end

  // reads sent since the last rst_n
  // Data is taken only for these. A read of the same tag from before the reset is
  // dropped, and no newer one is sent while it is outstanding.
  always_ff @(posedge clk) begin
    if (!top_rst_n) begin
      tag_current <= '0;
    end else begin
      tag_current <= (tag_current & ~(returned_generation[generation] ? returned_buffer : '0))
                     | (request_sent ? sent_buffer : '0);
    end
  end

  assign data_accepted = returned_generation[generation] && |(tag_current & returned_buffer);

endmodule
