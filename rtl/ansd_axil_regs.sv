// AXI4-Lite registers. The slave, IRQ_ENABLE and irq run on the gated
// AXI4-Lite clock, while the flags, ERROR_CODE and the counters run on the
// main clock. The two clocks are synchronous, so the AXI4-Lite side reads the
// main-domain registers as levels, and its clear commands reach the main
// domain as a toggle with a level mask that the main side applies once.

module ansd_axil_regs #(
  parameter int LANES = 6
) (
  input  logic             clk,
  input  logic             axil_clk,
  input  logic             reset,
  input  logic             axil_reset,
  input  logic             s_axil_aresetn,
  input  logic             scan_en,

  input  logic [11:2]      s_axil_awaddr,
  input  logic             s_axil_awvalid,
  output logic             s_axil_awready,
  input  logic [1:0]       s_axil_wdata,
  input  logic             s_axil_wstrb,
  input  logic             s_axil_wvalid,
  output logic             s_axil_wready,
  output logic [1:0]       s_axil_bresp,
  output logic             s_axil_bvalid,
  input  logic             s_axil_bready,
  input  logic [11:2]      s_axil_araddr,
  input  logic             s_axil_arvalid,
  output logic             s_axil_arready,
  output logic [31:0]      s_axil_rdata,
  output logic [1:0]       s_axil_rresp,
  output logic             s_axil_rvalid,
  input  logic             s_axil_rready,
  output logic             irq,

  input  logic             error_event,
  input  logic [3:0]       error_code,
  input  logic [LANES-1:0] length_error,
  input  logic             block_event,
  input  logic             busy,

  input  logic             m_axis_tvalid,
  input  logic             m_axis_tready,
  input  logic             m_axis_tlast,
  input  logic [15:0]      m_axis_tkeep
);

  localparam logic [31:0] ID_VALUE = 32'h414E_5344;

  logic        command_toggle;
  logic [2:0]  command_mask;
  logic [1:0]  status_flags;
  logic        status_busy;
  logic [3:0]  first_code;
  logic [31:0] block_count;
  logic [31:0] substream_count;
  logic [31:0] byte_count;

  // AXI4-Lite handshakes

  logic       port_reset;
  logic       aw_taken;
  logic       w_taken;
  logic       ar_taken;
  logic       b_taken;
  logic       r_taken;
  logic       aw_held;
  logic       w_held;
  logic       ar_held;
  logic       aw_held_next;
  logic       w_held_next;
  logic       ar_held_next;
  logic       write_strobe;
  logic       read_strobe;

  assign port_reset = axil_reset || !s_axil_aresetn;
  assign aw_taken = s_axil_awvalid && s_axil_awready;
  assign w_taken = s_axil_wvalid && s_axil_wready;
  assign ar_taken = s_axil_arvalid && s_axil_arready;
  assign b_taken = s_axil_bvalid && s_axil_bready;
  assign r_taken = s_axil_rvalid && s_axil_rready;
  assign aw_held_next = (aw_held || aw_taken) && !b_taken;
  assign w_held_next = (w_held || w_taken) && !b_taken;
  assign ar_held_next = (ar_held || ar_taken) && !r_taken;

  // A write or read is carried out one edge after both of its parts have
  // been captured, so the port inputs only ever reach registers. The raw
  // reset blocks a write at the edge where the reset starts.
  assign write_strobe = aw_held && w_held && !s_axil_bvalid && s_axil_aresetn;
  assign read_strobe = ar_held && !s_axil_rvalid;

  assign s_axil_bresp = 2'b00;
  assign s_axil_rresp = 2'b00;

  always_ff @(posedge axil_clk) begin
    if (port_reset) begin
      aw_held <= 1'b0;
      w_held <= 1'b0;
      ar_held <= 1'b0;
      s_axil_awready <= 1'b0;
      s_axil_wready <= 1'b0;
      s_axil_arready <= 1'b0;
      s_axil_bvalid <= 1'b0;
      s_axil_rvalid <= 1'b0;
    end else begin
      aw_held <= aw_held_next;
      w_held <= w_held_next;
      ar_held <= ar_held_next;
      s_axil_awready <= !aw_held_next;
      s_axil_wready <= !w_held_next;
      s_axil_arready <= !ar_held_next;
      s_axil_bvalid <= write_strobe || (s_axil_bvalid && !s_axil_bready);
      s_axil_rvalid <= read_strobe || (s_axil_rvalid && !s_axil_rready);
    end
  end

  // Captured requests. The capture registers follow the port while their
  // ready is high, which keeps the valid inputs off the gate enables.

  logic [9:0]  write_index;
  logic [1:0]  write_data;
  logic        write_byte_enable;
  logic [9:0]  read_index;
  logic        address_clock;
  logic        read_address_clock;

  ansd_clock_gate address_gate (
    .clock      (axil_clk),
    .enable     (s_axil_awready),
    .test_enable(scan_en),
    .gated_clock(address_clock)
  );

  ansd_clock_gate read_address_gate (
    .clock      (axil_clk),
    .enable     (s_axil_arready),
    .test_enable(scan_en),
    .gated_clock(read_address_clock)
  );

  always_ff @(posedge address_clock) begin
    write_index <= s_axil_awaddr;
  end

  always_ff @(posedge axil_clk) begin
    if (s_axil_wready) begin
      write_data <= s_axil_wdata;
      write_byte_enable <= s_axil_wstrb;
    end
  end

  always_ff @(posedge read_address_clock) begin
    read_index <= s_axil_araddr;
  end

  // Configuration and commands

  logic [1:0] irq_enable;
  logic       clear_flags;
  logic       clear_counters;

  assign clear_flags = write_strobe && write_index == 10'h003 && write_byte_enable && write_data != 2'b00;
  assign clear_counters = write_strobe && write_index == 10'h005 && write_byte_enable && write_data[0];

  always_ff @(posedge axil_clk) begin
    if (axil_reset) begin
      irq_enable <= 2'b00;
      irq <= 1'b0;
    end else begin
      if (write_strobe && write_index == 10'h002 && write_byte_enable) begin
        irq_enable <= write_data;
      end
      irq <= (status_flags & irq_enable) != 2'b00;
    end
  end

  // Either reset clears both ends of the command toggle pair.
  always_ff @(posedge axil_clk) begin
    if (axil_reset || reset) begin
      command_toggle <= 1'b0;
      command_mask <= 3'b000;
    end else if (clear_flags || clear_counters) begin
      command_toggle <= ~command_toggle;
      command_mask <= {clear_counters, clear_flags ? write_data : 2'b00};
    end
  end

  // Read data

  logic [31:0] read_value;
  logic        rdata_clock;

  always_comb begin
    case (read_index)
      10'h000: read_value = ID_VALUE;
      10'h001: read_value = 32'(LANES);
      10'h002: read_value = {30'd0, irq_enable};
      10'h003: read_value = {23'd0, status_busy, 6'd0, status_flags};
      10'h004: read_value = {28'd0, first_code};
      10'h006: read_value = block_count;
      10'h007: read_value = substream_count;
      10'h008: read_value = byte_count;
      default: read_value = 32'd0;
    endcase
  end

  ansd_clock_gate rdata_gate (
    .clock      (axil_clk),
    .enable     (read_strobe),
    .test_enable(scan_en),
    .gated_clock(rdata_clock)
  );

  always_ff @(posedge rdata_clock) begin
    s_axil_rdata <= read_value;
  end

  // Main domain: command receiver

  logic command_seen;
  logic command_apply;
  logic apply_flags;
  logic apply_error;
  logic apply_counters;

  assign command_apply = command_toggle != command_seen && !axil_reset;
  assign apply_error = command_apply && command_mask[0];
  assign apply_flags = command_apply && command_mask[1];
  assign apply_counters = command_apply && command_mask[2];

  always_ff @(posedge clk) begin
    if (reset || axil_reset) begin
      command_seen <= 1'b0;
    end else begin
      command_seen <= command_toggle;
    end
  end

  // Main domain: flags and first error code. A flag set in the same cycle
  // as its clear stays set.

  logic       error_now;
  logic [3:0] error_now_code;

  assign error_now = error_event || length_error != '0;
  assign error_now_code = error_event ? error_code : 4'd10;

  always_ff @(posedge clk) begin
    if (reset || axil_reset) begin
      status_flags <= 2'b00;
      first_code <= 4'd0;
    end else begin
      if (error_now) begin
        status_flags[0] <= 1'b1;
        if (!status_flags[0] || apply_error) begin
          first_code <= error_now_code;
        end
      end else if (apply_error) begin
        status_flags[0] <= 1'b0;
        first_code <= 4'd0;
      end
      if (block_event) begin
        status_flags[1] <= 1'b1;
      end else if (apply_flags) begin
        status_flags[1] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      status_busy <= 1'b0;
    end else begin
      status_busy <= busy;
    end
  end

  // Main domain: counters. The output transfer is registered first, and a
  // clear in the same cycle as an event wins.

  logic       transfer;
  logic       transfer_last;
  logic [4:0] transfer_bytes;
  logic [4:0] keep_count;
  logic       block_clock;
  logic       substream_clock;
  logic       byte_clock;

  always_comb begin
    keep_count = 5'd0;
    for (int position = 0; position < 16; position++) begin
      keep_count = keep_count + {4'd0, m_axis_tkeep[position]};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      transfer <= 1'b0;
      transfer_last <= 1'b0;
      transfer_bytes <= 5'd0;
    end else begin
      transfer <= m_axis_tvalid && m_axis_tready;
      transfer_last <= m_axis_tlast;
      transfer_bytes <= keep_count;
    end
  end

  ansd_clock_gate block_gate (
    .clock      (clk),
    .enable     (reset | apply_counters | block_event),
    .test_enable(scan_en),
    .gated_clock(block_clock)
  );

  ansd_clock_gate substream_gate (
    .clock      (clk),
    .enable     (reset | apply_counters | (transfer & transfer_last)),
    .test_enable(scan_en),
    .gated_clock(substream_clock)
  );

  ansd_clock_gate byte_gate (
    .clock      (clk),
    .enable     (reset | apply_counters | transfer),
    .test_enable(scan_en),
    .gated_clock(byte_clock)
  );

  always_ff @(posedge block_clock) begin
    if (reset || apply_counters) begin
      block_count <= 32'd0;
    end else begin
      block_count <= block_count + 32'd1;
    end
  end

  always_ff @(posedge substream_clock) begin
    if (reset || apply_counters) begin
      substream_count <= 32'd0;
    end else begin
      substream_count <= substream_count + 32'd1;
    end
  end

  always_ff @(posedge byte_clock) begin
    if (reset || apply_counters) begin
      byte_count <= 32'd0;
    end else begin
      byte_count <= byte_count + {27'd0, transfer_bytes};
    end
  end

endmodule
