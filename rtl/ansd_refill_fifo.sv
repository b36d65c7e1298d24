// Refill FIFO of one lane, 128-bit beats in and 32-bit words out, low word first

module ansd_refill_fifo (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         fifo_write,
  input  logic [127:0] fifo_data,
  output logic         fifo_space,

  output logic         word_valid,
  output logic [31:0]  word_data,
  input  logic         word_take
);

  logic [2:0]   write_pointer;
  logic [2:0]   read_pointer;
  logic [1:0]   read_word;
  logic [3:0]   used;
  logic [3:0]   used_next;
  logic         entry_done;
  logic [7:0]   entry_clock;
  logic [127:0] entry [8];

  // Entry storage
  for (genvar i = 0; i < 8; i++) begin : g_entry
    ansd_clock_gate gate (
      .clock      (clk),
      .enable     (fifo_write && write_pointer == 3'(i)),
      .test_enable(scan_en),
      .gated_clock(entry_clock[i])
    );

    logic [127:0] value;

    always_ff @(posedge entry_clock[i]) begin
      value <= fifo_data;
    end

    assign entry[i] = value;
  end

  assign word_data = entry[read_pointer][read_word * 32 +: 32];

  // Pointers and occupancy
  assign entry_done = word_take && read_word == 2'd3;
  assign used_next = used + 4'(fifo_write) - 4'(entry_done);

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      read_word <= '0;
      used <= '0;
      word_valid <= 1'b0;
      fifo_space <= 1'b1;
    end else begin
      if (fifo_write) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (word_take) begin
        read_word <= read_word + 2'd1;
      end
      if (entry_done) begin
        read_pointer <= read_pointer + 3'd1;
      end
      used <= used_next;
      word_valid <= used_next != 4'd0;
      fifo_space <= used_next != 4'd8;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset) begin
      write_fits : assert (!fifo_write || fifo_space);
      take_valid : assert (!word_take || word_valid);
    end
  end

endmodule
