module dre_top_reset (
  input  logic       clk,
  input  logic       apb_pclk,
  input  logic       rst_n,
  input  logic       apb_presetn,
  input  logic       test_mode,
  output logic       clk_reset_n,
  output logic       top_rst_n,
  output logic [3:0] bank_rst_n,
  output logic       ring_rst_n,
  output logic       both_reset_n,
  output logic       clk_handshake_hold,
  output logic       apb_handshake_hold
);

  logic rst_synchronized_n;
  logic apb_presetn_synchronized;
  logic apb_reset_n;
  logic clk_reset_level;
  logic clk_reset_in_apb;
  logic clk_reset_echo;
  logic clk_reset_echo_in_clk;
  logic apb_reset_in_clk_n;
  logic both_pins_n;

  // clk domain
  dre_sync u_rst_sync (
    .clk      (clk),
    .reset    (1'b0),
    .async_in (rst_n),
    .sync_out (rst_synchronized_n)
  );

  assign clk_reset_n = test_mode ? rst_n : rst_synchronized_n;

  // partition reset registers
  // The six registers carry the same value and are kept apart so that each can sit beside
  // the logic that it resets. Without keep, synthesis merges them into one flop.
  (* keep *)
  always_ff @(posedge clk) begin
    top_rst_n <= clk_reset_n;
  end

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank_reset
    (* keep *)
    always_ff @(posedge clk) begin
      bank_rst_n[bank] <= clk_reset_n;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    ring_rst_n <= clk_reset_n;
  end

  // apb domain
  dre_sync u_apb_presetn_sync (
    .clk      (apb_pclk),
    .reset    (1'b0),
    .async_in (apb_presetn),
    .sync_out (apb_presetn_synchronized)
  );

  // no register after the synchronizer, so that an access repeated right after
  // an error at the end of the reset already sees the reset released
  assign apb_reset_n = test_mode ? apb_presetn : apb_presetn_synchronized;

  // clk reset held until the apb side has seen it
  // An rst_n pulse can be shorter than one apb_pclk period, so the level sent
  // across stays set until the apb side echoes it back. Without that the apb
  // side could miss the reset and keep an odd request toggle.
  always_ff @(posedge clk) begin
    if (!clk_reset_n) begin
      clk_reset_level <= 1'b1;
    end else if (clk_reset_echo_in_clk) begin
      clk_reset_level <= 1'b0;
    end
  end

  dre_sync u_clk_reset_to_apb (
    .clk      (apb_pclk),
    .reset    (1'b0),
    .async_in (clk_reset_level),
    .sync_out (clk_reset_in_apb)
  );

  // set on the edge at which the apb side clears its request toggle
  always_ff @(posedge apb_pclk) begin
    clk_reset_echo <= clk_reset_in_apb;
  end

  dre_sync u_clk_reset_echo_to_clk (
    .clk      (clk),
    .reset    (1'b0),
    .async_in (clk_reset_echo),
    .sync_out (clk_reset_echo_in_clk)
  );

  // apb reset into the clk domain
  dre_sync u_apb_reset_to_clk (
    .clk      (clk),
    .reset    (1'b0),
    .async_in (apb_reset_n),
    .sync_out (apb_reset_in_clk_n)
  );

  // both resets low together
  // Taken from the pins, because the synchronized apb reset is released up to two apb_pclk
  // periods late, and an rst_n falling in that time would clear the generation while the
  // link still returns older reads.
  assign both_pins_n = rst_n | apb_presetn;

  dre_sync u_both_reset_sync (
    .clk      (clk),
    .reset    (1'b0),
    .async_in (both_pins_n),
    .sync_out (both_reset_n)
  );

  // handshake holds
  assign clk_handshake_hold = clk_reset_level | !apb_reset_in_clk_n;
  assign apb_handshake_hold = !apb_reset_n | clk_reset_in_apb;

endmodule
