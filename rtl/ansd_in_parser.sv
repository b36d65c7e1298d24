// Input stream parser. Beats enter through a two-entry register slice and are
// checked against the stream format one at a time. Count beats are written
// into the counts macro one word a cycle, and a substream is accepted at its
// last count beat, which hands a descriptor to its lane and a request to the
// builder. Payload beats go through a second register stage that fans out to
// the lane FIFOs. After a format error we discard input up to TLAST and
// complete every accepted substream that still expects payload with zero
// beats, written into several FIFOs at once where they have room.

module ansd_in_parser #(
  parameter int LANES = 6
) (
  input  logic                              clk,
  input  logic                              reset,
  input  logic                              aresetn,
  input  logic                              scan_en,

  input  logic [127:0]                      s_axis_tdata,
  input  logic                              s_axis_tvalid,
  input  logic                              s_axis_tlast,
  output logic                              s_axis_tready,

  output logic [LANES-1:0]                  fifo_write,
  output logic [127:0]                      fifo_data,
  input  logic [LANES-1:0]                  fifo_space,

  output logic [LANES-1:0]                  descriptor_write,
  output logic                              descriptor_half,
  output logic [65:0]                       descriptor,

  output logic                              build_valid,
  input  logic                              build_ready,
  output logic [$clog2(LANES)-1:0]          build_lane,
  output logic                              build_half,
  output logic                              build_bank,
  input  logic                              build_done,
  input  logic                              build_done_bank,

  output logic                              counts_write,
  output logic [7:0]                        counts_address,
  output logic [31:0]                       counts_data,

  input  logic [LANES-1:0]                  packet_done,

  output logic                              error_event,
  output logic [3:0]                        error_code,
  output logic                              block_event,
  output logic                              busy
);

  localparam int LANE_BITS = $clog2(LANES);
  localparam logic [LANE_BITS-1:0] LAST_LANE = LANE_BITS'(LANES - 1);

  typedef enum logic [2:0] {
    EXPECT_BLOCK,
    EXPECT_HEADER,
    COUNTS,
    ACCEPT,
    PAYLOAD,
    DISCARD,
    ZERO_FILL
  } state_t;

  state_t state;
  state_t state_next;

  // Input register slice

  logic [1:0]   skid_count;
  logic [1:0]   skid_count_next;
  logic [128:0] skid_head;
  logic [128:0] skid_tail;
  logic         head_load;
  logic         head_from_tail;
  logic         tail_load;
  logic         head_clock;
  logic         tail_clock;
  logic         push;
  logic         consume;
  logic         head_valid;
  logic         head_last;
  logic [127:0] head_data;

  assign push = s_axis_tvalid & s_axis_tready;
  assign head_valid = skid_count != 2'd0;
  assign head_data = skid_head[127:0];
  assign head_last = skid_head[128];

  // The entry enables use no port input, so a gate never sees tvalid. An
  // entry that loads without a transfer holds nothing that is read.
  assign head_load = skid_count == 2'd0 || consume;
  assign head_from_tail = skid_count == 2'd2;
  assign tail_load = skid_count == 2'd1 && !consume;

  always_comb begin
    case (skid_count)
      2'd0: skid_count_next = push ? 2'd1 : 2'd0;
      2'd1: skid_count_next = consume ? (push ? 2'd1 : 2'd0) : (push ? 2'd2 : 2'd1);
      default: skid_count_next = consume ? 2'd1 : 2'd2;
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      skid_count <= 2'd0;
    end else begin
      skid_count <= skid_count_next;
    end
  end

  // The ready register also sees the raw port, so that no beat is taken
  // from the first edge at which aresetn is low.
  always_ff @(posedge clk) begin
    if (reset || !aresetn) begin
      s_axis_tready <= 1'b0;
    end else begin
      s_axis_tready <= skid_count_next != 2'd2;
    end
  end

  ansd_clock_gate head_gate (
    .clock      (clk),
    .enable     (head_load),
    .test_enable(scan_en),
    .gated_clock(head_clock)
  );

  ansd_clock_gate tail_gate (
    .clock      (clk),
    .enable     (tail_load),
    .test_enable(scan_en),
    .gated_clock(tail_clock)
  );

  always_ff @(posedge head_clock) begin
    if (head_from_tail) begin
      skid_head <= skid_tail;
    end else begin
      skid_head <= {s_axis_tlast, s_axis_tdata};
    end
  end

  always_ff @(posedge tail_clock) begin
    skid_tail <= {s_axis_tlast, s_axis_tdata};
  end

  // Beat fields

  logic [3:0]  head_type;
  logic [7:0]  field_number;
  logic [15:0] field_substreams;
  logic [3:0]  chunk_beats;
  logic        block_ok;

  assign head_type = head_data[3:0];
  assign field_number = head_data[15:8];
  assign field_substreams = head_data[31:16];
  assign chunk_beats = {1'b0, head_data[18:16]} + 4'd1;
  assign block_ok = head_type == 4'd1 && head_data[15:8] == 8'(LANES) && field_substreams != 16'd0;

  // Block and substream sequencing

  logic [15:0]           substreams_left;
  logic [7:0]            header_number;
  logic [LANE_BITS-1:0]  next_lane;
  logic [LANES-1:0]      next_half;
  logic                  bank;
  logic [1:0]            bank_busy;
  logic                  target_half;
  logic                  block_start;
  logic                  header_take;
  logic                  accept;
  logic                  sequence_clock;

  assign target_half = next_half[next_lane];

  ansd_clock_gate sequence_gate (
    .clock      (clk),
    .enable     (block_start | header_take),
    .test_enable(scan_en),
    .gated_clock(sequence_clock)
  );

  always_ff @(posedge sequence_clock) begin
    if (block_start) begin
      substreams_left <= field_substreams;
      header_number <= 8'd0;
    end else begin
      substreams_left <= substreams_left - 16'd1;
      header_number <= header_number + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      next_lane <= '0;
      next_half <= '0;
      bank <= 1'b0;
      bank_busy <= 2'b00;
    end else begin
      if (block_start) begin
        next_lane <= '0;
      end else if (accept) begin
        if (next_lane == LAST_LANE) begin
          next_lane <= '0;
        end else begin
          next_lane <= next_lane + 1'b1;
        end
      end
      if (accept) begin
        next_half[next_lane] <= ~target_half;
        bank <= ~bank;
      end
      if (build_done) begin
        bank_busy[build_done_bank] <= 1'b0;
      end
      if (accept) begin
        bank_busy[bank] <= 1'b1;
      end
    end
  end

  // Substream header fields, held as the lane's descriptor

  logic [7:0]  header_stream;
  logic [15:0] header_length;
  logic [23:0] header_bits;
  logic [8:0]  header_state_a;
  logic [8:0]  header_state_b;
  logic [17:0] header_beats;
  logic        header_payload;
  logic        header_clock;

  ansd_clock_gate header_gate (
    .clock      (clk),
    .enable     (header_take),
    .test_enable(scan_en),
    .gated_clock(header_clock)
  );

  always_ff @(posedge header_clock) begin
    header_stream <= field_number;
    header_length <= head_data[31:16];
    header_bits <= head_data[55:32];
    header_state_a <= head_data[72:64];
    header_state_b <= head_data[88:80];
  end

  assign descriptor = {header_stream, header_length, header_bits, header_state_a, header_state_b};
  assign header_beats = {1'b0, header_bits[23:7]} + {17'd0, header_bits[6:0] != 7'd0};
  assign header_payload = header_bits != 24'd0;

  // Payload expected per lane and table half

  logic [LANES-1:0][1:0]  expecting;
  logic [LANES-1:0]       lane_expecting;
  logic [LANES-1:0]       oldest_half;
  logic [LANES-1:0][7:0]  oldest_number;
  logic [LANES-1:0][17:0] oldest_remaining;
  logic [LANES-1:0]       payload_load;
  logic [LANES-1:0]       fill;
  logic [LANES-1:0]       queue_full;
  logic [LANES-1:0]       lane_queued;
  logic [LANES-1:0]       number_in_use;

  for (genvar lane = 0; lane < LANES; lane++) begin : track
    logic             lane_accept;
    logic             lane_take;
    logic             lane_done;
    logic [1:0][17:0] remaining;
    logic [1:0][7:0]  stream;
    logic             oldest;
    logic [17:0]      remaining_next;

    assign lane_accept = accept && next_lane == LANE_BITS'(lane);
    assign lane_take = payload_load[lane] | fill[lane];
    assign lane_done = lane_take && oldest_remaining[lane] == 18'd1;
    assign lane_expecting[lane] = expecting[lane][0] | expecting[lane][1];
    assign oldest_half[lane] = oldest;
    assign oldest_number[lane] = stream[oldest];
    assign oldest_remaining[lane] = remaining[oldest];
    assign remaining_next = lane_accept ? header_beats : oldest_remaining[lane] - 18'd1;

    for (genvar half = 0; half < 2; half++) begin : halves
      logic        half_accept;
      logic        half_take;
      logic        half_expecting;
      logic [17:0] half_remaining;
      logic [7:0]  half_stream;
      logic        remaining_clock;
      logic        stream_clock;

      assign half_accept = lane_accept && target_half == 1'(half);
      assign half_take = lane_take && oldest == 1'(half);
      assign expecting[lane][half] = half_expecting;
      assign remaining[half] = half_remaining;
      assign stream[half] = half_stream;

      always_ff @(posedge clk) begin
        if (reset) begin
          half_expecting <= 1'b0;
        end else if (half_accept) begin
          half_expecting <= header_payload;
        end else if (half_take && lane_done) begin
          half_expecting <= 1'b0;
        end
      end

      ansd_clock_gate remaining_gate (
        .clock      (clk),
        .enable     (half_accept | half_take),
        .test_enable(scan_en),
        .gated_clock(remaining_clock)
      );

      always_ff @(posedge remaining_clock) begin
        half_remaining <= remaining_next;
      end

      ansd_clock_gate stream_gate (
        .clock      (clk),
        .enable     (half_accept),
        .test_enable(scan_en),
        .gated_clock(stream_clock)
      );

      always_ff @(posedge stream_clock) begin
        half_stream <= header_stream;
      end
    end

    // The oldest half is the one whose substream came first among those
    // still expecting payload.
    always_ff @(posedge clk) begin
      if (reset) begin
        oldest <= 1'b0;
      end else if (lane_accept && header_payload && !expecting[lane][~target_half]) begin
        oldest <= target_half;
      end else if (lane_done) begin
        oldest <= ~oldest;
      end
    end

    // Numbers of the lane's unfinished packets, in a circular buffer

    logic [2:0] queue_valid;
    logic [1:0] queue_write;
    logic [1:0] queue_read;
    logic       queue_push;
    logic       queue_pop;

    assign queue_push = lane_accept;
    assign queue_pop = packet_done[lane] && queue_valid[queue_read];
    assign queue_full[lane] = &queue_valid;
    assign lane_queued[lane] = |queue_valid;

    always_ff @(posedge clk) begin
      if (reset) begin
        queue_valid <= 3'b000;
        queue_write <= 2'd0;
        queue_read <= 2'd0;
      end else begin
        if (queue_push) begin
          queue_valid[queue_write] <= 1'b1;
          queue_write <= queue_write == 2'd2 ? 2'd0 : queue_write + 2'd1;
        end
        if (queue_pop) begin
          queue_valid[queue_read] <= 1'b0;
          queue_read <= queue_read == 2'd2 ? 2'd0 : queue_read + 2'd1;
        end
      end
    end

    logic [2:0] entry_match;

    for (genvar slot = 0; slot < 3; slot++) begin : entries
      logic [7:0] entry;
      logic       entry_clock;

      ansd_clock_gate entry_gate (
        .clock      (clk),
        .enable     (queue_push && queue_write == 2'(slot)),
        .test_enable(scan_en),
        .gated_clock(entry_clock)
      );

      always_ff @(posedge entry_clock) begin
        entry <= header_stream;
      end

      assign entry_match[slot] = queue_valid[slot] && entry == field_number;
    end

    assign number_in_use[lane] = |entry_match;
  end

  logic any_expecting;

  assign any_expecting = |expecting;

  // Chunk header routing

  logic [LANES-1:0]     chunk_match;
  logic [17:0]          match_remaining;
  logic [LANE_BITS-1:0] match_lane;
  logic                 other_expecting;
  logic                 chunk_ok;

  always_comb begin
    match_remaining = '0;
    match_lane = '0;
    other_expecting = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      chunk_match[lane] = expecting[lane][oldest_half[lane]] && oldest_number[lane] == field_number;
      if (chunk_match[lane]) begin
        match_remaining = match_remaining | oldest_remaining[lane];
        match_lane = match_lane | LANE_BITS'(lane);
        other_expecting = other_expecting | expecting[lane][~oldest_half[lane]];
      end else begin
        other_expecting = other_expecting | lane_expecting[lane];
      end
    end
  end

  assign chunk_ok = (|chunk_match) && match_remaining >= {14'd0, chunk_beats};

  // Substream header checks and holds

  logic no_more_substreams;
  logic rule_broken;
  logic number_wrong;
  logic header_hold;

  assign no_more_substreams = substreams_left == 16'd0;
  assign rule_broken = expecting[next_lane][target_half];
  assign number_wrong = field_number != header_number;
  assign header_hold = bank_busy[bank] || queue_full[next_lane] || (|number_in_use) || build_valid;

  // Counts words

  logic [1:0]  word_index;
  logic [4:0]  beat_index;
  logic [10:0] count_sum;
  logic        sum_over;
  logic [15:0] count_even;
  logic [15:0] count_odd;
  logic [10:0] sum_next;
  logic        count_high;
  logic        final_word;
  logic        sum_wrong;
  logic        counts_last;
  logic        count_step;
  logic        counts_clock;

  always_comb begin
    case (word_index)
      2'd0: {count_odd, count_even} = head_data[31:0];
      2'd1: {count_odd, count_even} = head_data[63:32];
      2'd2: {count_odd, count_even} = head_data[95:64];
      default: {count_odd, count_even} = head_data[127:96];
    endcase
  end
  assign count_high = count_even > 16'd512 || count_odd > 16'd512;
  assign sum_next = count_sum + {1'b0, count_even[9:0]} + {1'b0, count_odd[9:0]};
  assign final_word = beat_index == 5'd31 && word_index == 2'd3;
  assign sum_wrong = sum_over || count_sum != 11'd512;
  assign counts_last = no_more_substreams && !any_expecting && !header_payload;

  ansd_clock_gate counts_gate (
    .clock      (clk),
    .enable     (header_take | count_step),
    .test_enable(scan_en),
    .gated_clock(counts_clock)
  );

  always_ff @(posedge counts_clock) begin
    if (header_take) begin
      word_index <= 2'd0;
      beat_index <= 5'd0;
      count_sum <= 11'd0;
      sum_over <= 1'b0;
    end else begin
      word_index <= word_index + 2'd1;
      if (word_index == 2'd3) begin
        beat_index <= beat_index + 5'd1;
      end
      count_sum <= sum_next;
      sum_over <= sum_over || sum_next > 11'd512;
    end
  end

  // The counts word is registered, so the macro pins see only flops.
  always_ff @(posedge clk) begin
    if (reset) begin
      counts_write <= 1'b0;
    end else begin
      counts_write <= count_step;
    end
  end

  always_ff @(posedge counts_clock) begin
    counts_address <= {bank, beat_index, word_index};
    counts_data <= {2'b00, count_sum[9:0], count_odd[9:0], count_even[9:0]};
  end

  // Chunk payload

  logic [LANE_BITS-1:0] chunk_lane;
  logic [2:0]           chunk_left;
  logic                 chunk_final;
  logic                 chunk_take;
  logic                 payload_take;
  logic                 payload_last;

  assign payload_last = chunk_final && chunk_left == 3'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      chunk_lane <= '0;
      chunk_left <= 3'd0;
      chunk_final <= 1'b0;
    end else if (chunk_take) begin
      chunk_lane <= match_lane;
      chunk_left <= head_data[18:16];
      chunk_final <= no_more_substreams && !other_expecting && match_remaining == {14'd0, chunk_beats};
    end else if (payload_take) begin
      chunk_left <= chunk_left - 3'd1;
    end
  end

  // Beat handling

  logic [LANES-1:0] fanout_pending;
  logic             fanout_free;
  logic [3:0]       code;

  always_comb begin
    state_next = state;
    consume = 1'b0;
    code = 4'd0;
    block_start = 1'b0;
    header_take = 1'b0;
    count_step = 1'b0;
    accept = 1'b0;
    chunk_take = 1'b0;
    payload_take = 1'b0;
    case (state)
      EXPECT_BLOCK: begin
        if (head_valid) begin
          consume = 1'b1;
          if (!block_ok) begin
            code = 4'd1;
          end else if (head_last) begin
            code = 4'd6;
          end else begin
            block_start = 1'b1;
            state_next = EXPECT_HEADER;
          end
        end
      end
      EXPECT_HEADER: begin
        if (head_valid) begin
          if (head_type == 4'd2) begin
            if (no_more_substreams) begin
              code = head_last ? 4'd6 : 4'd9;
            end else if (rule_broken) begin
              code = 4'd4;
            end else if (head_last) begin
              code = 4'd6;
            end else if (number_wrong) begin
              code = 4'd8;
            end else if (!header_hold) begin
              consume = 1'b1;
              header_take = 1'b1;
              state_next = COUNTS;
            end
          end else if (head_type == 4'd3) begin
            if (!chunk_ok) begin
              code = 4'd5;
            end else if (head_last) begin
              code = 4'd6;
            end else begin
              consume = 1'b1;
              chunk_take = 1'b1;
              state_next = PAYLOAD;
            end
          end else begin
            code = head_last ? 4'd6 : 4'd9;
          end
        end
      end
      COUNTS: begin
        if (head_valid) begin
          count_step = 1'b1;
          consume = word_index == 2'd3 && !final_word;
          if (count_high) begin
            code = 4'd2;
          end else if (word_index == 2'd3 && !final_word && head_last) begin
            code = 4'd6;
          end else if (final_word) begin
            state_next = ACCEPT;
          end
        end
      end
      // The last count beat stays one more cycle, so that the sum check
      // starts from a register.
      ACCEPT: begin
        consume = 1'b1;
        if (sum_wrong) begin
          code = 4'd3;
        end else if (head_last && !counts_last) begin
          code = 4'd6;
        end else if (!head_last && counts_last) begin
          code = 4'd7;
          accept = 1'b1;
        end else begin
          accept = 1'b1;
          state_next = counts_last ? EXPECT_BLOCK : EXPECT_HEADER;
        end
      end
      PAYLOAD: begin
        // An erroring payload beat is still written, like any other.
        if (head_valid && fanout_free) begin
          consume = 1'b1;
          payload_take = 1'b1;
          if (head_last && !payload_last) begin
            code = 4'd6;
          end else if (!head_last && payload_last) begin
            code = 4'd7;
          end else if (payload_last) begin
            state_next = EXPECT_BLOCK;
          end else if (chunk_left == 3'd0) begin
            state_next = EXPECT_HEADER;
          end
        end
      end
      DISCARD: begin
        if (head_valid) begin
          consume = 1'b1;
          if (head_last) begin
            state_next = ZERO_FILL;
          end
        end
      end
      default: begin
        if (!any_expecting && fanout_pending == '0) begin
          state_next = EXPECT_BLOCK;
        end
      end
    endcase
    if (code != 4'd0) begin
      consume = 1'b1;
      state_next = head_last ? ZERO_FILL : DISCARD;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= EXPECT_BLOCK;
    end else begin
      state <= state_next;
    end
  end

  // Fan-out register stage. A lane's write completes when its FIFO has
  // room. Payload waits until every write is done, while zero beats go to
  // each lane on its own, so that a full FIFO never holds up another lane.

  logic             zero_phase;
  logic [LANES-1:0] slot_free;
  logic             fanout_zero;
  logic             fanout_load;
  logic             fanout_clock;

  assign zero_phase = state == DISCARD || state == ZERO_FILL;
  assign slot_free = ~fanout_pending | fifo_space;
  assign fanout_free = &slot_free;
  assign fanout_load = payload_take || (zero_phase && fanout_free && !fanout_zero);
  assign fifo_write = fanout_pending & fifo_space;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      payload_load[lane] = payload_take && chunk_lane == LANE_BITS'(lane);
      fill[lane] = zero_phase && lane_expecting[lane] && slot_free[lane] && (fanout_zero || fanout_free);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      fanout_pending <= '0;
      fanout_zero <= 1'b0;
    end else begin
      fanout_pending <= (fanout_pending & ~fifo_space) | payload_load | fill;
      if (fanout_load) begin
        fanout_zero <= zero_phase;
      end
    end
  end

  ansd_clock_gate fanout_gate (
    .clock      (clk),
    .enable     (fanout_load),
    .test_enable(scan_en),
    .gated_clock(fanout_clock)
  );

  always_ff @(posedge fanout_clock) begin
    if (zero_phase) begin
      fifo_data <= '0;
    end else begin
      fifo_data <= head_data;
    end
  end

  // Descriptor and build request

  always_ff @(posedge clk) begin
    if (reset) begin
      descriptor_write <= '0;
      build_valid <= 1'b0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        descriptor_write[lane] <= accept && next_lane == LANE_BITS'(lane);
      end
      if (accept) begin
        build_valid <= 1'b1;
      end else if (build_ready) begin
        build_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      descriptor_half <= target_half;
      build_lane <= next_lane;
      build_half <= target_half;
      build_bank <= bank;
    end
  end

  // Status events

  always_ff @(posedge clk) begin
    if (reset) begin
      error_event <= 1'b0;
      error_code <= 4'd0;
      block_event <= 1'b0;
      busy <= 1'b0;
    end else begin
      error_event <= code != 4'd0;
      error_code <= code;
      block_event <= consume && head_last;
      busy <= state != EXPECT_BLOCK || fanout_pending != '0 || lane_queued != '0;
    end
  end

endmodule
