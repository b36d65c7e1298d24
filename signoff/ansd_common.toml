# Macros, inserted scan ports, budgets of the ports that the specification
# leaves without one, and register bits that the map leaves unused. Every
# configuration of ansd_top includes this file beside its limits.

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops and chains are inserted after synthesis; the RTL declares the scan ports and ties scan_out low"

# Ports that the specification gives no budget: the main reset and scan
# ports take the stream budget, irq the AXI4-Lite budget.
[[timing.port]]
name = "aresetn"
modes = ["func"]
input_ns = [0.0, 0.470]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 1.060]

# Shift mode runs at 10 ns; every port gets 30% of the period each way.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# Register port bits that the register map leaves unused
[[allow]]
what = "constant_output"
names = ["s_axil_bresp", "s_axil_rresp"]
reason = "every AXI4-Lite access gets an OKAY response, so both response fields are tied to 0"

[[allow]]
what = "unread_input"
names = ["s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awaddr[0]", "s_axil_awaddr[1]"]
reason = "registers are 32-bit words, so address bits 1 and 0 are ignored"

[[allow]]
what = "unread_input"
names = ["s_axil_wdata[31]", "s_axil_wdata[30]", "s_axil_wdata[29]", "s_axil_wdata[28]",
         "s_axil_wdata[27]", "s_axil_wdata[26]", "s_axil_wdata[25]", "s_axil_wdata[24]",
         "s_axil_wdata[23]", "s_axil_wdata[22]", "s_axil_wdata[21]", "s_axil_wdata[20]",
         "s_axil_wdata[19]", "s_axil_wdata[18]", "s_axil_wdata[17]", "s_axil_wdata[16]",
         "s_axil_wdata[15]", "s_axil_wdata[14]", "s_axil_wdata[13]", "s_axil_wdata[12]",
         "s_axil_wdata[11]", "s_axil_wdata[10]", "s_axil_wdata[9]", "s_axil_wdata[8]",
         "s_axil_wdata[7]", "s_axil_wdata[6]", "s_axil_wdata[5]", "s_axil_wdata[4]",
         "s_axil_wdata[3]", "s_axil_wdata[2]", "s_axil_wstrb[3]", "s_axil_wstrb[2]",
         "s_axil_wstrb[1]"]
reason = "the writable fields (IRQ_ENABLE, the STATUS flags and COMMAND) lie in bits 1 and 0, so only those data bits and the first byte's strobe are read"

# A second bench of the same top: blocks with payload left over after each
# substream's last byte, each followed by a block with no error and no reset
# between them. The top-level bench and its cases must equal the copies that
# the lock check holds, so this test is a bench of its own.
[[extra_bench]]
top = "ansd_leftover_tb"
files = ["tb/ansd_leftover_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+seed=1", "+seed=2"]
