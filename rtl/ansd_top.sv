// Amesburyite-ANSD top level: ports, reset pipelines, AXI4-Lite clock gate and wiring

module ansd_top #(
  parameter int LANES = 6
) (
  input  logic         clk,
  input  logic         aresetn,

  input  logic [127:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  input  logic         s_axis_tlast,
  output logic         s_axis_tready,

  output logic [127:0] m_axis_tdata,
  output logic [15:0]  m_axis_tkeep,
  output logic [7:0]   m_axis_tdest,
  output logic         m_axis_tlast,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,

  input  logic         s_axil_aclken,
  input  logic         s_axil_aresetn,
  input  logic [11:0]  s_axil_awaddr,
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  output logic [1:0]   s_axil_bresp,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  input  logic [11:0]  s_axil_araddr,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,
  output logic         irq,

  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  localparam int LANE_BITS = $clog2(LANES);

  // Scan chains are stitched in the flow.
  assign scan_out = 16'd0;

  // Inputs that no register uses
  logic [52:0] unused_inputs;

  assign unused_inputs = {scan_in, s_axil_awaddr[1:0], s_axil_araddr[1:0], s_axil_wdata[31:2], s_axil_wstrb[3:1]};

  // Clocks and resets

  logic reset;
  logic axil_reset;
  logic axil_clk;
  logic aclken_q;

  // The capture register of s_axil_aclken has no reset, so that the gate
  // follows the port's phase from the first cycle, in every reset.
  always_ff @(posedge clk) begin
    aclken_q <= s_axil_aclken;
  end

  ansd_clock_gate axil_gate (
    .clock      (clk),
    .enable     (~aclken_q),
    .test_enable(scan_en),
    .gated_clock(axil_clk)
  );

  ansd_reset_sync main_reset_sync (
    .clock  (clk),
    .reset_n(aresetn),
    .reset  (reset)
  );

  ansd_reset_sync axil_reset_sync (
    .clock  (axil_clk),
    .reset_n(s_axil_aresetn),
    .reset  (axil_reset)
  );

  // The gate enable equals s_axil_aclken only while the port alternates,
  // which it must do in every reset too, so the check is never disabled. It
  // starts at the second edge, the first at which aclken_q holds a capture.
  aclken_alternates: assert property (@(posedge clk) !$past(1'b1) || s_axil_aclken != aclken_q);

  // Parser

  logic [LANES-1:0]           fifo_write;
  logic [127:0]               fifo_data;
  logic [LANES-1:0]           fifo_space;
  logic [LANES-1:0]           descriptor_write;
  logic                       descriptor_half;
  logic [65:0]                descriptor;
  logic                       build_valid;
  logic                       build_ready;
  logic [LANE_BITS-1:0]       build_lane;
  logic                       build_half;
  logic                       build_bank;
  logic                       build_done;
  logic                       build_done_bank;
  logic                       counts_write;
  logic [7:0]                 counts_address;
  logic [31:0]                counts_data;
  logic [LANES-1:0]           packet_done;
  logic                       error_event;
  logic [3:0]                 error_code;
  logic                       block_event;
  logic                       parser_busy;

  ansd_in_parser #(
    .LANES(LANES)
  ) parser (
    .clk             (clk),
    .reset           (reset),
    .aresetn         (aresetn),
    .scan_en         (scan_en),
    .s_axis_tdata    (s_axis_tdata),
    .s_axis_tvalid   (s_axis_tvalid),
    .s_axis_tlast    (s_axis_tlast),
    .s_axis_tready   (s_axis_tready),
    .fifo_write      (fifo_write),
    .fifo_data       (fifo_data),
    .fifo_space      (fifo_space),
    .descriptor_write(descriptor_write),
    .descriptor_half (descriptor_half),
    .descriptor      (descriptor),
    .build_valid     (build_valid),
    .build_ready     (build_ready),
    .build_lane      (build_lane),
    .build_half      (build_half),
    .build_bank      (build_bank),
    .build_done      (build_done),
    .build_done_bank (build_done_bank),
    .counts_write    (counts_write),
    .counts_address  (counts_address),
    .counts_data     (counts_data),
    .packet_done     (packet_done),
    .error_event     (error_event),
    .error_code      (error_code),
    .block_event     (block_event),
    .busy            (parser_busy)
  );

  // Counts macro and table builder

  logic                   counts_read;
  logic [7:0]             counts_read_address;
  logic                   counts_granted;
  logic [31:0]            counts_read_data;
  logic [7:0]             table_write_address;
  logic [63:0]            table_write_data;
  logic [LANES-1:0][1:0]  table_write_enable;
  logic [LANES-1:0][1:0]  table_free;
  logic [LANES-1:0][1:0]  table_done;

  ansd_counts_ram counts_ram (
    .clk                (clk),
    .counts_write       (counts_write),
    .counts_address     (counts_address),
    .counts_data        (counts_data),
    .counts_read        (counts_read),
    .counts_read_address(counts_read_address),
    .counts_granted     (counts_granted),
    .counts_read_data   (counts_read_data)
  );

  ansd_table_builder #(
    .LANES(LANES)
  ) builder (
    .clk                (clk),
    .reset              (reset),
    .scan_en            (scan_en),
    .build_valid        (build_valid),
    .build_ready        (build_ready),
    .build_lane         (build_lane),
    .build_half         (build_half),
    .build_bank         (build_bank),
    .table_free         (table_free),
    .counts_read        (counts_read),
    .counts_read_address(counts_read_address),
    .counts_granted     (counts_granted),
    .counts_read_data   (counts_read_data),
    .table_write_address(table_write_address),
    .table_write_data   (table_write_data),
    .table_write_enable (table_write_enable),
    .build_done         (build_done),
    .build_done_bank    (build_done_bank),
    .table_done         (table_done)
  );

  // Lanes with their FIFOs and table macros

  logic [LANES-1:0]      byte_valid;
  logic [LANES-1:0][7:0] byte_data;
  logic [LANES-1:0]      byte_last;
  logic [LANES-1:0]      byte_empty;
  logic [LANES-1:0][7:0] byte_dest;
  logic [LANES-1:0]      staging_full;
  logic [LANES-1:0]      length_error;
  logic [LANES-1:0]      lane_busy;

  for (genvar lane = 0; lane < LANES; lane++) begin : lanes
    logic             word_valid;
    logic [31:0]      word_data;
    logic             word_take;
    logic [7:0]       table_read_address;
    logic [1:0][63:0] table_read_data;

    ansd_refill_fifo fifo (
      .clk       (clk),
      .reset     (reset),
      .scan_en   (scan_en),
      .fifo_write(fifo_write[lane]),
      .fifo_data (fifo_data),
      .fifo_space(fifo_space[lane]),
      .word_valid(word_valid),
      .word_data (word_data),
      .word_take (word_take)
    );

    for (genvar half = 0; half < 2; half++) begin : halves
      ansd_table_ram table_ram (
        .clk          (clk),
        .write_enable (table_write_enable[lane][half]),
        .write_address(table_write_address),
        .write_data   (table_write_data),
        .read_address (table_read_address),
        .read_data    (table_read_data[half])
      );
    end

    ansd_lane decoder (
      .clk               (clk),
      .reset             (reset),
      .scan_en           (scan_en),
      .descriptor_write  (descriptor_write[lane]),
      .descriptor_half   (descriptor_half),
      .descriptor        (descriptor),
      .table_done        (table_done[lane]),
      .table_free        (table_free[lane]),
      .table_read_address(table_read_address),
      .table_read_data   (table_read_data),
      .word_valid        (word_valid),
      .word_data         (word_data),
      .word_take         (word_take),
      .byte_valid        (byte_valid[lane]),
      .byte_data         (byte_data[lane]),
      .byte_last         (byte_last[lane]),
      .byte_empty        (byte_empty[lane]),
      .byte_dest         (byte_dest[lane]),
      .staging_full      (staging_full[lane]),
      .length_error      (length_error[lane]),
      .busy              (lane_busy[lane])
    );
  end

  // Output packer

  logic packer_busy;

  ansd_out_packer #(
    .LANES(LANES)
  ) packer (
    .clk          (clk),
    .reset        (reset),
    .aresetn      (aresetn),
    .scan_en      (scan_en),
    .byte_valid   (byte_valid),
    .byte_data    (byte_data),
    .byte_last    (byte_last),
    .byte_empty   (byte_empty),
    .byte_dest    (byte_dest),
    .staging_full (staging_full),
    .packet_done  (packet_done),
    .m_axis_tdata (m_axis_tdata),
    .m_axis_tkeep (m_axis_tkeep),
    .m_axis_tdest (m_axis_tdest),
    .m_axis_tlast (m_axis_tlast),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .busy         (packer_busy)
  );

  // Registers

  ansd_axil_regs #(
    .LANES(LANES)
  ) registers (
    .clk           (clk),
    .axil_clk      (axil_clk),
    .reset         (reset),
    .axil_reset    (axil_reset),
    .s_axil_aresetn(s_axil_aresetn),
    .scan_en       (scan_en),
    .s_axil_awaddr (s_axil_awaddr[11:2]),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_wdata  (s_axil_wdata[1:0]),
    .s_axil_wstrb  (s_axil_wstrb[0]),
    .s_axil_wvalid (s_axil_wvalid),
    .s_axil_wready (s_axil_wready),
    .s_axil_bresp  (s_axil_bresp),
    .s_axil_bvalid (s_axil_bvalid),
    .s_axil_bready (s_axil_bready),
    .s_axil_araddr (s_axil_araddr[11:2]),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_rdata  (s_axil_rdata),
    .s_axil_rresp  (s_axil_rresp),
    .s_axil_rvalid (s_axil_rvalid),
    .s_axil_rready (s_axil_rready),
    .irq           (irq),
    .error_event   (error_event),
    .error_code    (error_code),
    .length_error  (length_error),
    .block_event   (block_event),
    .busy          (parser_busy | packer_busy | (|lane_busy)),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tkeep  (m_axis_tkeep)
  );

endmodule
