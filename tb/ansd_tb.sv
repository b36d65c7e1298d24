`timescale 1ns/1ps

// Top-level bench of ansd_top
module ansd_tb;

  localparam int LANES = 6;
  localparam int FILE_LINES = 16385;
  localparam int MAX_BEATS = 65536;
  localparam int MAX_PACKETS = 16384;
  localparam int MAX_CASES = 16;
  localparam int MAX_ERRORS = 8;
  localparam longint STALL_LIMIT = 5000;
  localparam real RUN_LIMIT_CYCLES = 1500000.0;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_LANES = 12'h004;
  localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h008;
  localparam logic [11:0] ADDR_STATUS = 12'h00C;
  localparam logic [11:0] ADDR_ERROR_CODE = 12'h010;
  localparam logic [11:0] ADDR_COMMAND = 12'h014;
  localparam logic [11:0] ADDR_BLOCK_COUNT = 12'h018;
  localparam logic [11:0] ADDR_SUBSTREAM_COUNT = 12'h01C;
  localparam logic [11:0] ADDR_BYTE_COUNT = 12'h020;
  localparam logic [31:0] ID_VALUE = 32'h414E5344;

  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_BURSTS = 2;

  localparam int BUILT_SINGLE = 0;
  localparam int BUILT_OVERRUN = 1;
  localparam int BUILT_FILL = 2;
  localparam int BUILT_PAST_END = 3;

  localparam int KIND_MAIN = 0;
  localparam int KIND_AXIL = 1;
  localparam int KIND_BOTH = 2;

  // Ports
  logic clk;
  logic aresetn;
  logic [127:0] s_axis_tdata;
  logic s_axis_tvalid;
  logic s_axis_tlast;
  wire s_axis_tready;
  wire [127:0] m_axis_tdata;
  wire [15:0] m_axis_tkeep;
  wire [7:0] m_axis_tdest;
  wire m_axis_tlast;
  wire m_axis_tvalid;
  logic m_axis_tready;
  logic s_axil_aclken;
  logic s_axil_aresetn;
  logic [11:0] s_axil_awaddr;
  logic s_axil_awvalid;
  wire s_axil_awready;
  logic [31:0] s_axil_wdata;
  logic [3:0] s_axil_wstrb;
  logic s_axil_wvalid;
  wire s_axil_wready;
  wire [1:0] s_axil_bresp;
  wire s_axil_bvalid;
  logic s_axil_bready;
  logic [11:0] s_axil_araddr;
  logic s_axil_arvalid;
  wire s_axil_arready;
  wire [31:0] s_axil_rdata;
  wire [1:0] s_axil_rresp;
  wire s_axil_rvalid;
  logic s_axil_rready;
  wire irq;
  logic scan_en;
  logic [15:0] scan_in;
  wire [15:0] scan_out;

  ansd_top dut (
    .clk(clk),
    .aresetn(aresetn),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tkeep(m_axis_tkeep),
    .m_axis_tdest(m_axis_tdest),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .s_axil_aclken(s_axil_aclken),
    .s_axil_aresetn(s_axil_aresetn),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(s_axil_wstrb),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(s_axil_wready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(s_axil_bready),
    .s_axil_araddr(s_axil_araddr),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(s_axil_rready),
    .irq(irq),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run settings
  string test_name;
  int unsigned seed;
  real period_ns;
  real phase_a;
  real phase_b;
  longint cycle;
  int error_count;
  bit checks_on;
  bit reset_checks_on;

  // Random generators, one per process group
  int unsigned drive_state;
  int unsigned test_state;

  function automatic int unsigned random_drive(int unsigned range);
    drive_state ^= drive_state << 13;
    drive_state ^= drive_state >> 17;
    drive_state ^= drive_state << 5;
    return drive_state % range;
  endfunction

  function automatic int unsigned random_test(int unsigned range);
    test_state ^= test_state << 13;
    test_state ^= test_state >> 17;
    test_state ^= test_state << 5;
    return test_state % range;
  endfunction

  // Verdict
  task automatic finish_run();
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d errors", test_name, error_count);
    $finish;
  endtask

  task automatic fail(string message);
    error_count++;
    $display("BENCH FAIL %s: %s (cycle %0d)", test_name, message, cycle);
    if (error_count >= MAX_ERRORS)
      finish_run();
  endtask

  // Input stream state
  logic [128:0] in_beat [MAX_BEATS];
  int in_total;
  int in_pos;
  int in_end;
  bit in_run;
  bit in_fire;
  int gap_left;
  int in_gap_pct;
  int in_gap_max;
  bit first_in_seen;
  longint first_in_cycle;
  int in_last_count;
  longint in_last_cycle [MAX_BEATS];

  // Output stream state
  logic [152:0] exp_beat [MAX_BEATS];
  int exp_total;
  int exp_received;
  int packet_first [MAX_PACKETS];
  int packet_length [MAX_PACKETS];
  int packet_taken [MAX_PACKETS];
  int packet_next [MAX_PACKETS];
  int packet_case [MAX_PACKETS];
  int packet_total;
  int dest_head [256];
  bit out_fire;
  longint last_out_cycle;
  longint out_bytes;
  int out_log_count;
  longint out_log_cycle [MAX_BEATS];
  int out_log_bytes [MAX_BEATS];
  bit out_log_last [MAX_BEATS];
  longint last_progress;

  // Output ready pattern
  int ready_mode;
  int ready_pct;
  int ready_burst;
  int ready_left;
  bit ready_state;

  // Reset schedule, applied by the drive process
  int main_reset_left;
  int axil_reset_left;
  bit restart_pending;

  // Cases of the current batch
  string case_name [MAX_CASES];
  logic [31:0] case_regs [MAX_CASES][5];
  int case_count;
  bit batch_received_unknown;

  logic [132:0] file_in [FILE_LINES];
  logic [159:0] file_out [FILE_LINES];
  logic [31:0] file_regs [5];

  // Expected registers
  logic [31:0] base_blocks;
  logic [31:0] base_substreams;
  logic [31:0] base_bytes;
  bit base_format_error;
  logic [3:0] base_error_code;
  bit base_code_known;
  bit base_received;
  bit base_received_known;
  logic [1:0] irq_enable;

  // AXI4-Lite monitor outputs for the edge that follows
  bit axil_edge_m;
  bit axil_reset_m;
  bit aw_fire_m;
  bit w_fire_m;
  bit b_fire_m;
  bit ar_fire_m;
  bit r_fire_m;
  logic [1:0] bresp_m;
  logic [1:0] rresp_m;
  logic [31:0] rdata_m;
  longint w_fire_cycle;
  longint ar_fire_cycle;

  // AXI4-Lite monitor state
  bit mon_aw_done;
  bit mon_w_done;
  bit mon_ar_pending;
  bit mon_b_hold;
  bit mon_r_hold;
  logic [1:0] held_bresp;
  logic [1:0] held_rresp;
  logic [31:0] held_rdata;
  logic [41:0] prev_axil_outputs;
  bit prev_axil_edge;
  bit prev_axil_reset;
  bit prev_aclken;

  // Stream monitor state
  bit prev_aresetn;
  bit prev_m_valid;
  bit prev_m_ready;
  logic [152:0] prev_m_beat;

  // AXI4-Lite master results
  bit write_ok;
  bit read_ok;
  logic [31:0] read_data;
  int axil_delay_max;
  int w_delay_override;

  // Clock and run
  initial begin
    clk = 1'b0;
    cycle = 0;
    error_count = 0;
    checks_on = 1'b0;
    reset_checks_on = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.176;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    phase_a = period_ns * 0.05;
    phase_b = period_ns * 0.10;
    drive_state = (seed * 32'h9E3779B9) | 32'h1;
    test_state = (seed * 32'h85EBCA6B) ^ 32'h5BD1E995;
    if (test_state == 0)
      test_state = 1;
    init_signals();
    fork
      forever #(period_ns / 2.0) clk = ~clk;
      drive_loop();
      watchdog();
      run_test();
    join_none
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  task automatic watchdog();
    #(period_ns * RUN_LIMIT_CYCLES);
    fail("watchdog: run limit reached");
    finish_run();
  endtask

  task automatic init_signals();
    aresetn = 1'b0;
    s_axil_aresetn = 1'b0;
    s_axil_aclken = 1'b0;
    s_axis_tdata = '0;
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
    m_axis_tready = 1'b0;
    s_axil_awaddr = '0;
    s_axil_awvalid = 1'b0;
    s_axil_wdata = '0;
    s_axil_wstrb = '0;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b0;
    s_axil_araddr = '0;
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    main_reset_left = 0;
    axil_reset_left = 0;
    restart_pending = 1'b0;
    in_total = 0;
    in_pos = 0;
    in_end = 0;
    in_run = 1'b0;
    in_fire = 1'b0;
    gap_left = 0;
    in_gap_pct = 0;
    in_gap_max = 1;
    first_in_seen = 1'b0;
    first_in_cycle = 0;
    in_last_count = 0;
    exp_total = 0;
    exp_received = 0;
    packet_total = 0;
    for (int d = 0; d < 256; d++)
      dest_head[d] = -1;
    out_fire = 1'b0;
    last_out_cycle = 0;
    out_bytes = 0;
    out_log_count = 0;
    last_progress = 0;
    ready_mode = READY_ALWAYS;
    ready_pct = 100;
    ready_burst = 1;
    ready_left = 0;
    ready_state = 1'b1;
    case_count = 0;
    batch_received_unknown = 1'b0;
    axil_edge_m = 1'b0;
    axil_reset_m = 1'b0;
    aw_fire_m = 1'b0;
    w_fire_m = 1'b0;
    b_fire_m = 1'b0;
    ar_fire_m = 1'b0;
    r_fire_m = 1'b0;
    bresp_m = '0;
    rresp_m = '0;
    rdata_m = '0;
    w_fire_cycle = 0;
    ar_fire_cycle = 0;
    mon_aw_done = 1'b0;
    mon_w_done = 1'b0;
    mon_ar_pending = 1'b0;
    mon_b_hold = 1'b0;
    mon_r_hold = 1'b0;
    held_bresp = '0;
    held_rresp = '0;
    held_rdata = '0;
    prev_axil_outputs = '0;
    prev_axil_edge = 1'b0;
    prev_axil_reset = 1'b0;
    prev_aclken = 1'b0;
    prev_aresetn = 1'b0;
    prev_m_valid = 1'b0;
    prev_m_ready = 1'b0;
    prev_m_beat = '0;
    write_ok = 1'b0;
    read_ok = 1'b0;
    read_data = '0;
    axil_delay_max = 0;
    w_delay_override = 0;
    clear_status_model();
    irq_enable = 2'b00;
  endtask

  // Drive process after each clk edge
  task automatic drive_loop();
    forever begin
      @(posedge clk);
      #(phase_b);
      drive_cycle();
    end
  endtask

  task automatic drive_cycle();
    // main reset
    if (main_reset_left > 0) begin
      aresetn = 1'b0;
      main_reset_left--;
    end else if (!aresetn) begin
      aresetn = 1'b1;
      if (restart_pending) begin
        restart_pending = 1'b0;
        in_pos = 0;
        in_end = in_total;
        in_run = 1'b1;
        gap_left = 0;
      end
    end

    // AXI4-Lite reset, changed only at AXI4-Lite edges
    if (s_axil_aclken) begin
      if (axil_reset_left > 0) begin
        s_axil_aresetn = 1'b0;
        axil_reset_left--;
      end else begin
        s_axil_aresetn = 1'b1;
      end
    end
    s_axil_aclken = ~s_axil_aclken;

    // input stream
    if (in_fire) begin
      in_pos++;
      gap_left = (in_gap_pct > 0 && random_drive(100) < in_gap_pct) ? 1 + random_drive(in_gap_max) : 0;
    end
    if (!aresetn || !in_run || in_pos >= in_end) begin
      drive_idle_input();
    end else if (!(s_axis_tvalid && !in_fire)) begin
      if (gap_left > 0) begin
        gap_left--;
        drive_idle_input();
      end else begin
        s_axis_tvalid = 1'b1;
        {s_axis_tlast, s_axis_tdata} = in_beat[in_pos];
      end
    end

    // output ready
    case (ready_mode)
      READY_RANDOM:
        m_axis_tready = random_drive(100) < ready_pct;
      READY_BURSTS: begin
        if (ready_left == 0) begin
          ready_state = random_drive(100) < ready_pct;
          ready_left = 1 + random_drive(ready_burst);
        end
        ready_left--;
        m_axis_tready = ready_state;
      end
      default:
        m_axis_tready = 1'b1;
    endcase
  endtask

  task automatic drive_idle_input();
    s_axis_tvalid = 1'b0;
    s_axis_tlast = random_drive(2) == 1;
    s_axis_tdata = {random_drive(32'hFFFFFFFF), random_drive(32'hFFFFFFFF),
                    random_drive(32'hFFFFFFFF), random_drive(32'hFFFFFFFF)};
  endtask

  // Monitors
  // We sample at the falling edge, where every port has settled and the coming edge's transfers are known.
  always @(negedge clk) begin
    monitor_stream();
    monitor_axil();
  end

  task automatic monitor_stream();
    logic [152:0] beat;
    beat = {m_axis_tlast, m_axis_tdest, m_axis_tkeep, m_axis_tdata};
    in_fire = aresetn && s_axis_tvalid && s_axis_tready;
    out_fire = aresetn && m_axis_tvalid && m_axis_tready;

    if (in_fire) begin
      last_progress = cycle;
      if (!first_in_seen) begin
        first_in_seen = 1'b1;
        first_in_cycle = cycle + 1;
      end
      if (s_axis_tlast && in_last_count < MAX_BEATS)
        in_last_cycle[in_last_count++] = cycle + 1;
    end
    if (out_fire && checks_on) begin
      last_progress = cycle;
      last_out_cycle = cycle + 1;
      check_output_beat(beat);
    end

    if (reset_checks_on && !prev_aresetn) begin
      if (s_axis_tready)
        fail("s_axis_tready is high after an edge with aresetn low");
      if (m_axis_tvalid)
        fail("m_axis_tvalid is high after an edge with aresetn low");
    end
    if (checks_on && prev_aresetn && prev_m_valid && !prev_m_ready) begin
      if (!m_axis_tvalid)
        fail("m_axis_tvalid fell before its beat was taken");
      else if (beat != prev_m_beat)
        fail($sformatf("m_axis beat changed while waiting for m_axis_tready: %h to %h", prev_m_beat, beat));
    end
    prev_aresetn = aresetn;
    prev_m_valid = m_axis_tvalid;
    prev_m_ready = m_axis_tready;
    prev_m_beat = beat;
  endtask

  task automatic monitor_axil();
    logic [41:0] outputs;
    outputs = {s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_bresp, s_axil_arready,
               s_axil_rvalid, s_axil_rresp, s_axil_rdata, irq};
    axil_edge_m = s_axil_aclken;
    axil_reset_m = axil_edge_m && !s_axil_aresetn;
    aw_fire_m = axil_edge_m && s_axil_aresetn && s_axil_awvalid && s_axil_awready;
    w_fire_m = axil_edge_m && s_axil_aresetn && s_axil_wvalid && s_axil_wready;
    b_fire_m = axil_edge_m && s_axil_aresetn && s_axil_bvalid && s_axil_bready;
    ar_fire_m = axil_edge_m && s_axil_aresetn && s_axil_arvalid && s_axil_arready;
    r_fire_m = axil_edge_m && s_axil_aresetn && s_axil_rvalid && s_axil_rready;
    bresp_m = s_axil_bresp;
    rresp_m = s_axil_rresp;
    rdata_m = s_axil_rdata;
    if (w_fire_m)
      w_fire_cycle = cycle + 1;
    if (ar_fire_m)
      ar_fire_cycle = cycle + 1;

    if (checks_on) begin
      if (s_axil_aclken == prev_aclken)
        fail("s_axil_aclken did not alternate");
      if (!prev_axil_edge && outputs != prev_axil_outputs)
        fail($sformatf("AXI4-Lite outputs changed at a clk edge that is no AXI4-Lite edge: %h to %h",
                       prev_axil_outputs, outputs));
    end
    if (reset_checks_on && prev_axil_reset &&
        (s_axil_awready || s_axil_wready || s_axil_arready || s_axil_bvalid || s_axil_rvalid))
      fail("an AXI4-Lite ready or valid is high after an AXI4-Lite edge in reset");

    if (checks_on && axil_edge_m) begin
      if (mon_b_hold && (!s_axil_bvalid || s_axil_bresp != held_bresp))
        fail("bvalid fell or bresp changed before the response was taken");
      if (mon_r_hold && (!s_axil_rvalid || s_axil_rresp != held_rresp || s_axil_rdata != held_rdata))
        fail("rvalid fell or rdata changed before the response was taken");
      if (s_axil_bvalid && !(mon_aw_done && mon_w_done))
        fail("bvalid before both AW and W were taken");
      if (s_axil_rvalid && !mon_ar_pending)
        fail("rvalid without a read address");
      if (s_axil_awready && mon_aw_done)
        fail("awready high between the AW transfer and the response");
      if (s_axil_wready && mon_w_done)
        fail("wready high between the W transfer and the response");
      if (s_axil_arready && mon_ar_pending)
        fail("arready high between the AR transfer and the read response");
      if (s_axil_bvalid && s_axil_bresp != 2'b00)
        fail($sformatf("bresp %0d is not OKAY", s_axil_bresp));
      if (s_axil_rvalid && s_axil_rresp != 2'b00)
        fail($sformatf("rresp %0d is not OKAY", s_axil_rresp));
    end

    if (axil_edge_m) begin
      if (!s_axil_aresetn) begin
        mon_aw_done = 1'b0;
        mon_w_done = 1'b0;
        mon_ar_pending = 1'b0;
        mon_b_hold = 1'b0;
        mon_r_hold = 1'b0;
      end else begin
        if (b_fire_m) begin
          mon_aw_done = 1'b0;
          mon_w_done = 1'b0;
        end
        if (aw_fire_m)
          mon_aw_done = 1'b1;
        if (w_fire_m)
          mon_w_done = 1'b1;
        if (r_fire_m)
          mon_ar_pending = 1'b0;
        if (ar_fire_m)
          mon_ar_pending = 1'b1;
        mon_b_hold = s_axil_bvalid && !s_axil_bready;
        mon_r_hold = s_axil_rvalid && !s_axil_rready;
        held_bresp = s_axil_bresp;
        held_rresp = s_axil_rresp;
        held_rdata = s_axil_rdata;
      end
    end
    prev_axil_outputs = outputs;
    prev_axil_edge = axil_edge_m;
    prev_axil_reset = axil_reset_m;
    prev_aclken = s_axil_aclken;
  endtask

  // Scoreboard
  task automatic check_output_beat(logic [152:0] beat);
    logic [7:0] dest;
    logic [152:0] expected;
    int p;
    int index;
    bit mismatch;
    dest = beat[151:144];
    out_bytes += $countones(beat[143:128]);
    if (out_log_count < MAX_BEATS) begin
      out_log_cycle[out_log_count] = cycle + 1;
      out_log_bytes[out_log_count] = $countones(beat[143:128]);
      out_log_last[out_log_count] = beat[152];
      out_log_count++;
    end
    p = dest_head[dest];
    if (p < 0) begin
      fail($sformatf("unexpected output beat on tdest %0d: keep %h last %b data %h",
                     dest, beat[143:128], beat[152], beat[127:0]));
      return;
    end
    index = packet_first[p] + packet_taken[p];
    expected = exp_beat[index];
    mismatch = beat[143:128] != expected[143:128] || beat[152] != expected[152];
    for (int b = 0; b < 16; b++)
      if (expected[128 + b] && beat[8 * b +: 8] != expected[8 * b +: 8])
        mismatch = 1'b1;
    if (mismatch)
      fail($sformatf("case %s, output beat %0d of the case (packet on tdest %0d, beat %0d of %0d): expected keep %h last %b data %h, got keep %h last %b data %h",
                     case_name[packet_case[p]], index, dest, packet_taken[p], packet_length[p],
                     expected[143:128], expected[152], expected[127:0],
                     beat[143:128], beat[152], beat[127:0]));
    packet_taken[p]++;
    exp_received++;
    if (packet_taken[p] == packet_length[p])
      dest_head[dest] = packet_next[p];
  endtask

  // Batches of cases
  task automatic batch_begin();
    in_total = 0;
    in_pos = 0;
    in_end = 0;
    exp_total = 0;
    exp_received = 0;
    packet_total = 0;
    case_count = 0;
    batch_received_unknown = 1'b0;
    for (int d = 0; d < 256; d++)
      dest_head[d] = -1;
  endtask

  task automatic add_packet_list(int p, logic [7:0] dest);
    int tail;
    packet_next[p] = -1;
    if (dest_head[dest] < 0) begin
      dest_head[dest] = p;
    end else begin
      tail = dest_head[dest];
      while (packet_next[tail] >= 0)
        tail = packet_next[tail];
      packet_next[tail] = p;
    end
  endtask

  task automatic load_case(string name);
    int beats;
    int p;
    bit open;
    logic [152:0] beat;
    if (case_count == MAX_CASES) begin
      fail("too many cases in one batch");
      return;
    end

    // input beats
    file_in[0] = '1;
    $readmemh({"tests/cases/", name, ".in.hex"}, file_in);
    if (file_in[0] == 0 || file_in[0] >= 133'(FILE_LINES) || in_total + int'(file_in[0]) > MAX_BEATS) begin
      fail($sformatf("cannot read tests/cases/%s.in.hex", name));
      finish_run();
    end
    beats = int'(file_in[0]);
    for (int i = 1; i <= beats; i++)
      in_beat[in_total++] = file_in[i][128:0];

    // expected beats, as packets in input order
    file_out[0] = '1;
    $readmemh({"tests/cases/", name, ".out.hex"}, file_out);
    if (file_out[0] >= 160'(FILE_LINES) || exp_total + int'(file_out[0]) > MAX_BEATS) begin
      fail($sformatf("cannot read tests/cases/%s.out.hex", name));
      finish_run();
    end
    beats = int'(file_out[0]);
    open = 1'b0;
    p = 0;
    for (int i = 1; i <= beats; i++) begin
      beat = file_out[i][152:0];
      if (!open) begin
        p = packet_total++;
        packet_first[p] = exp_total;
        packet_length[p] = 0;
        packet_taken[p] = 0;
        packet_case[p] = case_count;
        add_packet_list(p, beat[151:144]);
        open = 1'b1;
      end else if (beat[151:144] != exp_beat[packet_first[p]][151:144]) begin
        fail($sformatf("%s.out.hex: tdest changes inside a packet at line %0d", name, i));
      end
      exp_beat[exp_total++] = beat;
      packet_length[p]++;
      if (beat[152])
        open = 1'b0;
    end
    if (open)
      fail($sformatf("%s.out.hex: the last packet has no TLAST", name));

    // registers after the case
    file_regs[0] = '1;
    $readmemh({"tests/cases/", name, ".regs.hex"}, file_regs);
    if (file_regs[0] > 10 || file_regs[1] > 1) begin
      fail($sformatf("cannot read tests/cases/%s.regs.hex", name));
      finish_run();
    end
    case_name[case_count] = name;
    for (int i = 0; i < 5; i++)
      case_regs[case_count][i] = file_regs[i];
    case_count++;
  endtask

  // One-beat bad blocks for the flag sweeps
  task automatic load_bad_block(string name, logic [128:0] beat, logic [3:0] code);
    in_beat[in_total++] = beat;
    case_name[case_count] = name;
    case_regs[case_count][0] = {28'd0, code};
    case_regs[case_count][1] = 32'd1;
    case_regs[case_count][2] = 32'd1;
    case_regs[case_count][3] = 32'd0;
    case_regs[case_count][4] = 32'd0;
    case_count++;
  endtask

  // Blocks built here from a count of 2 on every symbol, so each step reads 8 bits and every state
  // moves to 256 times its own bit 0 when those bits are zero. The symbol of state x is the m with
  // 101 m = x[8:1] modulo 256, and 109 is the inverse of 101.
  function automatic logic [7:0] uniform_symbol(logic [8:0] state);
    return 8'((32'(state[8:1]) * 109) % 256);
  endfunction

  // BUILT_SINGLE has one symbol and no payload. BUILT_OVERRUN has no payload, so each substream with
  // bytes ends with code 10, and with special >= 0 only that substream has bytes. BUILT_FILL gives each
  // substream 8 zero bits a byte, withholds the chunk of substream special and stops on a code 9 beat,
  // so that substream completes from fill beats alone. With special >= LANES the block stops instead
  // on a type 0 beat with TLAST (code 6), so the whole fill comes after the TLAST beat. The
  // withheld substream is 17 to 64 bytes long and needs two to four fill beats. BUILT_PAST_END
  // declares 20 bits fewer than the bytes need and sets every bit past the end of the payload, which
  // must read as zero. A length_step above 1 makes every length drawn from 1 to max_length a multiple
  // of that step.
  function automatic logic [23:0] payload_bits(int kind, int length);
    return kind == BUILT_FILL ? 24'(8 * length) : kind == BUILT_PAST_END ? 24'(8 * length - 20) : 24'd0;
  endfunction

  task automatic load_built_block(string name, int kind, int substreams, int max_length, int special,
                                  int length_step = 1);
    logic [127:0] counts;
    logic [8:0] states [2];
    int lengths [2 * LANES];
    int p;
    int total;
    bit uniform;
    uniform = kind != BUILT_SINGLE;
    counts = uniform ? {8{16'd2}} : 128'd0;
    total = 0;
    in_beat[in_total++] = {1'b0, 96'd0, 16'(substreams), 8'(LANES), 8'h01};
    for (int i = 0; i < substreams; i++) begin
      lengths[i] = kind == BUILT_SINGLE ? int'(random_test(max_length + 1)) :
                   kind == BUILT_PAST_END ? 3 + int'(random_test(max_length - 2)) :
                   length_step * (1 + int'(random_test(max_length / length_step)));
      if ((kind == BUILT_OVERRUN && special >= 0 && i != special) || (kind == BUILT_FILL && i == special + LANES))
        lengths[i] = 0;
      if (kind == BUILT_FILL && i == special)
        lengths[i] = 17 + int'(random_test(48));
      states[0] = 9'(random_test(512));
      states[1] = 9'(random_test(512));
      in_beat[in_total++] = {1'b0, 39'd0, states[1], 7'd0, states[0], 8'd0,
                             payload_bits(kind, lengths[i]), 16'(lengths[i]), 8'(i), 8'h02};
      for (int j = 0; j < 32; j++)
        in_beat[in_total++] = {(kind == BUILT_SINGLE || kind == BUILT_OVERRUN) && i == substreams - 1 && j == 31,
                               uniform || j != 8 ? counts : {96'd0, 16'd512, 16'd0}};

      // expected packet
      p = packet_total++;
      packet_first[p] = exp_total;
      packet_length[p] = 0;
      packet_taken[p] = 0;
      packet_case[p] = case_count;
      add_packet_list(p, 8'(i));
      for (int k = 0; k == 0 || k < lengths[i]; k += 16) begin
        logic [15:0] keep;
        logic [127:0] bytes;
        keep = '0;
        bytes = '0;
        for (int b = 0; b < 16 && k + b < lengths[i]; b++) begin
          if (uniform) begin
            bytes[8 * b +: 8] = uniform_symbol(states[(k + b) % 2]);
            states[(k + b) % 2] = {states[(k + b) % 2][0], 8'd0};
          end else begin
            bytes[8 * b +: 8] = 8'h41;
          end
          keep[b] = 1'b1;
        end
        exp_beat[exp_total++] = {k + 16 >= lengths[i], 8'(i), keep, bytes};
        packet_length[p]++;
      end
      total += lengths[i];
    end

    // chunks of one beat
    if (kind == BUILT_FILL || kind == BUILT_PAST_END)
      for (int i = 0; i < substreams; i++)
        if (i != special && lengths[i] > 0) begin
          in_beat[in_total++] = {1'b0, 109'd0, 3'd0, 8'(i), 8'h03};
          in_beat[in_total++] = {kind == BUILT_PAST_END && i == substreams - 1,
                                 kind == BUILT_PAST_END ? ~((128'd1 << payload_bits(kind, lengths[i])) - 1) : 128'd0};
        end

    // a beat of type 0 where a header is expected
    if (kind == BUILT_FILL && special < LANES) begin
      in_beat[in_total++] = {1'b0, 96'd0, 32'h1234_0000};
      in_beat[in_total++] = {1'b1, 128'd0};
    end else if (kind == BUILT_FILL) begin
      in_beat[in_total++] = {1'b1, 96'd0, 32'h1234_0000};
    end

    case_name[case_count] = name;
    case_regs[case_count][0] = kind == BUILT_FILL ? (special < LANES ? 32'd9 : 32'd6) :
                               kind == BUILT_SINGLE || total == 0 ? 32'd0 : 32'd10;
    case_regs[case_count][1] = {31'd0, case_regs[case_count][0] != 0};
    case_regs[case_count][2] = 32'd1;
    case_regs[case_count][3] = 32'(substreams);
    case_regs[case_count][4] = 32'(total);
    case_count++;
  endtask

  task automatic rewind_batch();
    exp_received = 0;
    for (int d = 0; d < 256; d++)
      dest_head[d] = -1;
    for (int p = 0; p < packet_total; p++) begin
      packet_taken[p] = 0;
      add_packet_list(p, exp_beat[packet_first[p]][151:144]);
    end
  endtask

  task automatic batch_start();
    rewind_batch();
    first_in_seen = 1'b0;
    out_bytes = 0;
    out_log_count = 0;
    in_last_count = 0;
    last_progress = cycle;
    in_pos = 0;
    in_end = in_total;
    in_run = 1'b1;
  endtask

  task automatic batch_drain(string where);
    bit busy;
    int polls;
    while (in_pos < in_end || exp_received < exp_total) begin
      tick();
      if (cycle - last_progress > STALL_LIMIT) begin
        fail($sformatf("%s: no stream transfer for %0d cycles, %0d of %0d input beats taken, %0d of %0d output beats",
                       where, STALL_LIMIT, in_pos, in_end, exp_received, exp_total));
        finish_run();
      end
    end
    in_run = 1'b0;
    busy = 1'b1;
    polls = 0;
    while (busy && polls < 64) begin
      reg_read(ADDR_STATUS, read_data);
      busy = read_data[8];
      polls++;
    end
    if (busy)
      fail($sformatf("%s: STATUS.busy stays high after the last output beat", where));
    repeat (16) tick();
  endtask

  task automatic batch_run(string where);
    batch_start();
    batch_drain(where);
    commit_batch();
    check_registers(where);
  endtask

  task automatic wait_output(int beats);
    while (exp_received < beats) begin
      tick();
      if (cycle - last_progress > STALL_LIMIT) begin
        fail($sformatf("no stream transfer for %0d cycles, %0d of %0d output beats", STALL_LIMIT, exp_received, exp_total));
        finish_run();
      end
    end
  endtask

  // Register model
  task automatic clear_status_model();
    base_blocks = 0;
    base_substreams = 0;
    base_bytes = 0;
    base_format_error = 1'b0;
    base_error_code = 4'd0;
    base_code_known = 1'b1;
    base_received = 1'b0;
    base_received_known = 1'b1;
  endtask

  task automatic commit_batch();
    for (int c = 0; c < case_count; c++) begin
      base_blocks += case_regs[c][2];
      base_substreams += case_regs[c][3];
      base_bytes += case_regs[c][4];
      if (!base_format_error && case_regs[c][1][0]) begin
        base_format_error = 1'b1;
        base_error_code = case_regs[c][0][3:0];
        base_code_known = 1'b1;
      end
      if (case_regs[c][2] != 0)
        base_received = 1'b1;
    end
    if (batch_received_unknown)
      base_received_known = 1'b0;
  endtask

  task automatic check_registers(string where);
    logic [31:0] status;
    logic [31:0] value;
    reg_read(ADDR_ERROR_CODE, value);
    if (value[31:4] != 0 || (base_code_known && value[3:0] != base_error_code))
      fail($sformatf("%s: ERROR_CODE %h, expected %0d", where, value, base_error_code));
    reg_read(ADDR_STATUS, status);
    if (status[0] != base_format_error)
      fail($sformatf("%s: STATUS.format_error %b, expected %b", where, status[0], base_format_error));
    if (base_received_known && status[1] != base_received)
      fail($sformatf("%s: STATUS.block_received %b, expected %b", where, status[1], base_received));
    if (status[8] || status[31:9] != 0 || status[7:2] != 0)
      fail($sformatf("%s: STATUS %h has busy or reserved bits set when idle", where, status));
    reg_read(ADDR_BLOCK_COUNT, value);
    if (value != base_blocks)
      fail($sformatf("%s: BLOCK_COUNT %0d, expected %0d", where, value, base_blocks));
    reg_read(ADDR_SUBSTREAM_COUNT, value);
    if (value != base_substreams)
      fail($sformatf("%s: SUBSTREAM_COUNT %0d, expected %0d", where, value, base_substreams));
    reg_read(ADDR_BYTE_COUNT, value);
    if (value != base_bytes)
      fail($sformatf("%s: BYTE_COUNT %0d, expected %0d", where, value, base_bytes));
    if (irq != |(status[1:0] & irq_enable))
      fail($sformatf("%s: irq %b with STATUS %h and IRQ_ENABLE %b", where, irq, status, irq_enable));
  endtask

  task automatic clear_flags(logic [1:0] mask);
    reg_write(ADDR_STATUS, {30'd0, mask});
    if (mask[0]) begin
      base_format_error = 1'b0;
      base_code_known = 1'b0;
    end
    if (mask[1]) begin
      base_received = 1'b0;
      base_received_known = 1'b1;
    end
    repeat (2) axil_edge();
  endtask

  task automatic clear_counters();
    reg_write(ADDR_COMMAND, 32'd1);
    base_blocks = 0;
    base_substreams = 0;
    base_bytes = 0;
  endtask

  task automatic set_irq_enable(logic [1:0] value);
    reg_write(ADDR_IRQ_ENABLE, {30'd0, value});
    irq_enable = value;
    repeat (2) axil_edge();
  endtask

  // Timing helpers
  task automatic tick();
    @(posedge clk);
    #(phase_a);
  endtask

  task automatic axil_edge();
    do
      @(posedge clk);
    while (!s_axil_aclken);
    #(phase_a);
  endtask

  // AXI4-Lite master. Order 0 sends AW and W together, 1 sends AW first, 2 sends W first.
  task automatic axil_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe, int order, bit aligned);
    bit aw_done;
    bit w_done;
    int w_delay;
    int b_delay;
    int edges;
    write_ok = 1'b0;
    aw_done = 1'b0;
    w_done = 1'b0;
    edges = 0;
    w_delay = w_delay_override > 0 ? w_delay_override : random_test(3);
    b_delay = random_test(axil_delay_max + 1);
    if (!aligned)
      axil_edge();
    s_axil_awaddr = address;
    s_axil_wdata = data;
    s_axil_wstrb = strobe;
    s_axil_awvalid = order != 2;
    s_axil_wvalid = order != 1;
    forever begin
      axil_edge();
      if (axil_reset_m) begin
        s_axil_awvalid = 1'b0;
        s_axil_wvalid = 1'b0;
        s_axil_bready = 1'b0;
        return;
      end
      if (b_fire_m) begin
        s_axil_bready = 1'b0;
        if (bresp_m != 2'b00)
          fail($sformatf("write to %h: bresp %0d", address, bresp_m));
        write_ok = 1'b1;
        return;
      end
      if (aw_fire_m) begin
        aw_done = 1'b1;
        s_axil_awvalid = 1'b0;
        s_axil_awaddr = 12'(random_test(4096));
      end
      if (w_fire_m) begin
        w_done = 1'b1;
        s_axil_wvalid = 1'b0;
        s_axil_wdata = random_test(32'hFFFFFFFF);
        s_axil_wstrb = 4'(random_test(16));
      end
      if (order == 1 && aw_done && !w_done && !s_axil_wvalid) begin
        if (w_delay == 0)
          s_axil_wvalid = 1'b1;
        else
          w_delay--;
      end
      if (order == 2 && w_done && !aw_done && !s_axil_awvalid) begin
        if (w_delay == 0)
          s_axil_awvalid = 1'b1;
        else
          w_delay--;
      end
      if (aw_done && w_done) begin
        if (b_delay == 0)
          s_axil_bready = 1'b1;
        else
          b_delay--;
      end
      if (++edges > 64) begin
        fail($sformatf("write to %h: no response after 64 AXI4-Lite cycles", address));
        finish_run();
      end
    end
  endtask

  task automatic axil_read(logic [11:0] address, bit aligned);
    bit ar_done;
    int r_delay;
    int edges;
    read_ok = 1'b0;
    ar_done = 1'b0;
    edges = 0;
    r_delay = random_test(axil_delay_max + 1);
    if (!aligned)
      axil_edge();
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    forever begin
      axil_edge();
      if (axil_reset_m) begin
        s_axil_arvalid = 1'b0;
        s_axil_rready = 1'b0;
        return;
      end
      if (r_fire_m) begin
        s_axil_rready = 1'b0;
        if (rresp_m != 2'b00)
          fail($sformatf("read of %h: rresp %0d", address, rresp_m));
        read_data = rdata_m;
        read_ok = 1'b1;
        return;
      end
      if (ar_fire_m) begin
        ar_done = 1'b1;
        s_axil_arvalid = 1'b0;
        s_axil_araddr = 12'(random_test(4096));
      end
      if (ar_done) begin
        if (r_delay == 0)
          s_axil_rready = 1'b1;
        else
          r_delay--;
      end
      if (++edges > 64) begin
        fail($sformatf("read of %h: no response after 64 AXI4-Lite cycles", address));
        finish_run();
      end
    end
  endtask

  task automatic reg_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF, int order = 0);
    axil_write(address, data, strobe, order, 1'b0);
    if (!write_ok)
      fail($sformatf("write to %h was abandoned", address));
  endtask

  task automatic reg_read(logic [11:0] address, output logic [31:0] data);
    axil_read(address, 1'b0);
    if (!read_ok)
      fail($sformatf("read of %h was abandoned", address));
    data = read_data;
  endtask

  task automatic reg_expect(logic [11:0] address, logic [31:0] expected, string what);
    logic [31:0] value;
    reg_read(address, value);
    if (value != expected)
      fail($sformatf("%s: register %h reads %h, expected %h", what, address, value, expected));
  endtask

  // Resets
  task automatic wait_resets_done();
    while (main_reset_left > 0 || axil_reset_left > 0 || !aresetn || !s_axil_aresetn)
      tick();
  endtask

  // Main reset, with an optional resend of the batch
  task automatic request_main_reset(int length, bit restart);
    main_reset_left = length;
    in_run = 1'b0;
    restart_pending = restart;
    if (restart) begin
      batch_start();
      in_run = 1'b0;
    end
    clear_status_model();
  endtask

  task automatic request_axil_reset(int edges);
    axil_reset_left = edges;
    base_format_error = 1'b0;
    base_error_code = 4'd0;
    base_code_known = 1'b1;
    base_received = 1'b0;
    irq_enable = 2'b00;
  endtask

  // We return at the last AXI4-Lite edge of the reset, so the caller's access starts in the first cycle after it.
  task automatic wait_axil_reset_last_edge();
    do
      axil_edge();
    while (!(axil_reset_left == 0 && !s_axil_aresetn));
  endtask

  task automatic start_from_reset();
    main_reset_left = 12;
    axil_reset_left = 6;
    repeat (6) tick();
    reset_checks_on = 1'b1;
    wait_resets_done();
    repeat (2) tick();
    checks_on = 1'b1;
  endtask

  // Random start before the first reset
  task automatic start_from_random_state(int cycles);
    aresetn = 1'b1;
    s_axil_aresetn = 1'b1;
    for (int i = 0; i < 64; i++)
      in_beat[i] = {1'(random_test(8) == 0), random_test(32'hFFFFFFFF), random_test(32'hFFFFFFFF),
                    random_test(32'hFFFFFFFF), random_test(32'hFFFFFFFF)};
    in_total = 64;
    in_pos = 0;
    in_end = 64;
    in_gap_pct = 30;
    in_gap_max = 3;
    in_run = 1'b1;
    ready_mode = READY_RANDOM;
    ready_pct = 50;
    for (int i = 0; i < cycles / 2; i++) begin
      axil_edge();
      if (!s_axil_awvalid || aw_fire_m) begin
        s_axil_awvalid = random_test(2) == 1;
        s_axil_awaddr = 12'(random_test(4096));
      end
      if (!s_axil_wvalid || w_fire_m) begin
        s_axil_wvalid = random_test(2) == 1;
        s_axil_wdata = random_test(32'hFFFFFFFF);
        s_axil_wstrb = 4'(random_test(16));
      end
      if (!s_axil_arvalid || ar_fire_m) begin
        s_axil_arvalid = random_test(2) == 1;
        s_axil_araddr = 12'(random_test(4096));
      end
      s_axil_bready = random_test(2) == 1;
      s_axil_rready = random_test(2) == 1;
    end
    axil_edge();
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_arvalid = 1'b0;
    s_axil_bready = 1'b0;
    s_axil_rready = 1'b0;
    in_run = 1'b0;
    main_reset_left = 8;
    axil_reset_left = 4;
    reset_checks_on = 1'b1;
    wait_resets_done();
    repeat (2) tick();
    checks_on = 1'b1;
    ready_mode = READY_ALWAYS;
    in_gap_pct = 0;
    batch_begin();
  endtask

  task automatic set_traffic(int mode, int pct, int burst, int gap_pct, int gap_max);
    ready_mode = mode;
    ready_pct = pct;
    ready_burst = burst;
    in_gap_pct = gap_pct;
    in_gap_max = gap_max;
  endtask

  task automatic run_case(string name, string where);
    batch_begin();
    load_case(name);
    batch_run(where);
  endtask

  task automatic check_reset_values(string where);
    reg_expect(ADDR_ID, ID_VALUE, where);
    reg_expect(ADDR_LANES, LANES, where);
    reg_expect(ADDR_IRQ_ENABLE, 0, where);
    reg_expect(ADDR_STATUS, 0, where);
    reg_expect(ADDR_ERROR_CODE, 0, where);
    reg_expect(ADDR_COMMAND, 0, where);
    reg_expect(ADDR_BLOCK_COUNT, 0, where);
    reg_expect(ADDR_SUBSTREAM_COUNT, 0, where);
    reg_expect(ADDR_BYTE_COUNT, 0, where);
    if (irq)
      fail($sformatf("%s: irq high after reset", where));
  endtask

  // Tests
  task automatic run_test();
    $display("test %s seed %0d period %0.3f ns", test_name, seed, period_ns);
    if (test_name == "resets") begin
      start_from_random_state(80);
    end else begin
      start_from_reset();
    end
    check_reset_values("after reset");

    case (test_name)
      "workload": test_workload();
      "stress": test_stress();
      "many": test_many();
      "headers": test_headers();
      "lengths": test_lengths();
      "errors": test_errors();
      "registers": test_registers();
      "resets": test_resets();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    $display("test %s done at cycle %0d", test_name, cycle);
    finish_run();
  endtask

  // Sustained throughput
  task automatic test_workload();
    real pct;
    longint cycles;
    set_traffic(READY_ALWAYS, 100, 1, 0, 1);
    batch_begin();
    load_case("workload");
    batch_start();
    batch_drain("workload");
    cycles = last_out_cycle - first_in_cycle + 1;
    pct = 100.0 * real'(out_bytes) / (LANES * real'(cycles));
    $display("workload: %0d bytes in %0d cycles from the first input beat to the last output beat", out_bytes, cycles);
    $display("FIGURE sustained_pct %0.2f", pct);
    if (pct < 83.34)
      fail($sformatf("sustained throughput %0.2f%% is below 83.34%%", pct));
    commit_batch();
    check_registers("workload");
  endtask

  // Backpressure and input gaps
  task automatic test_stress();
    if (seed % 2 == 1) begin
      set_traffic(READY_RANDOM, 50, 1, 30, 4);
      run_case("basic", "basic, random ready");
      set_traffic(READY_BURSTS, 50, 40, 10, 8);
      batch_begin();
      load_case("random_1");
      load_case("random_2");
      load_case("random_3");
      batch_run("random cases back to back, ready in bursts");
    end else begin
      set_traffic(READY_RANDOM, 25, 1, 50, 2);
      batch_begin();
      load_case("random_3");
      load_case("basic");
      batch_run("random_3 and basic, sparse ready");
      set_traffic(READY_BURSTS, 60, 200, 20, 16);
      batch_begin();
      load_case("random_1");
      load_case("random_2");
      batch_run("random_1 and random_2, long stalls");
    end
  endtask

  task automatic test_many();
    set_traffic(READY_RANDOM, 70, 1, 10, 3);
    run_case("many", "many, random ready");
  endtask

  task automatic test_headers();
    set_traffic(READY_ALWAYS, 100, 1, 0, 1);
    run_case("headers", "headers, full speed");
    set_traffic(READY_BURSTS, 50, 30, 0, 1);
    run_case("headers", "headers, ready in bursts");
  endtask

  task automatic test_lengths();
    set_traffic(READY_RANDOM, 60, 1, 20, 3);
    run_case("lengths", "lengths, random ready");
    set_traffic(READY_ALWAYS, 100, 1, 0, 1);
    run_case("lengths", "lengths, full speed");
  endtask

  // Error cases
  task automatic test_errors();
    string name;
    logic [31:0] status;
    set_traffic(READY_RANDOM, 80, 1, 10, 2);
    for (int k = 0; k <= 10; k++) begin
      name = k == 0 ? "errors" : $sformatf("error_%0d", k);
      request_main_reset(8, 1'b0);
      wait_resets_done();
      reg_expect(ADDR_IRQ_ENABLE, {30'd0, irq_enable}, {name, ", IRQ_ENABLE after a main reset"});
      set_irq_enable(2'b01);
      run_case(name, name);
      if (base_format_error && !irq)
        fail($sformatf("%s: irq low with format_error set and enabled", name));
      set_irq_enable(2'b10);
      if (irq != base_received)
        fail($sformatf("%s: irq %b with only block_received enabled", name, irq));
      clear_flags(2'b01);
      reg_read(ADDR_STATUS, status);
      if (status[1:0] != {base_received, 1'b0})
        fail($sformatf("%s: STATUS %h after clearing format_error", name, status));
      clear_flags(2'b10);
      reg_read(ADDR_STATUS, status);
      if (status[1:0] != 2'b00 || irq)
        fail($sformatf("%s: STATUS %h irq %b after clearing both flags", name, status, irq));
      check_registers({name, ", after clearing the flags"});
    end

    // code 10 from each lane and table half alone
    request_main_reset(8, 1'b0);
    wait_resets_done();
    for (int i = 0; i < LANES; i++) begin
      batch_begin();
      load_built_block($sformatf("payload overrun on lane %0d", i), BUILT_OVERRUN, 2 * LANES, 40, i + LANES * (i % 2));
      batch_run($sformatf("payload overrun on lane %0d", i));
      clear_flags(2'b01);
    end

    // We overrun the other table half by a multiple of 64 bits, since at 8 bits a step a length that is
    // a multiple of 8 would bring a window count that wraps below zero back to exactly zero.
    for (int i = 0; i < LANES; i++) begin
      batch_begin();
      load_built_block($sformatf("overrun by a multiple of 64 bits on lane %0d", i), BUILT_OVERRUN, 2 * LANES, 40,
                       i + LANES * ((i + 1) % 2), 8);
      batch_run($sformatf("overrun by a multiple of 64 bits on lane %0d", i));
      clear_flags(2'b01);
    end

    // bits past the end of the payload on every lane and table half
    batch_begin();
    load_built_block("bits past the payload end", BUILT_PAST_END, 2 * LANES, 16, -1);
    batch_run("bits past the payload end");
    clear_flags(2'b01);

    // fill beats for one substream on each lane and table half
    for (int i = 0; i < 2 * LANES; i++) begin
      batch_begin();
      load_built_block($sformatf("fill of substream %0d", i), BUILT_FILL, 2 * LANES, 16, i);
      batch_run($sformatf("fill of substream %0d", i));
      clear_flags(2'b01);
    end

    // ERROR_CODE precedence
    request_main_reset(8, 1'b0);
    wait_resets_done();
    set_irq_enable(2'b11);
    run_case("error_2", "error_2 first");
    run_case("error_5", "error_5 while format_error is set");
    clear_flags(2'b11);
    run_case("error_8", "error_8 after clearing");
  endtask

  // Register access
  task automatic test_registers();
    logic [31:0] value;
    bit results [64];
    int offsets;
    axil_delay_max = 2;

    // read-only and unmapped addresses
    reg_expect(ADDR_ID + 12'd1, ID_VALUE, "ID with address bit 0 set");
    reg_expect(ADDR_ID + 12'd3, ID_VALUE, "ID with address bits 1:0 set");
    reg_expect(ADDR_LANES + 12'd2, LANES, "LANES with address bit 1 set");
    for (int i = 0; i < 8; i++) begin
      logic [11:0] address;
      address = i == 0 ? 12'h024 : i == 1 ? 12'h028 : i == 2 ? 12'h03C : i == 3 ? 12'h040 :
                i == 4 ? 12'h100 : i == 5 ? 12'h7FC : i == 6 ? 12'h800 : 12'hFFC;
      reg_write(address, 32'hFFFFFFFF, 4'hF, i % 3);
      reg_expect(address, 0, "unmapped address");
    end
    reg_write(ADDR_ID, 32'h0, 4'hF, 1);
    reg_write(ADDR_LANES, 32'h0, 4'hF, 2);
    reg_write(ADDR_ERROR_CODE, 32'hF, 4'hF, 0);
    reg_write(ADDR_BLOCK_COUNT, 32'hFFFFFFFF, 4'hF, 1);
    reg_write(ADDR_SUBSTREAM_COUNT, 32'hFFFFFFFF, 4'hF, 2);
    reg_write(ADDR_BYTE_COUNT, 32'hFFFFFFFF, 4'hF, 0);
    check_reset_values("after writes to read-only and unmapped addresses");

    // IRQ_ENABLE with strobes and both channel orders
    reg_write(ADDR_IRQ_ENABLE, 32'hFFFFFFFF, 4'h0, 1);
    reg_expect(ADDR_IRQ_ENABLE, 0, "IRQ_ENABLE after a write with no strobe");
    reg_write(ADDR_IRQ_ENABLE, 32'hFFFFFFFF, 4'hE, 2);
    reg_expect(ADDR_IRQ_ENABLE, 0, "IRQ_ENABLE after a write to bytes 1 to 3");
    reg_write(ADDR_IRQ_ENABLE, 32'hFFFFFFFF, 4'h1, 1);
    reg_expect(ADDR_IRQ_ENABLE, 3, "IRQ_ENABLE after a write to byte 0");
    reg_write(ADDR_IRQ_ENABLE, 32'h0, 4'hE, 2);
    reg_expect(ADDR_IRQ_ENABLE, 3, "IRQ_ENABLE after writing zero to bytes 1 to 3");
    reg_write(ADDR_IRQ_ENABLE + 12'd2, 32'h1, 4'h1, 0);
    reg_expect(ADDR_IRQ_ENABLE, 1, "IRQ_ENABLE written with address bit 1 set");
    reg_write(ADDR_IRQ_ENABLE, 32'h2, 4'hF, 2);
    reg_expect(ADDR_IRQ_ENABLE + 12'd1, 2, "IRQ_ENABLE read with address bit 0 set");
    irq_enable = 2'b10;
    if (irq)
      fail("irq high with no flag set");

    // a read together with a write, then a read after the response
    for (int i = 0; i < 6; i++) begin
      logic [1:0] next;
      next = 2'(random_test(4));
      fork
        reg_write(ADDR_IRQ_ENABLE, {30'd0, next}, 4'hF, i % 3);
        reg_read(ADDR_IRQ_ENABLE, value);
      join
      if (value != {30'd0, irq_enable} && value != {30'd0, next})
        fail($sformatf("IRQ_ENABLE read during a write gives %h, neither %h nor %h", value, irq_enable, next));
      irq_enable = next;
      reg_expect(ADDR_IRQ_ENABLE, {30'd0, next}, "IRQ_ENABLE read after the write response");
    end
    set_irq_enable(2'b11);

    // busy during traffic, counters after it
    set_traffic(READY_RANDOM, 70, 1, 10, 3);
    batch_begin();
    load_case("basic");
    batch_start();
    while (exp_received < exp_total / 2) begin
      reg_read(ADDR_STATUS, value);
      if (first_in_seen && ar_fire_cycle > first_in_cycle + 4 && exp_total - exp_received >= 2 && !value[8])
        fail("STATUS.busy low while a block is being decoded");
    end
    batch_drain("basic");
    commit_batch();
    check_registers("basic");
    if (!irq)
      fail("irq low with block_received set and enabled");

    // busy while only the output holds bytes
    set_traffic(READY_RANDOM, 0, 1, 0, 1);
    batch_begin();
    load_built_block("single symbol", BUILT_SINGLE, 1, 15, -1);
    batch_start();
    while (in_pos < in_end)
      tick();
    repeat (1000) tick();
    if (exp_total != 1 || !m_axis_tvalid)
      fail("single-symbol block: no output beat waiting");
    reg_read(ADDR_STATUS, value);
    if (!value[8])
      fail("STATUS.busy low while an output beat waits for m_axis_tready");
    set_traffic(READY_ALWAYS, 100, 1, 0, 1);
    batch_drain("single symbol");
    commit_batch();
    check_registers("single symbol");

    // COMMAND with strobes
    reg_expect(ADDR_COMMAND, 0, "COMMAND");
    reg_write(ADDR_COMMAND, 32'h1, 4'hE, 1);
    reg_write(ADDR_COMMAND, 32'hFFFFFFFE, 4'hF, 2);
    check_registers("COMMAND writes without bit 0");
    reg_write(ADDR_COMMAND, 32'h1, 4'h1, 2);
    base_blocks = 0;
    base_substreams = 0;
    base_bytes = 0;
    check_registers("COMMAND clear");

    // STATUS write-one-to-clear
    run_case("error_3", "error_3");
    reg_write(ADDR_STATUS, 32'h3, 4'h0, 1);
    reg_write(ADDR_STATUS, 32'hFFFFFF00, 4'hF, 2);
    reg_write(ADDR_STATUS, 32'h0, 4'hF, 0);
    check_registers("STATUS writes without flag bits");
    clear_flags(2'b10);
    check_registers("block_received cleared");
    if (!irq)
      fail("irq low with format_error set and enabled");
    set_irq_enable(2'b10);
    if (irq)
      fail("irq high with format_error set but not enabled");
    set_irq_enable(2'b11);
    clear_flags(2'b01);
    check_registers("format_error cleared");
    if (irq)
      fail("irq high with both flags clear");

    // We sweep a W1C of format_error against a one-beat bad block that sets it with code 1,
    // while the flag still holds code 6 from a block header with TLAST.
    set_traffic(READY_ALWAYS, 100, 1, 0, 1);
    offsets = 0;
    for (int offset = -8; offset <= 16; offset++) begin
      if (base_format_error)
        clear_flags(2'b01);
      batch_begin();
      load_bad_block("header with TLAST", {1'b1, 96'd0, 16'd1, 8'(LANES), 8'h01}, 4'd6);
      batch_run("code 6 before the sweep");
      batch_begin();
      load_bad_block("beat of type 0 with TLAST", {1'b1, 128'd0}, 4'd1);
      in_pos = 0;
      in_end = in_total;
      first_in_seen = 1'b0;
      last_progress = cycle;
      axil_edge();
      fork
        begin
          repeat (8) tick();
          axil_write(ADDR_STATUS, 32'h1, 4'hF, 0, 1'b1);
        end
        begin
          repeat (8 + offset) tick();
          in_run = 1'b1;
        end
      join
      batch_drain("W1C sweep");
      reg_read(ADDR_STATUS, value);
      results[offsets] = value[0];
      if (value[0]) begin
        reg_expect(ADDR_ERROR_CODE, 1, "ERROR_CODE when format_error survives a W1C against a new error");
        base_format_error = 1'b1;
        base_error_code = 4'd1;
        base_code_known = 1'b1;
      end else begin
        base_format_error = 1'b0;
        base_code_known = 1'b0;
      end
      base_blocks += 1;
      base_received = 1'b1;
      if (offsets > 0 && !value[0] && results[offsets - 1])
        fail($sformatf("W1C sweep: format_error is cleared with the error beat at offset %0d but survives with it one cycle earlier", offset));
      offsets++;
    end
    if (results[0] || !results[offsets - 1])
      fail("W1C sweep: a W1C well after the error must clear format_error, and one well before it must leave it set");
    check_registers("after the W1C sweep");

    // counter clear against counter events
    set_traffic(READY_ALWAYS, 100, 1, 0, 1);
    for (int i = 0; i < 3; i++) begin
      batch_begin();
      load_case("basic");
      batch_start();
      wait_output(exp_total / 4 + i * exp_total / 4);
      reg_write(ADDR_COMMAND, 32'h1);
      batch_drain("counter clear during traffic");
      check_clear_window(i);
      clear_counters();
    end
  endtask

  // The counters after a clear must equal the events after one edge near the W transfer.
  task automatic check_clear_window(int round);
    logic [31:0] bytes;
    logic [31:0] packets;
    logic [31:0] blocks;
    bit stream_match;
    bit block_match;
    reg_read(ADDR_BYTE_COUNT, bytes);
    reg_read(ADDR_SUBSTREAM_COUNT, packets);
    reg_read(ADDR_BLOCK_COUNT, blocks);
    stream_match = 1'b0;
    block_match = 1'b0;
    for (longint edge_cycle = w_fire_cycle - 1; edge_cycle <= w_fire_cycle + 10; edge_cycle++) begin
      logic [31:0] byte_sum;
      logic [31:0] last_sum;
      logic [31:0] block_sum;
      byte_sum = 0;
      last_sum = 0;
      block_sum = 0;
      for (int i = 0; i < out_log_count; i++)
        if (out_log_cycle[i] > edge_cycle) begin
          byte_sum += out_log_bytes[i];
          last_sum += out_log_last[i];
        end
      for (int i = 0; i < in_last_count; i++)
        if (in_last_cycle[i] > edge_cycle)
          block_sum++;
      if (byte_sum == bytes && last_sum == packets)
        stream_match = 1'b1;
      if (block_sum == blocks)
        block_match = 1'b1;
    end
    if (!stream_match)
      fail($sformatf("counter clear %0d: BYTE_COUNT %0d and SUBSTREAM_COUNT %0d fit no clear edge near the W transfer",
                     round, bytes, packets));
    if (!block_match)
      fail($sformatf("counter clear %0d: BLOCK_COUNT %0d fits no clear edge near the W transfer", round, blocks));
    base_bytes = bytes;
    base_substreams = packets;
    base_blocks = blocks;
    base_received = 1'b1;
  endtask

  // Reset behaviour
  task automatic test_resets();
    string traffic;
    int quarter;
    traffic = seed % 2 == 0 ? "basic" : "random_1";

    // first-cycle accesses after both resets
    set_traffic(READY_RANDOM, 60, 1, 20, 3);
    batch_begin();
    load_case(traffic);
    axil_edge();
    request_main_reset(8, 1'b1);
    request_axil_reset(4);
    wait_axil_reset_last_edge();
    axil_write(ADDR_IRQ_ENABLE, 32'h3, 4'hF, 0, 1'b1);
    if (!write_ok)
      fail("write in the first AXI4-Lite cycle after reset got no response");
    irq_enable = 2'b11;
    reg_expect(ADDR_IRQ_ENABLE, 3, "IRQ_ENABLE written right after reset");
    batch_drain("first cycle after both resets");
    commit_batch();
    check_registers("first cycle after both resets");
    quarter = exp_total / 4;

    // main reset alone mid-traffic
    batch_start();
    wait_output(quarter);
    request_main_reset(8, 1'b1);
    batch_drain("main reset mid-traffic");
    commit_batch();
    check_registers("main reset mid-traffic");

    // long main reset with accesses
    set_irq_enable(2'b10);
    batch_start();
    wait_output(2 * quarter);
    request_main_reset(120, 1'b1);
    repeat (6) tick();
    reg_expect(ADDR_IRQ_ENABLE, 2, "IRQ_ENABLE during a main reset");
    reg_write(ADDR_IRQ_ENABLE, 32'h3, 4'hF, 1);
    irq_enable = 2'b11;
    reg_expect(ADDR_IRQ_ENABLE, 3, "IRQ_ENABLE written during a main reset");
    reg_expect(ADDR_ID, ID_VALUE, "ID during a main reset");
    reg_expect(ADDR_STATUS, 0, "STATUS during a main reset");
    reg_expect(ADDR_ERROR_CODE, 0, "ERROR_CODE during a main reset");
    reg_expect(ADDR_BLOCK_COUNT, 0, "BLOCK_COUNT during a main reset");
    reg_expect(ADDR_SUBSTREAM_COUNT, 0, "SUBSTREAM_COUNT during a main reset");
    reg_expect(ADDR_BYTE_COUNT, 0, "BYTE_COUNT during a main reset");
    reg_write(ADDR_COMMAND, 32'h1, 4'hF, 2);
    reg_write(ADDR_STATUS, 32'h3, 4'hF, 0);
    if (aresetn || main_reset_left < 2)
      fail("bench: the main reset ended before the accesses inside it");
    batch_drain("long main reset");
    commit_batch();
    check_registers("long main reset");

    // AXI4-Lite reset alone mid-traffic
    batch_start();
    wait_output(quarter);
    w_delay_override = 8;
    fork
      axil_write(ADDR_IRQ_ENABLE, 32'h0, 4'hF, 1, 1'b0);
      begin
        while (!mon_aw_done)
          tick();
        axil_edge();
        request_axil_reset(4);
        batch_received_unknown = 1'b1;
      end
    join
    w_delay_override = 0;
    if (write_ok)
      fail("a write with an AXI4-Lite reset between AW and W got a response");
    wait_axil_reset_last_edge();
    axil_write(ADDR_IRQ_ENABLE, 32'h1, 4'hF, 2, 1'b1);
    if (!write_ok)
      fail("write in the first AXI4-Lite cycle after an AXI4-Lite reset got no response");
    irq_enable = 2'b01;
    reg_expect(ADDR_IRQ_ENABLE, 1, "IRQ_ENABLE written right after an AXI4-Lite reset");
    batch_drain("AXI4-Lite reset mid-traffic");
    commit_batch();
    check_registers("AXI4-Lite reset mid-traffic");

    // read abandoned at an AXI4-Lite reset
    axil_edge();
    fork
      axil_read(ADDR_ID, 1'b1);
      request_axil_reset(4);
    join
    if (read_ok)
      fail("a read at an AXI4-Lite reset got a response");
    wait_resets_done();
    base_received_known = 1'b1;
    check_registers("read abandoned at an AXI4-Lite reset");

    // both resets mid-traffic
    set_irq_enable(2'b11);
    batch_start();
    wait_output(3 * quarter);
    axil_edge();
    request_main_reset(8, 1'b1);
    request_axil_reset(4);
    wait_axil_reset_last_edge();
    axil_read(ADDR_ID, 1'b1);
    if (!read_ok || read_data != ID_VALUE)
      fail("read in the first AXI4-Lite cycle after both resets");
    batch_drain("both resets mid-traffic");
    commit_batch();
    check_registers("both resets mid-traffic");

    // resets around commands between the domains
    set_traffic(READY_ALWAYS, 100, 1, 0, 1);
    for (int kind = KIND_MAIN; kind <= KIND_BOTH; kind++)
      for (int offset = -4; offset <= 10; offset++)
        if (kind == KIND_MAIN || offset % 2 == 0)
          crossing_reset(kind, offset, seed % 2 == 0);
    run_case("error_1", "after the crossing sweep");
    clear_counters();
    clear_flags(2'b11);
    check_registers("COMMAND and W1C after the crossing sweep");
  endtask

  // One reset against a COMMAND clear or a W1C, with the offset in clk cycles from the start of the write.
  task automatic crossing_reset(int kind, int offset, bit command);
    logic [31:0] counts [3];
    string where;
    where = $sformatf("%s %s reset at offset %0d", command ? "COMMAND" : "W1C",
                      kind == KIND_MAIN ? "main" : kind == KIND_AXIL ? "AXI4-Lite" : "both", offset);
    set_irq_enable(2'b11);
    if (command) begin
      run_case("error_1", {where, ", traffic before"});
    end else begin
      batch_begin();
      load_bad_block("beat of type 0 with TLAST", {1'b1, 128'd0}, 4'd1);
      batch_run({where, ", flags set before"});
    end
    axil_edge();
    fork
      begin
        repeat (4) tick();
        axil_write(command ? ADDR_COMMAND : ADDR_STATUS, command ? 32'h1 : 32'h3, 4'hF, 0, 1'b1);
      end
      begin
        repeat (4 + offset) tick();
        if (kind != KIND_AXIL)
          request_main_reset(8, 1'b0);
        if (kind != KIND_MAIN)
          request_axil_reset(4);
      end
    join
    if (kind == KIND_MAIN && !write_ok)
      fail({where, ": the write got no response"});
    wait_resets_done();
    repeat (4) tick();
    if (kind == KIND_AXIL && command) begin
      reg_read(ADDR_BLOCK_COUNT, counts[0]);
      reg_read(ADDR_SUBSTREAM_COUNT, counts[1]);
      reg_read(ADDR_BYTE_COUNT, counts[2]);
      if (counts[0] == 0 && counts[1] == 0 && counts[2] == 0) begin
        base_blocks = 0;
        base_substreams = 0;
        base_bytes = 0;
      end else if (counts[0] != base_blocks || counts[1] != base_substreams || counts[2] != base_bytes) begin
        fail($sformatf("%s: counters %0d %0d %0d are neither cleared nor kept", where, counts[0], counts[1], counts[2]));
      end
    end
    check_registers(where);
  endtask

endmodule
