// Counts macro with parser write priority over builder reads

module ansd_counts_ram (
  input  logic        clk,
  input  logic        counts_write,
  input  logic [7:0]  counts_address,
  input  logic [31:0] counts_data,
  input  logic        counts_read,
  input  logic [7:0]  counts_read_address,
  output logic        counts_granted,
  output logic [31:0] counts_read_data
);

  logic [7:0] address;

  assign counts_granted = counts_read & ~counts_write;
  assign address = counts_write ? counts_address : counts_read_address;

  fakeram7_256x32 macro (
    .rd_out (counts_read_data),
    .addr_in(address),
    .we_in  (counts_write),
    .wd_in  (counts_data),
    .clk    (clk),
    .ce_in  (1'b1)
  );

endmodule
