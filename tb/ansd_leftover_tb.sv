`timescale 1ns/1ps

// Bench of ansd_top for payload left over after a substream's last byte
module ansd_leftover_tb;

  localparam int LANES = 6;
  localparam int SUBSTREAMS = 2 * LANES;
  localparam int ROUNDS = 3;
  localparam int MAX_BEATS = 1024;
  localparam longint STALL_LIMIT = 5000;
  localparam real RUN_LIMIT_CYCLES = 200000.0;

  localparam logic [11:0] ADDR_STATUS = 12'h00C;
  localparam logic [11:0] ADDR_ERROR_CODE = 12'h010;
  localparam logic [11:0] ADDR_BLOCK_COUNT = 12'h018;
  localparam logic [11:0] ADDR_SUBSTREAM_COUNT = 12'h01C;
  localparam logic [11:0] ADDR_BYTE_COUNT = 12'h020;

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
  int unsigned seed;
  real period_ns;
  real phase_a;
  real phase_b;
  longint cycle;
  int error_count;
  int unsigned random_state;

  function automatic int unsigned random_value(int unsigned range);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state % range;
  endfunction

  // Verdict
  task automatic finish_run();
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL leftover: %0d errors", error_count);
    $finish;
  endtask

  task automatic fail(string message);
    error_count++;
    $display("BENCH FAIL leftover: %s (cycle %0d)", message, cycle);
    if (error_count >= 8)
      finish_run();
  endtask

  // Stream state
  logic [128:0] in_beat [MAX_BEATS];
  int in_total;
  int in_pos;
  bit in_fire;
  int gap_pct;
  int ready_pct;
  logic [152:0] expected [256][$];
  int expected_left;
  longint last_progress;
  bit checks_on;

  // Registers as the specification gives them
  logic [31:0] blocks;
  logic [31:0] substreams;
  logic [31:0] bytes;

  initial begin
    clk = 1'b0;
    cycle = 0;
    error_count = 0;
    checks_on = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.176;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_state = (seed * 32'h9E3779B9) | 32'h1;
    phase_a = period_ns * 0.05;
    phase_b = period_ns * 0.10;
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
    in_total = 0;
    in_pos = 0;
    in_fire = 1'b0;
    gap_pct = 0;
    ready_pct = 100;
    expected_left = 0;
    last_progress = 0;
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

  // Drive after each clk edge. The AXI4-Lite reset changes only after an AXI4-Lite edge.
  task automatic drive_loop();
    forever begin
      @(posedge clk);
      #(phase_b);
      if (cycle >= 12)
        aresetn = 1'b1;
      if (s_axil_aclken && cycle >= 12)
        s_axil_aresetn = 1'b1;
      s_axil_aclken = ~s_axil_aclken;

      if (in_fire)
        in_pos++;
      if (!(s_axis_tvalid && !in_fire)) begin
        if (aresetn && in_pos < in_total && random_value(100) >= gap_pct) begin
          s_axis_tvalid = 1'b1;
          {s_axis_tlast, s_axis_tdata} = in_beat[in_pos];
        end else begin
          s_axis_tvalid = 1'b0;
          s_axis_tlast = 1'b0;
          s_axis_tdata = '0;
        end
      end
      m_axis_tready = random_value(100) < ready_pct;
    end
  endtask

  // Stream monitor at the falling edge, where the coming edge's transfers are known
  always @(negedge clk) begin
    logic [152:0] beat;
    logic [152:0] want;
    in_fire = aresetn && s_axis_tvalid && s_axis_tready;
    if (in_fire)
      last_progress = cycle;
    if (checks_on && aresetn && m_axis_tvalid && m_axis_tready) begin
      last_progress = cycle;
      beat = {m_axis_tlast, m_axis_tdest, m_axis_tkeep, m_axis_tdata};
      if (expected[m_axis_tdest].size() == 0) begin
        fail($sformatf("unexpected output beat on tdest %0d", m_axis_tdest));
      end else begin
        want = expected[m_axis_tdest].pop_front();
        expected_left--;
        if (beat[152:128] != want[152:128])
          fail($sformatf("tdest %0d: keep %h last %b, expected keep %h last %b",
                         m_axis_tdest, beat[143:128], beat[152], want[143:128], want[152]));
        for (int b = 0; b < 16; b++)
          if (want[128 + b] && beat[8 * b +: 8] != want[8 * b +: 8])
            fail($sformatf("tdest %0d: byte %0d is %h, expected %h", m_axis_tdest, b, beat[8 * b +: 8],
                           want[8 * b +: 8]));
      end
    end
  end

  // AXI4-Lite master. Handshakes are sampled at the falling edge before each AXI4-Lite edge.
  task automatic axil_sample();
    do
      @(negedge clk);
    while (!s_axil_aclken);
  endtask

  task automatic axil_next();
    @(posedge clk);
    #(phase_a);
  endtask

  task automatic reg_write(logic [11:0] address, logic [31:0] data);
    bit aw_fire;
    bit w_fire;
    bit b_fire;
    s_axil_awaddr = address;
    s_axil_wdata = data;
    s_axil_wstrb = 4'hF;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    s_axil_bready = 1'b1;
    for (int edges = 0; edges < 64; edges++) begin
      axil_sample();
      aw_fire = s_axil_awvalid && s_axil_awready;
      w_fire = s_axil_wvalid && s_axil_wready;
      b_fire = s_axil_bvalid && s_axil_bready;
      if (b_fire && s_axil_bresp != 2'b00)
        fail($sformatf("write to %h: bresp %0d", address, s_axil_bresp));
      axil_next();
      if (aw_fire)
        s_axil_awvalid = 1'b0;
      if (w_fire)
        s_axil_wvalid = 1'b0;
      if (b_fire) begin
        s_axil_bready = 1'b0;
        return;
      end
    end
    fail($sformatf("write to %h: no response after 64 AXI4-Lite cycles", address));
    finish_run();
  endtask

  task automatic reg_read(logic [11:0] address, output logic [31:0] data);
    bit ar_fire;
    bit r_fire;
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    s_axil_rready = 1'b1;
    for (int edges = 0; edges < 64; edges++) begin
      axil_sample();
      ar_fire = s_axil_arvalid && s_axil_arready;
      r_fire = s_axil_rvalid && s_axil_rready;
      data = s_axil_rdata;
      if (r_fire && s_axil_rresp != 2'b00)
        fail($sformatf("read of %h: rresp %0d", address, s_axil_rresp));
      axil_next();
      if (ar_fire)
        s_axil_arvalid = 1'b0;
      if (r_fire) begin
        s_axil_rready = 1'b0;
        return;
      end
    end
    fail($sformatf("read of %h: no response after 64 AXI4-Lite cycles", address));
    finish_run();
  endtask

  task automatic reg_expect(logic [11:0] address, logic [31:0] value, string what);
    logic [31:0] data;
    reg_read(address, data);
    if (data != value)
      fail($sformatf("%s: register %h reads %h, expected %h", what, address, data, value));
  endtask

  // Blocks with a count of 2 on every symbol. Each step then reads 8 bits, and with zero payload bits
  // state x moves to 256 times its bit 0. The symbol of state x is the m with 101 m = x[8:1] modulo
  // 256, and 109 is the inverse of 101.
  function automatic logic [7:0] symbol_of(logic [8:0] state);
    return 8'((32'(state[8:1]) * 109) % 256);
  endfunction

  // With excess set, every substream declares and sends 64 to 256 zero bits beyond the 8 a byte
  // that it uses. The window holds at most 40 bits, so each lane has whole words to drop after its
  // last byte. Otherwise each substream has exactly 8 bits a byte, and some have no bytes at all.
  task automatic load_block(bit excess);
    int lengths [SUBSTREAMS];
    logic [23:0] bits [SUBSTREAMS];
    logic [8:0] states [2];
    logic [15:0] keep;
    logic [127:0] data;
    int beats;
    in_total = 0;
    in_pos = 0;
    in_beat[in_total++] = {1'b0, 96'd0, 16'(SUBSTREAMS), 8'(LANES), 8'h01};
    for (int i = 0; i < SUBSTREAMS; i++) begin
      lengths[i] = excess || random_value(4) != 0 ? 1 + int'(random_value(40)) : 0;
      bits[i] = 24'(8 * lengths[i]) + (excess ? 24'(64 + random_value(193)) : 24'd0);
      states[0] = 9'(random_value(512));
      states[1] = 9'(random_value(512));
      in_beat[in_total++] = {1'b0, 39'd0, states[1], 7'd0, states[0], 8'd0, bits[i], 16'(lengths[i]),
                             8'(i), 8'h02};
      for (int j = 0; j < 32; j++)
        in_beat[in_total++] = {1'b0, {8{16'd2}}};

      // expected packet
      for (int k = 0; k == 0 || k < lengths[i]; k += 16) begin
        keep = '0;
        data = '0;
        for (int b = 0; b < 16 && k + b < lengths[i]; b++) begin
          data[8 * b +: 8] = symbol_of(states[(k + b) % 2]);
          states[(k + b) % 2] = {states[(k + b) % 2][0], 8'd0};
          keep[b] = 1'b1;
        end
        expected[i].push_back({k + 16 >= lengths[i], 8'(i), keep, data});
        expected_left++;
      end
      substreams++;
      bytes += 32'(lengths[i]);
    end

    // one chunk of zero beats for each substream with payload
    for (int i = 0; i < SUBSTREAMS; i++)
      if (bits[i] > 0) begin
        beats = (int'(bits[i]) + 127) / 128;
        in_beat[in_total++] = {1'b0, 109'd0, 3'(beats - 1), 8'(i), 8'h03};
        for (int j = 0; j < beats; j++)
          in_beat[in_total++] = {1'b0, 128'd0};
      end
    in_beat[in_total - 1][128] = 1'b1;
    blocks++;
  endtask

  task automatic run_block(bit excess, string what);
    logic [31:0] status;
    int polls;
    load_block(excess);
    last_progress = cycle;
    while (in_pos < in_total || expected_left > 0) begin
      @(posedge clk);
      if (cycle - last_progress > STALL_LIMIT) begin
        fail($sformatf("%s: no stream transfer for %0d cycles, %0d of %0d input beats taken, %0d output beats missing",
                       what, STALL_LIMIT, in_pos, in_total, expected_left));
        finish_run();
      end
    end
    #(phase_a);
    status = 32'h100;
    for (polls = 0; polls < 64 && status[8]; polls++)
      reg_read(ADDR_STATUS, status);
    if (status[8])
      fail($sformatf("%s: STATUS.busy stays high after the last output beat", what));
    repeat (16) @(posedge clk);
    #(phase_a);
    reg_expect(ADDR_STATUS, {30'd0, 1'b1, excess}, {what, ", STATUS"});
    reg_expect(ADDR_ERROR_CODE, excess ? 32'd10 : 32'd0, {what, ", ERROR_CODE"});
    reg_expect(ADDR_BLOCK_COUNT, blocks, {what, ", BLOCK_COUNT"});
    reg_expect(ADDR_SUBSTREAM_COUNT, substreams, {what, ", SUBSTREAM_COUNT"});
    reg_expect(ADDR_BYTE_COUNT, bytes, {what, ", BYTE_COUNT"});
  endtask

  // Each round sends a block with leftover payload on every lane and table half, clears the flags
  // and, with no reset between, a block that uses its payload exactly and must raise no error.
  task automatic run_test();
    $display("test leftover seed %0d period %0.3f ns", seed, period_ns);
    blocks = 0;
    substreams = 0;
    bytes = 0;
    while (!(aresetn && s_axil_aresetn))
      @(posedge clk);
    repeat (4) @(posedge clk);
    #(phase_a);
    checks_on = 1'b1;
    for (int round = 0; round < ROUNDS; round++) begin
      gap_pct = int'(random_value(40));
      ready_pct = 50 + int'(random_value(51));
      run_block(1'b1, $sformatf("round %0d, leftover payload", round));
      reg_write(ADDR_STATUS, 32'd3);
      reg_expect(ADDR_STATUS, 32'd0, $sformatf("round %0d, STATUS after clearing the flags", round));
      reg_expect(ADDR_ERROR_CODE, 32'd0, $sformatf("round %0d, ERROR_CODE after clearing the flags", round));
      run_block(1'b0, $sformatf("round %0d, exact payload", round));
      reg_write(ADDR_STATUS, 32'd3);
    end
    $display("test leftover done at cycle %0d", cycle);
    finish_run();
  endtask

endmodule
