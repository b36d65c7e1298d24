# Routing round and fill after the hold sessions of the routed-database
# repair (flow/route_repair.sh)
# Environment: IN (the last session's database), START (the stage's routed
# input, with its DEF and netlist beside it), TOUCHED, OUT

set clock_tree_built 1
source [file join [file dirname [info script]] open.tcl]
set base [file rootname $::env(OUT)]

set touched {}
set input [open $::env(TOUCHED)]
while {[gets $input name] >= 0} {
  if {$name eq ""} continue
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "net $name to route again is not in the database"
  }
  dict set touched $name $net
}
close $input

# Nothing to repair
# The input's database and views are the stage's. They are copied, not
# written again, so that a stage with nothing to do leaves the routed
# database exactly as it came.
if {[dict size $touched] == 0} {
  set start [file rootname $::env(START)]
  file copy -force $start.def $base.def
  file copy -force $start.v $base.v
  file copy -force $::env(START) $::env(OUT)
  puts "nothing to repair: $::env(START) copied"
  exit
}

# The routing round: every signal wire routed again with the clock wires
# kept (flow/reroute.tcl), or with ROUTE_ROUND=held, as the I/O ECO's
# repair runs, only the changed nets with every other wire held
# (flow/reroute_held.tcl)
set round_mode [expr {[info exists ::env(ROUTE_ROUND)] ? $::env(ROUTE_ROUND) : "full"}]
if {$round_mode ni {full held}} {
  error "ROUTE_ROUND must be full or held, not '$round_mode'"
}
remove_fillers
if {$round_mode eq "held"} {
  source [file join [file dirname [info script]] reroute_held.tcl]
} else {
  source [file join [file dirname [info script]] reroute.tcl]
}

# Fill
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

write_def $base.def
write_verilog $base.v
save
set report [open $base.rpt a]
puts $report "routing round: [dict size $touched] nets changed, $attempts detailed routes, $violations violations,\
  [dict size $clock_nets] clock nets kept, $clock_wires_moved of them moved"
close $report
