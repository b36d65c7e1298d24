# Amesburyite-ANSD sign-off configuration, base revision

include = "signoff/ansd.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/17_final.odb"
gds = "build/flow/17_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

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
