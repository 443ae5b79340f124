module dre_secded_encode (
  input  logic [63:0] data,
  output logic [7:0]  check
);

  // hsiao (72,64) with the 56 weight-3 columns in order, then eight cyclic weight-5 columns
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

  always_comb begin
    for (int row = 0; row < 8; row++) begin
      check[row] = ^(data & check_row(row));
    end
  end

endmodule
