module dre_bank_line_out #(
  parameter int FILL_BUFFERS = 6,
  parameter int FILL_STORES = 3
) (
  input  logic                            clk,
  input  logic                            reset,
  input  logic                            scan_en,
  input  logic                            ack,

  input  logic                            fill_forward,
  input  logic [2:0]                      fill_buffer,
  input  logic [511:0]                    fill_data,

  input  logic                            forward_found,
  input  logic [2:0]                      forward_buffer,
  input  logic [FILL_BUFFERS-1:0][1:0]    buffer_store,
  input  logic [FILL_STORES-1:0][511:0]   store_data,
  input  logic [FILL_BUFFERS-1:0][41:0]   buffer_line,
  input  logic [FILL_BUFFERS-1:0][5:0]    buffer_ring,
  input  logic [FILL_BUFFERS-1:0]         buffer_has_way,
  output logic                            forwarded,
  output logic [2:0]                      forwarded_buffer,

  input  logic                            read_request,
  output logic                            read_grant,
  input  logic [41:0]                     read_line,
  input  logic [5:0]                      read_ring,
  input  logic [255:0]                    read_data,
  input  logic                            read_low_ready,
  input  logic                            read_high_ready,
  input  logic                            read_deliver,

  output logic                            lin_valid,
  output logic [5:0]                      lin_ring,
  output logic [41:0]                     lin_line,
  output logic                            lin_held,
  output logic [511:0]                    lin_data
);

  logic         claimed;
  logic         free;
  logic         direct;
  logic         buffered;
  logic         low_load;
  logic         high_load;
  logic         low_clock;
  logic         high_clock;
  logic [511:0] source_data;
  logic [255:0] low_data;
  logic [255:0] high_data;

  // the register is free from the edge after the input register took lin_ack
  assign free = (!lin_valid || ack) && !claimed;
  assign direct = free && fill_forward;
  assign buffered = free && !fill_forward && forward_found;
  assign read_grant = free && !fill_forward && !forward_found && read_request;

  assign forwarded = direct || buffered;
  assign forwarded_buffer = direct ? fill_buffer : forward_buffer;

  always_ff @(posedge clk) begin
    if (reset) begin
      lin_valid <= 1'b0;
      claimed <= 1'b0;
      lin_ring <= 6'd0;
      lin_line <= 42'd0;
      lin_held <= 1'b0;
    end else if (direct || buffered) begin
      lin_valid <= 1'b1;
      lin_ring <= buffer_ring[forwarded_buffer];
      lin_line <= buffer_line[forwarded_buffer];
      lin_held <= |(buffer_has_way & (FILL_BUFFERS'(1) << forwarded_buffer));
    end else if (read_grant) begin
      lin_valid <= 1'b0;
      claimed <= 1'b1;
      lin_ring <= read_ring;
      lin_line <= read_line;
      lin_held <= 1'b1;
    end else if (read_high_ready) begin
      lin_valid <= read_deliver;
      claimed <= 1'b0;
    end else if (ack) begin
      lin_valid <= 1'b0;
    end
  end

  // data halves load on their own gated clocks
  assign source_data = direct ? fill_data : store_data[buffer_store[forward_buffer]];
  assign low_load = direct || buffered || read_low_ready;
  assign high_load = direct || buffered || read_high_ready;

  dre_clock_gate u_low_gate (
    .clk         (clk),
    .enable      (low_load),
    .scan_enable (scan_en),
    .gated_clk   (low_clock)
  );

  dre_clock_gate u_high_gate (
    .clk         (clk),
    .enable      (high_load),
    .scan_enable (scan_en),
    .gated_clk   (high_clock)
  );

  always_ff @(posedge low_clock) begin
    low_data <= claimed ? read_data : source_data[255:0];
  end

  always_ff @(posedge high_clock) begin
    high_data <= claimed ? read_data : source_data[511:256];
  end

  assign lin_data = {high_data, low_data};

endmodule
