# Routing round on a routed database, after the caller's changes
# The caller has removed the fillers, made its changes, legalized the new
# cells and collected the nets to route again in touched (name to dbNet).
#
# On this block, a detailed route over kept wires does not converge: with
# the guides of every net still in the database the router routes every net
# again over its own old wires, and its first pass ended with 1,470,794
# violations and 511 nets whose kept wires no longer met their pins (run
# eco-trial-1, and run route-2 showed the same jump). Later trials (run
# route-5) kept the wires of the unchanged nets with and without their
# guides: 1,270 violations stayed through the second pass. So every signal
# wire is routed again from a fresh global route, on the placement that the
# caller leaves. This costs a full detailed route, about 95 minutes on 8
# threads.

set reroute_report [file rootname $::env(OUT)]
set attempts 0
set violations 0

# Nothing changed, so the routed wires stand as they are.
if {[dict size $touched] == 0} {
  puts "nets routed again: 0"
  return
}

set destroyed 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
  $net clearGuides
}
puts "nets changed: [dict size $touched], signal wires removed: $destroyed"

source [file join [file dirname [info script]] routing.tcl]
pin_access
global_route -congestion_iterations 100 -congestion_report_file $reroute_report.congestion -verbose

incr attempts
detailed_route -output_drc $reroute_report.drc -droute_end_iter 64 -verbose 1

set violations [drt::detailed_route_num_drvs]
puts "detailed route: $violations violations"
if {$violations != 0} {
  error "detailed route left $violations violations, see $reroute_report.drc"
}
