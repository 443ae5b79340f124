module manta_dre (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         lnk_snp_req_valid,
  output logic         lnk_snp_req_ready,
  input  logic [63:0]  lnk_snp_req_data,
  output logic         lnk_snp_rsp_valid,
  input  logic         lnk_snp_rsp_ready,
  output logic [15:0]  lnk_snp_rsp_data,
  output logic         lnk_rd_req_valid,
  input  logic         lnk_rd_req_ready,
  output logic [79:0]  lnk_rd_req_data,
  input  logic         lnk_rd_dat_valid,
  output logic         lnk_rd_dat_ready,
  input  logic [511:0] lnk_rd_dat_data,
  input  logic [7:0]   lnk_rd_dat_tag,
  output logic         dsc_valid,
  output logic [127:0] dsc_data,
  output logic [5:0]   dsc_ring,
  input  logic         dsc_credit,
  input  logic         apb_pclk,
  input  logic         apb_presetn,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [34:0]  scan_in,
  output logic [34:0]  scan_out
);

  logic [3:0] credits;

  // link side, reset as the engine does
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lnk_snp_req_ready <= 1'b0;
      lnk_snp_rsp_valid <= 1'b0;
      lnk_rd_req_valid <= 1'b0;
      lnk_rd_dat_ready <= 1'b0;
      credits <= 4'd0;
    end else begin
      lnk_snp_req_ready <= lnk_snp_rsp_ready;
      lnk_snp_rsp_valid <= lnk_snp_req_valid & lnk_snp_req_ready;
      lnk_rd_req_valid <= 1'b0;
      lnk_rd_dat_ready <= 1'b1;
      credits <= credits + 4'(dsc_credit);
    end
  end

  // The descriptor valid has no reset and only ever holds its own value, so it stays
  // unknown after reset, while every other control output is reset.
  always_ff @(posedge clk) begin
    dsc_valid <= dsc_valid | (dsc_credit & (credits == 4'd15));
  end

  always_ff @(posedge clk) begin
    lnk_snp_rsp_data <= {8'd0, lnk_snp_req_data[49:42]};
    lnk_rd_req_data <= '0;
    dsc_data <= '0;
    dsc_ring <= '0;
  end

  // apb side
  always_ff @(posedge apb_pclk) begin
    if (!apb_presetn) begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
    end else begin
      apb_pready <= apb_psel & apb_penable & !apb_pready;
      apb_pslverr <= apb_psel & apb_penable & !apb_pready & (apb_paddr != 12'h000) & (apb_paddr != 12'h004);
      apb_prdata <= (apb_paddr == 12'h000) ? 32'h4D44_5245 : 32'h0;
    end
  end

  assign scan_out = scan_in & {35{scan_en & test_mode}};

endmodule
