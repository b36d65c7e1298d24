// Decoder lane. Two tANS states take turns in a two-stage loop: the table
// macro reads the word of one state while the other state's registered entry
// takes its bits from the window and forms its next address. The window is
// kept aligned to the next payload bit and refilled 32 bits at a time from the
// FIFO, before it can fall below 9 bits. A stall freezes the entry, window and
// counters and drives the shadow address back to the macro, which re-reads the
// word of the state in flight.

module ansd_lane (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,

  input  logic             descriptor_write,
  input  logic             descriptor_half,
  input  logic [65:0]      descriptor,

  input  logic [1:0]       table_done,
  output logic [1:0]       table_free,
  output logic [7:0]       table_read_address,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [1:0][63:0] table_read_data,
  // verilator lint_on UNUSEDSIGNAL

  input  logic             word_valid,
  input  logic [31:0]      word_data,
  output logic             word_take,

  output logic             byte_valid,
  output logic [7:0]       byte_data,
  output logic             byte_last,
  output logic             byte_empty,
  output logic [7:0]       byte_dest,
  input  logic             staging_full,

  output logic             length_error,
  output logic             busy
);

  typedef enum logic [2:0] {
    WAIT,
    PRIME,
    RUN,
    EMPTY,
    DRAIN
  } phase_t;

  phase_t phase;
  logic   active;
  logic [1:0] ready;
  logic [1:0] queued;

  // Descriptors, one per table half
  logic [1:0]  descriptor_clock;
  logic [65:0] stored [2];
  logic [65:0] selected;
  logic [7:0]  selected_number;
  logic [15:0] selected_length;
  logic [23:0] selected_bits;
  logic [8:0]  selected_state_a;
  logic [8:0]  selected_state_b;

  for (genvar h = 0; h < 2; h++) begin : g_descriptor
    ansd_clock_gate gate (
      .clock      (clk),
      .enable     (descriptor_write && descriptor_half == 1'(h)),
      .test_enable(scan_en),
      .gated_clock(descriptor_clock[h])
    );

    logic [65:0] value;

    always_ff @(posedge descriptor_clock[h]) begin
      value <= descriptor;
    end

    assign stored[h] = value;
  end

  assign selected = stored[active];
  assign {selected_number, selected_length, selected_bits, selected_state_a, selected_state_b} = selected;

  // Loop control
  logic start;
  logic step;
  logic stall;
  logic last_byte;
  logic empty_emit;
  logic release_half;
  logic [15:0] bytes_left;
  logic [1:0]  word_index;
  logic        words_pending;
  logic [7:0]  number;
  logic        overrun_flag;
  logic        dropped;

  assign start = phase == WAIT && ready[active];
  assign step = phase == RUN && !stall && !staging_full;
  assign last_byte = bytes_left == 16'd1;
  assign empty_emit = phase == EMPTY && !staging_full;
  assign release_half = phase == DRAIN && !words_pending && word_index == 2'd0;

  // R stage entry register
  logic        entry_clock;
  logic [20:0] entry;
  logic [8:0]  shadow;
  logic [8:0]  entry_base;
  logic [3:0]  entry_bits;
  logic [7:0]  entry_symbol;

  ansd_clock_gate entry_gate (
    .clock      (clk),
    .enable     (phase == PRIME || step),
    .test_enable(scan_en),
    .gated_clock(entry_clock)
  );

  always_ff @(posedge entry_clock) begin
    entry <= shadow[0] ? table_read_data[active][52:32] : table_read_data[active][20:0];
  end

  assign {entry_base, entry_bits, entry_symbol} = entry;

  // D stage next address. The base has its low nb bits clear, so an OR of the
  // masked window bits stands in for the adder.
  logic [39:0] window;
  logic [8:0]  bit_mask;
  logic [8:0]  next_state;
  logic [8:0]  held_state;
  logic [8:0]  address;

  assign bit_mask = 9'((10'd1 << entry_bits) - 10'd1);
  assign next_state = entry_base | (window[8:0] & bit_mask);

  // Outside a substream the address stays at the shadow, which has a reset,
  // so the macros never see an address from an unwritten descriptor.
  always_comb begin
    if (phase == PRIME) begin
      held_state = selected_state_b;
    end else if (start) begin
      held_state = selected_state_a;
    end else begin
      held_state = shadow;
    end
  end

  assign address = step ? next_state : held_state;
  assign table_read_address = address[8:1];

  always_ff @(posedge clk) begin
    if (reset) begin
      shadow <= '0;
    end else begin
      shadow <= address;
    end
  end

  // Payload word accounting
  logic [18:0] full_left;
  logic [4:0]  tail_bits;
  logic        full_zero;
  logic        consume;
  logic        pending_next;

  assign full_zero = full_left == 19'd0;
  assign pending_next = full_zero ? 1'b0 : full_left != 19'd1 || tail_bits != 5'd0;

  // Window refill
  logic [5:0]  count;
  logic        overrun;
  logic [5:0]  stepped;
  logic [5:0]  remaining;
  logic        room;
  logic        load;
  logic        pad;
  logic [31:0] masked_word;
  logic [5:0]  load_bits;
  logic [5:0]  loaded;
  logic        stall_next;
  logic        window_clock;

  // The step comes late from the packer's staging_full, so both outcomes are
  // formed first and the step selects between them.
  assign overrun = 6'(entry_bits) > count;
  assign stepped = overrun ? 6'd0 : count - 6'(entry_bits);
  assign remaining = step ? stepped : count;
  assign room = step ? stepped <= 6'd8 : count <= 6'd8;

  assign load = (phase == PRIME || phase == RUN) && words_pending && word_valid && room;
  assign pad = phase != WAIT && phase != EMPTY && !words_pending && word_index != 2'd0;
  assign consume = words_pending && (load || (phase == DRAIN && word_valid));
  assign word_take = consume || (pad && word_valid);

  assign masked_word = full_zero ? word_data & ~(32'hffff_ffff << tail_bits) : word_data;
  assign load_bits = full_zero ? 6'(tail_bits) : 6'd32;
  assign loaded = remaining + load_bits;
  assign stall_next = load ? loaded < 6'd9 && pending_next : room && words_pending;

  ansd_clock_gate window_gate (
    .clock      (clk),
    .enable     (start || step || load),
    .test_enable(scan_en),
    .gated_clock(window_clock)
  );

  always_ff @(posedge window_clock) begin
    if (start) begin
      window <= '0;
    end else begin
      window <= (step ? window >> entry_bits : window) | (load ? 40'(masked_word) << remaining[3:0] : 40'd0);
    end
  end

  // Working counters
  logic bytes_clock;
  logic words_clock;
  logic fields_clock;

  ansd_clock_gate bytes_gate (
    .clock      (clk),
    .enable     (start || step),
    .test_enable(scan_en),
    .gated_clock(bytes_clock)
  );

  always_ff @(posedge bytes_clock) begin
    if (start) begin
      bytes_left <= selected_length;
    end else begin
      bytes_left <= bytes_left - 16'd1;
    end
  end

  ansd_clock_gate words_gate (
    .clock      (clk),
    .enable     (start || (consume && !full_zero)),
    .test_enable(scan_en),
    .gated_clock(words_clock)
  );

  always_ff @(posedge words_clock) begin
    if (start) begin
      full_left <= selected_bits[23:5];
    end else begin
      full_left <= full_left - 19'd1;
    end
  end

  ansd_clock_gate fields_gate (
    .clock      (clk),
    .enable     (start),
    .test_enable(scan_en),
    .gated_clock(fields_clock)
  );

  always_ff @(posedge fields_clock) begin
    number <= selected_number;
    tail_bits <= selected_bits[4:0];
  end

  // Phase, flags and table halves
  always_ff @(posedge clk) begin
    if (reset) begin
      phase <= WAIT;
      active <= 1'b0;
      ready <= '0;
      queued <= '0;
      words_pending <= 1'b0;
      word_index <= '0;
      count <= '0;
      stall <= 1'b0;
      overrun_flag <= 1'b0;
      dropped <= 1'b0;
      length_error <= 1'b0;
    end else begin
      case (phase)
        WAIT: begin
          if (start) begin
            phase <= selected_length == 16'd0 ? EMPTY : PRIME;
          end
        end
        PRIME: begin
          phase <= RUN;
        end
        RUN: begin
          if (step && last_byte) begin
            phase <= DRAIN;
          end
        end
        EMPTY: begin
          if (empty_emit) begin
            phase <= DRAIN;
          end
        end
        default: begin
          if (release_half) begin
            phase <= WAIT;
            active <= ~active;
          end
        end
      endcase

      for (int h = 0; h < 2; h++) begin
        if (table_done[h]) begin
          ready[h] <= 1'b1;
        end else if (release_half && active == 1'(h)) begin
          ready[h] <= 1'b0;
        end
      end

      queued <= queued + 2'(descriptor_write) - 2'(release_half);

      if (start) begin
        words_pending <= selected_bits != 24'd0;
      end else if (consume) begin
        words_pending <= pending_next;
      end

      if (word_take) begin
        word_index <= word_index + 2'd1;
      end

      // The window and its count stay as the last step left them until the
      // release, and payload words dropped after the last byte are unused bits.
      if (start) begin
        count <= '0;
        stall <= 1'b0;
        overrun_flag <= 1'b0;
        dropped <= 1'b0;
      end else begin
        count <= load ? loaded : remaining;
        stall <= stall_next;
        overrun_flag <= overrun_flag || (step && overrun);
        dropped <= dropped || (phase == DRAIN && consume);
      end

      length_error <= release_half && (count != 6'd0 || overrun_flag || dropped);
    end
  end

  // Outputs
  assign table_free = ~ready;
  assign byte_valid = step || empty_emit;
  assign byte_last = phase == EMPTY || last_byte;
  assign byte_empty = phase == EMPTY;
  assign byte_data = entry_symbol;
  assign byte_dest = number;
  assign busy = queued != 2'd0;

endmodule
