// Scan shift bench on the stitched netlist

`timescale 1ns / 10ps

module ansd_scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int MARGIN = 256;
  localparam int MAX_CYCLES = 4096;

  logic clk = 1'b0;
  logic s_axil_aclken = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  ansd_top dut (
    .clk(clk),
    .aresetn(1'b1),
    .s_axil_aclken(s_axil_aclken),
    .s_axil_aresetn(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .s_axis_tdata(128'd0),
    .s_axis_tvalid(1'b0),
    .s_axis_tlast(1'b0),
    .m_axis_tready(1'b0),
    .s_axil_awaddr(12'd0),
    .s_axil_awvalid(1'b0),
    .s_axil_wdata(32'd0),
    .s_axil_wstrb(4'd0),
    .s_axil_wvalid(1'b0),
    .s_axil_bready(1'b0),
    .s_axil_araddr(12'd0),
    .s_axil_arvalid(1'b0),
    .s_axil_rready(1'b0)
  );

  // Shift clock
  always #5 clk = ~clk;

  int length [CHAINS];
  logic [CHAINS-1:0] shifted_in [MAX_CYCLES];
  logic [CHAINS-1:0] shifted_out [MAX_CYCLES];
  logic [31:0] lfsr [CHAINS];
  int cycles;
  int failures;

  // Whether scan_out of a chain follows scan_in after exactly stages flops,
  // inverted when the stage count is odd
  function automatic bit follows(int chain, int stages, bit invert);
    for (int k = stages - 1; k < cycles; k++) begin
      if (shifted_out[k][chain] !== (shifted_in[k-stages+1][chain] ^ invert)) return 0;
    end
    return 1;
  endfunction

  initial begin
    int longest;
    int given;

    longest = 0;
    for (int i = 0; i < CHAINS; i++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", i), given) || given < 1)
        $fatal(1, "scan_shift: no length for chain %0d", i);
      length[i] = given;
      longest = length[i] > longest ? length[i] : longest;
      lfsr[i] = 32'h1234_5678 ^ (32'h9E37_79B9 * (i + 1));
    end
    cycles = longest + MARGIN;
    if (cycles > MAX_CYCLES) $fatal(1, "scan_shift: chains longer than %0d cycles", MAX_CYCLES - MARGIN);

    // Settle the clock gate latches with scan_en high before the first edge
    repeat (2) @(negedge clk);

    // Shift
    // Each chain gets its own xorshift sequence. scan_in changes and
    // scan_out is sampled at the falling edge, away from the shift edge.
    for (int k = 0; k < cycles; k++) begin
      for (int i = 0; i < CHAINS; i++) begin
        lfsr[i] ^= lfsr[i] << 13;
        lfsr[i] ^= lfsr[i] >> 17;
        lfsr[i] ^= lfsr[i] << 5;
        scan_in[i] = lfsr[i][0];
      end
      shifted_in[k] = scan_in;
      s_axil_aclken = ~s_axil_aclken;
      @(negedge clk);
      shifted_out[k] = scan_out;
    end

    // Check each chain
    failures = 0;
    for (int i = 0; i < CHAINS; i++) begin
      bit invert;
      int found;
      bit found_invert;

      invert = length[i] % 2;
      if (follows(i, length[i], invert)) begin
        $display("chain %0d PASS %0d stages, %0s", i, length[i], invert ? "inverted" : "true");
        continue;
      end
      failures++;
      found = 0;
      for (int stages = 1; stages < cycles - MARGIN / 2 && found == 0; stages++) begin
        for (int polarity = 0; polarity < 2 && found == 0; polarity++) begin
          if (follows(i, stages, polarity)) begin
            found = stages;
            found_invert = polarity;
          end
        end
      end
      if (found != 0)
        $display("chain %0d FAIL expected %0d stages, %0s, but scan_out follows scan_in after %0d stages, %0s",
                 i, length[i], invert ? "inverted" : "true", found, found_invert ? "inverted" : "true");
      else
        $display("chain %0d FAIL expected %0d stages, %0s, but scan_out never follows scan_in",
                 i, length[i], invert ? "inverted" : "true");
    end

    if (failures != 0) $fatal(1, "scan_shift: %0d of %0d chains failed", failures, CHAINS);
    $display("scan_shift: %0d chains passed in %0d cycles", CHAINS, cycles);
    $finish;
  end

endmodule
