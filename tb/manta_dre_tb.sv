`timescale 1ns/1ps

module manta_dre_tb;

  typedef logic [41:0] line_t;

  localparam int MAX_RINGS = 64;
  localparam int CREDITS = 16;
  localparam int HISTORY = 1024;
  localparam int LINK_LATENCY = 48;
  localparam int SNOOP_LATENCY_BAR = 8;
  localparam int DATA_LATENCY_BAR = 11;
  localparam int WINDOW_CYCLES = 2048;
  // must equal the parameter FILL_BUFFERS of dre_bank
  localparam int FILL_BUFFERS = 6;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_ECC_INJECT = 12'h008;
  localparam logic [11:0] ADDR_ECC_STATUS = 12'h00C;
  localparam logic [11:0] ADDR_GENERATION = 12'h010;
  localparam logic [31:0] ID_VALUE = 32'h4D44_5245;
  localparam logic [31:0] CTRL_RESET = 32'h0000_0402;

  // host memory: rings start at PA 0x5A3C_0000_0000
  localparam line_t REGION_A = line_t'(48'h5A3C_0000_0000 >> 6);
  localparam line_t REGION_B = REGION_A + 42'h4_0000;
  localparam line_t REGION_C = REGION_A + 42'h8_0000;
  // a region low in the address space, so that the high line address bits are also 0
  localparam line_t REGION_LOW = line_t'(48'h0012_3400_0000 >> 6);

  // clocks
  real period_ns = 1.111;
  logic clk = 1'b0;
  logic apb_pclk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // the offset keeps apb_pclk edges off the clk edges
  initial begin
    #0.237;
    forever begin
      #5.0;
      apb_pclk = ~apb_pclk;
    end
  end

  // design under test
  logic         rst_n = 1'b0;
  logic         lnk_snp_req_valid = 1'b0;
  logic         lnk_snp_req_ready;
  logic [63:0]  lnk_snp_req_data = '0;
  logic         lnk_snp_rsp_valid;
  logic         lnk_snp_rsp_ready = 1'b1;
  logic [15:0]  lnk_snp_rsp_data;
  logic         lnk_rd_req_valid;
  logic         lnk_rd_req_ready = 1'b1;
  logic [79:0]  lnk_rd_req_data;
  logic         lnk_rd_dat_valid = 1'b0;
  logic         lnk_rd_dat_ready;
  logic [511:0] lnk_rd_dat_data = '0;
  logic [7:0]   lnk_rd_dat_tag = '0;
  logic         dsc_valid;
  logic [127:0] dsc_data;
  logic [5:0]   dsc_ring;
  logic         dsc_credit = 1'b0;
  logic         apb_presetn = 1'b0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [34:0]  scan_in = '0;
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

  string test_name = "workload";
  longint cycle = 0;
  bit judging = 1'b0;

  bit failed = 1'b0;

  // the caller may run on within this time step, so later messages are suppressed
  function automatic void fail(input string reason);
    if (!failed) begin
      $display("BENCH FAIL %s (test %s, cycle %0d)", reason, test_name, cycle);
    end
    failed = 1'b1;
    $finish;
  endfunction

  // watchdog
  initial begin
    #120000.0;
    fail("watchdog: the run did not finish");
  end

  // knobs set by the runs
  int responder_mode = 0;          // 0 fixed latency, 1 random latency and order, 2 bursts
  int latency_min = LINK_LATENCY;
  int latency_max = LINK_LATENCY;
  int burst_size = 4;
  int burst_timeout = 150;
  bit stale_hold = 1'b0;
  line_t slow_line = '1;
  int slow_latency = 0;
  int rsp_ready_mode = 0;          // 0 held at 1, 1 random, 2 held at 0
  int rd_req_ready_mode = 0;
  int snoop_gap_pct = 0;
  int data_gap_pct = 0;
  int credit_mode = 0;             // 0 the cycle after each descriptor, 1 withheld in stretches, 2 withheld, 3 one per 16 cycles, 4 credit_delay cycles after each
  int credit_delay = 2;
  longint credit_due [$];
  int spurious_snoop_pct = 0;
  bit window_open = 1'b0;
  bit probes_enabled = 1'b0;
  bit snoop_burst_tag = 1'b0;
  bit snoop_hold = 1'b0;
  bit held_lines [line_t];
  bit host_write_waits = 1'b0;     // a producer write completes when the link takes its snoop response
  int credit_pulses_in_reset = 0;
  bit rewritten_lines [line_t];    // written again by another agent resnoop_delay cycles after each fill
  int resnoop_delay = 6;

  // rings as the bench sees them
  bit     ring_active [MAX_RINGS];
  int     ring_window [MAX_RINGS];
  bit     ring_window_steady [MAX_RINGS];
  bit     ring_draining [MAX_RINGS];
  line_t  ring_base [MAX_RINGS];
  int     ring_size [MAX_RINGS];
  int     ring_session [MAX_RINGS];
  int     produced [MAX_RINGS];
  int     delivered [MAX_RINGS];
  int     producer_period [MAX_RINGS];
  int     producer_ahead [MAX_RINGS];
  bit     producer_random_chunk [MAX_RINGS];
  longint producer_next [MAX_RINGS];
  longint write_edge [MAX_RINGS][HISTORY];

  // link and port state
  logic [511:0] memory [line_t];
  logic [511:0] write_waiting [line_t];
  bit directory [line_t];
  bit snoop_queued [line_t];
  int line_outstanding [line_t];
  int line_data_count [line_t];
  int line_hit_count [line_t];
  int refetch_allowance [line_t];
  longint line_last_data [line_t];
  bit outstanding_tag [logic [7:0]];
  // a read whose data found no free line store is sent again soon after, with its tag
  localparam int RESEND_CYCLES = 16;
  line_t resend_line [logic [7:0]];
  longint resend_edge [logic [7:0]];
  int resends = 0;
  bit requested_lines [line_t];
  int ctrl_window = 2;
  line_t range_base [$];
  int range_size [$];

  typedef struct packed {
    line_t  line;
    logic   from_producer;
    logic   burst;
  } snoop_item_t;

  typedef struct packed {
    line_t       line;
    logic [7:0]  id;
    longint      edge_at;
    logic        covered;
    int          data_count;
    logic        seen;
    logic        burst;
    logic        commits;
    logic        read_before;
    logic [1:0]  read_reason;
  } snoop_expect_t;

  typedef struct packed {
    line_t       line;
    logic [7:0]  tag;
    longint      request_edge;
    longint      due;
    logic        stale;
    logic        frozen;
    logic [511:0] data;
  } read_t;

  typedef struct packed {
    line_t  line;
    longint edge_at;
  } pending_check_t;

  typedef struct packed {
    line_t       line;
    logic [1:0]  reason;
    longint      edge_at;
  } request_record_t;

  typedef struct packed {
    line_t   line;
    logic    hit;
    logic    pending;
    longint  edge_at;
  } response_record_t;

  typedef struct packed {
    line_t   line;
    longint  snoop_edge;
  } hit_record_t;

  snoop_item_t snoop_queue [$];
  snoop_expect_t snoop_expect [$];
  read_t reads [$];
  pending_check_t pending_checks [$];
  request_record_t request_log [$];
  response_record_t response_log [$];
  hit_record_t refetch_owed [$];
  pending_check_t resnoop_queue [$];
  int last_refetch_set [4] = '{-1, -1, -1, -1};
  line_t refetch_run [4][$];       // refetches in a row from the bank's last set
  int refetch_order_checks = 0;
  longint snoop_edge_of [line_t];

  logic [7:0] snoop_id = '0;
  bit snoop_offer_from_producer = 1'b0;
  bit snoop_offer_burst = 1'b0;
  bit data_offer_active = 1'b0;
  read_t data_offer;
  longint rsp_ready_low_edge = -1000;
  longint burst_oldest = -1;
  int requests_since_release = 0;

  int generation = 0;
  int epoch = 0;
  bit reset_active = 1'b0;
  bit apb_reset_active = 1'b1;
  longint reset_rise_edge = 0;
  longint reset_fall_edge = 0;
  bit snp_ready_up = 1'b1;
  bit dat_ready_up = 1'b1;
  bit offer_after_reset = 1'b0;
  bit force_stale_offer = 1'b0;
  int post_reset_requests = 0;

  int credits_sent = 0;
  int credits_returned = 0;
  int credits_owed = 0;
  longint credit_hold_until = 0;

  // figures
  int snoop_latency_max = -1;
  int data_latency_max = -1;
  int probes = 0;
  int window_descriptors = 0;
  int window_cycles = 0;
  longint total_delivered = 0;
  longint last_dsc_edge = -1000;
  longint last_data_edge = -1000;
  bit probe_armed [MAX_RINGS];
  int probe_index [MAX_RINGS];
  longint probe_edge [MAX_RINGS];
  int burst_snoops = 0;
  int burst_hits = 0;
  longint burst_first_dsc = -1;
  longint burst_last_dsc = -1;
  int burst_dsc_count = 0;
  line_t ecc_watch_line = '1;
  bit ecc_refetch_seen = 1'b0;

  // descriptor payload: {phase, mix[62:0], lap[15:0], index[23:0], size[15:0], session[1:0], ring[5:0]}
  function automatic logic [127:0] descriptor(int ring, int session, int index, int size);
    logic [63:0] mix;
    int lap;
    lap = index / (4 * size);
    mix = {26'(session), 6'(ring), 32'(index)} * 64'h9E37_79B9_7F4A_7C15;
    mix = mix ^ (mix >> 29);
    return {~lap[0], mix[62:0], 16'(lap), 24'(index), 16'(size), 2'(session), 6'(ring)};
  endfunction

  function automatic logic [511:0] memory_line(line_t line);
    if (memory.exists(line)) begin
      return memory[line];
    end
    return '0;
  endfunction

  function automatic int count_of(ref int table_in [line_t], input line_t line);
    if (table_in.exists(line)) begin
      return table_in[line];
    end
    return 0;
  endfunction

  function automatic logic [511:0] latest_line(line_t line);
    if (write_waiting.exists(line)) begin
      return write_waiting[line];
    end
    return memory_line(line);
  endfunction

  // a write to a line the engine may hold queues a snoop for it
  // With host_write_waits the write completes only when the link takes the snoop's
  // response, and a read issued before that returns the old line, as a link that does
  // not block such reads may do.
  function automatic void host_write(line_t line, logic [511:0] data);
    if (write_waiting.exists(line)) begin
      write_waiting[line] = data;
      return;
    end
    if (host_write_waits && directory.exists(line)) begin
      directory.delete(line);
      write_waiting[line] = data;
      snoop_queue.push_back('{line: line, from_producer: 1'b1, burst: snoop_burst_tag});
      return;
    end
    memory[line] = data;
    if (directory.exists(line)) begin
      directory.delete(line);
      if (!snoop_queued.exists(line)) begin
        snoop_queue.push_back('{line: line, from_producer: 1'b1, burst: snoop_burst_tag});
        snoop_queued[line] = 1'b1;
      end
    end
  endfunction

  function automatic void write_descriptors(int r, int count);
    logic [511:0] data;
    int index;
    line_t line;
    index = produced[r];
    line = ring_base[r] + line_t'(32'((index / 4) % ring_size[r]));
    data = latest_line(line);
    for (int k = 0; k < count; k++) begin
      data[128 * ((index + k) % 4) +: 128] = descriptor(r, ring_session[r], index + k, ring_size[r]);
      write_edge[r][(index + k) % HISTORY] = cycle;
    end
    produced[r] = index + count;
    host_write(line, data);
  endfunction

  function automatic void write_rest_of_line(int r);
    write_descriptors(r, 4 - produced[r] % 4);
  endfunction

  function automatic int ring_of_line(line_t line);
    for (int r = 0; r < MAX_RINGS; r++) begin
      if (ring_active[r] && line >= ring_base[r] && line < ring_base[r] + line_t'(ring_size[r])) begin
        return r;
      end
    end
    return -1;
  endfunction

  function automatic bit line_in_epoch(line_t line);
    foreach (range_base[i]) begin
      if (line >= range_base[i] && line < range_base[i] + line_t'(range_size[i])) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic int random_percent();
    return int'($urandom_range(99, 0));
  endfunction

  // rst_n as sampled by the engine
  function automatic void reset_fall();
    reset_active = 1'b1;
    epoch++;
    if (apb_reset_active) begin
      generation = 0;
    end else begin
      generation = (generation + 1) % 8;
    end
    reset_fall_edge = cycle;
    snoop_queue.delete();
    snoop_expect.delete();
    snoop_queued.delete();
    foreach (write_waiting[line]) begin
      memory[line] = write_waiting[line];
    end
    write_waiting.delete();
    directory.delete();
    line_outstanding.delete();
    line_data_count.delete();
    line_hit_count.delete();
    refetch_allowance.delete();
    line_last_data.delete();
    pending_checks.delete();
    range_base.delete();
    range_size.delete();
    refetch_owed.delete();
    resnoop_queue.delete();
    for (int b = 0; b < 4; b++) begin
      last_refetch_set[b] = -1;
      refetch_run[b].delete();
    end
    requested_lines.delete();
    ctrl_window = int'(CTRL_RESET[1:0]);
    foreach (reads[i]) begin
      reads[i].stale = 1'b1;
    end
    if (data_offer_active) begin
      data_offer.stale = 1'b1;
    end
    for (int r = 0; r < MAX_RINGS; r++) begin
      ring_active[r] = 1'b0;
      ring_draining[r] = 1'b0;
      producer_period[r] = 0;
      probe_armed[r] = 1'b0;
    end
    credits_sent = 0;
    credits_returned = 0;
    credits_owed = 0;
    credit_due.delete();
    post_reset_requests = 0;
    requests_since_release = 0;
    burst_oldest = -1;
  endfunction

  // port rules around rst_n
  function automatic void check_reset_outputs();
    if (reset_active) begin
      if (lnk_snp_req_ready || lnk_rd_dat_ready) begin
        fail("a ready output is 1 while rst_n is low");
      end
      if (lnk_snp_rsp_valid || lnk_rd_req_valid || dsc_valid) begin
        fail("a valid output is 1 while rst_n is low");
      end
      return;
    end
    if (!snp_ready_up || !dat_ready_up) begin
      if (lnk_snp_req_ready) begin
        snp_ready_up = 1'b1;
      end
      if (lnk_rd_dat_ready) begin
        dat_ready_up = 1'b1;
      end
      if (!(snp_ready_up && dat_ready_up)) begin
        if (lnk_snp_rsp_valid || lnk_rd_req_valid || dsc_valid) begin
          fail("a valid output is 1 before the engine has left reset");
        end
        if (cycle > reset_rise_edge + 9) begin
          fail("ready outputs did not rise within 8 cycles of rst_n rising");
        end
      end
      return;
    end
    if (!lnk_rd_dat_ready) begin
      fail("lnk_rd_dat_ready is 0 outside reset");
    end
    if (rsp_ready_mode == 0 && cycle - rsp_ready_low_edge > 4 && !lnk_snp_req_ready) begin
      fail("lnk_snp_req_ready fell while lnk_snp_rsp_ready is held at 1");
    end
  endfunction

  function automatic void observe_snoop_request();
    line_t line;
    if (!(lnk_snp_req_valid && lnk_snp_req_ready)) begin
      return;
    end
    line = lnk_snp_req_data[41:0];
    snoop_edge_of[line] = cycle;
    snoop_expect.push_back('{
      line: line,
      id: lnk_snp_req_data[49:42],
      edge_at: cycle,
      covered: count_of(line_outstanding, line) > 0,
      data_count: count_of(line_data_count, line),
      seen: 1'b0,
      burst: snoop_offer_burst,
      commits: write_waiting.exists(line),
      read_before: 1'b0,
      read_reason: 2'd0
    });
    if (snoop_offer_from_producer) begin
      snoop_queued.delete(line);
    end
  endfunction

  function automatic void check_snoop_meaning(snoop_expect_t expect_entry, logic hit, logic pending);
    line_t line;
    int arrivals;
    line = expect_entry.line;
    if (hit && pending) begin
      fail($sformatf("snoop response for line %h has both hit and pending", line));
    end
    if (hit) begin
      line_hit_count[line] = count_of(line_hit_count, line) + 1;
      if (line_hit_count[line] > count_of(line_data_count, line)) begin
        fail($sformatf("snoop hit on line %h, which the engine cannot hold (%0d hits, %0d fills)",
                       line, line_hit_count[line], count_of(line_data_count, line)));
      end
    end
    if (pending) begin
      if (!(expect_entry.covered || count_of(line_outstanding, line) > 0
            || (line_last_data.exists(line) && line_last_data[line] >= expect_entry.edge_at - 12))) begin
        pending_checks.push_back('{line: line, edge_at: expect_entry.edge_at});
      end
    end
    if (!hit && !pending && expect_entry.covered) begin
      arrivals = count_of(line_data_count, line) - expect_entry.data_count;
      if (arrivals == 0 || (arrivals == 1 && line_last_data[line] >= expect_entry.edge_at + 6)) begin
        fail($sformatf("snoop id %h to line %h with a read outstanding was answered without pending",
                       expect_entry.id, line));
      end
    end
  endfunction

  function automatic void observe_snoop_response();
    snoop_expect_t front;
    int latency;
    if (!lnk_snp_rsp_ready) begin
      rsp_ready_low_edge = cycle;
    end
    if (!lnk_snp_rsp_valid) begin
      return;
    end
    if (snoop_expect.size() == 0) begin
      fail($sformatf("snoop response id %h with no snoop outstanding", lnk_snp_rsp_data[7:0]));
      return;
    end
    front = snoop_expect[0];
    if (!front.seen) begin
      snoop_expect[0].seen = 1'b1;
      latency = int'(cycle - 1 - front.edge_at);
      if (rsp_ready_low_edge < front.edge_at - 32) begin
        if (latency > snoop_latency_max) begin
          snoop_latency_max = latency;
        end
        if (latency > SNOOP_LATENCY_BAR) begin
          fail($sformatf("snoop id %h to line %h answered after %0d cycles", front.id, front.line, latency));
        end
      end
    end
    if (!lnk_snp_rsp_ready) begin
      return;
    end
    if (lnk_snp_rsp_data[7:0] != front.id) begin
      fail($sformatf("snoop response id %h, expected %h (responses out of order or lost)",
                     lnk_snp_rsp_data[7:0], front.id));
    end
    if (lnk_snp_rsp_data[15:10] != 0) begin
      fail($sformatf("snoop response bits [15:10] are %h", lnk_snp_rsp_data[15:10]));
    end
    check_snoop_meaning(front, lnk_snp_rsp_data[8], lnk_snp_rsp_data[9]);
    if (lnk_snp_rsp_data[8] || lnk_snp_rsp_data[9]) begin
      refetch_allowance[front.line] = count_of(refetch_allowance, front.line) + 1;
    end
    if (lnk_rd_req_valid && lnk_rd_req_ready && lnk_rd_req_data[41:0] == front.line) begin
      front.read_before = 1'b1;
      front.read_reason = lnk_rd_req_data[51:50];
    end
    if (front.read_before && !lnk_snp_rsp_data[9]) begin
      fail($sformatf("read request (reason %0d) for line %h reached the link before the response to snoop id %h, which has pending 0",
                     front.read_reason, front.line, front.id));
    end
    if (front.commits && write_waiting.exists(front.line)) begin
      memory[front.line] = write_waiting[front.line];
      write_waiting.delete(front.line);
      directory.delete(front.line);
    end
    response_log.push_back('{line: front.line, hit: lnk_snp_rsp_data[8], pending: lnk_snp_rsp_data[9], edge_at: cycle});
    if (lnk_snp_rsp_data[8]) begin
      refetch_owed.push_back('{line: front.line, snoop_edge: front.edge_at});
    end
    if (front.burst) begin
      burst_snoops++;
      if (lnk_snp_rsp_data[8]) begin
        burst_hits++;
      end
    end
    void'(snoop_expect.pop_front());
  endfunction

  function automatic longint read_due();
    if (responder_mode == 1) begin
      return cycle + longint'($urandom_range(latency_max, latency_min));
    end
    if (responder_mode == 2) begin
      return cycle + 100000;
    end
    return cycle + longint'(latency_min);
  endfunction

  function automatic void observe_read_request();
    line_t line;
    logic [7:0] tag;
    read_t request;
    bit resent;
    if (!(lnk_rd_req_valid && lnk_rd_req_ready)) begin
      return;
    end
    line = lnk_rd_req_data[41:0];
    tag = lnk_rd_req_data[49:42];
    if (lnk_rd_req_data[79:52] != 0) begin
      fail($sformatf("read request bits [79:52] are %h", lnk_rd_req_data[79:52]));
    end
    if (int'(tag[7:5]) != generation) begin
      fail($sformatf("read tag %h carries generation %0d, expected %0d", tag, tag[7:5], generation));
    end
    if (tag[4:3] != line[1:0]) begin
      fail($sformatf("read tag %h names bank %0d for line %h", tag, tag[4:3], line));
    end
    if (tag[2:0] > 3'd5) begin
      fail($sformatf("read tag %h names fill buffer %0d", tag, tag[2:0]));
    end
    if (outstanding_tag.exists(tag)) begin
      fail($sformatf("read tag %h reused while a read with it is outstanding", tag));
    end
    if (!line_in_epoch(line)) begin
      fail($sformatf("read request for line %h, which is in no ring configured since reset", line));
    end
    resent = resend_line.exists(tag) && resend_line[tag] == line && cycle - resend_edge[tag] <= longint'(RESEND_CYCLES)
      && (lnk_rd_req_data[51:50] != 2'd0 || (line != ecc_watch_line && count_of(refetch_allowance, line) == 0));
    resend_line.delete(tag);
    resend_edge.delete(tag);
    if (resent) begin
      resends++;
    end
    check_first_read(line, lnk_rd_req_data[51:50]);
    // only a snoop answered with pending may see a read of its line before its response
    foreach (snoop_expect[i]) begin
      if (snoop_expect[i].line == line && !snoop_expect[i].read_before) begin
        snoop_expect[i].read_before = 1'b1;
        snoop_expect[i].read_reason = lnk_rd_req_data[51:50];
      end
    end
    // a refetch follows a snoop answered with hit or pending, or an uncorrectable error
    if (lnk_rd_req_data[51:50] == 2'd0 && !resent) begin
      check_refetch_order(line);
      if (line == ecc_watch_line) begin
        ecc_refetch_seen = 1'b1;
      end else if (count_of(refetch_allowance, line) == 0) begin
        fail($sformatf("refetch of line %h before the link took a snoop response with hit or pending for it", line));
      end else begin
        refetch_allowance[line]--;
      end
    end
    outstanding_tag[tag] = 1'b1;
    request.line = line;
    request.tag = tag;
    request.request_edge = cycle;
    request.due = read_due();
    if (line == slow_line) begin
      request.due = cycle + longint'(slow_latency);
    end
    if (held_lines.exists(line)) begin
      request.due = cycle + 1000000;
    end
    request.stale = 1'b0;
    request.frozen = write_waiting.exists(line);
    request.data = memory_line(line);
    reads.push_back(request);
    directory[line] = 1'b1;
    line_outstanding[line] = count_of(line_outstanding, line) + 1;
    for (int i = pending_checks.size() - 1; i >= 0; i--) begin
      if (pending_checks[i].line == line) begin
        pending_checks.delete(i);
      end
    end
    if (!resent) begin
      request_log.push_back('{line: line, reason: lnk_rd_req_data[51:50], edge_at: cycle});
    end
    post_reset_requests++;
    requests_since_release++;
    if (burst_oldest < 0) begin
      burst_oldest = cycle;
    end
  endfunction

  function automatic int set_of(line_t line);
    logic [4:0] set;
    set = line[6:2] ^ line[11:7];
    return int'(set);
  endfunction

  // A hit sets the pending flag four edges after the snoop, so of two lines hit in one
  // bank the one snooped first was pending first. The bank takes pending lines in
  // {set, way} order from the line after its last refetch, and the ports show the set
  // but not the way. A refetch in another set therefore passes over no set between the
  // two that holds a line pending before it. While such a line waits in another set,
  // refetches from the last set go up its ways, so they are distinct and at most four.
  // A read of reason 0 after a snoop answered pending may be a fill buffer's own second
  // read, which moves no pointer, so the bank's order is not judged across it.
  function automatic void check_refetch_order(line_t line);
    int bank;
    int last;
    int own;
    int found;
    bit waits_elsewhere;
    bank = int'(line[1:0]);
    last = last_refetch_set[bank];
    found = -1;
    foreach (refetch_owed[i]) begin
      if (found < 0 && refetch_owed[i].line == line) begin
        found = i;
      end
    end
    if (found < 0) begin
      last_refetch_set[bank] = -1;
      refetch_run[bank].delete();
      return;
    end

    waits_elsewhere = 1'b0;
    own = (set_of(line) - last - 1) & 31;
    foreach (refetch_owed[i]) begin
      if (last >= 0 && refetch_owed[i].line[1:0] == line[1:0] && refetch_owed[i].snoop_edge < refetch_owed[found].snoop_edge
          && set_of(refetch_owed[i].line) != set_of(line)) begin
        refetch_order_checks++;
        waits_elsewhere = 1'b1;
        if (set_of(line) != last && ((set_of(refetch_owed[i].line) - last - 1) & 31) < own) begin
          fail($sformatf("refetch of line %h (set %0d) left ahead of line %h (set %0d), pending since earlier, after a refetch in set %0d of bank %0d",
                         line, set_of(line), refetch_owed[i].line, set_of(refetch_owed[i].line), last, bank));
        end
      end
    end

    if (set_of(line) == last && waits_elsewhere) begin
      foreach (refetch_run[bank][i]) begin
        if (refetch_run[bank][i] == line) begin
          fail($sformatf("refetch of line %h again from set %0d of bank %0d, while a line of another set was pending since earlier",
                         line, last, bank));
        end
      end
      if (refetch_run[bank].size() >= 4) begin
        fail($sformatf("fifth refetch in a row from set %0d of bank %0d (line %h), while a line of another set was pending since earlier",
                       last, bank, line));
      end
    end else begin
      refetch_run[bank].delete();
    end
    refetch_run[bank].push_back(line);
    refetch_owed.delete(found);
    last_refetch_set[bank] = set_of(line);
  endfunction

  // The window fetch of a head move asks for a line before any head move can reach it,
  // so the first read of a line that the engine has never read comes from a FETCH.
  function automatic void check_first_read(line_t line, logic [1:0] reason);
    int r;
    r = ring_of_line(line);
    if (r >= 0 && !requested_lines.exists(line) && line != ring_base[r]
        && ring_window_steady[r] && ring_window[r] != 0 && reason != 2'd2) begin
      fail($sformatf("first read of line %0d of ring %0d (line %h) has reason %0d, expected a window fetch (window %0d)",
                     int'(line - ring_base[r]), r, line, reason, ring_window[r]));
    end
    requested_lines[line] = 1'b1;
  endfunction

  // a data transfer with nothing ahead of it starts a latency probe; only runs that
  // control their traffic enable this, because a stalled line queue is invisible here
  function automatic void consider_probe(line_t line, logic [511:0] data);
    int r;
    int n;
    if (!probes_enabled) begin
      return;
    end
    r = ring_of_line(line);
    if (r < 0 || probe_armed[r] || delivered[r] >= produced[r]) begin
      return;
    end
    n = delivered[r];
    if (ring_base[r] + line_t'(32'((n / 4) % ring_size[r])) != line) begin
      return;
    end
    if (data[128 * (n % 4) +: 128] != descriptor(r, ring_session[r], n, ring_size[r])) begin
      return;
    end
    if (cycle - last_dsc_edge < 16 || cycle - last_data_edge < 12 || credits_sent != credits_returned) begin
      return;
    end
    for (int other = 0; other < MAX_RINGS; other++) begin
      if (other != r && ring_active[other] && delivered[other] < produced[other]
          && write_edge[other][delivered[other] % HISTORY] < write_edge[r][n % HISTORY]) begin
        return;
      end
    end
    probe_armed[r] = 1'b1;
    probe_index[r] = n;
    probe_edge[r] = cycle;
  endfunction

  function automatic void observe_read_data();
    line_t line;
    if (!(lnk_rd_dat_valid && lnk_rd_dat_ready)) begin
      return;
    end
    if (!data_offer_active) begin
      fail("bench error: read data transferred with nothing offered");
    end
    line = data_offer.line;
    outstanding_tag.delete(data_offer.tag);
    resend_line[data_offer.tag] = line;
    resend_edge[data_offer.tag] = cycle;
    if (!data_offer.stale) begin
      line_outstanding[line] = count_of(line_outstanding, line) - 1;
      line_data_count[line] = count_of(line_data_count, line) + 1;
      line_last_data[line] = cycle;
      consider_probe(line, lnk_rd_dat_data);
      if (rewritten_lines.exists(line)) begin
        resnoop_queue.push_back('{line: line, edge_at: cycle + longint'(resnoop_delay)});
      end
    end
    last_data_edge = cycle;
    data_offer_active = 1'b0;
  endfunction

  function automatic void observe_descriptor();
    int r;
    logic [127:0] expected;
    int latency;
    if (!dsc_valid) begin
      return;
    end
    if (credits_sent - credits_returned >= CREDITS) begin
      fail("descriptor sent without a credit");
    end
    credits_sent++;
    credits_owed++;
    credit_due.push_back(cycle + longint'(credit_delay) - 1);
    r = int'(dsc_ring);
    if (!ring_active[r] && !ring_draining[r]) begin
      fail($sformatf("descriptor on ring %0d, which is not enabled (payload ring %0d index %0d)",
                     r, dsc_data[5:0], dsc_data[47:24]));
    end
    if (delivered[r] >= produced[r]) begin
      fail($sformatf("ring %0d delivered a descriptor that was never written (payload index %0d, %0d delivered)",
                     r, dsc_data[47:24], delivered[r]));
    end
    expected = descriptor(r, ring_session[r], delivered[r], ring_size[r]);
    if (dsc_data != expected) begin
      fail($sformatf("ring %0d descriptor %0d wrong: got ring %0d session %0d index %0d phase %0d, data %h, expected %h",
                     r, delivered[r], dsc_data[5:0], dsc_data[7:6], dsc_data[47:24], dsc_data[127],
                     dsc_data, expected));
    end
    if (probe_armed[r] && probe_index[r] == delivered[r]) begin
      latency = int'(cycle - 1 - probe_edge[r]);
      probes++;
      if (latency > data_latency_max) begin
        data_latency_max = latency;
      end
      if (latency > DATA_LATENCY_BAR) begin
        fail($sformatf("read data to first descriptor took %0d cycles on ring %0d", latency, r));
      end
      probe_armed[r] = 1'b0;
    end
    delivered[r]++;
    total_delivered++;
    last_dsc_edge = cycle;
    if (window_open) begin
      window_descriptors++;
    end
    if (burst_first_dsc < 0) begin
      burst_first_dsc = cycle;
    end
    burst_last_dsc = cycle;
    burst_dsc_count++;
  endfunction

  function automatic void run_producers();
    int room;
    int count;
    for (int r = 0; r < MAX_RINGS; r++) begin
      if (ring_active[r] && producer_period[r] != 0 && cycle >= producer_next[r]) begin
        count = 4 - produced[r] % 4;
        if (producer_random_chunk[r]) begin
          count = int'($urandom_range(count, 1));
        end
        room = producer_ahead[r];
        if (room > 4 * ring_size[r]) begin
          room = 4 * ring_size[r];
        end
        if (produced[r] + count - delivered[r] <= room) begin
          write_descriptors(r, count);
          producer_next[r] += longint'(producer_period[r]);
          if (producer_next[r] <= cycle) begin
            producer_next[r] = cycle + 1;
          end
        end
      end
    end
  endfunction

  function automatic void add_spurious_snoop();
    line_t line;
    int r;
    if (spurious_snoop_pct == 0 || random_percent() >= spurious_snoop_pct) begin
      return;
    end
    r = int'($urandom_range(MAX_RINGS - 1, 0));
    if (ring_active[r] && random_percent() < 70) begin
      line = ring_base[r] + line_t'($urandom_range(ring_size[r] - 1, 0));
    end else begin
      line = REGION_A + 42'h2_0000 + line_t'($urandom_range(4095, 0));
    end
    snoop_queue.push_back('{line: line, from_producer: 1'b0, burst: 1'b0});
  endfunction

  function automatic int pick_read();
    int choice;
    int count;
    choice = -1;
    count = 0;
    foreach (reads[i]) begin
      if (reads[i].stale && stale_hold && post_reset_requests == 0) begin
        continue;
      end
      if (reads[i].due <= cycle + 1) begin
        if (responder_mode != 1) begin
          return i;
        end
        count++;
        if ($urandom_range(count - 1, 0) == 0) begin
          choice = i;
        end
      end
    end
    return choice;
  endfunction

  // read data: a burst is released when enough requests have gathered
  function automatic void release_bursts();
    if (responder_mode != 2 || reads.size() == 0) begin
      return;
    end
    if (requests_since_release >= burst_size || (burst_oldest >= 0 && cycle - burst_oldest > longint'(burst_timeout))) begin
      foreach (reads[i]) begin
        if (reads[i].due > cycle + 1) begin
          reads[i].due = cycle + 1;
        end
      end
      requests_since_release = 0;
      burst_oldest = -1;
    end
  endfunction

  // stale reads go back after the first new request, mixed in with the new data
  function automatic void release_stale();
    if (!stale_hold || post_reset_requests == 0) begin
      return;
    end
    foreach (reads[i]) begin
      if (reads[i].stale && reads[i].due > cycle + 40) begin
        reads[i].due = cycle + longint'($urandom_range(30, 2));
      end
    end
  endfunction

  logic         next_snp_valid;
  logic [63:0]  next_snp_data;
  logic         next_dat_valid;
  logic [511:0] next_dat_data;
  logic [7:0]   next_dat_tag;
  logic         next_credit;
  logic         next_rsp_ready;
  logic         next_req_ready;
  bit rsp_low_stretch = 1'b0;

  always @(posedge clk) begin
    int index;
    snoop_item_t item;
    cycle++;

    if (judging) begin
      check_reset_outputs();
      observe_snoop_request();
      observe_snoop_response();
      observe_read_request();
      observe_read_data();
      observe_descriptor();
      // the receiver cancels its credits at rst_n, and a pulse in reset counts for nothing
      if (dsc_credit && !reset_active && snp_ready_up && dat_ready_up) begin
        credits_returned++;
      end
    end

    // reset edges
    if (!rst_n && !reset_active) begin
      reset_fall();
    end else if (rst_n && reset_active) begin
      reset_active = 1'b0;
      reset_rise_edge = cycle;
      snp_ready_up = 1'b0;
      dat_ready_up = 1'b0;
      if (offer_after_reset) begin
        snoop_queue.push_front('{line: REGION_A + 42'h3_0000 + line_t'(epoch), from_producer: 1'b0, burst: 1'b0});
        force_stale_offer = 1'b1;
      end
    end

    if (!reset_active) begin
      run_producers();
      add_spurious_snoop();
      while (resnoop_queue.size() > 0 && resnoop_queue[0].edge_at <= cycle) begin
        if (rewritten_lines.exists(resnoop_queue[0].line)) begin
          snoop_queue.push_back('{line: resnoop_queue[0].line, from_producer: 1'b0, burst: 1'b0});
        end
        void'(resnoop_queue.pop_front());
      end
    end

    // snoop requests
    next_snp_valid = lnk_snp_req_valid && !lnk_snp_req_ready;
    next_snp_data = lnk_snp_req_data;
    if (reset_active) begin
      next_snp_valid = 1'b0;
    end else if (!next_snp_valid && !snoop_hold && snoop_queue.size() > 0 && random_percent() >= snoop_gap_pct) begin
      item = snoop_queue.pop_front();
      next_snp_valid = 1'b1;
      next_snp_data = {14'b0, snoop_id, item.line};
      snoop_id++;
      snoop_offer_from_producer = item.from_producer;
      snoop_offer_burst = item.burst;
    end

    // read data
    release_bursts();
    release_stale();
    next_dat_valid = data_offer_active;
    next_dat_data = lnk_rd_dat_data;
    next_dat_tag = lnk_rd_dat_tag;
    if (!data_offer_active && random_percent() >= data_gap_pct) begin
      index = pick_read();
      if (force_stale_offer) begin
        foreach (reads[i]) begin
          if (reads[i].stale && index < 0) begin
            index = i;
          end
        end
        force_stale_offer = 1'b0;
      end
      if (index >= 0) begin
        data_offer = reads[index];
        reads.delete(index);
        data_offer_active = 1'b1;
        next_dat_valid = 1'b1;
        next_dat_data = data_offer.frozen ? data_offer.data : memory_line(data_offer.line);
        next_dat_tag = data_offer.tag;
      end
    end

    // credits
    next_credit = 1'b0;
    if (!reset_active && credits_owed > 0) begin
      if (credit_mode == 0) begin
        next_credit = 1'b1;
      end else if (credit_mode == 4) begin
        next_credit = credit_due.size() > 0 && credit_due[0] <= cycle;
      end else if (credit_mode == 3) begin
        next_credit = cycle % 16 == 0;
      end else if (credit_mode == 1 && cycle >= credit_hold_until) begin
        if (random_percent() < 2) begin
          credit_hold_until = cycle + longint'($urandom_range(400, 60));
        end else begin
          next_credit = random_percent() < 70;
        end
      end
    end
    if (next_credit) begin
      credits_owed--;
    end
    while (credit_due.size() > credits_owed) begin
      void'(credit_due.pop_front());
    end
    if (reset_active && cycle >= reset_fall_edge + 6 && cycle < reset_fall_edge + 6 + longint'(credit_pulses_in_reset)) begin
      next_credit = 1'b1;
    end

    // readies
    next_rsp_ready = 1'b1;
    if (rsp_ready_mode == 1) begin
      if (random_percent() < 3) begin
        rsp_low_stretch = !rsp_low_stretch;
      end
      next_rsp_ready = !rsp_low_stretch && random_percent() < 75;
    end
    if (rsp_ready_mode == 2) begin
      next_rsp_ready = 1'b0;
    end
    next_req_ready = 1'b1;
    if (rd_req_ready_mode == 1) begin
      next_req_ready = random_percent() < 60;
    end

    lnk_snp_req_valid <= next_snp_valid;
    lnk_snp_req_data <= next_snp_data;
    lnk_rd_dat_valid <= next_dat_valid;
    lnk_rd_dat_data <= next_dat_data;
    lnk_rd_dat_tag <= next_dat_tag;
    dsc_credit <= next_credit;
    lnk_snp_rsp_ready <= next_rsp_ready;
    lnk_rd_req_ready <= next_req_ready;
  end

  // apb requester
  int apb_accesses = 0;

  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] wdata,
                            input bit now, output logic [31:0] rdata, output logic error, output bit aborted);
    int waits;
    rdata = '0;
    error = 1'b0;
    aborted = 1'b0;
    if (!now) begin
      @(negedge apb_pclk);
    end
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = wdata;
    @(negedge apb_pclk);
    apb_penable = 1'b1;
    waits = 0;
    forever begin
      #2.0;
      if (!apb_presetn) begin
        aborted = 1'b1;
        break;
      end
      if (apb_pready) begin
        rdata = apb_prdata;
        error = apb_pslverr;
        @(negedge apb_pclk);
        break;
      end
      @(negedge apb_pclk);
      waits++;
      if (waits > 300) begin
        fail($sformatf("APB access to %h never completed", address));
      end
    end
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    if (!aborted) begin
      apb_accesses++;
    end
    if (write && address == ADDR_CTRL && !aborted && !error && int'(wdata[1:0]) != ctrl_window) begin
      ctrl_window = int'(wdata[1:0]);
      for (int r = 0; r < MAX_RINGS; r++) begin
        ring_window_steady[r] = 1'b0;
      end
    end
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] wdata);
    logic [31:0] rdata;
    logic error;
    bit aborted;
    apb_access(1'b1, address, wdata, 1'b0, rdata, error, aborted);
    if (error) begin
      fail($sformatf("APB write of %h to %h completed with pslverr", wdata, address));
    end
  endtask

  task automatic apb_write_error(input logic [11:0] address, input logic [31:0] wdata);
    logic [31:0] rdata;
    logic error;
    bit aborted;
    apb_access(1'b1, address, wdata, 1'b0, rdata, error, aborted);
    if (!error) begin
      fail($sformatf("APB write of %h to %h completed without pslverr", wdata, address));
    end
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] rdata);
    logic error;
    bit aborted;
    apb_access(1'b0, address, '0, 1'b0, rdata, error, aborted);
    if (error) begin
      fail($sformatf("APB read of %h completed with pslverr", address));
    end
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] value);
    logic [31:0] rdata;
    apb_read(address, rdata);
    if ((rdata & mask) != (value & mask)) begin
      fail($sformatf("register %h reads %h, expected %h under mask %h", address, rdata, value, mask));
    end
  endtask

  task automatic apb_expect_unmapped(input logic [11:0] address);
    logic [31:0] rdata;
    logic error;
    bit aborted;
    apb_access(1'b0, address, '0, 1'b0, rdata, error, aborted);
    if (!error || rdata != 0) begin
      fail($sformatf("read of unmapped %h gave pslverr %0d data %h", address, error, rdata));
    end
    apb_access(1'b1, address, 32'hFFFF_FFFF, 1'b0, rdata, error, aborted);
    if (!error) begin
      fail($sformatf("write to unmapped %h completed without pslverr", address));
    end
  endtask

  // an access in the first cycle after a reset may fail once, its repeat must not
  task automatic apb_first_access_after_reset(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] rdata;
    logic error;
    bit aborted;
    apb_access(1'b0, address, '0, 1'b1, rdata, error, aborted);
    if (aborted || (!error && rdata != value) || (error && rdata != 0)) begin
      fail($sformatf("first access after reset to %h gave pslverr %0d data %h", address, error, rdata));
    end
    apb_access(1'b0, address, '0, 1'b0, rdata, error, aborted);
    if (aborted || error || rdata != value) begin
      fail($sformatf("repeated access after reset to %h gave pslverr %0d data %h", address, error, rdata));
    end
  endtask

  function automatic logic [11:0] ring_register(int r, int offset);
    return 12'h400 + 12'(16 * r + offset);
  endfunction

  // sequencing helpers
  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  function automatic int undelivered_total();
    int total;
    total = 0;
    for (int r = 0; r < MAX_RINGS; r++) begin
      if (ring_active[r]) begin
        total += produced[r] - delivered[r];
      end
    end
    return total;
  endfunction

  function automatic int fresh_reads();
    int total;
    total = 0;
    foreach (reads[i]) begin
      if (!reads[i].stale) begin
        total++;
      end
    end
    if (data_offer_active && !data_offer.stale) begin
      total++;
    end
    return total;
  endfunction

  function automatic bit quiet();
    return undelivered_total() == 0 && snoop_queue.size() == 0 && snoop_expect.size() == 0
           && fresh_reads() == 0 && !lnk_snp_req_valid;
  endfunction

  task automatic wait_drained(int limit);
    int waited;
    waited = 0;
    while (!quiet()) begin
      wait_cycles(1);
      waited++;
      if (waited > limit) begin
        for (int r = 0; r < MAX_RINGS; r++) begin
          if (ring_active[r] && produced[r] != delivered[r]) begin
            $display("ring %0d: %0d written, %0d delivered", r, produced[r], delivered[r]);
          end
        end
        fail($sformatf("not drained after %0d cycles: %0d undelivered, %0d snoops unanswered, %0d reads open",
                       limit, undelivered_total(), snoop_expect.size(), fresh_reads()));
      end
    end
  endtask

  task automatic stop_producers();
    for (int r = 0; r < MAX_RINGS; r++) begin
      producer_period[r] = 0;
    end
  endtask

  task automatic start_producer(int r, int period, int ahead, bit random_chunk);
    producer_period[r] = period;
    producer_ahead[r] = ahead;
    producer_random_chunk[r] = random_chunk;
    producer_next[r] = cycle + longint'($urandom_range(period, 1));
  endtask

  task automatic set_host_latency(int cycles);
    responder_mode = 0;
    latency_min = cycles;
    latency_max = cycles;
  endtask

  // whole lines as soon as they may be written, never more than the given number of
  // lines past the ring's first undelivered line
  task automatic start_producer_lead(int r, int lines);
    start_producer(r, 1, 4 * (lines + 1), 1'b0);
    producer_next[r] = cycle + 1;
  endtask

  task automatic ring_configure(int r, line_t base, int size);
    logic [31:0] low;
    low = {base[25:0], 6'b0};
    apb_write(ring_register(r, 0), low);
    apb_write(ring_register(r, 4), {16'b0, base[41:26]});
    apb_write(ring_register(r, 8), 32'(size));
    ring_base[r] = base;
    ring_size[r] = size;
    ring_session[r]++;
    produced[r] = 0;
    delivered[r] = 0;
    probe_armed[r] = 1'b0;
    range_base.push_back(base);
    range_size.push_back(size);
  endtask

  task automatic ring_enable(int r);
    ring_window[r] = ctrl_window;
    ring_window_steady[r] = 1'b1;
    ring_active[r] = 1'b1;
    ring_draining[r] = 1'b0;
    apb_write(ring_register(r, 12), 32'd1);
  endtask

  task automatic ring_disable(int r);
    producer_period[r] = 0;
    apb_write(ring_register(r, 12), 32'd0);
    ring_active[r] = 1'b0;
    ring_draining[r] = 1'b1;
  endtask

  function automatic bit in_ring(int r, line_t line);
    return line >= ring_base[r] && line < ring_base[r] + line_t'(ring_size[r]);
  endfunction

  function automatic bit ring_lines_busy(int r);
    foreach (reads[i]) begin
      if (in_ring(r, reads[i].line)) begin
        return 1'b1;
      end
    end
    foreach (snoop_queue[i]) begin
      if (in_ring(r, snoop_queue[i].line)) begin
        return 1'b1;
      end
    end
    foreach (snoop_expect[i]) begin
      if (in_ring(r, snoop_expect[i].line)) begin
        return 1'b1;
      end
    end
    return (data_offer_active && in_ring(r, data_offer.line))
           || (lnk_snp_req_valid && in_ring(r, lnk_snp_req_data[41:0]));
  endfunction

  task automatic wait_ring_lines_idle(int r);
    int waited;
    waited = 0;
    while (ring_lines_busy(r)) begin
      wait_cycles(1);
      waited++;
      if (waited > 3000) begin
        fail($sformatf("reads of ring %0d lines still open after %0d cycles", r, waited));
      end
    end
    wait_cycles(100);
  endtask

  // a disabled ring keeps delivering what it had extracted, then must fall silent
  task automatic ring_retire_and_clear(int r);
    wait_cycles(400);
    ring_draining[r] = 1'b0;
    wait_ring_lines_idle(r);
    @(negedge clk);
    for (int i = 0; i < ring_size[r]; i++) begin
      host_write(ring_base[r] + line_t'(i), '0);
    end
    wait_ring_lines_idle(r);
  endtask

  task automatic check_ring_head(int r, logic [31:0] value, int low, int high);
    int line_index;
    int n;
    bit found;
    line_index = int'(value[27:16]);
    found = 1'b0;
    for (n = low; n <= high; n++) begin
      if ((n / 4) % ring_size[r] == line_index && n % 4 == int'(value[2:1])
          && value[3] == ~((n / (4 * ring_size[r])) % 2 == 1)) begin
        found = 1'b1;
      end
    end
    if (!found) begin
      fail($sformatf("RING_CTRL of ring %0d reads %h: head line %0d slot %0d phase %0d is outside descriptors %0d to %0d",
                     r, value, line_index, value[2:1], value[3], low, high));
    end
  endtask

  task automatic read_ring_head(int r);
    logic [31:0] value;
    int low;
    low = delivered[r];
    apb_read(ring_register(r, 12), value);
    if (!value[0]) begin
      fail($sformatf("RING_CTRL of enabled ring %0d reads %h", r, value));
    end
    check_ring_head(r, value, low, produced[r]);
  endtask

  task automatic power_on();
    rst_n = 1'b0;
    apb_presetn = 1'b0;
    apb_reset_active = 1'b1;
    wait_cycles(10);
    judging = 1'b1;
    wait_cycles(50);
    @(negedge apb_pclk);
    apb_presetn = 1'b1;
    apb_reset_active = 1'b0;
    @(negedge clk);
    rst_n = 1'b1;
    wait_cycles(12);
    repeat (4) @(negedge apb_pclk);
  endtask

  // knobs back to their defaults and both resets, ahead of a further phase of a run
  task automatic next_phase();
    if (pending_checks.size() != 0) begin
      fail($sformatf("snoop to line %h answered pending with no read of it", pending_checks[0].line));
    end
    stop_producers();
    responder_mode = 0;
    latency_min = LINK_LATENCY;
    latency_max = LINK_LATENCY;
    burst_size = 4;
    burst_timeout = 150;
    stale_hold = 1'b0;
    slow_line = '1;
    slow_latency = 0;
    rsp_ready_mode = 0;
    rd_req_ready_mode = 0;
    snoop_gap_pct = 0;
    data_gap_pct = 0;
    credit_mode = 0;
    credit_delay = 2;
    credit_pulses_in_reset = 0;
    spurious_snoop_pct = 0;
    probes_enabled = 1'b0;
    snoop_burst_tag = 1'b0;
    snoop_hold = 1'b0;
    host_write_waits = 1'b0;
    offer_after_reset = 1'b0;
    force_stale_offer = 1'b0;
    resnoop_delay = 6;
    held_lines.delete();
    rewritten_lines.delete();
    power_on();
  endtask

  task automatic open_window_for(int cycles);
    window_descriptors = 0;
    window_open = 1'b1;
    wait_cycles(cycles);
    window_open = 1'b0;
    window_cycles = cycles;
  endtask

  task automatic open_window();
    open_window_for(WINDOW_CYCLES);
  endtask

  function automatic real desc_per_cycle();
    return real'(window_descriptors) / real'(window_cycles);
  endfunction

  task automatic probe_rings(int first, int count);
    for (int r = first; r < first + count; r++) begin
      wait_drained(4000);
      wait_cycles(40);
      @(negedge clk);
      write_rest_of_line(r);
      wait_drained(2000);
    end
  endtask

  bit figures_printed = 1'b0;

  string window_figure = "desc_per_cycle";

  task automatic print_figures();
    if (failed || figures_printed) begin
      return;
    end
    figures_printed = 1'b1;
    if (window_cycles > 0) begin
      $display("FIGURE %s %0.4f", window_figure, desc_per_cycle());
    end
    if (snoop_latency_max >= 0) begin
      $display("FIGURE snoop_latency_max %0d", snoop_latency_max);
    end
    if (data_latency_max >= 0) begin
      $display("FIGURE data_latency_max %0d", data_latency_max);
    end
  endtask

  task automatic finish_pass();
    if (failed) begin
      return;
    end
    if (pending_checks.size() != 0) begin
      fail($sformatf("snoop to line %h answered pending with no read of it", pending_checks[0].line));
    end
    print_figures();
    $display("delivered %0d descriptors in %0d cycles", total_delivered, cycle);
    $display("BENCH PASS");
    $finish;
  endtask

  function automatic line_t page_line(line_t region, int page);
    return region + line_t'(page) * 64;
  endfunction

  task automatic setup_page_rings(line_t region, int count, int size);
    for (int r = 0; r < count; r++) begin
      ring_configure(r, page_line(region, r), size);
      ring_enable(r);
    end
  endtask

  // workload: eight rings on consecutive pages, full lines, 48-cycle reads, throughput window and idle probes
  task automatic run_workload();
    power_on();
    setup_page_rings(REGION_A, 8, 16);
    for (int r = 0; r < 8; r++) begin
      start_producer(r, 24, 64, 1'b0);
    end
    wait_cycles(1500);
    open_window();
    stop_producers();
    wait_drained(4000);
    probes_enabled = 1'b1;
    probe_rings(0, 8);
    if (probes == 0) begin
      fail("no read data qualified as a latency probe");
    end
    print_figures();
    if (desc_per_cycle() < 1.0) begin
      fail($sformatf("sustained %0.4f descriptors per cycle", desc_per_cycle()));
    end
    finish_pass();
  endtask

  // single_ring: one ring fed one line every four cycles after a priming lap
  task automatic run_single_ring();
    power_on();
    setup_page_rings(REGION_A, 1, 32);
    start_producer(0, 4, 12, 1'b0);
    while (produced[0] < 4 * 32) begin
      wait_cycles(1);
    end
    stop_producers();
    wait_drained(4000);
    wait_cycles(50);
    @(negedge clk);
    start_producer(0, 4, 4 * 32, 1'b0);
    producer_next[0] = cycle + 1;
    wait_cycles(400);
    open_window();
    stop_producers();
    wait_drained(4000);
    // its own figure name, so that sign-off takes desc_per_cycle from the workload alone
    window_figure = "single_ring_desc_per_cycle";
    print_figures();
    if (desc_per_cycle() < 1.0) begin
      fail($sformatf("one ring sustained %0.4f descriptors per cycle", desc_per_cycle()));
    end

    // window lines installed through each fill buffer give their ways to head lines
    next_phase();
    window_victims();
    finish_pass();
  endtask

  // A priming lap writes every line of each ring of 32 lines, at most three lines ahead,
  // and waits until all is delivered. Then each ring is fed a full line every period
  // cycles, three cycles after the ring before it, and may run a lap ahead of delivery.
  task automatic load_rings_ahead(int ring_number [], int period);
    bit priming;
    foreach (ring_number[i]) begin
      start_producer(ring_number[i], period, 12, 1'b0);
    end
    priming = 1'b1;
    while (priming) begin
      wait_cycles(1);
      priming = 1'b0;
      foreach (ring_number[i]) begin
        if (produced[ring_number[i]] < 4 * 32) begin
          priming = 1'b1;
        end
      end
    end
    stop_producers();
    wait_drained(4000);
    wait_cycles(50);

    @(negedge clk);
    foreach (ring_number[i]) begin
      start_producer(ring_number[i], period, 4 * 32, 1'b0);
      producer_next[ring_number[i]] = cycle + 1 + longint'(3 * i);
    end
    wait_cycles(400);
  endtask

  // rings_ahead: three rings on consecutive pages, a line every 9 cycles
  task automatic run_rings_ahead();
    int ring_number [] = '{0, 1, 2};
    power_on();
    setup_page_rings(REGION_A, 3, 32);
    load_rings_ahead(ring_number, 9);
    open_window();
    stop_producers();
    wait_drained(8000);
    window_figure = "rings_ahead_desc_per_cycle";
    print_figures();
    if (desc_per_cycle() < rings_ahead_floor(3)) begin
      fail($sformatf("rings ahead: %0.4f descriptors per cycle, below the recorded %0.4f", desc_per_cycle(), rings_ahead_floor(3)));
    end
    if (desc_per_cycle() < 1.0) begin
      fail($sformatf("sustained %0.4f descriptors per cycle", desc_per_cycle()));
    end
    finish_pass();
  endtask

  // rates that rings running ahead reached before, which they must keep while they miss 1.0
  function automatic real rings_ahead_floor(int rings);
    return rings == 3 ? 0.5635 : 0.6958;
  endfunction

  // rings_ahead3 and rings_ahead4: the same load on consecutive pages of a random
  // page-aligned base with random ring numbers, counted over 2,048 cycles and then over
  // the next 8,192
  localparam int RINGS_AHEAD_LONG_CYCLES = 8192;

  task automatic run_rings_ahead_random(int rings, int period, string name);
    int    ring_number [];
    line_t base;
    bit    taken;
    real   first_rate;
    ring_number = new[rings];
    power_on();

    // base and ring numbers
    base = line_t'({4'($urandom_range(15, 1)), 32'($urandom)}) << 6;
    for (int i = 0; i < rings; i++) begin
      do begin
        ring_number[i] = int'($urandom_range(MAX_RINGS - 1, 0));
        taken = 1'b0;
        for (int k = 0; k < i; k++) begin
          if (ring_number[k] == ring_number[i]) begin
            taken = 1'b1;
          end
        end
      end while (taken);
      ring_configure(ring_number[i], page_line(base, i), 32);
      ring_enable(ring_number[i]);
    end
    $display("rings %p from line %h", ring_number, base);
    load_rings_ahead(ring_number, period);
    open_window();
    first_rate = desc_per_cycle();
    open_window_for(RINGS_AHEAD_LONG_CYCLES);
    stop_producers();
    wait_drained(8000);
    if (!failed) begin
      $display("FIGURE %s_desc_per_cycle %0.4f", name, first_rate);
    end
    window_figure = {name, "_long_desc_per_cycle"};
    print_figures();
    if (first_rate < rings_ahead_floor(rings) || desc_per_cycle() < rings_ahead_floor(rings)) begin
      fail($sformatf("rings ahead: %0.4f descriptors per cycle over %0d cycles and %0.4f over the next %0d, below the recorded %0.4f",
                     first_rate, WINDOW_CYCLES, desc_per_cycle(), RINGS_AHEAD_LONG_CYCLES, rings_ahead_floor(rings)));
    end
    if (first_rate < 1.0 || desc_per_cycle() < 1.0) begin
      fail($sformatf("sustained %0.4f descriptors per cycle over %0d cycles and %0.4f over the next %0d",
                     first_rate, WINDOW_CYCLES, desc_per_cycle(), RINGS_AHEAD_LONG_CYCLES));
    end
    finish_pass();
  endtask

  // sustained rate with producers a line or two ahead
  // The rate is counted over the requirement's window, 20,000 cycles after 4,000, and
  // +cycles=N shortens the window.
  localparam int RATE_WARMUP_CYCLES = 4000;
  localparam int RATE_WINDOW_CYCLES = 20000;

  task automatic run_rate(int rings, int size_low, int size_high, logic [31:0] ctrl, int lines_ahead);
    int window;
    int size;
    window = RATE_WINDOW_CYCLES;
    void'($value$plusargs("cycles=%d", window));
    power_on();
    apb_write(ADDR_CTRL, ctrl);
    set_host_latency(LINK_LATENCY);
    credit_mode = 4;
    credit_delay = 2;

    // rings two pages apart, their first lines spread over the banks
    for (int r = 0; r < rings; r++) begin
      size = int'($urandom_range(size_high, size_low));
      ring_configure(r, REGION_A + line_t'(32'(128 * r + r % 4)), size);
      ring_enable(r);
    end
    wait_drained(3000);
    wait_cycles(20);

    @(negedge clk);
    for (int r = 0; r < rings; r++) begin
      start_producer_lead(r, lines_ahead);
    end
    wait_cycles(RATE_WARMUP_CYCLES);
    open_window_for(window);
    stop_producers();
    wait_drained(8000);
    print_figures();
    if (desc_per_cycle() < 1.0) begin
      fail($sformatf("sustained %0.4f descriptors per cycle over %0d cycles (%0d rings of %0d to %0d lines, CTRL %h, producer lead %0d)",
                     desc_per_cycle(), window, rings, size_low, size_high, ctrl, lines_ahead));
    end
    finish_pass();
  endtask

  // many_rings: sixteen rings on consecutive pages and four whose head lines share set 0 of bank 0
  task automatic run_many_rings();
    power_on();
    setup_page_rings(REGION_A, 16, 8);
    for (int k = 0; k < 4; k++) begin
      ring_configure(16 + k, page_line(REGION_LOW, 64 * (k + 1)), 8);
      ring_enable(16 + k);
    end
    for (int r = 0; r < 20; r++) begin
      start_producer(r, 48, 32, 1'b1);
    end
    wait_cycles(3000);
    stop_producers();
    wait_drained(6000);

    // fetch requests while refetches hold the fill buffers
    next_phase();
    fetch_starve();

    // freed buffers shared by refetches and waiting requests
    next_phase();
    buffer_turns();
    finish_pass();
  endtask

  // snoop_burst: the head lines of sixteen rings all sit in bank 0 and are written together,
  // then refetches of bank 3 meet other traffic of the bank
  task automatic run_snoop_burst();
    int bank_zero;
    power_on();
    apb_write(ADDR_CTRL, 32'h0000_0403);
    setup_page_rings(REGION_A, 16, 8);
    wait_drained(3000);
    wait_cycles(100);
    for (int round = 0; round < 16; round++) begin
      @(negedge clk);
      snoop_burst_tag = (round % 4) == 0;
      for (int r = 0; r < 16; r++) begin
        write_rest_of_line(r);
      end
      snoop_burst_tag = 1'b0;
      wait_drained(3000);
      wait_cycles(20);
    end

    // every held line of bank 0, snooped back to back by the link alone
    @(negedge clk);
    bank_zero = 0;
    foreach (directory[line]) begin
      if (line[1:0] == 2'd0) begin
        snoop_queue.push_back('{line: line, from_producer: 1'b0, burst: 1'b1});
        bank_zero++;
      end
    end
    wait_drained(3000);
    if (bank_zero < 16 || burst_hits < burst_snoops / 2) begin
      fail($sformatf("bank 0 bursts gave %0d hits in %0d snoops (%0d lines held)", burst_hits, burst_snoops, bank_zero));
    end
    $display("bank 0 bursts: %0d snoops, %0d hits", burst_snoops, burst_hits);

    // refetches of bank 3 against other traffic of the bank
    latency_min = 8;
    latency_max = 8;
    refetch_order();
    refetch_behind_commit();
    snoop_behind_ring_read();

    // refetch of the fourth way of a busy set
    next_phase();
    refetch_fair();

    // a lone pending line in each way of a full set, in every bank
    next_phase();
    refetch_each_way();
    finish_pass();
  endtask

  // line_burst: lines of several rings returned on consecutive cycles
  task automatic run_line_burst();
    int span;
    window_figure = "burst_desc_per_cycle";
    power_on();
    apb_write(ADDR_CTRL, 32'h0000_0403);
    for (int r = 0; r < 8; r++) begin
      ring_configure(r, page_line(REGION_A, r) + line_t'(32'(r % 4)), 4);
      ring_enable(r);
    end
    wait_drained(3000);
    wait_cycles(100);
    responder_mode = 2;
    burst_timeout = 150;
    probes_enabled = 1'b1;
    for (int round = 0; round < 18; round++) begin
      @(negedge clk);
      burst_first_dsc = -1;
      burst_dsc_count = 0;
      requests_since_release = 0;
      burst_oldest = -1;
      case (round % 3)
        0: begin
          burst_size = 4;
          for (int r = 0; r < 4; r++) write_rest_of_line(r);
        end
        1: begin
          burst_size = 4;
          for (int r = 4; r < 8; r++) write_rest_of_line(r);
        end
        default: begin
          burst_size = 8;
          for (int r = 0; r < 8; r++) write_rest_of_line(r);
        end
      endcase
      wait_drained(3000);
      if (round % 3 != 2) begin
        span = int'(burst_last_dsc - burst_first_dsc + 1);
        if (burst_dsc_count != 16) begin
          fail($sformatf("burst round %0d delivered %0d descriptors", round, burst_dsc_count));
        end
        if (window_cycles == 0 || span > window_cycles) begin
          window_descriptors = burst_dsc_count;
          window_cycles = span;
        end
        if (span != 16) begin
          print_figures();
          fail($sformatf("four lines returned back to back gave 16 descriptors over %0d cycles", span));
        end
      end
      wait_cycles(30);
    end
    if (probes == 0) begin
      fail("no burst line qualified as a latency probe");
    end

    // second read of a snooped fill buffer without a way
    next_phase();
    unheld_reread();
    finish_pass();
  endtask

  // out_of_order: read data returned out of order with random latencies, partial line writes, link snoops
  task automatic run_out_of_order();
    power_on();
    apb_write(ADDR_CTRL, 32'h0000_0103);
    setup_page_rings(REGION_A, 8, 12);
    responder_mode = 1;
    latency_min = 2;
    latency_max = 150;
    spurious_snoop_pct = 3;
    host_write_waits = 1'b1;
    for (int r = 0; r < 8; r++) begin
      start_producer(r, 30, 48, 1'b1);
    end
    wait_cycles(4000);
    stop_producers();
    spurious_snoop_pct = 0;
    wait_drained(6000);

    // a held refetch across a ring restart
    next_phase();
    restart_stale();
    finish_pass();
  endtask

  // backpressure: random readies and valid gaps on every link port, credits withheld in long stretches
  task automatic run_backpressure();
    power_on();
    setup_page_rings(REGION_A, 8, 8);
    responder_mode = 1;
    latency_min = 10;
    latency_max = 90;
    rsp_ready_mode = 1;
    rd_req_ready_mode = 1;
    host_write_waits = 1'b1;
    snoop_gap_pct = 30;
    data_gap_pct = 30;
    credit_mode = 1;
    spurious_snoop_pct = 4;
    for (int r = 0; r < 8; r++) begin
      start_producer(r, 30, 32, 1'b1);
    end
    wait_cycles(5000);
    stop_producers();
    spurious_snoop_pct = 0;
    rd_req_ready_mode = 0;
    snoop_gap_pct = 0;
    data_gap_pct = 0;
    credit_mode = 0;
    wait_drained(6000);
    rsp_ready_mode = 0;
    wait_cycles(40);
    finish_pass();
  endtask

  // make the number of register accesses odd, ending with the given write
  task automatic odd_accesses_ending_with(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] rdata;
    if (apb_accesses % 2 == 0) begin
      apb_read(ADDR_ID, rdata);
    end
    apb_write(address, value);
  endtask

  task automatic wait_reads_outstanding(int count);
    int waited;
    waited = 0;
    while (fresh_reads() < count) begin
      wait_cycles(1);
      waited++;
      if (waited > 2000) begin
        fail("traffic never had enough reads outstanding for the reset");
      end
    end
  endtask

  // no ring may read or deliver before software enables it; the read and descriptor
  // checks fail on any line or ring that was not configured and enabled since the reset
  task automatic expect_rings_silent(int cycles);
    longint delivered_mark;
    delivered_mark = total_delivered;
    wait_cycles(cycles);
    if (post_reset_requests != 0 || total_delivered != delivered_mark) begin
      fail($sformatf("%0d read requests and %0d descriptors with no ring enabled",
                     post_reset_requests, total_delivered - delivered_mark));
    end
    for (int r = 0; r < MAX_RINGS; r++) begin
      apb_expect(ring_register(r, 12), 32'hFFFF_FFFF, 32'h0);
    end
  endtask

  task automatic clk_reset_pulse(int low_cycles);
    @(negedge clk);
    rst_n = 1'b0;
    wait_cycles(low_cycles);
    @(negedge clk);
    rst_n = 1'b1;
    wait_cycles(40);
  endtask

  // credits held back until every one is outstanding, then rst_n with credit pulses inside it
  task automatic reset_with_credits_out(int low_cycles, int pulses);
    int waited;
    credit_mode = 2;
    waited = 0;
    while (credits_sent - credits_returned < CREDITS) begin
      wait_cycles(1);
      waited++;
      if (waited > 4000) begin
        fail($sformatf("only %0d descriptor credits outstanding before the reset", credits_sent - credits_returned));
      end
    end
    wait_cycles(20);
    credit_pulses_in_reset = pulses;
    clk_reset_pulse(low_cycles);
    credit_pulses_in_reset = 0;
  endtask

  task automatic check_registers_after_clk_reset(int rings);
    apb_expect(ADDR_GENERATION, 32'h7, 32'(generation));
    apb_expect(ADDR_CTRL, 32'h0000_FF03, CTRL_RESET);
    apb_expect(ADDR_ECC_INJECT, 32'hFFFF_FFFF, 32'h0);
    apb_expect(ADDR_ECC_STATUS, 32'hFFFF_FFFF, 32'h0);
    for (int r = 0; r < rings; r++) begin
      apb_expect(ring_register(r, 12), 32'h1, 32'h0);
    end
  endtask

  // reset_clk: rst_n alone in mid-traffic, stale read data dropped, no repeated access
  task automatic run_reset_clk();
    logic [31:0] rdata;
    logic error;
    bit aborted;
    power_on();
    apb_expect(ADDR_GENERATION, 32'h7, 32'h0);
    setup_page_rings(REGION_A, 8, 16);
    for (int r = 0; r < 8; r++) begin
      start_producer(r, 24, 64, 1'b0);
    end
    spurious_snoop_pct = 5;
    apb_write(ADDR_CTRL, 32'h0000_0803);
    apb_write(ADDR_ECC_INJECT, 32'h0000_0033);
    wait_cycles(800);
    odd_accesses_ending_with(ring_register(3, 12), 32'd1);
    wait_reads_outstanding(6);

    // the access under way when rst_n falls must fail
    stale_hold = 1'b1;
    offer_after_reset = 1'b1;
    @(negedge apb_pclk);
    fork
      apb_access(1'b0, ADDR_GENERATION, '0, 1'b1, rdata, error, aborted);
      begin
        @(negedge clk);
        rst_n = 1'b0;
      end
    join
    if (!error || rdata != 0) begin
      fail($sformatf("access under way when rst_n fell gave pslverr %0d data %h", error, rdata));
    end
    repeat (4) @(negedge apb_pclk);
    apb_access(1'b0, ADDR_ID, '0, 1'b0, rdata, error, aborted);
    if (!error || rdata != 0) begin
      fail($sformatf("access during rst_n gave pslverr %0d data %h", error, rdata));
    end
    wait_cycles(20);
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge apb_pclk);
    apb_first_access_after_reset(ADDR_CTRL, CTRL_RESET);
    offer_after_reset = 1'b0;
    check_registers_after_clk_reset(8);
    expect_rings_silent(300);

    // new rings elsewhere while the stale data comes back
    spurious_snoop_pct = 0;
    setup_page_rings(REGION_B, 8, 16);
    for (int r = 0; r < 8; r++) begin
      start_producer(r, 24, 64, 1'b0);
    end
    wait_cycles(1500);
    wait_reads_outstanding(4);

    // a reset of the shortest length (four apb_pclk cycles), with no access near it,
    // all 16 credits outstanding and credits pulsed while the engine is in reset
    reset_with_credits_out(37, 8);
    check_registers_after_clk_reset(8);
    expect_rings_silent(100);

    // 16 credits again and not one more, then traffic without a stall
    setup_page_rings(REGION_C, 4, 16);
    for (int r = 0; r < 4; r++) begin
      start_producer(r, 12, 64, 1'b1);
    end
    while (credits_sent < CREDITS) begin
      wait_cycles(1);
      if (cycle - reset_rise_edge > 20000) begin
        fail($sformatf("%0d descriptors after the reset with 16 credits", credits_sent));
      end
    end
    wait_cycles(300);
    credit_mode = 0;
    wait_cycles(1000);
    stop_producers();
    wait_drained(4000);
    if (reads.size() != 0 || data_offer_active) begin
      fail("stale reads were never taken");
    end

    // read tags over eight resets
    next_phase();
    reset_tags();
    finish_pass();
  endtask

  task automatic check_ring_registers(int r);
    apb_expect(ring_register(r, 0), 32'hFFFF_FFFF, {ring_base[r][25:0], 6'b0});
    apb_expect(ring_register(r, 4), 32'h0000_FFFF, {16'b0, ring_base[r][41:26]});
    apb_expect(ring_register(r, 8), 32'h0000_0FFF, 32'(ring_size[r]));
    apb_expect(ring_register(r, 12), 32'h1, {31'b0, ring_active[r]});
  endtask

  // reset_apb: apb_presetn alone while descriptors flow, after a clk reset has moved the generation
  task automatic run_reset_apb();
    logic [31:0] rdata;
    logic error;
    bit aborted;
    longint delivered_mark;
    power_on();
    clk_reset_pulse(40);
    apb_expect(ADDR_GENERATION, 32'h7, 32'(generation));
    setup_page_rings(REGION_A, 8, 16);
    for (int r = 0; r < 8; r++) begin
      start_producer(r, 24, 64, 1'b0);
    end
    apb_write(ADDR_CTRL, 32'h0000_0A03);
    apb_write(ADDR_ECC_INJECT, 32'h0000_0030);
    wait_cycles(500);
    wait_reads_outstanding(8);

    // abandon an access that writes the value already there
    delivered_mark = total_delivered;
    fork
      apb_access(1'b1, ADDR_CTRL, 32'h0000_0A03, 1'b0, rdata, error, aborted);
      begin
        repeat (2) @(negedge apb_pclk);
        apb_presetn = 1'b0;
        apb_reset_active = 1'b1;
      end
    join
    repeat (6) @(negedge apb_pclk);
    apb_presetn = 1'b1;
    apb_reset_active = 1'b0;
    apb_first_access_after_reset(ADDR_ID, ID_VALUE);
    if (total_delivered == delivered_mark) begin
      fail("descriptors stopped during apb_presetn");
    end
    apb_expect(ADDR_CTRL, 32'h0000_FF03, 32'h0000_0A03);
    apb_expect(ADDR_ECC_INJECT, 32'hFFFF_FFFF, 32'h0000_0030);
    apb_expect(ADDR_GENERATION, 32'h7, 32'(generation));
    for (int r = 0; r < 8; r++) begin
      check_ring_registers(r);
    end

    // a second reset between accesses, after an odd number of them
    odd_accesses_ending_with(ADDR_CTRL, 32'h0000_0A02);
    @(negedge apb_pclk);
    apb_presetn = 1'b0;
    apb_reset_active = 1'b1;
    repeat (5) @(negedge apb_pclk);
    apb_presetn = 1'b1;
    apb_reset_active = 1'b0;
    apb_first_access_after_reset(ADDR_CTRL, 32'h0000_0A02);
    apb_expect(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE);
    wait_cycles(800);

    // rst_n with reads outstanding must still move the generation on, so their data is dropped
    wait_reads_outstanding(6);
    stale_hold = 1'b1;
    clk_reset_pulse(40);
    apb_expect(ADDR_GENERATION, 32'h7, 32'(generation));
    setup_page_rings(REGION_B, 8, 16);
    for (int r = 0; r < 8; r++) begin
      start_producer(r, 24, 64, 1'b0);
    end
    wait_cycles(800);
    stop_producers();
    wait_drained(4000);
    if (reads.size() != 0 || data_offer_active) begin
      fail("stale reads were never taken");
    end

    // rst_n falling during an APB write
    next_phase();
    reset_apb_fall();
    finish_pass();
  endtask

  // registers: reset values, unmapped addresses, field behaviour, ring rules while traffic runs
  task automatic run_registers();
    logic [31:0] first_value;
    logic [31:0] second_value;
    logic error;
    bit aborted;
    line_t base;
    power_on();
    apb_expect(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE);
    apb_expect(ADDR_CTRL, 32'h0000_FF03, CTRL_RESET);
    apb_expect(ADDR_ECC_INJECT, 32'hFFFF_FFFF, 32'h0);
    apb_expect(ADDR_ECC_STATUS, 32'hFFFF_FFFF, 32'h0);
    apb_expect(ADDR_GENERATION, 32'h7, 32'h0);
    expect_rings_silent(200);
    apb_expect_unmapped(12'h014);
    apb_expect_unmapped(12'h100);
    apb_expect_unmapped(12'h3FC);
    apb_expect_unmapped(12'h800);
    apb_expect_unmapped(12'hFFC);

    // read-only registers keep their values
    apb_access(1'b1, ADDR_ID, 32'h0, 1'b0, first_value, error, aborted);
    apb_access(1'b1, ADDR_GENERATION, 32'h7, 1'b0, first_value, error, aborted);
    apb_expect(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE);
    apb_expect(ADDR_GENERATION, 32'h7, 32'h0);

    // CTRL fields, INTERVAL 0 reads as 1
    apb_write(ADDR_CTRL, 32'h0000_FF01);
    apb_expect(ADDR_CTRL, 32'h0000_FF03, 32'h0000_FF01);
    apb_write(ADDR_CTRL, 32'h0000_0000);
    apb_expect(ADDR_CTRL, 32'h0000_FF03, 32'h0000_0100);
    apb_write(ADDR_CTRL, 32'h0000_0203);
    apb_expect(ADDR_CTRL, 32'h0000_FF03, 32'h0000_0203);
    apb_write(ADDR_ECC_INJECT, 32'h0000_0033);
    apb_expect(ADDR_ECC_INJECT, 32'hFFFF_FFFF, 32'h0000_0033);
    apb_write(ADDR_ECC_INJECT, 32'h0000_0000);
    apb_write(ADDR_ECC_STATUS, 32'hFFFF_FFFF);
    apb_expect(ADDR_ECC_STATUS, 32'hFFFF_FFFF, 32'h0);

    // tag words not yet written, while the macros hold their power-up contents
    unwritten_ways();

    // ring registers read back before enable, low address bits dropped
    for (int r = 0; r < 6; r++) begin
      base = page_line(REGION_A, r);
      ring_configure(r, base, 8 + r);
      apb_write(ring_register(r, 0), {base[25:0], 6'h2A});
      check_ring_registers(r);
    end
    ring_configure(63, page_line(REGION_A, 63), 5);
    check_ring_registers(63);
    for (int r = 0; r < 6; r++) begin
      ring_enable(r);
      start_producer(r, 30, 40, 1'b1);
    end
    ring_enable(63);
    start_producer(63, 40, 20, 1'b1);
    wait_cycles(600);

    // an enabled ring refuses new BASE and SIZE
    apb_write_error(ring_register(2, 0), 32'h0001_0000);
    apb_write_error(ring_register(2, 4), 32'h0000_0001);
    apb_write_error(ring_register(2, 8), 32'd100);
    check_ring_registers(2);
    read_ring_head(1);
    read_ring_head(63);

    // enabling an enabled ring leaves its head alone
    producer_period[4] = 0;
    while (produced[4] != delivered[4]) begin
      wait_cycles(1);
    end
    wait_cycles(60);
    apb_read(ring_register(4, 12), first_value);
    check_ring_head(4, first_value, delivered[4], produced[4]);
    apb_write(ring_register(4, 12), 32'd1);
    apb_read(ring_register(4, 12), second_value);
    if (second_value != first_value) begin
      fail($sformatf("RING_CTRL of ring 4 went from %h to %h on a second enable", first_value, second_value));
    end
    start_producer(4, 30, 40, 1'b1);

    // window and interval changes under traffic
    apb_write(ADDR_CTRL, 32'h0000_0101);
    wait_cycles(300);
    apb_write(ADDR_CTRL, 32'h0000_0403);

    // ring 5 disabled under traffic and moved
    ring_disable(5);
    ring_retire_and_clear(5);
    ring_configure(5, page_line(REGION_B, 5), 6);
    check_ring_registers(5);
    ring_enable(5);
    start_producer(5, 30, 24, 1'b1);

    // ring 0 disabled under traffic and enabled again in place
    ring_disable(0);
    ring_retire_and_clear(0);
    ring_session[0]++;
    produced[0] = 0;
    delivered[0] = 0;
    ring_enable(0);
    apb_expect(ring_register(0, 12), 32'h0FFF_000F, 32'h0000_0009);
    start_producer(0, 30, 32, 1'b1);
    wait_cycles(1500);
    stop_producers();
    wait_drained(4000);
    read_ring_head(0);
    apb_expect(ADDR_ECC_STATUS, 32'hFFFF_FFFF, 32'h0);
    apb_expect(ADDR_GENERATION, 32'h7, 32'h0);
    enable_over_old_head();

    // a ring on the memory of a disabled ring
    next_phase();
    ring_reuse();
    finish_pass();
  endtask

  // A ring is disabled with the READ of its head line held, moved and enabled again.
  // The old head line is a line of a disabled ring and must be dropped, so it is
  // returned at every cycle around the one in which the enable restarts the head.
  localparam int ENABLE_SWEEP_FIRST = 10;
  localparam int ENABLE_SWEEP_LAST = 19;

  task automatic enable_over_old_head();
    line_t old_base;
    line_t new_base;
    longint mark;
    apb_write(ADDR_CTRL, 32'h0000_0400);
    for (int offset = ENABLE_SWEEP_FIRST; offset <= ENABLE_SWEEP_LAST; offset++) begin
      old_base = REGION_C + line_t'(32'(16 * offset));
      new_base = old_base + 42'h8;

      // head of the old session on line 1, its READ held
      ring_configure(10, old_base, 2);
      write_descriptors(10, 4);
      write_descriptors(10, 4);
      held_lines[old_base + 1] = 1'b1;
      mark = cycle;
      ring_enable(10);
      wait_delivered(10, 4, 1000, "enable over old head, first line");
      wait_request(old_base + 1, 1, mark, 500, "enable over old head, READ of line 1");
      ring_disable(10);
      wait_cycles(60);
      ring_draining[10] = 1'b0;

      // new session, with the old head line returned during the enable
      ring_configure(10, new_base, 2);
      @(negedge apb_pclk);
      fork
        ring_enable(10);
        begin
          wait_cycles(offset);
          release_line(old_base + 1);
        end
      join
      wait_data_returned(old_base + 1, 300, "enable over old head");
      wait_cycles(60);
      write_descriptors(10, 4);
      wait_delivered(10, 4, 1000, "enable over old head, new session");
      ring_disable(10);
      wait_cycles(60);
      ring_draining[10] = 1'b0;
    end
  endtask

  // ecc: one- and two-bit errors in a line installed by a window fetch and later read from the cache
  task automatic ecc_case(int r, int mode, logic [31:0] status);
    logic [31:0] inject;
    line_t base;
    base = page_line(REGION_A, 20 + r);
    ring_configure(r, base, 8);
    for (int k = 0; k < 4; k++) begin
      write_descriptors(r, 4);
    end
    inject = {26'b0, 2'd1, 2'b0, 2'(mode)};
    apb_write(ADDR_ECC_INJECT, inject);
    apb_expect(ADDR_ECC_INJECT, 32'hFFFF_FFFF, inject);
    slow_line = base;
    slow_latency = 160;
    ecc_watch_line = base + 1;
    ecc_refetch_seen = 1'b0;
    ring_enable(r);
    wait_drained(3000);
    slow_line = '1;
    apb_expect(ADDR_ECC_STATUS, 32'hFFFF_FFFF, status);
  endtask

  task automatic run_ecc();
    power_on();
    ecc_case(0, 1, 32'h0000_0001);
    ecc_case(1, 2, 32'h0001_0001);
    if (!ecc_refetch_seen) begin
      fail("the line with a two-bit error was not read again");
    end
    apb_write(ADDR_ECC_STATUS, 32'h0000_0100);
    apb_expect(ADDR_ECC_STATUS, 32'hFFFF_FFFF, 32'h0001_0000);
    apb_write(ADDR_ECC_STATUS, 32'h8000_0000);
    apb_expect(ADDR_ECC_STATUS, 32'hFFFF_FFFF, 32'h0);
    start_producer(0, 16, 32, 1'b1);
    start_producer(1, 16, 32, 1'b1);
    wait_cycles(1200);
    stop_producers();
    wait_drained(3000);
    apb_expect(ADDR_ECC_STATUS, 32'hFFFF_FFFF, 32'h0);
    apb_expect(ADDR_ECC_INJECT, 32'hFFFF_FFFF, 32'h0000_0012);
    finish_pass();
  endtask

  // races: the protocol models' counterexamples, each driven at the ports
  localparam line_t REGION_D = REGION_A + 42'hC_0000;
  localparam int RACE_ROUNDS = 24;
  localparam int RACE_FIRST_OFFSET = 0;

  // the log is in time order, so the scan stops at the first request before since
  function automatic int requests_for(line_t line, int reason, longint since);
    int count;
    count = 0;
    for (int i = request_log.size() - 1; i >= 0 && request_log[i].edge_at >= since; i--) begin
      if (request_log[i].line == line && (reason < 0 || int'(request_log[i].reason) == reason)) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic longint last_request_edge();
    if (request_log.size() == 0) begin
      return 0;
    end
    return request_log[$].edge_at;
  endfunction

  task automatic release_line(line_t line);
    held_lines.delete(line);
    foreach (reads[i]) begin
      if (reads[i].line == line && !reads[i].stale) begin
        reads[i].due = cycle;
      end
    end
  endtask

  // the held read returns the line as it was when the read was requested
  task automatic release_line_as_requested(line_t line);
    foreach (reads[i]) begin
      if (reads[i].line == line && !reads[i].stale) begin
        reads[i].frozen = 1'b1;
      end
    end
    release_line(line);
  endtask

  task automatic release_held_lines();
    line_t lines [$];
    foreach (held_lines[line]) begin
      lines.push_back(line);
    end
    foreach (lines[i]) begin
      release_line(lines[i]);
    end
  endtask

  task automatic release_stale_reads();
    foreach (reads[i]) begin
      if (reads[i].stale) begin
        held_lines.delete(reads[i].line);
        reads[i].due = cycle + longint'(i);
      end
    end
  endtask

  task automatic wait_request(line_t line, int reason, longint since, int limit, string what);
    int waited;
    waited = 0;
    while (requests_for(line, reason, since) == 0) begin
      wait_cycles(1);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: no read request for line %h with reason %0d within %0d cycles", what, line, reason, limit));
      end
    end
  endtask

  task automatic wait_response(line_t line, longint since, int limit, string what, output logic hit, output logic pending);
    int waited;
    waited = 0;
    forever begin
      foreach (response_log[i]) begin
        if (response_log[i].line == line && response_log[i].edge_at >= since) begin
          hit = response_log[i].hit;
          pending = response_log[i].pending;
          return;
        end
      end
      wait_cycles(1);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: no snoop response for line %h within %0d cycles", what, line, limit));
      end
    end
  endtask

  task automatic wait_delivered(int r, int count, int limit, string what);
    int waited;
    waited = 0;
    while (delivered[r] < count) begin
      wait_cycles(1);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: ring %0d delivered %0d of %0d descriptors", what, r, delivered[r], count));
      end
    end
  endtask

  task automatic wait_data_returned(line_t line, int limit, string what);
    wait_more_data(line, 1, limit, what);
  endtask

  // four rings whose head lines share the line's bank and set take every way of it,
  // so the last install evicts the line unless it is flagged as a head line
  task automatic fill_set_from_rings(line_t line, int first_ring, string what);
    line_t head;
    longint mark;
    for (int k = 0; k < 4; k++) begin
      head = line + (line_t'(32'(k + 1)) << 12);
      ring_configure(first_ring + k, head, 2);
      mark = cycle;
      ring_enable(first_ring + k);
      wait_request(head, 1, mark, 500, what);
      wait_data_returned(head, 500, what);
    end
    wait_cycles(40);
  endtask

  task automatic retire_rings(int first_ring, int count);
    for (int r = first_ring; r < first_ring + count; r++) begin
      ring_disable(r);
    end
    wait_cycles(200);
    for (int r = first_ring; r < first_ring + count; r++) begin
      ring_draining[r] = 1'b0;
    end
  endtask

  // a ring with more descriptors than the credits and the staging queue hold, enabled
  // with credits withheld, leaves its line stalled at the front of the line queue
  task automatic stall_on_filler(int r, line_t filler, string what);
    int waited;
    ring_configure(r, filler, 48);
    for (int k = 0; k < 48; k++) begin
      write_descriptors(r, 4);
    end
    credit_mode = 2;
    ring_enable(r);
    waited = 0;
    while (credits_sent - credits_returned < CREDITS || cycle - last_request_edge() < 200) begin
      wait_cycles(1);
      waited++;
      if (waited > 5000) begin
        fail($sformatf("%s: the filler ring never stalled on credits", what));
      end
    end
    if (requests_for(filler + 47, -1, 0) != 0) begin
      fail($sformatf("%s: the filler ring was read to its end with no descriptor credit returned", what));
    end
  endtask

  // P1: the copy of B+1 waits behind B while descriptor credits are withheld, so that
  // the eviction of B+1 and its snoop both come before the head moves onto it
  task automatic race_owed_read();
    line_t base;
    line_t next;
    line_t filler;
    longint mark;
    logic hit;
    logic pending;
    base = REGION_D + 42'h3;
    next = base + 1;
    filler = REGION_D + 42'h2800;

    // filler ring stalled
    // It runs without a window, so only its stalled line sits in the line queue and
    // the copies of B and B+1 both find room behind it.
    apb_write(ADDR_CTRL, 32'h0000_0400);
    stall_on_filler(1, filler, "P1");

    // B new, B+1 old, queued behind B
    apb_write(ADDR_CTRL, 32'h0000_0401);
    ring_configure(0, base, 2);
    write_descriptors(0, 4);
    held_lines[base] = 1'b1;
    held_lines[next] = 1'b1;
    mark = cycle;
    ring_enable(0);
    wait_request(base, 1, mark, 500, "P1 READ of B");
    wait_request(next, 2, mark, 500, "P1 window FETCH of B+1");
    @(negedge clk);
    release_line(base);
    wait_cycles(3);
    release_line(next);
    wait_data_returned(next, 100, "P1");
    wait_cycles(40);

    // write to B+1, snoop held past the eviction
    snoop_hold = 1'b1;
    write_descriptors(0, 4);
    fill_set_from_rings(next, 2, "P1 set fill");
    mark = cycle;
    snoop_hold = 1'b0;
    wait_response(next, mark, 100, "P1", hit, pending);
    if (hit || pending) begin
      fail($sformatf("P1: snoop to evicted line B+1 answered hit %0d pending %0d", hit, pending));
    end

    // credits back one at a time
    // With the staging queue full, each credit lets exactly one descriptor through, so
    // the old copy of B+1 stays at the front while the head move's READ is decided.
    mark = cycle;
    credit_mode = 3;
    wait_request(next, 1, mark, 4000, "P1 owed READ of B+1");
    credit_mode = 0;
    wait_delivered(0, 8, 3000, "P1 descriptors of B+1");
    wait_delivered(1, 4 * 48, 6000, "P1 filler ring");
    if (requests_for(next, 1, mark) != 1 || requests_for(next, 0, mark) != 0) begin
      fail($sformatf("P1: %0d READ and %0d refetch requests for B+1 after the head move, expected one READ",
                     requests_for(next, 1, mark), requests_for(next, 0, mark)));
    end
    wait_drained(3000);
  endtask

  // P2: a READ that finds its line in a fill buffer must leave the install flagged as head
  task automatic race_head_request();
    line_t base;
    line_t next;
    longint mark;
    logic hit;
    logic pending;
    base = REGION_D + 42'h8023;
    next = base + 1;

    ring_configure(8, base, 2);
    write_descriptors(8, 4);
    held_lines[next] = 1'b1;
    mark = cycle;
    ring_enable(8);
    wait_request(base, 1, mark, 500, "P2 READ of B");
    wait_request(next, 2, mark, 500, "P2 window FETCH of B+1");

    // READ of B+1 meets the window fetch
    wait_delivered(8, 4, 1000, "P2 descriptors of B");
    wait_cycles(60);
    if (requests_for(next, -1, mark) != 1) begin
      fail("P2: the READ of B+1 sent a second read while the window fetch was outstanding");
    end
    release_line(next);
    wait_data_returned(next, 100, "P2");
    wait_cycles(40);

    // set filled, then B+1 written
    fill_set_from_rings(next, 9, "P2 set fill");
    mark = cycle;
    write_descriptors(8, 4);
    wait_response(next, mark, 100, "P2", hit, pending);
    if (!hit || pending) begin
      fail($sformatf("P2: snoop to head line B+1 answered hit %0d pending %0d, expected a hit", hit, pending));
    end
    wait_request(next, 0, mark, 500, "P2 refetch of B+1");
    wait_delivered(8, 8, 2000, "P2 descriptors of B+1");
    retire_rings(9, 4);
    wait_drained(3000);
  endtask

  // B1: every fill buffer of bank 2 but one waits on a held read when a READ of M and
  // the refetch of a snooped line L arrive together, over a sweep of relative timing
  task automatic race_last_buffer();
    line_t ring_l;
    line_t ring_m;
    line_t holder [FILL_BUFFERS - 1];
    line_t l;
    line_t m;
    longint mark;
    logic hit;
    logic pending;
    int offset;
    int reads_m;
    int refetches_l;
    string winner;
    ring_l = REGION_D + 42'h1_0002;
    ring_m = REGION_D + 42'h1_1401;
    apb_write(ADDR_CTRL, 32'h0000_0400);

    // holders in sets 31 and 30 of bank 2, three a set, L the head line of ring 16, M the second line of each lap step of ring 17
    for (int j = 0; j < FILL_BUFFERS - 1; j++) begin
      holder[j] = REGION_D + 42'h1_207E - line_t'(32'(4 * (j / 3))) + (line_t'(32'(j % 3)) << 12);
      ring_configure(18 + j, holder[j], 2);
      ring_enable(18 + j);
    end
    ring_configure(16, ring_l, 4 * RACE_ROUNDS);
    ring_enable(16);
    ring_configure(17, ring_m, 4 * RACE_ROUNDS);
    write_descriptors(17, 4);
    write_descriptors(17, 4);
    held_lines[ring_m] = 1'b1;
    mark = cycle;
    ring_enable(17);
    wait_request(ring_m, 1, mark, 500, "B1 READ of the first line of ring 17");
    wait_cycles(100);

    for (int round = 0; round < RACE_ROUNDS; round++) begin
      l = ring_l + line_t'(4 * round);
      m = ring_m + line_t'(4 * round + 1);
      offset = RACE_FIRST_OFFSET + round;

      // ring 17 lines up to the next round
      for (int k = 0; k < (round < RACE_ROUNDS - 1 ? 4 : 2); k++) begin
        write_descriptors(17, 4);
      end
      held_lines[l] = 1'b1;
      held_lines[m] = 1'b1;
      if (round < RACE_ROUNDS - 1) begin
        held_lines[m + 3] = 1'b1;
      end

      // held refetches in all buffers but one
      mark = cycle;
      for (int j = 0; j < FILL_BUFFERS - 1; j++) begin
        held_lines[holder[j]] = 1'b1;
        snoop_queue.push_back('{line: holder[j], from_producer: 1'b0, burst: 1'b0});
      end
      for (int j = 0; j < FILL_BUFFERS - 1; j++) begin
        wait_request(holder[j], 0, mark, 300, "B1 holder refetch");
      end
      wait_cycles(30);

      // head of ring 17 onto M, L written offset cycles later
      mark = cycle;
      for (int step = (offset < 0 ? offset : 0); step <= (offset > 0 ? offset : 0); step++) begin
        @(negedge clk);
        if (step == 0) begin
          release_line(m - 1);
        end
        if (step == offset) begin
          for (int k = 0; k < 4; k++) begin
            write_descriptors(16, 4);
          end
        end
      end
      wait_response(l, mark, 100, "B1", hit, pending);
      if (!hit || pending) begin
        fail($sformatf("B1 offset %0d: snoop to held line L answered hit %0d pending %0d", offset, hit, pending));
      end

      // one of the two reads before any held read returns
      wait_cycles(150);
      reads_m = requests_for(m, -1, mark);
      refetches_l = requests_for(l, -1, mark);
      if (reads_m + refetches_l != 1) begin
        fail($sformatf("B1 offset %0d: %0d reads of M and %0d of L with one fill buffer free",
                       offset, reads_m, refetches_l));
      end
      winner = reads_m == 1 ? "READ of M" : "refetch of L";
      $display("B1 offset %0d: the %s took the last fill buffer", offset, winner);
      for (int j = 0; j < FILL_BUFFERS - 1; j++) begin
        release_line(holder[j]);
      end
      release_line(l);
      release_line(m);
      wait_request(m, 1, mark, 500, "B1 READ of M");
      wait_request(l, 0, mark, 500, "B1 refetch of L");
      wait_delivered(16, 16 * (round + 1), 1000, "B1 descriptors of L");
      wait_delivered(17, 16 * (round + 1), 1000, "B1 descriptors of M");
      if (requests_for(m, -1, mark) != 1 || requests_for(l, -1, mark) != 1) begin
        fail($sformatf("B1 offset %0d: %0d reads of M and %0d of L, expected one each",
                       offset, requests_for(m, -1, mark), requests_for(l, -1, mark)));
      end
      if (round < RACE_ROUNDS - 1) begin
        wait_request(m + 3, 1, mark, 500, "B1 READ of the next round's first line");
      end
      wait_cycles(60);
    end
  endtask

  // a ring whose head line is held, brought into the cache
  task automatic hold_head(int r, line_t line, int size, string what);
    longint mark;
    ring_configure(r, line, size);
    mark = cycle;
    ring_enable(r);
    wait_request(line, 1, mark, 500, what);
    wait_data_returned(line, 500, what);
  endtask

  // the producers of four rings write their held head lines, and each write must be
  // answered hit without pending
  task automatic expect_held_heads(int first_ring, string what);
    longint mark;
    logic hit;
    logic pending;
    mark = cycle;
    for (int k = 0; k < 4; k++) begin
      write_descriptors(first_ring + k, 4);
    end
    for (int k = 0; k < 4; k++) begin
      wait_response(ring_base[first_ring + k], mark, 200, {what, ", doorbell"}, hit, pending);
      if (!hit || pending) begin
        fail($sformatf("%s: write to head line %h answered hit %0d pending %0d", what, ring_base[first_ring + k], hit, pending));
      end
    end
  endtask

  // every fill buffer of bank 0 waits on a refetch whose read the link holds back
  task automatic occupy_bank_zero(int first_ring, line_t region, string what);
    line_t holder;
    longint mark;
    for (int j = 0; j < FILL_BUFFERS; j++) begin
      hold_head(first_ring + j, region + line_t'(32'(4 * (16 + j))), 2, what);
    end
    wait_cycles(40);
    mark = cycle;
    for (int j = 0; j < FILL_BUFFERS; j++) begin
      holder = region + line_t'(32'(4 * (16 + j)));
      held_lines[holder] = 1'b1;
      snoop_queue.push_back('{line: holder, from_producer: 1'b0, burst: 1'b0});
    end
    for (int j = 0; j < FILL_BUFFERS; j++) begin
      wait_request(region + line_t'(32'(4 * (16 + j))), 0, mark, 300, what);
    end
    wait_cycles(20);
  endtask

  task automatic free_bank_zero(line_t region, int count);
    for (int j = 0; j < count; j++) begin
      release_line(region + line_t'(32'(4 * (16 + j))));
    end
  endtask

  // a head line snooped while every fill buffer is busy keeps its way against a fetch
  // into the same set, so that its refetch still finds its address. Another line's
  // refetch, in a set that the refetch order reaches first, takes the first free buffer
  // and leaves the next one to the fetch into the set.
  task automatic race_pending_victim();
    line_t region;
    line_t head;
    line_t intruder;
    line_t first;
    longint mark;
    logic hit;
    logic pending;
    int step;
    int intruder_ring;
    int first_ring;
    intruder_ring = 28 + FILL_BUFFERS;
    first_ring = 29 + FILL_BUFFERS;
    apb_write(ADDR_CTRL, 32'h0000_0400);
    for (int round = 0; round < 4; round++) begin
      region = REGION_D + 42'h2_0000 + (line_t'(32'(round)) << 15);
      head = region + line_t'(32'(4 * (3 + round)));
      intruder = head + (line_t'(32'd4) << 12);
      first = region + line_t'(32'(4 * 25));

      // head line in a set whose other ways hold head lines of three more rings
      hold_head(24, head, 2, "pending way head");
      for (int k = 1; k < 4; k++) begin
        hold_head(24 + k, head + (line_t'(32'(k)) << 12), 2, "pending way set fill");
      end
      hold_head(first_ring, first, 2, "pending way first refetch");
      ring_configure(intruder_ring, intruder, 2);
      write_descriptors(intruder_ring, 4);
      occupy_bank_zero(28, region, "pending way holders");

      // the fetch into the set is queued before or after the snoops
      mark = cycle;
      if (round % 2 == 1) begin
        ring_enable(intruder_ring);
      end
      held_lines[first] = 1'b1;
      snoop_queue.push_back('{line: first, from_producer: 1'b0, burst: 1'b0});
      write_descriptors(24, 4);
      wait_response(head, mark, 100, "pending way", hit, pending);
      if (!hit || pending) begin
        fail($sformatf("pending way round %0d: snoop to held head line answered hit %0d pending %0d", round, hit, pending));
      end
      if (round % 2 == 0) begin
        ring_enable(intruder_ring);
      end
      wait_cycles(30 + 7 * round);

      // buffers come free two at a time, then one at a time, then all at once
      step = round < 2 ? 2 : (round == 2 ? 1 : FILL_BUFFERS);
      for (int j = step; j < FILL_BUFFERS + step; j += step) begin
        free_bank_zero(region, j < FILL_BUFFERS ? j : FILL_BUFFERS);
        wait_cycles(25);
      end
      release_line(first);
      wait_delivered(intruder_ring, 4, 1000, "pending way descriptors of the line fetched into the set");
      wait_delivered(24, 4, 1000, "pending way descriptors of the snooped head line");
      if (requests_for(head, 0, mark) != 1 || requests_for(intruder, 0, mark) != 0) begin
        fail($sformatf("pending way round %0d: %0d refetches of the head line and %0d of the line fetched into its set",
                       round, requests_for(head, 0, mark), requests_for(intruder, 0, mark)));
      end
      retire_rings(24, 6 + FILL_BUFFERS);
      wait_drained(3000);
    end
  endtask

  // the next line of a ring is refetched at once while the head line's refetch
  // waits for a fill buffer, and no further write comes
  task automatic race_window_first();
    line_t region;
    line_t head;
    longint mark;
    apb_write(ADDR_CTRL, 32'h0000_0401);
    for (int round = 0; round < 2; round++) begin
      region = REGION_D + 42'h4_0000 + (line_t'(32'(round)) << 15);
      head = region + line_t'(32'(4 * (5 + round)));
      ring_configure(24, head, 2);
      mark = cycle;
      ring_enable(24);
      wait_request(head, 1, mark, 500, "window first READ of the head line");
      wait_request(head + 1, 2, mark, 500, "window first window FETCH of the next line");
      wait_data_returned(head + 1, 500, "window first");
      occupy_bank_zero(28, region, "window first holders");

      // both lines written once
      mark = cycle;
      write_descriptors(24, 4);
      write_descriptors(24, 4);
      wait_request(head + 1, 0, mark, 300, "window first refetch of the next line");
      wait_cycles(150 + 40 * round);
      if (delivered[24] != 0) begin
        fail("window first: descriptors delivered while the head line's refetch waits");
      end
      free_bank_zero(region, FILL_BUFFERS);
      wait_delivered(24, 8, 1500, "window first descriptors of the head and next lines");
      retire_rings(24, 1);
      retire_rings(28, FILL_BUFFERS);
      wait_drained(3000);
    end
  endtask

  // the link holds back a snoop response while it takes read requests, and returns the
  // line from before the write for a read taken ahead of that response
  task automatic race_response_order();
    line_t head;
    longint mark;
    apb_write(ADDR_CTRL, 32'h0000_0400);
    for (int round = 0; round < 2; round++) begin
      head = REGION_D + 42'h5_0000 + line_t'(32'(round * 4 + 1));
      hold_head(24, head, 2, "response order head");
      wait_cycles(40);
      host_write_waits = 1'b1;
      rsp_ready_mode = 2;
      mark = cycle;
      write_descriptors(24, 4);
      wait_cycles(20 + 20 * round);
      rsp_ready_mode = 0;
      wait_delivered(24, 4, 1000, "response order descriptors written while the response waited");
      host_write_waits = 1'b0;
      if (requests_for(head, 0, mark) == 0) begin
        fail("response order: the snooped head line was delivered without a refetch");
      end
      retire_rings(24, 1);
      wait_drained(3000);
    end
  endtask

  // an evicted line answers a snoop with a miss from the moment its way is given away,
  // while the read of the line that takes the way is still outstanding
  task automatic race_eviction();
    line_t base;
    line_t intruder;
    longint mark;
    logic hit;
    logic pending;
    int misses;
    apb_write(ADDR_CTRL, 32'h0000_0400);
    for (int bank = 0; bank < 4; bank++) begin
      base = REGION_D + 42'h6_0000 + line_t'(32'(4 * (9 + bank) + bank));
      intruder = base + (line_t'(32'd4) << 12);

      // four lines of one set held, then released by their rings
      for (int k = 0; k < 4; k++) begin
        hold_head(24 + k, base + (line_t'(32'(k)) << 12), 2, "eviction set fill");
      end
      retire_rings(24, 4);

      // the READ of a fifth line takes one of the ways
      ring_configure(28, intruder, 2);
      held_lines[intruder] = 1'b1;
      mark = cycle;
      ring_enable(28);
      wait_request(intruder, 1, mark, 500, "eviction READ");
      wait_cycles(10);
      mark = cycle;
      for (int k = 0; k < 4; k++) begin
        snoop_queue.push_back('{line: base + (line_t'(32'(k)) << 12), from_producer: 1'b0, burst: 1'b0});
      end
      misses = 0;
      for (int k = 0; k < 4; k++) begin
        wait_response(base + (line_t'(32'(k)) << 12), mark, 100, "eviction", hit, pending);
        if (pending) begin
          fail($sformatf("eviction in bank %0d: snoop to a held line answered pending", bank));
        end
        misses += hit ? 0 : 1;
      end
      if (misses != 1) begin
        fail($sformatf("eviction in bank %0d: %0d of the four lines of the set answered a miss, expected the one evicted",
                       bank, misses));
      end
      release_line(intruder);
      wait_data_returned(intruder, 200, "eviction");
      retire_rings(28, 1);
      wait_drained(3000);

      // the round-robin pointer has moved past the way that the first eviction filled
      ring_configure(28, base + (line_t'(32'd5) << 12), 2);
      held_lines[base + (line_t'(32'd5) << 12)] = 1'b1;
      mark = cycle;
      ring_enable(28);
      wait_request(base + (line_t'(32'd5) << 12), 1, mark, 500, "second eviction READ");
      wait_cycles(10);
      mark = cycle;
      snoop_queue.push_back('{line: intruder, from_producer: 1'b0, burst: 1'b0});
      wait_response(intruder, mark, 100, "second eviction", hit, pending);
      if (!hit) begin
        fail($sformatf("eviction in bank %0d: the second eviction in the set took the way that the first one filled", bank));
      end
      release_line(base + (line_t'(32'd5) << 12));
      retire_rings(28, 1);
      wait_drained(3000);
    end
  endtask

  // a set of one bank filled with the head lines of four rings, whose last read is
  // still outstanding when a fifth ring asks for a head line in the same set, and
  // whose ways are then freed one at a time for new head lines
  task automatic race_head_set();
    // The ways are freed in an order that puts the only evictable way at every
    // distance from the round-robin pointer, which the previous eviction leaves one
    // way past the way that it filled.
    const int free_order [6] = '{0, 2, 2, 3, 1, 0};
    line_t base;
    line_t heads [5];
    line_t line;
    int way_ring [4];
    int r;
    longint mark;
    logic hit;
    logic pending;
    int rereads;
    apb_write(ADDR_CTRL, 32'h0000_0400);
    base = REGION_D + 42'h7_0000 + line_t'(32'(4 * 13 + 1));
    for (int k = 0; k < 5; k++) begin
      heads[k] = base + (line_t'(32'(k)) << 12);
    end

    // four head lines take the four ways of an empty set, their reads held by the link
    for (int k = 0; k < 4; k++) begin
      ring_configure(40 + k, heads[k], 2);
      held_lines[heads[k]] = 1'b1;
      mark = cycle;
      ring_enable(40 + k);
      wait_request(heads[k], 1, mark, 500, "head set READ");
      way_ring[k] = 40 + k;
    end

    // the third read returns first, so that the fifth line does not take the first fill buffer
    release_line(heads[2]);
    wait_data_returned(heads[2], 200, "head set");
    wait_cycles(40);

    // a fifth head line finds every way taken by a head line or a pending read
    ring_configure(44, heads[4], 2);
    held_lines[heads[4]] = 1'b1;
    mark = cycle;
    ring_enable(44);
    wait_request(heads[4], 1, mark, 500, "head set fifth READ");
    foreach (heads[k]) begin
      release_line(heads[k]);
    end
    foreach (heads[k]) begin
      wait_data_returned(heads[k], 200, "head set");
    end
    wait_cycles(40);

    // it is read again once every INTERVAL x 16 cycles (64 here)
    mark = cycle;
    wait_cycles(640);
    rereads = requests_for(heads[4], 3, mark);
    if (rereads < 8 || rereads > 12) begin
      fail($sformatf("head set: a head line that cannot be held was read again %0d times in 640 cycles, expected 10",
                     rereads));
    end
    retire_rings(44, 1);

    // the only way that is not a head line is evicted for a new head line
    foreach (free_order[k]) begin
      r = 45 + k;
      line = base + (line_t'(32'(5 + k)) << 12);
      retire_rings(way_ring[free_order[k]], 1);
      ring_configure(r, line, 2);
      mark = cycle;
      ring_enable(r);
      wait_request(line, 1, mark, 500, "head set READ of a new head line");
      mark = cycle;
      snoop_queue.push_back('{line: ring_base[way_ring[free_order[k]]], from_producer: 1'b0, burst: 1'b0});
      wait_response(ring_base[way_ring[free_order[k]]], mark, 100, "head set eviction", hit, pending);
      if (hit || pending) begin
        fail($sformatf("head set round %0d: the only line of its set that is not a head line answered hit %0d pending %0d after a new head line was read into the set",
                       k, hit, pending));
      end
      wait_data_returned(line, 200, "head set");
      way_ring[free_order[k]] = r;
    end
    wait_cycles(40);

    // the new head lines are held, so a write to them is a doorbell
    mark = cycle;
    for (int w = 0; w < 4; w++) begin
      write_descriptors(way_ring[w], 4);
    end
    for (int w = 0; w < 4; w++) begin
      wait_response(ring_base[way_ring[w]], mark, 200, "head set doorbell", hit, pending);
      if (!hit || pending) begin
        fail($sformatf("head set: write to held head line %h answered hit %0d pending %0d", ring_base[way_ring[w]], hit, pending));
      end
    end
    for (int w = 0; w < 4; w++) begin
      wait_delivered(way_ring[w], 4, 1000, "head set descriptors");
    end
    for (int w = 0; w < 4; w++) begin
      retire_rings(way_ring[w], 1);
    end
    wait_drained(3000);
  endtask

  // head lines of the given rings read again in a window holding two interval ticks
  task automatic count_rereads(int first_ring, int count, string what);
    longint mark;
    int rereads;
    wait_cycles(100);
    mark = cycle;
    wait_cycles(1024);
    for (int r = first_ring; r < first_ring + count; r++) begin
      rereads = requests_for(ring_base[r], 3, mark);
      if (rereads < 1 || rereads > 3) begin
        fail($sformatf("%s: ring %0d read its head line %h again %0d times in 1024 cycles, expected 2",
                       what, r, ring_base[r], rereads));
      end
    end
  endtask

  // every ring in turn finds the set of its head line full of other rings' head lines,
  // and reads the line again once at each interval tick, while one more ring delivers
  // lines that are held
  // INTERVAL is 32 (a tick every 512 cycles), so that the REREADs of 59 rings into
  // one bank all leave between two ticks.
  task automatic race_unheld_heads();
    line_t base;
    apb_write(ADDR_CTRL, 32'h0000_2000);
    base = REGION_D + 42'h8_0000 + line_t'(32'(4 * 7 + 2));

    // rings 60 to 63 hold the set
    for (int k = 0; k < 4; k++) begin
      hold_head(60 + k, base + (line_t'(32'(k)) << 12), 2, "unheld heads holder");
    end
    wait_cycles(40);
    ring_configure(59, page_line(REGION_A, 59), 8);
    ring_enable(59);
    start_producer(59, 40, 16, 1'b0);
    for (int r = 0; r < 59; r++) begin
      ring_configure(r, base + (line_t'(32'(4 + r)) << 12), 2);
      ring_enable(r);
    end
    count_rereads(0, 59, "unheld heads");
    stop_producers();
    wait_delivered(59, produced[59], 1000, "unheld heads, ring of held lines");

    // the holders give their ways to the next REREADs, then are refused in turn
    retire_rings(60, 4);
    wait_cycles(800);
    for (int r = 60; r < 64; r++) begin
      ring_enable(r);
    end
    count_rereads(60, 4, "unheld heads, former holders");
    retire_rings(0, 64);
    wait_drained(3000);
  endtask

  // a line queued for a ring that is disabled and enabled again in place is dropped,
  // and only the copy read for the new head is extracted
  task automatic race_disable_queued();
    line_t filler;
    line_t base;
    longint mark;
    filler = REGION_D + 42'hC_2800;
    base = REGION_D + 42'hC_0005;
    apb_write(ADDR_CTRL, 32'h0000_0400);
    stall_on_filler(6, filler, "disable queued");

    // old session queued behind the stall
    ring_configure(7, base, 2);
    write_descriptors(7, 4);
    mark = cycle;
    ring_enable(7);
    wait_request(base, 1, mark, 500, "disable queued READ");
    wait_data_returned(base, 200, "disable queued");
    wait_cycles(20);

    // new session on a cleared line
    ring_disable(7);
    ring_retire_and_clear(7);
    if (delivered[7] != 0) begin
      fail("disable queued: the line of the old session left the queue before the disable");
    end
    ring_session[7]++;
    produced[7] = 0;
    delivered[7] = 0;
    ring_enable(7);
    wait_cycles(150);

    // credits back
    credit_mode = 0;
    wait_delivered(6, 4 * 48, 6000, "disable queued filler ring");
    wait_cycles(100);
    write_descriptors(7, 4);
    wait_delivered(7, 4, 1000, "disable queued descriptors of the new session");
    retire_rings(6, 2);
    wait_drained(3000);
  endtask

  // a head line dropped on a full line queue while an older copy of it is queued owes
  // its READ, which is sent when that copy leaves with the head still on the line
  task automatic race_server_owed_read();
    line_t filler;
    line_t head;
    longint mark;
    filler = REGION_D + 42'hD_2800;
    head = REGION_D + 42'hD_0009;
    apb_write(ADDR_CTRL, 32'h0000_0400);
    stall_on_filler(6, filler, "server owed");

    // queue filled behind an old copy
    // The head lines of three more rings follow the copy of ring 39's head line, which
    // holds nothing new, so that no entry is free or doomed.
    ring_configure(39, head, 2);
    ring_enable(39);
    wait_data_returned(head, 300, "server owed");
    for (int k = 0; k < 3; k++) begin
      ring_configure(40 + k, head + line_t'(32'(4 * (k + 1))), 2);
      ring_enable(40 + k);
    end
    wait_cycles(60);

    // refetched line dropped
    mark = cycle;
    write_descriptors(39, 4);
    wait_request(head, 0, mark, 300, "server owed refetch");
    wait_cycles(100);

    // credits back
    credit_mode = 0;
    wait_delivered(6, 4 * 48, 6000, "server owed filler ring");
    wait_delivered(39, 4, 1000, "server owed descriptors of the dropped head line");
    retire_rings(6, 1);
    retire_rings(39, 4);
    wait_drained(3000);
  endtask

  // a ring disabled while it owes the READ of its head line starts its next session
  // owing nothing, so the new head line, which cannot be held, is asked for by the one
  // READ of the enable and afterwards only read again
  task automatic race_owed_cleared();
    line_t filler;
    line_t head;
    line_t set_line;
    line_t unheld;
    longint mark;
    filler = REGION_D + 42'hE_2800;
    head = REGION_D + 42'hE_0009;
    set_line = REGION_D + 42'hE_4000 + line_t'(32'(4 * 11 + 1));
    unheld = set_line + (line_t'(32'd4) << 12);
    apb_write(ADDR_CTRL, 32'h0000_0400);
    stall_on_filler(6, filler, "owed cleared");

    // refetched head line dropped behind an old copy, as in the case before
    ring_configure(38, head, 2);
    ring_enable(38);
    wait_data_returned(head, 300, "owed cleared");
    for (int k = 0; k < 3; k++) begin
      ring_configure(40 + k, head + line_t'(32'(4 * (k + 1))), 2);
      ring_enable(40 + k);
    end
    wait_cycles(60);
    mark = cycle;
    write_descriptors(38, 4);
    wait_request(head, 0, mark, 300, "owed cleared refetch");
    wait_cycles(100);

    // disabled while the READ is owed
    retire_rings(38, 1);
    credit_mode = 0;
    wait_delivered(6, 4 * 48, 6000, "owed cleared filler ring");
    retire_rings(6, 1);
    retire_rings(40, 3);
    wait_drained(3000);

    // next session on a head line whose set holds four other head lines
    for (int k = 0; k < 4; k++) begin
      hold_head(44 + k, set_line + (line_t'(32'(k)) << 12), 2, "owed cleared holder");
    end
    wait_cycles(40);
    ring_configure(38, unheld, 2);
    mark = cycle;
    ring_enable(38);
    wait_request(unheld, 1, mark, 500, "owed cleared READ of the new head line");
    wait_cycles(200);
    if (requests_for(unheld, 1, mark) != 1) begin
      fail($sformatf("owed cleared: %0d READ requests for the head line of a ring enabled again, expected one",
                     requests_for(unheld, 1, mark)));
    end
    retire_rings(38, 1);
    retire_rings(44, 4);
    wait_drained(3000);
  endtask

  // a line that finds the line queue full takes the entry of a queued line that is to
  // be dropped, so a head line that cannot be held is not dropped and read again
  task automatic race_queue_replace();
    line_t filler;
    line_t set_line;
    line_t first_old;
    line_t disabled_line;
    line_t second_old;
    line_t unheld;
    longint mark;
    filler = REGION_D + 42'hF_2800;
    set_line = REGION_D + 42'hF_4000 + line_t'(32'(4 * 11 + 1));
    first_old = REGION_D + 42'hF_0009;
    disabled_line = REGION_D + 42'hF_0012;
    second_old = REGION_D + 42'hF_0017;
    unheld = set_line + (line_t'(32'd4) << 12);
    apb_write(ADDR_CTRL, 32'h0000_0400);

    // a set full of head lines, then the filler ring stalled
    for (int k = 0; k < 4; k++) begin
      hold_head(44 + k, set_line + (line_t'(32'(k)) << 12), 2, "queue replace holder");
    end
    wait_cycles(40);
    stall_on_filler(6, filler, "queue replace");

    // behind the stall an old head line, a line of a disabled ring and another old head line
    // The last two return back to back, so that the line to be dropped is not at the tail.
    ring_configure(40, first_old, 2);
    ring_enable(40);
    wait_data_returned(first_old, 300, "queue replace");
    ring_configure(41, disabled_line, 2);
    held_lines[disabled_line] = 1'b1;
    mark = cycle;
    ring_enable(41);
    wait_request(disabled_line, 1, mark, 500, "queue replace READ of the disabled ring");
    ring_configure(42, second_old, 2);
    held_lines[second_old] = 1'b1;
    mark = cycle;
    ring_enable(42);
    wait_request(second_old, 1, mark, 500, "queue replace READ of the second old head line");
    ring_disable(41);
    wait_cycles(20);
    release_line(disabled_line);
    release_line(second_old);
    wait_data_returned(second_old, 100, "queue replace");
    wait_cycles(40);

    // the head line that cannot be held finds the queue full
    ring_configure(43, unheld, 2);
    mark = cycle;
    ring_enable(43);
    wait_request(unheld, 1, mark, 500, "queue replace READ of the head line that cannot be held");
    wait_cycles(200);
    if (requests_for(unheld, 1, mark) != 1) begin
      fail($sformatf("queue replace: %0d READ requests for a head line that found the line queue full with a line to be dropped, expected one",
                     requests_for(unheld, 1, mark)));
    end

    // credits back
    credit_mode = 0;
    wait_delivered(6, 4 * 48, 6000, "queue replace filler ring");
    retire_rings(6, 1);
    retire_rings(40, 8);
    wait_drained(3000);
  endtask

  // the set of the head set case, at the end of the run: four lines read as head lines
  // and released, then four more head lines, which take every way of the set
  task automatic race_head_refill();
    line_t base;
    logic hit;
    logic pending;
    longint mark;
    apb_write(ADDR_CTRL, 32'h0000_0400);
    base = REGION_D + 42'h7_0000 + line_t'(32'(4 * 13 + 1));
    for (int k = 0; k < 4; k++) begin
      hold_head(51 + k, base + (line_t'(32'(11 + k)) << 12), 2, "head refill");
    end
    retire_rings(51, 4);
    for (int k = 0; k < 4; k++) begin
      hold_head(55 + k, base + (line_t'(32'(15 + k)) << 12), 2, "head refill");
    end
    wait_cycles(40);
    expect_held_heads(55, "head refill: read into a set of released lines");
    for (int k = 0; k < 4; k++) begin
      wait_delivered(55 + k, 4, 1000, "head refill descriptors");
    end
    retire_rings(55, 4);
    wait_drained(3000);
  endtask

  // a window FETCH that meets a snooped head line of its set, which waits for its
  // refetch, installs a line that is no head line, so later head lines of the set evict
  // it
  task automatic race_pending_window();
    line_t head;
    line_t window_line;
    longint mark;
    logic hit;
    logic pending;

    // an empty cache, so that the lines below take the lowest free way of their set
    wait_drained(3000);
    clk_reset_pulse(40);
    apb_write(ADDR_CTRL, 32'h0000_0400);
    head = REGION_D + 42'h11_0000 + line_t'(32'(4 * 13));
    hold_head(56, head, 2, "pending window head line");
    wait_cycles(40);

    // The snoop is swept over the cycles in which the FETCH of the enable reaches the
    // bank, about 20 cycles after the access starts, because it must meet the FETCH there.
    for (int offset = 16; offset < 28; offset++) begin
      window_line = head + (line_t'(32'(offset)) << 12);
      apb_write(ADDR_CTRL, 32'h0000_0401);
      ring_configure(55, window_line - 1, 2);
      @(negedge apb_pclk);
      fork
        ring_enable(55);
        begin
          wait_cycles(offset);
          snoop_queue.push_back('{line: head, from_producer: 1'b0, burst: 1'b0});
        end
      join
      wait_data_returned(window_line, 500, "pending window FETCH");
      wait_cycles(30);
      ring_disable(55);
      wait_cycles(60);
      ring_draining[55] = 1'b0;

      // the head line snooped once more, so that its refetch is the last install
      mark = cycle;
      snoop_queue.push_back('{line: head, from_producer: 1'b0, burst: 1'b0});
      wait_request(head, 0, mark, 300, "pending window refetch of the head line");
      wait_cycles(40);
    end

    // three head lines read into the set, each of which must find a victim
    apb_write(ADDR_CTRL, 32'h0000_0400);
    for (int k = 0; k < 3; k++) begin
      hold_head(49 + k, head + (line_t'(32'(1 + k)) << 12), 2, "pending window set fill");
    end
    wait_cycles(40);
    mark = cycle;
    for (int k = 0; k < 3; k++) begin
      write_descriptors(49 + k, 4);
    end
    for (int k = 0; k < 3; k++) begin
      wait_response(ring_base[49 + k], mark, 200, "pending window doorbell", hit, pending);
      if (!hit || pending) begin
        fail($sformatf("pending window: write to head line %h, read into a set of one head line and window lines, answered hit %0d pending %0d",
                       ring_base[49 + k], hit, pending));
      end
    end
    for (int k = 0; k < 3; k++) begin
      wait_delivered(49 + k, 4, 1000, "pending window descriptors");
    end
    retire_rings(49, 8);
    wait_drained(3000);
  endtask

  function automatic longint last_request_at(line_t line, int reason);
    for (int i = request_log.size() - 1; i >= 0; i--) begin
      if (request_log[i].line == line && int'(request_log[i].reason) == reason) begin
        return request_log[i].edge_at;
      end
    end
    return -1;
  endfunction

  // held lines of sets 2, 8 and 12 of bank 3 snooped together, and one of set 4 later
  localparam int ORDER_SWEEP_LAST = 8;

  task automatic refetch_order();
    line_t base;
    line_t lines [4];
    int checks;
    longint mark;
    apb_write(ADDR_CTRL, 32'h0000_0400);
    base = REGION_D + 42'h3;
    lines = '{base + 42'd8, base + 42'd32, base + 42'd48, base + 42'd16};
    for (int k = 0; k < 4; k++) begin
      hold_head(20 + k, lines[k], 2, "refetch order");
    end
    wait_cycles(40);
    checks = refetch_order_checks;
    for (int offset = 1; offset <= ORDER_SWEEP_LAST; offset++) begin
      mark = cycle;
      @(negedge clk);
      for (int k = 0; k < 3; k++) begin
        snoop_queue.push_back('{line: lines[k], from_producer: 1'b0, burst: 1'b0});
      end
      wait_cycles(offset);
      snoop_queue.push_back('{line: lines[3], from_producer: 1'b0, burst: 1'b0});
      for (int k = 0; k < 4; k++) begin
        wait_request(lines[k], 0, mark, 300, "refetch order");
      end
      wait_cycles(40);
    end
    if (refetch_order_checks == checks) begin
      fail("refetch order: no refetch met a line that was pending before it");
    end
    retire_rings(20, 4);
    wait_drained(3000);
  endtask

  // A refetch that waits for a fill buffer takes the buffer at the edge after the commit
  // that frees it. A snoop of another line that passes the tag port before that commit
  // is loaded must not move the edge, so the refetch leaves as long after the data that
  // frees the buffer as it does without the snoop.
  task automatic refetch_behind_commit();
    line_t base;
    line_t holder [FILL_BUFFERS];
    line_t target;
    line_t other;
    longint mark;
    longint data_edge;
    logic hit;
    logic pending;
    int delay;
    int reference;
    int offset;
    apb_write(ADDR_CTRL, 32'h0000_0400);
    base = REGION_D + 42'h1_0003;
    for (int j = 0; j < FILL_BUFFERS; j++) begin
      holder[j] = base + line_t'(32'(4 * (16 + j)));
      hold_head(24 + j, holder[j], 2, "refetch behind commit");
    end
    retire_rings(24, FILL_BUFFERS);
    target = base + line_t'(32'(4 * (16 + FILL_BUFFERS)));
    other = base + line_t'(32'(4 * (17 + FILL_BUFFERS)));
    hold_head(24 + FILL_BUFFERS, target, 2, "refetch behind commit");
    wait_cycles(40);
    reference = -1;

    // the first round has no snoop
    for (int round = 0; round <= 6; round++) begin
      offset = round - 4;

      // every fill buffer of bank 3 busy
      mark = cycle;
      for (int j = 0; j < FILL_BUFFERS; j++) begin
        held_lines[holder[j]] = 1'b1;
        snoop_queue.push_back('{line: holder[j], from_producer: 1'b0, burst: 1'b0});
      end
      for (int j = 0; j < FILL_BUFFERS; j++) begin
        wait_request(holder[j], 0, mark, 300, "refetch behind commit, holders");
      end
      wait_cycles(20);

      // refetch of the target waits for a buffer
      mark = cycle;
      snoop_queue.push_back('{line: target, from_producer: 1'b0, burst: 1'b0});
      wait_response(target, mark, 100, "refetch behind commit", hit, pending);
      wait_cycles(20);
      if (!hit || requests_for(target, 0, mark) != 0) begin
        fail($sformatf("refetch behind commit: snoop of the held line answered hit %0d, and %0d refetches left with every fill buffer busy",
                       hit, requests_for(target, 0, mark)));
      end

      // one buffer freed, the other line snooped around its data
      @(negedge clk);
      if (round > 0 && offset < 0) begin
        snoop_queue.push_back('{line: other, from_producer: 1'b0, burst: 1'b0});
        wait_cycles(-offset);
      end
      release_line(holder[0]);
      if (round > 0 && offset >= 0) begin
        wait_cycles(offset);
        snoop_queue.push_back('{line: other, from_producer: 1'b0, burst: 1'b0});
      end
      wait_request(target, 0, mark, 300, "refetch behind commit, refetch");

      // same delay as without the snoop
      data_edge = line_last_data[holder[0]];
      delay = int'(last_request_at(target, 0) - data_edge);
      if (round == 0) begin
        reference = delay;
      end else if (delay != reference) begin
        fail($sformatf("refetch behind commit: with a snoop %0d cycles after the data that frees a buffer, the refetch left %0d cycles after the data, against %0d without it",
                       int'(snoop_edge_of[other] - data_edge), delay, reference));
      end

      for (int j = 1; j < FILL_BUFFERS; j++) begin
        release_line(holder[j]);
      end
      wait_drained(3000);
      wait_cycles(20);
    end
    retire_rings(24 + FILL_BUFFERS, 1);
    wait_drained(3000);
  endtask

  // A ring read in bank 3 keeps the line output register while the head lines of fill
  // buffers 1 and 0 return, so buffer 1 installs before its line has left. A snoop that
  // finds the line installed undoes the install (Manta-DRE interface, section Where
  // requests meet), so a second snoop while the refetch is held must not hit. The
  // returns are swept against the ring read, which follows the first line of ring 30.
  localparam int RING_READ_SWEEP_FIRST = 14;
  localparam int RING_READ_SWEEP_LAST = 20;

  task automatic snoop_behind_ring_read();
    line_t base;
    line_t first;
    line_t second;
    line_t early;
    line_t late;
    longint mark;
    logic hit;
    logic pending;
    apb_write(ADDR_CTRL, 32'h0000_0401);
    for (int offset = RING_READ_SWEEP_FIRST; offset <= RING_READ_SWEEP_LAST; offset++) begin
      base = REGION_D + 42'h2_0000 + (line_t'(32'(offset - RING_READ_SWEEP_FIRST)) << 12);
      second = base + 42'd3;
      first = second - 1;
      early = base + 42'd7;
      late = base + 42'd11;

      // ring 30 holds its second line, its first line is held by the link
      ring_configure(30, first, 2);
      write_descriptors(30, 4);
      held_lines[first] = 1'b1;
      mark = cycle;
      ring_enable(30);
      wait_request(first, 1, mark, 500, "snoop behind ring read, READ of the first line");
      wait_request(second, 2, mark, 500, "snoop behind ring read, FETCH of the second line");
      wait_data_returned(second, 300, "snoop behind ring read");
      wait_cycles(20);

      // fill buffers 0 and 1 of bank 3 wait on held READs
      ring_configure(31, early, 2);
      held_lines[early] = 1'b1;
      mark = cycle;
      ring_enable(31);
      wait_request(early, 1, mark, 500, "snoop behind ring read, READ into buffer 0");
      ring_configure(32, late, 2);
      held_lines[late] = 1'b1;
      mark = cycle;
      ring_enable(32);
      wait_request(late, 1, mark, 500, "snoop behind ring read, READ into buffer 1");
      wait_cycles(40);

      // head move of ring 30 onto its second line, then the two fills
      @(negedge clk);
      release_line(first);
      wait_cycles(offset);
      release_line(late);
      held_lines[late] = 1'b1;
      wait_cycles(3);
      release_line(early);
      wait_cycles(4);
      mark = cycle;
      snoop_queue.push_back('{line: late, from_producer: 1'b0, burst: 1'b0});
      wait_response(late, mark, 100, "snoop behind ring read", hit, pending);
      wait_cycles(40);

      // the refetch is held, so a second snoop finds it outstanding
      mark = cycle;
      snoop_queue.push_back('{line: late, from_producer: 1'b0, burst: 1'b0});
      wait_response(late, mark, 100, "snoop behind ring read, second snoop", hit, pending);
      if (hit || !pending) begin
        fail($sformatf("snoop behind ring read: second snoop of line %h answered hit %0d pending %0d with its refetch outstanding",
                       late, hit, pending));
      end
      release_line(late);
      wait_delivered(30, 4, 1000, "snoop behind ring read, descriptors of ring 30");
      retire_rings(30, 3);
      wait_drained(3000);
    end
  endtask

  task automatic run_races();
    power_on();
    latency_min = 8;
    latency_max = 8;
    race_head_set();
    race_unheld_heads();
    race_pending_victim();
    race_window_first();
    latency_min = LINK_LATENCY;
    latency_max = LINK_LATENCY;
    race_response_order();
    latency_min = 8;
    latency_max = 8;
    race_eviction();
    race_disable_queued();
    race_server_owed_read();
    race_owed_cleared();
    race_queue_replace();
    race_owed_read();
    race_head_request();
    race_last_buffer();
    race_head_refill();
    race_pending_window();
    wait_drained(3000);
    finish_pass();
  endtask

  // ring restart, ring reuse, fill-buffer sharing and resets
  localparam line_t REGION_E = REGION_A + 42'h20_0000;

  // The specification bounds neither wait below. A fair design gives the line a fill
  // buffer after at most the refetches that were pending before it, about three turns
  // of the bank's buffers of 48 cycles and some 15 cycles of pipeline each, so about
  // 200 cycles. The bound is three times that.
  localparam int BUFFER_WAIT_BOUND = 600;

  task automatic wait_writes_done(int limit, string what);
    int waited;
    waited = 0;
    while (write_waiting.size() != 0) begin
      wait_cycles(1);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: %0d host writes waiting for their snoop response after %0d cycles",
                       what, write_waiting.size(), limit));
      end
    end
  endtask

  task automatic wait_more_data(line_t line, int count, int limit, string what);
    int waited;
    waited = 0;
    while (count_of(line_data_count, line) < count) begin
      wait_cycles(1);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: read data for line %h never returned", what, line));
      end
    end
  endtask

  // the lowest fill buffers of the bank of first_line held by READs that the link keeps
  task automatic occupy_buffers(int first_ring, line_t first_line, int count, string what);
    line_t line;
    longint mark;
    for (int j = 0; j < count; j++) begin
      line = first_line + line_t'(32'(4 * j));
      held_lines[line] = 1'b1;
      ring_configure(first_ring + j, line, 2);
      mark = cycle;
      ring_enable(first_ring + j);
      wait_request(line, 1, mark, 500, what);
    end
  endtask

  task automatic free_buffers(int first_ring, line_t first_line, int count, string what);
    for (int j = 0; j < count; j++) begin
      release_line(first_line + line_t'(32'(4 * j)));
    end
    for (int j = 0; j < count; j++) begin
      wait_data_returned(first_line + line_t'(32'(4 * j)), 300, what);
    end
    retire_rings(first_ring, count);
  endtask

  // restart_stale: a refetch held at the link across disable, clear and enable of its
  // ring returns the line as it was before the clear, from the fill buffer that follows
  // the occupied ones of its bank
  task automatic restart_stale_round(int r, line_t base, int offset, int occupied);
    line_t occupier;
    longint mark;
    logic hit;
    logic pending;
    int fills;

    // four descriptors delivered, head on line 1
    ring_configure(r, base, 4);
    write_descriptors(r, 4);
    ring_enable(r);
    wait_delivered(r, 4, 1000, "restart stale, first line");
    wait_cycles(60);
    occupier = base + 42'h4000 + 42'd32;
    occupy_buffers(50, occupier, occupied, "restart stale, buffers held");

    // line 0 written with the same bytes, its refetch held
    held_lines[base] = 1'b1;
    mark = cycle;
    snoop_queue.push_back('{line: base, from_producer: 1'b0, burst: 1'b0});
    wait_response(base, mark, 100, "restart stale", hit, pending);
    if (!hit) begin
      fail($sformatf("restart stale: snoop of held line %h answered hit %0d pending %0d", base, hit, pending));
    end
    wait_request(base, 0, mark, 500, "restart stale, refetch of line 0");
    fills = count_of(line_data_count, base);

    // disable, every slot written with phase 0, enable
    ring_disable(r);
    host_write_waits = 1'b1;
    for (int i = 0; i < 4; i++) begin
      host_write(base + line_t'(i), '0);
    end
    wait_writes_done(500, "restart stale");
    host_write_waits = 1'b0;
    wait_cycles(60);
    ring_draining[r] = 1'b0;
    ring_session[r]++;
    produced[r] = 0;
    delivered[r] = 0;
    ring_enable(r);

    // the held refetch returns the old line, and nothing may leave for the ring
    wait_cycles(offset);
    release_line_as_requested(base);
    wait_more_data(base, fills + 1, 100, "restart stale");
    wait_cycles(300);

    // new descriptors in ring order
    write_descriptors(r, 4);
    write_descriptors(r, 4);
    wait_delivered(r, 8, 2000, "restart stale, descriptors written after the enable");
    ring_disable(r);
    ring_retire_and_clear(r);
    free_buffers(50, occupier, occupied, "restart stale, buffers freed");
  endtask

  // the held refetch in fill buffer 0 of bank 1 at three times, then in each further
  // buffer in the other banks by turns
  task automatic restart_stale();
    int first_offsets [3] = '{2, 30, 150};
    int offsets [3] = '{30, 2, 150};
    int banks [3] = '{0, 2, 3};
    apb_write(ADDR_CTRL, 32'h0000_0401);
    for (int round = 0; round < 3; round++) begin
      restart_stale_round(5, REGION_E + line_t'(32'(16 * round + 1)), first_offsets[round], 0);
    end
    for (int buffer = 1; buffer < FILL_BUFFERS; buffer++) begin
      restart_stale_round(5, REGION_E + line_t'(32'(16 * (buffer + 2) + banks[(buffer - 1) % 3])), offsets[(buffer - 1) % 3], buffer);
    end
    wait_drained(3000);
  endtask

  // ring_reuse: a ring on the memory of a disabled ring of another number
  task automatic ring_reuse();
    line_t base;
    apb_write(ADDR_CTRL, 32'h0000_0402);
    base = REGION_E + 42'h1000;

    // ring 7 runs a lap, its head line stays held
    ring_configure(7, base, 8);
    for (int k = 0; k < 8; k++) begin
      write_descriptors(7, 4);
    end
    ring_enable(7);
    wait_delivered(7, 32, 3000, "ring reuse, ring 7");
    wait_cycles(100);
    ring_disable(7);
    wait_cycles(100);
    ring_draining[7] = 1'b0;

    // ring 9 on the same lines, cleared, enabled, then written
    ring_configure(9, base, 8);
    for (int i = 0; i < 8; i++) begin
      host_write(base + line_t'(i), '0);
    end
    wait_ring_lines_idle(9);
    ring_enable(9);
    wait_cycles(100);
    for (int k = 0; k < 8; k++) begin
      write_descriptors(9, 4);
    end
    wait_delivered(9, 32, 3000, "ring reuse, ring 9 on the lines of ring 7");
    wait_drained(3000);
  endtask

  // refetch_fair: the fourth way of a set waits for its refetch while the three lower
  // ways and nine lines of other sets of the bank are written again after every fill
  task automatic refetch_fair();
    line_t base;
    line_t target;
    line_t busy [$];
    longint mark;
    logic hit;
    logic pending;
    apb_write(ADDR_CTRL, 32'h0000_0400);
    base = REGION_E + 42'h2_0000 + 42'd14;

    // three head lines in ways 0 to 2 of the set, the ring under test in way 3
    for (int k = 0; k < 3; k++) begin
      busy.push_back(base + (line_t'(32'(k)) << 12));
      hold_head(10 + k, busy[k], 2, "refetch fair, set fill");
    end
    for (int j = 0; j < 9; j++) begin
      busy.push_back(base + line_t'(32'(4 * (8 + j))));
      hold_head(13 + j, busy[3 + j], 2, "refetch fair, other sets");
    end
    target = base + (line_t'(32'd3) << 12);
    hold_head(22, target, 2, "refetch fair, fourth way");
    wait_cycles(40);

    // refetch load
    @(negedge clk);
    foreach (busy[i]) begin
      rewritten_lines[busy[i]] = 1'b1;
      snoop_queue.push_back('{line: busy[i], from_producer: 1'b0, burst: 1'b0});
    end
    wait_cycles(400);

    mark = cycle;
    write_descriptors(22, 4);
    wait_response(target, mark, 100, "refetch fair", hit, pending);
    if (!hit) begin
      fail($sformatf("refetch fair: write to head line %h answered hit %0d pending %0d", target, hit, pending));
    end
    wait_request(target, 0, mark, BUFFER_WAIT_BOUND, "refetch fair, refetch of the fourth way");
    $display("refetch fair: refetch of the fourth way %0d cycles after the write", int'(last_request_at(target, 0) - mark));
    wait_delivered(22, 4, BUFFER_WAIT_BOUND + 200, "refetch fair");

    rewritten_lines.delete();
    wait_drained(3000);
    retire_rings(10, 13);
  endtask

  // refetch_each_way: in every set, four rings of four lines with a window of three
  // fill the set's four ways in every bank, and each line is snooped in turn, so every
  // way of every set holds the only pending line of its bank once
  task automatic refetch_each_way();
    line_t base [4];
    line_t line;
    longint mark;
    logic hit;
    logic pending;
    int r;
    for (int set = 0; set < 32; set++) begin
      if (set == 16) begin
        next_phase();
      end
      apb_write(ADDR_CTRL, 32'h0000_0403);
      // line bits [6:2] give the set, since the region's bits [11:7] are 0
      for (int k = 0; k < 4; k++) begin
        r = 4 * (set % 16) + k;
        base[k] = REGION_E + 42'h5_0000 + line_t'(32'(4 * set)) + (line_t'(32'(k)) << 12);
        ring_configure(r, base[k], 4);
        ring_enable(r);
      end
      for (int k = 0; k < 4; k++) begin
        for (int bank = 0; bank < 4; bank++) begin
          wait_data_returned(base[k] + line_t'(32'(bank)), 1000, "refetch each way, set fill");
        end
      end
      wait_cycles(40);
      for (int k = 0; k < 4; k++) begin
        mark = cycle;
        @(negedge clk);
        for (int bank = 0; bank < 4; bank++) begin
          snoop_queue.push_back('{line: base[k] + line_t'(32'(bank)), from_producer: 1'b0, burst: 1'b0});
        end
        for (int bank = 0; bank < 4; bank++) begin
          line = base[k] + line_t'(32'(bank));
          wait_response(line, mark, 100, "refetch each way", hit, pending);
          if (!hit) begin
            fail($sformatf("refetch each way: snoop of held line %h answered hit %0d pending %0d", line, hit, pending));
          end
          wait_request(line, 0, mark, 300, "refetch each way, refetch of a lone pending line");
          wait_more_data(line, 2, 300, "refetch each way");
        end
      end
      for (int k = 0; k < 4; k++) begin
        ring_disable(4 * (set % 16) + k);
      end
      wait_cycles(100);
      for (int k = 0; k < 4; k++) begin
        ring_draining[4 * (set % 16) + k] = 1'b0;
      end
    end
  endtask

  // fetch_starve: refetches of head lines, five for every two fill buffers, keep every
  // fill buffer of bank 1 busy while a new ring reads a line that is not held and a ring
  // enabled again reads one that is
  localparam int STARVE_LINES = FILL_BUFFERS * 5 / 2;

  task automatic fetch_starve();
    line_t base;
    line_t fresh;
    line_t held;
    longint mark;
    apb_write(ADDR_CTRL, 32'h0000_0400);
    base = REGION_E + 42'h3_0000 + 42'd1;
    fresh = base + line_t'(32'(4 * 20));
    held = base + line_t'(32'(4 * 24));

    // ring 40 leaves its line 0 held
    ring_configure(40, held, 2);
    write_descriptors(40, 4);
    ring_enable(40);
    wait_delivered(40, 4, 1000, "fetch starve, ring 40");
    wait_cycles(60);
    ring_disable(40);
    wait_cycles(100);
    ring_draining[40] = 1'b0;

    for (int j = 0; j < STARVE_LINES; j++) begin
      hold_head(42 + j, base + line_t'(32'(4 * j)), 2, "fetch starve, head lines");
    end
    wait_cycles(40);

    // refetch load
    @(negedge clk);
    for (int j = 0; j < STARVE_LINES; j++) begin
      rewritten_lines[base + line_t'(32'(4 * j))] = 1'b1;
      snoop_queue.push_back('{line: base + line_t'(32'(4 * j)), from_producer: 1'b0, burst: 1'b0});
    end
    wait_cycles(400);

    // a new ring, then ring 40 again over its held line, which shows its four
    // descriptors new once more
    ring_configure(41, fresh, 2);
    write_descriptors(41, 4);
    mark = cycle;
    ring_enable(41);
    delivered[40] = 0;
    ring_enable(40);
    wait_request(fresh, 1, mark, BUFFER_WAIT_BOUND, "fetch starve, READ of the new ring's line 0");
    $display("fetch starve: READ of the new ring's line 0 %0d cycles after its enable began", int'(last_request_at(fresh, 1) - mark));
    wait_delivered(41, 4, BUFFER_WAIT_BOUND + 200, "fetch starve, new ring");
    wait_delivered(40, 4, BUFFER_WAIT_BOUND + 200, "fetch starve, ring over a held line");

    rewritten_lines.delete();
    wait_drained(3000);
  endtask

  // reset_tags: eight rst_n pulses alone while the link holds reads, then new reads,
  // which the read request check fails on a tag of a read still outstanding
  task automatic reset_tags();
    line_t base;
    longint mark;
    base = REGION_E + 42'h4_0000;
    ring_configure(0, base, 4);
    for (int i = 0; i < 4; i++) begin
      held_lines[base + line_t'(i)] = 1'b1;
    end
    mark = cycle;
    ring_enable(0);
    for (int i = 0; i < 3; i++) begin
      wait_request(base + line_t'(i), i == 0 ? 1 : 2, mark, 500, "reset tags, held reads");
    end
    wait_cycles(20);
    for (int k = 0; k < 8; k++) begin
      clk_reset_pulse(37);
    end

    ring_configure(1, base + 42'd64, 4);
    write_descriptors(1, 4);
    ring_enable(1);
    wait_cycles(1000);

    // the old reads return and are dropped
    release_stale_reads();
    wait_delivered(1, 4, 3000, "reset tags, ring after the resets");
    wait_drained(3000);
    if (reads.size() != 0 || data_offer_active) begin
      fail("reset tags: stale reads were never taken");
    end
  endtask

  // reset_apb_fall: a CTRL write with rst_n falling at a sweep of times after its setup
  // edge. A fall up to three apb_pclk periods before the completing edge must give
  // apb_pslverr = 1. Within the last three periods the APB side's synchronizer may not
  // yet show the reset, so those falls are not judged.
  localparam real FALL_STEP_NS = 0.5;
  localparam real FALL_SEEN_NS = 30.0;

  real apb_setup_edge = 0.0;
  real apb_done_edge = 0.0;

  always @(posedge apb_pclk) begin
    if (apb_psel && !apb_penable) begin
      apb_setup_edge = $realtime;
    end
  end

  // pready is stable at the falling edge, and the transfer completes at the next rising one
  always @(negedge apb_pclk) begin
    if (apb_psel && apb_penable && apb_pready) begin
      apb_done_edge = $realtime + 5.0;
    end
  end

  task automatic reset_apb_fall();
    real length;
    real offset;
    int judged;
    bit fell;
    logic [31:0] rdata;
    logic error;
    bit aborted;

    // an access without a reset gives the length of the sweep
    apb_write(ADDR_CTRL, 32'h0000_0401);
    length = apb_done_edge - apb_setup_edge;
    $display("reset apb fall: CTRL write completes %0.1f ns after its setup edge", length);

    judged = 0;
    for (offset = FALL_STEP_NS; offset < length; offset += FALL_STEP_NS) begin
      apb_write(ADDR_CTRL, CTRL_RESET);
      fell = 1'b0;
      fork
        apb_access(1'b1, ADDR_CTRL, 32'h0000_0401, 1'b0, rdata, error, aborted);
        begin
          @(posedge apb_pclk iff (apb_psel && !apb_penable));
          #(offset);
          if (apb_psel) begin
            rst_n = 1'b0;
            fell = 1'b1;
            wait_cycles(37);
            @(negedge clk);
            rst_n = 1'b1;
          end
        end
      join
      if (fell && offset < apb_done_edge - apb_setup_edge - FALL_SEEN_NS) begin
        judged++;
        if (!error) begin
          fail($sformatf("APB write of CTRL completed without pslverr %0.1f ns after its setup edge, rst_n fell %0.1f ns after that edge",
                         apb_done_edge - apb_setup_edge, offset));
        end
      end
      wait_cycles(60);
      repeat (4) @(negedge apb_pclk);
      apb_expect(ADDR_CTRL, 32'h0000_FF03, CTRL_RESET);
    end
    if (judged == 0) begin
      fail("reset apb fall: no fall of rst_n was judged");
    end
    $display("reset apb fall: %0d falls judged", judged);
  endtask

  // window_victims: in each bank, window FETCHes held by the link take four fill buffers
  // and fill the four ways of a set, buffers 0 to 3 first and the highest four in a
  // further set. A window line is not a head line, so four head lines of other rings
  // read into the set later each find a victim among them, are held, and a write to
  // each is a doorbell.
  localparam line_t REGION_F = REGION_A + 42'h30_0000;

  task automatic window_victims();
    line_t window_line [4];
    line_t head_line [4];
    line_t occupier;
    longint mark;
    logic hit;
    logic pending;
    int occupied;
    apb_write(ADDR_CTRL, 32'h0000_0401);
    for (int bank = 0; bank < 4; bank++) begin
      for (int round = 0; round < (FILL_BUFFERS > 4 ? 2 : 1); round++) begin
        // one set a round, and line 0 of each window ring in the bank before
        for (int k = 0; k < 4; k++) begin
          window_line[k] = REGION_F + line_t'(32'(4 * (4 + 8 * bank + round) + bank)) + (line_t'(32'(k)) << 12);
          head_line[k] = window_line[k] + (line_t'(32'd4) << 12);
        end

        // the lowest buffers held by READs of other sets
        occupied = round * (FILL_BUFFERS - 4);
        occupier = REGION_F + line_t'(32'(4 * (1 + 8 * bank) + bank)) + (line_t'(32'd8) << 12);
        occupy_buffers(8, occupier, occupied, "window victims, buffers held");

        for (int k = 0; k < 4; k++) begin
          held_lines[window_line[k]] = 1'b1;
          ring_configure(k, window_line[k] - 1, 2);
          mark = cycle;
          ring_enable(k);
          wait_request(window_line[k], 2, mark, 500, "window victims, window FETCH");
        end
        foreach (window_line[k]) begin
          release_line(window_line[k]);
        end
        foreach (window_line[k]) begin
          wait_data_returned(window_line[k], 300, "window victims, window line");
        end
        wait_cycles(40);

        for (int k = 0; k < 4; k++) begin
          hold_head(4 + k, head_line[k], 2, "window victims, head line");
        end
        wait_cycles(40);
        expect_held_heads(4, $sformatf("window victims: read into a set of window lines of bank %0d", bank));
        for (int k = 0; k < 4; k++) begin
          wait_delivered(4 + k, 4, 1000, "window victims, descriptors");
        end
        retire_rings(0, 8);
        if (occupied > 0) begin
          free_buffers(8, occupier, occupied, "window victims, buffers freed");
        end
      end
    end
    wait_drained(3000);
  endtask

  // buffer_turns: reads that the link keeps hold every fill buffer of each bank, half as
  // many lines of each bank wait for their refetch, and one ring more than that in turn
  // asks for a line of each bank that needs a buffer. The buffers are then freed one at a time, with
  // more than 63 cycles between them. No refetch is loaded behind a commit and no turn
  // is left from an earlier wait, so the first goes to the waiting request, and from
  // then on refetches and waiting requests take them in turn (Manta-DRE specification,
  // section Fetch requests).
  localparam line_t REGION_H = REGION_A + 42'h38_0000;
  localparam int TURN_SNOOP_CYCLES = 50;
  localparam int TURN_REFETCH_RINGS = FILL_BUFFERS / 2;
  localparam int TURN_FIRST_HOLDER = TURN_REFETCH_RINGS;
  localparam int TURN_FIRST_WAITING = TURN_FIRST_HOLDER + FILL_BUFFERS;
  localparam int TURN_RINGS = TURN_FIRST_WAITING + TURN_REFETCH_RINGS + 1;

  function automatic line_t turn_line(int r, int bank);
    return REGION_H + line_t'(32'(64 * r + bank));
  endfunction

  task automatic buffer_turns_step(int step, int waiting_ring, longint since);
    int refetches;
    int asked;
    string expected;
    for (int bank = 0; bank < 4; bank++) begin
      refetches = 0;
      for (int r = 0; r < TURN_REFETCH_RINGS; r++) begin
        refetches += requests_for(turn_line(r, bank), 0, since);
      end
      asked = requests_for(turn_line(waiting_ring, bank), -1, since);
      expected = (step % 2 == 0) ? "the waiting request" : "a refetch";
      if ((step % 2 == 0 && (asked != 1 || refetches != 0)) || (step % 2 == 1 && (asked != 0 || refetches != 1))) begin
        fail($sformatf("buffer turns: fill buffer %0d freed in bank %0d went to %0d refetches and %0d requests of ring %0d, which waits, expected %s",
                       step, bank, refetches, asked, waiting_ring, expected));
      end
    end
  endtask

  task automatic buffer_turns();
    longint mark;
    logic hit;
    logic pending;
    apb_write(ADDR_CTRL, 32'h0000_0403);

    // the refetch rings hold a line in each bank
    for (int r = 0; r < TURN_REFETCH_RINGS; r++) begin
      ring_configure(r, turn_line(r, 0), 4);
      ring_enable(r);
    end
    for (int r = 0; r < TURN_REFETCH_RINGS; r++) begin
      for (int bank = 0; bank < 4; bank++) begin
        wait_data_returned(turn_line(r, bank), 500, "buffer turns, held lines");
      end
    end

    // the holder rings take every buffer of every bank
    for (int r = TURN_FIRST_HOLDER; r < TURN_FIRST_WAITING; r++) begin
      for (int bank = 0; bank < 4; bank++) begin
        held_lines[turn_line(r, bank)] = 1'b1;
      end
      ring_configure(r, turn_line(r, 0), 4);
      mark = cycle;
      ring_enable(r);
      for (int bank = 0; bank < 4; bank++) begin
        wait_request(turn_line(r, bank), -1, mark, 500, "buffer turns, buffers held");
      end
    end
    wait_cycles(20);

    // refetches wait for a buffer
    mark = cycle;
    for (int r = 0; r < TURN_REFETCH_RINGS; r++) begin
      for (int bank = 0; bank < 4; bank++) begin
        held_lines[turn_line(r, bank)] = 1'b1;
        snoop_queue.push_back('{line: turn_line(r, bank), from_producer: 1'b0, burst: 1'b0});
      end
    end
    for (int r = 0; r < TURN_REFETCH_RINGS; r++) begin
      for (int bank = 0; bank < 4; bank++) begin
        wait_response(turn_line(r, bank), mark, 200, "buffer turns", hit, pending);
        if (!hit) begin
          fail($sformatf("buffer turns: snoop of held line %h answered hit %0d pending %0d", turn_line(r, bank), hit, pending));
        end
      end
    end

    // the waiting rings ask for lines that need a buffer, the lowest first
    for (int r = TURN_FIRST_WAITING; r < TURN_RINGS; r++) begin
      for (int bank = 0; bank < 4; bank++) begin
        held_lines[turn_line(r, bank)] = 1'b1;
      end
      ring_configure(r, turn_line(r, 0), 4);
    end
    mark = cycle;
    for (int r = TURN_FIRST_WAITING; r < TURN_RINGS; r++) begin
      ring_enable(r);
    end
    wait_cycles(100);
    if (requests_for(turn_line(0, 0), 0, mark) + requests_for(turn_line(TURN_FIRST_WAITING, 0), -1, mark) != 0) begin
      fail("buffer turns: a read request left with every fill buffer held");
    end

    // Buffers are freed one at a time, bank by bank. Snoops of lines that are not held
    // reach the bank on every other edge meanwhile, so that each operation in the slot
    // is followed by a snoop in the lookup stage.
    for (int step = 0; step < FILL_BUFFERS; step++) begin
      mark = cycle;
      for (int bank = 0; bank < 4; bank++) begin
        release_line(turn_line(TURN_FIRST_HOLDER + step, bank));
        for (int i = 0; i < TURN_SNOOP_CYCLES; i++) begin
          @(negedge clk);
          if (i % 2 == 0) begin
            snoop_queue.push_back('{line: turn_line(16 + i / 2, bank), from_producer: 1'b0, burst: 1'b0});
          end
        end
      end
      wait_cycles(80);
      buffer_turns_step(step, TURN_FIRST_WAITING + (step + 1) / 2, mark);
    end

    release_held_lines();
    wait_drained(3000);
    retire_rings(0, TURN_RINGS);
  endtask

  // unheld_reread: in each bank, the head line of a ring falls in a set that four other
  // head lines fill, so its READ takes a fill buffer without a way. The link keeps that
  // read while the producer writes the line, so the buffer is snooped, and once the old
  // data is in, the buffer reads the line again itself (Manta-DRE specification, section
  // Flow of a line). Rounds put that buffer at each position of the bank, and a refetch
  // of a held line of the bank is swept across its second read.
  localparam line_t REGION_G = REGION_A + 42'h34_0000;
  localparam int REREAD_SET = 9;
  localparam int REREAD_OFFSET_FIRST = -7;
  localparam int REREAD_OFFSET_LAST = -1;

  function automatic line_t reread_line(int set, int bank, int tag);
    return REGION_G + line_t'(32'(4 * set + bank)) + (line_t'(32'(tag)) << 12);
  endfunction

  // the rings' lines alternate between two banks, so each bank holds one head line
  task automatic unheld_reread_step(int first_ring, bit sweep, int offset);
    line_t head [4];
    line_t next [4];
    line_t holder [4];
    int fills [4];
    int snoop_at;
    int r;
    longint mark;
    longint start;
    logic hit;
    logic pending;
    for (int k = 0; k < 4; k++) begin
      r = first_ring + k;
      head[k] = ring_base[r] + line_t'(32'((produced[r] / 4) % 2));
      next[k] = ring_base[r] + line_t'(32'((produced[r] / 4 + 1) % 2));
      held_lines[next[k]] = 1'b1;
    end
    for (int b = 0; b < 4; b++) begin
      holder[b] = reread_line(REREAD_SET, b, 16 + 4 * b);
      fills[b] = count_of(line_data_count, holder[b]);
    end

    // the write finds the read outstanding
    mark = cycle;
    for (int k = 0; k < 4; k++) begin
      write_descriptors(first_ring + k, 4);
    end
    for (int k = 0; k < 4; k++) begin
      wait_response(head[k], mark, 200, "unheld reread", hit, pending);
      if (hit || !pending) begin
        fail($sformatf("unheld reread: write to head line %h with its read outstanding answered hit %0d pending %0d",
                       head[k], hit, pending));
      end
    end

    // the old data, bank b two cycles after bank b - 1, and the holder of the bank snooped
    // offset cycles from it
    start = cycle + 24;
    for (int k = 0; k < 4; k++) begin
      held_lines.delete(head[k]);
      foreach (reads[i]) begin
        if (reads[i].line == head[k] && !reads[i].stale) begin
          reads[i].frozen = 1'b1;
          reads[i].due = start + longint'(2 * int'(head[k][1:0]));
        end
      end
    end
    mark = cycle;
    if (sweep) begin
      while (cycle < start + 8 + longint'(offset)) begin
        @(negedge clk);
        for (int b = 0; b < 4; b++) begin
          snoop_at = 2 * b + offset - 2;
          if (cycle == start + longint'(snoop_at)) begin
            snoop_queue.push_back('{line: holder[b], from_producer: 1'b0, burst: 1'b0});
          end
        end
      end
    end

    for (int k = 0; k < 4; k++) begin
      wait_request(head[k], 0, start, 200, "unheld reread, second read of the snooped buffer");
    end
    for (int k = 0; k < 4; k++) begin
      wait_delivered(first_ring + k, produced[first_ring + k], 600, "unheld reread, descriptors");
    end
    if (sweep) begin
      for (int b = 0; b < 4; b++) begin
        wait_response(holder[b], mark, 200, "unheld reread, holder", hit, pending);
        if (!hit) begin
          fail($sformatf("unheld reread: snoop of held line %h answered hit %0d pending %0d", holder[b], hit, pending));
        end
        wait_request(holder[b], 0, mark, 300, "unheld reread, refetch beside the second read");
        wait_more_data(holder[b], fills[b] + 1, 300, "unheld reread, refetch");
      end
    end
    for (int k = 0; k < 4; k++) begin
      wait_request(next[k], 1, start, 300, "unheld reread, READ at the head move");
    end
    wait_cycles(20);
  endtask

  task automatic unheld_reread();
    line_t line;
    int r;
    longint mark;
    apb_write(ADDR_CTRL, 32'h0000_FF00);

    // four head lines fill the set in every bank, and the next set in bank 0
    for (int b = 0; b < 5; b++) begin
      for (int j = 0; j < 4; j++) begin
        hold_head(4 * b + j, reread_line(REREAD_SET + b / 4, b % 4, 16 + 4 * b + j), 2, "unheld reread, set fill");
      end
    end
    wait_cycles(40);

    for (int w = 0; w < FILL_BUFFERS; w++) begin
      // buffers 0 to w - 1 of every bank held
      if (w > 0) begin
        for (int b = 0; b < 4; b++) begin
          r = 20 + 4 * FILL_BUFFERS + 4 * (w - 1) + b;
          line = reread_line(20 + w, b, b);
          held_lines[line] = 1'b1;
          ring_configure(r, line, 2);
          mark = cycle;
          ring_enable(r);
          wait_request(line, 1, mark, 500, "unheld reread, buffers held");
        end
      end

      // ring 20 + 4w + k starts in bank k, on a tag apart from those of the set fill
      for (int k = 0; k < 4; k++) begin
        r = 20 + 4 * w + k;
        line = reread_line(REREAD_SET, k, 4 * w + k + (w < 4 ? 0 : 20));
        held_lines[line] = 1'b1;
        ring_configure(r, line, 2);
      end
      mark = cycle;
      for (int k = 0; k < 4; k++) begin
        ring_enable(20 + 4 * w + k);
      end
      for (int k = 0; k < 4; k++) begin
        wait_request(ring_base[20 + 4 * w + k], 1, mark, 500, "unheld reread, READ of line 0");
      end

      // with every buffer busy, the holder's refetch has none
      if (w < FILL_BUFFERS - 1) begin
        for (int offset = REREAD_OFFSET_FIRST; offset <= REREAD_OFFSET_LAST; offset++) begin
          unheld_reread_step(20 + 4 * w, 1'b1, offset);
        end
      end else begin
        unheld_reread_step(20 + 4 * w, 1'b0, 0);
      end

      for (int k = 0; k < 4; k++) begin
        ring_disable(20 + 4 * w + k);
      end
      for (int k = 0; k < 4; k++) begin
        release_line(ring_base[20 + 4 * w + k] + line_t'(32'((produced[20 + 4 * w + k] / 4) % 2)));
      end
      wait_cycles(200);
      for (int k = 0; k < 4; k++) begin
        ring_draining[20 + 4 * w + k] = 1'b0;
      end
    end

    release_held_lines();
    wait_drained(3000);
  endtask

  // unwritten_ways: the tag macros start from their power-up contents. In each bank a
  // head line of a full set is snooped, and a set that was never written at the next
  // edge, so the refetch of the head line, which reads its own way alone, sees the
  // unwritten words of that set on the other three ways. A word that was never written
  // is never used (Manta-DRE specification, section Tag port), so the other three head
  // lines keep their head flags, a fifth head line finds no victim, and a write to each
  // of the four is a doorbell.
  localparam line_t REGION_I = REGION_A + 42'h3C_0000;
  localparam int UNWRITTEN_FULL_SET = 24;
  localparam int UNWRITTEN_EMPTY_SET = 28;

  function automatic line_t unwritten_line(int set, int bank, int tag);
    return REGION_I + line_t'(32'(4 * set + bank)) + (line_t'(32'(tag)) << 12);
  endfunction

  task automatic unwritten_ways();
    longint mark;
    logic hit;
    logic pending;
    int fills [4];
    apb_write(ADDR_CTRL, 32'h0000_0400);

    // rings 40 to 55 fill the set in every bank
    for (int bank = 0; bank < 4; bank++) begin
      for (int j = 0; j < 4; j++) begin
        ring_configure(40 + 4 * bank + j, unwritten_line(UNWRITTEN_FULL_SET, bank, 8 * bank + j), 2);
      end
    end
    mark = cycle;
    for (int r = 40; r < 56; r++) begin
      ring_enable(r);
    end
    for (int r = 40; r < 56; r++) begin
      wait_request(ring_base[r], 1, mark, 1000, "unwritten ways, set fill");
      wait_data_returned(ring_base[r], 500, "unwritten ways, set fill");
    end
    wait_cycles(40);

    // a head line snooped, then the empty set of its bank at the next edge
    mark = cycle;
    @(negedge clk);
    for (int bank = 0; bank < 4; bank++) begin
      fills[bank] = count_of(line_data_count, ring_base[40 + 4 * bank]);
      snoop_queue.push_back('{line: ring_base[40 + 4 * bank], from_producer: 1'b0, burst: 1'b0});
      snoop_queue.push_back('{line: unwritten_line(UNWRITTEN_EMPTY_SET, bank, 8 * bank + 5), from_producer: 1'b0, burst: 1'b0});
    end
    for (int bank = 0; bank < 4; bank++) begin
      wait_response(ring_base[40 + 4 * bank], mark, 100, "unwritten ways", hit, pending);
      if (!hit) begin
        fail($sformatf("unwritten ways: snoop of held head line %h answered hit %0d pending %0d", ring_base[40 + 4 * bank], hit, pending));
      end
      wait_request(ring_base[40 + 4 * bank], 0, mark, 300, "unwritten ways, refetch");
      wait_more_data(ring_base[40 + 4 * bank], fills[bank] + 1, 300, "unwritten ways, refetch");
    end
    wait_cycles(40);

    // a fifth head line in each bank, then a write to each of the four
    mark = cycle;
    for (int bank = 0; bank < 4; bank++) begin
      ring_configure(56 + bank, unwritten_line(UNWRITTEN_FULL_SET, bank, 8 * bank + 4), 2);
      ring_enable(56 + bank);
    end
    for (int bank = 0; bank < 4; bank++) begin
      wait_data_returned(ring_base[56 + bank], 500, "unwritten ways, fifth head line");
    end
    wait_cycles(40);
    mark = cycle;
    for (int r = 40; r < 56; r++) begin
      write_descriptors(r, 4);
    end
    for (int r = 40; r < 56; r++) begin
      wait_response(ring_base[r], mark, 300, "unwritten ways, doorbell", hit, pending);
      if (!hit || pending) begin
        fail($sformatf("unwritten ways: write to head line %h of a full set answered hit %0d pending %0d after a refetch beside a set that was never written",
                       ring_base[r], hit, pending));
      end
    end
    for (int r = 40; r < 56; r++) begin
      wait_delivered(r, 4, 1000, "unwritten ways, descriptors");
    end
    retire_rings(40, 20);
    wait_drained(3000);
  endtask

  task automatic run_alone(string phase_name);
    power_on();
    case (phase_name)
      "restart_stale": restart_stale();
      "ring_reuse": ring_reuse();
      "refetch_fair": refetch_fair();
      "refetch_each_way": refetch_each_way();
      "window_victims": window_victims();
      "unwritten_ways": unwritten_ways();
      "buffer_turns": buffer_turns();
      "unheld_reread": unheld_reread();
      "fetch_starve": fetch_starve();
      "reset_tags": reset_tags();
      "reset_apb_fall": reset_apb_fall();
      default: fail($sformatf("unknown phase %s", phase_name));
    endcase
    finish_pass();
  endtask

  initial begin
    int seed;
    void'($value$plusargs("test=%s", test_name));
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    for (int r = 0; r < MAX_RINGS; r++) begin
      ring_active[r] = 1'b0;
      ring_draining[r] = 1'b0;
      ring_window[r] = 0;
      ring_window_steady[r] = 1'b0;
      ring_session[r] = 0;
      produced[r] = 0;
      delivered[r] = 0;
      producer_period[r] = 0;
      probe_armed[r] = 1'b0;
    end
    case (test_name)
      "workload": run_workload();
      "single_ring": run_single_ring();
      "many_rings": run_many_rings();
      "rings_ahead": run_rings_ahead();
      "rings_ahead3": run_rings_ahead_random(3, 9, "rings_ahead3");
      "rings_ahead4": run_rings_ahead_random(4, 12, "rings_ahead4");
      "rate_small": run_rate(16, 8, 8, 32'h0000_0402, 1);
      "rate_large": run_rate(16, 32, 64, 32'h0000_0402, 2);
      "rate_many": run_rate(24, 16, 32, 32'h0000_0401, 1);
      "snoop_burst": run_snoop_burst();
      "line_burst": run_line_burst();
      "out_of_order": run_out_of_order();
      "backpressure": run_backpressure();
      "reset_clk": run_reset_clk();
      "reset_apb": run_reset_apb();
      "registers": run_registers();
      "ecc": run_ecc();
      "races": run_races();
      "restart_stale": run_alone("restart_stale");
      "ring_reuse": run_alone("ring_reuse");
      "refetch_fair": run_alone("refetch_fair");
      "refetch_each_way": run_alone("refetch_each_way");
      "window_victims": run_alone("window_victims");
      "unwritten_ways": run_alone("unwritten_ways");
      "buffer_turns": run_alone("buffer_turns");
      "unheld_reread": run_alone("unheld_reread");
      "fetch_starve": run_alone("fetch_starve");
      "reset_tags": run_alone("reset_tags");
      "reset_apb_fall": run_alone("reset_apb_fall");
      default: fail($sformatf("unknown test %s", test_name));
    endcase
  end

endmodule
