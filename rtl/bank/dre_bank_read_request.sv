module dre_bank_read_request (
  input  logic        clk,
  input  logic        reset,

  input  logic        request_found,
  input  logic [2:0]  request_buffer,
  input  logic [41:0] request_line,
  input  logic [1:0]  request_reason,
  output logic        sent,

  input  logic        credit_return,

  output logic        rdq_valid,
  output logic [41:0] rdq_line,
  output logic [2:0]  rdq_buffer,
  output logic [1:0]  rdq_reason
);

  logic [2:0] credits;

  assign sent = request_found && (credits != 3'd0);

  always_ff @(posedge clk) begin
    if (reset) begin
      credits <= 3'd4;
      rdq_valid <= 1'b0;
    end else begin
      credits <= credits - 3'(sent) + 3'(credit_return);
      rdq_valid <= sent;
    end
  end

  always_ff @(posedge clk) begin
    if (sent) begin
      rdq_line <= request_line;
      rdq_buffer <= request_buffer;
      rdq_reason <= request_reason;
    end
  end

endmodule
