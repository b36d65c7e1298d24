# Setup and hold repair at the slow corner against the built tree

set corners {SS}
set clock_tree_built 1
source [file join [file dirname [info script]] open.tcl]

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Repair
# Margins in ps. Routing adds some delay to every path, and detailed
# placement moves cells after repair.
repair_timing -setup -repair_tns 100 -setup_margin 20
repair_timing -hold -hold_margin 5
global_connect
detailed_placement
optimize_mirroring
check_placement -verbose

# Reports
estimate_parasitics -placement
set base [file rootname $::env(OUT)]
report_worst_slack -max > $base.rpt
report_worst_slack -min >> $base.rpt
report_tns >> $base.rpt
report_check_types -max_slew -max_capacitance -max_fanout >> $base.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $base.paths

save
