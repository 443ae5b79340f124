module dre_top_registers (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hold,
  input  logic        scan_en,
  input  logic        request_toggle,
  input  logic [11:0] request_address,
  input  logic [31:0] request_wdata,
  input  logic        request_write,
  output logic        acknowledge_toggle,
  output logic [31:0] response_rdata,
  output logic        response_error,
  input  logic [2:0]  generation,
  output logic        cfg_valid,
  output logic        cfg_write,
  output logic [9:0]  cfg_addr,
  output logic [31:0] cfg_wdata,
  input  logic        cfg_done,
  input  logic        cfg_error,
  input  logic [31:0] cfg_rdata,
  output logic [1:0]  cfg_window,
  output logic [7:0]  cfg_interval,
  output logic [3:0]  cfg_inject_valid,
  output logic [1:0]  cfg_inject_mode,
  input  logic [3:0]  cfg_ecc_corrected,
  input  logic [3:0]  cfg_ecc_uncorrectable
);

  localparam logic [31:0] IDENTIFICATION = 32'h4D44_5245;

  typedef enum logic [1:0] {
    IDLE,
    EXECUTE,
    RING_WAIT
  } access_state_t;

  access_state_t state;
  logic          request_seen;
  logic          start;
  logic          access_clk;
  logic [11:0]   access_address;
  logic [31:0]   access_wdata;
  logic          access_write;
  logic          aligned;
  logic          ring_access;
  logic          local_access;
  logic          ring_done;
  logic          aborted;
  logic          response_clk;
  logic [31:0]   local_rdata;
  logic          local_error;
  logic          write_ctrl;
  logic          write_inject;
  logic          write_status;
  logic [1:0]    inject_bank;
  logic [3:0]    corrected_seen;
  logic [3:0]    uncorrectable_seen;
  logic [15:0]   corrected_count;
  logic [15:0]   uncorrectable_count;
  logic [2:0]    corrected_new;
  logic [2:0]    uncorrectable_new;
  logic [16:0]   corrected_sum;
  logic [16:0]   uncorrectable_sum;

  dre_sync u_request_sync (
    .clk      (clk),
    .reset    (hold),
    .async_in (request_toggle),
    .sync_out (request_seen)
  );

  assign start = state == IDLE && !hold && request_seen != acknowledge_toggle;

  // request taken over from the apb side
  dre_clock_gate u_access_gate (
    .clk         (clk),
    .enable      (start),
    .scan_enable (scan_en),
    .gated_clk   (access_clk)
  );

  always_ff @(posedge access_clk) begin
    access_address <= request_address;
    access_wdata <= request_wdata;
    access_write <= request_write;
  end

  assign cfg_addr = access_address[9:0];
  assign cfg_wdata = access_wdata;
  assign cfg_write = access_write;

  // decode
  assign aligned = access_address[1:0] == 2'd0;
  assign ring_access = aligned && access_address[11:10] == 2'b01;
  assign local_access = state == EXECUTE && !hold && !ring_access;
  assign ring_done = state == RING_WAIT && cfg_done && !aborted && !hold;
  assign write_ctrl = local_access && access_write && access_address == 12'h004;
  assign write_inject = local_access && access_write && access_address == 12'h008;
  assign write_status = local_access && access_write && access_address == 12'h00C;

  always_comb begin
    local_rdata = '0;
    local_error = 1'b0;
    case (access_address)
      12'h000: local_rdata = IDENTIFICATION;
      12'h004: local_rdata = {16'd0, cfg_interval, 6'd0, cfg_window};
      12'h008: local_rdata = {26'd0, inject_bank, 2'd0, cfg_inject_mode};
      12'h00C: local_rdata = {uncorrectable_count, corrected_count};
      12'h010: local_rdata = {29'd0, generation};
      default: local_error = 1'b1;
    endcase
    if (access_write) begin
      local_rdata = '0;
    end
  end

  // access sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      cfg_valid <= 1'b0;
      aborted <= 1'b0;
    end else begin
      cfg_valid <= 1'b0;
      case (state)
        IDLE: begin
          aborted <= 1'b0;
          if (start) begin
            state <= EXECUTE;
          end
        end
        EXECUTE: begin
          if (hold || !ring_access) begin
            state <= IDLE;
          end else begin
            cfg_valid <= 1'b1;
            state <= RING_WAIT;
          end
        end
        RING_WAIT: begin
          if (hold) begin
            aborted <= 1'b1;
          end
          if (cfg_done) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // acknowledge
  always_ff @(posedge clk) begin
    if (hold) begin
      acknowledge_toggle <= 1'b0;
    end else if (local_access || ring_done) begin
      acknowledge_toggle <= !acknowledge_toggle;
    end
  end

  // response held for the apb side
  dre_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (local_access || ring_done),
    .scan_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    if (ring_done) begin
      response_rdata <= cfg_rdata;
      response_error <= cfg_error;
    end else begin
      response_rdata <= local_rdata;
      response_error <= local_error;
    end
  end

  // CTRL and ECC_INJECT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_window <= 2'd2;
      cfg_interval <= 8'd4;
      cfg_inject_mode <= 2'd0;
      inject_bank <= 2'd0;
      cfg_inject_valid <= '0;
    end else begin
      if (write_ctrl) begin
        cfg_window <= access_wdata[1:0];
        cfg_interval <= access_wdata[15:8] == 8'd0 ? 8'd1 : access_wdata[15:8];
      end
      if (write_inject) begin
        cfg_inject_mode <= access_wdata[1:0];
        inject_bank <= access_wdata[5:4];
      end
      for (int bank = 0; bank < 4; bank++) begin
        cfg_inject_valid[bank] <= write_inject && access_wdata[5:4] == 2'(bank) && (access_wdata[1:0] == 2'd1 || access_wdata[1:0] == 2'd2);
      end
    end
  end

  // ECC_STATUS
  // an error reported in the cycle of a clear is counted after the clear
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      corrected_seen <= '0;
      uncorrectable_seen <= '0;
    end else begin
      corrected_seen <= cfg_ecc_corrected;
      uncorrectable_seen <= cfg_ecc_uncorrectable;
    end
  end

  assign corrected_new = 3'(corrected_seen[0]) + 3'(corrected_seen[1]) + 3'(corrected_seen[2]) + 3'(corrected_seen[3]);
  assign uncorrectable_new = 3'(uncorrectable_seen[0]) + 3'(uncorrectable_seen[1]) + 3'(uncorrectable_seen[2]) + 3'(uncorrectable_seen[3]);
  assign corrected_sum = 17'(corrected_count) + 17'(corrected_new);
  assign uncorrectable_sum = 17'(uncorrectable_count) + 17'(uncorrectable_new);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      corrected_count <= '0;
      uncorrectable_count <= '0;
    end else begin
      if (write_status && |access_wdata[15:0]) begin
        corrected_count <= 16'(corrected_new);
      end else if (corrected_sum[16]) begin
        corrected_count <= 16'hFFFF;
      end else begin
        corrected_count <= corrected_sum[15:0];
      end
      if (write_status && |access_wdata[31:16]) begin
        uncorrectable_count <= 16'(uncorrectable_new);
      end else if (uncorrectable_sum[16]) begin
        uncorrectable_count <= 16'hFFFF;
      end else begin
        uncorrectable_count <= uncorrectable_sum[15:0];
      end
    end
  end

endmodule
