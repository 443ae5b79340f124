`timescale 1ns/1ps

module four_state_tb;

  localparam real CLK_HALF_NS = 0.5555;
  localparam real APB_HALF_NS = 5.0;
  localparam int RESET_APB_CYCLES = 8;
  localparam int CHECK_CLK_CYCLES = 400;
  localparam int ACCESS_LIMIT = 64;

  logic         clk = 1'b0;
  logic         apb_pclk = 1'b0;
  logic         rst_n = 1'b0;
  logic         apb_presetn = 1'b0;
  logic         lnk_snp_req_valid = 1'b0;
  logic [63:0]  lnk_snp_req_data = '0;
  logic         lnk_snp_rsp_ready = 1'b1;
  logic         lnk_rd_req_ready = 1'b1;
  logic         lnk_rd_dat_valid = 1'b0;
  logic [511:0] lnk_rd_dat_data = '0;
  logic [7:0]   lnk_rd_dat_tag = '0;
  logic         dsc_credit = 1'b0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [34:0]  scan_in = '0;

  logic         lnk_snp_req_ready;
  logic         lnk_snp_rsp_valid;
  logic [15:0]  lnk_snp_rsp_data;
  logic         lnk_rd_req_valid;
  logic [79:0]  lnk_rd_req_data;
  logic         lnk_rd_dat_ready;
  logic         dsc_valid;
  logic [127:0] dsc_data;
  logic [5:0]   dsc_ring;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic [34:0]  scan_out;

  manta_dre dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .lnk_snp_req_valid (lnk_snp_req_valid),
    .lnk_snp_req_ready (lnk_snp_req_ready),
    .lnk_snp_req_data  (lnk_snp_req_data),
    .lnk_snp_rsp_valid (lnk_snp_rsp_valid),
    .lnk_snp_rsp_ready (lnk_snp_rsp_ready),
    .lnk_snp_rsp_data  (lnk_snp_rsp_data),
    .lnk_rd_req_valid  (lnk_rd_req_valid),
    .lnk_rd_req_ready  (lnk_rd_req_ready),
    .lnk_rd_req_data   (lnk_rd_req_data),
    .lnk_rd_dat_valid  (lnk_rd_dat_valid),
    .lnk_rd_dat_ready  (lnk_rd_dat_ready),
    .lnk_rd_dat_data   (lnk_rd_dat_data),
    .lnk_rd_dat_tag    (lnk_rd_dat_tag),
    .dsc_valid         (dsc_valid),
    .dsc_data          (dsc_data),
    .dsc_ring          (dsc_ring),
    .dsc_credit        (dsc_credit),
    .apb_pclk          (apb_pclk),
    .apb_presetn       (apb_presetn),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_paddr         (apb_paddr),
    .apb_pwdata        (apb_pwdata),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  always #(CLK_HALF_NS) clk = ~clk;
  always #(APB_HALF_NS) apb_pclk = ~apb_pclk;

  // control outputs of each clock, sampled midway between edges
  logic checking = 1'b0;
  int   unknown_count = 0;
  int   clk_samples = 0;
  int   apb_samples = 0;

  int    unknown_by_signal [7];
  string signal_name [7];

  task automatic report_unknown(input int index, input string name, input logic value);
    if ($isunknown(value)) begin
      unknown_count++;
      if (unknown_by_signal[index] == 0) begin
        $display("unknown %s = %b at %0.3f ns", name, value, $realtime);
      end
      unknown_by_signal[index]++;
      signal_name[index] = name;
    end
  endtask

  always @(negedge clk) begin
    if (checking) begin
      clk_samples++;
      report_unknown(0, "lnk_snp_req_ready", lnk_snp_req_ready);
      report_unknown(1, "lnk_snp_rsp_valid", lnk_snp_rsp_valid);
      report_unknown(2, "lnk_rd_req_valid", lnk_rd_req_valid);
      report_unknown(3, "lnk_rd_dat_ready", lnk_rd_dat_ready);
      report_unknown(4, "dsc_valid", dsc_valid);
    end
  end

  always @(negedge apb_pclk) begin
    if (checking) begin
      apb_samples++;
      report_unknown(5, "apb_pready", apb_pready);
      report_unknown(6, "apb_pslverr", apb_pslverr);
    end
  end

  int failures = 0;
  int unknown_at_start = 0;

  // A run whose control outputs are known before the first edge would prove nothing
  // about the reset, so the start is counted too.
  initial begin
    #(CLK_HALF_NS / 2);
    unknown_at_start = $isunknown(lnk_snp_req_ready) + $isunknown(lnk_snp_rsp_valid) + $isunknown(lnk_rd_req_valid)
                       + $isunknown(lnk_rd_dat_ready) + $isunknown(dsc_valid) + $isunknown(apb_pready)
                       + $isunknown(apb_pslverr);
  end

  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic error);
    int waited;
    @(posedge apb_pclk);
    apb_psel <= 1'b1;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= data;
    @(posedge apb_pclk);
    apb_penable <= 1'b1;
    waited = 0;
    do begin
      @(posedge apb_pclk);
      waited++;
    end while (apb_pready !== 1'b1 && waited < ACCESS_LIMIT);
    if (apb_pready !== 1'b1) begin
      failures++;
      $display("access to 0x%03h did not complete in %0d cycles", address, ACCESS_LIMIT);
    end
    read_data = apb_prdata;
    error = apb_pslverr;
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  logic [31:0] read_data;
  logic        error;
  int          response_wait;

  initial begin
    // both resets together, as at power-on
    repeat (RESET_APB_CYCLES) @(posedge apb_pclk);
    #1;
    rst_n = 1'b1;
    apb_presetn = 1'b1;
    checking = 1'b1;

    // a read, a write and an access to no register, once the resets have crossed
    repeat (4) @(posedge apb_pclk);
    apb_access(1'b0, 12'h000, 32'h0, read_data, error);
    if (read_data !== 32'h4D44_5245 || error !== 1'b0) begin
      apb_access(1'b0, 12'h000, 32'h0, read_data, error);
    end
    if (read_data !== 32'h4D44_5245 || error !== 1'b0) begin
      failures++;
      $display("ID read returned %h, error %b", read_data, error);
    end
    apb_access(1'b1, 12'h004, 32'h0000_0402, read_data, error);
    apb_access(1'b0, 12'hFFC, 32'h0, read_data, error);
    if (error !== 1'b1) begin
      failures++;
      $display("access to no register completed with error %b", error);
    end

    // one snoop to a line that was never read, which reads unwritten tag macros
    response_wait = 0;
    while (lnk_snp_req_ready !== 1'b1 && response_wait < ACCESS_LIMIT) begin
      @(negedge clk);
      response_wait++;
    end
    if (lnk_snp_req_ready !== 1'b1) begin
      failures++;
      $display("lnk_snp_req_ready did not rise in %0d cycles", ACCESS_LIMIT);
    end
    @(negedge clk);
    lnk_snp_req_valid = 1'b1;
    lnk_snp_req_data = {14'd0, 8'h5A, 42'h123_4567_89AB};
    @(posedge clk);
    #0.1;
    lnk_snp_req_valid = 1'b0;
    response_wait = 0;
    while (lnk_snp_rsp_valid !== 1'b1 && response_wait < 16) begin
      @(posedge clk);
      #0.1;
      response_wait++;
    end
    if (lnk_snp_rsp_valid !== 1'b1 || lnk_snp_rsp_data !== 16'h005A) begin
      failures++;
      $display("snoop response valid %b data %h after %0d cycles, expected a miss for id 5A",
               lnk_snp_rsp_valid, lnk_snp_rsp_data, response_wait);
    end

    repeat (CHECK_CLK_CYCLES) @(posedge clk);
    checking = 1'b0;
    $display("%0d of 7 control outputs unknown before the first edge", unknown_at_start);
    $display("%0d clk and %0d apb_pclk samples after reset, %0d unknown", clk_samples, apb_samples, unknown_count);
    for (int index = 0; index < 7; index++) begin
      if (unknown_by_signal[index] > 0) begin
        $display("%s unknown in %0d samples", signal_name[index], unknown_by_signal[index]);
      end
    end
    if (unknown_at_start == 0) begin
      failures++;
      $display("every control output was known before the first edge");
    end
    if (unknown_count == 0 && failures == 0) begin
      $display("FOUR STATE PASS");
    end else begin
      $display("FOUR STATE FAIL");
    end
    $finish;
  end

endmodule
