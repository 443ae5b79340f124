module dre_bank_data_array #(
  parameter int FILL_BUFFERS = 6,
  parameter int FILL_STORES = 3
) (
  input  logic                            clk,
  input  logic                            reset,
  input  logic                            scan_en,

  input  logic                            install_found,
  input  logic [2:0]                      install_buffer,
  input  logic [FILL_BUFFERS-1:0][1:0]    buffer_store,
  input  logic [FILL_STORES-1:0][511:0]   store_data,
  input  logic [FILL_BUFFERS-1:0][4:0]    buffer_set,
  input  logic [FILL_BUFFERS-1:0][1:0]    buffer_way,
  output logic                            written,
  output logic [2:0]                      written_buffer,

  input  logic                            read_load,
  input  logic [4:0]                      read_load_set,
  input  logic [1:0]                      read_load_way,
  input  logic [41:0]                     read_load_line,
  input  logic [5:0]                      read_load_ring,
  output logic                            read_busy,
  output logic                            read_ending,
  output logic [4:0]                      read_set,
  output logic [1:0]                      read_way,
  output logic [41:0]                     read_line,
  output logic [5:0]                      read_ring,
  output logic                            read_request,
  input  logic                            read_grant,
  output logic [255:0]                    read_data,
  output logic                            read_low_ready,
  output logic                            read_high_ready,
  output logic                            read_deliver,

  input  logic                            inject_valid,
  input  logic [1:0]                      inject_mode,
  output logic                            ecc_corrected,
  output logic                            ecc_uncorrectable,
  output logic                            invalidate,
  output logic [4:0]                      invalidate_set,
  output logic [1:0]                      invalidate_way
);

  localparam logic [2:0] READ_IDLE = 3'd0;
  localparam logic [2:0] READ_WAIT = 3'd1;
  localparam logic [2:0] READ_LOW = 3'd2;
  localparam logic [2:0] READ_HIGH = 3'd3;
  localparam logic [2:0] READ_CAPTURE = 3'd4;
  localparam logic [2:0] READ_FINISH = 3'd5;
  localparam logic [2:0] READ_RETIRE = 3'd6;

  logic [2:0]           read_state;
  logic                 read_start;
  logic                 port_free;
  logic                 install_start;
  logic                 install_second;
  logic                 install_third;
  logic [2:0]           install_index;
  logic [2:0]           source_buffer;
  logic [511:0]         source_line;
  logic [255:0]         source_half;
  logic [31:0]          source_check;
  logic [1:0]           inject_mask;
  logic [1:0]           inject_bits;
  logic [255:0]         write_pins;
  logic                 inject_armed;
  logic [1:0]           inject_armed_mode;

  logic [5:0]           data_address;
  logic [3:0]           data_enable;
  logic                 data_write;
  logic [255:0]         data_write_data;
  logic [3:0][255:0]    data_read;
  logic [6:0]           check_address;
  logic                 check_enable;
  logic                 check_write;
  logic [63:0]          check_write_data;
  logic [63:0]          check_read;
  logic [31:0]          check_low;
  logic                 write_data_load;
  logic                 write_data_clock;

  logic [255:0]         raw_data;
  logic [31:0]          raw_check;
  logic [31:0]          raw_check_high;
  logic                 raw_load;
  logic                 raw_clock;
  logic [3:0]           code_single;
  logic [3:0]           code_uncorrectable;
  logic                 low_uncorrectable;
  logic                 any_uncorrectable;
  logic                 retire_uncorrectable;

  // macros
  for (genvar way = 0; way < 4; way++) begin : g_way
    dre_sram_data u_data (
      .clk          (clk),
      .chip_enable  (data_enable[way]),
      .write_enable (data_write),
      .address      (data_address),
      .write_data   (write_pins),
      .read_data    (data_read[way])
    );
  end

  dre_sram_check u_check (
    .clk          (clk),
    .chip_enable  (check_enable),
    .write_enable (check_write),
    .address      (check_address),
    .write_data   (check_write_data),
    .read_data    (check_read)
  );

  // a ring read holds the port for two edges and an install for three, because its check bits follow the data
  assign port_free = !install_second && !install_third && (read_state != READ_LOW);
  assign read_request = (read_state == READ_WAIT) && port_free;
  assign read_start = read_request && read_grant;
  assign install_start = install_found && port_free && !read_start;
  assign read_busy = (read_state != READ_IDLE);
  assign read_ending = (read_state == READ_FINISH) || (read_state == READ_RETIRE);

  always_ff @(posedge clk) begin
    if (reset) begin
      read_state <= READ_IDLE;
      install_second <= 1'b0;
      install_third <= 1'b0;
    end else begin
      case (read_state)
        READ_IDLE: begin
          if (read_load) begin
            read_state <= READ_WAIT;
          end
        end
        READ_WAIT: begin
          if (read_start) begin
            read_state <= READ_LOW;
          end
        end
        READ_LOW: begin
          read_state <= READ_HIGH;
        end
        READ_HIGH: begin
          read_state <= READ_CAPTURE;
        end
        READ_CAPTURE: begin
          read_state <= READ_FINISH;
        end
        READ_FINISH: begin
          read_state <= READ_RETIRE;
        end
        default: begin
          read_state <= READ_IDLE;
        end
      endcase

      install_second <= install_start;
      install_third <= install_second;
    end
  end

  always_ff @(posedge clk) begin
    if (read_load) begin
      read_set <= read_load_set;
      read_way <= read_load_way;
      read_line <= read_load_line;
      read_ring <= read_load_ring;
    end

    if (install_start) begin
      install_index <= install_buffer;
    end
  end

  // install source half and its check bits
  assign source_buffer = install_second ? install_index : install_buffer;
  assign source_line = store_data[buffer_store[source_buffer]];
  assign source_half = install_second ? source_line[511:256] : source_line[255:0];

  for (genvar code = 0; code < 4; code++) begin : g_encode
    dre_secded_encode u_encode (
      .data  (data_write_data[64 * code +: 64]),
      .check (source_check[8 * code +: 8])
    );
  end

  // error injection on the next install
  assign inject_mask = {inject_armed && (inject_armed_mode == 2'd2), inject_armed};

  always_ff @(posedge clk) begin
    if (reset) begin
      inject_armed <= 1'b0;
      inject_armed_mode <= 2'd0;
    end else if (inject_valid) begin
      inject_armed <= (inject_mode == 2'd1) || (inject_mode == 2'd2);
      inject_armed_mode <= inject_mode;
    end else if (install_start) begin
      inject_armed <= 1'b0;
    end
  end

  // port registers
  always_ff @(posedge clk) begin
    if (reset) begin
      data_enable <= 4'b0000;
      check_enable <= 1'b0;
    end else if (read_start) begin
      data_address <= {read_set, 1'b0};
      data_enable <= 4'b0001 << read_way;
      data_write <= 1'b0;
      check_address <= {read_way, read_set};
      check_enable <= 1'b1;
      check_write <= 1'b0;
    end else if (read_state == READ_LOW) begin
      data_address <= {read_set, 1'b1};
      data_enable <= 4'b0001 << read_way;
      data_write <= 1'b0;
      check_enable <= 1'b0;
    end else if (install_start) begin
      data_address <= {buffer_set[install_buffer], 1'b0};
      data_enable <= 4'b0001 << buffer_way[install_buffer];
      data_write <= 1'b1;
      check_enable <= 1'b0;
    end else if (install_second) begin
      data_address <= {buffer_set[install_index], 1'b1};
      data_enable <= 4'b0001 << buffer_way[install_index];
      data_write <= 1'b1;
      check_enable <= 1'b0;
      check_low <= source_check;
    end else if (install_third) begin
      data_enable <= 4'b0000;
      check_address <= {buffer_way[install_index], buffer_set[install_index]};
      check_enable <= 1'b1;
      check_write <= 1'b1;
      check_write_data <= {source_check, check_low};
    end else begin
      data_enable <= 4'b0000;
      check_enable <= 1'b0;
    end
  end

  assign write_data_load = install_start || install_second;

  dre_clock_gate u_write_data_gate (
    .clk         (clk),
    .enable      (write_data_load),
    .scan_enable (scan_en),
    .gated_clk   (write_data_clock)
  );

  always_ff @(posedge write_data_clock) begin
    data_write_data <= source_half;
  end

  // the register keeps the clean data for the check bits, and the injected flip is applied at the macro pins only
  always_ff @(posedge clk) begin
    if (reset) begin
      inject_bits <= 2'b00;
    end else begin
      inject_bits <= inject_mask & {2{install_start}};
    end
  end

  assign write_pins = {data_write_data[255:2], data_write_data[1:0] ^ inject_bits};
  assign written = install_third;
  assign written_buffer = install_index;

  // read capture and correction
  assign raw_load = (read_state == READ_HIGH) || (read_state == READ_CAPTURE);

  dre_clock_gate u_raw_gate (
    .clk         (clk),
    .enable      (raw_load),
    .scan_enable (scan_en),
    .gated_clk   (raw_clock)
  );

  always_ff @(posedge raw_clock) begin
    raw_data <= data_read[read_way];
    raw_check <= (read_state == READ_HIGH) ? check_read[31:0] : raw_check_high;
    raw_check_high <= check_read[63:32];
  end

  for (genvar code = 0; code < 4; code++) begin : g_decode
    dre_secded_decode u_decode (
      .data          (raw_data[64 * code +: 64]),
      .check         (raw_check[8 * code +: 8]),
      .corrected     (read_data[64 * code +: 64]),
      .single_error  (code_single[code]),
      .uncorrectable (code_uncorrectable[code])
    );
  end

  assign read_low_ready = (read_state == READ_CAPTURE);
  assign read_high_ready = (read_state == READ_FINISH);
  assign any_uncorrectable = low_uncorrectable || (|code_uncorrectable);
  assign read_deliver = !any_uncorrectable;

  always_ff @(posedge clk) begin
    if (read_low_ready) begin
      low_uncorrectable <= |code_uncorrectable;
    end
    if (read_high_ready) begin
      retire_uncorrectable <= any_uncorrectable;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      ecc_corrected <= 1'b0;
      ecc_uncorrectable <= 1'b0;
    end else begin
      ecc_corrected <= (read_low_ready || read_high_ready) && (|code_single);
      ecc_uncorrectable <= (read_low_ready || read_high_ready) && (|code_uncorrectable);
    end
  end

  // the line is dropped one edge after the decode, while the way is still kept from victim choice
  assign invalidate = (read_state == READ_RETIRE) && retire_uncorrectable;
  assign invalidate_set = read_set;
  assign invalidate_way = read_way;

endmodule
