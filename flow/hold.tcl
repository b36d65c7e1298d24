# Hold repair at the fast corner
# This session loads the fast corner alone. With both corners loaded, the
# timer gives the generated axil_clk its slow-corner latency at the fast
# corner too, which shows hold misses of some 250 ps that do not exist.

set corners {FF}
set clock_tree_built 1
source [file join [file dirname [info script]] open.tcl]

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
set_wire_rc -clock -layer M5
estimate_parasitics -placement

repair_timing -hold -hold_margin 8
global_connect
detailed_placement
check_placement -verbose

# Reports
set base [file rootname $::env(OUT)]
report_worst_slack -min > $base.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $base.paths

save
