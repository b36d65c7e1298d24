// Four-state reset check of ansd_top from power-up

`timescale 1ps/1ps

module ansd_reset_x_tb;

  localparam int PERIOD = 1176;
  localparam int QUARTER = PERIOD / 4;
  localparam int RESET_CYCLES = 8;
  localparam int WINDOW = 50;
  localparam int CONTROL_OUTPUTS = 10;

  // Ports

  bit           clk;
  logic         aresetn;
  logic [127:0] s_axis_tdata;
  logic         s_axis_tvalid;
  logic         s_axis_tlast;
  logic         s_axis_tready;
  logic [127:0] m_axis_tdata;
  logic [15:0]  m_axis_tkeep;
  logic [7:0]   m_axis_tdest;
  logic         m_axis_tlast;
  logic         m_axis_tvalid;
  logic         m_axis_tready;
  logic         s_axil_aclken;
  logic         s_axil_aresetn;
  logic [11:0]  s_axil_awaddr;
  logic         s_axil_awvalid;
  logic         s_axil_awready;
  logic [31:0]  s_axil_wdata;
  logic [3:0]   s_axil_wstrb;
  logic         s_axil_wvalid;
  logic         s_axil_wready;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_bvalid;
  logic         s_axil_bready;
  logic [11:0]  s_axil_araddr;
  logic         s_axil_arvalid;
  logic         s_axil_arready;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic         s_axil_rvalid;
  logic         s_axil_rready;
  logic         irq;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  ansd_top dut (.*);

  // Reset schedule

  int aclken_first;
  int main_release;
  int axil_release;
  int check_first;
  int check_last;
  int errors;
  int checks;

  function automatic logic aclken_in(int cycle);
    return (cycle % 2 == 1) ? aclken_first[0] : !aclken_first[0];
  endfunction

  task automatic drive(int cycle);
    s_axil_aclken = aclken_in(cycle);
    aresetn = cycle > main_release;
    s_axil_aresetn = cycle > axil_release;
  endtask

  task automatic expect_known(int edge_number, string name, logic [15:0] value);
    checks++;
    if ($isunknown(value)) begin
      errors++;
      $display("ERROR: %s is %b at clk edge %0d", name, value, edge_number);
    end
  endtask

  task automatic expect_low(int edge_number, string name, logic value);
    checks++;
    if (value !== 1'b0) begin
      errors++;
      $display("ERROR: %s is %b at clk edge %0d while aresetn is low", name, value, edge_number);
    end
  endtask

  // Outputs as the next clk edge samples them
  task automatic sample(int edge_number);
    if (edge_number > 2 && edge_number <= main_release) begin
      expect_low(edge_number, "m_axis_tvalid", m_axis_tvalid);
      expect_low(edge_number, "s_axis_tready", s_axis_tready);
    end

    if (edge_number >= check_first && edge_number <= check_last) begin
      expect_known(edge_number, "s_axis_tready", 16'(s_axis_tready));
      expect_known(edge_number, "m_axis_tvalid", 16'(m_axis_tvalid));
      expect_known(edge_number, "m_axis_tlast", 16'(m_axis_tlast));
      expect_known(edge_number, "m_axis_tkeep", m_axis_tkeep);
      expect_known(edge_number, "s_axil_awready", 16'(s_axil_awready));
      expect_known(edge_number, "s_axil_wready", 16'(s_axil_wready));
      expect_known(edge_number, "s_axil_bvalid", 16'(s_axil_bvalid));
      expect_known(edge_number, "s_axil_arready", 16'(s_axil_arready));
      expect_known(edge_number, "s_axil_rvalid", 16'(s_axil_rvalid));
      expect_known(edge_number, "irq", 16'(irq));
    end
  endtask

  initial begin
    if (!$value$plusargs("aclken_first=%d", aclken_first)) begin
      aclken_first = 0;
    end

    // We release s_axil_aresetn right after the first AXI4-Lite edge that
    // ends at least eight low cycles, since it may change only there.
    main_release = RESET_CYCLES;
    axil_release = RESET_CYCLES;
    while (!aclken_in(axil_release)) begin
      axil_release++;
    end
    check_first = (main_release > axil_release ? main_release : axil_release) + 1;
    check_last = check_first + WINDOW;

    // Other inputs held at 0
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
    drive(1);

    $display("aclken high in cycle 1: %0d, aresetn released after edge %0d, s_axil_aresetn after edge %0d, checking edges %0d to %0d",
             aclken_first, main_release, axil_release, check_first, check_last);

    // Inputs change a quarter period after each rising edge, and outputs
    // are read a quarter period before the next one.
    for (int cycle = 1; cycle <= check_last; cycle++) begin
      #QUARTER drive(cycle);
      #QUARTER clk = 1'b0;
      #QUARTER sample(cycle);
      #QUARTER clk = 1'b1;
    end

    if (checks != (check_last - check_first + 1) * CONTROL_OUTPUTS + (main_release - 2) * 2) begin
      $display("FAIL: reset_x ran %0d checks, expected %0d", checks,
               (check_last - check_first + 1) * CONTROL_OUTPUTS + (main_release - 2) * 2);
      $fatal(1);
    end
    if (errors != 0) begin
      $display("FAIL: reset_x aclken_first=%0d, %0d of %0d checks failed", aclken_first, errors, checks);
      $fatal(1);
    end
    $display("PASS: reset_x aclken_first=%0d, %0d checks, control outputs known at edges %0d to %0d",
             aclken_first, checks, check_first, check_last);
    $finish;
  end

endmodule
