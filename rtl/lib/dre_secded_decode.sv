module dre_secded_decode (
  input  logic [63:0] data,
  input  logic [7:0]  check,
  output logic [63:0] corrected,
  output logic        single_error,
  output logic        uncorrectable
);

  // same matrix as dre_secded_encode
  function automatic logic [63:0] check_row(input int row);
    case (row)
      0: check_row = 64'hF1000000001FFFFF;
      1: check_row = 64'hE300000FFFE0003F;
      2: check_row = 64'hC7003FF003E007C1;
      3: check_row = 64'h8F0FC0F03C207842;
      4: check_row = 64'h1F71C711C4438884;
      5: check_row = 64'h3EB65926488C9108;
      6: check_row = 64'h7CDAAA4A91152210;
      default: check_row = 64'hF8ED348D221A4420;
    endcase
  endfunction

  logic [7:0][63:0] matrix;
  logic [7:0]  syndrome;
  logic [63:0] flip;
  logic        check_bit_error;

  always_comb begin
    for (int row = 0; row < 8; row++) begin
      matrix[row] = check_row(row);
      syndrome[row] = check[row] ^ (^(data & matrix[row]));
    end
  end

  // data bit error
  for (genvar bit_index = 0; bit_index < 64; bit_index++) begin : g_column
    logic [7:0] column;

    for (genvar row = 0; row < 8; row++) begin : g_row
      assign column[row] = matrix[row][bit_index];
    end

    assign flip[bit_index] = (syndrome == column);
  end

  // check bit error
  always_comb begin
    check_bit_error = 1'b0;
    for (int row = 0; row < 8; row++) begin
      check_bit_error = check_bit_error | (syndrome == 8'(1 << row));
    end
  end

  assign corrected = data ^ flip;
  assign single_error = (|flip) | check_bit_error;
  assign uncorrectable = (|syndrome) & ~single_error;

endmodule
