# Detailed route

source [file join [file dirname [info script]] open.tcl]

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer

# The guides come from the global route stage's database.
detailed_route -output_drc [file rootname $::env(OUT)].drc -droute_end_iter 64 -verbose 1

# ASAP7's technology LEF has no antenna rules, so there is nothing to repair.
# We still run the check so that a change of kit shows up here.
check_antennas -report_file [file rootname $::env(OUT)].antenna

save
