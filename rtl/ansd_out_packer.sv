// Output packer. Each lane writes its bytes into a fill buffer, from byte 0
// up, and the buffer is complete once it is full or holds the last byte of
// its substream. A complete fill buffer moves into the lane's empty send
// buffer in one cycle, while the lane may already write its next byte 0.
// A round-robin arbiter moves one send buffer a cycle into the output
// register slice, which loads whenever it is empty or its beat is being taken.

module ansd_out_packer #(
  parameter int LANES = 6
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  aresetn,
  input  logic                  scan_en,

  input  logic [LANES-1:0]      byte_valid,
  input  logic [LANES-1:0][7:0] byte_data,
  input  logic [LANES-1:0]      byte_last,
  input  logic [LANES-1:0]      byte_empty,
  input  logic [LANES-1:0][7:0] byte_dest,
  output logic [LANES-1:0]      staging_full,

  output logic [LANES-1:0]      packet_done,

  output logic [127:0]          m_axis_tdata,
  output logic [15:0]           m_axis_tkeep,
  output logic [7:0]            m_axis_tdest,
  output logic                  m_axis_tlast,
  output logic                  m_axis_tvalid,
  input  logic                  m_axis_tready,

  output logic                  busy
);

  logic [LANES-1:0]        lane_ready;
  logic [LANES-1:0]        lane_holds;
  logic [LANES-1:0]        grant;
  logic [LANES-1:0]        send;
  logic [LANES-1:0][127:0] send_data;
  logic [LANES-1:0][15:0]  send_keep;
  logic [LANES-1:0][7:0]   send_dest;
  logic [LANES-1:0]        send_last;
  logic                    slice_load;
  logic                    slice_take;

  // Staging buffers

  for (genvar lane = 0; lane < LANES; lane++) begin : staging
    logic         write;
    logic         data_write;
    logic [4:0]   position;
    logic [4:0]   fill_count_next;
    logic         complete;
    logic         move;
    logic         fill_ready;
    logic [4:0]   fill_count;
    logic         fill_last;
    logic [7:0]   fill_dest;
    logic [127:0] fill_data;
    logic         send_valid;
    logic [15:0]  send_keep_q;
    logic         send_last_q;
    logic [7:0]   send_dest_q;
    logic [127:0] send_data_q;
    logic         fill_ready_next;
    logic         send_valid_next;
    logic         dest_clock;
    logic         send_clock;

    // The lane writes only when it may, so a write to a complete fill
    // buffer always meets its move into the send buffer.
    assign write = byte_valid[lane];
    assign data_write = write & ~byte_empty[lane];
    assign position = fill_ready ? 5'd0 : fill_count;
    assign fill_count_next = position + {4'd0, data_write};
    assign complete = write && (byte_last[lane] || fill_count_next == 5'd16);
    assign move = fill_ready && !send_valid;
    assign fill_ready_next = complete || (fill_ready && !move);
    assign send_valid_next = move || (send_valid && !send[lane]);

    always_ff @(posedge clk) begin
      if (reset) begin
        fill_ready <= 1'b0;
        fill_count <= 5'd0;
        fill_last <= 1'b0;
        send_valid <= 1'b0;
        staging_full[lane] <= 1'b0;
      end else begin
        fill_ready <= fill_ready_next;
        if (write) begin
          fill_count <= fill_count_next;
          fill_last <= byte_last[lane];
        end else if (move) begin
          fill_count <= 5'd0;
        end
        send_valid <= send_valid_next;
        staging_full[lane] <= fill_ready_next && send_valid_next;
      end
    end

    ansd_clock_gate dest_gate (
      .clock      (clk),
      .enable     (write),
      .test_enable(scan_en),
      .gated_clock(dest_clock)
    );

    always_ff @(posedge dest_clock) begin
      fill_dest <= byte_dest[lane];
    end

    // One gate per byte, so that a byte is written without a data mux
    for (genvar index = 0; index < 16; index++) begin : bytes
      logic [7:0] stored;
      logic       byte_clock;

      ansd_clock_gate byte_gate (
        .clock      (clk),
        .enable     (data_write && position == 5'(index)),
        .test_enable(scan_en),
        .gated_clock(byte_clock)
      );

      always_ff @(posedge byte_clock) begin
        stored <= byte_data[lane];
      end

      assign fill_data[8 * index +: 8] = stored;
    end

    ansd_clock_gate send_gate (
      .clock      (clk),
      .enable     (move),
      .test_enable(scan_en),
      .gated_clock(send_clock)
    );

    always_ff @(posedge send_clock) begin
      send_data_q <= fill_data;
      for (int index = 0; index < 16; index++) begin
        send_keep_q[index] <= fill_count > 5'(index);
      end
      send_last_q <= fill_last;
      send_dest_q <= fill_dest;
    end

    assign lane_ready[lane] = send_valid;
    assign lane_holds[lane] = send_valid || fill_ready || fill_count != 5'd0;
    assign send_data[lane] = send_data_q;
    assign send_keep[lane] = send_keep_q;
    assign send_dest[lane] = send_dest_q;
    assign send_last[lane] = send_last_q;
  end

  // Round-robin arbiter. The mask marks the lanes after the last grant, and
  // the lowest ready lane under it wins before any lane below it.

  logic [LANES-1:0] priority_mask;
  logic [LANES-1:0] masked;
  logic [LANES-1:0] candidates;

  assign masked = lane_ready & priority_mask;
  assign candidates = masked != '0 ? masked : lane_ready;
  assign grant = candidates & (~candidates + 1'b1);
  assign slice_load = !m_axis_tvalid || m_axis_tready;
  assign slice_take = slice_load && lane_ready != '0;
  assign send = grant & {LANES{slice_load}};

  always_ff @(posedge clk) begin
    if (reset) begin
      priority_mask <= '1;
      packet_done <= '0;
      busy <= 1'b0;
    end else begin
      if (slice_take) begin
        priority_mask <= ~(grant | (grant - 1'b1));
      end
      for (int lane = 0; lane < LANES; lane++) begin
        packet_done[lane] <= send[lane] && send_last[lane];
      end
      busy <= lane_holds != '0 || m_axis_tvalid;
    end
  end

  // Output register slice

  logic [127:0] beat_data;
  logic [15:0]  beat_keep;
  logic [7:0]   beat_dest;
  logic         beat_last;
  logic         slice_clock;

  always_comb begin
    beat_data = '0;
    beat_keep = '0;
    beat_dest = '0;
    beat_last = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (grant[lane]) begin
        beat_data = beat_data | send_data[lane];
        beat_keep = beat_keep | send_keep[lane];
        beat_dest = beat_dest | send_dest[lane];
        beat_last = beat_last | send_last[lane];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset || !aresetn) begin
      m_axis_tvalid <= 1'b0;
    end else if (slice_load) begin
      m_axis_tvalid <= lane_ready != '0;
    end
  end

  // The slice gate takes m_axis_tready through its enable alone, which keeps
  // the port off the 153 data inputs. It also opens in reset, so that TKEEP,
  // TDEST and TLAST are known before the first beat.
  ansd_clock_gate slice_gate (
    .clock      (clk),
    .enable     (slice_take || reset),
    .test_enable(scan_en),
    .gated_clock(slice_clock)
  );

  always_ff @(posedge slice_clock) begin
    if (reset) begin
      m_axis_tkeep <= '0;
      m_axis_tdest <= '0;
      m_axis_tlast <= 1'b0;
    end else begin
      m_axis_tkeep <= beat_keep;
      m_axis_tdest <= beat_dest;
      m_axis_tlast <= beat_last;
    end
  end

  always_ff @(posedge slice_clock) begin
    for (int position = 0; position < 16; position++) begin
      m_axis_tdata[8 * position +: 8] <= beat_keep[position] ? beat_data[8 * position +: 8] : 8'd0;
    end
  end

endmodule
