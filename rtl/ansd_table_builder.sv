// Table builder. It takes build requests in order, reads the counts words of
// the request's bank ahead into a three-word queue and walks the 512 slots two
// at a time, writing one table word per cycle into the idle half of the lane.
// Counts words whose two symbols are both zero never enter the queue, so a run
// of absent symbols costs only its reads, which go on while the table half is
// still in use and while the walker writes.

module ansd_table_builder #(
  parameter int LANES = 6
) (
  input  logic                          clk,
  input  logic                          reset,
  input  logic                          scan_en,

  input  logic                          build_valid,
  output logic                          build_ready,
  input  logic [$clog2(LANES)-1:0]      build_lane,
  input  logic                          build_half,
  input  logic                          build_bank,
  input  logic [LANES-1:0][1:0]         table_free,

  output logic                          counts_read,
  output logic [7:0]                    counts_read_address,
  input  logic                          counts_granted,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0]                   counts_read_data,
  // verilator lint_on UNUSEDSIGNAL

  output logic [7:0]                    table_write_address,
  output logic [63:0]                   table_write_data,
  output logic [LANES-1:0][1:0]         table_write_enable,

  output logic                          build_done,
  output logic                          build_done_bank,
  output logic [LANES-1:0][1:0]         table_done
);

  // Queue entry with the symbol pair index, the ends of the first symbol's and
  // of the word's slots, and the offsets that turn a slot number into x
  typedef struct packed {
    logic [6:0] index;
    logic [9:0] first_end;
    logic [9:0] last_end;
    logic [9:0] first_offset;
    logic [9:0] second_offset;
  } counts_entry_t;

  localparam int LANE_BITS = $clog2(LANES);

  logic                     building;
  logic                     accept;
  logic [LANE_BITS-1:0]     lane;
  logic                     half;
  logic                     bank;
  logic                     table_idle;

  assign build_ready = !building;
  assign accept = build_valid && !building;

  // Counts reads
  logic [6:0]    read_word;
  logic          reads_done;
  logic          arriving;
  logic [1:0]    queued;
  logic [1:0]    popped;
  logic [1:0]    kept;
  counts_entry_t queue [3];
  logic [2:0]    queue_clock;
  logic [9:0]    count_even;
  logic [9:0]    count_odd;
  logic [9:0]    cumulative;
  logic          push;
  counts_entry_t fill;

  // The first word is read in the cycle that takes the request
  assign counts_read = accept || (building && !reads_done && 3'(kept) + 3'(arriving) <= 3'd2);
  assign counts_read_address = building ? {bank, read_word} : {build_bank, 7'd0};

  assign {cumulative, count_odd, count_even} = counts_read_data[29:0];
  assign push = building && arriving && (count_even != 10'd0 || count_odd != 10'd0);

  assign fill.index = read_word - 7'd1;
  assign fill.first_end = cumulative + count_even;
  assign fill.last_end = fill.first_end + count_odd;
  assign fill.first_offset = count_even - cumulative;
  assign fill.second_offset = count_odd - fill.first_end;

  // Word queue, head first. After a pop of one or two words the rest move
  // down, and the arriving word lands behind the last one kept.
  counts_entry_t queue_next [3];

  assign kept = queued - popped;

  assign queue_next[0] = popped != 2'd0 && kept != 2'd0 ? (popped[1] ? queue[2] : queue[1]) : fill;
  assign queue_next[1] = popped == 2'd1 && kept == 2'd2 ? queue[2] : fill;
  assign queue_next[2] = fill;

  for (genvar n = 0; n < 3; n++) begin : g_queue
    counts_entry_t value;

    ansd_clock_gate gate (
      .clock      (clk),
      .enable     (popped != 2'd0 || (push && kept == 2'(n))),
      .test_enable(scan_en),
      .gated_clock(queue_clock[n])
    );

    always_ff @(posedge queue_clock[n]) begin
      value <= queue_next[n];
    end

    assign queue[n] = value;
  end

  // Slot pair walk, pair j into table word (101 j) mod 256
  logic [7:0]    pair;
  logic [7:0]    word_address;
  logic          walk_clock;
  logic          walked;
  logic          advance;
  logic          last_pair;
  logic [9:0]    slot_even;
  logic [9:0]    slot_odd;
  logic [9:0]    slot_next;
  counts_entry_t head;
  counts_entry_t second;
  logic          split;
  logic          even_first;
  logic          odd_first;
  logic [9:0]    even_offset;
  logic [9:0]    odd_offset;
  logic [9:0]    even_x;
  logic [9:0]    odd_x;
  logic [7:0]    even_symbol;
  logic [7:0]    odd_symbol;

  assign head = queue[0];
  assign second = queue[1];
  assign slot_even = {1'b0, pair, 1'b0};
  assign slot_odd = {1'b0, pair, 1'b1};
  assign slot_next = slot_even + 10'd2;
  assign last_pair = pair == 8'd255;

  assign split = slot_odd >= head.last_end;
  assign even_first = slot_even < head.first_end;
  assign odd_first = split ? slot_odd < second.first_end : slot_odd < head.first_end;
  assign advance = building && table_idle && !walked && queued != 2'd0 && (!split || queued >= 2'd2);

  always_comb begin
    popped = 2'd0;
    if (advance) begin
      if (split && slot_next >= second.last_end) begin
        popped = 2'd2;
      end else if (slot_next >= head.last_end) begin
        popped = 2'd1;
      end
    end
  end

  assign even_offset = even_first ? head.first_offset : head.second_offset;
  assign even_x = slot_even + even_offset;
  assign even_symbol = {head.index, !even_first};

  always_comb begin
    if (split) begin
      odd_offset = odd_first ? second.first_offset : second.second_offset;
      odd_symbol = {second.index, !odd_first};
    end else begin
      odd_offset = odd_first ? head.first_offset : head.second_offset;
      odd_symbol = {head.index, !odd_first};
    end
  end

  assign odd_x = slot_odd + odd_offset;

  ansd_clock_gate walk_gate (
    .clock      (clk),
    .enable     (reset || accept || advance),
    .test_enable(scan_en),
    .gated_clock(walk_clock)
  );

  always_ff @(posedge walk_clock) begin
    if (reset || accept) begin
      pair <= '0;
      word_address <= '0;
    end else begin
      pair <= pair + 8'd1;
      word_address <= word_address + 8'd101;
    end
  end

  // The entry's nb is the leading zero count of x, and its base is x shifted
  // left by nb less 512, which is the low nine bits of the shifted x.
  function automatic logic [12:0] base_and_bits(input logic [9:0] x);
    logic [3:0] bits;
    logic [8:0] shifted;
    bits = 4'd9;
    for (int b = 1; b < 10; b++) begin
      if (x[b]) begin
        bits = 4'(9 - b);
      end
    end
    shifted = 9'(x << bits);
    return {shifted, bits};
  endfunction

  // Slot pair and table word registers
  logic       slot_clock;
  logic       slot_valid;
  logic       slot_last;
  logic [7:0] slot_address;
  logic [9:0] slot_even_x;
  logic [9:0] slot_odd_x;
  logic [7:0] slot_even_symbol;
  logic [7:0] slot_odd_symbol;
  logic       write_clock;

  ansd_clock_gate slot_gate (
    .clock      (clk),
    .enable     (advance),
    .test_enable(scan_en),
    .gated_clock(slot_clock)
  );

  always_ff @(posedge slot_clock) begin
    slot_address <= word_address;
    slot_even_x <= even_x;
    slot_odd_x <= odd_x;
    slot_even_symbol <= even_symbol;
    slot_odd_symbol <= odd_symbol;
  end

  ansd_clock_gate write_gate (
    .clock      (clk),
    .enable     (slot_valid),
    .test_enable(scan_en),
    .gated_clock(write_clock)
  );

  always_ff @(posedge write_clock) begin
    table_write_address <= slot_address;
    table_write_data <= {11'd0, base_and_bits(slot_odd_x), slot_odd_symbol,
                         11'd0, base_and_bits(slot_even_x), slot_even_symbol};
  end

  // Control
  always_ff @(posedge clk) begin
    if (reset) begin
      building <= 1'b0;
      lane <= '0;
      half <= 1'b0;
      bank <= 1'b0;
      table_idle <= 1'b0;
      read_word <= '0;
      reads_done <= 1'b0;
      arriving <= 1'b0;
      queued <= '0;
      walked <= 1'b0;
      slot_valid <= 1'b0;
      slot_last <= 1'b0;
      build_done <= 1'b0;
      table_write_enable <= '0;
    end else begin
      if (accept) begin
        building <= 1'b1;
        lane <= build_lane;
        half <= build_half;
        bank <= build_bank;
      end else if (slot_valid && slot_last) begin
        building <= 1'b0;
      end

      if (accept) begin
        walked <= 1'b0;
      end else if (advance && last_pair) begin
        walked <= 1'b1;
      end

      if (accept) begin
        table_idle <= 1'b0;
      end else if (table_free[lane][half]) begin
        table_idle <= 1'b1;
      end

      if (accept) begin
        read_word <= 7'(counts_granted);
        reads_done <= 1'b0;
      end else if (counts_read && counts_granted) begin
        read_word <= read_word + 7'd1;
        reads_done <= read_word == 7'd127;
      end

      arriving <= counts_read && counts_granted;
      queued <= accept ? 2'd0 : kept + 2'(push);
      slot_valid <= advance;
      slot_last <= advance && last_pair;
      build_done <= slot_valid && slot_last;

      for (int l = 0; l < LANES; l++) begin
        for (int h = 0; h < 2; h++) begin
          table_write_enable[l][h] <= slot_valid && lane == LANE_BITS'(l) && half == 1'(h);
        end
      end
    end
  end

  assign build_done_bank = bank;

  for (genvar l = 0; l < LANES; l++) begin : g_done
    assign table_done[l] = {build_done && lane == LANE_BITS'(l) && half,
                            build_done && lane == LANE_BITS'(l) && !half};
  end

endmodule
