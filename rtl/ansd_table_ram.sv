// Decode table macro of one lane half with its port mux

module ansd_table_ram (
  input  logic        clk,
  input  logic        write_enable,
  input  logic [7:0]  write_address,
  input  logic [63:0] write_data,
  input  logic [7:0]  read_address,
  output logic [63:0] read_data
);

  // The builder's write enable is a register and doubles as the port select.
  // The lane never reads a half while it is being built, so it loses no read.
  logic [7:0] address;

  assign address = write_enable ? write_address : read_address;

  fakeram_256x64 macro (
    .rd_out (read_data),
    .addr_in(address),
    .we_in  (write_enable),
    .wd_in  (write_data),
    .clk    (clk),
    .ce_in  (1'b1)
  );

endmodule
