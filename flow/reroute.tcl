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

# Slew and capacitance on the new global route
# The new global route takes other paths than the stage's first one, and
# nothing after it repaired slew: in run route-6 the net into _61561_/B went
# from 230 ps of slew at FF on the first route to 333 ps on the second,
# over the 320 ps limit. So the round repairs slew and capacitance on its
# own global route, with the margins of flow/route_global.tcl, before the
# detailed route. The cells placed before stay where they are: only the
# added and resized cells are legalized, and the clock tree's nets and
# buffers are kept out of the repair. The clock gates are not held: the
# copies of the new tree sit on the scan_en and enable nets, and a held
# gate stops the resizer from buffering those nets (RSZ-3006, runs route-9
# and route-12). Every ICG is a dont-use cell of the session, so no gate
# is resized, and no cell that the repair leaves alone moves.
estimate_parasitics -global_routing
set before_slew {}
foreach inst [$block getInsts] {
  dict set before_slew [$inst getName] [[$inst getMaster] getName]
}
set kept_slew {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set objects [list $net]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && ![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      lappend objects [$iterm getInst]
    }
  }
  foreach object $objects {
    if {![$object isDoNotTouch]} {
      $object setDoNotTouch 1
      lappend kept_slew $object
    }
  }
}
report_check_types -max_slew -max_capacitance -violators -digits 1
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]
foreach object $kept_slew {
  $object setDoNotTouch 0
}
set frozen_slew {}
set changed_slew 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set same [expr {[dict exists $before_slew $name] &&
                  [dict get $before_slew $name] eq [[$inst getMaster] getName]}]
  if {!$same} {
    incr changed_slew
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend frozen_slew $inst
  }
}
puts "slew repair on the new global route: $changed_slew cells added or resized"
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reroute_report.congestion
foreach inst $frozen_slew {
  $inst setPlacementStatus PLACED
}
global_connect
check_placement -verbose
estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -violators -digits 1

incr attempts
detailed_route -output_drc $reroute_report.drc -droute_end_iter 64 -verbose 1

set violations [drt::detailed_route_num_drvs]
puts "detailed route: $violations violations"
if {$violations != 0} {
  error "detailed route left $violations violations, see $reroute_report.drc"
}
