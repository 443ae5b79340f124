module dre_ring_config (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        request,
  input  logic        request_write,
  input  logic [9:2]  request_address,
  input  logic [31:0] request_data,
  output logic        cfg_done,
  output logic        cfg_error,
  output logic [31:0] cfg_rdata,

  output logic [63:0] enable,
  output logic [5:0]  access_ring,
  output logic        read_request,
  input  logic        read_grant,
  input  logic [41:0] read_address,
  input  logic [11:0] read_index,
  input  logic [1:0]  read_slot,
  input  logic        read_phase,
  input  logic [41:0] read_base,
  input  logic [11:0] read_last,

  output logic        restart,
  output logic [41:0] restart_address,
  output logic        base_write,
  output logic [41:0] base_write_base,
  output logic [11:0] base_write_last,
  output logic [2:0]  base_write_fields,

  output logic        event_push,
  output logic        event_enable,
  output logic [41:0] event_address,
  input  logic        event_full,
  input  logic        updated,
  input  logic [5:0]  updated_ring,
  output logic        hold,
  output logic        ring_clear,
  output logic [5:0]  ring_clear_ring
);

  localparam logic [1:0] REGISTER_BASE_LO = 2'd0;
  localparam logic [1:0] REGISTER_BASE_HI = 2'd1;
  localparam logic [1:0] REGISTER_SIZE = 2'd2;
  localparam logic [1:0] REGISTER_CTRL = 2'd3;

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    READ,
    DATA,
    ACT
  } config_state_t;

  config_state_t state;
  logic          access_write;
  logic [1:0]    access_register;
  logic [31:0]   access_data;
  logic          ring_enabled;
  logic          enabling;
  logic [41:0]   saved_address;
  logic          finish;
  logic          finish_error;
  logic [31:0]   finish_data;
  logic          disable_now;
  logic          enable_now;
  logic [31:0]   read_value;

  assign ring_enabled = enable[access_ring];

  // decode
  always_comb begin
    finish = 1'b0;
    finish_error = 1'b0;
    finish_data = '0;
    base_write = 1'b0;
    disable_now = 1'b0;
    enable_now = 1'b0;
    case (state)
      DECODE: begin
        if (access_write && access_register != REGISTER_CTRL) begin
          finish = 1'b1;
          finish_error = ring_enabled;
          base_write = !ring_enabled;
        end else if (access_write) begin
          finish = access_data[0] == ring_enabled;
          disable_now = !access_data[0] && ring_enabled;
        end
      end
      DATA: begin
        finish = !access_write;
        finish_data = read_value;
      end
      ACT: begin
        finish = !event_full && !updated;
        enable_now = !event_full && !updated && enabling;
      end
      default: begin
      end
    endcase
  end

  // a disabled ring has no head, so its RING_CTRL reads 0 as after reset
  always_comb begin
    case (access_register)
      REGISTER_BASE_LO: read_value = {read_base[25:0], 6'd0};
      REGISTER_BASE_HI: read_value = {16'd0, read_base[41:26]};
      REGISTER_SIZE: read_value = {20'd0, read_last + 12'd1};
      default: read_value = ring_enabled ? {4'd0, read_index, 12'd0, read_phase, read_slot, 1'b1} : '0;
    endcase
  end

  assign base_write_base = {access_data[15:0], access_data[31:6]};
  assign base_write_last = access_data[11:0] - 12'd1;
  assign base_write_fields = {access_register == REGISTER_SIZE, access_register == REGISTER_BASE_HI, access_register == REGISTER_BASE_LO};

  // the head word is read only once no update of the ring is on its way to it
  assign read_request = state == READ && !(updated && updated_ring == access_ring);
  assign hold = state == ACT;

  // the restart waits until the last extraction update has been written, since that holds the port
  assign restart = enable_now;
  assign restart_address = saved_address;
  assign event_push = state == ACT && !event_full && !updated;
  assign event_enable = enabling;
  assign event_address = saved_address;

  assign ring_clear = disable_now || enable_now;
  assign ring_clear_ring = access_ring;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      enable <= '0;
      cfg_done <= 1'b0;
      cfg_error <= 1'b0;
    end else begin
      cfg_done <= finish;
      if (finish) begin
        cfg_error <= finish_error;
      end
      if (disable_now) begin
        enable[access_ring] <= 1'b0;
      end
      if (enable_now) begin
        enable[access_ring] <= 1'b1;
      end
      case (state)
        IDLE: begin
          if (request) begin
            state <= DECODE;
          end
        end
        DECODE: begin
          state <= finish ? IDLE : READ;
        end
        READ: begin
          if (read_grant) begin
            state <= DATA;
          end
        end
        DATA: begin
          state <= finish ? IDLE : ACT;
        end
        default: begin
          if (finish) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == IDLE && request) begin
      access_write <= request_write;
      access_register <= request_address[3:2];
      access_ring <= request_address[9:4];
      access_data <= request_data;
    end
    if (state == DECODE) begin
      enabling <= access_data[0];
    end
    if (state == DATA) begin
      saved_address <= enabling ? read_base : read_address;
    end
    if (finish) begin
      cfg_rdata <= finish_data;
    end
  end

endmodule
